Trial run with the stock tree and routing settings
==================================================

The first run through global routing used the floorplan, grid and placement of the flow
with the tree builder's and the global router's own settings: no cluster size, no
distance between tree buffers, timing repaired inside the tree step, and an adjustment of
0.3 on Metal2 to Metal5. The scan flops were not stitched yet. It stopped in global
routing.

Stage times on 6 threads: synthesis 1 min, floorplan 1 min, placement 6 min, tree and
repair 5 min, global routing 7 min until it failed.

Results
-------

The tree builder used ``sg13g2_buf_16`` alone. It put the SRAM clock pins and the 45 clock
gates on one macro tree, and each gated net got its own tree below its gate, 3,520 sinks
under the scheduler's gate alone::

    [INFO CTS-0011]  Clock net "clk_core_p2c" for macros has 65 sinks.
    [INFO CTS-0010]  Clock net "u_core\/u_sched\/gclk" has 3520 sinks.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 414 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion.

The clock tree report, on parasitics estimated from the placement:

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   0.851      5.423      4.573     2.956      1.986      2.304
slow     shift  1.865      3.724      1.859     3.029      1.986      .
fast     func   0.367      2.787      2.420     1.640      1.151      1.034
fast     shift  1.050      2.033      0.982     1.688      1.151      .
=======  =====  =========  =========  ========  =========  =========  =========

The SRAM clock pins came a full nanosecond before the flops' mean instead of 0.3 ns, the
``clk_half`` flops behind the divider came last, and the ``smp_clk`` capture flops saw
2.3 ns at the slow corner against 1.0 ns.

Global routing ended with ten overflows. Six lie where the nets to the east pads pass the
south-west corner of ``u_tap`` (capacity 22, usage 23), and four on nets that cross an
upright SRAM, where the gcell has no capacity left::

    violation type: Horizontal congestion
        srcs: net:net14519
        comment: capacity:0 usage:1 overflow:1
        bbox = (1699.2000, 1202.4000) - (1706.4000, 1209.6000) on Layer -

Diagnosis
---------

Metal3 is blocked over the SRAMs, so Metal5 is the only layer that crosses them. Over the
upright SRAMs the grid's TopMetal1 straps reach the Metal4 supply strips through via
stacks every 5.6 um, whose Metal5 landings take about half the tracks of each strap
column. With the stock adjustment of 0.3 on Metal5 a few gcells there keep no capacity.
Nets that must cross, such as ``u_st0``'s read data to the timing loop east of the island
and the east pads' nets passing ``u_tap``, then overflow.

Fix
---

Global routing keeps the full capacity of Metal5 and more reserve on Metal2 and Metal3
(0.6, 0.4, 0.15, 0.0 on Metal2 to Metal5), with up to 80 rounds against overflow. On this
run's tree database that routed without overflow after 48 rounds, for 7.79 m of wire
against 7.05 m.

The tree gets leaves of 8 at most, trunk buffers every 100 um and balanced levels, and
timing repair moves after the tree into the flow's own hook with the constraints read
again.

==================  ==============  ==================
Figure              Stock           Adjusted
==================  ==============  ==================
overflow            10              0
wire length         7.05 m          7.79 m
setup WNS (tree)    -2.07 ns        .
hold buffers        414             .
==================  ==============  ==================

Not checked: detailed routing, sign-off. The reset path to ``sb_valid`` kept a hold miss
of -8.16 ns that repair could not fix.
