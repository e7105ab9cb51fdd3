  // COMMON STEPS
  real traffic_start_ns = 0.0;
  real traffic_end_ns = 0.0;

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

  // Runs in a process of its own, as the SPI master does.
  int finish_clean_requests = 0;
  int finish_clean_served = 0;
  string finish_clean_what;
  int finish_clean_drops;

  initial begin : finish_clean_process
    forever begin
      wait (finish_clean_requests != finish_clean_served);
      finish_clean_body();
      finish_clean_served++;
    end
  end

  task automatic finish_clean_body();
    drain(20000.0);
    sb_final(finish_clean_what);
    if (latency_check)
      latency_summary(finish_clean_what);
    check_counters(finish_clean_what, finish_clean_drops, 0, exp_errors, exp_errors > 0 ? 32'h14 : 32'h10);
  endtask

  task automatic finish_clean(input string what, input int drops);
    finish_clean_what = what;
    finish_clean_drops = drops;
    finish_clean_requests++;
    wait (finish_clean_served == finish_clean_requests);
  endtask

  // One case from a fresh chip reset, every record checked.
  task automatic clean_case(input string name);
    bit ok;
    program_case(name, ok);
    if (!ok)
      return;
    if (test_name == "mixed")
      pull_after_detections();
    if (latency_check)
      find_queue_lines();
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
  task automatic run_overflow(input string name);
    bit ok;
    bit flagged;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] drops;
    int whole;
    int cut;
    program_case(name, ok);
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
    check_counters("overflow", -1, -1, -1, -1);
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
    if (whole == 0 && !compress)
      fail("overflow: no burst was delivered whole, not even those offered within the load");
    synthetic_suite("errors");
  endtask

  // The first case of the overflow run must fill the backlog store. The further cases go
  // past the rate bound by less than the store holds, so they must come through whole.
  task automatic run_overflow_cases();
    string names [$];
    split_names(case_list, names);
    run_overflow(names[0]);
    for (int i = 1; i < names.size(); i++)
      clean_case(names[i]);
  endtask

  // SOFT RESET IN A UNIQUE WORD
  bit post_allowed [32][$];

  // A soft reset release takes effect within 8 cycles of the frame's last
  // edge, and words are accepted from the fourth smp_clk cycle after that.
  // Starting a stream this long after the edge puts its first word in that
  // cycle, since the driver launches a word 5.25 ns before its rising edge.
  function automatic real soft_end_ns();
    return 8.0 * period_ns + 8.0 * smp_half_ns - 5.25 + 0.01;
  endfunction

  task automatic run_uw_soft();
    bit ok;
    int first_uw [32][$];
    int pause_first;
    int pause_last;
    int run_first;
    int resume;
    int spanned;
    real assert_edge_ns;
    real release_edge_ns;
    program_case(case_list, ok);
    if (!ok)
      return;
    extend_watchdog(case_span_ns());

    // unique words in the stimulus without the reset
    reference_detect(0, smp_lines);
    for (int c = 0; c < 32; c++) begin
      if (det_line[c].size() != burst_first[c].size()) begin
        fail($sformatf("uw_soft: carrier %0d has %0d unique words by the reference detector and %0d bursts",
                       c, det_line[c].size(), burst_first[c].size()));
        return;
      end
      first_uw[c] = det_uw_line[c];
    end

    // the longest pause in the stream takes the soft reset
    pause_first = 0;
    pause_last = -1;
    run_first = -1;
    for (int line = 0; line <= smp_lines; line++)
      if (line < smp_lines && !smp_mem[line][24]) begin
        if (run_first < 0)
          run_first = line;
      end else if (run_first >= 0) begin
        if (line - run_first > pause_last - pause_first + 1) begin
          pause_first = run_first;
          pause_last = line - 1;
        end
        run_first = -1;
      end
    resume = pause_last + 1;
    spanned = 0;
    for (int c = 0; c < 32; c++)
      foreach (det_line[c][k])
        if (det_uw_line[c][k] < pause_first && det_line[c][k] > resume) begin
          note($sformatf("uw_soft: carrier %0d's unique word from line %0d to %0d spans the pause", c,
                         det_uw_line[c][k], det_line[c][k]));
          spanned++;
        end
    if (spanned == 0)
      fail("uw_soft: no unique word spans the pause of the case");

    // bursts delivered after the reset, found from reset state at the resume
    reference_detect(resume, smp_lines);
    for (int c = 0; c < 32; c++) begin
      post_allowed[c].delete();
      foreach (first_uw[c][b]) begin
        post_allowed[c].push_back(1'b0);
        foreach (det_uw_line[c][k])
          if (first_uw[c][b] == det_uw_line[c][k])
            post_allowed[c][b] = 1'b1;
      end
    end

    sb_start(1'b0);
    start_stream(0, smp_lines, 1'b0);
    assert_edge_ns = line_rise_ns(pause_first) + 300.0;
    release_edge_ns = assert_edge_ns + 4250.0;
    if (release_edge_ns + soft_end_ns() > line_rise_ns(resume)) begin
      fail($sformatf("uw_soft: the pause from line %0d to %0d is too short for a soft reset", pause_first,
                     pause_last));
      return;
    end
    note($sformatf("uw_soft: soft reset from %0.0f ns to %0.0f ns in the pause from line %0d to %0d",
                   assert_edge_ns, release_edge_ns, pause_first, pause_last));
    wait_until(assert_edge_ns - 3950.0);
    fork
      soft_reset_on();
      begin
        @(spi_edge40);
        quiet_after(16.0 * period_ns);
        for (int c = 0; c < 32; c++)
          foreach (post_allowed[c][b]) begin
            burst_allowed[c][b] = post_allowed[c][b];
            burst_required[c][b] = post_allowed[c][b];
          end
      end
    join
    if (spi_edge40_ns > assert_edge_ns + 0.01 || spi_edge40_ns < assert_edge_ns - 0.01)
      fail($sformatf("uw_soft: soft reset frame ended at %0.3f ns instead of %0.3f ns", spi_edge40_ns,
                     assert_edge_ns));
    soft_reset_off();
    if (spi_edge40_ns > release_edge_ns + 0.01 || spi_edge40_ns < release_edge_ns - 0.01)
      fail($sformatf("uw_soft: release frame ended at %0.3f ns instead of %0.3f ns", spi_edge40_ns,
                     release_edge_ns));
    rx_quiet = 1'b0;
    wait_stream();
    drain(20000.0);
    sb_final("uw_soft");
    check_counters("uw_soft", 0, 0, 0, 32'h10);
    synthetic_suite("detector");
  endtask

  // SPI AND REGISTERS
  function automatic logic [31:0] reset_value(input logic [6:0] address);
    case (address)
      STATUS: return 32'h10;
      UW_THRESH: return 32'h4;
      LOOP_GAINS: return 32'h7983;
      LMS_STEP: return 32'h9;
      LLR_SCALE: return 32'h8;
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

  // Every register and a spread of unused addresses.
  function automatic bit sampled_address(input int address);
    return address <= 8'h10 || (address >= 8'h1F && address <= 8'h40) || address == 8'h55 ||
           address == 8'h6A || address == 8'h7F;
  endfunction

  task automatic check_list(input logic [6:0] addresses [$], input logic [31:0] expected [$],
                            input string what);
    logic [31:0] values [$];
    spi_read_list(addresses, values);
    foreach (addresses[i])
      if (values[i] !== expected[i])
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addresses[i], values[i],
                       expected[i]));
  endtask

  task automatic check_reset_values(input string what);
    logic [6:0] addresses [$];
    logic [31:0] expected [$];
    for (int a = 0; a < 128; a++)
      if (sampled_address(a)) begin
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
    logic [31:0] value;
    logic [63:0] frame;
    int lengths [$];
    int carrier;
    int longest;
    bit ok;

    // reset values
    check_reset_values("reset value");

    // read-only registers and unused addresses ignore writes
    for (int a = 0; a < 128; a++)
      if (field_mask(a[6:0]) == 0 && sampled_address(a)) begin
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
    check_list(addresses, expected, "read back again, after reads with filler in their data bits");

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

    // a frame that ends before its 40th bit is ignored
    // Each cut frame shifts out ID, read just before it, and the 39-bit one stops with
    // spi_miso high on ID bit 0, so the next frame starts right after a high spi_miso.
    spi_write(UW_THRESH, 32'h11);
    lengths = '{0, 1, 8, 31, 32, 39};
    foreach (lengths[i]) begin
      frame = {24'h0, 1'b1, UW_THRESH, 32'h2A} >> (40 - lengths[i]);
      spi_access(1'b0, ID, 32'h0, 1'b0, value);
      spi_partial(lengths[i], frame);
      spi_expect(UW_THRESH, 32'hFFFF_FFFF, 32'h11, $sformatf("after a %0d-bit frame", lengths[i]));
    end

    // a frame that runs on is taken at its 40th bit
    lengths = '{41, 48, 64};
    foreach (lengths[i]) begin
      frame = {24'h0, 1'b1, UW_THRESH, 32'h20 + i} << (lengths[i] - 40);
      frame = frame | ({$urandom, $urandom} & ((64'h1 << (lengths[i] - 40)) - 1));
      spi_partial(lengths[i], frame);
      spi_previous = 0;
      spi_expect(UW_THRESH, 32'hFFFF_FFFF, 32'h20 + i, $sformatf("after a %0d-bit write", lengths[i]));
    end
    spi_partial(48, {24'h0, 1'b0, UW_THRESH, 32'h0} << 8 | 64'hA5);
    spi_previous = 1;
    spi_access(1'b1, UNUSED, 32'h0, 1'b0, value);
    if (value !== 32'h22)
      fail($sformatf("a 48-bit read of UW_THRESH returns %08h", value));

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

  // Sweep points check the records, DROPS and STATUS only.
  task automatic short_finish_light(input string what, input int drops);
    logic [6:0] addresses [$];
    logic [31:0] values [$];
    wait_stream();
    drain(20000.0);
    sb_final(what);
    addresses = '{DROPS, STATUS};
    spi_read_list(addresses, values);
    if (values[0] !== drops)
      fail($sformatf("%s: DROPS reads %0d, expected %0d", what, values[0], drops));
    if (values[1] !== 32'h10)
      fail($sformatf("%s: STATUS reads %02h, expected 10", what, values[1]));
    last_drops = values[0];
  endtask

  task automatic short_after_reset_light(input string what);
    shadow_reset();
    apply_regs();
    short_start();
    short_finish_light(what, 0);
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
  // The earlier stream stops just before the frame's last edge, since the
  // reset may end in any of the following cycles.
  task automatic soft_release_with_traffic(input string next_case = "");
    bit ok;
    fork
      soft_reset_off();
      begin
        @(negedge spi_cs_n);
        #(3950.0 - 4.0 * smp_half_ns);
        stop_stream();
        if (next_case != "")
          load_case(next_case, ok);
        @(spi_edge40);
        #(soft_end_ns());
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
    lengths = '{1, 7, 8, 9, 20, 31, 32, 33, 38, 39, 1 + $urandom % 39};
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
      spi_expect(UW_THRESH, 32'hFFFF_FFFF, 32'h4, $sformatf("UW_THRESH after rst_n %0d cycles into a write",
                                                               k));
      short_after_reset_light($sformatf("rst_n %0d cycles into an SPI write", k));
    end

    // rst_n in each cycle of a sample's way through the input FIFO
    for (int k = 0; k < 16; k += sweep_step) begin
      target = smp_cycle + 8;
      inject_word = {2'b11, stray_word(last_seq + 2'd1)};
      inject_cycle = target;
      wait_until(smp_rise_ns(target) + k * period_ns);
      chip_reset(200.0);
      short_after_reset_light($sformatf("rst_n %0d cycles after a sample", k));
    end

    // soft reset in each cycle of a sample's way through the input FIFO
    for (int k = 0; k < 20; k += sweep_step) begin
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
      short_finish_light($sformatf("soft reset %0d cycles around a sample", k - 10), last_drops);
    end

    if (backlog_case != "")
      store_reset_step(backlog_case);
  endtask

  // SOFT RESET OVER A DEEP BACKLOG
  // The reset falls just after the last sample of the longest-period carriers, when every
  // pair of theirs has left the delay line. Each of their records still owed then waits in
  // the symbol queue, the backlog store or the pipeline, and more of them than the queue,
  // the pipeline, the output FIFO and the port can hold shows that the store holds entries.
  // None may come out after the reset, and the short case, whose first word comes in the
  // first smp_clk cycle after the reset ends, must come through whole.
  localparam int OWED_OUTSIDE_STORE = 26;   // 16 in the queue, 10 in the pipeline, output FIFO and port

  task automatic store_reset_step(input string name);
    bit ok;
    string what;
    int slowest;
    int reset_line;
    int owed;
    logic [31:0] status;
    logic [31:0] drops;
    what = {"soft reset over the backlog of ", name};
    program_case(name, ok);
    if (!ok)
      return;
    extend_watchdog(case_span_ns());

    slowest = 0;
    for (int c = 0; c < 32; c++)
      if (carrier_shadow[c][0] && carrier_shadow[c][23:13] > slowest)
        slowest = carrier_shadow[c][23:13];
    reset_line = 0;
    for (int line = 0; line < smp_lines; line++)
      if (smp_mem[line][24] && carrier_shadow[smp_mem[line][7:3]][23:13] == slowest)
        reset_line = line + 1;

    // Legal traffic up to the reset, polled no closer than one round of frames before it
    sb_start(1'b1);
    start_stream(0, smp_lines, 1'b0);
    while (stream_line + 1200 < reset_line) begin
      check_counting(what);
      spi_expect(STATUS, 32'h7, 32'h0, {what, ", STATUS before the reset"});
    end
    wait (stream_line >= reset_line);
    fork
      soft_reset_on();
      begin
        @(spi_edge40);
        quiet_after(16.0 * period_ns);
      end
    join
    owed = 0;
    for (int c = 0; c < 32; c++)
      if (carrier_shadow[c][0] && carrier_shadow[c][23:13] == slowest)
        owed += exp_count[c] - exp_position[c];
    note($sformatf("%s: reset at line %0d, %0d records matched, %0d records of the period %0d carriers owed",
                   what, stream_line, matched, owed, slowest));
    if (owed <= OWED_OUTSIDE_STORE)
      fail($sformatf("%s: %0d records owed, no more than the queue and the pipeline hold", what, owed));

    // While in reset: flags and drops of the traffic before it, then the short case's
    // registers. CTRL is left out, since writing it would end the reset.
    spi_expect(STATUS, 32'h8, 32'h8, "STATUS.soft_reset during the soft reset");
    spi_read(STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("%s: STATUS reads %02h before the reset", what, status));
    spi_write(STATUS, 32'h7);
    spi_read(DROPS, drops);
    if (drops != 0)
      fail($sformatf("%s: DROPS reads %0d before the reset", what, drops));
    $readmemh({case_root, "/", short_case, "/regs.hex"}, regs_mem);
    for (int line = 0; line < REG_MAX && regs_mem[line] !== 40'hFF_FFFF_FFFF; line++)
      if (regs_mem[line][38:32] != CTRL) begin
        spi_write(regs_mem[line][38:32], regs_mem[line][31:0]);
        shadow_write(regs_mem[line][38:32], regs_mem[line][31:0]);
      end

    soft_release_with_traffic(short_case);
    spi_expect(STATUS, 32'h8, 32'h0, "STATUS.soft_reset after the soft reset");
    short_finish({what, ", short case after it"}, drops);
  endtask

  task automatic run_store_reset();
    store_reset_step(case_list == test_name ? "handover" : case_list);
  endtask

  // BEYOND THE TRAFFIC STATEMENT
  // Past a stated bound the chip may lose samples or seeds, but every loss is counted and
  // flagged, and every record sent matches the model or carries err.
  task automatic run_beyond(input string name);
    bit ok;
    bit seed_kind;
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] late;
    int whole;
    int cut;
    bit flagged;
    seed_kind = test_name == "seed_late";
    program_case(name, ok);
    if (!ok)
      return;
    extend_watchdog(case_span_ns());
    sb_start(1'b0);
    start_stream(0, smp_lines, 1'b0);
    traffic_start_ns = $realtime;
    flagged = 1'b0;
    while (stream_line < stream_end) begin
      check_counting(name);
      spi_read(STATUS, status);
      if (!flagged && status[1:0] != 2'b00) begin
        flagged = 1'b1;
        note($sformatf("%s: STATUS %0h first read %0.0f ns after the stream started", name, status,
                       $realtime - traffic_start_ns));
      end
    end
    wait_stream();
    drain(20000.0);
    sb_final(name);
    check_counters(name, -1, -1, 0, -1);
    spi_read(DROPS, drops);
    spi_read(LATE_SEED, late);
    spi_read(STATUS, status);
    if (seed_kind) begin
      if (late == 0)
        fail($sformatf("%s: LATE_SEED is 0", name));
      if (status[1] !== 1'b1)
        fail($sformatf("%s: STATUS.late_seed not set", name));
      if (drops != 0 || status[0] !== 1'b0)
        fail($sformatf("%s: DROPS %0d and STATUS %0h, no sample may be lost", name, drops, status));
    end else begin
      if (drops == 0)
        fail($sformatf("%s: DROPS is 0", name));
      if (status[0] !== 1'b1)
        fail($sformatf("%s: STATUS.overflow not set", name));
      if (late != 0)
        fail($sformatf("%s: LATE_SEED is %0d", name, late));
    end
    whole = 0;
    cut = 0;
    for (int c = 0; c < 32; c++)
      foreach (burst_delivered[c][b])
        if (burst_delivered[c][b])
          whole++;
        else
          cut++;
    note($sformatf("%s: DROPS %0d, LATE_SEED %0d, %0d records matched, %0d bursts whole, %0d flagged or lost",
                   name, drops, late, matched, whole, cut));
    if (cut == 0)
      fail($sformatf("%s: every burst was delivered whole", name));
  endtask

  // PAIRING LOSS IN LEGAL TRAFFIC
  // The case leaves single samples out of its stream, and exp.hex is the model's output
  // for the stream as sent, so the records are checked in order as in a clean run. Each
  // left-out sample must cut one burst, so that every err record in exp.hex comes from a
  // loss, and DROPS must count each loss once.
  function automatic int seq_breaks();
    logic [1:0] expected [32];
    bit seen [32];
    int c;
    int breaks;
    breaks = 0;
    foreach (seen[k])
      seen[k] = 1'b0;
    for (int line = 0; line < smp_lines; line++)
      if (smp_mem[line][24]) begin
        c = smp_mem[line][7:3];
        if (seen[c] && smp_mem[line][2:1] != expected[c])
          breaks++;
        seen[c] = 1'b1;
        expected[c] = smp_mem[line][2:1] + 2'd1;
      end
    return breaks;
  endfunction

  task automatic run_pair_loss();
    string names [$];
    string name;
    bit ok;
    int losses;
    split_names(case_list, names);
    foreach (names[i]) begin
      name = names[i];
      program_case(name, ok);
      if (!ok)
        return;
      losses = seq_breaks();
      note($sformatf("%s: %0d samples left out, %0d records with err expected", name, losses, exp_errors));
      if (losses == 0 || exp_errors != losses) begin
        fail($sformatf("%s: the case must leave out samples that each cut one burst", name));
        return;
      end
      extend_watchdog(case_span_ns());
      sb_start(1'b1);
      start_stream(0, smp_lines, 1'b0);
      while (stream_line < stream_end) begin
        check_counting(name);
        spi_expect(STATUS, 32'h6, 32'h0, {name, ", STATUS during traffic"});
        spi_expect(LATE_SEED, 32'hFFFF, 32'h0, {name, ", LATE_SEED during traffic"});
      end
      wait_stream();
      drain(20000.0);
      sb_final(name);
      check_counters(name, losses, 0, 0, 32'h11);
    end
  endtask

  // TUNING REGISTERS WRITTEN DURING TRAFFIC
  // writes.hex gives each write with the time of its frame's 40th rising spi_sck edge, in
  // sixteenths of an smp_clk cycle after the rise of smp.hex line 0. exp.hex lists every
  // outcome that the writes allow.
  localparam int WRITE_MAX = 1024;
  logic [71:0] write_mem [0:WRITE_MAX-1];

  task automatic run_tuning();
    bit ok;
    int line;
    real edge_ns;
    logic [31:0] status;
    program_case(case_list, ok);
    if (!ok)
      return;
    if (outcomes < 2 || !file_exists({case_root, "/", case_list, "/writes.hex"})) begin
      fail($sformatf("%s: the case has no outcomes or no writes.hex", case_list));
      return;
    end
    foreach (write_mem[i])
      write_mem[i] = 'x;
    $readmemh({case_root, "/", case_list, "/writes.hex"}, write_mem);
    extend_watchdog(case_span_ns());
    sb_start(1'b0);
    start_stream(0, smp_lines, 1'b0);

    line = 0;
    while (line < WRITE_MAX && write_mem[line] !== {18{4'hF}}) begin
      edge_ns = line_rise_ns(0) + write_mem[line][71:40] * smp_half_ns / 8.0;
      wait_until(edge_ns - 3950.0);
      spi_write(write_mem[line][38:32], write_mem[line][31:0]);
      if (spi_edge40_ns > edge_ns + 0.01 || spi_edge40_ns < edge_ns - 0.01)
        fail($sformatf("%s: write %0d ended at %0.3f ns instead of %0.3f ns", case_list, line, spi_edge40_ns,
                       edge_ns));
      line++;
    end
    if (line == WRITE_MAX)
      fail($sformatf("%s: writes.hex has no end line", case_list));
    note($sformatf("%s: %0d writes, the last at %0.0f ns", case_list, line, spi_edge40_ns));

    wait_stream();
    drain(20000.0);
    sb_final(case_list);
    check_counters(case_list, 0, 0, -1, -1);
    spi_read(STATUS, status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("%s: STATUS reads %02h", case_list, status));
  endtask
