// Wear-leveling remap engine

module remap_engine
  import remap_pkg::*;
(
  // clock, reset and test
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // host request
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [47:0]  host_req,
  input  logic [5:0]   host_req_tag,

  // host write data
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata,

  // host read data
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata,
  output logic [5:0]   host_rdata_tag,
  output logic         host_rdata_last,

  // media channel 0
  output logic         m0_dfi_clk,
  output logic         m0_ca_clk,
  output logic         m0_cmd_valid,
  output logic [31:0]  m0_cmd,
  output logic         m0_wdata_valid,
  output logic [127:0] m0_wdata,
  input  logic         m0_rdata_valid,
  input  logic [127:0] m0_rdata,

  // media channel 1
  output logic         m1_dfi_clk,
  output logic         m1_ca_clk,
  output logic         m1_cmd_valid,
  output logic [31:0]  m1_cmd,
  output logic         m1_wdata_valid,
  output logic [127:0] m1_wdata,
  input  logic         m1_rdata_valid,
  input  logic [127:0] m1_rdata,

  // media channel 2
  output logic         m2_dfi_clk,
  output logic         m2_ca_clk,
  output logic         m2_cmd_valid,
  output logic [31:0]  m2_cmd,
  output logic         m2_wdata_valid,
  output logic [127:0] m2_wdata,
  input  logic         m2_rdata_valid,
  input  logic [127:0] m2_rdata,

  // media channel 3
  output logic         m3_dfi_clk,
  output logic         m3_ca_clk,
  output logic         m3_cmd_valid,
  output logic [31:0]  m3_cmd,
  output logic         m3_wdata_valid,
  output logic [127:0] m3_wdata,
  input  logic         m3_rdata_valid,
  input  logic [127:0] m3_rdata
);

  // Select the scan clock in test mode
  logic core_clock;

  clock_mux u_test_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  // Pipeline the reset
  logic       core_reset;
  logic [3:0] channel_rst_n;

  reset_pipeline u_reset_pipeline (
    .clk           (core_clock),
    .rst_n         (rst_n),
    .channel_rst_n (channel_rst_n),
    .core_reset    (core_reset)
  );

  // Register the host port
  logic         init_done;
  logic         request_valid;
  logic [47:0]  request_word;
  logic [5:0]   request_tag;
  logic         request_direct;
  logic         request_take;
  logic         write_beat_valid;
  logic [255:0] write_beat;
  logic         write_ready_now;
  logic         write_ready_next;
  logic         read_beat_valid;
  logic [255:0] read_beat_data;
  logic [5:0]   read_beat_tag;
  logic         read_beat_last;
  logic         read_space;
  logic         read_granted;

  host_port u_host_port (
    .clk              (core_clock),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req         (host_req),
    .host_req_tag     (host_req_tag),
    .host_wdata_valid (host_wdata_valid),
    .host_wdata_ready (host_wdata_ready),
    .host_wdata       (host_wdata),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_ready (host_rdata_ready),
    .host_rdata       (host_rdata),
    .host_rdata_tag   (host_rdata_tag),
    .host_rdata_last  (host_rdata_last),
    .accept_enable    (init_done),
    .request_valid    (request_valid),
    .request_word     (request_word),
    .request_tag      (request_tag),
    .request_direct   (request_direct),
    .request_take     (request_take),
    .write_beat_valid (write_beat_valid),
    .write_beat       (write_beat),
    .write_ready_now  (write_ready_now),
    .write_ready_next (write_ready_next),
    .read_beat_valid  (read_beat_valid),
    .read_beat_data   (read_beat_data),
    .read_beat_tag    (read_beat_tag),
    .read_beat_last   (read_beat_last),
    .read_granted     (read_granted),
    .read_space       (read_space)
  );

  // Decode requests and hold the global registers
  logic        header_valid;
  logic [1:0]  header_channel;
  logic [1:0]  header_op;
  logic [10:0] header_region;
  logic [18:0] header_offset;
  logic [5:0]  header_slot;
  logic [3:0]  header_space;
  logic        channels_idle;
  logic        line_push;
  logic        line_to_channel;
  logic        line_global;
  logic [1:0]  line_channel;
  logic        line_space;
  logic        global_value_valid;
  logic [31:0] global_value;
  logic        bus_idle;
  logic        slot_alloc;
  logic [5:0]  slot_index;
  logic [5:0]  slot_tag;
  logic        slot_free;
  logic        synth_valid;
  logic [32:0] synth_value;
  logic        synth_busy;
  logic [3:0]  cfg_locked;
  logic [4:0]  cfg_region_shift;
  logic [31:0] cfg_swap_threshold;
  logic        cfg_swap_enable;

  config_decoder u_config_decoder (
    .clk                (core_clock),
    .reset              (core_reset),
    .request_valid      (request_valid),
    .request_word       (request_word),
    .request_tag        (request_tag),
    .request_take       (request_take),
    .header_valid       (header_valid),
    .header_channel     (header_channel),
    .header_op          (header_op),
    .header_region      (header_region),
    .header_offset      (header_offset),
    .header_slot        (header_slot),
    .header_space       (header_space),
    .channels_idle      (channels_idle),
    .line_push          (line_push),
    .line_to_channel    (line_to_channel),
    .line_global        (line_global),
    .line_channel       (line_channel),
    .line_space         (line_space),
    .global_value_valid (global_value_valid),
    .global_value       (global_value),
    .bus_idle           (bus_idle),
    .slot_alloc         (slot_alloc),
    .slot_index         (slot_index),
    .slot_tag           (slot_tag),
    .slot_free          (slot_free),
    .synth_valid        (synth_valid),
    .synth_value        (synth_value),
    .synth_busy         (synth_busy),
    .cfg_locked         (cfg_locked),
    .cfg_region_shift   (cfg_region_shift),
    .cfg_swap_threshold (cfg_swap_threshold),
    .cfg_swap_enable    (cfg_swap_enable)
  );

  // Dispatch headers to the channels
  logic [3:0]       write_sent;
  logic [3:0]       queue_empty;
  logic [3:0]       credit_ready;
  logic [3:0]       req_valid;
  logic [3:0][1:0]  req_op;
  logic [3:0][10:0] req_region;
  logic [3:0][18:0] req_offset;
  logic [3:0][5:0]  req_slot;
  logic [3:0]       req_credit;

  dispatch u_dispatch (
    .clk            (core_clock),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .header_valid   (header_valid),
    .header_channel (header_channel),
    .header_op      (header_op),
    .header_region  (header_region),
    .header_offset  (header_offset),
    .header_slot    (header_slot),
    .header_space   (header_space),
    .channels_idle  (channels_idle),
    .init_done      (init_done),
    .write_sent     (write_sent),
    .queue_empty    (queue_empty),
    .credit_ready   (credit_ready),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_region     (req_region),
    .req_offset     (req_offset),
    .req_slot       (req_slot),
    .req_credit     (req_credit)
  );

  // Stage write lines and drive the write bus
  logic [3:0]   wr_valid;
  logic [255:0] wr_data;

  write_staging u_write_staging (
    .clk                (core_clock),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .beat_valid         (write_beat_valid),
    .beat_data          (write_beat),
    .ready_now          (write_ready_now),
    .ready_next         (write_ready_next),
    .line_push          (line_push),
    .line_to_channel    (line_to_channel),
    .line_global        (line_global),
    .line_channel       (line_channel),
    .line_space         (line_space),
    .write_sent         (write_sent),
    .global_value_valid (global_value_valid),
    .global_value       (global_value),
    .bus_idle           (bus_idle),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data)
  );

  // Return read lines in request order
  logic [3:0]        rd_valid;
  logic [3:0][5:0]   rd_slot;
  logic [3:0]        rd_beat;
  logic [3:0][255:0] rd_data;
  logic [3:0]        rd_ready;

  return_buffer u_return_buffer (
    .clk         (core_clock),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .rd_valid    (rd_valid),
    .rd_slot     (rd_slot),
    .rd_beat     (rd_beat),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .slot_alloc  (slot_alloc),
    .slot_index  (slot_index),
    .slot_tag    (slot_tag),
    .slot_free   (slot_free),
    .synth_valid (synth_valid),
    .synth_value (synth_value),
    .synth_busy  (synth_busy),
    .read_space  (read_space),
    .beat_granted (read_granted),
    .beat_valid  (read_beat_valid),
    .beat_data   (read_beat_data),
    .beat_tag    (read_beat_tag),
    .beat_last   (read_beat_last)
  );

  // Register the partition scan inputs
  // Each partition chain starts on a flop beside the scan pins, so the long wire to the partition
  // runs between two flops of the shift clock and not from an input port.
  logic [15:0] scan_head_q;

  always_ff @(posedge core_clock) begin
    scan_head_q <= scan_in[15:0];
  end

  // Place channel partition 0
  remap_channel u_channel0 (
    .clk_core           (core_clock),
    .rst_n              (channel_rst_n[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_head_q[3:0]),
    .scan_out           (scan_out[3:0]),
    .req_valid          (req_valid[0]),
    .req_op             (req_op[0]),
    .req_region         (req_region[0]),
    .req_offset         (req_offset[0]),
    .req_slot           (req_slot[0]),
    .req_credit         (req_credit[0]),
    .wr_valid           (wr_valid[0]),
    .wr_data            (wr_data),
    .rd_valid           (rd_valid[0]),
    .rd_slot            (rd_slot[0]),
    .rd_beat            (rd_beat[0]),
    .rd_data            (rd_data[0]),
    .rd_ready           (rd_ready[0]),
    .cfg_region_shift   (cfg_region_shift),
    .cfg_swap_threshold (cfg_swap_threshold),
    .cfg_swap_enable    (cfg_swap_enable),
    .cfg_locked         (cfg_locked[0]),
    .media_dfi_clk      (m0_dfi_clk),
    .media_ca_clk       (m0_ca_clk),
    .media_cmd_valid    (m0_cmd_valid),
    .media_cmd          (m0_cmd),
    .media_wdata_valid  (m0_wdata_valid),
    .media_wdata        (m0_wdata),
    .media_rdata_valid  (m0_rdata_valid),
    .media_rdata        (m0_rdata)
  );

  // Place channel partition 1
  remap_channel u_channel1 (
    .clk_core           (core_clock),
    .rst_n              (channel_rst_n[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_head_q[7:4]),
    .scan_out           (scan_out[7:4]),
    .req_valid          (req_valid[1]),
    .req_op             (req_op[1]),
    .req_region         (req_region[1]),
    .req_offset         (req_offset[1]),
    .req_slot           (req_slot[1]),
    .req_credit         (req_credit[1]),
    .wr_valid           (wr_valid[1]),
    .wr_data            (wr_data),
    .rd_valid           (rd_valid[1]),
    .rd_slot            (rd_slot[1]),
    .rd_beat            (rd_beat[1]),
    .rd_data            (rd_data[1]),
    .rd_ready           (rd_ready[1]),
    .cfg_region_shift   (cfg_region_shift),
    .cfg_swap_threshold (cfg_swap_threshold),
    .cfg_swap_enable    (cfg_swap_enable),
    .cfg_locked         (cfg_locked[1]),
    .media_dfi_clk      (m1_dfi_clk),
    .media_ca_clk       (m1_ca_clk),
    .media_cmd_valid    (m1_cmd_valid),
    .media_cmd          (m1_cmd),
    .media_wdata_valid  (m1_wdata_valid),
    .media_wdata        (m1_wdata),
    .media_rdata_valid  (m1_rdata_valid),
    .media_rdata        (m1_rdata)
  );

  // Place channel partition 2
  remap_channel u_channel2 (
    .clk_core           (core_clock),
    .rst_n              (channel_rst_n[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_head_q[11:8]),
    .scan_out           (scan_out[11:8]),
    .req_valid          (req_valid[2]),
    .req_op             (req_op[2]),
    .req_region         (req_region[2]),
    .req_offset         (req_offset[2]),
    .req_slot           (req_slot[2]),
    .req_credit         (req_credit[2]),
    .wr_valid           (wr_valid[2]),
    .wr_data            (wr_data),
    .rd_valid           (rd_valid[2]),
    .rd_slot            (rd_slot[2]),
    .rd_beat            (rd_beat[2]),
    .rd_data            (rd_data[2]),
    .rd_ready           (rd_ready[2]),
    .cfg_region_shift   (cfg_region_shift),
    .cfg_swap_threshold (cfg_swap_threshold),
    .cfg_swap_enable    (cfg_swap_enable),
    .cfg_locked         (cfg_locked[2]),
    .media_dfi_clk      (m2_dfi_clk),
    .media_ca_clk       (m2_ca_clk),
    .media_cmd_valid    (m2_cmd_valid),
    .media_cmd          (m2_cmd),
    .media_wdata_valid  (m2_wdata_valid),
    .media_wdata        (m2_wdata),
    .media_rdata_valid  (m2_rdata_valid),
    .media_rdata        (m2_rdata)
  );

  // Place channel partition 3
  remap_channel u_channel3 (
    .clk_core           (core_clock),
    .rst_n              (channel_rst_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_head_q[15:12]),
    .scan_out           (scan_out[15:12]),
    .req_valid          (req_valid[3]),
    .req_op             (req_op[3]),
    .req_region         (req_region[3]),
    .req_offset         (req_offset[3]),
    .req_slot           (req_slot[3]),
    .req_credit         (req_credit[3]),
    .wr_valid           (wr_valid[3]),
    .wr_data            (wr_data),
    .rd_valid           (rd_valid[3]),
    .rd_slot            (rd_slot[3]),
    .rd_beat            (rd_beat[3]),
    .rd_data            (rd_data[3]),
    .rd_ready           (rd_ready[3]),
    .cfg_region_shift   (cfg_region_shift),
    .cfg_swap_threshold (cfg_swap_threshold),
    .cfg_swap_enable    (cfg_swap_enable),
    .cfg_locked         (cfg_locked[3]),
    .media_dfi_clk      (m3_dfi_clk),
    .media_ca_clk       (m3_ca_clk),
    .media_cmd_valid    (m3_cmd_valid),
    .media_cmd          (m3_cmd),
    .media_wdata_valid  (m3_wdata_valid),
    .media_wdata        (m3_wdata),
    .media_rdata_valid  (m3_rdata_valid),
    .media_rdata        (m3_rdata)
  );

  // Tie the top's own chains low until scan is stitched in the layout
  assign scan_out[19:16] = 4'd0;

  // Check the two-cycle path from capture to the partition request. These
  // registers feed only the check, so synthesis removes them.
  logic        header_clear;
  logic        direct_take_q;
  logic        check_q;
  logic [1:0]  check_channel_q;
  logic [10:0] check_region_q;
  logic [5:0]  check_slot_q;

  assign header_clear = header_valid && queue_empty[header_channel] && credit_ready[header_channel];

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      direct_take_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      direct_take_q <= request_take && request_direct;
      check_q <= direct_take_q && header_clear;
    end
    check_channel_q <= header_channel;
    check_region_q <= header_region;
    check_slot_q <= header_slot;
  end

  // Arm the checks at the first reset
  // From a random power-up state the logic can look busy before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (checks_armed && !core_reset && check_q) begin
      assert (req_valid[check_channel_q]
              && req_region[check_channel_q] == check_region_q
              && req_slot[check_channel_q] == check_slot_q);
    end
  end

endmodule
