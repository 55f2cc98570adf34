// ============================================================================
// sqm_gate_activity.sv : enable duty of every clock gate
// ============================================================================

module sqm_gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint  cycles              = 0;
  longint  enabled_cycles      = 0;
  longint  test_enabled_cycles = 0;
  realtime first_edge          = 0.0;
  realtime last_edge           = 0.0;

  // Sampled as the gate's latch closes, before the edge's own updates
  initial forever begin
    @(posedge clk);
    if (cycles == 0) begin
      first_edge = $realtime;
    end
    last_edge = $realtime;
    cycles++;
    enabled_cycles += longint'(enable);
    test_enabled_cycles += longint'(test_enable);
  end

  final begin
    if ($test$plusargs("lockstep_activity")) begin
      $display("ACTIVITY gate %m %0d %0d %0d %.4f", cycles, enabled_cycles, test_enabled_cycles,
               cycles > 1 ? (last_edge - first_edge) / real'(cycles - 1) : 0.0);
    end
  end

endmodule

bind sqm_clock_gate sqm_gate_activity u_gate_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
