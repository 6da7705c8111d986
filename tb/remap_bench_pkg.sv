// Testbench constants and helpers

`timescale 1ns/1ps

package remap_bench_pkg;

  localparam int CHANNELS = 4;
  localparam int REGIONS = 2048;
  localparam int CHUNK_LINES = 16;
  localparam int HOT_SLOTS = 4;
  localparam int QUEUE_DEPTH = 12;
  localparam int SHIFT_MIN = 4;
  localparam int SHIFT_MAX = 19;
  localparam longint COUNTER_MAX = 64'hFFFF_FFFF;
  localparam longint RENORMALIZE_STEP = 64'h8000_0000;

  typedef logic [511:0] line_t;

  typedef struct {
    bit          refused;
    logic [31:0] care;
    logic [31:0] value;
  } config_result_t;

  // host opcodes
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_CONFIG = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

  // configuration spaces
  localparam int SPACE_GLOBAL = 0;
  localparam int SPACE_STATUS = 1;
  localparam int SPACE_TABLE = 2;
  localparam int SPACE_COUNTER = 3;

  // global registers
  localparam int GLOBAL_REGION_SHIFT = 0;
  localparam int GLOBAL_SWAP_THRESHOLD = 1;
  localparam int GLOBAL_SWAP_ENABLE = 2;
  localparam int GLOBAL_STATUS = 3;
  localparam int GLOBAL_QUEUE_DEPTH = 4;

  // channel status registers
  localparam int STATUS_SWAP_COUNT = 0;
  localparam int STATUS_SWAP_STATE = 1;
  localparam int STATUS_SWAP_PAIR = 2;
  localparam int STATUS_HOT = 3;
  localparam int STATUS_HOT_COUNT = 4;
  localparam int STATUS_COLD = 5;
  localparam int STATUS_COLD_COUNT = 6;
  localparam int STATUS_FLAGS = 7;

  // status and flags bits
  localparam logic [31:0] SHIFT_REFUSED = 32'h1;
  localparam logic [31:0] ADDRESS_ERROR = 32'h2;
  localparam logic [31:0] OPCODE_ERROR = 32'h4;
  localparam logic [31:0] CONFIG_ERROR = 32'h8;
  localparam logic [31:0] ACCESS_REFUSED = 32'h1;
  localparam logic [31:0] SWAP_ABANDONED = 32'h2;

  function automatic logic [47:0] request_word(input logic [1:0] opcode, input logic [31:0] address,
                                               input logic [13:0] reserved = '0);
    return {opcode, reserved, address};
  endfunction

  function automatic logic [31:0] line_address(input int channel, input int region, input longint offset,
                                               input int shift);
    longint channel_line;
    channel_line = (longint'(region) << shift) | offset;
    return 32'((channel_line << 2) | longint'(channel));
  endfunction

  function automatic logic [31:0] config_address(input int space, input int index, input bit write,
                                                 input int channel = 0);
    return 32'((int'(write) << 15) | (index << 4) | (space << 2) | channel);
  endfunction

  // Give every media line a content of its own before it is first written, so that a read
  // from the wrong line or channel shows even where the host never wrote.
  function automatic line_t blank_line(input int channel, input logic [29:0] media_line);
    line_t value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = {2'(channel), media_line} ^ (32'h9E37_79B9 * 32'(i + 1));
    end
    return value;
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic line_t config_line(input logic [31:0] value, input bit refused);
    line_t line;
    line = '0;
    line[31:0] = value;
    line[32] = refused;
    return line;
  endfunction

endpackage
