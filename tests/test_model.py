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
        assert kinds[:3] == ["A", "A", "A"]
        assert kinds[3] == "F"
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
        assert kinds == ["A"] * 3 + ["F"] + ["D"] * 8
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
    leads = (1, 77, 5, 40, 2, 17)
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


# CASE FILES
FIELDS = {"H": 7 + hm.C, "O": 4, "Q": 1 + hm.C, "G": 5, "S": 11, "T": 4, "P": 5, "E": 12, "W": 4, "R": 5,
          "M": 3, "K": 4, "Y": 3, "X": 7, "A": 3, "B": 2, "Z": 1}

FIELDS.update({"C": 6, "D": 7})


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
