# ==============================================================================
# test_gmp_model.py  Checks of the reference model against hand-worked cases
# ==============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gmp_model as model  # noqa: E402

# ==============================================================================
# Independent CRC by polynomial division
# ==============================================================================

def crc_by_division(value, width, generator):
    crc_width = generator.bit_length() - 1
    remainder = value << crc_width
    for bit in range(width + crc_width - 1, crc_width - 1, -1):
        if remainder >> bit & 1:
            remainder ^= generator << (bit - crc_width)
    return remainder


GENERATOR_JC_CM  = 0x10D
GENERATOR_JC_CND = 0x23
GENERATOR_HEADER = 0x107

# ==============================================================================
# Stream builders
# ==============================================================================

def slot_map(first, size):
    active = ((1 << size) - 1) << first
    return active, 1 << first


def beat_value(round_number, slot, row):
    return (round_number * 37 + slot * 5 + row * 11 + 1) & 0xFF


def round_beats(round_number, mfs=False, jc=None, values=None):
    beats = []
    for slot in range(model.SLOTS):
        if values is None:
            data = [beat_value(round_number, slot, row) for row in range(5)]
        else:
            data = values.get(slot, [0] * 5)
        jc_byte = jc if jc is not None and jc[0] == slot else None
        beats.append((slot, data, mfs and slot == 0, jc_byte))
    return beats


def idle_cycles(jc_bytes):
    return [(None, None, False, jc) for jc in jc_bytes]


def cm_sideband(slot, cm):
    return [(slot, index, value) for index, value in zip((1, 2, 3), model.jc_cm_bytes(cm))]


def cnd_sideband(slot, d):
    return [(slot, index, value) for index, value in zip((4, 5), model.jc_cnd_bytes(d))]


def with_sideband(cycles, jc_bytes, start=1):
    # JC bytes beside the beats of a round, from its given cycle on
    cycles = list(cycles)
    for n, jc in enumerate(jc_bytes):
        slot, data, mfs, _ = cycles[start + n]
        cycles[start + n] = (slot, data, mfs, jc)
    return cycles


def setup_rounds(last_slot, cm):
    # JC bytes in multiframe 0, while Cm is still 0
    jc1, jc2, jc3 = model.jc_cm_bytes(cm)
    beats = []
    beats += round_beats(0, mfs=True, jc=(last_slot, 1, jc1))
    beats += round_beats(1, jc=(last_slot, 2, jc2))
    beats += round_beats(2, jc=(last_slot, 3, jc3))
    return beats


def client_bytes_by_hand(first, size, rounds, flags_per_round):
    expected = []
    for round_number, flags in zip(rounds, flags_per_round):
        for row in range(5):
            if not flags >> row & 1:
                continue
            for slot in range(first, first + size):
                expected.append(beat_value(round_number, slot, row))
    return expected


def words_to_bytes(words):
    result = []
    for word in words:
        result += list(word.data.to_bytes(8, "big"))
    return result

# ==============================================================================
# CRCs
# ==============================================================================

def test_crc_hand_values():
    # x^8 mod (x^8 + x^3 + x^2 + 1) = x^3 + x^2 + 1
    assert model.crc8_jc(0x00, 0x01) == 0x0D
    # x^5 mod (x^5 + x + 1) = x + 1, x^6 -> x^2 + x, x^9 -> x^4 + x + 1
    assert model.crc5_cnd(0x001) == 0x03
    assert model.crc5_cnd(0x002) == 0x06
    assert model.crc5_cnd(0x010) == 0x13
    # x^8 mod (x^8 + x^2 + x + 1) = x^2 + x + 1
    assert model.crc8_header([0, 0, 0, 0, 0, 0, 1]) == 0x07
    assert model.crc8_header(list(b"123456789")) == 0xF4


def test_crc_against_division():
    rng = random.Random(7)
    for _ in range(2000):
        jc1, jc2 = rng.randrange(256), rng.randrange(256)
        assert model.crc8_jc(jc1, jc2) == crc_by_division(jc1 << 8 | jc2, 16, GENERATOR_JC_CM)
    for d in range(1024):
        assert model.crc5_cnd(d) == crc_by_division(d, 10, GENERATOR_JC_CND)
    for _ in range(2000):
        head = [rng.randrange(256) for _ in range(7)]
        value = int.from_bytes(bytes(head), "big")
        assert model.crc8_header(head) == crc_by_division(value, 56, GENERATOR_HEADER)


def test_jc_byte_layout():
    jc1, jc2, jc3 = model.jc_cm_bytes(0b10110011100101, ii=1, di=0)
    assert jc1 == 0b10110011
    assert jc2 == 0b10010110
    assert jc3 == crc_by_division(jc1 << 8 | jc2, 16, GENERATOR_JC_CM)

    jc4, jc5 = model.jc_cnd_bytes(0b1100101011)
    crc = crc_by_division(0b1100101011, 10, GENERATOR_JC_CND)
    assert jc4 == 0b11001 << 3 | crc >> 2
    assert jc5 == 0b01011 << 3 | (crc & 3) << 1

# ==============================================================================
# GMP decision
# ==============================================================================

CM_CASES = [0, 1, 2, 7, 1000, 7616, 14097, 14098, 15000, model.P - 1, model.P]


@pytest.mark.parametrize("cm", CM_CASES + random.Random(3).sample(range(model.P + 1), 20))
def test_closed_form_matches_accumulator(cm):
    accumulator = model.GmpAccumulator(cm)
    count = 0
    for j in range(1, model.P + 1):
        data = model.is_data_word(j, cm)
        assert data == accumulator.next_is_data(), f"Cm {cm} word {j}"
        count += data
    assert count == cm


def test_positions_past_p_carry_nothing():
    assert model.word_position(3046, 1) == model.P
    assert model.data_words(3046, model.P) == 0b00011
    assert model.data_words(3047, model.P) == 0
    assert model.data_words(0, 0) == 0
    # Cm = P - 1 leaves word 1 alone as stuff
    assert model.data_words(0, model.P - 1) == 0b11110
    assert model.data_words(1, model.P - 1) == 0b11111

# ==============================================================================
# Slot map
# ==============================================================================

def test_tributaries_from_map():
    assert model.tributaries(0, 0) == {}
    assert model.tributaries(0xFFFFFFFF, 0) == {0: 32}
    assert model.tributaries(0xFFFFFFFF, 0xFFFFFFFF) == {s: 1 for s in range(32)}
    active = sum(1 << slot for slot in [0, 1, 2, 3, 21, 22, 28, 29, 30])
    first = 1 << 2
    assert model.tributaries(active, first) == {0: 2, 2: 2, 21: 2, 28: 3}

# ==============================================================================
# Client byte order
# ==============================================================================

@pytest.mark.parametrize("first, size", [(0, 1), (7, 1), (4, 2), (29, 3), (0, 32)])
def test_client_order(first, size):
    cm = model.P
    last = first + size - 1
    beats = setup_rounds(last, cm)
    data_rounds = list(range(3, 3 + 40))
    beats += round_beats(data_rounds[0], mfs=True)
    for round_number in data_rounds[1:]:
        beats += round_beats(round_number)

    active, first_bits = slot_map(first, size)
    port = model.run_port(beats, active, first_bits)
    expected = client_bytes_by_hand(first, size, data_rounds, [0b11111] * len(data_rounds))
    got = words_to_bytes(port.words[first])
    assert len(got) == len(expected) // 8 * 8
    assert got == expected[:len(got)]


def test_client_order_m2_literal():
    values = {0: [0xAA, 0xAB, 0xAC, 0xAD, 0xAE], 1: [0xBA, 0xBB, 0xBC, 0xBD, 0xBE]}
    beats = setup_rounds(1, model.P)
    beats += round_beats(3, mfs=True, values=values)
    port = model.run_port(beats, *slot_map(0, 2))
    assert [w.data for w in port.words[0]] == [0xAABAABBBACBCADBD]
    assert port.residue[0] == [0xAE, 0xBE]


def test_client_order_m3_with_stuff_literal():
    values = {
        0: [0x10, 0x11, 0x12, 0x13, 0x14],
        1: [0x20, 0x21, 0x22, 0x23, 0x24],
        2: [0x30, 0x31, 0x32, 0x33, 0x34],
    }
    beats = setup_rounds(2, model.P - 1)
    beats += round_beats(3, mfs=True, values=values)
    port = model.run_port(beats, *slot_map(0, 3))
    assert [w.data for w in port.words[0]] == [0x1121311222321323]
    assert port.residue[0] == [0x33, 0x14, 0x24, 0x34]


def test_client_order_m32_nominal_cm():
    cm = model.nominal_cm(size=1)
    beats = setup_rounds(31, cm)
    data_rounds = list(range(3, 30))
    beats += round_beats(data_rounds[0], mfs=True)
    for round_number in data_rounds[1:]:
        beats += round_beats(round_number)
    port = model.run_port(beats, 0xFFFFFFFF, 0)

    flags = []
    for pos, _ in enumerate(data_rounds):
        mask = 0
        for row in range(5):
            if (((5 * pos + row + 1) * cm) % model.P) < cm:
                mask |= 1 << row
        flags.append(mask)
    assert any(mask != 0b11111 for mask in flags)
    expected = client_bytes_by_hand(0, 32, data_rounds, flags)
    got = words_to_bytes(port.words[0])
    assert got == expected[:len(got)]
    assert len(expected) - len(got) < 8

# ==============================================================================
# Cells, ring locations, sequence and stamps
# ==============================================================================

def test_ring_locations_and_sequence():
    first, size = 4, 2
    beats = setup_rounds(first + size - 1, model.P)
    beats += round_beats(3, mfs=True)
    for round_number in range(4, 4 + 1500):
        beats += round_beats(round_number)
    port = model.run_port(beats, *slot_map(first, size))

    cells = port.cells[first]
    assert len(cells) > 2 * model.SEQ_MODULUS
    assert [c.cell for c in cells[:6]] == [8, 9, 10, 11, 8, 9]
    assert [c.seq for c in cells[:3]] == [0, 1, 2]
    assert cells[128].seq == 1
    wraps = [w for w in port.words[first] if w.wrap]
    assert all(w.cell == 11 for w in wraps)
    assert [w.index for w in port.words[first][:8]] == [0, 1, 2, 3, 4, 5, 6, 0]


def test_sequence_wraps_to_one():
    first, size = 0, 32
    beats = setup_rounds(first + size - 1, model.P)
    beats += round_beats(3, mfs=True)
    for round_number in range(4, 4 + 100):
        beats += round_beats(round_number)
    port = model.run_port(beats, *slot_map(first, size))

    seqs = [c.seq for c in port.cells[first]]
    assert len(seqs) > 2 * 127 + 1
    # 0 once, then 1 to 127 over and over
    assert seqs[0] == 0
    assert seqs[1:] == [1 + n % 127 for n in range(len(seqs) - 1)]
    assert seqs[127:130] == [127, 1, 2]
    assert model.next_sequence(127) == 1
    assert model.next_sequence(0) == 1


def test_odu0_stamp_hand_worked():
    # With Cm = P a round carries five bytes, so the 56th byte arrives in the
    # twelfth round and the phase count then stands at 60.
    beats = setup_rounds(0, model.P)
    beats += round_beats(3, mfs=True)
    for round_number in range(4, 40):
        beats += round_beats(round_number)
    port = model.run_port(beats, *slot_map(0, 1))
    assert port.cells[0][0].stamp == 60
    assert port.cells[0][1].stamp == 115
    assert port.words[0][0].stamp == 10


def test_cnd_change_reaches_phase_count():
    first = 0
    d_values = [100, 110, 5]
    beats = setup_rounds(0, 0)
    for multiframe, d in enumerate(d_values):
        jc4, jc5 = model.jc_cnd_bytes(d)
        beats += round_beats(10 * multiframe + 3, mfs=True, jc=(0, 4, jc4))
        beats += round_beats(10 * multiframe + 4, jc=(0, 5, jc5))
    jc4, jc5 = model.jc_cnd_bytes(200)
    beats += round_beats(40, mfs=True, jc=(0, 4, jc4))
    beats += round_beats(41, jc=(0, 5, jc5 ^ 0x02))
    beats += round_beats(42, mfs=True)

    port = model.run_port(beats, *slot_map(first, 1))
    # 100 sets the reference, 110 adds 10 and 5 adds (5 - 110) mod 1024 = 919.
    assert port.phase[first] == 10 + 919
    assert port.cnd_errors == 1
    assert port.reference[first] == 5


def test_two_cnd_values_in_one_multiframe():
    beats = setup_rounds(0, 0)
    for round_number, d in [(3, 100), (5, 1000), (7, 50)]:
        jc4, jc5 = model.jc_cnd_bytes(d)
        beats += round_beats(round_number, mfs=round_number != 7, jc=(0, 4, jc4))
        beats += round_beats(round_number + 1, jc=(0, 5, jc5))
    beats += round_beats(9, mfs=True)
    port = model.run_port(beats, *slot_map(0, 1))
    # The changes 900 and 74 add up to the change from 100 to 50, mod 1024.
    assert port.phase[0] == (50 - 100) % 1024


def test_cnd_steps_carry_stamp_past_top_bit():
    # A 32-slot tributary at Cm = P gains 160 a round, and each short
    # multiframe after the first adds a SigmaCnD change of 1000.
    steps = 25
    d = 90
    round_number = 3
    beats = setup_rounds(31, model.P)
    for _ in range(steps + 1):
        beats += round_beats(round_number, mfs=True)
        beats += with_sideband(round_beats(round_number + 1), cnd_sideband(31, d))
        round_number += 2
        d = (d + 1000) % 1024
    beats += round_beats(round_number, mfs=True)

    port = model.run_port(beats, *slot_map(0, 32))
    data_rounds = round_number - 2
    assert port.phase[0] == (160 * data_rounds + 1000 * steps) % model.PHASE_MODULUS
    stamps = [cell.stamp for cell in port.cells[0]]
    assert stamps == sorted(stamps)
    assert stamps[-1] >= 0x8000


def test_late_line_mfs_carries_nothing_past_p():
    # With Cm = P an ODU0 takes every word up to P, two words of round 3046
    # included, and nothing more until a line_mfs three rounds late.
    port = model.PortModel(*slot_map(0, 1))
    beats = setup_rounds(0, model.P)
    for round_number in range(3, 3 + model.ROUNDS_PER_MULTIFRAME + 3):
        beats += round_beats(round_number, mfs=round_number == 3)
    for cycle in beats:
        port.cycle(*cycle)
    assert port.pos == model.ROUNDS_PER_MULTIFRAME + 3
    assert port.phase[0] == model.P

    for cycle in round_beats(3053, mfs=True):
        port.cycle(*cycle)
    assert port.phase[0] == model.P + 5


def test_cm_errors_keep_current_cm():
    beats = setup_rounds(0, 7616)
    jc1, jc2, jc3 = model.jc_cm_bytes(100)
    beats += round_beats(3, mfs=True, jc=(0, 1, jc1))
    beats += round_beats(4, jc=(0, 2, jc2))
    beats += round_beats(5, jc=(0, 3, jc3 ^ 0x40))
    jc1, jc2, jc3 = model.jc_cm_bytes(model.P + 1)
    beats += round_beats(6, jc=(0, 1, jc1))
    beats += round_beats(7, jc=(0, 2, jc2))
    beats += round_beats(8, jc=(0, 3, jc3))
    beats += round_beats(9, jc=(0, 3, jc3))
    beats += round_beats(10, mfs=True)
    port = model.run_port(beats, *slot_map(0, 1))
    assert port.cm_errors == 2
    assert port.cm[0] == 7616


def test_jc3_needs_jc1_and_jc2_of_its_slot():
    jc1, jc2, jc3 = model.jc_cm_bytes(5000)
    other = model.jc_cm_bytes(6000)
    beats = []
    beats += round_beats(0, mfs=True, jc=(0, 1, jc1))
    beats += round_beats(1, jc=(0, 2, jc2))
    beats += round_beats(2, jc=(1, 1, other[0]))
    beats += round_beats(3, jc=(0, 3, jc3))
    beats += round_beats(4, jc=(1, 2, other[1]))
    beats += round_beats(5, mfs=True, jc=(1, 3, other[2]))
    beats += round_beats(6, mfs=True)
    active = 0b11
    first = 0b11
    port = model.run_port(beats, active, first)
    # JC1 of slot 1 displaces that of slot 0, and the multiframe start drops
    # the JC1 and JC2 of slot 1.
    assert port.cm == {0: 0, 1: 0}
    assert port.cm_errors == 0


@pytest.mark.parametrize("early", [1, 2])
def test_multiframe_start_drops_held_jc(early):
    jc = dict(zip((1, 2, 3), model.jc_cm_bytes(5000)))
    later = [index for index in (1, 2) if index != early]
    beats = []
    beats += round_beats(0, mfs=True, jc=(0, early, jc[early]))
    beats += round_beats(1, mfs=True, jc=(0, later[0], jc[later[0]]))
    beats += round_beats(2, jc=(0, 3, jc[3]))
    beats += round_beats(3, mfs=True)
    port = model.run_port(beats, *slot_map(0, 1))
    assert port.cm[0] == 0
    assert port.cm_errors == 0


def test_jc_ignored_off_last_slot():
    beats = setup_rounds(0, 9000)
    beats += round_beats(3, mfs=True)
    port = model.run_port(beats, *slot_map(0, 2))
    assert port.cm[0] == 0
    assert port.cm_errors == 0


# ==============================================================================
# JC sideband slot
# ==============================================================================

def test_jc_in_idle_cycles():
    cycles = round_beats(0, mfs=True)
    cycles += idle_cycles(cm_sideband(3, 9000))
    cycles += round_beats(1, mfs=True)
    port = model.run_port(cycles, *slot_map(2, 2))
    assert port.cm[2] == 9000
    assert port.cm_errors == 0


def test_jc_beside_other_slots():
    # the bytes of slot 3 go with the beats of slots 5, 6 and 7
    cycles = with_sideband(round_beats(0, mfs=True), cm_sideband(3, 12345), start=5)
    cycles += round_beats(1, mfs=True)
    port = model.run_port(cycles, *slot_map(2, 2))
    assert port.cm[2] == 12345


def test_jc_slot_not_beat_slot():
    # on the beat of the last slot, but naming the first one
    cycles = round_beats(0, mfs=True)
    cycles = with_sideband(cycles, cm_sideband(2, 7000), start=3)
    cycles += round_beats(1, mfs=True)
    port = model.run_port(cycles, *slot_map(2, 2))
    assert port.cm[2] == 0
    assert port.cm_errors == 0


def test_jc_just_before_line_mfs():
    cycles = round_beats(0, mfs=True)
    cycles = with_sideband(cycles, cm_sideband(0, 8000)[:2], start=10)
    cycles[-1] = cycles[-1][:3] + (cm_sideband(0, 8000)[2],)
    cycles += round_beats(1, mfs=True)
    port = model.run_port(cycles, *slot_map(0, 1))
    assert port.cm[0] == 8000


def test_cnd_ahead_of_first_beat_waits_a_multiframe():
    # Tributary 5 sits on slot 5, so bytes beside the beats of slots 1 and 2
    # arrive before its first beat of round 0.
    trib = 5
    cycles = with_sideband(round_beats(0, mfs=True), cnd_sideband(trib, 100))
    cycles += with_sideband(round_beats(1, mfs=True), cnd_sideband(trib, 140))
    port = model.run_port(cycles, *slot_map(trib, 1))
    assert port.reference[trib] == 140
    assert port.phase[trib] == 0

    cycles += round_beats(2, mfs=True)
    port = model.run_port(cycles, *slot_map(trib, 1))
    assert port.phase[trib] == 40


def test_sideband_cycles_keep_beat_order():
    port = model.PortModel(1, 1)
    port.cycle(0, [0] * 5)
    port.cycle(None, None, jc=(0, 1, 0x55))
    port.cycle(1, [0] * 5)
    with pytest.raises(ValueError):
        port.cycle(3, [0] * 5)


def test_beats_out_of_order_rejected():
    port = model.PortModel(1, 1)
    port.beat(0, [0] * 5)
    with pytest.raises(ValueError):
        port.beat(2, [0] * 5)

# ==============================================================================
# Top formatting and rings
# ==============================================================================

def test_cell_header_hand_worked():
    head = model.cell_header(port=3, trib=5, seq=0x12, stamp=0xABCD)
    assert list(head[:7]) == [0x65, 0x12, 0xAB, 0xCD, 0x00, 0x00, 0x00]
    assert head[7] == crc_by_division(int.from_bytes(head[:7], "big"), 56, GENERATOR_HEADER)
    assert head[7] == 0x9A


def test_formatted_cell_layout():
    cell = model.Cell(trib=9, cell=18, seq=127, stamp=0x0102,
                      words=[0x1111111111111100 + i for i in range(7)])
    data = model.format_cell(7, cell)
    assert len(data) == 64
    assert data[0] == 7 << 5 | 9
    assert data[8:16] == (0x1111111111111100).to_bytes(8, "big")
    assert data[56:64] == (0x1111111111111106).to_bytes(8, "big")
    assert model.cell_data(7, cell) >> 504 == data[0]


def test_bank_locations_unique():
    seen = set()
    for cell in range(64):
        for index in range(7):
            seen.add(model.bank_location(cell, index))
    assert len(seen) == 64 * 7
    assert all(0 <= address < 256 for _, address in seen)
    # equal word indices of neighbouring slots alternate banks
    assert model.bank_location(0, 3)[0] != model.bank_location(2, 3)[0]

# ==============================================================================
# FIFO pointer code
# ==============================================================================

def test_fifo_pointer_code_steps_one_bit():
    depth = model.FIFO_DEPTH
    codes = [model.fifo_pointer_code(p) for p in range(2 * depth)]
    assert len(set(codes)) == 2 * depth
    assert all(code < 32 for code in codes)
    for p in range(2 * depth):
        change = codes[p] ^ codes[(p + 1) % (2 * depth)]
        assert bin(change).count("1") == 1, f"step {p}"

# ==============================================================================
# Derived figures
# ==============================================================================

def test_nominal_cm_odu0():
    slot_rate = 1075.46 * 40 / 32
    assert slot_rate == pytest.approx(1344.325)
    assert 15232 * 1244.16 / slot_rate == pytest.approx(14097.07, abs=0.01)
    assert model.nominal_cm() == 14097


def test_cell_bus_load():
    assert round(model.cell_bus_load_pct(), 1) == 71.1
    assert 256 * 1.24416 / 448 * 100 == pytest.approx(model.cell_bus_load_pct(), abs=0.01)


def test_rates():
    assert round(model.bank_load_pct()) == 62
    assert model.slice_cells_per_cycle() == pytest.approx(0.0889, abs=0.0001)
    assert model.cell_fill_ns() == pytest.approx(360.1, abs=0.1)
    assert model.fifo_burst_excess() == pytest.approx(4.49, abs=0.01)
    assert model.transit_bound_ns(0) == pytest.approx(6 * 0.9298 + 2.0)
    assert model.transit_bound_ns(17) == pytest.approx(8 * 0.9298 + 2.0)


def test_spill_worst_case():
    assert model.SPILL_STORE_BYTES == 48
    assert model.worst_spill_count() == 44
    assert len(model.spill_positions(32)) == 44
    assert all(not model.spill_positions(size) for size in range(1, 22))
    assert model.spill_positions(22) == [(4, 0)]


def test_spill_store_covers_every_map():
    for size in range(1, 33):
        for flags in range(32):
            for row, k in model.spill_positions(size, flags):
                assert row != 0
                assert model.spill_store_holds(row, k), (size, flags, row, k)


def random_map(rng):
    density = rng.random()
    cuts = [c for c in range(1, 32) if rng.random() < density]
    bounds = [0] + cuts + [32]
    return [bounds[n + 1] - bounds[n] for n in range(len(bounds) - 1)]


def test_spill_store_covers_queued_drain():
    rng = random.Random(11)
    maps = [[32], [1] * 32, [24] + [1] * 8, [1] * 8 + [24], [21, 11], [22, 10]]
    maps += [random_map(rng) for _ in range(1500)]
    for sizes in maps:
        flags = rng.randrange(1, 32)
        for first, row, k in model.drain_spill_positions(sizes, flags):
            assert model.spill_store_holds(row, k), (sizes, flags, first, row, k)
    assert len(model.drain_spill_positions([32])) == 44
