// Pending request queue

module request_fifo
  import remap_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [POINTER_BITS:0] FULL = (POINTER_BITS + 1)'(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS:0] count;
  logic empty;
  logic store;
  logic remove;

  assign empty = count == '0;

  // Pass the incoming request straight through when nothing waits
  assign head_valid = !empty || push;
  assign head_data = empty ? push_data : storage[read_pointer];

  assign store = push && !(empty && pop);
  assign remove = pop && !empty;

  // Wrap the pointers at the depth
  assign read_next = (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
  assign write_next = (write_pointer == LAST) ? '0 : write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_next;
      end
      if (remove) begin
        read_pointer <= read_next;
      end
      if (store && !remove) begin
        count <= count + 1'b1;
      end else if (remove && !store) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Credits bound the requests in flight to the depth
  assert property (@(posedge clk) disable iff (reset) !(store && !remove && count == FULL));
  assert property (@(posedge clk) disable iff (reset) !(pop && !head_valid));

endmodule
