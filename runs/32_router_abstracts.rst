Global routing across the upright SRAMs, run 32
===============================================

Run 30's routed clock tree did not balance: its clock nets held 794 mm of wire over
546 mm of span, and some scheduler and register-file nets ran 7 to 8 times their span,
already so in the global-route guides. Run 32 looked for the cause on the tree database.
It is ``make cts NUM_CORES=6`` in a clean clone of 3d147f0 at
``/var/cache/gigha-brx/probe``, then the flow's global-route stage twice (ORFS ``grt``
at six threads): once as committed and once with the change below. The first gave run
30's figures again (setup -0.453 ns over 19 endpoints and hold -0.546 ns after the
stage's repair, 8,644,075 um of global routes), so the tree database is run 30's. Trials
in between were single global routes (four threads) of that database, without the
stage's repair, read from their guides.

Cause
-----

The worst clock net, a leaf of ``g_carrier[9].track_clk``, has five flops at x = 670 to
743 um and its buffer at x = 1,038 um, on the other side of ``u_st2`` and ``u_st3``
(x = 836 to 974 um, y = 684 to 1,469 um). Its guides left the flops westward, ran down
the core's west edge, along the south edge below ``u_dl0`` and back up between the south
pair, 4,147 um for a span of 406 um. Of the 457 nets with pins on both sides of that
pair, 89 of them clock nets, 51 crossed it; the rest ran 3.9 times their span. Signal
nets fare the same, so the clock tree is not the cause. Metal5 is the only routing layer
that can cross an upright SRAM, and the kit's abstract has no Metal5 shape, but only a
few gcell rows over the pair carried any Metal5 guide.

=================================================  ========  ========  ==========
Trial (single global route of the tree database)   Crossing  Clock     Signal
                                                   nets      guides /  guides /
                                                   of 457    span      span
=================================================  ========  ========  ==========
as committed                                       51        1.45      1.32
grid vias over the upright SRAMs removed           .         1.50      1.34
every grid shape on Metal5 over them removed       48        1.42      1.30
``u_st2`` and ``u_st3`` removed                    457       1.20      1.14
``-use_cugr`` (469 gcells of overflow left)        455       1.38      1.24
64x64 abstract without Metal4 obstructions         457       1.16      1.10
64x64 abstract without the obstructions' SPACING   51        1.45      1.32
router abstracts (the change)                      457       1.15      1.11
router abstracts on all twelve SRAMs               457       1.16      1.10
=================================================  ========  ========  ==========

The global router closes Metal5 over a macro whose abstract has Metal4 obstructions.
Removing the obstructions from a copy of the 64x64 abstract, and nothing else, opened
Metal5 over the four loop-state and detector SRAMs (its Metal5 resources rose by
54,612) and every wall net crossed. Editing the obstructions of the loaded master with
``odb::dbBox_destroy`` does nothing (the count stays at 3,064), so the copy is read
from a LEF. The keyword ``SPACING 0.21`` on the obstruction layers is not the cause.

Change
------

The global-route stage and the ECOs' incremental routes now see each upright SRAM
through a run-time copy of its abstract without the Metal4 obstructions
(``flow/tcl/router_abstracts.tcl``). The copy keeps the master's name in a library of
its own, so timing still finds the SRAM's Liberty cell; a region adjustment keeps Metal4
closed over the macro; and the kit's master is put back and the copy's library removed
before the database is written. No guide on Metal2 to Metal4 lies inside an upright
SRAM. Opening the flat SRAMs as well changed nothing (last row), so only the upright ones
take the copy.

=========================================  ===============  ===============
Global-route stage on run 30's tree        as committed     router
database (slow corner, GRT parasitics)                      abstracts
=========================================  ===============  ===============
global routes (um)                         8,644,075        7,441,927
clock guides / span (mm)                   796 / 550        669 / 557
setup after the stage's repair (ns)        -0.453 (19)      -0.095 (9)
hold after the stage's repair (ns)         -0.546           -0.053
repair_design                              +0.6% area,      +0.1% area,
                                           773 buffers      194 buffers
global_route itself (s)                    290              79
whole stage (s)                            2,998            1,391
=========================================  ===============  ===============

The picture is run 32's global-routed database with the change.

Not checked here
----------------

Run 32 was not taken to detailed routing; runs 33 and 34 carry the change on the RTL
with the overdue rule. Twelve g_slot leaf nets still span about 1.27 mm with seven pins,
which the tree builder's clustering, not the router, decides; they were left alone.
