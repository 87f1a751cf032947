// ============================================================================
// cursa_pipe.sv        Register stages on a bus
// ============================================================================

module cursa_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_stages
    logic [STAGES-1:0][WIDTH-1:0] stage;

    // Copies of one stage in several places load the same value, so keep
    // stops synthesis from merging them into one register for the whole die
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign q = stage[STAGES-1];
  end

endmodule
