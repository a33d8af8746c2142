// Queue of eight weight windows with the channel operand registers.
module tile_wgt_buffer #(
  parameter int CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     write_valid,
  input  logic                     write_last,
  input  logic [CHANNELS-1:0]      write_live,
  input  logic [CHANNELS-1:0][7:0] write_value,
  input  logic [CHANNELS-1:0][2:0] write_row,
  input  logic [CHANNELS-1:0][2:0] write_col,
  input  logic                     pop_window,
  output logic                     window_ready,
  output logic                     window_last,
  output logic [CHANNELS-1:0]      weight_live,
  output logic [CHANNELS-1:0][7:0] weight_value,
  output logic [CHANNELS-1:0][2:0] weight_row,
  output logic [CHANNELS-1:0][2:0] weight_col
);

  localparam int DEPTH = 8;
  localparam int WEIGHT = 15;      // live, column, row, value
  localparam int WINDOW = CHANNELS * WEIGHT;

  logic [WINDOW-1:0]        window_q [DEPTH];
  logic [DEPTH-1:0]         last_q;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [3:0]               count;
  logic [WINDOW-1:0]        write_window;
  logic [WINDOW-1:0]        head_window;
  logic [DEPTH-1:0]         window_load;
  logic [DEPTH-1:0]         window_select;

  // WRITE SIDE
  for (genvar c = 0; c < CHANNELS; c++) begin : g_write_channel
    assign write_window[WEIGHT*c +: WEIGHT] = {write_live[c], write_col[c], write_row[c], write_value[c]};
  end

  // Windows have no reset because count guards every read
  for (genvar i = 0; i < DEPTH; i++) begin : g_window
    logic              window_clk;
    logic [WINDOW-1:0] window;
    logic              last;

    assign window_load[i] = write_valid && write_pointer == 3'(i);

    clock_gate u_window_gate (
      .clk       (clk),
      .enable    (window_load[i]),
      .test_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window <= write_window;
      last <= write_last;
    end

    assign window_q[i] = window;
    assign last_q[i] = last;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_window) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (write_valid & ~pop_window) begin
        count <= count + 4'd1;
      end else if (pop_window & ~write_valid) begin
        count <= count - 4'd1;
      end
    end
  end

  assign window_ready = count != 4'd0;
  assign window_last = last_q[read_pointer];

  // One-hot AND-OR read, smaller than the binary mux tree
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign window_select[i] = read_pointer == 3'(i);
  end

  always_comb begin
    head_window = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_window = head_window | ({WINDOW{window_select[i]}} & window_q[i]);
    end
  end

  // CHANNEL OPERAND REGISTERS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [WEIGHT-1:0] weight;
    assign weight = head_window[WEIGHT*c +: WEIGHT];

    always_ff @(posedge clk) begin
      if (reset) begin
        weight_live[c] <= 1'b0;
      end else begin
        weight_live[c] <= weight[14];
      end
    end

    always_ff @(posedge clk) begin
      weight_col[c] <= weight[13:11];
      weight_row[c] <= weight[10:8];
      weight_value[c] <= weight[7:0];
    end
  end

endmodule
