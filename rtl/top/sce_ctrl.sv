// Stripe sequencing, active settings, tile commands and the link ready flag.
module sce_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                full_rst_n,
  input  logic                scan_en,

  // Pending settings
  input  logic                pending_valid,
  input  logic [2:0]          pending_kernel,
  input  logic [6:0]          pending_width,
  input  logic [15:0][31:0]   pending_bias,
  input  logic [15:0][15:0]   pending_multiplier,
  input  logic [15:0][4:0]    pending_shift,
  input  logic [15:0][7:0]    pending_zero_point,
  output logic                settings_taken,
  output logic                stripe_started,

  // Active settings
  output logic [2:0]          cfg_kernel,
  output logic [6:0]          cfg_width,
  output logic [15:0][31:0]   active_bias,
  output logic [15:0][15:0]   active_multiplier,
  output logic [15:0][4:0]    active_shift,
  output logic [15:0][7:0]    active_zero_point,

  // Descriptor queue
  input  logic                desc_valid,
  input  logic                desc_end,
  input  logic                desc_half,
  input  logic [8:0]          desc_act_count0,
  input  logic [8:0]          desc_act_count1,
  input  logic [3:0][6:0]     desc_wgt_count,
  output logic                desc_pop,
  output logic                half_release,
  output logic                half_release_index,

  // Reader jobs
  output logic                job_valid,
  output logic                job_half,
  output logic [8:0]          job_act_count0,
  output logic [8:0]          job_act_count1,
  output logic [8:0]          job_last_beat,
  output logic [3:0][6:0]     job_wgt_count,
  input  logic                act_job_ready,
  input  logic [3:0]          wgt_job_ready,
  input  logic                act_done,
  input  logic                act_done_half,
  input  logic [3:0]          wgt_done,
  input  logic [3:0]          wgt_done_half,
  input  logic                act_idle,
  input  logic [3:0]          wgt_idle,
  input  logic                act_credits_home,
  input  logic [3:0]          wgt_credits_home,
  input  logic                act_beat_sent,

  // Tiles
  input  logic [3:0]          tile_idle,
  output logic                tile_rst_n,
  output logic                cmd_drain,

  // Output
  output logic                drain_start,
  input  logic                stripe_done,
  output logic [31:0]         active_cycles,
  output logic [15:0]         channel_count,

  output logic                link_ready
);

  localparam logic [2:0] STATE_RESET = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd1;
  localparam logic [2:0] STATE_SETUP = 3'd2;
  localparam logic [2:0] STATE_RUN = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  logic [2:0]      state;
  logic [3:0]      wait_count;
  logic            credits_done;
  logic            counting;
  logic [1:0][4:0] outstanding;
  logic [1:0]      release_pending;

  logic            all_tiles_idle;
  logic            readers_idle;
  logic            credits_home;
  logic [8:0]      max_count;
  logic            channel_empty;
  logic            readers_ready;
  logic            start_stripe;
  logic            issue;
  logic            skip;
  logic [1:0][4:0] done_mask;
  logic              settings_load;
  logic              settings_clk;
  logic [2:0]        settings_next_kernel;
  logic [6:0]        settings_next_width;
  logic [15:0][31:0] settings_next_bias;
  logic [15:0][15:0] settings_next_multiplier;
  logic [15:0][4:0]  settings_next_shift;
  logic [15:0][7:0]  settings_next_zero_point;

  assign all_tiles_idle = &tile_idle;
  assign readers_idle = act_idle && (&wgt_idle) && !job_valid;
  assign credits_home = act_credits_home && (&wgt_credits_home);
  assign max_count = (desc_act_count0 > desc_act_count1) ? desc_act_count0 : desc_act_count1;
  assign channel_empty = max_count == 9'd0;
  assign readers_ready = act_job_ready && (&wgt_job_ready) && !job_valid;

  assign start_stripe = state == STATE_IDLE && desc_valid && all_tiles_idle;
  assign issue = state == STATE_RUN && desc_valid && !desc_end && !channel_empty && readers_ready;
  assign skip = state == STATE_RUN && desc_valid && !desc_end && channel_empty;
  assign desc_pop = issue || skip || (state == STATE_RUN && desc_valid && desc_end);

  // STRIPE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RESET;
      wait_count <= 4'd0;
      link_ready <= 1'b0;
      credits_done <= 1'b0;
      settings_taken <= 1'b0;
      stripe_started <= 1'b0;
      cmd_drain <= 1'b0;
      drain_start <= 1'b0;
      channel_count <= '0;
    end else begin
      settings_taken <= 1'b0;
      stripe_started <= 1'b0;
      cmd_drain <= 1'b0;
      drain_start <= 1'b0;
      case (state)
        STATE_RESET: begin
          // The tiles' idle flags are stale for a few cycles after reset, so wait before reading them
          if (wait_count != 4'd15) begin
            wait_count <= wait_count + 4'd1;
          end else if (all_tiles_idle) begin
            link_ready <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (start_stripe) begin
            settings_taken <= 1'b1;
            stripe_started <= 1'b1;
            channel_count <= '0;
            wait_count <= 4'd0;
            state <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          // The tiles see a new layer shape two cycles before the first beat
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd1) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (issue || skip) begin
            channel_count <= channel_count + 16'd1;
          end
          if (desc_pop && desc_end) begin
            credits_done <= 1'b0;
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (!credits_done) begin
            if (readers_idle && credits_home && release_pending == 2'b00) begin
              credits_done <= 1'b1;
            end
          end else if (all_tiles_idle) begin
            cmd_drain <= 1'b1;
            drain_start <= 1'b1;
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (stripe_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ACTIVE CYCLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      active_cycles <= '0;
    end else if (start_stripe) begin
      counting <= 1'b0;
      active_cycles <= '0;
    end else if (state == STATE_FINISH && !credits_done && readers_idle && credits_home
                 && release_pending == 2'b00) begin
      counting <= 1'b0;
      if (counting || act_beat_sent) begin
        active_cycles <= active_cycles + 32'd1;
      end
    end else if (counting || act_beat_sent) begin
      counting <= 1'b1;
      active_cycles <= active_cycles + 32'd1;
    end
  end

  // READER JOBS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= issue;
    end
  end

  // Job fields carry no reset, since the readers take them only with job_valid
  always_ff @(posedge clk) begin
    if (issue) begin
      job_half <= desc_half;
      job_act_count0 <= desc_act_count0;
      job_act_count1 <= desc_act_count1;
      job_last_beat <= max_count - 9'd1;
      job_wgt_count <= desc_wgt_count;
    end
  end

  // BUFFER HALVES
  // A half is free again once the activation reader and all four weight readers have read it.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign done_mask[h][4] = act_done && act_done_half == 1'(h);
    for (genvar t = 0; t < 4; t++) begin : g_tile
      assign done_mask[h][t] = wgt_done[t] && wgt_done_half[t] == 1'(h);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      release_pending <= '0;
      half_release <= 1'b0;
      half_release_index <= 1'b0;
    end else begin
      half_release <= 1'b0;
      if (release_pending[0] && outstanding[0] == 5'd0) begin
        release_pending[0] <= 1'b0;
        half_release <= 1'b1;
        half_release_index <= 1'b0;
      end else if (release_pending[1] && outstanding[1] == 5'd0) begin
        release_pending[1] <= 1'b0;
        half_release <= 1'b1;
        half_release_index <= 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        if ((issue || skip) && desc_half == 1'(h)) begin
          outstanding[h] <= issue ? 5'b11111 : 5'b00000;
          release_pending[h] <= 1'b1;
        end else begin
          outstanding[h] <= outstanding[h] & ~done_mask[h];
        end
      end
    end
  end

  // SETTINGS
  // Kept through a NoC reset, so only the core reset clears them. The registers sit behind a
  // clock gate whose enable includes the reset, and the reset values come in through the data path.
  assign settings_load = !full_rst_n || (start_stripe && pending_valid);

  clock_gate u_settings_clock_gate (
    .clk      (clk),
    .enable   (settings_load),
    .test_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_comb begin
    if (!full_rst_n) begin
      settings_next_kernel = 3'd1;
      settings_next_width = 7'd64;
      settings_next_bias = '0;
      settings_next_shift = '0;
      settings_next_zero_point = '0;
      for (int n = 0; n < 16; n++) begin
        settings_next_multiplier[n] = 16'd1;
      end
    end else begin
      settings_next_kernel = pending_kernel;
      settings_next_width = pending_width;
      settings_next_bias = pending_bias;
      settings_next_multiplier = pending_multiplier;
      settings_next_shift = pending_shift;
      settings_next_zero_point = pending_zero_point;
    end
  end

  always_ff @(posedge settings_clk) begin
    cfg_kernel <= settings_next_kernel;
    cfg_width <= settings_next_width;
    active_bias <= settings_next_bias;
    active_multiplier <= settings_next_multiplier;
    active_shift <= settings_next_shift;
    active_zero_point <= settings_next_zero_point;
  end

  // TILE RESET
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

endmodule
