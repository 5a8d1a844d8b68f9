diff -ruN a/model/dpd_model.py b/model/dpd_model.py
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -27,13 +27,26 @@
 RESIDUAL_MEMORY_BASE = 0x9000
 CAPTURE_MEMORY_SIZE = 0x1000
 SATURATION_ADDRESS = 0x0010
+ID_ADDRESS = 0x0000
+STATUS_ADDRESS = 0x000C
+ID_VALUE = 0x50440210
+
+STATUS_ARMED = 1 << 0
+STATUS_CAPTURING = 1 << 1
+STATUS_CORRELATING = 1 << 2
+STATUS_ERROR = 1 << 3
+STATUS_DONE = 1 << 4
+STATUS_CLIPPED = 1 << 5
+
+# CLIPPED loads at this clk edge after the input register takes the word
+CLIPPED_LOAD_EDGE = 5
 
 DAC_ORDER = read_order()
 
 InputWord = namedtuple("InputWord", "data valid mute")
 ObservationWord = namedtuple("ObservationWord", "data valid")
 CaptureResult = namedtuple(
-    "CaptureResult", "status start last error_word index_words residual_words"
+    "CaptureResult", "status start last error_word index_words residual_words clipped", defaults=(None,)
 )
 
 
@@ -271,11 +284,12 @@
 
 # capture
 
-def capture(words, observations, delay, armed_at=0, previous=MID_CODE):
+def capture(words, observations, delay, armed_at=0, previous=MID_CODE, tables=None):
     blocks, offset = divmod(delay & 0xFFF, LANES)
     pattern = PatternFormer(previous)
     indices = [pattern.form(taken_samples(word), word.mute) for word in words]
     available = min(len(words), len(observations))
+    saturated = expected_saturation(words, tables, previous) if tables is not None else None
 
     start = None
     for number in range(armed_at, available):
@@ -285,17 +299,25 @@
     if start is None:
         return CaptureResult("armed", None, None, None, [], [])
 
-    index_last = start + SNAPSHOT_WORDS - 1
-    residual_first = start + blocks
-    last = residual_first + SNAPSHOT_WORDS - 1 + (1 if offset else 0)
-
-    for number in range(start, min(last + 1, available)):
-        index_error = number <= index_last and not words[number].valid
-        residual_error = number >= residual_first and not observations[number].valid
+    # CLIPPED counts the index words before the word whose check fails
+    def clipped(counted):
+        if saturated is None:
+            return None
+        return any(saturated[start + word] for word in range(min(counted, SNAPSHOT_WORDS)))
+
+    # the check of word w covers the observation words of residual word w - blocks
+    last = start + blocks + SNAPSHOT_WORDS - 1 + (1 if offset else 0)
+    for number in range(start, last + 1):
+        word = number - start
+        observed = []
+        if blocks <= word < blocks + SNAPSHOT_WORDS:
+            observed = [number, number + 1] if offset else [number]
+        if max([number] + observed) >= available:
+            return CaptureResult("capturing", start, last, None, [], [])
+        index_error = word < SNAPSHOT_WORDS and not words[number].valid
+        residual_error = not all(observations[source].valid for source in observed)
         if index_error or residual_error or words[number].mute:
-            return CaptureResult("error", start, last, number, [], [])
-    if last >= available:
-        return CaptureResult("capturing", start, last, None, [], [])
+            return CaptureResult("error", start, last, number, [], [], clipped(word))
 
     index_words = indices[start:start + SNAPSHOT_WORDS]
     residual_words = []
@@ -306,7 +328,39 @@
             source = observations[start + sample // LANES]
             residuals.append(source.data[sample % LANES] & 0xFFFF)
         residual_words.append(residuals)
-    return CaptureResult("done", start, last, None, index_words, residual_words)
+    return CaptureResult("done", start, last, None, index_words, residual_words, clipped(SNAPSHOT_WORDS))
+
+
+# clipping flag, bit 5 of STATUS
+
+class ClippingFlag:
+    def __init__(self):
+        self.value = False
+
+    # an accepted arm clears the flag and wins over a set at the same edge; a refused arm is no arm here
+    def load(self, counted=False, accepted_arm=False):
+        if accepted_arm:
+            self.value = False
+        elif counted:
+            self.value = True
+
+    def reset(self, core=False, control=False):
+        # aresetn alone does not reach the flag
+        if core:
+            self.value = False
+
+    def read(self):
+        return self.value
+
+
+def first_clipped_read(taken_at_aclk_edge):
+    # clk cycles from the word to the rvalid edge of the first read that returns its CLIPPED
+    return CLIPPED_LOAD_EDGE + 1 if taken_at_aclk_edge else CLIPPED_LOAD_EDGE + 2
+
+
+def status_word(armed=False, capturing=False, correlating=False, error=False, done=False, clipped=False):
+    flags = (armed, capturing, correlating, error, done, clipped)
+    return sum(1 << bit for bit, flag in enumerate(flags) if flag)
 
 
 def pack_index_word(indices):
diff -ruN a/model/test_dpd_model.py b/model/test_dpd_model.py
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -535,6 +535,112 @@
                 self.assertEqual(values[cycle + 4], saturated)
 
 
+class ClippedTest(unittest.TestCase):
+    def clipping_tables(self):
+        # entry {16, 16} of table 2 saturates a word of zero samples on its own
+        tables = model.blank_tables()
+        tables[2][model.transition_index(16, 16)] = 0x7FFE
+        return tables
+
+    def with_word(self, words, number, samples=None, valid=True, mute=False):
+        samples = samples or [0x0800] * model.LANES
+        words[number] = InputWord(list(samples), valid, mute)
+
+    def clipping_samples(self, lane=3, value=0x7FFF):
+        samples = [0x0800] * model.LANES
+        samples[lane] = value
+        return samples
+
+    def test_identification_and_status_bit(self):
+        self.assertEqual(model.ID_VALUE, 0x50440210)
+        self.assertEqual(model.status_word(done=True, clipped=True), 0x30)
+        self.assertEqual(model.status_word(error=True, clipped=True), model.STATUS_ERROR | model.STATUS_CLIPPED)
+        self.assertEqual(model.status_word(armed=True), model.STATUS_ARMED)
+
+    def test_first_and_last_index_words_count(self):
+        for number in (0, 255):
+            words = steady_words(300)
+            self.with_word(words, number, self.clipping_samples())
+            result = model.capture(words, numbered_observations(300), 0, tables=self.clipping_tables())
+            with self.subTest(number=number):
+                self.assertEqual(result.status, "done")
+                self.assertTrue(result.clipped)
+
+    def test_words_outside_the_index_window_do_not_count(self):
+        tables = self.clipping_tables()
+        words = [InputWord([0x7FFF] * 8, True, True), InputWord([0] * 8, False, False)] + steady_words(300)
+        result = model.capture(words, numbered_observations(302), 0, tables=tables)
+        self.assertEqual(model.expected_saturation(words, tables)[:2], [0, 0x04])
+        self.assertEqual(result.start, 2)
+        self.assertFalse(result.clipped)
+
+        words = steady_words(300)
+        self.with_word(words, 256, self.clipping_samples(1))
+        self.with_word(words, 257, self.clipping_samples(6, 0x8000))
+        result = model.capture(words, numbered_observations(300), 16, tables=tables)
+        self.assertEqual(result.status, "done")
+        self.assertFalse(result.clipped)
+
+    def test_error_word_does_not_count(self):
+        # (delay, failing input word or None, failing observation word or None, error word)
+        cases = ((8, None, 100, 100), (3, None, 101, 100), (3, None, 1, 0), (0, 50, None, 50))
+        tables = self.clipping_tables()
+        for delay, input_word, observation_word, error_word in cases:
+            for saturating, clipped in ((error_word, False), (error_word - 1, True)):
+                if saturating < 0:
+                    continue
+                words = steady_words(300)
+                observations = numbered_observations(300)
+                self.with_word(words, saturating, self.clipping_samples(5))
+                if input_word is not None:
+                    self.with_word(words, input_word, [0] * model.LANES, valid=False)
+                if observation_word is not None:
+                    observations[observation_word] = ObservationWord(observations[observation_word].data, False)
+                result = model.capture(words, observations, delay, tables=tables)
+                with self.subTest(delay=delay, error_word=error_word, saturating=saturating):
+                    self.assertEqual(result.status, "error")
+                    self.assertEqual(result.error_word, error_word)
+                    self.assertEqual(result.clipped, clipped)
+
+    def test_muted_word_never_counts(self):
+        words = steady_words(300)
+        self.with_word(words, 200, [0x7FFF] * model.LANES, mute=True)
+        result = model.capture(words, numbered_observations(300), 0, tables=self.clipping_tables())
+        self.assertEqual((result.status, result.error_word, result.clipped), ("error", 200, False))
+        self.with_word(words, 199, self.clipping_samples())
+        result = model.capture(words, numbered_observations(300), 0, tables=self.clipping_tables())
+        self.assertTrue(result.clipped)
+
+    def test_error_after_the_index_window_counts_every_word(self):
+        words = steady_words(300)
+        self.with_word(words, 255, self.clipping_samples())
+        self.with_word(words, 257, mute=True)
+        result = model.capture(words, numbered_observations(300), 16, tables=self.clipping_tables())
+        self.assertEqual((result.status, result.error_word, result.clipped), ("error", 257, True))
+
+    def test_accepted_arm_clears_and_wins_over_a_set(self):
+        flag = model.ClippingFlag()
+        flag.load(counted=True)
+        self.assertTrue(flag.read())
+        flag.load(counted=True, accepted_arm=True)
+        self.assertFalse(flag.read())
+        flag.load(counted=True)
+        flag.load()
+        self.assertTrue(flag.read())
+
+    def test_core_reset_clears_and_control_reset_keeps(self):
+        flag = model.ClippingFlag()
+        flag.load(counted=True)
+        flag.reset(control=True)
+        self.assertTrue(flag.read())
+        flag.reset(core=True)
+        self.assertFalse(flag.read())
+
+    def test_first_read_follows_the_aclk_phase(self):
+        self.assertEqual(model.first_clipped_read(True), 6)
+        self.assertEqual(model.first_clipped_read(False), 7)
+
+
 class CaseFileTest(unittest.TestCase):
     def test_case_files_match_the_model(self):
         generated = {
