// Clock selection, core clock divider and reset synchronizers for every domain.
module brx_clk_rst (
  input  logic clk_core,
  input  logic smp_clk_pad,
  input  logic spi_sck_pad,
  input  logic rst_n,
  input  logic test_mode,
  output logic smp_clk,
  output logic spi_sck,
  output logic clk_half,
  output logic sb_clk,
  output logic rst_core_n,
  output logic rst_smp_n,
  output logic rst_half_n,
  output logic rst_spi_n
);

  logic half_toggle;
  logic half_divided;

  // CORE DOMAIN RESET
  brx_rst_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // HALF-RATE DIVIDER
  // A toggle flop keeps the 50% duty cycle that a gated clock would lose.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  // The generated clock clk_half is defined on this buffer's output.
  sg13g2_buf_2 u_half_buf (
    .A (half_toggle),
    .X (half_divided)
  );

  // SHIFT-MODE CLOCK MUXES
  brx_clk_mux u_smp_clk_mux (
    .clk0    (smp_clk_pad),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (smp_clk)
  );

  brx_clk_mux u_spi_clk_mux (
    .clk0    (spi_sck_pad),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (spi_sck)
  );

  brx_clk_mux u_half_clk_mux (
    .clk0    (half_divided),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_half)
  );

  // FORWARDED SOFT-BIT CLOCK
  // The port is held low in test mode, where it would carry clk_core from its pad through
  // the multiplexer to the output pad, too slow for the tester's output budget. test_mode
  // is static in func, so the gate passes clk_half without a glitch.
  sg13g2_nor2b_2 u_sb_clk_hold (
    .A   (test_mode),
    .B_N (clk_half),
    .Y   (sb_clk)
  );

  // DOMAIN RESETS
  brx_rst_sync u_rst_sync_smp (
    .clk       (smp_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_smp_n)
  );

  // clk_half stops while the core is in reset, so its reset is released on the related
  // clk_core after the core's. The release then comes after the first clk_half edge, which
  // clears the half-rate flops even where no reset edge reached them.
  brx_rst_sync u_rst_sync_half (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_half_n)
  );

  brx_rst_sync u_rst_sync_spi (
    .clk       (spi_sck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_spi_n)
  );

endmodule
