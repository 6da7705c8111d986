// Channel lookup, wear leveling and configuration

module channel_control
  import remap_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  // global registers
  input  logic [4:0]             cfg_region_shift,
  input  logic [31:0]            cfg_swap_threshold,
  input  logic                   cfg_swap_enable,
  output logic                   cfg_locked,

  // requests from the input register
  input  logic                   s3_valid,
  input  logic [1:0]             s3_op,
  input  logic [10:0]            s3_region,
  input  logic [18:0]            s3_offset,
  input  logic [5:0]             s3_slot,
  input  logic [ENTRY_BITS-1:0]  s3_entry,
  output logic                   init_done,

  // queue entries
  input  logic [QUEUE_DEPTH-1:0] entry_data_ready,
  input  logic [31:0]            entry_value,
  output logic [ENTRY_BITS-1:0]  value_entry,
  input  logic                   queue_empty,

  // placement in the issue order
  output logic                   place_valid,
  output logic [ENTRY_BITS-1:0]  place_entry,
  output logic                   place_write,
  output logic [29:0]            place_line,

  // swap chunks
  output logic                   chunk_valid,
  output logic [10:0]            chunk_pa,
  output logic [10:0]            chunk_pb,
  output logic [18:0]            chunk_base,
  input  logic                   chunk_done,
  input  logic                   swap_write_issued,
  input  logic [10:0]            swap_write_region,

  // configuration results
  output logic                   release_valid,
  output logic [ENTRY_BITS-1:0]  release_entry,
  output logic                   response_valid,
  output logic [5:0]             response_slot,
  output logic [31:0]            response_value,
  output logic                   response_refused
);

  localparam int REQUEST_BITS = 2 + 11 + 19 + 6 + ENTRY_BITS;

  logic        init_active;
  logic [7:0]  init_word;

  logic [REQUEST_BITS-1:0] s3_request;
  logic [REQUEST_BITS-1:0] head_request;
  logic                    head_valid;
  logic                    head_pop;
  logic [1:0]              head_op;
  logic [10:0]             head_region;
  logic [18:0]             head_offset;
  logic [5:0]              head_slot;
  logic [ENTRY_BITS-1:0]   head_entry;

  logic                  s4_valid;
  logic [1:0]            s4_op;
  logic [10:0]           s4_region;
  logic [1:0]            s4_space;
  logic [5:0]            s4_slot;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic                  lookup_place;
  logic                  intake_block;
  logic [10:0]           place_region;
  logic [10:0]           place_physical;
  logic                  host_write_placed;
  logic [1:0]            writes_pending;

  logic        lookup_op_valid;
  logic        lookup_op_write;
  logic [10:0] lookup_op_region;
  logic [10:0] lookup_op_value;
  logic        table_op_done;
  logic [10:0] table_op_data;

  logic        search_start;
  logic [10:0] search_target;
  logic        search_done;
  logic        search_found;
  logic [10:0] search_region;

  logic        overlay_on;
  logic [10:0] swap_region_a;
  logic [10:0] swap_region_b;
  logic [10:0] swap_physical_a;
  logic [10:0] swap_physical_b;
  logic [15:0] chunk_index;
  logic        chunk_active;
  logic        marker_wanted;
  logic        sequence_op_valid;
  logic [10:0] sequence_op_region;
  logic [10:0] sequence_op_value;
  logic        check_valid;
  logic [10:0] check_region;
  logic        check_done;
  logic [31:0] check_data;
  logic        swap_active;
  logic [31:0] swap_count;
  logic [10:0] pair_a;
  logic [10:0] pair_b;
  logic        swap_ended;
  logic        swap_abandoned;

  logic        config_retire;
  logic        config_write_busy;
  logic        config_table_valid;
  logic        config_table_write;
  logic [10:0] config_table_region;
  logic [10:0] config_table_value;
  logic        config_counter_valid;
  logic        config_counter_write;
  logic [10:0] config_counter_region;
  logic [31:0] config_counter_value;
  logic        config_counter_done;
  logic [31:0] config_counter_data;
  logic        config_tracker_clear;
  logic        config_cold_invalidate;

  logic        increment_full;
  logic        increments_idle;
  logic        sweep_valid;
  logic [9:0]  sweep_index;
  logic        sweep_renorm;
  logic        sweep_grant;
  logic        sweep_result_valid;
  logic [63:0] sweep_result_data;

  logic        hot_valid;
  logic [10:0] hot_logical;
  logic [10:0] hot_physical;
  logic [31:0] hot_count;
  logic        hot_settled;
  logic        tracker_clear;

  logic        cold_valid;
  logic [10:0] cold_region;
  logic [31:0] cold_count;
  logic        cold_invalidate;

  logic        quiet;

  // Initialize the table and counters, one word of each macro per cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_word <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_word <= init_word + 1'b1;
      if (&init_word) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_active = !init_done;

  // Queue requests in front of S4
  assign s3_request = {s3_op, s3_region, s3_offset, s3_slot, s3_entry};
  assign {head_op, head_region, head_offset, head_slot, head_entry} = head_request;

  request_fifo #(
    .WIDTH (REQUEST_BITS)
  ) u_requests (
    .clk        (clk),
    .reset      (core_reset),
    .push       (s3_valid),
    .push_data  (s3_request),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_request)
  );

  // Hold lookups for a chunk marker or a full increment queue
  assign intake_block = marker_wanted || increment_full;

  region_lookup u_lookup (
    .clk             (clk),
    .reset           (core_reset),
    .init_active     (init_active),
    .init_word       (init_word),
    .region_shift    (cfg_region_shift),
    .head_valid      (head_valid),
    .head_op         (head_op),
    .head_region     (head_region),
    .head_offset     (head_offset),
    .head_slot       (head_slot),
    .head_entry      (head_entry),
    .intake_block    (intake_block),
    .head_pop        (head_pop),
    .s4_valid        (s4_valid),
    .s4_op           (s4_op),
    .s4_region       (s4_region),
    .s4_space        (s4_space),
    .s4_slot         (s4_slot),
    .s4_entry        (s4_entry),
    .config_retire   (config_retire),
    .lookup_place    (lookup_place),
    .overlay_on      (overlay_on),
    .swap_region_a   (swap_region_a),
    .swap_region_b   (swap_region_b),
    .swap_physical_a (swap_physical_a),
    .swap_physical_b (swap_physical_b),
    .chunk_index     (chunk_index),
    .chunk_active    (chunk_active),
    .place_valid     (place_valid),
    .place_entry     (place_entry),
    .place_write     (place_write),
    .place_line      (place_line),
    .place_region    (place_region),
    .place_physical  (place_physical),
    .table_op_valid  (lookup_op_valid),
    .table_op_write  (lookup_op_write),
    .table_op_region (lookup_op_region),
    .table_op_value  (lookup_op_value),
    .table_op_done   (table_op_done),
    .table_op_data   (table_op_data),
    .search_start    (search_start),
    .search_target   (search_target),
    .search_done     (search_done),
    .search_found    (search_found),
    .search_region   (search_region)
  );

  // Share the entry access between configuration and the table update
  assign lookup_op_valid = config_table_valid || sequence_op_valid;
  assign lookup_op_write = sequence_op_valid || config_table_write;
  assign lookup_op_region = sequence_op_valid ? sequence_op_region : config_table_region;
  assign lookup_op_value = sequence_op_valid ? sequence_op_value : config_table_value;

  swap_sequencer u_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .init_done       (init_done),
    .region_shift    (cfg_region_shift),
    .swap_threshold  (cfg_swap_threshold),
    .swap_enable     (cfg_swap_enable),
    .hot_valid       (hot_valid),
    .hot_logical     (hot_logical),
    .hot_physical    (hot_physical),
    .hot_count       (hot_count),
    .cold_valid      (cold_valid),
    .cold_region     (cold_region),
    .cold_count      (cold_count),
    .increments_idle (increments_idle),
    .config_write_busy (config_write_busy),
    .check_valid     (check_valid),
    .check_region    (check_region),
    .check_done      (check_done),
    .check_data      (check_data),
    .search_start    (search_start),
    .search_target   (search_target),
    .search_done     (search_done),
    .search_found    (search_found),
    .search_region   (search_region),
    .marker_wanted   (marker_wanted),
    .lookup_place    (lookup_place),
    .chunk_valid     (chunk_valid),
    .chunk_pa        (chunk_pa),
    .chunk_pb        (chunk_pb),
    .chunk_base      (chunk_base),
    .chunk_done      (chunk_done),
    .table_op_valid  (sequence_op_valid),
    .table_op_region (sequence_op_region),
    .table_op_value  (sequence_op_value),
    .table_op_done   (table_op_done),
    .overlay_on      (overlay_on),
    .swap_region_a   (swap_region_a),
    .swap_region_b   (swap_region_b),
    .swap_physical_a (swap_physical_a),
    .swap_physical_b (swap_physical_b),
    .chunk_index     (chunk_index),
    .chunk_active    (chunk_active),
    .swap_active     (swap_active),
    .swap_count      (swap_count),
    .pair_a          (pair_a),
    .pair_b          (pair_b),
    .swap_ended      (swap_ended),
    .swap_abandoned  (swap_abandoned)
  );

  // Count host writes at placement and swap writes at issue
  assign host_write_placed = place_valid && place_write;
  assign writes_pending = {1'b0, host_write_placed} + {1'b0, s4_valid && s4_op == REQ_WRITE};

  wear_counters u_counters (
    .clk                (clk),
    .reset              (core_reset),
    .init_active        (init_active),
    .init_word          (init_word),
    .host_increment     (host_write_placed),
    .host_region        (place_physical),
    .swap_increment     (swap_write_issued),
    .swap_region        (swap_write_region),
    .writes_pending     (writes_pending),
    .increment_full     (increment_full),
    .increments_idle    (increments_idle),
    .config_valid       (config_counter_valid),
    .config_write       (config_counter_write),
    .config_region      (config_counter_region),
    .config_value       (config_counter_value),
    .config_done        (config_counter_done),
    .config_data        (config_counter_data),
    .check_valid        (check_valid),
    .check_region       (check_region),
    .check_done         (check_done),
    .check_data         (check_data),
    .sweep_valid        (sweep_valid),
    .sweep_index        (sweep_index),
    .sweep_renorm       (sweep_renorm),
    .sweep_grant        (sweep_grant),
    .sweep_result_valid (sweep_result_valid),
    .sweep_result_data  (sweep_result_data)
  );

  // Clear the trackers at every swap end, abandoned swap and table or counter write
  assign tracker_clear = swap_ended || swap_abandoned || config_tracker_clear;
  assign cold_invalidate = swap_ended || config_cold_invalidate;

  hot_tracker u_hot (
    .clk             (clk),
    .reset           (core_reset),
    .clear           (tracker_clear),
    .update_valid    (host_write_placed),
    .update_logical  (place_region),
    .update_physical (place_physical),
    .hot_valid       (hot_valid),
    .hot_logical     (hot_logical),
    .hot_physical    (hot_physical),
    .hot_count       (hot_count),
    .settled         (hot_settled)
  );

  cold_sweep u_cold (
    .clk          (clk),
    .reset        (core_reset),
    .enable       (init_done),
    .invalidate   (cold_invalidate),
    .sweep_valid  (sweep_valid),
    .sweep_index  (sweep_index),
    .sweep_renorm (sweep_renorm),
    .sweep_grant  (sweep_grant),
    .result_valid (sweep_result_valid),
    .result_data  (sweep_result_data),
    .cold_valid   (cold_valid),
    .cold_region  (cold_region),
    .cold_count   (cold_count)
  );

  // Let a configuration access go once earlier placements have been counted
  assign quiet = !place_valid && hot_settled && increments_idle;

  channel_config u_config (
    .clk               (clk),
    .reset             (core_reset),
    .swap_enable       (cfg_swap_enable),
    .s4_valid          (s4_valid),
    .s4_op             (s4_op),
    .s4_region         (s4_region),
    .s4_space          (s4_space),
    .s4_slot           (s4_slot),
    .s4_entry          (s4_entry),
    .config_retire     (config_retire),
    .config_write_busy (config_write_busy),
    .entry_data_ready  (entry_data_ready),
    .entry_value       (entry_value),
    .value_entry       (value_entry),
    .quiet             (quiet),
    .renorm_active     (sweep_renorm),
    .table_op_valid    (config_table_valid),
    .table_op_write    (config_table_write),
    .table_op_region   (config_table_region),
    .table_op_value    (config_table_value),
    .table_op_done     (table_op_done),
    .table_op_data     (table_op_data),
    .counter_op_valid  (config_counter_valid),
    .counter_op_write  (config_counter_write),
    .counter_op_region (config_counter_region),
    .counter_op_value  (config_counter_value),
    .counter_op_done   (config_counter_done),
    .counter_op_data   (config_counter_data),
    .swap_active       (swap_active),
    .swap_count        (swap_count),
    .chunk_number      (chunk_index[14:0]),
    .pair_a            (pair_a),
    .pair_b            (pair_b),
    .hot_valid         (hot_valid),
    .hot_logical       (hot_logical),
    .hot_physical      (hot_physical),
    .hot_count         (hot_count),
    .cold_valid        (cold_valid),
    .cold_region       (cold_region),
    .cold_count        (cold_count),
    .swap_ended        (swap_ended),
    .swap_abandoned    (swap_abandoned),
    .tracker_clear     (config_tracker_clear),
    .cold_invalidate   (config_cold_invalidate),
    .response_valid    (response_valid),
    .response_slot     (response_slot),
    .response_value    (response_value),
    .response_refused  (response_refused),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .cfg_locked        (cfg_locked)
  );

  // Markers and host placements share the issue order one at a time
  assert property (@(posedge clk) disable iff (core_reset) !(chunk_valid && place_valid));
  assert property (@(posedge clk) disable iff (core_reset) !(config_table_valid && sequence_op_valid));

endmodule
