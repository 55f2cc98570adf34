diff --git a/tb/sqm_tb.sv b/tb/sqm_tb.sv
index 94c0714..91f405c 100644
--- a/tb/sqm_tb.sv
+++ b/tb/sqm_tb.sv
@@ -58,7 +58,9 @@ module sqm_tb;
   localparam int          REG_OVERFLOW_COUNT  = 'h0020;
   localparam int          REG_MALFORMED_COUNT = 'h0022;
   localparam int          REG_HOP_COUNT       = 'h0023;
+  localparam int          REG_FLAGS           = 'h0028;
   localparam int          REG_SAMPLES_IN      = 'h002A;
+  localparam int          REG_FLAG_LATCH      = 'h002B;
   localparam int          REGISTER_END        = 'h0030;
   localparam int          CONTEXT_BASE        = 'h1000;
   localparam int          CONTEXT_END         = 'h1200;
@@ -385,6 +387,11 @@ module sqm_tb;
   bit          traffic_started       = 1'b0;
   int          malformed_expected    = 0;
 
+  // Flag bits of the FLAG packets received since the last core reset, and of the last packet
+  // of each PRN. FLAG_LATCH holds at least flags_seen and only PRNs that have run.
+  logic [31:0] flags_seen            = 32'h0;
+  logic [31:0] flags_last            = 32'h0;
+
   function automatic logic [31:0] register_mask(input int address);
     case (address)
       REG_CHAN_ENABLE:   return 32'h0000_0FFF;
@@ -407,6 +414,8 @@ module sqm_tb;
 
   function automatic bit address_writable(input int address);
     int word;
+    if (address == REG_FLAG_LATCH)
+      return 1'b1;
     if (address < REGISTER_END)
       return register_mask(address) != 0;
     if (address >= CONTEXT_BASE && address < CONTEXT_END) begin
@@ -466,6 +475,9 @@ module sqm_tb;
     if (address >= REG_PRN && address < REG_PRN + CHANNELS &&
         register_shadow[REG_CHAN_ENABLE][address - REG_PRN]) begin
       // PRN of a running channel: the write is ignored
+    end else if (address == REG_FLAG_LATCH) begin
+      // Clears are sent only while the flags they touch cannot change, so flags_last holds them
+      flags_seen = (flags_seen & ~value) | (flags_last & value);
     end else if (address < REGISTER_END) begin
       register_shadow[address] = value & register_mask(address);
     end else if (address >= CONTEXT_BASE && address < CONTEXT_END) begin
@@ -496,6 +508,8 @@ module sqm_tb;
       value = malformed_expected;
       return 1'b1;
     end
+    if (address == REG_FLAG_LATCH)
+      return !traffic_started;
     if (address < REGISTER_END)
       return !traffic_started || address > REG_SAMPLES_IN;
     if (address >= CONTEXT_BASE && address < CONTEXT_END) begin
@@ -534,6 +548,24 @@ module sqm_tb;
     return 0;
   endfunction
 
+  function automatic logic [31:0] active_prns();
+    logic [31:0] mask;
+    mask = 32'h0;
+    for (int p = 0; p < PRNS; p++)
+      mask[p] = prn_active[p];
+    return mask;
+  endfunction
+
+  // FLAG_LATCH read while flags may still rise, against the flags seen when the READ was sent
+  function automatic void check_latch_bounds(input string name, input logic [31:0] value,
+                                             input logic [31:0] seen);
+    if ((value & seen) !== seen)
+      error($sformatf("%s is 0x%08h, missing raised flags 0x%08h", name, value, seen & ~value));
+    if ((value & ~(seen | active_prns())) !== 32'h0)
+      error($sformatf("%s is 0x%08h, with bits 0x%08h of PRNs that never ran", name, value,
+                      value & ~(seen | active_prns())));
+  endfunction
+
   // ==========================================================================
   // Host input stream
   // ==========================================================================
@@ -644,10 +676,16 @@ module sqm_tb;
 
   task automatic read_check(input int address, input int length);
     logic [31:0] value;
+    logic [31:0] seen;
+    seen = flags_seen;
     read_block(address, length);
     for (int w = 0; w < length; w++) begin
-      if (expected_word(address + w, value) && reply[w] !== value)
-        error($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h", address + w, reply[w], value));
+      if (expected_word(address + w, value)) begin
+        if (reply[w] !== value)
+          error($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h", address + w, reply[w], value));
+      end else if (address + w == REG_FLAG_LATCH) begin
+        check_latch_bounds("FLAG_LATCH", reply[w], seen);
+      end
     end
     reads_checked++;
   endtask
@@ -751,6 +789,8 @@ module sqm_tb;
       flag_next[p] = 0;
     for (int n = 0; n < 3; n++)
       status_last[n] = 32'h0;
+    flags_seen = 32'h0;
+    flags_last = 32'h0;
   endfunction
 
   function automatic logic [31:0] file_word(input bit is_dump, input int index);
@@ -925,6 +965,8 @@ module sqm_tb;
       end
       CODE_FLAG: begin
         check_stream_packet(1'b0, flags_received);
+        flags_seen[packet[0][4:0]] |= packet[1][31];
+        flags_last[packet[0][4:0]]  = packet[1][31];
         flags_received++;
       end
       default:        take_status();
@@ -1296,16 +1338,19 @@ module sqm_tb;
     int          evaluations [0:PRNS-1];
     int          last        [0:PRNS-1];
     logic [31:0] flags;
+    logic [31:0] raised;
     int          prn;
     int          base;
     for (int p = 0; p < PRNS; p++) begin
       evaluations[p] = 0;
       last[p]        = 0;
     end
+    raised = 32'h0;
     for (int n = 0; n < expected_flags; n++) begin
       prn = int'(flag_file[n * (FLAG_LENGTH + 1)][4:0]);
       evaluations[prn]++;
       last[prn] = n * (FLAG_LENGTH + 1);
+      raised[prn] |= flag_file[last[prn] + 1][31];
     end
 
     flags = 32'h0;
@@ -1330,6 +1375,71 @@ module sqm_tb;
       expect_equal($sformatf("history PRN index %0d [15:0]", p), reply[0][15:0], flag_file[last[p] + 1][15:0]);
     end
     expect_equal("FLAGS", counters[C_FLAGS], flags);
+
+    // Every flag raised since the core reset, including those that fell again
+    read_block(REG_FLAGS, 4);
+    expect_equal("FLAGS read with FLAG_LATCH", reply[0], flags);
+    expect_equal("FLAG_LATCH", reply[3], raised);
+  endtask
+
+  // FLAG_LATCH and MALFORMED_COUNT read in one packet
+  task automatic read_latch(output logic [31:0] latch, output logic [31:0] flags);
+    read_block(REG_MALFORMED_COUNT, 10);
+    expect_equal("MALFORMED_COUNT", reply[0], malformed_expected);
+    flags = reply[REG_FLAGS - REG_MALFORMED_COUNT];
+    latch = reply[REG_FLAG_LATCH - REG_MALFORMED_COUNT];
+  endtask
+
+  // Clears of FLAG_LATCH with the block idle, so that every flag is known. Only a one-word WRITE
+  // to its own address clears, and a flag at 1 keeps its bit.
+  task automatic check_latch_clears();
+    logic [31:0] words [$];
+    logic [31:0] latch;
+    logic [31:0] flags;
+    logic [31:0] fallen;
+    logic [31:0] clear;
+    logic [31:0] latched;
+    read_latch(latched, flags);
+    expect_equal("FLAGS before the clears", flags, flags_last);
+    expect_equal("FLAG_LATCH before the clears", latched, flags_seen);
+    fallen = latched & ~flags;
+    if (fallen == 0 || flags == 0)
+      error($sformatf("FLAG_LATCH 0x%08h with FLAGS 0x%08h has no bit of each kind to clear", latched, flags));
+
+    // Malformed WRITEs over FLAG_LATCH
+    words = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
+    send_packet(CODE_WRITE, 8'd2, 16'(REG_FLAG_LATCH), words);
+    send_packet(CODE_WRITE, 8'd2, 16'(REG_SAMPLES_IN), words);
+    words = '{32'hFFFF_FFFF};
+    send_packet(CODE_WRITE, 8'd1, 16'(REG_FLAG_LATCH + 1), words);
+    send_packet(CODE_WRITE, 8'd1, 16'(METRIC_BASE + REG_FLAG_LATCH), words);
+
+    // Good WRITEs that share address bits with FLAG_LATCH, and a zero word to it
+    send_write(REG_PRN + 8, words);
+    send_write(THRESHOLD_BASE + REG_FLAG_LATCH, words);
+    words = '{context_shadow[REG_FLAG_LATCH - 1], context_shadow[REG_FLAG_LATCH]};
+    send_write(CONTEXT_BASE + REG_FLAG_LATCH - 1, words);
+    words = '{32'h0000_0000};
+    send_write(REG_FLAG_LATCH, words);
+    read_latch(latch, flags);
+    expect_equal("FLAG_LATCH after WRITEs that clear nothing", latch, latched);
+    read_check(THRESHOLD_BASE + REG_FLAG_LATCH, 1);
+    read_check(CONTEXT_BASE + REG_FLAG_LATCH - 1, 2);
+
+    // One fallen and one held bit cleared, the others left
+    clear = (fallen & -fallen) | (flags & -flags);
+    words = '{clear};
+    send_write(REG_FLAG_LATCH, words);
+    read_latch(latch, flags);
+    expect_equal("FLAG_LATCH after a clear of some bits", latch, latched & ~(clear & ~flags));
+
+    // All bits cleared, read twice
+    words = '{32'hFFFF_FFFF};
+    send_write(REG_FLAG_LATCH, words);
+    read_latch(latch, flags);
+    expect_equal("FLAG_LATCH after a clear of all bits", latch, flags);
+    read_latch(latch, flags);
+    expect_equal("FLAG_LATCH read again", latch, flags);
   endtask
 
   // Setup, all samples, and exact packet streams and counts
@@ -1427,17 +1537,107 @@ module sqm_tb;
     finish_run(case_summary());
   endtask
 
-  // Every sample sent is counted once, taken or dropped
+  // One epoch of the first channels on PRNs from first_prn on, each with a fresh start. With
+  // clear_first their FLAG_LATCH bits are cleared after the start, while their flags are still
+  // 1, and that clear is the last write before the evaluations.
+  task automatic flag_round(input int first_prn, input int channels, input bit clear_first);
+    logic [31:0] words [$];
+    int          target;
+    real         waited;
+    words = '{32'h0000_0000};
+    send_write(REG_CHAN_ENABLE, words);
+    words.delete();
+    for (int ch = 0; ch < CHANNELS; ch++)
+      words.push_back(ch < channels ? first_prn + ch : register_shadow[REG_PRN + ch]);
+    send_write(REG_PRN, words);
+    words = '{(32'h1 << channels) - 1};
+    send_write(REG_CHAN_ENABLE, words);
+    if (clear_first) begin
+      words = '{((32'h1 << channels) - 1) << first_prn};
+      send_write(REG_FLAG_LATCH, words);
+    end
+
+    target = flags_received + channels;
+    waited = 0.0;
+    while (flags_received < target && waited < DRAIN_TIMEOUT) begin
+      #1000.0;
+      waited += 1000.0;
+    end
+    if (flags_received < target)
+      error($sformatf("%0d of %0d FLAG packets from PRN index %0d on", flags_received + channels - target,
+                      channels, first_prn));
+    words = '{32'h0000_0000};
+    send_write(REG_CHAN_ENABLE, words);
+  endtask
+
+  // Thresholds of every PRN. RMIN above RMAX fails every ratio test, and the widest limits pass
+  // every test.
+  function automatic void set_all_thresholds(input bit fail);
+    logic [31:0] words [$];
+    for (int p = 0; p < PRNS; p++) begin
+      words = fail ? '{32'h0000_FFFF, 32'h0000_FFFF} : '{32'hFFFF_0000, 32'hFFFF_0000};
+      send_write(THRESHOLD_BASE + 8 * p, words);
+      words = fail ? '{32'h0000_0000} : '{32'hFFFF_FFFF};
+      send_write(THRESHOLD_BASE + 8 * p + 4, words);
+    end
+  endfunction
+
+  // Every PRN raised by a failing evaluation and lowered by a passing one, twelve channels at a
+  // time, so that each FLAG_LATCH bit is set, kept at a clear while its flag is 1, kept after
+  // its flag falls, and cleared
+  task automatic flag_every_prn();
+    logic [31:0] words [$];
+    logic [31:0] latch;
+    logic [31:0] flags;
+    set_all_thresholds(1'b1);
+    for (int p = 0; p < PRNS; p += CHANNELS)
+      flag_round(p, p + CHANNELS > PRNS ? PRNS - p : CHANNELS, 1'b0);
+    read_latch(latch, flags);
+    expect_equal("FLAGS after every PRN failed", flags, 32'hFFFF_FFFF);
+    expect_equal("FLAG_LATCH after every PRN failed", latch, 32'hFFFF_FFFF);
+    words = '{32'hFFFF_FFFF};
+    send_write(REG_FLAG_LATCH, words);
+    read_latch(latch, flags);
+    expect_equal("FLAG_LATCH after a clear with every flag at 1", latch, 32'hFFFF_FFFF);
+
+    set_all_thresholds(1'b0);
+    for (int p = 0; p < PRNS; p += CHANNELS)
+      flag_round(p, p + CHANNELS > PRNS ? PRNS - p : CHANNELS, 1'b1);
+    read_latch(latch, flags);
+    expect_equal("FLAGS after every PRN passed", flags, 32'h0);
+    expect_equal("FLAG_LATCH after every PRN passed", latch, 32'hFFFF_FFFF);
+    words = '{32'h5555_5555};
+    send_write(REG_FLAG_LATCH, words);
+    read_latch(latch, flags);
+    expect_equal("FLAG_LATCH after a clear of the even bits", latch, 32'hAAAA_AAAA);
+    words = '{32'hFFFF_FFFF};
+    send_write(REG_FLAG_LATCH, words);
+    read_latch(latch, flags);
+    expect_equal("FLAG_LATCH after a clear of all bits", latch, 32'h0);
+  endtask
+
+  // Every sample sent is counted once, taken or dropped. Meanwhile all 12 channels run at the
+  // highest code rate, one epoch per PRN, until every PRN has been flagged and cleared.
   task automatic run_above();
-    real waited;
+    logic [31:0] words [$];
+    real         waited;
     load_case("below");
     start_up();
     dump_check           = CHECK_FRAMING;
     flag_check           = CHECK_FRAMING;
     status_overflow_zero = 1'b0;
     send_setup();
-    start_feed(0, sample_total);
-    wait (!feed_busy);
+    words = '{32'h0000_0000};
+    send_write(REG_CHAN_ENABLE, words);
+    words = '{32'hFFFF_FFFF};
+    send_write(REG_ENERGY_LIMIT, words);
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      words = '{context_shadow[2 * CONTEXT_AREA * ch], 32'hFFFF_FFFF};
+      send_write(CONTEXT_BASE + 2 * CONTEXT_AREA * ch, words);
+    end
+    start_feed(0, 4 * sample_total);
+    flag_every_prn();
+    stop_feed();
 
     waited = 0.0;
     read_counters();
@@ -1560,6 +1760,7 @@ module sqm_tb;
     expect_equal("LOST_DUMPS", counters[C_LOST], 0);
     check_metric_state();
     check_configuration();
+    check_latch_clears();
     finish_run(case_summary());
   endtask
 
@@ -1568,6 +1769,7 @@ module sqm_tb;
   task automatic run_core_reset();
     logic [31:0] words [$];
     int          ticket;
+    int          latch_ticket;
     int          start;
     int          remnant;
     int          prn;
@@ -1582,6 +1784,11 @@ module sqm_tb;
     start_feed(0, sample_total);
     wait (samples_sent >= 20 * HOP);
 
+    // Flags latched before the reset
+    if (flags_seen == 0)
+      error("no flag raised before the core reset");
+    read_check(REG_FLAG_LATCH, 1);
+
     // DUMP held on its fifth word
     wait (packet_fill >= 5 && packet[0][31:24] == CODE_DUMP);
     out_ready_mode = READY_HELD;
@@ -1602,7 +1809,7 @@ module sqm_tb;
              samples_sent, dumps_received, flags_received, packet_fill);
     core_reset_pulse(CORE_PULSE, 1'b0);
 
-    // The host sends the rest of the WRITE with first = 0, then a READ. Each of the rest is
+    // The host sends the rest of the WRITE with first = 0, then READs. Each of the rest is
     // dropped by the parser and counted as malformed.
     for (int w = 5; w < 12; w++)
       host_in_queue.push_back({1'b0, words[w]});
@@ -1610,11 +1817,14 @@ module sqm_tb;
     malformed_expected   = remnant;
     first_access_word    = {1'b0, words[5]};
     first_access_pending = 1'b1;
+    latch_ticket         = read_request(16'(REG_FLAG_LATCH), 8'd1);
     ticket               = read_request(16'(REG_ID), 8'd16);
     out_ready_mode       = READY_ALWAYS;
     wait (!feed_busy);
 
     // Reset values, the cut words applied nowhere, and the host framed again on the marker
+    wait_reply(latch_ticket);
+    expect_equal("FLAG_LATCH in the first READ after the core reset", reply[0], 0);
     wait_reply(ticket);
     check_reply(REG_ID, 16);
     expect_equal("packets cut by the core reset", packets_cut, 1);
@@ -1640,6 +1850,9 @@ module sqm_tb;
     @(posedge fe_clk);
     #(FE_DRIVE_DELAY + 1.0);
     core_reset_pulse(SHORT_PULSE, 1'b1);
+    ticket = queue_first_access(REG_FLAG_LATCH, 1);
+    wait_reply(ticket);
+    expect_equal("FLAG_LATCH after the second pulse", reply[0], 0);
     wait (!feed_busy);
 
     waited = 0.0;
@@ -1804,16 +2017,21 @@ module sqm_tb;
   endtask
 
   // fe reset alone, then host reset alone, each falling inside a core_clk cycle while
-  // configuration writes run; the fe side writes again from its bound edge
+  // configuration writes run; the fe side writes again from its bound edge. Flags raised
+  // and fallen before the resets must stay latched through both.
   task automatic run_fe_reset();
+    logic [31:0] words [$];
     logic [31:0] hops_before;
     logic [31:0] held_first;
     logic [31:0] held_second;
     logic [31:0] overflow;
+    logic [31:0] raised;
     int          offered;
     int          next_sample;
     int          after;
     int          ticket;
+    int          second_ticket;
+    int          evaluated;
     real         waited;
     load_case("below");
     start_up();
@@ -1821,7 +2039,28 @@ module sqm_tb;
     flag_check = CHECK_FRAMING;
     send_setup();
     start_feed(0, sample_total);
-    wait (samples_sent >= 10 * HOP);
+
+    // First evaluation of every channel, then thresholds that every later one passes
+    evaluated = $countones(active_prns());
+    wait_packets(0, evaluated, DRAIN_TIMEOUT);
+    raised = flags_seen;
+    if (raised == 0)
+      error("no flag raised in the first evaluations");
+    for (int p = 0; p < PRNS; p++) begin
+      if (raised[p]) begin
+        words = '{32'hFFFF_0000, 32'hFFFF_0000, 32'hFFFF_0000, 32'hFFFF_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+        send_write(THRESHOLD_BASE + 8 * p, words);
+      end
+    end
+    words = '{32'hFFFF_FFFF};
+    send_write(REG_ENERGY_LIMIT, words);
+
+    // Second evaluations lower the flags, and FLAG_LATCH keeps them
+    wait_packets(0, 2 * evaluated, DRAIN_TIMEOUT);
+    expect_equal("flags of the second evaluations", flags_last, 0);
+    read_block(REG_FLAGS, 4);
+    expect_equal("FLAGS after the second evaluations", reply[0], 0);
+    expect_equal("FLAG_LATCH after the second evaluations", reply[3], raised);
     read_register(REG_HOP_COUNT, hops_before);
 
     // Reset in mid-traffic, samples still offered and configuration written
@@ -1847,18 +2086,29 @@ module sqm_tb;
     stop_feed();
     next_sample = samples_sent;
 
-    // Release, first sample on the bound edge, then every second edge
-    wait_off_edges();
+    // Release between two rewrites, with a READ of FLAG_LATCH offered from the first host_clk
+    // cycle after it; then first sample on the bound edge, then every second edge
+    do begin
+      wait (host_in_queue.size() == 0);
+      wait_off_edges();
+    end while (host_in_queue.size() != 0);
     fe_rst_n = 1'b1;
+    ticket   = read_request(16'(REG_FLAG_LATCH), 8'd1);
+    host_in_present();
     $display("[%0.3f ns] fe reset released, %0d samples offered while in reset", $realtime, offered);
     repeat (port_bound(fe_period) - 2) @(posedge fe_clk);
     after = 12 * HOP + 40;
     start_feed(next_sample, after);
+    wait_reply(ticket);
+    expect_equal("FLAG_LATCH in the first READ after the fe reset", reply[0], raised);
 
     // Host reset alone with the same writes in flight
     wait (samples_sent >= next_sample + 4 * HOP);
-    host_reset_pulse(35.0, REG_BLANK_CONFIG, 6, ticket);
+    host_reset_pulse(35.0, REG_FLAG_LATCH, 1, ticket);
+    second_ticket = read_request(16'(REG_BLANK_CONFIG), 8'd6);
     wait_reply(ticket);
+    expect_equal("FLAG_LATCH in the first READ after the host reset", reply[0], raised);
+    wait_reply(second_ticket);
     check_reply(REG_BLANK_CONFIG, 6);
     wait (!feed_busy);
     rewrite_on = 1'b0;
@@ -1879,6 +2129,9 @@ module sqm_tb;
     expect_equal("HOP_COUNT", counters[C_HOPS], counters[C_SAMPLES_IN] / HOP);
     if (counters[C_HOPS] <= hops_before)
       error($sformatf("HOP_COUNT stopped at %0d over the fe reset", counters[C_HOPS]));
+    read_block(REG_FLAGS, 4);
+    expect_equal("FLAGS at the end", reply[0], 0);
+    expect_equal("FLAG_LATCH at the end", reply[3], raised);
     check_configuration();
     finish_run($sformatf("held=%0d after=%0d samples=%0d hops=%0d dumps=%0d flags=%0d", held_first, after,
                          counters[C_SAMPLES_IN], counters[C_HOPS], dumps_received, flags_received));
@@ -2046,6 +2299,23 @@ module sqm_tb;
     read_check(REG_BLANK_CONFIG, 16);
     read_check(REG_OVERFLOW_COUNT, 16);
 
+    // FLAG_LATCH takes a one-word WRITE only
+    words = '{32'hFFFF_FFFF};
+    send_write(REG_FLAG_LATCH, words);
+    read_check(REG_MALFORMED_COUNT, 1);
+    malformed_step(CODE_WRITE, 2, REG_SAMPLES_IN);
+    malformed_step(CODE_WRITE, 2, REG_FLAG_LATCH);
+    malformed_step(CODE_WRITE, 5, REG_FLAG_LATCH);
+    malformed_step(CODE_WRITE, 16, REG_FLAG_LATCH - 15);
+    for (int address = REG_FLAG_LATCH + 1; address < REGISTER_END; address++)
+      malformed_step(CODE_WRITE, 1, address);
+    malformed_step(CODE_WRITE, 1, CONTEXT_END + REG_FLAG_LATCH);
+    malformed_step(CODE_WRITE, 1, METRIC_BASE + REG_FLAG_LATCH);
+    words = '{32'h0000_0000};
+    send_write(REG_FLAG_LATCH, words);
+    read_check(REG_MALFORMED_COUNT, 1);
+    read_check(REG_OVERFLOW_COUNT, 16);
+
     // WRITE to context words that the correlator owns or that hold nothing
     malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 2);
     malformed_step(CODE_WRITE, 2, CONTEXT_BASE + 4);
