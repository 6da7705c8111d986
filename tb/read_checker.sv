// Host read data checker

`timescale 1ns/1ps

module read_checker
  import remap_bench_pkg::*;
(
  input  logic         clk,
  input  logic         armed,
  input  logic         rst_n,
  input  logic         host_rdata_valid,
  output logic         host_rdata_ready,
  input  logic [255:0] host_rdata,
  input  logic [5:0]   host_rdata_tag,
  input  logic         host_rdata_last
);

  typedef struct {
    int          id;
    logic [5:0]  tag;
    line_t       data;
    line_t       mask;
    bit          keep;
    string       label;
  } expect_t;

  expect_t expected [$];
  line_t   responses [int];

  int ready_pct;
  int stall_limit;

  // samples from the last falling edge
  logic         valid_seen;
  logic [255:0] data_seen;
  logic [5:0]   tag_seen;
  logic         last_seen;

  // first beat of the line in progress
  bit           have_first;
  logic [255:0] first_beat;
  logic [5:0]   first_tag;

  // figures
  int     error_count;
  longint beats_accepted;
  longint lines_checked;
  int     idle_cycles;

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= 20) begin
      $display("%0t ps read ERROR %s", $time, text);
    end
  endtask

  initial begin
    host_rdata_ready = 1'b1;
    ready_pct = 100;
    stall_limit = 20000;
    valid_seen = 1'b0;
    data_seen = '0;
    tag_seen = '0;
    last_seen = 1'b0;
    have_first = 0;
    first_beat = '0;
    first_tag = '0;
    error_count = 0;
    beats_accepted = 0;
    lines_checked = 0;
    idle_cycles = 0;
  end

  function automatic void expect_line(input int id, input logic [5:0] tag, input line_t data, input line_t mask,
                                      input bit keep, input string label);
    expected.push_back('{id: id, tag: tag, data: data, mask: mask, keep: keep, label: label});
  endfunction

  function automatic bit has_response(input int id);
    return responses.exists(id);
  endfunction

  function automatic line_t take_response(input int id);
    line_t line;
    line = responses[id];
    responses.delete(id);
    return line;
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  // Drop every expectation at a reset, since the engine discards the reads in flight.
  function automatic void flush();
    expected.delete();
    have_first = 0;
  endfunction

  // compare one line against its expectation
  task automatic check_line(input logic [255:0] beat0, input logic [255:0] beat1, input logic [5:0] tag);
    expect_t head;
    line_t line;
    line_t difference;

    line = {beat1, beat0};
    lines_checked++;
    if (expected.size() == 0) begin
      report_error($sformatf("read data with tag %0d that no request asked for", tag));
      return;
    end
    head = expected.pop_front();
    if (head.keep) begin
      responses[head.id] = line;
    end
    if (tag !== head.tag) begin
      report_error($sformatf("%s: tag %0d, expected %0d", head.label, tag, head.tag));
    end
    difference = (line ^ head.data) & head.mask;
    if (difference != '0 || $isunknown(line & head.mask)) begin
      report_error($sformatf("%s: data mismatch, read %s", head.label, remap_engine_tb.describe_line(line)));
      for (int i = 0; i < 16; i++) begin
        if (difference[32*i +: 32] != '0) begin
          $display("    word %2d: read %h, reference %h", i, line[32*i +: 32], head.data[32*i +: 32]);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    // take the beat of the last rising edge
    if (valid_seen === 1'b1 && host_rdata_ready && rst_n && armed) begin
      beats_accepted++;
      idle_cycles = 0;
      if (!have_first) begin
        if (last_seen !== 1'b0) begin
          report_error("host_rdata_last high on the first beat of a line");
        end
        have_first = 1;
        first_beat = data_seen;
        first_tag = tag_seen;
      end else begin
        if (last_seen !== 1'b1) begin
          report_error("host_rdata_last low on the second beat of a line");
        end
        if (tag_seen !== first_tag) begin
          report_error($sformatf("host_rdata_tag changed within a line (%0d, %0d)", first_tag, tag_seen));
        end
        have_first = 0;
        check_line(first_beat, data_seen, first_tag);
      end
    end else if (expected.size() != 0) begin
      idle_cycles++;
      if (idle_cycles == stall_limit) begin
        report_error($sformatf("no read data for %0d cycles, waiting for %s", stall_limit, expected[0].label));
      end
    end else begin
      idle_cycles = 0;
    end

    if (rst_n !== 1'b1 || !armed) begin
      have_first = 0;
    end

    valid_seen = host_rdata_valid;
    data_seen = host_rdata;
    tag_seen = host_rdata_tag;
    last_seen = host_rdata_last;
    host_rdata_ready = ready_pct >= 100 || $urandom_range(99) < ready_pct;
  end

endmodule
