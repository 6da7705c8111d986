// Queue entry allocation, credits and write data steering

module request_input
  import remap_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   init_done,

  input  logic                   s3_valid,
  input  logic [1:0]             s3_op,
  output logic [ENTRY_BITS-1:0]  s3_entry,

  input  logic                   wr_valid,
  output logic [QUEUE_DEPTH-1:0] load_beat0,
  output logic [QUEUE_DEPTH-1:0] load_beat1,
  output logic [QUEUE_DEPTH-1:0] entry_data_ready,

  input  logic                   read_done_valid,
  input  logic [ENTRY_BITS-1:0]  read_done_entry,
  input  logic                   write_done_valid,
  input  logic [ENTRY_BITS-1:0]  write_done_entry,
  input  logic                   release_valid,
  input  logic [ENTRY_BITS-1:0]  release_entry,
  input  logic                   response_sent,

  output logic                   req_credit
);

  localparam int QD = QUEUE_DEPTH;
  localparam int EB = ENTRY_BITS;

  logic [QD-1:0] free_entries;
  logic [QD-1:0] announced;
  logic [QD-1:0] unannounced;
  logic [QD-1:0] credit_pick;
  logic [QD-1:0] allocate;
  logic [QD-1:0] available_next;
  logic [QD-1:0] next_pick;
  logic [QD-1:0] freed;

  logic [1:0]    entry_op [QD];
  logic          release_held;
  logic [QD-1:0] held_reads;
  logic [QD-1:0] held_pick;
  logic [EB:0]   sent_count;

  logic [EB-1:0] order_entry [2**EB];
  logic [EB:0]   order_write_ptr;
  logic [EB:0]   order_read_ptr;
  logic          order_push;
  logic          order_empty;
  logic          write_beat;
  logic [EB-1:0] write_target;
  logic [QD-1:0] target_select;

  function automatic logic [EB-1:0] encode(input logic [QD-1:0] onehot);
    logic [EB-1:0] index;
    index = '0;
    for (int i = 0; i < QD; i++) begin
      if (onehot[i]) begin
        index = index | EB'(i);
      end
    end
    return index;
  endfunction

  // Pick one free entry a cycle to announce with a credit
  assign unannounced = free_entries & ~announced;
  assign credit_pick = init_done ? (unannounced & (~unannounced + QD'(1))) : '0;

  // Keep the lowest announced entry ready for the next request
  assign allocate = s3_valid ? (QD'(1) << s3_entry) : '0;
  assign available_next = (announced & ~allocate) | credit_pick;
  assign next_pick = available_next & (~available_next + QD'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entries <= '1;
      announced <= '0;
      s3_entry <= '0;
      req_credit <= 1'b0;
    end else begin
      free_entries <= (free_entries & ~allocate) | freed;
      announced <= available_next;
      s3_entry <= encode(next_pick);
      req_credit <= |credit_pick;
    end
  end

  // Record the operation of each entry
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      entry_op[s3_entry] <= s3_op;
    end
  end

  // Hold a configuration read entry until its response has left on the
  // read bus. Otherwise a stream of configuration reads could pile up
  // more responses than the response buffer holds.
  assign release_held = release_valid && (entry_op[release_entry] == REQ_CONFIG_READ);
  assign held_pick = (sent_count != '0) ? (held_reads & (~held_reads + QD'(1))) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_reads <= '0;
      sent_count <= '0;
    end else begin
      held_reads <= (held_reads & ~held_pick) | (release_held ? (QD'(1) << release_entry) : '0);
      sent_count <= sent_count + (EB+1)'(response_sent) - (EB+1)'(|held_pick);
    end
  end

  // Collect freed entries
  always_comb begin
    freed = held_pick;
    if (read_done_valid) begin
      freed = freed | (QD'(1) << read_done_entry);
    end
    if (write_done_valid) begin
      freed = freed | (QD'(1) << write_done_entry);
    end
    if (release_valid && !release_held) begin
      freed = freed | (QD'(1) << release_entry);
    end
  end

  // Queue write entries in request order for their data beats
  assign order_push = s3_valid && (s3_op == REQ_WRITE || s3_op == REQ_CONFIG_WRITE);
  assign order_empty = order_write_ptr == order_read_ptr;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_write_ptr[EB-1:0]] <= s3_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write_ptr <= '0;
      order_read_ptr <= '0;
      write_beat <= 1'b0;
    end else begin
      if (order_push) begin
        order_write_ptr <= order_write_ptr + (EB+1)'(1);
      end
      if (wr_valid) begin
        write_beat <= !write_beat;
      end
      if (wr_valid && write_beat) begin
        order_read_ptr <= order_read_ptr + (EB+1)'(1);
      end
    end
  end

  // Steer each beat into its entry, bypassing the order queue when the
  // first beat arrives with its request
  assign write_target = order_empty ? s3_entry : order_entry[order_read_ptr[EB-1:0]];
  assign target_select = QD'(1) << write_target;
  assign load_beat0 = (wr_valid && !write_beat) ? target_select : '0;
  assign load_beat1 = (wr_valid && write_beat) ? target_select : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_data_ready <= '0;
    end else begin
      entry_data_ready <= (entry_data_ready & ~allocate) | load_beat1;
    end
  end

  // Check credits and frees
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!s3_valid || announced[s3_entry]);
      assert ((freed & free_entries) == '0);
      assert (!wr_valid || !order_empty || (order_push && !write_beat));
      assert (!release_held || !held_reads[release_entry]);
    end
  end

endmodule
