=====================
Gigha-BRX release 1.1
=====================

Gigha-BRX demodulates 32 carriers of pi/4-QPSK bursts, from 64 ksym/s to 4 Msym/s and
20 Msym/s in aggregate, for the handset return link of a geostationary mobile-satellite
payload. It takes 8-bit complex samples from the channelizer on the west port and sends
two 4-bit LLRs per symbol on the east port. The chip is one flat IHP SG13G2 die at
120 MHz with ten SRAMs, a 51-pad ring in a 64-lead ceramic QFP, and full scan in four
chains.

Release 1.1 is the chip of runs 26 and 27 (run record "Two clean checkouts at different
paths, runs 26 and 27"): ``make signoff`` in two clean clones of commit db8cb2d at two
different paths, with the flow after detailed routing of commits a4c8e59 (the ECO rounds)
and 2b76928 (the trim after them), which both clones ran from their routed databases. The
two runs gave the same databases at every stage and the same GDS apart from its dates.
Release 1.0 was run 13 of commit d3e3867, with the RTL and flow of that time.

Release 1.1 is **not signed off**: the sign-off ends in SIGNOFF OPEN, on the two tool
rows below, and the project's clock tree report misses the clock skew in scan shift at
the slow corner. The chip also has an open fault on legal traffic: records are lost when
slower bursts end just before faster ones take up a full load (section Open).

Changes from release 1.0
========================

The RTL, the flow and the documents changed after release 1.0. Each change has a row in
the design review (doc/design_review.rst) and a test or run:

- RTL: the issue by shortest symbol period class (W-3), a register stage after the
  derotator, a second vectoring engine in the estimator (W-6), a carrier re-armed only
  when 31 of its burst's pairs are left to queue (B-1), a timing seed to 0.75 sample that
  moves a burst one pair (B-2), tuning registers taken once per symbol and the unique
  word once per estimate (B-4), and ``spi_miso`` and ``sb_clk`` held low in test mode.
- Interface: states the re-arming after a pairing loss, the capture range and the short
  SPI frame, and gives the open fault of review row B-3 in section Traffic.
- Flow: a balanced clock tree with falling-edge multiplexer copies, a timing ECO on the
  routed database that balances the tree again in both modes on the extraction and
  delays the clock of flops short of setup inside the clock window (R-1, R-5), a trim
  after it (R-6, R-7), synthesis without source attributes (R-2), and SRAM output
  registers beside their pins.

Figures
=======

All from run 26. Run 27 gave the same databases.

=======================================  =====================================
Figure                                   Run 26
=======================================  =====================================
die                                      2,578 um square
core                                     1,850.88 x 1,852.20 um
cells after synthesis with scan          129,181
utilization at the floorplan             0.5648
throughput on the bench's workload       20.0 Msym/s
worst setup, every corner and mode       +0.007 ns (shift, fast)
worst setup in func                      +0.182 ns (slow)
worst hold, every corner and mode        +0.051 ns
static IR drop                           0.81% (9.73 mV, VDD)
power on the workload                    105.3 mW
clock insertion, slow, func / shift      3.218 / 3.360 ns
clock skew, slow, func / shift           0.561 / 0.703 ns
hold buffers                             1.58% of cell area
DRC and LVS                              clean
=======================================  =====================================

Open
====

These stand in signoff/pending as tool rows, each with its stand-in check:

- Slew on the output pads' 16 bond pad pins under the core's 1.2 ns limit (2.81 ns at
  slow into the board's 10 pF). ``make check-bond-pads`` stands in.
- The routing item's count of the pad ports on TopMetal2. ``make check-signal-layers``
  stands in.

And these are open in the project's own checks and in the design review:

- Clock skew in scan shift at the slow corner, 0.703 ns against 0.6 ns (review row R-8):
  the sample port's falling-edge flops take a clock delay so that ``scan_en`` meets setup
  at the fast corner.
- An open fault on legal traffic (review row B-3). When slower bursts end just before
  faster ones take up a full load, each adds its last ``64 (1 - Pf / Ps)`` pairs to that
  load at the symbol queue, since the queue is fed as the pairs leave the delay line.
  The backlog can reach the 64 pairs per carrier that the delay line holds, about 1,700
  pairs when 27 carriers at 64 ksym/s hand a full load to five at 4 Msym/s. The issue
  has no capacity beyond the largest load, so the input FIFO overflows: ``DROPS``
  counts, ``STATUS.overflow`` sets and bursts end early with last = 1 and err = 1. The
  testbench case tail_beyond (a 1.875 Msym/s burst of 130 symbols ending 0.25 us before
  five 4 Msym/s bursts start) loses 9 words and cuts three of the five fast bursts. The
  RTL after this release mends the fault with a backlog store (two more SRAMs and a
  larger die), and bounds the wait of slower records while a full load lasts (review
  row S-8). Its layout has not finished. Runs 33 and 34, at commit 17a823f, routed it
  with no violation and were in their ECO rounds, with sign-off's timing before the ECO
  at -2.38 ns of setup and -0.31 ns of hold (README, section Status). Release 1.1 is
  the last finished layout.

The package figures behind the bond diagram are assumptions until the package drawing
confirms them.

Rebuilding
==========

From a clean checkout, with the tools that the README lists::

    make signoff NUM_CORES=8

This builds the chip to the finished GDS, runs the sign-off command with ``--record`` and
the project's checks. Runs 26 and 27 ran side by side on 7 threads each; run 26's
stages took about 2 hours to detailed routing, 2 hours 20 minutes for the ECO rounds,
15 minutes for the trim and 70 minutes for sign-off, 69 of them in DRC. Afterwards ``make handoff``
writes and checks the views for chip integration, ``make results`` writes the results
document, and ``make pads`` the pad list and bond diagram.
