=========================
Gigha-BRX integration
=========================

Gigha-BRX is delivered as one flat die in IHP SG13G2, with 51 pads in a 64-lead ceramic
QFP and a seal ring and fill in the GDS. The payload carries 24 of them, one per beam
group, each between a channelizer output and a decoder input. These notes give what
chip and board integration need: the pads and their bond order, the supplies, the
hand-off views, and the clocks and port timing that the surroundings must meet. The
ports, registers and their behaviour are in the interface document, and the design is
in the specification. The clock, timing, IR and power results of the latest run (run 26,
a clean checkout, which is release 1.1) are in Gigha-BRX results, which is generated
from that run's sign-off output.


Die and core
============

The die of run 26, release 1.1, is 2,578 um square (6.646 mm2). Its core is
1,850.88 x 1,852.20 um with the lower left corner at (360.00, 362.88) um, and holds the
ten SRAMs and 83,030 placed standard cells without fillers. The 51 pad cells stand 140 um
inside the die edge, each with a ``bondpad_70x70`` on TopMetal2, with corner cells and I/O
fillers closing the ring. They are 21 ``sg13g2_IOPadIn``, 16 ``sg13g2_IOPadOut16mA``, four
core supply pairs and three I/O supply pairs. The seal ring and fill lie inside the die
outline, which is also the extent of the GDS. These figures come from run 26's final
database. The die, core and pads are those of run 09, because the outline has been
frozen since then.

``make check-pads`` on run 26's final database found every pad on the side, in the order
and on the lead that section Pads and bond order gives.


Pads and bond order
===================

The die is 2,578 um square with a core of 1,850.88 x 1,852.20 um. The outline was frozen
at run 09, and every later run keeps it, so the pads keep the positions given here.

Every signal pad is ``sg13g2_IOPadIn`` (inputs) or ``sg13g2_IOPadOut16mA`` (outputs).
Each side has one core supply pair (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``), and the
west, east and north sides add one I/O supply pair (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``) in the middle of their signal group. The west and east sides
carry 18 pads each at a pitch of 106 um, the north side 10 and the south side 5, spread
evenly with fillers between them. The ``clk_core`` pad sits in the middle of the south
side, where the clock trunk starts, with a core supply pad on each side of it.

Leads are numbered counter-clockwise seen from above, with lead 1 at the north-west
corner: 1 to 16 on the west side from north to south, 17 to 32 on the south side from
west to east, 33 to 48 on the east side from south to north, and 49 to 64 on the north
side from east to west. The bond order follows the pad order around the die:

- The west and east sides have 18 pads for 16 leads, so their end pads bond to the leads
  next to the corners on the neighbouring sides, leads 64 and 17 on the west and 32 and
  49 on the east.
- The south and north pads keep their order and take the free leads of their side that
  lie nearest to them, with the least total offset along the side.
- The 13 leads left over are not connected: 18 to 21, 25, 28 to 31, 50, 51, 62 and 63.

In scan (``test_mode`` = 1), ``smp_data[3:0]`` are the four scan inputs and
``sb_data[3:0]`` the four scan outputs.

Pad list
--------

The pad list is ``doc/pad_list.csv``. It is generated from the routed database by
``make pads`` and never edited by hand. It has one row for each of the 64 leads:

============================  ================================================================
Column                        Contents
============================  ================================================================
``lead``, ``lead_side``       lead number and the package side that it leaves on
``instance``, ``cell``        pad instance and its I/O cell, empty for a lead that is not
                              connected
``net``                       port or supply net on the pad's bond pad, ``NC`` for a lead
                              that is not connected
``kind``                      input, output, core supply or ground, I/O supply or ground, or
                              no connect
``side``                      die side of the pad, which differs from ``lead_side`` at the
                              four corner leads
``pad_x_um``, ``pad_y_um``    centre of the I/O cell, in um from the lower-left corner of
                              the die
``bond_x_um``, ``bond_y_um``  centre of the 70 um bond pad, where the wire is bonded
============================  ================================================================

Bond diagram
------------

.. image:: bond_diagram.png
   :alt: Bond diagram of the die in the 64-lead ceramic QFP

The diagram is drawn from the pad list by ``make pads``. The die outline, bond pads and
seal ring are to scale. The seal ring lies 25.0 to 36.4 um inside the die edge, as
measured on run 13's finished GDS (commit ``d3e3867``) as on run 09's. The supply wires
and fingers are coloured by net, and the leads that are not connected are drawn open and
marked NC.

The package drawing is not at hand, so the package and the bond rules are assumed as
follows. These figures must be confirmed against the package drawing and the assembly
house's rules before the list is released, and ``scripts/bond_package.py`` holds them:

===========================  ===============================================================
Item                         Assumed figure
===========================  ===============================================================
cavity                       4,300 um square, with the die in its centre
bond fingers                 16 a side on one shelf, centred on the side at a pitch of
                             280 um, with the bond point 2,400 um from the package centre
finger size (drawing only)   150 x 500 um, the bond point 100 um from the inner end
wire                         25 um gold, ball bonded on the die
longest wire                 2,500 um in plan view
angle of wire to pad edge    at least 30 degrees
crossing wires               none
===========================  ===============================================================

The outer leads and their pitch are not drawn. With these figures the run 13 die gives:

======================================  =====================================================
Figure                                  Run 13, final database (``d3e3867``)
======================================  =====================================================
pads per side                           west 18, south 5, east 18, north 10
longest wire                            1,785 um (``smp_data[1]`` to lead 1, and
                                        ``sb_data[1]`` to lead 48)
smallest angle to the pad edge          31.4 degrees (``smp_data[0]`` to lead 64, and
                                        ``sb_data[0]`` to lead 49)
crossing wires                          none
======================================  =====================================================

The corner pads set the smallest angle, because they bond to a lead on the neighbouring
side. Their margin is small: with the fingers at a pitch of 254 um, for example, these
wires fall to 25.7 degrees. If the package's fingers are closer together than assumed,
the corner wires must be held again to the assembly house's angle limit.

Checks
------

``make check-pads`` runs ``scripts/check_pads.py`` on the committed list and the routed
database, and it fails unless all of the following hold:

- the list begins with the generator's line, has the columns above and one row for
  each of the leads 1 to 64 on its own side, and every lead without a pad is blank
  and marked NC
- the die of the list is the die of the database
- every ``sg13g2_IOPad*`` instance of the database is listed once, with its cell, its
  side and its centre within 1 nm, and its bond point is the centre of the bond pad
  beside it
- every port of the database is listed once for each of its pins, on the bond pad that
  carries the pin, with signals as inputs or outputs by their direction and supplies as
  supplies
- every pad is on the lead that the rule above gives it, and the end pads of the west
  and east sides are on the leads next to the corners
- no wire is longer than the longest wire allowed or meets its pad edge at less than the
  smallest angle, and no two wires cross in plan view
- the committed picture is byte for byte the drawing of the committed list

The wires are computed from the list and the assumed package figures, the same way the
drawing draws them. The check does not read the picture beyond comparing it, and it
does not check the package figures themselves, the loop height, the spacing between
wires or from a wire to a neighbouring bond pad, wire sweep, or the electrical effect of
the bond wires on the supplies and outputs. The list is checked against the database
only, not against the GDS or the LEF.

``make check-pads`` first runs ``make check-pads-negative``. This runs the check on
three lists in ``tests/cases/pads/``, with the pads on leads 3 and 4 swapped, with
``scan_en`` moved from lead 22 to lead 25 across two wires, and with ``smp_clk`` moved
2 um, and it passes only when each of them fails the check for that reason alone.

Rebuilding
----------

After the final stage of the flow, we run::

    make pads
    make check-pads

Both read ``6_final.odb`` of the flow, and ``PADS_ODB`` names another database. The
list and the picture are rewritten in ``doc/`` and committed with the database that
made them. The figures above come from ``make check-pads`` on run 13's final database
after its four ECO rounds (commit ``d3e3867``). It passed with 51 pads on 64 leads, and
``make check-pads-negative`` passed before it. On run 26's final database both passed
again, with the same list and picture.


Supplies
========

============  ===============================================  =======  =========================
Nets          Pads                                             Nominal  Feeds
============  ===============================================  =======  =========================
VDD, VSS      one pair on each side                            1.2 V    core ring, grid and SRAMs
IOVDD, IOVSS  one pair on each of the west, east and north     3.3 V    the pad ring only
              sides
============  ===============================================  =======  =========================

The core is signed off from 1.08 V at 125 C to 1.32 V at -40 C. The I/O cells' views at
those corners assume 3.0 V and 3.6 V on IOVDD. The SRAMs' ``VDDARRAY`` is joined to VDD
inside the die, so the package sees one core supply. Static IR drop is held to 3% of the
core supply, fed from the core pads alone, so every VDD and VSS lead must be bonded and
decoupled on the board. The south side has no I/O pair, and its three input pads draw
I/O supply through the pad ring from the west and east pairs.

In run 26 the static drop was 9.73 mV (0.81%) on VDD and 7.62 mV (0.64%) on VSS, at the
105.3 mW of the bench's sustained workload at the typical corner.
The analysis fed each rail at one point on the strap of each of its four core supply
pads, and left out the pads' own current and the drop inside the SRAMs (Gigha-BRX
results, section IR drop).


Clocks and port timing
======================

The surroundings must provide:

==============  ================================================================================
Signal          Requirement
==============  ================================================================================
``clk_core``    120 MHz within +-100 ppm in operation, 25 MHz at most in scan
``smp_clk``     50 MHz within +-100 ppm, 50% duty cycle, asynchronous to ``clk_core``
``spi_sck``     10 MHz at most, idle low, asynchronous to ``clk_core``
``rst_n``       low for at least 200 ns, with ``spi_cs_n`` high during it and for 200 ns after
``test_mode``   tied to 0 in operation
``scan_en``     tied to 0 in operation
==============  ================================================================================

The pin windows are those of the interface document, section Ports:

- ``smp_data`` and ``smp_valid`` valid from 2.5 ns before to 2.0 ns after every edge of
  ``smp_clk``, both edges carrying data.
- ``sb_data`` and ``sb_valid`` stable from 2.0 ns before to 2.0 ns after every falling
  edge of ``sb_clk`` (60 MHz, forwarded with the data), into 10 pF. The receiver samples
  on the falling edge.
- ``spi_mosi`` and ``spi_cs_n`` stable from 10 ns before to 10 ns after every rising edge
  of ``spi_sck``. ``spi_miso`` valid from 10 ns before to 5 ns after every rising edge.
- ``irq`` is a level with no clock relation.

Timing is closed with each input driven like a ``sg13g2_buf_4`` and each output loaded
with 10 pF. Board traces that add more than this, or skew between ``smp_clk`` and its
data, come out of the windows above. The sample and soft-bit records, and the traffic
that the chip is sized for, are given in the interface document, sections Sample port
and Soft-bit port.

The channelizer and the burst plan must also keep to the traffic statement (interface
document, section Traffic):

- at most 50 ns of jitter beyond the wait for the port
- a load that stays within the issue rate in ``clk_core`` cycles over any 0.25 ms
- at most two carriers faster than 2 Msym/s in a delay-line bank
- a clear start of 50 us for a group of carriers above 16 Msym/s

Run 26 (RTL of commit ``db8cb2d``, flow of ``2b76928``; Gigha-BRX results, sections
Clocks and Timing) gives these figures at the pins:

========================================  ================  ================  ================
figure                                    slow              typical           fast
========================================  ================  ================  ================
``clk_core`` insertion, func (ns)         2.657 to 3.218    1.694 to 2.133    1.148 to 1.494
``clk_core`` insertion, shift (ns)        2.657 to 3.360    1.694 to 2.149    1.148 to 1.494
``clk_core`` skew, func / shift (ns)      0.561 / 0.703     0.439 / 0.456     0.346 / 0.346
``smp_clk`` to its capture flops (ns)     1.839             1.140             0.730
sample port, setup / hold slack (ns)      1.603 / 0.804     1.835 / 1.237     1.974 / 1.495
soft-bit port, setup / hold slack (ns)    3.849 / 6.450     4.553 / 6.432     4.985 / 6.390
SPI inputs, setup / hold slack (ns)       7.179 / 10.367    8.258 / 8.933     8.858 / 7.516
``spi_miso``, setup / hold slack (ns)     29.967 / 11.878   33.757 / 8.933    35.742 / 7.516
scan ports in shift, setup / hold (ns)    0.231 / 2.758     0.090 / 3.529     0.007 / 2.636
========================================  ================  ================  ================

The tree meets the 3.5 ns insertion target and the 2.4 ns target for the ``smp_clk``
capture clock at every corner in both modes, and the 0.6 ns skew target everywhere but in
scan shift at the slow corner (0.703 ns). There the latest sinks are the falling-edge
flops of the sample port, which see the pad's slower falling edge and are delayed
further so that ``scan_en`` meets setup at the fast corner (0.007 ns of slack). Every
port window is met at every corner in both modes. ``sb_clk`` is held low in scan, so it
carries no clock to its pin in shift.


Open items
==========

The chip is not signed off. Run 26, a ``make signoff`` from a clean clone of ``db8cb2d``
whose ECO rounds ran with the flow of ``a4c8e59`` and whose trim and sign-off ran at
``2b76928``, ends in SIGNOFF OPEN with 26 checks passed and only the two tool rows below
open; run 27 at another path gave the same databases and GDS (run record "Two clean
checkouts at different paths, runs 26 and 27"). Every setup and hold check is met at
every corner and mode (setup +0.182 ns in func at slow and +0.007 ns in shift at fast,
hold +0.051 ns). These items are open:

- The chip of release 1.1 has a fault on legal traffic (design review, B-3). When slower bursts
  end just before faster ones take up a full load, records are lost. Each slower burst
  adds its last ``64 (1 - Pf / Ps)`` pairs to the full load at the symbol queue, and the
  backlog can reach the 64 pairs per carrier that the delay line holds, about 1,700
  pairs when 27 carriers at 64 ksym/s hand a full load to five at 4 Msym/s. The issue
  has no capacity beyond the largest load, so the input FIFO overflows, ``DROPS`` counts,
  ``STATUS.overflow`` sets, and bursts end early with last = 1 and err = 1. In the
  testbench case tail_beyond, a 1.875 Msym/s burst of 130 symbols that ends 0.25 us
  before five 4 Msym/s bursts start costs 9 drops and cuts three of the five fast
  bursts. The RTL after release 1.1 mends the fault with a backlog store of two more
  SRAMs behind the symbol queue, on a larger die, and bounds the wait of slower records
  while a full load lasts (design review, rows B-3 and S-1 to S-9). The layout of that
  RTL has not finished: runs 33 and 34, at commit 17a823f, routed it with no violation
  and were in their ECO rounds (README, section Status). Its pads, die and views are
  therefore not given here, and release 1.1 (runs 26 and 27 of db8cb2d) is the chip
  that these notes describe.
- The clock skew in scan shift at the slow corner is 0.703 ns against 0.6 ns (design
  review, R-8), and ``scan_en`` setup in shift is 0.007 ns at the fast corner. In
  operation (func) the skew is 0.561 ns.
- Sign-off's electrical check holds the 16 bond pads of the output pads to the core's
  1.2 ns slew limit. Their pins carry the pads' own slew into 10 pF (2.81 ns at slow).
  Sign-off does not accept them as pad pins, and ``make check-bond-pads`` holds them to
  the listed pads and the board's limit instead (passed on runs 15, 19, 21, 23, 24 and
  26).
- Sign-off's routing check counts the 37 pad ports on TopMetal2 as signal nets above
  Metal5. No routed signal segment is above Metal5 in runs 15, 19, 21, 23, 24 and 26
  (``make check-signal-layers``).
- Four nets into SRAM and flop inputs (``u_loops/u_st1`` ``A_MEN`` and ``A_DIN[14]``,
  ``u_loops/u_st0`` ``A_DIN[27]``, and ``u_loops/st0_q[3]`` ``RESET_B``) read 201 to 210
  against the antenna limit of 200 in a stricter copy of the kit's antenna deck, which
  counts no driver diffusion. Their drivers join only on Metal5. Sign-off's antenna item
  passes, and OpenROAD reads them at 194 to 197.5 (run record "Clean checkout of the
  current flow, run 24", section Antenna probe with a stricter deck). The stricter deck
  was not run on run 26's GDS.
- The package figures of the bond diagram are assumed. They must be confirmed against
  the package drawing, and the lead numbers of the south and north pads follow them.
- The testbench cannot see four of the surviving mutants at the pins (specification,
  section Limits of the testbench), and the window of the ``seed_late`` case is narrow
  (interface document, section Traffic).
- The cell count is about twice the plan, which set the die (design review, T-1).


Hand-off views
==============

The views are written from the finished layout after sign-off, so that chip integration
gets the layout, timing and parasitics that were signed off. They are built by
``make handoff`` into ``build/handoff/``, which is never committed, and each is checked
against the final database before the stage ends.

==========================  ==================================  ==================================  =================
File                        Use                                 Made by                             Corner or mode
==========================  ==================================  ==================================  =================
``brx_chip.gds``            mask data and package assembly:     copy of ``build/gds/brx_chip.gds``
                            the full die with seal ring and
                            fill
``brx_chip.lef``            placing the die at the next level:  ``write_abstract_lef``
                            outline and pins
``brx_chip.v``              gate-level simulation and timing,   ``write_verilog -remove_cells``
                            without physical-only cells
``brx_chip_phys.v``         LVS at the next level, with every   ``write_verilog -include_pwr_gnd``
                            cell and the supply ports
``brx_chip_<corner>.spef``  flat timing with ``brx_chip.v``     copy of the sign-off extraction     each corner
``brx_chip_<corner>.lib``   timing the chip as one cell         ``write_timing_model``, a session   each corner, func
                                                                of its own per corner
``brx_chip_func.sdc``       the signed-off constraints, for     copy of ``constraints/``            func
                            flat timing
``brx_chip_shift.sdc``      the signed-off constraints, for     copy of ``constraints/``            shift
                            flat timing
``MANIFEST.txt``            size and SHA-256 of every view,     ``make handoff``
                            the commit and the database
==========================  ==================================  ==================================  =================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The
netlist for timing leaves out every cell whose LEF class is a spacer, antenna cell, tap,
end cap or cover, which covers the core fillers, the antenna diodes, the I/O fillers and
corners, and the bond pads. The kit's rows need no tap cells.

The SDC files leave the clocks ideal. Flat timing with the netlist and SPEF must
propagate them (``set_propagated_clock [all_clocks]``), as sign-off does.

Rebuilding
----------

After ``make signoff`` has finished the layout and extracted its parasitics, we run::

    make handoff
    make handoff-negative
    make results

The inputs are ``6_final.odb`` of the flow, the finished GDS, the parasitics under
``build/signoff/brx_chip/parasitics/`` and the two committed SDC files. ``HANDOFF_ODB``,
``HANDOFF_GDS`` and ``HANDOFF_SPEF_DIR`` name other inputs, and ``HANDOFF_THREADS`` the
threads of each OpenROAD session (2 by default). A missing or empty input stops the stage
with ``handoff: FAIL`` and its path. Every view is rebuilt on each run, one OpenROAD
session at a time (the views, one model per corner, the check and one SDC session per
mode), and the tool logs stay in ``build/handoff/work/``. ``make results`` regenerates
Gigha-BRX results from the same run's sign-off output (``RESULTS_RUN`` and
``RESULTS_COMMIT`` name the run and the commit that it was signed off at).

Timing models
-------------

Each corner's model is written in an OpenROAD session of its own, with only that
corner's Liberty views of the cells, pads and SRAMs loaded. With several corners in one
session, a divided or forwarded clock takes the slow corner's latency at the fast corner
too, and the fast model would carry slow clock-to-output arcs. The session reads the
functional SDC after ``set ::clock_tree_built 1``, propagates the clocks and reads the
corner's SPEF.

``write_timing_model`` adds the delay of an input's driving cell into every arc from that
input, while the integrating level drives the pins with its own cells. The model is
therefore written from a copy of the functional SDC without its ``set_driving_cell``
line, kept as ``work/brx_chip_func_<corner>.sdc``. The integrating level must give the
pins its own drivers and loads.

Integration should know the following about the models:

- The arcs carry neither the 5% derates nor the clock uncertainty of the SDC. We
  compared two arcs with flat timing at the slow corner, on a clock-tree database of an
  earlier netlist with the stage of commit ``5fb6044``. The setup of ``smp_data[11]``
  (rising) to the rising edge of ``smp_clk`` was 0.084 ns in the model, and flat timing
  without the derates gave the same figure. The clock-to-output of ``spi_miso`` from the
  falling edge of ``spi_sck`` into 10 pF was 10.71 ns in the model and 11.25 ns in flat
  timing, which is the model's figure times the late derate of 1.05. These arcs have not
  been compared on the models of run 09 or run 13.
- ``sb_data`` and ``sb_valid`` have no arcs. Their registers are launched by the
  generated clock ``clk_half``, and the tool wrote no arcs for them, also in a trial in
  which the output delays counted from ``clk_half`` instead of the ``sb_clk`` port. The
  arcs of ``sb_clk`` refer to ``sb_clk`` itself. The soft-bit port must be timed from
  the netlist and SPEF, or held to the windows of section Clocks and port timing.
- ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds them by
  case analysis. There is no model of the shift mode.

Checks
------

``make handoff`` ends with four checks, each against the final database, and fails with
``handoff: FAIL`` unless all of them pass. What each check compares, and what it leaves
to sign-off or to integration:

=====================  ===========================================  ===========================================
View                   Checked against the database                 Not checked
=====================  ===========================================  ===========================================
GDS                    byte for byte the finished GDS; one top      the shapes: wires, fill and the seal ring
                       cell ``brx_chip`` whose extent is the die;   (sign-off's DRC and LVS read this GDS), and
                       as many placements of each master as the     the via cells' count
                       database has instances
LEF                    a complete ``MACRO brx_chip`` whose size is  the pins' shapes and layers against the bond
                       the die, a pin for every port, the closing   pads of the GDS, and the obstructions
                       ``END LIBRARY``
timing netlist         ``module brx_chip`` with every signal port;  the connections: equivalence with the
                       as many instances of each master as the      signed-off netlist is not run on the view
                       database, and no physical-only cell
LVS netlist            the same with the supply ports, and the      LVS of this netlist against the GDS
                       physical-only cells counted in
SPEF                   byte for byte sign-off's extraction; the     the values, and the net names against the
                       SPEF header of ``brx_chip``; one ``*D_NET``  netlist
                       for each routed signal net of the database
Liberty                a complete file with cell ``brx_chip``, a    the arcs against flat timing (see above),
                       pin for every port and its own corner's      the soft-bit port's arcs, and the shift
                       voltage and temperature; the insertion       mode
                       delay at ``clk_core`` falls from slow to
                       typical to fast
SDC                    byte for byte the committed file; read on    the content against the specification,
                       the database with the typical views, with    which sign-off's sdc check judges on the
                       no warning, and as many clocks as the file   same files
                       creates
=====================  ===========================================  ===========================================

``make handoff-negative`` runs the check on six copies of the views, each with one fault:
the LEF cut in half, the LEF 10 um wider than the die, the ``irq`` pin taken out of the
slow model, the divider's buffer misnamed in the functional SDC, the typical SPEF cut in
half, and one 64x64 SRAM taken out of the GDS. It passes only when each copy fails the
check for its own fault.

Run 26
------

We ran ``make handoff`` of ``2b76928`` with four threads on run 26's final database,
finished GDS and sign-off extraction, the views of release 1.1. All 12 views were written
and every check passed: 82,603 routed signal nets, the GDS's top cell on the die with
165,918 placements of 75 masters as in the database, both constraint files read on the
database without warnings, and an insertion delay at ``clk_core`` of 2.797, 1.872 and
1.325 ns from slow to fast in the timing models. Each timing model was written in an
OpenROAD session that loaded only its own corner. ``make handoff-negative`` passed on
these views: each of the six faulty copies failed the check for its own fault, for
example ``brx_chip.gds places 3 RM_IHPSG13_1P_64x64_c2_bm_bist, the database 4``. The
GDS is 186,805,248 bytes (sha256 ``80b41e35d5b9aa07...``); run 27's GDS differs from it
only in the dates of its headers.

Run 24
------

We ran ``make handoff`` of ``f0471d3`` with four threads on run 24's final database,
finished GDS and sign-off extraction. All 12 views were written and every check passed:
82,024 routed signal nets, the GDS's top cell on the die with 165,563 placements of 75
masters as in the database, both constraint files read on the database without warnings,
and an insertion delay at ``clk_core`` of 2.869, 1.870 and 1.299 ns from slow to fast in
the timing models. Each timing model was written in an OpenROAD session that loaded only
its own corner. ``make handoff-negative`` passed on these views: each of the six faulty
copies failed the check for its own fault, for example ``brx_chip.gds places 3
RM_IHPSG13_1P_64x64_c2_bm_bist, the database 4``. Run 23's views, made the same way,
gave the same figures.

Run 13
------

We ran ``make handoff`` of commit ``d3e3867`` with four threads on run 13's final
database, finished GDS and sign-off extraction, in the release run's own build folder.
``MANIFEST.txt`` records that commit, and the database and the GDS have the SHA-256
that Gigha-BRX results gives for run 13. All 12 views were written and every check
passed:

==========================  ===========  =====================================================
View                        Bytes        Check result (run 13)
==========================  ===========  =====================================================
``brx_chip.gds``            186,149,412  top cell on the 2,578 um die, 165,737 placements of
                                         75 masters as in the database
``brx_chip.lef``            438,768      size 2,578 x 2,578 um, 37 signal and 4 supply pins
``brx_chip.v``              9,387,900    every signal port, instances per master as in the
                                         database without the physical-only cells
``brx_chip_phys.v``         16,772,119   every port, instances per master as in the database
``brx_chip_<corner>.spef``  87,255,261   sign-off's extraction, 81,881 nets, one per routed
                            to           signal net
                            87,255,264
``brx_chip_<corner>.lib``   26,061 to    own corner's conditions; insertion delay at
                            26,065       ``clk_core`` 2.966, 1.940 and 1.348 ns from slow to
                                         fast
``brx_chip_func.sdc``       5,503        no warning on the database, clocks ``clk_core``,
                                         ``clk_half``, ``sb_clk``, ``smp_clk``, ``spi_sck``
``brx_chip_shift.sdc``      1,798        no warning on the database, clock ``clk_core``
==========================  ===========  =====================================================

The check reports 81,881 routed signal nets in the database but does not print the
LEF's size and pins or the SPEF's net count. We read those from the views themselves
(``SIZE 2578 BY 2578``, 41 pins of which four are supplies, and 81,881 ``*D_NET``
records in each SPEF).

``make handoff-negative`` passed on run 13's views: each of the six faulty copies failed
the check for its own fault, for example with ``brx_chip.gds places 3
RM_IHPSG13_1P_64x64_c2_bm_bist, the database 4`` and ``brx_chip_slow_1p08V_125C.lib has no
pin irq``.

These are the release views, and chip integration should take them.
