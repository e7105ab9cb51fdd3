// SPI slave with the control, status, tuning and carrier-table registers.
module spi_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,

  input  logic          spi_sck,
  input  logic          spi_rst_n,
  input  logic          spi_cs_n,
  input  logic          spi_mosi,
  output logic          spi_miso,

  input  logic          ev_drop,
  input  logic          ev_late_seed,
  input  logic          ev_range_err,
  input  logic          ev_record,
  input  logic          ev_burst_done,
  input  logic          fifo_empty,

  output logic          irq,
  output logic          dp_clear,
  output logic          cfg_run,
  output logic [61:0]   cfg_uw_pattern,
  output logic [5:0]    cfg_uw_thresh,
  output logic [15:0]   cfg_loop_gains,
  output logic [3:0]    cfg_lms_step,
  output logic [7:0]    cfg_llr_scale,
  output logic [767:0]  cfg_carrier_table
);

  // RESET VALUES
  localparam logic [5:0]  UW_THRESH_RESET  = 6'd4;
  localparam logic [15:0] LOOP_GAINS_RESET = 16'h7983;
  localparam logic [3:0]  LMS_STEP_RESET   = 4'd9;
  localparam logic [7:0]  LLR_SCALE_RESET  = 8'd8;
  localparam logic [31:0] CHIP_ID          = 32'h4252_0001;

  // ADDRESS MAP
  localparam logic [6:0] ADDR_CTRL       = 7'h00;
  localparam logic [6:0] ADDR_STATUS     = 7'h01;
  localparam logic [6:0] ADDR_IRQ_EN     = 7'h02;
  localparam logic [6:0] ADDR_UW_LO      = 7'h03;
  localparam logic [6:0] ADDR_UW_HI      = 7'h04;
  localparam logic [6:0] ADDR_UW_THRESH  = 7'h05;
  localparam logic [6:0] ADDR_LOOP_GAINS = 7'h06;
  localparam logic [6:0] ADDR_LMS_STEP   = 7'h07;
  localparam logic [6:0] ADDR_LLR_SCALE  = 7'h08;
  localparam logic [6:0] ADDR_BURSTS     = 7'h09;
  localparam logic [6:0] ADDR_SYMBOLS    = 7'h0A;
  localparam logic [6:0] ADDR_DROPS      = 7'h0B;
  localparam logic [6:0] ADDR_LATE_SEED  = 7'h0C;
  localparam logic [6:0] ADDR_RANGE_ERR  = 7'h0D;
  localparam logic [6:0] ADDR_ID         = 7'h0E;

  localparam int FRAME_BITS = 40;

  // SPI DOMAIN
  logic        frame_clear_n;
  logic [5:0]  bit_count;
  logic [38:0] shift;
  logic        frame_last;
  logic        frame_free;
  logic [39:0] frame_hold;
  logic        frame_toggle;
  logic        ack_seen;
  logic        read_ready;
  logic [4:0]  miso_index;
  logic        miso_next;
  logic        miso_q;

  // CORE DOMAIN
  logic        in_reset;
  logic        bank_clk;
  logic        event_clk;
  logic        frame_seen;
  logic [1:0]  settle_count;
  logic        settled;
  logic        frame_changed;
  logic        frame_pending;
  logic        ack_toggle;
  logic        apply;
  logic [39:0] frame_q;
  logic        write_en;
  logic [6:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic        ctrl_soft_reset;
  logic        ctrl_run;
  logic [2:0]  status_sticky;
  logic [2:0]  irq_en;
  logic [61:0] uw_pattern;
  logic [5:0]  uw_thresh;
  logic [15:0] loop_gains;
  logic [3:0]  lms_step;
  logic [7:0]  llr_scale;
  logic [23:0] carrier [32];
  logic [31:0] count_bursts;
  logic [31:0] count_symbols;
  logic [15:0] count_drops;
  logic [15:0] count_late_seed;
  logic [15:0] count_range_err;
  logic [2:0]  status_clear;
  logic [2:0]  status_set;
  logic        any_event;

  // FRAME SHIFT
  // Chip select high clears the shift logic, so a frame cut short never reaches the core.
  // The clear waits for the core's reset flag to fall, so the shift logic also sees a clear
  // edge when chip select has been high since power-up.
  assign frame_clear_n = ~spi_cs_n | in_reset | test_mode;

  always_ff @(posedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count <= '0;
      shift     <= '0;
    end else begin
      if (bit_count != 6'(FRAME_BITS)) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= {shift[37:0], spi_mosi};
    end
  end

  // FRAME HANDOVER
  // The held frame changes only once the core has acknowledged the previous one.
  assign frame_last = (bit_count == 6'(FRAME_BITS - 1));
  assign frame_free = (ack_seen == frame_toggle);

  always_ff @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      frame_hold   <= '0;
      frame_toggle <= 1'b0;
    end else if (frame_last && frame_free) begin
      frame_hold   <= {shift, spi_mosi};
      frame_toggle <= ~frame_toggle;
    end
  end

  brx_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (spi_sck),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // READ DATA OUT
  // Read data is used only after the acknowledge has come back, so it is stable here.
  assign read_ready = frame_free;
  assign miso_index = 5'(6'(FRAME_BITS - 1) - bit_count);

  always_comb begin
    miso_next = 1'b0;
    if (read_ready && bit_count >= 6'd8 && bit_count < 6'(FRAME_BITS)) begin
      miso_next = read_data[miso_index];
    end
  end

  always_ff @(negedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= miso_next;
    end
  end

  // Chip select also gates the output, because no clock edge clears the flop while the bus is idle.
  // In scan the output is held low: the falling-edge flop launches half a shift period late,
  // which leaves no room for the pad and the tester's 15 ns output budget.
  assign spi_miso = miso_q & ~spi_cs_n & ~test_mode;

  // The multicycle path from spi_cs_n to the falling spi_sck edges holds because a frame
  // opens on a rising edge and the read-data flop then loads 0, the value of its clear.
  always_ff @(negedge spi_sck) begin
    if (!spi_cs_n && !in_reset && !test_mode) begin
      assert (bit_count != 6'd0);
      assert (bit_count != 6'd1 || !miso_next);
    end
  end

  // The setup false path from spi_cs_n to spi_miso holds because the read-data flop is
  // still clear when a frame opens, so spi_miso does not move as chip select falls.
  always_ff @(posedge spi_sck) begin
    if (!spi_cs_n && !in_reset && !test_mode && bit_count == 6'd0) begin
      assert (!miso_q);
    end
  end

  // FRAME INTO CORE
  brx_sync #(
    .WIDTH (1)
  ) u_sync_frame (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (frame_seen)
  );

  // For three cycles after reset the acknowledge only follows the frame toggle. No frame
  // can end that early, and a toggle that kept its power-up state is not taken for a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled       = (settle_count == 2'd3);
  assign frame_changed = frame_seen ^ ack_toggle;
  assign frame_pending = frame_changed & settled;

  // The flag opens every gate while the reset is asserted, so the gated flops also take
  // their reset values in a simulation that starts with the reset already low and sees no
  // reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  brx_clk_gate u_bank_gate (
    .clk     (clk),
    .en      (frame_changed | apply | in_reset),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      apply      <= 1'b0;
      frame_q    <= '0;
    end else begin
      apply      <= frame_pending;
      ack_toggle <= frame_seen;
      if (frame_pending) begin
        frame_q <= frame_hold;
      end
    end
  end

  assign write_en   = apply & frame_q[39];
  assign address    = frame_q[38:32];
  assign write_data = frame_q[31:0];

  // REGISTER BANK
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_soft_reset <= 1'b0;
      ctrl_run        <= 1'b0;
      irq_en          <= '0;
      uw_pattern      <= '0;
      uw_thresh       <= UW_THRESH_RESET;
      loop_gains      <= LOOP_GAINS_RESET;
      lms_step        <= LMS_STEP_RESET;
      llr_scale       <= LLR_SCALE_RESET;
    end else if (write_en) begin
      case (address)
        ADDR_CTRL: begin
          ctrl_soft_reset <= write_data[0];
          ctrl_run        <= write_data[1];
        end
        ADDR_IRQ_EN: begin
          irq_en <= write_data[2:0];
        end
        ADDR_UW_LO: begin
          uw_pattern[31:0] <= write_data;
        end
        ADDR_UW_HI: begin
          uw_pattern[61:32] <= write_data[29:0];
        end
        ADDR_UW_THRESH: begin
          uw_thresh <= write_data[5:0];
        end
        ADDR_LOOP_GAINS: begin
          loop_gains <= write_data[15:0];
        end
        ADDR_LMS_STEP: begin
          lms_step <= write_data[3:0];
        end
        ADDR_LLR_SCALE: begin
          llr_scale <= write_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CARRIER TABLE
  // Each word has its own clock gate, which replaces the load multiplexer of 24 flops.
  for (genvar c = 0; c < 32; c++) begin : g_carrier
    logic        carrier_clk;
    logic [23:0] word;

    brx_clk_gate u_carrier_gate (
      .clk     (clk),
      .en      ((write_en && address == 7'(7'h20 + c)) || in_reset),
      .test_en (scan_en),
      .gclk    (carrier_clk)
    );

    always_ff @(posedge carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_data[23:0];
      end
    end

    assign carrier[c]                    = word;
    assign cfg_carrier_table[24*c +: 24] = word;
  end

  // READ BACK
  // Counters are read as they stand in the handling cycle, before that cycle's increment.
  always_comb begin
    read_value = '0;
    if (address[6:5] == 2'b01) begin
      read_value = {8'd0, carrier[address[4:0]]};
    end else begin
      case (address)
        ADDR_CTRL:       read_value = {30'd0, ctrl_run, ctrl_soft_reset};
        ADDR_STATUS:     read_value = {27'd0, fifo_empty, ctrl_soft_reset, status_sticky};
        ADDR_IRQ_EN:     read_value = {29'd0, irq_en};
        ADDR_UW_LO:      read_value = uw_pattern[31:0];
        ADDR_UW_HI:      read_value = {2'd0, uw_pattern[61:32]};
        ADDR_UW_THRESH:  read_value = {26'd0, uw_thresh};
        ADDR_LOOP_GAINS: read_value = {16'd0, loop_gains};
        ADDR_LMS_STEP:   read_value = {28'd0, lms_step};
        ADDR_LLR_SCALE:  read_value = {24'd0, llr_scale};
        ADDR_BURSTS:     read_value = count_bursts;
        ADDR_SYMBOLS:    read_value = count_symbols;
        ADDR_DROPS:      read_value = {16'd0, count_drops};
        ADDR_LATE_SEED:  read_value = {16'd0, count_late_seed};
        ADDR_RANGE_ERR:  read_value = {16'd0, count_range_err};
        ADDR_ID:         read_value = CHIP_ID;
        default:         read_value = '0;
      endcase
    end
  end

  // A write frame leaves zero for the next frame to shift out.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (apply) begin
      read_data <= frame_q[39] ? 32'd0 : read_value;
    end
  end

  // STATUS AND COUNTERS
  assign status_set   = {ev_range_err, ev_late_seed, ev_drop};
  assign status_clear = (write_en && address == ADDR_STATUS) ? write_data[2:0] : 3'd0;
  assign any_event    = ev_drop | ev_late_seed | ev_range_err | ev_record | ev_burst_done;

  brx_clk_gate u_event_gate (
    .clk     (clk),
    .en      (any_event | apply | in_reset),
    .test_en (scan_en),
    .gclk    (event_clk)
  );

  // An event in the cycle of a write-one-to-clear keeps its bit set.
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_bursts    <= '0;
      count_symbols   <= '0;
      count_drops     <= '0;
      count_late_seed <= '0;
      count_range_err <= '0;
    end else begin
      if (ev_burst_done) begin
        count_bursts <= count_bursts + 32'd1;
      end
      if (ev_record) begin
        count_symbols <= count_symbols + 32'd1;
      end
      if (ev_drop) begin
        count_drops <= count_drops + 16'd1;
      end
      if (ev_late_seed) begin
        count_late_seed <= count_late_seed + 16'd1;
      end
      if (ev_range_err) begin
        count_range_err <= count_range_err + 16'd1;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_sticky & irq_en);
    end
  end

  // CONFIGURATION OUT
  assign dp_clear       = ctrl_soft_reset;
  assign cfg_run        = ctrl_run;
  assign cfg_uw_pattern = uw_pattern;
  assign cfg_uw_thresh  = uw_thresh;
  assign cfg_loop_gains = loop_gains;
  assign cfg_lms_step   = lms_step;
  assign cfg_llr_scale  = llr_scale;

endmodule
