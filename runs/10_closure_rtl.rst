Post-freeze RTL at the tree stage
=================================

This run takes the post-freeze RTL changes of the closure work through the tree stage,
with the existing tree, to judge their cost in area and their effect on setup before the
tree is redesigned. It ran on 6 threads beside other work, from synthesis to the tree
stage. Its inputs were the scheduler's issue by period class (3e9079c), the register
stage between ``nco_rot`` and ``eq_lms`` (ce20017), ``sb_clk`` held low in test mode
(5c0c86c), the frozen outline (7fb61a9), the 1.2 ns data transition limit and the SRAM
output registers placed beside their pins (befd35a). It did not yet have the shared tie
cells or the estimator's second vectoring engine.

Area
----

The outline is fixed, so the floorplan hook reports the utilization that the netlist
gives in it::

    Cell area after scan replacement 1118521 um2, macros 958344 um2
    Core 1850.88 x 1852.20 um, die 2578 um, utilization 0.5646

The floorplan check measures 1,118,521 um2 over the 1,976,470 um2 left by the macros and
their halos, 0.5659, against the frozen netlist's 0.5606 (run 09) and the 0.565 that a
change after the freeze may reach. The scheduler's period classes add 9,281 um2 (a
synthesis of ``sched`` alone). The placed database showed 6,412 tie cells, 4,260 of them
on registers' constant reset and scan pins, one for each pin, about 31,000 um2. The next
change (f77c12a) lets eight pins of one register share a tie, which removes 3,664 ties.

SRAM outputs
------------

After global placement every register fed straight from an SRAM output is moved just
outside the halo, level with its pin::

    Moved 368 SRAM output registers beside their pins.

At placement ``u_st2`` still drove up to 79 fF on ``A_DOUT[11]`` against 64 fF, before the
tree stage's repair. Those outputs go through logic before their register and are not
moved.

Setup at the tree stage
-----------------------

The register stage takes the derotator's output off the critical path. After the tree,
with placement parasitics and both corners in the session, the flow's repair started from
8 endpoints::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.140 |       -0.5 |       -0.8 |      8 | u_core\/u_nco_rot\/rot_q\[0\]$_SDFF_PN1_/D
    final |       0 |       2 |        7 |      0 |     4 |    +0.0% |    0.063 |        0.0 |        0.0 |      0 | u_core\/u_uw_det\/det_valid$_DFF_PN0_/D
    worst slack max -0.01
    worst slack min 0.08

=======================================  ==============  ===============
Figure                                   run 09          run 10
=======================================  ==============  ===============
utilization (floorplan check)            0.5606          0.5659
repair buffers at placement              1,013           456
setup before the tree's repair           -1.76 ns (54)   -0.14 ns (8)
setup after the tree stage               -0.38 ns        -0.01 ns
hold buffers at the tree stage           1,501           1,329
=======================================  ==============  ===============

Not run: global and detailed routing, the clock tree report and sign-off. The run was
stopped at the tree stage because the shared ties, the estimator change and the new tree
were still to come.
