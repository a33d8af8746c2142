// Input packet decoder: headers, pending settings, memory writes and the channel queue.
module pkt_decoder (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                full_rst_n,
  input  logic                scan_en,

  // Input FIFO
  output logic                fifo_read_en,
  input  logic [128:0]        fifo_read_data,  // in_first on top of the beat
  input  logic                fifo_empty,

  // Pending settings
  output logic                pending_valid,
  output logic [2:0]          pending_kernel,
  output logic [6:0]          pending_width,
  output logic [15:0][31:0]   pending_bias,
  output logic [15:0][15:0]   pending_multiplier,
  output logic [15:0][4:0]    pending_shift,
  output logic [15:0][7:0]    pending_zero_point,
  input  logic                settings_taken,
  input  logic                stripe_started,

  // Descriptor queue
  output logic                desc_valid,
  output logic                desc_end,
  output logic                desc_half,
  output logic [8:0]          desc_act_count0,
  output logic [8:0]          desc_act_count1,
  output logic [3:0][6:0]     desc_wgt_count,
  input  logic                desc_pop,

  // Buffer halves
  input  logic                half_release,
  input  logic                half_release_index,

  // Memory writes
  output logic                act_write_en,
  output logic                act_write_bank,
  output logic [3:0]          wgt_write_en,
  output logic [7:0]          write_addr,
  output logic [63:0]         write_data,

  // Weight macro arbitration
  input  logic                write_hold,      // a weight macro read wins over the write in its register
  output logic [9:0]          load_cycles      // cycles until the channel packet is written
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_CHANNEL = 4'd2;
  localparam logic [3:0] TYPE_END = 4'd3;

  localparam logic [1:0] STATE_HEADER = 2'd0;
  localparam logic [1:0] STATE_CONFIG = 2'd1;
  localparam logic [1:0] STATE_PAYLOAD = 2'd2;

  localparam int QUEUE_DEPTH = 2;

  logic         gated_clk;
  logic         clock_enable;
  logic         beat_clk;
  logic         shape_clk;
  logic         pending_load;
  logic         pending_clk;
  logic [1:0][63:0] setting_word;
  logic [2:0]   staged_kernel;
  logic [6:0]   staged_width;
  logic [15:0][31:0] staged_bias;
  logic [15:0][15:0] staged_multiplier;
  logic [15:0][4:0]  staged_shift;
  logic [15:0][7:0]  staged_zero_point;

  logic         beat_valid;
  logic [128:0] beat;
  logic         beat_first;
  logic         seeking;           // discarding beats after a reset until one with in_first
  logic         discard;
  logic         beat_phase;
  logic [1:0]   state;
  logic [2:0]   config_index;
  logic [2:0]   part;
  logic [5:0]   part_nonempty;
  logic [5:0][5:0] part_last_beat;
  logic [5:0]   beat_index;

  logic [8:0]   act_count0;
  logic [8:0]   act_count1;
  logic [3:0][6:0] wgt_count;
  logic         write_half;
  logic [1:0]   half_busy;
  logic         stripe_open;
  logic [2:0]   unstarted;

  logic [3:0]   beat_type;
  logic         consume;
  logic         pop;
  logic         accept_config;
  logic         config_last;       // no channel or end packet since the last configuration or reset
  logic         accept_channel;
  logic         accept_end;
  logic         config_done;
  logic         payload_write;
  logic         payload_beat_done;
  logic [8:0]   header_payload;
  logic [8:0]   beats_left;
  logic         part_done;
  logic [5:0]   later_parts;
  logic         more_parts;
  logic [2:0]   next_part;
  logic         channel_done;
  logic         desc_push;
  logic         desc_push_end;

  logic [8:0]   header_act_count0;
  logic [8:0]   header_act_count1;
  logic [3:0][6:0] header_wgt_count;
  logic [5:0][6:0] header_beats;
  logic [5:0]   header_nonempty;

  logic [QUEUE_DEPTH-1:0]       queue_end;
  logic [QUEUE_DEPTH-1:0]       queue_half;
  logic [QUEUE_DEPTH-1:0][8:0]  queue_act_count0;
  logic [QUEUE_DEPTH-1:0][8:0]  queue_act_count1;
  logic [QUEUE_DEPTH-1:0][27:0] queue_wgt_count;
  logic         queue_head;
  logic         queue_tail;
  logic [1:0]   queue_count;
  logic         queue_full;

  // CLOCK GATE
  assign clock_enable = !rst_n || !fifo_empty || beat_valid || act_write_en || (|wgt_write_en)
                     || desc_pop || half_release || settings_taken || stripe_started;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .test_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // HEADER FIELDS
  assign beat_first = beat[128];
  assign beat_type = beat[127:124];
  assign header_act_count0 = beat[8:0];
  assign header_act_count1 = beat[24:16];
  assign queue_full = queue_count == 2'(QUEUE_DEPTH);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      header_wgt_count[t] = beat[32 + 8 * t +: 7];
      header_beats[t] = 7'((8'(header_wgt_count[t]) + 8'd1) >> 1);
    end
    header_beats[4] = 7'((10'(header_act_count0) + 10'd7) >> 3);
    header_beats[5] = 7'((10'(header_act_count1) + 10'd7) >> 3);
    for (int p = 0; p < 6; p++) begin
      header_nonempty[p] = header_beats[p] != 7'd0;
    end
  end

  // BEAT CONSUMPTION
  // After a reset the NoC may still hold the rest of a cut packet, so every beat is dropped until
  // one that carries in_first, which is decoded as a header.
  assign discard = state == STATE_HEADER && beat_valid && seeking && !beat_first;

  // A configuration waits until the previous one is active and every queued stripe has
  // started, so that it can only apply to a stripe whose packets have not been decoded yet.
  // One right behind another replaces it, since no stripe can start between the two. So does
  // the first one after a reset, which leaves no stripe queued. Waiting there for a pending copy
  // kept through a NoC reset would hang, since its stripe was aborted.
  assign accept_config = state == STATE_HEADER && beat_valid && !discard && beat_type == TYPE_CONFIG
                      && ((!pending_valid && unstarted == 3'd0) || config_last);
  assign accept_channel = state == STATE_HEADER && beat_valid && !discard && beat_type == TYPE_CHANNEL
                       && !half_busy[write_half] && !queue_full;
  assign accept_end = state == STATE_HEADER && beat_valid && !discard && beat_type == TYPE_END
                   && !queue_full;
  assign config_done = state == STATE_CONFIG && beat_valid && config_index == 3'd7;
  assign payload_write = state == STATE_PAYLOAD && beat_valid && !write_hold;
  assign payload_beat_done = payload_write && beat_phase;
  assign part_done = payload_beat_done && beat_index == part_last_beat[part];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      later_parts[p] = part_nonempty[p] && 3'(p) > part;
    end
    more_parts = |later_parts;
    next_part = 3'd0;
    for (int p = 5; p >= 0; p--) begin
      if (later_parts[p]) begin
        next_part = 3'(p);
      end
    end
  end

  assign channel_done = (accept_channel && header_nonempty == 6'd0) || (part_done && !more_parts);

  always_comb begin
    consume = 1'b0;
    if (beat_valid) begin
      case (state)
        STATE_HEADER: begin
          if (discard) begin
            consume = 1'b1;
          end else if (beat_type == TYPE_CONFIG) begin
            consume = accept_config;
          end else if (beat_type == TYPE_CHANNEL) begin
            consume = accept_channel;
          end else if (beat_type == TYPE_END) begin
            consume = accept_end;
          end else begin
            consume = 1'b1;
          end
        end
        STATE_CONFIG: begin
          consume = 1'b1;
        end
        default: begin
          consume = beat_phase && !write_hold;
        end
      endcase
    end
  end

  assign pop = !fifo_empty && (!beat_valid || consume);
  assign fifo_read_en = pop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (pop) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      seeking <= 1'b1;
    end else if (beat_valid && beat_first) begin
      seeking <= 1'b0;
    end
  end

  // The beat carries no reset, since beat_valid guards it. The enable is pop written out, because
  // lint reports a net that feeds both a clock gate and a flop when the two are the same net.
  clock_gate u_beat_clock_gate (
    .clk      (clk),
    .enable   (!fifo_empty && !(beat_valid && !consume)),
    .test_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= fifo_read_data;
  end

  // PACKET SEQUENCING
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      config_index <= 3'd0;
      part <= 3'd0;
      part_nonempty <= '0;
      beat_index <= 6'd0;
      beat_phase <= 1'b0;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (accept_config) begin
            state <= STATE_CONFIG;
            config_index <= 3'd0;
          end
          if (accept_channel) begin
            part_nonempty <= header_nonempty;
            beat_index <= 6'd0;
            beat_phase <= 1'b0;
            part <= 3'd0;
            for (int p = 5; p >= 0; p--) begin
              if (header_nonempty[p]) begin
                part <= 3'(p);
              end
            end
            if (header_nonempty != 6'd0) begin
              state <= STATE_PAYLOAD;
            end
          end
        end
        STATE_CONFIG: begin
          if (beat_valid) begin
            config_index <= config_index + 3'd1;
            if (config_done) begin
              state <= STATE_HEADER;
            end
          end
        end
        default: begin
          if (payload_write) begin
            beat_phase <= !beat_phase;
            if (beat_phase) begin
              if (part_done) begin
                beat_index <= 6'd0;
                part <= next_part;
                if (!more_parts) begin
                  state <= STATE_HEADER;
                end
              end else begin
                beat_index <= beat_index + 6'd1;
              end
            end
          end
        end
      endcase
    end
  end

  // CHANNEL HEADER
  // Lengths carry no reset, since they are read only in the payload state or for a queued channel
  always_ff @(posedge gated_clk) begin
    if (accept_channel) begin
      act_count0 <= header_act_count0;
      act_count1 <= header_act_count1;
      wgt_count <= header_wgt_count;
      for (int p = 0; p < 6; p++) begin
        part_last_beat[p] <= 6'(header_beats[p] - 7'd1);
      end
    end
  end

  // MEMORY WRITES
  // A held write stays in its register, and the decoder stands still, until its weight macro takes it
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      act_write_en <= 1'b0;
      act_write_bank <= 1'b0;
      wgt_write_en <= '0;
    end else if (!write_hold) begin
      act_write_en <= payload_write && part[2];
      act_write_bank <= write_half;
      for (int t = 0; t < 4; t++) begin
        wgt_write_en[t] <= payload_write && part == 3'(t);
      end
    end
  end

  // Address and data carry no reset, since the write enables guard them
  always_ff @(posedge gated_clk) begin
    if (!write_hold) begin
      if (part[2]) begin
        write_addr <= {part[0], beat_index, beat_phase};
      end else begin
        write_addr <= {write_half, beat_index, beat_phase};
      end
      write_data <= beat_phase ? beat[127:64] : beat[63:0];
    end
  end

  // LOAD TIME
  // Payload beats of the channel packet still to be written. At one word a cycle they take twice as
  // many cycles, which the weight readers weigh against the work left in their current channel.
  always_comb begin
    header_payload = 9'd0;
    for (int p = 0; p < 6; p++) begin
      header_payload = header_payload + 9'(header_beats[p]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beats_left <= 9'd0;
    end else if (accept_channel) begin
      beats_left <= header_payload;
    end else if (payload_beat_done) begin
      beats_left <= beats_left - 9'd1;
    end
  end

  assign load_cycles = {beats_left, 1'b0};

  // HALVES AND STRIPES
  assign desc_push_end = accept_end;
  assign desc_push = channel_done || accept_end;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      half_busy <= '0;
      stripe_open <= 1'b0;
      unstarted <= 3'd0;
      config_last <= 1'b1;
    end else begin
      if (config_done) begin
        config_last <= 1'b1;
      end else if (accept_channel || accept_end) begin
        config_last <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (accept_channel && write_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
        end else if (half_release && half_release_index == 1'(h)) begin
          half_busy[h] <= 1'b0;
        end
      end
      if (channel_done) begin
        write_half <= !write_half;
      end
      if (desc_push) begin
        stripe_open <= !desc_push_end;
      end
      if (desc_push && !stripe_open && !stripe_started) begin
        unstarted <= unstarted + 3'd1;
      end else if (stripe_started && !(desc_push && !stripe_open)) begin
        unstarted <= unstarted - 3'd1;
      end
    end
  end

  // DESCRIPTOR QUEUE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (desc_push) begin
        queue_tail <= !queue_tail;
      end
      if (desc_pop) begin
        queue_head <= !queue_head;
      end
      if (desc_push && !desc_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (desc_pop && !desc_push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Entries carry no reset, since queue_count guards them, and each entry has its own clock gate
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_end;
    logic        entry_half;
    logic [8:0]  entry_act_count0;
    logic [8:0]  entry_act_count1;
    logic [27:0] entry_wgt_count;

    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (desc_push && queue_tail == 1'(i)),
      .test_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_end <= desc_push_end;
      entry_half <= write_half;
      if (accept_channel) begin
        entry_act_count0 <= header_act_count0;
        entry_act_count1 <= header_act_count1;
        entry_wgt_count <= header_wgt_count;
      end else begin
        entry_act_count0 <= act_count0;
        entry_act_count1 <= act_count1;
        entry_wgt_count <= wgt_count;
      end
    end

    assign queue_end[i] = entry_end;
    assign queue_half[i] = entry_half;
    assign queue_act_count0[i] = entry_act_count0;
    assign queue_act_count1[i] = entry_act_count1;
    assign queue_wgt_count[i] = entry_wgt_count;
  end

  assign desc_valid = queue_count != 2'd0;
  assign desc_end = queue_end[queue_head];
  assign desc_half = queue_half[queue_head];
  assign desc_act_count0 = queue_act_count0[queue_head];
  assign desc_act_count1 = queue_act_count1[queue_head];
  assign desc_wgt_count = queue_wgt_count[queue_head];

  // STAGED SETTINGS
  // A configuration packet is collected here and reaches the pending copy only with its last beat,
  // so a NoC reset in the middle of the packet leaves the pending copy as it was. Staged values
  // carry no reset, since a packet writes all of them before it commits.
  assign setting_word[0] = beat[63:0];
  assign setting_word[1] = beat[127:64];

  // Every header beat loads the shape, and the configuration header is the last one before commit
  clock_gate u_shape_clock_gate (
    .clk      (clk),
    .enable   (state == STATE_HEADER && beat_valid),
    .test_en  (scan_en),
    .gated_clk(shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    staged_kernel <= beat[10:8];
    staged_width <= beat[6:0];
  end

  // Bits [55:53] of a setting are not kept
  for (genvar pair = 0; pair < 8; pair++) begin : g_staged
    logic [1:0][60:0] setting;

    if (pair < 7) begin : g_register
      logic stage_clk;

      clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (state == STATE_CONFIG && beat_valid && config_index == 3'(pair)),
        .test_en  (scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        setting[0] <= {setting_word[0][63:56], setting_word[0][52:0]};
        setting[1] <= {setting_word[1][63:56], setting_word[1][52:0]};
      end
    end else begin : g_last
      // The last beat goes straight to the pending copy
      assign setting[0] = {setting_word[0][63:56], setting_word[0][52:0]};
      assign setting[1] = {setting_word[1][63:56], setting_word[1][52:0]};
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign staged_bias[2 * pair + half] = setting[half][31:0];
      assign staged_multiplier[2 * pair + half] = setting[half][47:32];
      assign staged_shift[2 * pair + half] = setting[half][52:48];
      assign staged_zero_point[2 * pair + half] = setting[half][60:53];
    end
  end

  // PENDING SETTINGS
  // Kept through a NoC reset, so only the core reset clears them. The registers sit behind a clock
  // gate whose enable includes the reset, and the reset values come in through the data path.
  assign pending_load = !full_rst_n || config_done;

  clock_gate u_pending_clock_gate (
    .clk      (clk),
    .enable   (pending_load),
    .test_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!full_rst_n) begin
      pending_kernel <= 3'd1;
      pending_width <= 7'd64;
      pending_bias <= '0;
      pending_shift <= '0;
      pending_zero_point <= '0;
      for (int n = 0; n < 16; n++) begin
        pending_multiplier[n] <= 16'd1;
      end
    end else begin
      pending_kernel <= staged_kernel;
      pending_width <= staged_width;
      pending_bias <= staged_bias;
      pending_multiplier <= staged_multiplier;
      pending_shift <= staged_shift;
      pending_zero_point <= staged_zero_point;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!full_rst_n) begin
      pending_valid <= 1'b0;
    end else if (config_done) begin
      pending_valid <= 1'b1;
    end else if (settings_taken) begin
      pending_valid <= 1'b0;
    end
  end

endmodule
