// Media command, write data and read data registers

module media_port
  import remap_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_dfi,
  input  logic         clk_ca,
  input  logic         reset,
  input  logic         after_dfi_edge,

  input  logic         command_load,
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [29:0]  command_line,

  input  logic [127:0] entry_quarter,
  input  logic [255:0] copy_data,
  input  logic         copy_select_low,
  input  logic         copy_select_high,
  input  logic         select_valid,

  input  logic         read_expected,
  output logic         beat_take,
  output logic         beat_index,
  output logic [255:0] beat_data,

  output logic         media_cmd_valid,
  output logic [31:0]  media_cmd,
  output logic         media_wdata_valid,
  output logic [127:0] media_wdata,
  input  logic         media_rdata_valid,
  input  logic [127:0] media_rdata
);

  logic         command_stage_valid;
  logic [31:0]  command_stage;
  logic         wdata_stage_valid;
  logic [127:0] wdata_stage;
  logic         rdata_in_valid;
  logic [127:0] rdata_in;
  logic         quarter_valid;
  logic [127:0] quarter;
  logic         quarter_take;
  logic [1:0]   quarter_count;
  logic [127:0] beat_low;

  // Load the command stage one cycle ahead of each clk_ca edge
  always_ff @(posedge clk_core) begin
    if (reset) begin
      command_stage_valid <= 1'b0;
    end else if (command_load) begin
      command_stage_valid <= command_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (command_load) begin
      command_stage <= {(command_write ? MEDIA_WRITE : MEDIA_READ), command_line};
    end
  end

  always_ff @(posedge clk_ca) begin
    if (reset) begin
      media_cmd_valid <= 1'b0;
    end else begin
      media_cmd_valid <= command_stage_valid;
    end
  end

  always_ff @(posedge clk_ca) begin
    media_cmd <= command_stage;
  end

  // Load the write data stage one cycle ahead of each clk_dfi edge
  always_ff @(posedge clk_core) begin
    if (reset) begin
      wdata_stage_valid <= 1'b0;
    end else if (after_dfi_edge) begin
      wdata_stage_valid <= select_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (after_dfi_edge) begin
      wdata_stage <= entry_quarter
        | ({128{copy_select_low}} & copy_data[127:0])
        | ({128{copy_select_high}} & copy_data[255:128]);
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      media_wdata_valid <= 1'b0;
    end else begin
      media_wdata_valid <= wdata_stage_valid;
    end
  end

  always_ff @(posedge clk_dfi) begin
    media_wdata <= wdata_stage;
  end

  // Register read data on clk_dfi
  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      rdata_in_valid <= 1'b0;
    end else begin
      rdata_in_valid <= media_rdata_valid;
    end
  end

  always_ff @(posedge clk_dfi) begin
    rdata_in <= media_rdata;
  end

  // Capture it on clk_core in the cycle after each clk_dfi edge. Data
  // that no issued read expects (left over from before a reset) is dropped.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      quarter_valid <= 1'b0;
    end else if (after_dfi_edge) begin
      quarter_valid <= rdata_in_valid && read_expected;
    end
  end

  always_ff @(posedge clk_core) begin
    if (after_dfi_edge) begin
      quarter <= rdata_in;
    end
  end

  // Pair quarters into beats, each taken in the last cycle it is held
  assign quarter_take = quarter_valid && after_dfi_edge;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      quarter_count <= '0;
    end else if (quarter_take) begin
      quarter_count <= quarter_count + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (quarter_take && !quarter_count[0]) begin
      beat_low <= quarter;
    end
  end

  assign beat_take = quarter_take && quarter_count[0];
  assign beat_index = quarter_count[1];
  assign beat_data = {quarter, beat_low};

endmodule
