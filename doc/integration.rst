=========================
Gigha-BRX integration
=========================

Gigha-BRX is delivered as one flat die in IHP SG13G2, with 51 pads in a 64-lead ceramic
QFP and a seal ring and fill in the GDS. The payload carries 24 of them, one per beam
group, each between a channelizer output and a decoder input. These notes give what
chip and board integration need: the pads and their bond order, the supplies, the
hand-off views, and the clocks and port timing that the surroundings must meet. The
ports, registers and their behaviour are in the interface document, and the design is
in the specification.


Pads and bond order
===================

The die is 2,590 um square in the trial run of the flow (commit ``c769cb0``), with a
core of 1,864.32 x 1,863.54 um. It is core-limited, and the final run may change its size
(specification, section Floorplan).

Every signal pad is ``sg13g2_IOPadIn`` (inputs) or ``sg13g2_IOPadOut16mA`` (outputs).
Each side has one core supply pair (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``), and the
west, east and north sides add one I/O supply pair (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``) in the middle of their signal group. Pads are spread evenly
along each side in the order below, with fillers between them.

Leads are numbered counter-clockwise seen from above: 1 to 16 on the west side from
north to south, 17 to 32 on the south side from west to east, 33 to 48 on the east side
from south to north, and 49 to 64 on the north side from east to west. The west and east
sides have 18 pads for 16 leads, so their end pads bond to the leads next to the corners
on the south and north sides. Leads not listed are not connected.

West, from south to north
-------------------------

====  ======================  =====================  ========
Lead  Pad instance            Port or net            Kind
====  ======================  =====================  ========
17    ``u_pad_smp_data_11``   ``smp_data[11]``       in
16    ``u_pad_smp_data_10``   ``smp_data[10]``       in
15    ``u_pad_smp_data_9``    ``smp_data[9]``        in
14    ``u_pad_smp_data_8``    ``smp_data[8]``        in
13    ``u_pad_smp_data_7``    ``smp_data[7]``        in
12    ``u_pad_smp_data_6``    ``smp_data[6]``        in
11    ``u_pad_smp_valid``     ``smp_valid``          in
10    ``u_pad_iovdd_w``       IOVDD                  I/O supply
9     ``u_pad_iovss_w``       IOVSS                  I/O ground
8     ``u_pad_vdd_w``         VDD                    core supply
7     ``u_pad_vss_w``         VSS                    core ground
6     ``u_pad_smp_clk``       ``smp_clk``            in
5     ``u_pad_smp_data_5``    ``smp_data[5]``        in
4     ``u_pad_smp_data_4``    ``smp_data[4]``        in
3     ``u_pad_smp_data_3``    ``smp_data[3]``        in
2     ``u_pad_smp_data_2``    ``smp_data[2]``        in
1     ``u_pad_smp_data_1``    ``smp_data[1]``        in
64    ``u_pad_smp_data_0``    ``smp_data[0]``        in
====  ======================  =====================  ========

South, from west to east
------------------------

====  ======================  =====================  ========
Lead  Pad instance            Port or net            Kind
====  ======================  =====================  ========
23    ``u_pad_scan_en``       ``scan_en``            in
24    ``u_pad_vdd_s``         VDD                    core supply
25    ``u_pad_clk_core``      ``clk_core``           in
26    ``u_pad_vss_s``         VSS                    core ground
27    ``u_pad_test_mode``     ``test_mode``          in
====  ======================  =====================  ========

The ``clk_core`` pad sits in the middle of the south side, where the clock trunk starts,
and has a core supply pad on each side.

East, from south to north
-------------------------

====  ======================  =====================  ========
Lead  Pad instance            Port or net            Kind
====  ======================  =====================  ========
32    ``u_pad_sb_data_11``    ``sb_data[11]``        out
33    ``u_pad_sb_data_10``    ``sb_data[10]``        out
34    ``u_pad_sb_data_9``     ``sb_data[9]``         out
35    ``u_pad_sb_data_8``     ``sb_data[8]``         out
36    ``u_pad_sb_data_7``     ``sb_data[7]``         out
37    ``u_pad_sb_data_6``     ``sb_data[6]``         out
38    ``u_pad_sb_valid``      ``sb_valid``           out
39    ``u_pad_iovdd_e``       IOVDD                  I/O supply
40    ``u_pad_iovss_e``       IOVSS                  I/O ground
41    ``u_pad_vdd_e``         VDD                    core supply
42    ``u_pad_vss_e``         VSS                    core ground
43    ``u_pad_sb_clk``        ``sb_clk``             out
44    ``u_pad_sb_data_5``     ``sb_data[5]``         out
45    ``u_pad_sb_data_4``     ``sb_data[4]``         out
46    ``u_pad_sb_data_3``     ``sb_data[3]``         out
47    ``u_pad_sb_data_2``     ``sb_data[2]``         out
48    ``u_pad_sb_data_1``     ``sb_data[1]``         out
49    ``u_pad_sb_data_0``     ``sb_data[0]``         out
====  ======================  =====================  ========

North, from west to east
------------------------

====  ======================  =====================  ========
Lead  Pad instance            Port or net            Kind
====  ======================  =====================  ========
62    ``u_pad_rst_n``         ``rst_n``              in
61    ``u_pad_irq``           ``irq``                out
60    ``u_pad_spi_cs_n``      ``spi_cs_n``           in
59    ``u_pad_iovdd_n``       IOVDD                  I/O supply
58    ``u_pad_iovss_n``       IOVSS                  I/O ground
57    ``u_pad_vdd_n``         VDD                    core supply
56    ``u_pad_vss_n``         VSS                    core ground
55    ``u_pad_spi_sck``       ``spi_sck``            in
54    ``u_pad_spi_mosi``      ``spi_mosi``           in
53    ``u_pad_spi_miso``      ``spi_miso``           out
====  ======================  =====================  ========

In scan (``test_mode`` = 1), ``smp_data[3:0]`` are the four scan inputs and
``sb_data[3:0]`` the four scan outputs.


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


Open items
==========

- The flow has been run through placement only, in a trial run. The die size above
  comes from it. Timing at both corners, clock insertion delay and skew, IR drop, DRC and
  LVS will be reported from the final run, and no figure is given here until a run has
  made it.
- The trial synthesis came out at about twice the planned cell count, which set the die
  above (design review, T-1).
- In the placed chip a combinational path from ``rst_n`` to ``sb_valid`` misses its
  timing budget. It is open (design review, T-2).
- The traffic statement (interface document, section Traffic) binds the channelizer and
  the burst plan: jitter of 50 ns beyond the wait for the port, a load that stays within
  the issue rate in ``clk_core`` cycles over any 0.25 ms, at most two carriers faster than
  2 Msym/s in a delay-line bank, and a 50 us clear start for a group of them above
  16 Msym/s. The design review's W-3 is still open and may change the issue order.
- The lead numbers follow the pad order of the floorplan. The bond diagram is confirmed
  against the final pad placement of the routed die.


Hand-off views
==============

The views are written from the finished layout after sign-off, so that chip integration
gets the layout, timing and parasitics that were signed off. They are built by
``make handoff`` into ``build/handoff/``, which is never committed.

==========================  ===================================  ==================================  =================
File                        Contents                             Made by                             Corner or mode
==========================  ===================================  ==================================  =================
``brx_chip.gds``            full die with seal ring and fill     copy of ``build/gds/brx_chip.gds``
``brx_chip.lef``            abstract with die outline and pins   ``write_abstract_lef``
``brx_chip.v``              netlist for timing and simulation,   ``write_verilog -remove_cells``
                            without physical-only cells
``brx_chip_phys.v``         netlist for LVS, every cell and the  ``write_verilog -include_pwr_gnd``
                            supply ports
``brx_chip_<corner>.spef``  extracted parasitics                 copy of the sign-off extraction     each corner
``brx_chip_<corner>.lib``   timing model of the chip, cell       ``write_timing_model``              each corner, func
                            ``brx_chip``
``brx_chip_func.sdc``       constraints                          copy of ``constraints/``            func
``brx_chip_shift.sdc``      constraints                          copy of ``constraints/``            shift
``MANIFEST.txt``            size and SHA-256 of every view, the  ``make handoff``
                            commit and the database
==========================  ===================================  ==================================  =================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The
netlist for timing leaves out every cell whose LEF class is a spacer, antenna cell, tap,
end cap or cover, which covers the core fillers and decaps, the antenna diodes, the I/O
fillers and corners, and the bond pads. The kit's rows need no tap cells.

Rebuilding
----------

After ``make signoff`` has finished the layout and extracted its parasitics, we run::

    make handoff
    make handoff-negative

The inputs are ``6_final.odb`` of the flow, the finished GDS, the parasitics under
``build/signoff/brx_chip/parasitics/`` and the two committed SDC files. ``HANDOFF_ODB``,
``HANDOFF_GDS`` and ``HANDOFF_SPEF_DIR`` name other inputs. A missing or empty input
stops the stage with ``handoff: FAIL`` and its path. Every view is rebuilt on each run,
and the tool logs stay in ``build/handoff/work/``. The stage runs four OpenROAD
sessions of two threads each, one after the other.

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
  compared two arcs with flat timing at the slow corner. The setup of ``smp_data[11]``
  (rising) to the rising edge of ``smp_clk`` is 0.084 ns in the model, and flat timing
  without the derates gives the same figure. The clock-to-output of ``spi_miso`` from
  the falling edge of ``spi_sck`` into 10 pF is 10.71 ns in the model and 11.25 ns in
  flat timing, which is the model's figure times the late derate of 1.05.
- ``sb_data`` and ``sb_valid`` have no arcs. Their registers are launched by the
  generated clock ``clk_half``, and the tool wrote no arcs for them, also in a trial in
  which the output delays counted from ``clk_half`` instead of the ``sb_clk`` port. The
  arcs of ``sb_clk`` refer to ``sb_clk`` itself. The soft-bit port must be timed from
  the netlist and SPEF, or held to the windows of section Clocks and port timing.
- ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds them by
  case analysis. There is no model of the shift mode.

Checks
------

The stage checks its own views against the database and fails with ``handoff: FAIL``
unless all of the following hold:

- every view exists and is not empty, and the copies have the size of their sources
- the LEF contains a complete ``MACRO brx_chip`` whose size is the die of the database,
  a pin for every port and the closing ``END LIBRARY``
- both netlists contain a complete ``module brx_chip`` with every signal port, and the
  LVS netlist the supply ports too
- the netlist for timing contains no physical-only cell, and the LVS netlist contains as
  many of each as the database
- every SPEF opens with a header for ``brx_chip``
- every model is a complete Liberty file with cell ``brx_chip``, a pin for every port of
  the database and its own corner's voltage and temperature, and the insertion delay at
  ``clk_core`` falls from slow to typical to fast

``make handoff-negative`` runs the check on copies of the views with the LEF cut in half,
with the LEF 10 um wider than the die, and with the ``irq`` pin taken out of the slow
model, and it passes only when each of them fails the check for that reason.

The stage has so far been run on a placed database with a built clock tree of an
earlier netlist, with parasitics estimated from placement and a stand-in file for the
GDS, since no finished layout exists yet. Its figures are therefore not the chip's.
The following was not checked:

- the GDS beyond its size, and LVS of ``brx_chip_phys.v`` against it
- equivalence of ``brx_chip.v`` with the signed-off netlist
- the models' arcs beyond the two compared above, and the models at the typical and
  fast corners against flat timing
- the LEF against the GDS, and its obstructions
