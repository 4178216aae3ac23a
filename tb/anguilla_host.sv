// ============================================================================
// anguilla_host.sv  Host receiver model on the output port
// ============================================================================

`timescale 1ns/1ps

module anguilla_host (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        out_clk,
  input logic        out_valid,
  input logic        out_type,
  input logic [15:0] out_data,
  input logic        alarm
);

  localparam real SETUP_NS  = 10.0;
  localparam real HOLD_NS   = 2.0;
  localparam real TOLERANCE = 0.01;

  real     period_ns = 11.428;
  real     reset_fall_time = 0.0;
  int      errors    = 0;

  // Edge bookkeeping
  int      cycle              = 0;
  int      launch_cycle       = -1;
  realtime launch_time        = -1.0;
  realtime rise_time          = -1.0;
  realtime fall_time          = -1.0;
  realtime change_time        = -1.0;
  int      rises_since_launch = 0;
  int      stretches          = 0;
  int      stretch_cycle      = -1;
  bit      reset_released     = 1'b0;

  // Captured words
  event        word_seen;
  event        tap_seen;
  event        record_seen;
  logic        word_alarm   = 1'b0;
  logic [15:0] tap_value    = '0;
  int          tap_cycle    = 0;
  int          taps         = 0;
  int          event_words  = 0;
  int          records      = 0;
  int          record_cycle = 0;
  logic [63:0] record_shift = '0;
  logic [63:0] record_value = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  function automatic bit near(input real value, input real target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL host at %0t, cycle %0d: %s", $realtime, cycle, message);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // A chip reset ends every word in flight, so record counting restarts.
  always @(negedge rst_n) begin
    reset_fall_time    = $realtime;
    launch_cycle       = -1;
    launch_time        = -1.0;
    rise_time          = -1.0;
    fall_time          = -1.0;
    rises_since_launch = 0;
    event_words        = 0;
  end

  // The chip starts from an unknown state with rst_n high, so its outputs
  // may move before the first reset. The port is judged from the first
  // release of rst_n on.
  always @(posedge rst_n)
    reset_released = 1'b1;

  // Scan shift moves every register behind the port, so the port is judged
  // again from the next release of rst_n.
  always @(posedge scan_en) begin
    reset_released     = 1'b0;
    launch_cycle       = -1;
    launch_time        = -1.0;
    rise_time          = -1.0;
    fall_time          = -1.0;
    rises_since_launch = 0;
  end

  // Reset acts at once in the chip. A simulation that starts with a
  // derived reset already low sees it only at the next clock edge, so the
  // outputs are judged from one period after rst_n falls. The watch runs
  // only while rst_n is low, because each check needs a time step of its own.
  always @(negedge rst_n) begin
    while (rst_n !== 1'b1) begin
      @(posedge clk or rst_n or out_clk or out_valid or out_type or out_data or alarm);
      #0.001;
      if (rst_n === 1'b0 && $realtime > 1.5 && $realtime - reset_fall_time >= period_ns) begin
        if (out_clk !== 1'b0)
          fail("out_clk is not low during reset");
        if ({out_valid, out_type, out_data} !== '0)
          fail("a word is launched during reset");
      end
    end
  end

  // ==========================================================================
  // Launch edges
  // ==========================================================================

  // Words launch on the clk rise in the middle of the out_clk high phase.
  always @(posedge clk) begin
    cycle++;
    if (out_clk === 1'b1 && rst_n === 1'b1 && reset_released) begin
      if (launch_cycle >= 0 && rises_since_launch != 1)
        fail($sformatf("%0d out_clk rises between two launches", rises_since_launch));
      launch_cycle       = cycle;
      launch_time        = $realtime;
      rises_since_launch = 0;
    end
  end

  // Outputs change only at a launch edge, and never inside the hold window.
  always @(out_valid or out_type or out_data or alarm) begin
    if (rst_n === 1'b1 && launch_time >= 0.0) begin
      if ($realtime != launch_time)
        fail("output changed away from a launch edge");
      if (rise_time >= 0.0 && $realtime - rise_time < HOLD_NS)
        fail($sformatf("output changed %0.3f ns after out_clk rose", $realtime - rise_time));
    end
    change_time = $realtime;
  end

  // ==========================================================================
  // Forwarded clock shape
  // ==========================================================================

  always @(negedge out_clk) begin
    if (rst_n === 1'b1 && rise_time >= 0.0 && !near($realtime - rise_time, period_ns))
      fail($sformatf("out_clk high for %0.3f ns", $realtime - rise_time));
    fall_time = rst_n === 1'b1 && reset_released ? $realtime : -1.0;
  end

  always @(posedge out_clk) begin
    bit stretched;

    stretched = 1'b0;
    if (rst_n !== 1'b1)
      fail("out_clk rose during reset");
    if (fall_time >= 0.0) begin
      if (near($realtime - fall_time, 2.0 * period_ns))
        stretched = 1'b1;
      else if (!near($realtime - fall_time, period_ns))
        fail($sformatf("out_clk low for %0.3f ns", $realtime - fall_time));
    end
    if (stretched) begin
      stretches++;
      stretch_cycle = cycle;
    end

    // Capture 1.5 periods after launch, 2.5 after a stretch
    if (launch_time >= 0.0) begin
      if (!near($realtime - launch_time, (stretched ? 2.5 : 1.5) * period_ns))
        fail($sformatf("capture %0.3f ns after launch", $realtime - launch_time));
      if ($realtime - change_time < SETUP_NS)
        fail($sformatf("output changed %0.3f ns before out_clk rose", $realtime - change_time));
    end
    rises_since_launch++;
    rise_time = reset_released ? $realtime : -1.0;

    if (launch_time >= 0.0)
      capture();
  end

  // ==========================================================================
  // Word decoding
  // ==========================================================================

  task automatic capture();
    if ($isunknown({out_valid, out_type, out_data, alarm})) begin
      fail("unknown value on the output port");
      return;
    end
    word_alarm = alarm;
    -> word_seen;

    if (!out_valid) begin
      if (out_type !== 1'b0 || out_data !== 16'h0000)
        fail($sformatf("idle word carries type %0b data %04h", out_type, out_data));
    end else if (!out_type) begin
      tap_value = out_data;
      tap_cycle = launch_cycle;
      taps++;
      -> tap_seen;
    end else begin
      record_shift = {record_shift[47:0], out_data};
      event_words++;
      if (event_words % 4 == 0) begin
        record_value = record_shift;
        record_cycle = launch_cycle;
        records++;
        -> record_seen;
      end
    end
  endtask

endmodule
