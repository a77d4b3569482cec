diff --git a/model/test_vfu_model.py b/model/test_vfu_model.py
index b30f0fd..99d8196 100644
--- a/model/test_vfu_model.py
+++ b/model/test_vfu_model.py
@@ -102,7 +102,7 @@ def pattern_table(out_fmt):
     return _tables[out_fmt]
 
 
-def reference_stochastic(x, out_fmt, r):
+def reference_stochastic(x, out_fmt, r, sat=0):
     params = STOCHASTIC_FORMATS[out_fmt]
     sign = (1 << (params["width"] - 1)) if x < 0 else 0
     magnitude = abs(x)
@@ -118,6 +118,8 @@ def reference_stochastic(x, out_fmt, r):
 
     table, largest = pattern_table(out_fmt)
     if result > largest:
+        if sat and out_fmt == OUT_E5M2:
+            return sign | params["max_bits"]
         return sign | params["overflow"]
     return sign | table[result]
 
@@ -302,17 +304,66 @@ def test_e5m2_inf():
     assert vm.fma(0x7C, 0x00, 0, E5M2, 1)[0] == 0x7FC00000
     assert vm.fma(0x7C, 0x3C, 0xFF800000, E5M2, 0)[0] == 0x7FC00000
 
+    assert vm.round_stochastic(Fraction(61440), OUT_E5M2, 0x8000) == 0x7C
+    assert vm.round_stochastic(Fraction(-61440), OUT_E5M2, 0x8000) == 0xFC
+    assert vm.round_stochastic(Fraction(10 ** 6), OUT_E5M2, 0) == 0x7C
     for sat in (0, 1):
         assert vm.round_stochastic(Fraction(61440), OUT_E5M2, 0x7FFF, sat) == 0x7B
-        assert vm.round_stochastic(Fraction(61440), OUT_E5M2, 0x8000, sat) == 0x7C
-        assert vm.round_stochastic(Fraction(-61440), OUT_E5M2, 0x8000, sat) == 0xFC
         assert vm.round_stochastic(Fraction(57344), OUT_E5M2, 0xFFFF, sat) == 0x7B
-        assert vm.round_stochastic(Fraction(10 ** 6), OUT_E5M2, 0, sat) == 0x7C
         assert vm.round_stochastic(float("inf"), OUT_E5M2, 0, sat) == 0x7C
         assert vm.round_stochastic(float("-inf"), OUT_E5M2, 0, sat) == 0xFC
         assert vm.round_stochastic(float("nan"), OUT_E5M2, 0, sat) == 0x7E
 
 
+def test_e5m2_saturation():
+    # a carry out of the top binade, and a sum already past it
+    assert vm.round_stochastic(Fraction(61440), OUT_E5M2, 0x8000, 1) == 0x7B
+    assert vm.round_stochastic(Fraction(-61440), OUT_E5M2, 0x8000, 1) == 0xFB
+    assert vm.round_stochastic(Fraction(65536), OUT_E5M2, 0, 1) == 0x7B
+    assert vm.round_stochastic(Fraction(-10 ** 6), OUT_E5M2, 0xFFFF, 1) == 0xFB
+    assert vm.round_stochastic(Fraction(2) ** 200, OUT_E5M2, 0x1234, 1) == 0x7B
+
+    # above 57344 every r gives 57344, where without sat the carries give infinity
+    for x, carries in ((Fraction(57345), 8), (Fraction(61440), 32768), (65536 - Fraction(2) ** -20, 65535)):
+        for sign in (0, 0x80):
+            value = -x if sign else x
+            assert all(vm.round_stochastic(value, OUT_E5M2, r, 1) == sign | 0x7B for r in range(65536)), x
+            plain = [vm.round_stochastic(value, OUT_E5M2, r) for r in range(65536)]
+            assert plain.count(sign | 0x7C) == carries and plain.count(sign | 0x7B) == 65536 - carries, x
+
+    # 57344 itself, and sums that round up to it without a carry, are as without sat
+    for x in (Fraction(57344), Fraction(53249), Fraction(57343), -Fraction(55000)):
+        for r in range(0, 65536, 7):
+            assert vm.round_stochastic(x, OUT_E5M2, r, 1) == vm.round_stochastic(x, OUT_E5M2, r), (x, r)
+    assert vm.round_stochastic(Fraction(53249), OUT_E5M2, 0xFFFF, 1) == 0x7B
+
+    # infinities, NaN, zeros and subnormals
+    assert vm.round_stochastic(float("inf"), OUT_E5M2, 0xFFFF, 1) == 0x7C
+    assert vm.round_stochastic(float("-inf"), OUT_E5M2, 0, 1) == 0xFC
+    assert vm.round_stochastic(float("nan"), OUT_E5M2, 0, 1) == 0x7E
+    assert vm.round_stochastic(-0.0, OUT_E5M2, 0xFFFF, 1) == 0x80
+    assert vm.round_stochastic(Fraction(2) ** -18, OUT_E5M2, 0xC000, 1) == 0x01
+
+
+def test_sat_changes_only_e5m2_overflow():
+    rng = random.Random(12)
+    bf16_top = (2 - Fraction(2) ** -8) * Fraction(2) ** 127
+    values = [bf16_top, Fraction(2) ** 128, Fraction(2) ** 200, Fraction(448), Fraction(464), Fraction(10 ** 6),
+              Fraction(61440), Fraction(57344), Fraction(1), Fraction(2) ** -140, float("inf"), float("nan")]
+    for _ in range(300):
+        values.append(Fraction(rng.randrange(1, 1 << 24)) * Fraction(2) ** rng.randrange(-40, 130))
+    for value in values:
+        for negative in (False, True):
+            x = -value if negative else value
+            for out_fmt in (OUT_FP32, OUT_BF16, OUT_E4M3, OUT_E5M2):
+                for r in (0, 0x7FFF, 0x8000, 0xFFFF, rng.getrandbits(16)):
+                    plain = vm.round_stochastic(x, out_fmt, r)
+                    saturated = vm.round_stochastic(x, out_fmt, r, 1)
+                    overflow = out_fmt == OUT_E5M2 and plain & 0x7F == 0x7C and not vm.as_value(x).is_inf()
+                    expected = (plain & 0x80) | 0x7B if overflow else plain
+                    assert saturated == expected, (x, out_fmt, r, hex(plain), hex(saturated))
+
+
 def test_bf16_stochastic_range():
     assert vm.round_stochastic(Fraction(1) + Fraction(2) ** -9, OUT_BF16, 0xBFFF) == 0x3F80
     assert vm.round_stochastic(Fraction(1) + Fraction(2) ** -9, OUT_BF16, 0xC000) == 0x3F81
@@ -422,8 +473,9 @@ def test_stochastic_matches_definition():
             exact = Fraction(rng.randrange(1, 1 << 20)) * Fraction(2) ** rng.randrange(scale, scale + 40)
             x = exact
         r = rng.getrandbits(16)
-        expected = reference_stochastic(exact, out_fmt, r)
-        assert vm.round_stochastic(x, out_fmt, r) == expected, (exact, out_fmt, r)
+        sat = rng.getrandbits(1)
+        expected = reference_stochastic(exact, out_fmt, r, sat)
+        assert vm.round_stochastic(x, out_fmt, r, sat) == expected, (exact, out_fmt, r, sat)
 
 
 def test_exact_sums_for_every_random_value():
@@ -635,6 +687,40 @@ def test_vfu_back_to_back_accumulate():
     assert unit.lane_states() == vm.seed_states(0)
 
 
+def test_vfu_e5m2_saturation():
+    # 2^8 x (224 + 16 lane) is 57344 in lane 0 and above it in the others, and 2^8 x 212 rounds
+    # to 49152 or 57344 without a carry
+    units = (vm.Vfu(), vm.Vfu())
+    for unit in units:
+        load(unit, 1, [bf16_bits(256.0)] * 16)
+        load(unit, 2, [bf16_bits(224.0 + 16 * lane) for lane in range(16)])
+        load(unit, 3, [bf16_bits(212.0 if lane % 2 else -212.0) for lane in range(16)])
+    for unit, sat in zip(units, (0, 1)):
+        unit.issue(fma_op(src_a=1, src_b=2, acc=1, start=1, wb=1, dst=4, out_fmt=OUT_E5M2, sat=sat))
+        unit.issue(fma_op(src_a=1, src_b=3, acc=2, start=1, wb=1, dst=5, out_fmt=OUT_E5M2, sat=sat))
+        unit.issue(fma_op(src_a=1, src_b=2, acc=3, start=1, wb=1, dst=6, out_fmt=OUT_BF16, sat=sat))
+    plain, saturated = units
+    first = [reference_step(state) for state in vm.seed_states(0)]
+    states = [reference_step(reference_step(state)) for state in first]
+    for lane in range(16):
+        x = Fraction(256 * (224 + 16 * lane))
+        assert plain.register(4)[lane] == reference_stochastic(x, OUT_E5M2, first[lane] >> 16)
+        assert saturated.register(4)[lane] == 0x7B
+    assert 0x7C in plain.register(4)
+    assert saturated.register(5) == plain.register(5)
+    assert saturated.register(6) == plain.register(6)
+    assert saturated.lane_states() == plain.lane_states() == states
+    for index in range(4):
+        assert [saturated.accumulator(lane, index) for lane in range(16)] == \
+            [plain.accumulator(lane, index) for lane in range(16)]
+
+    # without wb, and on other operations, the bit does nothing
+    saturated.issue(fma_op(src_a=1, src_b=2, acc=0, start=1, out_fmt=OUT_E5M2, sat=1))
+    assert saturated.lane_states() == states and not saturated.register_defined(0)
+    assert saturated.accumulator(2, 0) == f32_bits(256.0 * 256.0)
+    assert saturated.issue(vm.encode_op(vm.STORE, src_a=4, sat=1)) == [pack_lanes([0x7B] * 16)]
+
+
 def test_vfu_undefined_state():
     unit = vm.Vfu()
     assert raises(vm.UndefinedStateError, lambda: unit.issue(fma_op(src_a=4, src_b=5, start=1)))
diff --git a/model/vfu_model.py b/model/vfu_model.py
index 85de394..c3a0d7f 100644
--- a/model/vfu_model.py
+++ b/model/vfu_model.py
@@ -219,7 +219,8 @@ def rne32(x):
 
 
 def round_stochastic(x, out_fmt, r16, sat=0):
-    # sat is the reserved E5M2 saturation select; this revision ignores it
+    # With sat, a finite x whose E5M2 result would pass 57344 gives 57344 and keeps its sign.
+    # Infinite x, NaN and the other formats are as without it.
     if not 0 <= out_fmt <= 3:
         raise ValueError("out_fmt %r out of range" % out_fmt)
     if not 0 <= r16 <= 0xFFFF:
@@ -250,7 +251,7 @@ def round_stochastic(x, out_fmt, r16, sat=0):
 
     magnitude = _pack(n, q, mant_bits, emin)
     if magnitude > fmt.max_finite:
-        magnitude = fmt.overflow
+        magnitude = fmt.max_finite if sat and out_fmt == OUT_E5M2 else fmt.overflow
     return sign_bit | magnitude
 
 
