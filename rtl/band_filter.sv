// ============================================================================
// band_filter.sv  Band sections, tap and band energies
// ============================================================================

module band_filter
  import anguilla_pkg::*;
#(
  parameter int STATE_FRACTION = BASE_FRACTION,
  parameter int SHIFT_MAX      = BASE_SHIFT_MAX
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sweep_active,
  input  logic [10:0] sweep_addr,

  input  logic        pulse_begin,
  input  logic        pulse_first_of_frame,
  input  logic        pulse_last_of_frame,
  input  logic [15:0] cfg_shift,

  input  logic        chan_start,
  input  logic [10:0] chan_index,
  input  logic        strain_valid,
  input  logic [15:0] strain_value,
  input  logic [10:0] strain_channel,

  output logic        tap_valid,
  output logic [15:0] tap_data,

  output logic        energy_valid,
  output logic [1:0]  energy_band,
  output logic [15:0] energy_code,
  output logic [10:0] energy_channel,
  output logic        energy_last,

  output logic        state_ram_enable,
  output logic        state_ram_write,
  output logic [10:0] state_ram_addr,
  output logic [63:0] state_ram_wdata,
  input  logic [63:0] state_ram_rdata,
  output logic [31:0] fraction_ram_wdata,
  input  logic [31:0] fraction_ram_rdata,

  output logic        energy_ram_enable,
  output logic        energy_ram_write,
  output logic [10:0] energy_ram_addr,
  output logic [63:0] energy_ram_wdata,
  input  logic [63:0] energy_ram_rdata
);

  localparam int N          = NUM_BANDS;
  localparam int W          = 16 + STATE_FRACTION;
  localparam int SHIFT_BITS = $clog2(SHIFT_MAX);
  localparam bit BANKS      = fraction_banks(STATE_FRACTION);

  typedef logic [W-1:0] state_t;

  // ==========================================================================
  // Pulse settings
  // ==========================================================================

  // Settings are taken at acceptance and move into one of two banks when
  // channel 0 enters the sections. Each channel carries its bank, because
  // the last channels of a pulse are still in the sections when the next
  // pulse enters.
  logic [SHIFT_BITS-1:0] shift_pulse_q [N];
  logic                  first_pulse_q;
  logic                  last_pulse_q;
  logic [SHIFT_BITS-1:0] shift_bank_q  [2][N];
  logic                  first_bank_q  [2];
  logic                  last_bank_q   [2];
  logic                  bank_q;
  logic                  pulse_entry;
  logic                  entry_bank;
  logic [SHIFT_BITS-1:0] entry_shift;

  function automatic logic [SHIFT_BITS-1:0] clamp_shift(input logic [3:0] nibble);
    if (nibble == 4'd0) begin
      return '0;
    end else if (nibble > 4'(SHIFT_MAX)) begin
      return SHIFT_BITS'(SHIFT_MAX - 1);
    end else begin
      return SHIFT_BITS'(nibble - 4'd1);
    end
  endfunction

  // Clock gates hold their registers between loads. Each register keeps
  // its enable as well, so scan capture with the gates held open by
  // test_mode acts as operation does. A gate is also open while its
  // registers' reset is low, so simulation applies a reset that starts low
  // and has no falling edge.
  logic entry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < N; band++) begin
        shift_pulse_q[band] <= '0;
      end
      first_pulse_q <= 1'b0;
      last_pulse_q  <= 1'b0;
    end else if (pulse_begin) begin
      for (int band = 0; band < N; band++) begin
        shift_pulse_q[band] <= clamp_shift(cfg_shift[4*band +: 4]);
      end
      first_pulse_q <= pulse_first_of_frame;
      last_pulse_q  <= pulse_last_of_frame;
    end
  end

  assign pulse_entry = strain_valid & (strain_channel == 11'd0);
  assign entry_bank  = pulse_entry ? ~bank_q : bank_q;
  assign entry_shift = pulse_entry ? shift_pulse_q[0] : shift_bank_q[bank_q][0];

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (pulse_entry | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int band = 0; band < N; band++) begin
          shift_bank_q[bank][band] <= '0;
        end
        first_bank_q[bank] <= 1'b0;
        last_bank_q[bank]  <= 1'b0;
      end
    end else if (pulse_entry) begin
      bank_q                <= ~bank_q;
      shift_bank_q[~bank_q] <= shift_pulse_q;
      first_bank_q[~bank_q] <= first_pulse_q;
      last_bank_q[~bank_q]  <= last_pulse_q;
    end
  end

  // ==========================================================================
  // Memory reads
  // ==========================================================================

  logic [1:0]  read_delay_q;
  logic [63:0] state_read_q;

  // Read data is valid in the second cycle after the request only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_q <= '0;
    end else begin
      read_delay_q <= {read_delay_q[0], chan_start};
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_delay_q[1]),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_delay_q[1]) begin
      state_read_q <= state_ram_rdata;
    end
  end

  // Old states and the tap's y(N)
  state_t      state_old [1:N];
  logic [15:0] previous_output;

  if (BANKS) begin : g_fraction_read
    localparam int F = STATE_FRACTION;

    logic [1:0]     fraction_delay_q;
    logic [N*F-1:0] fraction_read_q;
    logic [15:0]    rounded_output_q;
    logic           fraction_clk;
    logic           rounded_clk;

    // The fraction banks answer one cycle after the state word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fraction_delay_q <= '0;
      end else begin
        fraction_delay_q <= {fraction_delay_q[0], read_delay_q[1]};
      end
    end

    clock_gate u_fraction_gate (
      .clk         (clk),
      .enable      (fraction_delay_q[0]),
      .test_enable (test_mode),
      .gated_clk   (fraction_clk)
    );

    always_ff @(posedge fraction_clk) begin
      if (fraction_delay_q[0]) begin
        fraction_read_q <= fraction_ram_rdata[N*F-1:0];
      end
    end

    always_comb begin
      for (int band = 1; band <= N; band++) begin
        state_old[band] = {state_read_q[16*(band-1) +: 16], fraction_read_q[F*(band-1) +: F]};
      end
    end

    // The tap takes y(N) rounded to 16 bits, registered one cycle before
    // the tap so that the tap path keeps its stages.
    clock_gate u_rounded_gate (
      .clk         (clk),
      .enable      (fraction_delay_q[1]),
      .test_enable (test_mode),
      .gated_clk   (rounded_clk)
    );

    always_ff @(posedge rounded_clk) begin
      if (fraction_delay_q[1]) begin
        rounded_output_q <= state_read_q[16*(N-1) +: 16] + 16'(fraction_read_q[N*F-1]);
      end
    end

    assign previous_output = rounded_output_q;
  end else begin : g_whole_read
    logic unused_fraction;

    always_comb begin
      for (int band = 1; band <= N; band++) begin
        state_old[band] = state_read_q[W*(band-1) +: W];
      end
    end

    assign previous_output = 16'(state_old[N] >>> STATE_FRACTION);
    assign unused_fraction = ^fraction_ram_rdata;
  end

  // ==========================================================================
  // Tap
  // ==========================================================================

  always_ff @(posedge clk) begin
    tap_data <= strain_value - previous_output;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= strain_valid;
    end
  end

  // ==========================================================================
  // Section cascade
  // ==========================================================================

  // Each section takes two stages, the difference and the update, so that
  // no stage holds two carry chains. Stage 2j-1 forms the quotient of
  // section j, stage 2j its new state. Every stage holds y(0) and the new or
  // old y(1) to y(N) of one channel, for four cycles.
  localparam int STAGES     = 2 * N;
  localparam int ENTRY_BITS = $clog2(N + 1);

  // Packed, because each stage has a clock of its own, and an unpacked
  // array written on several clocks is read as a memory.
  logic [1:STAGES][0:N][W-1:0] stage_state_q;
  logic                        stage_valid_q   [1:STAGES];
  logic [1:STAGES][10:0]       stage_channel_q;
  logic [1:STAGES]             stage_bank_q;
  logic [1:N][W-1:0]           quotient_q;

  state_t      entry_state [0:N];

  always_comb begin
    entry_state[0] = state_t'($signed(strain_value)) << STATE_FRACTION;
    for (int band = 1; band <= N; band++) begin
      entry_state[band] = state_old[band];
    end
  end

  for (genvar section = 1; section <= N; section++) begin : g_section
    localparam int DIFF   = 2 * section - 1;
    localparam int UPDATE = 2 * section;

    state_t                previous;
    state_t                current;
    logic [SHIFT_BITS-1:0] shift_less_one;
    logic                  diff_step;
    state_t                difference;
    state_t                step;
    logic                  diff_clk;
    logic                  update_clk;

    // Difference and quotient
    if (section == 1) begin : g_entry
      assign previous       = entry_state[0];
      assign current        = entry_state[1];
      assign shift_less_one = entry_shift;
      assign diff_step      = strain_valid;
    end else begin : g_inner
      assign previous       = stage_state_q[DIFF-1][section-1];
      assign current        = stage_state_q[DIFF-1][section];
      assign shift_less_one = shift_bank_q[stage_bank_q[DIFF-1]][section-1];
      assign diff_step      = stage_valid_q[DIFF-1];
    end

    assign difference = previous - current;

    clock_gate u_diff_gate (
      .clk         (clk),
      .enable      (diff_step),
      .test_enable (test_mode),
      .gated_clk   (diff_clk)
    );

    clock_gate u_update_gate (
      .clk         (clk),
      .enable      (stage_valid_q[DIFF]),
      .test_enable (test_mode),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge diff_clk) begin
      if (diff_step) begin
        quotient_q[section] <= state_t'($signed(difference) >>> shift_less_one);
        for (int entry = 0; entry <= N; entry++) begin
          if (section == 1) begin
            stage_state_q[DIFF][entry] <= entry_state[entry];
          end else begin
            stage_state_q[DIFF][entry] <= stage_state_q[DIFF-1][entry];
          end
        end
        if (section == 1) begin
          stage_channel_q[DIFF] <= strain_channel;
          stage_bank_q[DIFF]    <= entry_bank;
        end else begin
          stage_channel_q[DIFF] <= stage_channel_q[DIFF-1];
          stage_bank_q[DIFF]    <= stage_bank_q[DIFF-1];
        end
      end
    end

    // Update: (D + 2^(s-1)) >>> s is taken as q >>> 1 plus the last bit of
    // q = D >>> (s-1), so the rounding needs no adder of its own.
    assign step = state_t'($signed(quotient_q[section]) >>> 1);

    always_ff @(posedge update_clk) begin
      if (stage_valid_q[DIFF]) begin
        for (int entry = 0; entry <= N; entry++) begin
          if (entry == section) begin
            stage_state_q[UPDATE][entry] <= stage_state_q[DIFF][entry] + step
                                          + state_t'(quotient_q[section][0]);
          end else begin
            stage_state_q[UPDATE][entry] <= stage_state_q[DIFF][entry];
          end
        end
        stage_channel_q[UPDATE] <= stage_channel_q[DIFF];
        stage_bank_q[UPDATE]    <= stage_bank_q[DIFF];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid_q[DIFF]   <= 1'b0;
        stage_valid_q[UPDATE] <= 1'b0;
      end else begin
        stage_valid_q[DIFF]   <= diff_step;
        stage_valid_q[UPDATE] <= stage_valid_q[DIFF];
      end
    end
  end

  // ==========================================================================
  // Band values
  // ==========================================================================

  // The last stage holds every new state of a channel for four cycles, and
  // the bands leave it one per cycle in band order.
  logic [1:0]  emit_count_q;
  logic        emit_step;
  logic [1:0]  emit_band;
  state_t      band_upper;
  state_t      band_lower;
  state_t      band_difference;
  logic [15:0] band_value;

  assign emit_step = stage_valid_q[STAGES] | (emit_count_q != 2'd0);
  assign emit_band = stage_valid_q[STAGES] ? 2'd0 : emit_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_count_q <= '0;
    end else if (emit_step) begin
      emit_count_q <= (emit_band == 2'(N - 1)) ? 2'd0 : emit_band + 2'd1;
    end
  end

  assign band_upper      = stage_state_q[STAGES][ENTRY_BITS'(emit_band)];
  assign band_lower      = stage_state_q[STAGES][ENTRY_BITS'(emit_band) + ENTRY_BITS'(1)];
  assign band_difference = band_upper - band_lower;

  // The wide format rounds each band to 16 bits
  if (BANKS) begin : g_band_round
    assign band_value = band_difference[W-1 -: 16] + 16'(band_difference[STATE_FRACTION-1]);
  end else begin : g_band_whole
    assign band_value = 16'($signed(band_difference) >>> STATE_FRACTION);
  end

  // Old energies, zero at the first pulse of a frame
  logic [63:0] old_codes_q;
  logic        old_codes_clk;

  clock_gate u_old_codes_gate (
    .clk         (clk),
    .enable      (stage_valid_q[STAGES-1]),
    .test_enable (test_mode),
    .gated_clk   (old_codes_clk)
  );

  always_ff @(posedge old_codes_clk) begin
    if (stage_valid_q[STAGES-1]) begin
      old_codes_q <= first_bank_q[stage_bank_q[STAGES-1]] ? 64'd0 : energy_ram_rdata;
    end
  end

  logic        band_valid_q;
  logic [1:0]  band_index_q;
  logic [10:0] band_channel_q;
  logic        band_last_q;
  logic [15:0] band_value_q;
  logic [15:0] band_old_code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid_q <= 1'b0;
    end else begin
      band_valid_q <= emit_step;
    end
  end

  always_ff @(posedge clk) begin
    band_index_q    <= emit_band;
    band_channel_q  <= stage_channel_q[STAGES];
    band_last_q     <= last_bank_q[stage_bank_q[STAGES]];
    band_value_q    <= band_value;
    band_old_code_q <= old_codes_q[16*emit_band +: 16];
  end

  // ==========================================================================
  // Energy update
  // ==========================================================================

  energy_accumulator u_accumulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (band_valid_q),
    .in_band     (band_index_q),
    .in_channel  (band_channel_q),
    .in_last     (band_last_q),
    .in_value    (band_value_q),
    .in_old_code (band_old_code_q),
    .out_valid   (energy_valid),
    .out_band    (energy_band),
    .out_channel (energy_channel),
    .out_last    (energy_last),
    .out_code    (energy_code)
  );

  logic [N-2:0][15:0] code_collect_q;
  logic [63:0] energy_write_data;

  for (genvar band = 0; band < N - 1; band++) begin : g_collect
    logic collect;
    logic collect_clk;

    assign collect = energy_valid & (energy_band == 2'(band));

    clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (collect),
      .test_enable (test_mode),
      .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      if (collect) begin
        code_collect_q[band] <= energy_code;
      end
    end
  end

  always_comb begin
    energy_write_data = '0;
    for (int band = 0; band < N - 1; band++) begin
      energy_write_data[16*band +: 16] = code_collect_q[band];
    end
    energy_write_data[16*(N-1) +: 16] = energy_code;
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // The energy read for the band values is issued so that its data arrive
  // as the channel enters the last stage.
  logic        energy_read;
  logic [10:0] energy_read_addr;

  assign energy_read      = stage_valid_q[STAGES-3];
  assign energy_read_addr = stage_channel_q[STAGES-3];

  // A write waits one cycle when a read falls on it. Reads and writes of
  // one pulse never meet, but a short gap between pulses moves the reads of
  // the next pulse against the writes still draining.
  logic        state_pending_q;
  logic        energy_pending_q;
  logic [10:0] energy_write_addr_q;
  logic [63:0] energy_write_data_q;
  logic        energy_complete;
  logic [63:0] state_write_data;
  logic [31:0] fraction_write_data;

  assign energy_complete = energy_valid & (energy_band == 2'(N - 1));

  if (BANKS) begin : g_fraction_write
    always_comb begin
      state_write_data    = '0;
      fraction_write_data = '0;
      for (int band = 1; band <= N; band++) begin
        state_write_data[16*(band-1) +: 16] = stage_state_q[STAGES][band][W-1 -: 16];
        fraction_write_data[STATE_FRACTION*(band-1) +: STATE_FRACTION]
          = stage_state_q[STAGES][band][STATE_FRACTION-1:0];
      end
    end
  end else begin : g_whole_write
    always_comb begin
      state_write_data = '0;
      for (int band = 1; band <= N; band++) begin
        state_write_data[W*(band-1) +: W] = stage_state_q[STAGES][band];
      end
    end

    assign fraction_write_data = '0;
  end

  logic energy_write_clk;

  clock_gate u_energy_write_gate (
    .clk         (clk),
    .enable      (energy_complete),
    .test_enable (test_mode),
    .gated_clk   (energy_write_clk)
  );

  always_ff @(posedge energy_write_clk) begin
    if (energy_complete) begin
      energy_write_addr_q <= energy_channel;
      energy_write_data_q <= energy_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_pending_q  <= 1'b0;
      energy_pending_q <= 1'b0;
    end else begin
      if (stage_valid_q[STAGES]) begin
        state_pending_q <= chan_start;
      end else if (!chan_start) begin
        state_pending_q <= 1'b0;
      end
      if (energy_complete) begin
        energy_pending_q <= 1'b1;
      end else if (!energy_read) begin
        energy_pending_q <= 1'b0;
      end
    end
  end

  // Port selection
  logic state_write_now;
  logic energy_write_now;

  assign state_write_now  = (stage_valid_q[STAGES] | state_pending_q) & ~chan_start;
  assign energy_write_now = energy_pending_q & ~energy_read;

  always_comb begin
    if (sweep_active) begin
      state_ram_enable   = 1'b1;
      state_ram_write    = 1'b1;
      state_ram_addr     = sweep_addr;
      state_ram_wdata    = '0;
      fraction_ram_wdata = '0;
      energy_ram_enable  = 1'b1;
      energy_ram_write   = 1'b1;
      energy_ram_addr    = sweep_addr;
      energy_ram_wdata   = '0;
    end else begin
      state_ram_enable   = chan_start | state_write_now;
      state_ram_write    = ~chan_start;
      state_ram_addr     = chan_start ? chan_index : stage_channel_q[STAGES];
      state_ram_wdata    = state_write_data;
      fraction_ram_wdata = fraction_write_data;
      energy_ram_enable  = energy_read | energy_write_now;
      energy_ram_write   = ~energy_read;
      energy_ram_addr    = energy_read ? energy_read_addr : energy_write_addr_q;
      energy_ram_wdata   = energy_write_data_q;
    end
  end

endmodule
