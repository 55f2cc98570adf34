// ============================================================================
// sqm_notch.sv : per-bin smoothed power, notch decision, frame energy
// ============================================================================

module sqm_notch (
  input  logic        clk,
  input  logic        config_clk,
  input  logic        rst_n,

  // Configuration, taken at frame start
  input  logic [2:0]  notch_alpha,
  input  logic [3:0]  notch_hold,
  input  logic        notch_enable,
  input  logic        notch_measure,
  input  logic [15:0] notch_thresh,
  input  logic [15:0] floor_up,
  input  logic [15:0] floor_down,

  // Bin pair, one per cycle in pass 8
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [31:0] power_lo,
  input  logic [31:0] power_hi,
  input  logic [31:0] bin_word,

  // Decision and bin-power write-back
  output logic        zero_lo,
  output logic        zero_hi,
  output logic        bin_write,
  output logic [31:0] bin_write_word,

  // Frame results
  output logic [31:0] notch_energy,
  output logic [31:0] notched_bins
);

  // ==========================================================================
  // Frame configuration
  // ==========================================================================

  logic [2:0]  alpha;
  logic [3:0]  hold;
  logic        enable;
  logic        measure;
  logic [15:0] thresh;
  logic [15:0] step_up;
  logic [15:0] step_down;

  // config_clk runs only in frame start cycles
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha     <= 3'd0;
      hold      <= 4'd0;
      enable    <= 1'b0;
      measure   <= 1'b0;
      thresh    <= 16'd0;
      step_up   <= 16'd0;
      step_down <= 16'd0;
    end else begin
      alpha     <= notch_alpha;
      hold      <= notch_hold;
      enable    <= notch_enable;
      measure   <= notch_measure;
      thresh    <= notch_thresh;
      step_up   <= floor_up;
      step_down <= floor_down;
    end
  end

  // ==========================================================================
  // Log power
  // ==========================================================================

  // Leading-one position in bits 11:7, the seven bits below it in 6:0
  function automatic logic [11:0] log_power(input logic [31:0] power);
    logic [4:0] lead;
    logic [6:0] aligned;
    lead = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (power[i]) begin
        lead = 5'(i);
      end
    end
    aligned   = 7'({power, 7'b0000000} >> lead);
    log_power = (power == 32'd0) ? 12'd0 : {lead, aligned[6:0]};
  endfunction

  logic        log_valid;
  logic        log_first;
  logic        log_last;
  logic [11:0] log_lo;
  logic [11:0] log_hi;
  logic [23:0] log_energy_lo;
  logic [23:0] log_energy_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_first <= 1'b0;
      log_last  <= 1'b0;
    end else begin
      log_valid <= pair_valid;
      log_first <= pair_first;
      log_last  <= pair_last;
    end
  end

  always_ff @(posedge clk) begin
    log_lo        <= log_power(power_lo);
    log_hi        <= log_power(power_hi);
    log_energy_lo <= power_lo[31:8];
    log_energy_hi <= power_hi[31:8];
  end

  // ==========================================================================
  // Smoothed power
  // ==========================================================================

  function automatic logic [11:0] smooth(
    input logic [11:0] previous,
    input logic [11:0] level,
    input logic [2:0]  shift
  );
    logic signed [12:0] delta;
    logic signed [12:0] scaled;
    delta  = $signed({1'b0, level}) - $signed({1'b0, previous});
    scaled = delta >>> shift;
    smooth = 12'($signed({1'b0, previous}) + scaled);
  endfunction

  logic        smooth_valid;
  logic        smooth_first;
  logic        smooth_last;
  logic [11:0] smooth_lo;
  logic [11:0] smooth_hi;
  logic [3:0]  smooth_hold_lo;
  logic [3:0]  smooth_hold_hi;
  logic [23:0] smooth_energy_lo;
  logic [23:0] smooth_energy_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_valid <= 1'b0;
      smooth_first <= 1'b0;
      smooth_last  <= 1'b0;
    end else begin
      smooth_valid <= log_valid;
      smooth_first <= log_first;
      smooth_last  <= log_last;
    end
  end

  // Bin word: hold and smoothed power of bin b+128 above those of bin b
  always_ff @(posedge clk) begin
    smooth_lo        <= smooth(bin_word[11:0], log_lo, alpha);
    smooth_hi        <= smooth(bin_word[27:16], log_hi, alpha);
    smooth_hold_lo   <= bin_word[15:12];
    smooth_hold_hi   <= bin_word[31:28];
    smooth_energy_lo <= log_energy_lo;
    smooth_energy_hi <= log_energy_hi;
  end

  // ==========================================================================
  // Floor and decision
  // ==========================================================================

  logic [15:0] floor_level;
  logic [16:0] floor_limit;
  logic        hit_lo;
  logic        hit_hi;
  logic        zero_next_lo;
  logic        zero_next_hi;
  logic [3:0]  hold_next_lo;
  logic [3:0]  hold_next_hi;

  sqm_floor_tracker u_floor_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .update      (smooth_valid),
    .smooth_lo   (smooth_lo),
    .smooth_hi   (smooth_hi),
    .floor_up    (step_up),
    .floor_down  (step_down),
    .floor_level (floor_level)
  );

  // Both bins of a pair compare against the floor left by the pair before
  assign floor_limit = {1'b0, floor_level} + {1'b0, thresh};
  assign hit_lo      = (enable | measure) & ({1'b0, smooth_lo, 4'b0000} > floor_limit);
  assign hit_hi      = (enable | measure) & ({1'b0, smooth_hi, 4'b0000} > floor_limit);

  // A bin still on hold is detected only while enabled or measuring
  assign zero_next_lo = (enable | measure) & (hit_lo | (smooth_hold_lo != 4'd0));
  assign zero_next_hi = (enable | measure) & (hit_hi | (smooth_hold_hi != 4'd0));

  assign hold_next_lo = hit_lo ? hold : ((smooth_hold_lo == 4'd0) ? 4'd0 : smooth_hold_lo - 4'd1);
  assign hold_next_hi = hit_hi ? hold : ((smooth_hold_hi == 4'd0) ? 4'd0 : smooth_hold_hi - 4'd1);

  logic        detect_lo;
  logic        detect_hi;
  logic        decide_first;
  logic        decide_last;
  logic        decide_valid;
  logic [23:0] decide_energy_lo;
  logic [23:0] decide_energy_hi;

  // Zeroing takes enable alone, while the bin count takes every detected bin,
  // so measure mode counts without zeroing. The enable gate sits on the
  // smooth_valid term, whose inputs both come from registers, to keep it off
  // the floor compare path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_lo      <= 1'b0;
      zero_hi      <= 1'b0;
      detect_lo    <= 1'b0;
      detect_hi    <= 1'b0;
      bin_write    <= 1'b0;
      decide_valid <= 1'b0;
      decide_first <= 1'b0;
      decide_last  <= 1'b0;
    end else begin
      zero_lo      <= (smooth_valid & enable) & zero_next_lo;
      zero_hi      <= (smooth_valid & enable) & zero_next_hi;
      detect_lo    <= smooth_valid & zero_next_lo;
      detect_hi    <= smooth_valid & zero_next_hi;
      bin_write    <= smooth_valid;
      decide_valid <= smooth_valid;
      decide_first <= smooth_first;
      decide_last  <= smooth_last;
    end
  end

  always_ff @(posedge clk) begin
    bin_write_word   <= {hold_next_hi, smooth_hi, hold_next_lo, smooth_lo};
    decide_energy_lo <= zero_next_lo ? smooth_energy_lo : 24'd0;
    decide_energy_hi <= zero_next_hi ? smooth_energy_hi : 24'd0;
  end

  // ==========================================================================
  // Frame energy and bin count
  // ==========================================================================

  logic        pair_sum_valid;
  logic        pair_sum_first;
  logic        pair_sum_last;
  logic [24:0] pair_energy;
  logic [1:0]  pair_bins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum_valid <= 1'b0;
      pair_sum_first <= 1'b0;
      pair_sum_last  <= 1'b0;
      pair_bins      <= 2'd0;
    end else begin
      pair_sum_valid <= decide_valid;
      pair_sum_first <= decide_first;
      pair_sum_last  <= decide_last;
      pair_bins      <= {1'b0, detect_lo} + {1'b0, detect_hi};
    end
  end

  always_ff @(posedge clk) begin
    pair_energy <= {1'b0, decide_energy_lo} + {1'b0, decide_energy_hi};
  end

  logic [31:0] energy_sum;
  logic [8:0]  bins_sum;
  logic [31:0] energy_next;
  logic [8:0]  bins_next;

  // A frame adds at most 256 terms below 2^23, so the sum cannot reach
  // the 32-bit saturation value and needs no clamp. The bin count is at
  // most 256 and is kept in 9 bits.
  assign energy_next = pair_sum_first ? {7'd0, pair_energy} : energy_sum + {7'd0, pair_energy};
  assign bins_next   = pair_sum_first ? {7'd0, pair_bins} : bins_sum + {7'd0, pair_bins};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum   <= 32'd0;
      bins_sum     <= 9'd0;
      notch_energy <= 32'd0;
      notched_bins <= 32'd0;
    end else if (pair_sum_valid) begin
      energy_sum <= energy_next;
      bins_sum   <= bins_next;
      if (pair_sum_last) begin
        notch_energy <= energy_next;
        notched_bins <= {23'd0, bins_next};
      end
    end
  end

endmodule
