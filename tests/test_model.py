"""Checks of the reference model against hand-computed values from the specification."""

import filecmp
import os
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

import gen_cases  # noqa: E402
from pec_model import (Config, Shot, build_schedule, column_filter_cycles,  # noqa: E402
                       correct_tile, deposit, estimate_cycles, filter_columns, filter_rows,
                       fine_location, interpolate, interpolation_stalls, read_case, reciprocal,
                       reduce_level)

DEFAULT_TAPS = (0x6000, 0x4000, 0x1000)


def empty(size):
    return [[0] * size for _ in range(size)]


def centre(row, col, size=64, dose=0x4000):
    return Shot(x=col * 64 + 32, y=row * 64 + 32, w=size, h=size, dose=dose)


# Shot word

def test_shot_word_fields():
    word = Shot(x=0xABC, y=0x123, w=0x3FF, h=0x155, dose=0xBEEF, flags=0xA).word()
    assert word == 0xABC123FFD55BEEFA
    assert Shot.from_word(word).word() == word


# Deposit

def test_deposit_of_one_shot():
    grid, amounts = deposit([Shot(x=0x2A0, y=0x1E0, w=64, h=64, dose=0x4000)], [0x4000])
    assert amounts == [0x1000]
    assert grid[7][10] == 0x1000
    assert sum(map(sum, grid)) == 0x1000


def test_deposit_truncates_and_saturates():
    _, amounts = deposit([Shot(0, 0, 100, 50, 0x3000)], [0x3000])
    assert amounts == [3750]
    shots = [Shot(0x100, 0x100, 1023, 1023, 0xFFFF), Shot(0x13F, 0x13F, 1, 1, 0x3FFF)]
    grid, amounts = deposit(shots, [s.dose for s in shots])
    assert amounts == [0xFFFF, 0]
    grid, _ = deposit([Shot(0x100, 0x100, 255, 255, 0x4000)] * 5, [0x4000] * 5)
    assert grid[4][4] == 0xFFFF


# Word layout

def test_fine_word_layout():
    assert fine_location(5, 6) == (2, 17, 1)
    assert fine_location(0, 0) == (0, 0, 0)
    assert fine_location(63, 63) == (3, 255, 3)
    for row in range(64):
        for col in range(64):
            bank, address, _ = fine_location(row, col)
            assert bank == (row & 1) * 2 + (col & 1)
            assert address == (row >> 2) * 16 + (col >> 2)


# Reduction

def test_reduction_of_a_known_grid():
    fine = empty(64)
    fine[0][0], fine[0][1], fine[1][0], fine[1][1] = 1, 2, 3, 4
    fine[2][2] = 7
    for row in range(8, 12):
        for col in range(20, 24):
            fine[row][col] = 0x100
    l32 = reduce_level(fine)
    l16 = reduce_level(l32)
    assert len(l32) == 32 and len(l16) == 16
    assert l32[0][0] == 2
    assert l32[1][1] == 1
    assert l32[4][10] == l32[5][11] == 0x100
    assert l16[2][5] == 0x100
    assert l16[0][0] == (2 + 0 + 0 + 1) >> 2


# Filter

def test_filter_of_a_single_cell():
    level = empty(32)
    level[10][10] = 0x1000
    rows = filter_rows(level, DEFAULT_TAPS)
    assert rows[10][8:13] == [0x100, 0x400, 0x600, 0x400, 0x100]
    assert sum(map(sum, rows)) == 0x1000
    columns = filter_columns(rows, DEFAULT_TAPS)
    assert columns[10][10] == 0x240
    assert columns[9][10] == columns[11][10] == 0x180
    assert columns[8][10] == 0x60
    assert columns[8][8] == 0x10
    assert columns[7][10] == 0


def test_filter_taps_and_edges():
    level = empty(16)
    level[0][0] = 0x1234
    rows = filter_rows(level, (0x8000, 0x2000, 0x0800))
    assert rows[0][:4] == [0x91A, 0x246, 0x91, 0]
    full = [[0xFFFF] * 16 for _ in range(16)]
    assert filter_rows(full, (0xFFFF, 0xFFFF, 0xFFFF))[5][5] == 0xFFFF
    assert filter_rows(full, (0, 0, 0))[5][5] == 0


# Interpolation

def test_interpolation_weights_in_x():
    fine = empty(64)
    fine[7][10] = 0x1000
    row_centre = 7 * 64 + 32
    assert interpolate(fine, 0, 10 * 64 + 32, row_centre) == 0x1000
    assert interpolate(fine, 0, 10 * 64, row_centre) == 0x800
    assert interpolate(fine, 0, 10 * 64 + 63, row_centre) == 33 * 64
    assert interpolate(fine, 0, 11 * 64 + 32, row_centre) == 0


def test_interpolation_weights_in_y_and_truncation():
    fine = empty(64)
    fine[7][10] = 3
    fine[8][10] = 2
    assert interpolate(fine, 0, 10 * 64 + 32, 8 * 64) == (3 * 32 * 64 + 2 * 32 * 64) >> 12
    fine[7][9] = 1
    assert interpolate(fine, 0, 10 * 64, 7 * 64 + 32) == 2


def test_interpolation_at_grid_edges_reads_zero_outside():
    fine = empty(64)
    fine[0][0] = 0x1000
    fine[63][63] = 0x1000
    assert interpolate(fine, 0, 0, 32) == 0x800
    assert interpolate(fine, 0, 0, 0) == 0x400
    assert interpolate(fine, 0, 0xFFF, 0xFFF) == (0x1000 * 33 * 33) >> 12


def test_interpolation_at_coarse_centres():
    level32 = empty(32)
    level32[3][5] = 0x800
    assert interpolate(level32, 1, 128 * 5 + 64, 128 * 3 + 64) == 0x800
    assert interpolate(level32, 1, 128 * 5, 128 * 3 + 64) == 0x400
    level16 = empty(16)
    level16[2][6] = 0x800
    assert interpolate(level16, 2, 256 * 6 + 128, 256 * 2 + 128) == 0x800
    assert interpolate(level16, 2, 256 * 6 + 256, 256 * 2 + 128) == 0x400


# Reciprocal and new dose

def test_reciprocal_against_division():
    sweep = list(range(1, 1 << 12)) + list(range(1 << 20, 1 << 21, 7)) + [(1 << 22) - 1]
    for exposure in sweep:
        s1, n = reciprocal(exposure)
        assert s1 < 1 << 16
        assert abs(s1 * exposure - (1 << (16 + n))) < (1 << (16 + n)) >> 12, exposure


def test_reciprocal_of_one_and_powers_of_two():
    assert reciprocal(0) == reciprocal(1) == (65532, 0)
    for n in range(22):
        assert reciprocal(1 << n) == (65532, n)


def test_exposure_zero_saturates_the_dose():
    outputs, info = correct_tile([Shot(0x820, 0x820, 0, 100, 0x4000)], Config())
    assert info["passes"][0]["E"] == [0]
    assert (outputs[0] >> 4) & 0xFFFF == 0xFFFF
    assert info["sat"]


def test_zero_dose_and_zero_target_do_not_saturate():
    outputs, info = correct_tile([Shot(0x820, 0x820, 0, 100, 0)], Config())
    assert (outputs[0] >> 4) & 0xFFFF == 0 and not info["sat"]
    outputs, info = correct_tile([centre(10, 10), Shot(0x820, 0x820, 0, 100, 0x4000)], Config(target=0))
    assert [(word >> 4) & 0xFFFF for word in outputs] == [0, 0] and not info["sat"]


def test_single_shot_hand_computed():
    # A lone one-cell shot of dose 1.0 at the centre of fine cell (30, 30), pass 1.
    # L32 cell (15, 15) holds 0x400 and L16 cell (7, 7) 0x100. The shot lies a quarter
    # of an L32 cell and an eighth of an L16 cell off their centres.
    outputs, info = correct_tile([centre(30, 30)], Config(passes=1))
    record = info["passes"][0]
    assert record["I_f"] == [0x1000]

    v32 = {(14, 14): 0x40, (14, 15): 0x60, (15, 14): 0x60, (15, 15): 0x90}
    assert all(record["V32"][r][c] == value for (r, c), value in v32.items())
    top = v32[14, 14] * 16 + v32[14, 15] * 48
    bottom = v32[15, 14] * 16 + v32[15, 15] * 48
    assert record["I_32"] == [(top * 16 + bottom * 48) >> 12] == [121]

    v16 = {(7, 7): 0x24, (7, 8): 0x18, (8, 7): 0x18, (8, 8): 0x10}
    assert all(record["V16"][r][c] == value for (r, c), value in v16.items())
    top = v16[7, 7] * 56 + v16[7, 8] * 8
    bottom = v16[8, 7] * 56 + v16[8, 8] * 8
    assert record["I_16"] == [(top * 56 + bottom * 8) >> 12] == [33]

    assert record["B"] == [121 + 16]
    assert record["E"] == [0x1000 + 68]
    s1, n = reciprocal(0x1000 + 68)
    assert n == 12
    assert record["new_dose"] == [(0x4000 * 0x800 * s1) >> 28]
    assert abs(record["new_dose"][0] - 0x4000 * 0x800 / (0x1000 + 68)) < 2
    assert outputs[0] == centre(30, 30).word(record["new_dose"][0])


# Passes

def test_pass_count_and_dose_chain():
    shots = [centre(10, 10 + k, size=48, dose=0x3000 + 0x400 * k) for k in range(6)]
    runs = {passes: correct_tile(shots, Config(passes=passes)) for passes in (1, 2, 3)}
    records = runs[3][1]["passes"]
    assert len(records) == 3
    assert records[0]["dose"] == [shot.dose for shot in shots]
    assert records[1]["dose"] == records[0]["new_dose"]
    assert records[2]["dose"] == records[1]["new_dose"]
    for passes in (1, 2, 3):
        outputs, info = runs[passes]
        assert len(info["passes"]) == passes
        assert [(word >> 4) & 0xFFFF for word in outputs] == records[passes - 1]["new_dose"]
    with pytest.raises(ValueError):
        correct_tile(shots, Config(passes=0))


def test_output_word_keeps_other_fields():
    shot = Shot(0x5A5, 0x3C3, 77, 99, 0x4321, 0xF)
    outputs, _ = correct_tile([shot])
    assert outputs[0] & ~(0xFFFF << 4) == shot.word() & ~(0xFFFF << 4)


# Cycle estimate

def test_build_schedule_cases():
    # One dirty entry is left after the last deposit, and build_done follows its write-back.
    assert build_schedule([centre(20, 20)] * 512) == (512 + 9, 0)
    row_scan = [centre(row, col) for row in range(28, 36) for col in range(64)]
    assert build_schedule(row_scan) == (512 + 9, 0)
    contacts = [centre(row, col) for col in range(0, 32, 2) for row in range(0, 64, 2)]
    assert build_schedule(contacts) == (512 + 9, 0)
    one_bank = [centre(0, 4 * word) for _ in range(64) for word in range(8)]
    assert build_schedule(one_bank) == (1025, 504)


def pass_cycles(cycles):
    return cycles["build"][0] + 1 + 264 + 263 + 1 + cycles["interp"][0]


def test_tile_estimate_without_stalls():
    # The first shot of a pass reads its two new words of each coarse bank while its own shot
    # buffer read is in flight.
    shots = [centre(20, 20)] * 512
    assert interpolation_stalls(shots) == 0
    cycles = estimate_cycles(shots, 3)
    assert cycles["build"] == [521] * 3
    assert cycles["interp"] == [512 + 4] * 3
    assert cycles["tile"] == 1 + 3 * (521 + 1 + 264 + 263 + 1 + 516) + 2 + 11 == 4712


def test_column_filter_with_the_last_v16_rows():
    # The column filter reads from the last cycle of the reduce, and its done pulse comes with the
    # write of the last V16 word.
    assert column_filter_cycles() == 256 + 7


def test_small_tile_drains_every_pass():
    shots = [centre(20, col) for col in range(16)]
    small = estimate_cycles(shots[:15], 3)
    full = estimate_cycles(shots, 3)
    assert small["tile"] == 1 + 3 * pass_cycles(small) + 2 * (1 + 11) + 11
    assert full["tile"] == 1 + 3 * pass_cycles(full) + 2 + 11


def test_interpolation_window():
    along_row = [centre(20, col) for col in range(64)]
    assert interpolation_stalls(along_row) == 0
    assert interpolation_stalls([centre(20, 20)] * 10) == 0
    # Four new words of one bank: ahead of the first shot, but at the head for a later one
    straddle = Shot(x=16 * 64 + 32, y=14 * 64 + 32, w=64, h=64, dose=0x4000)
    assert interpolation_stalls([straddle]) == 0
    assert interpolation_stalls([centre(40, 40), straddle]) == 3


def test_interpolation_lookahead_down_columns():
    # At a 2-cell pitch each coarse bank reads 24 words for the 32 shots of column 2, and the
    # prefetch hides every read but those of the second shot. Column 16 straddles words at both
    # levels, 48 reads a bank, so its last shot cannot be used before cycle 47.
    column = [centre(row, 2) for row in range(0, 64, 2)]
    assert interpolation_stalls(column) == 1
    column = [centre(row, 16) for row in range(0, 64, 2)]
    assert 47 - 31 <= interpolation_stalls(column) == 17


# Case files

def test_case_files_match_the_model():
    for name in gen_cases.CASES:
        for tile in read_case(os.path.join(REPO, "tests", "cases", f"{name}.hex")):
            outputs, info = correct_tile(tile["shots"], tile["config"])
            assert outputs == tile["expected"]
            assert info["sat"] == tile["sat"]
            assert tile["tile_cycles"] == info["cycles"]["tile"]
            assert tile["interp_stalls"] == sum(info["cycles"]["interp_stalls"])


def test_generator_is_reproducible(tmp_path):
    gen_cases.main(["--out", str(tmp_path), "--quiet"])
    committed = os.path.join(REPO, "tests", "cases")
    names = sorted(f"{name}.hex" for name in gen_cases.CASES)
    assert sorted(os.listdir(tmp_path)) == names
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []
    total = sum(os.path.getsize(os.path.join(committed, name)) for name in names)
    assert total < 1 << 20
