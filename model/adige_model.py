import collections
import dataclasses

# REGISTER NUMBERS
ID = 0x00
CTRL = 0x01
TICK_CYCLES = 0x02
SLICE = 0x03
ARC = 0x04
SEG_AGE = 0x05
SEG_MIN = 0x06
TIME = 0x07
EVENTS = 0x08
CORNERS = 0x09
SEGMENTS = 0x0A
BREAKS = 0x0B
STATUS = 0x0C

ID_VALUE = 0xAD1C0001
IDCODE_VALUE = 0x1AD1C001

RESET_VALUES = {CTRL: 0, TICK_CYCLES: 0, SLICE: 2, ARC: 0x8463, SEG_AGE: 2048, SEG_MIN: 2}
WRITE_MASKS = {CTRL: 0x1, TICK_CYCLES: 0xFFFF, SLICE: 0x7, ARC: 0xFFFF, SEG_AGE: 0x1FFF, SEG_MIN: 0x7F}

# GEOMETRY
SENSOR = 320
STRIPE = 80
HALO = 4
LOCAL_COLUMNS = STRIPE + 2 * HALO
TILE = 20
TILES = SENSOR // TILE
COUNT_MAX = 127
HORIZON = 64
TIME_BITS = 13
TIME_MOD = 1 << TIME_BITS
CORRECTION = 16
GUARD_INTERVAL = 3400        # cycles between two samples of the sweep time
GUARD_SAMPLES = 5
GUARD_AGE = GUARD_SAMPLES * GUARD_INTERVAL + 100     # cycles after a quiet moment when no guard sample is older

INNER = [(0, -3), (1, -3), (2, -2), (3, -1), (3, 0), (3, 1), (2, 2), (1, 3),
         (0, 3), (-1, 3), (-2, 2), (-3, 1), (-3, 0), (-3, -1), (-2, -2), (-1, -3)]
OUTER = [(0, -4), (1, -4), (2, -3), (3, -2), (4, -1), (4, 0), (4, 1), (3, 2), (2, 3), (1, 4),
         (0, 4), (-1, 4), (-2, 3), (-3, 2), (-4, 1), (-4, 0), (-4, -1), (-3, -2), (-2, -3), (-1, -4)]
INNER_LENGTHS = (3, 6)
OUTER_LENGTHS = (4, 8)


class ModelError(Exception):
    """Raised when a stimulus would make the outcome depend on timing the contract leaves free."""


def event_word(x, y, polarity, t):
    return (x & 0x1FF) | (y & 0x1FF) << 9 | (polarity & 1) << 18 | (t % TIME_MOD) << 19


def split_word(word):
    return word & 0x1FF, word >> 9 & 0x1FF, word >> 18 & 1, word >> 19 & 0x1FFF


def owner(x):
    return x // STRIPE


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def qualifying_arc(ages, live, lengths):
    size = len(ages)
    rank = [sum(1 for j in range(size) if j != i and ages[j] <= ages[i]) for i in range(size)]
    low, high = lengths
    for length in range(low, high + 1):
        for start in range(size):
            if all(live[(start + k) % size] and rank[(start + k) % size] < length for k in range(length)):
                return True
    return False


@dataclasses.dataclass
class Record:
    tx: int
    ty: int
    count: int = 0
    sum_u: int = 0
    sum_v: int = 0
    sum_uu: int = 0
    sum_uv: int = 0
    sum_vv: int = 0
    first: tuple = (0, 0)
    last: tuple = (0, 0)
    start_t: int = 0
    update_t: int = 0

    def add(self, u, v, t):
        if self.count == 0:
            self.first = self.last = (u, v)
            self.start_t = t
        self.first = min(self.first, (u, v))
        self.last = max(self.last, (u, v))
        self.count += 1
        self.sum_u += u
        self.sum_v += v
        self.sum_uu += u * u
        self.sum_uv += u * v
        self.sum_vv += v * v
        self.update_t = t

    def word(self):
        return (self.count
                | self.sum_u << 7
                | self.sum_v << 19
                | self.sum_uu << 31
                | self.sum_uv << 47
                | self.sum_vv << 63
                | self.first[0] << 79
                | self.first[1] << 84
                | self.last[0] << 89
                | self.last[1] << 94
                | self.start_t << 99
                | self.update_t << 112
                | self.tx << 128
                | self.ty << 132)


@dataclasses.dataclass
class Release:
    word: int
    kind: str          # count, aged or flush


class Adige:
    """Stream-level model of adige_top: tags, released records, registers and counters.

    With naive_ages the sweep is left out, so ages wrap modulo 128. That variant only serves to show
    that a directed stimulus would expose a missing sweep.

    The model keeps a floor under the guard time of the hardware: the stored time of the last break
    or settle, or of a quiet moment followed by at least GUARD_AGE cycles of declared waits. Every
    event up to 63 stored ticks past the floor passes the guard. An event further ahead is a guard
    break only if it comes within 13,600 cycles of the last settle or break, which the model cannot
    see. By default such an event is a stimulus error. With guard_breaks the stimulus vouches for the
    timing and the model takes the break. The same holds for T running there on its own, which the
    stimulus declares with the lower bound of free_run.
    """

    def __init__(self, naive_ages=False, guard_breaks=False):
        self.naive_ages = naive_ages
        self.guard_breaks = guard_breaks
        self.releases = []
        self.reset()

    # RESETS AND MODES
    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.events = 0
        self.corners = 0
        self.segments = 0
        self.breaks = 0
        self.time = 0
        self.time_unwrapped = 0
        self.break_pending = True
        self.time_known = True
        self.drift = None
        self.least_drift = 0
        self.surface = {}
        self.fill_stamp = 0
        self.records = {}
        self.unsettled = {}
        self.stored_at_settle = None
        self.cycles = 0
        self.quiet_marks = collections.deque()

    def bist(self):
        self.break_pending = True
        self.records = {}
        self.unsettled = {}

    def settle(self):
        """A quiet wait long enough for a full surface sweep, a full aging pass and a new set of guard samples."""
        self.unsettled = {}
        self.stored_at_settle = self.stored_time()

    def quiet(self):
        """Nothing is in flight from here to the next event."""
        self.quiet_marks.append((self.cycles, self.stored_time()))

    def elapse(self, cycles):
        """At least this many cycles pass before the next event."""
        self.cycles += cycles
        while self.quiet_marks and self.cycles - self.quiet_marks[0][0] >= GUARD_AGE:
            _, stored = self.quiet_marks.popleft()
            if self.stored_at_settle is not None:
                self.stored_at_settle = max(self.stored_at_settle, stored)

    # REGISTER PORT
    def write(self, address, data):
        if address not in WRITE_MASKS:
            return
        data &= WRITE_MASKS[address]
        if address == CTRL:
            if data & 1:
                self.flush()
            return
        if address == SLICE:
            data = min(data, 6)
            if data != self.registers[SLICE]:
                self.break_pending = True
        if address == TICK_CYCLES and data:
            self.time_known = False
        self.registers[address] = data
        if address in (SEG_AGE, SEG_MIN):
            self.check_unsettled()
            self.age_records()

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return 0
        if address in self.registers:
            return self.registers[address]
        if address == TIME:
            if not self.time_known:
                raise ModelError("TIME read while the free-running count is on")
            return self.time
        if address == EVENTS:
            return self.events & 0xFFFFFFFF
        if address == CORNERS:
            return self.corners & 0xFFFFFFFF
        if address == SEGMENTS:
            return self.segments & 0xFFFFFFFF
        if address == BREAKS:
            return self.breaks & 0xFFFFFFFF
        if address == STATUS:
            return 0
        return 0

    # TIME BASE
    def stored_time(self):
        return self.time_unwrapped >> self.registers[SLICE]

    def free_run(self, ticks, least=0):
        """T ran free for at most a number of ticks since the model last set it, and at least least."""
        self.time_known = False
        self.drift = ticks
        self.least_drift = least
        if self.stored_at_settle is None:
            return
        slice = self.registers[SLICE]
        if ((self.time_unwrapped + least) >> slice) - self.stored_at_settle >= HORIZON:
            if not self.guard_breaks:
                raise ModelError("T ran a horizon past the last settle")
            self.break_pending = True
        elif ((self.time_unwrapped + ticks) >> slice) - self.stored_at_settle >= HORIZON:
            raise ModelError("the guard decision depends on how far T ran free")

    def advance_time(self, t):
        window = CORRECTION << self.registers[SLICE]
        d = signed(t - self.time, TIME_BITS)
        ahead = 0 if self.time_known or self.drift is None else self.drift
        least = 0 if self.time_known or self.drift is None else self.least_drift
        offsets = [signed(t - self.time - step, TIME_BITS) for step in range(least, ahead + 1)]
        breaks = {self.break_pending or not -window <= offset <= window for offset in offsets}
        if len(breaks) > 1:
            raise ModelError("the time decision depends on how far T ran free")
        if breaks.pop() or self.guard_break(d):
            self.flush()
            self.unsettled = {}
            self.breaks += 1
            self.break_pending = False
            self.time_known = True
            self.drift = None
            self.time_unwrapped += (t - self.time) % TIME_MOD
            self.time = t
            self.surface = {}
            self.fill_stamp = self.stored_time() - HORIZON
            self.stored_at_settle = self.stored_time()
            self.quiet_marks.clear()
            return True
        if not self.time_known:
            if self.drift is None or min(offsets) < 0:
                raise ModelError("event checked while the free-running count is on")
            self.time_known = True
            self.drift = None
        if d >= 0:
            self.time_unwrapped += d
            self.time = t
        return False

    def guard_break(self, d):
        """The effective stamp a horizon past the guard time. T running there alone is taken in free_run."""
        if self.stored_at_settle is None:
            return False
        stamp = (self.time_unwrapped + max(d, 0)) >> self.registers[SLICE]
        if stamp - self.stored_at_settle < HORIZON:
            return False
        if not self.guard_breaks:
            raise ModelError("time ran a horizon past the last settle")
        return True

    # CORNER TEST
    def age_of(self, x, y, polarity, stamp):
        """Age in stored ticks, or None when the pixel is not live."""
        if not (0 <= x < SENSOR and 0 <= y < SENSOR):
            return None
        pixel = self.surface.get((x, y))
        if pixel is None:
            age, pixel_polarity = stamp - self.fill_stamp, None
        else:
            pixel_polarity, pixel_stamp = pixel
            age = stamp - pixel_stamp
        if self.naive_ages:
            age %= 2 * HORIZON
        if age >= HORIZON or pixel_polarity != polarity:
            return None
        return age

    def ring_state(self, x, y, polarity, ring):
        stamp = self.stored_time()
        part = owner(x)
        ages, live = [], []
        for dx, dy in ring:
            local = x + dx - STRIPE * part + HALO
            age = self.age_of(x + dx, y + dy, polarity, stamp) if 0 <= local < LOCAL_COLUMNS else None
            live.append(age is not None)
            ages.append(HORIZON if age is None else age)
        return ages, live

    def arc_bounds(self):
        arc = self.registers[ARC]
        inner = (max(arc & 0xF, INNER_LENGTHS[0]), min(arc >> 4 & 0xF, INNER_LENGTHS[1]))
        outer = (max(arc >> 8 & 0xF, OUTER_LENGTHS[0]), min(arc >> 12 & 0xF, OUTER_LENGTHS[1]))
        return inner, outer

    def is_corner(self, x, y, polarity):
        inner, outer = self.arc_bounds()
        if inner[0] > inner[1] or outer[0] > outer[1]:
            return False
        return (qualifying_arc(*self.ring_state(x, y, polarity, INNER), inner)
                and qualifying_arc(*self.ring_state(x, y, polarity, OUTER), outer))

    # EVENTS
    def event(self, word):
        x, y, polarity, t = split_word(word)
        self.events += 1
        if x >= SENSOR or y >= SENSOR:
            return word | 1 << 32
        self.advance_time(t)
        self.check_unsettled()
        self.age_records()
        corner = self.is_corner(x, y, polarity)
        self.surface[(x, y)] = (polarity, self.stored_time())
        if corner:
            self.corners += 1
            self.add_corner(x, y)
        return word | corner << 33

    # SEGMENT RECORDS
    def aged(self, record):
        return (self.time - record.update_t) % TIME_MOD > self.registers[SEG_AGE]

    def release(self, record, kind):
        self.segments += 1
        self.releases.append(Release(record.word(), kind))

    def finish(self, key, kind):
        record = self.records.pop(key)
        released = record.count >= self.registers[SEG_MIN]
        if released:
            self.release(record, kind)
        if kind == "aged":
            self.unsettled[key + (record.update_t,)] = (record, released)

    def age_records(self):
        for key in [key for key, record in self.records.items() if self.aged(record)]:
            self.finish(key, "aged")

    def check_unsettled(self):
        # An aged record leaves the hardware only when its sweep reaches it. Until a settle, any
        # change that would make the record young again, or flip its release, makes the outcome
        # depend on the sweep's position.
        for record, released in self.unsettled.values():
            if not self.aged(record) or (record.count >= self.registers[SEG_MIN]) != released:
                raise ModelError(f"aged record of tile {record.tx},{record.ty} would change before its sweep")

    def add_corner(self, x, y):
        if self.naive_ages:
            return
        key = (x // TILE, y // TILE)
        record = self.records.setdefault(key, Record(*key))
        record.add(x % TILE, y % TILE, self.time)
        if record.count == COUNT_MAX:
            del self.records[key]
            self.release(record, "count")

    def flush(self):
        for key in list(self.records):
            self.finish(key, "flush")
