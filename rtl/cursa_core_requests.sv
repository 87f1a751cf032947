// ============================================================================
// cursa_core_requests.sv Core-side pulses from slow-control toggles
// ============================================================================

module cursa_core_requests (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       registers_valid,
  input  logic       clear_toggle,
  input  logic       ecc_toggle,
  input  logic       ecc_double,
  input  logic [2:0] ecc_group,
  input  logic       upset_toggle,
  input  logic [7:0] inject_done,
  output logic       clear_pulse,
  output logic [7:0] inject_arm,
  output logic       inject_double,
  output logic       ecc_done_toggle,
  output logic       upset_inject
);

  // An AXI reset returns the toggles to 0 while registers_valid is 0. The
  // followers then track the toggles with requests held off, so neither
  // that reset nor a core reset alone with a toggle left at 1 is taken as
  // a request.
  logic primed;
  logic clear_seen;
  logic ecc_seen;
  logic upset_seen;
  logic listening;
  logic ecc_request;
  logic ecc_pending;

  assign listening   = primed && registers_valid;
  assign ecc_request = listening && (ecc_toggle != ecc_seen);
  assign ecc_pending = (ecc_seen != ecc_done_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed          <= 1'b0;
      clear_seen      <= 1'b0;
      ecc_seen        <= 1'b0;
      upset_seen      <= 1'b0;
      ecc_done_toggle <= 1'b0;
      clear_pulse     <= 1'b0;
      upset_inject    <= 1'b0;
      inject_arm      <= 8'd0;
      inject_double   <= 1'b0;
    end else begin
      primed        <= registers_valid;
      clear_seen    <= clear_toggle;
      ecc_seen      <= ecc_toggle;
      upset_seen    <= upset_toggle;
      clear_pulse   <= listening && (clear_toggle != clear_seen);
      upset_inject  <= listening && (upset_toggle != upset_seen);
      inject_arm    <= ecc_request ? (8'd1 << ecc_group) : 8'd0;
      inject_double <= ecc_double;

      // Injection done
      if (!listening) begin
        ecc_done_toggle <= ecc_toggle;
      end else if (ecc_pending && inject_done[ecc_group]) begin
        ecc_done_toggle <= ecc_seen;
      end
    end
  end

endmodule
