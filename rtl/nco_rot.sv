// NCO and complex derotator turning the Farrow outputs into T/2 samples.
module nco_rot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,

  // From loops, held for six cycles from st_valid
  input  logic        st_valid,
  input  logic [15:0] st_phase,
  input  logic [15:0] st_freq,

  input  logic        farrow_valid,
  input  logic        farrow_late,
  input  logic [10:0] farrow_i,
  input  logic [10:0] farrow_q,

  // To eq_lms and loops: u1 (rot_late set) seven cycles after st_valid, then u0
  output logic        rot_valid,
  output logic        rot_late,
  output logic [7:0]  rot_i,
  output logic [7:0]  rot_q
);

  // The late output sits half a symbol on, so it turns by half the frequency
  // word plus pi/8 of the pi/4-QPSK rotation.
  localparam logic [15:0] HALF_STEP = 16'd4096;

  logic              gclk;
  logic              gate_en;
  logic              second;
  logic              lookup;
  logic              lookup_late;
  logic [15:0]       phase_late;
  logic [9:0]        index;
  logic [8:0]        sine;
  logic [8:0]        cosine;
  logic signed [9:0] cos_now;
  logic signed [9:0] sin_now;
  logic signed [9:0] cos_head;
  logic signed [9:0] sin_head;
  logic signed [9:0] cos_tail;
  logic signed [9:0] sin_tail;
  logic signed [10:0] y_i;
  logic signed [10:0] y_q;
  logic signed [4:0]  cos_high;
  logic signed [5:0]  cos_low;
  logic signed [4:0]  sin_high;
  logic signed [5:0]  sin_low;
  logic signed [15:0] i_cos_high;
  logic signed [15:0] i_cos_low;
  logic signed [15:0] q_sin_high;
  logic signed [15:0] q_sin_low;
  logic signed [15:0] q_cos_high;
  logic signed [15:0] q_cos_low;
  logic signed [15:0] i_sin_high;
  logic signed [15:0] i_sin_low;
  logic signed [21:0] v_i;
  logic signed [21:0] v_q;
  logic signed [10:0] v_i_top;
  logic signed [10:0] v_q_top;
  logic [7:0]         rot_next_i;
  logic [7:0]         rot_next_q;
  logic               product_valid;
  logic               product_late;

  // CLOCK GATE
  assign gate_en = st_valid | second | lookup | farrow_valid | product_valid | rot_valid | dp_clear;

  brx_clk_gate u_clk_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CONTROL
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      second        <= 1'b0;
      lookup        <= 1'b0;
      lookup_late   <= 1'b0;
      product_valid <= 1'b0;
      product_late  <= 1'b0;
      rot_valid     <= 1'b0;
      rot_late      <= 1'b0;
    end else if (dp_clear) begin
      second        <= 1'b0;
      lookup        <= 1'b0;
      lookup_late   <= 1'b0;
      product_valid <= 1'b0;
      product_late  <= 1'b0;
      rot_valid     <= 1'b0;
      rot_late      <= 1'b0;
    end else begin
      second        <= st_valid;
      lookup        <= st_valid | second;
      lookup_late   <= st_valid;
      product_valid <= farrow_valid;
      product_late  <= farrow_late;
      rot_valid     <= product_valid;
      rot_late      <= product_late;
    end
  end

  // PHASE
  // The late output's phase is formed first, the on-time one (phi) next.
  assign phase_late = st_phase + {st_freq[15], st_freq[15:1]} + HALF_STEP;

  always_ff @(posedge gclk) begin
    if (st_valid) begin
      index <= phase_late[15:6];
    end else begin
      index <= st_phase[15:6];
    end
  end

  // SINE AND COSINE
  brx_sin_table u_sine (
    .index (index[7:0]),
    .value (sine)
  );

  brx_sin_table u_cosine (
    .index (~index[7:0]),
    .value (cosine)
  );

  always_comb begin
    case (index[9:8])
      2'd0: begin
        cos_now = signed'({1'b0, cosine});
        sin_now = signed'({1'b0, sine});
      end
      2'd1: begin
        cos_now = -signed'({1'b0, sine});
        sin_now = signed'({1'b0, cosine});
      end
      2'd2: begin
        cos_now = -signed'({1'b0, cosine});
        sin_now = -signed'({1'b0, sine});
      end
      default: begin
        cos_now = signed'({1'b0, sine});
        sin_now = -signed'({1'b0, cosine});
      end
    endcase
  end

  // The late output's values are used first, so they wait at the head and the
  // on-time ones move up once the late output has been derotated.
  always_ff @(posedge gclk) begin
    if (lookup && lookup_late) begin
      cos_head <= cos_now;
      sin_head <= sin_now;
    end else if (farrow_valid && farrow_late) begin
      cos_head <= cos_tail;
      sin_head <= sin_tail;
    end
    if (lookup && !lookup_late) begin
      cos_tail <= cos_now;
      sin_tail <= sin_now;
    end
  end

  // DEROTATION
  // The cosine and sine are split at bit 5 into a signed high part and an unsigned low
  // part, and the eight part products are registered apart and summed in the next stage.
  // That leaves short multipliers and no final adder on the multiplier paths.
  assign y_i      = farrow_i;
  assign y_q      = farrow_q;
  assign cos_high = cos_head[9:5];
  assign cos_low  = {1'b0, cos_head[4:0]};
  assign sin_high = sin_head[9:5];
  assign sin_low  = {1'b0, sin_head[4:0]};

  always_ff @(posedge gclk) begin
    i_cos_high <= y_i * cos_high;
    i_cos_low  <= y_i * cos_low;
    q_sin_high <= y_q * sin_high;
    q_sin_low  <= y_q * sin_low;
    q_cos_high <= y_q * cos_high;
    q_cos_low  <= y_q * cos_low;
    i_sin_high <= y_i * sin_high;
    i_sin_low  <= y_i * sin_low;
  end

  // SCALE AND SATURATE
  assign v_i = ((22'(i_cos_high) + 22'(q_sin_high)) <<< 5) + 22'(i_cos_low) + 22'(q_sin_low);
  assign v_q = ((22'(q_cos_high) - 22'(i_sin_high)) <<< 5) + 22'(q_cos_low) - 22'(i_sin_low);
  assign v_i_top = v_i[21:11];
  assign v_q_top = v_q[21:11];

  assign rot_next_i = saturate(v_i_top);
  assign rot_next_q = saturate(v_q_top);

  always_ff @(posedge gclk) begin
    rot_i <= rot_next_i;
    rot_q <= rot_next_q;
  end

  function automatic logic [7:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'h7F;
    end else if (value < -11'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
