// ============================================================================
// tap_sdf_tb.sv  Tap words of the routed chip with annotated delays
// ============================================================================

`timescale 1ns/1ps

module tap_sdf_tb;

  localparam int  SAMPLES       = 8192;
  localparam int  CHANNELS      = 2048;
  localparam int  SCRIPT_WORDS  = 16384;
  localparam int  SWEEP_CYCLES  = 2060;
  localparam int  ERROR_LIMIT   = 20;
  localparam real SCK_HALF_NS   = 50.0;
  localparam real CS_HIGH_NS    = 100.0;
  localparam real RESET_NS      = 100.0;

  // An odd spacing starts the two pulses on both cycle parities
  localparam int  PULSE_SPACING = 8751;

  // Script operations and flags, as written by tests/cases/generate.py
  localparam int OP_WRITE       = 8'h01;
  localparam int OP_PULSE       = 8'h02;
  localparam int OP_SOFT_RESET  = 8'h03;
  localparam int OP_EVENTS      = 8'h05;
  localparam int OP_ALARM       = 8'h07;
  localparam int PULSE_TAPS     = 'h01;

  localparam logic [6:0] ID     = 7'h00;
  localparam logic [6:0] CTRL   = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;

  // Part: the derivative's cases lie in their own folder
`ifdef ANGUILLA_LF
  localparam logic [15:0] CHIP_ID     = 16'hDA64;
  localparam string       CASE_FOLDER = "tests/cases/lf/";
`else
  localparam logic [15:0] CHIP_ID     = 16'hDA54;
  localparam string       CASE_FOLDER = "tests/cases/";
`endif

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real   period_ns      = 0.0;
  real   input_delay_ns = 1.0;
  real   setup_ns       = 10.0;
  real   hold_ns        = 2.0;
  real   limit_ns       = 0.0;
  int    pulses         = 2;
  string script_path    = {CASE_FOLDER, "workload.hex"};
  int    errors         = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      $display("tap_sim: +period_ns is required");
      $fatal(1);
    end
    limit_ns = 9.0 * period_ns;
    void'($value$plusargs("input_delay_ns=%f", input_delay_ns));
    void'($value$plusargs("setup_ns=%f", setup_ns));
    void'($value$plusargs("hold_ns=%f", hold_ns));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("pulses=%d", pulses));
    void'($value$plusargs("script=%s", script_path));
  end

  task automatic fail(input string message);
    errors++;
    $display("tap_sim FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("tap_sim: stopped after %0d errors", errors);
      $display("tap_sim: %0d errors", errors);
      $error("tap simulation failed");
      $finish;
    end
  endtask

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        clk         = 1'b0;
  logic [15:0] din         = '0;
  logic        din_valid   = 1'b0;
  logic        pulse_start = 1'b0;
  logic        spi_sck     = 1'b0;
  logic        spi_cs_n    = 1'b1;
  logic        spi_mosi    = 1'b0;
  logic        rst_n       = 1'b1;
  wire         out_clk;
  wire         out_valid;
  wire         out_type;
  wire  [15:0] out_data;
  wire         alarm;
  wire         spi_miso;

`ifdef ANGUILLA_LF
  anguilla_lf_chip dut (
`else
  anguilla_chip dut (
`endif
    .clk         (clk),
    .din         (din),
    .din_valid   (din_valid),
    .pulse_start (pulse_start),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_type    (out_type),
    .out_data    (out_data),
    .alarm       (alarm),
    .spi_miso    (spi_miso)
  );

  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // ==========================================================================
  // SPI master
  // ==========================================================================

  task automatic spi_transfer(input int bits, input logic [31:0] mosi_word,
                              output logic [31:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[bits - 1];
    for (int b = 0; b < bits; b++) begin
      #(SCK_HALF_NS);
      spi_sck = 1'b1;
      miso_word = {miso_word[30:0], spi_miso};
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
      if (b < bits - 1)
        spi_mosi = mosi_word[bits - 2 - b];
    end
    #(10.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] miso_word;
    spi_transfer(24, {8'h00, 1'b0, address, data}, miso_word);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] miso_word;
    spi_transfer(32, {1'b1, address, 8'h00, 16'h0000}, miso_word);
    data = miso_word[15:0];
  endtask

  task automatic wait_ready();
    logic [15:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail($sformatf("STATUS.READY never rose (STATUS %04h)", status));
  endtask

  // ==========================================================================
  // Raw samples
  // ==========================================================================

  logic [31:0] script [0:SCRIPT_WORDS-1];

  function automatic logic [31:0] mix(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] value;
    value = first * 32'h9E3779B1 + second * 32'h85EBCA77;
    value ^= value >> 15;
    value = value * 32'h2C1B3C6D;
    value ^= value >> 12;
    value = value * 32'h297A2D39;
    value ^= value >> 15;
    return value;
  endfunction

  typedef struct {
    logic [31:0] seed;
    logic [15:0] offset;
    int          noise_bits;
    int          ramp_shift;
  } pulse_setting_t;

  int channel_amplitude [CHANNELS];

  // Intruders alternate in sign from channel to channel
  task automatic load_amplitudes(input logic [31:0] seed, input int ranges, input int range_base);
    int sign;
    sign = mix(seed, 32'h10000)[3] ? -1 : 1;
    foreach (channel_amplitude[c])
      channel_amplitude[c] = 0;
    for (int r = 0; r < ranges; r++) begin
      int first;
      int last;
      int stride;
      int amplitude;
      first     = int'(script[range_base + 2 * r][31:16]);
      last      = int'(script[range_base + 2 * r][15:0]);
      stride    = int'(script[range_base + 2 * r + 1][31:16]);
      amplitude = int'(script[range_base + 2 * r + 1][15:0]);
      for (int c = first; c <= last && c < CHANNELS; c += stride)
        channel_amplitude[c] += sign * ((c % 2 == 1) ? -amplitude : amplitude);
    end
  endtask

  function automatic logic [15:0] sample_value(input pulse_setting_t setting, input int index);
    logic [31:0] hashed;
    int          value;

    hashed = mix(setting.seed, index);
    value = 0;
    if (setting.noise_bits > 0)
      value = int'(hashed & ((32'd1 << setting.noise_bits) - 1)) - (1 << (setting.noise_bits - 1));
    if (setting.ramp_shift > 0)
      value += index << setting.ramp_shift;
    return 16'(value + channel_amplitude[index >> 2] + int'(setting.offset));
  endfunction

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  // Time at the pins of each channel's last raw sample, in tap order
  realtime     sample_times [$];
  int          expected_taps [$];
  logic [31:0] idle_state = 32'h2545_F491;
  int          pulse_cycles [$];

  task automatic drive_idle();
    @(posedge clk);
    #(input_delay_ns);
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    din         = idle_state[15:0];
    din_valid   = 1'b0;
    pulse_start = 1'b0;
  endtask

  task automatic drive_pulse(input pulse_setting_t setting);
    for (int i = 0; i < SAMPLES; i++) begin
      @(posedge clk);
      #(input_delay_ns);
      if (i == 0)
        pulse_cycles.push_back(cycle);
      din         = sample_value(setting, i);
      din_valid   = 1'b1;
      pulse_start = i == 0;
      if (i % 4 == 3)
        sample_times.push_back($realtime);
    end
  endtask

  // ==========================================================================
  // Output pins
  // ==========================================================================

  wire [17:0] word_pins = {out_valid, out_type, out_data};

  bit      watching      = 1'b0;
  bit      changed       = 1'b0;
  realtime last_change   = 0.0;
  realtime last_rise     = -1.0;
  realtime last_fall     = -1.0;
  real     setup_worst   = 1.0e9;
  real     hold_worst    = 1.0e9;
  int      setup_checked = 0;
  int      hold_checked  = 0;
  int      stretches     = 0;

  // Hold is judged at the first change after each sampling edge, setup at
  // the edge from the word's last change.
  always @(word_pins) begin
    if (watching && !changed && last_rise >= 0.0) begin
      hold_checked++;
      if ($realtime - last_rise - hold_ns < hold_worst)
        hold_worst = $realtime - last_rise - hold_ns;
      if ($realtime - last_rise < hold_ns)
        fail($sformatf("word pins changed %0.3f ns after out_clk rose", $realtime - last_rise));
    end
    changed     = 1'b1;
    last_change = $realtime;
  end

  always @(negedge out_clk)
    last_fall = $realtime;

  always @(posedge out_clk) begin
    if (watching) begin
      if (changed) begin
        setup_checked++;
        if ($realtime - last_change - setup_ns < setup_worst)
          setup_worst = $realtime - last_change - setup_ns;
        if ($realtime - last_change < setup_ns)
          fail($sformatf("word pins changed %0.3f ns before out_clk rose", $realtime - last_change));
      end
      if (pulse_cycles.size() > 0 && last_fall >= 0.0 && $realtime - last_fall > 1.5 * period_ns)
        stretches++;
      capture($realtime);
    end
    changed   = 1'b0;
    last_rise = $realtime;
  end

  // ==========================================================================
  // Tap words
  // ==========================================================================

  int  taps_seen     = 0;
  int  event_words   = 0;
  real latency_min   = 1.0e9;
  real latency_max   = -1.0;
  real capture_min   = 1.0e9;
  real capture_max   = -1.0;
  int  edges_min     = 1 << 30;
  int  edges_max     = -1;

  task automatic capture(input realtime rise);
    real latency;
    real to_capture;
    int  edges;

    if ($isunknown(word_pins)) begin
      fail($sformatf("unknown word %b on the pins", word_pins));
      return;
    end
    if (!out_valid) begin
      if (word_pins != '0)
        fail($sformatf("idle word carries type %0b data %04h", out_type, out_data));
      return;
    end
    if (out_type) begin
      event_words++;
      return;
    end

    if (taps_seen >= sample_times.size()) begin
      fail($sformatf("tap word %04h with no sample driven for it", out_data));
      return;
    end
    if (out_data !== 16'(expected_taps[taps_seen]))
      fail($sformatf("tap %0d of pulse %0d is %04h, expected %04h", taps_seen % CHANNELS,
                     taps_seen / CHANNELS, out_data, 16'(expected_taps[taps_seen])));

    // Pad to pad: from the sample at the input pins to the settled word
    latency    = last_change - sample_times[taps_seen];
    to_capture = rise - sample_times[taps_seen];
    edges      = int'($floor((last_change - sample_times[taps_seen] + input_delay_ns) / period_ns + 0.001));
    if (latency > limit_ns)
      fail($sformatf("tap %0d of pulse %0d settled %0.3f ns after its sample", taps_seen % CHANNELS,
                     taps_seen / CHANNELS, latency));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (to_capture < capture_min) capture_min = to_capture;
    if (to_capture > capture_max) capture_max = to_capture;
    if (edges < edges_min) edges_min = edges;
    if (edges > edges_max) edges_max = edges;
    taps_seen++;
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic run_script();
    int             pc;
    int             opcode;
    int             argument;
    int             started;
    int             next_start;
    pulse_setting_t setting;

    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh(script_path, script);
    if (script[0] == 32'h0) begin
      fail({"no script in ", script_path});
      return;
    end

    pc = 0;
    started = 0;
    next_start = -1;
    while (started < pulses) begin
      opcode   = int'(script[pc][31:24]);
      argument = int'(script[pc][23:0]);
      pc += 2;
      case (opcode)
        OP_WRITE:
          spi_write(7'(argument >> 16), 16'(argument));

        // A soft reset written during a sweep is ignored, so the sweep after
        // the chip reset must have ended first.
        OP_SOFT_RESET: begin
          if (argument != 0) begin
            fail($sformatf("soft reset mode %0h is not supported", argument));
            return;
          end
          wait_ready();
          spi_write(CTRL, 16'h0003);
          #(SWEEP_CYCLES * period_ns);
          wait_ready();
        end

        OP_PULSE: begin
          if ((argument & ~PULSE_TAPS) != 0 || (argument & PULSE_TAPS) == 0) begin
            fail($sformatf("pulse flags %0h are not supported", argument));
            return;
          end
          setting.seed       = script[pc];
          setting.offset     = script[pc + 1][15:0];
          setting.noise_bits = int'(script[pc + 1][23:16]);
          setting.ramp_shift = int'(script[pc + 1][31:24]);
          load_amplitudes(setting.seed, int'(script[pc + 2]), pc + 3);
          pc += 3 + 2 * int'(script[pc + 2]) + 1;
          for (int c = 0; c < CHANNELS; c++)
            expected_taps.push_back(int'(16'(script[pc + c / 2] >> (16 * (c % 2)))));
          pc += CHANNELS / 2;

          if (next_start >= 0)
            while (cycle + 1 < next_start)
              drive_idle();
          next_start = cycle + 1 + PULSE_SPACING;
          drive_pulse(setting);
          started++;
        end

        OP_EVENTS:
          pc += 2 * (argument & 16'hFFFF);

        OP_ALARM: ;

        default: begin
          fail($sformatf("script operation %02h at word %0d is not supported", opcode, pc - 2));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    logic [15:0] id;

    $timeformat(-9, 3, " ns", 0);
    #(1.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(4 * period_ns);
    watching = 1'b1;

    spi_read(ID, id);
    if (id !== CHIP_ID)
      fail($sformatf("ID reads %04h, expected %04h", id, CHIP_ID));

    run_script();
    for (int c = 0; c < 100 && taps_seen < sample_times.size(); c++)
      drive_idle();
    repeat (20)
      drive_idle();

    // ========================================================================
    // Results
    // ========================================================================

    if (taps_seen != pulses * CHANNELS)
      fail($sformatf("%0d tap words seen, %0d expected", taps_seen, pulses * CHANNELS));
    if (edges_min != edges_max)
      fail($sformatf("tap words settle from %0d to %0d clk edges after their samples",
                     edges_min, edges_max));
    foreach (pulse_cycles[p])
      $display("tap_sim: pulse %0d starts on cycle %0d (%s)", p, pulse_cycles[p],
               pulse_cycles[p] % 2 ? "odd" : "even");
    $display("tap_sim: din at %0.3f ns after clk, %0d tap words checked, %0d event words, out_clk stretched %0d times",
             input_delay_ns, taps_seen, event_words, stretches);
    $display("tap_sim: pad to pad %0.3f to %0.3f ns against %0.3f ns, settled %0d clk edges after the sample",
             latency_min, latency_max, limit_ns, edges_max);
    $display("tap_sim: sample to capturing out_clk edge %0.3f to %0.3f ns", capture_min, capture_max);
    $display("tap_sim: setup margin %0.3f ns over %0d words (%0.1f ns window), hold margin %0.3f ns over %0d words (%0.1f ns window)",
             setup_worst, setup_checked, setup_ns, hold_worst, hold_checked, hold_ns);
    $display("tap_sim: %0d errors", errors);
    if (errors > 0)
      $error("tap simulation failed");
    $finish;
  end

endmodule
