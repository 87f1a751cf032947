// ============================================================================
// cursa_secded_encode.sv Extended Hamming (32,26) encoder
// ============================================================================

module cursa_secded_encode (
  input  logic [25:0] data,
  output logic [31:0] code
);

  // Hamming word, position p in bit p-1
  logic [30:0] word;

  always_comb begin
    int index;
    logic [4:0] check;

    // Data in the positions that are not powers of two
    word = '0;
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position-1] = data[index];
        index = index + 1;
      end
    end

    // Check bit j covers every position with bit j set
    check = '0;
    for (int position = 1; position < 32; position++) begin
      if (word[position-1]) begin
        check = check ^ 5'(position);
      end
    end
    for (int j = 0; j < 5; j++) begin
      word[(1 << j) - 1] = check[j];
    end
  end

  // Overall parity makes the 32-bit word even
  assign code = {^word, word};

endmodule
