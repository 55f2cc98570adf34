// ============================================================================
// sqm_sram_2p_256x32.sv : two-port 256x32 kit SRAM with registered reads
// ============================================================================

module sqm_sram_2p_256x32 #(
  parameter bit A_GATED = 1'b0,
  parameter bit B_GATED = 1'b0
) (
  input  logic        clk,
  input  logic        scan_mode,
  // Unused where both ports capture ungated
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout
);

  logic [31:0] a_dout_raw;
  logic [31:0] b_dout_raw;

  // Macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men & ~scan_mode),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_raw),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men & ~scan_mode),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout_raw),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ==========================================================================
  // Output registers at the macro
  // ==========================================================================

  // DOUT changes only on the edge of a read, a write with REN included, so a
  // gated port loads on the edge after each read and holds DOUT's value in
  // every other cycle. The strobe flop has no reset, like the macro's own
  // output latch, so a read just before a reset is still captured.
  if (A_GATED) begin : g_a_gated
    logic a_read_issued;
    logic a_capture_clk;

    always_ff @(posedge clk) begin
      a_read_issued <= a_men & a_ren & ~scan_mode;
    end

    sqm_clock_gate u_a_capture_gate (
      .clk         (clk),
      .enable      (a_read_issued),
      .test_enable (scan_en),
      .gated_clk   (a_capture_clk)
    );

    always_ff @(posedge a_capture_clk) begin
      a_dout <= a_dout_raw;
    end
  end else begin : g_a_ungated
    always_ff @(posedge clk) begin
      a_dout <= a_dout_raw;
    end
  end

  if (B_GATED) begin : g_b_gated
    logic b_read_issued;
    logic b_capture_clk;

    always_ff @(posedge clk) begin
      b_read_issued <= b_men & b_ren & ~scan_mode;
    end

    sqm_clock_gate u_b_capture_gate (
      .clk         (clk),
      .enable      (b_read_issued),
      .test_enable (scan_en),
      .gated_clk   (b_capture_clk)
    );

    always_ff @(posedge b_capture_clk) begin
      b_dout <= b_dout_raw;
    end
  end else begin : g_b_ungated
    always_ff @(posedge clk) begin
      b_dout <= b_dout_raw;
    end
  end

endmodule
