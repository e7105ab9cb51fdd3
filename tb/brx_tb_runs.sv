  // COMMON STEPS
  function automatic void split_names(input string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic void extend_watchdog(input real span_ns);
    if ($realtime + span_ns > watchdog_ns)
      watchdog_ns = $realtime + span_ns;
  endfunction

  // Time for a whole case with its register writes and drain.
  function automatic real case_span_ns();
    return 1.3 * 2.0 * smp_half_ns * smp_lines + 2.0e5;
  endfunction

  task automatic program_case(input string name, output bit ok);
    chip_reset(200.0);
    shadow_reset();
    load_case(name, ok);
    if (ok)
      apply_regs();
  endtask

  // Status and counters must stay clear while a case runs, and counters read
  // while they count.
  task automatic poll_clean(input string what);
    while (stream_line < stream_end) begin
      check_counting(what);
      spi_expect(STATUS, exp_errors == 0 ? 32'h7 : 32'h3, 32'h0, {what, ", STATUS during traffic"});
      spi_expect(LATE_SEED, 32'hFFFF, 32'h0, {what, ", LATE_SEED during traffic"});
    end
  endtask

  task automatic finish_clean(input string what, input int drops);
    drain(20000.0);
    sb_final(what);
    check_counters(what, drops, 0, exp_errors);
    spi_expect(STATUS, 32'h1F, {27'h0, 1'b1, 1'b0, exp_errors > 0, 2'b00}, {what, ", STATUS after the case"});
  endtask

  // One case from a fresh chip reset, every record checked.
  task automatic clean_case(input string name);
    bit ok;
    program_case(name, ok);
    if (!ok)
      return;
    extend_watchdog(case_span_ns());
    if (exp_errors == 0) begin
      spi_write(IRQ_EN, 32'h7);
      irq_low = 1'b1;
    end
    sb_start(1'b1);
    start_stream(0, smp_lines, 1'b0);
    traffic_start_ns = $realtime;
    poll_clean(name);
    wait_stream();
    traffic_end_ns = $realtime;
    finish_clean(name, 0);
    irq_low = 1'b0;
    spi_write(IRQ_EN, 32'h0);
  endtask

  real traffic_start_ns = 0.0;
  real traffic_end_ns = 0.0;

  // WORKLOAD AND CLEAN RUNS
  task automatic run_workload();
    clean_case(case_list);
    if (window_ns > 0)
      $display("FIGURE msym_per_s %0.3f", matched * 1000.0 / window_ns);
    else
      fail("workload: index.hex gives no offered window");
    $display("FIGURE traffic_start_ns %0.0f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.0f", traffic_end_ns);
  endtask

  task automatic run_clean();
    string names [$];
    split_names(case_list, names);
    foreach (names[i])
      clean_case(names[i]);
  endtask

  // OVERFLOW
  task automatic run_overflow();
    bit ok;
    bit flagged;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] drops;
    int whole;
    int cut;
    program_case(case_list, ok);
    if (!ok)
      return;
    extend_watchdog(case_span_ns());
    sb_start(1'b0);
    start_stream(0, smp_lines, compress);
    flagged = 1'b0;
    while (stream_line < stream_end && !flagged) begin
      spi_read(STATUS, status);
      flagged = status[0];
      if (!flagged && irq !== 1'b0)
        fail("overflow: irq before any status bit was set");
    end
    if (!flagged) begin
      fail("overflow: STATUS.overflow never set while the sample port was overdriven");
    end else begin
      note("overflow: STATUS.overflow set");
      if (irq !== 1'b0)
        fail("overflow: irq asserted with IRQ_EN clear");
      spi_write(IRQ_EN, 32'h1);
      #(10.0 * period_ns);
      if (irq !== 1'b1)
        fail("overflow: irq not asserted within 8 cycles of enabling it");
      spi_write(IRQ_EN, 32'h0);
      #(10.0 * period_ns);
      if (irq !== 1'b0)
        fail("overflow: irq still asserted after IRQ_EN was cleared");
      spi_read(DROPS, drops);
      if (drops == 0)
        fail("overflow: DROPS is 0 with STATUS.overflow set");
      spi_write(IRQ_EN, 32'h1);
    end
    while (stream_line < stream_end) begin
      check_counting("overflow");
      spi_read(DROPS, value);
      if (value < drops)
        fail($sformatf("overflow: DROPS went from %0d back to %0d", drops, value));
      drops = value;
    end
    wait_stream();
    drain(20000.0);
    sb_final("overflow");
    check_counters("overflow", -1, -1, -1);
    spi_read(DROPS, drops);
    if (drops == 0)
      fail("overflow: DROPS is 0 at the end");
    spi_read(STATUS, status);
    if (status[0] !== 1'b1)
      fail("overflow: STATUS.overflow not set at the end");
    if (irq !== 1'b1)
      fail("overflow: irq not asserted with STATUS.overflow and IRQ_EN[0] set");
    spi_write(STATUS, 32'h1);
    spi_read(STATUS, value);
    if (value[0] !== 1'b0)
      fail("overflow: STATUS.overflow not cleared by writing 1");
    if (value[2:1] !== status[2:1])
      fail("overflow: writing 1 to STATUS[0] changed other status bits");
    if (irq !== 1'b0)
      fail("overflow: irq still asserted after STATUS.overflow was cleared");
    whole = 0;
    cut = 0;
    for (int c = 0; c < 32; c++)
      foreach (burst_delivered[c][b])
        if (burst_delivered[c][b])
          whole++;
        else
          cut++;
    note($sformatf("overflow: DROPS %0d, %0d bursts whole, %0d ended with err or not delivered", drops, whole,
                   cut));
    if (matched == 0)
      fail("overflow: no record was delivered");
    if (cut == 0)
      fail("overflow: every burst was delivered whole although samples were dropped");
  endtask

  // SOFT RESET IN A UNIQUE WORD
  bit post_allowed [32][$];
  bit post_required [32][$];

  task automatic run_uw_soft();
    bit ok;
    int first_uw [32][$];
    int target;
    int target_burst;
    int slowest;
    int line_before;
    int line_after;
    int low_line;
    int high_line;
    real assert_edge_ns;
    real release_edge_ns;
    program_case(case_list, ok);
    if (!ok)
      return;
    extend_watchdog(case_span_ns());

    // unique words in the stimulus
    reference_detect(0, smp_lines);
    for (int c = 0; c < 32; c++) begin
      if (det_line[c].size() != burst_first[c].size()) begin
        fail($sformatf("uw_soft: the specification's detector finds %0d unique words on carrier %0d, the case has %0d bursts",
                       det_line[c].size(), c, burst_first[c].size()));
        return;
      end
      first_uw[c] = det_uw_line[c];
    end

    // the slowest carrier with a burst after the one to be cut
    target = -1;
    slowest = 0;
    for (int c = 0; c < 32; c++)
      if (det_line[c].size() >= 2 && carrier_shadow[c][23:13] > slowest) begin
        target = c;
        slowest = carrier_shadow[c][23:13];
      end
    if (target < 0) begin
      fail("uw_soft: the case has no carrier with two bursts");
      return;
    end
    target_burst = 0;

    // a gap between two samples of the target in the middle of its unique word
    line_before = (det_uw_line[target][0] + det_line[target][0]) / 2;
    while (line_before > 0 && !(smp_mem[line_before][24] && smp_mem[line_before][7:3] == target))
      line_before--;
    line_after = line_before + 1;
    while (line_after < smp_lines && !(smp_mem[line_after][24] && smp_mem[line_after][7:3] == target))
      line_after++;

    sb_start(1'b0);
    start_stream(0, smp_lines, 1'b0);
    assert_edge_ns = line_rise_ns(line_before) + 300.0;
    release_edge_ns = assert_edge_ns + 4250.0;
    if (release_edge_ns + 400.0 > line_rise_ns(line_after))
      note($sformatf("uw_soft: carrier %0d leaves %0.0f ns between samples, so the reset also refuses some of them",
                     target, line_rise_ns(line_after) - line_rise_ns(line_before)));
    note($sformatf("uw_soft: soft reset from %0.0f ns to %0.0f ns inside carrier %0d's unique word (lines %0d to %0d)",
                   assert_edge_ns, release_edge_ns, target, det_uw_line[target][0], det_line[target][0]));

    // bursts that may and must be delivered after the reset
    low_line = stream_first_line + int'((release_edge_ns - smp_rise_ns(stream_first_cycle)) / (2.0 * smp_half_ns));
    high_line = low_line + 10;
    reference_detect(low_line, smp_lines);
    for (int c = 0; c < 32; c++) begin
      post_allowed[c].delete();
      post_required[c].delete();
      foreach (first_uw[c][b]) begin
        post_allowed[c].push_back(1'b0);
        post_required[c].push_back(1'b0);
        foreach (det_uw_line[c][k])
          if (first_uw[c][b] == det_uw_line[c][k])
            post_allowed[c][b] = 1'b1;
      end
    end
    reference_detect(high_line, smp_lines);
    for (int c = 0; c < 32; c++)
      foreach (first_uw[c][b])
        foreach (det_uw_line[c][k])
          if (first_uw[c][b] == det_uw_line[c][k])
            post_required[c][b] = 1'b1;
    if (post_allowed[target][target_burst] || !post_required[target][target_burst + 1])
      fail("uw_soft: the reset does not fall where intended in the case");
    if (assert_edge_ns - 3950.0 < $realtime + 1000.0) begin
      fail("uw_soft: the target unique word comes too early in the case");
      return;
    end

    wait_until(assert_edge_ns - 3950.0);
    fork
      soft_reset_on();
      begin
        @(spi_edge40);
        rx_cut_ok = 1'b1;
        #(8.0 * period_ns + 4.0 * 2.0 * period_ns);
        sb_cut();
        for (int c = 0; c < 32; c++)
          foreach (post_allowed[c][b]) begin
            burst_allowed[c][b] = post_allowed[c][b];
            burst_required[c][b] = post_required[c][b];
          end
        rx_cut_ok = 1'b0;
        rx_quiet = 1'b1;
      end
    join
    if (spi_edge40_ns > assert_edge_ns + 0.01 || spi_edge40_ns < assert_edge_ns - 0.01)
      fail($sformatf("uw_soft: soft reset frame ended at %0.3f ns instead of %0.3f ns", spi_edge40_ns,
                     assert_edge_ns));
    soft_reset_off();
    rx_quiet = 1'b0;
    wait_stream();
    drain(20000.0);
    sb_final("uw_soft");
    check_counters("uw_soft", 0, 0, -1);
  endtask

  // SPI AND REGISTERS
  function automatic logic [31:0] reset_value(input logic [6:0] address);
    case (address)
      STATUS: return 32'h10;
      UW_THRESH: return 32'h4;
      LOOP_GAINS: return 32'h7983;
      LMS_STEP: return 32'h9;
      LLR_SCALE: return 32'h4;
      ID: return ID_VALUE;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [6:0] address);
    case (address)
      CTRL: return 32'h3;
      IRQ_EN: return 32'h7;
      UW_LO: return 32'hFFFF_FFFF;
      UW_HI: return 32'h3FFF_FFFF;
      UW_THRESH: return 32'h3F;
      LOOP_GAINS: return 32'hFFFF;
      LMS_STEP: return 32'hF;
      LLR_SCALE: return 32'hFF;
      default: return address >= CARRIER && address < CARRIER + 32 ? 32'hFF_FFFF : 32'h0;
    endcase
  endfunction

  // Reads chained so that each frame returns the previous frame's data.
  task automatic spi_read_list(input logic [6:0] addresses [$], output logic [31:0] values [$]);
    logic [31:0] data;
    values.delete();
    foreach (addresses[i]) begin
      spi_access(1'b0, addresses[i], 32'h0, 1'b0, data);
      if (i > 0)
        values.push_back(data);
    end
    spi_access(1'b1, UNUSED, 32'h0, 1'b0, data);
    values.push_back(data);
  endtask

  task automatic check_list(input logic [6:0] addresses [$], input logic [31:0] expected [$], input string what);
    logic [31:0] values [$];
    spi_read_list(addresses, values);
    foreach (addresses[i])
      if (values[i] !== expected[i])
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addresses[i], values[i], expected[i]));
  endtask

  task automatic check_reset_values(input string what);
    logic [6:0] addresses [$];
    logic [31:0] expected [$];
    for (int a = 0; a < 128; a++)
      if (a < 8'h48 || a % 16 == 5 || a == 8'h7F) begin
        addresses.push_back(a[6:0]);
        expected.push_back(reset_value(a[6:0]));
      end
    check_list(addresses, expected, what);
  endtask

  // Write to CARRIER[c] while c's burst is delivered, and restore it.
  task automatic collide_carrier(input int c);
    logic [23:0] saved;
    logic [23:0] altered;
    saved = carrier_shadow[c];
    altered = saved;
    altered[12:1] = saved[12:1] ^ 12'h155;
    if (altered[12:1] < 33)
      altered[12:1] = altered[12:1] + 12'd64;
    altered[23:13] = saved[23:13] ^ 11'h02A;
    if (altered[23:13] < 30)
      altered[23:13] = altered[23:13] + 11'd64;
    spi_write(CARRIER + c[6:0], {8'h0, altered});
    spi_write(CARRIER + c[6:0], {8'h0, saved});
  endtask

  task automatic run_spi();
    logic [6:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] written [128];
    logic [63:0] frame;
    int lengths [$];
    int carrier;
    int longest;
    bit ok;

    // reset values
    check_reset_values("reset value");

    // read-only registers and unused addresses ignore writes
    for (int a = 0; a < 128; a++)
      if (field_mask(a[6:0]) == 0 && (a < 8'h48 || a % 16 == 5 || a == 8'h7F)) begin
        spi_write(a[6:0], 32'hFFFF_FFFF);
        addresses.push_back(a[6:0]);
        expected.push_back(reset_value(a[6:0]));
      end
    check_list(addresses, expected, "read-only or unused after a write");

    // read/write registers with two complementary patterns
    for (int pattern = 0; pattern < 2; pattern++) begin
      addresses.delete();
      expected.delete();
      for (int a = IRQ_EN; a < CARRIER + 32; a++)
        if (field_mask(a[6:0]) != 0) begin
          written[a] = pattern == 0 ? $urandom : ~written[a];
          spi_write(a[6:0], written[a]);
          addresses.push_back(a[6:0]);
          expected.push_back(written[a] & field_mask(a[6:0]));
        end
      check_list(addresses, expected, $sformatf("read back, pattern %0d", pattern));
    end

    // CTRL bits and the soft reset status
    spi_write(IRQ_EN, 32'h7);
    for (int bits = 0; bits < 4; bits++) begin
      spi_write(CTRL, bits);
      spi_expect(CTRL, 32'hFFFF_FFFF, bits, "CTRL read back");
      spi_expect(STATUS, 32'hFFFF_FFFF, {27'h0, 1'b1, bits[0], 3'b000}, "STATUS with CTRL written");
      if (irq !== 1'b0)
        fail("irq asserted with every STATUS bit clear");
    end
    spi_write(CTRL, 32'h0);

    // frames of the wrong length are ignored
    spi_write(UW_THRESH, 32'h11);
    lengths = '{0, 1, 8, 31, 32, 39, 41, 42, 48, 64};
    foreach (lengths[i]) begin
      frame = {24'h0, 1'b1, UW_THRESH, 32'h2A};
      if (lengths[i] <= 40)
        frame = frame >> (40 - lengths[i]);
      else
        frame = frame << (lengths[i] - 40);
      spi_partial(lengths[i], frame);
      spi_expect(UW_THRESH, 32'hFFFF_FFFF, 32'h11, $sformatf("after a %0d-bit frame", lengths[i]));
    end

    // a register read right after rst_n
    chip_reset(200.0);
    check_reset_values("reset value after rst_n");

    // a write to a carrier's entry during its burst, and counters read while counting
    program_case(short_case, ok);
    if (!ok)
      return;
    extend_watchdog(case_span_ns());
    carrier = -1;
    longest = 0;
    for (int c = 0; c < 32; c++)
      if (exp_count[c] > 0 && carrier_shadow[c][12:1] > longest) begin
        carrier = c;
        longest = carrier_shadow[c][12:1];
      end
    if (carrier < 0) begin
      fail("spi: the short case has no burst");
      return;
    end
    sb_start(1'b1);
    start_stream(0, smp_lines, 1'b0);
    wait (exp_position[carrier] >= 1 || stream_line >= stream_end);
    if (exp_position[carrier] >= 1)
      collide_carrier(carrier);
    else
      fail("spi: no record of the chosen carrier arrived");
    poll_clean("spi");
    wait_stream();
    finish_clean("spi", 0);
  endtask

  // RESETS
  int sweep_step = 1;
  int first_carrier = 0;
  logic [1:0] first_seq = 2'd0;
  logic [1:0] last_seq = 2'd0;

  function automatic int mid_line();
    return smp_lines / 4 + int'($urandom % (smp_lines / 2 + 1));
  endfunction

  function automatic logic [63:0] ctrl_frame(input int bits);
    logic [63:0] frame;
    frame = {24'h0, 1'b1, CTRL, CTRL_SOFT_RESET};
    if (bits <= 40)
      return frame >> (40 - bits);
    return frame << (bits - 40);
  endfunction

  // A sample of the first carrier with the given sequence number.
  function automatic logic [23:0] stray_word(input logic [1:0] seq);
    return {8'h40, 8'hC0, first_carrier[4:0], seq, 1'b0};
  endfunction

  task automatic short_start();
    sb_start(1'b1);
    rx_quiet = 1'b0;
    extend_watchdog(case_span_ns());
    start_stream(0, smp_lines, 1'b0);
  endtask

  task automatic short_finish(input string what, input int drops);
    wait_stream();
    finish_clean(what, drops);
  endtask

  task automatic short_after_reset(input string what);
    shadow_reset();
    apply_regs();
    short_start();
    short_finish(what, 0);
  endtask

  // Traffic from the short case up to a random line, checked as far as it goes.
  task automatic traffic_to_random_line();
    int line;
    line = mid_line();
    sb_start(1'b0);
    rx_quiet = 1'b0;
    extend_watchdog(case_span_ns());
    start_stream(0, smp_lines, 1'b0);
    wait (stream_line >= line);
  endtask

  // A reset ends records within a few cycles, after which the port stays idle.
  task automatic quiet_after(input real delay_ns);
    rx_cut_ok = 1'b1;
    #(delay_ns);
    sb_cut();
    rx_cut_ok = 1'b0;
    rx_quiet = 1'b1;
  endtask

  task automatic soft_reset_pulse();
    fork
      soft_reset_on();
      begin
        @(spi_edge40);
        quiet_after(8.0 * period_ns + 8.0 * period_ns);
      end
    join
    spi_expect(STATUS, 32'h8, 32'h8, "STATUS.soft_reset during the soft reset");
    soft_reset_off();
  endtask

  // Release the soft reset and offer the short case's first sample in the
  // first smp_clk cycle that follows the end of the reset.
  task automatic soft_release_with_traffic();
    fork
      soft_reset_off();
      begin
        @(spi_edge40);
        #(8.0 * period_ns + 2.0 * 2.0 * smp_half_ns);
        stop_stream();
        short_start();
      end
    join
  endtask

  task automatic run_resets();
    bit ok;
    string name;
    logic [31:0] value;
    logic [31:0] drops;
    int lengths [$];
    int target;
    real edge_ns;

    name = case_list == test_name ? short_case : case_list;
    void'($value$plusargs("sweep_step=%d", sweep_step));
    load_case(name, ok);
    if (!ok)
      return;
    // A stray sample of the first carrier that follows on from the end of the
    // case but breaks the pairing of the case's start if it is ever carried
    // over a reset.
    first_carrier = -1;
    for (int line = 0; line < smp_lines && first_carrier < 0; line++)
      if (smp_mem[line][24]) begin
        first_carrier = smp_mem[line][7:3];
        first_seq = smp_mem[line][2:1];
      end
    for (int line = 0; line < smp_lines; line++)
      if (smp_mem[line][24] && smp_mem[line][7:3] == first_carrier)
        last_seq = smp_mem[line][2:1];
    if (last_seq == first_seq - 2'd2)
      fail("resets: the short case's first carrier ends where a stray sample cannot be told apart");

    // rst_n alone in traffic, a register read right after it
    chip_reset(200.0);
    shadow_reset();
    apply_regs();
    traffic_to_random_line();
    fork
      chip_reset(200.0);
      quiet_after(1.0);
    join
    stop_stream();
    spi_access(1'b0, ID, 32'h0, 1'b0, value);
    spi_access(1'b0, UW_THRESH, 32'h0, 1'b0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read right after rst_n gives %08h", value));
    spi_access(1'b1, UNUSED, 32'h0, 1'b0, value);
    if (value !== 32'h4)
      fail($sformatf("UW_THRESH read right after rst_n gives %08h", value));

    // words valid at one edge only are refused
    for (int i = 0; i < 4; i++)
      inject_queue.push_back({i[0], ~i[0], stray_word(first_seq)});
    short_after_reset("rst_n in traffic");

    // soft reset alone in traffic, a sample right after it
    traffic_to_random_line();
    spi_read(DROPS, drops);
    fork
      soft_reset_on();
      begin
        @(spi_edge40);
        quiet_after(16.0 * period_ns);
      end
    join
    spi_expect(STATUS, 32'h8, 32'h8, "STATUS.soft_reset during the soft reset");
    soft_release_with_traffic();
    spi_expect(STATUS, 32'h8, 32'h0, "STATUS.soft_reset after the soft reset");
    spi_expect(UW_THRESH, 32'hFFFF_FFFF, thresh_shadow, "UW_THRESH kept through the soft reset");
    short_finish("soft reset in traffic", drops);

    // spi_cs_n raised inside frames during traffic, a frame right after each
    soft_reset_pulse();
    short_start();
    lengths = '{1, 7, 8, 9, 20, 31, 32, 33, 38, 39, 41, 1 + $urandom % 39};
    foreach (lengths[i]) begin
      spi_partial(lengths[i], ctrl_frame(lengths[i]));
      spi_access(1'b0, UW_THRESH, 32'h0, 1'b0, value);
      spi_access(1'b1, UNUSED, 32'h0, 1'b0, value);
      if (value !== thresh_shadow)
        fail($sformatf("UW_THRESH read right after a %0d-bit frame gives %08h", lengths[i], value));
    end
    short_finish("spi_cs_n raised inside frames", 0);

    // minimum-length resets together, from traffic
    for (int combination = 0; combination < 3; combination++) begin
      traffic_to_random_line();
      if (combination != 1) begin
        soft_reset_on();
        quiet_after(16.0 * period_ns);
      end
      if (combination != 0)
        begin
        target = 1 + $urandom % 39;
        spi_partial(target, ctrl_frame(target));
      end
      chip_reset(200.0);
      stop_stream();
      spi_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL right after rst_n");
      spi_expect(STATUS, 32'hFFFF_FFFF, 32'h10, "STATUS right after rst_n");
      short_after_reset($sformatf("resets together, combination %0d", combination));
    end

    // rst_n in each cycle of the SPI frame-done handshake
    for (int k = 0; k < 12; k += sweep_step) begin
      fork
        spi_access(1'b1, UW_THRESH, 32'h2A, 1'b1, value);
        begin
          @(spi_edge40);
          #(10.0 + k * period_ns);
          chip_reset(200.0);
        end
      join
      spi_expect(UW_THRESH, 32'hFFFF_FFFF, 32'h4, $sformatf("UW_THRESH after rst_n %0d cycles into a write", k));
      short_after_reset($sformatf("rst_n %0d cycles into an SPI write", k));
    end

    // rst_n in each cycle of a sample's way through the input FIFO
    for (int k = 0; k < 16; k += sweep_step) begin
      target = smp_cycle + 8;
      inject_word = {2'b11, stray_word(last_seq + 2'd1)};
      inject_cycle = target;
      wait_until(smp_rise_ns(target) + k * period_ns);
      chip_reset(200.0);
      short_after_reset($sformatf("rst_n %0d cycles after a sample", k));
    end

    // soft reset in each cycle of a sample's way through the input FIFO
    for (int k = 0; k < 20; k += sweep_step) begin
      spi_read(DROPS, drops);
      target = smp_cycle + 250;
      inject_word = {2'b11, stray_word(last_seq + 2'd1)};
      inject_cycle = target;
      edge_ns = smp_rise_ns(target) + (k - 10) * period_ns;
      wait_until(edge_ns - 3950.0);
      fork
        soft_reset_on();
        begin
          @(spi_edge40);
          quiet_after(16.0 * period_ns);
        end
      join
      if (spi_edge40_ns > edge_ns + 0.01 || spi_edge40_ns < edge_ns - 0.01)
        fail("soft reset frame missed its time");
      soft_release_with_traffic();
      short_finish($sformatf("soft reset %0d cycles around a sample", k - 10), drops);
    end
  endtask
