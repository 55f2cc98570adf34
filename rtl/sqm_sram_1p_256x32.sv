// ============================================================================
// sqm_sram_1p_256x32.sv : single-port 256x32 kit SRAM with registered read
// ============================================================================

module sqm_sram_1p_256x32 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] dout_raw;

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~scan_mode),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_raw),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // ==========================================================================
  // Output register at the macro
  // ==========================================================================

  // DOUT changes only on the edge of a read, a write with REN included, so a
  // gated port loads on the edge after each read and holds DOUT's value in
  // every other cycle. The strobe flop has no reset, like the macro's own
  // output latch, so a read just before a reset is still captured.
  if (GATED) begin : g_gated
    logic read_issued;
    logic capture_clk;

    always_ff @(posedge clk) begin
      read_issued <= men & ren & ~scan_mode;
    end

    sqm_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      dout <= dout_raw;
    end
  end else begin : g_ungated
    always_ff @(posedge clk) begin
      dout <= dout_raw;
    end
  end

endmodule
