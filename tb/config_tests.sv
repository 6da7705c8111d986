// Configuration tests

`timescale 1ns/1ps

module config_tests;

  import remap_bench_pkg::*;

  localparam int SWEEP_WAIT = 3000;
  localparam int SWAP_LIMIT = 40000;
  localparam int SATURATED [8] = '{12, 13, 600, 601, 1100, 1101, 1700, 1701};

  // Sweep and request timing in cycles: a sweep reads 1,024 words, one a cycle, and waits 4
  // cycles for the last result. A poll or counter write starts in the channel 5 or 8 cycles
  // after it is pushed, and the polls of a burst start every other cycle.
  localparam int SWEEP_CYCLES = 1028;
  localparam int POLL_LATENCY = 5;
  localparam int WRITE_LATENCY = 8;
  localparam int POLL_BURST = 16;
  localparam int CANCEL_TRIES = 6;
  localparam int HELD_CYCLES = 300;
  localparam int FLAGS_GAP = 64;

  // Swap start under status reads: the reads run for POLL_WINDOW cycles after swap_enable,
  // and the swap must be seen active within START_LIMIT cycles
  localparam int POLL_PERIODS [3] = '{1, 2, 4};
  localparam int POLL_WINDOW = 1000;
  localparam int POLL_BACKLOG = 4;
  localparam int START_LIMIT = 200;

  function automatic void check(input int space, input int index, input int channel = 0);
    void'(remap_engine_tb.config_expect(space, index, channel));
  endfunction

  function automatic void write_region(input int ch, input int region, input int count);
    int shift;
    shift = remap_engine_tb.model.region_shift;
    for (int i = 0; i < count; i++) begin
      remap_engine_tb.write_line(line_address(ch, region, $urandom_range((1 << shift) - 1), shift), random_line());
    end
  endfunction

  function automatic void read_region(input int ch, input int region);
    int shift;
    shift = remap_engine_tb.model.region_shift;
    for (int offset = 0; offset < (1 << shift); offset++) begin
      remap_engine_tb.read_line(line_address(ch, region, offset, shift),
                                $sformatf("read of channel %0d region %0d offset %0d", ch, region, offset));
    end
  endfunction

  task automatic run();
    registers_and_errors();
    immediate_effects();
    region_shift_rules();
    save_and_restore();
    table_rewrite();
    counter_limits();
    renormalization_cancelled();
    table_write_cancels_renormalization();
    other_writes_keep_cold_result();
  endtask

  // Status reads alone never hold off a swap.
  task automatic swap_under_polls();
    foreach (POLL_PERIODS[i]) begin
      #0;
      swap_start_under_polls(1, 12, POLL_PERIODS[i]);
    end
  endtask

  // Make region 12 hot with three writes, let a sweep finish, set swap_enable and read
  // swap_state every period cycles. The start is the cycle, counted from the swap_enable write,
  // in which the first read that shows the swap active returns. The first media command after
  // the write is the swap's first copy read, since the host sends no other traffic.
  task automatic swap_start_under_polls(input int ch, input int region, input int period);
    int a;
    int b;
    int ids [$];
    int polls;
    longint enabled;
    longint started;
    longint first_command;
    longint commands;
    longint finished;
    line_t line;
    logic [31:0] value;

    $display("config: reset, swap_threshold 3, three writes to region %0d of channel %0d", region, ch);
    remap_engine_tb.reset_engine();
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 3);
    for (int offset = 0; offset < 3; offset++) begin
      remap_engine_tb.write_line(line_address(ch, region, offset, 4), random_line());
    end
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(SWEEP_WAIT);

    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    if (!remap_engine_tb.model.predict_swap(ch, a, b)) begin
      remap_engine_tb.fail($sformatf("the reference expects no swap on channel %0d", ch));
      return;
    end
    remap_engine_tb.model.start_swap(ch, a, b);
    enabled = remap_engine_tb.cycle;
    commands = remap_engine_tb.media_commands();

    // Read swap_state every period cycles, with a few reads at most waiting at the host port
    started = 0;
    first_command = 0;
    polls = 0;
    while ((started == 0 || first_command == 0) && remap_engine_tb.cycle - enabled < POLL_WINDOW) begin
      #0;
      if (remap_engine_tb.host.requests.size() < POLL_BACKLOG) begin
        ids.push_back(push_poll(SPACE_STATUS, STATUS_SWAP_STATE, ch));
        polls++;
      end
      remap_engine_tb.wait_cycles(period);
      if (first_command == 0 && remap_engine_tb.media_commands() != commands) begin
        first_command = remap_engine_tb.cycle - enabled;
      end
      while (ids.size() != 0 && remap_engine_tb.reads.has_response(ids[0])) begin
        line = remap_engine_tb.reads.take_response(ids.pop_front());
        if (line[0] && started == 0) started = remap_engine_tb.cycle - enabled;
      end
    end
    while (ids.size() != 0) begin
      remap_engine_tb.wait_response(ids.pop_front(), line);
      if (line[0] && started == 0) started = remap_engine_tb.cycle - enabled;
    end
    $display("config: swap_state read every %0d cycles, %0d reads, swap seen active in cycle %0d after swap_enable, first swap command in cycle %0d",
             period, polls, started, first_command);
    if (started == 0 || started > START_LIMIT) begin
      remap_engine_tb.fail($sformatf("the swap of channel %0d did not start within %0d cycles of swap_enable with swap_state read at a period of %0d cycles",
                                     ch, START_LIMIT, period));
    end

    // Let the swap finish, then check it and the data of both regions
    do begin
      #0;
      remap_engine_tb.wait_cycles(50);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_COUNT, ch, value);
    end while (value == remap_engine_tb.model.swap_count[ch] && remap_engine_tb.cycle - enabled < SWAP_LIMIT);
    finished = remap_engine_tb.cycle - enabled;
    $display("config: swap finished by cycle %0d after swap_enable", finished);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    remap_engine_tb.model.finish_swap(ch, 0);
    check(SPACE_STATUS, STATUS_SWAP_COUNT, ch);
    check(SPACE_STATUS, STATUS_SWAP_PAIR, ch);
    read_region(ch, a);
    read_region(ch, b);
    remap_engine_tb.drain();
  endtask

  // Reset values, refused accesses and the error bits of status.
  // Every channel status register reads 0 after reset. The reads are pushed as soon as the
  // engine is ready and are answered within about 110 cycles, while a cold sweep takes
  // SWEEP_CYCLES, so the cold result is still invalid when they are answered; a cold result that
  // were already valid would fail them.
  task automatic registers_and_errors();
    logic [31:0] address;
    $display("config: reset values of every channel status register, from cycle %0d", remap_engine_tb.cycle);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int index = STATUS_SWAP_COUNT; index <= STATUS_FLAGS; index++) begin
        remap_engine_tb.config_expect_value(config_address(SPACE_STATUS, index, 0, ch), '0,
                                            $sformatf("status register %0d of channel %0d after reset", index, ch));
      end
    end
    $display("config: reset values of the global registers");
    for (int index = 0; index <= GLOBAL_QUEUE_DEPTH; index++) check(SPACE_GLOBAL, index);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check(SPACE_STATUS, STATUS_SWAP_COUNT, ch);
      check(SPACE_STATUS, STATUS_SWAP_STATE, ch);
      check(SPACE_STATUS, STATUS_HOT, ch);
      check(SPACE_STATUS, STATUS_FLAGS, ch);
      check(SPACE_TABLE, 2047 - ch, ch);
      check(SPACE_COUNTER, 1000 + ch, ch);
    end
    remap_engine_tb.drain();

    $display("config: refused accesses");
    void'(remap_engine_tb.config_expect_at(32'h0001_0000 | config_address(SPACE_GLOBAL, 0, 0), 0, "access with bit 16 set"));
    void'(remap_engine_tb.config_expect_at(config_address(SPACE_GLOBAL, 1, 0, 2), 0, "global register with a channel"));
    void'(remap_engine_tb.config_expect_at(config_address(SPACE_GLOBAL, 5, 0), 0, "global register 5"));
    void'(remap_engine_tb.config_expect_at(config_address(SPACE_STATUS, 8, 0, 1), 0, "status register 8"));
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_QUEUE_DEPTH, 32'd3);
    remap_engine_tb.config_write(SPACE_STATUS, STATUS_SWAP_COUNT, 32'd9, 2);
    remap_engine_tb.config_write_at(32'h8000_0000 | config_address(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 1), 32'd5);
    check(SPACE_GLOBAL, GLOBAL_QUEUE_DEPTH);
    check(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD);
    check(SPACE_STATUS, STATUS_SWAP_COUNT, 2);
    remap_engine_tb.settle();
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_STATUS, CONFIG_ERROR);
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.drain();

    // An address error reads zeros and writes nothing; a reserved opcode takes no write data,
    // so the write after it must still get its own line.
    $display("config: bad addresses and the reserved opcode");
    address = line_address(2, 33, 5, 4);
    remap_engine_tb.write_line(address, random_line());
    remap_engine_tb.write_word(request_word(OP_WRITE, address, 14'h0100), random_line());
    remap_engine_tb.read_line(address, "line kept after a write with bit 40 set");
    remap_engine_tb.read_word(request_word(OP_READ, address, 14'h2000), "read with bit 45 set");
    remap_engine_tb.write_line(address | (32'h1 << 17), random_line());
    remap_engine_tb.read_line(address | (32'h1 << 17), "read above the region index");
    remap_engine_tb.read_line(address, "line kept after a write above the region index");
    remap_engine_tb.reserved_request(address);
    remap_engine_tb.write_line(line_address(1, 34, 6, 4), random_line());
    remap_engine_tb.reserved_request(line_address(1, 34, 6, 4));
    remap_engine_tb.read_line(line_address(1, 34, 6, 4), "write after a reserved opcode");
    remap_engine_tb.settle();
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_STATUS, ADDRESS_ERROR);
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_STATUS, OPCODE_ERROR);
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.drain();
  endtask

  // A request right behind a configuration write must see the write's effect.
  task automatic immediate_effects();
    int ch;
    int a;
    int b;
    logic [31:0] far_line;
    ch = 1;
    far_line = (32'h1_0000 << 2) | 32'(ch);

    $display("config: region_shift write followed at once by requests");
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 8);
    remap_engine_tb.read_line(far_line, "read above 2^15 lines right after region_shift 8");
    remap_engine_tb.write_line(line_address(ch, 1, 0, 8), random_line());
    check(SPACE_COUNTER, 1, ch);
    check(SPACE_COUNTER, 16, ch);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 4);
    remap_engine_tb.read_line(far_line, "read above 2^15 lines right after region_shift 4");
    check(SPACE_GLOBAL, GLOBAL_REGION_SHIFT);
    remap_engine_tb.settle();
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_STATUS, ADDRESS_ERROR);
    check(SPACE_GLOBAL, GLOBAL_STATUS);

    $display("config: counter and table writes followed at once by requests");
    remap_engine_tb.config_write(SPACE_COUNTER, 5, 32'd1234, ch);
    check(SPACE_COUNTER, 5, ch);
    remap_engine_tb.config_write(SPACE_TABLE, 4, 32'd9, ch);
    remap_engine_tb.read_line(line_address(ch, 4, 3, 4), "read of region 4 right after table[4] = 9");
    remap_engine_tb.write_line(line_address(ch, 4, 7, 4), random_line());
    check(SPACE_TABLE, 4, ch);
    check(SPACE_COUNTER, 9, ch);
    check(SPACE_STATUS, STATUS_HOT, ch);

    // A cold region that no logical region maps to abandons the swap. Every channel
    // leaves physical region 4 unmapped, so each abandons its own swap.
    $display("config: swap abandoned on an unmapped cold region, every channel");
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != ch) remap_engine_tb.config_write(SPACE_TABLE, 4, 32'd9, c);
      for (int p = 0; p < 4; p++) remap_engine_tb.config_write(SPACE_COUNTER, p, 32'd100, c);
    end
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 8);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      write_region(c, 20, 8);
      if (remap_engine_tb.model.predict_swap(c, a, b) || b != -1) begin
        remap_engine_tb.fail($sformatf("the reference does not expect an abandoned swap on channel %0d", c));
      end
    end
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(SWEEP_WAIT);
    for (int c = 0; c < CHANNELS; c++) begin
      remap_engine_tb.model.abandon_swap(c);
      check(SPACE_STATUS, STATUS_FLAGS, c);
      check(SPACE_STATUS, STATUS_SWAP_COUNT, c);
      check(SPACE_STATUS, STATUS_SWAP_STATE, c);
      check(SPACE_STATUS, STATUS_HOT, c);
      check(SPACE_STATUS, STATUS_HOT_COUNT, c);
    end
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      remap_engine_tb.config_write(SPACE_STATUS, STATUS_FLAGS, SWAP_ABANDONED, c);
      check(SPACE_STATUS, STATUS_FLAGS, c);
      if (c != ch) remap_engine_tb.config_write(SPACE_TABLE, 4, 32'd4, c);
    end

    remap_engine_tb.config_write(SPACE_TABLE, 4, 32'd4, ch);
    remap_engine_tb.read_line(line_address(ch, 4, 7, 4), "read of region 4 after table[4] = 4");
    remap_engine_tb.read_line(line_address(ch, 9, 7, 4), "read of region 9 after table[4] = 4");
    check(SPACE_GLOBAL, GLOBAL_REGION_SHIFT);
    remap_engine_tb.drain();
  endtask

  // Write a region up to the threshold with swapping enabled, and check the swap that follows.
  task automatic swap_once(input int ch, input int region, input int threshold);
    int a;
    int b;
    logic [31:0] value;
    int start;
    write_region(ch, region, threshold);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 32'(threshold));
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    if (!remap_engine_tb.model.predict_swap(ch, a, b)) begin
      remap_engine_tb.fail($sformatf("the reference expects no swap on channel %0d", ch));
      return;
    end
    $display("config: the rules give channel %0d a swap of regions %0d and %0d", ch, a, b);
    remap_engine_tb.model.start_swap(ch, a, b);
    start = int'(remap_engine_tb.cycle);
    // Yield at the top of every loop that waits only inside nested loops or tasks.
    // Otherwise Verilator 5.046 drops assignments made across such a loop.
    do begin
      #0;
      remap_engine_tb.wait_cycles(100);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_COUNT, ch, value);
    end while (value == remap_engine_tb.model.swap_count[ch] && remap_engine_tb.cycle - start < SWAP_LIMIT);
    remap_engine_tb.model.finish_swap(ch, 0);
    check(SPACE_STATUS, STATUS_SWAP_COUNT, ch);
    check(SPACE_STATUS, STATUS_SWAP_PAIR, ch);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
  endtask

  // region_shift is accepted only before any swap or table write since reset.
  task automatic region_shift_rules();
    $display("config: region_shift before and after a swap");
    remap_engine_tb.reset_engine();
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 3);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 20);
    check(SPACE_GLOBAL, GLOBAL_REGION_SHIFT);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 6);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    check(SPACE_GLOBAL, GLOBAL_REGION_SHIFT);
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_STATUS, SHIFT_REFUSED);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 5);
    check(SPACE_GLOBAL, GLOBAL_REGION_SHIFT);
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    for (int offset = 0; offset < 32; offset++) begin
      remap_engine_tb.write_line(line_address(0, 12, offset, 5), random_line());
    end
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(SWEEP_WAIT);

    swap_once(0, 12, 4);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 6);
    check(SPACE_GLOBAL, GLOBAL_REGION_SHIFT);
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    read_region(0, 12);
    read_region(0, remap_engine_tb.model.pair_b[0]);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_STATUS, SHIFT_REFUSED);
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.drain();
  endtask

  // Firmware saves the table and counters around a swap and restores them after reset.
  task automatic save_and_restore();
    int ch;
    int a;
    int b;
    logic [31:0] value;
    bit seen_active;
    bit checked;
    int start;
    int table_ids [REGIONS];
    int counter_ids [REGIONS];
    int saved_table [REGIONS];
    longint saved_counters [REGIONS];
    line_t line;
    ch = 3;
    a = 70;

    $display("config: reset, region_shift 6, region 70 of channel 3 written whole");
    remap_engine_tb.reset_engine();
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 6);
    for (int offset = 0; offset < 64; offset++) begin
      remap_engine_tb.write_line(line_address(ch, a, offset, 6), random_line());
    end
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(SWEEP_WAIT);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 16);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    if (!remap_engine_tb.model.predict_swap(ch, a, b)) begin
      remap_engine_tb.fail("the reference expects no swap on channel 3");
      return;
    end
    remap_engine_tb.model.start_swap(ch, a, b);

    // Try to save while the swap runs: every table and counter access is refused, before
    // and after swap_enable is cleared, until the swap has finished.
    $display("config: saving the table while a swap is active");
    seen_active = 0;
    checked = 0;
    start = int'(remap_engine_tb.cycle);
    do begin
      #0;
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_STATE, ch, value);
      if (value[0]) seen_active = 1;
      if (value[0] && !checked && value[30:16] <= 1) begin
        check(SPACE_TABLE, a, ch);
        check(SPACE_COUNTER, 0, ch);
        remap_engine_tb.config_write(SPACE_COUNTER, 0, 32'd55, ch);
        remap_engine_tb.config_write(SPACE_TABLE, b, 32'(a), ch);
        remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
        check(SPACE_TABLE, b, ch);
        check(SPACE_COUNTER, 70, ch);
        check(SPACE_STATUS, STATUS_FLAGS, ch);
        check(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE);
        checked = 1;
      end
      remap_engine_tb.wait_cycles(50);
    end while ((value[0] || !seen_active) && remap_engine_tb.cycle - start < SWAP_LIMIT);
    if (!checked) remap_engine_tb.fail("the swap was not seen early enough to check refusals");
    remap_engine_tb.model.finish_swap(ch, 0);
    check(SPACE_STATUS, STATUS_SWAP_COUNT, ch);
    check(SPACE_STATUS, STATUS_SWAP_STATE, ch);

    // save what the engine returns, each entry also compared with where the data went
    $display("config: saving table and counters of channel 3");
    for (int r = 0; r < REGIONS; r++) table_ids[r] = remap_engine_tb.config_expect(SPACE_TABLE, r, ch, 1);
    for (int p = 0; p < REGIONS; p++) counter_ids[p] = remap_engine_tb.config_expect(SPACE_COUNTER, p, ch, 1);
    remap_engine_tb.drain();
    for (int r = 0; r < REGIONS; r++) begin
      line = remap_engine_tb.reads.take_response(table_ids[r]);
      saved_table[r] = int'(line[10:0]);
    end
    for (int p = 0; p < REGIONS; p++) begin
      line = remap_engine_tb.reads.take_response(counter_ids[p]);
      saved_counters[p] = longint'(line[31:0]);
    end

    $display("config: reset and restore");
    remap_engine_tb.reset_engine();
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 6);
    for (int r = 0; r < REGIONS; r++) begin
      if (saved_table[r] != r) remap_engine_tb.config_write(SPACE_TABLE, r, 32'(saved_table[r]), ch);
    end
    for (int p = 0; p < REGIONS; p++) begin
      if (saved_counters[p] != 0) remap_engine_tb.config_write(SPACE_COUNTER, p, 32'(saved_counters[p]), ch);
    end
    // firmware sets swap_enable straight after the last restore write
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    read_region(ch, a);
    read_region(ch, b);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    check(SPACE_TABLE, a, ch);
    check(SPACE_TABLE, b, ch);
    check(SPACE_COUNTER, saved_table[a], ch);
    check(SPACE_COUNTER, saved_table[b], ch);
    check(SPACE_STATUS, STATUS_FLAGS, ch);
    check(SPACE_STATUS, STATUS_SWAP_COUNT, ch);
    remap_engine_tb.drain();
  endtask

  // Firmware exchanges two regions by host writes and rewrites their table entries; the
  // trackers must forget the old placement, so the next swap moves the right data.
  task automatic table_rewrite();
    int ch;
    line_t data_4 [16];
    line_t data_9 [16];
    ch = 0;

    $display("config: reset, table rewrite with the hot tracker past the threshold");
    remap_engine_tb.reset_engine();
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 8);
    write_region(ch, 4, 12);
    write_region(ch, 9, 5);
    read_region(ch, 4);
    read_region(ch, 9);
    for (int offset = 0; offset < 16; offset++) begin
      data_4[offset] = remap_engine_tb.model.content(ch, (4 << 4) | offset);
      data_9[offset] = remap_engine_tb.model.content(ch, (9 << 4) | offset);
    end
    for (int offset = 0; offset < 16; offset++) begin
      remap_engine_tb.write_line(line_address(ch, 9, offset, 4), data_4[offset]);
      remap_engine_tb.write_line(line_address(ch, 4, offset, 4), data_9[offset]);
    end
    remap_engine_tb.config_write(SPACE_TABLE, 4, 32'd9, ch);
    remap_engine_tb.config_write(SPACE_TABLE, 9, 32'd4, ch);
    check(SPACE_STATUS, STATUS_HOT, ch);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(2 * SWEEP_WAIT);
    remap_engine_tb.model.cold_known[ch] = 1;
    check(SPACE_STATUS, STATUS_SWAP_COUNT, ch);
    check(SPACE_STATUS, STATUS_HOT, ch);
    read_region(ch, 4);
    read_region(ch, 9);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    remap_engine_tb.drain();

    $display("config: next swap after the table rewrite");
    swap_once(ch, 4, 8);
    read_region(ch, 4);
    read_region(ch, 9);
    read_region(ch, remap_engine_tb.model.pair_b[ch]);
    remap_engine_tb.drain();
  endtask

  // A swap starts only while the cold region's swept count is below the hot region's current
  // count. The sweep that renormalizes leaves the last published count (above 2^31) in place
  // until it ends, while the counters it has passed are already below 2^31, so a hot region
  // that it has passed must wait. Region 30 takes its writes with swap_enable 0, and swapping is
  // allowed once the first sweep after the counter writes has been published and the next one
  // has passed region 30 (its 16th word).
  task automatic stale_cold_count(input int ch);
    logic [31:0] cold;
    logic [31:0] swap_state;
    logic [31:0] cold_count;
    int start;
    $display("config: hot region 30 past the threshold while the sweep renormalizes");
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 8);
    write_region(ch, 30, 8);
    start = int'(remap_engine_tb.cycle);
    do begin
      #0;
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD, ch, cold);
    end while (!cold[31] && remap_engine_tb.cycle - start < SWAP_LIMIT);
    remap_engine_tb.wait_cycles(100);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);

    // Give the sequencer time to read the hot region's count before swap_state is read
    remap_engine_tb.drain();
    remap_engine_tb.wait_cycles(200);
    remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_STATE, ch, swap_state);
    remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD_COUNT, ch, cold_count);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    $display("config: swap_state %h with the published cold count at %h, %0d cycles after region 30's writes",
             swap_state, cold_count, remap_engine_tb.cycle - start);
    if (!cold[31] || !cold_count[31]) begin
      remap_engine_tb.fail("the renormalizing sweep was not caught in progress, so the start rule went unchecked");
    end else if (swap_state[0]) begin
      remap_engine_tb.fail("a swap started on a cold count above 2^31 while the hot region's current count was below it");
    end
  endtask

  // Counters saturate, and a sweep whose minimum reaches 2^31 is followed by one that
  // subtracts 2^31 from every counter.
  task automatic counter_limits();
    int ch;
    logic [31:0] value;
    logic [31:0] cold;
    int start;
    ch = 2;

    // Saturate one counter in each half word of every bank. A bank holds 512 regions,
    // two to a word, so the regions below cover both halves of all four banks.
    $display("config: reset, counter saturation in every bank");
    remap_engine_tb.reset_engine();
    foreach (SATURATED[i]) begin
      remap_engine_tb.config_write(SPACE_COUNTER, SATURATED[i], 32'hFFFF_FFFE, ch);
      write_region(ch, SATURATED[i], 3);
      check(SPACE_COUNTER, SATURATED[i], ch);
    end

    $display("config: every counter of channel 2 written above 2^31");
    for (int p = 0; p < REGIONS; p++) begin
      if (p == 7) begin
        remap_engine_tb.config_write(SPACE_COUNTER, p, 32'h8000_0005, ch);
      end else if (!(p inside {SATURATED})) begin
        remap_engine_tb.config_write(SPACE_COUNTER, p, 32'h8000_03E8 + 32'(p % 7), ch);
      end
    end
    check(SPACE_COUNTER, 7, ch);
    check(SPACE_COUNTER, 2047, ch);
    remap_engine_tb.settle();
    stale_cold_count(ch);

    // wait for the sweep that renormalizes
    start = int'(remap_engine_tb.cycle);
    do begin
      #0;
      remap_engine_tb.wait_cycles(200);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD, ch, cold);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD_COUNT, ch, value);
    end while (!(cold[31] && value < 32'h8000_0000) && remap_engine_tb.cycle - start < SWAP_LIMIT);
    $display("config: cold region %0d with count %0d after %0d cycles", cold[10:0], value,
             remap_engine_tb.cycle - start);
    remap_engine_tb.model.renormalize(ch);
    remap_engine_tb.model.cold_known[ch] = 1;
    check(SPACE_STATUS, STATUS_COLD, ch);
    check(SPACE_STATUS, STATUS_COLD_COUNT, ch);
    for (int p = 0; p < 16; p++) check(SPACE_COUNTER, p, ch);
    check(SPACE_COUNTER, 1500, ch);
    check(SPACE_COUNTER, 2047, ch);

    $display("config: next swap choice after renormalization");
    swap_once(ch, 30, 8);
    read_region(ch, 30);
    read_region(ch, 7);
    remap_engine_tb.drain();
  endtask

  // Push a poll whose value the reference cannot tell, and return its id.
  function automatic int push_poll(input int space, input int index, input int channel);
    line_t mask;
    logic [5:0] tag;
    int id;
    mask = '1;
    mask[31:0] = '0;
    tag = remap_engine_tb.take_tag();
    id = remap_engine_tb.next_id++;
    remap_engine_tb.reads.expect_line(id, tag, '0, mask, 1,
                                      $sformatf("poll of space %0d index %0d channel %0d", space, index, channel));
    remap_engine_tb.host.push_request(request_word(OP_CONFIG, config_address(space, index, 0, channel)), tag);
    return id;
  endfunction

  // Poll the cold status in a burst that the channel samples every other cycle. The result is
  // the cycle in which the sweep that published it ended, within one cycle, or 0 if the first
  // poll already saw it valid, or -1 if no poll did.
  task automatic cold_burst(input int ch, output longint published);
    int ids [POLL_BURST];
    longint pushed;
    line_t line;
    pushed = remap_engine_tb.cycle;
    for (int i = 0; i < POLL_BURST; i++) ids[i] = push_poll(SPACE_STATUS, STATUS_COLD, ch);
    published = -1;
    for (int i = POLL_BURST - 1; i >= 0; i--) begin
      remap_engine_tb.wait_response(ids[i], line);
      if (line[31]) published = i == 0 ? 0 : pushed + POLL_LATENCY + 2 * i - 1;
    end
  endtask

  task automatic time_cold_result(input int ch, input longint expected, output longint published);
    remap_engine_tb.wait_cycles(int'(expected - POLL_LATENCY - POLL_BURST - remap_engine_tb.cycle));
    cold_burst(ch, published);
  endtask

  // Reset, set every counter of the channel above 2^31 except the low region, one below, and
  // time the end of a sweep. The result is 0 if no sweep could be timed.
  task automatic counters_below_step(input int ch, input int low_region, output longint sweep_end);
    longint waited;
    longint polled;
    longint previous;
    logic [31:0] value;
    sweep_end = 0;

    $display("config: reset, channel %0d counters above 2^31 and region %0d one below", ch, low_region);
    remap_engine_tb.reset_engine();
    for (int p = 0; p < REGIONS; p++) begin
      remap_engine_tb.config_write(SPACE_COUNTER, p, p == low_region ? 32'h7FFF_FFFF : 32'h8000_03E8 + 32'(p), ch);
    end
    remap_engine_tb.drain();

    // Find a sweep's end roughly, then time the one two sweeps after a counter write
    waited = remap_engine_tb.cycle;
    polled = waited;
    do begin
      #0;
      previous = polled;
      polled = remap_engine_tb.cycle;
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD, ch, value);
    end while (!value[31] && remap_engine_tb.cycle - waited < 4 * SWEEP_CYCLES);
    if (!value[31]) begin
      remap_engine_tb.fail("no cold result after the counter writes");
      return;
    end
    remap_engine_tb.config_write(SPACE_COUNTER, low_region, 32'h7FFF_FFFF, ch);
    time_cold_result(ch, (previous + polled) / 2 + POLL_LATENCY + 2 * SWEEP_CYCLES + 1, sweep_end);
    if (sweep_end <= 0) begin
      remap_engine_tb.fail("the burst of polls missed the end of the sweep");
      sweep_end = 0;
      return;
    end
    $display("config: a sweep ended in cycle %0d", sweep_end);
  endtask

  // A counter write cancels a renormalization that a sweep decides while the write waits for
  // its bank. Every counter of channel 2 lies above 2^31 except region 2047, one below. Each try
  // lifts region 2047 to 2^31 with a host write and writes it back a few cycles before the next
  // sweep ends, one cycle later than the try before. A cold result one sweep after that end
  // shows that the write landed first, and a missing one that the sweep ended during the write.
  task automatic renormalization_cancelled();
    int ch;
    int low_region;
    longint published;
    longint sweep_end;
    longint write_cycle;
    logic [31:0] value;
    bit refused;
    bit caught;
    string outcome;
    ch = 2;
    low_region = REGIONS - 1;

    counters_below_step(ch, low_region, sweep_end);
    if (sweep_end == 0) return;

    caught = 0;
    for (int early = 5; early > 5 - CANCEL_TRIES && !caught; early--) begin
      #0;

      // Lift the minimum to 2^31, then write it back just before the sweep ends
      write_region(ch, low_region, 1);
      remap_engine_tb.wait_cycles(int'(sweep_end + SWEEP_CYCLES - early - WRITE_LATENCY - remap_engine_tb.cycle));
      write_cycle = remap_engine_tb.cycle;
      remap_engine_tb.config_write(SPACE_COUNTER, low_region, 32'h7FFF_FFFF, ch);

      // A read behind the write is held for a whole sweep if a renormalization has already begun
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_COUNT, ch, value);
      if (remap_engine_tb.cycle - write_cycle > HELD_CYCLES) begin
        remap_engine_tb.fail($sformatf("the counter write pushed %0d cycles before the sweep's end waited for a renormalization, so it came too late",
                                       early));
        return;
      end

      // Classify the try by the cold result one sweep later
      time_cold_result(ch, sweep_end + 2 * SWEEP_CYCLES + 1, published);
      outcome = published > 0 ? "valid, so the write landed first" : "not valid, so the sweep ended during the write";
      $display("config: counter write pushed %0d cycles before the sweep's end, cold result one sweep later %s",
               early, outcome);
      if (published > 0) begin
        sweep_end = published;
      end else if (published == 0) begin
        remap_engine_tb.fail("the cold result was valid before the sweep after the counter write had ended");
        return;
      end else begin
        caught = 1;
      end
    end
    if (!caught) begin
      remap_engine_tb.fail("no sweep ended while a counter write waited for its bank");
      return;
    end

    // Check that no counter lost 2^31 and that the next result comes from the written counts
    do begin
      #0;
      remap_engine_tb.wait_cycles(50);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD, ch, value);
    end while (!value[31] && remap_engine_tb.cycle - sweep_end < 5 * SWEEP_CYCLES);
    $display("config: cold result valid %0d cycles after the sweep that ended during the write",
             remap_engine_tb.cycle - sweep_end - SWEEP_CYCLES);
    remap_engine_tb.config_read(SPACE_COUNTER, 0, ch, value, refused);
    $display("config: counter 0 reads %h", value);
    if (!value[31]) begin
      remap_engine_tb.fail("a renormalizing sweep ran although the counter write had cancelled it");
    end
    remap_engine_tb.model.cold_known[ch] = 1;
    check(SPACE_STATUS, STATUS_COLD, ch);
    check(SPACE_STATUS, STATUS_COLD_COUNT, ch);
    for (int p = 0; p < REGIONS; p += 255) check(SPACE_COUNTER, p, ch);
    check(SPACE_COUNTER, low_region, ch);
    remap_engine_tb.drain();
  endtask

  // A table write cancels a renormalization that a sweep decides while the write is in flight.
  // Each try starts from a reset with the counters of channel 2 set as above, lifts region 2047
  // to 2^31 with a host write and rewrites table entry 0 with its own value a few cycles before
  // the next sweep ends, one cycle later than the try before. A cold result one sweep after that
  // end shows that the write landed first. Without one, counter 0 still above 2^31 shows that
  // the sweep ended during the write, and counter 0 below it that a renormalization ran. The
  // tries start alike from reset, so a renormalization right after a try that landed first
  // means that the sweep ended during the write.
  task automatic table_write_cancels_renormalization();
    int ch;
    int low_region;
    int tries;
    longint published;
    longint sweep_end;
    longint waited;
    logic [31:0] value;
    logic [31:0] cold;
    bit caught;
    ch = 2;
    low_region = REGIONS - 1;

    caught = 0;
    tries = 0;
    for (int early = 4; early > 4 - CANCEL_TRIES && !caught; early--) begin
      #0;
      counters_below_step(ch, low_region, sweep_end);
      if (sweep_end == 0) return;

      // Lift the minimum to 2^31, then write the table just before the sweep ends
      write_region(ch, low_region, 1);
      remap_engine_tb.wait_cycles(int'(sweep_end + SWEEP_CYCLES - early - WRITE_LATENCY - remap_engine_tb.cycle));
      remap_engine_tb.config_write(SPACE_TABLE, 0, 32'd0, ch);
      tries++;

      // Classify the try by the cold result one sweep later, then by counter 0
      time_cold_result(ch, sweep_end + 2 * SWEEP_CYCLES + 1, published);
      if (published == 0) begin
        remap_engine_tb.fail("the cold result was valid before the sweep after the table write had ended");
        return;
      end
      if (published > 0) begin
        $display("config: table write pushed %0d cycles before the sweep's end, cold result one sweep later valid, so the write landed first",
                 early);
        remap_engine_tb.drain();
        continue;
      end
      remap_engine_tb.config_peek(SPACE_COUNTER, 0, ch, value);
      $display("config: table write pushed %0d cycles before the sweep's end, cold result one sweep later not valid, counter 0 reads %h",
               early, value);
      if (value[31]) begin
        caught = 1;
      end else if (tries == 1) begin
        remap_engine_tb.fail("the first table write came after the sweep's end, so the tries start too late");
        return;
      end else begin
        remap_engine_tb.fail($sformatf("a renormalization ran although the sweep ended while the table write pushed %0d cycles before it was in flight",
                                       early));
        return;
      end
    end
    if (!caught) begin
      remap_engine_tb.fail("no sweep ended while a table write was in flight");
      return;
    end

    // Check the renormalization that a later complete sweep decides, and the result after it
    waited = remap_engine_tb.cycle;
    do begin
      #0;
      remap_engine_tb.wait_cycles(200);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD, ch, cold);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD_COUNT, ch, value);
    end while (!(cold[31] && value < 32'h8000_0000) && remap_engine_tb.cycle - waited < 6 * SWEEP_CYCLES);
    $display("config: cold region %0d with count %0d after %0d cycles", cold[10:0], value,
             remap_engine_tb.cycle - waited);
    remap_engine_tb.model.renormalize(ch);
    remap_engine_tb.model.cold_known[ch] = 1;
    check(SPACE_STATUS, STATUS_COLD, ch);
    check(SPACE_STATUS, STATUS_COLD_COUNT, ch);
    for (int p = 0; p < REGIONS; p += 255) check(SPACE_COUNTER, p, ch);
    check(SPACE_COUNTER, low_region, ch);
    check(SPACE_TABLE, 0, ch);
    remap_engine_tb.drain();
  endtask

  // Read the cold result and the hot tracker, and fail unless the cold result is still valid
  task automatic expect_cold_kept(input int ch, input string after);
    logic [31:0] cold;
    bit refused;
    remap_engine_tb.config_read(SPACE_STATUS, STATUS_COLD, ch, cold, refused);
    if (!cold[31]) begin
      remap_engine_tb.fail($sformatf("the cold result of channel %0d was not valid right after %s", ch, after));
    end
    check(SPACE_STATUS, STATUS_COLD_COUNT, ch);
    check(SPACE_STATUS, STATUS_HOT, ch);
    check(SPACE_STATUS, STATUS_HOT_COUNT, ch);
  endtask

  // Only table and counter writes may clear the trackers and the cold result, so writes to a
  // global register, to flags, and refused writes leave a standing result as it was. Then,
  // with every counter above 2^31, flags writes go on through the sweep that decides a
  // renormalization and the one that carries it out, which must run as if they were absent.
  task automatic other_writes_keep_cold_result();
    int ch;
    int writes;
    longint start;
    longint published;
    bit renormalized;
    logic [31:0] cold;
    logic [31:0] value;
    ch = 0;

    $display("config: reset, host writes to region 40 of channel 0, wait for a cold result");
    remap_engine_tb.reset_engine();
    write_region(ch, 40, 6);
    remap_engine_tb.drain();
    start = remap_engine_tb.cycle;
    do begin
      #0;
      remap_engine_tb.wait_cycles(50);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD, ch, cold);
    end while (!cold[31] && remap_engine_tb.cycle - start < 3 * SWEEP_CYCLES);
    if (!cold[31]) begin
      remap_engine_tb.fail("no cold result on channel 0 after reset");
      return;
    end
    remap_engine_tb.model.cold_known[ch] = 1;
    check(SPACE_STATUS, STATUS_COLD, ch);
    check(SPACE_STATUS, STATUS_COLD_COUNT, ch);

    // Set access_refused with a refused counter write, then clear it with a flags write
    $display("config: global, refused and flags writes beside the standing cold result");
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    expect_cold_kept(ch, "a swap_enable write");
    remap_engine_tb.config_write(SPACE_COUNTER, 0, 32'd77, ch);
    expect_cold_kept(ch, "a refused counter write");
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 32'd100);
    expect_cold_kept(ch, "global register writes");
    remap_engine_tb.config_write(SPACE_STATUS, STATUS_SWAP_COUNT, 32'd3, ch);
    expect_cold_kept(ch, "a refused status register write");
    check(SPACE_STATUS, STATUS_FLAGS, ch);
    remap_engine_tb.config_write(SPACE_STATUS, STATUS_FLAGS, ACCESS_REFUSED | SWAP_ABANDONED, ch);
    expect_cold_kept(ch, "a flags write");
    check(SPACE_STATUS, STATUS_FLAGS, ch);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_STATUS, CONFIG_ERROR);
    expect_cold_kept(ch, "a global status write");
    check(SPACE_GLOBAL, GLOBAL_STATUS);
    remap_engine_tb.drain();

    // Write every counter above 2^31, with region 5 lowest
    $display("config: every counter of channel 0 above 2^31, flags written through the sweeps");
    for (int p = 0; p < REGIONS; p++) begin
      remap_engine_tb.config_write(SPACE_COUNTER, p, p == 5 ? 32'h8000_0100 : 32'h8000_03E8 + 32'(p % 7), ch);
    end
    remap_engine_tb.drain();

    // Write flags all along and watch the result above 2^31 give way to the renormalized one
    start = remap_engine_tb.cycle;
    published = 0;
    renormalized = 0;
    writes = 0;
    do begin
      #0;
      remap_engine_tb.config_write(SPACE_STATUS, STATUS_FLAGS, writes % 2 == 0 ? SWAP_ABANDONED : ACCESS_REFUSED, ch);
      writes++;
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD, ch, cold);
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_COLD_COUNT, ch, value);
      if (cold[31] && value[31] && published == 0) published = remap_engine_tb.cycle - start;
      renormalized = cold[31] && !value[31];
      remap_engine_tb.wait_cycles(FLAGS_GAP);
    end while (!renormalized && remap_engine_tb.cycle - start < 6 * SWEEP_CYCLES);
    $display("config: %0d flags writes, cold result above 2^31 seen after %0d cycles, renormalized result %0s after %0d cycles",
             writes, published, renormalized ? "seen" : "not seen", remap_engine_tb.cycle - start);
    if (published == 0) begin
      remap_engine_tb.fail("no cold result above 2^31 while flags writes went on");
    end
    if (!renormalized) begin
      remap_engine_tb.fail("no renormalized cold result within six sweeps while flags writes went on");
      return;
    end

    // Check the renormalized counters and the result taken from them
    remap_engine_tb.model.renormalize(ch);
    remap_engine_tb.model.cold_known[ch] = 1;
    check(SPACE_STATUS, STATUS_COLD, ch);
    check(SPACE_STATUS, STATUS_COLD_COUNT, ch);
    check(SPACE_STATUS, STATUS_FLAGS, ch);
    for (int p = 0; p < REGIONS; p += 341) check(SPACE_COUNTER, p, ch);
    check(SPACE_COUNTER, 5, ch);
    remap_engine_tb.drain();
  endtask

endmodule
