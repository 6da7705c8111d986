// Host port registers

module host_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // host request pins
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [47:0]  host_req,
  input  logic [5:0]   host_req_tag,

  // host write data pins
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata,

  // host read data pins
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata,
  output logic [5:0]   host_rdata_tag,
  output logic         host_rdata_last,

  // request stream to the decoder
  input  logic         accept_enable,
  output logic         request_valid,
  output logic [47:0]  request_word,
  output logic [5:0]   request_tag,
  output logic         request_direct,
  input  logic         request_take,

  // write beats to the staging buffer
  output logic         write_beat_valid,
  output logic [255:0] write_beat,
  output logic         write_ready_now,
  input  logic         write_ready_next,

  // read beats from the return buffer
  input  logic         read_beat_valid,
  input  logic [255:0] read_beat_data,
  input  logic [5:0]   read_beat_tag,
  input  logic         read_beat_last,
  input  logic         read_granted,
  output logic         read_space
);

  // Arm the checks at the first reset
  // From a random power-up state the logic can look busy before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int REQUEST_SKID = 2;
  localparam int READ_SKID = 6;

  // Register the request pins
  logic        req_valid_pin_q;
  logic [47:0] req_pin_q;
  logic [5:0]  req_tag_pin_q;
  logic        req_ready_q;
  logic        req_ready_seen_q;

  always_ff @(posedge clk) begin
    req_valid_pin_q <= host_req_valid;
    req_pin_q <= host_req;
    req_tag_pin_q <= host_req_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready_seen_q <= 1'b0;
    end else begin
      req_ready_seen_q <= req_ready_q;
    end
  end

  assign host_req_ready = req_ready_q;

  // Hold requests that the decoder cannot take
  logic        pin_request;
  logic [47:0] req_skid_word [REQUEST_SKID];
  logic [5:0]  req_skid_tag [REQUEST_SKID];
  logic        req_skid_head_q;
  logic        req_skid_tail_q;
  logic [1:0]  req_skid_count_q;
  logic        req_skid_push;
  logic        req_skid_pop;
  logic [2:0]  req_load;
  logic        req_ready_next;

  assign pin_request = req_valid_pin_q && req_ready_seen_q;
  assign request_direct = (req_skid_count_q == 2'd0);
  assign request_valid = pin_request || !request_direct;
  assign request_word = request_direct ? req_pin_q : req_skid_word[req_skid_head_q];
  assign request_tag = request_direct ? req_tag_pin_q : req_skid_tag[req_skid_head_q];

  assign req_skid_push = pin_request && (!request_direct || !request_take);
  assign req_skid_pop = request_take && !request_direct;

  // Count what may still land here, so that ready stays a plain register
  assign req_load = {1'b0, req_skid_count_q} + {2'b00, pin_request} + {2'b00, req_ready_q};
  assign req_ready_next = accept_enable && (request_take ? (req_load <= 3'd2) : (req_load <= 3'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready_q <= 1'b0;
      req_skid_head_q <= 1'b0;
      req_skid_tail_q <= 1'b0;
      req_skid_count_q <= 2'd0;
    end else begin
      req_ready_q <= req_ready_next;
      if (req_skid_push) begin
        req_skid_tail_q <= !req_skid_tail_q;
      end
      if (req_skid_pop) begin
        req_skid_head_q <= !req_skid_head_q;
      end
      req_skid_count_q <= req_skid_count_q + {1'b0, req_skid_push} - {1'b0, req_skid_pop};
    end
  end

  for (genvar i = 0; i < REQUEST_SKID; i++) begin : g_request_entry
    logic        entry_clock;
    logic [47:0] word_q;
    logic [5:0]  tag_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (req_skid_push && req_skid_tail_q == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word_q <= req_pin_q;
      tag_q <= req_tag_pin_q;
    end

    assign req_skid_word[i] = word_q;
    assign req_skid_tag[i] = tag_q;
  end

  // Register the write data pins
  logic         wdata_valid_pin_q;
  logic [255:0] wdata_pin_q;
  logic         wdata_ready_q;
  logic         wdata_ready_seen_q;

  always_ff @(posedge clk) begin
    wdata_valid_pin_q <= host_wdata_valid;
    wdata_pin_q <= host_wdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wdata_ready_q <= 1'b0;
      wdata_ready_seen_q <= 1'b0;
    end else begin
      wdata_ready_q <= write_ready_next;
      wdata_ready_seen_q <= wdata_ready_q;
    end
  end

  assign host_wdata_ready = wdata_ready_q;
  assign write_ready_now = wdata_ready_q;
  assign write_beat_valid = wdata_valid_pin_q && wdata_ready_seen_q;
  assign write_beat = wdata_pin_q;

  // Queue read beats for the pin registers
  logic [255:0] read_skid_data [READ_SKID];
  logic [5:0]   read_skid_tag [READ_SKID];
  logic         read_skid_last [READ_SKID];
  logic [2:0]   read_skid_head_q;
  logic [2:0]   read_skid_tail_q;
  logic [2:0]   read_skid_count_q;
  logic         read_space_q;
  logic         rdata_ready_toggle_q;
  logic         rdata_ready_copy_q;
  logic         rdata_ready_seen;
  logic         rdata_valid_q;
  logic         read_advance;
  logic [2:0]   read_head_next;
  logic [2:0]   read_left;
  logic [2:0]   read_count_next;
  logic [1:0]   read_flight_q;
  logic [1:0]   read_flight_next;
  logic         read_offer;

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return (entry == 3'(READ_SKID - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  // Learn one cycle late whether the pin register was taken
  // The ready pin drives only the pin register gates, so that hold repair
  // on a direct sample does not delay their enables. A toggle behind the
  // status gate, compared with its copy on the free clock, tells whether
  // ready was high at the last edge.
  assign rdata_ready_seen = rdata_ready_toggle_q ^ rdata_ready_copy_q;
  assign read_advance = rdata_ready_seen && rdata_valid_q;
  assign read_head_next = read_advance ? next_entry(read_skid_head_q) : read_skid_head_q;
  assign read_left = read_skid_count_q - {2'd0, read_advance};
  assign read_offer = (read_left != 3'd0);
  assign read_count_next = read_left + {2'd0, read_beat_valid};
  assign read_flight_next = read_flight_q + {1'b0, read_granted} - {1'b0, read_beat_valid};

  // Grant the return buffer a drain from a register. A drained beat arrives
  // two cycles after its grant, so the beats on their way are counted with
  // the ones held, and one more grant must still fit. A full-rate stream
  // keeps three beats held and two on their way, hence six entries.
  always_ff @(posedge clk) begin
    if (reset) begin
      rdata_ready_copy_q <= 1'b0;
      read_skid_head_q <= 3'd0;
      read_skid_tail_q <= 3'd0;
      read_skid_count_q <= 3'd0;
      read_flight_q <= 2'd0;
      read_space_q <= 1'b0;
    end else begin
      rdata_ready_copy_q <= rdata_ready_toggle_q;
      read_skid_head_q <= read_head_next;
      if (read_beat_valid) begin
        read_skid_tail_q <= next_entry(read_skid_tail_q);
      end
      read_skid_count_q <= read_count_next;
      read_flight_q <= read_flight_next;
      read_space_q <= {1'b0, read_count_next} + {2'b0, read_flight_next} <= 4'(READ_SKID - 1);
    end
  end

  assign read_space = read_space_q;

  for (genvar i = 0; i < READ_SKID; i++) begin : g_read_entry
    logic         entry_clock;
    logic [255:0] data_q;
    logic [5:0]   tag_q;
    logic         last_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_beat_valid && read_skid_tail_q == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= read_beat_data;
      tag_q <= read_beat_tag;
      last_q <= read_beat_last;
    end

    assign read_skid_data[i] = data_q;
    assign read_skid_tag[i] = tag_q;
    assign read_skid_last[i] = last_q;
  end

  // Clock the read pin registers only on edges with the ready pin high
  // A sender must know whether its beat is taken before it offers the next
  // one. Each gate clocks 16 registers, so that its clock pin sits near the
  // leaf latency and the ready pin fans out to 17 gates. Reset and shift
  // keep the gates open.
  localparam int READ_GROUP = 16;

  logic         output_gate_force;
  logic [255:0] read_pin_data;

  assign output_gate_force = scan_en || reset;
  assign read_pin_data = read_skid_data[read_head_next];

  for (genvar g = 0; g < 256 / READ_GROUP; g++) begin : g_read_pin_group
    logic                  group_clock;
    logic [READ_GROUP-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (host_rdata_ready),
      .test_enable (output_gate_force),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      data_q <= read_pin_data[g*READ_GROUP +: READ_GROUP];
    end

    assign host_rdata[g*READ_GROUP +: READ_GROUP] = data_q;
  end

  logic status_clock;

  clock_gate u_read_status_gate (
    .clk         (clk),
    .enable      (host_rdata_ready),
    .test_enable (output_gate_force),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (reset) begin
      rdata_ready_toggle_q <= 1'b0;
      rdata_valid_q <= 1'b0;
      host_rdata_tag <= 6'd0;
      host_rdata_last <= 1'b0;
    end else begin
      rdata_ready_toggle_q <= !rdata_ready_toggle_q;
      rdata_valid_q <= read_offer;
      host_rdata_tag <= read_skid_tag[read_head_next];
      host_rdata_last <= read_skid_last[read_head_next];
    end
  end

  assign host_rdata_valid = rdata_valid_q;

  // Check that neither skid overflows
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(req_skid_push && !req_skid_pop && req_skid_count_q == 2'd2));
      assert (!(read_beat_valid && read_left == 3'(READ_SKID)));
    end
  end

endmodule
