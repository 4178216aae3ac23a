// ============================================================================
// input_capture.sv  Sample input registers beside the west pads
// ============================================================================

module input_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] din,
  input  logic        din_valid,
  input  logic        pulse_start,
  output logic [15:0] din_q,
  output logic        din_valid_q,
  output logic        pulse_start_q
);

  always_ff @(posedge clk) begin
    din_q <= din;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_valid_q   <= 1'b0;
      pulse_start_q <= 1'b0;
    end else begin
      din_valid_q   <= din_valid;
      pulse_start_q <= pulse_start;
    end
  end

endmodule
