=====================
Gigha-BRX release 1.0
=====================

Gigha-BRX demodulates 32 carriers of pi/4-QPSK bursts, from 64 ksym/s to 4 Msym/s and
20 Msym/s in aggregate, for the handset return link of a geostationary mobile-satellite
payload. It takes 8-bit complex samples from the channelizer on the west port and sends
two 4-bit LLRs per symbol on the east port. The chip is one flat IHP SG13G2 die at
120 MHz with ten SRAMs, a 51-pad ring in a 64-lead ceramic QFP, and full scan in four
chains.

Release 1.0 is built by run 13 (runs/13_release.rst), whose database and sign-off are
those of commit d3e3867. It is **not signed off**: the sign-off ends in SIGNOFF OPEN.

Figures
=======

All from run 13.

=======================================  =====================================
Figure                                   Run 13
=======================================  =====================================
die                                      2,578 um square
core                                     1,850.88 x 1,852.20 um
cells after synthesis with scan          128,661
utilization at the floorplan             0.5605
throughput on the bench's workload       20.0 Msym/s
worst setup, every corner and mode       +0.080 ns
worst hold, every corner and mode        +0.040 ns
static IR drop                           0.72% (8.66 mV)
power on the workload                    103.8 mW
clock insertion, slow, func / shift      3.39 / 3.62 ns
clock skew, slow, func / shift           0.86 / 1.39 ns
hold buffers                             1.83% of cell area
DRC and LVS                              clean
=======================================  =====================================

Open rows
=========

These stand in signoff/pending, each with its figure:

- Clock tree skew, 0.86 ns in func and 1.39 ns in shift against 0.6 ns, and insertion in
  shift, 3.62 ns against 3.5 ns. Three tree structures have missed the skew.
- Clock-pin slew at typical, 327 ps on two pins against 150 ps, and the divider's toggle
  flop 1.48 ns from the shift mean against 1.2 ns.
- Slew on the output pads' bond pad pins under the core's 1.2 ns limit, on one net of
  fanout buffers and on one SRAM data input.
- The routing item's count of the pad ports on TopMetal2, a tool row for which
  ``make check-signal-layers`` stands in.

The package figures behind the bond diagram are assumptions until the package drawing
confirms them.

Rebuilding
==========

From a clean checkout, with the tools that the README lists::

    make signoff NUM_CORES=8

This builds the chip to the finished GDS, runs the sign-off command with ``--record`` and
the project's checks, and takes about 3.5 hours on 8 threads. Afterwards ``make handoff``
writes and checks the views for chip integration, ``make results`` writes the results
document, and ``make pads`` the pad list and bond diagram.
