// Test port tests

`timescale 1ns/1ps

module scan_tests;

  import remap_bench_pkg::*;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SHIFT_CYCLES = 48;

  int pin_errors;

  // In test mode every forwarded media clock is scan_clk itself, and scan_out stays low.
  task automatic check_pins(input int cycle_number, input string half);
    if (remap_engine_tb.dfi_clk !== {4{remap_engine_tb.scan_clk}} ||
        remap_engine_tb.ca_clk !== {4{remap_engine_tb.scan_clk}}) begin
      pin_errors++;
      remap_engine_tb.fail($sformatf("scan cycle %0d, scan_clk %s: media clocks dfi %b ca %b", cycle_number, half,
                                     remap_engine_tb.dfi_clk, remap_engine_tb.ca_clk));
    end
    if (remap_engine_tb.scan_out !== '0) begin
      pin_errors++;
      remap_engine_tb.fail($sformatf("scan cycle %0d: scan_out %h before the chains are stitched", cycle_number,
                                     remap_engine_tb.scan_out));
    end
  endtask

  task automatic run();
    pin_errors = 0;

    // The media and clock monitors expect the divided clocks, so they rest in test mode.
    $display("scan: test_mode and scan_en high, scan_clk at %0.1f ns", SCAN_PERIOD_NS);
    remap_engine_tb.armed = 1'b0;
    @(negedge remap_engine_tb.clk_core);
    remap_engine_tb.test_mode = 1'b1;
    remap_engine_tb.scan_en = 1'b1;

    // shift random chain data
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      remap_engine_tb.scan_in = 20'($urandom);
      #(SCAN_PERIOD_NS / 4.0);
      check_pins(i, "low");
      #(SCAN_PERIOD_NS / 4.0);
      remap_engine_tb.scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 4.0);
      check_pins(i, "high");
      #(SCAN_PERIOD_NS / 4.0);
      remap_engine_tb.scan_clk = 1'b0;
    end
    $display("scan: %0d shift cycles, %0d pin mismatches", SHIFT_CYCLES, pin_errors);

    // Functional operation needs a reset after test mode.
    $display("scan: back to functional mode through a reset");
    remap_engine_tb.scan_en = 1'b0;
    remap_engine_tb.test_mode = 1'b0;
    remap_engine_tb.scan_in = '0;
    remap_engine_tb.reset_engine();
    remap_engine_tb.wait_cycles(16);
    remap_engine_tb.armed = 1'b1;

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
