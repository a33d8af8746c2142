// Two lanes by CHANNELS signed multipliers, products valid in E2.
module tile_mul_array #(
  parameter int CHANNELS = 4
) (
  input  logic                                clk,
  input  logic [1:0][7:0]                     lane_value,
  input  logic [CHANNELS-1:0][7:0]            weight_value,
  output logic [1:0][CHANNELS-1:0][15:0]      product
);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      mul8x8 u_mul (
        .clk          (clk),
        .multiplicand (lane_value[l]),
        .multiplier   (weight_value[c]),
        .product      (product[l][c])
      );
    end
  end

endmodule
