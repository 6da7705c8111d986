// Channel configuration access

module channel_config
  import remap_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   swap_enable,

  // request held in S4
  input  logic                   s4_valid,
  input  logic [1:0]             s4_op,
  input  logic [10:0]            s4_region,
  input  logic [1:0]             s4_space,
  input  logic [5:0]             s4_slot,
  input  logic [ENTRY_BITS-1:0]  s4_entry,
  output logic                   config_retire,
  output logic                   config_write_busy,

  // write data of the entry
  input  logic [QUEUE_DEPTH-1:0] entry_data_ready,
  input  logic [31:0]            entry_value,
  output logic [ENTRY_BITS-1:0]  value_entry,

  // earlier requests have taken effect
  input  logic                   quiet,
  input  logic                   renorm_active,

  // table entry
  output logic                   table_op_valid,
  output logic                   table_op_write,
  output logic [10:0]            table_op_region,
  output logic [10:0]            table_op_value,
  input  logic                   table_op_done,
  input  logic [10:0]            table_op_data,

  // wear counter
  output logic                   counter_op_valid,
  output logic                   counter_op_write,
  output logic [10:0]            counter_op_region,
  output logic [31:0]            counter_op_value,
  input  logic                   counter_op_done,
  input  logic [31:0]            counter_op_data,

  // status sources
  input  logic                   swap_active,
  input  logic [31:0]            swap_count,
  input  logic [14:0]            chunk_number,
  input  logic [10:0]            pair_a,
  input  logic [10:0]            pair_b,
  input  logic                   hot_valid,
  input  logic [10:0]            hot_logical,
  input  logic [10:0]            hot_physical,
  input  logic [31:0]            hot_count,
  input  logic                   cold_valid,
  input  logic [10:0]            cold_region,
  input  logic [31:0]            cold_count,
  input  logic                   swap_ended,
  input  logic                   swap_abandoned,

  // effects of a write
  output logic                   tracker_clear,
  output logic                   cold_invalidate,

  // results
  output logic                   response_valid,
  output logic [5:0]             response_slot,
  output logic [31:0]            response_value,
  output logic                   response_refused,
  output logic                   release_valid,
  output logic [ENTRY_BITS-1:0]  release_entry,
  output logic                   cfg_locked
);

  localparam logic [10:0] FLAGS_INDEX = 11'd7;

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    COUNTER,
    RESPOND
  } state_t;

  state_t state;

  logic        config_busy;
  logic        config_write;
  logic        data_ready;
  logic        start;
  logic        locked_out;
  logic        refuse;
  logic [31:0] status_value;
  logic        write_done;
  logic        refused;
  logic [31:0] write_value;
  logic [31:0] read_value;
  logic        flag_access_refused;
  logic        flag_swap_abandoned;
  logic        locked_history;

  // A configuration access waits in S4; only a write holds off a swap
  assign config_busy = s4_valid && s4_op[1];
  assign config_write = s4_op[0];
  assign config_write_busy = config_busy && config_write;
  assign value_entry = s4_entry;

  // Wait for the write data and for every earlier request to settle
  assign data_ready = !config_write || entry_data_ready[s4_entry];
  assign start = (state == IDLE)
              && config_busy
              && data_ready
              && quiet
              && !((s4_space == SPACE_COUNTER) && renorm_active);

  // Refuse unknown registers, and table or counter access while swapping
  assign locked_out = swap_enable || swap_active;

  always_comb begin
    case (s4_space)
      SPACE_STATUS: refuse = config_write ? (s4_region != FLAGS_INDEX) : (s4_region > FLAGS_INDEX);
      SPACE_TABLE: refuse = locked_out;
      SPACE_COUNTER: refuse = locked_out;
      default: refuse = 1'b1;
    endcase
  end

  // Read a status register
  always_comb begin
    case (s4_region[2:0])
      3'd0: status_value = swap_count;
      3'd1: status_value = swap_active ? {1'b0, chunk_number, 15'd0, 1'b1} : 32'd0;
      3'd2: status_value = {5'd0, pair_b, 5'd0, pair_a};
      3'd3: status_value = hot_valid ? {1'b1, 4'd0, hot_physical, 5'd0, hot_logical} : 32'd0;
      3'd4: status_value = hot_count;
      3'd5: status_value = cold_valid ? {1'b1, 20'd0, cold_region} : 32'd0;
      3'd6: status_value = cold_valid ? cold_count : 32'd0;
      default: status_value = {30'd0, flag_swap_abandoned, flag_access_refused};
    endcase
  end

  // Step through one access
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (refuse || s4_space == SPACE_STATUS) begin
              state <= RESPOND;
            end else if (s4_space == SPACE_TABLE) begin
              state <= TABLE;
            end else begin
              state <= COUNTER;
            end
          end
        end
        TABLE: begin
          if (table_op_done) begin
            state <= RESPOND;
          end
        end
        COUNTER: begin
          if (counter_op_done) begin
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      refused <= refuse;
      write_value <= entry_value;
      read_value <= refuse ? 32'd0 : status_value;
    end else if (state == TABLE && table_op_done) begin
      read_value <= {21'd0, table_op_data};
    end else if (state == COUNTER && counter_op_done) begin
      read_value <= counter_op_data;
    end
  end

  assign table_op_valid = state == TABLE;
  assign table_op_write = config_write;
  assign table_op_region = s4_region;
  assign table_op_value = write_value[10:0];

  assign counter_op_valid = state == COUNTER;
  assign counter_op_write = config_write;
  assign counter_op_region = s4_region;
  assign counter_op_value = write_value;

  // Clear the trackers and the cold result after a table or counter write
  assign write_done = config_write && ((state == TABLE && table_op_done) || (state == COUNTER && counter_op_done));
  assign tracker_clear = write_done;

  // Invalidate from the cycle a table or counter write starts, because a sweep that ends
  // while the write is in flight must not start a renormalization.
  assign cold_invalidate = write_done
                        || (config_write && (state == TABLE || state == COUNTER))
                        || (start && config_write && !refuse && (s4_space == SPACE_TABLE || s4_space == SPACE_COUNTER));

  // Free the entry and answer a read
  assign config_retire = state == RESPOND;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      response_valid <= (state == RESPOND) && !config_write;
      release_valid <= state == RESPOND;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      response_slot <= s4_slot;
      response_value <= read_value;
      response_refused <= refused;
      release_entry <= s4_entry;
    end
  end

  // Keep the flags, write one to clear
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_access_refused <= 1'b0;
      flag_swap_abandoned <= 1'b0;
    end else begin
      if (start && refuse && (s4_space == SPACE_TABLE || s4_space == SPACE_COUNTER)) begin
        flag_access_refused <= 1'b1;
      end else if (start && !refuse && s4_space == SPACE_STATUS && config_write && entry_value[0]) begin
        flag_access_refused <= 1'b0;
      end
      if (swap_abandoned) begin
        flag_swap_abandoned <= 1'b1;
      end else if (start && !refuse && s4_space == SPACE_STATUS && config_write && entry_value[1]) begin
        flag_swap_abandoned <= 1'b0;
      end
    end
  end

  // Lock the region split once the table has moved away from the identity
  always_ff @(posedge clk) begin
    if (reset) begin
      locked_history <= 1'b0;
      cfg_locked <= 1'b0;
    end else begin
      if (swap_ended || (write_done && state == TABLE)) begin
        locked_history <= 1'b1;
      end
      cfg_locked <= swap_active || locked_history;
    end
  end

endmodule
