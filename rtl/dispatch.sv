// Channel dispatch

module dispatch
  import remap_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // decoded header
  input  logic              header_valid,
  input  logic [1:0]        header_channel,
  input  logic [1:0]        header_op,
  input  logic [10:0]       header_region,
  input  logic [18:0]       header_offset,
  input  logic [5:0]        header_slot,
  output logic [3:0]        header_space,

  // state for the decoder, the staging buffer and the host port
  output logic              channels_idle,
  output logic              init_done,
  output logic [3:0]        write_sent,
  output logic [3:0]        queue_empty,
  output logic [3:0]        credit_ready,

  // partition request ports
  output logic [3:0]        req_valid,
  output logic [3:0][1:0]   req_op,
  output logic [3:0][10:0]  req_region,
  output logic [3:0][18:0]  req_offset,
  output logic [3:0][5:0]   req_slot,
  input  logic [3:0]        req_credit
);

  localparam int DEPTH = 4;
  localparam int CREDIT_BITS = ENTRY_BITS + 1;
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(QUEUE_DEPTH);

  typedef struct packed {
    logic [1:0]  op;
    logic [10:0] region;
    logic [18:0] offset;
    logic [5:0]  slot;
  } header_t;

  header_t header_in;

  assign header_in.op = header_op;
  assign header_in.region = header_region;
  assign header_in.offset = header_offset;
  assign header_in.slot = header_slot;

  logic [3:0] channel_idle;
  logic [3:0] credits_full;

  // Arm the checks at the first reset
  // From a random power-up state the logic can look busy before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_channel

    // Queue headers while credits run out
    header_t                  queue [DEPTH];
    logic [1:0]               head_q;
    logic [1:0]               tail_q;
    logic [2:0]               count_q;
    logic [CREDIT_BITS-1:0]   credit_q;
    logic                     credit_in_q;
    logic                     incoming;
    logic                     send;
    logic                     push;
    logic                     pop;
    header_t                  outgoing;
    logic                     output_clock;
    header_t                  request_q;

    assign incoming = header_valid && header_channel == 2'(n);
    assign outgoing = (count_q != 3'd0) ? queue[head_q] : header_in;
    assign send = (count_q != 3'd0 || incoming) && credit_q != '0;
    assign push = incoming && (count_q != 3'd0 || !send);
    assign pop = send && count_q != 3'd0;

    // Leave room for the header that the decoder may register this cycle
    assign header_space[n] = incoming ? (count_q < 3'(DEPTH - 1)) : (count_q < 3'(DEPTH));

    always_ff @(posedge clk) begin
      if (reset) begin
        head_q <= 2'd0;
        tail_q <= 2'd0;
        count_q <= 3'd0;
      end else begin
        if (push) begin
          tail_q <= tail_q + 2'd1;
        end
        if (pop) begin
          head_q <= head_q + 2'd1;
        end
        count_q <= count_q + {2'd0, push} - {2'd0, pop};
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic    entry_clock;
      header_t entry_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && tail_q == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= header_in;
      end

      assign queue[i] = entry_q;
    end

    // Count credits from the partition
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_in_q <= 1'b0;
        credit_q <= '0;
      end else begin
        credit_in_q <= req_credit[n];
        credit_q <= credit_q + CREDIT_BITS'(credit_in_q) - CREDIT_BITS'(send);
      end
    end

    // Drive the request port from registers
    always_ff @(posedge clk) begin
      if (reset) begin
        req_valid[n] <= 1'b0;
      end else begin
        req_valid[n] <= send;
      end
    end

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      request_q <= outgoing;
    end

    assign req_op[n] = request_q.op;
    assign req_region[n] = request_q.region;
    assign req_offset[n] = request_q.offset;
    assign req_slot[n] = request_q.slot;

    assign write_sent[n] = send && (outgoing.op == REQ_WRITE || outgoing.op == REQ_CONFIG_WRITE);
    assign queue_empty[n] = (count_q == 3'd0);
    assign credit_ready[n] = (credit_q != '0);
    assign credits_full[n] = (credit_q == CREDIT_FULL);
    assign channel_idle[n] = queue_empty[n] && !incoming && credits_full[n];

    // Check the credit count and the FIFO bounds
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        assert (!(credit_in_q && !send && credit_q == CREDIT_FULL));
        assert (!(push && !pop && count_q == 3'(DEPTH)));
      end
    end

  end

  assign channels_idle = (channel_idle == 4'hf);

  // Open the host port once every partition has given all its credits
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
    end else if (credits_full == 4'hf) begin
      init_done <= 1'b1;
    end
  end

endmodule
