// ============================================================================
// sqm_context_swap.sv : context bank sequencing and access arbitration
// ============================================================================

module sqm_context_swap #(
  parameter int TAPS = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [11:0]         chan_enable,

  // Swap command
  input  logic                swap_start,
  input  logic                store_valid,
  input  logic [3:0]          store_channel,
  input  logic                load_valid,
  input  logic [3:0]          load_channel,
  output logic                samples_start,
  output logic                swap_done,
  output logic                swap_busy,

  // Owned words of the stored channel
  input  logic [31:0]         carrier_phase,
  input  logic [31:0]         code_frac,
  input  logic [32:0]         code_state,
  input  logic [TAPS*64-1:0]  accumulators,
  input  logic [TAPS*64-1:0]  dump_capture,

  // Dump slot
  input  logic                epoch_pending,
  input  logic [11:0]         dump_full,
  output logic                dump_check,
  output logic                dump_lost,
  output logic                dump_stored,
  output logic [3:0]          slot_channel,

  // Loads of the next channel, in the cycle the read data is valid
  output logic                select_load,
  output logic                rate_load,
  output logic                frac_load,
  output logic                state_load,
  output logic                acc_load,
  output logic                restart,

  // Dump reader
  input  logic                reader_req,
  input  logic [3:0]          reader_channel,
  input  logic [3:0]          reader_tap,
  output logic                reader_grant,

  // Host
  input  logic                host_req,
  input  logic                host_write,
  input  logic [7:0]          host_addr,
  input  logic [63:0]         host_wdata,
  output logic                host_grant,
  output logic                host_rdata_valid,

  // Context bank
  output logic                context_men,
  output logic                context_wen,
  output logic                context_ren,
  output logic [7:0]          context_addr,
  output logic [63:0]         context_din
);

  // --------------------------------------------------------------------------
  // Channel areas
  // --------------------------------------------------------------------------

  localparam logic [7:0] AREA_WORDS   = 8'd21;
  localparam logic [7:0] RATE_WORD    = 8'd0;
  localparam logic [7:0] PHASE_WORD   = 8'd1;
  localparam logic [7:0] ACC_WORD     = 8'd3;
  localparam logic [7:0] SLOT_WORD    = 8'(3 + TAPS);
  localparam logic [3:0] LAST_TAP     = 4'(TAPS - 1);
  localparam logic [3:0] START_TAP    = 4'(TAPS - 4);

  function automatic logic [7:0] channel_base(logic [3:0] channel);
    return 8'(channel) * AREA_WORDS;
  endfunction

  // --------------------------------------------------------------------------
  // Fresh channels
  // --------------------------------------------------------------------------

  logic [11:0] enable_q;
  logic [11:0] fresh;
  logic [11:0] fresh_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      fresh    <= '0;
    end else begin
      enable_q <= chan_enable;
      fresh    <= (fresh & ~fresh_clear) | (chan_enable & ~enable_q);
    end
  end

  // --------------------------------------------------------------------------
  // Swap sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SWAP_IDLE,
    SWAP_DRAIN,
    SWAP_STORE_STATE,
    SWAP_LOAD_RATE,
    SWAP_STORE_ACC,
    SWAP_STORE_DUMP,
    SWAP_LOAD_STATE,
    SWAP_LOAD_ACC
  } swap_phase_t;

  swap_phase_t phase;
  logic [3:0]  index;
  logic        store_q;
  logic        load_q;
  logic [3:0]  load_channel_q;
  logic        phase_last;
  logic        dump_go;

  // The drain lets the last sample of a pass reach the accumulators before they are stored
  always_comb begin
    case (phase)
      SWAP_DRAIN      : phase_last = index == 4'd3;
      SWAP_STORE_STATE,
      SWAP_LOAD_STATE : phase_last = index == 4'd1;
      SWAP_LOAD_RATE  : phase_last = 1'b1;
      default         : phase_last = index == LAST_TAP;
    endcase
  end

  // Dump slot decision, at the last accumulator write
  assign dump_check  = phase == SWAP_STORE_ACC && phase_last;
  assign dump_go     = dump_check && epoch_pending && !dump_full[slot_channel];
  assign dump_lost   = dump_check && epoch_pending && dump_full[slot_channel];
  assign dump_stored = phase == SWAP_STORE_DUMP && phase_last;

  assign swap_done = (dump_check && !dump_go && !load_q)
                   || (dump_stored && !load_q)
                   || (phase == SWAP_LOAD_ACC && phase_last);

  assign swap_busy = (phase != SWAP_IDLE);

  // Samples start three reads before the last, so that the last accumulator word lands just
  // before sample 0 accumulates
  assign samples_start = phase == SWAP_LOAD_ACC && index == START_TAP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= SWAP_IDLE;
      index          <= '0;
      store_q        <= 1'b0;
      load_q         <= 1'b0;
      slot_channel   <= '0;
      load_channel_q <= '0;
    end else begin
      index <= phase_last ? 4'd0 : index + 4'd1;

      case (phase)
        SWAP_IDLE : begin
          index <= '0;
          if (swap_start) begin
            store_q        <= store_valid;
            load_q         <= load_valid;
            slot_channel   <= store_channel;
            load_channel_q <= load_channel;
            if (store_valid) begin
              phase <= SWAP_DRAIN;
            end else begin
              phase <= SWAP_LOAD_RATE;
            end
          end
        end

        SWAP_DRAIN : begin
          if (phase_last) begin
            phase <= SWAP_STORE_STATE;
          end
        end

        SWAP_STORE_STATE : begin
          if (phase_last) begin
            phase <= SWAP_LOAD_RATE;
          end
        end

        SWAP_LOAD_RATE : begin
          if (store_q) begin
            phase <= SWAP_STORE_ACC;
          end else begin
            phase <= SWAP_LOAD_STATE;
          end
        end

        SWAP_STORE_ACC : begin
          if (phase_last) begin
            if (dump_go) begin
              phase <= SWAP_STORE_DUMP;
            end else if (load_q) begin
              phase <= SWAP_LOAD_STATE;
            end else begin
              phase <= SWAP_IDLE;
            end
          end
        end

        SWAP_STORE_DUMP : begin
          if (phase_last && load_q) begin
            phase <= SWAP_LOAD_STATE;
          end else if (phase_last) begin
            phase <= SWAP_IDLE;
          end
        end

        SWAP_LOAD_STATE : begin
          if (phase_last) begin
            phase <= SWAP_LOAD_ACC;
          end
        end

        default : begin
          if (phase_last) begin
            phase <= SWAP_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Swap accesses
  // --------------------------------------------------------------------------

  logic        swap_read;
  logic        swap_write;
  logic [7:0]  swap_offset;
  logic [3:0]  swap_channel;
  logic [7:0]  swap_addr;
  logic [63:0] swap_din;

  always_comb begin
    swap_read    = 1'b0;
    swap_write   = 1'b0;
    swap_offset  = '0;
    swap_channel = load_channel_q;
    swap_din     = accumulators[64 * index +: 64];

    case (phase)
      SWAP_STORE_STATE : begin
        swap_write   = 1'b1;
        swap_offset  = PHASE_WORD + 8'(index);
        swap_channel = slot_channel;
        swap_din     = index[0] ? {31'd0, code_state} : {code_frac, carrier_phase};
      end

      SWAP_LOAD_RATE : begin
        swap_read    = load_q;
        swap_offset  = RATE_WORD;
      end

      SWAP_STORE_ACC : begin
        swap_write   = 1'b1;
        swap_offset  = ACC_WORD + 8'(index);
        swap_channel = slot_channel;
      end

      SWAP_STORE_DUMP : begin
        swap_write   = 1'b1;
        swap_offset  = SLOT_WORD + 8'(index);
        swap_channel = slot_channel;
        swap_din     = dump_capture[64 * index +: 64];
      end

      SWAP_LOAD_STATE : begin
        swap_read    = 1'b1;
        swap_offset  = PHASE_WORD + 8'(index);
      end

      SWAP_LOAD_ACC : begin
        swap_read    = 1'b1;
        swap_offset  = ACC_WORD + 8'(index);
      end

      default : begin
      end
    endcase
  end

  assign swap_addr = channel_base(swap_channel) + swap_offset;

  // --------------------------------------------------------------------------
  // Load strobes
  // --------------------------------------------------------------------------

  logic       rate_issue;
  logic       frac_issue;
  logic       state_issue;
  logic       acc_issue;
  logic [2:0] rate_delay;
  logic [2:0] frac_delay;
  logic [2:0] state_delay;
  logic [2:0] acc_delay;

  assign rate_issue  = phase == SWAP_LOAD_RATE && load_q;
  assign frac_issue  = phase == SWAP_LOAD_STATE && index == 4'd0;
  assign state_issue = phase == SWAP_LOAD_STATE && index == 4'd1;
  assign acc_issue   = phase == SWAP_LOAD_ACC;
  assign select_load = rate_issue;
  assign fresh_clear = rate_issue ? 12'(1) << load_channel_q : 12'd0;

  // Read data is valid three cycles after the access is decided: the pin register, the macro
  // and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_delay  <= '0;
      frac_delay  <= '0;
      state_delay <= '0;
      acc_delay   <= '0;
      restart     <= 1'b0;
    end else begin
      rate_delay  <= {rate_delay[1:0], rate_issue};
      frac_delay  <= {frac_delay[1:0], frac_issue};
      state_delay <= {state_delay[1:0], state_issue};
      acc_delay   <= {acc_delay[1:0], acc_issue};
      if (rate_issue) begin
        restart <= fresh[load_channel_q];
      end
    end
  end

  assign rate_load  = rate_delay[2];
  assign frac_load  = frac_delay[2];
  assign state_load = state_delay[2];
  assign acc_load   = acc_delay[2];

  // --------------------------------------------------------------------------
  // Host request buffer
  // --------------------------------------------------------------------------

  // A host request is taken into a one-word buffer and granted from a flop,
  // because the parser sits at the far end of the strip. The access follows
  // when the bank is free, in request order.
  logic        host_held;
  logic        host_held_write;
  logic [7:0]  host_held_addr;
  logic [63:0] host_held_wdata;
  logic        host_take;
  logic        host_access;

  assign host_take = host_req && !host_held && !host_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_grant <= 1'b0;
      host_held  <= 1'b0;
    end else begin
      host_grant <= host_take;
      if (host_take) begin
        host_held <= 1'b1;
      end else if (host_access) begin
        host_held <= 1'b0;
      end
    end
  end

  logic host_buffer_clk;

  sqm_clock_gate u_host_buffer_gate (
    .clk         (clk),
    .enable      (host_take),
    .test_enable (scan_en),
    .gated_clk   (host_buffer_clk)
  );

  always_ff @(posedge host_buffer_clk) begin
    host_held_write <= host_write;
    host_held_addr  <= host_addr;
    host_held_wdata <= host_wdata;
  end

  // --------------------------------------------------------------------------
  // Arbitration, swap first, then dump reader, then host
  // --------------------------------------------------------------------------

  logic       swap_access;
  logic [2:0] host_read_delay;

  assign swap_access  = swap_read || swap_write;
  assign reader_grant = reader_req && !swap_access;
  assign host_access  = host_held && !swap_access && !reader_req;

  // Bank pins from flops, so that only the sweep select lies before the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_men <= 1'b0;
      context_wen <= 1'b0;
      context_ren <= 1'b0;
    end else begin
      context_men <= swap_access || reader_grant || host_access;
      context_wen <= swap_write || (host_access && host_held_write);
      context_ren <= swap_read || reader_grant || (host_access && !host_held_write);
    end
  end

  // Bank word clock. The address and write data are taken by the macro only
  // with MEN, so they load only in the cycles that set it.
  logic bank_enable;
  logic bank_clk;

  assign bank_enable = swap_access || reader_req || host_held;

  sqm_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    context_din <= swap_access ? swap_din : host_held_wdata;
    if (swap_access) begin
      context_addr <= swap_addr;
    end else if (reader_grant) begin
      context_addr <= channel_base(reader_channel) + SLOT_WORD + 8'(reader_tap);
    end else begin
      context_addr <= host_held_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_delay <= '0;
    end else begin
      host_read_delay <= {host_read_delay[1:0], host_access && !host_held_write};
    end
  end

  assign host_rdata_valid = host_read_delay[2];

endmodule
