// Test port tests

`timescale 1ns/1ps

module scan_tests;

  import remap_bench_pkg::*;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SHIFT_CYCLES = 48;

  // Flush for longer than any chain, whose length follows the layout (3,445 in the last pass)
  localparam int CHAIN_LENGTH = 4096;
  localparam int STEADY_CYCLES = 16;

  int pin_errors;
  int out_errors;

  // In test mode every forwarded media clock is scan_clk itself.
  task automatic check_clocks(input int cycle_number, input string half);
    if (remap_engine_tb.dfi_clk !== {4{remap_engine_tb.scan_clk}} ||
        remap_engine_tb.ca_clk !== {4{remap_engine_tb.scan_clk}}) begin
      pin_errors++;
      if (pin_errors <= 8) begin
        remap_engine_tb.fail($sformatf("scan cycle %0d, scan_clk %s: media clocks dfi %b ca %b", cycle_number, half,
                                       remap_engine_tb.dfi_clk, remap_engine_tb.ca_clk));
      end
    end
  endtask

  // Give one scan_clk cycle with scan_in applied half a period ahead of the rising edge.
  task automatic shift(input int cycle_number, input logic [19:0] data);
    remap_engine_tb.scan_in = data;
    #(SCAN_PERIOD_NS / 4.0);
    check_clocks(cycle_number, "low");
    #(SCAN_PERIOD_NS / 4.0);
    remap_engine_tb.scan_clk = 1'b1;
    #(SCAN_PERIOD_NS / 4.0);
    check_clocks(cycle_number, "high");
    #(SCAN_PERIOD_NS / 4.0);
    remap_engine_tb.scan_clk = 1'b0;
  endtask

  task automatic run();
    logic [19:0] flushed;
    pin_errors = 0;
    out_errors = 0;

    // The bench rests its checks while test_mode and scan_en are high.
    $display("scan: test_mode and scan_en high, scan_clk at %0.1f ns", SCAN_PERIOD_NS);
    @(negedge remap_engine_tb.clk_core);
    remap_engine_tb.test_mode = 1'b1;
    remap_engine_tb.scan_en = 1'b1;

    // shift random chain data
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      shift(i, 20'($urandom));
    end
    $display("scan: %0d random shift cycles, %0d media clock mismatches", SHIFT_CYCLES, pin_errors);

    // Flush every chain with zeros for its full length. Chains that are stitched then hold a
    // fixed pattern, and unstitched chains keep scan_out low, so scan_out is known and steady.
    for (int i = 0; i < CHAIN_LENGTH; i++) begin
      shift(SHIFT_CYCLES + i, '0);
    end
    flushed = remap_engine_tb.scan_out;
    $display("scan: %0d flush cycles, scan_out %h", CHAIN_LENGTH, flushed);
    for (int i = 0; i < STEADY_CYCLES; i++) begin
      if ($isunknown(remap_engine_tb.scan_out) || remap_engine_tb.scan_out !== flushed) begin
        out_errors++;
        remap_engine_tb.fail($sformatf("scan_out %h after a full flush with zeros, %0d cycles after %h",
                                       remap_engine_tb.scan_out, i, flushed));
      end
      shift(SHIFT_CYCLES + CHAIN_LENGTH + i, '0);
    end
    $display("scan: %0d media clock mismatches, %0d scan_out mismatches", pin_errors, out_errors);

    // Functional operation needs a reset after test mode.
    $display("scan: back to functional mode through a reset");
    remap_engine_tb.scan_en = 1'b0;
    remap_engine_tb.test_mode = 1'b0;
    remap_engine_tb.scan_in = '0;
    remap_engine_tb.reset_engine();
    wait (remap_engine_tb.armed === 1'b1);

    // check registers and a line on every channel
    for (int index = 0; index <= GLOBAL_QUEUE_DEPTH; index++) begin
      void'(remap_engine_tb.config_expect(SPACE_GLOBAL, index));
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      remap_engine_tb.write_line(line_address(ch, 7 + ch, 3, 4), random_line());
      remap_engine_tb.read_line(line_address(ch, 7 + ch, 3, 4), "line written after test mode");
      void'(remap_engine_tb.config_expect(SPACE_COUNTER, 7 + ch, ch));
      void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_STATE, ch));
    end
    remap_engine_tb.drain();
  endtask

endmodule
