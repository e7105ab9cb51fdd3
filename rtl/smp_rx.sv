// Sample port capture on both smp_clk edges and the asynchronous FIFO into the core clock.
module smp_rx (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        scan_en,

  output logic        word_valid,
  output logic [24:0] word,
  input  logic        word_ready,
  output logic        fifo_empty
);

  // DDR CAPTURE
  // The rising edge takes bits [23:12], the falling edge bits [11:0], and the next rising
  // edge writes the word when smp_valid was 1 at both edges.
  logic [11:0] high_half;
  logic [11:0] low_half;
  logic        high_valid;
  logic        low_valid;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      high_half  <= '0;
      high_valid <= 1'b0;
    end else begin
      high_half  <= smp_data;
      high_valid <= smp_valid;
    end
  end

  always_ff @(negedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      low_half  <= '0;
      low_valid <= 1'b0;
    end else begin
      low_half  <= smp_data;
      low_valid <= smp_valid;
    end
  end

  // SOFT RESET ON THE SAMPLE CLOCK
  logic smp_clear;

  brx_sync #(
    .WIDTH (1)
  ) u_sync_clear (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (dp_clear),
    .q     (smp_clear)
  );

  // WRITE SIDE
  logic [24:0] fifo_mem [16];
  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_smp;
  logic        gap_pending;
  logic        full;
  logic        word_in;
  logic [4:0]  write_bin_next;

  brx_sync #(
    .WIDTH (5)
  ) u_sync_read_ptr (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign full           = write_gray == {~read_gray_smp[4:3], read_gray_smp[2:0]};
  assign word_in        = high_valid & low_valid & !smp_clear;
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_bin   <= '0;
      write_gray  <= '0;
      gap_pending <= 1'b0;
    end else if (smp_clear) begin
      write_bin   <= '0;
      write_gray  <= '0;
      gap_pending <= 1'b0;
    end else if (word_in) begin
      if (full) begin
        gap_pending <= 1'b1;
      end else begin
        write_bin   <= write_bin_next;
        write_gray  <= write_bin_next ^ (write_bin_next >> 1);
        gap_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge smp_clk) begin
    if (word_in & !full) begin
      fifo_mem[write_bin[3:0]] <= {gap_pending, high_half, low_half};
    end
  end

  // READ SIDE
  logic       gclk;
  logic       gate_en;
  logic [4:0] read_bin;
  logic [4:0] read_bin_next;
  logic [4:0] write_gray_core;
  logic       empty;

  brx_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  brx_sync #(
    .WIDTH (5)
  ) u_sync_write_ptr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign empty         = read_gray == write_gray_core;
  assign read_bin_next = read_bin + 5'd1;
  assign gate_en       = dp_clear | word_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (dp_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (word_ready) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Pointers of both sides may be caught mid-change while the soft reset clears them, so
  // the core side offers nothing until it leaves the reset.
  assign word_valid = !empty & !dp_clear;
  assign word       = fifo_mem[read_bin[3:0]];
  assign fifo_empty = empty | dp_clear;

endmodule
