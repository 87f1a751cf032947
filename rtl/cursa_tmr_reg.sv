// ============================================================================
// cursa_tmr_reg.sv     Triplicated register with majority voter
// ============================================================================

module cursa_tmr_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  input  logic             inject,
  output logic [WIDTH-1:0] q,
  output logic             upset
);

  logic [WIDTH-1:0] copy_0;
  logic [WIDTH-1:0] copy_1;
  logic [WIDTH-1:0] copy_2;

  logic [WIDTH-1:0] vote;
  logic [WIDTH-1:0] next;
  logic [WIDTH-1:0] flip;

  // Voter
  assign vote = (copy_0 & copy_1) | (copy_0 & copy_2) | (copy_1 & copy_2);
  assign q = vote;
  assign upset = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));

  // Next value, reloaded from the vote when idle
  assign next = en ? d : vote;
  assign flip = {{(WIDTH-1){1'b0}}, inject};

  // Copies load the same value, so keep stops synthesis from merging them
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_0 <= RESET_VALUE;
      copy_1 <= RESET_VALUE;
      copy_2 <= RESET_VALUE;
    end else begin
      copy_0 <= next ^ flip;
      copy_1 <= next;
      copy_2 <= next;
    end
  end

endmodule
