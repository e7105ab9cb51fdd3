====================
Design review
====================

The plan was reviewed against the requirements before any design work. Each fault was
worked as a concrete case through the plan, with the area, pin, port and timing budgets
recomputed, and the plan was fixed as the table says (DR-1 to DR-9). A second review of
the fixed plan found four more cases, which are fixed in the specification. The budgets
and the datapath algorithm were worked through once more while the specification and the
reference model were written. The faults found then are listed last, and those marked
open still wait for a decision.

Severity is serious when legal traffic loses or corrupts symbols or the chip cannot be
signed off, moderate when a target or a margin is missed in a corner, and minor when only
an unusual sequence is affected. The runs named are the testbench's runs and the flow's
checks.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 8 26 16

   * - Row
     - Title
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - TAP port cycles at L=2
     - Delayed LMS read six taps and the stored error and wrote both back, 14 accesses
       per symbol against 12 port cycles in a 6-cycle slot, which caps the throughput at
       17.1 Msym/s.
     - serious
     - The last LMS error lives in the ST1 live word. TAP does exactly six reads on port
       A and six writes on port B, and the burst-start centre tap replaces read data
       instead of being written.
     - workload (``msym_per_s`` at least 20.0), and the testbench's check that no TAP
       access is refused or delayed
   * - DR-2
     - Issue tied to arrival
     - With no buffer between the pair read and the issue, 32 carriers at 625 ksym/s with
       aligned parity overflow the 16-word input FIFO within 64 cycles, and three 4 Msym/s
       carriers among slow ones lose issue slots to the scoreboard that are never
       recovered.
     - serious
     - A 16-entry symbol queue after the delay line. Issue of the oldest entry whose
       carrier has no write-back in flight, each carrier's order kept, and 24 cycles as a
       hard limit on the loop. The specification states the channelizer order, and a
       dropped sample ends its carrier's burst with the error flag.
     - all32, three_fast, overflow
   * - DR-3
     - Estimator queue and the seed deadline
     - First-come service let 28 slot-aligned 64 ksym/s detections delay a 4 Msym/s seed
       past its deadline, and 32 aligned detections overflowed a short request queue.
     - serious
     - One pending detection per carrier, earliest deadline first from the carrier
       table's period, and at most 150 cycles per estimate against 30 symbol periods
       (900 cycles at 4 Msym/s).
     - edf (no ``LATE_SEED`` count), all32 (32 detections together), and the estimator's
       cycle count
   * - DR-4
     - Detector state survives resets
     - No reset clears ST2 and ST3. A soft reset in the middle of a unique word completed
       a false match against misplaced delay-line words, and after power-up the SRAM's
       unknown contents reached ``sb_valid`` in the netlist testbench.
     - serious
     - One stale flop per carrier and phase, set by both resets. A stale word is written
       cleared instead of updated, and a carrier matches only after 34 samples of the
       phase since the reset.
     - uw_soft, resets, and the four-state reset simulation
   * - DR-5
     - Burst start used stale samples
     - At the start symbol the Farrow history and the four older EQD samples came from
       before the seed, so the first decision and its loop and LMS updates used pre-burst
       samples, and the flags were one symbol late.
     - moderate
     - The start is two symbols ahead of the unique word. The pre-roll symbols are
       derotated with the seed while loops, LMS and output are held, and the flags count
       output symbols.
     - every run checks that a burst's first record is unique-word symbol 0 with
       first = 1, and that records match the model bit for bit
   * - DR-6
     - Timing slip inside a burst
     - When ``mu`` crossed 1.0 the second T/2 output needed a sample from the next
       delay-line word, which was read only at the next issue, and crossing back needed
       two decisions in one issue.
     - moderate
     - Each issue also carries the next pair as look-ahead, ``mu`` is bounded, and a
       burst that leaves the range is ended. Refined by S-1 and S-2.
     - slip (carrier 0 moves ``mu`` across 1.0 and back)
   * - DR-7
     - Metal5 straps miss the upright SRAMs
     - Metal5 is horizontal in the kit. Turned R90 or R270, the SRAMs' Metal4 supply
       strips run parallel to the Metal5 straps, so five macros had no planned supply
       connection.
     - moderate
     - Horizontal Metal5 straps for the R0 and MX macros, and TopMetal1 straps stacked
       down to Metal4 in a macro grid for the upright ones.
     - CI unconnected-supply check, ``signoff`` grid, ir and lvs
   * - DR-8
     - Utilization measured before scan
     - The placed netlist has scan flops, about 14.5 um2 larger each, so a core sized on
       the synthesized netlist reads about 63% once placed.
     - moderate
     - 56% is measured on the scan-replaced netlist at the floorplan, which gives a core
       near 1,610 um and a die near 2,320 um, still core-limited.
     - CI floorplan check (utilization)
   * - DR-9
     - Throughput goal under L=1
     - The accepted L=1 datapath gives 10 Msym/s, which a fixed 20.0 goal would fail by
       design.
     - moderate
     - The goal follows L: 20.0 at L=2 as planned, 10.0 at RTL freeze if trial synthesis
       fixes L=1.
     - the locked goal on ``bench_msym_per_s`` (workload)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 8 26 16

   * - Row
     - Title
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Timing range one symbol wide
     - The seed range [-0.5, 1.5) was also the tracking range. A burst seeded near
       ``mu`` = 1.45 whose symbol clock is 30 ppm off drifts past 1.5 within 1,000
       symbols and was ended with the error flag, although its traffic is legal.
     - serious
     - The seed stays in [-0.5, 1.5) and tracking may use [-1.0, 2.0). Drift and loop
       jitter are bounded to 0.5 sample per burst (4,095 symbols at 50 ppm give 0.41),
       and every issue carries samples -2 to 4.
     - slip (carrier 1)
   * - S-2
     - Look-ahead read after overwrite
     - The next pair was read at issue. A 4 Msym/s pair that waits behind six queued
       entries (36 cycles, more than its 30-cycle symbol period) found the next pair's
       word already overwritten by the carrier's newer sample.
     - serious
     - Pairs ``n`` and ``n+1`` and the even half of ``n+2`` are read together when the
       arriving even sample comes in, before its write, and all five samples travel in
       the queue entry. Nothing is read from the delay line at issue.
     - queue_wait
   * - S-3
     - Queue never drains
     - Idle carriers' pairs were queued too, so the queued load was the sum of all
       carrier rates, up to 25 Msym/s at the port's 50 Msamples/s, against 20 Msym/s of
       issue.
     - serious
     - Only burst pairs (two pre-roll pairs and the burst's symbols) are queued. The
       specification states the traffic: burst load at most 20 Msym/s at nominal rates,
       clocks within +-100 ppm, bursts of at most 4,095 symbols, and a guard time of at
       least 4 symbols.
     - back_to_back (five 4 Msym/s carriers, three bursts each at the minimum guard),
       mixed
   * - S-4
     - Scan capture untimed
     - The shift-mode constraints held ``scan_en`` at 1 by case analysis, so the capture
       cycle at 25 MHz was never timed, including paths between domains that all run on
       ``clk_core`` in test.
     - moderate
     - The shift-mode constraints set only ``test_mode`` = 1 by case analysis and leave
       ``scan_en`` free, with all clocks on ``clk_core`` and no asynchronous clock groups.
     - ``signoff`` timing in shift mode with ``scan_en`` free


Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 8 26 16

   * - Row
     - Title
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - LMS update climbs the error
     - The error is ``z - ref``, and the update added ``e * conj(v) >>> LMS_STEP`` to the
       taps, which climbs the gradient. With one tap at 1.1 and a reference of 1.0 the tap
       grows on every update.
     - serious
     - The update subtracts: ``W' = sat16(W - (g >>> LMS_STEP))`` per component.
     - workload, mixed (equalizer converges, records match the model)
   * - W-2
     - Half-symbol sample derotated without the pi/4 step
     - The NCO advances ``F`` plus pi/4 per symbol, but output 1 was derotated at
       ``phi + F/2``. The on-time sample then carries the extra pi/4 step and the
       half-symbol sample does not, which biases the Gardner detector and makes the
       timing loop slip.
     - serious
     - Output 1 is derotated at ``phi + (F >>> 1) + 4096``, half of the full step.
     - slip, workload
   * - W-3
     - Issue order with aligned slow carriers
     - Three 4 Msym/s carriers among sixteen at 500 ksym/s that share one sample
       instant. The sixteen slow entries fill the queue ahead of the fast ones. Once they
       are issued, only the three fast carriers remain, which issue at most three times in
       four slots, so a slot in four is lost at full load and the backlog grows until the
       input FIFO overflows.
     - serious
     - Open. Proposed: issue the eligible entry of the carrier with the shortest latched
       symbol period, the oldest among equals. Otherwise the traffic statement must
       exclude this pattern.
     - three_fast with the sixteen slow carriers in one group. The present case spreads
       them over four groups, which the oldest-first rule serves.
   * - W-4
     - Clock offset over long aligned bursts
     - 32 carriers at 625 ksym/s with aligned parity send 4,095-symbol bursts together,
       with the sample clock 100 ppm fast and the core clock 100 ppm slow. The issue falls
       26 pairs behind over the bursts while the nominal peak already fills the queue.
     - moderate
     - Open. Either a queue of about 48 entries, or a traffic statement that keeps the
       queued load 200 ppm below 20 Msym/s during long bursts.
     - none yet. back_to_back with a fast ``smp_clk`` covers short bursts.
   * - W-5
     - Arrival jitter at full aligned load
     - In the same pattern at nominal clocks the queue is full at the peak and the input
       FIFO has 11 words free. Early arrivals of one sample interval on more than 11
       carriers at once overflow it.
     - moderate
     - Open. The remedies of W-4, or a traffic statement that narrows the jitter at full
       load.
     - none yet
   * - W-6
     - Seed deadline without margin
     - Five 4 Msym/s detections behind one estimate in service finish at
       6 x 150 = 900 cycles, exactly the deadline. Sample jitter (up to 30 cycles between
       the request and the seed pair), input FIFO latency (up to about 40 cycles) shorten the
       deadline below 900, and pair reads that hold the estimator's bank lengthen the
       estimate.
     - moderate
     - Open. Proposed: an estimate of at most 135 cycles, 810 for six, which leaves 90
       cycles for jitter and latency.
     - edf, and the estimator's cycle count
   * - W-7
     - First sample after a reset is odd
     - A carrier's first sample after a reset is odd, and its unique word is found on the
       odd phase at the first possible count. The seed pair's even half was then written
       before the reset (unknown after power-up, stale after a soft reset) and reaches EQD
       and the LMS update of symbol 1.
     - minor
     - Open. Proposed: the sequence tracker starts a carrier at its first even sample and
       drops odd samples before it.
     - resets, uw_soft (neither starts a carrier on an odd sample yet)
   * - W-8
     - SPI frame longer than 40 bits
     - A rule that frames of other than 40 bits are ignored cannot hold for a longer
       frame, whose write takes effect within 8 ``clk_core`` cycles after the 40th edge,
       before a 41st edge can come.
     - minor
     - The interface states that a frame is complete at its 40th bit and that later
       edges are ignored.
     - spi
   * - W-9
     - Estimator read meets a half-word write
     - For a detection on the odd phase, the estimator's last word is the one that the
       carrier's next odd sample completes. A port A read and a port B write of one word
       in one cycle collide in the two-port macro.
     - minor
     - The delay line holds an estimator read for one cycle when port B writes that word.
     - mixed, edf (detections on both phases)
