// Host request and write data driver

`timescale 1ns/1ps

module host_driver
  import remap_bench_pkg::*;
(
  input  logic         clk,
  output logic         rst_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [47:0]  host_req,
  output logic [5:0]   host_req_tag,
  output logic         host_wdata_valid,
  input  logic         host_wdata_ready,
  output logic [255:0] host_wdata
);

  typedef struct {
    logic [47:0] word;
    logic [5:0]  tag;
  } request_t;

  request_t     requests [$];
  logic [255:0] beats [$];

  // traffic shape
  int request_gap_pct;
  int wdata_gap_pct;

  // reset control
  int  reset_cycles_left;

  // handshake samples from the last falling edge
  logic req_ready_seen;
  logic wdata_ready_seen;

  // figures
  realtime rise_time;
  longint  beats_accepted;
  realtime capture_time;
  longint  capture_count;

  initial begin
    rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req = '0;
    host_req_tag = '0;
    host_wdata_valid = 1'b0;
    host_wdata = '0;
    request_gap_pct = 0;
    wdata_gap_pct = 0;
    reset_cycles_left = 48;
    req_ready_seen = 1'b0;
    wdata_ready_seen = 1'b0;
    rise_time = 0;
    beats_accepted = 0;
    capture_time = 0;
    capture_count = 0;
  end

  function automatic void push_request(input logic [47:0] word, input logic [5:0] tag);
    requests.push_back('{word: word, tag: tag});
  endfunction

  function automatic void push_line(input line_t line);
    beats.push_back(line[255:0]);
    beats.push_back(line[511:256]);
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && beats.size() == 0 && !host_req_valid && !host_wdata_valid;
  endfunction

  // Hold rst_n low for the given number of cycles, dropping everything not yet accepted.
  function automatic void start_reset(input int cycles);
    reset_cycles_left = cycles;
    requests.delete();
    beats.delete();
  endfunction

  function automatic bit in_reset();
    return reset_cycles_left > 0 || rst_n !== 1'b1;
  endfunction

  always @(posedge clk) rise_time = $realtime;

  // Drive on the falling edge, so that the engine samples stable inputs and the outputs
  // sampled here are the ones present at the next rising edge.
  always @(negedge clk) begin
    // retire transfers of the last rising edge
    if (host_req_valid && req_ready_seen === 1'b1 && rst_n) begin
      void'(requests.pop_front());
      capture_time = rise_time;
      capture_count++;
      host_req_valid = 1'b0;
    end
    if (host_wdata_valid && wdata_ready_seen === 1'b1 && rst_n) begin
      void'(beats.pop_front());
      beats_accepted++;
      host_wdata_valid = 1'b0;
    end

    // reset
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      rst_n = 1'b0;
      host_req_valid = 1'b0;
      host_wdata_valid = 1'b0;
    end else begin
      rst_n = 1'b1;
    end

    // present the next request and beat
    if (rst_n && !host_req_valid && requests.size() != 0 && $urandom_range(99) >= request_gap_pct) begin
      host_req_valid = 1'b1;
      host_req = requests[0].word;
      host_req_tag = requests[0].tag;
    end
    if (rst_n && !host_wdata_valid && beats.size() != 0 && $urandom_range(99) >= wdata_gap_pct) begin
      host_wdata_valid = 1'b1;
      host_wdata = beats[0];
    end

    req_ready_seen = host_req_ready;
    wdata_ready_seen = host_wdata_ready;
  end

endmodule
