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
  input  logic        out_credit,
  output logic        upset
);

  // Valid, end bit and credit, voted like the node's own
  logic        stage_end;
  logic [43:0] stage_word;
  logic        stage_upset;

  cursa_tmr_reg #(
    .WIDTH (3)
  ) u_control (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({in_valid, in_word[44], out_credit}),
    .inject (1'b0),
    .q      ({out_valid, stage_end, in_credit}),
    .upset  (stage_upset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= stage_upset;
    end
  end

  // The receiver reads the word only with out_valid, so it needs no enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word <= '0;
    end else begin
      stage_word <= in_word[43:0];
    end
  end

  assign out_word = {stage_end, stage_word};

endmodule
