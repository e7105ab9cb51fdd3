  // CASE FILES
  logic [39:0] regs_mem [0:REG_MAX-1];
  logic [23:0] exp_mem [0:EXP_MAX-1];
  logic [31:0] index_mem [0:34];
  string case_name = "";
  int smp_lines = 0;
  int exp_lines = 0;
  int window_ns = 0;
  int exp_start [32];
  int exp_count [32];
  int exp_errors = 0;               // records that the model itself flags
  int outcomes = 1;                 // expected bursts in a row that are outcomes of one burst
  bit per_record = 1'b0;            // a record may come from any outcome of its burst

  // index.hex lines 0 to 31 give each carrier's records in exp.hex, 32 the offered
  // window, 33 the smp.hex lines and, for a case with outcomes, 34 their count with
  // per_record in bit 16.

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    ok = 1'b0;
    folder = {case_root, "/", name};
    foreach (index_mem[i])
      index_mem[i] = 'x;
    index_mem[34] = '0;
    if (!file_exists({folder, "/regs.hex"}) || !file_exists({folder, "/smp.hex"}) ||
        !file_exists({folder, "/exp.hex"}) || !file_exists({folder, "/index.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "/index.hex"}, index_mem);
    $readmemh({folder, "/regs.hex"}, regs_mem);
    $readmemh({folder, "/exp.hex"}, exp_mem);
    $readmemh({folder, "/smp.hex"}, smp_mem);
    case_name = name;
    window_ns = index_mem[32];
    smp_lines = index_mem[33];
    outcomes = index_mem[34][15:0] == 0 ? 1 : index_mem[34][15:0];
    per_record = index_mem[34][16];
    if (smp_lines <= 0 || smp_lines >= SMP_MAX || smp_mem[smp_lines] !== 28'hFFFFFFF) begin
      fail($sformatf("case %s: smp.hex does not end at line %0d given by index.hex", name, smp_lines));
      return;
    end
    exp_lines = 0;
    exp_errors = 0;
    for (int c = 0; c < 32; c++) begin
      exp_start[c] = index_mem[c][31:16];
      exp_count[c] = index_mem[c][15:0];
      if (exp_count[c] > 0 && exp_start[c] + exp_count[c] > exp_lines)
        exp_lines = exp_start[c] + exp_count[c];
      for (int k = 0; k < exp_count[c]; k++) begin
        if (exp_mem[exp_start[c] + k][23:19] != c)
          fail($sformatf("case %s: exp.hex record %0d is not of carrier %0d", name, exp_start[c] + k, c));
        if (exp_mem[exp_start[c] + k][16])
          exp_errors++;
      end
    end
    build_bursts();
    latency_reset();
    note($sformatf("case %s: %0d sample cycles, %0d records, window %0d ns", name, smp_lines, exp_lines,
                   window_ns));
    ok = 1'b1;
  endtask

  // REGISTER SHADOW
  logic [31:0] ctrl_shadow = '0;
  logic [61:0] uw_shadow = '0;
  logic [5:0] thresh_shadow = 6'd4;
  logic [23:0] carrier_shadow [32];

  task automatic shadow_reset();
    ctrl_shadow = '0;
    uw_shadow = '0;
    thresh_shadow = 6'd4;
    foreach (carrier_shadow[c])
      carrier_shadow[c] = '0;
  endtask

  task automatic shadow_write(input logic [6:0] address, input logic [31:0] data);
    case (address)
      CTRL: ctrl_shadow = data & 32'h3;
      UW_LO: uw_shadow[31:0] = data;
      UW_HI: uw_shadow[61:32] = data[29:0];
      UW_THRESH: thresh_shadow = data[5:0];
      default:
        if (address >= CARRIER)
          carrier_shadow[address - CARRIER] = data[23:0];
    endcase
  endtask

  task automatic apply_regs();
    int line;
    line = 0;
    while (line < REG_MAX && regs_mem[line] !== 40'hFF_FFFF_FFFF) begin
      if (regs_mem[line][39] !== 1'b1)
        fail($sformatf("case %s: regs.hex line %0d is not a write", case_name, line));
      spi_write(regs_mem[line][38:32], regs_mem[line][31:0]);
      shadow_write(regs_mem[line][38:32], regs_mem[line][31:0]);
      line++;
    end
    if (line == REG_MAX)
      fail($sformatf("case %s: regs.hex has no end line", case_name));
  endtask

  // EXPECTED BURSTS
  int burst_first [32][$];          // exp.hex offset of each burst's first record
  int burst_length [32][$];
  bit burst_allowed [32][$];        // may be delivered in the current phase
  bit burst_required [32][$];       // must be delivered whole by the end
  bit burst_delivered [32][$];

  task automatic build_bursts();
    for (int c = 0; c < 32; c++) begin
      burst_first[c].delete();
      burst_length[c].delete();
      burst_allowed[c].delete();
      burst_required[c].delete();
      burst_delivered[c].delete();
      for (int k = 0; k < exp_count[c]; k++) begin
        if (k == 0 || exp_mem[exp_start[c] + k][18]) begin
          burst_first[c].push_back(exp_start[c] + k);
          burst_length[c].push_back(0);
          burst_allowed[c].push_back(1'b1);
          burst_required[c].push_back(1'b0);
          burst_delivered[c].push_back(1'b0);
        end
        burst_length[c][burst_length[c].size() - 1]++;
      end
    end
  endtask

  // SCOREBOARD
  // Strict: every carrier's records equal exp.hex in order. Tolerant: each
  // delivered burst equals some expected burst of its carrier, later than the
  // one matched before, and records flagged err are matched on carrier, flags
  // and index only. Where exp.hex lists the outcomes of each burst in a row, a
  // delivered burst equals one outcome of the next burst, or with per_record each
  // of its records equals that record of one outcome.
  bit sb_strict = 1'b1;
  bit sb_shape = 1'b0;              // structure only, for streams without a model
  int exp_position [32];
  int matched = 0;
  bit rx_open [32];
  bit rx_late [32];                 // every record of the open burst has err
  logic [7:0] rx_next_index [32];
  int rx_position [32];
  int rx_group [32];                // the burst whose outcomes are candidates
  int next_burst [32];
  int candidates [32][$];

  task automatic sb_start(input bit strict);
    sb_strict = strict;
    sb_shape = 1'b0;
    matched = 0;
    for (int c = 0; c < 32; c++) begin
      exp_position[c] = 0;
      rx_open[c] = 1'b0;
      rx_position[c] = 0;
      next_burst[c] = 0;
      candidates[c].delete();
    end
  endtask

  function automatic bit record_fits(input int c, input int burst, input int position,
                                     input logic [23:0] record);
    logic [23:0] expected;
    if (position >= burst_length[c][burst])
      return 1'b0;
    expected = exp_mem[burst_first[c][burst] + position];
    if (record[16] && !expected[16])
      return record[23:18] == expected[23:18] && record[7:0] == expected[7:0];
    return record === expected;
  endfunction

  function automatic void close_burst(input int c, input bit whole);
    if (outcomes > 1)
      next_burst[c] = (rx_group[c] + 1) * outcomes;
    if (candidates[c].size() > 0) begin
      if (outcomes == 1)
        next_burst[c] = candidates[c][0] + 1;
      if (whole)
        burst_delivered[c][candidates[c][0]] = 1'b1;
    end
    candidates[c].delete();
    rx_open[c] = 1'b0;
  endfunction

  function automatic void take_record(input logic [23:0] record);
    int c;
    bit first;
    bit last;
    bit error_flag;
    int keep [$];
    c = record[23:19];
    first = record[18];
    last = record[17];
    error_flag = record[16];
    rx_records++;
    rx_total++;
    if (last)
      rx_bursts++;
    if (rx_quiet)
      fail($sformatf("record %06h while the soft-bit port must stay idle", record));

    // burst structure
    if (first) begin
      if (rx_open[c])
        fail($sformatf("carrier %0d: first record before the previous burst's last", c));
      if (record[7:0] != 8'd0)
        fail($sformatf("carrier %0d: first record has index %0d", c, record[7:0]));
      rx_open[c] = 1'b1;
      rx_late[c] = error_flag && !last;
      rx_position[c] = 0;
      rx_group[c] = next_burst[c] / outcomes;
      candidates[c].delete();
      if (!sb_strict)
        for (int b = next_burst[c]; b < burst_first[c].size(); b++)
          if (burst_allowed[c][b] && (outcomes == 1 || b / outcomes == next_burst[c] / outcomes))
            candidates[c].push_back(b);
    end else if (!rx_open[c]) begin
      // A pairing loss in the pre-roll ends the burst on a pre-roll record.
      if (!(last && error_flag && record[7:1] == 7'h7F))
        fail($sformatf("carrier %0d: record %06h outside a burst", c, record));
    end else if (record[7:0] != rx_next_index[c]) begin
      fail($sformatf("carrier %0d: index %0d after %0d", c, record[7:0], rx_next_index[c] - 8'd1));
    end
    rx_next_index[c] = record[7:0] + 8'd1;
    if (error_flag && !last && !rx_late[c])
      fail($sformatf("carrier %0d: record with err but without last", c));
    if (!error_flag && rx_late[c])
      fail($sformatf("carrier %0d: record without err in a burst whose seed came late", c));

    // comparison
    if (sb_shape) begin
      shape_take(c, first, last, error_flag);
    end else if (sb_strict) begin
      if (latency_check && exp_position[c] < exp_count[c])
        check_latency(exp_start[c] + exp_position[c]);
      if (exp_position[c] >= exp_count[c])
        fail($sformatf("carrier %0d: record %06h beyond the %0d expected", c, record, exp_count[c]));
      else if (record !== exp_mem[exp_start[c] + exp_position[c]])
        fail($sformatf("carrier %0d record %0d: got %06h, expected %06h", c, exp_position[c], record,
                       exp_mem[exp_start[c] + exp_position[c]]));
      else
        matched++;
      exp_position[c]++;
      if (last)
        rx_open[c] = 1'b0;
    end else if (rx_open[c]) begin
      foreach (candidates[c][i])
        if (record_fits(c, candidates[c][i], rx_position[c], record))
          keep.push_back(candidates[c][i]);
      if (per_record && keep.size() > 0)
        keep = candidates[c];
      if (keep.size() == 0 && (first || candidates[c].size() > 0))
        fail($sformatf("carrier %0d: record %06h at position %0d of its burst matches no expected burst",
                       c, record, rx_position[c]));
      if (keep.size() > 0 && !(error_flag && !exp_mem[burst_first[c][keep[0]] + rx_position[c]][16]))
        matched++;
      candidates[c] = keep;
      rx_position[c]++;
      if (last)
        close_burst(c, !error_flag);
    end
  endfunction

  // A reset ends every open burst and any half-received record.
  function automatic void sb_cut();
    for (int c = 0; c < 32; c++)
      if (rx_open[c]) begin
        if (!sb_strict)
          close_burst(c, 1'b0);
        rx_open[c] = 1'b0;
      end
    rx_second = 1'b0;
  endfunction

  task automatic sb_final(input string what);
    int missing;
    missing = 0;
    for (int c = 0; c < 32; c++) begin
      if (rx_open[c])
        fail($sformatf("%s: carrier %0d's last burst has no last record", what, c));
      if (sb_strict && exp_position[c] < exp_count[c]) begin
        fail($sformatf("%s: carrier %0d delivered %0d of %0d records", what, c, exp_position[c],
                       exp_count[c]));
        missing += exp_count[c] - exp_position[c];
      end
      if (!sb_strict)
        foreach (burst_required[c][b])
          if (burst_required[c][b] && !burst_delivered[c][b])
            fail($sformatf("%s: carrier %0d burst %0d was not delivered whole", what, c, b));
      if (!sb_strict && outcomes > 1)
        for (int g = 0; g < burst_first[c].size() / outcomes; g++) begin
          bit whole;
          whole = 1'b0;
          for (int k = 0; k < outcomes; k++)
            whole |= burst_delivered[c][g * outcomes + k];
          if (!whole)
            fail($sformatf("%s: carrier %0d burst %0d was not delivered whole as one of its outcomes", what, c,
                           g));
        end
    end
    note($sformatf("%s: %0d records matched, %0d missing", what, matched, missing));
  endtask

  function automatic bit sb_complete();
    for (int c = 0; c < 32; c++)
      if (exp_position[c] < exp_count[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait for the last records after the stream has ended: until every expected
  // record is in (strict), or until the port has been quiet for 20 us.
  task automatic drain(input real limit_ns);
    real start_ns;
    int seen;
    start_ns = $realtime;
    seen = rx_total;
    forever begin
      #2000;
      if (sb_strict && sb_complete() && !rx_second) begin
        #500;
        break;
      end
      if (rx_total != seen) begin
        seen = rx_total;
        start_ns = $realtime;
      end else if ($realtime - start_ns > limit_ns) begin
        break;
      end
    end
  endtask

  // RECORD LATENCY
  // Within the traffic statement a record leaves the east port at most 11,400 clk_core
  // cycles after the port word that queues its pair, the carrier's even sample 64 pairs
  // after the pair's own. The bench takes that word from the burst timeline: record i of a
  // burst detected at pair n_end comes from pair n_end - 31 + d + i, where d is 1 when the
  // estimate moves the burst. Latency runs from the rising smp_clk edge that carries the
  // word's first half to the falling sb_clk edge that takes the record's second beat.
  localparam int LATENCY_CYCLES = 11400;
  int queue_line [];                // per exp.hex record, the smp.hex line that queues its pair
  real line_sent_ns [];             // per smp.hex line, the rise of the cycle that carried it
  int latency_records = 0;
  int latency_late = 0;
  int latency_cases = 0;
  real latency_least_ns [32];
  real latency_most_ns [32];
  int latency_most_record [32];

  function automatic void latency_reset();
    queue_line = new[exp_lines];
    foreach (queue_line[i])
      queue_line[i] = -1;
    line_sent_ns = new[smp_lines];
    foreach (line_sent_ns[i])
      line_sent_ns[i] = -1.0;
    latency_records = 0;
    latency_late = 0;
    foreach (latency_most_ns[c]) begin
      latency_least_ns[c] = 1.0e12;
      latency_most_ns[c] = -1.0;
      latency_most_record[c] = -1;
    end
  endfunction

  function automatic void find_queue_lines();
    int bursts;
    int pair;
    int record;
    reference_detect(0, smp_lines);
    for (int c = 0; c < 32; c++) begin
      bursts = burst_first[c].size();
      if (det_pair[c].size() != bursts) begin
        fail($sformatf("case %s: carrier %0d has %0d detections by the reference detector and %0d bursts in exp.hex, so its records have no deadline",
                       case_name, c, det_pair[c].size(), bursts));
        continue;
      end
      for (int b = 0; b < bursts; b++)
        for (int i = 0; i < burst_length[c][b]; i++) begin
          record = burst_first[c][b] + i;
          pair = det_pair[c][b] + 33 + det_moved[c][b] + i;
          if (exp_mem[record][7:0] != i[7:0])
            fail($sformatf("case %s: exp.hex record %0d has index %0d, the burst timeline gives %0d", case_name,
                           record, exp_mem[record][7:0], i[7:0]));
          else if (!even_line.exists((c << 24) + pair))
            fail($sformatf("case %s: carrier %0d sends no pair %0d to queue exp.hex record %0d", case_name, c,
                           pair, record));
          else
            queue_line[record] = even_line[(c << 24) + pair];
        end
    end
  endfunction

  function automatic void check_latency(input int record);
    int c;
    int line;
    real latency_ns;
    c = exp_mem[record][23:19];
    line = queue_line[record];
    if (line < 0) begin
      fail($sformatf("carrier %0d: exp.hex record %0d has no deadline", c, record));
      return;
    end
    if (line_sent_ns[line] < 0.0) begin
      fail($sformatf("carrier %0d: exp.hex record %0d came before smp.hex line %0d, which queues its pair", c,
                     record, line));
      return;
    end
    latency_ns = $realtime - line_sent_ns[line];
    latency_records++;
    if (latency_ns < latency_least_ns[c])
      latency_least_ns[c] = latency_ns;
    if (latency_ns > latency_most_ns[c]) begin
      latency_most_ns[c] = latency_ns;
      latency_most_record[c] = record;
    end
    if (latency_ns > LATENCY_CYCLES * period_ns) begin
      latency_late++;
      fail($sformatf("carrier %0d record %0d (index %0d): %0.3f us after smp.hex line %0d, which queues its pair, bound %0.3f us",
                     c, record - exp_start[c], exp_mem[record][7:0], latency_ns / 1000.0, line,
                     LATENCY_CYCLES * period_ns / 1000.0));
    end
  endfunction

  // The range of latencies of each symbol period, and the bound's verdict.
  function automatic void latency_summary(input string what);
    int longest [int];              // carrier of the longest latency, by symbol period
    real least [int];
    int period;
    int c;
    latency_cases++;
    for (int k = 0; k < 32; k++)
      if (latency_most_record[k] >= 0) begin
        period = carrier_shadow[k][23:13];
        if (!longest.exists(period) || latency_most_ns[k] > latency_most_ns[longest[period]])
          longest[period] = k;
        if (!least.exists(period) || latency_least_ns[k] < least[period])
          least[period] = latency_least_ns[k];
      end
    foreach (longest[key]) begin
      c = longest[key];
      note($sformatf("%s: period %0d, record latency %0.3f to %0.3f us (%0.0f cycles at most), longest on carrier %0d record %0d",
                     what, key, least[key] / 1000.0, latency_most_ns[c] / 1000.0, latency_most_ns[c] / period_ns, c,
                     latency_most_record[c] - exp_start[c]));
    end
    note($sformatf("%s: %0d of %0d records timed, %0d later than %0d cycles (%0.3f us) after the word that queues their pair",
                   what, latency_records, exp_lines, latency_late, LATENCY_CYCLES, LATENCY_CYCLES * period_ns / 1000.0));
    if (latency_records != exp_lines)
      fail($sformatf("%s: %0d of %0d records timed against the latency bound", what, latency_records, exp_lines));
  endfunction

  // REFERENCE UNIQUE-WORD DETECTOR
  // Runs the specification's detector over the stimulus to find where each
  // unique word lies, starting from reset state at a given line.
  int det_line [32][$];             // line of the detecting sample
  int det_uw_line [32][$];          // line of the even sample of unique-word symbol 0
  int det_pair [32][$];             // pair of the detecting sample
  bit det_moved [32][$];            // the estimate moves the burst one pair later
  int even_line [int];              // line of each pair's even sample, at carrier << 24 + pair
  logic [15:0] det_samples [32][128][2];

  // Magnitude of one unique-word correlation, as the estimator's CORDIC gives it.
  function automatic longint uw_magnitude(input logic [15:0] samples [32]);
    longint sum_i;
    longint sum_q;
    longint x;
    longint y;
    longint d_i;
    longint d_q;
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    logic [1:0] dibit;
    sum_i = 0;
    sum_q = 0;
    for (int k = 1; k < 32; k++) begin
      a_i = $signed(samples[k][15:8]);
      a_q = $signed(samples[k][7:0]);
      b_i = $signed(samples[k - 1][15:8]);
      b_q = $signed(samples[k - 1][7:0]);
      d_i = a_i * b_i + a_q * b_q;
      d_q = a_q * b_i - a_i * b_q;
      dibit = uw_shadow[2 * (31 - k) +: 2];
      b_i = dibit[0] ? -1 : 1;
      b_q = dibit[1] ? -1 : 1;
      sum_i += d_i * b_i + d_q * b_q;
      sum_q += d_q * b_i - d_i * b_q;
    end
    x = sum_i >>> 4;
    y = sum_q >>> 4;
    if (x < 0) begin
      x = -x;
      y = -y;
    end
    for (int i = 0; i < 14; i++) begin
      longint next_x;
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
      end
      x = next_x;
    end
    return x;
  endfunction

  // The timing part of the estimate, for a detection at phase p whose estimate reads
  // pairs base to base + 32.
  function automatic bit seed_moves(input int c, input int p, input int base);
    logic [15:0] z [32];
    logic [15:0] early [32];
    logic [15:0] late [32];
    longint mag_p;
    longint mag_e;
    longint mag_l;
    longint num;
    longint den;
    longint q;
    longint t;
    for (int k = 0; k < 32; k++) begin
      z[k] = p == 0 ? det_samples[c][(base + 1 + k) % 128][0] : det_samples[c][(base + k) % 128][1];
      early[k] = det_samples[c][(base + k) % 128][1 - p];
      late[k] = det_samples[c][(base + 1 + k) % 128][1 - p];
    end
    mag_p = uw_magnitude(z);
    mag_e = uw_magnitude(early);
    mag_l = uw_magnitude(late);
    num = mag_l - mag_e;
    den = mag_p - (mag_e < mag_l ? mag_e : mag_l);
    t = 0;
    if (den > 0) begin
      q = ((num < 0 ? -num : num) << 7) / den;
      if (q > 255)
        q = 255;
      if (q > 128)
        q = 128 + ((q - 128) >>> 1);
      t = num < 0 ? -q : q;
    end
    return 256 * p + t >= 384;
  endfunction

  function automatic void reference_detect(input int first, input int last);
    logic [61:0] history [64];
    logic signed [7:0] prev_i [64];
    logic signed [7:0] prev_q [64];
    int count [64];
    bit stale [64];
    int pairs [32];
    bit armed [32];
    int rearm [32];
    int pending [32];                 // detecting pair whose estimate is still to come
    int pending_phase [32];
    logic [27:0] word;
    logic signed [7:0] x_i;
    logic signed [7:0] x_q;
    int re;
    int im;
    int c;
    int p;
    int slot;
    int n;
    int length;
    logic [61:0] updated;
    for (int i = 0; i < 64; i++) begin
      stale[i] = 1'b1;
      history[i] = '0;
      count[i] = 0;
    end
    for (int k = 0; k < 32; k++) begin
      pairs[k] = 0;
      armed[k] = 1'b1;
      rearm[k] = -1;
      pending[k] = -1;
      det_line[k].delete();
      det_uw_line[k].delete();
      det_pair[k].delete();
      det_moved[k].delete();
    end
    even_line.delete();
    for (int line = first; line < last; line++) begin
      word = smp_mem[line];
      if (!word[24])
        continue;
      c = word[7:3];
      p = word[1];
      slot = 2 * c + p;
      n = pairs[c];
      x_i = word[23:16];
      x_q = word[15:8];
      det_samples[c][n % 128][p] = word[23:8];
      if (p == 0)
        even_line[(c << 24) + n] = line;

      // estimate at the first even arrival after the detection
      if (p == 0 && pending[c] >= 0 && n == pending[c] + 1) begin
        if (seed_moves(c, pending_phase[c], pending[c] - 32 + pending_phase[c])) begin
          det_moved[c][det_moved[c].size() - 1] = 1'b1;
          rearm[c]++;
        end
        pending[c] = -1;
      end

      if (!armed[c] && n >= rearm[c])
        armed[c] = 1'b1;
      if (stale[slot]) begin
        stale[slot] = 1'b0;
        history[slot] = '0;
        count[slot] = 1;
      end else begin
        re = x_i * prev_i[slot] + x_q * prev_q[slot];
        im = x_q * prev_i[slot] - x_i * prev_q[slot];
        updated = {history[slot][59:0], im < 0, re < 0};
        history[slot] = updated;
        if (count[slot] < 35)
          count[slot]++;
        if (count[slot] == 35 && $countones(updated ^ uw_shadow) <= thresh_shadow && armed[c] &&
            carrier_shadow[c][0] && ctrl_shadow[1]) begin
          length = carrier_shadow[c][12:1];
          armed[c] = 1'b0;
          rearm[c] = n + length + 2;
          pending[c] = n;
          pending_phase[c] = p;
          det_line[c].push_back(line);
          det_pair[c].push_back(n);
          det_moved[c].push_back(1'b0);
          if (even_line.exists((c << 24) + n - 31))
            det_uw_line[c].push_back(even_line[(c << 24) + n - 31]);
          else
            det_uw_line[c].push_back(first);
        end
      end
      prev_i[slot] = x_i;
      prev_q[slot] = x_q;
      if (p == 1)
        pairs[c]++;
    end
  endfunction

  // DETECTION FOLLOWED AT ONCE
  // Moves the next sample of each detecting carrier up behind the detecting sample, so
  // that the detection and that carrier's next arrival meet in the scheduler. The moved
  // sample comes less than one sample interval early and the words in between one line
  // late, which the channelizer order allows, and each carrier's samples stay as they were.
  task automatic pull_after_detections();
    int lines [$];
    int line;
    int next;
    int moved;
    logic [27:0] word;
    reference_detect(0, smp_lines);
    for (int c = 0; c < 32; c++)
      foreach (det_line[c][k])
        lines.push_back(det_line[c][k]);
    lines.sort();
    moved = 0;
    foreach (lines[i]) begin
      line = lines[i];
      next = line + 1;
      while (next < smp_lines && !(smp_mem[next][24] && smp_mem[next][7:3] == smp_mem[line][7:3]))
        next++;
      if (next >= smp_lines || next == line + 1)
        continue;
      word = smp_mem[next];
      for (int j = next; j > line + 1; j--)
        smp_mem[j] = smp_mem[j - 1];
      smp_mem[line + 1] = word;
      for (int k = i + 1; k < lines.size(); k++)
        if (lines[k] > line && lines[k] < next)
          lines[k]++;
      moved++;
    end
    note($sformatf("case %s: the next sample of %0d of %0d detecting carriers moved up behind the detection",
                   case_name, moved, lines.size()));
  endtask

  // COUNTERS AND STATUS
  // Counters and STATUS in one chain of reads, in a process of its own as the
  // SPI master. A negative expectation skips that register.
  int check_counters_requests = 0;
  int check_counters_served = 0;
  string check_counters_what;
  int check_counters_expected [5];
  logic [31:0] last_drops = '0;

  initial begin : check_counters_process
    forever begin
      wait (check_counters_requests != check_counters_served);
      check_counters_body();
      check_counters_served++;
    end
  end

  task automatic check_counters_body();
    logic [6:0] addresses [$];
    logic [31:0] values [$];
    string names [5];
    names = '{"DROPS", "LATE_SEED", "RANGE_ERR", "STATUS", ""};
    addresses = '{SYMBOLS, BURSTS, DROPS, LATE_SEED, RANGE_ERR, STATUS};
    spi_read_list(addresses, values);
    note($sformatf("%s: SYMBOLS %0d, BURSTS %0d, DROPS %0d, LATE_SEED %0d, RANGE_ERR %0d, STATUS %02h",
                   check_counters_what, values[0], values[1], values[2], values[3], values[4], values[5]));
    if (values[0] !== rx_records)
      fail($sformatf("%s: SYMBOLS reads %0d, %0d records were received", check_counters_what, values[0],
                     rx_records));
    if (values[1] !== rx_bursts)
      fail($sformatf("%s: BURSTS reads %0d, %0d last records were received", check_counters_what, values[1],
                     rx_bursts));
    for (int i = 0; i < 4; i++)
      if (check_counters_expected[i] >= 0 && values[i + 2] !== check_counters_expected[i])
        fail($sformatf("%s: %s reads %0h, expected %0h", check_counters_what, names[i], values[i + 2],
                       check_counters_expected[i]));
    last_drops = values[2];
  endtask

  task automatic check_counters(input string what, input int drops, input int late, input int range_errors,
                                input int status);
    check_counters_what = what;
    check_counters_expected = '{drops, late, range_errors, status, 0};
    check_counters_requests++;
    wait (check_counters_served == check_counters_requests);
  endtask

  // A counter read while it counts gives a value between the bench's counts
  // at the frame's last edge and a few cycles later, within one record.
  task automatic check_counting(input string what);
    logic [31:0] value;
    int low;
    int high;
    spi_access(1'b0, SYMBOLS, 32'h0, 1'b0, value);
    low = snap_records_early - 1;
    high = snap_records_late + 1;
    spi_access(1'b0, BURSTS, 32'h0, 1'b0, value);
    if ($signed(value) < low || $signed(value) > high)
      fail($sformatf("%s: SYMBOLS read %0d while the bench counted %0d to %0d", what, value, low + 1,
                     high - 1));
    low = snap_bursts_early - 1;
    high = snap_bursts_late + 1;
    spi_access(1'b1, UNUSED, 32'h0, 1'b0, value);
    if ($signed(value) < low || $signed(value) > high)
      fail($sformatf("%s: BURSTS read %0d while the bench counted %0d to %0d", what, value, low + 1,
                     high - 1));
  endtask
