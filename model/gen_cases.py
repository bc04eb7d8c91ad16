import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hob_model as hm  # noqa: E402
from hob_model import Scenario  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# STIMULUS
def cm_table(seed):
    return {(c, s): 2000 + hm.fmix32(seed * 131 + c * 80 + s) % 12000 for c in range(hm.C) for s in range(80)}


def constant_cm(seed):
    table = cm_table(seed)
    return lambda c, slot, k: table[(c, slot)]


def scheduled_cm(seed, steps, schedule):
    """Cm of a slot: a step each time the slot comes round (steps), or one value
    for each multiframe of the run with the last value held (schedule)."""
    table = cm_table(seed)

    def cm(c, slot, k):
        plan = schedule.get((c, slot))
        if plan:
            return plan[min(max(k, 0) // 80, len(plan) - 1)]
        return table[(c, slot)] + steps.get((c, slot), 0) * (k // 80 if k >= 0 else -1)
    return cm


def client_msi(c, slot):
    """One client per container, numbered by container and slot group."""
    return hm.msi_byte((c * 13 + slot // 8) % 80)


def slot_msi(c, slot):
    """A different MSI byte for every slot of a container."""
    return hm.msi_byte((c * 29 + slot * 11) % 128)


def port3_msi(c, slot):
    if c == 2 and 1 <= slot <= 8:
        return hm.msi_byte(3)
    return client_msi(c, slot)


OFFSETS = [40, 100, 160, 220, 280, 340]
PHASES = [0, 17, 33, 63, 5, 48]


def all_containers():
    return (1 << hm.C) - 1


def half_containers():
    return (1 << hm.C // 2) - 1


def spread_offsets(low, high):
    """Offsets from low to high in even steps, one per container."""
    return [low + (high - low) * c // (hm.C - 1) for c in range(hm.C)]


def sys_mf(mfas, omfi):
    return mfas | omfi << 8


def standard_streams(sc, frames, mfas0, omfi0, leads=None, offsets=OFFSETS,
                     containers=None, cm=None, msi=client_msi, first_pulse=0):
    cm = cm or constant_cm(sc.seed)
    leads = leads or [0] * hm.C
    for c in range(hm.C) if containers is None else containers:
        sc.place_frames(c, first_pulse, frames, offsets[c], r=PHASES[c],
                        mf0=(mfas0 + leads[c]) % 256, om0=(omfi0 + leads[c]) % 80,
                        cm=cm, msi=msi)


def config(sc, prov=None, delay=60, pt=0x21, thresh=0, mf=(0, 0), free_run_load=False):
    """Settings before the run; the system multiframe counts from mf at frame 0.

    SYS_MF is written after the first pulse, as on a running system, unless
    free_run_load asks for the write before any pulse."""
    sc.write(None, "PROV", all_containers() if prov is None else prov)
    sc.write(None, "DELAY", delay)
    sc.write(None, "PT", pt)
    sc.write(None, "JC_THRESH", thresh)
    if free_run_load:
        sc.write(None, "SYS_MF", sys_mf(*mf))
    else:
        sc.write(sc.at(0, 5), "SYS_MF", sys_mf((mf[0] + 1) % 256, (mf[1] + 1) % 80))


def clear_sticky(sc, u):
    for c in range(hm.C):
        sc.write(u, hm.alarm_addr(c), 0x1F)
    sc.write(u, "ERR", 0x103)


def read_sticky(sc, u, containers=None):
    for c in range(hm.C) if containers is None else containers:
        sc.read(u, hm.alarm_addr(c))
    sc.read(u, "ERR")


def read_status(sc, u, containers=None):
    for c in range(hm.C) if containers is None else containers:
        sc.read(u, hm.status_addr(c))


def register_map_check(sc):
    """Reset values, field widths, W1C and unmapped addresses, before any traffic."""
    sc.read(None, "ID", hm.ID_VALUE)
    sc.read(None, 0x003, hm.ID_VALUE)
    for name, value in hm.RESET_VALUES.items():
        sc.read(None, name, value)
    sc.read(None, "SYS_MF", 0)
    for name in ("MAP_WDATA_LO", "MAP_WDATA_HI", "MAP_RDATA_LO", "MAP_RDATA_HI", "ERR", "MODE"):
        sc.read(None, name, 0)
    sc.read(None, "MAP_STATUS", 0, 0xFFFFFFFE)
    for c in range(hm.MAX_CONTAINERS):
        sc.read(None, hm.status_addr(c), 0)
        sc.read(None, hm.alarm_addr(c), 0)
    for addr in (0x018, 0x01C, 0x034, 0x058, 0x07C, 0x098, 0x09C, 0x0A8, 0x0FC, 0x100, 0x7F0, 0xFFC):
        sc.read(None, addr, 0)
    sc.write(None, 0x018, 0xFFFFFFFF)
    sc.write(None, 0xFFC, 0xFFFFFFFF)
    sc.read(None, 0x018, 0)
    sc.read(None, 0xFFC, 0)
    sc.write(None, "PROV", 0xFFFFFFFF)
    sc.read(None, "PROV", hm.PROV_MASK)
    sc.write(None, "DELAY", 0xFFFFFE00 | 100)
    sc.read(None, "DELAY", 100)
    sc.write(None, "PT", 0xFFFFFF5A)
    sc.read(None, "PT", 0x5A)
    sc.write(None, "JC_THRESH", 0xFFFFFFFF)
    sc.read(None, "JC_THRESH", 0x1FFF)
    sc.write(None, "MAP_WDATA_LO", 0xA5C3_0F96)
    sc.write(None, "MAP_WDATA_HI", 0x5A3C_F069)
    sc.read(None, "MAP_WDATA_LO", 0xA5C3_0F96)
    sc.read(None, "MAP_WDATA_HI", 0x5A3C_F069)
    sc.write(None, hm.alarm_addr(0), 0x1F)
    sc.write(None, "ERR", 0x103)
    sc.read(None, hm.alarm_addr(0), 0)
    sc.read(None, "ERR", 0)
    sc.write(None, "PROV", 0)
    sc.read(None, "ID", hm.ID_VALUE)


# STREAM EDITS
BAD_FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x00])


def corrupt_fas(sc, c, first, count):
    for f in sc.streams[c].frames[first:first + count]:
        f.fas = BAD_FAS
    sc.streams[c]._cache.clear()


def slip(sc, c, first, delta):
    """Frames from `first` on start `delta` bytes later (earlier when negative),
    as after a framer slip."""
    stream = sc.streams[c]
    for f in stream.frames[first:]:
        f.pos += delta
    stream.positions = [f.pos for f in stream.frames]
    stream._cache.clear()
    seg = stream.segments[-1]
    last = stream.frames[-1]
    seg.words = (last.pos + hm.FRAME_BYTES - 1) // hm.WORD_BYTES + 1 - seg.q_start


def bad_crc(sc, c, k, change=1000):
    """Frame k carries a Cm moved by `change` under the CRC of its own Cm."""
    f = sc.streams[c].frames[k]
    cm = hm.jc_decode(*f.jc)[0]
    jc1, jc2, _ = hm.jc_encode(cm + change)
    f.jc = (jc1, jc2, f.jc[2])
    assert not hm.jc_decode(*f.jc)[3]
    sc.streams[c]._cache.clear()


def offset_order(seed):
    """Every byte offset of the word once, shuffled."""
    order = list(range(hm.WORD_BYTES))
    x = seed
    for i in range(len(order) - 1, 0, -1):
        x = hm.fmix32(x + 0x6D2B79F5)
        j = x % (i + 1)
        order[i], order[j] = order[j], order[i]
    return order


def steady_marks(sc, first, last, delay, half=False):
    lat = ((delay + 1) // 2 if half else delay) + hm.EGRESS_LATENCY
    sc.mark(sc.fp(first) + (2 * lat if half else lat), 1)
    sc.mark(sc.fp(last) + (2 * lat if half else lat), 2)


def reload_sys_mf(sc, n, mfas, omfi):
    """SYS_MF written early in frame n - 1, loaded at the pulse of frame n."""
    sc.write(sc.at(n - 1, 5), "SYS_MF", sys_mf(mfas, omfi))


def late_loads(sc, first, unit):
    """SYS_MF loads from frame first on, each written early in the frame before
    it. For the first three the pulse grid moves later by one, two and three
    core cycles (`unit` FULL cycles each), so the pulse restarts the phase just
    after the free-running wrap. The last pulse comes on the wrap."""
    for k, cycles, (mfas, omfi) in LATE_LOADS:
        reload_sys_mf(sc, first + k, mfas, omfi)
        if cycles:
            sc.pulse_shift[first + k] = cycles * unit


# Frame from the first, core cycles late and loaded (MFAS, OMFI)
LATE_LOADS = ((0, 1, (226, 0)), (3, 2, (17, 45)), (6, 3, (100, 3)), (9, 0, (58, 20)))


# SCENARIOS
def need_even_count(name):
    if hm.C % 2:
        raise ValueError(f"{name} runs HALF, which needs an even container count")


def workload():
    """Every container, round robin, full stream; the upper half run ahead of the system multiframe."""
    frames = 13
    sc = Scenario("workload", frames, seed=11)
    register_map_check(sc)
    config(sc, mf=(250, 74))
    leads = [max(0, c - hm.C // 2 + 1) for c in range(hm.C)]
    standard_streams(sc, frames + 2, 250, 74, leads=leads)
    clear_sticky(sc, sc.at(2, 20))
    read_sticky(sc, sc.at(9, 20))
    read_status(sc, sc.at(10, 20))
    sc.read(sc.at(10, 20), "SYS_MF")
    sc.read(sc.at(10, 20), "MODE", 0)
    sc.check_latency = True
    steady_marks(sc, 5, frames, 60)
    return sc


def half():
    """HALF from power-up with ln6 stopped: the lower half of the containers for forty
    frames, then core resets in each phase of ln3, and SYS_MF loads at pulses one
    to three ln3 cycles after the free-running wrap and at one on the wrap."""
    need_even_count("half")
    frames = 76
    sc = Scenario("half", frames, half=True, seed=23)
    sc.stopped_clock = "ln6"
    carried = range(hm.C // 2)
    config(sc, prov=half_containers(), delay=60, mf=(0, 10))
    sc.eras.append(hm.Era(sc.fp(24) // hm.C, True, hm.permuted_patterns(5, 7, half=True)))
    standard_streams(sc, frames + 2, 0, 10, leads=(0, 2, 1), offsets=(60, 200, 330),
                     containers=carried)
    clear_sticky(sc, sc.at(3, 20))
    read_sticky(sc, sc.at(40, 20), containers=carried)
    read_status(sc, sc.at(41, 20), containers=carried)
    sc.read(sc.at(41, 20), "MODE", 1, 0x3)
    # map reads back to back on the slower core clock
    for word in (0, 1, 9):
        sc.map_read(sc.at(42, 20), word, active=word != 1)
    sc.check_latency = True
    steady_marks(sc, 5, 44, 60, half=True)
    sc.core_reset(sc.at(45, 300), 32, phase=3)
    reload_sys_mf(sc, 47, 0, 57)
    sc.core_reset(sc.at(52, 300), 32, phase=4)
    reload_sys_mf(sc, 54, 0, 64)
    clear_sticky(sc, sc.at(56, 20))
    read_sticky(sc, sc.at(60, 20), containers=carried)
    late_loads(sc, 64, 2)
    return sc


def switch():
    """FULL to HALF and back at D_MAX, the last carried container one row early.

    The carried containers run ahead of the system multiframe, so every slot is
    rewritten from the state captured two frames earlier. Sixteen switches, four
    at D_MAX and twelve at DELAY 60, each come 8 to 22 ns after the JC3 word of a
    carried container, in both directions and in frames of both parities, and the
    captures of the frame in egress at a switch are used in the first frame that
    is checked again.

    From frame 85 on, at DELAY 105, the mode changes 2.4 or 3.3 ns after a
    pulse, before the read grid of that frame is placed: FULL to HALF at phases
    of both parities, and HALF to FULL. Twice in a frame, once in each mode,
    mode_half leaves its level for about a cycle, too short for the mux to hand
    over. The last switch to HALF is followed by eight frames without pulses, in
    which container 2 is deprovisioned. The carried containers step each Cm
    once per multiframe, and the second frame after the first of these switches
    to HALF has a system MFAS in 2 to 81, so a JC or MSI capture lost at that
    switch shows there.

    From frame 126 on, SYS_MF is written early in a HALF frame, eight times,
    and the mode goes to FULL before the pulse that loads it. A switch alone
    brings the phase out level with the pulses or one cycle behind them, so
    that pulse comes up to two units after the grid of the HALF pulses before
    it, and at four of the switches it reaches the phase just after the
    free-running wrap. The two FULL frames after it carry the successors of
    the loaded values, and none of these first pulses sets fp_error. The run
    ends in HALF with short pulses of mode_half low."""
    need_even_count("switch")
    frames = 181
    sc = Scenario("switch", frames, seed=37)
    carried = hm.C // 2
    offsets = [40, 150][:carried - 1] + [hm.LARGEST_OFFSET - 6] + [100, 220, 300][:hm.C - carried]
    leads = [2] * carried + [0] * (hm.C - carried)
    config(sc, delay=hm.D_MAX, mf=(240, 20))
    cm = scheduled_cm(sc.seed, {(c, slot): 1 for c in range(carried) for slot in range(80)}, {})
    for c in range(hm.C):
        count = frames + 2 if c < carried else 9
        sc.place_frames(c, 0, count, offsets[c], r=PHASES[c], mf0=240 + leads[c], om0=20 + leads[c], cm=cm,
                        msi=client_msi)
    sc.write(sc.at(8, 10), "PROV", half_containers())
    starts = (10, 13, 17, 20, 27, 30, 34, 37, 40, 44, 47, 50, 54, 57, 60, 63)
    for i, n in enumerate(starts):
        if n == 27:
            sc.write(sc.at(23, 10), "DELAY", 60)
        sc.mode_switch(after_jc3(sc, i % carried, n, 8 + 14 * i // (len(starts) - 1)), i % 2 == 0)
    sc.read(sc.at(12, 20), "MODE", 1, 0x3)
    sc.write(sc.at(67, 10), "PROV", all_containers())
    round_start = sc.fp(69) // hm.C + 10
    for c in range(carried, hm.C):
        q0 = sc.streams[c].segments[-1].q_start + sc.streams[c].segments[-1].words + 5000 + 100 * c
        sc.place_frames(c, 70, 13, offsets[c] - 30, r=PHASES[c] + 3, mf0=(240 + 70) % 256, om0=(20 + 70) % 80,
                        cm=cm, msi=client_msi, round_start=round_start, q_start=q0)
    sc.read(sc.at(71, 20), "MODE", 0, 0x3)
    clear_sticky(sc, sc.at(69, 20))
    read_sticky(sc, sc.at(77, 20), containers=range(carried))
    read_status(sc, sc.at(77, 20))
    steady_marks(sc, 5, 8, hm.D_MAX)
    # back to HALF
    sc.write(sc.at(79, 10), "PROV", half_containers())
    sc.mode_switch(after_jc3(sc, 1, 81, 18), True)

    # switches right after a pulse, and mode_half pulses that the mux ignores
    sc.write(sc.at(82, 20), "DELAY", 105)
    sc.mode_switch(sc.at(85, 3), False)
    mode_glitches(sc, 88)
    # a load of the values due puts a slice whose counters lost step back on them
    reload_sys_mf(sc, 91, (240 + 91) % 256, (20 + 91) % 80)
    sc.mode_switch(sc.at(92, SWITCH_AFTER_PULSE[0]), True)
    mode_glitches(sc, 96)
    sc.mode_switch(sc.at(100, 3), False)
    sc.mode_switch(sc.at(104, SWITCH_AFTER_PULSE[1]), True)
    sc.mode_switch(sc.at(108, 3), False)

    # free run after a switch to HALF, with container 2 deprovisioned
    sc.mode_switch(sc.at(112, SWITCH_AFTER_PULSE[0]), True)
    sc.free_run(113, 8)
    sc.write(sc.at(115, 10), "PROV", 0x3)
    sc.write(sc.at(122, 10), "PROV", half_containers())

    # SYS_MF written in HALF, then FULL before the pulse that loads it
    sc.write(sc.at(125, 20), "ERR", 0x103)
    n = 126
    for k, late in enumerate(SWITCH_LATE):
        early = SWITCH_LATE[(k + 1) % len(SWITCH_LATE)]
        if late:
            sc.pulse_shift[n + 1] = late
        if early:
            sc.pulse_shift[n + 5] = -early
        reload_sys_mf(sc, n + 1, (40 + 29 * k) % 256, (11 * k) % 80)
        sc.mode_switch(sc.at(n, 200 + 67 * k), False)
        sc.mode_switch(sc.at(n + 4, 300 + k), True)
        n += 6
    sc.read(sc.at(n, 20), "ERR", mask=0x2)

    # pulses of mode_half low
    sc.mode_pulses(sc.at(n + 1, 200), 240, 26000, 1300, 6000, 1630)
    return sc


# Units by which the first pulse on ln6 comes late after each HALF-to-FULL
# switch that follows a SYS_MF write. The HALF pulses before it come as much
# early, so the FULL pulses stay on their grid and the last carried container
# clear of its window edge. The first switch comes on the grid.
SWITCH_LATE = (0, 1, 1, 2, 2, 1, 1, 0)


# Units after a pulse at which mode_half rises for FULL to HALF in the switch
# run. With the line clock phases of that run the core takes HALF at a phase of
# one parity after the first and of the other after the second.
SWITCH_AFTER_PULSE = (3, 4)


def mode_glitches(sc, n):
    """mode_half away from its level and back twice in frame n, about 161 ns and
    275 ns after the pulse. Each pulse lasts 1.03 ns from 0.6 ns after the
    bench's cycle, so in FULL it spans two rising edges of ln6."""
    for at_ns in (161, 275):
        sc.mode_glitch(sc.at(n, round(at_ns / hm.FULL_CYCLE_NS)), 600, 1030)


def after_jc3(sc, c, n, late_ns):
    """The unit late_ns after the ingress of the JC3 word of the frame that
    container c carries for pulse n, for a stream placed from pulse 0."""
    frame = sc.streams[c].frames[n]
    t = sc.word_time(c, (frame.pos + hm.POS_JC3) // hm.WORD_BYTES)
    return t + round(late_ns / hm.FULL_CYCLE_NS)


def resets():
    """Core and cfg resets, alone and together, at their shortest, in mid-traffic."""
    frames = 108
    sc = Scenario("resets", frames, seed=41)
    # a word just before and just after the synchronized reset ends
    sc.special(None, 7, 32, 3, 0)
    sc.special(None, 7, 32, 4, 1)
    config(sc, mf=(0, 0))
    standard_streams(sc, frames + 2, 0, 0, leads=(2, 9, 41, 75, 20, 63))
    u = sc.at

    # core resets in each phase of ln6 and ln3
    for i, phase in enumerate((1, 2, 3, 4)):
        n = 8 + 3 * i
        sc.core_reset(u(n, 100), 32, phase=phase)
    # an access in the first cycle after a core reset
    sc.special(u(20, 100), 3, 32, 0x00C, 0x35)
    sc.core_reset(u(20, 100), 32, emit=False)
    sc.write(u(20, 100) + 32 * hm.CFG_CYCLE, "PT", 0x35, model_only=True)
    sc.read(u(22, 20), "PT", 0x35)
    # core reset in each of the six cfg cycles after the ack of a configuration write
    prov = all_containers()
    for k in range(6):
        n = 23 + 3 * k
        prov ^= 1 << (hm.C - 1)
        sc.special(u(n, 100), 2, 0x004, prov, k, 32)
        sc.write(u(n, 100), "PROV", prov, model_only=True)
        sc.core_reset(u(n, 100) + 60 + k * hm.CFG_CYCLE, 32, emit=False)
    # map commands dropped during a core reset
    sc.special(u(41, 100), 6, 40)
    sc.core_reset(u(41, 100), 40, emit=False)
    sc.write(u(41, 100) + 10 * hm.CFG_CYCLE, "MAP_CMD", 0x105, model_only=True)
    sc.write(u(41, 100) + 15 * hm.CFG_CYCLE, "MAP_SWAP", 1, model_only=True)
    sc.read(u(43, 20), "MAP_STATUS", 0x100, 0x107)
    sc.read(u(43, 20), "ERR", 0x100, 0x100)
    sc.write(u(43, 20), "ERR", 0x100)
    sc.read(u(45, 20), "MAP_STATUS", 0, 0x100)
    sc.read(u(45, 20), "ERR", 0, 0x100)
    # cfg reset alone, in each cycle of a write, released under a request, and with core reset
    sc.cfg_reset(u(46, 100), 8)
    for j in range(5):
        sc.special(u(47, 100 + 200 * j), 1, 0x020, 0x1234_5670 + j, j)
        sc.cfg_reset(u(47, 100 + 200 * j) + 12 + j * hm.CFG_CYCLE, 8, emit=False)
    sc.special(u(49, 100), 4, 8, 0x024, 0xCAFE_F00D)
    sc.cfg_reset(u(49, 100), 8, emit=False)
    sc.read(u(49, 600), "MAP_WDATA_HI", 0xCAFE_F00D)
    sc.special(u(51, 100), 5, 8, 24)
    sc.cfg_reset(u(51, 100), 8, emit=False)
    sc.core_reset(u(51, 100), 32, emit=False)
    # configuration again, acquisition, steady traffic
    sc.write(u(54, 10), "PROV", all_containers())
    sc.write(u(54, 10), "SYS_MF", sys_mf(0, 0))
    clear_sticky(sc, u(57, 20))
    for c in range(hm.C):
        sc.read(u(66, 20), hm.alarm_addr(c), mask=0x1D)
    sc.read(u(66, 20), "ERR")
    read_status(sc, u(67, 20))
    sc.read(u(68, 20), "PT", 0x21)
    # mode changes during core resets, then short mode_half pulses, on three containers
    sc.write(u(70, 10), "PROV", half_containers())
    end = mux_resets(sc, u(72, 100))
    sc.mode_pulses(end + 9 * hm.PERIOD, 240, 26000, 1300, 3000, 1630)
    return sc


# CLOCK MUX
def mux_resets(sc, u, spacing=620):
    """Core resets of 40 cfg cycles, back to back from u, each with one mode change.

    The change comes 5 to 17 ns before the 16th cfg edge after the fall, where the
    clear of the unselected chain is set, or 18 to 40 cycles after the fall, while
    it is held. The list runs twice with the mode flipping at every reset, so each
    time is taken in both directions, and the last reset returns to the first mode."""
    times = [(16, 5000 + 750 * j) for j in range(17)] + [(edge, 3000) for edge in (19, 23, 27, 31, 35, 40)]
    half = sc.half_at(u)
    for edge, offset in times + times:
        half = not half
        sc.reset_switch(u, 40, edge, offset, half)
        u += spacing
    return u


def errors():
    """Ingress errors and their STATUS, ALARM and ERR bits."""
    frames = 32
    sc = Scenario("errors", frames, seed=53)
    sender = hm.C - 1
    offsets = OFFSETS[:hm.C]
    offsets[:3] = [60, hm.LARGEST_OFFSET * 5 // 6, 150]
    config(sc, prov=all_containers() & ~(1 << sender), mf=(100, 10), free_run_load=True)
    cm = constant_cm(sc.seed)
    for c in range(hm.C):
        count = 7 if c == sender else frames + 2
        sc.place_frames(c, 0, count, offsets[c], r=PHASES[c], mf0=100, om0=10, cm=cm, msi=client_msi)
    corrupt_fas(sc, 0, 8, 7)          # loss of frame, re-acquired at the same offset
    slip(sc, 1, 8, 2000)              # FAS at a new offset
    f2 = sc.streams[2].frames
    f2[8].sof = 2                     # in_sof one word late
    f2[9].sof = 1                     # in_sof missing
    corrupt_fas(sc, 2, 12, 4)         # four misses keep the frame
    sc.pulse_shift[20] = -12          # pulse 12 cycles early
    rounds = sc.fp(11) // hm.C
    sc.tag_injections += [(rounds + 7, sender, hm.C), (rounds + 9, sender, 7)]
    clear_sticky(sc, sc.at(7, 20))
    sc.read(sc.at(10, 20), "ERR", 0, 0x3)
    sc.read(sc.at(13, 20), "ERR", 1, 0x3)
    sc.write(sc.at(14, 20), "ERR", 0x1)
    sc.read(sc.at(16, 20), "ERR", 0, 0x1)
    # sender back, outside the offset window
    sc.write(sc.at(15, 20), "PROV", all_containers())
    stream = sc.streams[sender]
    q0 = stream.segments[-1].q_start + stream.segments[-1].words + 3000
    first = 19
    sc.place_frames(sender, first, frames + 2 - first, hm.LARGEST_OFFSET + 140, r=PHASES[sender],
                    mf0=100 + first, om0=10 + first, cm=cm, msi=client_msi,
                    round_start=sc.fp(17) // hm.C + 10, q_start=q0)
    for c in range(hm.C):
        sc.read(sc.at(30, 20), hm.alarm_addr(c), mask=0x1D if c == 0 else 0x1F)
    sc.read(sc.at(22, 20), "ERR", 2, 0x3)
    read_status(sc, sc.at(30, 40))
    sc.write(sc.at(2, 20), "ERR", 0x103)
    return sc


def mfoffset():
    """Identity map with each container's multiframe offset from the system's.

    Slots first seen in frames 8 to 12 change Cm once, so that the decision two
    multiframes on shows whether the step sent in between was written back.
    Frames 20 and 101 carry a Cm under a bad CRC, the first for a slot not yet
    seen, the second for a seen one.

    Two early pulses cut container 4's egress frame, once between the MSI read
    and write of slot 0 and once between the JC read and write, and leave every
    container but the last outside the offset window until a late pulse brings
    them back. Each late pulse takes one frame off every container's lead.
    Containers 2 to 4 start their frames 2, 1 and 0 cycles before the pulse,
    and one of them has its STATUS read just after every pulse. The run ends
    with SYS_MF loads at pulses one to three cycles after the free-running wrap
    and at one on the wrap."""
    frames = 270
    sc = Scenario("mfoffset", frames, seed=67)
    config(sc, mf=(190, 40))
    leads = (3, 77, 5, 40, 4, 17)
    steps = {}
    for c in range(3):
        for slot in range(0, 80, 3):
            steps[(c, slot)] = 1 if (slot // 3 + c) % 2 else -1
    table = cm_table(sc.seed)
    schedule = {}
    for c in range(hm.C):
        first = [(40 + leads[c] + k) % 80 for k in range(8, 13)]
        a, b = table[(c, first[0])], table[(c, first[1])]
        schedule[(c, first[0])] = [a, a + 1]                 # one step, then none
        schedule[(c, first[1])] = [b, b - 2, b - 1]          # decrements drain to zero
        schedule[(c, first[2])] = [6000, 11000, 6001]        # fill above 4096
        schedule[(c, first[3])] = [3000, 14000, 3001]        # fill held at 8191
        schedule[(c, first[4])] = [14000, 3000, 13999]       # fill held at -8192
    cm = scheduled_cm(sc.seed, steps, schedule)
    standard_streams(sc, frames + 2, 190, 40, leads=leads, cm=cm, offsets=(40, 100, 0, 0, 0, 340))
    for c in range(hm.C):
        bad_crc(sc, c, 20)
        bad_crc(sc, c, 101, -700)
    sc.pulse_shift[65] = -326
    sc.pulse_shift[71] = 326
    sc.pulse_shift[150] = -704
    sc.pulse_shift[156] = 704
    for n in range(8, 251):
        sc.read(sc.at(n, 30), hm.status_addr(2 + n % 3))
    clear_sticky(sc, sc.at(6, 20))
    read_sticky(sc, sc.at(252, 20))
    read_status(sc, sc.at(252, 20))
    late_loads(sc, 258, 1)
    return sc


def identity_word(word):
    return hm.map_word_value(hm.identity_map(), word)


def mapped_word(m, word):
    return hm.map_word_value(m, word)


def map_case():
    """Two swaps in a row, a map write as the first takes effect, a move in frame 0;
    then in FULL and in HALF a swap decided before a SYS_MF load that skips the
    multiframe boundary, which waits for the next frame with OMFI 0."""
    frames = 52
    sc = Scenario("map", frames, seed=79)
    config(sc, mf=(60, 70))
    leads = (6, 1, 0, 3, 0, 0)
    carried = hm.C // 2
    standard_streams(sc, frames + 2, 60, 70, leads=leads, containers=range(carried))
    for c in range(carried, hm.C):
        sc.place_frames(c, 0, 34, OFFSETS[c], r=PHASES[c], mf0=60 + leads[c], om0=70 + leads[c],
                        cm=constant_cm(sc.seed), msi=client_msi)
    m1 = hm.identity_map()
    m1[1][62], m1[1][70] = 70, 62     # PSI at MFAS 64 and 72 follows the map
    m1[0][0] = 5                      # frame 0 of container 0 takes slot 5
    m1[0][5] = 0
    m1[1][2], m1[1][3] = 3, 2
    m1[3][79] = 10
    m1[3][1] = 40
    for word in range(hm.MAP_WORDS):
        if mapped_word(m1, word) != identity_word(word):
            sc.map_write(None, word, mapped_word(m1, word))
    sc.write(None, "MAP_SWAP", 1)
    sc.read(sc.at(5, 20), "MAP_STATUS", mask=0x106)
    # the write that lands as the first swap takes effect goes to the new shadow
    m2 = [row[:] for row in m1]
    for k in range(8):
        m2[2][k] = 7 - k              # slots of the frames right after the second swap
    word = 2 * 80 // 8
    sc.map_write(sc.at(10, 0), word, mapped_word(m2, word))
    sc.map_read(sc.at(11, 100), word, active=True)
    sc.map_read(sc.at(11, 100), word, active=False)
    sc.read(sc.at(11, 100), "MAP_STATUS", mask=0x106)
    # the second swap, requested twice, at a boundary reached by a SYS_MF load
    sc.write(sc.at(11, 800), "MAP_SWAP", 1)
    reload_sys_mf(sc, 13, 73, 77)
    sc.map_read(sc.at(13, 400), 0, active=False)
    sc.write(sc.at(13, 20), "MAP_SWAP", 1)
    sc.read(sc.at(17, 20), "MAP_STATUS", mask=0x106)
    sc.map_read(sc.at(17, 400), word, active=True)
    clear_sticky(sc, sc.at(6, 20))
    read_sticky(sc, sc.at(22, 20))

    # FULL: source k + 1 for containers 0 and 2
    m3 = [row[:] for row in m2]
    for c in (0, 2):
        m3[c] = [(k + 1) % 80 for k in range(80)]
    for word in list(range(10)) + list(range(20, 30)):
        sc.map_write(sc.at(18, 100), word, mapped_word(m3, word))
    swap_across_load(sc, 25, 5, 70)

    # HALF: source k + 2 for container 2
    sc.write(sc.at(34, 10), "PROV", half_containers())
    sc.mode_switch(sc.at(36, 700), True)
    m4 = [row[:] for row in m3]
    m4[2] = [(k + 2) % 80 for k in range(80)]
    for word in range(20, 30):
        sc.map_write(sc.at(37, 100), word, mapped_word(m4, word))
    swap_across_load(sc, 41, 20, 70)
    return sc


def swap_across_load(sc, n, omfi, mfas):
    """OMFI 77 at frame n and a swap decided at OMFI 79; a SYS_MF load then starts
    the next frame at `omfi`, and a second load reaches OMFI 79 four frames later,
    so that the swap takes effect in frame n + 8. The sources of the frames
    between have been captured, and their PSI bytes differ between the maps."""
    reload_sys_mf(sc, n, mfas - 5, 77)
    sc.write(sc.at(n + 1, 20), "MAP_SWAP", 1)
    reload_sys_mf(sc, n + 3, mfas, omfi)
    for k in (4, 6):
        sc.read(sc.at(n + k, 20), "MAP_STATUS", mask=0x106)
    reload_sys_mf(sc, n + 7, mfas + 10, 79)
    sc.read(sc.at(n + 9, 20), "MAP_STATUS", mask=0x106)


def delay():
    """D_MIN and D_MAX, each with round robin and with rounds permuted; then DELAY
    changes in FULL and in HALF while frames send justification steps, a late
    pulse in each mode, and a core reset in HALF with DELAY away from its reset
    value. After the reset DELAY rises by one to five ln3 cycles in each of ten
    consecutive frames.

    Each container's multiframe runs one frame ahead, so every slot is moved and
    its source was captured in the frame before. From frame 86 on, containers 1
    to 5 send a step in every frame until the late pulse. Container 0 takes every
    slot from source slot 8, whose Cm moves by 32 at frame 87, so its steps after
    that add up to exactly 32 however they fall."""
    frames = 146
    sc = Scenario("delay", frames, seed=83)
    config(sc, delay=hm.D_MIN, mf=(0, 0))
    sc.eras.append(hm.Era(sc.fp(8) // hm.C, False, hm.permuted_patterns(9, 7)))
    sc.eras.append(hm.Era(sc.fp(16) // hm.C, False, hm.rr_pattern()))
    sc.eras.append(hm.Era(sc.fp(23) // hm.C, False, hm.permuted_patterns(13, 11)))
    sc.eras.append(hm.Era(sc.fp(100) // hm.C, False, hm.rr_pattern()))
    source, change = 8, 32
    a = cm_table(sc.seed)[(0, source)]
    steps = {(c, slot): 3 for c in range(1, hm.C) for slot in range(80)}
    cm = scheduled_cm(sc.seed, steps, {(0, source): [a, a + change]})
    offsets = spread_offsets(20, hm.LARGEST_OFFSET - 10)
    carried = hm.C // 2
    standard_streams(sc, frames + 2, 0, 0, leads=[1] * hm.C, offsets=offsets, cm=cm,
                     containers=range(carried))
    for c in range(carried, hm.C):
        sc.place_frames(c, 0, 102, offsets[c], r=PHASES[c], mf0=1, om0=1, cm=cm, msi=client_msi)
    sc.write(sc.at(14, 5), "DELAY", hm.D_MAX)
    clear_sticky(sc, sc.at(3, 20))
    read_sticky(sc, sc.at(28, 20))
    sc.check_latency = True
    steady_marks(sc, 5, 30, hm.D_MIN)

    # decreases of 95, 1, 3, 6, 11 and 12 cycles, with an increase of 30 to
    # climb back, then the source map of container 0 from frame 80
    sc.write(sc.at(31, 5), "DELAY", 35)
    for n, d in ((38, 34), (41, 31), (44, 25), (47, 55), (50, 44), (53, 32)):
        sc.write(sc.at(n - 1, 5), "DELAY", d)
    m = hm.identity_map()
    m[0] = [source] * 80
    for word in range(10):
        sc.map_write(sc.at(60, 20), word, mapped_word(m, word))
    sc.write(sc.at(75, 20), "MAP_SWAP", 1)

    # FULL: increases of 57, 21 and 6 cycles and a decrease, each written early
    # in the frame before, then a pulse 56 cycles late, whose short frame ends
    # after nine or ten words of each container
    for n, d in ((90, 89), (93, 110), (96, 116), (99, 48)):
        sc.write(sc.at(n - 1, 5), "DELAY", d)
    sc.pulse_shift[101] = 56

    # HALF: two increases and a decrease, then a late pulse, and two decreases
    # of one cycle, the first of which leaves every slot in place
    sc.write(sc.at(102, 10), "PROV", half_containers())
    sc.mode_switch(sc.at(104, 700), True)
    for n, d in ((108, 100), (111, 124), (114, 30)):
        sc.write(sc.at(n - 1, 5), "DELAY", d)
    sc.pulse_shift[116] = 56
    for n, d in ((119, 29), (122, 28)):
        sc.write(sc.at(n - 1, 5), "DELAY", d)
    sc.step_checks = {c: [86, 100] for c in range(1, hm.C)}
    sc.step_checks[0] = [86, 126]
    sc.conserved_steps = {0: [(86, 126)]}

    # the first frame provisioned after a core reset runs on DELAY 28
    sc.core_reset(sc.at(126, 100), 32)
    reload_sys_mf(sc, 128, 0, 0)

    # HALF: increases of one to five ln3 cycles in consecutive frames, on even
    # and then on odd values, so that each size starts its second read grid in
    # frames of both parities
    d = 28
    for i in range(10):
        d += 2 * (i % 5 + 1) - (i == 5)
        sc.write(sc.at(133 + i, 5), "DELAY", d)
    return sc


def msi():
    """One client on slots 1 to 8 of container 2, tributary port 3, identity map,
    on a FULL card whose ln3 never runs; at the end a DELAY increase and a core
    reset, after which the first provisioned frame runs on DELAY 100."""
    frames = 23
    sc = Scenario("msi", frames, seed=97)
    sc.stopped_clock = "ln3"
    config(sc, mf=(251, 0))
    cm = constant_cm(sc.seed)
    for c in range(hm.C):
        sc.place_frames(c, 0, frames + 2, OFFSETS[c], r=PHASES[c], mf0=253, om0=0, cm=cm, msi=port3_msi)
    clear_sticky(sc, sc.at(3, 20))
    read_sticky(sc, sc.at(16, 20))
    sc.write(sc.at(15, 5), "DELAY", 100)
    sc.core_reset(sc.at(19, 100), 32)
    reload_sys_mf(sc, 21, 0, 0)
    return sc


def search():
    """Frame search at every byte offset of the word, the five that straddle two
    words included.

    Every ten frames each container slips to a new offset, so its FAS moves while
    it is in frame, and it acquires the new offset after five misses. A few of
    those candidates are followed by a miss. Slips go alternately later and
    earlier, which keeps the frames inside the offset window.

    At the end container 0 is deprovisioned and provisioned again, and its framer
    steps the multiframe back so that the first frame in frame carries the MFAS
    and OMFI that the earlier tracking expects next. The locks must still wait
    for the fourth frame."""
    per = -(-hm.WORD_BYTES // hm.C)
    spacing = 10
    order = offset_order(113)
    plans = []
    end = 0
    for c in range(hm.C):
        n = 8 + 2 * c
        plan = []
        for i in range(1, per):
            failed = i % 5 == 1 + c % 3
            plan.append((n, order[(c + hm.C * i) % hm.WORD_BYTES], i % 2 == 1, failed))
            n += spacing + (2 if failed else 0)
        plans.append(plan)
        end = max(end, n)
    frames = end + 18
    sc = Scenario("search", frames, seed=101)
    config(sc, mf=(30, 30))
    cm = constant_cm(sc.seed)
    for c in range(hm.C):
        sc.place_frames(c, 0, frames + 2, 80 + 30 * c, r=order[c], mf0=30, om0=30, cm=cm, msi=client_msi)
        for n, offset, later, failed in plans[c]:
            d = (offset - sc.streams[c].frames[n].pos) % hm.WORD_BYTES
            delta = d + 128 if later else d - 192
            slip(sc, c, n, delta)
            if failed:
                candidate = n + 4 if later else n + 5
                corrupt_fas(sc, c, candidate + 1, 1)
    reacquire_on_stale_multiframe(sc, 0, end + 4, all_containers())
    clear_sticky(sc, sc.at(3, 20))
    read_sticky(sc, sc.at(frames - 3, 20))
    read_status(sc, sc.at(frames - 3, 20))
    return sc


def reacquire_on_stale_multiframe(sc, c, n, prov):
    """Container c deprovisioned from frame n + 1 and provisioned again from n + 3.

    The framer renumbers its multiframe so that the first frame in frame after
    the return carries the successors of the last MFAS and OMFI bytes that the
    tracker saw. The lock bits are read between the third and the fourth frame's
    bytes of the new acquisition."""
    sc.write(sc.at(n, 10), "PROV", prov & ~(1 << c))
    sc.write(sc.at(n + 2, 10), "PROV", prov)
    stream = sc.streams[c]
    frames = stream.frames

    def byte_time(f, pos):
        return sc.word_time(c, (f.pos + pos) // hm.WORD_BYTES) or 10**12

    last_mfas = max(i for i, f in enumerate(frames) if byte_time(f, hm.POS_MFAS) < sc.fp(n + 1))
    last_omfi = max(i for i, f in enumerate(frames) if byte_time(f, hm.POS_OMFI) < sc.fp(n + 1))
    in_frame = 1 + min(i for i, f in enumerate(frames) if byte_time(f, 5) > sc.fp(n + 3) + 8)
    mfas = frames[last_mfas].mfas + 1 - in_frame
    omfi = frames[last_omfi].omfi + 1 - in_frame
    for i in range(last_omfi + 1, len(frames)):
        if i > last_mfas:
            frames[i].mfas = (mfas + i) % 256
        frames[i].omfi = (omfi + i) % 80
    stream._cache.clear()
    sc.read_locks(sc.at(n + 6, 700), c)
    sc.read_locks(sc.at(n + 7, 400), c)


def fplate():
    """Every container at full load, with system frame pulses late and early.

    Pulses 10 and 56 cycles late each start a short frame after the free-running
    wrap, which takes the container frames that started before the wrap, so the
    frame of the late pulse carries ODU-AIS. A pulse 1,000 cycles early ends a frame
    before the records of the next one are cleared, and one 434 cycles early brings
    the pulses back onto the containers' frames. Every slot is moved and each
    has its own MSI, so a capture from a frame sent twice would show in the PSI.

    The streams of the other containers end with frame 45 and they are
    deprovisioned, so container 4 runs on alone. Its frames of both parities
    capture their JC and PSI with no frame of another container assigned in
    between, and the slots they captured go out nine frames later."""
    frames = 58
    alone = 4
    sc = Scenario("fplate", frames, seed=71)
    config(sc, mf=(0, 0))
    leads = (5, 6, 7, 8, 9, 10)
    standard_streams(sc, frames + 2, 0, 0, leads=leads, msi=slot_msi, containers=[alone])
    standard_streams(sc, 46, 0, 0, leads=leads, msi=slot_msi,
                     containers=[c for c in range(hm.C) if c != alone])
    sc.pulse_shift[10] = 10
    sc.pulse_shift[20] = 56
    sc.pulse_shift[30] = -1000
    sc.pulse_shift[35] = -434
    clear_sticky(sc, sc.at(3, 20))
    sc.read(sc.at(12, 20), "ERR", 0x2, 0x3)
    read_sticky(sc, sc.at(27, 20))
    read_status(sc, sc.at(41, 20))
    sc.write(sc.at(46, 10), "PROV", 1 << alone)
    return sc


def pulses():
    """HALF with irregular system frame pulses, every slot moved.

    Containers 0 to 2 start their frames 2, 1 and 0 ln3 cycles before their
    pulses, and one of them has its STATUS read just after every pulse. A pulse
    56 cycles late starts a short frame, and one 56 cycles early puts the pulses
    back. A pulse 1,000 cycles early ends a frame before the records of the next
    are cleared, and one 434 cycles early puts the pulses back onto the
    containers' frames. Pulses 326 and 708 cycles early cut the egress frames
    close to the state writes of the MSI and the JC captures, each followed by
    a late pulse six frames on. Container 2's frame cut first has MFAS 2, and
    its lead of 518 frames is 6 on the MFAS and 38 on the OMFI, so its slot 0
    has been captured by then. At the end container 0 acquires again on
    the multiframe that its earlier tracking expects. Then the streams of
    containers 0 and 1 end, and container 2 runs on alone. Its frames of both
    parities capture their PSI with no frame of another container assigned in
    between, and the PSI of the slots they captured goes out six frames later."""
    need_even_count("pulses")
    frames = 108
    sc = Scenario("pulses", frames, half=True, seed=131)
    carried = range(hm.C // 2)
    config(sc, prov=half_containers(), mf=(192, 5))
    standard_streams(sc, 100, 192, 5, leads=(12, 5, 518), offsets=(0, 0, 0),
                     containers=carried[:2], msi=slot_msi)
    standard_streams(sc, frames + 2, 192, 5, leads=(12, 5, 518), offsets=(0, 0, 0),
                     containers=carried[2:], msi=slot_msi)
    sc.pulse_shift[40] = 56
    sc.pulse_shift[44] = -56
    sc.pulse_shift[50] = -1000
    sc.pulse_shift[54] = -434
    sc.pulse_shift[62] = -326
    sc.pulse_shift[68] = 326
    sc.pulse_shift[74] = -708
    sc.pulse_shift[80] = 708
    for n in range(6, 95):
        sc.read(sc.at(n, 30), hm.status_addr(n % 3))
    reacquire_on_stale_multiframe(sc, 0, 86, half_containers())
    clear_sticky(sc, sc.at(3, 20))
    read_sticky(sc, sc.at(95, 20), containers=carried)
    sc.write(sc.at(100, 10), "PROV", 1 << 2)
    return sc


SCENARIOS = {"workload": workload, "half": half, "switch": switch, "resets": resets,
             "errors": errors, "mfoffset": mfoffset, "map": map_case, "delay": delay, "msi": msi,
             "search": search, "fplate": fplate, "pulses": pulses}


def build(name):
    sc = SCENARIOS[name]()
    model = hm.Model(sc)
    return sc, model


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases to tests/cases/NAME.case.")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--containers", type=int, default=hm.BUILT_CONTAINERS,
                        help="container count of the build under test")
    args = parser.parse_args()
    hm.set_containers(args.containers)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        sc, model = build(name)
        (args.out / f"{name}.case").write_text(model.case_text())
        counts, masked, checked, reads = model.summary()
        print(f"{name}: frames {counts}, masked overhead bytes {masked}, reads checked {checked}/{reads}")
        for w in model.warnings:
            print(f"  warning: {w}")


if __name__ == "__main__":
    main()
