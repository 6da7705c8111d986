// Four-state check after reset

`timescale 1ns / 1ps

module four_state_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  integer cycle = 0;
  integer unknown = 0;
  integer known_from = -1;

  wire host_req_ready;
  wire host_wdata_ready;
  wire host_rdata_valid;
  wire [255:0] host_rdata;
  wire [5:0] host_rdata_tag;
  wire host_rdata_last;
  wire [19:0] scan_out;
  wire [3:0] dfi_clk;
  wire [3:0] ca_clk;
  wire [3:0] cmd_valid;
  wire [31:0] cmd [4];
  wire [3:0] wdata_valid;
  wire [127:0] wdata [4];

  always #0.41665 clk_core = !clk_core;

  remap_engine dut (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .scan_clk (scan_clk),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (20'd0),
    .scan_out (scan_out),
    .host_req_valid (1'b0),
    .host_req_ready (host_req_ready),
    .host_req (48'd0),
    .host_req_tag (6'd0),
    .host_wdata_valid (1'b0),
    .host_wdata_ready (host_wdata_ready),
    .host_wdata (256'd0),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_ready (1'b1),
    .host_rdata (host_rdata),
    .host_rdata_tag (host_rdata_tag),
    .host_rdata_last (host_rdata_last),
    .m0_dfi_clk (dfi_clk[0]),
    .m0_ca_clk (ca_clk[0]),
    .m0_cmd_valid (cmd_valid[0]),
    .m0_cmd (cmd[0]),
    .m0_wdata_valid (wdata_valid[0]),
    .m0_wdata (wdata[0]),
    .m0_rdata_valid (1'b0),
    .m0_rdata (128'd0),
    .m1_dfi_clk (dfi_clk[1]),
    .m1_ca_clk (ca_clk[1]),
    .m1_cmd_valid (cmd_valid[1]),
    .m1_cmd (cmd[1]),
    .m1_wdata_valid (wdata_valid[1]),
    .m1_wdata (wdata[1]),
    .m1_rdata_valid (1'b0),
    .m1_rdata (128'd0),
    .m2_dfi_clk (dfi_clk[2]),
    .m2_ca_clk (ca_clk[2]),
    .m2_cmd_valid (cmd_valid[2]),
    .m2_cmd (cmd[2]),
    .m2_wdata_valid (wdata_valid[2]),
    .m2_wdata (wdata[2]),
    .m2_rdata_valid (1'b0),
    .m2_rdata (128'd0),
    .m3_dfi_clk (dfi_clk[3]),
    .m3_ca_clk (ca_clk[3]),
    .m3_cmd_valid (cmd_valid[3]),
    .m3_cmd (cmd[3]),
    .m3_wdata_valid (wdata_valid[3]),
    .m3_wdata (wdata[3]),
    .m3_rdata_valid (1'b0),
    .m3_rdata (128'd0)
  );

  // Collect the control outputs
  wire [22:0] control = {host_req_ready, host_wdata_ready, host_rdata_valid,
                         cmd_valid, wdata_valid, dfi_clk, ca_clk, scan_out[3:0]};
  wire [18:0] unsampled = {host_req_ready, host_wdata_ready, host_rdata_valid,
                           dfi_clk, ca_clk, scan_out[3:0]};
  integer released = -1;

  // Count unknown control outputs from the release of reset. The host outputs
  // and the media clocks must be known on every edge. A media valid must be known
  // on every edge of its own clock, where the media samples it, and on every
  // clk_core edge from 16 cycles after the release, once the partitions have
  // left reset.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_n && released < 0) released = cycle;
    if (^control !== 1'bx && known_from < 0) known_from = cycle;
    if (^control === 1'bx) known_from = -1;
    if (rst_n && (^unsampled === 1'bx || (cycle >= released + 16 && ^control === 1'bx))) begin
      unknown = unknown + 1;
      if (unknown <= 5) $display("cycle %0d: control outputs %b", cycle, control);
    end
  end

  // Check the media valids where the media samples them
  genvar channel;
  for (channel = 0; channel < 4; channel++) begin : gen_media
    always @(posedge ca_clk[channel]) begin
      if (rst_n && cmd_valid[channel] === 1'bx) begin
        unknown = unknown + 1;
        $display("cycle %0d: m%0d_cmd_valid unknown on an m%0d_ca_clk edge", cycle, channel, channel);
      end
    end
    always @(posedge dfi_clk[channel]) begin
      if (rst_n && wdata_valid[channel] === 1'bx) begin
        unknown = unknown + 1;
        $display("cycle %0d: m%0d_wdata_valid unknown on an m%0d_dfi_clk edge", cycle, channel, channel);
      end
    end
  end

  // Hold reset, release it, run through initialization
  initial begin
    $display("four-state: reset for 40 cycles");
    repeat (40) @(negedge clk_core);
    rst_n = 1'b1;
    $display("four-state: reset released at cycle %0d", cycle);
    repeat (400) @(negedge clk_core);
    $display("four-state: ready %b, write ready %b at cycle %0d", host_req_ready, host_wdata_ready, cycle);
    $display("four-state: control outputs known from cycle %0d", known_from);
    if (unknown != 0 || host_req_ready !== 1'b1) begin
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
