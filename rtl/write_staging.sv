// Write staging buffer and write bus

module write_staging
  import remap_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,

  // host write beats from the pin register
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         ready_now,
  output logic         ready_next,

  // write line order from the decoder
  input  logic         line_push,
  input  logic         line_to_channel,
  input  logic         line_global,
  input  logic [1:0]   line_channel,
  output logic         line_space,

  // write headers sent by dispatch
  input  logic [3:0]   write_sent,

  // global register value and bus state for the decoder
  output logic         global_value_valid,
  output logic [31:0]  global_value,
  output logic         bus_idle,

  // shared write bus
  output logic [3:0]   wr_valid,
  output logic [255:0] wr_data
);

  localparam int LINES = 64;
  localparam int ORDER_DEPTH = 16;
  localparam int SENT_BITS = ENTRY_BITS + 1;

  typedef struct packed {
    logic       to_channel;
    logic       to_global;
    logic [1:0] channel;
  } line_t;

  // Place host beats, beat 0 in A and beat 1 in B
  logic       fill_beat_q;
  logic [5:0] fill_line_q;
  logic       host_a;
  logic       host_b;

  assign host_a = beat_valid && !fill_beat_q;
  assign host_b = beat_valid && fill_beat_q;

  // Queue the line order, with its head in a register
  line_t      order_q [ORDER_DEPTH];
  logic [3:0] order_head_q;
  logic [3:0] order_tail_q;
  logic [4:0] order_count_q;
  logic       order_any_q;
  line_t      line_in;
  line_t      line_next_q;

  assign line_in.to_channel = line_to_channel;
  assign line_in.to_global = line_global;
  assign line_in.channel = line_channel;
  assign line_space = (order_count_q != 5'(ORDER_DEPTH));

  // Choose the next line
  logic       sending_q;
  logic [1:0] send_channel_q;
  logic [5:0] send_line_q;
  logic [5:0] b_line_q;
  logic       staged_any_q;
  logic [3:0] sent_any_q;
  logic       header_ok;
  logic       candidate;
  logic       capture_parity;
  logic       b_risk;
  logic       start_channel;
  logic       start_global;
  logic       start_drop;
  logic       start;
  logic       quiet;

  // A header sent at this edge counts, so beat 0 trails its request by one
  // cycle
  assign header_ok = !line_next_q.to_channel || sent_any_q[line_next_q.channel] || write_sent[line_next_q.channel];
  assign candidate = !sending_q && order_any_q && staged_any_q && header_ok;

  // Read beat 0 only when beat 1 can follow on the next cycle. Macro B is
  // at risk when the host may hand over a beat 1 at this edge.
  assign capture_parity = fill_beat_q ^ beat_valid;
  assign b_risk = ready_now && capture_parity;
  assign start_channel = candidate && line_next_q.to_channel && !host_a && !b_risk;
  assign start_global = candidate && line_next_q.to_global && !host_a;
  assign start_drop = candidate && !line_next_q.to_channel && !line_next_q.to_global;
  assign start = start_channel || start_global || start_drop;

  // Hold host write data off for a cycle so that a waiting line can go
  assign quiet = candidate && line_next_q.to_channel && !host_a && b_risk;

  // Prepare every count before the late start and push select it
  logic [6:0] staged_lines_q;
  logic [6:0] staged_kept;
  logic [6:0] staged_taken;
  logic [7:0] stored_beats_q;
  logic [7:0] stored_kept;
  logic [7:0] stored_freed;
  logic [4:0] order_pushed;
  logic [4:0] order_popped;
  logic [4:0] order_count_next;
  logic [3:0] order_head_next;
  line_t      order_head_entry;
  line_t      order_after_entry;
  logic       order_left;

  assign staged_kept = staged_lines_q + {6'd0, host_b};
  assign staged_taken = staged_kept - 7'd1;
  assign stored_kept = stored_beats_q + {7'd0, beat_valid};
  assign stored_freed = stored_kept - 8'd2;
  assign order_pushed = order_count_q + 5'd1;
  assign order_popped = order_count_q - 5'd1;
  assign order_head_entry = order_q[order_head_q];
  assign order_after_entry = order_q[order_head_q + 4'd1];
  assign order_head_next = start ? order_head_q + 4'd1 : order_head_q;
  assign order_left = start ? (order_count_q != 5'd1) : (order_count_q != 5'd0);

  logic       order_any_next;

  always_comb begin
    case ({line_push, start})
      2'b10: begin
        order_count_next = order_pushed;
        order_any_next = 1'b1;
      end
      2'b01: begin
        order_count_next = order_popped;
        order_any_next = (order_count_q != 5'd1);
      end
      default: begin
        order_count_next = order_count_q;
        order_any_next = order_any_q;
      end
    endcase
  end

  assign ready_next = init_done && !quiet && ({1'b0, stored_beats_q} + {8'd0, beat_valid} + {8'd0, ready_now}) <= 9'd127;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_beat_q <= 1'b0;
      fill_line_q <= 6'd0;
      staged_lines_q <= 7'd0;
      staged_any_q <= 1'b0;
      stored_beats_q <= 8'd0;
      order_head_q <= 4'd0;
      order_tail_q <= 4'd0;
      order_count_q <= 5'd0;
      order_any_q <= 1'b0;
      sending_q <= 1'b0;
      send_line_q <= 6'd0;
    end else begin
      if (beat_valid) begin
        fill_beat_q <= !fill_beat_q;
      end
      if (host_b) begin
        fill_line_q <= fill_line_q + 6'd1;
      end
      staged_lines_q <= start ? staged_taken : staged_kept;
      staged_any_q <= start ? (staged_taken != 7'd0) : (staged_kept != 7'd0);
      stored_beats_q <= start ? stored_freed : stored_kept;
      if (line_push) begin
        order_tail_q <= order_tail_q + 4'd1;
      end
      order_head_q <= order_head_next;
      order_count_q <= order_count_next;
      order_any_q <= order_any_next;
      if (start) begin
        send_line_q <= send_line_q + 6'd1;
      end
      sending_q <= start_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      order_q[order_tail_q] <= line_in;
    end
    if (!order_left) begin
      line_next_q <= line_in;
    end else if (start) begin
      line_next_q <= order_after_entry;
    end else begin
      line_next_q <= order_head_entry;
    end
    if (start_channel) begin
      send_channel_q <= line_next_q.channel;
      b_line_q <= send_line_q;
    end
  end

  // Count write headers sent ahead of their lines
  for (genvar n = 0; n < 4; n++) begin : g_sent
    logic [SENT_BITS-1:0] count_q;
    logic [SENT_BITS-1:0] count_up;
    logic [SENT_BITS-1:0] count_down;
    logic                 line_sent;

    assign count_up = count_q + SENT_BITS'(1);
    assign count_down = count_q - SENT_BITS'(1);
    assign line_sent = start_channel && line_next_q.channel == 2'(n);

    always_ff @(posedge clk) begin
      if (reset) begin
        count_q <= '0;
        sent_any_q[n] <= 1'b0;
      end else begin
        case ({write_sent[n], line_sent})
          2'b10: begin
            count_q <= count_up;
            sent_any_q[n] <= 1'b1;
          end
          2'b01: begin
            count_q <= count_down;
            sent_any_q[n] <= (count_q != SENT_BITS'(1));
          end
          default: ;
        endcase
      end
    end
  end

  // Share each macro between host writes and bus reads
  logic         a_read;
  logic         b_read;
  logic [255:0] a_read_data;
  logic [255:0] b_read_data;

  assign a_read = start_channel || start_global;
  assign b_read = sending_q;

  sram_64x256 u_staging_a (
    .clk        (clk),
    .enable     (host_a || a_read),
    .write      (host_a),
    .address    (host_a ? fill_line_q : send_line_q),
    .write_data (beat_data),
    .read_data  (a_read_data)
  );

  sram_64x256 u_staging_b (
    .clk        (clk),
    .enable     (host_b || b_read),
    .write      (host_b),
    .address    (host_b ? fill_line_q : b_line_q),
    .write_data (beat_data),
    .read_data  (b_read_data)
  );

  // Register the write bus
  logic       a_channel_q;
  logic       a_global_q;
  logic       b_read_q;
  logic [1:0] beat_channel_q;
  logic       bus_beat;

  assign bus_beat = a_channel_q || b_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_channel_q <= 1'b0;
      a_global_q <= 1'b0;
      b_read_q <= 1'b0;
      wr_valid <= 4'd0;
    end else begin
      a_channel_q <= start_channel;
      a_global_q <= start_global;
      b_read_q <= b_read;
      for (int n = 0; n < 4; n++) begin
        wr_valid[n] <= bus_beat && beat_channel_q == 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_channel) begin
      beat_channel_q <= line_next_q.channel;
    end else if (b_read) begin
      beat_channel_q <= send_channel_q;
    end
  end

  // Clock the shared bus register only for real beats
  logic bus_clock;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_beat),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    wr_data <= b_read_q ? b_read_data : a_read_data;
  end

  assign global_value_valid = a_global_q;
  assign global_value = a_read_data[31:0];
  assign bus_idle = !sending_q && !bus_beat && wr_valid == 4'd0;

  // Arm the checks at the first reset
  // From a random power-up state the logic can look busy before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check macro sharing and buffer bounds
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(host_a && a_read));
      assert (!(host_b && b_read));
      assert (stored_beats_q <= 8'(2 * LINES));
      assert (!(line_push && !start && order_count_q == 5'(ORDER_DEPTH)));
    end
  end

endmodule
