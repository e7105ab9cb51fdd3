Two clean runs of the RTL with the overdue rule, runs 33 and 34
===============================================================

Runs 33 and 34 lay out the RTL with the backlog store and the overdue rule of the symbol
queue (review rows B-3 and S-8). Both are ``make signoff NUM_CORES=6`` in clean clones:

- run 33 at ``/var/cache/gigha-brx/r32/gigha-brx``, of fdb8736, started 22:55 UTC on
  27 December;
- run 34 at ``/var/cache/gigha-brx/r34/second/checkout/gigha-brx``, of 8a5e983, started
  00:09 UTC.

Moves to newer commits
----------------------

The flow changed while they ran. Each clone was moved to the newer commit before the
stage that changed, and ``make signoff`` ran that stage again, with the stamps of every
earlier stage matching.

- Run 33 was stopped in its first global routing, when run 32 had found the walls that
  the upright SRAMs made for the router. One ``make signoff`` runs all stages in one
  call to the flow, so no stamp had been written yet; they were written with
  ``flow/stamp.sh record`` from the digests that the run itself had taken at its start,
  for the finished stages only, whose inputs 8a5e983 does not change. The clone was then
  moved to 8a5e983 and ran from global routing.
- Run 33's global-route stage then stopped in the legalization after ``repair_design``::

      [INFO DPL-0034] Detailed placement failed on the following 1 instances:
      [INFO DPL-0035]  wire46030
      [ERROR DPL-0036] Detailed placement failed.

  A session that repeated the stage's steps found ``wire46030``, a ``buf_8`` on a north
  pad's net, at (1,983.84, 2,543.94) um, on the core's top edge over ``u_bs1``, 668 um from
  the nearest row below the store, against the placer's window of 100 rows. 86c5992
  widens the stage's window to 700 um; both clones took it before their global routing.
- Both first ECO rounds stopped at their incremental global route with ``[ERROR
  EST-0104] inconsistent parasitics state``: the router abstracts were swapped in after
  the extraction had been read. 17a823f swaps them before; both clones took it and
  resumed at the ECO.

The two runs' databases have the same digests (ORFS's sha1 of each stage's database) at
every stage from synthesis to the routed and filled database, except the global-route
database, whose digests differ (``edaf969a`` against ``ff6ce5d7``) while the routed
databases after it match (``ae1b796f``). That difference was not traced.

Figures of run 33
-----------------

=================================================  ==========================  =====================
Figure                                             Run 33                      Run 30 (b806705,
                                                                               before run 32)
=================================================  ==========================  =====================
tree stage, after its repair: setup / hold (ns)    -0.059 / +0.080             -0.08 / -0.02
global routes (um)                                 7,550,460                   8,644,075
clock guides / span (mm)                           657 / 574                   about 796 / 550
global-route stage, after its repair (ns)          -0.380 (17) / +0.051        -0.453 (19) / -0.546
detailed routing                                   0 violations, 7,599 s;      0 violations, 78 min
                                                   antennas 36, 4, then 0
sign-off before the ECO, setup func slow (ns)      -2.380 (74 endpoints)       -4.26 (822)
sign-off before the ECO, hold slow / fast (ns)     -0.307 / -0.182             -1.44 / -1.04
sign-off before the ECO, setup shift slow (ns)     -0.246 (``scan_en``)        -0.17
=================================================  ==========================  =====================

The worst setup path before the ECO is logic, not the tree: ``u_dly_line/arr_carrier[0]``
to ``u_sched/post_request``, 9.34 ns of data between a launch clock at 3.04 ns and a
capture clock at 2.72 ns. The hold misses are scan paths between ``g_slot`` registers.

The project's clock tree report on that database, with sign-off's extraction of it
(``scripts/clock_tree_report.tcl`` run by hand before the ECO, which the flow does not
do), reads the routed tree before the ECO's clock round:

===========  ==============  ==========  =======================================
Corner/mode  insertion (ns)  skew (ns)   latest
===========  ==============  ==========  =======================================
slow func    3.850           1.442       ``u_sb_tx/data_q[5]`` (half-rate flops)
slow shift   3.665           1.257       ``u_spi_regs/g_carrier[9].word[6]``
typ func     2.528           0.980
fast func    1.750           0.692
===========  ==============  ==========  =======================================

At slow in func the group means run from 2.67 ns (SRAM clock pins) to 3.65 ns (the
half-rate flops), with the scheduler's per-carrier track gates and the register file's
carrier gates at 3.3 to 3.6 ns. Run 30's ECO clock round found leaf means of 2.72 to
4.56 ns before its passes. The limits are 3.5 ns and 0.6 ns, which the ECO's clock round
and the trim must reach.

The picture is run 33's routed and filled database. Metal5 now crosses both upright
SRAM pairs.

First ECO round
---------------

The first round (the clock round at slow in func) read the extraction's leaf means of
2.714 to 3.663 ns and moved them to 2.628 to 3.546 ns in six passes, with a median of
3.006 ns. It added 115 cells and rerouted 383 nets, in both runs alike. Its detailed
routing was slow: 71 violations after the 4th iteration, 12 after the 8th and one from
the 14th to the 15th, none at the 16th, then 7 antenna violations, which one repair and
route cleared. The round took 125 minutes and ended with no routing or antenna
violation. Run 30's first round had read 2.72 to 4.56 ns and ended at 2.32 to 3.97 ns.

Sign-off's timing of the first round's result, which the second round reads:

=======================================  ======================  ======================
Check                                    before the ECO          after round 1
=======================================  ======================  ======================
setup, func, slow (ns)                   -2.380 (74 endpoints)   -2.486 (47 endpoints)
hold, func, slow / fast (ns)             -0.307 / -0.182         -0.161 / -0.137
setup, shift, slow (ns)                  -0.246                  -0.238
=======================================  ======================  ======================

The worst setup path is still ``u_dly_line/arr_carrier[0]`` to ``u_sched/post_request``,
which the later rounds' setup repair is there for.

Not reached
-----------

When this record was written, run 33 was in its second ECO round (the clock round in
shift) and run 34 a little behind it. The later ECO rounds, the trim, the final stage,
the seal ring and fill, sign-off, the clock tree report on the final database and the
project's other checks of this RTL had not run.
