Clock round in the ECO, run 19
==============================

``make signoff NUM_CORES=8`` again in run 18's clone, at commit 02ba0eb. The clone was
moved from 27c2fc9 to b950507 at the start of this run and to 02ba0eb during its first ECO
round, so the second and later rounds read the setup repair that repeats without
buffering. Each move changed only the ECO's scripts: the stamps found synthesis to
detailed routing unchanged and kept them, and the ECO ran all five rounds again from the
routed database. This is not a run of a clean checkout. The difference between b950507
and 02ba0eb in the first round (the extraction read again after the incremental global
routing starts) left that round's log identical, round for round, to runs 17 and 18.

Stage times on 8 threads: ECO 78 minutes with its first sign-off timing run and five rounds (24, 13, 14, 12 and 13 minutes,
each after its sign-off timing run), final stage and GDS 7 minutes, sign-off 43 minutes,
project checks 8 minutes.

ECO
---

::

    Slew repair: 8 nets over the limit, 5 SRAM pins buffered, 1 drivers resized to buf_8, 2 buf_8 inserted.
    Clock ECO: 2 clock pins with a slow clock slew buffered.
    Clock ECO round 6: leaf median 2.981 ns, leaf means 2.700 to 3.174 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 0 SRAM pins moved
    [WARNING FLW-0913] Setup repair stopped (RSZ-0074), repeated without buffering.     (round 2)
    Falling-edge shift clock: 2 buf_2 on clkmux_fall_smp_clk/A1 for 12 flops, worst scan enable setup then 0.041 ns.
    Falling-edge shift clock: 1 buf_2 on clkmux_fall_spi_clk/A1 for 1 flops, worst scan enable setup then 0.051 ns.
    [WARNING RSZ-0062] Unable to repair all setup violations.     (round 5, +0.023 ns estimated on det_valid)

Sign-off
--------

::

    SIGNOFF FAIL brx_chip (not signed off): 26 passed; failed: slack; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

    fail setup/func/slow_1p08V_125C: -0.04128 ns (at least 0), u_core/u_uw_det/hist_q[10]$_DFF_P_/Q to u_core/u_uw_det/det_valid$_DFF_PN0_/D; 1 of 19046 endpoints miss
    pass slew/func/typ_1p20V_25C: 97.557 ps (at most 150), u_core/u_sched/g_slot[0].data[77]$_DFF_P_/CLK; 0 of 9108 pins over
    pass port_skew/shift/slow_1p08V_125C/clk_core: 0.34393 ns (at most 1.2)

Against run 15, clocks now pass (the clock-pin slew fell from 308 to 98 ps) and setup in
``shift`` is met at every corner (+0.048 ns at fast, +0.119 ns at typical). Every other
check passes except the two tool rows. One setup endpoint misses at the slow corner in
``func``: the unique word detector's ``det_valid``, whose path from ``hist_q`` is launched at
3.10 ns and captured at 2.59 ns. The clock round moved late
branches up and early SRAM pins down, but left early flops where they were, and the
last setup round reached only +0.023 ns on its estimate, which the extraction read as
-0.041 ns. Hold +0.052 ns, IR drop 0.68% (8.22 mV), power 103.5 mW, cell area
1,344,434 um2, DRC and LVS clean.

Project checks
--------------

The clock tree report::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8577    16     2.695     3.195    0.500      2.962      2.753     1.808
    slow  shift   9101    16     2.628     3.329    0.701      2.962      2.753         -
    typ   func    8577    16     1.743     2.085    0.342      1.916      1.776     1.121
    typ   shift   9101    16     1.705     2.160    0.455      1.916      1.776         -
    fast  func    8577    16     1.182     1.452    0.270      1.316      1.222     0.718
    fast  shift   9101    16     1.174     1.464    0.290      1.316      1.222         -
    clock-tree: slow_shift: skew 0.701 ns, over 0.6 ns

The functional mode meets every clock tree limit at every corner for the first time in a
complete run. In ``shift`` at the slow corner the latest sink is the sample port's
falling-edge flop ``low_half[2]`` at 3.33 ns: the two ``buf_2`` that the fast ``shift``
round put on its multiplexer copy's shift input, which ``scan_en`` setup needed at the
fast corner, cost 0.13 ns of skew at the slow corner (0.56 ns in run 17 without them).
Scan shift through the four chains, the reset simulation, the hold-buffer share (2.04%),
the signal layers, the pad list, the bond pads and the floorplan (0.5605) passed.

Next
----

- ``det_valid``: let the clock round pad early flops towards the median as well, or
  exclude capture flops on failing setup paths from advancing, and repeat the slow setup
  round after it.
- ``scan_en`` in ``shift``: move the scan enable's falling-edge branch off the pad's far
  side instead of delaying the flops' clock, so that the shift skew keeps run 17's 0.56 ns.
