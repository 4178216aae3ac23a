// ============================================================================
// spi_slave.sv  SPI mode 0 slave with write holding register
// ============================================================================

module spi_slave (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] rd_data,
  output logic        spi_miso,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic        wr_toggle,
  output logic [6:0]  rd_addr,
  output logic        rd_toggle
);

  logic        chip_selected;
  logic        arm_clk;
  logic        armed_q;
  logic        start_q;
  logic        seen_q;
  logic        first_bit;
  logic        sampling;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [5:0]  bit_count_q;
  logic [14:0] shift_q;
  logic [7:0]  command_q;
  logic        miso_q;
  logic        command_edge;
  logic        write_edge;
  logic        read_bits;

  // ==========================================================================
  // Armed flag
  // ==========================================================================

  // Set by the first falling edge of chip select after rst_n, so a transfer
  // cut by rst_n is ignored to its end. This stands in for a flop with both
  // a set and a clear, which the library has only among its scan cells. In
  // test_mode the flop takes the scan clock and has no effect.
  assign chip_selected = ~spi_cs_n;

  clock_mux u_arm_clock_mux (
    .clk0    (chip_selected),
    .clk1    (spi_clk),
    .select  (test_mode),
    .clk_out (arm_clk)
  );

  // Each falling edge of chip select also sets start_q unlike seen_q, which
  // tells the first sampling edge of the transfer to restart the bit
  // counter, however many selects came without a sampling edge.
  always_ff @(posedge arm_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      armed_q <= 1'b1;
      start_q <= ~seen_q;
    end
  end

  // ==========================================================================
  // Bit counter and shift register
  // ==========================================================================

  // Chip select restarts the counter at the first edge of a transfer
  // instead of resetting it while high. A reset held by chip select since
  // power-up has no edge, and simulators then leave these flops at their
  // start values. Only rst_n resets them, so scan shift is never held.
  // Outside test_mode they take SCK edges only while chip select is low, so
  // another device's clock on the same SCK moves none of them.
  assign sampling  = (armed_q & chip_selected) | test_mode;
  assign first_bit = seen_q != start_q;
  assign bit_count = first_bit ? 6'd0 : bit_count_q;
  assign command   = first_bit ? 8'd0 : command_q;

  assign command_edge = sampling & (bit_count == 6'd7);
  assign write_edge   = sampling & (bit_count == 6'd23) & ~command[7];

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q      <= 1'b0;
      bit_count_q <= '0;
      shift_q     <= '0;
      command_q   <= '0;
    end else if (sampling) begin
      seen_q <= start_q;

      if (!bit_count[5]) begin
        bit_count_q <= bit_count + 6'd1;
      end

      shift_q <= {shift_q[13:0], spi_mosi};

      if (command_edge) begin
        command_q <= {shift_q[6:0], spi_mosi};
      end else begin
        command_q <= command;
      end
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  // Only rst_n clears these, so a write whose last bit was sampled reaches
  // the core however soon chip select rises.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr   <= '0;
      wr_data   <= '0;
      wr_toggle <= 1'b0;
      rd_addr   <= '0;
      rd_toggle <= 1'b0;
    end else begin
      if (write_edge) begin
        wr_addr   <= command_q[6:0];
        wr_data   <= {shift_q, spi_mosi};
        wr_toggle <= ~wr_toggle;
      end

      if (command_edge && shift_q[6]) begin
        rd_addr   <= {shift_q[5:0], spi_mosi};
        rd_toggle <= ~rd_toggle;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Bits 16 to 31 of a read carry rd_data, most significant first. rd_data
  // was loaded in the core more than seven SCK periods earlier.
  assign read_bits = command_q[7] & (bit_count_q[5:4] == 2'b01);

  always_ff @(negedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= read_bits & rd_data[~bit_count_q[3:0]];
    end
  end

  // A pure register output, since chip select arrives too late in the SPI
  // period to gate the pad. After a cut read it holds its last bit until
  // the next transfer's first falling edge.
  assign spi_miso = miso_q;

endmodule
