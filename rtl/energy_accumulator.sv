// ============================================================================
// energy_accumulator.sv  Band square added to a 16-bit float energy
// ============================================================================

module energy_accumulator
  import anguilla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [1:0]  in_band,
  input  logic [10:0] in_channel,
  input  logic        in_last,
  input  logic [15:0] in_value,
  input  logic [15:0] in_old_code,

  output logic        out_valid,
  output logic [1:0]  out_band,
  output logic [10:0] out_channel,
  output logic        out_last,
  output logic [15:0] out_code
);

  localparam int SUM_BITS = 43;
  localparam int LOW_BITS = 22;

  function automatic logic [5:0] msb_position(input logic [SUM_BITS-1:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < SUM_BITS; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  // Stage tags
  typedef struct packed {
    logic [1:0]  band;
    logic [10:0] channel;
    logic        last;
  } tag_t;

  localparam int STAGES = 6;

  tag_t tag_in;
  tag_t tag_q   [STAGES];
  logic valid_q [STAGES];

  assign tag_in = '{band: in_band, channel: in_channel, last: in_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid_q[stage] <= 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
      out_valid <= valid_q[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= tag_in;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  // ==========================================================================
  // Square in two stages
  // ==========================================================================

  logic signed [7:0]  value_high;
  logic        [7:0]  value_low;
  logic        [15:0] product_high_q;
  logic signed [16:0] product_cross_q;
  logic        [15:0] product_low_q;
  logic        [15:0] old_code_product_q;
  logic        [31:0] square_q;

  // Split b as 256 bh + bl with bh signed and bl unsigned
  assign value_high = in_value[15:8];
  assign value_low  = in_value[7:0];

  always_ff @(posedge clk) begin
    product_high_q     <= 16'(value_high * value_high);
    product_cross_q    <= value_high * $signed({1'b0, value_low});
    product_low_q      <= value_low * value_low;
    old_code_product_q <= in_old_code;
  end

  // Old energy decoded beside the square
  logic [4:0]          old_exponent;
  logic [10:0]         old_mantissa;
  logic [SUM_BITS-1:0] old_value;
  logic [SUM_BITS-1:0] old_value_q;

  assign old_exponent = old_code_product_q[15:11];
  assign old_mantissa = old_code_product_q[10:0];

  always_comb begin
    if (old_exponent == 5'd0) begin
      old_value = SUM_BITS'(old_mantissa);
    end else begin
      old_value = SUM_BITS'({1'b1, old_mantissa}) << (old_exponent - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    square_q    <= {product_high_q, 16'd0}
                 + 32'({{15{product_cross_q[16]}}, product_cross_q} << 9)
                 + {16'd0, product_low_q};
    old_value_q <= old_value;
  end

  // ==========================================================================
  // Sum with the old energy
  // ==========================================================================

  logic [LOW_BITS:0]            low_q;
  logic [SUM_BITS-LOW_BITS-1:0] high_value_q;
  logic [31-LOW_BITS:0]         high_square_q;
  logic [SUM_BITS-1:0]          sum_q;

  // The 43-bit sum is split over two stages at bit 22.
  always_ff @(posedge clk) begin
    low_q         <= {1'b0, old_value_q[LOW_BITS-1:0]} + {1'b0, square_q[LOW_BITS-1:0]};
    high_value_q  <= old_value_q[SUM_BITS-1:LOW_BITS];
    high_square_q <= square_q[31:LOW_BITS];
  end

  always_ff @(posedge clk) begin
    sum_q <= {high_value_q + (SUM_BITS-LOW_BITS)'(high_square_q) + (SUM_BITS-LOW_BITS)'(low_q[LOW_BITS]),
              low_q[LOW_BITS-1:0]};
  end

  // ==========================================================================
  // Normalize with the random addend
  // ==========================================================================

  // With r dropped bits, R = L >>> (16 - r) up to r = 16 and L x 2^(r - 16)
  // above. R is below 2^r, so T = S + R keeps the 12 top bits of S plus at
  // most a carry, which is the carry out of the dropped bits of S and R,
  // both aligned to the top of one 32-bit word.
  logic [15:0] lfsr_q;
  logic [5:0]  sum_msb;
  logic [4:0]  dropped_bits;
  logic [11:0] top_q;
  logic [31:0] fraction_q;
  logic [31:0] random_q;
  logic [5:0]  msb_q;

  assign sum_msb      = msb_position(sum_q);
  assign dropped_bits = (sum_msb > 6'd11) ? 5'(sum_msb - 6'd11) : 5'd0;

  always_ff @(posedge clk) begin
    top_q      <= 12'(sum_q >> dropped_bits);
    fraction_q <= 32'(sum_q << (6'd32 - {1'b0, dropped_bits}));
    random_q   <= {lfsr_q, 16'd0} & ~(32'hFFFF_FFFF >> dropped_bits);
    msb_q      <= sum_msb;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_q <= LFSR_SEED;
    end else if (valid_q[3]) begin
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
    end
  end

  logic        fraction_carry;
  logic        carry_q;
  logic [11:0] top_carry_q;
  logic [5:0]  msb_carry_q;

  // Carry out of fraction + random, as a compare
  assign fraction_carry = random_q > ~fraction_q;

  always_ff @(posedge clk) begin
    carry_q     <= fraction_carry;
    top_carry_q <= top_q;
    msb_carry_q <= msb_q;
  end

  // ==========================================================================
  // Encode
  // ==========================================================================

  logic [12:0] top_total;
  logic [5:0]  total_msb;
  logic [15:0] code;

  // A carry out of the top bits gives 4096 x 2^r, which is one exponent
  // more with the low 11 bits, the mantissa, already zero.
  assign top_total = {1'b0, top_carry_q} + {12'd0, carry_q};
  assign total_msb = msb_carry_q + {5'd0, top_total[12]};

  always_comb begin
    if (total_msb <= 6'd11) begin
      code = {4'd0, top_total[11:0]};
    end else if (total_msb >= 6'd42) begin
      code = 16'hFFFF;
    end else begin
      code = {5'(total_msb - 6'd10), top_total[10:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_code    <= code;
    out_band    <= tag_q[STAGES-1].band;
    out_channel <= tag_q[STAGES-1].channel;
    out_last    <= tag_q[STAGES-1].last;
  end

endmodule
