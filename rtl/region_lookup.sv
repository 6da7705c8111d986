// Region lookup pipeline

module region_lookup
  import remap_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  init_active,
  input  logic [7:0]            init_word,
  input  logic [4:0]            region_shift,

  // oldest pending request
  input  logic                  head_valid,
  input  logic [1:0]            head_op,
  input  logic [10:0]           head_region,
  input  logic [18:0]           head_offset,
  input  logic [5:0]            head_slot,
  input  logic [ENTRY_BITS-1:0] head_entry,
  input  logic                  intake_block,
  output logic                  head_pop,

  // table read stage
  output logic                  s4_valid,
  output logic [1:0]            s4_op,
  output logic [10:0]           s4_region,
  output logic [1:0]            s4_space,
  output logic [5:0]            s4_slot,
  output logic [ENTRY_BITS-1:0] s4_entry,
  input  logic                  config_retire,
  output logic                  lookup_place,

  // swap overlay
  input  logic                  overlay_on,
  input  logic [10:0]           swap_region_a,
  input  logic [10:0]           swap_region_b,
  input  logic [10:0]           swap_physical_a,
  input  logic [10:0]           swap_physical_b,
  input  logic [15:0]           chunk_index,
  input  logic                  chunk_active,

  // placement
  output logic                  place_valid,
  output logic [ENTRY_BITS-1:0] place_entry,
  output logic                  place_write,
  output logic [29:0]           place_line,
  output logic [10:0]           place_region,
  output logic [10:0]           place_physical,

  // single entry read or read-modify-write
  input  logic                  table_op_valid,
  input  logic                  table_op_write,
  input  logic [10:0]           table_op_region,
  input  logic [10:0]           table_op_value,
  output logic                  table_op_done,
  output logic [10:0]           table_op_data,

  // search for the logical region of a physical region
  input  logic                  search_start,
  input  logic [10:0]           search_target,
  output logic                  search_done,
  output logic                  search_found,
  output logic [10:0]           search_region
);

  logic [1:0]  table_enable;
  logic [1:0]  table_write;
  logic [7:0]  table_address [2];
  logic [63:0] table_write_data [2];
  logic [63:0] table_read_data [2];

  logic [18:0] s4_offset;
  logic        s4_lookup;
  logic        hit_a;
  logic        hit_b;
  logic [15:0] offset_chunk;
  logic        below;
  logic        in_chunk;
  logic        hold;
  logic        s4_free;
  logic        lookup_wanted;
  logic        intake;
  logic [63:0] s4_word;
  logic [10:0] table_physical;
  logic [10:0] overlay_physical;
  logic [10:0] physical;
  logic [3:0]  shift_extra;
  logic [29:0] physical_base;
  logic [29:0] line;

  logic        op_phase;
  logic        op_start;
  logic [63:0] op_word;
  logic [63:0] op_modified;

  logic        search_active;
  logic [8:0]  search_word;
  logic [10:0] search_match_target;
  logic        search_read;
  logic        search_check;
  logic [7:0]  check_word;
  logic [3:0]  match_low;
  logic [3:0]  match_high;
  logic [1:0]  lane_low;
  logic [1:0]  lane_high;
  logic        found_low;
  logic        found_high;
  logic [10:0] region_low;
  logic [10:0] region_high;

  // Resolve the request in S4 against the swap pair
  assign s4_lookup = s4_valid && !s4_op[1];
  assign s4_space = s4_offset[1:0];
  assign hit_a = overlay_on && (s4_region == swap_region_a);
  assign hit_b = overlay_on && (s4_region == swap_region_b);
  assign offset_chunk = {1'b0, s4_offset[18:4]};
  assign below = offset_chunk < chunk_index;
  assign in_chunk = chunk_active && (offset_chunk == chunk_index);
  assign hold = (hit_a || hit_b) && in_chunk;
  assign lookup_place = s4_lookup && !hold;
  assign overlay_physical = (hit_a ^ below) ? swap_physical_a : swap_physical_b;

  // Take the next request when S4 empties.
  // The table address depends only on lookup_wanted, which keeps the hold decision off the address pins.
  assign s4_free = !s4_valid || lookup_place || config_retire;
  assign lookup_wanted = head_valid && !intake_block && !init_active && !table_op_valid;
  assign intake = lookup_wanted && s4_free;
  assign head_pop = intake;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else if (intake) begin
      s4_valid <= 1'b1;
    end else if (s4_free) begin
      s4_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (intake) begin
      s4_op <= head_op;
      s4_region <= head_region;
      s4_offset <= head_offset;
      s4_slot <= head_slot;
      s4_entry <= head_entry;
    end
  end

  // Select the entry and form the media line
  assign s4_word = s4_region[10] ? table_read_data[1] : table_read_data[0];
  assign table_physical = s4_word[{s4_region[1:0], 4'd0} +: 11];
  assign physical = (hit_a || hit_b) ? overlay_physical : table_physical;
  assign shift_extra = 4'(region_shift - 5'(SHIFT_MIN));
  assign physical_base = {15'd0, physical, 4'd0};
  assign line = (physical_base << shift_extra) | {11'd0, s4_offset};

  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= lookup_place;
    end
  end

  always_ff @(posedge clk) begin
    place_entry <= s4_entry;
    place_write <= s4_op == REQ_WRITE;
    place_line <= line;
    place_region <= s4_region;
    place_physical <= physical;
  end

  // Read, then write back with one lane replaced
  assign op_start = table_op_valid && !op_phase && !init_active;
  assign op_word = table_op_region[10] ? table_read_data[1] : table_read_data[0];
  assign table_op_data = op_word[{table_op_region[1:0], 4'd0} +: 11];

  // Replace the lane with constant selects. A variable-base part-select write
  // comes out of Yosys as a read at a negative base, which Verilator evaluates
  // as base 0, so lanes 1 to 3 would be written as zero.
  always_comb begin
    op_modified = op_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (table_op_region[1:0] == 2'(lane)) begin
        op_modified[16 * lane +: 16] = {5'd0, table_op_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_phase <= 1'b0;
    end else begin
      op_phase <= op_start;
    end
  end

  assign table_op_done = op_phase;

  // Search both macros in cycles that no lookup needs
  assign search_read = search_active && !search_word[8] && !init_active && !table_op_valid && !lookup_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_check <= 1'b0;
    end else begin
      search_check <= search_read;
    end
  end

  always_ff @(posedge clk) begin
    if (search_read) begin
      check_word <= search_word[7:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      match_low[lane] = table_read_data[0][16 * lane +: 11] == search_match_target;
      match_high[lane] = table_read_data[1][16 * lane +: 11] == search_match_target;
    end
  end

  always_comb begin
    lane_low = 2'd3;
    lane_high = 2'd3;
    for (int lane = 3; lane >= 0; lane--) begin
      if (match_low[lane]) begin
        lane_low = 2'(lane);
      end
      if (match_high[lane]) begin
        lane_high = 2'(lane);
      end
    end
  end

  // Stop at the first match in table 0, which holds the lower regions
  always_ff @(posedge clk) begin
    if (reset) begin
      search_active <= 1'b0;
      search_done <= 1'b0;
      found_low <= 1'b0;
      found_high <= 1'b0;
    end else begin
      search_done <= 1'b0;
      if (search_start) begin
        search_active <= 1'b1;
        found_low <= 1'b0;
        found_high <= 1'b0;
      end else if (search_active && search_check) begin
        if (|match_low) begin
          found_low <= 1'b1;
        end
        if ((|match_high) && !found_high) begin
          found_high <= 1'b1;
        end
        if ((|match_low) || (&check_word)) begin
          search_active <= 1'b0;
          search_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_word <= '0;
      search_match_target <= search_target;
    end else if (search_read) begin
      search_word <= search_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_active && search_check && (|match_low)) begin
      region_low <= {1'b0, check_word, lane_low};
    end
    if (search_active && search_check && (|match_high) && !found_high) begin
      region_high <= {1'b1, check_word, lane_high};
    end
  end

  assign search_found = found_low || found_high;
  assign search_region = found_low ? region_low : region_high;

  // Share the port: initialization, entry access, lookup, search
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      table_enable[half] = 1'b0;
      table_write[half] = 1'b0;
      table_address[half] = head_region[9:2];
      table_write_data[half] = op_modified;
      if (init_active) begin
        table_enable[half] = 1'b1;
        table_write[half] = 1'b1;
        table_address[half] = init_word;
        for (int lane = 0; lane < 4; lane++) begin
          table_write_data[half][16 * lane +: 16] = {5'd0, 1'(half), init_word, 2'(lane)};
        end
      end else if (op_phase) begin
        table_enable[half] = table_op_write && (table_op_region[10] == 1'(half));
        table_write[half] = table_op_write;
        table_address[half] = table_op_region[9:2];
      end else if (op_start) begin
        table_enable[half] = table_op_region[10] == 1'(half);
        table_address[half] = table_op_region[9:2];
      end else if (lookup_wanted) begin
        table_enable[half] = intake && (head_region[10] == 1'(half));
      end else if (search_read) begin
        table_enable[half] = 1'b1;
        table_address[half] = search_word[7:0];
      end
    end
  end

  sram_256x64 u_table0 (
    .clk        (clk),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table_address[0]),
    .write_data (table_write_data[0]),
    .read_data  (table_read_data[0])
  );

  sram_256x64 u_table1 (
    .clk        (clk),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table_address[1]),
    .write_data (table_write_data[1]),
    .read_data  (table_read_data[1])
  );

  // One search at a time, and never during an entry access
  assert property (@(posedge clk) disable iff (reset) !(search_start && search_active));
  assert property (@(posedge clk) disable iff (reset) !(search_active && table_op_valid));

endmodule
