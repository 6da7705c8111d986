// Configuration tests

`timescale 1ns/1ps

module config_tests;

  import remap_bench_pkg::*;

  localparam int SWEEP_WAIT = 3000;
  localparam int SWAP_LIMIT = 40000;
  localparam int SATURATED [8] = '{12, 13, 600, 601, 1100, 1101, 1700, 1701};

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
  endtask

  // Reset values, refused accesses and the error bits of status.
  task automatic registers_and_errors();
    logic [31:0] address;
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

endmodule
