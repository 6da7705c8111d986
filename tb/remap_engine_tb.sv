// Remap engine testbench

`timescale 1ns/1ps

module remap_engine_tb;

  import remap_bench_pkg::*;

  // clock
  real  period_ns;
  logic clk_core;

  // host port
  logic         rst_n;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [47:0]  host_req;
  logic [5:0]   host_req_tag;
  logic         host_wdata_valid;
  logic         host_wdata_ready;
  logic [255:0] host_wdata;
  logic         host_rdata_valid;
  logic         host_rdata_ready;
  logic [255:0] host_rdata;
  logic [5:0]   host_rdata_tag;
  logic         host_rdata_last;

  // media ports
  logic [3:0]   dfi_clk;
  logic [3:0]   ca_clk;
  logic [3:0]   cmd_valid;
  logic [31:0]  cmd [4];
  logic [3:0]   wdata_valid;
  logic [127:0] wdata [4];
  logic [3:0]   rdata_valid;
  logic [127:0] rdata [4];

  // test ports
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // bench state
  logic   armed;
  logic   resetting;
  logic   quiet;
  longint cycle;
  int     error_count;
  int     next_id;
  int     next_tag;
  string  test_name;

  // clk_core from +period_ns
  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    armed = 1'b0;
    cycle = 0;
    error_count = 0;
    next_id = 0;
    next_tag = 0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) cycle++;

  remap_engine dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req         (host_req),
    .host_req_tag     (host_req_tag),
    .host_wdata_valid (host_wdata_valid),
    .host_wdata_ready (host_wdata_ready),
    .host_wdata       (host_wdata),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_ready (host_rdata_ready),
    .host_rdata       (host_rdata),
    .host_rdata_tag   (host_rdata_tag),
    .host_rdata_last  (host_rdata_last),
    .m0_dfi_clk       (dfi_clk[0]),
    .m0_ca_clk        (ca_clk[0]),
    .m0_cmd_valid     (cmd_valid[0]),
    .m0_cmd           (cmd[0]),
    .m0_wdata_valid   (wdata_valid[0]),
    .m0_wdata         (wdata[0]),
    .m0_rdata_valid   (rdata_valid[0]),
    .m0_rdata         (rdata[0]),
    .m1_dfi_clk       (dfi_clk[1]),
    .m1_ca_clk        (ca_clk[1]),
    .m1_cmd_valid     (cmd_valid[1]),
    .m1_cmd           (cmd[1]),
    .m1_wdata_valid   (wdata_valid[1]),
    .m1_wdata         (wdata[1]),
    .m1_rdata_valid   (rdata_valid[1]),
    .m1_rdata         (rdata[1]),
    .m2_dfi_clk       (dfi_clk[2]),
    .m2_ca_clk        (ca_clk[2]),
    .m2_cmd_valid     (cmd_valid[2]),
    .m2_cmd           (cmd[2]),
    .m2_wdata_valid   (wdata_valid[2]),
    .m2_wdata         (wdata[2]),
    .m2_rdata_valid   (rdata_valid[2]),
    .m2_rdata         (rdata[2]),
    .m3_dfi_clk       (dfi_clk[3]),
    .m3_ca_clk        (ca_clk[3]),
    .m3_cmd_valid     (cmd_valid[3]),
    .m3_cmd           (cmd[3]),
    .m3_wdata_valid   (wdata_valid[3]),
    .m3_wdata         (wdata[3]),
    .m3_rdata_valid   (rdata_valid[3]),
    .m3_rdata         (rdata[3]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  host_driver host (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req         (host_req),
    .host_req_tag     (host_req_tag),
    .host_wdata_valid (host_wdata_valid),
    .host_wdata_ready (host_wdata_ready),
    .host_wdata       (host_wdata)
  );

  read_checker reads (
    .clk              (clk_core),
    .armed            (armed),
    .rst_n            (rst_n),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_ready (host_rdata_ready),
    .host_rdata       (host_rdata),
    .host_rdata_tag   (host_rdata_tag),
    .host_rdata_last  (host_rdata_last)
  );

  reset_monitor reset_check (
    .clk              (clk_core),
    .armed            (scan_en !== 1'b1 && test_mode !== 1'b1),
    .rst_n            (rst_n),
    .host_req_ready   (host_req_ready),
    .host_wdata_ready (host_wdata_ready),
    .host_rdata_valid (host_rdata_valid),
    .resetting        (resetting),
    .quiet            (quiet)
  );

  clock_monitor clocks (
    .core_clk (clk_core),
    .armed    (armed),
    .rst_n    (rst_n),
    .dfi_clk  (dfi_clk),
    .ca_clk   (ca_clk)
  );

  media_model #(.CHANNEL(0)) media0 (
    .core_clk (clk_core), .armed (armed), .resetting (resetting), .quiet (quiet),
    .dfi_clk (dfi_clk[0]), .ca_clk (ca_clk[0]), .cmd_valid (cmd_valid[0]), .cmd (cmd[0]),
    .wdata_valid (wdata_valid[0]), .wdata (wdata[0]), .rdata_valid (rdata_valid[0]), .rdata (rdata[0])
  );

  media_model #(.CHANNEL(1)) media1 (
    .core_clk (clk_core), .armed (armed), .resetting (resetting), .quiet (quiet),
    .dfi_clk (dfi_clk[1]), .ca_clk (ca_clk[1]), .cmd_valid (cmd_valid[1]), .cmd (cmd[1]),
    .wdata_valid (wdata_valid[1]), .wdata (wdata[1]), .rdata_valid (rdata_valid[1]), .rdata (rdata[1])
  );

  media_model #(.CHANNEL(2)) media2 (
    .core_clk (clk_core), .armed (armed), .resetting (resetting), .quiet (quiet),
    .dfi_clk (dfi_clk[2]), .ca_clk (ca_clk[2]), .cmd_valid (cmd_valid[2]), .cmd (cmd[2]),
    .wdata_valid (wdata_valid[2]), .wdata (wdata[2]), .rdata_valid (rdata_valid[2]), .rdata (rdata[2])
  );

  media_model #(.CHANNEL(3)) media3 (
    .core_clk (clk_core), .armed (armed), .resetting (resetting), .quiet (quiet),
    .dfi_clk (dfi_clk[3]), .ca_clk (ca_clk[3]), .cmd_valid (cmd_valid[3]), .cmd (cmd[3]),
    .wdata_valid (wdata_valid[3]), .wdata (wdata[3]), .rdata_valid (rdata_valid[3]), .rdata (rdata[3])
  );

  reference model ();

  stream_tests streams ();
  swap_tests swaps ();
  config_tests configs ();
  order_tests orders ();
  reset_tests resets ();
  scan_tests scans ();

  // errors found by the bench itself
  task automatic fail(input string text);
    error_count++;
    if (error_count <= 30) begin
      $display("%0t ps cycle %0d ERROR %s", $time, cycle, text);
    end
  endtask

  function automatic int total_errors();
    return error_count + reads.error_count + clocks.error_count + reset_check.error_count
         + media0.error_count + media1.error_count + media2.error_count + media3.error_count;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // media models by channel number
  function automatic line_t media_peek(input int ch, input logic [29:0] line);
    case (ch)
      0: return media0.peek(line);
      1: return media1.peek(line);
      2: return media2.peek(line);
      default: return media3.peek(line);
    endcase
  endfunction

  function automatic bit media_busy();
    return media0.busy() || media1.busy() || media2.busy() || media3.busy();
  endfunction

  function automatic longint media_commands();
    return media0.command_count + media1.command_count + media2.command_count + media3.command_count;
  endfunction

  // Name the origin of a line that came back wrong: a register value, a media line's initial
  // content, or the last data that the host wrote somewhere.
  function automatic string describe_line(input line_t line);
    logic [31:0] origin;
    if (line[511:33] == '0) begin
      return $sformatf("value %h%s", line[31:0], line[32] ? " with the refused bit" : "");
    end
    origin = line[31:0] ^ 32'h9E37_79B9;
    if (line == blank_line(int'(origin[31:30]), origin[29:0])) begin
      return $sformatf("the initial content of channel %0d media line %h", origin[31:30], origin[29:0]);
    end
    foreach (model.mirror[key]) begin
      if (model.mirror[key] == line) begin
        return $sformatf("data last written to channel %0d media line %h", key[31:30], key[29:0]);
      end
    end
    return "data that the reference does not hold";
  endfunction

  function automatic logic [5:0] take_tag();
    next_tag = (next_tag + 1) % 64;
    return 6'(next_tag);
  endfunction

  // host reads and writes, checked against the reference in request order
  function automatic void write_word(input logic [47:0] word, input line_t data);
    model.host_write(word, data);
    host.push_request(word, take_tag());
    host.push_line(data);
  endfunction

  function automatic void read_word(input logic [47:0] word, input string label = "");
    line_t expected;
    logic [5:0] tag;
    expected = model.host_read(word);
    tag = take_tag();
    reads.expect_line(next_id, tag, expected, '1, 0, label == "" ? $sformatf("read of %h", word[31:0]) : label);
    next_id++;
    host.push_request(word, tag);
  endfunction

  function automatic void write_line(input logic [31:0] address, input line_t data);
    write_word(request_word(OP_WRITE, address), data);
  endfunction

  function automatic void read_line(input logic [31:0] address, input string label = "");
    read_word(request_word(OP_READ, address), label);
  endfunction

  function automatic void reserved_request(input logic [31:0] address);
    model.status |= OPCODE_ERROR;
    host.push_request(request_word(OP_RESERVED, address), take_tag());
  endfunction

  // configuration accesses
  function automatic void config_write_at(input logic [31:0] address, input logic [31:0] value);
    line_t line;
    model.config_write(address, value);
    line = random_line();
    line[31:0] = value;
    host.push_request(request_word(OP_CONFIG, address), take_tag());
    host.push_line(line);
  endfunction

  function automatic void config_write(input int space, input int index, input logic [31:0] value,
                                       input int channel = 0);
    config_write_at(config_address(space, index, 1, channel), value);
  endfunction

  function automatic int config_expect_at(input logic [31:0] address, input bit keep = 0, input string label = "");
    config_result_t result;
    line_t mask;
    logic [5:0] tag;
    int id;
    result = model.config_read(address);
    mask = '1;
    mask[31:0] = result.care;
    tag = take_tag();
    id = next_id++;
    reads.expect_line(id, tag, config_line(result.value, result.refused), mask, keep,
                      label == "" ? $sformatf("configuration read of %h", address) : label);
    host.push_request(request_word(OP_CONFIG, address), tag);
    return id;
  endfunction

  function automatic int config_expect(input int space, input int index, input int channel = 0,
                                       input bit keep = 0);
    return config_expect_at(config_address(space, index, 0, channel), keep,
                            $sformatf("configuration read of space %0d index %0d channel %0d", space, index, channel));
  endfunction

  // Read a register whose value the specification fixes where the reference cannot tell it, such
  // as the cold result before the first sweep after reset has ended. Where the reference does tell
  // the value, it must agree with the one given.
  task automatic config_expect_value(input logic [31:0] address, input logic [31:0] value, input string label);
    config_result_t result;
    logic [5:0] tag;
    int id;
    result = model.config_read(address);
    if (((result.value ^ value) & result.care) != '0) begin
      fail($sformatf("%s: the reference gives %h where %h is expected", label, result.value, value));
    end
    tag = take_tag();
    id = next_id++;
    reads.expect_line(id, tag, config_line(value, result.refused), '1, 0, label);
    host.push_request(request_word(OP_CONFIG, address), tag);
  endtask

  task automatic wait_response(input int id, output line_t line);
    int waited;
    waited = 0;
    while (!reads.has_response(id)) begin
      @(negedge clk_core);
      if (++waited == 20000) begin
        fail($sformatf("no response to request %0d", id));
        line = '0;
        return;
      end
    end
    line = reads.take_response(id);
  endtask

  task automatic config_read(input int space, input int index, input int channel, output logic [31:0] value,
                             output bit refused);
    line_t line;
    wait_response(config_expect(space, index, channel, 1), line);
    value = line[31:0];
    refused = line[32];
  endtask

  // Read a register whose value the reference cannot tell, such as a poll of swap progress.
  task automatic config_peek(input int space, input int index, input int channel, output logic [31:0] value);
    line_t mask;
    line_t line;
    logic [5:0] tag;
    int id;
    mask = '1;
    mask[31:0] = '0;
    tag = take_tag();
    id = next_id++;
    reads.expect_line(id, tag, '0, mask, 1, $sformatf("poll of space %0d index %0d channel %0d", space, index, channel));
    host.push_request(request_word(OP_CONFIG, config_address(space, index, 0, channel)), tag);
    wait_response(id, line);
    value = line[31:0];
  endtask

  // wait until every request has been accepted and every read answered
  task automatic drain(input int limit = 60000);
    int waited;
    waited = 0;
    while (!(host.idle() && reads.outstanding() == 0)) begin
      @(negedge clk_core);
      if (++waited == limit) begin
        fail($sformatf("drain timed out with %0d requests and %0d reads outstanding",
                       host.requests.size(), reads.outstanding()));
        return;
      end
    end
  endtask

  // Drain, then wait until the media have had no command for 200 cycles, so that every
  // accepted write has reached its media line.
  task automatic settle(input int limit = 60000);
    longint commands;
    int quiet_cycles;
    int waited;
    drain(limit);
    commands = media_commands();
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < 200 && waited < limit) begin
      @(negedge clk_core);
      waited++;
      if (media_commands() != commands || media_busy()) begin
        commands = media_commands();
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
    end
    if (quiet_cycles < 200) fail("media still busy when settling");
    model.recent.delete();
  endtask

  // Start a reset and bring the reference to the state after it. A write that the reset cut
  // may or may not have reached the media, so each such line takes what the media model holds,
  // which must be the reference content, its old value or one that the host wrote.
  task automatic begin_reset(input int cycles = 40);
    bit matched [bit [31:0]];
    logic [31:0] key;
    line_t actual;
    host.start_reset(cycles);
    while (rst_n !== 1'b0) @(negedge clk_core);
    reads.flush();
    wait_cycles(20);
    foreach (model.recent[i]) begin
      key = model.recent[i].key;
      actual = media_peek(int'(key[31:30]), key[29:0]);
      if (!matched.exists(key)) matched[key] = actual == model.content(int'(key[31:30]), key[29:0]);
      if (actual == model.recent[i].previous || actual == model.recent[i].written) matched[key] = 1;
    end
    foreach (matched[k]) begin
      actual = media_peek(int'(k[31:30]), k[29:0]);
      if (!matched[k]) begin
        fail($sformatf("channel %0d media line %h holds neither its old data nor data written to it",
                       k[31:30], k[29:0]));
      end
      model.mirror[k] = actual;
    end
    model.recent.delete();
    model.reset_state();
  endtask

  task automatic end_reset();
    int waited;
    while (host.in_reset()) @(negedge clk_core);
    waited = 0;
    while (resetting && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (resetting) fail("host_req_ready did not rise after reset");

    // The clocks restart 8 cycles before the partitions leave reset, and table
    // initialization then takes 256 cycles with host_req_ready low.
    if (reset_check.ready_cycle - clocks.first_rise_cycle < 264) begin
      fail($sformatf("host_req_ready rose %0d cycles after the media clocks restarted",
                     reset_check.ready_cycle - clocks.first_rise_cycle));
    end
  endtask

  task automatic reset_engine(input int cycles = 40);
    begin_reset(cycles);
    end_reset();
  endtask

  task automatic finish_run();
    int total;
    drain();
    if (reads.outstanding() != 0) fail("reads still outstanding at the end");
    total = total_errors();
    $display("%0d lines checked, %0d media commands", reads.lines_checked, media_commands());
    $display("media reads %0d %0d %0d %0d, writes %0d %0d %0d %0d, cancelled %0d %0d %0d %0d",
             media0.read_count, media1.read_count, media2.read_count, media3.read_count,
             media0.write_count, media1.write_count, media2.write_count, media3.write_count,
             media0.cancel_count, media1.cancel_count, media2.cancel_count, media3.cancel_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endtask

  // stop a run early once it has failed many times
  always @(negedge clk_core) begin
    if (total_errors() > 40) begin
      $display("stopping after %0d errors", total_errors());
      $display("BENCH FAIL (%0d errors)", total_errors());
      $finish;
    end
  end

  // watchdog
  initial begin
    longint limit;
    limit = 200000;
    void'($value$plusargs("timeout_cycles=%d", limit));
    wait (cycle >= limit);
    $display("watchdog: no verdict after %0d cycles", limit);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Rest the RTL assertions while registers hold values that no reset has cleared
  // That is from power-up, and from the rise of test_mode or scan_en, because in a gate-level run
  // the netlist's chains shift random values into the RTL of the other level. Each rest ends once
  // rst_n has been sampled low long enough to pass the top's reset pipeline (four registers) and
  // the partition's input register. From then on each assertion is held off by its own reset.
  localparam int RESET_REACH_EDGES = 6;

  task automatic wait_reset_reached();
    int low_edges;
    low_edges = 0;
    while (low_edges < RESET_REACH_EDGES) begin
      @(posedge clk_core);
      low_edges = rst_n === 1'b0 ? low_edges + 1 : 0;
    end
  endtask

  initial begin
    $assertoff;
    wait_reset_reached();
    $asserton;
    $display("%0t ps assertions on at cycle %0d, with the reset in every register", $time, cycle);
    forever begin
      @(posedge scan_en or posedge test_mode);
      $assertoff;
      $display("%0t ps assertions off in test mode", $time);
      wait (scan_en === 1'b0 && test_mode === 1'b0);
      wait_reset_reached();
      $asserton;
      $display("%0t ps assertions on at cycle %0d, with the reset in every register", $time, cycle);
    end
  end

  // Arm the bench's own checks once the first reset has settled the dividers
  // In test mode the media pins carry scan_clk and the engine's state is scrambled, so the
  // checks also rest from the rise of test_mode or scan_en until the reset after it has
  // finished table initialization.
  initial begin
    wait (cycle >= 16);
    armed = 1'b1;
    forever begin
      @(posedge scan_en or posedge test_mode);
      armed = 1'b0;
      $display("%0t ps checks rest in test mode", $time);
      wait (scan_en === 1'b0 && test_mode === 1'b0);
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1 && resetting === 1'b0);
      armed = 1'b1;
      $display("%0t ps checks armed again after reset", $time);
    end
  end

  // run selection
  initial begin
    int seed;
    real latency_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    latency_ns = 100.0;
    void'($value$plusargs("latency_ns=%f", latency_ns));
    $display("run %s: clk_core %0.4f ns, media latency %0.1f ns, seed %0d", test_name, period_ns, latency_ns, seed);

    end_reset();
    $display("reset done at cycle %0d, ready %0d cycles after rst_n rose", cycle, reset_check.init_cycles);

    case (test_name)
      "workload": streams.workload();
      "read_stream": streams.read_stream();
      "write_stream": streams.write_stream();
      "latency": streams.latency();
      "swap": begin
        swaps.run();
        configs.swap_under_polls();
      end
      "config": configs.run();
      "renormalization": configs.renormalization_cancelled();
      "renormalization_table": configs.table_write_cancels_renormalization();
      "cold_kept": configs.other_writes_keep_cold_result();
      "ordering": orders.ordering();
      "backpressure": orders.backpressure();
      "reset": resets.run();
      "scan": scans.run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
