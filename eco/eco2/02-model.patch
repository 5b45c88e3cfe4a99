diff --git a/model/anthem_model.py b/model/anthem_model.py
index 137447a..e79ca5d 100644
--- a/model/anthem_model.py
+++ b/model/anthem_model.py
@@ -39,6 +39,14 @@ FRAMING_COUNT_MAX = 15
 # 1.1's outputs, against which the checks on the release 1.1 RTL are made.
 RELEASE_1_2_RULES = ("E1", "E2")
 
+# Release 1.4 adds E3 (specification, Configuration packets and Adaptation):
+# bit 1 of the control register, fail_hold, reset value 0. Each block keeps
+# its own copy, taken at its w_sob as freeze is, and E1 drops block k's
+# update only when block k's copy is 1. E3 qualifies E1, so it is not taken
+# without it.
+RELEASE_1_4_RULES = ("E1", "E2", "E3")
+KNOWN_RULES = RELEASE_1_4_RULES
+
 ADDRESS_P = 40
 ADDRESS_MU_FFE = 41
 ADDRESS_MU_PF = 42
@@ -99,6 +107,7 @@ class Settings:
     err_limit: int = 64
     occ_min: int = 32
     freeze: int = 0
+    fail_hold: int = 0
 
     @classmethod
     def reset_values(cls, taps_count=FFE_TAPS):
@@ -132,6 +141,7 @@ class Settings:
             self.occ_min = value & 0x1FF
         elif address == ADDRESS_CONTROL:
             self.freeze = value & 1
+            self.fail_hold = (value >> 1) & 1
         else:
             return False
         return True
@@ -199,14 +209,17 @@ class AttemptLog:
 class Engine:
     """Cycle-by-cycle model of the west port, the configuration and the east schedule."""
 
-    def __init__(self, taps_count=FFE_TAPS, with_energy=True, rules=RELEASE_1_2_RULES):
-        unknown = set(rules) - set(RELEASE_1_2_RULES)
+    def __init__(self, taps_count=FFE_TAPS, with_energy=True, rules=RELEASE_1_4_RULES):
+        unknown = set(rules) - set(KNOWN_RULES)
         if unknown:
             raise ValueError(f"unknown rules {sorted(unknown)}")
+        if "E3" in rules and "E1" not in rules:
+            raise ValueError("rule E3 qualifies E1 and is not taken without it")
         self.taps_count = taps_count
         self.with_energy = with_energy
         self.drop_failed_updates = "E1" in rules
         self.record_fail_run = "E2" in rules
+        self.fail_hold_gates_drop = "E3" in rules
         self.outputs = {}
         self.unspecified = set()
         self.blocks = []
@@ -352,10 +365,12 @@ class Engine:
     def _apply_update(self, source, used_from):
         if source.update_state == "frozen":
             return
-        # A failing block's update is dropped as a frozen block's is
+        # A failing block's update is dropped as a frozen block's is (E1);
+        # under E3 only when the block's own copy of fail_hold is 1
         if self.drop_failed_updates and source.result["counters"]["fail"]:
-            source.update_state = "failed"
-            return
+            if source.settings.fail_hold or not self.fail_hold_gates_drop:
+                source.update_state = "failed"
+                return
         if source.epoch != self.epoch:
             source.update_state = "dropped"
             return
@@ -451,10 +466,11 @@ class Engine:
         return words
 
 
-def simulate(stimulus, taps_count=FFE_TAPS, with_energy=True, rules=RELEASE_1_2_RULES):
+def simulate(stimulus, taps_count=FFE_TAPS, with_energy=True, rules=RELEASE_1_4_RULES):
     """Run a stimulus (list of stim words, end word optional); return (expected, engine).
 
-    rules: the release 1.2 rules to apply (RELEASE_1_2_RULES); () gives release 1.1.
+    rules: the rules of releases 1.2 and 1.4 to apply (RELEASE_1_4_RULES);
+    RELEASE_1_2_RULES gives release 1.2 and () release 1.1.
     """
     engine = Engine(taps_count, with_energy, rules)
     cycles = 0
diff --git a/model/test_fail_hold.py b/model/test_fail_hold.py
new file mode 100644
index 0000000..2a64156
--- /dev/null
+++ b/model/test_fail_hold.py
@@ -0,0 +1,224 @@
+# Release 1.4 rule E3: bit 1 of the control register, fail_hold (reset value
+# 0). Each block keeps its own copy, taken at its w_sob as freeze is; E1
+# drops block k's update for its fail only when block k's copy is 1. With
+# fail_hold 0 the update rule is release 1.1's; E2 is the same for both values.
+
+import os
+
+# Pin the BLAS thread pool before numpy loads it
+for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
+    os.environ.setdefault(variable, "1")
+
+import pytest  # noqa: E402
+
+from anthem_model import (  # noqa: E402
+    ADDRESS_CONTROL,
+    ADDRESS_ERR_LIMIT,
+    ADDRESS_OCC_MIN,
+    RELEASE_1_2_RULES,
+    RELEASE_1_4_RULES,
+    Engine,
+    Settings,
+    simulate,
+)
+from test_engine import check_update_used_from, identity_traffic  # noqa: E402
+from test_fail_rules import (  # noqa: E402
+    CONTROL_FAIL_HOLD,
+    OCC_MIN_FAIL,
+    block_1_fails_traffic,
+    fail_run,
+    fails,
+    occupancy_traffic,
+    run_lengths,
+)
+
+CONTROL_FREEZE = 1
+
+
+def simulate_rules(traffic, rules):
+    traffic.finish()
+    return simulate(traffic.words, rules=rules)
+
+
+def block_1_fails_blocks(fail_hold, hold_at=None, hold_value=None):
+    """block_1_fails_traffic with its seven blocks; a write of register 46
+    with hold_value taken at block hold_at's w_sob, if given."""
+    traffic = block_1_fails_traffic(7, fail_hold=fail_hold)
+    for b in range(7):
+        if b == hold_at:
+            traffic.packet(ADDRESS_CONTROL, [hold_value])
+        traffic.block(b)
+    return traffic
+
+
+# The register
+
+@pytest.mark.parametrize("value, freeze, fail_hold", [
+    (0, 0, 0), (1, 1, 0), (2, 0, 1), (3, 1, 1), (0xFFC, 0, 0), (0xFFF, 1, 1)])
+def test_control_register_bits(value, freeze, fail_hold):
+    settings = Settings.reset_values()
+    assert settings.write(ADDRESS_CONTROL, value)
+    assert (settings.freeze, settings.fail_hold) == (freeze, fail_hold)
+
+
+def test_fail_hold_reset_value_is_0():
+    assert Settings.reset_values().fail_hold == 0
+    traffic = block_1_fails_traffic(7, fail_hold=0)
+    for b in range(7):
+        traffic.block(b)
+    _, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+    assert [log.settings.fail_hold for log in engine.blocks] == [0] * 7
+
+
+def test_reset_clears_fail_hold():
+    traffic = identity_traffic(2)
+    traffic.packet(ADDRESS_CONTROL, [CONTROL_FAIL_HOLD])
+    traffic.block(0)
+    traffic.idle(2000)
+    traffic.reset()
+    traffic.idle_until(traffic.ready)
+    traffic.block(1)
+    _, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+    assert [log.settings.fail_hold for log in engine.blocks] == [1, 0]
+
+
+# The update rule
+
+def block_1_fails(fail_hold, rules=RELEASE_1_4_RULES):
+    return simulate_rules(block_1_fails_blocks(fail_hold), rules)
+
+
+def test_fail_hold_0_applies_failing_update():
+    expected, engine = block_1_fails(0)
+    blocks = engine.blocks
+    assert fails(engine)[:4] == [0, 1, 0, 0]
+    assert blocks[1].settings.fail_hold == 0
+    assert blocks[1].update_state == "applied"
+    check_update_used_from(blocks, 1, 4)
+
+    # Release 1.1's update rule, with E2's records
+    release_1_1_with_e2, _ = simulate_rules(block_1_fails_blocks(0), ("E2",))
+    assert expected == release_1_1_with_e2
+
+
+def test_fail_hold_1_drops_failing_update():
+    expected, engine = block_1_fails(1)
+    blocks = engine.blocks
+    assert blocks[1].settings.fail_hold == 1
+    assert blocks[1].update_state == "failed"
+    assert blocks[5].settings.bank == blocks[4].settings.bank
+
+    # Release 1.2's rule E1
+    release_1_2, _ = simulate_rules(block_1_fails_blocks(1), RELEASE_1_2_RULES)
+    assert expected == release_1_2
+
+
+def test_fail_hold_decides_the_outputs():
+    expected_0, _ = block_1_fails(0)
+    expected_1, _ = block_1_fails(1)
+    assert expected_0 != expected_1
+
+    # Release 1.2 drops the update whatever fail_hold holds
+    release_1_2_0, _ = block_1_fails(0, RELEASE_1_2_RULES)
+    assert release_1_2_0 != expected_0
+
+
+def test_passing_blocks_do_not_read_fail_hold():
+    _, engine = simulate_rules(block_1_fails_blocks(1), RELEASE_1_4_RULES)
+    assert [log.update_state for log in engine.blocks[:3]] == ["applied", "failed", "applied"]
+    check_update_used_from(engine.blocks, 0, 4)
+    check_update_used_from(engine.blocks, 2, 4)
+
+
+# The copy taken at w_sob
+
+@pytest.mark.parametrize("change_at", [2, 3, 4])
+def test_copy_taken_at_w_sob(change_at):
+    """fail_hold 1 for block 1, which fails; fail_hold 0 written and taken at
+    block change_at's w_sob. Block 1's own copy drops its update; before block
+    4 completes the change drops it too."""
+    traffic = block_1_fails_blocks(1, hold_at=change_at, hold_value=0)
+    _, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+    blocks = engine.blocks
+    assert [log.settings.fail_hold for log in blocks] == [int(b < change_at) for b in range(7)]
+    assert blocks[1].update_state == "failed"
+    assert blocks[5].settings.bank == blocks[4].settings.bank
+
+
+def test_copy_0_kept_when_fail_hold_1_is_taken_after_completion():
+    """fail_hold 0 for block 1, which fails; fail_hold 1 is taken at block 5's
+    w_sob, after block 4 completed and applied block 1's update."""
+    traffic = block_1_fails_blocks(0, hold_at=5, hold_value=CONTROL_FAIL_HOLD)
+    expected, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+    assert engine.blocks[1].update_state == "applied"
+    check_update_used_from(engine.blocks, 1, 4)
+    same_traffic = block_1_fails_blocks(0, hold_at=5, hold_value=CONTROL_FAIL_HOLD)
+    release_1_2, release_1_2_engine = simulate_rules(same_traffic, RELEASE_1_2_RULES)
+    assert release_1_2_engine.blocks[1].update_state == "failed"
+    assert release_1_2 != expected
+
+
+def test_copy_1_of_failing_block_after_write_of_0_taken_later():
+    """Blocks 1 and 2 fail with copies 1 and 0: only block 1's update is dropped."""
+    traffic = block_1_fails_traffic(7)
+    traffic.block(0)
+    traffic.block(1)
+    traffic.packet(ADDRESS_CONTROL, [0])
+    traffic.packet(ADDRESS_OCC_MIN, [OCC_MIN_FAIL])
+    for b in range(2, 7):
+        traffic.block(b)
+    _, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+    blocks = engine.blocks
+    assert fails(engine)[1:3] == [1, 1]
+    assert [log.settings.fail_hold for log in blocks[1:3]] == [1, 0]
+    assert blocks[1].update_state == "failed"
+    assert blocks[2].update_state == "applied"
+
+
+# E2 is the same for both values
+
+@pytest.mark.parametrize("control", [CONTROL_FREEZE, CONTROL_FREEZE | CONTROL_FAIL_HOLD])
+def test_fail_run_same_for_both_values(control):
+    flags = [1, 1, 0, 1, 1, 1]
+    traffic, sobs = occupancy_traffic(flags, freeze=control)
+    expected, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+    assert fails(engine) == flags
+    assert [fail_run(expected, sob) for sob in sobs] == run_lengths(flags)
+
+
+def test_frozen_failing_block_same_for_both_values():
+    outputs = []
+    for control in (CONTROL_FREEZE, CONTROL_FREEZE | CONTROL_FAIL_HOLD):
+        traffic = identity_traffic(4)
+        traffic.packet(ADDRESS_CONTROL, [control])
+        traffic.packet(ADDRESS_OCC_MIN, [OCC_MIN_FAIL])
+        for b in range(4):
+            traffic.block(b)
+        expected, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+        assert all(log.update_state == "frozen" for log in engine.blocks)
+        outputs.append(expected)
+    assert outputs[0] == outputs[1]
+
+
+def test_write_of_fail_hold_alone_is_a_change():
+    """A write of register 46 that keeps freeze and changes only fail_hold, or
+    changes nothing, is a configuration change: it drops block 0's update.
+    The highest err_limit keeps every block from failing."""
+    for value in (CONTROL_FAIL_HOLD, 0):
+        traffic = identity_traffic(6)
+        traffic.packet(ADDRESS_ERR_LIMIT, [511])
+        traffic.block(0)
+        traffic.block(1)
+        traffic.packet(ADDRESS_CONTROL, [value])
+        for b in range(2, 6):
+            traffic.block(b)
+        _, engine = simulate_rules(traffic, RELEASE_1_4_RULES)
+        assert not any(fails(engine))
+        assert engine.blocks[0].update_state == "dropped"
+        assert engine.blocks[2].update_state == "applied"
+
+
+def test_e3_needs_e1():
+    with pytest.raises(ValueError):
+        Engine(rules=("E2", "E3"))
+    assert set(RELEASE_1_4_RULES) == {"E1", "E2", "E3"}
diff --git a/model/test_fail_rules.py b/model/test_fail_rules.py
index 8fb6cf2..0bbdcfb 100644
--- a/model/test_fail_rules.py
+++ b/model/test_fail_rules.py
@@ -16,7 +16,7 @@ from anthem_model import (  # noqa: E402
     ADDRESS_ERR_THRESHOLD,
     ADDRESS_OCC_MIN,
     RECORD_START,
-    RELEASE_1_2_RULES,
+    RELEASE_1_4_RULES,
     Engine,
     simulate,
 )
@@ -36,8 +36,13 @@ OCC_MIN_PASS = 0
 # 24 with the taps as written: at this limit block 1 alone fails, by one error
 LIMIT_BLOCK_1_FAILS = 163
 
+# Control register (address 46) with fail_hold 1 and freeze 0: since release
+# 1.4 (E3) a failing block's update is dropped only when its copy of
+# fail_hold is 1
+CONTROL_FAIL_HOLD = 2
 
-def simulate_both(traffic, rules=RELEASE_1_2_RULES):
+
+def simulate_both(traffic, rules=RELEASE_1_4_RULES):
     """Expected words and engine with the given rules, from a finished traffic."""
     traffic.finish()
     return simulate(traffic.words, rules=rules)
@@ -70,9 +75,11 @@ def run_lengths(fail_flags):
 
 # E1: a failing block's update
 
-def block_1_fails_traffic(blocks):
+def block_1_fails_traffic(blocks, fail_hold=1):
     traffic = strong_traffic(blocks)
     traffic.packet(ADDRESS_ERR_LIMIT, [LIMIT_BLOCK_1_FAILS])
+    if fail_hold:
+        traffic.packet(ADDRESS_CONTROL, [CONTROL_FAIL_HOLD])
     return traffic
 
 
@@ -278,4 +285,4 @@ def test_fail_run_check_fails_on_wrong_counts():
 
 def test_unknown_rule_is_refused():
     with pytest.raises(ValueError):
-        Engine(rules=("E3",))
+        Engine(rules=("E4",))
