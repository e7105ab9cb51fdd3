// Reset synchronizer with asynchronous assertion and synchronous release.
module brx_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic meta;
  logic stage;

  // Test mode holds the flops and the output out of reset so scan controls every register.
  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta  <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta  <= 1'b1;
      stage <= meta;
    end
  end

  assign rst_n_out = stage | test_mode;

endmodule
