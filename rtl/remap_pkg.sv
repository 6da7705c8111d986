// Remap engine constants

package remap_pkg;

  // queue entries per channel, chosen from trial synthesis
  localparam int QUEUE_DEPTH = 12;
  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH);

  // host opcodes
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_CONFIG = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

  // partition request operations
  localparam logic [1:0] REQ_READ = 2'b00;
  localparam logic [1:0] REQ_WRITE = 2'b01;
  localparam logic [1:0] REQ_CONFIG_READ = 2'b10;
  localparam logic [1:0] REQ_CONFIG_WRITE = 2'b11;

  // configuration spaces
  localparam logic [1:0] SPACE_GLOBAL = 2'd0;
  localparam logic [1:0] SPACE_STATUS = 2'd1;
  localparam logic [1:0] SPACE_TABLE = 2'd2;
  localparam logic [1:0] SPACE_COUNTER = 2'd3;

  // media command operations
  localparam logic [1:0] MEDIA_READ = 2'b00;
  localparam logic [1:0] MEDIA_WRITE = 2'b01;

  // region split limits
  localparam int SHIFT_MIN = 4;
  localparam int SHIFT_MAX = 19;
  localparam int CHUNK_LINES = 16;

endpackage
