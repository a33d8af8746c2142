// Signed 8x8 multiplier split into two registered partial products and a final add.
module mul8x8 (
  input  logic        clk,
  input  logic [7:0]  multiplicand,
  input  logic [7:0]  multiplier,
  output logic [15:0] product
);

  logic [11:0]   operand;
  logic [47:0]   low_rows;         // row i in bits [12i+11:12i]
  logic [47:0]   high_rows;
  logic [11:0]   partial_low;
  logic [11:0]   partial_high;
  logic [11:0]   partial_low_q;
  logic [11:0]   partial_high_q;

  assign operand = {{4{multiplicand[7]}}, multiplicand};

  // PARTIAL PRODUCTS
  for (genvar i = 0; i < 4; i++) begin : g_row
    assign low_rows[12*i +: 12] = multiplier[i] ? operand << i : 12'd0;
    assign high_rows[12*i +: 12] = multiplier[4+i] ? operand << i : 12'd0;
  end

  // The low nibble of the multiplier is unsigned and the high nibble signed,
  // so the row of multiplier bit 7 is subtracted.
  assign partial_low = low_rows[11:0] + low_rows[23:12] + low_rows[35:24] + low_rows[47:36];
  assign partial_high = high_rows[11:0] + high_rows[23:12] + high_rows[35:24] - high_rows[47:36];

  always_ff @(posedge clk) begin
    partial_low_q <= partial_low;
    partial_high_q <= partial_high;
  end

  // FINAL ADD
  assign product = {{4{partial_low_q[11]}}, partial_low_q} + {partial_high_q, 4'b0000};

endmodule
