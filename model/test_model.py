# Reference model tests

import itertools
import random
import subprocess
import sys
from pathlib import Path

import pytest

import galax_harq_model as harq

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"

LEVELS = (-8, -3, 3, 8)
THRESHOLDS = [0, 3, 5, 8, 12, 18, 26, 40]


def grid_codebook(scale=1):
    return [harq.make_point(scale * LEVELS[i % 4], scale * LEVELS[i // 4]) for i in range(16)]


def loaded_model():
    model = harq.GalaxHarqModel()
    for codebook in range(harq.NUM_CODEBOOKS):
        for entry, point in enumerate(grid_codebook(1 + codebook % 3)):
            model.ring_write(harq.ADDR_STAGE + entry, point)
        model.ring_write(harq.ADDR_COMMIT, codebook)
    for codebook in range(1, harq.NUM_CODEBOOKS):
        model.ring_write(harq.ADDR_THRESHOLD + codebook, THRESHOLDS[codebook])
    return model


def allocate(model, codeblock_id, base, stripes):
    model.ring_write(harq.ADDR_TABLE + codeblock_id, (1 << 23) | ((stripes - 1) << 11) | base)


def send(model, codeblock_id, length, new_data, magnitude=8, llrs=None, beats=None):
    header = harq.make_header(codeblock_id, new_data=new_data, length=length, magnitude=magnitude)
    words = max(1, (length + 15) // 16)
    egress = []
    for word in range(words if beats is None else beats):
        lanes = llrs(word) if llrs else [0] * 16
        egress.extend(model.beat(int(word == 0), header if word == 0 else 0, lanes))
    return egress


# Hsiao code

def test_hsiao_columns_follow_weight_three_order():
    print("checking the Hsiao column order")
    assert harq.HSIAO_COLUMNS[:11] == [7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 35]
    assert len(set(harq.HSIAO_COLUMNS)) == 32
    assert all(bin(column).count("1") == 3 for column in harq.HSIAO_COLUMNS)
    assert harq.HSIAO_COLUMNS[-1] == 98


def test_hsiao_check_bits_of_single_data_bits():
    for bit, column in enumerate(harq.HSIAO_COLUMNS):
        assert harq.hsiao_encode(1 << bit) == (column << 32) | (1 << bit)


def test_hsiao_corrects_every_single_error():
    generator = random.Random(1)
    for _ in range(20):
        data = generator.getrandbits(32)
        word = harq.hsiao_encode(data)
        assert harq.hsiao_decode(word) == (data, "clean")
        for bit in range(39):
            assert harq.hsiao_decode(word ^ (1 << bit)) == (data, "corrected")


def test_hsiao_flags_every_double_error():
    print("checking all 741 double errors")
    data = 0x5A3C_96E1
    word = harq.hsiao_encode(data)
    for first, second in itertools.combinations(range(39), 2):
        _, outcome = harq.hsiao_decode(word ^ (1 << first) ^ (1 << second))
        assert outcome == "uncorrectable"


# Arithmetic

def test_llr_packing_round_trip():
    llrs = [-32, -31, -1, 0, 1, 30, 31, 5, -5, 17, -17, 2, -2, 9, -9, 0]
    assert harq.unpack_llrs(harq.pack_llrs(llrs)) == llrs
    assert harq.pack_llrs([1] + [0] * 15) == 1
    assert harq.pack_llrs([0] * 15 + [-1]) == 0x3F << 90


def test_compression_takes_least_distance_and_lower_index_on_ties():
    codebook = grid_codebook()
    assert harq.compress_pair(-8, -8, codebook) == 0
    assert harq.compress_pair(8, 8, codebook) == 15
    assert harq.compress_pair(0, 0, codebook) == 5
    assert harq.compress_pair(0, 8, codebook) == 13
    assert harq.compress_pair(31, -31, codebook) == 3

    same = [harq.make_point(2, 2)] * 16
    assert harq.compress_pair(-20, 20, same) == 0


def test_codebook_point_lane_order():
    point = harq.make_point(-3, 5)
    assert point == (5 << 6) | 0x3D
    assert harq.decompress_word(0x1, [0, point] + [0] * 14)[:2] == [-3, 5]


def test_codebook_select_rounds_half_up_and_saturates():
    print("checking magnitude rounding and threshold select")
    assert harq.select_codebook(2, 11, 0, THRESHOLDS) == (5, 2)
    assert harq.select_codebook(0, 6, 0, THRESHOLDS) == (2, 0)
    assert harq.select_codebook(0, 5, 0, THRESHOLDS) == (1, 0)
    assert harq.select_codebook(0, 10, 0, THRESHOLDS) == (3, 1)
    assert harq.select_codebook(50, 255, 0, THRESHOLDS) == (63, 7)
    assert harq.select_codebook(50, 8, 1, THRESHOLDS) == (2, 0)
    assert harq.select_codebook(0, 255, 1, THRESHOLDS) == (63, 7)


def test_codebook_select_takes_largest_passing_threshold():
    thresholds = [0, 10, 4, 60, 60, 60, 60, 60]
    assert harq.select_codebook(0, 40, 1, thresholds) == (10, 2)
    assert harq.select_codebook(0, 0, 1, [0] + [1] * 7) == (0, 0)


# Header checks and framing

@pytest.mark.parametrize("header, error_bit", [
    (dict(codeblock_id=1, length=0, reserved=1), harq.ERR_LENGTH_ZERO),
    (dict(codeblock_id=1, length=16, reserved=4), harq.ERR_RESERVED),
    (dict(codeblock_id=9, length=16), harq.ERR_UNALLOCATED),
    (dict(codeblock_id=9, length=16, reserved=1), harq.ERR_RESERVED),
    (dict(codeblock_id=1, length=257), harq.ERR_OVER_ALLOCATION),
    (dict(codeblock_id=2, length=16, new_data=0), harq.ERR_NO_STORED_DATA),
    (dict(codeblock_id=1, length=17, new_data=0), harq.ERR_LENGTH_MISMATCH),
])
def test_header_checks_in_order(header, error_bit):
    model = loaded_model()
    allocate(model, 1, 0, 1)
    allocate(model, 2, 1, 1)
    send(model, 1, 32, 1)
    model.ring_write(harq.ADDR_ERROR, 0x3FF)
    stored = model.stored_word(0, 0)

    fields = dict(new_data=1, magnitude=8)
    fields.update(header)
    value = harq.make_header(**fields)
    words = max(1, (fields["length"] + 15) // 16)
    egress = []
    for word in range(words):
        egress += model.beat(int(word == 0), value if word == 0 else 0, [7] * 16)

    assert egress == []
    assert model.error == 1 << error_bit
    assert model.stored_word(0, 0) == stored
    assert model.ring_read(harq.ADDR_LENGTH + 1) == 32


def test_early_sop_pads_with_zero_words():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    allocate(model, 2, 1, 1)
    egress = send(model, 1, 100, 1, llrs=lambda word: [3] * 16, beats=2)
    assert len(egress) == 2

    egress = send(model, 2, 16, 1, llrs=lambda word: [1] * 16)
    assert [(word.codeblock_id, word.sop, word.eop) for word in egress] == [
        (1, 0, 0), (1, 0, 0), (1, 0, 0), (1, 0, 0), (1, 0, 1), (2, 1, 1)]
    assert egress[-2].llrs == [0] * 4 + [0] * 12
    assert model.stored_word(6, 0) is not None


def test_orphan_beats_are_dropped():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    assert model.beat(0, 0, [5] * 16) == []
    send(model, 1, 16, 1)
    assert model.beat(0, harq.make_header(1, new_data=1, length=16), [5] * 16) == []
    assert model.error == 0


def test_refused_header_is_consumed_with_its_beats():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    assert send(model, 1, 48, 1, llrs=lambda word: [1] * 16) != []
    value = harq.make_header(1, new_data=1, length=40, reserved=1)
    assert model.beat(1, value, [2] * 16) == []
    assert model.beat(0, 0, [2] * 16) == []
    assert model.beat(0, 0, [2] * 16) == []
    assert model.beat(0, 0, [2] * 16) == []
    assert model.error == 1 << harq.ERR_RESERVED


def test_lanes_past_length_are_zero():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    egress = send(model, 1, 19, 1, llrs=lambda word: [9] * 16)
    assert egress[0].llrs == [9] * 16
    assert egress[1].llrs == [9] * 3 + [0] * 13

    egress = send(model, 1, 19, 0, llrs=lambda word: [9] * 16)
    assert egress[1].llrs[3:] == [0] * 13


def test_combining_saturates_and_uses_old_codebook():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    first = send(model, 1, 16, 1, magnitude=4, llrs=lambda word: [31] * 16)
    assert first[0].llrs == [31] * 16
    assert model.table[1].codebook == 0

    second = send(model, 1, 16, 0, magnitude=40, llrs=lambda word: [-32] * 16)
    assert model.table[1].codebook != 0
    assert second[0].llrs == [8 - 32] * 16

    third = send(model, 1, 16, 0, magnitude=0)
    new_codebook = model.codebooks[model.table[1].codebook]
    expected = harq.decompress_word(harq.compress_word([-24] * 16, new_codebook), new_codebook)
    assert third[0].llrs == [harq.saturate(value) for value in expected]


def test_bank_addressing():
    model = loaded_model()
    allocate(model, 4, 100, 2)
    send(model, 4, 17 * 16 + 3, 1, llrs=lambda word: [1] * 16)
    for word in range(18):
        assert model.stored_word(word % 16, 100 + word // 16) is not None
    assert model.stored_word(2, 101) is None


def test_stored_word_is_encoded_compressed_sum():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    llrs = [-8, -8, 3, 8, 0, 0, 8, -3, 1, 1, -2, 2, 30, -30, 5, 5]
    send(model, 1, 16, 1, magnitude=0, llrs=lambda word: llrs)
    data = harq.compress_word(llrs, model.codebooks[0])
    assert model.stored_word(0, 0) == harq.hsiao_encode(data)


def test_ecc_errors_on_read():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    send(model, 1, 32, 1, llrs=lambda word: [3] * 16)
    model.flip_bits(0, 0, 1 << 5)
    model.flip_bits(1, 0, (1 << 36) | (1 << 2))
    egress = send(model, 1, 32, 0)
    assert model.error == (1 << harq.ERR_ECC_CORRECTED) | (1 << harq.ERR_ECC_UNCORRECTABLE)
    assert egress[0].llrs == [3] * 16


# Table and codebooks

def test_allocation_refused_past_last_row():
    model = loaded_model()
    allocate(model, 3, 2040, 8)
    assert model.error == 0
    allocate(model, 3, 2041, 8)
    assert model.error == 1 << harq.ERR_ALLOC_REFUSED
    word = model.ring_read(harq.ADDR_TABLE + 3)
    assert word & 0x7FF == 2040
    assert (word >> 11) & 0xFF == 7
    assert (word >> 28) & 1 == 1


def test_table_read_layout_and_stored_flag():
    model = loaded_model()
    allocate(model, 6, 33, 3)
    assert model.ring_read(harq.ADDR_TABLE + 6) == (1 << 28) | (2 << 11) | 33
    send(model, 6, 50, 1, magnitude=40)
    rounded, codebook = harq.select_codebook(0, 40, 1, THRESHOLDS)
    assert model.ring_read(harq.ADDR_TABLE + 6) == (
        (3 << 28) | (rounded << 22) | (codebook << 19) | (2 << 11) | 33)
    assert model.ring_read(harq.ADDR_LENGTH + 6) == 50


def test_reference_counts_move_at_select():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    allocate(model, 2, 1, 1)
    send(model, 1, 16, 1, magnitude=0)
    send(model, 2, 16, 1, magnitude=0)
    assert model.ring_read(harq.ADDR_REFCOUNT + 0) == 2

    send(model, 1, 16, 0, magnitude=100)
    codebook = model.table[1].codebook
    assert codebook != 0
    assert model.ring_read(harq.ADDR_REFCOUNT + 0) == 1
    assert model.ring_read(harq.ADDR_REFCOUNT + codebook) == 1

    model.ring_write(harq.ADDR_TABLE + 1, 0)
    assert model.ring_read(harq.ADDR_REFCOUNT + codebook) == 0
    allocate(model, 2, 1, 1)
    assert model.ring_read(harq.ADDR_REFCOUNT + 0) == 0


def test_commit_refused_while_referenced():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    send(model, 1, 16, 1, magnitude=0)
    before = list(model.codebooks[0])
    for entry in range(16):
        model.ring_write(harq.ADDR_STAGE + entry, 0x041)
    model.ring_write(harq.ADDR_COMMIT, 0)
    assert model.error == 1 << harq.ERR_CB_REFUSED
    assert model.codebooks[0] == before

    model.ring_write(harq.ADDR_COMMIT, 5)
    assert model.codebooks[5] == [0x041] * 16


def test_core_reset_clears_table_flags_and_counts():
    model = loaded_model()
    allocate(model, 1, 0, 1)
    send(model, 1, 16, 1)
    model.reset_core()
    assert model.ring_read(harq.ADDR_REFCOUNT + 0) == 0
    assert model.ring_read(harq.ADDR_TABLE + 1) >> 28 == 0
    assert model.codebooks[7] == grid_codebook(1 + 7 % 3)
    assert send(model, 1, 16, 1) == []
    assert model.error == 1 << harq.ERR_UNALLOCATED


def test_unmapped_access_sets_frame_error():
    model = loaded_model()
    model.ring_write(0x0140, 1)
    assert model.status >> harq.STATUS_FRAME_ERROR & 1
    model.ring_write(harq.ADDR_STATUS, 1 << harq.STATUS_FRAME_ERROR)
    assert model.status == 0
    assert model.ring_read(harq.ADDR_STATUS) is None
    assert model.ring_read(harq.ADDR_THRESHOLD) is None
    assert model.status >> harq.STATUS_FRAME_ERROR & 1


# Generated cases

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by tests/cases/make_cases.py"
    return lines[1:]


def test_generator_reproduces_committed_cases(tmp_path):
    print("running the case generator into", tmp_path)
    result = subprocess.run([sys.executable, str(CASES_DIR / "make_cases.py"), str(tmp_path)],
                            capture_output=True, text=True, check=True)
    print(result.stdout)
    assert "gaps and gaps_idle expect the same egress" in result.stdout
    for path in sorted(tmp_path.glob("*.hex")):
        assert path.read_text() == (CASES_DIR / path.name).read_text(), path.name
    assert len(list(tmp_path.glob("*.hex"))) == 12


@pytest.mark.parametrize("name", ["mixed", "gaps", "gaps_idle", "errors"])
def test_case_file_formats(name):
    setup = read_hex(CASES_DIR / f"{name}.setup.hex")
    assert all(len(line) == 10 for line in setup)
    assert setup[-1] == "ffffffffff"

    beats = read_hex(CASES_DIR / f"{name}.in.hex")
    assert all(len(line) == 43 for line in beats)
    assert int(beats[-1], 16) >> 169 == 1
    assert all(int(line, 16) >> 169 == 0 for line in beats[:-1])

    egress = read_hex(CASES_DIR / f"{name}.out.hex")
    assert all(len(line) == 27 for line in egress)
    assert int(egress[-1], 16) >> 104 == 1
    assert 0 < len(egress) - 1 <= 400


def replay(name):
    model = harq.GalaxHarqModel()
    for line in read_hex(CASES_DIR / f"{name}.setup.hex")[:-1]:
        value = int(line, 16)
        model.ring_write(value >> 24, value & 0xFFFFFF)

    egress = []
    for line in read_hex(CASES_DIR / f"{name}.in.hex")[:-1]:
        value = int(line, 16)
        sop = (value >> 160) & 1
        header = (value >> 96) & ((1 << 64) - 1)
        llrs = harq.unpack_llrs(value & ((1 << 96) - 1))
        for word in model.beat(sop, header, llrs):
            egress.append(f"{(word.sop << 103) | (word.eop << 102) | (word.codeblock_id << 96) | harq.pack_llrs(word.llrs):027x}")
    return egress


@pytest.mark.parametrize("name", ["mixed", "gaps", "gaps_idle", "errors"])
def test_case_replays_to_expected_egress(name):
    expected = read_hex(CASES_DIR / f"{name}.out.hex")[:-1]
    assert replay(name) == expected


def test_gap_cases_differ_only_in_idle():
    plain = read_hex(CASES_DIR / "gaps.in.hex")
    idle = read_hex(CASES_DIR / "gaps_idle.in.hex")
    mask = (1 << 161) - 1
    assert [int(line, 16) & mask for line in plain] == [int(line, 16) & mask for line in idle]
    assert all((int(line, 16) >> 161) & 0xFF == 0 for line in plain)
    assert all((int(line, 16) >> 161) & 0xFF == 40 for line in idle[:-1])
