Clean checkout with the ECO's shift clock round, run 21
=======================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 61eb2b4, run once from start to
end without any change to the clone (started 15:13, ended 18:43 UTC). Against run 19 the
ECO pads early clock leaves, runs its clock round a second time in ``shift``, delays the
falling-edge flops' shift clock in finer steps, and delays the clock of flops that sizing
leaves under 0.1 ns of setup (runs/20_eco_tests.rst).

Stage times on 8 threads (3 h 30 min in all, 10.4 GB peak): synthesis to detailed routing
68 minutes, six ECO rounds 88 minutes (21, 20, 11, 11, 12 and 10 minutes, each with its
sign-off timing run), final stage and GDS 6 minutes, sign-off 40 minutes, project checks
8 minutes.

ECO
---

::

    Clock ECO round 1: leaf median 2.982 ns, leaf means 2.701 (clknet_leaf_23_u_core\/u_nco_rot\/gclk) to 3.441 ns; 5 gates, 3 leaf nets and 1 half-rate branches advanced, 9 early leaf nets padded, 15 SRAM pins moved
    Clock ECO round 6: leaf median 2.981 ns, leaf means 2.739 (clknet_pad_18632951) to 3.174 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 0 early leaf nets padded, 0 SRAM pins moved
    Clock ECO round 1: leaf median 2.975 ns, leaf means 2.632 (clknet_sample_capture_1) to 3.190 ns; ... 3 early leaf nets padded, 0 SRAM pins moved     (shift)
    Clock ECO round 3: leaf median 2.975 ns, leaf means 2.746 (clknet_leaf_7_u_core\/u_nco_rot\/gclk) to 3.190 ns; ... 0 early leaf nets padded     (shift)
    [WARNING FLW-0913] Setup repair stopped (RSZ-0074), repeated without buffering.     (round 3)
    Capture delay: 0 of 0 flops under 0.1 ns, 0 buf_2.     (rounds 3 and 6)
    Falling-edge shift clock: 1 buf_2 on clkmux_fall_smp_clk/A1 and 2 buffers made weaker for 12 flops, worst scan enable setup then 0.016 ns.
    Falling-edge shift clock: 0 buf_2 on clkmux_fall_spi_clk/A1 and 0 buffers made weaker for 1 flops, worst scan enable setup then 0.014 ns.
    [WARNING RSZ-0062] Unable to repair all setup violations.     (round 6: -0.17 ns on the extraction before, +0.15 ns estimated after)

The first two rounds repeat run 20's tests line for line.

Sign-off
--------

::

    SIGNOFF OPEN brx_chip (not signed off): 25 passed; open: routing, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

    fail setup/func/slow_1p08V_125C: -0.023129 ns (at least 0), u_core/u_uw_det/hist_q[10]$_DFF_P_/Q to u_core/u_uw_det/det_valid$_DFF_PN0_/D; 1 of 19046 endpoints miss [open: the run 19 row]
    pass setup/shift/fast_1p32V_m40C: 0.013793 ns (at least 0), scan_en to u_core/u_spi_regs/miso_q$_DFF_NN0_/SCE
    pass setup/shift/typ_1p20V_25C: 0.081622 ns, scan_en to u_core/u_smp_rx/low_half[5]$_DFF_NN0_/SCE
    pass hold/func/fast_1p32V_m40C: 0.050649 ns (at least 0)
    pass slew/func/typ_1p20V_25C: 97.557 ps (at most 150)
    pass port_skew/shift/slow_1p08V_125C/clk_core: 0.30195 ns (at most 1.2)

The slack item is open, not failed, only because signoff/pending still held run 19's
row for the same endpoint. ``det_valid`` misses by 0.023 ns (run 19: 0.041 ns) on the
same clocks: launched at 3.105 ns, captured at 2.589 ns. The last round's sizing read the
path at +0.15 ns on its estimate of the touched nets, so the capture delay, which judges
that estimate, did not act; the extraction read -0.023 ns. Every other slack item passes,
with ``scan_en`` setup in ``shift`` at +0.014 ns at fast. Routing and electrical are the
two tool rows. IR drop 0.69% (8.22 mV), power 103.6 mW, cell area 1,344,700 um2, DRC 3
of 3 and LVS 27 of 27 clean. The lock item is not applicable in a clone without the
locked limits' source beside it.

Project checks
--------------

All pass. The clock tree report::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8577    16     2.711     3.200    0.490      2.963      2.753     1.873
    slow  shift   9101    16     2.695     3.285    0.591      2.963      2.753         -
    typ   func    8577    16     1.744     2.085    0.341      1.916      1.777     1.158
    typ   shift   9101    16     1.744     2.128    0.384      1.916      1.777         -
    fast  func    8577    16     1.182     1.452    0.270      1.316      1.222     0.740
    fast  shift   9101    16     1.182     1.452    0.270      1.316      1.222         -
    clock-tree: PASS

This is the first complete run that meets every clock tree limit in both modes at every
corner: insertion 3.20 ns in ``func`` and 3.29 ns in ``shift``, skew 0.490 and 0.591 ns at
the slow corner. The margin in ``shift`` is 9 ps, between the half-rate flop
``u_sb_tx/data_q[6]`` (2.695 ns) and the sample port's falling-edge flop ``low_half[2]``
(3.285 ns). Scan shift through the four chains (2,275 to 2,276 flops, 0 mismatches), the
reset simulation on the RTL and both netlists, the hold-buffer share (2.04%), the signal
layers (1,281,959 routed segments, none above Metal5), the pad list, the bond pads (2.81,
1.84, 1.30 ns), and the floorplan (utilization 0.5605 on the frozen outline) pass.

.. image:: 21_clean_eco.png
