// Hardened tile with two activation lanes, CHANNELS output channels and their accumulator macros.
module sce_tile #(
  parameter int CHANNELS = 4
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // K is odd, so P = (K - 1) / 2 is K[2:1] and K[0] is not needed.
  input  logic [2:0]              cfg_kernel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]              cfg_width,
  input  logic                    cmd_drain,
  output logic                    sts_idle,
  input  logic                    act_valid,
  input  logic                    act_last,
  input  logic [1:0]              act_live,
  input  logic [15:0]             act_value,
  input  logic [7:0]              act_row,
  input  logic [11:0]             act_col,
  output logic                    act_credit,
  input  logic                    wgt_valid,
  input  logic                    wgt_last,
  input  logic [CHANNELS-1:0]     wgt_live,
  input  logic [8*CHANNELS-1:0]   wgt_value,
  input  logic [3*CHANNELS-1:0]   wgt_row,
  input  logic [3*CHANNELS-1:0]   wgt_col,
  output logic                    wgt_credit,
  output logic                    drn_valid,
  output logic [31:0]             drn_data,
  input  logic                    drn_credit,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis and the tile has no test-only logic.
  input  logic                    test_mode,
  input  logic [1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out
);

  localparam int MACROS = 2 * CHANNELS;

  // PIN REGISTERS
  logic                          rst_n_q;
  logic                          reset;
  logic [1:0]                    pad_q;
  logic [6:0]                    width_q;
  logic                          drain_command_q;
  logic                          act_valid_q;
  logic                          act_last_q;
  logic [1:0]                    act_live_q;
  logic [1:0][7:0]               act_value_q;
  logic [1:0][3:0]               act_row_q;
  logic [1:0][5:0]               act_col_q;
  logic                          wgt_valid_q;
  logic                          wgt_last_q;
  logic [CHANNELS-1:0]           wgt_live_q;
  logic [CHANNELS-1:0][7:0]      wgt_value_q;
  logic [CHANNELS-1:0][2:0]      wgt_row_q;
  logic [CHANNELS-1:0][2:0]      wgt_col_q;
  logic                          drain_credit_q;
  logic                          idle_q;
  logic                          act_credit_q;
  logic                          wgt_credit_q;
  logic                          drain_valid_q;
  logic [31:0]                   drain_data_q;

  // CONTROL
  logic                          datapath_clk;
  logic                          drain_clk;
  logic                          datapath_enable;
  logic                          drain_enable;
  logic                          issue;
  logic [2:0]                    beat;
  logic                          pop_window;
  logic                          pop_group;
  logic                          group_ready;
  logic [2:0]                    group_last_beat;
  logic                          window_ready;
  logic                          window_last;
  logic                          clear_write;
  logic [5:0]                    clear_address;
  logic                          drain_start;
  logic                          drain_busy;
  logic                          idle;
  logic [1:0]                    pad;

  // DATAPATH
  logic [1:0]                    lane_live;
  logic [1:0][7:0]               lane_value;
  logic [1:0][3:0]               lane_row;
  logic [1:0][5:0]               lane_col;
  logic [CHANNELS-1:0]           weight_live;
  logic [CHANNELS-1:0][7:0]      weight_value;
  logic [CHANNELS-1:0][2:0]      weight_row;
  logic [CHANNELS-1:0][2:0]      weight_col;
  logic [1:0][CHANNELS-1:0][15:0] product;
  logic [1:0][CHANNELS-1:0]       product_valid;
  logic [1:0][CHANNELS-1:0][1:0]  product_row;
  logic [1:0][CHANNELS-1:0][5:0]  product_col;
  logic [MACROS-1:0]             update_valid;
  logic [MACROS-1:0][5:0]        update_address;
  logic [MACROS-1:0]             update_half;
  logic [MACROS-1:0][15:0]       update_product;
  logic [MACROS-1:0][63:0]       read_word;

  // DRAIN
  logic [MACROS-1:0]             drain_read;
  logic [MACROS-1:0]             drain_clear;
  logic [5:0]                    drain_address;
  logic                          drain_valid;
  logic [31:0]                   drain_data;

  // INPUT PIN REGISTERS
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pad_q <= '0;
      width_q <= '0;
      drain_command_q <= 1'b0;
      act_valid_q <= 1'b0;
      wgt_valid_q <= 1'b0;
      drain_credit_q <= 1'b0;
    end else begin
      pad_q <= cfg_kernel[2:1];
      width_q <= cfg_width;
      drain_command_q <= cmd_drain;
      act_valid_q <= act_valid;
      wgt_valid_q <= wgt_valid;
      drain_credit_q <= drn_credit;
    end
  end

  // Beat and window fields are used only with their valid bit
  always_ff @(posedge core_clk) begin
    act_last_q <= act_last;
    act_live_q <= act_live;
    act_value_q <= act_value;
    act_row_q <= act_row;
    act_col_q <= act_col;
    wgt_last_q <= wgt_last;
    wgt_live_q <= wgt_live;
    wgt_value_q <= wgt_value;
    wgt_row_q <= wgt_row;
    wgt_col_q <= wgt_col;
  end

  // OUTPUT PIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      idle_q <= 1'b0;
      act_credit_q <= 1'b0;
      wgt_credit_q <= 1'b0;
      drain_valid_q <= 1'b0;
    end else begin
      idle_q <= idle;
      act_credit_q <= pop_group;
      wgt_credit_q <= pop_window;
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    drain_data_q <= drain_data;
  end

  assign sts_idle = idle_q;
  assign act_credit = act_credit_q;
  assign wgt_credit = wgt_credit_q;
  assign drn_valid = drain_valid_q;
  assign drn_data = drain_data_q;
  assign scan_out = 2'b00;

  assign pad = pad_q;

  // CLOCK GATES
  assign drain_enable = reset | drain_start | drain_busy | drain_credit_q;

  clock_gate u_datapath_gate (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .test_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  clock_gate u_drain_gate (
    .clk       (core_clk),
    .enable    (drain_enable),
    .test_en   (scan_en),
    .gated_clk (drain_clk)
  );

  // SEQUENCING
  tile_ctrl u_ctrl (
    .clk             (core_clk),
    .reset           (reset),
    .group_ready     (group_ready),
    .group_last_beat (group_last_beat),
    .window_ready    (window_ready),
    .window_last     (window_last),
    .buffer_write    (act_valid_q | wgt_valid_q),
    .drain_command   (drain_command_q),
    .drain_busy      (drain_busy),
    .issue           (issue),
    .beat            (beat),
    .pop_window      (pop_window),
    .pop_group       (pop_group),
    .clear_write     (clear_write),
    .clear_address   (clear_address),
    .drain_start     (drain_start),
    .datapath_enable (datapath_enable),
    .idle            (idle)
  );

  // BUFFERS
  tile_act_buffer u_act_buffer (
    .clk             (datapath_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_valid     (act_valid_q),
    .write_last      (act_last_q),
    .write_live      (act_live_q),
    .write_value     (act_value_q),
    .write_row       (act_row_q),
    .write_col       (act_col_q),
    .issue           (issue),
    .beat            (beat),
    .pop_group       (pop_group),
    .group_ready     (group_ready),
    .group_last_beat (group_last_beat),
    .lane_live       (lane_live),
    .lane_value      (lane_value),
    .lane_row        (lane_row),
    .lane_col        (lane_col)
  );

  tile_wgt_buffer #(
    .CHANNELS (CHANNELS)
  ) u_wgt_buffer (
    .clk          (datapath_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (wgt_valid_q),
    .write_last   (wgt_last_q),
    .write_live   (wgt_live_q),
    .write_value  (wgt_value_q),
    .write_row    (wgt_row_q),
    .write_col    (wgt_col_q),
    .pop_window   (pop_window),
    .window_ready (window_ready),
    .window_last  (window_last),
    .weight_live  (weight_live),
    .weight_value (weight_value),
    .weight_row   (weight_row),
    .weight_col   (weight_col)
  );

  // MULTIPLIERS
  tile_mul_array #(
    .CHANNELS (CHANNELS)
  ) u_mul_array (
    .clk          (datapath_clk),
    .lane_value   (lane_value),
    .weight_value (weight_value),
    .product      (product)
  );

  // COORDINATES
  for (genvar l = 0; l < 2; l++) begin : g_coord_lane
    for (genvar c = 0; c < CHANNELS; c++) begin : g_coord
      tile_coord u_coord (
        .clk      (datapath_clk),
        .reset    (reset),
        .act_live (lane_live[l]),
        .act_row  (lane_row[l]),
        .act_col  (lane_col[l]),
        .wgt_live (weight_live[c]),
        .wgt_row  (weight_row[c]),
        .wgt_col  (weight_col[c]),
        .pad      (pad),
        .width    (width_q),
        .valid    (product_valid[l][c]),
        .row      (product_row[l][c]),
        .column   (product_col[l][c])
      );
    end
  end

  // BANK SWAP
  for (genvar c = 0; c < CHANNELS; c++) begin : g_swap
    tile_bank_swap u_swap (
      .clk           (datapath_clk),
      .reset         (reset),
      .wgt_col_lsb   (weight_col[c][0]),
      .pad_lsb       (pad[0]),
      .lane_valid    ({product_valid[1][c], product_valid[0][c]}),
      .lane_address  ({product_row[1][c], product_col[1][c][5:2], product_row[0][c], product_col[0][c][5:2]}),
      .lane_half     ({product_col[1][c][1], product_col[0][c][1]}),
      .lane_product  ({product[1][c], product[0][c]}),
      .macro_valid   (update_valid[2*c+1:2*c]),
      .macro_address (update_address[2*c+1:2*c]),
      .macro_half    (update_half[2*c+1:2*c]),
      .macro_product (update_product[2*c+1:2*c])
    );
  end

  // ACCUMULATORS
  for (genvar m = 0; m < MACROS; m++) begin : g_accum
    tile_accum u_accum (
      .clk            (datapath_clk),
      .reset          (reset),
      .update_valid   (update_valid[m]),
      .update_address (update_address[m]),
      .update_half    (update_half[m]),
      .update_product (update_product[m]),
      .drain_read     (drain_read[m]),
      .drain_address  (drain_address),
      .clear_write    (clear_write | drain_clear[m]),
      .clear_address  (clear_write ? clear_address : drain_address),
      .read_word      (read_word[m])
    );
  end

  // DRAIN
  tile_drain #(
    .CHANNELS (CHANNELS)
  ) u_drain (
    .clk          (drain_clk),
    .reset        (reset),
    .start        (drain_start),
    .width        (width_q),
    .credit       (drain_credit_q),
    .read_word    (read_word),
    .read_enable  (drain_read),
    .clear_enable (drain_clear),
    .read_address (drain_address),
    .busy         (drain_busy),
    .data_valid   (drain_valid),
    .data         (drain_data)
  );

endmodule
