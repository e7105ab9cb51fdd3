`timescale 1ns/1ps

module scan_shift_tb;

  // TIMING
  // Scan inputs change 10 ns after the rising edge and outputs are sampled 15 ns before the next one.
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_NS = 10.0;
  localparam real SAMPLE_NS = 25.0;
  localparam int CHAINS = 4;
  localparam int COMPARED_BITS = 200;
  localparam int MAX_CYCLES = 1 << 16;

  // CHIP PORTS
  logic        clk_core = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // CHAINS
  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int seed = 1;
  int cycles = 0;
  int setting;
  bit ready = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("length0=%d", setting)) ready = 1'b0;
    length[0] = setting;
    if (!$value$plusargs("length1=%d", setting)) ready = 1'b0;
    length[1] = setting;
    if (!$value$plusargs("length2=%d", setting)) ready = 1'b0;
    length[2] = setting;
    if (!$value$plusargs("length3=%d", setting)) ready = 1'b0;
    length[3] = setting;
    if (!$value$plusargs("invert0=%d", setting)) ready = 1'b0;
    invert[0] = setting;
    if (!$value$plusargs("invert1=%d", setting)) ready = 1'b0;
    invert[1] = setting;
    if (!$value$plusargs("invert2=%d", setting)) ready = 1'b0;
    invert[2] = setting;
    if (!$value$plusargs("invert3=%d", setting)) ready = 1'b0;
    invert[3] = setting;
    for (int i = 0; i < CHAINS; i++)
      if (length[i] + COMPARED_BITS > cycles)
        cycles = length[i] + COMPARED_BITS;
    if (!ready || cycles > MAX_CYCLES) begin
      $display("chain lengths missing or over %0d cycles", MAX_CYCLES - COMPARED_BITS);
      $display("SCAN-SHIFT FAIL");
      $finish;
    end

    // SHIFT
    #(PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_core = 1'b1;
      #(INPUT_NS);
      sent[cycle] = $random(seed);
      smp_data[CHAINS-1:0] = sent[cycle];
      #(PERIOD_NS / 2.0 - INPUT_NS);
      clk_core = 1'b0;
      #(SAMPLE_NS - PERIOD_NS / 2.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          compared[i]++;
          if (sb_data[i] !== (sent[cycle - length[i]][i] ^ invert[i][0])) begin
            if (mismatches[i] == 0)
              $display("mismatch on chain %0d in cycle %0d: %b out, %b expected", i, cycle, sb_data[i],
                       sent[cycle - length[i]][i] ^ invert[i][0]);
            mismatches[i]++;
          end
        end
      end
      #(PERIOD_NS - SAMPLE_NS);
    end

    // VERDICT
    ready = 1'b1;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: shift length %0d, %0d bits compared, %0d mismatches", i, length[i], compared[i], mismatches[i]);
      if (mismatches[i] > 0 || compared[i] < COMPARED_BITS)
        ready = 1'b0;
    end
    if (ready)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
