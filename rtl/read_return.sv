// Read return buffering and the rd bus

module read_return
  import remap_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [5:0]   push_slot,
  input  logic         push_beat,
  input  logic [255:0] push_data,

  input  logic         response_valid,
  input  logic [5:0]   response_slot,
  input  logic [31:0]  response_value,
  input  logic         response_refused,
  output logic         response_sent,

  input  logic         rd_ready,
  output logic         rd_valid,
  output logic [5:0]   rd_slot,
  output logic         rd_beat,
  output logic [255:0] rd_data
);

  // Media read data cannot be held back, so these beats absorb the time
  // that rd_ready stays low while reads keep returning.
  localparam int BEATS = 8;
  localparam int BB = $clog2(BEATS);
  localparam int RB = $clog2(QUEUE_DEPTH);
  localparam int RESPONSES = 2**RB;

  logic [255:0] beat_data [BEATS];
  logic [5:0]   beat_slot [BEATS];
  logic         beat_number [BEATS];
  logic [BB:0]  beat_write_ptr;
  logic [BB:0]  beat_read_ptr;
  logic         beats_waiting;

  logic [31:0]  response_data [RESPONSES];
  logic         response_flag [RESPONSES];
  logic [5:0]   response_target [RESPONSES];
  logic [RB:0]  response_write_ptr;
  logic [RB:0]  response_read_ptr;
  logic         responses_waiting;
  logic         response_second;

  logic         send_beat;
  logic         send_response;

  // Store beats through one clock gate per slot
  for (genvar i = 0; i < BEATS; i++) begin : gen_beat
    logic         beat_clk;
    logic [255:0] data_q;
    logic [5:0]   slot_q;
    logic         number_q;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (push_valid && beat_write_ptr[BB-1:0] == BB'(i)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= push_data;
      slot_q <= push_slot;
      number_q <= push_beat;
    end

    assign beat_data[i] = data_q;
    assign beat_slot[i] = slot_q;
    assign beat_number[i] = number_q;
  end

  // Store configuration read responses likewise
  for (genvar i = 0; i < RESPONSES; i++) begin : gen_response
    logic        response_clk;
    logic [31:0] value_q;
    logic        refused_q;
    logic [5:0]  slot_q;

    clock_gate u_response_gate (
      .clk         (clk),
      .enable      (response_valid && response_write_ptr[RB-1:0] == RB'(i)),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      value_q <= response_value;
      refused_q <= response_refused;
      slot_q <= response_slot;
    end

    assign response_data[i] = value_q;
    assign response_flag[i] = refused_q;
    assign response_target[i] = slot_q;
  end

  assign beats_waiting = beat_write_ptr != beat_read_ptr;
  assign responses_waiting = response_write_ptr != response_read_ptr;

  // Send only after rd_ready was seen high, read data ahead of responses
  assign send_beat = rd_ready && beats_waiting;
  assign send_response = rd_ready && !beats_waiting && responses_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write_ptr <= '0;
      beat_read_ptr <= '0;
      response_write_ptr <= '0;
      response_read_ptr <= '0;
      response_second <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      if (push_valid) begin
        beat_write_ptr <= beat_write_ptr + (BB+1)'(1);
      end
      if (send_beat) begin
        beat_read_ptr <= beat_read_ptr + (BB+1)'(1);
      end
      if (response_valid) begin
        response_write_ptr <= response_write_ptr + (RB+1)'(1);
      end
      if (send_response) begin
        response_second <= !response_second;
      end
      if (send_response && response_second) begin
        response_read_ptr <= response_read_ptr + (RB+1)'(1);
      end
      response_sent <= send_response && response_second;
    end
  end

  // Drive the rd bus registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_slot <= '0;
      rd_beat <= 1'b0;
    end else begin
      rd_valid <= send_beat || send_response;
      if (send_beat) begin
        rd_slot <= beat_slot[beat_read_ptr[BB-1:0]];
        rd_beat <= beat_number[beat_read_ptr[BB-1:0]];
      end else if (send_response) begin
        rd_slot <= response_target[response_read_ptr[RB-1:0]];
        rd_beat <= response_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_beat) begin
      rd_data <= beat_data[beat_read_ptr[BB-1:0]];
    end else if (send_response) begin
      if (response_second) begin
        rd_data <= '0;
      end else begin
        rd_data <= {223'b0, response_flag[response_read_ptr[RB-1:0]], response_data[response_read_ptr[RB-1:0]]};
      end
    end
  end

  // Check that no beat or response is lost
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push_valid || (beat_write_ptr - beat_read_ptr) != (BB+1)'(BEATS));
      assert (!response_valid || (response_write_ptr - response_read_ptr) != (RB+1)'(RESPONSES));
    end
  end

endmodule
