// ============================================================================
// cursa_admission.sv   Admission bounds and floor age of a group
// ============================================================================

module cursa_admission (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aligned,
  input  logic        restart,
  input  logic [11:0] orbit,
  input  logic [11:0] admit_low,
  input  logic [11:0] admit_top,
  input  logic [10:0] admit_span,
  input  logic [11:0] floor,
  input  logic        floor_idle,
  input  logic        floor_current,
  input  logic        hold,
  output logic        group_restart,
  output logic [11:0] group_low,
  output logic [11:0] group_top,
  output logic        group_wrap,
  output logic        group_aged,
  output logic        group_expired,
  output logic        aged,
  output logic        expired,
  output logic        held,
  output logic        deep,
  output logic [11:0] held_floor,
  output logic        floor_ahead,
  output logic        upset
);

  localparam logic [1:0] YOUNG   = 2'b00;
  localparam logic [1:0] AGED    = 2'b01;
  localparam logic [1:0] WRAPPED = 2'b11;
  localparam logic [1:0] EXPIRED = 2'b10;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Every input is registered here, the floor with the bus values, so the
  // matcher's floor load stays out of the age test. The whole unit then runs
  // one cycle behind its inputs, and floor and bounds keep their pairing.
  // The floor's difference from the top bound and the floor plus eight are
  // formed ahead of the register from the same inputs.
  logic        input_aligned;
  logic        input_restart;
  logic [11:0] input_orbit;
  logic [11:0] input_low;
  logic [11:0] input_top;
  logic [10:0] input_span;
  logic [11:0] input_floor;
  logic [11:0] input_floor_eight;
  logic        input_idle;
  logic        input_current;
  logic [1:0]  aligned_history;

  logic signed [13:0] difference;
  logic [12:0]        floor_sum;

  assign floor_sum = {1'b0, floor} + 13'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_aligned     <= 1'b0;
      input_restart     <= 1'b0;
      input_orbit       <= 12'd0;
      input_low         <= 12'd0;
      input_top         <= 12'd0;
      input_span        <= 11'd0;
      input_floor       <= 12'd0;
      input_floor_eight <= 12'd8;
      input_idle        <= 1'b0;
      input_current     <= 1'b0;
      difference        <= 14'sd0;
      aligned_history   <= 2'b00;
    end else begin
      input_aligned     <= aligned;
      input_restart     <= restart;
      input_orbit       <= orbit;
      input_low         <= admit_low;
      input_top         <= admit_top;
      input_span        <= admit_span;
      input_floor       <= floor;
      input_floor_eight <= (floor_sum >= {1'b0, orbit}) ? floor_sum[11:0] - orbit : floor_sum[11:0];
      input_idle        <= floor_idle;
      input_current     <= floor_current;
      difference        <= $signed({2'b00, admit_top}) - $signed({2'b00, floor});
      aligned_history   <= {aligned_history[0], input_aligned} & {2{!input_restart}};
    end
  end

  // The matcher follows the threshold's floor until its own aligned copy
  // has been 1 for two cycles, and an idle matcher for two cycles after a
  // restart of the count, so the floor seen here is taken from the new BX
  // count once the aligned bit has been 1 here for two cycles with no
  // restart. Until then, and while the floor belongs to the count before a
  // restart, the bounds follow the BX count alone.
  logic settled;

  assign settled = &aligned_history && !input_restart && input_current;

  // ==========================================================================
  // Floor age
  // ==========================================================================

  // The age A is the difference, plus L when the difference is negative.
  // Each test of A is made on the difference against the limit of its sign.
  // The limits are formed from the registered orbit and span.
  logic signed [13:0] length;
  logic signed [13:0] span;
  logic               negative;
  logic               age_top;
  logic               age_low;
  logic               age_expiry;
  logic               age_raise;

  assign length     = $signed({2'b00, input_orbit});
  assign span       = $signed({3'b000, input_span});
  assign negative   = difference < 14'sd0;
  assign age_top    = negative ? (difference >= -14'sd3) : (difference >= length - 14'sd3);
  assign age_low    = negative ? (difference < 14'sd8 - length) : (difference < 14'sd8);
  assign age_raise  = negative ? (difference < span - length) : (difference < span);
  assign age_expiry = negative ? (difference >= span - 14'sd12 - length) : (difference >= span - 14'sd12);

  // ==========================================================================
  // Floor state
  // ==========================================================================

  logic [1:0] state;
  logic [1:0] state_next;

  always_comb begin
    case (state)
      YOUNG:   state_next = age_top ? AGED : YOUNG;
      AGED:    state_next = age_low ? WRAPPED : (age_top ? AGED : YOUNG);
      WRAPPED: state_next = (!age_low || age_expiry) ? EXPIRED : WRAPPED;
      default: state_next = EXPIRED;
    endcase
    if (input_idle || !settled) begin
      state_next = YOUNG;
    end
  end

  cursa_tmr_reg #(
    .WIDTH       (2),
    .RESET_VALUE (YOUNG)
  ) u_state (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (state_next),
    .inject (1'b0),
    .q      (state),
    .upset  (upset)
  );

  assign aged    = state != YOUNG;
  assign expired = state == EXPIRED;
  assign held    = state[1];

  // ==========================================================================
  // Floor at the wrap
  // ==========================================================================

  // The floor is kept from the edge at which it wraps, since a floor taken
  // later while wrapped or expired cannot be aged. Its age counts again
  // from 0 at the wrap, and deep is set once it reaches L/2.
  logic signed [13:0] held_difference;
  logic               held_half;

  assign held_difference = $signed({2'b00, input_top}) - $signed({2'b00, held_floor});
  assign held_half       = (held_difference < 14'sd0)
                         ? (held_difference + length >= $signed({3'b000, input_orbit[11:1]}))
                         : (held_difference >= $signed({3'b000, input_orbit[11:1]}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_floor <= 12'd0;
      deep       <= 1'b0;
    end else begin
      if (!held) begin
        held_floor <= input_floor;
      end
      deep <= state_next[1] && (deep || (held && held_half));
    end
  end

  // A young floor later than the low bound's floor lies at or after the
  // idle floor that reaches the matcher's input in this cycle, because the
  // trigger unit forms both from the same BX count and copy
  assign floor_ahead = (state == YOUNG) && settled && age_raise;

  // ==========================================================================
  // Bounds
  // ==========================================================================

  // Both sets of bounds and their wrap tests are formed beside the state,
  // so the next state only picks one. A group whose write side takes the
  // bounds straight from here keeps them, and the state that goes with
  // them, while hits from before a restart of the count still wait in its
  // channel inputs. The restart itself passes.
  logic [11:0] young_low;
  logic        young_wrap;
  logic        held_wrap;
  logic        raise;

  assign raise      = age_raise && settled;
  assign young_low  = raise ? input_floor_eight : input_low;
  assign young_wrap = raise ? (input_top < input_floor_eight) : (input_top < input_low);
  assign held_wrap  = input_floor < input_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_restart <= 1'b0;
      group_low     <= 12'd0;
      group_top     <= 12'd0;
      group_wrap    <= 1'b0;
      group_aged    <= 1'b0;
      group_expired <= 1'b0;
    end else begin
      group_restart <= input_restart;
      if (!hold) begin
        group_aged    <= state_next != YOUNG;
        group_expired <= state_next == EXPIRED;
        if (state_next == YOUNG) begin
          group_low  <= young_low;
          group_top  <= input_top;
          group_wrap <= young_wrap;
        end else begin
          group_low  <= input_low;
          group_top  <= input_floor;
          group_wrap <= held_wrap;
        end
      end
    end
  end

endmodule
