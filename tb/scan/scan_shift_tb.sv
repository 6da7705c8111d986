// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Cycles = `SCAN_CYCLES;

  logic              clock = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  logic [Chains-1:0] stimulus [Cycles];

  `include "scan_dut.svh"

  string  stimulus_file;
  string  trace_file;
  integer trace;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan shift: +stimulus= and +trace= are required");
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan shift: cannot write %s", trace_file);
    end

    // Open the clock gate latches with the clock low
    #20;

    // Apply one stimulus word a cycle and record scan_out before the next edge
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #4 $fwrite(trace, "%b\n", scan_out);
      #1 clock = 1'b0;
      if (cycle % 2000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, Cycles);
      end
    end
    $fclose(trace);
    $display("scan shift: %0d cycles done", Cycles);
    $finish;
  end

endmodule
