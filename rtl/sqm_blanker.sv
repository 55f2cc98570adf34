// ============================================================================
// sqm_blanker.sv : pulse blanker with running power threshold
// ============================================================================

module sqm_blanker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Samples from the intake
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        sample_ready,

  // Configuration
  input  logic [7:0]  blank_ratio,
  input  logic [3:0]  blank_shift,
  input  logic [3:0]  blank_guard,

  // Fill bank port B
  output logic        fill_b_men,
  output logic        fill_b_wen,
  output logic        fill_b_ren,
  output logic [7:0]  fill_b_addr,
  output logic [31:0] fill_b_din,

  // Frame control
  output logic [7:0]  fill_wp,
  output logic        waiting_ge_128,
  input  logic        frame_start,
  input  logic        pass0_active,
  input  logic        sweep_busy,

  output logic [31:0] blanked_count
);

  // ==========================================================================
  // Sample sequence
  // ==========================================================================

  // One sample is in flight at a time, because the threshold of a sample
  // depends on the average left by the one before. Nine cycles a sample
  // leave margin against the 15 cycles that the frame rate allows.
  logic [6:0] stage;
  logic       busy;
  logic [7:0] waiting;
  logic       accept;

  assign busy         = |stage | fill_b_men;
  assign accept       = sample_valid & ~busy & ~sweep_busy & ~pass0_active & ~waiting[7];
  assign sample_ready = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:0], accept};
    end
  end

  // Input capture
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [7:0]  ratio;
  logic [3:0]  shift;
  logic [3:0]  guard;

  logic capture_clk;

  sqm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_i        <= '0;
      in_q        <= '0;
      magnitude_i <= '0;
      magnitude_q <= '0;
      ratio       <= '0;
      shift       <= '0;
      guard       <= '0;
    end else begin
      in_i        <= sample_i;
      in_q        <= sample_q;
      magnitude_i <= sample_i[11] ? -sample_i : sample_i;
      magnitude_q <= sample_q[11] ? -sample_q : sample_q;
      ratio       <= blank_ratio;
      shift       <= blank_shift;
      guard       <= blank_guard;
    end
  end

  // ==========================================================================
  // Power and threshold
  // ==========================================================================

  // One 12x12 multiplier serves four products in turn: |i|^2, |q|^2 and the
  // low and high halves of average * ratio.
  logic [23:0] average;
  logic [11:0] factor_a;
  logic [11:0] factor_b;
  logic [23:0] product;
  logic [16:0] scaled_low;
  logic [28:0] scaled_average;
  logic [23:0] power;
  logic [23:0] threshold;

  // stage holds at most one bit, so the factors are an AND-OR of its bits
  // rather than a priority chain ahead of the multiplier
  assign factor_a = ({12{stage[0]}} & magnitude_i) |
                    ({12{stage[1]}} & magnitude_q) |
                    ({12{stage[2]}} & average[11:0]) |
                    ({12{stage[3]}} & average[23:12]);

  assign factor_b = ({12{stage[0]}} & magnitude_i) |
                    ({12{stage[1]}} & magnitude_q) |
                    ({12{stage[2] | stage[3]}} & {4'd0, ratio});

  // Product and power clock
  logic power_clk;

  sqm_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (|stage[3:0]),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= factor_a * factor_b;
    end
  end

  // Power sum
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else if (stage[1]) begin
      power <= product;
    end else if (stage[2]) begin
      power <= power + product;
    end
  end

  // Threshold, clamped to 24 bits. The low product is kept shifted, since
  // its three dropped bits can never carry into the sum.
  assign scaled_average = {product[19:0], 9'd0} + {12'd0, scaled_low};

  // Threshold and decision clock
  logic decision_clk;

  sqm_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (|stage[5:3]),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_low <= '0;
      threshold  <= '0;
    end else begin
      if (stage[3]) begin
        scaled_low <= product[19:3];
      end
      if (stage[4]) begin
        threshold <= (scaled_average[28:24] != '0) ? 24'hFF_FFFF : scaled_average[23:0];
      end
    end
  end

  // ==========================================================================
  // Pulse decision and running average
  // ==========================================================================

  logic        pulse;
  logic        pulse_next;
  logic [24:0] step;

  assign pulse_next = (ratio != '0) & (power > threshold);

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse <= 1'b0;
      step  <= '0;
    end else if (stage[5]) begin
      pulse <= pulse_next;
      step  <= pulse_next ? ({1'b0, threshold} - {1'b0, average}) : ({1'b0, power} - {1'b0, average});
    end
  end

  // Sample update clock
  logic update_clk;

  sqm_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= 24'hFF_FFFF;
    end else begin
      average <= average + 24'($signed(step) >>> shift);
    end
  end

  // ==========================================================================
  // Guard window and delay line
  // ==========================================================================

  // history[j] holds the pulse flag of the sample j + 1 places back
  logic [30:0] history;
  logic [23:0] delay_line [16];
  logic [4:0]  primed;
  logic [30:0] window;
  logic        blank;

  // Pulse history
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[29:0], pulse};
    end
  end

  // Guard window mask
  always_comb begin
    for (int j = 0; j < 31; j++) begin
      window[j] = (j >= 15 - int'(guard)) && (j <= 15 + int'(guard));
    end
  end

  assign blank = |(history & window);

  // Sample counter, saturating at 16, marks outputs that had a real input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= '0;
    end else if (stage[6] && !primed[4]) begin
      primed <= primed + 5'd1;
    end
  end

  // Delay line
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        delay_line[k] <= '0;
      end
    end else begin
      delay_line[0] <= {in_q, in_i};
      for (int k = 1; k < 16; k++) begin
        delay_line[k] <= delay_line[k-1];
      end
    end
  end

  // Blanked outputs
  logic count_clk;

  sqm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (stage[6] & blank & primed[4]),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      blanked_count <= '0;
    end else begin
      blanked_count <= blanked_count + 32'd1;
    end
  end

  // ==========================================================================
  // Fill bank write
  // ==========================================================================

  assign fill_b_ren = 1'b0;
  assign fill_b_wen = fill_b_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_b_men <= 1'b0;
    end else begin
      fill_b_men <= stage[6];
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_b_addr <= '0;
      fill_b_din  <= '0;
    end else begin
      fill_b_addr <= fill_wp;
      fill_b_din  <= blank ? 32'd0 : {8'd0, delay_line[15]};
    end
  end

  // Write pointer and count clock
  logic pointer_clk;

  sqm_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (fill_b_men | frame_start),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // Write pointer
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wp <= '0;
    end else if (fill_b_men) begin
      fill_wp <= fill_wp + 8'd1;
    end
  end

  // The count rises only once the write has reached the bank. A frame
  // therefore never starts while a write to its oldest word is outstanding.
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (frame_start) begin
      waiting <= waiting - 8'd128;
    end else if (fill_b_men) begin
      waiting <= waiting + 8'd1;
    end
  end

  assign waiting_ge_128 = waiting[7];

endmodule
