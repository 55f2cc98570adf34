diff --git a/model/sqm_model.py b/model/sqm_model.py
index 891cd26..66b3c1e 100755
--- a/model/sqm_model.py
+++ b/model/sqm_model.py
@@ -130,6 +130,7 @@ NOTCH_THRESH   = 0x0012
 FLOOR_STEP     = 0x0013
 METRIC_CONFIG  = 0x0014
 ENERGY_LIMIT   = 0x0015
+FLAG_LATCH     = 0x002B
 CONTEXT_BASE   = 0x1000
 THRESHOLD_BASE = 0x2000
 
@@ -167,6 +168,8 @@ def writable_region(address):
         return "channel"
     if BLANK_CONFIG <= address <= ENERGY_LIMIT:
         return "config"
+    if address == FLAG_LATCH:
+        return "flag_latch"
     if CONTEXT_BASE <= address < CONTEXT_BASE + 0x200:
         word = (address - CONTEXT_BASE) >> 1
         if word % CONTEXT_AREA == 0 and word // CONTEXT_AREA < CHANNELS:
@@ -675,6 +678,21 @@ class Sqm:
         self.carrier_cos, self.carrier_sin = carrier_table()
         self.malformed_count = 0
         self.lost_dumps = 0
+        self.flag_latch = 0
+
+    # A core reset returns the block to its reset state. A reset of fe or host
+    # alone empties that interface and keeps every register.
+    def reset(self, domain):
+        if domain == "core":
+            self.__init__(self.taps)
+        elif domain not in ("fe", "host"):
+            raise ModelError(f"no reset domain {domain!r}")
+
+    # FLAGS changes only when a dump is evaluated, and host packets land
+    # between hops, so setting the latch after every evaluation and at every
+    # clear gives the per-cycle result at the model's resolution.
+    def latch_flags(self):
+        self.flag_latch |= self.metric.flags
 
     # Host packets ahead of the samples
     def host_write(self, address, value):
@@ -687,6 +705,8 @@ class Sqm:
         elif PRN_BASE <= address < PRN_BASE + CHANNELS:
             if not self.registers[CHAN_ENABLE] >> (address - PRN_BASE) & 1:
                 self.registers[address] = value & 0x1F
+        elif address == FLAG_LATCH:
+            self.flag_latch = (self.flag_latch & ~value) | self.metric.flags
         elif address < 0x30:
             self.registers[address] = value
         elif address < THRESHOLD_BASE:
@@ -804,6 +824,7 @@ class Sqm:
                 dump_hops.append(k)
                 flag_packets.append(self.metric.evaluate(prn, dump, dump_energy, self.registers[METRIC_CONFIG],
                                                          self.registers[ENERGY_LIMIT]))
+                self.latch_flags()
 
         return {
             "dumps":           dump_packets,
@@ -820,6 +841,7 @@ class Sqm:
             "LOST_DUMPS":      self.lost_dumps,
             "MALFORMED_COUNT": self.malformed_count,
             "FLAGS":           self.metric.flags,
+            "FLAG_LATCH":      self.flag_latch,
         }
 
 
@@ -1003,9 +1025,56 @@ def selftest_energy():
     return errors
 
 
+def selftest_flag_latch():
+    errors = []
+
+    # Set by a dump whose tests fail against zero thresholds
+    result = clean_channel_dump(TAPS_DEFAULT)
+    if result["FLAGS"] != 1 << 6 or result["FLAG_LATCH"] != 1 << 6:
+        errors.append(f"latch after a raised flag: FLAGS {result['FLAGS']:#x}, FLAG_LATCH {result['FLAG_LATCH']:#x}")
+
+    # A bit stays set after its flag falls
+    block = Sqm()
+    block.metric.flags = 0x00000090
+    block.latch_flags()
+    block.metric.flags = 0x00000010
+    block.latch_flags()
+    if block.flag_latch != 0x90:
+        errors.append(f"latch after a fallen flag: {block.flag_latch:#x}, expected 0x90")
+
+    # Write 1 to clear, where a flag still high keeps its bit
+    block.host_packets(write_packet(FLAG_LATCH, [0x000000B0]))
+    if block.flag_latch != 0x10 or block.malformed_count != 0:
+        errors.append(f"clear with flag high: FLAG_LATCH {block.flag_latch:#x}, "
+                      f"MALFORMED_COUNT {block.malformed_count}")
+
+    # Zero bits have no effect
+    block.metric.flags = 0
+    block.host_packets(write_packet(FLAG_LATCH, [0]))
+    if block.flag_latch != 0x10 or block.malformed_count != 0:
+        errors.append(f"clear of no bits: FLAG_LATCH {block.flag_latch:#x}")
+
+    # Two words from 0x2A or 0x2B are malformed and clear nothing
+    block.host_packets(write_packet(FLAG_LATCH - 1, [0, 0x10]) + write_packet(FLAG_LATCH, [0x10, 0]))
+    if block.flag_latch != 0x10 or block.malformed_count != 2:
+        errors.append(f"two-word WRITE at FLAG_LATCH: FLAG_LATCH {block.flag_latch:#x}, "
+                      f"MALFORMED_COUNT {block.malformed_count}")
+
+    # Only a core reset clears the latch
+    block.reset("fe")
+    block.reset("host")
+    if block.flag_latch != 0x10:
+        errors.append(f"latch after fe and host resets: {block.flag_latch:#x}, expected 0x10")
+    block.reset("core")
+    if block.flag_latch != 0 or block.malformed_count != 0:
+        errors.append(f"latch after a core reset: {block.flag_latch:#x}")
+    return errors
+
+
 def selftest():
     errors = selftest_ca_code() + selftest_window() + selftest_taps()
     errors += selftest_parser() + selftest_prn() + selftest_energy()
+    errors += selftest_flag_latch()
     transform_errors, snr, worst = selftest_transform()
     errors += transform_errors
     for error in errors:
@@ -1019,6 +1088,7 @@ def selftest():
     print("parser: first markers cut packets and drop stray payload words")
     print("PRN written only while the channel is disabled")
     print("dump energy is the largest block energy of the epoch")
+    print("FLAG_LATCH: set by flags, write 1 to clear, one-word WRITE only, kept over fe and host resets")
     print(f"transform round trip: {snr:.1f} dB signal to error, largest error {worst} LSB")
     print("SELFTEST PASS")
     return 0
