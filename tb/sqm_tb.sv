// ============================================================================
// sqm_tb.sv : self-checking top-level testbench for sqm
// ============================================================================

module sqm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Sizes (TAPS is the design's default, which the bench does not override)
  localparam int          TAPS            = 5;
  localparam int          K               = (TAPS - 1) / 2;
  localparam int          CHANNELS        = 12;
  localparam int          PRNS            = 32;
  localparam int          CONTEXT_AREA    = 21;
  localparam int          HOP             = 128;
  localparam int          DUMP_LENGTH     = 2 * TAPS;
  localparam int          FLAG_LENGTH     = 1 + K;
  localparam int          STATUS_LENGTH   = 3;
  localparam int          PACKET_WORDS    = 1 + (DUMP_LENGTH > 16 ? DUMP_LENGTH : 16);
  localparam int          HOP_CYCLES_GOAL = 2048;
  localparam logic [31:0] ID_VALUE        = 32'h5351_4D02;

  // Test tones. A tone of amplitude A puts a power of about 64 A^2 in its bin, which is
  // 2^22.5 here, and the two zeroed bins add 2 x 64 A^2 / 256 to NOTCH_ENERGY.
  localparam real         PI              = 3.14159265358979;
  localparam real         TONE_AMPLITUDE  = 300.0;
  localparam int          TONE_LOW_BIN    = 40;
  localparam int          TONE_HIGH_BIN   = 200;
  localparam logic [31:0] TONE_ENERGY     = 45000;

  // Every solution of i^2 + q^2 = 3,739,405 with i and q in 0..2047, q taken in reverse order
  localparam int          EQUAL_POWER_I [32] = '{
    54,   173,  254,  349,  461,  477,  659,  678,  758,  862,  947,  1042, 1059, 1203, 1213, 1294,
    1437, 1506, 1514, 1618, 1629, 1686, 1731, 1779, 1811, 1818, 1874, 1878, 1902, 1917, 1926, 1933
  };

  // Packet codes
  localparam logic [7:0]  CODE_WRITE      = 8'h01;
  localparam logic [7:0]  CODE_READ       = 8'h02;
  localparam logic [7:0]  CODE_READ_DATA  = 8'h81;
  localparam logic [7:0]  CODE_DUMP       = 8'h82;
  localparam logic [7:0]  CODE_FLAG       = 8'h83;
  localparam logic [7:0]  CODE_STATUS     = 8'h84;

  // Registers and bank windows
  localparam int          REG_ID              = 'h0000;
  localparam int          REG_TAPS            = 'h0001;
  localparam int          REG_CHAN_ENABLE     = 'h0002;
  localparam int          REG_PRN             = 'h0003;
  localparam int          REG_BLANK_CONFIG    = 'h0010;
  localparam int          REG_NOTCH_CONFIG    = 'h0011;
  localparam int          REG_NOTCH_THRESH    = 'h0012;
  localparam int          REG_FLOOR_STEP      = 'h0013;
  localparam int          REG_METRIC_CONFIG   = 'h0014;
  localparam int          REG_ENERGY_LIMIT    = 'h0015;
  localparam int          REG_OVERFLOW_COUNT  = 'h0020;
  localparam int          REG_MALFORMED_COUNT = 'h0022;
  localparam int          REG_HOP_COUNT       = 'h0023;
  localparam int          REG_NOTCH_ENERGY    = 'h0026;
  localparam int          REG_FLAGS           = 'h0028;
  localparam int          REG_SAMPLES_IN      = 'h002A;
  localparam int          REG_FLAG_LATCH      = 'h002B;
  localparam int          REGISTER_END        = 'h0030;
  localparam int          CONTEXT_BASE        = 'h1000;
  localparam int          CONTEXT_END         = 'h1200;
  localparam int          THRESHOLD_BASE      = 'h2000;
  localparam int          THRESHOLD_END       = 'h2100;
  localparam int          METRIC_BASE         = 'h3000;
  localparam int          METRIC_END          = 'h3200;

  // Counter block as read from OVERFLOW_COUNT on
  localparam int          COUNTERS            = 11;
  localparam int          C_OVERFLOW          = 0;
  localparam int          C_LOST              = 1;
  localparam int          C_MALFORMED         = 2;
  localparam int          C_HOPS              = 3;
  localparam int          C_MAX_TRANSFORM     = 4;
  localparam int          C_MAX_CORRELATOR    = 5;
  localparam int          C_NOTCH_ENERGY      = 6;
  localparam int          C_NOTCHED_BINS      = 7;
  localparam int          C_FLAGS             = 8;
  localparam int          C_BLANKED           = 9;
  localparam int          C_SAMPLES_IN        = 10;

  // Timing, ns
  localparam real         HOST_PERIOD     = 10.0;
  localparam real         SCAN_PERIOD     = 40.0;
  localparam real         FE_NOMINAL      = 61.09;
  localparam real         FE_BELOW        = 57.2;
  localparam real         FE_ABOVE        = 50.0;
  localparam real         DRIVE_DELAY     = 1.0;
  localparam real         FE_DRIVE_DELAY  = 2.0;
  localparam real         STROBE_LEAD     = 0.25;
  localparam real         EDGE_MARGIN     = 0.5;
  localparam real         CORE_PHASE      = 2.3;
  localparam real         REWRITE_PERIOD  = 400.0;
  localparam real         REPLY_TIMEOUT   = 100000.0;
  localparam real         DRAIN_TIMEOUT   = 300000.0;
  localparam real         LOSS_TIMEOUT    = 80000.0;
  localparam real         SETTLE_TIME     = 20000.0;
  localparam real         CORE_SLOW       = 80.0;
  localparam real         CORE_PULSE      = 40.0;
  localparam real         SHORT_PULSE     = 20.0;
  localparam real         REWRITE_GAP     = 1370.0;
  localparam real         FRAME_READ_TIME = 12000.0;
  localparam int          REWRITE_ROUNDS  = 300;

  // NOTCH_CONFIG bits and the notch settings of the measure phases
  localparam logic [31:0] NOTCH_MEASURE   = 32'h0000_0008;
  localparam logic [31:0] NOTCH_ENABLE    = 32'h0000_0100;
  localparam int          PHASES          = 4;
  localparam int          PHASE_MEASURE   = 0;
  localparam int          PHASE_ENABLE    = 1;
  localparam int          PHASE_OFF       = 2;
  localparam int          PHASE_BOTH      = 3;
  localparam logic [31:0] PHASE_BITS [PHASES] = '{NOTCH_MEASURE, NOTCH_ENABLE, 32'h0, NOTCH_ENABLE | NOTCH_MEASURE};

  // Packet checking modes
  localparam int          CHECK_EXACT     = 0;
  localparam int          CHECK_ORDERED   = 1;
  localparam int          CHECK_FRAMING   = 2;

  // Host output ready modes
  localparam int          READY_ALWAYS    = 0;
  localparam int          READY_HELD      = 1;
  localparam int          READY_RANDOM    = 2;

  // File and table sizes
  localparam int          SAMPLES_MAX     = 1 << 17;
  localparam int          SETUP_MAX       = 4096;
  localparam int          PACKET_MAX      = 1 << 14;
  localparam int          REPLY_SLOTS     = 64;
  localparam int          ERRORS_SHOWN    = 30;
  localparam int          FRAMES_MAX      = 64;
  localparam int          LOG_PACKETS     = 32;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk       = 1'b0;
  logic        fe_clk         = 1'b0;
  logic        host_clk       = 1'b0;
  logic        scan_clk       = 1'b0;
  logic        core_rst_n     = 1'b1;
  logic        fe_rst_n       = 1'b1;
  logic        host_rst_n     = 1'b1;
  logic        scan_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'h00;
  logic [7:0]  scan_out;
  logic [11:0] fe_i           = 12'h000;
  logic [11:0] fe_q           = 12'h000;
  logic        fe_valid       = 1'b0;
  logic [31:0] host_in_data   = 32'h0;
  logic        host_in_first  = 1'b0;
  logic        host_in_valid  = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_first;
  logic        host_out_valid;
  logic        host_out_ready = 1'b0;

  sqm dut (
    .core_clk       (core_clk),
    .fe_clk         (fe_clk),
    .host_clk       (host_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fe_rst_n       (fe_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_valid       (fe_valid),
    .host_in_data   (host_in_data),
    .host_in_first  (host_in_first),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_first (host_out_first),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     core_period = 7.142;
  real     fe_period   = FE_NOMINAL;
  bit      clocks_on   = 1'b0;
  realtime core_edge   = 0.0;
  realtime host_edge   = 0.0;
  realtime fe_edge     = 0.0;

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    wait (clocks_on);
    forever #(fe_period / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    wait (clocks_on);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge host_clk) host_edge = $realtime;
  always @(posedge fe_clk)   fe_edge   = $realtime;

  function automatic bit near_edge(input realtime last, input real period);
    realtime since;
    since = $realtime - last;
    return since < EDGE_MARGIN || since > period - EDGE_MARGIN;
  endfunction

  // Reset pins move only here, well clear of every rising edge
  task automatic wait_off_edges();
    while (near_edge(core_edge, core_period) || near_edge(host_edge, HOST_PERIOD) ||
           near_edge(fe_edge, fe_period))
      #0.1;
  endtask

  // Interface resets fall inside a core_clk cycle, where an asynchronous clear of core_clk logic
  // would change its nets between edges. The step on keeps the pin clear of host and fe edges.
  task automatic wait_core_phase();
    @(posedge core_clk);
    #(CORE_PHASE);
    wait_off_edges();
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string   test_name         = "";
  int      error_count       = 0;
  realtime watchdog_deadline = 5.0e6;

  function automatic void error(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void expect_equal(input string name, input logic [31:0] got,
                                       input logic [31:0] expected);
    if (got !== expected)
      error($sformatf("%s is %0d (0x%08h), expected %0d (0x%08h)", name, got, got, expected, expected));
  endfunction

  function automatic void finish_run(input string summary);
    $display("SUMMARY test=%s %s errors=%0d", test_name, summary, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void abort(input string message);
    error(message);
    finish_run($sformatf("aborted samples=%0d dumps=%0d flags=%0d", samples_sent, dumps_received,
                         flags_received));
  endfunction

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_deadline)
        abort("watchdog expired");
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [24:0] sample_file [0:SAMPLES_MAX-1];
  logic [32:0] setup_file  [0:SETUP_MAX-1];
  logic [32:0] dump_file   [0:PACKET_MAX-1];
  logic [32:0] flag_file   [0:PACKET_MAX-1];
  logic [32:0] count_file  [0:15];
  logic [32:0] event_file  [0:255];

  int          sample_total     = 0;
  int          expected_dumps   = 0;
  int          expected_flags   = 0;
  logic [31:0] expected_hops    = 0;
  logic [31:0] expected_blanked = 0;
  logic [31:0] expected_samples = 0;
  logic [31:0] expected_notched = 0;
  logic [31:0] expected_energy  = 0;

  // Cases are read from tests/cases beside the folder that holds this file, so that a patched
  // copy of the bench reads the cases of its own copy
  function automatic string case_root();
    string path;
    int    slashes;
    path    = `__FILE__;
    slashes = 0;
    for (int n = path.len() - 1; n >= 0; n--) begin
      if (path[n] == "/") begin
        slashes++;
        if (slashes == 2)
          return {path.substr(0, n), "tests/cases/"};
      end
    end
    return slashes == 1 ? "tests/cases/" : "../tests/cases/";
  endfunction

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      abort($sformatf("cannot open %s", path));
    $fclose(handle);
  endfunction

  function automatic void check_packet_file(input bit is_dump, input int packets);
    int          length;
    logic [7:0]  code;
    logic [32:0] header;
    length = is_dump ? DUMP_LENGTH : FLAG_LENGTH;
    code   = is_dump ? CODE_DUMP : CODE_FLAG;
    for (int n = 0; n <= packets; n++) begin
      header = is_dump ? dump_file[n * (length + 1)] : flag_file[n * (length + 1)];
      if (n == packets && !header[32])
        abort($sformatf("%s holds more than %0d packets", is_dump ? "dumps.hex" : "flags.hex", packets));
      if (n < packets && (header[32] || header[31:16] != {code, 8'(length)}))
        abort($sformatf("%s packet %0d has no %02h header", is_dump ? "dumps.hex" : "flags.hex", n, code));
    end
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    index;
    folder = {case_root(), name, "/"};

    for (int n = 0; n < SAMPLES_MAX; n++)
      sample_file[n] = 25'h100_0000;
    for (int n = 0; n < SETUP_MAX; n++)
      setup_file[n] = 33'h1_0000_0000;
    for (int n = 0; n < PACKET_MAX; n++) begin
      dump_file[n] = 33'h1_0000_0000;
      flag_file[n] = 33'h1_0000_0000;
    end
    for (int n = 0; n < 16; n++)
      count_file[n] = 33'h1_0000_0000;

    require_file({folder, "setup.hex"});
    require_file({folder, "samples.hex"});
    require_file({folder, "dumps.hex"});
    require_file({folder, "flags.hex"});
    require_file({folder, "counts.hex"});
    $readmemh({folder, "setup.hex"}, setup_file);
    $readmemh({folder, "samples.hex"}, sample_file);
    $readmemh({folder, "dumps.hex"}, dump_file);
    $readmemh({folder, "flags.hex"}, flag_file);
    $readmemh({folder, "counts.hex"}, count_file);

    // Counts
    for (index = 0; index < 7; index++)
      if (count_file[index][32])
        abort($sformatf("%scounts.hex has fewer than 7 values", folder));
    expected_hops    = count_file[0][31:0];
    expected_blanked = count_file[1][31:0];
    expected_samples = count_file[2][31:0];
    expected_dumps   = int'(count_file[3][31:0]);
    expected_flags   = int'(count_file[4][31:0]);
    expected_notched = count_file[5][31:0];
    expected_energy  = count_file[6][31:0];

    // Samples
    sample_total = 0;
    while (sample_total < SAMPLES_MAX && !sample_file[sample_total][24])
      sample_total++;
    if (sample_total != int'(expected_samples))
      abort($sformatf("%ssamples.hex holds %0d samples, counts.hex says %0d", folder, sample_total,
                      expected_samples));

    // Packets
    if (expected_dumps * (DUMP_LENGTH + 1) >= PACKET_MAX || expected_flags * (FLAG_LENGTH + 1) >= PACKET_MAX)
      abort("case holds more packets than the bench tables");
    check_packet_file(1'b1, expected_dumps);
    check_packet_file(1'b0, expected_flags);

    $display("case %s: %0d samples, %0d hops, %0d dumps, %0d flags", name, sample_total, expected_hops,
             expected_dumps, expected_flags);
    watchdog_deadline = $realtime + sample_total * 2.0 * fe_period + 1.5e6;
  endtask

  // ==========================================================================
  // Register and bank model
  // ==========================================================================

  logic [31:0] register_shadow  [0:REGISTER_END-1];
  logic [31:0] context_shadow   [0:2*256-1];
  logic [31:0] threshold_shadow [0:255];
  logic [31:0] context_staged        = 32'h0;
  bit          channel_active   [0:CHANNELS-1];
  bit          prn_active       [0:PRNS-1];
  bit          traffic_started       = 1'b0;
  int          malformed_expected    = 0;

  // Flag bits of the FLAG packets received since the last core reset, and of the last packet
  // of each PRN. FLAG_LATCH holds at least flags_seen and only PRNs that have run.
  logic [31:0] flags_seen            = 32'h0;
  logic [31:0] flags_last            = 32'h0;

  function automatic logic [31:0] register_mask(input int address);
    case (address)
      REG_CHAN_ENABLE:   return 32'h0000_0FFF;
      REG_BLANK_CONFIG:  return 32'h0000_FFFF;
      REG_NOTCH_CONFIG:  return 32'h0000_01FF;
      REG_NOTCH_THRESH:  return 32'h0000_FFFF;
      REG_FLOOR_STEP:    return 32'hFFFF_FFFF;
      REG_METRIC_CONFIG: return 32'h0000_007F;
      REG_ENERGY_LIMIT:  return 32'hFFFF_FFFF;
      default:           return (address >= REG_PRN && address < REG_PRN + CHANNELS) ? 32'h1F : 32'h0;
    endcase
  endfunction

  function automatic bit address_readable(input int address);
    return address < REGISTER_END ||
           (address >= CONTEXT_BASE && address < CONTEXT_END) ||
           (address >= THRESHOLD_BASE && address < THRESHOLD_END) ||
           (address >= METRIC_BASE && address < METRIC_END);
  endfunction

  function automatic bit address_writable(input int address);
    int word;
    if (address == REG_FLAG_LATCH)
      return 1'b1;
    if (address < REGISTER_END)
      return register_mask(address) != 0;
    if (address >= CONTEXT_BASE && address < CONTEXT_END) begin
      word = (address - CONTEXT_BASE) >> 1;
      return word % CONTEXT_AREA == 0 && word / CONTEXT_AREA < CHANNELS;
    end
    return address >= THRESHOLD_BASE && address < THRESHOLD_END;
  endfunction

  function automatic bit packet_good(input logic [7:0] code, input logic [7:0] length,
                                     input logic [15:0] address);
    if (code != CODE_WRITE && code != CODE_READ)
      return 1'b0;
    if (length == 0 || length > 16)
      return 1'b0;
    for (int w = 0; w < int'(length); w++) begin
      if (code == CODE_WRITE && !address_writable(int'(address) + w))
        return 1'b0;
      if (code == CODE_READ && !address_readable(int'(address) + w))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Channels that have run own their context state, and their PRNs own metrics and history
  function automatic void mark_traffic();
    traffic_started = 1'b1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (register_shadow[REG_CHAN_ENABLE][ch]) begin
        channel_active[ch] = 1'b1;
        prn_active[register_shadow[REG_PRN + ch][4:0]] = 1'b1;
      end
    end
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < REGISTER_END; a++)
      register_shadow[a] = 32'h0;
    register_shadow[REG_ID]           = ID_VALUE;
    register_shadow[REG_TAPS]         = TAPS;
    register_shadow[REG_ENERGY_LIMIT] = 32'hFFFF_FFFF;
    for (int w = 0; w < 2 * 256; w++)
      context_shadow[w] = 32'h0;
    for (int w = 0; w < 256; w++)
      threshold_shadow[w] = 32'h0;
    for (int ch = 0; ch < CHANNELS; ch++)
      channel_active[ch] = 1'b0;
    for (int p = 0; p < PRNS; p++)
      prn_active[p] = 1'b0;
    context_staged     = 32'h0;
    traffic_started    = 1'b0;
    malformed_expected = 0;
  endfunction

  function automatic void shadow_write(input int address, input logic [31:0] value);
    int half;
    if (address >= REG_PRN && address < REG_PRN + CHANNELS &&
        register_shadow[REG_CHAN_ENABLE][address - REG_PRN]) begin
      // PRN of a running channel: the write is ignored
    end else if (address == REG_FLAG_LATCH) begin
      // Clears are sent only while the flags they touch cannot change, so flags_last holds them
      flags_seen = (flags_seen & ~value) | (flags_last & value);
    end else if (address < REGISTER_END) begin
      register_shadow[address] = value & register_mask(address);
    end else if (address >= CONTEXT_BASE && address < CONTEXT_END) begin
      half = address - CONTEXT_BASE;
      if (half % 2 == 0) begin
        context_staged = value;
      end else begin
        context_shadow[half - 1] = context_staged;
        context_shadow[half]     = value;
      end
    end else begin
      threshold_shadow[address - THRESHOLD_BASE] = value;
    end
    if (traffic_started)
      mark_traffic();
  endfunction

  // Value that a READ of one address must return, when the bench knows it
  function automatic bit expected_word(input int address, output logic [31:0] value);
    int word;
    int offset;
    value = 32'h0;
    if (address < REG_OVERFLOW_COUNT) begin
      value = register_shadow[address];
      return 1'b1;
    end
    if (address == REG_MALFORMED_COUNT) begin
      value = malformed_expected;
      return 1'b1;
    end
    if (address == REG_FLAG_LATCH)
      return !traffic_started;
    if (address < REGISTER_END)
      return !traffic_started || address > REG_SAMPLES_IN;
    if (address >= CONTEXT_BASE && address < CONTEXT_END) begin
      word   = (address - CONTEXT_BASE) >> 1;
      offset = word % CONTEXT_AREA;
      if (word >= CONTEXT_AREA * CHANNELS || offset > 2 + 2 * TAPS)
        return 1'b1;
      if (offset == 0) begin
        value = context_shadow[address - CONTEXT_BASE];
        return 1'b1;
      end
      return !channel_active[word / CONTEXT_AREA];
    end
    if (address >= THRESHOLD_BASE && address < THRESHOLD_END) begin
      word  = address - THRESHOLD_BASE;
      value = threshold_shadow[word];
      return word % 8 != 7 || !prn_active[word / 8];
    end
    if (address >= METRIC_BASE && address < METRIC_END) begin
      word = (address - METRIC_BASE) >> 1;
      return (word % 8 >= K && word % 8 != 4) || !prn_active[word / 8];
    end
    return 1'b0;
  endfunction

  // Highest PRN pair that no channel is set to, so host traffic there leaves flags alone
  function automatic int unused_prn_pair();
    bit used [0:PRNS-1];
    for (int p = 0; p < PRNS; p++)
      used[p] = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++)
      used[register_shadow[REG_PRN + ch][4:0]] = 1'b1;
    for (int p = PRNS - 2; p >= 0; p--)
      if (!used[p] && !used[p + 1])
        return p;
    return 0;
  endfunction

  function automatic logic [31:0] active_prns();
    logic [31:0] mask;
    mask = 32'h0;
    for (int p = 0; p < PRNS; p++)
      mask[p] = prn_active[p];
    return mask;
  endfunction

  // FLAG_LATCH read while flags may still rise, against the flags seen when the READ was sent
  function automatic void check_latch_bounds(input string name, input logic [31:0] value,
                                             input logic [31:0] seen);
    if ((value & seen) !== seen)
      error($sformatf("%s is 0x%08h, missing raised flags 0x%08h", name, value, seen & ~value));
    if ((value & ~(seen | active_prns())) !== 32'h0)
      error($sformatf("%s is 0x%08h, with bits 0x%08h of PRNs that never ran", name, value,
                      value & ~(seen | active_prns())));
  endfunction

  // ==========================================================================
  // Host input stream
  // ==========================================================================

  // Each entry is {first, word}
  logic [32:0] host_in_queue [$];
  bit          host_in_taken        = 1'b0;
  int          host_in_count        = 0;
  int          host_in_count_at_cut = 0;

  function automatic void host_in_present();
    host_in_valid = host_in_queue.size() != 0;
    host_in_first = host_in_valid ? host_in_queue[0][32] : 1'b0;
    host_in_data  = host_in_valid ? host_in_queue[0][31:0] : 32'h0;
  endfunction

  // Inputs change shortly after each rising edge
  initial begin
    forever begin
      @(posedge host_clk);
      #(DRIVE_DELAY);
      if (host_in_taken)
        void'(host_in_queue.pop_front());
      host_in_taken = 1'b0;
      host_in_present();
      host_out_ready = next_out_ready();
    end
  end

  // ==========================================================================
  // Host requests
  // ==========================================================================

  logic [15:0] reply_address [$];
  logic [7:0]  reply_length  [$];
  int          reply_ticket  [$];
  logic [31:0] reply_store   [0:REPLY_SLOTS-1][0:15];
  bit          reply_lost    [0:REPLY_SLOTS-1];
  logic [31:0] reply         [0:15];
  int          read_issued   = 0;
  int          read_answered = 0;
  int          reads_checked = 0;

  function automatic int read_request(input logic [15:0] address, input logic [7:0] length);
    host_in_queue.push_back({1'b1, CODE_READ, length, address});
    reply_address.push_back(address);
    reply_length.push_back(length);
    reply_ticket.push_back(read_issued);
    read_issued++;
    return read_issued - 1;
  endfunction

  // Queue one packet and record what the block must do with it
  function automatic void send_packet(input logic [7:0] code, input logic [7:0] length,
                                      input logic [15:0] address, input logic [31:0] words [$]);
    bit good;
    good = packet_good(code, length, address);
    if (good && code == CODE_READ) begin
      void'(read_request(address, length));
      return;
    end
    host_in_queue.push_back({1'b1, code, length, address});
    if (code == CODE_WRITE)
      foreach (words[w])
        host_in_queue.push_back({1'b0, words[w]});
    if (!good)
      malformed_expected++;
    else
      foreach (words[w])
        shadow_write(int'(address) + w, words[w]);
  endfunction

  // WRITE that stops short of its length, so that the next header cuts it. The words sent
  // stay written, and the cut counts once more.
  function automatic void send_cut_write(input logic [7:0] length, input logic [15:0] address,
                                         input logic [31:0] words [$]);
    bit good;
    good = packet_good(CODE_WRITE, length, address);
    host_in_queue.push_back({1'b1, CODE_WRITE, length, address});
    foreach (words[w])
      host_in_queue.push_back({1'b0, words[w]});
    malformed_expected += good ? 1 : 2;
    if (good)
      foreach (words[w])
        shadow_write(int'(address) + w, words[w]);
  endfunction

  function automatic void send_write(input int address, input logic [31:0] words [$]);
    send_packet(CODE_WRITE, 8'(words.size()), 16'(address), words);
  endfunction

  task automatic read_block(input int address, input int length);
    int  ticket;
    real waited;
    ticket = read_request(16'(address), 8'(length));
    waited = 0.0;
    while (read_answered <= ticket) begin
      #(HOST_PERIOD);
      waited += HOST_PERIOD;
      if (waited > REPLY_TIMEOUT)
        abort($sformatf("no READ_DATA for READ 0x%04h length %0d", address, length));
    end
    if (reply_lost[ticket % REPLY_SLOTS])
      error($sformatf("READ 0x%04h length %0d was lost", address, length));
    for (int w = 0; w < length; w++)
      reply[w] = reply_store[ticket % REPLY_SLOTS][w];
  endtask

  task automatic read_check(input int address, input int length);
    logic [31:0] value;
    logic [31:0] seen;
    seen = flags_seen;
    read_block(address, length);
    for (int w = 0; w < length; w++) begin
      if (expected_word(address + w, value)) begin
        if (reply[w] !== value)
          error($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h", address + w, reply[w], value));
      end else if (address + w == REG_FLAG_LATCH) begin
        check_latch_bounds("FLAG_LATCH", reply[w], seen);
      end
    end
    reads_checked++;
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    read_block(address, 1);
    value = reply[0];
  endtask

  logic [31:0] counters [0:COUNTERS-1];

  task automatic read_counters();
    read_block(REG_OVERFLOW_COUNT, COUNTERS);
    for (int n = 0; n < COUNTERS; n++)
      counters[n] = reply[n];
  endtask

  // WRITE, READ and WRITE of one register queued back to back. The READ must
  // return the first value and the READ after them the second.
  task automatic read_between_writes(input int address, input logic [31:0] first,
                                     input logic [31:0] second);
    logic [31:0] words [$];
    logic [31:0] value;
    int          ticket;
    words = '{first};
    send_write(address, words);
    void'(expected_word(address, value));
    ticket = read_request(16'(address), 8'd1);
    words = '{second};
    send_write(address, words);
    read_check(address, 1);
    if (reply_store[ticket % REPLY_SLOTS][0] !== value)
      error($sformatf("READ 0x%04h between WRITEs returned 0x%08h, expected 0x%08h", address,
                      reply_store[ticket % REPLY_SLOTS][0], value));
  endtask

  // Configuration, context host words and the thresholds of the channels
  task automatic check_configuration();
    read_check(REG_ID, 16);
    read_check(REG_BLANK_CONFIG, 16);
    for (int ch = 0; ch < CHANNELS; ch++)
      read_check(CONTEXT_BASE + 2 * CONTEXT_AREA * ch, 2);
    for (int ch = 0; ch < CHANNELS; ch++)
      read_check(THRESHOLD_BASE + 8 * register_shadow[REG_PRN + ch][4:0], 8);
  endtask

  // ==========================================================================
  // Host output collector
  // ==========================================================================

  int          out_ready_mode = READY_ALWAYS;
  logic [15:0] ready_lfsr     = 16'hACE1;

  function automatic logic next_out_ready();
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (out_ready_mode)
      READY_HELD:   return 1'b0;
      READY_RANDOM: return ready_lfsr[0] | ready_lfsr[1];
      default:      return 1'b1;
    endcase
  endfunction

  logic [31:0] packet [0:PACKET_WORDS-1];
  int          packet_fill     = 0;
  int          packet_total    = 0;
  bit          framing_lost    = 1'b0;
  bit          cut_pending     = 1'b0;
  int          packets_cut     = 0;

  int          dump_check      = CHECK_EXACT;
  int          flag_check      = CHECK_EXACT;
  int          dumps_received  = 0;
  int          flags_received  = 0;
  int          status_received = 0;
  int          status_expected = 0;
  int          replies_received = 0;
  int          dump_next  [0:15];
  int          flag_next  [0:PRNS-1];
  int          dumps_of_prn [0:PRNS-1];
  int          flags_of_prn [0:PRNS-1];

  bit          status_overflow_zero = 1'b1;
  bit          status_lost_zero     = 1'b1;
  logic [31:0] status_last [0:2];

  logic [15:0] watch_address   = 16'hFFFF;
  bit          watch_hit       = 1'b0;

  function automatic void collector_reset();
    if (packet_fill != 0)
      packets_cut++;
    packet_fill  = 0;
    framing_lost = 1'b0;
  endfunction

  function automatic void packet_order_reset();
    dumps_received   = 0;
    flags_received   = 0;
    status_received  = 0;
    for (int n = 0; n < 16; n++)
      dump_next[n] = 0;
    for (int p = 0; p < PRNS; p++) begin
      flag_next[p]    = 0;
      dumps_of_prn[p] = 0;
      flags_of_prn[p] = 0;
    end
    for (int n = 0; n < 3; n++)
      status_last[n] = 32'h0;
    flags_seen = 32'h0;
    flags_last = 32'h0;
  endfunction

  function automatic logic [31:0] file_word(input bit is_dump, input int index);
    return is_dump ? dump_file[index][31:0] : flag_file[index][31:0];
  endfunction

  function automatic logic [15:0] file_info(input bit is_dump, input int number);
    logic [31:0] header;
    header = file_word(is_dump, number * ((is_dump ? DUMP_LENGTH : FLAG_LENGTH) + 1));
    return header[15:0];
  endfunction

  function automatic bit packet_matches(input bit is_dump, input int number);
    int length;
    length = is_dump ? DUMP_LENGTH : FLAG_LENGTH;
    for (int w = 0; w <= length; w++)
      if (packet[w] !== file_word(is_dump, number * (length + 1) + w))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_mismatch(input bit is_dump, input int number);
    int length;
    length = is_dump ? DUMP_LENGTH : FLAG_LENGTH;
    for (int w = 0; w <= length; w++) begin
      if (packet[w] !== file_word(is_dump, number * (length + 1) + w)) begin
        error($sformatf("%s packet %0d word %0d is 0x%08h, expected 0x%08h", is_dump ? "DUMP" : "FLAG",
                        number, w, packet[w], file_word(is_dump, number * (length + 1) + w)));
        return;
      end
    end
  endfunction

  // In exact mode the n-th packet must equal the n-th of the case. In ordered mode each packet
  // must equal a later one of its channel (DUMP) or PRN (FLAG), so whole packets can be missing
  // but none is altered.
  function automatic void check_stream_packet(input bit is_dump, input int received);
    int mode;
    int total;
    int key;
    int number;
    mode   = is_dump ? dump_check : flag_check;
    total  = is_dump ? expected_dumps : expected_flags;
    key    = is_dump ? int'(packet[0][11:8]) : int'(packet[0][4:0]);

    if (mode == CHECK_EXACT) begin
      if (received >= total)
        error($sformatf("%s packet %0d is beyond the %0d of the case", is_dump ? "DUMP" : "FLAG",
                        received, total));
      else if (!packet_matches(is_dump, received))
        report_mismatch(is_dump, received);
      return;
    end

    if (mode == CHECK_ORDERED) begin
      number = is_dump ? dump_next[key] : flag_next[key];
      while (number < total) begin
        if (file_info(is_dump, number) == packet[0][15:0] && packet_matches(is_dump, number))
          break;
        number++;
      end
      if (number >= total) begin
        error($sformatf("%s 0x%08h %08h ... matches no later packet of the case", is_dump ? "DUMP" : "FLAG",
                        packet[0], packet[1]));
        return;
      end
      if (is_dump)
        dump_next[key] = number + 1;
      else
        flag_next[key] = number + 1;
    end
  endfunction

  // DUMP and FLAG packets of each notch measure phase, in order of arrival
  int          log_phase = -1;
  logic [31:0] dump_log [0:PHASES-1][0:LOG_PACKETS-1][0:PACKET_WORDS-1];
  logic [31:0] flag_log [0:PHASES-1][0:LOG_PACKETS-1][0:PACKET_WORDS-1];

  function automatic void log_packet(input bit is_dump, input int number);
    if (log_phase < 0)
      return;
    if (number >= LOG_PACKETS) begin
      error($sformatf("more than %0d %s packets in measure phase %0d", LOG_PACKETS, is_dump ? "DUMP" : "FLAG",
                      log_phase));
      return;
    end
    for (int w = 0; w < packet_total; w++) begin
      if (is_dump)
        dump_log[log_phase][number][w] = packet[w];
      else
        flag_log[log_phase][number][w] = packet[w];
    end
  endfunction

  function automatic void take_reply();
    int ticket;
    if (reply_ticket.size() == 0) begin
      error($sformatf("READ_DATA 0x%08h with no READ outstanding", packet[0]));
      return;
    end
    ticket = reply_ticket.pop_front();
    if (packet[0][15:0] != reply_address[0] || packet[0][23:16] != reply_length[0])
      error($sformatf("READ_DATA header 0x%08h, expected address 0x%04h length %0d", packet[0],
                      reply_address[0], reply_length[0]));
    void'(reply_address.pop_front());
    void'(reply_length.pop_front());
    for (int w = 0; w < 16; w++)
      reply_store[ticket % REPLY_SLOTS][w] = (w < packet_total - 1) ? packet[w + 1] : 32'h0;
    reply_lost[ticket % REPLY_SLOTS] = 1'b0;
    read_answered = ticket + 1;
    replies_received++;
  endfunction

  function automatic void take_status();
    $display("[%0.3f ns] STATUS overflow %0d lost %0d malformed %0d", $realtime, packet[1], packet[2], packet[3]);
    if (packet[0][15:0] != 16'h0)
      error($sformatf("STATUS header 0x%08h has info", packet[0]));
    if (status_overflow_zero && packet[1] != 0)
      error($sformatf("STATUS reports OVERFLOW_COUNT %0d", packet[1]));
    if (status_lost_zero && packet[2] != 0)
      error($sformatf("STATUS reports LOST_DUMPS %0d", packet[2]));
    if (packet[3] > malformed_expected)
      error($sformatf("STATUS reports MALFORMED_COUNT %0d, more than the %0d sent", packet[3],
                      malformed_expected));
    for (int n = 0; n < 3; n++) begin
      if (packet[n + 1] < status_last[n])
        error($sformatf("STATUS word %0d went down from %0d to %0d", n, status_last[n], packet[n + 1]));
      status_last[n] = packet[n + 1];
    end
    status_received++;
  endfunction

  // The host frames packets by host_out_first alone. After a core reset it has not seen, the
  // marker of the next header ends the packet that the reset cut.
  function automatic void collect_word(input logic [31:0] word, input logic first);
    logic [7:0] code;
    logic [7:0] length;
    bit         framed;

    // Packet start marker
    if (first && packet_fill != 0) begin
      if (!cut_pending)
        error($sformatf("host_out_first is 1 on word %0d of a %0d-word packet", packet_fill, packet_total));
      packets_cut++;
      packet_fill = 0;
    end
    if (first) begin
      framing_lost = 1'b0;
      cut_pending  = 1'b0;
    end
    if (framing_lost)
      return;
    if (!first && packet_fill == 0) begin
      error($sformatf("output word 0x%08h has host_out_first 0 where a header is due", word));
      framing_lost = 1'b1;
      return;
    end

    // Header
    if (packet_fill == 0) begin
      code   = word[31:24];
      length = word[23:16];
      case (code)
        CODE_READ_DATA: framed = length >= 1 && length <= 16;
        CODE_DUMP:      framed = length == DUMP_LENGTH && word[15:12] == 0 && word[11:8] < CHANNELS &&
                                 word[7:5] == 0;
        CODE_FLAG:      framed = length == FLAG_LENGTH && word[15:5] == 0;
        CODE_STATUS:    framed = length == STATUS_LENGTH;
        default:        framed = 1'b0;
      endcase
      if (!framed) begin
        error($sformatf("output word 0x%08h is not a packet header", word));
        framing_lost = 1'b1;
        return;
      end
      packet_total = int'(length) + 1;
    end

    packet[packet_fill] = word;
    packet_fill++;
    if (packet[0][31:24] == CODE_READ_DATA && packet[0][15:0] == watch_address && packet_fill >= 5)
      watch_hit = 1'b1;
    if (packet_fill < packet_total)
      return;

    // Whole packet
    packet_fill = 0;
    case (packet[0][31:24])
      CODE_READ_DATA: take_reply();
      CODE_DUMP: begin
        check_stream_packet(1'b1, dumps_received);
        log_packet(1'b1, dumps_received);
        dumps_of_prn[packet[0][4:0]]++;
        dumps_received++;
      end
      CODE_FLAG: begin
        // The DUMP packet of a dump leaves before its FLAG packet
        flags_of_prn[packet[0][4:0]]++;
        if (flags_of_prn[packet[0][4:0]] > dumps_of_prn[packet[0][4:0]])
          error($sformatf("FLAG 0x%08h left before the DUMP packet of its dump", packet[0]));
        check_stream_packet(1'b0, flags_received);
        log_packet(1'b0, flags_received);
        flags_seen[packet[0][4:0]] |= packet[1][31];
        flags_last[packet[0][4:0]]  = packet[1][31];
        flags_received++;
      end
      default:        take_status();
    endcase
  endfunction

  // ==========================================================================
  // Host port monitor
  // ==========================================================================

  bit          checks_armed         = 1'b0;
  bit          first_access_pending = 1'b0;
  logic [32:0] first_access_word    = 33'h0;
  int          release_edges        = 0;
  int          release_limit        = 20;
  int          core_release_edges   = 0;
  logic        last_out_valid       = 1'b0;
  logic        last_out_ready       = 1'b0;
  logic [31:0] last_out_data        = 32'h0;
  bit          reset_since_strobe   = 1'b0;

  always @(posedge host_clk)
    release_edges++;

  // Latest edge of a port clock on which the port opens after a reset ends
  function automatic int port_bound(input real port_period);
    return 12 + int'($ceil(10.0 * core_period / port_period));
  endfunction

  always @(posedge core_clk)
    core_release_edges++;

  // Sample just ahead of each rising edge, where the values are those that the edge takes
  initial begin
    forever begin
      @(posedge host_clk);
      #(HOST_PERIOD - STROBE_LEAD);
      host_strobe();
    end
  end

  function automatic void host_strobe();
    bit in_reset;
    in_reset = !core_rst_n || !host_rst_n;

    if (checks_armed && in_reset && host_in_ready)
      error("host_in_ready is 1 while a reset pin is low");
    if (checks_armed && in_reset && host_out_valid)
      error("host_out_valid is 1 while a reset pin is low");

    // The core side of the host FIFOs leaves reset on the second core_clk edge after the pins rise
    if (checks_armed && !in_reset && core_release_edges < 2 && (host_in_ready || host_out_valid))
      error($sformatf("host_in_ready or host_out_valid is 1 after %0d core_clk edges out of reset",
                      core_release_edges));

    // Output held until taken
    if (checks_armed && !reset_since_strobe && last_out_valid && !last_out_ready &&
        (!host_out_valid || host_out_data !== last_out_data))
      error($sformatf("host_out word 0x%08h withdrawn before it was taken", last_out_data));
    reset_since_strobe = 1'b0;
    last_out_valid     = host_out_valid;
    last_out_ready     = host_out_ready;
    last_out_data      = host_out_data;

    // First access after a reset
    if (first_access_pending && !in_reset) begin
      if (host_in_ready) begin
        first_access_pending = 1'b0;
        if (!host_in_valid || {host_in_first, host_in_data} !== first_access_word)
          error("the waiting word was not offered when host_in_ready rose");
        $display("[%0.3f ns] host_in_ready rose after %0d host_clk edges, word 0x%08h taken", $realtime,
                 release_edges, host_in_data);
      end else if (release_edges >= release_limit) begin
        first_access_pending = 1'b0;
        error($sformatf("host_in_ready still 0 on host_clk edge %0d after the reset", release_edges));
      end
    end

    // Transfers on the coming edge
    if (host_in_valid && host_in_ready) begin
      host_in_taken = 1'b1;
      host_in_count++;
    end
    if (checks_armed && host_out_valid && host_out_ready)
      collect_word(host_out_data, host_out_first);
  endfunction

  // Drop what the host side held when a reset cuts the streams
  function automatic void host_streams_cut();
    host_in_count_at_cut = host_in_count;
    host_in_queue.delete();
    host_in_taken = 1'b0;
    host_in_present();
    collector_reset();
    while (reply_ticket.size() != 0)
      reply_lost[reply_ticket.pop_front() % REPLY_SLOTS] = 1'b1;
    reply_address.delete();
    reply_length.delete();
    read_answered      = read_issued;
    reset_since_strobe = 1'b1;
  endfunction

  // A READ header waits on the input while the reset lasts, to be taken when ready returns
  function automatic int queue_first_access(input int address, input int length);
    first_access_word    = {1'b1, CODE_READ, 8'(length), 16'(address)};
    first_access_pending = 1'b1;
    return read_request(16'(address), 8'(length));
  endfunction

  task automatic wait_reply(input int ticket);
    real waited;
    waited = 0.0;
    while (read_answered <= ticket) begin
      #(HOST_PERIOD);
      waited += HOST_PERIOD;
      if (waited > REPLY_TIMEOUT)
        abort("no READ_DATA for the header waiting over the reset");
    end
    if (reply_lost[ticket % REPLY_SLOTS])
      error("READ_DATA for the header waiting over the reset was lost");
    for (int w = 0; w < 16; w++)
      reply[w] = reply_store[ticket % REPLY_SLOTS][w];
  endtask

  function automatic void check_reply(input int address, input int length);
    logic [31:0] value;
    for (int w = 0; w < length; w++)
      if (expected_word(address + w, value) && reply[w] !== value)
        error($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h", address + w, reply[w], value));
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Power-on reset is pulsed twice. A synchronized reset net starts at 0 in a two-state
  // simulation and never falls in the first pulse, so flops on a gated clock keep their
  // initial state until the second.
  task automatic start_up();
    int ticket;
    shadow_reset();
    packet_order_reset();
    clocks_on = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    host_rst_n = 1'b0;
    #100.0;
    wait_off_edges();
    core_rst_n = 1'b1;
    fe_rst_n   = 1'b1;
    host_rst_n = 1'b1;
    #200.0;
    wait_off_edges();
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    host_rst_n = 1'b0;
    checks_armed = 1'b1;
    ticket       = queue_first_access(REG_ID, 2);
    #100.0;
    wait_off_edges();
    core_rst_n         = 1'b1;
    fe_rst_n           = 1'b1;
    host_rst_n         = 1'b1;
    release_edges      = 0;
    core_release_edges = 0;
    wait_reply(ticket);
    expect_equal("ID", reply[0], ID_VALUE);
    expect_equal("TAPS", reply[1], TAPS);
  endtask

  // Core reset pulse. The host does not see it, so it keeps its input queue and its framing,
  // and no READ may be outstanding. With keep_feed the front end goes on offering samples.
  task automatic core_reset_pulse(input real width, input bit keep_feed);
    wait_off_edges();
    if (reply_ticket.size() != 0)
      abort("a READ is outstanding at the core reset");
    core_rst_n = 1'b0;
    if (!keep_feed) begin
      feed_stop = 1'b1;
      fe_valid  = 1'b0;
    end
    cut_pending        = 1'b1;
    reset_since_strobe = 1'b1;
    shadow_reset();
    packet_order_reset();
    #0.2;
    if (host_in_ready || host_out_valid)
      error("host_in_ready or host_out_valid still 1 after core_rst_n fell");
    #(width - 0.2);
    wait_off_edges();
    core_rst_n         = 1'b1;
    release_edges      = 0;
    core_release_edges = 0;
    fe_release_edges   = 0;
    fe_offered_release = 0;
    fe_offered_bound   = 0;
    $display("[%0.3f ns] core reset pulse of %0.1f ns", $realtime, width);
  endtask

  task automatic host_reset_pulse(input real width, input int address, input int length,
                                  output int ticket);
    wait_core_phase();
    host_rst_n = 1'b0;
    host_streams_cut();
    ticket = queue_first_access(address, length);
    #0.2;
    if (host_in_ready || host_out_valid)
      error("host_in_ready or host_out_valid still 1 after host_rst_n fell");
    #(width - 0.2);
    wait_off_edges();
    host_rst_n         = 1'b1;
    release_edges      = 0;
    core_release_edges = 0;
    $display("[%0.3f ns] host reset pulse of %0.1f ns", $realtime, width);
  endtask

  // ==========================================================================
  // Sample feed
  // ==========================================================================

  int samples_sent = 0;
  bit feed_stop    = 1'b0;
  bit feed_busy    = 1'b0;

  // Samples taken at the port since the last core reset ended, and those from the bound edge on
  int fe_release_edges   = 0;
  int fe_offered_release = 0;
  int fe_offered_bound   = 0;

  always @(posedge fe_clk) begin
    fe_release_edges++;
    if (fe_valid && core_rst_n && fe_rst_n) begin
      fe_offered_release++;
      if (fe_release_edges >= port_bound(fe_period))
        fe_offered_bound++;
    end
  end

  // Without a case: two ramps, full-scale signs from sample 256, two tones from sample 512, and
  // samples of equal power with every sign pattern from sample 768
  function automatic logic [23:0] sample_word(input int index);
    logic [11:0] i;
    logic [11:0] q;
    real         low;
    real         high;
    if (sample_total != 0)
      return sample_file[index % sample_total][23:0];
    if (index >= 6 * HOP) begin
      i = 12'(EQUAL_POWER_I[index % 32]);
      q = 12'(EQUAL_POWER_I[31 - index % 32]);
      i = (index / 32) % 2 == 1 ? -i : i;
      q = (index / 64) % 2 == 1 ? -q : q;
      return {q, i};
    end
    if (index >= 4 * HOP) begin
      low  = 2.0 * PI * TONE_LOW_BIN * index / 256.0;
      high = 2.0 * PI * TONE_HIGH_BIN * index / 256.0;
      i    = 12'($rtoi($floor(TONE_AMPLITUDE * ($cos(low) + $cos(high)) + 0.5)));
      q    = 12'($rtoi($floor(TONE_AMPLITUDE * ($sin(low) + $sin(high)) + 0.5)));
      return {q, i};
    end
    if (index >= 2 * HOP) begin
      i = ((index * 13) >> 3) % 2 == 1 ? 12'h7FF : 12'h800;
      q = ((index * 29) >> 4) % 2 == 1 ? 12'h7FF : 12'h800;
      return {q, i};
    end
    return {12'((index * 389) % 1601 - 800), 12'((index * 733) % 2001 - 1000)};
  endfunction

  // Each sample is driven after one rising edge and taken on the next, on every second edge
  task automatic feed_samples(input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      @(posedge fe_clk);
      #(FE_DRIVE_DELAY);
      if (feed_stop)
        break;
      {fe_q, fe_i} = sample_word(n);
      fe_valid     = 1'b1;
      samples_sent++;
      @(posedge fe_clk);
      #(FE_DRIVE_DELAY);
      fe_valid = 1'b0;
    end
    feed_busy = 1'b0;
  endtask

  task automatic start_feed(input int first, input int count);
    feed_stop = 1'b0;
    feed_busy = 1'b1;
    mark_traffic();
    fork
      feed_samples(first, count);
    join_none
  endtask

  task automatic stop_feed();
    feed_stop = 1'b1;
    wait (!feed_busy);
  endtask

  // ==========================================================================
  // Case steps
  // ==========================================================================

  task automatic send_setup();
    logic [31:0] header;
    logic [31:0] words [$];
    int          index;
    index = 0;
    while (index < SETUP_MAX && !setup_file[index][32]) begin
      header = setup_file[index][31:0];
      if (header[31:24] != CODE_WRITE) begin
        abort($sformatf("setup.hex word %0d is not a WRITE header", index));
        return;
      end
      words.delete();
      for (int w = 1; w <= int'(header[23:16]); w++)
        words.push_back(setup_file[index + w][31:0]);
      send_packet(CODE_WRITE, header[23:16], header[15:0], words);
      index += 1 + int'(header[23:16]);
    end

    // Packets are processed in order, so this reply means the setup is applied
    read_check(REG_ID, 16);
    read_check(REG_BLANK_CONFIG, 6);
  endtask

  task automatic wait_hops(input logic [31:0] hops);
    logic [31:0] value;
    real         waited;
    waited = 0.0;
    read_register(REG_HOP_COUNT, value);
    while (value < hops && waited < DRAIN_TIMEOUT) begin
      #5000.0;
      waited += 5000.0;
      read_register(REG_HOP_COUNT, value);
    end
    if (value < hops)
      error($sformatf("HOP_COUNT stays at %0d, expected %0d", value, hops));
  endtask

  task automatic wait_packets(input int dumps, input int flags, input real timeout);
    real waited;
    waited = 0.0;
    while ((dumps_received < dumps || flags_received < flags) && waited < timeout) begin
      #1000.0;
      waited += 1000.0;
    end
    #(SETTLE_TIME);
  endtask

  // Counters that every case run must reach once the block has drained
  task automatic check_case_counters();
    read_counters();
    expect_equal("OVERFLOW_COUNT", counters[C_OVERFLOW], 0);
    expect_equal("MALFORMED_COUNT", counters[C_MALFORMED], malformed_expected);
    expect_equal("HOP_COUNT", counters[C_HOPS], expected_hops);
    expect_equal("BLANKED_COUNT", counters[C_BLANKED], expected_blanked);
    expect_equal("SAMPLES_IN", counters[C_SAMPLES_IN], expected_samples);
    if (counters[C_MAX_TRANSFORM] < HOP_CYCLES_GOAL)
      error($sformatf("MAX_TRANSFORM_CYCLES is %0d, below one frame", counters[C_MAX_TRANSFORM]));
    if (counters[C_MAX_CORRELATOR] == 0 && expected_dumps != 0)
      error("MAX_CORRELATOR_CYCLES is 0 after hops with dumps");
  endtask

  // Metric bank, flag history and FLAGS against the last FLAG packet of each PRN
  task automatic check_metric_state();
    int          evaluations [0:PRNS-1];
    int          last        [0:PRNS-1];
    logic [31:0] flags;
    logic [31:0] raised;
    int          prn;
    int          base;
    for (int p = 0; p < PRNS; p++) begin
      evaluations[p] = 0;
      last[p]        = 0;
    end
    raised = 32'h0;
    for (int n = 0; n < expected_flags; n++) begin
      prn = int'(flag_file[n * (FLAG_LENGTH + 1)][4:0]);
      evaluations[prn]++;
      last[prn] = n * (FLAG_LENGTH + 1);
      raised[prn] |= flag_file[last[prn] + 1][31];
    end

    flags = 32'h0;
    for (int p = 0; p < PRNS; p++) begin
      if (evaluations[p] == 0)
        continue;
      flags[p] = flag_file[last[p] + 1][31];
      read_block(METRIC_BASE + 16 * p, 16);
      for (int k = 1; k <= K; k++) begin
        base = last[p] + 1 + k;
        expect_equal($sformatf("metric PRN index %0d Rs_%0d[31:16]", p, k), reply[2 * (k - 1)][31:16],
                     flag_file[base][15:0]);
        expect_equal($sformatf("metric PRN index %0d Ds_%0d[31:16]", p, k), reply[2 * (k - 1) + 1][31:16],
                     flag_file[base][31:16]);
      end
      for (int w = 2 * K; w < 8; w++)
        expect_equal($sformatf("metric PRN index %0d word %0d", p, w), reply[w], 0);
      expect_equal($sformatf("metric PRN index %0d count", p), reply[8], evaluations[p]);
      for (int w = 9; w < 16; w++)
        expect_equal($sformatf("metric PRN index %0d word %0d", p, w), reply[w], 0);
      read_block(THRESHOLD_BASE + 8 * p + 7, 1);
      expect_equal($sformatf("history PRN index %0d [15:0]", p), reply[0][15:0], flag_file[last[p] + 1][15:0]);
    end
    expect_equal("FLAGS", counters[C_FLAGS], flags);

    // Every flag raised since the core reset, including those that fell again
    read_block(REG_FLAGS, 4);
    expect_equal("FLAGS read with FLAG_LATCH", reply[0], flags);
    expect_equal("FLAG_LATCH", reply[3], raised);
  endtask

  // FLAG_LATCH and MALFORMED_COUNT read in one packet
  task automatic read_latch(output logic [31:0] latch, output logic [31:0] flags);
    read_block(REG_MALFORMED_COUNT, 10);
    expect_equal("MALFORMED_COUNT", reply[0], malformed_expected);
    flags = reply[REG_FLAGS - REG_MALFORMED_COUNT];
    latch = reply[REG_FLAG_LATCH - REG_MALFORMED_COUNT];
  endtask

  // Clears of FLAG_LATCH with the block idle, so that every flag is known. Only a one-word WRITE
  // to its own address clears, and a flag at 1 keeps its bit.
  task automatic check_latch_clears();
    logic [31:0] words [$];
    logic [31:0] latch;
    logic [31:0] flags;
    logic [31:0] fallen;
    logic [31:0] clear;
    logic [31:0] latched;
    read_latch(latched, flags);
    expect_equal("FLAGS before the clears", flags, flags_last);
    expect_equal("FLAG_LATCH before the clears", latched, flags_seen);
    fallen = latched & ~flags;
    if (fallen == 0 || flags == 0)
      error($sformatf("FLAG_LATCH 0x%08h with FLAGS 0x%08h has no bit of each kind to clear", latched, flags));

    // Malformed WRITEs over FLAG_LATCH
    words = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    send_packet(CODE_WRITE, 8'd2, 16'(REG_FLAG_LATCH), words);
    send_packet(CODE_WRITE, 8'd2, 16'(REG_SAMPLES_IN), words);
    words = '{32'hFFFF_FFFF};
    send_packet(CODE_WRITE, 8'd1, 16'(REG_FLAG_LATCH + 1), words);
    send_packet(CODE_WRITE, 8'd1, 16'(METRIC_BASE + REG_FLAG_LATCH), words);

    // Good WRITEs that share address bits with FLAG_LATCH, and a zero word to it
    send_write(REG_PRN + 8, words);
    send_write(THRESHOLD_BASE + REG_FLAG_LATCH, words);
    words = '{context_shadow[REG_FLAG_LATCH - 1], context_shadow[REG_FLAG_LATCH]};
    send_write(CONTEXT_BASE + REG_FLAG_LATCH - 1, words);
    words = '{32'h0000_0000};
    send_write(REG_FLAG_LATCH, words);
    read_latch(latch, flags);
    expect_equal("FLAG_LATCH after WRITEs that clear nothing", latch, latched);
    read_check(THRESHOLD_BASE + REG_FLAG_LATCH, 1);
    read_check(CONTEXT_BASE + REG_FLAG_LATCH - 1, 2);

    // One fallen and one held bit cleared, the others left
    clear = (fallen & -fallen) | (flags & -flags);
    words = '{clear};
    send_write(REG_FLAG_LATCH, words);
    read_latch(latch, flags);
    expect_equal("FLAG_LATCH after a clear of some bits", latch, latched & ~(clear & ~flags));

    // All bits cleared, read twice
    words = '{32'hFFFF_FFFF};
    send_write(REG_FLAG_LATCH, words);
    read_latch(latch, flags);
    expect_equal("FLAG_LATCH after a clear of all bits", latch, flags);
    read_latch(latch, flags);
    expect_equal("FLAG_LATCH read again", latch, flags);
  endtask

  // Setup, all samples, and exact packet streams and counts
  task automatic run_exact_case();
    dump_check = CHECK_EXACT;
    flag_check = CHECK_EXACT;
    send_setup();
    start_feed(0, sample_total);
    wait (!feed_busy);
    wait_hops(expected_hops);
    wait_packets(expected_dumps, expected_flags, DRAIN_TIMEOUT);

    expect_equal("DUMP packets", dumps_received, expected_dumps);
    expect_equal("FLAG packets", flags_received, expected_flags);
    expect_equal("STATUS packets", status_received, status_expected);
    check_case_counters();
    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
    expect_equal("NOTCHED_BINS", counters[C_NOTCHED_BINS], expected_notched);
    expect_equal("NOTCH_ENERGY", counters[C_NOTCH_ENERGY], expected_energy);
    check_metric_state();
    check_configuration();
  endtask

  function automatic string case_summary();
    return $sformatf("hops=%0d samples=%0d dumps=%0d/%0d flags=%0d/%0d status=%0d max_transform=%0d max_correlator=%0d",
                     counters[C_HOPS], counters[C_SAMPLES_IN], dumps_received, expected_dumps, flags_received,
                     expected_flags, status_received, counters[C_MAX_TRANSFORM], counters[C_MAX_CORRELATOR]);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    logic [31:0] figure;
    load_case("workload");
    start_up();
    run_exact_case();
    figure = counters[C_MAX_TRANSFORM] > counters[C_MAX_CORRELATOR] ? counters[C_MAX_TRANSFORM]
                                                                      : counters[C_MAX_CORRELATOR];
    $display("FIGURE hop_cycles %0d", figure);
    if (figure > HOP_CYCLES_GOAL)
      error($sformatf("hop_cycles %0d is above %0d", figure, HOP_CYCLES_GOAL));
    finish_run(case_summary());
  endtask

  // Each rate word is written again with its own value and followed at once by another WRITE,
  // so that a write held behind a context swap must keep its data while the parser moves on
  task automatic rewrite_rates(input int rounds);
    logic [31:0] words [$];
    int          scratch;
    int          half;
    scratch = THRESHOLD_BASE + 8 * unused_prn_pair() + 6;
    for (int n = 0; n < rounds; n++) begin
      half  = 2 * CONTEXT_AREA * (n % CHANNELS);
      words = '{context_shadow[half], context_shadow[half + 1]};
      send_write(CONTEXT_BASE + half, words);
      words = '{32'h5C00_0000 + n};
      send_write(scratch, words);
      #(REWRITE_GAP);
    end
    read_check(scratch, 1);
  endtask

  task automatic run_below();
    load_case("below");
    if (expected_hops < 32)
      error($sformatf("case below has %0d hops, fewer than 32", expected_hops));
    start_up();
    fork
      begin
        wait (samples_sent >= HOP);
        rewrite_rates(REWRITE_ROUNDS);
      end
    join_none
    run_exact_case();
    finish_run(case_summary());
  endtask

  task automatic run_dump25();
    load_case("dump25");
    start_up();
    out_ready_mode = READY_RANDOM;
    run_exact_case();
    finish_run(case_summary());
  endtask

  task automatic run_all12();
    load_case("all12");
    start_up();
    out_ready_mode = READY_RANDOM;
    run_exact_case();
    if (counters[C_MAX_CORRELATOR] > HOP_CYCLES_GOAL)
      error($sformatf("MAX_CORRELATOR_CYCLES %0d is above %0d", counters[C_MAX_CORRELATOR], HOP_CYCLES_GOAL));
    finish_run(case_summary());
  endtask

  // One epoch of the first channels on PRNs from first_prn on, each with a fresh start. With
  // clear_first their FLAG_LATCH bits are cleared after the start, while their flags are still
  // 1, and that clear is the last write before the evaluations.
  task automatic flag_round(input int first_prn, input int channels, input bit clear_first);
    logic [31:0] words [$];
    int          target;
    real         waited;
    words = '{32'h0000_0000};
    send_write(REG_CHAN_ENABLE, words);
    words.delete();
    for (int ch = 0; ch < CHANNELS; ch++)
      words.push_back(ch < channels ? first_prn + ch : register_shadow[REG_PRN + ch]);
    send_write(REG_PRN, words);
    words = '{(32'h1 << channels) - 1};
    send_write(REG_CHAN_ENABLE, words);
    if (clear_first) begin
      words = '{((32'h1 << channels) - 1) << first_prn};
      send_write(REG_FLAG_LATCH, words);
    end

    target = flags_received + channels;
    waited = 0.0;
    while (flags_received < target && waited < DRAIN_TIMEOUT) begin
      #1000.0;
      waited += 1000.0;
    end
    if (flags_received < target)
      error($sformatf("%0d of %0d FLAG packets from PRN index %0d on", flags_received + channels - target,
                      channels, first_prn));
    words = '{32'h0000_0000};
    send_write(REG_CHAN_ENABLE, words);
  endtask

  // Thresholds of every PRN. RMIN above RMAX fails every ratio test, and the widest limits pass
  // every test.
  function automatic void set_all_thresholds(input bit fail);
    logic [31:0] words [$];
    for (int p = 0; p < PRNS; p++) begin
      words = fail ? '{32'h0000_FFFF, 32'h0000_FFFF} : '{32'hFFFF_0000, 32'hFFFF_0000};
      send_write(THRESHOLD_BASE + 8 * p, words);
      words = fail ? '{32'h0000_0000} : '{32'hFFFF_FFFF};
      send_write(THRESHOLD_BASE + 8 * p + 4, words);
    end
  endfunction

  // Every PRN raised by a failing evaluation and lowered by a passing one, twelve channels at a
  // time, so that each FLAG_LATCH bit is set, kept at a clear while its flag is 1, kept after
  // its flag falls, and cleared
  task automatic flag_every_prn();
    logic [31:0] words [$];
    logic [31:0] latch;
    logic [31:0] flags;
    set_all_thresholds(1'b1);
    for (int p = 0; p < PRNS; p += CHANNELS)
      flag_round(p, p + CHANNELS > PRNS ? PRNS - p : CHANNELS, 1'b0);
    read_latch(latch, flags);
    expect_equal("FLAGS after every PRN failed", flags, 32'hFFFF_FFFF);
    expect_equal("FLAG_LATCH after every PRN failed", latch, 32'hFFFF_FFFF);
    words = '{32'hFFFF_FFFF};
    send_write(REG_FLAG_LATCH, words);
    read_latch(latch, flags);
    expect_equal("FLAG_LATCH after a clear with every flag at 1", latch, 32'hFFFF_FFFF);

    set_all_thresholds(1'b0);
    for (int p = 0; p < PRNS; p += CHANNELS)
      flag_round(p, p + CHANNELS > PRNS ? PRNS - p : CHANNELS, 1'b1);
    read_latch(latch, flags);
    expect_equal("FLAGS after every PRN passed", flags, 32'h0);
    expect_equal("FLAG_LATCH after every PRN passed", latch, 32'hFFFF_FFFF);
    words = '{32'h5555_5555};
    send_write(REG_FLAG_LATCH, words);
    read_latch(latch, flags);
    expect_equal("FLAG_LATCH after a clear of the even bits", latch, 32'hAAAA_AAAA);
    words = '{32'hFFFF_FFFF};
    send_write(REG_FLAG_LATCH, words);
    read_latch(latch, flags);
    expect_equal("FLAG_LATCH after a clear of all bits", latch, 32'h0);
  endtask

  // Every sample sent is counted once, taken or dropped. Meanwhile all 12 channels run at the
  // highest code rate, one epoch per PRN, until every PRN has been flagged and cleared.
  task automatic run_above();
    logic [31:0] words [$];
    real         waited;
    load_case("below");
    start_up();
    dump_check           = CHECK_FRAMING;
    flag_check           = CHECK_FRAMING;
    status_overflow_zero = 1'b0;
    send_setup();
    words = '{32'h0000_0000};
    send_write(REG_CHAN_ENABLE, words);
    words = '{32'hFFFF_FFFF};
    send_write(REG_ENERGY_LIMIT, words);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      words = '{context_shadow[2 * CONTEXT_AREA * ch], 32'hFFFF_FFFF};
      send_write(CONTEXT_BASE + 2 * CONTEXT_AREA * ch, words);
    end
    start_feed(0, 4 * sample_total);
    flag_every_prn();
    stop_feed();

    waited = 0.0;
    read_counters();
    while (counters[C_SAMPLES_IN] + counters[C_OVERFLOW] != samples_sent && waited < DRAIN_TIMEOUT) begin
      #5000.0;
      waited += 5000.0;
      read_counters();
    end
    expect_equal("SAMPLES_IN + OVERFLOW_COUNT", counters[C_SAMPLES_IN] + counters[C_OVERFLOW], samples_sent);
    if (counters[C_OVERFLOW] == 0)
      error("OVERFLOW_COUNT is 0 at 10 MS/s");
    expect_equal("HOP_COUNT", counters[C_HOPS], counters[C_SAMPLES_IN] / HOP);
    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
    expect_equal("MALFORMED_COUNT", counters[C_MALFORMED], 0);
    finish_run($sformatf("sent=%0d samples=%0d overflow=%0d hops=%0d dumps=%0d flags=%0d status=%0d",
                         samples_sent, counters[C_SAMPLES_IN], counters[C_OVERFLOW], counters[C_HOPS],
                         dumps_received, flags_received, status_received));
  endtask

  // Output held low for most of the case, so slots stay full and later dumps are lost
  task automatic run_backpressure();
    real waited;
    load_case("below");
    start_up();
    dump_check       = CHECK_ORDERED;
    flag_check       = CHECK_FRAMING;
    status_lost_zero = 1'b0;
    send_setup();

    out_ready_mode = READY_HELD;
    start_feed(0, sample_total);
    wait (samples_sent >= sample_total * 3 / 4);
    out_ready_mode = READY_ALWAYS;
    $display("[%0.3f ns] host_out_ready released after %0d samples", $realtime, samples_sent);
    wait (!feed_busy);
    wait_hops(expected_hops);

    waited = 0.0;
    read_counters();
    while (dumps_received + counters[C_LOST] < expected_dumps && waited < DRAIN_TIMEOUT) begin
      #5000.0;
      waited += 5000.0;
      read_counters();
    end
    #(SETTLE_TIME);

    check_case_counters();
    if (counters[C_LOST] == 0)
      error("LOST_DUMPS is 0 after the output was held");
    expect_equal("DUMP packets + LOST_DUMPS", dumps_received + counters[C_LOST], expected_dumps);
    expect_equal("FLAG packets + LOST_DUMPS", flags_received + counters[C_LOST], expected_flags);
    expect_equal("LOST_DUMPS in the last STATUS", status_last[1], counters[C_LOST]);
    check_configuration();
    finish_run($sformatf("%s lost=%0d", case_summary(), counters[C_LOST]));
  endtask

  // Held dump: output held over four epoch ends, so that channel HELD_CHANNEL has a full slot
  // while it is disabled, given a new PRN and enabled again at a paused hop boundary. A tone
  // puts the notch energy above ENERGY_LIMIT early in the first epochs and again while the
  // second epochs' dumps are held, so each flag must follow its own dump's blocks.
  task automatic run_held_dump();
    logic [31:0] header;
    logic [31:0] words [$];
    int          pause_hop;
    int          held_from;
    int          held_until;
    int          index;
    int          sent_before;
    load_case("held");
    for (int n = 0; n < 256; n++)
      event_file[n] = 33'h1_0000_0000;
    require_file({case_root(), "held/events.hex"});
    $readmemh({case_root(), "held/events.hex"}, event_file);
    if (event_file[3][32] || event_file[0][32] || event_file[1][32] || event_file[2][32])
      abort("tests/cases/held/events.hex holds no events");
    pause_hop  = int'(event_file[0][31:0]);
    held_from  = int'(event_file[1][31:0]);
    held_until = int'(event_file[2][31:0]);
    start_up();

    // Order within each channel and each PRN is fixed, across them it is free
    dump_check = CHECK_ORDERED;
    flag_check = CHECK_ORDERED;
    send_setup();
    start_feed(0, pause_hop * HOP);
    wait (samples_sent >= (held_from + 1) * HOP);
    out_ready_mode = READY_HELD;
    sent_before = dumps_received;
    wait (!feed_busy);

    // Hops up to the pause are done, and the next one waits for samples
    #(3.0 * HOP * 2.0 * fe_period);
    if (dumps_received != sent_before)
      error($sformatf("%0d DUMP packets left while host_out_ready was 0", dumps_received - sent_before));
    index = 3;
    while (index < 256 && !event_file[index][32]) begin
      header = event_file[index][31:0];
      words.delete();
      for (int w = 1; w <= int'(header[23:16]); w++)
        words.push_back(event_file[index + w][31:0]);
      send_packet(header[31:24], header[23:16], header[15:0], words);
      index += 1 + int'(header[23:16]);
    end
    $display("[%0.3f ns] channel enables and PRN written at hop %0d, output held since hop %0d", $realtime,
             pause_hop, held_from);
    #(5000.0);

    // Output released once the loud frames after the pause are done
    start_feed(pause_hop * HOP, sample_total - pause_hop * HOP);
    wait (samples_sent >= held_until * HOP + 40);
    out_ready_mode = READY_ALWAYS;
    wait (!feed_busy);
    wait_hops(expected_hops);
    wait_packets(expected_dumps, expected_flags, DRAIN_TIMEOUT);

    expect_equal("DUMP packets", dumps_received, expected_dumps);
    expect_equal("FLAG packets", flags_received, expected_flags);
    expect_equal("STATUS packets", status_received, 0);
    check_case_counters();
    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
    check_metric_state();
    check_configuration();
    check_latch_clears();
    finish_run(case_summary());
  endtask

  // Short core pulse in mid-traffic, with a WRITE arriving and a DUMP leaving, then the case
  // again from its start, then the notch measure phases
  task automatic run_core_reset();
    logic [31:0] words [$];
    int          ticket;
    int          latch_ticket;
    int          start;
    int          remnant;
    int          prn;
    logic [31:0] counted;
    real         waited;
    string       summary;
    load_case("below");
    start_up();
    dump_check = CHECK_EXACT;
    flag_check = CHECK_EXACT;
    send_setup();
    start_feed(0, sample_total);
    wait (samples_sent >= 20 * HOP);

    // Flags latched before the reset
    if (flags_seen == 0)
      error("no flag raised before the core reset");
    read_check(REG_FLAG_LATCH, 1);

    // DUMP held on its fifth word
    wait (packet_fill >= 5 && packet[0][31:24] == CODE_DUMP);
    out_ready_mode = READY_HELD;

    // WRITE cut after five payload words. The payload reads as WRITE headers to NOTCH_THRESH,
    // so that a parser that took it for headers would change a register.
    prn = unused_prn_pair();
    for (int w = 0; w < 12; w++)
      words.push_back(w % 2 == 0 ? {CODE_WRITE, 8'd1, 16'(REG_NOTCH_THRESH)} : 32'hBAD0_0000 + w);
    start = host_in_count;
    host_in_queue.push_back({1'b1, CODE_WRITE, 8'd12, 16'(THRESHOLD_BASE + 8 * prn)});
    for (int w = 0; w < 5; w++)
      host_in_queue.push_back({1'b0, words[w]});
    wait (host_in_count >= start + 6);
    #200.0;

    $display("before the reset: %0d samples, %0d DUMP and %0d FLAG packets, DUMP cut at word %0d",
             samples_sent, dumps_received, flags_received, packet_fill);
    core_reset_pulse(CORE_PULSE, 1'b0);

    // The host sends the rest of the WRITE with first = 0, then READs. Each of the rest is
    // dropped by the parser and counted as malformed.
    for (int w = 5; w < 12; w++)
      host_in_queue.push_back({1'b0, words[w]});
    remnant              = 7;
    malformed_expected   = remnant;
    first_access_word    = {1'b0, words[5]};
    first_access_pending = 1'b1;
    latch_ticket         = read_request(16'(REG_FLAG_LATCH), 8'd1);
    ticket               = read_request(16'(REG_ID), 8'd16);
    out_ready_mode       = READY_ALWAYS;
    wait (!feed_busy);

    // Reset values, the cut words applied nowhere, and the host framed again on the marker
    wait_reply(latch_ticket);
    expect_equal("FLAG_LATCH in the first READ after the core reset", reply[0], 0);
    wait_reply(ticket);
    check_reply(REG_ID, 16);
    expect_equal("packets cut by the core reset", packets_cut, 1);
    read_check(REG_BLANK_CONFIG, 16);
    read_check(REG_OVERFLOW_COUNT, 16);
    read_check(THRESHOLD_BASE + 8 * prn, 16);
    read_check(CONTEXT_BASE, 16);

    // The malformed count changed, so the first frame queues one STATUS packet
    samples_sent    = 0;
    status_expected = 1;
    run_exact_case();
    summary = case_summary();

    // Second pulse in mid-frame, between two fe_clk edges, with samples offered throughout and
    // from the first edge after it. Only samples from the opening of the port may count, and
    // every one from the bound edge on must, with none dropped.
    dump_check   = CHECK_FRAMING;
    flag_check   = CHECK_FRAMING;
    samples_sent = 0;
    start_feed(0, 4 * HOP);
    wait (samples_sent >= HOP + 40);
    @(posedge fe_clk);
    #(FE_DRIVE_DELAY + 1.0);
    core_reset_pulse(SHORT_PULSE, 1'b1);
    ticket = queue_first_access(REG_FLAG_LATCH, 1);
    wait_reply(ticket);
    expect_equal("FLAG_LATCH after the second pulse", reply[0], 0);
    wait (!feed_busy);

    waited = 0.0;
    read_counters();
    while (counters[C_SAMPLES_IN] + counters[C_OVERFLOW] < fe_offered_bound && waited < DRAIN_TIMEOUT) begin
      #5000.0;
      waited += 5000.0;
      read_counters();
    end
    #(SETTLE_TIME);
    read_counters();
    counted = counters[C_SAMPLES_IN] + counters[C_OVERFLOW];
    $display("after the second pulse: %0d samples offered, %0d from fe_clk edge %0d on, %0d counted",
             fe_offered_release, fe_offered_bound, port_bound(fe_period), counted);
    if (counted < fe_offered_bound || counted > fe_offered_release)
      error($sformatf("%0d samples counted after the core reset, expected %0d to %0d", counted,
                      fe_offered_bound, fe_offered_release));
    expect_equal("OVERFLOW_COUNT after the second pulse", counters[C_OVERFLOW], 0);
    expect_equal("HOP_COUNT after the second pulse", counters[C_HOPS], counters[C_SAMPLES_IN] / HOP);
    expect_equal("LOST_DUMPS after the second pulse", counters[C_LOST], 0);
    expect_equal("MALFORMED_COUNT after the second pulse", counters[C_MALFORMED], 0);
    run_measure_phases();
    finish_run($sformatf("%s counted=%0d/%0d..%0d", summary, counted, fe_offered_bound, fe_offered_release));
  endtask

  // Host reset in a WRITE, with the block running and a READ waiting over the reset
  task automatic run_host_reset_in();
    logic [31:0] old_words [$];
    logic [31:0] new_words [$];
    logic [31:0] hops_before;
    logic [31:0] hops_after;
    int          base;
    int          start;
    int          taken;
    int          applied;
    int          ticket;
    load_case("below");
    start_up();
    dump_check = CHECK_ORDERED;
    flag_check = CHECK_ORDERED;
    send_setup();
    start_feed(0, sample_total);

    base = THRESHOLD_BASE + 8 * unused_prn_pair();
    for (int w = 0; w < 12; w++) begin
      old_words.push_back(32'h1111_0000 + w);
      new_words.push_back(32'h2222_0000 + w);
    end
    send_write(base, old_words);
    read_check(base, 12);
    wait (samples_sent >= 8 * HOP);
    read_register(REG_HOP_COUNT, hops_before);

    // Cut WRITE, queued without touching the model, with a pause after 6 words
    start = host_in_count;
    host_in_queue.push_back({1'b1, CODE_WRITE, 8'd12, 16'(base)});
    for (int w = 0; w < 6; w++)
      host_in_queue.push_back({1'b0, new_words[w]});
    wait (host_in_count >= start + 7);
    #2000.0;
    for (int w = 6; w < 9; w++)
      host_in_queue.push_back({1'b0, new_words[w]});
    wait (host_in_count >= start + 9);
    host_reset_pulse(35.0, REG_BLANK_CONFIG, 6, ticket);
    taken = host_in_count_at_cut - start - 1;

    // Configuration kept, first READ answered
    wait_reply(ticket);
    check_reply(REG_BLANK_CONFIG, 6);

    // Words of the cut WRITE: a leading part written, never beyond what was taken
    read_block(base, 12);
    applied = 0;
    while (applied < 12 && reply[applied] === new_words[applied])
      applied++;
    for (int w = applied; w < 12; w++)
      if (reply[w] !== old_words[w])
        error($sformatf("cut WRITE word %0d reads 0x%08h, neither old nor a leading new word", w, reply[w]));
    if (applied > taken)
      error($sformatf("cut WRITE applied %0d words, only %0d were taken", applied, taken));
    for (int w = 0; w < applied; w++)
      shadow_write(base + w, new_words[w]);
    $display("cut WRITE: %0d payload words taken before the reset, %0d applied", taken, applied);

    read_check(REG_ID, 16);
    #30000.0;
    read_register(REG_HOP_COUNT, hops_after);
    if (hops_after <= hops_before)
      error($sformatf("HOP_COUNT stopped at %0d over the host reset", hops_after));

    finish_host_reset_run();
  endtask

  // Host resets while a 16-word READ_DATA is leaving, while DUMP packets are leaving, one of them
  // for as long as its FLAG packet takes, and with packets waiting whole behind a held output
  task automatic run_host_reset_out();
    logic [31:0] words [$];
    int          base;
    int          ticket;
    int          dumps_before;
    load_case("below");
    start_up();
    dump_check = CHECK_ORDERED;
    flag_check = CHECK_ORDERED;
    send_setup();
    start_feed(0, sample_total);

    base = THRESHOLD_BASE + 8 * unused_prn_pair();
    for (int w = 0; w < 16; w++)
      words.push_back(32'h5A00_0000 + (w << 8) + w);
    send_write(base, words);
    read_check(base, 16);
    wait (samples_sent >= 8 * HOP);

    watch_address = 16'(base);
    watch_hit     = 1'b0;
    void'(read_request(16'(base), 8'd16));
    wait (watch_hit);
    host_reset_pulse(35.0, REG_BLANK_CONFIG, 6, ticket);
    watch_address = 16'hFFFF;

    wait_reply(ticket);
    check_reply(REG_BLANK_CONFIG, 6);
    read_check(base, 16);
    read_check(REG_ID, 16);

    // DUMP cut after its header and two payload words
    wait (packet_fill >= 3 && packet[0][31:24] == CODE_DUMP);
    host_reset_pulse(35.0, REG_ID, 1, ticket);
    wait_reply(ticket);
    check_reply(REG_ID, 1);

    // The next DUMP cut after its header and two payload words by a host reset of 1 us, in which
    // the evaluation of its dump ends and its FLAG packet becomes pending
    dumps_before = dumps_received;
    wait (dumps_received > dumps_before);
    wait (packet_fill >= 3 && packet[0][31:24] == CODE_DUMP);
    host_reset_pulse(1000.0, REG_ID, 1, ticket);
    wait_reply(ticket);
    check_reply(REG_ID, 1);

    // Output held after a DUMP, so that the packets behind it wait whole
    dumps_before = dumps_received;
    wait (dumps_received > dumps_before);
    out_ready_mode = READY_HELD;
    #(2000.0);
    host_reset_pulse(35.0, REG_ID, 1, ticket);
    out_ready_mode = READY_ALWAYS;
    wait_reply(ticket);
    check_reply(REG_ID, 1);

    finish_host_reset_run();
  endtask

  // A host reset loses no DUMP or FLAG packet: a cut one is sent again whole
  task automatic finish_host_reset_run();
    wait (!feed_busy);
    wait_hops(expected_hops);
    wait_packets(expected_dumps, expected_flags, LOSS_TIMEOUT);
    check_case_counters();
    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
    expect_equal("DUMP packets after host resets", dumps_received, expected_dumps);
    expect_equal("FLAG packets after host resets", flags_received, expected_flags);
    check_configuration();
    finish_run($sformatf("%s cut=%0d", case_summary(), packets_cut));
  endtask

  // Configuration and rate words written again with their own values, so that a reset may cut
  // them anywhere and every word must still read back unchanged
  bit rewrite_on = 1'b0;

  task automatic rewrite_stream();
    logic [31:0] words [$];
    int          half;
    int          n;
    n = 0;
    while (rewrite_on) begin
      half  = 2 * CONTEXT_AREA * (n % CHANNELS);
      words = '{context_shadow[half], context_shadow[half + 1]};
      send_write(CONTEXT_BASE + half, words);
      words.delete();
      for (int a = REG_BLANK_CONFIG; a <= REG_ENERGY_LIMIT; a++)
        words.push_back(register_shadow[a]);
      send_write(REG_BLANK_CONFIG, words);
      n++;
      #(REWRITE_PERIOD);
    end
  endtask

  // fe reset alone, then host reset alone, each falling inside a core_clk cycle while
  // configuration writes run; the fe side writes again from its bound edge. Flags raised
  // and fallen before the resets must stay latched through both.
  task automatic run_fe_reset();
    logic [31:0] words [$];
    logic [31:0] hops_before;
    logic [31:0] held_first;
    logic [31:0] held_second;
    logic [31:0] overflow;
    logic [31:0] raised;
    int          offered;
    int          next_sample;
    int          after;
    int          ticket;
    int          second_ticket;
    int          evaluated;
    real         waited;
    load_case("below");
    start_up();
    dump_check = CHECK_FRAMING;
    flag_check = CHECK_FRAMING;
    send_setup();
    start_feed(0, sample_total);

    // First evaluation of every channel, then thresholds that every later one passes
    evaluated = $countones(active_prns());
    wait_packets(0, evaluated, DRAIN_TIMEOUT);
    raised = flags_seen;
    if (raised == 0)
      error("no flag raised in the first evaluations");
    for (int p = 0; p < PRNS; p++) begin
      if (raised[p]) begin
        words = '{32'hFFFF_0000, 32'hFFFF_0000, 32'hFFFF_0000, 32'hFFFF_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        send_write(THRESHOLD_BASE + 8 * p, words);
      end
    end
    words = '{32'hFFFF_FFFF};
    send_write(REG_ENERGY_LIMIT, words);

    // Second evaluations lower the flags, and FLAG_LATCH keeps them
    wait_packets(0, 2 * evaluated, DRAIN_TIMEOUT);
    expect_equal("flags of the second evaluations", flags_last, 0);
    read_block(REG_FLAGS, 4);
    expect_equal("FLAGS after the second evaluations", reply[0], 0);
    expect_equal("FLAG_LATCH after the second evaluations", reply[3], raised);
    read_register(REG_HOP_COUNT, hops_before);

    // Reset in mid-traffic, samples still offered and configuration written
    rewrite_on = 1'b1;
    fork
      rewrite_stream();
    join_none
    #(3.0 * REWRITE_PERIOD);
    wait_core_phase();
    fe_rst_n = 1'b0;
    repeat (4) @(posedge fe_clk);
    read_register(REG_SAMPLES_IN, held_first);
    offered = samples_sent;
    repeat (8) @(posedge fe_clk);
    read_register(REG_SAMPLES_IN, held_second);
    read_register(REG_OVERFLOW_COUNT, overflow);
    offered = samples_sent - offered;
    if (held_second !== held_first)
      error($sformatf("SAMPLES_IN moved from %0d to %0d during the fe reset", held_first, held_second));
    if (offered == 0)
      error("no sample was offered during the fe reset");
    expect_equal("OVERFLOW_COUNT during the fe reset", overflow, 0);
    stop_feed();
    next_sample = samples_sent;

    // Release between two rewrites, with a READ of FLAG_LATCH offered from the first host_clk
    // cycle after it; then first sample on the bound edge, then every second edge
    do begin
      wait (host_in_queue.size() == 0);
      wait_off_edges();
    end while (host_in_queue.size() != 0);
    fe_rst_n = 1'b1;
    ticket   = read_request(16'(REG_FLAG_LATCH), 8'd1);
    host_in_present();
    $display("[%0.3f ns] fe reset released, %0d samples offered while in reset", $realtime, offered);
    repeat (port_bound(fe_period) - 2) @(posedge fe_clk);
    after = 12 * HOP + 40;
    start_feed(next_sample, after);
    wait_reply(ticket);
    expect_equal("FLAG_LATCH in the first READ after the fe reset", reply[0], raised);

    // Host reset alone with the same writes in flight
    wait (samples_sent >= next_sample + 4 * HOP);
    host_reset_pulse(35.0, REG_FLAG_LATCH, 1, ticket);
    second_ticket = read_request(16'(REG_BLANK_CONFIG), 8'd6);
    wait_reply(ticket);
    expect_equal("FLAG_LATCH in the first READ after the host reset", reply[0], raised);
    wait_reply(second_ticket);
    check_reply(REG_BLANK_CONFIG, 6);
    wait (!feed_busy);
    rewrite_on = 1'b0;

    waited = 0.0;
    read_counters();
    while (counters[C_SAMPLES_IN] < held_first + after && waited < DRAIN_TIMEOUT) begin
      #5000.0;
      waited += 5000.0;
      read_counters();
    end
    #(SETTLE_TIME);
    read_counters();
    expect_equal("SAMPLES_IN after the fe reset", counters[C_SAMPLES_IN], held_first + after);
    expect_equal("OVERFLOW_COUNT", counters[C_OVERFLOW], 0);
    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
    expect_equal("MALFORMED_COUNT", counters[C_MALFORMED], 0);
    expect_equal("HOP_COUNT", counters[C_HOPS], counters[C_SAMPLES_IN] / HOP);
    if (counters[C_HOPS] <= hops_before)
      error($sformatf("HOP_COUNT stopped at %0d over the fe reset", counters[C_HOPS]));
    read_block(REG_FLAGS, 4);
    expect_equal("FLAGS at the end", reply[0], 0);
    expect_equal("FLAG_LATCH at the end", reply[3], raised);
    check_configuration();
    finish_run($sformatf("held=%0d after=%0d samples=%0d hops=%0d dumps=%0d flags=%0d", held_first, after,
                         counters[C_SAMPLES_IN], counters[C_HOPS], dumps_received, flags_received));
  endtask

  // Malformed packets between good ones; each counted once and none applied
  task automatic malformed_step(input logic [7:0] code, input int length, input int address);
    logic [31:0] words [$];
    int          count;
    count = malformed_expected;
    if (code == CODE_WRITE) begin
      // Payload that reads as good WRITE headers if framing slips
      for (int w = 0; w < length; w++)
        words.push_back(w % 2 == 0 ? {CODE_WRITE, 8'd1, 16'(REG_NOTCH_THRESH)} : 32'hBAD0_0000 + w);
    end
    send_packet(code, 8'(length), 16'(address), words);
    if (malformed_expected != count + 1)
      abort($sformatf("bench table takes packet %02h length %0d at 0x%04h as good", code, length, address));
    read_check(REG_MALFORMED_COUNT, 1);
  endtask

  // Polls HOP_COUNT closely, so that a write that follows lands early in the frame
  task automatic poll_hop_count(input logic [31:0] hops);
    logic [31:0] value;
    real         waited;
    waited = 0.0;
    read_register(REG_HOP_COUNT, value);
    while (value < hops && waited < DRAIN_TIMEOUT) begin
      #(20.0 * HOST_PERIOD);
      waited += 20.0 * HOST_PERIOD;
      read_register(REG_HOP_COUNT, value);
    end
    if (value != hops)
      error($sformatf("HOP_COUNT is %0d, expected %0d", value, hops));
  endtask

  task automatic run_malformed();
    logic [31:0] words [$];
    logic [31:0] notched;
    logic [31:0] blanked;
    int          neighbour;
    int          status_count;
    real         saved_period;
    int          ticket;
    start_up();
    dump_check = CHECK_FRAMING;
    flag_check = CHECK_FRAMING;

    // Reset values of every register and of the bank edges
    read_check(REG_ID, 16);
    read_check(REG_BLANK_CONFIG, 16);
    read_check(REG_OVERFLOW_COUNT, 16);
    read_check(CONTEXT_BASE, 16);
    read_check(CONTEXT_END - 16, 16);
    read_check(THRESHOLD_BASE, 16);
    read_check(THRESHOLD_END - 16, 16);
    read_check(METRIC_BASE, 16);
    read_check(METRIC_END - 16, 16);

    // Good writes, with bits outside the fields set
    words = '{32'hFFFF_F5A3};
    send_write(REG_CHAN_ENABLE, words);
    words.delete();
    for (int ch = 0; ch < CHANNELS; ch++)
      words.push_back(32'hABCD_EF00 + 3 * ch + 1);
    send_write(REG_PRN, words);
    words = '{32'hFFFF_3412, 32'hFFFF_FFFF, 32'hABCD_5678, 32'h0003_0005, 32'hFFFF_FF35, 32'h1234_5678};
    send_write(REG_BLANK_CONFIG, words);
    words = '{32'h0001_0000, 32'h0000_0200};
    send_write(CONTEXT_BASE, words);
    words = '{32'h7777_1111, 32'h8888_2222};
    send_write(CONTEXT_BASE + 2 * CONTEXT_AREA * 11, words);
    words.delete();
    for (int w = 0; w < 16; w++)
      words.push_back(32'h7E00_0000 + w);
    send_write(THRESHOLD_BASE + 16, words);
    words = '{32'hFEED_0001, 32'hFEED_0002};
    send_write(THRESHOLD_END - 2, words);
    read_check(REG_ID, 16);
    read_check(REG_BLANK_CONFIG, 16);
    read_check(CONTEXT_BASE, 2);
    read_check(CONTEXT_BASE + 2 * CONTEXT_AREA * 11, 2);
    read_check(THRESHOLD_BASE + 16, 16);
    read_check(THRESHOLD_END - 2, 2);

    // READ between WRITEs of the same register, ending on the value it had
    for (int address = REG_PRN; address < REG_PRN + CHANNELS; address++)
      read_between_writes(address, 32'h0000_001F - address, register_shadow[address]);
    for (int address = REG_BLANK_CONFIG; address <= REG_ENERGY_LIMIT; address++)
      read_between_writes(address, 32'h5A5A_5A5A ^ (address << 8), register_shadow[address]);

    // Unknown codes, header alone
    malformed_step(8'h00, 0, 'h0000);
    malformed_step(8'h05, 3, REG_BLANK_CONFIG);
    words = '{32'h0000_4242};
    send_write(REG_NOTCH_THRESH, words);
    malformed_step(CODE_READ_DATA, 2, REG_ID);
    malformed_step(8'hFF, 16, 'hFFFF);
    read_check(REG_NOTCH_THRESH, 1);

    // WRITEs cut by the next header, one good and one too long
    words = '{32'h0000_0042, 32'h0000_0055};
    send_cut_write(8'd4, 16'(REG_NOTCH_THRESH), words);
    words = '{32'h0000_0001, 32'h0000_0002, 32'h0000_0003};
    send_cut_write(8'd20, 16'(REG_BLANK_CONFIG), words);
    words = '{32'h0000_0007};
    send_cut_write(8'd2, 16'(REG_METRIC_CONFIG), words);
    read_check(REG_BLANK_CONFIG, 6);
    read_check(REG_MALFORMED_COUNT, 1);

    // Lengths
    malformed_step(CODE_WRITE, 0, REG_BLANK_CONFIG);
    malformed_step(CODE_WRITE, 17, REG_BLANK_CONFIG);
    malformed_step(CODE_READ, 0, REG_ID);
    malformed_step(CODE_READ, 17, REG_ID);
    malformed_step(CODE_WRITE, 255, THRESHOLD_BASE);
    read_check(REG_BLANK_CONFIG, 6);

    // READ outside the regions
    malformed_step(CODE_READ, 1, REGISTER_END);
    malformed_step(CODE_READ, 8, REGISTER_END - 4);
    malformed_step(CODE_READ, 2, CONTEXT_BASE - 1);
    malformed_step(CODE_READ, 2, CONTEXT_END - 1);
    malformed_step(CODE_READ, 1, THRESHOLD_BASE - 1);
    malformed_step(CODE_READ, 4, THRESHOLD_END - 2);
    malformed_step(CODE_READ, 1, METRIC_END);
    malformed_step(CODE_READ, 16, 'h8000);
    malformed_step(CODE_READ, 16, 'hFFF8);
    read_check(REG_OVERFLOW_COUNT, 16);

    // READ across the start or end of a region
    malformed_step(CODE_READ, 2, METRIC_END - 1);
    malformed_step(CODE_READ, 16, METRIC_END - 8);
    malformed_step(CODE_READ, 2, METRIC_BASE - 1);
    malformed_step(CODE_READ, 16, THRESHOLD_END - 15);
    malformed_step(CODE_READ, 16, CONTEXT_END - 1);
    malformed_step(CODE_READ, 16, REGISTER_END - 1);
    read_check(METRIC_END - 16, 16);

    // WRITE outside the regions
    malformed_step(CODE_WRITE, 1, REGISTER_END);
    malformed_step(CODE_WRITE, 2, 'h4000);
    malformed_step(CODE_WRITE, 1, THRESHOLD_END);
    malformed_step(CODE_WRITE, 4, THRESHOLD_END - 2);
    malformed_step(CODE_WRITE, 4, CONTEXT_BASE - 2);
    malformed_step(CODE_WRITE, 3, 'hFFFE);
    read_check(THRESHOLD_END - 2, 2);
    read_check(CONTEXT_BASE, 2);

    // WRITE to read-only registers and the metric bank
    malformed_step(CODE_WRITE, 1, REG_ID);
    malformed_step(CODE_WRITE, 1, REG_TAPS);
    malformed_step(CODE_WRITE, 2, REG_ID);
    malformed_step(CODE_WRITE, 1, REG_OVERFLOW_COUNT);
    malformed_step(CODE_WRITE, 1, REG_MALFORMED_COUNT);
    malformed_step(CODE_WRITE, 1, REG_SAMPLES_IN);
    malformed_step(CODE_WRITE, 1, REG_PRN + CHANNELS);
    malformed_step(CODE_WRITE, 1, REG_ENERGY_LIMIT + 1);
    malformed_step(CODE_WRITE, 1, REGISTER_END - 1);
    malformed_step(CODE_WRITE, 3, REG_PRN + CHANNELS - 1);
    malformed_step(CODE_WRITE, 4, REG_FLOOR_STEP);
    malformed_step(CODE_WRITE, 2, METRIC_BASE);
    malformed_step(CODE_WRITE, 2, METRIC_END - 2);
    read_check(REG_ID, 16);
    read_check(REG_BLANK_CONFIG, 16);
    read_check(REG_OVERFLOW_COUNT, 16);

    // FLAG_LATCH takes a one-word WRITE only
    words = '{32'hFFFF_FFFF};
    send_write(REG_FLAG_LATCH, words);
    read_check(REG_MALFORMED_COUNT, 1);
    malformed_step(CODE_WRITE, 2, REG_SAMPLES_IN);
    malformed_step(CODE_WRITE, 2, REG_FLAG_LATCH);
    malformed_step(CODE_WRITE, 5, REG_FLAG_LATCH);
    malformed_step(CODE_WRITE, 16, REG_FLAG_LATCH - 15);
    for (int address = REG_FLAG_LATCH + 1; address < REGISTER_END; address++)
      malformed_step(CODE_WRITE, 1, address);
    malformed_step(CODE_WRITE, 1, CONTEXT_END + REG_FLAG_LATCH);
    malformed_step(CODE_WRITE, 1, METRIC_BASE + REG_FLAG_LATCH);
    words = '{32'h0000_0000};
    send_write(REG_FLAG_LATCH, words);
    read_check(REG_MALFORMED_COUNT, 1);
    read_check(REG_OVERFLOW_COUNT, 16);

    // WRITE to context words that the correlator owns or that hold nothing
    malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 2);
    malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 4);
    malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 6);
    malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 2 * (CONTEXT_AREA * 5 + 3 + TAPS));
    malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 2 * (CONTEXT_AREA - 1));
    malformed_step(CODE_WRITE, 4, CONTEXT_BASE);
    malformed_step(CODE_WRITE, 4, CONTEXT_BASE + 2 * (CONTEXT_AREA - 1));
    malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 2 * CONTEXT_AREA * CHANNELS);
    malformed_step(CODE_WRITE, 1, CONTEXT_END - 1);
    read_check(CONTEXT_BASE, 16);
    read_check(CONTEXT_BASE + 2 * CONTEXT_AREA, 2);
    read_check(CONTEXT_BASE + 2 * CONTEXT_AREA * 5, 16);
    read_check(CONTEXT_END - 16, 16);

    // Rate words of every channel, then WRITEs to each word one address bit away from them
    for (int ch = 0; ch < CHANNELS; ch++) begin
      words = '{32'h0000_0011 + (ch << 24), 32'h0000_1000 + ch};
      send_write(CONTEXT_BASE + 2 * CONTEXT_AREA * ch, words);
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      read_check(CONTEXT_BASE + 2 * CONTEXT_AREA * ch, 2);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int b = 0; b < 8; b++) begin
        neighbour = CONTEXT_BASE + 2 * ((CONTEXT_AREA * ch) ^ (1 << b));
        if (!address_writable(neighbour))
          malformed_step(CODE_WRITE, 2, neighbour);
      end
    end
    read_check(CONTEXT_BASE, 16);

    // Good packets still work
    words = '{32'h0000_00A5, 32'h0000_0131};
    send_write(REG_BLANK_CONFIG, words);
    words = '{32'h0003_0002, 32'h0000_0007};
    send_write(CONTEXT_BASE + 2 * CONTEXT_AREA * 3, words);
    malformed_step(CODE_READ, 1, 'h5000);
    read_check(REG_BLANK_CONFIG, 6);
    read_check(CONTEXT_BASE + 2 * CONTEXT_AREA * 3, 2);
    read_check(REG_ID, 16);
    read_check(THRESHOLD_BASE, 16);
    read_check(THRESHOLD_BASE + 16, 16);
    read_check(THRESHOLD_END - 16, 16);
    read_check(METRIC_BASE, 16);

    // Output held while requests pile up, so both host FIFOs run full
    out_ready_mode = READY_HELD;
    for (int n = 0; n < 6; n++) begin
      words.delete();
      for (int w = 0; w < 8; w++)
        words.push_back(32'h3C00_0000 + (n << 8) + w);
      send_write(THRESHOLD_BASE + 64 + 8 * n, words);
      void'(read_request(16'(THRESHOLD_BASE + 64 + 8 * n), 8'd16));
      void'(read_request(16'(REG_ID), 8'd16));
    end
    #5000.0;
    if (read_answered != read_issued - 12)
      error("READ_DATA left while host_out_ready was low");
    out_ready_mode = READY_ALWAYS;
    read_check(THRESHOLD_BASE + 64, 16);
    read_check(THRESHOLD_BASE + 80, 16);
    read_check(THRESHOLD_BASE + 96, 16);

    // Host reset alone with core_clk slowed, so that the host side is out of reset first
    saved_period  = core_period;
    core_period   = CORE_SLOW;
    release_limit = port_bound(HOST_PERIOD);
    #(2.0 * CORE_SLOW);
    host_reset_pulse(35.0, REG_NOTCH_THRESH, 4, ticket);
    wait_reply(ticket);
    check_reply(REG_NOTCH_THRESH, 4);
    core_period   = saved_period;
    release_limit = port_bound(HOST_PERIOD);
    read_check(REG_OVERFLOW_COUNT, 16);

    // STATUS is queued only at a frame start, and no frame has started yet
    expect_equal("STATUS packets before the first frame", status_received, 0);

    // Notch off and the floor held at 0; channels on the two PRNs not used so far
    words = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
    send_write(REG_NOTCH_CONFIG, words);
    words = '{32'd27};
    send_write(REG_PRN + 9, words);
    words = '{32'd29};
    send_write(REG_PRN + 11, words);
    words = '{register_shadow[REG_CHAN_ENABLE] | 32'h0000_0A00};
    send_write(REG_CHAN_ENABLE, words);
    read_check(REG_CHAN_ENABLE, 16);

    // Notch enabled early in frame 1 applies from frame 2 on
    start_feed(0, HOP);
    poll_hop_count(1);
    words = '{32'h0000_0100};
    send_write(REG_NOTCH_CONFIG, words);
    read_check(REG_NOTCH_CONFIG, 1);
    #(SETTLE_TIME);
    read_counters();
    expect_equal("HOP_COUNT", counters[C_HOPS], 1);
    expect_equal("NOTCHED_BINS of frame 1", counters[C_NOTCHED_BINS], 0);
    expect_equal("NOTCH_ENERGY of frame 1", counters[C_NOTCH_ENERGY], 0);

    // Frame 2 starts with the output held, so that its STATUS stalls mid-packet and a READ waits
    out_ready_mode = READY_HELD;
    words.delete();
    send_packet(8'h05, 8'd0, 16'h0000, words);
    void'(read_request(16'(REG_ID), 8'd16));
    start_feed(HOP, HOP);
    wait (!feed_busy);
    #(2000.0);
    void'(read_request(16'(REG_NOTCH_CONFIG), 8'd1));
    #(2000.0);
    out_ready_mode = READY_ALWAYS;
    poll_hop_count(2);
    #(SETTLE_TIME);
    read_counters();
    notched = counters[C_NOTCHED_BINS];
    if (notched == 0 || counters[C_NOTCH_ENERGY] == 0)
      error($sformatf("frame 2 zeroed %0d bins of energy %0d with the notch on at threshold 0", notched,
                      counters[C_NOTCH_ENERGY]));

    // Floor saturated by a large step, and full-scale samples that saturate the inverse passes
    words = '{32'h0000_C000};
    send_write(REG_FLOOR_STEP, words);
    read_check(REG_FLOOR_STEP, 1);

    // The last word of a READ_DATA waits for space with the output held. Once released, the STATUS
    // that frame 3 queues must follow with no further READ to end the packet.
    out_ready_mode = READY_HELD;
    words.delete();
    send_packet(8'h05, 8'd0, 16'h0000, words);
    void'(read_request(16'(REG_ID), 8'd16));
    void'(read_request(16'(REG_NOTCH_CONFIG), 8'd1));
    start_feed(2 * HOP, HOP);
    wait (!feed_busy);
    #(2000.0);
    status_count = status_received;
    out_ready_mode = READY_ALWAYS;
    #(3000.0);
    if (status_received == status_count)
      error("no STATUS after the READ_DATA that waited on its last word");
    poll_hop_count(3);
    #(SETTLE_TIME);
    read_counters();
    if (counters[C_NOTCHED_BINS] >= notched)
      error($sformatf("frame 3 zeroed %0d bins with the floor saturated, frame 2 zeroed %0d",
                      counters[C_NOTCHED_BINS], notched));
    start_feed(3 * HOP, HOP);
    poll_hop_count(4);
    #(SETTLE_TIME);

    // Two tones whose bins have their leading power bit at 22, one in each half of the spectrum.
    // A threshold of 45,055 with the floor at 0 zeroes a bin exactly when that bit or a higher
    // one is set.
    words = '{32'h0000_0000};
    send_write(REG_BLANK_CONFIG, words);
    words = '{32'h0000_0100, 32'h0000_AFFF, 32'hFFFF_0000};
    send_write(REG_NOTCH_CONFIG, words);
    read_check(REG_BLANK_CONFIG, 4);
    start_feed(4 * HOP, HOP);
    poll_hop_count(5);
    start_feed(5 * HOP, HOP);
    poll_hop_count(6);
    #(SETTLE_TIME);
    read_counters();
    expect_equal("NOTCHED_BINS of the two-tone frame", counters[C_NOTCHED_BINS], 2);
    if (counters[C_NOTCH_ENERGY] < TONE_ENERGY * 95 / 100 ||
        counters[C_NOTCH_ENERGY] > TONE_ENERGY * 105 / 100)
      error($sformatf("NOTCH_ENERGY of the two-tone frame is %0d, expected about %0d",
                      counters[C_NOTCH_ENERGY], TONE_ENERGY));

    // Samples of equal power pass the blanker at a ratio of exactly 1. The ratio is set once the
    // first of them has been taken at ratio 0, which leaves the running power equal to theirs.
    blanked = counters[C_BLANKED];
    start_feed(6 * HOP, HOP);
    wait (samples_sent >= 6 * HOP + 16);
    words = '{32'h0000_0008};
    send_write(REG_BLANK_CONFIG, words);
    read_check(REG_BLANK_CONFIG, 1);
    poll_hop_count(7);
    #(SETTLE_TIME);
    read_counters();
    expect_equal("BLANKED_COUNT after samples of equal power", counters[C_BLANKED], blanked);

    // Seven frames, with a STATUS holding the final count
    expect_equal("HOP_COUNT", counters[C_HOPS], 7);
    expect_equal("SAMPLES_IN", counters[C_SAMPLES_IN], 7 * HOP);
    expect_equal("OVERFLOW_COUNT", counters[C_OVERFLOW], 0);
    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
    expect_equal("MALFORMED_COUNT", counters[C_MALFORMED], malformed_expected);
    expect_equal("STATUS packets, one for each of frames 1 to 3", status_received, 3);
    expect_equal("STATUS MALFORMED_COUNT", status_last[2], malformed_expected);
    expect_equal("DUMP packets", dumps_received, 0);
    read_check(REG_ID, 16);
    read_check(REG_BLANK_CONFIG, 16);
    finish_run($sformatf("malformed=%0d reads=%0d status=%0d notched=%0d", malformed_expected, reads_checked,
                         status_received, notched));
  endtask

  // ==========================================================================
  // Notch measure mode
  // ==========================================================================

  logic [32:0] frame_file    [0:2*FRAMES_MAX-1];
  logic [31:0] frame_bins    [0:PHASES-1][0:FRAMES_MAX-1];
  logic [31:0] frame_energy  [0:PHASES-1][0:FRAMES_MAX-1];
  logic [31:0] phase_flags   [0:PHASES-1];
  logic [31:0] phase_latch   [0:PHASES-1];
  int          measure_from  = 0;
  int          measure_until = 0;

  // The measure case sets NOTCH_MEASURE for frames measure_from to measure_until - 1, by two
  // one-word WRITEs to NOTCH_CONFIG, and lists NOTCHED_BINS and NOTCH_ENERGY of every frame
  task automatic load_measure_case();
    string folder;
    folder = {case_root(), "measure/"};
    load_case("measure");
    for (int n = 0; n < 256; n++)
      event_file[n] = 33'h1_0000_0000;
    for (int n = 0; n < 2 * FRAMES_MAX; n++)
      frame_file[n] = 33'h1_0000_0000;
    require_file({folder, "events.hex"});
    require_file({folder, "frames.hex"});
    $readmemh({folder, "events.hex"}, event_file);
    $readmemh({folder, "frames.hex"}, frame_file);
    if (expected_hops >= FRAMES_MAX || frame_file[2 * expected_hops - 1][32] || !frame_file[2 * expected_hops][32])
      abort({folder, "frames.hex does not hold two words for each frame"});
    for (int n = 0; n < 6; n++)
      if (event_file[n][32])
        abort({folder, "events.hex holds fewer than two events"});
    if (event_file[2][31:0] !== {CODE_WRITE, 8'd1, 16'(REG_NOTCH_CONFIG)} ||
        event_file[4][31:0] !== {CODE_WRITE, 8'd1, 16'(REG_NOTCH_CONFIG)} || !event_file[6][32])
      abort({folder, "events.hex holds other than two WRITEs of NOTCH_CONFIG"});
    measure_from  = int'(event_file[0][31:0]);
    measure_until = int'(event_file[1][31:0]);
    if (!event_file[3][3] || event_file[5][3] || measure_from < 1 || measure_until <= measure_from ||
        measure_until >= int'(expected_hops))
      abort({folder, "events.hex does not set NOTCH_MEASURE inside the case"});
  endtask

  // Core reset in mid-frame with NOTCH_MEASURE at 1, and a READ of NOTCH_CONFIG waiting over it
  task automatic measure_core_reset();
    logic [31:0] words [$];
    logic [31:0] hops;
    int          ticket;
    wait (!feed_busy);
    words = '{register_shadow[REG_NOTCH_CONFIG] | NOTCH_MEASURE};
    send_write(REG_NOTCH_CONFIG, words);
    read_check(REG_NOTCH_CONFIG, 1);
    read_register(REG_HOP_COUNT, hops);
    start_feed(0, 2 * HOP);
    poll_hop_count(hops + 1);
    core_reset_pulse(CORE_PULSE, 1'b0);
    ticket = queue_first_access(REG_NOTCH_CONFIG, 1);
    wait_reply(ticket);
    expect_equal("NOTCH_CONFIG in the first READ after the core reset", reply[0], 0);
    wait (!feed_busy);
  endtask

  // fe reset alone and host reset alone, each in mid-frame with NOTCH_MEASURE at 1 and followed
  // by a READ of NOTCH_CONFIG from the first host_clk cycle after it. Measure mode still counts
  // bins afterwards.
  task automatic measure_interface_resets();
    logic [31:0] words [$];
    logic [31:0] hops;
    int          ticket;
    dump_check = CHECK_FRAMING;
    flag_check = CHECK_FRAMING;
    words = '{register_shadow[REG_NOTCH_CONFIG] | NOTCH_MEASURE};
    send_write(REG_NOTCH_CONFIG, words);
    read_check(REG_NOTCH_CONFIG, 1);
    read_register(REG_HOP_COUNT, hops);
    start_feed(0, 4 * HOP);
    poll_hop_count(hops + 1);

    wait_core_phase();
    fe_rst_n = 1'b0;
    repeat (4) @(posedge fe_clk);
    do begin
      wait (host_in_queue.size() == 0);
      wait_off_edges();
    end while (host_in_queue.size() != 0);
    fe_rst_n = 1'b1;
    ticket   = read_request(16'(REG_NOTCH_CONFIG), 8'd1);
    host_in_present();
    wait_reply(ticket);
    expect_equal("NOTCH_CONFIG in the first READ after the fe reset", reply[0], register_shadow[REG_NOTCH_CONFIG]);

    read_register(REG_HOP_COUNT, hops);
    poll_hop_count(hops + 1);
    host_reset_pulse(35.0, REG_NOTCH_CONFIG, 1, ticket);
    wait_reply(ticket);
    expect_equal("NOTCH_CONFIG in the first READ after the host reset", reply[0], register_shadow[REG_NOTCH_CONFIG]);

    wait (!feed_busy);
    #(SETTLE_TIME);
    read_block(REG_NOTCH_ENERGY, 2);
    if (reply[0] == 0 || reply[1] == 0)
      error($sformatf("measure mode after the fe and host resets counts %0d bins of energy %0d", reply[1], reply[0]));
  endtask

  // The measure case once, with the notch bits of its first event replaced by those of the phase.
  // Frames are fed one hop at a time. Each event is written early in the frame before the one
  // that it names, and NOTCH_ENERGY and NOTCHED_BINS are read after that frame's pass 8 and
  // before the next frame's.
  task automatic measure_phase(input int phase);
    logic [31:0] words [$];
    logic [31:0] value;
    int          event_number;
    int          hops;
    log_phase         = phase;
    dump_check        = phase == PHASE_MEASURE ? CHECK_EXACT : CHECK_FRAMING;
    flag_check        = dump_check;
    hops              = int'(expected_hops);
    watchdog_deadline = $realtime + 4.0 * sample_total * 2.0 * fe_period + 1.5e6;
    send_setup();

    event_number = 0;
    start_feed(0, HOP);
    for (int k = 0; k < hops; k++) begin
      wait (!feed_busy);
      poll_hop_count(k + 1);
      if (k + 1 < hops)
        start_feed((k + 1) * HOP, HOP);

      // Event of the next frame
      if (event_number < 2 && int'(event_file[event_number][31:0]) == k + 1) begin
        value = event_file[3 + 2 * event_number][31:0];
        if (value & NOTCH_MEASURE)
          value = (value & ~(NOTCH_ENABLE | NOTCH_MEASURE)) | PHASE_BITS[phase];
        words = '{value};
        send_write(REG_NOTCH_CONFIG, words);
        event_number++;
      end

      #(FRAME_READ_TIME);
      read_block(REG_NOTCH_ENERGY, 2);
      frame_energy[phase][k] = reply[0];
      frame_bins[phase][k]   = reply[1];
    end

    wait_packets(expected_dumps, expected_flags, DRAIN_TIMEOUT);
    log_phase = -1;
    read_counters();
    expect_equal($sformatf("DUMP packets of measure phase %0d", phase), dumps_received, expected_dumps);
    expect_equal($sformatf("FLAG packets of measure phase %0d", phase), flags_received, expected_flags);
    expect_equal("STATUS packets", status_received, 0);
    expect_equal("HOP_COUNT", counters[C_HOPS], expected_hops);
    expect_equal("SAMPLES_IN", counters[C_SAMPLES_IN], expected_samples);
    expect_equal("OVERFLOW_COUNT", counters[C_OVERFLOW], 0);
    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
    expect_equal("MALFORMED_COUNT", counters[C_MALFORMED], 0);
    read_block(REG_FLAG_LATCH, 1);
    phase_flags[phase] = counters[C_FLAGS];
    phase_latch[phase] = reply[0];
  endtask

  // Measure mode against the model, and each phase against another for the same samples
  task automatic compare_measure_phases();
    bit enabled_differs;
    bit measure_fails;
    for (int k = 0; k < int'(expected_hops); k++) begin
      expect_equal($sformatf("frame %0d NOTCHED_BINS in measure mode", k), frame_bins[PHASE_MEASURE][k],
                   frame_file[2 * k][31:0]);
      expect_equal($sformatf("frame %0d NOTCH_ENERGY in measure mode", k), frame_energy[PHASE_MEASURE][k],
                   frame_file[2 * k + 1][31:0]);
      expect_equal($sformatf("frame %0d NOTCHED_BINS enabled against measure mode", k), frame_bins[PHASE_ENABLE][k],
                   frame_bins[PHASE_MEASURE][k]);
      expect_equal($sformatf("frame %0d NOTCH_ENERGY enabled against measure mode", k),
                   frame_energy[PHASE_ENABLE][k], frame_energy[PHASE_MEASURE][k]);
      expect_equal($sformatf("frame %0d NOTCHED_BINS with both bits against enabled", k), frame_bins[PHASE_BOTH][k],
                   frame_bins[PHASE_ENABLE][k]);
      expect_equal($sformatf("frame %0d NOTCH_ENERGY with both bits against enabled", k),
                   frame_energy[PHASE_BOTH][k], frame_energy[PHASE_ENABLE][k]);
      expect_equal($sformatf("frame %0d NOTCHED_BINS with the notch off", k), frame_bins[PHASE_OFF][k], 0);
      expect_equal($sformatf("frame %0d NOTCH_ENERGY with the notch off", k), frame_energy[PHASE_OFF][k], 0);
    end

    // Writes in mid-frame act from the next frame on, in both directions
    if (frame_bins[PHASE_MEASURE][measure_from - 1] != 0 || frame_bins[PHASE_MEASURE][measure_from] == 0 ||
        frame_bins[PHASE_MEASURE][measure_until - 1] == 0 || frame_bins[PHASE_MEASURE][measure_until] != 0)
      error($sformatf("NOTCHED_BINS of frames %0d, %0d, %0d and %0d in measure mode are %0d, %0d, %0d and %0d",
                      measure_from - 1, measure_from, measure_until - 1, measure_until,
                      frame_bins[PHASE_MEASURE][measure_from - 1], frame_bins[PHASE_MEASURE][measure_from],
                      frame_bins[PHASE_MEASURE][measure_until - 1], frame_bins[PHASE_MEASURE][measure_until]));

    // Flags of the energy test as enabled, and dumps as with the notch off
    measure_fails = 1'b0;
    for (int n = 0; n < expected_flags; n++) begin
      for (int w = 0; w < 2; w++)
        expect_equal($sformatf("FLAG %0d word %0d enabled against measure mode", n, w), flag_log[PHASE_ENABLE][n][w],
                     flag_log[PHASE_MEASURE][n][w]);
      for (int w = 0; w <= FLAG_LENGTH; w++)
        expect_equal($sformatf("FLAG %0d word %0d with both bits against enabled", n, w), flag_log[PHASE_BOTH][n][w],
                     flag_log[PHASE_ENABLE][n][w]);
      if (flag_log[PHASE_OFF][n][1][29])
        error($sformatf("FLAG %0d fails the energy test with the notch off", n));
      measure_fails |= flag_log[PHASE_MEASURE][n][1][29];
    end
    if (!measure_fails)
      error("no FLAG fails the energy test in measure mode");
    expect_equal("FLAGS enabled against measure mode", phase_flags[PHASE_ENABLE], phase_flags[PHASE_MEASURE]);
    expect_equal("FLAG_LATCH enabled against measure mode", phase_latch[PHASE_ENABLE], phase_latch[PHASE_MEASURE]);
    expect_equal("FLAGS with both bits against enabled", phase_flags[PHASE_BOTH], phase_flags[PHASE_ENABLE]);
    expect_equal("FLAG_LATCH with both bits against enabled", phase_latch[PHASE_BOTH], phase_latch[PHASE_ENABLE]);

    enabled_differs = 1'b0;
    for (int n = 0; n < expected_dumps; n++) begin
      for (int w = 0; w <= DUMP_LENGTH; w++) begin
        expect_equal($sformatf("DUMP %0d word %0d in measure mode against the notch off", n, w),
                     dump_log[PHASE_MEASURE][n][w], dump_log[PHASE_OFF][n][w]);
        expect_equal($sformatf("DUMP %0d word %0d with both bits against enabled", n, w), dump_log[PHASE_BOTH][n][w],
                     dump_log[PHASE_ENABLE][n][w]);
        enabled_differs |= dump_log[PHASE_ENABLE][n][w] != dump_log[PHASE_OFF][n][w];
      end
    end
    if (!enabled_differs)
      error("the enabled notch changes no DUMP, so the dumps show nothing of the zeroing");
  endtask

  // Four passes over the measure case, each after a core reset in mid-frame with NOTCH_MEASURE at 1:
  // measure mode (checked against the model), then the notch enabled, off, and both bits at 1.
  // fe and host resets alone come after the first pass.
  task automatic run_measure_phases();
    load_measure_case();
    measure_core_reset();
    measure_phase(PHASE_MEASURE);
    check_metric_state();
    measure_interface_resets();
    for (int phase = PHASE_ENABLE; phase < PHASES; phase++) begin
      measure_core_reset();
      measure_phase(phase);
    end
    compare_measure_phases();
    $display("measure phases: %0d frames, %0d DUMP and %0d FLAG packets each, frames %0d to %0d measured",
             expected_hops, expected_dumps, expected_flags, measure_from, measure_until - 1);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    case (test_name)
      "below": fe_period = FE_BELOW;
      "above": fe_period = FE_ABOVE;
      default: fe_period = FE_NOMINAL;
    endcase
    release_limit = port_bound(HOST_PERIOD);
    $display("test %s: core_clk %0.3f ns, host_clk %0.3f ns, fe_clk %0.3f ns", test_name, core_period,
             HOST_PERIOD, fe_period);

    case (test_name)
      "workload":       run_workload();
      "below":          run_below();
      "above":          run_above();
      "dump25":         run_dump25();
      "all12":          run_all12();
      "backpressure":   run_backpressure();
      "core_reset":     run_core_reset();
      "host_reset_in":  run_host_reset_in();
      "host_reset_out": run_host_reset_out();
      "fe_reset":       run_fe_reset();
      "malformed":      run_malformed();
      "held_dump":      run_held_dump();
      default:          abort($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
