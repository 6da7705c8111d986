// Request and configuration decoder

module config_decoder
  import remap_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // request stream from the host port
  input  logic        request_valid,
  input  logic [47:0] request_word,
  input  logic [5:0]  request_tag,
  output logic        request_take,

  // decoded header to dispatch
  output logic        header_valid,
  output logic [1:0]  header_channel,
  output logic [1:0]  header_op,
  output logic [10:0] header_region,
  output logic [18:0] header_offset,
  output logic [5:0]  header_slot,
  input  logic [3:0]  header_space,
  input  logic        channels_idle,

  // write line order
  output logic        line_push,
  output logic        line_to_channel,
  output logic        line_global,
  output logic [1:0]  line_channel,
  input  logic        line_space,
  input  logic        global_value_valid,
  input  logic [31:0] global_value,
  input  logic        bus_idle,

  // return slots
  output logic        slot_alloc,
  output logic [5:0]  slot_index,
  output logic [5:0]  slot_tag,
  input  logic        slot_free,
  output logic        synth_valid,
  output logic [32:0] synth_value,
  input  logic        synth_busy,

  // global registers to the partitions
  input  logic [3:0]  cfg_locked,
  output logic [4:0]  cfg_region_shift,
  output logic [31:0] cfg_swap_threshold,
  output logic        cfg_swap_enable
);

  localparam logic [31:0] THRESHOLD_RESET = 32'd4096;

  // Name the status bits
  localparam int SHIFT_REFUSED = 0;
  localparam int ADDRESS_ERROR = 1;
  localparam int OPCODE_ERROR = 2;
  localparam int CONFIG_ERROR = 3;

  // Hold the global registers
  logic [4:0]  region_shift_q;
  logic [31:0] swap_threshold_q;
  logic        swap_enable_q;
  logic [3:0]  status_q;
  logic [29:0] limit_mask_q;
  logic [18:0] offset_mask_q;
  logic [3:0]  cfg_locked_q;

  // Split the request word
  logic [1:0]  opcode;
  logic [31:0] address;
  logic        upper_nonzero;
  logic [1:0]  channel;
  logic [29:0] line;
  logic [10:0] region;
  logic [18:0] offset;
  logic        line_error;

  assign opcode = request_word[47:46];
  assign upper_nonzero = (request_word[45:32] != 14'd0);
  assign address = request_word[31:0];
  assign channel = address[1:0];
  assign line = address[31:2];
  assign region = line[region_shift_q +: 11];
  assign offset = line[18:0] & offset_mask_q;
  assign line_error = ((line & limit_mask_q) != 30'd0);

  // Split the configuration address
  logic [1:0]  space;
  logic [10:0] index;
  logic        config_write;
  logic        global_exists;
  logic        status_exists;
  logic        refused;

  assign space = address[3:2];
  assign index = address[14:4];
  assign config_write = address[15];
  assign global_exists = (index[10:3] == 8'd0) && (index[2:0] <= 3'd4);
  assign status_exists = (index[10:3] == 8'd0);

  always_comb begin
    refused = (address[31:16] != 16'd0);
    if (space == SPACE_GLOBAL) begin
      if (channel != 2'd0 || !global_exists || (config_write && index[2:0] == 3'd4)) begin
        refused = 1'b1;
      end
    end
    if (space == SPACE_STATUS) begin
      if (!status_exists || (config_write && index[2:0] != 3'd7)) begin
        refused = 1'b1;
      end
    end
  end

  // Classify the request
  logic is_read;
  logic is_write;
  logic is_config;
  logic is_reserved;
  logic address_error;
  logic config_ok;
  logic to_channel;
  logic needs_slot;
  logic needs_line;
  logic needs_synth;
  logic global_write;
  logic global_read;

  assign is_read = (opcode == OP_READ);
  assign is_write = (opcode == OP_WRITE);
  assign is_config = (opcode == OP_CONFIG);
  assign is_reserved = (opcode == OP_RESERVED);
  assign address_error = upper_nonzero || ((is_read || is_write) && line_error);
  assign config_ok = is_config && !address_error && !refused;
  assign to_channel = ((is_read || is_write) && !address_error) || (config_ok && space != SPACE_GLOBAL);
  assign needs_slot = is_read || (is_config && !config_write);
  assign needs_line = is_write || (is_config && config_write);
  assign needs_synth = needs_slot && !to_channel;
  assign global_write = config_ok && space == SPACE_GLOBAL && config_write;
  assign global_read = config_ok && space == SPACE_GLOBAL && !config_write;

  // Stall on a pending global write or a missing resource. The checks
  // leave out the address and access errors to keep this path short, so an
  // erroneous request can wait for a resource that it does not use.
  logic        hold_q;
  logic [6:0]  slot_alloc_q;
  logic [6:0]  slot_free_q;
  logic        slots_full;
  logic        may_use_channel;
  logic        stall;

  assign may_use_channel = is_read || is_write || (is_config && space != SPACE_GLOBAL);
  assign stall = hold_q
              || (needs_slot && (slots_full || synth_busy))
              || (needs_line && !line_space)
              || (may_use_channel && !header_space[channel]);
  assign request_take = request_valid && !stall;

  // Allocate return slots in request order. Two wrapping counts keep the
  // late allocation off any adder.
  assign slot_alloc = request_take && needs_slot;
  assign slot_index = slot_alloc_q[5:0];
  assign slot_tag = request_tag;
  assign slots_full = (slot_alloc_q[5:0] == slot_free_q[5:0]) && (slot_alloc_q[6] != slot_free_q[6]);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_alloc_q <= 7'd0;
      slot_free_q <= 7'd0;
    end else begin
      if (slot_alloc) begin
        slot_alloc_q <= slot_alloc_q + 7'd1;
      end
      if (slot_free) begin
        slot_free_q <= slot_free_q + 7'd1;
      end
    end
  end

  // Answer reads that never reach a channel
  logic [31:0] global_read_value;

  always_comb begin
    case (index[2:0])
      3'd0: global_read_value = {27'd0, region_shift_q};
      3'd1: global_read_value = swap_threshold_q;
      3'd2: global_read_value = {31'd0, swap_enable_q};
      3'd3: global_read_value = {28'd0, status_q};
      3'd4: global_read_value = QUEUE_DEPTH;
      default: global_read_value = 32'd0;
    endcase
  end

  assign synth_valid = request_take && needs_synth;
  assign synth_value[31:0] = global_read ? global_read_value : 32'd0;
  assign synth_value[32] = is_config && !address_error && refused;

  // Queue a line for every write and configuration write
  assign line_push = request_take && needs_line;
  assign line_to_channel = to_channel;
  assign line_global = global_write;
  assign line_channel = channel;

  // Register the header for dispatch
  logic [1:0]  op_next;
  logic [10:0] region_next;
  logic [18:0] offset_next;

  always_comb begin
    if (is_config) begin
      op_next = config_write ? REQ_CONFIG_WRITE : REQ_CONFIG_READ;
      region_next = index;
      offset_next = {17'd0, space};
    end else begin
      op_next = is_write ? REQ_WRITE : REQ_READ;
      region_next = region;
      offset_next = offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= request_take && to_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      header_channel <= channel;
      header_op <= op_next;
      header_region <= region_next;
      header_offset <= offset_next;
      header_slot <= slot_alloc_q[5:0];
    end
  end

  // Collect the value of a pending global write
  logic [1:0]  hold_index_q;
  logic        value_valid_q;
  logic [31:0] value_q;
  logic        idle_q;
  logic        settled_q;
  logic        shift_accept_q;
  logic        resolve;

  // Apply a write that the partitions see only once every earlier request
  // has completed, so that no earlier table or counter access is judged
  // against the new value. The region_shift check then starts from
  // registers one cycle later.
  assign resolve = hold_q && value_valid_q && settled_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q <= 1'b0;
      value_valid_q <= 1'b0;
      idle_q <= 1'b0;
      settled_q <= 1'b0;
      cfg_locked_q <= 4'd0;
    end else begin
      if (request_take && global_write) begin
        hold_q <= 1'b1;
      end else if (resolve) begin
        hold_q <= 1'b0;
      end
      if (global_value_valid) begin
        value_valid_q <= 1'b1;
      end else if (resolve) begin
        value_valid_q <= 1'b0;
      end
      idle_q <= channels_idle && bus_idle && !header_valid;
      settled_q <= hold_q && value_valid_q && idle_q && !resolve;
      cfg_locked_q <= cfg_locked;
    end
  end

  always_ff @(posedge clk) begin
    shift_accept_q <= !swap_enable_q
                   && (cfg_locked_q == 4'd0)
                   && (value_q >= SHIFT_MIN)
                   && (value_q <= SHIFT_MAX);
  end

  always_ff @(posedge clk) begin
    if (request_take && global_write) begin
      hold_index_q <= index[1:0];
    end
    if (global_value_valid) begin
      value_q <= global_value;
    end
  end

  // Update the global registers
  logic        write_shift;
  logic [4:0]  shift_next;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;

  assign write_shift = resolve && hold_index_q == 2'd0 && shift_accept_q;
  assign shift_next = write_shift ? value_q[4:0] : region_shift_q;

  always_comb begin
    status_set = 4'd0;
    status_set[SHIFT_REFUSED] = resolve && hold_index_q == 2'd0 && !shift_accept_q;
    status_set[ADDRESS_ERROR] = request_take && address_error && !is_reserved;
    status_set[OPCODE_ERROR] = request_take && is_reserved;
    status_set[CONFIG_ERROR] = request_take && is_config && !address_error && refused;
  end

  assign status_clear = (resolve && hold_index_q == 2'd3) ? value_q[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      region_shift_q <= 5'(SHIFT_MIN);
      swap_threshold_q <= THRESHOLD_RESET;
      swap_enable_q <= 1'b0;
      status_q <= 4'd0;
    end else begin
      region_shift_q <= shift_next;
      if (resolve && hold_index_q == 2'd1) begin
        swap_threshold_q <= value_q;
      end
      if (resolve && hold_index_q == 2'd2) begin
        swap_enable_q <= value_q[0];
      end
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Derive the split masks with their shift
  always_ff @(posedge clk) begin
    for (int i = 0; i < 30; i++) begin
      limit_mask_q[i] <= reset ? (i >= SHIFT_MIN + 11) : (i >= int'(shift_next) + 11);
    end
    for (int i = 0; i < 19; i++) begin
      offset_mask_q[i] <= reset ? (i < SHIFT_MIN) : (i < int'(shift_next));
    end
  end

  assign cfg_region_shift = region_shift_q;
  assign cfg_swap_threshold = swap_threshold_q;
  assign cfg_swap_enable = swap_enable_q;

endmodule
