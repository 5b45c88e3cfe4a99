diff --git a/model/anthem_datapath.py b/model/anthem_datapath.py
index 116d3cf..e7184c4 100644
--- a/model/anthem_datapath.py
+++ b/model/anthem_datapath.py
@@ -8,6 +8,8 @@ LAST_DECIDED = 239
 BLOCK_SAMPLES = 512
 DECISIONS_PER_BLOCK = 448
 RECORD_WORDS = 32
+FAIL_RUN_BITS = 5
+FAIL_RUN_MAX = (1 << FAIL_RUN_BITS) - 1
 
 METRIC_BITS = 18
 METRIC_MASK = (1 << METRIC_BITS) - 1
@@ -280,16 +282,22 @@ def status_counters(subblocks, decisions, err_threshold, err_limit, occ_min):
 # Status record
 
 def pack_record(previous, framing_errors):
-    """64-bit record of a block; previous is block k-1's summary or None."""
+    """64-bit record of a block; previous is block k-1's summary or None.
+
+    previous["fail_run"] is the run of failing blocks that ends with block
+    k-1 (bits 4:0).
+    """
     value = (framing_errors & 0xF) << 14
     if previous is None:
         return value
+    require_unsigned_width([previous["fail_run"]], FAIL_RUN_BITS, "fail_run")
     value |= (previous["err_count"] & 0x1FF) << 55
     for d, count in enumerate(previous["occupancy"]):
         value |= (count & 0x1FF) << (46 - 9 * d)
     value |= (previous["fail"] & 1) << 18
     value |= (previous["p"] & 0xFF) << 6
     value |= 1 << 5
+    value |= previous["fail_run"]
     return value
 
 
diff --git a/model/anthem_model.py b/model/anthem_model.py
index 2efe657..137447a 100644
--- a/model/anthem_model.py
+++ b/model/anthem_model.py
@@ -7,6 +7,7 @@ import numpy as np
 from anthem_datapath import (
     BLOCK_SAMPLES,
     DECISIONS_PER_BLOCK,
+    FAIL_RUN_MAX,
     FIRST_DECIDED,
     LAST_DECIDED,
     SUB_STEPS,
@@ -32,6 +33,12 @@ UPDATE_DELAY = 4
 RESET_UNSPECIFIED = 4
 FRAMING_COUNT_MAX = 15
 
+# Release 1.2's rules on failing blocks (specification, Adaptation and East
+# output): E1 drops the update of a block whose fail is 1, E2 puts fail_run
+# in bits 4:0 of the status record. An engine without them gives release
+# 1.1's outputs, against which the checks on the release 1.1 RTL are made.
+RELEASE_1_2_RULES = ("E1", "E2")
+
 ADDRESS_P = 40
 ADDRESS_MU_FFE = 41
 ADDRESS_MU_PF = 42
@@ -192,9 +199,14 @@ class AttemptLog:
 class Engine:
     """Cycle-by-cycle model of the west port, the configuration and the east schedule."""
 
-    def __init__(self, taps_count=FFE_TAPS, with_energy=True):
+    def __init__(self, taps_count=FFE_TAPS, with_energy=True, rules=RELEASE_1_2_RULES):
+        unknown = set(rules) - set(RELEASE_1_2_RULES)
+        if unknown:
+            raise ValueError(f"unknown rules {sorted(unknown)}")
         self.taps_count = taps_count
         self.with_energy = with_energy
+        self.drop_failed_updates = "E1" in rules
+        self.record_fail_run = "E2" in rules
         self.outputs = {}
         self.unspecified = set()
         self.blocks = []
@@ -316,11 +328,18 @@ class Engine:
         self.in_block = False
         self.block_samples = []
 
+        # fail_run of the next record: the run of failing blocks ending with
+        # this one, saturating; the reset clears it with previous_summary
+        fail_run = 0
+        if self.record_fail_run and counters["fail"]:
+            run_before = self.previous_summary["fail_run"] if self.previous_summary else 0
+            fail_run = min(FAIL_RUN_MAX, run_before + 1)
         self.previous_summary = {
             "err_count": counters["err_count"],
             "occupancy": counters["occupancy"],
             "fail": counters["fail"],
             "p": settings.p,
+            "fail_run": fail_run,
         }
 
         # Update of block k is applied when block k+3 completes
@@ -333,6 +352,10 @@ class Engine:
     def _apply_update(self, source, used_from):
         if source.update_state == "frozen":
             return
+        # A failing block's update is dropped as a frozen block's is
+        if self.drop_failed_updates and source.result["counters"]["fail"]:
+            source.update_state = "failed"
+            return
         if source.epoch != self.epoch:
             source.update_state = "dropped"
             return
@@ -428,9 +451,12 @@ class Engine:
         return words
 
 
-def simulate(stimulus, taps_count=FFE_TAPS, with_energy=True):
-    """Run a stimulus (list of stim words, end word optional); return (expected, engine)."""
-    engine = Engine(taps_count, with_energy)
+def simulate(stimulus, taps_count=FFE_TAPS, with_energy=True, rules=RELEASE_1_2_RULES):
+    """Run a stimulus (list of stim words, end word optional); return (expected, engine).
+
+    rules: the release 1.2 rules to apply (RELEASE_1_2_RULES); () gives release 1.1.
+    """
+    engine = Engine(taps_count, with_energy, rules)
     cycles = 0
     for cycle, word in enumerate(stimulus):
         if word & STIM_END:
diff --git a/model/test_datapath.py b/model/test_datapath.py
index 62784cf..5f3bce1 100644
--- a/model/test_datapath.py
+++ b/model/test_datapath.py
@@ -258,16 +258,16 @@ def test_error_terms_use_steps_17_and_18():
 
 # Status record
 
-def record_from_fields(err_count, occupancy, fail, framing_errors, p, exists):
+def record_from_fields(err_count, occupancy, fail, framing_errors, p, exists, fail_run=0):
     bits = f"{err_count:09b}"
     bits += "".join(f"{count:09b}" for count in occupancy)
-    bits += f"{fail:01b}{framing_errors:04b}{p & 0xFF:08b}{exists:01b}00000"
+    bits += f"{fail:01b}{framing_errors:04b}{p & 0xFF:08b}{exists:01b}{fail_run:05b}"
     assert len(bits) == 64
     return int(bits, 2)
 
 
-def check_record(record, err_count, occupancy, fail, framing_errors, p):
-    expected = record_from_fields(err_count, occupancy, fail, framing_errors, p, 1)
+def check_record(record, err_count, occupancy, fail, framing_errors, p, fail_run):
+    expected = record_from_fields(err_count, occupancy, fail, framing_errors, p, 1, fail_run)
     assert record == expected
     words = record_words(record)
     assert "".join(f"{w:02b}" for w in words) == f"{expected:064b}"
@@ -279,12 +279,26 @@ def wrong_pack_record(previous, framing_errors):
 
 
 def test_record_packing():
-    previous = {"err_count": 301, "occupancy": [112, 5, 448, 0], "fail": 1, "p": -77}
+    previous = {"err_count": 301, "occupancy": [112, 5, 448, 0], "fail": 1, "p": -77,
+                "fail_run": 22}
     record = pack_record(previous, 13)
-    check_record(record, 301, [112, 5, 448, 0], 1, 13, -77)
+    check_record(record, 301, [112, 5, 448, 0], 1, 13, -77, 22)
     assert record_words(record)[0] == 301 >> 7
+
+    # fail_run 22 = 0b10110: bit 4 in word 29 beside bit 5, bits 3:0 in words 30 and 31
+    assert record_words(record)[29:] == [0b11, 0b01, 0b10]
+    with pytest.raises(AssertionError):
+        check_record(wrong_pack_record(previous, 13), 301, [112, 5, 448, 0], 1, 13, -77, 22)
     with pytest.raises(AssertionError):
-        check_record(wrong_pack_record(previous, 13), 301, [112, 5, 448, 0], 1, 13, -77)
+        check_record(record, 301, [112, 5, 448, 0], 1, 13, -77, 6)
+
+
+def test_record_fail_run_width():
+    previous = {"err_count": 70, "occupancy": [112, 112, 112, 112], "fail": 1, "p": 0,
+                "fail_run": 31}
+    assert pack_record(previous, 0) & 0x3F == 0x3F
+    with pytest.raises(InvariantError):
+        pack_record(dict(previous, fail_run=32), 0)
 
 
 def test_record_without_previous_block():
diff --git a/model/test_engine.py b/model/test_engine.py
index 945ba46..41eae55 100644
--- a/model/test_engine.py
+++ b/model/test_engine.py
@@ -12,6 +12,7 @@ import pytest  # noqa: E402
 from anthem_datapath import saturate
 from anthem_model import (
     ADDRESS_CONTROL,
+    ADDRESS_ERR_LIMIT,
     ADDRESS_ERR_THRESHOLD,
     ADDRESS_MU_FFE,
     ADDRESS_MU_PF,
@@ -329,6 +330,10 @@ def strong_traffic(blocks):
     taps[CENTRE + 1] = 90
     traffic.packet(*write_taps_packet(taps))
     traffic.packet(ADDRESS_MU_FFE, [4, 4])
+
+    # The highest err_limit keeps every block from failing, so that each
+    # update is applied: a failing block's update is dropped
+    traffic.packet(ADDRESS_ERR_LIMIT, [511])
     return traffic
 
 
diff --git a/model/test_fail_rules.py b/model/test_fail_rules.py
new file mode 100644
index 0000000..8fb6cf2
--- /dev/null
+++ b/model/test_fail_rules.py
@@ -0,0 +1,281 @@
+# Release 1.2 rules on failing blocks: E1 drops a failing block's update, E2
+# reports the run of failing blocks in bits 4:0 of the status record
+
+import os
+
+# Pin the BLAS thread pool before numpy loads it
+for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
+    os.environ.setdefault(variable, "1")
+
+import pytest  # noqa: E402
+
+from anthem_datapath import FAIL_RUN_MAX, RECORD_WORDS  # noqa: E402
+from anthem_model import (  # noqa: E402
+    ADDRESS_CONTROL,
+    ADDRESS_ERR_LIMIT,
+    ADDRESS_ERR_THRESHOLD,
+    ADDRESS_OCC_MIN,
+    RECORD_START,
+    RELEASE_1_2_RULES,
+    Engine,
+    simulate,
+)
+from test_engine import (  # noqa: E402
+    check_update_used_from,
+    east_record,
+    identity_traffic,
+    strong_traffic,
+)
+
+# occ_min above the 448 decisions of a block fails every block; 0 fails none
+# that stays within err_limit
+OCC_MIN_FAIL = 511
+OCC_MIN_PASS = 0
+
+# strong_traffic(7)'s blocks 0 to 3 count 163, 164, 159 and 133 errors over
+# 24 with the taps as written: at this limit block 1 alone fails, by one error
+LIMIT_BLOCK_1_FAILS = 163
+
+
+def simulate_both(traffic, rules=RELEASE_1_2_RULES):
+    """Expected words and engine with the given rules, from a finished traffic."""
+    traffic.finish()
+    return simulate(traffic.words, rules=rules)
+
+
+def fail_run(expected, sob_cycle):
+    """Bits 4:0 of the status record of the block with w_sob in sob_cycle."""
+    return east_record(expected, sob_cycle) & 0x1F
+
+
+def exists_bit(expected, sob_cycle):
+    return (east_record(expected, sob_cycle) >> 5) & 1
+
+
+def fail_bit(expected, sob_cycle):
+    return (east_record(expected, sob_cycle) >> 18) & 1
+
+
+def fails(engine):
+    return [log.result["counters"]["fail"] for log in engine.blocks]
+
+
+def run_lengths(fail_flags):
+    """fail_run of each record from the fail flags of the blocks since the reset."""
+    runs = [0]
+    for flag in fail_flags[:-1]:
+        runs.append(min(FAIL_RUN_MAX, runs[-1] + 1) if flag else 0)
+    return runs
+
+
+# E1: a failing block's update
+
+def block_1_fails_traffic(blocks):
+    traffic = strong_traffic(blocks)
+    traffic.packet(ADDRESS_ERR_LIMIT, [LIMIT_BLOCK_1_FAILS])
+    return traffic
+
+
+def test_failing_block_update_dropped():
+    traffic = block_1_fails_traffic(7)
+    for b in range(7):
+        traffic.block(b)
+    expected, engine = simulate_both(traffic)
+    blocks = engine.blocks
+    assert fails(engine)[:4] == [0, 1, 0, 0]
+    assert [log.update_state for log in blocks[:3]] == ["applied", "failed", "applied"]
+
+    # Block 0's update is used from block 4; block 5 keeps block 4's taps and
+    # p; block 2's update is used from block 6
+    check_update_used_from(blocks, 0, 4)
+    assert blocks[5].settings.bank == blocks[4].settings.bank
+    assert blocks[5].settings.p == blocks[4].settings.p
+    check_update_used_from(blocks, 2, 4)
+    with pytest.raises(AssertionError):
+        check_update_used_from(blocks, 1, 4)
+
+
+def test_failing_block_update_applied_under_release_1_1():
+    traffic = block_1_fails_traffic(7)
+    for b in range(7):
+        traffic.block(b)
+    expected, engine = simulate_both(traffic)
+    old_expected, old_engine = simulate(traffic.words, rules=("E2",))
+    assert old_engine.blocks[1].update_state == "applied"
+    check_update_used_from(old_engine.blocks, 1, 4)
+    assert old_engine.blocks[5].settings.bank != engine.blocks[5].settings.bank
+    assert old_expected != expected
+
+
+def test_frozen_block_that_fails():
+    traffic = identity_traffic(6)
+    traffic.packet(ADDRESS_CONTROL, [1])
+    traffic.packet(ADDRESS_OCC_MIN, [OCC_MIN_FAIL])
+    for b in range(6):
+        traffic.block(b)
+    expected, engine = simulate_both(traffic)
+    assert fails(engine) == [1] * 6
+    assert [log.update_state for log in engine.blocks[:3]] == ["frozen"] * 3
+    assert all(log.settings.bank == engine.blocks[0].settings.bank for log in engine.blocks)
+
+    # E1 changes nothing for a frozen block
+    old_expected, _ = simulate(traffic.words, rules=("E2",))
+    assert old_expected == expected
+
+
+@pytest.mark.parametrize("change_before", [1, 2, 3])
+def test_failing_block_with_configuration_change(change_before):
+    """Block 1 fails and a write is taken at the w_sob of block 1 + change_before,
+    before block 4 completes: the update stays dropped, whichever rule drops it."""
+    traffic = block_1_fails_traffic(7)
+    for b in range(7):
+        if b == 1 + change_before:
+            traffic.packet(ADDRESS_ERR_THRESHOLD, [24])
+        traffic.block(b)
+    expected, engine = simulate_both(traffic)
+    blocks = engine.blocks
+    assert fails(engine)[1] == 1
+    assert blocks[1].update_state == "failed"
+    assert blocks[5].settings.bank == blocks[4].settings.bank
+    assert blocks[5].settings.p == blocks[4].settings.p
+
+    # Release 1.1 drops it for the change alone
+    old_expected, old_engine = simulate(traffic.words, rules=("E2",))
+    assert old_engine.blocks[1].update_state == "dropped"
+    assert old_expected == expected
+
+
+def test_update_of_passing_block_after_failing_one_applied():
+    traffic = block_1_fails_traffic(7)
+    for b in range(7):
+        traffic.block(b)
+    expected, engine = simulate_both(traffic)
+    assert engine.blocks[2].update_state == "applied"
+    assert engine.blocks[2].update_used_from == 6
+
+
+# E2: fail_run in the status record
+
+def idle_after_records(traffic, sobs):
+    """Idle until the record of the last block in sobs has left."""
+    traffic.idle_until(sobs[-1] + RECORD_START + RECORD_WORDS + 10)
+
+
+def occupancy_traffic(fail_flags, freeze=1):
+    """Blocks that fail or pass by the occ_min written before each one."""
+    traffic = identity_traffic(4)
+    traffic.packet(ADDRESS_CONTROL, [freeze])
+    sobs = []
+    for b, flag in enumerate(fail_flags):
+        traffic.packet(ADDRESS_OCC_MIN, [OCC_MIN_FAIL if flag else OCC_MIN_PASS])
+        sobs.append(traffic.block(b % 4))
+    return traffic, sobs
+
+
+def test_run_of_failures_counts():
+    flags = [1, 1, 1, 0, 1, 1, 0, 0, 1]
+    traffic, sobs = occupancy_traffic(flags)
+    expected, engine = simulate_both(traffic)
+    assert fails(engine) == flags
+    assert [fail_run(expected, sob) for sob in sobs] == [0, 1, 2, 3, 0, 1, 2, 0, 0]
+    assert [fail_run(expected, sob) for sob in sobs] == run_lengths(flags)
+    assert [log.record & 0x1F for log in engine.blocks] == run_lengths(flags)
+
+
+def test_fail_run_saturates_at_31_and_stays():
+    flags = [1] * 35 + [0, 1]
+    traffic, sobs = occupancy_traffic(flags)
+    expected, engine = simulate_both(traffic)
+    assert fails(engine) == flags
+    runs = [fail_run(expected, sob) for sob in sobs]
+    assert runs[:32] == list(range(32))
+    assert runs[32:36] == [31] * 4
+    assert runs[36] == 0
+    assert runs == run_lengths(flags)
+
+
+def test_fail_run_zero_after_passing_block():
+    flags = [1, 1, 0, 1]
+    traffic, sobs = occupancy_traffic(flags)
+    expected, _ = simulate_both(traffic)
+    assert fail_bit(expected, sobs[3]) == 0
+    assert fail_run(expected, sobs[3]) == 0
+    assert fail_run(expected, sobs[2]) == 2
+
+
+def test_fail_run_zero_without_previous_block():
+    traffic, sobs = occupancy_traffic([1, 1])
+    expected, _ = simulate_both(traffic)
+    assert exists_bit(expected, sobs[0]) == 0
+    assert east_record(expected, sobs[0]) & 0x3F == 0
+    assert exists_bit(expected, sobs[1]) == 1
+    assert fail_run(expected, sobs[1]) == 1
+
+
+def test_fail_run_counts_across_aborted_attempts():
+    """An aborted attempt is no block: the run goes on over it."""
+    traffic = identity_traffic(4)
+    traffic.packet(ADDRESS_CONTROL, [1])
+    traffic.packet(ADDRESS_OCC_MIN, [OCC_MIN_FAIL])
+    first = traffic.block(0)
+    traffic.block(1, stop=100, expect=False)
+    traffic.idle(3)
+    second = traffic.block(1)
+    third = traffic.block(2)
+    expected, engine = simulate_both(traffic)
+    assert len(engine.aborts) == 1
+    assert [fail_run(expected, sob) for sob in (first, second, third)] == [0, 1, 2]
+
+
+@pytest.mark.parametrize("during", ["between", "in_flight"])
+def test_reset_clears_fail_run(during):
+    """Failing blocks, a reset (between blocks, or while a failing block's
+    decisions leave), then failing blocks: the count starts again."""
+    traffic, sobs = occupancy_traffic([1, 1, 1])
+    idle_after_records(traffic, sobs)
+    if during == "in_flight":
+        cut = traffic.block(3, expect=False)
+        traffic.idle_until(cut + 1152 + 100)
+    traffic.reset(2)
+    traffic.idle_until(traffic.ready)
+    traffic.packet(ADDRESS_CONTROL, [1])
+    traffic.packet(ADDRESS_OCC_MIN, [OCC_MIN_FAIL])
+    after = [traffic.block(b) for b in range(3)]
+    expected, engine = simulate_both(traffic)
+    assert [fail_run(expected, sob) for sob in sobs] == [0, 1, 2]
+    assert [fail_run(expected, sob) for sob in after] == [0, 1, 2]
+    assert exists_bit(expected, after[0]) == 0
+
+
+def test_fail_run_cleared_by_mid_run_reset_in_saturation():
+    traffic, sobs = occupancy_traffic([1] * 33)
+    idle_after_records(traffic, sobs)
+    traffic.reset(12)
+    traffic.idle_until(traffic.ready)
+    traffic.packet(ADDRESS_CONTROL, [1])
+    traffic.packet(ADDRESS_OCC_MIN, [OCC_MIN_FAIL])
+    after = [traffic.block(b) for b in range(2)]
+    expected, _ = simulate_both(traffic)
+    assert fail_run(expected, sobs[-1]) == 31
+    assert [fail_run(expected, sob) for sob in after] == [0, 1]
+
+
+def test_release_1_1_record_has_zero_bits():
+    flags = [1, 1, 0, 1]
+    traffic, sobs = occupancy_traffic(flags)
+    expected, engine = simulate_both(traffic, rules=("E1",))
+    assert [fail_run(expected, sob) for sob in sobs] == [0, 0, 0, 0]
+    assert [fail_bit(expected, sob) for sob in sobs] == [0, 1, 1, 0]
+
+
+def test_fail_run_check_fails_on_wrong_counts():
+    flags = [1, 1, 1]
+    traffic, sobs = occupancy_traffic(flags)
+    expected, _ = simulate_both(traffic, rules=("E1",))
+    with pytest.raises(AssertionError):
+        assert [fail_run(expected, sob) for sob in sobs] == run_lengths(flags)
+
+
+def test_unknown_rule_is_refused():
+    with pytest.raises(ValueError):
+        Engine(rules=("E3",))
