Clock tree and store on the north edge, run 29
==============================================

Run 28 left the store's layout at the tree stage with the latency padding not
converging (leaf means 2.82 to 3.73 ns after 12 rounds) and setup at -1.47 ns. Run 29 is
the tree stage tried again on run 28's placement with changes to the tree scripts, then
a new floorplan with the store on the north edge, taken to global routing. The trials
ran ``make cts NUM_CORES=4`` (T1, T3) and ``make cts NUM_CORES=6`` (D) in the main
checkout and one (T2) in a copy of its work folder, on commit 1771452 with the changes
that commit b806705 then took in, apart from one step that was dropped (below). Each
figure below names its trial.

Trials on run 28's placement
----------------------------

A script read the clock path of the latest flops on run 28's tree (placement
parasitics, slow corner). The trunk's first buffer drove, besides the next stage, the
``nco_rot`` and ``farrow`` clock gates 2.4 and 1.8 mm away, and its second stage took
0.58 ns where run 26's took 0.24 ns. The padding rounds had moved late gates up the tree
one net at a time, with no limit on distance, until they reached the trunk. The next
climb, onto the pad's own net, reaches a driver without an input ``A``, which is the
``invalid command name "NULL"`` stop of run 28's first trial. The changes, one trial
each:

- T1: the trunk's and the pad's nets take no other pin; a climb goes only onto a net
  whose driver lies within 500 um and stops at a driver without an input ``A``.
- T2: T1, and the tree builder's branches buffered every 400 um instead of 200 um.
- T3: T2, and a clock gate that cannot climb and stays late gets a line of ``buf_16``
  of its own from the trunk's last buffer, one every 400 um (an express branch).

=====================================  =============  =============  =============
Figure (tree stage, slow corner)       T1             T2             T3
=====================================  =============  =============  =============
flops' mean at first adjustment (ns)   3.175          2.934          2.934
leaf means after the rounds (ns)       3.060-4.199    3.061-3.872    2.976-3.239
express branches                       .              .              3
WNS / TNS after repair (ns)            -1.51 / -11.3  -1.30 / -9.35  -1.47 / -8.18
hold buffers                           1,279          1,191          1,393
=====================================  =============  =============  =============

T1's late leaf (4.20 ns) and T2's (3.87 ns) were both under the ``nco_rot`` gate, whose
209 flops reach 900 um south of it from the north-east corner. T3's express branches
went to ``eq_lms``, ``nco_rot`` and ``loops`` (767, 1,573 and 589 um), and its rounds
ended within the padding's tolerance.

Setup did not follow. The worst path on all three, ``u_uw_est/m1_i[15]``, is the
estimator's multiplier from its operand registers ``op_now`` and ``op_before`` (all in
the north-west corner, x 430 to 590 um, y 2,290 to 2,525 um) to its product register at
(528, 1,905) um. Its cells lay in two clusters, one beside the operands and one in the
corridor between the store's SRAMs at x 1,410 to 1,440 um, and the path crossed the
800 um between them four times. The store's row under the north pair left that pair's
logic a 100 um channel and two side strips, and no vertical routing layer crosses an
SRAM. The congestion reports of run 28's global route after the tree put most
overflowing cells over the store and the state pairs, with no capacity left there.

T3 also took out every rebuffer cell that fed or was fed by another after the tree's
repair, 87 of them (T2's repair had left 13 ``buf_1`` in a row on the worst path), and
repaired setup again without new buffers. WNS went from -1.178 ns before that step to
-1.449 ns after it, so the step was dropped.

Store on the north edge (D)
---------------------------

The store is used only by the scheduler, and its read is timed over two cycles. It now
takes the north edge, split around the corridor's axis, with its pins facing south onto
the north pair's back across the 100 um clearance. The north pair sits under it, pins
facing the state pairs, so that its logic is open to the centre. The floorplan script's
store checks follow the new order, and ``make check-floorplan`` passes at a utilization
of 0.5582.

=======================================  =================  =================
Figure                                   run 28 placement   D
=======================================  =================  =================
timing-driven placer, last worst slack   -0.81 ns           -0.29 ns
placer's wirelength at that point        4.25 m             3.89 m
trunk                                    3 x buf_16         2 x buf_16
flops' mean at first adjustment (ns)     2.934 (T3)         2.747
leaf means after 12 rounds (ns)          2.976-3.239 (T3)   2.973-3.318
WNS / TNS after the tree's repair (ns)   -1.47 / -8.18      -0.021 / -0.1
hold buffers                             1,393 (T3)         1,484
=======================================  =================  =================

D ran with the rebuffer step too, which took WNS from -0.021 to -0.096 ns there; the
figures above are from before that step, as the committed flow has none. One express
branch went to ``farrow`` (1,608 um). The padding's last round still moved one gate,
and the rounds ended at their cap (FLW-0974).

The project's clock tree report on D's tree database, with placement parasitics at the
slow corner, reads 3.696 ns of insertion (``u_sb_tx/ev_burst_done``) and 0.909 ns of skew
in ``func`` (0.989 ns in shift); the half-rate flops lie at 3.57 to 3.63 ns. The same
report on run 26's tree database reads 3.620 ns and 0.834 ns in ``func``. Run 26 met
3.203 ns and 0.618 ns after routing and its clock ECO rounds, which D has not reached.

.. image:: 29_store_north.png
   :width: 400

Global route
------------

Global routing of D in the main checkout (``make grt`` of the flow platform with
``NUM_CORES=3``, on D's tree database) ended its first routing with no overflow on any
layer and 8,623,641 um of wire, against 8.51 m before the tree and overflow that did not
clear after it on run 28's placement. The repair that follows, on global-route
parasitics, started at 302 failing endpoints and had reached -0.776 ns
(``u_uw_det/det_valid``, a 40-level path that lies within 200 um) when it was stopped,
since the clean runs below had reached the same stage.

Runs 30 and 31 are ``make signoff NUM_CORES=6`` in clean clones of b806705 at
``/var/cache/gigha-brx/r29/main`` and ``/var/cache/gigha-brx/r30/second/checkout/gigha-brx``,
started side by side at 14:21 UTC. Each stage's database, written out as DEF with its
comment lines removed, and the netlist gave the same digests in both runs from synthesis
through global routing, and both logs give the same figures:

=============================================  ================================
Figure (runs 30 and 31)                        Value
=============================================  ================================
padding rounds, last                           leaf means 2.973-3.318 ns
tree stage, after repair (placement)           WNS -0.08 ns, TNS -0.32 ns, hold -0.02 ns
global routing                                 0 overflow, 8,644,075 um
setup after the global-route repair            -0.453 ns (19 endpoints, TNS -12.4 ns)
hold after the global-route repair             -0.546 ns (TNS -7.15 ns, 24 buffers)
global routing stage                           49 minutes
=============================================  ================================

The repair's worst setup endpoint is ``u_uw_det/det_valid``, as in run 26 (-0.046 ns
there), and its worst hold endpoint a scan input of ``u_sched/g_slot[9]``. In run 26
the same repair started at -0.587 ns against -0.00 ns after the tree, and sign-off's
extraction of its routed chip read -0.227 ns before the ECO rounds, which repair setup
and hold again on that extraction.

Detailed routing and the routed tree (run 30)
---------------------------------------------

Detailed routing took 78 minutes and ended with no violation (35,152 in the first
iteration, none after the tenth; one antenna round, 1,622 to none). Sign-off's timing of
the routed chip (``signoff run --only slack`` on ``5_3_fillcell``, the ECO's first
input) then read::

    setup/func/slow_1p08V_125C -4.2595 ns, u_core/u_dly_line/pair_carrier[3]$_DFFE_PN0P_/Q to u_core/u_sched/g_slot[13].data[45]$_DFF_P_/D; 822 of 20531 endpoints miss
    hold/func/slow_1p08V_125C -1.4364 ns, u_core/u_sched/g_slot[15].data[59]$_DFF_P_/Q to u_core/u_sched/g_slot[11].data[59]$_DFF_P_/SCD; 119 of 20510 endpoints miss
    hold/func/fast_1p32V_m40C -1.0389 ns, same path; 575 of 20510 endpoints miss
    recovery/func/slow_1p08V_125C -1.1086 ns; 539 of 5017 endpoints miss
    setup/shift/slow_1p08V_125C -0.17444 ns, scan_en to u_core/u_smp_rx/low_half[3]$_DFF_NN0_/SCE; 12 of 30470 endpoints miss

Run 26 read -0.227 ns of setup and -0.236 ns of hold at that point. The ECO's clock
round measured the routed tree at leaf means of 2.723 to 4.559 ns (run 26: 2.688 to
3.600 ns) and left them at 2.320 to 3.966 ns after its six passes. A script read the
tree on sign-off's extraction: single ``buf_16`` stages of 0.8 to 0.9 ns inside the
scheduler, on nets with 0.5 pF of wire. The routed clock nets hold 794 mm of wire over
546 mm of span (run 26: 478 over 397 mm), and the worst, in the scheduler and in the
corridor between the north pair, run 7 to 8 times their span: ``clknet_2_2_0`` of
``g_slot[11]`` has 2,301 um of wire for a 303 um span, and its global-route guides
already held 2,938 um, 1,858 um of it on Metal3. Global routing detours the clock nets
around the signal load of the scheduler, where Metal2 and Metal3 are full, while Metal4
and Metal5 were 26% and 10% used.

Run 31 was stopped at 17:08 UTC in its first ECO round, after its clock round had given
the same lines as run 30's. Its clone then became trial G: clock nets on Metal4 and
Metal5 alone (``set_routing_layers -clock`` in the global-route hook), run again from
global routing on its own tree database. Run 30 goes on with the ECO rounds, as a test of
the later stages on the larger die; its tree cannot meet the clock targets.

Trial G's global routing, on run 31's tree database, ended with no overflow and
8,754,199 um of wire, Metal5 10.9% used, and its repair began with 273 failing setup
endpoints against run 30's 399. A separate global route of the same tree database with
the same settings (no repair) put ``g_slot[11]``'s net on 756 um of guides, against
2,938 um in run 30, but left ``clknet_leaf_30``, whose loads stand in the 160 um gap
between the north pair, on 2,261 um (2,498 um in run 30), most of it on Metal5 around
the pair. Trial H widened that gap to 320 um (a setting of its own for the north pair),
with the clock layers of trial G, from the floorplan in the main checkout (``make route
NUM_CORES=3``). It stopped in global placement, at the timing-driven step's first
repair::

    [CRITICAL RSZ-2008] buffering pin _174015_/Y: wire step options empty

The same change in a separate clone at ``NUM_CORES=4`` (``make cts``) stopped at the
same pin, so the stop follows the placement, not the thread count. The pin drives one
load (``sg13g2_a21oi_2``). The gap is therefore not in the flow. Trial G's clock layers
were in the flow from commit d16290a until its routed result below. A gap of 260 um in the same
clone passed placement, but the timing-driven placer's last worst slack was -1.43 ns
(-0.29 ns at 160 um) and the tree stage's repair left -1.70 ns (TNS -11.5 ns), so the
wider gap costs the placement more than it could save in routing.

Trial G's global-route stage took 74 minutes, 55 of them in the repair, which ended at
-1.147 ns of setup (14 endpoints, TNS -20.3 ns) and -1.203 ns of hold on global-route
parasitics, against run 30's -0.453 and -0.546 ns. Of the nets above, ``g_slot[11]``'s
ended on 468 um of guides, ``clknet_leaf_30`` on 518 um and ``g_carrier[31]``'s
track clock on 749 um (2,938, 2,498 and 5,386 um in run 30), while ``g_carrier[7]``'s
track clock still had 5,450 um, most of it on Metal2 and Metal3, which the clock layer
range should have kept it from.

Trial G's detailed routing reached no violation at its tenth iteration (35,741 at the
first) and then ran its antenna repair rounds. Run 30's first ECO round was still
rerouting its 2,106 touched nets at 19:05 UTC, two hours after it began. Trial G's detailed routing then ended
with no violation (86 minutes). Sign-off's timing of its routed chip before the ECO::

    setup/func/slow_1p08V_125C -4.882 ns, u_core/u_sched/next_carrier[1]$_DFFE_PN0P_/Q to u_core/u_sched/sweep_period[6]$_DFFE_PN0P_/D; 889 of 20530 endpoints miss
    hold/func/slow_1p08V_125C -0.73784 ns, u_core/u_sched/g_carrier[16].len_q[5]$_DFF_PN0_/Q to u_core/u_sched/g_carrier[18].len_q[5]$_DFF_PN0_/SCD; 52 of 20510 endpoints miss
    hold/func/fast_1p32V_m40C -0.67591 ns; 604 of 20510 endpoints miss
    pulse_width/func/slow_1p08V_125C -0.16383 ns, u_core/u_sched/g_carrier[7].phase_q$_DFF_PN0_/CLK

Its routed clock nets hold 818,732 um of wire over 544,376 um of span (run 30: 794 over
546 mm), and flop clock arrivals on that extraction reach 4.86 ns under the
``g_carrier`` track gates (run 30: 5.00 ns). Holding the clock nets to Metal4 and
Metal5 did not shorten the routed tree, so the change was taken out of the flow again.
The detours, and a floorplan or tree that avoids them, are open.
