// Write data storage of the media request queue

module entry_store
  import remap_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic [255:0]             wr_data,
  input  logic [QUEUE_DEPTH-1:0]   load_beat0,
  input  logic [QUEUE_DEPTH-1:0]   load_beat1,

  input  logic [ENTRY_BITS-1:0]    value_entry,
  output logic [31:0]              entry_value,

  input  logic [4*QUEUE_DEPTH-1:0] quarter_select,
  output logic [127:0]             entry_quarter
);

  localparam int QD = QUEUE_DEPTH;

  logic [255:0] beat0 [QD];
  logic [255:0] beat1 [QD];

  // Load each half line through its own clock gate, so the flip-flops
  // take wr_data without a hold multiplexer
  for (genvar e = 0; e < QD; e++) begin : gen_entry
    logic         beat0_clk;
    logic         beat1_clk;
    logic [255:0] beat0_q;
    logic [255:0] beat1_q;

    clock_gate u_beat0_gate (
      .clk         (clk),
      .enable      (load_beat0[e]),
      .test_enable (scan_en),
      .gated_clk   (beat0_clk)
    );

    clock_gate u_beat1_gate (
      .clk         (clk),
      .enable      (load_beat1[e]),
      .test_enable (scan_en),
      .gated_clk   (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_q <= wr_data;
    end

    always_ff @(posedge beat1_clk) begin
      beat1_q <= wr_data;
    end

    assign beat0[e] = beat0_q;
    assign beat1[e] = beat1_q;
  end

  // Configuration write value
  assign entry_value = beat0[value_entry][31:0];

  // Select the outgoing quarter line with a one-hot AND-OR
  always_comb begin
    entry_quarter = '0;
    for (int e = 0; e < QD; e++) begin
      entry_quarter = entry_quarter | ({128{quarter_select[4*e]}} & beat0[e][127:0]);
      entry_quarter = entry_quarter | ({128{quarter_select[4*e+1]}} & beat0[e][255:128]);
      entry_quarter = entry_quarter | ({128{quarter_select[4*e+2]}} & beat1[e][127:0]);
      entry_quarter = entry_quarter | ({128{quarter_select[4*e+3]}} & beat1[e][255:128]);
    end
  end

endmodule
