// Cold region sweep

module cold_sweep (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        invalidate,

  // counter reads
  output logic        sweep_valid,
  output logic [9:0]  sweep_index,
  output logic        sweep_renorm,
  input  logic        sweep_grant,
  input  logic        result_valid,
  input  logic [63:0] result_data,

  // result of the last complete sweep
  output logic        cold_valid,
  output logic [10:0] cold_region,
  output logic [31:0] cold_count
);

  logic        issue_done;
  logic        tainted;
  logic [9:0]  result_index;

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [31:0] pair_count;
  logic [10:0] pair_region;
  logic        pair_high;

  logic [31:0] lowest_count;
  logic [10:0] lowest_region;
  logic        lowest_high;

  logic        take_pair;
  logic [31:0] next_count;
  logic [10:0] next_region;
  logic        next_high;
  logic        upper_lower;

  // Read one counter word per granted cycle
  assign sweep_valid = enable && !issue_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_index <= '0;
      issue_done <= 1'b0;
    end else if (pair_valid && pair_last) begin
      sweep_index <= '0;
      issue_done <= 1'b0;
    end else if (sweep_grant) begin
      sweep_index <= sweep_index + 1'b1;
      if (&sweep_index) begin
        issue_done <= 1'b1;
      end
    end
  end

  // Keep the lower counter of each word, the even region on a tie
  assign upper_lower = result_data[63:32] < result_data[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      result_index <= '0;
    end else begin
      pair_valid <= result_valid;
      if (result_valid) begin
        result_index <= result_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      pair_first <= result_index == '0;
      pair_last <= &result_index;
      pair_count <= upper_lower ? result_data[63:32] : result_data[31:0];
      pair_region <= {result_index, upper_lower};
      pair_high <= result_data[63] && result_data[31];
    end
  end

  // Keep the lowest count, the lowest region on a tie
  assign take_pair = pair_first || (pair_count < lowest_count);
  assign next_count = take_pair ? pair_count : lowest_count;
  assign next_region = take_pair ? pair_region : lowest_region;
  assign next_high = pair_high && (pair_first || lowest_high);

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      lowest_count <= next_count;
      lowest_region <= next_region;
      lowest_high <= next_high;
    end
  end

  // Publish a complete sweep unless an event came during it
  always_ff @(posedge clk) begin
    if (reset) begin
      cold_valid <= 1'b0;
      cold_region <= '0;
      cold_count <= '0;
      tainted <= 1'b0;
      sweep_renorm <= 1'b0;
    end else begin
      if (pair_valid && pair_last) begin
        if (!tainted && !invalidate) begin
          cold_valid <= 1'b1;
          cold_region <= next_region;
          cold_count <= next_count;
        end
        sweep_renorm <= !tainted && !invalidate && next_high;
        tainted <= 1'b0;
      end else if (invalidate) begin
        tainted <= 1'b1;
      end
      if (invalidate) begin
        cold_valid <= 1'b0;
      end
    end
  end

endmodule
