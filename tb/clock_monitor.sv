// Media clock phase monitor

`timescale 1ns/1ps

module clock_monitor (
  input logic       core_clk,
  input logic       armed,
  input logic       rst_n,
  input logic [3:0] dfi_clk,
  input logic [3:0] ca_clk
);

  int      error_count;
  realtime core_rise_time;
  longint  cycle;
  logic    rst_sampled;

  // reset timing, in core cycles
  longint  low_cycle;
  longint  high_cycle;
  bit      in_reset;
  longint  last_rise_cycle;
  longint  first_rise_cycle;
  bit      seen_stop;
  bit      seen_restart;
  bit      armed_at_low;
  bit      waiting_restart;
  int      reset_count;
  int      stop_delay;
  int      restart_lead;
  longint  last_high_cycle;
  int      stop_edge;
  int      low_phase;
  int      latest_stop_edge [4];

  // start of judging
  bit      settled;
  bit      reset_seen;
  bit      armed_before;
  bit      judging;

  // steady-state spacing
  longint  last_dfi_rise;
  longint  last_ca_rise;
  bit      dfi_level;
  bit      ca_level;

  // divider phase after each reset, channel by channel
  bit [3:0] phase_dfi_level;
  bit [3:0] phase_ca_level;
  int       low_edges;
  bit       restarting;
  longint   release_cycle;
  longint   first_restart;
  longint   restart_dfi [4];
  longint   restart_ca [4];
  int       dfi_lead;
  int       ca_lead;
  int       first_dfi_lead;
  int       phase_checks;

  // high phase lengths, channel by channel, -1 while a phase began unseen
  int       dfi_high [4];
  int       ca_high [4];

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= 20) begin
      $display("%0t ps clocks ERROR %s", $time, text);
    end
  endtask

  initial begin
    error_count = 0;
    core_rise_time = 0;
    cycle = 0;
    rst_sampled = 1'b1;
    low_cycle = 0;
    high_cycle = 0;
    in_reset = 0;
    last_rise_cycle = 0;
    first_rise_cycle = 0;
    seen_stop = 0;
    seen_restart = 0;
    armed_at_low = 0;
    waiting_restart = 0;
    reset_count = 0;
    stop_delay = 0;
    restart_lead = 0;
    last_high_cycle = 0;
    stop_edge = 0;
    low_phase = -1;
    settled = 0;
    reset_seen = 0;
    armed_before = 0;
    judging = 0;
    last_dfi_rise = -1;
    last_ca_rise = -1;
    dfi_level = 0;
    ca_level = 0;
    phase_dfi_level = '0;
    phase_ca_level = '0;
    low_edges = 0;
    restarting = 0;
    release_cycle = 0;
    first_restart = -1;
    for (int n = 0; n < 4; n++) begin
      restart_dfi[n] = -1;
      restart_ca[n] = -1;
    end
    dfi_lead = 0;
    ca_lead = 0;
    first_dfi_lead = -1;
    phase_checks = 0;
    for (int n = 0; n < 4; n++) begin
      latest_stop_edge[n] = -1;
      dfi_high[n] = -1;
      ca_high[n] = -1;
    end
  end

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    cycle++;
    rst_sampled = rst_n;
  end

  // check that divided clocks rise only on clk_core rising edges
  for (genvar n = 0; n < 4; n++) begin : g_edge
    always @(posedge dfi_clk[n]) begin
      if (judging && $realtime != core_rise_time) begin
        report_error($sformatf("m%0d_dfi_clk rose away from a clk_core rising edge", n));
      end
    end
    always @(posedge ca_clk[n]) begin
      if (judging && $realtime != core_rise_time) begin
        report_error($sformatf("m%0d_ca_clk rose away from a clk_core rising edge", n));
      end
    end
  end

  always @(negedge core_clk) begin
    bit dfi_rose;
    bit ca_rose;

    dfi_rose = dfi_clk[0] === 1'b1 && !dfi_level;
    ca_rose = ca_clk[0] === 1'b1 && !ca_level;
    dfi_level = dfi_clk[0] === 1'b1;
    ca_level = ca_clk[0] === 1'b1;

    // Start over whenever the checks rest, as in test mode
    if (armed_before && !armed) begin
      settled = 0;
      reset_seen = 0;
      in_reset = 0;
      waiting_restart = 0;
    end
    armed_before = armed;

    // Judge nothing before a reset has acted. From a random power-up state, or after test mode,
    // the dividers run from whatever their registers hold until the reset stops them, so judging
    // starts on the first rise of the restart that follows rst_n sampled high.
    if (!settled) begin
      if (rst_sampled === 1'b0) begin
        reset_seen = 1;
      end else if (rst_sampled === 1'b1 && reset_seen && dfi_rose) begin
        settled = 1;
        first_rise_cycle = cycle;
        last_dfi_rise = cycle;
        last_ca_rise = ca_rose ? cycle : -1;
      end
    end else begin
      judge_edges(dfi_rose, ca_rose);
    end
    judging = armed && settled;
    judge_widths();
  end

  // Check every high phase of every channel: one clk_core cycle for mN_dfi_clk, two for
  // mN_ca_clk, also where the clocks stop in reset
  task automatic judge_widths();
    for (int n = 0; n < 4; n++) begin
      if (!judging) begin
        dfi_high[n] = -1;
        ca_high[n] = -1;
      end else begin
        if (dfi_clk[n] === 1'b1) begin
          if (dfi_high[n] >= 0) dfi_high[n]++;
        end else begin
          if (dfi_high[n] > 0 && dfi_high[n] != 1) begin
            report_error($sformatf("m%0d_dfi_clk high phase of %0d clk_core cycles, not 1", n, dfi_high[n]));
          end
          dfi_high[n] = 0;
        end
        if (ca_clk[n] === 1'b1) begin
          if (ca_high[n] >= 0) ca_high[n]++;
        end else begin
          if (ca_high[n] > 0 && ca_high[n] != 2) begin
            report_error($sformatf("m%0d_ca_clk high phase of %0d clk_core cycles, not 2", n, ca_high[n]));
          end
          ca_high[n] = 0;
        end
      end
    end
  endtask

  // Check the rates, the phases and the stop and restart around each reset
  task automatic judge_edges(input bit dfi_rose, input bit ca_rose);
    // compare the four channels
    if (armed && (dfi_clk !== {4{dfi_clk[0]}} || ca_clk !== {4{ca_clk[0]}})) begin
      report_error($sformatf("media clocks differ between channels (dfi %b, ca %b)", dfi_clk, ca_clk));
    end

    if (armed && ca_rose && !dfi_rose) begin
      report_error("mN_ca_clk rose on no mN_dfi_clk rising edge");
    end

    // check the running rates
    if (dfi_rose) begin
      if (armed && last_dfi_rise >= 0 && cycle - last_dfi_rise != 2 && !(seen_stop && !seen_restart)) begin
        report_error($sformatf("mN_dfi_clk rose %0d clk_core cycles after its last rise", cycle - last_dfi_rise));
      end
      last_dfi_rise = cycle;
    end
    if (ca_rose) begin
      if (armed && last_ca_rise >= 0 && cycle - last_ca_rise != 4 && !(seen_stop && !seen_restart)) begin
        report_error($sformatf("mN_ca_clk rose %0d clk_core cycles after its last rise", cycle - last_ca_rise));
      end
      last_ca_rise = cycle;
    end

    // follow the stop and restart around each reset
    if (rst_sampled === 1'b0 && !in_reset) begin
      in_reset = 1;
      armed_at_low = armed;
      low_cycle = cycle;
      seen_stop = 0;
      seen_restart = 0;
      last_rise_cycle = last_dfi_rise;
      last_high_cycle = cycle;
      low_phase = last_ca_rise >= 0 ? int'((cycle - last_ca_rise) % 4) : -1;
    end
    if (in_reset) begin
      if (!seen_stop) begin
        if (dfi_rose) begin
          last_rise_cycle = cycle;
        end else if (cycle - last_dfi_rise >= 4) begin
          seen_stop = 1;
          stop_delay = int'(last_rise_cycle - low_cycle);
          if (armed && (dfi_clk !== 4'b0 || ca_clk !== 4'b0)) begin
            report_error("media clocks stopped high");
          end
        end
      end else if (!seen_restart && dfi_rose) begin
        seen_restart = 1;
        first_rise_cycle = cycle;
        last_ca_rise = ca_rose ? cycle : -1;
      end
      if (seen_stop && !seen_restart && armed && (dfi_clk !== 4'b0 || ca_clk !== 4'b0)) begin
        report_error("media clocks not low while stopped");
      end
      if (!seen_stop && (dfi_clk !== 4'b0 || ca_clk !== 4'b0)) begin
        last_high_cycle = cycle;
      end
    end
    if (rst_sampled === 1'b1 && in_reset) begin
      in_reset = 0;
      high_cycle = cycle;

      // count the edge that leaves every media clock low, from the one that sampled rst_n low
      stop_edge = int'(last_high_cycle + 1 - low_cycle);
      if (low_phase >= 0 && stop_edge > latest_stop_edge[low_phase]) begin
        latest_stop_edge[low_phase] = stop_edge;
      end
      reset_count++;
      waiting_restart = !seen_restart;
      if (seen_restart) check_reset();
    end else if (waiting_restart && dfi_rose) begin
      waiting_restart = 0;
      seen_restart = 1;
      first_rise_cycle = cycle;
      last_ca_rise = ca_rose ? cycle : -1;
      check_reset();
    end else if (waiting_restart && cycle - high_cycle > 400) begin
      waiting_restart = 0;
      check_reset();
    end
  endtask

  // Follow the restart of every channel after each reset of 32 cycles or more
  // The reset stops all dividers, so the first rises after rst_n is sampled high are the
  // restart, whatever the dividers held before (power-up, test mode). This needs no armed
  // window and judges the power-up reset too.
  always @(negedge core_clk) begin
    bit [3:0] dfi_rose;
    bit [3:0] ca_rose;
    bit complete;

    for (int n = 0; n < 4; n++) begin
      dfi_rose[n] = dfi_clk[n] === 1'b1 && !phase_dfi_level[n];
      ca_rose[n] = ca_clk[n] === 1'b1 && !phase_ca_level[n];
      phase_dfi_level[n] = dfi_clk[n] === 1'b1;
      phase_ca_level[n] = ca_clk[n] === 1'b1;
    end

    if (rst_sampled !== 1'b1) begin
      low_edges++;
      restarting = 0;
    end else begin
      if (low_edges >= 32) begin
        restarting = 1;
        release_cycle = cycle;
        first_restart = -1;
        for (int n = 0; n < 4; n++) begin
          restart_dfi[n] = -1;
          restart_ca[n] = -1;
        end
      end
      low_edges = 0;
    end

    // Judge once all four have restarted, or 8 cycles after the first did (400 if none does)
    if (restarting) begin
      complete = 1;
      for (int n = 0; n < 4; n++) begin
        if (dfi_rose[n] && restart_dfi[n] < 0) restart_dfi[n] = cycle;
        if (ca_rose[n] && restart_ca[n] < 0) restart_ca[n] = cycle;
        if (restart_dfi[n] < 0 || restart_ca[n] < 0) begin
          complete = 0;
        end else if (first_restart < 0) begin
          first_restart = cycle;
        end
      end
      if (complete) begin
        restarting = 0;
        check_phase();
      end else if ((first_restart >= 0 && cycle - first_restart >= 8) || cycle - release_cycle > 400) begin
        restarting = 0;
        for (int n = 0; n < 4; n++) begin
          if (restart_dfi[n] < 0 || restart_ca[n] < 0) begin
            report_error($sformatf("divider phase after reset: m%0d_dfi_clk or m%0d_ca_clk did not restart", n, n));
          end
        end
      end
    end
  end

  // Compare the restart of the four channels. All dividers leave reset on the same clk_core
  // edge, and each forwarded clock gives its first rise one period of its own after the
  // restart, so mN_ca_clk first rises one mN_dfi_clk period after mN_dfi_clk. The restart
  // keeps its distance from the rise of rst_n from one reset to the next.
  task automatic check_phase();
    phase_checks++;
    dfi_lead = int'(restart_dfi[0] - release_cycle);
    ca_lead = int'(restart_ca[0] - release_cycle);
    for (int n = 1; n < 4; n++) begin
      if (restart_dfi[n] != restart_dfi[0] || restart_ca[n] != restart_ca[0]) begin
        report_error($sformatf("divider phase after reset: m%0d_dfi_clk and m%0d_ca_clk first rose %0d and %0d cycles after rst_n rose, m0 %0d and %0d",
                               n, n, restart_dfi[n] - release_cycle, restart_ca[n] - release_cycle, dfi_lead, ca_lead));
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (restart_ca[n] - restart_dfi[n] != 2) begin
        report_error($sformatf("divider phase after reset: m%0d_ca_clk first rose %0d cycles after m%0d_dfi_clk, not 2",
                               n, restart_ca[n] - restart_dfi[n], n));
      end
    end
    if (first_dfi_lead < 0) begin
      first_dfi_lead = dfi_lead;
    end else if (dfi_lead != first_dfi_lead) begin
      report_error($sformatf("divider phase after reset: mN_dfi_clk first rose %0d cycles after rst_n rose, %0d after the first reset",
                             dfi_lead, first_dfi_lead));
    end
  endtask

  // Judge one reset once the clocks have restarted. The reset pipeline is not visible at the
  // ports, so the stop must come at least 7 cycles after rst_n is sampled low (one register
  // stage, then 8 cycles of running clocks) and before rst_n rises, since a reset lasts at
  // least 32 cycles. The restart is checked against the end of table initialization by the
  // testbench.
  task automatic check_reset();
    restart_lead = seen_restart ? int'(high_cycle - first_rise_cycle) : 0;
    if (!armed_at_low) return;
    if (high_cycle - low_cycle < 32) return;
    if (!seen_stop) begin
      report_error("media clocks did not stop during reset");
    end else if (stop_delay < 7) begin
      report_error($sformatf("media clocks stopped %0d cycles after rst_n fell", stop_delay));
    end
    if (!seen_restart) begin
      report_error("media clocks did not restart after reset");
    end
  endtask

endmodule
