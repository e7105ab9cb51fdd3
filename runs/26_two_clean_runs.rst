Two clean checkouts at different paths, runs 26 and 27
======================================================

``make signoff NUM_CORES=7`` in two fresh clones of commit db8cb2d, side by side on the
same machine: run 26 at ``/var/cache/gigha-brx/r26/main`` and run 27 at
``/var/cache/gigha-brx/r27/second/checkout/gigha-brx``, each with a plain ``build/``
folder. Commit db8cb2d holds the RTL with the re-arm point, the moved timing seed and the
per-symbol tuning registers, and the flow with the bounded capture delay and the
synthesis without source attributes. Seven threads each kept the two runs within the
machine's 15 cores. Both started at 14:21 UTC and reached the end of detailed routing at
16:24 (2 h 03 min, against 61 minutes for run 24 alone on 8 threads).

Same chip at both paths
-----------------------

Each stage's database was written out as DEF (``write_def``, comment lines removed) and
hashed, and so was the netlist, whole and without its ``src`` attribute lines. Both runs
gave the same digests at every stage:

====================================  ================================
Stage                                 Digest in runs 26 and 27
====================================  ================================
``1_2_yosys.v``, whole                ``1a6101b0dd43a53f3a537820d35bfa4b``
``1_2_yosys.v`` without ``src``       ``bf80105df58538aaf582d7f4c22eb913``
``2_floorplan``                       ``5366458c9e260a41834d38090ef934ac``
``3_3_place_gp``                      ``9c7893f9756cca57ca262864202cf580``
``3_5_place_dp``                      ``17cf6122b0f01179980f23d2db214c5d``
``4_1_cts``                           ``511f331a64b8f776c2f581d6d4f6c5cf``
``5_1_grt``                           ``2a8f701c475eff50d9eb8b6cf5141a01``
``5_2_route``                         ``81f4c9440237c45fac370f76cce364fb``
``5_3_fillcell``                      ``61a642a47cce2a12493cc8b6d4f3d8a4``
====================================  ================================

The floorplan script reports a utilization of 0.5635 (129,205 cells after synthesis with
scan), and the floorplan check, which measures it as the specification does, 0.5648 against
at most 0.565. Global routing ends with no overflow (6,411,002 um), and detailed routing
with 0 violations after two antenna repairs. Sign-off's timing of the routed chip before the ECO, which the first
round reads: setup -0.227 ns in func at slow and -0.128 ns in shift at slow, hold
-0.236 ns at fast.

The ECO stopped twice
---------------------

Both runs stopped in the first ECO round, at 16:27, in the same place::

    Clock ECO round 1: leaf median 3.013 ns, leaf means 2.688 (clknet_leaf_19_u_core\/u_nco_rot\/gclk) to 3.600 ns; 48 gates, 1 leaf nets and 2 half-rate branches advanced, 28 early leaf nets padded, 9 SRAM pins moved
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Run 24's first round had advanced 5 gates. Here the routed tree spread to 3.600 ns, and
the round's second pass took a padding buffer out of a gate's chain. Commit 9702310 kept
a buffer whose nets the round had changed, on the reading of run 20's shift round. Pulled
into both clones, ``make signoff`` resumed at the ECO (the stamps of every earlier stage
still matched, so nothing before it ran again) and stopped in the same place at 17:00. A
traced run of the round on run 26's routed database then showed ``remove_buffers`` itself
raising the error, on a buffer whose nets the round had not touched: it merges the two
nets, which incremental global routing cannot follow. Commit a4c8e59 bypasses the buffer
instead (its load moves to its input net, and the buffer and its emptied net are
deleted). The traced round then ran its six passes::

    Clock ECO round 6: leaf median 3.000 ns, leaf means 2.431 (clknet_leaf_44_u_core\/u_sched\/gclk) to 3.200 ns; 1 gates, 0 leaf nets and 0 half-rate branches advanced, 100 early leaf nets padded, 2 SRAM pins moved
    Rerouting 574 nets, 241 cells added.

Pulled into both clones, ``make signoff`` resumed at the ECO at 17:15. The resumed first
round took about 50 minutes, most of it in detailed routing with its antenna repairs, and
run 27 was stopped at 18:02, still in that round, so that run 26 could finish sooner. The traced round's
files (``5_4_eco_dbg``) stay in run 26's build folder and take no part in the flow.

The runs are therefore clean checkouts of db8cb2d up to detailed routing and of a4c8e59
from the ECO on. Only documents differ from a4c8e59 in later commits.

After the first round
---------------------

The resumed first round ended after 47 minutes. The project's clock tree report, run by
hand on its output with the extraction that the second round reads
(``eco_timing/5_4_eco_1``), misses the skew at the slow corner in both modes::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8688    16     2.585     3.203    0.618      2.946      2.762     1.784
    slow  shift   9212    16     2.436     3.203    0.767      2.941      2.762         -
    typ   func    8688    16     1.664     2.121    0.457      1.889      1.764     1.109
    fast  func    8688    16     1.135     1.482    0.347      1.285      1.201     0.712
    clock-tree: slow_shift: skew 0.767 ns, over 0.6 ns

The insertion is within 3.5 ns (3.203 ns at most). The second round, the clock round in
``shift``, padded six early leaf nets, among them the half-rate branch that set the shift
minimum, and then stopped::

    Clock ECO round 1: leaf median 2.964 ns, leaf means 2.436 (clknet_half_branch_1) to 3.203 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 6 early leaf nets padded, 0 SRAM pins moved
    Clock ECO round 2: leaf median 2.964 ns, leaf means 2.586 (clknet_leaf_93_u_core\/u_loops\/gclk) to 3.203 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 0 early leaf nets padded, 0 SRAM pins moved

After the second round
----------------------

The second round took 27 minutes and ended with 0 routing and 0 antenna violations. The
clock tree report on its output, with the extraction that the third round reads::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8688    16     2.599     3.217    0.619      2.934      2.745     1.784
    slow  shift   9212    16     2.599     3.217    0.619      2.928      2.745         -
    typ   func    8688    16     1.675     2.132    0.457      1.877      1.748     1.109
    fast  func    8688    16     1.145     1.492    0.348      1.272      1.184     0.712
    slow_func clk_core earliest: u_core/u_loops/st1_q[14]$_DFF_P_/CLK 2.599 ns
    slow_func clk_core latest: u_core/u_loops/mu_term[18]$_SDFFCE_PP0P_/CLK 3.217 ns

Both modes now miss the skew by 19 ps, with the earliest and latest pins in ``loops``.
Sign-off's timing of the same database, before the rounds that repair setup and hold:
setup -0.487 ns in func and -0.148 ns in shift at slow, hold -0.014 ns at fast. The rounds
after it repair setup and hold but balance no clock, and the capture delay of the last
round may no longer widen the window, so the skew is not expected to close in this run.

The third round
---------------

The third round (setup and hold in func at slow) took 17 minutes. Its capture delay read
the window that the clock rounds left and kept inside it::

    [WARNING FLW-0913] Setup repair stopped (RSZ-0074), repeated without buffering.
    Capture delay: clock window 2.599 to 3.217 ns, no clock pin delayed past 3.169 ns.
    Capture delay: u_core/u_uw_det/det_valid$_DFF_PN0_, 1 buf_2, clock 3.005 ns, input setup slack then 0.158 ns, output setup 1.891 ns, input hold 0.657 ns.
    Capture delay: 1 of 1 flops under 0.1 ns, 1 buf_2, 0 left to the data path.

Sign-off's timing of its output: setup +0.139 ns in func at slow, -0.144 ns in shift at
slow (the ``scan_en`` paths that the fifth round sets), hold -0.014 ns at fast (the fourth
round's work).

After the fifth round
---------------------

The fourth round (hold in func at fast) and the fifth (setup and hold in shift at fast)
took 16 minutes each. The fifth delayed the sample port's falling-edge flops' shift
clock for ``scan_en`` setup::

    Falling-edge shift clock: 3 buf_2 on clkmux_fall_smp_clk/A1 and 3 buffers made weaker for 12 flops, worst scan enable setup then 0.014 ns.

Sign-off's timing of its output (the extraction that the sixth round reads) meets every
item: setup +0.138 ns in func at slow and +0.007 ns in shift at fast, hold +0.051 ns at
fast. The clock tree report on the same extraction misses the skew in both modes::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8688    16     2.600     3.218    0.617      2.935      2.747     1.839
    slow  shift   9212    16     2.600     3.360    0.760      2.929      2.747         -
    typ   func    8688    16     1.677     2.133    0.456      1.878      1.750     1.140
    typ   shift   9212    16     1.677     2.149    0.472      1.874      1.750         -
    fast  func    8688    16     1.147     1.494    0.347      1.273      1.186     0.730
    slow_shift clk_core latest: u_core/u_smp_rx/low_half[10]$_DFF_NN0_/CLK 3.360 ns
    clock-tree: FAIL: 2 of the limits missed

Two causes remain. In func the clock rounds left 19 ps too much, between
``u_loops/st1_q[14]`` (2.600 ns) and ``u_loops/mu_term[18]`` (3.218 ns), and no later
round balances the tree. In shift the falling-edge flops' delay for ``scan_en`` at the
fast corner took three ``buf_2`` and three weaker buffers, and put those flops at
3.360 ns at slow, the conflict of review row C-14. The sixth round adds only
capture delay inside the window, so neither is expected to close in this run.

The sixth round (setup in func at slow with the skew repair) took 16 minutes and found
nothing to delay::

    Skew repair: 0 flops under 0.1 ns on the extraction.
    Capture delay: clock window 2.600 to 3.218 ns, no clock pin delayed past 3.170 ns.
    Capture delay: 0 of 0 flops under 0.1 ns, 0 buf_2, 0 left to the data path.

The ECO ended at 19:37, and the final stage and the GDS followed. Sign-off started at
19:46. Its items that had ended by 20:03::

    PASS  slack        36 of 36 items passed, 301 s
    FAIL  electrical   11 of 19 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 460 s
    OPEN  routing      5 of 6 items passed, 821 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_uw_det/u_st2/u_mem/A_DOUT[11] 67.33 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_core/u_uw_det/u_st2/u_mem/A_DOUT[11] 67.33 fF (at most 64)
            fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_sb_clk/pad 2.812 ns (at most 1.2) [open: tool: ...]

design, placement, size, structure, antenna, equiv, bench, parasitics, corners, grid,
crossings, exceptions, constrained, coverage, sdc and macros passed as well, and by
20:22 power and ir. Every setup
and hold item is met. Besides the two tool rows, electrical fails on one SRAM output:
``u_st2`` ``A_DOUT[11]`` drives 67.33 fF against its 64 fF limit at the slow corner, a
load that the SRAM output registers beside the pins had kept under the limit since
run 13. The sign-off verdict is therefore FAIL.

That sign-off was stopped at the end of the session that started it, with DRC, LVS,
gate simulation, mutants and rtl still running. Its figures above are all that it gave.

The trim
--------

The rounds leave two things that no later round looks at: the SRAM output, which the last
round's report before its repairs already listed at 0.067 against 0.064 pF and which its
``repair_design`` left, and the clock window. A probe of the final database with
sign-off's extraction showed the window's ends inside one gated subtree: ``u_loops``
leaves 93 and 91, unpadded at 2.599 ns, and leaves 49, 50, 53 and 54 at 3.216 ns, each
behind a ``buf_2`` on ``clknet_5_22__leaf``, a 370 fF net. Both early leaves also feed
other pins, so the clock round, which pads a leaf only at a single root, had left them.

A trim after the rounds (flow/tcl/eco_trim.tcl, commit 7e3f0f7) was tried on run 26's ECO
result, in two sessions, each on the extraction of its input:

- slow, func: the SRAM outputs over 57.6 fF got a ``buf_4`` beside the pin (67.33, 59.86
  and 57.74 fF), and the clock window padding found no leaf, since it looked for the
  flops' clock pins among the leaf net's signal inputs. A dry run on the same database
  showed the two early leaves, and f5e89c4 pads such a leaf at its flops' pins with the
  capture delay's bounds.
- fast, shift: two of the five ``buf_8`` between the ``scan_en`` pad and the sample
  port's falling-edge flops were removed and the rest made ``buf_16``, and then the
  three cells that the fast shift round had put on the multiplexer copy's shift input
  were taken out while ``scan_en`` kept 0.03 ns of setup on the estimate::

    Scan enable trim clkmux_fall_smp_clk: 12 flops; chain of 5 buffers, 2 removed and 3 made buf_16; setup 0.007 ns, then 0.207 ns, and 0.044 ns after 3 delay cells taken from its core clock input.

With f5e89c4 in the clone, ``make signoff`` ran both sessions and sign-off. Slack failed::

    FAIL  slack        34 of 36 items passed, 530 s
            fail setup/shift/typ_1p20V_25C: -0.012392 ns (at least 0), scan_en to u_core/u_smp_rx/low_half[3]$_DFF_NN0_/SCE; 4 of 28636 endpoints miss, by 0.02868 ns in all
            fail setup/shift/fast_1p32V_m40C: -0.084302 ns (at least 0), scan_en to u_core/u_smp_rx/low_half[3]$_DFF_NN0_/SCE; 12 of 28636 endpoints miss, by 0.8904 ns in all

On the extraction, the chain with three ``buf_16`` took 0.346 ns from the pad to the
flops against the five ``buf_8``'s 0.402 ns, a gain of 0.039 ns with the pad's larger
load, not 0.2 ns: each remaining buffer now drives about 130 fF of wire over twice the
distance, and the estimate read those wires far lighter. The clock lost 0.128 ns at the
flops. Electrical had only its two tool rows, and the clock tree report read 0.560 ns of
skew in both modes. Since the fast corner needs the clock delay and each cell of it costs
about 2.6 times as much at the slow corner with the derates (3.360 against 3.009 ns for
the falling-edge flops there), the shift session was taken out of the flow (2b76928),
and the shift skew stays open (review row R-8).

Trim and sign-off at 2b76928
----------------------------

Run 26's clone at 2b76928 ran ``make signoff`` again at 22:31. The routing stages and the
ECO rounds were skipped on their stamps and marker, and the trim ran in func at slow::

    SRAM outputs: 3 over 57.6 fF buffered, the largest load was 67.33 fF.
    Clock window before the trim: 2.599 to 3.217 ns, skew 0.617 ns.
    Clock trim: leaf clkbuf_leaf_93_u_core\/u_loops\/gclk (3 pins from 2.599 ns, latest 2.600 ns) padded by a buf_2 in front of 3 pins.
    Clock trim: leaf clkbuf_leaf_91_u_core\/u_loops\/gclk (2 pins from 2.599 ns, latest 2.600 ns) padded by a buf_2 in front of 2 pins.
    Clock window after the trim: 2 leaves padded, 0 refused; 2.656 to 3.217 ns, skew 0.560 ns on the estimate.
    Trim result: 0 routing violations, 0 antenna violations.
    eco-trim: session 1 (slow:func) took 15 minutes

Sign-off started at 22:55 and ended at 00:05, 69 minutes of it in one DRC job::

    PASS  slack        36 of 36 items passed, 480 s
    OPEN  electrical   13 of 19 items passed, 409 s
    OPEN  routing      5 of 6 items passed, 741 s
    PASS  drc          3 of 3 items passed, 4155 s
    SIGNOFF OPEN brx_chip (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Electrical and routing are open only on their two tool rows; the SRAM output is gone from
electrical. Setup is +0.182 ns in func at slow and +0.007 ns in shift at fast, hold
+0.051 ns at fast (Gigha-BRX results, section Timing, made by ``make results`` from this
sign-off). The ``lock`` item is not applicable because the clone has no lock folder
beside it; the limits that it holds are the committed ones.

The project's clock tree report on sign-off's extraction::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8688    16     2.657     3.218    0.561      2.935      2.747     1.839
    slow  shift   9212    16     2.657     3.360    0.703      2.930      2.747         -
    typ   func    8688    16     1.694     2.133    0.439      1.878      1.750     1.140
    typ   shift   9212    16     1.694     2.149    0.456      1.874      1.750         -
    fast  func    8688    16     1.148     1.494    0.346      1.273      1.186     0.730
    fast  shift   9212    16     1.148     1.494    0.346      1.271      1.186         -
    clock-tree: slow_shift: skew 0.703 ns, over 0.6 ns

The project's checks passed except the clock tree report: reset simulation on the RTL and
both netlists, scan shift through the four chains (2,303 to 2,304 flops, 0 mismatches),
hold-buffer share (1.58%), signal layers (1,294,051 routed segments, none above Metal5),
the pad list and bond diagram with their negative cases, the bond pads (every pin over
its slew limit at every corner in both modes on a listed output pad's board net) and the
floorplan. ``make signoff`` therefore ended with exit status 2 at 00:21.

Run 27
------

Run 27's ``make signoff`` was started again at 20:47 with its clone at 8db4d76 (the flow of
a4c8e59), and resumed at the ECO. When the rounds ended at 23:16 it was stopped before the
final stage,
its clone moved to 2b76928, and ``make signoff`` run again, which skipped the rounds on
their marker and ran the trim, the final stage, the GDS and sign-off. Its ECO rounds took
51, 29, 17, 16, 15 and 18 minutes, and the trim 20. Every round and the trim logged the
same lines as run 26's, and the databases have the same DEF digests::

    5_4_eco_1   a4b3c7ca2da258830d4845e8e5c25aa4
    5_4_eco_2   8d51bea43e723740494fb678c6547e89
    5_4_eco_3   7697d154be161708fcd5c97e3f36ef5f
    5_4_eco_4   cf6c8395ac6233504f852e8208d360dd
    5_4_eco_5   3e5f292ce4bc1956334e5ffe25fcebf4
    5_4_eco_6   0697b36e73acc7d08f492bbc4302920b
    5_5_trim_1  66c21c970918c42db668bdcc3207dcdc
    6_final     07e897e7ba3eaa63ccfd040d2f740085

The two GDS files differ only in their dates: hashed record by record with the dates of
the library and cell headers left out, both give ``f1e931c2c8a3466478382edc325a6fa9`` over
17,301,545 records.

Run 27's sign-off ran from 23:48 to 01:01 (73 minutes of it in the DRC job) and ended the
same way, with the same figures::

    SIGNOFF OPEN brx_chip (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` equals run 26's, its worst setup and hold slack at every corner
and mode are run 26's to the picosecond, and its project checks gave the same results,
with the same clock tree report (0.561 ns in func, 0.703 ns in shift at slow). Its
``make signoff`` ended with exit status 2 at 01:18.

The pictures are run 26's chip after the rounds (26_two_clean_runs.png) and after the
trim (26_trimmed.png).

.. image:: 26_two_clean_runs.png

.. image:: 26_trimmed.png
