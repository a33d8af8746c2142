// Step sequencing, accumulator clear, drain start and idle status of the tile.
module tile_ctrl (
  input  logic       clk,
  input  logic       reset,
  input  logic       group_ready,
  input  logic [2:0] group_last_beat,
  input  logic       window_ready,
  input  logic       window_last,
  input  logic       buffer_write,     // beat or window entering a buffer
  input  logic       drain_command,
  input  logic       drain_busy,
  output logic       issue,
  output logic [2:0] beat,
  output logic       pop_window,
  output logic       pop_group,
  output logic       clear_write,
  output logic [5:0] clear_address,
  output logic       drain_start,
  output logic       datapath_enable,
  output logic       idle
);

  localparam int TAIL = 8;         // cycles from a step to its last history shift

  logic       clearing;
  logic [5:0] clear_count;
  logic [2:0] beat_count;
  logic [3:0] busy_count;           // cycles of the tail still to run
  logic       work_ready;
  logic       last_beat;
  logic       activity;

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 6'd1;
      if (clear_count == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing;
  assign clear_address = clear_count;

  // STEP ISSUE
  assign work_ready = group_ready & window_ready;
  assign issue = work_ready & ~clearing & ~drain_busy & ~drain_command;
  assign last_beat = beat_count == group_last_beat;
  assign pop_window = issue & last_beat;
  assign pop_group = pop_window & window_last;
  assign beat = beat_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
    end else if (issue) begin
      if (last_beat) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // DRAIN START
  assign drain_start = drain_command & ~drain_busy & ~clearing;

  // ACTIVITY AND IDLE
  // The tail count keeps the datapath clock running until the last update has
  // been written and has left both forwarding history registers.
  assign activity = issue | clearing | drain_busy | drain_command;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count <= '0;
    end else if (activity) begin
      busy_count <= 4'(TAIL);
    end else if (busy_count != 4'd0) begin
      busy_count <= busy_count - 4'd1;
    end
  end

  assign datapath_enable = reset | activity | buffer_write | (busy_count != 4'd0);
  assign idle = ~(reset | activity | work_ready | (busy_count != 4'd0));

endmodule
