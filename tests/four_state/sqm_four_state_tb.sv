// ============================================================================
// sqm_four_state_tb.sv : unknown values at the ports after reset
// ============================================================================

`timescale 1ns/1ps

module sqm_four_state_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD  = 7.142;
  localparam real HOST_PERIOD  = 10.0;
  localparam real FE_PERIOD    = 61.09;
  localparam real SCAN_PERIOD  = 40.0;

  localparam real RESET_START  = 1.0;
  localparam real RESET_END    = 503.0;
  localparam int  SWEEP_CYCLES = 256;
  localparam int  MARGIN       = 64;
  localparam int  RUN_CYCLES   = 6000;
  localparam real WATCHDOG     = 100000.0;

  localparam logic [31:0] READ_ID_HEADER   = 32'h0201_0000;
  localparam logic [31:0] READ_DATA_HEADER = 32'h8101_0000;
`ifndef SQM_ID_VALUE
`define SQM_ID_VALUE 32'h5351_4D01
`endif
  localparam logic [31:0] ID_VALUE         = `SQM_ID_VALUE;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        fe_clk   = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;

  logic        core_rst_n;
  logic        fe_rst_n;
  logic        host_rst_n;

  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  logic [7:0]  scan_out;

  logic [11:0] fe_i     = 12'd0;
  logic [11:0] fe_q     = 12'd0;
  logic        fe_valid = 1'b0;

  logic [31:0] host_in_data   = 32'd0;
  logic        host_in_first  = 1'b0;
  logic        host_in_valid  = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_first;
  logic        host_out_valid;
  logic        host_out_ready = 1'b1;

  sqm #(
    .TAPS (5)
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
  // Clocks and resets
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  always #(FE_PERIOD / 2.0)   fe_clk   = ~fe_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // The pins go from unknown to low, so every asynchronous clear sees an edge.
  // The release falls between host_clk edges, which sit on multiples of 5 ns.
  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    host_rst_n = 1'b0;

    #(RESET_END - RESET_START);
    core_rst_n = 1'b1;
    fe_rst_n   = 1'b1;
    host_rst_n = 1'b1;
  end

  logic released = 1'b0;

  initial begin
    #(RESET_END);
    released = 1'b1;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // A sample on every second fe_clk edge, as the front end delivers them
  int sample_index = 0;

  always @(posedge fe_clk) begin
    if (released && !fe_valid) begin
      fe_valid     <= 1'b1;
      fe_i         <= 12'(sample_index * 37);
      fe_q         <= 12'(-sample_index * 11);
      sample_index <= sample_index + 1;
    end else begin
      fe_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  int host_in_ready_unknown  = 0;
  int host_out_valid_unknown = 0;
  int host_out_data_unknown  = 0;
  int host_out_first_unknown = 0;
  int scan_out_unknown       = 0;
  int host_edges             = 0;
  int scan_edges             = 0;

  real host_in_ready_first  = 0.0;
  real host_out_valid_first = 0.0;
  real host_out_data_first  = 0.0;
  real host_out_first_first = 0.0;
  real scan_out_first       = 0.0;

  logic checking = 1'b0;

  always @(posedge host_clk or negedge host_clk) begin
    if (checking) begin
      host_edges++;

      if ($isunknown(host_in_ready)) begin
        if (host_in_ready_unknown == 0) host_in_ready_first = $realtime;
        host_in_ready_unknown++;
      end

      if ($isunknown(host_out_valid)) begin
        if (host_out_valid_unknown == 0) host_out_valid_first = $realtime;
        host_out_valid_unknown++;
      end

      if (host_out_valid !== 1'b0 && $isunknown(host_out_first)) begin
        if (host_out_first_unknown == 0) host_out_first_first = $realtime;
        host_out_first_unknown++;
      end

      if (host_out_valid !== 1'b0 && $isunknown(host_out_data)) begin
        if (host_out_data_unknown == 0) host_out_data_first = $realtime;
        host_out_data_unknown++;
      end
    end
  end

  always @(posedge scan_clk or negedge scan_clk) begin
    if (checking) begin
      scan_edges++;

      if ($isunknown(scan_out)) begin
        if (scan_out_unknown == 0) scan_out_first = $realtime;
        scan_out_unknown++;
      end
    end
  end

  // ==========================================================================
  // Read of the ID register
  // ==========================================================================

  logic request_taken = 1'b0;
  real  request_time  = 0.0;

  initial begin
    wait (released);

    do @(posedge host_clk); while (host_in_ready !== 1'b1);
    host_in_data  <= READ_ID_HEADER;
    host_in_first <= 1'b1;
    host_in_valid <= 1'b1;

    do @(posedge host_clk); while (host_in_ready !== 1'b1);
    host_in_data  <= 32'd0;
    host_in_first <= 1'b0;
    host_in_valid <= 1'b0;
    request_taken = 1'b1;
    request_time  = $realtime;
  end

  // ==========================================================================
  // Output packets
  // ==========================================================================

  // Packets are split by the length field of each header. Any packet other
  // than READ_DATA is counted and otherwise only held to the X checks.
  logic [31:0] response_header  = 32'hx;
  logic [31:0] response_payload = 32'hx;
  logic        response_seen    = 1'b0;
  int          words_left       = 0;
  logic        in_read_data     = 1'b0;
  int          other_packets    = 0;
  int          output_words     = 0;

  always @(posedge host_clk) begin
    if (released && host_out_valid === 1'b1 && host_out_ready) begin
      output_words++;

      if (words_left == 0) begin
        words_left   = $isunknown(host_out_data[23:16]) ? 0 : int'(host_out_data[23:16]);
        in_read_data = (host_out_data[31:24] === 8'h81) && !response_seen;
        if (in_read_data) begin
          response_header = host_out_data;
        end else begin
          other_packets++;
        end
      end else begin
        words_left--;
        if (in_read_data) begin
          response_payload = host_out_data;
          response_seen    = 1'b1;
          in_read_data     = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  task automatic report_unknown(input string name, input int count, input real first, input int edges);
    if (count == 0) begin
      $display("PASS  %-36s %0d edges", name, edges);
    end else begin
      $display("FAIL  %-36s unknown on %0d of %0d edges, first at %0.3f ns", name, count, edges, first);
    end
  endtask

  int failures = 0;

  initial begin
    wait (released);
    @(posedge host_clk);
    checking = 1'b1;

    repeat (SWEEP_CYCLES + MARGIN + RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    report_unknown("host_in_ready known", host_in_ready_unknown, host_in_ready_first, host_edges);
    report_unknown("host_out_valid known", host_out_valid_unknown, host_out_valid_first, host_edges);
    report_unknown("host_out_data known while valid", host_out_data_unknown, host_out_data_first, host_edges);
    report_unknown("host_out_first known while valid", host_out_first_unknown, host_out_first_first, host_edges);
    report_unknown("scan_out known", scan_out_unknown, scan_out_first, scan_edges);
    failures = host_in_ready_unknown + host_out_valid_unknown + host_out_data_unknown + host_out_first_unknown + scan_out_unknown;

    if (request_taken) begin
      $display("PASS  %-36s taken at %0.3f ns", "READ of ID accepted", request_time);
    end else begin
      $display("FAIL  %-36s host_in_ready never took the header", "READ of ID accepted");
      failures++;
    end

    if (response_header === READ_DATA_HEADER) begin
      $display("PASS  %-36s %08h", "READ_DATA header", response_header);
    end else begin
      $display("FAIL  %-36s got %08h, expected %08h", "READ_DATA header", response_header, READ_DATA_HEADER);
      failures++;
    end

    if (response_payload === ID_VALUE) begin
      $display("PASS  %-36s %08h", "READ_DATA payload", response_payload);
    end else begin
      $display("FAIL  %-36s got %08h, expected %08h", "READ_DATA payload", response_payload, ID_VALUE);
      failures++;
    end

    $display("NOTE  %0d output words, %0d other packets, %0d samples offered", output_words, other_packets, sample_index);
    $display("DONE  %0.3f ns, %0d failed checks", $realtime, failures);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(WATCHDOG);
    $display("FAIL  %-36s no result by %0.3f ns", "watchdog", $realtime);
    $finish;
  end

endmodule
