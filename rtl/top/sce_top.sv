// Top level of the sparse convolution engine: west logic block and four tiles.
module sce_top (
  input  logic         core_clk,
  input  logic         noc_clk,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 8 to 10 run through the top's own flops and are stitched after synthesis
  input  logic [10:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out
);

  // RESETS
  // Each reset passes through three synchronizers in a row: the close copy shuts the stream ports,
  // the core copy resets the core logic, and the NoC logic copy, taken from the core copy, resets
  // the NoC logic last. Every copy asserts and releases on a clock edge of its own domain.
  // A close copy is held until its NoC logic copy has asserted. Without the hold, a pulse shorter
  // than a cycle would reopen the ports before the logic behind them is reset, and the core could
  // leave reset while the NoC side of a FIFO still held its old pointer.
  logic core_close_rst_n;    // core_rst_n at the stream ports
  logic noc_close_rst_n;     // noc_rst_n at the stream ports
  logic port_open;           // neither reset at the stream ports or in the NoC logic
  // The core copies reset the core logic and also feed the capture stages of the NoC logic copies
  /* verilator lint_off SYNCASYNCNET */
  logic core_full_rst_n;     // core_rst_n in the core domain
  logic core_abort_rst_n;    // noc_rst_n in the core domain
  /* verilator lint_on SYNCASYNCNET */
  logic core_rst_sync_n;     // either reset in the core domain
  logic noc_core_rst_n;      // core_rst_n in the NoC domain
  logic noc_noc_rst_n;       // noc_rst_n in the NoC domain
  logic noc_rst_sync_n;      // either reset in the NoC domain

  // Crossing: core_rst_n into the NoC domain, close copy
  reset_sync u_core_reset_close (
    .clk       (noc_clk),
    .rst_n     (core_rst_n),
    .hold      (noc_core_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_close_rst_n)
  );

  // Crossing: core_rst_n from the close copy into the core domain
  reset_sync u_core_reset_core (
    .clk       (core_clk),
    .rst_n     (core_close_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n_sync(core_full_rst_n)
  );

  // Crossing: core_rst_n from the core domain back into the NoC domain
  reset_sync u_core_reset_noc (
    .clk       (noc_clk),
    .rst_n     (core_full_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n_sync(noc_core_rst_n)
  );

  // Crossing: noc_rst_n into the NoC domain, close copy
  reset_sync u_noc_reset_close (
    .clk       (noc_clk),
    .rst_n     (noc_rst_n),
    .hold      (noc_noc_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(noc_close_rst_n)
  );

  // Crossing: noc_rst_n from the close copy into the core domain
  reset_sync u_noc_reset_core (
    .clk       (core_clk),
    .rst_n     (noc_close_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n_sync(core_abort_rst_n)
  );

  // Crossing: noc_rst_n from the core domain back into the NoC domain
  reset_sync u_noc_reset_noc (
    .clk       (noc_clk),
    .rst_n     (core_abort_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n_sync(noc_noc_rst_n)
  );

  assign port_open = core_close_rst_n && noc_close_rst_n && noc_rst_sync_n;
  assign core_rst_sync_n = core_full_rst_n && core_abort_rst_n;
  assign noc_rst_sync_n = noc_core_rst_n && noc_noc_rst_n;

  // SIGNALS
  logic         link_ready;
  logic         link_ready_noc;

  logic         in_fifo_write_en;
  logic [128:0] in_fifo_write_data;
  logic         in_fifo_full;
  logic         in_fifo_read_en;
  logic [128:0] in_fifo_read_data;
  logic         in_fifo_empty;

  logic         out_fifo_write_en;
  logic [127:0] out_fifo_write_data;
  logic         out_fifo_full;
  logic         out_fifo_read_en;
  logic [127:0] out_fifo_read_data;
  logic         out_fifo_empty;

  logic              pending_valid;
  logic [2:0]        pending_kernel;
  logic [6:0]        pending_width;
  logic [15:0][31:0] pending_bias;
  logic [15:0][15:0] pending_multiplier;
  logic [15:0][4:0]  pending_shift;
  logic [15:0][7:0]  pending_zero_point;
  logic              settings_taken;
  logic              stripe_started;

  logic [2:0]        cfg_kernel;
  logic [6:0]        cfg_width;
  logic [15:0][31:0] active_bias;
  logic [15:0][15:0] active_multiplier;
  logic [15:0][4:0]  active_shift;
  logic [15:0][7:0]  active_zero_point;

  logic              desc_valid;
  logic              desc_end;
  logic              desc_half;
  logic [8:0]        desc_act_count0;
  logic [8:0]        desc_act_count1;
  logic [3:0][6:0]   desc_wgt_count;
  logic              desc_pop;
  logic              half_release;
  logic              half_release_index;

  logic              act_write_en;
  logic              act_write_bank;
  logic [3:0]        wgt_write_en;
  logic [3:0]        wgt_write_refused;
  logic [9:0]        load_cycles;
  logic [7:0]        write_addr;
  logic [63:0]       write_data;

  logic              job_valid;
  logic              job_half;
  logic [8:0]        job_act_count0;
  logic [8:0]        job_act_count1;
  logic [8:0]        job_last_beat;
  logic [3:0][6:0]   job_wgt_count;
  logic              act_job_ready;
  logic [3:0]        wgt_job_ready;
  logic              act_done;
  logic              act_done_half;
  logic [3:0]        wgt_done;
  logic [3:0]        wgt_done_half;
  logic              act_idle;
  logic [3:0]        wgt_idle;
  logic              act_credits_home;
  logic [3:0]        wgt_credits_home;

  logic              act_read_en;
  logic              act_read_bank;
  logic [7:0]        act_read_addr;
  logic [63:0]       act_read_data;

  logic              tile_rst_n;
  logic              cmd_drain;
  logic              drain_start;
  logic              stripe_done;
  logic [31:0]       active_cycles;
  logic [15:0]       channel_count;

  logic [3:0]        result_valid;
  logic [3:0][31:0]  result_word;
  logic              result_pop;

  // Broadcast to the tiles
  logic         act_valid;
  logic         act_last;
  logic [1:0]   act_live;
  logic [15:0]  act_value;
  logic [7:0]   act_row;
  logic [11:0]  act_col;

  // Per tile
  logic [3:0]        wgt_valid;
  logic [3:0]        wgt_last;
  logic [3:0][3:0]   wgt_live;
  logic [3:0][31:0]  wgt_value;
  logic [3:0][11:0]  wgt_row;
  logic [3:0][11:0]  wgt_col;
  logic [3:0]        drn_credit;

  // Tile outputs at their pins and after the landing flops
  logic [3:0]        tile_idle_pin;
  logic [3:0]        act_credit_pin;
  logic [3:0]        wgt_credit_pin;
  logic [3:0]        drn_valid_pin;
  logic [3:0][31:0]  drn_data_pin;
  logic [3:0]        tile_idle_landed;
  logic [3:0]        act_credit_landed;
  logic [3:0]        wgt_credit_landed;
  logic [3:0]        drn_valid_landed;
  logic [2:0]        tile_settle;
  logic              tiles_settled;
  logic [3:0]        tile_idle;
  logic [3:0]        act_credit;
  logic [3:0]        wgt_credit;
  logic [3:0]        drn_valid;
  logic [3:0][31:0]  drn_data;

  // NOC DOMAIN
  noc_rx u_noc_rx (
    .clk            (noc_clk),
    .rst_n          (noc_rst_sync_n),
    .port_open      (port_open),
    .link_ready     (link_ready_noc),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_ready       (in_ready),
    .fifo_write_en  (in_fifo_write_en),
    .fifo_write_data(in_fifo_write_data),
    .fifo_full      (in_fifo_full)
  );

  noc_tx u_noc_tx (
    .clk           (noc_clk),
    .rst_n         (noc_rst_sync_n),
    .port_open     (port_open),
    .scan_en       (scan_en),
    .fifo_read_en  (out_fifo_read_en),
    .fifo_read_data(out_fifo_read_data),
    .fifo_empty    (out_fifo_empty),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

  // Crossing: ready flag from the core domain, a level that changes only around resets
  sync_2ff #(
    .WIDTH(1)
  ) u_sync_ready (
    .clk     (noc_clk),
    .rst_n   (noc_rst_sync_n),
    .async_in(link_ready),
    .sync_out(link_ready_noc)
  );

  // CLOCK DOMAIN CROSSINGS
  // Crossing: input beats from the NoC domain to the core domain
  async_fifo #(
    .WIDTH(129),
    .DEPTH(8)
  ) u_in_fifo (
    .write_clk  (noc_clk),
    .write_rst_n(noc_rst_sync_n),
    .scan_en    (scan_en),
    .write_en   (in_fifo_write_en),
    .write_data (in_fifo_write_data),
    .write_full (in_fifo_full),
    .read_clk   (core_clk),
    .read_rst_n (core_rst_sync_n),
    .read_en    (in_fifo_read_en),
    .read_data  (in_fifo_read_data),
    .read_empty (in_fifo_empty)
  );

  // Crossing: output beats from the core domain to the NoC domain
  async_fifo #(
    .WIDTH(128),
    .DEPTH(8)
  ) u_out_fifo (
    .write_clk  (core_clk),
    .write_rst_n(core_rst_sync_n),
    .scan_en    (scan_en),
    .write_en   (out_fifo_write_en),
    .write_data (out_fifo_write_data),
    .write_full (out_fifo_full),
    .read_clk   (noc_clk),
    .read_rst_n (noc_rst_sync_n),
    .read_en    (out_fifo_read_en),
    .read_data  (out_fifo_read_data),
    .read_empty (out_fifo_empty)
  );

  // PACKETS AND SEQUENCING
  pkt_decoder u_pkt_decoder (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .full_rst_n        (core_full_rst_n),
    .scan_en           (scan_en),
    .fifo_read_en      (in_fifo_read_en),
    .fifo_read_data    (in_fifo_read_data),
    .fifo_empty        (in_fifo_empty),
    .pending_valid     (pending_valid),
    .pending_kernel    (pending_kernel),
    .pending_width     (pending_width),
    .pending_bias      (pending_bias),
    .pending_multiplier(pending_multiplier),
    .pending_shift     (pending_shift),
    .pending_zero_point(pending_zero_point),
    .settings_taken    (settings_taken),
    .stripe_started    (stripe_started),
    .desc_valid        (desc_valid),
    .desc_end          (desc_end),
    .desc_half         (desc_half),
    .desc_act_count0   (desc_act_count0),
    .desc_act_count1   (desc_act_count1),
    .desc_wgt_count    (desc_wgt_count),
    .desc_pop          (desc_pop),
    .half_release      (half_release),
    .half_release_index(half_release_index),
    .act_write_en      (act_write_en),
    .act_write_bank    (act_write_bank),
    .wgt_write_en      (wgt_write_en),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_hold        (|wgt_write_refused),
    .load_cycles       (load_cycles)
  );

  sce_ctrl u_sce_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .full_rst_n        (core_full_rst_n),
    .scan_en           (scan_en),
    .pending_valid     (pending_valid),
    .pending_kernel    (pending_kernel),
    .pending_width     (pending_width),
    .pending_bias      (pending_bias),
    .pending_multiplier(pending_multiplier),
    .pending_shift     (pending_shift),
    .pending_zero_point(pending_zero_point),
    .settings_taken    (settings_taken),
    .stripe_started    (stripe_started),
    .cfg_kernel        (cfg_kernel),
    .cfg_width         (cfg_width),
    .active_bias       (active_bias),
    .active_multiplier (active_multiplier),
    .active_shift      (active_shift),
    .active_zero_point (active_zero_point),
    .desc_valid        (desc_valid),
    .desc_end          (desc_end),
    .desc_half         (desc_half),
    .desc_act_count0   (desc_act_count0),
    .desc_act_count1   (desc_act_count1),
    .desc_wgt_count    (desc_wgt_count),
    .desc_pop          (desc_pop),
    .half_release      (half_release),
    .half_release_index(half_release_index),
    .job_valid         (job_valid),
    .job_half          (job_half),
    .job_act_count0    (job_act_count0),
    .job_act_count1    (job_act_count1),
    .job_last_beat     (job_last_beat),
    .job_wgt_count     (job_wgt_count),
    .act_job_ready     (act_job_ready),
    .wgt_job_ready     (wgt_job_ready),
    .act_done          (act_done),
    .act_done_half     (act_done_half),
    .wgt_done          (wgt_done),
    .wgt_done_half     (wgt_done_half),
    .act_idle          (act_idle),
    .wgt_idle          (wgt_idle),
    .act_credits_home  (act_credits_home),
    .wgt_credits_home  (wgt_credits_home),
    .act_beat_sent     (act_valid),
    .tile_idle         (tile_idle),
    .tile_rst_n        (tile_rst_n),
    .cmd_drain         (cmd_drain),
    .drain_start       (drain_start),
    .stripe_done       (stripe_done),
    .active_cycles     (active_cycles),
    .channel_count     (channel_count),
    .link_ready        (link_ready)
  );

  // ACTIVATIONS
  act_store u_act_store (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .write_en  (act_write_en),
    .write_bank(act_write_bank),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_en   (act_read_en),
    .read_bank (act_read_bank),
    .read_addr (act_read_addr),
    .read_data (act_read_data)
  );

  act_reader u_act_reader (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .cfg_width     (cfg_width),
    .job_valid     (job_valid),
    .job_half      (job_half),
    .job_act_count0(job_act_count0),
    .job_act_count1(job_act_count1),
    .job_last_beat (job_last_beat),
    .job_ready     (act_job_ready),
    .done          (act_done),
    .done_half     (act_done_half),
    .idle          (act_idle),
    .credits_home  (act_credits_home),
    .read_en       (act_read_en),
    .read_bank     (act_read_bank),
    .read_addr     (act_read_addr),
    .read_data     (act_read_data),
    .credit_return (act_credit),
    .act_valid     (act_valid),
    .act_last      (act_last),
    .act_live      (act_live),
    .act_value     (act_value),
    .act_row       (act_row),
    .act_col       (act_col)
  );

  // WEIGHTS
  for (genvar t = 0; t < 4; t++) begin : g_wgt
    logic        read_en;
    logic        read_first;
    logic [7:0]  read_addr;
    logic        read_granted;
    logic [63:0] read_data;

    wgt_store u_wgt_store (
      .clk         (core_clk),
      .write_en    (wgt_write_en[t]),
      .write_addr  (write_addr),
      .write_data  (write_data),
      .read_en     (read_en),
      .read_first  (read_first),
      .read_addr   (read_addr),
      .read_granted(read_granted),
      .write_refused(wgt_write_refused[t]),
      .read_data   (read_data)
    );

    wgt_reader u_wgt_reader (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .cfg_kernel   (cfg_kernel),
      .job_valid    (job_valid),
      .job_half     (job_half),
      .job_wgt_count(job_wgt_count[t]),
      .job_last_beat(job_last_beat),
      .job_ready    (wgt_job_ready[t]),
      .done         (wgt_done[t]),
      .done_half    (wgt_done_half[t]),
      .idle         (wgt_idle[t]),
      .credits_home (wgt_credits_home[t]),
      .read_en      (read_en),
      .read_first   (read_first),
      .read_addr    (read_addr),
      .read_granted (read_granted),
      .read_data    (read_data),
      .load_cycles  (load_cycles),
      .credit_return(wgt_credit[t]),
      .wgt_valid    (wgt_valid[t]),
      .wgt_last     (wgt_last[t]),
      .wgt_live     (wgt_live[t]),
      .wgt_value    (wgt_value[t]),
      .wgt_row      (wgt_row[t]),
      .wgt_col      (wgt_col[t])
    );
  end

  // REQUANTIZATION AND OUTPUT
  for (genvar t = 0; t < 4; t++) begin : g_requant
    requant u_requant (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .bias        (active_bias[4 * t +: 4]),
      .multiplier  (active_multiplier[4 * t +: 4]),
      .shift       (active_shift[4 * t +: 4]),
      .zero_point  (active_zero_point[4 * t +: 4]),
      .drain_valid (drn_valid[t]),
      .drain_data  (drn_data[t]),
      .drn_credit  (drn_credit[t]),
      .result_valid(result_valid[t]),
      .result_word (result_word[t]),
      .result_pop  (result_pop)
    );
  end

  out_pack u_out_pack (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .cfg_width      (cfg_width),
    .drain_start    (drain_start),
    .active_cycles  (active_cycles),
    .channel_count  (channel_count),
    .stripe_done    (stripe_done),
    .result_valid   (result_valid),
    .result_word    (result_word),
    .result_pop     (result_pop),
    .fifo_write_en  (out_fifo_write_en),
    .fifo_write_data(out_fifo_write_data),
    .fifo_full      (out_fifo_full)
  );

  // TILE LANDING FLOPS
  // Tile outputs meet a flop with no logic in front, so these flops carry no reset. After a
  // short reset a tile can still send a pulse from before it, so the outputs are masked until
  // the tiles' own reset has quietened them.
  always_ff @(posedge core_clk) begin
    tile_idle_landed <= tile_idle_pin;
    act_credit_landed <= act_credit_pin;
    wgt_credit_landed <= wgt_credit_pin;
    drn_valid_landed <= drn_valid_pin;
    drn_data <= drn_data_pin;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tile_settle <= 3'd7;
    end else if (tile_settle != 3'd0) begin
      tile_settle <= tile_settle - 3'd1;
    end
  end

  assign tiles_settled = tile_settle == 3'd0;
  assign tile_idle = tiles_settled ? tile_idle_landed : 4'd0;
  assign act_credit = tiles_settled ? act_credit_landed : 4'd0;
  assign wgt_credit = tiles_settled ? wgt_credit_landed : 4'd0;
  assign drn_valid = tiles_settled ? drn_valid_landed : 4'd0;

  // TILES
  sce_tile u_tile0 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .cfg_kernel(cfg_kernel),
    .cfg_width (cfg_width),
    .cmd_drain (cmd_drain),
    .sts_idle  (tile_idle_pin[0]),
    .act_valid (act_valid),
    .act_last  (act_last),
    .act_live  (act_live),
    .act_value (act_value),
    .act_row   (act_row),
    .act_col   (act_col),
    .act_credit(act_credit_pin[0]),
    .wgt_valid (wgt_valid[0]),
    .wgt_last  (wgt_last[0]),
    .wgt_live  (wgt_live[0]),
    .wgt_value (wgt_value[0]),
    .wgt_row   (wgt_row[0]),
    .wgt_col   (wgt_col[0]),
    .wgt_credit(wgt_credit_pin[0]),
    .drn_valid (drn_valid_pin[0]),
    .drn_data  (drn_data_pin[0]),
    .drn_credit(drn_credit[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  sce_tile u_tile1 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .cfg_kernel(cfg_kernel),
    .cfg_width (cfg_width),
    .cmd_drain (cmd_drain),
    .sts_idle  (tile_idle_pin[1]),
    .act_valid (act_valid),
    .act_last  (act_last),
    .act_live  (act_live),
    .act_value (act_value),
    .act_row   (act_row),
    .act_col   (act_col),
    .act_credit(act_credit_pin[1]),
    .wgt_valid (wgt_valid[1]),
    .wgt_last  (wgt_last[1]),
    .wgt_live  (wgt_live[1]),
    .wgt_value (wgt_value[1]),
    .wgt_row   (wgt_row[1]),
    .wgt_col   (wgt_col[1]),
    .wgt_credit(wgt_credit_pin[1]),
    .drn_valid (drn_valid_pin[1]),
    .drn_data  (drn_data_pin[1]),
    .drn_credit(drn_credit[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  sce_tile u_tile2 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .cfg_kernel(cfg_kernel),
    .cfg_width (cfg_width),
    .cmd_drain (cmd_drain),
    .sts_idle  (tile_idle_pin[2]),
    .act_valid (act_valid),
    .act_last  (act_last),
    .act_live  (act_live),
    .act_value (act_value),
    .act_row   (act_row),
    .act_col   (act_col),
    .act_credit(act_credit_pin[2]),
    .wgt_valid (wgt_valid[2]),
    .wgt_last  (wgt_last[2]),
    .wgt_live  (wgt_live[2]),
    .wgt_value (wgt_value[2]),
    .wgt_row   (wgt_row[2]),
    .wgt_col   (wgt_col[2]),
    .wgt_credit(wgt_credit_pin[2]),
    .drn_valid (drn_valid_pin[2]),
    .drn_data  (drn_data_pin[2]),
    .drn_credit(drn_credit[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  sce_tile u_tile3 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .cfg_kernel(cfg_kernel),
    .cfg_width (cfg_width),
    .cmd_drain (cmd_drain),
    .sts_idle  (tile_idle_pin[3]),
    .act_valid (act_valid),
    .act_last  (act_last),
    .act_live  (act_live),
    .act_value (act_value),
    .act_row   (act_row),
    .act_col   (act_col),
    .act_credit(act_credit_pin[3]),
    .wgt_valid (wgt_valid[3]),
    .wgt_last  (wgt_last[3]),
    .wgt_live  (wgt_live[3]),
    .wgt_value (wgt_value[3]),
    .wgt_row   (wgt_row[3]),
    .wgt_col   (wgt_col[3]),
    .wgt_credit(wgt_credit_pin[3]),
    .drn_valid (drn_valid_pin[3]),
    .drn_data  (drn_data_pin[3]),
    .drn_credit(drn_credit[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  assign scan_out[10:8] = 3'b000;

endmodule
