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
  logic rst_regs_n;
  logic rst_rx_n;
  logic rst_dly_n;
  logic rst_det_n;
  logic rst_sched_n;
  logic rst_est_n;
  logic rst_loops_n;
  logic rst_farrow_n;
  logic rst_nco_n;
  logic rst_eq_n;
  logic rst_demap_n;
  logic rst_tx_n;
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

  // INPUT FIFO
  logic        word_valid;
  logic [24:0] word;
  logic        word_ready;
  logic        fifo_empty;

  // DETECTOR STREAM
  logic        ds_valid;
  logic [4:0]  ds_carrier;
  logic        ds_phase;
  logic [15:0] ds_iq;
  logic        ds_resync;
  logic        det_valid;
  logic [4:0]  det_carrier;
  logic        det_phase;
  logic [31:0] det_armed;

  // SAMPLE ARRIVAL
  logic        arr_ahead;
  logic        arr_valid;
  logic [4:0]  arr_carrier;
  logic        arr_phase;
  logic [5:0]  arr_widx;
  logic        arr_loss;
  logic        arr_queue;
  logic [4:0]  arr_flags;
  logic [7:0]  arr_index;
  logic        q_space;

  // QUEUED PAIRS
  logic        pair_valid;
  logic [4:0]  pair_carrier;
  logic [4:0]  pair_flags;
  logic [7:0]  pair_index;
  logic [79:0] pair_samples;

  // ESTIMATOR
  logic        est_start;
  logic [4:0]  est_carrier;
  logic        est_phase;
  logic [5:0]  est_base;
  logic        est_busy;
  logic        est_done;
  logic        est_moved;
  logic        er_req;
  logic [8:0]  er_addr;
  logic [4:0]  er_carrier;
  logic        er_grant;
  logic        er_valid;
  logic [31:0] er_data;
  logic        est_seed_req;
  logic [4:0]  est_seed_carrier;
  logic [63:0] est_seed_st0;
  logic        est_seed_ack;
  logic        seed_req;
  logic [4:0]  seed_carrier;
  logic [63:0] seed_st0;
  logic [63:0] seed_st1;
  logic        seed_ack;

  // ISSUE AND WRITE-BACK
  logic        iss_valid;
  logic [4:0]  iss_carrier;
  logic [4:0]  iss_flags;
  logic [7:0]  iss_index;
  logic [79:0] iss_samples;
  logic        wb_valid;
  logic [4:0]  wb_carrier;
  logic        wb_kill;

  // CARRIER STATE
  logic        st_valid;
  logic [4:0]  st_carrier;
  logic        st_seed;
  logic        st_hold;
  logic [15:0] st_phase;
  logic [15:0] st_freq;
  logic [17:0] st_mu;
  logic [3:0]  st_mu_hot;
  logic [31:0] st_hist;
  logic [23:0] st_err;
  logic [1:0]  st_ptr;

  // RESAMPLED AND DEROTATED SAMPLES
  logic        farrow_valid;
  logic        farrow_late;
  logic [10:0] farrow_i;
  logic [10:0] farrow_q;
  logic        rot_valid;
  logic        rot_late;
  logic [7:0]  rot_i;
  logic [7:0]  rot_q;

  // EQUALIZER OUTPUT
  logic        ted_valid;
  logic [15:0] ted_next;
  logic [15:0] ted_mid;
  logic [15:0] ted_prev;
  logic        eq_valid;
  logic [23:0] eq_z;

  // DEMAPPER
  logic        dm_valid;
  logic [4:0]  dm_carrier;
  logic        dm_first;
  logic        dm_last;
  logic        dm_err;
  logic [7:0]  dm_index;
  logic [1:0]  dm_dec;
  logic        rec_valid;
  logic [23:0] rec_data;

  // SCAN
  // The flow connects the four chain ends here when it stitches the chains.
  logic [3:0] scan_out;

  assign scan_out = '0;

  // CLOCK AND RESET UNIT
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

  // UNIT RESETS
  // Each unit releases its reset through two flops of its own, which the placer puts
  // among the unit's flops. The recovery paths then stay local, and every unit still
  // leaves reset in the same cycle, two cycles after the core reset.
  brx_rst_sync u_rst_regs (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_regs_n)
  );

  brx_rst_sync u_rst_rx (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rx_n)
  );

  brx_rst_sync u_rst_dly (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_dly_n)
  );

  brx_rst_sync u_rst_det (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_det_n)
  );

  brx_rst_sync u_rst_sched (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sched_n)
  );

  brx_rst_sync u_rst_est (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_est_n)
  );

  brx_rst_sync u_rst_loops (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_loops_n)
  );

  brx_rst_sync u_rst_farrow (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_farrow_n)
  );

  brx_rst_sync u_rst_nco (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_nco_n)
  );

  brx_rst_sync u_rst_eq (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_eq_n)
  );

  brx_rst_sync u_rst_demap (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_demap_n)
  );

  brx_rst_sync u_rst_tx (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_tx_n)
  );

  // REGISTERS
  spi_regs u_spi_regs (
    .clk               (clk_core),
    .rst_n             (rst_regs_n),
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

  // SAMPLE PORT
  smp_rx u_smp_rx (
    .clk        (clk_core),
    .rst_n      (rst_rx_n),
    .dp_clear   (dp_clear),
    .scan_en    (scan_en),
    .smp_clk    (smp_clk_muxed),
    .smp_rst_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .word_valid (word_valid),
    .word       (word),
    .word_ready (word_ready),
    .fifo_empty (fifo_empty)
  );

  // DELAY LINE
  dly_line u_dly_line (
    .clk          (clk_core),
    .rst_n        (rst_dly_n),
    .dp_clear     (dp_clear),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word         (word),
    .word_ready   (word_ready),
    .ds_valid     (ds_valid),
    .ds_carrier   (ds_carrier),
    .ds_phase     (ds_phase),
    .ds_iq        (ds_iq),
    .ds_resync    (ds_resync),
    .arr_ahead    (arr_ahead),
    .arr_valid    (arr_valid),
    .arr_carrier  (arr_carrier),
    .arr_phase    (arr_phase),
    .arr_widx     (arr_widx),
    .arr_loss     (arr_loss),
    .arr_queue    (arr_queue),
    .arr_flags    (arr_flags),
    .arr_index    (arr_index),
    .q_space      (q_space),
    .pair_valid   (pair_valid),
    .pair_carrier (pair_carrier),
    .pair_flags   (pair_flags),
    .pair_index   (pair_index),
    .pair_samples (pair_samples),
    .er_req       (er_req),
    .er_addr      (er_addr),
    .er_carrier   (er_carrier),
    .er_grant     (er_grant),
    .er_valid     (er_valid),
    .er_data      (er_data),
    .ev_drop      (ev_drop)
  );

  // UNIQUE-WORD DETECTOR
  uw_det u_uw_det (
    .clk            (clk_core),
    .rst_n          (rst_det_n),
    .dp_clear       (dp_clear),
    .scan_en        (scan_en),
    .cfg_uw_pattern (cfg_uw_pattern),
    .cfg_uw_thresh  (cfg_uw_thresh),
    .ds_valid       (ds_valid),
    .ds_carrier     (ds_carrier),
    .ds_phase       (ds_phase),
    .ds_iq          (ds_iq),
    .ds_resync      (ds_resync),
    .det_armed      (det_armed),
    .det_valid      (det_valid),
    .det_carrier    (det_carrier),
    .det_phase      (det_phase)
  );

  // SCHEDULER
  sched u_sched (
    .clk               (clk_core),
    .rst_n             (rst_sched_n),
    .dp_clear          (dp_clear),
    .scan_en           (scan_en),
    .cfg_run           (cfg_run),
    .cfg_carrier_table (cfg_carrier_table),
    .arr_ahead         (arr_ahead),
    .arr_valid         (arr_valid),
    .arr_carrier       (arr_carrier),
    .arr_phase         (arr_phase),
    .arr_widx          (arr_widx),
    .arr_loss          (arr_loss),
    .arr_queue         (arr_queue),
    .arr_flags         (arr_flags),
    .arr_index         (arr_index),
    .q_space           (q_space),
    .pair_valid        (pair_valid),
    .pair_carrier      (pair_carrier),
    .pair_flags        (pair_flags),
    .pair_index        (pair_index),
    .pair_samples      (pair_samples),
    .det_valid         (det_valid),
    .det_carrier       (det_carrier),
    .det_phase         (det_phase),
    .det_armed         (det_armed),
    .est_start         (est_start),
    .est_carrier       (est_carrier),
    .est_phase         (est_phase),
    .est_base          (est_base),
    .est_busy          (est_busy),
    .est_done          (est_done),
    .est_moved         (est_moved),
    .est_seed_req      (est_seed_req),
    .est_seed_carrier  (est_seed_carrier),
    .est_seed_st0      (est_seed_st0),
    .est_seed_ack      (est_seed_ack),
    .iss_valid         (iss_valid),
    .iss_carrier       (iss_carrier),
    .iss_flags         (iss_flags),
    .iss_index         (iss_index),
    .iss_samples       (iss_samples),
    .wb_valid          (wb_valid),
    .wb_carrier        (wb_carrier),
    .wb_kill           (wb_kill),
    .seed_req          (seed_req),
    .seed_carrier      (seed_carrier),
    .seed_st0          (seed_st0),
    .seed_st1          (seed_st1),
    .seed_ack          (seed_ack),
    .ev_late_seed      (ev_late_seed)
  );

  // ESTIMATOR
  uw_est u_uw_est (
    .clk            (clk_core),
    .rst_n          (rst_est_n),
    .dp_clear       (dp_clear),
    .scan_en        (scan_en),
    .cfg_uw_pattern (cfg_uw_pattern),
    .est_start      (est_start),
    .est_carrier    (est_carrier),
    .est_phase      (est_phase),
    .est_base       (est_base),
    .est_busy       (est_busy),
    .est_done       (est_done),
    .est_moved      (est_moved),
    .er_req         (er_req),
    .er_addr        (er_addr),
    .er_carrier     (er_carrier),
    .er_grant       (er_grant),
    .er_valid       (er_valid),
    .er_data        (er_data),
    .seed_req       (est_seed_req),
    .seed_carrier   (est_seed_carrier),
    .seed_st0       (est_seed_st0),
    .seed_st1       (),
    .seed_ack       (est_seed_ack)
  );

  // CARRIER STATE AND LOOPS
  loops u_loops (
    .clk            (clk_core),
    .rst_n          (rst_loops_n),
    .dp_clear       (dp_clear),
    .scan_en        (scan_en),
    .cfg_loop_gains (cfg_loop_gains),
    .iss_valid      (iss_valid),
    .iss_carrier    (iss_carrier),
    .iss_flags      (iss_flags),
    .iss_index      (iss_index),
    .iss_samples    (iss_samples),
    .wb_valid       (wb_valid),
    .wb_carrier     (wb_carrier),
    .wb_kill        (wb_kill),
    .ev_range_err   (ev_range_err),
    .seed_req       (seed_req),
    .seed_carrier   (seed_carrier),
    .seed_st0       (seed_st0),
    .seed_st1       (seed_st1),
    .seed_ack       (seed_ack),
    .st_valid       (st_valid),
    .st_carrier     (st_carrier),
    .st_seed        (st_seed),
    .st_hold        (st_hold),
    .st_phase       (st_phase),
    .st_freq        (st_freq),
    .st_mu          (st_mu),
    .st_mu_hot      (st_mu_hot),
    .st_hist        (st_hist),
    .st_err         (st_err),
    .st_ptr         (st_ptr),
    .ted_valid      (ted_valid),
    .ted_next       (ted_next),
    .ted_mid        (ted_mid),
    .ted_prev       (ted_prev),
    .eq_valid       (eq_valid),
    .eq_z           (eq_z),
    .dm_valid       (dm_valid),
    .dm_carrier     (dm_carrier),
    .dm_first       (dm_first),
    .dm_last        (dm_last),
    .dm_err         (dm_err),
    .dm_index       (dm_index),
    .dm_dec         (dm_dec)
  );

  // RESAMPLER
  farrow u_farrow (
    .clk          (clk_core),
    .rst_n        (rst_farrow_n),
    .dp_clear     (dp_clear),
    .scan_en      (scan_en),
    .iss_valid    (iss_valid),
    .iss_samples  (iss_samples),
    .st_valid     (st_valid),
    .st_mu        (st_mu),
    .st_mu_hot    (st_mu_hot),
    .st_hist      (st_hist),
    .farrow_valid (farrow_valid),
    .farrow_late  (farrow_late),
    .farrow_i     (farrow_i),
    .farrow_q     (farrow_q)
  );

  // DEROTATOR
  nco_rot u_nco_rot (
    .clk          (clk_core),
    .rst_n        (rst_nco_n),
    .dp_clear     (dp_clear),
    .scan_en      (scan_en),
    .st_valid     (st_valid),
    .st_phase     (st_phase),
    .st_freq      (st_freq),
    .farrow_valid (farrow_valid),
    .farrow_late  (farrow_late),
    .farrow_i     (farrow_i),
    .farrow_q     (farrow_q),
    .rot_valid    (rot_valid),
    .rot_late     (rot_late),
    .rot_i        (rot_i),
    .rot_q        (rot_q)
  );

  // EQUALIZER
  eq_lms #(
    .LANES (2)
  ) u_eq_lms (
    .clk          (clk_core),
    .rst_n        (rst_eq_n),
    .dp_clear     (dp_clear),
    .scan_en      (scan_en),
    .cfg_lms_step (cfg_lms_step),
    .st_valid     (st_valid),
    .st_carrier   (st_carrier),
    .st_seed      (st_seed),
    .st_hold      (st_hold),
    .st_err       (st_err),
    .st_ptr       (st_ptr),
    .rot_valid    (rot_valid),
    .rot_late     (rot_late),
    .rot_i        (rot_i),
    .rot_q        (rot_q),
    .ted_valid    (ted_valid),
    .ted_next     (ted_next),
    .ted_mid      (ted_mid),
    .ted_prev     (ted_prev),
    .eq_valid     (eq_valid),
    .eq_z         (eq_z)
  );

  // DEMAPPER
  demap u_demap (
    .clk           (clk_core),
    .rst_n         (rst_demap_n),
    .dp_clear      (dp_clear),
    .scan_en       (scan_en),
    .cfg_llr_scale (cfg_llr_scale),
    .dm_valid      (dm_valid),
    .dm_carrier    (dm_carrier),
    .dm_first      (dm_first),
    .dm_last       (dm_last),
    .dm_err        (dm_err),
    .dm_index      (dm_index),
    .dm_dec        (dm_dec),
    .eq_z          (eq_z),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data)
  );

  // SOFT-BIT PORT
  sb_tx u_sb_tx (
    .clk           (clk_core),
    .rst_n         (rst_tx_n),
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
