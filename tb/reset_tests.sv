// Reset tests

`timescale 1ns/1ps

module reset_tests;

  import remap_bench_pkg::*;

  localparam int FIRST_CUT = 4;
  localparam int CUT_POINTS = 18;

  function automatic void random_request(input int read_pct);
    logic [31:0] address;
    address = {15'b0, 7'b0, 8'($urandom), 2'($urandom)};
    if ($urandom_range(99) < read_pct) begin
      remap_engine_tb.read_line(address);
    end else begin
      remap_engine_tb.write_line(address, random_line());
    end
  endfunction

  // Present a write, a read of the same line and a register read in the first cycle after reset.
  function automatic void first_cycle_requests(input int round);
    logic [31:0] address;
    address = line_address(round % 4, 90, round % 16, 4);
    remap_engine_tb.write_line(address, random_line());
    remap_engine_tb.read_line(address, "read right after reset");
    void'(remap_engine_tb.config_expect(SPACE_GLOBAL, GLOBAL_REGION_SHIFT));
    void'(remap_engine_tb.config_expect(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD));
    void'(remap_engine_tb.config_expect(SPACE_COUNTER, 90, round % 4));
  endfunction

  task automatic report_reset();
    $display("reset: media clocks stopped %0d cycles after rst_n fell and restarted %0d cycles after it rose, ready after %0d",
             remap_engine_tb.clocks.stop_delay, -remap_engine_tb.clocks.restart_lead,
             remap_engine_tb.reset_check.init_cycles);
    $display("reset: divider phase judged after %0d resets, last first rises %0d (dfi) and %0d (ca) cycles after rst_n rose",
             remap_engine_tb.clocks.phase_checks, remap_engine_tb.clocks.dfi_lead, remap_engine_tb.clocks.ca_lead);
  endtask

  task automatic run();
    mid_traffic();
    cut_bursts();
    ca_phases();

    // Require a divider phase verdict for every reset, the power-up one included
    if (remap_engine_tb.clocks.phase_checks != remap_engine_tb.reset_check.reset_count) begin
      remap_engine_tb.fail($sformatf("divider phase judged after %0d of %0d resets", remap_engine_tb.clocks.phase_checks,
                                     remap_engine_tb.reset_check.reset_count));
    end
    $display("reset: %0d resets, divider phase of the four channels judged after %0d of them",
             remap_engine_tb.reset_check.reset_count, remap_engine_tb.clocks.phase_checks);
  endtask

  // Reset with reads and writes in flight on every channel and registers away from reset values.
  task automatic mid_traffic();
    // Yield at the top of every loop that waits only inside nested loops or tasks.
    // Otherwise Verilator 5.046 drops assignments made across such a loop.
    for (int round = 0; round < 4; round++) begin
      #0;
      $display("reset: round %0d, traffic on all channels", round);
      remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 32'd1000 + 32'(round));
      remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 5);
      for (int i = 0; i < 200; i++) random_request(50);
      remap_engine_tb.wait_cycles(100 + $urandom_range(300));
      $display("reset: rst_n low with %0d requests queued and %0d reads outstanding",
               remap_engine_tb.host.requests.size(), remap_engine_tb.reads.outstanding());
      remap_engine_tb.begin_reset(32 + 8 * round);
      first_cycle_requests(round);
      remap_engine_tb.end_reset();
      report_reset();
      remap_engine_tb.drain();
      for (int i = 0; i < 100; i++) random_request(60);
      remap_engine_tb.settle();
    end
  endtask

  // Reset at each beat of a media write burst; the media model is not reset and must drop
  // the cut write, then store the next writes whole. The reset point moves one cycle at a
  // time from before the write command to after its last beat.
  task automatic cut_bursts();
    int cancelled [4];
    logic [31:0] address;
    $display("reset: cut media write bursts on channel 0");
    for (int delay = 0; delay < CUT_POINTS; delay++) begin
      longint captures;
      int waited;
      address = line_address(0, 91, delay, 4);
      remap_engine_tb.settle();
      captures = remap_engine_tb.host.capture_count;
      remap_engine_tb.write_line(address, random_line());
      waited = 0;
      while (remap_engine_tb.host.capture_count == captures && waited < 200) begin
        @(negedge remap_engine_tb.clk_core);
        waited++;
      end
      if (waited >= 200) remap_engine_tb.fail("the write request was not accepted");
      #0;
      remap_engine_tb.wait_cycles(FIRST_CUT + delay);
      remap_engine_tb.begin_reset(40);
      first_cycle_requests(delay);
      remap_engine_tb.end_reset();
      report_reset();
      remap_engine_tb.drain();
    end
    for (int beat = 0; beat < 4; beat++) cancelled[beat] = remap_engine_tb.media0.cancel_at_beat[beat];
    $display("reset: writes cancelled at beats 0 to 3: %0d %0d %0d %0d", cancelled[0], cancelled[1], cancelled[2],
             cancelled[3]);
    for (int beat = 0; beat < 4; beat++) begin
      if (cancelled[beat] == 0) remap_engine_tb.fail($sformatf("no write burst was cut at beat %0d", beat));
    end

    $display("reset: writing the cut lines again and reading them back");
    for (int delay = 0; delay < CUT_POINTS; delay++) begin
      remap_engine_tb.read_line(line_address(0, 91, delay, 4), "cut line after reset");
      remap_engine_tb.write_line(line_address(0, 91, delay, 4), random_line());
      remap_engine_tb.read_line(line_address(0, 91, delay, 4), "line written again after a cut burst");
    end
    remap_engine_tb.settle();
    for (int delay = 0; delay < CUT_POINTS; delay++) begin
      remap_engine_tb.read_line(line_address(0, 91, delay, 4), "line written again, after settling");
    end
    remap_engine_tb.drain();
  endtask

  // Reset once at each phase of mN_ca_clk; the clock monitor judges every high phase as the
  // clocks stop, and the stop and restart edges are reported for each phase.
  task automatic ca_phases();
    bit [3:0] phases_seen;
    int phase;
    phases_seen = '0;
    for (int step = 0; step < 4; step++) begin
      #0;
      remap_engine_tb.settle();

      // drop rst_n so that it is sampled low step + 1 edges after a rise of m0_ca_clk
      @(posedge remap_engine_tb.ca_clk[0]);
      repeat (step) @(posedge remap_engine_tb.clk_core);
      remap_engine_tb.begin_reset(40);
      remap_engine_tb.end_reset();
      phase = remap_engine_tb.clocks.low_phase;
      if (phase >= 0) phases_seen[phase] = 1;
      $display("reset: rst_n sampled low %0d edges after a rise of mN_ca_clk, media clocks low from edge %0d after it, first rises on edges %0d (dfi) and %0d (ca) after rst_n was sampled high",
               phase, remap_engine_tb.clocks.stop_edge, remap_engine_tb.clocks.dfi_lead,
               remap_engine_tb.clocks.ca_lead);
    end
    if (phases_seen != 4'b1111) begin
      remap_engine_tb.fail($sformatf("resets met mN_ca_clk phases %b, not all four", phases_seen));
    end
    $display("reset: media clocks low for good from edges %0d %0d %0d %0d at mN_ca_clk phases 0 to 3",
             remap_engine_tb.clocks.latest_stop_edge[0], remap_engine_tb.clocks.latest_stop_edge[1],
             remap_engine_tb.clocks.latest_stop_edge[2], remap_engine_tb.clocks.latest_stop_edge[3]);
  endtask

endmodule
