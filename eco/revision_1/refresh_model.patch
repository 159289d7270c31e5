Revision 1 reference model: clearing REFRESH_EN

A refresh sequence in which REFRESH_EN is cleared before its REFA still sends its PREA and holds the
subchannel until tRFC after the cycle of the REFA, but leaves the REFA out and does not count it in
REFRESHES. The decision reads the block's own 4-bit owed count, which a REFA lowers and which wraps below
zero, so revision 0 keeps both faults that the interface's "Clearing REFRESH_EN" section describes: the REFA
after a clear, and the wrap to 15 when a set follows the clear inside the sequence. The monitor measures how
far the REFAs run ahead of the schedule that restarts at each set, and flags every REFA ahead of it or sent
with REFRESH_EN clear. Counted that way, revision 0's wrap puts 16 REFAs ahead when idle (the wrapped REFA
and the 15 after it) and 13 under traffic.

Changed expectation

test_sequence_ends_after_refresh_is_disabled clears REFRESH_EN five cycles after a revision 1 sequence is
decided. That sequence now leaves its REFA out, so the test expects no REFA and a REFRESHES count of 0,
where it expected one of each.

--- a/model/lpddr6_mc_model.py
+++ b/model/lpddr6_mc_model.py
@@ -360,6 +360,7 @@
 REFRESH_SLACK = 8
 FORCED_OWED = 4
 MOST_OWED = 8
+OWED_MASK = 0xF
 
 
 def precharge_wait(timing):
@@ -417,6 +418,8 @@
         self.settled_since = None
         self.refreshes = []
         self.most_owed = 0
+        self.most_ahead = 0
+        self.fell_due = False
         self.violations = []
 
     def clock(self, cycle, ctrl, timing, refa=False):
@@ -440,7 +443,8 @@
 
         # Add the REFA that falls due
         elapsed = cycle - self.start
-        if enabled and elapsed > 0 and elapsed % self.interval == 0:
+        self.fell_due = enabled and elapsed > 0 and elapsed % self.interval == 0
+        if self.fell_due:
             self.owed += 1
             if self.owed > 0:
                 self.dues.append(cycle)
@@ -457,6 +461,7 @@
 
         # Check the owed count
         self.most_owed = max(self.most_owed, self.owed)
+        self.most_ahead = max(self.most_ahead, -self.owed)
         if self.owed > MOST_OWED:
             self.violations.append(f"cycle {cycle}: {self.owed} REFAs owed")
         if self.eager and self.settled_since is not None and self.owed > 1:
@@ -471,6 +476,12 @@
                 due = self.dues.popleft()
         self.refreshes.append((due, cycle))
 
+        # Check against the schedule that restarts when REFRESH_EN is set
+        if not self.enabled:
+            self.violations.append(f"cycle {cycle}: REFA with REFRESH_EN clear")
+        elif self.owed < 0:
+            self.violations.append(f"cycle {cycle}: REFA {-self.owed} ahead of the schedule")
+
         # Check the wait once settled, and the drain spacing before that
         if self.eager and self.settled_since is not None:
             if due is not None and cycle - due > refresh_wait_bound(timing):
@@ -498,30 +509,53 @@
         self.prea_wait = prea_wait
         self.monitor = RefreshMonitor(start, registers.read(REG_CTRL), registers.timing)
         self.refa_cycle = None
+        self.cleared = False
         self.free_from = start
+        self.owed = 0
         self.decisions = []
+        self.precharges = []
+        self.left_out = []
 
     def step(self, waiting=False):
         cycle = self.cycle
         timing = self.registers.timing
-        refa = cycle == self.refa_cycle
+        enabled = self.registers.refresh_enabled
+
+        # Leave out the REFA of a sequence in which REFRESH_EN was cleared, from revision 1 on
+        in_sequence = self.refa_cycle is not None and cycle <= self.refa_cycle
+        if in_sequence and not enabled and self.registers.revision >= 1:
+            self.cleared = True
+        refa = cycle == self.refa_cycle and not self.cleared
+        if cycle == self.refa_cycle and self.cleared:
+            self.left_out.append(cycle)
+
         self.monitor.clock(cycle, self.registers.read(REG_CTRL), timing, refa)
         if refa:
             self.registers.count(REG_REFRESHES)
 
+        # Keep the block's own 4-bit owed count
+        # A REFA that finds it empty wraps it to 15, which only revision 0 lets happen.
+        if not enabled:
+            self.owed = 0
+        elif self.monitor.fell_due and not refa:
+            if self.owed != MOST_OWED:
+                self.owed = (self.owed + 1) & OWED_MASK
+        elif refa and not self.monitor.fell_due:
+            self.owed = (self.owed - 1) & OWED_MASK
+
         # Decide, then fix the sequence with the timing of this cycle
-        owed = self.monitor.owed
-        if cycle >= self.free_from and refresh_decision(self.registers.refresh_enabled,
-                                                        self.registers.refresh_eager,
-                                                        owed, waiting):
+        if cycle >= self.free_from and refresh_decision(enabled, self.registers.refresh_eager,
+                                                        self.owed, waiting):
             wait = precharge_wait(timing) if self.prea_wait is None else self.prea_wait(cycle)
             if not 0 <= wait <= precharge_wait(timing):
                 raise ValueError(f"a PREA wait of {wait} cycles is over tPRE")
 
             # Spend the whole slack between tRP and the REFA, the latest the interface allows
             self.refa_cycle = cycle + wait + timing.tRP + REFRESH_SLACK
+            self.cleared = False
             self.free_from = self.refa_cycle + timing.tRFC
             self.decisions.append(cycle)
+            self.precharges.append(cycle + wait)
 
         self.cycle += 1
 
--- a/model/test_lpddr6_mc_model.py
+++ b/model/test_lpddr6_mc_model.py
@@ -17,6 +17,7 @@
                              SubchannelRefresh, eager_bounds, eager_interval_met, owed_refreshes,
                              precharge_wait, refresh_decision, refresh_due, refresh_span,
                              refresh_wait_bound)
+from lpddr6_mc_model import FORCED_OWED
 
 MODEL_DIR = Path(__file__).resolve().parent
 VECTORS = MODEL_DIR.parent / "tests/cases/address_map_vectors.hex"
@@ -589,8 +590,8 @@
     due = refresh_due(START, 1, TREFI)
     monitor = SubchannelRefresh(registers, start=START).run(START + 3 * TREFI,
                                                             writes=[(due + 5, REG_CTRL, 0x0)])
-    assert [cycle for _, cycle in monitor.refreshes] == [due + 62]
-    assert registers.read(REG_REFRESHES) == 1
+    assert monitor.refreshes == []
+    assert registers.read(REG_REFRESHES) == 0
 
 
 def test_short_refresh_interval_breaks_the_wait_bound():
@@ -602,3 +603,161 @@
     assert max(monitor.waits()) > 62
     assert len(monitor.violations) > 10
     assert monitor.violations[0].endswith("waited 63 cycles")
+
+
+# Clearing REFRESH_EN
+
+def clear_and_set(revision, restart_offset, ctrl=0x1, waiting=False, interval=TREFI):
+    registers = RegisterFile(revision)
+    registers.write(REG_CTRL, ctrl)
+    registers.write(REG_TIMING3, timing3(250, interval))
+    refresh = SubchannelRefresh(registers, start=START)
+    decision = refresh_due(START, FORCED_OWED if waiting else 1, interval)
+    restart = decision + restart_offset
+    writes = [(decision + 5, REG_CTRL, 0x0), (restart, REG_CTRL, ctrl)]
+    return registers, refresh, decision, restart, writes
+
+
+@pytest.mark.parametrize("clear, kept", [(1, False), (38, False), (62, False), (63, True)])
+def test_clear_inside_a_sequence_leaves_the_refa_out(clear, kept):
+    registers = RegisterFile(1)
+    refresh = SubchannelRefresh(registers, start=START)
+    due = refresh_due(START, 1, TREFI)
+    monitor = refresh.run(START + 4 * TREFI, writes=[(due + clear, REG_CTRL, 0x0)])
+
+    # Send the PREA and hold the subchannel whether or not the REFA goes out
+    assert refresh.decisions == [due]
+    assert refresh.precharges == [due + 38]
+    assert refresh.free_from == due + 62 + 250
+    assert monitor.violations == []
+    if kept:
+        assert monitor.refreshes == [(due, due + 62)]
+        assert refresh.left_out == []
+    else:
+        assert monitor.refreshes == []
+        assert refresh.left_out == [due + 62]
+    assert registers.read(REG_REFRESHES) == len(monitor.refreshes)
+
+
+def test_revision_0_sends_the_refa_after_a_clear():
+    registers = RegisterFile(0)
+    refresh = SubchannelRefresh(registers, start=START)
+    due = refresh_due(START, 1, TREFI)
+    monitor = refresh.run(START + 4 * TREFI, writes=[(due + 5, REG_CTRL, 0x0)])
+    assert refresh.precharges == [due + 38]
+    assert refresh.left_out == []
+    assert monitor.refreshes == [(None, due + 62)]
+    assert registers.read(REG_REFRESHES) == 1
+    assert monitor.violations == [f"cycle {due + 62}: REFA with REFRESH_EN clear"]
+
+
+@pytest.mark.parametrize("revision", [0, 1])
+def test_clear_then_set_inside_a_sequence(revision):
+    registers, refresh, decision, restart, writes = clear_and_set(revision, 30)
+    monitor = refresh.run(decision + 63, writes=writes)
+    assert refresh.precharges == [decision + 38]
+    assert refresh.free_from == decision + 62 + 250
+    if revision == 0:
+        # Lower the emptied count, which wraps to 15
+        assert monitor.refreshes == [(None, decision + 62)]
+        assert refresh.owed == 15
+        assert monitor.violations == [f"cycle {decision + 62}: REFA 1 ahead of the schedule"]
+    else:
+        assert monitor.refreshes == []
+        assert refresh.left_out == [decision + 62]
+        assert refresh.owed == 0
+        assert monitor.violations == []
+
+
+@pytest.mark.parametrize("waiting, back_to_back", [(True, 12), (False, 15)])
+def test_revision_0_wrap_refreshes_back_to_back(waiting, back_to_back):
+    # Use a tREFI long enough that no REFA falls due during the run
+    interval = 8000
+    registers, refresh, decision, restart, writes = clear_and_set(0, 30, waiting=waiting,
+                                                                  interval=interval)
+    monitor = refresh.run(restart + interval, waiting=waiting, writes=writes)
+    refas = [cycle for _, cycle in monitor.refreshes]
+    assert refas == [decision + 62 + 312 * number for number in range(1 + back_to_back)]
+    assert refresh.owed == 15 - back_to_back
+    assert monitor.most_ahead == 1 + back_to_back
+
+
+@pytest.mark.parametrize("restart_offset", [6, 40, 62, 400])
+@pytest.mark.parametrize("ctrl, waiting", [(0x1, False), (0x3, True)])
+def test_set_restarts_the_schedule(restart_offset, ctrl, waiting):
+    registers, refresh, decision, restart, writes = clear_and_set(1, restart_offset, ctrl=ctrl)
+    monitor = refresh.run(restart + 3 * TREFI + 63, waiting=waiting, writes=writes)
+
+    # Send nothing before restart + tREFI, then each REFA as it falls due
+    dues = [refresh_due(restart, number, TREFI) for number in (1, 2, 3)]
+    assert refresh.decisions == [decision] + dues
+    assert monitor.refreshes == [(due, due + 62) for due in dues]
+    assert refresh.left_out == [decision + 62]
+    assert monitor.start == restart
+    assert monitor.most_ahead == 0
+    assert monitor.violations == []
+
+
+@pytest.mark.parametrize("revision, waiting, most_ahead", [
+    (0, True, 13),
+    (0, False, 16),
+    (1, True, 0),
+    (1, False, 0),
+])
+def test_refas_ahead_of_the_schedule(revision, waiting, most_ahead):
+    registers, refresh, decision, restart, writes = clear_and_set(revision, 30, waiting=waiting)
+    monitor = refresh.run(restart + 4 * TREFI, waiting=waiting, writes=writes)
+
+    # Count the wrapped REFA too, as it goes out after the set
+    assert monitor.most_ahead == most_ahead
+    if revision == 0:
+        assert monitor.violations[0] == f"cycle {decision + 62}: REFA 1 ahead of the schedule"
+    else:
+        assert monitor.violations == []
+
+
+@pytest.mark.parametrize("revision, refreshes", [(0, 19), (1, 3)])
+def test_refreshes_counter_after_clear_and_set(revision, refreshes):
+    registers, refresh, decision, restart, writes = clear_and_set(revision, 30)
+    monitor = refresh.run(restart + 3 * TREFI + 63, writes=writes)
+    assert len(monitor.refreshes) == refreshes
+    assert registers.read(REG_REFRESHES) == refreshes
+    assert refresh.left_out == ([] if revision == 0 else [decision + 62])
+
+
+def test_clear_and_set_with_random_traffic():
+    rng = random.Random(11)
+
+    # Clear just after a REFA falls due, and lengthen tRP so that most clears land in a sequence
+    timing0 = 0x0426_FF10
+    writes = []
+    cycle = START
+    for _ in range(40):
+        cycle += rng.randint(1, 3) * TREFI + rng.randint(0, 300)
+        writes.append((cycle, REG_CTRL, 0x0))
+        cycle += rng.randint(1, 300)
+        writes.append((cycle, REG_CTRL, rng.choice([0x1, 0x3])))
+    traffic = [rng.random() < 0.7 for _ in range(cycle + 2 * TREFI)]
+    waits = [rng.randint(0, 38) for _ in range(cycle + 2 * TREFI)]
+
+    runs = {}
+    for revision in (0, 1):
+        registers = RegisterFile(revision)
+        registers.write(REG_TIMING0, timing0)
+        refresh = SubchannelRefresh(registers, start=START, prea_wait=lambda cycle: waits[cycle])
+        monitor = refresh.run(cycle + 2 * TREFI, waiting=lambda cycle: traffic[cycle],
+                              writes=writes)
+        runs[revision] = (refresh, monitor, registers.read(REG_REFRESHES))
+        print(f"revision {revision}: {len(monitor.refreshes)} REFAs, "
+              f"{len(refresh.left_out)} left out, {monitor.most_ahead} ahead at most")
+
+    refresh, monitor, counted = runs[1]
+    assert refresh.left_out
+    assert monitor.violations == []
+    assert monitor.most_ahead == 0
+    assert counted == len(monitor.refreshes)
+
+    refresh, monitor, counted = runs[0]
+    assert monitor.violations
+    assert monitor.most_ahead > 0
+    assert counted == len(monitor.refreshes)
