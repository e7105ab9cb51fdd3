Routed run
==========

This run takes the placement of the previous run and rebuilds the tree with the fixed
adjustment, then routes. Global routing goes on with the overflow that remains along the
loop-state SRAMs (a deviation from the plan, recorded in the previous run). Detailed
routing was running when this record was written, so routed figures, DRC and sign-off
are not in it.

Tool lines::

    Tree adjustment 3: flops' mean arrival 2.707 ns, 135 tree nets with room
    [INFO RSZ-0032] Inserted 36 hold buffers.
    worst slack max -0.65
    tns max -9.89
    Total          3360151        811197           24.14%             1 /  0 / 39
    [INFO RSZ-0038] Inserted 233 buffers in 179 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 195 hold buffers.

The scan shift simulation passes on the tree database (``make check-scan-shift
SCAN_ODB=...``): four chains of 2,200 flops, shift lengths 2,199 and 2,200 cycles, 200
bits compared on each and no mismatch.

Clock tree report on placement parasitics:

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   1.294      3.503      2.210     2.712      2.387      2.061
slow     shift  2.208      3.503      1.296     2.773      2.387      .
typ      func   0.839      2.496      1.657     1.893      1.699      1.321
fast     func   0.568      1.905      1.337     1.411      1.301      0.887
fast     shift  1.140      1.905      0.765     1.446      1.301      .
=======  =====  =========  =========  ========  =========  =========  =========

Slack after the tree, timed one corner at a time on placement parasitics:

=============  ==========================================  ===========
check          worst endpoint                              slack (ns)
=============  ==========================================  ===========
setup, slow    ``u_uw_det/det_valid`` (clk_core)           -0.54
setup, slow    ``sb_data[0]`` (sb_clk)                     3.94
hold, fast     ``u_spi_regs/g_carrier[24].word[0]`` (SCD)  0.02
=============  ==========================================  ===========

The flow's own session, with both corners loaded, reported -2.46 ns of setup at
``sb_data[0]`` and -3.43 ns of hold at a scan input after global routing. There the
divided clock takes the slow corner's latency at the fast corner too, so those figures
are not the chip's. Timing at global routing, one corner at a time, was not measured.

Open: insertion delay (3.50 ns at the limit), skew (1.3 ns in shift and 2.2 ns in
functional mode at the slow corner, against 0.6), the capture clock (2.06 ns against
1.0), the setup misses on logic paths, and everything after global routing.

Picture
-------

The placed database of this run (``3_place.odb``), drawn by
``scripts/layout_picture.sh``:

.. image:: 05_route_placed.png
