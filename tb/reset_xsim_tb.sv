`timescale 1ns/1ps

module reset_xsim_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 8.333;
  localparam real SMP_PERIOD_NS = 20.0;
  localparam real RESET_START_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam int SETTLE_CYCLES = 300;
  localparam int WATCH_CYCLES = 500;

  // CHIP PORTS
  // No port carries traffic: the sample port idles, and the SPI master keeps spi_cs_n high with spi_sck low.
  logic        clk_core = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire         sb_clk;
  wire         sb_valid;
  wire  [11:0] sb_data;
  wire         spi_miso;
  wire         irq;

  brx_chip dut (
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .sb_clk    (sb_clk),
    .sb_valid  (sb_valid),
    .sb_data   (sb_data),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .rst_n     (rst_n),
    .clk_core  (clk_core),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;

  // CHECKS
  localparam int OUTPUTS = 5;

  function automatic string output_name(input int index);
    case (index)
      0: return "sb_valid";
      1: return "sb_clk";
      2: return "irq";
      3: return "spi_miso";
      default: return "sb_data";
    endcase
  endfunction

  int unknown_count [OUTPUTS];
  int unknown_samples = 0;
  int samples = 0;
  bit watching = 1'b0;

  task automatic note_unknown(input int index, input logic [11:0] value);
    if (unknown_count[index] == 0)
      $display("unknown %s = %b first at %0.3f ns", output_name(index), value, $realtime);
    unknown_count[index]++;
    unknown_samples++;
  endtask

  task automatic check_outputs();
    samples++;
    if ($isunknown(sb_valid))
      note_unknown(0, {11'b0, sb_valid});
    if ($isunknown(sb_clk))
      note_unknown(1, {11'b0, sb_clk});
    if ($isunknown(irq))
      note_unknown(2, {11'b0, irq});
    if ($isunknown(spi_miso))
      note_unknown(3, {11'b0, spi_miso});
    if (sb_valid === 1'b0 && $isunknown(sb_data))
      note_unknown(4, sb_data);
  endtask

  // Outputs are sampled 1 ns after each core clock edge, once the zero-delay events have settled.
  always @(clk_core) begin
    if (watching) begin
      #1.0;
      check_outputs();
    end
  end

  // SEQUENCE
  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("rst_n low from %0.3f to %0.3f ns", RESET_START_NS, $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    watching = 1'b1;
    $display("watching outputs from %0.3f ns for %0d core cycles", $realtime, WATCH_CYCLES);
    repeat (WATCH_CYCLES) @(posedge clk_core);
    watching = 1'b0;
    #2.0;
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_count[i] > 0)
        $display("unknown %s in %0d of %0d samples", output_name(i), unknown_count[i], samples);
    $display("%0d samples, %0d unknown", samples, unknown_samples);
    if (samples > 0 && unknown_samples == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL");
    $finish;
  end

endmodule
