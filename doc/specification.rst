=========================
Gigha-BRX specification
=========================

Gigha-BRX is a 32-carrier TDMA burst demodulator for the handset return link of a
geostationary mobile-satellite payload. The payload flies 24 of them, one per beam group.
An on-board channelizer feeds the chip 8-bit complex samples, two per symbol, interleaved
and tagged by carrier. Carriers run from 64 ksym/s to 4 Msym/s and send pi/4-QPSK bursts
that open with a 32-symbol unique word. For every burst the chip finds the unique word,
estimates frequency, phase and timing from it, then resamples, derotates, equalizes and
tracks the burst, and sends two 4-bit LLRs per symbol out of the east port.

The chip is one IHP SG13G2 die. The core runs at 120 MHz and the equalizer has L = 2
complex MAC lanes, so the carrier pipeline accepts one symbol every 6 cycles (the issue
slot), 20 Msym/s in aggregate. The core holds ten SRAMs and, in the trial synthesis,
about 70,400 standard cells, more than twice the plan's estimate (section Units).

The RTL was frozen at commit f6053cf, from which the first full layout pass was built.
A later change to it needs a reason from a report, a review or a failing test. Seven
have been made since. ``spi_miso`` is held low while ``test_mode`` is 1 (commit 19ff0c2),
because in the first pass's shift-mode timing its falling-edge flop missed the 15 ns
output budget by 5.81 ns, more than the pad alone leaves.

The scheduler issues by period class (commit 3e9079c, section Queue entry and issue),
because the testbench case one_group lost 504 of its 2,970 records to input FIFO
overflow with the frozen oldest-first issue (the design review, "Issue order with aligned
slow carriers"). A synthesis of ``sched`` alone (Yosys through the flow's synthesis step,
typical library, buffers not counted) gives 15,414 cells and 279,404 um2 at the freeze and
15,980 cells and 288,685 um2 with the change.

Two changes answer the timing of run 09 (the design review, C-1 and C-2):

- The FIR and the timing detector take the derotated samples from the output register
  of ``nco_rot`` (commit ce20017). In run 09 the path from the derotator's product
  registers through its adders and saturation into ``eq_lms/fir_sample`` and
  ``loops/ted_now`` ran about 1.2 mm across the die, and setup at the slow corner in
  ``func`` missed by 0.63 ns on 25 endpoints, 18 of them on this path. The carrier loop
  grows from 18 to 19 cycles (section Stages and the recursion).
- ``sb_clk`` is held low while ``test_mode`` is 1 (commit 5c0c86c). In shift it carried
  ``clk_core`` from its falling edge through the input pad, the ``clk_half`` multiplexer
  and the output pad, and missed the 15 ns output budget by 2.67 ns in run 09. A kit
  NOR gate after the multiplexer holds it. In ``func`` it passes ``clk_half``
  unchanged, and the ``sb_clk`` generated clock traces through it.

The cells of the units that these changes touch, from ``make synth-units`` (slow
library) before them (commit 826be4d) and after them:

==================================  ======  ======  ==========  ==========
Unit                                Before  After   um2 before  um2 after
==================================  ======  ======  ==========  ==========
``eq_lms``                          8,849   8,797   104,627     104,273
``loops``                           4,876   4,832   76,889      76,733
``nco_rot``                         4,515   4,480   49,632      49,590
outside the units                   26      27      630         642
==================================  ======  ======  ==========  ==========

The stage adds two flops to ``eq_lms`` and one to ``loops``, and the hold adds one
``sg13g2_nor2b_2`` to ``brx_clk_rst``, whose cells the report counts outside the units.
The other cell differences are within the synthesis's own spread, since ``uw_est``,
which neither change touches, moved by 70 cells between the same two runs. A synthesis
of each unit alone gives 7,642 and 7,656 cells for ``eq_lms``, 3,945 and 3,926 for
``loops``, 3,748 and 3,744 for ``nco_rot``, and 19 and 20 for ``brx_clk_rst``.

The fifth change since the freeze gives the estimator two vectoring engines, so that an
estimate takes 117 cycles instead of 135 and the seed deadline keeps 120 of its 900
cycles in the worst case (section Seed deadline, and the design review, "Seed deadline
without margin"). The results are bit for bit the same. A synthesis of ``uw_est`` alone
(Yosys with the slang front end and the typical library) gives 8,751 cells and
120,871 um2 after the change, against 7,888 cells and 109,461 um2 before.

Two changes follow failing testbench cases. The scheduler arms a carrier again only when
31 of its burst's pairs are left to queue (section Burst timeline), because a unique word
in the burst's own data took the carrier from the burst (run uw_in_data). The estimator
measures the timing to 0.75 sample from the detecting sample and moves a burst whose
centre belongs to the next pair (section Seed), because a burst detected on the odd
sample 0.6 sample before its centre left the timing range (run timing_late).

What is seen at the pins and in the registers is specified in the interface document.
This document covers the design behind it: the data flow, the numeric algorithm that the
reference model and the RTL must both compute bit for bit, the sizes and margins, and
the physical plan.


Data flow
=========

Samples enter on the west port and pass through a 16-word asynchronous FIFO into the
core clock domain. Each accepted sample goes two ways at once:

- into its carrier's circular buffer in the delay line, which keeps exactly 128 samples
  (64 symbol pairs) per carrier, and
- into the unique-word detector, which works on the undelayed stream.

When the detector finds a unique word, the scheduler posts an estimate request. The
estimator reads the unique word's samples back out of the delay line and computes a seed
(phase, frequency, timing), which the scheduler writes into the carrier's state memory
in the carrier's order. Because the delay line holds
the burst back by 64 symbols, the seed is in place before the burst's first symbol
leaves the delay line.

From then on, every arriving even sample of the carrier reads the pair that arrived 128
samples earlier, together with the look-ahead samples, and queues it in the 16-entry
symbol queue, through a backlog store of 2,048 entries whenever the queue is full. The scheduler issues one queued symbol per slot into the carrier pipeline:
Farrow resampler, NCO derotator, six-tap T/2 equalizer with delayed LMS, decision and
detectors, phase and timing loop filters, and the soft demapper. The carrier's state is
written back 19 cycles after issue, inside the 24 cycles allowed before its next symbol
can issue. Records go through a 4-entry output FIFO to the east port at core/2.


Levels and names
================

The chip is implemented flat. Pads, core logic and the twelve SRAMs are one database and
one sign-off level, ``brx_chip``. At this size a partition would add an abstract and a
timing boundary without shortening any run. ``brx_chip`` holds only the pad cells and
``brx_core u_core``, which holds the units.

=====================  ===========================================================
Item                   Names
=====================  ===========================================================
Sign-off level         ``brx_chip``
Modes                  ``func``, ``shift``
Clocks                 ``clk_core``, ``smp_clk``, ``spi_sck``, ``clk_half``, ``sb_clk``
Port prefixes          ``smp_`` west, ``sb_`` east, ``spi_`` north
Pad instances          ``u_pad_<port>``, bus bits as ``u_pad_smp_data_3``, supplies as
                       ``u_pad_vdd_w``, ``u_pad_iovss_e`` and so on
SRAM wrappers          ``u_dl0`` to ``u_dl3``, ``u_st0`` to ``u_st3``, ``u_tap``,
                       ``u_eqd``, ``u_bs0``, ``u_bs1``, each with the macro as
                       ``u_mem``
=====================  ===========================================================

The RTL keeps SRAMs, clock gates, clock multiplexers and synchronizers behind wrappers
(``brx_sram_*``, ``brx_clk_gate``, ``brx_clk_mux``, ``brx_sync``, ``brx_rst_sync``).
Two kinds of kit cell are placed directly, because the flow must find their pins by name:
the buffer that carries the ``clk_half`` definition, and the four ``sg13g2_mux2_1`` cells
in ``sb_tx`` (``g_scan_mux[i].u_mux``) that switch ``sb_data[3:0]`` to the scan outputs.
The RTL ties the scan outputs to 0, and the flow connects the chain ends to the
multiplexers' ``A1`` pins when it stitches the chains.


Clocks and modes
================

============  ================================================  =========  ============================
Clock         Source                                            ``func``   ``shift``
============  ================================================  =========  ============================
``clk_core``  south pad                                         8.333 ns   40 ns, drives every register
``smp_clk``   west pad, both edges used, asynchronous           20 ns      muxed to ``clk_core``
``spi_sck``   north pad, SPI mode 0, asynchronous               100 ns     muxed to ``clk_core``
``clk_half``  toggle flop on ``clk_core``, defined on a buffer  16.667 ns  muxed to ``clk_core``
``sb_clk``    output port, forwarded ``clk_half``               16.667 ns  held low
============  ================================================  =========  ============================

``clk_half`` comes from a toggle flop rather than a clock gate because a gated divider
would have a 25% duty cycle. The generated clock is defined on the buffer after the flop
(``u_core/u_clkrst/u_half_buf``), because a generated clock on the flop's own output stops
the tree builder. The soft-bit registers run on ``clk_half``, so
the east port's data and its forwarded clock come from one clock and timing sees their
true edge relation without a multicycle path. ``clk_core`` to ``clk_half`` is a fixed
phase relation and no crossing.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode`` is 1 and
every clock multiplexer (``u_smp_clk_mux``, ``u_spi_clk_mux``, ``u_half_clk_mux``)
selects ``clk_core``. While ``test_mode`` is 1 every asynchronous reset is held
inactive, and ``sb_clk`` is held low by a NOR gate after ``u_half_clk_mux``
(``u_sb_clk_hold``), through which the ``sb_clk`` generated clock is traced in ``func``.
The shift-mode constraints set only ``test_mode`` by case analysis and leave ``scan_en``
free, so shift and capture cycles are both timed at 25 MHz.

Every unit has its own clock gate (``sg13g2_slgcp_1`` behind ``brx_clk_gate``, test
enable on ``scan_en``). The enable covers every register update of the unit, so a
register that must change never sits behind a closed gate. Memories and their output
registers may stay on the ungated clock. Two units differ:

- ``spi_regs`` has 34 gates: one for the register bank and the frame handover, one for
  each carrier-table word (the gate replaces the word's 24-bit load multiplexer), and one
  for the status bits and counters. Each gate is also open while the core reset is
  asserted, so that its flops take their reset values even when the clock starts with
  the reset already low. The ``irq`` flop and the ``spi_sck`` domain are not gated.
- ``sb_tx`` gates only its ``clk_core`` side (the FIFO write pointer, the storage and the
  sent-record events). Its ``clk_half`` side runs on the ungated ``clk_half``.


Resets
======

``rst_n`` asserts asynchronously in every domain. Each domain releases it through its
own ``brx_rst_sync``, two flops with asynchronous assertion and synchronous release. The
synchronizer's output is also gated by ``rst_n`` itself, so a domain's reset lasts as long
as ``rst_n`` whatever state the two flops power up in. While ``test_mode`` is 1 the
output is held inactive. The resets are released in this order:

================  ======================================  ===============================================
Reset             Synchronizer clock and input            Released
================  ======================================  ===============================================
``rst_core_n``    ``clk_core``, ``rst_n``                 second ``clk_core`` edge after ``rst_n`` rises
``rst_half_n``    ``clk_core``, ``rst_core_n``            second ``clk_core`` edge after ``rst_core_n``
``rst_smp_n``     ``smp_clk``, ``rst_n``                  second ``smp_clk`` edge after ``rst_n`` rises
``rst_spi_n``     ``spi_sck``, ``rst_n``                  second ``spi_sck`` edge, inside the first frame
================  ======================================  ===============================================

The ``clk_half`` divider is reset by ``rst_core_n``, so ``clk_half`` and ``sb_clk`` stand
at 0 until the core domain is released and rise on the next ``clk_core`` edge. Because
``clk_half`` stops during the reset, the half-rate reset is synchronized on ``clk_core``
from the core reset. Its release then comes after the first ``clk_half`` edge, and that
edge clears the half-rate flops even where no reset edge reached them.

The gating by ``rst_n`` leaves a combinational path from the ``rst_n`` pad through both
synchronizers' outputs to ``sb_valid``, which ``sb_tx`` forces low with ``rst_half_n``.
That path misses the east port's output window (the design review, "Reset reaches
``sb_valid`` combinationally").

The SPI shift register and bit counter are reset asynchronously while ``spi_cs_n`` is
high, and also while the core domain is in reset, so that they see a clear even when
``spi_cs_n`` has been high since power-up. The held frame and its handshake toggle are
in the ``spi_sck`` domain and are reset by that domain's synchronizer. For three
``clk_core`` cycles after its release the core side only copies the frame toggle into
its acknowledge, so a toggle that kept its power-up state is not taken for a frame.

The soft datapath reset is the level bit ``CTRL.soft_reset``. While it is 1 the
following are held in reset: the delay-line write indices, the per-carrier sequence
trackers, the detector stale flags (held set), the scheduler and symbol queue, the
estimator, the carrier pipeline, the output FIFO and both sides of the input FIFO. The
scheduler's part includes the backlog store's pointers, write buffer and read pipeline. The
``smp_clk`` side sees the bit through a ``brx_sync``. Registers, counters and the
carrier table keep their values.

SRAM contents are never cleared by any reset. The soft reset clears the delay line's
write indices and sequence trackers but not its words, so every carrier's buffer still
holds samples from before the reset. The detector's count keeps those samples out of
every burst (section Unique-word detector).

The soft reset clears the half-rate side of the output FIFO too. A record whose first
beat has gone out when the reset takes effect is cut after that beat, and a record not
yet started is lost. ``sb_tx`` counts a record by a toggle that flips when its second
beat is sent, and the soft reset leaves that toggle alone, so a record finished just
before the reset is still counted and a cut one is not.

=================  ============================  ==========================  =============================
Reset              Clears                        Minimum length              Refuses transfers
=================  ============================  ==========================  =============================
``rst_n``          every flop in every domain    200 ns                      sample port (words dropped,
                                                                             not counted), SPI (``spi_cs_n``
                                                                             must stay high), no records
``soft_reset``     datapath listed above         32 ``clk_core`` cycles and  sample port (words dropped,
                                                 8 ``smp_clk`` cycles, with  not counted), no records
                                                 ``smp_clk`` running
``spi_cs_n`` high  SPI shift logic               200 ns between frames       a frame shorter than 40 bits
=================  ============================  ==========================  =============================

The minimum lengths come from what each reset must clear:

- ``rst_n`` at 200 ns spans 8 cycles of ``smp_clk`` (160 ns), the slowest clock that
  runs during a reset, and 24 cycles of ``clk_core``. Every domain is therefore held for
  several of its own cycles, long enough for the reset synchronizers and the
  ``clk_half`` divider to settle before release. ``spi_cs_n`` must be high during
  ``rst_n`` and for 200 ns after it, so that the first frame starts after the core
  domain is out of reset.
- ``soft_reset`` at 32 ``clk_core`` cycles covers the carrier pipeline's 24-cycle
  loop budget plus the output FIFO's last write. 8 ``smp_clk`` cycles cover the two
  synchronizer flops and the capture and assembly registers in front of the FIFO. The bit is set and cleared
  by two SPI frames, which are at least 4.2 us apart (40 bits at 100 ns plus 200 ns of
  chip-select high time), so the minimum is always met when ``smp_clk`` runs.

Both resets mark every detector word stale (one flop per carrier and sample phase).
A stale word is written cleared instead of being updated, and a carrier matches only
from the 35th sample of the detecting phase since the reset, so neither the SRAMs'
power-up contents nor samples from before a soft reset reach an output.


Crossings
=========

================================  =================================================================
Crossing                          Mechanism
================================  =================================================================
``smp_clk`` to ``clk_core``       16-word asynchronous FIFO with Gray pointers through ``brx_sync``
``clk_core`` to ``smp_clk``       FIFO read pointer (Gray), and ``soft_reset`` through ``brx_sync``
``spi_sck`` to ``clk_core``       frame-done toggle through ``brx_sync``, frame held stable until
                                  the core acknowledges it
``clk_core`` to ``spi_sck``       acknowledge toggle through ``brx_sync``, read data held stable
                                  and used only after the acknowledge has come back
``clk_core`` to ``clk_half``      related clocks, fixed phase, no synchronizer
================================  =================================================================

A read returns its data in the following frame, because the 50 ns of turnaround inside
a frame cannot hold a synchronizer. Every crossing path is bounded by one core period
(8.333 ns) so that the bits of a Gray pointer stay within one destination cycle of each
other.


Units
=====

The plan's cell estimates are kept beside the figures of the trial synthesis. The trial
figures come from the flow's hierarchical synthesis of the chip (``make synth-units``) at
commit ``c769cb0``, slow library, which keeps each unit apart and charges each SRAM
wrapper, clock gate and synchronizer to the unit that holds it. Buffers and pads are not
counted.

============  =====================================================  ==========  ======  ======  =========
Module        Job                                                    Memories    Plan    Trial   Trial um2
============  =====================================================  ==========  ======  ======  =========
``smp_rx``    DDR capture, word assembly, input FIFO, drop flag                  1,200   2,444   39,296
``dly_line``  circular buffers, pair and estimator reads, sequences  DL0 to DL3  1,800   2,849   51,232
``uw_det``    differential decisions and 31-dibit sliding match      ST2, ST3    2,500   3,408   43,787
``uw_est``    frequency, phase and timing from the unique word                   4,500   9,919   117,505
``sched``     burst state per carrier, symbol queue, issue                       1,500   20,966  322,910
``farrow``    cubic Farrow interpolator                                          4,000   7,716   87,065
``nco_rot``   NCO and complex derotator                                          3,500   4,836   48,824
``eq_lms``    six-tap T/2 FIR and delayed LMS in two lanes           TAP, EQD    6,500   8,446   101,163
``loops``     decisions, phase and timing detectors, loop filters    ST0, ST1    2,500   4,850   73,635
``demap``     two 4-bit LLRs per symbol                                          400     1,201   13,726
``sb_tx``     output FIFO, two-beat records, scan-out multiplexers               700     556     9,564
``spi_regs``  SPI slave, registers, carrier table, status, ``irq``               2,400   3,153   75,495
wrappers      SRAMs, clock gates, synchronizers, clock multiplexers              500
top           clock and reset unit                                                       22      590
total                                                                            32,000  70,366  984,793
============  =====================================================  ==========  ======  ======  =========

The trial synthesis came out at 2.2 times the plan. Most of the excess is in three units:

- ``sched`` holds the 16-entry symbol queue in flops, 98 bits an entry with the five
  samples that the second review's look-ahead fix moved into it, the age-ordered slot list
  and the issue pick over it, and about 50 bits of burst state for each of the 32 carriers
  with the multiplexers that read and write them by carrier number. It has 3,520 flops.
- ``uw_est`` keeps four complex correlation sums of up to 22 bits a part, a 24-bit
  CORDIC and the timing division, at more than twice the plan.
- ``farrow``, ``nco_rot`` and ``eq_lms`` are 30 to 95% above the plan.

We keep L = 2. A synthesis of ``eq_lms`` alone with Yosys and the slow library gives
7,545 cells at L = 2 and 5,349 at L = 1, so one lane would save about 2,200 cells of the
38,000 by which the chip exceeds the plan, and would halve the throughput to 10 Msym/s.
Neither lane count brings the chip near the 33,000 cells first estimated for it. The
floorplan is sized from the trial figures (section Floorplan), and the design review
records the overrun.


Sample path
===========

The sample word, its DDR timing and the ``seq`` field are given in the interface
document, section Sample port. An even sample sits on the nominal symbol instant and the
odd sample half a symbol later. A pair (one symbol) is an even sample followed by the
same carrier's odd sample.

Input FIFO
----------

The FIFO holds 16 words of 25 bits (the 24-bit sample word and a gap bit). The write
side runs on the rising edge of ``smp_clk``, after the falling-edge half has been
captured. When the FIFO is full the word is dropped and the next word written carries
gap = 1. On the core side a word with gap = 1 counts one drop event (``DROPS`` and
``STATUS.overflow``).

The core takes at most one word every 2 cycles, on a fixed two-cycle grid, because the
detector needs a read and a write of ST2 and ST3 for every sample. Whether a pair is
queued is only known two cycles after its word is taken, so the core takes no even sample
while the symbol queue and the pairs being read for it hold more than 14 entries. The
even word taken two cycles earlier may not be counted yet, so the 16 entries can fill but
never overflow. Odd samples are always taken, but a waiting even word holds the words
behind it in the FIFO.

Sequence tracking
-----------------

Each carrier has an expected ``seq`` (2 bits and a valid bit) in ``clk_core`` flops,
cleared by both resets. The first sample of a carrier after a reset sets it. After every
sample the expected value becomes ``seq + 1``. A sample whose ``seq`` differs from the
expected value is a pairing loss for its carrier (see Burst ends and errors). The sample
itself is still written and seen by the detector, with the detector words marked stale
first.

Delay line
----------

Carrier ``c`` lives in bank ``c[4:3]`` (``u_dl0`` to ``u_dl3``) at word address
``{c[2:0], widx[5:0]}``. A word is ``{even[31:16], odd[15:0]}`` and a sample is
``{I[7:0], Q[7:0]}``. The write index ``widx`` of every carrier is a 6-bit flop, set to 0
by both resets.

A sample reaches the scheduler (the arrival) three cycles after its word is taken from
the FIFO, and the scheduler answers in the same cycle whether the pair is queued. Counted
from the arrival, an even sample of carrier ``c`` whose pair is queued does this:

=====  ======================================  =====================================
Cycle  Port A                                  Port B
=====  ======================================  =====================================
1      read word ``widx`` (pair ``n``)         read word ``widx+2`` (pair ``n+2``)
2      read word ``widx+1`` (pair ``n+1``)
4                                              write the even half of word ``widx``
=====  ======================================  =====================================

Pair ``n+64`` is the arriving one, so the word read as ``widx`` holds the pair from 128
samples earlier. Word addresses are modulo 64 within the carrier. Port B reads only in
the odd cycles of the two-cycle grid and writes only in the even ones, so its read never
meets a write. An odd sample writes the odd half of word ``widx`` on port B in cycle 4
and increments ``widx``. The byte mask selects the half.

The queue entry is formed in cycle 4 and carries five samples, ``x0`` to ``x4``: the even
and odd samples of pair ``n``, of pair ``n+1``, and the even sample of pair ``n+2``.
Nothing is read from the delay line at issue time, so a pair that waits in the queue
cannot lose its look-ahead to a newer write. The read of word ``widx`` comes three cycles
before the write of its even half.

Port A also serves the estimator in cycles that the pair reads leave free, and the pair
reads have priority. An estimator read is not granted in a cycle in which port B writes
the same word, because the two ports must not meet on one word in one cycle. This case
arises for a detection on the odd phase, whose last estimator word is the one that the
carrier's next odd sample completes. The estimator then waits one cycle.

A queued even sample holds its bank's port A for the two cycles of one grid step, so
queued even samples of one bank can follow each other at the core's full rate. Every
SRAM output is registered next to the macro pins.


Unique-word detector
====================

The detector works on every accepted sample, undelayed. ST2 and ST3 hold one word per
carrier and sample phase at address ``{c[4:0], phase}``:

- ST2: ``hist[61:0]`` (dibit history, newest dibit in ``[1:0]``) and 2 unused bits.
- ST3: ``{prev_I[7:0], prev_Q[7:0], cnt[5:0]}`` followed by 42 unused bits.
  ``prev`` is the same carrier's sample one symbol earlier at this phase, and ``cnt``
  counts samples of this phase since the reset or the last pairing loss, saturating at 35.

Unused bits are written 0. Both words of a sample are read in the cycle the sample is
offered, the result is formed two cycles later and written back in the cycle after
that. Samples come an even number of cycles apart, at least two, so the write never
meets the next sample's read. For a sample ``x`` of carrier ``c`` at phase ``p``:

.. code-block:: text

   if stale(c, p):
       hist' = 0;  prev' = x;  cnt' = 1;  stale(c, p) = 0      no dibit, no match
   else:
       re = xI*pI + xQ*pQ                 x current sample, p = prev
       im = xQ*pI - xI*pQ
       dibit = {im < 0, re < 0}
       hist' = {hist[59:0], dibit}
       prev' = x
       cnt'  = min(cnt + 1, 35)
       match = (cnt' == 35) and popcount(hist' ^ UW_PATTERN) <= UW_THRESH
               and armed(c)

``armed(c)`` includes ``CTRL.run``, the carrier table's enable bit and the scheduler's own
arming. A match is a detection event ``(c, p)`` to the scheduler. A sample that comes with
a pairing loss is handled as stale, and it also marks the carrier's other phase stale.

The dibit is the differential phase between symbols: 00 is +pi/4, 01 is +3pi/4, 11 is
-3pi/4 and 10 is -pi/4. ``UW_PATTERN`` holds the unique word's 31 differential dibits.
Dibit ``u_k``, between unique-word symbols ``k-1`` and ``k`` (``k`` = 1 to 31), sits at bits
``[2(31-k)+1 : 2(31-k)]``, so ``u_31`` is the newest and ``u_1`` the oldest.

A match needs 35 samples of the detecting phase since the reset or the pairing loss.
The burst then uses the 34 pairs from the pre-roll start ``s = n_end - 33`` to the
detecting pair ``n_end``, and the estimator reads pairs up to ``n_end - 32 + p``. When the
carrier's first sample after the reset is odd, its first pair has an even half from
before the reset. For an odd detection the 35 odd samples put ``n_end`` at pair 34 or
later, so ``s`` is at least pair 1 and that half is never used. For an even detection
``s`` is at least pair 2. A count of 34 would have let an odd detection use pair 0
(the design review, "First sample after a reset is odd").


Scheduler and symbol queue
==========================

The scheduler keeps, per carrier in ``clk_core`` flops: armed, a pending detection and
its phase, a count of even arrivals since the detection, estimate requested and done,
whether the estimate moves the burst, ``Lb`` and the period class latched at detection,
the burst pairs still to read, the readout step and index, the late flag, the cut and
kill flags, and the scoreboard bit.

Burst timeline
--------------

Pairs are numbered per carrier. A detection at pair ``n_end`` (the pair that holds the
detecting sample) sets the timeline below, which counts the carrier's even arrivals
after the detection. ``Lb`` counts the burst's symbols including the 32 unique-word
symbols. ``d`` is 1 when the estimate moves the burst one pair later (section Seed) and
is done before the 31st arrival, and 0 otherwise.

==========================================  ====================================================================
Even arrival after the detection            Action
==========================================  ====================================================================
none (the detection, phase ``p``)           armed clears, ``Lb`` and the period are latched from the table
1st (pair ``n_end + 1``)                    estimate request posted: base pair ``b = n_end - 32 + p``,
                                            phase ``p``
``(31 + d)``\ th                            that arrival's pair read, pair ``s = n_end - 33 + d``, is queued
                                            with seed and hold, index 254
``(32 + d)``\ th                            pair ``s + 1`` is queued with hold, index 255
``(33 + d)``\ th to ``(Lb + 32 + d)``\ th   the burst's pairs, index 0 upward, first on the first (unique-word
                                            symbol 0, pair ``n_end - 31 + d``), last on the last
``(Lb + 2 + d)``\ th                        armed sets again, with 31 burst pairs left to queue, this
                                            arrival's included
==========================================  ====================================================================

The re-arm point is chosen so that a new detection can meet neither the pending
detection nor the read-out of the burst before it. With no sample lost, the re-arming
arrival is pair ``n_end + Lb + 2 + d``, and a match on that same sample already sees
armed = 1. A detection there or later queues its seed pair at its own 31st arrival or
later, at least one arrival after the burst's last pair. Detection therefore stays off
from a detection until 31 of its burst's pairs are left to queue. A carrier holds one
pending detection and one read-out, and neither is ever overwritten. A unique word in the
burst's own data, which the data may contain, comes before the re-arm and is ignored.

Nothing legal is lost by arming that late. The burst's symbols lie within 1.91 samples
after and 0.91 sample before the even samples of their pairs (section Timing range and
drift), and the next burst of the carrier starts at least 4 symbols of guard after the
last one. Its unique-word symbol 31 therefore lies at least 36 symbol periods after the
burst's last symbol, no earlier than 0.91 sample before the even sample of pair
``n_end + Lb + 4 + d``. The detector matches no earlier than 0.79 sample before the
symbol centre, so the next detection is at the odd sample of pair ``n_end + Lb + 3 + d``
or later, one pair after the re-arm.

Counting arrivals rather than comparing pair numbers means that a lost even sample
delays the re-arm by one pair instead of losing it. A pairing loss that drops a pending
detection re-arms the carrier at once, and the burst being read out then has at most 30
pairs left, so the rule holds there as well. Only burst pairs (the two pre-roll pairs and
the ``Lb`` burst pairs) are queued. Pairs of idle carriers are written to the delay line
and seen by the detector, but not queued.

The entry's index field is the burst symbol number modulo 256: 254 and 255 for the
pre-roll pairs, 0 for unique-word symbol 0.

Queue entry and issue
---------------------

An entry is ``{carrier[4:0], seed, hold, first, last, err, index[7:0], x0..x4 (5 x 16
bits)}``, 98 bits, and the queue has 16 entries. The entries stay in their slots, and a
list of slot numbers in arrival order closes up when an entry leaves.

Each carrier has a period class, latched at its detection from the ``period`` field of
the carrier table. The class is the octave of the symbol period in ``clk_core`` cycles:

=====  ===============  =======================
Class  Period (cycles)  Symbol rate (Msym/s)
=====  ===============  =======================
0      30 to 63         4 to 1.905
1      64 to 127        1.875 to 0.945
2      128 to 255       0.938 to 0.471
3      256 to 2,047     0.469 to 0.059
=====  ===============  =======================

An entry is eligible when it is the oldest entry of its carrier and its carrier has no
write-back in flight. At most one entry issues in any 6 cycles, so an issue may come in
any cycle at least 6 after the previous one. Among the eligible entries the oldest
overdue entry issues first (below). Without one, the entry of the lowest class issues,
and the oldest among equal classes. Each carrier's entries issue in their order. An
entry takes the class that its carrier holds when the entry is queued, so a write to
``period`` changes the order from the carrier's next detection.

Each place of the arrival-order list holds, besides the slot number, the entry's carrier
and class, a flag that marks the oldest entry of its carrier, a copy of its carrier's
busy flag and its age count. The pick reads only these, so its depth does not grow with the number of
carriers: the lowest class present among the eligible entries is found first, and the
oldest eligible entry of that class is found in groups of four places.

We judge an issue order by the issue opportunities that it loses. An opportunity is lost
when an issue is allowed and the queue holds entries but none of them is eligible.
Issues are at least 6 cycles apart, and a carrier is free again 20 or 21 cycles after
its issue, so at most three carriers are busy at once. An opportunity is therefore lost
only when every queued entry belongs to one of the last three carriers issued. Between
lost opportunities the issue runs at 20 Msym/s, so the backlog is at most the entries
queued at the last lost opportunity above that of an issue that never idles, which
section Queue and input FIFO derives. The order is sufficient when few entries are
queued whenever an opportunity is lost.

With oldest-first issue that number has no bound. Three 4 Msym/s carriers among sixteen
at 500 ksym/s on one sample instant wait behind the sixteen slow entries, 96 cycles or
more than three of their periods, and are then left alone in the queue with a backlog
that they drain in three slots of four, while the fourth is lost (the design review,
"Issue order with aligned slow carriers").

While no entry is overdue, the class rule guarantees that an entry waits only for the
issue under way, for its own carrier's write-back, and for entries of a lower class or
older entries of its own class. The issue under way delays an entry by 7 cycles at most
from its arrival, because the candidate is chosen a cycle ahead. For ``m`` carriers of one period in class 0, with
``m`` at most 4, beside any traffic of higher classes and at nominal sample times, this
gives:

- A fast entry whose carrier is free issues within ``7 + 6(m - 1)`` cycles of its
  arrival, 19 cycles for three carriers, because at most one older entry of each other
  fast carrier can be ahead of it.
- A fast entry whose carrier is still busy follows an entry of its carrier that waited
  ``w`` cycles with ``w + 21 > P``, where ``P`` is the period. It becomes eligible
  ``w + 21 - P`` cycles after its arrival. The three opportunities of its carrier's busy
  window have gone to the other fast carriers' older entries, so it issues within
  ``w + 26 - P`` cycles, less than ``w`` because ``P`` is at least 30.
- No fast entry therefore waits longer than ``7 + 6(m - 1)``, 25 cycles at most, which is
  less than one period. Each fast carrier holds at most one entry, and the slots that
  the fast carriers leave (2 of every 5 for three carriers at 4 Msym/s) go to entries of
  higher classes whenever one is queued.

An opportunity is then lost only when no entry of a higher class is queued, with at most
``m`` fast entries in the queue. With all carriers in class 0 the rule is oldest first,
and the workload case (five carriers at 4 Msym/s) fills every slot. Within a class the
periods differ by less than a factor of two and the entries are served oldest first, as
the frozen RTL served all of them. Until it is overdue, an entry is passed by one of a
higher class only when that one is overdue.

The higher classes share what the lower ones leave, and at full load the highest class
present can be passed for more than one of its own periods, so one of its carriers
briefly holds two entries, which issue at least 20 cycles apart. Under a full load that
lasts, such as five carriers at 4 Msym/s, the class rule alone would pass the slower
entries for as long as the load lasts. Each place of the arrival-order list therefore
counts the ticks of a free-running 64-cycle count while its entry waits, and an entry
is overdue after 8 ticks, 449 to 512 cycles after it reached the queue. The oldest
eligible overdue entry issues ahead of the class rule.

Every entry ahead of an overdue one in arrival order is overdue too. From then on the
entry waits only for those older entries, at most 15, and for its carrier's
write-backs: 22 cycles for a write-back in flight, 22 for each older entry of its own
carrier and 7 for each other. An entry therefore leaves the queue less than 900 cycles
(7.5 us) after it reached it, at any load and mix of rates. The rule takes no
opportunity that the class rule would have used, because it only chooses among
eligible entries. The slower entries that it moves ahead leave the queue with more
carriers in it, and none of the runs below comes near the limit. The runs that show the
rule at work are these, with waits from the case generator's issue model:

===========  ================================================  =========================
Case         Traffic                                           Longest wait (cycles)
===========  ================================================  =========================
one_group    three carriers at 4 Msym/s, sixteen at 500        5 (4 Msym/s, period 30)
             ksym/s on one sample instant, 20 Msym/s
three_fast   the same, slow carriers in four groups            5 (4 Msym/s, period 30)
octave_edge  three at 4 Msym/s, periods 63 and 65, 127 and     40 (period 65),
             129, 255 and 257, 19.97 Msym/s                    93 (period 129),
                                                               258 (period 257)
queue_wait   eighteen at 1 Msym/s on one sample instant and    69 (period 64)
             one at 1.875 Msym/s, both in class 1
===========  ================================================  =========================

A carrier is busy from its issue until the pipeline reports its state write-back. The
rule is that a carrier issued in cycle ``t`` may issue again in cycle ``t + 24``, so its
write-back must land before that issue's state read, and four issue slots fit in the
loop. The pipeline reports the write-back 19 cycles after the issue, or 20 when it meets
another issue's state read (section Stages and the recursion). The scheduler sees the
report in the cycle it comes and chooses the carrier's next entry then, so the carrier
can issue again 21 or 22 cycles after its previous issue. A kill reported with the
write-back therefore always reaches the scheduler before the carrier's next entry can
issue.

An entry of a carrier whose kill flag is set never enters the pipeline. It is removed in
any cycle without using an issue slot. The carrier's next entry with seed = 1 issues
and clears the flag. Seed entries (section Backlog store) are never removed by the flag
and neither set nor clear it. The flag is set by a kill in the write-back and by the
issue of an entry with last = 1, so the rest of a burst that a pairing loss has cut
short is dropped as well.

Backlog store
-------------

Pairs reach the queue as they leave the delay line, each carrier 64 of its own symbol
periods after they arrived. When slower bursts end just before faster ones take up a full
load, the slower bursts' last pairs come on top of that load, and the issue has no
capacity beyond it. The queue therefore overflows into a backlog store of 2,048 entries
in two single-port SRAMs side by side (``sym_store``, ``u_bs0`` for bits 63 to 0 and
``u_bs1`` for bits 127 to 64), which holds the backlog until the load falls below the
issue rate (section Queue and input FIFO).

The store is a FIFO behind the queue. An entry goes into the queue while the store is
empty and the queue has room. Otherwise it goes into the store, and every later entry
follows it through the store until the store is empty again, so each carrier keeps its
order. Whenever the queue has room and the store's head register holds an entry, the
entry moves into the queue. The issue rule of the queue is unchanged at every depth of
the store (design review, row S-1). The core takes an even sample while the store has
room for 6 more entries, which covers the pairs already taken from the input FIFO, one
parked entry and a seed.

The SRAMs' read access is 9.0 ns at the slow corner, more than the clock period. A read
is captured in the read register at the second clock edge after it, and the cycle after
a read starts no access. The constraints time that path over two cycles, and an
assertion in ``sym_store`` holds the logic to it. Writes go first. Two write registers
hold the entries in the order they came, and a read starts only with both empty, so
that no entry waits long and none is lost. A head register behind the read register
lets the queue take the oldest entry without waiting for a read.

The estimator's seed is an entry of its carrier in the same stream: ``{1, carrier,
phase_seed, freq_seed, mu_seed, 0...}``, 99 bits like a pair entry, whose bit 98 is 0.
When a seed and a pair come in one cycle, the seed goes first and the pair follows from
a parking register. A seed entry never issues. When it is the oldest entry of its
carrier, the scheduler writes it into word 1 of ST0 and ST1 in a free cycle of their
port and removes it, and the carrier's later entries wait behind it until then. A
burst's seed pair can wait in the store while the same carrier's next estimate ends,
since the carrier re-arms when 31 of the burst's pairs are left to queue. Written in the
carrier's order, the next seed reaches word 1 only after the seed pair before it has
issued (design review, row S-3).

The store is clocked only while it holds entries or takes one. Its entries have no
power-up meaning: both resets empty it by its pointers.

Estimator service
-----------------

The estimator takes one request at a time. A sweep visits one carrier per cycle and keeps
the pending request with the least time left, taken as the pairs left before the seed
pair is queued (31 minus the even arrivals so far) times the carrier table's current
symbol period. Among equal keys the lower carrier number wins. When the estimator is free
it starts the request that the last full sweep chose. A sweep takes 32 cycles and starts
again at every start, so a request is seen at most about 65 cycles after it is posted.
The sweep uses the table's period rather than the latched one, so a write to the
carrier's period during a pending detection changes the order in which estimates are
served but nothing else.

An estimate that is not done at the 31st even arrival after the detection is late. The
seed pair ``s = n_end - 33`` is then queued at that arrival (``d`` = 0), ``LATE_SEED``
increments, ``STATUS.late_seed`` sets and every record of that burst carries err = 1. A
seed written in the cycle of that arrival still counts as in time, unless it moves the
burst, because the burst has already been placed without the move. A late burst runs on
whatever word 1 of ST0 and ST1 holds, and the estimate still in service writes its seed
there later.


Estimator
=========

The estimator reads pairs ``b`` to ``b+32`` from the delay line in any order and works
only with exact integer sums. It takes ``UW_PATTERN`` once, as the estimate starts, and
uses that copy throughout. For ``k`` = 0 to 31 it takes the unique-word symbol ``z_k``,
its early neighbour ``e_k`` half a symbol before and its late neighbour ``l_k`` half a
symbol after:

=======  =============================  ==================  =====================
Phase    ``z_k``                        ``e_k``             ``l_k``
=======  =============================  ==================  =====================
p = 0    even sample of pair b+1+k      odd of pair b+k     odd of pair b+1+k
p = 1    odd sample of pair b+k         even of pair b+k    even of pair b+1+k
=======  =============================  ==================  =====================

The known unique word is described by its dibits ``u_k`` (``k`` = 1 to 31) from
``UW_PATTERN``, by ``U_k`` = 1+j, -1+j, -1-j, 1-j for ``u_k`` = 00, 01, 11, 10, and by
the absolute phase index ``m_0 = 1``, ``m_k = (m_(k-1) + delta(u_k)) mod 8`` with
delta = 1, 3, 5, 7 for 00, 01, 11, 10.

.. code-block:: text

   Rp = sum k=1..31 of  (z_k * conj(z_(k-1))) * conj(U_k)
   Re = sum k=1..31 of  (e_k * conj(e_(k-1))) * conj(U_k)
   Rl = sum k=1..31 of  (l_k * conj(l_(k-1))) * conj(U_k)
   P  = sum k=0..31 of  rot(z_k, m_k)

   rot(z, m) = z * (-j)^(m/2)                 m even
             = z * (-j)^((m-1)/2) * (1 - j)   m odd

Multiplication by ``conj(U_k)``, by ``-j`` and by ``1 - j`` is done with exact additions
and subtractions. Each part of Rp, Re and Rl fits in 22 bits signed and each part of P in
15 bits.

CORDIC
------

One vectoring routine serves four times, on two engines side by side: the first vectors
``Rp`` and then ``P``, and the second, which keeps no angle, ``Re`` and then ``Rl``. Its
input is ``(Rp >>> 4)``, ``(Re >>> 4)``, ``(Rl >>> 4)`` (arithmetic shifts of each part)
or ``P`` as it is, each part held in 22 bits signed. ``x`` and ``y`` are 24 bits signed inside.

.. code-block:: text

   if x < 0:  x, y, a = -x, -y, 32768       else a = 0
   for i = 0 .. 13:
       if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + T[i]
       else:       x, y, a = x - (y >>> i), y + (x >>> i), a - T[i]
   angle = a mod 65536          units of 2 pi / 65536
   magnitude = x                with the CORDIC gain, not scaled

   T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
       (round(atan(2^-i) * 65536 / (2 pi)))

Seed
----

.. code-block:: text

   w  = angle(Rp) as signed 16 bits          frequency per symbol
   th = angle(P)
   num = |Rl| - |Re|
   den = |Rp| - min(|Re|, |Rl|)
   q   = min(255, (|num| << 7) / den)        division truncating
   q'  = q                                    if q <= 128
       = 128 + ((q - 128) >> 1)               otherwise
   t   = 0                                    if den <= 0
       = sign(num) * q'                       otherwise
   mu_raw = 256 p + t                         units of 1/256 sample
   moved  = (mu_raw >= 384)
   mu_seed    = mu_raw - 512 if moved, else mu_raw
   phase_seed = (th - ((35 w) >>> 1) - 16384) mod 65536
   freq_seed  = w

``|R|`` is the CORDIC magnitude. The phase seed takes ``th``, the carrier phase at the
middle of the unique word (symbol 15.5), back by 17.5 symbols of frequency to the first
pre-roll symbol, and subtracts the two pi/4 steps (16384 in all) that the NCO adds over
the pre-roll.

``t`` measures the symbol centre from the detecting sample. The ratio ``num / den`` is
about linear up to half a sample (q = 128) and flattens beyond it, where a ratio of 2
stands for about 0.75 sample, so the part of ``q`` above 128 counts half. ``t`` lies in
[-191, 191]. A centre 1.5 samples or more after the detecting pair's even sample
(``mu_raw`` of 384 or more, only for p = 1) belongs to the next pair: the seed is taken
relative to that pair and the scheduler starts the burst one pair later (section Burst
timeline). ``mu_seed`` lies in [-191, 383], about [-0.75, 1.5) samples, and for a clean
burst in [-0.5, 1.5) (section Timing range and drift).

The seed goes to the scheduler as an entry of its carrier (section Backlog store), which
writes it into word 1 of ST0 and ST1: ``phi = phase_seed``, ``F = freq_seed``,
``mu = mu_seed << 8``, ``M = 0``, and all of ST1 zero. The estimate is done when the
scheduler takes the entry.

Cycle budget
------------

The estimator asks for one delay-line word every second cycle and is granted it when
port A of the bank is free. With port A free, an estimate runs as below, counted from the
cycle in which the scheduler decides to start it:

=============================================================  ==========
Step                                                           Cycles
=============================================================  ==========
start reaches the estimator                                    1
33 word reads granted, one every second cycle                  2 to 66
last word registered, its products reach the sums              67 to 72
two pairs of CORDIC vectorings of 15 steps                     73 to 102
timing division                                                103 to 114
seed formed                                                    115
seed taken by the scheduler as an entry                        116
done seen by the scheduler                                     117
=============================================================  ==========

The timing division needs the late magnitude from the second pair, so it follows the
vectorings. Its first step gives the quotient's top bit, or saturates the quotient, so
the 8-bit quotient takes as long as 7 bits would. When port A is free only every second
cycle, in the other phase, every grant comes one cycle later and the estimate takes
118 cycles. The scheduler takes the seed in that cycle while the store has room.
The next estimate can start in the cycle after the done, so one estimate holds the
estimator for at most 121 cycles. A pair read holds its bank's port A for two cycles,
and each queued pair of the estimator's bank that comes during the reads can delay the
estimate by up to 2 cycles more.

Seed deadline
-------------

The request is posted at pair ``n_end + 1``. The seed pair ``s = n_end - 33`` is queued
when pair ``s + 64 = n_end + 31`` arrives, 30 pairs later, unless the estimate is done by
then and moves the burst. The deadline is therefore ``30 P`` cycles: 900 cycles for a
4 Msym/s carrier (P = 30). A sample arrives up to one sample interval after its nominal
instant and never before it, so the request can come 15 cycles late while the seed pair
comes on time, and a full input FIFO at the request takes up to about 40 cycles more.

Because the offered load is at most 20 Msym/s, at most five 4 Msym/s carriers burst at
once. A 4 Msym/s request waits for the estimate in service and for the other fast
requests with less time left, then runs its own. Each pair read in the estimator's bank
during its reads delays it by up to 2 cycles. With five fast carriers in one bank and
their previous bursts still read out, that is one pair every 6 cycles and about
35 cycles per estimate. Two rules of the traffic statement (interface document, section
Traffic) bound the rest:

- At most two carriers faster than 2 Msym/s share a delay-line bank, so their pair reads
  come at most two in 30 cycles and an estimate takes 132 cycles at most.
- While carriers faster than 2 Msym/s offer more than 16 Msym/s, no other carrier's
  unique word ends in the 50 us before one of their bursts starts. The estimator is then
  idle when their requests come, because 31 other requests take at most 34.1 us and a
  request is posted at most 15.6 us after its unique word, while a fast request comes
  8.75 us after its burst starts.

=================================================================================  ===========
Case                                                                               Cycles
=================================================================================  ===========
five fast requests on an idle estimator, seen by the dispatch within 65 cycles     725 at most
four fast requests behind an estimate that ends within 65 cycles and a slower one  725 at most
that the dispatch chose before it saw them
either, with jitter (15) and input FIFO latency (40)                               780 at most
=================================================================================  ===========

That leaves 120 of the 900 cycles with every term at its worst. A sixth estimate in the
chain, or five fast carriers in one bank, would cost about as much again, and those are
the cases that the two rules exclude. Run seed_bound has five 4 Msym/s carriers in three
banks at the clear start of 50 us, with back-to-back bursts, and no seed is late. Run
seed_late goes beyond both rules, and its late seed is counted and flagged. Slower
carriers have proportionally later deadlines.

The delay-line words that the estimator reads are safe for the whole deadline. Pair
``b`` is overwritten when pair ``b + 64`` arrives, which is pair ``n_end + 32`` for p = 0
and ``n_end + 33`` for p = 1, after the deadline at pair ``n_end + 31``. The moved seed
pair ``n_end - 32`` is read at the arrival of pair ``n_end + 32``, so the burst keeps
its pre-roll.


Carrier pipeline
================

State words
-----------

ST0 and ST1 hold two 64-bit words per carrier at address ``{c[4:0], word}``. Word 0 is
the live state and word 1 the seed. An issue with the seed flag loads word 1, every other
issue word 0, and the write-back always goes to word 0, so a seed can never be
overwritten by a live update.

=====  ==========================================================================
Word   Fields from bit 63 down
=====  ==========================================================================
ST0    ``phi[15:0]`` NCO phase (2 pi / 65536), ``F[15:0]`` frequency per symbol
       (same units, signed), ``mu[17:0]`` timing (signed Q2.16 samples),
       ``M[13:0]`` timing drift per symbol (signed, 2^-16 sample)
ST1    ``h2I, h2Q, h1I, h1Q`` (8 bits each, raw samples -2 and -1), ``eI[11:0]``,
       ``eQ[11:0]`` (last LMS error), ``dI, dQ`` (previous decision signs, 1 is
       negative), ``ptr[1:0]``, 4 zero bits
=====  ==========================================================================

TAP (``u_tap``) holds the taps ``W_0`` to ``W_5`` at address ``{c[4:0], i[2:0]}``, each
``{W_I[15:0], W_Q[15:0]}`` in Q2.14 (16384 is 1.0). Words 6 and 7 of each carrier are
unused. EQD (``u_eqd``) holds the last four symbols' T/2 samples at address
``{c[4:0], slot[2:0]}``, each ``{I[7:0], Q[7:0]}``, symbol ``k``'s ``u0`` in slot
``{ptr, 0}`` and its ``u1`` in slot ``{ptr, 1}``.

Per-symbol algorithm
--------------------

Every symbol of carrier ``c`` uses the samples ``x_-2`` to ``x_4``: ``x_-2`` and ``x_-1``
from ST1 (``h2``, ``h1``), ``x_0`` to ``x_4`` from the queue entry. Shifts written
``>>>`` are arithmetic, that is, they round toward minus infinity. ``kp_ph``, ``ki_ph``,
``kp_tm`` and ``ki_tm`` are the four fields of ``LOOP_GAINS``. A symbol takes
``LOOP_GAINS`` in cycle 6 after its issue, ``LMS_STEP`` in cycle 8 and ``LLR_SCALE`` in
cycle 16, once each, and all of its steps use these copies. The steps are listed in
data order.

.. code-block:: text

   1. Farrow resampler (cubic Lagrange), for each output o in {0, 1},
      I and Q separately
        mu8  = mu >>> 8                         range [-256, 512)
        pos  = mu8 + 256 o
        base = pos >>> 8                        -1 .. 2
        f    = pos & 255
        xm1, x0, x1, x2 = x[base-1], x[base], x[base+1], x[base+2]
        t3 = -xm1 + 3 x0 - 3 x1 + x2
        t2 =  3 xm1 - 6 x0 + 3 x1
        t1 = -2 xm1 - 3 x0 + 6 x1 - x2
        a  = t2 + ((t3 f) >>> 8)
        b  = t1 + ((a f) >>> 8)
        y6 = 6 x0 + ((b f) >>> 8)
        y  = clamp((y6 * 171) >>> 8, -1024, 1023)        11 bits, Q8.2

   2. NCO and derotation
        ph(0) = phi
        ph(1) = (phi + (F >>> 1) + 4096) mod 65536
        idx = ph[15:6];  q = idx[9:8];  k = idx[7:0]
        S[k] = round(511 sin((k + 0.5) pi / 512)),  C[k] = S[255 - k],  k = 0..255
        (c, s) = (C, S), (-S, C), (-C, -S), (S, -C)   for q = 0, 1, 2, 3
        vI = (yI c + yQ s) >>> 9
        vQ = (yQ c - yI s) >>> 9
        u(o) = (sat8(vI >>> 2), sat8(vQ >>> 2))      8-bit T/2 sample
      u0 is the on-time sample of symbol k and u1 the sample half a symbol later.

   3. Equalizer and delayed LMS
        window   v0..v5  = u1(k), u0(k), u1(k-1), u0(k-1), u1(k-2), u0(k-2)
        previous v'0..v'5 = u1(k-1), u0(k-1), u1(k-2), u0(k-2), u1(k-3), u0(k-3)
        The samples of symbols k-1, k-2, k-3 come from EQD slots of ptr-1,
        ptr-2, ptr-3 (modulo 4).
        W_i = TAP words; on a seed issue W_1 = 16384 + 0j and the others 0
        z  = sum i=0..5 of W_i v_i                (complex, exact)
        zI = clamp(Re(z) >>> 12, -2048, 2047);  zQ likewise      12 bits, Q8.2
        e_prev = (eI, eQ) from ST1, or 0 on a hold symbol
        g_i = e_prev * conj(v'_i):  gI = eI v'I + eQ v'Q,  gQ = eQ v'I - eI v'Q
        W_i' = (sat16(W_iI - (gI >>> LMS_STEP)), sat16(W_iQ - (gQ >>> LMS_STEP)))
        The W_i' are written to TAP. The FIR of this symbol uses W_i.

   4. Decision, error and detectors
        dI = (zI < 0);  dQ = (zQ < 0)
        refI = dI ? -256 : 256;  refQ likewise
        eI = clamp(zI - refI, -2048, 2047);  eQ likewise
        sI = dI ? -1 : 1;  sQ = dQ ? -1 : 1
        ep = zQ sI - zI sQ                                  phase error
        et = v2I (v3I - v1I) + v2Q (v3Q - v1Q)              Gardner, on the window

   5. Loop filters
        F'   = clamp(F + ((ep << 4) >>> ki_ph), -32767, 32767)
        phi' = (phi + F' + ((ep << 4) >>> kp_ph) + 8192) mod 65536
        M'   = sat14(M + (et >>> ki_tm))
        mu'  = mu + M' + ((et << 8) >>> kp_tm)    not wrapped
        On a hold symbol: F' = F, M' = M, mu' = mu, phi' = (phi + F + 8192) mod 65536.
        mu' outside [-65536, 131072) ends the burst (Burst ends and errors).

   6. Demapper
        pI = dI_prev ? -1 : 1;  pQ = dQ_prev ? -1 : 1       from ST1
        qI = zI pI + zQ pQ;  qQ = zQ pI - zI pQ
        LLR0 = sat4(((qI - qQ) LLR_SCALE) >>> 10)           -8 .. 7
        LLR1 = sat4(((qI + qQ) LLR_SCALE) >>> 10)

   7. Write-back to word 0 (ST0 and ST1 are not written when mu' is out of range)
        ST0 = {phi', F', mu', M'}
        ST1 = {x_0, x_1 (as h2, h1), e (0 on a hold symbol), d, ptr + 1}
        EQD slot {ptr, 0} = u0, slot {ptr, 1} = u1

   8. Record, see Burst ends and errors for hold symbols
        {carrier, first, last, err, LLR0, LLR1, index}

``sat4``, ``sat8``, ``sat14`` and ``sat16`` clamp to the signed range of that many bits.
The +8192 (pi/4) per symbol takes out the pi/4 rotation of the modulation, so every
decision is made on the fixed grid at odd multiples of pi/4. Output 1 is derotated half
of the full step ``F + 8192`` after output 0, so the Gardner detector compares samples of
one frame. The next issue of the carrier is pair ``n+1``, whose samples -2 and -1 are this
pair's ``x_0`` and ``x_1``, which is why those two go into ST1.

Widths
------

The widths below hold every value that the inputs allow. They are derived from the
8-bit samples, the 16-bit taps and the register ranges.

==========================================  ==============  ============
Quantity                                    Range           Signed bits
==========================================  ==============  ============
Farrow ``t1``, ``t2``, ``a``                +-1,530         12
Farrow ``t3``                               +-1,020         11
Farrow ``b``                                +-1,722         12
Farrow ``y6``                               +-960           11
derotator sums before ``>>> 9``             +-2^20          21
FIR sum per part before ``>>> 12``          +-2^25          27
LMS gradient per part before the shift      +-2^19          21
``ep``                                      +-4,095         13
``et``                                      +-64,770        17
demapper ``qI``, ``qQ``                     +-4,095         13
demapper ``L`` times ``LLR_SCALE``          +-2^21          22
estimator Rp, Re, Rl per part               +-2,031,616     22
estimator P per part                        +-8,192         15
==========================================  ==============  ============

Stages and the recursion
------------------------

A carrier's next symbol must be resampled and derotated with phase and timing that
include the decision on its previous one. At 4 Msym/s that is 30 cycles from issue to
issue, state read and write-back included, and the scheduler allows 24 (section Queue
entry and issue). The pipeline writes the state back 19 cycles after the issue:

===============================================================  ===================
Step                                                             Cycle after issue
===============================================================  ===================
issue                                                            0
state read from ST0 and ST1                                      1
state registered and handed to the datapath                      3
Farrow outputs, half-symbol output first                         8 and 9
derotated T/2 samples ``u1`` and ``u0``                          10 and 11
``u1`` and ``u0`` registered as FIR operands in ``eq_lms``       11 and 12
timing error, then the timing loop filter                        13 and 14
equalizer output ``z``                                           16
decision, LMS error and phase error                              17
phase loop filter                                                18
state write-back to word 0                                       19
===============================================================  ===================

A write-back that meets the state read of another issue waits one cycle, to cycle 20.
At full load this is the usual case, because the issue three slots later reads in
cycle 19. Issues are at least six cycles apart, so it never waits longer. The four older FIR
samples come from EQD, so their products can start before the new samples leave the
derotator. The scheduler can issue the carrier again in cycle 21 (22 after a delayed
write-back), well before the 30 cycles of a 4 Msym/s carrier.

The new samples cross from ``nco_rot`` to ``eq_lms`` and to the timing detector in
``loops`` in a cycle of their own. The derotator's adders and saturation and that wire
together missed the clock in the routed chip, so the FIR and the timing detector start a
cycle after the derotated samples are registered, and the loop grew from 18 to 19 cycles.

A simulation of the carrier pipeline units alone with L = 1 gave the write-back in
cycle 23, or 24 on a collision, before that stage was added. With it, the count is one
more (not simulated again), which would still fit the 30 cycles but not the scheduler's
24. L = 2 is kept because it doubles the throughput to 20 Msym/s.


Burst start
===========

The first queued pair of a burst, pair ``s``, is two symbols ahead of unique-word
symbol 0. Its issue loads the seed word and substitutes the centre tap set for the read
taps. The two pre-roll symbols (``s`` and ``s+1``) are resampled and derotated with the
seed and fill the Farrow history in ST1 and the carrier's EQD slots with seeded samples.
On them the loop filters hold (only the NCO phase advances), the LMS error is taken as 0
and no record is sent. The LMS update of the seed issue writes the centre tap set
unchanged into TAP, so clearing the taps costs no write cycle. The first record of every
burst is therefore unique-word symbol 0 with first = 1, and the flags count output
symbols.

Note that on the seed issue the Farrow history ``x_-2`` and ``x_-1`` is zero. For a seed
with ``mu < 0`` the first pre-roll outputs use those zeros. They reach the FIR of symbol 0
only through taps that are still 0, and the LMS update of symbol 1 once. The model
computes the same values.


Burst ends and errors
=====================

- Normal end: the record of symbol ``Lb - 1`` has last = 1.
- Timing range: when ``mu'`` leaves [-65536, 131072) (that is, [-1.0, 2.0) samples), that
  symbol's record has last = 1 and err = 1, the carrier's kill flag sets, ``RANGE_ERR``
  increments and ``STATUS.range_err`` sets. The live state is not written back.
- Pairing loss on carrier ``c``: ``DROPS`` increments once for the event and
  ``STATUS.overflow`` sets. If the carrier still has burst pairs to queue, its next
  issued symbol's record has last = 1 and err = 1 and the kill flag sets. A pending
  detection of ``c`` is dropped. A burst that is being read out keeps its timeline and
  re-arms its carrier as usual. Only a dropped pending detection re-arms the carrier at
  once. An estimate already in service completes and writes a seed that no issue loads.
  Both detector words of ``c`` are marked stale.
- Late seed: every record of the burst carries err = 1 (Scheduler and symbol queue).

A hold symbol sends a record only when a pairing loss cuts the burst during the
pre-roll. That record has first = 0, last = 1, err = 1 and index 254 or 255. A late seed
does not make hold symbols send records. Entries of a killed carrier are discarded until
its next seed entry.


Timing range and drift
======================

The detector takes the first phase whose dibits match, so the detecting sample need not
be the one nearest the symbol centre. For a clean burst the centre lies from 0.28 sample
before to 0.79 sample after the detecting sample (model test
``test_seed_follows_detecting_sample``, 300 bursts at random timing, frequency and
noise). Relative to the detecting pair's even sample that is [-0.28, 0.79] for p = 0 and
[0.72, 1.79] for p = 1. The estimator moves a burst whose centre lies 1.5 samples or
more after the even sample to the next pair (section Seed), so the true timing at the
seed lies in [-0.5, 1.5) samples, and the same test finds the seed within 0.07 sample of
it.

The early side has no such case. A centre more than half a sample before an even
detection would be less than half a sample after the odd sample before it, whose word
ends one sample earlier and whose dibits are the cleaner ones, so that odd sample
matches first. The seed itself can be as low as -0.75 sample when the estimate is off,
and the loop then pulls it to the true timing.

Tracking may move ``mu`` within [-1.0, 2.0), and a burst that leaves that range is ended
with the error flag. We bound symbol-clock drift plus loop jitter over a burst to 0.5
sample:

- the symbol clock of a burst is within 50 ppm of its nominal rate against the sample
  stream, so over 4,095 symbols at two samples per symbol the drift is
  2 x 4,095 x 50e-6 = 0.41 sample,
- and 0.09 sample is left for loop jitter.

That leaves 0.5 sample of margin on each side of the range of the true timing at the
seed. Run timing_late has two bursts of 4,095 symbols at 4 Msym/s, detected on the odd
sample and moved, one with its instants 0.4 sample before the even samples and a symbol
clock 50 ppm slow, the other 0.3 sample before and 50 ppm fast, and both are delivered
whole. To cover ``mu`` in
[-1, 2), output 0 needs samples ``floor(mu) - 1`` to ``floor(mu) + 2``, which is -2 to 3,
and output 1 at ``mu + 1`` needs -1 to 4. Every issue therefore carries samples -2 to 4
relative to the current pair's even sample: -2 and -1 from the Farrow history, 0 and 1
the current pair, 2 and 3 the next pair, 4 the even sample of the pair after that. One
issue always gives exactly two T/2 outputs.

``mu`` is 18 bits signed Q2.16, which holds [-2, 2). ``M`` is 14 bits signed in 2^-16
sample, so the loop can follow up to 0.125 sample of drift per symbol.


Memories
========

======================  ====================================  ===============  =================================================
Instance                Macro                                 Size (um)        Contents
======================  ====================================  ===============  =================================================
``u_dl0`` to ``u_dl3``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``   685.49 x 219.77  8 carriers each, 64 words of one pair per carrier
``u_tap``               ``RM_IHPSG13_2P_256x32_c2_bm_bist``   702.83 x 136.97  8 words per carrier, 6 complex taps
``u_eqd``               ``RM_IHPSG13_2P_256x16_c2_bm_bist``   419.95 x 136.97  8 T/2 samples per carrier
``u_st0``, ``u_st1``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``    784.48 x 64.36   live state and seed per carrier
``u_st2``, ``u_st3``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``    784.48 x 64.36   detector history, previous samples and counts
``u_bs0``, ``u_bs1``    ``RM_IHPSG13_1P_2048x64_c2_bm_bist``  784.48 x 626.70  backlog store, 2,048 entries of 99 bits
======================  ====================================  ===============  =================================================

``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are tied off. Every output is
registered next to its pins.

Port budget
-----------

The table counts accesses per issued symbol and port cycles per 6-cycle slot at full
load (one issue per slot, one accepted sample per 2 cycles).

===================  ===============================================  =====================================  =========
Memory               Accesses                                         Port cycles per slot                   Available
===================  ===============================================  =====================================  =========
DL port A, per bank  2 reads per queued pair, 33 reads per estimate   2 for pairs, 6 at most, and 1.5 for    6
                                                                      the estimator
DL port B, per bank  1 half-word write per accepted sample, 1 read    3 writes and 3 reads at most, 3.5      6
                     per queued pair                                  sustained
TAP                  6 reads on port A, 6 writes on port B            12                                     12
EQD                  6 reads on port A, 2 writes on port B            8                                      12
ST0, ST1, each       1 read, 1 write, 1 seed write per estimate       2, and a seed write per 23 slots       6
ST2, ST3, each       1 read and 1 write per accepted sample           6 at most, 5 sustained                 6
BS0 and BS1          1 write and 1 two-cycle read per stored entry    3 writes and one read (3 cycles with   6
                                                                      the idle cycle after it), 5 at most
===================  ===============================================  =====================================  =========

The DL figures are the worst case of all traffic in one bank. Port B writes only in the
even cycles of the delay line's two-cycle grid and reads only in the odd ones. The
estimator figure is 33 reads per 118 cycles, taken from the cycles that the pair reads
leave free. The ST2 and ST3 sustained figure is 50 Msamples/s, the port's limit, against
60 Msamples/s of core capacity. TAP is exactly full, which is why the last LMS error
lives in ST1 and the burst-start taps replace read data. At L = 2 no memory stalls the
issue.

SRAM timing
-----------

The SRAMs' read access is up to 6.6 ns at the slow corner, and their address, data and
mask pins need up to 1.0 ns of hold there. These figures rest on the SRAMs' Liberty
views and are estimates. The fast-corner views are characterised at -55 C, not at the
-40 C of the fast corner, so fast-corner SRAM figures are estimates too.


Traffic and buffer sizing
=========================

The buffers are sized for the channelizer order and traffic of the interface document,
section Traffic:

- Each carrier's samples arrive in order, never early, and apart from waiting for the
  port at most 50 ns late.
- Carriers are interleaved in any order, at most 50 Msamples/s in total. Aligned pair
  parity, where the even samples of many carriers come back to back and then all the odd
  samples, is allowed.
- The offered burst load is at most 20 Msym/s at nominal rates, and over any 0.25 ms or
  longer at most one symbol per six ``clk_core`` cycles. We count a burst as its two
  pre-roll symbols and its ``Lb`` symbols, because those are the pairs that take issue
  slots.
- The sample clock and the core clock are each within +-100 ppm.
- A burst is at most 4,095 symbols long, and the guard time between two bursts of one
  carrier is at least 4 symbols.
- At most two carriers faster than 2 Msym/s share a delay-line bank, and a group of them
  above 16 Msym/s starts clear of other unique words (section Seed deadline).

The guard time of 4 symbols holds the next burst's two pre-roll symbols and leaves two
symbol periods in which the carrier queues nothing. A carrier that bursts back to back
at the longest length leaves 2 of every 4,099 slots it would need free, 488 ppm, which
is more than the 200 ppm by which the sample clock can run ahead of the core clock. It
frees them only after the burst, so the averaging rule bounds what a long stretch of full
load gains before then (section Clock offset and jitter).

Issue capacity and pre-roll
---------------------------

The issue capacity is 120 MHz / 6 = 20 M symbols/s, equal to the highest offered load,
so a lost issue slot is never recovered inside a burst. Each burst spends two issue
slots on its pre-roll. Sustained back-to-back bursts therefore deliver at most
20 x Lb / (Lb + 2) Msym/s of records, 19.99 Msym/s at Lb = 4,095. The workload
measurement window covers the burst symbols, with the pre-roll before it.

Queue and input FIFO
--------------------

The queue is filled as the pairs leave the delay line, so the load that it sees is the
port's load with each carrier 64 of its own symbol periods later. A burst of period ``Ps``
that ends just before faster bursts of period ``Pf`` take up a full load adds its last
``64 (1 - Pf / Ps)`` pairs to that load at the queue, and several slower bursts can end
together. Over any interval the port brings at most what the issue takes, apart from the
3 pairs of clock offset and jitter below, so while no issue slot is lost with entries
waiting, the backlog is at most the drop in burst pairs held by the delay line since the
queue was last empty, plus those 3 pairs. Five carriers at 4 Msym/s carry a full load and
hold 320 pairs in the delay line, and the port's 50 Msamples/s leaves the other 27
carriers at most 5 Msym/s together. The largest hand-over is therefore 27 carriers at
64 ksym/s handing a full load to five at 4 Msym/s, 27 x 64 x (1 - 30 / 1,875) = 1,700
pairs. Seed entries add at most one for each burst in the backlog and one for each
carrier ahead of its seed pair, about 115. The queue and the store hold 2,064 entries.
The backlog drains only when the load falls below the issue rate. Entries leave the
store in their order, one for each entry that leaves the queue, so while entries of four
or more carriers wait and no slot is lost, a pair waits in the store and the queue for
at most the 1,700 issue slots (85 us) of the backlog ahead of it, the seeds' cycles
(about 115) and its last wait in the queue (less than 900 cycles, section Queue entry
and issue), 11,215 cycles (93.5 us) in all, however long the full load lasts. The port
side adds the input FIFO (40 cycles) and the queue's entry (7), and the pipeline and the
output FIFO add less than 60 cycles. Each record therefore leaves the east port at most
11,400 ``clk_core`` cycles (95 us at the nominal clock) after the port word that queues
its pair, with about 80 cycles to spare at the largest backlog.

The project's queue model (model/backlog.py) follows the port, the input FIFO, the
queue, the store and the issue cycle by cycle. It reaches 1,674 entries in the store for
that hand-over and 1,630 for 27 carriers at 185 ksym/s, with no slot lost while entries
wait. Run handover carries the second (1,620 pairs by the case generator's count) and
handover_short the same with 40-symbol fast bursts, whose seed pairs wait in the store
while their carriers' next estimates end. tail_bound starts five 4 Msym/s bursts as the
last pair of a 1.875 Msym/s burst leaves the delay line, and tail_beyond 0.25 us after
its last symbol, about 34 pairs of backlog.

The worst pattern at full load is 32 carriers at 625 ksym/s with aligned parity. The
symbol period is 192 cycles. The 32 even samples arrive back to back at the port's
50 Msamples/s (one per 2.4 cycles) and the odd samples 96 cycles later.

- Every even sample is queued. The core takes a word every 2 cycles, faster than the
  port delivers them, so the 32 pushes follow the arrivals over about 77 cycles.
- The issue drains one entry per 6 cycles, so the queue grows by one entry every 3
  cycles and is full after about 48 cycles. From then on the core takes an even sample
  only as the issue frees an entry.
- The input FIFO holds the words that wait meanwhile, 5 at most.
- The 32 issues take 192 cycles, one symbol period, so the last entry issues just as
  the next period's even samples are queued.

At nominal rates the 16-entry queue is therefore just enough, and the FIFO keeps 11 words
free. Three 4 Msym/s carriers among sixteen at 500 ksym/s load the issue fully as well.
There the scoreboard matters: a 4 Msym/s carrier needs an issue every 5 slots and can
take one every fourth slot, 21 or 22 cycles after its last issue, so its entries wait
behind other carriers' rather than block them. When the sixteen slow carriers share one
sample instant their entries fill the queue ahead of the fast ones, and the issue rule
by period class (section Queue entry and issue) gives the slot that the three fast
carriers cannot use to a slow entry.

The core takes an even sample while the store has room, so the queue fills to its 16
entries and the store takes the rest, and the input FIFO holds only the words that wait
for the core's two-cycle grid. The run queue_full goes past the rate bound: two carriers
send at 10 Msym/s with aligned parity, and each issues only after its write-back, so the
issue loses slots. Its backlog of about 100 entries fits in the store. store_full offers
24 Msym/s for long enough to fill the store. The core then stops taking even samples, the
input FIFO overflows, and every drop is counted and ends its burst with err.

Clock offset and jitter
-----------------------

The traffic statement allows about 3 pairs of backlog from clock offset and jitter
beyond the nominal peak of the worst pattern (interface document, section Traffic, where
the derivation is given). The statement keeps them:

- Clock offset. With the sample clock 100 ppm fast and the core clock 100 ppm slow, a
  full load gains 200 ppm on the issue. Averaged over any 0.25 ms the load must stay
  within the issue rate in ``clk_core`` cycles, so the gain is at most one pair. Before
  this rule, 32 bursts of 4,095 symbols at 625 ksym/s would have gained 26 pairs (the
  design review, "Clock offset over long aligned bursts").
- Arrival jitter. A sample that comes later than the pattern before it loses issue slots
  at full load, which the next on-time samples must make up. Jitter of 50 ns beyond the
  wait for the port is one issue slot, one pair (the design review, "Arrival jitter at
  full aligned load").

The runs full_bound and longest check the bounds. long_stretch and jitter_beyond go about
3 pairs beyond them, which the store takes, and deliver every burst.

Output FIFO
-----------

The pipeline makes at most one record per 6 cycles (20 M records/s) and the east port
sends one per two ``clk_half`` cycles (30 M records/s), so the 4-record FIFO never fills.


Port timing budgets
===================

The windows at the pins are fixed by the interface document, section Port timing. The
constraints and the internal budget follow from them, with 0.25 ns of setup and 0.05 ns
of hold uncertainty.

West sample port. Each half of a word is valid from 2.5 ns before to 2.0 ns after its
``smp_clk`` edge. The half period is 10 ns, so the input delay is 7.5 ns (max) and 2.0 ns
(min) against both edges. The capture flops sit beside the pads. Both data and clock
enter through ``sg13g2_IOPadIn``, so the difference of their paths is mainly the
``smp_clk`` tree:

- setup: data path - clock path + flop setup <= 2.5 - 0.25 = 2.25 ns,
- hold: clock path - data path + flop hold <= 2.0 - 0.05 = 1.95 ns.

The plan held the ``smp_clk`` tree, shift multiplexer included, to 1.0 ns at the slow
corner for the hold at the falling-edge capture. That budget left out the pads. At the
slow corner a falling clock takes 0.88 ns through ``sg13g2_IOPadIn`` and a rising data bit
0.14 ns, so the pad and the multiplexer alone take 1.39 ns on the clock side. Run 09
measured the port at its pins, from its routed database with sign-off's extraction:

==============================  ===========  ===========
Figure (run 09)                 slow         fast
==============================  ===========  ===========
falling-edge capture clock      2.08 ns      0.83 ns
shortest data path              0.36 ns      0.14 ns
capture flop hold               -0.26 ns     -0.10 ns
hold slack                      0.50 ns      1.37 ns
worst setup slack               1.01 ns      met
==============================  ===========  ===========

The hold rule above then allows a clock path of 1.95 + 0.36 + 0.26 = 2.57 ns at the slow
corner, and the fast corner allows more. We therefore hold the ``smp_clk`` capture clock,
from the ``smp_clk`` pin through the pad, the shift multiplexer and the local tree, to
2.4 ns at the slow corner, which keeps 0.17 ns of the hold slack. Sign-off times the
port's window itself at every corner, and the clock tree report checks the 2.4 ns.

East soft-bit port. Data is launched on the rising edge of ``clk_half`` and the receiver
samples on the falling edge of ``sb_clk``, half a period (8.333 ns) later, with 2.0 ns of
setup and hold at the pins. ``sb_clk`` leaves through the same pad type
(``sg13g2_IOPadOut16mA``) and load (10 pF) as the data, so:

- setup: data path - forwarded clock path <= 8.333 - 2.0 - 0.25 = 6.08 ns,
- hold: data path - forwarded clock path >= -(8.333 - 2.0 - 0.05) = -6.28 ns.

The soft-bit registers sit beside the east pads, so the difference stays within a
fraction of a nanosecond.

North SPI port. ``spi_mosi`` and ``spi_cs_n`` are stable from 10 ns before to 10 ns after
each rising ``spi_sck`` edge, so the input delay is 90 ns (max) and 10 ns (min).
``spi_miso`` is launched on the falling edge and must be valid 10 ns before the next
rising edge and held 5 ns after it, so the launch path from the ``spi_sck`` pin to the
``spi_miso`` pin gets 50 - 10 - 0.25 = 39.75 ns.

Asynchronous pins. ``rst_n`` and ``irq`` have no clock relation. Each path is bounded by
one core period so that the reset reaches every domain's synchronizer together and
``irq`` follows its register promptly.

Shift mode. All clocks are ``clk_core`` at 40 ns. Scan inputs are stable from 20 ns before
to 5 ns after each rising edge at the pins (input delay 20 ns max, 5 ns min), and scan
outputs are valid from 15 ns before each rising edge (output delay 15 ns max, 0 ns min).


Floorplan
=========

Utilization is the standard-cell area over the core area left after the macros and their
keep-out halos. It is 56% at the floorplan, measured on the netlist after scan
replacement and before the clock tree and repairs, for die cost. The die is square and
core-limited, and the trial synthesis sets the core. The figures below are from the
flow's floorplan of the trial run at commit ``c769cb0``, which sizes the core from the
scan-replaced netlist, and from its floorplan check:

==========================================================  ==================
Item                                                        Area (um2)
==========================================================  ==================
standard cells after scan replacement                       1,136,302
free core at 56%: 1,136,302 / 0.56                          2,029,111
macros: 4 x 150,650 + 96,266 + 57,521 + 4 x 50,489          958,344
halos                                                       493,386
core: 1,864.32 x 1,863.54 um                                3,474,235
==========================================================  ==================

The halo figure counts a 40 um ring around each macro. The edge macros' outer halo falls
outside the core and is not counted, and each back-to-back pair of 64x64 macros, 10 um
apart, is one block. The floorplan check measures 1,136,302 um2 of cells over the
2,022,505 um2 that the macros and halos leave, a utilization of 0.5618 against
0.56 +- 0.005. The pad ring, bond pads, seal ring and core margin take about 363 um on
each side, so the die is 2,590 um square. A pad-limited die would need only
18 x 80 um + 2 x 180 um of corner cells, 1,800 um, so the die is core-limited, with 27
pad slots per side against 18 pads on the west and east. The package has 16 leads per
side, so the two extra west and east pads bond to the leads next to the corners.

The plan's first cut estimated 630,000 um2 of cells with scan, which gave a core near
1,610 um and a die near 2,320 um. The trial synthesis came out at 1.8 times that area
(section Units), and the core and die above replace that estimate.

The outline was frozen with the RTL at run 09 (a 2,578 um die, 6,646,084 um2, with a core
of 1,850.88 x 1,852.20 um and 1,976,470 um2 of free core), and every run up to release
1.1 kept it. The backlog store (section Backlog store) does not fit it: its two SRAMs
take 983,347 um2, about 1.22 mm2 with their halos. The outline was therefore derived
again by the same rule from the netlist with the store, 1,170,925 um2 of cells after
scan replacement:

=====================  ===============================================
Item                   Figure
=====================  ===============================================
free core at 56%       2,090,938 um2
twelve macros, halos   2,665,065 um2 in run 28's plan, 2,658,295 um2 in the plan below
core                   2,180.64 x 2,181.06 um
die                    2,907 x 2,907 um (8,450,649 um2)
utilization            0.5582 in the plan below (floorplan check, at global placement)
=====================  ===============================================

The die is 27% above the outline of the RTL freeze. The locked goal on the die area
now takes it (at most 8,450,700 um2; design review, row S-5). From here on the flow takes the new die and core from its settings, and
the floorplan check reports the utilization that each netlist gives in them against
0.56 +- 0.005. The pads keep their order and spread along the longer sides, so the pad
positions, the bond diagram and the grid's supply points change with the die, and the
pad list of the integration notes is release 1.1's.

Data flows from west to east. The west and east sides carry most signal pads, so the
macros sit on the north and south edges and inside the core, with their pin edges facing
the logic that uses them:

====================  ============================================  ===========  =================================
Macro                 Place                                         Orientation  Pins face
====================  ============================================  ===========  =================================
``u_dl0``, ``u_dl1``  south edge, 160 um corridor between them      MX           north
``u_bs0``, ``u_bs1``  north edge, split around the corridor's axis  R0           south, onto the north pair's
                                                                                 back; nets by the corridor
``u_dl2``, ``u_dl3``  under the store, same x as the south pair     R0           south, over both state pairs
``u_st2``, ``u_st3``  upright island, back to back, in the west     R270, R90    west (detector), east (estimator)
                      half, just clear of the south pair's pins
``u_st0``, ``u_st1``  upright island, back to back, level with the  R270, R90    west (NCO and phase loop), east
                      detector's pair, west of the equalizer zone                (Farrow and timing loop)
``u_tap``             upright, in the south-east corner             R270         west, into the equalizer
``u_eqd``             above the taps, short of the east edge        R0           south, into the equalizer
====================  ============================================  ===========  =================================

The south and north rows are 2 x 685.49 + 160 = 1,531 um wide, and the store's row
2 x 784.48 + 160 = 1,729 um, in the 2,181 um core. Keep-out halos are 40 um, and no pin
edge faces another macro or the core edge at less than 100 um. The floorplan script
stops on a plan that breaks that. The 160 um south corridor stays free of macros for the
clock trunk.

The store is written and read only by the scheduler, and its read takes two cycles
(section Backlog store), so it takes the north edge and its nets reach the scheduler
through the corridor between the north pair and along the sides. Global routing takes
some of the tree's nets in the scheduler and in that corridor up to eight times their
span, and the routed tree does not balance (run 30, open). Placed under the north
pair (run 28), the store walled that pair's logic into a 100 um channel, since no
vertical routing layer crosses an SRAM: the estimator's multiplier then spread from its
operands in the north-west corner to the corridor and back, and its products missed
setup by 1.47 ns after the tree (run 29).

The west zone holds ``smp_rx`` beside its pads and ``uw_det``. The centre holds
``uw_est``, ``sched`` and ``nco_rot``, and the east holds ``farrow``, ``eq_lms``,
``loops``, ``demap`` and ``sb_tx``. Each slice of ``dly_line`` sits beside its SRAM, and
``spi_regs`` sits under the north side. The floorplan script places every macro by query,
and its picture and the global-route congestion decide the final version.


Clock tree
==========

The ``clk_core`` pad sits in the middle of the south side. Insertion delay from the
``clk_core`` pad to every flop and SRAM clock pin, the half-rate flops included, is at
most 3.5 ns, with 0.6 ns of skew across all of them, at the slow corner in both modes on
the routed chip. The SRAM clock pins arrive 0.25 to 0.3 ns ahead of the flops' mean
(0.3 ns at the tree stage, 0.25 ns after the ECO's clock round, which leaves the flops
more of the 0.6 ns), which serves both their input hold and their read paths and keeps hold buffers under 8% of the
standard-cell area. The ``smp_clk`` capture clock, pad and shift multiplexer included,
stays under 2.4 ns at the slow corner (section Port timing budgets).

The first layouts used the tree builder alone, with each clock gate and multiplexer input
moved afterwards to a tree net of about the right arrival. Run 09's routed tree had
4.02 ns of insertion and 2.11 ns of skew in ``func``. Its arrivals by group showed three
causes:

- The clock gates' subtrees ended up to 1 ns apart (means from 2.16 to 3.20 ns), because
  a gate was hung wherever the tree had room and then added a tree of its own.
- The pad drove 1.1 mm of bare wire to the builder's roots, with 0.82 ns of slew there.
- The half-rate flops came last (3.82 to 4.02 ns), behind the divider, its multiplexer
  (0.52 ns into 0.26 pF) and a second tree of five levels.

The tree is now built in four steps:

- A trunk of two ``sg13g2_buf_16`` runs from the pad to the centroid of the builder's
  roots.
- The builder makes the tree under every gate and for the ungated flops, with leaves
  clustered at 8 for the kit's fanout limit.
- Each of the ``clk_half`` multiplexer's two loads gets a ``sg13g2_buf_16``, and the
  half-rate flops hang from the multiplexer four to a buffer instead of through a second
  tree.
- Every gate's clock input, every leaf net that arrives early, each SRAM clock pin (0.3 ns
  ahead) and each clock multiplexer's shift input is padded with delay cells towards one
  target arrival, 3.15 ns at the slow corner on placement parasitics. The tree is timed
  again after each round, a late gate is moved up the tree instead, and the rounds go on
  until nothing changes, with two legalizations in between.

We kept the half-rate clock of the plan. Clocking the soft-bit flops from ``clk_core``
through a gate enabled on alternate cycles would remove the divider from their clock
path, but it would also make the soft-bit port's data a ``clk_core`` launch against
``sb_clk``, with a multicycle path inside related clocks to prove. With the multiplexer's
loads buffered, run 12's tree stage put the half-rate flops at 2.79 to 3.32 ns,
inside the core flops' range, so the RTL change was not needed.

=========================================  ===================  ===================  ===================
Figure at the slow corner                  run 09, routed       run 12, tree stage   run 13, routed
=========================================  ===================  ===================  ===================
insertion, ``func``                        4.02 ns              3.34 ns              3.39 ns
skew, ``func``                             2.11 ns              0.55 ns              0.86 ns
insertion, ``shift``                       3.47 ns              3.70 ns              3.62 ns
skew, ``shift``                            1.56 ns              1.38 ns              1.39 ns
SRAM clock pins, mean                      2.13 ns              2.90 ns              2.67 ns
=========================================  ===================  ===================  ===================

The routed figures use sign-off's extraction. Run 13 was the run of release 1.0, and its tree
misses the skew in both modes and the insertion in ``shift``.

In ``shift`` the pad itself sets the spread. It passes a falling edge in 1.07 ns at the
slow corner and a rising edge in 0.44 ns, so every falling-edge flop (the sample port's
capture flops and the ``spi_miso`` flop, each behind its clock multiplexer) arrives about
0.63 ns after the rising-edge flops beside it. The falling-edge branch below the SPI
multiplexer also keeps that multiplexer's shift input from being padded, so the SPI
domain arrives 0.8 ns early in ``shift``.

``spi_sck`` and ``clk_half`` keep small local trees beside their multiplexers, and the
``smp_clk`` capture flops sit beside the west pads with a branch of their own.

Run 14 gave each clock multiplexer's falling-edge flops a copy of the multiplexer with an
earlier core clock tap, and grouped the half-rate flops by distance. That met every limit
at the tree stage (0.54 ns of skew in ``func`` and 0.56 ns in ``shift``), but routing
spread it to 0.96 ns in both modes with 3.48 ns of insertion, because the padding is set
on placement parasitics. Those scripts are not part of release 1.0, and main takes them
after it.

The divider's toggle flop is clocked about 1.7 ns ahead of the core flops' mean, by the
delay of the half-rate branch below it, so that the half-rate flops arrive with the rest.
In ``shift`` that flop is a register on a port path like every other (``scan_en`` reaches
its scan enable), and sign-off holds such registers within 1.2 ns of the mean. It was
1.48 ns early in run 13 and 1.56 ns in run 14. The tree stage now gives the flop a copy of
the ``clk_half`` multiplexer (``clkmux_toggle``), with ``clk_core`` on both inputs and
``test_mode`` on its select. Its functional input keeps the early tap, and its test input
is padded like the other multiplexers' shift inputs. Both inputs carry the same clock, so
the netlist's function is unchanged. On run 14's placement the tree stage then put the
flop 0.11 ns after the shift mean (3.25 against 3.14 ns at the slow corner, placement
parasitics), with the skew at 0.53 ns in ``func`` and 0.54 ns in ``shift``.

Routing still spreads the padded tree. Run 15 routed it to 0.93 ns of skew at the slow
corner, with the SRAM clock pins 0.17 to 0.47 ns ahead of the flops' median and the most
heavily padded branches (the per-carrier gates of ``sched``) up to 0.46 ns after it.
Estimating the clock wires at the routed average at the tree stage did not change that
(run 16). The timing ECO's first round therefore balances the tree on the routed chip's
own extraction (flow/tcl/clock_eco.tcl):

- every clock pin over 0.22 ns of slew at the slow corner gets a ``sg13g2_buf_4`` beside
  it
- every branch more than 0.2 ns after the leaf median loses one step of its padding a
  round (``dlygate4sd3``, ``dlygate4sd1``, ``buf_4``, ``buf_2``, then the ``buf_2`` nearest
  the pin is removed)
- every SRAM clock pin is brought to 0.25 ns ahead of the median, within 0.04 ns
- every leaf net more than 0.25 ns ahead of the median gets one padding cell, no larger
  than keeps its latest flop within 0.15 ns after the median

The round changes only those cells and nets, so the rest of the chip keeps its
extraction between its six passes. On run 15's routed chip it gave 0.50 ns of skew in
``func`` and 0.56 ns in ``shift`` at the slow corner, with 3.19 ns of insertion (run 17).

A second clock round balances ``shift`` at the slow corner, where it only pads early
leaves. In ``shift`` the sample port's rising capture flops and the half-rate flops take
``clk_core`` through their multiplexers' shift inputs, and in run 19 the first of them
arrived 0.35 ns ahead of the median there (2.63 ns), which set the shift skew with the
falling-edge flops at the other end. Padding their leaves also delays them in ``func``,
where the sample port's capture flops belong to ``smp_clk`` (1.81 ns of insertion against
2.4 ns in run 19, with 1.5 ns of setup and 1.7 ns of hold slack at the port).

In ``shift`` the sample port's falling-edge capture flops and the ``spi_miso`` flop take
``scan_en`` on a half-cycle path from the tester's 20 ns input delay, so their setup
rests on their clock's insertion at the fast corner. The ECO's fast ``shift`` round
delays each falling-edge multiplexer copy's shift clock until ``scan_en`` meets setup
there with 0.01 ns to spare, in steps of rising size: a ``buf_2`` on the copy's shift
input, the buffers below the copy from ``buf_4`` to ``buf_2``, that ``buf_2`` to a
``buf_1``, then more ``buf_2``. Each step costs about 2.4 times as much at the slow corner,
where the skew is held: run 19's two ``buf_2`` (0.095 ns at the fast corner) put these
flops 0.37 ns after the median at the slow corner. The functional input is not touched.

Clock skew can also be taken for a path. After the setup repair of each functional ECO
round, a flop whose inputs still have less than 0.1 ns of setup slack on the round's
estimate gets a ``buf_2`` in front of its clock pin, up to three, while the paths that it
launches keep 0.3 ns of setup slack and those that it captures 0.5 ns of hold slack at
the slow corner. Run 19's last miss (``u_uw_det/hist_q`` to ``det_valid``, -0.041 ns) was
launched at 3.10 ns and captured at 2.59 ns with the early derate, 0.5 ns lost to the
clock, after sizing had stopped at +0.023 ns on the estimate.
The round's estimate of the nets that sizing touched can read far better than the
extraction: run 21's last round read ``det_valid`` at +0.15 ns, sign-off at -0.023 ns. The
last round therefore also takes the flops that were under 0.1 ns on the extraction read
before it, credits half of the gain that the estimate gives sizing, and counts 0.1 ns
for each ``buf_2``. In runs 23 and 24 it gave ``det_valid`` two ``buf_2`` and
``u_sched/cur_tail[5]`` one, and sign-off met setup there; the func skew rose from 0.490
to 0.577 ns.

The rounds leave two things that no later round looks at, so a trim after them
(flow/tcl/eco_trim.tcl) reads the extraction of their result again, at the slow corner in
``func``. Every SRAM output over 90% of its 64 fF gets a ``buf_4`` beside its pin. Every
leaf net with a clock pin earlier than the latest less 0.57 ns gets a ``buf_2``, at its
flops' clock pins where the leaf net also feeds other pins, within the capture delay's
bounds. In run 26 the rounds had left ``u_st2`` ``A_DOUT[11]`` at 67.33 fF, and two
``loops`` leaves that feed other pins at 2.599 ns against a latest pin at 3.217 ns.

The shift skew and ``scan_en``'s setup at the falling-edge flops pull against each other
on this floorplan. ``scan_en`` comes from the south pad to the west capture flops through
the pad (0.35 ns at fast) and five ``buf_8`` (0.40 ns), and the flops' clock must come
later than that by the uncertainty and the setup time at the fast corner, with the early
derate. Every cell that delays the clock there costs about 2.6 times as much at the slow
corner with the late derate, where the skew is held (the cells' own ratio is 2.1 to 2.4,
and the derates add 1.05 / 0.95). In run 26 the fast round's three cells put the flops at
3.360 ns at slow. A trial trim that removed every second buffer of the chain and made the
rest ``buf_16`` gained only 0.039 ns at sign-off (its estimate read 0.2 ns), and with the
three cells taken out ``scan_en`` missed setup by 0.084 ns at fast, so it is not part of
the flow.

Power grid
==========

The four core supply pairs feed a ring on TopMetal1 and TopMetal2. The grid uses Metal1
rails, Metal5 straps, and TopMetal1 and TopMetal2 stripes. Signals stay on Metal1 to
Metal5.

The SRAMs' supply pins (``VDD``, ``VDDARRAY``, ``VSS``) are Metal4 strips, vertical in R0
and MX. Horizontal Metal5 straps cross them on DL0 to DL3 and EQD. Turned R90 or R270,
the strips run parallel to Metal5, so the upright macros (ST0 to ST3 and TAP) get
TopMetal1 straps in their own macro grid, stacked down to Metal4. ``VDDARRAY`` joins
``VDD``.

Static IR drop is at most 3% on each core rail, 36 mV of the nominal 1.2 V, fed only
from the core supply pads. The chip is flat, so the whole budget belongs to one level.
The I/O supply pairs feed the pad ring alone.


Scan
====

The design has full scan with four chains of balanced length. The scan inputs are
``smp_data[3:0]`` and the scan outputs are ``sb_data[3:0]``, switched by ``test_mode``.
``scan_en`` and ``test_mode`` come from the south pads. Shift runs at 25 MHz on
``clk_core``. Chains are stitched by placement. Falling-edge flops sit at the start of a
chain or behind a lockup latch, and no chain ends on a synchronizer's first stage.


Sign-off and goals
==================

``signoff run signoff/brx_chip.toml`` is the sign-off. The limits file holds the
specification's limits and is kept equal to the locked copy: the clocks by mode, the
port budgets by mode, the corners (slow 1.08 V 125 C, typical, fast 1.32 V -40 C), 5%
OCV, 3% IR drop, Metal5 as the top signal layer, density after fill, and the throughput
goal.

The workload run prints ``FIGURE msym_per_s``, the aggregate rate of records delivered
correctly while the testbench offers 20 Msym/s, which must be at least 20.0 at L = 2. The
project's own scripts measure the rest:

- utilization at the floorplan, keep-outs, pin sides, macro orientation, chains and
  routing layers, in CI,
- insertion delay and skew from the ``clk_core`` pad to every flop and SRAM clock pin,
  at each corner, on the routed chip,
- hold-buffer area as a share of standard-cell area,
- a shift simulation through every chain,
- a four-state reset simulation in which no control output is unknown.

The outline from 56% utilization joins the limits as a goal on the die area at RTL
freeze.

Limits of the testbench
-----------------------

The testbench drives and reads the pins only. Six mutants of the sign-off's draw change
a value that no pin can show while the inputs keep to the interface document, so the
testbench cannot catch them, and we leave them as survivors rather than test outside the
interface.

- ``u_uw_est``, bit 21 of ``num_q`` stuck at 1 in the negation that gives ``num_abs``.
  The early and late magnitudes come from the 22-bit correlations shifted right by four,
  through a CORDIC gain of 1.65, so they stay below 2^19. A negative difference of the
  two therefore always has bit 21 set.
- ``u_loops``, the term ``iss_valid | (|age)`` of the clock gate enable stuck at 1. The
  gate then opens in every cycle. Every flop of the unit that loads without a valid
  (the state words read, the timing detector inputs) is read only in a cycle that
  follows an open cycle in the design as well, so it holds the same value. Only the
  power changes.
- ``u_spi_regs``, bit 37 of ``frame_hold`` inverted whenever no frame is taken. The held
  frame then flips address bit 5 on each rising edge of ``spi_sck`` after the 40th. The
  core copies the frame within 33 ns of the 40th edge, and the next rising edge comes at
  least 100 ns after it.
- ``u_sched``, ``order_seed`` left out of the reset. Each place of the arrival-order list
  keeps its seed flag only while its valid flag is set, and both resets clear every
  valid flag. A place is made valid only by an append, which loads the seed flag in the
  same cycle, or by the collapse, which copies it from a valid place, so a stale seed
  flag is never read.
- ``u_sched``, bit 0 of the age count that a place keeps through a collapse when no
  place lies above it, stuck at 0. Only the last place has none, and the collapse empties
  it. It becomes valid again only by an append, which clears its age count, and an
  invalid place is never eligible, so the value is never read.
- ``u_dly_line``, the soft reset stuck at 0 as the clear of ``rb_valid``. The arrival
  stage then empties within three cycles of the soft reset instead of one, while the
  soft reset still holds off arrivals and drop events. The scheduler's look-ahead flops
  that it loads meanwhile are loaded again in the cycle before the next arrival. Set and
  released by two frames, the soft reset lasts at least 4.2 us.
