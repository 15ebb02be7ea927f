--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -182,6 +182,7 @@
             (REGISTER_ADDRESS["BAR_LEAD"], cfg["bar_lead"]),
             (REGISTER_ADDRESS["RESYNC_LIMIT"], cfg["resync_limit"]),
             (REGISTER_ADDRESS["IDLE_LIMIT"], cfg["idle_limit"]),
+            (REGISTER_ADDRESS["MIN_WIDTH"], cfg["min_width"]),
         ]
 
     def idle_class(self):
@@ -382,6 +383,9 @@
         "orientation across": sum(p.f == 0 for p in predictions),
         "phase folded": sum(p.ob % 128 > 64 for p in predictions),
         "class not ejected": sum(p.mask != 0 and not p.eject for p in predictions),
+        "narrower than min_width": sum(p.mask != 0 and not model.wide(p.wb) for p in predictions),
+        "wide at min_width": sum(p.mask != 0 and model.min_width and model.wide(p.wb)
+                                 for p in predictions),
         "late": sum(p.outcome == OUTCOME_LATE for p in predictions),
         "past the horizon": sum(p.outcome == OUTCOME_HORIZON for p in predictions),
         "booked": sum(p.outcome == OUTCOME_BOOKED for p in predictions),
@@ -413,7 +417,7 @@
         fall_lines=40, fall_tol=2, drift_x=0, w_drift=8, w_time=8, w_area=8,
         match_limit=1023, bar_ratio=0x200, grav_k=0, len_k=0x100, thick=0x40,
         valve_x0=0, valve_scale=0x100, eject_mask=0xFFFE, bar_lead=0,
-        resync_limit=48, idle_limit=0x10_0000,
+        resync_limit=48, idle_limit=0x10_0000, min_width=0,
     )
     config.update(changes)
     return config
@@ -460,7 +464,7 @@
     # until it is too old, and with a wider tolerance the claimed slots
     # behind it starve the next lines
     config = base_config(fall_tol=1, drift_x=32, w_drift=8, w_time=12, w_area=6,
-                         match_limit=80, bar_lead=8, eject_mask=0xFFFE, **CHUTE)
+                         match_limit=80, bar_lead=8, eject_mask=0xFFFE, min_width=0, **CHUTE)
     case = Case("workload", 101, 4, config, first_line=0x1_0000)
     rng = case.rng
     fall = config["fall_lines"]
@@ -498,6 +502,7 @@
         fall_lines=24, fall_tol=20, drift_x=-40, w_drift=13, w_time=7, w_area=22,
         match_limit=300, bar_ratio=0x400, grav_k=1500, len_k=0x180, thick=0x50,
         valve_x0=0x400, valve_scale=68, eject_mask=0xF7FE, bar_lead=0, resync_limit=32,
+        min_width=40,
     )
     case = Case("basic", 102, 16, config, first_line=0x2_3450)
     rng = case.rng
@@ -584,7 +589,7 @@
     # T = 1.5 dt lines and d_ref = T - 40: dt 20..46 late (d_ref -10..29),
     # dt 52..194 booked (38..251), dt 200..220 past the horizon (260..290)
     config = base_config(fall_lines=120, fall_tol=100, drift_x=16, w_time=2, match_limit=300,
-                         bar_ratio=0x180, bar_lead=40, resync_limit=32, **CHUTE)
+                         bar_ratio=0x180, bar_lead=40, resync_limit=32, min_width=30, **CHUTE)
     case = Case("late_horizon", 103, 8, config, first_line=0x4_0000)
     rng = case.rng
     line = lead_object(case, case.first_line)
@@ -600,8 +605,9 @@
     return case
 
 
-def burst(depth, seed):
-    config = base_config(fall_tol=4, w_time=4, match_limit=300, bar_lead=4, **CHUTE)
+def burst(depth, seed, min_width):
+    config = base_config(fall_tol=4, w_time=4, match_limit=300, bar_lead=4, min_width=min_width,
+                         **CHUTE)
     case = Case(f"burst_d{depth}", seed, 16, config, first_line=0x6_0000 + depth,
                 window_depth=depth)
     rng = case.rng
@@ -655,7 +661,7 @@
     # SKIPPED_LINES loosely (flags bit 0). The objects after the pause carry
     # classes that are not ejected, so valve.hex ends before the pause.
     config = base_config(drift_x=-16, match_limit=100, bar_lead=2, idle_limit=1024,
-                         eject_mask=0xDFFE, **CHUTE)
+                         eject_mask=0xDFFE, min_width=12, **CHUTE)
     first = TIME_MOD - 300
     case = Case("wrap", 111, 4, config, first_line=first, flags=FLAG_WRAP)
     rng = case.rng
@@ -683,7 +689,8 @@
 
 
 def gaps():
-    config = base_config(fall_tol=3, match_limit=100, bar_lead=12, eject_mask=0xFDFE, **CHUTE)
+    config = base_config(fall_tol=3, match_limit=100, bar_lead=12, eject_mask=0xFDFE, min_width=60,
+                         **CHUTE)
     case = Case("gaps", 112, 8, config, first_line=0x8_1000)
     rng = case.rng
     fall = config["fall_lines"]
@@ -704,8 +711,8 @@
     return case
 
 
-def plain(name, seed, first_line, count):
-    config = base_config(drift_x=24, match_limit=100, bar_lead=6, **CHUTE)
+def plain(name, seed, first_line, count, min_width):
+    config = base_config(drift_x=24, match_limit=100, bar_lead=6, min_width=min_width, **CHUTE)
     case = Case(name, seed, 8, config, first_line=first_line)
     rng = case.rng
     line = lead_object(case, first_line)
@@ -723,23 +730,25 @@
     # margin), so the leftovers of stall_pre are too old for every lower
     # of stall_post and its matches are the same when the two run back to
     # back.
-    before = plain("stall_pre", 113, 0xA_0000, 200)
+    before = plain("stall_pre", 113, 0xA_0000, 200, 32)
     last = max(item.line for item in before.lowers)
-    after = plain("stall_post", 114, last + 700, 200)
+    after = plain("stall_post", 114, last + 700, 200, 32)
     return [before, after]
 
 
 def reset_cases():
     # reset_post starts from an empty block
-    before = plain("reset_pre", 115, 0xC_0000, 200)
+    before = plain("reset_pre", 115, 0xC_0000, 200, 80)
     last = max(item.line for item in before.lowers)
-    after = plain("reset_post", 116, last + 100, 200)
+    after = plain("reset_post", 116, last + 100, 200, 80)
     return [before, after]
 
 
 def all_cases():
-    return [workload(), basic(), late_horizon(), burst(6, 106), burst(8, 108), burst(10, 110),
-            wrap(), gaps(), *stall_cases(), *reset_cases()]
+    # Minimum widths of 12 to 200 px leave a share of each case's pairs too
+    # narrow to eject, from 2% in wrap to most of burst_d10.
+    return [workload(), basic(), late_horizon(), burst(6, 106, 48), burst(8, 108, 100),
+            burst(10, 110, 200), wrap(), gaps(), *stall_cases(), *reset_cases()]
 
 
 def generate(root, verbose):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -174,6 +174,63 @@
         self.assertNotEqual(p.mask, 0)
 
 
+class MinimumWidth(unittest.TestCase):
+    # With orientation 0 and WIDTH at its reset value (len_k 1.0, thick 4 px)
+    # the projected width is the area plus 64, in sixteenths of a pixel.
+    def pair(self, model, wb, c=1):
+        a = wb - 64
+        return model.fit(descriptor(1000, 0x0800, a), descriptor(1040, 0x0800, a, c=c), 0)
+
+    def test_register(self):
+        model = SitgesTrp()
+        self.assertEqual((model.read(0x06C), model.min_width), (0, 0))
+        model.write(0x06C, 0xFFFF_FF34)
+        self.assertEqual((model.read(0x06C), model.min_width), (0x34, 0x34))
+        model.write(0x06C, 0x0000_0056, strobe=0b1110)
+        self.assertEqual(model.read(0x06C), 0x34)
+        model.write(0x06C, 0x0000_0056, strobe=0b0001)
+        self.assertEqual(model.read(0x06C), 0x56)
+        self.assertEqual((model.read(0x008) >> 12) & 0xF, 1)
+
+    def test_width_at_the_bar(self):
+        # 52 px is wb 832: equal ejects, one sixteenth less does not
+        model = configured(MIN_WIDTH=52)
+        for wb, outcome in ((832, OUTCOME_BOOKED), (831, OUTCOME_IDLE), (848, OUTCOME_BOOKED),
+                            (816, OUTCOME_IDLE)):
+            p = self.pair(model, wb)
+            self.assertEqual(p.wb, wb)
+            self.assertNotEqual(p.mask, 0)
+            self.assertEqual((p.eject, p.outcome), (outcome == OUTCOME_BOOKED, outcome), wb)
+
+    def test_min_width_zero(self):
+        model = configured(WIDTH=0x100, MIN_WIDTH=0)
+        p = model.fit(descriptor(1000, 0x0800, 0), descriptor(1040, 0x0800, 0), 0)
+        self.assertEqual((p.wb, p.mask, p.outcome), (0, 0x100, OUTCOME_BOOKED))
+
+    def test_min_width_255(self):
+        # 4080 is 255 px; 4096 and up carry bits above the 8-bit field
+        model = configured(MIN_WIDTH=255)
+        for wb, eject in ((4080, True), (4079, False), (4064, False), (4096, True), (4095, True)):
+            self.assertEqual(self.pair(model, wb).eject, eject, wb)
+        p = model.fit(descriptor(1000, 0x0800, 65535), descriptor(1040, 0x0800, 65535), 0)
+        self.assertEqual((p.wb, p.eject), (65535, True))
+
+    def test_class_rule_still_applies(self):
+        model = configured(MIN_WIDTH=10)
+        self.assertEqual(self.pair(model, 832, c=0).outcome, OUTCOME_IDLE)
+
+    def test_counters_of_narrow_pairs(self):
+        # a narrow pair keeps its track record, with outcome 0, and books nothing
+        model = configured(MIN_WIDTH=52)
+        uppers = [pack_descriptor(200, 0x0800, 768, c=1), pack_descriptor(210, 0x2800, 767, c=1)]
+        lowers = [pack_descriptor(240, 0x0800, 768, c=1), pack_descriptor(250, 0x2800, 767, c=1)]
+        model.run(uppers, lowers)
+        self.assertEqual([p.outcome for p in model.predictions], [OUTCOME_BOOKED, OUTCOME_IDLE])
+        self.assertEqual([(r >> 4) & 3 for r in model.track_records()], [1, 0])
+        self.assertEqual(model.counter_values(), [2, 2, 2, 0, 1, 0, 0, 0, 0, 0, 2])
+        self.assertEqual(model.calendar, {model.predictions[0].arr_line: model.predictions[0].mask})
+
+
 class Window(unittest.TestCase):
     def test_tie_goes_to_oldest(self):
         model = SitgesTrp()
@@ -305,6 +362,21 @@
             with self.assertRaises(AssertionError):
                 run_check(Window, "test_claim_lag")
 
+    def test_inverted_width_rule_is_caught(self):
+        with mock.patch.object(SitgesTrp, "wide", lambda model, wb: wb < 16 * model.min_width):
+            with self.assertRaises(AssertionError):
+                run_check(MinimumWidth, "test_width_at_the_bar")
+
+    def test_strict_width_compare_is_caught(self):
+        with mock.patch.object(SitgesTrp, "wide", lambda model, wb: wb > 16 * model.min_width):
+            with self.assertRaises(AssertionError):
+                run_check(MinimumWidth, "test_width_at_the_bar")
+
+    def test_integer_part_alone_is_caught(self):
+        with mock.patch.object(SitgesTrp, "wide", lambda model, wb: (wb >> 4) & 0xFF >= model.min_width):
+            with self.assertRaises(AssertionError):
+                run_check(MinimumWidth, "test_min_width_255")
+
     def test_truncating_shift_is_caught(self):
         original = SitgesTrp.fit
 
--- a/model/trp_model.py
+++ b/model/trp_model.py
@@ -13,6 +13,7 @@
 OUTCOME_HORIZON = 3
 
 ID_VALUE = 0x54525031
+METAL_REVISION = 1
 
 # address: (name, reset value, writable bits)
 CONFIG_REGISTERS = {
@@ -28,6 +29,7 @@
     0x034: ("BAR_LEAD", 0x0000_0000, 0x000F_FFFF),
     0x038: ("RESYNC_LIMIT", 0x0000_0010, 0x0000_0FFF),
     0x03C: ("IDLE_LIMIT", 0x0010_0000, 0xFFFF_FFFF),
+    0x06C: ("MIN_WIDTH", 0x0000_0000, 0x0000_00FF),
     0x080: ("TRACK_INDEX", 0x0000_0000, 0x0000_00FF),
 }
 REGISTER_ADDRESS = {name: address for address, (name, _, _) in CONFIG_REGISTERS.items()}
@@ -197,7 +199,7 @@
             return ID_VALUE
         if address == 0x008:
             bound = self.binding_line is not None
-            return self.window_depth | (CLAIM_LAG << 4) | (bound << 9)
+            return self.window_depth | (CLAIM_LAG << 4) | (bound << 9) | (METAL_REVISION << 12)
         if address in CONFIG_REGISTERS:
             return self.registers[address]
         index = (address - COUNTER_BASE) // 4
@@ -270,6 +272,13 @@
         return self.field("EJECT_MASK", 0, 16)
 
     @property
+    def min_width(self):
+        return self.field("MIN_WIDTH", 0, 8)
+
+    def wide(self, wb):
+        return wb >= 16 * self.min_width
+
+    @property
     def bar_lead(self):
         return self.field("BAR_LEAD", 0, 20)
 
@@ -379,7 +388,7 @@
             for valve in range(max(vfirst, 0), min(vlast, VALVES - 1) + 1):
                 mask |= 1 << valve
 
-        eject = bool(self.eject_mask >> lower.c & 1) and mask != 0
+        eject = bool(self.eject_mask >> lower.c & 1) and mask != 0 and self.wide(wb)
         ref = (lower.t + self.bar_lead) % TIME_MOD
         d_ref = signed(arr - ref, TIME_BITS)
         outcome = self.classify(d_ref) if eject else OUTCOME_IDLE
