// ============================================================================
// sqm_code_nco.sv : code phase, chip history and tap chip selection
// ============================================================================

module sqm_code_nco #(
  parameter int TAPS = 7
) (
  input  logic            clk,
  input  logic            rate_clk,
  input  logic            step_clk,
  input  logic            rst_n,

  // Context loads
  input  logic            select_load,
  input  logic            frac_load,
  input  logic            state_load,
  input  logic            restart,
  input  logic [4:0]      prn_index,
  input  logic [63:0]     load_word,

  // Sample step
  input  logic            step,
  output logic [31:0]     code_frac,
  output logic [32:0]     code_state,
  output logic [TAPS-1:0] tap_chips,
  output logic            epoch_end
);

  // --------------------------------------------------------------------------
  // Tap offsets
  // --------------------------------------------------------------------------

  // Offset of tap t in units of 2^-32 chip, rounded half away from zero
  function automatic longint tap_offset(int t);
    longint span;
    longint numerator;
    longint magnitude;
    span      = longint'(TAPS) - 1;
    numerator = 2 * longint'(t) - span;
    magnitude = ((numerator < 0 ? -numerator : numerator) * (longint'(1) <<< 33) + span) / (2 * span);
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  // A tap takes prev below the early limit and next from the late limit on
  function automatic logic [32:0] early_limit(int t);
    return tap_offset(t) < 0 ? 33'(-tap_offset(t)) : 33'd0;
  endfunction

  function automatic logic [32:0] late_limit(int t);
    return tap_offset(t) > 0 ? 33'((longint'(1) <<< 32) - tap_offset(t)) : 33'h1_0000_0000;
  endfunction

  // --------------------------------------------------------------------------
  // Code state
  // --------------------------------------------------------------------------

  logic [31:0] code_rate;
  logic [9:0]  chip_index;
  logic        prev_chip;
  logic        cur_chip;
  logic        next_chip;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic        generator_chip;
  logic        restart_next;

  logic [32:0] frac_sum;
  logic [1:0]  twice_carry;
  logic        carry_ahead;
  logic        advance;
  logic        last_chip;

  assign frac_sum       = {1'b0, code_frac} + {1'b0, code_rate};
  assign twice_carry    = 2'(({2'b00, code_frac} + {1'b0, code_rate, 1'b0}) >> 32);
  assign advance        = step & carry_ahead;
  assign last_chip      = chip_index == 10'd1022;

  // The carry of each step is found one cycle ahead, to keep the 32-bit carry out of the chip
  // state update. It is stale for one cycle after a load, and the swap leaves at least one
  // cycle between the last load and the first step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_ahead <= 1'b0;
    end else if (step && frac_sum[32]) begin
      carry_ahead <= twice_carry[1];
    end else if (step) begin
      carry_ahead <= twice_carry[1] | twice_carry[0];
    end else begin
      carry_ahead <= frac_sum[32];
    end
  end

  // rate_clk runs only in a rate load
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rate <= '0;
    end else begin
      code_rate <= load_word[63:32];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_frac <= '0;
    end else if (frac_load) begin
      code_frac <= restart ? 32'd0 : load_word[63:32];
    end else if (step) begin
      code_frac <= frac_sum[31:0];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
      prev_chip  <= 1'b0;
      cur_chip   <= 1'b0;
      next_chip  <= 1'b0;
    end else if (state_load) begin
      chip_index <= restart ? 10'd0 : load_word[29:20];
      prev_chip  <= restart ? 1'b0 : load_word[32];
      cur_chip   <= restart ? 1'b1 : load_word[31];
      next_chip  <= restart ? restart_next : load_word[30];
    end else if (advance) begin
      chip_index <= last_chip ? 10'd0 : chip_index + 10'd1;
      prev_chip  <= cur_chip;
      cur_chip   <= next_chip;
      next_chip  <= generator_chip;
    end
  end

  sqm_ca_code u_ca_code (
    .clk          (step_clk),
    .rst_n        (rst_n),
    .select_load  (select_load),
    .prn_index    (prn_index),
    .state_load   (state_load),
    .restart      (restart),
    .g1_in        (load_word[9:0]),
    .g2_in        (load_word[19:10]),
    .advance      (advance),
    .g1           (g1),
    .g2           (g2),
    .chip         (generator_chip),
    .restart_next (restart_next)
  );

  assign code_state = {prev_chip, cur_chip, next_chip, chip_index, g2, g1};

  // --------------------------------------------------------------------------
  // Tap chips and epoch, registered with the step
  // --------------------------------------------------------------------------

  logic [TAPS-1:0] tap_chips_next;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      if ({1'b0, code_frac} < early_limit(t)) begin
        tap_chips_next[t] = prev_chip;
      end else if ({1'b0, code_frac} >= late_limit(t)) begin
        tap_chips_next[t] = next_chip;
      end else begin
        tap_chips_next[t] = cur_chip;
      end
    end
  end

  // Taken by the pipeline only in the cycle after a step, so they load with
  // the step and hold between passes.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_chips <= '0;
      epoch_end <= 1'b0;
    end else begin
      tap_chips <= tap_chips_next;
      epoch_end <= advance & last_chip;
    end
  end

endmodule
