// Read-modify-write pipeline of one accumulator macro with forwarding, clear and drain read.
module tile_accum (
  input  logic        clk,
  input  logic        reset,
  input  logic        update_valid,
  input  logic [5:0]  update_address,
  input  logic        update_half,
  input  logic [15:0] update_product,
  input  logic        drain_read,
  input  logic [5:0]  drain_address,
  input  logic        clear_write,
  input  logic [5:0]  clear_address,
  output logic [63:0] read_word
);

  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  logic        e3_valid;
  logic [5:0]  e3_address;
  logic        e3_half;
  logic [15:0] e3_product;
  logic        next_write_valid;
  logic [5:0]  next_write_address;
  logic        match_distance1;
  logic        match_distance2;
  logic        match_distance3;

  logic        e4_valid;
  logic [5:0]  e4_address;
  logic        e4_half;
  logic [15:0] e4_product;
  logic [63:0] e4_word;
  logic        forward_write;    // distance 1
  logic        forward_history1; // distance 2
  logic        forward_history2; // distance 3
  logic        forward_none;

  logic        write_valid;
  logic [5:0]  write_address;
  logic [63:0] write_word;
  logic        history1_valid;
  logic [5:0]  history1_address;
  logic [63:0] history1_word;
  logic [63:0] history2_word;

  logic [63:0] base_word;
  logic [31:0] addend;
  logic [16:0] sum_low;
  logic [15:0] addend_high;
  logic [15:0] high_plus_one;
  logic [15:0] high_minus_one;
  logic [15:0] sum_high;
  logic [31:0] sum;
  logic        add_low;
  logic        add_high;
  logic [63:0] result_word;

  // E2 READ PORT
  assign read_enable = update_valid | drain_read;
  assign read_address = drain_read ? drain_address : update_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_valid <= 1'b0;
      e3_address <= '0;
    end else begin
      e3_valid <= update_valid;
      e3_address <= update_address;
    end
  end

  always_ff @(posedge clk) begin
    e3_half <= update_half;
    e3_product <= update_product;
  end

  // E3 FORWARD MATCH
  // The macro read misses the writes of the three updates before it. Their
  // addresses are compared here, one stage early, against the registers they
  // will occupy in E4, so that E4 keeps only the select and the add.
  assign next_write_valid = clear_write | e4_valid;
  assign next_write_address = clear_write ? clear_address : e4_address;
  assign match_distance1 = next_write_valid && next_write_address == e3_address;
  assign match_distance2 = write_valid && write_address == e3_address;
  assign match_distance3 = history1_valid && history1_address == e3_address;

  // The word is registered every cycle so that drain reads use the same register.
  always_ff @(posedge clk) begin
    if (reset) begin
      e4_valid <= 1'b0;
      e4_address <= '0;
      forward_write <= 1'b0;
      forward_history1 <= 1'b0;
      forward_history2 <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_address <= e3_address;
      forward_write <= match_distance1;
      forward_history1 <= ~match_distance1 & match_distance2;
      forward_history2 <= ~match_distance1 & ~match_distance2 & match_distance3;
    end
  end

  always_ff @(posedge clk) begin
    e4_half <= e3_half;
    e4_product <= e3_product;
    e4_word <= read_data;
  end

  assign read_word = e4_word;

  // E4 SELECT AND ADD
  // The forward flags are exclusive by construction, so the select is an AND-OR.
  assign forward_none = ~(forward_write | forward_history1 | forward_history2);

  assign base_word = ({64{forward_write}} & write_word) |
                     ({64{forward_history1}} & history1_word) |
                     ({64{forward_history2}} & history2_word) |
                     ({64{forward_none}} & e4_word);

  assign addend = e4_half ? base_word[63:32] : base_word[31:0];

  // The upper half is a carry select of the upper addend, one up or one down,
  // to keep the carry chain of the E4 loop at 16 bits.
  assign sum_low = {1'b0, addend[15:0]} + {1'b0, e4_product};
  assign addend_high = addend[31:16];
  assign high_plus_one = addend_high + 16'd1;
  assign high_minus_one = addend_high - 16'd1;

  assign sum_high = (~e4_product[15] & sum_low[16]) ? high_plus_one :
                    (e4_product[15] & ~sum_low[16]) ? high_minus_one :
                    addend_high;

  assign sum = {sum_high, sum_low[15:0]};

  // A clear drops both selects, which writes zero without a separate gate per bit
  assign add_low = ~clear_write & ~e4_half;
  assign add_high = ~clear_write & e4_half;
  assign result_word[31:0] = ({32{add_low}} & sum) | ({32{add_high}} & base_word[31:0]);
  assign result_word[63:32] = ({32{add_high}} & sum) | ({32{add_low}} & base_word[63:32]);

  // E5 WRITE REGISTER AND HISTORY
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_address <= '0;
    end else if (clear_write) begin
      write_valid <= 1'b1;
      write_address <= clear_address;
    end else begin
      write_valid <= e4_valid;
      write_address <= e4_address;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= result_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history1_valid <= 1'b0;
      history1_address <= '0;
    end else begin
      history1_valid <= write_valid;
      history1_address <= write_address;
    end
  end

  // Words are read only through the valid bits beside them
  always_ff @(posedge clk) begin
    history1_word <= write_word;
    history2_word <= history1_word;
  end

  // MACRO
  sram_64x64_1r1w u_sram (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_address),
    .read_data  (read_data),
    .write_en   (write_valid),
    .write_addr (write_address),
    .write_data (write_word)
  );

endmodule
