Placed timing after the RTL fixes
=================================

The RTL was changed path by path (commits bfda33b to f3f5481) until placed timing at the
slow corner met the trial target. Each step was placed with ORFS from a copy of the flow
and constraints of commit b1d1d25 in ``build/rtlfix/``, and timed in a session of our own
with one corner loaded, ideal clocks and placement parasitics (a copy of the project's
path script pointed at ``build/rtlfix/results/ihp-sg13g2/brx_chip/t15/3_place.odb``).

=====================================  ========================  ==================
placed, slow, func                     before (RTL of c769cb0)   after (f3f5481)
=====================================  ========================  ==================
clk_core WNS / TNS / failing           -1.004 / -27.22 / 85      -0.088 / -0.450 / 9
all path groups WNS / TNS              -3.48 / -430.6            -0.09 / -0.45
cells (no buffers), sched / total      20,966 / 70,366           15,428 / 64,333
=====================================  ========================  ==================

The fixes registered SRAM-side and multiplier operands, split the derotator products and
the tap update over two cycles, read the scheduler's carrier state a cycle early with a
bypass, decoded the Farrow window select one-hot, counted the detector's pattern distance
in an adder tree, made the delay line's strobes flops of their own, and took rst_n off
the sb_valid output. Every latency that the specification fixes is unchanged, and all
twelve bench runs pass after each step.

Caveats:

- The live flow was being edited during these runs, so the figures come from the frozen
  copy at b1d1d25 and need confirming on the current flow.
- Placed slack moves by up to 1 ns with small RTL changes, because the SDC's design-wide
  ``set_max_transition 6.0`` (set for the output pads) lets placement repair leave 1 to
  2 ns slews on long nets. A what-if repair at 1.0 ns took one bad run from -1.15 to
  -0.006 ns. A core transition limit in the flow is open.
- The issue rule (shortest period first, review row W-3) is still oldest-first in sched.
