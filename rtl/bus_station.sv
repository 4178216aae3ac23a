// ============================================================================
// bus_station.sv  Pipeline register of a long bus
// ============================================================================

// The top bit is the valid bit and the only one with a reset.
module bus_station #(
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             valid_q;
  logic [WIDTH-2:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= d[WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    data_q <= d[WIDTH-2:0];
  end

  assign q = {valid_q, data_q};

endmodule
