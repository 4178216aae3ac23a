// ============================================================================
// detector.sv  Band energy test against the learned background
// ============================================================================

module detector
  import anguilla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cfg_det_k,
  input  logic [7:0]  cfg_det_shift,
  input  logic [15:0] cfg_mean_init,
  input  logic [15:0] cfg_spread_init,
  input  logic [7:0]  cfg_warmup,

  input  logic        pulse_begin,
  input  logic        sweep_active,
  input  logic [10:0] sweep_addr,

  input  logic        energy_valid,
  input  logic [1:0]  energy_band,
  input  logic [15:0] energy_code,
  input  logic [10:0] energy_channel,
  input  logic        energy_last,

  output logic        mean_enable,
  output logic        mean_write,
  output logic [10:0] mean_addr,
  output logic [63:0] mean_wdata,
  input  logic [63:0] mean_rdata,

  output logic        spread_enable,
  output logic        spread_write,
  output logic [10:0] spread_addr,
  output logic [63:0] spread_wdata,
  input  logic [63:0] spread_rdata,

  output logic        flag_valid,
  output logic [10:0] flag_channel,
  output logic [3:0]  flag_signature,
  output logic        frame_done,
  output logic [15:0] frame_number,

  output logic        detector_clock_enable
);

  localparam int N = NUM_BANDS;

  typedef logic [N-1:0][15:0] band_words_t;

  // ==========================================================================
  // Pulse settings
  // ==========================================================================

  logic [3:0] pulse_k_q;
  logic [3:0] pulse_mean_shift_q;
  logic [3:0] pulse_spread_shift_q;
  logic [3:0] det_k_q;
  logic [N-1:0][3:0] mean_shift_q;
  logic [N-1:0][3:0] spread_shift_q;
  logic       frame_begin;

  function automatic logic [3:0] clamp_shift(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end else if (value > 4'd12) begin
      return 4'd12;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_k_q            <= '0;
      pulse_mean_shift_q   <= 4'd1;
      pulse_spread_shift_q <= 4'd1;
    end else if (pulse_begin) begin
      pulse_k_q            <= cfg_det_k;
      pulse_mean_shift_q   <= clamp_shift(cfg_det_shift[3:0]);
      pulse_spread_shift_q <= clamp_shift(cfg_det_shift[7:4]);
    end
  end

  // The next pulse is accepted while the last channels of this one are still
  // in the pipeline, so the settings change only when channel 0 comes in.
  // Channel 2047 has then left the last stage that uses them.
  // The rounding constants are decoded here, with the shifts, to keep the
  // decoder out of the step adders' path. Each band has its own copy of the
  // shifts, so no shift bit drives more than one band's shifters.
  logic [17:0] mean_round_q;
  logic [17:0] spread_round_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_k_q        <= '0;
      mean_shift_q   <= {N{4'd1}};
      spread_shift_q <= {N{4'd1}};
      mean_round_q   <= 18'd1;
      spread_round_q <= 18'd1;
    end else if (frame_begin) begin
      det_k_q        <= pulse_k_q;
      mean_shift_q   <= {N{pulse_mean_shift_q}};
      spread_shift_q <= {N{pulse_spread_shift_q}};
      mean_round_q   <= 18'd1 << (pulse_mean_shift_q - 4'd1);
      spread_round_q <= 18'd1 << (pulse_spread_shift_q - 4'd1);
    end
  end

  // ==========================================================================
  // Energy station
  // ==========================================================================

  logic        energy_valid_q;
  logic [1:0]  energy_band_q;
  logic [15:0] energy_code_q;
  logic [10:0] energy_channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid_q   <= 1'b0;
      energy_band_q    <= '0;
      energy_code_q    <= '0;
      energy_channel_q <= '0;
    end else begin
      energy_valid_q   <= energy_valid & energy_last;
      energy_band_q    <= energy_band;
      energy_code_q    <= energy_code;
      energy_channel_q <= energy_channel;
    end
  end

  // ==========================================================================
  // Log form
  // ==========================================================================

  function automatic logic [15:0] log_energy(input logic [15:0] code);
    logic [7:0] correction;
    case (code[10:7])
      4'd0:    correction = 8'd27;
      4'd1:    correction = 8'd73;
      4'd2:    correction = 8'd109;
      4'd3:    correction = 8'd137;
      4'd4:    correction = 8'd156;
      4'd5:    correction = 8'd169;
      4'd6:    correction = 8'd175;
      4'd7:    correction = 8'd176;
      4'd8:    correction = 8'd171;
      4'd9:    correction = 8'd161;
      4'd10:   correction = 8'd147;
      4'd11:   correction = 8'd128;
      4'd12:   correction = 8'd106;
      4'd13:   correction = 8'd80;
      4'd14:   correction = 8'd50;
      default: correction = 8'd17;
    endcase
    if (code[15:11] == 5'd0) begin
      return 16'd0;
    end else begin
      return {code[15:11] - 5'd1, code[10:0]} + {8'd0, correction};
    end
  endfunction

  logic        channel_end;
  logic [15:0] energy_log;

  assign channel_end = energy_valid_q & (energy_band_q == 2'(N - 1));
  assign frame_begin = channel_end & (energy_channel_q == 11'd0);
  assign energy_log  = log_energy(energy_code_q);

  // Bands arrive one at a time, so the earlier ones wait for the last
  logic [N-2:0][15:0] partial_log_q;
  band_words_t        channel_log_q;
  logic [10:0]        channel_q;
  logic               read_wait_q;
  logic               read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_log_q <= '0;
      channel_log_q <= '0;
      channel_q     <= '0;
      read_wait_q   <= 1'b0;
      read_data_q   <= 1'b0;
    end else begin
      read_wait_q <= channel_end;
      read_data_q <= read_wait_q;
      for (int band = 0; band < N - 1; band++) begin
        if (energy_valid_q && energy_band_q == 2'(band)) begin
          partial_log_q[band] <= energy_log;
        end
      end
      if (channel_end) begin
        channel_log_q <= {energy_log, partial_log_q};
        channel_q     <= energy_channel_q;
      end
    end
  end

  // ==========================================================================
  // Difference and limit product
  // ==========================================================================

  logic               diff_valid_q;
  logic [10:0]        diff_channel_q;
  band_words_t        diff_log_q;
  band_words_t        diff_mean_q;
  band_words_t        diff_spread_q;
  logic [N-1:0][16:0] diff_q;
  logic [N-1:0][19:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid_q   <= 1'b0;
      diff_channel_q <= '0;
      diff_log_q     <= '0;
      diff_mean_q    <= '0;
      diff_spread_q  <= '0;
      diff_q         <= '0;
      product_q      <= '0;
    end else begin
      diff_valid_q <= read_data_q;
      if (read_data_q) begin
        diff_channel_q <= channel_q;
        for (int band = 0; band < N; band++) begin
          diff_log_q[band]    <= channel_log_q[band];
          diff_mean_q[band]   <= mean_rdata[16*band +: 16];
          diff_spread_q[band] <= spread_rdata[16*band +: 16];
          diff_q[band]        <= {1'b0, channel_log_q[band]} - {1'b0, mean_rdata[16*band +: 16]};
          product_q[band]     <= det_k_q * spread_rdata[16*band +: 16];
        end
      end
    end
  end

  // ==========================================================================
  // Flags and rounded steps
  // ==========================================================================


  logic               step_valid_q;
  logic [10:0]        step_channel_q;
  band_words_t        step_mean_q;
  band_words_t        step_spread_q;
  logic [N-1:0][17:0] mean_step_q;
  logic [N-1:0][17:0] spread_sum_q;
  logic [N-1:0]       band_flag;
  logic [7:0]         warm_count_q;
  logic               warm;

  assign warm = warm_count_q >= cfg_warmup;

  always_comb begin
    for (int band = 0; band < N; band++) begin
      band_flag[band] = {4'd0, diff_log_q[band]}
                      > ({4'd0, diff_mean_q[band]} + {2'b00, product_q[band][19:2]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q   <= 1'b0;
      step_channel_q <= '0;
      step_mean_q    <= '0;
      step_spread_q  <= '0;
      mean_step_q    <= '0;
      spread_sum_q   <= '0;
    end else begin
      step_valid_q <= diff_valid_q;
      if (diff_valid_q) begin
        step_channel_q <= diff_channel_q;
        step_mean_q    <= diff_mean_q;
        step_spread_q  <= diff_spread_q;
        for (int band = 0; band < N; band++) begin
          mean_step_q[band]  <= ($signed({diff_q[band][16], diff_q[band]}) + $signed(mean_round_q))
                                >>> mean_shift_q[band];
          spread_sum_q[band] <= {1'b0, diff_q[band][16] ? -diff_q[band] : diff_q[band]}
                                - {2'b00, diff_spread_q[band]} + spread_round_q;
        end
      end
    end
  end

  // ==========================================================================
  // Flag stream and frame count
  // ==========================================================================

  logic        flag_valid_q;
  logic [10:0] flag_channel_q;
  logic [3:0]  flag_signature_q;
  logic        frame_done_q;
  logic [15:0] frame_number_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid_q     <= 1'b0;
      flag_channel_q   <= '0;
      flag_signature_q <= '0;
      frame_done_q     <= 1'b0;
      frame_number_q   <= '0;
      warm_count_q     <= '0;
    end else begin
      flag_valid_q <= diff_valid_q;
      frame_done_q <= flag_valid_q & (flag_channel_q == 11'd2047);
      if (diff_valid_q) begin
        flag_channel_q   <= diff_channel_q;
        flag_signature_q <= warm ? 4'(band_flag) : 4'd0;
      end
      if (frame_done_q) begin
        frame_number_q <= frame_number_q + 16'd1;
        if (warm_count_q != 8'hFF) begin
          warm_count_q <= warm_count_q + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Background update
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17]) begin
      return 16'd0;
    end else if (value[16]) begin
      return 16'hFFFF;
    end else begin
      return value[15:0];
    end
  endfunction

  logic        write_pending_q;
  logic [10:0] write_channel_q;
  logic [63:0] write_mean_q;
  logic [63:0] write_spread_q;
  logic        write_now;
  logic        sweep_q;
  logic [10:0] sweep_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_channel_q <= '0;
      write_mean_q    <= '0;
      write_spread_q  <= '0;
    end else begin
      if (step_valid_q) begin
        write_pending_q <= 1'b1;
        write_channel_q <= step_channel_q;
        for (int band = 0; band < N; band++) begin
          write_mean_q[16*band +: 16]   <= saturate({2'b00, step_mean_q[band]}
                                                    + mean_step_q[band]);
          write_spread_q[16*band +: 16] <= saturate({2'b00, step_spread_q[band]}
                                                    + 18'($signed(spread_sum_q[band])
                                                          >>> spread_shift_q[band]));
        end
      end else if (write_now) begin
        write_pending_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Background memories
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q      <= 1'b0;
      sweep_addr_q <= '0;
    end else begin
      sweep_q      <= sweep_active;
      sweep_addr_q <= sweep_addr;
    end
  end

  // Reads have the port. Inside a pulse the write falls between two reads,
  // but a pulse that starts one to three cycles after the previous one ends
  // can put a read on the write's cycle, and the write then waits one cycle.
  assign write_now = write_pending_q & ~channel_end & ~sweep_q;

  always_comb begin
    if (sweep_q) begin
      mean_enable  = 1'b1;
      mean_write   = 1'b1;
      mean_addr    = sweep_addr_q;
      mean_wdata   = {4{cfg_mean_init}};
      spread_wdata = {4{cfg_spread_init}};
    end else begin
      mean_enable  = channel_end | write_now;
      mean_write   = write_now;
      mean_addr    = channel_end ? energy_channel_q : write_channel_q;
      mean_wdata   = write_mean_q;
      spread_wdata = write_spread_q;
    end
  end

  assign spread_enable = mean_enable;
  assign spread_write  = mean_write;
  assign spread_addr   = mean_addr;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign flag_valid     = flag_valid_q;
  assign flag_channel   = flag_channel_q;
  assign flag_signature = flag_signature_q;
  assign frame_done     = frame_done_q;
  assign frame_number   = frame_number_q;

  // Every strobe above must see one more edge to clear
  assign detector_clock_enable = pulse_begin | (energy_valid & energy_last) | sweep_active
                               | sweep_q | energy_valid_q | read_wait_q | read_data_q
                               | diff_valid_q | step_valid_q | write_pending_q
                               | flag_valid_q | frame_done_q;

endmodule
