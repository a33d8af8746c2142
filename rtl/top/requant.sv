// Requantization lane for the drained sums of one tile.
module requant (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Settings of the tile's four channels
  input  logic [3:0][31:0]  bias,
  input  logic [3:0][15:0]  multiplier,
  input  logic [3:0][4:0]   shift,
  input  logic [3:0][7:0]   zero_point,

  // Tile drain
  input  logic              drain_valid,
  input  logic [31:0]       drain_data,
  output logic              drn_credit,

  // Output position words
  output logic              result_valid,
  output logic [31:0]       result_word,
  input  logic              result_pop
);

  localparam int BUFFER_DEPTH = 8;
  localparam int WORD_DEPTH = 2;
  localparam logic [3:0] BYTE_LIMIT = 4'd11;  // two words and three assembled bytes

  logic        gated_clk;
  logic        clock_enable;

  // Drain buffer
  logic [31:0] buffer_data [BUFFER_DEPTH];
  logic [31:0] buffer_head;
  logic [31:0] bias_selected;
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [3:0]  buffer_count;
  logic        take;
  logic [3:0]  reserved;
  logic [1:0]  channel;

  // Pipeline
  logic               biased_valid;
  logic [1:0]         biased_channel;
  logic signed [32:0] biased;
  logic [15:0]        biased_multiplier;
  logic               product_valid;
  logic [1:0]         product_channel;
  logic [16:0][48:0]  partial;           // rows of the product, then carry-save sums
  logic [48:0]        product_sum;
  logic [48:0]        product_carry;
  logic               scaled_valid;
  logic [1:0]         scaled_channel;
  logic signed [48:0] scaled;
  logic               shifted_valid;
  logic [1:0]         shifted_channel;
  logic signed [10:0] shifted;
  logic               shifted_fits;
  logic               shifted_negative;

  logic signed [49:0] shifted_wide;
  logic signed [11:0] rounded;
  logic signed [11:0] offset;
  logic [7:0]         clamped;

  // Assembly and words
  logic [2:0][7:0]             assembly;
  logic [WORD_DEPTH-1:0][31:0] word_data;
  logic                        word_write;
  logic                        word_read;
  logic [1:0]                  word_count;
  logic                        word_push;

  // CLOCK GATE
  assign clock_enable = !rst_n || drain_valid || buffer_count != 4'd0 || reserved != 4'd0 || drn_credit;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .test_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // DRAIN BUFFER
  // A sum is taken only when its result byte is sure to find room, and every take returns a credit.
  assign take = buffer_count != 4'd0 && reserved != BYTE_LIMIT;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      buffer_write <= 3'd0;
      buffer_read <= 3'd0;
      buffer_count <= 4'd0;
      reserved <= 4'd0;
      channel <= 2'd0;
      drn_credit <= 1'b0;
    end else begin
      if (drain_valid) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (take) begin
        buffer_read <= buffer_read + 3'd1;
        channel <= channel + 2'd1;
      end
      buffer_count <= buffer_count + {3'b000, drain_valid} - {3'b000, take};
      reserved <= reserved + {3'b000, take} - (result_pop ? 4'd4 : 4'd0);
      drn_credit <= take;
    end
  end

  // Entries carry no reset, since buffer_count guards them, and each entry has its own clock gate
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry;

    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (drain_valid && buffer_write == 3'(i)),
      .test_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= drain_data;
    end

    assign buffer_data[i] = entry;
  end

  // BIAS
  assign buffer_head = buffer_data[buffer_read];
  assign bias_selected = bias[channel];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      biased_valid <= 1'b0;
      biased_channel <= 2'd0;
    end else begin
      biased_valid <= take;
      biased_channel <= channel;
    end
  end

  // Pipeline data carries no reset, since the stage valid bits guard it
  always_ff @(posedge gated_clk) begin
    biased <= $signed({buffer_head[31], buffer_head}) + $signed({bias_selected[31], bias_selected});
    biased_multiplier <= multiplier[channel];
  end

  // MULTIPLY
  // The product leaves this stage in carry-save form, as a sum and a carry word, and the next
  // stage adds the two.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_channel <= 2'd0;
    end else begin
      product_valid <= biased_valid;
      product_channel <= biased_channel;
    end
  end

  // Row i is the biased sum times multiplier bit i. Its sign bit is inverted and a constant row
  // of 2^48 + 2^32 makes up for it, which leaves no sign extension to add.
  always_comb begin
    logic [16:0][48:0] compressed;
    int                rows;
    int                groups;

    for (int i = 0; i < 16; i++) begin
      partial[i] = 49'({!(biased_multiplier[i] && biased[32]),
                        biased[31:0] & {32{biased_multiplier[i]}}}) << i;
    end
    partial[16] = 49'h1_0001_0000_0000;

    // Three rows to two at each level, from 17 rows down to 2
    rows = 17;
    for (int level = 0; level < 6; level++) begin
      groups = rows / 3;
      compressed = '0;
      for (int g = 0; g < 5; g++) begin
        if (g < groups) begin
          compressed[2 * g] = partial[3 * g] ^ partial[3 * g + 1] ^ partial[3 * g + 2];
          compressed[2 * g + 1] = ((partial[3 * g] & partial[3 * g + 1])
                                   | (partial[3 * g] & partial[3 * g + 2])
                                   | (partial[3 * g + 1] & partial[3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 17; r++) begin
        if (r >= 3 * groups && r < rows) begin
          compressed[r - groups] = partial[r];
        end
      end
      partial = compressed;
      rows = rows - groups;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_sum <= partial[0];
    product_carry <= partial[1];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_channel <= 2'd0;
    end else begin
      scaled_valid <= product_valid;
      scaled_channel <= product_channel;
    end
  end

  always_ff @(posedge gated_clk) begin
    scaled <= product_sum + product_carry;
  end

  // SHIFT
  // Twice the product is shifted, which keeps one fraction bit, so the rounding becomes an
  // increment and a one-bit shift in the next stage.
  assign shifted_wide = $signed({scaled, 1'b0}) >>> shift[scaled_channel];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_channel <= 2'd0;
    end else begin
      shifted_valid <= scaled_valid;
      shifted_channel <= scaled_channel;
    end
  end

  always_ff @(posedge gated_clk) begin
    shifted <= shifted_wide[10:0];
    shifted_fits <= (&shifted_wide[49:10]) || !(|shifted_wide[49:10]);
    shifted_negative <= shifted_wide[49];
  end

  // ROUND, ZERO POINT AND CLAMP
  always_comb begin
    rounded = (12'(shifted) + 12'sd1) >>> 1;
    offset = rounded + 12'($signed(zero_point[shifted_channel]));
    if (!shifted_fits) begin
      clamped = shifted_negative ? 8'h80 : 8'h7f;
    end else if (offset > 12'sd127) begin
      clamped = 8'h7f;
    end else if (offset < -12'sd128) begin
      clamped = 8'h80;
    end else begin
      clamped = offset[7:0];
    end
  end

  // POSITION WORDS
  assign word_push = shifted_valid && shifted_channel == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      word_write <= 1'b0;
      word_read <= 1'b0;
      word_count <= 2'd0;
    end else begin
      if (word_push) begin
        word_write <= !word_write;
      end
      if (result_pop) begin
        word_read <= !word_read;
      end
      word_count <= word_count + {1'b0, word_push} - {1'b0, result_pop};
    end
  end

  // Bytes and words carry no reset, since the valid bits and word_count guard them
  always_ff @(posedge gated_clk) begin
    if (shifted_valid && shifted_channel != 2'd3) begin
      assembly[shifted_channel] <= clamped;
    end
  end

  for (genvar i = 0; i < WORD_DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (word_push && word_write == 1'(i)),
      .test_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {clamped, assembly[2], assembly[1], assembly[0]};
    end

    assign word_data[i] = word;
  end

  assign result_valid = word_count != 2'd0;
  assign result_word = word_data[word_read];

endmodule
