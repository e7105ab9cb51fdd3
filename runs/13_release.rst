Release run
===========

This run is release 1.0's ``make signoff`` from a clean checkout, on 8 threads with
nothing else of its size on the machine. It builds every post-freeze change (the issue by
period class, the register stage after the derotator, ``sb_clk`` held in test mode, the
estimator's second vectoring engine), the shared tie cells, the SRAM output registers
beside their pins, the 1.2 ns data transition limit and the balanced clock tree of run 12.

How it ran
----------

The clone was made at bea69fe at 01:19. Synthesis, floorplan and placement ran from it.
The tree stage then stopped with EST-0104 in the fifth padding round (run 12 has the
cause). The fix (c9fddf0) changed only the tree's script, so the clone was moved forward
to it and ``make signoff`` started again at 01:42, with the stages before the tree kept
by their content stamps. Three more commits reached the clone between stages, each read
by a later step only: ``--record`` for the sign-off step (b6a61c4), two pending rows
(9e8b2d6, faf0091) and the fourth ECO round (d3e3867).

The first sign-off attempt, after three ECO rounds, failed setup at the slow corner::

    FAIL  slack        35 of 36 items passed, 162 s
        fail setup/func/slow_1p08V_125C: -1.3611 ns (at least 0), u_core/u_sched/iss_slot[2]$_DFFE_PN0P_/Q to u_core/u_loops/issue_pair[21]$_DFFE_PP_/D; 22 of 19046 endpoints miss, by 13.47 ns in all

The path ran through ``fanout37848``, a ``sg13g2_buf_1`` at 1.39 ns of slew into 221 fF,
which repair_design had chosen in the hold rounds at the fast corner, where it is fast
enough. The sign-off step was stopped, a fourth round that repairs setup at slow was
added to the default rounds, and it ran on the third round's result. A clean run makes the
same four rounds in order, so the final database is the one that a clean checkout of
d3e3867 builds.

=======================  ==============================================  ===========
Step                     Tool lines                                      Time
=======================  ==============================================  ===========
synthesis to placement   ``Cell area after scan replacement ...``         about 12 min
tree stage               ``Latency padding: 1544 cells``                  10 min
global routing           overflow 0, setup -0.198 ns after repair         10 min
detailed routing         ``Number of violations = 0``, no antenna         37 min
ECO, four rounds         setup+hold slow, hold fast func, hold fast        21, 19, 20
                         shift, setup slow; each 0 routing and 0          and 20 min
                         antenna violations
final stage and GDS      seal ring and fill                               6 min
sign-off command         ``-j 8 --record``, DRC 2,632 s the longest       44 min
project checks           ``make checks check-floorplan``                  9 min
=======================  ==============================================  ===========

ECO
---

=====================================  ===============  ===============  ============
Round (corner, mode, repair)           before           after            nets routed
=====================================  ===============  ===============  ============
slow, func, setup and hold             setup -0.37 ns   setup +0.17 ns   105
fast, func, hold                       hold -0.11 ns    hold +0.05 ns    71
fast, shift, hold                      hold -0.18 ns    hold +0.05 ns    91
slow, func, setup                      setup -1.36 ns   setup +0.16 ns   82
=====================================  ===============  ===============  ============

These are the flow's own figures from each round's log (``worst slack max`` and ``worst
slack min``), with the touched nets estimated. Every round ended with::

    ECO result: 0 routing violations, 0 antenna violations.

Sign-off's figures are below.

Sign-off
--------

::

    SIGNOFF OPEN brx_chip (not signed off): 26 passed; open: routing, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 168 s
    PASS  drc          3 of 3 items passed, 2632 s
    PASS  lvs          27 of 27 items passed, 1599 s
    figures: ... setup_slack_ns=0.080458 hold_slack_ns=0.039627 ...

=================================  ==============  ==============
Figure (sign-off)                  run 09          run 13
=================================  ==============  ==============
verdict                            FAIL            OPEN
checks passed                      25              26
setup, slow, func                  -0.63 ns        +0.106 ns
setup, worst over all              -2.67 ns        +0.080 ns (shift, fast)
hold, worst over all               +0.05 ns        +0.040 ns (fast)
synthesized cells                  125,234         128,661
cell area                          1,340,130 um2   1,341,293 um2
static IR drop                     0.73%           0.72% (8.66 mV)
power on the workload              99.7 mW        103.8 mW
wire length                        4.75 m          4.81 m
=================================  ==============  ==============

Every setup and hold check passes at every corner in both modes. The open items are those
of signoff/pending: the routing item's tool row (the 37 pad ports on TopMetal2), the clock
pins' slew at typical (327 ps on 2 pins against 150), the divider's toggle flop in shift
(1.48 ns from the mean against 1.2), and the slew of the output pads' 16 bond pad pins
under the core's 1.2 ns limit, with one net of fanout buffers at up to 1.46 ns and one SRAM
data input (``u_st0 A_DIN[9]``) over the macro's limit at every corner.

Clock tree
----------

The project's clock tree report with sign-off's extraction::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8596    16     2.532     3.394    0.862      3.033      2.673     2.170
    slow  shift   9101    16     2.225     3.618    1.393      3.032      2.673         -
    typ   func    8596    16     1.619     2.203    0.584      1.966      1.725     1.341
    typ   shift   9101    16     1.413     2.345    0.932      1.966      1.725         -
    fast  func    8596    16     1.094     1.516    0.422      1.353      1.183     0.865
    fast  shift   9101    16     0.956     1.605    0.649      1.352      1.183         -
    clock-tree: FAIL: 5 of the limits missed

=================================  ==============  ==============  ==============
Figure at the slow corner          run 09 routed   run 12 tree     run 13 routed
=================================  ==============  ==============  ==============
insertion, ``func``                4.02 ns         3.34 ns         3.39 ns
skew, ``func``                     2.11 ns         0.55 ns         0.86 ns
insertion, ``shift``               3.47 ns         3.70 ns         3.62 ns
skew, ``shift``                    1.56 ns         1.38 ns         1.39 ns
``smp_clk`` capture clock          2.10 ns         2.29 ns         2.17 ns
hold-buffer share                  2.07%           .               1.83%
=================================  ==============  ==============  ==============

Insertion in ``func`` and the ``smp_clk`` capture clock now meet their limits. Routing
widened the ``func`` spread by 0.31 ns, as in run 09 (0.30 ns). In ``shift`` the spread
stays where run 12 put it, because the falling-edge flops pass the pad's slower falling
edge (run 14 tries the fix). The other project checks passed: the four-state reset
simulation on the RTL and both netlists, the scan shift through all four chains
(2,275 to 2,276 flops, 0 mismatches), the hold-buffer share (1.83%), signal layers
(1,280,865 routed segments, none above Metal5), the pad list against the database, and
the floorplan (utilization 0.5605, outline as frozen).

What failed or was not run
--------------------------

- ``make signoff`` itself ended with an error, as it must while a check fails: the
  sign-off command exited 0 with SIGNOFF OPEN, and the project checks exited 2 on the
  clock tree report.
- The run was not one uninterrupted command. Its clone was moved forward four times
  between stages (above), and the fourth ECO round ran by hand with the default rounds'
  marker written after it, so that ``make signoff`` took up from the final stage.
- ``signoff run --release`` was not run, since the verdict is not PASS.
- The SDC's ``set_max_transition 6.0`` on the output ports has no effect, because the
  timer holds each pin to the tighter of the design's and the port's limits. The ports
  and the pads' outside pins are not judged by sign-off, but the bond pads are.
