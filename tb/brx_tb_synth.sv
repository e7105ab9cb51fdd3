  // SYNTHETIC STREAMS
  // Streams built here from clean pi/4-QPSK symbols, for checks that need no model output:
  // where a unique word is detected, and how a burst ends. The bench's reference detector
  // gives the detections, and the records are checked for their structure only.
  localparam int SYN_BASE = SMP_MAX / 2;
  localparam logic [61:0] SYN_PATTERN = 62'h1FFF_7BCF_0E31_6209;
  localparam logic [31:0] GAINS_RESET = 32'h7983;

  int syn_phase [32][$];            // each symbol's phase in units of pi/4
  bit syn_held [32][$];             // the odd sample repeats the even one
  int syn_interval [32];            // smp_clk cycles between a carrier's samples
  int syn_offset [32];              // line of a carrier's first sample
  int syn_count [32];               // samples sent since the carrier's sequence restarted
  int syn_first = SYN_BASE;
  int syn_last = SYN_BASE;

  function automatic logic [15:0] syn_point(input int phase);
    case (phase & 7)
      0: return {8'sd64, 8'sd0};
      1: return {8'sd45, 8'sd45};
      2: return {8'sd0, 8'sd64};
      3: return {-8'sd45, 8'sd45};
      4: return {-8'sd64, 8'sd0};
      5: return {-8'sd45, -8'sd45};
      6: return {8'sd0, -8'sd64};
      default: return {8'sd45, -8'sd45};
    endcase
  endfunction

  // Halfway between two symbols, where the odd sample of a band-limited signal lies.
  function automatic logic [15:0] syn_middle(input int phase, input int next_phase);
    logic [15:0] a;
    logic [15:0] b;
    int i_part;
    int q_part;
    a = syn_point(phase);
    b = syn_point(next_phase);
    i_part = ($signed(a[15:8]) + $signed(b[15:8])) / 2;
    q_part = ($signed(a[7:0]) + $signed(b[7:0])) / 2;
    return {i_part[7:0], q_part[7:0]};
  endfunction

  function automatic void syn_restart();
    for (int c = 0; c < 32; c++) begin
      syn_phase[c].delete();
      syn_held[c].delete();
      syn_interval[c] = 0;
      syn_offset[c] = 0;
      syn_count[c] = 0;
    end
  endfunction

  function automatic int syn_last_phase(input int c);
    if (syn_phase[c].size() == 0)
      return 0;
    return syn_phase[c][syn_phase[c].size() - 1];
  endfunction

  function automatic void syn_push(input int c, input int phase, input bit held);
    syn_phase[c].push_back(phase & 7);
    syn_held[c].push_back(held);
  endfunction

  // Symbols that each turn by the same step, in units of pi/4 (0 repeats the point).
  function automatic void syn_turn(input int c, input int symbols, input int step, input bit held);
    int phase;
    phase = syn_last_phase(c);
    for (int k = 0; k < symbols; k++) begin
      phase = phase + step;
      syn_push(c, phase, held);
    end
  endfunction

  function automatic void syn_data(input int c, input int symbols, input bit held);
    int phase;
    phase = syn_last_phase(c);
    for (int k = 0; k < symbols; k++) begin
      phase = phase + 2 * int'($urandom % 4) + 1;
      syn_push(c, phase, held);
    end
  endfunction

  // The 32 symbols of a unique word, with the differential dibits set in flips inverted.
  // Dibit k of the word sits in bits 2(31-k)+1 and 2(31-k), as in UW_PATTERN.
  function automatic void syn_word(input int c, input logic [61:0] pattern, input logic [61:0] flips,
                                   input bit held);
    logic [61:0] dibits;
    int phase;
    dibits = pattern ^ flips;
    phase = syn_last_phase(c) + 1;
    syn_push(c, phase, held);
    for (int k = 1; k < 32; k++) begin
      case (dibits[2 * (31 - k) +: 2])
        2'b00: phase = phase + 1;
        2'b01: phase = phase + 3;
        2'b11: phase = phase + 5;
        default: phase = phase + 7;
      endcase
      syn_push(c, phase, held);
    end
  endfunction

  // Lays the symbols out on the sample port, two samples a symbol, each carrier at its own
  // interval from its offset. A sample that finds its line taken goes to the next free one,
  // and must still come before the carrier's following sample is due.
  task automatic syn_emit();
    int next [32];
    int total [32];
    int left;
    int line;
    int due;
    int best;
    int pick;
    int symbol;
    logic [15:0] sample;
    left = 0;
    for (int c = 0; c < 32; c++) begin
      next[c] = 0;
      total[c] = 2 * syn_phase[c].size();
      left += total[c];
    end
    line = SYN_BASE;
    while (left > 0 && line < SMP_MAX - 1) begin
      pick = -1;
      best = 0;
      for (int c = 0; c < 32; c++)
        if (next[c] < total[c]) begin
          due = SYN_BASE + syn_offset[c] + next[c] * syn_interval[c];
          if (due <= line && (pick < 0 || due < best)) begin
            pick = c;
            best = due;
          end
        end
      if (pick < 0) begin
        smp_mem[line] = '0;
      end else begin
        if (line - best >= syn_interval[pick])
          fail($sformatf("synthetic stream: sample %0d of carrier %0d is a whole interval late", next[pick],
                         pick));
        symbol = next[pick] / 2;
        if (next[pick] % 2 == 0 || syn_held[pick][symbol] || symbol + 1 == syn_phase[pick].size())
          sample = syn_point(syn_phase[pick][symbol]);
        else
          sample = syn_middle(syn_phase[pick][symbol], syn_phase[pick][symbol + 1]);
        smp_mem[line] = {4'b0001, sample, pick[4:0], syn_count[pick][1:0], 1'b0};
        syn_count[pick]++;
        next[pick]++;
        left--;
      end
      line++;
    end
    syn_first = SYN_BASE;
    syn_last = line;
    for (int c = 0; c < 32; c++) begin
      syn_phase[c].delete();
      syn_held[c].delete();
    end
  endtask

  task automatic syn_write(input logic [6:0] address, input logic [31:0] data);
    spi_write(address, data);
    shadow_write(address, data);
  endtask

  function automatic logic [31:0] carrier_entry(input int length, input int period);
    return {8'h0, period[10:0], length[11:0], 1'b1};
  endfunction

  // Pattern, threshold and the run bit after a chip reset, carriers left to the caller.
  task automatic syn_registers(input logic [61:0] pattern, input int threshold);
    syn_write(UW_LO, pattern[31:0]);
    syn_write(UW_HI, {2'b00, pattern[61:32]});
    syn_write(UW_THRESH, threshold);
    syn_write(CTRL, CTRL_RUN);
  endtask

  // One process builds, checks and plays every synthetic stream, and the callers only post
  // a request, which keeps the emitter and the reference detector in one place in the
  // compiled bench. It also checks, when asked, that every carrier delivers one whole burst
  // for each unique word that the reference detector finds.
  int syn_requests = 0;
  int syn_served = 0;
  int syn_found = 0;                // unique words of the last stream
  bit syn_whole = 1'b0;
  string syn_what;

  initial begin : synthetic_player
    forever begin
      wait (syn_requests != syn_served);
      shape_start();
      syn_emit();
      reference_detect(syn_first, syn_last);
      syn_found = 0;
      for (int c = 0; c < 32; c++)
        syn_found += det_line[c].size();
      extend_watchdog(2.0 * 2.0 * smp_half_ns * (syn_last - syn_first) + 2.0e5);
      start_stream(syn_first, syn_last, 1'b0);
      wait_stream();
      // a record leaves within a microsecond of its pair's arrival
      drain(5000.0);
      if (syn_whole)
        shape_final(syn_what);
      syn_served++;
    end
  end

  task automatic syn_play(input bit whole, input string what);
    syn_whole = whole;
    syn_what = what;
    syn_requests++;
    wait (syn_served == syn_requests);
  endtask

  // STRUCTURE SCOREBOARD
  int shape_length [32][$];         // records of each delivered burst
  bit shape_error [32][$];          // the burst ended on a record with err
  bit shape_late [32][$];           // every record of the burst had err
  int shape_count [32];

  task automatic shape_start();
    sb_start(1'b0);
    sb_shape = 1'b1;
    for (int c = 0; c < 32; c++) begin
      shape_length[c].delete();
      shape_error[c].delete();
      shape_late[c].delete();
      shape_count[c] = 0;
    end
  endtask

  function automatic void shape_take(input int c, input bit first, input bit last, input bit error_flag);
    if (first)
      shape_count[c] = 0;
    shape_count[c]++;
    if (last) begin
      shape_length[c].push_back(shape_count[c]);
      shape_error[c].push_back(error_flag);
      shape_late[c].push_back(rx_late[c]);
      rx_open[c] = 1'b0;
    end
  endfunction

  // Every carrier delivers one whole burst, without err, for each unique word that the
  // reference detector finds in the stream, and nothing more.
  task automatic shape_final(input string what);
    int bursts;
    bursts = 0;
    for (int c = 0; c < 32; c++) begin
      bursts += det_line[c].size();
      if (rx_open[c])
        fail($sformatf("%s: carrier %0d's last burst has no last record", what, c));
      if (shape_length[c].size() != det_line[c].size())
        fail($sformatf("%s: carrier %0d delivered %0d bursts for %0d unique words", what, c,
                       shape_length[c].size(), det_line[c].size()));
      foreach (shape_length[c][b])
        if (shape_length[c][b] != carrier_shadow[c][12:1] || shape_error[c][b])
          fail($sformatf("%s: carrier %0d burst %0d has %0d records%s, expected %0d without err", what, c, b,
                         shape_length[c][b], shape_error[c][b] ? " and ends with err" : "",
                         carrier_shadow[c][12:1]));
    end
    note($sformatf("%s: %0d bursts for the unique words that the reference detector finds", what, bursts));
  endtask

  // DETECTOR WORDS AFTER EACH RESET
  // Every carrier first runs long enough to fill both of its detector words, and after the
  // reset sends a unique word on both sample phases at once (the odd samples repeat the
  // even ones). A word that the reset left live would match at the end of the unique word,
  // 32 samples into the phase, where a stale word has counted only to 32 of 35.
  task automatic syn_stale_setup();
    shadow_reset();
    syn_registers(SYN_PATTERN, 4);
    for (int c = 0; c < 32; c++)
      syn_write(CARRIER + c[6:0], carrier_entry(33, 154));
  endtask

  task automatic syn_stale_stream(input bit with_word, input string what);
    syn_restart();
    for (int c = 0; c < 32; c++) begin
      syn_interval[c] = 32;
      syn_offset[c] = c;
      if (with_word) begin
        syn_word(c, SYN_PATTERN, '0, 1'b1);
        syn_turn(c, 40, 0, 1'b1);
      end else begin
        syn_turn(c, 36, 0, 1'b1);
      end
    end
    syn_play(1'b1, what);
    if (syn_found != 0)
      fail($sformatf("%s: the reference detector finds a unique word in a stream meant to hold none", what));
  endtask

  task automatic check_stale_words();
    chip_reset(200.0);
    syn_stale_setup();
    syn_stale_stream(1'b0, "detector words filled");
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        soft_reset_on();
        #(40.0 * period_ns);
        soft_reset_off();
        #1000;
      end else begin
        chip_reset(200.0);
        syn_stale_setup();
      end
      syn_stale_stream(1'b1, round == 0 ? "unique word right after the soft reset" : "unique word right after rst_n");
    end
    check_counters("stale words", 0, 0, 0, 32'h10);
  endtask

  // DETECTION THRESHOLD
  // Unique words with a given number of wrong bits, split between the 30 older dibits and
  // the newest one, around UW_THRESH = 3. Carriers 0, 1, 2 and 6 are at or within the
  // threshold, carriers 3, 4 and 5 one bit beyond it.
  localparam logic [61:0] FLIP_OLD1 = 62'h1 << 60;   // dibit 1
  localparam logic [61:0] FLIP_OLD2 = 62'h1 << 42;   // dibit 10
  localparam logic [61:0] FLIP_OLD3 = 62'h1 << 23;   // dibit 20
  localparam logic [61:0] FLIP_OLD4 = 62'h1 << 12;   // dibit 25
  localparam logic [61:0] FLIP_NEW1 = 62'h1;         // dibit 31, one bit
  localparam logic [61:0] FLIP_NEW2 = 62'h3;         // dibit 31, both bits

  task automatic check_threshold();
    logic [61:0] flips [7];
    bit expected [7];
    flips[0] = FLIP_OLD1 | FLIP_OLD2 | FLIP_OLD3;
    flips[1] = FLIP_OLD1 | FLIP_OLD2 | FLIP_NEW1;
    flips[2] = FLIP_OLD1 | FLIP_NEW2;
    flips[3] = FLIP_OLD1 | FLIP_OLD2 | FLIP_OLD3 | FLIP_OLD4;
    flips[4] = FLIP_OLD1 | FLIP_OLD2 | FLIP_OLD3 | FLIP_NEW1;
    flips[5] = FLIP_OLD1 | FLIP_OLD2 | FLIP_NEW2;
    flips[6] = '0;
    expected = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};
    chip_reset(200.0);
    shadow_reset();
    syn_registers(SYN_PATTERN, 3);
    syn_restart();
    for (int c = 0; c < 7; c++) begin
      syn_write(CARRIER + c[6:0], carrier_entry(33, 34));
      syn_interval[c] = 7;
      syn_offset[c] = c;
      syn_data(c, 6, 1'b0);
      syn_word(c, SYN_PATTERN, flips[c], 1'b0);
      syn_data(c, 1, 1'b0);
      syn_turn(c, 70, 0, 1'b0);
    end
    syn_play(1'b1, "threshold");
    for (int c = 0; c < 7; c++)
      if (det_line[c].size() != int'(expected[c]))
        fail($sformatf("threshold: the reference detector finds %0d unique words on carrier %0d, meant %0d",
                       det_line[c].size(), c, expected[c]));
    check_counters("threshold", 0, 0, 0, 32'h10);
  endtask

  // FLAT TIMING CORRELATION
  // With an all-zero pattern and a signal that turns by pi/4 every symbol, the correlations
  // at the early, on-time and late sample are equal, so the timing estimate has no
  // denominator and must come out as 0. The word is held on both phases, and the turn
  // changes to 3 pi/4 right at the detection so that the carrier does not match again
  // when it re-arms.
  task automatic check_flat_timing();
    chip_reset(200.0);
    shadow_reset();
    syn_registers('0, 0);
    syn_restart();
    syn_write(CARRIER + 7'd7, carrier_entry(33, 34));
    syn_interval[7] = 7;
    syn_turn(7, 35, 1, 1'b1);
    syn_turn(7, 75, 3, 1'b1);
    syn_play(1'b1, "flat timing");
    if (syn_found != 1)
      fail("flat timing: the reference detector does not find exactly one unique word");
    check_counters("flat timing", 0, 0, 0, 32'h10);
  endtask

  task automatic check_detector();
    check_stale_words();
    check_threshold();
    check_flat_timing();
  endtask

  // BURST ENDS ON ERRORS
  // With both timing loop shifts at 0, mu leaves its range within a few symbols, so the
  // burst ends early with last and err, and RANGE_ERR counts it. The carrier's next burst,
  // with the gains back, comes whole.
  task automatic check_range_end();
    chip_reset(200.0);
    shadow_reset();
    syn_registers(SYN_PATTERN, 4);
    syn_write(CARRIER + 7'd3, carrier_entry(40, 34));
    syn_write(IRQ_EN, 32'h4);
    syn_write(LOOP_GAINS, GAINS_RESET & 32'h00FF);
    syn_restart();
    for (int round = 0; round < 2; round++) begin
      syn_interval[3] = 7;
      syn_data(3, round == 0 ? 6 : 20, 1'b0);
      syn_word(3, SYN_PATTERN, '0, 1'b0);
      syn_data(3, 8, 1'b0);
      syn_turn(3, 80, 0, 1'b0);
      syn_play(round == 1, round == 0 ? "range" : "burst after a range error");
      if (syn_found != 1)
        fail("range: the reference detector does not find exactly one unique word");
      if (round == 1) begin
        check_counters("burst after a range error", 0, 0, 1, 32'h10);
      end else begin
        if (shape_length[3].size() != 1 || rx_open[3])
          fail($sformatf("range: carrier 3 delivered %0d bursts, expected one", shape_length[3].size()));
        else if (!shape_error[3][0] || shape_late[3][0])
          fail($sformatf("range: the burst of %0d records did not end on a range error", shape_length[3][0]));
        check_counters("range", 0, 0, 1, 32'h14);
        if (irq !== 1'b1)
          fail("range: irq not asserted with STATUS.range_err and IRQ_EN[2] set");
        syn_write(STATUS, 32'h4);
        spi_expect(STATUS, 32'h7, 32'h0, "range: STATUS after writing 1 to bit 2");
        if (irq !== 1'b0)
          fail("range: irq still asserted after STATUS.range_err was cleared");
        syn_write(LOOP_GAINS, GAINS_RESET);
      end
    end
  endtask

  // Legal traffic never makes a seed late, so the carrier table is set against the traffic.
  // Twelve carriers whose entries give 30 cycles a symbol detect just before carrier 31,
  // whose entry gives 2047 although it sends at 3.6 Msym/s. The estimator serves it last,
  // and twelve estimates take longer than the 31 pairs it sends before its seed is needed.
  // The twelve send slower than their entries say, so their own seeds are in time. The
  // burst of carrier 31 must carry err on every record and count once in LATE_SEED. It
  // runs on an old seed, and a range error may then end it early.
  task automatic check_late_seed();
    logic [31:0] value;
    int late_bursts;
    int ranged;
    chip_reset(200.0);
    shadow_reset();
    syn_registers(SYN_PATTERN, 4);
    syn_write(IRQ_EN, 32'h2);
    syn_restart();
    for (int c = 0; c < 12; c++) begin
      syn_write(CARRIER + c[6:0], carrier_entry(33, 30));
      syn_interval[c] = 24;
      syn_offset[c] = 2 * c;
      syn_data(c, 6, 1'b0);
      syn_word(c, SYN_PATTERN, '0, 1'b0);
      syn_data(c, 1, 1'b0);
      syn_turn(c, 70, 0, 1'b0);
    end
    // carrier 31's word ends 52 lines after the last of theirs, once all twelve have
    // posted their requests, with the word's last symbol 37 symbols in
    syn_write(CARRIER + 7'd31, carrier_entry(33, 2047));
    syn_interval[31] = 7;
    syn_offset[31] = syn_offset[11] + 74 * syn_interval[11] + 52 - 74 * syn_interval[31];
    syn_data(31, 6, 1'b0);
    syn_word(31, SYN_PATTERN, '0, 1'b0);
    syn_data(31, 1, 1'b0);
    syn_turn(31, 70, 0, 1'b0);
    syn_play(1'b0, "late seed");
    if (syn_found != 13)
      fail("late seed: the reference detector does not find the 13 unique words");
    late_bursts = 0;
    ranged = 0;
    for (int c = 0; c < 32; c++) begin
      if (rx_open[c])
        fail($sformatf("late seed: carrier %0d's last burst has no last record", c));
      if (shape_length[c].size() != det_line[c].size())
        fail($sformatf("late seed: carrier %0d delivered %0d bursts for %0d unique words", c,
                       shape_length[c].size(), det_line[c].size()));
      foreach (shape_length[c][b]) begin
        if (shape_late[c][b] || (shape_length[c][b] == 1 && shape_error[c][b]))
          late_bursts++;
        if (shape_length[c][b] < 33 && shape_error[c][b])
          ranged++;
        if (c != 31 && (shape_length[c][b] != 33 || shape_error[c][b]))
          fail($sformatf("late seed: carrier %0d burst %0d has %0d records%s, expected 33 without err", c, b,
                         shape_length[c][b], shape_error[c][b] ? " and ends with err" : ""));
      end
    end
    if (late_bursts != 1 || shape_length[31].size() != 1)
      fail($sformatf("late seed: %0d bursts with err on every record, expected the one of carrier 31",
                     late_bursts));
    check_counters("late seed", 0, 1, -1, -1);
    spi_read(RANGE_ERR, value);
    if (value < ranged || value > ranged + 1)
      fail($sformatf("late seed: RANGE_ERR reads %0d with %0d bursts ended early on err", value, ranged));
    spi_expect(STATUS, 32'h1B, 32'h12, "late seed: STATUS");
    if (irq !== 1'b1)
      fail("late seed: irq not asserted with STATUS.late_seed and IRQ_EN[1] set");
    syn_write(STATUS, 32'h6);
    spi_expect(STATUS, 32'h7, 32'h0, "late seed: STATUS after writing 1 to bits 1 and 2");
    if (irq !== 1'b0)
      fail("late seed: irq still asserted after STATUS.late_seed was cleared");
    syn_write(IRQ_EN, 32'h0);
  endtask

  task automatic check_error_ends();
    check_range_end();
    check_late_seed();
  endtask

  // The suites run in a process of their own, as the SPI master does.
  int suite_requests = 0;
  int suite_served = 0;
  string suite_name;

  initial begin : synthetic_suites
    forever begin
      wait (suite_requests != suite_served);
      if (suite_name == "detector")
        check_detector();
      else
        check_error_ends();
      suite_served++;
    end
  end

  task automatic synthetic_suite(input string name);
    suite_name = name;
    suite_requests++;
    wait (suite_served == suite_requests);
  endtask
