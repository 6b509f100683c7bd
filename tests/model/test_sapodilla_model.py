import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import gold  # noqa: E402
from model import stimulus as st  # noqa: E402
from model.demapper import reciprocal  # noqa: E402
from model.fixed import rs  # noqa: E402
from model.ingest import Ingest, decode_descriptor, re_tag  # noqa: E402
from model.sapodilla_model import SapodillaModel  # noqa: E402


def run_slots(model, rng, channels, plan, points):
    """plan: (slot, new_block) in bus order; both sources alternate by slot number."""
    for slot, new_block in plan:
        source = slot % 2
        c_init = st.c_init_of(slot, 1, 100 + source)
        model.push_descriptor(st.pack_descriptor(c_init, 20, slot, source, 0, new_block, st.QAM64, 12, 1, 63))
        dmrs, data = st.slot_grid(rng, channels[source], slot, c_init, 20, 1, points, 12)
        for tag, lane0, lane1 in st.slot_pairs(slot, dmrs, data):
            model.accept(tag, lane0, lane1)


def evm_db(model, slot, points):
    """EVM of the normalized symbols that the demapper of the slot sees."""
    error = []
    for number, symbol, subcarrier, (num_i, num_q, weight) in model.equalized:
        if number != slot:
            continue
        exponent, inverse = reciprocal(weight)
        x = complex(rs(num_i * inverse, exponent, 12), rs(num_q * inverse, exponent, 12)) / 1024
        error.append(abs(x - points[symbol - 1][subcarrier]) ** 2)
    return 10 * np.log10(np.mean(error))


# DESIGN REVIEW R1

def test_offset_source_combines_coherently():
    """Source 0 at +100 Hz and source 1 at 0 Hz, 30 kHz subcarrier spacing. After four slots the loop tracks
    source 0, and the combine of a new block's two slots is no worse than its first slot alone."""
    rng = np.random.default_rng(7)
    channels = [st.Channel(rng, offset_hz=100.0, snr_db=24.0), st.Channel(rng, offset_hz=0.0, snr_db=24.0)]
    first = st.random_block(rng, st.QAM64)[1]
    second = st.random_block(rng, st.QAM64)[1]
    model = SapodillaModel()
    model.keep_equalized = True
    run_slots(model, rng, channels, [(0, 1), (1, 0), (2, 0), (3, 0)], first)
    run_slots(model, rng, channels, [(4, 1), (5, 0)], second)

    single = evm_db(model, 4, second)
    combined = evm_db(model, 5, second)
    assert combined <= single, f"two slots {combined:.1f} dB, one slot {single:.1f} dB"


def test_phase_step_follows_offset():
    """The tracked phasor of the last data symbol turns back the drift of 12 symbols at +100 Hz."""
    rng = np.random.default_rng(8)
    channels = [st.Channel(rng, offset_hz=100.0, snr_db=30.0), st.Channel(rng, offset_hz=0.0, snr_db=30.0)]
    points = st.random_block(rng, st.QAM64)[1]
    model = SapodillaModel()
    run_slots(model, rng, channels, [(0, 1), (1, 0), (2, 0)], points)

    drift = 2 * np.pi * 100.0 * 12 * st.SLOT_SECONDS / st.SYMBOLS_PER_SLOT
    angles = [np.angle(complex(p_i, p_q)) for p_i, p_q, _ in model.entries[12]]
    assert abs(np.median(angles) + drift) < 0.05, f"phasor angle {np.median(angles):.3f}, drift {drift:.3f}"


# LLR BIT ORDER

def test_llr_signs_give_the_sent_bits():
    """At high SNR every used LLR has the sign of its bit as mapped by TS 38.211, 5.1."""
    rng = np.random.default_rng(10)
    channel = st.Channel(rng, offset_hz=0.0, snr_db=40.0)
    for modulation in (st.QPSK, st.QAM16, st.QAM64, st.QAM256):
        bits, points = st.random_block(rng, modulation, symbols=2)
        model = SapodillaModel()
        c_init = st.c_init_of(0, 1, 100)
        model.push_descriptor(st.pack_descriptor(c_init, 0, 0, 0, 0, 1, modulation, 2, 1, 63))
        dmrs, data = st.slot_grid(rng, channel, 0, c_init, 0, 1, points, 2)
        wrong = 0
        zero = 0
        used = st.BITS_PER_SYMBOL[modulation]
        for tag, lane0, lane1 in st.slot_pairs(0, dmrs, data):
            result = model.accept(tag, lane0, lane1)
            if result is None:
                continue
            symbol, pair = (result[0] >> 7) & 0xF, result[0] & 0x7F
            for lane, word in enumerate(result[1:]):
                for k in range(8):
                    llr = (word >> (6 * k)) & 0x3F
                    llr = llr - 64 if llr & 0x20 else llr
                    if k >= used:
                        assert llr == 0
                    elif llr == 0:
                        zero += 1
                    elif (llr < 0) != bool(bits[symbol - 1][2 * pair + lane][k]):
                        wrong += 1
        total = 2 * 192 * used
        assert wrong <= 0.002 * total, f"modulation {modulation}: {wrong} of {total} LLRs have the wrong sign"
        assert zero <= total // 2, f"modulation {modulation}: {zero} of {total} LLRs are 0"


# STIMULUS

def test_dmrs_sequence_matches_reference():
    for c_init, k0 in ((1, 0), (0x2345678, 20), ((1 << 31) - 1, 259)):
        signs = gold.dmrs_signs(c_init, k0)
        points = st.dmrs_points(c_init, k0) * np.sqrt(2)
        assert all(complex(*sign) == points[m] for m, sign in enumerate(signs))


def test_qam_points():
    # TS 38.211, 5.1: bits 0 map to the positive quadrant, outer points last
    assert np.isclose(st.qam_map([0, 0], st.QPSK), (1 + 1j) / np.sqrt(2))
    assert np.isclose(st.qam_map([0, 0, 0, 0], st.QAM16), (1 + 1j) / np.sqrt(10))
    assert np.isclose(st.qam_map([1, 0, 1, 1], st.QAM16), (-3 + 3j) / np.sqrt(10))
    assert np.isclose(st.qam_map([0, 0, 1, 1, 1, 1], st.QAM64), (7 + 7j) / np.sqrt(42))
    assert np.isclose(st.qam_map([0, 1, 1, 0, 1, 0, 1, 0], st.QAM256), (15 - 5j) / np.sqrt(170))
    for modulation in (st.QPSK, st.QAM16, st.QAM64, st.QAM256):
        bits = (np.arange(1 << st.BITS_PER_SYMBOL[modulation])[:, None] >> np.arange(st.BITS_PER_SYMBOL[modulation])) & 1
        assert np.isclose(np.mean(np.abs(st.qam_map(bits, modulation)) ** 2), 1.0)


def test_descriptor_fields():
    fields = dict(c_init=0x5A5A5A5, k0=259, slot=201, source=1, rv=2, new_block=1, modulation=3, nsym=12,
                  start_symbol=13, llr_scale=63)
    assert decode_descriptor(st.pack_descriptor(**fields)) == fields


# ACCUMULATOR LIMIT

def test_weight_saturates_after_27_full_scale_repetitions():
    """Full-scale input reaches a slot weight of 38,345, so the 20-bit sum first saturates at the 28th slot."""
    points = st.random_block(np.random.default_rng(9), st.QAM256)[1]
    model = SapodillaModel()
    model.config["init_gain"] = 0xFFF
    model.keep_equalized = True
    for slot in range(28):
        c_init = st.c_init_of(slot, 1, 100 + slot % 2)
        model.push_descriptor(st.pack_descriptor(c_init, 0, slot, slot % 2, 0, int(slot == 0), st.QAM256, 2, 1, 1))
        dmrs, data = st.full_scale_grid(points, c_init, 0, 2)
        for tag, lane0, lane1 in st.slot_pairs(slot, dmrs, data):
            model.accept(tag, lane0, lane1)
    weights = {slot: weight for slot, symbol, subcarrier, (_, _, weight) in model.equalized if subcarrier == 0 and symbol == 1}
    assert weights[0] == 38345
    assert weights[26] == 27 * 38345
    assert weights[27] == (1 << 20) - 1


# RESYNCHRONIZATION FROM RELEASE 1.3

def queued(*slots):
    ingest = Ingest()
    for slot in slots:
        ingest.push(st.pack_descriptor(1, 20, slot, slot % 2, 0, 1, st.QAM16, 3, 1, 63))
    return ingest


def run_pairs(ingest, slot, count):
    for symbol in range(4):
        for pair in range(96):
            if count == 0:
                return
            assert ingest.accept(re_tag(slot, symbol, pair))["kind"] in ("dmrs", "data")
            count -= 1


def test_dmrs_pair_of_second_drops_head_and_starts_late():
    ingest = queued(2, 3)
    outcome = ingest.accept(re_tag(3, 0, 0))
    assert (outcome["kind"], outcome["start"], outcome["error"], outcome["late"]) == ("dmrs", True, True, True)
    assert outcome["descriptor"]["slot"] == 3 and [d["slot"] for d in ingest.queue] == [3]
    assert ingest.accept(re_tag(3, 0, 1))["kind"] == "dmrs"


def test_later_pair_drops_head_once():
    ingest = queued(2, 3)
    outcome = ingest.accept(re_tag(3, 1, 5))
    assert (outcome["kind"], outcome["error"], outcome["dropped"]) == ("drop", True, True)
    assert [d["slot"] for d in ingest.queue] == [3]
    outcome = ingest.accept(re_tag(3, 1, 6))
    assert (outcome["error"], len(ingest.queue)) == (False, 1)


def test_leads_beyond_seven_keep_the_queue():
    ingest = queued(2, 3)
    for slot in (2, 11, 12, 1, 0):
        outcome = ingest.accept(re_tag(slot, 2, 9))
        assert (outcome["kind"], outcome["error"]) == ("drop", False), slot
    assert [d["slot"] for d in ingest.queue] == [2, 3]
    outcome = ingest.accept(re_tag(10, 0, 0))
    assert outcome["error"] and [d["slot"] for d in ingest.queue] == [3]


def test_tag_error_between_slots_is_judged_by_the_table():
    ingest = queued(1, 2)
    run_pairs(ingest, 1, 4 * 96)
    ingest.push(st.pack_descriptor(1, 20, 3, 1, 0, 0, st.QAM16, 3, 1, 63))
    outcome = ingest.accept(re_tag(3, 0, 0))
    assert (outcome["kind"], outcome["start"], outcome["error"], outcome["late"]) == ("dmrs", True, True, True)
    assert [d["slot"] for d in ingest.queue] == [3]


def test_cut_slot_starts_second_on_its_dmrs_pair():
    for cut, cut_dmrs in ((250, False), (40, True)):
        ingest = queued(2, 3)
        run_pairs(ingest, 2, cut)
        outcome = ingest.accept(re_tag(3, 0, 0))
        assert (outcome["kind"], outcome["start"], outcome["error"]) == ("dmrs", True, True)
        assert (outcome["cut_dmrs"], outcome["late"], outcome["doubt"]) == (cut_dmrs, False, False)
        assert [d["slot"] for d in ingest.queue] == [3]


def test_jump_after_a_drop_needs_the_lead():
    ingest = queued(2, 3)
    ingest.accept(re_tag(3, 1, 5))
    outcome = ingest.accept(re_tag(3, 0, 0))
    assert (outcome["start"], outcome["late"], outcome["doubt"]) == (True, False, True)
    ingest = queued(2, 3)
    ingest.accept(re_tag(3, 1, 5))
    for pair in range(200):
        ingest.accept(re_tag(3, 2, pair % 96))
    outcome = ingest.accept(re_tag(3, 0, 0))
    assert (outcome["start"], outcome["late"], outcome["doubt"]) == (True, False, False)


def test_pairs_ahead_of_the_head_keep_the_queue():
    ingest = queued(2, 3)
    for tag in (re_tag(5, 1, 5), re_tag(5, 0, 64), re_tag(9, 3, 0), re_tag(2, 1, 0)):
        outcome = ingest.accept(tag)
        assert (outcome["kind"], outcome["error"]) == ("drop", False), hex(tag)
    assert [d["slot"] for d in ingest.queue] == [2, 3]
    outcome = ingest.accept(re_tag(5, 0, 0))
    assert (outcome["kind"], outcome["error"], outcome["dropped"]) == ("drop", True, True)
    assert [d["slot"] for d in ingest.queue] == [3]


def test_dmrs_pair_zero_ahead_of_the_second_drops_the_head():
    ingest = queued(2, 12)
    for tag in (re_tag(11, 0, 0), re_tag(10, 0, 0), re_tag(14, 1, 0)):
        assert not ingest.accept(tag)["error"], hex(tag)
    outcome = ingest.accept(re_tag(14, 0, 0))
    assert (outcome["error"], outcome["dropped"]) == (True, True)
    assert [d["slot"] for d in ingest.queue] == [12]


def test_head_tag_starts_the_head_even_sixteen_later():
    ingest = queued(2, 18)
    assert ingest.accept(re_tag(2, 0, 64))["error"] is False
    outcome = ingest.accept(re_tag(2, 0, 0))
    assert (outcome["kind"], outcome["start"], outcome["error"]) == ("dmrs", True, False)
    assert outcome["descriptor"]["slot"] == 2 and [d["slot"] for d in ingest.queue] == [2, 18]


def test_stray_slot_costs_the_head_alone():
    ingest = queued(2, 3)
    errors = 0
    for symbol in range(3):
        for pair in range(96):
            errors += ingest.accept(re_tag(5, symbol, pair))["error"]
            if len(ingest.queue) == 1:
                ingest.push(st.pack_descriptor(1, 20, 4, 0, 0, 1, st.QAM16, 3, 1, 63))
    assert errors == 1 and [d["slot"] for d in ingest.queue] == [3, 4]
    outcome = ingest.accept(re_tag(3, 0, 0))
    assert (outcome["start"], outcome["error"]) == (True, False)


def test_drop_counts_once_and_combines_afresh():
    rng = np.random.default_rng(11)
    channels = [st.Channel(rng, snr_db=30.0), st.Channel(rng, snr_db=30.0)]
    points = st.random_block(rng, st.QAM16)[1]
    model = SapodillaModel()
    run_slots(model, rng, channels, [(0, 1), (1, 0)], points)
    for slot in (2, 3):
        c_init = st.c_init_of(slot, 1, 100 + slot % 2)
        model.push_descriptor(st.pack_descriptor(c_init, 20, slot, slot % 2, 0, 0, st.QAM64, 12, 1, 63))
    model.combiner.rv = 0
    dmrs, data = st.slot_grid(rng, channels[1], 3, st.c_init_of(3, 1, 101), 20, 1, points, 12)
    for tag, lane0, lane1 in st.slot_pairs(3, dmrs, data):
        model.accept(tag, lane0, lane1)
    assert (model.tag_errors, model.late_descriptors, model.bypass_slots) == (1, 1, 0)
    assert model.combiner.mask == (1 << 12) - 1 and not model.ingest.queue


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"{test.__name__}: pass")


if __name__ == "__main__":
    main()
