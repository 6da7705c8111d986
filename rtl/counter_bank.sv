// Wear counter bank

module counter_bank #(
  parameter int TAG_BITS = 2
) (
  input  logic                clk,
  input  logic                reset,

  // initialization clear
  input  logic                clear,
  input  logic [7:0]          clear_word,

  // one operation per free port cycle, with op_value held until the result
  input  logic                op_valid,
  input  logic                op_increment,
  input  logic                op_renorm,
  input  logic                op_replace,
  input  logic [7:0]          op_word,
  input  logic                op_half,
  input  logic [31:0]         op_value,
  input  logic [TAG_BITS-1:0] op_tag,
  output logic                port_free,

  // word after the operation
  output logic                result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [63:0]         result_data
);

  logic                memory_enable;
  logic                memory_write;
  logic [7:0]          memory_address;
  logic [63:0]         memory_write_data;
  logic [63:0]         memory_read_data;

  logic                fetch_valid;
  logic                fetch_increment;
  logic                fetch_renorm;
  logic                fetch_replace;
  logic [7:0]          fetch_word;
  logic                fetch_half;
  logic [TAG_BITS-1:0] fetch_tag;
  logic                fetch_forward;
  logic                read_writes;

  logic                read_valid;
  logic                read_increment;
  logic                read_renorm;
  logic                read_replace;
  logic [7:0]          read_word;
  logic                read_half;
  logic [TAG_BITS-1:0] read_tag;
  logic [63:0]         read_data;
  logic                read_forward;

  logic                write_valid;
  logic                write_back;
  logic [7:0]          write_word;
  logic [63:0]         write_data;
  logic [TAG_BITS-1:0] write_tag;

  logic [63:0]         current;
  logic [31:0]         low_incremented;
  logic [31:0]         high_incremented;
  logic                change_low;
  logic                change_high;
  logic [63:0]         next_data;

  // Give the write-back the port, then a new operation
  assign port_free = !write_back;
  assign memory_enable = clear || write_back || op_valid;
  assign memory_write = clear || write_back;
  assign memory_address = clear ? clear_word : (write_back ? write_word : op_word);
  assign memory_write_data = clear ? '0 : write_data;

  sram_256x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Carry the operation beside the macro read
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetch_valid <= op_valid;
      read_valid <= fetch_valid;
    end
  end

  // Decide the forwarding one stage early: the update now in the read-data
  // register reaches the write-data register as this operation moves on.
  assign read_writes = read_valid && (read_increment || read_renorm || read_replace);

  always_ff @(posedge clk) begin
    if (op_valid) begin
      fetch_increment <= op_increment;
      fetch_renorm <= op_renorm;
      fetch_replace <= op_replace;
      fetch_word <= op_word;
      fetch_half <= op_half;
      fetch_tag <= op_tag;
      fetch_forward <= read_writes && (read_word == op_word);
    end
  end

  // Capture the macro word in the read-data register.
  // An update two operations ahead is written only after this read, so take it from the write-data register.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_increment <= fetch_increment;
      read_renorm <= fetch_renorm;
      read_replace <= fetch_replace;
      read_word <= fetch_word;
      read_half <= fetch_half;
      read_tag <= fetch_tag;
      read_data <= fetch_forward ? write_data : memory_read_data;
      read_forward <= read_writes && (read_word == fetch_word);
    end
  end

  // Forward the update one operation ahead
  assign current = read_forward ? write_data : read_data;

  // Add one to both halves, saturating, and pick the result
  assign low_incremented = (&current[31:0]) ? current[31:0] : current[31:0] + 32'd1;
  assign high_incremented = (&current[63:32]) ? current[63:32] : current[63:32] + 32'd1;
  assign change_low = (read_increment || read_replace) && !read_half;
  assign change_high = (read_increment || read_replace) && read_half;

  // Renormalization clears bit 31, which subtracts 2^31 from counters that reached it
  always_comb begin
    next_data = current;
    if (change_low) begin
      next_data[31:0] = read_replace ? op_value : low_incremented;
    end
    if (change_high) begin
      next_data[63:32] = read_replace ? op_value : high_incremented;
    end
    if (read_renorm) begin
      next_data[63] = 1'b0;
      next_data[31] = 1'b0;
    end
  end

  // Load the write-data register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_back <= 1'b0;
    end else begin
      write_valid <= read_valid;
      write_back <= read_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_word <= read_word;
      write_data <= next_data;
      write_tag <= read_tag;
    end
  end

  assign result_valid = write_valid;
  assign result_tag = write_tag;
  assign result_data = write_data;

  // The arbiter offers an operation only on a free port
  assert property (@(posedge clk) disable iff (reset) !(op_valid && (write_back || clear)));

endmodule
