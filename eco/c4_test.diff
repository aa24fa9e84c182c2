diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py	2026-12-22 05:50:29.000000000 +0000
+++ b/model/make_vectors.py	2026-12-22 07:15:08.977076346 +0000
@@ -46,6 +46,7 @@
     "modulus":  1,
     "c1":       -6554,
     "c2":       3277,
+    "hold":     0,
     "idle":     0x7E,
 }
 
@@ -73,12 +74,33 @@
     "modulus":  0,
     "c1":       32767,
     "c2":       -32768,
+    "hold":     0,
     "idle":     0x5A,
 }
 
+# Residual hold. Every call of bits6 holds its residual taps from the
+# broadcast on. The four calls of HOLD_TIMESLOT take a hold bit of their own,
+# which the host changes in traffic: the call's symbol of the frame of an
+# entry (frame, hold) is the first to see it, and frame 0 comes ahead of the
+# first symbol.
+HOLD_TIMESLOT = 8
+HOLD_SCHEDULE = (
+    ((0, 1),),
+    ((0, 1), (8, 0), (14, 1)),
+    ((0, 0), (6, 1), (20, 0), (24, 1)),
+    ((0, 1),),
+)
+
+# At the line's step a tap that holds when it should adapt moves the error by
+# less than one unit for many symbols, so the watched calls step faster.
+HOLD_MU = 3
+
+BITS6_CONFIG = dict(LINE_CONFIG, hold=1)
+
 CASES = {
     "workload": {"seed": 9201, "frames": 39, "bits": 8, "config": LINE_CONFIG, "line": LINE},
-    "bits6":    {"seed": 9206, "frames": 36, "bits": 6, "config": LINE_CONFIG, "line": LINE},
+    "bits6":    {"seed": 9206, "frames": 36, "bits": 6, "config": BITS6_CONFIG, "line": LINE,
+                 "schedule": HOLD_SCHEDULE},
     "short":    {"seed": 9201, "frames": 8,  "bits": 8, "config": LINE_CONFIG, "line": LINE},
     "limits":   {"seed": 9207, "frames": 36, "bits": 7, "config": LIMITS_CONFIG, "line": None},
 }
@@ -86,7 +108,19 @@
 
 def case_config(config, bits):
     return model.config_words(config["mask"], bits, config["adapt"], config["mu"], config["modulus"],
-                              config["c1"], config["c2"], config["idle"])
+                              config["c1"], config["c2"], config["idle"], config["hold"])
+
+
+def case_writes(case):
+    """Host writes (frame, call, word, value) of the watched calls' word 2."""
+    config = dict(case["config"], mu=HOLD_MU)
+    writes = []
+    for highway, steps in enumerate(case.get("schedule", ())):
+        for frame, hold in steps:
+            word = model.config_word(case["bits"], config["adapt"], config["mu"], config["modulus"],
+                                     config["c1"], config["c2"], hold)
+            writes.append((frame, 4 * HOLD_TIMESLOT + highway, 2, word))
+    return sorted(writes)
 
 
 # ----------------------------------------------------------------------------
@@ -247,8 +281,9 @@
     case = CASES[name]
     frames = case["frames"]
     config, received, echo, sent, channels = simulate(case)
+    writes = case_writes(case)
     trace = []
-    transmitted, _ = model.run_chip(received, echo, config, trace=trace)
+    transmitted, _ = model.run_chip(received, echo, config, trace=trace, writes=writes)
 
     os.makedirs(folder, exist_ok=True)
     with open(os.path.join(folder, "config.hex"), "w") as handle:
@@ -263,6 +298,19 @@
                         word |= rows[frame][4 * timeslot + highway] << (8 * highway)
                     handle.write("%08x\n" % word)
 
+    if writes:
+        made_by = "// Made by: %s --case %s (see info.txt)\n" % (COMMAND, name)
+        with open(os.path.join(folder, "writes.hex"), "w") as handle:
+            handle.write(made_by)
+            for frame, call, word, value in writes:
+                handle.write("%04x %02x %x %016x\n" % (frame, call, word, value))
+        statuses = {(record["frame"], record["call"]): record["status"] for record in trace}
+        with open(os.path.join(folder, "status.hex"), "w") as handle:
+            handle.write(made_by)
+            for frame in range(frames):
+                for highway in range(model.HIGHWAYS):
+                    handle.write("%016x\n" % statuses.get((frame, 4 * HOLD_TIMESLOT + highway), 0))
+
     with open(os.path.join(folder, "info.txt"), "w") as handle:
         handle.write("\n".join(describe(name, case, config, channels, trace, sent)) + "\n")
     return summary(case, trace, sent)
@@ -302,6 +350,11 @@
         "  level mask         0x%032x (%d levels)" % (mask, 2 * bin(mask).count("1")),
         "  bits per symbol    %d" % fields.bits,
         "  adapt, mu          %d, %d (LMS shift %d)" % (fields.adapt, fields.mu, 8 + fields.mu),
+    ]
+    # Only a case that holds names the field, so the older cases keep their text
+    if fields.hold:
+        lines.append("  hold_residual      1 (residual taps 32 to 47 held)")
+    lines += [
         "  modulus            %d (2^%d)" % (fields.modulus, 13 + fields.modulus) if fields.modulus
         else "  modulus            0 (none)",
         "  c1, c2             %d, %d (%.4f, %.4f)" % (fields.c1, fields.c2, fields.c1 / 16384,
@@ -309,6 +362,8 @@
         "  idle byte          0x%02X" % model.field(config[3], 56, 8),
         "",
     ]
+    if case.get("schedule"):
+        lines += hold_description(case)
     if case["line"]:
         line = case["line"]
         lines += [
@@ -347,6 +402,26 @@
     return lines
 
 
+def hold_description(case):
+    first = 4 * HOLD_TIMESLOT
+    lines = [
+        "Calls %d to %d (timeslot %d) take mu = %d and their own hold_residual, which the host writes"
+        % (first, first + 3, HOLD_TIMESLOT, HOLD_MU),
+        "into M1 word 2 ahead of the first symbol (frame 0) and in traffic (frame f: the call's symbol",
+        "of frame f is the first to see it):",
+    ]
+    for highway, steps in enumerate(case["schedule"]):
+        lines.append("  call %d        %s" % (first + highway, ", ".join(
+            "hold %d from frame %d" % (hold, frame) for frame, hold in steps)))
+    lines += [
+        "writes.hex lists these writes, one a line: frame, call, M1 word and value. status.hex gives",
+        "H1 word 3 of calls %d to %d after each frame, frame by frame (0 after the clear of frame 0)."
+        % (first, first + 3),
+        "",
+    ]
+    return lines
+
+
 def limit_counts(trace, metric_wraps):
     """How often each saturation, wrap and tie was reached."""
     counts = {"taps at the 20-bit limit": 0, "z saturated": 0, "prediction saturated": 0,
diff -ruN a/model/pcmrx_model.py b/model/pcmrx_model.py
--- a/model/pcmrx_model.py	2026-12-22 05:50:29.000000000 +0000
+++ b/model/pcmrx_model.py	2026-12-22 07:15:08.980657094 +0000
@@ -14,6 +14,7 @@
 TRACEBACK_DEPTH = 24
 START_RELEASES = 23
 IDLE_BYTE_RESET = 0xFF
+FIRST_RESIDUAL_TAP = 32
 
 # Power-up contents of the memories are unknown. The model fills them with this
 # pattern so that a word the clear misses shows up in the results.
@@ -134,27 +135,29 @@
         self.adapt = field(word2, 3, 1)
         self.mu = field(word2, 4, 4)
         self.modulus = field(word2, 8, 2)
+        self.hold = field(word2, 10, 1)
         self.c1 = sign_extend(field(word2, 16, 16), 16)
         self.c2 = sign_extend(field(word2, 32, 16), 16)
 
 
-def config_word(bits, adapt, mu, modulus, c1, c2):
+def config_word(bits, adapt, mu, modulus, c1, c2, hold=0):
     word = 0
     word = with_field(word, 0, 3, bits - 1)
     word = with_field(word, 3, 1, adapt)
     word = with_field(word, 4, 4, mu)
     word = with_field(word, 8, 2, modulus)
+    word = with_field(word, 10, 1, hold)
     word = with_field(word, 16, 16, c1)
     word = with_field(word, 32, 16, c2)
     return word
 
 
-def config_words(mask, bits, adapt, mu, modulus, c1, c2, idle_byte):
+def config_words(mask, bits, adapt, mu, modulus, c1, c2, idle_byte, hold=0):
     """M1 words 0 to 2 and the idle-byte word, as the host broadcasts them."""
     return [
         mask & ((1 << 64) - 1),
         mask >> 64,
-        config_word(bits, adapt, mu, modulus, c1, c2),
+        config_word(bits, adapt, mu, modulus, c1, c2, hold),
         (idle_byte & 0xFF) << 56,
     ]
 
@@ -172,6 +175,10 @@
         self.m1 = [POWER_UP_WORD] * 4
 
     # host writes
+    def write_word(self, word, value):
+        assert 0 <= word <= 2, "the host owns M1 words 0 to 2 and the idle byte alone"
+        self.m1[word] = value
+
     def write_config(self, words):
         self.m1[0] = words[0]
         self.m1[1] = words[1]
@@ -262,12 +269,17 @@
 # ----------------------------------------------------------------------------
 # Estimator
 # ----------------------------------------------------------------------------
+def tap_adapts(tap, adapt, hold):
+    return adapt and not (hold and tap >= FIRST_RESIDUAL_TAP)
+
+
 def estimator(memory, received, echo, sym32, sym24, record):
     status = memory.h1[3]
     error = sign_extend(field(status, 0, 16), 16)
     power = field(status, 16, 32)
     mu = field(status, 48, 4)
     adapt = field(status, 52, 1)
+    hold = field(status, 53, 1)
 
     # samples
     filter_samples = [linear(echo)]
@@ -280,13 +292,12 @@
 
     # delayed LMS update
     taps = memory.taps()
-    saturated = 0
-    if adapt:
-        shift = 8 + mu
-        rounding = 1 << (shift - 1)
-        updated = [tap + ((error * sample + rounding) >> shift) for tap, sample in zip(taps, update_samples)]
-        taps = [saturate(tap, 20) for tap in updated]
-        saturated = sum(1 for tap, value in zip(taps, updated) if tap != value)
+    shift = 8 + mu
+    rounding = 1 << (shift - 1)
+    updated = [tap + ((error * sample + rounding) >> shift) if tap_adapts(j, adapt, hold) else tap
+               for j, (tap, sample) in enumerate(zip(taps, update_samples))]
+    taps = [saturate(tap, 20) for tap in updated]
+    saturated = sum(1 for tap, value in zip(taps, updated) if tap != value)
     memory.set_taps(taps)
 
     # filter
@@ -298,7 +309,7 @@
     memory.set_h0_code(sym32, echo)
 
     record.update(received=received, echo=echo, sym32=sym32, sym24=sym24, adapt_used=adapt,
-                  mu_used=mu, taps_saturated=saturated, estimate=estimate, z=z)
+                  mu_used=mu, hold_used=hold, taps_saturated=saturated, estimate=estimate, z=z)
     return z, power
 
 
@@ -338,13 +349,14 @@
 
     # writes
     memory.set_h1_code(sym24, decision)
-    memory.h1[3] = ((error & 0xFFFF) | (power << 16) | (config.mu << 48) | (config.adapt << 52))
+    memory.h1[3] = ((error & 0xFFFF) | (power << 16) | (config.mu << 48) | (config.adapt << 52)
+                    | (config.hold << 53))
     state = with_field(state, 0, 16, z)
     state = with_field(state, 16, 16, z1)
     memory.m1[3] = state
 
     record.update(prediction=prediction, v=v, distances=distances, branch_metrics=metrics,
-                  codes=list(codes), tentative=decision, error=error, power=power)
+                  codes=list(codes), tentative=decision, error=error, power=power, status=memory.h1[3])
     return metrics, codes
 
 
@@ -455,12 +467,15 @@
 # Chip
 # ----------------------------------------------------------------------------
 def run_chip(received, echo, config, idle_register=IDLE_BYTE_RESET, sym32_start=0, sym24_start=0,
-             enabled=None, trace=None):
+             enabled=None, trace=None, writes=()):
     """Expected tdm_tx octets, tx[frame][call], after the bench's start sequence.
 
     received and echo hold the highway octets, [frame][call]. Every call in
     enabled (all by default) was enabled with the highways stopped, so its
     clear token comes in frame 0 and symbol n is the samples of frame n + 1.
+    writes holds host writes (frame, call, word, value) of M1 words 0 to 2
+    after the broadcast of config. The call's symbol of frame f is the first
+    to see a write of frame f, and frame 0 comes ahead of the first symbol.
     trace, when a list, receives one record per call and symbol.
     """
     frames = len(received)
@@ -474,6 +489,10 @@
     transmitted = []
 
     for frame in range(frames):
+        for write_frame, call, word, value in writes:
+            if write_frame == frame:
+                memories[call].write_word(word, value)
+
         transmitted.append([output_byte(memories[call], active[call], idle_register)
                             for call in range(CALLS)])
 
@@ -499,7 +518,7 @@
 # ----------------------------------------------------------------------------
 def read_hex(path):
     with open(path) as handle:
-        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]
+        return [int(value, 16) for line in handle for value in line.split("//")[0].split()]
 
 
 def read_case(folder):
@@ -523,6 +542,15 @@
     return config, received, echo, transmitted
 
 
+def read_writes(folder):
+    """Host writes (frame, call, word, value) of a case, none without writes.hex."""
+    path = os.path.join(folder, "writes.hex")
+    if not os.path.exists(path):
+        return []
+    values = read_hex(path)
+    return [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]
+
+
 def format_record(record):
     packer = record["packer"]
     return ("f=%-3d n=%-3d p=%-2d q=%-2d a=%02x d=%02x est=%-6d z=%-6d pred=%-6d v=%-6d "
@@ -551,7 +579,7 @@
     config, received, echo, expected = read_case(arguments.case)
     trace = []
     transmitted, _ = run_chip(received, echo, config, sym32_start=arguments.sym32,
-                              sym24_start=arguments.sym24, trace=trace)
+                              sym24_start=arguments.sym24, trace=trace, writes=read_writes(arguments.case))
     for record in trace:
         if record["call"] in arguments.call:
             print("call %3d  %s" % (record["call"], format_record(record)))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 05:50:29.000000000 +0000
+++ b/model/test_model.py	2026-12-22 07:15:08.981076175 +0000
@@ -10,6 +10,7 @@
 import sys
 import tempfile
 import unittest
+from unittest import mock
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
@@ -24,8 +25,8 @@
     return memory
 
 
-def status_word(error, power=0, mu=0, adapt=0):
-    return (error & 0xFFFF) | (power << 16) | (mu << 48) | (adapt << 52)
+def status_word(error, power=0, mu=0, adapt=0, hold=0):
+    return (error & 0xFFFF) | (power << 16) | (mu << 48) | (adapt << 52) | (hold << 53)
 
 
 def g711_decode(octet):
@@ -237,6 +238,182 @@
         self.assertEqual(used, [(0, 0), (1, 3), (1, 3), (0, 5)])
 
 
+# ----------------------------------------------------------------------------
+# Residual hold
+# ----------------------------------------------------------------------------
+class HoldTests(unittest.TestCase):
+    SYM32, SYM24, ERROR, MU = 5, 11, 1000, 0
+
+    def memory_with_samples(self, adapt, hold):
+        """Every update sample nonzero and every tap different."""
+        memory = call_memory(0)
+        for slot in range(32):
+            memory.set_h0_code(slot, 0x10 + slot)
+        for slot in range(24):
+            memory.set_h1_code(slot, 0x90 + slot)
+        memory.set_taps([1000 * j - 20000 for j in range(48)])
+        memory.h1[3] = status_word(self.ERROR, mu=self.MU, adapt=adapt, hold=hold)
+        return memory
+
+    def release_1_1_taps(self, memory):
+        """Taps after the update of release 1.1, which adapts every tap."""
+        shift = 8 + self.MU
+        samples = [model.linear(memory.h0_code((self.SYM32 - 1 - j) % 32)) for j in range(32)]
+        samples += [model.linear(memory.h1_code((self.SYM24 - 2 - k) % 24)) for k in range(16)]
+        return [model.saturate(tap + ((self.ERROR * sample + (1 << (shift - 1))) >> shift), 20)
+                for tap, sample in zip(memory.taps(), samples)]
+
+    def update(self, adapt, hold):
+        memory = self.memory_with_samples(adapt, hold)
+        before = memory.taps()
+        adapted = self.release_1_1_taps(memory)
+        record = {}
+        model.estimator(memory, 0x00, 0x00, self.SYM32, self.SYM24, record)
+        self.assertEqual((record["adapt_used"], record["hold_used"]), (adapt, hold))
+        return before, adapted, memory
+
+    def test_bit_zero_gives_the_old_update(self):
+        before, adapted, memory = self.update(adapt=1, hold=0)
+        self.assertTrue(all(old != new for old, new in zip(before, adapted)))
+        self.assertEqual(memory.taps(), adapted)
+
+    def test_bit_one_holds_residual_taps_only(self):
+        before, adapted, memory = self.update(adapt=1, hold=1)
+        self.assertEqual(memory.taps()[:32], adapted[:32])
+        self.assertEqual(memory.taps()[32:], before[32:])
+
+        # tap word 10 (T2 word 2): echo taps 30 and 31 move, residual tap 32 holds
+        word = memory.t[2][2]
+        fields = [model.sign_extend(model.field(word, 20 * k, 20), 20) for k in range(3)]
+        self.assertEqual(fields, [adapted[30], adapted[31], before[32]])
+
+    def test_adapt_zero_holds_every_tap(self):
+        for hold in (0, 1):
+            before, _, memory = self.update(adapt=0, hold=hold)
+            self.assertEqual(memory.taps(), before, hold)
+
+    def test_copy_in_h1_word_3(self):
+        word = model.config_word(6, 1, 2, 1, -6554, 3277, hold=1)
+        self.assertEqual(word >> 10 & 1, 1)
+        self.assertEqual(model.Config(word).hold, 1)
+        self.assertEqual(model.config_word(6, 1, 2, 1, -6554, 3277), word & ~(1 << 10))
+        memory = call_memory(1 << 127)
+        memory.m1[2] = word
+        model.branch_metric_unit(memory, 100, 0, 0, {})
+        self.assertEqual(memory.h1[3] >> 48, 0b11_0010)
+
+    def test_hold_copy_is_one_symbol_late(self):
+        mask = make_vectors.LINE_CONFIG["mask"]
+        memory = call_memory(mask, adapt=1, mu=3)
+        used = []
+        for symbol in range(6):
+            if symbol in (2, 4):
+                memory.m1[2] = model.config_word(8, 1, 3, 0, 0, 0, hold=int(symbol == 2))
+            record = model.process_symbol(memory, 0x35, 0x22, symbol, symbol)
+            used.append((record["adapt_used"], record["hold_used"]))
+        self.assertEqual(used, [(0, 0), (1, 0), (1, 0), (1, 1), (1, 1), (1, 0)])
+
+
+# The bits6 run reads H1 word 3 of the watched calls after these frames. The
+# packer reads of that run take frames 26 to 31.
+HOLD_READ_FRAMES = tuple(range(2, 26)) + tuple(range(32, 36))
+
+
+# Tap word w goes to lane w mod LANES, and LANES is 2 (specification, 1 and 4.3)
+LANES = 2
+
+
+def lane_of(tap):
+    return (tap // 3) % LANES
+
+
+class HoldCaseTests(unittest.TestCase):
+    """Each fault of the hold below changes a status word that the bits6 run reads."""
+
+    @classmethod
+    def setUpClass(cls):
+        folder = os.path.join(CASES_FOLDER, "bits6")
+        cls.config, cls.received, cls.echo, _ = model.read_case(folder)
+        cls.writes = model.read_writes(folder)
+        cls.first = 4 * make_vectors.HOLD_TIMESLOT
+        cls.reference = cls.statuses()
+        words = model.read_hex(os.path.join(folder, "status.hex"))
+        cls.committed = {(frame, cls.first + highway): words[4 * frame + highway]
+                         for frame in range(len(cls.received)) for highway in range(4)}
+
+    @classmethod
+    def statuses(cls):
+        trace = []
+        model.run_chip(cls.received, cls.echo, cls.config, trace=trace, writes=cls.writes,
+                       enabled=range(cls.first, cls.first + 4))
+        return {(record["frame"], record["call"]): record["status"] for record in trace}
+
+    def read_differences(self, statuses):
+        return [key for key in sorted(statuses) if key[0] in HOLD_READ_FRAMES
+                and statuses[key] != self.reference[key]]
+
+    def assert_caught(self, name, statuses, from_frame=0):
+        differences = self.read_differences(statuses)
+        self.assertTrue([key for key in differences if key[0] >= from_frame], name)
+
+    def test_status_file_is_the_model(self):
+        for key, value in self.reference.items():
+            self.assertEqual(self.committed[key], value, key)
+
+    def test_schedule_sets_and_clears(self):
+        holds = {}
+        for frame, call, word, value in self.writes:
+            self.assertEqual(word, 2)
+            holds.setdefault(call, []).append(model.Config(value).hold)
+        self.assertIn([1], holds.values())
+        self.assertTrue(any(values[:3] == [1, 0, 1] for values in holds.values()))
+        self.assertTrue(any(values[:3] == [0, 1, 0] for values in holds.values()))
+
+    def test_decode_faults_are_caught(self):
+        faults = {
+            "bit ignored":          lambda tap, adapt, hold: adapt,
+            "every tap held":       lambda tap, adapt, hold: adapt and not hold,
+            "tap 31 held too":      lambda tap, adapt, hold: adapt and not (hold and tap >= 31),
+            "tap 32 not held":      lambda tap, adapt, hold: adapt and not (hold and tap >= 33),
+            "tap 29 held too":      lambda tap, adapt, hold: adapt and not (hold and (tap >= 32 or tap == 29)),
+            "tap 33 not held":      lambda tap, adapt, hold: adapt and not (hold and tap >= 32 and tap != 33),
+        }
+        for lane in range(LANES):
+            faults["lane %d ignores the bit" % lane] = (
+                lambda tap, adapt, hold, lane=lane: adapt and not (hold and tap >= 32 and lane_of(tap) != lane))
+        for name, fault in faults.items():
+            with mock.patch.object(model, "tap_adapts", fault):
+                self.assert_caught(name, self.statuses())
+
+        # tap 31 moves first at symbol 32 (frame 33), when its update sample
+        # is the echo code of symbol 0
+        with mock.patch.object(model, "tap_adapts", faults["tap 31 held too"]):
+            self.assert_caught("tap 31 held too, from frame 33", self.statuses(), from_frame=33)
+
+    def test_copy_faults_are_caught(self):
+        estimator = model.estimator
+        previous = {}
+
+        def from_configuration(memory, *arguments):
+            memory.h1[3] = model.with_field(memory.h1[3], 53, 1, model.Config(memory.m1[2]).hold)
+            return estimator(memory, *arguments)
+
+        def one_symbol_late(memory, *arguments):
+            copy = model.field(memory.h1[3], 53, 1)
+            memory.h1[3] = model.with_field(memory.h1[3], 53, 1, previous.get(id(memory), 0))
+            previous[id(memory)] = copy
+            return estimator(memory, *arguments)
+
+        def from_adapt_bit(memory, *arguments):
+            memory.h1[3] = model.with_field(memory.h1[3], 53, 1, model.field(memory.h1[3], 52, 1))
+            return estimator(memory, *arguments)
+
+        for name, fault in (("one symbol early", from_configuration), ("one symbol late", one_symbol_late),
+                            ("adapt bit taken", from_adapt_bit)):
+            with mock.patch.object(model, "estimator", fault):
+                self.assert_caught(name, self.statuses())
+
+
 class BranchMetricTests(unittest.TestCase):
     def run_bmu(self, memory, z, power=0, sym24=0):
         record = {}
@@ -416,7 +593,7 @@
                 committed = os.path.join(CASES_FOLDER, name)
                 self.assertTrue(os.path.isdir(committed), committed)
                 make_vectors.write_case(name, os.path.join(folder, name))
-                for file_name in ("config.hex", "frames.hex", "info.txt"):
+                for file_name in sorted(os.listdir(os.path.join(folder, name))):
                     self.assertTrue(filecmp.cmp(os.path.join(folder, name, file_name),
                                                 os.path.join(committed, file_name), shallow=False),
                                     "%s/%s differs" % (name, file_name))
@@ -424,7 +601,8 @@
     def test_committed_outputs_follow_from_inputs(self):
         for name in sorted(make_vectors.CASES):
             config, received, echo, expected = model.read_case(os.path.join(CASES_FOLDER, name))
-            transmitted, _ = model.run_chip(received, echo, config)
+            transmitted, _ = model.run_chip(received, echo, config,
+                                            writes=model.read_writes(os.path.join(CASES_FOLDER, name)))
             self.assertEqual(transmitted, expected, name)
 
 
diff -ruN a/tb/pcmrx_tb.sv b/tb/pcmrx_tb.sv
--- a/tb/pcmrx_tb.sv	2026-12-22 05:50:29.000000000 +0000
+++ b/tb/pcmrx_tb.sv	2026-12-22 07:15:21.607280908 +0000
@@ -542,12 +542,19 @@
     // unless setup_reads_first asks for it before frame 0.
     bit setup_reads_first = 1'b0;
 
+    bit hold_calls = 1'b0;
+
     task automatic start_case(input string name, input bit other_idle, output int frames, output bit ok);
         logic [7:0] idle;
         u_highway.load_case(name, ok);
         if (!ok)
             return;
         frames      = u_highway.vector_frames;
+        if (hold_calls) begin
+            load_hold_case(frames, ok);
+            if (!ok)
+                return;
+        end
         watchdog_ns = (frames + 16) * FRAME_NS + 4_000_000.0;
 
         idle = u_highway.config_idle();
@@ -573,6 +580,8 @@
             schedule_modes(LAST_FILL_FRAME + 1, PRECODER_TIMESLOT, PRECODER_TIMESLOT, EXPECT_NONE);
         alarm_quiet = 1'b1;
         u_highway.resume();
+        if (hold_calls)
+            write_hold_calls(0);
         if (!setup_reads_first)
             check_setup();
     endtask
@@ -684,15 +693,155 @@
     endtask
 
     // ------------------------------------------------------------------------
-    // Six bits a symbol: fill pattern and packer status
+    // Residual hold of the watched calls
+    // ------------------------------------------------------------------------
+    // The case's writes.hex gives the word 2 writes of the calls of
+    // HOLD_TIMESLOT, one a line (frame, call, word, value), and status.hex
+    // their H1 word 3 after every frame. A write of frame f must be seen first
+    // by the call's symbol of frame f, so it lands in the middle of timeslot
+    // HOLD_TIMESLOT - 6 of frame f, after the reads of frame f - 1. Frame 0
+    // writes go in at the start of traffic, ahead of the first symbol.
+    localparam int HOLD_TIMESLOT      = 8;
+    localparam int HOLD_WRITE_OFFSET  = 6;
+    localparam int HOLD_WRITES        = 16;
+    localparam int PACKER_FIRST_FRAME = 26;
+    localparam int PACKER_LAST_FRAME  = 31;
+
+    logic [64:0] hold_entries [4 * HOLD_WRITES];
+    logic [64:0] hold_status  [4 * MAX_FRAMES];
+    int          hold_count;
+
+    function automatic int hold_frame(input int write);
+        return int'(hold_entries[4 * write][63:0]);
+    endfunction
+
+    function automatic int hold_call(input int write);
+        return int'(hold_entries[4 * write + 1][63:0]);
+    endfunction
+
+    function automatic logic [63:0] hold_value(input int write);
+        return hold_entries[4 * write + 3][63:0];
+    endfunction
+
+    // Writes may fall on frames 3 to the last before the packer checks, at
+    // most one a frame, so that each lands between the status reads.
+    task automatic load_hold_case(input int frames, output bit ok);
+        string folder;
+        int    file;
+        int    previous;
+        ok     = 1'b0;
+        folder = u_highway.case_folder;
+        foreach (hold_entries[i])
+            hold_entries[i] = {1'b1, 64'd0};
+        foreach (hold_status[i])
+            hold_status[i] = {1'b1, 64'd0};
+        file = $fopen({folder, "writes.hex"}, "r");
+        if (file == 0) begin
+            fail({"cannot open ", folder, "writes.hex"});
+            return;
+        end
+        $fclose(file);
+        file = $fopen({folder, "status.hex"}, "r");
+        if (file == 0) begin
+            fail({"cannot open ", folder, "status.hex"});
+            return;
+        end
+        $fclose(file);
+        $readmemh({folder, "writes.hex"}, hold_entries);
+        $readmemh({folder, "status.hex"}, hold_status, 0, 4 * frames - 1);
+
+        for (int i = 0; i < 4 * frames; i++) begin
+            if (hold_status[i][64] !== 1'b0) begin
+                fail($sformatf("%sstatus.hex: entry %0d missing or unknown", folder, i));
+                return;
+            end
+        end
+        hold_count = 0;
+        previous   = 0;
+        while (hold_count < HOLD_WRITES && hold_entries[4 * hold_count][64] === 1'b0) begin
+            int frame;
+            frame = hold_frame(hold_count);
+            if (hold_entries[4 * hold_count + 3][64] !== 1'b0 || hold_entries[4 * hold_count + 2][63:0] != 64'd2
+                    || hold_call(hold_count) / 4 != HOLD_TIMESLOT) begin
+                fail($sformatf("%swrites.hex: write %0d is not a word 2 write for timeslot %0d",
+                               folder, hold_count, HOLD_TIMESLOT));
+                return;
+            end
+            if (frame != 0 && (frame < 3 || frame >= PACKER_FIRST_FRAME || frame == previous)) begin
+                fail($sformatf("%swrites.hex: write %0d in frame %0d cannot be placed", folder, hold_count, frame));
+                return;
+            end
+            previous = frame;
+            hold_count++;
+        end
+        if (hold_count == 0) begin
+            fail({folder, "writes.hex: no write"});
+            return;
+        end
+        ok = 1'b1;
+    endtask
+
+    task automatic write_hold_calls(input int frame);
+        for (int w = 0; w < hold_count; w++) begin
+            if (hold_frame(w) == frame) begin
+                int          ticket;
+                logic [63:0] value;
+                value = hold_value(w);
+                u_ring.write(REG_MEM_DATA_LO, value[31:0]);
+                u_ring.write(REG_MEM_DATA_HI, value[63:32]);
+                if (frame != 0)
+                    load_at(frame, (HOLD_TIMESLOT - HOLD_WRITE_OFFSET) * 8 + 4);
+                u_ring.issue(OP_MEM_WRITE, memory_address(SPACE_M1, hold_call(w), 2), '0, ST_OK, ticket);
+            end
+        end
+    endtask
+
+    // Error, error power and the copies of mu, adapt and hold_residual after
+    // the symbol of the frame, read while the words stand between two symbols
+    task automatic check_hold_calls(input int frame);
+        load_at(frame, (HOLD_TIMESLOT + 3) * 8 + 4);
+        for (int h = 0; h < 4; h++)
+            u_ring.check_memory(SPACE_H1, 4 * HOLD_TIMESLOT + h, 3, hold_status[4 * frame + h][63:0], '1);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Six bits a symbol: fill pattern, packer status and residual hold
     // ------------------------------------------------------------------------
     // After symbol 23 + m the packer holds 6(m + 1) mod 8 bits and has a
     // pending byte unless m is a multiple of four.
+    localparam int PACKER_CALLS [3] = '{0, 37, 62};
+
+    task automatic check_packer(input int frame);
+        int          call;
+        int          timeslot;
+        int          highway;
+        int          m;
+        int          ticket;
+        logic [31:0] expected;
+        logic [31:0] mask;
+        call     = PACKER_CALLS[(frame - PACKER_FIRST_FRAME) % 3];
+        timeslot = call / 4;
+        highway  = call % 4;
+        m        = frame - 24;
+        expected = '0;
+        mask     = 32'hFF00_FF80;
+        expected[9:7]   = 3'((6 * (m + 1)) % 8);
+        expected[10]    = (m % 4 != 0);
+        expected[15:11] = 5'd23;
+        expected[31:24] = u_highway.config_idle();
+        if (m % 4 != 0) begin
+            expected[23:16] = u_highway.octet(frame + 1, timeslot, 2, highway);
+            mask[23:16]     = 8'hFF;
+        end
+        load_at(frame, (timeslot + 16) * 8 + 4);
+        u_ring.issue(OP_MEM_READ, memory_address(SPACE_M1, call, 3), '0, ST_OK, ticket);
+        u_ring.check_read_masked(REG_MEM_DATA_HI, expected, mask);
+    endtask
+
     task automatic run_bits6();
         int          frames;
         bit          ok;
         int          slot_max;
-        int          checks;
         logic [63:0] setting;
         start_case("bits6", 1'b0, frames, ok);
         if (!ok)
@@ -700,41 +849,22 @@
         setting = u_highway.config_word(2);
         if (setting[2:0] != 3'd5)
             fail($sformatf("case bits6 carries %0d bits a symbol", setting[2:0] + 1));
-        if (frames < 32)
-            fail($sformatf("case bits6 has %0d frames, the packer checks need 32", frames));
+        if (frames <= PACKER_LAST_FRAME + 1)
+            fail($sformatf("case bits6 has %0d frames, the checks need %0d", frames, PACKER_LAST_FRAME + 2));
 
-        checks = 0;
-        for (int f = 26; f < frames - 1 && checks < 6; f++) begin
-            int          call;
-            int          timeslot;
-            int          highway;
-            int          m;
-            int          ticket;
-            logic [31:0] expected;
-            logic [31:0] mask;
-            call     = (checks % 3 == 0) ? 0 : (checks % 3 == 1) ? 37 : 62;
-            timeslot = call / 4;
-            highway  = call % 4;
-            m        = f - 24;
-            expected = '0;
-            mask     = 32'hFF00_FF80;
-            expected[9:7]   = 3'((6 * (m + 1)) % 8);
-            expected[10]    = (m % 4 != 0);
-            expected[15:11] = 5'd23;
-            expected[31:24] = u_highway.config_idle();
-            if (m % 4 != 0) begin
-                expected[23:16] = u_highway.octet(f + 1, timeslot, 2, highway);
-                mask[23:16]     = 8'hFF;
-            end
-            load_at(f, (timeslot + 16) * 8 + 4);
-            u_ring.issue(OP_MEM_READ, memory_address(SPACE_M1, call, 3), '0, ST_OK, ticket);
-            u_ring.check_read_masked(REG_MEM_DATA_HI, expected, mask);
-            checks++;
+        // Packer state in frames 26 to 31, the hold status in every other
+        // frame from 2 on, and each hold write ahead of its frame
+        for (int f = 2; f < frames; f++) begin
+            if (f >= PACKER_FIRST_FRAME && f <= PACKER_LAST_FRAME)
+                check_packer(f);
+            else
+                check_hold_calls(f);
+            if (f + 1 < PACKER_FIRST_FRAME)
+                write_hold_calls(f + 1);
         end
         u_ring.flush();
 
-        u_highway.limit_frames(34);
-        stop_after(33);
+        u_highway.pause();
         read_slot_monitor(slot_max);
         check_clean_end('1);
     endtask
@@ -1196,8 +1326,9 @@
         u_ring.memory_write(SPACE_M1, 77, 3, {idle, 56'd0}, ST_OK);
         u_ring.check_memory(SPACE_M1, 77, 3, {idle, state[55:0]}, '1);
         u_ring.memory_read(SPACE_H1, 5, 3, state);
-        if (state[63:53] != '0)
-            fail($sformatf("H1 word 3 of call 5 is %h, bits 63:53 must be 0", state));
+        if (state[63:54] != '0 || state[53] != setting[10])
+            fail($sformatf("H1 word 3 of call 5 is %h, bits 63:54 must be 0 and bit 53 the hold_residual bit %b",
+                           state, setting[10]));
         u_ring.flush();
 
         // in traffic: a 1-to-1 enable write changes nothing, memory reads use the host cycle
@@ -1605,7 +1736,10 @@
                 precoder_calls = 1'b1;
                 run_case("limits", 1'b0);
             end
-            "bits6":           run_bits6();
+            "bits6": begin
+                hold_calls = 1'b1;
+                run_bits6();
+            end
             "rst_n":           run_rst_n();
             "rst_core":        run_rst_core();
             "rst_tdm":         run_rst_tdm();
diff -ruN a/tb/tdm_highway.sv b/tb/tdm_highway.sv
--- a/tb/tdm_highway.sv	2026-12-22 05:50:29.000000000 +0000
+++ b/tb/tdm_highway.sv	2026-12-22 07:15:21.606503836 +0000
@@ -31,6 +31,7 @@
     int          vector_frames;
     bit          vectors_loaded;
     string       case_name;
+    string       case_folder;
 
     // ------------------------------------------------------------------------
     // Clock and position
@@ -106,10 +107,18 @@
         int    count;
         int    fields;
         string folder;
+        string source;
+        string root;
 
-        ok        = 1'b0;
-        case_name = name;
-        folder    = {"tests/cases/", name, "/"};
+        // Vectors stand beside this file's folder, so that a copy of the
+        // project run from another root reads its own
+        source = `__FILE__;
+        root   = (source.len() > 17) ? source.substr(0, source.len() - 18) : "";
+
+        ok          = 1'b0;
+        case_name   = name;
+        folder      = {root, "tests/cases/", name, "/"};
+        case_folder = folder;
 
         file = $fopen({folder, "info.txt"}, "r");
         if (file == 0) begin
diff -ruN a/tests/cases/bits6/config.hex b/tests/cases/bits6/config.hex
--- a/tests/cases/bits6/config.hex	2026-12-22 05:50:29.000000000 +0000
+++ b/tests/cases/bits6/config.hex	2026-12-22 07:15:08.981906845 +0000
@@ -1,4 +1,4 @@
 0004000000000000
 2aaa444410100200
-00000ccde666017d
+00000ccde666057d
 7e00000000000000
diff -ruN a/tests/cases/bits6/frames.hex b/tests/cases/bits6/frames.hex
--- a/tests/cases/bits6/frames.hex	2026-12-22 05:50:29.000000000 +0000
+++ b/tests/cases/bits6/frames.hex	2026-12-22 07:15:08.982072923 +0000
@@ -3303,7 +3303,7 @@
 dd72caab
 89100e01
 713f46f1
-ab9af7ee
+8b9af7ee
 80809182
 4dd23650
 e69a71f7
@@ -3399,7 +3399,7 @@
 ceee6e97
 24311310
 e6796561
-5ce979e5
+3ce979e5
 8a123684
 d96a9744
 a2aecdb2
diff -ruN a/tests/cases/bits6/info.txt b/tests/cases/bits6/info.txt
--- a/tests/cases/bits6/info.txt	2026-12-22 05:50:29.000000000 +0000
+++ b/tests/cases/bits6/info.txt	2026-12-22 07:15:08.982367862 +0000
@@ -8,10 +8,21 @@
   level mask         0x2aaa4444101002000004000000000000 (30 levels)
   bits per symbol    6
   adapt, mu          1, 7 (LMS shift 15)
+  hold_residual      1 (residual taps 32 to 47 held)
   modulus            1 (2^14)
   c1, c2             -6554, 3277 (-0.4000, 0.2000)
   idle byte          0x7E
 
+Calls 32 to 35 (timeslot 8) take mu = 3 and their own hold_residual, which the host writes
+into M1 word 2 ahead of the first symbol (frame 0) and in traffic (frame f: the call's symbol
+of frame f is the first to see it):
+  call 32        hold 1 from frame 0
+  call 33        hold 1 from frame 0, hold 0 from frame 8, hold 1 from frame 14
+  call 34        hold 0 from frame 0, hold 1 from frame 6, hold 0 from frame 20, hold 1 from frame 24
+  call 35        hold 1 from frame 0
+writes.hex lists these writes, one a line: frame, call, M1 word and value. status.hex gives
+H1 word 3 of calls 32 to 35 after each frame, frame by frame (0 after the clear of frame 0).
+
 Channel of each call: the client follows a random trellis path with a random level of each
 branch's subset from frame 1 (symbol 0) on and precodes it with the receiver's coefficients
 and modulus. Random downstream codes pass an echo path of 32 taps (peak 0.010 to 0.020, decay
@@ -23,12 +34,12 @@
   data bytes a call           8 to 8
   precoder wraps              326
   received samples clipped    79
-  tentative decision errors   147 of 4480 (3.3e-02)
-  traceback decision errors   10 of 1536 (6.5e-03) (symbols 0 to 11)
-  metric wraps                1
+  tentative decision errors   166 of 4480 (3.7e-02)
+  traceback decision errors   13 of 1536 (8.5e-03) (symbols 0 to 11)
+  metric wraps                3
   taps at the 20-bit limit    0
   z saturated                 0
   prediction saturated        0
   error saturated             0
   v wrapped by the modulus    326
-  subset distance ties        6
+  subset distance ties        2
diff -ruN a/tests/cases/bits6/status.hex b/tests/cases/bits6/status.hex
--- a/tests/cases/bits6/status.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/bits6/status.hex	2026-12-22 07:15:08.982499049 +0000
@@ -0,0 +1,145 @@
+// Made by: python3 model/make_vectors.py --case bits6 (see info.txt)
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0033000000000000
+0033000000000000
+0013000000000000
+0033000000000000
+0033000000400040
+003300000079ffa8
+0013000000640050
+003300000000fffe
+0033000000c0ffa5
+0033000000e6ffac
+0013000000690014
+00330000000d001d
+003300000176ff93
+0033000003b500d7
+00130000006b000f
+0033000000110011
+00330000034a00ae
+0033000003d2ffcb
+001300000076ffe4
+00330000001c001b
+003300000343ffeb
+0033000003fdffc3
+003300000083ffe2
+003300000026ffe6
+00330000041a0079
+0033000005130089
+0033000003eeff13
+003300000026fffa
+003300000469ffb2
+0013000004fffffd
+00330000040effc9
+00330000005a003a
+003300000461ffe8
+0013000006bfff53
+003300000425ffce
+003300000077ffd4
+003300000450fffc
+0013000006a7000d
+0033000004a50060
+003300000079fff1
+00330000064400b6
+0013000006fbffac
+0033000004930006
+0033000000f30059
+003300000a0bff04
+001300000718003c
+00330000071800ce
+0033000001a2ff95
+003300000d5f00ef
+001300000732ffc5
+003300000705ffe8
+0033000001e4ffbc
+003300000eceff5c
+0033000007fa0079
+0033000006f8ffe1
+0033000002ddff80
+003300000f6c0076
+003300000a15ff41
+00330000076a005f
+003300000331004e
+0033000010fdff54
+003300000a8f0066
+003300000789ffc2
+00330000062eff21
+003300001130ffa9
+003300000b92008b
+0033000008320071
+003300000630ffd7
+0033000012db00b2
+003300000cb10092
+00330000085affbc
+00330000061f0016
+003300001554ff2b
+003300000df1ff66
+00330000086b0039
+00330000060c0013
+0033000016f3ff4d
+003300000f0bff6d
+0013000008ae0050
+0033000006070023
+003300001a1c00f0
+00330000109d00ac
+001300000919005f
+003300000644ffb6
+00330000214f0161
+0033000010f10062
+001300000a09ff7b
+0033000007ca00a3
+003300002106ffc2
+0033000010f2ffbe
+001300000a51ffab
+003300000945ff5e
+0033000021500073
+0033000011c7ff7a
+003300000c9f00c9
+003300000a5f008f
+0033000022d000b6
+00330000147400dc
+003300000c86ffd8
+003300000a3b0012
+0033000023590085
+0033000014350022
+003300000c58fff0
+003300000a2cffd8
+0033000026d4feff
+003300001444ffb2
+003300000cbd0062
+003300000afc007e
+0033000028dd00d0
+0033000014ffff7d
+003300000cbaffc9
+003300000ae1ffe0
+0033000028be005c
+003300001539ffa1
+003300000c8effec
+003300000b17ffb1
+003300002821ffee
+0033000016010087
+003300000cb1004a
+003300000bffff7b
+003300002a6e00db
+00330000189600db
+00330000104fff06
+003300000c100040
+003300002b4bff62
+003300001859ffcf
+0033000014160101
+003300000cd4ff83
+003300002d28ff34
+00330000184bffb7
+003300001594ff54
+003300000ca70015
+003300002faeff1a
+00330000191c008c
+00330000158c0047
+003300000c750000
+0033000034240124
+0033000018ba000d
+003300001557ffd2
+003300000cc8ffa4
diff -ruN a/tests/cases/bits6/writes.hex b/tests/cases/bits6/writes.hex
--- a/tests/cases/bits6/writes.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/bits6/writes.hex	2026-12-22 07:15:08.982614978 +0000
@@ -0,0 +1,10 @@
+// Made by: python3 model/make_vectors.py --case bits6 (see info.txt)
+0000 20 2 00000ccde666053d
+0000 21 2 00000ccde666053d
+0000 22 2 00000ccde666013d
+0000 23 2 00000ccde666053d
+0006 22 2 00000ccde666053d
+0008 21 2 00000ccde666013d
+000e 21 2 00000ccde666053d
+0014 22 2 00000ccde666013d
+0018 22 2 00000ccde666053d
