diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 17:27:33.929172273 +0000
+++ b/model/gen_cases.py	2026-12-25 17:53:20.616767527 +0000
@@ -37,8 +37,8 @@
     return (guard << 12) | (shift << 8) | ratio
 
 
-def notch_config(alpha, hold, enable):
-    return (enable << 8) | (hold << 4) | alpha
+def notch_config(alpha, hold, enable, measure=0):
+    return (enable << 8) | (hold << 4) | (measure << 3) | alpha
 
 
 def floor_step(up, down):
@@ -105,6 +105,7 @@
         self.extra_setup = []
         self.events = {}
         self.schedule = []
+        self.frame_results = False
 
     def add_channel(self, channel, prn, code_rate, carrier_rate, amplitude=0.0, code_offset=0.0):
         self.channels.append((channel, prn, code_rate, carrier_rate))
@@ -384,7 +385,95 @@
         raise model.ModelError(f"held: PRN indices of channel {HELD_CHANNEL}: {prns}")
 
 
-CASES = [workload_case, below_case, dump25_case, all12_case, held_case]
+# ------------------------------------------------------------------------------
+# Notch measure case
+# ------------------------------------------------------------------------------
+
+# Hops of the measure case. The events set NOTCH_MEASURE for frames
+# MEASURE_FROM to MEASURE_UNTIL - 1, each written by the testbench in the frame
+# before. A continuous tone and a louder burst in the first frames give
+# detected and held bins throughout, and the burst alone puts the notch
+# energy above MEASURE_LIMIT.
+MEASURE_HOPS  = 18
+MEASURE_FROM  = 3
+MEASURE_UNTIL = 14
+MEASURE_LIMIT = 0x00010000
+MEASURE_BURST = (0, 6 * model.HOP, 600.0, -2.6e6)
+MEASURE_BIT   = notch_config(alpha=0, hold=0, enable=0, measure=1)
+ENABLE_BIT    = notch_config(alpha=0, hold=0, enable=1)
+
+
+def measure_case(mode=MEASURE_BIT):
+    """Four channels, two epochs each, with ratio limits that pass every dump,
+    so that a flag follows the energy test alone. The notch neither detects
+    nor zeroes outside the measured frames.
+    """
+    case = Case("measure", MEASURE_HOPS * model.HOP, seed=2106)
+    off = notch_config(alpha=1, hold=2, enable=0)
+    case.registers.update({
+        model.BLANK_CONFIG:  blank_config(ratio=0, shift=4, guard=0),
+        model.NOTCH_CONFIG:  off,
+        model.NOTCH_THRESH:  0x2000,
+        model.FLOOR_STEP:    floor_step(up=96, down=96),
+        model.METRIC_CONFIG: metric_config(shift=1, persistence=1),
+        model.ENERGY_LIMIT:  MEASURE_LIMIT,
+    })
+    channels = [(4, 0.95, 1200.0, 80.0), (9, 0.93, -800.0, 80.0), (16, 0.97, 300.0, 80.0), (28, 0.96, -2100.0, 0.0)]
+    for channel, (prn, chips, doppler, amplitude) in enumerate(channels):
+        case.add_channel(channel, prn, code_rate_word(chips), carrier_rate_word(doppler), amplitude)
+    case.interferers.append((250.0, 1.1e6))
+    case.bursts.append(MEASURE_BURST)
+
+    widest = [0xFFFF0000] * 4 + [model.MASK32] * 2
+    for prn in sorted({prn for prn, _, _, _ in channels}):
+        case.extra_setup += model.write_packet(model.THRESHOLD_BASE + 8 * (prn - 1), widest)
+
+    case.events = {MEASURE_FROM: model.write_packet(model.NOTCH_CONFIG, [off | mode]),
+                   MEASURE_UNTIL: model.write_packet(model.NOTCH_CONFIG, [off])}
+    case.schedule = [MEASURE_FROM, MEASURE_UNTIL]
+    case.frame_results = True
+    return case
+
+
+def run_case(case):
+    block = model.Sqm(TAPS)
+    block.host_packets(case.setup_words())
+    return block.run(synthesize(case), {hop: words for hop, words in case.events.items()})
+
+
+def check_measure(result):
+    notched = result["notched"]
+    inside = range(MEASURE_FROM, MEASURE_UNTIL)
+    if any(notched[frame] for frame in range(MEASURE_HOPS) if frame not in inside):
+        raise model.ModelError(f"measure: bins counted outside the measured frames: {notched}")
+    if not all(notched[frame] for frame in inside):
+        raise model.ModelError(f"measure: measured frames without bins: {notched}")
+
+    # A write that took effect one frame early or late would change the count
+    # of the frame before or after the measured frames
+    always = measure_case()
+    always.events = {}
+    always.registers[model.NOTCH_CONFIG] |= MEASURE_BIT
+    counted = run_case(always)["notched"]
+    if not counted[MEASURE_FROM - 1] or not counted[MEASURE_UNTIL]:
+        raise model.ModelError(f"measure: frames next to the measured ones count nothing: {counted}")
+
+    # Energy test of the notch turned on, and dumps of the notch turned off
+    efail = [(packet[1] >> 29) & 1 for packet in result["flags"]]
+    if 0 not in efail or 1 not in efail:
+        raise model.ModelError(f"measure: efail {efail}")
+    enabled = run_case(measure_case(ENABLE_BIT))
+    if enabled["notched"] != notched or enabled["energies"] != result["energies"]:
+        raise model.ModelError("measure: counts differ from those of the enabled notch")
+    if [packet[:2] for packet in enabled["flags"]] != [packet[:2] for packet in result["flags"]]:
+        raise model.ModelError("measure: flags differ from those of the enabled notch")
+    if enabled["dumps"] == result["dumps"]:
+        raise model.ModelError("measure: the enabled notch changes no dump")
+    if run_case(measure_case(0))["dumps"] != result["dumps"]:
+        raise model.ModelError("measure: dumps differ from those of the notch turned off")
+
+
+CASES = [workload_case, below_case, dump25_case, all12_case, held_case, measure_case]
 
 
 # ------------------------------------------------------------------------------
@@ -408,6 +497,8 @@
     result = block.run(samples, {hop: words for hop, words in case.events.items()})
     if case.name == "held":
         check_held(result)
+    if case.name == "measure":
+        check_measure(result)
 
     folder = os.path.join(directory, case.name)
     os.makedirs(folder, exist_ok=True)
@@ -421,6 +512,9 @@
     if case.events:
         events = case.schedule + [word for hop in sorted(case.events) for word in case.events[hop]]
         write_hex(os.path.join(folder, "events.hex"), events, 8)
+    if case.frame_results:
+        frames = [value for count, energy in zip(result["notched"], result["energies"]) for value in (count, energy)]
+        write_hex(os.path.join(folder, "frames.hex"), frames, 8)
     return result
 
 
diff -ruN a/model/sqm_model.py b/model/sqm_model.py
--- a/model/sqm_model.py	2026-12-25 17:27:33.929293460 +0000
+++ b/model/sqm_model.py	2026-12-25 17:29:38.556896433 +0000
@@ -122,6 +122,8 @@
 # Register map
 # ------------------------------------------------------------------------------
 
+ID             = 0x0000
+TAPS_REGISTER  = 0x0001
 CHAN_ENABLE    = 0x0002
 PRN_BASE       = 0x0003
 BLANK_CONFIG   = 0x0010
@@ -136,6 +138,19 @@
 
 CONTEXT_AREA   = 21
 
+ID_VALUE       = 0x53514D02
+
+# Bits held by the RW registers, which read back as written
+REGISTER_MASKS = {
+    CHAN_ENABLE:   0x00000FFF,
+    BLANK_CONFIG:  0x0000FFFF,
+    NOTCH_CONFIG:  0x000001FF,
+    NOTCH_THRESH:  0x0000FFFF,
+    FLOOR_STEP:    MASK32,
+    METRIC_CONFIG: 0x0000007F,
+    ENERGY_LIMIT:  MASK32,
+}
+
 PACKET_WRITE   = 0x01
 PACKET_READ    = 0x02
 PACKET_DUMP    = 0x82
@@ -306,7 +321,9 @@
     def pass8(self, work_i, work_q, frame_parity, notch_config, notch_thresh, floor_step_word):
         alpha = notch_config & 0x7
         notch_hold = (notch_config >> 4) & 0xF
+        measure = (notch_config >> 3) & 1
         enable = (notch_config >> 8) & 1
+        detect = enable | measure
         up = floor_step_word & 0xFFFF
         down = (floor_step_word >> 16) & 0xFFFF
         energy = 0
@@ -323,13 +340,16 @@
                 x_q = int(work_q[address])
                 power = x_i * x_i + x_q * x_q
                 smoothed += (log_power(power) - smoothed) >> alpha
-                hit = bool(enable) and (smoothed << 4) > floor_before + notch_thresh
+                hit = bool(detect) and (smoothed << 4) > floor_before + notch_thresh
                 new_hold = notch_hold if hit else max(held - 1, 0)
 
-                # A disabled notch zeroes nothing, even where a hold count was left.
-                if enable and (hit or held != 0):
-                    work_i[address] = 0
-                    work_q[address] = 0
+                # A notch that neither detects nor measures counts nothing, even
+                # where a hold count was left. Measure mode counts a bin as the
+                # enabled notch does and leaves it in place.
+                if detect and (hit or held != 0):
+                    if enable:
+                        work_i[address] = 0
+                        work_q[address] = 0
                     energy = min(energy + (power >> 8), MASK32)
                     count += 1
                 results.append((smoothed, new_hold))
@@ -754,6 +774,19 @@
                 address += 1
                 remaining -= 1
 
+    def read_register(self, address):
+        if address == ID:
+            return ID_VALUE
+        if address == TAPS_REGISTER:
+            return self.taps
+        if PRN_BASE <= address < PRN_BASE + CHANNELS:
+            return self.registers[address]
+        if address == FLAG_LATCH:
+            return self.flag_latch
+        if address in REGISTER_MASKS:
+            return self.registers[address] & REGISTER_MASKS[address]
+        raise ModelError(f"READ of {address:#06x} is not modelled")
+
     def prn(self, ch):
         return self.registers[PRN_BASE + ch]
 
@@ -1071,10 +1104,68 @@
     return errors
 
 
+def notch_frames(notch_config):
+    # A tone in the first two frames and noise alone in the third, which then
+    # holds the tone's bins
+    generator = np.random.default_rng(3)
+    engine = TransformEngine()
+    n = np.arange(FRAME)
+    tone = np.round(600.0 * np.exp(2j * np.pi * 40 * n / FRAME))
+    results = []
+    for k in range(3):
+        frame = generator.integers(-64, 64, size=(2, FRAME), dtype=np.int64)
+        if k < 2:
+            frame[0] += tone.real.astype(np.int64)
+            frame[1] += tone.imag.astype(np.int64)
+        results.append(engine.run_frame(frame, notch_config, 0x4000, 0x02000200))
+    return results
+
+
+def selftest_measure():
+    errors = []
+    base = 0x021
+    off = notch_frames(base)
+    measure = notch_frames(base | 0x008)
+    enabled = notch_frames(base | 0x100)
+    both = notch_frames(base | 0x108)
+
+    counts = [[(count, energy) for _, energy, count in run] for run in (off, measure, enabled, both)]
+    if counts[0] != [(0, 0)] * 3:
+        errors.append(f"notch off: bins and energy {counts[0]}")
+    if counts[1] != counts[2] or counts[3] != counts[2]:
+        errors.append(f"bins and energy: measure {counts[1]}, enabled {counts[2]}, both {counts[3]}")
+    if counts[2][0][0] == 0 or counts[2][2][0] == 0:
+        errors.append(f"enabled notch: bins and energy {counts[2]}, none held in the third frame")
+
+    outputs = [[output for output, _, _ in run] for run in (off, measure, enabled, both)]
+    if outputs[1] != outputs[0]:
+        errors.append("measure mode changes the output samples")
+    if outputs[3] != outputs[2] or outputs[2] == outputs[0]:
+        errors.append("enabled notch output is not that of both bits, or equals the notch off")
+
+    # NOTCH_MEASURE is bit 3, kept over fe and host resets
+    block = Sqm()
+    if block.read_register(ID) != 0x53514D02:
+        errors.append(f"ID reads {block.read_register(ID):#010x}")
+    block.host_packets(write_packet(NOTCH_CONFIG, [MASK32]))
+    if block.read_register(NOTCH_CONFIG) != 0x1FF:
+        errors.append(f"NOTCH_CONFIG written with all ones reads {block.read_register(NOTCH_CONFIG):#x}")
+    block.reset("fe")
+    block.reset("host")
+    if block.read_register(NOTCH_CONFIG) != 0x1FF:
+        errors.append("NOTCH_CONFIG changed by an fe or host reset")
+    block.reset("core")
+    if block.read_register(NOTCH_CONFIG) != 0:
+        errors.append("NOTCH_CONFIG kept over a core reset")
+    return errors, counts[2]
+
+
 def selftest():
     errors = selftest_ca_code() + selftest_window() + selftest_taps()
     errors += selftest_parser() + selftest_prn() + selftest_energy()
     errors += selftest_flag_latch()
+    measure_errors, measure_counts = selftest_measure()
+    errors += measure_errors
     transform_errors, snr, worst = selftest_transform()
     errors += transform_errors
     for error in errors:
@@ -1089,6 +1180,7 @@
     print("PRN written only while the channel is disabled")
     print("dump energy is the largest block energy of the epoch")
     print("FLAG_LATCH: set by flags, write 1 to clear, one-word WRITE only, kept over fe and host resets")
+    print(f"NOTCH_MEASURE: bins and energy {measure_counts} as enabled, output as the notch off; ID 0x53514D02")
     print(f"transform round trip: {snr:.1f} dB signal to error, largest error {worst} LSB")
     print("SELFTEST PASS")
     return 0
