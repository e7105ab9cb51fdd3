// Soft demapper forming two 4-bit LLRs per symbol and the record for sb_tx.
module demap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,
  input  logic [7:0]  cfg_llr_scale,

  // From loops, with the equalizer output eq_z from eq_lms
  input  logic        dm_valid,
  input  logic [4:0]  dm_carrier,
  input  logic        dm_first,
  input  logic        dm_last,
  input  logic        dm_err,
  input  logic [7:0]  dm_index,
  input  logic [1:0]  dm_dec,
  input  logic [23:0] eq_z,

  output logic        rec_valid,
  output logic [23:0] rec_data
);

  logic        gclk;
  logic        gate_en;
  logic        stage_one;
  logic        stage_two;
  logic [4:0]  carrier;
  logic        first;
  logic        last;
  logic        err;
  logic [7:0]  index;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic signed [12:0] bit0_next;
  logic signed [12:0] bit1_next;
  logic signed [12:0] bit1;
  logic signed [12:0] operand;
  logic [7:0]  llr_scale;
  logic [3:0]  llr;
  logic [3:0]  llr0;

  // CLOCK GATE
  assign gate_en = dm_valid | stage_one | stage_two | rec_valid | dp_clear;

  brx_clk_gate u_clk_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
      rec_valid <= 1'b0;
    end else if (dp_clear) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      stage_one <= dm_valid;
      stage_two <= stage_one;
      rec_valid <= stage_two;
    end
  end

  // DIFFERENTIAL ROTATION
  // With q = z conj(p) and p = (+-1, +-1) from the previous decision, the LLR
  // inputs qI - qQ and qI + qQ are twice one of +-zI, +-zQ.
  assign z_i = eq_z[23:12];
  assign z_q = eq_z[11:0];

  always_comb begin
    case (dm_dec)
      2'b00: begin
        bit0_next = 13'(z_i);
        bit1_next = 13'(z_q);
      end
      2'b01: begin
        bit0_next = -13'(z_q);
        bit1_next = 13'(z_i);
      end
      2'b10: begin
        bit0_next = 13'(z_q);
        bit1_next = -13'(z_i);
      end
      default: begin
        bit0_next = -13'(z_i);
        bit1_next = -13'(z_q);
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (dm_valid) begin
      carrier <= dm_carrier;
      first   <= dm_first;
      last    <= dm_last;
      err     <= dm_err;
      index   <= dm_index;
      bit1    <= bit1_next;
    end
  end

  // SCALE
  // One multiplier serves both LLRs in turn. (2 b scale) >>> 10 equals
  // (b scale) >>> 9. Its operand is registered, the first LLR's from the
  // rotation and the second's from bit1. The scale is taken with the symbol,
  // so both LLRs use one value even when LLR_SCALE changes between them.
  always_ff @(posedge gclk) begin
    if (dm_valid) begin
      llr_scale <= cfg_llr_scale;
      operand   <= bit0_next;
    end else if (stage_one) begin
      operand <= bit1;
    end
  end

  assign llr = scale(operand, llr_scale);

  always_ff @(posedge gclk) begin
    if (stage_one) begin
      llr0 <= llr;
    end
    if (stage_two) begin
      rec_data <= {carrier, first, last, err, llr0, llr, index};
    end
  end

  function automatic logic [3:0] scale(input logic signed [12:0] value, input logic [7:0] factor);
    logic signed [21:0] product;
    logic signed [12:0] shifted;
    product = 22'(value) * 22'(signed'({1'b0, factor}));
    shifted = product[21:9];
    if (shifted > 13'sd7) begin
      return 4'h7;
    end else if (shifted < -13'sd8) begin
      return 4'h8;
    end else begin
      return shifted[3:0];
    end
  endfunction

endmodule
