Clock balance on the extraction
===============================

Runs 14 and 16 showed that the padding set at the tree stage does not survive routing,
whatever single wire figure the tree stage uses. This run balanced the tree on the
routed chip instead, as a round of the timing ECO. It took run 15's routed database
before its ECO (``5_3_fillcell.odb``) and the sign-off extraction that run 15's ECO had
made of it, and ran one round, ``slow:func:clock``, on 6 threads beside run 18.

Cause on run 15's routed chip
-----------------------------

Sign-off's extraction, slow corner, ``func``: skew 0.93 ns and insertion 3.44 ns. Only
15 flops arrived more than 0.27 ns after the flops' median of 2.98 ns::

    gate u_core/u_sched/g_carrier[25].u_base_gate/u_gate    6 flops  3.441 ns
    half-rate flops                                          2 flops  3.414 ns
    ungated flops                                            1 flop   3.255 ns
    gate u_core/u_sched/g_carrier[16].u_base_gate/u_gate    6 flops  3.253 ns

and the 16 SRAM clock pins arrived at 2.51 to 2.81 ns, 0.17 to 0.47 ns ahead of the
median instead of about 0.3 ns. The flops between the 1st and 99th percentile spanned
2.75 to 3.15 ns. The late branches are those with the most padding (``g_carrier[25]``'s
gate had a ``dlygate4sd1``, two ``buf_4`` and a ``buf_2`` in front of it).

The round
---------

flow/tcl/clock_eco.tcl, round type ``clock``. On the extraction, with only the cells it
touches estimated again, it repeats up to six times: every branch (gate, leaf net or
half-rate branch) more than 0.2 ns after the leaf median loses one step of its padding
(``dlygate4sd3`` to ``dlygate4sd1`` to ``buf_4`` to ``buf_2``, and then the ``buf_2``
nearest the pin goes), and every SRAM clock pin more than 0.04 ns from 0.25 ns ahead of
the median gets a padding cell or loses one. The first version, with 0.3 ns ahead, a
0.05 ns window and no removal, left 0.71 ns of skew: ``g_carrier[25]`` kept four
``buf_2`` at 3.30 ns, and the SRAM pins sat at 2.59 to 2.77 ns.

The second version's log::

    Clock ECO round 1: leaf median 2.982 ns, leaf means 2.701 to 3.441 ns; 5 gates, 3 leaf nets and 1 half-rate branches advanced, 15 SRAM pins moved
    Clock ECO round 2: leaf median 2.981 ns, leaf means 2.700 to 3.217 ns; 1 gates, 0 leaf nets and 1 half-rate branches advanced, 13 SRAM pins moved
    Clock ECO round 6: leaf median 2.981 ns, leaf means 2.700 to 3.174 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 0 SRAM pins moved
    Rerouting 155 nets, 53 cells added.
    ECO result: 0 routing violations, 0 antenna violations.

The round took 20 minutes with its detailed routing.

Result
------

The clock tree report on the round's output with a new sign-off extraction::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8577    16     2.696     3.191    0.495      2.963      2.753     1.807
    slow  shift   9101    16     2.631     3.191    0.559      2.963      2.753         -
    typ   func    8577    16     1.739     2.085    0.347      1.916      1.774     1.120
    typ   shift   9101    16     1.708     2.085    0.378      1.916      1.774         -
    fast  func    8577    16     1.178     1.453    0.274      1.315      1.220     0.718
    fast  shift   9101    16     1.175     1.453    0.277      1.316      1.220         -
    clock-tree: PASS

Every clock tree limit is met at every corner for the first time, with 0.04 ns of skew
margin in ``shift`` at the slow corner (the sample port's ``high_half`` flops at
2.63 ns are the earliest there). Setup at the slow corner in ``func`` went from -0.66 to
-0.94 ns with the touched nets estimated, which the ECO's later setup rounds have to
repair. The count of flops in ``func`` is now 8,577 against 8,596 before, since the
report counts the half-rate flops once (review K-7).

Run 15's sign-off also showed two misses that this round does not address: 308 ps of
clock-pin slew at ``u_dly_line/wb_phase`` and ``scan_en`` setup to the falling-edge
capture flops in ``shift``. Run 18 adds a straggler buffer step to the round and setup
repair to the ECO's fast ``shift`` round.
