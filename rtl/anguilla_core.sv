// ============================================================================
// anguilla_core.sv  Anguilla-DAS core
// ============================================================================

module anguilla_core
  import anguilla_pkg::*;
#(
  parameter int          STATE_FRACTION = BASE_FRACTION,
  parameter int          SHIFT_MAX      = BASE_SHIFT_MAX,
  parameter logic [15:0] CHIP_ID        = BASE_CHIP_ID
) (
  input  logic        clk,
  input  logic [15:0] din,
  input  logic        din_valid,
  input  logic        pulse_start,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_type,
  output logic [15:0] out_data,
  output logic        alarm,
  output logic        spi_miso
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Clocks and resets
  logic        rst_core_n;
  logic        rst_proc_n;
  logic        rst_out_n;
  logic        sweep_active;
  logic [10:0] sweep_addr;
  logic        ready;
  logic        soft_reset_busy;
  logic        phase_q;
  logic        phase_hold;
  logic        clk_half;
  logic        detector_clk;
  logic        grouping_clk;
  logic        spi_clk;
  logic        record_idle;
  logic        detector_clock_enable;
  logic        grouping_clock_enable;

  // Register access
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic        wr_toggle;
  logic [6:0]  rd_addr;
  logic        rd_toggle;
  logic [15:0] rd_data;
  logic        soft_reset_req;

  // Configuration
  logic        cfg_enable;
  logic [3:0]  cfg_gauge;
  logic [15:0] cfg_frame_len;
  logic [15:0] cfg_shift;
  logic [3:0]  cfg_det_k;
  logic [7:0]  cfg_det_shift;
  logic [15:0] cfg_mean_init;
  logic [15:0] cfg_spread_init;
  logic [7:0]  cfg_warmup;
  logic [7:0]  cfg_confirm;
  logic [63:0] cfg_class;

  // Status and counters
  logic        inc_pulse_drops;
  logic        inc_pulse_errors;
  logic        inc_run_drops;
  logic        inc_track_drops;
  logic        inc_event_drops;
  logic        inc_group_skips;
  logic [15:0] frame_count;
  logic [15:0] pulse_count;
  logic [6:0]  tracks_open;
  logic        grouping_busy;
  logic        queue_empty;

  // Sample path
  logic [15:0] din_q;
  logic        din_valid_q;
  logic        pulse_start_q;
  logic        chan_start;
  logic [10:0] chan_index;
  logic        pulse_begin;
  logic        pulse_first_of_frame;
  logic        pulse_last_of_frame;
  logic        tap_notice;
  logic        strain_valid;
  logic [15:0] strain_value;
  logic [10:0] strain_channel;

  // Tap bus
  logic        tap_valid;
  logic [15:0] tap_data;
  logic [16:0] tap_station_a;
  logic [16:0] tap_station_b;

  // Energy stream
  logic        energy_valid;
  logic [1:0]  energy_band;
  logic [15:0] energy_code;
  logic [10:0] energy_channel;
  logic        energy_last;

  // Flag stream
  logic        flag_valid;
  logic [10:0] flag_channel;
  logic [3:0]  flag_signature;
  logic        frame_done;
  logic [15:0] frame_number;

  // Events
  logic        event_valid;
  logic [63:0] event_record;
  logic        queue_valid;
  logic [63:0] queue_record;
  logic        queue_take;
  logic        track_alarm;

  // Memory ports
  logic        state_enable;
  logic        state_write;
  logic [10:0] state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;
  logic [31:0] fraction_wdata;
  logic [31:0] fraction_rdata;
  logic        energy_enable;
  logic        energy_write;
  logic [10:0] energy_addr;
  logic [63:0] energy_wdata;
  logic [63:0] energy_rdata;
  logic        mean_enable;
  logic        mean_write;
  logic [10:0] mean_addr;
  logic [63:0] mean_wdata;
  logic [63:0] mean_rdata;
  logic        spread_enable;
  logic        spread_write;
  logic [10:0] spread_addr;
  logic [63:0] spread_wdata;
  logic [63:0] spread_rdata;
  logic        run0_enable;
  logic        run0_write;
  logic [7:0]  run0_addr;
  logic [31:0] run0_wdata;
  logic [31:0] run0_rdata;
  logic        run1_enable;
  logic        run1_write;
  logic [7:0]  run1_addr;
  logic [31:0] run1_wdata;
  logic [31:0] run1_rdata;
  logic        track_enable;
  logic        track_write;
  logic [5:0]  track_addr;
  logic [63:0] track_wdata;
  logic [63:0] track_rdata;
  logic        event_ram_enable;
  logic        event_ram_write;
  logic [5:0]  event_ram_addr;
  logic [63:0] event_ram_wdata;
  logic [63:0] event_ram_rdata;

  // ==========================================================================
  // Clocks, resets and registers
  // ==========================================================================

  clock_reset u_clocks (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .spi_sck               (spi_sck),
    .soft_reset_req        (soft_reset_req),
    .record_idle           (record_idle),
    .phase_hold            (phase_hold),
    .detector_clock_enable (detector_clock_enable),
    .grouping_clock_enable (grouping_clock_enable),
    .rst_core_n            (rst_core_n),
    .rst_proc_n            (rst_proc_n),
    .rst_out_n             (rst_out_n),
    .sweep_active          (sweep_active),
    .sweep_addr            (sweep_addr),
    .ready                 (ready),
    .soft_reset_busy       (soft_reset_busy),
    .phase_q               (phase_q),
    .clk_half              (clk_half),
    .out_clk               (out_clk),
    .detector_clk          (detector_clk),
    .grouping_clk          (grouping_clk),
    .spi_clk               (spi_clk)
  );

  spi_slave u_spi (
    .spi_clk   (spi_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rd_data   (rd_data),
    .spi_miso  (spi_miso),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_toggle (wr_toggle),
    .rd_addr   (rd_addr),
    .rd_toggle (rd_toggle)
  );

  control_regs #(
    .CHIP_ID (CHIP_ID)
  ) u_regs (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rst_proc_n       (rst_proc_n),
    .test_mode        (test_mode),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_toggle        (wr_toggle),
    .rd_addr          (rd_addr),
    .rd_toggle        (rd_toggle),
    .rd_data          (rd_data),
    .inc_pulse_drops  (inc_pulse_drops),
    .inc_pulse_errors (inc_pulse_errors),
    .inc_run_drops    (inc_run_drops),
    .inc_track_drops  (inc_track_drops),
    .inc_event_drops  (inc_event_drops),
    .inc_group_skips  (inc_group_skips),
    .frame_count      (frame_count),
    .pulse_count      (pulse_count),
    .tracks_open      (tracks_open),
    .ready            (ready),
    .soft_reset_busy  (soft_reset_busy),
    .grouping_busy    (grouping_busy),
    .queue_empty      (queue_empty),
    .cfg_enable       (cfg_enable),
    .cfg_gauge        (cfg_gauge),
    .cfg_frame_len    (cfg_frame_len),
    .cfg_shift        (cfg_shift),
    .cfg_det_k        (cfg_det_k),
    .cfg_det_shift    (cfg_det_shift),
    .cfg_mean_init    (cfg_mean_init),
    .cfg_spread_init  (cfg_spread_init),
    .cfg_warmup       (cfg_warmup),
    .cfg_confirm      (cfg_confirm),
    .cfg_class        (cfg_class),
    .soft_reset_req   (soft_reset_req)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================

  // Capture and drop counting stay on the core reset, so a start during a
  // soft reset is still counted as dropped.
  input_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .din           (din),
    .din_valid     (din_valid),
    .pulse_start   (pulse_start),
    .din_q         (din_q),
    .din_valid_q   (din_valid_q),
    .pulse_start_q (pulse_start_q)
  );

  strain u_strain (
    .clk                  (clk),
    .rst_n                (rst_proc_n),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .din_q                (din_q),
    .din_valid_q          (din_valid_q),
    .pulse_start_q        (pulse_start_q),
    .ready                (ready),
    .cfg_enable           (cfg_enable),
    .cfg_gauge            (cfg_gauge),
    .cfg_frame_len        (cfg_frame_len),
    .chan_start           (chan_start),
    .chan_index           (chan_index),
    .pulse_begin          (pulse_begin),
    .pulse_first_of_frame (pulse_first_of_frame),
    .pulse_last_of_frame  (pulse_last_of_frame),
    .tap_notice           (tap_notice),
    .strain_valid         (strain_valid),
    .strain_value         (strain_value),
    .strain_channel       (strain_channel),
    .inc_pulse_drops      (inc_pulse_drops),
    .inc_pulse_errors     (inc_pulse_errors),
    .frame_count          (frame_count),
    .pulse_count          (pulse_count)
  );

  band_filter #(
    .STATE_FRACTION (STATE_FRACTION),
    .SHIFT_MAX      (SHIFT_MAX)
  ) u_band (
    .clk                  (clk),
    .rst_n                (rst_proc_n),
    .test_mode            (test_mode),
    .sweep_active         (sweep_active),
    .sweep_addr           (sweep_addr),
    .pulse_begin          (pulse_begin),
    .pulse_first_of_frame (pulse_first_of_frame),
    .pulse_last_of_frame  (pulse_last_of_frame),
    .cfg_shift            (cfg_shift),
    .chan_start           (chan_start),
    .chan_index           (chan_index),
    .strain_valid         (strain_valid),
    .strain_value         (strain_value),
    .strain_channel       (strain_channel),
    .tap_valid            (tap_valid),
    .tap_data             (tap_data),
    .energy_valid         (energy_valid),
    .energy_band          (energy_band),
    .energy_code          (energy_code),
    .energy_channel       (energy_channel),
    .energy_last          (energy_last),
    .state_ram_enable     (state_enable),
    .state_ram_write      (state_write),
    .state_ram_addr       (state_addr),
    .state_ram_wdata      (state_wdata),
    .state_ram_rdata      (state_rdata),
    .fraction_ram_wdata   (fraction_wdata),
    .fraction_ram_rdata   (fraction_rdata),
    .energy_ram_enable    (energy_enable),
    .energy_ram_write     (energy_write),
    .energy_ram_addr      (energy_addr),
    .energy_ram_wdata     (energy_wdata),
    .energy_ram_rdata     (energy_rdata)
  );

  // ==========================================================================
  // Tap bus
  // ==========================================================================

  bus_station #(
    .WIDTH (17)
  ) u_station_a (
    .clk   (clk),
    .rst_n (rst_proc_n),
    .d     ({tap_valid, tap_data}),
    .q     (tap_station_a)
  );

  bus_station #(
    .WIDTH (17)
  ) u_station_b (
    .clk   (clk),
    .rst_n (rst_proc_n),
    .d     (tap_station_a),
    .q     (tap_station_b)
  );

  // ==========================================================================
  // Frame-rate units
  // ==========================================================================

  detector u_detector (
    .clk                   (detector_clk),
    .rst_n                 (rst_proc_n),
    .cfg_det_k             (cfg_det_k),
    .cfg_det_shift         (cfg_det_shift),
    .cfg_mean_init         (cfg_mean_init),
    .cfg_spread_init       (cfg_spread_init),
    .cfg_warmup            (cfg_warmup),
    .pulse_begin           (pulse_begin),
    .sweep_active          (sweep_active),
    .sweep_addr            (sweep_addr),
    .energy_valid          (energy_valid),
    .energy_band           (energy_band),
    .energy_code           (energy_code),
    .energy_channel        (energy_channel),
    .energy_last           (energy_last),
    .mean_enable           (mean_enable),
    .mean_write            (mean_write),
    .mean_addr             (mean_addr),
    .mean_wdata            (mean_wdata),
    .mean_rdata            (mean_rdata),
    .spread_enable         (spread_enable),
    .spread_write          (spread_write),
    .spread_addr           (spread_addr),
    .spread_wdata          (spread_wdata),
    .spread_rdata          (spread_rdata),
    .flag_valid            (flag_valid),
    .flag_channel          (flag_channel),
    .flag_signature        (flag_signature),
    .frame_done            (frame_done),
    .frame_number          (frame_number),
    .detector_clock_enable (detector_clock_enable)
  );

  grouping u_grouping (
    .clk                   (grouping_clk),
    .rst_n                 (rst_proc_n),
    .cfg_confirm           (cfg_confirm),
    .cfg_class             (cfg_class),
    .sweep_active          (sweep_active),
    .sweep_addr            (sweep_addr),
    .flag_valid            (flag_valid),
    .flag_channel          (flag_channel),
    .flag_signature        (flag_signature),
    .frame_done            (frame_done),
    .frame_number          (frame_number),
    .run0_enable           (run0_enable),
    .run0_write            (run0_write),
    .run0_addr             (run0_addr),
    .run0_wdata            (run0_wdata),
    .run0_rdata            (run0_rdata),
    .run1_enable           (run1_enable),
    .run1_write            (run1_write),
    .run1_addr             (run1_addr),
    .run1_wdata            (run1_wdata),
    .run1_rdata            (run1_rdata),
    .track_enable          (track_enable),
    .track_write           (track_write),
    .track_addr            (track_addr),
    .track_wdata           (track_wdata),
    .track_rdata           (track_rdata),
    .event_valid           (event_valid),
    .event_record          (event_record),
    .inc_run_drops         (inc_run_drops),
    .inc_track_drops       (inc_track_drops),
    .inc_group_skips       (inc_group_skips),
    .tracks_open           (tracks_open),
    .grouping_busy         (grouping_busy),
    .alarm                 (track_alarm),
    .grouping_clock_enable (grouping_clock_enable)
  );

  event_queue u_event_queue (
    .clk             (clk),
    .rst_n           (rst_proc_n),
    .test_mode       (test_mode),
    .event_valid     (event_valid),
    .event_record    (event_record),
    .inc_event_drops (inc_event_drops),
    .queue_valid     (queue_valid),
    .queue_record    (queue_record),
    .queue_take      (queue_take),
    .queue_empty     (queue_empty),
    .ram_enable      (event_ram_enable),
    .ram_write       (event_ram_write),
    .ram_addr        (event_ram_addr),
    .ram_wdata       (event_ram_wdata),
    .ram_rdata       (event_ram_rdata)
  );

  // ==========================================================================
  // Output port
  // ==========================================================================

  output_stage u_output (
    .clk            (clk),
    .clk_half       (clk_half),
    .rst_n          (rst_out_n),
    .test_mode      (test_mode),
    .phase_q        (phase_q),
    .tap_notice     (tap_notice),
    .phase_hold     (phase_hold),
    .tap_valid      (tap_station_b[16]),
    .tap_data       (tap_station_b[15:0]),
    .queue_valid    (queue_valid),
    .queue_record   (queue_record),
    .queue_take     (queue_take),
    .soft_reset_req (soft_reset_req),
    .record_idle    (record_idle),
    .track_alarm    (track_alarm),
    .out_valid      (out_valid),
    .out_type       (out_type),
    .out_data       (out_data),
    .alarm          (alarm)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // The frame-rate memories share the gated clock of the unit that owns
  // them, whose enable stays on while any access is pending.

  sram_2048x64 u_state_ram (
    .clk    (clk),
    .enable (state_enable),
    .write  (state_write),
    .addr   (state_addr),
    .wdata  (state_wdata),
    .rdata  (state_rdata)
  );

  // Fraction banks
  if (fraction_banks(STATE_FRACTION)) begin : g_fraction
    logic [1:0]       bank_enable;
    logic             bank_write;
    logic [9:0]       bank_addr;
    logic [31:0]      bank_wdata;
    logic [1:0][31:0] bank_rdata;

    fraction_port u_frac_port (
      .clk         (clk),
      .rst_n       (rst_proc_n),
      .test_mode   (test_mode),
      .enable      (state_enable),
      .write       (state_write),
      .addr        (state_addr),
      .wdata       (fraction_wdata),
      .rdata       (fraction_rdata),
      .bank_enable (bank_enable),
      .bank_write  (bank_write),
      .bank_addr   (bank_addr),
      .bank_wdata  (bank_wdata),
      .bank_rdata  (bank_rdata)
    );

    sram_1024x32 u_frac_ram0 (
      .clk    (clk),
      .enable (bank_enable[0]),
      .write  (bank_write),
      .addr   (bank_addr),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[0])
    );

    sram_1024x32 u_frac_ram1 (
      .clk    (clk),
      .enable (bank_enable[1]),
      .write  (bank_write),
      .addr   (bank_addr),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[1])
    );
  end else begin : g_no_fraction
    logic unused_fraction;

    assign fraction_rdata  = '0;
    assign unused_fraction = ^fraction_wdata;
  end

  sram_2048x64 u_energy_ram (
    .clk    (clk),
    .enable (energy_enable),
    .write  (energy_write),
    .addr   (energy_addr),
    .wdata  (energy_wdata),
    .rdata  (energy_rdata)
  );

  sram_2048x64 u_mean_ram (
    .clk    (detector_clk),
    .enable (mean_enable),
    .write  (mean_write),
    .addr   (mean_addr),
    .wdata  (mean_wdata),
    .rdata  (mean_rdata)
  );

  sram_2048x64 u_spread_ram (
    .clk    (detector_clk),
    .enable (spread_enable),
    .write  (spread_write),
    .addr   (spread_addr),
    .wdata  (spread_wdata),
    .rdata  (spread_rdata)
  );

  sram_256x32 u_run_ram0 (
    .clk    (grouping_clk),
    .enable (run0_enable),
    .write  (run0_write),
    .addr   (run0_addr),
    .wdata  (run0_wdata),
    .rdata  (run0_rdata)
  );

  sram_256x32 u_run_ram1 (
    .clk    (grouping_clk),
    .enable (run1_enable),
    .write  (run1_write),
    .addr   (run1_addr),
    .wdata  (run1_wdata),
    .rdata  (run1_rdata)
  );

  sram_64x64 u_track_ram (
    .clk    (grouping_clk),
    .enable (track_enable),
    .write  (track_write),
    .addr   (track_addr),
    .wdata  (track_wdata),
    .rdata  (track_rdata)
  );

  sram_64x64 u_event_ram (
    .clk    (clk),
    .enable (event_ram_enable),
    .write  (event_ram_write),
    .addr   (event_ram_addr),
    .wdata  (event_ram_wdata),
    .rdata  (event_ram_rdata)
  );

endmodule
