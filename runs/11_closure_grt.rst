Post-freeze RTL and shared ties at global routing
=================================================

This run takes every post-freeze RTL change (the issue by period class, the register
stage after the derotator, ``sb_clk`` held in test mode and the estimator's second
vectoring engine, 28cc080) with the shared tie cells (f77c12a) through global routing,
still with run 09's tree. It ran on 6 threads beside other work, and stopped after global
routing to judge the area, the congestion and setup before the new tree was merged.

Area
----

::

    Shared tie cells: removed 3664, 178 register pins tied.
    Core 1850.88 x 1852.20 um, die 2578 um, utilization 0.5592
    PASS  utilization: 0.5605 (1107842 um2 of cells over 1976470 um2 left by 10 macros and their halos; frozen outline, at most 0.565)

The post-freeze changes and the shared ties cancel almost exactly:

======================================================  ============
Change after the freeze                                 Cell area
======================================================  ============
issue by period class (``sched`` alone)                 +9,281 um2
second vectoring engine (``uw_est`` alone)              +11,410 um2
register stage and ``sb_clk`` hold                      about 0
eight register pins to a tie (3,664 ties removed)       about -26,600 um2
whole netlist, floorplan check                          1,108,098 to 1,107,842 um2
======================================================  ============

The unit figures come from syntheses of each unit alone, so they do not add up exactly
to the chip's.

Tree stage and global routing
-----------------------------

::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.155 |       -0.4 |       -0.2 |      1 | u_core\/u_eq_lms\/fir_im\[23\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 697 hold buffers.
    worst slack max 0.01
    Total          3373590        649549           19.25%             0 /  0 /  0
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.946 |      -38.8 |      -34.7 |    122 | u_core\/u_eq_lms\/u_tap\/u_mem/B_DIN[14]
        final |       3 |     141 |      118 |      0 |    71 |    +0.1% |    0.001 |        0.0 |        0.0 |      0 | u_core\/u_eq_lms\/fir_im\[23\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 135 hold buffers.

Global routing had no overflow. Setup read 0.95 ns worse on the global routes than after
the tree, as in earlier runs, and the flow's repair there brought it to +0.001 ns.

Not run: detailed routing, the clock tree report and sign-off.
