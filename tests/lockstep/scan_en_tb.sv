// ============================================================================
// scan_en_tb.sv  Two chips in lockstep, scan_en low and high
// ============================================================================

`timescale 1ns/1ps

// The second chip is the RTL with every module renamed (suffix _twin)
`ifdef ANGUILLA_LF
`define OPERATION_CHIP anguilla_lf_chip
`define STUCK_CHIP     anguilla_lf_chip_twin
`else
`define OPERATION_CHIP anguilla_chip
`define STUCK_CHIP     anguilla_chip_twin
`endif

module scan_en_tb;

  localparam int  SAMPLES        = 8192;
  localparam int  CHANNELS       = 2048;
  localparam int  READY_CYCLES   = 2060;
  localparam int  SCRIPT_WORDS   = 16384;
  localparam int  DRAIN_CYCLES   = 10000;
  localparam int  QUIET_CYCLES   = 200;
  localparam int  RESTART_SAMPLE = 5000;
  localparam real SCRIPT_DELAY   = 1.0;
  localparam real INPUT_DELAY    = 2.0;
  localparam real SCK_HALF_NS    = 50.0;
  localparam real CS_HIGH_NS     = 100.0;
  localparam real RESET_NS       = 100.0;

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
  localparam int PULSE_GAPS      = 'h04;
  localparam int PULSE_RESTART   = 'h08;
  localparam int PULSE_ANCHORED  = 'h20;
  localparam int RESET_WAIT_ONLY = 'h01;
  localparam int RESET_NO_WAIT   = 'h02;
  localparam int RESET_FIRST     = 'h04;
  localparam int DRAIN_DROPS     = 'h01;

  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] CTRL        = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] EVENT_DROPS = 7'h14;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real         period_ns    = 0.0;
  string       script_path  = "";
  longint      cycle_limit  = 2000000;
  logic [31:0] random_state = 32'h2545_F491;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("script=%s", script_path));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if (period_ns <= 0.0 || script_path == "") begin
      $display("lockstep: +period_ns and +script are required");
      $fatal(1);
    end
  end

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A script the bench cannot replay is a failed run, never a pass
  task automatic give_up(input string message);
    $display("lockstep: cannot replay %s: %s", script_path, message);
    $error("lockstep run stopped");
    $finish;
  endtask

  // ==========================================================================
  // Chips
  // ==========================================================================

  logic        clk         = 1'b0;
  logic [15:0] din         = '0;
  logic        din_valid   = 1'b0;
  logic        pulse_start = 1'b0;
  logic        spi_sck     = 1'b0;
  logic        spi_cs_n    = 1'b1;
  logic        spi_mosi    = 1'b0;
  logic        rst_n       = 1'b1;

  wire         operation_out_clk;
  wire         operation_out_valid;
  wire         operation_out_type;
  wire  [15:0] operation_out_data;
  wire         operation_alarm;
  wire         operation_spi_miso;
  wire         stuck_out_clk;
  wire         stuck_out_valid;
  wire         stuck_out_type;
  wire  [15:0] stuck_out_data;
  wire         stuck_alarm;
  wire         stuck_spi_miso;

  `OPERATION_CHIP u_operation (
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
    .out_clk     (operation_out_clk),
    .out_valid   (operation_out_valid),
    .out_type    (operation_out_type),
    .out_data    (operation_out_data),
    .alarm       (operation_alarm),
    .spi_miso    (operation_spi_miso)
  );

  `STUCK_CHIP u_stuck (
    .clk         (clk),
    .din         (din),
    .din_valid   (din_valid),
    .pulse_start (pulse_start),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b1),
    .out_clk     (stuck_out_clk),
    .out_valid   (stuck_out_valid),
    .out_type    (stuck_out_type),
    .out_data    (stuck_out_data),
    .alarm       (stuck_alarm),
    .spi_miso    (stuck_spi_miso)
  );

  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit)
      give_up($sformatf("still running after %0d cycles", cycle_limit));
  end

  // ==========================================================================
  // Pin comparison
  // ==========================================================================

  // Both halves of each cycle are sampled a quarter period after the clk
  // edge. An SPI edge can fall on that time step, so a difference is taken
  // only if it is still there 1 ps later.
  wire [20:0] operation_pins = {operation_out_clk, operation_out_valid, operation_out_type,
                                operation_out_data, operation_alarm, operation_spi_miso};
  wire [20:0] stuck_pins     = {stuck_out_clk, stuck_out_valid, stuck_out_type,
                                stuck_out_data, stuck_alarm, stuck_spi_miso};

  longint compared = 0;

  function automatic string pin_values(input logic [20:0] pins);
    return $sformatf("out_clk %b out_valid %b out_type %b out_data %04h alarm %b spi_miso %b",
                     pins[20], pins[19], pins[18], pins[17:2], pins[1], pins[0]);
  endfunction

  task automatic compare(input string half);
    if (operation_pins !== stuck_pins)
      #(0.001);
    if (operation_pins !== stuck_pins) begin
      $display("lockstep MISMATCH at cycle %0d (%0.3f ns, %s half) after %0d cycles compared", cycle,
               $realtime, half, compared);
      $display("lockstep   scan_en 0: %s", pin_values(operation_pins));
      $display("lockstep   scan_en 1: %s", pin_values(stuck_pins));
      $error("lockstep mismatch");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    #(period_ns / 4.0);
    compare("high");
    compared++;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    compare("low");
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  // Gated clock edges of the three central gates in each copy, which
  // show that scan_en high holds them open
  longint operation_edges [3] = '{0, 0, 0};
  longint stuck_edges [3]     = '{0, 0, 0};
  int     tap_words           = 0;
  int     event_words         = 0;
  int     spi_reads           = 0;
  int     spi_writes          = 0;
  int     pulses              = 0;

  always @(posedge u_operation.u_core.u_clocks.clk_half)     operation_edges[0]++;
  always @(posedge u_operation.u_core.u_clocks.detector_clk) operation_edges[1]++;
  always @(posedge u_operation.u_core.u_clocks.grouping_clk) operation_edges[2]++;
  always @(posedge u_stuck.u_core.u_clocks.clk_half)         stuck_edges[0]++;
  always @(posedge u_stuck.u_core.u_clocks.detector_clk)     stuck_edges[1]++;
  always @(posedge u_stuck.u_core.u_clocks.grouping_clk)     stuck_edges[2]++;

  always @(posedge operation_out_clk) begin
    if (operation_out_valid === 1'b1 && operation_out_type === 1'b0)
      tap_words++;
    if (operation_out_valid === 1'b1 && operation_out_type === 1'b1)
      event_words++;
  end

  // ==========================================================================
  // Cycle waits
  // ==========================================================================

  // Leaves the caller just after the clk rise that starts cycle 'target'
  task automatic wait_cycle(input longint target);
    if (target - cycle > 2)
      #((target - cycle - 2) * period_ns);
    while (cycle < target) begin
      @(posedge clk);
      #(SCRIPT_DELAY);
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_cycle(cycle + count);
  endtask

  // ==========================================================================
  // SPI master
  // ==========================================================================

  bit     spi_busy   = 1'b0;
  longint spi_anchor = 0;
  event   spi_last_edge;

  // Each transfer starts at a pseudo-random phase of clk
  task automatic spi_transfer(input int bits, input logic [31:0] mosi_word,
                              output logic [31:0] miso_word);
    while (spi_busy)
      #(SCK_HALF_NS);
    spi_busy = 1'b1;
    miso_word = '0;
    @(posedge clk);
    #((random32() % 1000) * period_ns / 1000.0);

    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[bits - 1];
    for (int b = 0; b < bits; b++) begin
      #(SCK_HALF_NS);
      spi_sck = 1'b1;
      miso_word = {miso_word[30:0], operation_spi_miso};
      if (b == bits - 1) begin
        spi_anchor = cycle;
        -> spi_last_edge;
      end
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
      if (b < bits - 1)
        spi_mosi = mosi_word[bits - 2 - b];
    end
    #(10.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH_NS);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] miso_word;
    spi_transfer(24, {8'h00, 1'b0, address, data}, miso_word);
    spi_writes++;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] miso_word;
    spi_transfer(32, {1'b1, address, 8'h00, 16'h0000}, miso_word);
    data = miso_word[15:0];
    spi_reads++;
  endtask

  // STATUS.READY of the scan_en low copy paces the script
  task automatic wait_ready(input longint bound_cycle);
    logic [15:0] status;
    wait_cycle(bound_cycle - 60);
    for (int poll = 0; poll < 12; poll++) begin
      spi_read(STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    give_up($sformatf("STATUS.READY never rose (STATUS %04h)", status));
  endtask

  // ==========================================================================
  // Sample driver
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
    int          flags;
    logic [31:0] seed;
    logic [15:0] offset;
    int          noise_bits;
    int          ramp_shift;
    int          ranges;
    int          range_base;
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

  pulse_setting_t requested;
  pulse_setting_t active;
  bit             pulse_request = 1'b0;
  bit             pulse_abort   = 1'b0;
  bit             driving       = 1'b0;
  int             sample_index  = 0;

  // Outside a pulse din is noise, and a start without din_valid is none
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
    end

    if (driving) begin
      din         = sample_value(active, sample_index);
      din_valid   = 1'b1;
      pulse_start = (sample_index == 0);
      if ((active.flags & PULSE_GAPS) != 0 && (sample_index inside {100, 101, 102, 2050}))
        din_valid = 1'b0;
      if ((active.flags & PULSE_RESTART) != 0 && sample_index == RESTART_SAMPLE)
        pulse_start = 1'b1;
      sample_index++;
      if (sample_index == SAMPLES)
        driving = 1'b0;
    end else begin
      din         = 16'(random32());
      din_valid   = random32() % 4 == 0;
      pulse_start = !din_valid && random32() % 8 == 0;
    end
  end

  // The scripts budget their SPI transfers in cycles of the 87.5 MHz clock.
  // At a faster clock a pulse can fall due before the transfers ahead of it
  // have ended, and it then starts in the next cycle and the rest of the
  // script moves with it.
  int late_pulses = 0;
  int late_most   = 0;

  task automatic start_pulse(input pulse_setting_t setting, input longint target, output int delay);
    delay = 0;
    if (cycle >= target) begin
      delay = int'(cycle + 1 - target);
      late_pulses++;
      if (delay > late_most)
        late_most = delay;
    end
    wait_cycle(target + delay);
    requested     = setting;
    pulse_request = 1'b1;
    pulses++;
  endtask

  task automatic pulse_reset();
    pulse_abort   = 1'b1;
    pulse_request = 1'b0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  // Times are cycles from the last reset, register checks are plain reads
  // and a drain waits until the output port has been quiet for a while.
  task automatic run_script();
    int             pc;
    longint         base;
    int             opcode;
    int             argument;
    int             at;
    int             quiet;
    int             delay;
    logic [15:0]    data;
    pulse_setting_t setting;

    foreach (script[i])
      script[i] = '0;
    $readmemh(script_path, script);
    if (script[0] == 32'h0)
      give_up("no script words");

    pc = 0;
    base = cycle + 2;
    forever begin
      opcode   = int'(script[pc][31:24]);
      argument = int'(script[pc][23:0]);
      at       = int'(script[pc + 1]);
      pc += 2;
      if (opcode != OP_PULSE)
        wait_cycle(base + at);

      case (opcode)
        // A pulse timed from this write starts before the transfer ends
        OP_WRITE: begin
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
          pc += 2 * setting.ranges + 1;
          if ((setting.flags & PULSE_TAPS) != 0)
            pc += CHANNELS / 2;
          if ((setting.flags & PULSE_ANCHORED) != 0) begin
            start_pulse(setting, spi_anchor + int'(script[pc]), delay);
            pc++;
          end else begin
            start_pulse(setting, base + at, delay);
          end
          base += delay;
        end

        OP_SOFT_RESET: begin
          if ((argument & RESET_FIRST) != 0)
            give_up("soft reset searching its first accepted cycle");
          if ((argument & RESET_WAIT_ONLY) == 0)
            spi_write(CTRL, 16'h0003);
          if ((argument & RESET_NO_WAIT) == 0)
            wait_ready(spi_anchor + 8 + 16 + READY_CYCLES + 20);
          base = cycle + 1;
        end

        OP_CHIP_RESET: begin
          if (argument != 0)
            give_up($sformatf("chip reset mode %0h", argument));
          pulse_reset();
          wait_ready(cycle + 3 + READY_CYCLES + 10);
          base = cycle + 1;
        end

        OP_EVENTS:
          pc += 2 * (argument & 16'hFFFF);

        OP_CHECK: begin
          spi_read(7'(argument), data);
          pc++;
        end

        OP_ALARM: ;

        OP_DRAIN: begin
          if ((argument & DRAIN_DROPS) != 0) begin
            wait_cycles(int'(script[pc]));
            spi_read(EVENT_DROPS, data);
          end else begin
            quiet = 0;
            for (int c = 0; c < DRAIN_CYCLES && quiet < QUIET_CYCLES; c++) begin
              wait_cycles(1);
              quiet = operation_out_valid === 1'b0 ? quiet + 1 : 0;
            end
          end
          pc++;
        end

        OP_END:
          return;

        default: begin
          give_up($sformatf("operation %02h at word %0d", opcode, pc - 2));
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
    wait (period_ns > 0.0);
    #(1.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait_ready(cycle + 3 + READY_CYCLES + 10);
    spi_read(ID, id);

    run_script();
    wait_cycles(100);

    $display("lockstep: %s, %0d pulses, %0d tap words, %0d event words, %0d SPI reads, %0d SPI writes",
             script_path, pulses, tap_words, event_words, spi_reads, spi_writes);
    $display("lockstep: %0d pulses started late, by at most %0d cycles", late_pulses, late_most);
    $display("lockstep: gated clock edges with scan_en 0 and 1: half rate %0d and %0d, detector %0d and %0d, grouping %0d and %0d",
             operation_edges[0], stuck_edges[0], operation_edges[1], stuck_edges[1],
             operation_edges[2], stuck_edges[2]);
    $display("lockstep: %0d cycles, 0 mismatches", compared);
    $finish;
  end

endmodule
