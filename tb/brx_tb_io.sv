  // CORE CLOCK
  initial begin : core_clock
    real edge_ns;
    wait (configured);
    edge_ns = period_ns / 2.0;
    forever begin
      wait_until(edge_ns);
      clk_core = ~clk_core;
      edge_ns = edge_ns + period_ns / 2.0;
    end
  end

  // SAMPLE PORT
  // Each half of a word is launched midway between clock edges, shifted 0.25 ns
  // early, so it is centred on the port's valid window of 2.5 ns before to 2.0 ns
  // after the edge.
  logic [27:0] smp_mem [0:SMP_MAX-1];
  int smp_cycle = 0;
  int stream_line = 0;
  int stream_end = 0;
  int stream_first_line = 0;
  int stream_first_cycle = 0;
  bit stream_compress = 1'b0;
  logic [25:0] inject_queue [$];    // {valid at falling edge, valid at rising edge, word}
  int inject_cycle = -1;
  logic [25:0] inject_word = '0;

  function automatic real smp_rise_ns(input int cycle);
    return smp_phase_ns + 20.0 + cycle * 2.0 * smp_half_ns;
  endfunction

  function automatic logic [25:0] next_slot();
    logic [27:0] line;
    if (smp_cycle == inject_cycle)
      return inject_word;
    if (inject_queue.size() > 0)
      return inject_queue.pop_front();
    while (stream_line < stream_end) begin
      line = smp_mem[stream_line];
      stream_line++;
      if (line[24] || !stream_compress) begin
        if (stream_line <= line_sent_ns.size())
          line_sent_ns[stream_line - 1] = smp_rise_ns(smp_cycle);
        return {line[24], line[24], line[23:0]};
      end
    end
    return '0;
  endfunction

  initial begin : sample_driver
    logic [25:0] slot;
    wait (configured);
    forever begin
      wait_until(smp_rise_ns(smp_cycle) - smp_half_ns / 2.0 - 0.25);
      slot = next_slot();
      smp_valid = slot[24];
      smp_data = slot[23:12];
      wait_until(smp_rise_ns(smp_cycle));
      smp_clk = 1'b1;
      wait_until(smp_rise_ns(smp_cycle) + smp_half_ns / 2.0 - 0.25);
      smp_valid = slot[25];
      smp_data = slot[11:0];
      wait_until(smp_rise_ns(smp_cycle) + smp_half_ns);
      smp_clk = 1'b0;
      smp_cycle++;
    end
  end

  task automatic start_stream(input int first, input int last, input bit skip_idle);
    rx_quiet = 1'b0;
    stream_compress = skip_idle;
    stream_line = first;
    stream_first_line = first;
    if ($realtime < smp_rise_ns(smp_cycle) - smp_half_ns / 2.0 - 0.25)
      stream_first_cycle = smp_cycle;
    else
      stream_first_cycle = smp_cycle + 1;
    stream_end = last;
  endtask

  task automatic stop_stream();
    stream_end = stream_line;
  endtask

  task automatic wait_stream();
    wait (stream_line >= stream_end);
  endtask

  // Rise time of the cycle that carries a stream line, while nothing is
  // injected and idle lines are not skipped.
  function automatic real line_rise_ns(input int line);
    return smp_rise_ns(stream_first_cycle + line - stream_first_line);
  endfunction

  // SPI MASTER
  // Mode 0 at 10 MHz. MISO is sampled just before each rising edge.
  real spi_free_ns = 0.0;
  real spi_edge40_ns = 0.0;
  real rst_release_ns = 0.0;
  event spi_edge40;
  int spi_previous = 2;             // 0 not a read, 1 read, 2 unknown
  int snap_records_early = 0;
  int snap_records_late = 0;
  int snap_bursts_early = 0;
  int snap_bursts_late = 0;

  // One process drives every frame and the callers only post a request. The
  // simulator expands each task call in line, and with the frame loop at every
  // call the main process took over ten minutes to compile.
  int spi_requests = 0;
  int spi_served = 0;
  int spi_bits = 40;
  logic [63:0] spi_out = '0;
  logic [63:0] spi_in = '0;
  bit spi_early = 1'b0;
  bit spi_checked = 1'b0;           // a 40-bit access with its MISO checks
  bit spi_fetch = 1'b0;             // a read followed by the frame that returns it
  logic [31:0] spi_fetched = '0;

  task automatic drive_frame();
    wait_until(spi_free_ns);
    wait_until(rst_release_ns + 200.0);
    spi_in = '0;
    if (breaking("select_high")) begin
      spi_sck = 1'b1;
      #10;
    end
    if (breaking("select_before_fall")) begin
      spi_sck = 1'b1;
      #45;
    end
    if (breaking("select_late"))
      #45;
    spi_cs_n = 1'b0;
    if (breaking("select_before_fall")) begin
      #5;
      spi_sck = 1'b0;
    end
    for (int i = spi_bits - 1; i >= 0; i--) begin
      spi_mosi = spi_out[i];
      if (i == spi_bits - 1 && breaking("select_late"))
        #5;
      else
        #50;
      sample_miso();
      spi_sck = 1'b1;
      if (spi_bits - i == 40) begin
        spi_edge40_ns = $realtime;
        -> spi_edge40;
      end
      if (spi_early && i == 0) begin
        #10;
        spi_cs_n = 1'b1;
        spi_free_ns = $realtime + 200.0;
        #40;
      end else begin
        #50;
      end
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    if (!spi_cs_n)
      #50;
    if (!spi_cs_n) begin
      spi_cs_n = 1'b1;
      spi_free_ns = $realtime + 200.0;
    end
    if (breaking("sample_idle")) begin
      #10;
      sample_miso();
    end
    if (!spi_checked) begin
      spi_previous = 2;
    end else begin
      if (spi_in[39:32] !== 8'h00)
        fail($sformatf("SPI: MISO not 0 in the command bits (%02h)", spi_in[39:32]));
      if (spi_previous == 0 && spi_in[31:0] !== 32'h0)
        fail($sformatf("SPI: frame after a non-read returned %08h", spi_in[31:0]));
      spi_previous = spi_out[39] ? 0 : 1;
    end
  endtask

  initial begin : spi_master
    forever begin
      wait (spi_requests != spi_served);
      drive_frame();
      if (spi_fetch) begin
        spi_out = {24'h0, 1'b1, UNUSED, 32'h0};
        drive_frame();
        spi_fetched = spi_in[31:0];
      end
      spi_served++;
    end
  end

  task automatic spi_frame(input int bits, input logic [63:0] frame, input bit early_cs, input bit checked,
                           output logic [63:0] miso);
    spi_bits = bits;
    spi_out = frame;
    spi_early = early_cs;
    spi_checked = checked;
    spi_fetch = 1'b0;
    spi_requests++;
    wait (spi_served == spi_requests);
    miso = spi_in;
  endtask

  // A frame of any length, whose return is not checked.
  task automatic spi_partial(input int bits, input logic [63:0] frame);
    logic [63:0] miso;
    spi_frame(bits, frame, 1'b0, 1'b0, miso);
  endtask

  // A read frame carries filler in its data bits, which the chip must ignore. The filler
  // has its own generator so that the runs' random choices stay where they were.
  logic [31:0] read_filler = 32'h2545_F491;

  function automatic logic [31:0] next_filler();
    read_filler = read_filler * 32'd1664525 + 32'd1013904223;
    return read_filler;
  endfunction

  task automatic spi_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                            input bit early_cs, output logic [31:0] returned);
    logic [63:0] miso;
    spi_frame(40, {24'h0, write, address, write ? data : next_filler()}, early_cs, 1'b1, miso);
    returned = miso[31:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] returned;
    spi_access(1'b1, address, data, 1'b0, returned);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_bits = 40;
    spi_out = {24'h0, 1'b0, address, next_filler()};
    spi_early = 1'b0;
    spi_checked = 1'b1;
    spi_fetch = 1'b1;
    spi_requests++;
    wait (spi_served == spi_requests);
    data = spi_fetched;
  endtask

  // Runs in a process of its own, as the SPI master does.
  int spi_expect_requests = 0;
  int spi_expect_served = 0;
  logic [6:0] spi_expect_address;
  logic [31:0] spi_expect_mask;
  logic [31:0] spi_expect_value;
  string spi_expect_what;

  initial begin : spi_expect_process
    forever begin
      wait (spi_expect_requests != spi_expect_served);
      spi_expect_body();
      spi_expect_served++;
    end
  end

  task automatic spi_expect_body();
    logic [31:0] data;
    spi_read(spi_expect_address, data);
    if ((data & spi_expect_mask) !== (spi_expect_value & spi_expect_mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                     spi_expect_what, spi_expect_address, data, spi_expect_value, spi_expect_mask));
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    spi_expect_address = address;
    spi_expect_mask = mask;
    spi_expect_value = value;
    spi_expect_what = what;
    spi_expect_requests++;
    wait (spi_expect_served == spi_expect_requests);
  endtask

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

  // Bench counts of delivered records around the cycles in which the core
  // handles a frame, for counters read while they count.
  always @(spi_edge40) begin
    snap_records_early = rx_records;
    snap_bursts_early = rx_bursts;
    #(10.0 * period_ns);
    snap_records_late = rx_records;
    snap_bursts_late = rx_bursts;
  end

  // SPI TIMING EXCEPTIONS
  // The constraints give spi_cs_n two spi_sck periods to the falling edges and leave its
  // path to spi_miso untimed for setup. The assertions below check what both exceptions
  // take for granted at the pins. spi_cs_n falls while spi_sck is low, and the first
  // falling edge after it comes a full period after the last rising edge and at least
  // 60 ns after the fall itself (the 150 ns capture edge less the 90 ns input delay).
  // spi_miso equals the read-data flop once spi_cs_n is low, so the flop is seen clear
  // at the pin, and it stays low until that edge. The master samples spi_miso only
  // inside a frame. Only the fall of spi_cs_n is held to the clock, because its rise
  // merely asserts the clear, which the resets run does 10 ns after a rising edge.
  real spi_select_ns = 0.0;
  real spi_rise_ns = -1.0e9;
  real spi_rise_before_select_ns = -1.0e9;
  bit spi_opening = 1'b0;           // spi_cs_n has fallen, no falling spi_sck edge yet

  always @(posedge spi_sck) begin
    spi_sck_rise_in_frame: assert (spi_cs_n === 1'b0)
      else fail("SPI: assertion spi_sck_rise_in_frame: spi_sck rose while spi_cs_n was high");
    spi_rise_ns = $realtime;
  end

  always @(negedge spi_cs_n) begin
    spi_select_with_sck_low: assert (spi_sck === 1'b0)
      else fail("SPI: assertion spi_select_with_sck_low: spi_cs_n fell while spi_sck was high");
    spi_select_ns = $realtime;
    spi_rise_before_select_ns = spi_rise_ns;
    spi_opening = 1'b1;
    #1;
    if (rx_enable && spi_opening) begin
      spi_select_miso_clear: assert (spi_miso === 1'b0)
        else fail("SPI: assertion spi_select_miso_clear: spi_miso rose as spi_cs_n fell, so the read-data flop was not clear");
    end
  end

  always @(posedge spi_cs_n) begin
    spi_opening = 1'b0;
  end

  always @(negedge spi_sck) begin
    if (spi_opening) begin
      spi_select_first_fall: assert ($realtime - spi_select_ns >= 60.0
                                     && $realtime - spi_rise_before_select_ns >= 100.0)
        else fail($sformatf("SPI: assertion spi_select_first_fall: first falling spi_sck edge %0.1f ns after spi_cs_n fell (60 ns at least) and %0.1f ns after the rising edge before it (100 ns at least)",
                            $realtime - spi_select_ns, $realtime - spi_rise_before_select_ns));
    end
    spi_opening = 1'b0;
  end

  always @(spi_miso) begin
    spi_select_miso_steady: assert (!rx_enable || !spi_opening || $realtime <= spi_select_ns + 0.5)
      else fail("SPI: assertion spi_select_miso_steady: spi_miso changed before the first falling spi_sck edge");
  end

  // Called by the master for each bit it takes.
  task automatic sample_miso();
    spi_in = {spi_in[62:0], spi_miso};
    spi_miso_sample_in_frame: assert (spi_cs_n === 1'b0)
      else fail("SPI: assertion spi_miso_sample_in_frame: the master sampled spi_miso while spi_cs_n was high");
  endtask

  // NEGATIVE CHECKS
  // +test=spi_break +spi_break=NAME breaks one premise of the spi_cs_n exceptions in one
  // frame, and the run must fail on the matching assertion. select_high raises spi_sck
  // 10 ns before spi_cs_n falls, select_before_fall lowers spi_cs_n 5 ns before a falling
  // edge, select_late lowers it 5 ns before the first rising edge, miso_set opens a frame
  // during rst_n after a read frame cut on a 1 bit, miso_late does the same under a short
  // test_mode pulse that holds spi_miso low until 2 ns after spi_cs_n falls, and
  // sample_idle samples spi_miso once more after spi_cs_n rises.
  string spi_break = "";
  bit spi_break_armed = 1'b0;

  initial begin
    void'($value$plusargs("spi_break=%s", spi_break));
  end

  function automatic bit breaking(input string name);
    return spi_break_armed && spi_break == name;
  endfunction

  task automatic run_spi_break();
    logic [31:0] value;
    spi_access(1'b0, ID, 32'h0, 1'b0, value);
    case (spi_break)
      "select_high", "select_before_fall", "select_late", "sample_idle": begin
        spi_break_armed = 1'b1;
        spi_partial(40, {24'h0, 1'b1, UNUSED, 32'h0});
        spi_break_armed = 1'b0;
      end
      "miso_set", "miso_late": begin
        wait_until(spi_free_ns);
        spi_cs_n = 1'b0;
        repeat (9) begin
          #50;
          spi_sck = 1'b1;
          #50;
          spi_sck = 1'b0;
        end
        #10;
        if (spi_miso !== 1'b1)
          fail("spi_break: ID bit 30 is not on spi_miso");
        if (spi_break == "miso_set") begin
          fork
            chip_reset(600.0);
            begin
              #20;
              spi_cs_n = 1'b1;
              #200;
              spi_cs_n = 1'b0;
              #50;
              spi_cs_n = 1'b1;
            end
          join
        end else begin
          // test_mode keeps the clear released and the output gated. It is pulsed while
          // every clock that its muxes select between is low, so no clock edge results.
          do
            @(negedge clk_core);
          while (smp_clk || sb_clk || smp_rise_ns(smp_cycle) < $realtime + 5.0);
          #0.5;
          test_mode = 1'b1;
          #0.5;
          spi_cs_n = 1'b1;
          #0.5;
          spi_cs_n = 1'b0;
          #2.0;
          test_mode = 1'b0;
          #50;
          spi_cs_n = 1'b1;
        end
        spi_free_ns = $realtime + 200.0;
      end
      default: fail($sformatf("spi_break: unknown break '%s'", spi_break));
    endcase
    spi_partial(40, {24'h0, 1'b1, UNUSED, 32'h0});
  endtask

  // MISO IDLE LEVEL
  always @(posedge clk_core) begin
    if (rx_enable && spi_cs_n && $realtime > spi_free_ns - 190.0 && spi_miso !== 1'b0)
      fail("SPI: spi_miso not 0 while spi_cs_n is high");
  end

  // SOFT-BIT RECEIVER
  logic [11:0] rx_beat0 = '0;
  bit rx_second = 1'b0;
  bit rx_enable = 1'b0;
  bit rx_quiet = 1'b0;              // no record may arrive
  bit rx_cut_ok = 1'b0;             // a reset may cut a record after its first beat
  int rx_records = 0;               // since the last chip reset
  int rx_bursts = 0;
  int rx_total = 0;

  always @(negedge sb_clk) begin
    if (rx_enable) begin
      if (sb_valid === 1'b1) begin
        if (!rx_second) begin
          rx_beat0 = sb_data;
          rx_second = 1'b1;
        end else begin
          rx_second = 1'b0;
          take_record({rx_beat0, sb_data});
        end
      end else begin
        if (sb_valid !== 1'b0 || sb_data !== 12'h000)
          fail($sformatf("soft-bit port idle with sb_valid %b, sb_data %03h", sb_valid, sb_data));
        if (rx_second) begin
          if (!rx_cut_ok)
            fail("soft-bit port: record ended after its first beat");
          rx_second = 1'b0;
        end
      end
    end
  end

  // sb_valid is reset asynchronously with the chip
  always @(negedge rst_n) begin
    #1;
    if (rx_enable && sb_valid !== 1'b0)
      fail("sb_valid not 0 during rst_n");
  end

  always @(posedge clk_core) begin
    if (!rst_n && rx_enable && (sb_clk !== 1'b0 || sb_valid !== 1'b0 || sb_data !== 12'h000))
      fail("soft-bit port not idle with sb_clk at 0 during rst_n");
    if (!rst_n && rx_enable && irq !== 1'b0)
      fail("irq not 0 during rst_n");
  end

  real sb_edge_ns = 0.0;
  real sb_first_ns = 0.0;

  always @(sb_clk) begin
    if (sb_edge_ns <= rst_release_ns)
      sb_first_ns = $realtime;
    sb_edge_ns = $realtime;
  end

  always @(posedge rst_n) begin
    real release_ns;
    release_ns = $realtime;
    #(3.0 * period_ns + 0.1);
    if (rx_enable && sb_edge_ns <= release_ns)
      fail($sformatf("sb_clk not toggling within three clk_core cycles of rst_n (first edge after %0.3f ns)",
                     sb_first_ns - release_ns));
  end

  // INTERRUPT
  bit irq_low = 1'b0;               // irq must stay 0

  always @(posedge clk_core) begin
    if (rx_enable && irq_low && irq !== 1'b0)
      fail("irq asserted while no enabled status bit may be set");
  end

  // RESETS
  // The sample stream stops two cycles before the release, because a sample
  // accepted after it would belong to no case.
  task automatic chip_reset(input real length_ns);
    rst_n = 1'b0;
    sb_cut();
    rx_quiet = 1'b1;
    rx_records = 0;
    rx_bursts = 0;
    #(length_ns - 4.0 * smp_half_ns);
    stop_stream();
    #(4.0 * smp_half_ns);
    rst_n = 1'b1;
    rst_release_ns = $realtime;
    spi_previous = 0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    #1;
    rx_enable = 1'b1;
    chip_reset(400.0);
    check_half_clock();
  endtask

  real sb_rise_ns [2] = '{0.0, 0.0};

  always @(posedge sb_clk) begin
    sb_rise_ns[0] = sb_rise_ns[1];
    sb_rise_ns[1] = $realtime;
  end

  task automatic check_half_clock();
    real measured_ns;
    #(10.0 * period_ns);
    measured_ns = sb_rise_ns[1] - sb_rise_ns[0];
    if (measured_ns < 2.0 * period_ns - 0.01 || measured_ns > 2.0 * period_ns + 0.01)
      fail($sformatf("sb_clk period %0.3f ns, expected twice clk_core", measured_ns));
  endtask

  // Soft reset through CTRL, keeping the run bit.
  task automatic soft_reset_on();
    spi_write(CTRL, CTRL_SOFT_RESET | (ctrl_shadow & CTRL_RUN));
  endtask

  task automatic soft_reset_off();
    spi_write(CTRL, ctrl_shadow & CTRL_RUN);
  endtask
