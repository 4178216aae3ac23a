// ============================================================================
// priority_encoder.sv  Index of the lowest set bit of 64
// ============================================================================

module priority_encoder (
  input  logic [63:0] bits,
  output logic        found,
  output logic [5:0]  index
);

  logic [7:0] group_any;
  logic [2:0] group_index;
  logic [7:0] group_bits;
  logic [2:0] bit_index;

  // Two levels of eight keep the depth near eleven gates
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |bits[8*group +: 8];
    end
  end

  always_comb begin
    group_index = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        group_index = 3'(group);
      end
    end
  end

  assign group_bits = bits[8*group_index +: 8];

  always_comb begin
    bit_index = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (group_bits[position]) begin
        bit_index = 3'(position);
      end
    end
  end

  assign found = |group_any;
  assign index = {group_index, bit_index};

endmodule
