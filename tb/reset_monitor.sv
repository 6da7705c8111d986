// Host port reset behaviour monitor

`timescale 1ns/1ps

module reset_monitor (
  input  logic clk,
  input  logic armed,
  input  logic rst_n,
  input  logic host_req_ready,
  input  logic host_wdata_ready,
  input  logic host_rdata_valid,
  output logic resetting,
  output logic quiet
);

  logic   rst_sampled;
  bit     released;
  bit     ready_risen;
  bit     wdata_ready_risen;
  longint since_low;
  longint since_high;
  int     error_count;
  int     init_cycles;
  longint ready_cycle;
  longint cycle;
  int     reset_count;

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= 20) begin
      $display("%0t ps reset ERROR %s", $time, text);
    end
  endtask

  initial begin
    rst_sampled = 1'b0;
    released = 0;
    ready_risen = 0;
    wdata_ready_risen = 0;
    // The power-up reset counts its first low edge as edge 0, as every later reset does. From
    // 0 it was one edge ahead there, and a random power-up state that the reset pipeline clears
    // at its fifth edge failed the check at four.
    since_low = -1;
    since_high = 0;
    error_count = 0;
    init_cycles = 0;
    ready_cycle = 0;
    cycle = 0;
    reset_count = 0;
    resetting = 1'b1;
    quiet = 1'b0;
  end

  // count edges from the one that samples rst_n low or high
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      since_low = rst_sampled === 1'b0 ? since_low + 1 : 0;
      released = 0;
      ready_risen = 0;
      wdata_ready_risen = 0;
    end else if (rst_sampled === 1'b0) begin
      since_high = 0;
      released = 1;
      reset_count++;
    end else begin
      since_high++;
    end
    rst_sampled = rst_n;
  end

  // check the outputs as the last rising edge left them
  always @(negedge clk) begin
    if (rst_sampled === 1'b0) begin
      if (armed && since_low >= 4 && (host_req_ready !== 1'b0 || host_wdata_ready !== 1'b0)) begin
        report_error($sformatf("host ready high %0d edges into reset", since_low));
      end
      if (armed && since_low >= 4 && host_rdata_valid !== 1'b0) begin
        report_error($sformatf("host_rdata_valid high %0d edges into reset", since_low));
      end
    end else if (released && !ready_risen) begin
      if (armed && since_high < 256 && (host_req_ready !== 1'b0 || host_wdata_ready !== 1'b0)) begin
        report_error($sformatf("host ready high %0d cycles after reset, during table initialization", since_high));
      end
      if (armed && host_rdata_valid !== 1'b0) begin
        report_error($sformatf("host_rdata_valid high %0d cycles after reset, before host_req_ready", since_high));
      end
      if (host_req_ready === 1'b1) begin
        ready_risen = 1;
        init_cycles = int'(since_high);
        ready_cycle = cycle;
      end
    end

    if (released && host_wdata_ready === 1'b1) begin
      wdata_ready_risen = 1;
    end
    if (armed && released && since_high == 300) begin
      if (!ready_risen) begin
        report_error("host_req_ready still low 300 cycles after reset");
      end
      if (!wdata_ready_risen) begin
        report_error("host_wdata_ready still low 300 cycles after reset");
      end
    end

    resetting = rst_sampled !== 1'b1 || (released && !ready_risen);
    quiet = resetting && (rst_sampled === 1'b1 || since_low >= 16);
  end

endmodule
