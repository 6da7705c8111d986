// Media channel model

`timescale 1ns/1ps

module media_model
  import remap_bench_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         armed,
  input  logic         resetting,
  input  logic         quiet,
  input  logic         dfi_clk,
  input  logic         ca_clk,
  input  logic         cmd_valid,
  input  logic [31:0]  cmd,
  input  logic         wdata_valid,
  input  logic [127:0] wdata,
  output logic         rdata_valid,
  output logic [127:0] rdata
);

  // mN_ca_clk edges with both valids low that must precede a clock stop
  localparam int QUIET_EDGES = 1;

  typedef struct {
    longint      first_edge;
    logic [29:0] line;
    line_t       data;
    longint      behind_write;
  } pending_read_t;

  // stored lines
  line_t memory [bit [29:0]];

  // settings
  real period_ns;
  real latency_ns;
  int  latency_edges;

  // edges and pins
  bit          dfi_level;
  bit          ca_level;
  longint      dfi_edges;
  longint      ca_edges;
  longint      last_read_ca;
  longint      last_write_ca;
  int          cycles_since_edge;
  bit          stopped;
  bit [1:0]    valid_history;
  logic        pin_cmd_valid;
  logic [31:0] pin_cmd;
  logic        pin_wdata_valid;
  logic [127:0] pin_wdata;
  realtime     core_rise_time;

  // write in progress
  longint      write_number;
  bit          writing;
  int          write_beat;
  logic [29:0] write_line;
  line_t       write_buffer;

  // read return
  pending_read_t reads [$];
  bit            reading;
  int            read_beat;
  line_t         read_buffer;

  // figures for the testbench
  bit          trace;
  int          error_count;
  longint      read_count;
  longint      write_count;
  longint      cancel_count;
  longint      return_count;
  int          cancel_at_beat [4];
  longint      command_count;
  realtime     command_time;

  function automatic line_t peek(input logic [29:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return blank_line(CHANNEL, line);
  endfunction

  function automatic bit busy();
    return writing || reading || reads.size() != 0;
  endfunction

  // Change this channel's read latency. Reads already issued keep the latency that they
  // were issued with.
  function automatic void set_latency(input real nanoseconds);
    if (nanoseconds < 20.0 || nanoseconds > 100.0) begin
      $display("media%0d ERROR latency %0.1f ns is outside 20 ns to 100 ns", CHANNEL, nanoseconds);
      error_count++;
      return;
    end
    latency_ns = nanoseconds;
    latency_edges = $rtoi(latency_ns / (2.0 * period_ns));
  endfunction

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= 20) begin
      $display("%0t ps media%0d ERROR %s", $time, CHANNEL, text);
    end
  endtask

  initial begin
    period_ns = 0.8333;
    latency_ns = 100.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("latency_ns=%f", latency_ns));
    error_count = 0;
    trace = $test$plusargs("trace_media");
    if (latency_ns < 20.0 || latency_ns > 100.0) begin
      $display("media%0d ERROR latency %0.1f ns is outside 20 ns to 100 ns", CHANNEL, latency_ns);
      error_count = 1;
    end
    latency_edges = $rtoi(latency_ns / (2.0 * period_ns));
    dfi_level = 0;
    ca_level = 0;
    dfi_edges = 0;
    ca_edges = 0;
    last_read_ca = -100;
    last_write_ca = -100;
    cycles_since_edge = 0;
    stopped = 1;
    valid_history = '0;
    pin_cmd_valid = 0;
    pin_cmd = '0;
    pin_wdata_valid = 0;
    pin_wdata = '0;
    core_rise_time = 0;
    write_number = 0;
    writing = 0;
    write_beat = 0;
    write_line = '0;
    write_buffer = '0;
    reading = 0;
    read_beat = 0;
    read_buffer = '0;
    read_count = 0;
    write_count = 0;
    cancel_count = 0;
    return_count = 0;
    for (int i = 0; i < 4; i++) cancel_at_beat[i] = 0;
    command_count = 0;
    command_time = 0;
    rdata_valid = 0;
    rdata = '0;
  end

  always @(posedge core_clk) core_rise_time = $realtime;

  // Act on media edges half a core cycle after they happen, with the pins sampled half a
  // core cycle before them. The forwarded clocks and the signals that they qualify change
  // on the same clk_core edge, so sampling on the clock event itself would race in a
  // simulation without delays.
  always @(negedge core_clk) begin
    bit dfi_rose;
    bit ca_rose;

    dfi_rose = dfi_clk === 1'b1 && !dfi_level;
    ca_rose = ca_clk === 1'b1 && !ca_level;
    dfi_level = dfi_clk === 1'b1;
    ca_level = ca_clk === 1'b1;

    if (armed && ca_rose && !dfi_rose) begin
      report_error("mN_ca_clk rose without mN_dfi_clk");
    end

    // note a stopped clock
    if (dfi_rose) begin
      cycles_since_edge = 0;
      stopped = 0;
    end else if (!stopped) begin
      cycles_since_edge++;
    end
    if (!stopped && cycles_since_edge >= 4) begin
      stopped = 1;
      if (armed && valid_history[QUIET_EDGES-1:0] != '0) begin
        report_error($sformatf("mN_cmd_valid or mN_wdata_valid high on the last %0d mN_ca_clk edges before the clocks stopped",
                               QUIET_EDGES));
      end
    end

    if (dfi_rose && trace && resetting) begin
      $display("%0t ps media%0d %s edge: cmd_valid %b cmd %h wdata_valid %b", $time, CHANNEL, ca_rose ? "ca " : "dfi",
               pin_cmd_valid, pin_cmd, pin_wdata_valid);
    end

    // Ignore the pins while the checks rest. In test mode the forwarded clocks carry scan_clk and
    // the scrambled registers issue random commands, which must not reach the stored lines.
    if (!armed) begin
      writing = 0;
      reads.delete();
      reading = 0;
      rdata_valid = 0;
      rdata = '0;
    end else if (dfi_rose) begin
      dfi_edges++;
      if (armed && quiet && pin_wdata_valid !== 1'b0) begin
        report_error("mN_wdata_valid high during reset or table initialization");
      end
      take_write_beat();
      if (ca_rose) begin
        ca_edges++;
        valid_history = {valid_history[0], pin_cmd_valid !== 1'b0 || pin_wdata_valid !== 1'b0};
        if (armed && quiet && pin_cmd_valid !== 1'b0) begin
          report_error("mN_cmd_valid high during reset or table initialization");
        end
        if (armed && !quiet && pin_cmd_valid === 1'bx) begin
          report_error("mN_cmd_valid unknown");
        end
        if (pin_cmd_valid === 1'b1) take_command();
      end
      drive_read_data();
    end

    pin_cmd_valid = cmd_valid;
    pin_cmd = cmd;
    pin_wdata_valid = wdata_valid;
    pin_wdata = wdata;
  end

  // write data beats
  task automatic take_write_beat();
    if (writing) begin
      if (pin_wdata_valid === 1'b1) begin
        write_buffer[128*write_beat +: 128] = pin_wdata;
        write_beat++;
        if (write_beat == 4) begin
          memory[write_line] = write_buffer;
          write_count++;
          writing = 0;
          settle_reads();
        end
      end else begin
        cancel_count++;
        cancel_at_beat[write_beat]++;
        $display("%0t ps media%0d write to line %h cancelled at beat %0d", $time, CHANNEL,
                 write_line, write_beat);
        if (!resetting) begin
          report_error("write cancelled outside reset");
        end
        writing = 0;
        settle_reads();
      end
    end else if (armed && pin_wdata_valid === 1'b1) begin
      report_error("mN_wdata_valid high with no write command");
    end
  endtask

  // commands
  task automatic take_command();
    logic [1:0] op;
    logic [29:0] line;

    op = pin_cmd[31:30];
    line = pin_cmd[29:0];
    command_count++;
    command_time = core_rise_time;

    case (op)
      2'b00: begin
        if (ca_edges - last_read_ca < 2) begin
          report_error($sformatf("reads %0d mN_ca_clk cycle apart", ca_edges - last_read_ca));
        end
        last_read_ca = ca_edges;
        read_count++;

        // A read returns the line as its command found it, including a write whose command
        // came earlier and whose beats are still arriving.
        reads.push_back('{first_edge: dfi_edges + latency_edges, line: line, data: peek(line),
                          behind_write: writing && write_line == line ? write_number : -1});
      end
      2'b01: begin
        if (ca_edges - last_write_ca < 2) begin
          report_error($sformatf("writes %0d mN_ca_clk cycle apart", ca_edges - last_write_ca));
        end
        last_write_ca = ca_edges;

        // Start a fresh count of four beats, dropping any unfinished write.
        if (writing) begin
          cancel_count++;
          cancel_at_beat[write_beat]++;
          writing = 0;
          settle_reads();
        end
        write_number++;
        writing = 1;
        write_beat = 0;
        write_line = line;
        write_buffer = '0;
      end
      default: begin
        report_error($sformatf("media operation %b", op));
      end
    endcase
  endtask

  // give reads waiting on the write that just ended their data
  function automatic void settle_reads();
    foreach (reads[i]) begin
      if (reads[i].behind_write == write_number) begin
        reads[i].data = peek(reads[i].line);
        reads[i].behind_write = -1;
      end
    end
  endfunction

  // Read data goes out exactly at its latency and is never queued behind an earlier read,
  // so reads issued too close together show as a collision.
  task automatic drive_read_data();
    longint next_edge;
    bit due;

    next_edge = dfi_edges + 1;
    due = reads.size() != 0 && reads[0].first_edge <= next_edge;

    if (reading) begin
      if (due) begin
        report_error($sformatf("read data of line %h collides with the previous read", reads[0].line));
        void'(reads.pop_front());
      end
      rdata_valid = 1;
      rdata = read_buffer[128*read_beat +: 128];
      read_beat++;
      if (read_beat == 4) begin
        reading = 0;
        return_count++;
      end
    end else if (due) begin
      read_buffer = reads[0].data;
      void'(reads.pop_front());
      reading = 1;
      rdata_valid = 1;
      rdata = read_buffer[127:0];
      read_beat = 1;
    end else begin
      rdata_valid = 0;
      rdata = '0;
    end
  endtask

endmodule
