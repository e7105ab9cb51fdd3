Clean checkout of the current flow, run 24
==========================================

``make signoff NUM_CORES=8`` in a fresh clone of commit f0471d3, run once from start to
end without any change to the clone (started 20:40, ended 23:48 UTC). Its flow is 70c05df's,
so this is the clean run that run 23 (runs/23_skew_repair.rst) stood in for. Only
documents changed between 70c05df and f0471d3.

Stage times on 8 threads (3 h 08 min in all, 9.8 GB peak): synthesis to detailed routing
61 minutes, six ECO rounds 76 minutes (about 18, 17, 10, 10, 10 and 10 minutes, each with
its sign-off timing run), final stage and GDS 5 minutes, sign-off 38 minutes, project
checks 8 minutes. Run 21 took 3 h 30 min for the same steps, so part of the time depends
on the machine's load.

ECO
---

Every round printed the same lines as run 21's rounds 1 to 5 and run 23's sixth round::

    Clock ECO round 1: leaf median 2.982 ns, leaf means 2.701 (clknet_leaf_23_u_core\/u_nco_rot\/gclk) to 3.441 ns; 5 gates, 3 leaf nets and 1 half-rate branches advanced, 9 early leaf nets padded, 15 SRAM pins moved
    Clock ECO round 6: leaf median 2.981 ns, leaf means 2.739 (clknet_pad_18632951) to 3.174 ns; 0 gates, 0 leaf nets and 0 half-rate branches advanced, 0 early leaf nets padded, 0 SRAM pins moved
    ECO setup+skew at slow in func, before:
    worst slack max -0.17
    Skew repair: 2 flops under 0.1 ns on the extraction.
    Capture delay: u_core/u_sched/cur_tail[5]$_DFF_PN0_, 1 buf_2, input setup slack then 0.138 ns, output setup 2.049 ns, input hold 0.768 ns.
    Capture delay: u_core/u_uw_det/det_valid$_DFF_PN0_, 2 buf_2, input setup slack then 0.187 ns, output setup 1.215 ns, input hold 0.853 ns.
    Capture delay: 2 of 2 flops under 0.1 ns, 3 buf_2.

The GDS equals run 23's record for record (17,223,452 GDS records), apart from the dates
in the library and structure headers.

Sign-off
--------

::

    SIGNOFF OPEN brx_chip (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

    pass setup/func/slow_1p08V_125C: 0.12929 ns (at least 0), u_core/u_eq_lms/fir_sample[2]$_DFF_P_/Q to u_core/u_eq_lms/fir_im[23]$_DFF_P_/D
    pass setup/shift/fast_1p32V_m40C: 0.013795 ns (at least 0), scan_en to u_core/u_spi_regs/miso_q$_DFF_NN0_/SCE
    pass setup/shift/typ_1p20V_25C: 0.081625 ns (at least 0), scan_en to u_core/u_smp_rx/low_half[5]$_DFF_NN0_/SCE
    pass hold/func/fast_1p32V_m40C: 0.050648 ns (at least 0), u_core/u_eq_lms/step_im[11]$_DFFE_PP_/Q to u_core/u_eq_lms/u_tap/u_mem/B_DIN[11]
    fail top_layer: 37 nets above Metal5: clk_core on TopMetal2 at 1288.000 105.000 um, ... [open: tool: ...]
    fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_sb_data_9/pad 2.812 ns (at most 1.2), ... [open: tool: ...]

Every timing item is met at every corner in both modes, and the only open items are the
two tool rows, routing (the 37 pad ports on TopMetal2) and electrical (the 16 bond pad
pins). The figures equal run 23's, and the record that ``--record`` wrote into
runs/signoff.csv is the same line. IR drop 0.69% (8.22 mV), power 103.6 mW, cell area
1,344,697 um2, DRC 3 of 3 and LVS 27 of 27 clean. The lock item is not applicable in a
clone without the locked limits' source beside it.

Both tool rows were also run again on run 23's database with signoff 1.6d (``--only
routing,electrical``, before run 24 ended), with the same result: 13 of 19 electrical
items, failing only on the bond pad pins, and 5 of 6 routing items, failing only on the
pad ports.

Project checks
--------------

``make signoff`` ended with exit status 0, and every project check passed::

    corner mode   flops srams  min (ns)  max (ns)     skew  flop mean  sram mean   smp_clk
    slow  func    8577    16     2.711     3.288    0.577      2.963      2.753     1.873
    slow  shift   9101    16     2.695     3.288    0.593      2.963      2.753         -
    typ   func    8577    16     1.744     2.126    0.382      1.916      1.777     1.158
    typ   shift   9101    16     1.744     2.128    0.384      1.916      1.777         -
    fast  func    8577    16     1.182     1.463    0.281      1.316      1.222     0.740
    fast  shift   9101    16     1.182     1.463    0.281      1.316      1.222         -
    clock-tree: PASS
    hold-buffer share 2.04% (limit under 8.0%)
    chain 0: shift length 2275, 201 bits compared, 0 mismatches    (chains 1 to 3 alike)
    check-signal-layers: PASS: 1282004 routed segments, none above Metal5
    bond-pads: slow 51 bond pads (14 on supply nets, not timed), 16 over 1.20 ns, worst 2.812 ns
    bond-pads: PASS (every bond pad over the design limit sits on a listed pad and within the board limit)
    check_floorplan: PASS (0 failed)

The reset simulation (RTL and both netlists, 0 unknown control outputs) and the pad list
check also passed.

Antenna probe with a stricter deck
----------------------------------

The kit's antenna deck counts a net's driver as protecting its gates even where only a
higher metal joins the driver. We ran a copy of the deck, made by substitution in a
scratch folder, in which the diode flag is always 0 and each layer's ratio is 0 only on
a net with an antenna diode over 0.16 um2, so that driver diffusion counts for nothing
(KLayout, 4 threads, 18 minutes, 3.9 GB). It read run 23's GDS, which equals run 24's. Sign-off's antenna item passes on both. The
strict copy flags 18 gate shapes in seven nets. We matched each to a pin by position and
read the same net with OpenROAD's ``check_antennas -verbose``:

==========================================  =======  ==============  ==================================
pin                                         layer    strict copy     OpenROAD, driver joined on
==========================================  =======  ==============  ==================================
``u_loops/u_st1`` ``A_MEN``                 Metal4   210             194.0 (limit 200), Metal5
``u_loops/u_st1`` ``A_DIN[14]``             Metal4   205             195.1, Metal5
``u_loops/u_st0`` ``A_DIN[27]``             Metal4   204             194.2, Metal5
``u_loops/st0_q[3]`` ``RESET_B`` (6 gates)  Metal4   201             197.5, Metal5
``u_dly_line/u_dl1`` ``B_ADDR[2]``          Metal3   260             protected, Metal3
``u_dly_line/u_dl1``, beside ``B_CLK``      Metal3   217             not matched
``u_dly_line/u_dl3`` ``B_ADDR[2]``          Metal3   205             protected, Metal3
==========================================  =======  ==============  ==================================

The four Metal4 nets are real near misses. Their drivers join only on Metal5, so their
gates have no protection while Metal4 is etched, and OpenROAD's estimate from the LEF
reads them 2 to 8% lower than the GDS does, just under the limit, so no repair added a
diode. The flow's repair after global routing works with a 30% margin on the global
routes, but the repairs after detailed routing and in the ECO rounds have none. A test
of ``repair_antennas -ratio_margin 10`` on run 24's last ECO database added no diode
either (``GRT-0012 Found 0 antenna violations``). The message comes from the global
router, so it seems to judge the global routes and not the routed wires; we did not
look further. A fix needs diodes placed by script beside those pins, with a
full run to confirm it. We have not changed the flow. On the ``B_ADDR[2]`` nets the driver joins on Metal3, the same layer
as the long wire, and the strict copy, which counts no driver at all, overstates them.
The group beside ``B_CLK`` could not be tied to one net by position.

.. image:: 24_clean_run.png
