Balanced clock tree at the tree stage
=====================================

This run builds the balanced clock tree (design review, C-6) on run 11's placement,
which has every post-freeze change, and judges it at the tree stage with placement
parasitics. It ran on 6 and then 8 threads from run 11's placement.

First try
---------

The tree stage stopped in the fifth round of the delay padding::

    Latency padding round 4: leaf means 2.838 to 3.340 ns for 3.150; 0 gates moved up, 92 gates, 318 leaf nets, 16 SRAM pins and 0 divider or multiplexer inputs padded
    [ERROR EST-0104] inconsistent parasitics state
    Error: cts.tcl, 90 EST-0104

The script had been developed on run 09's placement, where it never moved a gate up past
a padding cell after the first rounds. Here the fifth round did. A gate moved up, or a
padding cell removed, is an edit made through the database alone, and the estimator's
incremental state then no longer matched the netlist at the next timing query. Such
edits now mark the parasitics stale, and they are estimated again in full before the next
query or insertion (c9fddf0). A run with markers between the steps placed the failure
after the round's first timing query, not in the full estimate.

Second try
----------

::

    Clock trunk: 2 buf_16 over 954 um from the clk_core pad.
    Half-rate branch: 20 clock pins on buffers straight from the multiplexer.
    Latency padding round 1: leaf means 2.051 to 3.440 ns for 3.150; 1 gates moved up, 157 gates, 50 leaf nets, 16 SRAM pins and 5 divider or multiplexer inputs padded
    Latency padding round 12: leaf means 3.068 to 3.338 ns for 3.150; 1 gates moved up, 0 gates, 0 leaf nets, 0 SRAM pins and 0 divider or multiplexer inputs padded
    Latency padding: 1544 cells
    [INFO RSZ-0032] Inserted 511 hold buffers.
    worst slack max -0.01
    worst slack min 0.07

The rounds reached their cap of twelve with one gate still moving (design review, K-6).
The clock tree report on this database, at every corner with placement parasitics, is in
runs/12_clock_groups.txt:

=====================================  ============  ============  ============
Figure                                 run 09 tree   run 12 slow   run 12 fast
=====================================  ============  ============  ============
insertion, ``func``                    3.93 ns       3.34 ns       1.90 ns
skew, ``func``                         1.81 ns       0.55 ns       0.49 ns
insertion, ``shift``                   3.50 ns       3.70 ns       1.92 ns
skew, ``shift``                        1.38 ns       1.38 ns       0.84 ns
``smp_clk`` capture clock              .             2.29 ns       1.01 ns
hold buffers at the tree stage         1,501         511           .
setup after the tree stage             -0.38 ns      -0.01 ns      .
=====================================  ============  ============  ============

The run 09 column is that run's own tree stage at the slow corner, timed by the report
while it still read the kit's standard-cell view (0.03 ns later than the platform's on
run 12). In ``func`` the tree now meets both targets at the tree stage, with 0.16 ns of
insertion and 0.05 ns of skew to spare for routing, where run 09 lost 0.09 and 0.30 ns.
In ``shift`` it misses both. The latest sinks are the sample port's falling-edge capture
flops (3.70 ns), whose clock passes the pad as a falling edge, 0.63 ns slower than a
rising one, and the earliest are the SPI domain's flops (2.33 ns), whose multiplexer
input could not be padded because the ``spi_miso`` flop below it is late for the same
reason (design review, K-1 and K-2).

The full chip was built from this tree in run 13.
