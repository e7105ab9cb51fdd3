Global routing over the upright SRAMs
=====================================

This run had every chain open on a sample-domain flop (the early sign-off check then
passed ``constrained``), the tree built with two clustering levels, 100 um cluster
diameter and trunk buffers every 200 um, and the SRAM and multiplexer pins retargeted
after the tree. The RTL had new timing fixes, and synthesis gave 8,749 flops. Global
routing did not converge and the run was stopped at its 50th round.

Tool lines::

    Tree adjustment: flops' mean arrival 3.605 ns, 1705 tree nets with room
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 381 hold buffers.
    worst slack max -1.36
    worst slack min -1.63
    [WARNING GRT-0281] Net scan_en_p2c has a large fanout of 8908 terminals.

The flow's slacks come from one session with both corners, where the divided clock takes
the slow corner's latency at the fast one too. Timed one corner at a time on the same
database, setup is -0.82 ns at the slow corner (``u_eq_lms/fir_im`` and
``u_dly_line/a_q``) and hold -0.36 ns at the fast corner (``u_loops/issue_index``).

Clock tree report on placement parasitics:

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   1.564      4.145      2.582     3.094      3.116      2.252
slow     shift  2.049      4.145      2.096     3.104      3.116      .
fast     func   0.727      2.336      1.609     1.655      1.693      0.999
=======  =====  =========  =========  ========  =========  =========  =========

Two clustering levels and longer trunk segments took the flops' mean from 3.76 to
3.09 ns at the slow corner. The slowest 5% of the flops (above 3.9 ns) sit below a few
clock gates whose trees are deeper than the rest.

Global routing congestion reports (capacity, usage in a gcell)::

    round 20: 1354 gcells over capacity, 861 of them "capacity:0 usage:1"
    round 40: 1218 gcells over capacity

They lie over the ``u_st0``/``u_st1`` island (x 1600 to 1700 um), the ``u_st2``/``u_st3``
island (x 700 to 800 um) and ``u_tap`` (x 2000 to 2100 um).

Diagnosis
---------

The smaller core of this synthesis puts more nets across the upright SRAMs, where Metal5
is the only routing layer. Each Metal4 supply strip of an upright SRAM met the
TopMetal1 straps through a full via array, whose Metal5 landing (2.2 by 2.8 um, every
5.6 um along the strap) closed Metal5 along each strap column.

Fix
---

- The upright SRAMs' strips are joined to the straps by single cuts, which leaves a
  Metal5 landing of 2.2 by 1.26 um.
- Metal3 keeps more capacity in global routing (0.3 instead of 0.4) for the detours.
- After the tree, the clock gates are retargeted too, in two passes, on the free-running
  tree alone. On this run's database that moved the slowest 1% of the flops from 3.99 to
  3.21 ns and the median from 2.98 to 2.74 ns, with the fastest 1% at 1.81 ns.
- Moved pins now join only nets that come from the pad through buffers. The earlier
  version could also pick a net below a clock gate.

Hold buffers took 2.33% of the standard-cell area. Not checked: routing, sign-off.
