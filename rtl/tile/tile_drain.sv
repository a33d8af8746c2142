// Drain of the stripe's sums in output order with credits and clear of every read word.
module tile_drain #(
  parameter int CHANNELS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            start,
  input  logic [6:0]                      width,
  input  logic                            credit,
  input  logic [128*CHANNELS-1:0]         read_word,      // macro m in bits [64m+63:64m]
  output logic [2*CHANNELS-1:0]           read_enable,
  output logic [2*CHANNELS-1:0]           clear_enable,
  output logic [5:0]                      read_address,
  output logic                            busy,
  output logic                            data_valid,
  output logic [31:0]                     data
);

  localparam int MACROS = 2 * CHANNELS;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int MACRO_BITS = CHANNEL_BITS + 1;
  localparam int STAGES = 3;       // request, macro read, read word

  logic                    active;
  logic [1:0]              row;
  logic [5:0]              column;
  logic [CHANNEL_BITS-1:0] channel;
  logic [3:0]              credits;
  logic                    step;
  logic                    last_channel;
  logic                    last_column;
  logic                    last_half;
  logic [6:0]              next_column;
  logic [6:0]              partner_column;
  logic [MACRO_BITS-1:0]   macro;

  logic [STAGES-1:0]                       select_valid;
  logic [STAGES-1:0][MACRO_BITS-1:0]       select_macro;
  logic [STAGES-1:0]                       select_half;
  logic [2*MACROS-1:0]                     half_select;

  // POSITION COUNTERS
  assign step = active & (credits != 4'd0);
  assign next_column = {1'b0, column} + 7'd1;
  assign partner_column = {1'b0, column} + 7'd2;
  assign last_channel = channel == CHANNEL_BITS'(CHANNELS - 1);
  assign last_column = next_column == width;
  assign macro = {channel, column[0]};

  // A word is cleared after its last in-range half, which is half 0 when the
  // partner column 4j+p+2 is past the stripe width.
  assign last_half = column[1] | (partner_column >= width);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      row <= '0;
      column <= '0;
      channel <= '0;
    end else if (start) begin
      active <= 1'b1;
      row <= '0;
      column <= '0;
      channel <= '0;
    end else if (step) begin
      if (!last_channel) begin
        channel <= channel + CHANNEL_BITS'(1);
      end else begin
        channel <= '0;
        if (!last_column) begin
          column <= column + 6'd1;
        end else begin
          column <= '0;
          row <= row + 2'd1;
          if (row == 2'd3) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'd8;
    end else if (step & ~credit) begin
      credits <= credits - 4'd1;
    end else if (credit & ~step) begin
      credits <= credits + 4'd1;
    end
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      clear_enable <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        read_enable[m] <= step & (macro == MACRO_BITS'(m));
        clear_enable[m] <= step & last_half & (macro == MACRO_BITS'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {row, column[5:2]};
  end

  // WORD SELECT PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= '0;
    end else begin
      select_valid <= {select_valid[STAGES-2:0], step};
    end
  end

  always_ff @(posedge clk) begin
    select_macro <= {select_macro[STAGES-2:0], macro};
    select_half <= {select_half[STAGES-2:0], column[1]};
  end

  // The select is decoded to one bit per macro half and the halves are
  // AND-ORed, which maps to about half the cells of a binary mux tree.
  for (genvar h = 0; h < 2 * MACROS; h++) begin : g_half
    assign half_select[h] = {select_macro[STAGES-1], select_half[STAGES-1]} == (MACRO_BITS + 1)'(h);
  end

  always_comb begin
    data = '0;
    for (int h = 0; h < 2 * MACROS; h++) begin
      data = data | ({32{half_select[h]}} & read_word[32*h +: 32]);
    end
  end
  assign data_valid = select_valid[STAGES-1];
  assign busy = active | (|select_valid);

endmodule
