Falling-edge taps, routed
=========================

Run 12's tree missed the clock targets in ``shift`` because the ``clk_core`` pad passes a
falling edge 0.63 ns slower than a rising one, so every falling-edge flop below a clock
multiplexer arrived late and held that multiplexer's whole domain early (design review,
K-1 and K-2). This run tries the third structure for the tree, and routes it to judge it
with sign-off's extraction. It was built beside run 13 on 6 threads, from the same netlist,
through detailed routing only. Its scripts are not part of release 1.0, and main takes
them after the release.

Changes to the tree
-------------------

- Each clock multiplexer's falling-edge flops get a copy of the multiplexer, with the
  same inputs and select, that drives only their inverters. Its core clock input is
  tapped and padded on its own, counting each flop from its own edge::

      Falling-edge branch: 12 inverters below u_core/u_clkrst/u_smp_clk_mux/u_mux moved to clkmux_fall_smp_clk.
      Falling-edge branch: 1 inverters below u_core/u_clkrst/u_spi_clk_mux/u_mux moved to clkmux_fall_spi_clk.

- The half-rate flops are grouped by distance (within 300 um, eight at most) instead of
  four at a time by height, and the nearer groups are padded to the latest one (K-3).

At the tree stage, with placement parasitics, this met every clock tree limit at the
slow, typical and fast corners in both modes (slow skew 0.54 ns in ``func`` and 0.56 ns
in ``shift``, insertion 3.38 ns), against run 12's 1.38 ns of skew in ``shift``. The
sample port's slack at its pins stayed positive at slow and fast.

Routed
------

Detailed routing ended with no violation and no antenna violation in 55 minutes. The
clock tree report on the routed database (5_route.odb, before any ECO) with sign-off's
extraction::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8596    16     2.518     3.480    0.962      3.002      2.655     1.813
    slow  shift   9101    16     2.518     3.480    0.962      3.001      2.655         -
    typ   func    8596    16     1.598     2.249    0.651      1.938      1.707     1.126
    fast  func    8596    16     1.078     1.589    0.512      1.328      1.168     0.722

=======================================  ================  ================  ================
Figure at the slow corner                run 13, routed    run 14, tree      run 14, routed
=======================================  ================  ================  ================
insertion, ``func``                      3.39 ns       3.38 ns           3.48 ns
skew, ``func``                           0.86 ns      0.54 ns           0.96 ns
insertion, ``shift``                     3.62 ns       3.38 ns           3.48 ns
skew, ``shift``                          1.39 ns      0.56 ns           0.96 ns
``smp_clk`` capture clock                2.17 ns         1.79 ns           1.81 ns
=======================================  ================  ================  ================

``shift`` is now no worse than ``func``, and insertion meets 3.5 ns, but routing spread
the tree by 0.42 ns. The SRAM clock pins arrive at 2.52 to 2.85 ns, about 0.35 ns ahead of
the flops' mean as planned, and they are the earliest sinks. The flops alone span 2.71 to
3.48 ns: the clock gates' subtree means moved apart from 2.81 ns (``nco_rot``) to 3.13 ns
(``g_slot[3]``), and the latest flops sit behind the 64 small per-carrier gates of
``sched`` (``g_carrier[26].base_q`` at 3.48 ns). The padding was set on placement
parasitics, and the routed wires of the padded branches are not in proportion to their
estimates. Sign-off's clock items on the same database passed the clock-pin slew (no pin
over 150 ps at typical) and still failed the divider's toggle flop in ``shift``
(1.56 ns from the mean against 1.2 ns).

Not run: the timing ECO, the final stage and the rest of sign-off.

The next attempt should balance on global-route parasitics rather than placement
estimates, or repeat the padding rounds after global routing, and give the per-carrier
gates of ``sched`` the same treatment as the large ones.
