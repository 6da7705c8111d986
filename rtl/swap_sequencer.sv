// Swap decision and sequencing

module swap_sequencer
  import remap_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        init_done,
  input  logic [4:0]  region_shift,
  input  logic [31:0] swap_threshold,
  input  logic        swap_enable,

  // trackers
  input  logic        hot_valid,
  input  logic [10:0] hot_logical,
  input  logic [10:0] hot_physical,
  input  logic [31:0] hot_count,
  input  logic        cold_valid,
  input  logic [10:0] cold_region,
  input  logic [31:0] cold_count,
  input  logic        increments_idle,
  input  logic        config_write_busy,

  // current count of the hot region
  output logic        check_valid,
  output logic [10:0] check_region,
  input  logic        check_done,
  input  logic [31:0] check_data,

  // table search
  output logic        search_start,
  output logic [10:0] search_target,
  input  logic        search_done,
  input  logic        search_found,
  input  logic [10:0] search_region,

  // chunk markers
  output logic        marker_wanted,
  input  logic        lookup_place,
  output logic        chunk_valid,
  output logic [10:0] chunk_pa,
  output logic [10:0] chunk_pb,
  output logic [18:0] chunk_base,
  input  logic        chunk_done,

  // table update
  output logic        table_op_valid,
  output logic [10:0] table_op_region,
  output logic [10:0] table_op_value,
  input  logic        table_op_done,

  // overlay
  output logic        overlay_on,
  output logic [10:0] swap_region_a,
  output logic [10:0] swap_region_b,
  output logic [10:0] swap_physical_a,
  output logic [10:0] swap_physical_b,
  output logic [15:0] chunk_index,
  output logic        chunk_active,

  // status
  output logic        swap_active,
  output logic [31:0] swap_count,
  output logic [10:0] pair_a,
  output logic [10:0] pair_b,
  output logic        swap_ended,
  output logic        swap_abandoned
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    COMPARE,
    SEARCH,
    MARKER,
    COPY,
    UPDATE_A,
    UPDATE_B,
    FINISH
  } state_t;

  state_t state;

  logic        decision_ready;
  logic        proceed;
  logic [10:0] candidate_logical;
  logic [10:0] candidate_physical;
  logic [10:0] candidate_cold;
  logic [31:0] check_value;
  logic [3:0]  shift_extra;
  logic [15:0] chunk_last;

  // Register the start conditions for timing
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_ready <= 1'b0;
    end else begin
      decision_ready <= init_done
                     && swap_enable
                     && hot_valid
                     && (hot_count >= swap_threshold)
                     && cold_valid
                     && (hot_physical != cold_region)
                     && increments_idle
                     && !config_write_busy;
    end
  end

  // Confirm the choice once the current count has been read
  assign proceed = swap_enable
                && !config_write_busy
                && hot_valid
                && (hot_logical == candidate_logical)
                && (hot_physical == candidate_physical)
                && (hot_count >= swap_threshold)
                && cold_valid
                && (cold_region == candidate_cold)
                && (cold_count < check_value);

  assign shift_extra = 4'(region_shift - 5'(SHIFT_MIN));
  assign chunk_last = ~(16'hffff << shift_extra);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      swap_active <= 1'b0;
      overlay_on <= 1'b0;
      chunk_active <= 1'b0;
      chunk_valid <= 1'b0;
      search_start <= 1'b0;
      swap_count <= '0;
      pair_a <= '0;
      pair_b <= '0;
    end else begin
      chunk_valid <= 1'b0;
      search_start <= 1'b0;
      case (state)
        IDLE: begin
          if (decision_ready && !config_write_busy) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (check_done) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          if (proceed) begin
            state <= SEARCH;
            swap_active <= 1'b1;
            search_start <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        SEARCH: begin
          if (search_done) begin
            if (search_found) begin
              state <= MARKER;
              overlay_on <= 1'b1;
              pair_a <= swap_region_a;
              pair_b <= search_region;
            end else begin
              state <= IDLE;
              swap_active <= 1'b0;
            end
          end
        end
        MARKER: begin
          if (!lookup_place) begin
            state <= COPY;
            chunk_valid <= 1'b1;
            chunk_active <= 1'b1;
          end
        end
        COPY: begin
          if (chunk_done) begin
            chunk_active <= 1'b0;
            if (chunk_index == chunk_last) begin
              state <= UPDATE_A;
            end else begin
              state <= MARKER;
            end
          end
        end
        UPDATE_A: begin
          if (table_op_done) begin
            state <= UPDATE_B;
          end
        end
        UPDATE_B: begin
          if (table_op_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          swap_active <= 1'b0;
          overlay_on <= 1'b0;
          swap_count <= swap_count + 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the candidate pair and the swap registers
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      candidate_logical <= hot_logical;
      candidate_physical <= hot_physical;
      candidate_cold <= cold_region;
    end
    if (state == CHECK) begin
      check_value <= check_data;
    end
    if (state == COMPARE) begin
      swap_region_a <= candidate_logical;
      swap_physical_a <= candidate_physical;
      swap_physical_b <= candidate_cold;
    end
    if (state == SEARCH) begin
      swap_region_b <= search_region;
    end
  end

  // Step through the chunks from offset 0. The count starts at 0 from the
  // edge on which swap_active rises, and keeps its value through the table
  // update, where the overlay still reads it.
  always_ff @(posedge clk) begin
    if (reset || (state == COMPARE && proceed) || state == SEARCH) begin
      chunk_index <= '0;
    end else if (state == COPY && chunk_done) begin
      chunk_index <= chunk_index + 1'b1;
    end
  end

  assign check_valid = state == CHECK;
  assign check_region = candidate_physical;
  assign search_target = swap_physical_b;
  assign marker_wanted = state == MARKER;
  assign chunk_pa = swap_physical_a;
  assign chunk_pb = swap_physical_b;
  assign chunk_base = {chunk_index[14:0], 4'd0};

  // Write A to PB, then B to PA
  assign table_op_valid = (state == UPDATE_A) || (state == UPDATE_B);
  assign table_op_region = (state == UPDATE_A) ? swap_region_a : swap_region_b;
  assign table_op_value = (state == UPDATE_A) ? swap_physical_b : swap_physical_a;

  assign swap_ended = state == FINISH;
  assign swap_abandoned = (state == SEARCH) && search_done && !search_found;

  // The copy engine reports only the chunk it was given
  assert property (@(posedge clk) disable iff (reset) !(chunk_done && state != COPY));

endmodule
