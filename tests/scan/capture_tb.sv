// ============================================================================
// capture_tb.sv  Clock gate enable faults seen through scan capture
// ============================================================================

`timescale 1ns/10ps

module capture_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 50.0;
  localparam real STROBE_NS = 10.0;
  localparam real SAMPLE_NS = 5.0;

  logic        clk         = 1'b0;
  logic        scan_en     = 1'b1;
  logic [15:0] din         = '0;
  logic        din_valid   = 1'b0;
  logic        pulse_start = 1'b0;
  logic        spi_cs_n    = 1'b1;
  logic        spi_mosi    = 1'b0;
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
    .spi_sck     (1'b0),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_type    (out_type),
    .out_data    (out_data),
    .alarm       (alarm),
    .spi_miso    (spi_miso)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  `include "capture_faults.svh"

  // ==========================================================================
  // Loads
  // ==========================================================================

  int lengths [CHAINS];
  int longest = 0;
  int loads;

  // A load holds the state of every chained flop and the tester's din,
  // din_valid, pulse_start, spi_mosi and spi_cs_n for its capture, all
  // drawn at random. spi_sck rests low and rst_n stays high.
  logic [FLOPS-1:0] load_set       [];
  logic [19:0]      capture_inputs [];
  string            load_names     [];

  function automatic logic [FLOPS-1:0] drawn_load(int ones_in_eight);
    logic [FLOPS-1:0] bits;
    for (int i = 0; i < FLOPS; i++)
      bits[i] = ($urandom % 8) < ones_in_eight;
    return bits;
  endfunction

  // Random loads are uniform, sparse ones set one bit in eight and dense
  // ones seven in eight.
  localparam string KINDS [3]         = '{"random", "sparse", "dense"};
  localparam int    ONES_IN_EIGHT [3] = '{4, 1, 7};

  initial begin
    int counts [3];

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), lengths[k]) || lengths[k] < 1)
        $fatal(1, "no length for chain %0d", k);
      if (lengths[k] != CHAIN_START[k + 1] - CHAIN_START[k])
        $fatal(1, "chain %0d has %0d flops in the trace and %0d in the include",
               k, lengths[k], CHAIN_START[k + 1] - CHAIN_START[k]);
      if (lengths[k] > longest)
        longest = lengths[k];
    end
    foreach (KINDS[i])
      if (!$value$plusargs({KINDS[i], "_loads=%d"}, counts[i]) || counts[i] < 0)
        $fatal(1, "no %s_loads", KINDS[i]);

    loads          = counts[0] + counts[1] + counts[2] + DIRECTED;
    load_set       = new[loads];
    capture_inputs = new[loads];
    load_names     = new[loads];
    loads          = 0;
    foreach (KINDS[i])
      for (int n = 0; n < counts[i]; n++) begin
        load_set[loads]       = drawn_load(ONES_IN_EIGHT[i]);
        capture_inputs[loads] = 20'($urandom);
        load_names[loads]     = $sformatf("%s %0d", KINDS[i], n);
        loads++;
      end
    for (int d = 0; d < DIRECTED; d++) begin
      load_set[loads]       = (drawn_load(4) & ~DIRECTED_MASK[d]) | (DIRECTED_VALUE[d] & DIRECTED_MASK[d]);
      capture_inputs[loads] = 20'($urandom);
      load_names[loads]     = {"directed ", directed_names[d]};
      loads++;
    end
  end

  task automatic apply_capture_inputs(int p);
    {din, din_valid, pulse_start, spi_mosi, spi_cs_n} = capture_inputs[p];
  endtask

  // ==========================================================================
  // Shifted load and unload
  // ==========================================================================

  // The first load goes in through the chains and comes out through them,
  // so that the direct access of the fault runs is seen to match a tester's
  // shift.
  logic [FLOPS-1:0] shifted_state;
  int               shift_errors = 0;

  task automatic shifted_pattern(int p);
    int j;
    logic expected;

    scan_en = 1'b1;
    for (int e = 0; e < longest; e++) begin
      for (int k = 0; k < CHAINS; k++) begin
        j      = longest - 1 - e;
        din[k] = (j < lengths[k]) ? load_set[p][CHAIN_START[k] + j] ^ IN_INVERTED[CHAIN_START[k] + j] : 1'b0;
      end
      @(posedge clk);
      #(STROBE_NS);
    end
    read_state();
    for (int i = 0; i < FLOPS; i++)
      if (OBSERVED[i] && flop_state[i] !== load_set[p][i]) begin
        if (shift_errors++ < 5)
          $display("shifted load: flop %0d holds %b, expected %b", i, flop_state[i], load_set[p][i]);
      end

    scan_en = 1'b0;
    apply_capture_inputs(p);
    @(posedge clk);
    #(STROBE_NS);
    read_state();
    shifted_state = flop_state;

    scan_en = 1'b1;
    for (int s = 0; s < longest; s++) begin
      for (int k = 0; k < CHAINS; k++) begin
        j = CHAIN_START[k] + lengths[k] - 1 - s;
        if (s >= lengths[k] || !OBSERVED[j])
          continue;
        expected = shifted_state[j] ^ OUT_INVERTED[j];
        if (out_data[k] !== expected && shift_errors++ < 5)
          $display("shifted unload: chain %0d bit %0d is %b, expected %b", k, s, out_data[k], expected);
      end
      din = '0;
      @(posedge clk);
      #(STROBE_NS);
    end
  endtask

  // ==========================================================================
  // One machine: each load, one capture edge and the captured state
  // ==========================================================================

  logic [FLOPS-1:0] observed;
  logic [FLOPS-1:0] good     [];
  logic [FLOPS-1:0] response [];
  int               enable_count [GATES][3];
  int               load_errors = 0;

  // Every scan input is forced from load_bits, and one shift cycle (a
  // falling and a rising edge) stands for the whole load. Fault 2g is gate
  // g's enable stuck at 0 and fault 2g + 1 the same enable stuck at 1.
  // Fault -1 is the good machine.
  task automatic run_machine(int fault, ref logic [FLOPS-1:0] captured []);
    logic  value;
    string opened;

    if (fault >= 0)
      force_enable(fault / 2, fault % 2);
    captured = new[loads];
    for (int p = 0; p < loads; p++) begin
      load_bits = load_set[p];
      scan_en   = 1'b1;
      @(negedge clk);
      @(posedge clk);
      #(STROBE_NS);
      if (fault < 0) begin
        read_state();
        if (flop_state !== load_bits && load_errors++ < 5)
          $display("direct load: %s not held by the flops", load_names[p]);
      end

      scan_en = 1'b0;
      apply_capture_inputs(p);
      @(negedge clk);
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      if (fault < 0) begin
        opened = "";
        for (int g = 0; g < GATES; g++) begin
          value = enable_value(g);
          enable_count[g][$isunknown(value) ? 2 : int'(value)]++;
          if (value === 1'b1)
            opened = {opened, " ", gate_names[g]};
        end
        if (p >= loads - DIRECTED)
          $display("%s opens%s", load_names[p], opened);
        if (known_sram_outputs() > 0 && load_errors++ < 5)
          $display("%s: %0d SRAMs give known read data", load_names[p], known_sram_outputs());
      end
      @(posedge clk);
      #(STROBE_NS);
      read_state();
      captured[p] = flop_state;
    end
    if (fault >= 0)
      release_enable(fault / 2);
  endtask

  // ==========================================================================
  // Faults
  // ==========================================================================

  initial begin
    int known;
    int detected;
    int first;
    int hits;

    foreach (OBSERVED[i])
      observed[i] = OBSERVED[i];

    #1;
    unknown_sram_outputs();
    shifted_pattern(0);
    force_scan_inputs();
    run_machine(-1, good);
    if ((good[0] & observed) !== (shifted_state & observed)) begin
      shift_errors++;
      $display("direct capture of %s differs from its shifted capture", load_names[0]);
    end
    $display("shifted load and unload of %s: %0d flops observed, %0d errors", load_names[0],
             $countones(observed), shift_errors);
    $display("direct loads: %0d, %0d not held or with known SRAM data", loads, load_errors);

    known = 0;
    for (int p = 0; p < loads; p++)
      for (int i = 0; i < FLOPS; i++)
        known += OBSERVED[i] && !$isunknown(good[p][i]);
    $display("good machine: %0d of %0d observed bits known", known, loads * $countones(observed));
    for (int g = 0; g < GATES; g++)
      $display("enable %s: 0 in %0d, 1 in %0d, unknown in %0d loads",
               gate_names[g], enable_count[g][0], enable_count[g][1], enable_count[g][2]);

    detected = 0;
    for (int fault = 0; fault < 2 * GATES; fault++) begin
      run_machine(fault, response);
      first = -1;
      hits  = 0;
      for (int p = 0; p < loads; p++)
        if ((|((good[p] ^ response[p]) & observed)) === 1'b1) begin
          hits++;
          if (first < 0)
            first = p;
        end
      if (first >= 0) begin
        detected++;
        $display("fault %s stuck-at-%0d detected by %s, %0d loads", gate_names[fault / 2], fault % 2,
                 load_names[first], hits);
      end else begin
        $display("fault %s stuck-at-%0d undetected", gate_names[fault / 2], fault % 2);
      end
    end

    $display("%0d loads, %0d flops, %0d machines", loads, FLOPS, 2 * GATES + 1);
    $display("capture: %0d of %0d faults detected (%0d gates)", detected, 2 * GATES, GATES);
    if (shift_errors > 0 || load_errors > 0)
      $error("direct access disagrees with the chains");
    $finish;
  end

endmodule
