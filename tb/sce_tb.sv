`timescale 1ns/1ps

module sce_tb;

  localparam int LINES = 65536;
  localparam int STALLS = 256;
  localparam real NOC_PERIOD = 1.25;
  localparam real CORE_START = 0.25;
  localparam real NOC_START = 0.1;
  localparam real SETTLE = 0.005;   // ns allowed between a reset edge and the port check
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
  localparam logic [7:0] EXP_RESULT = 8'h00;
  localparam logic [7:0] EXP_TRAILER = 8'h01;
  localparam logic [7:0] EXP_MARKER = 8'h02;
  localparam logic [7:0] EXP_THROUGHPUT = 8'h03;
  localparam logic [7:0] LINE_END = 8'hff;

  // PORTS
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic out_ready = 1'b1;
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
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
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
  int throughput_floor = -1;
  real watchdog_ns = 0.0;

  // OUTPUT BOOKKEEPING
  int exp_index = 0;
  int resets_seen = 0;
  int skipped_total = 0;
  longint beats_received = 0;
  int trailers_received = 0;
  longint cost_sum = 0;
  longint active_sum = 0;
  bit hold_pending = 1'b0;
  logic [127:0] hold_data = '0;

  // RESET WINDOWS
  bit reset_hold = 1'b0;
  realtime clear_end = 0.0;
  bit reset_since_edge = 1'b0;
  int edges_since_release = 0;
  bit offer_now = 1'b0;
  int first_beats = 0;              // beats offered from the release of a reset on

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
      if (kind > STIM_TRAFFIC)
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
      if (kind > EXP_THROUGHPUT)
        fail($sformatf("expected line %0d has unknown kind %h", exp_lines, kind));
      if (kind == EXP_RESULT || kind == EXP_TRAILER)
        exp_total++;
      if (kind == EXP_TRAILER)
        cost_total += real'(expected[exp_lines][127:64]);
      if (kind == EXP_THROUGHPUT && int'(expected[exp_lines][15:0]) > throughput_floor)
        throughput_floor = int'(expected[exp_lines][15:0]);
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
  function automatic int skip_to_reset(input int reset_number);
    int skipped;
    for (int i = exp_index; expected[i][135:128] != LINE_END; i++) begin
      if (expected[i][135:128] == EXP_MARKER && int'(expected[i][7:0]) == reset_number) begin
        skipped = data_before[i] - data_before[exp_index];
        exp_index = i + 1;
        return skipped;
      end
    end
    return 0;
  endfunction

  task automatic take_beat(input logic [127:0] data);
    logic [135:0] entry;
    forever begin
      entry = expected[exp_index];
      if (entry[135:128] == EXP_THROUGHPUT)
        exp_index++;
      else if (entry[135:128] == EXP_MARKER && int'(entry[7:0]) < resets_seen)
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
      if (hold_pending && !reset_since_edge) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell before the beat was taken, %s", status()));
        if (out_data !== hold_data)
          fail($sformatf("out_data changed from %h to %h while out_ready was 0", hold_data, out_data));
      end
      reset_since_edge = 1'b0;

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
    if (reset_hold || $realtime < clear_end)
      fail($sformatf("in_ready rose during reset or the %0d-cycle clear, %s", CLEAR_CYCLES, status()));
  end

  always @(posedge out_valid) begin
    if (reset_hold || $realtime < clear_end)
      fail($sformatf("out_valid rose during reset or the %0d-cycle clear, %s", CLEAR_CYCLES, status()));
  end

  task automatic check_ports_quiet(input string which, input realtime since);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b and out_valid %b %0.0f ps into %s reset", in_ready, out_valid, since * 1000.0, which));
  endtask

  task automatic release_window();
    reset_hold = 1'b0;
    clear_end = $realtime + real'(CLEAR_CYCLES) * core_period;
    edges_since_release = 0;
    offer_now = 1'b1;
  endtask

  // INPUT SIDE
  // A nonblocking assignment in an initial block runs as a blocking one under Verilator, so the
  // inputs change DRIVE_DELAY after the clock edge instead of racing the design on the edge.
  task automatic tick();
    @(posedge noc_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle_input();
    input_seed = shuffle(input_seed);
    in_valid = 1'b0;
    in_data = {input_seed, ~input_seed};
  endtask

  task automatic send_beat(input logic [127:0] beat);
    bit gap;
    bit taken;
    forever begin
      input_seed = shuffle(input_seed);
      gap = !offer_now && int'(input_seed % 100) < in_gap_pct;
      if (gap)
        idle_input();
      else begin
        in_valid = 1'b1;
        in_data = beat;
      end
      @(posedge noc_clk);
      taken = in_valid && in_ready === 1'b1;
      #(DRIVE_DELAY);
      if (taken)
        break;
    end
    if (offer_now)
      first_beats++;
    offer_now = 1'b0;
  endtask

  task automatic pulse_reset(input bit core, input int wait_cycles, input int width_ps);
    realtime width;
    realtime offset;
    realtime settle;
    int skipped;
    string which;
    logic [1:0] ports;

    width = real'(width_ps) / 1000.0;
    settle = width < 2.0 * SETTLE ? width / 2.0 : SETTLE;
    which = core ? "core" : "NoC";
    idle_input();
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
    if (core)
      core_rst_n = 1'b0;
    else
      noc_rst_n = 1'b0;
    reset_since_edge = 1'b1;
    skipped = skip_to_reset(resets_seen);
    skipped_total += skipped;
    $display("reset %0d: %s for %0d ps at %0.3f ns with in_ready %b and out_valid %b, %0d expected entries given up",
             resets_seen, which, width_ps, $realtime, ports[1], ports[0], skipped);
    resets_seen++;

    #(settle);
    check_ports_quiet(which, settle);
    reset_hold = 1'b1;
    #(width - settle);

    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    release_window();
  endtask

  task automatic drive_input();
    logic [135:0] entry;
    int count;

    for (int line = 0; line < stim_lines; line++) begin
      entry = stimulus[line];
      case (entry[135:128])
        STIM_BEAT: begin
          send_beat(entry[127:0]);
        end
        STIM_CORE_RESET: begin
          pulse_reset(1'b1, int'(entry[15:0]), int'(entry[47:16]));
        end
        STIM_NOC_RESET: begin
          pulse_reset(1'b0, int'(entry[15:0]), int'(entry[47:16]));
        end
        STIM_BARRIER: begin
          idle_input();
          count = int'(entry[15:0]);
          while (data_before[exp_index] < count)
            tick();
        end
        STIM_IDLE: begin
          idle_input();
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
    idle_input();
  endtask

  // RUN
  initial begin
    real floor_pct;
    real achieved;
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
    join_none

    // initial reset, core released first
    idle_input();
    #(4.0);
    check_ports_quiet("initial", 4.0);
    reset_hold = 1'b1;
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

    achieved = throughput();
    if (throughput_floor >= 0) begin
      floor_pct = real'(throughput_floor);
      if (trailers_received == 0)
        fail($sformatf("throughput of %0d%% required but no trailer received", throughput_floor));
      if (achieved < floor_pct)
        fail($sformatf("throughput %0.2f%% below the required %0d%%", achieved, throughput_floor));
    end

    $display("%0d beats received (%0d trailers), %0d resets, %0d expected entries given up, %0d beats sent on release, %0.1f ns",
             beats_received, trailers_received, resets_seen, skipped_total, first_beats, $realtime);
    show_figure();
    $display("BENCH PASS");
    $finish;
  end

endmodule
