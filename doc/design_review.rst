====================
Design review
====================

The plan was reviewed against the requirements before any design work. Each fault was
worked as a concrete case through the plan, with the area, pin, port and timing budgets
recomputed, and the plan was fixed as the table says (DR-1 to DR-9). A second review of
the fixed plan found four more cases, which are fixed in the specification. The budgets
and the datapath algorithm were worked through once more while the specification and the
reference model were written (W-1 to W-9). The trial synthesis and the first placement
then found two more faults (T-1 and T-2).

Severity is serious when legal traffic loses or corrupts symbols or the chip cannot be
signed off, moderate when a target or a margin is missed in a corner, and minor when only
an unusual sequence is affected. A row is fixed when the fix is in the specification and
in the RTL or the flow, accepted when the fault stays and the design is sized around it,
and open otherwise. The runs named are the testbench's runs
(workload, mixed, all32, three_fast, edf, overflow, slip, queue_wait, back_to_back,
resets, uw_soft, spi, and the traffic bound runs full_bound, long_stretch, jitter_beyond,
longest, seed_bound and seed_late, whose lengths the interface document gives in section
Traffic) and the flow's checks (check-floorplan, early sign-off, and the
sign-off's grid, ir, lvs and shift-mode timing). The traffic bound runs are run by the
testbench script only, because the sign-off's bench holds twelve runs at most.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 12 26 8 7 24 18

   * - Row
     - Title
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - DR-1
     - TAP port cycles at L=2
     - Delayed LMS read six taps and the stored error and wrote both back, 14 accesses
       per symbol against 12 port cycles in a 6-cycle slot, which caps the throughput at
       17.1 Msym/s.
     - serious
     - fixed
     - The last LMS error lives in the ST1 live word. TAP does exactly six reads on port
       A and six writes on port B, and the burst-start centre tap replaces read data
       instead of being written.
     - workload (``msym_per_s`` at least 20.0). ``eq_lms`` reads and writes TAP on a
       fixed schedule per issue with no arbiter, so no access can be refused.
   * - DR-2
     - Issue tied to arrival
     - With no buffer between the pair read and the issue, 32 carriers at 625 ksym/s with
       aligned parity overflow the 16-word input FIFO within 64 cycles, and three 4 Msym/s
       carriers among slow ones lose issue slots to the scoreboard that are never
       recovered.
     - serious
     - fixed
     - A 16-entry symbol queue after the delay line. Issue of an entry whose carrier has
       no write-back in flight, each carrier's order kept, and 24 cycles as a hard limit
       on the loop. The specification states the channelizer order, and a dropped sample
       ends its carrier's burst with the error flag. The issue rule is refined by W-3.
     - all32, three_fast, overflow
   * - DR-3
     - Estimator queue and the seed deadline
     - First-come service let 28 slot-aligned 64 ksym/s detections delay a 4 Msym/s seed
       past its deadline, and 32 aligned detections overflowed a short request queue.
     - serious
     - fixed
     - One pending detection per carrier, served least time left first from the carrier
       table's period, and an estimate of 117 cycles (118 with port A free only every
       second cycle) against 30 symbol periods (900 cycles at 4 Msym/s). The margin is
       settled in W-6.
     - edf (no ``LATE_SEED`` count), all32 (32 detections together), and the
       estimator's cycle count
   * - DR-4
     - Detector state survives resets
     - No reset clears ST2 and ST3. A soft reset in the middle of a unique word completed
       a false match against misplaced delay-line words, and after power-up the SRAM's
       unknown contents reached ``sb_valid`` in the netlist testbench.
     - serious
     - fixed
     - One stale flop per carrier and phase, set by both resets. A stale word is written
       cleared instead of updated, and a carrier matches only from the 35th sample of the
       detecting phase since the reset (W-7).
     - uw_soft, resets, and the four-state reset simulation
   * - DR-5
     - Burst start used stale samples
     - At the start symbol the Farrow history and the four older EQD samples came from
       before the seed, so the first decision and its loop and LMS updates used pre-burst
       samples, and the flags were one symbol late.
     - moderate
     - fixed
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
     - fixed
     - Each issue also carries the next pair as look-ahead, ``mu`` is bounded, and a
       burst that leaves the range is ended. Refined by S-1 and S-2.
     - slip (carrier 0 moves ``mu`` across 1.0 and back)
   * - DR-7
     - Metal5 straps miss the upright SRAMs
     - Metal5 is horizontal in the kit. Turned R90 or R270, the SRAMs' Metal4 supply
       strips run parallel to the Metal5 straps, so five macros had no planned supply
       connection.
     - moderate
     - fixed
     - Horizontal Metal5 straps for the R0 and MX macros, and TopMetal1 straps stacked
       down to Metal4 in a macro grid for the upright ones.
     - check-floorplan (supply pins and grid connectivity), sign-off grid, ir and lvs
   * - DR-8
     - Utilization measured before scan
     - The placed netlist has scan flops, about 14.5 um2 larger each, so a core sized on
       the synthesized netlist reads about 63% once placed.
     - moderate
     - fixed
     - 56% is measured on the scan-replaced netlist at the floorplan. The trial run
       measures 0.5618 with a 1,864 um core and a 2,590 um die, still core-limited (T-1).
     - check-floorplan (utilization)
   * - DR-9
     - Throughput goal under L=1
     - The accepted L=1 datapath gives 10 Msym/s, which a fixed 20.0 goal would fail by
       design.
     - moderate
     - fixed
     - The goal follows L: 20.0 at L=2 as planned, 10.0 at RTL freeze if the trial
       synthesis fixes L=1. The trial synthesis kept L=2 (T-1), so the goal is 20.0.
     - the locked goal on ``bench_msym_per_s`` (workload)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 12 26 8 7 24 18

   * - Row
     - Title
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - S-1
     - Timing range one symbol wide
     - The seed range [-0.5, 1.5) was also the tracking range. A burst seeded near
       ``mu`` = 1.45 whose symbol clock is 30 ppm off drifts past 1.5 within 1,000
       symbols and was ended with the error flag, although its traffic is legal.
     - serious
     - fixed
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
     - fixed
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
     - fixed
     - Only burst pairs (two pre-roll pairs and the burst's symbols) are queued. The
       specification states the traffic: burst load at most 20 Msym/s at nominal rates,
       clocks within +-100 ppm, bursts of at most 4,095 symbols, and a guard time of at
       least 4 symbols.
     - back_to_back (five 4 Msym/s carriers, three bursts each at the minimum guard,
       with ``smp_clk`` 200 ppm fast), mixed
   * - S-4
     - Scan capture untimed
     - The shift-mode constraints held ``scan_en`` at 1 by case analysis, so the capture
       cycle at 25 MHz was never timed, including paths between domains that all run on
       ``clk_core`` in test.
     - moderate
     - fixed
     - The shift-mode constraints set only ``test_mode`` = 1 by case analysis and leave
       ``scan_en`` free, with all clocks on ``clk_core`` and no asynchronous clock groups.
     - shift-mode timing with ``scan_en`` free


Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 5 12 26 8 7 24 18

   * - Row
     - Title
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - W-1
     - LMS update climbs the error
     - The error is ``z - ref``, and the update added ``e * conj(v) >>> LMS_STEP`` to the
       taps, which climbs the gradient. With one tap at 1.1 and a reference of 1.0 the tap
       grows on every update.
     - serious
     - fixed
     - The update subtracts: ``W' = sat16(W - (g >>> LMS_STEP))`` per component.
     - workload, mixed (equalizer converges, records match the model)
   * - W-2
     - Half-symbol sample derotated without the pi/4 step
     - The NCO advances ``F`` plus pi/4 per symbol, but output 1 was derotated at
       ``phi + F/2``. The on-time sample then carries the extra pi/4 step and the
       half-symbol sample does not, which biases the Gardner detector and makes the
       timing loop slip.
     - serious
     - fixed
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
     - open
     - Decided: among the entries that are the oldest of their carrier and whose carrier
       has no write-back in flight, the one whose carrier has the shortest latched symbol
       period issues, the oldest among equals. The rule is in the specification. The
       scheduler RTL of the frozen netlist still issues the oldest eligible entry and
       latches no period. The rule was written and run on the branch ``issue-rule``
       (a period latched per carrier at detection, with every pair of queued entries
       compared): its case one_group, sixteen 500 ksym/s carriers on one sample instant
       beside three at 4 Msym/s, loses 504 of 2,970 records to input FIFO overflow on the
       frozen RTL and passes with the rule, and the other twelve runs pass too. It adds
       about 6,100 cells (88,000 um2) to the scheduler, and it came after the layout of
       this pass had been started, so it is the first change queued after the freeze. On
       that branch queue_wait no longer makes its fast carrier wait, and needs a slower
       carrier to test the look-ahead again.
     - three_fast spreads the slow carriers over four groups, which either rule serves.
       one_group (branch ``issue-rule``) fails on the frozen RTL.
   * - W-4
     - Clock offset over long aligned bursts
     - 32 carriers at 625 ksym/s with aligned parity send 4,095-symbol bursts together,
       with the sample clock 100 ppm fast and the core clock 100 ppm slow. The issue falls
       26 pairs behind over the bursts while the nominal peak already fills the queue.
     - moderate
     - fixed
     - Traffic statement: averaged over any 0.25 ms or longer, the offered load stays
       within one symbol per six ``clk_core`` cycles. At nominal clocks that is the
       20 Msym/s limit itself. At the clock tolerances the offset gains at most one pair
       of the 3 pairs of room that the worst pattern leaves, and W-5's jitter takes one
       more. A queue of 48 entries was not taken, because it would add about 3,000 flops.
     - full_bound (249.6 us stretches of full aligned load at the clock tolerances, every
       burst whole), long_stretch (0.84 ms, overflow counted and flagged after 0.76 ms),
       longest (4,095-symbol bursts at full load and nominal clocks)
   * - W-5
     - Arrival jitter at full aligned load
     - In the same pattern at nominal clocks the queue is full at the peak and the input
       FIFO has 11 words free. Early arrivals of one sample interval on more than 11
       carriers at once overflow it.
     - moderate
     - fixed
     - Traffic statement: a sample is never early and, apart from its wait for the port,
       at most 50 ns late. That is one issue slot, so jitter adds at most one pair at full
       load. The bound holds under either issue rule, because it counts entries and no
       slot is lost while four or more carriers have entries queued.
     - full_bound (50 ns on every other pair, with the W-4 clock offset), jitter_beyond
       (150 ns, overflow counted and flagged)
   * - W-6
     - Seed deadline without margin
     - Five 4 Msym/s detections behind one estimate in service. The estimate takes 135
       cycles (136 with port A in the other phase, 139 with the seed write's wait and the
       next start), so six end within 834 cycles against the 900-cycle deadline, which
       leaves less than the 55 that jitter (15 cycles) and input FIFO latency (40) can
       take. When the request comes less than about 65 cycles before the estimate in
       service ends, the dispatch may start a slow request first (899 cycles). Each pair
       read in the estimator's bank during its reads adds up to 2 cycles, about 35 per
       estimate with five fast carriers in one bank.
     - moderate
     - fixed
     - Two vectoring engines in ``uw_est`` shorten an estimate to 117 cycles, bit for
       bit the same, for 863 more cells in a synthesis of the unit alone. The traffic
       statement adds at most two carriers faster than 2 Msym/s in a delay-line bank,
       which bounds an estimate at 132 cycles, and while such carriers offer more than
       16 Msym/s no other unique word ends in the 50 us before one of their bursts, so
       the estimator is idle when their requests come. The worst case is then 780 of 900
       cycles with every term at its worst. The cases workload, back_to_back and edf now
       number their fast carriers to the bank rule. A dispatch that sees a new request at
       once would remove 65 cycles more.
     - seed_bound (five fast carriers in three banks at the 50 us clear start, no late
       seed), seed_late (one bank, 19.8 us and a slow estimate first, one late seed
       counted and its records flagged), edf, and the unit synthesis of ``uw_est``
   * - W-7
     - First sample after a reset is odd
     - A carrier's first sample after a reset is odd, and its unique word is found on the
       odd phase at the first possible count. The seed pair's even half was then written
       before the reset (unknown after power-up, stale after a soft reset) and reaches EQD
       and the LMS update of symbol 1.
     - minor
     - fixed
     - The count saturates at 35, and a match needs the 35th sample of the detecting
       phase since the reset or a pairing loss. The pre-roll then starts at pair 1 or
       later, whose samples were all written after the reset.
     - resets, uw_soft. No run yet starts a carrier on an odd sample.
   * - W-8
     - SPI frame longer than 40 bits
     - A rule that frames of other than 40 bits are ignored cannot hold for a longer
       frame, whose write takes effect within 8 ``clk_core`` cycles after the 40th edge,
       before a 41st edge can come.
     - minor
     - fixed
     - The interface states that a frame is complete at its 40th bit and that later
       edges are ignored.
     - spi
   * - W-9
     - Estimator read meets a half-word write
     - For a detection on the odd phase, the estimator's last word is the one that the
       carrier's next odd sample completes. A port A read and a port B write of one word
       in one cycle collide in the two-port macro.
     - minor
     - fixed
     - An estimator read is not granted in a cycle in which port B writes the same word.
     - mixed, edf (detections on both phases)


Found in the trial implementation
=================================

.. list-table::
   :header-rows: 1
   :widths: 5 12 26 8 7 24 18

   * - Row
     - Title
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - T-1
     - Cell count twice the plan
     - The flow's hierarchical synthesis at commit ``c769cb0`` gave 70,366 cells against
       the plan's 32,000, and 1,136,302 um2 of standard cells after scan replacement
       against 630,000. The excess is mainly in ``sched`` (20,966 cells against 1,500),
       which holds the 16-entry queue of 98-bit entries with the five samples that S-2
       moved into it and the burst state of 32 carriers, and in ``uw_est`` (9,919 against
       4,500).
     - moderate
     - accepted
     - We keep L = 2 for the 20 Msym/s throughput. One lane would take ``eq_lms`` from
       7,545 to 5,349 cells in a synthesis of that unit alone, which leaves the chip far
       above the plan either way. The floorplan is sized from the trial run: core
       1,864.32 x 1,863.54 um, die 2,590 um, 27 pad slots per side, still core-limited.
     - check-floorplan (utilization 0.5618), and the per-unit area report of
       ``make synth-units``
   * - T-2
     - Reset reaches ``sb_valid`` combinationally
     - Each reset synchronizer gates its output with its reset input, and ``sb_tx`` forces
       ``sb_valid`` low with the half-rate reset. That leaves a combinational path from
       the ``rst_n`` pad through both synchronizers to the ``sb_valid`` pad. In the timing
       of the placed chip at the slow corner it arrives at 9.81 ns against the 6.33 ns
       that the east port's window leaves, and the core synchronizer's flop reaches
       ``sb_valid`` by the same path.
     - serious
     - open
     - ``brx_rst_sync`` and ``sb_tx`` are to be changed so that ``sb_valid`` comes from
       a flop and no reset reaches a port without passing one, while ``sb_valid`` still
       stays 0 during the reset.
     - func timing of the routed chip at both corners, the four-state reset simulation,
       and resets
