// ============================================================================
// sqm_host_tx.sv : packet builder and arbiter on the core side
// ============================================================================

module sqm_host_tx #(
  parameter int TAPS      = 7,
  parameter int ENDS_BITS = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,

  // Core-to-host FIFO write side, bit 33 marks a packet's last word and
  // bit 32 a header
  input  logic                     fifo_full,
  output logic [33:0]              fifo_wdata,
  output logic                     fifo_write,

  // Packet ends taken at the host port, counted on host_clk and
  // synchronized into clk, and kept over a host reset
  input  logic [ENDS_BITS-1:0]     ends_taken,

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

  // A DUMP, FLAG or STATUS source is released only when the host has taken
  // its packet's last word at the port. Its last word entering the FIFO
  // marks it written, with the count of packet ends that the host must have
  // taken by then, and the arbiter passes over a written source. The FIFO
  // and the host output register hold up to 17 words, so fewer than 16
  // packet ends are ever outstanding and the difference of the two counts
  // tells reached from not yet reached.
  //
  // A host flush discards what the FIFO and the output register hold. The
  // port takes no word from a host reset on, and the count of ends taken
  // settles while the flush lasts; a source still not reached at the end of
  // the flush is no longer written and is sent again whole. The count of
  // ends written follows the count taken during the flush, since the
  // discarded ends are never taken.
  // tx_done is a level that stays high until the correlator drops dump_valid.
  logic                 last_written;
  logic [ENDS_BITS-1:0] ends_written;
  logic [ENDS_BITS-1:0] ends_written_next;
  logic                 flush_q;
  logic                 flush_end;

  logic                 dump_written;
  logic                 dump_sent;
  logic [ENDS_BITS-1:0] dump_end;
  logic                 flag_written;
  logic [ENDS_BITS-1:0] flag_end;
  logic                 status_written;
  logic [ENDS_BITS-1:0] status_end;
  logic                 dump_reached;
  logic                 flag_reached;
  logic                 status_reached;

  function automatic logic reached(input logic [ENDS_BITS-1:0] end_count,
                                   input logic [ENDS_BITS-1:0] taken);
    logic [ENDS_BITS-1:0] ahead;
    ahead   = taken - end_count;
    reached = !ahead[ENDS_BITS-1];
  endfunction

  assign last_written      = fifo_write && fifo_wdata[33];
  assign ends_written_next = ends_written + ENDS_BITS'(1);
  assign flush_end         = flush_q && !flush;

  assign dump_reached   = dump_written   && reached(dump_end, ends_taken);
  assign flag_reached   = flag_written   && reached(flag_end, ends_taken);
  assign status_reached = status_written && reached(status_end, ends_taken);

  assign status_sent = status_reached;
  assign flag_taken  = flag_reached;
  assign tx_done     = dump_valid && dump_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q        <= 1'b0;
      ends_written   <= '0;
      dump_written   <= 1'b0;
      dump_sent      <= 1'b0;
      dump_end       <= '0;
      flag_written   <= 1'b0;
      flag_end       <= '0;
      status_written <= 1'b0;
      status_end     <= '0;
    end else begin
      flush_q <= flush;

      if (flush) begin
        ends_written <= ends_taken;
      end else if (last_written) begin
        ends_written <= ends_written_next;
      end

      // Dump
      if (!dump_valid) begin
        dump_written <= 1'b0;
        dump_sent    <= 1'b0;
      end else if (last_written && out_source == SOURCE_DUMP) begin
        dump_written <= 1'b1;
        dump_end     <= ends_written_next;
      end else if (dump_reached) begin
        dump_sent    <= 1'b1;
      end else if (flush_end && !dump_sent) begin
        dump_written <= 1'b0;
      end

      // Flag: flag_valid falls in the cycle after flag_taken
      if (last_written && out_source == SOURCE_FLAG) begin
        flag_written <= 1'b1;
        flag_end     <= ends_written_next;
      end else if (flag_reached || (flush_end && flag_written)) begin
        flag_written <= 1'b0;
      end

      // Status: status_pending falls in the cycle after status_sent
      if (last_written && out_source == SOURCE_STATUS) begin
        status_written <= 1'b1;
        status_end     <= ends_written_next;
      end else if (status_reached || (flush_end && status_written)) begin
        status_written <= 1'b0;
      end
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
    end else if (dump_valid && !dump_written) begin
      winner = SOURCE_DUMP;
    end else if (flag_valid && !flag_written) begin
      winner = SOURCE_FLAG;
    end else if (status_pending && !status_written) begin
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
      out_source <= SOURCE_NONE;
      fifo_wdata <= '0;
    end else if (flush) begin
      sending    <= 1'b0;
      source     <= SOURCE_NONE;
      word_index <= '0;
      out_valid  <= 1'b0;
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
        out_source <= winner;
        fifo_wdata <= {1'b0, 1'b1, (winner == SOURCE_READ_DATA) ? resp_data : header_word};
      end else if (sending && out_free) begin
        // Payload
        case (source)
          SOURCE_READ_DATA: begin
            if (resp_valid) begin
              out_valid  <= 1'b1;
              fifo_wdata <= {resp_last, 1'b0, resp_data};
              sending    <= !resp_last;
            end
          end
          SOURCE_DUMP: begin
            out_valid  <= 1'b1;
            fifo_wdata <= {source_last, 1'b0, dump_word};
            word_index <= word_index + 5'd1;
            sending    <= !source_last;
          end
          SOURCE_FLAG: begin
            out_valid  <= 1'b1;
            fifo_wdata <= {source_last, 1'b0, flag_word};
            word_index <= word_index + 5'd1;
            sending    <= !source_last;
          end
          default: begin
            out_valid  <= 1'b1;
            fifo_wdata <= {source_last, 1'b0, status_word};
            word_index <= word_index + 5'd1;
            sending    <= !source_last;
          end
        endcase
      end
    end
  end

endmodule
