// Burst tracking, estimator dispatch, the symbol queue with its backlog store, and the issue scoreboard.
module sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_clear,
  input  logic         scan_en,

  input  logic         cfg_run,
  input  logic [767:0] cfg_carrier_table,

  input  logic         arr_ahead,
  input  logic         arr_valid,
  input  logic [4:0]   arr_carrier,
  input  logic         arr_phase,
  input  logic [5:0]   arr_widx,
  input  logic         arr_loss,
  output logic         arr_queue,
  output logic [4:0]   arr_flags,
  output logic [7:0]   arr_index,
  output logic         q_space,

  input  logic         pair_valid,
  input  logic [4:0]   pair_carrier,
  input  logic [4:0]   pair_flags,
  input  logic [7:0]   pair_index,
  input  logic [79:0]  pair_samples,

  input  logic         det_valid,
  input  logic [4:0]   det_carrier,
  input  logic         det_phase,
  output logic [31:0]  det_armed,

  output logic         est_start,
  output logic [4:0]   est_carrier,
  output logic         est_phase,
  output logic [5:0]   est_base,
  input  logic         est_busy,
  input  logic         est_done,
  input  logic         est_moved,
  input  logic         est_seed_req,
  input  logic [4:0]   est_seed_carrier,
  input  logic [63:0]  est_seed_st0,
  output logic         est_seed_ack,

  output logic         iss_valid,
  output logic [4:0]   iss_carrier,
  output logic [4:0]   iss_flags,
  output logic [7:0]   iss_index,
  output logic [79:0]  iss_samples,
  input  logic         wb_valid,
  input  logic [4:0]   wb_carrier,
  input  logic         wb_kill,

  output logic         seed_req,
  output logic [4:0]   seed_carrier,
  output logic [63:0]  seed_st0,
  output logic [63:0]  seed_st1,
  input  logic         seed_ack,

  output logic         ev_late_seed
);

  // Readout modes: LONG keeps the pairs left minus one in len_left, TAIL counts the last 64
  // in tail_left, so len_left is free for the next detection once the carrier re-arms.
  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_LONG = 2'd1;
  localparam logic [1:0] MODE_TAIL = 2'd2;

  localparam logic [1:0] STEP_HOLD  = 2'd0;
  localparam logic [1:0] STEP_FIRST = 2'd1;
  localparam logic [1:0] STEP_BODY  = 2'd2;

  localparam int QUEUE_DEPTH = 16;
  localparam int ENTRY_BITS = 99;

  // CLOCK GATE
  logic gclk;
  logic gate_en;

  brx_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CARRIER TABLE FIELDS
  logic        table_enable [32];
  logic [11:0] table_length [32];
  logic [10:0] table_period [32];
  logic [1:0]  table_class  [32];   // octave of the period: below 64, 128, 256 cycles, or longer

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      table_enable[c] = cfg_carrier_table[24*c];
      table_length[c] = cfg_carrier_table[24*c+1 +: 12];
      table_period[c] = cfg_carrier_table[24*c+13 +: 11];
      table_class[c][1] = |table_period[c][10:7];
      table_class[c][0] = (|table_period[c][10:8]) | (!table_period[c][7] & table_period[c][6]);
    end
  end

  // PER-CARRIER STATE
  logic        armed       [32];
  logic        rearm_ready [32];   // the next even arrival re-arms the carrier
  logic        det_active  [32];
  logic [4:0]  det_count   [32];   // even arrivals since the detection
  logic        det_ph      [32];
  logic [5:0]  base_word   [32];
  logic        est_req     [32];
  logic        est_ok      [32];
  logic        moved       [32];   // the estimate starts the burst one pair later
  logic [11:0] len_left    [32];   // burst length while a detection waits, then pairs left
  logic [6:0]  tail_left   [32];
  logic [1:0]  rd_mode     [32];
  logic [1:0]  rd_step     [32];
  logic [7:0]  rd_index    [32];
  logic        late        [32];
  logic        cut         [32];
  logic        kill        [32];
  logic        busy        [32];
  logic [1:0]  rate_class  [32];   // period class latched at detection

  // ARRIVAL
  logic        ahead_det;
  logic        ahead_done;
  logic        cur_rearm;
  logic [4:0]  cur_det_count;
  logic        cur_det_ph;
  logic [11:0] cur_len;
  logic [6:0]  cur_tail;
  logic [1:0]  cur_mode;
  logic [1:0]  cur_step;
  logic [7:0]  cur_index;
  logic        cur_late;
  logic        cur_cut;
  logic        cur_est_ok;

  logic        arr_even;
  logic        drop_detection;
  logic        count_detection;
  logic        post_request;
  logic        handover;
  logic        rearm_now;
  logic        seed_late;
  logic        read_pair;
  logic        mark;
  logic        entry_hold;
  logic        entry_last;
  logic [11:0] left_long;
  logic [6:0]  left_tail;

  logic [4:0]  new_det_count;
  logic [5:0]  new_base;
  logic [11:0] new_len;
  logic [6:0]  new_tail;
  logic [1:0]  new_mode;
  logic [1:0]  new_step;
  logic [7:0]  new_index;
  logic        new_late;

  logic [1:0]  next_mode;
  logic [6:0]  next_tail;
  logic        next_rearm;

  logic        svc_active;
  logic [4:0]  svc_carrier;
  logic        svc_stale;

  // DETECTION
  logic [11:0] det_length;
  logic [1:0]  det_class;

  assign det_length = table_length[det_carrier];
  assign det_class  = table_class[det_carrier];

  // LOOK-AHEAD
  // The delay line puts out an arriving sample's carrier a cycle before the sample, so
  // the carrier's state is read then, with a detection or a finished estimate of that
  // cycle passed on. Nothing else that the arrival reads changes in that cycle. These
  // flops have their own gate, because opening the unit's gate moves the estimator sweep.
  logic ahead_clk;

  brx_clk_gate u_ahead_gate (
    .clk     (clk),
    .en      (arr_ahead),
    .test_en (scan_en),
    .gclk    (ahead_clk)
  );

  assign ahead_det  = det_valid & (det_carrier == arr_carrier);
  assign ahead_done = est_done & svc_active & !svc_stale & (svc_carrier == arr_carrier);

  // The arrival's phase and loss flag are out with its carrier, so the decisions that
  // follow from them are registered too.
  logic        ahead_active;
  logic [4:0]  ahead_count;
  logic        ahead_counting;
  logic        ahead_moved;
  logic        ahead_handover;

  assign ahead_active   = det_active[arr_carrier] | ahead_det;
  assign ahead_count    = ahead_det ? 5'd0 : det_count[arr_carrier];
  assign ahead_counting = !arr_phase & ahead_active & !arr_loss;
  assign ahead_moved    = (est_ok[arr_carrier] & moved[arr_carrier] & !ahead_det) | (ahead_done & est_moved);

  // The seed pair is queued at the 31st even arrival, or at the 32nd when an estimate
  // done by then moved the burst. A count of 31 is reached only in that case.
  assign ahead_handover = ahead_counting & (((ahead_count == 5'd30) & !ahead_moved) | (ahead_count == 5'd31));

  always_ff @(posedge ahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_det_count  <= '0;
      cur_det_ph     <= 1'b0;
      cur_len        <= '0;
      cur_rearm      <= 1'b0;
      cur_est_ok     <= 1'b0;
      cur_tail       <= '0;
      cur_mode       <= MODE_NONE;
      cur_step       <= STEP_HOLD;
      cur_index      <= '0;
      cur_late       <= 1'b0;
      cur_cut        <= 1'b0;
      drop_detection  <= 1'b0;
      count_detection <= 1'b0;
      post_request    <= 1'b0;
      handover        <= 1'b0;
      read_pair       <= 1'b0;
    end else begin
      cur_det_count  <= ahead_count;
      cur_det_ph     <= ahead_det ? det_phase : det_ph[arr_carrier];
      cur_len        <= ahead_det ? det_length : len_left[arr_carrier];
      cur_rearm      <= !ahead_det & rearm_ready[arr_carrier];
      cur_est_ok     <= (est_ok[arr_carrier] & !ahead_det) | ahead_done;
      cur_tail       <= tail_left[arr_carrier];
      cur_mode       <= rd_mode[arr_carrier];
      cur_step       <= rd_step[arr_carrier];
      cur_index      <= rd_index[arr_carrier];
      cur_late       <= late[arr_carrier];
      cur_cut        <= cut[arr_carrier];
      drop_detection  <= arr_loss & ahead_active;
      count_detection <= ahead_counting;
      post_request    <= ahead_counting & (ahead_count == 5'd0);
      handover        <= ahead_handover;
      read_pair       <= !arr_phase & (ahead_handover | (rd_mode[arr_carrier] != MODE_NONE));
    end
  end

  assign arr_even = !arr_phase;

  // Re-arm at the even arrival that leaves 30 burst pairs to queue, so that a new seed
  // pair comes after the burst's last pair. The condition is kept ready in a flop per
  // carrier so that a match on that very sample already sees the carrier armed.
  assign rearm_now = arr_even & cur_rearm;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      det_armed[c] = (armed[c] | (arr_valid & arr_even & rearm_ready[c] & (arr_carrier == 5'(c))))
                   & table_enable[c] & cfg_run;
    end
  end

  // A seed written in this very cycle still counts as in time, unless it moves the burst,
  // which is then already handed over at the 31st arrival.
  assign seed_late = !(cur_est_ok | (est_done & !est_moved & svc_active & !svc_stale & (svc_carrier == arr_carrier)));

  assign mark       = cur_cut | (arr_loss & (cur_mode != MODE_NONE));
  assign entry_hold = handover | (cur_step == STEP_HOLD);
  assign entry_last = (!handover & (cur_mode == MODE_TAIL) & (cur_tail == 7'd1)) | mark;
  assign left_long  = cur_len - 12'd1;
  assign left_tail  = cur_tail - 7'd1;

  always_comb begin
    arr_flags[4] = handover;
    arr_flags[3] = entry_hold;
    arr_flags[2] = !handover & (cur_step == STEP_FIRST);
    arr_flags[1] = entry_last;
    if (handover) begin
      arr_flags[0] = mark;
    end else begin
      arr_flags[0] = mark | (cur_late & !entry_hold);
    end
    if (handover) begin
      arr_index = 8'd254;
    end else begin
      arr_index = cur_index;
    end
  end

  assign arr_queue = arr_valid & read_pair;

  always_comb begin
    new_det_count = cur_det_count + 5'd1;
    new_base      = arr_widx - 6'd33 + {5'd0, cur_det_ph};
    new_len       = cur_len;
    new_tail      = cur_tail;
    new_mode      = cur_mode;
    new_step      = cur_step;
    new_index     = cur_index + 8'd1;
    new_late      = cur_late;
    if (handover) begin
      new_step  = STEP_HOLD;
      new_index = 8'd255;
      new_late  = seed_late;
      if (cur_len >= 12'd64) begin
        new_mode = MODE_LONG;
      end else begin
        new_mode = MODE_TAIL;
        new_tail = cur_len[6:0] + 7'd1;
      end
    end else begin
      if (cur_step == STEP_HOLD) begin
        new_step = STEP_FIRST;
      end
      if (cur_step == STEP_FIRST) begin
        new_step = STEP_BODY;
      end
      if (cur_mode == MODE_LONG) begin
        new_len = left_long;
        if (cur_len == 12'd64) begin
          new_mode = MODE_TAIL;
          new_tail = 7'd64;
        end
      end
      if (cur_mode == MODE_TAIL) begin
        new_tail = left_tail;
        if (left_tail == 7'd0) begin
          new_mode = MODE_NONE;
        end
      end
    end
  end

  always_comb begin
    next_mode   = read_pair ? new_mode : cur_mode;
    next_tail   = read_pair ? new_tail : cur_tail;
    next_rearm  = (next_mode == MODE_TAIL) & (next_tail == 7'd31);
  end

  // ESTIMATOR DISPATCH
  // A sweep visits one carrier per cycle and keeps the request with the least time left,
  // which is its countdown in pairs times the carrier's symbol period.
  logic [4:0]  sweep_index;
  logic        sweep_valid;
  logic [4:0]  sweep_carrier;
  logic        sweep_req;
  logic [4:0]  sweep_left;
  logic [10:0] sweep_period;
  logic [15:0] sweep_key;
  logic        best_valid;
  logic [4:0]  best_carrier;
  logic [15:0] best_key;
  logic        take_best;
  logic        next_valid;
  logic [4:0]  next_carrier;
  logic        start_now;
  logic        any_req;

  assign sweep_key = sweep_left * sweep_period;
  assign take_best = sweep_valid & sweep_req & (!best_valid | (sweep_key < best_key));
  assign start_now = next_valid & est_req[next_carrier] & !svc_active & !est_busy;

  always_comb begin
    any_req = 1'b0;
    for (int c = 0; c < 32; c++) begin
      any_req = any_req | est_req[c];
    end
  end

  // SYMBOL QUEUE
  // Entries stay in their slot and an age-ordered list of slot numbers collapses on removal.
  logic [ENTRY_BITS-1:0]  slot_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_used;
  logic                   order_valid   [QUEUE_DEPTH];
  logic [3:0]            order_slot    [QUEUE_DEPTH];
  logic [4:0]            order_carrier [QUEUE_DEPTH];
  logic                  order_head    [QUEUE_DEPTH];   // oldest entry of its carrier
  logic                  order_busy    [QUEUE_DEPTH];   // its carrier has a write-back in flight
  logic [1:0]            order_class   [QUEUE_DEPTH];
  logic                  order_seed    [QUEUE_DEPTH];   // seed entry, never issued
  logic [3:0]            order_age     [QUEUE_DEPTH];   // age ticks, saturating at 8
  logic [4:0]            queue_count;

  logic [3:0]            free_slot;
  logic                  queue_room;
  logic                  queue_push;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic [4:0]            queue_carrier;

  logic                  pick_found;
  logic [3:0]            pick_pos;
  logic [3:0]            pick_slot;
  logic [4:0]            pick_carrier;
  logic [QUEUE_DEPTH-1:0] pick_hot;
  logic [QUEUE_DEPTH-1:0] eligible;
  logic [QUEUE_DEPTH-1:0] winner;
  logic [3:0]            group_any;
  logic [3:0]            group_ahead;
  logic [3:0]            class_found;
  logic [QUEUE_DEPTH-1:0] overdue;
  logic                  overdue_found;
  logic [5:0]            age_count;
  logic                  age_tick;
  logic [QUEUE_DEPTH-1:0] wb_hit;
  logic [QUEUE_DEPTH-1:0] issue_hit;
  logic [QUEUE_DEPTH-1:0] busy_next;
  logic                  append_busy;

  logic [QUEUE_DEPTH-1:0] append_match;
  logic                  append_head;
  logic [1:0]            append_class;
  logic [QUEUE_DEPTH-1:0] next_match;
  logic [QUEUE_DEPTH-1:0] next_head;
  logic                  next_seen;

  logic                  cand_valid;
  logic [3:0]            cand_pos;
  logic [3:0]            cand_slot;
  logic [4:0]            cand_carrier;
  logic [ENTRY_BITS-1:0] cand_entry;
  logic [3:0]            iss_slot;
  logic [3:0]            read_slot;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  cand_seed;
  logic                  cand_last;
  logic                  cand_dead;
  logic                  cand_leaves;
  logic                  seed_leaves;
  logic                  issue_now;
  logic                  remove;
  logic [3:0]            remove_pos;
  logic [3:0]            remove_slot;
  logic [4:0]            remove_carrier;
  logic [2:0]            issue_wait;
  logic [4:0]            append_pos;

  logic [3:0]            seed_pos;
  logic [3:0]            seed_slot;

  // ENTRY STREAM
  // Pairs and seeds join one stream in the order they come. A seed taken in the cycle of
  // a pair goes first, and the pair follows a cycle later from the parking register.
  // Pairs come at most every second cycle and the estimator drops its request in the
  // cycle after an ack, so the parking register is always free again in time.
  logic                  seed_take;
  logic [ENTRY_BITS-1:0] seed_entry;
  logic [ENTRY_BITS-1:0] pair_entry;
  logic                  park_valid;
  logic [ENTRY_BITS-1:0] park_entry;
  logic                  park_clk;
  logic                  stream_valid;
  logic [ENTRY_BITS-1:0] stream_entry;
  logic                  store_room;

  assign seed_take    = est_seed_req & store_room & !dp_clear;
  assign est_seed_ack = seed_take;
  assign seed_entry   = {1'b1, est_seed_carrier, est_seed_st0[63:22], 51'd0};
  assign pair_entry   = {1'b0, pair_carrier, pair_flags, pair_index, pair_samples};
  assign stream_valid = seed_take | park_valid | pair_valid;

  always_comb begin
    if (seed_take) begin
      stream_entry = seed_entry;
    end else if (park_valid) begin
      stream_entry = park_entry;
    end else begin
      stream_entry = pair_entry;
    end
  end

  brx_clk_gate u_park_gate (
    .clk     (clk),
    .en      (seed_take & pair_valid),
    .test_en (scan_en),
    .gclk    (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_entry <= pair_entry;
  end

  // BACKLOG STORE
  // The queue takes the stream only while the store is empty. Once an entry is stored,
  // every later one follows it through the store until the store is empty again, so each
  // carrier keeps its order.
  logic                  store_push;
  logic                  store_empty;
  logic                  store_head_valid;
  logic [ENTRY_BITS-1:0] store_head_entry;
  logic                  store_pop;

  assign queue_room    = queue_count != 5'd16;
  assign store_push    = stream_valid & !(store_empty & queue_room);
  assign store_pop     = store_head_valid & queue_room;
  assign queue_push    = (stream_valid & store_empty & queue_room) | store_pop;
  assign queue_entry   = store_empty ? stream_entry : store_head_entry;
  assign queue_carrier = queue_entry[97:93];

  // Room must cover what can still come once it falls: four pairs popped from the input
  // FIFO that have not left the delay line, one in the parking register, and a seed.
  sym_store #(
    .WIDTH  (ENTRY_BITS),
    .MARGIN (6)
  ) u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_clear   (dp_clear),
    .scan_en    (scan_en),
    .push       (store_push),
    .push_entry (stream_entry),
    .room       (store_room),
    .empty      (store_empty),
    .head_valid (store_head_valid),
    .head_entry (store_head_entry),
    .pop        (store_pop)
  );

  assign q_space = store_room;

  always_comb begin
    free_slot = 4'd0;
    for (int s = QUEUE_DEPTH - 1; s >= 0; s--) begin
      if (!slot_used[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  // ISSUE PICK
  // Each entry keeps its carrier's busy flag, so the pick reads no carrier table. A
  // write-back in this cycle already frees its carrier.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      wb_hit[i]    = wb_valid & (order_carrier[i] == wb_carrier);
      issue_hit[i] = issue_now & (order_carrier[i] == cand_carrier);
      busy_next[i] = (order_busy[i] | issue_hit[i]) & !wb_hit[i];
      eligible[i]  = order_valid[i] & order_head[i] & !order_seed[i] & (!order_busy[i] | wb_hit[i]);
    end
  end

  // An eligible entry that has waited 449 to 512 cycles is overdue, and the oldest overdue
  // entry goes ahead of the class rule. This bounds the wait of a slower entry that a full
  // load of faster ones would pass for as long as the load lasts.
  assign age_tick = age_count == 6'd63;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      overdue[i] = eligible[i] & order_age[i][3];
    end
    overdue_found = |overdue;
  end

  // Otherwise the shortest period class among the eligible entries wins, the oldest among
  // equals.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      class_found[k] = 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        class_found[k] = class_found[k] | (eligible[i] & (order_class[i] == 2'(k)));
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      case (order_class[i])
        2'd0:    winner[i] = eligible[i];
        2'd1:    winner[i] = eligible[i] & !class_found[0];
        2'd2:    winner[i] = eligible[i] & !class_found[0] & !class_found[1];
        default: winner[i] = eligible[i] & !class_found[0] & !class_found[1] & !class_found[2];
      endcase
      if (overdue_found) begin
        winner[i] = overdue[i];
      end
    end
  end

  // The oldest winner is found in groups of four to keep the priority chain short.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |winner[4*g +: 4];
    end
    group_ahead[0] = 1'b0;
    group_ahead[1] = group_any[0];
    group_ahead[2] = group_any[0] | group_any[1];
    group_ahead[3] = group_any[0] | group_any[1] | group_any[2];
    for (int g = 0; g < 4; g++) begin
      pick_hot[4*g]   = winner[4*g] & !group_ahead[g];
      pick_hot[4*g+1] = winner[4*g+1] & !winner[4*g] & !group_ahead[g];
      pick_hot[4*g+2] = winner[4*g+2] & !(|winner[4*g +: 2]) & !group_ahead[g];
      pick_hot[4*g+3] = winner[4*g+3] & !(|winner[4*g +: 3]) & !group_ahead[g];
    end
  end

  always_comb begin
    pick_pos     = 4'd0;
    pick_slot    = 4'd0;
    pick_carrier = 5'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      pick_pos     = pick_pos | ({4{pick_hot[i]}} & 4'(i));
      pick_slot    = pick_slot | ({4{pick_hot[i]}} & order_slot[i]);
      pick_carrier = pick_carrier | ({5{pick_hot[i]}} & order_carrier[i]);
    end
    pick_found = |eligible;
  end

  // OLDEST OF CARRIER
  // A new entry is its carrier's oldest when no entry of the carrier stays. A removed
  // entry is always its carrier's oldest, so the next entry of that carrier behind it
  // takes over.
  assign append_class = rate_class[queue_carrier];
  assign append_busy  = (busy[queue_carrier] | (issue_now & (cand_carrier == queue_carrier)))
                      & !(wb_valid & (wb_carrier == queue_carrier));

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      append_match[i] = order_valid[i] & (order_carrier[i] == queue_carrier) & !(remove & (remove_pos == 4'(i)));
      next_match[i]   = order_valid[i] & (order_carrier[i] == remove_carrier) & (4'(i) > remove_pos);
    end
    append_head = !(|append_match);
  end

  always_comb begin
    next_seen = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      next_head[i] = next_match[i] & !next_seen;
      next_seen    = next_seen | next_match[i];
    end
  end

  // A candidate of a killed carrier is dropped without issue, in any cycle.
  assign cand_entry  = slot_data[cand_slot];
  assign cand_seed   = cand_entry[92];
  assign cand_last   = cand_entry[89];
  assign cand_dead   = kill[cand_carrier] & !cand_seed;
  assign issue_now   = cand_valid & !cand_dead & (issue_wait == 3'd0);
  assign cand_leaves = cand_valid & (cand_dead | (issue_wait == 3'd0));

  // SEED WRITES
  // A seed entry that is its carrier's oldest is written into word 1 of ST0 and ST1 and
  // leaves the queue with the ack. The request is held off while an issue could come in
  // the next cycle, and a seed that leaves drops the candidate, so a seed delays an issue
  // by one cycle at most.
  logic                  seed_found;
  logic [3:0]            seed_found_pos;
  logic [3:0]            seed_found_slot;
  logic [4:0]            seed_found_carrier;

  always_comb begin
    seed_found         = 1'b0;
    seed_found_pos     = 4'd0;
    seed_found_slot    = 4'd0;
    seed_found_carrier = 5'd0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (order_valid[i] & order_head[i] & order_seed[i]) begin
        seed_found         = 1'b1;
        seed_found_pos     = 4'(i);
        seed_found_slot    = order_slot[i];
        seed_found_carrier = order_carrier[i];
      end
    end
  end

  assign seed_st0 = {read_entry[92:51], 22'd0};
  assign seed_st1 = 64'd0;

  // A killed candidate that leaves in the cycle of a seed ack goes first. The seed entry
  // stays and is written again later, which does no harm because the entries of its
  // carrier behind it cannot issue before it leaves.
  assign seed_leaves    = seed_ack & !cand_leaves;
  assign remove         = cand_leaves | seed_leaves;
  assign remove_pos     = cand_leaves ? cand_pos : seed_pos;
  assign remove_slot    = cand_leaves ? cand_slot : seed_slot;
  assign remove_carrier = cand_leaves ? cand_carrier : seed_carrier;

  // The issued entry is read from its slot in the cycle after issue. The slot is freed at
  // issue but cannot be refilled before the end of that cycle. A seed write uses the same
  // read, because a seed request never comes in the cycle after an issue.
  assign read_slot   = iss_valid ? iss_slot : seed_slot;
  assign read_entry  = slot_data[read_slot];
  assign iss_carrier = read_entry[97:93];
  assign iss_flags   = read_entry[92:88];
  assign iss_index   = read_entry[87:80];
  assign iss_samples = read_entry[79:0];

  always_comb begin
    if (remove) begin
      append_pos = queue_count - 5'd1;
    end else begin
      append_pos = queue_count;
    end
  end

  // CLOCK ENABLE
  always_comb begin
    gate_en = dp_clear | arr_valid | pair_valid | det_valid | wb_valid | est_done;
    gate_en = gate_en | any_req | svc_active | est_start | ev_late_seed;
    gate_en = gate_en | (queue_count != 5'd0) | cand_valid;
    gate_en = gate_en | (issue_wait != 3'd0) | iss_valid;
    gate_en = gate_en | est_seed_req | park_valid | !store_empty;
  end

  // GATED CARRIER STATE
  // The wider fields take one shared next value, from the arrival or the detection, and
  // each carrier's clock gate decides which carrier loads it. That replaces a hold
  // multiplexer on each of their flops.
  logic [4:0]  arr_count;
  logic [11:0] arr_len;

  assign arr_count = count_detection ? new_det_count : cur_det_count;
  assign arr_len   = read_pair ? new_len : cur_len;

  for (genvar c = 0; c < 32; c++) begin : g_carrier
    logic        arr_hit;
    logic        det_hit;
    logic        track_clk;
    logic        read_clk;
    logic        base_clk;
    logic [4:0]  count_q;
    logic        phase_q;
    logic [11:0] len_q;
    logic [6:0]  tail_q;
    logic [1:0]  step_q;
    logic [7:0]  index_q;
    logic [5:0]  base_q;
    logic [1:0]  class_q;

    assign arr_hit = arr_valid & !dp_clear & (arr_carrier == 5'(c));
    assign det_hit = det_valid & !dp_clear & (det_carrier == 5'(c));

    brx_clk_gate u_track_gate (
      .clk     (clk),
      .en      (det_hit | (arr_hit & (count_detection | read_pair))),
      .test_en (scan_en),
      .gclk    (track_clk)
    );

    brx_clk_gate u_read_gate (
      .clk     (clk),
      .en      (arr_hit & read_pair),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    brx_clk_gate u_base_gate (
      .clk     (clk),
      .en      (arr_hit & post_request),
      .test_en (scan_en),
      .gclk    (base_clk)
    );

    // a detection on the carrier wins over its own arrival in the same cycle
    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
        phase_q <= 1'b0;
        len_q   <= '0;
      end else if (det_hit) begin
        count_q <= '0;
        phase_q <= det_phase;
        len_q   <= det_length;
      end else begin
        count_q <= arr_count;
        phase_q <= cur_det_ph;
        len_q   <= arr_len;
      end
    end

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        class_q <= '0;
      end else if (det_hit) begin
        class_q <= det_class;
      end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q  <= '0;
        step_q  <= STEP_HOLD;
        index_q <= '0;
      end else begin
        tail_q  <= new_tail;
        step_q  <= new_step;
        index_q <= new_index;
      end
    end

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= new_base;
      end
    end

    assign det_count[c] = count_q;
    assign det_ph[c]    = phase_q;
    assign len_left[c]  = len_q;
    assign tail_left[c] = tail_q;
    assign rd_step[c]   = step_q;
    assign rd_index[c]  = index_q;
    assign base_word[c] = base_q;
    assign rate_class[c] = class_q;
  end

  // CARRIER STATE UPDATE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        armed[c]      <= 1'b1;
        det_active[c] <= 1'b0;
        est_req[c]    <= 1'b0;
        est_ok[c]     <= 1'b0;
        moved[c]      <= 1'b0;
        rd_mode[c]    <= MODE_NONE;
        late[c]       <= 1'b0;
        cut[c]        <= 1'b0;
        kill[c]       <= 1'b0;
        busy[c]       <= 1'b0;
        rearm_ready[c] <= 1'b0;
      end
    end else if (dp_clear) begin
      for (int c = 0; c < 32; c++) begin
        armed[c]      <= 1'b1;
        det_active[c] <= 1'b0;
        est_req[c]    <= 1'b0;
        est_ok[c]     <= 1'b0;
        moved[c]      <= 1'b0;
        rd_mode[c]    <= MODE_NONE;
        late[c]       <= 1'b0;
        cut[c]        <= 1'b0;
        kill[c]       <= 1'b0;
        busy[c]       <= 1'b0;
        rearm_ready[c] <= 1'b0;
      end
    end else begin
      // arrival of a sample
      if (arr_valid) begin
        rearm_ready[arr_carrier] <= next_rearm;
        if (drop_detection | rearm_now) begin
          armed[arr_carrier] <= 1'b1;
        end
        if (drop_detection | handover) begin
          det_active[arr_carrier] <= 1'b0;
          est_req[arr_carrier]    <= 1'b0;
        end
        if (post_request) begin
          est_req[arr_carrier] <= 1'b1;
        end
        if (read_pair) begin
          rd_mode[arr_carrier] <= new_mode;
          late[arr_carrier]    <= new_late;
          cut[arr_carrier]       <= 1'b0;
        end else if (arr_loss & (cur_mode != MODE_NONE)) begin
          cut[arr_carrier] <= 1'b1;
        end
      end

      // detection
      if (det_valid) begin
        armed[det_carrier]      <= 1'b0;
        det_active[det_carrier] <= 1'b1;
        rearm_ready[det_carrier] <= 1'b0;
        est_req[det_carrier]    <= 1'b0;
        est_ok[det_carrier]     <= 1'b0;
        moved[det_carrier]      <= 1'b0;
      end

      // estimator
      if (start_now) begin
        est_req[next_carrier] <= 1'b0;
      end
      if (est_done & svc_active & !svc_stale) begin
        est_ok[svc_carrier] <= 1'b1;
        moved[svc_carrier]  <= est_moved;
      end

      // An issued last entry closes its burst, so the carrier's entries up to the next
      // seed are dropped. This covers a burst cut short by a pairing loss.
      if (issue_now) begin
        busy[cand_carrier] <= 1'b1;
      end
      if (issue_now & cand_last) begin
        kill[cand_carrier] <= 1'b1;
      end else if (issue_now & cand_seed) begin
        kill[cand_carrier] <= 1'b0;
      end
      if (wb_valid) begin
        busy[wb_carrier] <= 1'b0;
      end
      if (wb_valid & wb_kill) begin
        kill[wb_carrier] <= 1'b1;
      end
    end
  end

  // ESTIMATOR SERVICE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index   <= '0;
      sweep_valid   <= 1'b0;
      sweep_carrier <= '0;
      sweep_req     <= 1'b0;
      sweep_left    <= '0;
      sweep_period  <= '0;
      best_valid    <= 1'b0;
      best_carrier  <= '0;
      best_key      <= '0;
      next_valid    <= 1'b0;
      next_carrier  <= '0;
      svc_active    <= 1'b0;
      svc_carrier   <= '0;
      svc_stale     <= 1'b0;
      est_start     <= 1'b0;
      est_carrier   <= '0;
      est_phase     <= 1'b0;
      est_base      <= '0;
      ev_late_seed  <= 1'b0;
    end else if (dp_clear) begin
      sweep_index  <= '0;
      sweep_valid  <= 1'b0;
      best_valid   <= 1'b0;
      next_valid   <= 1'b0;
      svc_active   <= 1'b0;
      svc_stale    <= 1'b0;
      est_start    <= 1'b0;
      ev_late_seed <= 1'b0;
    end else begin
      ev_late_seed <= arr_valid & handover & seed_late;

      // sweep over the carriers
      if (start_now) begin
        sweep_index <= '0;
        sweep_valid <= 1'b0;
        best_valid  <= 1'b0;
      end else begin
        sweep_index   <= sweep_index + 5'd1;
        sweep_valid   <= 1'b1;
        sweep_carrier <= sweep_index;
        sweep_req     <= est_req[sweep_index];
        sweep_left    <= 5'd31 - det_count[sweep_index];
        sweep_period  <= table_period[sweep_index];
        if (sweep_valid & (sweep_carrier == 5'd31)) begin
          next_valid   <= best_valid | take_best;
          next_carrier <= take_best ? sweep_carrier : best_carrier;
          best_valid   <= 1'b0;
        end else if (take_best) begin
          best_valid   <= 1'b1;
          best_carrier <= sweep_carrier;
          best_key     <= sweep_key;
        end
      end

      // start and completion
      // A new detection on the carrier in service makes its running estimate useless.
      est_start <= start_now;
      if (start_now) begin
        next_valid  <= 1'b0;
        svc_active  <= 1'b1;
        svc_carrier <= next_carrier;
        svc_stale   <= det_valid & (det_carrier == next_carrier);
        est_carrier <= next_carrier;
        est_phase   <= det_ph[next_carrier];
        est_base    <= base_word[next_carrier];
      end else begin
        if (est_done) begin
          svc_active <= 1'b0;
        end
        if (det_valid & svc_active & (det_carrier == svc_carrier)) begin
          svc_stale <= 1'b1;
        end
      end
    end
  end

  // QUEUE SLOTS
  // Each slot has its own clock gate in place of a load multiplexer on each of its flops.
  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] data;

    brx_clk_gate u_slot_gate (
      .clk     (clk),
      .en      (queue_push & (free_slot == 4'(s))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= queue_entry;
    end

    assign slot_data[s] = data;
  end

  // QUEUE ORDER AND ISSUE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used    <= '0;
      queue_count  <= '0;
      park_valid   <= 1'b0;
      cand_valid   <= 1'b0;
      cand_pos     <= '0;
      cand_slot    <= '0;
      cand_carrier <= '0;
      seed_req     <= 1'b0;
      seed_pos     <= '0;
      seed_slot    <= '0;
      seed_carrier <= '0;
      issue_wait   <= '0;
      iss_valid    <= 1'b0;
      iss_slot     <= '0;
      age_count    <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        order_age[i]     <= '0;
        order_valid[i]   <= 1'b0;
        order_slot[i]    <= '0;
        order_carrier[i] <= '0;
        order_head[i]    <= 1'b0;
        order_busy[i]    <= 1'b0;
        order_class[i]   <= '0;
        order_seed[i]    <= 1'b0;
      end
    end else if (dp_clear) begin
      slot_used   <= '0;
      queue_count <= '0;
      park_valid  <= 1'b0;
      cand_valid  <= 1'b0;
      seed_req    <= 1'b0;
      issue_wait  <= '0;
      iss_valid   <= 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        order_valid[i] <= 1'b0;
        order_busy[i]  <= 1'b0;
      end
    end else begin
      park_valid <= seed_take & pair_valid;
      age_count  <= age_count + 6'd1;

      // slot bookkeeping
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (queue_push & (free_slot == 4'(s))) begin
          slot_used[s] <= 1'b1;
        end else if (remove & (remove_slot == 4'(s))) begin
          slot_used[s] <= 1'b0;
        end
      end

      // age order: collapse above a removed entry, append the new one at the end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        order_busy[i] <= busy_next[i];
        if (age_tick & !order_age[i][3]) begin
          order_age[i] <= order_age[i] + 4'd1;
        end
        if (remove & (4'(i) >= remove_pos)) begin
          if (i < QUEUE_DEPTH - 1) begin
            order_age[i]     <= (age_tick & !order_age[i+1][3]) ? order_age[i+1] + 4'd1 : order_age[i+1];
            order_valid[i]   <= order_valid[i+1];
            order_slot[i]    <= order_slot[i+1];
            order_carrier[i] <= order_carrier[i+1];
            order_head[i]    <= order_head[i+1] | next_head[i+1];
            order_busy[i]    <= busy_next[i+1];
            order_class[i]   <= order_class[i+1];
            order_seed[i]    <= order_seed[i+1];
          end else begin
            order_valid[i] <= 1'b0;
          end
        end
        if (queue_push & (append_pos == 5'(i))) begin
          order_valid[i]   <= 1'b1;
          order_age[i]     <= '0;
          order_slot[i]    <= free_slot;
          order_carrier[i] <= queue_carrier;
          order_head[i]    <= append_head;
          order_busy[i]    <= append_busy;
          order_class[i]   <= append_class;
          order_seed[i]    <= queue_entry[98];
        end
      end
      if (queue_push & !remove) begin
        queue_count <= queue_count + 5'd1;
      end else if (remove & !queue_push) begin
        queue_count <= queue_count - 5'd1;
      end

      // The candidate is chosen a cycle ahead and dropped after any removal, since the
      // positions behind a removed entry move down.
      cand_valid   <= pick_found & !remove;
      cand_pos     <= pick_pos;
      cand_slot    <= pick_slot;
      cand_carrier <= pick_carrier;

      // The seed request waits while an issue could come in the next cycle.
      seed_req     <= seed_found & !remove & (!pick_found | (issue_wait > 3'd1));
      seed_pos     <= seed_found_pos;
      seed_slot    <= seed_found_slot;
      seed_carrier <= seed_found_carrier;

      // one issue every six cycles at most
      if (issue_now) begin
        issue_wait <= 3'd5;
      end else if (issue_wait != 3'd0) begin
        issue_wait <= issue_wait - 3'd1;
      end
      iss_valid <= issue_now;
      if (issue_now) begin
        iss_slot <= cand_slot;
      end
    end
  end

endmodule
