// Soft-bit output FIFO and two-beat record transmitter on the half-rate clock.
module sb_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        clk_half,
  input  logic        rst_half_n,

  input  logic        rec_valid,
  input  logic [23:0] rec_data,

  input  logic [3:0]  scan_out,

  output logic        ev_record,
  output logic        ev_burst_done,

  output logic        sb_valid,
  output logic [11:0] sb_data
);

  localparam int DEPTH = 4;
  localparam int LAST_BIT = 17;

  logic        gclk;
  logic        gate_en;
  logic [23:0] entry [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic        full;
  logic        empty;
  logic        beat;
  logic        sent_toggle;
  logic        sent_last;
  logic        sent_seen;
  logic        sent_change;
  logic        in_reset;
  logic        valid_q;
  logic [11:0] data_q;

  // CORE SIDE
  // The read pointer and the sent toggle come from clk_half, which has a fixed phase to
  // clk_core, so they are used unsynchronized.
  assign full        = (write_ptr[1:0] == read_ptr[1:0]) && (write_ptr[2] != read_ptr[2]);
  assign sent_change = sent_seen ^ sent_toggle;
  assign gate_en     = rec_valid | dp_clear | sent_change | ev_record | in_reset;

  // The flag opens the gate while the reset is asserted, so the gated flops also clear in a
  // simulation that starts with the reset already low and sees no reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  brx_clk_gate u_clk_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (dp_clear) begin
      write_ptr <= '0;
    end else if (rec_valid && !full) begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rec_valid && !full) begin
      entry[write_ptr[1:0]] <= rec_data;
    end
  end

  // SENT RECORD EVENTS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sent_seen     <= 1'b0;
      ev_record     <= 1'b0;
      ev_burst_done <= 1'b0;
    end else begin
      sent_seen     <= sent_toggle;
      ev_record     <= sent_change;
      ev_burst_done <= sent_change & sent_last;
    end
  end

  // HALF-RATE SIDE
  assign empty = (write_ptr == read_ptr);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      read_ptr <= '0;
      beat     <= 1'b0;
      valid_q  <= 1'b0;
      data_q   <= '0;
    end else if (dp_clear) begin
      read_ptr <= '0;
      beat     <= 1'b0;
      valid_q  <= 1'b0;
      data_q   <= '0;
    end else if (beat) begin
      read_ptr <= read_ptr + 3'd1;
      beat     <= 1'b0;
      valid_q  <= 1'b1;
      data_q   <= entry[read_ptr[1:0]][11:0];
    end else if (!empty) begin
      beat     <= 1'b1;
      valid_q  <= 1'b1;
      data_q   <= entry[read_ptr[1:0]][23:12];
    end else begin
      valid_q  <= 1'b0;
      data_q   <= '0;
    end
  end

  // The toggle marks every second beat sent, and the soft reset leaves it alone, so a record
  // that went out just before the reset is still counted.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      sent_toggle <= 1'b0;
      sent_last   <= 1'b0;
    end else if (beat && !dp_clear) begin
      sent_toggle <= ~sent_toggle;
      sent_last   <= entry[read_ptr[1:0]][LAST_BIT];
    end
  end

  // PORT AND SCAN OUTPUT
  // Fixed mux cells keep a pin for the flow to stitch each chain end to.
  for (genvar i = 0; i < 4; i++) begin : g_scan_mux
    sg13g2_mux2_1 u_mux (
      .A0 (data_q[i]),
      .A1 (scan_out[i]),
      .S  (test_mode),
      .X  (sb_data[i])
    );
  end

  assign sb_data[11:4] = data_q[11:4];
  assign sb_valid      = valid_q;

  // The pipeline's record rate is below the port's, so a full FIFO is a design error.
  always_ff @(posedge clk) begin
    if (rst_n && !dp_clear) begin
      assert (!(rec_valid && full));
    end
  end

endmodule
