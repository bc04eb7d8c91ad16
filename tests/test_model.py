import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import hob_model as hm  # noqa: E402


# CRC-8
def crc8_by_division(data):
    """Remainder of the message times x^8 over x^8 + x^3 + x^2 + 1."""
    value = int.from_bytes(bytes(data), "big") << 8
    poly = 0x10D
    for bit in range(value.bit_length() - 1, 7, -1):
        if value >> bit & 1:
            value ^= poly << (bit - 8)
    return value


@pytest.mark.parametrize("data", [[0, 0], [0x80, 0], [0, 1], [0xFF, 0xFF], [0x12, 0x34], [0xA5, 0x5A]])
def test_crc8_matches_polynomial_division(data):
    assert hm.crc8(data) == crc8_by_division(data)


def test_crc8_single_bit():
    assert hm.crc8([0x00, 0x01]) == 0x0D
    assert hm.crc8([0x00, 0x80]) == crc8_by_division([0x00, 0x80])


def test_crc8_is_linear():
    a, b = [0x3C, 0x81], [0x5A, 0x0F]
    assert hm.crc8([x ^ y for x, y in zip(a, b)]) == hm.crc8(a) ^ hm.crc8(b)


# JC ENCODINGS
def test_jc_field_layout():
    jc1, jc2, jc3 = hm.jc_encode(0b10110011100101)
    assert jc1 == 0b10110011
    assert jc2 == 0b100101 << 2
    assert jc3 == hm.crc8([jc1, jc2])


def test_jc_increment_and_decrement_bits():
    assert hm.jc_encode(100, inc=True)[1] & 0x3 == 0b10
    assert hm.jc_encode(100, dec=True)[1] & 0x3 == 0b01


@pytest.mark.parametrize("cm", [0, 1, 63, 64, 8191, 12345, 16383])
def test_jc_round_trip(cm):
    cm_out, inc, dec, ok = hm.jc_decode(*hm.jc_encode(cm))
    assert (cm_out, inc, dec, ok) == (cm, 0, 0, True)


def test_jc_bad_crc_detected():
    jc1, jc2, jc3 = hm.jc_encode(5000)
    assert not hm.jc_decode(jc1, jc2, jc3 ^ 0x01)[3]


def test_jc_of_unseen_source_is_zero():
    assert hm.jc_encode(0) == (0, 0, 0)


# BYTE POSITIONS
@pytest.mark.parametrize("pos, word, byte", [
    (hm.POS_MFAS, 0, 6), (hm.POS_JC1, 0, 15), (hm.POS_JC2, 59, 63), (hm.POS_JC3, 119, 47),
    (hm.POS_BIP, 119, 42), (hm.POS_PSI, 179, 30), (hm.POS_OMFI, 179, 31)])
def test_overhead_positions(pos, word, byte):
    assert hm.word_and_byte(pos) == (word, byte)


@pytest.fixture
def containers():
    """Sets the model to another count for one test, and back to the built count after it."""
    yield hm.set_containers
    hm.set_containers(hm.BUILT_CONTAINERS)


def test_frame_geometry():
    assert hm.FRAME_BYTES == 15296
    assert hm.FRAME_WORDS == 239


@pytest.mark.parametrize("count, period, d_min, d_max, pairs", [(6, 1434, 24, 130, 42)])
def test_sizes_follow_the_count(containers, count, period, d_min, d_max, pairs):
    containers(count)
    assert (hm.C, hm.PERIOD, hm.D_MIN, hm.D_MAX, hm.REGION_PAIRS) == (count, period, d_min, d_max, pairs)
    assert hm.LARGEST_OFFSET == 60 * count
    assert hm.ID_VALUE & 0xFF == count
    assert hm.PROV_MASK == (1 << count) - 1


def test_built_count_is_the_default():
    assert hm.C == hm.BUILT_CONTAINERS == 6
    assert hm.ID_VALUE == 0x484F0106


def test_frame_period_is_one_odu4_frame():
    assert hm.PERIOD == 1434
    assert hm.PERIOD * 0.8143 == pytest.approx(1167.7, abs=0.1)


@pytest.mark.parametrize("count", [3, 4, 5, 7])
def test_count_outside_the_legal_range_is_refused(containers, count):
    with pytest.raises(ValueError):
        containers(count)


def test_opu_mask_columns():
    assert hm.opu_mask(0) == sum(1 << i for i in range(14, 64))
    row2 = hm.byte_of(2, 1)
    w, b = hm.word_and_byte(row2)
    mask = hm.opu_mask(w)
    assert not mask >> b & 1
    assert mask >> (b - 1) & 1
    assert mask >> (b + 14) & 1 and not mask >> (b + 13) & 1


# BIP-8
def test_bip_of_all_ones_is_zero():
    assert hm.bip8(bytes([0xFF]) * hm.FRAME_BYTES) == 0


def test_bip_counts_opu_columns_only():
    frame = bytearray(hm.FRAME_BYTES)
    frame[hm.byte_of(2, 14)] = 0x77
    assert hm.bip8(frame) == 0
    frame[hm.byte_of(2, 15)] = 0x5A
    frame[hm.byte_of(4, 3824)] = 0x0F
    assert hm.bip8(frame) == 0x55


def test_bip_agrees_with_word_masks():
    frame = hm.payload_word(7, 1, 0) * 239
    acc = 0
    for w in range(hm.FRAME_WORDS):
        mask = hm.opu_mask(w)
        for i in range(64):
            if mask >> i & 1:
                acc ^= frame[64 * w + i]
    assert acc == hm.bip8(frame)


# PAYLOAD
def test_fmix32_reference_values():
    assert hm.fmix32(0) == 0
    assert hm.fmix32(1) == 0x514E28B7
    assert hm.fmix32(0xFFFFFFFF) == 0x81F16F39


def test_payload_words_differ_and_repeat():
    a = hm.payload_word(3, 0, 10)
    assert len(a) == 64
    assert a == hm.payload_word(3, 0, 10)
    assert a != hm.payload_word(3, 1, 10)
    assert a != hm.payload_word(3, 0, 11)


def test_stream_overlay_and_span():
    stream = hm.Stream(0, 5)
    frame = hm.Frame(100, 7, 9, hm.jc_encode(4000), 0x21)
    stream.add_frame(frame)
    stream.segments.append(hm.Segment(0, 0, 400))
    assert stream.span(100, 6) == hm.FAS
    assert stream.byte(100 + hm.POS_MFAS) == 7
    assert stream.byte(100 + hm.POS_OMFI) == 9
    assert stream.byte(100 + hm.POS_PSI) == 0x21
    assert stream.byte(99) == hm.payload_word(5, 0, 1)[35]


# A FRAME THROUGH THE MODEL
def small_scenario(leads=None, frames=10):
    sc = hm.Scenario("unit", frames, seed=3)
    gen_cases.config(sc, mf=(0, 0))
    gen_cases.standard_streams(sc, frames + 2, 0, 0, leads=leads)
    return sc


def test_acquisition_window_and_steady_data():
    model = hm.Model(small_scenario())
    for c in range(hm.C):
        kinds = [model.expect[(n, c)].kind for n in range(10)]
        assert kinds[:4] == ["A"] * 4
        assert kinds[4:] == ["D"] * 6


def test_renumbering_psi_and_kept_jc():
    sc = small_scenario()
    model = hm.Model(sc)
    for n in range(4, 10):
        e = model.expect[(n, 0)]
        assert e.mask & 0b11 == 0b11
        assert (e.oh["mfas"], e.oh["omfi"]) == (n, n)
        frame = sc.streams[0].frames[n]
        assert (e.oh["jc1"], e.oh["jc2"], e.oh["jc3"]) == frame.jc
    assert model.expect[(4, 1)].oh["psi"] == 0


def test_multiframe_offset_rewrites_jc_from_state():
    sc = small_scenario(leads=[2] + [0] * (hm.C - 1), frames=12)
    model = hm.Model(sc)
    stream = sc.streams[0]
    for n in range(8, 12):
        e = model.expect[(n, 0)]
        assert e.mask & 0b111000 == 0b111000
        source = [f for f in stream.frames if f.omfi == n % 80][0]
        cm = hm.jc_decode(*source.jc)[0]
        assert (e.oh["jc1"], e.oh["jc2"], e.oh["jc3"]) == hm.jc_encode(cm)
        assert e.oh["psi"] == gen_cases.client_msi(0, n - 2)


@pytest.mark.parametrize("count", [6])
def test_short_scenario_at_the_built_count(containers, count):
    containers(count)
    sc = small_scenario(leads=[0] * (count - 1) + [2], frames=12)
    model = hm.Model(sc)
    for c in range(count):
        kinds = [model.expect[(n, c)].kind for n in range(12)]
        assert kinds == ["A"] * 4 + ["D"] * 8
    sim = model.sims[0]
    assert sim.egress_time(6, 1, 1) - sim.egress_time(6, 1, 0) == count
    assert sim.egress_time(6, 1, 0) - sim.egress_time(6, 0, 0) == 1
    assert sim.fp[1] - sim.fp[0] == 239 * count
    # the last container runs two frames ahead, so its slots are moved from state
    e = model.expect[(10, count - 1)]
    assert e.mask & 0b111000 == 0b111000
    lines = model.case_text().splitlines()
    assert lines[0].split()[2] == str(count)
    assert len(lines[0].split()) == 7 + count
    assert sum(1 for line in lines if line.startswith("E ")) == 12 * count


@pytest.mark.parametrize("shift", [10, 56, -1000])
def test_irregular_pulse_sends_every_frame_once(shift):
    sc = small_scenario(frames=12)
    sc.pulse_shift[6] = shift
    model = hm.Model(sc)
    for c in range(hm.C):
        assert model.expect[(6, c)].kind == "A"
        sent = [model.expect[(n, c)].pos for n in range(12) if model.expect[(n, c)].kind in "DFR"]
        assert len(sent) == len(set(sent))
        assert sc.streams[c].frames[6].pos not in sent
    if shift > 0:
        assert model.expect[(8, 0)].kind == "D"
        assert model.expect[(8, 0)].pos == sc.streams[0].frames[8].pos


@pytest.mark.parametrize("shift", [0, 1, 2, 3])
def test_pulse_just_after_the_wrap_takes_the_pending_load(shift):
    sc = small_scenario(frames=12)
    gen_cases.reload_sys_mf(sc, 7, 200, 30)
    if shift:
        sc.pulse_shift[7] = shift
    model = hm.Model(sc)
    for c in range(hm.C):
        assert model.expect[(6, c)].kind == ("X" if shift else "D")
        # the restarted frame is whole and carries the loaded values
        for n, mf in ((7, (200, 30)), (8, (201, 31))):
            e = model.expect[(n, c)]
            assert e.kind == "D" and e.mask & 0b11 == 0b11
            assert (e.oh["mfas"], e.oh["omfi"]) == mf
            assert e.pos == sc.streams[c].frames[n].pos


def test_half_and_mfoffset_cases_load_at_late_pulses():
    for name, first, unit in (("half", 64, 2), ("mfoffset", 258, 1)):
        sc, model = built(name)
        carried = range(hm.C // 2) if name == "half" else range(hm.C)
        for k, cycles, mf in gen_cases.LATE_LOADS:
            n = first + k
            assert sc.pulse_shift.get(n, 0) == cycles * unit
            for m, (mfas, omfi) in ((n, mf), (n + 1, (mf[0] + 1, mf[1] + 1))):
                for c in carried:
                    e = model.expect[(m, c)]
                    assert e.kind == "D" and e.mask & 0b11 == 0b11, (name, m, c)
                    assert (e.oh["mfas"], e.oh["omfi"]) == (mfas, omfi)


def test_capture_of_a_cut_frame_is_open():
    sc = small_scenario(leads=[0] * (hm.C - 1) + [2], frames=12)
    sc.pulse_shift[6] = -326
    model = hm.Model(sc)
    # frame 5 is cut before its MSI write; frame 7 reads that slot, frame 8 the next
    assert model.expect[(7, hm.C - 1)].kind == "D"
    assert not model.expect[(7, hm.C - 1)].mask >> 2 & 1
    assert model.expect[(8, hm.C - 1)].mask >> 2 & 1


def test_pulses_case_starts_frames_at_the_pulse():
    sc, model = built("pulses")
    sim = model.sims[0]
    gaps = set()
    for c in range(hm.C // 2):
        for tr in sim.tracked[c]:
            if tr.assigned is not None and 8 <= tr.assigned < 40:
                gaps.add((c, sim.fp[tr.assigned] - tr.t_start))
    assert gaps == {(0, 4), (1, 2), (2, 0)}
    reads = [model.reads[op.index] for op in sim.ops
             if op.kind == "r" and 0x040 <= op.args[0] < 0x04C and op.u < sim.fp[40]]
    assert sum(1 for value, mask in reads if (value, mask) == (0xF, hm.M32)) >= 30


def test_locks_come_with_the_fourth_frame():
    sim = hm.Model(small_scenario()).sims[0]
    for c in range(hm.C):
        locks = [(tr.in_frame, tr.mfas_lock_after, tr.omfi_lock_after) for tr in sim.tracked[c][:5]]
        assert locks == [(False, False, False), (True, False, False), (True, False, False),
                         (True, True, True), (True, True, True)]


def test_search_case_reacquires_on_the_expected_successor():
    sc, model = built("search")
    sim = model.sims[0]
    tracked = sim.tracked[0]
    first = max(i for i, tr in enumerate(tracked) if not tr.in_frame)
    frames = {f.pos: f for f in sc.streams[0].frames}
    # the last OMFI byte seen before the container left is one frame older than the last MFAS
    after = frames[tracked[first + 1].pos]
    assert after.mfas == (frames[tracked[first - 1].pos].mfas + 1) % 256
    assert after.omfi == (frames[tracked[first - 2].pos].omfi + 1) % 80
    reads = [model.reads[op.index] for op in sim.ops if getattr(op, "locks", False)]
    assert reads == [(0, 6), (0, 4)]


def test_model_refuses_a_scenario_of_another_count():
    sc = small_scenario()
    sc.containers = 4
    with pytest.raises(ValueError):
        hm.Model(sc)


def test_fill_holds_at_the_signed_range():
    st = hm.SlotState()
    st.take(3000)
    assert (st.cm, st.fill, st.seen) == (3000, 0, True)
    st.take(14000)
    assert st.fill == hm.FILL_MAX
    st.take(3001)
    assert st.fill == hm.FILL_MAX - 10999
    low = hm.SlotState(cm=14000, fill=-100, seen=True)
    low.take(2000)
    assert low.fill == hm.FILL_MIN


def decide_once(sim, state, slot, n=5):
    """One decision for source slot `slot`, sent in a frame of another ingress slot."""
    tr = hm.Tracked(0, 0, 0, 0, 0, 0, True, omfi_pred=slot + 6)
    sim.sysmf[n] = (n, slot)
    oh = sim.decide(n, 0, tr, state, {n: (slot, state[slot].copy())}, {}, 0)
    return hm.jc_decode(oh["jc1"], oh["jc2"], oh["jc3"])


def test_steps_drain_the_fill_through_write_back():
    sim = hm.Sim(small_scenario(), next(hm.all_variants()))
    sim.run()
    state = [hm.SlotState() for _ in range(80)]
    state[3] = hm.SlotState(cm=500, fill=-2, seen=True)
    assert decide_once(sim, state, 3) == (499, 0, 1, True)
    assert state[3].fill == -1
    assert decide_once(sim, state, 3) == (499, 0, 1, True)
    assert decide_once(sim, state, 3) == (500, 0, 0, True)
    assert state[3].fill == 0


def test_moved_slot_steps_toward_fill():
    sim = hm.Sim(small_scenario(), next(hm.all_variants()))
    sim.run()
    state = [hm.SlotState() for _ in range(80)]
    state[3] = hm.SlotState(cm=500, fill=2, seen=True)
    tr = hm.Tracked(0, 0, 0, 0, 0, 0, True, omfi_pred=9)
    sim.sysmf[5] = (5, 3)
    oh = sim.decide(5, 0, tr, state, {5: (3, state[3].copy())}, {}, 0)
    assert (oh["jc1"], oh["jc2"], oh["jc3"]) == hm.jc_encode(501, inc=True)
    assert state[3].fill == 1


def test_bad_crc_is_not_captured():
    sc = small_scenario(leads=[2] + [0] * (hm.C - 1), frames=12)
    gen_cases.bad_crc(sc, 0, 6)
    gen_cases.bad_crc(sc, 0, 7, -5)
    model = hm.Model(sc)
    # frame 6 carried the first Cm of slot 8, frame 7 the first of slot 9
    for n in (8, 9):
        e = model.expect[(n, 0)]
        assert e.kind == "D" and e.mask & 0b111000 == 0b111000
        assert (e.oh["jc1"], e.oh["jc2"], e.oh["jc3"]) == hm.jc_encode(0)


def test_slip_keeps_the_segment_to_its_last_frame():
    sc = small_scenario(frames=6)
    for delta in (150, -170):
        gen_cases.slip(sc, 1, 3, delta)
        stream = sc.streams[1]
        seg = stream.segments[-1]
        last = stream.frames[-1]
        assert seg.q_start + seg.words - 1 == (last.pos + hm.FRAME_BYTES - 1) // hm.WORD_BYTES


def test_map_words_round_trip():
    m = hm.identity_map()
    m[2][9] = 44
    word = (2 * 80 + 9) // 8
    value = hm.map_word_value(m, word)
    other = hm.identity_map()
    hm.map_apply_word(other, word, value)
    assert other == m
    assert (value >> (8 * ((2 * 80 + 9) % 8))) & 0x7F == 44


BUILT = {}


def built(name):
    if name not in BUILT:
        BUILT[name] = gen_cases.build(name)
    return BUILT[name]


def test_msi_case_reports_port_three():
    sc, model = built("msi")
    checked = 0
    for n in range(sc.frames):
        e = model.expect[(n, 2)]
        mf = model.sims[0].sysmf[n]
        if e.kind == "D" and mf and 3 <= mf[0] <= 10:
            assert e.mask >> 2 & 1
            assert e.oh["psi"] == hm.msi_byte(3)
            checked += 1
    assert checked == 8


def test_map_case_moves_slot_zero_after_swap():
    sc, model = built("map")
    boundary = [n for n in range(sc.frames) if (model.sims[0].sysmf[n] or (0, 1))[1] == 0]
    assert boundary
    e = model.expect[(boundary[0], 0)]
    assert e.kind == "D" and e.mask & 0b111000 == 0b111000
    cm = hm.jc_decode(*[f for f in sc.streams[0].frames if f.omfi == 5][0].jc)[0]
    assert (e.oh["jc1"], e.oh["jc2"], e.oh["jc3"]) == hm.jc_encode(cm)


def test_swap_decided_before_a_load_waits_for_omfi_zero():
    sc, model = built("map")
    sim = model.sims[0]
    decided = [n for n in range(sc.frames) if (sim.sysmf[n] or (0, 0))[1] == 79]
    after_load = [n + 1 for n in decided if n + 1 in sim.loads and sim.sysmf[n + 1][1] != 0]
    assert len(after_load) == 2
    for n in after_load:
        swap = next(m for m in range(n, sc.frames) if sim.sysmf[m][1] == 0)
        assert swap in sim.swaps and swap - n == 5
        for m in range(n, swap):
            assert sim.map_active[m] == sim.map_active[n - 1]
        assert sim.map_active[swap] != sim.map_active[n - 1]


def test_search_case_acquires_every_byte_offset():
    sc, model = built("search")
    offsets = {}
    for (n, c), e in model.expect.items():
        if e.kind == "D":
            offsets.setdefault(e.pos % hm.WORD_BYTES, set()).add(c)
    assert sorted(offsets) == list(range(hm.WORD_BYTES))
    for c in range(hm.C):
        events = [kind for _, kind in model.sims[0].alarm_events[c]]
        assert events.count("realign") == -(-hm.WORD_BYTES // hm.C) - 1
        assert events.count("oof") >= events.count("realign")


def jc_decisions(model, c, slot):
    """Frame and step of every decision on source slot `slot` of container c."""
    return [(n, entry[5] if entry[0] == "moved" else entry[0])
            for (n, cc), entry in sorted(model.sims[0].jc_log.items()) if cc == c and entry[1] == slot]


def test_mfoffset_case_steps_and_bad_crc():
    sc, model = built("mfoffset")
    leads = (3, 77, 5, 40, 4, 17)
    for c in range(hm.C):
        first = [(40 + leads[c] + k) % 80 for k in range(8, 13)]
        # the step that answers the change, then the step one multiframe on
        answers = [[1, 0], [-1, 0], [1, 0], [1, -1], [-1, 1]]
        for slot, answer in zip(first, answers):
            decisions = jc_decisions(model, c, slot)
            steps = [step for _, step in decisions]
            i = next(i for i, step in enumerate(steps) if step in (1, -1))
            assert steps[i:i + 2] == answer, (c, slot, steps)
            for n, _ in decisions[i:i + 2]:
                assert model.expect[(n, c)].mask & 0b111000 == 0b111000
        unseen = (40 + leads[c] + 20) % 80
        assert "unseen" in [step for _, step in jc_decisions(model, c, unseen)[:2]]


def test_resets_case_probes_the_reset_release_first():
    _, model = built("resets")
    lines = model.case_text().splitlines()
    early = [line for line in lines if line.split()[0] in "WRXK" and line.split()[1] == "-1"]
    assert early[:2] == ["X -1 7 20 3 0 0", "X -1 7 20 4 1 0"]


def test_stopped_clocks_in_the_case_header():
    assert built("half")[1].case_text().split()[5] == "1"
    assert built("msi")[1].case_text().split()[5] == "2"
    assert built("workload")[1].case_text().split()[5] == "0"


def test_half_case_reads_the_map_back_to_back():
    sc, model = built("half")
    reads = [op for op in model.sims[0].ops if op.kind == "r" and op.args[0] in (0x038, 0x03C)]
    values = [model.reads[op.index] for op in reads]
    assert len(values) == 6 and all(mask == hm.M32 for _, mask in values)
    assert len({value for value, _ in values}) == 6


# MODE CHANGES
def test_switch_checks_the_second_frame_and_its_captures():
    sc = small_scenario(leads=[2] * hm.C, frames=14)
    sc.write(sc.at(3, 10), "PROV", gen_cases.half_containers())
    u = gen_cases.after_jc3(sc, 0, 8, 10)
    sc.mode_switch(u, True)
    model = hm.Model(sc)
    assert [model.expect[(n, 0)].kind for n in range(7, 12)] == ["D", "X", "R", "D", "D"]
    # the second frame after the switch carries the JC and PSI captured from the frame in egress
    e = model.expect[(10, 0)]
    assert e.mask & 0b111100 == 0b111100
    source = sc.streams[0].frames[8]
    assert (e.oh["jc1"], e.oh["jc2"], e.oh["jc3"]) == source.jc
    assert e.oh["psi"] == source.psi
    assert model.sims[0].fp[8] < u < model.sims[0].fp[9]


def test_mode_change_in_a_core_reset_is_a_bench_event():
    sc = small_scenario(frames=12)
    u = sc.at(5, 100)
    sc.reset_switch(u, 40, 16, 5000, True)
    sc.mode_pulses(sc.at(9, 100), 10, 26000, 1300, 3000, 1630)
    model = hm.Model(sc)
    lines = model.case_text().splitlines()
    assert f"C {u} 40 16 5000 1" in lines
    assert f"D {sc.at(9, 100)} 10 26000 1300 3000 1630" in lines
    assert not [line for line in lines if line.startswith("M ")]
    assert sc.half_at(u + 200) and not sc.half_at(u + 100)
    assert model.frame_half(7)
    assert {model.expect[(n, c)].kind for n in (9, 10, 11) for c in range(hm.C)} == {"X"}


def test_resets_case_changes_mode_in_every_mux_reset():
    sc, model = built("resets")
    lines = [line.split() for line in model.case_text().splitlines() if line[0] in "CD"]
    resets = [parts for parts in lines if parts[0] == "C"]
    assert len(resets) == 46
    assert [int(parts[5]) for parts in resets] == [1, 0] * 23
    early = {int(parts[4]) for parts in resets if parts[3] == "16"}
    assert min(early) == 5000 and max(early) == 17000
    late = {int(parts[3]) for parts in resets if parts[3] != "16"}
    assert min(late) >= 19 and max(late) <= 40
    assert lines[-1][0] == "D"


def test_first_pulse_after_a_mode_change_sets_no_fp_error():
    sc = small_scenario(frames=14)
    sc.write(sc.at(3, 10), "PROV", gen_cases.half_containers())
    sc.mode_switch(sc.at(6, 300), True)
    sc.pulse_shift[7] = -2
    sc.pulse_shift[10] = 2
    sim = hm.Model(sc).sims[0]
    assert [t for t, kind in sim.err_events if kind == "fp"] == [sim.fp[10]]


def test_switch_case_loads_sys_mf_across_a_switch_to_full():
    sc, model = built("switch")
    lates = gen_cases.SWITCH_LATE
    assert lates[0] == lates[-1] == 0 and {1, 2} <= set(lates)
    for k, late in enumerate(lates):
        n = 126 + 6 * k
        assert (sc.at(n, 200 + 67 * k), False) in sc.mode_events
        assert not model.frame_half(n + 1) and model.frame_half(n)
        # the HALF pulses before the switch run early by as much as the first FULL pulse is late
        assert model.fp[n + 1] - model.fp[n] == hm.PERIOD + late
        assert model.fp[n + 2] - model.fp[n - 4] == 6 * hm.PERIOD
        mfas, omfi = (40 + 29 * k) % 256, (11 * k) % 80
        assert model.sims[0].sysmf[n + 1] == (mfas, omfi)
        for c in range(hm.C // 2):
            for m in (2, 3):
                e = model.expect[(n + m, c)]
                assert e.kind == "D" and e.mask & 0b11 == 0b11
                assert (e.oh["mfas"], e.oh["omfi"]) == ((mfas + m - 1) % 256, (omfi + m - 1) % 80)
    # none of those pulses sets fp_error
    read = [op for op in model.sims[0].ops if op.kind == "r" and op.args[0] == 0x0A0][-1]
    assert model.reads[read.index] == (0, 0x2)


def test_switch_just_after_a_pulse_leaves_that_frame_open():
    sc = small_scenario(leads=[2] * hm.C, frames=14)
    sc.write(sc.at(3, 10), "PROV", gen_cases.half_containers())
    sc.mode_switch(sc.at(8, 3), True)
    model = hm.Model(sc)
    # frame 8 takes its read grid in HALF although its pulse came in FULL
    assert not model.frame_half(8) and model.frame_half(9)
    assert [model.expect[(n, 0)].kind for n in range(6, 12)] == ["D", "X", "X", "R", "D", "D"]


def test_mode_glitch_keeps_the_mode_and_opens_two_frames():
    sc = small_scenario(leads=[2] * hm.C, frames=12)
    sc.write(sc.at(3, 10), "PROV", gen_cases.half_containers())
    for phase in (198, 338):
        sc.mode_glitch(sc.at(7, phase), 600, 1030)
    model = hm.Model(sc)
    lines = model.case_text().splitlines()
    assert [line.split()[2:] for line in lines if line.startswith("J ")] == [["600", "1030"]] * 2
    assert not [line for line in lines if line.startswith("M ")]
    assert not any(model.frame_half(n) for n in range(12))
    assert [model.expect[(n, 0)].kind for n in range(6, 11)] == ["D", "X", "R", "D", "D"]
    e = model.expect[(9, 0)]
    assert e.mask & 0b111011 == 0b111011 and (e.oh["mfas"], e.oh["omfi"]) == (9, 9)


def free_windows(model):
    sim = model.sims[0]
    out = {}
    for line in model.case_text().splitlines():
        if line.startswith("V "):
            u0, u1, c, least, most = (int(x) for x in line.split()[1:])
            out[(sim.frame_after(u0) - 1, c)] = (u1 - u0, least, most)
    return out


def test_free_run_counts_the_words_of_every_frame():
    sc = small_scenario(frames=14)
    sc.free_run(7, 4)
    sc.write(sc.at(8, 10), "PROV", hm.PROV_MASK & ~(1 << 2))
    model = hm.Model(sc)
    lines = model.case_text().splitlines()
    assert [line for line in lines if line.startswith("N ")] == ["N 7", "N 8", "N 9", "N 10"]
    assert [model.expect[(n, 0)].kind for n in range(6, 13)] == ["D", "X", "X", "X", "X", "R", "D"]
    windows = free_windows(model)
    assert sorted(windows) == [(n, c) for n in range(7, 11) for c in range(hm.C)]
    for (n, c), (length, least, most) in windows.items():
        assert length == hm.PERIOD - 2 * hm.FREE_MARGIN
        if c == 2 and n >= 9:
            assert least == most == 0
        else:
            # slots of the window's inner part, and those that a wrap three cycles off adds
            assert (least, most) == (length // hm.C - 1, length // hm.C + 1)


def test_switch_case_switches_after_pulses_and_runs_free():
    sc, model = built("switch")
    sim = model.sims[0]
    first, second = gen_cases.SWITCH_AFTER_PULSE
    assert {(sc.at(92, first), True), (sc.at(104, second), True), (sc.at(112, first), True)} <= set(sc.mode_events)
    assert 2.0 < first * hm.FULL_CYCLE_NS < 3.0 and second == first + 1
    assert model.delay[92] == 105
    # the second frame after the switch rewrites every slot and carries captured MSI
    for c in range(hm.C // 2):
        e = model.expect[(94, c)]
        assert e.kind == "D" and e.mask == 0x7F
        assert sim.jc_log[(94, c)][0] == "moved"
        assert e.oh["psi"] == gen_cases.client_msi(c, e.oh["mfas"] - 2)
    # the second frame after two mode_half pulses in FULL
    assert [int(line.split()[1]) for line in model.case_text().splitlines() if line.startswith("J ")] == [
        sc.at(n, round(ns / hm.FULL_CYCLE_NS)) for n in (88, 96) for ns in (161, 275)]
    for n in (90, 98):
        assert all(model.expect[(n, c)].kind == "D" and model.expect[(n, c)].mask == 0x7F for c in range(3))
    # eight frames without pulses, container 2 deprovisioned in the fourth
    assert sc.absent == set(range(113, 121))
    windows = free_windows(model)
    assert {n for n, _ in windows} == set(range(114, 121))
    for (n, c), (length, least, most) in windows.items():
        if c < 2 or (c == 2 and n < 116):
            assert least >= hm.FRAME_WORDS - 10 and most <= hm.FRAME_WORDS
        else:
            assert least == most == 0
    assert [model.expect[(n, 0)].kind for n in (121, 122)] == ["R", "D"]


def test_delay_changes_leave_every_frame_checked():
    sc, model = built("delay")
    sim = model.sims[0]
    changes = [n for n in range(1, sc.frames) if model.delay[n] != model.delay[n - 1] and sim.prov[n - 1]]
    assert len(changes) == 27
    # container 0's JC is open after the last step of its drained span
    drained = max(n for n in range(86, 126) for s in model.sims if hm.jc_step(s.outcomes[(n, 0)].oh))
    for n in changes:
        for m in (n - 1, n):
            for c in range(hm.C // 2):
                e = model.expect[(m, c)]
                need = 0b000001 if c == 0 and m > drained else 0b111001
                assert e.kind == "D" and e.mask & need == need, (m, c)
    lines = model.case_text().splitlines()
    gaps = [int(line.split()[2]) for line in lines if line.startswith("F ")]
    assert gaps == [n for n in changes if model.delay[n] > model.delay[n - 1]]


def test_delay_case_counts_the_steps_of_each_container():
    sc, model = built("delay")
    counts = [line.split()[2:] for line in model.case_text().splitlines() if line.startswith("I ")]
    checked = {int(c): int(n) for c, n in counts if int(n) >= 0}
    assert checked == {0: 32, 1: 14, 2: 14, 3: 14, 4: 14, 5: 14}


def test_first_frame_after_a_core_reset_runs_on_the_configured_delay():
    sc, model = built("delay")
    sim = model.sims[0]
    u, _ = sim.reset_windows[-1]
    first = next(n for n in range(sim.frame_after(u), sc.frames) if sim.prov[n])
    assert first == sim.frame_after(u) and model.delay[first] == 28
    assert all(model.expect[(first, c)].kind == "A" for c in range(hm.C // 2))


def cut_lines(model):
    return [tuple(int(x) for x in line.split()[1:]) for line in model.case_text().splitlines()
            if line.startswith("L ")]


@pytest.mark.parametrize("delay", [59, 54, 49, 24])
def test_delay_decrease_idles_the_last_two_rounds_of_the_frame_before(delay):
    sc = small_scenario(frames=10)
    sc.write(sc.at(5, 5), "DELAY", delay)
    model = hm.Model(sc)
    assert cut_lines(model) == [(5, 2)]
    assert [model.expect[(n, c)].kind for n in (5, 6) for c in range(hm.C)] == ["D"] * 2 * hm.C


def test_delay_increase_cuts_nothing():
    sc = small_scenario(frames=10)
    sc.write(sc.at(5, 5), "DELAY", 61)
    assert cut_lines(hm.Model(sc)) == []


def test_delay_case_cuts_every_decrease_that_moves_the_slots():
    sc, model = built("delay")
    sim = model.sims[0]

    def lead(n):
        return (model.delay[n] + 1) // 2 if sim.frame_half(n) else model.delay[n]
    decreases = [n for n in range(1, sc.frames) if model.delay[n] < model.delay[n - 1] and sim.prov[n - 1]]
    assert decreases == [32, 38, 41, 44, 50, 53, 99, 114, 119, 122]
    # in HALF, DELAY 30 and 29 give the same slots
    assert lead(119) == lead(118)
    assert cut_lines(model) == [(n - 1, 2) for n in decreases if n != 119]


def test_delay_case_raises_half_delay_by_each_size_below_two_rounds_in_both_parities():
    sc, model = built("delay")
    sim = model.sims[0]
    seen = set()
    for n in range(127, sc.frames):
        if model.delay[n] > model.delay[n - 1]:
            assert sim.frame_half(n)
            step = (model.delay[n] + 1) // 2 - (model.delay[n - 1] + 1) // 2
            seen.add((step, n % 2))
    assert seen == {(step, parity) for step in range(1, 6) for parity in (0, 1)}


@pytest.mark.parametrize("name, alone, first, psi_only", [("fplate", 4, 47, False), ("pulses", 2, 101, True)])
def test_case_ends_with_one_container_alone(name, alone, first, psi_only):
    sc, model = built(name)
    frames = range(first, sc.frames)
    assert len(frames) >= 7
    others = [c for c in range(hm.C) if c != alone]
    assert all(model.expect[(n, c)].kind == "I" for n in frames for c in others)
    need = 0b000100 if psi_only else 0b111100
    psi = []
    for n in frames:
        e = model.expect[(n, alone)]
        assert e.kind == "D" and e.mask & need == need, n
        psi.append(e.oh["psi"])
    assert len(set(psi)) == len(psi)


def test_switch_case_cuts_the_frame_before_its_decrease():
    sc, model = built("switch")
    assert cut_lines(model) == [(23, 2)]
    assert model.delay[23] == hm.D_MAX and model.delay[24] == 60


# CASE FILES
FIELDS = {"H": 7 + hm.C, "O": 4, "Q": 1 + hm.C, "G": 5, "S": 11, "T": 4, "P": 5, "E": 12, "W": 4, "R": 5,
          "M": 3, "K": 4, "Y": 3, "X": 7, "A": 3, "B": 2, "Z": 1}
FIELDS.update({"F": 3, "I": 4})
FIELDS.update({"L": 3})

FIELDS.update({"C": 6, "D": 7})
FIELDS.update({"N": 2, "V": 6, "J": 4})


@pytest.mark.parametrize("name", sorted(gen_cases.SCENARIOS))
def test_case_file_is_current_and_well_formed(name):
    path = ROOT / "tests" / "cases" / f"{name}.case"
    assert path.exists(), f"{path} is missing: run model/gen_cases.py"
    text = path.read_text()
    _, model = built(name)
    assert text == model.case_text(), f"{path} is stale: run model/gen_cases.py"
    lines = text.splitlines()
    assert lines[0].startswith("H ") and lines[-1] == "Z"
    for line in lines:
        parts = line.split()
        assert parts[0] in FIELDS, line
        assert len(parts) == FIELDS[parts[0]], line
    kinds = [int(line.split()[3]) for line in lines if line.startswith("E ")]
    assert kinds.count(hm.KINDS["D"]) > 0
