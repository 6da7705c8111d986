// Ordering, counter forwarding and back-pressure tests

`timescale 1ns/1ps

module order_tests;

  import remap_bench_pkg::*;

  localparam int SWEEP_WAIT = 3000;
  localparam int SWAP_LIMIT = 40000;
  localparam int SWAP_SHIFT = 5;

  // Global register writes behind slow reads: reads on channel 1 take FENCE_SLOW_NS at the
  // media, and the requests behind the write go to channel 3, whose media answer in
  // FENCE_FAST_NS, so a request that overtakes the write reaches the media first.
  localparam int FENCE_READS = 8;
  localparam int FENCE_LIMIT = 3000;
  localparam real FENCE_SLOW_NS = 100.0;
  localparam real FENCE_FAST_NS = 20.0;

  // a small set of lines, two per channel, so that random traffic meets on one address often
  function automatic logic [31:0] hot_address();
    int pick;
    pick = $urandom_range(7);
    return line_address(pick % 4, 60 + pick / 4, pick, 4);
  endfunction

  function automatic void random_request(input int read_pct, input bit narrow);
    logic [31:0] address;
    address = narrow ? hot_address() : {15'b0, 15'($urandom), 2'($urandom)};
    if ($urandom_range(99) < read_pct) begin
      remap_engine_tb.read_line(address);
    end else begin
      remap_engine_tb.write_line(address, random_line());
    end
  endfunction

  task automatic ordering();
    logic [31:0] line;
    line = line_address(1, 77, 3, 4);

    for (int index = GLOBAL_REGION_SHIFT; index <= GLOBAL_STATUS; index++) begin
      #0;
      global_write_fence(index);
    end

    $display("ordering: read after write, write after write, write after read on one line");
    remap_engine_tb.write_line(line, random_line());
    remap_engine_tb.read_line(line, "read after write");
    remap_engine_tb.write_line(line, random_line());
    remap_engine_tb.write_line(line, random_line());
    remap_engine_tb.read_line(line, "read after write after write");
    remap_engine_tb.read_line(line, "read before a write");
    remap_engine_tb.write_line(line, random_line());
    remap_engine_tb.read_line(line, "read after write after read");
    remap_engine_tb.drain();

    $display("ordering: the same pairs with the engine idle in between");
    // Yield at the top of every loop that waits only inside nested loops or tasks.
    // Otherwise Verilator 5.046 drops assignments made across such a loop.
    for (int i = 0; i < 3; i++) begin
      #0;
      remap_engine_tb.write_line(line, random_line());
      remap_engine_tb.wait_cycles(i * 7);
      remap_engine_tb.read_line(line, "read after write, spaced");
      remap_engine_tb.wait_cycles(i * 5);
      remap_engine_tb.write_line(line, random_line());
      remap_engine_tb.drain();
    end

    $display("ordering: back-to-back random requests on eight lines");
    for (int i = 0; i < 1500; i++) begin
      #0;
      random_request(50, 1);
      if (remap_engine_tb.host.requests.size() > 32) begin
        while (remap_engine_tb.host.requests.size() > 8) @(negedge remap_engine_tb.clk_core);
      end
    end
    remap_engine_tb.drain();

    $display("ordering: back-to-back requests to one line on each channel");
    for (int i = 0; i < 400; i++) begin
      int ch;
      ch = i % 4;
      if ($urandom_range(1)) begin
        remap_engine_tb.write_line(line_address(ch, 5, 5, 4), random_line());
      end else begin
        remap_engine_tb.read_line(line_address(ch, 5, 5, 4));
      end
    end
    remap_engine_tb.drain();

    counter_forwarding();
    swap_traffic();
  endtask

  // Eight reads to channel 1, a write of its own value to a global register, then a read and a
  // write to channel 3. The write must wait for every earlier request to complete at the media,
  // so no channel 3 command may appear before the last beat of the eighth read has returned.
  task automatic global_write_fence(input int index);
    real latency [CHANNELS];
    longint returned;
    longint commands;
    longint pushed;
    longint last_return;
    longint first_command;
    longint returned_at_command;
    longint issued;
    longint issued_at_command;
    logic [31:0] value;

    remap_engine_tb.settle();
    latency[1] = remap_engine_tb.media1.latency_ns;
    latency[3] = remap_engine_tb.media3.latency_ns;
    remap_engine_tb.media1.set_latency(FENCE_SLOW_NS);
    remap_engine_tb.media3.set_latency(FENCE_FAST_NS);
    case (index)
      GLOBAL_REGION_SHIFT: value = 32'(remap_engine_tb.model.region_shift);
      GLOBAL_SWAP_THRESHOLD: value = remap_engine_tb.model.swap_threshold;
      GLOBAL_SWAP_ENABLE: value = 32'(remap_engine_tb.model.swap_enable);
      default: value = 32'd0;
    endcase
    $display("ordering: %0d reads to channel 1 at %0.0f ns, global register %0d written with %0d, then channel 3 at %0.0f ns",
             FENCE_READS, FENCE_SLOW_NS, index, value, FENCE_FAST_NS);

    // Queue the requests back to back
    returned = remap_engine_tb.media1.return_count;
    commands = remap_engine_tb.media3.command_count;
    issued = remap_engine_tb.media1.read_count;
    pushed = remap_engine_tb.cycle;
    for (int i = 0; i < FENCE_READS; i++) begin
      remap_engine_tb.read_line(line_address(1, 90 + index, i, 4), $sformatf("read %0d ahead of global register %0d", i, index));
    end
    remap_engine_tb.config_write(SPACE_GLOBAL, index, value);
    remap_engine_tb.read_line(line_address(3, 90 + index, 0, 4), $sformatf("read behind global register %0d", index));
    remap_engine_tb.write_line(line_address(3, 90 + index, 1, 4), random_line());

    // Sample the media counts on rising edges, half a cycle after the models move them
    last_return = 0;
    first_command = 0;
    returned_at_command = 0;
    issued_at_command = 0;
    while ((first_command == 0 || last_return == 0) && remap_engine_tb.cycle - pushed < FENCE_LIMIT) begin
      @(posedge remap_engine_tb.clk_core);
      if (last_return == 0 && remap_engine_tb.media1.return_count - returned >= FENCE_READS) begin
        last_return = remap_engine_tb.cycle - pushed;
      end
      if (first_command == 0 && remap_engine_tb.media3.command_count != commands) begin
        first_command = remap_engine_tb.cycle - pushed;
        returned_at_command = remap_engine_tb.media1.return_count - returned;
        issued_at_command = remap_engine_tb.media1.read_count - issued;
      end
    end
    $display("ordering: global register %0d, last channel 1 read data in cycle %0d, first channel 3 command in cycle %0d, with %0d of %0d reads issued and %0d returned",
             index, last_return, first_command, issued_at_command, FENCE_READS, returned_at_command);
    if (first_command == 0) begin
      remap_engine_tb.fail($sformatf("no channel 3 command within %0d cycles of the write of global register %0d",
                                     FENCE_LIMIT, index));
    end else if (last_return == 0 || last_return >= first_command) begin
      remap_engine_tb.fail($sformatf("a request behind the write of global register %0d reached channel 3's media after %0d of %0d earlier reads had returned",
                                     index, returned_at_command, FENCE_READS));
    end

    remap_engine_tb.settle();
    remap_engine_tb.media1.set_latency(latency[1]);
    remap_engine_tb.media3.set_latency(latency[3]);
  endtask

  // Back-to-back host writes that update one counter word, regions p and p^1 share a word,
  // followed at once by counter reads that must count every write.
  task automatic counter_forwarding();
    int ch;
    ch = 2;
    $display("counters: back-to-back writes to regions 40 and 41, one counter word");
    for (int round = 0; round < 6; round++) begin
      int length;
      length = 4 + round * 6;
      for (int i = 0; i < length; i++) begin
        int region;
        case (round % 3)
          0: region = 40 + (i % 2);
          1: region = 42;
          default: region = 40 + $urandom_range(3);
        endcase
        remap_engine_tb.write_line(line_address(ch, region, $urandom_range(15), 4), random_line());
      end
      for (int p = 40; p < 44; p++) begin
        void'(remap_engine_tb.config_expect(SPACE_COUNTER, p, ch));
      end
    end
    remap_engine_tb.drain();

    $display("counters: writes on all channels with counter reads between them");
    for (int i = 0; i < 200; i++) begin
      int region;
      region = 40 + $urandom_range(3);
      remap_engine_tb.write_line(line_address(i % 4, region, $urandom_range(15), 4), random_line());
      if (i % 9 == 8) begin
        void'(remap_engine_tb.config_expect(SPACE_COUNTER, region ^ 1, i % 4));
        void'(remap_engine_tb.config_expect(SPACE_COUNTER, region, i % 4));
      end
    end
    for (int ch2 = 0; ch2 < CHANNELS; ch2++) begin
      for (int p = 40; p < 44; p++) void'(remap_engine_tb.config_expect(SPACE_COUNTER, p, ch2));
    end
    remap_engine_tb.drain();
  endtask

  // Swap one pair of 32-line regions on every channel at once, while the host reads and
  // writes both regions and other regions of the same channel.
  task automatic swap_traffic();
    int a [CHANNELS];
    int b [CHANNELS];
    bit seen [CHANNELS];
    bit finished [CHANNELS];
    bit enable_cleared;
    int left;
    int batches;
    int start;
    logic [31:0] value;

    $display("ordering: region_shift %0d, region %0d to %0d hot, one swap on every channel under host traffic",
             SWAP_SHIFT, 300, 300 + 10 * (CHANNELS - 1));
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, SWAP_SHIFT);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      // clear the trackers with a counter write that keeps the count
      remap_engine_tb.config_write(SPACE_COUNTER, 2047, 32'(remap_engine_tb.model.counters[ch][2047]), ch);
      for (int i = 0; i < 8; i++) begin
        remap_engine_tb.write_line(line_address(ch, 300 + 10 * ch, $urandom_range(31), SWAP_SHIFT), random_line());
      end
    end
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(SWEEP_WAIT);

    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 8);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (!remap_engine_tb.model.predict_swap(ch, a[ch], b[ch])) begin
        remap_engine_tb.fail($sformatf("the reference expects no swap on channel %0d", ch));
        return;
      end
      $display("ordering: channel %0d swaps regions %0d and %0d", ch, a[ch], b[ch]);
      remap_engine_tb.model.start_swap(ch, a[ch], b[ch]);
      seen[ch] = 0;
      finished[ch] = 0;
    end

    // Each batch gives every channel three requests to other regions, then one to the pair,
    // so that host commands compete with the copy before a request to the pair waits on it.
    enable_cleared = 0;
    left = CHANNELS;
    batches = 0;
    start = int'(remap_engine_tb.cycle);
    do begin
      #0;
      for (int i = 0; i < 4 * CHANNELS; i++) begin
        int ch;
        int region;
        logic [31:0] address;
        ch = i % CHANNELS;
        if (i / CHANNELS < 3) begin
          region = 320 + 10 * ch + $urandom_range(5);
        end else begin
          region = batches % 2 == 0 ? a[ch] : b[ch];
        end
        address = line_address(ch, region, $urandom_range(31), SWAP_SHIFT);
        if ($urandom_range(1)) begin
          remap_engine_tb.write_line(address, random_line());
        end else begin
          remap_engine_tb.read_line(address);
        end
      end
      batches++;
      while (remap_engine_tb.host.requests.size() > 4) @(negedge remap_engine_tb.clk_core);

      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!finished[ch]) begin
          remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_COUNT, ch, value);
          if (value == 32'd1) begin
            finished[ch] = 1;
            seen[ch] = 1;
            left--;
            $display("ordering: channel %0d swap finished by batch %0d, cycle %0d", ch, batches, remap_engine_tb.cycle);
          end else if (!seen[ch]) begin
            remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_STATE, ch, value);
            seen[ch] = value[0];
          end
        end
      end

      // stop new swaps once every channel has started its own
      if (!enable_cleared && seen[0] && seen[1] && seen[2] && seen[3]) begin
        remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
        enable_cleared = 1;
      end
    end while (left > 0 && remap_engine_tb.cycle - start < SWAP_LIMIT);
    if (left > 0) remap_engine_tb.fail($sformatf("%0d swaps unfinished after %0d batches", left, batches));
    if (!enable_cleared) remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);

    // read both regions back at their new places
    for (int ch = 0; ch < CHANNELS; ch++) begin
      remap_engine_tb.model.finish_swap(ch, 1);
      remap_engine_tb.model.tracker_known[ch] = 0;
      void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, ch));
      void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_PAIR, ch));
      void'(remap_engine_tb.config_expect(SPACE_TABLE, a[ch], ch));
      void'(remap_engine_tb.config_expect(SPACE_TABLE, b[ch], ch));
      for (int offset = 0; offset < (1 << SWAP_SHIFT); offset++) begin
        remap_engine_tb.read_line(line_address(ch, a[ch], offset, SWAP_SHIFT), "read of a swapped region");
        remap_engine_tb.read_line(line_address(ch, b[ch], offset, SWAP_SHIFT), "read of a swapped region");
      end
    end
    remap_engine_tb.drain();
  endtask

  task automatic backpressure();
    $display("back-pressure: random host_rdata_ready and valid gaps");
    remap_engine_tb.reads.ready_pct = 50;
    remap_engine_tb.host.request_gap_pct = 30;
    remap_engine_tb.host.wdata_gap_pct = 30;
    traffic(1500, 50);

    $display("back-pressure: requests slow, write data running ahead");
    remap_engine_tb.reads.ready_pct = 80;
    remap_engine_tb.host.request_gap_pct = 85;
    remap_engine_tb.host.wdata_gap_pct = 0;
    traffic(600, 30);

    $display("back-pressure: write data late behind its requests");
    remap_engine_tb.host.request_gap_pct = 0;
    remap_engine_tb.host.wdata_gap_pct = 85;
    traffic(600, 30);

    $display("back-pressure: host_rdata_ready mostly low, return buffer full");
    remap_engine_tb.reads.ready_pct = 4;
    remap_engine_tb.host.request_gap_pct = 0;
    remap_engine_tb.host.wdata_gap_pct = 0;
    traffic(500, 90);

    $display("back-pressure: ready released");
    remap_engine_tb.reads.ready_pct = 100;
    traffic(800, 50);

    $display("back-pressure: register reads over all channels, host draining at full rate");
    register_burst(480);
  endtask

  // Register reads need no media, so reads spread over the four channels return faster than
  // the two return macros can take them while the host drains, and the landing buffers fill.
  task automatic register_burst(input int count);
    for (int i = 0; i < count; i++) begin
      int ch;
      #0;
      ch = i % 4;
      case ((i / 4) % 4)
        0: void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, ch));
        1: void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_HOT, ch));
        2: void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_HOT_COUNT, ch));
        default: void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_FLAGS, ch));
      endcase
      if (remap_engine_tb.host.requests.size() > 24) begin
        while (remap_engine_tb.host.requests.size() > 8) @(negedge remap_engine_tb.clk_core);
      end
    end
    remap_engine_tb.drain();
  endtask

  // random traffic, a fifth of it on a few shared lines, with status reads mixed in
  task automatic traffic(input int count, input int read_pct);
    for (int i = 0; i < count; i++) begin
      #0;
      random_request(read_pct, $urandom_range(4) == 0);
      if (i % 97 == 0) void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, i % 4));
      if (remap_engine_tb.host.requests.size() > 24) begin
        while (remap_engine_tb.host.requests.size() > 8) @(negedge remap_engine_tb.clk_core);
      end
    end
    remap_engine_tb.drain();
  endtask

endmodule
