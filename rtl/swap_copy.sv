// Swap chunk copy through the copy buffer

module swap_copy
  import remap_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [4:0]   region_shift,

  input  logic         chunk_valid,
  input  logic [10:0]  chunk_pa,
  input  logic [10:0]  chunk_pb,
  input  logic [18:0]  chunk_base,
  input  logic         chunk_go,
  output logic         chunk_active,

  output logic         read_pending,
  output logic [29:0]  read_line,
  output logic [4:0]   read_index,
  output logic         write_pending,
  output logic [29:0]  write_line,
  output logic [4:0]   write_index,
  input  logic         issue_read,
  input  logic         issue_write,

  output logic         chunk_done,
  output logic         swap_write_issued,
  output logic [10:0]  swap_write_region,

  input  logic         store_valid,
  input  logic [4:0]   store_line,
  input  logic         store_beat,
  input  logic [255:0] store_data,

  input  logic         fetch_valid,
  input  logic [4:0]   fetch_line,
  input  logic         fetch_beat,
  output logic [255:0] fetch_data
);

  logic [10:0] region_a;
  logic [10:0] region_b;
  logic [29:0] line_a;
  logic [29:0] line_b;
  logic [5:0]  reads_issued;
  logic [5:0]  writes_issued;
  logic [5:0]  lines_arrived;
  logic [5:0]  pair_end;

  logic        buffer_enable;
  logic [5:0]  buffer_address;

  // Latch the pair and its chunk line addresses
  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      region_a <= chunk_pa;
      region_b <= chunk_pb;
      line_a <= (30'(chunk_pa) << region_shift) | 30'(chunk_base);
      line_b <= (30'(chunk_pb) << region_shift) | 30'(chunk_base);
    end
  end

  // Copy line k holds offset k/2 of region A (k even) or B (k odd), so the
  // two lines of an offset arrive together and both crossed writes of that
  // offset can follow at once. Write k sends copy line k to the other region.
  assign read_index = reads_issued[4:0];
  assign write_index = writes_issued[4:0];
  assign read_line = (read_index[0] ? line_b : line_a) | 30'(read_index[4:1]);
  assign write_line = (write_index[0] ? line_a : line_b) | 30'(write_index[4:1]);
  assign pair_end = {writes_issued[5:1], 1'b1};

  assign read_pending = chunk_active && chunk_go && !reads_issued[5];
  assign write_pending = chunk_active && chunk_go && !writes_issued[5] && (lines_arrived > pair_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_active <= 1'b0;
      reads_issued <= '0;
      writes_issued <= '0;
      lines_arrived <= '0;
      chunk_done <= 1'b0;
      swap_write_issued <= 1'b0;
    end else begin
      chunk_done <= issue_write && (writes_issued == 6'd31);
      swap_write_issued <= issue_write;
      if (chunk_valid) begin
        chunk_active <= 1'b1;
        reads_issued <= '0;
        writes_issued <= '0;
        lines_arrived <= '0;
      end else begin
        if (issue_read) begin
          reads_issued <= reads_issued + 6'd1;
        end
        if (issue_write) begin
          writes_issued <= writes_issued + 6'd1;
        end
        if (issue_write && (writes_issued == 6'd31)) begin
          chunk_active <= 1'b0;
        end
        if (store_valid && store_beat) begin
          lines_arrived <= lines_arrived + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      swap_write_region <= write_index[0] ? region_a : region_b;
    end
  end

  // Share the single port between arriving beats and outgoing quarters.
  // Stores and fetches fall in cycles of opposite clk_dfi phase.
  assign buffer_enable = store_valid || fetch_valid;
  assign buffer_address = store_valid ? {store_line, store_beat} : {fetch_line, fetch_beat};

  sram_64x256 u_copy_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (store_valid),
    .address    (buffer_address),
    .write_data (store_data),
    .read_data  (fetch_data)
  );

  // Check the chunk protocol
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store_valid && fetch_valid));
      assert (!chunk_valid || !chunk_active);
      assert (!issue_read || read_pending);
      assert (!issue_write || write_pending);
    end
  end

endmodule
