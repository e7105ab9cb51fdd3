// Six-tap T/2 equalizer with a decision-directed delayed LMS update in complex MAC lanes.
module eq_lms #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,
  input  logic [3:0]  cfg_lms_step,

  // From loops: st_valid three cycles after the issue, the fields held for six
  // cycles. st_err is the stored LMS error {eI, eQ} and st_ptr the EQD slot.
  input  logic        st_valid,
  input  logic [4:0]  st_carrier,
  input  logic        st_seed,
  input  logic        st_hold,
  input  logic [23:0] st_err,
  input  logic [1:0]  st_ptr,

  // From nco_rot: u1 (rot_late set) seven cycles after st_valid, then u0
  input  logic        rot_valid,
  input  logic        rot_late,
  input  logic [7:0]  rot_i,
  input  logic [7:0]  rot_q,

  // To loops: the timing detector's samples u0(k), u1(k-1) and u0(k-1) as
  // {I, Q}. ted_next gives u0(k) in the cycle before ted_valid.
  output logic        ted_valid,
  output logic [15:0] ted_next,
  output logic [15:0] ted_mid,
  output logic [15:0] ted_prev,

  // To loops and demap: {zI, zQ} in Q8.2, eq_valid 8 + 10 / LANES cycles after
  // st_valid, eq_z held until the next symbol's
  output logic        eq_valid,
  output logic [23:0] eq_z
);

  // Cycles per tap, so one issue every 6 * STEP cycles at most
  localparam int STEP = 2 / LANES;
  localparam int LAST = 7 + 5 * STEP;

  // Taps are processed in this order so that the symbol's two new samples are
  // needed third and fourth, as nco_rot delivers them.
  localparam logic [17:0] ORDER = {3'd5, 3'd4, 3'd1, 3'd0, 3'd3, 3'd2};

  // EQD reads, element j for read j: slots back from ptr, half (1 = u1) and
  // the window entry filled.
  // The order keeps every entry alive until its last use with issues six cycles apart.
  localparam logic [11:0] READ_BACK = {2'd3, 2'd3, 2'd1, 2'd2, 2'd2, 2'd1};
  localparam logic [5:0]  READ_HALF = 6'b010011;
  localparam logic [17:0] READ_ENTRY = {3'd5, 3'd4, 3'd1, 3'd3, 3'd2, 3'd0};

  localparam logic signed [15:0] CENTRE_TAP = 16'sd16384;

  logic        gclk;
  logic        gate_en;
  logic [LAST:1] age;
  logic [LAST:0] at;

  // Per-symbol fields, each loaded when its users begin
  logic [4:0]  read_carrier;
  logic [4:0]  write_carrier;
  logic [1:0]  write_ptr;
  logic        seed;
  logic        seed_next;
  logic signed [11:0] err_i;
  logic signed [11:0] err_q;

  // Memories
  logic        eqd_ren;
  logic [7:0]  eqd_raddr;
  logic [15:0] eqd_rdata;
  logic [15:0] eqd_q;
  logic        eqd_wen;
  logic [7:0]  eqd_waddr;
  logic        tap_ren;
  logic [7:0]  tap_raddr;
  logic [31:0] tap_rdata;
  logic [31:0] tap_q;
  logic        tap_wen;
  logic [7:0]  tap_waddr;
  logic [31:0] tap_wdata;

  // Schedule
  logic        window_load;
  logic [2:0]  window_entry;
  logic [2:0]  tap_read_tap;
  logic [2:0]  lms_tap_next;
  logic        fir_next;
  logic [2:0]  fir_tap_next;
  logic        accumulate_next;
  logic        first_next;
  logic        last_next;
  logic        fir_op;
  logic        tap_write;
  logic [2:0]  tap_write_tap;
  logic        accumulate;
  logic        accumulate_first;
  logic        accumulate_last;
  logic [2:0]  rdata_tap;
  logic [3:0]  lms_step;

  // Datapath
  logic [15:0] window [6];
  logic [15:0] new_late;
  logic [15:0] new_early;
  logic [15:0] lms_pick;
  logic [15:0] lms_sample;
  logic [15:0] fir_pick;
  logic [15:0] fir_sample;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q_part;
  logic signed [24:0] fir_re;
  logic signed [24:0] fir_im;
  logic signed [24:0] lms_re;
  logic signed [24:0] lms_im;
  logic signed [24:0] step_re;
  logic signed [24:0] step_im;
  logic signed [15:0] tap_old_i;
  logic signed [15:0] tap_old_q;
  logic signed [15:0] tap_new_i;
  logic signed [15:0] tap_new_q;
  logic signed [26:0] acc_i;
  logic signed [26:0] acc_q;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;

  // CLOCK GATE
  assign gate_en = st_valid | (|age) | rot_valid | ted_valid | eq_valid | dp_clear;

  brx_clk_gate u_clk_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // SYMBOL AGE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      age      <= '0;
      eq_valid <= 1'b0;
    end else if (dp_clear) begin
      age      <= '0;
      eq_valid <= 1'b0;
    end else begin
      age      <= {age[LAST-1:1], st_valid};
      eq_valid <= accumulate && accumulate_last;
    end
  end

  assign at = {age, st_valid};

  // PER-SYMBOL FIELDS
  always_ff @(posedge gclk) begin
    if (at[3]) begin
      read_carrier <= st_carrier;
    end
    if (at[4]) begin
      err_i <= st_hold ? 12'sd0 : st_err[23:12];
      err_q <= st_hold ? 12'sd0 : st_err[11:0];
    end
    if (at[5]) begin
      seed      <= st_seed;
      write_ptr <= st_ptr;
      lms_step  <= cfg_lms_step;
    end
    if (at[6]) begin
      write_carrier <= read_carrier;
    end
  end

  // SCHEDULE
  // The MAC and accumulator controls are decoded a cycle early and registered,
  // which keeps the decode off the multiplier paths.
  always_comb begin
    eqd_ren      = 1'b0;
    eqd_raddr    = 8'd0;
    window_load  = 1'b0;
    window_entry = 3'd0;
    tap_ren      = 1'b0;
    tap_read_tap = 3'd0;
    tap_write    = 1'b0;
    tap_write_tap = 3'd0;
    lms_tap_next = 3'd0;
    fir_next     = 1'b0;
    fir_tap_next = 3'd0;
    accumulate_next = 1'b0;
    first_next   = 1'b0;
    last_next    = 1'b0;
    for (int j = 0; j < 6; j++) begin
      if (at[j]) begin
        eqd_ren   = 1'b1;
        eqd_raddr = {st_carrier, st_ptr - READ_BACK[2*j +: 2], READ_HALF[j]};
      end
      if (at[j+2]) begin
        window_load  = 1'b1;
        window_entry = READ_ENTRY[3*j +: 3];
      end
      if (at[4+STEP*j]) begin
        tap_ren      = 1'b1;
        tap_read_tap = ORDER[3*j +: 3];
        lms_tap_next = ORDER[3*j +: 3];
      end
      if (at[5+STEP*j]) begin
        fir_next     = 1'b1;
        fir_tap_next = ORDER[3*j +: 3];
      end
      if (at[6+STEP*j]) begin
        accumulate_next = 1'b1;
        first_next      = (j == 0);
        last_next       = (j == 5);
      end
      if (at[7+STEP*j]) begin
        tap_write     = 1'b1;
        tap_write_tap = ORDER[3*j +: 3];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fir_op           <= 1'b0;
      accumulate       <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last  <= 1'b0;
    end else if (dp_clear) begin
      fir_op           <= 1'b0;
      accumulate       <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last  <= 1'b0;
    end else begin
      fir_op           <= fir_next;
      accumulate       <= accumulate_next;
      accumulate_first <= first_next;
      accumulate_last  <= last_next;
    end
  end

  // EQD
  assign eqd_wen   = rot_valid & ~dp_clear;
  assign eqd_waddr = {write_carrier, write_ptr, rot_late};

  brx_sram_2p_256x16 u_eqd (
    .clk   (clk),
    .ren   (eqd_ren),
    .raddr (eqd_raddr),
    .rdata (eqd_rdata),
    .wen   (eqd_wen),
    .waddr (eqd_waddr),
    .wdata ({rot_i, rot_q})
  );

  always_ff @(posedge gclk) begin
    eqd_q <= eqd_rdata;
  end

  // Window entry k holds the delayed-LMS sample w(k) of symbol k-1, and the
  // FIR's v(k) equals w(k-2) for k = 2 .. 5.
  always_ff @(posedge gclk) begin
    if (window_load) begin
      window[window_entry] <= eqd_q;
    end
    if (rot_valid && rot_late) begin
      new_late <= {rot_i, rot_q};
    end
    if (rot_valid && !rot_late) begin
      new_early <= {rot_i, rot_q};
    end
  end

  // TAP
  assign tap_raddr = {read_carrier, tap_read_tap};
  assign tap_wen   = tap_write & ~dp_clear;
  assign tap_waddr = {write_carrier, tap_write_tap};

  brx_sram_2p_256x32 u_tap (
    .clk   (clk),
    .ren   (tap_ren),
    .raddr (tap_raddr),
    .rdata (tap_rdata),
    .wen   (tap_wen),
    .waddr (tap_waddr),
    .wdata (tap_wdata)
  );

  // A seed issue replaces the stored taps with the centre tap as they are registered, which
  // keeps the choice off the multiplier paths. The seed flag is taken as it will stand in
  // the MAC cycle.
  assign seed_next = at[5] ? st_seed : seed;

  always_ff @(posedge gclk) begin
    rdata_tap <= tap_read_tap;
    if (!seed_next) begin
      tap_q <= tap_rdata;
    end else if (rdata_tap == 3'd1) begin
      tap_q <= {CENTRE_TAP, 16'sd0};
    end else begin
      tap_q <= '0;
    end
  end

  assign tap_i      = tap_q[31:16];
  assign tap_q_part = tap_q[15:0];

  // OPERANDS
  // Each lane's sample is picked a cycle ahead into a register, from the window
  // or, when its entry is only being loaded then, from the EQD output register.
  // With two lanes the new samples u1 and u0 are taken straight from the nco_rot output
  // register. The MAC schedule starts a cycle later for that, because the derotator's
  // adders and the wire from nco_rot to the equalizer did not fit one cycle together.
  always_comb begin
    lms_pick = window[lms_tap_next];
    for (int j = 0; j < 6; j++) begin
      if (at[4+STEP*j] && entry_late(ORDER[3*j +: 3], 1 + STEP * j)) begin
        lms_pick = eqd_q;
      end
    end
  end

  always_comb begin
    case (fir_tap_next)
      3'd0:    fir_pick = new_late;
      3'd1:    fir_pick = new_early;
      3'd2:    fir_pick = window[0];
      3'd3:    fir_pick = window[1];
      3'd4:    fir_pick = window[2];
      default: fir_pick = window[3];
    endcase
    for (int j = 0; j < 6; j++) begin
      if (at[5+STEP*j] && ORDER[3*j +: 3] >= 3'd2 && entry_late(ORDER[3*j +: 3] - 3'd2, 2 + STEP * j)) begin
        fir_pick = eqd_q;
      end
    end
    if (STEP == 1 && fir_tap_next <= 3'd1) begin
      fir_pick = {rot_i, rot_q};
    end
  end

  always_ff @(posedge gclk) begin
    lms_sample <= lms_pick;
    fir_sample <= fir_pick;
  end

  // MAC LANES
  if (LANES == 2) begin : g_two_lanes
    logic signed [7:0]  v_i;
    logic signed [7:0]  v_q;
    logic signed [7:0]  w_i;
    logic signed [7:0]  w_q;
    logic signed [24:0] fir_re_next;
    logic signed [24:0] fir_im_next;
    logic signed [24:0] lms_re_next;
    logic signed [24:0] lms_im_next;

    assign v_i = fir_sample[15:8];
    assign v_q = fir_sample[7:0];
    assign w_i = lms_sample[15:8];
    assign w_q = lms_sample[7:0];

    assign fir_re_next = tap_i * v_i - tap_q_part * v_q;
    assign fir_im_next = tap_i * v_q + tap_q_part * v_i;
    assign lms_re_next = err_i * w_i + err_q * w_q;
    assign lms_im_next = err_q * w_i - err_i * w_q;

    always_ff @(posedge gclk) begin
      fir_re <= fir_re_next;
      fir_im <= fir_im_next;
      lms_re <= lms_re_next;
      lms_im <= lms_im_next;
    end
  end else begin : g_one_lane
    // The lane alternates an LMS product (a * conj(b)) and a FIR product (a * b).
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [7:0]  b_i;
    logic signed [7:0]  b_q;
    logic signed [23:0] p_ii;
    logic signed [23:0] p_qq;
    logic signed [23:0] p_qi;
    logic signed [23:0] p_iq;
    logic signed [24:0] re_next;
    logic signed [24:0] im_next;

    assign a_i = fir_op ? tap_i : 16'(err_i);
    assign a_q = fir_op ? tap_q_part : 16'(err_q);
    assign b_i = fir_op ? fir_sample[15:8] : lms_sample[15:8];
    assign b_q = fir_op ? fir_sample[7:0] : lms_sample[7:0];

    assign p_ii = a_i * b_i;
    assign p_qq = a_q * b_q;
    assign p_qi = a_q * b_i;
    assign p_iq = a_i * b_q;

    assign re_next = fir_op ? 25'(p_ii) - 25'(p_qq) : 25'(p_ii) + 25'(p_qq);
    assign im_next = fir_op ? 25'(p_qi) + 25'(p_iq) : 25'(p_qi) - 25'(p_iq);

    always_ff @(posedge gclk) begin
      fir_re <= re_next;
      fir_im <= im_next;
    end

    assign lms_re = fir_re;
    assign lms_im = fir_im;
  end

  // TAP UPDATE
  // The shifted step and the tap that it corrects are registered in the MAC cycle, and
  // the new tap is formed in the write cycle on its way into the memory. The step size is
  // the one taken with the symbol, so all six taps move by one LMS_STEP.
  always_ff @(posedge gclk) begin
    if (fir_op) begin
      step_re   <= lms_re >>> lms_step;
      step_im   <= lms_im >>> lms_step;
      tap_old_i <= tap_i;
      tap_old_q <= tap_q_part;
    end
  end

  assign tap_new_i = saturate(26'(tap_old_i) - 26'(step_re));
  assign tap_new_q = saturate(26'(tap_old_q) - 26'(step_im));
  assign tap_wdata = {tap_new_i, tap_new_q};

  // ACCUMULATION
  assign sum_i = (accumulate_first ? 27'sd0 : acc_i) + 27'(fir_re);
  assign sum_q = (accumulate_first ? 27'sd0 : acc_q) + 27'(fir_im);

  always_ff @(posedge gclk) begin
    if (accumulate) begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
    if (accumulate && accumulate_last) begin
      eq_z <= {clamp12(sum_i[26:12]), clamp12(sum_q[26:12])};
    end
  end

  // TIMING DETECTOR SAMPLES
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ted_valid <= 1'b0;
    end else if (dp_clear) begin
      ted_valid <= 1'b0;
    end else begin
      ted_valid <= rot_valid & ~rot_late;
    end
  end

  assign ted_next  = {rot_i, rot_q};
  assign ted_mid   = window[0];
  assign ted_prev  = window[1];

  // An entry read in position p is in the window from 3 + p cycles after
  // st_valid. True when it is not there yet at 3 + at_offset, in which case
  // the schedule has it in the EQD output register at that cycle.
  function automatic logic entry_late(input logic [2:0] entry, input int at_offset);
    int position;
    position = 0;
    for (int p = 0; p < 6; p++) begin
      if (READ_ENTRY[3*p +: 3] == entry) begin
        position = p;
      end
    end
    return position > at_offset;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -26'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [11:0] clamp12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7FF;
    end else if (value < -15'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // The pipeline assumes nco_rot delivers u1 exactly seven cycles after st_valid.
  always_ff @(posedge clk) begin
    if (rst_n && !dp_clear && rot_valid) begin
      assert (rot_late == at[7] && (rot_late || at[8]));
    end
  end

endmodule
