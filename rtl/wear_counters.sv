// Wear counter banks and their arbiter

module wear_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_active,
  input  logic [7:0]  init_word,

  // increments
  input  logic        host_increment,
  input  logic [10:0] host_region,
  input  logic        swap_increment,
  input  logic [10:0] swap_region,
  input  logic [1:0]  writes_pending,
  output logic        increment_full,
  output logic        increments_idle,

  // configuration access
  input  logic        config_valid,
  input  logic        config_write,
  input  logic [10:0] config_region,
  input  logic [31:0] config_value,
  output logic        config_done,
  output logic [31:0] config_data,

  // swap decision read
  input  logic        check_valid,
  input  logic [10:0] check_region,
  output logic        check_done,
  output logic [31:0] check_data,

  // cold sweep
  input  logic        sweep_valid,
  input  logic [9:0]  sweep_index,
  input  logic        sweep_renorm,
  output logic        sweep_grant,
  output logic        sweep_result_valid,
  output logic [63:0] sweep_result_data
);

  localparam int BANKS = 4;
  localparam int HOST_DEPTH = 4;
  localparam logic [1:0] TAG_UPDATE = 2'd0;
  localparam logic [1:0] TAG_SWEEP = 2'd1;
  localparam logic [1:0] TAG_CHECK = 2'd2;
  localparam logic [1:0] TAG_CONFIG = 2'd3;

  logic [10:0] host_queue [HOST_DEPTH];
  logic [1:0]  host_read_pointer;
  logic [1:0]  host_write_pointer;
  logic [2:0]  host_count;
  logic        host_head_valid;
  logic [10:0] host_head_region;
  logic [3:0]  host_reserved;

  logic        swap_pending;
  logic [10:0] swap_pending_region;

  logic        config_issued;
  logic        check_issued;

  logic        config_grant;
  logic        swap_grant;
  logic        host_grant;
  logic        check_grant;

  logic [BANKS-1:0] port_free;
  logic [BANKS-1:0] op_valid;
  logic [BANKS-1:0] op_increment;
  logic [BANKS-1:0] op_renorm;
  logic [BANKS-1:0] op_replace;
  logic [7:0]       op_word [BANKS];
  logic [BANKS-1:0] op_half;
  logic [1:0]       op_tag [BANKS];

  logic [BANKS-1:0] result_valid;
  logic [1:0]       result_tag [BANKS];
  logic [63:0]      result_data [BANKS];

  logic [BANKS-1:0] bank_taken;
  logic [BANKS-1:0] result_reads;
  logic        result_any;
  logic [1:0]  result_read_tag;
  logic [63:0] result_word;

  // Queue host increments
  assign host_head_valid = host_count != '0;
  assign host_head_region = host_queue[host_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      host_read_pointer <= '0;
      host_write_pointer <= '0;
      host_count <= '0;
    end else begin
      if (host_increment) begin
        host_write_pointer <= host_write_pointer + 1'b1;
      end
      if (host_grant) begin
        host_read_pointer <= host_read_pointer + 1'b1;
      end
      if (host_increment && !host_grant) begin
        host_count <= host_count + 1'b1;
      end else if (host_grant && !host_increment) begin
        host_count <= host_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_increment) begin
      host_queue[host_write_pointer] <= host_region;
    end
  end

  // Stop new lookups while their writes might not fit
  assign host_reserved = {1'b0, host_count} + {2'b0, writes_pending};
  assign increment_full = host_reserved >= 4'(HOST_DEPTH);

  // Hold one swap increment, enough because swap writes are at least 8 cycles apart
  always_ff @(posedge clk) begin
    if (reset) begin
      swap_pending <= 1'b0;
    end else if (swap_increment) begin
      swap_pending <= 1'b1;
    end else if (swap_grant) begin
      swap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_increment) begin
      swap_pending_region <= swap_region;
    end
  end

  assign increments_idle = !host_head_valid && !swap_pending;

  // Pick one operation per bank: configuration, swap, host, check, sweep
  // Only one read for a consumer is granted per cycle, so the results can share one bus.
  always_comb begin
    config_grant = 1'b0;
    swap_grant = 1'b0;
    host_grant = 1'b0;
    check_grant = 1'b0;
    sweep_grant = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_taken[bank] = init_active || !port_free[bank];
      op_valid[bank] = 1'b0;
      op_increment[bank] = 1'b0;
      op_renorm[bank] = 1'b0;
      op_replace[bank] = 1'b0;
      op_word[bank] = sweep_index[7:0];
      op_half[bank] = 1'b0;
      op_tag[bank] = TAG_SWEEP;
    end

    // Serve a configuration access first
    if (config_valid && !config_issued && !bank_taken[config_region[10:9]]) begin
      bank_taken[config_region[10:9]] = 1'b1;
      op_valid[config_region[10:9]] = 1'b1;
      op_replace[config_region[10:9]] = config_write;
      op_word[config_region[10:9]] = config_region[8:1];
      op_half[config_region[10:9]] = config_region[0];
      op_tag[config_region[10:9]] = TAG_CONFIG;
      config_grant = 1'b1;
    end

    // Add the increments
    if (swap_pending && !bank_taken[swap_pending_region[10:9]]) begin
      bank_taken[swap_pending_region[10:9]] = 1'b1;
      op_valid[swap_pending_region[10:9]] = 1'b1;
      op_increment[swap_pending_region[10:9]] = 1'b1;
      op_word[swap_pending_region[10:9]] = swap_pending_region[8:1];
      op_half[swap_pending_region[10:9]] = swap_pending_region[0];
      op_tag[swap_pending_region[10:9]] = TAG_UPDATE;
      swap_grant = 1'b1;
    end

    if (host_head_valid && !bank_taken[host_head_region[10:9]]) begin
      bank_taken[host_head_region[10:9]] = 1'b1;
      op_valid[host_head_region[10:9]] = 1'b1;
      op_increment[host_head_region[10:9]] = 1'b1;
      op_word[host_head_region[10:9]] = host_head_region[8:1];
      op_half[host_head_region[10:9]] = host_head_region[0];
      op_tag[host_head_region[10:9]] = TAG_UPDATE;
      host_grant = 1'b1;
    end

    // Read for the swap decision, then for the sweep
    if (check_valid && !check_issued && !config_grant && !bank_taken[check_region[10:9]]) begin
      bank_taken[check_region[10:9]] = 1'b1;
      op_valid[check_region[10:9]] = 1'b1;
      op_word[check_region[10:9]] = check_region[8:1];
      op_half[check_region[10:9]] = check_region[0];
      op_tag[check_region[10:9]] = TAG_CHECK;
      check_grant = 1'b1;
    end

    if (sweep_valid && !config_grant && !check_grant && !bank_taken[sweep_index[9:8]]) begin
      op_valid[sweep_index[9:8]] = 1'b1;
      op_renorm[sweep_index[9:8]] = sweep_renorm;
      sweep_grant = 1'b1;
    end
  end

  // Keep a granted read from being offered again
  always_ff @(posedge clk) begin
    if (reset) begin
      config_issued <= 1'b0;
      check_issued <= 1'b0;
    end else begin
      if (config_grant) begin
        config_issued <= 1'b1;
      end else if (config_done) begin
        config_issued <= 1'b0;
      end
      if (check_grant) begin
        check_issued <= 1'b1;
      end else if (check_done) begin
        check_issued <= 1'b0;
      end
    end
  end

  // Instantiate the banks
  counter_bank u_counter0 (
    .clk          (clk),
    .reset        (reset),
    .clear        (init_active),
    .clear_word   (init_word),
    .op_valid     (op_valid[0]),
    .op_increment (op_increment[0]),
    .op_renorm    (op_renorm[0]),
    .op_replace   (op_replace[0]),
    .op_word      (op_word[0]),
    .op_half      (op_half[0]),
    .op_value     (config_value),
    .op_tag       (op_tag[0]),
    .port_free    (port_free[0]),
    .result_valid (result_valid[0]),
    .result_tag   (result_tag[0]),
    .result_data  (result_data[0])
  );

  counter_bank u_counter1 (
    .clk          (clk),
    .reset        (reset),
    .clear        (init_active),
    .clear_word   (init_word),
    .op_valid     (op_valid[1]),
    .op_increment (op_increment[1]),
    .op_renorm    (op_renorm[1]),
    .op_replace   (op_replace[1]),
    .op_word      (op_word[1]),
    .op_half      (op_half[1]),
    .op_value     (config_value),
    .op_tag       (op_tag[1]),
    .port_free    (port_free[1]),
    .result_valid (result_valid[1]),
    .result_tag   (result_tag[1]),
    .result_data  (result_data[1])
  );

  counter_bank u_counter2 (
    .clk          (clk),
    .reset        (reset),
    .clear        (init_active),
    .clear_word   (init_word),
    .op_valid     (op_valid[2]),
    .op_increment (op_increment[2]),
    .op_renorm    (op_renorm[2]),
    .op_replace   (op_replace[2]),
    .op_word      (op_word[2]),
    .op_half      (op_half[2]),
    .op_value     (config_value),
    .op_tag       (op_tag[2]),
    .port_free    (port_free[2]),
    .result_valid (result_valid[2]),
    .result_tag   (result_tag[2]),
    .result_data  (result_data[2])
  );

  counter_bank u_counter3 (
    .clk          (clk),
    .reset        (reset),
    .clear        (init_active),
    .clear_word   (init_word),
    .op_valid     (op_valid[3]),
    .op_increment (op_increment[3]),
    .op_renorm    (op_renorm[3]),
    .op_replace   (op_replace[3]),
    .op_word      (op_word[3]),
    .op_half      (op_half[3]),
    .op_value     (config_value),
    .op_tag       (op_tag[3]),
    .port_free    (port_free[3]),
    .result_valid (result_valid[3]),
    .result_tag   (result_tag[3]),
    .result_data  (result_data[3])
  );

  // Collect the one read result of the cycle
  always_comb begin
    result_any = 1'b0;
    result_read_tag = TAG_UPDATE;
    result_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      result_reads[bank] = result_valid[bank] && result_tag[bank] != TAG_UPDATE;
      if (result_reads[bank]) begin
        result_any = 1'b1;
        result_read_tag = result_read_tag | result_tag[bank];
        result_word = result_word | result_data[bank];
      end
    end
  end

  assign sweep_result_valid = result_any && result_read_tag == TAG_SWEEP;
  assign sweep_result_data = result_word;
  assign config_done = result_any && result_read_tag == TAG_CONFIG;
  assign config_data = config_region[0] ? result_word[63:32] : result_word[31:0];
  assign check_done = result_any && result_read_tag == TAG_CHECK;
  assign check_data = check_region[0] ? result_word[63:32] : result_word[31:0];

  // Swap increments never overrun the single holding register
  assert property (@(posedge clk) disable iff (reset) !(swap_increment && swap_pending && !swap_grant));
  assert property (@(posedge clk) disable iff (reset) !(host_increment && !host_grant && host_count == 3'(HOST_DEPTH)));
  assert property (@(posedge clk) disable iff (reset) (result_reads & (result_reads - 1'b1)) == '0);

endmodule
