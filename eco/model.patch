diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -26,7 +26,9 @@
 ``fft(words, scale, inverse, twiddles)``                       the buffer after one transform, ``scale`` as FWD_SCALE or INV_SCALE
 ``warp(xwords, disp)``                                         the inverse buffer, already at bit-reversed addresses
 ``das(ywords, path, tx, rx, first, acc)``                      the new accumulator image
+``das_clamps(ywords, path, tx, rx, first, acc)``               the new image and the list of pixels whose write was clamped
 ``pair(samples, tx, rx, first, acc, tables, regs)``            the accumulator image after one pair
+``pair_clamps(samples, tx, rx, first, acc, tables, regs)``     the image after one pair and its clamped pixels
 ``pair_stages(samples, tables, regs)``                         dict of buffers ``input``, ``forward``, ``warped``, ``inverse``
 ``synthetic_trace(params, tx, rx, index)``                     512 signed samples
 ``parameters(params)``                                         the defaults updated by ``params`` (unknown keys are refused)
@@ -51,9 +53,10 @@
 ``beat(data, last)``         one accepted input beat (64-bit data, in_last)
 ``reset(kind)``              ``core``, ``acq`` or ``both``, applied between beats at quiescence
 ``output``                   list of expected output beats ``(data, last)``
-``images``                   one dict a sent image: ``pixels``, ``errors``, ``pairs``
+``images``                   one dict a sent image: ``pixels``, ``errors``, ``pairs``, ``saturated``
 ``regs``, ``tables``         current registers and tables (``None`` until loaded)
 ``errors``, ``frame_open``   error count and frame state
+``saturated``                SATURATED of the open frame
 ``lost``                     set after a reset or a dropped trace until a first-of-frame trace
 ===========================  =====================================================================
 
@@ -71,6 +74,8 @@
 - a dropped trace leaves the open frame open but marks it lost, so later
   traces without the first-of-frame bit are discarded and counted,
 - a packet cut by a reset is lost without an error count,
+- SATURATED is set by a clamped write of a later pair of the frame, and is cleared when the frame
+  ends and by a core reset, never by a stream-side reset,
 - the conjugate twiddle of the inverse engine negates the imaginary part
   exactly, so an imaginary part of -32,768 gives +32,768 (no standard twiddle
   has one).
@@ -85,8 +90,8 @@
 ==============  ==================================================================================
 ``in.hex``      one input beat a line, 17 hex digits: in_last (0 or 1), then data[63:0]
 ``out.hex``     one expected output beat a line, 9 hex digits: out_last, then data[31:0]
-``marks.hex``   one reset a line, 24 hex digits: kind (1 core, 2 acq, 3 both), input beats before
-                it, output beats before it; then a line of 24 f digits
+``marks.hex``   one mark a line, 24 hex digits: kind, input beats before it, output beats before it;
+                then a line of 24 f digits
 ``len.hex``     number of input beats, then number of output beats, 8 hex digits each
 ``README``      the note that the folder is generated
 ==============  ==================================================================================
@@ -113,7 +118,10 @@
 ``frame``  ``pairs``, ``start``, ``list``, ``params``    ``pairs`` traces taken in turn from ``list`` from index
                                                          ``start``, the first with the first-of-frame bit
 ``raw``    a list of ``["HEX", LAST]``                   the beats as given
-``reset``  ``"core"``, ``"acq"`` or ``"both"``           none, and a line in ``marks.hex``
+``reset``  ``"core"``, ``"acq"`` or ``"both"``, or        none, and a line in ``marks.hex``
+           ``kind`` and ``cut``
+``pause``  microseconds                                  none, and a line in ``marks.hex``
+``rate``   ``"full"`` or ``"monitor"``                    none, and a line in ``marks.hex``
 =========  ============================================  =======================================================
 
 For example:
@@ -146,6 +154,30 @@
 reset must be ``null`` or ``raw``. Unknown keys, events and parameters are
 refused.
 
+The kind field of a mark holds the kind in bits 7:0 and an argument in bits 31:8:
+
+======  =====================  ===============================================================
+Kind    Mark                   Argument
+======  =====================  ===============================================================
+1 to 3  reset core, acq, both  0, or the beat of the last image at which the reset cuts it
+4       pause                  microseconds without traffic, once every earlier beat has moved
+5       rate change            0 monitor, 1 full, once every earlier input beat is taken
+======  =====================  ===============================================================
+
+A reset with ``cut`` must follow the packet that ends an image. The bench
+asserts it once that many beats of the image have been taken, and does not
+compare the rest of the image, which the model still lists in ``out.hex``.
+
+Two trace shapes and one path-table parameter serve the saturation cases.
+``"trace": "constant"`` sends ``amplitude`` as every sample, and ``"trace":
+"steps"`` sends the values of ``steps``, a list of ``[first sample, value]``.
+With the identity dispersion table and the reset scale registers, a constant
+trace from -16,384 to 16,384 returns the same value at every sample of the
+inverse buffer, so each pair adds an exact amount to every pixel in range.
+``out_of_range``, a list of ring distances, sets the path-length entries of
+those distances to 65,535, so that a pair skips every pixel of the columns at
+that distance from tx or rx.
+
 Self-test
 ---------
 
diff -ruN a/model/gen_case.py b/model/gen_case.py
--- a/model/gen_case.py
+++ b/model/gen_case.py
@@ -10,7 +10,13 @@
 README_TEXT = "generated by model/gen_case.py from scenario.json; do not edit\n"
 
 ALL_PAIRS = [(tx, rx) for tx in range(16) for rx in range(tx, 16)]
-EVENT_KINDS = ("null", "table", "reg", "trace", "frame", "raw", "reset")
+EVENT_KINDS = ("null", "table", "reg", "trace", "frame", "raw", "reset", "pause", "rate")
+
+# marks.hex kinds beside the resets; bits 31:8 of the kind field carry the argument
+MARK_PAUSE = 4
+MARK_RATE = 5
+RATES = {"monitor": 0, "full": 1}
+MAX_ARGUMENT = (1 << 24) - 1
 
 
 class ScenarioError(Exception):
@@ -83,9 +89,10 @@
             extra = set(event) - {kind}
             if extra and (kind != "table" or extra - {"length_beats", "last_at", "params"}):
                 raise ScenarioError(f"event {number}: unexpected keys {sorted(extra)}")
-            if self.after_reset and kind not in ("null", "raw"):
+            if self.after_reset and kind not in ("null", "raw", "pause", "rate"):
                 raise ScenarioError(f"event {number}: a reset must be followed by a null packet")
-            self.after_reset = False
+            if kind not in ("pause", "rate"):
+                self.after_reset = False
             if kind == "table":
                 body = event["table"]
                 body = dict(body) if isinstance(body, dict) else {"name": body}
@@ -136,12 +143,36 @@
         self.send([(int(data, 16) & ((1 << 64) - 1), 1 if last else 0) for data, last in body])
 
     def event_reset(self, body):
-        if body not in model.RESET_KINDS:
-            raise ScenarioError(f"unknown reset {body!r}")
-        self.marks.append((model.RESET_KINDS[body], len(self.inputs), len(self.block.output)))
-        self.block.reset(body)
+        body = dict(body) if isinstance(body, dict) else {"kind": body}
+        kind = body.pop("kind", None)
+        cut = body.pop("cut", None)
+        if body:
+            raise ScenarioError(f"unexpected reset keys {sorted(body)}")
+        if kind not in model.RESET_KINDS:
+            raise ScenarioError(f"unknown reset {kind!r}")
+        argument = 0
+        if cut is not None:
+            # the reset is asserted once this many beats of the last image have been taken
+            if not isinstance(cut, int) or not 0 < cut < model.PIXELS:
+                raise ScenarioError(f"cut {cut!r} is not a pixel beat of an image")
+            output = self.block.output
+            if not output or output[-1][1] != 1:
+                raise ScenarioError("a cut reset must follow the packet that ends an image")
+            argument = cut
+        self.marks.append((model.RESET_KINDS[kind] | (argument << 8), len(self.inputs), len(self.block.output)))
+        self.block.reset(kind)
         self.after_reset = True
 
+    def event_pause(self, body):
+        if not isinstance(body, int) or not 0 < body <= MAX_ARGUMENT:
+            raise ScenarioError(f"pause {body!r} is not a whole number of microseconds")
+        self.marks.append((MARK_PAUSE | (body << 8), len(self.inputs), len(self.block.output)))
+
+    def event_rate(self, body):
+        if body not in RATES:
+            raise ScenarioError(f"unknown rate {body!r}")
+        self.marks.append((MARK_RATE | (RATES[body] << 8), len(self.inputs), len(self.block.output)))
+
 
 def build(scenario):
     builder = CaseBuilder(scenario)
@@ -181,10 +212,10 @@
     write_case(builder, argv[2])
     images = builder.block.images
     print(f"{argv[2]}: {len(builder.inputs)} input beats, {len(builder.block.output)} output beats, "
-          f"{len(images)} images, {len(builder.marks)} resets")
+          f"{len(images)} images, {len(builder.marks)} marks")
     for number, image in enumerate(images):
         print(f"  image {number}: {image['pairs']} pairs, {image['errors']} errors, "
-              f"pixels {min(image['pixels'])} to {max(image['pixels'])}")
+              f"saturated {int(image['saturated'])}, pixels {min(image['pixels'])} to {max(image['pixels'])}")
     return 0
 
 
diff -ruN a/model/tiree_model.py b/model/tiree_model.py
--- a/model/tiree_model.py
+++ b/model/tiree_model.py
@@ -169,6 +169,7 @@
     tx_offsets = [d * ROWS for d in _RING_DISTANCE[tx & 15]]
     rx_offsets = [d * ROWS for d in _RING_DISTANCE[rx & 15]]
     result = list(acc)
+    clamped = []
     for p in range(PIXELS):
         c = p & 15
         z = p >> 4
@@ -181,16 +182,24 @@
             value = ((128 - f) * yreal[i] + f * yreal[i + 1] + 64) >> 7
         if first:
             result[p] = weight * value
-        else:
-            result[p] = sat24(result[p] + weight * value)
-    return result
+        elif i < 511:
+            total = result[p] + weight * value
+            result[p] = sat24(total)
+            if result[p] != total:
+                clamped.append(p)
+    return result, clamped
 
 
-def das(ywords, path, tx, rx, first, acc):
+def das_clamps(ywords, path, tx, rx, first, acc):
+    """The new accumulator image and the pixels whose write was clamped."""
     yreal = [signed16(word) for word in ywords]
     return _das(yreal, path_entries(path), tx, rx, first, acc)
 
 
+def das(ywords, path, tx, rx, first, acc):
+    return das_clamps(ywords, path, tx, rx, first, acc)[0]
+
+
 def pair_stages(samples, tables, regs):
     """Buffer contents after each unit, as 512 complex words in buffer order."""
     twiddles = tables["twiddle"]
@@ -205,7 +214,8 @@
     return {"input": loaded, "forward": forward, "warped": warped, "inverse": inverse}
 
 
-def pair(samples, tx, rx, first, acc, tables, regs):
+def pair_clamps(samples, tx, rx, first, acc, tables, regs):
+    """The accumulator image after one pair and the pixels whose write was clamped."""
     twiddles = tables["twiddle"]
     real, imag = unpack_all(input_words(samples))
     real, imag = _fft(real, imag, regs["fwd_scale"] & 0x1FF, False, twiddles)
@@ -214,6 +224,10 @@
     return _das(real, path_entries(tables["path"]), tx, rx, first, acc)
 
 
+def pair(samples, tx, rx, first, acc, tables, regs):
+    return pair_clamps(samples, tx, rx, first, acc, tables, regs)[0]
+
+
 # physical parameters
 
 DEFAULT_PARAMS = {
@@ -238,6 +252,8 @@
     "bandwidth_khz": 12.5,
     "noise": 8,
     "gain_boost": 1.0,
+    "out_of_range": [],
+    "steps": [],
 }
 
 
@@ -249,8 +265,15 @@
         merged[key] = value
     if merged["dispersion"] not in ("plate", "identity"):
         raise ModelError("dispersion is 'plate' or 'identity'")
-    if merged["trace"] not in ("echoes", "random"):
-        raise ModelError("trace is 'echoes' or 'random'")
+    if merged["trace"] not in ("echoes", "random", "constant", "steps"):
+        raise ModelError("trace is 'echoes', 'random', 'constant' or 'steps'")
+    if not isinstance(merged["steps"], list) or any(
+            not isinstance(step, list) or len(step) != 2 or not all(isinstance(v, int) for v in step)
+            for step in merged["steps"]):
+        raise ModelError("steps is a list of [first sample, value]")
+    if not isinstance(merged["out_of_range"], list) or \
+            any(not isinstance(d, int) or not 0 <= d <= COLUMNS // 2 for d in merged["out_of_range"]):
+        raise ModelError("out_of_range is a list of ring distances from 0 to 8")
     return merged
 
 
@@ -359,7 +382,10 @@
             around = d * plate.column_pitch
             along = (params["axial_start_mm"] + z * params["axial_pitch_mm"]) * 1e-3
             length = math.hypot(around, along) / plate.sample_length
-            entries.append(min(65535, int(math.floor(length * 128 + 0.5))))
+            if d in params["out_of_range"]:
+                entries.append(65535)
+            else:
+                entries.append(min(65535, int(math.floor(length * 128 + 0.5))))
     return [entries[2 * n] | (entries[2 * n + 1] << 16) for n in range(len(entries) // 2)]
 
 
@@ -419,6 +445,13 @@
     if params["trace"] == "random":
         span = int(params["amplitude"] * params["gain_boost"])
         samples = [sat16(rng.randint(-span, span)) for _ in range(SAMPLES)]
+    elif params["trace"] == "constant":
+        samples = [sat16(int(params["amplitude"]))] * SAMPLES
+    elif params["trace"] == "steps":
+        samples = [0] * SAMPLES
+        for start, value in sorted(params["steps"]):
+            for n in range(max(0, start), SAMPLES):
+                samples[n] = sat16(value)
     else:
         samples = _echo_samples(params, tx & 15, rx & 15, rng)
 
@@ -478,6 +511,7 @@
         self.lost = True
         self.pairs = 0
         self.errors = 0
+        self.saturated = False
         self._startup()
 
     def _startup(self):
@@ -494,6 +528,7 @@
             self.frame_open = False
             self.pairs = 0
             self.errors = 0
+            self.saturated = False
         self.lost = True
         self._startup()
 
@@ -596,7 +631,9 @@
         for data in self.payload:
             for i in range(4):
                 samples.append(signed16(data >> (16 * i)))
-        self.image = pair(samples, tx, rx, first, self.image, self.tables, self.regs)
+        self.image, clamped = pair_clamps(samples, tx, rx, first, self.image, self.tables, self.regs)
+        if clamped:
+            self.saturated = True
         self.pairs += 1
         if self.pairs >= self.regs["pairs_per_frame"]:
             self._close_frame()
@@ -604,15 +641,16 @@
     def _close_frame(self):
         if not self.frame_open:
             return
-        status = (min(self.errors, 0xFFFF) << 16) | (self.pairs & 0xFFFF)
+        status = (min(self.errors, 0xFFFF) << 16) | (int(self.saturated) << 15) | (self.pairs & 0x7FFF)
         for value in self.image:
             self.output.append((value & 0xFFFFFFFF, 0))
         self.output.append((status, 1))
         self.images.append({"pixels": list(self.image), "errors": min(self.errors, 0xFFFF),
-                            "pairs": self.pairs})
+                            "pairs": self.pairs, "saturated": self.saturated})
         self.frame_open = False
         self.pairs = 0
         self.errors = 0
+        self.saturated = False
 
 
 def summary(params=None):
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -627,3 +627,219 @@
         run = subprocess.run([sys.executable, str(MODEL_DIR / "gen_case.py"), str(path), str(tmp_path / "out")],
                              capture_output=True, text=True)
         assert run.returncode == 1, scenario
+
+
+# saturation flag
+
+LIMIT = 8388607
+LOW = -8388608
+
+
+def test_das_clamp_rule():
+    path = model.path_table()
+    y = [model.pack(1000, 0)] * 512
+    inside = [p for p, value in enumerate(model.das(y, path, 4, 4, True, [0] * 1536)) if value]
+    acc, clamped = model.das_clamps(y, path, 4, 4, False, [LIMIT - 1000] * 1536)
+    assert clamped == [] and {acc[p] for p in inside} == {LIMIT}
+    acc, clamped = model.das_clamps(y, path, 4, 4, False, [LIMIT - 999] * 1536)
+    assert clamped == inside and {acc[p] for p in inside} == {LIMIT}
+
+    low = [model.pack(-1000, 0)] * 512
+    acc, clamped = model.das_clamps(low, path, 4, 9, False, [LOW + 2000] * 1536)
+    assert clamped == []
+    acc, clamped = model.das_clamps(low, path, 4, 9, False, [LOW + 1999] * 1536)
+    assert clamped and {acc[p] for p in clamped} == {LOW}
+
+
+def test_das_doubled_pair_clamps_only_twice():
+    path = model.path_table()
+    y = [model.pack(1000, 0)] * 512
+    acc, clamped = model.das_clamps(y, path, 4, 4, False, [LIMIT - 1500] * 1536)
+    assert clamped == []
+    acc, clamped = model.das_clamps(y, path, 4, 5, False, [LIMIT - 1500] * 1536)
+    assert clamped and {acc[p] for p in clamped} == {LIMIT}
+
+
+def test_das_first_pair_and_out_of_range_never_clamp():
+    path = model.path_table()
+    y = [model.pack(32767, 0)] * 512
+    acc, clamped = model.das_clamps(y, path, 0, 8, True, [LIMIT] * 1536)
+    assert clamped == [] and max(acc) == 65534
+    acc, clamped = model.das_clamps(y, path, 0, 8, False, [LIMIT] * 1536)
+    far = [p for p in range(1536) if acc[p] == LIMIT and p not in clamped]
+    assert far and len(clamped) + len(far) == 1536
+    assert all(p not in clamped for p in far)
+
+
+def test_constant_trace_gives_exact_contribution():
+    params = {"dispersion": "identity", "trace": "constant", "axial_pitch_mm": 4.0, "noise": 0}
+    tables = {"twiddle": TWIDDLES, "dispersion": model.dispersion_table(params),
+              "path": model.path_table(params)}
+    for amplitude, value in ((16384, 16384), (-5, -5), (-32768, -32759)):
+        samples = model.synthetic_trace(dict(params, amplitude=amplitude), 0, 0, 0)
+        assert set(model.pair(samples, 2, 2, True, [0] * 1536, tables, RESET_REGS)) == {value}
+        assert set(model.pair(samples, 2, 3, True, [0] * 1536, tables, RESET_REGS)) == {2 * value}
+
+
+def test_out_of_range_distance_skips_columns():
+    params = {"axial_pitch_mm": 4.0, "out_of_range": [8]}
+    entries = model.path_entries(model.path_table(params))
+    assert set(entries[8 * 96:]) == {65535}
+    assert max(entries[:8 * 96]) < 255 * 128
+    y = [model.pack(100, 0)] * 512
+    acc = model.das(y, model.path_table(params), 3, 3, True, [0] * 1536)
+    assert {acc[p] for p in range(1536) if p % 16 == 11} == {0}
+    assert {acc[p] for p in range(1536) if p % 16 != 11} == {100}
+
+
+class Pairs:
+    """Block whose pairs add a given value to every pixel, to exercise the frame rules quickly."""
+
+    def __init__(self, monkeypatch):
+        self.values = []
+
+        def pair_clamps(samples, tx, rx, first, acc, tables, regs):
+            step = self.values.pop(0) * (2 if tx != rx else 1)
+            if first:
+                return [step] * 1536, []
+            total = [value + step for value in acc]
+            image = [model.sat24(value) for value in total]
+            return image, [p for p in range(1536) if image[p] != total[p]]
+
+        monkeypatch.setattr(model, "pair_clamps", pair_clamps)
+        self.stream = Stream().loaded()
+
+    def trace(self, value, first=False, tx=0, rx=1):
+        self.values.append(value)
+        self.stream.trace(tx, rx, first=first)
+
+    def frame(self, values, first=True):
+        for n, value in enumerate(values):
+            self.trace(value, first=first and n == 0)
+
+    def flags(self):
+        return [(image["pairs"], int(image["saturated"])) for image in self.stream.images]
+
+    def status(self):
+        return [data for data, last in self.stream.block.output if last]
+
+
+def test_flag_in_status_bit_15(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 3)
+    run.frame([1000, 2 ** 22, 2 ** 22])
+    run.frame([1000, 10, 10])
+    assert run.flags() == [(3, 1), (3, 0)]
+    assert run.status() == [0x8003, 0x0003]
+
+
+def test_flag_pulled_back_stays_set(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 3)
+    run.frame([30000, LIMIT, -20000])
+    run.frame([-30000, -LIMIT, 20000])
+    assert run.flags() == [(3, 1), (3, 1)]
+    assert run.stream.images[0]["pixels"][0] == LIMIT - 40000
+    assert run.stream.images[1]["pixels"][0] == LOW + 40000
+
+
+def test_exact_limits_do_not_set_flag(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 2)
+    for values in ([1, LIMIT - 1], [-1, LOW + 1], [1, LIMIT]):
+        run.trace(values[0], first=True, tx=2, rx=2)
+        run.trace(values[1], tx=2, rx=2)
+    assert run.flags() == [(2, 0), (2, 0), (2, 1)]
+    assert [image["pixels"][0] for image in run.stream.images] == [LIMIT, LOW, LIMIT]
+
+
+def test_doubled_pair_sets_flag_only_when_doubled(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 2)
+    run.values += [LIMIT - 100, 60]
+    run.stream.trace(0, 0, first=True)
+    run.stream.trace(3, 3)
+    run.values += [LIMIT - 100, 60]
+    run.stream.trace(0, 0, first=True)
+    run.stream.trace(3, 4)
+    assert run.flags() == [(2, 0), (2, 1)]
+
+
+def test_flag_belongs_to_its_frame_for_every_end(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 2)
+    run.frame([LIMIT // 2, LIMIT // 2])
+    run.frame([1000, 1])
+    run.stream.reg(0, 200)
+    run.frame([LIMIT // 2, LIMIT // 2])
+    run.frame([1000, 1])
+    run.frame([LOW // 2, LOW // 2])
+    run.stream.null()
+    run.frame([LOW // 2, 1])
+    run.frame([LOW // 2, LOW // 2])
+    run.stream.reg(2, 0)
+    run.frame([5])
+    run.stream.reg(2, 0)
+    assert run.flags() == [(2, 1), (2, 0), (2, 1), (2, 0), (2, 1), (2, 0), (2, 1), (1, 0)]
+
+
+def test_first_pair_over_a_limit_image_never_sets_flag(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 2)
+    run.frame([LIMIT // 2, LIMIT])
+    run.frame([LIMIT // 2, -5])
+    assert run.flags() == [(2, 1), (2, 0)]
+
+
+def test_core_reset_clears_flag_acq_reset_keeps_it(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 5)
+    run.frame([LIMIT // 2, LIMIT])
+    run.stream.block.reset("core")
+    run.stream.null()
+    run.stream.reg(0, 2)
+    run.frame([7, 7])
+    run.stream.reg(0, 3)
+    run.frame([LIMIT // 2, LIMIT])
+    run.stream.block.reset("acq")
+    run.stream.null()
+    run.frame([5, 1, 1])
+    assert run.flags() == [(2, 0), (2, 1), (3, 0)]
+    assert run.stream.block.saturated is False
+
+
+def test_dropped_and_discarded_traces_never_set_flag(monkeypatch):
+    run = Pairs(monkeypatch)
+    run.stream.reg(0, 3)
+    run.trace(LIMIT // 2, first=True)
+    run.stream.trace(0, 1, length=30)
+    run.stream.trace(0, 2)
+    run.trace(1, first=True)
+    run.trace(1)
+    run.trace(1)
+    assert run.flags() == [(1, 0), (3, 0)]
+    assert run.values == []
+
+
+SATURATION_CASES = {
+    "saturation_ends": [(129, 1), (2, 0), (129, 1), (2, 0), (130, 1), (2, 0), (129, 1), (2, 0)],
+    "saturation_values": [(131, 1), (1, 0), (138, 0), (2, 0)],
+    "saturation_resets": [(2, 0), (129, 1), (2, 0)],
+}
+
+
+@pytest.mark.parametrize("name", sorted(SATURATION_CASES))
+def test_saturation_cases(name):
+    sys.path.insert(0, str(MODEL_DIR))
+    import gen_case
+    cases = pathlib.Path(__file__).resolve().parents[1] / "cases"
+    scenario = json.loads((cases / name / "scenario.json").read_text())
+    builder = gen_case.build(scenario)
+    images = builder.block.images
+    assert [(image["pairs"], int(image["saturated"])) for image in images] == SATURATION_CASES[name]
+    for image in images:
+        pixels = image["pixels"]
+        if name == "saturation_values" and image["pairs"] == 131:
+            assert LOW < min(pixels) and max(pixels) < LIMIT
+        if name == "saturation_values" and image["pairs"] == 138:
+            assert min(pixels) == LOW and max(pixels) == LIMIT
