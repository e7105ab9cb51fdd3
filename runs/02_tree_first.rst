First tree with stitched chains
===============================

This run placed the stitched design (four chains, lockup latches between the clock
trees, capture flops moved beside the ``smp_clk`` pad) and built the tree with leaves of
8, 60 um cluster diameter and trunk buffers every 100 um. After the tree, the flow's hook
gave the capture flops their own branch, moved the SRAM clock pins and the multiplexers'
core clock inputs to tree nets of the arrival they need, and repaired timing at both
corners with a hold margin of 0.08 ns. The run was stopped in global routing to restart
with the scan inputs changed (below).

Tool lines::

    [WARNING CTS-0132] -balance_levels is obsolete.
    [INFO CTS-0010]  Clock net "u_core\/u_sched\/gclk" has 3520 sinks.
    Tree adjustment: flops' mean arrival 3.966 ns, 1743 tree nets with room
    u_core\/u_loops\/u_st0\/u_mem/A_CLK at 2.137 ns joins a net at 3.629 ns
    u_core\/u_clkrst\/half_toggle$_DFF_PN0_/CLK at 2.684 ns, 2.501 ns to its flops, joins a net at 1.166 ns
    [INFO RSZ-0032] Inserted 1727 hold buffers.
    worst slack max -0.76
    tns max -31.16

Clock tree report on parasitics estimated from the placement (``smp_clk`` is the capture
flops' insertion):

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   1.307      4.321      3.014     3.763      3.524      2.279
typ      func   0.954      3.052      2.098     2.629      2.461      1.480
fast     func   0.743      2.318      1.575     1.973      1.845      1.011
=======  =====  =========  =========  ========  =========  =========  =========

Diagnosis
---------

- The SRAM clock pins now sit 0.24 ns before the flops' mean at the slow corner, against
  1.0 ns with the stock tree.
- The earliest sink is the divider, which the hook had moved 1.5 ns early to bring the
  ``clk_half`` flops to the mean. The divider is a core clock flop itself, so the hook now
  leaves it where the builder put it.
- The latest sinks are under the scheduler's gate (3,520 flops): pad 0.25 ns, three macro
  tree levels to the gate, the ``sg13g2_slgcp_1`` gate 0.34 ns, and four or five levels of
  ``sg13g2_buf_16`` below it, with 350 to 1,300 um of average sink wire on the gated nets.
  The mean is 3.76 ns at the slow corner, above the 3.5 ns limit on its own.
- The capture flops' clock is 2.28 ns at the slow corner although their branch is one
  buffer from the multiplexer: the ``sg13g2_IOPadIn`` takes 0.81 ns and the
  ``sg13g2_mux2_2`` 0.56 ns before the branch starts.
- The early sign-off check failed ``constrained``: the false path from the scan inputs to
  the chain heads removed the bound on the crossings that it covered.

Fix
---

Every chain now opens on a flop of the sample domain, so the scan input paths are
``smp_clk`` paths and need no exception, and a lockup latch joins every change of clock
tree. The divider is no longer moved.

Hold buffers take 1.75% of the standard-cell area (``make check-hold-share`` on this
run's tree database).

Open: insertion delay (4.3 ns against 3.5), skew (3.0 ns against 0.6), the capture
clock (2.3 ns against 1.0). The gated trees need to be shallower and their gates placed
among their flops.
