// ============================================================================
// anguilla_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module anguilla_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  SAMPLES        = 8192;
  localparam int  CHANNELS       = 2048;
  localparam int  TAP_LATENCY    = 8;
  localparam int  READY_CYCLES   = 2060;
  localparam int  SCRIPT_WORDS   = 16384;
  localparam int  ERROR_LIMIT    = 20;

  localparam real SCRIPT_DELAY   = 1.0;    // ns after clk rise
  localparam real INPUT_DELAY    = 2.0;    // inside the 1.0 to 4.6 ns input window
  localparam real SCK_HALF_NS    = 50.0;   // 10 MHz
  localparam real CS_HIGH_NS     = 100.0;
  localparam real RESET_NS       = 50.0;

  // Script operations and flags, as written by tests/cases/generate.py
  localparam int OP_WRITE        = 8'h01;
  localparam int OP_PULSE        = 8'h02;
  localparam int OP_SOFT_RESET   = 8'h03;
  localparam int OP_CHIP_RESET   = 8'h04;
  localparam int OP_EVENTS       = 8'h05;
  localparam int OP_CHECK        = 8'h06;
  localparam int OP_ALARM        = 8'h07;
  localparam int OP_HOOK         = 8'h08;
  localparam int OP_DRAIN        = 8'h09;
  localparam int OP_END          = 8'h0A;

  localparam int PULSE_TAPS      = 'h01;
  localparam int PULSE_DROPPED   = 'h02;
  localparam int PULSE_GAPS      = 'h04;
  localparam int PULSE_RESTART   = 'h08;
  localparam int PULSE_CUT       = 'h10;
  localparam int PULSE_ANCHORED  = 'h20;

  localparam int RESET_WAIT_ONLY = 'h01;
  localparam int RESET_NO_WAIT   = 'h02;
  localparam int RESET_FIRST     = 'h04;
  localparam int RESET_STOPPED   = 'h08;
  localparam int DRAIN_DROPS     = 'h01;
  localparam int DRAIN_MUST_DROP = 'h02;
  localparam int EVENTS_DROPS    = 'h800000;

  localparam int RESTART_SAMPLE  = 5000;

  // Registers
  localparam logic [6:0] ID           = 7'h00;
  localparam logic [6:0] CTRL         = 7'h01;
  localparam logic [6:0] STATUS       = 7'h02;
  localparam logic [6:0] GAUGE        = 7'h03;
  localparam logic [6:0] FRAME_LEN    = 7'h04;
  localparam logic [6:0] MEAN_INIT    = 7'h08;
  localparam logic [6:0] SPREAD_INIT  = 7'h09;
  localparam logic [6:0] WARMUP       = 7'h0A;
  localparam logic [6:0] CONFIRM      = 7'h0B;
  localparam logic [6:0] CLASS2       = 7'h0E;
  localparam logic [6:0] PULSE_DROPS  = 7'h10;
  localparam logic [6:0] TRACK_DROPS  = 7'h13;
  localparam logic [6:0] EVENT_DROPS  = 7'h14;
  localparam logic [6:0] LAST_ADDRESS = 7'h18;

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

  real   period_ns = 11.428;
  real   half_ns   = 5.714;
  string test_name = "workload";
  string then_name = "";
  int    seed      = 1;
  int    errors    = 0;

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t, cycle %0d: %s", $realtime, host.cycle, message);
    if (errors + host.errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors + host.errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Chip and host
  // ==========================================================================

  logic        clk         = 1'b0;
  logic [15:0] din         = '0;
  logic        din_valid   = 1'b0;
  logic        pulse_start = 1'b0;
  logic        spi_sck     = 1'b0;
  logic        spi_cs_n    = 1'b1;
  logic        spi_mosi    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_type    (out_type),
    .out_data    (out_data),
    .alarm       (alarm),
    .spi_miso    (spi_miso)
  );

  anguilla_host host (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_type  (out_type),
    .out_data  (out_data),
    .alarm     (alarm)
  );

  // ==========================================================================
  // Clock and cycle helpers
  // ==========================================================================

  // A stopped clock stays low and restarts on the same grid
  bit clk_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      if (clk || !clk_stopped)
        clk = ~clk;
    end
  end

  // Leaves the caller just after the clk rise that starts cycle 'target'.
  // A long wait sleeps through most of its cycles in one delay, which keeps
  // the simulation fast.
  task automatic wait_cycle(input int target);
    if (target - host.cycle > 2)
      #((target - host.cycle - 2) * period_ns);
    while (host.cycle < target) begin
      @(posedge clk);
      #(SCRIPT_DELAY);
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_cycle(host.cycle + count);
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

  // Ranges stay in the script; range_base is the index of the first one
  typedef struct {
    int          flags;
    logic [31:0] seed;
    logic [15:0] offset;
    int          noise_bits;
    int          ramp_shift;
    int          ranges;
    int          range_base;
    logic [31:0] checksum;
    int          tap_base;
  } pulse_setting_t;

  int channel_amplitude [CHANNELS];

  // Intruders alternate in sign from channel to channel
  task automatic load_amplitudes(input pulse_setting_t setting);
    int sign;
    sign = mix(setting.seed, 32'h10000)[3] ? -1 : 1;
    foreach (channel_amplitude[c])
      channel_amplitude[c] = 0;
    for (int r = 0; r < setting.ranges; r++) begin
      int first;
      int last;
      int stride;
      int amplitude;
      first     = int'(script[setting.range_base + 2 * r][31:16]);
      last      = int'(script[setting.range_base + 2 * r][15:0]);
      stride    = int'(script[setting.range_base + 2 * r + 1][31:16]);
      amplitude = int'(script[setting.range_base + 2 * r + 1][15:0]);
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

  typedef struct {
    int          start;
    int          flags;
    logic [31:0] checksum;
    logic [31:0] hash;
    int          seen;
    int          tap_base;
  } pulse_flight_t;

  pulse_flight_t  in_flight [$];
  pulse_setting_t requested;
  pulse_setting_t active;
  bit             pulse_request  = 1'b0;
  bit             pulse_abort    = 1'b0;
  bit             driving        = 1'b0;
  bit             idle_noise     = 1'b1;
  bit             scan_noise     = 1'b0;
  int             sample_index   = 0;
  int             last_start     = -1;
  longint         valid_cycles   = 0;

  always begin
    @(posedge clk);
    #(INPUT_DELAY);

    if (pulse_abort) begin
      driving     = 1'b0;
      pulse_abort = 1'b0;
    end

    if (pulse_request) begin
      active        = requested;
      pulse_request = 1'b0;
      load_amplitudes(active);
      driving       = 1'b1;
      sample_index  = 0;
      last_start    = host.cycle;
      if ((active.flags & PULSE_DROPPED) == 0 && tap_checking)
        in_flight.push_back('{start: host.cycle, flags: active.flags, checksum: active.checksum,
                              hash: 32'h811C9DC5, seen: 0, tap_base: active.tap_base});
    end

    if (driving) begin
      din         = sample_value(active, sample_index);
      din_valid   = 1'b1;
      pulse_start = (sample_index == 0);
      if ((active.flags & PULSE_GAPS) != 0
          && (sample_index inside {100, 101, 102, 2050}))
        din_valid = 1'b0;
      if ((active.flags & PULSE_RESTART) != 0 && sample_index == RESTART_SAMPLE)
        pulse_start = 1'b1;
      sample_index++;
      if (sample_index == SAMPLES)
        driving = 1'b0;
    end else if (scan_noise) begin
      din         = 16'(random32());
      din_valid   = random32() % 2 == 0;
      pulse_start = random32() % 8 == 0;
    end else if (idle_noise) begin
      // Outside a pulse din is ignored, and a start without din_valid is none
      din         = 16'(random32());
      din_valid   = random32() % 4 == 0;
      pulse_start = !din_valid && random32() % 8 == 0;
    end else begin
      din         = 16'(random32());
      din_valid   = 1'b0;
      pulse_start = 1'b0;
    end
    valid_cycles += din_valid;
  end

  task automatic start_pulse(input pulse_setting_t setting, input int target);
    if (host.cycle >= target)
      fail($sformatf("pulse requested for cycle %0d too late", target));
    wait_cycle(target);
    requested     = setting;
    pulse_request = 1'b1;
  endtask

  // ==========================================================================
  // Tap checker
  // ==========================================================================

  bit      tap_checking      = 1'b1;
  int      free_taps         = 0;
  int      free_tap_cycle    = 0;
  int      taps_checked      = 0;
  int      pulses_checked    = 0;
  int      latency_min       = 1 << 30;
  int      latency_max       = -1;
  int      last_tap_cycle    = -1;
  int      tap_stretches     = 0;
  bit      cut_armed         = 1'b0;
  int      cut_before        = 0;
  int      cut_after         = 0;
  int      full_taps_checked = 0;

  always @(host.tap_seen) check_tap(host.tap_value, host.tap_cycle);

  task automatic check_tap(input logic [15:0] value, input int cycle);
    int          last_sample;
    int          latency;
    int          stretches;
    logic [15:0] expected;

    if (!tap_checking) begin
      free_taps++;
      free_tap_cycle = cycle;
      return;
    end
    if (cut_armed && cycle > cut_after)
      fail($sformatf("tap word launched in cycle %0d, after the reset took effect by %0d",
                     cycle, cut_after));
    if (in_flight.size() == 0) begin
      fail($sformatf("tap word %04h with no pulse in flight", value));
      return;
    end

    // Launch on the eighth edge after the channel's last raw sample
    last_sample = in_flight[0].start + 4 * in_flight[0].seen + 3;
    latency = cycle - last_sample;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != TAP_LATENCY)
      fail($sformatf("tap of channel %0d launched %0d cycles after its last sample",
                     in_flight[0].seen, latency));

    // The phase is held at most once, and only before a pulse's first tap
    stretches = host.stretches - tap_stretches;
    if (last_tap_cycle >= 0) begin
      if (stretches > 1)
        fail($sformatf("%0d stretches between two tap words", stretches));
      else if (stretches != ((cycle - last_tap_cycle) & 1))
        fail("out_clk stretches do not match the launch cycles");
      if (stretches != 0 && in_flight[0].seen != 0)
        fail($sformatf("out_clk stretched before channel %0d", in_flight[0].seen));
    end
    last_tap_cycle = cycle;
    tap_stretches = host.stretches;

    if ((in_flight[0].flags & PULSE_TAPS) != 0) begin
      expected = 16'(script[in_flight[0].tap_base + in_flight[0].seen / 2]
                     >> (16 * (in_flight[0].seen % 2)));
      full_taps_checked++;
      if (value !== expected)
        fail($sformatf("tap of channel %0d is %04h, expected %04h",
                       in_flight[0].seen, value, expected));
    end

    in_flight[0].hash = (in_flight[0].hash ^ {16'h0000, value}) * 32'h01000193;
    in_flight[0].seen++;
    taps_checked++;
    if (in_flight[0].seen == CHANNELS) begin
      if ((in_flight[0].flags & PULSE_CUT) == 0 && in_flight[0].hash != in_flight[0].checksum)
        fail($sformatf("taps of the pulse at cycle %0d differ from the model (checksum %08h, expected %08h)",
                       in_flight[0].start, in_flight[0].hash, in_flight[0].checksum));
      pulses_checked++;
      void'(in_flight.pop_front());
    end
  endtask

  // ==========================================================================
  // Event checker
  // ==========================================================================

  typedef struct {
    logic [63:0] record;
    bit          may_drop;
  } expected_record_t;

  expected_record_t expected_records [$];
  int records_checked = 0;
  int records_skipped = 0;

  function automatic string describe(input logic [63:0] record);
    return $sformatf("type %0d track %0d class %0d signature %h speed %0d channels %0d-%0d frame %0d",
                     record[63:60], record[59:54], record[53:50], record[49:46],
                     $signed(record[45:38]), record[37:27], record[26:16], record[15:0]);
  endfunction

  always @(host.record_seen) check_record(host.record_value);

  task automatic check_record(input logic [63:0] record);
    records_checked++;
    if (expected_records.size() == 0) begin
      fail({"unexpected record: ", describe(record)});
      return;
    end
    if (expected_records[0].record == record) begin
      void'(expected_records.pop_front());
      return;
    end
    if (expected_records[0].may_drop) begin
      while (expected_records.size() > 0 && expected_records[0].may_drop
             && expected_records[0].record != record) begin
        void'(expected_records.pop_front());
        records_skipped++;
      end
      if (expected_records.size() > 0 && expected_records[0].record == record) begin
        void'(expected_records.pop_front());
        return;
      end
    end
    fail({"record ", describe(record), " where ",
          expected_records.size() > 0 ? describe(expected_records[0].record) : "none",
          " was expected"});
    if (expected_records.size() > 0)
      void'(expected_records.pop_front());
  endtask

  // ==========================================================================
  // SPI master
  // ==========================================================================

  bit   spi_busy       = 1'b0;
  int   spi_anchor     = 0;
  real  spi_phase      = -1.0;
  bit   aim_release    = 1'b0;
  bit   aim_waiting    = 1'b0;
  bit   miso_held      = 1'b0;
  logic miso_held_bit  = 1'b0;
  event spi_last_edge;

  typedef struct {
    int  cut_bits;        // chip select rises after this many bits
    real cut_delay;       // after the last falling edge of a cut transfer
    real cs_delay;        // after the last sampling edge
    int  reset_bit;       // rst_n pulse at this bit
    bit  reset_on_edge;   // the pulse covers the bit's rising edge
    bit  pause;           // the last rising edge waits for aim_release
    real phase;           // start after a clk rise, or random when negative
  } spi_option_t;

  function automatic spi_option_t spi_plain();
    return '{cut_bits: -1, cut_delay: 60.0, cs_delay: 60.0, reset_bit: -1,
             reset_on_edge: 1'b0, pause: 1'b0, phase: -1.0};
  endfunction

  task automatic spi_acquire();
    while (spi_busy)
      #(SCK_HALF_NS);
    spi_busy = 1'b1;
  endtask

  // One master process serves every transfer, so its body exists once
  int          spi_bits      = 0;
  logic [31:0] spi_mosi_word = '0;
  logic [31:0] spi_miso_word = '0;
  spi_option_t spi_option;
  bit          spi_request   = 1'b0;

  task automatic spi_transfer(input int bits, input logic [31:0] mosi_word,
                              output logic [31:0] miso_word, input spi_option_t option);
    spi_acquire();
    spi_bits      = bits;
    spi_mosi_word = mosi_word;
    spi_option    = option;
    spi_request   = 1'b1;
    wait (!spi_request);
    miso_word = spi_miso_word;
    spi_busy = 1'b0;
  endtask

  always begin : spi_master
    bit  read;
    bit  reset_seen;
    real phase;

    wait (spi_request);
    read = spi_mosi_word[spi_bits - 1];
    reset_seen = 1'b0;
    spi_miso_word = '0;

    phase = spi_option.phase >= 0.0 ? spi_option.phase : (random32() % 1000) * period_ns / 1000.0;
    @(posedge clk);
    #(phase);

    // After a cut read spi_miso keeps its last bit up to the first falling
    // edge of the next transfer.
    if (rst_n === 1'b1 && spi_miso !== (miso_held ? miso_held_bit : 1'b0))
      fail(miso_held ? "spi_miso lost the last bit of a cut read before a transfer"
                     : "spi_miso is not low before a transfer");
    spi_cs_n = 1'b0;
    spi_mosi = spi_mosi_word[spi_bits - 1];
    for (int b = 0; b < spi_bits; b++) begin
      if (b == spi_option.cut_bits)
        break;

      if (b == spi_option.reset_bit) begin
        reset_seen = 1'b1;
        fork
          begin
            #(spi_option.reset_on_edge ? SCK_HALF_NS - RESET_NS / 2.0 : 1.0);
            pulse_reset(RESET_NS);
          end
        join_none
      end

      #(SCK_HALF_NS);
      if (spi_option.pause && b == spi_bits - 1) begin
        aim_waiting = 1'b1;
        wait (aim_release);
        aim_release = 1'b0;
        aim_waiting = 1'b0;
      end
      spi_sck = 1'b1;
      spi_miso_word = {spi_miso_word[30:0], spi_miso};
      if ($isunknown(spi_miso))
        fail($sformatf("spi_miso unknown at bit %0d", b));
      else if (b == 0 && miso_held) begin
        if (spi_miso !== miso_held_bit)
          fail("spi_miso lost the last bit of a cut read before the first falling edge");
      end else if (spi_miso !== 1'b0 && (!read || b < 16 || reset_seen))
        fail($sformatf("spi_miso high at bit %0d of a %s", b, read ? "read" : "write"));
      if (b == 0)
        miso_held = 1'b0;
      if (b == spi_bits - 1) begin
        spi_anchor = host.cycle;
        -> spi_last_edge;
        if (spi_option.cs_delay < SCK_HALF_NS) begin
          #(spi_option.cs_delay);
          spi_cs_n = 1'b1;
          #(SCK_HALF_NS - spi_option.cs_delay);
          spi_sck = 1'b0;
        end else begin
          #(SCK_HALF_NS);
          spi_sck = 1'b0;
          #(spi_option.cs_delay - SCK_HALF_NS);
          spi_cs_n = 1'b1;
        end
      end else begin
        #(SCK_HALF_NS);
        spi_sck = 1'b0;
        spi_mosi = spi_mosi_word[spi_bits - 2 - b];
      end
    end

    // Cut transfer
    if (spi_cs_n !== 1'b1) begin
      #(spi_option.cut_delay);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(CS_HIGH_NS);
      if (read) begin
        miso_held     = 1'b1;
        miso_held_bit = spi_miso;
      end
    end else begin
      spi_mosi = 1'b0;
      #(CS_HIGH_NS);
    end
    spi_request = 1'b0;
  end

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data,
                           input spi_option_t option = spi_plain());
    logic [31:0] miso_word;
    spi_transfer(24, {8'h00, 1'b0, address, data}, miso_word, option);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data,
                          input spi_option_t option = spi_plain());
    logic [31:0] miso_word;
    spi_transfer(32, {1'b1, address, 8'h00, 16'h0000}, miso_word, option);
    data = miso_word[15:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value,
                                 input logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)",
                     address, data, value, mask));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int reset_rise_cycle = 0;

  // rst_n of the given width; words launched two cycles before it must have
  // reached the host, none may launch after it.
  task automatic pulse_reset(input real width);
    cut_armed      = 1'b1;
    cut_before     = host.cycle - 2;
    cut_after      = host.cycle;
    pulse_abort    = 1'b1;
    pulse_request  = 1'b0;
    expected_records.delete();
    last_tap_cycle = -1;
    miso_held      = 1'b0;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    reset_rise_cycle = host.cycle;
  endtask

  // rst_n falling a fixed time after a clk rise, so the sweep ends in the
  // same cycle every time.
  task automatic aligned_reset();
    @(posedge clk);
    #(3.0);
    pulse_reset(RESET_NS);
  endtask

  task automatic soft_reset_write(input spi_option_t option = spi_plain());
    spi_write(CTRL, 16'h0003, option);
    cut_armed  = 1'b1;
    cut_before = spi_anchor;
    cut_after  = spi_anchor + 8;
  endtask

  // Tap words of a cut pulse must stop only after the reset
  task automatic flush_after_reset();
    foreach (in_flight[i]) begin
      if (in_flight[i].seen < CHANNELS
          && in_flight[i].start + 4 * in_flight[i].seen + 3 + TAP_LATENCY <= cut_before)
        fail($sformatf("pulse at cycle %0d lost tap words before the reset (channel %0d)",
                       in_flight[i].start, in_flight[i].seen));
    end
    in_flight.delete();
    expected_records.delete();
    cut_armed = 1'b0;

    // A pulse cut before its first tap word may have stretched out_clk
    last_tap_cycle = -1;
    tap_stretches  = host.stretches;
    if (host.event_words % 4 != 0)
      fail($sformatf("a reset cut a record after %0d of its words", host.event_words % 4));
  endtask

  // STATUS.READY must be up by the bound; later polls only resynchronize.
  task automatic wait_ready(input int bound_cycle);
    logic [15:0] status;
    wait_cycle(bound_cycle - 60);
    for (int poll = 0; poll < 12; poll++) begin
      spi_read(STATUS, status);
      if ($test$plusargs("trace"))
        $display("poll %0d at cycle %0d: STATUS %04h", poll, host.cycle, status);
      if (status[0] === 1'b1)
        return;
      if (poll == 0)
        fail($sformatf("STATUS.READY still 0 at cycle %0d (STATUS %04h)", bound_cycle, status));
    end
    fail("STATUS.READY never rose");
  endtask

  // ==========================================================================
  // Script interpreter
  // ==========================================================================

  int first_accept      = -1;
  int first_accept_soft = -1;

  task automatic load_script(input string name);
    string path;
    foreach (script[i])
      script[i] = '0;
    path = {CASE_FOLDER, name, ".hex"};
    $readmemh(path, script);
    if (script[0] == 32'h0)
      fail({"no script in ", path});
  endtask

  task automatic run_script(input string name);
    int             pc;
    int             base;
    int             opcode;
    int             argument;
    int             at;
    pulse_setting_t setting;

    load_script(name);
    pc = 0;
    base = host.cycle + 2 + random_below(2);
    forever begin
      opcode   = int'(script[pc][31:24]);
      argument = int'(script[pc][23:0]);
      at       = int'(script[pc + 1]);
      pc += 2;
      if (opcode != OP_PULSE)
        wait_cycle(base + at);

      case (opcode)
        OP_WRITE: begin
          // A pulse timed from this write starts before the transfer ends
          if (script[pc][31:24] == OP_PULSE && (script[pc][23:0] & PULSE_ANCHORED) != 0) begin
            fork
              spi_write(7'(argument >> 16), 16'(argument));
            join_none
            @(spi_last_edge);
          end else begin
            spi_write(7'(argument >> 16), 16'(argument));
          end
        end

        OP_PULSE: begin
          setting.flags      = argument;
          setting.seed       = script[pc];
          setting.offset     = script[pc + 1][15:0];
          setting.noise_bits = int'(script[pc + 1][23:16]);
          setting.ramp_shift = int'(script[pc + 1][31:24]);
          setting.ranges     = int'(script[pc + 2]);
          pc += 3;
          setting.range_base = pc;
          pc += 2 * setting.ranges;
          setting.checksum = script[pc];
          pc++;
          setting.tap_base = pc;
          if ((setting.flags & PULSE_TAPS) != 0)
            pc += CHANNELS / 2;
          if ((setting.flags & PULSE_ANCHORED) != 0) begin
            start_pulse(setting, spi_anchor + int'(script[pc]));
            pc++;
          end else begin
            start_pulse(setting, base + at);
          end
        end

        OP_SOFT_RESET: begin
          if ((argument & RESET_FIRST) != 0) begin
            soft_reset_write(fixed_phase());
            base = spi_anchor + first_accept_soft;
            wait_cycle(spi_anchor + 40);
            flush_after_reset();
          end else begin
            if ((argument & RESET_WAIT_ONLY) == 0)
              soft_reset_write();
            if ((argument & RESET_NO_WAIT) == 0) begin
              wait_ready(spi_anchor + 8 + 16 + READY_CYCLES + 20);
              flush_after_reset();
            end
            base = host.cycle + 1 + random_below(2);
          end
        end

        OP_CHIP_RESET: begin
          if ((argument & RESET_FIRST) != 0) begin
            aligned_reset();
            base = reset_rise_cycle + first_accept;
            wait_cycles(20);
            flush_after_reset();
          end else begin
            if ((argument & RESET_STOPPED) != 0) begin
              stopped_clock_reset();
            end else begin
              wait_cycles(random_below(3));
              #(random_below(1000) * period_ns / 1000.0);
              pulse_reset(RESET_NS);
            end
            wait_ready(reset_rise_cycle + 3 + READY_CYCLES + 10);
            flush_after_reset();
            base = host.cycle + 1 + random_below(2);
          end
        end

        OP_EVENTS: begin
          for (int e = 0; e < (argument & 16'hFFFF); e++) begin
            expected_records.push_back('{record: {script[pc], script[pc + 1]},
                                         may_drop: (argument & EVENTS_DROPS) != 0});
            pc += 2;
          end
        end

        OP_CHECK: begin
          expect_register(7'(argument), script[pc][15:0], script[pc][31:16]);
          pc++;
        end

        OP_ALARM: begin
          if (host.word_alarm !== argument[0])
            fail($sformatf("alarm is %0b, expected %0b", host.word_alarm, argument[0]));
        end

        OP_HOOK: begin
          hook(argument);
        end

        OP_DRAIN: begin
          drain(argument, int'(script[pc]));
          pc++;
        end

        OP_END: begin
          return;
        end

        default: begin
          fail($sformatf("unknown script operation %02h at word %0d", opcode, pc - 2));
          return;
        end
      endcase
    end
  endtask

  // Every expected record must arrive; with drops allowed, the missing ones
  // must equal EVENT_DROPS.
  task automatic drain(input int mode, input int wait_cycles_count);
    logic [15:0] dropped;
    int          missing;

    if ((mode & DRAIN_DROPS) != 0) begin
      wait_cycles(wait_cycles_count);
      missing = records_skipped + expected_records.size();
      expected_records.delete();
      records_skipped = 0;
      spi_read(EVENT_DROPS, dropped);
      $display("event queue overflow: %0d records dropped, EVENT_DROPS %0d", missing, dropped);
      if (dropped != missing)
        fail($sformatf("EVENT_DROPS is %0d but %0d records are missing", dropped, missing));
      if ((mode & DRAIN_MUST_DROP) != 0 && missing == 0)
        fail("the event queue never overflowed");
    end else begin
      for (int step = 0; step < 100 && expected_records.size() > 0; step++)
        wait_cycles(100);
      if (expected_records.size() > 0)
        fail($sformatf("%0d expected records never arrived, first %s",
                       expected_records.size(), describe(expected_records[0].record)));
      if (records_skipped != 0)
        fail($sformatf("%0d records missing", records_skipped));
      expected_records.delete();
      records_skipped = 0;
    end
  endtask

  function automatic spi_option_t fixed_phase();
    spi_option_t option;
    option = spi_plain();
    option.phase = 4.0;
    return option;
  endfunction

  // ==========================================================================
  // Hooks called from the scripts
  // ==========================================================================

  bit   side_start = 1'b0;
  bit   side_done  = 1'b0;

  task automatic hook(input int number);
    case (number)
      1: fork
           begin
             logic [31:0] ignored;
             spi_option_t option;
             option = spi_plain();
             spi_transfer(24, {8'h00, 1'b0, WARMUP, 16'h0055}, ignored, option);
           end
         join_none
      3: side_start = 1'b1;
      4: wait (side_done);
      5: find_first_accept();
      6: chip_select_cut();
      7: reset_in_transfer();
      default: begin
        if (number >= 'h10 && number < 'h20)
          aimed_soft_reset(number - 'h10);
        else
          fail($sformatf("unknown hook %0d", number));
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // First cycle after each reset
  // --------------------------------------------------------------------------

  function automatic pulse_setting_t quiet_pulse();
    pulse_setting_t setting;
    setting = '{default: 0};
    setting.seed = 32'h51;
    setting.noise_bits = 4;
    return setting;
  endfunction

  function automatic pulse_setting_t cut_pulse();
    pulse_setting_t setting;
    setting = quiet_pulse();
    setting.flags = PULSE_CUT;
    return setting;
  endfunction

  // One pulse start at an offset from a reset, with no other traffic
  task automatic trial_start(input bit by_soft_reset, input int offset, output bit accepted);
    int start;
    int taps_before;

    if (by_soft_reset) begin
      soft_reset_write(fixed_phase());
      start = spi_anchor + offset;
    end else begin
      aligned_reset();
      start = reset_rise_cycle + offset;
    end
    taps_before = free_taps;
    start_pulse(quiet_pulse(), start);
    wait_cycle(start + 3 + TAP_LATENCY + 8);
    accepted = free_taps > taps_before;
    if (accepted && free_tap_cycle != start + 3 + TAP_LATENCY + 4 * (free_taps - taps_before - 1))
      fail($sformatf("first tap after a reset launched in cycle %0d", free_tap_cycle));
    pulse_abort = 1'b1;
  endtask

  task automatic search_first_accept(input bit by_soft_reset, input int low, input int high,
                                     output int first);
    bit accepted;
    logic [15:0] drops;

    trial_start(by_soft_reset, high, accepted);
    if (!accepted)
      fail($sformatf("pulse %0d cycles after the reset was dropped", high));
    trial_start(by_soft_reset, low, accepted);
    if (accepted)
      fail($sformatf("pulse %0d cycles after the reset was accepted during the sweep", low));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      trial_start(by_soft_reset, middle, accepted);
      if (accepted)
        high = middle;
      else
        low = middle;
    end
    first = high;

    // The start one cycle earlier is dropped and counted
    trial_start(by_soft_reset, first - 1, accepted);
    if (accepted)
      fail("the first accepted start moved between trials");
    spi_read(PULSE_DROPS, drops);
    if (by_soft_reset ? drops == 0 : drops != 1)
      fail($sformatf("PULSE_DROPS reads %0d after a start during the sweep", drops));
    trial_start(by_soft_reset, first, accepted);
    if (!accepted)
      fail("the first accepted start moved between trials");
    if (by_soft_reset)
      $display("soft reset: first accepted pulse starts %0d cycles after the last SPI bit", first);
    else
      $display("chip reset: first accepted pulse starts %0d cycles after rst_n rose", first);
  endtask

  task automatic find_first_accept();
    tap_checking = 1'b0;
    search_first_accept(1'b0, 2040, 3 + READY_CYCLES + 1, first_accept);
    if (first_accept < 2048 + 2)
      fail("pulses are accepted before a 2,048-cycle sweep can have ended");

    // SPI straight after rst_n: chip select has been high since the reset
    aligned_reset();
    spi_write(WARMUP, 16'h005A, fixed_phase());
    expect_register(WARMUP, 16'h005A);

    search_first_accept(1'b1, 2040, 16 + READY_CYCLES + 1, first_accept_soft);
    aligned_reset();
    wait_ready(reset_rise_cycle + 3 + READY_CYCLES + 10);
    tap_checking = 1'b1;
    pulse_abort = 1'b1;
    wait_cycles(4);
    in_flight.delete();
  endtask

  // --------------------------------------------------------------------------
  // Chip select in mid-traffic
  // --------------------------------------------------------------------------

  // A write cut short writes nothing, and the next transfer, started at the
  // minimum chip select high time, completes.
  task automatic chip_select_cut();
    logic [31:0] ignored;
    spi_option_t option;
    option = spi_plain();
    option.cut_bits = 12;
    spi_transfer(24, {8'h00, 1'b0, FRAME_LEN, 16'h0005}, ignored, option);
    spi_write(MEAN_INIT, 16'h2000);
    expect_register(FRAME_LEN, 16'h0001);
    expect_register(MEAN_INIT, 16'h2000);
  endtask

  // --------------------------------------------------------------------------
  // rst_n in each cycle of a write's transfer to the core
  // --------------------------------------------------------------------------

  // rst_n k cycles after the last sampling edge of a write
  task automatic write_with_reset(input logic [6:0] address, input logic [15:0] data,
                                  input int k);
    spi_option_t option;
    option = spi_plain();
    option.cs_delay = 5.0;
    fork
      spi_write(address, data, option);
      begin
        wait (spi_sck === 1'b1 && spi_cs_n === 1'b1);
        wait_cycle(spi_anchor + k);
        #(random_below(1000) * period_ns / 1000.0);
        pulse_reset(RESET_NS);
      end
    join
  endtask

  task automatic reset_in_transfer();
    for (int k = 0; k < 12; k++) begin
      write_with_reset(WARMUP, 16'h00A0 + 16'(k), k);
      wait_cycles(20);
      expect_register(WARMUP, 16'h0008);
      expect_register(CTRL, 16'h0001);
      spi_write(GAUGE, 16'(k));
      expect_register(GAUGE, 16'(k));
    end

    // Soft reset and rst_n together
    for (int k = 0; k < 12; k += 4) begin
      write_with_reset(CTRL, 16'h0003, k);
      expect_register(CTRL, 16'h0001, 16'h0001);
      wait_ready(reset_rise_cycle + 3 + READY_CYCLES + 10);
      expect_register(CTRL, 16'h0001);
    end
    flush_after_reset();
  endtask

  // --------------------------------------------------------------------------
  // Soft reset at a chosen word of a record
  // --------------------------------------------------------------------------

  int aimed_positions [4] = '{0, 0, 0, 0};

  task automatic aimed_soft_reset(input int trial);
    bit  with_taps;
    int  spacing;
    int  offset;
    int  target;
    int  words_at_start;
    spi_option_t option;

    with_taps = trial >= 8;
    spacing = with_taps ? 4 : 2;
    offset = (trial % 8) * spacing / 2;
    words_at_start = host.event_words;
    option = spi_plain();
    option.pause = 1'b1;

    fork
      soft_reset_write(option);
      begin
        int words;

        // The reference is the first word of a record, from the frame's third
        // on, that is launched while the write waits at its last bit.
        wait (aim_waiting);
        words = host.event_words;
        forever begin
          @(host.word_seen);
          if (host.event_words != words && host.event_words % 4 == 1
              && host.event_words >= words_at_start + 9)
            break;
          words = host.event_words;
        end
        target = host.launch_cycle + 4 * spacing + offset;

        // Without tap words, a pulse starts three cycles before the release
        // and is cut before its first tap word. Where that word would need
        // an out_clk stretch, the stretch falls while the soft reset waits
        // for the record on the port.
        if (!with_taps)
          start_pulse(cut_pulse(), target - 3);
        wait_cycle(target);
        #(random_below(1000) * period_ns / 2000.0);
        aimed_positions[host.event_words % 4]++;
        aim_release = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic logic [15:0] reset_value(input int address);
    case (address)
      'h00: return CHIP_ID;
      'h01: return 16'h0001;
      'h02: return 16'h0005;
      'h03: return 16'h0003;
      'h04: return 16'h0064;
      'h05: return 16'h2211;
      'h06: return 16'h000C;
      'h07: return 16'h0087;
      'h08: return 16'h8000;
      'h09: return 16'h0800;
      'h0A: return 16'h0008;
      'h0B: return 16'h0003;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] write_mask(input int address);
    case (address)
      'h03: return 16'h000F;
      'h06: return 16'h000F;
      'h07: return 16'h00FF;
      'h0A: return 16'h00FF;
      'h0B: return 16'h00FF;
      'h04, 'h05, 'h08, 'h09, 'h0C, 'h0D, 'h0E, 'h0F: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic register_map();
    int addresses [4] = '{'h19, 'h1F, 'h40, 'h7F};

    for (int a = 0; a <= LAST_ADDRESS; a++)
      expect_register(7'(a), reset_value(a));
    foreach (addresses[i])
      expect_register(7'(addresses[i]), 16'h0000);

    // Writable bits, read-only registers and unused addresses
    for (int a = 0; a <= LAST_ADDRESS; a++)
      if (a != CTRL)
        spi_write(7'(a), 16'hFFFF);
    foreach (addresses[i])
      spi_write(7'(addresses[i]), 16'hFFFF);
    for (int a = 0; a <= LAST_ADDRESS; a++) begin
      if (a == CTRL)
        continue;
      if (write_mask(a) != 0)
        expect_register(7'(a), write_mask(a));
      else
        expect_register(7'(a), reset_value(a));
    end
    foreach (addresses[i])
      expect_register(7'(addresses[i]), 16'h0000);

    // Back to the reset values, and the enable bit both ways
    for (int a = 0; a <= LAST_ADDRESS; a++)
      if (write_mask(a) != 0)
        spi_write(7'(a), reset_value(a));
    spi_write(CTRL, 16'hFFFC);
    expect_register(CTRL, 16'h0000);
    spi_write(CTRL, 16'h0001);
    for (int a = 0; a <= LAST_ADDRESS; a++)
      if (write_mask(a) != 0 || a == CTRL)
        expect_register(7'(a), reset_value(a));
  endtask

  // ==========================================================================
  // Chip select and SPI checks beside traffic
  // ==========================================================================

  // Writes with chip select rising soon after the last sampling edge, at
  // twelve phases of spi_sck against clk. MEAN_INIT and SPREAD_INIT are only
  // read by a sweep, so the traffic beside them is not disturbed.
  task automatic late_chip_select();
    real delays [2] = '{1.0, 45.0};
    logic [15:0] value;

    for (int phase = 0; phase < 12; phase++) begin
      foreach (delays[d]) begin
        spi_option_t option;
        logic [6:0]  address;
        option = spi_plain();
        option.phase = phase * period_ns / 12.0;
        option.cs_delay = delays[d];
        address = (phase % 2 == 0) ? MEAN_INIT : SPREAD_INIT;
        value = 16'h1000 + 16'(phase * 16 + d);
        spi_write(address, value, option);
        expect_register(address, value);
      end
    end
  endtask

  // Chip select alone, and transfers cut before their last bit, never
  // change a register while test_mode is 0.
  task automatic chip_select_noise();
    logic [31:0] ignored;

    for (int n = 0; n < 24; n++) begin
      spi_option_t option;
      logic [6:0]  address;
      spi_acquire();
      @(posedge clk);
      #(random_below(1000) * period_ns / 1000.0);
      spi_cs_n = 1'b0;
      #(10.0 + random_below(300));
      spi_cs_n = 1'b1;
      #(CS_HIGH_NS);
      spi_busy = 1'b0;

      option = spi_plain();
      option.cut_bits = 1 + random_below(23);
      address = 7'(3 + random_below(13));
      spi_transfer(24, {8'h00, 1'b0, address, 16'(random32())}, ignored, option);
    end
  endtask

  task automatic expect_traffic_registers();
    expect_register(GAUGE, 16'h0003);
    expect_register(FRAME_LEN, 16'h0001);
    expect_register(7'h05, 16'h2211);
    expect_register(7'h06, 16'h0004);
    expect_register(7'h07, 16'h0087);
    expect_register(WARMUP, 16'h0000);
    expect_register(CONFIRM, 16'h0002);
    for (int a = 'h0C; a <= 'h0F; a++)
      expect_register(7'(a), 16'h0000);
  endtask

  task automatic side_checks();
    logic [15:0] mean_value;
    logic [15:0] spread_value;

    wait (side_start);
    late_chip_select();
    spi_read(MEAN_INIT, mean_value);
    spi_read(SPREAD_INIT, spread_value);
    chip_select_noise();
    expect_traffic_registers();
    expect_register(MEAN_INIT, mean_value);
    expect_register(SPREAD_INIT, spread_value);
    side_done = 1'b1;
  endtask

  // ==========================================================================
  // Chip select framing
  // ==========================================================================

  // Chip select low for 100 to 300 ns with spi_sck held low
  task automatic select_alone();
    logic [31:0] ignored;
    spi_option_t option;
    option = spi_plain();
    option.cut_bits  = 0;
    option.cut_delay = 100.0 + random_below(201);
    spi_transfer(24, '0, ignored, option);
  endtask

  task automatic cut_transfer(input int bits, input logic [31:0] stream, input int cut,
                              input real delay);
    logic [31:0] ignored;
    spi_option_t option;
    option = spi_plain();
    option.cut_bits  = cut;
    option.cut_delay = delay;
    spi_transfer(bits, stream, ignored, option);
  endtask

  // spi_sck and spi_mosi carry a word to another device while spi_cs_n
  // stays high. spi_miso is checked 10 ns after every edge.
  task automatic clock_deselected(input logic [15:0] word, input logic held);
    int moved;
    moved = -1;
    spi_acquire();
    #(CS_HIGH_NS);
    for (int b = 0; b < 16; b++) begin
      spi_mosi = word[15 - b];
      #(SCK_HALF_NS - 10.0);
      spi_sck = 1'b1;
      #(10.0);
      if (spi_miso !== held && moved < 0)
        moved = 2 * b;
      #(SCK_HALF_NS - 10.0);
      spi_sck = 1'b0;
      #(10.0);
      if (spi_miso !== held && moved < 0)
        moved = 2 * b + 1;
    end
    spi_mosi = 1'b0;
    #(CS_HIGH_NS);
    spi_busy = 1'b0;
    if (moved >= 0)
      fail($sformatf("spi_miso left its held %0b at SCK edge %0d of 32 with spi_cs_n high",
                     held, moved + 1));
  endtask

  task automatic select_framing();
    logic [15:0] expected [0:LAST_ADDRESS];
    logic [15:0] written [2] = '{16'hBE01, 16'h5A3C};
    int          cuts [3];

    foreach (expected[a])
      expected[a] = reset_value(a);

    // Chip select alone after a whole read, then after a write cut at 2 to
    // 20 bits. The next transfer, a write and then a read, must be framed
    // from its own select.
    for (int trial = 0; trial < 4; trial++) begin
      if (trial % 2 == 0)
        expect_register(ID, CHIP_ID);
      else
        cut_transfer(24, {8'h00, 1'b0, 7'(3 + random_below(13)), 16'(random32())},
                     2 + random_below(19), real'(random_below(41)));
      select_alone();
      if (trial < 2) begin
        spi_write(CLASS2, written[trial]);
        expected[CLASS2] = written[trial];
      end
      expect_register(CLASS2, expected[CLASS2]);
    end

    // Cut writes, the first right after its command byte, and a read cut in
    // its data, each followed by 0x1234 to another device on the same SCK
    // and MOSI
    cuts = '{8, 9 + random_below(7), 16 + random_below(8)};
    foreach (cuts[c]) begin
      logic [6:0] address;
      address = c == 0 ? CLASS2 : 7'(3 + random_below(13));
      cut_transfer(24, {8'h00, 1'b0, address, 16'(random32())}, cuts[c],
                   c == 0 ? 20.0 : real'(random_below(41)));
      clock_deselected(16'h1234, 1'b0);
      expect_register(address, expected[address]);
    end
    cut_transfer(32, {1'b1, ID, 24'h000000}, 20, real'(random_below(41)));
    clock_deselected(16'h1234, CHIP_ID[11]);

    for (int a = 0; a <= LAST_ADDRESS; a++)
      if (write_mask(a) != 0 || a == CTRL)
        expect_register(7'(a), expected[a]);
    $display("chip select framing: writes cut after %0d, %0d and %0d bits, a read after 20",
             cuts[0], cuts[1], cuts[2]);
  endtask

  // ==========================================================================
  // rst_n at each bit of a transfer
  // ==========================================================================

  // A write that a misframed slave could decode from the rest of the bits
  function automatic int misframed_address(input logic [31:0] stream, input int bits,
                                           input int restart);
    logic [7:0] command;
    if (restart + 24 > bits)
      return -1;
    for (int i = 0; i < 8; i++)
      command[7 - i] = stream[bits - 1 - restart - i];
    return command[7] ? -1 : int'(command[6:0]);
  endfunction

  task automatic reset_each_bit(input bit read);
    int          bits;
    logic [31:0] stream;
    logic [31:0] ignored;
    int          targets [$];

    bits = read ? 32 : 24;
    stream = read ? {1'b1, CONFIRM, 8'h05, 16'h0A5C}
                  : {8'h00, 1'b0, WARMUP, 16'h00C3};
    for (int b = 0; b < bits; b++) begin
      spi_option_t option;
      option = spi_plain();
      option.reset_bit = b;
      option.reset_on_edge = b % 2 == 0;
      spi_transfer(bits, stream, ignored, option);

      // The next transfer completes, and nothing was written
      spi_write(GAUGE, 16'(b % 16) ^ 16'h0005);
      expect_register(GAUGE, 16'(b % 16) ^ 16'h0005);
      expect_register(WARMUP, 16'h0008);
      targets.delete();
      for (int restart = b; restart <= b + 1; restart++) begin
        int address;
        address = misframed_address(stream, bits, restart);
        if (address >= 0 && write_mask(address) != 0 && address != GAUGE && address != WARMUP
            && !(address inside {targets}))
          targets.push_back(address);
      end
      foreach (targets[i])
        expect_register(7'(targets[i]), reset_value(targets[i]));
      expect_register(CTRL, 16'h0001);
    end
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // Cycles from the rst_n rise to the first out_clk rise
  task automatic reset_to_out_clk(output int cycles);
    aligned_reset();
    @(posedge out_clk);
    cycles = host.cycle - reset_rise_cycle;
  endtask

  task automatic test_mode_checks();
    int functional;
    int bypassed;
    int pulses_before;

    reset_to_out_clk(functional);
    // Scan capture, not shift: in the scanned netlist scan_en high would
    // shift every register and the check would see scan data.
    test_mode = 1'b1;
    scan_en   = 1'b0;
    wait_cycles(4);
    reset_to_out_clk(bypassed);
    $display("out_clk starts %0d cycles after rst_n in operation, %0d in test mode",
             functional, bypassed);
    if (bypassed != functional - 2)
      fail("the reset synchronizer is not bypassed in test mode");
    spi_cs_n = 1'b0;
    wait_cycles(50);
    spi_cs_n = 1'b1;
    wait_cycles(50);

    // In scan capture the output stage leaves reset with rst_n, so the taps
    // of a pulse on the reset values reach the port as in operation.
    scan_en = 1'b0;
    aligned_reset();
    wait_cycles(20);
    flush_after_reset();
    pulses_before = pulses_checked;
    run_script("testmode");
    if (pulses_checked != pulses_before + 1)
      fail("no complete pulse of tap words in test mode");

    test_mode = 1'b0;
    aligned_reset();
    wait_ready(reset_rise_cycle + 3 + READY_CYCLES + 10);
    expect_register(ID, CHIP_ID);
  endtask

  // --------------------------------------------------------------------------
  // Chip reset with clk stopped
  // --------------------------------------------------------------------------

  // rst_n pulses while clk is held low, and the core leaves reset in test
  // mode, where the synchronizer is bypassed and the next clk edge is the
  // first that any register sees. No register may need an edge during reset,
  // so the counters must read their reset values afterwards.
  task automatic stopped_clock_reset();
    clk_stopped = 1'b1;
    @(negedge clk);
    #(period_ns);
    test_mode = 1'b1;
    scan_en   = 1'b0;
    pulse_reset(RESET_NS);
    #(RESET_NS);
    clk_stopped = 1'b0;
    wait_cycles(4);

    // Test mode ends with clk low, so no muxed clock sees an extra edge
    @(negedge clk);
    #(1.0);
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Return to operation after a scan test
  // ==========================================================================

  // Shift with a capture edge every sixteenth cycle, garbage on every data
  // input and chip select, and pulse starts that capture may accept
  task automatic scan_test(input int cycles);
    spi_acquire();
    @(negedge clk);
    test_mode  = 1'b1;
    scan_noise = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      scan_en  = c % 16 != 15;
      spi_cs_n = random32() % 2 == 0;
      spi_mosi = random32() % 2 == 0;
      @(negedge clk);
    end
    scan_en    = 1'b0;
    scan_noise = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    #(CS_HIGH_NS);
  endtask

  // Trial 0 opens with a read of ID, trial 1 with a write, each starting in
  // the first clk cycle after rst_n rises. +exit_without_reset leaves the
  // chip reset out. The transfers are still framed, but the registers keep
  // the values written before and during the scan test, and the register
  // check then fails.
  task automatic test_exit();
    bit          with_reset;
    logic [15:0] data;
    int          release_cycle;
    int          select_cycle;
    string       first_transfer;

    with_reset = !$test$plusargs("exit_without_reset");
    for (int trial = 0; trial < 2; trial++) begin
      spi_write(WARMUP, 16'h00A5);
      scan_test(48 + random_below(32));

      // Test mode ends at any phase of clk
      #(random_below(1000) * period_ns / 1000.0);
      test_mode = 1'b0;
      spi_busy  = 1'b0;
      wait_cycles(1 + random_below(4));
      #(random_below(1000) * period_ns / 1000.0);
      if (with_reset)
        pulse_reset(RESET_NS);
      else
        #(RESET_NS);
      release_cycle = host.cycle;
      select_cycle  = -1;
      fork
        begin
          @(negedge spi_cs_n);
          select_cycle = host.cycle;
        end
      join_none

      if (trial == 0) begin
        first_transfer = "read of ID";
        spi_read(ID, data);
        if (data !== CHIP_ID)
          fail($sformatf("first transfer after test mode reads ID %04h, expected %04h",
                         data, CHIP_ID));
      end else begin
        first_transfer = "write";
        spi_write(CONFIRM, 16'h0011);
        expect_register(CONFIRM, 16'h0011);
      end
      if (select_cycle != release_cycle + 1)
        fail($sformatf("first transfer after test mode began %0d cycles after rst_n rose",
                       select_cycle - release_cycle));
      $display("after test mode, rst_n low for %0.1f ns, first transfer (%s) in cycle %0d after rst_n rose",
               with_reset ? RESET_NS : 0.0, first_transfer, select_cycle - release_cycle);

      // Every other register back at its reset value once the sweep ends
      wait_ready(reset_rise_cycle + 3 + READY_CYCLES + 10);
      flush_after_reset();
      for (int a = 0; a <= LAST_ADDRESS; a++) begin
        if (trial == 1 && a == CONFIRM)
          continue;
        spi_read(7'(a), data);
        if (data !== reset_value(a))
          fail($sformatf("register not reset after test mode: %02h reads %04h, expected %04h",
                         a, data, reset_value(a)));
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int watchdog_cycles = 200000;

  function automatic int test_cycles(input string name);
    case (name)
      "workload":    return 80000;
      "stretch":     return 70000;
      "resets":      return 200000;
      "softreset":   return 250000;
      "lastpulse":   return 80000;
      "tracks":      return 90000;
      "overflow":    return 60000;
      "threshold":   return 90000;
      "registers":   return 160000;
      "spi_select":  return 90000;
      "spi_reset":   return 130000;
      "frames":      return 1200000;
      "lowfreq":     return 760000;
      "banks":       return 45000;
      "backgap":     return 140000;
      "randomizer":  return 40000;
      "clockstop":   return 130000;
      "testexit":    return 40000;
      default:       return 0;
    endcase
  endfunction

  initial begin : watchdog
    #(1.0);
    forever begin
      #(1000.0 * period_ns);
      if (host.cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: still running after %0d cycles", host.cycle));
        $finish;
      end
    end
  end

  // rst_n falls after time 0, so that every register sees its edge
  task automatic power_up();
    #(1.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    reset_rise_cycle = host.cycle;
    wait_ready(reset_rise_cycle + 3 + READY_CYCLES + 10);
    expect_register(ID, CHIP_ID);
  endtask

  task automatic report();
    $display("checked %0d tap words (%0d by value) of %0d pulses, %0d event records",
             taps_checked, full_taps_checked, pulses_checked, records_checked);
    if (latency_max >= 0 && latency_min != latency_max)
      fail($sformatf("tap latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (in_flight.size() != 0)
      fail($sformatf("%0d pulses still waiting for tap words", in_flight.size()));
    if (expected_records.size() != 0)
      fail($sformatf("%0d expected records never arrived", expected_records.size()));
    if (last_tap_cycle >= 0 && host.stretches != tap_stretches)
      fail("out_clk stretched with no tap word after it");
  endtask

  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA77);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    void'($value$plusargs("then=%s", then_name));
    watchdog_cycles = test_cycles(test_name);
    if (watchdog_cycles == 0)
      fail({"unknown test ", test_name});
    if (then_name != "") begin
      if (test_cycles(then_name) == 0)
        fail({"unknown test ", then_name});
      watchdog_cycles += test_cycles(then_name) + READY_CYCLES + 1000;
    end
    idle_noise = test_name != "workload";

    power_up();

    case (test_name)
      "spi_reset": begin
        select_framing();
        reset_each_bit(1'b0);
        reset_each_bit(1'b1);
        test_mode_checks();
      end
      "testexit": begin
        test_exit();
      end
      default: begin
        if (test_name == "registers")
          register_map();
        fork
          run_script(test_name == "spi_select" ? "traffic" : test_name);
          if (test_name == "spi_select")
            side_checks();
        join
      end
    endcase
    if (test_name == "softreset")
      $display("soft resets landed with %0d, %0d, %0d, %0d words of a record sent",
               aimed_positions[0], aimed_positions[1], aimed_positions[2], aimed_positions[3]);

    // A second script after a chip reset, to keep the number of runs down
    if (then_name != "") begin
      wait_cycles(100);
      report();
      aligned_reset();
      wait_ready(reset_rise_cycle + 3 + READY_CYCLES + 10);
      flush_after_reset();
      expect_register(ID, CHIP_ID);
      $display("test %s", then_name);
      if (then_name == "testexit")
        test_exit();
      else
        run_script(then_name);
    end

    wait_cycles(100);
    report();

    if (test_name == "workload") begin
      $display("FIGURE channel_samples_per_kcycle %0d", taps_checked * 1000 / valid_cycles);
      $display("FIGURE tap_latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", host.cycle);
    end
    if (test_name == "stretch")
      $display("out_clk stretched %0d times", host.stretches);

    if (errors + host.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors + host.errors);
    $finish;
  end

endmodule
