Revision 1 reference model

The register file as software sees it, for both revisions (CTRL bit 1 REFRESH_EAGER, REVISION at 0x0C),
the refresh decision of revision 0 and of eager refresh, the owed count against the tREFI timeline, and the
bounds of the interface as functions of the timing registers, with tests of their own. Revision 0 stays the
default, so the existing tests run unchanged.

--- a/model/lpddr6_mc_model.py
+++ b/model/lpddr6_mc_model.py
@@ -1,5 +1,6 @@
 # LPDDR6 controller reference model
 
+from collections import deque
 from dataclasses import dataclass, field
 
 OKAY = 0b00
@@ -109,14 +110,157 @@
     return [request for _, request in indexed]
 
 
+# Register file
+
+WORD_MASK = 0xFFFF_FFFF
+
+REG_ID = 0x00
+REG_CTRL = 0x04
+REG_STATUS = 0x08
+REG_REVISION = 0x0C
+REG_TIMING0 = 0x10
+REG_TIMING1 = 0x14
+REG_TIMING2 = 0x18
+REG_TIMING3 = 0x1C
+REG_READ_BURSTS = 0x20
+REG_WRITE_BURSTS = 0x24
+REG_ZERO_BURSTS = 0x28
+REG_META_COMMANDS = 0x2C
+REG_REFRESHES = 0x30
+REG_ERRORS = 0x34
+
+ID_VALUE = 0x4C36_4D43
+CTRL_REFRESH_EN = 1 << 0
+CTRL_REFRESH_EAGER = 1 << 1
+REVISIONS = (0, 1)
+
+TIMING_REGISTERS = (REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3)
+COUNTERS = (REG_READ_BURSTS, REG_WRITE_BURSTS, REG_ZERO_BURSTS, REG_META_COMMANDS,
+            REG_REFRESHES, REG_ERRORS)
+RESET_VALUES = {
+    REG_CTRL: CTRL_REFRESH_EN,
+    REG_TIMING0: 0x0426_1010,
+    REG_TIMING1: 0x0908_071E,
+    REG_TIMING2: 0x1010_060C,
+    REG_TIMING3: 0x0D8A_00FA,
+}
+
+
+@dataclass(frozen=True)
+class Timing:
+    tRCD: int
+    tRP: int
+    tRAS: int
+    tRRD: int
+    tWR: int
+    tRTP: int
+    tWTR: int
+    tRTW: int
+    RL: int
+    WL: int
+    tFAW: int
+    tMD: int
+    tRFC: int
+    tREFI: int
+
+    @classmethod
+    def from_words(cls, timing0, timing1, timing2, timing3):
+        def fields(word):
+            return [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]
+        return cls(*fields(timing0), *fields(timing1), *fields(timing2),
+                   timing3 & 0xFFFF, (timing3 >> 16) & 0xFFFF)
+
+
+DEFAULT_TIMING = Timing.from_words(*(RESET_VALUES[offset] for offset in TIMING_REGISTERS))
+
+
+class RegisterFile:
+    def __init__(self, revision=0):
+        if revision not in REVISIONS:
+            raise ValueError(f"revision {revision} is not modelled")
+        self.revision = revision
+        self.status = 0
+        self.controller_reset()
+
+    # Resets
+
+    def controller_reset(self):
+        self.values = dict(RESET_VALUES)
+        self.counters = dict.fromkeys(COUNTERS, 0)
+        self.timing = DEFAULT_TIMING
+
+    def register_port_reset(self):
+        # Leave every register and counter alone, as they all sit in the clk domain
+        pass
+
+    # Register port, with address bits 1 and 0 ignored
+
+    @property
+    def ctrl_mask(self):
+        if self.revision >= 1:
+            return CTRL_REFRESH_EN | CTRL_REFRESH_EAGER
+        return CTRL_REFRESH_EN
+
+    def read(self, address):
+        offset = address & 0xFC
+        if offset == REG_ID:
+            return ID_VALUE
+        if offset == REG_STATUS:
+            return self.status & 0xF
+        if offset == REG_REVISION and self.revision >= 1:
+            return self.revision
+        if offset in self.counters:
+            return self.counters[offset]
+        return self.values.get(offset, 0)
+
+    def write(self, address, value):
+        offset = address & 0xFC
+        if offset == REG_CTRL:
+            value &= self.ctrl_mask
+        elif offset not in TIMING_REGISTERS:
+            return
+        self.values[offset] = value & WORD_MASK
+        self.timing = Timing.from_words(*(self.values[word] for word in TIMING_REGISTERS))
+
+    def count(self, offset, events=1):
+        self.counters[offset] = (self.counters[offset] + events) & WORD_MASK
+
+    # Fields
+
+    @property
+    def refresh_enabled(self):
+        return bool(self.values[REG_CTRL] & CTRL_REFRESH_EN)
+
+    @property
+    def refresh_eager(self):
+        return bool(self.values[REG_CTRL] & CTRL_REFRESH_EAGER)
+
+
+def counter_property(offset):
+    def get(model):
+        return model.registers.counters[offset]
+
+    def put(model, value):
+        model.registers.counters[offset] = value & WORD_MASK
+
+    return property(get, put)
+
+
 class ControllerModel:
-    def __init__(self, initial=None):
+    read_bursts = counter_property(REG_READ_BURSTS)
+    write_bursts = counter_property(REG_WRITE_BURSTS)
+    zero_bursts = counter_property(REG_ZERO_BURSTS)
+    errors = counter_property(REG_ERRORS)
+
+    def __init__(self, initial=None, revision=0):
         self.array = {}
         self.initial = initial or (lambda key: ZERO_BURST)
-        self.read_bursts = 0
-        self.write_bursts = 0
-        self.zero_bursts = 0
-        self.errors = 0
+        self.registers = RegisterFile(revision)
+
+    # Controller reset, which keeps the DRAM and its marks
+
+    def controller_reset(self):
+        self.registers.controller_reset()
 
     # DRAM array, addressed by (sub, bank, row, col)
 
@@ -209,3 +353,183 @@
                                    request.length, request.size)
                 reads.append((request.ident, result))
         return reads, writes
+
+
+# Refresh bounds
+
+REFRESH_SLACK = 8
+FORCED_OWED = 4
+MOST_OWED = 8
+
+
+def precharge_wait(timing):
+    return max(timing.tRAS, timing.WL + 2 + timing.tWR, timing.tMD, timing.tRTP, 8)
+
+
+def refresh_wait_bound(timing):
+    return precharge_wait(timing) + timing.tRP + REFRESH_SLACK
+
+
+def refresh_span(timing):
+    return timing.tRFC + refresh_wait_bound(timing)
+
+
+def eager_interval_met(timing):
+    return timing.tREFI >= refresh_span(timing)
+
+
+def eager_bounds(timing):
+    # Refuse a tREFI under the condition, since the interface then gives no bound at all
+    if not eager_interval_met(timing):
+        raise ValueError(f"tREFI {timing.tREFI} is under tRFC + tPRE + tRP + 8 = "
+                         f"{refresh_span(timing)}, so eager refresh has no bound")
+    return refresh_wait_bound(timing), 1
+
+
+def refresh_due(start, number, interval):
+    return start + number * interval
+
+
+def owed_refreshes(cycle, start, interval, issued, carried=0):
+    return carried + (cycle - start) // interval - issued
+
+
+def refresh_decision(enabled, eager, owed, waiting):
+    if not enabled or owed < 1:
+        return False
+    if eager:
+        return True
+    return not waiting or owed >= FORCED_OWED
+
+
+# Owed count of one subchannel against the tREFI timeline, and the bounds checked on it
+
+class RefreshMonitor:
+    def __init__(self, start, ctrl, timing):
+        self.start = start
+        self.interval = timing.tREFI
+        self.enabled = bool(ctrl & CTRL_REFRESH_EN)
+        self.eager = False
+        self.owed = 0
+        self.dues = deque()
+        self.last_refa = None
+        self.eager_since = None
+        self.settled_since = None
+        self.refreshes = []
+        self.most_owed = 0
+        self.violations = []
+
+    def clock(self, cycle, ctrl, timing, refa=False):
+        enabled = bool(ctrl & CTRL_REFRESH_EN)
+        eager = enabled and bool(ctrl & CTRL_REFRESH_EAGER)
+
+        # Restart the count on enable or on a new tREFI, keeping what is owed
+        if enabled and (not self.enabled or timing.tREFI != self.interval):
+            self.start = cycle
+        if not enabled:
+            self.owed = 0
+            self.dues.clear()
+        self.enabled = enabled
+        self.interval = timing.tREFI
+
+        # Follow the eager state
+        if eager and not self.eager:
+            self.eager_since = cycle
+            self.settled_since = None
+        self.eager = eager
+
+        # Add the REFA that falls due
+        elapsed = cycle - self.start
+        if enabled and elapsed > 0 and elapsed % self.interval == 0:
+            self.owed += 1
+            if self.owed > 0:
+                self.dues.append(cycle)
+
+        if refa:
+            self.take_refa(cycle, timing)
+
+        # Hold back the wait and owed bounds until nothing is owed and the last tRFC has run out.
+        # A REFA owed when the bit is set, or falling due during a drain, waits behind the REFA
+        # before it and that REFA's tRFC, so it is held to the drain spacing instead.
+        quiet = self.last_refa is None or cycle >= self.last_refa + timing.tRFC
+        if self.eager and self.settled_since is None and self.owed <= 0 and quiet:
+            self.settled_since = cycle
+
+        # Check the owed count
+        self.most_owed = max(self.most_owed, self.owed)
+        if self.owed > MOST_OWED:
+            self.violations.append(f"cycle {cycle}: {self.owed} REFAs owed")
+        if self.eager and self.settled_since is not None and self.owed > 1:
+            self.violations.append(f"cycle {cycle}: {self.owed} REFAs owed with eager refresh")
+
+    def take_refa(self, cycle, timing):
+        # Count a REFA against the oldest owed one, or as one ahead while nothing is owed
+        due = None
+        if self.enabled:
+            self.owed -= 1
+            if self.dues:
+                due = self.dues.popleft()
+        self.refreshes.append((due, cycle))
+
+        # Check the wait once settled, and the drain spacing before that
+        if self.eager and self.settled_since is not None:
+            if due is not None and cycle - due > refresh_wait_bound(timing):
+                self.violations.append(f"cycle {cycle}: REFA due in cycle {due} waited "
+                                       f"{cycle - due} cycles")
+        elif self.eager:
+            since = self.eager_since
+            if self.last_refa is not None:
+                since = max(since, self.last_refa)
+            if cycle - since > refresh_span(timing):
+                self.violations.append(f"cycle {cycle}: REFA {cycle - since} cycles after "
+                                       f"cycle {since} while draining")
+        self.last_refa = cycle
+
+    def waits(self):
+        return [cycle - due for due, cycle in self.refreshes if due is not None]
+
+
+# Refresh decision of one subchannel, with every sequence as slow as the interface allows
+
+class SubchannelRefresh:
+    def __init__(self, registers, start=0, prea_wait=None):
+        self.registers = registers
+        self.cycle = start
+        self.prea_wait = prea_wait
+        self.monitor = RefreshMonitor(start, registers.read(REG_CTRL), registers.timing)
+        self.refa_cycle = None
+        self.free_from = start
+        self.decisions = []
+
+    def step(self, waiting=False):
+        cycle = self.cycle
+        timing = self.registers.timing
+        refa = cycle == self.refa_cycle
+        self.monitor.clock(cycle, self.registers.read(REG_CTRL), timing, refa)
+        if refa:
+            self.registers.count(REG_REFRESHES)
+
+        # Decide, then fix the sequence with the timing of this cycle
+        owed = self.monitor.owed
+        if cycle >= self.free_from and refresh_decision(self.registers.refresh_enabled,
+                                                        self.registers.refresh_eager,
+                                                        owed, waiting):
+            wait = precharge_wait(timing) if self.prea_wait is None else self.prea_wait(cycle)
+            if not 0 <= wait <= precharge_wait(timing):
+                raise ValueError(f"a PREA wait of {wait} cycles is over tPRE")
+
+            # Spend the whole slack between tRP and the REFA, the latest the interface allows
+            self.refa_cycle = cycle + wait + timing.tRP + REFRESH_SLACK
+            self.free_from = self.refa_cycle + timing.tRFC
+            self.decisions.append(cycle)
+
+        self.cycle += 1
+
+    def run(self, until, waiting=False, writes=()):
+        pending = deque(sorted(writes))
+        while self.cycle < until:
+            while pending and pending[0][0] <= self.cycle:
+                _, address, value = pending.popleft()
+                self.registers.write(address, value)
+            self.step(waiting(self.cycle) if callable(waiting) else waiting)
+        return self.monitor
--- a/model/test_lpddr6_mc_model.py
+++ b/model/test_lpddr6_mc_model.py
@@ -1,7 +1,9 @@
 # Reference model tests
 
+import random
 import subprocess
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import pytest
@@ -9,6 +11,12 @@
 from lpddr6_mc_model import (BURST_FIXED, BURST_INCR, BURST_WRAP, DECERR, FULL_STROBE,
                              KIND_APERTURE, KIND_DATA, KIND_ERROR, OKAY, SLVERR, ZERO_BURST,
                              ControllerModel, Request, aperture_address, data_address, decode)
+from lpddr6_mc_model import (DEFAULT_TIMING, ID_VALUE, REG_CTRL, REG_ERRORS, REG_ID,
+                             REG_READ_BURSTS, REG_REFRESHES, REG_REVISION, REG_STATUS,
+                             REG_TIMING0, REG_TIMING1, REG_TIMING3, RefreshMonitor, RegisterFile,
+                             SubchannelRefresh, eager_bounds, eager_interval_met, owed_refreshes,
+                             precharge_wait, refresh_decision, refresh_due, refresh_span,
+                             refresh_wait_bound)
 
 MODEL_DIR = Path(__file__).resolve().parent
 VECTORS = MODEL_DIR.parent / "tests/cases/address_map_vectors.hex"
@@ -283,3 +291,314 @@
     subprocess.run([sys.executable, str(MODEL_DIR / "make_vectors.py"), "--output", str(output)],
                    check=True, cwd=MODEL_DIR)
     assert output.read_text() == VECTORS.read_text()
+
+
+# Registers
+
+def timing3(tRFC, tREFI):
+    return (tREFI << 16) | tRFC
+
+
+@pytest.mark.parametrize("revision, address, value, expected", [
+    (0, REG_CTRL, 0xFFFF_FFFE, 0x0),
+    (1, REG_CTRL, 0xFFFF_FFFE, 0x2),
+    (0, REG_CTRL, 0xFFFF_FFFF, 0x1),
+    (1, REG_CTRL, 0xFFFF_FFFF, 0x3),
+    (0, REG_REVISION, 0xFFFF_FFFF, 0x0),
+    (1, REG_REVISION, 0xFFFF_FFFF, 0x1),
+])
+def test_register_write_then_read(revision, address, value, expected):
+    registers = RegisterFile(revision)
+    registers.write(address, value)
+    assert registers.read(address) == expected
+
+
+@pytest.mark.parametrize("revision", [0, 1])
+def test_register_reset_values(revision):
+    registers = RegisterFile(revision)
+    assert registers.read(REG_ID) == ID_VALUE
+    assert registers.read(REG_CTRL) == 0x1
+    assert registers.read(REG_REVISION) == revision
+    assert [registers.read(offset) for offset in range(REG_TIMING0, REG_TIMING3 + 4, 4)] == \
+        [0x0426_1010, 0x0908_071E, 0x1010_060C, 0x0D8A_00FA]
+    assert [registers.read(offset) for offset in range(REG_READ_BURSTS, REG_ERRORS + 4, 4)] == [0] * 6
+    assert registers.timing == DEFAULT_TIMING
+    assert (DEFAULT_TIMING.tRCD, DEFAULT_TIMING.tRP, DEFAULT_TIMING.tRAS, DEFAULT_TIMING.tRRD) == \
+        (16, 16, 38, 4)
+    assert (DEFAULT_TIMING.tWR, DEFAULT_TIMING.tRTP, DEFAULT_TIMING.tWTR, DEFAULT_TIMING.tRTW) == \
+        (30, 7, 8, 9)
+    assert (DEFAULT_TIMING.RL, DEFAULT_TIMING.WL, DEFAULT_TIMING.tFAW, DEFAULT_TIMING.tMD) == \
+        (12, 6, 16, 16)
+    assert (DEFAULT_TIMING.tRFC, DEFAULT_TIMING.tREFI) == (250, 3466)
+
+
+def test_controller_reset_clears_eager_refresh():
+    registers = RegisterFile(1)
+    registers.write(REG_CTRL, 0x3)
+    registers.write(REG_TIMING3, timing3(200, 1000))
+    registers.count(REG_REFRESHES, 5)
+    registers.controller_reset()
+    assert registers.read(REG_CTRL) == 0x1
+    assert registers.read(REG_TIMING3) == 0x0D8A_00FA
+    assert registers.read(REG_REFRESHES) == 0
+    assert registers.read(REG_REVISION) == 1
+    assert not registers.refresh_eager
+
+
+def test_register_port_reset_keeps_registers():
+    registers = RegisterFile(1)
+    registers.write(REG_CTRL, 0x3)
+    registers.write(REG_TIMING1, 0x0908_0720)
+    registers.count(REG_REFRESHES, 5)
+    registers.register_port_reset()
+    assert registers.read(REG_CTRL) == 0x3
+    assert registers.timing.tWR == 32
+    assert registers.read(REG_REFRESHES) == 5
+
+    # Repeat the write cut by the reset
+    registers.write(REG_CTRL, 0x3)
+    assert registers.read(REG_CTRL) == 0x3
+
+
+@pytest.mark.parametrize("revision", [0, 1])
+def test_read_only_and_unmapped_registers(revision):
+    registers = RegisterFile(revision)
+    registers.status = 0xFF
+    for offset in [REG_ID, REG_STATUS, REG_REVISION, REG_READ_BURSTS, REG_ERRORS, 0x38, 0xFC]:
+        registers.write(offset, 0x1234_5678)
+    assert registers.read(REG_ID) == ID_VALUE
+    assert registers.read(REG_STATUS) == 0xF
+    assert registers.read(REG_REVISION) == revision
+    assert registers.read(REG_READ_BURSTS) == 0
+    assert [registers.read(offset) for offset in range(0x38, 0x100, 4)] == [0] * 50
+
+    # Ignore address bits 1 and 0
+    registers.write(REG_CTRL | 0x3, 0x0)
+    assert registers.read(REG_CTRL | 0x2) == 0x0
+
+
+def test_counters_wrap():
+    registers = RegisterFile(1)
+    registers.count(REG_REFRESHES, (1 << 32) - 1)
+    registers.count(REG_REFRESHES, 2)
+    assert registers.read(REG_REFRESHES) == 1
+
+
+def test_unknown_revision_is_refused():
+    with pytest.raises(ValueError):
+        RegisterFile(2)
+
+
+def test_model_counts_into_registers():
+    model = ControllerModel(old_content, revision=1)
+    line = data_address(0, 2, 5, 9)
+    model.write(line, [(pattern(21), FULL_STROBE), (pattern(22), FULL_STROBE)])
+    model.read(line)
+    model.read(0x3E0)
+    assert model.registers.read(REG_READ_BURSTS) == 2
+    assert model.registers.read(REG_ERRORS) == 1
+
+    # Keep the DRAM across a controller reset
+    model.controller_reset()
+    assert model.registers.read(REG_READ_BURSTS) == 0
+    assert model.read(line).beats == [pattern(21), pattern(22)]
+
+
+# Refresh bounds
+
+def test_refresh_bounds_at_defaults():
+    assert precharge_wait(DEFAULT_TIMING) == 38
+    assert refresh_wait_bound(DEFAULT_TIMING) == 62
+    assert refresh_span(DEFAULT_TIMING) == 312
+    assert eager_interval_met(DEFAULT_TIMING)
+    assert eager_bounds(DEFAULT_TIMING) == (62, 1)
+    assert round(100 * refresh_span(DEFAULT_TIMING) / DEFAULT_TIMING.tREFI) == 9
+
+
+@pytest.mark.parametrize("changes, expected", [
+    ({"WL": 16, "tWR": 40}, 58),
+    ({"tRAS": 50}, 50),
+    ({"tMD": 60}, 60),
+    ({"tRAS": 1, "WL": 4, "tWR": 1, "tMD": 1, "tRTP": 70}, 70),
+    ({"tRAS": 1, "WL": 4, "tWR": 1, "tMD": 1, "tRTP": 1}, 8),
+])
+def test_precharge_wait_takes_the_slowest_rule(changes, expected):
+    assert precharge_wait(replace(DEFAULT_TIMING, **changes)) == expected
+
+
+def test_short_refresh_interval_has_no_bound():
+    assert eager_bounds(replace(DEFAULT_TIMING, tREFI=312)) == (62, 1)
+    for timing in [replace(DEFAULT_TIMING, tREFI=311), replace(DEFAULT_TIMING, tRFC=3500)]:
+        assert not eager_interval_met(timing)
+        with pytest.raises(ValueError):
+            eager_bounds(timing)
+
+
+@pytest.mark.parametrize("enabled, eager, owed, waiting, decide", [
+    (True, False, 1, False, True),
+    (True, False, 1, True, False),
+    (True, False, 3, True, False),
+    (True, False, 4, True, True),
+    (True, True, 1, True, True),
+    (True, True, 0, False, False),
+    (False, True, 1, False, False),
+    (False, False, 4, True, False),
+])
+def test_refresh_decision(enabled, eager, owed, waiting, decide):
+    assert refresh_decision(enabled, eager, owed, waiting) == decide
+
+
+# Owed count
+
+START = 300
+TREFI = 3466
+
+
+def test_owed_count_follows_the_refresh_interval():
+    refresh = SubchannelRefresh(RegisterFile(0), start=START)
+    for cycle in range(START, START + 3 * TREFI + 2):
+        refresh.step(waiting=True)
+        assert refresh.monitor.owed == owed_refreshes(cycle, START, TREFI, 0)
+    assert list(refresh.monitor.dues) == [refresh_due(START, number, TREFI) for number in (1, 2, 3)]
+    assert refresh.monitor.refreshes == []
+
+
+def test_refresh_interval_write_restarts_count():
+    registers = RegisterFile(0)
+    refresh = SubchannelRefresh(registers, start=START)
+    change = START + 2 * TREFI + 100
+    writes = [(START + 5000, REG_TIMING3, timing3(250, TREFI)),
+              (change, REG_TIMING3, timing3(250, 1000))]
+
+    # Keep the count through a write of the same value
+    refresh.run(START + 2 * TREFI + 1, waiting=True, writes=writes)
+    assert refresh.monitor.owed == 2
+
+    # Keep what is owed and start again from the new value
+    refresh.run(change + 1000, waiting=True, writes=writes[1:])
+    assert refresh.monitor.owed == 2
+    refresh.step(waiting=True)
+    assert refresh.monitor.owed == owed_refreshes(change + 1000, change, 1000, 0, carried=2) == 3
+
+
+def test_refresh_disable_drops_owed():
+    registers = RegisterFile(1)
+    refresh = SubchannelRefresh(registers, start=START)
+    enable = START + 3 * TREFI
+    monitor = refresh.run(enable, waiting=True, writes=[(START + 2 * TREFI + 10, REG_CTRL, 0x0)])
+    assert monitor.owed == 0
+    monitor = refresh.run(enable + TREFI + 1, waiting=True, writes=[(enable, REG_CTRL, 0x1)])
+    assert monitor.owed == 1
+    assert list(monitor.dues) == [enable + TREFI]
+    assert monitor.refreshes == []
+
+
+# Refresh sequences
+
+@pytest.mark.parametrize("waiting", [False, True])
+def test_eager_refresh_meets_its_bounds(waiting):
+    registers = RegisterFile(1)
+    registers.write(REG_CTRL, 0x3)
+    monitor = SubchannelRefresh(registers, start=START).run(START + 20 * TREFI, waiting=waiting)
+    assert monitor.violations == []
+    assert monitor.most_owed == 1
+    assert max(monitor.waits()) == 62
+    assert len(monitor.refreshes) == registers.read(REG_REFRESHES) == 19
+
+
+def test_eager_refresh_with_random_traffic():
+    rng = random.Random(7)
+    registers = RegisterFile(1)
+    registers.write(REG_CTRL, 0x3)
+    refresh = SubchannelRefresh(registers, start=START, prea_wait=lambda cycle: rng.randint(0, 38))
+    monitor = refresh.run(START + 40 * TREFI, waiting=lambda cycle: rng.random() < 0.8)
+    assert monitor.violations == []
+    assert monitor.most_owed == 1
+    assert max(monitor.waits()) <= 62
+
+
+@pytest.mark.parametrize("revision", [0, 1])
+def test_traffic_forces_refresh_at_four_owed(revision):
+    registers = RegisterFile(revision)
+    registers.write(REG_CTRL, 0x3 if revision == 0 else 0x1)
+    refresh = SubchannelRefresh(registers, start=START)
+    monitor = refresh.run(START + 20 * TREFI, waiting=True)
+    assert monitor.violations == []
+    assert monitor.most_owed == 4
+    assert refresh.decisions[:2] == [refresh_due(START, 4, TREFI), refresh_due(START, 5, TREFI)]
+    refas = [cycle for _, cycle in monitor.refreshes[:2]]
+    assert refas == [cycle + 62 for cycle in refresh.decisions[:2]]
+
+
+def test_eager_bit_clear_matches_revision_0():
+    runs = []
+    for revision, ctrl in [(0, 0x3), (1, 0x1)]:
+        registers = RegisterFile(revision)
+        registers.write(REG_CTRL, ctrl)
+        refresh = SubchannelRefresh(registers, start=START)
+        monitor = refresh.run(START + 40 * TREFI, waiting=lambda cycle: cycle // 25000 % 2 == 0)
+        runs.append((monitor.refreshes, monitor.most_owed))
+    assert runs[0] == runs[1]
+    assert runs[0][1] == 4
+    assert len(runs[0][0]) == 39
+
+
+def test_setting_eager_drains_owed_refreshes():
+    registers = RegisterFile(1)
+    refresh = SubchannelRefresh(registers, start=START)
+    write = START + 4 * TREFI + 1000
+    monitor = refresh.run(START + 12 * TREFI, waiting=True, writes=[(write, REG_CTRL, 0x3)])
+    assert monitor.violations == []
+
+    # Space the three owed REFAs by at most tRFC + tPRE + tRP + 8, then settle
+    drained = [cycle - write for _, cycle in monitor.refreshes[1:4]]
+    assert drained == [62, 62 + 312, 62 + 2 * 312]
+    assert monitor.settled_since == write + 62 + 2 * 312 + 250
+    assert monitor.waits()[4:] == [62] * (len(monitor.refreshes) - 4)
+
+
+def test_monitor_flags_a_late_drain_refa():
+    monitor = RefreshMonitor(START, 0x1, DEFAULT_TIMING)
+    write = refresh_due(START, 3, TREFI) + 100
+    refas = {write + 312, write + 312 + 313}
+    for cycle in range(START, write + 1000):
+        ctrl = 0x3 if cycle >= write else 0x1
+        monitor.clock(cycle, ctrl, DEFAULT_TIMING, refa=cycle in refas)
+    assert monitor.owed == 1
+    assert monitor.violations == [f"cycle {write + 625}: REFA 313 cycles after cycle {write + 312} "
+                                  "while draining"]
+
+
+def test_setting_eager_with_one_owed_drains_first():
+    registers = RegisterFile(1)
+    refresh = SubchannelRefresh(registers, start=START)
+    due = refresh_due(START, 2, TREFI)
+    write = due - 10
+    monitor = refresh.run(due + 800, waiting=True, writes=[(write, REG_CTRL, 0x3)])
+
+    # Let the REFA due just after the write wait for the older one and its tRFC
+    assert monitor.violations == []
+    assert monitor.most_owed == 2
+    assert monitor.refreshes == [(refresh_due(START, 1, TREFI), write + 62), (due, write + 62 + 312)]
+    assert monitor.settled_since == write + 62 + 312 + 250
+
+
+def test_sequence_ends_after_refresh_is_disabled():
+    registers = RegisterFile(1)
+    registers.write(REG_CTRL, 0x3)
+    due = refresh_due(START, 1, TREFI)
+    monitor = SubchannelRefresh(registers, start=START).run(START + 3 * TREFI,
+                                                            writes=[(due + 5, REG_CTRL, 0x0)])
+    assert [cycle for _, cycle in monitor.refreshes] == [due + 62]
+    assert registers.read(REG_REFRESHES) == 1
+
+
+def test_short_refresh_interval_breaks_the_wait_bound():
+    registers = RegisterFile(1)
+    registers.write(REG_CTRL, 0x3)
+    registers.write(REG_TIMING3, timing3(250, 311))
+    monitor = SubchannelRefresh(registers, start=START).run(START + 20 * 311, waiting=True)
+    assert monitor.most_owed == 1
+    assert max(monitor.waits()) > 62
+    assert len(monitor.violations) > 10
+    assert monitor.violations[0].endswith("waited 63 cycles")
