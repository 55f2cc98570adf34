// ============================================================================
// sqm_config.sv : host-visible configuration and status registers
// ============================================================================

module sqm_config #(
  parameter int TAPS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register bus from the packet parser
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        malformed,

  // Status inputs
  input  logic [31:0] overflow_count,
  input  logic [31:0] lost_dumps,
  input  logic [31:0] hop_count,
  input  logic [31:0] max_transform_cycles,
  input  logic [31:0] max_correlator_cycles,
  input  logic [31:0] notch_energy,
  input  logic [31:0] notched_bins,
  input  logic [31:0] flags,
  input  logic [31:0] blanked_count,
  input  logic [31:0] samples_in,
  output logic [31:0] malformed_count,

  // Channels
  output logic [11:0] chan_enable,
  output logic [11:0] chan_fresh,
  output logic [59:0] prn,

  // Blanker
  output logic [7:0]  blank_ratio,
  output logic [3:0]  blank_shift,
  output logic [3:0]  blank_guard,

  // Notch
  output logic [2:0]  notch_alpha,
  output logic [3:0]  notch_hold,
  output logic        notch_enable,
  output logic        notch_measure,
  output logic [15:0] notch_thresh,
  output logic [15:0] floor_up,
  output logic [15:0] floor_down,

  // Metric
  output logic [3:0]  metric_shift,
  output logic [2:0]  metric_persistence,
  output logic [31:0] energy_limit
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [5:0] ADDR_ID                    = 6'h00;
  localparam logic [5:0] ADDR_TAPS                  = 6'h01;
  localparam logic [5:0] ADDR_CHAN_ENABLE           = 6'h02;
  localparam logic [5:0] ADDR_PRN_FIRST             = 6'h03;
  localparam logic [5:0] ADDR_PRN_LAST              = 6'h0E;
  localparam logic [5:0] ADDR_BLANK_CONFIG          = 6'h10;
  localparam logic [5:0] ADDR_NOTCH_CONFIG          = 6'h11;
  localparam logic [5:0] ADDR_NOTCH_THRESH          = 6'h12;
  localparam logic [5:0] ADDR_FLOOR_STEP            = 6'h13;
  localparam logic [5:0] ADDR_METRIC_CONFIG         = 6'h14;
  localparam logic [5:0] ADDR_ENERGY_LIMIT          = 6'h15;
  localparam logic [5:0] ADDR_OVERFLOW_COUNT        = 6'h20;
  localparam logic [5:0] ADDR_LOST_DUMPS            = 6'h21;
  localparam logic [5:0] ADDR_MALFORMED_COUNT       = 6'h22;
  localparam logic [5:0] ADDR_HOP_COUNT             = 6'h23;
  localparam logic [5:0] ADDR_MAX_TRANSFORM_CYCLES  = 6'h24;
  localparam logic [5:0] ADDR_MAX_CORRELATOR_CYCLES = 6'h25;
  localparam logic [5:0] ADDR_NOTCH_ENERGY          = 6'h26;
  localparam logic [5:0] ADDR_NOTCHED_BINS          = 6'h27;
  localparam logic [5:0] ADDR_FLAGS                 = 6'h28;
  localparam logic [5:0] ADDR_BLANKED_COUNT         = 6'h29;
  localparam logic [5:0] ADDR_SAMPLES_IN            = 6'h2A;
  localparam logic [5:0] ADDR_FLAG_LATCH            = 6'h2B;

  localparam logic [31:0] ID_VALUE   = 32'h53514D02;
  localparam logic [31:0] TAPS_VALUE = 32'(TAPS);

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic        write_valid;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic        write_chan_enable;
  logic        write_prn;
  logic        write_flag_latch;
  logic [3:0]  prn_channel;
  logic [15:0] blank_config;
  logic [8:0]  notch_config;
  logic [6:0]  metric_config;

  // ==========================================================================
  // Parser event clock
  // ==========================================================================

  // The write word and the malformed count change only on a parser event
  logic parser_enable;
  logic parser_clk;

  assign parser_enable = reg_write || malformed;

  sqm_clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (parser_enable),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  // Writes are registered here, a cycle after the parser, so that the decode
  // and the clock gate enable start from flops beside the register bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= reg_write;
    end
  end

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else if (reg_write) begin
      write_addr <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  assign write_chan_enable = write_valid && (write_addr == ADDR_CHAN_ENABLE);
  assign write_prn         = write_valid && (write_addr >= ADDR_PRN_FIRST) && (write_addr <= ADDR_PRN_LAST);
  assign prn_channel       = 4'(write_addr - ADDR_PRN_FIRST);
  assign write_flag_latch  = write_valid && (write_addr == ADDR_FLAG_LATCH);

  // ==========================================================================
  // Register bank clock
  // ==========================================================================

  logic config_clk;

  sqm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  // chan_fresh is high for one cycle, together with the new enable, on every
  // bit that goes from 0 to 1. The correlator restarts those channels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_fresh <= '0;
    end else begin
      chan_fresh <= write_chan_enable ? (write_data[11:0] & ~chan_enable) : 12'd0;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_enable <= '0;
    end else if (write_chan_enable) begin
      chan_enable <= write_data[11:0];
    end
  end

  // A PRN write to an enabled channel is dropped, because the running code
  // generator and the dump in progress were set up with the old PRN.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      prn <= '0;
    end else begin
      for (int channel = 0; channel < 12; channel++) begin
        if (write_prn && prn_channel == 4'(channel) && !chan_enable[channel]) begin
          prn[channel*5 +: 5] <= write_data[4:0];
        end
      end
    end
  end

  // ==========================================================================
  // Processing configuration
  // ==========================================================================

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_config  <= '0;
      notch_config  <= '0;
      notch_thresh  <= '0;
      floor_up      <= '0;
      floor_down    <= '0;
      metric_config <= '0;
      energy_limit  <= 32'hFFFFFFFF;
    end else if (write_valid) begin
      case (write_addr)
        ADDR_BLANK_CONFIG: begin
          blank_config <= write_data[15:0];
        end
        ADDR_NOTCH_CONFIG: begin
          notch_config <= write_data[8:0];
        end
        ADDR_NOTCH_THRESH: begin
          notch_thresh <= write_data[15:0];
        end
        ADDR_FLOOR_STEP: begin
          floor_up   <= write_data[15:0];
          floor_down <= write_data[31:16];
        end
        ADDR_METRIC_CONFIG: begin
          metric_config <= write_data[6:0];
        end
        ADDR_ENERGY_LIMIT: begin
          energy_limit <= write_data;
        end
        default: begin
        end
      endcase
    end
  end

  assign blank_ratio        = blank_config[7:0];
  assign blank_shift        = blank_config[11:8];
  assign blank_guard        = blank_config[15:12];
  assign notch_alpha        = notch_config[2:0];
  assign notch_hold         = notch_config[7:4];
  assign notch_enable       = notch_config[8];
  assign notch_measure      = notch_config[3];
  assign metric_shift       = metric_config[3:0];
  assign metric_persistence = metric_config[6:4];

  // ==========================================================================
  // Malformed packet count
  // ==========================================================================

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= '0;
    end else if (malformed) begin
      malformed_count <= malformed_count + 32'd1;
    end
  end

  // ==========================================================================
  // Latched flags
  // ==========================================================================

  logic [31:0] flag_latch;
  logic [31:0] flag_clear;

  assign flag_clear = write_flag_latch ? write_data : 32'd0;

  // The latch runs on the ungated clock, because a flag can rise in any
  // cycle. A flag that is high in the cycle of its clear keeps its bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_latch <= '0;
    end else begin
      flag_latch <= flags | (flag_latch & ~flag_clear);
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  // The read runs in three registered stages so that no path crosses the
  // strip with more than an OR behind it: decoded selects, one register per
  // group of sources, fed only from those sources and 0 when none is
  // selected, and reg_rdata. The parser holds the address three cycles.
  logic [47:0] read_select;
  logic [31:0] intake_read;
  logic [31:0] transform_read;
  logic [31:0] correlator_read;
  logic [31:0] host_read;
  logic [31:0] correlator_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= 48'd1 << reg_addr;
    end
  end

  // Channel registers and correlator counts
  always_comb begin
    correlator_value = ({32{read_select[ADDR_CHAN_ENABLE]}}           & {20'd0, chan_enable})  |
                       ({32{read_select[ADDR_LOST_DUMPS]}}            & lost_dumps)            |
                       ({32{read_select[ADDR_MAX_CORRELATOR_CYCLES]}} & max_correlator_cycles);
    for (int channel = 0; channel < 12; channel++) begin
      correlator_value[4:0] = correlator_value[4:0] |
                              ({5{read_select[int'(ADDR_PRN_FIRST) + channel]}} & prn[channel*5 +: 5]);
    end
  end

  // Group registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_read     <= '0;
      transform_read  <= '0;
      correlator_read <= '0;
      host_read       <= '0;
    end else begin
      intake_read     <= ({32{read_select[ADDR_OVERFLOW_COUNT]}}        & overflow_count)          |
                         ({32{read_select[ADDR_SAMPLES_IN]}}            & samples_in)              |
                         ({32{read_select[ADDR_BLANKED_COUNT]}}         & blanked_count)           |
                         ({32{read_select[ADDR_BLANK_CONFIG]}}          & {16'd0, blank_config});
      transform_read  <= ({32{read_select[ADDR_HOP_COUNT]}}             & hop_count)               |
                         ({32{read_select[ADDR_MAX_TRANSFORM_CYCLES]}}  & max_transform_cycles)    |
                         ({32{read_select[ADDR_NOTCH_ENERGY]}}          & notch_energy)            |
                         ({32{read_select[ADDR_NOTCHED_BINS]}}          & notched_bins)            |
                         ({32{read_select[ADDR_NOTCH_CONFIG]}}          & {23'd0, notch_config})   |
                         ({32{read_select[ADDR_NOTCH_THRESH]}}          & {16'd0, notch_thresh})   |
                         ({32{read_select[ADDR_FLOOR_STEP]}}            & {floor_down, floor_up});
      correlator_read <= correlator_value;
      host_read       <= ({32{read_select[ADDR_ID]}}                    & ID_VALUE)                |
                         ({32{read_select[ADDR_TAPS]}}                  & TAPS_VALUE)              |
                         ({32{read_select[ADDR_METRIC_CONFIG]}}         & {25'd0, metric_config})  |
                         ({32{read_select[ADDR_ENERGY_LIMIT]}}          & energy_limit)            |
                         ({32{read_select[ADDR_FLAGS]}}                 & flags)                   |
                         ({32{read_select[ADDR_FLAG_LATCH]}}            & flag_latch)              |
                         ({32{read_select[ADDR_MALFORMED_COUNT]}}       & malformed_count);
    end
  end

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= intake_read | transform_read | correlator_read | host_read;
    end
  end

endmodule
