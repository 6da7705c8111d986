// Test port tests

`timescale 1ns/1ps

module scan_tests;

  import remap_bench_pkg::*;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CHAINS = 20;
  localparam int PARTITION_CHAINS = 4;

  // Chains up to MAX_LENGTH flops are measured, and each then shows at least TAIL_BITS of its
  // pattern. The layout's chains are 3,445 flops long from the ports at most.
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL_BITS = 256;
  localparam int PATTERN_CYCLES = MAX_LENGTH + TAIL_BITS;
  localparam int WINDOW = 32;

  // Every chain takes its own stretch of one maximal-length sequence (x^23 + x^5 + 1), so any
  // 32 bits of it name the chain and the cycle they were shifted in. Their complement never
  // occurs in it, so an inverting chain cannot be mistaken for another.
  localparam int SEQUENCE_BITS = CHAINS * PATTERN_CYCLES;

  bit          sequence_bits [SEQUENCE_BITS];
  int          window_position [bit [WINDOW-1:0]];
  logic [19:0] seen [PATTERN_CYCLES];

  // chain results
  bit          stitched [CHAINS];
  bit          held [CHAINS];
  bit          inverted [CHAINS];
  int          length [CHAINS];
  logic        level [CHAINS];

  int pin_errors;
  int chain_errors;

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

  // Give one scan_clk cycle with scan_in applied half a period ahead of the rising edge, and
  // return scan_out as it stands just before that edge.
  task automatic shift(input int cycle_number, input logic [19:0] data, output logic [19:0] before_edge);
    remap_engine_tb.scan_in = data;
    #(SCAN_PERIOD_NS / 4.0);
    check_clocks(cycle_number, "low");
    before_edge = remap_engine_tb.scan_out;
    #(SCAN_PERIOD_NS / 4.0);
    remap_engine_tb.scan_clk = 1'b1;
    #(SCAN_PERIOD_NS / 4.0);
    check_clocks(cycle_number, "high");
    #(SCAN_PERIOD_NS / 4.0);
    remap_engine_tb.scan_clk = 1'b0;
  endtask

  function automatic void make_patterns();
    logic [22:0] state;
    bit [WINDOW-1:0] window;
    state = 23'h5A_3C96;
    for (int i = 0; i < SEQUENCE_BITS; i++) begin
      sequence_bits[i] = state[0];
      state = {state[0] ^ state[5], state[22:1]};
    end

    // Index every window that lies inside one chain's stretch
    window_position.delete();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int start = 0; start <= PATTERN_CYCLES - WINDOW; start++) begin
        for (int i = 0; i < WINDOW; i++) window[i] = sequence_bits[chain * PATTERN_CYCLES + start + i];
        window_position[window] = chain * PATTERN_CYCLES + start;
      end
    end
  endfunction

  function automatic bit pattern_bit(input int chain, input int cycle_number);
    return sequence_bits[chain * PATTERN_CYCLES + cycle_number];
  endfunction

  // Find how far behind its pattern a chain's output runs. A chain of N flops shows at each
  // edge the bit shifted in N edges before, inverted where the chain inverts.
  task automatic measure_chain(input int chain);
    bit [WINDOW-1:0] window;
    bit constant;
    int position;
    int source;
    int mismatches;

    stitched[chain] = 0;
    held[chain] = 0;
    inverted[chain] = 0;
    length[chain] = -1;
    level[chain] = seen[PATTERN_CYCLES - 1][chain];

    // An unstitched chain holds one level over the last stretch
    constant = 1;
    for (int t = MAX_LENGTH; t < PATTERN_CYCLES; t++) begin
      if ($isunknown(seen[t][chain])) begin
        chain_errors++;
        remap_engine_tb.fail($sformatf("scan_out[%0d] unknown %0d cycles into the pattern", chain, t));
        return;
      end
      if (seen[t][chain] !== level[chain]) constant = 0;
    end
    if (constant) begin
      held[chain] = 1;
      return;
    end

    // Look up the last 32 bits, as shifted out and inverted
    for (int i = 0; i < WINDOW; i++) window[i] = seen[PATTERN_CYCLES - WINDOW + i][chain];
    if (window_position.exists(window)) begin
      position = window_position[window];
    end else if (window_position.exists(~window)) begin
      position = window_position[~window];
      inverted[chain] = 1;
    end else begin
      chain_errors++;
      remap_engine_tb.fail($sformatf("scan_out[%0d] toggles but shows no stretch of any chain's pattern", chain));
      return;
    end
    source = position / PATTERN_CYCLES;
    if (source != chain) begin
      chain_errors++;
      remap_engine_tb.fail($sformatf("scan_out[%0d] shows the pattern shifted into scan_in[%0d]", chain, source));
      return;
    end
    length[chain] = PATTERN_CYCLES - WINDOW - position % PATTERN_CYCLES;
    if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
      chain_errors++;
      remap_engine_tb.fail($sformatf("chain %0d measures %0d flops, outside 1 to %0d", chain, length[chain],
                                     MAX_LENGTH));
      return;
    end

    // Compare every bit that has passed the whole chain
    mismatches = 0;
    for (int t = length[chain]; t < PATTERN_CYCLES; t++) begin
      if (seen[t][chain] !== (pattern_bit(chain, t - length[chain]) ^ inverted[chain])) begin
        mismatches++;
        if (mismatches == 1) begin
          remap_engine_tb.fail($sformatf("chain %0d (%0d flops): scan_out[%0d] %b at pattern cycle %0d, expected %b",
                                         chain, length[chain], chain, seen[t][chain], t,
                                         pattern_bit(chain, t - length[chain]) ^ inverted[chain]));
        end
      end
    end
    if (mismatches != 0) begin
      chain_errors++;
      $display("scan: chain %0d: %0d of %0d bits wrong", chain, mismatches, PATTERN_CYCLES - length[chain]);
      return;
    end
    stitched[chain] = 1;
  endtask

  function automatic string describe_chain(input int chain);
    if (stitched[chain] && inverted[chain]) begin
      return $sformatf("%0d flops, inverted", length[chain]);
    end
    if (stitched[chain]) begin
      return $sformatf("%0d flops", length[chain]);
    end
    if (held[chain]) begin
      return $sformatf("not stitched, held %b", level[chain]);
    end
    return "without its pattern";
  endfunction

  // Judge the chains together. Without stitched chains (RTL, synthesis netlist) every scan_out
  // is tied low. Once any chain is stitched, each group of four (a partition's, the top's) is
  // stitched whole or not at all, and all four partitions carry the same chains, since they are
  // one netlist. An unstitched chain then only has to hold still: where a partition is simulated
  // as RTL, the top's tail flop drives its scan_out at the level that the layout gave it.
  task automatic judge_chains();
    bit any_stitched;
    int first;
    any_stitched = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (stitched[chain]) any_stitched = 1;
    end

    if (!any_stitched) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (held[chain] && level[chain] !== 1'b0) begin
          chain_errors++;
          remap_engine_tb.fail($sformatf("scan_out[%0d] held %b with no chain stitched, where it is tied low",
                                         chain, level[chain]));
        end
      end
      return;
    end

    for (int group = 0; group < CHAINS / PARTITION_CHAINS; group++) begin
      first = group * PARTITION_CHAINS;
      for (int chain = first + 1; chain < first + PARTITION_CHAINS; chain++) begin
        if (stitched[chain] != stitched[first]) begin
          chain_errors++;
          remap_engine_tb.fail($sformatf("chain %0d is %s, but chain %0d of the same group is %s", chain,
                                         describe_chain(chain), first, describe_chain(first)));
        end
      end
    end

    for (int chain = PARTITION_CHAINS; chain < CHANNELS * PARTITION_CHAINS; chain++) begin
      first = chain % PARTITION_CHAINS;
      if (stitched[chain] != stitched[first] || length[chain] != length[first] || inverted[chain] != inverted[first]) begin
        chain_errors++;
        remap_engine_tb.fail($sformatf("channel %0d chain %0d is %s, but channel 0 chain %0d is %s",
                                       chain / PARTITION_CHAINS, chain % PARTITION_CHAINS, describe_chain(chain),
                                       first, describe_chain(first)));
      end
    end
  endtask

  task automatic run();
    logic [19:0] data;
    int stitched_count;
    pin_errors = 0;
    chain_errors = 0;
    make_patterns();

    // The bench rests its checks while test_mode and scan_en are high.
    $display("scan: test_mode and scan_en high, scan_clk at %0.1f ns", SCAN_PERIOD_NS);
    @(negedge remap_engine_tb.clk_core);
    remap_engine_tb.test_mode = 1'b1;
    remap_engine_tb.scan_en = 1'b1;

    // Shift each chain's pattern and record scan_out
    $display("scan: shifting %0d cycles of pattern into all %0d chains", PATTERN_CYCLES, CHAINS);
    for (int t = 0; t < PATTERN_CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) data[chain] = pattern_bit(chain, t);
      shift(t, data, seen[t]);
    end
    $display("scan: %0d media clock mismatches", pin_errors);

    // Measure and compare each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure_chain(chain);
      $display("scan: chain %2d %s", chain, describe_chain(chain));
    end
    judge_chains();
    stitched_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) stitched_count += int'(stitched[chain]);
    $display("scan: %0d of %0d chains stitched, %0d chain errors", stitched_count, CHAINS, chain_errors);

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
