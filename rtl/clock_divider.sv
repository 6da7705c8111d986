// Divide-by-2 and divide-by-4 clock generator

module clock_divider (
  input  logic clk,
  input  logic run,
  input  logic test_mode,
  output logic clk_dfi,
  output logic clk_ca
);

  logic dfi_q;
  logic ca_q;
  logic register_clk;

  // Clock the divider registers through a mux of their own
  // In func they take clk where it enters, because they are the roots of the
  // divided trees. In shift they are plain scan flops of the test clock, and
  // the layout feeds the mux's test input from a leaf of the clk_core tree, so
  // that they land with the other registers of that clock. Both inputs carry
  // clk here; only the layout tells them apart.
  clock_mux u_register_clock (
    .clk0    (clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (register_clk)
  );

  // Divide while running, park both outputs low when stopped.
  // clk_ca toggles with each rising edge of clk_dfi, so every rising edge
  // of clk_ca is also a rising edge of clk_dfi. When stopped, clk_ca ends a
  // high phase that began on the edge before (dfi_q high) before it falls,
  // so that every high phase of clk_ca lasts two clk cycles.
  always_ff @(posedge register_clk) begin
    if (!run) begin
      dfi_q <= 1'b0;
      ca_q <= ca_q & dfi_q;
    end else begin
      dfi_q <= !dfi_q;
      ca_q <= ca_q ^ !dfi_q;
    end
  end

  // Generated clocks are defined on these mux outputs
  clock_mux u_dfi_mux (
    .clk0    (dfi_q),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_dfi)
  );

  clock_mux u_ca_mux (
    .clk0    (ca_q),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_ca)
  );

endmodule
