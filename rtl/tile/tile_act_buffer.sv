// Ring of three activation group slots with the lane operand registers.
module tile_act_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            write_valid,
  input  logic            write_last,
  input  logic [1:0]      write_live,
  input  logic [1:0][7:0] write_value,
  input  logic [1:0][3:0] write_row,
  input  logic [1:0][5:0] write_col,
  input  logic            issue,
  input  logic [2:0]      beat,
  input  logic            pop_group,
  output logic            group_ready,
  output logic [2:0]      group_last_beat,
  output logic [1:0]      lane_live,
  output logic [1:0][7:0] lane_value,
  output logic [1:0][3:0] lane_row,
  output logic [1:0][5:0] lane_col
);

  localparam int SLOTS = 3;
  localparam int BEATS = 8;
  localparam int ENTRY = 19;       // live, column, row, value
  localparam int BEAT_BITS = 2 * ENTRY;

  logic [BEAT_BITS-1:0]   entry_q [SLOTS*BEATS];   // beat b of slot s at index 8s+b
  logic [SLOTS-1:0]       complete_q;
  logic [SLOTS-1:0][2:0]  last_beat_q;
  logic [1:0]             write_slot;
  logic [2:0]             write_beat;
  logic [1:0]             read_slot;
  logic [BEAT_BITS-1:0]   write_entry;
  logic [BEAT_BITS-1:0]   read_entry;
  logic [SLOTS-1:0]       fill_mask;
  logic [SLOTS-1:0]       free_mask;
  logic [SLOTS*BEATS-1:0] entry_load;
  logic [SLOTS*BEATS-1:0] entry_select;

  // WRITE SIDE
  for (genvar l = 0; l < 2; l++) begin : g_write_lane
    assign write_entry[ENTRY*l +: ENTRY] = {write_live[l], write_col[l], write_row[l], write_value[l]};
  end

  // Entries have no reset because complete_q guards every read
  for (genvar i = 0; i < SLOTS * BEATS; i++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    assign entry_load[i] = write_valid && {write_slot, write_beat} == 5'(i);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign entry_q[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      write_beat <= '0;
    end else if (write_valid) begin
      if (write_last) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        write_beat <= '0;
      end else begin
        write_beat <= write_beat + 3'd1;
      end
    end
  end

  // SLOT STATE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign fill_mask[s] = write_valid & write_last & (write_slot == s);
    assign free_mask[s] = pop_group & (read_slot == s);

    always_ff @(posedge clk) begin
      if (fill_mask[s]) begin
        last_beat_q[s] <= write_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_q <= '0;
    end else begin
      complete_q <= (complete_q & ~free_mask) | fill_mask;
    end
  end

  // READ SIDE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= '0;
    end else if (pop_group) begin
      read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
    end
  end

  assign group_ready = complete_q[read_slot];
  assign group_last_beat = last_beat_q[read_slot];

  // One-hot AND-OR read, smaller than the binary mux tree
  for (genvar i = 0; i < SLOTS * BEATS; i++) begin : g_select
    assign entry_select[i] = {read_slot, beat} == 5'(i);
  end

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < SLOTS * BEATS; i++) begin
      read_entry = read_entry | ({BEAT_BITS{entry_select[i]}} & entry_q[i]);
    end
  end

  // LANE OPERAND REGISTERS
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [ENTRY-1:0] entry;
    assign entry = read_entry[ENTRY*l +: ENTRY];

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_live[l] <= 1'b0;
      end else begin
        lane_live[l] <= issue & entry[18];
      end
    end

    always_ff @(posedge clk) begin
      lane_col[l] <= entry[17:12];
      lane_row[l] <= entry[11:8];
      lane_value[l] <= entry[7:0];
    end
  end

endmodule
