// ============================================================================
// cursa_merge_link.sv  Register stage on a merge link
// ============================================================================

module cursa_merge_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [44:0] in_word,
  output logic        in_credit,
  output logic        out_valid,
  output logic [44:0] out_word,
  input  logic        out_credit
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

  // The receiver reads the word only with out_valid, so it needs no enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
    end else begin
      out_word <= in_word;
    end
  end

endmodule
