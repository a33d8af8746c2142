// Output packer: one beat per output position, then the stripe trailer.
module out_pack (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [6:0]        cfg_width,

  input  logic              drain_start,
  input  logic [31:0]       active_cycles,
  input  logic [15:0]       channel_count,
  output logic              stripe_done,

  input  logic [3:0]        result_valid,
  input  logic [3:0][31:0]  result_word,
  output logic              result_pop,

  output logic              fifo_write_en,
  output logic [127:0]      fifo_write_data,
  input  logic              fifo_full
);

  logic       busy;
  logic [8:0] positions_left;
  logic       write_result;
  logic       write_trailer;

  assign write_result = busy && positions_left != 9'd0 && (&result_valid) && !fifo_full;
  assign write_trailer = busy && positions_left == 9'd0 && !fifo_full;
  assign result_pop = write_result;

  assign fifo_write_en = write_result || write_trailer;
  assign fifo_write_data = write_trailer ? {80'd0, channel_count, active_cycles}
                                         : {result_word[3], result_word[2], result_word[1], result_word[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      positions_left <= '0;
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= write_trailer;
      if (drain_start) begin
        busy <= 1'b1;
        positions_left <= {cfg_width, 2'b00};
      end else if (write_trailer) begin
        busy <= 1'b0;
      end else if (write_result) begin
        positions_left <= positions_left - 9'd1;
      end
    end
  end

endmodule
