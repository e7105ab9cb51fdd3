// Per-carrier delay line in four two-port banks, with sequence tracking and the pair and estimator reads.
module dly_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [24:0] word,
  output logic        word_ready,

  output logic        ds_valid,
  output logic [4:0]  ds_carrier,
  output logic        ds_phase,
  output logic [15:0] ds_iq,
  output logic        ds_resync,

  output logic        arr_ahead,
  output logic        arr_valid,
  output logic [4:0]  arr_carrier,
  output logic        arr_phase,
  output logic [5:0]  arr_widx,
  output logic        arr_loss,
  input  logic        arr_queue,
  input  logic [4:0]  arr_flags,
  input  logic [7:0]  arr_index,
  input  logic        q_space,

  output logic        pair_valid,
  output logic [4:0]  pair_carrier,
  output logic [4:0]  pair_flags,
  output logic [7:0]  pair_index,
  output logic [79:0] pair_samples,

  input  logic        er_req,
  input  logic [8:0]  er_addr,
  input  logic [4:0]  er_carrier,
  output logic        er_grant,
  output logic        er_valid,
  output logic [31:0] er_data,

  output logic        ev_drop
);

  // Samples move on a two-cycle grid. A word is popped in a phase-1 cycle, looked up in
  // the next phase-0 cycle (S1) and offered to the scheduler two cycles later (S3). A
  // queued pair reads word widx on port A and word widx+2 on port B one cycle after S3,
  // word widx+1 on port A two cycles after S3, and the sample is written four cycles
  // after S3. Reads sit in phase-1 cycles and writes in phase-0 cycles on port B, so the
  // read of word widx comes three cycles before its even half is written.

  // CLOCK GATE
  logic gclk;
  logic gate_en;

  brx_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // SLOT PHASE
  // The lookup and arrival strobes are flops of their own, set a cycle ahead, since each
  // enables many registers and the phase flop already drives the stage enables. A
  // popped word is looked up in the next cycle, and a sample in the arrival stage in a
  // phase-1 cycle arrives in the next.
  logic phase1;
  logic pop;
  logic lookup;
  logic arrive;
  logic rb_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase1 <= 1'b0;
      lookup <= 1'b0;
      arrive <= 1'b0;
    end else begin
      phase1 <= !phase1;
      lookup <= pop;
      arrive <= rb_valid & phase1 & !dp_clear;
    end
  end

  // POP

  assign pop        = phase1 & word_valid & !dp_clear & (word[1] | q_space);
  assign word_ready = pop;

  // LOOKUP STAGE
  logic        ra_valid;
  logic        ra_gap;
  logic [15:0] ra_iq;
  logic [4:0]  ra_carrier;
  logic [1:0]  ra_seq;

  logic [5:0]  widx      [32];
  logic [1:0]  seq_next  [32];
  logic        seq_known [32];

  logic [5:0]  cur_widx;
  logic        loss;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ra_valid   <= 1'b0;
      ra_gap     <= 1'b0;
      ra_iq      <= '0;
      ra_carrier <= '0;
      ra_seq     <= '0;
    end else if (dp_clear) begin
      ra_valid <= 1'b0;
    end else if (phase1) begin
      ra_valid <= pop;
      if (pop) begin
        ra_gap     <= word[24];
        ra_iq      <= word[23:8];
        ra_carrier <= word[7:3];
        ra_seq     <= word[2:1];
      end
    end
  end

  assign cur_widx = widx[ra_carrier];
  assign loss     = seq_known[ra_carrier] & (seq_next[ra_carrier] != ra_seq);

  assign ds_valid   = lookup;
  assign ds_carrier = ra_carrier;
  assign ds_phase   = ra_seq[0];
  assign ds_iq      = ra_iq;
  assign ds_resync  = loss;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        widx[c]      <= '0;
        seq_next[c]  <= '0;
        seq_known[c] <= 1'b0;
      end
    end else if (dp_clear) begin
      for (int c = 0; c < 32; c++) begin
        widx[c]      <= '0;
        seq_known[c] <= 1'b0;
      end
    end else if (lookup) begin
      seq_known[ra_carrier] <= 1'b1;
      seq_next[ra_carrier]  <= ra_seq + 2'd1;
      if (ra_seq[0]) begin
        widx[ra_carrier] <= cur_widx + 6'd1;
      end
    end
  end

  // ARRIVAL STAGE
  logic [15:0] rb_iq;
  logic [4:0]  rb_carrier;
  logic        rb_phase;
  logic [5:0]  rb_widx;
  logic        rb_loss;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid   <= 1'b0;
      rb_iq      <= '0;
      rb_carrier <= '0;
      rb_phase   <= 1'b0;
      rb_widx    <= '0;
      rb_loss    <= 1'b0;
    end else if (dp_clear) begin
      rb_valid <= 1'b0;
    end else if (!phase1) begin
      rb_valid <= ra_valid;
      if (ra_valid) begin
        rb_iq      <= ra_iq;
        rb_carrier <= ra_carrier;
        rb_phase   <= ra_seq[0];
        rb_widx    <= cur_widx;
        rb_loss    <= loss;
      end
    end
  end

  // The carrier of an arriving sample is already out in the cycle before its arrival.
  assign arr_ahead   = rb_valid & phase1;
  assign arr_valid   = arrive;
  assign arr_carrier = rb_carrier;
  assign arr_phase   = rb_phase;
  assign arr_widx    = rb_widx;
  assign arr_loss    = rb_loss;

  // DROP EVENTS
  // A gap counts in the lookup cycle and a pairing loss in the cycle after, so both
  // events of one sample reach the counter.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop <= 1'b0;
    end else if (dp_clear) begin
      ev_drop <= 1'b0;
    end else begin
      ev_drop <= (lookup & ra_gap) | (rb_valid & phase1 & rb_loss);
    end
  end

  // READ AND WRITE STAGES
  // Stage a holds a sample for the two cycles after its arrival, stage b for the two
  // after that. Both advance at the end of every phase-0 cycle.
  logic        wa_valid;
  logic        ja_read;
  logic [4:0]  ja_carrier;
  logic        wa_phase;
  logic [5:0]  wa_widx;
  logic [15:0] wa_iq;
  logic [4:0]  ja_flags;
  logic [7:0]  ja_index;

  logic        wb_valid;
  logic        jb_read;
  logic [4:0]  jb_carrier;
  logic        wb_phase;
  logic [5:0]  wb_widx;
  logic [15:0] wb_iq;
  logic [4:0]  jb_flags;
  logic [7:0]  jb_index;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wa_valid   <= 1'b0;
      ja_read    <= 1'b0;
      ja_carrier <= '0;
      wa_phase   <= 1'b0;
      wa_widx    <= '0;
      wa_iq      <= '0;
      ja_flags   <= '0;
      ja_index   <= '0;
      wb_valid   <= 1'b0;
      jb_read    <= 1'b0;
      jb_carrier <= '0;
      wb_phase   <= 1'b0;
      wb_widx    <= '0;
      wb_iq      <= '0;
      jb_flags   <= '0;
      jb_index   <= '0;
    end else if (dp_clear) begin
      wa_valid <= 1'b0;
      ja_read  <= 1'b0;
      wb_valid <= 1'b0;
      jb_read  <= 1'b0;
    end else if (!phase1) begin
      wa_valid   <= arrive;
      ja_read    <= arrive & arr_queue;
      ja_carrier <= rb_carrier;
      wa_phase   <= rb_phase;
      wa_widx    <= rb_widx;
      wa_iq      <= rb_iq;
      ja_flags   <= arr_flags;
      ja_index   <= arr_index;
      wb_valid   <= wa_valid;
      jb_read    <= ja_read;
      jb_carrier <= ja_carrier;
      wb_phase   <= wa_phase;
      wb_widx    <= wa_widx;
      wb_iq      <= wa_iq;
      jb_flags   <= ja_flags;
      jb_index   <= ja_index;
    end
  end

  // ESTIMATOR ACCESS
  // Port A of a bank is free unless a queued pair reads it. A write on port B to the
  // word asked for also holds the estimator off for that cycle.
  logic [1:0] er_bank;
  logic       bank_busy;
  logic       write_now;
  logic       write_hit;
  logic       grant_d1;
  logic [1:0] er_bank_d1;
  logic [1:0] er_bank_d2;

  assign er_bank   = er_carrier[4:3];
  assign bank_busy = ja_read & (ja_carrier[4:3] == er_bank);
  assign write_now = wb_valid & !phase1;
  assign write_hit = write_now & ({jb_carrier, wb_widx} == {er_carrier[4:3], er_addr});
  assign er_grant  = er_req & !bank_busy & !write_hit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      grant_d1   <= 1'b0;
      er_valid   <= 1'b0;
      er_bank_d1 <= '0;
      er_bank_d2 <= '0;
    end else if (dp_clear) begin
      grant_d1 <= 1'b0;
      er_valid <= 1'b0;
    end else begin
      grant_d1   <= er_grant;
      er_valid   <= grant_d1;
      er_bank_d1 <= er_bank;
      er_bank_d2 <= er_bank_d1;
    end
  end

  // BANKS
  logic [31:0] a_rdata [4];
  logic [31:0] b_rdata [4];
  logic [31:0] a_q     [4];
  logic [31:0] b_q     [4];
  logic [31:0] b_mask;
  logic [5:0]  read_word;

  assign b_mask = wb_phase ? 32'h0000_FFFF : 32'hFFFF_0000;

  // The second pair read (phase 0) goes to word widx+1, the first (phase 1) to widx.
  assign read_word = phase1 ? wa_widx : wa_widx + 6'd1;

  logic       a_pair [4];
  logic       a_ren  [4];
  logic [8:0] a_addr [4];
  logic       b_ren  [4];
  logic       b_wen  [4];
  logic [8:0] b_addr [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_pair[b] = ja_read & (ja_carrier[4:3] == 2'(b));
      a_ren[b]  = a_pair[b] | (er_grant & (er_bank == 2'(b)));
      a_addr[b] = a_pair[b] ? {ja_carrier[2:0], read_word} : er_addr;
      b_ren[b]  = a_pair[b] & phase1;
      b_wen[b]  = write_now & (jb_carrier[4:3] == 2'(b));
      b_addr[b] = b_wen[b] ? {jb_carrier[2:0], wb_widx} : {ja_carrier[2:0], wa_widx + 6'd2};
    end
  end

  brx_sram_2p_512x32 u_dl0 (
    .clk     (clk),
    .a_ren   (a_ren[0]),
    .a_addr  (a_addr[0]),
    .a_rdata (a_rdata[0]),
    .b_ren   (b_ren[0]),
    .b_wen   (b_wen[0]),
    .b_addr  (b_addr[0]),
    .b_wdata ({wb_iq, wb_iq}),
    .b_mask  (b_mask),
    .b_rdata (b_rdata[0])
  );

  brx_sram_2p_512x32 u_dl1 (
    .clk     (clk),
    .a_ren   (a_ren[1]),
    .a_addr  (a_addr[1]),
    .a_rdata (a_rdata[1]),
    .b_ren   (b_ren[1]),
    .b_wen   (b_wen[1]),
    .b_addr  (b_addr[1]),
    .b_wdata ({wb_iq, wb_iq}),
    .b_mask  (b_mask),
    .b_rdata (b_rdata[1])
  );

  brx_sram_2p_512x32 u_dl2 (
    .clk     (clk),
    .a_ren   (a_ren[2]),
    .a_addr  (a_addr[2]),
    .a_rdata (a_rdata[2]),
    .b_ren   (b_ren[2]),
    .b_wen   (b_wen[2]),
    .b_addr  (b_addr[2]),
    .b_wdata ({wb_iq, wb_iq}),
    .b_mask  (b_mask),
    .b_rdata (b_rdata[2])
  );

  brx_sram_2p_512x32 u_dl3 (
    .clk     (clk),
    .a_ren   (a_ren[3]),
    .a_addr  (a_addr[3]),
    .a_rdata (a_rdata[3]),
    .b_ren   (b_ren[3]),
    .b_wen   (b_wen[3]),
    .b_addr  (b_addr[3]),
    .b_wdata ({wb_iq, wb_iq}),
    .b_mask  (b_mask),
    .b_rdata (b_rdata[3])
  );

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      a_q[b] <= a_rdata[b];
      b_q[b] <= b_rdata[b];
    end
  end

  // PAIR ASSEMBLY
  // Word widx is in the port A register in the phase-1 cycle after the reads and is held,
  // word widx+1 follows in the next cycle while port B still holds word widx+2.
  logic [31:0] pair_word0;

  always_ff @(posedge gclk) begin
    if (jb_read & phase1) begin
      pair_word0 <= a_q[jb_carrier[4:3]];
    end
  end

  assign pair_valid   = jb_read & !phase1;
  assign pair_carrier = jb_carrier;
  assign pair_flags   = jb_flags;
  assign pair_index   = jb_index;
  assign pair_samples = {pair_word0, a_q[jb_carrier[4:3]], b_q[jb_carrier[4:3]][31:16]};

  assign er_data = a_q[er_bank_d2];

  // CLOCK ENABLE
  always_comb begin
    gate_en = dp_clear | word_valid | ra_valid | rb_valid | wa_valid | wb_valid;
    gate_en = gate_en | er_req | grant_d1 | er_valid | ev_drop;
  end

endmodule
