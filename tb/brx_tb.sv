`timescale 1ns/1ps

module brx_tb;

  // REGISTER MAP
  localparam logic [6:0] CTRL = 7'h00;
  localparam logic [6:0] STATUS = 7'h01;
  localparam logic [6:0] IRQ_EN = 7'h02;
  localparam logic [6:0] UW_LO = 7'h03;
  localparam logic [6:0] UW_HI = 7'h04;
  localparam logic [6:0] UW_THRESH = 7'h05;
  localparam logic [6:0] LOOP_GAINS = 7'h06;
  localparam logic [6:0] LMS_STEP = 7'h07;
  localparam logic [6:0] LLR_SCALE = 7'h08;
  localparam logic [6:0] BURSTS = 7'h09;
  localparam logic [6:0] SYMBOLS = 7'h0A;
  localparam logic [6:0] DROPS = 7'h0B;
  localparam logic [6:0] LATE_SEED = 7'h0C;
  localparam logic [6:0] RANGE_ERR = 7'h0D;
  localparam logic [6:0] ID = 7'h0E;
  localparam logic [6:0] CARRIER = 7'h20;
  localparam logic [6:0] UNUSED = 7'h7F;

  localparam logic [31:0] ID_VALUE = 32'h4252_0001;
  localparam logic [31:0] CTRL_SOFT_RESET = 32'h1;
  localparam logic [31:0] CTRL_RUN = 32'h2;

  // CASE FILE LIMITS
  localparam int SMP_MAX = 1 << 21;
  localparam int EXP_MAX = 1 << 16;
  localparam int REG_MAX = 1024;

  // CHIP PORTS
  logic clk_core = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic smp_clk = 1'b0;
  logic smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  wire sb_clk;
  wire sb_valid;
  wire [11:0] sb_data;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;

  brx_chip dut (
    .smp_clk(smp_clk),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .sb_clk(sb_clk),
    .sb_valid(sb_valid),
    .sb_data(sb_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .rst_n(rst_n),
    .clk_core(clk_core),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // SETTINGS
  real period_ns = 8.333;
  real smp_half_ns = 10.0;
  real smp_phase_ns = 0.0;
  int seed = 1;
  int smp_ppm = 0;
  string test_name = "workload";
  string case_list = "";
  string short_case = "short";
  string backlog_case = "";
  string case_root = "tests/cases";
  bit compress = 1'b0;
  bit latency_check = 1'b0;
  bit configured = 1'b0;

  // RESULTS
  int errors = 0;
  real watchdog_ns = 5.0e6;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("further errors are counted but not printed");
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic finish_run();
    $display("%0d errors, %0d records received", errors, rx_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "brx_tb_io.sv"
  `include "brx_tb_check.sv"
  `include "brx_tb_runs.sv"
  `include "brx_tb_synth.sv"

  // WATCHDOG
  initial begin : watchdog
    wait (configured);
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired in test %s", test_name));
        finish_run();
      end
    end
  end

  // MAIN
  initial begin : main
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg))
      period_ns = period_arg;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("smp_ppm=%d", smp_ppm));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("short=%s", short_case));
    void'($value$plusargs("backlog=%s", backlog_case));
    void'($value$plusargs("cases=%s", case_root));
    if ($test$plusargs("compress"))
      compress = 1'b1;
    if ($test$plusargs("latency"))
      latency_check = 1'b1;
    if (case_list == "")
      case_list = test_name;
    void'($urandom(seed));
    smp_half_ns = 10.0 * (1.0 - smp_ppm * 1.0e-6);
    smp_phase_ns = 1.0 + ($urandom % 19000) / 1000.0;
    note($sformatf("test %s, cases %s, seed %0d, clk_core %0.3f ns, smp_clk %0.6f ns, smp_ppm %0d",
                   test_name, case_list, seed, period_ns, 2.0 * smp_half_ns, smp_ppm));
    configured = 1'b1;

    power_up();
    case (test_name)
      "workload": run_workload();
      "mixed", "all32", "three_fast", "edf", "slip", "queue_wait", "back_to_back":
        run_clean();
      "overflow": run_overflow_cases();
      "full_bound", "longest", "seed_bound", "tail_bound", "tail_beyond": run_clean();
      "handover", "handover_short", "handover_lasting": run_clean();
      "long_stretch", "jitter_beyond", "queue_full": run_clean();
      "seed_late", "store_full": run_beyond(case_list);
      "pair_loss": run_pair_loss();
      "resets": run_resets();
      "store_reset": run_store_reset();
      "uw_soft": run_uw_soft();
      "spi": run_spi();
      "one_group", "octave_edge":
        run_clean();
      "uw_in_data", "timing_late":
        run_clean();
      "spi_break": run_spi_break();
      "tune_llr", "tune_lms", "tune_gains", "tune_uw": run_tuning();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (latency_check && latency_cases == 0)
      fail($sformatf("test %s timed no record against the latency bound", test_name));
    finish_run();
  end

endmodule
