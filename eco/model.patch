--- a/model/rmsc_model.py
+++ b/model/rmsc_model.py
@@ -10,6 +10,13 @@
 COST_INVALID = 32767
 WORDS_PER_BAND = 1024
 
+# STATUS and IRQ_ENABLE bits
+TAG_ERROR = 1 << 0
+READ_ERROR = 1 << 1
+FRAME_DONE = 1 << 2
+FRAME_START = 1 << 3
+STATUS_BITS = TAG_ERROR | READ_ERROR | FRAME_DONE | FRAME_START
+
 # Piecewise-linear tables
 
 T = [math.floor(256 * math.log2(1 + q / 64) + 0.5) for q in range(65)]
@@ -193,6 +200,35 @@
     return out
 
 
+# Status and interrupt registers
+
+class StatusRegisters:
+    """STATUS (W1C) and IRQ_ENABLE in the hclk domain, one step per hclk cycle."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.status = 0
+        self.irq_enable = 0
+
+    def step(self, events=0, clear=0, irq_enable=None):
+        # An event in the cycle of a W1C write of its bit wins.
+        self.status = ((self.status & ~clear) | events) & STATUS_BITS
+        if irq_enable is not None:
+            self.irq_enable = irq_enable & STATUS_BITS
+
+    def read_status(self):
+        return self.status
+
+    def read_irq_enable(self):
+        return self.irq_enable
+
+    @property
+    def irq(self):
+        return int(self.status & self.irq_enable != 0)
+
+
 # Whole stream
 
 class Engine:
@@ -201,6 +237,7 @@
         self.error_bursts = set(error_bursts)
         self.tag_error = False
         self.read_error = False
+        self.frame_start = False
         self.frame_count = 0
         self.vectors = [None] * 256
         self.bay = []
@@ -216,12 +253,25 @@
             "bands": 0,
         }
 
+    def final_status(self):
+        # FRAME_DONE is left to the testbench, which sees every frame end.
+        status = 0
+        if self.tag_error:
+            status |= TAG_ERROR
+        if self.read_error:
+            status |= READ_ERROR
+        if self.frame_start:
+            status |= FRAME_START
+        return status
+
     def note_ratio(self):
         s = self.stats
         s["ratio_min"] = self.ratio if s["ratio_min"] is None else min(s["ratio_min"], self.ratio)
         s["ratio_max"] = self.ratio if s["ratio_max"] is None else max(s["ratio_max"], self.ratio)
 
     def run_frame(self, config, words, frame_index):
+        # The frame's first word is taken, and its configuration captured.
+        self.frame_start = True
         if config.ratio_load:
             self.ratio = min(1024, config.ratio_init)
 
@@ -372,8 +422,7 @@
     write_hex(folder / "bay_fallback.hex", engine.bay_fallback, 6)
     write_hex(folder / "vectors.hex",
               [END_MARK if v is None else v for v in engine.vectors], 8)
-    status = int(engine.tag_error) | int(engine.read_error) << 1
-    write_hex(folder / "final.hex", [engine.ratio, status, engine.frame_count], 8)
+    write_hex(folder / "final.hex", [engine.ratio, engine.final_status(), engine.frame_count], 8)
     return engine
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -194,6 +194,88 @@
     assert model.mem16(512) == (256 * 97 + 61 + 500) & 0xFFFF
 
 
+# Status and interrupt
+
+def flat_band_words():
+    words = []
+    for r in range(4):
+        for exposure in (0, 1):
+            for w in range(128):
+                tag = model.expected_tag(exposure, r, w, 0, 0)
+                words.append(1000 | 1000 << 12 | tag << 24)
+    return words
+
+
+def test_frame_start_set_by_each_frame():
+    engine = model.Engine()
+    assert engine.final_status() == 0
+    engine.run_frame(config(), flat_band_words(), 0)
+    assert engine.final_status() == model.FRAME_START
+    engine.run_frame(config(), flat_band_words(), 1)
+    assert engine.final_status() == model.FRAME_START
+    assert engine.frame_count == 2
+
+
+def test_frame_start_beside_tag_error():
+    words = flat_band_words()
+    words[5] ^= 1 << 24
+    engine = model.Engine()
+    engine.run_frame(config(), words, 0)
+    assert engine.final_status() == model.FRAME_START | model.TAG_ERROR
+
+
+def test_frame_start_is_cleared_by_writing_one():
+    registers = model.StatusRegisters()
+    registers.step(events=model.FRAME_START | model.FRAME_DONE)
+    registers.step(clear=model.FRAME_DONE)
+    assert registers.read_status() == model.FRAME_START
+    registers.step(clear=model.FRAME_START)
+    assert registers.read_status() == 0
+
+
+def test_frame_start_event_wins_over_clear():
+    registers = model.StatusRegisters()
+    registers.step(events=model.FRAME_START, clear=model.FRAME_START)
+    assert registers.read_status() == model.FRAME_START
+
+    # the bit stays set against a clear of the same cycle, and a later clear takes it
+    registers.step(events=model.FRAME_START, clear=model.STATUS_BITS)
+    assert registers.read_status() == model.FRAME_START
+    registers.step(clear=model.FRAME_START)
+    assert registers.read_status() == 0
+
+
+def test_frame_start_enables_irq():
+    registers = model.StatusRegisters()
+    registers.step(events=model.FRAME_START)
+    assert registers.irq == 0
+    registers.step(irq_enable=model.FRAME_DONE | model.READ_ERROR | model.TAG_ERROR)
+    assert registers.irq == 0
+    registers.step(irq_enable=model.FRAME_START)
+    assert registers.irq == 1
+    registers.step(clear=model.FRAME_START)
+    assert registers.irq == 0
+
+
+def test_status_bits_above_frame_start_read_zero():
+    registers = model.StatusRegisters()
+    registers.step(events=0xFFFFFFFF, irq_enable=0xFFFFFFFF)
+    assert registers.read_status() == 0xF
+    assert registers.read_irq_enable() == 0xF
+    registers.step(clear=0xFFFFFFF0)
+    assert registers.read_status() == 0xF
+
+
+def test_ahb_reset_clears_frame_start_and_its_enable():
+    registers = model.StatusRegisters()
+    registers.step(events=model.FRAME_START, irq_enable=model.FRAME_START)
+    assert registers.irq == 1
+    registers.reset()
+    assert registers.read_status() == 0
+    assert registers.read_irq_enable() == 0
+    assert registers.irq == 0
+
+
 if __name__ == "__main__":
     failures = 0
     for name, function in sorted(globals().items()):
