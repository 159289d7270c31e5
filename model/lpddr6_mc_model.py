# LPDDR6 controller reference model

from collections import deque
from dataclasses import dataclass, field

OKAY = 0b00
SLVERR = 0b10
DECERR = 0b11

BURST_FIXED = 0
BURST_INCR = 1
BURST_WRAP = 2

KIND_DATA = 0
KIND_APERTURE = 1
KIND_ERROR = 2

BURST_BYTES = 32
LINE_BYTES = 64
DATA_COLUMNS = 60
METADATA_COLUMN = 60
APERTURE_BASE = 0xF000_0000
MARK_APERTURE_BYTES = 1 << 24
FULL_STROBE = (1 << BURST_BYTES) - 1
ZERO_BURST = bytes(BURST_BYTES)


@dataclass(frozen=True)
class Decoded:
    kind: int
    resp: int
    sub: int = 0
    first_bank: int = 0
    row: int = 0
    col: int = 0
    tag: int = 0
    mark_bit: int = 0

    def bank_of_beat(self, beat):
        return self.first_bank ^ beat


@dataclass
class ReadResult:
    resp: int
    beats: list


@dataclass
class Request:
    write: bool
    address: int
    cycle: int = 0
    burst: int = BURST_INCR
    length: int = 1
    size: int = 5
    beats: list = field(default_factory=list)
    ident: int = 0


def decode(address, burst=BURST_INCR, length=1, size=5):
    # Check the decode error first
    if address >> 32:
        return Decoded(KIND_ERROR, DECERR)

    # Check the burst form
    incr_ok = burst == BURST_INCR and address % LINE_BYTES == 0
    wrap_ok = burst == BURST_WRAP and address % BURST_BYTES == 0
    if length != 1 or size != 5 or not (incr_ok or wrap_ok):
        return Decoded(KIND_ERROR, SLVERR)

    sub = (address >> 9) & 1
    bank = (address >> 5) & 15

    # Decode the aperture
    if address >= APERTURE_BASE:
        offset = address - APERTURE_BASE
        if offset >= MARK_APERTURE_BYTES:
            return Decoded(KIND_ERROR, SLVERR)
        return Decoded(KIND_APERTURE, OKAY, sub, bank,
                       row=offset >> 12,
                       col=METADATA_COLUMN + ((offset >> 10) & 3),
                       tag=(offset >> 10) & 0x3FFF)

    # Decode the data region
    row, col = divmod(address >> 10, DATA_COLUMNS)
    return Decoded(KIND_DATA, OKAY, sub, bank, row, col,
                   tag=row >> 2,
                   mark_bit=((row & 3) << 6) | col)


def data_address(sub, bank, row, col):
    return ((row * DATA_COLUMNS + col) << 10) | (sub << 9) | (bank << 5)


def aperture_address(sub, bank, tag):
    return APERTURE_BASE | (tag << 10) | (sub << 9) | (bank << 5)


def mark_location(sub, bank, row, col):
    tag = row >> 2
    key = (sub, bank, tag >> 2, METADATA_COLUMN + (tag & 3))
    return key, ((row & 3) << 6) | col


def accept_order(requests):
    # Put a write ahead of a read accepted in the same cycle, as the write is the older
    indexed = list(enumerate(requests))
    indexed.sort(key=lambda item: (item[1].cycle, 0 if item[1].write else 1, item[0]))
    return [request for _, request in indexed]


# Register file

WORD_MASK = 0xFFFF_FFFF

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_REVISION = 0x0C
REG_TIMING0 = 0x10
REG_TIMING1 = 0x14
REG_TIMING2 = 0x18
REG_TIMING3 = 0x1C
REG_READ_BURSTS = 0x20
REG_WRITE_BURSTS = 0x24
REG_ZERO_BURSTS = 0x28
REG_META_COMMANDS = 0x2C
REG_REFRESHES = 0x30
REG_ERRORS = 0x34

ID_VALUE = 0x4C36_4D43
CTRL_REFRESH_EN = 1 << 0
CTRL_REFRESH_EAGER = 1 << 1
REVISIONS = (0, 1)

TIMING_REGISTERS = (REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3)
COUNTERS = (REG_READ_BURSTS, REG_WRITE_BURSTS, REG_ZERO_BURSTS, REG_META_COMMANDS,
            REG_REFRESHES, REG_ERRORS)
RESET_VALUES = {
    REG_CTRL: CTRL_REFRESH_EN,
    REG_TIMING0: 0x0426_1010,
    REG_TIMING1: 0x0908_071E,
    REG_TIMING2: 0x1010_060C,
    REG_TIMING3: 0x0D8A_00FA,
}


@dataclass(frozen=True)
class Timing:
    tRCD: int
    tRP: int
    tRAS: int
    tRRD: int
    tWR: int
    tRTP: int
    tWTR: int
    tRTW: int
    RL: int
    WL: int
    tFAW: int
    tMD: int
    tRFC: int
    tREFI: int

    @classmethod
    def from_words(cls, timing0, timing1, timing2, timing3):
        def fields(word):
            return [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]
        return cls(*fields(timing0), *fields(timing1), *fields(timing2),
                   timing3 & 0xFFFF, (timing3 >> 16) & 0xFFFF)


DEFAULT_TIMING = Timing.from_words(*(RESET_VALUES[offset] for offset in TIMING_REGISTERS))


class RegisterFile:
    def __init__(self, revision=0):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not modelled")
        self.revision = revision
        self.status = 0
        self.controller_reset()

    # Resets

    def controller_reset(self):
        self.values = dict(RESET_VALUES)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.timing = DEFAULT_TIMING

    def register_port_reset(self):
        # Leave every register and counter alone, as they all sit in the clk domain
        pass

    # Register port, with address bits 1 and 0 ignored

    @property
    def ctrl_mask(self):
        if self.revision >= 1:
            return CTRL_REFRESH_EN | CTRL_REFRESH_EAGER
        return CTRL_REFRESH_EN

    def read(self, address):
        offset = address & 0xFC
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_STATUS:
            return self.status & 0xF
        if offset == REG_REVISION and self.revision >= 1:
            return self.revision
        if offset in self.counters:
            return self.counters[offset]
        return self.values.get(offset, 0)

    def write(self, address, value):
        offset = address & 0xFC
        if offset == REG_CTRL:
            value &= self.ctrl_mask
        elif offset not in TIMING_REGISTERS:
            return
        self.values[offset] = value & WORD_MASK
        self.timing = Timing.from_words(*(self.values[word] for word in TIMING_REGISTERS))

    def count(self, offset, events=1):
        self.counters[offset] = (self.counters[offset] + events) & WORD_MASK

    # Fields

    @property
    def refresh_enabled(self):
        return bool(self.values[REG_CTRL] & CTRL_REFRESH_EN)

    @property
    def refresh_eager(self):
        return bool(self.values[REG_CTRL] & CTRL_REFRESH_EAGER)


def counter_property(offset):
    def get(model):
        return model.registers.counters[offset]

    def put(model, value):
        model.registers.counters[offset] = value & WORD_MASK

    return property(get, put)


class ControllerModel:
    read_bursts = counter_property(REG_READ_BURSTS)
    write_bursts = counter_property(REG_WRITE_BURSTS)
    zero_bursts = counter_property(REG_ZERO_BURSTS)
    errors = counter_property(REG_ERRORS)

    def __init__(self, initial=None, revision=0):
        self.array = {}
        self.initial = initial or (lambda key: ZERO_BURST)
        self.registers = RegisterFile(revision)

    # Controller reset, which keeps the DRAM and its marks

    def controller_reset(self):
        self.registers.controller_reset()

    # DRAM array, addressed by (sub, bank, row, col)

    def stored(self, key):
        if key not in self.array:
            self.array[key] = bytes(self.initial(key))
        return self.array[key]

    def marked(self, sub, bank, row, col):
        key, bit = mark_location(sub, bank, row, col)
        return (int.from_bytes(self.stored(key), "little") >> bit) & 1 == 1

    def clear_mark(self, sub, bank, row, col):
        key, bit = mark_location(sub, bank, row, col)
        value = int.from_bytes(self.stored(key), "little") & ~(1 << bit)
        self.array[key] = value.to_bytes(BURST_BYTES, "little")

    # AXI read

    def read(self, address, burst=BURST_INCR, length=1, size=5):
        decoded = decode(address, burst, length, size)
        if decoded.kind == KIND_ERROR:
            self.errors += 1
            return ReadResult(decoded.resp, [ZERO_BURST] * (length + 1))

        beats = []
        for beat in range(2):
            bank = decoded.bank_of_beat(beat)
            key = (decoded.sub, bank, decoded.row, decoded.col)
            if decoded.kind == KIND_APERTURE:
                beats.append(self.stored(key))
                continue
            self.read_bursts += 1
            if self.marked(*key):
                self.zero_bursts += 1
                beats.append(ZERO_BURST)
            else:
                beats.append(self.stored(key))
        return ReadResult(OKAY, beats)

    # AXI write, one (data, strobe) pair per W beat

    def write(self, address, beats, burst=BURST_INCR, length=1, size=5):
        if len(beats) != length + 1:
            raise ValueError("a write carries awlen + 1 W beats")
        decoded = decode(address, burst, length, size)
        if decoded.kind == KIND_ERROR:
            self.errors += 1
            return decoded.resp

        for beat, (data, strobe) in enumerate(beats):
            bank = decoded.bank_of_beat(beat)
            key = (decoded.sub, bank, decoded.row, decoded.col)
            if decoded.kind == KIND_APERTURE:
                self.write_aperture(key, data, strobe)
            else:
                self.write_data(key, data, strobe)
        return OKAY

    def write_aperture(self, key, data, strobe):
        old = self.stored(key)
        merged = bytes(old[b] | data[b] if (strobe >> b) & 1 else old[b]
                       for b in range(BURST_BYTES))
        self.array[key] = merged

    def write_data(self, key, data, strobe):
        self.write_bursts += 1

        # Fill unwritten bytes of a marked burst with zeros
        if self.marked(*key):
            base = ZERO_BURST
        else:
            base = self.stored(key)
        self.array[key] = bytes(data[b] if (strobe >> b) & 1 else base[b]
                                for b in range(BURST_BYTES))
        self.clear_mark(*key)

    # Requests in acceptance order, R and B in their own acceptance order

    def run(self, requests):
        reads = []
        writes = []
        for request in accept_order(requests):
            if request.write:
                resp = self.write(request.address, request.beats, request.burst,
                                  request.length, request.size)
                writes.append((request.ident, resp))
            else:
                result = self.read(request.address, request.burst,
                                   request.length, request.size)
                reads.append((request.ident, result))
        return reads, writes


# Refresh bounds

REFRESH_SLACK = 8
FORCED_OWED = 4
MOST_OWED = 8
OWED_MASK = 0xF


def precharge_wait(timing):
    return max(timing.tRAS, timing.WL + 2 + timing.tWR, timing.tMD, timing.tRTP, timing.tRP, 8)


def refresh_wait_bound(timing):
    return precharge_wait(timing) + timing.tRP + REFRESH_SLACK


def refresh_span(timing):
    return timing.tRFC + refresh_wait_bound(timing)


def eager_interval_met(timing):
    return timing.tREFI >= refresh_span(timing)


def eager_bounds(timing):
    # Refuse a tREFI under the condition, since the interface then gives no bound at all
    if not eager_interval_met(timing):
        raise ValueError(f"tREFI {timing.tREFI} is under tRFC + tPRE + tRP + 8 = "
                         f"{refresh_span(timing)}, so eager refresh has no bound")
    return refresh_wait_bound(timing), 1


# A tREFI of 0 counts as one cycle, as the block counts it
def interval_cycles(interval):
    return max(interval, 1)


def refresh_due(start, number, interval):
    return start + number * interval_cycles(interval)


def owed_refreshes(cycle, start, interval, issued, carried=0):
    return carried + (cycle - start) // interval_cycles(interval) - issued


# A refresh waits while a row opened for a request has not been used, and no ACT goes out meanwhile
def refresh_decision(enabled, eager, owed, waiting, rows_unused=False):
    if not enabled or owed < 1 or rows_unused:
        return False
    if eager:
        return True
    return not waiting or owed >= FORCED_OWED


# Owed count of one subchannel against the tREFI timeline, and the bounds checked on it

class RefreshMonitor:
    def __init__(self, start, ctrl, timing):
        self.start = start
        self.interval = timing.tREFI
        self.enabled = bool(ctrl & CTRL_REFRESH_EN)
        self.eager = False
        self.owed = 0
        self.dues = deque()
        self.last_refa = None
        self.eager_since = None
        self.settled_since = None
        self.refreshes = []
        self.most_owed = 0
        self.most_ahead = 0
        self.fell_due = False
        self.violations = []

    def clock(self, cycle, ctrl, timing, refa=False):
        enabled = bool(ctrl & CTRL_REFRESH_EN)
        eager = enabled and bool(ctrl & CTRL_REFRESH_EAGER)

        # Restart the count on enable or on a new tREFI, keeping what is owed
        if enabled and (not self.enabled or timing.tREFI != self.interval):
            self.start = cycle
        if not enabled:
            self.owed = 0
            self.dues.clear()
        self.enabled = enabled
        self.interval = timing.tREFI

        # Follow the eager state
        if eager and not self.eager:
            self.eager_since = cycle
            self.settled_since = None
        self.eager = eager

        # Add the REFA that falls due
        elapsed = cycle - self.start
        self.fell_due = enabled and elapsed > 0 and elapsed % interval_cycles(self.interval) == 0
        if self.fell_due:
            self.owed += 1
            if self.owed > 0:
                self.dues.append(cycle)

        if refa:
            self.take_refa(cycle, timing)

        # Hold back the wait and owed bounds until nothing is owed and the last tRFC has run out.
        # A REFA owed when the bit is set, or falling due during a drain, waits behind the REFA
        # before it and that REFA's tRFC, so it is held to the drain spacing instead.
        quiet = self.last_refa is None or cycle >= self.last_refa + timing.tRFC
        if self.eager and self.settled_since is None and self.owed <= 0 and quiet:
            self.settled_since = cycle

        # Check the owed count
        self.most_owed = max(self.most_owed, self.owed)
        self.most_ahead = max(self.most_ahead, -self.owed)
        if self.owed > MOST_OWED:
            self.violations.append(f"cycle {cycle}: {self.owed} REFAs owed")
        if self.eager and self.settled_since is not None and self.owed > 1:
            self.violations.append(f"cycle {cycle}: {self.owed} REFAs owed with eager refresh")

    def take_refa(self, cycle, timing):
        # Count a REFA against the oldest owed one, or as one ahead while nothing is owed
        due = None
        if self.enabled:
            self.owed -= 1
            if self.dues:
                due = self.dues.popleft()
        self.refreshes.append((due, cycle))

        # Check against the schedule that restarts when REFRESH_EN is set
        if not self.enabled:
            self.violations.append(f"cycle {cycle}: REFA with REFRESH_EN clear")
        elif self.owed < 0:
            self.violations.append(f"cycle {cycle}: REFA {-self.owed} ahead of the schedule")

        # Check the wait once settled, and the drain spacing before that
        # A wait for unused rows counts against both bounds, since the lead before each REFA keeps that wait short.
        if self.eager and self.settled_since is not None:
            if due is not None and cycle - due > refresh_wait_bound(timing):
                self.violations.append(f"cycle {cycle}: REFA due in cycle {due} waited "
                                       f"{cycle - due} cycles")
        elif self.eager:
            since = self.eager_since
            if self.last_refa is not None:
                since = max(since, self.last_refa)
            if cycle - since > refresh_span(timing):
                self.violations.append(f"cycle {cycle}: REFA {cycle - since} cycles after "
                                       f"cycle {since} while draining")
        self.last_refa = cycle

    def waits(self):
        return [cycle - due for due, cycle in self.refreshes if due is not None]


# Refresh decision of one subchannel, with every sequence as slow as the interface allows

class SubchannelRefresh:
    def __init__(self, registers, start=0, prea_wait=None):
        self.registers = registers
        self.cycle = start
        self.prea_wait = prea_wait
        self.monitor = RefreshMonitor(start, registers.read(REG_CTRL), registers.timing)
        self.refa_cycle = None
        self.cleared = False
        self.free_from = start
        self.owed = 0
        self.decisions = []
        self.holds = []
        self.precharges = []
        self.left_out = []

    def step(self, waiting=False, rows_unused=False):
        cycle = self.cycle
        timing = self.registers.timing
        enabled = self.registers.refresh_enabled

        # Leave out the REFA of a sequence in which REFRESH_EN was cleared, from revision 1 on
        in_sequence = self.refa_cycle is not None and cycle <= self.refa_cycle
        if in_sequence and not enabled and self.registers.revision >= 1:
            self.cleared = True
        refa = cycle == self.refa_cycle and not self.cleared
        if cycle == self.refa_cycle and self.cleared:
            self.left_out.append(cycle)

        self.monitor.clock(cycle, self.registers.read(REG_CTRL), timing, refa)
        if refa:
            self.registers.count(REG_REFRESHES)

        # Keep the block's own 4-bit owed count
        # A REFA that finds it empty wraps it to 15, which only revision 0 lets happen.
        if not enabled:
            self.owed = 0
        elif self.monitor.fell_due and not refa:
            if self.owed != MOST_OWED:
                self.owed = (self.owed + 1) & OWED_MASK
        elif refa and not self.monitor.fell_due:
            self.owed = (self.owed - 1) & OWED_MASK

        # Decide, then fix the sequence with the timing of this cycle
        wanted = cycle >= self.free_from and refresh_decision(enabled, self.registers.refresh_eager,
                                                              self.owed, waiting)
        if wanted and rows_unused:
            self.holds.append(cycle)
        elif wanted:
            wait = precharge_wait(timing) if self.prea_wait is None else self.prea_wait(cycle)
            if not 0 <= wait <= precharge_wait(timing):
                raise ValueError(f"a PREA wait of {wait} cycles is over tPRE")

            # Spend the whole slack between tRP and the REFA, the latest the interface allows
            self.refa_cycle = cycle + wait + timing.tRP + REFRESH_SLACK
            self.cleared = False
            self.free_from = self.refa_cycle + timing.tRFC
            self.decisions.append(cycle)
            self.precharges.append(cycle + wait)

        self.cycle += 1

    def run(self, until, waiting=False, writes=(), rows_unused=False):
        pending = deque(sorted(writes))
        while self.cycle < until:
            while pending and pending[0][0] <= self.cycle:
                _, address, value = pending.popleft()
                self.registers.write(address, value)
            self.step(waiting(self.cycle) if callable(waiting) else waiting,
                      rows_unused(self.cycle) if callable(rows_unused) else rows_unused)
        return self.monitor
