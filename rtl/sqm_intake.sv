// ============================================================================
// sqm_intake.sv : sample capture, sample FIFO and overflow count
// ============================================================================

module sqm_intake (
  input  logic        scan_en,

  // fe side
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_open,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_flush,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  input  logic        sample_ready,
  output logic [31:0] overflow_count,
  output logic [31:0] samples_in
);

  localparam int WORD_BITS = 25;

  // ==========================================================================
  // fe side
  // ==========================================================================

  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        port_valid;

  // Port registers
  always_ff @(posedge fe_clk) begin
    port_i <= fe_i;
    port_q <= fe_q;
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fe_valid;
    end
  end

  // Sample or marker select
  logic                 fifo_full;
  logic                 fifo_write;
  logic [WORD_BITS-1:0] fifo_write_data;
  logic [23:0]          pending_drops;
  logic                 sample_write;
  logic                 marker_write;
  logic                 sample_drop;

  assign sample_write = fe_open & port_valid & ~fifo_full;
  assign sample_drop  = fe_open & port_valid & fifo_full;
  assign marker_write = fe_open & ~port_valid & ~fifo_full & (pending_drops != '0);

  assign fifo_write      = sample_write | marker_write;
  assign fifo_write_data = marker_write ? {1'b1, pending_drops} : {1'b0, port_q, port_i};

  // Drops not yet reported
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      pending_drops <= '0;
    end else if (!fe_open || marker_write) begin
      pending_drops <= '0;
    end else if (sample_drop && pending_drops != '1) begin
      pending_drops <= pending_drops + 24'd1;
    end
  end

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  logic                 fifo_empty;
  logic                 fifo_read;
  logic [WORD_BITS-1:0] fifo_read_data;

  // The sample FIFO has no use for its almost-full flag
  // verilator lint_off PINCONNECTEMPTY
  // The write pointer moves on every second fe_clk edge and stays ungated
  sqm_async_fifo #(
    .WIDTH       (WORD_BITS),
    .DEPTH       (16),
    .WRITE_GATED (1'b0),
    .READ_GATED  (1'b1)
  ) u_sample_fifo (
    .scan_en      (scan_en),
    .write_clk    (fe_clk),
    .write_rst_n  (fe_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .full         (fifo_full),
    .almost_full  (),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_enable  (fifo_read),
    .read_flush   (core_flush),
    .read_data    (fifo_read_data),
    .empty        (fifo_empty)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ==========================================================================
  // core side
  // ==========================================================================

  logic head_valid;
  logic head_marker;

  assign head_valid  = ~core_flush & ~fifo_empty;
  assign head_marker = fifo_read_data[WORD_BITS-1];

  // Markers leave at once, samples when the blanker takes them
  assign sample_valid = head_valid & ~head_marker;
  assign sample_i     = fifo_read_data[11:0];
  assign sample_q     = fifo_read_data[23:12];
  assign fifo_read    = head_valid & (head_marker | sample_ready);

  // Status counters
  logic overflow_clk;
  logic samples_clk;

  // A marker is registered before its count is added, because the head word
  // comes straight from the fe-clocked FIFO storage
  logic        marker_valid;
  logic [23:0] marker_count;
  logic        marker_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= head_valid & head_marker;
    end
  end

  // The head word's marker bit comes from fe-clocked storage, so the gate
  // opens on any head word and the marker test stays on the D input.
  sqm_clock_gate u_marker_gate (
    .clk         (core_clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_count <= '0;
    end else if (head_marker) begin
      marker_count <= fifo_read_data[23:0];
    end
  end

  sqm_clock_gate u_overflow_gate (
    .clk         (core_clk),
    .enable      (marker_valid),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  sqm_clock_gate u_samples_gate (
    .clk         (core_clk),
    .enable      (sample_valid & sample_ready),
    .test_enable (scan_en),
    .gated_clk   (samples_clk)
  );

  always_ff @(posedge overflow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= overflow_count + 32'(marker_count);
    end
  end

  always_ff @(posedge samples_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      samples_in <= '0;
    end else begin
      samples_in <= samples_in + 32'd1;
    end
  end

endmodule
