diff -ruN a/tb/sqm_tb.sv b/tb/sqm_tb.sv
--- a/tb/sqm_tb.sv	2026-12-25 17:27:33.911334414 +0000
+++ b/tb/sqm_tb.sv	2026-12-25 17:55:43.058243529 +0000
@@ -20,7 +20,7 @@
   localparam int          STATUS_LENGTH   = 3;
   localparam int          PACKET_WORDS    = 1 + (DUMP_LENGTH > 16 ? DUMP_LENGTH : 16);
   localparam int          HOP_CYCLES_GOAL = 2048;
-  localparam logic [31:0] ID_VALUE        = 32'h5351_4D01;
+  localparam logic [31:0] ID_VALUE        = 32'h5351_4D02;
 
   // Test tones. A tone of amplitude A puts a power of about 64 A^2 in its bin, which is
   // 2^22.5 here, and the two zeroed bins add 2 x 64 A^2 / 256 to NOTCH_ENERGY.
@@ -58,6 +58,7 @@
   localparam int          REG_OVERFLOW_COUNT  = 'h0020;
   localparam int          REG_MALFORMED_COUNT = 'h0022;
   localparam int          REG_HOP_COUNT       = 'h0023;
+  localparam int          REG_NOTCH_ENERGY    = 'h0026;
   localparam int          REG_FLAGS           = 'h0028;
   localparam int          REG_SAMPLES_IN      = 'h002A;
   localparam int          REG_FLAG_LATCH      = 'h002B;
@@ -103,8 +104,19 @@
   localparam real         CORE_PULSE      = 40.0;
   localparam real         SHORT_PULSE     = 20.0;
   localparam real         REWRITE_GAP     = 1370.0;
+  localparam real         FRAME_READ_TIME = 12000.0;
   localparam int          REWRITE_ROUNDS  = 300;
 
+  // NOTCH_CONFIG bits and the notch settings of the measure phases
+  localparam logic [31:0] NOTCH_MEASURE   = 32'h0000_0008;
+  localparam logic [31:0] NOTCH_ENABLE    = 32'h0000_0100;
+  localparam int          PHASES          = 4;
+  localparam int          PHASE_MEASURE   = 0;
+  localparam int          PHASE_ENABLE    = 1;
+  localparam int          PHASE_OFF       = 2;
+  localparam int          PHASE_BOTH      = 3;
+  localparam logic [31:0] PHASE_BITS [PHASES] = '{NOTCH_MEASURE, NOTCH_ENABLE, 32'h0, NOTCH_ENABLE | NOTCH_MEASURE};
+
   // Packet checking modes
   localparam int          CHECK_EXACT     = 0;
   localparam int          CHECK_ORDERED   = 1;
@@ -121,6 +133,8 @@
   localparam int          PACKET_MAX      = 1 << 14;
   localparam int          REPLY_SLOTS     = 64;
   localparam int          ERRORS_SHOWN    = 30;
+  localparam int          FRAMES_MAX      = 64;
+  localparam int          LOG_PACKETS     = 32;
 
   // ==========================================================================
   // Ports and design
@@ -293,6 +307,23 @@
   logic [31:0] expected_notched = 0;
   logic [31:0] expected_energy  = 0;
 
+  // Cases are read from tests/cases beside the folder that holds this file, so that a patched
+  // copy of the bench reads the cases of its own copy
+  function automatic string case_root();
+    string path;
+    int    slashes;
+    path    = `__FILE__;
+    slashes = 0;
+    for (int n = path.len() - 1; n >= 0; n--) begin
+      if (path[n] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, n), "tests/cases/"};
+      end
+    end
+    return slashes == 1 ? "tests/cases/" : "../tests/cases/";
+  endfunction
+
   function automatic void require_file(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -319,7 +350,7 @@
   task automatic load_case(input string name);
     string folder;
     int    index;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root(), name, "/"};
 
     for (int n = 0; n < SAMPLES_MAX; n++)
       sample_file[n] = 25'h100_0000;
@@ -396,7 +427,7 @@
     case (address)
       REG_CHAN_ENABLE:   return 32'h0000_0FFF;
       REG_BLANK_CONFIG:  return 32'h0000_FFFF;
-      REG_NOTCH_CONFIG:  return 32'h0000_01F7;
+      REG_NOTCH_CONFIG:  return 32'h0000_01FF;
       REG_NOTCH_THRESH:  return 32'h0000_FFFF;
       REG_FLOOR_STEP:    return 32'hFFFF_FFFF;
       REG_METRIC_CONFIG: return 32'h0000_007F;
@@ -864,6 +895,27 @@
     end
   endfunction
 
+  // DUMP and FLAG packets of each notch measure phase, in order of arrival
+  int          log_phase = -1;
+  logic [31:0] dump_log [0:PHASES-1][0:LOG_PACKETS-1][0:PACKET_WORDS-1];
+  logic [31:0] flag_log [0:PHASES-1][0:LOG_PACKETS-1][0:PACKET_WORDS-1];
+
+  function automatic void log_packet(input bit is_dump, input int number);
+    if (log_phase < 0)
+      return;
+    if (number >= LOG_PACKETS) begin
+      error($sformatf("more than %0d %s packets in measure phase %0d", LOG_PACKETS, is_dump ? "DUMP" : "FLAG",
+                      log_phase));
+      return;
+    end
+    for (int w = 0; w < packet_total; w++) begin
+      if (is_dump)
+        dump_log[log_phase][number][w] = packet[w];
+      else
+        flag_log[log_phase][number][w] = packet[w];
+    end
+  endfunction
+
   function automatic void take_reply();
     int ticket;
     if (reply_ticket.size() == 0) begin
@@ -961,10 +1013,12 @@
       CODE_READ_DATA: take_reply();
       CODE_DUMP: begin
         check_stream_packet(1'b1, dumps_received);
+        log_packet(1'b1, dumps_received);
         dumps_received++;
       end
       CODE_FLAG: begin
         check_stream_packet(1'b0, flags_received);
+        log_packet(1'b0, flags_received);
         flags_seen[packet[0][4:0]] |= packet[1][31];
         flags_last[packet[0][4:0]]  = packet[1][31];
         flags_received++;
@@ -1709,8 +1763,8 @@
     load_case("held");
     for (int n = 0; n < 256; n++)
       event_file[n] = 33'h1_0000_0000;
-    require_file("tests/cases/held/events.hex");
-    $readmemh("tests/cases/held/events.hex", event_file);
+    require_file({case_root(), "held/events.hex"});
+    $readmemh({case_root(), "held/events.hex"}, event_file);
     if (event_file[3][32] || event_file[0][32] || event_file[1][32] || event_file[2][32])
       abort("tests/cases/held/events.hex holds no events");
     pause_hop  = int'(event_file[0][31:0]);
@@ -1765,7 +1819,7 @@
   endtask
 
   // Short core pulse in mid-traffic, with a WRITE arriving and a DUMP leaving, then the case
-  // again from its start
+  // again from its start, then the notch measure phases
   task automatic run_core_reset();
     logic [31:0] words [$];
     int          ticket;
@@ -1874,6 +1928,7 @@
     expect_equal("HOP_COUNT after the second pulse", counters[C_HOPS], counters[C_SAMPLES_IN] / HOP);
     expect_equal("LOST_DUMPS after the second pulse", counters[C_LOST], 0);
     expect_equal("MALFORMED_COUNT after the second pulse", counters[C_MALFORMED], 0);
+    run_measure_phases();
     finish_run($sformatf("%s counted=%0d/%0d..%0d", summary, counted, fe_offered_bound, fe_offered_release));
   endtask
 
@@ -2515,6 +2570,245 @@
   endtask
 
   // ==========================================================================
+  // Notch measure mode
+  // ==========================================================================
+
+  logic [32:0] frame_file    [0:2*FRAMES_MAX-1];
+  logic [31:0] frame_bins    [0:PHASES-1][0:FRAMES_MAX-1];
+  logic [31:0] frame_energy  [0:PHASES-1][0:FRAMES_MAX-1];
+  logic [31:0] phase_flags   [0:PHASES-1];
+  logic [31:0] phase_latch   [0:PHASES-1];
+  int          measure_from  = 0;
+  int          measure_until = 0;
+
+  // The measure case sets NOTCH_MEASURE for frames measure_from to measure_until - 1, by two
+  // one-word WRITEs to NOTCH_CONFIG, and lists NOTCHED_BINS and NOTCH_ENERGY of every frame
+  task automatic load_measure_case();
+    string folder;
+    folder = {case_root(), "measure/"};
+    load_case("measure");
+    for (int n = 0; n < 256; n++)
+      event_file[n] = 33'h1_0000_0000;
+    for (int n = 0; n < 2 * FRAMES_MAX; n++)
+      frame_file[n] = 33'h1_0000_0000;
+    require_file({folder, "events.hex"});
+    require_file({folder, "frames.hex"});
+    $readmemh({folder, "events.hex"}, event_file);
+    $readmemh({folder, "frames.hex"}, frame_file);
+    if (expected_hops >= FRAMES_MAX || frame_file[2 * expected_hops - 1][32] || !frame_file[2 * expected_hops][32])
+      abort({folder, "frames.hex does not hold two words for each frame"});
+    for (int n = 0; n < 6; n++)
+      if (event_file[n][32])
+        abort({folder, "events.hex holds fewer than two events"});
+    if (event_file[2][31:0] !== {CODE_WRITE, 8'd1, 16'(REG_NOTCH_CONFIG)} ||
+        event_file[4][31:0] !== {CODE_WRITE, 8'd1, 16'(REG_NOTCH_CONFIG)} || !event_file[6][32])
+      abort({folder, "events.hex holds other than two WRITEs of NOTCH_CONFIG"});
+    measure_from  = int'(event_file[0][31:0]);
+    measure_until = int'(event_file[1][31:0]);
+    if (!event_file[3][3] || event_file[5][3] || measure_from < 1 || measure_until <= measure_from ||
+        measure_until >= int'(expected_hops))
+      abort({folder, "events.hex does not set NOTCH_MEASURE inside the case"});
+  endtask
+
+  // Core reset in mid-frame with NOTCH_MEASURE at 1, and a READ of NOTCH_CONFIG waiting over it
+  task automatic measure_core_reset();
+    logic [31:0] words [$];
+    logic [31:0] hops;
+    int          ticket;
+    wait (!feed_busy);
+    words = '{register_shadow[REG_NOTCH_CONFIG] | NOTCH_MEASURE};
+    send_write(REG_NOTCH_CONFIG, words);
+    read_check(REG_NOTCH_CONFIG, 1);
+    read_register(REG_HOP_COUNT, hops);
+    start_feed(0, 2 * HOP);
+    poll_hop_count(hops + 1);
+    core_reset_pulse(CORE_PULSE, 1'b0);
+    ticket = queue_first_access(REG_NOTCH_CONFIG, 1);
+    wait_reply(ticket);
+    expect_equal("NOTCH_CONFIG in the first READ after the core reset", reply[0], 0);
+    wait (!feed_busy);
+  endtask
+
+  // fe reset alone and host reset alone, each in mid-frame with NOTCH_MEASURE at 1 and followed
+  // by a READ of NOTCH_CONFIG from the first host_clk cycle after it. Measure mode still counts
+  // bins afterwards.
+  task automatic measure_interface_resets();
+    logic [31:0] words [$];
+    logic [31:0] hops;
+    int          ticket;
+    dump_check = CHECK_FRAMING;
+    flag_check = CHECK_FRAMING;
+    words = '{register_shadow[REG_NOTCH_CONFIG] | NOTCH_MEASURE};
+    send_write(REG_NOTCH_CONFIG, words);
+    read_check(REG_NOTCH_CONFIG, 1);
+    read_register(REG_HOP_COUNT, hops);
+    start_feed(0, 4 * HOP);
+    poll_hop_count(hops + 1);
+
+    wait_core_phase();
+    fe_rst_n = 1'b0;
+    repeat (4) @(posedge fe_clk);
+    do begin
+      wait (host_in_queue.size() == 0);
+      wait_off_edges();
+    end while (host_in_queue.size() != 0);
+    fe_rst_n = 1'b1;
+    ticket   = read_request(16'(REG_NOTCH_CONFIG), 8'd1);
+    host_in_present();
+    wait_reply(ticket);
+    expect_equal("NOTCH_CONFIG in the first READ after the fe reset", reply[0], register_shadow[REG_NOTCH_CONFIG]);
+
+    read_register(REG_HOP_COUNT, hops);
+    poll_hop_count(hops + 1);
+    host_reset_pulse(35.0, REG_NOTCH_CONFIG, 1, ticket);
+    wait_reply(ticket);
+    expect_equal("NOTCH_CONFIG in the first READ after the host reset", reply[0], register_shadow[REG_NOTCH_CONFIG]);
+
+    wait (!feed_busy);
+    #(SETTLE_TIME);
+    read_block(REG_NOTCH_ENERGY, 2);
+    if (reply[0] == 0 || reply[1] == 0)
+      error($sformatf("measure mode after the fe and host resets counts %0d bins of energy %0d", reply[1], reply[0]));
+  endtask
+
+  // The measure case once, with the notch bits of its first event replaced by those of the phase.
+  // Frames are fed one hop at a time. Each event is written early in the frame before the one
+  // that it names, and NOTCH_ENERGY and NOTCHED_BINS are read after that frame's pass 8 and
+  // before the next frame's.
+  task automatic measure_phase(input int phase);
+    logic [31:0] words [$];
+    logic [31:0] value;
+    int          event_number;
+    int          hops;
+    log_phase         = phase;
+    dump_check        = phase == PHASE_MEASURE ? CHECK_EXACT : CHECK_FRAMING;
+    flag_check        = dump_check;
+    hops              = int'(expected_hops);
+    watchdog_deadline = $realtime + 4.0 * sample_total * 2.0 * fe_period + 1.5e6;
+    send_setup();
+
+    event_number = 0;
+    start_feed(0, HOP);
+    for (int k = 0; k < hops; k++) begin
+      wait (!feed_busy);
+      poll_hop_count(k + 1);
+      if (k + 1 < hops)
+        start_feed((k + 1) * HOP, HOP);
+
+      // Event of the next frame
+      if (event_number < 2 && int'(event_file[event_number][31:0]) == k + 1) begin
+        value = event_file[3 + 2 * event_number][31:0];
+        if (value & NOTCH_MEASURE)
+          value = (value & ~(NOTCH_ENABLE | NOTCH_MEASURE)) | PHASE_BITS[phase];
+        words = '{value};
+        send_write(REG_NOTCH_CONFIG, words);
+        event_number++;
+      end
+
+      #(FRAME_READ_TIME);
+      read_block(REG_NOTCH_ENERGY, 2);
+      frame_energy[phase][k] = reply[0];
+      frame_bins[phase][k]   = reply[1];
+    end
+
+    wait_packets(expected_dumps, expected_flags, DRAIN_TIMEOUT);
+    log_phase = -1;
+    read_counters();
+    expect_equal($sformatf("DUMP packets of measure phase %0d", phase), dumps_received, expected_dumps);
+    expect_equal($sformatf("FLAG packets of measure phase %0d", phase), flags_received, expected_flags);
+    expect_equal("STATUS packets", status_received, 0);
+    expect_equal("HOP_COUNT", counters[C_HOPS], expected_hops);
+    expect_equal("SAMPLES_IN", counters[C_SAMPLES_IN], expected_samples);
+    expect_equal("OVERFLOW_COUNT", counters[C_OVERFLOW], 0);
+    expect_equal("LOST_DUMPS", counters[C_LOST], 0);
+    expect_equal("MALFORMED_COUNT", counters[C_MALFORMED], 0);
+    read_block(REG_FLAG_LATCH, 1);
+    phase_flags[phase] = counters[C_FLAGS];
+    phase_latch[phase] = reply[0];
+  endtask
+
+  // Measure mode against the model, and each phase against another for the same samples
+  task automatic compare_measure_phases();
+    bit enabled_differs;
+    bit measure_fails;
+    for (int k = 0; k < int'(expected_hops); k++) begin
+      expect_equal($sformatf("frame %0d NOTCHED_BINS in measure mode", k), frame_bins[PHASE_MEASURE][k],
+                   frame_file[2 * k][31:0]);
+      expect_equal($sformatf("frame %0d NOTCH_ENERGY in measure mode", k), frame_energy[PHASE_MEASURE][k],
+                   frame_file[2 * k + 1][31:0]);
+      expect_equal($sformatf("frame %0d NOTCHED_BINS enabled against measure mode", k), frame_bins[PHASE_ENABLE][k],
+                   frame_bins[PHASE_MEASURE][k]);
+      expect_equal($sformatf("frame %0d NOTCH_ENERGY enabled against measure mode", k),
+                   frame_energy[PHASE_ENABLE][k], frame_energy[PHASE_MEASURE][k]);
+      expect_equal($sformatf("frame %0d NOTCHED_BINS with both bits against enabled", k), frame_bins[PHASE_BOTH][k],
+                   frame_bins[PHASE_ENABLE][k]);
+      expect_equal($sformatf("frame %0d NOTCH_ENERGY with both bits against enabled", k),
+                   frame_energy[PHASE_BOTH][k], frame_energy[PHASE_ENABLE][k]);
+      expect_equal($sformatf("frame %0d NOTCHED_BINS with the notch off", k), frame_bins[PHASE_OFF][k], 0);
+      expect_equal($sformatf("frame %0d NOTCH_ENERGY with the notch off", k), frame_energy[PHASE_OFF][k], 0);
+    end
+
+    // Writes in mid-frame act from the next frame on, in both directions
+    if (frame_bins[PHASE_MEASURE][measure_from - 1] != 0 || frame_bins[PHASE_MEASURE][measure_from] == 0 ||
+        frame_bins[PHASE_MEASURE][measure_until - 1] == 0 || frame_bins[PHASE_MEASURE][measure_until] != 0)
+      error($sformatf("NOTCHED_BINS of frames %0d, %0d, %0d and %0d in measure mode are %0d, %0d, %0d and %0d",
+                      measure_from - 1, measure_from, measure_until - 1, measure_until,
+                      frame_bins[PHASE_MEASURE][measure_from - 1], frame_bins[PHASE_MEASURE][measure_from],
+                      frame_bins[PHASE_MEASURE][measure_until - 1], frame_bins[PHASE_MEASURE][measure_until]));
+
+    // Flags of the energy test as enabled, and dumps as with the notch off
+    measure_fails = 1'b0;
+    for (int n = 0; n < expected_flags; n++) begin
+      for (int w = 0; w < 2; w++)
+        expect_equal($sformatf("FLAG %0d word %0d enabled against measure mode", n, w), flag_log[PHASE_ENABLE][n][w],
+                     flag_log[PHASE_MEASURE][n][w]);
+      for (int w = 0; w <= FLAG_LENGTH; w++)
+        expect_equal($sformatf("FLAG %0d word %0d with both bits against enabled", n, w), flag_log[PHASE_BOTH][n][w],
+                     flag_log[PHASE_ENABLE][n][w]);
+      if (flag_log[PHASE_OFF][n][1][29])
+        error($sformatf("FLAG %0d fails the energy test with the notch off", n));
+      measure_fails |= flag_log[PHASE_MEASURE][n][1][29];
+    end
+    if (!measure_fails)
+      error("no FLAG fails the energy test in measure mode");
+    expect_equal("FLAGS enabled against measure mode", phase_flags[PHASE_ENABLE], phase_flags[PHASE_MEASURE]);
+    expect_equal("FLAG_LATCH enabled against measure mode", phase_latch[PHASE_ENABLE], phase_latch[PHASE_MEASURE]);
+    expect_equal("FLAGS with both bits against enabled", phase_flags[PHASE_BOTH], phase_flags[PHASE_ENABLE]);
+    expect_equal("FLAG_LATCH with both bits against enabled", phase_latch[PHASE_BOTH], phase_latch[PHASE_ENABLE]);
+
+    enabled_differs = 1'b0;
+    for (int n = 0; n < expected_dumps; n++) begin
+      for (int w = 0; w <= DUMP_LENGTH; w++) begin
+        expect_equal($sformatf("DUMP %0d word %0d in measure mode against the notch off", n, w),
+                     dump_log[PHASE_MEASURE][n][w], dump_log[PHASE_OFF][n][w]);
+        expect_equal($sformatf("DUMP %0d word %0d with both bits against enabled", n, w), dump_log[PHASE_BOTH][n][w],
+                     dump_log[PHASE_ENABLE][n][w]);
+        enabled_differs |= dump_log[PHASE_ENABLE][n][w] != dump_log[PHASE_OFF][n][w];
+      end
+    end
+    if (!enabled_differs)
+      error("the enabled notch changes no DUMP, so the dumps show nothing of the zeroing");
+  endtask
+
+  // Four passes over the measure case, each after a core reset in mid-frame with NOTCH_MEASURE at 1:
+  // measure mode (checked against the model), then the notch enabled, off, and both bits at 1.
+  // fe and host resets alone come after the first pass.
+  task automatic run_measure_phases();
+    load_measure_case();
+    measure_core_reset();
+    measure_phase(PHASE_MEASURE);
+    check_metric_state();
+    measure_interface_resets();
+    for (int phase = PHASE_ENABLE; phase < PHASES; phase++) begin
+      measure_core_reset();
+      measure_phase(phase);
+    end
+    compare_measure_phases();
+    $display("measure phases: %0d frames, %0d DUMP and %0d FLAG packets each, frames %0d to %0d measured",
+             expected_hops, expected_dumps, expected_flags, measure_from, measure_until - 1);
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
diff -ruN a/tests/cases/measure/counts.hex b/tests/cases/measure/counts.hex
--- a/tests/cases/measure/counts.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/measure/counts.hex	2026-12-25 17:30:07.586832303 +0000
@@ -0,0 +1,8 @@
+// generated by model/gen_cases.py, do not edit
+00000012
+00000000
+00000900
+00000008
+00000008
+00000000
+00000000
diff -ruN a/tests/cases/measure/dumps.hex b/tests/cases/measure/dumps.hex
--- a/tests/cases/measure/dumps.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/measure/dumps.hex	2026-12-25 17:30:07.586626207 +0000
@@ -0,0 +1,89 @@
+// generated by model/gen_cases.py, do not edit
+820a0003
+ffff9efd
+ffff1e8e
+fffc4383
+fffdc75c
+fff7b99d
+0002d4ba
+fffce237
+00038ada
+fffd6583
+00000358
+820a0108
+000248f9
+fffdac45
+fffd9685
+0004c5cf
+fffa66d1
+000a8db7
+fffb3619
+00047027
+fffd715f
+ffffdba3
+820a020f
+00001c9b
+00017d3e
+fffef107
+ffff82a2
+fff8ad0f
+fffd59b4
+fffc4bf1
+0000b77e
+0000b7c5
+fffeb2b4
+820a031b
+fffebd89
+fffe8991
+00002631
+fffefd21
+ffffcae1
+00003fef
+fffff4fb
+0001f9fb
+000081c5
+0000baf5
+820a0003
+00009344
+00002c20
+fffd189a
+000207fe
+fff7d278
+000294a4
+fffc1758
+00002586
+00004e62
+0000dbc6
+820a020f
+fffd769e
+fffe5a28
+fffa6182
+fffc7a8e
+fff62748
+fffb0014
+fffad6ba
+fffd4694
+ffffaf76
+ffffe160
+820a031b
+00001523
+fffe8db5
+00000fab
+00001417
+fffff69d
+0000b5a5
+00009531
+ffff6949
+000094ff
+ffff73e5
+820a0108
+00012fc6
+ffff6da9
+fffc9b0e
+00045705
+fff9632c
+000726a9
+fffd54ea
+0001739d
+ffff9308
+fffec347
diff -ruN a/tests/cases/measure/events.hex b/tests/cases/measure/events.hex
--- a/tests/cases/measure/events.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/measure/events.hex	2026-12-25 17:30:07.586939403 +0000
@@ -0,0 +1,7 @@
+// generated by model/gen_cases.py, do not edit
+00000003
+0000000e
+01010011
+00000029
+01010011
+00000021
diff -ruN a/tests/cases/measure/flags.hex b/tests/cases/measure/flags.hex
--- a/tests/cases/measure/flags.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/measure/flags.hex	2026-12-25 17:30:07.586744077 +0000
@@ -0,0 +1,33 @@
+// generated by model/gen_cases.py, do not edit
+83030003
+e0000001
+fca741b2
+eba9184e
+83030008
+e0000001
+f6233e3e
+08101d3a
+8303000f
+e0000001
+d72e27b3
+fe4a17b9
+8303001b
+e0000001
+8001ffff
+7fffffff
+83030003
+00000002
+fde73b8d
+f37711ce
+8303000f
+00000002
+f00737e2
+0e9f158a
+8303001b
+00000002
+8001ab7c
+7793e705
+83030008
+00000002
+0b3e3bfb
+042b178e
diff -ruN a/tests/cases/measure/frames.hex b/tests/cases/measure/frames.hex
--- a/tests/cases/measure/frames.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/measure/frames.hex	2026-12-25 17:30:07.587056732 +0000
@@ -0,0 +1,37 @@
+// generated by model/gen_cases.py, do not edit
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000005
+0002ad08
+00000005
+00027f20
+00000005
+00026e67
+00000006
+00015c15
+00000006
+00006a3f
+00000006
+00005f4a
+00000004
+0000684a
+00000002
+00006a21
+00000002
+00006383
+00000002
+000055c2
+00000002
+00006143
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/measure/samples.hex b/tests/cases/measure/samples.hex
--- a/tests/cases/measure/samples.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/measure/samples.hex	2026-12-25 17:30:07.585759344 +0000
@@ -0,0 +1,2305 @@
+// generated by model/gen_cases.py, do not edit
+f00184
+d1edf7
+1522a6
+15025f
+ef8bab
+321ec2
+fa2f51
+bc2edb
+18ee9d
+07c2a8
+dffef3
+1a6e66
+24a11e
+e26f7c
+109d2f
+11e23b
+cb21bc
+fd1ea8
+21f21a
+eab12a
+0a0c79
+076f0d
+e110dc
+d14d62
+1bd09b
+113178
+dfae4a
+242fa9
+f201ea
+e4bff7
+02ee77
+02114f
+d6408e
+13bf8b
+2fe0ff
+ed9071
+15bdb3
+10c1b7
+af10a5
+fa4f83
+24b0d9
+f7d15e
+0e5d4d
+367f96
+e3f0ee
+f61e90
+259002
+ff42b9
+ef2f58
+2bdef1
+fa5135
+d64dc6
+094cd9
+0982f3
+e4e063
+0f5ec9
+2e420e
+d8ce86
+fd5d07
+168152
+d41225
+dd3091
+410f4a
+f7d192
+09ee9c
+160e40
+f97136
+d3de0f
+14e043
+f0847a
+f6ef6b
+348f96
+1e605b
+c90cad
+26eca8
+fdf2be
+d4c168
+0fef01
+2bf233
+f87154
+174b90
+05004c
+e382b5
+038e96
+1222f3
+00729e
+153c66
+328fa2
+0210d8
+de7e26
+2b1ecb
+f3f2d1
+e78f54
+24ff71
+1c40f5
+e0ff53
+062e18
+03921c
+c73238
+14ad6e
+2eb229
+05a0ed
+117d92
+1c3ffe
+e5b020
+f2ae0d
+10b05b
+ec6159
+e3afed
+4bee51
+e7d14e
+f6cd83
+1f0d35
+ec4300
+d460b8
+278e53
+1842dd
+dbf068
+208c01
+f0615d
+e9ffbe
+1bdda3
+2f4336
+0ca0c9
+fcce30
+1adfed
+aeb0b2
+ed5df0
+0f2f92
+f1e23c
+f27e78
+1bbf5d
+057112
+d55eb8
+f22f63
+f29161
+c90f4b
+1d6f03
+fb72aa
+da4d52
+2c4dda
+17b28b
+ed5fb7
+fb7d47
+21b140
+e35275
+1d4d30
+21800a
+eee043
+dfcc65
+10129a
+f5d3cc
+eaa0b7
+4effdf
+e9d19f
+eb6ca4
+122ce3
+f262e7
+c6f180
+0f9031
+183314
+e75e9d
+05ec39
+0b6081
+c011d6
+f0ae18
+11729a
+f881bd
+088dab
+284ef1
+ef4125
+e17cf9
+f6bff4
+f29437
+f16115
+30cf6b
+1722d6
+cfcde0
+1aad8c
+007176
+de4f62
+229e45
+180116
+fcd032
+16bdc5
+1d2134
+d16034
+e7001b
+0fa2c8
+e74115
+fc6f05
+27ef93
+e9115c
+d8ad26
+0e8fc8
+d0533d
+d03001
+2a6ea8
+251295
+dbddeb
+055d1d
+01b1a3
+d32018
+2abee3
+266135
+d6efc1
+1d3c6b
+11c134
+d36fe4
+ecde26
+0c3047
+e4a073
+113e3b
+3dd0c6
+fb924b
+d3ed6b
+0f9fce
+e32326
+e210c8
+476ed1
+0dd273
+ebfc6a
+140c58
+fc40e4
+c6cea9
+f70d71
+0813e4
+db611b
+1d0eac
+1dd07d
+c1711a
+f3ae4e
+0c61b8
+f38270
+ff5d4b
+2e7f6d
+fdd127
+d81e37
+2aef5b
+e44393
+df5ead
+23ffa3
+2a72b5
+e3cf71
+190dec
+06e17d
+b7c060
+075f76
+34326c
+e71fae
+2e8eb8
+1ae0bc
+dc1fec
+024dc9
+06d1b1
+e3c270
+f9de83
+2d3ee1
+e2a24c
+ed3ba8
+0f5019
+d5727f
+e0ee29
+243038
+25433f
+e57ce0
+1e3e0f
+03f1a0
+d93066
+f13e83
+0f0283
+f09084
+111d92
+2cf046
+ec300a
+fdde52
+11e167
+c8e086
+eafe66
+264f97
+fc835b
+e3ecff
+123e5d
+ea307c
+db90db
+1d3f61
+10c566
+fd1e23
+1f0d1f
+091226
+c5ff7f
+febdd8
+f9726e
+dfb10f
+184d90
+41510a
+e59019
+e4fd6c
+09c02d
+c181e1
+ea8e48
+3020da
+06c2ba
+e1cdd2
+164e82
+0ac1ed
+d20e65
+11bf5f
+0e74a5
+e28153
+3fed07
+039012
+e21efe
+096cbe
+0f029b
+035213
+2f1d21
+12c0e8
+e4311c
+f16dd7
+25e232
+d83155
+e5eec0
+42815b
+fae229
+ec5d1e
+161e0d
+eefff0
+bc0f28
+005dc4
+09d3e5
+db80a2
+13dd31
+0b6183
+e8cea5
+07bd92
+1be317
+e96382
+ff7d83
+3cef02
+e4c133
+011cb7
+212e88
+d5f1fe
+e73f8c
+27ffbc
+1342d2
+e7fe44
+212d06
+f8f295
+caff66
+043eac
+f40399
+cfd104
+073e51
+0f6184
+c6b0a0
+ffdc8d
+1f71f0
+d213c0
+ebbda0
+318115
+e24f9c
+f18dba
+2a5eaf
+e933bb
+e17ee2
+21defb
+0bc09c
+e60cbb
+255f46
+f991fd
+b9a041
+1cec99
+264349
+cf01bd
+1e0ed4
+1a10bb
+c92f8f
+07ecb6
+1020d5
+ce92ad
+e8ff5a
+3ab2df
+dae304
+db7c9a
+257e18
+e8d0c3
+e1ad51
+3460f8
+23d2df
+e2bf4c
+308d04
+0fd1b5
+d27d4e
+feadf9
+04720e
+e1a044
+f61d58
+3ad202
+d8cfb2
+f59cdf
+0f2046
+d8c231
+f2febd
+40f291
+09d285
+010e7e
+198d5a
+d9d1d0
+b36f65
+0fcdea
+f7c38f
+f62178
+23de78
+1fa02b
+dc9f25
+0ded46
+0741e6
+e63051
+eccee7
+40b0c9
+d92035
+02ec14
+288ff3
+e40071
+06cd20
+2b60ac
+fd2248
+e23e16
+330d9e
+fbd24c
+d790d5
+178fe7
+071206
+e9ff04
+2ccfcf
+1c1203
+c17e0b
+093d7b
+ea71ed
+dab362
+034044
+1161d4
+e6c11d
+0e3ced
+297f50
+dba2fa
+de1dd8
+3562a0
+f14291
+e7acdf
+30df80
+f0a097
+cd9ef8
+14af95
+04c41f
+dbdf23
+3a5e84
+203252
+dbfe2c
+037dd3
+050149
+d0e0d6
+0c4f0a
+3f91d0
+ecb16a
+0dcf1d
+1b8f2e
+e37169
+d34e37
+41b2a6
+ff237d
+d19db2
+2dfe89
+03c0b3
+c11dd7
+fdef10
+13027a
+ddf0d6
+23ae4b
+1eb134
+e50181
+ea5d21
+2441d6
+da6254
+f99f15
+3631ae
+e2f094
+127c9c
+201d3b
+e3c2e5
+dcdf3d
+34006a
+f2e22b
+eccfe7
+279f1a
+0e215e
+e9ff0f
+135fed
+e3b40e
+df3074
+14d0a9
+2c536e
+c8cfd7
+f9cd5b
+078107
+c3315c
+10fd72
+2fa221
+0fc22f
+eecd03
+2d9e85
+e3d271
+d0fc3f
+0b804b
+e8b394
+e0a055
+29bee2
+0e711c
+bdaf0a
+122d89
+f941fd
+bc703d
+212f14
+3dc1cf
+f7fef7
+ff5d4f
+0da0e0
+c4dfb9
+01004e
+3401ed
+f4f0a9
+fa5d0b
+18deb6
+e1a24a
+ea7f1f
+348110
+1eb37e
+e8f0d4
+4f1f63
+1322ed
+c2aea6
+10ad15
+1642e6
+d141c7
+1d3e93
+3a838f
+e1d0f7
+f50e65
+ef10cc
+e0116f
+e0fe56
+29a116
+f311ca
+00dd12
+32cf7d
+e47268
+dc4cf4
+07ff36
+f79299
+d9dfd4
+320183
+0ed1fc
+d62dfe
+0dbf5b
+fb11aa
+e8904c
+1f5008
+0621c1
+d680b6
+fb5c83
+1c7042
+e13138
+eb6edf
+1fc18b
+fa84cd
+050e04
+320e3f
+f2b19f
+ce3f68
+0bdf67
+fbf4d9
+d710ab
+23cd8d
+15c1e2
+f52e6d
+f3eeb5
+0cb021
+ad8fd2
+fcae94
+122096
+eb4173
+fdbcf8
+23e061
+d8c02d
+fa8cff
+12f107
+17d36a
+fa2dfd
+3a2f7c
+f19233
+d52e7f
+10aeee
+12d208
+c2002b
+197ee0
+2a11c2
+e91054
+f4ec56
+0ac0e0
+c41094
+f23db7
+24d2d6
+f5f068
+f5edb2
+2f0017
+d842e4
+d4fd9e
+33e13d
+e97341
+e01f9d
+1abf37
+06c037
+d02dfa
+003cd3
+e642a0
+db9f7a
+35602e
+15c3e9
+f53fdc
+181dde
+2161a3
+d67201
+f8dfbf
+168393
+fa812a
+20cd26
+2f202c
+d55132
+e20d25
+2b109a
+e3e272
+e69e94
+45fe75
+09a237
+e57e70
+2f9dff
+10b4ac
+c46291
+17ae4a
+27d07e
+dfff48
+fbdc8c
+0960f4
+bb90cd
+ee6c5e
+279315
+e7e1e1
+190d23
+3be01a
+1bb051
+d2fe25
+1b20cc
+ec72a1
+efff4c
+308f98
+07f1bd
+d04dd9
+1e0dce
+fbf0c2
+bcc081
+0a6dbb
+25e278
+ed50b3
+0f3eb1
+060058
+c081dc
+effd22
+1840f9
+d8a09d
+167d33
+226d7a
+ee3127
+e9ce91
+1ab100
+d41416
+e0d0cc
+40ff28
+ff1333
+e96e2a
+0c9cc6
+02510c
+d03103
+083030
+1b5135
+f3e01e
+fc5dbd
+12bef2
+c770ef
+effd57
+199123
+0892c2
+ed7014
+2f8f40
+f550ac
+f04cda
+124044
+e26240
+e27f97
+3a1079
+fd3253
+fddfc1
+21be70
+21c079
+cf4f7b
+059f4b
+072084
+f28fe6
+1bfcf5
+18302d
+ec204d
+eb3da9
+203e86
+e92267
+054df4
+3defad
+eb40a6
+d5ee34
+3a3ecd
+f2c26f
+e7df6e
+33706b
+23313f
+fb201a
+010d73
+f1fec1
+b36ee8
+f12d8b
+29927e
+e9d1fa
+0c0d15
+19d1a4
+f98fdd
+f22ddb
+28418d
+c6c332
+03fec4
+4e5dc6
+f0f182
+f6dd9f
+1fbe7d
+ffa4fd
+cb9fef
+25fff3
+1be345
+ff509b
+164dff
+ff727b
+c34ebd
+ffef3b
+1d131b
+f7605f
+fc3dc9
+161f7c
+de5085
+cd1d17
+278038
+fd8338
+1a0008
+0470f5
+1e0fd8
+fd7f3c
+ec5f3f
+07efcf
+fa4232
+08f1f5
+0c917f
+1ed0ce
+087dfb
+0f1e83
+04cf61
+f3c0e7
+f560f2
+0e105a
+1c81e4
+17e0b9
+f94df9
+fa1046
+f73f0a
+d89f50
+fe5063
+2ea128
+0c3f6f
+1bb0f9
+031e33
+fc208b
+f0c0be
+fc420b
+0530a2
+036f16
+11402e
+0f6002
+eadea8
+e30f61
+f06fdd
+02e078
+f40f50
+039e5c
+0a8da5
+faaf1b
+f15f57
+f10f79
+e6b0c8
+f66081
+0c8146
+128fc6
+093051
+f25fc6
+dbdf99
+f32234
+f4d150
+15915b
+0cb003
+099d3c
+fe8e7f
+f25f91
+f7b0ae
+143187
+021124
+f080a8
+f5aec3
+115f48
+fa3eb5
+0a313c
+f49044
+f34f7e
+10117d
+10002b
+fa9f15
+fbdf17
+ea5fc5
+0ad10d
+f4e066
+1e9ed3
+188d5f
+01bfb4
+093fcb
+ed3fc2
+ee8115
+ec205d
+051149
+21b046
+ffe058
+045e8c
+e86f40
+dbff22
+ff20bc
+01424e
+0be0c5
+f40058
+f92fe7
+d91dcc
+f1bf37
+ecafca
+0480a4
+0b2324
+18404f
+ee5f12
+e8fe18
+05ae70
+d76053
+0c1fb1
+01212d
+1580eb
+041e8c
+fffea8
+046f14
+fb21e6
+e55049
+0070ad
+ef20a7
+147f7d
+07ef75
+00dedd
+f3c014
+f00129
+e32100
+f23014
+17f01a
+1a2f95
+fe5de3
+edce50
+09a02b
+eea0c5
+25f1bf
+0ec019
+154f9a
+17b0fb
+185df9
+035f94
+f03fa1
+10118c
+110348
+1b213e
+14bea0
+0b5f43
+efe099
+eb8095
+e5ef54
+fa1301
+2181cc
+20a143
+012f9d
+039f8a
+edbf40
+d7bfb3
+f1910e
+1c30fc
+267038
+0aef3c
+edbe57
+059efa
+e8f0a9
+eea093
+0571a6
+26916d
+0aaf39
+168062
+ffcea8
+dfafc4
+fdf15f
+f3b11c
+0ac15a
+26afb7
+fa3dce
+224f85
+f04fe9
+06a182
+ffaf28
+f10099
+1f9228
+19bf07
+0d3ef8
+150f7a
+07104d
+e05007
+1d21c0
+e580db
+fc9e6d
+01f143
+0c402d
+e05f53
+f9cf08
+f1128a
+fa3103
+fd6036
+138055
+f9ee9d
+f7bfa0
+fc8ef9
+ffb167
+fc917b
+14d1ea
+01f023
+f6bd6d
+f90ebe
+069ff8
+0a8ff2
+061fbf
+036faf
+0cc2a8
+0b4053
+14ced7
+f78f94
+f90fdb
+fcd15d
+fbb0ed
+14d0a8
+0661b9
+f64f01
+de9ecc
+f35053
+e770fc
+117061
+173122
+14f029
+019f18
+06af5e
+f42f9b
+f270ec
+fd1073
+04d1d8
+2c50f8
+18dffd
+04a01b
+f54dca
+040f93
+fb8fdd
+0330eb
+fac221
+13b044
+fbee2e
+f8f012
+09800b
+e9a09e
+08c3b3
+0f11fe
+0f9174
+053e0f
+1e3ee9
+fc8f6d
+e99f94
+de8fd3
+ee812a
+fb9102
+261f55
+fa6fc3
+047e34
+edaf10
+d7efcb
+e66218
+020007
+0c50ae
+000eff
+04ef5f
+f38e3c
+139020
+e5cfad
+112146
+f890f4
+1a5f8b
+ef4f08
+03ae31
+fa8120
+ec318e
+fd600b
+f7d075
+1dd00b
+1f7f5e
+020ef2
+e34fe4
+efdfae
+0141d0
+fc4100
+1fd06a
+163f82
+f11e48
+0dde93
+02aee5
+f02095
+da50a6
+066f72
+2290c4
+fe2f21
+f0aeb3
+041f65
+f73004
+f290ad
+e8c0e9
+1aff92
+1d4072
+2cfe53
+1b4ed8
+f620ce
+03b0cb
+16d149
+f3c0b2
+05c114
+0a80c7
+033efc
+fea0a5
+f06fcf
+e6d063
+18f199
+0bb12c
+008f53
+0ecf10
+f1ef05
+ef3e72
+0f80d1
+1c9173
+128107
+19bfc4
+f05e6a
+024f88
+e7205e
+eca16a
+003174
+15609a
+0c51e4
+206f4f
+f22f6b
+e3fdb8
+da40cc
+e12041
+fbafb0
+ffe120
+1ff03d
+195dff
+f47e35
+dc6ff4
+f8a0a0
+02b1a2
+0f51a3
+febf26
+1010ee
+fbcfb5
+f37f9c
+f65f73
+f960b6
+16205e
+01a112
+19cfed
+082ec1
+ea1019
+f46f87
+ef6003
+0901ab
+0bd183
+09e071
+14ded2
+16ee60
+f63ef9
+f5f05c
+f0b011
+facf6c
+04c151
+0defb5
+0a2f7e
+01df4d
+f64043
+e69079
+099f77
+0bc0d3
+f81fdc
+0cae66
+1d1ef1
+f5ff3e
+e09ee2
+d8e084
+fdbfff
+18807f
+2f4fd7
+161faf
+f51f2e
+e5a07d
+f3b0f9
+0c2085
+0ad0ac
+f97f77
+122ed9
+fb6e56
+f7ff74
+f1f145
+0d417b
+1b3172
+0b6198
+27dfdc
+0f6d31
+f6cddc
+0ee011
+e5cfdb
+f8bf8a
+125fcd
+14e101
+fe90d9
+f5ae2f
+e66f68
+ebafe8
+0ff223
+2cf0be
+2e806d
+fb3067
+063e36
+157fd8
+ea1ede
+00b091
+f8c01a
+09e0b8
+1d8ef2
+116048
+d91e14
+f2adbe
+fe2151
+e9b06f
+09b24e
+00ff79
+0b7ec0
+f5bdf7
+074ea0
+f9dfe5
+ecb186
+011212
+22afb9
+012ea3
+0aefb3
+f28e78
+f0fea3
+f94f92
+042184
+11920f
+0d901a
+117f1c
+02aeec
+f2905e
+f8111c
+f5f179
+0c900a
+1e6f0c
+15cd8c
+06de56
+123fe9
+e90061
+e550bb
+06cff5
+20bf28
+04cf42
+045ec5
+f0cf31
+e83ee7
+e16061
+f7c0f5
+18b1dc
+15c0b1
+250fce
+fdbf49
+f95f72
+05a139
+e31001
+fe507a
+0d70ca
+1c417d
+07efff
+09303c
+fbffb2
+ccb04f
+02ff8e
+187186
+15f076
+069e18
+1efeeb
+090f2a
+ddbf34
+e240f4
+00216f
+fe61c6
+0f0eb9
+0fbffe
+067f1c
+f6ede0
+efc113
+0c5206
+f4a193
+047010
+0f0ddd
+12fd6d
+f21ebd
+f0ce49
+140fba
+f43022
+03b129
+1ad11a
+eecf16
+f39ff8
+fdff44
+e8a07c
+fab1f5
+19d166
+1890ad
+040039
+093f6e
+f3c05e
+ffff6c
+f1410c
+f911b8
+f85f30
+098fe3
+0beed8
+f6adfb
+05e047
+f9a1de
+11d0c0
+1e1085
+0a3f3b
+133f65
+e6ae6f
+0550ee
+e85f6d
+1660be
+05e057
+304ec9
+056d5d
+fdbeb1
+eede1e
+ef2050
+f412a8
+f3efe7
+0bf122
+170feb
+160fab
+07bfd0
+e58fcb
+e4cffb
+de707d
+08f0a3
+167f88
+f7ddee
+f00dd4
+09f008
+ed9fbe
+fa8055
+fd7180
+f4bef9
+26410f
+07edcf
+fb7d98
+f26063
+f2f11c
+e1d137
+12418d
+1bd04a
+15cf92
+0e6eb2
+e70e62
+005f15
+f3618b
+0ca17e
+033f66
+22df44
+fe2f8b
+edcf4d
+e71066
+11b038
+128181
+071182
+045034
+157ec8
+03bcdf
+eadfb5
+f92f53
+f2c0ae
+fdd092
+16a181
+157e48
+f9bf68
+e90f26
+dbb05b
+eba02c
+193203
+1061b7
+16cf4b
+168ee8
+e15ea3
+fbcee5
+e770de
+fb3297
+fd5141
+0af268
+01ff1d
+f92e13
+e1ff60
+07bf64
+ec4264
+0a60cd
+29ffe7
+fb3f9b
+fe1e46
+109fc2
+d1d07d
+dbe04d
+eb0141
+21c1c7
+0fcfcf
+038f71
+18e050
+ef1e7f
+f8eee1
+ea6131
+194161
+0cc02f
+faf071
+ef2e77
+f8ae47
+f15f55
+030fe9
+f930a3
+00712f
+169021
+104ffd
+03df31
+ee3f8b
+defec4
+fb109f
+0450f0
+1600cb
+0dff36
+133f15
+eda013
+ec50df
+e95120
+062120
+f23e6a
+0a4fa0
+f6a095
+ef7f68
+dba134
+033efa
+f66f45
+ef7ff8
+1b00cf
+127f88
+fb5d59
+08bf52
+08dff4
+fcdf80
+fe51a4
+0ab0e7
+f2dfdf
+110fb4
+e9df70
+fe4fdb
+ef2f71
+f5522b
+187173
+0bbfaf
+2d4f7a
+0c8dd9
+eb5ee6
+049132
+f6a1cc
+04af6e
+0abfdd
+186eba
+07503c
+ef1f8a
+e8ff81
+efe0f6
+0bd164
+14d1ae
+0eaf86
+1b7ed3
+fccf8c
+ef3006
+0520c7
+e8104d
+1b1261
+0af169
+0d1de5
+084ed4
+d3007c
+112f50
+fd2077
+e7e03e
+f0b28a
+1a8fdb
+0c2ef8
+e96f26
+ee2fc0
+eb2f5d
+f39f40
+1660fc
+08911f
+143f89
+ffef35
+05af81
+fa6189
+0a1251
+f6e27f
+fda09a
+135e0b
+000fa5
+e5eee6
+03b009
+ed5f3d
+e47045
+18013d
+fce05c
+0ded37
+0a5014
+e54f63
+ee2ff4
+e0e0c4
+0f027b
+0de115
+144e4a
+0d2d74
+ee2d90
+ccbf55
+058fdc
+03918b
+e650ff
+050fcb
+057f35
+022f71
+efff8b
+f95037
+086ef1
+fd4204
+08d04c
+f9de9a
+fbb082
+edce3f
+de5080
+f4006c
+ffc001
+1790ad
+153ff7
+02b054
+024fdd
+d4bef1
+d0af3f
+0dff4f
+13e13d
+04eec1
+04e08a
+10ae14
+24905d
+ef2ff9
+d1d0aa
+f4f129
+120103
+0d600b
+192e5d
+0c3f10
+0d903f
+eea0fa
+f161b3
+f4bf95
+f0915a
+338f95
+0ca055
+e3ce56
+e7cfbe
+e09045
+fdafe7
+0b6066
+09ef4f
+0b9dd6
+075e92
+e77f9f
+f78f3a
+e261f6
+f26f38
+105f15
+0fff17
+f06fd3
+f15ef8
+ec2f7c
+f8dfd3
+fd2151
+f5bffa
+104fbc
+2d4f50
+060f2b
+f93fe2
+099102
+fd3106
+1b622e
+0e10af
+fee01b
+151e8a
+e11edc
+f2a070
+eec1c5
+f180eb
+2170eb
+00e135
+f80fa2
+efaf72
+e82fa4
+054101
+1361da
+f7f169
+06313e
+192092
+113e3f
+d0bf29
+007ffb
+eff05a
+fab11f
+1b117a
+fc705c
+04beeb
+07d00d
+f3f036
+e7105a
+0eef13
+f9f015
+18ef7d
+f62fe2
+ec702d
+de9fd9
+0100c9
+ed3033
+ff2251
+0a101d
+1b505e
+0dbf90
+002ec2
+e49078
+07bf89
+103109
+1e1fbd
+21a024
+ffce15
+024f31
+fd3f1a
+f0401e
+f5314d
+1fe077
+315ee0
+157f4f
+0eaf13
+f05f4b
+e770f9
+f4d002
+0cb0e4
+1fcfe7
+25c058
+eedfc7
+00c032
+e6af22
+04806b
+08f2d5
+0b9143
+296194
+025ee0
+e56de8
+07afa6
+ea2fbb
+f370ad
+000076
+009022
+0cb096
+079eda
+fcdefd
+fa111b
+e971f8
+0d50df
+0a31c7
+0effb1
+077fc1
+002f99
+09bdfe
+f600f8
+0641de
+fbb1ba
+1ee07b
+19bf13
+0cc10e
+059e7d
+f94028
+df20f9
+0721c4
+2de1a2
+0ef18a
+02de4a
+ed4ecf
+fe4ee4
+e58018
+e68fe0
+f21fb0
+3831b0
+0e7f06
+0b2ede
+f74006
+074023
+e500f8
+fcb047
+f30ffa
+17af2c
+10cef8
+199058
+e10ed7
+e4af44
+f2afe6
+1bd109
+21b0b6
+0a80a3
+ec7f18
+e29f32
+e6f092
+ffb2d5
+0c3180
+13b02f
+09af49
+fcefce
+0c703d
+f10fcb
+00f133
+25a24f
+0ba09b
+f82f62
+0adf82
+081e43
+fbb116
+e720c0
+f10167
+16c082
+1a80bc
+05af8a
+f74f81
+031f85
+e75f4e
+093068
+029f97
+00309b
+0a7fab
+06af05
+102e3b
+e60de3
+f59068
+0aa04b
+07d23b
+12e078
+ef3fe1
+13af6b
+f15fe9
+d5d067
+0570dd
+e7d0fc
+049f29
+1cde83
+072f8d
+09de7c
+e49f4a
+1a8019
+01706d
+0420ef
+08304e
+066fce
+0ccf8f
+f9cf1a
+d5703c
+daa1af
+096220
+1ef0f6
+02af7c
+07509e
+f580cc
+fa1e4e
+fc9060
+f32145
+2560ca
+20ef19
+061f40
+07a021
+f76fa0
+de8fc3
+f120d4
+0591aa
+0cd060
+e7dff0
+17de58
+e2af8a
+f8b1ce
+f1d045
+06f1ba
+0ee14d
+0b7037
+07ed00
+0c90d6
+f62f9a
+e2c23b
+02cf21
+f4bfcd
+12f0bd
+1cff71
+03e051
+fedffd
+f95f6a
+e2d05a
+ffc16d
+1a4254
+1baff8
+0a7ece
+f3fea9
+e98f96
+ee3062
+f5a163
+202149
+11006e
+07df4e
+11c042
+071dce
+ff3111
+f0cfb5
+0140e3
+21e140
+0af084
+178f7b
+f2ff1d
+ef7fea
+c83f69
+ebb0d7
+1f8001
+130107
+126e9b
+fecea8
+f69fff
+ea1075
+0130ac
+ebd167
+1ea184
+06ff51
+1b9e79
+004e30
+e29136
+d5c094
+f4112c
+1d211e
+0c6139
+079e7d
+fddf03
+0a8f19
+e67eb5
+0e4ff9
+0d619f
+13b219
+2c2f14
+1c2041
+177f21
+06e1e7
+0400b1
+f7df9f
+03d278
+01300f
+214e1f
+014eee
+05ef37
+eea005
+e9a1ac
+f5cfd0
+0edfc6
+0bbeb2
+fede13
+f97f58
+dc3ebe
+eff140
+fe2099
+10bfa3
+0bfed7
+064fb0
+fa9e9d
+e05fb7
+f8aee8
+f6310d
+0ce013
+0b00d9
+13a074
+1a4fb2
+1480be
+f56fae
+e1bfc7
+0f60f8
+0b9f2c
+207fe0
+0ecfd7
+fc7f2f
+075fa6
+09e01f
+0311e3
+e920a2
+0d711f
+09cf4a
+fd5f05
+02bf82
+0cb052
+12d0ba
+1150d8
+119075
+134049
+f93fb3
+095eaa
+e870a6
+d6f171
+0500f1
+0ce167
+0bb144
+0dfdf1
+f22fc7
+ff6e92
+072151
+f45207
+216030
+062f02
+071008
+0bf196
+0770d5
+e3b161
+efcf86
+1acf8c
+f21fd3
+ff6ea0
+fc9f2c
+032e1c
+f72f15
+f33147
+dd3fc9
+0f8122
+15bff8
+2360a3
+078f79
+eeef76
+eedfe0
+dfe087
+006039
+0380c6
+09af39
+128e76
+082e46
+e90ff3
+f6df6e
+f79f72
+1df0ad
+f8c0b3
+e27eac
+ffee45
+f42d89
+f2203d
+f66fdb
+f3614a
+20715c
+0a3e94
+058e3f
+081e94
+d89f8b
+ea00f3
+ef30e6
+1bc202
+fc7f67
+07d02d
+f07f0c
+f72fd4
+e58fb0
+f3b153
+04b0c4
+161122
+04cfe6
+e8adf2
+0c8e74
+01e0cc
+cc0067
+f4a08e
+0f80b2
+1ce043
+02208f
+ec204f
+f8ff2d
+fa8e52
+f6c07c
+11b197
+0d4ffd
+ffbff0
+f76022
+e55dfa
+ec2ffe
+fb71dc
+f2310a
+fddfbb
+e51ea8
+fb8f48
+133018
+09c165
+f6817e
+05f095
+fd6096
+fcf112
+0930d4
+f9a055
+0bb078
+f0ef77
+f9514b
+f32157
+f65fd6
+0560ad
+feddf7
+040fb4
+ed8f96
+086210
+f73100
+ff632f
+243e7b
+19bf0c
+17efb9
+eba1df
+053ee7
+f7303d
+0170ef
+03f0e6
+180d8e
+12100f
+f48ed0
+e1d028
+fd9001
+18406e
+0d1023
+21506c
+132ea0
+ff8e45
+023f08
+fc5f87
+04d19f
+f51006
+074fbc
+013f5e
+13cf85
+0ebe7b
+f4afbf
+de3f3d
+fc5095
+ff8068
+0b0f78
+119ff2
+04c02c
+e86fdf
+e21ecd
+fed049
+02df3e
+1b307c
+f63e8f
+06e08b
+d02df4
+f53f35
+e53173
+2520e5
+20c13d
+11c13b
+22b0f5
+fdde2b
+e62ff6
+d2bfb6
+fbc1f4
+0802cd
+0acfd1
+1480e3
+f69dd8
+0d4ff9
+f28fda
+fe810b
+f862b2
+00819f
+0ef0ab
+11afb7
+f83dad
+e20f13
+fabfc7
+ff9052
+0fc018
+13406c
+06af59
+026e8c
+092fb5
+ebc00e
+f55eed
+f2b208
+fbf022
+f0e0a1
+1b2d39
+0e5f6c
+1151e3
+eec180
+1a9fd9
+eef055
+141fae
+0d6025
+177f90
+fb1ede
+e2d04d
+0b91e0
+ffd0e5
+2d3162
+0cdf2e
+1a6f30
+072f45
+fb9f91
+ee5f39
+ff30ce
+0ab062
+f47e32
+0dfee0
+0a0f9a
+002035
+1321a8
+f5106f
+fdceee
+14afe7
+143fd4
+0c0f9d
+0f6e99
+ec6031
+fe9047
+069fae
+04006c
+091037
+049eea
+00df9b
+ffdeac
+fa9fd9
+faf015
+22f1ea
+feaf5a
+126fe5
+00dfb7
+d9800b
+f92136
+e08094
+0b6ffd
+016298
+14c0be
+155f39
+eebf40
+dd3efc
+fdcec6
+ea50be
+f1d041
+fc906a
+099faa
+f80ea3
+eaee5c
+ed5065
+f0411f
+f7d2ad
+234fa0
+ff8fa0
+21bf52
+07af29
+f4deac
+f70216
+e8306c
+19f20a
+1960ea
+180f0b
+1a1e99
+f19fe9
+f54f71
+051165
+091296
+0e001e
+066fe1
+05bdf2
+ea3f61
+01d00c
+fd5138
+136f72
+fd8074
+fc0fd0
+0b3e8a
+f2bf0f
+e52050
+fa90ed
+e27166
+f31129
+14b0ad
+e24090
+f68ebc
+f55f63
+ecdffa
+f46141
+fd1136
+ffdfc7
+177fe1
+1a7f72
+e90f37
+f9ff18
+f0f102
+f70006
+fa410f
+0f8fde
+144f8d
+fa7eb2
+f1ef22
+ed7fc3
+ebb0cc
+0650a5
+05ef96
+0daee6
+1d5ff1
+fdddda
+e30f7e
+fe31e5
+f04fc6
+04f0e1
+11704b
+fbae50
+ff6f7c
+006ea4
+f8ef3b
+07c0ba
+0fafb0
+0d8ed7
+0f7eae
+f8ce13
+eeee6b
+fdcf28
+dba17f
+f3e058
+f15151
+25b0c8
+03eff1
+f79f9e
+dc9eed
+0721bc
+06f255
+11d1b6
+057f54
+01ff96
+f75ecb
+053fce
+eab0b7
+eac16f
+f60007
+0c9126
+0d7f7e
+fd3012
+06ef2d
+ee1e5d
+fd8029
+1320f8
+fc8016
+253f88
+0eae14
+0cae6f
+ef1f53
+e6d073
+f49f18
+ed50b0
+024fed
+1fcf06
+066d4d
+fbefcc
+0fa02d
+1960e4
+1661a2
+094ffc
+fc7fb0
+0c3dcb
+ed8d8a
+14d0de
+03de22
+0281c4
+f70098
+16f184
+06ce72
+0c5fa3
+002e8b
+00eea5
+ffcfdd
+f482c7
+0680fb
+189fcf
+0a3f01
+0c5007
+fb6080
+f53026
+fe108d
+f5807b
+1c406b
+098fb1
+ec6f6c
+ef2e07
+f24fbf
+d9311c
+033fba
+f9a155
+18e017
+fdef83
+11ef28
+dabfc1
+f4cfae
+f60069
+ff4287
+fff017
+0e402a
+fc6e96
+f77e62
+ec3059
+fd9149
+092f3b
+2a50af
+2f7ec0
+0a4dcc
+f0af1e
+f93ede
+ec1dce
+fd3148
+14515e
+07809c
+17ed4f
+1b5f44
+e52f10
+e57e94
+e050c2
+0f0155
+fb80ed
+073f1f
+0bcfd2
+ff7018
+d8d18c
+ff8164
+fb30fc
+2e30ae
+0dd00d
diff -ruN a/tests/cases/measure/setup.hex b/tests/cases/measure/setup.hex
--- a/tests/cases/measure/setup.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/measure/setup.hex	2026-12-25 17:30:07.584496991 +0000
@@ -0,0 +1,91 @@
+// generated by model/gen_cases.py, do not edit
+01060010
+00000400
+00000021
+00002000
+00600060
+00000011
+00010000
+010c0003
+00000003
+00000008
+0000000f
+0000001b
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+01021000
+00099c01
+f3333333
+0102102a
+fff99800
+ee147ae1
+01021054
+00026700
+f851eb85
+0102107e
+ffef2eff
+f5c28f5c
+01062018
+55f02ee0
+27100000
+00000000
+00000000
+2ee036b0
+00000000
+01062040
+55f02ee0
+27100000
+00000000
+00000000
+2ee036b0
+00000000
+01062078
+55f02ee0
+27100000
+00000000
+00000000
+2ee036b0
+00000000
+010620d8
+55f02ee0
+27100000
+00000000
+00000000
+2ee036b0
+00000000
+01010002
+0000000f
+01062018
+ffff0000
+ffff0000
+ffff0000
+ffff0000
+ffffffff
+ffffffff
+01062040
+ffff0000
+ffff0000
+ffff0000
+ffff0000
+ffffffff
+ffffffff
+01062078
+ffff0000
+ffff0000
+ffff0000
+ffff0000
+ffffffff
+ffffffff
+010620d8
+ffff0000
+ffff0000
+ffff0000
+ffff0000
+ffffffff
+ffffffff
