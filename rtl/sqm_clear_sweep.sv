// ============================================================================
// sqm_clear_sweep.sv : SRAM zero fill after core reset
// ============================================================================

module sqm_clear_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       sweep_busy,
  output logic [7:0] bank_sweep,
  output logic [7:0] sweep_addr
);

  // The reset value starts a sweep at every release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
    end else if (sweep_busy && sweep_addr == 8'hFF) begin
      sweep_busy <= 1'b0;
    end
  end

  // Sweep clock
  logic sweep_clk;

  sqm_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_busy),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= '0;
    end else begin
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // One copy of the busy flag per bank, each a flop of its own that synthesis
  // keeps, so that no single flop drives the port selects of all eight banks
  // along the strip
  for (genvar b = 0; b < 8; b++) begin : g_bank_sweep
    (* keep *)
    always_ff @(posedge sweep_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_sweep[b] <= 1'b1;
      end else if (sweep_addr == 8'hFF) begin
        bank_sweep[b] <= 1'b0;
      end
    end
  end

endmodule
