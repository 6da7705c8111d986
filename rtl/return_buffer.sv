// Read return buffer

module return_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // partition read returns
  input  logic [3:0]        rd_valid,
  input  logic [3:0][5:0]   rd_slot,
  input  logic [3:0]        rd_beat,
  input  logic [3:0][255:0] rd_data,
  output logic [3:0]        rd_ready,

  // slot allocation by the decoder
  input  logic              slot_alloc,
  input  logic [5:0]        slot_index,
  input  logic [5:0]        slot_tag,
  output logic              slot_free,
  input  logic              synth_valid,
  input  logic [32:0]       synth_value,
  output logic              synth_busy,

  // drain to the host port
  input  logic              read_space,
  output logic              beat_granted,
  output logic              beat_valid,
  output logic [255:0]      beat_data,
  output logic [5:0]        beat_tag,
  output logic              beat_last
);

  // Arm the checks at the first reset
  // From a random power-up state the logic can look busy before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SLOTS = 64;
  localparam int LANDING = 4;
  localparam int HEAD_COPIES = 8;

  typedef struct packed {
    logic [5:0]   slot;
    logic         beat;
    logic [255:0] data;
  } landing_t;

  logic [3:0]        head_valid;
  logic [3:0]        head_beat;
  landing_t [3:0]    head;
  logic [3:0]        pop;

  for (genvar n = 0; n < 4; n++) begin : g_landing

    // Register the returned beat on arrival
    logic         arrive_valid_q;
    landing_t     arrive_q;
    logic         arrive_clock;
    logic         arrive_load;

    // Buffer up to four beats
    landing_t     entry_q [LANDING];
    logic         entry_beat [LANDING];
    logic [1:0]   head_q;
    logic [1:0]   tail_q;
    logic [2:0]   count_q;
    logic [2:0]   count_kept;
    logic [2:0]   count_taken;
    logic         head_valid_q;
    logic         head_beat_q;
    logic         push;

    assign push = arrive_valid_q && count_q != 3'(LANDING);
    assign arrive_load = !arrive_valid_q || push;

    always_ff @(posedge clk) begin
      if (reset) begin
        arrive_valid_q <= 1'b0;
      end else if (arrive_load) begin
        arrive_valid_q <= rd_valid[n];
      end
    end

    clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (rd_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (arrive_clock)
    );

    always_ff @(posedge arrive_clock) begin
      arrive_q.slot <= rd_slot[n];
      arrive_q.beat <= rd_beat[n];
      arrive_q.data <= rd_data[n];
    end

    for (genvar i = 0; i < LANDING; i++) begin : g_entry
      logic     entry_clock;
      landing_t beat_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && tail_q == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        beat_q <= arrive_q;
      end

      assign entry_q[i] = beat_q;
      assign entry_beat[i] = beat_q.beat;
    end

    // Keep the state of the head in registers, so that arbitration starts
    // from flip-flops and a late pop only selects
    assign count_kept = count_q + {2'd0, push};
    assign count_taken = count_kept - 3'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        head_q <= 2'd0;
        tail_q <= 2'd0;
        count_q <= 3'd0;
        head_valid_q <= 1'b0;
        head_beat_q <= 1'b0;
      end else begin
        if (push) begin
          tail_q <= tail_q + 2'd1;
        end
        if (pop[n]) begin
          head_q <= head_q + 2'd1;
          count_q <= count_taken;
          head_valid_q <= (count_taken != 3'd0);
          head_beat_q <= (count_q == 3'd1) ? arrive_q.beat : entry_beat[head_q + 2'd1];
        end else begin
          count_q <= count_kept;
          head_valid_q <= (count_kept != 3'd0);
          head_beat_q <= (count_q == 3'd0) ? arrive_q.beat : entry_beat[head_q];
        end
      end
    end

    // Offer the partition a beat only while at most one is held here; up
    // to four more can be on their way when it sees the ready fall
    always_ff @(posedge clk) begin
      if (reset) begin
        rd_ready[n] <= 1'b0;
      end else begin
        rd_ready[n] <= (count_q + {2'd0, arrive_valid_q}) <= 3'd1;
      end
    end

    assign head_valid[n] = head_valid_q;
    assign head_beat[n] = head_beat_q;

    // Select the head through copies of its pointer
    // One pointer bit fanned out to the select of all 263 bits of the
    // head, and the top's setup path from it into the macros' write data
    // register missed by 91.4 ps at SS. Each copy selects 33 bits or
    // fewer; keep stops synthesis from merging the equal registers.
    (* keep *) logic [HEAD_COPIES-1:0][1:0] head_copy_q;

    for (genvar c = 0; c < HEAD_COPIES; c++) begin : g_head_copy
      always_ff @(posedge clk) begin
        if (reset) begin
          head_copy_q[c] <= 2'd0;
        end else if (pop[n]) begin
          head_copy_q[c] <= head_copy_q[c] + 2'd1;
        end
      end
    end

    for (genvar b = 0; b < $bits(landing_t); b++) begin : g_head_bit
      localparam int COPY = b * HEAD_COPIES / $bits(landing_t);
      logic [LANDING-1:0] column;
      for (genvar i = 0; i < LANDING; i++) begin : g_column
        assign column[i] = entry_q[i][b];
      end
      assign head[n][b] = column[head_copy_q[COPY]];
    end

    // Check that no returned beat is overwritten
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        assert (!(rd_valid[n] && !arrive_load));
      end
    end

  end

  // Track the beats of each slot
  logic [SLOTS-1:0] beat_in_a_q;
  logic [SLOTS-1:0] beat_in_b_q;
  logic [5:0]       tag_q [SLOTS];
  logic [5:0]       drain_slot_q;
  logic             drain_beat_q;
  logic [5:0]       check_slot;
  logic             line_ready_q;
  logic             drain_want_a;
  logic             drain_want_b;
  logic             drain_read;

  // Look one slot ahead while beat 1 drains. A line stays complete until
  // it is freed, so the registered check may lag but is never wrong.
  assign check_slot = drain_beat_q ? drain_slot_q + 6'd1 : drain_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_ready_q <= 1'b0;
    end else begin
      line_ready_q <= beat_in_a_q[check_slot] && beat_in_b_q[check_slot];
    end
  end

  // Take a macro from the writers only in a cycle that really reads it,
  // because a drain stalled by the host must not stop the partitions
  assign drain_read = read_space && (drain_beat_q || line_ready_q);
  assign drain_want_a = drain_read && !drain_beat_q;
  assign drain_want_b = drain_read && drain_beat_q;
  assign slot_free = drain_want_b;
  assign beat_granted = drain_read;

  // Hold a line written by the decoder
  logic        synth_a_q;
  logic        synth_b_q;
  logic [5:0]  synth_slot_q;
  logic [32:0] synth_value_q;

  assign synth_busy = synth_a_q || synth_b_q;

  // Pick one channel beat for each macro in turn
  logic [3:0] want_a;
  logic [3:0] want_b;
  logic [3:0] turn_a_q;
  logic [3:0] turn_b_q;
  logic [3:0] grant_a;
  logic [3:0] grant_b;

  function automatic logic [3:0] lowest(input logic [3:0] request);
    return request & ~(request - 4'd1);
  endfunction

  function automatic logic [3:0] above(input logic [2:0] grant);
    return {grant[2] || grant[1] || grant[0], grant[1] || grant[0], grant[0], 1'b0};
  endfunction

  assign want_a = head_valid & ~head_beat;
  assign want_b = head_valid & head_beat;
  assign grant_a = ((want_a & turn_a_q) != 4'd0) ? lowest(want_a & turn_a_q) : lowest(want_a);
  assign grant_b = ((want_b & turn_b_q) != 4'd0) ? lowest(want_b & turn_b_q) : lowest(want_b);

  // Share each macro between writers and the drain
  logic         write_a;
  logic         write_b;
  logic         channel_a;
  logic         channel_b;
  logic [5:0]   write_slot_a;
  logic [5:0]   write_slot_b;
  logic [255:0] write_data_a;
  logic [255:0] write_data_b;
  landing_t     chosen_a;
  landing_t     chosen_b;

  always_comb begin
    chosen_a = '0;
    chosen_b = '0;
    for (int n = 0; n < 4; n++) begin
      chosen_a = chosen_a | (grant_a[n] ? head[n] : '0);
      chosen_b = chosen_b | (grant_b[n] ? head[n] : '0);
    end
  end

  assign write_a = (synth_a_q || want_a != 4'd0) && !drain_want_a;
  assign write_b = (synth_b_q || want_b != 4'd0) && !drain_want_b;
  assign channel_a = write_a && !synth_a_q;
  assign channel_b = write_b && !synth_b_q;
  assign write_slot_a = synth_a_q ? synth_slot_q : chosen_a.slot;
  assign write_slot_b = synth_b_q ? synth_slot_q : chosen_b.slot;
  assign write_data_a = synth_a_q ? {223'd0, synth_value_q} : chosen_a.data;
  assign write_data_b = synth_b_q ? 256'd0 : chosen_b.data;
  assign pop = (channel_a ? grant_a : 4'd0) | (channel_b ? grant_b : 4'd0);

  logic [255:0] a_read_data;
  logic [255:0] b_read_data;

  // Register each macro's inputs beside it
  // The landing heads reach both macros through the channel select, which
  // fans each head bit out to tens of loads, so the macros take their
  // enable, address and write data from a register stage one cycle later.
  // Writes and drain reads pass the stage in the order decided here, so a
  // slot is still written before its drain reads it.
  logic         a_enable_q;
  logic         a_write_q;
  logic [5:0]   a_address_q;
  logic [255:0] a_write_data_q;
  logic         b_enable_q;
  logic         b_write_q;
  logic [5:0]   b_address_q;
  logic [255:0] b_write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_enable_q <= 1'b0;
      b_enable_q <= 1'b0;
    end else begin
      a_enable_q <= write_a || drain_want_a;
      b_enable_q <= write_b || drain_want_b;
    end
  end

  always_ff @(posedge clk) begin
    a_write_q <= write_a;
    a_address_q <= drain_want_a ? drain_slot_q : write_slot_a;
    b_write_q <= write_b;
    b_address_q <= drain_want_b ? drain_slot_q : write_slot_b;
  end

  // Load the write data only for a write, so that idle cycles leave it still
  logic a_data_clock;
  logic b_data_clock;

  clock_gate u_a_data_gate (
    .clk         (clk),
    .enable      (write_a),
    .test_enable (scan_en),
    .gated_clk   (a_data_clock)
  );

  clock_gate u_b_data_gate (
    .clk         (clk),
    .enable      (write_b),
    .test_enable (scan_en),
    .gated_clk   (b_data_clock)
  );

  always_ff @(posedge a_data_clock) begin
    a_write_data_q <= write_data_a;
  end

  always_ff @(posedge b_data_clock) begin
    b_write_data_q <= write_data_b;
  end

  sram_64x256 u_return_a (
    .clk        (clk),
    .enable     (a_enable_q),
    .write      (a_write_q),
    .address    (a_address_q),
    .write_data (a_write_data_q),
    .read_data  (a_read_data)
  );

  sram_64x256 u_return_b (
    .clk        (clk),
    .enable     (b_enable_q),
    .write      (b_write_q),
    .address    (b_address_q),
    .write_data (b_write_data_q),
    .read_data  (b_read_data)
  );

  // Update slot and arbitration state
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_in_a_q <= '0;
      beat_in_b_q <= '0;
      drain_slot_q <= 6'd0;
      drain_beat_q <= 1'b0;
      synth_a_q <= 1'b0;
      synth_b_q <= 1'b0;
      turn_a_q <= 4'hf;
      turn_b_q <= 4'hf;
    end else begin
      if (write_a) begin
        beat_in_a_q[write_slot_a] <= 1'b1;
      end
      if (write_b) begin
        beat_in_b_q[write_slot_b] <= 1'b1;
      end
      if (slot_free) begin
        beat_in_a_q[drain_slot_q] <= 1'b0;
        beat_in_b_q[drain_slot_q] <= 1'b0;
        drain_slot_q <= drain_slot_q + 6'd1;
      end
      if (drain_read) begin
        drain_beat_q <= !drain_beat_q;
      end
      if (synth_valid) begin
        synth_a_q <= 1'b1;
        synth_b_q <= 1'b1;
      end else begin
        if (write_a && synth_a_q) begin
          synth_a_q <= 1'b0;
        end
        if (write_b && synth_b_q) begin
          synth_b_q <= 1'b0;
        end
      end
      if (channel_a) begin
        turn_a_q <= above(grant_a[2:0]);
      end
      if (channel_b) begin
        turn_b_q <= above(grant_b[2:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (synth_valid) begin
      synth_slot_q <= slot_index;
      synth_value_q <= synth_value;
    end
    if (slot_alloc) begin
      tag_q[slot_index] <= slot_tag;
    end
  end

  // Send the read beat to the host port
  // The beat leaves two cycles after its drain: one in the macros' register
  // stage and one in the macro.
  logic       drain_read_q;
  logic       drain_b_q;
  logic [5:0] drain_tag_q;
  logic       beat_valid_q;
  logic       beat_b_q;
  logic [5:0] beat_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_read_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      drain_read_q <= drain_read;
      beat_valid_q <= drain_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_b_q <= drain_beat_q;
      drain_tag_q <= tag_q[drain_slot_q];
    end
    if (drain_read_q) begin
      beat_b_q <= drain_b_q;
      beat_tag_q <= drain_tag_q;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = beat_b_q ? b_read_data : a_read_data;
  assign beat_tag = beat_tag_q;
  assign beat_last = beat_b_q;

  // Check slot ownership
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(write_a && slot_free && write_slot_a == drain_slot_q));
      assert (!(write_b && slot_free && write_slot_b == drain_slot_q));
      assert (!(synth_valid && synth_busy));
      assert (!(write_a && beat_in_a_q[write_slot_a]));
      assert (!(write_b && beat_in_b_q[write_slot_b]));
    end
  end

endmodule
