// ============================================================================
// strain.sv  Pulse acceptance, gauge difference and channel sum
// ============================================================================

module strain
  import anguilla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic [15:0] din_q,
  input  logic        din_valid_q,
  input  logic        pulse_start_q,

  input  logic        ready,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_gauge,
  input  logic [15:0] cfg_frame_len,

  output logic        chan_start,
  output logic [10:0] chan_index,
  output logic        pulse_begin,
  output logic        pulse_first_of_frame,
  output logic        pulse_last_of_frame,
  output logic        tap_notice,

  output logic        strain_valid,
  output logic [15:0] strain_value,
  output logic [10:0] strain_channel,

  output logic        inc_pulse_drops,
  output logic        inc_pulse_errors,
  output logic [15:0] frame_count,
  output logic [15:0] pulse_count
);

  localparam int INDEX_BITS = $clog2(PULSE_SAMPLES);

  // ==========================================================================
  // Pulse acceptance
  // ==========================================================================

  logic                  in_pulse_q;
  logic [INDEX_BITS-1:0] index_q;
  logic                  start_seen;
  logic                  accept;
  logic                  sample_active;
  logic [INDEX_BITS-1:0] sample_index;

  assign start_seen    = pulse_start_q & din_valid_q & ~in_pulse_q;
  assign accept        = start_seen & ready & cfg_enable;
  assign sample_active = accept | in_pulse_q;
  assign sample_index  = in_pulse_q ? index_q : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pulse_q <= 1'b0;
      index_q    <= '0;
    end else if (accept) begin
      in_pulse_q <= 1'b1;
      index_q    <= INDEX_BITS'(1);
    end else if (in_pulse_q) begin
      index_q <= index_q + 1'b1;
      if (&index_q) begin
        in_pulse_q <= 1'b0;
      end
    end
  end

  assign chan_start = sample_active & (sample_index[1:0] == 2'd0);
  assign chan_index = sample_index[INDEX_BITS-1:2];
  assign tap_notice = in_pulse_q & (index_q[1:0] == 2'd3);

  // Input errors and drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_pulse_errors <= 1'b0;
    end else begin
      inc_pulse_errors <= in_pulse_q & (~din_valid_q | pulse_start_q);
    end
  end

  // Drops use the core reset, because a start during a soft reset must
  // still be counted.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      inc_pulse_drops <= 1'b0;
    end else begin
      inc_pulse_drops <= start_seen & ~(ready & cfg_enable);
    end
  end

  // ==========================================================================
  // Frame position
  // ==========================================================================

  logic [15:0] pulse_in_frame_q;
  logic [15:0] frame_len_q;
  logic        first_q;
  logic        last_q;
  logic        first_next;
  logic        last_next;
  logic [3:0]  gauge_q;

  assign first_next = (pulse_in_frame_q == 16'd0);
  assign last_next  = first_next ? (cfg_frame_len <= 16'd1)
                                 : (pulse_in_frame_q == frame_len_q - 16'd1);

  // Registers keep their enables beside the clock gates, so that scan
  // capture with the gates held open acts as operation does. A gate is also
  // open while its registers' reset is low, so simulation applies a reset
  // that starts low and has no falling edge.
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_in_frame_q <= '0;
      frame_len_q      <= 16'd1;
      first_q          <= 1'b0;
      last_q           <= 1'b0;
      gauge_q          <= '0;
    end else if (accept) begin
      first_q <= first_next;
      last_q  <= last_next;
      gauge_q <= cfg_gauge;
      if (first_next) begin
        frame_len_q <= (cfg_frame_len == 16'd0) ? 16'd1 : cfg_frame_len;
      end
      if (last_next) begin
        pulse_in_frame_q <= '0;
      end else begin
        pulse_in_frame_q <= pulse_in_frame_q + 16'd1;
      end
    end
  end

  // Valid in the acceptance cycle already, so a unit can latch at chan_start
  assign pulse_begin          = accept;
  assign pulse_first_of_frame = accept ? first_next : first_q;
  assign pulse_last_of_frame  = accept ? last_next : last_q;

  // Pulse and frame counters
  logic frame_end;
  logic frame_end_clk;

  assign frame_end = in_pulse_q & (&index_q) & last_q;

  clock_gate u_frame_end_gate (
    .clk         (clk),
    .enable      (frame_end | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (frame_end_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= '0;
    end else if (accept) begin
      pulse_count <= pulse_count + 16'd1;
    end
  end

  always_ff @(posedge frame_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_end) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // ==========================================================================
  // Gauge difference
  // ==========================================================================

  logic [15:0] delay_q [16];
  logic [15:0] difference_q;
  logic        difference_valid_q;
  logic [1:0]  difference_phase_q;
  logic [10:0] difference_channel_q;

  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (sample_active),
    .test_enable (test_mode),
    .gated_clk   (delay_clk)
  );

  // Contents left from an earlier pulse only reach forced channels.
  always_ff @(posedge delay_clk) begin
    if (sample_active) begin
      delay_q[0] <= din_q;
      for (int tap = 1; tap < 16; tap++) begin
        delay_q[tap] <= delay_q[tap-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    difference_q         <= din_q - delay_q[gauge_q];
    difference_phase_q   <= sample_index[1:0];
    difference_channel_q <= sample_index[INDEX_BITS-1:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= sample_active;
    end
  end

  // ==========================================================================
  // Channel sum
  // ==========================================================================

  logic [15:0] partial_q;
  logic [15:0] partial_next;
  logic        forced;

  assign partial_next = ((difference_phase_q == 2'd0) ? 16'd0 : partial_q) + difference_q;

  // Channels holding a sample with i < G have no complete difference
  assign forced = (difference_channel_q[10:2] == 9'd0)
                & (difference_channel_q[1:0] <= gauge_q[3:2]);

  always_ff @(posedge clk) begin
    if (difference_valid_q) begin
      partial_q <= partial_next;
    end
  end

  logic channel_done;
  logic sum_clk;

  assign channel_done = difference_valid_q & (difference_phase_q == 2'd3);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (channel_done),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (channel_done) begin
      strain_value   <= forced ? 16'd0 : partial_next;
      strain_channel <= difference_channel_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strain_valid <= 1'b0;
    end else begin
      strain_valid <= channel_done;
    end
  end

endmodule
