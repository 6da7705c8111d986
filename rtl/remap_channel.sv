// Channel partition of the remap engine

module remap_channel
  import remap_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [10:0]  req_region,
  input  logic [18:0]  req_offset,
  input  logic [5:0]   req_slot,
  output logic         req_credit,

  input  logic         wr_valid,
  input  logic [255:0] wr_data,

  output logic         rd_valid,
  output logic [5:0]   rd_slot,
  output logic         rd_beat,
  output logic [255:0] rd_data,
  input  logic         rd_ready,

  input  logic [4:0]   cfg_region_shift,
  input  logic [31:0]  cfg_swap_threshold,
  input  logic         cfg_swap_enable,
  output logic         cfg_locked,

  output logic         media_dfi_clk,
  output logic         media_ca_clk,
  output logic         media_cmd_valid,
  output logic [31:0]  media_cmd,
  output logic         media_wdata_valid,
  output logic [127:0] media_wdata,
  input  logic         media_rdata_valid,
  input  logic [127:0] media_rdata
);

  localparam int QD = QUEUE_DEPTH;
  localparam int EB = ENTRY_BITS;

  // Clocks and reset
  logic core_reset;
  logic [1:0] phase;
  logic clk_dfi;
  logic clk_ca;

  // Pin registers, the request registers being stage S3
  logic         s3_valid;
  logic [1:0]   s3_op;
  logic [10:0]  s3_region;
  logic [18:0]  s3_offset;
  logic [5:0]   s3_slot;
  logic [EB-1:0] s3_entry;
  logic         write_valid;
  logic [255:0] write_data;
  logic         read_ready;
  logic [4:0]   region_shift;
  logic [31:0]  swap_threshold;
  logic         swap_enable;
  logic         locked;

  // Queue entries
  logic [QD-1:0]   load_beat0;
  logic [QD-1:0]   load_beat1;
  logic [QD-1:0]   entry_data_ready;
  logic [EB-1:0]   value_entry;
  logic [31:0]     entry_value;
  logic [4*QD-1:0] quarter_select;
  logic [127:0]    entry_quarter;

  // Control block
  logic          init_done;
  logic          place_valid;
  logic [EB-1:0] place_entry;
  logic          place_write;
  logic [29:0]   place_line;
  logic          chunk_valid;
  logic [10:0]   chunk_pa;
  logic [10:0]   chunk_pb;
  logic [18:0]   chunk_base;
  logic          chunk_done;
  logic          swap_write_issued;
  logic [10:0]   swap_write_region;
  logic          queue_empty;
  logic          release_valid;
  logic [EB-1:0] release_entry;
  logic          response_valid;
  logic [5:0]    response_slot;
  logic [31:0]   response_value;
  logic          response_refused;

  // Media traffic
  logic          command_load;
  logic          command_valid;
  logic          command_write;
  logic [29:0]   command_line;
  logic          copy_select_low;
  logic          copy_select_high;
  logic          select_valid;
  logic [255:0]  copy_data;
  logic          read_expected;
  logic          beat_take;
  logic          beat_index;
  logic [255:0]  beat_data;
  logic          return_push;
  logic [5:0]    return_slot;
  logic          return_beat;
  logic          read_done_valid;
  logic [EB-1:0] read_done_entry;
  logic          write_done_valid;
  logic [EB-1:0] write_done_entry;
  logic          response_sent;

  channel_clocks u_clocks (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .phase         (phase),
    .clk_dfi       (clk_dfi),
    .clk_ca        (clk_ca),
    .media_dfi_clk (media_dfi_clk),
    .media_ca_clk  (media_ca_clk)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Register the north pins
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
      write_valid <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      s3_valid <= req_valid;
      write_valid <= wr_valid;
      read_ready <= rd_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_op <= req_op;
    s3_region <= req_region;
    s3_offset <= req_offset;
    s3_slot <= req_slot;
    write_data <= wr_data;
    region_shift <= cfg_region_shift;
    swap_threshold <= cfg_swap_threshold;
    swap_enable <= cfg_swap_enable;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_locked <= 1'b0;
    end else begin
      cfg_locked <= locked;
    end
  end

  request_input u_input (
    .clk              (clk_core),
    .reset            (core_reset),
    .init_done        (init_done),
    .s3_valid         (s3_valid),
    .s3_op            (s3_op),
    .s3_entry         (s3_entry),
    .wr_valid         (write_valid),
    .load_beat0       (load_beat0),
    .load_beat1       (load_beat1),
    .entry_data_ready (entry_data_ready),
    .read_done_valid  (read_done_valid),
    .read_done_entry  (read_done_entry),
    .write_done_valid (write_done_valid),
    .write_done_entry (write_done_entry),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .response_sent    (response_sent),
    .req_credit       (req_credit)
  );

  entry_store u_entries (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .wr_data        (write_data),
    .load_beat0     (load_beat0),
    .load_beat1     (load_beat1),
    .value_entry    (value_entry),
    .entry_value    (entry_value),
    .quarter_select (quarter_select),
    .entry_quarter  (entry_quarter)
  );

  channel_control u_control (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .cfg_region_shift   (region_shift),
    .cfg_swap_threshold (swap_threshold),
    .cfg_swap_enable    (swap_enable),
    .s3_valid           (s3_valid),
    .s3_op              (s3_op),
    .s3_region          (s3_region),
    .s3_offset          (s3_offset),
    .s3_slot            (s3_slot),
    .s3_entry           (s3_entry),
    .entry_data_ready   (entry_data_ready),
    .entry_value        (entry_value),
    .chunk_done         (chunk_done),
    .swap_write_issued  (swap_write_issued),
    .swap_write_region  (swap_write_region),
    .queue_empty        (queue_empty),
    .init_done          (init_done),
    .place_valid        (place_valid),
    .place_entry        (place_entry),
    .place_write        (place_write),
    .place_line         (place_line),
    .chunk_valid        (chunk_valid),
    .chunk_pa           (chunk_pa),
    .chunk_pb           (chunk_pb),
    .chunk_base         (chunk_base),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .response_valid     (response_valid),
    .response_slot      (response_slot),
    .response_value     (response_value),
    .response_refused   (response_refused),
    .value_entry        (value_entry),
    .cfg_locked         (locked)
  );

  media_queue u_queue (
    .clk               (clk_core),
    .reset             (core_reset),
    .phase             (phase),
    .region_shift      (region_shift),
    .s3_valid          (s3_valid),
    .s3_slot           (s3_slot),
    .s3_entry          (s3_entry),
    .entry_data_ready  (entry_data_ready),
    .place_valid       (place_valid),
    .place_entry       (place_entry),
    .place_write       (place_write),
    .place_line        (place_line),
    .chunk_valid       (chunk_valid),
    .chunk_pa          (chunk_pa),
    .chunk_pb          (chunk_pb),
    .chunk_base        (chunk_base),
    .chunk_done        (chunk_done),
    .swap_write_issued (swap_write_issued),
    .swap_write_region (swap_write_region),
    .queue_empty       (queue_empty),
    .command_load      (command_load),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_line      (command_line),
    .quarter_select    (quarter_select),
    .copy_select_low   (copy_select_low),
    .copy_select_high  (copy_select_high),
    .select_valid      (select_valid),
    .copy_data         (copy_data),
    .read_expected     (read_expected),
    .beat_take         (beat_take),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .return_push       (return_push),
    .return_slot       (return_slot),
    .return_beat       (return_beat),
    .read_done_valid   (read_done_valid),
    .read_done_entry   (read_done_entry),
    .write_done_valid  (write_done_valid),
    .write_done_entry  (write_done_entry)
  );

  media_port u_media (
    .clk_core          (clk_core),
    .clk_dfi           (clk_dfi),
    .clk_ca            (clk_ca),
    .reset             (core_reset),
    .after_dfi_edge    (phase[0]),
    .command_load      (command_load),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_line      (command_line),
    .entry_quarter     (entry_quarter),
    .copy_data         (copy_data),
    .copy_select_low   (copy_select_low),
    .copy_select_high  (copy_select_high),
    .select_valid      (select_valid),
    .read_expected     (read_expected),
    .beat_take         (beat_take),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .media_cmd_valid   (media_cmd_valid),
    .media_cmd         (media_cmd),
    .media_wdata_valid (media_wdata_valid),
    .media_wdata       (media_wdata),
    .media_rdata_valid (media_rdata_valid),
    .media_rdata       (media_rdata)
  );

  read_return u_return (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .push_valid       (return_push),
    .push_slot        (return_slot),
    .push_beat        (return_beat),
    .push_data        (beat_data),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .response_value   (response_value),
    .response_refused (response_refused),
    .response_sent    (response_sent),
    .rd_ready         (read_ready),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_beat          (rd_beat),
    .rd_data          (rd_data)
  );

endmodule
