Clean checkout with a wider early margin and a lighter scan_en pad, run 22
==========================================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 74eb18f, run once from start to
end without any change to the clone (started 15:51, ended 19:24 UTC, beside run 21 for
most of it). 74eb18f differs from run 21's 61eb2b4 in the ECO alone: leaf nets are padded
from 0.2 ns ahead of the median (0.25 ns in run 21), and the fast ``shift`` round moves the
general scan enable tree's first ``buf_8`` off the ``scan_en`` pad behind a ``buf_2``
before it delays the falling-edge flops. Both came from run 20's second test, which had
left 0.609 ns of shift skew.

Stage times on 8 threads (3 h 32 min in all, 10.1 GB peak): synthesis to detailed routing
69 minutes, six ECO rounds 91 minutes (20, 20, 18, 11, 10 and 10 minutes), final stage
and GDS 5 minutes, sign-off 40 minutes, project checks 8 minutes.

ECO
---

::

    Clock ECO round 1: leaf median 2.982 ns, leaf means 2.701 (clknet_leaf_23_u_core\/u_nco_rot\/gclk) to 3.441 ns; 5 gates, 3 leaf nets and 1 half-rate branches advanced, 58 early leaf nets padded, 15 SRAM pins moved
    Clock ECO round 6: leaf median 2.981 ns, leaf means 2.699 (clknet_leaf_54_u_core\/u_farrow\/gclk) to 3.174 ns; ...
    Clock ECO round 1: leaf median 2.975 ns, leaf means 2.632 (clknet_sample_capture_1) to 3.191 ns; ... 9 early leaf nets padded     (shift)
    Clock ECO round 3: leaf median 2.975 ns, leaf means 2.718 (clknet_leaf_54_u_core\/u_farrow\/gclk) to 3.191 ns; ... 1 early leaf nets padded     (shift)
    Scan enable pad: 1 general tree buffers moved behind a buf_2.
    Falling-edge shift clock: 2 buf_2 on clkmux_fall_smp_clk/A1 and 3 buffers made weaker for 12 flops, worst scan enable setup then 0.027 ns.
    Falling-edge shift clock: 1 buf_2 on clkmux_fall_spi_clk/A1 and 0 buffers made weaker for 1 flops, worst scan enable setup then 0.028 ns.
    Capture delay: 0 of 0 flops under 0.1 ns, 0 buf_2.     (rounds 3 and 6)

The lighter pad did not show: the fast ``shift`` round began at -0.04 ns as in run 21,
and every step of the falling-edge delay was taken, two ``buf_2`` included. A likely
cause, not checked further: once touched, the pad's net is timed on the placement
estimate rather than on the extraction.

Sign-off
--------

::

    SIGNOFF FAIL brx_chip (not signed off): 25 passed; failed: slack; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row brx_chip:slack:setup/func/slow_1p08V_125C: remove the row
    pass setup/func/slow_1p08V_125C: 0.14041 ns, u_core/u_eq_lms/fir_sample[2]$_DFF_P_/Q to u_core/u_eq_lms/fir_im[23]$_DFF_P_/D
    pass setup/shift/fast_1p32V_m40C: 0.060908 ns, scan_en to u_core/u_spi_regs/miso_q$_DFF_NN0_/SCE
    pass hold/func/fast_1p32V_m40C: 0.051625 ns
    pass slew/func/typ_1p20V_25C: 110.9 ps (at most 150)

Every setup and hold item is met at every corner and mode: setup +0.140 ns in ``func``
(slow) and +0.061 ns in ``shift`` (fast), hold +0.052 ns. ``det_valid`` meets setup here;
the 58 leaves padded in ``func`` moved its capture clock. The slack item fails only on its
own rule: signoff/pending still held the ``det_valid`` row of runs 19 and 21, with
nothing failing under it. Routing and electrical are the two tool rows. IR drop 0.69%
(8.23 mV), power 103.8 mW, cell area 1,345,600 um2, DRC and LVS clean.

Project checks
--------------

::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8577    16     2.711     3.197    0.486      2.968      2.750     1.874
    slow  shift   9101    16     2.659     3.405    0.747      2.968      2.750         -
    typ   func    8577    16     1.737     2.082    0.345      1.919      1.774     1.158
    typ   shift   9101    16     1.731     2.201    0.471      1.919      1.774         -
    fast  func    8577    16     1.175     1.450    0.275      1.317      1.218     0.740
    fast  shift   9101    16     1.175     1.487    0.312      1.318      1.218         -
    clock-tree: slow_shift: skew 0.747 ns, over 0.6 ns

The shift skew misses: the falling-edge flops' two ``buf_2`` and three weaker cells put
them at 3.405 ns at the slow corner. Reset simulation, scan shift, hold-buffer share
(2.03%), signal layers, pads, bond pads and floorplan (0.5605) pass. 74eb18f's two
changes were reverted (b188a07), since run 21 meets the clock tree.

.. image:: 22_clean_margin.png
