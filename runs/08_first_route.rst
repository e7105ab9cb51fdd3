First routed chip
=================

This run builds the frozen RTL (f6053cf) through detailed routing with the flow of
bd78cc5. It is the first run that reaches the router's end. Placement and the tree ran
on 8 threads. The run had to be restarted four times, each from the stage that changed,
and each restart is a fix below.

Restarts and fixes
------------------

Two-corner repair after the tree (a996e6d). The flow's session holds both corners, and
there clk_half and sb_clk take the slow corner's latency up to the divider at the fast
corner too. The repair after the tree stopped at -0.69 ns on ``sb_data[7]`` and put 1,494
hold buffers mostly into the crossings to clk_half. Timed one corner a session, the same
database gave::

    sb_data[7] (output)                    13.82    9.98    3.84 (MET)         slow
    u_core/u_sb_tx/read_ptr[1]$_DFFE_PN0P_/D    2.16    2.31    0.15 (MET)  fast

The paths from and to clk_half and sb_clk are now left out of the flow's repair
(``flow/tcl/repair_exceptions.tcl``) and left to the timing stage after routing, which
works one corner at a time. The repair after the tree then reached::

    final |  1 |  18 |  26 | 0 | 22 | +0.0% |  0.001 | 0.0 | 0.0 | 0 | u_core\/u_eq_lms\/fir_sample\[13\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1074 hold buffers.
    worst slack max -0.03
    worst slack min 0.08

Scan enable (ffe974f). Global routing warned of one net with 9,081 pins::

    [WARNING GRT-0281] Net scan_en_p2c has a large fanout of 9081 terminals.

The functional constraints hold scan_en at 0, and repair leaves a constant net alone. The
tree stage now buffers it with the case analysis lifted::

    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 1689 buffers in 36 nets.

Fillers and antennas (bd78cc5). Detailed routing reached no violation after 46 minutes
(2,776 s), and the antenna repair after it then failed, because the fillers placed
before routing left its diodes no room::

    [INFO GRT-0012] Found 57 antenna violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [ERROR DPL-0036] Detailed placement failed.

The routed database was not saved. Fillers now go in after routing, and detailed
routing was run again from the global route::

    [INFO DRT-0199]   Number of violations = 0.
    Took 3022 seconds: detailed_route ...
    [INFO GRT-0012] Found 58 antenna violations.
    [INFO GRT-0015] Inserted 85 diodes.
    [INFO GRT-0012] Found 5 antenna violations.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 1:09:52[h:]min:sec.

Timing ECO
----------

One hold round at the fast corner in functional mode (``make eco ECO_EXTRACT=1
ECO_ROUNDS=fast:func:hold``) ran on the routed database. With the flow's own
extraction it found the crossings into clk_half as expected and repaired them::

    worst slack min -0.59
    [INFO RSZ-0046] Found 278 endpoints with hold violations.
        0 |  0 |   0 | 0 | +0.0% | -0.591 | -3.944 | u_core/u_sb_tx/sent_last$_DFFE_PN0P_/D
    final |  0 |   0 | 0 | +0.2% |  0.100 |  0.000 | u_core/u_sched/g_slot[13].data[23]$_DFF_P_/SCD
    Rerouting 2430 nets.

The detailed router then stopped on the wires that were kept::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1629.12, 1988.41) end=(1629.6, 1951.2), layer Metal2 on net net820

Detailed placement moved up to 117 um of neighbouring cells for the new buffers, and
the incremental global route left diagonal segments on nets that kept their wires. The
ECO result was not used: the final stage was built from the routed database without it,
so the hold misses into clk_half stand in the final layout. Keeping every unchanged cell
in place during the ECO's legalisation, and destroying the wires of every net on a moved
cell, are the next things to try.

Figures
-------

=================================  ==========================  ===========================
figure                             value                       where
=================================  ==========================  ===========================
synthesized cells                  125,280 (with scan and      sign-off ``size`` on the
                                   tie cells)                  tree database
hold buffers after the tree        1,074                       repair after the tree
global routing                     685 s, 80 rounds            ``5_1_grt.log``
setup WNS after global-route       -0.719 ns, 18 endpoints     repair at global route,
repair                                                          both corners
antenna violations after global    0 (from 640)                ``grt_post.tcl``
route
detailed routing, first attempt    0 violations, 2,776 s       ``5_2_route.log``
=================================  ==========================  ===========================

Timed one corner a session on the global-route database with parasitics estimated from
placement, setup at the slow corner is -1.70 ns (TNS -5.15 ns). The worst path runs from
the scheduler's ``iss_slot`` through six fanout buffers and six hold buffers
(``sg13g2_dlygate4sd3_1``, about 0.65 ns each) into ``u_loops/issue_flags[3]``. Its
launch is 1.5 ns into the scheduler's gated tree and its capture 2.4 ns into the loop
unit's, and hold repair in the two-corner session placed the delay cells on it. Hold at
the fast corner misses by up to 0.65 ns on the crossings into clk_half
(``u_sb_tx/sent_last``, ``data_q``), which the flow no longer repairs, and by 0.13 ns on
two scan inputs in the scheduler.

Clock tree
----------

``scripts/clock_tree_report.tcl`` on the tree database with parasitics estimated from
placement:

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   2.131      4.344      2.212     2.796      2.341      2.166
slow     shift  2.131      3.445      1.313     2.800      2.341      .
typ      func   1.486      3.067      1.581     1.956      1.662      1.399
fast     func   1.117      2.312      1.195     1.460      1.269      0.947
fast     shift  1.117      1.808      0.691     1.458      1.269      .
=======  =====  =========  =========  ========  =========  =========  =========

The latest pins in functional mode are the half-rate flops. The divider was moved beside
the clk_half multiplexer before the tree, but the tree stage then moved the multiplexer
about 1 mm east to its loads, so the divider's ``sg13g2_buf_2`` drives 0.20 pF (0.44 ns)
and the multiplexer 0.13 pF (0.95 ns) at the slow corner. Moving the divider after the
tree is the next fix. Insertion (3.5 ns), skew (0.6 ns) and the smp_clk capture clock
(1.0 ns) are missed.

Final stage and sign-off
------------------------

The final stage ran on the routed database without the ECO, and ``make gds-final`` added
the seal ring and tiled fill (Metal1 to TopMetal2) in 128 s. The fillers' supply pins
were tied on the final database afterwards (``flow/tcl/final_supply.tcl``). The whole
``signoff run signoff/brx_chip.toml -j 12`` was started on that database and GDS. At the
time of this record it had given:

=============  ======  ==============================================================
check          result  figure or first failure
=============  ======  ==============================================================
lock, design   PASS
bench          PASS    17 of 17 items
coverage       PASS    6 of 6 items
mutants        PASS    2 of 2 items
gatesim        PASS    24 of 24 items, 672 s
size           PASS
structure      PASS    6 scan lockup latches listed
crossings      PASS    12 of 12 items
equiv          PASS    6 of 6 items
placement      PASS
macros         PASS    19 of 19 items
grid           PASS    11 of 11 items, after the fillers' supply pins were tied
antenna        PASS
parasitics     PASS
corners        PASS
constrained    PASS    19 of 19 items
sdc            PASS    24 of 24 items
exceptions     PASS    the SPI multicycle and false path rest on the RTL's assertions
power          PASS    5 of 5 items
slack          FAIL    setup func slow -0.78 ns (78 endpoints); hold func -0.56 ns slow,
                       -0.23 ns fast (into clk_half); shift setup -3.49 ns (scan_en to SCE),
                       spi_miso -5.81 ns in shift; shift hold -0.077 ns
electrical     FAIL    slew 5.3 ns on constant SRAM inputs of u_st0, 491 fF on one
                       repair buffer, fanout 32 on one clock root buffer
clocks         FAIL    clock-pin slew 473 ps at typical on 11 pins; the divider 1.46 ns
                       from the mean in shift
routing        FAIL    top_layer: the 37 ports on the bond pads' TopMetal2 (see below)
ir             ERROR   the feed points were those of an older die; with the final die's
                       (9d8ff3b) ``--only ir`` passes: 0.74% (8.9 mV)
rtl            PASS    7 of 7 items, 1,269 s
lvs            PASS    27 of 27 items, 1,900 s
=============  ======  ==============================================================

The routing check counts the chip's ports, whose pins are the bond pads' TopMetal2
openings, as nets above Metal5. No routed wire or via of a signal or clock net is above
Metal5 (``make check-signal-layers``: 1,297,234 segments), so the item stands in
signoff/pending as a tool row. The project's own checks on the final database: four-state
reset (RTL, synthesized and final netlists), scan shift through the four chains of the
final netlist, hold-buffer share, signal layers and the floorplan check with utilization
(0.5622) pass.

The project's clock tree report on the final database with sign-off's extraction:

=======  =====  =========  =========  ========  =========  =========  =========
corner   mode   min (ns)   max (ns)   skew      flop mean  SRAM mean  smp_clk
=======  =====  =========  =========  ========  =========  =========  =========
slow     func   2.000      4.134      2.134     2.682      2.244      2.099
slow     shift  2.000      3.911      1.911     2.688      2.244      .
typ      func   1.324      2.758      1.434     1.766      1.476      1.303
fast     func   0.924      2.053      1.129     1.235      1.038      0.843
=======  =====  =========  =========  ========  =========  =========  =========
