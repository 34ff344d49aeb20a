diff --git a/model/fcs_model.py b/model/fcs_model.py
index 6133cce..3d644f6 100644
--- a/model/fcs_model.py
+++ b/model/fcs_model.py
@@ -51,6 +51,7 @@ def sat12(value):
 CTRL = 0x04
 STRIPE_WIDTH = 0x20
 FRAME_HEIGHT = 0x24
+ALPHA_OVERRIDE = 0x28
 CHROMA_GAIN = 0x30
 SELECT_RATIO = 0x34
 DISPARITY_FLOOR = 0x38
@@ -61,6 +62,9 @@ CURVE = 0x80
 MAX_DIRECTIONS = 8
 KNOTS = 16
 
+IDENTITY = 0x0FC5
+REVISION = 0x11
+
 MODE_AUTO = 0
 MODE_MEDIAN = 1
 MODE_LOWPASS = 2
@@ -91,6 +95,8 @@ class Settings:
     variance_floor: int
     dir_gain: tuple
     curve: tuple
+    override_enable: int
+    override_alpha: int
 
 
 def reset_settings(num_directions):
@@ -107,9 +113,15 @@ def reset_settings(num_directions):
         variance_floor=64,
         dir_gain=tuple(64 if d < num_directions else 0 for d in range(MAX_DIRECTIONS)),
         curve=tuple(Knot(1024 * n, min(32, 3 * n), 10) for n in range(KNOTS)),
+        override_enable=0,
+        override_alpha=0,
     )
 
 
+def id_word(num_directions):
+    return (IDENTITY << 16) | (REVISION << 8) | num_directions
+
+
 def curve_word(knot):
     return (knot.shift << 24) | (knot.alpha << 16) | knot.position
 
@@ -128,6 +140,10 @@ def write_setting(settings, num_directions, offset, data):
         return replace(settings, stripe_width=max(8, min(1024, width)))
     if offset == FRAME_HEIGHT:
         return replace(settings, frame_height=max(5, data & 0x1FFF))
+    if offset == ALPHA_OVERRIDE:
+        return replace(settings,
+                       override_enable=(data >> 8) & 1,
+                       override_alpha=min(32, data & 0x3F))
     if offset == CHROMA_GAIN:
         return replace(settings, chroma_gain=data & 0xFF)
     if offset == SELECT_RATIO:
@@ -326,6 +342,14 @@ def median_chosen(mode, gmin, gmax, select_ratio):
 
 # BLEND
 
+def blend_alpha(settings, curve_alpha):
+    if settings.bypass:
+        return 0
+    if settings.override_enable:
+        return settings.override_alpha
+    return curve_alpha
+
+
 def blend(alpha, new, orig):
     return sat12((alpha * new + (32 - alpha) * orig + 16) >> 5)
 
@@ -375,7 +399,7 @@ def evaluate_pixel(window, row, column, settings, num_directions):
     total = confidence_sum(chroma, [unit.score for unit in detectors], settings)
     level = confidence_level(total)
     point = curve_alpha(level, settings.curve)
-    alpha = 0 if settings.bypass else point.alpha
+    alpha = blend_alpha(settings, point.alpha)
 
     best, gmin, gmax = choose_direction([unit.grad for unit in detectors])
     taps = detectors[best].taps
@@ -658,6 +682,7 @@ def print_trace(frame, row, column, num_directions, out=sys.stdout):
          f"{'early sof' if frame.early else 'complete'}"
          f"{', padded line after ' + str(len(frame.partial)) + ' pixels' if frame.padded else ''}")
     line(f"settings: bypass {settings.bypass} cfa_phase {settings.cfa_phase} mode {settings.mode} "
+         f"override enable {settings.override_enable} alpha {settings.override_alpha} "
          f"chroma_gain {settings.chroma_gain} select_ratio {settings.select_ratio} "
          f"disparity_floor {settings.disparity_floor} variance_floor {settings.variance_floor}")
     line(f"dir_gain {list(settings.dir_gain[:num_directions])}")
diff --git a/model/test_model.py b/model/test_model.py
index 4299a43..66ba97b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,6 @@
+import random
 import unittest
+from dataclasses import replace
 
 from model import fcs_model as model
 
@@ -209,5 +211,110 @@ class FrameRules(unittest.TestCase):
         self.assertEqual([frame.width for frame in result.frames], [8, 10])
 
 
+
+def random_frame(width, lines, seed):
+    rng = random.Random(seed)
+    stream = []
+    for row in range(lines):
+        for column in range(width):
+            stream.append(model.InputPixel(int(row == 0 and column == 0), int(column == width - 1), 0,
+                                           rng.randrange(4096), rng.randrange(4096),
+                                           rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)))
+    return stream
+
+
+class AlphaOverride(unittest.TestCase):
+    def write(self, data, settings=None):
+        settings = settings or model.reset_settings(4)
+        return model.write_setting(settings, 4, model.ALPHA_OVERRIDE, data)
+
+    def test_reset_is_off(self):
+        settings = model.reset_settings(4)
+        self.assertEqual((settings.override_enable, settings.override_alpha), (0, 0))
+
+    def test_identity_revision(self):
+        self.assertEqual(model.id_word(2), 0x0FC5_1102)
+        self.assertEqual(model.id_word(8), 0x0FC5_1108)
+
+    def test_write_rules(self):
+        # ALPHA in [5:0], 33 to 63 stored as 32, ENABLE in [8], other bits ignored
+        cases = {
+            0x0000_0120: (1, 32),
+            0x0000_0121: (1, 32),
+            0x0000_013F: (1, 32),
+            0x0000_001F: (0, 31),
+            0x0000_0021: (0, 32),
+            0x0000_0100: (1, 0),
+            0xFFFF_FEC0: (0, 0),
+            0xFFFF_FFFF: (1, 32),
+            0xA5A5_A5A5: (1, 32),
+            0x5A5A_5A5A: (0, 26),
+            0x0000_0240: (0, 0),
+        }
+        for data, expected in cases.items():
+            settings = self.write(data)
+            self.assertEqual((settings.override_enable, settings.override_alpha), expected, hex(data))
+
+    def test_other_settings_untouched(self):
+        settings = model.write_setting(model.reset_settings(4), 4, model.CTRL, 0x13)
+        written = self.write(0xFFFF_FFFF, settings)
+        self.assertEqual(written, replace(settings, override_enable=1, override_alpha=32))
+        self.assertEqual(model.write_setting(written, 4, model.CTRL, 0x1).override_alpha, 32)
+
+    def test_alpha_order(self):
+        base = model.reset_settings(4)
+        for bypass, word, expected in ((1, 0x120, 0), (1, 0x011, 0), (1, 0x000, 0),
+                                       (0, 0x100, 0), (0, 0x120, 32), (0, 0x107, 7),
+                                       (0, 0x011, 21), (0, 0x000, 21)):
+            settings = self.write(word, replace(base, bypass=bypass))
+            self.assertEqual(model.blend_alpha(settings, 21), expected, (bypass, hex(word)))
+
+    def test_ends_give_orig_and_replacement(self):
+        stream = random_frame(8, 5, 11)
+        for mode in (model.MODE_AUTO, model.MODE_MEDIAN, model.MODE_LOWPASS):
+            frames, _ = model.split_frames(stream, settings_writes(8, 5, control=1 | (mode << 4)), 4)
+            frame = frames[0]
+            for alpha, pick in ((0, "orig"), (32, "new")):
+                settings = self.write(0x100 | alpha, frame.settings)
+                for row, column in ((0, 0), (2, 3), (4, 7)):
+                    window = model.operand_window(frame, row, column)
+                    result = model.evaluate_pixel(window, row, column, settings, 4)
+                    centre = window[2][2]
+                    cb, cr = (centre.cb, centre.cr) if pick == "orig" else (result.new_cb, result.new_cr)
+                    self.assertEqual((result.alpha, result.out_y, result.out_cb, result.out_cr),
+                                     (alpha, centre.y, cb, cr), (mode, alpha, row, column))
+
+    def spread(self):
+        # Knots 4,096 levels apart with alphas 0 to 30 spread the curve's alpha
+        return [(0, model.CURVE + 4 * n, (12 << 24) | (2 * n << 16) | 4096 * n) for n in range(model.KNOTS)]
+
+    def test_override_per_frame(self):
+        stream = random_frame(8, 5, 12) + random_frame(8, 5, 13) + random_frame(8, 5, 14) + random_frame(8, 5, 15)
+        curve = model.run(stream, settings_writes(8, 5) + self.spread())
+        writes = settings_writes(8, 5) + self.spread() + [
+            (0, model.ALPHA_OVERRIDE, 0x009),
+            (1, model.ALPHA_OVERRIDE, 0x109),
+            (2, model.CTRL, 0x3), (2, model.ALPHA_OVERRIDE, 0x120),
+            (3, model.CTRL, 0x1),
+        ]
+        result = model.run(stream, writes)
+        self.assertGreater(len(set(curve.alphas[:40])), 2)
+        self.assertEqual(result.alphas[:40], curve.alphas[:40])
+        self.assertEqual(result.alphas[40:80], [9] * 40)
+        self.assertEqual(result.alphas[80:120], [0] * 40)
+        self.assertEqual(result.alphas[120:], [32] * 40)
+
+    def test_off_is_release_1_1(self):
+        # ENABLE clear leaves every output as without the register, whatever ALPHA holds
+        stream = random_frame(8, 5, 16) + random_frame(8, 5, 17)
+        plain = model.run(stream, settings_writes(8, 5) + self.spread())
+        self.assertGreater(len(set(plain.alphas)), 2)
+        for word in (0x000, 0x011, 0x020, 0xFFFF_FEFF):
+            writes = settings_writes(8, 5) + self.spread() + [(0, model.ALPHA_OVERRIDE, word),
+                                                               (1, model.ALPHA_OVERRIDE, 0x0FF)]
+            written = model.run(stream, writes)
+            self.assertEqual(written.outputs, plain.outputs, hex(word))
+            self.assertEqual(written.alphas, plain.alphas, hex(word))
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/tests/cases/gen.py b/tests/cases/gen.py
index fe4b045..8678d99 100644
--- a/tests/cases/gen.py
+++ b/tests/cases/gen.py
@@ -205,6 +205,10 @@ def ctrl(enable=1, bypass=0, cfa_phase=0, mode=0):
     return enable | (bypass << 1) | (cfa_phase << 2) | (mode << 4)
 
 
+def override(enable, alpha):
+    return (enable << 8) | alpha
+
+
 def knot(position, alpha, shift):
     return (shift << 24) | (alpha << 16) | position
 
@@ -738,6 +742,62 @@ def gains(case):
             index += 1
 
 
+# ALPHA OVERRIDE
+# Each frame changes the override against the frame before, so a stage that
+# takes it from the wrong frame or without a commit changes the output. The
+# words include 33, 63 with bits set outside the fields, and ALPHA set with
+# ENABLE clear.
+OVERRIDE_FRAMES = (
+    (ctrl(mode=0), override(0, 17)),
+    (ctrl(mode=1), override(1, 32)),
+    (ctrl(mode=2), override(1, 0)),
+    (ctrl(mode=3), override(1, 33)),
+    (ctrl(mode=1, bypass=1), override(1, 32)),
+    (ctrl(mode=2), 0xA5A5_A000 | override(1, 63)),
+    (ctrl(mode=0, cfa_phase=1), override(1, 13)),
+    (ctrl(mode=0, cfa_phase=1), override(0, 13)),
+)
+
+
+def override_case(case):
+    for index, (control, word) in enumerate(OVERRIDE_FRAMES):
+        case.configure({**full_settings(32, 6, **BASE), model.CTRL: control, model.ALPHA_OVERRIDE: word})
+        seed = 2300 + index
+        case.scene_frame(false_colour(32, seed), seed=seed)
+
+
+def override_timing(case):
+    # As commit_timing, with only MODE and the override changing: off, 32,
+    # 0 on the frame that follows at the same width, then 9
+    words = ((ctrl(mode=0), override(0, 32)), (ctrl(mode=1), override(1, 32)),
+             (ctrl(mode=1), override(1, 0)), (ctrl(mode=2), override(1, 9)))
+    for index, width in enumerate((256, 240, 240, 256)):
+        control, word = words[index]
+        case.configure({**full_settings(width, 5, **BASE), model.CTRL: control, model.ALPHA_OVERRIDE: word})
+        seed = 2320 + index
+        case.scene_frame(false_colour(width, seed), seed=seed)
+
+
+def override_modes(case):
+    # ALPHA 32 gives the replacement of each MODE, BYPASS gives the original
+    frames = ((ctrl(mode=0), override(1, 32)), (ctrl(mode=1, cfa_phase=1), override(1, 32)),
+              (ctrl(mode=2, cfa_phase=2), override(1, 32)), (ctrl(mode=3, cfa_phase=3), override(1, 32)),
+              (ctrl(mode=1), override(1, 1)), (ctrl(mode=2), override(1, 31)), (ctrl(mode=3), override(1, 16)),
+              (ctrl(mode=0, bypass=1), override(1, 32)), (ctrl(mode=2, bypass=1), 0xFFFF_FFFF),
+              (ctrl(mode=0), override(0, 0)))
+    scene = bands(16, zone_plate(16, -4, 24), chirp(0, 40, vertical=1))
+    for index, (control, word) in enumerate(frames):
+        case.configure({**full_settings(32, 6, **BASE), model.CTRL: control, model.ALPHA_OVERRIDE: word})
+        case.scene_frame(scene, seed=2340 + index)
+
+
+def reset_override(case):
+    # reset_frame with the override at 32 and the low-pass, so that a frame
+    # on a mix of the two sets differs from both
+    case.configure({**full_settings(16, 6, **BASE), model.CTRL: ctrl(mode=2), model.ALPHA_OVERRIDE: override(1, 32)})
+    case.scene_frame(false_colour(16, 1000), seed=1000)
+
+
 CASE_LIST = [
     ("workload", workload),
     ("blanking", blanking),
@@ -768,6 +828,10 @@ CASE_LIST = [
     ("early_narrow", early_narrow),
     ("edge_narrow", edge_narrow),
     ("edge_wide", edge_wide),
+    ("override", override_case),
+    ("override_timing", override_timing),
+    ("override_modes", override_modes),
+    ("reset_override", reset_override),
 ]
 
 
