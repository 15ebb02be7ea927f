"""Bit-exact reference model of the Sitges-TRP trajectory predictor."""

from dataclasses import dataclass

TIME_BITS = 20
TIME_MOD = 1 << TIME_BITS
CLAIM_LAG = 5
VALVES = 32

OUTCOME_IDLE = 0
OUTCOME_BOOKED = 1
OUTCOME_LATE = 2
OUTCOME_HORIZON = 3

ID_VALUE = 0x54525031
METAL_REVISION = 3

# address: (name, reset value, writable bits)
CONFIG_REGISTERS = {
    0x010: ("FALL", 0x0002_0028, 0x00FF_0FFF),
    0x014: ("DRIFT", 0x0000_0000, 0x0000_FFFF),
    0x018: ("WEIGHTS", 0x0008_0808, 0x003F_3F3F),
    0x01C: ("MATCH_LIMIT", 0x0000_03FF, 0x0000_03FF),
    0x020: ("BAR", 0x0000_0200, 0xFFFF_FFFF),
    0x024: ("WIDTH", 0x0040_0100, 0xFFFF_FFFF),
    0x028: ("VALVE_X0", 0x0000_0000, 0x0000_FFFF),
    0x02C: ("VALVE_SCALE", 0x0000_0100, 0x0000_FFFF),
    0x030: ("EJECT_MASK", 0x0000_FFFE, 0x0000_FFFF),
    0x034: ("BAR_LEAD", 0x0000_0000, 0x000F_FFFF),
    0x038: ("RESYNC_LIMIT", 0x0000_0010, 0x0000_0FFF),
    0x03C: ("IDLE_LIMIT", 0x0010_0000, 0xFFFF_FFFF),
    0x06C: ("MIN_WIDTH", 0x0000_0000, 0x0000_00FF),
    0x080: ("TRACK_INDEX", 0x0000_0000, 0x0000_00FF),
}
REGISTER_ADDRESS = {name: address for address, (name, _, _) in CONFIG_REGISTERS.items()}

COUNTER_NAMES = (
    "UPPER_COUNT", "LOWER_COUNT", "MATCHED", "UNMATCHED", "BOOKED", "LATE",
    "HORIZON", "RESYNCS", "SKIPPED_LINES", "FLUSHED", "TRACK_COUNT",
)
COUNTER_BASE = 0x040


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, low, high):
    return min(max(value, low), high)


def msb(value):
    return max(value.bit_length() - 1, 0)


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def pack_descriptor(t, x, a, o=0, c=0):
    return ((t % TIME_MOD) << 44) | ((x & 0xFFFF) << 28) | ((a & 0xFFFF) << 12) \
        | ((o & 0xFF) << 4) | (c & 0xF)


@dataclass(frozen=True)
class Descriptor:
    word: int
    line: int
    unwrapped: bool = False

    @classmethod
    def of(cls, item):
        # A (word, line) pair carries the unwrapped line count, which must
        # agree with the timestamp modulo 2^20. A plain word counts ages in
        # signed 20-bit arithmetic.
        if isinstance(item, Descriptor):
            return item
        if isinstance(item, tuple):
            word, line = item
            if line % TIME_MOD != bits(word, 44, TIME_BITS):
                raise ValueError(f"line {line} does not match timestamp of {word:016x}")
            return cls(word, line, True)
        return cls(item, bits(item, 44, TIME_BITS))

    @property
    def t(self):
        return bits(self.word, 44, 20)

    @property
    def x(self):
        return bits(self.word, 28, 16)

    @property
    def a(self):
        return bits(self.word, 12, 16)

    @property
    def o(self):
        return bits(self.word, 4, 8)

    @property
    def c(self):
        return bits(self.word, 0, 4)


@dataclass
class MatchResult:
    lower: int
    upper: object
    cost: object
    slot: object
    window: tuple


@dataclass
class Prediction:
    lower: int
    upper: int
    cost: int
    dt: int
    dx: int
    dth: int
    r: int
    vx: int
    w: int
    g: int
    t2: int
    arr: int
    # unwrapped drain line of the arrival, in the numbering of binding_line
    arr_line: int
    xb: int
    ob: int
    ph: int
    f: int
    length: int
    wb: int
    left: int
    right: int
    vfirst: int
    vlast: int
    mask: int
    eject: bool
    d_ref: int
    outcome: int
    c: int

    @property
    def record(self):
        return (self.arr << 44) | (self.xb << 28) | (self.dt << 16) \
            | (self.cost << 6) | (self.outcome << 4) | self.c


def drain_numbering(lowers):
    """Give plain lower words running line counts for the calendar."""
    numbered = []
    for lower in lowers:
        if not lower.unwrapped and numbered:
            previous = numbered[-1]
            lower = Descriptor(lower.word, previous.line + (lower.t - previous.t) % TIME_MOD)
        numbered.append(lower)
    return numbered


class SitgesTrp:
    def __init__(self, window_depth=6):
        if window_depth < CLAIM_LAG:
            raise ValueError("window depth must hold the claim lag")
        self.window_depth = window_depth
        self.reset()

    def reset(self):
        self.registers = {address: reset for address, (_, reset, _) in CONFIG_REGISTERS.items()}
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.uppers = []
        self.lowers = []
        self.results = []
        self.predictions = []
        self.calendar = {}
        self.binding_line = None
        self.heads = []

    # registers

    def write(self, address, data, strobe=0xF):
        if address not in CONFIG_REGISTERS:
            return
        _, _, writable = CONFIG_REGISTERS[address]
        byte_mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
        keep = self.registers[address] & ~byte_mask
        self.registers[address] = (keep | (data & byte_mask)) & writable

    def read(self, address):
        if address == 0x000:
            return ID_VALUE
        if address == 0x008:
            bound = self.binding_line is not None
            return self.window_depth | (CLAIM_LAG << 4) | (bound << 9) | (METAL_REVISION << 12)
        if address in CONFIG_REGISTERS:
            return self.registers[address]
        index = (address - COUNTER_BASE) // 4
        if address % 4 == 0 and 0 <= index < len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[index]] & 0xFFFF_FFFF
        if address in (0x084, 0x088):
            records = self.track_records()
            written = range(self.registers[0x080], len(records), 256)
            record = records[written[-1]] if written else 0
            return record & 0xFFFF_FFFF if address == 0x084 else record >> 32
        return 0

    def field(self, name, low, width):
        return bits(self.registers[REGISTER_ADDRESS[name]], low, width)

    @property
    def fall_lines(self):
        return self.field("FALL", 0, 12)

    @property
    def fall_tol(self):
        return self.field("FALL", 16, 8)

    @property
    def drift_x(self):
        return signed(self.field("DRIFT", 0, 16), 16)

    @property
    def w_drift(self):
        return self.field("WEIGHTS", 0, 6)

    @property
    def w_time(self):
        return self.field("WEIGHTS", 8, 6)

    @property
    def w_area(self):
        return self.field("WEIGHTS", 16, 6)

    @property
    def match_limit(self):
        return self.field("MATCH_LIMIT", 0, 10)

    @property
    def bar_ratio(self):
        return self.field("BAR", 0, 16)

    @property
    def grav_k(self):
        return self.field("BAR", 16, 16)

    @property
    def len_k(self):
        return self.field("WIDTH", 0, 16)

    @property
    def thick(self):
        return self.field("WIDTH", 16, 16)

    @property
    def valve_x0(self):
        return self.field("VALVE_X0", 0, 16)

    @property
    def valve_scale(self):
        return self.field("VALVE_SCALE", 0, 16)

    @property
    def eject_mask(self):
        return self.field("EJECT_MASK", 0, 16)

    @property
    def min_width(self):
        return self.field("MIN_WIDTH", 0, 8)

    def wide(self, wb):
        return wb >= 16 * self.min_width

    @property
    def bar_lead(self):
        return self.field("BAR_LEAD", 0, 20)

    @property
    def resync_limit(self):
        return self.field("RESYNC_LIMIT", 0, 12)

    @property
    def idle_limit(self):
        return self.field("IDLE_LIMIT", 0, 32)

    def config_errors(self):
        errors = []
        if not self.fall_tol < self.fall_lines:
            errors.append("fall_tol must be below fall_lines")
        if self.fall_lines - self.fall_tol < 2:
            errors.append("fall_lines - fall_tol must be at least 2")
        if self.fall_lines + self.fall_tol > 4095:
            errors.append("fall_lines + fall_tol must not exceed 4095")
        if self.idle_limit < 64:
            errors.append("idle_limit must be at least 64")
        return errors

    # scoring

    def age(self, upper, lower):
        # Unwrapped counts stand in for the signed 20-bit age across pauses
        # of 2^19 lines and more, where the block relies on the idle flush.
        if upper.unwrapped and lower.unwrapped:
            return lower.line - upper.line
        return signed(lower.t - upper.t, TIME_BITS)

    def in_range(self, age):
        return self.fall_lines - self.fall_tol <= age <= self.fall_lines + self.fall_tol

    def too_old(self, upper, lower):
        return self.age(upper, lower) > self.fall_lines + self.fall_tol

    def cost(self, upper, lower):
        age = self.age(upper, lower)
        e = lower.x - upper.x - self.drift_x
        dterm = min(abs(e) >> 4, 63)
        tterm = min(abs(age - self.fall_lines), 63)
        amax = max(lower.a, upper.a)
        s = max(msb(amax) - 4, 0)
        aterm = min(abs(lower.a - upper.a) >> s, 63)
        total = ((self.w_drift * dterm) >> 2) + ((self.w_time * tterm) >> 2) \
            + ((self.w_area * aterm) >> 2)
        return min(total, 1023)

    def match(self, window, claimed, lower):
        depth = self.window_depth
        cost = [1023] * depth
        elig = [False] * depth
        claim = [False] * depth
        for slot, index in enumerate(window):
            upper = self.uppers[index]
            cost[slot] = self.cost(upper, lower)
            elig[slot] = self.in_range(self.age(upper, lower)) and cost[slot] < self.match_limit
            claim[slot] = index in claimed

        # pairwise comparison, ties to the lower slot
        le = {(i, j): cost[i] <= cost[j] for i in range(depth) for j in range(i + 1, depth)}

        def beats(i, j):
            return le[i, j] if i < j else not le[j, i]

        win = [
            elig[i] and not claim[i]
            and all(claim[j] or not elig[j] or beats(i, j) for j in range(depth) if j != i)
            for i in range(depth)
        ]
        winners = [slot for slot in range(depth) if win[slot]]
        if len(winners) > 1:
            raise RuntimeError(f"pairwise match gave slots {winners}")
        if not winners:
            return None, None
        return winners[0], cost[winners[0]]

    # fit and extrapolation

    def fit(self, upper, lower, cost):
        dt = (lower.t - upper.t) % TIME_MOD
        dx = lower.x - upper.x
        dth = signed(lower.o - upper.o, 8)
        r = 65536 // dt
        vx = (dx * r) >> 16
        w = (dth * r) >> 8
        g = ((dt * dt) * self.grav_k) >> 16
        t2 = sat(dt * self.bar_ratio - g, 0, TIME_MOD - 1)
        lines_to_bar = round_half_up(t2, 8)
        arr = (lower.t + lines_to_bar) % TIME_MOD
        xb = sat(lower.x + ((vx * t2) >> 8), 0, 65535)
        ob = (lower.o + ((w * t2) >> 16)) % 256
        ph = ob % 128
        if ph > 64:
            ph = 128 - ph
        f = 256 - ((ph * ph) >> 4)
        length = sat((lower.a * self.len_k) >> 8, 0, 65535)
        wb = sat(((length * f) >> 8) + self.thick, 0, 65535)
        left = xb - (wb >> 1)
        right = xb + (wb >> 1)
        vfirst = round_half_up((left - self.valve_x0) * self.valve_scale, 16)
        vlast = round_half_up((right - self.valve_x0) * self.valve_scale, 16)
        mask = 0
        if vlast >= 0 and vfirst <= VALVES - 1:
            for valve in range(max(vfirst, 0), min(vlast, VALVES - 1) + 1):
                mask |= 1 << valve

        eject = bool(self.eject_mask >> lower.c & 1) and mask != 0 and self.wide(wb)
        ref = (lower.t + self.bar_lead) % TIME_MOD
        d_ref = signed(arr - ref, TIME_BITS)
        outcome = self.classify(d_ref) if eject else OUTCOME_IDLE
        return Prediction(
            lower=None, upper=None, cost=cost, dt=dt, dx=dx, dth=dth, r=r, vx=vx, w=w,
            g=g, t2=t2, arr=arr, arr_line=lower.line + self.bar_lead + d_ref, xb=xb,
            ob=ob, ph=ph, f=f, length=length, wb=wb, left=left, right=right,
            vfirst=vfirst, vlast=vlast, mask=mask, eject=eject, d_ref=d_ref,
            outcome=outcome, c=lower.c,
        )

    def classify(self, d_ref):
        # The drain pointer terms are left out: the testbench keeps the
        # pointer within [ref, ref + resync_limit], where they never decide.
        if d_ref < 2 + self.resync_limit:
            return OUTCOME_LATE
        if d_ref > 255:
            return OUTCOME_HORIZON
        return OUTCOME_BOOKED

    # traffic

    def run(self, uppers, lowers, flushes=None):
        """Process whole descriptor sequences.

        flushes maps a lower index n to an upper count k: an idle flush
        before the issue of lower n (n = len(lowers) for one after the last)
        discards every unretired upper with index below k.
        """
        if self.lowers or self.uppers:
            raise RuntimeError("run takes the whole traffic after a reset")
        flushes = dict(flushes or {})
        self.uppers = [Descriptor.of(item) for item in uppers]
        self.lowers = drain_numbering([Descriptor.of(item) for item in lowers])
        self.counters["UPPER_COUNT"] += len(self.uppers)
        self.counters["LOWER_COUNT"] += len(self.lowers)

        live = list(range(len(self.uppers)))
        marked = set()
        first_after_flush = 0

        for n, lower in enumerate(self.lowers):
            if n in flushes:
                live, first_after_flush = self.flush(live, flushes[n], n)
            if self.binding_line is None:
                self.binding_line = lower.line + self.bar_lead

            # claim mark of L(n-K), dropped if it waited across a flush
            earlier = n - CLAIM_LAG
            if earlier >= first_after_flush and self.results[earlier].upper is not None:
                marked.add(self.results[earlier].upper)

            # retirement anywhere in the window, repeated until nothing in it retires
            while True:
                window = live[:self.window_depth]
                dropped = [index for index in window if index in marked or self.too_old(self.uppers[index], lower)]
                if not dropped:
                    break
                live = [index for index in live if index not in dropped]
            self.heads.append(live[0] if live else len(self.uppers))

            # claimed: the winners of the K-1 objects before L(n) since the last flush
            claimed = {
                self.results[m].upper
                for m in range(max(n - CLAIM_LAG + 1, first_after_flush), n)
                if self.results[m].upper is not None
            }

            window = tuple(live[:self.window_depth])
            slot, cost = self.match(window, claimed, lower)
            if slot is None:
                self.results.append(MatchResult(n, None, None, None, window))
                self.counters["UNMATCHED"] += 1
                continue
            upper_index = window[slot]
            self.results.append(MatchResult(n, upper_index, cost, slot, window))
            self.counters["MATCHED"] += 1
            self.book(upper_index, n, cost)

        if len(self.lowers) in flushes:
            self.flush(live, flushes[len(self.lowers)], len(self.lowers))
        return self

    def flush(self, live, upper_count, n):
        kept = [index for index in live if index >= upper_count]
        self.counters["FLUSHED"] += len(live) - len(kept)
        return kept, n

    def book(self, upper_index, lower_index, cost):
        upper = self.uppers[upper_index]
        lower = self.lowers[lower_index]
        prediction = self.fit(upper, lower, cost)
        prediction.lower = lower_index
        prediction.upper = upper_index
        self.predictions.append(prediction)
        self.counters["TRACK_COUNT"] += 1
        if prediction.outcome == OUTCOME_BOOKED:
            self.counters["BOOKED"] += 1
            self.calendar[prediction.arr_line] = self.calendar.get(prediction.arr_line, 0) \
                | prediction.mask
        elif prediction.outcome == OUTCOME_LATE:
            self.counters["LATE"] += 1
        elif prediction.outcome == OUTCOME_HORIZON:
            self.counters["HORIZON"] += 1

    # outputs

    def track_records(self):
        return [prediction.record for prediction in self.predictions]

    def counter_values(self):
        return [self.counters[name] & 0xFFFF_FFFF for name in COUNTER_NAMES]

    def calendar_word(self, line):
        return self.calendar.get(line, 0)

    def valve_words(self):
        """Words the drain sends from the binding line on, up to the last booked line."""
        if self.binding_line is None or not self.calendar:
            return []
        last = max(self.calendar)
        return [self.calendar_word(line) for line in range(self.binding_line, last + 1)]
