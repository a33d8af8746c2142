// Output row and column of one product with the range check, registered in E1.
module tile_coord (
  input  logic       clk,
  input  logic       reset,
  input  logic       act_live,
  input  logic [3:0] act_row,
  input  logic [5:0] act_col,
  input  logic       wgt_live,
  input  logic [2:0] wgt_row,
  input  logic [2:0] wgt_col,
  input  logic [1:0] pad,
  input  logic [6:0] width,
  output logic       valid,
  output logic [1:0] row,
  output logic [5:0] column
);

  logic [7:0] out_row;             // -7 to 15, two's complement
  logic [7:0] out_col;             // -7 to 66, two's complement
  logic       row_in_range;
  logic       col_in_range;

  assign out_row = {4'b0000, act_row} - {5'b00000, wgt_row};
  assign out_col = {2'b00, act_col} - {5'b00000, wgt_col} + {6'b000000, pad};

  assign row_in_range = out_row[7:2] == 6'd0;
  assign col_in_range = ~out_col[7] & (out_col[6:0] < width);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= act_live & wgt_live & row_in_range & col_in_range;
    end
  end

  always_ff @(posedge clk) begin
    row <= out_row[1:0];
    column <= out_col[5:0];
  end

endmodule
