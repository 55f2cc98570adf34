// ============================================================================
// sqm_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module sqm_async_fifo #(
  parameter int WIDTH       = 32,
  parameter int DEPTH       = 16,
  parameter bit WRITE_GATED = 1'b0,
  parameter bit READ_GATED  = 1'b0
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             almost_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  input  logic             read_flush,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The array carries no reset, because a word is read only after its write
  // pointer has crossed.
  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_gray;

  logic write_accept;
  logic read_accept;

  assign write_accept = write_enable & ~full;
  assign read_accept  = read_enable & ~empty;

  // One clock gate a word
  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic word_clk;
    logic [WIDTH-1:0] word;

    sqm_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_bin[ADDR_BITS-1:0] == ADDR_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[k] = word;
  end

  assign read_data = storage[read_bin[ADDR_BITS-1:0]];

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0] write_bin_next;
  logic [PTR_BITS-1:0] write_gray_next;
  logic                full_next;
  logic [PTR_BITS-1:0] read_bin_sync;
  logic [PTR_BITS-1:0] level_next;

  sqm_sync #(
    .WIDTH (PTR_BITS)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_bin_next  = write_bin + PTR_BITS'(write_accept);
  assign write_gray_next = (write_bin_next >> 1) ^ write_bin_next;

  // Full when the pointers differ only in their two top Gray bits
  assign full_next = (write_gray_next == {~read_gray_sync[PTR_BITS-1 -: 2], read_gray_sync[PTR_BITS-3:0]});

  // Read pointer back to binary
  always_comb begin
    for (int k = 0; k < PTR_BITS; k++) begin
      read_bin_sync[k] = ^(read_gray_sync >> k);
    end
  end

  // Almost full leaves room for a writer that registers its input first
  assign level_next = write_bin_next - read_bin_sync;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      full        <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      full        <= full_next;
      almost_full <= (level_next >= PTR_BITS'(DEPTH - 2));
    end
  end

  // Write pointer
  logic write_pointer_clk;

  if (WRITE_GATED) begin : g_write_gate
    sqm_clock_gate u_write_pointer_gate (
      .clk         (write_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_pointer_clk)
    );
  end else begin : g_write_clock
    assign write_pointer_clk = write_clk;
  end

  always_ff @(posedge write_pointer_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [PTR_BITS-1:0] write_gray_sync;
  logic [PTR_BITS-1:0] write_bin_sync;
  logic [PTR_BITS-1:0] read_bin_next;
  logic [PTR_BITS-1:0] read_gray_next;
  logic                empty_next;

  sqm_sync #(
    .WIDTH (PTR_BITS)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Write pointer back to binary
  always_comb begin
    for (int k = 0; k < PTR_BITS; k++) begin
      write_bin_sync[k] = ^(write_gray_sync >> k);
    end
  end

  assign read_bin_next  = read_bin + PTR_BITS'(read_accept);
  assign read_gray_next = (read_bin_next >> 1) ^ read_bin_next;
  assign empty_next     = (read_gray_next == write_gray_sync);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      empty <= 1'b1;
    end else if (read_flush) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_next;
    end
  end

  // Read pointer
  logic read_pointer_clk;

  if (READ_GATED) begin : g_read_gate
    sqm_clock_gate u_read_pointer_gate (
      .clk         (read_clk),
      .enable      (~empty | read_flush),
      .test_enable (scan_en),
      .gated_clk   (read_pointer_clk)
    );
  end else begin : g_read_clock
    assign read_pointer_clk = read_clk;
  end

  // A flush moves the read pointer onto the synchronized write pointer,
  // which can change several Gray bits at once. It is used only while the
  // write side is stopped, and the write side's full flag has settled again
  // before that side restarts.
  always_ff @(posedge read_pointer_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_flush) begin
      read_bin  <= write_bin_sync;
      read_gray <= write_gray_sync;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_gray_next;
    end
  end

endmodule
