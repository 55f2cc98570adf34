// ============================================================================
// sqm.sv : signal quality monitor top level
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
  // scan_in stays open until the flow stitches the chains
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  localparam int K = (TAPS - 1) / 2;

  // Unused FIFO flags and unused read ports of write-only banks are left open
  // verilator lint_off PINCONNECTEMPTY

  assign scan_out = '0;

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic core_clk_root;
  logic fe_clk_root;
  logic host_clk_root;

  sqm_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clk_root)
  );

  sqm_clock_mux u_fe_clk_mux (
    .func_clk  (fe_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (fe_clk_root)
  );

  sqm_clock_mux u_host_clk_mux (
    .func_clk  (host_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (host_clk_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // Released resets also feed the D inputs of the next synchronizers,
  // which sets the release order between domains.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_sync_n;
  logic fe_rst_sync_n;
  logic host_rst_sync_n;
  logic fe_fifo_rst_n;
  logic host_fifo_rst_n;
  // verilator lint_on SYNCASYNCNET

  sqm_reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .clear_n   (core_rst_n),
    .d         (1'b1),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  // A core reset clears fe and host at once, however short it is, and the
  // D input from the released core reset lets core leave reset first.
  sqm_reset_sync u_fe_rst_sync (
    .clk       (fe_clk_root),
    .clear_n   (fe_rst_n & core_rst_n),
    .d         (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n     (fe_rst_sync_n)
  );

  sqm_reset_sync u_host_rst_sync (
    .clk       (host_clk_root),
    .clear_n   (host_rst_n & core_rst_n),
    .d         (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n     (host_rst_sync_n)
  );

  // FIFO ends on the interface clocks see the core reset only. An interface
  // reset empties its FIFOs by a flush, so no Gray pointer is cleared.
  sqm_reset_sync u_fe_fifo_rst_sync (
    .clk       (fe_clk_root),
    .clear_n   (core_rst_n),
    .d         (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n     (fe_fifo_rst_n)
  );

  sqm_reset_sync u_host_fifo_rst_sync (
    .clk       (host_clk_root),
    .clear_n   (core_rst_n),
    .d         (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n     (host_fifo_rst_n)
  );

  // ==========================================================================
  // Flush handshakes
  // ==========================================================================

  // fe request and acknowledge
  logic fe_flush_request;
  logic fe_flush_ack;
  logic fe_flush_ack_previous;
  logic fe_open;
  logic core_fe_flush;
  logic core_fe_flush_ack;

  // The request is set asynchronously, so a reset pulse of any length is
  // kept until the core has flushed.
  always_ff @(posedge fe_clk_root or negedge fe_rst_sync_n) begin
    if (!fe_rst_sync_n) begin
      fe_flush_request      <= 1'b1;
      fe_flush_ack_previous <= 1'b0;
    end else begin
      fe_flush_ack_previous <= fe_flush_ack;
      if (fe_flush_ack && fe_flush_ack_previous) begin
        fe_flush_request <= 1'b0;
      end
    end
  end

  sqm_sync #(
    .WIDTH (1)
  ) u_fe_flush_ack_sync (
    .clk   (fe_clk_root),
    .rst_n (fe_rst_sync_n),
    .d     (core_fe_flush_ack),
    .q     (fe_flush_ack)
  );

  // The FIFO write side sees the reset state only through this synchronizer,
  // because its pointers are not cleared by the fe reset.
  sqm_sync #(
    .WIDTH (1)
  ) u_fe_open_sync (
    .clk   (fe_clk_root),
    .rst_n (fe_fifo_rst_n),
    .d     (fe_rst_sync_n & ~fe_flush_request & ~fe_flush_ack),
    .q     (fe_open)
  );

  sqm_sync #(
    .WIDTH (1)
  ) u_core_fe_flush_sync (
    .clk   (core_clk_root),
    .rst_n (core_rst_sync_n),
    .d     (fe_flush_request),
    .q     (core_fe_flush)
  );

  always_ff @(posedge core_clk_root or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_fe_flush_ack <= 1'b0;
    end else begin
      core_fe_flush_ack <= core_fe_flush;
    end
  end

  // Host request and acknowledge
  logic host_flush_request;
  logic host_flush_ack;
  logic host_flush_ack_previous;
  logic host_open;
  logic core_host_flush;
  logic core_host_flush_ack;

  always_ff @(posedge host_clk_root or negedge host_rst_sync_n) begin
    if (!host_rst_sync_n) begin
      host_flush_request      <= 1'b1;
      host_flush_ack_previous <= 1'b0;
    end else begin
      host_flush_ack_previous <= host_flush_ack;
      if (host_flush_ack && host_flush_ack_previous) begin
        host_flush_request <= 1'b0;
      end
    end
  end

  sqm_sync #(
    .WIDTH (1)
  ) u_host_flush_ack_sync (
    .clk   (host_clk_root),
    .rst_n (host_rst_sync_n),
    .d     (core_host_flush_ack),
    .q     (host_flush_ack)
  );

  sqm_sync #(
    .WIDTH (1)
  ) u_host_open_sync (
    .clk   (host_clk_root),
    .rst_n (host_fifo_rst_n),
    .d     (host_rst_sync_n & ~host_flush_request & ~host_flush_ack),
    .q     (host_open)
  );

  sqm_sync #(
    .WIDTH (1)
  ) u_core_host_flush_sync (
    .clk   (core_clk_root),
    .rst_n (core_rst_sync_n),
    .d     (host_flush_request),
    .q     (core_host_flush)
  );

  always_ff @(posedge core_clk_root or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_host_flush_ack <= 1'b0;
    end else begin
      core_host_flush_ack <= core_host_flush;
    end
  end

  // Flush timing check
  logic [63:0] core_edge_time;
  logic        core_clear_on_edge;

  // Simulation only. The edge time is kept in a pass action because the
  // synthesis reader drops action blocks and takes no time functions.
  // verilator lint_off BLKSEQ
  always @(posedge core_clk_root) begin
    assert (core_clk_root) core_edge_time = $realtobits($realtime);
  end
  // verilator lint_on BLKSEQ

  always @(core_rst_sync_n or core_fe_flush or core_host_flush) begin
    assert (core_rst_n) core_clear_on_edge = ($realtobits($realtime) == core_edge_time);
      else core_clear_on_edge = 1'b1;
    assert (core_clear_on_edge)
      else $error("core-side clear changed between core_clk edges");
  end

  // ==========================================================================
  // Host to core stream
  // ==========================================================================

  logic        host_in_accepting;
  logic        host_in_word_valid;
  logic [32:0] host_in_word;
  logic        host_in_fifo_almost_full;
  logic        host_in_fifo_empty;
  logic        host_in_fifo_read;
  logic [32:0] host_in_fifo_data;

  // Ready follows almost full rather than full, because a word accepted at
  // the port reaches the FIFO one cycle later. The port copy of ready falls
  // at once on a host reset. The FIFO side keeps its own copy, which falls
  // only through host_open, and words taken on that copy are flushed.
  always_ff @(posedge host_clk_root or negedge host_rst_sync_n) begin
    if (!host_rst_sync_n) begin
      host_in_ready <= 1'b0;
    end else begin
      host_in_ready <= host_open & ~host_in_fifo_almost_full;
    end
  end

  always_ff @(posedge host_clk_root or negedge host_fifo_rst_n) begin
    if (!host_fifo_rst_n) begin
      host_in_accepting  <= 1'b0;
      host_in_word_valid <= 1'b0;
    end else begin
      host_in_accepting  <= host_open & ~host_in_fifo_almost_full;
      host_in_word_valid <= host_in_valid & host_in_accepting;
    end
  end

  // Port register
  logic host_in_word_clk;

  sqm_clock_gate u_host_in_word_gate (
    .clk         (host_clk_root),
    .enable      (host_in_valid & host_in_accepting),
    .test_enable (scan_en),
    .gated_clk   (host_in_word_clk)
  );

  always_ff @(posedge host_in_word_clk or negedge host_fifo_rst_n) begin
    if (!host_fifo_rst_n) begin
      host_in_word <= '0;
    end else begin
      host_in_word <= {host_in_first, host_in_data};
    end
  end

  sqm_async_fifo #(
    .WIDTH       (33),
    .DEPTH       (16),
    .WRITE_GATED (1'b1),
    .READ_GATED  (1'b1)
  ) u_host_in_fifo (
    .scan_en      (scan_en),
    .write_clk    (host_clk_root),
    .write_rst_n  (host_fifo_rst_n),
    .write_enable (host_in_word_valid & host_open),
    .write_data   (host_in_word),
    .full         (),
    .almost_full  (host_in_fifo_almost_full),
    .read_clk     (core_clk_root),
    .read_rst_n   (core_rst_sync_n),
    .read_enable  (host_in_fifo_read),
    .read_flush   (core_host_flush),
    .read_data    (host_in_fifo_data),
    .empty        (host_in_fifo_empty)
  );

  // ==========================================================================
  // Core to host stream
  // ==========================================================================

  logic        host_out_fifo_full;
  logic        host_out_fifo_write;
  logic [33:0] host_out_fifo_wdata;
  logic        host_out_fifo_empty;
  logic [33:0] host_out_fifo_data;
  logic        host_out_flush;
  logic        host_out_load;
  logic        host_out_pending;
  logic        host_out_pending_next;
  logic        host_out_last;

  localparam int HOST_ENDS_BITS = 5;

  // The host side empties the FIFO once the core has stopped writing. The
  // reset net leads the gate so that the asynchronous set of the request
  // cannot open it for a moment.
  assign host_out_flush = host_rst_sync_n & host_flush_request & host_flush_ack;

  sqm_async_fifo #(
    .WIDTH       (34),
    .DEPTH       (16),
    .WRITE_GATED (1'b1),
    .READ_GATED  (1'b1)
  ) u_host_out_fifo (
    .scan_en      (scan_en),
    .write_clk    (core_clk_root),
    .write_rst_n  (core_rst_sync_n),
    .write_enable (host_out_fifo_write),
    .write_data   (host_out_fifo_wdata),
    .full         (host_out_fifo_full),
    .almost_full  (),
    .read_clk     (host_clk_root),
    .read_rst_n   (host_fifo_rst_n),
    .read_enable  (host_out_load),
    .read_flush   (host_out_flush),
    .read_data    (host_out_fifo_data),
    .empty        (host_out_fifo_empty)
  );

  // Output register
  assign host_out_load         = host_open & ~host_out_fifo_empty & (~host_out_pending | host_out_ready);
  assign host_out_pending_next = host_open & (host_out_load | (host_out_pending & ~host_out_ready));

  // host_out_valid is the port copy of host_out_pending, cleared at once by
  // a host reset.
  always_ff @(posedge host_clk_root or negedge host_fifo_rst_n) begin
    if (!host_fifo_rst_n) begin
      host_out_pending <= 1'b0;
    end else begin
      host_out_pending <= host_out_pending_next;
    end
  end

  always_ff @(posedge host_clk_root or negedge host_rst_sync_n) begin
    if (!host_rst_sync_n) begin
      host_out_valid <= 1'b0;
    end else begin
      host_out_valid <= host_out_pending_next;
    end
  end

  logic host_out_data_clk;

  sqm_clock_gate u_host_out_data_gate (
    .clk         (host_clk_root),
    .enable      (host_out_load),
    .test_enable (scan_en),
    .gated_clk   (host_out_data_clk)
  );

  always_ff @(posedge host_out_data_clk or negedge host_fifo_rst_n) begin
    if (!host_fifo_rst_n) begin
      host_out_last  <= 1'b0;
      host_out_first <= 1'b0;
      host_out_data  <= '0;
    end else begin
      host_out_last  <= host_out_fifo_data[33];
      host_out_first <= host_out_fifo_data[32];
      host_out_data  <= host_out_fifo_data[31:0];
    end
  end

  // Packet ends taken at the port, in Gray code for the crossing into
  // core_clk. The count sees the core reset only, so a host reset keeps it,
  // and it moves only on a word that the host takes: host_out_valid falls at
  // once on a host reset, and a flush never moves it. The packet builder
  // releases a DUMP, FLAG or STATUS source by it.
  logic [HOST_ENDS_BITS-1:0] host_ends_bin;
  logic [HOST_ENDS_BITS-1:0] host_ends_bin_next;
  logic [HOST_ENDS_BITS-1:0] host_ends_gray;
  logic [HOST_ENDS_BITS-1:0] core_ends_gray;
  logic [HOST_ENDS_BITS-1:0] core_ends_taken;

  assign host_ends_bin_next = host_ends_bin + HOST_ENDS_BITS'(host_out_valid & host_out_ready & host_out_last);

  always_ff @(posedge host_clk_root or negedge host_fifo_rst_n) begin
    if (!host_fifo_rst_n) begin
      host_ends_bin  <= '0;
      host_ends_gray <= '0;
    end else begin
      host_ends_bin  <= host_ends_bin_next;
      host_ends_gray <= (host_ends_bin_next >> 1) ^ host_ends_bin_next;
    end
  end

  sqm_sync #(
    .WIDTH (HOST_ENDS_BITS)
  ) u_core_ends_sync (
    .clk   (core_clk_root),
    .rst_n (core_rst_sync_n),
    .d     (host_ends_gray),
    .q     (core_ends_gray)
  );

  always_comb begin
    for (int k = 0; k < HOST_ENDS_BITS; k++) begin
      core_ends_taken[k] = ^(core_ends_gray >> k);
    end
  end

  // ==========================================================================
  // Clear sweep
  // ==========================================================================

  logic       sweep_busy;
  logic [7:0] bank_sweep;
  logic [7:0] sweep_addr;

  sqm_clear_sweep u_clear_sweep (
    .clk        (core_clk_root),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .sweep_busy (sweep_busy),
    .bank_sweep (bank_sweep),
    .sweep_addr (sweep_addr)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        malformed;
  logic [31:0] malformed_count;

  logic [11:0] chan_enable;
  logic [59:0] prn;
  logic [7:0]  blank_ratio;
  logic [3:0]  blank_shift;
  logic [3:0]  blank_guard;
  logic [2:0]  notch_alpha;
  logic [3:0]  notch_hold;
  logic        notch_enable;
  logic        notch_measure;
  logic [15:0] notch_thresh;
  logic [15:0] floor_up;
  logic [15:0] floor_down;
  logic [3:0]  metric_shift;
  logic [2:0]  metric_persistence;
  logic [31:0] energy_limit;

  logic [31:0] overflow_count;
  logic [31:0] samples_in;
  logic [31:0] blanked_count;
  logic [31:0] hop_count;
  logic [31:0] max_transform_cycles;
  logic [31:0] notch_energy;
  logic [31:0] notched_bins;
  logic [31:0] lost_dumps;
  logic [31:0] max_correlator_cycles;
  logic [31:0] flags;

  sqm_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk                   (core_clk_root),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .malformed             (malformed),
    .overflow_count        (overflow_count),
    .lost_dumps            (lost_dumps),
    .hop_count             (hop_count),
    .max_transform_cycles  (max_transform_cycles),
    .max_correlator_cycles (max_correlator_cycles),
    .notch_energy          (notch_energy),
    .notched_bins          (notched_bins),
    .flags                 (flags),
    .blanked_count         (blanked_count),
    .samples_in            (samples_in),
    .malformed_count       (malformed_count),
    .chan_enable           (chan_enable),
    .chan_fresh            (),
    .prn                   (prn),
    .blank_ratio           (blank_ratio),
    .blank_shift           (blank_shift),
    .blank_guard           (blank_guard),
    .notch_alpha           (notch_alpha),
    .notch_hold            (notch_hold),
    .notch_enable          (notch_enable),
    .notch_measure         (notch_measure),
    .notch_thresh          (notch_thresh),
    .floor_up              (floor_up),
    .floor_down            (floor_down),
    .metric_shift          (metric_shift),
    .metric_persistence    (metric_persistence),
    .energy_limit          (energy_limit)
  );

  // ==========================================================================
  // Intake and blanker
  // ==========================================================================

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_ready;

  sqm_intake u_intake (
    .scan_en               (scan_en),
    .fe_clk                (fe_clk_root),
    .fe_rst_n              (fe_fifo_rst_n),
    .fe_open               (fe_open),
    .fe_i                  (fe_i),
    .fe_q                  (fe_q),
    .fe_valid              (fe_valid),
    .core_clk              (core_clk_root),
    .core_rst_n            (core_rst_sync_n),
    .core_flush            (core_fe_flush),
    .sample_valid          (sample_valid),
    .sample_i              (sample_i),
    .sample_q              (sample_q),
    .sample_ready          (sample_ready),
    .overflow_count        (overflow_count),
    .samples_in            (samples_in)
  );

  logic        blank_fill_b_men;
  logic        blank_fill_b_wen;
  logic        blank_fill_b_ren;
  logic [7:0]  blank_fill_b_addr;
  logic [31:0] blank_fill_b_din;
  logic [7:0]  fill_wp;
  logic        waiting_ge_128;
  logic        frame_start;
  logic        pass0_active;

  sqm_blanker u_blanker (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_ready   (sample_ready),
    .blank_ratio    (blank_ratio),
    .blank_shift    (blank_shift),
    .blank_guard    (blank_guard),
    .fill_b_men     (blank_fill_b_men),
    .fill_b_wen     (blank_fill_b_wen),
    .fill_b_ren     (blank_fill_b_ren),
    .fill_b_addr    (blank_fill_b_addr),
    .fill_b_din     (blank_fill_b_din),
    .fill_wp        (fill_wp),
    .waiting_ge_128 (waiting_ge_128),
    .frame_start    (frame_start),
    .pass0_active   (pass0_active),
    .sweep_busy     (sweep_busy),
    .blanked_count  (blanked_count)
  );

  // ==========================================================================
  // Transform and notch
  // ==========================================================================

  logic        hop_ready;
  logic        hop_half;

  logic        fill_a_men;
  logic        fill_a_wen;
  logic        fill_a_ren;
  logic [7:0]  fill_a_addr;
  logic [31:0] fill_a_din;
  logic [31:0] fill_a_dout;
  logic        seq_fill_b_men;
  logic        seq_fill_b_wen;
  logic        seq_fill_b_ren;
  logic [7:0]  seq_fill_b_addr;
  logic [31:0] seq_fill_b_din;
  logic [31:0] fill_b_dout;

  logic        work0_a_men;
  logic        work0_a_wen;
  logic        work0_a_ren;
  logic [7:0]  work0_a_addr;
  logic [31:0] work0_a_din;
  logic [31:0] work0_a_dout;
  logic        work0_b_men;
  logic        work0_b_wen;
  logic        work0_b_ren;
  logic [7:0]  work0_b_addr;
  logic [31:0] work0_b_din;
  logic [31:0] work0_b_dout;

  logic        work1_a_men;
  logic        work1_a_wen;
  logic        work1_a_ren;
  logic [7:0]  work1_a_addr;
  logic [31:0] work1_a_din;
  logic [31:0] work1_a_dout;
  logic        work1_b_men;
  logic        work1_b_wen;
  logic        work1_b_ren;
  logic [7:0]  work1_b_addr;
  logic [31:0] work1_b_din;
  logic [31:0] work1_b_dout;

  logic        bin_power_a_men;
  logic        bin_power_a_wen;
  logic        bin_power_a_ren;
  logic [7:0]  bin_power_a_addr;
  logic [31:0] bin_power_a_din;
  logic [31:0] bin_power_a_dout;
  logic        bin_power_b_men;
  logic        bin_power_b_wen;
  logic        bin_power_b_ren;
  logic [7:0]  bin_power_b_addr;
  logic [31:0] bin_power_b_din;

  logic        output_b_men;
  logic        output_b_wen;
  logic        output_b_ren;
  logic [7:0]  output_b_addr;
  logic [31:0] output_b_din;

  sqm_fft_sequencer u_fft_sequencer (
    .clk                  (core_clk_root),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .sweep_busy           (sweep_busy),
    .waiting_ge_128       (waiting_ge_128),
    .fill_wp              (fill_wp),
    .frame_start          (frame_start),
    .pass0_active         (pass0_active),
    .hop_ready            (hop_ready),
    .hop_half             (hop_half),
    .notch_alpha          (notch_alpha),
    .notch_hold           (notch_hold),
    .notch_enable         (notch_enable),
    .notch_measure        (notch_measure),
    .notch_thresh         (notch_thresh),
    .floor_up             (floor_up),
    .floor_down           (floor_down),
    .hop_count            (hop_count),
    .max_transform_cycles (max_transform_cycles),
    .notch_energy         (notch_energy),
    .notched_bins         (notched_bins),
    .fill_a_men           (fill_a_men),
    .fill_a_wen           (fill_a_wen),
    .fill_a_ren           (fill_a_ren),
    .fill_a_addr          (fill_a_addr),
    .fill_a_din           (fill_a_din),
    .fill_a_dout          (fill_a_dout),
    .fill_b_men           (seq_fill_b_men),
    .fill_b_wen           (seq_fill_b_wen),
    .fill_b_ren           (seq_fill_b_ren),
    .fill_b_addr          (seq_fill_b_addr),
    .fill_b_din           (seq_fill_b_din),
    .fill_b_dout          (fill_b_dout),
    .work0_a_men          (work0_a_men),
    .work0_a_wen          (work0_a_wen),
    .work0_a_ren          (work0_a_ren),
    .work0_a_addr         (work0_a_addr),
    .work0_a_din          (work0_a_din),
    .work0_a_dout         (work0_a_dout),
    .work0_b_men          (work0_b_men),
    .work0_b_wen          (work0_b_wen),
    .work0_b_ren          (work0_b_ren),
    .work0_b_addr         (work0_b_addr),
    .work0_b_din          (work0_b_din),
    .work0_b_dout         (work0_b_dout),
    .work1_a_men          (work1_a_men),
    .work1_a_wen          (work1_a_wen),
    .work1_a_ren          (work1_a_ren),
    .work1_a_addr         (work1_a_addr),
    .work1_a_din          (work1_a_din),
    .work1_a_dout         (work1_a_dout),
    .work1_b_men          (work1_b_men),
    .work1_b_wen          (work1_b_wen),
    .work1_b_ren          (work1_b_ren),
    .work1_b_addr         (work1_b_addr),
    .work1_b_din          (work1_b_din),
    .work1_b_dout         (work1_b_dout),
    .bin_power_a_men      (bin_power_a_men),
    .bin_power_a_wen      (bin_power_a_wen),
    .bin_power_a_ren      (bin_power_a_ren),
    .bin_power_a_addr     (bin_power_a_addr),
    .bin_power_a_din      (bin_power_a_din),
    .bin_power_a_dout     (bin_power_a_dout),
    .bin_power_b_men      (bin_power_b_men),
    .bin_power_b_wen      (bin_power_b_wen),
    .bin_power_b_ren      (bin_power_b_ren),
    .bin_power_b_addr     (bin_power_b_addr),
    .bin_power_b_din      (bin_power_b_din),
    .output_b_men         (output_b_men),
    .output_b_wen         (output_b_wen),
    .output_b_ren         (output_b_ren),
    .output_b_addr        (output_b_addr),
    .output_b_din         (output_b_din)
  );

  // ==========================================================================
  // Correlator
  // ==========================================================================

  logic        output_a_men;
  logic        output_a_wen;
  logic        output_a_ren;
  logic [7:0]  output_a_addr;
  logic [31:0] output_a_din;
  logic [31:0] output_a_dout;

  logic        context_men;
  logic        context_wen;
  logic        context_ren;
  logic [7:0]  context_addr;
  logic [63:0] context_din;
  logic [63:0] context_dout;

  logic        context_host_req;
  logic        context_host_write;
  logic [7:0]  context_host_addr;
  logic [63:0] context_host_wdata;
  logic        context_host_grant;
  logic        context_host_rdata_valid;
  logic [63:0] context_host_rdata;

  logic                dump_valid;
  logic [3:0]          dump_channel;
  logic [4:0]          dump_prn;
  logic [31:0]         dump_energy;
  logic [TAPS*64-1:0]  dump_data;
  logic                tx_done;
  logic                metric_done;

  sqm_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk                   (core_clk_root),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .hop_ready             (hop_ready),
    .hop_half              (hop_half),
    .notch_energy          (notch_energy),
    .chan_enable           (chan_enable),
    .prn                   (prn),
    .output_a_men          (output_a_men),
    .output_a_wen          (output_a_wen),
    .output_a_ren          (output_a_ren),
    .output_a_addr         (output_a_addr),
    .output_a_din          (output_a_din),
    .output_a_dout         (output_a_dout),
    .context_men           (context_men),
    .context_wen           (context_wen),
    .context_ren           (context_ren),
    .context_addr          (context_addr),
    .context_din           (context_din),
    .context_dout          (context_dout),
    .host_req              (context_host_req),
    .host_write            (context_host_write),
    .host_addr             (context_host_addr),
    .host_wdata            (context_host_wdata),
    .host_grant            (context_host_grant),
    .host_rdata_valid      (context_host_rdata_valid),
    .host_rdata            (context_host_rdata),
    .dump_valid            (dump_valid),
    .dump_channel          (dump_channel),
    .dump_prn              (dump_prn),
    .dump_energy           (dump_energy),
    .dump_data             (dump_data),
    .tx_done               (tx_done),
    .metric_done           (metric_done),
    .lost_dumps            (lost_dumps),
    .max_correlator_cycles (max_correlator_cycles)
  );

  // ==========================================================================
  // Metric unit
  // ==========================================================================

  logic        threshold_men;
  logic        threshold_wen;
  logic        threshold_ren;
  logic [7:0]  threshold_addr;
  logic [31:0] threshold_din;
  logic [31:0] threshold_dout;

  logic        metric_store_men;
  logic        metric_store_wen;
  logic        metric_store_ren;
  logic [7:0]  metric_store_addr;
  logic [63:0] metric_store_din;
  logic [63:0] metric_store_dout;

  logic        threshold_host_req;
  logic        threshold_host_write;
  logic [7:0]  threshold_host_addr;
  logic [31:0] threshold_host_wdata;
  logic        threshold_host_grant;
  logic        threshold_host_rdata_valid;
  logic [31:0] threshold_host_rdata;

  logic        metric_host_req;
  logic [7:0]  metric_host_addr;
  logic        metric_host_grant;
  logic        metric_host_rdata_valid;
  logic [63:0] metric_host_rdata;

  logic                   flag_valid;
  logic [4:0]             flag_prn;
  logic [(K+1)*32-1:0]    flag_words;
  logic                   flag_taken;

  sqm_metric #(
    .TAPS (TAPS)
  ) u_metric (
    .clk                        (core_clk_root),
    .rst_n                      (core_rst_sync_n),
    .scan_en                    (scan_en),
    .dump_valid                 (dump_valid),
    .dump_prn                   (dump_prn),
    .dump_energy                (dump_energy),
    .dump_data                  (dump_data),
    .metric_done                (metric_done),
    .metric_shift               (metric_shift),
    .metric_persistence         (metric_persistence),
    .energy_limit               (energy_limit),
    .threshold_a_men            (threshold_men),
    .threshold_a_wen            (threshold_wen),
    .threshold_a_ren            (threshold_ren),
    .threshold_a_addr           (threshold_addr),
    .threshold_a_din            (threshold_din),
    .threshold_a_dout           (threshold_dout),
    .metric_store_a_men         (metric_store_men),
    .metric_store_a_wen         (metric_store_wen),
    .metric_store_a_ren         (metric_store_ren),
    .metric_store_a_addr        (metric_store_addr),
    .metric_store_a_din         (metric_store_din),
    .metric_store_a_dout        (metric_store_dout),
    .threshold_host_req         (threshold_host_req),
    .threshold_host_write       (threshold_host_write),
    .threshold_host_addr        (threshold_host_addr),
    .threshold_host_wdata       (threshold_host_wdata),
    .threshold_host_grant       (threshold_host_grant),
    .threshold_host_rdata_valid (threshold_host_rdata_valid),
    .threshold_host_rdata       (threshold_host_rdata),
    .metric_host_req            (metric_host_req),
    .metric_host_addr           (metric_host_addr),
    .metric_host_grant          (metric_host_grant),
    .metric_host_rdata_valid    (metric_host_rdata_valid),
    .metric_host_rdata          (metric_host_rdata),
    .flag_valid                 (flag_valid),
    .flag_prn                   (flag_prn),
    .flag_words                 (flag_words),
    .flag_taken                 (flag_taken),
    .flags                      (flags)
  );

  // ==========================================================================
  // Packet parser and builder
  // ==========================================================================

  logic        resp_valid;
  logic        resp_last;
  logic [31:0] resp_data;
  logic        resp_ready;

  sqm_host_rx u_host_rx (
    .clk                   (core_clk_root),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .flush                 (core_host_flush),
    .sweep_busy            (sweep_busy),
    .fifo_empty            (host_in_fifo_empty),
    .fifo_rdata            (host_in_fifo_data),
    .fifo_read             (host_in_fifo_read),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .malformed             (malformed),
    .context_req           (context_host_req),
    .context_write         (context_host_write),
    .context_addr          (context_host_addr),
    .context_wdata         (context_host_wdata),
    .context_grant         (context_host_grant),
    .context_rdata_valid   (context_host_rdata_valid),
    .context_rdata         (context_host_rdata),
    .threshold_req         (threshold_host_req),
    .threshold_write       (threshold_host_write),
    .threshold_addr        (threshold_host_addr),
    .threshold_wdata       (threshold_host_wdata),
    .threshold_grant       (threshold_host_grant),
    .threshold_rdata_valid (threshold_host_rdata_valid),
    .threshold_rdata       (threshold_host_rdata),
    .metric_req            (metric_host_req),
    .metric_addr           (metric_host_addr),
    .metric_grant          (metric_host_grant),
    .metric_rdata_valid    (metric_host_rdata_valid),
    .metric_rdata          (metric_host_rdata),
    .resp_valid            (resp_valid),
    .resp_last             (resp_last),
    .resp_data             (resp_data),
    .resp_ready            (resp_ready)
  );

  sqm_host_tx #(
    .TAPS      (TAPS),
    .ENDS_BITS (HOST_ENDS_BITS)
  ) u_host_tx (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .flush           (core_host_flush),
    .fifo_full       (host_out_fifo_full),
    .fifo_wdata      (host_out_fifo_wdata),
    .fifo_write      (host_out_fifo_write),
    .ends_taken      (core_ends_taken),
    .resp_valid      (resp_valid),
    .resp_last       (resp_last),
    .resp_data       (resp_data),
    .resp_ready      (resp_ready),
    .dump_valid      (dump_valid),
    .dump_channel    (dump_channel),
    .dump_prn        (dump_prn),
    .dump_data       (dump_data),
    .tx_done         (tx_done),
    .flag_valid      (flag_valid),
    .flag_prn        (flag_prn),
    .flag_words      (flag_words),
    .flag_taken      (flag_taken),
    .frame_start     (frame_start),
    .overflow_count  (overflow_count),
    .lost_dumps      (lost_dumps),
    .malformed_count (malformed_count)
  );

  // ==========================================================================
  // SRAM port selection
  // ==========================================================================

  // The clear sweep owns port A of every bank, and the only port of each
  // single-port bank, until it ends.
  logic        fill_a_men_sel;
  logic        fill_a_wen_sel;
  logic        fill_a_ren_sel;
  logic [7:0]  fill_a_addr_sel;
  logic [31:0] fill_a_din_sel;
  logic        work0_a_men_sel;
  logic        work0_a_wen_sel;
  logic        work0_a_ren_sel;
  logic [7:0]  work0_a_addr_sel;
  logic [31:0] work0_a_din_sel;
  logic        work1_a_men_sel;
  logic        work1_a_wen_sel;
  logic        work1_a_ren_sel;
  logic [7:0]  work1_a_addr_sel;
  logic [31:0] work1_a_din_sel;
  logic        output_a_men_sel;
  logic        output_a_wen_sel;
  logic        output_a_ren_sel;
  logic [7:0]  output_a_addr_sel;
  logic [31:0] output_a_din_sel;
  logic        bin_power_a_men_sel;
  logic        bin_power_a_wen_sel;
  logic        bin_power_a_ren_sel;
  logic [7:0]  bin_power_a_addr_sel;
  logic [31:0] bin_power_a_din_sel;
  logic        context_men_sel;
  logic        context_wen_sel;
  logic        context_ren_sel;
  logic [7:0]  context_addr_sel;
  logic [63:0] context_din_sel;
  logic        metric_store_men_sel;
  logic        metric_store_wen_sel;
  logic        metric_store_ren_sel;
  logic [7:0]  metric_store_addr_sel;
  logic [63:0] metric_store_din_sel;
  logic        threshold_men_sel;
  logic        threshold_wen_sel;
  logic        threshold_ren_sel;
  logic [7:0]  threshold_addr_sel;
  logic [31:0] threshold_din_sel;

  // Sweep muxes
  assign fill_a_men_sel        = bank_sweep[0] | fill_a_men;
  assign fill_a_wen_sel        = bank_sweep[0] | fill_a_wen;
  assign fill_a_ren_sel        = ~bank_sweep[0] & fill_a_ren;
  assign fill_a_addr_sel       = bank_sweep[0] ? sweep_addr : fill_a_addr;
  assign fill_a_din_sel        = bank_sweep[0] ? '0 : fill_a_din;

  assign work0_a_men_sel       = bank_sweep[1] | work0_a_men;
  assign work0_a_wen_sel       = bank_sweep[1] | work0_a_wen;
  assign work0_a_ren_sel       = ~bank_sweep[1] & work0_a_ren;
  assign work0_a_addr_sel      = bank_sweep[1] ? sweep_addr : work0_a_addr;
  assign work0_a_din_sel       = bank_sweep[1] ? '0 : work0_a_din;

  assign work1_a_men_sel       = bank_sweep[2] | work1_a_men;
  assign work1_a_wen_sel       = bank_sweep[2] | work1_a_wen;
  assign work1_a_ren_sel       = ~bank_sweep[2] & work1_a_ren;
  assign work1_a_addr_sel      = bank_sweep[2] ? sweep_addr : work1_a_addr;
  assign work1_a_din_sel       = bank_sweep[2] ? '0 : work1_a_din;

  assign output_a_men_sel      = bank_sweep[3] | output_a_men;
  assign output_a_wen_sel      = bank_sweep[3] | output_a_wen;
  assign output_a_ren_sel      = ~bank_sweep[3] & output_a_ren;
  assign output_a_addr_sel     = bank_sweep[3] ? sweep_addr : output_a_addr;
  assign output_a_din_sel      = bank_sweep[3] ? '0 : output_a_din;

  assign bin_power_a_men_sel   = bank_sweep[4] | bin_power_a_men;
  assign bin_power_a_wen_sel   = bank_sweep[4] | bin_power_a_wen;
  assign bin_power_a_ren_sel   = ~bank_sweep[4] & bin_power_a_ren;
  assign bin_power_a_addr_sel  = bank_sweep[4] ? sweep_addr : bin_power_a_addr;
  assign bin_power_a_din_sel   = bank_sweep[4] ? '0 : bin_power_a_din;

  assign context_men_sel       = bank_sweep[5] | context_men;
  assign context_wen_sel       = bank_sweep[5] | context_wen;
  assign context_ren_sel       = ~bank_sweep[5] & context_ren;
  assign context_addr_sel      = bank_sweep[5] ? sweep_addr : context_addr;
  assign context_din_sel       = bank_sweep[5] ? '0 : context_din;

  assign metric_store_men_sel  = bank_sweep[6] | metric_store_men;
  assign metric_store_wen_sel  = bank_sweep[6] | metric_store_wen;
  assign metric_store_ren_sel  = ~bank_sweep[6] & metric_store_ren;
  assign metric_store_addr_sel = bank_sweep[6] ? sweep_addr : metric_store_addr;
  assign metric_store_din_sel  = bank_sweep[6] ? '0 : metric_store_din;

  assign threshold_men_sel     = bank_sweep[7] | threshold_men;
  assign threshold_wen_sel     = bank_sweep[7] | threshold_wen;
  assign threshold_ren_sel     = ~bank_sweep[7] & threshold_ren;
  assign threshold_addr_sel    = bank_sweep[7] ? sweep_addr : threshold_addr;
  assign threshold_din_sel     = bank_sweep[7] ? '0 : threshold_din;

  // Fill bank port B
  logic        fill_b_men_sel;
  logic        fill_b_wen_sel;
  logic        fill_b_ren_sel;
  logic [7:0]  fill_b_addr_sel;
  logic [31:0] fill_b_din_sel;

  // Pass 0 takes port B whenever it asks for it. The blanker holds its
  // writes for the whole of pass 0, so no write is lost here.
  assign fill_b_men_sel  = seq_fill_b_men | blank_fill_b_men;
  assign fill_b_wen_sel  = seq_fill_b_men ? seq_fill_b_wen  : blank_fill_b_wen;
  assign fill_b_ren_sel  = seq_fill_b_men ? seq_fill_b_ren  : blank_fill_b_ren;
  assign fill_b_addr_sel = seq_fill_b_men ? seq_fill_b_addr : blank_fill_b_addr;
  assign fill_b_din_sel  = seq_fill_b_men ? seq_fill_b_din  : blank_fill_b_din;

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // A port read in under half of the cycles captures DOUT behind a gate
  sqm_sram_2p_256x32 #(
    .A_GATED (1'b1),
    .B_GATED (1'b1)
  ) u_fill (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .a_men     (fill_a_men_sel),
    .a_wen     (fill_a_wen_sel),
    .a_ren     (fill_a_ren_sel),
    .a_addr    (fill_a_addr_sel),
    .a_din     (fill_a_din_sel),
    .a_dout    (fill_a_dout),
    .b_men     (fill_b_men_sel),
    .b_wen     (fill_b_wen_sel),
    .b_ren     (fill_b_ren_sel),
    .b_addr    (fill_b_addr_sel),
    .b_din     (fill_b_din_sel),
    .b_dout    (fill_b_dout)
  );

  sqm_sram_2p_256x32 #(
    .A_GATED (1'b0),
    .B_GATED (1'b1)
  ) u_work0 (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .a_men     (work0_a_men_sel),
    .a_wen     (work0_a_wen_sel),
    .a_ren     (work0_a_ren_sel),
    .a_addr    (work0_a_addr_sel),
    .a_din     (work0_a_din_sel),
    .a_dout    (work0_a_dout),
    .b_men     (work0_b_men),
    .b_wen     (work0_b_wen),
    .b_ren     (work0_b_ren),
    .b_addr    (work0_b_addr),
    .b_din     (work0_b_din),
    .b_dout    (work0_b_dout)
  );

  sqm_sram_2p_256x32 #(
    .A_GATED (1'b0),
    .B_GATED (1'b1)
  ) u_work1 (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .a_men     (work1_a_men_sel),
    .a_wen     (work1_a_wen_sel),
    .a_ren     (work1_a_ren_sel),
    .a_addr    (work1_a_addr_sel),
    .a_din     (work1_a_din_sel),
    .a_dout    (work1_a_dout),
    .b_men     (work1_b_men),
    .b_wen     (work1_b_wen),
    .b_ren     (work1_b_ren),
    .b_addr    (work1_b_addr),
    .b_din     (work1_b_din),
    .b_dout    (work1_b_dout)
  );

  sqm_sram_2p_256x32 #(
    .A_GATED (1'b0),
    .B_GATED (1'b0)
  ) u_output (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .a_men     (output_a_men_sel),
    .a_wen     (output_a_wen_sel),
    .a_ren     (output_a_ren_sel),
    .a_addr    (output_a_addr_sel),
    .a_din     (output_a_din_sel),
    .a_dout    (output_a_dout),
    .b_men     (output_b_men),
    .b_wen     (output_b_wen),
    .b_ren     (output_b_ren),
    .b_addr    (output_b_addr),
    .b_din     (output_b_din),
    .b_dout    ()
  );

  sqm_sram_2p_256x32 #(
    .A_GATED (1'b1),
    .B_GATED (1'b0)
  ) u_bin_power (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .a_men     (bin_power_a_men_sel),
    .a_wen     (bin_power_a_wen_sel),
    .a_ren     (bin_power_a_ren_sel),
    .a_addr    (bin_power_a_addr_sel),
    .a_din     (bin_power_a_din_sel),
    .a_dout    (bin_power_a_dout),
    .b_men     (bin_power_b_men),
    .b_wen     (bin_power_b_wen),
    .b_ren     (bin_power_b_ren),
    .b_addr    (bin_power_b_addr),
    .b_din     (bin_power_b_din),
    .b_dout    ()
  );

  sqm_sram_1p_256x64 #(
    .GATED (1'b1)
  ) u_context (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (context_men_sel),
    .wen       (context_wen_sel),
    .ren       (context_ren_sel),
    .addr      (context_addr_sel),
    .din       (context_din_sel),
    .dout      (context_dout)
  );

  sqm_sram_1p_256x64 #(
    .GATED (1'b1)
  ) u_metric_store (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (metric_store_men_sel),
    .wen       (metric_store_wen_sel),
    .ren       (metric_store_ren_sel),
    .addr      (metric_store_addr_sel),
    .din       (metric_store_din_sel),
    .dout      (metric_store_dout)
  );

  sqm_sram_1p_256x32 #(
    .GATED (1'b1)
  ) u_threshold (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (threshold_men_sel),
    .wen       (threshold_wen_sel),
    .ren       (threshold_ren_sel),
    .addr      (threshold_addr_sel),
    .din       (threshold_din_sel),
    .dout      (threshold_dout)
  );

endmodule
