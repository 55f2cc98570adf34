// ============================================================================
// sqm_metric.sv : tap metrics, smoothing, threshold tests and flags
// ============================================================================

module sqm_metric #(
  parameter int TAPS = 7
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Dump buffer
  input  logic                     dump_valid,
  input  logic [4:0]               dump_prn,
  input  logic [31:0]              dump_energy,
  input  logic [TAPS*64-1:0]       dump_data,
  output logic                     metric_done,

  // Configuration
  input  logic [3:0]               metric_shift,
  input  logic [2:0]               metric_persistence,
  input  logic [31:0]              energy_limit,

  // Threshold bank port
  output logic                     threshold_a_men,
  output logic                     threshold_a_wen,
  output logic                     threshold_a_ren,
  output logic [7:0]               threshold_a_addr,
  output logic [31:0]              threshold_a_din,
  input  logic [31:0]              threshold_a_dout,

  // Metric bank port
  output logic                     metric_store_a_men,
  output logic                     metric_store_a_wen,
  output logic                     metric_store_a_ren,
  output logic [7:0]               metric_store_a_addr,
  output logic [63:0]              metric_store_a_din,
  input  logic [63:0]              metric_store_a_dout,

  // Host threshold bank requests
  input  logic                     threshold_host_req,
  input  logic                     threshold_host_write,
  input  logic [7:0]               threshold_host_addr,
  input  logic [31:0]              threshold_host_wdata,
  output logic                     threshold_host_grant,
  output logic                     threshold_host_rdata_valid,
  output logic [31:0]              threshold_host_rdata,

  // Host metric bank requests
  input  logic                     metric_host_req,
  input  logic [7:0]               metric_host_addr,
  output logic                     metric_host_grant,
  output logic                     metric_host_rdata_valid,
  output logic [63:0]              metric_host_rdata,

  // Flag packet
  output logic                     flag_valid,
  output logic [4:0]               flag_prn,
  output logic [(TAPS+1)*16-1:0]   flag_words,
  input  logic                     flag_taken,
  output logic [31:0]              flags
);

  localparam int K         = (TAPS - 1) / 2;
  localparam int CENTER    = K;
  localparam int SLOT_BITS = (K > 2) ? 2 : 1;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [4:0] {
    IDLE,
    MAGNITUDE,
    DIVIDE_LOAD,
    DIVIDE_SPREAD,
    RATIO_START,
    RATIO_WAIT,
    ASYMMETRY_START,
    ASYMMETRY_WAIT,
    TOTALS_READ,
    TOTALS_WAIT_1,
    TOTALS_WAIT_2,
    TOTALS_CAPTURE,
    TAP_READ,
    TAP_READ_LIMIT,
    TAP_WAIT,
    TAP_DIFFERENCE,
    TAP_SHIFT,
    TAP_ADD,
    TAP_WRITE,
    FINISH
  } state_t;

  state_t               state;
  logic [4:0]           prn_q;
  logic [3:0]           shift_q;
  logic [2:0]           persistence_q;
  logic                 efail_q;
  logic [SLOT_BITS-1:0] slot;
  logic                 dump_used;
  logic                 start_evaluation;
  logic                 bank_busy;

  assign start_evaluation = (state == IDLE) && dump_valid && !dump_used && !flag_valid;
  assign bank_busy        = (state >= TOTALS_READ);

  // ==========================================================================
  // Evaluation clock
  // ==========================================================================

  // The evaluation registers, the divider and the bank port words run only
  // while a dump is evaluated or a host request is waiting. The enable leads
  // every load of those registers, the start of an evaluation included.
  logic evaluation_enable;
  logic evaluation_clk;

  assign evaluation_enable = (state != IDLE)
                           || (dump_valid && !dump_used && !flag_valid)
                           || threshold_host_req
                           || metric_host_req;

  sqm_clock_gate u_evaluation_gate (
    .clk         (clk),
    .enable      (evaluation_enable),
    .test_enable (scan_en),
    .gated_clk   (evaluation_clk)
  );

  // ==========================================================================
  // Dump buffer release
  // ==========================================================================

  // metric_done stays high from the last tap read until the correlator drops
  // dump_valid. The used flag keeps a buffer from being evaluated twice.
  logic [3:0] select_index;

  assign metric_done = dump_valid && dump_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_used <= 1'b0;
    end else if (!dump_valid) begin
      dump_used <= 1'b0;
    end else if (state == MAGNITUDE && select_index == 4'(TAPS - 1)) begin
      dump_used <= 1'b1;
    end
  end

  // ==========================================================================
  // Tap magnitudes
  // ==========================================================================

  logic               select_valid;
  logic               absolute_valid;
  logic               order_valid;
  logic [3:0]         stored_count;
  logic signed [31:0] select_i;
  logic signed [31:0] select_q;
  logic [31:0]        absolute_i;
  logic [31:0]        absolute_q;
  logic [31:0]        larger;
  logic [30:0]        smaller_half;
  logic [32:0]        magnitude [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid   <= 1'b0;
      absolute_valid <= 1'b0;
      order_valid    <= 1'b0;
    end else begin
      select_valid   <= (state == MAGNITUDE) && (select_index < 4'(TAPS));
      absolute_valid <= select_valid;
      order_valid    <= absolute_valid;
    end
  end

  // Both counts are cleared at the start of an evaluation, the one idle cycle
  // in which the gate is open.
  always_ff @(posedge evaluation_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_index <= '0;
      stored_count <= '0;
    end else begin
      if (state == IDLE) begin
        select_index <= '0;
        stored_count <= '0;
      end else if (state == MAGNITUDE) begin
        if (select_index < 4'(TAPS)) begin
          select_index <= select_index + 4'd1;
        end
        if (order_valid) begin
          stored_count <= stored_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge evaluation_clk) begin
    select_i     <= dump_data[64*select_index +: 32];
    select_q     <= dump_data[64*select_index + 32 +: 32];
    absolute_i   <= select_i[31] ? 32'(-select_i) : select_i;
    absolute_q   <= select_q[31] ? 32'(-select_q) : select_q;
    larger       <= (absolute_i >= absolute_q) ? absolute_i : absolute_q;
    smaller_half <= (absolute_i >= absolute_q) ? absolute_q[31:1] : absolute_i[31:1];
  end

  // Magnitude store
  logic magnitude_clk;

  sqm_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (order_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int t = 0; t < TAPS - 1; t++) begin
      magnitude[t] <= magnitude[t + 1];
    end
    magnitude[TAPS - 1] <= {1'b0, larger} + {2'b00, smaller_half};
  end

  // ==========================================================================
  // Ratio and asymmetry divisions
  // ==========================================================================

  logic [32:0]        early;
  logic [32:0]        late;
  logic [33:0]        sum;
  logic [32:0]        spread;
  logic               early_less;
  logic               divider_start;
  logic               divider_mode;
  logic               divider_done;
  logic [15:0]        quotient;
  logic [15:0]        ratio     [K];
  logic signed [15:0] asymmetry [K];

  always_ff @(posedge evaluation_clk) begin
    if (state == DIVIDE_LOAD) begin
      early <= magnitude[CENTER - 1 - int'(slot)];
      late  <= magnitude[CENTER + 1 + int'(slot)];
    end
    if (state == DIVIDE_SPREAD) begin
      sum        <= {1'b0, early} + {1'b0, late};
      spread     <= (early < late) ? (late - early) : (early - late);
      early_less <= (early < late);
    end
  end

  assign divider_start = (state == RATIO_START) || (state == ASYMMETRY_START);
  assign divider_mode  = (state == RATIO_START);

  sqm_divider u_divider (
    .clk        (evaluation_clk),
    .rst_n      (rst_n),
    .start      (divider_start),
    .ratio_mode (divider_mode),
    .numerator  (divider_mode ? sum : {1'b0, spread}),
    .divisor    (magnitude[CENTER]),
    .done       (divider_done),
    .quotient   (quotient)
  );

  // Results enter at the top and move down one place per tap. The tap in work
  // is then always at index 0, which keeps a select out of the adder paths.
  always_ff @(posedge evaluation_clk) begin
    if ((state == RATIO_WAIT && divider_done) || state == TAP_WRITE) begin
      for (int k = 0; k < K - 1; k++) begin
        ratio[k] <= ratio[k + 1];
      end
      ratio[K - 1] <= quotient;
    end
    if ((state == ASYMMETRY_WAIT && divider_done) || state == TAP_WRITE) begin
      for (int k = 0; k < K - 1; k++) begin
        asymmetry[k] <= asymmetry[k + 1];
      end
      asymmetry[K - 1] <= early_less ? -$signed(quotient) : $signed(quotient);
    end
  end

  // ==========================================================================
  // Smoothing
  // ==========================================================================

  logic               first_dump;
  logic [31:0]        count_q;
  logic [30:0]        history_q;
  logic [31:0]        ratio_smooth;
  logic [31:0]        asymmetry_smooth;
  logic signed [32:0] ratio_step;
  logic signed [32:0] asymmetry_step;
  logic [31:0]        ratio_target;
  logic [31:0]        asymmetry_target;
  logic [15:0]        ratio_min;
  logic [15:0]        ratio_max;
  logic [15:0]        asymmetry_max;

  assign ratio_target     = {ratio[0], 16'd0};
  assign asymmetry_target = {asymmetry[0], 16'd0};

  always_ff @(posedge evaluation_clk) begin
    case (state)
      TOTALS_CAPTURE: begin
        count_q    <= metric_store_a_dout[31:0];
        history_q  <= threshold_a_dout[30:0];
        first_dump <= (metric_store_a_dout[31:0] == 32'd0);
      end

      TAP_DIFFERENCE: begin
        ratio_smooth     <= metric_store_a_dout[31:0];
        asymmetry_smooth <= metric_store_a_dout[63:32];
        ratio_step       <= $signed({1'b0, ratio_target}) - $signed({1'b0, metric_store_a_dout[31:0]});
        asymmetry_step   <= $signed({asymmetry_target[31], asymmetry_target}) -
                            $signed({metric_store_a_dout[63], metric_store_a_dout[63:32]});
        ratio_min        <= threshold_a_dout[15:0];
        ratio_max        <= threshold_a_dout[31:16];
      end

      TAP_SHIFT: begin
        ratio_step     <= ratio_step >>> shift_q;
        asymmetry_step <= asymmetry_step >>> shift_q;
        asymmetry_max  <= slot[0] ? threshold_a_dout[31:16] : threshold_a_dout[15:0];
      end

      TAP_ADD: begin
        ratio_smooth     <= first_dump ? ratio_target : ratio_smooth + ratio_step[31:0];
        asymmetry_smooth <= first_dump ? asymmetry_target : asymmetry_smooth + asymmetry_step[31:0];
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Threshold tests
  // ==========================================================================

  logic [15:0] ratio_out;
  logic [15:0] asymmetry_out;
  logic [15:0] asymmetry_size;
  logic        tap_fail;
  logic        any_fail;
  logic        test;
  logic [31:0] history_next;
  logic [31:0] count_next;
  logic [7:0]  persistence_mask;
  logic        flag;

  assign ratio_out      = ratio_smooth[31:16];
  assign asymmetry_out  = asymmetry_smooth[31:16];
  assign asymmetry_size = asymmetry_out[15] ? 16'(-asymmetry_out) : asymmetry_out;
  assign tap_fail       = (ratio_out < ratio_min) || (ratio_out > ratio_max) || (asymmetry_size > asymmetry_max);

  assign test             = any_fail || efail_q;
  assign history_next     = {history_q, test};
  assign count_next       = (count_q == 32'hFFFFFFFF) ? count_q : count_q + 32'd1;
  assign persistence_mask = (persistence_q == 3'd0) ? 8'h01 : 8'((9'd1 << persistence_q) - 9'd1);
  assign flag             = ((history_next[7:0] & persistence_mask) == persistence_mask);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge evaluation_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      prn_q         <= '0;
      shift_q       <= '0;
      persistence_q <= '0;
      efail_q       <= 1'b0;
      slot          <= '0;
      any_fail      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_evaluation) begin
            prn_q         <= dump_prn;
            shift_q       <= metric_shift;
            persistence_q <= metric_persistence;
            efail_q       <= (dump_energy > energy_limit);
            state         <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          if (order_valid && stored_count == 4'(TAPS - 1)) begin
            slot  <= '0;
            state <= DIVIDE_LOAD;
          end
        end

        DIVIDE_LOAD: begin
          state <= DIVIDE_SPREAD;
        end

        DIVIDE_SPREAD: begin
          state <= RATIO_START;
        end

        RATIO_START: begin
          state <= RATIO_WAIT;
        end

        RATIO_WAIT: begin
          if (divider_done) begin
            state <= ASYMMETRY_START;
          end
        end

        ASYMMETRY_START: begin
          state <= ASYMMETRY_WAIT;
        end

        ASYMMETRY_WAIT: begin
          if (divider_done) begin
            if (slot == SLOT_BITS'(K - 1)) begin
              slot  <= '0;
              state <= TOTALS_READ;
            end else begin
              slot  <= slot + 1'b1;
              state <= DIVIDE_LOAD;
            end
          end
        end

        TOTALS_READ: begin
          any_fail <= 1'b0;
          state    <= TOTALS_WAIT_1;
        end

        TOTALS_WAIT_1: begin
          state <= TOTALS_WAIT_2;
        end

        TOTALS_WAIT_2: begin
          state <= TOTALS_CAPTURE;
        end

        TOTALS_CAPTURE: begin
          state <= TAP_READ;
        end

        TAP_READ: begin
          state <= TAP_READ_LIMIT;
        end

        TAP_READ_LIMIT: begin
          state <= TAP_WAIT;
        end

        TAP_WAIT: begin
          state <= TAP_DIFFERENCE;
        end

        TAP_DIFFERENCE: begin
          state <= TAP_SHIFT;
        end

        TAP_SHIFT: begin
          state <= TAP_ADD;
        end

        TAP_ADD: begin
          state <= TAP_WRITE;
        end

        TAP_WRITE: begin
          any_fail <= any_fail || tap_fail;
          if (slot == SLOT_BITS'(K - 1)) begin
            state <= FINISH;
          end else begin
            slot  <= slot + 1'b1;
            state <= TAP_READ;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Flag packet and flag register
  // ==========================================================================

  // The valid flag stays on the free clock, because the builder takes the
  // packet in any cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
    end else begin
      if (flag_taken) begin
        flag_valid <= 1'b0;
      end
      if (state == FINISH) begin
        flag_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge evaluation_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_prn   <= '0;
      flag_words <= '0;
      flags      <= '0;
    end else begin
      for (int pair = 0; pair < K; pair++) begin
        if (state == TAP_WRITE && slot == SLOT_BITS'(pair)) begin
          flag_words[32 + 32*pair +: 32] <= {asymmetry_out, ratio_out};
        end
      end
      if (state == FINISH) begin
        flag_prn         <= prn_q;
        flag_words[31:0] <= {flag, test, efail_q, 13'd0, history_next[15:0]};
        flags[prn_q]     <= flag;
      end
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // Host accesses are granted only while the evaluation leaves the banks alone.
  // Read data reaches the host three cycles after the grant, through the
  // output register of the wrapper.
  logic [2:0] threshold_host_pending;
  logic [2:0] metric_host_pending;
  logic [7:0] prn_base;

  assign threshold_host_grant       = threshold_host_req && !bank_busy;
  assign metric_host_grant          = metric_host_req && !bank_busy;
  assign threshold_host_rdata_valid = threshold_host_pending[2];
  assign metric_host_rdata_valid    = metric_host_pending[2];
  assign threshold_host_rdata       = threshold_a_dout;
  assign metric_host_rdata          = metric_store_a_dout;
  assign prn_base                   = {prn_q, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_host_pending <= '0;
      metric_host_pending    <= '0;
    end else begin
      threshold_host_pending <= {threshold_host_pending[1:0], threshold_host_grant && !threshold_host_write};
      metric_host_pending    <= {metric_host_pending[1:0], metric_host_grant};
    end
  end

  // Strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_a_men    <= 1'b0;
      threshold_a_wen    <= 1'b0;
      threshold_a_ren    <= 1'b0;
      metric_store_a_men <= 1'b0;
      metric_store_a_wen <= 1'b0;
      metric_store_a_ren <= 1'b0;
    end else begin
      threshold_a_men    <= 1'b0;
      threshold_a_wen    <= 1'b0;
      threshold_a_ren    <= 1'b0;
      metric_store_a_men <= 1'b0;
      metric_store_a_wen <= 1'b0;
      metric_store_a_ren <= 1'b0;

      // Host
      if (threshold_host_grant) begin
        threshold_a_men <= 1'b1;
        threshold_a_wen <= threshold_host_write;
        threshold_a_ren <= !threshold_host_write;
      end
      if (metric_host_grant) begin
        metric_store_a_men <= 1'b1;
        metric_store_a_ren <= 1'b1;
      end

      // Evaluation
      case (state)
        TOTALS_READ,
        TAP_READ: begin
          metric_store_a_men <= 1'b1;
          metric_store_a_ren <= 1'b1;
          threshold_a_men    <= 1'b1;
          threshold_a_ren    <= 1'b1;
        end

        TAP_READ_LIMIT: begin
          threshold_a_men <= 1'b1;
          threshold_a_ren <= 1'b1;
        end

        TAP_WRITE: begin
          metric_store_a_men <= 1'b1;
          metric_store_a_wen <= 1'b1;
        end

        FINISH: begin
          metric_store_a_men <= 1'b1;
          metric_store_a_wen <= 1'b1;
          threshold_a_men    <= 1'b1;
          threshold_a_wen    <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  // Addresses and write data
  always_ff @(posedge evaluation_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_a_addr    <= '0;
      threshold_a_din     <= '0;
      metric_store_a_addr <= '0;
      metric_store_a_din  <= '0;
    end else begin
      // Host
      if (threshold_host_grant) begin
        threshold_a_addr <= threshold_host_addr;
        threshold_a_din  <= threshold_host_wdata;
      end
      if (metric_host_grant) begin
        metric_store_a_addr <= metric_host_addr;
      end

      // Evaluation
      case (state)
        TOTALS_READ: begin
          metric_store_a_addr <= prn_base + 8'd4;
          threshold_a_addr    <= prn_base + 8'd7;
        end

        TAP_READ: begin
          metric_store_a_addr <= prn_base + 8'(slot);
          threshold_a_addr    <= prn_base + 8'(slot);
        end

        TAP_READ_LIMIT: begin
          threshold_a_addr <= prn_base + 8'd4 + 8'(slot >> 1);
        end

        TAP_WRITE: begin
          metric_store_a_addr <= prn_base + 8'(slot);
          metric_store_a_din  <= {asymmetry_smooth, ratio_smooth};
        end

        FINISH: begin
          metric_store_a_addr <= prn_base + 8'd4;
          metric_store_a_din  <= {32'd0, count_next};
          threshold_a_addr    <= prn_base + 8'd7;
          threshold_a_din     <= history_next;
        end

        default: begin
        end
      endcase
    end
  end

endmodule
