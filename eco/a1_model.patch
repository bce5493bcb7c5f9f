# ============================================================================
# a1_model.patch  Stepping A1 reference model: tests and limits
# ============================================================================
--- a/model/test_tve_model.py
+++ b/model/test_tve_model.py
@@ -488,6 +488,138 @@
 
 
 # ============================================================================
+# Stepping A1
+# ============================================================================
+
+def zero_write(**changes):
+    fields = dict(opcode=m.OPCODE_WRITE, length=0)
+    fields.update(changes)
+    return good_request(**fields)
+
+
+def status_bits(engine):
+    status, value = ring_read(engine, m.REG_STATUS)
+    assert status == m.STATUS_OK
+    return bool(value & m.STATUS_REFUSED_STICKY), bool(value & m.STATUS_STALE_STICKY)
+
+
+def test_zero_length_write_table():
+    base = 0x40000 << 12
+    end = (0x40000 + 4) << 12
+    wrong_tag = zero_write()
+    wrong_tag.tag ^= 0x00010000
+    not_keyed = keyed_state()
+    not_keyed.key_committed = False
+    atomic_state = keyed_state()
+    atomic_state.ceiling = 0x7
+    cases = [
+        (zero_write(), keyed_state(), 0x00, 0x10),
+        (zero_write(address=end), keyed_state(), 0x00, 0x10),
+        (zero_write(address=base - 1), keyed_state(), 0x10, 0x10),
+        (zero_write(epoch=EPOCH + 1), keyed_state(), 0x02, 0x12),
+        (zero_write(rights=m.RIGHT_READ), keyed_state(), 0x08, 0x18),
+        (wrong_tag, keyed_state(), 0x01, 0x11),
+        (zero_write(), not_keyed, 0x20, 0x20),
+        (good_request(length=0), keyed_state(), 0x00, 0x00),
+        (good_request(rights=0x7, opcode=m.OPCODE_ATOMIC, length=0), atomic_state, 0x00, 0x00),
+        (zero_write(length=1), keyed_state(), 0x00, 0x00),
+    ]
+    for request, state, code_a0, code_a1 in cases:
+        assert m.verdict_code(request, state) == code_a0
+        assert m.verdict_code(request, state, a1=True) == code_a1
+
+
+def test_zero_length_write_killed():
+    for a1 in (False, True):
+        engine = engine_with_key(a1=a1)
+        engine.submit(zero_write().pack())
+        engine.drain()
+        engine.write_epoch(DOMAIN, EPOCH + 1, CEILING)
+        assert codes(engine.release()) == [0x40]
+
+
+def test_a1_differs_only_for_zero_length_writes():
+    state = keyed_state()
+    state.ceiling = 0x7
+    lengths = [0] + [1 << power for power in range(16)] + [0xFFFF]
+    for opcode in range(4):
+        for length in lengths:
+            request = good_request(rights=0x7, opcode=opcode, region_pages=32, length=length)
+            code_a0 = m.verdict_code(request, state)
+            code_a1 = m.verdict_code(request, state, a1=True)
+            if opcode == m.OPCODE_WRITE and length == 0:
+                assert (code_a0, code_a1) == (0x00, 0x10)
+            else:
+                assert code_a1 == code_a0
+
+
+def stale_engine():
+    engine = engine_with_key(a1=True)
+    engine.submit(good_request(epoch=EPOCH + 2).pack())
+    engine.drain()
+    assert codes(engine.release()) == [0x02]
+    return engine
+
+
+def test_status_write_table():
+    # other bits of the written word are ignored
+    table = [
+        (0x00000000, True, True),
+        (0x00010000, False, True),
+        (0x00020000, True, False),
+        (0x00030000, False, False),
+    ]
+    for value, refused, stale in table:
+        engine = stale_engine()
+        assert engine.commit_key(DOMAIN) == m.STATUS_REFUSED
+        assert status_bits(engine) == (True, True)
+        assert ring_write(engine, m.REG_STATUS, value | 0xFFFCFFFF) == m.STATUS_OK
+        assert status_bits(engine) == (refused, stale)
+
+
+def test_stale_seen_set_by_code_bit_1_only():
+    engine = engine_with_key(a1=True)
+    engine.submit(good_request(domain=6, epoch=EPOCH + 1).pack())
+    engine.submit(good_request(epoch=EPOCH + 1).pack())
+    engine.drain()
+    engine.write_epoch(DOMAIN, EPOCH, CEILING)
+    assert codes(engine.release()) == [0x20, 0x40]
+    assert status_bits(engine) == (False, False)
+
+    wrong_tag = good_request(epoch=EPOCH + 1)
+    wrong_tag.tag ^= 1
+    for request, code in ((good_request(epoch=EPOCH + 1), 0x02), (wrong_tag, 0x03),
+                          (zero_write(epoch=EPOCH + 1), 0x12)):
+        engine.submit(request.pack())
+        engine.drain()
+        assert codes(engine.release()) == [code]
+        assert status_bits(engine) == (False, True)
+        assert ring_write(engine, m.REG_STATUS, m.STATUS_STALE_STICKY) == m.STATUS_OK
+        assert status_bits(engine) == (False, False)
+
+
+def test_stale_seen_cleared_by_core_reset():
+    engine = stale_engine()
+    assert status_bits(engine) == (False, True)
+    engine.assert_core_reset()
+    assert ring_read(engine, m.REG_STATUS) == (m.STATUS_IN_RESET, 0)
+    assert ring_write(engine, m.REG_STATUS, m.STATUS_STALE_STICKY) == m.STATUS_IN_RESET
+    engine.release_core_reset()
+    assert ring_read(engine, m.REG_STATUS) == (m.STATUS_OK, 0)
+
+
+def test_stale_seen_set_when_the_verdict_leaves():
+    # The model has no cycles, so a verdict that is done but not released
+    # has not set the bit yet. Its claim is limited to end states.
+    engine = engine_with_key(a1=True)
+    engine.submit(good_request(epoch=EPOCH + 1).pack())
+    engine.drain()
+    assert status_bits(engine) == (False, False)
+    assert codes(engine.release()) == [0x02]
+    assert status_bits(engine) == (False, True)
+
+
+# ============================================================================
 # Generated cases
 # ============================================================================
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -99,6 +99,15 @@
 with either key. The model does not cover stale-token replay, credits,
 reset handshakes or the ring's latency.
 
+In stepping A1 the model sets STALE_SEEN when a verdict is released, which
+stands for the port accepting it, while the engine sets the bit in every
+cycle in which such a verdict is presented. The model's value is therefore
+claimed only as an end state. It holds for a STATUS read or clear at whose
+ring edge t0 every verdict with code bit 1 presented so far has been
+accepted, and after which none is presented for 3 core cycles (interface
+specification, section 11.2). The testbench checks the bit against that
+section's rule in every cycle.
+
 6 References
 ============
 
