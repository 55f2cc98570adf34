// ============================================================================
// sqm_host_tx.sv : packet builder and arbiter on the core side
// ============================================================================

module sqm_host_tx #(
  parameter int TAPS = 7
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,

  // Core-to-host FIFO write side, bit 32 marks a header
  input  logic                     fifo_full,
  output logic [32:0]              fifo_wdata,
  output logic                     fifo_write,

  // Read response from the packet parser
  input  logic                     resp_valid,
  input  logic                     resp_last,
  input  logic [31:0]              resp_data,
  output logic                     resp_ready,

  // Dump buffer
  input  logic                     dump_valid,
  input  logic [3:0]               dump_channel,
  input  logic [4:0]               dump_prn,
  input  logic [TAPS*64-1:0]       dump_data,
  output logic                     tx_done,

  // Flag packet
  input  logic                     flag_valid,
  input  logic [4:0]               flag_prn,
  input  logic [(TAPS+1)*16-1:0]   flag_words,
  output logic                     flag_taken,

  // Status packet
  input  logic                     frame_start,
  input  logic [31:0]              overflow_count,
  input  logic [31:0]              lost_dumps,
  input  logic [31:0]              malformed_count
);

  localparam int K           = (TAPS - 1) / 2;
  localparam int DUMP_WORDS  = 2 * TAPS;
  localparam int FLAG_WORDS  = 1 + K;

  localparam logic [7:0] CODE_DUMP   = 8'h82;
  localparam logic [7:0] CODE_FLAG   = 8'h83;
  localparam logic [7:0] CODE_STATUS = 8'h84;

  typedef enum logic [2:0] {
    SOURCE_NONE,
    SOURCE_READ_DATA,
    SOURCE_DUMP,
    SOURCE_FLAG,
    SOURCE_STATUS
  } source_t;

  // ==========================================================================
  // Output word register
  // ==========================================================================

  logic    out_valid;
  logic    out_last;
  source_t out_source;
  logic    out_free;

  assign fifo_write = out_valid && !fifo_full && !flush;
  assign out_free   = !out_valid || !fifo_full;

  // ==========================================================================
  // Status queue
  // ==========================================================================

  // The queued values also serve as the reference for the next change test.
  logic        status_pending;
  logic [31:0] status_overflow;
  logic [31:0] status_lost;
  logic [31:0] status_malformed;
  logic        status_changed;
  logic        status_sent;

  assign status_changed = (overflow_count  != status_overflow) ||
                          (lost_dumps      != status_lost)     ||
                          (malformed_count != status_malformed);

  logic status_queue;
  logic status_clk;

  assign status_queue = frame_start && status_changed && !status_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (status_queue) begin
      status_pending <= 1'b1;
    end else if (status_sent) begin
      status_pending <= 1'b0;
    end
  end

  sqm_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_queue),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow  <= '0;
      status_lost      <= '0;
      status_malformed <= '0;
    end else begin
      status_overflow  <= overflow_count;
      status_lost      <= lost_dumps;
      status_malformed <= malformed_count;
    end
  end

  // ==========================================================================
  // Source release
  // ==========================================================================

  // A source is released only when its last word enters the FIFO. A packet cut
  // by a host flush is then sent again whole once the flush ends.
  // tx_done is a level that stays high until the correlator drops dump_valid.
  logic dump_sent;
  logic last_written;

  assign last_written = fifo_write && out_last;
  assign status_sent  = last_written && (out_source == SOURCE_STATUS);
  assign flag_taken   = last_written && (out_source == SOURCE_FLAG);
  assign tx_done      = dump_valid && dump_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_sent <= 1'b0;
    end else if (!dump_valid) begin
      dump_sent <= 1'b0;
    end else if (last_written && out_source == SOURCE_DUMP) begin
      dump_sent <= 1'b1;
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic    sending;
  source_t source;
  source_t winner;
  logic    boundary;

  assign boundary = !sending && !out_valid && !flush;

  always_comb begin
    if (resp_valid) begin
      winner = SOURCE_READ_DATA;
    end else if (dump_valid && !dump_sent) begin
      winner = SOURCE_DUMP;
    end else if (flag_valid) begin
      winner = SOURCE_FLAG;
    end else if (status_pending) begin
      winner = SOURCE_STATUS;
    end else begin
      winner = SOURCE_NONE;
    end
  end

  // ==========================================================================
  // Word select
  // ==========================================================================

  logic [4:0]  word_index;
  logic [31:0] dump_word;
  logic [31:0] flag_word;
  logic [31:0] status_word;
  logic [31:0] header_word;
  logic        source_last;

  assign dump_word = dump_data[32*word_index +: 32];
  assign flag_word = flag_words[32*word_index +: 32];

  always_comb begin
    case (word_index[1:0])
      2'd0:    status_word = status_overflow;
      2'd1:    status_word = status_lost;
      default: status_word = status_malformed;
    endcase
  end

  always_comb begin
    case (winner)
      SOURCE_DUMP:   header_word = {CODE_DUMP, 8'(DUMP_WORDS), 4'd0, dump_channel, 3'd0, dump_prn};
      SOURCE_FLAG:   header_word = {CODE_FLAG, 8'(FLAG_WORDS), 11'd0, flag_prn};
      default:       header_word = {CODE_STATUS, 8'd3, 16'd0};
    endcase
  end

  always_comb begin
    case (source)
      SOURCE_DUMP: source_last = (word_index == 5'(DUMP_WORDS - 1));
      SOURCE_FLAG: source_last = (word_index == 5'(FLAG_WORDS - 1));
      default:     source_last = (word_index == 5'd2);
    endcase
  end

  assign resp_ready = (boundary && winner == SOURCE_READ_DATA) ||
                      (sending && source == SOURCE_READ_DATA && out_free);

  // ==========================================================================
  // Builder
  // ==========================================================================

  // With no word held, no packet open and no source asking, the builder
  // holds every register.
  logic builder_active;
  logic builder_clk;

  assign builder_active = flush || out_valid || sending || resp_valid || dump_valid || flag_valid || status_pending;

  sqm_clock_gate u_builder_gate (
    .clk         (clk),
    .enable      (builder_active),
    .test_enable (scan_en),
    .gated_clk   (builder_clk)
  );

  always_ff @(posedge builder_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      source     <= SOURCE_NONE;
      word_index <= '0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_source <= SOURCE_NONE;
      fifo_wdata <= '0;
    end else if (flush) begin
      sending    <= 1'b0;
      source     <= SOURCE_NONE;
      word_index <= '0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_source <= SOURCE_NONE;
    end else begin
      if (fifo_write) begin
        out_valid <= 1'b0;
      end

      if (boundary && winner != SOURCE_NONE) begin
        // Header
        sending    <= 1'b1;
        source     <= winner;
        word_index <= '0;
        out_valid  <= 1'b1;
        out_last   <= 1'b0;
        out_source <= winner;
        fifo_wdata <= {1'b1, (winner == SOURCE_READ_DATA) ? resp_data : header_word};
      end else if (sending && out_free) begin
        // Payload
        case (source)
          SOURCE_READ_DATA: begin
            if (resp_valid) begin
              out_valid  <= 1'b1;
              out_last   <= resp_last;
              fifo_wdata <= {1'b0, resp_data};
              sending    <= !resp_last;
            end
          end
          SOURCE_DUMP: begin
            out_valid  <= 1'b1;
            out_last   <= source_last;
            fifo_wdata <= {1'b0, dump_word};
            word_index <= word_index + 5'd1;
            sending    <= !source_last;
          end
          SOURCE_FLAG: begin
            out_valid  <= 1'b1;
            out_last   <= source_last;
            fifo_wdata <= {1'b0, flag_word};
            word_index <= word_index + 5'd1;
            sending    <= !source_last;
          end
          default: begin
            out_valid  <= 1'b1;
            out_last   <= source_last;
            fifo_wdata <= {1'b0, status_word};
            word_index <= word_index + 5'd1;
            sending    <= !source_last;
          end
        endcase
      end
    end
  end

endmodule
