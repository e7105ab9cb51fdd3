========================
Gigha-BRX interface
========================

Gigha-BRX takes channelizer samples on its west port, sends soft-bit records on its
east port, and is configured and observed through an SPI slave on its north side. This
document gives everything that can be seen at the pins and in the registers, so that a
testbench can be written from it alone. The design behind it, and the algorithm that
turns samples into LLRs, are in the specification.


Ports
=====

Every signal pad is an IHP I/O cell: ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs. Outputs are always driven. Windows are at the pins.

======================  =====  ====  =======================  ============  ==================================================
Port                    Side   Dir   Pad cell                 Clock         Timing window (``func``)
======================  =====  ====  =======================  ============  ==================================================
``smp_clk``             west   in    ``sg13g2_IOPadIn``       own           20 ns (50 MHz), both edges used
``smp_valid``           west   in    ``sg13g2_IOPadIn``       ``smp_clk``   valid from 2.5 ns before to 2.0 ns after each edge
``smp_data[11:0]``      west   in    ``sg13g2_IOPadIn``       ``smp_clk``   as ``smp_valid``
``sb_clk``              east   out   ``sg13g2_IOPadOut16mA``  ``clk_half``  16.667 ns (60 MHz), forwarded, 10 pF load
``sb_valid``            east   out   ``sg13g2_IOPadOut16mA``  ``sb_clk``    stable from 2.0 ns before to 2.0 ns after each
                                                                            falling edge of ``sb_clk``, 10 pF load
``sb_data[11:0]``       east   out   ``sg13g2_IOPadOut16mA``  ``sb_clk``    as ``sb_valid``
``spi_sck``             north  in    ``sg13g2_IOPadIn``       own           100 ns (10 MHz) at most, idle low
``spi_cs_n``            north  in    ``sg13g2_IOPadIn``       ``spi_sck``   stable from 10 ns before to 10 ns after each
                                                                            rising edge of ``spi_sck``
``spi_mosi``            north  in    ``sg13g2_IOPadIn``       ``spi_sck``   as ``spi_cs_n``
``spi_miso``            north  out   ``sg13g2_IOPadOut16mA``  ``spi_sck``   changes after a falling edge, valid from 10 ns
                                                                            before to 5 ns after each rising edge
``irq``                 north  out   ``sg13g2_IOPadOut16mA``  none          level, from a ``clk_core`` register
``rst_n``               north  in    ``sg13g2_IOPadIn``       none          asynchronous, active low, 200 ns at least
``clk_core``            south  in    ``sg13g2_IOPadIn``       own           8.333 ns (120 MHz), 40 ns in ``shift``
``scan_en``             south  in    ``sg13g2_IOPadIn``       ``clk_core``  0 in ``func``, see Test mode
``test_mode``           south  in    ``sg13g2_IOPadIn``       none          static, 0 in ``func``
======================  =====  ====  =======================  ============  ==================================================

``smp_clk`` and ``spi_sck`` are asynchronous to ``clk_core``. ``smp_clk`` runs at 50 MHz
within +-100 ppm with a 50% duty cycle, and ``clk_core`` at 120 MHz within +-100 ppm.
``sb_clk`` is ``clk_core`` divided by two and has a 50% duty cycle.


Sample port
===========

Word and timing
---------------

Each ``smp_clk`` cycle carries one 24-bit word. Bits [23:12] are on ``smp_data`` at the
rising edge and bits [11:0] at the following falling edge. ``smp_valid`` is sampled at
both edges, and the word is accepted only if it is 1 at both. A cycle with
``smp_valid`` = 0 at either edge carries no sample and leaves ``seq`` tracking alone.

======  ========  ==================================================================
Bits    Field     Meaning
======  ========  ==================================================================
23:16   ``I``     in-phase sample, signed 8 bits
15:8    ``Q``     quadrature sample, signed 8 bits
7:3     carrier   carrier number, 0 to 31
2:1     ``seq``   this carrier's sample count modulo 4. Its low bit (word bit 1) is
                  the phase, 0 even and 1 odd
0       reserved  send 0, ignored
======  ========  ==================================================================

An even sample sits on the carrier's nominal symbol instant and the odd sample half a
symbol later. A symbol is an even sample followed by the same carrier's odd sample.

Traffic
-------

The chip is sized for this traffic. Outside the runs that test what happens beyond it, the
testbench keeps to it:

- Each carrier's samples arrive in order, with ``seq`` counting up by one per sample, and
  never before their nominal instants, which are the carrier's nominal sample interval
  apart. A sample may wait for the port while other carriers' samples are sent. Apart
  from that wait it arrives at most 50 ns after its nominal instant, and with the wait
  within one sample interval.
- Carriers are interleaved in any order. Aligned pair parity (the even samples of many
  carriers back to back, then all odd samples) is allowed. The port carries at most
  one word per ``smp_clk`` cycle, 50 Msamples/s.
- Carrier symbol rates run from 64 ksym/s to 4 Msym/s (symbol periods of 30 to 1,875
  ``clk_core`` cycles).
- The offered burst load is at most 20 Msym/s at nominal rates, counting each burst's
  two symbols before the unique word with its ``Lb`` symbols. Over any interval of
  0.25 ms or longer it is also at most one symbol per six ``clk_core`` cycles of that
  interval.
- A burst opens with the 32-symbol unique word programmed in ``UW_LO`` and ``UW_HI``, is
  at most 4,095 symbols long, and is followed by at least 4 symbols of guard time
  before the same carrier's next burst. Its symbol clock is within 50 ppm of nominal.
- Carriers faster than 2 Msym/s (symbol period below 60 cycles) are numbered at most two
  to a delay-line bank, a bank being the carriers 8k to 8k + 7.
- While carriers faster than 2 Msym/s offer more than 16 Msym/s together, no unique word
  of another carrier ends in the 50 us before one of their bursts starts.

At nominal clocks the averaging rule is the 20 Msym/s limit itself, so the full load may
last indefinitely, on any mix of rates from 64 ksym/s to 4 Msym/s. When ``smp_clk`` runs
fast against ``clk_core`` the channelizer must leave that fraction of the load free, up to
200 ppm at the clock tolerances. Staggered guard times do this, as does one carrier fewer.
The last two rules are met by the channelizer's carrier numbering and by the burst plan.
Five carriers at 4 Msym/s in three banks, starting together on an idle chip, meet all of
them.

Derivation
~~~~~~~~~~

The bounds protect three margins: the symbol queue and input FIFO against a backlog, and
the estimator against its seed deadline. The runs named are testbench runs.

- The issue takes one symbol every six ``clk_core`` cycles, exactly the largest offered
  load. With ``smp_clk`` 100 ppm fast and ``clk_core`` 100 ppm slow, a full load brings
  200 ppm more pairs than the issue takes, 4 pairs per millisecond. A guard time frees
  two symbol periods per carrier, but only after the burst, and the longest burst at
  625 ksym/s lasts 6.55 ms, so 32 such bursts together would gain 26 pairs. The averaging
  rule limits the gain over any interval to that of 0.25 ms of full load, one pair, and
  over longer intervals the issue keeps up.
- At full load the issue never waits, so an arrival later than the pattern before it
  loses issue slots that the next on-time arrivals must make up. A shift of 50 ns
  (6 ``clk_core`` cycles, one issue slot) adds at most one pair to the backlog. The wait
  for the port is part of every pattern and adds nothing.
- The worst pattern is 32 carriers at 625 ksym/s with aligned parity. At nominal clocks
  it fills the 16-entry queue. The store takes the 2 pairs of the two bounds below, and
  the about 3 pairs by which long_stretch (clocks at their tolerance, 0.84 ms of full
  load) and jitter_beyond (150 ns of jitter) go beyond them.
- These are counts of entries, whatever their order. No issue slot is lost while entries
  of four or more carriers wait, because at most three carriers have a write-back in
  flight, so the backlog is the same under the shortest-period issue rule as under
  oldest first. In the worst pattern every carrier has the same period and both rules
  issue the oldest entry.
- A request is posted at the first even sample after its detection and must be served
  before the seed pair is queued 30 symbol periods later, 900 cycles at 4 Msym/s.
  Jitter can take 15 cycles of that (one sample interval) and input FIFO latency 40.
  An estimate takes 121 cycles with its bank's port A free, plus 2 for each pair read in
  its bank during its reads. With at most two fast carriers in a bank that is two pairs
  in 30 cycles, so an estimate takes 132 cycles at most. The dispatch sees a new request
  within 65 cycles.
- Five fast requests on an idle estimator: 65 + 5 x 132 = 725 cycles. At most four fast
  requests (16 Msym/s) behind an estimate that ends within 65 cycles and a slower one
  that the dispatch chose before it saw them: 65 + 132 + 4 x 132 = 725 cycles. With jitter
  and FIFO latency either comes to 780 cycles of 900, 120 cycles to spare. A sixth
  estimate in the chain, or five fast carriers in one bank (about 35 cycles of pair
  reads per estimate), would take about that much again.
- The 50 us clear start makes sure that the estimator is idle when five fast requests
  come. The estimator holds one request per carrier, so 31 others take at most
  4,092 cycles (34.1 us). A request is posted up to one symbol period (15.6 us at
  64 ksym/s) after its unique word ends, and a fast request 35 symbol periods (8.75 us)
  after its burst starts, which leaves 41 us to clear.

Hand-overs. The symbol queue is fed as the pairs leave the delay line, each carrier 64 of
its own symbol periods after its pairs arrive. When a burst of period ``Ps`` ends just
before faster bursts of period ``Pf`` take up a full load, its last ``64 (1 - Pf / Ps)``
pairs reach the queue on top of that load, and several slower bursts can end together.
The largest such backlog within this statement is about 1,700 pairs, when 27 carriers at
64 ksym/s hand a full load to five at 4 Msym/s. The chip holds it in a backlog store of
2,048 entries behind the queue (specification, section Queue and input FIFO), and it
drains when the load falls below the issue rate. Until then the records of every carrier
come up to 1,700 issue slots (85 us) later than without the backlog. An entry that has
waited 512 cycles in the queue issues ahead of younger ones, so also while the full load
lasts every record leaves the east port within the bound of section Bursts as records. In
handover, 27
carriers at 185 ksym/s hand a full load to five at 4 Msym/s with about 1,620 pairs of
backlog, and every burst is delivered whole.

The runs at the bounds and beyond them (simulated time includes about 0.15 ms of set-up):

================  ============================================  =========  ===========================
Run               Traffic                                       Simulated  Outcome
================  ============================================  =========  ===========================
full_bound        32 x 625 ksym/s aligned, three bursts of 154  1.05 ms    every burst whole
                  (249.6 us of full load each), 50 ns of
                  jitter, clocks at their tolerance
long_stretch      as full_bound, one burst of 520 symbols       1.20 ms    every burst whole, about 3
                  (0.84 ms), no jitter                                     pairs in the store
jitter_beyond     as full_bound, one burst of 200 symbols,      0.69 ms    every burst whole, about 3
                  150 ns of jitter, nominal clocks                         pairs in the store
longest           16 x 1.25 Msym/s aligned, one burst of 4,095  3.45 ms    every burst whole
                  symbols each, nominal clocks
seed_bound        27 x 64 ksym/s unique words, 50 us later      1.85 ms    no late seed, every burst
                  five 4 Msym/s carriers in three banks, two               whole
                  bursts each, 50 ns of jitter, clocks at
                  their tolerance
seed_late         as seed_bound, but the five fast carriers in  1.93 ms    one late seed counted, its
                  one bank and the slow unique words 20.89 us              burst's records carry err
                  before their second bursts, timed so that
                  a slow estimate starts before them
queue_full        2 x 10 Msym/s aligned (table period 30), one  0.14 ms    every burst whole, about
                  burst of 100 symbols each, nominal clocks                100 entries in the store
tail_bound        one 1.875 Msym/s burst of 130 symbols, then   0.35 ms    every burst whole
                  five 4 Msym/s bursts of 400 symbols that
                  start 18.2 us after its last symbol, nominal
                  clocks
tail_beyond       as tail_bound, the fast bursts 0.25 us after  0.35 ms    every burst whole, about
                  its last symbol                                          34 pairs of backlog
handover          27 x 185 ksym/s bursts of 64 symbols ending   0.98 ms    every burst whole, about
                  together, five 4 Msym/s bursts of 1,400                  1,620 pairs of backlog
                  symbols 0.25 us later, 50 Msamples/s at the
                  port, nominal clocks
handover_short    as handover, the fast carriers in bursts of   0.98 ms    every burst whole
                  40 symbols with 4 symbols of guard
handover_group    a 250 ksym/s burst of 118 symbols ends as     2.0 ms     every burst whole, about
                  one_group's traffic starts, 20.25 Msym/s                 42 entries of backlog
                  at the port, nominal clocks
group_375k        13 x 375 ksym/s bursts end as one_group's     2.0 ms     every burst whole, about
                  traffic starts, nominal clocks                           191 entries of backlog
handover_lasting  27 x 185 ksym/s bursts of 48 to 100           2.3 ms     every burst whole, every
                  symbols ending within 2 us, then five                    record within the bound
                  4 Msym/s carriers with three bursts of                   of section Bursts as
                  2,000 symbols each, 50 Msamples/s at the                 records (82.7 us at most)
                  port, nominal clocks
store_full        six 4 Msym/s bursts of 2,400 symbols          0.91 ms    drops counted, the six
                  (24 Msym/s), then two bursts of 120 symbols              bursts ended with err, the
                                                                           two later bursts whole
================  ============================================  =========  ===========================

In the runs beyond a bound every record that is sent matches the model or carries err.

Drops and pairing
-----------------

A word arriving when the 16-word input FIFO is full is dropped. The next word that is
written carries a gap mark, and when the core takes it ``DROPS`` increments and
``STATUS.overflow`` sets, once per gap however many words were lost.

The chip tracks each carrier's ``seq``. The first sample of a carrier after a reset sets
the expected value, and every sample sets it to its own ``seq`` plus one. A sample whose
``seq`` is not the expected one is a pairing loss. ``DROPS`` increments and
``STATUS.overflow`` sets. If the carrier is in a burst, its next record has last = 1
and err = 1 and the rest of the burst is not sent. A unique word in progress on that
carrier is forgotten, and the carrier cannot detect again before the 35th sample of the
detecting phase after the loss. A burst that is being read out keeps its timeline and
re-arms its carrier as usual. Only a dropped pending detection re-arms the carrier at
once. A dropped sample is therefore usually counted twice, once
for the gap and once for the pairing loss on its carrier's next sample. Losing a multiple of four samples
of one carrier leaves ``seq`` in step and counts only as a gap.


Soft-bit port
=============

Records
-------

Every delivered symbol gives one record of two 12-bit beats. ``sb_valid`` is 1 during
both beats. Data changes on the rising edge of ``sb_clk``, and the receiver samples on
the falling edge. Records may follow each other with no idle beat. When no record is
sent, ``sb_valid`` and ``sb_data`` are 0.

======  =======  ========  ===================================================================
Beat    Bits     Field     Meaning
======  =======  ========  ===================================================================
0       11:7     carrier   carrier number
0       6        first     the burst's first record (unique-word symbol 0)
0       5        last      the burst's last record, normal or error end
0       4        err       the burst is in error (see below)
0       3:0      LLR0      first soft bit, signed, -8 to 7
1       11:8     LLR1      second soft bit, signed, -8 to 7
1       7:0      index     symbol number within the burst modulo 256, 0 for unique-word
                           symbol 0
======  =======  ========  ===================================================================

A receiver finds beat 0 as the first beat with ``sb_valid`` = 1 after reset or after a
beat with ``sb_valid`` = 0, and counts beats in pairs from there.

Bursts as records
-----------------

A detected burst of ``Lb`` symbols gives ``Lb`` records, index 0 to ``Lb - 1`` modulo 256,
the first with first = 1 and the last with last = 1. The records of one carrier come in
symbol order. Records of different carriers interleave in an order that depends on
queueing and is free. The LLR values are those of the reference model.

No frequency or timing range is guaranteed beyond the algorithm of the specification,
which detects a burst only when the unique word's differential dibits at one sample phase
come within ``UW_THRESH`` of the pattern. A record comes at least the delay line's 64
symbol periods after its pair reached the sample port. Record ``i`` of a burst detected
at pair ``n_end`` comes from pair ``n_end - 31 + d + i``, where ``d`` is 1 when the
estimate moves the burst one pair later (specification, sections Burst timeline and
Seed). That pair is queued by the carrier's even sample of pair ``n_end + 33 + d + i``,
64 pairs later. Within the traffic statement, also while a full load lasts after a
hand-over (section Traffic), a record leaves the east port at most 11,400 ``clk_core``
cycles (95 us at the nominal clock) after the queuing word, counted from the rising
``smp_clk`` edge that carries that word at the pins to the falling ``sb_clk`` edge that
takes the record's second beat.

A burst ends early, with last = 1 and err = 1 on its final record, when:

- its timing leaves the tracking range (``RANGE_ERR`` counts it), on the record of the
  symbol where it left,
- its carrier has a pairing loss, on the next record of that carrier.

A pairing loss before the burst's first pre-roll pair is queued (the 31st even arrival
after the detection, or the 32nd when the estimate moves the burst one pair later) drops
the detection, and nothing is sent. A loss after that and before unique-word symbol 0 is
queued gives the burst's only record: first = 0, last = 1, err = 1, index 254 or 255.

A burst's data may contain the unique word. After a detection the carrier finds no new
unique word that ends before the 34th symbol period after the burst's last symbol, so a
match in the data or the guard time starts nothing, and the guard time of the traffic
statement puts the next burst's unique word later than that.

A burst whose seed came too late (``LATE_SEED`` counts it) is delivered whole, with
err = 1 on every record. A carrier disabled in the carrier table, or any carrier while
``CTRL.run`` is 0, detects no new burst.

No records are lost at the port. The chip makes at most 20 M records/s and the port
carries 30 M records/s.


SPI
===

Frame
-----

The SPI slave works in mode 0 (CPOL 0, CPHA 0): ``spi_mosi`` is sampled on the rising
edge of ``spi_sck``, ``spi_miso`` changes on the falling edge, and the most significant
bit goes first. A frame is 40 bits while ``spi_cs_n`` is low:

======  =========  ===========================================================
Bits    Field      Meaning
======  =========  ===========================================================
39      W          1 write, 0 read
38:32   address    register address
31:0    data       write data, ignored on a read
======  =========  ===========================================================

During bits 39 to 32 ``spi_miso`` is 0. During bits 31 to 0 it returns the data of the
previous frame if that was a read, and 0 otherwise. Bit 31 appears after the falling
edge that follows the eighth rising edge. ``spi_miso`` is 0 while ``spi_cs_n`` is high.
A read therefore needs a second frame, which may itself be a read or a write.

A write takes effect, and a read takes its value, within 8 ``clk_core`` cycles after
the 40th rising edge of ``spi_sck``. ``spi_cs_n`` must stay high for at least 200 ns
between frames. A frame that ends before its 40th bit is ignored, and does not count as
the previous frame. A frame is complete
at its 40th bit, and further clock edges before ``spi_cs_n`` rises are ignored.

Register map
------------

Addresses not listed read 0 and ignore writes. Writes to read-only registers are
ignored. Bits not listed read 0.

=============  ===============  ======  =============================================
Address        Name             Access  Contents
=============  ===============  ======  =============================================
0x00           ``CTRL``         RW      soft reset, run
0x01           ``STATUS``       RW1C    sticky error flags, live status
0x02           ``IRQ_EN``       RW      interrupt enables
0x03           ``UW_LO``        RW      unique-word pattern, bits 31:0
0x04           ``UW_HI``        RW      unique-word pattern, bits 61:32
0x05           ``UW_THRESH``    RW      detection threshold
0x06           ``LOOP_GAINS``   RW      phase and timing loop gains
0x07           ``LMS_STEP``     RW      equalizer step
0x08           ``LLR_SCALE``    RW      soft-bit scale
0x09           ``BURSTS``       RO      bursts sent
0x0A           ``SYMBOLS``      RO      records sent
0x0B           ``DROPS``        RO      drop and pairing-loss events
0x0C           ``LATE_SEED``    RO      late seeds
0x0D           ``RANGE_ERR``    RO      timing-range errors
0x0E           ``ID``           RO      chip identity
0x20 to 0x3F   ``CARRIER[c]``   RW      carrier table, ``c`` = address - 0x20
=============  ===============  ======  =============================================

Every register is reset by ``rst_n`` only. The soft reset leaves all of them as they are.


Registers
=========

CTRL (0x00)
-----------

====  ==============  ======  =====  ==============================================================
Bit   Name            Access  Reset  Meaning
====  ==============  ======  =====  ==============================================================
0     ``soft_reset``  RW      0      1 holds the datapath in reset (see Resets)
1     ``run``         RW      0      1 enables unique-word detection on every enabled carrier
====  ==============  ======  =====  ==============================================================

STATUS (0x01)
-------------

====  =====================  ======  =====  =======================================================
Bit   Name                   Access  Reset  Meaning
====  =====================  ======  =====  =======================================================
0     ``overflow``           W1C     0      a gap (input FIFO drop) or a pairing loss occurred
1     ``late_seed``          W1C     0      a burst's seed came after its first pair was queued
2     ``range_err``          W1C     0      a burst left the timing range
3     ``soft_reset_active``  RO      0      equals ``CTRL.soft_reset``
4     ``fifo_empty``         RO      1      the input FIFO holds no word for the core
====  =====================  ======  =====  =======================================================

Writing 1 to bits 0 to 2 clears them, and writing 0 leaves them. An event in the same
cycle as the clearing write keeps its bit set.

IRQ_EN (0x02)
-------------

====  ============  ======  =====  ========================================
Bit   Name          Access  Reset  Meaning
====  ============  ======  =====  ========================================
2:0   ``enable``    RW      0      interrupt enable for ``STATUS[2:0]``
====  ============  ======  =====  ========================================

UW_LO (0x03) and UW_HI (0x04)
-----------------------------

=================  ===================  ======  =====  =============================
Register and bits  Name                 Access  Reset  Meaning
=================  ===================  ======  =====  =============================
UW_LO 31:0         ``pattern[31:0]``    RW      0      unique-word dibits, low part
UW_HI 29:0         ``pattern[61:32]``   RW      0      unique-word dibits, high part
=================  ===================  ======  =====  =============================

The pattern holds the unique word's 31 differential dibits. Dibit ``u_k``, the phase step
from unique-word symbol ``k - 1`` to symbol ``k`` (``k`` = 1 to 31), is at pattern bits
``[2(31-k)+1 : 2(31-k)]``. Its codes are 00 for +pi/4, 01 for +3pi/4, 11 for -3pi/4 and
10 for -pi/4. Unique-word symbol 0 is taken at phase +pi/4 relative to the carrier.

UW_THRESH (0x05)
----------------

====  =============  ======  =====  ========================================================
Bit   Name           Access  Reset  Meaning
====  =============  ======  =====  ========================================================
5:0   ``threshold``  RW      4      most dibit bits (of 62) that may differ in a detection
====  =============  ======  =====  ========================================================

LOOP_GAINS (0x06)
-----------------

The reset value is 0x7983. Each gain is a right shift, so a larger value is a smaller
gain.

=====  =========  ======  =====  ===================================
Bits   Name       Access  Reset  Meaning
=====  =========  ======  =====  ===================================
3:0    ``kp_ph``  RW      3      phase loop, proportional
7:4    ``ki_ph``  RW      8      phase loop, integral (frequency)
11:8   ``kp_tm``  RW      9      timing loop, proportional
15:12  ``ki_tm``  RW      7      timing loop, integral (drift)
=====  =========  ======  =====  ===================================

LMS_STEP (0x07)
---------------

====  ========  ======  =====  ===========================================
Bit   Name      Access  Reset  Meaning
====  ========  ======  =====  ===========================================
3:0   ``step``  RW      9      right shift of the equalizer's LMS update
====  ========  ======  =====  ===========================================

LLR_SCALE (0x08)
----------------

====  =========  ======  =====  ===========================================
Bit   Name       Access  Reset  Meaning
====  =========  ======  =====  ===========================================
7:0   ``scale``  RW      8      multiplier of the soft bits before ``>>> 10``
====  =========  ======  =====  ===========================================

Counters (0x09 to 0x0D)
-----------------------

=========  ===============  =====  ======  =====  ===============================================
Address    Name             Bits   Access  Reset  Counts
=========  ===============  =====  ======  =====  ===============================================
0x09       ``BURSTS``       31:0   RO      0      records with last = 1 sent, error ends included
0x0A       ``SYMBOLS``      31:0   RO      0      records sent
0x0B       ``DROPS``        15:0   RO      0      gaps at the input FIFO and pairing losses
0x0C       ``LATE_SEED``    15:0   RO      0      bursts whose seed came late
0x0D       ``RANGE_ERR``    15:0   RO      0      bursts ended by the timing range
=========  ===============  =====  ======  =====  ===============================================

A record counts once its second beat has been sent. Counters wrap at their width, and
only ``rst_n`` clears them.

ID (0x0E)
---------

=====  ======  ======  ============  ======================
Bits   Name    Access  Reset         Meaning
=====  ======  ======  ============  ======================
31:0   ``id``  RO      0x4252_0001   chip identity
=====  ======  ======  ============  ======================

CARRIER[c] (0x20 + c)
---------------------

======  ============  ======  =====  ===========================================================
Bits    Name          Access  Reset  Meaning
======  ============  ======  =====  ===========================================================
0       ``enable``    RW      0      1 lets the carrier detect bursts
12:1    ``length``    RW      0      burst length ``Lb`` in symbols, unique word included,
                                     33 to 4,095
23:13   ``period``    RW      0      symbol period in ``clk_core`` cycles, 30 to 2,047
======  ============  ======  =====  ===========================================================

``length`` and ``period`` are latched at each detection. A burst runs with the length
that stood when its unique word was found. ``period`` changes no record's contents, but
it orders the work between carriers, and so the time at which records come:

- the estimator serves the pending detection with the least time left before its burst's
  first pair is queued, which is the pairs left times the carrier's present ``period``,
- the symbol queue issues, among the carriers that can issue, the one whose ``period``,
  latched at its detection, falls in the lowest octave class (below 64, 128 or 256
  cycles, or longer), the oldest entry among equal classes.

Values outside the stated ranges are not supported, and the testbench does not write them
to an enabled carrier.


Interrupts
==========

``irq`` is 1 while any ``STATUS`` bit 0 to 2 is set with its ``IRQ_EN`` bit. It is a
level from a ``clk_core`` register, so it follows the status and enable bits one
``clk_core`` cycle later. The host clears it by writing 1 to the status bits or by
clearing the enables.


Resets
======

``rst_n``
---------

``rst_n`` low resets everything asynchronously. It must stay low for at least 200 ns.
While it is low:

- sample words are dropped and not counted,
- ``sb_clk`` stands at 0, and ``sb_valid`` and ``sb_data`` are 0,
- ``spi_cs_n`` must be high, and ``spi_miso`` is 0,
- ``irq`` is 0.

``spi_cs_n`` must also stay high for 200 ns after ``rst_n`` rises. ``sb_clk`` starts
toggling within three ``clk_core`` cycles after ``rst_n`` rises. The sample port accepts
words from the third rising edge of ``smp_clk`` after ``rst_n`` rises, or from the
fourth when ``rst_n`` rises within the synchronizer's setup time of the first edge. Words
on earlier edges are dropped and not counted. The first SPI frame after the 200 ns is
served normally, and returns 0 as the previous frame's read data.

Soft reset
----------

Writing 1 to ``CTRL.soft_reset`` holds the datapath in reset. The bit takes effect, and
is released by writing 0, within 8 ``clk_core`` cycles after the frame's 40th rising
edge. The bit must stay 1 for at least 32 ``clk_core`` cycles and 8 ``smp_clk`` cycles
with ``smp_clk`` running, which two separate frames always give. While it is 1:

- the datapath forgets every burst, detection, pending estimate and queued symbol,
- sample words are dropped and not counted,
- a record being sent when the reset takes effect is cut after its first beat
  (``sb_valid`` is 1 for a single beat), and records not yet started are lost. Neither
  is counted in ``SYMBOLS``. A record whose second beat was sent before the reset took
  effect is counted,
- the SPI slave, all registers, the counters and the carrier table work on as before.

The ``smp_clk`` side follows the bit through a two-flop synchronizer, so it enters and
leaves reset two or three ``smp_clk`` cycles after the core side. Words whose cycle starts
from the fourth ``smp_clk`` cycle after the release took effect are accepted. Earlier words
in that window may be accepted or dropped, and the order is free.

After a soft reset, as after ``rst_n``, a carrier detects a unique word no earlier than
on the 35th sample of the detecting phase that it sends after the reset, so the first
burst found is one whose unique word and the two symbols before it were all sent after
the reset.


Test mode
=========

With ``test_mode`` = 1 the chip is in scan. Every internal clock is taken from
``clk_core``, every asynchronous reset is held off, and ``scan_en`` = 1 shifts the four
chains. The scan inputs are ``smp_data[3:0]`` and the scan outputs ``sb_data[3:0]``.
Shift runs at up to 25 MHz (40 ns). Inputs must be stable from 20 ns before to 5 ns after
each rising edge of ``clk_core``, and outputs are valid from 15 ns before each rising
edge until that edge. ``scan_en`` = 0 with ``test_mode`` = 1 gives a capture cycle.
``spi_miso`` and ``sb_clk`` are held low while ``test_mode`` is 1, so ``sb_clk`` carries
no clock in scan. ``test_mode`` is static and 0 in normal operation.


Requests that meet
==================

These are the cases where two requests meet on one address or resource, with the
outcome, or with a statement that the order is free.

SPI write to a carrier's entry during its burst
    The burst keeps the ``length`` latched when its unique word was found, and the new
    length applies from the carrier's next detection. A new ``period`` changes the order
    in which a pending estimate is served at once, and the issue order from the next
    detection. Neither changes a record. Clearing ``enable`` stops new detections only,
    and a burst or pending detection already found is delivered. Clearing ``CTRL.run``
    acts the same way on every carrier.

Detections on several carriers together
    The detector takes one sample at a time, so detections come one after another, and
    every carrier can hold one pending detection. The estimator serves one at a time,
    the one with the least time left first (section Registers, ``CARRIER[c]``), the lower
    carrier number first among equals. The bursts' records interleave in a free order,
    each carrier's in symbol order.

Estimator reads against pair reads
    Both use port A of a delay-line bank. The pair read of an arriving sample wins and
    the estimator waits. An estimator read of the word that port B writes in that cycle
    waits as well. The only visible outcome is the estimate's time. A seed that
    comes after its burst's first pair was queued counts in ``LATE_SEED``, sets
    ``STATUS.late_seed`` and marks the burst's records with err = 1. Traffic within the
    traffic statement does not cause it (section Traffic).

Seed write against a live update
    The seed goes to word 1 of the carrier's state and live updates go to word 0, so
    neither overwrites the other. The seed write waits for a free cycle of the
    single-port state memory. The scheduler writes a carrier's seeds in that carrier's
    order with its pairs, so a seed reaches word 1 only after the seed pair before it has
    issued, and every burst starts from its own seed.

A counter read as it counts
    The value read is the one held in the ``clk_core`` cycle in which the core handles the
    read frame, before that cycle's increment. It is returned in the next frame.

A status event against its clearing write
    The event wins and the bit stays set.

A soft reset against a frame in flight
    The soft reset does not touch the SPI slave or the registers. A frame in flight when
    the soft reset is set or released completes and takes effect normally, including a
    read of ``STATUS.soft_reset_active``. A sample word in flight is dropped, and a record
    in flight is cut as described under Resets.

``rst_n`` against a frame in flight
    ``spi_cs_n`` must be high during ``rst_n``, so a frame cut by ``rst_n`` is outside the
    interface. Its outcome is that nothing is written.

Tuning registers written during traffic
    ``UW_THRESH``, ``LOOP_GAINS``, ``LMS_STEP`` and ``LLR_SCALE`` are used by every symbol
    or sample as it passes. A symbol or sample within 30 ``clk_core`` cycles of the write
    taking effect may use either value, and the order is free. Later ones use the new
    value.

Unique word written during traffic
    The detector uses the new pattern from the next sample. An estimate that is pending
    or in service when the pattern changes may use either pattern, and the order is free.
    The pattern should be written with ``CTRL.run`` = 0.

Two frames closer than 200 ns
    Outside the interface. The second frame may be ignored.
