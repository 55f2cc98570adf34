// ============================================================================
// sqm_lockstep.sv : design and folded reference in lockstep
// ============================================================================

module sqm #(
  parameter int TAPS = 5
) (
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        host_clk,
  input  logic        scan_clk,

  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic        host_rst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,

  input  logic [31:0] host_in_data,
  input  logic        host_in_first,
  input  logic        host_in_valid,
  output logic        host_in_ready,

  output logic [31:0] host_out_data,
  output logic        host_out_first,
  output logic        host_out_valid,
  input  logic        host_out_ready
);

  // ==========================================================================
  // Design under test
  // ==========================================================================

  sqm_dut #(
    .TAPS (TAPS)
  ) dut (
    .core_clk       (core_clk),
    .fe_clk         (fe_clk),
    .host_clk       (host_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fe_rst_n       (fe_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_valid       (fe_valid),
    .host_in_data   (host_in_data),
    .host_in_first  (host_in_first),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_first (host_out_first),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready)
  );

  // ==========================================================================
  // Folded reference
  // ==========================================================================

  logic [7:0]  reference_scan_out;
  logic        reference_host_in_ready;
  logic [31:0] reference_host_out_data;
  logic        reference_host_out_first;
  logic        reference_host_out_valid;

  sqm_ref #(
    .TAPS (TAPS)
  ) reference (
    .core_clk       (core_clk),
    .fe_clk         (fe_clk),
    .host_clk       (host_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fe_rst_n       (fe_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_valid       (fe_valid),
    .host_in_data   (host_in_data),
    .host_in_first  (host_in_first),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (reference_host_in_ready),
    .host_out_data  (reference_host_out_data),
    .host_out_first (reference_host_out_first),
    .host_out_valid (reference_host_out_valid),
    .host_out_ready (host_out_ready)
  );

  // ==========================================================================
  // Output comparison
  // ==========================================================================

  longint core_edges = 0;
  longint host_edges = 0;
  longint fe_edges   = 0;
  longint scan_edges = 0;
  int     mismatches = 0;

  task automatic check_port(input string port, input string clock, input logic [31:0] actual,
                            input logic [31:0] expected);
    if (actual !== expected) begin
      mismatches++;
      $display("LOCKSTEP MISMATCH at %0.3f ns on %s: %s is 0x%08h, reference 0x%08h", $realtime, clock, port,
               actual, expected);
      $fatal(1, "lockstep mismatch on %s", port);
    end
  endtask

  task automatic check_outputs(input string clock);
    check_port("scan_out", clock, 32'(scan_out), 32'(reference_scan_out));
    check_port("host_in_ready", clock, 32'(host_in_ready), 32'(reference_host_in_ready));
    check_port("host_out_data", clock, host_out_data, reference_host_out_data);
    check_port("host_out_first", clock, 32'(host_out_first), 32'(reference_host_out_first));
    check_port("host_out_valid", clock, 32'(host_out_valid), 32'(reference_host_out_valid));
  endtask

  // Each process resumes on its edge before any flop of that edge updates,
  // so the ports are compared as they stood just before the edge.
  initial forever begin
    @(core_clk);
    check_outputs(core_clk ? "core_clk rise" : "core_clk fall");
    core_edges++;
  end

  initial forever begin
    @(host_clk);
    check_outputs(host_clk ? "host_clk rise" : "host_clk fall");
    host_edges++;
  end

  initial forever begin
    @(fe_clk);
    check_outputs(fe_clk ? "fe_clk rise" : "fe_clk fall");
    fe_edges++;
  end

  initial forever begin
    @(scan_clk);
    check_outputs(scan_clk ? "scan_clk rise" : "scan_clk fall");
    scan_edges++;
  end

  final begin
    $display("LOCKSTEP compared core_clk=%0d host_clk=%0d fe_clk=%0d scan_clk=%0d edges, %0d mismatches",
             core_edges, host_edges, fe_edges, scan_edges, mismatches);
  end

endmodule
