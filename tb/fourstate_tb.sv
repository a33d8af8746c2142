`timescale 1ns/1ps

// Four-state reset run of the top level with unknown control outputs counted after every reset.
module fourstate_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real NOC_PERIOD = 1.25;
  localparam real CORE_START = 0.25;
  localparam real NOC_START = 0.1;
  localparam int CLEAR_CYCLES = 64;
  localparam int RESET_LATENCY = 8;    // synchronizer, tile reset flops and margin, in core cycles
  localparam int READY_LIMIT = 400;    // core cycles from a release to in_ready
  localparam int COMPUTE_CYCLES = 700;   // traffic before a reset that hits the stripe's products
  localparam int DRAIN_CYCLES = 1800;    // traffic before a reset that hits its output
  localparam int FINAL_CYCLES = 3000;
  localparam int LINES = 4096;
  localparam int CONTROLS = 18;
  localparam int REPORT_LIMIT = 20;
  localparam int CLOSE_EDGES = 3;        // noc_clk edges from a reset assertion to closed ports
  localparam logic [7:0] STIM_BEAT = 8'h00;
  localparam logic [7:0] STIM_FIRST = 8'h07;
  localparam logic [7:0] STIM_END = 8'hff;

  // PORTS
  logic         core_clk = 1'b0;
  logic         noc_clk = 1'b0;
  logic         core_rst_n;            // unknown until the first assertion
  logic         noc_rst_n;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;
  logic         out_ready = 1'b1;
  wire          in_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire  [10:0]  scan_out;

  sce_top dut (
    .core_clk   (core_clk),
    .noc_clk    (noc_clk),
    .core_rst_n (core_rst_n),
    .noc_rst_n  (noc_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (11'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(NOC_START);
    forever begin
      noc_clk = 1'b1;
      #(NOC_PERIOD / 2.0);
      noc_clk = 1'b0;
      #(NOC_PERIOD / 2.0);
    end
  end

  // WATCHED CONTROLS
  wire  [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  assign control[0] = in_ready;
  assign control[1] = out_valid;
  assign control[2] = dut.u_tile0.act_credit;
  assign control[3] = dut.u_tile0.wgt_credit;
  assign control[4] = dut.u_tile0.drn_valid;
  assign control[5] = dut.u_tile0.sts_idle;
  assign control[6] = dut.u_tile1.act_credit;
  assign control[7] = dut.u_tile1.wgt_credit;
  assign control[8] = dut.u_tile1.drn_valid;
  assign control[9] = dut.u_tile1.sts_idle;
  assign control[10] = dut.u_tile2.act_credit;
  assign control[11] = dut.u_tile2.wgt_credit;
  assign control[12] = dut.u_tile2.drn_valid;
  assign control[13] = dut.u_tile2.sts_idle;
  assign control[14] = dut.u_tile3.act_credit;
  assign control[15] = dut.u_tile3.wgt_credit;
  assign control[16] = dut.u_tile3.drn_valid;
  assign control[17] = dut.u_tile3.sts_idle;

  initial begin
    control_name[0] = "in_ready";
    control_name[1] = "out_valid";
    for (int t = 0; t < 4; t++) begin
      control_name[2 + 4 * t] = $sformatf("u_tile%0d.act_credit", t);
      control_name[3 + 4 * t] = $sformatf("u_tile%0d.wgt_credit", t);
      control_name[4 + 4 * t] = $sformatf("u_tile%0d.drn_valid", t);
      control_name[5 + 4 * t] = $sformatf("u_tile%0d.sts_idle", t);
    end
  end

  // STATE
  logic [135:0] stimulus [LINES];
  int           stim_lines = 0;
  int           line = 0;
  bit           feeding = 1'b0;
  bit           asserted = 1'b0;       // a reset has been applied at least once
  realtime      check_from = 1.0e9;    // no X check before the first release
  string        phase = "power-up";
  int           unknown_total = 0;
  int           unknown_phase = 0;
  int           in_reset_total = 0;
  int           errors = 0;
  int           beats_in = 0;
  int           beats_out = 0;
  int           checked_samples = 0;
  int           edges_in_reset = 0;

  // INPUT BEATS
  // Only beat lines of the case are replayed, from its first line after every reset.
  always @(posedge noc_clk) begin
    if (in_valid && in_ready) begin
      line = line + 1;
      beats_in = beats_in + 1;
    end
    while (line < stim_lines && stimulus[line][135:128] != STIM_BEAT && stimulus[line][135:128] != STIM_FIRST) begin
      line = line + 1;
    end
    in_valid <= feeding && line < stim_lines;
    in_data <= stimulus[line][127:0];
    in_first <= stimulus[line][135:128] == STIM_FIRST;
  end

  always @(posedge noc_clk) begin
    if (core_rst_n !== 1'b1 || noc_rst_n !== 1'b1) begin
      if (edges_in_reset < CLOSE_EDGES) begin
        edges_in_reset = edges_in_reset + 1;
      end
    end else begin
      edges_in_reset = 0;
    end
  end

  always @(posedge noc_clk) begin
    if (out_valid === 1'b1 && out_ready) begin
      beats_out = beats_out + 1;
    end
  end

  // CHECKS
  task automatic check_controls();
    if (!asserted) begin
      return;
    end
    // The ports may take up to three noc_clk edges to close
    if (core_rst_n !== 1'b1 || noc_rst_n !== 1'b1) begin
      if (edges_in_reset >= CLOSE_EDGES && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        in_reset_total = in_reset_total + 1;
        if (in_reset_total <= REPORT_LIMIT) begin
          $display("FOURSTATE ERROR %0.3f ns %s: in_ready=%b out_valid=%b %0d noc_clk edges into a reset",
                   $realtime, phase, in_ready, out_valid, CLOSE_EDGES);
        end
      end
      return;
    end
    if ($realtime < check_from) begin
      return;
    end
    checked_samples = checked_samples + 1;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        unknown_total = unknown_total + 1;
        unknown_phase = unknown_phase + 1;
        if (unknown_total <= REPORT_LIMIT) begin
          $display("FOURSTATE ERROR %0.3f ns %s: %s is %b", $realtime, phase, control_name[i], control[i]);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    check_controls();
  end

  always @(negedge noc_clk) begin
    check_controls();
  end

  // SEQUENCE
  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  // Release points sit between clock edges, so the synchronizers see a clean edge.
  task automatic start_reset(input string name);
    phase = name;
    feeding = 1'b0;
    unknown_phase = 0;
    check_from = 1.0e9;
    @(posedge core_clk);
    #0.37;
  endtask

  task automatic run_after_release(input int cycles);
    realtime released;
    int waited;
    int sent_before;
    int received_before;

    released = $realtime;
    check_from = released + real'(RESET_LATENCY + CLEAR_CYCLES) * CORE_PERIOD;
    sent_before = beats_in;
    received_before = beats_out;

    waited = 0;
    while (in_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (in_ready !== 1'b1) begin
      errors = errors + 1;
      $display("FOURSTATE ERROR %s: in_ready not high %0d core cycles after the release", phase, READY_LIMIT);
    end

    line = 0;
    feeding = 1'b1;
    wait_core(cycles);
    $display("phase %-12s release %9.2f ns  in_ready after %3d cycles  beats in %4d out %4d  unknown samples %0d",
             phase, released, waited, beats_in - sent_before, beats_out - received_before, unknown_phase);
  endtask

  initial begin
    int end_line;

    $readmemh("tests/cases/workload.stim", stimulus);
    end_line = 0;
    while (end_line < LINES && !$isunknown(stimulus[end_line]) && stimulus[end_line][135:128] != STIM_END) begin
      end_line = end_line + 1;
    end
    stim_lines = end_line;
    if (stim_lines == 0) begin
      $display("FOURSTATE FAIL: no stimulus lines read");
      $finish;
    end

    // Power-up with both resets
    #0.05;
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    asserted = 1'b1;
    #20.0;
    noc_rst_n = 1'b1;
    #3.4;
    core_rst_n = 1'b1;
    run_after_release(COMPUTE_CYCLES);

    // Core reset alone during traffic
    start_reset("core-reset");
    core_rst_n = 1'b0;
    #7.3;
    core_rst_n = 1'b1;
    run_after_release(COMPUTE_CYCLES);

    // NoC reset alone during traffic
    start_reset("noc-reset");
    noc_rst_n = 1'b0;
    #7.3;
    noc_rst_n = 1'b1;
    run_after_release(DRAIN_CYCLES);

    // One-cycle pulses
    start_reset("core-pulse");
    core_rst_n = 1'b0;
    #(CORE_PERIOD);
    core_rst_n = 1'b1;
    run_after_release(DRAIN_CYCLES);

    start_reset("noc-pulse");
    noc_rst_n = 1'b0;
    #(NOC_PERIOD);
    noc_rst_n = 1'b1;
    run_after_release(FINAL_CYCLES);

    // VERDICT
    $display("samples checked %0d, unknown control samples %0d, port samples not 0 in reset %0d",
             checked_samples, unknown_total, in_reset_total);
    if (unknown_total == 0 && in_reset_total == 0 && errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown, %0d not 0 in reset, %0d other errors",
               unknown_total, in_reset_total, errors);
    end
    $finish;
  end

endmodule
