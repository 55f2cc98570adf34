// ============================================================================
// sqm_butterfly.sv : pipelined radix-2 butterfly with window multiply
// ============================================================================

module sqm_butterfly (
  input  logic        clk,
  input  logic        product_clk,
  input  logic        power_clk,

  // Operands, two cycles after the read
  input  logic [3:0]  window_mode,
  input  logic [3:0]  square_mode,
  input  logic        forward,
  input  logic        top_in_bank1,
  input  logic [23:0] fill_top,
  input  logic [23:0] fill_bottom,
  input  logic [31:0] work0_word,
  input  logic [31:0] work1_word,
  input  logic [14:0] weight_top,
  input  logic [14:0] weight_bottom,

  // Twiddle, five cycles after the read
  input  logic [15:0] twiddle_cos,
  input  logic [15:0] twiddle_sin,

  // Write stage, seven cycles after the read
  input  logic        zero_top,
  input  logic        zero_bottom,
  input  logic        bottom_to_bank0,

  // Results
  output logic [31:0] power_top,
  output logic [31:0] power_bottom,
  output logic [31:0] result0,
  output logic [31:0] result1
);

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'h7FFF;
    end else if (value < -20'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // Four-entry arrays hold top i, top q, bottom i, bottom q

  // ==========================================================================
  // Stage 1: operand select, window and power partial products
  // ==========================================================================

  // The products leave this stage as sum and carry rows. Carry propagation
  // waits for stage 2 because this stage already carries the wire from the
  // bank output registers.
  function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sum and carry of a 16x16 signed product, modulo 2^32
  function automatic logic [63:0] product_rows(input logic signed [15:0] x, input logic [15:0] y);
    logic [31:0] row    [17];
    logic [31:0] level1 [12];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];

    // Bit 15 of y weighs -2^15, entered as the inverted row plus one
    for (int i = 0; i < 15; i++) begin
      row[i] = y[i] ? (32'(x) << i) : 32'd0;
    end
    row[15] = y[15] ? ((~32'(x)) << 15) : 32'd0;
    row[16] = y[15] ? 32'h0000_8000 : 32'd0;

    for (int i = 0; i < 5; i++) begin
      level1[2*i]   = csa_sum(row[3*i], row[3*i+1], row[3*i+2]);
      level1[2*i+1] = csa_carry(row[3*i], row[3*i+1], row[3*i+2]);
    end
    level1[10] = row[15];
    level1[11] = row[16];

    for (int i = 0; i < 4; i++) begin
      level2[2*i]   = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i]   = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int i = 0; i < 2; i++) begin
      level4[2*i]   = csa_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
      level4[2*i+1] = csa_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    product_rows = {csa_carry(level5[0], level5[1], level5[2]), csa_sum(level5[0], level5[1], level5[2])};
  endfunction

  logic signed [15:0] operand [4];
  logic [15:0]        factor  [4];

  // Working words enter in bank order and are put in top and bottom order
  // in stage 2, to keep the bank select off the multiplier inputs.
  // Fill words carry 12-bit samples, working words 16-bit components.
  assign operand[0] = window_mode[0] ? {{4{fill_top[11]}}, fill_top[11:0]} : work0_word[15:0];
  assign operand[1] = window_mode[1] ? {{4{fill_top[23]}}, fill_top[23:12]} : work0_word[31:16];
  assign operand[2] = window_mode[2] ? {{4{fill_bottom[11]}}, fill_bottom[11:0]} : work1_word[15:0];
  assign operand[3] = window_mode[3] ? {{4{fill_bottom[23]}}, fill_bottom[23:12]} : work1_word[31:16];

  // Pass 8 squares each component on the same multipliers. Other passes
  // take no product, so a zero factor keeps the arrays still.
  assign factor[0] = window_mode[0] ? {1'b0, weight_top} : (square_mode[0] ? work0_word[15:0] : 16'd0);
  assign factor[1] = window_mode[1] ? {1'b0, weight_top} : (square_mode[1] ? work0_word[31:16] : 16'd0);
  assign factor[2] = window_mode[2] ? {1'b0, weight_bottom} : (square_mode[2] ? work1_word[15:0] : 16'd0);
  assign factor[3] = window_mode[3] ? {1'b0, weight_bottom} : (square_mode[3] ? work1_word[31:16] : 16'd0);

  logic               s1_window;
  logic               s1_forward;
  logic               s1_swap;
  logic signed [15:0] s1_operand [4];
  logic [31:0]        s1_sum     [4];
  logic [31:0]        s1_carry   [4];

  always_ff @(posedge clk) begin
    s1_window  <= window_mode[0];
    s1_forward <= forward;
    s1_swap    <= top_in_bank1;
    for (int n = 0; n < 4; n++) begin
      s1_operand[n] <= operand[n];
    end
  end

  // Product rows load only in the window and square passes
  always_ff @(posedge product_clk) begin
    for (int n = 0; n < 4; n++) begin
      {s1_carry[n], s1_sum[n]} <= product_rows(operand[n], factor[n]);
    end
  end

  // ==========================================================================
  // Stage 2: product sums, windowed operands, bin powers
  // ==========================================================================

  logic signed [31:0] product [4];
  logic signed [31:0] windowed [4];

  for (genvar n = 0; n < 4; n++) begin : g_product
    assign product[n]  = s1_sum[n] + s1_carry[n];
    assign windowed[n] = product[n] >>> 11;
  end

  logic               s2_forward;
  logic signed [15:0] s2_operand [4];
  logic [31:0]        power_bank0;
  logic [31:0]        power_bank1;

  // Both squares are non-negative and their sum stays below 2^32
  assign power_bank0 = s1_sum[0] + s1_carry[0] + s1_sum[1] + s1_carry[1];
  assign power_bank1 = s1_sum[2] + s1_carry[2] + s1_sum[3] + s1_carry[3];

  // Bin powers load only in the square pass
  always_ff @(posedge power_clk) begin
    power_top    <= s1_swap ? power_bank1 : power_bank0;
    power_bottom <= s1_swap ? power_bank0 : power_bank1;
  end

  always_ff @(posedge clk) begin
    s2_forward <= s1_forward;
    for (int n = 0; n < 4; n++) begin
      if (s1_window) begin
        s2_operand[n] <= windowed[n][15:0];
      end else begin
        s2_operand[n] <= s1_swap ? s1_operand[n ^ 2] : s1_operand[n];
      end
    end
  end

  // ==========================================================================
  // Stage 3: forward sum and difference
  // ==========================================================================

  logic               s3_forward;
  logic signed [15:0] s3_head   [2];
  logic signed [16:0] s3_rotate [2];

  logic signed [16:0] pair_sum  [2];
  logic signed [16:0] pair_diff [2];

  for (genvar n = 0; n < 2; n++) begin : g_sum
    assign pair_sum[n]  = s2_operand[n] + s2_operand[n + 2];
    assign pair_diff[n] = s2_operand[n] - s2_operand[n + 2];
  end

  always_ff @(posedge clk) begin
    s3_forward <= s2_forward;
    for (int n = 0; n < 2; n++) begin
      s3_head[n]   <= s2_forward ? pair_sum[n][16:1] : s2_operand[n];
      s3_rotate[n] <= s2_forward ? pair_diff[n] : 17'(s2_operand[n + 2]);
    end
  end

  // ==========================================================================
  // Stage 4: twiddle partial products
  // ==========================================================================

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign cosine = twiddle_cos;
  assign sine   = twiddle_sin;

  logic               s4_forward;
  logic signed [15:0] s4_head     [2];
  logic signed [25:0] s4_cos_low  [2];
  logic signed [24:0] s4_cos_high [2];
  logic signed [25:0] s4_sin_low  [2];
  logic signed [24:0] s4_sin_high [2];

  always_ff @(posedge clk) begin
    s4_forward <= s3_forward;
    for (int n = 0; n < 2; n++) begin
      s4_head[n]     <= s3_head[n];
      s4_cos_low[n]  <= s3_rotate[n] * $signed({1'b0, cosine[7:0]});
      s4_cos_high[n] <= s3_rotate[n] * $signed(cosine[15:8]);
      s4_sin_low[n]  <= s3_rotate[n] * $signed({1'b0, sine[7:0]});
      s4_sin_high[n] <= s3_rotate[n] * $signed(sine[15:8]);
    end
  end

  // ==========================================================================
  // Stage 5: twiddle sums
  // ==========================================================================

  // The inverse direction arrives with the sine already negated, so both
  // directions use re = x_i*C + x_q*S and im = x_q*C - x_i*S.
  logic signed [20:0] rotated_i;
  logic signed [20:0] rotated_q;

  // Bits below 2^14 are never used in either direction
  assign rotated_i = 21'(((35'(s4_cos_high[0]) <<< 8) + 35'(s4_cos_low[0]) + (35'(s4_sin_high[1]) <<< 8) + 35'(s4_sin_low[1])) >>> 14);
  assign rotated_q = 21'(((35'(s4_cos_high[1]) <<< 8) + 35'(s4_cos_low[1]) - (35'(s4_sin_high[0]) <<< 8) - 35'(s4_sin_low[0])) >>> 14);

  logic               s5_forward;
  logic signed [15:0] s5_head    [2];
  logic signed [20:0] s5_rotated [2];

  always_ff @(posedge clk) begin
    s5_forward    <= s4_forward;
    s5_rotated[0] <= rotated_i;
    s5_rotated[1] <= rotated_q;
    for (int n = 0; n < 2; n++) begin
      s5_head[n] <= s4_head[n];
    end
  end

  // ==========================================================================
  // Stage 6: scaling, inverse sums, notch zeroing, bank steering
  // ==========================================================================

  // Forward results are scaled by 2^-15, inverse twiddle products by 2^-14.
  // The inverse product stays within 18 bits, so 20 bits hold it exactly.
  logic signed [19:0] head_wide  [2];
  logic signed [19:0] twist      [2];
  logic [15:0]        sum_top    [2];
  logic [15:0]        sum_bottom [2];
  logic [15:0]        out_top    [2];
  logic [15:0]        out_bottom [2];

  // The notch flags arrive from the notch unit with little time left, so every
  // zeroed case is formed first and the flags only select. They are raised in
  // pass 8 alone, which is an inverse pass.
  for (genvar n = 0; n < 2; n++) begin : g_write
    assign head_wide[n]  = 20'(s5_head[n]);
    assign twist[n]      = s5_rotated[n][19:0];
    assign sum_top[n]    = s5_forward ? s5_head[n] : sat16(head_wide[n] + twist[n]);
    assign sum_bottom[n] = s5_forward ? sat16(s5_rotated[n][20:1]) : sat16(head_wide[n] - twist[n]);

    always_comb begin
      case ({zero_top, zero_bottom})
        2'b00   : begin
          out_top[n]    = sum_top[n];
          out_bottom[n] = sum_bottom[n];
        end
        2'b01   : begin
          out_top[n]    = s5_head[n];
          out_bottom[n] = s5_head[n];
        end
        2'b10   : begin
          out_top[n]    = sat16(twist[n]);
          out_bottom[n] = sat16(20'sd0 - twist[n]);
        end
        default : begin
          out_top[n]    = 16'd0;
          out_bottom[n] = 16'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    result0 <= bottom_to_bank0 ? {out_bottom[1], out_bottom[0]} : {out_top[1], out_top[0]};
    result1 <= bottom_to_bank0 ? {out_top[1], out_top[0]} : {out_bottom[1], out_bottom[0]};
  end

endmodule
