// Core of the burst demodulator with every unit and the clock and reset unit.
module brx_core (
  input  logic        clk_core,
  input  logic        smp_clk,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,

  input  logic        smp_valid,
  input  logic [11:0] smp_data,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  output logic        sb_clk,
  output logic        sb_valid,
  output logic [11:0] sb_data
);

  // CLOCKS AND RESETS
  logic smp_clk_muxed;
  logic spi_sck_muxed;
  logic clk_half;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_half_n;
  logic rst_spi_n;

  // CONFIGURATION
  logic         dp_clear;
  logic         cfg_run;
  logic [61:0]  cfg_uw_pattern;
  logic [5:0]   cfg_uw_thresh;
  logic [15:0]  cfg_loop_gains;
  logic [3:0]   cfg_lms_step;
  logic [7:0]   cfg_llr_scale;
  logic [767:0] cfg_carrier_table;

  // EVENTS
  logic ev_drop;
  logic ev_late_seed;
  logic ev_range_err;
  logic ev_record;
  logic ev_burst_done;
  logic fifo_empty;

  // RECORDS
  logic        rec_valid;
  logic [23:0] rec_data;

  // SCAN
  // The flow connects the four chain ends here when it stitches the chains.
  logic [3:0] scan_out;

  assign scan_out = '0;

  brx_clk_rst u_clkrst (
    .clk_core    (clk_core),
    .smp_clk_pad (smp_clk),
    .spi_sck_pad (spi_sck),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .smp_clk     (smp_clk_muxed),
    .spi_sck     (spi_sck_muxed),
    .clk_half    (clk_half),
    .sb_clk      (sb_clk),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_half_n  (rst_half_n),
    .rst_spi_n   (rst_spi_n)
  );

  // REGISTERS
  spi_regs u_spi_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .spi_sck           (spi_sck_muxed),
    .spi_rst_n         (rst_spi_n),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .ev_drop           (ev_drop),
    .ev_late_seed      (ev_late_seed),
    .ev_range_err      (ev_range_err),
    .ev_record         (ev_record),
    .ev_burst_done     (ev_burst_done),
    .fifo_empty        (fifo_empty),
    .irq               (irq),
    .dp_clear          (dp_clear),
    .cfg_run           (cfg_run),
    .cfg_uw_pattern    (cfg_uw_pattern),
    .cfg_uw_thresh     (cfg_uw_thresh),
    .cfg_loop_gains    (cfg_loop_gains),
    .cfg_lms_step      (cfg_lms_step),
    .cfg_llr_scale     (cfg_llr_scale),
    .cfg_carrier_table (cfg_carrier_table)
  );

  // DATAPATH
  assign ev_drop      = 1'b0;
  assign ev_late_seed = 1'b0;
  assign ev_range_err = 1'b0;
  assign fifo_empty   = 1'b1;
  assign rec_valid    = 1'b0;
  assign rec_data     = '0;

  // SOFT-BIT PORT
  sb_tx u_sb_tx (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .dp_clear      (dp_clear),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .scan_out      (scan_out),
    .ev_record     (ev_record),
    .ev_burst_done (ev_burst_done),
    .sb_valid      (sb_valid),
    .sb_data       (sb_data)
  );

endmodule
