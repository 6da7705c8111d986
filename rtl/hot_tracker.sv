// Hot region tracker

module hot_tracker (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        update_valid,
  input  logic [10:0] update_logical,
  input  logic [10:0] update_physical,
  output logic        hot_valid,
  output logic [10:0] hot_logical,
  output logic [10:0] hot_physical,
  output logic [31:0] hot_count,
  output logic        settled
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0] slot_valid;
  logic [10:0]      slot_logical [SLOTS];
  logic [10:0]      slot_physical [SLOTS];
  logic [31:0]      slot_count [SLOTS];

  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] empty;
  logic [SLOTS-1:0] first_empty;
  logic             any_match;
  logic             any_empty;

  logic        low_valid;
  logic [10:0] low_logical;
  logic [10:0] low_physical;
  logic [31:0] low_count;
  logic        high_valid;
  logic [10:0] high_logical;
  logic [10:0] high_physical;
  logic [31:0] high_count;

  logic changed_once;
  logic changed_twice;

  // Compare the written region with every slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = slot_valid[slot] && (slot_logical[slot] == update_logical);
      empty[slot] = !slot_valid[slot];
    end
  end

  assign any_match = |match;
  assign any_empty = |empty;
  assign first_empty = empty & ~(empty - 1'b1);

  // Count, enter or age
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] <= 1'b0;
        slot_count[slot] <= '0;
      end
    end else if (update_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (any_match) begin
          if (match[slot] && !(&slot_count[slot])) begin
            slot_count[slot] <= slot_count[slot] + 1'b1;
          end
        end else if (any_empty) begin
          if (first_empty[slot]) begin
            slot_valid[slot] <= 1'b1;
            slot_count[slot] <= 32'd1;
          end
        end else begin
          slot_count[slot] <= slot_count[slot] - 1'b1;
          if (slot_count[slot] == 32'd1) begin
            slot_valid[slot] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (update_valid && !any_match && first_empty[slot]) begin
        slot_logical[slot] <= update_logical;
        slot_physical[slot] <= update_physical;
      end
    end
  end

  // Pick the highest count over two stages, the lower slot on a tie
  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      low_count <= '0;
      high_count <= '0;
    end else begin
      if (slot_count[1] > slot_count[0]) begin
        low_valid <= slot_valid[1];
        low_count <= slot_count[1];
      end else begin
        low_valid <= slot_valid[0];
        low_count <= slot_count[0];
      end
      if (slot_count[3] > slot_count[2]) begin
        high_valid <= slot_valid[3];
        high_count <= slot_count[3];
      end else begin
        high_valid <= slot_valid[2];
        high_count <= slot_count[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_count[1] > slot_count[0]) begin
      low_logical <= slot_logical[1];
      low_physical <= slot_physical[1];
    end else begin
      low_logical <= slot_logical[0];
      low_physical <= slot_physical[0];
    end
    if (slot_count[3] > slot_count[2]) begin
      high_logical <= slot_logical[3];
      high_physical <= slot_physical[3];
    end else begin
      high_logical <= slot_logical[2];
      high_physical <= slot_physical[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hot_valid <= 1'b0;
      hot_count <= '0;
    end else if (high_count > low_count) begin
      hot_valid <= high_valid;
      hot_count <= high_count;
    end else begin
      hot_valid <= low_valid;
      hot_count <= low_count;
    end
  end

  always_ff @(posedge clk) begin
    if (high_count > low_count) begin
      hot_logical <= high_logical;
      hot_physical <= high_physical;
    end else begin
      hot_logical <= low_logical;
      hot_physical <= low_physical;
    end
  end

  // Report when the result has caught up with the last update
  always_ff @(posedge clk) begin
    if (reset) begin
      changed_once <= 1'b0;
      changed_twice <= 1'b0;
    end else begin
      changed_once <= update_valid || clear;
      changed_twice <= changed_once;
    end
  end

  assign settled = !changed_once && !changed_twice;

endmodule
