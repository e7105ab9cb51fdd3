ECO changes tried on run 19's routed chip, run 20
==================================================

Run 19 left one setup miss (``det_valid``, -0.041 ns at slow in ``func``) and the shift
skew at the slow corner (0.701 ns). The ECO's changes for both were tried on run 19's
routed and filled database (``5_3_fillcell.odb`` of run 18's clone, which is the
database that a clean checkout routes) with its sign-off extraction, one ECO round at a
time, before the clean run (run 22). These are tests of single rounds in clones of their
own, not a complete run: sign-off ran only its slack item, on the last test's output.

Test 1: all five rounds at 434b2e5 (8 threads)
-----------------------------------------------

The clock round with early leaf padding and a multiplexer rule for the shift-only inputs::

    Clock ECO round 1: leaf median 2.982 ns, leaf means 2.701 to 3.441 ns; 5 gates, 3 leaf nets and 1 half-rate branches advanced, 9 early gates, leaf nets or multiplexer inputs padded, 15 SRAM pins moved
    Clock ECO round 6: leaf median 2.981 ns, leaf means 2.739 to 3.174 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 0 early gates, leaf nets or multiplexer inputs padded, 0 SRAM pins moved
    eco: round 1 (slow:func:clock) took 18 minutes

All nine cells went on leaf nets (four under ``u_nco_rot``'s gate). The multiplexer rule
padded nothing. Its shift arrivals, taken through the functional input and its delays
below, read the sample port's rising flops at 2.729 ns, where the clock tree report on the
same database and extraction gives 2.631 ns in ``shift``. The clock tree report after
this round: 0.476 ns in ``func`` and 0.559 ns in ``shift`` at slow, before any delay of the
falling-edge flops.

Round 2 (setup and hold at slow in ``func``)::

    [WARNING FLW-0913] Setup repair stopped (RSZ-0074), repeated without buffering.
    Capture delay: 0 of 1 flops under 0.1 ns, 0 buf_2.
    worst slack max 0.08

The capture delay found the one flop under its target but did not delay it: the timer's
name of the flop does not find it in the database. Fixed in 15a8df3 (the flop is kept as
its database instance).

Round 4 (the fast ``shift`` round) with the finer falling-edge steps of 434b2e5::

    Falling-edge shift clock: 2 buf_2 on clkmux_fall_smp_clk/A1 and 2 buffers below it down to buf_2 for 12 flops, worst scan enable setup then 0.055 ns.

One ``buf_2`` and the downsizing together stayed under 0.02 ns, so a second ``buf_2``
followed: more delay than run 19's two ``buf_2``. The test was stopped here.

Test 2: a clock round in ``shift`` (4 threads)
-----------------------------------------------

On test 1's first round, at b4bca61, the whole clock round run in ``shift`` stopped::

    Clock ECO round 3: leaf median 2.974 ns, leaf means 2.663 to 3.174 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 0 early leaf nets padded, 4 SRAM pins moved
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The SRAM moves, repeated in ``shift`` against a slightly different median, removed a
buffer that the same session had inserted. From 715b904 the ``shift`` round only pads
early leaves::

    Clock ECO round 1: leaf median 2.975 ns, leaf means 2.632 (clknet_sample_capture_1) to 3.190 ns; ... 3 early leaf nets padded, 0 SRAM pins moved
    Clock ECO round 2: leaf median 2.975 ns, leaf means 2.630 (clknet_half_branch_5) to 3.190 ns; ... 1 early leaf nets padded, 0 SRAM pins moved
    Clock ECO round 3: leaf median 2.975 ns, leaf means 2.746 (clknet_leaf_7_u_core\/u_nco_rot\/gclk) to 3.190 ns; ... 0 early leaf nets padded, 0 SRAM pins moved
    ECO result: 0 routing violations, 0 antenna violations.

Then the fast ``shift`` round at 61eb2b4 on that output::

    Falling-edge shift clock: 1 buf_2 on clkmux_fall_smp_clk/A1 and 2 buffers made weaker for 12 flops, worst scan enable setup then 0.018 ns.
    Falling-edge shift clock: 0 buf_2 on clkmux_fall_spi_clk/A1 and 0 buffers made weaker for 1 flops, worst scan enable setup then 0.017 ns.

Sign-off's slack item on the result (its own extraction)::

    setup/shift/fast_1p32V_m40C  pass  0.010751 ns (at least 0), scan_en to u_core/u_spi_regs/miso_q$_DFF_NN0_/SCE
    setup/func/slow_1p08V_125C   fail  -0.46955 ns ... 10 of 19046 endpoints miss
    hold/func/fast_1p32V_m40C    fail  -0.022316 ns ... 1 of 19025 endpoints miss

The ``func`` misses are expected there: this chain skipped the functional setup and hold
rounds that come between the clock rounds and the ``shift`` round. The clock tree report
on the same extraction::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8577    16     2.713     3.192    0.479      2.962      2.752     1.875
    slow  shift   9101    16     2.680     3.289    0.609      2.962      2.752         -
    slow_shift clk_core earliest: u_core/u_sb_tx/data_q[6]$_DFF_PN0_/CLK 2.680 ns
    slow_shift clk_core latest: u_core/u_smp_rx/low_half[2]$_DFF_NN0_/CLK 3.289 ns

The sample port's rising flops moved from 2.63 ns to the pack. Two things still set the
skew. A half-rate flop stayed 0.29 ns early, in a leaf whose mean was inside the 0.25 ns
margin. The downsizing step under the falling-edge copy cost 0.236 ns in the ``buf_2``
(0.19 ns as a ``buf_4``) and 0.141 ns in the flop's inverter (0.118 ns) at the slow
corner for 0.014 ns at the fast one, a worse ratio than a ``buf_2`` on the copy's input
(0.139 ns at slow against 0.044 ns at fast). 74eb18f therefore pads leaves from 0.2 ns
ahead of the median, and cuts the ``scan_en`` pad's load before any delay (the general
tree's first ``buf_8``, 9.2 fF, behind a ``buf_2`` of 2.8 fF, about 0.015 ns at the fast
corner).

Test 3: the capture delay (4 threads)
--------------------------------------

The slow setup round at 715b904 on test 1's second round::

    [WARNING FLW-0913] Setup repair stopped (RSZ-0074), repeated without buffering.
    Capture delay: 0 of 0 flops under 0.1 ns, 0 buf_2.
    worst slack max 0.16

Sizing alone reached +0.16 ns on the estimate here, so the step was not needed. To run
its code, the same round was repeated in the test clone alone with a target of 0.3 ns::

    Capture delay: u_core/u_uw_det/det_valid$_DFF_PN0_, 2 buf_2, input setup slack then 0.342 ns, output setup 1.212 ns, input hold 0.853 ns.
    Capture delay: u_core/u_eq_lms/fir_im[23]$_DFF_P_, 1 buf_2, input setup slack then 0.284 ns, output setup 4.517 ns, input hold 0.414 ns.
    Capture delay: 10 of 10 flops under 0.3 ns, 13 buf_2.
    worst slack max 0.17
    ECO result: 0 routing violations, 0 antenna violations.

The slacks before the step were not printed. ``fir_im[23]`` stopped after one ``buf_2``
because its input hold slack fell under 0.5 ns. The committed target stays 0.1 ns.

The layout picture is test 2's last database.

.. image:: 20_eco_tests.png
