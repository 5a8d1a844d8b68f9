diff -ruN a/model/dpd_model.py b/model/dpd_model.py
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -26,6 +26,7 @@
 INDEX_MEMORY_BASE = 0x8000
 RESIDUAL_MEMORY_BASE = 0x9000
 CAPTURE_MEMORY_SIZE = 0x1000
+SATURATION_ADDRESS = 0x0010
 
 DAC_ORDER = read_order()
 
@@ -100,10 +101,17 @@
 
 # correction lookup
 
-def lookup_code(sample, correction):
+def rounded_sum(sample, correction):
     total = signed(signed(sample, 16) + signed(correction, 16) + 2, 18)
-    shifted = total >> 2
-    return saturate(shifted, -8192, 8191) + MID_SCALE
+    return total >> 2
+
+
+def lookup_code(sample, correction):
+    return saturate(rounded_sum(sample, correction), -8192, 8191) + MID_SCALE
+
+
+def lookup_saturates(sample, correction):
+    return not -8192 <= rounded_sum(sample, correction) <= 8191
 
 
 def table_sram_word(table, address):
@@ -149,15 +157,40 @@
 MID_SCALE_CELLS = map_cells([MID_SCALE] * LANES)
 
 
+# saturation flags, bit p for phase p
+
+def saturation_clear_mask(data, strobe=0xF):
+    return data & 0xFF if strobe & 1 else 0
+
+
+class SaturationFlags:
+    def __init__(self):
+        self.value = 0
+
+    # a saturation at the edge at which a clear takes effect wins
+    def load(self, saturated, clear=0):
+        self.value = (self.value & ~clear | saturated) & 0xFF
+
+    def reset(self, core=False, control=False):
+        # aresetn alone does not reach the flags
+        if core:
+            self.value = 0
+
+    def read(self):
+        return self.value
+
+
 # lookup pipeline, one call per core cycle
 
 class Datapath:
     def __init__(self, tables=None):
         self.tables = tables if tables is not None else blank_tables()
+        self.flags = SaturationFlags()
         self.reset()
 
     def reset(self):
         zeros = [0] * LANES
+        self.flags.reset(core=True)
         self.pattern = PatternFormer()
         self.input_stage = (zeros, True)
         self.index_stage = (zeros, [transition_index(MID_CODE, MID_CODE)] * LANES, True)
@@ -167,17 +200,23 @@
         self.mapper_stage = MID_SCALE_CELLS
         self.output_stage = MID_SCALE_CELLS
 
-    def step(self, data, valid=True, mute=False):
+    # clear holds the SATURATION bits whose clear takes effect at this edge
+    def step(self, data, valid=True, mute=False, clear=0):
         dac_cell = self.output_stage
 
         self.output_stage = self.mapper_stage
         self.mapper_stage = map_cells(self.code_stage)
 
         samples, corrections, muted = self.correction_stage
+        saturated = 0
         if muted:
             self.code_stage = [MID_SCALE] * LANES
         else:
             self.code_stage = [lookup_code(s, c) for s, c in zip(samples, corrections)]
+            for lane in range(LANES):
+                if lookup_saturates(samples[lane], corrections[lane]):
+                    saturated |= 1 << lane
+        self.flags.load(saturated, clear)
 
         samples, indices, words, muted = self.read_stage
         corrections = [select_entry(word, index) for word, index in zip(words, indices)]
@@ -215,6 +254,21 @@
     return result
 
 
+def expected_saturation(words, tables, previous=MID_CODE):
+    pattern = PatternFormer(previous)
+    result = []
+    for word in words:
+        samples = taken_samples(word)
+        indices = pattern.form(samples, word.mute)
+        saturated = 0
+        if not word.mute:
+            for lane in range(LANES):
+                if lookup_saturates(samples[lane], tables[lane][indices[lane]]):
+                    saturated |= 1 << lane
+        result.append(saturated)
+    return result
+
+
 # capture
 
 def capture(words, observations, delay, armed_at=0, previous=MID_CODE):
diff -ruN a/model/test_dpd_model.py b/model/test_dpd_model.py
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -400,6 +400,141 @@
         self.assertEqual(model.read_table_word(tables, address), 0xAABB7744)
 
 
+class SaturationTest(unittest.TestCase):
+    def saturating_tables(self):
+        # entry {16, 16} of table 2 saturates a word of zero samples on its own
+        tables = model.blank_tables()
+        tables[2][model.transition_index(16, 16)] = 0x7FFE
+        return tables
+
+    def flags_after(self, datapath, words, clears=None):
+        clears = clears or {}
+        values = []
+        for cycle, word in enumerate(words):
+            datapath.step(word.data, word.valid, word.mute, clear=clears.get(cycle, 0))
+            values.append(datapath.flags.read())
+        return values
+
+    def test_limits_of_the_rounded_sum(self):
+        cases = [
+            (0x7FFD, 0x0000, False), (0x7FFE, 0x0000, True), (0x7FFF, 0xFFFE, False), (0x7FFF, 0xFFFF, True),
+            (0x8001, 0xFFFD, False), (0x8000, 0xFFFD, True), (0x8000, 0xFFFE, False), (0x8000, 0x0000, False),
+            (0x0000, 0x7FFD, False), (0x0000, 0x7FFE, True), (0x0000, 0x8000, False),
+            (0x7FFF, 0x7FFF, True), (0x8000, 0x8000, True),
+        ]
+        for sample, correction, saturates in cases:
+            with self.subTest(sample=sample, correction=correction):
+                self.assertEqual(model.lookup_saturates(sample, correction), saturates)
+
+    def test_code_alone_does_not_show_saturation(self):
+        self.assertEqual(model.lookup_code(0x7FFD, 0), model.lookup_code(0x7FFE, 0))
+        self.assertEqual(model.lookup_code(0x8001, 0xFFFD), model.lookup_code(0x8000, 0xFFFD))
+
+    def test_flag_loads_with_the_stage_5_code(self):
+        datapath = model.Datapath()
+        samples = [0x0800] * model.LANES
+        samples[3] = 0x7FFF
+        words = [InputWord(samples, True, False)] + steady_words(6, [0x0800] * model.LANES)
+        self.assertEqual(self.flags_after(datapath, words), [0, 0, 0, 0, 0x08, 0x08, 0x08])
+
+    def test_each_lane_and_sign(self):
+        for lane in range(model.LANES):
+            for value in (0x7FFF, 0x8000):
+                samples = [0x0800] * model.LANES
+                samples[lane] = value
+                tables = model.blank_tables()
+                for previous in (16, 17):
+                    tables[lane][model.transition_index(previous, 0)] = 0xFFFD
+                datapath = model.Datapath(tables)
+                words = [InputWord(samples, True, False)] + steady_words(5, [0x0800] * model.LANES)
+                with self.subTest(lane=lane, sample=value):
+                    self.assertEqual(self.flags_after(datapath, words)[-1], 1 << lane)
+
+    def test_flags_are_sticky(self):
+        datapath = model.Datapath()
+        words = [InputWord([0x7FFF] + [0x0800] * 7, True, False)] + steady_words(40, [0x0800] * model.LANES)
+        self.assertEqual(self.flags_after(datapath, words)[4:], [0x01] * 37)
+
+    def test_muted_word_sets_no_flag(self):
+        datapath = model.Datapath(self.saturating_tables())
+        words = [InputWord([0x7FFF] * 8, True, True), InputWord([0x8000] * 8, False, True)]
+        words += [InputWord([0x7FFF] * 8, True, True)] * 6
+        self.assertEqual(self.flags_after(datapath, words), [0] * 8)
+
+    def test_invalid_word_saturates_by_correction_alone(self):
+        tables = self.saturating_tables()
+        words = [InputWord([0x7FFF] * 8, False, False)] * 6
+        self.assertEqual(self.flags_after(model.Datapath(tables), words)[-1], 0x04)
+        tables[2][model.transition_index(16, 16)] = 0x7FFD
+        self.assertEqual(self.flags_after(model.Datapath(tables), words)[-1], 0)
+
+    def test_clear_mask_follows_strobe_zero(self):
+        self.assertEqual(model.saturation_clear_mask(0xFFFFFF04), 0x04)
+        self.assertEqual(model.saturation_clear_mask(0x000000FF, strobe=0xE), 0)
+        self.assertEqual(model.saturation_clear_mask(0x00000101, strobe=0x1), 0x01)
+
+    def test_clear_leaves_other_bits(self):
+        datapath = model.Datapath()
+        words = [InputWord([0x7FFF] * 8, True, False)] + steady_words(6, [0x0800] * model.LANES)
+        values = self.flags_after(datapath, words, clears={5: 0x10})
+        self.assertEqual(values[4:], [0xFF, 0xEF, 0xEF])
+
+    def test_saturation_at_the_clear_edge_wins(self):
+        samples = [0x0800] * model.LANES
+        samples[3] = 0x7FFF
+        words = [InputWord(samples, True, False)] * 8
+        datapath = model.Datapath()
+        self.assertEqual(self.flags_after(datapath, words, clears={6: 0x08})[6], 0x08)
+
+        words = [InputWord(samples, True, False)] + steady_words(7, [0x0800] * model.LANES)
+        datapath = model.Datapath()
+        self.assertEqual(self.flags_after(datapath, words, clears={6: 0x08})[6], 0)
+
+    def test_clear_of_one_lane_and_saturation_of_another(self):
+        first = [0x0800] * model.LANES
+        first[3] = 0x7FFF
+        second = [0x0800] * model.LANES
+        second[6] = 0x7FFF
+        words = [InputWord(first, True, False), InputWord(second, True, False)] + steady_words(5, [0x0800] * 8)
+        values = self.flags_after(model.Datapath(), words, clears={5: 0x08})
+        self.assertEqual(values[4:], [0x08, 0x40, 0x40])
+
+    def test_core_reset_clears_and_control_reset_keeps(self):
+        datapath = model.Datapath()
+        words = [InputWord([0x8000, 0x7FFF] + [0x0800] * 6, True, False)] + steady_words(5, [0x0800] * 8)
+        self.flags_after(datapath, words)
+        self.assertEqual(datapath.flags.read(), 0x02)
+        datapath.flags.reset(control=True)
+        self.assertEqual(datapath.flags.read(), 0x02)
+        datapath.reset()
+        self.assertEqual(datapath.flags.read(), 0)
+
+    def test_no_flag_until_first_word_after_reset_reaches_stage_5(self):
+        datapath = model.Datapath()
+        datapath.reset()
+        values = self.flags_after(datapath, [InputWord([0x7FFF] * 8, True, False)] * 6)
+        self.assertEqual(values, [0, 0, 0, 0, 0xFF, 0xFF])
+
+    def test_cycle_model_matches_word_model(self):
+        tables = model.blank_tables()
+        for lane in range(model.LANES):
+            for entry in range(model.ENTRIES):
+                tables[lane][entry] = (entry * 613 + lane * 4001) & 0xFFFF
+        words = []
+        for cycle in range(60):
+            samples = [(cycle * 40961 + lane * 7919) & 0xFFFF for lane in range(model.LANES)]
+            words.append(InputWord(samples, cycle % 7 != 3, cycle % 11 == 5))
+        expected = model.expected_saturation(words, tables)
+        self.assertGreater(len(set(expected)), 8)
+
+        # clearing every bit at every edge leaves exactly the word in stage 5
+        everything = {cycle: 0xFF for cycle in range(len(words) + 4)}
+        values = self.flags_after(model.Datapath(tables), words + steady_words(4, [0] * 8), everything)
+        for cycle, saturated in enumerate(expected):
+            with self.subTest(cycle=cycle):
+                self.assertEqual(values[cycle + 4], saturated)
+
+
 class CaseFileTest(unittest.TestCase):
     def test_case_files_match_the_model(self):
         generated = {
