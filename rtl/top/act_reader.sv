// Activation reader: lane cursors, position decode and group broadcast to the tiles.
module act_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   cfg_width,

  // Jobs
  input  logic         job_valid,
  input  logic         job_half,
  input  logic [8:0]   job_act_count0,
  input  logic [8:0]   job_act_count1,
  input  logic [8:0]   job_last_beat,
  output logic         job_ready,
  output logic         done,
  output logic         done_half,
  output logic         idle,
  output logic         credits_home,

  // Activation memory
  output logic         read_en,
  output logic         read_bank,
  output logic [7:0]   read_addr,
  input  logic [63:0]  read_data,

  // Tiles
  input  logic [3:0]   credit_return,
  output logic         act_valid,
  output logic         act_last,
  output logic [1:0]   act_live,
  output logic [15:0]  act_value,
  output logic [7:0]   act_row,
  output logic [11:0]  act_col
);

  localparam int PAIRS = 3;

  logic        gated_clk;
  logic        clock_enable;
  logic        beat_clk;
  logic        advance;
  logic        stall;

  // Job queue
  logic [1:0]      job_store_half;
  logic [1:0][8:0] job_store_count0;
  logic [1:0][8:0] job_store_count1;
  logic [1:0][8:0] job_store_last;
  logic            job_head;
  logic [1:0]      job_count;
  logic [1:0]      jobs_fetched;
  logic            fetch_index;
  logic            fetch_active;
  logic            job_pop;
  logic            job_fetched;

  // Fetch
  logic [6:0]  fetch_pair;
  logic        fetch_lane;
  logic [1:0]  reserved;
  logic        issue_first;
  logic        issue_second;
  logic        rdv_valid;
  logic        rdv_lane;

  // Pair buffer
  logic [PAIRS-1:0][63:0] pair_low;
  logic [PAIRS-1:0][63:0] pair_high;
  logic [1:0]  pair_write;
  logic [1:0]  pair_read;
  logic [1:0]  pair_count;
  logic        pair_pop;

  // Unpack stage
  logic        produce;
  logic [8:0]  beat_index;
  logic        last_of_job;
  logic [1:0]  slot;
  logic        unpack_valid;
  logic [15:0] unpack_entry [2];
  logic [63:0] head_low;
  logic [63:0] head_high;
  logic [6:0]  fetch_last_pair;
  logic [1:0]  unpack_has;
  logic        unpack_first_job;
  logic        unpack_first_group;
  logic        unpack_last_group;

  // Position stage
  logic        position_valid;
  logic        position_first_group;
  logic        position_last_group;

  // Compare stage
  logic [1:0][6:0] lane_width;
  logic        compare_valid;
  logic        compare_first_group;
  logic        compare_last_group;

  // Row and column stage
  logic        coord_valid;
  logic [1:0][3:0] coord_row;
  logic [1:0][5:0] coord_col;
  logic [1:0][7:0] coord_value;
  logic [1:0]  coord_live;
  logic        coord_first_group;
  logic        coord_last_group;

  // Credits
  logic [3:0][1:0] credit_count;
  logic        credits_ok;
  logic        send_group;

  // CLOCK GATE
  assign clock_enable = !rst_n || job_valid || !idle || (|credit_return);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .test_en  (scan_en),
    .gated_clk(gated_clk)
  );

  assign idle = job_count == 2'd0 && reserved == 2'd0 && !read_en && !rdv_valid && !unpack_valid
             && !position_valid && !compare_valid && !coord_valid && !act_valid;

  // JOB QUEUE
  assign job_ready = job_count != 2'd2;
  assign fetch_index = job_head ^ jobs_fetched[0];
  assign fetch_active = jobs_fetched != job_count;

  // Entries carry no reset, since job_count guards them
  always_ff @(posedge gated_clk) begin
    if (job_valid) begin
      job_store_half[job_head ^ job_count[0]] <= job_half;
      job_store_count0[job_head ^ job_count[0]] <= job_act_count0;
      job_store_count1[job_head ^ job_count[0]] <= job_act_count1;
      job_store_last[job_head ^ job_count[0]] <= job_last_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      job_head <= 1'b0;
      job_count <= 2'd0;
      jobs_fetched <= 2'd0;
    end else begin
      if (job_pop) begin
        job_head <= !job_head;
      end
      job_count <= job_count + {1'b0, job_valid} - {1'b0, job_pop};
      jobs_fetched <= jobs_fetched + {1'b0, job_fetched} - {1'b0, job_pop};
    end
  end

  // FETCH
  // Each pair is a lane 0 word and a lane 1 word, read in two cycles, holding four beats.
  assign issue_first = fetch_active && !fetch_lane && (reserved != 2'(PAIRS));
  assign issue_second = fetch_lane;
  assign fetch_last_pair = 7'(job_store_last[fetch_index] >> 2);
  assign job_fetched = issue_second && fetch_pair == fetch_last_pair;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_pair <= '0;
      fetch_lane <= 1'b0;
      reserved <= 2'd0;
      read_en <= 1'b0;
      rdv_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      read_en <= issue_first || issue_second;
      rdv_valid <= read_en;
      done <= job_fetched;
      if (issue_first) begin
        fetch_lane <= 1'b1;
      end
      if (issue_second) begin
        fetch_lane <= 1'b0;
        fetch_pair <= job_fetched ? 7'd0 : fetch_pair + 7'd1;
      end
      reserved <= reserved + {1'b0, issue_first} - {1'b0, pair_pop};
    end
  end

  // Address, lane and half carry no reset, since read_en, rdv_valid and done guard them
  always_ff @(posedge gated_clk) begin
    read_bank <= job_store_half[fetch_index];
    read_addr <= {fetch_lane, fetch_pair};
    rdv_lane <= read_addr[7];
    done_half <= job_store_half[fetch_index];
  end

  // PAIR BUFFER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pair_write <= 2'd0;
      pair_read <= 2'd0;
      pair_count <= 2'd0;
    end else begin
      if (rdv_valid && rdv_lane) begin
        pair_write <= (pair_write == 2'(PAIRS - 1)) ? 2'd0 : pair_write + 2'd1;
      end
      if (pair_pop) begin
        pair_read <= (pair_read == 2'(PAIRS - 1)) ? 2'd0 : pair_read + 2'd1;
      end
      pair_count <= pair_count + {1'b0, rdv_valid && rdv_lane} - {1'b0, pair_pop};
    end
  end

  // Words carry no reset, since pair_count guards them, and each word has its own clock gate
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_word;
    logic [63:0] high_word;

    clock_gate u_low_clock_gate (
      .clk      (clk),
      .enable   (rdv_valid && !rdv_lane && pair_write == 2'(i)),
      .test_en  (scan_en),
      .gated_clk(low_clk)
    );

    clock_gate u_high_clock_gate (
      .clk      (clk),
      .enable   (rdv_valid && rdv_lane && pair_write == 2'(i)),
      .test_en  (scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_word <= read_data;
    end

    always_ff @(posedge high_clk) begin
      high_word <= read_data;
    end

    assign pair_low[i] = low_word;
    assign pair_high[i] = high_word;
  end

  // UNPACK
  assign produce = advance && job_count != 2'd0 && pair_count != 2'd0;
  assign slot = beat_index[1:0];
  assign head_low = pair_low[pair_read];
  assign head_high = pair_high[pair_read];
  assign last_of_job = beat_index == job_store_last[job_head];
  assign pair_pop = produce && (slot == 2'd3 || last_of_job);
  assign job_pop = produce && last_of_job;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      unpack_valid <= 1'b0;
      unpack_has <= '0;
      unpack_first_job <= 1'b0;
      unpack_first_group <= 1'b0;
      unpack_last_group <= 1'b0;
    end else if (advance) begin
      unpack_valid <= produce;
      if (produce) begin
        beat_index <= last_of_job ? 9'd0 : beat_index + 9'd1;
        unpack_has[0] <= beat_index < job_store_count0[job_head];
        unpack_has[1] <= beat_index < job_store_count1[job_head];
        unpack_first_job <= beat_index == 9'd0;
        unpack_first_group <= beat_index[2:0] == 3'd0;
        unpack_last_group <= beat_index[2:0] == 3'd7 || last_of_job;
      end
    end
  end

  // Entries carry no reset, since unpack_valid guards them
  always_ff @(posedge gated_clk) begin
    if (produce) begin
      unpack_entry[0] <= head_low[16 * slot +: 16];
      unpack_entry[1] <= head_high[16 * slot +: 16];
    end
  end

  // SHARED STAGE FLAGS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_first_group <= 1'b0;
      position_last_group <= 1'b0;
      compare_valid <= 1'b0;
      compare_first_group <= 1'b0;
      compare_last_group <= 1'b0;
      coord_valid <= 1'b0;
      coord_first_group <= 1'b0;
      coord_last_group <= 1'b0;
    end else if (advance) begin
      position_valid <= unpack_valid;
      position_first_group <= unpack_first_group;
      position_last_group <= unpack_last_group;
      compare_valid <= position_valid;
      compare_first_group <= position_first_group;
      compare_last_group <= position_last_group;
      coord_valid <= compare_valid;
      coord_first_group <= compare_first_group;
      coord_last_group <= compare_last_group;
    end
  end

  assign lane_width[0] = 7'((8'(cfg_width) + 8'd1) >> 1);
  assign lane_width[1] = 7'(cfg_width >> 1);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [9:0][9:0] multiple;
    logic [9:0] position;
    logic [7:0] position_value;
    logic       position_live;
    logic [9:0] compare_position;
    logic [9:1] compare_above;
    logic [7:0] compare_value;
    logic       compare_live;
    logic [3:0] row_next;
    logic [4:0] column_next;

    // RUN-LENGTH POSITION
    // The position starts at -1 for every channel, so the first entry lands on its zero count.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        position <= '0;
        position_live <= 1'b0;
      end else if (advance) begin
        if (unpack_valid && unpack_has[l]) begin
          if (unpack_first_job) begin
            position <= {2'b00, unpack_entry[l][15:8]};
          end else begin
            position <= position + {2'b00, unpack_entry[l][15:8]} + 10'd1;
          end
        end
        position_live <= unpack_has[l] && unpack_entry[l][7:0] != 8'd0;
      end
    end

    // Values carry no reset, since the stage valid bits guard them
    always_ff @(posedge gated_clk) begin
      if (advance) begin
        position_value <= unpack_has[l] ? unpack_entry[l][7:0] : 8'd0;
      end
    end

    // ROW BOUNDARIES
    // No reset, since the width is set at least two cycles before the first beat that uses it
    always_ff @(posedge gated_clk) begin
      for (int k = 0; k < 10; k++) begin
        multiple[k] <= 10'(k) * {3'b000, lane_width[l]};
      end
    end

    // ROW COMPARE
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        compare_live <= 1'b0;
      end else if (advance) begin
        compare_live <= position_live;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (advance) begin
        compare_position <= position;
        compare_value <= position_value;
        for (int k = 1; k < 10; k++) begin
          compare_above[k] <= position >= multiple[k];
        end
      end
    end

    // ROW AND COLUMN
    always_comb begin
      row_next = 4'd0;
      for (int k = 1; k < 10; k++) begin
        if (compare_above[k]) begin
          row_next = 4'(k);
        end
      end
      column_next = 5'(compare_position - multiple[row_next]);
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        coord_live[l] <= 1'b0;
      end else if (advance) begin
        coord_live[l] <= compare_live;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (advance) begin
        coord_row[l] <= row_next;
        coord_col[l] <= {column_next, 1'(l)};
        coord_value[l] <= compare_value;
      end
    end
  end

  // CREDITS AND BROADCAST
  // A group leaves only when every tile has a free slot, and the whole pipe waits otherwise.
  always_comb begin
    credits_ok = 1'b1;
    credits_home = 1'b1;
    for (int t = 0; t < 4; t++) begin
      credits_ok = credits_ok && credit_count[t] != 2'd0;
      credits_home = credits_home && credit_count[t] == 2'd3;
    end
  end

  assign stall = coord_valid && coord_first_group && !credits_ok;
  assign advance = !stall;
  assign send_group = coord_valid && coord_first_group && credits_ok;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        credit_count[t] <= 2'd3;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        credit_count[t] <= credit_count[t] - {1'b0, send_group} + {1'b0, credit_return[t]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_last <= 1'b0;
      act_live <= '0;
    end else begin
      act_valid <= coord_valid && advance;
      if (coord_valid && advance) begin
        act_last <= coord_last_group;
        act_live <= coord_live;
      end
    end
  end

  // Beat data carries no reset, since act_valid guards it at the tiles
  clock_gate u_beat_clock_gate (
    .clk      (clk),
    .enable   (coord_valid && advance),
    .test_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    act_value <= {coord_value[1], coord_value[0]};
    act_row <= {coord_row[1], coord_row[0]};
    act_col <= {coord_col[1], coord_col[0]};
  end

endmodule
