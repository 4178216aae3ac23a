// ============================================================================
// fraction_port.sv  Bank-end registers of the fraction banks
// ============================================================================

module fraction_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             enable,
  input  logic             write,
  input  logic [10:0]      addr,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,

  output logic [1:0]       bank_enable,
  output logic             bank_write,
  output logic [9:0]       bank_addr,
  output logic [31:0]      bank_wdata,
  input  logic [1:0][31:0] bank_rdata
);

  // ==========================================================================
  // Access
  // ==========================================================================

  // Every access of the state word is repeated here one cycle later, so
  // each bank sees its reads and writes in the order of the state word.
  logic [1:0]  enable_q;
  logic        write_q;
  logic [10:0] addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  read_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= {enable & addr[10], enable & ~addr[10]};
    end
  end

  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (enable) begin
      write_q <= write;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  assign bank_enable = enable_q;
  assign bank_write  = write_q;
  assign bank_addr   = addr_q[9:0];
  assign bank_wdata  = wdata_q;

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Read data reach the banks' output registers two cycles after the
  // address register loads. The bank bit is delayed alike, because the
  // next access can reload the address register in between.
  always_ff @(posedge clk) begin
    read_bank_q <= {read_bank_q[0], addr_q[10]};
  end

  assign rdata = read_bank_q[1] ? bank_rdata[1] : bank_rdata[0];

endmodule
