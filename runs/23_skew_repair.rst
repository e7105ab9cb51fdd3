The skew repair in the last ECO round, run 23
==============================================

Run 21 (a clean checkout of 61eb2b4) missed setup on one endpoint, ``det_valid``, by
0.023 ns, because its last ECO round judged the capture delay on an estimate that read the
path at +0.15 ns. Commit 70c05df adds the skew repair to that round: the flops under
0.1 ns on the extraction read before the round are delayed as well, with half the
estimated sizing gain credited. Its flow differs from 61eb2b4's only in that last round
(b188a07 had restored 61eb2b4's ECO after run 22).

This is not a clean-checkout run. In run 21's clone, after its sign-off, the clone was
moved to 70c05df, the sixth ECO round was run again with 70c05df's code on run 21's
fifth-round database (``make -f flow/flow.mk eco-rounds ECO_ROUNDS=slow:func:setup+skew
ECO_INPUT=5_4_eco_5.odb``), its output was made the routed database, the ECO marker was
written with 70c05df's digest, and ``make signoff NUM_CORES=8`` then kept synthesis to the
ECO and ran the final stage, the GDS, sign-off and the project's checks. The clone's
signoff/pending had the ``det_valid`` row taken out before sign-off. Rounds 1 to 5 of 70c05df run the same code as 61eb2b4's, and the flow gave
the same rounds line for line in runs 20, 21 and 22, so a clean checkout of 70c05df is
expected to give this chip, but that has not been run.

Stage times on 8 threads: the sixth round 9 minutes, final stage and GDS 6 minutes,
sign-off 40 minutes, project checks 8 minutes.

ECO, sixth round
----------------

::

    ECO setup+skew at slow in func, before:
    worst slack max -0.17
    Skew repair: 2 flops under 0.1 ns on the extraction.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Capture delay: u_core/u_sched/cur_tail[5]$_DFF_PN0_, 1 buf_2, input setup slack then 0.138 ns, output setup 2.049 ns, input hold 0.768 ns.
    Capture delay: u_core/u_uw_det/det_valid$_DFF_PN0_, 2 buf_2, input setup slack then 0.187 ns, output setup 1.215 ns, input hold 0.853 ns.
    Capture delay: 2 of 2 flops under 0.1 ns, 3 buf_2.
    Rerouting 35 nets, 3 cells added.
    worst slack max 0.17
    ECO result: 0 routing violations, 0 antenna violations.

Sign-off
--------

::

    SIGNOFF OPEN brx_chip (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

    pass setup/func/slow_1p08V_125C: 0.12929 ns (at least 0), u_core/u_eq_lms/fir_sample[2]$_DFF_P_/Q to u_core/u_eq_lms/fir_im[23]$_DFF_P_/D
    pass setup/shift/fast_1p32V_m40C: 0.013795 ns (at least 0), scan_en to u_core/u_spi_regs/miso_q$_DFF_NN0_/SCE
    pass hold/func/fast_1p32V_m40C: 0.050648 ns (at least 0)
    pass slew/func/typ_1p20V_25C: 97.557 ps (at most 150)
    pass port_skew/shift/slow_1p08V_125C/clk_core: 0.30909 ns (at most 1.2)

Every timing item is met at every corner and mode. ``det_valid`` went from -0.023 ns to
above the worst func endpoint (+0.129 ns at slow, in ``u_eq_lms``). The only open items are
the two tool rows, routing (the 37 pad ports on TopMetal2) and electrical (the 16 bond pad
pins), with their own checks passing. IR drop 0.69% (8.22 mV), power 103.6 mW, cell area
1,344,700 um2, DRC 3 of 3 and LVS 27 of 27 clean.

Project checks
--------------

All pass::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8577    16     2.711     3.288    0.577      2.963      2.753     1.873
    slow  shift   9101    16     2.695     3.288    0.593      2.963      2.753         -
    typ   func    8577    16     1.744     2.126    0.382      1.916      1.777     1.158
    typ   shift   9101    16     1.744     2.128    0.384      1.916      1.777         -
    fast  func    8577    16     1.182     1.463    0.281      1.316      1.222     0.740
    fast  shift   9101    16     1.182     1.463    0.281      1.316      1.222         -
    clock-tree: PASS

The capture delay moved ``det_valid`` and ``cur_tail[5]`` later, which raised the func skew
from 0.490 to 0.577 ns; the shift skew is 0.593 ns (run 21: 0.591 ns). Both are inside the
0.6 ns by 23 and 7 ps. Scan shift (four chains of 2,275 to 2,276 flops), the reset
simulation on the RTL and both netlists, the hold-buffer share (2.04%), the signal layers
(1,282,004 segments, none above Metal5), the pad list, the bond pads (2.81, 1.84 and
1.30 ns) and the floorplan (0.5605 on the frozen outline) pass.

.. image:: 23_skew_repair.png
