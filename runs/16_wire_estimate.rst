Clock wire estimate, routed
===========================

Runs 12 and 14 met every clock tree limit at the tree stage and lost it in routing
(0.54 to 0.96 ns of skew in run 14). This run tested whether the tree stage's estimate
of clock wires was the cause. It started from run 14's placement, which run 15's clean
checkout reproduced exactly (the padding rounds added 1,405 cells in both), and went
through detailed routing only, on 6 threads beside run 15.

Cause examined
--------------

Run 14's arrivals per clock pin at the tree stage (placement parasitics) and on the
routed chip (sign-off extraction, slow corner, ``func``) differed by -0.15 ns on average,
but by group from +0.23 ns (the per-carrier base gates of ``sched``, six flops each,
padded by about 0.9 ns) to -0.39 ns (``nco_rot``, 209 flops behind two levels of
``sg13g2_buf_16``). The difference correlated with the number of padding cells on the
path (0.33) and not with the arrival itself (0.03).

The platform estimates clock wires at 2.49 ohm and 0.145 fF per um. Run 14's routed
clock nets, read from the database, ran::

    clock Metal2       123252 um  25.4%
    clock Metal3       197957 um  40.8%
    clock Metal4       131706 um  27.1%
    clock Metal5        32421 um   6.7%
    clock effective R 1.4903e-03 C 1.6842e-04 per um

so the tree stage overstated the resistance of long clock wires by two thirds and
understated their capacitance by 14%.

Change tried
------------

``set_wire_rc -clock -resistance 1.49e-03 -capacitance 1.68e-04`` in the tree stage's
first hook, so that the builder and the padding rounds see the routed average.

Result
------

The clock tree report on the routed database with sign-off's extraction, slow corner,
against run 15's routed database before its ECO (same placement, platform estimate)::

    run 16  slow  func    8577    16     2.625     3.557    0.931      3.068      2.794     1.801
    run 16  slow  shift   9101    16     2.625     3.548    0.923      3.067      2.794         -
    run 15  slow  func    8596    16     2.510     3.441    0.931      2.969      2.595     1.806

The skew did not move, and the insertion rose to 3.56 ns. The latest sinks were again
the per-carrier base gates of ``sched`` (``g_carrier[21]`` at 3.55 ns), and the SRAM clock
pins spread over 2.63 to 3.01 ns. The estimate was not the cause of the spread, and the
change was taken out again. The spread comes from branches whose delay is mostly padding
cells driving short nets, against branches whose delay is mostly buffered wire, and no
single wire figure predicts both. Run 17 therefore balances the tree on the extraction
of the routed chip itself.

Detailed routing took 72 minutes from the tree stage on 6 threads, with no violation.
