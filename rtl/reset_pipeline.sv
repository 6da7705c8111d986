// Reset pipeline

module reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] channel_rst_n,
  output logic       core_reset
);

  // Each branch has the same depth, so the top and all four partitions
  // leave reset on the same edge. The branches are kept apart in synthesis
  // so that each can be placed near its partition.
  localparam int BRANCH_STAGES = 3;

  // Register the pin at the west edge
  logic west_q;

  always_ff @(posedge clk) begin
    west_q <= rst_n;
  end

  // Run a branch to each partition
  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic [BRANCH_STAGES-1:0] stage_q;

    (* keep *)
    always_ff @(posedge clk) begin
      stage_q <= {stage_q[BRANCH_STAGES-2:0], west_q};
    end

    assign channel_rst_n[n] = stage_q[BRANCH_STAGES-1];
  end

  // Run the branch for the top logic
  logic [BRANCH_STAGES-2:0] core_stage_q;
  logic                     core_reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    core_stage_q <= {core_stage_q[BRANCH_STAGES-3:0], west_q};
    core_reset_q <= !core_stage_q[BRANCH_STAGES-2];
  end

  assign core_reset = core_reset_q;

endmodule
