// ============================================================================
// grouping.sv  Run formation, track merge and events
// ============================================================================

module grouping (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_confirm,
  input  logic [63:0] cfg_class,

  input  logic        sweep_active,
  input  logic [10:0] sweep_addr,

  input  logic        flag_valid,
  input  logic [10:0] flag_channel,
  input  logic [3:0]  flag_signature,
  input  logic        frame_done,
  input  logic [15:0] frame_number,

  output logic        run0_enable,
  output logic        run0_write,
  output logic [7:0]  run0_addr,
  output logic [31:0] run0_wdata,
  input  logic [31:0] run0_rdata,

  output logic        run1_enable,
  output logic        run1_write,
  output logic [7:0]  run1_addr,
  output logic [31:0] run1_wdata,
  input  logic [31:0] run1_rdata,

  output logic        track_enable,
  output logic        track_write,
  output logic [5:0]  track_addr,
  output logic [63:0] track_wdata,
  input  logic [63:0] track_rdata,

  output logic        event_valid,
  output logic [63:0] event_record,

  output logic        inc_run_drops,
  output logic        inc_track_drops,
  output logic        inc_group_skips,
  output logic [6:0]  tracks_open,
  output logic        grouping_busy,
  output logic        alarm,

  output logic        grouping_clock_enable
);

  localparam logic [3:0] EVENT_OPEN    = 4'd1;
  localparam logic [3:0] EVENT_CONFIRM = 4'd2;
  localparam logic [3:0] EVENT_UPDATE  = 4'd3;
  localparam logic [3:0] EVENT_CLOSE   = 4'd4;
  localparam int         MAX_RUNS      = 256;

  typedef enum logic [3:0] {
    IDLE,
    RUN_READ,
    RUN_WAIT,
    RUN_LOAD,
    SCAN,
    PREVIOUS_WAIT,
    PREVIOUS_LOAD,
    DECIDE,
    TRACK_WAIT,
    INHERIT,
    OPEN_CONFIRM,
    CLOSE_SCAN,
    CLOSE_WAIT,
    CLOSE_EMIT,
    FINISH
  } state_t;

  // ==========================================================================
  // Flag station
  // ==========================================================================

  logic        flag_valid_q;
  logic [10:0] flag_channel_q;
  logic [3:0]  flag_signature_q;
  logic        frame_done_q;
  logic [15:0] frame_number_q;
  logic        sweep_q;
  logic [10:0] sweep_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid_q     <= 1'b0;
      flag_channel_q   <= '0;
      flag_signature_q <= '0;
      frame_done_q     <= 1'b0;
      frame_number_q   <= '0;
      sweep_q          <= 1'b0;
      sweep_addr_q     <= '0;
    end else begin
      flag_valid_q     <= flag_valid;
      flag_channel_q   <= flag_channel;
      flag_signature_q <= flag_signature;
      frame_done_q     <= frame_done;
      frame_number_q   <= frame_number;
      sweep_q          <= sweep_active;
      sweep_addr_q     <= sweep_addr;
    end
  end

  // ==========================================================================
  // Frame stream
  // ==========================================================================

  state_t state_q;
  state_t state_d;
  logic   merge_idle;
  logic   stream_active_q;
  logic   stream_skip_q;
  logic   stream_first;
  logic   stream_grouped;
  logic   merge_start;

  assign merge_idle   = (state_q == IDLE);
  assign stream_first = flag_valid_q & ~stream_active_q;

  // A frame whose flags begin while a merge is still running is skipped
  assign stream_grouped = stream_first ? merge_idle : (stream_active_q & ~stream_skip_q);
  assign merge_start    = frame_done_q & stream_active_q & ~stream_skip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active_q <= 1'b0;
      stream_skip_q   <= 1'b0;
    end else if (stream_first) begin
      stream_active_q <= 1'b1;
      stream_skip_q   <= ~merge_idle;
    end else if (frame_done_q) begin
      stream_active_q <= 1'b0;
      stream_skip_q   <= 1'b0;
    end
  end

  // ==========================================================================
  // Run formation
  // ==========================================================================

  logic        run_open_q;
  logic [10:0] run_start_q;
  logic [10:0] run_end_q;
  logic [3:0]  run_signature_q;
  logic [8:0]  run_count_q;
  logic        run_flagged;
  logic        run_close;
  logic        run_store;

  assign run_flagged = flag_valid_q & stream_grouped & (flag_signature_q != 4'd0);
  assign run_close   = stream_grouped & run_open_q
                     & ((flag_valid_q & (flag_signature_q == 4'd0)) | frame_done_q);
  assign run_store = run_close & (run_count_q != 9'(MAX_RUNS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open_q      <= 1'b0;
      run_start_q     <= '0;
      run_end_q       <= '0;
      run_signature_q <= '0;
      run_count_q     <= '0;
    end else begin
      if (run_flagged) begin
        run_open_q <= 1'b1;
        run_end_q  <= flag_channel_q;
        if (run_open_q) begin
          run_signature_q <= run_signature_q | flag_signature_q;
        end else begin
          run_start_q     <= flag_channel_q;
          run_signature_q <= flag_signature_q;
        end
      end else if (run_close) begin
        run_open_q <= 1'b0;
      end

      if (stream_first & merge_idle) begin
        run_count_q <= '0;
      end else if (run_store) begin
        run_count_q <= run_count_q + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Merge registers
  // ==========================================================================

  logic        bank_q;
  logic [8:0]  previous_count_q;
  logic [8:0]  current_index_q;
  logic [8:0]  previous_index_q;
  logic [10:0] current_start_q;
  logic [10:0] current_end_q;
  logic [3:0]  current_signature_q;
  logic        previous_loaded_q;
  logic [10:0] previous_start_q;
  logic [10:0] previous_end_q;
  logic [3:0]  previous_signature_q;
  logic [5:0]  previous_track_q;
  logic        chosen_q;
  logic [5:0]  chosen_track_q;
  logic [10:0] chosen_centre_q;
  logic [7:0]  speed_q;
  logic [5:0]  close_track_q;
  logic [15:0] merge_frame_q;
  logic [63:0] open_q;
  logic [63:0] confirmed_q;
  logic [63:0] taken_q;
  logic [63:0] opened_q;
  logic [6:0]  tracks_open_q;
  logic [6:0]  tracks_shown_q;
  logic        alarm_q;
  logic        event_valid_q;
  logic [63:0] event_record_q;
  logic        inc_run_drops_q;
  logic        inc_track_drops_q;
  logic        inc_group_skips_q;

  // ==========================================================================
  // Run list ports
  // ==========================================================================

  logic        current_enable;
  logic        current_write;
  logic [7:0]  current_addr;
  logic [31:0] current_wdata;
  logic [31:0] current_rdata;
  logic        previous_enable;
  logic [7:0]  previous_addr;
  logic [31:0] previous_rdata;

  // The list of this frame is in run RAM bank_q, the previous one in the other
  assign current_rdata  = bank_q ? run1_rdata : run0_rdata;
  assign previous_rdata = bank_q ? run0_rdata : run1_rdata;

  always_comb begin
    if (sweep_q) begin
      run0_enable = 1'b1;
      run0_write  = 1'b1;
      run0_addr   = sweep_addr_q[7:0];
      run0_wdata  = '0;
      run1_enable = 1'b1;
      run1_write  = 1'b1;
      run1_addr   = sweep_addr_q[7:0];
      run1_wdata  = '0;
    end else if (bank_q) begin
      run1_enable = current_enable;
      run1_write  = current_write;
      run1_addr   = current_addr;
      run1_wdata  = current_wdata;
      run0_enable = previous_enable;
      run0_write  = 1'b0;
      run0_addr   = previous_addr;
      run0_wdata  = '0;
    end else begin
      run0_enable = current_enable;
      run0_write  = current_write;
      run0_addr   = current_addr;
      run0_wdata  = current_wdata;
      run1_enable = previous_enable;
      run1_write  = 1'b0;
      run1_addr   = previous_addr;
      run1_wdata  = '0;
    end
  end

  // ==========================================================================
  // Merge arithmetic
  // ==========================================================================

  logic [11:0] current_sum;
  logic [11:0] previous_sum;
  logic [10:0] current_centre;
  logic [10:0] previous_centre;
  logic [11:0] centre_change;
  logic [7:0]  speed;
  logic [3:0]  current_class;
  logic        previous_behind;
  logic        previous_ahead;
  logic        previous_eligible;
  logic [8:0]  previous_next;
  logic        previous_next_exists;
  logic        free_found;
  logic [5:0]  free_track;
  logic [63:0] close_pending;
  logic        close_found;
  logic [5:0]  close_next;
  logic [7:0]  hits_old;
  logic [7:0]  hits_new;
  logic        was_confirmed;
  logic        now_confirmed;
  logic        open_confirmed;

  assign current_sum     = {1'b0, current_start_q} + {1'b0, current_end_q};
  assign previous_sum    = {1'b0, previous_start_q} + {1'b0, previous_end_q};
  assign current_centre  = current_sum[11:1];
  assign previous_centre = previous_sum[11:1];

  // Speed saturates to a signed byte
  assign centre_change = {1'b0, current_centre} - {1'b0, chosen_centre_q};

  always_comb begin
    if ($signed(centre_change) > 12'sd127) begin
      speed = 8'h7F;
    end else if ($signed(centre_change) < -12'sd128) begin
      speed = 8'h80;
    end else begin
      speed = centre_change[7:0];
    end
  end

  assign current_class = cfg_class[4*current_signature_q +: 4];

  // Overlap with the loaded previous run
  assign previous_behind = previous_end_q < current_start_q;
  assign previous_ahead  = previous_start_q > current_end_q;
  assign previous_eligible    = (previous_signature_q != 4'd0) & ~taken_q[previous_track_q]
                              & ~chosen_q;
  assign previous_next        = previous_index_q + 9'd1;
  assign previous_next_exists = previous_next < previous_count_q;

  // Lowest free entry and the next track to close
  priority_encoder u_free_search (
    .bits  (~open_q),
    .found (free_found),
    .index (free_track)
  );

  assign close_pending = open_q & ~taken_q & ~opened_q;

  priority_encoder u_close_search (
    .bits  (close_pending),
    .found (close_found),
    .index (close_next)
  );

  // Hits and confirmation of an inherited track
  assign hits_old       = track_rdata[41:34];
  assign hits_new       = (hits_old == 8'hFF) ? 8'hFF : hits_old + 8'd1;
  assign was_confirmed  = confirmed_q[chosen_track_q];
  assign now_confirmed  = ~was_confirmed & (hits_new >= cfg_confirm);
  assign open_confirmed = cfg_confirm <= 8'd1;

  // ==========================================================================
  // Merge sequence
  // ==========================================================================

  always_comb begin
    state_d         = state_q;
    current_enable  = 1'b0;
    current_write   = 1'b0;
    current_addr    = current_index_q[7:0];
    current_wdata   = '0;
    previous_enable = 1'b0;
    previous_addr   = previous_index_q[7:0];
    track_enable    = 1'b0;
    track_write     = 1'b0;
    track_addr      = chosen_track_q;
    track_wdata     = '0;

    case (state_q)
      IDLE: begin
        if (merge_start) begin
          state_d = RUN_READ;
        end
      end

      RUN_READ: begin
        if (current_index_q == run_count_q) begin
          state_d = CLOSE_SCAN;
        end else begin
          current_enable = 1'b1;
          state_d        = RUN_WAIT;
        end
      end

      RUN_WAIT: begin
        state_d = RUN_LOAD;
      end

      RUN_LOAD: begin
        state_d = SCAN;
      end

      SCAN: begin
        if (previous_index_q == previous_count_q) begin
          state_d = DECIDE;
        end else if (!previous_loaded_q) begin
          previous_enable = 1'b1;
          state_d         = PREVIOUS_WAIT;
        end else if (previous_ahead || (!previous_behind && previous_end_q > current_end_q)) begin
          state_d = DECIDE;
        end else if (previous_next_exists) begin
          previous_enable = 1'b1;
          previous_addr   = previous_next[7:0];
          state_d         = PREVIOUS_WAIT;
        end else begin
          state_d = DECIDE;
        end
      end

      PREVIOUS_WAIT: begin
        state_d = PREVIOUS_LOAD;
      end

      PREVIOUS_LOAD: begin
        state_d = SCAN;
      end

      DECIDE: begin
        if (chosen_q) begin
          track_enable = 1'b1;
          state_d      = TRACK_WAIT;
        end else if (free_found) begin
          track_enable   = 1'b1;
          track_write    = 1'b1;
          track_addr     = free_track;
          track_wdata    = {17'd0, open_confirmed, current_class, 8'd1, current_signature_q,
                            8'd0, current_end_q, current_start_q};
          current_enable = 1'b1;
          current_write  = 1'b1;
          current_wdata  = {free_track, current_signature_q, current_end_q, current_start_q};
          state_d        = open_confirmed ? OPEN_CONFIRM : RUN_READ;
        end else begin
          current_enable = 1'b1;
          current_write  = 1'b1;
          current_wdata  = {6'd0, 4'd0, current_end_q, current_start_q};
          state_d        = RUN_READ;
        end
      end

      TRACK_WAIT: begin
        state_d = INHERIT;
      end

      INHERIT: begin
        track_enable   = 1'b1;
        track_write    = 1'b1;
        track_wdata    = {17'd0, was_confirmed | now_confirmed, current_class, hits_new,
                          current_signature_q, speed_q, current_end_q, current_start_q};
        current_enable = 1'b1;
        current_write  = 1'b1;
        current_wdata  = {chosen_track_q, current_signature_q, current_end_q, current_start_q};
        state_d        = RUN_READ;
      end

      OPEN_CONFIRM: begin
        state_d = RUN_READ;
      end

      CLOSE_SCAN: begin
        if (close_found) begin
          track_enable = 1'b1;
          track_addr   = close_next;
          state_d      = CLOSE_WAIT;
        end else begin
          state_d = FINISH;
        end
      end

      CLOSE_WAIT: begin
        state_d = CLOSE_EMIT;
      end

      CLOSE_EMIT: begin
        state_d = CLOSE_SCAN;
      end

      FINISH: begin
        state_d = IDLE;
      end

      default: begin
        state_d = IDLE;
      end
    endcase

    // Formation writes only while the merge is idle
    if (run_store) begin
      current_enable = 1'b1;
      current_write  = 1'b1;
      current_addr   = run_count_q[7:0];
      current_wdata  = {6'd0, run_signature_q, run_end_q, run_start_q};
    end

    if (sweep_q) begin
      track_enable = 1'b1;
      track_write  = 1'b1;
      track_addr   = sweep_addr_q[5:0];
      track_wdata  = '0;
    end
  end

  // ==========================================================================
  // Merge state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q              <= IDLE;
      bank_q               <= 1'b0;
      previous_count_q     <= '0;
      current_index_q      <= '0;
      previous_index_q     <= '0;
      current_start_q      <= '0;
      current_end_q        <= '0;
      current_signature_q  <= '0;
      previous_loaded_q    <= 1'b0;
      previous_start_q     <= '0;
      previous_end_q       <= '0;
      previous_signature_q <= '0;
      previous_track_q     <= '0;
      chosen_q             <= 1'b0;
      chosen_track_q       <= '0;
      chosen_centre_q      <= '0;
      speed_q              <= '0;
      close_track_q        <= '0;
      merge_frame_q        <= '0;
      open_q               <= '0;
      confirmed_q          <= '0;
      taken_q              <= '0;
      opened_q             <= '0;
      tracks_open_q        <= '0;
      tracks_shown_q       <= '0;
      alarm_q              <= 1'b0;
    end else begin
      state_q <= state_d;

      case (state_q)
        IDLE: begin
          if (merge_start) begin
            current_index_q   <= '0;
            previous_index_q  <= '0;
            previous_loaded_q <= 1'b0;
            merge_frame_q     <= frame_number_q;
          end
        end

        RUN_LOAD: begin
          current_start_q     <= current_rdata[10:0];
          current_end_q       <= current_rdata[21:11];
          current_signature_q <= current_rdata[25:22];
          chosen_q            <= 1'b0;
        end

        SCAN: begin
          if (previous_loaded_q && previous_index_q != previous_count_q && !previous_ahead) begin
            if (!previous_behind && previous_eligible) begin
              chosen_q        <= 1'b1;
              chosen_track_q  <= previous_track_q;
              chosen_centre_q <= previous_centre;
            end
            if (previous_behind || previous_end_q <= current_end_q) begin
              previous_index_q  <= previous_next;
              previous_loaded_q <= 1'b0;
            end
          end
        end

        PREVIOUS_LOAD: begin
          previous_start_q     <= previous_rdata[10:0];
          previous_end_q       <= previous_rdata[21:11];
          previous_signature_q <= previous_rdata[25:22];
          previous_track_q     <= previous_rdata[31:26];
          previous_loaded_q    <= 1'b1;
        end

        DECIDE: begin
          speed_q <= speed;
          if (!chosen_q) begin
            current_index_q <= current_index_q + 9'd1;
            if (free_found) begin
              open_q[free_track]   <= 1'b1;
              opened_q[free_track] <= 1'b1;
              tracks_open_q        <= tracks_open_q + 7'd1;
              if (open_confirmed) begin
                confirmed_q[free_track] <= 1'b1;
              end
            end
          end
        end

        INHERIT: begin
          current_index_q         <= current_index_q + 9'd1;
          taken_q[chosen_track_q] <= 1'b1;
          if (now_confirmed) begin
            confirmed_q[chosen_track_q] <= 1'b1;
          end
        end

        CLOSE_SCAN: begin
          close_track_q <= close_next;
        end

        CLOSE_EMIT: begin
          open_q[close_track_q]      <= 1'b0;
          confirmed_q[close_track_q] <= 1'b0;
          tracks_open_q              <= tracks_open_q - 7'd1;
        end

        // Status follows the merge only at its end, so a read sees either the
        // count before it or the count after it
        FINISH: begin
          alarm_q          <= |(open_q & confirmed_q);
          tracks_shown_q   <= tracks_open_q;
          bank_q           <= ~bank_q;
          previous_count_q <= run_count_q;
          taken_q          <= '0;
          opened_q         <= '0;
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Events and counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q     <= 1'b0;
      event_record_q    <= '0;
      inc_run_drops_q   <= 1'b0;
      inc_track_drops_q <= 1'b0;
      inc_group_skips_q <= 1'b0;
    end else begin
      event_valid_q     <= 1'b0;
      inc_run_drops_q   <= run_close & (run_count_q == 9'(MAX_RUNS));
      inc_track_drops_q <= (state_q == DECIDE) & ~chosen_q & ~free_found;
      inc_group_skips_q <= stream_first & ~merge_idle;

      case (state_q)
        DECIDE: begin
          if (!chosen_q && free_found) begin
            event_valid_q  <= 1'b1;
            event_record_q <= {EVENT_OPEN, free_track, current_class, current_signature_q, 8'd0,
                               current_start_q, current_end_q, merge_frame_q};
          end
        end

        INHERIT: begin
          event_valid_q  <= was_confirmed | now_confirmed;
          event_record_q <= {was_confirmed ? EVENT_UPDATE : EVENT_CONFIRM, chosen_track_q,
                             current_class, current_signature_q, speed_q, current_start_q,
                             current_end_q, merge_frame_q};
        end

        OPEN_CONFIRM: begin
          event_valid_q         <= 1'b1;
          event_record_q[63:60] <= EVENT_CONFIRM;
        end

        CLOSE_EMIT: begin
          event_valid_q  <= 1'b1;
          event_record_q <= {EVENT_CLOSE, close_track_q, track_rdata[45:42], track_rdata[33:30],
                             track_rdata[29:22], track_rdata[10:0], track_rdata[21:11],
                             merge_frame_q};
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign event_valid     = event_valid_q;
  assign event_record    = event_record_q;
  assign inc_run_drops   = inc_run_drops_q;
  assign inc_track_drops = inc_track_drops_q;
  assign inc_group_skips = inc_group_skips_q;
  assign tracks_open     = tracks_shown_q;
  assign grouping_busy   = (stream_active_q & ~stream_skip_q) | ~merge_idle;
  assign alarm           = alarm_q;

  // Every pulse and strobe above must see one more edge to clear
  assign grouping_clock_enable = flag_valid | frame_done | sweep_active | sweep_q
                               | flag_valid_q | frame_done_q | ~merge_idle
                               | event_valid_q | inc_run_drops_q | inc_track_drops_q
                               | inc_group_skips_q;

endmodule
