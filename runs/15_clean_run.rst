Clean checkout, run 15
======================

``make signoff NUM_CORES=8`` from a clean clone of commit ce83137, run once from start to
end without any change to the clone. ce83137 is main after the release with run 14's
tree scripts and three changes of this run:

- the divider's toggle flop gets its own clock multiplexer (``clkmux_toggle``), early on
  its functional input and at the flops' mean on its test input, so that it no longer
  sits 1.5 ns ahead of the shift mean (specification, section Clock tree)
- every ECO round mends, after repair_design, the pins that the extraction still shows
  over their slew limits (flow/tcl/slew_repair.tcl)
- the bond pad slew row of sign-off's pending list becomes a tool row

The clone's placement equals run 14's: the tree stage added the same 1,405 padding cells
on both.

Stage times on 8 threads (3 h 04 min in all, 10.2 GB peak): synthesis 1 min, floorplan
and placement 8 min, tree stage 8 min, global routing 14 min, detailed routing 34 min,
four ECO rounds 53 min (17, 9, 10 and 17 minutes, each with its sign-off timing run), final
stage and GDS 6 min, sign-off 55 min, project checks 2 min.

Sign-off
--------

::

    SIGNOFF FAIL brx_chip (not signed off): 25 passed; failed: slack, clocks; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

    fail setup/shift/typ_1p20V_25C: -0.010154 ns (at least 0), scan_en to u_core/u_smp_rx/low_half[5]$_DFF_NN0_/SCE; 4 of 28303 endpoints miss
    fail setup/shift/fast_1p32V_m40C: -0.037089 ns (at least 0), scan_en to u_core/u_smp_rx/low_half[5]$_DFF_NN0_/SCE; 12 of 28303 endpoints miss
    fail slew/func/typ_1p20V_25C: 308.19 ps (at most 150), u_core/u_dly_line/wb_phase$_DFFE_PN0P_/CLK; 2 of 9108 pins over
    pass port_skew/shift/slow_1p08V_125C/clk_core: 0.47542 ns (at most 1.2), u_core/u_sched/g_carrier[25].base_q[0]$_DFF_PN0_/CLK at 3.273, mean 2.797
    fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_sb_data_9/pad 2.812 ns (at most 1.2) [open: tool: ...]
    fail top_layer: 37 nets above Metal5 [open: tool: ...]

Against run 13:

- The divider's toggle flop passes the shift port skew (0.48 ns from the mean for the
  worst register, against 1.48 ns for the toggle flop in run 13).
- The electrical items fail only on the 16 bond pad pins, a tool row. The fanout net at
  1.46 ns and ``u_st0`` ``A_DIN[9]`` are gone: the first ECO round's slew repair buffered
  five SRAM inputs, resized one driver and inserted two ``buf_8``, and the later rounds
  found nothing over.
- Setup in ``func`` is met at every corner (+0.126 ns at slow), hold everywhere
  (+0.052 ns at fast).
- Two misses are new or back. ``scan_en`` to the sample port's falling-edge capture flops
  misses setup in ``shift`` at the typical and fast corners. It is a half-cycle path from
  the tester's 20 ns input delay, and run 14's earlier falling-edge taps took the
  0.06 ns that run 13 had. The clock pin of ``u_dly_line/wb_phase`` has 308 ps of slew at
  typical: a padding ``buf_4`` of the tree stage drives ``arr_phase`` beside it and
  ``wb_phase`` 370 um away.

Other figures: IR drop 0.68% (8.22 mV) on VDD, power 103.5 mW, cell area 1,344,320 um2,
DRC and LVS clean.

Project checks
--------------

The clock tree report failed on skew (0.945 ns at slow in both modes, 0.618 ns at
typical), with insertion 3.44 ns, below the limit. Scan shift through the four chains,
the reset simulation, the hold-buffer share, the signal layers, the pad list and the
floorplan check passed. ``make check-bond-pads``, merged after ce83137, was run on this
database afterwards and passed (16 bond pad pins at 2.81, 1.83 and 1.30 ns, each on a
listed pad).

Runs 16 and 17 then looked for the skew's cause, and run 18 takes the fixes for the two
new misses.
