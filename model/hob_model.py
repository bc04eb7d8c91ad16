import bisect
import itertools
from dataclasses import dataclass, field

# SIZES
BUILT_CONTAINERS = 6
MAX_CONTAINERS = 6
WORD_BYTES = 64
ROW_BYTES = 3824
FRAME_BYTES = 4 * ROW_BYTES
FRAME_WORDS = FRAME_BYTES // WORD_BYTES
EGRESS_LATENCY = 13
LATE_PULSE = 3              # FULL cycles after a wrap that a pulse may still restart it
FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
CFG_CYCLE = 10.0 / 0.8143
FULL_CYCLE_NS = 0.8143

# A register effect reaches the core between LAT_MIN and LAT_MAX FULL cycles
# after the bench starts the transfer: a cfg edge and up to four cycles to
# reg_ack, then the copy. Status read back is up to one copy time old.
# The copy is bounded by 0.5 us, well inside the 1.1677 us frame, so that a
# write made early in a frame lands at the next pulse.
COPY_CYCLES = 614
LAT_MIN = 30
LAT_MAX = 65 + COPY_CYCLES
OP_CYCLES = 130
# A lock bit follows its multiframe byte within this many cycles
LOCK_MARGIN = 20

# REGISTER MAP
REG = {
    "ID": 0x000, "PROV": 0x004, "DELAY": 0x008, "PT": 0x00C, "JC_THRESH": 0x010,
    "SYS_MF": 0x014, "MAP_WDATA_LO": 0x020, "MAP_WDATA_HI": 0x024,
    "MAP_CMD": 0x028, "MAP_SWAP": 0x02C, "MAP_STATUS": 0x030,
    "MAP_RDATA_LO": 0x038, "MAP_RDATA_HI": 0x03C, "ERR": 0x0A0, "MODE": 0x0A4,
}
RESET_VALUES = {"PROV": 0, "DELAY": 60, "PT": 0x21, "JC_THRESH": 0}
ALARM_BITS = {"oof": 0, "mf_loss": 1, "sof": 2, "offset": 3, "realign": 4}
ERR_BITS = {"tag": 0, "fp": 1, "cmd_dropped": 8}


def set_containers(count):
    """Size the model for the built count; every size below follows from it."""
    global C, PERIOD, REGION_PAIRS, LARGEST_OFFSET, D_MIN, D_MAX, DECISION_PHASE
    global ID_VALUE, PROV_MASK, CFG_FIELDS, MAP_WORDS
    # The system frame is one ODU4 frame (1,434 ln6 cycles) only at six containers
    if count != BUILT_CONTAINERS:
        raise ValueError(f"container count {count} is not the built count of {BUILT_CONTAINERS}")
    C = count
    PERIOD = C * FRAME_WORDS
    REGION_PAIRS = 256 // C
    LARGEST_OFFSET = 60 * C
    D_MIN = 4 * C
    D_MAX = C * (2 * REGION_PAIRS - 60) - 14
    # A swap decision falls anywhere from the frame start to late in the frame.
    DECISION_PHASE = (1, PERIOD - 34)
    ID_VALUE = 0x484F0100 | C
    PROV_MASK = (1 << C) - 1
    MAP_WORDS = 10 * C
    CFG_FIELDS = {0x004: ("PROV", PROV_MASK), 0x008: ("DELAY", 0x1FF), 0x00C: ("PT", 0xFF),
                  0x010: ("JC_THRESH", 0x1FFF)}


set_containers(BUILT_CONTAINERS)


def status_addr(c):
    return 0x040 + 4 * c


def alarm_addr(c):
    return 0x080 + 4 * c


def byte_of(row, column):
    """Frame byte index of a row and column, both counted from 1."""
    return ROW_BYTES * (row - 1) + column - 1


def word_and_byte(b):
    return divmod(b, WORD_BYTES)


# OVERHEAD POSITIONS
POS_MFAS = byte_of(1, 7)
POS_JC1 = byte_of(1, 16)
POS_JC2 = byte_of(2, 16)
POS_JC3 = byte_of(3, 16)
POS_BIP = byte_of(3, 11)
POS_PSI = byte_of(4, 15)
POS_OMFI = byte_of(4, 16)
OH_FIELDS = ("mfas", "omfi", "psi", "jc1", "jc2", "jc3")
OH_POS = {"mfas": POS_MFAS, "omfi": POS_OMFI, "psi": POS_PSI, "jc1": POS_JC1,
          "jc2": POS_JC2, "jc3": POS_JC3}


def in_opu(b):
    return (b % ROW_BYTES) + 1 >= 15


def opu_mask(w):
    """Bit i is set when byte i of word w lies in the OPU area."""
    mask = 0
    for i in range(WORD_BYTES):
        if in_opu(WORD_BYTES * w + i):
            mask |= 1 << i
    return mask


# CRC, JC AND BIP
def crc8(data, poly=0x0D):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 7) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= poly
    return crc


def jc_encode(cm, inc=False, dec=False):
    cm &= 0x3FFF
    jc1 = cm >> 6
    jc2 = ((cm & 0x3F) << 2) | (int(inc) << 1) | int(dec)
    return jc1, jc2, crc8([jc1, jc2])


def jc_decode(jc1, jc2, jc3):
    cm = (jc1 << 6) | (jc2 >> 2)
    return cm, (jc2 >> 1) & 1, jc2 & 1, crc8([jc1, jc2]) == jc3


def xor_bytes(chunk):
    acc = 0
    for b in chunk:
        acc ^= b
    return acc


def bip8(frame):
    """BIP-8 over the OPU area (columns 15 to 3,824) of a 15,296-byte frame."""
    acc = 0
    for row in range(4):
        acc ^= xor_bytes(frame[row * ROW_BYTES + 14:(row + 1) * ROW_BYTES])
    return acc


def msi_byte(port, occupied=True):
    return (0x80 if occupied else 0) | (port & 0x7F)


# PAYLOAD GENERATOR
M32 = 0xFFFFFFFF


def fmix32(x):
    x &= M32
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & M32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & M32
    x ^= x >> 16
    return x


def payload_key(seed, c):
    return (seed ^ ((c * 0x9E3779B1) & M32)) & M32


def payload_word(seed, c, q):
    """Payload of stream word q of container c, before the overhead overlay."""
    base = payload_key(seed, c)
    return b"".join(fmix32(base + 16 * q + i).to_bytes(4, "big") for i in range(16))


# STREAMS
@dataclass
class Frame:
    pos: int
    mfas: int
    omfi: int
    jc: tuple
    psi: int
    fas: bytes = FAS
    sof: int = 0          # 0 on the FAS word, 1 missing, 2 one word late

    def overlay(self):
        for i in range(6):
            yield self.pos + i, self.fas[i]
        yield self.pos + POS_MFAS, self.mfas
        yield self.pos + POS_JC1, self.jc[0]
        yield self.pos + POS_JC2, self.jc[1]
        yield self.pos + POS_JC3, self.jc[2]
        yield self.pos + POS_PSI, self.psi
        yield self.pos + POS_OMFI, self.omfi


@dataclass
class Segment:
    round_start: int
    q_start: int
    words: int


class Stream:
    """The byte stream of one container and the rounds that carry its words."""

    def __init__(self, c, seed):
        self.c = c
        self.seed = seed
        self.frames = []
        self.positions = []
        self.segments = []
        self._cache = {}

    def add_frame(self, frame):
        if self.frames:
            assert frame.pos >= self.frames[-1].pos + FRAME_BYTES, "frames overlap"
        self.frames.append(frame)
        self.positions.append(frame.pos)
        self._cache.clear()

    def frame_index(self, p):
        return bisect.bisect_right(self.positions, p) - 1

    def word(self, q):
        got = self._cache.get(q)
        if got is not None:
            return got
        data = bytearray(payload_word(self.seed, self.c, q))
        lo = q * WORD_BYTES
        j = self.frame_index(lo + WORD_BYTES - 1)
        if j >= 0:
            for p, value in self.frames[j].overlay():
                if lo <= p < lo + WORD_BYTES:
                    data[p - lo] = value
        got = bytes(data)
        self._cache[q] = got
        return got

    def byte(self, p):
        return self.word(p // WORD_BYTES)[p % WORD_BYTES]

    def span(self, p, n):
        out = bytearray()
        while n:
            q, r = divmod(p, WORD_BYTES)
            take = min(n, WORD_BYTES - r)
            out += self.word(q)[r:r + take]
            p += take
            n -= take
        return bytes(out)

    def fas_match(self, p):
        return self.span(p, 6) == FAS

    def round_of_word(self, q):
        for seg in self.segments:
            if seg.q_start <= q < seg.q_start + seg.words:
                return seg.round_start + q - seg.q_start
        return None

    def sof_words(self):
        out = set()
        for f in self.frames:
            q = f.pos // WORD_BYTES
            if f.sof == 0:
                out.add(q)
            elif f.sof == 2:
                out.add(q + 1)
        return out


# INTERLEAVE
@dataclass
class Era:
    round_start: int
    half: bool
    patterns: list


def rr_pattern(half=False):
    return [list(range(C // 2 if half else C))]


def permuted_patterns(seed, count, half=False):
    n = C // 2 if half else C
    out = []
    x = seed
    for _ in range(count):
        order = list(range(n))
        for i in range(n - 1, 0, -1):
            x = fmix32(x + 0x6D2B79F5)
            j = x % (i + 1)
            order[i], order[j] = order[j], order[i]
        out.append(order)
    return out


# SCENARIO
@dataclass
class Op:
    u: float
    kind: str
    args: tuple
    index: int = 0
    t_issue: float = 0
    t_eff: float = 0
    model_only: bool = False


class Scenario:
    """One bench run: stimulus, register traffic and events, timed in FULL cycles."""

    def __init__(self, name, frames, half=False, fp0=400, seed=1):
        self.name = name
        self.frames = frames
        self.half = half
        self.fp0 = fp0
        self.seed = seed
        self.containers = C
        self.streams = {c: Stream(c, fmix32(seed * 7919 + c)) for c in range(C)}
        self.eras = [Era(0, half, rr_pattern(half))]
        self.pulse_shift = {}
        self.init = []
        self.ops = []
        self.mode_events = []
        self.core_resets = []
        self.cfg_resets = []
        self.specials = []
        self.tag_injections = []
        self.marks = []
        self.xframes = set()
        self.stopped_clock = None     # a line clock that never runs: "ln6" or "ln3"
        self.check_latency = False
        self.stop_at = None
        self.mux_events = []          # bench lines of the clock mux tests, by unit
        self.quiet_modes = set()      # mode changes that a mux event line makes
        self.pulse_trains = []        # spans of short mode_half pulses
        self.absent = set()           # frames whose pulse stays away
        self.mode_glitches = []       # ends of mode_half pulses that the mux never hands over

    # time
    def fp(self, n):
        u = self.fp0 + PERIOD * n
        for m, delta in self.pulse_shift.items():
            if m <= n:
                u += delta
        return u

    def at(self, n, phase=0):
        return self.fp(n) + phase

    def half_at(self, u):
        half = self.half
        for t, value in sorted(self.mode_events):
            if t <= u:
                half = value
        return half

    def era_at(self, r):
        era = self.eras[0]
        for e in self.eras:
            if e.round_start <= r:
                era = e
        return era

    def slot_of(self, c, r):
        era = self.era_at(r)
        order = era.patterns[(r - era.round_start) % len(era.patterns)]
        return order.index(c) if c in order else None

    def word_time(self, c, q):
        r = self.streams[c].round_of_word(q)
        if r is None:
            return None
        p = self.slot_of(c, r)
        if p is None:
            return None
        return C * r + (2 * p if self.half_at(C * r) else p)

    # register traffic
    def write(self, u, reg, data, model_only=False):
        addr = REG.get(reg, reg)
        op = Op(u, "w", (addr, data & M32), model_only=model_only)
        (self.init if u is None else self.ops).append(op)
        return op

    def read(self, u, reg, expect=None, mask=M32):
        addr = REG.get(reg, reg)
        op = Op(u, "r", (addr, expect, mask))
        (self.init if u is None else self.ops).append(op)
        return op

    def read_locks(self, u, c):
        """STATUS c, checked for the MFAS and OMFI lock bits alone, at the time that
        each frame's multiframe bytes set or clear them."""
        op = self.read(u, status_addr(c), mask=0x6)
        op.locks = True
        return op

    def map_write(self, u, word, value):
        self.write(u, "MAP_WDATA_LO", value & M32)
        self.write(u, "MAP_WDATA_HI", value >> 32)
        return self.write(u, "MAP_CMD", 0x100 | word)

    def map_read(self, u, word, active):
        self.write(u, "MAP_CMD", (0x200 if active else 0) | word)
        self.read(u, "MAP_RDATA_LO")
        self.read(u, "MAP_RDATA_HI")

    def mode_switch(self, u, half):
        self.mode_events.append((u, half))

    def reset_switch(self, u, cycles, edge, offset_ps, half):
        """Core reset from u with mode_half set offset_ps before the edge-th cfg
        rising edge after the fall. The model takes the change half a cfg cycle
        early, as the first edge comes 0 to 10 ns after the fall."""
        u = int(round(u))
        self.core_reset(u, cycles, emit=False)
        t = u + (edge * 10.0 - offset_ps / 1000.0 - 5.0) / FULL_CYCLE_NS
        self.mode_events.append((t, half))
        self.quiet_modes.add((t, half))
        self.mux_events.append((u, f"C {u} {cycles} {edge} {offset_ps} {int(half)}"))

    def mode_pulses(self, u, count, spacing_ps, low_ps, high_ps, ln3_ps):
        """Short pulses of mode_half away from its level and back; the data from the
        first pulse on is left unchecked."""
        u = int(round(u))
        self.mux_events.append((u, f"D {u} {count} {spacing_ps} {low_ps} {high_ps} {ln3_ps}"))
        self.pulse_trains.append((u, u + (count + 1) * spacing_ps / 1000.0 / FULL_CYCLE_NS))

    def mode_glitch(self, u, offset_ps, width_ps):
        """mode_half away from its level for width_ps, from offset_ps after unit u.
        The mux does not hand over, so the mode stays, and the frames around the
        pulse are left open as for two switches."""
        u = int(round(u))
        self.mode_glitches.append(u + (offset_ps + width_ps) / 1000.0 / FULL_CYCLE_NS)
        self.mux_events.append((u, f"J {u} {offset_ps} {width_ps}"))

    def free_run(self, first, count):
        """The pulses of frames first to first + count - 1 stay away, so the
        phase runs free and those frames start at its wraps."""
        self.absent.update(range(first, first + count))

    def core_reset(self, u, cycles=32, phase=0, emit=True):
        self.core_resets.append((u, cycles, phase if emit else -1))

    def cfg_reset(self, u, cycles=8, emit=True):
        self.cfg_resets.append((u, cycles if emit else -cycles))

    def special(self, u, kind, *args):
        """A sequence that the bench runs in its register process; with u None,
        before the run, ahead of the settings."""
        self.specials.append((u, kind, args))

    def mark(self, u, kind):
        self.marks.append((u, kind))

    # stream building
    def place_frames(self, c, first_pulse, count, offset, r=0, mf0=0, om0=0,
                     cm=None, msi=None, pt=0x21, round_start=0, q_start=0):
        """A segment whose frame k completes its aligned word 0 about `offset`
        FULL cycles before pulse first_pulse + k."""
        stream = self.streams[c]
        target = self.fp(first_pulse) - offset
        q_done = q_start + (target // C - round_start)
        pos0 = WORD_BYTES * (q_done - (1 if r else 0)) + r
        assert pos0 >= q_start * WORD_BYTES, (self.name, c, pos0, q_start)
        frames = []
        for k in range(count):
            mfas = (mf0 + k) % 256
            omfi = (om0 + k) % 80
            value = cm(c, omfi, k) if cm else 0
            prev = cm(c, omfi, k - 80) if cm and k >= 80 else value
            jc = jc_encode(value, value == prev + 1, value == prev - 1)
            if mfas == 0:
                psi = pt
            elif 2 <= mfas <= 81:
                psi = msi(c, mfas - 2) if msi else 0
            else:
                psi = 0
            frames.append(Frame(pos0 + FRAME_BYTES * k, mfas, omfi, jc, psi))
        for f in frames:
            stream.add_frame(f)
        last_word = (frames[-1].pos + FRAME_BYTES - 1) // WORD_BYTES
        seg = Segment(round_start, q_start, last_word + 1 - q_start)
        stream.segments.append(seg)
        return seg, frames


# VARIANTS
VARIANT_AXES = {
    "lat": ("min", "max"),          # register effect and status age
    "oof5": ("keep", "drop"),       # frame of the fifth FAS miss still aligned or not
    "cap": ("locked", "aligned"),   # JC and MSI capture for locked or for aligned frames
    "psi": ("prefetch", "late"),    # MSI read for the PSI a frame ahead or at word 179
    "pf": (185, 238),               # word of the previous egress frame at which state is prefetched
    "rst": ("early", "late"),       # end of a core reset as the trackers see it
    "assign": ("pulse", "phase"),   # offset window before the actual pulse or before the predicted frame start
}


def all_variants():
    axes = list(VARIANT_AXES)
    for values in itertools.product(*(VARIANT_AXES[a] for a in axes)):
        yield dict(zip(axes, values))


# MAPS
def identity_map():
    return [list(range(80)) for _ in range(C)]


def map_word_value(m, word):
    value = 0
    for b in range(8):
        c, k = divmod(8 * word + b, 80)
        value |= (m[c][k] & 0x7F) << (8 * b)
    return value


def map_apply_word(m, word, value):
    for b in range(8):
        c, k = divmod(8 * word + b, 80)
        m[c][k] = (value >> (8 * b)) & 0x7F


# SIMULATION
FILL_MIN = -8192
FILL_MAX = 8191


@dataclass
class SlotState:
    cm: int = 0
    fill: int = 0
    msi: int = 0
    seen: bool = False

    def copy(self):
        return SlotState(self.cm, self.fill, self.msi, self.seen)

    def take(self, cm):
        """A Cm received with a good CRC; the fill holds at the 14-bit signed range."""
        if self.seen:
            self.fill = max(FILL_MIN, min(FILL_MAX, self.fill + cm - self.cm))
        self.cm = cm
        self.seen = True


@dataclass
class Tracked:
    """A frame position examined by the tracker of one container."""
    c: int
    pos: int
    t_fas: float
    t_start: float
    t_jc: float
    t_psi: float
    match: bool
    in_frame: bool = False
    mfas_lock: bool = False
    omfi_lock: bool = False
    mfas_pred: int = None
    omfi_pred: int = None
    oof_here: bool = False
    assigned: int = None
    t_mfas: float = 0
    mfas_lock_after: bool = False
    omfi_lock_after: bool = False


@dataclass
class Outcome:
    kind: str                     # I idle, A AIS, D data, X anything
    pos: int = 0
    oh: dict = field(default_factory=dict)
    bip: bool = True


class Sim:
    """The slice as one reading of the specification, fixed by a variant."""

    def __init__(self, sc, var):
        self.sc = sc
        self.v = var
        self.n_frames = sc.frames
        self.fp = [sc.fp(n) for n in range(sc.frames + 4)]
        self.alarm_events = {c: [] for c in range(C)}
        self.err_events = []
        self.warnings = []

    def frame_after(self, u):
        """First frame whose pulse comes later than u."""
        return bisect.bisect_right(self.fp, u)

    # REGISTER TRAFFIC
    def schedule_ops(self):
        """Issue and effect times of every register operation, in bench order."""
        self.ops = []
        for i, op in enumerate(self.sc.init):
            op.index, op.t_issue, op.t_eff = -1 - i, -10**9, -10**9
        queue_end = -10**9
        ops = sorted(self.sc.ops, key=lambda o: o.u)
        for i, op in enumerate(ops):
            start = max(op.u, queue_end)
            queue_end = start + OP_CYCLES
            op.index = i
            op.t_issue = start
            op.t_eff = start + (LAT_MIN if self.v["lat"] == "min" else LAT_MAX)
            self.ops.append(op)
        self.all_ops = list(self.sc.init) + self.ops

    def build_resets(self):
        self.reset_windows = []
        for u, cycles, _ in self.sc.core_resets:
            end = u + cycles * CFG_CYCLE + (-CFG_CYCLE if self.v["rst"] == "early" else 2 * CFG_CYCLE)
            self.reset_windows.append((u, end))
        self.cfg_windows = [(u, u + abs(cycles) * CFG_CYCLE + CFG_CYCLE) for u, cycles in self.sc.cfg_resets]

    def in_reset(self, t):
        return any(u <= t < end for (u, end) in self.reset_windows)

    def build_config(self):
        """Register file, the core's copy of it, and the per-frame settings."""
        regs = dict(RESET_VALUES)
        for op in self.sc.init:
            if op.kind == "w" and op.args[0] in CFG_FIELDS:
                name, mask = CFG_FIELDS[op.args[0]]
                regs[name] = op.args[1] & mask
        copies = [(-10**9, dict(regs))]
        events = []
        for op in self.ops:
            if op.kind == "w":
                events.append((op.t_issue, 1, "write", op))
        for (u, end) in self.cfg_windows:
            events.append((u, 0, "cfg_reset", None))
            events.append((end, 2, "cfg_release", None))
        events.sort(key=lambda e: (e[0], e[1]))
        lat = LAT_MIN if self.v["lat"] == "min" else LAT_MAX
        in_cfg_reset = False
        for t, _, kind, op in events:
            if kind == "cfg_reset":
                regs = dict(RESET_VALUES)
                in_cfg_reset = True
            elif kind == "cfg_release":
                in_cfg_reset = False
                copies.append((t + lat, dict(regs)))
            elif not in_cfg_reset and op.args[0] in CFG_FIELDS:
                name, mask = CFG_FIELDS[op.args[0]]
                regs[name] = op.args[1] & mask
                copies.append((op.t_eff, dict(regs)))
        self.regfile_log = list(copies)
        for (u, end) in self.reset_windows:
            copies.append((u, dict(RESET_VALUES)))
            copies.append((end + lat, None))
        copies.sort(key=lambda e: e[0])
        # resolve the copy after a core reset from the register file at that time
        resolved = []
        for t, value in copies:
            if value is None:
                value = self.regfile_at(t)
            resolved.append((t, value))
        self.core_copy = resolved
        n_all = len(self.fp)
        self.prov = [0] * n_all
        self.delay = [60] * n_all
        self.pt = [0x21] * n_all
        for n in range(n_all):
            cfg = self.copy_at(self.fp[n])
            self.prov[n] = cfg["PROV"]
            self.delay[n] = cfg["DELAY"]
            self.pt[n] = cfg["PT"]

    def regfile_at(self, t):
        regs = self.regfile_log[0][1]
        for u, value in self.regfile_log:
            if u <= t:
                regs = value
        return regs

    def copy_at(self, t):
        cfg = self.core_copy[0][1]
        for u, value in self.core_copy:
            if u < t:
                cfg = value
        return cfg

    def thresh_at(self, t):
        return self.copy_at(t)["JC_THRESH"]

    def wrap_slack(self, n):
        """Units after a free-running wrap in which pulse n restarts the phase
        without a frame start."""
        return 2 * LATE_PULSE if self.sc.half_at(self.fp[n] - 30) else LATE_PULSE

    def late_pulse(self, n):
        return self.sc.pulse_shift.get(n, 0) > self.wrap_slack(n)

    def build_system_counters(self):
        n_all = len(self.fp)
        loads = {}
        for op in self.all_ops:
            if op.kind == "w" and op.args[0] == 0x014:
                n = 0 if op.t_eff < 0 else self.frame_after(op.t_eff)
                if any(op.t_eff <= u < self.fp[min(n, n_all - 1)] for u, _ in self.reset_windows):
                    continue
                loads[n] = (op.args[1] & 0xFF, (op.args[1] >> 8) & 0x7F)
        self.loads = set(n for n in loads if n > 0)
        self.sysmf = [None] * n_all
        mf = None
        for n in range(n_all):
            if any(self.fp[n - 1 if n else 0] - PERIOD < u < self.fp[n] for u, _ in self.reset_windows):
                mf = None
            if n in loads:
                mf = loads[n]
            elif mf is not None:
                # A pulse more than three cycles after the free-running wrap starts a
                # second frame, a short one that no container fills
                step = 2 if self.late_pulse(n) else 1
                mf = ((mf[0] + step) % 256, (mf[1] + step) % 80)
            self.sysmf[n] = mf

    def build_maps(self):
        """Active map of every frame, swap decisions and the results of map reads."""
        n_all = len(self.fp)
        events = []
        for op in self.all_ops:
            if op.kind == "w" and op.args[0] in (0x020, 0x024, 0x028, 0x02C):
                events.append((op.t_eff, 1, "op", op))
        for (u, end) in self.reset_windows:
            events.append((u, 0, "reset", None))
        phase = DECISION_PHASE[0] if self.v["lat"] == "min" else DECISION_PHASE[1]
        for n in range(n_all):
            mf = self.sysmf[n]
            if mf is not None and mf[1] == 79:
                events.append((self.fp[n] + phase, 2, "decide", n))
        for n in range(n_all):
            events.append((self.fp[n], 3, "frame", n))
        events.sort(key=lambda e: (e[0], e[1]))
        banks = [identity_map(), identity_map()]
        active = 0
        pending = False
        wdata = [0, 0]
        self.map_active = [None] * n_all
        self.map_bank = []
        self.map_reads = {}
        self.swaps = []
        self.pending_log = []
        decided = False
        waiting = []

        def map_command(t, op):
            addr, data = op.args
            word = data & 0x3F
            if data & 0x100:
                map_apply_word(banks[1 - active], word, wdata[0] | (wdata[1] << 32))
            else:
                bank = active if data & 0x200 else 1 - active
                self.map_reads[op.index] = map_word_value(banks[bank], word)

        for t, _, kind, arg in events:
            if kind == "reset":
                banks = [identity_map(), identity_map()]
                active = 0
                pending = decided = False
                waiting.clear()
                self.map_bank.append((t, active, pending))
            elif kind == "frame":
                # A decided swap waits for a frame with system OMFI 0, even when a
                # SYS_MF load has moved the multiframe on after the decision.
                mf = self.sysmf[arg]
                if decided and mf is not None and mf[1] == 0:
                    pending = decided = False
                    active = 1 - active
                    banks[1 - active] = [row[:] for row in banks[active]]
                    self.swaps.append(arg)
                    self.map_bank.append((self.fp[arg], active, pending))
                    for op in waiting:
                        map_command(t, op)
                    waiting.clear()
                self.map_active[arg] = [row[:] for row in banks[active]]
            elif kind == "decide":
                if pending:
                    decided = True
            else:
                addr, data = arg.args
                if addr == 0x020:
                    wdata[0] = data
                elif addr == 0x024:
                    wdata[1] = data
                elif self.in_reset(t):
                    self.err_events.append((t, "cmd_dropped"))
                elif addr == 0x028:
                    # a command while busy waits for the copy into the new shadow
                    if decided:
                        waiting.append(arg)
                    else:
                        map_command(t, arg)
                elif addr == 0x02C and data & 1:
                    pending = True
                    self.map_bank.append((t, active, pending))

    # TRACKING
    def tracker_windows(self, c):
        """Intervals in which container c is provisioned and out of core reset."""
        lat = LAT_MIN if self.v["lat"] == "min" else LAT_MAX
        windows = []
        start = None
        for n in range(len(self.fp)):
            on = bool(self.prov[n] >> c & 1)
            t = self.fp[n] if n else -10**9
            if on and start is None:
                start = t
            elif not on and start is not None:
                windows.append((start, self.fp[n]))
                start = None
        if start is not None:
            windows.append((start, 10**12))
        out = []
        for (a, b) in windows:
            pieces = [(a, b)]
            for (u, end) in self.reset_windows:
                cut = []
                for (x, y) in pieces:
                    if end <= x or u >= y:
                        cut.append((x, y))
                        continue
                    if x < u:
                        cut.append((x, u))
                    # The reset clears the core's PROV, and the copy sent after
                    # it takes effect at the next frame start.
                    n = self.frame_after(end + lat)
                    restart = self.fp[n] if n < len(self.fp) else 10**12
                    if restart < y:
                        cut.append((max(end, restart), y))
                pieces = cut
            out += pieces
        return out

    def time_of_byte(self, c, p):
        return self.sc.word_time(c, p // WORD_BYTES)

    def make_tracked(self, c, pos):
        t_fas = self.time_of_byte(c, pos + 5)
        t_start = self.time_of_byte(c, pos + 63)
        if t_fas is None or t_start is None:
            return None
        t_jc = self.time_of_byte(c, pos + POS_JC3)
        t_psi = self.time_of_byte(c, pos + POS_OMFI)
        t_mfas = self.time_of_byte(c, pos + POS_MFAS)
        return Tracked(c, pos, t_fas, t_start,
                       10**12 if t_jc is None else t_jc,
                       10**12 if t_psi is None else t_psi,
                       self.sc.streams[c].fas_match(pos),
                       t_mfas=10**12 if t_mfas is None else t_mfas)

    @staticmethod
    def new_mf():
        return {key: dict(prev=None, run=0, locked=False, pred=None, bad=0)
                for key in ("mfas", "omfi")}

    def mf_step(self, mf, tr):
        """Multiframe tracking; a frame counts as locked if the lock held at its start."""
        stream = self.sc.streams[tr.c]
        tr.mfas_lock = mf["mfas"]["locked"]
        tr.omfi_lock = mf["omfi"]["locked"]
        if tr.mfas_lock:
            tr.mfas_pred = (mf["mfas"]["pred"] + 1) % 256
        if tr.omfi_lock:
            tr.omfi_pred = (mf["omfi"]["pred"] + 1) % 80
        for key, mod in (("mfas", 256), ("omfi", 80)):
            s = mf[key]
            value = stream.byte(tr.pos + (POS_MFAS if key == "mfas" else POS_OMFI))
            if s["locked"]:
                s["pred"] = (s["pred"] + 1) % mod
                s["bad"] = 0 if value == s["pred"] else s["bad"] + 1
                if s["bad"] >= 5:
                    s.update(locked=False, run=0)
                    self.alarm_events[tr.c].append((tr.t_fas, "mf_loss"))
            else:
                s["run"] = s["run"] + 1 if s["prev"] is not None and value == (s["prev"] + 1) % mod else 0
                if s["run"] >= 2:
                    s.update(locked=True, pred=value, bad=0)
            s["prev"] = value
        tr.mfas_lock_after = mf["mfas"]["locked"]
        tr.omfi_lock_after = mf["omfi"]["locked"]

    def track(self, c):
        """Frame search, tracking and multiframe lock of container c."""
        stream = self.sc.streams[c]
        out = []
        last_offset = None
        for (ta, tb) in self.tracker_windows(c):
            state = "search"
            search_after = -1
            misses = 0
            cur = None
            mf = self.new_mf()
            while True:
                if state == "search":
                    cand = None
                    for f in stream.frames:
                        if f.pos <= search_after:
                            continue
                        t = self.time_of_byte(c, f.pos + 5)
                        if t is None or t < ta + 8:
                            continue
                        if t >= tb:
                            break
                        if stream.fas_match(f.pos):
                            cand = f
                            break
                    if cand is None:
                        break
                    tr = self.make_tracked(c, cand.pos)
                    tr.mfas_lock = tr.omfi_lock = False
                    out.append(tr)
                    nxt = self.make_tracked(c, cand.pos + FRAME_BYTES)
                    if nxt is None or nxt.t_fas >= tb:
                        break
                    if not nxt.match:
                        search_after = nxt.pos
                        continue
                    state = "in"
                    misses = 0
                    nxt.in_frame = True
                    offset = cand.pos % FRAME_BYTES
                    if last_offset is not None and offset != last_offset:
                        self.alarm_events[c].append((nxt.t_fas, "realign"))
                    last_offset = offset
                    # Only frames in frame count, so the IF frame is the base of
                    # the multiframe locks, whatever earlier tracking expected.
                    mf = self.new_mf()
                    self.mf_step(mf, nxt)
                    out.append(nxt)
                    cur = nxt
                    continue
                tr = self.make_tracked(c, cur.pos + FRAME_BYTES)
                if tr is None or tr.t_fas >= tb:
                    break
                misses = 0 if tr.match else misses + 1
                tr.in_frame = True
                self.mf_step(mf, tr)
                if misses >= 5:
                    tr.oof_here = True
                    self.alarm_events[c].append((tr.t_fas, "oof"))
                    if self.v["oof5"] == "drop":
                        tr.in_frame = False
                    out.append(tr)
                    state = "search"
                    search_after = tr.pos
                    continue
                out.append(tr)
                cur = tr
        return out

    # SOF AND TAG CHECKS
    def sof_errors(self, c, tracked):
        """In frame, the in_sof marks must sit on the words holding the tracked FAS."""
        stream = self.sc.streams[c]
        sof = stream.sof_words()
        in_frame = [tr for tr in tracked if tr.in_frame and not tr.oof_here]
        expected = {tr.pos // WORD_BYTES: tr for tr in in_frame}
        if not in_frame:
            return
        for tr in in_frame:
            q = tr.pos // WORD_BYTES
            if q not in sof:
                self.alarm_events[c].append((tr.t_fas, "sof"))
        # marks on other words while in frame: between consecutive in-frame positions
        for q in sof:
            t = self.sc.word_time(c, q)
            if t is None or q in expected:
                continue
            before = [tr for tr in in_frame if tr.pos // WORD_BYTES < q]
            after = [tr for tr in in_frame if tr.pos // WORD_BYTES > q]
            if before and after and after[0].pos - before[-1].pos == FRAME_BYTES:
                self.alarm_events[c].append((t, "sof"))
            elif before and not after and q - before[-1].pos // WORD_BYTES < FRAME_WORDS:
                self.alarm_events[c].append((t, "sof"))

    def tag_errors(self):
        sc = self.sc
        for c in range(C):
            stream = sc.streams[c]
            for seg in stream.segments:
                # the container sends while the core has it deprovisioned
                for n in range(self.n_frames):
                    if self.prov[n] >> c & 1:
                        continue
                    lo = max(self.fp[n], C * seg.round_start)
                    hi = min(self.fp[n + 1], C * (seg.round_start + seg.words))
                    if lo < hi and not self.in_reset(lo):
                        self.err_events.append((lo, "tag"))
        for r, slot, tag in sc.tag_injections:
            t = C * r + slot
            n = self.frame_after(t) - 1
            if tag >= C or not (self.prov[max(n, 0)] >> tag & 1):
                self.err_events.append((t, "tag"))

    def fp_errors(self):
        for n, delta in self.sc.pulse_shift.items():
            # the first pulse after a mode change only sets the phase
            if delta and not any(self.fp[n - 1] < u <= self.fp[n] for u, _ in self.sc.mode_events):
                self.err_events.append((self.fp[n], "fp"))

    # ASSIGNMENT AND EGRESS
    def assign(self, c, tracked):
        by_frame = {}
        for tr in tracked:
            n, gap = self.assign_frame(tr.t_start)
            if gap is not None:
                tr.assigned = n
                if n is not None:
                    by_frame[n] = tr
                if gap < 4 or gap > LARGEST_OFFSET - 4:
                    self.warnings.append(f"c{c} frame at {tr.pos} is {gap} cycles from the window edge")
            elif tr.in_frame and tr.mfas_lock and tr.omfi_lock:
                self.alarm_events[c].append((tr.t_start, "offset"))
        return by_frame

    def frame_starts(self):
        """Every system frame start as (time, frame); a short frame that a late
        pulse cuts off after a free-running wrap has no frame number."""
        starts = [(u, n) for n, u in enumerate(self.fp)]
        for n in range(1, len(self.fp)):
            if self.late_pulse(n):
                starts.append((self.fp[n - 1] + PERIOD, None))
        return sorted(starts, key=lambda s: s[0])

    def assign_frame(self, t_start):
        """System frame of a container frame and the gap to its start. The window
        ends at the next frame start, a free-running wrap included, and a frame
        assigned to a short frame is never sent. Read by the phase count, the
        window opens 60C cycles before the start that it predicts, one period
        after the last one, so a pulse that comes early finds no frame that
        started before that."""
        if not hasattr(self, "starts"):
            self.starts = self.frame_starts()
        times = [u for u, _ in self.starts]
        i = bisect.bisect_left(times, t_start)
        if i >= len(times):
            return None, None
        u, n = self.starts[i]
        opens = u
        if self.v["assign"] == "phase" and i:
            opens = times[i - 1] + PERIOD
        if u - t_start > LARGEST_OFFSET or opens - t_start > LARGEST_OFFSET:
            return None, None
        return n, u - t_start

    def frame_half(self, n):
        return self.sc.half_at(self.fp[n] - 30)

    def egress_reaches(self, n, c, w):
        """Word w of container c leaves before frame n + 1 starts at egress."""
        return n + 1 >= len(self.fp) or self.egress_time(n, c, w) < self.egress_time(n + 1, 0, 0)

    def egress_time(self, n, c, w):
        d = self.delay[n]
        if self.frame_half(n):
            return self.fp[n] + 2 * ((d + 1) // 2 + EGRESS_LATENCY + C // 2 * w + c)
        return self.fp[n] + d + EGRESS_LATENCY + C * w + c

    def run(self):
        self.schedule_ops()
        self.build_resets()
        self.build_config()
        self.build_system_counters()
        self.build_maps()
        self.outcomes = {}
        self.tracked = {}
        self.jc_log = {}
        for c in range(C):
            tracked = self.track(c)
            self.tracked[c] = tracked
            self.sof_errors(c, tracked)
            by_frame = self.assign(c, tracked)
            self.container_run(c, tracked, by_frame)
        self.tag_errors()
        self.fp_errors()
        self.register_reads()
        return self

    def container_run(self, c, tracked, by_frame):
        stream = self.sc.streams[c]
        data_frames = {}
        for n in range(self.n_frames):
            tr = by_frame.get(n)
            if not (self.prov[n] >> c) & 1:
                self.outcomes[(n, c)] = Outcome("I")
            elif (tr is not None and tr.in_frame and tr.mfas_lock and tr.omfi_lock
                  and not self.in_reset(tr.t_start)):
                data_frames[n] = tr
                self.outcomes[(n, c)] = Outcome("D", tr.pos)
            else:
                self.outcomes[(n, c)] = Outcome("A")
        # The last word of a frame can be the first of a pair that the next
        # frame completes, so the final frame before a stream stops is open.
        ends = [WORD_BYTES * (seg.q_start + seg.words) for seg in stream.segments]
        for n, tr in data_frames.items():
            if any(end - WORD_BYTES <= tr.pos + FRAME_BYTES <= end for end in ends):
                self.outcomes[(n, c)].kind = "X"
        aligned = set(id(tr) for tr in data_frames.values())
        events = []
        for tr in tracked:
            if self.v["cap"] == "locked":
                ok_jc = tr.in_frame and tr.omfi_lock
                ok_msi = tr.in_frame and tr.mfas_lock
            else:
                # An early pulse can cut the egress frame before the word that writes
                # a capture back, and the frame after a short one can lose its word 0,
                # which carries JC1.
                ok_jc = (id(tr) in aligned and self.egress_reaches(tr.assigned, c, 130)
                         and not (tr.assigned and self.late_pulse(tr.assigned - 1)))
                ok_msi = id(tr) in aligned and self.egress_reaches(tr.assigned, c, 190)
            if ok_jc and tr.omfi_pred is not None and not self.in_reset(tr.t_jc):
                events.append((tr.t_jc + 4, 1, "cap_jc", tr))
            if ok_msi and tr.mfas_pred is not None and not self.in_reset(tr.t_psi):
                events.append((tr.t_psi + 4, 1, "cap_msi", tr))
        for n in range(self.n_frames):
            if not (self.prov[n] >> c) & 1:
                continue
            t_dec = self.egress_time(n, c, 0) - 3
            t_pf = self.egress_time(n - 1, c, self.v["pf"]) if n else t_dec - 200
            t_pf = min(t_pf, t_dec - 1)
            events.append((t_pf, 2, "prefetch", n))
            events.append((t_dec, 3, "decide", n))
            t_psi = t_pf if self.v["psi"] == "prefetch" else self.egress_time(n, c, 179) - 3
            events.append((t_psi, 2, "psi", n))
        for (u, end) in self.reset_windows:
            events.append((u, 0, "reset", None))
        events.sort(key=lambda e: (e[0], e[1]))
        state = [SlotState() for _ in range(80)]
        snap = {}
        psi_val = {}
        for t, _, kind, arg in events:
            if kind == "reset":
                state = [SlotState() for _ in range(80)]
                snap.clear()
            elif kind == "cap_jc":
                cm, _, _, ok = jc_decode(stream.byte(arg.pos + POS_JC1), stream.byte(arg.pos + POS_JC2),
                                         stream.byte(arg.pos + POS_JC3))
                if ok:
                    state[arg.omfi_pred].take(cm)
            elif kind == "cap_msi":
                m = arg.mfas_pred
                if 2 <= m <= 81:
                    state[m - 2].msi = stream.byte(arg.pos + POS_PSI)
            elif kind == "prefetch":
                mf = self.sysmf[arg]
                if mf is not None:
                    s = self.map_active[arg][c][mf[1]]
                    snap[arg] = (s, state[s].copy())
            elif kind == "psi":
                mf = self.sysmf[arg]
                if mf is None:
                    continue
                m = mf[0]
                if m == 0:
                    psi_val[arg] = self.pt[arg]
                elif 2 <= m <= 81:
                    psi_val[arg] = state[self.map_active[arg][c][m - 2]].msi
                else:
                    psi_val[arg] = 0
            elif kind == "decide":
                out = self.outcomes[(arg, c)]
                if out.kind != "D":
                    continue
                out.oh = self.decide(arg, c, data_frames[arg], state, snap, psi_val, t)
        for n in data_frames:
            out = self.outcomes[(n, c)]
            if out.oh.get("mfas") is not None:
                out.oh["psi"] = psi_val.get(n)

    def decide(self, n, c, tr, state, snap, psi_val, t):
        stream = self.sc.streams[c]
        mf = self.sysmf[n]
        oh = dict.fromkeys(OH_FIELDS)
        if mf is None:
            return oh
        oh["mfas"], oh["omfi"] = mf
        oh["psi"] = psi_val.get(n)
        s = self.map_active[n][c][mf[1]]
        k_in = tr.omfi_pred
        if n in self.loads and s != k_in:
            # the prefetch ran in the previous frame, before the load was due
            self.jc_log[(n, c)] = ("load", s, k_in)
            return oh
        if s == k_in:
            for key in ("jc1", "jc2", "jc3"):
                oh[key] = stream.byte(tr.pos + OH_POS[key])
            self.jc_log[(n, c)] = ("kept", s, k_in)
            return oh
        got = snap.get(n)
        if got is None or got[0] != s:
            self.jc_log[(n, c)] = ("unknown", s, k_in)
            return oh
        st = got[1]
        if not st.seen:
            oh["jc1"], oh["jc2"], oh["jc3"] = jc_encode(0)
            self.jc_log[(n, c)] = ("unseen", s, k_in)
            return oh
        thresh = self.thresh_at(t)
        step = 1 if st.fill > thresh else (-1 if st.fill < -thresh else 0)
        oh["jc1"], oh["jc2"], oh["jc3"] = jc_encode(st.cm + step, step > 0, step < 0)
        back = st.copy()
        back.fill -= step
        state[s] = back
        self.jc_log[(n, c)] = ("moved", s, k_in, st.cm, st.fill, step)
        return oh

    # REGISTER READS
    def register_reads(self):
        """Expected values of the reads that the scenario leaves to the model."""
        self.read_values = {}
        clears = {c: [] for c in range(C)}
        err_clears = []
        for op in self.ops:
            if op.kind != "w":
                continue
            addr, data = op.args
            if 0x080 <= addr < 0x080 + 4 * C:
                clears[(addr - 0x080) // 4].append((op.t_eff, data))
            elif addr == 0x0A0:
                err_clears.append((op.t_eff, data))
        for (u, end) in self.cfg_windows:
            for c in range(C):
                clears[c].append((end, 0x1F))
            err_clears.append((end, 0x103))
        last_cmd = None
        for op in self.ops:
            if op.kind == "w" and op.args[0] == 0x028 and not op.args[1] & 0x100:
                last_cmd = op
            if op.kind != "r" or op.args[1] is not None:
                continue
            addr = op.args[0]
            t = op.t_issue + LAT_MIN if self.v["lat"] == "min" else op.t_issue - COPY_CYCLES
            value = None
            if any(u <= op.t_issue < end for u, end in self.cfg_windows):
                value = None
            elif 0x080 <= addr < 0x080 + 4 * C:
                value = self.sticky(self.alarm_events[(addr - 0x080) // 4], ALARM_BITS, t,
                                    clears[(addr - 0x080) // 4])
            elif 0x040 <= addr < 0x040 + 4 * C and getattr(op, "locks", False):
                margin = LOCK_MARGIN if self.v["lat"] == "min" else -LOCK_MARGIN
                value = self.lock_value((addr - 0x040) // 4, t + margin)
            elif 0x040 <= addr < 0x040 + 4 * C:
                value = self.status_value((addr - 0x040) // 4, t)
            elif addr in (0x038, 0x03C) and last_cmd is not None:
                got = self.map_reads.get(last_cmd.index)
                if got is not None:
                    value = got & M32 if addr == 0x038 else got >> 32
            elif addr == 0x014:
                n = self.frame_after(t) - 1
                mf = self.sysmf[n] if 0 <= n < len(self.sysmf) else None
                value = None if mf is None else mf[0] | mf[1] << 8
            elif addr == 0x0A0:
                value = self.sticky(self.err_events, ERR_BITS, t, err_clears)
            elif addr == 0x030:
                value = self.map_status_value(t, err_clears)
            elif addr == 0x0A4:
                value = int(self.sc.half_at(t)) | int(self.in_reset(op.t_issue)) << 1
            self.read_values[op.index] = value

    def sticky(self, events, bits, t, clears):
        value = 0
        for te, kind in events:
            if te > t:
                continue
            bit = bits[kind]
            if not any(te < tc <= t and (mask >> bit) & 1 for tc, mask in clears):
                value |= 1 << bit
        return value

    def status_value(self, c, t):
        if self.in_reset(t):
            return 0
        n = self.frame_after(t) - 1
        if not 1 <= n < self.n_frames:
            return None
        if not (self.prov[n] >> c) & 1:
            return 0
        seen = [tr for tr in self.tracked[c] if tr.t_fas <= t]
        if len(seen) < 3 or seen[-1].t_fas < t - 2 * PERIOD:
            return None
        last = seen[-3:]
        flags = {(tr.in_frame and not tr.oof_here, tr.mfas_lock, tr.omfi_lock) for tr in last}
        if len(flags) != 1:
            return None
        in_frame, mfas_lock, omfi_lock = flags.pop()
        kinds = {self.outcomes.get((m, c), Outcome("A")).kind for m in (n - 1, n)}
        if len(kinds) != 1:
            return None
        aligned = kinds.pop() == "D"
        return int(in_frame) | int(mfas_lock) << 1 | int(omfi_lock) << 2 | int(aligned) << 3

    def lock_value(self, c, t):
        """MFAS and OMFI lock bits at time t. A frame in frame sets or clears each
        lock with its own byte, and a frame out of frame clears both."""
        if self.in_reset(t):
            return 0
        start = [a for a, b in self.tracker_windows(c) if a <= t < b]
        if not start:
            return 0
        mfas = omfi = False
        for tr in self.tracked[c]:
            if tr.t_fas < start[0] or tr.t_fas > t:
                continue
            if not tr.in_frame or tr.oof_here:
                mfas = omfi = False
                continue
            if tr.t_mfas <= t:
                mfas = tr.mfas_lock_after
            if tr.t_psi <= t:
                omfi = tr.omfi_lock_after
        return int(mfas) << 1 | int(omfi) << 2

    def map_status_value(self, t, clears):
        if self.in_reset(t):
            return 0
        dropped = self.sticky(self.err_events, ERR_BITS, t, clears) >> 8 & 1
        active, pending = 0, False
        for u, a, p in self.map_bank:
            if u <= t:
                active, pending = a, p
        return active << 2 | int(pending) << 1 | dropped << 8


# TRANSITIONS
def egress_window(sim, n):
    """FULL-cycle interval in which frame n leaves."""
    return sim.egress_time(n, 0, 0), sim.egress_time(n, 0, 0) + PERIOD


def delay_increases(sim):
    """Frames that start on a larger DELAY than a provisioned frame before them.

    A new DELAY applies from the frame whose pulse follows the copy, so no frame
    is left open around it. At an increase both frames leave whole and the slots
    between them are idle."""
    return [n for n in range(1, sim.n_frames)
            if sim.delay[n] > sim.delay[n - 1] and sim.prov[n - 1]]


# Rounds of the earlier frame left idle before the first slot of the later one
DECREASE_ROUNDS = 2


def delay_decreases(sim):
    """Frames whose first slot comes earlier against their pulse than that of the
    provisioned frame before them, in the same mode.

    The later frame starts on its own schedule. The earlier frame sends nothing
    in its last DECREASE_ROUNDS rounds before that slot, nor from that slot on.
    In HALF the slot moves with ceil(D / 2), so D lowered from even to odd moves
    nothing."""
    def lead(n):
        d = sim.delay[n]
        return (d + 1) // 2 if sim.frame_half(n) else d
    return [n for n in range(1, sim.n_frames)
            if sim.prov[n - 1] and sim.frame_half(n) == sim.frame_half(n - 1) and lead(n) < lead(n - 1)]


# Egress of a frame without its pulse starts at the free-running wrap, which
# stays within LATE_PULSE core cycles of where the pulse was due. A window that
# keeps FREE_MARGIN units clear of the frame's edges is filled by its own slots.
FREE_MARGIN = 24


def free_run_window(sim, n, c):
    """Words of container c that frame n must send in its window, as the units
    of the window and the least and most count, or None when it is open."""
    out = sim.outcomes[(n, c)]
    if out.kind not in ("I", "A", "D"):
        return None
    start = sim.egress_time(n, 0, 0)
    u0, u1 = start + FREE_MARGIN, start + PERIOD - FREE_MARGIN
    if out.kind == "I":
        return u0, u1, 0, 0
    slack = LATE_PULSE * (2 if sim.frame_half(n) else 1)
    slots = [sim.egress_time(n, c, w) for w in range(FRAME_WORDS)]
    least = sum(1 for t in slots if u0 + slack <= t < u1 - slack)
    most = sum(1 for t in slots if u0 - slack <= t < u1 + slack)
    return u0, u1, least, most


def apply_transitions(sim):
    """Frames that the specification leaves open around a change of state."""
    sc = sim.sc
    n_frames = sim.n_frames
    loose = {}

    def mark(n, kind):
        if 0 <= n < n_frames and loose.get(n) != "X":
            loose[n] = kind

    # A frame whose pulse comes just before a switch takes its read grid after
    # it, so it is open from its pulse on.
    for u in [u for u, _ in sc.mode_events] + sc.mode_glitches:
        for n in range(n_frames):
            _, hi = egress_window(sim, n)
            if sim.fp[n] - 40 <= u < hi + 40:
                mark(n, "X")
        mark(sim.frame_after(u + 40), "R")
    for u, _ in sc.pulse_trains:
        for n in range(n_frames):
            if egress_window(sim, n)[1] > u - 40:
                mark(n, "X")
    for (u, end) in sim.reset_windows:
        for n in range(n_frames):
            lo, hi = egress_window(sim, n)
            if hi > u - 8 and sim.fp[n] < end + 60:
                mark(n, "X")
    for n, delta in sc.pulse_shift.items():
        if delta:
            mark(n - 1, "X")
            # A pulse just after the wrap restarts the phase of a whole frame,
            # which takes a pending SYS_MF load as at any other pulse
            if not 0 < delta <= sim.wrap_slack(n):
                mark(n, "R")
        # The short frame breaks each container's word pairs, and the lone word is
        # dropped, which can be word 0 of the frame after
        if sim.late_pulse(n):
            mark(n + 1, "X")
    for n in sc.xframes:
        mark(n, "X")
    sim.free_windows = {}
    for n in sorted(sc.absent):
        if n not in loose:
            for c in range(C):
                sim.free_windows[(n, c)] = free_run_window(sim, n, c)
    for n in sorted(sc.absent):
        mark(n, "X")
        if n + 1 not in sc.absent:
            mark(n + 1, "R")
    sim.gap_frames = [n for n in delay_increases(sim) if n - 1 not in loose and n not in loose]
    sim.cut_frames = [n - 1 for n in delay_decreases(sim) if n - 1 not in loose and n not in loose]
    for (n, c), out in sim.outcomes.items():
        kind = loose.get(n)
        if kind == "X":
            out.kind = "X"
        elif kind == "R" and out.kind == "D":
            out.kind = "R"
            out.bip = False


def jc_step(oh):
    """Step that a receiver reads from a frame's JC bytes: None if a byte is open,
    zero under a bad CRC or with II and DI alike."""
    jc = [oh.get(key) for key in ("jc1", "jc2", "jc3")]
    if None in jc:
        return None
    _, inc, dec, ok = jc_decode(*jc)
    return inc - dec if ok else 0


# MERGE OVER VARIANTS
KINDS = {"I": 0, "A": 1, "D": 2, "F": 3, "P": 4, "X": 5, "R": 6}
STOPPED_CODES = {None: 0, "ln6": 1, "ln3": 2}


@dataclass
class Expect:
    kind: str
    pos: int = 0
    mask: int = 0
    oh: dict = field(default_factory=dict)


def merge_outcomes(outs):
    kinds = {o.kind for o in outs}
    if "X" in kinds:
        return Expect("X")
    if kinds == {"I"}:
        return Expect("I")
    if kinds == {"A"}:
        return Expect("A")
    if kinds == {"I", "A"}:
        return Expect("P")
    if kinds - {"A", "D", "R"}:
        return Expect("X")
    datas = [o for o in outs if o.kind in ("D", "R")]
    if len({o.pos for o in datas}) != 1:
        return Expect("X")
    if "R" in kinds:
        kind = "R"
    elif "A" in kinds:
        kind = "F"
    else:
        kind = "D"
    mask = 0
    oh = {}
    for bit, key in enumerate(OH_FIELDS):
        values = {o.oh.get(key) for o in datas}
        if len(values) == 1 and None not in values:
            mask |= 1 << bit
            oh[key] = values.pop()
        else:
            oh[key] = 0
    if all(o.bip for o in datas):
        mask |= 1 << 6
    return Expect(kind, datas[0].pos, mask, oh)


def merge_reads(sims, op):
    addr, expect, mask = op.args
    if expect is not None:
        return expect & mask, mask
    values = [s.read_values.get(op.index) for s in sims]
    if any(v is None for v in values):
        return 0, 0
    agree = mask
    for v in values[1:]:
        agree &= ~(v ^ values[0]) & M32
    if addr == 0x030:
        agree &= ~1 & M32       # busy is a transient
    return values[0] & agree, agree


class Model:
    """All readings of the specification for one scenario, merged."""

    def __init__(self, sc, variant_list=None):
        if sc.containers != C:
            raise ValueError(f"{sc.name} was built for {sc.containers} containers, not {C}")
        self.sc = sc
        self.sims = []
        for var in (variant_list or all_variants()):
            sim = Sim(sc, var).run()
            apply_transitions(sim)
            self.sims.append(sim)
        base = self.sims[0]
        self.expect = {}
        for n in range(sc.frames):
            for c in range(C):
                self.expect[(n, c)] = merge_outcomes([s.outcomes[(n, c)] for s in self.sims])
        self.open_drain_ends()
        self.reads = {op.index: merge_reads(self.sims, op) for op in base.ops if op.kind == "r"}
        self.init_reads = {}
        for op in sc.init:
            if op.kind == "r":
                addr, expect, mask = op.args
                self.init_reads[op.index] = (0, 0) if expect is None else (expect & mask, mask)
        self.warnings = sorted(set(w for s in self.sims for w in s.warnings))
        self.delay = base.delay
        self.fp = base.fp

    def frame_half(self, n):
        return self.sims[0].frame_half(n)

    def summary(self):
        counts = {}
        masked = 0
        for e in self.expect.values():
            counts[e.kind] = counts.get(e.kind, 0) + 1
            if e.kind in ("D", "F", "R"):
                masked += 7 - bin(e.mask).count("1")
        checked = sum(1 for v in self.reads.values() if v[1])
        return counts, masked, checked, len(self.reads)

    # CASE FILE
    def case_text(self):
        sc = self.sc
        lines = []
        seeds = " ".join(f"{payload_key(sc.streams[c].seed, c):08x}" for c in range(C))
        lines.append(f"H {sc.name} {C} {sc.frames} {int(sc.half)} {STOPPED_CODES[sc.stopped_clock]} "
                     f"{int(sc.check_latency)} {seeds}")
        for era in sc.eras:
            lines.append(f"O {era.round_start} {int(era.half)} {len(era.patterns)}")
            for pat in era.patterns:
                lines.append("Q " + " ".join(str(x) for x in pat + [7] * (C - len(pat))))
        for c in range(C):
            stream = sc.streams[c]
            for seg in stream.segments:
                lines.append(f"G {c} {seg.round_start} {seg.q_start} {seg.words}")
            for f in stream.frames:
                lines.append(f"S {c} {f.pos} {f.fas.hex()} {f.mfas:02x} {f.omfi:02x} "
                             f"{f.jc[0]:02x} {f.jc[1]:02x} {f.jc[2]:02x} {f.psi:02x} {f.sof}")
        for r, slot, tag in sc.tag_injections:
            lines.append(f"T {r} {slot} {tag}")
        for n in range(sc.frames + 2):
            half = self.frame_half(n) if n < sc.frames else self.frame_half(sc.frames - 1)
            lines.append(f"P {n} {int(round(self.fp[n]))} {int(half)} {self.delay[n]}")
        for n in sorted(sc.absent):
            lines.append(f"N {n}")
        for u0, u1, c, least, most in self.free_windows():
            lines.append(f"V {u0} {u1} {c} {least} {most}")
        for n in range(sc.frames):
            for c in range(C):
                e = self.expect[(n, c)]
                oh = e.oh
                lines.append(f"E {n} {c} {KINDS[e.kind]} {e.pos} {e.mask:02x} "
                             + " ".join(f"{oh.get(k, 0):02x}" for k in OH_FIELDS))
        cuts = set.intersection(*(set(s.cut_frames) for s in self.sims))
        for n in sorted(cuts):
            lines.append(f"L {n} {DECREASE_ROUNDS}")
        events = []
        for u, kind, args in sc.specials:
            if u is None:
                events.append((-1, 0, self.special_line(-1, kind, args)))
        for op in sc.init:
            events.append((-1, 0, self.op_line(-1, op, self.init_reads)))
        for op in self.sims[0].ops:
            if not getattr(op, "model_only", False):
                events.append((int(round(op.u)), 1, self.op_line(int(round(op.u)), op, self.reads)))
        for u, half in sc.mode_events:
            if (u, half) not in sc.quiet_modes:
                events.append((int(round(u)), 2, f"M {int(round(u))} {int(half)}"))
        for u, line in sc.mux_events:
            events.append((u, 2, line))
        for u, cycles, phase in sc.core_resets:
            if phase >= 0:
                events.append((int(round(u)), 2, f"K {int(round(u))} {cycles} {phase}"))
        for u, cycles in sc.cfg_resets:
            if cycles > 0:
                events.append((int(round(u)), 2, f"Y {int(round(u))} {cycles}"))
        for u, kind, args in sc.specials:
            if u is not None:
                events.append((int(round(u)), 2, self.special_line(int(round(u)), kind, args)))
        for u, kind in sc.marks:
            events.append((int(round(u)), 3, f"A {int(round(u))} {kind}"))
        events += self.receiver_events()
        events.sort(key=lambda e: (e[0], e[1]))
        lines += [e[2] for e in events]
        if sc.stop_at is not None:
            lines.append(f"B {int(sc.stop_at)}")
        lines.append("Z")
        return "\n".join(lines) + "\n"

    def free_windows(self):
        """Egress windows of a free run that every reading fills alike."""
        out = []
        for key in sorted(self.sims[0].free_windows):
            got = [s.free_windows.get(key) for s in self.sims]
            if None in got or len({(g[0], g[1]) for g in got}) != 1:
                continue
            u0, u1 = got[0][:2]
            out.append((int(round(u0)), int(round(u1)), key[1], min(g[2] for g in got), max(g[3] for g in got)))
        return sorted(out)

    # DOWNSTREAM CHECKS
    def frame_step(self, n, c):
        """Step that a receiver takes from frame n of container c, None if open."""
        e = self.expect[(n, c)]
        if e.kind in ("I", "A", "P"):
            return 0
        if e.kind not in ("D", "F") or e.mask & 0b111000 != 0b111000:
            return None
        step = jc_step(e.oh)
        return step if e.kind == "D" or step == 0 else None

    def conserved_steps(self, c, first, last):
        """Steps of frames first to last - 1 that every reading sends; the scenario
        drains the fill in that span, so the count holds whichever frame sends them."""
        totals = {sum(jc_step(s.outcomes[(n, c)].oh) or 0 for n in range(first, last)) for s in self.sims}
        if len(totals) != 1:
            raise ValueError(f"{self.sc.name}: readings differ on the steps of container {c}: {totals}")
        # three frames of margin for steps that an irregular pulse or a switch delays
        if any(jc_step(s.outcomes[(n, c)].oh) for n in range(last - 3, last) for s in self.sims):
            raise ValueError(f"{self.sc.name}: container {c} still sends steps before frame {last}")
        return totals.pop()

    def open_drain_ends(self):
        """Leave open the JC of the frames after the last step of a drained span.

        An irregular pulse or a mode switch can delay the last steps by a frame
        or two, and the receiver count of the span checks them instead."""
        for c, spans in getattr(self.sc, "conserved_steps", {}).items():
            for first, last in spans:
                sent = [n for n in range(first, last) for s in self.sims
                        if jc_step(s.outcomes[(n, c)].oh)]
                for n in range(max(sent, default=first) + 1, last):
                    e = self.expect[(n, c)]
                    e.mask &= ~0b111000

    def receiver_events(self):
        """Idle slots at a DELAY increase (F) and the receiver's step count (I)."""
        sc = self.sc
        events = []
        gaps = set.intersection(*(set(s.gap_frames) for s in self.sims))
        for n in sorted(gaps):
            u = int(round(self.fp[n - 1]))
            events.append((u, 3, f"F {u} {n}"))
        checks = getattr(sc, "step_checks", {})
        conserved = getattr(sc, "conserved_steps", {})
        for c, marks in sorted(checks.items()):
            for i, n in enumerate(marks):
                u = int(round(self.fp[n])) + 1
                count = -1
                if i:
                    first = marks[i - 1]
                    if (first, n) in conserved.get(c, ()):
                        count = self.conserved_steps(c, first, n)
                    else:
                        steps = [self.frame_step(m, c) for m in range(first, n)]
                        if None not in steps:
                            count = sum(steps)
                events.append((u, 3, f"I {u} {c} {count}"))
        return events

    @staticmethod
    def special_line(u, kind, args):
        padded = list(args) + [0] * (4 - len(args))
        return f"X {u} {kind} " + " ".join(f"{a:x}" for a in padded)

    @staticmethod
    def op_line(u, op, reads):
        if op.kind == "w":
            return f"W {u} {op.args[0]:03x} {op.args[1]:08x}"
        value, mask = reads[op.index]
        return f"R {u} {op.args[0]:03x} {value:08x} {mask:08x}"
