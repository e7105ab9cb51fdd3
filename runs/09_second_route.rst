Second routed chip
==================

This run takes the fixes that run 08's sign-off called for through the whole flow, from
synthesis of the RTL with ``spi_miso`` held low in test mode (19ff0c2) to the finished
GDS, with the flow of 164fe74 and the final-stage and fill fixes of 1b45904 and 4ab19be.
Every stage ran on 8 threads. The tree stage ran twice, and the second try is the run.

Changes and their reasons
-------------------------

``spi_miso`` in shift (19ff0c2). Its falling-edge flop launches half a shift period late,
and the pad alone takes 4.7 ns against the board's 10 pF, so the 15 ns output budget was
missed by 5.81 ns in run 08 whatever the layout. The output is now held low while
``test_mode`` is 1, and the shift mode no longer times it.

Tie cells (``flow/tcl/ties.tcl``). The SRAMs' mask and test inputs are tied, one tie cell
a pin, and the placer had left the ties up to 500 um away, which gave slews of 5.3 ns at
the macro pins. Before the tree, each tie now goes to its pin, just outside the halo::

    Moved 2152 tie cells to their macro pins.

Divider (``flow/tcl/divider.tcl``). The tree stage moves the clk_half multiplexer (from
741,831 to 1923,1447 um here), so the divider is moved beside it again after the tree.
The first try of this run kept the placement's repeater on the divider's output, which
then took clk_half 600 um out and back::

    u_core\/u_clkrst\/half_toggle$_DFF_PN0_/CLK at 3.04 ns, 4.898 ns to its flops

The repeaters are now removed (164fe74), and timed at the slow corner alone on the tree
database the half-rate flops are clocked 0.35 ns after the core flops, against 1.5 ns in
run 08.

Clock fanout (``flow/tcl/clock_split.tcl``). Clock nets above the kit's fanout limit get a
level of buffers::

    Split clknet_0_u_core\/u_spi_regs\/event_clk: 32 sinks under 4 buffers so far.
    Split clknet_0_u_core\/u_sb_tx\/gclk: 16 sinks under 6 buffers so far.
    Split clknet_0__027944_: 16 sinks under 8 buffers so far.

Scan enable at the falling-edge flops (``flow/tcl/scan_fall.tcl``). The tester may change
``scan_en`` at the falling edge, so the falling-edge flops have only the clock's insertion
delay for it. They now have a chain of their own from the pad::

    Scan enable to 12 falling-edge flops through 5 buffers over 1465 um.
    Scan enable to 1 falling-edge flops through 3 buffers over 619 um.

Strap cuts (``flow/tcl/final_pre.tcl``). Run 08's GDS broke TopVia2 width and spacing
where a core grid stripe meets the north VSS ring under a pad strap. The overlapping
strap cuts are taken out before the final DEF is written::

    Removed 8 strap cuts that overlapped the grid's via arrays.

Metal fill (``scripts/gds_fill.py``). Run 08's GDS, checked with the kit's density deck
during this run, had Metal2 at 14.2% to 19.7% in the 800 um windows over the core, and
Metal3 to Metal5 at 20.5% to 23.6%, against 25% (MFil.h). The room between the coarse
squares is now filled too, in tiles under 35%. On run 08's final GDS the density deck and
the metal filler rules then gave no marker.

Flow figures
------------

=================================  ==========================  ===========================
figure                             run 08                      run 09
=================================  ==========================  ===========================
setup after the tree (both         -0.03 ns, TNS -0.03         -0.38 ns, TNS -1.78
corners, placement parasitics)
hold buffers after the tree        1,074                       1,501
global routing overflow            about 40 gcells             0
setup after global-route repair    -0.72 ns                    -0.70 ns, TNS -7.4
hold buffers at global route       908                         1
detailed routing                   0 violations, 3,022 s       0 violations, 2,684 s
antenna repair after routing       58, then 5, then 0          26, then 1, then 0
=================================  ==========================  ===========================

Global routing ended with no overflow for the first time (16.5 minutes in all, against
about 28), which we take to come from the tie cells that no longer cross the core to the
SRAM edges. The hold repair at global route had almost nothing left to do, since the
half-rate flops are no longer clocked late.

Sign-off before the ECO
-----------------------

The whole ``signoff run signoff/brx_chip.toml -j 8 --record`` on the final database and
GDS without the ECO (flow of 1b45904, fill of 4ab19be) gave 23 passes, among them LVS
(27 of 27), rtl, gatesim, mutants and crossings. Its misses:

=============  ==============================================================
check          figure
=============  ==============================================================
slack          setup func slow -0.70 ns (48 endpoints, TNS -13.28 ns), from
               ``u_uw_det/det_carrier[1]`` into the scheduler; hold func -0.31
               slow, -0.27 typ, -0.22 ns fast (85 endpoints), into clk_half at
               ``u_sb_tx/sent_last``; shift hold -0.21 ns fast (79 endpoints, scan
               inputs); shift setup from ``scan_en`` to the falling-edge flops
               -0.03 ns typ and -0.06 ns fast, met at slow; ``sb_clk`` in shift
               -2.69 ns
electrical     slew up to 2.87 ns on ``u_pad_test_mode/p2c`` and 3.67 ns on a
               diode's net, capacitance up to 424 fF (``place27746``)
clocks         clock-pin slew 298 ps at typical on 4 pins; the divider's toggle flop
               1.32 ns from the mean in shift, against 1.2 ns
routing        top_layer, the 37 pad ports on TopMetal2 (tool row)
ir             a VSS feed point of run 08's die lay on no wire of run 09's, which is
               3 um larger a side; with the new points ``--only ir`` passes at 0.73%
               (8.8 mV)
drc            the new fill pieces: M2Fil.a1 714, M2Fil.b 242 and the like on Metal3
               to Metal5, and off-grid pieces at the die's corners. Density and TopVia2
               gave no marker.
=============  ==============================================================

The fill pieces that break the filler rules are now dropped (d61743c). The sign-off
counts were reproduced by a direct width, spacing and grid check of the filler layers
of that GDS, which finds none in the new fill of the same database.

``sb_clk`` in shift carries ``clk_core`` itself, launched by the falling edge, so the
input pad, the multiplexer and the output pad (4.25 ns against 10 pF) must fit in the
4.75 ns that the 15 ns output budget leaves of half a 40 ns period. That cannot be met
by layout. The miss is listed, and holding ``sb_clk`` low in test mode, as ``spi_miso``
now is, is the RTL change that would remove it.

Timing ECO
----------

``make eco`` with three rounds ran on the routed database (6 threads). Each round reads
the sign-off extraction of its input, repairs one corner in one mode, locks the cells
that did not change, and routes the touched nets again:

=====================  =======  ===================================  ========  ======
round                  minutes  repairs                              rerouted  result
=====================  =======  ===================================  ========  ======
slow, func, setup and  37       59 buffers for slew and capacitance, 396 nets  0 DRC,
hold                            62 buffers and 17 resized for setup,           0 ant.
                                18 hold buffers
fast, func, hold       26       170 hold buffers                     343 nets  0, 0
fast, shift, hold      27       3 buffers for capacitance            5 nets    0, 0
=====================  =======  ===================================  ========  ======

The rounds' own figures, with the touched nets estimated::

    ECO setup+hold at slow in func, before:   worst slack max -0.70  min -0.31  tns max -13.28
    ECO setup+hold at slow in func, after:    worst slack max -0.48  min 0.05   tns max -1.88
    ECO hold at fast in func, before:         worst slack min -0.11
    ECO hold at fast in func, after:          worst slack min 0.05
    ECO hold at fast in shift, before:        worst slack max -0.06  min 0.05

A round costs about 25 minutes even for five nets, since the router runs its first
passes over the whole chip.

Sign-off after the ECO
----------------------

The final stage, ``make gds-final`` with the corrected fill (d61743c) and the whole
``signoff run signoff/brx_chip.toml -j 10 --record`` ran on the ECO's database. It is
the first run in which DRC passes (3 of 3 items, 3,080 s). The command gave 25 passes,
slack failed, and routing, clocks and electrical stay open under their pending rows:

=============  ======  ==============================================================
check          result  figure
=============  ======  ==============================================================
drc            PASS    3 of 3 items, no marker outside the kit's black boxes
lvs            PASS    27 of 27 items, 1,709 s
ir             PASS    2 of 2 items; 0.73% (8.8 mV) by ``--only ir`` before the ECO
rtl, equiv     PASS    7 of 7 and 6 of 6 items
gatesim        PASS    24 of 24 items
slack          FAIL    every hold check passes. Setup func slow -0.63 ns (25 endpoints,
                       TNS -5.52 ns), from ``u_nco_rot/i_cos_high[1]`` to
                       ``u_eq_lms/fir_sample[8]``; ``sb_clk`` in shift -2.67 ns; scan_en to
                       the falling-edge flops -0.03 ns typ and -0.06 ns fast. The two
                       hold rows of signoff/pending had nothing left under them and
                       failed the check as stale, so they were removed afterwards.
electrical     open    slew 2.86 ns on ``u_pad_test_mode/p2c``, 3.66 ns on the net of
                       ``ANTENNA_351``; 113 fF on ``u_st0`` ``A_DOUT[16]`` against 64 fF
clocks         open    297 ps clock-pin slew at typical on 4 pins; the divider's toggle
                       flop 1.33 ns from the mean in shift, against 1.2 ns
routing        open    top_layer, the 37 pad ports on TopMetal2 (tool row)
=============  ======  ==============================================================

``runs/signoff.csv`` was written by this run's ``--record``. The project's own checks on
the same database: reset-x, scan shift (four chains of 2,231 to 2,232 flops), hold-buffer
share (2.07%), signal layers (1,242,639 segments, none above Metal5) and the floorplan
check (utilization 0.5606) pass. The clock tree report misses:

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   1.912      4.020      2.108     2.627      2.129      2.097
slow     shift  1.912      3.471      1.559     2.635      2.129      .
typ      func   1.240      2.624      1.384     1.721      1.385      1.301
fast     func   0.862      1.819      0.958     1.197      0.965      0.839
fast     shift  0.862      1.604      0.743     1.199      0.965      .
=======  =====  =========  =========  ========  =========  =========  =========

The half-rate flops are still the latest. Timed at the slow corner with sign-off's
extraction, the toggle flop is clocked at 1.22 ns, the divider's output reaches the
multiplexer at 1.89 ns, and the multiplexer, which drives both the ``sb_clk`` pad's branch
and the clk_half tree (0.26 pF, 0.84 ns slew), gives 0.68 ns and its first tree buffer
0.52 ns more. A buffer at the multiplexer's output for each of its two loads is the next
fix. Clocking the toggle flop earlier is not open to us, since in shift it is a scan
port register and already 1.33 ns from the mean.

Build from a clean checkout
---------------------------

``make signoff`` ran in a fresh clone of 164fe74 (8 threads), while this run went on in
the working tree. The flow reached the finished GDS. The sign-off command was then
killed by the kernel's out-of-memory handler (exit 137), with four heavy jobs on the
machine, after 24 checks had reported; its slack item gave setup -0.41 ns (26 endpoints)
and fast hold -0.25 ns, against -0.70 and -0.22 ns in this run at the same commit and
thread count. The cause of the difference was not looked for.

``make signoff`` was then started again in the same clone. The flow's stages were up to
date, and the sign-off command and the project's checks ran whole. The command gave 23
passes (LVS 27 of 27 among them), with ir, drc and record failed and routing, slack,
clocks and electrical open, and the target ended with a failure, as it must. The three
failures are those that later commits fix: the feed points of run 08's die (IR), the
fill's density and the strap cuts (MFil.h on Metal2 to Metal4, TV2.a 4, TV2.b 7), and no
runs/signoff.csv yet (record). The project's checks passed but for the clock tree
(insertion 4.07 ns, skew 2.14 ns at slow). ``make signoff`` now includes the ECO
(d2317a8) and has not run from a clean checkout in that form.

What is open
------------

- setup -0.63 ns at slow in func after one ECO setup round
- ``sb_clk`` in shift: an RTL change (hold it low in test mode) is needed
- scan_en to the falling-edge flops at typical and fast (30 and 60 ps)
- the constant ``test_mode`` net is not buffered, as ``scan_en`` is in the tree stage
- clock-pin slew on one leaf, the divider's port skew in shift, and the project's clock
  tree targets (insertion, skew, smp_clk)
