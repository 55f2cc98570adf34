// ============================================================================
// sqm_host_rx.sv : host packet parser on the core side
// ============================================================================

module sqm_host_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        sweep_busy,

  // Host-to-core FIFO read side, bit 32 marks a header
  input  logic        fifo_empty,
  input  logic [32:0] fifo_rdata,
  output logic        fifo_read,

  // Register bus to sqm_config
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        malformed,

  // Context bank requests
  output logic        context_req,
  output logic        context_write,
  output logic [7:0]  context_addr,
  output logic [63:0] context_wdata,
  input  logic        context_grant,
  input  logic        context_rdata_valid,
  input  logic [63:0] context_rdata,

  // Threshold bank requests
  output logic        threshold_req,
  output logic        threshold_write,
  output logic [7:0]  threshold_addr,
  output logic [31:0] threshold_wdata,
  input  logic        threshold_grant,
  input  logic        threshold_rdata_valid,
  input  logic [31:0] threshold_rdata,

  // Metric bank requests
  output logic        metric_req,
  output logic [7:0]  metric_addr,
  input  logic        metric_grant,
  input  logic        metric_rdata_valid,
  input  logic [63:0] metric_rdata,

  // Read response to the packet builder
  output logic        resp_valid,
  output logic        resp_last,
  output logic [31:0] resp_data,
  input  logic        resp_ready
);

  // ==========================================================================
  // Packet codes and regions
  // ==========================================================================

  localparam logic [7:0] CODE_WRITE     = 8'h01;
  localparam logic [7:0] CODE_READ      = 8'h02;
  localparam logic [7:0] CODE_READ_DATA = 8'h81;

  typedef enum logic [1:0] {
    TARGET_REGISTER,
    TARGET_CONTEXT,
    TARGET_THRESHOLD,
    TARGET_METRIC
  } target_t;

  typedef enum logic [3:0] {
    HEADER,
    RANGE,
    DECODE,
    WRITE_FETCH,
    WRITE_ISSUE,
    READ_HEADER,
    READ_FETCH,
    READ_WAIT,
    READ_SEND,
    DISCARD
  } state_t;

  state_t      state;
  target_t     target;
  logic [7:0]  code;
  logic [7:0]  length;
  logic [15:0] address;
  logic [16:0] last_address;
  logic [7:0]  words_left;
  logic [31:0] data;
  logic [31:0] staged_low;

  // ==========================================================================
  // FIFO read
  // ==========================================================================

  logic word_wanted;
  logic word_available;
  logic word_first;
  logic packet_cut;

  assign word_wanted    = (state == HEADER) || (state == WRITE_FETCH) || (state == DISCARD && words_left != 8'd0);
  assign word_available = !fifo_empty && !flush && !sweep_busy;
  assign word_first     = fifo_rdata[32];

  // A header inside a packet stays in the FIFO and is read in HEADER
  assign packet_cut     = word_wanted && word_available && word_first && (state != HEADER);
  assign fifo_read      = word_wanted && word_available && !packet_cut;

  // ==========================================================================
  // Region checks on the first and last address
  // ==========================================================================

  logic in_registers;
  logic in_context;
  logic in_threshold;
  logic in_metric;
  logic in_writable_registers;
  logic context_host_word;
  logic context_one_word;

  assign in_registers = (address[15:6] == 10'h000) && (address[5:0] <= 6'h2F) &&
                        (last_address[16:6] == 11'h000) && (last_address[5:0] <= 6'h2F);
  assign in_context   = (address[15:9] == 7'h08) && (last_address[16:9] == 8'h08);
  assign in_threshold = (address[15:8] == 8'h20) && (last_address[16:8] == 9'h020);
  assign in_metric    = (address[15:9] == 7'h18) && (last_address[16:9] == 8'h18);

  assign in_writable_registers = in_registers &&
                                 (((address[5:0] >= 6'h02) && (last_address[5:0] <= 6'h0E)) ||
                                  ((address[5:0] >= 6'h10) && (last_address[5:0] <= 6'h15)) ||
                                  ((address[5:0] == 6'h2B) && (last_address[5:0] == 6'h2B)));

  // Host-owned context words are the first word of each channel area (21 * ch)
  always_comb begin
    case (address[8:1])
      8'd0, 8'd21, 8'd42, 8'd63, 8'd84, 8'd105,
      8'd126, 8'd147, 8'd168, 8'd189, 8'd210, 8'd231: context_host_word = 1'b1;
      default:                                        context_host_word = 1'b0;
    endcase
  end

  assign context_one_word = (last_address[8:1] == address[8:1]);

  // ==========================================================================
  // Packet classification
  // ==========================================================================

  logic    length_ok;
  logic    read_ok;
  logic    write_ok;
  target_t region;

  assign length_ok = (length != 8'd0) && (length <= 8'd16);
  assign read_ok   = length_ok && (in_registers || in_context || in_threshold || in_metric);
  assign write_ok  = length_ok && (in_writable_registers || in_threshold ||
                                   (in_context && context_host_word && context_one_word));

  always_comb begin
    if (in_context) begin
      region = TARGET_CONTEXT;
    end else if (in_threshold) begin
      region = TARGET_THRESHOLD;
    end else if (in_metric) begin
      region = TARGET_METRIC;
    end else begin
      region = TARGET_REGISTER;
    end
  end

  // ==========================================================================
  // Register bus and bank requests
  // ==========================================================================

  assign reg_write = (state == WRITE_ISSUE) && (target == TARGET_REGISTER);
  assign reg_addr  = address[5:0];
  assign reg_wdata = data;

  // A low context half is only staged. The high half writes the whole word.
  assign context_req     = ((state == WRITE_ISSUE) && (target == TARGET_CONTEXT) && address[0]) ||
                           ((state == READ_FETCH) && (target == TARGET_CONTEXT));
  assign context_write   = (state == WRITE_ISSUE);
  assign context_addr    = address[8:1];
  assign context_wdata   = {data, staged_low};

  assign threshold_req   = ((state == WRITE_ISSUE) || (state == READ_FETCH)) && (target == TARGET_THRESHOLD);
  assign threshold_write = (state == WRITE_ISSUE);
  assign threshold_addr  = address[7:0];
  assign threshold_wdata = data;

  assign metric_req      = (state == READ_FETCH) && (target == TARGET_METRIC);
  assign metric_addr     = address[8:1];

  logic       write_accepted;
  logic       read_accepted;
  logic       read_returned;
  logic [1:0] register_wait;
  logic       register_read_ready;

  // Register read data is in reg_rdata three edges after the address, so
  // the wait state lasts three cycles for the register region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_wait <= '0;
    end else if (flush || state != READ_WAIT) begin
      register_wait <= '0;
    end else if (!register_read_ready) begin
      register_wait <= register_wait + 2'd1;
    end
  end

  assign register_read_ready = (register_wait == 2'd2);

  always_comb begin
    case (target)
      TARGET_CONTEXT: begin
        write_accepted = !address[0] || context_grant;
        read_accepted  = context_grant;
        read_returned  = context_rdata_valid;
      end
      TARGET_THRESHOLD: begin
        write_accepted = threshold_grant;
        read_accepted  = threshold_grant;
        read_returned  = threshold_rdata_valid;
      end
      TARGET_METRIC: begin
        write_accepted = 1'b0;
        read_accepted  = metric_grant;
        read_returned  = metric_rdata_valid;
      end
      default: begin
        write_accepted = 1'b1;
        read_accepted  = 1'b1;
        read_returned  = register_read_ready;
      end
    endcase
  end

  logic [31:0] read_word;

  always_comb begin
    case (target)
      TARGET_CONTEXT:   read_word = address[0] ? context_rdata[63:32] : context_rdata[31:0];
      TARGET_THRESHOLD: read_word = threshold_rdata;
      TARGET_METRIC:    read_word = address[0] ? metric_rdata[63:32] : metric_rdata[31:0];
      default:          read_word = reg_rdata;
    endcase
  end

  // ==========================================================================
  // Parser
  // ==========================================================================

  // Idle in HEADER with the FIFO empty, the parser changes nothing but a
  // pending malformed pulse, which the enable keeps open for one more edge.
  logic parser_active;
  logic parser_clk;

  assign parser_active = (state != HEADER) || !fifo_empty || malformed || flush;

  sqm_clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (parser_active),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HEADER;
      target       <= TARGET_REGISTER;
      code         <= '0;
      length       <= '0;
      address      <= '0;
      last_address <= '0;
      words_left   <= '0;
      data         <= '0;
      staged_low   <= '0;
      malformed    <= 1'b0;
      resp_valid   <= 1'b0;
      resp_last    <= 1'b0;
      resp_data    <= '0;
    end else if (flush) begin
      state      <= HEADER;
      malformed  <= 1'b0;
      resp_valid <= 1'b0;
      resp_last  <= 1'b0;
    end else if (packet_cut) begin
      state     <= HEADER;
      malformed <= 1'b1;
    end else begin
      malformed <= 1'b0;

      case (state)
        HEADER: begin
          if (word_available && word_first) begin
            code    <= fifo_rdata[31:24];
            length  <= fifo_rdata[23:16];
            address <= fifo_rdata[15:0];
            state   <= RANGE;
          end else if (word_available) begin
            malformed <= 1'b1;
          end
        end

        RANGE: begin
          last_address <= {1'b0, address} + {9'd0, length} - 17'd1;
          words_left   <= length;
          state        <= DECODE;
        end

        DECODE: begin
          target <= region;
          if (code == CODE_WRITE && write_ok) begin
            state <= WRITE_FETCH;
          end else if (code == CODE_READ && read_ok) begin
            resp_valid <= 1'b1;
            resp_last  <= 1'b0;
            resp_data  <= {CODE_READ_DATA, length, address};
            state      <= READ_HEADER;
          end else if (code == CODE_WRITE) begin
            malformed <= 1'b1;
            state     <= DISCARD;
          end else begin
            malformed <= 1'b1;
            state     <= HEADER;
          end
        end

        WRITE_FETCH: begin
          if (word_available) begin
            data  <= fifo_rdata[31:0];
            state <= WRITE_ISSUE;
          end
        end

        WRITE_ISSUE: begin
          if (write_accepted) begin
            if (target == TARGET_CONTEXT && !address[0]) begin
              staged_low <= data;
            end
            address    <= address + 16'd1;
            words_left <= words_left - 8'd1;
            if (words_left == 8'd1) begin
              state <= HEADER;
            end else begin
              state <= WRITE_FETCH;
            end
          end
        end

        READ_HEADER: begin
          if (resp_ready) begin
            resp_valid <= 1'b0;
            state      <= READ_FETCH;
          end
        end

        READ_FETCH: begin
          if (read_accepted) begin
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (read_returned) begin
            resp_valid <= 1'b1;
            resp_last  <= (words_left == 8'd1);
            resp_data  <= read_word;
            state      <= READ_SEND;
          end
        end

        READ_SEND: begin
          if (resp_ready) begin
            resp_valid <= 1'b0;
            resp_last  <= 1'b0;
            address    <= address + 16'd1;
            words_left <= words_left - 8'd1;
            if (words_left == 8'd1) begin
              state <= HEADER;
            end else begin
              state <= READ_FETCH;
            end
          end
        end

        DISCARD: begin
          if (words_left == 8'd0) begin
            state <= HEADER;
          end else if (word_available) begin
            words_left <= words_left - 8'd1;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

endmodule
