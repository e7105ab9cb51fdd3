// Carrier state memories, decisions, phase and timing detectors and the two loop filters.
module loops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,
  input  logic [15:0] cfg_loop_gains,

  input  logic        iss_valid,
  input  logic [4:0]  iss_carrier,
  input  logic [4:0]  iss_flags,
  input  logic [7:0]  iss_index,
  input  logic [79:0] iss_samples,

  output logic        wb_valid,
  output logic [4:0]  wb_carrier,
  output logic        wb_kill,
  output logic        ev_range_err,

  input  logic        seed_req,
  input  logic [4:0]  seed_carrier,
  input  logic [63:0] seed_st0,
  input  logic [63:0] seed_st1,
  output logic        seed_ack,

  // To farrow, nco_rot and eq_lms: the state read for the issue, st_valid three
  // cycles after iss_valid, every field held for six cycles from st_valid.
  output logic        st_valid,
  output logic [4:0]  st_carrier,
  output logic        st_seed,
  output logic        st_hold,
  output logic [15:0] st_phase,
  output logic [15:0] st_freq,
  output logic [17:0] st_mu,
  output logic [3:0]  st_mu_hot,
  output logic [31:0] st_hist,
  output logic [23:0] st_err,
  output logic [1:0]  st_ptr,

  // From eq_lms: the timing detector's samples u0(k), u1(k-1) and u0(k-1),
  // and the equalizer output {zI, zQ}, held until the next symbol's. u0(k)
  // comes as ted_next in the cycle before ted_valid.
  input  logic        ted_valid,
  input  logic [15:0] ted_next,
  input  logic [15:0] ted_mid,
  input  logic [15:0] ted_prev,
  input  logic        eq_valid,
  input  logic [23:0] eq_z,

  // To demap, valid with eq_valid. dm_dec holds the previous symbol's decision
  // signs {dI, dQ}.
  output logic        dm_valid,
  output logic [4:0]  dm_carrier,
  output logic        dm_first,
  output logic        dm_last,
  output logic        dm_err,
  output logic [7:0]  dm_index,
  output logic [1:0]  dm_dec
);

  localparam int AGE = 12;

  localparam logic signed [11:0] REF_LEVEL = 12'sd256;
  localparam logic [15:0]        QUARTER_PI = 16'd8192;
  localparam logic signed [26:0] MU_LOW = -27'sd65536;
  localparam logic signed [26:0] MU_HIGH = 27'sd131072;

  // Issue flag positions
  localparam int FLAG_SEED  = 4;
  localparam int FLAG_HOLD  = 3;
  localparam int FLAG_FIRST = 2;
  localparam int FLAG_LAST  = 1;
  localparam int FLAG_ERR   = 0;

  logic        gclk;
  logic        gate_en;
  logic [AGE:1] age;

  // Issue
  logic [4:0]  issue_carrier;
  logic [4:0]  issue_flags;
  logic [7:0]  issue_index;
  logic [31:0] issue_pair;

  // State memories
  logic        st_ren;
  logic        st_wen;
  logic [5:0]  st_addr;
  logic [63:0] st0_din;
  logic [63:0] st1_din;
  logic [63:0] st0_dout;
  logic [63:0] st1_dout;
  logic [63:0] st0_q;
  logic [63:0] st1_q;

  // Symbol context, held while the symbol is in flight
  typedef struct packed {
    logic [4:0]  carrier;
    logic        hold;
    logic        first;
    logic        last;
    logic        err;
    logic [7:0]  index;
    logic [31:0] pair;
    logic [15:0] phase;
    logic [15:0] freq;
    logic [17:0] mu;
    logic [13:0] drift;
    logic [1:0]  dec;
    logic [1:0]  ptr;
    logic [15:0] gains;
  } context_t;

  context_t    early;
  context_t    late;

  // Timing loop
  logic              et_valid;
  logic [15:0]       ted_now;
  logic [15:0]       ted_mid_q;
  logic [15:0]       ted_prev_q;
  logic signed [17:0] et;
  logic              drift_valid;
  logic signed [13:0] drift_new;
  logic signed [25:0] mu_term;
  logic signed [26:0] mu_sum;
  logic signed [17:0] mu_new;
  logic              range_bad;

  // Phase loop
  logic              ep_valid;
  logic signed [13:0] ep;
  logic signed [11:0] err_i;
  logic signed [11:0] err_q;
  logic [1:0]        dec;
  logic              freq_valid;
  logic signed [15:0] freq_new;
  logic [15:0]       phase_part;

  // Write-back
  logic              write_pending;
  logic              write_kill;
  logic              write_pending_next;
  logic              write_kill_next;
  logic              issue_read_next;
  logic [4:0]        write_carrier;
  logic [63:0]       write_st0;
  logic [63:0]       write_st1;
  logic              write_now;
  logic              port_free;

  logic [3:0]        kp_phase;
  logic [3:0]        ki_phase;
  logic [3:0]        kp_timing;
  logic [3:0]        ki_timing;

  // The gains travel with the symbol, so both loop filters use one value of LOOP_GAINS
  // even when it changes between them. The copy also keeps the shifts' selects off the
  // long wires from the register bank.
  assign kp_phase  = late.gains[3:0];
  assign ki_phase  = late.gains[7:4];
  assign kp_timing = late.gains[11:8];
  assign ki_timing = late.gains[15:12];

  // CLOCK GATE
  assign gate_en = iss_valid | (|age) | ted_valid | et_valid | drift_valid | eq_valid
                 | ep_valid | freq_valid | write_pending | ev_range_err | dp_clear;

  brx_clk_gate u_clk_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ISSUE
  always_ff @(posedge gclk) begin
    if (iss_valid) begin
      issue_carrier <= iss_carrier;
      issue_flags   <= iss_flags;
      issue_index   <= iss_index;
      issue_pair    <= iss_samples[79:48];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else if (dp_clear) begin
      age <= '0;
    end else begin
      age <= {age[AGE-1:1], iss_valid};
    end
  end

  // STATE MEMORIES
  // Word 1 of a carrier holds its seed and word 0 its live state. The read of
  // an issue comes first, then a write-back, then a seed write.
  assign port_free = ~age[1] & ~(write_pending & ~write_kill) & ~dp_clear;
  assign write_now = write_pending & ~write_kill & ~age[1] & ~dp_clear;
  assign seed_ack  = seed_req & port_free;
  assign st_ren    = age[1];
  assign st_wen    = write_now | seed_ack;

  always_comb begin
    if (age[1]) begin
      st_addr = {issue_carrier, issue_flags[FLAG_SEED]};
    end else if (write_now) begin
      st_addr = {write_carrier, 1'b0};
    end else begin
      st_addr = {seed_carrier, 1'b1};
    end
  end

  assign st0_din = write_now ? write_st0 : seed_st0;
  assign st1_din = write_now ? write_st1 : seed_st1;

  brx_sram_1p_64x64 u_st0 (
    .clk  (clk),
    .ren  (st_ren),
    .wen  (st_wen),
    .addr (st_addr),
    .din  (st0_din),
    .dout (st0_dout)
  );

  brx_sram_1p_64x64 u_st1 (
    .clk  (clk),
    .ren  (st_ren),
    .wen  (st_wen),
    .addr (st_addr),
    .din  (st1_din),
    .dout (st1_dout)
  );

  // The integer part of mu is also registered decoded, because it selects the Farrow's
  // sample window in the cycle it arrives.
  always_ff @(posedge gclk) begin
    st0_q     <= st0_dout;
    st1_q     <= st1_dout;
    st_mu_hot <= 4'b0001 << st0_dout[31:30];
  end

  // STATE TO THE DATAPATH
  always_ff @(posedge gclk) begin
    if (age[2]) begin
      st_carrier <= issue_carrier;
      st_seed    <= issue_flags[FLAG_SEED];
      st_hold    <= issue_flags[FLAG_HOLD];
    end
  end

  assign st_valid = age[3];
  assign st_phase = st0_q[63:48];
  assign st_freq  = st0_q[47:32];
  assign st_mu    = st0_q[31:14];
  assign st_hist  = st1_q[63:32];
  assign st_err   = st1_q[31:8];
  assign st_ptr   = st1_q[5:4];

  // SYMBOL CONTEXT
  always_ff @(posedge gclk) begin
    if (age[6]) begin
      early.carrier <= st_carrier;
      early.hold    <= st_hold;
      early.first   <= issue_flags[FLAG_FIRST];
      early.last    <= issue_flags[FLAG_LAST];
      early.err     <= issue_flags[FLAG_ERR];
      early.index   <= issue_index;
      early.pair    <= issue_pair;
      early.phase   <= st0_q[63:48];
      early.freq    <= st0_q[47:32];
      early.mu      <= st0_q[31:14];
      early.drift   <= st0_q[13:0];
      early.dec     <= st1_q[7:6];
      early.ptr     <= st1_q[5:4];
      early.gains   <= cfg_loop_gains;
    end
    if (age[AGE]) begin
      late <= early;
    end
  end

  // TIMING DETECTOR
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      et_valid    <= 1'b0;
      drift_valid <= 1'b0;
    end else if (dp_clear) begin
      et_valid    <= 1'b0;
      drift_valid <= 1'b0;
    end else begin
      et_valid    <= ted_valid;
      drift_valid <= et_valid;
    end
  end

  // The three samples are copied into local registers a cycle ahead, u0(k) before it
  // arrives, so the detector works from flops beside it.
  always_ff @(posedge gclk) begin
    ted_now    <= ted_next;
    ted_mid_q  <= ted_mid;
    ted_prev_q <= ted_prev;
    et         <= gardner(ted_mid_q[15:8], ted_prev_q[15:8], ted_now[15:8])
                + gardner(ted_mid_q[7:0], ted_prev_q[7:0], ted_now[7:0]);
  end

  // TIMING LOOP FILTER
  always_ff @(posedge gclk) begin
    if (et_valid) begin
      if (late.hold) begin
        drift_new <= late.drift;
        mu_term   <= 26'sd0;
      end else begin
        drift_new <= saturate14(19'(signed'(late.drift)) + 19'(et >>> ki_timing));
        mu_term   <= 26'(signed'({et, 8'd0})) >>> kp_timing;
      end
    end
  end

  always_comb begin
    if (late.hold) begin
      mu_sum = 27'(signed'(late.mu));
    end else begin
      mu_sum = 27'(signed'(late.mu)) + 27'(drift_new) + 27'(mu_term);
    end
  end

  always_ff @(posedge gclk) begin
    if (drift_valid) begin
      mu_new    <= mu_sum[17:0];
      range_bad <= (mu_sum < MU_LOW) || (mu_sum >= MU_HIGH);
    end
  end

  // DECISION, ERROR AND PHASE DETECTOR
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ep_valid   <= 1'b0;
      freq_valid <= 1'b0;
    end else if (dp_clear) begin
      ep_valid   <= 1'b0;
      freq_valid <= 1'b0;
    end else begin
      ep_valid   <= eq_valid;
      freq_valid <= ep_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (eq_valid) begin
      dec   <= {eq_z[23], eq_z[11]};
      err_i <= decision_error(eq_z[23:12]);
      err_q <= decision_error(eq_z[11:0]);
      ep    <= phase_error(eq_z[23:12], eq_z[11:0]);
    end
  end

  // PHASE LOOP FILTER
  always_ff @(posedge gclk) begin
    if (ep_valid) begin
      if (late.hold) begin
        freq_new   <= late.freq;
        phase_part <= late.phase + QUARTER_PI;
      end else begin
        freq_new   <= clamp_freq(19'(signed'(late.freq)) + 19'(18'(signed'({ep, 4'd0})) >>> ki_phase));
        phase_part <= late.phase + 16'(18'(signed'({ep, 4'd0})) >>> kp_phase) + QUARTER_PI;
      end
    end
  end

  // WRITE-BACK
  always_ff @(posedge gclk) begin
    if (freq_valid) begin
      write_carrier <= late.carrier;
      write_kill    <= range_bad;
      write_st0     <= {phase_part + freq_new, freq_new, mu_new, drift_new};
      write_st1     <= {late.pair, late.hold ? 24'd0 : {err_i, err_q}, dec, late.ptr + 2'd1, 4'd0};
    end
  end

  // A write-back that meets an issue's read waits one cycle, and issues are
  // at least six cycles apart, so it never waits longer. The report is a flop,
  // set from the next values of its terms. It leaves out the soft reset, which
  // the scheduler obeys first anyway.
  always_comb begin
    write_pending_next = write_pending;
    if (dp_clear) begin
      write_pending_next = 1'b0;
    end else if (freq_valid) begin
      write_pending_next = 1'b1;
    end else if (wb_valid) begin
      write_pending_next = 1'b0;
    end
    write_kill_next = freq_valid ? range_bad : write_kill;
    issue_read_next = iss_valid & ~dp_clear;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      wb_valid      <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
      wb_valid      <= write_pending_next & (write_kill_next | ~issue_read_next);
    end
  end

  assign wb_carrier = write_carrier;
  assign wb_kill    = write_kill;

  // The event is registered, which keeps the register bank off the write-back's paths.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ev_range_err <= 1'b0;
    end else begin
      ev_range_err <= wb_valid & write_kill & ~dp_clear;
    end
  end

  // RECORD FIELDS
  assign dm_valid   = eq_valid & (~late.hold | late.last | late.err);
  assign dm_carrier = late.carrier;
  assign dm_first   = late.first;
  assign dm_last    = late.last | range_bad;
  assign dm_err     = late.err | range_bad;
  assign dm_index   = late.index;
  assign dm_dec     = late.dec;

  // ARITHMETIC
  function automatic logic signed [16:0] gardner(input logic signed [7:0] mid, input logic signed [7:0] previous,
                                                 input logic signed [7:0] now);
    logic signed [8:0] difference;
    difference = 9'(previous) - 9'(now);
    return 17'(mid) * 17'(difference);
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [18:0] value);
    if (value > 19'sd8191) begin
      return 14'sh1FFF;
    end else if (value < -19'sd8192) begin
      return 14'sh2000;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic signed [15:0] clamp_freq(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [11:0] decision_error(input logic signed [11:0] z);
    logic signed [12:0] difference;
    difference = z[11] ? 13'(z) + 13'(REF_LEVEL) : 13'(z) - 13'(REF_LEVEL);
    if (difference > 13'sd2047) begin
      return 12'sd2047;
    end else if (difference < -13'sd2048) begin
      return -12'sd2048;
    end else begin
      return difference[11:0];
    end
  endfunction

  // ep = zQ sI - zI sQ with the decision signs s
  function automatic logic signed [13:0] phase_error(input logic signed [11:0] z_i, input logic signed [11:0] z_q);
    logic signed [13:0] part_q;
    logic signed [13:0] part_i;
    part_q = z_i[11] ? -14'(z_q) : 14'(z_q);
    part_i = z_q[11] ? -14'(z_i) : 14'(z_i);
    return part_q - part_i;
  endfunction

  // Issues come at least six cycles apart, so a write-back never finds the
  // previous one still waiting.
  always_ff @(posedge clk) begin
    if (rst_n && !dp_clear) begin
      assert (!(iss_valid && (|age[5:1])));
      assert (!(freq_valid && write_pending && !wb_valid));
      assert (wb_valid == (write_pending & (write_kill | ~age[1])));
    end
  end

endmodule
