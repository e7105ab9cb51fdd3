====================
Design review
====================

The plan was reviewed against the requirements before any design work. Each fault was
worked as a concrete case through the plan, with the area, pin, port and timing budgets
recomputed, and the plan was fixed as the table says (DR-1 to DR-9). A second review of
the fixed plan found four more cases, which are fixed in the specification. The budgets
and the datapath algorithm were worked through once more while the specification and the
reference model were written (W-1 to W-9). The trial synthesis and the first placement
then found two more faults (T-1 and T-2), and the timing of run 09 two more (C-1 and C-2).

Severity is serious when legal traffic loses or corrupts symbols or the chip cannot be
signed off, moderate when a target or a margin is missed in a corner, and minor when only
an unusual sequence is affected. A row is fixed when the fix is in the specification and
in the RTL or the flow, accepted when the fault stays and the design is sized around it,
and open otherwise. A run of legal traffic that fails on an open row is kept in the
testbench script as a listed miss: it prints its failure, and the script fails once it
passes. The runs named are the testbench's runs
(workload, mixed, all32, three_fast, edf, overflow, slip, queue_wait, back_to_back,
resets, uw_soft, spi, one_group, octave_edge, uw_in_data, timing_late, tune_llr,
tune_lms, tune_gains, tune_uw, and the traffic bound runs full_bound, long_stretch,
jitter_beyond, longest, seed_bound, seed_late, queue_full, tail_bound, tail_beyond,
handover, handover_short, handover_group, group_375k and store_full, whose lengths
the interface document gives in section Traffic) and the flow's checks (check-floorplan,
early sign-off, and the sign-off's grid, ir, lvs and shift-mode timing). The sign-off's
bench holds twelve runs at most, so one_group, octave_edge and group_375k run inside its
three_fast item, seed_kill inside its all32 item, store_full and queue_full inside its
overflow item, handover_short and edf inside its queue_wait item, the cases of
uw_in_data and timing_late inside its slip item, the store reset of store_reset inside
its resets item, and pair_loss_deep is an item of its own. The other traffic bound runs
are run by the testbench script only.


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
       ends its carrier's burst with the error flag. The issue rule is refined by W-3,
       and row B-3 adds a backlog store behind the queue.
     - all32, three_fast, overflow (its case store_full fills the store and overflows
       the input FIFO)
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
     - The true timing at the seed stays in [-0.5, 1.5) (B-2) and tracking may use
       [-1.0, 2.0). Drift and loop jitter are bounded to 0.5 sample per burst (4,095
       symbols at 50 ppm give 0.41), and every issue carries samples -2 to 4.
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
     - fixed
     - Issue by period class. Among the entries that are the oldest of their carrier and
       whose carrier has no write-back in flight, the one of the lowest class issues, the
       oldest among equals. The class is the octave of the carrier's symbol period
       latched at detection (below 64, 128 and 256 cycles, or longer). Up to m = 4
       carriers of one period in the lowest class then wait at most 7 + 6(m - 1) cycles
       (19 for three at 4 Msym/s), hold one entry each, and leave the other slots to
       slower entries, so an opportunity is lost only when no slower entry is queued.
       The specification derives this and says what it does not cover. one_group lost
       504 of its 2,970 records on the frozen RTL and passes. The scheduler alone grows
       from 15,414 to 15,980 cells (279,404 to 288,685 um2), where a pick by exact
       period, which compared every pair of queued entries, cost about 6,100 cells.
       queue_wait now uses a 1.875 Msym/s carrier that waits behind eleven entries of
       its own class, 69 cycles against its 64-cycle period in the case generator's
       issue model.
     - one_group, three_fast, octave_edge (periods either side of 64, 128 and 256
       cycles at 19.97 Msym/s), queue_wait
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
       burst whole), long_stretch (0.84 ms, 3 pairs beyond the bound, which the backlog
       store of row B-3 now takes), longest (4,095-symbol bursts at full load and nominal clocks)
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
       (150 ns, 3 pairs beyond the bound, which the backlog store of row B-3 now takes)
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
       seed), seed_late (one bank, 20.89 us and a slow estimate first, one late seed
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
     - fixed
     - ``brx_rst_sync`` no longer gates its output with its input, so each domain's
       reset comes from the synchronizer's second flop (with ``test_mode`` holding it
       inactive in test), and ``sb_valid`` is the output of a flop that the half-rate
       reset clears. No reset reaches a port without passing a flop, and ``sb_valid``
       stays 0 during the reset. The change was made before the freeze.
     - func timing of run 09 at every corner (the soft-bit port's window met, with no
       path from ``rst_n`` to ``sb_valid``), the four-state reset simulation, and
       resets


Found in the closure work
=========================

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
   * - C-1
     - Derotator output crosses the die unregistered
     - Run 09 missed setup at the slow corner in ``func`` by 0.63 ns on 25 endpoints.
       The worst path ran from the product register ``u_nco_rot/i_cos_high[1]`` through
       the derotator's adders and saturation and the FIR operand multiplexer into
       ``u_eq_lms/fir_sample[8]``. Its two ends were placed 1.26 mm apart, at
       (2,165, 2,189) um in the north-east corner of the core and (1,968, 1,130) um among
       the equalizer's cells. Of its 7.69 ns of data path, 6.37 ns were logic in 42
       stages and 1.32 ns were repeaters and wire, as read by a single-corner timing of
       run 09's final database with the sign-off's slow parasitics, which puts the path
       at -0.91 ns. 18 of the 25 endpoints took this
       interface, 15 FIR operand bits and 3 bits of the timing detector's ``ted_now``.
     - serious
     - fixed
     - The FIR and the timing detector take the derotated samples from the
       derotator's output register. The equalizer's MAC schedule and the loops' symbol
       context start a cycle later, so the state write-back moves from cycle 18 to 19
       after the issue, or 20 on a collision, against 24.
     - every testbench run, workload (``msym_per_s`` 20.0). The timing of the next
       routed chip has to show the setup met. The other 7 endpoints are not on this
       interface: 6 bits of ``u_eq_lms/fir_re`` and ``fir_im`` (the FIR multiplier from
       ``fir_sample``, whose flops placement had pulled about 0.8 mm from the MAC
       registers towards the derotator) and ``u_uw_det/det_valid`` (from
       ``u_spi_regs/cfg_uw_pattern``).
   * - C-2
     - ``sb_clk`` in shift
     - In shift the ``sb_clk`` port carried ``clk_core`` from its falling edge through
       the input pad, the ``clk_half`` multiplexer and the output pad, 4.25 ns at 10 pF
       against the 4.75 ns that the 15 ns output budget leaves of half the period.
       Run 09 missed it by 2.67 ns at the slow corner.
     - serious
     - fixed
     - ``sb_clk`` is held low while ``test_mode`` is 1 by a kit NOR gate
       (``u_clkrst/u_sb_clk_hold``) after the ``clk_half`` multiplexer, as ``spi_miso``
       already was. ``test_mode`` is static in ``func``, so the gate passes ``clk_half``
       without a glitch, and the ``sb_clk`` generated clock traces through it.
     - shift-mode timing of the next routed chip (the port is constant there), the
       four-state reset simulation, the soft-bit port's timing in ``func``
   * - C-3
     - ``smp_clk`` budget left out the pads
     - The plan held the ``smp_clk`` tree, shift multiplexer included, to 1.0 ns at the
       slow corner. A falling clock takes 0.88 ns through the input pad there and the
       multiplexer 0.51 ns, so no tree meets it. Run 09's capture clock reached the
       falling-edge flops 2.08 ns after the ``smp_clk`` pin, with the port's window met
       (hold slack 0.50 ns at slow and 1.37 ns at fast, setup 1.01 ns).
     - moderate
     - fixed
     - The budget is derived again from the hold rule at the pins with the pads
       counted. The clock path may reach 2.57 ns at slow, and the specification holds it
       to 2.4 ns.
     - sign-off's port timing at every corner, and the clock tree report's ``smp_clk``
       item
   * - C-4
     - SRAM output register placed across its macro
     - The plan registers every SRAM output beside its pins, but placement pulls each
       register towards its loads. In run 09 ``u_loops/st0_q[16]`` sat 340 um east of
       ``u_st0``, whose pins face west, and ``A_DOUT[16]`` drove 113 fF against the
       macro's 64 fF limit.
     - moderate
     - fixed
     - After global placement, every register fed straight from an SRAM output is moved
       just outside the halo, level with its pin, and legalized there.
     - sign-off's capacitance check on the next routed chip
   * - C-5
     - Data transition limit of 6 ns
     - The constraints allowed every net 6 ns, the output pads' figure for the board's
       load, so the core was held only to the cells' own 2.5 ns. Run 07's placement left
       1 to 2 ns slews, and placed slack moved by 1 ns between runs.
     - moderate
     - fixed
     - Core nets are held to 1.2 ns at every corner, the cells' 1.263 ns table point and
       about a seventh of the period. The output pads' outside pins are listed to
       sign-off as facing the board. Their bond pad cells cannot be listed and take the
       core's limit, which they miss (2.81 ns at slow in runs 13 and 15). That row is a
       tool row, and ``make check-bond-pads`` holds the bond pad pins to the listed pads
       and the board's limit instead.
     - sign-off's slew check at every corner and mode (run 15: only the bond pads over),
       and ``make check-bond-pads`` (run 15)
   * - C-6
     - Clock tree not balanced
     - Run 09's routed tree had 4.02 ns of insertion and 2.11 ns of skew at the slow
       corner in ``func`` (1.56 ns in ``shift``), against 3.5 and 0.6 ns. The clock gates'
       subtrees ended up to 1 ns apart, the pad drove 1.1 mm of bare wire to the roots,
       and the half-rate flops came last, behind the divider, its multiplexer and a second
       tree.
     - serious
     - open
     - A trunk of two buffers from the pad, the builder's tree under each gate, the
       half-rate flops fed from the multiplexer four to a buffer, and delay padding of
       every gate, early leaf net, SRAM pin and multiplexer shift input to one target,
       round by round. Run 12's tree stage gives 3.34 ns and 0.55 ns in ``func`` and
       3.70 ns and 1.38 ns in ``shift`` at the slow corner, and the routed release run 13
       3.39 and 0.86 ns, 3.62 and 1.39 ns. The shift spread comes from the pad, which
       passes a falling edge 0.63 ns slower than a rising one, so every falling-edge flop
       is late (specification, section Clock tree). Run 14's falling-edge taps met every
       limit at its tree stage and routed to 0.96 ns of skew, and run 15 to 0.945 ns.
       Run 19 balanced the routed tree in the ECO (C-11): 0.50 ns in ``func``, 0.70 ns in
       ``shift``. The table below gives the review of this change.
     - the clock tree report at the tree stage (runs/12_clock_groups.txt) and on the
       routed chip with sign-off's extraction (runs 13 and 14)
   * - C-7
     - Post-freeze changes against the frozen outline
     - The issue by period class (+9,281 um2) and the estimator's second vectoring engine
       (+11,410 um2) took the utilization in the frozen outline to about 0.566, over the
       0.565 that a change after the freeze may reach. The placed netlist had a tie cell
       for every tied register pin, 4,260 of them, about 31,000 um2.
     - moderate
     - fixed
     - Eight pins of one register share a tie cell, the kit's fanout limit. That removes
       3,664 ties, and the netlist with every post-freeze change measures 0.5605.
     - check-floorplan (utilization, run 11)

   * - C-8
     - ECO hold rounds slow the setup paths
     - Each ECO round starts with repair_design at its own corner. In the hold rounds at
       the fast corner it put a ``sg13g2_buf_1`` on a long net, fast enough there, which
       at the slow corner took 1.2 ns at 1.39 ns of slew. Setup at slow in ``func``
       went from met after the first round to -1.36 ns on 22 endpoints at sign-off.
     - serious
     - fixed
     - A fourth round repairs setup at the slow corner after the hold rounds. Run 13
       then met setup at every corner (+0.08 ns) with hold still met (+0.04 ns).
     - sign-off's slack item (run 13)
   * - C-9
     - Divider's toggle flop early in shift
     - The toggle flop is clocked ahead of the core flops by the delay of the half-rate
       branch below it, so that the half-rate flops arrive with the rest. In ``shift``
       ``scan_en`` reaches its scan enable like every register's, and sign-off holds
       such registers within 1.2 ns of the mean. It was 1.33 ns early in run 09, 1.48 ns
       in run 13 and 1.56 ns in run 14.
     - moderate
     - fixed
     - The tree stage gives the flop its own copy of the ``clk_half`` multiplexer
       (``clkmux_toggle``), with ``clk_core`` on both inputs and ``test_mode`` on its
       select. The functional input keeps the early tap, and the test input is padded to
       the flops' target. The netlist's function is unchanged.
     - sign-off's port skew item in ``shift`` (run 15: the worst register 0.48 ns from
       the mean)
   * - C-10
     - Slew left over by the ECO's repair_design
     - After four ECO rounds run 13's extraction still had a ``buf_2`` driving four
       buffers over about 1,000 um at 1.39 to 1.46 ns, and ``u_st0`` ``A_DIN[9]`` at
       1.08 ns against the macro's 0.60 ns at the slow corner. repair_design, run on
       placement estimates of the nets it touches, did not see them.
     - moderate
     - fixed
     - Every ECO round reads the pins still over their limits on the extraction after
       repair_design. An SRAM input gets a ``buf_4`` beside the pin, a net driven by a
       smaller buffer gets a ``buf_8`` in its place, and another driver gets a ``buf_8``
       among the pins over the limit.
     - sign-off's electrical items (run 15: only the bond pad pins over, the tool row)
   * - C-11
     - Routing spreads the balanced tree
     - The padding is set on placement parasitics. Routed, run 14's tree went from 0.54 to
       0.96 ns of skew and run 15's to 0.93 ns. The SRAM clock pins came 0.17 to 0.47 ns
       ahead of the flops' median instead of about 0.3 ns, and the branches with the most
       padding (the per-carrier gates of ``sched``) came up to 0.46 ns after it. A clock
       wire estimate set to the routed average did not change that (run 16).
     - serious
     - open
     - A first ECO round balances the tree on the routed chip's extraction. A branch more
       than 0.2 ns after the median loses padding one step at a time, each SRAM clock pin
       is brought to 0.25 ns ahead of the median, and clock pins over the slew limit get a
       ``buf_4`` of their own.
     - the clock tree report on the ECO's output with sign-off's extraction (run 17:
       0.50 ns in ``func`` and 0.56 ns in ``shift`` at slow, insertion 3.19 ns; run 19:
       0.50 ns in ``func``, 0.70 ns in ``shift`` with the C-12 delay, and one setup
       endpoint at -0.041 ns where the round left an early capture flop early)
   * - C-12
     - ``scan_en`` to the falling-edge flops in shift again
     - Run 14's multiplexer copies tap the falling-edge flops' clock earlier, which took
       the 0.06 ns that run 13 had on this half-cycle path. Run 15 missed it by 0.037 ns
       at fast and 0.010 ns at typical. Sizing the scan enable's buffers reached only
       -0.026 ns.
     - moderate
     - fixed
     - In the fast ``shift`` round each falling-edge copy's shift clock input gets
       ``buf_2`` cells until ``scan_en`` meets setup at its flops with 0.02 ns to spare
       (finer steps and 0.01 ns since C-14).
       On run 15's database two went on the sample port's copy (+0.043 ns after them) and
       one on the SPI copy.
     - sign-off's slack items in ``shift`` (run 19: +0.048 ns at fast). The delay costs
       0.13 ns of shift skew at slow (C-11).
   * - C-13
     - One clock pin over the slew limit
     - A padding ``buf_4`` of the tree stage drives ``u_dly_line/arr_phase`` beside it
       and ``wb_phase`` 370 um away. The routed wire gave ``wb_phase`` 327 ps of clock
       slew at typical in run 13 and 308 ps in run 15, against 150 ps. The tree stage's
       straggler step, on placement estimates, saw it under its threshold.
     - moderate
     - fixed
     - The ECO's clock round buffers every clock pin over 0.22 ns at the slow corner on
       the extraction with a ``buf_4`` beside it (``wb_phase`` from 0.457 to 0.042 ns at
       slow on run 15's database).
     - sign-off's clock slew item (run 19: 98 ps at typical)
   * - C-14
     - Shift skew from both ends at once
     - Run 19 met the skew in ``func`` (0.50 ns) and missed it in ``shift`` at slow
       (0.701 ns). The sample port's rising capture flops, which only ``shift`` clocks
       from ``clk_core`` through their multiplexer's shift input, came first at 2.63 ns,
       0.35 ns ahead of the median, and the falling-edge flops last at 3.33 ns, with the
       C-12 delay. The clock round had balanced ``func`` alone, and a multiplexer rule
       that read the shift arrivals through the functional input came out 0.1 ns late.
     - moderate
     - fixed
     - A second clock round runs in ``shift`` at the slow corner and pads every leaf net
       more than 0.25 ns ahead of the median (the functional round does the same there).
       The C-12 delay goes in finer steps: a ``buf_2``, the buffers below the copy from
       ``buf_4`` to ``buf_2``, that ``buf_2`` to a ``buf_1``, then more ``buf_2``, with
       0.01 ns to spare. A margin of 0.2 ns and a lighter ``scan_en`` pad load (run 22)
       were tried and reverted: the falling-edge flops then took more delay, not less.
     - the clock tree report on sign-off's extraction (run 21, clean checkout: 0.490 ns
       in ``func`` and 0.591 ns in ``shift`` at slow, 9 ps inside the limit, with
       ``scan_en`` setup in ``shift`` at +0.014 ns at fast; runs 23 and 24: 0.593 ns
       in ``shift``, run 24 a clean checkout)
   * - C-15
     - A setup miss made by the clock
     - Run 19's one setup miss, ``u_uw_det/hist_q`` to ``det_valid`` at -0.041 ns (slow,
       ``func``), was launched at 3.10 ns and captured at 2.59 ns with the early derate:
       0.5 ns lost to the clock. Sizing stopped at +0.023 ns on the round's estimate,
       which read 0.06 ns better than sign-off.
     - moderate
     - fixed
     - After the setup repair of each functional ECO round, a flop whose inputs have less
       than 0.1 ns of setup slack on the estimate gets a ``buf_2`` in front of its clock
       pin, up to three, while the paths it launches keep 0.3 ns of setup slack and those
       it captures 0.5 ns of hold slack at the slow corner. In run 21 the last round's
       estimate read ``det_valid`` at +0.15 ns and the step did not act; sign-off read
       -0.023 ns. The last round now also takes the flops under 0.1 ns on the extraction
       read before it, crediting half of the estimated sizing gain.
     - sign-off's slack item (run 21: -0.023 ns, one endpoint; run 23, the last round
       again with this change on run 21's chip, and run 24, a clean checkout with it:
       ``det_valid`` met, worst func setup +0.129 ns at slow, func skew 0.577 ns)

Review of the clock tree
========================

The balanced tree of C-6 changes the plan's clock structure, so it was reviewed by one
reviewer who had no part in it, from the requirements, the plan, the specification and
the flow's scripts, on the tree-stage databases of run 09's and run 11's placements. The
findings:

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
   * - K-1
     - Shift insertion over 3.5 ns
     - At the slow corner in ``shift`` the sample port's falling-edge capture flops
       arrive at 3.74 ns. The pad's falling edge takes 1.07 ns (0.44 ns rising), and the
       sample multiplexer's shift input already arrives too late, while padding can only
       add delay.
     - serious
     - open
     - Feed each multiplexer's shift input from the trunk and pad it up, and let the
       falling-edge branches under each multiplexer arrive ahead of the rising ones by
       the pad's difference. Run 14 did so with a multiplexer copy for the falling-edge
       flops (3.48 ns routed in both modes); it is not in release 1.0, where run 13 has
       3.62 ns.
     - the clock tree report in ``shift`` (runs 13 and 14)
   * - K-2
     - SPI domain early in shift
     - The 91 SPI flops average 2.36 to 2.47 ns at slow in ``shift`` against a 3.15 ns
       target, because the ``spi_miso`` flop below the same multiplexer is late by the
       pad's falling edge. Hold in ``shift`` then fails on 40 to 42 endpoints at every
       corner (-0.41 ns worst at fast), against 3 with the old tree.
     - serious
     - open
     - As K-1. The timing ECO's hold round in ``shift`` repairs the hold misses on the
       routed chip meanwhile: run 13 met hold in ``shift`` at every corner (+0.04 ns at
       fast).
     - shift-mode hold of the routed chip after the ECO (run 13)
   * - K-3
     - Half-rate branches grouped by height only
     - One branch buffer drives flops at x of 934 um and of 1,807 to 1,976 um. The
       half-rate flops then span 0.55 ns, ``data_q[9]`` sits 0.40 ns from the mean of
       the soft-bit port's registers, and two of them reach 154 and 174 ps of clock-pin
       slew at typical.
     - serious
     - open
     - Group the half-rate flops by position in both axes, with the FIFO flops apart
       from the port registers beside the east pads. Run 14 grouped them by distance and
       passed sign-off's clock-pin slew; not in release 1.0.
     - sign-off's clock slew and port skew items (runs 13 and 14)
   * - K-4
     - Straggler buffers after balancing
     - A flop that legalization moved away from its leaf gets a buffer after the padding
       rounds, which adds 0.58 ns to ``read_ptr[2]`` (3.43 ns) and 0.33 ns to
       ``data_q[9]``, where fast hold then misses by 0.003 ns.
     - moderate
     - open
     - Buffer the stragglers before the padding rounds, or time one more round after.
     - the clock tree report
   * - K-5
     - Divided-clock hold read in a two-corner session
     - With both corners loaded the tree stage read +0.07 ns of hold, while the fast
       corner alone gives -0.055 ns on ``u_sb_tx/sent_last`` (``clk_core`` to
       ``clk_half``).
     - moderate
     - open
     - The timing ECO times hold one corner a session on the routed chip. The tree
       stage's own repair should do the same. Run 13 met hold at every corner after the
       ECO.
     - hold at the fast corner after the ECO (run 13)
   * - K-6
     - Padding rounds may stop unconverged
     - Round 12 still moved a gate, and the loop ended at its cap without a warning. The
       latest leaf mean stayed at 3.33 to 3.34 ns from round 2 on.
     - moderate
     - fixed
     - The loop now warns (FLW-0974) when it stops at its cap. The ECO's clock round
       (C-11) times the routed tree again after every change.
     - the tree stage's log
   * - K-7
     - Clock tree report's library
     - The report read the kit's later standard-cell view, not the flow platform's that
       sign-off reads, and it counts the 19 half-rate flops twice in ``func``.
     - minor
     - fixed
     - The report reads the platform's standard-cell and 64x64 SRAM views, and counts
       the half-rate flops once in ``func``.
     - the clock tree report (run 12, 0.03 ns earlier than with the kit's view; run 17,
       8,577 flops in ``func`` against 8,596)

The reviewer found these holding: the skew does not grow at the typical and fast corners
(0.50 and 0.49 ns at the tree stage), the SRAMs' lead shrinks with the corner but their
input hold still holds at fast, the soft-bit port's window, the clock gates' enable
timing, and the extra clock power (about 6 mW, which leaves the static IR drop near
8.9 mV against 36 mV).


Found by later testbench cases
==============================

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
   * - B-1
     - Unique word in the burst's data
     - The carrier was armed again when the burst's last pair arrived undelayed, 64
       pairs before that pair was queued. A burst of 68 symbols whose last 31
       transitions are the unique word lost its last 34 records to a burst found in its
       data, and a 40-symbol burst with a word of period 8 was replaced by the burst
       found at its symbol 39.
     - serious
     - fixed
     - The carrier re-arms when 31 of its burst's pairs are left to queue, so a new
       seed pair always comes after the burst's last pair, and a legal next burst is
       still found one pair after the re-arm.
     - uw_in_data (cases a and b)
   * - B-2
     - Seed clipped half a sample short
     - The detector takes the first matching phase, up to 0.79 sample before the
       symbol centre. A 4,095-symbol burst detected on the odd sample 0.6 sample before
       its centre was seeded at 1.496 against 1.6, and 50 ppm of drift ended it with
       the range error 303 symbols early.
     - serious
     - fixed
     - The timing is measured to 0.75 sample, and a centre 1.5 samples or more after
       the detecting pair's even sample moves the burst one pair later.
     - timing_late, model test ``test_seed_follows_detecting_sample``
   * - B-3
     - Load counted only at the port
     - The queue is fed as the pairs leave the delay line, 64 of each carrier's symbol
       periods after they arrive. A 1.875 Msym/s burst that ended 0.25 us before five
       4 Msym/s bursts started put 21.9 Msym/s on the issue for about 18 us while the
       port carried at most 20 Msym/s, and the input FIFO overflowed (9 drops, three
       bursts cut). The backlog can reach about 1,700 pairs when 27 carriers at
       64 ksym/s hand a full load to five at 4 Msym/s.
     - serious
     - fixed
     - A backlog store of 2,048 entries behind the queue, with seeds carried in their
       carrier's order (section Review of the backlog store, rows S-1 to S-9). It adds
       two SRAMs and grows the die (row S-5).
     - tail_beyond, handover, handover_short, store_reset, and the queue model
   * - B-4
     - Tuning registers used half
     - A symbol could take two values of one tuning register and an estimate two
       unique words: ``demap`` formed LLR0 and LLR1 a cycle apart from a scale loaded
       every cycle, ``eq_lms`` moved its six taps over several cycles with the step
       loaded every cycle, ``loops`` ran its two loop filters cycles apart on gains
       loaded every cycle, and ``uw_est`` read the pattern at every word. Records that
       no order of the writes gives came out without err.
     - moderate
     - fixed
     - Each symbol takes ``LLR_SCALE``, ``LMS_STEP`` and ``LOOP_GAINS`` once and carries
       them, and each estimate takes the pattern as it starts.
     - tune_llr, tune_lms, tune_gains, tune_uw


Found in a rebuild
==================

A ``make signoff`` from a clean checkout of the released flow on a second machine of the
same kind ended in SIGNOFF FAIL, although run 24 had met every timing item. These rows
come from its logs and from the project's own checks.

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
   * - R-1
     - Capture delay outside the clock targets
     - The last ECO round's capture delay put 15 ``buf_2`` on 7 flops after both clock
       balance rounds, three in front of ``u_loops/issue_flags[3]``, whose clock pin
       reached 3.521 ns. The skew rose to 0.840 ns in both modes at slow, and the
       flop's setup still failed by 0.073 ns.
     - serious
     - fixed
     - No ``buf_2`` may take a clock pin past 3.5 ns, past the latest clock pin or past
       the earliest plus 0.6 ns, each less 0.03 ns, judged at 0.13 ns a step. A flop
       that the window cannot take gets the shortfall as clock uncertainty for the
       round's setup repair, which then sizes its data path.
     - ``make capture-delay-window``, ``make check-clock-tree-negative``, runs 26 and 27
   * - R-2
     - Netlist named its checkout
     - The synthesized netlist carried the checkout's path in 8,745 source attributes,
       so the flow's output depended on where it was cloned.
     - moderate
     - fixed
     - Synthesis drops the source attributes. Two clones at different paths gave the
       same databases through global routing (run 25).
     - ``make check-netlist-paths`` in ``make ci``, runs 25, 26 and 27
   * - R-3
     - Slew row wider than its stand-in
     - The pending row for the electrical slew items held open all six items, while
       ``make check-bond-pads`` read only the bond pads, so a core pin over the 1.2 ns
       limit would have been reported open rather than failed.
     - moderate
     - fixed
     - The check reads every pin over its limit at every corner in both modes and
       fails any that is not on a listed output pad's board net within the board limit.
     - ``make check-bond-pads`` and its negative target
   * - R-4
     - Crossing reason stated a wrong order
     - The reason for ``read_data`` said that it is loaded before the acknowledge
       toggles. It is loaded one ``clk_core`` cycle after it.
     - minor
     - fixed
     - The reason states the real bound: the 8.333 ns max_delay and the two ``spi_sck``
       synchronizer flops, at least 100 ns, before the SPI side reads it.
     - sign-off's crossings item
   * - R-5
     - Clock round removed buffers
     - In runs 26 and 27 the first ECO clock round advanced 48 gates and padded 28 early
       leaf nets in its first pass. In its second pass ``remove_buffers`` merged a padding
       buffer's two nets, which incremental global routing cannot follow, and the round
       stopped (GRT-0703), as run 20's shift round had.
     - serious
     - fixed
     - A padding buffer that the round takes out is bypassed: its load moves to its input
       net, and the buffer and its emptied net are deleted.
     - runs 26 and 27, resumed at the ECO from their routed databases
   * - R-6
     - SRAM output load left by the rounds
     - Run 26's sign-off read ``u_st2`` ``A_DOUT[11]`` at 67.33 fF against the SRAM
       view's 64 fF at slow in both modes. The last round's report before its repairs
       already listed it (0.067 against 0.064 pF), and its ``repair_design`` with a 20%
       capacitance margin left it.
     - serious
     - fixed
     - The trim after the rounds buffers every SRAM output over 90% of 64 fF on the
       extraction with a ``buf_4`` beside its pin (three in run 26: 67.33, 59.86 and
       57.74 fF).
     - sign-off's electrical item, runs 26 and 27 after the trim
   * - R-7
     - Early leaves inside one gated subtree
     - Run 26's rounds left the ``u_loops`` clock gate's subtree spanning 2.599 to
       3.217 ns at slow: leaves 93 and 91 unpadded at the front, and four leaves behind
       ``buf_2`` padding on a 370 fF net at the back, for 0.617 ns of skew in ``func``.
       The clock round judges leaf means against the median, and both early leaves also
       feed other pins, so the round does not pad them alone, and no round after the
       clock rounds balances the tree.
     - moderate
     - fixed
     - The trim pads, at slow in ``func`` on the extraction, every leaf with a clock pin
       earlier than the latest less 0.57 ns, at its flops' clock pins when the leaf net
       feeds other pins, within the capture delay's bounds (0.3 ns setup out, 0.5 ns
       hold in, 0.03 ns under the window's top). In run 26 both leaves took a ``buf_2``
       and the window read 2.656 to 3.217 ns on the estimate.
     - the clock tree report on sign-off's extraction, runs 26 and 27 after the trim
   * - R-8
     - Shift skew from the falling-edge flops' delay
     - The fast ``shift`` round met ``scan_en`` setup at the sample port's falling-edge
       flops (+0.007 ns at sign-off) by putting three cells on their multiplexer copy's
       shift input and weakening the buffers below it, which took those flops to
       3.360 ns at slow, 0.704 ns after the earliest clock pin once the trim had padded
       the early leaves (row C-14's conflict). ``scan_en`` reaches them from the south
       pad through five ``buf_8`` (0.40 ns at fast after the pad's 0.35 ns), and each
       cell of clock delay costs about 2.6 times as much at slow with the derates.
     - moderate
     - open
     - Tried in run 26: the trim removed every second buffer of the chain and made the
       rest ``buf_16``, then took the three cells out. Its estimate read a 0.2 ns gain
       on the chain; sign-off read 0.039 ns, and ``scan_en`` missed setup by 0.084 ns at
       fast (shift skew 0.560 ns), so the trial is not in the flow. A fix needs a
       shorter ``scan_en`` path to the west flops, which the pad plan does not give, or
       these flops clocked on the rising edge in ``shift``, which changes the scan plan;
       neither was made.
     - the clock tree report and sign-off's slack item, run 26's trial


Review of the backlog store
===========================

Row B-3 needs storage for the backlog beyond the delay line or issue capacity above the
largest load, and either changes the plan. The change below was reviewed by two
reviewers who had no part in it, one following entries, seeds and resets through the
store and one recomputing its budgets, each with a cycle model of the queue, and sized
with the project's queue model (model/backlog.py), which reproduces the testbench's
figures for tail_beyond and one_group without a store. The change as listed here
includes the fixes of the review. It is in the RTL (``sym_store`` and ``sched``) and the
testbench. The layout with it has not been run.

The change
----------

- A backlog store of 2,048 entries sits behind the 16-entry symbol queue, in two
  single-port ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` SRAMs side by side (``u_bs0`` and
  ``u_bs1``, 128 bits a word). An entry keeps its 98 bits and gains a bit that marks a
  seed entry.
- Entries leave the delay line as today. An entry goes into the queue while the store is
  empty, with no read or write of it under way, and the queue has room. Otherwise it goes
  into the store. The queue takes the store's oldest entry whenever it has room. The core
  takes every even sample while the store has room for the entries that may still come.
- The issue keeps the class rule (section Queue entry and issue) at every depth of the
  store. It picks among the 16 entries in the queue.
- The SRAMs' read access is 9.0 ns at the slow corner, more than one cycle. A read
  therefore takes two cycles, and the cycle after a read starts no access. That is a
  two-cycle path from the SRAM clock to the read register, held by a testbench
  assertion. Writes go first. They wait in a small buffer in the order the entries were
  made, and the core holds back even samples when that buffer is full, so no entry is
  ever dropped between the delay line and the store.
- Seeds travel in their carrier's order. The estimator's seed (42 bits) becomes an entry
  of its carrier, and it is written into word 1 of ST0 and ST1 in an idle cycle of their
  port once it is the oldest entry of its carrier. It takes no issue slot. The kill flag
  never removes a seed entry, and a seed entry neither sets nor clears it. Only the seed
  pair clears it, as today.
- The soft datapath reset and the chip reset empty the store and its buffers.

Sizing. Each pair leaves the delay line 64 of its carrier's symbol periods after it
arrives, and over any interval the port brings at most what the issue takes, apart from
the jitter and clock offset that the queue and input FIFO already cover (3 pairs). While
no issue slot is lost with entries waiting, the backlog is therefore at most the drop in
burst pairs held by the delay line since the queue was last empty, plus those 3 pairs. A
full load at 4 Msym/s takes five carriers, which hold 320 pairs in the delay line, and
the port's 50 Msamples/s leaves the other 27 carriers at most 5 Msym/s between them, so
the largest hand-over is 27 carriers at 64 ksym/s handing a full load to five at
4 Msym/s: 27 x 64 x (1 - 30 / 1,875) = 1,700 pairs. Seed entries add at most one per
burst in the backlog and one per carrier ahead of its seed pair, about 115. The queue
model reaches 1,674 entries in the store (1,691 waiting in all) for that hand-over and
1,630 for 27 carriers at 185 ksym/s. The store and the queue hold 2,064 entries.

Cost. The two SRAMs take 0.98 mm2, about 1.22 mm2 with their 40 um halos, roughly the
area of the ten SRAMs of the plan. At the starting utilization the core grows from about
1,851 um to about 2,160 um, and the die from 2,578 um to about 2,890 um (8.35 mm2),
beyond the outline frozen at the RTL freeze (6.65 mm2). The chip then carries twelve
SRAMs instead of the ten of the requirements. The store is clocked only while it holds
entries. With 20 M reads and 20 M writes a second it draws about 11 mW at typical.

Alternatives that were worked and not taken:

- A deep sample buffer before the core (8,192 words in one ``RM_IHPSG13_1P_8192x32_c4``,
  0.94 mm2) changes nothing behind the port, but while it drains the front end takes
  the stored samples up to 1.5 times faster than they came. That cuts the fast
  carriers' seed deadline from 900 cycles to about 600, against the 780 that five
  requests need. Pacing the replay keeps the buffer from draining between hand-overs,
  and stalling the core for a seed makes ``LATE_SEED`` unreachable.
- Issue capacity above the load. TAP's two ports are full at one symbol per 6 cycles. A
  4-cycle slot needs a second TAP SRAM and a third MAC lane, and in a hand-over the
  departures still reach twice the load, so a store is needed as well.
- Rings of 128 pairs per carrier (``RM_IHPSG13_2P_1024x32_c2_bm_bist`` for DL0 to DL3,
  0.45 mm2 more, still ten SRAMs), with the window read at issue. A queued pair must then
  issue within 64 more of its own periods, but under a lasting full load the backlog
  never drains, and the slower carriers' pairs miss that limit.
- A store of the pair alone (51 bits, one ``RM_IHPSG13_1P_2048x64_c2_bm_bist``), with the
  five-sample window rebuilt after it. That needs two pairs and their tags of history
  per carrier (about 3,300 flops) and two pad pairs after each burst, which comes close
  in area, with more logic and a new ordering case where the store empties.
- Per-carrier lists in the store, linked through spare bits of each word, with the class
  rule over every carrier's oldest entry. A slot is then lost only when every carrier
  with entries is busy, but every entry costs a second write for the link, and the class
  rule over the queue already keeps the store within its size in every case below.

Findings
--------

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
     - Oldest-first issue on a deep store
     - The first version of the change issued the oldest eligible entry while the store
       held entries. A 250 ksym/s burst of 118 symbols that ends as one_group's traffic
       starts (three 4 Msym/s carriers among sixteen at 500 ksym/s on one sample
       instant, 20.25 Msym/s at the port) spills about 32 entries into the store. From
       then on the queue holds only the three fast carriers between the slow clusters,
       which issue in 3 of every 4 slots, and the store grows by 487 entries a
       millisecond and is full 4.4 ms after the start. With 13 carriers at 375 ksym/s
       handing over instead, it is full after 2.25 ms.
     - serious
     - fixed
     - The class rule stays at every depth. In the reviewers' models the two cases then
       peak at 42 and 748 entries and drain, and no hand-over of the queue model loses a
       slot while entries wait.
     - handover_group and group_375k (every burst whole, 42 and 191 entries of backlog).
       The project's queue model does not show the growth under oldest first in these
       two cases (it holds about 35 entries in the store), so the runs show that the
       class rule carries them, not that oldest first would fail them.
   * - S-2
     - Seed entries and the kill flag
     - A 1 Msym/s carrier sends a burst of 100 symbols and the next after 40 symbols of
       guard. The first burst's last issue sets ``kill``, and the second burst's seed
       entry comes next. Under today's rule (a killed carrier's entries are dropped
       unless they carry the seed flag) the seed is never written, and the second burst
       runs on the first burst's seed with err = 0. If the seed entry cleared ``kill``
       instead, a burst ended by a range error would issue about 22 more pairs after its
       err record.
     - serious
     - fixed
     - ``kill`` never removes a seed entry, which neither sets nor clears it.
     - seed_kill: two bursts of one carrier 40 symbols apart, once with the store empty
       and once with 342 entries in it, and a range error with the next burst's request
       posted while 25 of the cut burst's pairs are still to be queued, records matched
       to the model. In the model, dropping the second bursts' seed entries changes 72
       and 59 records.
   * - S-3
     - Seed word overwritten while its pair waits
     - A burst's seed pair can wait in the store for up to 1,700 issue slots, while the
       same carrier's next estimate ends as soon as 11 symbol periods after the seed pair
       was queued (40-symbol bursts at 4 Msym/s). In the queue model's run of such bursts
       behind a full hand-over, 60 of 125 seeds would have been overwritten before their
       pair issued.
     - serious
     - fixed
     - Seeds travel as entries in their carrier's order.
     - handover_short
   * - S-4
     - Store port beyond one read per slot
     - A seed entry leaves the queue without an issue, so a second read can follow the
       first within one slot, and a cut burst's entries leave every 2 cycles. With reads
       first, three writes wait 6 cycles, against the two write registers planned.
     - minor
     - fixed
     - Writes go first, in the order the entries were made, and the core holds back even
       samples when the write buffer is full.
     - assertions in ``sym_store`` that no write finds the write buffer or the store
       full, and pair_loss_deep, in which two carriers each lose one sample with about
       680 entries waiting, and every other record comes in order
   * - S-5
     - Die and SRAM count
     - The two SRAMs with their halos take 1.22 mm2. The frozen outline leaves 1.98 mm2
       of core beside the ten SRAMs, which would hold them only at a utilization of 1.37.
       The die grows to about 2,890 um (8.35 mm2) against the outline frozen at the RTL
       freeze (6.65 mm2), the limit on ``die_area_um2``, and the chip carries twelve
       SRAMs against the requirements' ten. The pad positions, the bond diagram and the
       grid's supply points follow the die.
     - serious
     - accepted
     - None inside the change. The larger die (2,907 um, 8,450,649 um2) is the cost of
       carrying the traffic statement's hand-overs. The locked goal on ``die_area_um2``
       now takes it (at most 8,450,700 um2); the twelve SRAMs against the requirements'
       ten stand in the README.
     - the floorplan check and sign-off's goal on ``die_area_um2``
   * - S-6
     - Runs at and beyond the bounds no longer overflow
     - queue_full (2 x 10 Msym/s) peaks near 91 entries, and long_stretch and
       jitter_beyond go about 3 pairs over, all of which the store takes, so none of them
       drops a word, and no run would reach ``DROPS``, ``STATUS.overflow`` and the cut
       burst of DR-2.
     - moderate
     - fixed
     - A run beyond the statement fills the store (store_full), and the runs above state
       their new outcomes.
     - store_full, overflow, queue_full, long_stretch and jitter_beyond
   * - S-7
     - Hand-over example beyond the port
     - The example of 32 carriers at 625 ksym/s handing over to five at 4 Msym/s needs
       40 Msamples/s from the slow carriers beside the fast carriers' 40, against
       50 Msamples/s at the port, and 37 carrier numbers.
     - minor
     - fixed
     - The documents give 27 carriers at 64 ksym/s, which reach the same 1,700 pairs.
     - the queue model's handover_64k
   * - S-8
     - Starved entries of a slower class
     - With the class rule alone, entries of a slower class that fill the queue behind a
       full faster load wait until an entry of their class follows them or the load
       falls, so under a full load that lasts they never issue. In the queue model's
       27 x 185 ksym/s hand-over the longest wait was 93,702 cycles, against 9,878 with
       oldest first. With 27 carriers at 185 ksym/s handing a lasting full load to five
       at 4 Msym/s, one record each of 15 slower carriers came about 1.2 ms after its
       pair was queued, against the 85 us that the interface states for a hand-over.
     - serious
     - fixed
     - An entry that has waited 449 to 512 cycles in the queue is overdue, and the
       oldest eligible overdue entry issues ahead of the class rule. An entry then
       leaves the queue within 900 cycles, and a record leaves the east port within
       95 us of the port word that queues its pair (specification, sections Queue
       entry and issue, and Queue and input FIFO).
     - handover_lasting, with every record held to the 95 us bound, and the same bound
       in the other hand-over runs
   * - S-9
     - Store row under the north pair
     - Placed in a row under the north delay-line pair (run 28), the store's 1,729 um
       row left that pair's logic a 100 um channel and two side strips, since no
       vertical routing layer crosses an SRAM. The estimator's multiplier then lay in
       two clusters 800 um apart, beside its operand registers in the north-west corner
       and in the corridor between the store's SRAMs, and its products missed setup by
       1.47 ns after the tree (run 29, trial T3). Global routing after the tree did not
       clear (run 28).
     - serious
     - fixed
     - The store takes the north edge, pins facing south onto the north pair's back,
       and the north pair sits under it facing the state pairs. The store is used only
       by the scheduler and reads over two cycles, so its nets take the corridor.
     - run 29: setup -0.02 ns after the tree's repair and no overflow at global routing;
       the floorplan check holds the order (FLW-0907, FLW-0908)
