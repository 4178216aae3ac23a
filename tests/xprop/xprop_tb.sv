// ============================================================================
// xprop_tb.sv  Four-state reset simulation of the RTL chip
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  import anguilla_pkg::PULSE_SAMPLES;

  real period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("xprop: +period_ns is required");
      $fatal(1);
    end
  end

  localparam real RESET_NS     = 50.0;
  localparam real SETTLE_NS    = 1.0;
  localparam real INPUT_NS     = 2.0;
  localparam real SCK_HALF_NS  = 50.0;
  localparam real CS_HIGH_NS   = 100.0;
  localparam int  READY_CYCLES = 2060;
  localparam int  DRAIN_CYCLES = 3000;
  localparam int  READ_CYCLES  = 600;
  localparam int  SHOWN        = 10;
  localparam int  CHANNELS     = PULSE_SAMPLES / 4;
  localparam real WATCHDOG_NS  = 1.0e6;

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_FRAME_LEN   = 7'h04;
  localparam logic [6:0] ADDR_MEAN_INIT   = 7'h08;
  localparam logic [6:0] ADDR_SPREAD_INIT = 7'h09;
  localparam logic [6:0] ADDR_WARMUP      = 7'h0A;
  localparam logic [6:0] ADDR_CONFIRM     = 7'h0B;
  localparam logic [6:0] ADDR_PULSE_COUNT = 7'h17;

  // Part
`ifdef ANGUILLA_LF
  localparam logic [15:0] CHIP_ID = 16'hDA64;
`else
  localparam logic [15:0] CHIP_ID = anguilla_pkg::BASE_CHIP_ID;
`endif

  // Every input is unknown until reset is applied
  logic        clk         = 1'b0;
  logic [15:0] din         = 'x;
  logic        din_valid   = 1'bx;
  logic        pulse_start = 1'bx;
  logic        spi_sck     = 1'bx;
  logic        spi_cs_n    = 1'bx;
  logic        spi_mosi    = 1'bx;
  logic        rst_n       = 1'bx;
  logic        test_mode   = 1'bx;
  logic        scan_en     = 1'bx;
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
  // Output watch
  // ==========================================================================

  localparam int OUTPUTS = 6;

  string names   [OUTPUTS] = '{"out_clk", "out_valid", "out_type", "alarm", "spi_miso", "out_data"};
  int    unknown [OUTPUTS];
  int    samples = 0;
  bit    armed   = 1'b0;

  task automatic look(input int index, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] > SHOWN)
        return;
      if (index == OUTPUTS - 1)
        $display("cycle %0d: %s is %b", cycle, names[index], value);
      else
        $display("cycle %0d: %s is %b", cycle, names[index], value[0]);
    end
  endtask

  // Outputs are looked at shortly after every clock and SPI clock edge, from
  // the moment rst_n falls.
  always @(clk or spi_sck) begin
    if (armed) begin
      #(SETTLE_NS);
      samples++;
      look(0, 16'(out_clk));
      look(1, 16'(out_valid));
      look(2, 16'(out_type));
      look(3, 16'(alarm));
      look(4, 16'(spi_miso));
      if (out_valid === 1'b1)
        look(5, out_data);
    end
  end

  int taps        = 0;
  int event_words = 0;

  always @(posedge out_clk) begin
    if (out_valid === 1'b1 && out_type === 1'b0)
      taps++;
    if (out_valid === 1'b1 && out_type === 1'b1)
      event_words++;
  end

  // ==========================================================================
  // SPI master
  // ==========================================================================

  task automatic spi_transfer(input int bits, input logic [31:0] mosi_word, output logic [31:0] miso_word);
    miso_word = '0;
    spi_cs_n  = 1'b0;
    for (int b = bits - 1; b >= 0; b--) begin
      spi_mosi = mosi_word[b];
      #(SCK_HALF_NS);
      spi_sck   = 1'b1;
      miso_word = {miso_word[30:0], spi_miso};
      #(SCK_HALF_NS);
      spi_sck   = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
    #(CS_HIGH_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] ignored;
    spi_transfer(24, {8'h00, 1'b0, address, data}, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] word;
    spi_transfer(32, {1'b1, address, 24'h000000}, word);
    data = word[15:0];
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endtask

  task automatic wait_ready(input int limit);
    logic [15:0] status;
    int          start;
    start = cycle;
    forever begin
      spi_read(ADDR_STATUS, status);
      if (status[0] === 1'b1)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.READY still 0 after %0d cycles (STATUS %h)", cycle - start, status));
        return;
      end
    end
  endtask

  initial begin
    logic [15:0] value;
    int          failures;
    int          passed;

    // Reset of minimum length with the clock running
    #(2.0 * period_ns);
    rst_n       = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    din_valid   = 1'b0;
    pulse_start = 1'b0;
    spi_sck     = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    din         = 16'($urandom);
    armed       = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;

    // Settings that let one pulse end a frame and flag channels, applied by
    // a soft reset so that the second sweep uses them
    spi_read(ADDR_ID, value);
    if (value !== CHIP_ID)
      fail($sformatf("ID reads %h, expected %h", value, CHIP_ID));
    spi_write(ADDR_FRAME_LEN, 16'd1);
    spi_write(ADDR_WARMUP, 16'd0);
    spi_write(ADDR_CONFIRM, 16'd1);
    spi_write(ADDR_MEAN_INIT, 16'h0000);
    spi_write(ADDR_SPREAD_INIT, 16'h0001);
    wait_ready(READY_CYCLES + READ_CYCLES);
    spi_write(ADDR_CTRL, 16'h0003);
    wait_ready(READY_CYCLES + READ_CYCLES);

    // One pulse of random samples
    @(posedge clk);
    #(INPUT_NS);
    for (int s = 0; s < PULSE_SAMPLES; s++) begin
      din         = 16'($urandom);
      din_valid   = 1'b1;
      pulse_start = (s == 0);
      @(posedge clk);
      #(INPUT_NS);
    end
    din_valid = 1'b0;
    for (int c = 0; c < DRAIN_CYCLES; c++) begin
      din = 16'($urandom);
      @(posedge clk);
      #(INPUT_NS);
    end

    spi_read(ADDR_PULSE_COUNT, value);
    if (value !== 16'd1)
      fail($sformatf("PULSE_COUNT reads %h", value));
    if (taps != CHANNELS)
      fail($sformatf("%0d tap words seen", taps));

    // ========================================================================
    // Results
    // ========================================================================

    passed   = 0;
    failures = errors;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s unknown in %0d of %0d samples", names[i], unknown[i], samples);
      if (unknown[i] == 0)
        passed++;
      else
        failures++;
    end
    $display("%0d cycles run, %0d tap words, %0d event words", cycle, taps, event_words);
    $display("xprop: %0d passed, %0d failed", passed, failures);
    if (failures > 0)
      $error("unknown control outputs after reset");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
