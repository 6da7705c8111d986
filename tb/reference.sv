// Reference state of the remap engine

`timescale 1ns/1ps

module reference;

  import remap_bench_pkg::*;

  typedef struct {
    logic [31:0] key;
    line_t       previous;
    line_t       written;
  } recent_write_t;

  // global registers
  int          region_shift;
  logic [31:0] swap_threshold;
  bit          swap_enable;
  logic [31:0] status;

  // channel state
  int          remap [CHANNELS][REGIONS];
  longint      counters [CHANNELS][REGIONS];
  bit          counter_known [CHANNELS][REGIONS];
  int          slot_region [CHANNELS][HOT_SLOTS];
  int          slot_physical [CHANNELS][HOT_SLOTS];
  longint      slot_count [CHANNELS][HOT_SLOTS];
  bit          tracker_known [CHANNELS];
  bit          cold_known [CHANNELS];
  bit          swap_active [CHANNELS];
  logic [31:0] swap_count [CHANNELS];
  int          pair_a [CHANNELS];
  int          pair_b [CHANNELS];
  bit          pair_known [CHANNELS];
  logic [31:0] flags [CHANNELS];
  bit          locked [CHANNELS];

  // media content as the host has left it, and writes that a reset may have cut
  line_t         mirror [bit [31:0]];
  recent_write_t recent [$];

  initial begin
    reset_state();
  end

  // state after rst_n and table initialization; media content stays
  function automatic void reset_state();
    region_shift = 4;
    swap_threshold = 4096;
    swap_enable = 0;
    status = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int r = 0; r < REGIONS; r++) begin
        remap[ch][r] = r;
        counters[ch][r] = 0;
        counter_known[ch][r] = 1;
      end
      clear_trackers(ch);
      swap_active[ch] = 0;
      swap_count[ch] = '0;
      pair_a[ch] = 0;
      pair_b[ch] = 0;
      pair_known[ch] = 0;
      flags[ch] = '0;
      locked[ch] = 0;
    end
  endfunction

  function automatic void clear_trackers(input int ch);
    for (int i = 0; i < HOT_SLOTS; i++) begin
      slot_region[ch][i] = 0;
      slot_physical[ch][i] = 0;
      slot_count[ch][i] = 0;
    end
    tracker_known[ch] = 1;
    cold_known[ch] = 0;
  endfunction

  // address split
  function automatic bit split(input logic [47:0] word, output int ch, output int region, output longint offset);
    logic [29:0] channel_line;
    ch = int'(word[1:0]);
    channel_line = word[31:2];
    region = int'((channel_line >> region_shift) & 30'h7FF);
    offset = longint'(channel_line) & ((longint'(1) << region_shift) - 1);
    return word[45:32] == '0 && (channel_line >> (region_shift + 11)) == 0;
  endfunction

  function automatic logic [31:0] key_of(input int ch, input longint media_line);
    return {2'(ch), 30'(media_line)};
  endfunction

  function automatic longint media_line(input int ch, input int region, input longint offset);
    return (longint'(remap[ch][region]) << region_shift) | offset;
  endfunction

  function automatic line_t content(input int ch, input longint line);
    logic [31:0] key;
    key = key_of(ch, line);
    if (mirror.exists(key)) begin
      return mirror[key];
    end
    return blank_line(ch, 30'(line));
  endfunction

  // host reads and writes
  function automatic line_t host_read(input logic [47:0] word);
    int ch;
    int region;
    longint offset;
    if (!split(word, ch, region, offset)) begin
      status |= ADDRESS_ERROR;
      return '0;
    end
    return content(ch, media_line(ch, region, offset));
  endfunction

  function automatic void host_write(input logic [47:0] word, input line_t data);
    int ch;
    int region;
    longint offset;
    longint line;
    logic [31:0] key;
    if (!split(word, ch, region, offset)) begin
      status |= ADDRESS_ERROR;
      return;
    end
    line = media_line(ch, region, offset);
    key = key_of(ch, line);
    recent.push_back('{key: key, previous: content(ch, line), written: data});
    mirror[key] = data;
    count_write(ch, remap[ch][region]);
    if (!swap_active[ch]) begin
      record_hot(ch, region, remap[ch][region]);
    end
  endfunction

  function automatic void count_write(input int ch, input int physical);
    if (counters[ch][physical] < COUNTER_MAX) begin
      counters[ch][physical]++;
    end
  endfunction

  // hot tracker
  function automatic void record_hot(input int ch, input int logical, input int physical);
    for (int i = 0; i < HOT_SLOTS; i++) begin
      if (slot_count[ch][i] != 0 && slot_region[ch][i] == logical) begin
        if (slot_count[ch][i] < COUNTER_MAX) slot_count[ch][i]++;
        return;
      end
    end
    for (int i = 0; i < HOT_SLOTS; i++) begin
      if (slot_count[ch][i] == 0) begin
        slot_region[ch][i] = logical;
        slot_physical[ch][i] = physical;
        slot_count[ch][i] = 1;
        return;
      end
    end
    for (int i = 0; i < HOT_SLOTS; i++) begin
      slot_count[ch][i]--;
    end
  endfunction

  function automatic int hot_slot(input int ch);
    int best;
    best = -1;
    for (int i = 0; i < HOT_SLOTS; i++) begin
      if (slot_count[ch][i] != 0 && (best < 0 || slot_count[ch][i] > slot_count[ch][best])) begin
        best = i;
      end
    end
    return best;
  endfunction

  // lowest count, lowest region on a tie
  function automatic int cold_region(input int ch);
    int best;
    best = 0;
    for (int p = 1; p < REGIONS; p++) begin
      if (counters[ch][p] < counters[ch][best]) best = p;
    end
    return best;
  endfunction

  function automatic bit all_counters_known(input int ch);
    for (int p = 0; p < REGIONS; p++) begin
      if (!counter_known[ch][p]) return 0;
    end
    return 1;
  endfunction

  // Work out the swap that the start rules give now, as the engine would after a complete sweep.
  function automatic bit predict_swap(input int ch, output int a, output int b);
    int slot;
    int cold;
    slot = hot_slot(ch);
    a = 0;
    b = 0;
    if (!swap_enable || swap_active[ch] || slot < 0 || !tracker_known[ch]) return 0;
    if (slot_count[ch][slot] < longint'(swap_threshold)) return 0;
    cold = cold_region(ch);
    if (cold == slot_physical[ch][slot]) return 0;
    if (!(counters[ch][cold] < counters[ch][slot_physical[ch][slot]])) return 0;
    a = slot_region[ch][slot];
    b = -1;
    for (int r = 0; r < REGIONS; r++) begin
      if (remap[ch][r] == cold) begin
        b = r;
        break;
      end
    end
    return b >= 0;
  endfunction

  // A swap whose cold region no logical region maps to is abandoned.
  function automatic void abandon_swap(input int ch);
    clear_trackers(ch);
    flags[ch] |= SWAP_ABANDONED;
  endfunction

  function automatic void start_swap(input int ch, input int a, input int b);
    swap_active[ch] = 1;
    pair_a[ch] = a;
    pair_b[ch] = b;
    pair_known[ch] = 1;
    tracker_known[ch] = 0;
  endfunction

  // Apply a whole swap at once. Host requests see the same data during a swap as without it,
  // so the mirror may take the exchange at any point between the swap's start and the next
  // request that depends on physical placement. Host writes to the pair during the swap leave
  // the split of their counts between the two regions open.
  function automatic void finish_swap(input int ch, input bit pair_written);
    int pa;
    int pb;
    longint lines;
    longint la;
    longint lb;
    line_t value_a;
    line_t value_b;
    pa = remap[ch][pair_a[ch]];
    pb = remap[ch][pair_b[ch]];
    lines = longint'(1) << region_shift;
    for (longint offset = 0; offset < lines; offset++) begin
      la = (longint'(pa) << region_shift) | offset;
      lb = (longint'(pb) << region_shift) | offset;
      value_a = content(ch, la);
      value_b = content(ch, lb);
      mirror[key_of(ch, la)] = value_b;
      mirror[key_of(ch, lb)] = value_a;
    end
    remap[ch][pair_a[ch]] = pb;
    remap[ch][pair_b[ch]] = pa;
    for (longint i = 0; i < lines; i++) begin
      count_write(ch, pa);
      count_write(ch, pb);
    end
    if (pair_written) begin
      counter_known[ch][pa] = 0;
      counter_known[ch][pb] = 0;
    end
    swap_count[ch]++;
    swap_active[ch] = 0;
    locked[ch] = 1;
    clear_trackers(ch);
  endfunction

  // configuration access decode; returns 0 for an access refused whatever the state
  function automatic bit decode(input logic [31:0] address, output int space, output int index, output int ch,
                                output bit write);
    ch = int'(address[1:0]);
    space = int'(address[3:2]);
    index = int'(address[14:4]);
    write = address[15];
    if (address[31:16] != '0) return 0;
    if (space == SPACE_GLOBAL) begin
      if (ch != 0 || index > GLOBAL_QUEUE_DEPTH) return 0;
      if (write && index == GLOBAL_QUEUE_DEPTH) return 0;
    end
    if (space == SPACE_STATUS) begin
      if (index > STATUS_FLAGS) return 0;
      if (write && index != STATUS_FLAGS) return 0;
    end
    return 1;
  endfunction

  function automatic bit table_refused(input int ch);
    return swap_enable || swap_active[ch];
  endfunction

  function automatic config_result_t config_read(input logic [31:0] address);
    config_result_t result;
    int space;
    int index;
    int ch;
    bit write;
    int slot;
    result = '{refused: 0, care: '1, value: '0};
    if (!decode(address, space, index, ch, write)) begin
      status |= CONFIG_ERROR;
      result.refused = 1;
      return result;
    end
    if (space == SPACE_GLOBAL) begin
      case (index)
        GLOBAL_REGION_SHIFT: result.value = 32'(region_shift);
        GLOBAL_SWAP_THRESHOLD: result.value = swap_threshold;
        GLOBAL_SWAP_ENABLE: result.value = 32'(swap_enable);
        GLOBAL_STATUS: result.value = status;
        default: result.value = 32'(QUEUE_DEPTH);
      endcase
      return result;
    end
    if (space == SPACE_STATUS) begin
      slot = hot_slot(ch);
      case (index)
        STATUS_SWAP_COUNT: result.value = swap_count[ch];
        STATUS_SWAP_STATE: begin
          // The chunk number means nothing while no swap is active.
          result.value = '0;
          result.care = swap_active[ch] ? '0 : 32'h8000_FFFF;
        end
        STATUS_SWAP_PAIR: begin
          result.value = 32'(pair_a[ch]) | (32'(pair_b[ch]) << 16);
          result.care = pair_known[ch] ? '1 : '0;
        end
        STATUS_HOT: begin
          result.value = slot < 0 ? '0 : 32'h8000_0000 | (32'(slot_physical[ch][slot]) << 16) | 32'(slot_region[ch][slot]);
          result.care = tracker_known[ch] && !swap_active[ch] ? '1 : '0;
        end
        STATUS_HOT_COUNT: begin
          result.value = slot < 0 ? '0 : 32'(slot_count[ch][slot]);
          result.care = tracker_known[ch] && !swap_active[ch] ? '1 : '0;
        end
        STATUS_COLD: begin
          result.value = cold_known[ch] ? 32'h8000_0000 | 32'(cold_region(ch)) : '0;
          result.care = cold_known[ch] && all_counters_known(ch) && !swap_active[ch] ? '1 : '0;
        end
        STATUS_COLD_COUNT: begin
          result.value = cold_known[ch] ? 32'(counters[ch][cold_region(ch)]) : '0;
          result.care = cold_known[ch] && all_counters_known(ch) && !swap_active[ch] ? '1 : '0;
        end
        default: result.value = flags[ch];
      endcase
      return result;
    end
    if (table_refused(ch)) begin
      flags[ch] |= ACCESS_REFUSED;
      result.refused = 1;
      return result;
    end
    if (space == SPACE_TABLE) begin
      result.value = 32'(remap[ch][index]);
    end else begin
      result.value = 32'(counters[ch][index]);
      result.care = counter_known[ch][index] ? '1 : '0;
    end
    return result;
  endfunction

  function automatic void config_write(input logic [31:0] address, input logic [31:0] value);
    int space;
    int index;
    int ch;
    bit write;
    if (!decode(address, space, index, ch, write)) begin
      status |= CONFIG_ERROR;
      return;
    end
    if (space == SPACE_GLOBAL) begin
      case (index)
        GLOBAL_REGION_SHIFT: write_region_shift(value);
        GLOBAL_SWAP_THRESHOLD: swap_threshold = value;
        GLOBAL_SWAP_ENABLE: swap_enable = value[0];
        default: status &= ~value;
      endcase
      return;
    end
    if (space == SPACE_STATUS) begin
      flags[ch] &= ~(value & 32'h3);
      return;
    end
    if (table_refused(ch)) begin
      flags[ch] |= ACCESS_REFUSED;
      return;
    end
    if (space == SPACE_TABLE) begin
      remap[ch][index] = int'(value[10:0]);
      locked[ch] = 1;
    end else begin
      counters[ch][index] = longint'(value);
      counter_known[ch][index] = 1;
    end
    clear_trackers(ch);
  endfunction

  function automatic void write_region_shift(input logic [31:0] value);
    bit busy;
    busy = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      busy |= swap_active[ch] || locked[ch];
    end
    if (swap_enable || busy || value < SHIFT_MIN || value > SHIFT_MAX) begin
      status |= SHIFT_REFUSED;
      return;
    end
    region_shift = int'(value);
  endfunction

  // The sweep that follows a minimum of 2^31 or more subtracts 2^31 from every counter.
  function automatic void renormalize(input int ch);
    for (int p = 0; p < REGIONS; p++) begin
      counters[ch][p] -= RENORMALIZE_STEP;
    end
  endfunction

endmodule
