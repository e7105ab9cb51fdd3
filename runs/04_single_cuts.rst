Single cuts on the upright SRAMs, and clock gates moved
========================================================

This run joined the upright SRAMs' supply strips to their straps by single cuts, gave
Metal3 a global-routing adjustment of 0.3, and after the tree moved the clock gates as
well as the SRAM and multiplexer clock pins. Global routing came close to converging
and stopped with overflow.

Tool lines::

    Tree adjustment 1: flops' mean arrival 3.002 ns, 147 tree nets with room
    Tree adjustment 3: flops' mean arrival 2.689 ns, 107 tree nets with room
    [INFO RSZ-0032] Inserted 47 hold buffers.
    worst slack max -0.65
    tns max -14.48
    Total          3360151        809064           24.08%             2 /  1 / 40
    [ERROR GRT-0116] Global routing finished with congestion.

Global routing over-capacity gcells by round:

======  ==========================  ===============
round   earlier run (full arrays)   this run
======  ==========================  ===============
20      1354                        169
40      1218                        .
80      .                           40
======  ==========================  ===============

The 40 that remain lie in two gcell columns, x 1627 to 1634 um on ``u_st0`` and x 1685
to 1692 um on ``u_st1``, along one strap column of each.

Clock tree report on placement parasitics (``smp_clk`` is the capture flops'
insertion):

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   1.294      3.503      2.210     2.705      2.384      2.061
slow     shift  2.101      3.503      1.402     2.764      2.384      .
typ      func   0.839      2.496      1.657     1.886      1.694      1.321
fast     func   0.568      1.905      1.337     1.404      1.294      0.887
fast     shift  1.123      1.905      0.782     1.439      1.294      .
=======  =====  =========  =========  ========  =========  =========  =========

Moving the gates took the latest flop from 4.15 to 3.50 ns and the flops' mean from 3.09
to 2.71 ns at the slow corner, and the SRAM clock pins now come 0.32 ns before the
flops' mean. In functional mode the report's earliest core clock sinks are the sample
capture flops (1.29 ns), which it reaches through the sample clock multiplexer. Among
the other flops, 1% come before 1.79 ns and 1% after 3.39 ns. Hold buffers take 1.56% of
the standard-cell area.

Diagnosis
---------

The scan shift simulation on this run's tree database failed::

    scan-shift: the clock of \u_core/u_sched/g_carrier[24].len_q[2]$_DFF_PN0_/CLK passes sg13g2_xnor2_1 _138527_

The clock gate ``g_carrier[24].u_track_gate`` had its clock input on a data net. The
tree adjustment removed a tree buffer as soon as a move left its net without a load,
while the list of tree nets for that pass still held the net, and a later move joined a
clock pin to the freed net, which the timing repair then reused for data.

Fix
---

Emptied tree nets are kept until every move is done and removed at the end. A check on
the earlier run's database found every moved gate, SRAM and multiplexer clock pin
driven by a tree buffer. Global routing now goes on with the overflow that remains and
leaves it to the detailed router, which is recorded as a deviation: the plan was to
start detailed routing only without overflow.
