// Backlog store behind the symbol queue, a FIFO of 2,048 entries in two single-port SRAMs.
module sym_store #(
  parameter int WIDTH  = 99,
  parameter int MARGIN = 6     // entries the writer may still push after it sees room
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dp_clear,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             room,
  output logic             empty,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             pop
);

  localparam int DEPTH = 2048;

  // CLOCK GATE
  logic        gclk;
  logic        gate_en;
  logic [11:0] count;   // entries in the SRAMs, the write buffer, the read pipeline and the head

  assign gate_en = dp_clear | push | (count != 12'd0);

  brx_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // OCCUPANCY
  assign empty = count == 12'd0;
  assign room  = count <= 12'(DEPTH - MARGIN);

  // SRAM PORT
  // A buffered write goes first and a read starts only with the write buffer empty. The
  // read and the idle cycle after it then find at most one entry in the buffer, so two
  // registers are enough whatever the push pattern.
  logic [1:0]       write_count;
  logic [WIDTH-1:0] write_first;   // oldest buffered entry, on the SRAM inputs
  logic [WIDTH-1:0] write_second;
  logic [11:0]      write_ptr;     // wrap bit above the address
  logic [11:0]      read_ptr;
  logic             read_wait;     // the cycle after a read
  logic             read_capture;  // A_DOUT is captured at the end of this cycle
  logic             read_load;
  logic             read_valid;
  logic [WIDTH-1:0] read_entry;
  logic             prefetch_free;
  logic             mem_wen;
  logic             mem_ren;
  logic [10:0]      mem_addr;
  logic [127:0]     mem_din;
  logic [127:0]     mem_dout;

  // A read starts while the read pipeline, the read register and the head hold one entry at most.
  assign prefetch_free = !((read_capture & read_valid) | (read_capture & head_valid) | (read_valid & head_valid));

  assign mem_wen  = (write_count != 2'd0) & !read_wait & !dp_clear;
  assign mem_ren  = (write_count == 2'd0) & (write_ptr != read_ptr) & prefetch_free & !read_wait & !dp_clear;
  assign mem_addr = (write_count == 2'd0) ? read_ptr[10:0] : write_ptr[10:0];
  assign mem_din  = 128'(write_first);

  brx_sram_1p_2048x64 u_bs0 (
    .clk  (clk),
    .ren  (mem_ren),
    .wen  (mem_wen),
    .addr (mem_addr),
    .din  (mem_din[63:0]),
    .dout (mem_dout[63:0])
  );

  brx_sram_1p_2048x64 u_bs1 (
    .clk  (clk),
    .ren  (mem_ren),
    .wen  (mem_wen),
    .addr (mem_addr),
    .din  (mem_din[127:64]),
    .dout (mem_dout[127:64])
  );

  // WRITE BUFFER
  logic first_clk;
  logic second_clk;

  brx_clk_gate u_first_gate (
    .clk     (clk),
    .en      ((push & (write_count == 2'd0)) | mem_wen),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  brx_clk_gate u_second_gate (
    .clk     (clk),
    .en      (push & (write_count != 2'd0)),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (write_count == 2'd2) begin
      write_first <= write_second;
    end else begin
      write_first <= push_entry;
    end
  end

  always_ff @(posedge second_clk) begin
    write_second <= push_entry;
  end

  // READ REGISTER AND HEAD
  // The SRAMs' read access (9.0 ns at the slow corner) is longer than the clock period, so
  // A_DOUT is captured at the second edge after the read. The path is timed over two
  // cycles, and the check at the end of this file holds the logic to it.
  logic read_clk;
  logic head_clk;
  logic head_load;

  assign read_load = read_capture;
  assign head_load = read_valid & (!head_valid | pop);

  brx_clk_gate u_read_gate (
    .clk     (clk),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  brx_clk_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= mem_dout[WIDTH-1:0];
  end

  always_ff @(posedge head_clk) begin
    head_entry <= read_entry;
  end

  // CONTROL
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      write_count  <= '0;
      write_ptr    <= '0;
      read_ptr     <= '0;
      read_wait    <= 1'b0;
      read_capture <= 1'b0;
      read_valid   <= 1'b0;
      head_valid   <= 1'b0;
    end else if (dp_clear) begin
      count        <= '0;
      write_count  <= '0;
      write_ptr    <= '0;
      read_ptr     <= '0;
      read_wait    <= 1'b0;
      read_capture <= 1'b0;
      read_valid   <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      if (push & !pop) begin
        count <= count + 12'd1;
      end else if (pop & !push) begin
        count <= count - 12'd1;
      end

      if (push & !mem_wen) begin
        write_count <= write_count + 2'd1;
      end else if (mem_wen & !push) begin
        write_count <= write_count - 2'd1;
      end
      if (mem_wen) begin
        write_ptr <= write_ptr + 12'd1;
      end
      if (mem_ren) begin
        read_ptr <= read_ptr + 12'd1;
      end

      read_wait    <= mem_ren;
      read_capture <= read_wait;
      read_valid   <= read_load | (read_valid & head_valid & !pop);
      head_valid   <= (head_valid & !pop) | read_valid;
    end
  end

  // CHECKS
  // The two-cycle path from the SRAM outputs to the read register holds only while the
  // cycle after a read starts no access and the read register loads exactly two cycles
  // after its read. The read history here is kept apart from the control above. A push
  // must also find room in the write buffer and in the store, so that no entry is lost.
  logic [2:1] past_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_read <= '0;
    end else if (dp_clear) begin
      past_read <= '0;
    end else begin
      past_read <= {past_read[1], mem_ren};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !dp_clear) begin
      assert (!(past_read[1] && (mem_ren || mem_wen)));
      assert (read_load == past_read[2]);
      assert (!(push && (write_count == 2'd2) && !mem_wen));
      assert (!(push && !pop && (count == 12'(DEPTH))));
    end
  end

endmodule
