// ============================================================================
// sqm_correlator.sv : time-shared multicorrelator for 12 channels
// ============================================================================

module sqm_correlator #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Hop start
  input  logic                 hop_ready,
  input  logic                 hop_half,
  input  logic [31:0]          notch_energy,

  // Channel configuration
  input  logic [11:0]          chan_enable,
  input  logic [59:0]          prn,

  // Output bank port A
  output logic                 output_a_men,
  output logic                 output_a_wen,
  output logic                 output_a_ren,
  output logic [7:0]           output_a_addr,
  output logic [31:0]          output_a_din,
  input  logic [31:0]          output_a_dout,

  // Context bank
  output logic                 context_men,
  output logic                 context_wen,
  output logic                 context_ren,
  output logic [7:0]           context_addr,
  output logic [63:0]          context_din,
  input  logic [63:0]          context_dout,

  // Host context requests. A request is held until granted, and read data comes with
  // host_rdata_valid at least three cycles after the grant.
  input  logic                 host_req,
  input  logic                 host_write,
  input  logic [7:0]           host_addr,
  input  logic [63:0]          host_wdata,
  output logic                 host_grant,
  output logic                 host_rdata_valid,
  output logic [63:0]          host_rdata,

  // Dump buffer. Each release is taken once per dump, as a pulse or as a level held until
  // dump_valid falls, and dump_valid falls in the cycle after the second release.
  output logic                 dump_valid,
  output logic [3:0]           dump_channel,
  output logic [4:0]           dump_prn,
  output logic [31:0]          dump_energy,
  output logic [TAPS*64-1:0]   dump_data,
  input  logic                 tx_done,
  input  logic                 metric_done,

  // Status
  output logic [31:0]          lost_dumps,
  output logic [31:0]          max_correlator_cycles
);

  // --------------------------------------------------------------------------
  // Hop scheduling
  // --------------------------------------------------------------------------

  logic        hop_busy;
  logic        hop_pending;
  logic        pending_half;
  logic        current_half;
  logic [15:0] hop_cycles;
  logic [15:0] pending_cycles;
  logic [15:0] max_cycles;
  logic [3:0]  channel;

  logic        start_pending;
  logic        start_direct;
  logic        pending_take;
  logic        hop_start;
  logic        first_found;
  logic [3:0]  first_channel;
  logic        next_found;
  logic [3:0]  next_channel;
  logic [11:0] later_enable;
  logic        final_swap;
  logic        swap_start;
  logic        swap_done;
  logic        hop_done;
  logic [15:0] done_cycles;
  logic        hop_done_q;
  logic [15:0] done_cycles_q;

  logic        loop_active;
  logic [6:0]  sample_index;
  logic        last_sample;
  logic        samples_start;

  // Lowest enabled channel of a mask
  function automatic logic [4:0] lowest_channel(logic [11:0] mask);
    logic [4:0] result;
    result = '0;
    for (int ch = 11; ch >= 0; ch--) begin
      if (mask[ch]) begin
        result = {1'b1, 4'(ch)};
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int ch = 0; ch < 12; ch++) begin
      later_enable[ch] = chan_enable[ch] && 4'(ch) > channel;
    end
  end

  assign {first_found, first_channel} = lowest_channel(chan_enable);
  assign {next_found, next_channel}   = lowest_channel(later_enable);

  assign start_pending = !hop_busy && hop_pending;
  assign start_direct  = !hop_busy && !hop_pending && hop_ready;
  assign hop_start     = start_pending || start_direct;
  assign pending_take  = hop_ready && !start_direct && (!hop_pending || start_pending);
  assign last_sample   = loop_active && sample_index == 7'd127;
  assign swap_start    = (hop_start && first_found) || last_sample;

  // A hop with no enabled channel ends in its first cycle
  assign hop_done    = (hop_start && !first_found) || (swap_done && final_swap);
  assign done_cycles = hop_busy ? hop_cycles + 16'd1 : 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_busy     <= 1'b0;
      hop_pending  <= 1'b0;
      current_half <= 1'b0;
      hop_cycles   <= '0;
      hop_done_q   <= 1'b0;
      channel      <= '0;
      final_swap   <= 1'b0;
    end else begin
      if (hop_busy) begin
        hop_cycles <= hop_cycles + 16'd1;
      end

      if (hop_start) begin
        hop_busy     <= first_found;
        current_half <= start_pending ? pending_half : hop_half;
        hop_cycles   <= start_pending ? pending_cycles + 16'd1 : 16'd1;
        channel      <= first_channel;
        final_swap   <= 1'b0;
      end else if (last_sample) begin
        channel      <= next_channel;
        final_swap   <= !next_found;
      end

      if (hop_done) begin
        hop_busy <= 1'b0;
      end

      hop_done_q <= hop_done;

      // A hop that arrives while one is in progress waits, and a third is dropped
      if (start_pending) begin
        hop_pending <= 1'b0;
      end
      if (pending_take) begin
        hop_pending <= 1'b1;
      end
    end
  end

  // Hop counts clock. A hop ends either at its start or at the end of its
  // final swap, and its count is compared a cycle later, so the enable covers
  // the hop start, the final swap and that cycle.
  logic count_enable;
  logic count_clk;
  logic swap_busy;

  assign count_enable = hop_ready || hop_pending || (final_swap && swap_busy) || hop_done_q;

  sqm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_half   <= 1'b0;
      pending_cycles <= '0;
      max_cycles     <= '0;
      done_cycles_q  <= '0;
    end else begin
      // The largest count is taken a cycle after the hop ends, to keep the swap state out of the compare
      done_cycles_q <= done_cycles;
      if (hop_done_q && done_cycles_q > max_cycles) begin
        max_cycles <= done_cycles_q;
      end

      if (pending_take) begin
        pending_half   <= hop_half;
        pending_cycles <= 16'd1;
      end else if (hop_pending) begin
        pending_cycles <= pending_cycles + 16'd1;
      end
    end
  end

  assign max_correlator_cycles = {16'd0, max_cycles};

  // Block energy. NOTCH_ENERGY can hold the next frame's value by the time a
  // waiting hop starts, so the value is taken with hop_ready and waits with it.
  logic [31:0] pending_energy;
  logic [31:0] block_energy;
  logic        pending_energy_clk;
  logic        block_energy_clk;

  sqm_clock_gate u_pending_energy_gate (
    .clk         (clk),
    .enable      (pending_take),
    .test_enable (scan_en),
    .gated_clk   (pending_energy_clk)
  );

  sqm_clock_gate u_block_energy_gate (
    .clk         (clk),
    .enable      (hop_start),
    .test_enable (scan_en),
    .gated_clk   (block_energy_clk)
  );

  always_ff @(posedge pending_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_energy <= '0;
    end else begin
      pending_energy <= notch_energy;
    end
  end

  always_ff @(posedge block_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_energy <= '0;
    end else begin
      block_energy <= start_pending ? pending_energy : notch_energy;
    end
  end

  // --------------------------------------------------------------------------
  // Sample loop
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active  <= 1'b0;
      sample_index <= '0;
    end else if (samples_start) begin
      loop_active  <= 1'b1;
      sample_index <= '0;
    end else if (loop_active) begin
      loop_active  <= !last_sample;
      sample_index <= sample_index + 7'd1;
    end
  end

  assign output_a_men  = loop_active;
  assign output_a_ren  = loop_active;
  assign output_a_wen  = 1'b0;
  assign output_a_addr = {current_half, sample_index};
  assign output_a_din  = '0;

  // --------------------------------------------------------------------------
  // Numerically controlled oscillators
  // --------------------------------------------------------------------------

  // sample_valid[k] marks the stage k cycles after the sample read
  logic [7:1]        sample_valid;
  logic              select_load;
  logic              rate_load;
  logic              frac_load;
  logic              state_load;
  logic              acc_load;
  logic              restart;
  logic [4:0]        channel_prn;
  logic [31:0]       carrier_phase;
  logic signed [7:0] cos_value;
  logic signed [7:0] sin_value;
  logic [31:0]       code_frac;
  logic [32:0]       code_state;
  logic [TAPS-1:0]   tap_chips;
  logic              epoch_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[6:1], loop_active};
    end
  end

  assign channel_prn = prn[5 * channel +: 5];

  // Oscillator clocks. The rates change only at a rate load. The phases, the
  // code generator and the table outputs change only at a step or a load, and
  // the pipeline takes their outputs only in the cycle after a step.
  logic rate_clk;
  logic step_enable;
  logic step_clk;

  assign step_enable = sample_valid[2] || frac_load || state_load || select_load;

  sqm_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_load),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  sqm_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // PRN of the pass, as the code generator took it, and of the pass being stored
  logic [4:0] pass_prn;
  logic [4:0] store_prn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_prn  <= '0;
      store_prn <= '0;
    end else begin
      if (select_load) begin
        pass_prn <= channel_prn;
      end
      if (last_sample) begin
        store_prn <= pass_prn;
      end
    end
  end

  sqm_carrier_nco u_carrier_nco (
    .rate_clk      (rate_clk),
    .step_clk      (step_clk),
    .rst_n         (rst_n),
    .phase_load    (frac_load),
    .restart       (restart),
    .load_word     (context_dout[31:0]),
    .step          (sample_valid[2]),
    .carrier_phase (carrier_phase),
    .cos_value     (cos_value),
    .sin_value     (sin_value)
  );

  sqm_code_nco #(
    .TAPS (TAPS)
  ) u_code_nco (
    .clk         (clk),
    .rate_clk    (rate_clk),
    .step_clk    (step_clk),
    .rst_n       (rst_n),
    .select_load (select_load),
    .frac_load   (frac_load),
    .state_load  (state_load),
    .restart     (restart),
    .prn_index   (channel_prn),
    .load_word   (context_dout),
    .step        (sample_valid[2]),
    .code_frac   (code_frac),
    .code_state  (code_state),
    .tap_chips   (tap_chips),
    .epoch_end   (epoch_end)
  );

  // --------------------------------------------------------------------------
  // Carrier wipe-off
  // --------------------------------------------------------------------------

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [4:0]  cos_low;
  logic signed [4:0]  sin_low;
  logic signed [3:0]  cos_high;
  logic signed [3:0]  sin_high;
  logic signed [19:0] partial_ic_low;
  logic signed [19:0] partial_ic_high;
  logic signed [19:0] partial_qs_low;
  logic signed [19:0] partial_qs_high;
  logic signed [19:0] partial_qc_low;
  logic signed [19:0] partial_qc_high;
  logic signed [19:0] partial_is_low;
  logic signed [19:0] partial_is_high;
  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic signed [23:0] wipe_sum_i;
  logic signed [23:0] wipe_sum_q;
  logic signed [15:0] wipe_i;
  logic signed [15:0] wipe_q;
  logic [TAPS-1:0]    chips_4;
  logic [TAPS-1:0]    chips_5;
  logic [TAPS-1:0]    chips_6;
  logic               epoch_4;
  logic               epoch_5;
  logic               epoch_6;

  // Pipeline clock. Stage k takes its inputs only in the cycle after stage k-1
  // loaded a sample, so every stage loads in the sample window and holds
  // outside it.
  logic pipeline_enable;
  logic pipeline_clk;

  assign pipeline_enable = |sample_valid[5:2];

  sqm_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Sample register, stage 2
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= output_a_dout[15:0];
      sample_q <= output_a_dout[31:16];
    end
  end

  // Partial products, stage 3. Each 16x8 product is split at the middle of the table value,
  // because one stage does not hold the whole multiplier at the slow corner.
  assign cos_low  = {1'b0, cos_value[3:0]};
  assign sin_low  = {1'b0, sin_value[3:0]};
  assign cos_high = cos_value[7:4];
  assign sin_high = sin_value[7:4];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_ic_low  <= '0;
      partial_ic_high <= '0;
      partial_qs_low  <= '0;
      partial_qs_high <= '0;
      partial_qc_low  <= '0;
      partial_qc_high <= '0;
      partial_is_low  <= '0;
      partial_is_high <= '0;
      chips_4         <= '0;
      epoch_4         <= 1'b0;
    end else begin
      partial_ic_low  <= sample_i * cos_low;
      partial_ic_high <= sample_i * cos_high;
      partial_qs_low  <= sample_q * sin_low;
      partial_qs_high <= sample_q * sin_high;
      partial_qc_low  <= sample_q * cos_low;
      partial_qc_high <= sample_q * cos_high;
      partial_is_low  <= sample_i * sin_low;
      partial_is_high <= sample_i * sin_high;
      chips_4         <= tap_chips;
      epoch_4         <= epoch_end;
    end
  end

  // Products, stage 4
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
      chips_5    <= '0;
      epoch_5    <= 1'b0;
    end else begin
      product_ic <= (24'(partial_ic_high) <<< 4) + 24'(partial_ic_low);
      product_qs <= (24'(partial_qs_high) <<< 4) + 24'(partial_qs_low);
      product_qc <= (24'(partial_qc_high) <<< 4) + 24'(partial_qc_low);
      product_is <= (24'(partial_is_high) <<< 4) + 24'(partial_is_low);
      chips_5    <= chips_4;
      epoch_5    <= epoch_4;
    end
  end

  // Sums, stage 5. They fit 24 bits, and 16 after the shift, because |cos| + |sin| is at most
  // 180 in the table.
  assign wipe_sum_i = product_ic + product_qs;
  assign wipe_sum_q = product_qc - product_is;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_i  <= '0;
      wipe_q  <= '0;
      chips_6 <= '0;
      epoch_6 <= 1'b0;
    end else begin
      wipe_i  <= 16'(wipe_sum_i >>> 8);
      wipe_q  <= 16'(wipe_sum_q >>> 8);
      chips_6 <= chips_5;
      epoch_6 <= epoch_5;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators and dump capture, stages 6 and 7
  // --------------------------------------------------------------------------

  // Each 32-bit half of a tap word is kept as a low half and a high half with a registered
  // carry or borrow, which the high half takes one cycle later. This keeps both loops at
  // 16 bits. Captured values are resolved, so the high half of a dump is captured one cycle
  // after its low half. Stores start after the drain, when every carry has been taken, so
  // the swap stores the accumulator words as they are.
  logic [TAPS*64-1:0] accumulators;
  logic [TAPS*64-1:0] accumulators_next;
  logic [TAPS*64-1:0] resolved;
  logic [TAPS*4-1:0]  carries;
  logic [TAPS*4-1:0]  carries_next;
  logic [TAPS*4-1:0]  step_carries;
  logic [TAPS*32-1:0] low_sums;
  logic [TAPS*32-1:0] capture_low;
  logic [TAPS*32-1:0] capture_high;
  logic [TAPS*64-1:0] dump_capture;
  logic [63:0]        load_word;
  logic               add_step;
  logic               epoch_step;
  logic               epoch_resolve;
  logic               acc_enable;
  logic               acc_clk;
  logic               capture_low_clk;
  logic               capture_high_clk;

  assign load_word  = restart ? 64'd0 : context_dout;
  assign add_step   = sample_valid[6];
  assign epoch_step = sample_valid[6] && epoch_6;

  // Half j is I (even j) or Q (odd j) of tap j / 2. A chip of 1 subtracts, by inverting the
  // addend and carrying in.
  always_comb begin
    for (int j = 0; j < 2 * TAPS; j++) begin
      logic        negate;
      logic [15:0] addend;
      logic [16:0] low;
      logic [15:0] high;
      negate = chips_6[j / 2];
      addend = (j % 2 == 0 ? wipe_i : wipe_q) ^ {16{negate}};
      low    = {1'b0, accumulators[32 * j +: 16]} + {1'b0, addend} + 17'(negate);
      case (carries[2 * j +: 2])
        2'b01   : high = accumulators[32 * j + 16 +: 16] + 16'd1;
        2'b10   : high = accumulators[32 * j + 16 +: 16] - 16'd1;
        default : high = accumulators[32 * j + 16 +: 16];
      endcase
      low_sums[16 * j +: 16]   = low[15:0];
      resolved[32 * j +: 32]   = {high, accumulators[32 * j +: 16]};
      step_carries[2 * j +: 2] = {addend[15] & ~low[16], ~addend[15] & low[16]};
    end
  end

  // Loads shift in at the top tap, so the word read first ends in tap 0
  always_comb begin
    if (acc_load) begin
      accumulators_next = {load_word, accumulators[TAPS*64-1:64]};
      carries_next      = '0;
    end else begin
      for (int j = 0; j < 2 * TAPS; j++) begin
        if (epoch_resolve) begin
          accumulators_next[32 * j + 16 +: 16] = 16'd0;
        end else begin
          accumulators_next[32 * j + 16 +: 16] = resolved[32 * j + 16 +: 16];
        end
        if (epoch_step) begin
          accumulators_next[32 * j +: 16] = 16'd0;
        end else if (add_step) begin
          accumulators_next[32 * j +: 16] = low_sums[16 * j +: 16];
        end else begin
          accumulators_next[32 * j +: 16] = accumulators[32 * j +: 16];
        end
      end
      carries_next = add_step ? step_carries : '0;
    end
  end

  assign acc_enable = acc_load || sample_valid[6] || sample_valid[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_resolve <= 1'b0;
    end else begin
      epoch_resolve <= epoch_step;
    end
  end

  sqm_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  sqm_clock_gate u_capture_low_gate (
    .clk         (clk),
    .enable      (epoch_step),
    .test_enable (scan_en),
    .gated_clk   (capture_low_clk)
  );

  sqm_clock_gate u_capture_high_gate (
    .clk         (clk),
    .enable      (epoch_resolve),
    .test_enable (scan_en),
    .gated_clk   (capture_high_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulators <= '0;
      carries      <= '0;
    end else begin
      accumulators <= accumulators_next;
      carries      <= carries_next;
    end
  end

  always_ff @(posedge capture_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_low <= '0;
    end else begin
      capture_low <= low_sums;
    end
  end

  always_ff @(posedge capture_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_high <= '0;
    end else begin
      for (int j = 0; j < 2 * TAPS; j++) begin
        capture_high[16 * j +: 16] <= resolved[32 * j + 16 +: 16];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2 * TAPS; j++) begin
      dump_capture[32 * j +: 32] = {capture_high[16 * j +: 16], capture_low[16 * j +: 16]};
    end
  end

  // --------------------------------------------------------------------------
  // Context bank
  // --------------------------------------------------------------------------

  logic        epoch_pending;
  logic [11:0] dump_full;
  logic        dump_check;
  logic        dump_lost;
  logic        dump_stored;
  logic [3:0]  slot_channel;
  logic        reader_req;
  logic [3:0]  reader_channel;
  logic [3:0]  reader_tap;
  logic        reader_grant;

  sqm_context_swap #(
    .TAPS (TAPS)
  ) u_context_swap (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .chan_enable      (chan_enable),
    .swap_start       (swap_start),
    .store_valid      (last_sample),
    .store_channel    (channel),
    .load_valid       (last_sample ? next_found : 1'b1),
    .load_channel     (last_sample ? next_channel : first_channel),
    .samples_start    (samples_start),
    .swap_done        (swap_done),
    .swap_busy        (swap_busy),
    .carrier_phase    (carrier_phase),
    .code_frac        (code_frac),
    .code_state       (code_state),
    .accumulators     (accumulators),
    .dump_capture     (dump_capture),
    .epoch_pending    (epoch_pending),
    .dump_full        (dump_full),
    .dump_check       (dump_check),
    .dump_lost        (dump_lost),
    .dump_stored      (dump_stored),
    .slot_channel     (slot_channel),
    .select_load      (select_load),
    .rate_load        (rate_load),
    .frac_load        (frac_load),
    .state_load       (state_load),
    .acc_load         (acc_load),
    .restart          (restart),
    .reader_req       (reader_req),
    .reader_channel   (reader_channel),
    .reader_tap       (reader_tap),
    .reader_grant     (reader_grant),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_grant       (host_grant),
    .host_rdata_valid (host_rdata_valid),
    .context_men      (context_men),
    .context_wen      (context_wen),
    .context_ren      (context_ren),
    .context_addr     (context_addr),
    .context_din      (context_din)
  );

  assign host_rdata = context_dout;

  // Epoch of the current pass, decided at its store. A lost dump is counted a cycle later, to
  // keep the slot decision out of the counter carry.
  logic dump_lost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending <= 1'b0;
      dump_lost_q   <= 1'b0;
    end else begin
      if (dump_check) begin
        epoch_pending <= 1'b0;
      end else if (sample_valid[3] && epoch_end) begin
        epoch_pending <= 1'b1;
      end
      dump_lost_q <= dump_lost;
    end
  end

  // --------------------------------------------------------------------------
  // Dump energy and PRN
  // --------------------------------------------------------------------------

  // pass_energy is loaded with the channel's maximum as its samples start and
  // takes the block energy a cycle later. It holds until the next channel
  // starts, after the store and the dump slot decision of this one.
  logic [31:0] energy_max  [12];
  logic [31:0] slot_energy [12];
  logic [4:0]  slot_prn    [12];
  logic [31:0] pass_energy;
  logic        energy_compare;
  logic        pass_energy_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_compare <= 1'b0;
    end else begin
      energy_compare <= samples_start;
    end
  end

  sqm_clock_gate u_pass_energy_gate (
    .clk         (clk),
    .enable      (samples_start || energy_compare),
    .test_enable (scan_en),
    .gated_clk   (pass_energy_clk)
  );

  always_ff @(posedge pass_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_energy <= '0;
    end else if (energy_compare) begin
      pass_energy <= (block_energy > pass_energy) ? block_energy : pass_energy;
    end else begin
      pass_energy <= restart ? 32'd0 : energy_max[channel];
    end
  end

  // The maximum restarts after every epoch end, whether the dump is kept or lost
  for (genvar ch = 0; ch < 12; ch++) begin : g_channel_energy
    logic        max_clk;
    logic        slot_clk;
    logic [31:0] running;
    logic [31:0] kept;
    logic [4:0]  kept_prn;

    sqm_clock_gate u_max_gate (
      .clk         (clk),
      .enable      (dump_check && slot_channel == 4'(ch)),
      .test_enable (scan_en),
      .gated_clk   (max_clk)
    );

    sqm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (dump_stored && slot_channel == 4'(ch)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge max_clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= '0;
      end else begin
        running <= epoch_pending ? 32'd0 : pass_energy;
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        kept     <= '0;
        kept_prn <= '0;
      end else begin
        kept     <= pass_energy;
        kept_prn <= store_prn;
      end
    end

    assign energy_max[ch]  = running;
    assign slot_energy[ch] = kept;
    assign slot_prn[ch]    = kept_prn;
  end

  // --------------------------------------------------------------------------
  // Dump reader
  // --------------------------------------------------------------------------

  localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

  logic        reader_active;
  logic [3:0]  last_served;
  logic [11:0] later_full;
  logic        later_found;
  logic [3:0]  later_channel;
  logic        any_found;
  logic [3:0]  any_channel;
  logic        reader_start;
  logic        reader_last;
  logic [2:0]  landing;
  logic [2:0]  landing_last;
  logic        tx_released;
  logic        metric_released;
  logic        buffer_clk;
  logic [11:0] slot_set;
  logic [11:0] slot_clear;

  always_comb begin
    for (int ch = 0; ch < 12; ch++) begin
      later_full[ch] = dump_full[ch] && 4'(ch) > last_served;
    end
  end

  assign {later_found, later_channel} = lowest_channel(later_full);
  assign {any_found, any_channel}     = lowest_channel(dump_full);

  assign reader_start = !reader_active && !dump_valid && any_found;
  assign reader_req   = reader_active && reader_tap <= LAST_TAP;
  assign reader_last  = reader_grant && reader_tap == LAST_TAP;

  // A swap can hold off the reader between its reads, so a slot stays full until its last read is issued
  assign slot_set   = dump_stored ? 12'(1) << slot_channel : 12'd0;
  assign slot_clear = reader_last ? 12'(1) << reader_channel : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active   <= 1'b0;
      reader_channel  <= '0;
      reader_tap      <= '0;
      last_served     <= 4'd11;
      landing         <= '0;
      landing_last    <= '0;
      dump_valid      <= 1'b0;
      tx_released     <= 1'b0;
      metric_released <= 1'b0;
    end else begin
      landing      <= {landing[1:0], reader_grant};
      landing_last <= {landing_last[1:0], reader_last};

      if (reader_start) begin
        reader_active  <= 1'b1;
        reader_channel <= later_found ? later_channel : any_channel;
        reader_tap     <= '0;
      end else if (reader_grant) begin
        reader_tap     <= reader_tap + 4'd1;
      end

      if (reader_last) begin
        last_served <= reader_channel;
      end

      // The slot's PRN and energy still hold here, because a new dump of the
      // channel needs a slot decision and a TAPS-cycle store after the clear.
      if (landing_last[2]) begin
        reader_active <= 1'b0;
        dump_valid    <= 1'b1;
      end

      // Release
      if (dump_valid) begin
        if ((tx_released || tx_done) && (metric_released || metric_done)) begin
          dump_valid      <= 1'b0;
          tx_released     <= 1'b0;
          metric_released <= 1'b0;
        end else begin
          tx_released     <= tx_released || tx_done;
          metric_released <= metric_released || metric_done;
        end
      end
    end
  end

  // Dump slot clock. Slots fill only at the end of a dump store and empty at
  // the reader's last read, the buffer words land while the reader is active,
  // and a lost dump is counted in the cycle after its slot decision.
  logic dump_enable;
  logic dump_clk;

  assign dump_enable = reader_active || dump_stored || dump_lost_q;

  sqm_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_enable),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_full    <= '0;
      dump_channel <= '0;
      dump_prn     <= '0;
      dump_energy  <= '0;
      lost_dumps   <= '0;
    end else begin
      dump_full <= (dump_full & ~slot_clear) | slot_set;
      if (landing_last[2]) begin
        dump_channel <= reader_channel;
        dump_prn     <= slot_prn[reader_channel];
        dump_energy  <= slot_energy[reader_channel];
      end
      if (dump_lost_q) begin
        lost_dumps <= lost_dumps + 32'd1;
      end
    end
  end

  sqm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (landing[2]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
    end else begin
      dump_data <= {context_dout, dump_data[TAPS*64-1:64]};
    end
  end

endmodule
