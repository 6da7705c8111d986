// Media request queue: issue order, command scheduling and read tracking

module media_queue
  import remap_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [1:0]               phase,
  input  logic [4:0]               region_shift,

  input  logic                     s3_valid,
  input  logic [5:0]               s3_slot,
  input  logic [ENTRY_BITS-1:0]    s3_entry,
  input  logic [QUEUE_DEPTH-1:0]   entry_data_ready,

  input  logic                     place_valid,
  input  logic [ENTRY_BITS-1:0]    place_entry,
  input  logic                     place_write,
  input  logic [29:0]              place_line,

  input  logic                     chunk_valid,
  input  logic [10:0]              chunk_pa,
  input  logic [10:0]              chunk_pb,
  input  logic [18:0]              chunk_base,
  output logic                     chunk_done,
  output logic                     swap_write_issued,
  output logic [10:0]              swap_write_region,
  output logic                     queue_empty,

  output logic                     command_load,
  output logic                     command_valid,
  output logic                     command_write,
  output logic [29:0]              command_line,

  output logic [4*QUEUE_DEPTH-1:0] quarter_select,
  output logic                     copy_select_low,
  output logic                     copy_select_high,
  output logic                     select_valid,
  output logic [255:0]             copy_data,

  output logic                     read_expected,
  input  logic                     beat_take,
  input  logic                     beat_index,
  input  logic [255:0]             beat_data,

  output logic                     return_push,
  output logic [5:0]               return_slot,
  output logic                     return_beat,

  output logic                     read_done_valid,
  output logic [ENTRY_BITS-1:0]    read_done_entry,
  output logic                     write_done_valid,
  output logic [ENTRY_BITS-1:0]    write_done_entry
);

  localparam int QD = QUEUE_DEPTH;
  localparam int EB = ENTRY_BITS;
  localparam int TRACK_DEPTH = 16;
  localparam int TB = $clog2(TRACK_DEPTH);

  // Issue list
  logic [5:0]    entry_slot [QD];
  logic [QD-1:0] placed;

  logic [EB-1:0] list_entry [2**EB];
  logic          list_write [2**EB];
  logic [29:0]   list_line [2**EB];
  logic [EB:0]   list_write_ptr;
  logic [EB:0]   list_read_ptr;
  logic [EB:0]   list_stored;
  logic          list_empty;
  logic          head_valid;
  logic [EB-1:0] head_entry;
  logic          head_write;
  logic [29:0]   head_line;
  logic          head_refill;
  logic          place_to_head;
  logic [EB+1:0] ahead_count;
  logic          chunk_go;
  logic          chunk_active;

  // Scheduler
  logic          decide;
  logic          last_read;
  logic          last_write;
  logic          host_turn;
  logic          read_slot_free;
  logic          write_slot_free;
  logic          host_ready;
  logic          chunk_read_ready;
  logic          chunk_write_ready;
  logic          chunk_ready;
  logic          pick_host;
  logic          pick_chunk;
  logic          host_issue;
  logic          chunk_issue_read;
  logic          chunk_issue_write;
  logic          issue_read;
  logic          issue_write;
  logic          read_pending;
  logic          write_pending;
  logic [29:0]   chunk_read_line;
  logic [29:0]   chunk_write_line;
  logic [4:0]    chunk_read_index;
  logic [4:0]    chunk_write_index;

  // Write data sequencer
  logic          pending_valid;
  logic          pending_copy;
  logic [EB-1:0] pending_entry;
  logic [4:0]    pending_line;
  logic          active_valid;
  logic [1:0]    active_quarter;
  logic          active_copy;
  logic [EB-1:0] active_entry;
  logic [4:0]    active_line;
  logic          step_cycle;
  logic          step_start;
  logic          step_valid;
  logic          step_copy;
  logic [EB-1:0] step_entry;
  logic [4:0]    step_line;
  logic [1:0]    step_quarter;
  logic          select_last;
  logic [EB-1:0] select_entry;

  // Read tracking
  logic          track_swap [TRACK_DEPTH];
  logic [4:0]    track_id [TRACK_DEPTH];
  logic [5:0]    track_slot [TRACK_DEPTH];
  logic [TB:0]   track_write_ptr;
  logic [TB:0]   track_read_ptr;
  logic          track_full;
  logic          head_swap;
  logic [4:0]    head_id;
  logic          line_end;

  // Keep each read's return slot with its entry
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      entry_slot[s3_entry] <= s3_slot;
    end
  end

  // Hold placed commands in order behind a head register
  assign list_empty = list_write_ptr == list_read_ptr;
  assign list_stored = list_write_ptr - list_read_ptr;
  assign head_refill = host_issue || !head_valid;
  assign place_to_head = place_valid && head_refill && list_empty;

  always_ff @(posedge clk) begin
    if (place_valid && !place_to_head) begin
      list_entry[list_write_ptr[EB-1:0]] <= place_entry;
      list_write[list_write_ptr[EB-1:0]] <= place_write;
      list_line[list_write_ptr[EB-1:0]] <= place_line;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_write_ptr <= '0;
      list_read_ptr <= '0;
      head_valid <= 1'b0;
    end else begin
      if (place_valid && !place_to_head) begin
        list_write_ptr <= list_write_ptr + (EB+1)'(1);
      end
      if (head_refill) begin
        head_valid <= !list_empty || place_valid;
        if (!list_empty) begin
          list_read_ptr <= list_read_ptr + (EB+1)'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_refill) begin
      if (!list_empty) begin
        head_entry <= list_entry[list_read_ptr[EB-1:0]];
        head_write <= list_write[list_read_ptr[EB-1:0]];
        head_line <= list_line[list_read_ptr[EB-1:0]];
      end else begin
        head_entry <= place_entry;
        head_write <= place_write;
        head_line <= place_line;
      end
    end
  end

  // Count the host commands placed ahead of the chunk
  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_count <= '0;
    end else if (chunk_valid) begin
      ahead_count <= (EB+2)'(list_stored) + (EB+2)'(head_valid) - (EB+2)'(host_issue);
    end else if (host_issue && ahead_count != '0) begin
      ahead_count <= ahead_count - (EB+2)'(1);
    end
  end

  assign chunk_go = ahead_count == '0;

  // Track entries between placement and completion
  always_ff @(posedge clk) begin
    if (reset) begin
      placed <= '0;
      queue_empty <= 1'b1;
    end else begin
      placed <= (placed | (place_valid ? (QD'(1) << place_entry) : '0))
        & ~(read_done_valid ? (QD'(1) << read_done_entry) : '0)
        & ~(write_done_valid ? (QD'(1) << write_done_entry) : '0);
      queue_empty <= (placed == '0) && !chunk_active && !place_valid;
    end
  end

  // Choose at most one command per clk_ca cycle, in the cycle that loads
  // the command stage. A read or a write leaves the next command slot free
  // of its own kind, and a running chunk and the host commands placed after
  // it take turns when both can go.
  assign decide = phase == 2'd3;
  assign read_slot_free = !last_read && !track_full;
  assign write_slot_free = !last_write;
  assign host_ready = head_valid && (head_write ? (write_slot_free && entry_data_ready[head_entry]) : read_slot_free);
  assign chunk_write_ready = write_pending && write_slot_free;
  assign chunk_read_ready = read_pending && read_slot_free;
  assign chunk_ready = chunk_write_ready || chunk_read_ready;
  assign pick_host = host_ready && (host_turn || !chunk_ready);
  assign pick_chunk = chunk_ready && !pick_host;
  assign host_issue = decide && pick_host;
  assign chunk_issue_write = decide && pick_chunk && chunk_write_ready;
  assign chunk_issue_read = decide && pick_chunk && !chunk_write_ready;
  assign issue_read = (host_issue && !head_write) || chunk_issue_read;
  assign issue_write = (host_issue && head_write) || chunk_issue_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_read <= 1'b0;
      last_write <= 1'b0;
      host_turn <= 1'b1;
    end else if (decide) begin
      last_read <= issue_read;
      last_write <= issue_write;
      if (host_ready && chunk_ready) begin
        host_turn <= !pick_host;
      end
    end
  end

  assign command_load = decide;
  assign command_valid = pick_host || pick_chunk;
  assign command_write = pick_host ? head_write : chunk_write_ready;
  assign command_line = pick_host ? head_line : (chunk_write_ready ? chunk_write_line : chunk_read_line);

  swap_copy u_swap_copy (
    .clk               (clk),
    .reset             (reset),
    .region_shift      (region_shift),
    .chunk_valid       (chunk_valid),
    .chunk_pa          (chunk_pa),
    .chunk_pb          (chunk_pb),
    .chunk_base        (chunk_base),
    .chunk_go          (chunk_go),
    .chunk_active      (chunk_active),
    .read_pending      (read_pending),
    .read_line         (chunk_read_line),
    .read_index        (chunk_read_index),
    .write_pending     (write_pending),
    .write_line        (chunk_write_line),
    .write_index       (chunk_write_index),
    .issue_read        (chunk_issue_read),
    .issue_write       (chunk_issue_write),
    .chunk_done        (chunk_done),
    .swap_write_issued (swap_write_issued),
    .swap_write_region (swap_write_region),
    .store_valid       (beat_take && head_swap && read_expected),
    .store_line        (head_id),
    .store_beat        (beat_index),
    .store_data        (beat_data),
    .fetch_valid       (step_valid && step_copy),
    .fetch_line        (step_line),
    .fetch_beat        (step_quarter[1]),
    .fetch_data        (copy_data)
  );

  // Sequence the four write data quarters of each write. The quarters
  // leave on the clk_dfi edges that follow the edge on which the media
  // samples the command, so a write issued now starts its selects two
  // cycles later. The next write is held as pending meanwhile.
  assign step_cycle = !phase[0];
  assign step_start = pending_valid && phase == 2'd2;
  assign step_valid = step_cycle && (step_start || active_valid);
  assign step_copy = step_start ? pending_copy : active_copy;
  assign step_entry = step_start ? pending_entry : active_entry;
  assign step_line = step_start ? pending_line : active_line;
  assign step_quarter = step_start ? 2'd0 : active_quarter;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (issue_write) begin
        pending_valid <= 1'b1;
      end else if (step_start) begin
        pending_valid <= 1'b0;
      end
      if (step_start) begin
        active_valid <= 1'b1;
      end else if (step_cycle && active_valid && active_quarter == 2'd3) begin
        active_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      pending_copy <= chunk_issue_write;
      pending_entry <= head_entry;
      pending_line <= chunk_write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      active_copy <= pending_copy;
      active_entry <= pending_entry;
      active_line <= pending_line;
      active_quarter <= 2'd1;
    end else if (step_cycle && active_valid) begin
      active_quarter <= active_quarter + 2'd1;
    end
  end

  // Register the quarter select for the stage beside the clk_dfi register
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else if (step_cycle) begin
      select_valid <= step_valid;
      select_last <= step_valid && !step_copy && step_quarter == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (step_cycle) begin
      quarter_select <= (step_valid && !step_copy) ? ((4*QD)'(1) << {step_entry, step_quarter}) : '0;
      copy_select_low <= step_valid && step_copy && !step_quarter[0];
      copy_select_high <= step_valid && step_copy && step_quarter[0];
      select_entry <= step_entry;
    end
  end

  // Free a host write once its last quarter is taken into the stage
  assign write_done_valid = select_last && phase[0];
  assign write_done_entry = select_entry;

  // Track issued reads in command order
  assign track_full = (track_write_ptr - track_read_ptr) == (TB+1)'(TRACK_DEPTH);
  assign read_expected = track_write_ptr != track_read_ptr;
  assign head_swap = track_swap[track_read_ptr[TB-1:0]];
  assign head_id = track_id[track_read_ptr[TB-1:0]];
  assign line_end = beat_take && beat_index && read_expected;

  always_ff @(posedge clk) begin
    if (issue_read) begin
      track_swap[track_write_ptr[TB-1:0]] <= chunk_issue_read;
      track_id[track_write_ptr[TB-1:0]] <= chunk_issue_read ? chunk_read_index : 5'(head_entry);
      track_slot[track_write_ptr[TB-1:0]] <= entry_slot[head_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      track_write_ptr <= '0;
      track_read_ptr <= '0;
    end else begin
      if (issue_read) begin
        track_write_ptr <= track_write_ptr + (TB+1)'(1);
      end
      if (line_end) begin
        track_read_ptr <= track_read_ptr + (TB+1)'(1);
      end
    end
  end

  // Send host read beats to the return path and free the entry after the last
  assign return_push = beat_take && read_expected && !head_swap;
  assign return_slot = track_slot[track_read_ptr[TB-1:0]];
  assign return_beat = beat_index;
  assign read_done_valid = line_end && !head_swap;
  assign read_done_entry = head_id[EB-1:0];

  // Check the schedule
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(place_valid && chunk_valid));
      assert (!(step_start && active_valid));
      assert (!(issue_write && pending_valid));
      assert (!place_valid || list_stored != (EB+1)'(QD) || head_refill);
    end
  end

endmodule
