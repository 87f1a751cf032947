// ============================================================================
// cursa_secded_decode.sv Extended Hamming (32,26) decoder
// ============================================================================

module cursa_secded_decode (
  input  logic [31:0] code,
  output logic [25:0] data,
  output logic        single,
  output logic        double
);

  logic [4:0] syndrome;
  logic       parity;

  // Syndrome is the XOR of the positions of every bit set
  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 32; position++) begin
      if (code[position-1]) begin
        syndrome = syndrome ^ 5'(position);
      end
    end
  end

  assign parity = ^code;
  assign single = parity;
  assign double = !parity && (syndrome != 5'd0);

  // Correction applies only with odd parity
  always_comb begin
    int index;
    index = 0;
    data = '0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = code[position-1] ^ (parity && (syndrome == 5'(position)));
        index = index + 1;
      end
    end
  end

endmodule
