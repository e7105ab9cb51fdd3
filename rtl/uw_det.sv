// Unique-word detector on the undelayed samples, with its history in two single-port SRAMs.
module uw_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,

  input  logic [61:0] cfg_uw_pattern,
  input  logic [5:0]  cfg_uw_thresh,

  input  logic        ds_valid,
  input  logic [4:0]  ds_carrier,
  input  logic        ds_phase,
  input  logic [15:0] ds_iq,
  input  logic        ds_resync,

  input  logic [31:0] det_armed,
  output logic        det_valid,
  output logic [4:0]  det_carrier,
  output logic        det_phase
);

  // A carrier matches only from the 35th sample of a phase after a reset or a resync, so
  // the pre-roll pair of a burst found that early was still written after the reset.
  localparam logic [5:0] COUNT_FULL = 6'd35;

  // Each sample reads its two words in the cycle it is offered, computes two cycles later
  // and writes one cycle after that. Samples come at most every second cycle and always
  // an even number of cycles apart, so the write never meets the next read.

  // CLOCK GATE
  logic gclk;
  logic gate_en;

  brx_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // MEMORIES
  logic        wr_valid;
  logic [5:0]  wr_addr;
  logic [63:0] wr_hist;
  logic [63:0] wr_prev;
  logic        mem_ren;
  logic [5:0]  mem_addr;
  logic [63:0] st2_rdata;
  logic [63:0] st3_rdata;
  logic [63:0] hist_q;
  logic [63:0] prev_q;

  assign mem_ren  = ds_valid;
  assign mem_addr = wr_valid ? wr_addr : {ds_carrier, ds_phase};

  brx_sram_1p_64x64 u_st2 (
    .clk  (clk),
    .ren  (mem_ren),
    .wen  (wr_valid),
    .addr (mem_addr),
    .din  (wr_hist),
    .dout (st2_rdata)
  );

  brx_sram_1p_64x64 u_st3 (
    .clk  (clk),
    .ren  (mem_ren),
    .wen  (wr_valid),
    .addr (mem_addr),
    .din  (wr_prev),
    .dout (st3_rdata)
  );

  always_ff @(posedge clk) begin
    hist_q <= st2_rdata;
    prev_q <= st3_rdata;
  end

  // PIPELINE
  logic        s1_valid;
  logic [4:0]  s1_carrier;
  logic        s1_phase;
  logic [15:0] s1_iq;
  logic        s1_resync;
  logic        s2_valid;
  logic [4:0]  s2_carrier;
  logic        s2_phase;
  logic [15:0] s2_iq;
  logic        s2_resync;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_carrier <= '0;
      s1_phase   <= 1'b0;
      s1_iq      <= '0;
      s1_resync  <= 1'b0;
      s2_valid   <= 1'b0;
      s2_carrier <= '0;
      s2_phase   <= 1'b0;
      s2_iq      <= '0;
      s2_resync  <= 1'b0;
    end else if (dp_clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid   <= ds_valid;
      s1_carrier <= ds_carrier;
      s1_phase   <= ds_phase;
      s1_iq      <= ds_iq;
      s1_resync  <= ds_resync;
      s2_valid   <= s1_valid;
      s2_carrier <= s1_carrier;
      s2_phase   <= s1_phase;
      s2_iq      <= s1_iq;
      s2_resync  <= s1_resync;
    end
  end

  // DIFFERENTIAL DECISION
  logic [63:0]        stale;     // one flop per carrier and phase
  logic               is_stale;
  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [7:0]  p_i;
  logic signed [7:0]  p_q;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_qq;
  logic signed [15:0] prod_qi;
  logic signed [15:0] prod_iq;
  logic signed [16:0] re;
  logic signed [16:0] im;
  logic [1:0]         dibit;
  logic [61:0]        hist;
  logic [61:0]        hist_next;
  logic [5:0]         count;
  logic [5:0]         count_next;

  assign is_stale = stale[{s2_carrier, s2_phase}] | s2_resync;
  assign x_i      = s2_iq[15:8];
  assign x_q      = s2_iq[7:0];
  assign p_i      = prev_q[63:56];
  assign p_q      = prev_q[55:48];
  assign count    = prev_q[47:42];
  assign hist     = hist_q[61:0];

  assign prod_ii = x_i * p_i;
  assign prod_qq = x_q * p_q;
  assign prod_qi = x_q * p_i;
  assign prod_iq = x_i * p_q;
  assign re      = 17'(prod_ii) + 17'(prod_qq);
  assign im      = 17'(prod_qi) - 17'(prod_iq);
  assign dibit   = {im[16], re[16]};

  assign hist_next  = {hist[59:0], dibit};
  assign count_next = (count >= COUNT_FULL - 6'd1) ? COUNT_FULL : count + 6'd1;

  // MATCH
  // The distance of the older 30 dibits is counted while the products settle, and so is
  // the outcome for each of the four values that the new dibit can take. The new dibit
  // then only picks one.
  logic [5:0] older_distance;
  logic [1:0] new_distance [4];
  logic       fit0;
  logic       fit1;
  logic       fit2;
  logic [3:0] close;
  logic       ready;
  logic       match;

  // The count is a tree of small adders, since a chain of 60 is too slow.
  logic [1:0] count_2  [30];
  logic [2:0] count_4  [15];
  logic [3:0] count_8  [8];
  logic [4:0] count_16 [4];
  logic [5:0] count_32 [2];

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      count_2[i] = 2'(hist[2*i] ^ cfg_uw_pattern[2*i+2]) + 2'(hist[2*i+1] ^ cfg_uw_pattern[2*i+3]);
    end
    for (int i = 0; i < 15; i++) begin
      count_4[i] = 3'(count_2[2*i]) + 3'(count_2[2*i+1]);
    end
    for (int i = 0; i < 7; i++) begin
      count_8[i] = 4'(count_4[2*i]) + 4'(count_4[2*i+1]);
    end
    count_8[7] = 4'(count_4[14]);
    for (int i = 0; i < 4; i++) begin
      count_16[i] = 5'(count_8[2*i]) + 5'(count_8[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      count_32[i] = 6'(count_16[2*i]) + 6'(count_16[2*i+1]);
    end
    older_distance = count_32[0] + count_32[1];
  end

  // The distance plus 1 or 2 is compared as the distance against the threshold less 1
  // or 2, which the threshold register gives well ahead of the count.
  logic [5:0] thresh_less;

  assign thresh_less = cfg_uw_thresh - 6'd1;
  assign fit0        = older_distance <= cfg_uw_thresh;
  assign fit1        = older_distance < cfg_uw_thresh;
  assign fit2        = (cfg_uw_thresh != 6'd0) & (older_distance < thresh_less);

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      new_distance[d] = 2'(d[0] ^ cfg_uw_pattern[0]) + 2'(d[1] ^ cfg_uw_pattern[1]);
      case (new_distance[d])
        2'd0:    close[d] = fit0;
        2'd1:    close[d] = fit1;
        default: close[d] = fit2;
      endcase
    end
  end

  assign ready = s2_valid & !is_stale & (count_next == COUNT_FULL) & det_armed[s2_carrier];
  assign match = ready & close[dibit];

  // WRITE-BACK AND STALE FLAGS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid    <= 1'b0;
      wr_addr     <= '0;
      wr_hist     <= '0;
      wr_prev     <= '0;
      stale       <= '1;
      det_valid   <= 1'b0;
      det_carrier <= '0;
      det_phase   <= 1'b0;
    end else if (dp_clear) begin
      wr_valid  <= 1'b0;
      stale     <= '1;
      det_valid <= 1'b0;
    end else begin
      wr_valid    <= s2_valid;
      wr_addr     <= {s2_carrier, s2_phase};
      det_valid   <= match;
      det_carrier <= s2_carrier;
      det_phase   <= s2_phase;
      if (s2_valid) begin
        if (is_stale) begin
          wr_hist <= '0;
          wr_prev <= {s2_iq, 6'd1, 42'd0};
        end else begin
          wr_hist <= {2'b00, hist_next};
          wr_prev <= {s2_iq, count_next, 42'd0};
        end
        // a resync marks the carrier's other phase stale too
        stale[{s2_carrier, s2_phase}] <= 1'b0;
        if (s2_resync) begin
          stale[{s2_carrier, !s2_phase}] <= 1'b1;
        end
      end
    end
  end

  // CLOCK ENABLE
  assign gate_en = dp_clear | ds_valid | s1_valid | s2_valid | wr_valid | det_valid;

  // A read in the write cycle would be lost.
  always_ff @(posedge clk) begin
    if (rst_n & wr_valid) begin
      assert (!ds_valid);
    end
  end

endmodule
