// Wear-leveling swap tests

`timescale 1ns/1ps

module swap_tests;

  import remap_bench_pkg::*;

  localparam int SWEEP_WAIT = 3000;
  localparam int SWAP_LIMIT = 40000;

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

  // poll swap_count until it reaches the target
  task automatic wait_swap_count(input int ch, input logic [31:0] target);
    logic [31:0] value;
    int start;
    start = int'(remap_engine_tb.cycle);
    // Yield at the top of every loop that waits only inside nested loops or tasks.
    // Otherwise Verilator 5.046 drops assignments made across such a loop.
    do begin
      #0;
      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_COUNT, ch, value);
      if (value != target) remap_engine_tb.wait_cycles(100);
    end while (value != target && remap_engine_tb.cycle - start < SWAP_LIMIT);
    if (value != target) begin
      remap_engine_tb.fail($sformatf("channel %0d swap_count %0d, expected %0d", ch, value, target));
    end
  endtask

  // check that the swap that the rules give now takes place, then check its result
  task automatic expect_swap(input int ch, input string label);
    int a;
    int b;
    if (!remap_engine_tb.model.predict_swap(ch, a, b)) begin
      remap_engine_tb.fail($sformatf("%s: the reference expects no swap", label));
      return;
    end
    $display("swap: %s, the rules give channel %0d a swap of regions %0d (physical %0d) and %0d (physical %0d)",
             label, ch, a, remap_engine_tb.model.remap[ch][a], b, remap_engine_tb.model.remap[ch][b]);
    remap_engine_tb.model.start_swap(ch, a, b);
    wait_swap_count(ch, remap_engine_tb.model.swap_count[ch] + 1);
    remap_engine_tb.model.finish_swap(ch, 0);
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_PAIR, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_STATE, ch));
    read_region(ch, a);
    read_region(ch, b);
    remap_engine_tb.drain();
  endtask

  // wait through an idle period, then check that no swap started and the trackers are as expected
  task automatic expect_idle(input int ch, input int cycles, input string label);
    $display("swap: %s, %0d idle cycles", label, cycles);
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(cycles);
    remap_engine_tb.model.cold_known[ch] = 1;
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_STATE, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_HOT, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_HOT_COUNT, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_COLD, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_COLD_COUNT, ch));
    remap_engine_tb.drain();
  endtask

  task automatic run();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      #0;
      tracker_slots(ch);
    end
    tracker_and_choice();
    pair_hits();
    chunk_from_start();
  endtask

  function automatic void check_hot(input int ch);
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_HOT, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_HOT_COUNT, ch));
  endfunction

  // Fill the four tracker slots in order and raise each to its count, so that every slot
  // leads once, slots 2 and 3 also above 32. The hot registers are read right behind the
  // writes. A single write on an idle channel is the tightest case for such a read.
  task automatic tracker_slots(input int ch);
    int region;
    int counts [5][HOT_SLOTS];
    counts = '{'{1, 6, 1, 1}, '{1, 1, 1, 9}, '{2, 3, 40, 36}, '{1, 2, 20, 45}, '{5, 5, 5, 5}};
    foreach (counts[c]) begin
      #0;
      $display("swap: tracker slots of channel %0d filled with counts %0d %0d %0d %0d", ch,
               counts[c][0], counts[c][1], counts[c][2], counts[c][3]);

      // start from empty slots
      clear_trackers(ch);
      check_hot(ch);

      for (int slot = 0; slot < HOT_SLOTS; slot++) begin
        write_region(ch, 200 + 512 * slot + 8 * c, 1);
      end
      check_hot(ch);
      for (int slot = 0; slot < HOT_SLOTS; slot++) begin
        write_region(ch, 200 + 512 * slot + 8 * c, counts[c][slot] - 1);
        check_hot(ch);
      end

      // one write on an idle channel, read back at once
      remap_engine_tb.drain();
      region = 200 + 512 * remap_engine_tb.model.hot_slot(ch) + 8 * c;
      write_region(ch, region, 1);
      check_hot(ch);
      remap_engine_tb.drain();

      // a fifth region ages every slot and takes none
      write_region(ch, 201 + 8 * c, 1);
      check_hot(ch);
      remap_engine_tb.drain();
    end

    // Leave the trackers empty, so that the channel starts no swap once swapping is enabled.
    clear_trackers(ch);
    check_hot(ch);
    remap_engine_tb.drain();
  endtask

  // Clear both trackers with a counter write that keeps the count
  function automatic void clear_trackers(input int ch);
    remap_engine_tb.config_write(SPACE_COUNTER, 2047, 32'(remap_engine_tb.model.counters[ch][2047]), ch);
  endfunction

  // Swaps of 16-line regions, one chunk each, on channel 1.
  task automatic tracker_and_choice();
    int ch;
    int slot;
    ch = 1;

    // Map physical regions 0 and 1 from logical regions 1500 and 1600, so that the first
    // two swaps find their partner in the upper half of the table.
    $display("swap: table entries 0 and 1500, 1 and 1600 of channel %0d exchanged", ch);
    remap_engine_tb.config_write(SPACE_TABLE, 0, 32'd1500, ch);
    remap_engine_tb.config_write(SPACE_TABLE, 1500, 32'd0, ch);
    remap_engine_tb.config_write(SPACE_TABLE, 1, 32'd1600, ch);
    remap_engine_tb.config_write(SPACE_TABLE, 1600, 32'd1, ch);

    // skew host writes over six regions, so that the four tracker slots fill, decay and refill
    $display("swap: hot tracker over a skewed write pattern, swapping disabled");
    for (int i = 0; i < 90; i++) begin
      write_region(ch, $urandom_range(99) < 35 ? 20 : 21 + $urandom_range(4), 1);
    end
    slot = remap_engine_tb.model.hot_slot(ch);
    while (slot < 0 || remap_engine_tb.model.slot_count[ch][slot] < 8) begin
      write_region(ch, 20, 1);
      slot = remap_engine_tb.model.hot_slot(ch);
    end
    $display("swap: reference hot region %0d with %0d writes", remap_engine_tb.model.slot_region[ch][slot],
             remap_engine_tb.model.slot_count[ch][slot]);
    expect_idle(ch, SWEEP_WAIT, "tracker before any swap");
    expect_idle(0, 0, "channel 0 with no swap enabled");

    // enable swapping with the hot count already past the threshold
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 8);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    expect_swap(ch, "hot region past the threshold when swapping is enabled");

    // table and counter accesses are refused while swapping is enabled
    void'(remap_engine_tb.config_expect(SPACE_TABLE, 5, ch));
    void'(remap_engine_tb.config_expect(SPACE_COUNTER, 5, ch));
    remap_engine_tb.config_write(SPACE_COUNTER, 5, 32'd77, ch);
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_FLAGS, ch));
    remap_engine_tb.config_write(SPACE_STATUS, STATUS_FLAGS, ACCESS_REFUSED, ch);
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_FLAGS, ch));

    // after a swap the trackers restart empty, so an idle channel starts nothing
    expect_idle(ch, 2 * SWEEP_WAIT, "after the first swap");

    // a single hot region reaching the threshold pairs with the next coldest region
    // The old pair is no longer overlaid, so reads of region 1500 while the next swap
    // starts and searches the table must still find it where the first swap put it.
    $display("swap: eight writes to region 30, then reads of region 1500 during the next swap");
    write_region(ch, 30, 8);
    for (int i = 0; i < 3; i++) read_region(ch, 1500);
    expect_swap(ch, "region 30 at the threshold");
    expect_idle(ch, SWEEP_WAIT, "after the second swap");

    // a threshold of zero needs one host write, and no more than one swap follows it
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 0);
    expect_idle(ch, SWEEP_WAIT, "threshold zero with no host write");
    // Region 552 sits in the second counter bank, and its media lines have bit 13 set.
    write_region(ch, 552, 1);
    expect_swap(ch, "threshold zero after one write to region 552");
    expect_idle(ch, 2 * SWEEP_WAIT, "threshold zero after the swap");

    // the region just swapped takes data at its new place
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 4096);
    write_region(ch, 552, 3);
    read_region(ch, 552);
    expect_swap_free_counters(ch);
  endtask

  // With swapping disabled the counters must show every host and swap write.
  task automatic expect_swap_free_counters(input int ch);
    $display("swap: wear counters of channel %0d after three swaps", ch);
    remap_engine_tb.settle();
    for (int p = 0; p < 48; p++) begin
      void'(remap_engine_tb.config_expect(SPACE_COUNTER, p, ch));
    end
    for (int r = 0; r < 48; r++) begin
      void'(remap_engine_tb.config_expect(SPACE_TABLE, r, ch));
    end
    void'(remap_engine_tb.config_expect(SPACE_COUNTER, 552, ch));
    void'(remap_engine_tb.config_expect(SPACE_TABLE, 552, ch));
    void'(remap_engine_tb.config_expect(SPACE_TABLE, 1500, ch));
    void'(remap_engine_tb.config_expect(SPACE_TABLE, 1600, ch));
    remap_engine_tb.drain();
  endtask

  // Swap 128-line regions, eight chunks each, on channel 2 while the host reads and writes
  // both regions, aiming below, inside and above the active chunk.
  task automatic pair_hits();
    int ch;
    int a;
    int b;
    int pa;
    int pb;
    logic [31:0] value;
    logic [31:0] count_a;
    logic [31:0] count_b;
    bit refused;
    bit seen_active;
    bit checked_refusal;
    bit b_first;
    bit [7:0] chunks_seen;
    int active_chunk;
    int aimed_batches;
    int start;
    ch = 2;
    a = 50;

    $display("swap: reset, region_shift 7, region 50 of channel 2 written whole");
    remap_engine_tb.reset_engine();
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 7);
    for (int offset = 0; offset < 128; offset++) begin
      remap_engine_tb.write_line(line_address(ch, a, offset, 7), random_line());
    end
    remap_engine_tb.settle();
    remap_engine_tb.wait_cycles(SWEEP_WAIT);

    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 16);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
    if (!remap_engine_tb.model.predict_swap(ch, a, b)) begin
      remap_engine_tb.fail("the reference expects no swap on channel 2");
      return;
    end
    pa = remap_engine_tb.model.remap[ch][a];
    pb = remap_engine_tb.model.remap[ch][b];
    $display("swap: regions %0d and %0d to be exchanged under host traffic", a, b);
    remap_engine_tb.model.start_swap(ch, a, b);

    seen_active = 0;
    checked_refusal = 0;
    chunks_seen = 0;
    active_chunk = 0;
    aimed_batches = 0;
    b_first = 0;
    value = '0;
    start = int'(remap_engine_tb.cycle);
    do begin
      #0;
      // Aim at the chunk last seen active, the chunks either side of it, and anywhere.
      // A request held in the active chunk stops the ones behind it, so every other
      // batch leads with region B, first with reads of the whole chunk from its top line
      // down. The lower lines are then read late in the chunk, after their copy.
      if (b_first && value[0]) begin
        for (int offset = CHUNK_LINES - 1; offset >= 0; offset--) begin
          remap_engine_tb.read_line(line_address(ch, b, active_chunk * CHUNK_LINES + offset, 7));
        end
      end
      for (int i = 0; i < 10; i++) begin
        int chunk;
        int region;
        logic [31:0] address;
        case (i % 5)
          0, 1: chunk = active_chunk;
          2: chunk = active_chunk == 0 ? 0 : active_chunk - 1;
          3: chunk = active_chunk == 7 ? 7 : active_chunk + 1;
          default: chunk = $urandom_range(7);
        endcase
        region = (i < 5) != b_first ? a : b;
        address = line_address(ch, region, chunk * CHUNK_LINES + $urandom_range(CHUNK_LINES - 1), 7);
        if (i == 4 || i == 9) begin
          address = line_address(3 * $urandom_range(1), 100 + $urandom_range(20), $urandom_range(127), 7);
        end
        if ($urandom_range(1)) begin
          remap_engine_tb.write_line(address, random_line());
        end else begin
          remap_engine_tb.read_line(address);
        end
      end
      if (value[0]) aimed_batches++;
      b_first = !b_first;

      remap_engine_tb.config_peek(SPACE_STATUS, STATUS_SWAP_STATE, ch, value);
      if (value[0]) begin
        active_chunk = int'(value[30:16]);
        if (!chunks_seen[active_chunk]) begin
          $display("swap: chunk %0d active at cycle %0d", active_chunk, remap_engine_tb.cycle);
        end
        chunks_seen[active_chunk] = 1;
        seen_active = 1;

        // Clear swap_enable early in the swap; the swap must still finish, and table and
        // counter accesses stay refused until it has.
        if (!checked_refusal && value[30:16] <= 1) begin
          remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
          void'(remap_engine_tb.config_expect(SPACE_TABLE, a, ch));
          void'(remap_engine_tb.config_expect(SPACE_COUNTER, pa, ch));
          remap_engine_tb.config_write(SPACE_TABLE, b, 32'(b), ch);
          void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_FLAGS, ch));
          void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_PAIR, ch));
          checked_refusal = 1;
        end
      end
    end while ((value[0] || !seen_active) && remap_engine_tb.cycle - start < SWAP_LIMIT);

    if (!checked_refusal) remap_engine_tb.fail("the swap was not seen early enough to check refusals");
    $display("swap: %0d batches aimed at the active chunk, chunks %b seen active", aimed_batches, chunks_seen);
    if (aimed_batches < 2) remap_engine_tb.fail("too few requests were aimed at the swap while it ran");
    wait_swap_count(ch, 1);
    remap_engine_tb.model.finish_swap(ch, 1);
    remap_engine_tb.model.tracker_known[ch] = 0;
    $display("swap: finished at cycle %0d, reading both regions back", remap_engine_tb.cycle);

    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, ch));
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_PAIR, ch));
    void'(remap_engine_tb.config_expect(SPACE_TABLE, a, ch));
    void'(remap_engine_tb.config_expect(SPACE_TABLE, b, ch));
    read_region(ch, a);
    read_region(ch, b);
    remap_engine_tb.drain();

    // the split of host writes between the two regions depends on timing, their sum does not
    remap_engine_tb.config_read(SPACE_COUNTER, pa, ch, count_a, refused);
    remap_engine_tb.config_read(SPACE_COUNTER, pb, ch, count_b, refused);
    if (longint'(count_a) + longint'(count_b) !=
        remap_engine_tb.model.counters[ch][pa] + remap_engine_tb.model.counters[ch][pb]) begin
      remap_engine_tb.fail($sformatf("counters of the swapped pair hold %0d and %0d, expected %0d together",
                                     count_a, count_b,
                                     remap_engine_tb.model.counters[ch][pa] + remap_engine_tb.model.counters[ch][pb]));
    end
    remap_engine_tb.model.counters[ch][pa] = longint'(count_a);
    remap_engine_tb.model.counters[ch][pb] = longint'(count_b);
    remap_engine_tb.model.counter_known[ch][pa] = 1;
    remap_engine_tb.model.counter_known[ch][pb] = 1;

    // no new swap starts with swapping disabled
    remap_engine_tb.wait_cycles(SWEEP_WAIT);
    void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, ch));
    remap_engine_tb.drain();
  endtask

  // Queue a read of swap_state whose value the caller judges
  function automatic int push_state_read(input int ch);
    line_t mask;
    logic [5:0] tag;
    int id;
    mask = '1;
    mask[31:0] = '0;
    tag = remap_engine_tb.take_tag();
    id = remap_engine_tb.next_id;
    remap_engine_tb.next_id++;
    remap_engine_tb.reads.expect_line(id, tag, '0, mask, 1, $sformatf("swap_state of channel %0d", ch));
    remap_engine_tb.host.push_request(request_word(OP_CONFIG, config_address(SPACE_STATUS, STATUS_SWAP_STATE, 0, ch)),
                                      tag);
    return id;
  endfunction

  // Two swaps of 64-line regions, four chunks each, on channel 2, right after a reset. The
  // eight-chunk swap before the reset and then the first of the two leave a chunk count past
  // the last chunk, and swap_state must read chunk 0 from the first active cycle all the same.
  // Chunk 4 is accepted only after chunk 3, because the count steps past the last chunk as
  // its copy ends and keeps that value through the table update.
  task automatic chunk_from_start();
    int ch;
    int a;
    int b;
    int chunk;
    int last_chunk;
    int active_reads;
    int ids [$];
    int start;
    bit seen_active;
    bit ended;
    line_t line;
    logic [31:0] value;
    ch = 2;

    $display("swap: reset, region_shift 6, threshold 4, two swaps on channel %0d with swap_state read behind every request", ch);
    remap_engine_tb.reset_engine();
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_REGION_SHIFT, 6);
    remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_THRESHOLD, 4);

    for (int round = 0; round < 2; round++) begin
      #0;
      write_region(ch, 70 + round, 4);
      remap_engine_tb.settle();
      remap_engine_tb.wait_cycles(SWEEP_WAIT);

      remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 1);
      if (!remap_engine_tb.model.predict_swap(ch, a, b)) begin
        remap_engine_tb.fail($sformatf("round %0d: the reference expects no swap on channel %0d", round, ch));
        return;
      end
      $display("swap: round %0d, regions %0d and %0d of channel %0d to be exchanged", round, a, b, ch);
      remap_engine_tb.model.start_swap(ch, a, b);

      // read swap_state behind every host read of the pair until the swap has ended
      seen_active = 0;
      ended = 0;
      last_chunk = 0;
      active_reads = 0;
      start = int'(remap_engine_tb.cycle);
      while (!ended && remap_engine_tb.cycle - start < SWAP_LIMIT) begin
        #0;
        ids.delete();
        ids.push_back(push_state_read(ch));
        for (int i = 0; i < 20; i++) begin
          remap_engine_tb.read_line(line_address(ch, i % 2 ? b : a, $urandom_range(63), 6));
          ids.push_back(push_state_read(ch));
        end
        foreach (ids[i]) begin
          remap_engine_tb.wait_response(ids[i], line);
          value = line[31:0];
          if (!value[0]) begin
            if (value != 0) remap_engine_tb.fail($sformatf("swap_state %h with no swap active", value));
            if (seen_active) ended = 1;
            continue;
          end
          chunk = int'(value[30:16]);
          active_reads++;
          if (ended) begin
            remap_engine_tb.fail($sformatf("round %0d: swap_state %h, active again after the swap ended", round, value));
          end else if ((value & 32'h8000_FFFE) != 0 || chunk > 4 || (chunk == 4 && last_chunk != 3)) begin
            remap_engine_tb.fail($sformatf("round %0d: swap_state %h, not a chunk of a four-chunk swap", round, value));
          end else if (!seen_active && chunk != 0) begin
            remap_engine_tb.fail($sformatf("round %0d: swap_state %h as the swap started, not chunk 0", round, value));
          end else if (chunk < last_chunk || chunk > last_chunk + 1) begin
            remap_engine_tb.fail($sformatf("round %0d: swap_state %h after chunk %0d", round, value, last_chunk));
          end
          if (!seen_active) $display("swap: round %0d active at cycle %0d, swap_state %h", round, remap_engine_tb.cycle, value);
          seen_active = 1;
          last_chunk = chunk;
        end
      end
      $display("swap: round %0d, %0d reads while active, last chunk %0d", round, active_reads, last_chunk);
      if (!seen_active) remap_engine_tb.fail($sformatf("round %0d: no read of swap_state found the swap active", round));

      wait_swap_count(ch, remap_engine_tb.model.swap_count[ch] + 1);
      remap_engine_tb.model.finish_swap(ch, 0);
      remap_engine_tb.config_write(SPACE_GLOBAL, GLOBAL_SWAP_ENABLE, 0);
      void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_COUNT, ch));
      void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_PAIR, ch));
      void'(remap_engine_tb.config_expect(SPACE_STATUS, STATUS_SWAP_STATE, ch));
      read_region(ch, a);
      read_region(ch, b);
      remap_engine_tb.drain();
    end
  endtask

endmodule
