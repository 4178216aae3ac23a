// ============================================================================
// scan_tb.sv  Scan shift through the placed netlist
// ============================================================================

`timescale 1ns/10ps

module scan_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 50.0;
  localparam real STROBE_NS = 10.0;
  localparam int  MARGIN    = 40;
  localparam int  PHASES    = 3;
  localparam int  SHOWN     = 5;

  logic        clk         = 1'b0;
  logic [15:0] din         = 'x;
  logic        spi_cs_n    = 1'b1;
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
    .din_valid   (1'b0),
    .pulse_start (1'b0),
    .spi_sck     (1'b0),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (1'b0),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_type    (out_type),
    .out_data    (out_data),
    .alarm       (alarm),
    .spi_miso    (spi_miso)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths [CHAINS];
  int longest = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), lengths[k]) || lengths[k] < 1) begin
        $error("no length for chain %0d", k);
        $finish;
      end
      if (lengths[k] > longest)
        longest = lengths[k];
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The word put on din before shift edge n is history[n]. After edge n the
  // last flop of chain k holds bit k of history[n - length + 1].
  logic [15:0] history [$];
  logic        cs_level [PHASES] = '{1'b1, 1'b0, 1'bx};
  int          checked  [PHASES][CHAINS];
  int          failed   [PHASES][CHAINS];

  initial begin
    int   edge_count;
    int   passed;
    int   failures;
    logic expected;

    #1;
    edge_count = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      spi_cs_n = cs_level[phase];
      for (int c = 0; c < longest + MARGIN; c++) begin
        din = 16'($urandom);
        history.push_back(din);
        @(posedge clk);
        #(STROBE_NS);
        for (int k = 0; k < CHAINS; k++) begin
          if (edge_count < lengths[k] - 1)
            continue;
          expected = history[edge_count - lengths[k] + 1][k];
          checked[phase][k]++;
          if (out_data[k] !== expected) begin
            failed[phase][k]++;
            if (failed[phase][k] <= SHOWN)
              $display("chain %0d, spi_cs_n %b, edge %0d: out_data[%0d] is %b, expected %b",
                       k, spi_cs_n, edge_count, k, out_data[k], expected);
          end
        end
        edge_count++;
      end
    end

    // ========================================================================
    // Results
    // ========================================================================

    passed   = 0;
    failures = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (failed[phase][k] == 0 && checked[phase][k] > 0)
          passed++;
        else
          failures++;
      end
    end
    for (int k = 0; k < CHAINS; k++)
      $display("chain %2d  %4d flops  spi_cs_n 1/0/x: %0d/%0d/%0d bits checked, %0d/%0d/%0d wrong",
               k, lengths[k], checked[0][k], checked[1][k], checked[2][k],
               failed[0][k], failed[1][k], failed[2][k]);
    $display("%0d shift cycles at %0.1f ns, longest chain %0d flops", edge_count, PERIOD_NS, longest);
    $display("scan: %0d passed, %0d failed", passed, failures);
    if (failures > 0)
      $error("%0d chain and chip select cases failed", failures);
    $finish;
  end

endmodule
