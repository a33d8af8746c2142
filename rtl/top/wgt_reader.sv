// Weight reader of one tile: replays the channel's windows once per group.
module wgt_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   cfg_kernel,

  // Jobs
  input  logic         job_valid,
  input  logic         job_half,
  input  logic [6:0]   job_wgt_count,
  input  logic [8:0]   job_last_beat,
  output logic         job_ready,
  output logic         done,
  output logic         done_half,
  output logic         idle,
  output logic         credits_home,

  // Weight memory
  output logic         read_en,
  output logic         read_first,      // the read should win over the decoder's write
  output logic [7:0]   read_addr,
  input  logic         read_granted,
  input  logic [63:0]  read_data,
  input  logic [9:0]   load_cycles,     // cycles until the decoder has written its channel packet

  // Tile
  input  logic         credit_return,
  output logic         wgt_valid,
  output logic         wgt_last,
  output logic [3:0]   wgt_live,
  output logic [31:0]  wgt_value,
  output logic [11:0]  wgt_row,
  output logic [11:0]  wgt_col
);

  localparam int DEPTH = 3;
  // Cycles of work waiting for the tile at or below which the reader asks for the port ahead of the
  // decoder. They cover the credit return and a read's way to the tile (read_first register, read,
  // window buffer, decode stage and the tile's input register), with a few cycles in hand.
  localparam int LOW_CYCLES = 12;
  // Cycles from the decoder's last write of a channel packet to the first window that the packet
  // can give the tile: descriptor, job issue, read request, read and window buffer
  localparam int LOAD_LATENCY = 16;

  logic        gated_clk;
  logic        clock_enable;
  logic        position_clk;
  logic        window_clk;
  logic        advance;
  logic        stall;

  // Job queue
  logic [1:0]      job_store_half;
  logic [1:0][6:0] job_store_count;
  logic [1:0][5:0] job_store_last_group;
  logic [1:0][1:0] job_store_last_shift;
  logic [3:0]      job_last_beats;
  logic            job_head;
  logic [1:0]      job_count;
  logic            job_pop;

  // Read requests
  logic [6:0]  window;
  logic [5:0]  group;
  logic        next_null;
  logic        next_last;
  logic        load;
  logic        granted;
  logic [1:0]  reserved;
  logic        req_valid;
  logic        req_null;
  logic        req_first;
  logic        req_last;
  logic        req_job_last;
  logic        req_half;
  logic        rdv_valid;
  logic        rdv_null;
  logic        rdv_first;
  logic        rdv_last;

  // Window buffer
  logic [DEPTH-1:0][63:0] buffer_data;
  logic [63:0] buffer_head;
  logic [DEPTH-1:0]       buffer_first;
  logic [DEPTH-1:0]       buffer_last;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_count;
  logic        buffer_pop;

  // Decode stages
  logic        position_valid;
  logic        position_last;
  logic [6:0][7:0] multiple;
  logic [3:0][7:0] position_value;
  logic [3:0]  position_live;
  logic [3:0][2:0] row_next;
  logic [3:0][2:0] column_next;

  // Credits
  logic [3:0]  credit_count;

  // Port arbitration
  logic [5:0]  last_group;
  logic [1:0]  group_shift;     // beats of the group being read, rounded down to a power of two
  logic [1:0]  next_shift;      // the same for the group after it
  logic [6:0]  windows;
  logic [6:0]  windows_left;
  logic [10:0] work_left;
  logic [4:0]  windows_waiting;
  logic [7:0]  cycles_waiting;

  // CLOCK GATE
  assign clock_enable = !rst_n || job_valid || !idle || credit_return;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .test_en  (scan_en),
    .gated_clk(gated_clk)
  );

  assign idle = job_count == 2'd0 && !req_valid && !rdv_valid && buffer_count == 2'd0
             && !position_valid && !wgt_valid;

  // JOB QUEUE
  assign job_ready = job_count != 2'd2;

  // Beats of the job's last group rounded down to a power of two, as a shift
  assign job_last_beats = 4'(job_last_beat[2:0]) + 4'd1;

  // Entries carry no reset, since job_count guards them
  always_ff @(posedge gated_clk) begin
    if (job_valid) begin
      job_store_half[job_head ^ job_count[0]] <= job_half;
      job_store_count[job_head ^ job_count[0]] <= job_wgt_count;
      job_store_last_group[job_head ^ job_count[0]] <= job_last_beat[8:3];
      job_store_last_shift[job_head ^ job_count[0]] <= job_last_beats[3] ? 2'd3
                                                     : job_last_beats[2] ? 2'd2
                                                     : job_last_beats[1] ? 2'd1
                                                     : 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      job_head <= 1'b0;
      job_count <= 2'd0;
    end else begin
      if (job_pop) begin
        job_head <= !job_head;
      end
      job_count <= job_count + {1'b0, job_valid} - {1'b0, job_pop};
    end
  end

  // READ REQUESTS
  // A tile with no windows still gets one null window per group.
  assign next_null = job_store_count[job_head] == 7'd0;
  assign next_last = next_null || window == job_store_count[job_head] - 7'd1;
  assign granted = req_valid && (req_null || read_granted);
  assign load = job_count != 2'd0 && (!req_valid || granted) && (reserved != 2'(DEPTH) || buffer_pop);
  assign job_pop = load && next_last && group == job_store_last_group[job_head];
  assign read_en = req_valid && !req_null;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window <= '0;
      group <= '0;
      reserved <= 2'd0;
      req_valid <= 1'b0;
      req_null <= 1'b0;
      req_job_last <= 1'b0;
      rdv_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (load) begin
        req_valid <= 1'b1;
        req_null <= next_null;
        req_job_last <= job_pop;
        if (next_last) begin
          window <= '0;
          group <= job_pop ? 6'd0 : group + 6'd1;
        end else begin
          window <= window + 7'd1;
        end
      end else if (granted) begin
        req_valid <= 1'b0;
      end
      reserved <= reserved + {1'b0, load} - {1'b0, buffer_pop};
      rdv_valid <= granted;
      done <= granted && req_job_last;
    end
  end

  // Request fields carry no reset, since req_valid, rdv_valid and done guard them
  always_ff @(posedge gated_clk) begin
    if (load) begin
      read_addr <= {job_store_half[job_head], window};
      req_first <= window == 7'd0;
      req_last <= next_last;
      req_half <= job_store_half[job_head];
    end
    rdv_null <= req_null;
    rdv_first <= req_first;
    rdv_last <= req_last;
    done_half <= req_half;
  end

  // PORT ARBITRATION
  // The weight macro has one port, which this reader's reads of the current channel share with the
  // decoder's writes of the next one. The decoder's write wins unless both of these hold:
  // - the tile is about to run dry: the work waiting for it comes to at most LOW_CYCLES. Of the
  //   windows waiting in its queue and the buffer, the one in the array may have a single cycle
  //   left, and each other one lasts the beats of the group being read.
  // - the decoder has time to spare: work_left exceeds the cycles that the decoder needs to finish
  //   its packet plus LOAD_LATENCY. The channel then runs on after the packet is written, so a cycle
  //   lent to the read costs the next channel nothing, since its windows could not start before
  //   this channel ends.
  // work_left counts the windows not yet requested in the current group and the windows of the next
  // group, each for its group's beats, so it never exceeds the cycles still to come. Every group
  // before the last has eight beats, and the last group's beats are rounded down to a power of two,
  // so neither count needs a multiplier.
  assign last_group = job_store_last_group[job_head];
  assign group_shift = group == last_group ? job_store_last_shift[job_head] : 2'd3;
  assign next_shift = group + 6'd1 == last_group ? job_store_last_shift[job_head] : 2'd3;
  assign windows = job_store_count[job_head] == 7'd0 ? 7'd1 : job_store_count[job_head];
  assign windows_left = windows - window;
  assign work_left = group == last_group ? 11'(windows_left) << group_shift
                   : (11'(windows_left) << 3) + (11'(windows) << next_shift);
  assign windows_waiting = 5'(4'd8 - credit_count) + 5'(buffer_count);
  assign cycles_waiting = windows_waiting == 5'd0 ? 8'd0 : (8'(windows_waiting - 5'd1) << group_shift) + 8'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
    end else begin
      read_first <= job_count != 2'd0 && cycles_waiting <= 8'(LOW_CYCLES)
                 && work_left > 11'(load_cycles) + 11'(LOAD_LATENCY);
    end
  end

  // WINDOW BUFFER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (rdv_valid) begin
        buffer_write <= (buffer_write == 2'(DEPTH - 1)) ? 2'd0 : buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 2'(DEPTH - 1)) ? 2'd0 : buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, rdv_valid} - {1'b0, buffer_pop};
    end
  end

  // Entries carry no reset, since buffer_count guards them, and each entry has its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic        entry_first;
    logic        entry_last;

    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (rdv_valid && buffer_write == 2'(i)),
      .test_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rdv_null ? 64'd0 : read_data;
      entry_first <= rdv_first;
      entry_last <= rdv_last;
    end

    assign buffer_data[i] = entry_data;
    assign buffer_first[i] = entry_first;
    assign buffer_last[i] = entry_last;
  end

  // RUN-LENGTH POSITION
  // Positions restart at -1 for every group, since the windows are replayed per group.
  assign buffer_pop = advance && buffer_count != 2'd0;
  assign buffer_head = buffer_data[buffer_read];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (advance) begin
      position_valid <= buffer_pop;
    end
  end

  // Window fields carry no reset, since position_valid guards them. The enable is buffer_pop
  // written out, because lint reports a net that feeds both a clock gate and a flop.
  clock_gate u_position_clock_gate (
    .clk      (clk),
    .enable   (!(stall || buffer_count == 2'd0)),
    .test_en  (scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_last <= buffer_last[buffer_read];
    for (int c = 0; c < 4; c++) begin
      position_value[c] <= buffer_head[16 * c +: 8];
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      multiple[k] = 8'(k) * {5'b00000, cfg_kernel};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] position;
    logic [7:0] zero_count;
    logic [2:0] base;

    assign zero_count = buffer_head[16 * c + 8 +: 8];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        position <= '0;
      end else if (buffer_pop) begin
        if (buffer_first[buffer_read]) begin
          position <= zero_count;
        end else begin
          position <= position + zero_count + 8'd1;
        end
      end
    end

    assign position_live[c] = position_value[c] != 8'd0;

    // KERNEL ROW AND COLUMN
    // Only the low three bits of the column are kept, since the column is below K.
    always_comb begin
      row_next[c] = 3'd0;
      for (int k = 1; k < 7; k++) begin
        if (position >= multiple[k]) begin
          row_next[c] = 3'(k);
        end
      end
    end

    assign base = 3'(multiple[row_next[c]]);
    assign column_next[c] = position[2:0] - base;
  end

  // CREDITS AND OUTPUT
  assign stall = position_valid && credit_count == 4'd0;
  assign advance = !stall;
  assign credits_home = credit_count == 4'd8;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credit_count <= 4'd8;
    end else begin
      credit_count <= credit_count - {3'b000, position_valid && advance} + {3'b000, credit_return};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wgt_valid <= 1'b0;
      wgt_last <= 1'b0;
      wgt_live <= '0;
    end else begin
      wgt_valid <= position_valid && advance;
      if (position_valid && advance) begin
        wgt_last <= position_last;
        wgt_live <= position_live;
      end
    end
  end

  // Window data carries no reset, since wgt_valid guards it at the tile
  clock_gate u_window_clock_gate (
    .clk      (clk),
    .enable   (position_valid && advance),
    .test_en  (scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int c = 0; c < 4; c++) begin
      wgt_value[8 * c +: 8] <= position_value[c];
      wgt_row[3 * c +: 3] <= row_next[c];
      wgt_col[3 * c +: 3] <= column_next[c];
    end
  end

endmodule
