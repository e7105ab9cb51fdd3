// Cubic Farrow interpolator for the two T/2 outputs of an issued symbol.
module farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,

  input  logic        iss_valid,
  input  logic [79:0] iss_samples,

  // From loops: st_valid comes three cycles after iss_valid, and st_mu and
  // st_hist ({sample -2, sample -1}) hold for six cycles from st_valid.
  // st_mu_hot is st_mu[17:16] decoded.
  input  logic        st_valid,
  input  logic [17:0] st_mu,
  input  logic [3:0]  st_mu_hot,
  input  logic [31:0] st_hist,

  // To nco_rot: the late output (u1, half a symbol after u0) five cycles after
  // st_valid with farrow_late set, then the on-time output in the next cycle.
  output logic        farrow_valid,
  output logic        farrow_late,
  output logic [10:0] farrow_i,
  output logic [10:0] farrow_q
);

  localparam int STAGES = 5;

  logic              gclk;
  logic              gate_en;
  logic [79:0]       samples;
  logic              second;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] late;
  logic [3:0]        start;      // one-hot
  logic [15:0]       span [7];
  logic [15:0]       window [4];
  logic [7:0]        frac [3];

  // CLOCK GATE
  assign gate_en = iss_valid | st_valid | second | (|valid) | dp_clear;

  brx_clk_gate u_clk_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CONTROL
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      valid  <= '0;
      late   <= '0;
    end else if (dp_clear) begin
      second <= 1'b0;
      valid  <= '0;
      late   <= '0;
    end else begin
      second <= st_valid;
      valid  <= {valid[STAGES-2:0], st_valid | second};
      late   <= {late[STAGES-2:0], st_valid};
    end
  end

  always_ff @(posedge gclk) begin
    if (iss_valid) begin
      samples <= iss_samples;
    end
  end

  // SAMPLE WINDOW
  // Samples -2 .. 4 are numbered 0 .. 6 here. The window starts at sample
  // mu[17:16] + 1 for the on-time output and one later for the late output,
  // counted modulo 4. The start is one-hot, so the window is an AND-OR choice.
  for (genvar s = 0; s < 4; s++) begin : g_start
    assign start[s] = st_valid ? st_mu_hot[(s + 2) % 4] : st_mu_hot[(s + 3) % 4];
  end

  assign span[0] = st_hist[31:16];
  assign span[1] = st_hist[15:0];

  for (genvar k = 0; k < 5; k++) begin : g_span
    assign span[k+2] = samples[79-16*k -: 16];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      window[j] = '0;
      for (int s = 0; s < 4; s++) begin
        window[j] = window[j] | ({16{start[s]}} & span[s + j]);
      end
    end
  end

  // FRACTION
  always_ff @(posedge gclk) begin
    frac[0] <= st_mu[15:8];
    frac[1] <= frac[0];
    frac[2] <= frac[1];
  end

  // PER AXIS
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [7:0]  xm1;
    logic signed [7:0]  x0;
    logic signed [7:0]  x1;
    logic signed [7:0]  x2;
    logic signed [11:0] t3;
    logic signed [11:0] t2;
    logic signed [7:0]  xm1_q;
    logic signed [7:0]  x0_q;
    logic signed [7:0]  x1_q;
    logic signed [7:0]  x2_q;
    logic signed [20:0] a_sum;
    logic signed [12:0] a;
    logic signed [11:0] t1_a;
    logic signed [10:0] six_x0_a;
    logic signed [20:0] b_sum;
    logic signed [12:0] b;
    logic signed [10:0] six_x0_b;
    logic signed [21:0] y6_sum;
    logic signed [13:0] y6;
    logic signed [21:0] y_scaled;
    logic signed [13:0] y_full;
    logic signed [10:0] y;
    logic signed [10:0] y_q;

    assign xm1 = window[0][15-8*axis -: 8];
    assign x0  = window[1][15-8*axis -: 8];
    assign x1  = window[2][15-8*axis -: 8];
    assign x2  = window[3][15-8*axis -: 8];

    // Polynomial coefficients
    // t1 and 6 x0 are needed a stage later, so they are formed from the registered
    // window there.
    always_ff @(posedge gclk) begin
      t3    <= -xm1 + 3 * x0 - 3 * x1 + x2;
      t2    <= 3 * xm1 - 6 * x0 + 3 * x1;
      xm1_q <= xm1;
      x0_q  <= x0;
      x1_q  <= x1;
      x2_q  <= x2;
    end

    // Horner steps, each shift folded into one multiply-add
    assign a_sum = signed'({t2, 8'd0}) + t3 * signed'({1'b0, frac[0]});

    always_ff @(posedge gclk) begin
      a        <= a_sum[20:8];
      t1_a     <= -2 * xm1_q - 3 * x0_q + 6 * x1_q - x2_q;
      six_x0_a <= 6 * x0_q;
    end

    assign b_sum = signed'({t1_a, 8'd0}) + a * signed'({1'b0, frac[1]});

    always_ff @(posedge gclk) begin
      b        <= b_sum[20:8];
      six_x0_b <= six_x0_a;
    end

    assign y6_sum = signed'({six_x0_b, 8'd0}) + b * signed'({1'b0, frac[2]});

    always_ff @(posedge gclk) begin
      y6 <= y6_sum[21:8];
    end

    // Divide by six and scale to Q8.2
    assign y_scaled = y6 * 22'sd171;
    assign y_full   = y_scaled[21:8];

    always_comb begin
      if (y_full > 14'sd1023) begin
        y = 11'sd1023;
      end else if (y_full < -14'sd1024) begin
        y = -11'sd1024;
      end else begin
        y = y_full[10:0];
      end
    end

    always_ff @(posedge gclk) begin
      y_q <= y;
    end
  end

  assign farrow_i     = g_axis[0].y_q;
  assign farrow_q     = g_axis[1].y_q;
  assign farrow_valid = valid[STAGES-1];
  assign farrow_late  = late[STAGES-1];

endmodule
