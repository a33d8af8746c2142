// Lane to macro steering of one channel by kernel column parity.
module tile_bank_swap (
  input  logic             clk,
  input  logic             reset,
  input  logic             wgt_col_lsb,
  input  logic             pad_lsb,
  input  logic [1:0]       lane_valid,
  input  logic [1:0][5:0]  lane_address,
  input  logic [1:0]       lane_half,
  input  logic [1:0][15:0] lane_product,
  output logic [1:0]       macro_valid,
  output logic [1:0][5:0]  macro_address,
  output logic [1:0]       macro_half,
  output logic [1:0][15:0] macro_product
);

  logic lane0_parity;

  // Lane 0 holds even input columns, so its output column parity is s[0] ^ P[0]
  always_ff @(posedge clk) begin
    if (reset) begin
      lane0_parity <= 1'b0;
    end else begin
      lane0_parity <= wgt_col_lsb ^ pad_lsb;
    end
  end

  // MACRO SELECT
  for (genvar p = 0; p < 2; p++) begin : g_macro
    logic source;                  // lane feeding macro p
    assign source = lane0_parity ^ 1'(p);
    assign macro_valid[p] = source ? lane_valid[1] : lane_valid[0];
    assign macro_address[p] = source ? lane_address[1] : lane_address[0];
    assign macro_half[p] = source ? lane_half[1] : lane_half[0];
    assign macro_product[p] = source ? lane_product[1] : lane_product[0];
  end

endmodule
