// ============================================================================
// cursa_status_counters.sv Triplicated saturating status counters
// ============================================================================

module cursa_status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        trigger_pulse,
  input  logic        lost_pulse,
  input  logic [7:0]  drop_pulse,
  input  logic [7:0]  ecc_single,
  input  logic [7:0]  ecc_double,
  input  logic        upset_core,
  input  logic        upset_axi,
  input  logic        event_pulse,
  output logic [15:0] trigger_count,
  output logic [15:0] lost_count,
  output logic [15:0] drop_count,
  output logic [15:0] ecc_single_count,
  output logic [15:0] ecc_double_count,
  output logic [15:0] upset_count,
  output logic [15:0] event_count
);

  function automatic logic [3:0] ones(input logic [7:0] pulses);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, pulses[i]};
    end
    return total;
  endfunction

  // ==========================================================================
  // Increments
  // ==========================================================================

  // An AXI-domain upset lasts a whole axi_clk cycle, so only its rising
  // edge is counted
  logic             upset_axi_seen;
  logic             upset_seen;
  logic [6:0][3:0]  step;
  logic [6:0][15:0] count;
  logic [6:0]       upsets;

  // Upset flags come from every unit of the die, so their OR is registered
  // here and counted a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset_axi_seen <= 1'b0;
      upset_seen     <= 1'b0;
    end else begin
      upset_axi_seen <= upset_axi;
      upset_seen     <= upset_core || (|upsets);
    end
  end

  assign step[0] = {3'd0, trigger_pulse};
  assign step[1] = {3'd0, lost_pulse};
  assign step[2] = ones(drop_pulse);
  assign step[3] = ones(ecc_single);
  assign step[4] = ones(ecc_double);
  // The counters' own voters count with the rest of the core
  assign step[5] = {3'd0, upset_seen} + {3'd0, upset_axi && !upset_axi_seen};
  assign step[6] = {3'd0, event_pulse};

  // ==========================================================================
  // Counters
  // ==========================================================================

  for (genvar c = 0; c < 7; c++) begin : g_counter
    logic [16:0] sum;
    logic [15:0] next;

    assign sum = {1'b0, count[c]} + {13'd0, step[c]};

    assign next = clear ? 16'd0 : (sum[16] ? 16'hFFFF : sum[15:0]);

    cursa_tmr_reg #(.WIDTH(16)) u_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (1'b1),
      .d      (next),
      .inject (1'b0),
      .q      (count[c]),
      .upset  (upsets[c])
    );
  end

  assign trigger_count    = count[0];
  assign lost_count       = count[1];
  assign drop_count       = count[2];
  assign ecc_single_count = count[3];
  assign ecc_double_count = count[4];
  assign upset_count      = count[5];
  assign event_count      = count[6];

endmodule
