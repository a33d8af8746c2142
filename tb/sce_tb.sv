`timescale 1ns/1ps

module sce_tb;

  localparam int LINES = 65536;
  localparam int STALLS = 256;
  localparam real NOC_PERIOD = 1.25;
  localparam real CORE_START = 0.25;
  localparam real NOC_START = 0.1;
  localparam real SETTLE = 0.005;   // ns allowed between a clock edge and the port check
  localparam int CLOSE_EDGES = 3;   // noc_clk edges from a reset assertion to closed ports
  localparam real EDGE_GAP = 0.03;  // ns kept between a reset edge and any clock edge
  localparam real DRIVE_DELAY = 0.1;
  localparam int CLEAR_CYCLES = 64;
  localparam int TAIL_CYCLES = 1500;

  localparam logic [7:0] STIM_BEAT = 8'h00;
  localparam logic [7:0] STIM_CORE_RESET = 8'h01;
  localparam logic [7:0] STIM_NOC_RESET = 8'h02;
  localparam logic [7:0] STIM_BARRIER = 8'h03;
  localparam logic [7:0] STIM_IDLE = 8'h04;
  localparam logic [7:0] STIM_STALL = 8'h05;
  localparam logic [7:0] STIM_TRAFFIC = 8'h06;
  localparam logic [7:0] STIM_FIRST = 8'h07;
  localparam int HOLD_BIT = 48;
  localparam int VALID_BIT = 49;
  localparam logic [7:0] EXP_RESULT = 8'h00;
  localparam logic [7:0] EXP_TRAILER = 8'h01;
  localparam logic [7:0] EXP_MARKER = 8'h02;
  localparam logic [7:0] EXP_THROUGHPUT = 8'h03;
  localparam logic [7:0] EXP_CYCLES = 8'h04;
  localparam logic [7:0] LINE_END = 8'hff;

  // PORTS
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_first = 1'b0;
  logic out_ready = 1'b1;
  logic test_mode = 1'b0;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire [10:0] scan_out;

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
    .test_mode  (test_mode),
    .scan_in    (11'd0),
    .scan_out   (scan_out)
  );

  // CASE FILES
  logic [135:0] stimulus [LINES];
  logic [135:0] expected [LINES];
  int data_before [LINES];          // result beats and trailers ahead of each expected line
  string case_name = "";
  real core_period = 1.0;
  bit watching = 1'b0;              // set once the initial reset has acted on the ports
  int stim_lines = 0;
  int exp_lines = 0;
  int exp_total = 0;
  real watchdog_ns = 0.0;

  // OUTPUT BOOKKEEPING
  int exp_index = 0;
  int resets_seen = 0;
  int resets_closed = 0;            // markers below this number are behind the output side
  int skipped_total = 0;
  longint beats_received = 0;
  int trailers_received = 0;
  longint cost_sum = 0;
  longint active_sum = 0;
  longint scope_cost = 0;           // trailers since the last requirement line
  longint scope_active = 0;
  int scope_trailers = 0;
  int requirements_met = 0;
  bit hold_pending = 1'b0;
  logic [127:0] hold_data = '0;

  // RESET WINDOWS
  bit closing = 1'b0;               // from a reset assertion until the ports must be closed
  bit closed = 1'b0;
  realtime clear_end = 0.0;
  int edges_since_release = 0;
  bit offer_now = 1'b0;
  int first_beats = 0;              // beats offered from the release of a reset on
  bit reset_requested = 1'b0;
  bit reset_struck = 1'b0;
  bit reset_core = 1'b0;
  int reset_wait = 0;
  int reset_width = 0;
  bit reset_hold = 1'b0;
  bit reset_valid = 1'b0;           // out_valid must be 1 at the assertion

  // INPUT QUEUE
  logic [128:0] offered [$];        // {in_first, beat}, the front one on the port
  bit hold_offer = 1'b0;            // offer the front beat in every cycle
  longint beats_sent = 0;
  int taken_closing = 0;            // beats taken from a reset assertion to the close
  int taken_unmarked = -1;          // beats taken after a release ahead of one with in_first

  // TRAFFIC
  int in_gap_pct = 0;
  int out_gap_pct = 0;
  logic [63:0] input_seed = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0] output_seed = 64'hd1b5_4a32_d192_ed03;
  int stall_after [STALLS];
  int stall_length [STALLS];
  int stall_head = 0;
  int stall_tail = 0;
  int stall_left = 0;

  function automatic logic [63:0] shuffle(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic bit near_edge(input realtime t);
    realtime core_phase;
    realtime noc_phase;
    core_phase = t - CORE_START - core_period * $floor((t - CORE_START) / core_period);
    noc_phase = t - NOC_START - NOC_PERIOD * $floor((t - NOC_START) / NOC_PERIOD);
    if (core_phase < EDGE_GAP || core_phase > core_period - EDGE_GAP)
      return 1'b1;
    if (noc_phase < EDGE_GAP || noc_phase > NOC_PERIOD - EDGE_GAP)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic realtime clear_of_edges(input realtime t);
    realtime moved;
    moved = t;
    while (near_edge(moved))
      moved += 0.05;
    return moved;
  endfunction

  function automatic string place(input int line);
    int stripe;
    int beat;
    stripe = 0;
    beat = 0;
    for (int i = 0; i < line; i++) begin
      if (expected[i][135:128] == EXP_TRAILER) begin
        stripe++;
        beat = 0;
      end
      else if (expected[i][135:128] == EXP_RESULT) begin
        beat++;
      end
      else if (expected[i][135:128] == EXP_MARKER && beat > 0) begin
        stripe++;
        beat = 0;
      end
    end
    return $sformatf("expected entry %0d (stripe %0d, beat %0d)", data_before[line], stripe, beat);
  endfunction

  function automatic string status();
    return $sformatf("at %0.3f ns: %0d of %0d expected entries passed, %0d beats received, in_ready %b, out_valid %b",
                     $realtime, data_before[exp_index], exp_total, beats_received, in_ready, out_valid);
  endfunction

  function automatic real throughput();
    return active_sum > 0 ? 100.0 * real'(cost_sum) / real'(active_sum) : 0.0;
  endfunction

  task automatic show_figure();
    if (trailers_received > 0)
      $display("FIGURE throughput_pct %0.2f", throughput());
  endtask

  task automatic fail(input string reason);
    show_figure();
    $display("BENCH FAIL %s", reason);
    $fatal(1, "stopped on the first failure");
  endtask

  // LOADING
  task automatic load_case();
    int handle;
    logic [7:0] kind;
    real stall_cycles;
    real cost_total;

    for (int i = 0; i < LINES; i++) begin
      stimulus[i] = {LINE_END, 128'd0};
      expected[i] = {LINE_END, 128'd0};
    end

    handle = $fopen({"tests/cases/", case_name, ".stim"}, "r");
    if (handle == 0)
      fail({"cannot open tests/cases/", case_name, ".stim"});
    $fclose(handle);
    handle = $fopen({"tests/cases/", case_name, ".exp"}, "r");
    if (handle == 0)
      fail({"cannot open tests/cases/", case_name, ".exp"});
    $fclose(handle);
    $readmemh({"tests/cases/", case_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".exp"}, expected);

    stall_cycles = 0.0;
    while (stimulus[stim_lines][135:128] != LINE_END) begin
      kind = stimulus[stim_lines][135:128];
      if (kind > STIM_FIRST)
        fail($sformatf("stimulus line %0d has unknown kind %h", stim_lines, kind));
      if (kind == STIM_IDLE || kind == STIM_STALL)
        stall_cycles += real'(stimulus[stim_lines][31:0]);
      if (kind == STIM_CORE_RESET || kind == STIM_NOC_RESET)
        stall_cycles += real'(stimulus[stim_lines][15:0]) + 2000.0;
      stim_lines++;
      if (stim_lines == LINES)
        fail("stimulus has no end line");
    end

    cost_total = 0.0;
    while (expected[exp_lines][135:128] != LINE_END) begin
      kind = expected[exp_lines][135:128];
      data_before[exp_lines] = exp_total;
      if (kind > EXP_CYCLES)
        fail($sformatf("expected line %0d has unknown kind %h", exp_lines, kind));
      if (kind == EXP_RESULT || kind == EXP_TRAILER)
        exp_total++;
      if (kind == EXP_TRAILER)
        cost_total += real'(expected[exp_lines][127:64]);
      exp_lines++;
      if (exp_lines == LINES)
        fail("expected file has no end line");
    end
    data_before[exp_lines] = exp_total;

    for (int i = 0; i < stim_lines; i++)
      if (stimulus[i][135:128] == STIM_BARRIER && int'(stimulus[i][15:0]) > exp_total)
        fail($sformatf("barrier on stimulus line %0d waits for %0d of %0d expected entries", i, stimulus[i][15:0], exp_total));

    // Generous on purpose: a hung design is the only thing it should catch.
    watchdog_ns = 20000.0 + 40.0 * real'(stim_lines + exp_lines) + 3.0 * cost_total * core_period
                  + NOC_PERIOD * stall_cycles;
  endtask

  // EXPECTED OUTPUT
  // A requirement line judges the trailers received since the previous one: 03 a throughput floor
  // in percent, 04 a most number of active cycles.
  task automatic check_requirement(input logic [135:0] entry);
    real achieved;
    if (scope_trailers == 0)
      fail($sformatf("requirement %h judges no trailer", entry));
    achieved = 100.0 * real'(scope_cost) / real'(scope_active);
    if (entry[135:128] == EXP_THROUGHPUT) begin
      if (achieved < real'(entry[15:0]))
        fail($sformatf("throughput %0.2f%% below the required %0d%% over %0d stripes", achieved, entry[15:0],
                       scope_trailers));
      $display("- requirement met: throughput %0.2f%% over %0d stripes, at least %0d%% required", achieved,
               scope_trailers, entry[15:0]);
    end else begin
      if (scope_active > longint'(entry[31:0]))
        fail($sformatf("%0d active cycles over %0d stripes, at most %0d allowed", scope_active, scope_trailers,
                       entry[31:0]));
      $display("- requirement met: %0d active cycles over %0d stripes (throughput %0.2f%%), at most %0d allowed",
               scope_active, scope_trailers, achieved, entry[31:0]);
    end
    scope_cost = 0;
    scope_active = 0;
    scope_trailers = 0;
    requirements_met++;
  endtask

  task automatic skip_to_reset(input int reset_number, output int skipped);
    skipped = 0;
    for (int i = exp_index; expected[i][135:128] != LINE_END; i++) begin
      // A requirement whose trailers have all arrived is judged; one that the reset cuts fails
      if (expected[i][135:128] == EXP_THROUGHPUT || expected[i][135:128] == EXP_CYCLES) begin
        if (data_before[i] != data_before[exp_index])
          fail($sformatf("reset %0d gives up the requirement on expected line %0d", reset_number, i));
        check_requirement(expected[i]);
      end
      if (expected[i][135:128] == EXP_MARKER && int'(expected[i][7:0]) == reset_number) begin
        skipped = data_before[i] - data_before[exp_index];
        exp_index = i + 1;
        return;
      end
    end
  endtask

  task automatic take_beat(input logic [127:0] data);
    logic [135:0] entry;
    forever begin
      entry = expected[exp_index];
      if (entry[135:128] == EXP_THROUGHPUT || entry[135:128] == EXP_CYCLES) begin
        check_requirement(entry);
        exp_index++;
      end
      else if (entry[135:128] == EXP_MARKER && int'(entry[7:0]) < resets_closed)
        exp_index++;
      else
        break;
    end

    case (entry[135:128])
      EXP_RESULT: begin
        if (data !== entry[127:0])
          fail($sformatf("result mismatch at %s: got %h expected %h", place(exp_index), data, entry[127:0]));
      end
      EXP_TRAILER: begin
        if (data[127:48] !== 80'd0)
          fail($sformatf("trailer at %s has nonzero bits [127:48]: %h", place(exp_index), data));
        if (data[47:32] !== entry[47:32])
          fail($sformatf("trailer at %s counts %0d channel packets, expected %0d",
                         place(exp_index), data[47:32], entry[47:32]));
        // A tile may run up to three groups ahead of the others, so the active cycles of a stripe
        // can fall below its cost, and only a count of zero is certainly wrong.
        if ((^data[31:0]) === 1'bx || (data[31:0] == 32'd0 && entry[127:64] != 64'd0))
          fail($sformatf("trailer at %s reports %0d active cycles for a stripe that costs %0d",
                         place(exp_index), data[31:0], entry[127:64]));
        cost_sum += longint'(entry[127:64]);
        active_sum += longint'(data[31:0]);
        scope_cost += longint'(entry[127:64]);
        scope_active += longint'(data[31:0]);
        scope_trailers++;
        trailers_received++;
      end
      EXP_MARKER: begin
        fail($sformatf("beat %h arrived after the last entry expected before reset %0d, %s", data, entry[7:0], status()));
      end
      default: begin
        fail($sformatf("extra output beat %h, %s", data, status()));
      end
    endcase
    exp_index++;
    beats_received++;
  endtask

  // OUTPUT SIDE
  always @(posedge noc_clk) begin
    if (watching) begin
      // A reset may close the port on any of its first three edges
      if (hold_pending && !closing) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell before the beat was taken, %s", status()));
        if (out_data !== hold_data)
          fail($sformatf("out_data changed from %h to %h while out_ready was 0", hold_data, out_data));
      end

      if (core_rst_n && noc_rst_n) begin
        if (edges_since_release > 0 && (^{in_ready, out_valid}) === 1'bx)
          fail($sformatf("in_ready or out_valid unknown after reset, %s", status()));
        edges_since_release++;
      end

      if (out_valid === 1'b1 && out_ready)
        take_beat(out_data);
      hold_pending = out_valid === 1'b1 && !out_ready;
      hold_data = out_data;

      // out_ready for the next cycle
      output_seed = shuffle(output_seed);
      if (stall_left > 0) begin
        stall_left--;
        out_ready <= 1'b0;
      end
      else if (stall_head != stall_tail && beats_received >= longint'(stall_after[stall_head])) begin
        stall_left = stall_length[stall_head] > 0 ? stall_length[stall_head] - 1 : 0;
        out_ready <= stall_length[stall_head] == 0;
        stall_head++;
      end
      else begin
        out_ready <= int'(output_seed % 100) >= out_gap_pct;
      end
    end
  end

  // RESET AND CLEAR WINDOWS
  always @(posedge in_ready) begin
    if (closed && $realtime < clear_end)
      fail($sformatf("in_ready rose during reset or the %0d-cycle clear, %s", CLEAR_CYCLES, status()));
  end

  always @(posedge out_valid) begin
    if (closed && $realtime < clear_end)
      fail($sformatf("out_valid rose during reset or the %0d-cycle clear, %s", CLEAR_CYCLES, status()));
  end

  task automatic check_ports_quiet(input string which, input string when);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b and out_valid %b %s of the %s reset, at %0.3f ns",
                     in_ready, out_valid, when, which, $realtime));
  endtask

  task automatic release_window();
    clear_end = $realtime + real'(CLEAR_CYCLES) * core_period;
    edges_since_release = 0;
    offer_now = 1'b1;
    taken_unmarked = 0;
  endtask

  // PORT AND CLOCK GATE TIMING
  // Both ports may change only in the time step of a noc_clk rising edge. The clock gates check
  // their own enables in the cell model.
  realtime noc_rise = -1.0;
  logic in_ready_before = 1'bx;
  logic out_valid_before = 1'bx;

  always @(posedge noc_clk)
    noc_rise = $realtime;

  function automatic string off_edge(input string name, input logic from_value, input logic to_value);
    return $sformatf("%s changed from %b to %b at %0.3f ns, %0.3f ns after the last noc_clk rising edge",
                     name, from_value, to_value, $realtime, $realtime - noc_rise);
  endfunction

  always @(in_ready) begin
    if (test_mode === 1'b0 && !$isunknown(in_ready_before) && $realtime > 0.0 && $realtime != noc_rise)
      fail(off_edge("in_ready", in_ready_before, in_ready));
    in_ready_before = in_ready;
  end

  always @(out_valid) begin
    if (test_mode === 1'b0 && !$isunknown(out_valid_before) && $realtime > 0.0 && $realtime != noc_rise)
      fail(off_edge("out_valid", out_valid_before, out_valid));
    out_valid_before = out_valid;
  end

  // INPUT SIDE
  // The port registers load on the noc_clk edge like a sender's flops, so nothing behind in_valid
  // moves between edges. The driving tasks fill the queue DRIVE_DELAY after the edge.
  always @(posedge noc_clk) begin
    logic [128:0] front;

    if (in_valid && in_ready === 1'b1) begin
      offered.delete(0);
      beats_sent++;
      if (offer_now)
        first_beats++;
      offer_now = 1'b0;
      if (closing)
        taken_closing++;
      if (taken_unmarked >= 0 && in_first) begin
        if (taken_unmarked > 0)
          $display("%0d beats taken after the release ahead of the first with in_first", taken_unmarked);
        taken_unmarked = -1;
      end
      else if (taken_unmarked >= 0) begin
        taken_unmarked++;
      end
    end

    input_seed = shuffle(input_seed);
    if (offered.size() > 0 && (offer_now || hold_offer || int'(input_seed % 100) >= in_gap_pct)) begin
      front = offered[0];
      in_valid <= 1'b1;
      in_first <= front[128];
      in_data <= front[127:0];
    end
    else begin
      in_valid <= 1'b0;
      in_first <= input_seed[63];
      in_data <= {input_seed, ~input_seed};
    end
  end

  task automatic tick();
    @(posedge noc_clk);
    #(DRIVE_DELAY);
  endtask

  // Two beats in the queue keep the port busy in every cycle
  task automatic offer(input logic [127:0] beat, input bit first);
    offered.push_back({first, beat});
    while (offered.size() > 1)
      tick();
  endtask

  task automatic drain_offers();
    while (offered.size() > 0)
      tick();
  endtask

  task automatic finish_reset();
    while (reset_requested)
      tick();
  endtask

  // RESETS
  task automatic pulse_reset(input bit core, input int wait_cycles, input int width_ps, input bit hold,
                             input bit valid);
    realtime width;
    realtime offset;
    realtime asserted;
    int number;
    int skipped;
    string which;
    string held;
    logic [1:0] ports;

    width = real'(width_ps) / 1000.0;
    which = core ? "core" : "NoC";
    held = hold ? ", beat held" : "";
    repeat (wait_cycles) tick();

    // Both reset edges keep clear of the clock edges, so the run does not depend on the order of
    // events within one time step.
    offset = 0.5;
    for (int attempt = 0; attempt < 64; attempt++) begin
      input_seed = shuffle(input_seed);
      offset = 0.15 + real'(input_seed % 900) / 1000.0;
      if (!near_edge($realtime + offset) && !near_edge($realtime + offset + width))
        break;
    end
    #(offset);

    ports = {in_ready, out_valid};
    asserted = $realtime;
    if (valid && out_valid !== 1'b1)
      fail($sformatf("reset %0d (%s) asserted with out_valid %b, expected 1 in the stalled drain, %s",
                     resets_seen, which, out_valid, status()));
    hold_offer = hold;
    taken_closing = 0;
    closing = 1'b1;
    closed = 1'b0;
    clear_end = 1.0e12;
    if (core)
      core_rst_n = 1'b0;
    else
      noc_rst_n = 1'b0;
    reset_struck = 1'b1;
    number = resets_seen;
    resets_seen++;

    fork
      begin
        // Beats taken up to the last edge before the close still belong ahead of the marker
        repeat (CLOSE_EDGES) @(posedge noc_clk);
        #(SETTLE);
        check_ports_quiet(which, $sformatf("%0d noc_clk edges after the assertion", CLOSE_EDGES));
        skip_to_reset(number, skipped);
        skipped_total += skipped;
        resets_closed = number + 1;
        closing = 1'b0;
        closed = 1'b1;
        $display("reset %0d: %s for %0d ps from %0.3f ns with in_ready %b and out_valid %b%s, %0d beats taken while closing, %0d expected entries given up",
                 number, which, width_ps, asserted, ports[1], ports[0], held, taken_closing, skipped);
      end
      begin
        #(width);
        core_rst_n = 1'b1;
        noc_rst_n = 1'b1;
        release_window();
      end
    join
    hold_offer = 1'b0;
  endtask

  // A held reset runs beside the driver. The driver offers no new beat until the assertion and
  // then goes on, so the next beat is on the port through the reset.
  task automatic run_resets();
    forever begin
      wait (reset_requested);
      pulse_reset(reset_core, reset_wait, reset_width, reset_hold, reset_valid);
      reset_requested = 1'b0;
    end
  endtask

  task automatic request_reset(input bit core, input logic [127:0] fields);
    finish_reset();
    reset_hold = fields[HOLD_BIT];
    reset_valid = fields[VALID_BIT];
    if (!reset_hold)
      drain_offers();
    reset_core = core;
    reset_wait = int'(fields[15:0]);
    reset_width = int'(fields[47:16]);
    reset_struck = 1'b0;
    reset_requested = 1'b1;
    if (reset_hold)
      wait (reset_struck);
    else
      finish_reset();
  endtask

  task automatic drive_input();
    logic [135:0] entry;
    int count;

    for (int line = 0; line < stim_lines; line++) begin
      entry = stimulus[line];
      case (entry[135:128])
        STIM_BEAT: begin
          offer(entry[127:0], 1'b0);
        end
        STIM_FIRST: begin
          offer(entry[127:0], 1'b1);
        end
        STIM_CORE_RESET: begin
          request_reset(1'b1, entry[127:0]);
        end
        STIM_NOC_RESET: begin
          request_reset(1'b0, entry[127:0]);
        end
        STIM_BARRIER: begin
          drain_offers();
          finish_reset();
          count = int'(entry[15:0]);
          while (data_before[exp_index] < count)
            tick();
        end
        STIM_IDLE: begin
          drain_offers();
          finish_reset();
          repeat (entry[31:0]) tick();
        end
        STIM_STALL: begin
          if (stall_tail == STALLS)
            fail("too many output stalls");
          stall_after[stall_tail] = int'(entry[63:32]);
          stall_length[stall_tail] = int'(entry[31:0]);
          stall_tail++;
        end
        STIM_TRAFFIC: begin
          in_gap_pct = int'(entry[7:0]);
          out_gap_pct = int'(entry[15:8]);
        end
        default: begin
          fail($sformatf("stimulus line %0d has unknown kind %h", line, entry[135:128]));
        end
      endcase
    end
    drain_offers();
    finish_reset();
  endtask

  // RUN
  initial begin
    longint seed;

    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 1.0;
    if ($value$plusargs("seed=%d", seed) != 0) begin
      input_seed = shuffle(input_seed ^ seed);
      output_seed = shuffle(output_seed ^ seed);
    end
    if ($value$plusargs("case=%s", case_name) == 0)
      fail("no +case=NAME given");
    load_case();

    fork
      begin
        #(CORE_START);
        forever begin
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(NOC_START);
        forever begin
          noc_clk = 1'b1;
          #(NOC_PERIOD / 2.0);
          noc_clk = 1'b0;
          #(NOC_PERIOD / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns, %s", watchdog_ns, status()));
      end
      run_resets();
    join_none

    // initial reset, core released first
    #(4.0);
    check_ports_quiet("initial", "4 ns into the power-up");
    closed = 1'b1;
    clear_end = 1.0e12;
    watching = 1'b1;
    #(clear_of_edges(10.37) - $realtime);
    core_rst_n = 1'b1;
    #(clear_of_edges(11.61) - $realtime);
    noc_rst_n = 1'b1;
    release_window();

    drive_input();

    while (data_before[exp_index] < exp_total)
      @(posedge noc_clk);
    repeat (TAIL_CYCLES) begin
      @(posedge noc_clk);
      if (out_valid === 1'b1)
        fail($sformatf("extra output beat %h after the last expected entry", out_data));
    end

    // Requirement lines after the last trailer
    for (; expected[exp_index][135:128] != LINE_END; exp_index++) begin
      if (expected[exp_index][135:128] == EXP_THROUGHPUT || expected[exp_index][135:128] == EXP_CYCLES)
        check_requirement(expected[exp_index]);
      else if (expected[exp_index][135:128] != EXP_MARKER)
        fail($sformatf("expected line %0d was never reached, %s", exp_index, status()));
    end

    $display("%0d beats sent, %0d received (%0d trailers), %0d resets, %0d expected entries given up, %0d beats sent on release, %0.1f ns",
             beats_sent, beats_received, trailers_received, resets_seen, skipped_total, first_beats, $realtime);
    show_figure();
    $display("BENCH PASS");
    $finish;
  end

endmodule
