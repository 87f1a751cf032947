// ============================================================================
// cursa_matcher_decision.sv  One copy of the group's send and close
// ============================================================================

module cursa_matcher_decision (
  input  logic clk,
  input  logic rst_n,
  input  logic start_next,
  input  logic prepared,
  input  logic credit_next,
  input  logic out_credit,
  input  logic ready_all,
  input  logic done_all,
  output logic close,
  output logic send_hit
);

  // Own registers of the start and credit terms. Every copy loads the same
  // values, and the pipe keeps them apart, so that each copy drives only
  // its own loads.
  logic start;
  logic credit;

  cursa_pipe #(
    .WIDTH  (2),
    .STAGES (1)
  ) u_terms (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({start_next, credit_next}),
    .q     ({start, credit})
  );

  logic send;

  assign send     = ready_all && (start || prepared) && (credit || out_credit);
  assign close    = send && done_all;
  assign send_hit = send && !done_all;

endmodule
