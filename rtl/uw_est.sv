// Unique-word estimator of frequency, phase and timing, writing the burst's seed state.
module uw_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,

  input  logic [61:0] cfg_uw_pattern,

  input  logic        est_start,
  input  logic [4:0]  est_carrier,
  input  logic        est_phase,
  input  logic [5:0]  est_base,
  output logic        est_busy,
  output logic        est_done,
  output logic        est_moved,    // with est_done: the burst starts one pair later

  output logic        er_req,
  output logic [8:0]  er_addr,
  output logic [4:0]  er_carrier,
  input  logic        er_grant,
  input  logic        er_valid,
  input  logic [31:0] er_data,

  output logic        seed_req,
  output logic [4:0]  seed_carrier,
  output logic [63:0] seed_st0,
  output logic [63:0] seed_st1,
  input  logic        seed_ack
);

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_READ   = 3'd1;
  localparam logic [2:0] STATE_CORDIC = 3'd2;
  localparam logic [2:0] STATE_SEED   = 3'd3;
  localparam logic [2:0] STATE_WRITE  = 3'd4;

  localparam int WORDS = 33;

  // CLOCK GATE
  logic gclk;
  logic gate_en;

  brx_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CONTROL
  logic [2:0] state;
  logic       phase;
  logic [5:0] base;
  logic [5:0] req_count;    // words granted
  logic [5:0] recv_count;   // words received
  logic       req_rest;     // one idle cycle after each grant
  logic [2:0] drain;
  logic [61:0] pattern;     // unique word taken at the start

  assign est_busy   = state != STATE_IDLE;
  assign er_req     = (state == STATE_READ) & (req_count != 6'(WORDS)) & !req_rest;
  assign er_carrier = seed_carrier;
  assign er_addr    = {seed_carrier[2:0], base + req_count};

  // UNIQUE-WORD DIBITS
  function automatic logic [1:0] dibit(input logic [61:0] pattern, input logic [5:0] k);
    logic [1:0] value;
    value = 2'b00;
    for (int i = 1; i < 32; i++) begin
      if (k == 6'(i)) begin
        value = pattern[2*(31-i) +: 2];
      end
    end
    return value;
  endfunction

  // SAMPLE WORDS
  // A word gives two differential products, one for the stream that holds the unique
  // word's symbols (even samples for phase 0, odd for phase 1) and one for the other.
  logic [31:0] word_now;
  logic [31:0] word_before;
  logic [5:0]  word_index;
  logic        step_sym;
  logic        step_other;

  // The product's operands are registered, from the arriving word for the symbol stream
  // and from the held words for the other stream in the cycle after.
  logic [15:0] op_now;
  logic [15:0] op_before;

  // DIFFERENTIAL PRODUCT
  logic signed [7:0]  a_i;
  logic signed [7:0]  a_q;
  logic signed [7:0]  b_i;
  logic signed [7:0]  b_q;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_qq;
  logic signed [15:0] prod_qi;
  logic signed [15:0] prod_iq;
  logic signed [16:0] prod_i;
  logic signed [16:0] prod_q;

  assign a_i = op_now[15:8];
  assign a_q = op_now[7:0];
  assign b_i = op_before[15:8];
  assign b_q = op_before[7:0];

  assign prod_ii = a_i * b_i;
  assign prod_qq = a_q * b_q;
  assign prod_qi = a_q * b_i;
  assign prod_iq = a_i * b_q;
  assign prod_i  = 17'(prod_ii) + 17'(prod_qq);
  assign prod_q  = 17'(prod_qi) - 17'(prod_iq);

  // ROTATION OF THE SYMBOL BY ITS KNOWN PHASE
  logic [2:0]        m_last;
  logic [2:0]        m_now;
  logic [5:0]        sym_k;       // unique-word symbol number of the current word
  logic              sym_k_valid;
  logic [5:0]        word_k;
  logic signed [9:0] rot_i;
  logic signed [9:0] rot_q;

  // The symbol number is registered with the word, from the count that gives its index.
  assign word_k = recv_count - 6'd1 + {5'd0, phase};

  logic [1:0]        u_k;
  logic signed [9:0] sym_i;
  logic signed [9:0] sym_q;
  logic signed [9:0] turned [8];

  assign u_k   = dibit(pattern, sym_k);
  assign sym_i = 10'(signed'(op_now[15:8]));
  assign sym_q = 10'(signed'(op_now[7:0]));

  always_comb begin
    if (sym_k == 6'd0) begin
      m_now = 3'd1;
    end else begin
      case (u_k)
        2'b00:   m_now = m_last + 3'd1;
        2'b01:   m_now = m_last + 3'd3;
        2'b11:   m_now = m_last + 3'd5;
        default: m_now = m_last + 3'd7;
      endcase
    end
  end

  // The symbol times (-j) for each pair of eighth turns, then times (1 - j) for an odd
  // one. Every result is one of eight sums of I and Q, all formed while m is found, and
  // the Q part for m is the I part for m + 2.
  always_comb begin
    turned[0] = sym_i;
    turned[1] = sym_i + sym_q;
    turned[2] = sym_q;
    turned[3] = sym_q - sym_i;
    turned[4] = -sym_i;
    turned[5] = -sym_i - sym_q;
    turned[6] = -sym_q;
    turned[7] = sym_i - sym_q;
    rot_i     = turned[m_now];
    rot_q     = turned[m_now + 3'd2];
  end

  // PRODUCT PIPELINE
  logic               m1_valid;
  logic               m1_sym;
  logic [5:0]         m1_index;
  logic [5:0]         m1_k;
  logic               m1_k_valid;
  logic signed [16:0] m1_i;
  logic signed [16:0] m1_q;
  logic signed [9:0]  m1_rot_i;
  logic signed [9:0]  m1_rot_q;

  logic signed [17:0] m2_sum;    // DI + DQ
  logic signed [17:0] m2_diff;   // DI - DQ

  // ACCUMULATORS
  logic signed [21:0] rp_i;
  logic signed [21:0] rp_q;
  logic signed [21:0] re_i;
  logic signed [21:0] re_q;
  logic signed [21:0] rl_i;
  logic signed [21:0] rl_q;
  logic signed [14:0] p_i;
  logic signed [14:0] p_q;

  // Multiplying by conj(U) picks plus or minus the sum or the difference per part.
  function automatic logic signed [21:0] turn_i(input logic [1:0] u,
                                                input logic signed [17:0] sum,
                                                input logic signed [17:0] diff);
    case (u)
      2'b00:   return 22'(sum);
      2'b01:   return -22'(diff);
      2'b11:   return -22'(sum);
      default: return 22'(diff);
    endcase
  endfunction

  function automatic logic signed [21:0] turn_q(input logic [1:0] u,
                                                input logic signed [17:0] sum,
                                                input logic signed [17:0] diff);
    case (u)
      2'b00:   return -22'(diff);
      2'b01:   return -22'(sum);
      2'b11:   return 22'(diff);
      default: return 22'(sum);
    endcase
  endfunction

  // The unique-word dibits and the choice of sum are looked up with the products and
  // registered beside their sum and difference.
  logic [1:0] u_sym;
  logic [1:0] u_early;
  logic [1:0] u_late;
  logic       use_sym;
  logic       use_early;
  logic       use_late;

  // CORDIC
  // Two vectoring engines run side by side. The first takes the symbol correlation and
  // then the phase sum, and the second, which keeps no angle, the early and then the late
  // correlation for their magnitudes.
  logic [1:0]         run;          // 0 first pair, 1 second pair, 2 division
  logic [3:0]         step;         // 0 loads, 1 to 14 rotate
  logic signed [23:0] cx;
  logic signed [23:0] cy;
  logic [15:0]        angle;
  logic signed [23:0] bx;
  logic signed [23:0] by;
  logic signed [21:0] in_x;
  logic signed [21:0] in_y;
  logic signed [21:0] in_bx;
  logic signed [21:0] in_by;
  logic [3:0]         shift;        // step - 1, kept in a register of its own
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [23:0] bx_shifted;
  logic signed [23:0] by_shifted;
  logic [13:0]        atan_step;

  logic [23:0]        mag_early;
  logic [23:0]        mag_late;
  logic [23:0]        mag_sym;
  logic [15:0]        freq;

  always_comb begin
    if (run == 2'd0) begin
      in_x  = rp_i >>> 4;
      in_y  = rp_q >>> 4;
      in_bx = re_i >>> 4;
      in_by = re_q >>> 4;
    end else begin
      in_x  = 22'(p_i);
      in_y  = 22'(p_q);
      in_bx = rl_i >>> 4;
      in_by = rl_q >>> 4;
    end
  end

  assign x_shifted  = cx >>> shift;
  assign y_shifted  = cy >>> shift;
  assign bx_shifted = bx >>> shift;
  assign by_shifted = by >>> shift;

  always_comb begin
    case (shift)
      4'd0:    atan_step = 14'd8192;
      4'd1:    atan_step = 14'd4836;
      4'd2:    atan_step = 14'd2555;
      4'd3:    atan_step = 14'd1297;
      4'd4:    atan_step = 14'd651;
      4'd5:    atan_step = 14'd326;
      4'd6:    atan_step = 14'd163;
      4'd7:    atan_step = 14'd81;
      4'd8:    atan_step = 14'd41;
      4'd9:    atan_step = 14'd20;
      4'd10:   atan_step = 14'd10;
      4'd11:   atan_step = 14'd5;
      4'd12:   atan_step = 14'd3;
      default: atan_step = 14'd1;
    endcase
  end

  // TIMING DIVISION
  logic               div_active;
  logic [2:0]         div_count;
  logic [24:0]        div_rem;
  logic [23:0]        div_den;
  logic [7:0]         div_quot;
  logic               div_neg;
  logic               div_zero;
  logic [23:0]        mag_min;
  logic signed [24:0] num;
  logic [23:0]        mag_low;
  logic signed [24:0] num_q;
  logic signed [24:0] den;
  logic [24:0]        num_abs;
  logic [24:0]        rem_twice;
  logic [24:0]        den_twice;
  logic [7:0]         timing_abs;
  logic signed [8:0]  timing;

  assign mag_min   = (mag_early < mag_late) ? mag_early : mag_late;
  assign num       = $signed({1'b0, mag_late}) - $signed({1'b0, mag_early});
  assign den       = $signed({1'b0, mag_sym}) - $signed({1'b0, mag_low});
  assign num_abs   = num_q[24] ? 25'(-num_q) : 25'(num_q);
  assign rem_twice = {div_rem[23:0], 1'b0};
  assign den_twice = {div_den, 1'b0};

  // The ratio is about linear to half a sample (quotient 128) and flattens beyond it, so
  // the part above 128 counts half: 128 + (q - 128) / 2.
  always_comb begin
    timing_abs = div_quot[7] ? {2'b10, div_quot[6:1]} : div_quot;
    if (div_zero) begin
      timing = 9'sd0;
    end else if (div_neg) begin
      timing = -9'(signed'({1'b0, timing_abs}));
    end else begin
      timing = 9'(signed'({1'b0, timing_abs}));
    end
  end

  // SEED
  logic signed [21:0] freq_35;
  logic [15:0]        phase_seed;
  logic signed [9:0]  mu_raw;
  logic               moved;
  logic signed [9:0]  mu_seed;

  assign freq_35    = (22'(signed'(freq)) <<< 5) + (22'(signed'(freq)) <<< 1) + 22'(signed'(freq));
  assign phase_seed = angle - freq_35[16:1] - 16'd16384;
  assign mu_raw     = {1'b0, phase, 8'd0} + 10'(timing);

  // A centre 1.5 samples or more after the even sample belongs to the next pair, so the
  // seed is taken from that pair and the scheduler starts the burst one pair later.
  assign moved   = mu_raw >= 10'sd384;
  assign mu_seed = moved ? 10'(11'(mu_raw) - 11'sd512) : mu_raw;

  // CLOCK ENABLE
  assign gate_en = dp_clear | est_start | est_busy | est_done;

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      phase        <= 1'b0;
      base         <= '0;
      req_count    <= '0;
      recv_count   <= '0;
      req_rest     <= 1'b0;
      drain        <= '0;
      pattern      <= '0;
      est_done     <= 1'b0;
      est_moved    <= 1'b0;
      seed_req     <= 1'b0;
      seed_carrier <= '0;
      seed_st0     <= '0;
      seed_st1     <= '0;
    end else if (dp_clear) begin
      state    <= STATE_IDLE;
      est_done <= 1'b0;
      seed_req <= 1'b0;
    end else begin
      est_done <= 1'b0;
      req_rest <= er_req & er_grant;
      case (state)
        STATE_IDLE: begin
          if (est_start) begin
            state        <= STATE_READ;
            phase        <= est_phase;
            base         <= est_base;
            seed_carrier <= est_carrier;
            pattern      <= cfg_uw_pattern;
            req_count    <= '0;
            recv_count   <= '0;
            drain        <= '0;
          end
        end
        STATE_READ: begin
          if (er_req & er_grant) begin
            req_count <= req_count + 6'd1;
          end
          if (er_valid) begin
            recv_count <= recv_count + 6'd1;
          end
          // the last word's products need four more cycles to reach the sums
          if (recv_count == 6'(WORDS)) begin
            drain <= drain + 3'd1;
            if (drain == 3'd3) begin
              state <= STATE_CORDIC;
            end
          end
        end
        STATE_CORDIC: begin
          if ((run == 2'd2) & (step == 4'd11)) begin
            state <= STATE_SEED;
          end
        end
        STATE_SEED: begin
          state    <= STATE_WRITE;
          seed_req <= 1'b1;
          seed_st0 <= {phase_seed, freq, mu_seed, 22'd0};
          seed_st1 <= '0;
          est_moved <= moved;
        end
        default: begin
          if (seed_ack) begin
            state    <= STATE_IDLE;
            seed_req <= 1'b0;
            est_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // WORD INTAKE AND PRODUCTS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_now    <= '0;
      word_before <= '0;
      word_index  <= '0;
      sym_k       <= '0;
      sym_k_valid <= 1'b0;
      op_now      <= '0;
      op_before   <= '0;
      step_sym    <= 1'b0;
      step_other  <= 1'b0;
      m_last      <= '0;
      m1_valid    <= 1'b0;
      m1_sym      <= 1'b0;
      m1_index    <= '0;
      m1_k        <= '0;
      m1_k_valid  <= 1'b0;
      m1_i        <= '0;
      m1_q        <= '0;
      m1_rot_i    <= '0;
      m1_rot_q    <= '0;
      u_sym       <= '0;
      u_early     <= '0;
      u_late      <= '0;
      use_sym     <= 1'b0;
      use_early   <= 1'b0;
      use_late    <= 1'b0;
      m2_sum      <= '0;
      m2_diff     <= '0;
    end else if (dp_clear) begin
      step_sym   <= 1'b0;
      step_other <= 1'b0;
      m1_valid   <= 1'b0;
      use_sym    <= 1'b0;
      use_early  <= 1'b0;
      use_late   <= 1'b0;
    end else begin
      if (er_valid) begin
        word_before <= word_now;
        word_now    <= er_data;
        word_index  <= recv_count;
        sym_k       <= word_k;
        sym_k_valid <= (phase | (recv_count != 6'd0)) & (word_k < 6'd32);
      end
      if (er_valid) begin
        op_now    <= phase ? er_data[15:0] : er_data[31:16];
        op_before <= phase ? word_now[15:0] : word_now[31:16];
      end else begin
        op_now    <= phase ? word_now[31:16] : word_now[15:0];
        op_before <= phase ? word_before[31:16] : word_before[15:0];
      end
      step_sym   <= er_valid;
      step_other <= step_sym;

      if (step_sym & sym_k_valid) begin
        m_last <= m_now;
      end

      m1_valid   <= (step_sym | step_other) & (word_index != 6'd0);
      m1_sym     <= step_sym;
      m1_index   <= word_index;
      m1_k       <= sym_k;
      m1_k_valid <= step_sym & sym_k_valid;
      m1_i       <= prod_i;
      m1_q       <= prod_q;
      m1_rot_i   <= rot_i;
      m1_rot_q   <= rot_q;

      u_sym     <= dibit(pattern, m1_k);
      u_early   <= dibit(pattern, m1_index);
      u_late    <= dibit(pattern, m1_index - 6'd1);
      use_sym   <= m1_valid & m1_sym & (m1_k >= 6'd1) & (m1_k <= 6'd31);
      use_early <= m1_valid & !m1_sym & (m1_index >= 6'd1) & (m1_index <= 6'd31);
      use_late  <= m1_valid & !m1_sym & (m1_index >= 6'd2);
      m2_sum    <= 18'(m1_i) + 18'(m1_q);
      m2_diff   <= 18'(m1_i) - 18'(m1_q);
    end
  end

  // SUMS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rp_i <= '0;
      rp_q <= '0;
      re_i <= '0;
      re_q <= '0;
      rl_i <= '0;
      rl_q <= '0;
      p_i  <= '0;
      p_q  <= '0;
    end else if (est_start) begin
      rp_i <= '0;
      rp_q <= '0;
      re_i <= '0;
      re_q <= '0;
      rl_i <= '0;
      rl_q <= '0;
      p_i  <= '0;
      p_q  <= '0;
    end else begin
      if (m1_k_valid) begin
        p_i <= p_i + 15'(m1_rot_i);
        p_q <= p_q + 15'(m1_rot_q);
      end
      if (use_sym) begin
        rp_i <= rp_i + turn_i(u_sym, m2_sum, m2_diff);
        rp_q <= rp_q + turn_q(u_sym, m2_sum, m2_diff);
      end
      if (use_early) begin
        re_i <= re_i + turn_i(u_early, m2_sum, m2_diff);
        re_q <= re_q + turn_q(u_early, m2_sum, m2_diff);
      end
      if (use_late) begin
        rl_i <= rl_i + turn_i(u_late, m2_sum, m2_diff);
        rl_q <= rl_q + turn_q(u_late, m2_sum, m2_diff);
      end
    end
  end

  // VECTORING
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= '0;
      step      <= '0;
      shift     <= 4'd15;
      cx        <= '0;
      cy        <= '0;
      angle     <= '0;
      bx        <= '0;
      by        <= '0;
      mag_early <= '0;
      mag_late  <= '0;
      mag_sym   <= '0;
      freq      <= '0;
    end else if (state != STATE_CORDIC) begin
      run   <= '0;
      step  <= '0;
      shift <= 4'd15;
    end else begin
      // the angle of the phase sum stays in place while the division runs
      if ((run != 2'd2) & (step == 4'd0)) begin
        if (in_x < 0) begin
          cx    <= -24'(in_x);
          cy    <= -24'(in_y);
          angle <= 16'd32768;
        end else begin
          cx    <= 24'(in_x);
          cy    <= 24'(in_y);
          angle <= 16'd0;
        end
        if (in_bx < 0) begin
          bx <= -24'(in_bx);
          by <= -24'(in_by);
        end else begin
          bx <= 24'(in_bx);
          by <= 24'(in_by);
        end
      end else if (run != 2'd2) begin
        if (cy >= 0) begin
          cx    <= cx + y_shifted;
          cy    <= cy - x_shifted;
          angle <= angle + 16'(atan_step);
        end else begin
          cx    <= cx - y_shifted;
          cy    <= cy + x_shifted;
          angle <= angle - 16'(atan_step);
        end
        if (by >= 0) begin
          bx <= bx + by_shifted;
          by <= by - bx_shifted;
        end else begin
          bx <= bx - by_shifted;
          by <= by + bx_shifted;
        end
      end

      if (step == 4'd14) begin
        step  <= '0;
        shift <= 4'd15;
        run   <= run + 2'd1;
      end else begin
        step  <= step + 4'd1;
        shift <= step;
      end

      // results of the first pair, taken while the second loads, and the late magnitude
      if ((step == 4'd0) & (run == 2'd1)) begin
        mag_sym   <= cx;
        freq      <= angle;
        mag_early <= bx;
      end
      if ((step == 4'd0) & (run == 2'd2)) begin
        mag_late <= bx;
      end
    end
  end

  // DIVISION
  // Runs once both pairs are vectored. The first step takes the quotient's top bit, or
  // saturates it to 255 when it would reach 256, so eight bits take as long as seven did.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag_low    <= '0;
      num_q      <= '0;
      div_active <= 1'b0;
      div_count  <= '0;
      div_rem    <= '0;
      div_den    <= '0;
      div_quot   <= '0;
      div_neg    <= 1'b0;
      div_zero   <= 1'b0;
    end else if (state != STATE_CORDIC) begin
      div_active <= 1'b0;
    end else if ((run == 2'd2) & (step == 4'd1)) begin
      mag_low <= mag_min;
      num_q   <= num;
    end else if ((run == 2'd2) & (step == 4'd2)) begin
      div_active <= 1'b1;
      div_count  <= '0;
      div_rem    <= num_abs;
      div_den    <= den[23:0];
      div_neg    <= num_q[24];
      div_zero   <= den <= 0;
      div_quot   <= '0;
    end else if (div_active) begin
      if (div_count == 3'd0) begin
        if (div_rem >= den_twice) begin
          div_quot   <= 8'd255;
          div_active <= 1'b0;
        end else if (div_rem >= {1'b0, div_den}) begin
          div_rem  <= div_rem - {1'b0, div_den};
          div_quot <= 8'd1;
        end
        div_count <= div_count + 3'd1;
      end else begin
        if (rem_twice >= {1'b0, div_den}) begin
          div_rem  <= rem_twice - {1'b0, div_den};
          div_quot <= {div_quot[6:0], 1'b1};
        end else begin
          div_rem  <= rem_twice;
          div_quot <= {div_quot[6:0], 1'b0};
        end
        if (div_count == 3'd7) begin
          div_active <= 1'b0;
        end else begin
          div_count <= div_count + 3'd1;
        end
      end
    end
  end

endmodule
