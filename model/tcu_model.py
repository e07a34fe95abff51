"""Core-cycle reference model of the Cowfish-TCU transaction compare unit."""

from collections import deque
from dataclasses import dataclass
from enum import IntEnum

# CONSTANTS
READ = 0x1
CONFIG = 0x2
HEADER_CODE = 0xB5
IDLE_CODE = 0x5A
RECORD_CODE = 0xA
ALL_ONES = (1 << 128) - 1
WORD_MASK = (1 << 64) - 1
HEADER_LANES = 0xFFFF_FFFF
TIME_MASK = (1 << 32) - 1

AGE_MODULUS = 4096
WINDOW_MAX_LIMIT = 4024
TIMEOUT_LIMIT = 4032
TIMEOUT_MARGIN = 8
COUNTER_LIMIT = 0xFFFF
LOG_DEPTH = 256
OUTPUT_RECORDS = 2
CONFIG_DELAY = 4
READY_AFTER_RESET = 2
READ_BODY_LIMIT = 1000

# The interface gives no figure for the hand-off of the deskew settings to the capture
# domain, so the model takes them as applied this many core cycles after a capture
# reset, core reset or DESKEW write. A bench leaves at least this long before an idle.
DESKEW_HANDOFF = 8

FREE = "free"
LOADING = "loading"
ARMED = "armed"
DRAINING = "draining"
TIMED_OUT = "timed out"

HUNT = "hunt"
HEADER = "header"
DATA = "data"

COMPARE = "compare"
COUNT = "count"
DROP = "drop"


class Kind(IntEnum):
    MISCOMPARE = 1
    EARLY = 2
    LATE = 3
    TIMEOUT = 4
    UNEXPECTED = 5
    OVERRUN = 6
    STATUS = 7
    FRAMING = 8
    PROTOCOL = 9
    FIFO_OVERFLOW = 10


class StimulusError(Exception):
    pass


# SEQUENCER PACKETS (offered at a cycle, sent beat by beat while seq_ready allows)
@dataclass
class Read:
    cycle: int
    tag: int
    window: int = 0
    data: tuple = (0, 0, 0, 0)
    mask: tuple = (ALL_ONES,) * 4

    def beats(self):
        side = READ << 20 | self.window << 6 | self.tag
        sides = (side, 0, 0, 0)
        return list(zip(sides, self.data, self.mask))


@dataclass
class Config:
    cycle: int
    address: int
    value: int

    def beats(self):
        return [(CONFIG << 20 | self.address, self.value, 0)]


@dataclass
class Command:
    cycle: int
    side: int
    data: int = 0

    def beats(self):
        return [(self.side, self.data, 0)]


# DEVICE BEATS (value at the FIFO output register in that core cycle)
@dataclass
class Beat:
    cycle: int
    value: int


# CONTROL EVENTS
@dataclass
class CoreReset:
    cycle: int


@dataclass
class CaptureReset:
    cycle: int


@dataclass
class FifoOverflow:
    cycle: int


@dataclass
class FailReady:
    cycle: int
    ready: bool


@dataclass
class BistRequest:
    cycle: int


@dataclass
class BistAbort:
    cycle: int


@dataclass
class BistEnd:
    cycle: int
    failed: bool = False


SEQUENCER_EVENTS = (Read, Config, Command)


def header_value(tag, count, status=0, code=HEADER_CODE):
    return code | tag << 8 | count << 16 | status << 24


def idle(cycle):
    return Beat(cycle, int.from_bytes(bytes([IDLE_CODE]) * 16, "little"))


def packet(cycle, tag, data, status=0, count=None):
    count = len(data) if count is None else count
    beats = [Beat(cycle, header_value(tag, count, status))]
    return beats + [Beat(cycle + 1 + index, value) for index, value in enumerate(data)]


@dataclass
class Record:
    kind: Kind
    tag: int
    word1: int = 0
    word2: int = 0
    beat: int = 0
    lanes: int = 0
    cycle: int = None  # model cycle of the log write or discard
    time: int = None  # word 0 timestamp

    @property
    def words(self):
        word0 = (RECORD_CODE << 60 | self.kind << 56 | self.tag << 50 | self.beat << 48
                 | self.lanes << 32 | self.time)
        return (word0, self.word1, self.word2)


@dataclass
class TagEntry:
    state: str = FREE
    stamp: int = 0
    window: int = 0
    received: int = 0
    timeout_pending: bool = False


@dataclass
class Packet:
    tag: int
    mode: str


class TransactionCompareUnit:

    def __init__(self, tags=48):
        self.tags = tags
        self.cycle = 0
        self.offers = {}
        self.beats = {}
        self.controls = {}
        self.offered = deque()
        self.fail_ready = True
        self.records = []
        self.discarded = []
        self.stream = []
        self.drained = []
        self.accepted = []
        self.transfers = []
        self.entries = [TagEntry() for _ in range(tags)]
        self.history = [[(0, FREE)] for _ in range(tags)]
        self._reset(0)

    # RESET STATE
    def _reset(self, t):
        self.reset_cycle = t
        self.ready_from = t + READY_AFTER_RESET
        self.stop_on_fail = False
        self.keep_first = False
        self.status_no_stop = False
        self.timeout = 1023
        self.windows = [(0, 1000)] * 8
        self.deskew = 0
        self.config_due = {}

        for tag in range(self.tags):
            self._set_state(tag, FREE, t)
            self.entries[tag] = TagEntry()
        self.store = [[(0, 0)] * 4 for _ in range(self.tags)]
        self._restart_window()

        self.log = deque()
        self.out_buffer = deque()
        self.lane_counters = [0] * 16
        self.lost = 0
        self.compared = 0
        self.seq_fail = False
        self.stat_fail = False
        self.stat_fifo_overflow = False
        self.stat_log_lost = False
        self.clear_counters_now = False

        self.bist_requested = False
        self.bist_running = False
        self.bist_done = False
        self.stat_bist_fail = False

        self._hunt(t + DESKEW_HANDOFF)

    def _restart_window(self):
        self.next_tag = 0
        self.left = 0
        self.loading = None
        self.arming = None
        self.load_start = 0
        self.load_beat = 0
        self.ready_prev = False
        self.lag = deque([(0, False), (0, False)], maxlen=2)
        self.miscompare = None
        self.header_queue = deque()
        self.protocol_slot = None
        self.overflow_slot = None

    def _hunt(self, applied=None):
        self.framer = HUNT
        self.packet = None
        self.remaining = 0
        if applied is not None:
            self.deskew_applied = applied

    # EVENT INPUT
    def schedule(self, events):
        for event in events:
            if event.cycle < self.cycle:
                raise StimulusError(f"event at {event.cycle} is in the past")
            if isinstance(event, SEQUENCER_EVENTS):
                self.offers.setdefault(event.cycle, []).append(event)
            elif isinstance(event, Beat):
                if event.cycle in self.beats:
                    raise StimulusError(f"two device beats at {event.cycle}")
                self.beats[event.cycle] = event.value
            else:
                self.controls.setdefault(event.cycle, []).append(event)

    def run(self, events=(), until=None):
        events = list(events)
        self.schedule(events)
        if until is None:
            until = max([event.cycle for event in events] + [self.cycle]) + 64
        while self.cycle <= until:
            self.step()
        return self

    def step(self):
        t = self.cycle
        self._controls(t)
        self._sequencer(t)
        self._framer(t)
        self._timeouts(t)
        self._arbitrate(t)
        self._retire(t)
        self._stream(t)
        self.lag.append((self.left, self._header_ok()))
        self.cycle += 1

    # CONTROL EVENTS AND CONFIGURATION
    def _controls(self, t):
        for event in self.controls.pop(t, []):
            if isinstance(event, CoreReset):
                self._core_reset(t)
            elif isinstance(event, CaptureReset):
                self._hunt(t + DESKEW_HANDOFF)
            elif isinstance(event, FifoOverflow):
                self._fifo_overflow()
            elif isinstance(event, FailReady):
                self.fail_ready = event.ready
            elif isinstance(event, BistRequest):
                self.bist_requested = True
            elif isinstance(event, BistAbort):
                self.bist_requested = False
                if self.bist_running:
                    self._bist_finish(t)
            elif isinstance(event, BistEnd) and self.bist_running:
                self.bist_done = True
                self.stat_bist_fail = event.failed
                self.bist_requested = False
                self._bist_finish(t)

        for address, value in self.config_due.pop(t, []):
            self._configure(t, address, value)

        if self.bist_requested and not self.bist_running and self._idle_for_bist():
            self._bist_start()

    def _core_reset(self, t):
        # The sequencer starts over with a whole packet, so the rest of a sent one is dropped.
        while self.offered and not self.offered[0][3]:
            self.offered.popleft()
        self._reset(t)

    def _configure(self, t, address, value):
        if address == 0x00:
            self.stop_on_fail = bool(value & 1)
            self.keep_first = bool(value & 8)
            self.status_no_stop = bool(value & 0x10)
            if value & 2:
                self.clear_counters_now = True
            if value & 4:
                self.seq_fail = False
                self.stat_fail = False
                self.stat_fifo_overflow = False
                self.stat_log_lost = False
        elif address == 0x01:
            self.timeout = value & 0xFFF
        elif 0x08 <= address <= 0x0F:
            self.windows[address - 0x08] = (value & 0xFFF, value >> 16 & 0xFFF)
        elif address == 0x10:
            self.deskew = value
            self._hunt(t + DESKEW_HANDOFF)

    def timeout_in_use(self):
        highest = max(min(high, WINDOW_MAX_LIMIT) for low, high in self.windows)
        return min(max(self.timeout, highest + TIMEOUT_MARGIN), TIMEOUT_LIMIT)

    # MEMORY BIST
    def _idle_for_bist(self):
        no_tags = all(entry.state == FREE for entry in self.entries)
        return no_tags and self.left == 0 and self.arming is None

    def _bist_start(self):
        self.bist_running = True
        self.stat_bist_fail = False
        self._lose(len(self.log))
        self.log.clear()

    def _bist_finish(self, t):
        self.bist_running = False
        for tag in range(self.tags):
            self._set_state(tag, FREE, t)
            self.entries[tag] = TagEntry()
        self._restart_window()
        self.log.clear()
        self._hunt()

    # SEQUENCER PORT
    def seq_ready(self, t):
        # Ready is a register and the sideband is seen a cycle late, so the decision for
        # cycle t rests on what was known after cycle t-2 and on ready in cycle t-1.
        if t < self.ready_from:
            return False
        left, header_ok = self.lag[0]
        header_possible = left == 0 or (left == 1 and self.ready_prev)
        return header_ok or not header_possible

    def _header_ok(self):
        tag_free = self.entries[self.next_tag].state == FREE
        return tag_free and not (self.bist_requested or self.bist_running)

    def _sequencer(self, t):
        for offer in self.offers.pop(t, []):
            beats = offer.beats()
            for index, (side, data, mask) in enumerate(beats):
                self.offered.append((side, data, mask, index == 0))

        ready = self.seq_ready(t)
        if ready and self.offered:
            side, data, mask, _ = self.offered.popleft()
            self.transfers.append(t)
            if self.left == 0:
                self._packet_start(t, side, data, mask)
            else:
                self._read_body(t, data, mask)

        self.ready_prev = ready

    def _packet_start(self, t, side, data, mask):
        opcode = side >> 20 & 0xF
        if opcode == CONFIG:
            self.config_due.setdefault(t + CONFIG_DELAY, []).append((side & 0xFF, data))
            return
        if opcode != READ:
            self._protocol(side)
            return

        self.left = 3
        tag = side & 0x3F
        if tag != self.next_tag:
            self._protocol(side)
            return

        entry = self.entries[tag]
        if entry.state != FREE:
            raise AssertionError(f"header accepted for busy tag {tag} at {t}")
        entry.stamp = t
        entry.window = side >> 6 & 0x7
        entry.received = 0
        self._set_state(tag, LOADING, t)
        self.store[tag][0] = (data, mask)
        self.loading = tag
        self.load_start = t
        self.load_beat = 1
        self.next_tag = (tag + 1) % self.tags
        self.accepted.append((t, tag))

    def _read_body(self, t, data, mask):
        self.left -= 1
        if self.loading is None:
            return
        if t - self.load_start > READ_BODY_LIMIT:
            raise StimulusError(f"read of tag {self.loading} is late")
        self.store[self.loading][self.load_beat] = (data, mask)
        self.load_beat += 1
        if self.left == 0:
            self.arming = self.loading
            self.loading = None

    # FRAMER AND HEADER CHECKS
    def _framer(self, t):
        self.checked_tag = None
        self.progress_tag = self.packet.tag if self.packet and self.packet.mode != DROP else None

        value = self.beats.pop(t, None)
        if value is None or self.bist_running:
            return
        if self.framer == HUNT:
            if value & 0xFF == IDLE_CODE and t >= self.deskew_applied:
                self.framer = HEADER
        elif self.framer == HEADER:
            self._header_beat(t, value)
        else:
            self._data_beat(t, value)

    def _header_beat(self, t, value):
        code = value & 0xFF
        count = value >> 16 & 0x7
        if code == IDLE_CODE:
            return
        if code != HEADER_CODE or not 1 <= count <= 4:
            self._framing(value)
            return

        tag = value >> 8 & 0x3F
        status = value >> 24 & 0xFF
        self.checked_tag = tag
        kind, mode = self._check_header(t, tag, count, status)
        if kind is not None:
            self._header_record(Record(kind, tag, value & HEADER_LANES, 0))

        self.framer = DATA
        self.remaining = count
        self.packet = Packet(tag, mode)
        if mode != DROP:
            self.progress_tag = tag

    def _check_header(self, t, tag, count, status):
        if tag >= self.tags:
            return Kind.UNEXPECTED, DROP
        entry = self.entries[tag]
        over = entry.received + count > 4

        if entry.state == TIMED_OUT:
            return (Kind.OVERRUN, DROP) if over else (Kind.LATE, COUNT)
        if entry.state != ARMED:
            return Kind.UNEXPECTED, DROP
        if over:
            return Kind.OVERRUN, DROP

        latency = self._age(t, entry.stamp)
        low, high = self.windows[entry.window]
        if latency < low:
            return Kind.EARLY, COMPARE
        if latency > min(high, WINDOW_MAX_LIMIT):
            return Kind.LATE, COMPARE
        if status:
            return Kind.STATUS, COMPARE
        return None, COMPARE

    def _data_beat(self, t, value):
        packet = self.packet
        self.remaining -= 1
        if self.remaining == 0:
            self.framer = HEADER
            self.packet = None
        if packet.mode == DROP:
            return

        entry = self.entries[packet.tag]
        if packet.mode == COMPARE:
            self._compare(t, packet.tag, entry.received, value)
        entry.received += 1
        if entry.received == 4 and entry.state == ARMED:
            self._set_state(packet.tag, DRAINING, t)

    def _compare(self, t, tag, index, value):
        expected, mask = self.store[tag][index]
        difference = (value ^ expected) & mask
        lanes = 0
        for lane in range(16):
            if difference >> 8 * lane & 0xFF:
                lanes |= 1 << lane
                self.lane_counters[lane] = min(self.lane_counters[lane] + 1, COUNTER_LIMIT)
        self.compared += 1
        if lanes:
            record = Record(Kind.MISCOMPARE, tag, value & WORD_MASK, value >> 64 & WORD_MASK,
                            index, lanes)
            self.miscompare = record
            self._detected()

    def _age(self, t, stamp):
        return (t - stamp) % AGE_MODULUS

    # RECORD SOURCES
    def _detected(self, kind=None):
        # Both CTRL bits are read in the one cycle that detects the record
        self.stat_fail = True
        if self.stop_on_fail and not (self.status_no_stop and kind == Kind.STATUS):
            self.seq_fail = True

    def _lose(self, count=1):
        if count:
            self.lost = min(self.lost + count, COUNTER_LIMIT)
            self.stat_log_lost = True

    def _header_record(self, record):
        self._detected(record.kind)
        self.header_queue.append(record)

    def _framing(self, value):
        tag = value >> 8 & 0x3F
        self._header_record(Record(Kind.FRAMING, tag, value & HEADER_LANES, 0))
        self._hunt()

    def _protocol(self, side):
        self._detected()
        if self.protocol_slot is None:
            self.protocol_slot = Record(Kind.PROTOCOL, side & 0x3F, side, self.next_tag)
        else:
            self._lose()

    def _fifo_overflow(self):
        self.stat_fifo_overflow = True
        self._hunt()
        if self.overflow_slot is None:
            self._detected()
            self.overflow_slot = Record(Kind.FIFO_OVERFLOW, 0)

    # TIMEOUTS
    def _timeouts(self, t):
        limit = self.timeout_in_use()
        for tag, entry in enumerate(self.entries):
            if entry.state != ARMED or tag in (self.checked_tag, self.progress_tag):
                continue
            if self._age(t, entry.stamp) >= limit:
                entry.stamp = t
                entry.timeout_pending = True
                self._set_state(tag, TIMED_OUT, t)
                self._detected()

    def _timeout_record(self):
        for tag, entry in enumerate(self.entries):
            if entry.timeout_pending:
                entry.timeout_pending = False
                return Record(Kind.TIMEOUT, tag, entry.received, 0)
        return None

    # LOG WRITE AND DRAIN
    def _arbitrate(self, t):
        record = self._next_record(t)

        # A record discarded by a full log leaves the macro free, so a drain read can take the cycle.
        written = record is not None and self._write(t, record)
        if not written and self.log and len(self.out_buffer) < OUTPUT_RECORDS:
            self.out_buffer.append([self.log.popleft(), 0, t + 1])

    def _next_record(self, t):
        # A MISCOMPARE record comes from this cycle's beat, as a header record does, so
        # the two never meet here and the header queue empties in every cycle.
        if self.miscompare is not None:
            record, self.miscompare = self.miscompare, None
            return record
        if self.header_queue:
            return self.header_queue.popleft()
        if self.protocol_slot is not None:
            record, self.protocol_slot = self.protocol_slot, None
            return record
        if self.overflow_slot is not None:
            record, self.overflow_slot = self.overflow_slot, None
            return record
        return self._timeout_record()

    def _write(self, t, record):
        record.cycle = t
        record.time = (t - self.reset_cycle) & TIME_MASK
        if len(self.log) == LOG_DEPTH:
            self._lose()
            if self.keep_first:
                self.discarded.append(record)
                return False
            self.log.popleft()
        self.log.append(record)
        self.records.append(record)
        return True

    def _stream(self, t):
        if not (self.out_buffer and self.fail_ready):
            return
        item = self.out_buffer[0]
        record, index, available = item
        if t < available:
            return
        self.stream.append((t, record.words[index]))
        item[1] += 1
        if item[1] == 3:
            self.out_buffer.popleft()
            self.drained.append(record)

    # END OF CYCLE
    def _retire(self, t):
        if self.arming is not None:
            self._set_state(self.arming, ARMED, t + 1)
            self.arming = None

        limit = self.timeout_in_use()
        for tag, entry in enumerate(self.entries):
            if entry.state == DRAINING:
                self._set_state(tag, FREE, t + 1)
            elif entry.state == TIMED_OUT and not entry.timeout_pending:
                second = self._age(t, entry.stamp) >= limit and tag != self.progress_tag
                if entry.received == 4 or second:
                    self._set_state(tag, FREE, t + 1)

        if self.clear_counters_now:
            self.lane_counters = [0] * 16
            self.lost = 0
            self.clear_counters_now = False

    def _set_state(self, tag, state, t):
        entry = self.entries[tag]
        if entry.state != state:
            entry.state = state
            self.history[tag].append((t, state))
        if state == FREE:
            entry.received = 0
            entry.timeout_pending = False

    # OBSERVATION
    def state_at(self, tag, cycle):
        state = FREE
        for start, value in self.history[tag]:
            if start > cycle:
                break
            state = value
        return state

    def kinds(self):
        return [record.kind for record in self.records]

    @property
    def stat_busy(self):
        return self.left > 0 or any(entry.state != FREE for entry in self.entries)

    @property
    def stat_bist_active(self):
        return self.bist_running


def compare_rate_pct(tags, latency, bus_rate=0.752):
    """Compare rate of the in-order workload as a percentage of the bus's data beats.

    A tag is held for the latency plus six cycles (four data beats, the free cycle and
    the registered seq_ready), so the window carries at most tags / (latency + 6) reads a
    cycle against the bus's bus_rate / 4. The sequencer's one read in four cycles gives
    the stated full-rate bound of 4 x TAGS, and the slower bus holds full rate up to about
    tags * 4 / bus_rate - 6 (334 cycles at 64 tags).
    """
    reads_by_tags = tags / (latency + 6)
    reads_by_bus = bus_rate / 4
    return 100.0 * min(1.0, reads_by_tags / reads_by_bus)
