// Partition reset sequencing and media clocks

module channel_clocks (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_reset,
  output logic [1:0] phase,
  output logic       clk_dfi,
  output logic       clk_ca,
  output logic       media_dfi_clk,
  output logic       media_ca_clk
);

  logic       reset_in_n;
  logic [7:0] reset_history;
  logic       divider_run;
  logic       forward_enable;

  // Register the reset pin
  always_ff @(posedge clk_core) begin
    reset_in_n <= rst_n;
  end

  // Keep the last 8 cycles of the reset input. A shift register rather
  // than a counter settles from any power-up state, also in a four-state
  // simulation.
  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[6:0], reset_in_n};
  end

  // The dividers run for 8 cycles into reset and restart with the reset
  // input, 8 cycles ahead of the logic, so the media registers see clock
  // edges in reset at both ends.
  assign divider_run = reset_in_n || (reset_history != 8'h00);
  assign core_reset = !reset_in_n || (reset_history != 8'hff);

  // Track the divider state on clk_core. Phase 1 follows a clk_ca rising
  // edge, and phases 1 and 3 follow a clk_dfi rising edge.
  always_ff @(posedge clk_core) begin
    if (!divider_run) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Hold back the first edge of each forwarded clock after a restart. The media
  // registers take their reset value on that edge, and after power-up they hold
  // an unknown value until then, so the media must not sample it.
  always_ff @(posedge clk_core) begin
    if (!divider_run) begin
      forward_enable <= 1'b0;
    end else if (phase == 2'd1) begin
      forward_enable <= 1'b1;
    end
  end

  clock_divider u_divider (
    .clk       (clk_core),
    .run       (divider_run),
    .test_mode (test_mode),
    .clk_dfi   (clk_dfi),
    .clk_ca    (clk_ca)
  );

  // Forward the media clocks
  clock_gate u_dfi_forward (
    .clk         (clk_dfi),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (media_dfi_clk)
  );

  clock_gate u_ca_forward (
    .clk         (clk_ca),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (media_ca_clk)
  );

endmodule
