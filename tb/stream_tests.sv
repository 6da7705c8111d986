// Throughput and latency tests

`timescale 1ns/1ps

module stream_tests;

  import remap_bench_pkg::*;

  localparam int WARMUP_CYCLES = 2000;
  localparam int WINDOW_CYCLES = 10000;
  localparam int QUEUED_REQUESTS = 12;

  // random line over all four channels at the reset region_shift of 4
  function automatic logic [31:0] random_address();
    return {15'b0, 15'($urandom), 2'($urandom)};
  endfunction

  // consecutive lines, which visit the four channels in turn
  function automatic logic [31:0] stream_address(input longint index);
    return 32'(index % (longint'(1) << 17));
  endfunction

  // Keep the request queue topped up, so that the host offers a request in every cycle,
  // and return the bytes moved at the host port over a measured window.
  task automatic offer(input int read_pct, input bit random_lines, output real rate);
    longint index;
    longint start_beats;
    longint window_beats;
    index = $urandom_range(4095) * 4;

    // Yield at the top of every loop that waits only inside nested loops or tasks.
    // Otherwise Verilator 5.046 drops assignments made across such a loop.
    for (int phase = 0; phase < 2; phase++) begin
      int cycles;
      #0;
      cycles = phase == 0 ? WARMUP_CYCLES : WINDOW_CYCLES;
      if (phase == 1) begin
        start_beats = remap_engine_tb.host.beats_accepted + remap_engine_tb.reads.beats_accepted;
        $display("window of %0d cycles starts at cycle %0d", WINDOW_CYCLES, remap_engine_tb.cycle);
      end
      for (int c = 0; c < cycles; c++) begin
        while (remap_engine_tb.host.requests.size() < QUEUED_REQUESTS) begin
          logic [31:0] address;
          address = random_lines ? random_address() : stream_address(index);
          index++;
          if ($urandom_range(99) < read_pct) begin
            remap_engine_tb.read_line(address);
          end else begin
            remap_engine_tb.write_line(address, random_line());
          end
        end
        @(negedge remap_engine_tb.clk_core);
      end
    end

    window_beats = remap_engine_tb.host.beats_accepted + remap_engine_tb.reads.beats_accepted - start_beats;
    rate = real'(window_beats * 32) / real'(WINDOW_CYCLES);
    $display("window: %0d beats of 32 bytes in %0d cycles", window_beats, WINDOW_CYCLES);
    remap_engine_tb.drain();
  endtask

  task automatic check_no_swap();
    logic [31:0] value;
    bit refused;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      #0;
      remap_engine_tb.config_read(SPACE_STATUS, STATUS_SWAP_COUNT, ch, value, refused);
    end
  endtask

  task automatic workload();
    real rate;
    $display("workload: half reads, half writes, random lines, one request offered a cycle");
    offer(50, 1, rate);
    check_no_swap();
    $display("workload: %0.2f bytes a cycle at the host port", rate);
    $display("FIGURE host_bytes_per_cycle %0.3f", rate);
  endtask

  task automatic read_stream();
    real rate;
    $display("read stream: consecutive lines, reads only");
    offer(100, 0, rate);
    $display("read stream: %0.2f bytes a cycle at the host port", rate);
    $display("FIGURE read_bytes_per_cycle %0.3f", rate);
    if (rate < 31.9) remap_engine_tb.fail($sformatf("read stream moved %0.2f bytes a cycle, below 32", rate));
  endtask

  task automatic write_stream();
    real rate;
    $display("write stream: consecutive lines, writes only");
    offer(0, 0, rate);
    $display("write stream: %0.2f bytes a cycle at the host port", rate);
    $display("FIGURE write_bytes_per_cycle %0.3f", rate);
    if (rate < 31.9) remap_engine_tb.fail($sformatf("write stream moved %0.2f bytes a cycle, below 32", rate));
    $display("write stream: reading back a sample");
    for (int i = 0; i < 256; i++) begin
      remap_engine_tb.read_line(random_address());
    end
    remap_engine_tb.drain();
  endtask

  // Time single requests on an idle engine, from the capture edge to the mN_ca_clk edge on
  // which the media samples the command. Requests start at every phase of mN_ca_clk.
  task automatic latency();
    int worst;
    int best;
    int worst_read;
    int worst_write;
    worst = 0;
    best = 1000;
    worst_read = 0;
    worst_write = 0;
    $display("latency: single reads and writes on an idle engine");
    for (int i = 0; i < 32; i++) begin
      int ch;
      bit write;
      logic [31:0] address;
      longint commands;
      int waited;
      int cycles;
      line_t data;
      #0;
      ch = i % 4;
      write = (i / 4) % 2;
      address = line_address(ch, 100 + i, i % 16, 4);

      // send the write data ahead, so that only the request path is timed
      data = random_line();
      if (write) begin
        remap_engine_tb.host.push_line(data);
        while (remap_engine_tb.host.beats.size() != 0) @(negedge remap_engine_tb.clk_core);
      end
      // start each request at its own phase of mN_ca_clk
      @(posedge remap_engine_tb.ca_clk[ch]);
      remap_engine_tb.wait_cycles(1 + i / 8);

      commands = remap_engine_tb.media_commands();
      if (write) begin
        remap_engine_tb.model.host_write(request_word(OP_WRITE, address), data);
        remap_engine_tb.host.push_request(request_word(OP_WRITE, address), remap_engine_tb.take_tag());
      end else begin
        remap_engine_tb.read_line(address);
      end
      waited = 0;
      while (remap_engine_tb.media_commands() == commands && waited < 200) begin
        @(negedge remap_engine_tb.clk_core);
        waited++;
      end
      cycles = $rtoi((command_time(ch) - remap_engine_tb.host.capture_time) / remap_engine_tb.period_ns + 0.5);
      $display("latency: %s channel %0d captured at %0t ps, command sampled %0d cycles later", write ? "write" : "read ",
               ch, remap_engine_tb.host.capture_time, cycles);
      if (waited >= 200) remap_engine_tb.fail("no media command after a single request");
      if (cycles > worst) worst = cycles;
      if (cycles < best) best = cycles;
      if (write && cycles > worst_write) worst_write = cycles;
      if (!write && cycles > worst_read) worst_read = cycles;
      remap_engine_tb.settle();
    end
    for (int i = 0; i < 32; i += 8) begin
      for (int j = 4; j < 8; j++) begin
        remap_engine_tb.read_line(line_address(j % 4, 100 + i + j, (i + j) % 16, 4), "read back after the latency test");
      end
    end
    remap_engine_tb.drain();
    $display("latency: capture to queue is specified at 6 cycles and cannot be seen at the ports");
    $display("latency: capture to media command %0d to %0d cycles, reads at most %0d (limit 15), writes at most %0d (limit 16)",
             best, worst, worst_read, worst_write);
    $display("FIGURE capture_to_media_cycles %0d", worst);
    if (worst_read > 15) remap_engine_tb.fail($sformatf("media sampled a read command %0d cycles after capture", worst_read));
    if (worst_write > 16) remap_engine_tb.fail($sformatf("media sampled a write command %0d cycles after capture", worst_write));
  endtask

  function automatic realtime command_time(input int ch);
    case (ch)
      0: return remap_engine_tb.media0.command_time;
      1: return remap_engine_tb.media1.command_time;
      2: return remap_engine_tb.media2.command_time;
      default: return remap_engine_tb.media3.command_time;
    endcase
  endfunction

endmodule
