// ============================================================================
// clock_reset.sv  Output phase, clock gates, resets and memory sweep
// ============================================================================

module clock_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_sck,
  input  logic        soft_reset_req,
  input  logic        record_idle,
  input  logic        phase_hold,
  input  logic        detector_clock_enable,
  input  logic        grouping_clock_enable,
  output logic        rst_core_n,
  output logic        rst_proc_n,
  output logic        rst_out_n,
  output logic        sweep_active,
  output logic [10:0] sweep_addr,
  output logic        ready,
  output logic        soft_reset_busy,
  output logic        phase_q,
  output logic        clk_half,
  output logic        out_clk,
  output logic        detector_clk,
  output logic        grouping_clk,
  output logic        spi_clk
);

  localparam int HOLD_CYCLES = 8;

  logic        rst_proc_q;
  logic        rst_out_q;
  logic        hold_q;
  logic [2:0]  hold_count_q;
  logic        out_reset_q;
  logic        out_count_q;
  logic        sweep_start_q;
  logic        sweep_active_q;
  logic [10:0] sweep_addr_q;
  logic        ready_q;
  logic        soft_busy_q;
  logic        out_clk_q;
  logic        soft_accept;
  logic        hold_done;
  logic        release_soft;
  logic        sweep_begin;

  // ==========================================================================
  // Chip reset
  // ==========================================================================

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // ==========================================================================
  // Output phase
  // ==========================================================================

  // A hold is honoured only while the phase is 0, so out_clk is low at the
  // edge that would have raised the phase.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q & ~phase_hold;
    end
  end

  always_ff @(negedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_clk_q <= 1'b0;
    end else begin
      out_clk_q <= phase_q;
    end
  end

  assign out_clk = out_clk_q;

  // ==========================================================================
  // Clock gates and test clock mux
  // ==========================================================================

  // The half-rate gate is also open while the output stage's reset is low,
  // so simulation applies a reset that starts low and has no falling edge.
  // The detector and grouping gates also clock SRAMs, and keep the enables
  // of release 1.0.

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (phase_q | ~rst_out_n),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  clock_gate u_detector_gate (
    .clk         (clk),
    .enable      (detector_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (detector_clk)
  );

  clock_gate u_grouping_gate (
    .clk         (clk),
    .enable      (grouping_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (grouping_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // ==========================================================================
  // Soft reset sequence
  // ==========================================================================

  assign soft_accept  = soft_reset_req & ready_q & ~soft_busy_q;
  assign hold_done    = hold_q & (hold_count_q == 3'(HOLD_CYCLES - 1)) & record_idle;
  assign release_soft = out_reset_q & out_count_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_q       <= 1'b0;
      hold_count_q <= '0;
      out_reset_q  <= 1'b0;
      out_count_q  <= 1'b0;
    end else begin
      if (soft_accept) begin
        hold_q       <= 1'b1;
        hold_count_q <= '0;
      end else if (hold_done) begin
        hold_q <= 1'b0;
      end else if (hold_q && hold_count_q != 3'(HOLD_CYCLES - 1)) begin
        hold_count_q <= hold_count_q + 3'd1;
      end

      if (hold_done) begin
        out_reset_q <= 1'b1;
        out_count_q <= 1'b0;
      end else if (release_soft) begin
        out_reset_q <= 1'b0;
      end else if (out_reset_q) begin
        out_count_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reset outputs
  // ==========================================================================

  // The output stage is reset for two cycles at the end of the hold, and both
  // domains leave reset together with the start of the sweep.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rst_proc_q <= 1'b0;
      rst_out_q  <= 1'b0;
    end else begin
      if (soft_accept) begin
        rst_proc_q <= 1'b0;
      end else if (sweep_begin) begin
        rst_proc_q <= 1'b1;
      end

      if (hold_done) begin
        rst_out_q <= 1'b0;
      end else if (sweep_begin) begin
        rst_out_q <= 1'b1;
      end
    end
  end

  clock_mux u_proc_bypass_mux (.clk0(rst_proc_q), .clk1(rst_n), .select(test_mode), .clk_out(rst_proc_n));
  clock_mux u_out_bypass_mux (.clk0(rst_out_q), .clk1(rst_n), .select(test_mode), .clk_out(rst_out_n));

  // ==========================================================================
  // Memory sweep
  // ==========================================================================

  assign sweep_begin = sweep_start_q | release_soft;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweep_start_q  <= 1'b1;
      sweep_active_q <= 1'b0;
      sweep_addr_q   <= '0;
      ready_q        <= 1'b0;
      soft_busy_q    <= 1'b0;
    end else begin
      sweep_start_q <= 1'b0;

      if (sweep_begin) begin
        sweep_active_q <= 1'b1;
        sweep_addr_q   <= '0;
      end else if (sweep_active_q) begin
        sweep_addr_q <= sweep_addr_q + 11'd1;
        if (&sweep_addr_q) begin
          sweep_active_q <= 1'b0;
        end
      end

      if (soft_accept) begin
        ready_q     <= 1'b0;
        soft_busy_q <= 1'b1;
      end else if (sweep_active_q && (&sweep_addr_q)) begin
        ready_q     <= 1'b1;
        soft_busy_q <= 1'b0;
      end
    end
  end

  assign sweep_active    = sweep_active_q;
  assign sweep_addr      = sweep_addr_q;
  assign ready           = ready_q;
  assign soft_reset_busy = soft_busy_q;

endmodule
