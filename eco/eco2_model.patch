diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -69,6 +69,10 @@
   PAIRS_PER_FRAME, the next first-of-frame trace, or a correctly ended
   configuration packet), and its status beat counts the errors seen before
   that packet,
+- a PAIRS_PER_FRAME of 0 sets no count limit, so the frame ends only at a
+  first-of-frame trace or a configuration packet, or is lost by a core reset,
+- the pair count of a frame (``pairs`` and the status beat) holds at 255, so
+  a frame without a count limit reports 255 however many pairs it summed,
 - a configuration packet that is dropped for its length neither applies nor
   ends the open frame,
 - a dropped trace leaves the open frame open but marks it lost, so later
diff -ruN a/model/tiree_model.py b/model/tiree_model.py
--- a/model/tiree_model.py
+++ b/model/tiree_model.py
@@ -634,8 +634,9 @@
         self.image, clamped = pair_clamps(samples, tx, rx, first, self.image, self.tables, self.regs)
         if clamped:
             self.saturated = True
-        self.pairs += 1
-        if self.pairs >= self.regs["pairs_per_frame"]:
+        self.pairs = min(self.pairs + 1, 255)
+        limit = self.regs["pairs_per_frame"]
+        if limit != 0 and self.pairs >= limit:
             self._close_frame()
 
     def _close_frame(self):
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -416,11 +416,16 @@
     assert stream.block.errors == 1
 
 
-def test_pair_count_compared_as_at_least():
+def test_zero_limit_sums_every_pair_until_a_write():
     stream = Stream().loaded()
     stream.reg(0, 0)
-    stream.trace(0, 0, first=True)
-    assert [image["pairs"] for image in stream.images] == [1]
+    a = stream.trace(0, 0, first=True)
+    b = stream.trace(1, 4)
+    c = stream.trace(2, 2)
+    assert stream.images == []
+    stream.reg(2, 0)
+    assert [image["pairs"] for image in stream.images] == [3]
+    assert stream.images[0]["pixels"] == expected_image([(a, 0, 0), (b, 1, 4), (c, 2, 2)])
 
 
 def test_frame_closed_by_next_first_and_by_config():
@@ -843,3 +848,182 @@
             assert LOW < min(pixels) and max(pixels) < LIMIT
         if name == "saturation_values" and image["pairs"] == 138:
             assert min(pixels) == LOW and max(pixels) == LIMIT
+
+
+# frames without a count limit
+
+class Long:
+    """Block whose pairs add their constant trace value to every pixel, to run long frames quickly."""
+
+    def __init__(self, monkeypatch):
+        def pair_clamps(samples, tx, rx, first, acc, tables, regs):
+            step = samples[0] * (2 if tx != rx else 1)
+            if first:
+                return [step] * 1536, []
+            total = [value + step for value in acc]
+            image = [model.sat24(value) for value in total]
+            return image, [p for p in range(1536) if image[p] != total[p]]
+
+        monkeypatch.setattr(model, "pair_clamps", pair_clamps)
+        self.stream = Stream({"trace": "constant"}).loaded()
+        self.block = self.stream.block
+
+    def add(self, count, first=True, value=1):
+        self.stream.params["amplitude"] = value
+        for n in range(count):
+            self.stream.trace(2, 2, first=first and n == 0)
+
+    def sent(self):
+        status = [data for data, last in self.block.output if last]
+        return [(data, image["pixels"][0]) for data, image in zip(status, self.block.images)]
+
+
+def test_zero_limit_count_holds_at_255(monkeypatch):
+    run = Long(monkeypatch)
+    run.stream.reg(0, 0)
+    run.add(254)
+    assert run.block.pairs == 254
+    run.add(1, first=False)
+    assert run.block.pairs == 255
+    run.add(45, first=False)
+    assert run.block.pairs == 255
+    assert run.block.images == [] and run.block.frame_open
+    run.stream.null()
+    assert run.block.images == []
+    run.add(1)
+    assert run.sent() == [(255, 300)]
+    assert run.block.images[0]["pairs"] == 255
+
+
+def test_zero_limit_frame_saturates_and_reports_it(monkeypatch):
+    run = Long(monkeypatch)
+    run.stream.reg(0, 0)
+    run.add(300, value=30000)
+    run.stream.reg(0, 0)
+    assert run.sent() == [(0x8000 | 255, LIMIT)]
+
+
+def test_zero_limit_frame_ended_by_register_write(monkeypatch):
+    run = Long(monkeypatch)
+    run.stream.reg(0, 0)
+    run.add(10)
+    run.stream.reg(1, 0x1FF)
+    run.add(270)
+    run.stream.table("twiddle")
+    run.add(4)
+    run.stream.reg(0x40, 7)
+    assert run.sent() == [(10, 10), (255, 270), (4, 4)]
+    assert run.block.regs["pairs_per_frame"] == 0
+
+
+def test_write_of_0x100_sets_no_limit(monkeypatch):
+    run = Long(monkeypatch)
+    run.stream.reg(0, 0x100)
+    assert run.block.regs["pairs_per_frame"] == 0
+    run.add(260)
+    assert run.block.images == []
+    run.stream.reg(0, 0xFFFFFF00)
+    run.add(2)
+    run.add(1)
+    assert run.sent() == [(255, 260), (2, 2)]
+
+
+def test_zero_write_mid_frame_ends_frame_with_own_count(monkeypatch):
+    run = Long(monkeypatch)
+    run.add(100)
+    run.stream.reg(0, 0)
+    assert run.sent() == [(100, 100)]
+    run.add(2, first=False)
+    run.add(200)
+    run.stream.reg(0, 0)
+    run.add(300)
+    run.add(1)
+    assert run.sent() == [(100, 100), (2 << 16 | 200, 200), (255, 300)]
+
+
+def test_write_of_255_after_0(monkeypatch):
+    run = Long(monkeypatch)
+    run.stream.reg(0, 0)
+    run.add(300)
+    run.stream.reg(0, 255)
+    run.add(254)
+    assert len(run.block.images) == 1
+    run.add(1, first=False)
+    assert len(run.block.images) == 2 and not run.block.frame_open
+    run.add(3)
+    run.stream.null()
+    run.add(1)
+    assert run.sent() == [(255, 300), (255, 255), (3, 3)]
+
+
+def test_frame_after_held_count_counts_from_one(monkeypatch):
+    run = Long(monkeypatch)
+    run.stream.reg(0, 0)
+    run.add(260)
+    run.add(1)
+    assert run.block.pairs == 1
+    run.add(2, first=False)
+    run.stream.reg(0, 0)
+    run.add(256)
+    run.stream.reg(0, 2)
+    run.add(1)
+    assert run.block.pairs == 1 and run.block.frame_open
+    run.add(1, first=False)
+    assert run.sent() == [(255, 260), (3, 3), (255, 256), (2, 2)]
+
+
+def test_core_reset_restores_136(monkeypatch):
+    run = Long(monkeypatch)
+    run.stream.reg(0, 0)
+    run.add(300)
+    run.block.reset("acq")
+    assert run.block.regs["pairs_per_frame"] == 0
+    run.stream.null()
+    run.add(280)
+    run.block.reset("core")
+    assert run.block.regs == RESET_REGS
+    assert run.block.pairs == 0 and not run.block.frame_open
+    run.stream.null()
+    run.add(137)
+    assert run.sent() == [(255, 300), (136, 136)]
+    assert run.block.errors == 1
+
+
+def nonzero_limit_stream(run, limit):
+    run.stream.reg(0, limit)
+    for value, count in enumerate((limit - 1, limit, limit + 1, 2, 3), 1):
+        run.add(count, value=value)
+    run.stream.reg(1, 0x1FF)
+    run.add(4, value=10)
+    run.stream.trace(0, 1, length=20)
+    run.add(1, first=False, value=11)
+    run.add(limit + 2, value=12)
+    run.stream.reg(0, 0x100 | limit)
+    run.add(limit, value=13)
+    run.block.reset("core")
+    run.stream.null()
+    run.add(140, value=14)
+    run.stream.reg(0, limit)
+    run.add(limit + 1, value=15)
+    run.add(1, value=16)
+    run.stream.reg(2, 0)
+
+
+# status beat and pixel 0 of each image that the release 1.4 model sends for the stream above
+RELEASE_14_IMAGES = {
+    1: [(0x00001, 2), (0x00001, 3), (0x10001, 4), (0x10001, 5), (0x20001, 10), (0x50001, 12), (0x20001, 13),
+        (0x00088, 1904), (0x40001, 15), (0x10001, 16)],
+    2: [(0x00001, 1), (0x00002, 4), (0x00002, 6), (0x10002, 8), (0x00002, 10), (0x10002, 20), (0x40002, 24),
+        (0x20002, 26), (0x00088, 1904), (0x40002, 30), (0x10001, 16)],
+    136: [(0x00087, 135), (0x00088, 272), (0x00088, 408), (0x10002, 8), (0x00003, 15), (0x20004, 40),
+          (0x00088, 1632), (0x20088, 1768), (0x00088, 1904), (0x40088, 2040), (0x10001, 16)],
+    255: [(0x000FE, 254), (0x000FF, 510), (0x000FF, 765), (0x10002, 8), (0x00003, 15), (0x20004, 40),
+          (0x000FF, 3060), (0x200FF, 3315), (0x00088, 1904), (0x400FF, 3825), (0x10001, 16)],
+}
+
+
+@pytest.mark.parametrize("limit", [1, 2, 136, 255])
+def test_nonzero_limits_as_release_1_4(monkeypatch, limit):
+    run = Long(monkeypatch)
+    nonzero_limit_stream(run, limit)
+    assert run.sent() == RELEASE_14_IMAGES[limit]
