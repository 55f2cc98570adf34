// ============================================================================
// sqm_fft_sequencer.sv : transform pass sequencer and bank addressing
// ============================================================================

module sqm_fft_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame control
  input  logic        sweep_busy,
  input  logic        waiting_ge_128,
  input  logic [7:0]  fill_wp,
  output logic        frame_start,
  output logic        pass0_active,
  output logic        hop_ready,
  output logic        hop_half,

  // Configuration
  input  logic [2:0]  notch_alpha,
  input  logic [3:0]  notch_hold,
  input  logic        notch_enable,
  input  logic        notch_measure,
  input  logic [15:0] notch_thresh,
  input  logic [15:0] floor_up,
  input  logic [15:0] floor_down,

  // Status
  output logic [31:0] hop_count,
  output logic [31:0] max_transform_cycles,
  output logic [31:0] notch_energy,
  output logic [31:0] notched_bins,

  // Fill bank, port B taken from the blanker while pass0_active is high
  output logic        fill_a_men,
  output logic        fill_a_wen,
  output logic        fill_a_ren,
  output logic [7:0]  fill_a_addr,
  output logic [31:0] fill_a_din,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] fill_a_dout,
  output logic        fill_b_men,
  output logic        fill_b_wen,
  output logic        fill_b_ren,
  output logic [7:0]  fill_b_addr,
  output logic [31:0] fill_b_din,
  input  logic [31:0] fill_b_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  // Working banks
  output logic        work0_a_men,
  output logic        work0_a_wen,
  output logic        work0_a_ren,
  output logic [7:0]  work0_a_addr,
  output logic [31:0] work0_a_din,
  input  logic [31:0] work0_a_dout,
  output logic        work0_b_men,
  output logic        work0_b_wen,
  output logic        work0_b_ren,
  output logic [7:0]  work0_b_addr,
  output logic [31:0] work0_b_din,
  input  logic [31:0] work0_b_dout,
  output logic        work1_a_men,
  output logic        work1_a_wen,
  output logic        work1_a_ren,
  output logic [7:0]  work1_a_addr,
  output logic [31:0] work1_a_din,
  input  logic [31:0] work1_a_dout,
  output logic        work1_b_men,
  output logic        work1_b_wen,
  output logic        work1_b_ren,
  output logic [7:0]  work1_b_addr,
  output logic [31:0] work1_b_din,
  input  logic [31:0] work1_b_dout,

  // Bin-power bank
  output logic        bin_power_a_men,
  output logic        bin_power_a_wen,
  output logic        bin_power_a_ren,
  output logic [7:0]  bin_power_a_addr,
  output logic [31:0] bin_power_a_din,
  input  logic [31:0] bin_power_a_dout,
  output logic        bin_power_b_men,
  output logic        bin_power_b_wen,
  output logic        bin_power_b_ren,
  output logic [7:0]  bin_power_b_addr,
  output logic [31:0] bin_power_b_din,

  // Output bank
  output logic        output_b_men,
  output logic        output_b_wen,
  output logic        output_b_ren,
  output logic [7:0]  output_b_addr,
  output logic [31:0] output_b_din
);

  localparam int STAGES = 12;

  // Bank of the top operand, then the word of each operand in its bank
  function automatic logic [14:0] pair_address(input logic [3:0] pass, input logic [6:0] bfly);
    logic [2:0] pair_bit;
    logic [7:0] low_mask;
    logic [7:0] top;
    logic [6:0] bottom;
    pair_bit = pass[3] ? pass[2:0] : 3'd7 - pass[2:0];
    low_mask = (8'd1 << pair_bit) - 8'd1;
    top      = ({1'b0, bfly} & low_mask) | (({1'b0, bfly} & ~low_mask) << 1);
    bottom   = 7'((top | (8'd1 << pair_bit)) >> 1);
    pair_address = {^top, top[7:1], bottom};
  endfunction

  // Twiddle exponent, the same shift form in both directions
  function automatic logic [6:0] twiddle_index(input logic [3:0] pass, input logic [6:0] bfly);
    logic [2:0] pair_bit;
    logic [6:0] low_mask;
    pair_bit = pass[3] ? pass[2:0] : 3'd7 - pass[2:0];
    low_mask = (7'd1 << pair_bit) - 7'd1;
    twiddle_index = (bfly & low_mask) << (3'd7 - pair_bit);
  endfunction

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      sat16 = 16'h7FFF;
    end else if (value < -17'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // Gated clocks
  logic pipeline_clk;
  logic control_clk;
  logic config_clk;
  logic status_clk;
  logic product_clk;
  logic notch_clk;
  logic output_clk;

  // ==========================================================================
  // Frame start and butterfly counter
  // ==========================================================================

  logic       count_valid;
  logic [3:0] count_pass;
  logic [6:0] count_bfly;
  logic       count_last;
  logic       frame_parity;
  logic [7:0] frame_base;
  logic       frame_started;

  // count_last is decoded a cycle ahead so that frame_start stays a few gates from registers
  assign frame_start = waiting_ge_128 & ~sweep_busy & (~count_valid | count_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid   <= 1'b0;
      count_last    <= 1'b0;
      frame_parity  <= 1'b0;
      frame_started <= 1'b0;
    end else begin
      count_last    <= count_valid & (count_pass == 4'd15) & (count_bfly == 7'd126);
      frame_started <= frame_start;

      if (count_last) begin
        frame_parity <= ~frame_parity;
      end

      if (frame_start) begin
        count_valid <= 1'b1;
      end else if (count_last) begin
        count_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= 8'd0;
    end else begin
      frame_base <= fill_wp;
    end
  end

  // HOP_COUNT follows the frame start by one cycle
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_count <= 32'd0;
    end else if (frame_started) begin
      hop_count <= hop_count + 32'd1;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pass <= 4'd0;
      count_bfly <= 7'd0;
    end else if (count_valid) begin
      count_bfly <= count_bfly + 7'd1;
      if (count_bfly == 7'd127) begin
        count_pass <= count_pass + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  // Entry k describes the butterfly whose operands were read k cycles ago
  logic [STAGES-1:0] stage_valid;
  logic [3:0]        stage_pass     [STAGES];
  logic [6:0]        stage_bfly     [STAGES];
  logic              stage_parity   [STAGES];
  logic              stage_top_bank [STAGES];

  logic [14:0] read_pair;
  logic        read_top_bank;

  assign read_pair     = pair_address(count_pass, count_bfly);
  assign read_top_bank = read_pair[14];

  // Pass, parity and valid change only at pass and frame edges. They are
  // reset to the counter's reset state so that a closed gate always means
  // every entry already equals its source.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int k = 0; k < STAGES; k++) begin
        stage_pass[k]   <= 4'd0;
        stage_parity[k] <= 1'b0;
      end
    end else begin
      stage_valid     <= {stage_valid[STAGES-2:0], count_valid};
      stage_pass[0]   <= count_pass;
      stage_parity[0] <= frame_parity;
      for (int k = 1; k < STAGES; k++) begin
        stage_pass[k]   <= stage_pass[k-1];
        stage_parity[k] <= stage_parity[k-1];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_bfly[0]     <= count_bfly;
    stage_top_bank[0] <= read_top_bank;
    for (int k = 1; k < STAGES; k++) begin
      stage_bfly[k]     <= stage_bfly[k-1];
      stage_top_bank[k] <= stage_top_bank[k-1];
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic pipeline_open;
  logic status_open;
  logic product_open;
  logic notch_open;
  logic output_open;
  logic control_shift;

  // Each open flag is its window decoded one cycle ahead, so that the gate
  // enable leaves a register. The pipeline window ends with the output
  // write of the frame's last butterfly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_open <= 1'b0;
      status_open   <= 1'b0;
      product_open  <= 1'b0;
      notch_open    <= 1'b0;
      output_open   <= 1'b0;
    end else begin
      pipeline_open <= frame_start | count_valid | (|stage_valid[STAGES-3:0]);
      status_open   <= frame_start | count_last;
      product_open  <= (stage_valid[0] & (stage_pass[0] == 4'd0)) | (stage_valid[1] & (stage_pass[1][2:0] == 3'd0));
      notch_open    <= (stage_valid[1] & (stage_pass[1] == 4'd8)) | (stage_valid[8] & (stage_pass[8] == 4'd8));
      output_open   <= (stage_valid[7] & (stage_pass[7] == 4'd15)) | (stage_valid[9] & (stage_pass[9] == 4'd15));
    end
  end

  // Every parity edge and every valid fall comes with a pass edge, and pass
  // edges are 128 cycles apart, so the two ends of the line agree only when
  // every entry does.
  assign control_shift = (count_pass != stage_pass[STAGES-1])
                       | (frame_parity != stage_parity[STAGES-1])
                       | (count_valid != stage_valid[STAGES-1]);

  sqm_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_open),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  sqm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_shift),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sqm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  sqm_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_open),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  sqm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_open),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  sqm_clock_gate u_notch_gate (
    .clk         (clk),
    .enable      (notch_open),
    .test_enable (scan_en),
    .gated_clk   (notch_clk)
  );

  sqm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Operand reads
  // ==========================================================================

  logic read_fill;
  logic read_work;

  assign read_fill = count_valid & (count_pass == 4'd0);
  assign read_work = count_valid & (count_pass != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_a_men   <= 1'b0;
      fill_b_men   <= 1'b0;
      work0_a_men  <= 1'b0;
      work1_a_men  <= 1'b0;
      pass0_active <= 1'b0;
    end else begin
      fill_a_men  <= read_fill;
      fill_b_men  <= read_fill;
      work0_a_men <= read_work;
      work1_a_men <= read_work;
      if (frame_start) begin
        pass0_active <= 1'b1;
      end else if (fill_b_men & (stage_bfly[0] == 7'd127)) begin
        pass0_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    fill_a_addr  <= frame_base + {1'b0, count_bfly};
    fill_b_addr  <= frame_base + {1'b1, count_bfly};
    work0_a_addr <= {1'b0, read_top_bank ? read_pair[6:0] : read_pair[13:7]};
    work1_a_addr <= {1'b0, read_top_bank ? read_pair[13:7] : read_pair[6:0]};
  end

  assign fill_a_ren  = fill_a_men;
  assign fill_a_wen  = 1'b0;
  assign fill_a_din  = 32'd0;
  assign fill_b_ren  = fill_b_men;
  assign fill_b_wen  = 1'b0;
  assign fill_b_din  = 32'd0;
  assign work0_a_ren = work0_a_men;
  assign work0_a_wen = 1'b0;
  assign work0_a_din = 32'd0;
  assign work1_a_ren = work1_a_men;
  assign work1_a_wen = 1'b0;
  assign work1_a_din = 32'd0;

  // ==========================================================================
  // Window and twiddle lookup
  // ==========================================================================

  logic [14:0] weight_top;
  logic [14:0] weight_bottom;
  logic [14:0] weight_top_q;
  logic [14:0] weight_bottom_q;
  logic [3:0]  window_mode;
  logic        window_lookup;
  logic [6:0]  window_index;

  // The window index is held at zero outside pass 0 to keep both tables still
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lookup <= 1'b0;
    end else begin
      window_lookup <= fill_a_men;
    end
  end

  assign window_index = window_lookup ? stage_bfly[1] : 7'd0;

  sqm_window_rom u_window_top (
    .index  ({1'b0, window_index}),
    .weight (weight_top)
  );

  sqm_window_rom u_window_bottom (
    .index  ({1'b1, window_index}),
    .weight (weight_bottom)
  );

  always_ff @(posedge product_clk) begin
    weight_top_q    <= weight_top;
    weight_bottom_q <= weight_bottom;
  end

  // One window select and one square select per multiplier, each a flop of
  // its own that synthesis keeps, because each fans out to a whole partial
  // product array. Other passes hold the arrays at zero.
  logic [3:0] square_mode;

  for (genvar n = 0; n < 4; n++) begin : g_window_mode
    (* keep *)
    always_ff @(posedge pipeline_clk) begin
      window_mode[n] <= stage_pass[1] == 4'd0;
    end

    (* keep *)
    always_ff @(posedge pipeline_clk) begin
      square_mode[n] <= stage_pass[1] == 4'd8;
    end
  end

  logic [6:0]  twiddle_exponent;
  logic [15:0] rom_cos;
  logic [15:0] rom_sin;
  logic [15:0] twiddle_cos;
  logic [15:0] twiddle_sin;

  always_ff @(posedge pipeline_clk) begin
    twiddle_exponent <= twiddle_index(stage_pass[3], stage_bfly[3]);
  end

  sqm_twiddle_rom u_twiddle (
    .index  (twiddle_exponent),
    .cosine (rom_cos),
    .sine   (rom_sin)
  );

  // Inverse passes take the conjugate twiddle
  always_ff @(posedge pipeline_clk) begin
    twiddle_cos <= rom_cos;
    twiddle_sin <= stage_pass[4][3] ? 16'd0 - rom_sin : rom_sin;
  end

  // ==========================================================================
  // Butterfly and notch
  // ==========================================================================

  logic        zero_lo;
  logic        zero_hi;
  logic        bottom_to_bank0;
  logic [31:0] power_top;
  logic [31:0] power_bottom;
  logic [31:0] result0;
  logic [31:0] result1;
  logic        bin_write;
  logic [31:0] bin_write_word;

  // Pass 15 sends the tail (bottom) to bank frame parity
  always_ff @(posedge pipeline_clk) begin
    bottom_to_bank0 <= (stage_pass[6] == 4'd15) ? ~stage_parity[6] : stage_top_bank[6];
  end

  sqm_butterfly u_butterfly (
    .clk             (pipeline_clk),
    .product_clk     (product_clk),
    .power_clk       (notch_clk),
    .window_mode     (window_mode),
    .square_mode     (square_mode),
    .forward         (~stage_pass[2][3]),
    .top_in_bank1    (stage_top_bank[2]),
    .fill_top        (fill_a_dout[23:0]),
    .fill_bottom     (fill_b_dout[23:0]),
    .work0_word      (work0_a_dout),
    .work1_word      (work1_a_dout),
    .weight_top      (weight_top_q),
    .weight_bottom   (weight_bottom_q),
    .twiddle_cos     (twiddle_cos),
    .twiddle_sin     (twiddle_sin),
    .zero_top        (zero_lo),
    .zero_bottom     (zero_hi),
    .bottom_to_bank0 (bottom_to_bank0),
    .power_top       (power_top),
    .power_bottom    (power_bottom),
    .result0         (result0),
    .result1         (result1)
  );

  logic notch_stage;

  assign notch_stage = stage_valid[4] & (stage_pass[4] == 4'd8);

  sqm_notch u_notch (
    .clk            (notch_clk),
    .config_clk     (config_clk),
    .rst_n          (rst_n),
    .notch_alpha    (notch_alpha),
    .notch_hold     (notch_hold),
    .notch_enable   (notch_enable),
    .notch_measure  (notch_measure),
    .notch_thresh   (notch_thresh),
    .floor_up       (floor_up),
    .floor_down     (floor_down),
    .pair_valid     (notch_stage),
    .pair_first     (notch_stage & (stage_bfly[4] == 7'd0)),
    .pair_last      (notch_stage & (stage_bfly[4] == 7'd127)),
    .power_lo       (power_top),
    .power_hi       (power_bottom),
    .bin_word       (bin_power_a_dout),
    .zero_lo        (zero_lo),
    .zero_hi        (zero_hi),
    .bin_write      (bin_write),
    .bin_write_word (bin_write_word),
    .notch_energy   (notch_energy),
    .notched_bins   (notched_bins)
  );

  // ==========================================================================
  // Bin-power bank
  // ==========================================================================

  // The read is placed three cycles after the operand read so that the
  // bin word arrives with the log power. Halves alternate by frame parity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_power_a_men <= 1'b0;
    end else begin
      bin_power_a_men <= stage_valid[2] & (stage_pass[2] == 4'd8);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    bin_power_a_addr <= {~stage_parity[2], stage_bfly[2]};
    bin_power_b_addr <= {stage_parity[6], stage_bfly[6]};
  end

  assign bin_power_a_ren = bin_power_a_men;
  assign bin_power_a_wen = 1'b0;
  assign bin_power_a_din = 32'd0;
  assign bin_power_b_men = bin_write;
  assign bin_power_b_wen = bin_write;
  assign bin_power_b_ren = 1'b0;
  assign bin_power_b_din = bin_write_word;

  // ==========================================================================
  // Write-back and tails
  // ==========================================================================

  logic [14:0] write_pair;
  logic        write_back;
  logic        write_tail;

  assign write_pair = pair_address(stage_pass[7], stage_bfly[7]);
  assign write_back = stage_valid[7] & (stage_pass[7] != 4'd15);
  assign write_tail = stage_valid[7] & (stage_pass[7] == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work0_b_wen <= 1'b0;
      work0_b_ren <= 1'b0;
      work1_b_wen <= 1'b0;
      work1_b_ren <= 1'b0;
    end else begin
      work0_b_wen <= write_back | (write_tail & ~stage_parity[7]);
      work0_b_ren <= write_tail & stage_parity[7];
      work1_b_wen <= write_back | (write_tail & stage_parity[7]);
      work1_b_ren <= write_tail & ~stage_parity[7];
    end
  end

  // A tail goes to word 128 + c of bank frame parity, and the previous
  // frame's tail is read from the same word of the other bank.
  always_ff @(posedge pipeline_clk) begin
    if (stage_pass[7] == 4'd15) begin
      work0_b_addr <= {1'b1, stage_bfly[7]};
      work1_b_addr <= {1'b1, stage_bfly[7]};
    end else begin
      work0_b_addr <= {1'b0, write_pair[14] ? write_pair[6:0] : write_pair[13:7]};
      work1_b_addr <= {1'b0, write_pair[14] ? write_pair[13:7] : write_pair[6:0]};
    end
  end

  assign work0_b_men = work0_b_wen | work0_b_ren;
  assign work0_b_din = result0;
  assign work1_b_men = work1_b_wen | work1_b_ren;
  assign work1_b_din = result1;

  // ==========================================================================
  // Overlap-add output
  // ==========================================================================

  logic [31:0] head_delay;
  logic [31:0] head;
  logic [1:0]  tail_from_work0;
  logic [31:0] tail;

  always_ff @(posedge output_clk) begin
    head_delay <= stage_parity[8] ? result0 : result1;
    head       <= head_delay;
  end

  // The tail select has a flop for each component, kept apart in synthesis,
  // because the bank words arrive late from both macro rows
  for (genvar n = 0; n < 2; n++) begin : g_tail_select
    (* keep *)
    always_ff @(posedge output_clk) begin
      tail_from_work0[n] <= stage_parity[9];
    end
  end

  assign tail[15:0]  = tail_from_work0[0] ? work0_b_dout[15:0] : work1_b_dout[15:0];
  assign tail[31:16] = tail_from_work0[1] ? work0_b_dout[31:16] : work1_b_dout[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_b_wen <= 1'b0;
    end else begin
      output_b_wen <= stage_valid[10] & (stage_pass[10] == 4'd15);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    output_b_addr <= {stage_parity[10], stage_bfly[10]};
  end

  always_ff @(posedge output_clk) begin
    output_b_din <= {sat16(17'($signed(head[31:16])) + 17'($signed(tail[31:16]))),
                     sat16(17'($signed(head[15:0])) + 17'($signed(tail[15:0])))};
  end

  assign output_b_men = output_b_wen;
  assign output_b_ren = 1'b0;

  // Hop ready follows the cycle that stores the last output word
  logic hop_done;

  assign hop_done = stage_valid[11] & (stage_pass[11] == 4'd15) & (stage_bfly[11] == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_ready <= 1'b0;
      hop_half  <= 1'b0;
    end else begin
      hop_ready <= hop_done;
      if (hop_done) begin
        hop_half <= stage_parity[11];
      end
    end
  end

  // ==========================================================================
  // Transform occupancy
  // ==========================================================================

  logic        read_first;
  logic        read_last;
  logic        frame_open;
  logic [11:0] open_cycles;
  logic [11:0] frame_cycles;

  assign read_first   = stage_valid[0] & (stage_pass[0] == 4'd0) & (stage_bfly[0] == 7'd0);
  assign read_last    = stage_valid[0] & (stage_pass[0] == 4'd15) & (stage_bfly[0] == 7'd127);
  assign frame_cycles = read_first ? 12'd1 : open_cycles + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (read_last) begin
      frame_open <= 1'b0;
    end else if (read_first) begin
      frame_open <= 1'b1;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_cycles <= 12'd0;
    end else if (read_first | frame_open) begin
      open_cycles <= frame_cycles;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_transform_cycles <= 32'd0;
    end else if (read_last & ({20'd0, frame_cycles} > max_transform_cycles)) begin
      max_transform_cycles <= {20'd0, frame_cycles};
    end
  end

endmodule
