// Kit cell models for Verilator

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

// The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA || SE;
  end

  assign GCLK = CLK && open_q;
endmodule
