Clean checkout with the clock round, stopped in the ECO
=======================================================

``make signoff NUM_CORES=8`` from a clean clone of commit 25f62d6, which adds the ECO's
clock round (run 17) to run 15's flow, started beside runs 16 and 17, so its stages up to
routing took longer than run 15's (82 minutes to the end of detailed routing against
65).

Run 15's sign-off had meanwhile shown the ``wb_phase`` clock slew and the ``scan_en``
setup miss in ``shift``, and the fixes went into the clone twice while it was still
routing, before its ECO began: at 09:41 (d398620, straggler buffers in the clock round
and setup repair in the fast ``shift`` round) and at 10:03 (27c2fc9, the falling-edge
shift clock step). Both touch only the ECO's scripts, whose inputs the stamps of the
earlier stages do not read, so the routed database is the one a clean checkout of
27c2fc9 builds. At 10:48, during the second ECO round, the clone took 5241031 (no setup
margin in ``shift``), which only a later round would have read.

The first ECO round, the clock round, gave the same log as run 17's second version,
round for round, and took 24 minutes. The second round, setup and hold at the slow
corner in ``func``, stopped::

    [INFO RSZ-0094] Found 15 endpoints with setup violations.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_169430_/X' and net '_086051_' at grid (1026000, 810000): found route to 1 pins, expected 3
    Error: eco.tcl, 105 RSZ-0074

and with it ``make signoff`` (exit 2 at 10:46).

Cause and fix
-------------

repair_timing's rebuffering builds each new net from its global route, and the
incremental global routing of a round that follows a rerouting round holds incomplete
routes for some nets. The ECO's own comment records the same stop from earlier work,
where a repair_design that changed nets had kept the resizer on placement estimates. In
this round repair_design and the slew repair changed nothing.

Estimating the touched nets from placement after starting the incremental global
routing (``estimate_parasitics -placement`` and the extraction read again) did not avoid
it: the same round on this run's clock round output stopped at the same net. The round
now catches the stop and repeats the setup repair without buffering (sizing, pin swaps
and cloning). On this run's database the repeated repair reached a worst slack of
+0.082 ns with the touched nets estimated, short of its 0.15 ns margin on one endpoint
(RSZ-0062), and the hold repair added one buffer. Run 19 continues in this clone with
that fix.
