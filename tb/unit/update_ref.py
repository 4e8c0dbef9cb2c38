#!/usr/bin/env python3
"""Reference and stimulus for the update path unit testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pec_model as model  # noqa: E402

MAX16 = 0xFFFF
SEED_TABLE = [(1 << 23) // (129 + 2 * f) for f in range(64)]

# Receiver behaviour in the last pass
READY_ALWAYS = 0
READY_PACED = 1
READY_RANDOM = 2


# Memory contents seen by the update path

class Banks:
    def __init__(self):
        self.fine = [[0] * 256 for _ in range(4)]
        self.valid = [[False] * 256 for _ in range(4)]
        self.coarse = [[0] * 256 for _ in range(2)]

    def fine_cell(self, row, col):
        if not (0 <= row < 64 and 0 <= col < 64):
            return 0
        bank = (row & 1) * 2 + (col & 1)
        i, j = row >> 1, col >> 1
        address = (i >> 1) * 16 + (j >> 1)
        if not self.valid[bank][address]:
            return 0
        slot = (i & 1) * 2 + (j & 1)
        return (self.fine[bank][address] >> (16 * slot)) & MAX16

    def coarse_cell(self, size, row, col):
        if not (0 <= row < size and 0 <= col < size):
            return 0
        return (self.coarse[row & 1][coarse_address(size, row, col)] >> (16 * (col & 3))) & MAX16


def coarse_address(size, row, col):
    if size == 32:
        return (row >> 1) * 8 + (col >> 2)
    return 128 + (row >> 1) * 4 + (col >> 2)


# Function, written from the specification

def corner(k, xr, yr):
    u = xr - (32 << k)
    v = yr - (32 << k)
    return v >> (6 + k), u >> (6 + k), (v >> k) & 63, (u >> k) & 63


def interpolate(cell, k, xr, yr):
    r0, c0, fy, fx = corner(k, xr, yr)
    top = cell(r0, c0) * (64 - fx) + cell(r0, c0 + 1) * fx
    bottom = cell(r0 + 1, c0) * (64 - fx) + cell(r0 + 1, c0 + 1) * fx
    return (top * (64 - fy) + bottom * fy) >> 12


def levels(banks, xr, yr):
    i_fine = interpolate(banks.fine_cell, 0, xr, yr)
    i_32 = interpolate(lambda r, c: banks.coarse_cell(32, r, c), 1, xr, yr)
    i_16 = interpolate(lambda r, c: banks.coarse_cell(16, r, c), 2, xr, yr)
    return i_fine, i_32, i_16


def new_dose(dose, i_fine, i_32, i_16, eta, k16, target):
    """Returns the new dose before sat16."""
    backscatter = i_32 + ((k16 * i_16) >> 14)
    exposure = i_fine + ((eta * backscatter) >> 14)
    e1 = max(exposure, 1)
    n = e1.bit_length() - 1
    m = e1 << (21 - n)
    s0 = SEED_TABLE[(m >> 15) & 63]
    p = (m >> 6) * s0
    e = ((1 << 32) - p) >> 15
    s1 = (s0 * e) >> 16
    return ((dose * target) * s1) >> (16 + n)


def window_reads(shots):
    """Coarse reads of every shot per bank if nothing were prefetched.

    A word is read unless the shot before used it. A lookup finds only the words of the shot
    looked up before it and those prefetched since, so a prefetch can replace one of these reads
    but never save it, and their sum is a lower bound for any receiver.
    """
    windows = {}
    per_shot = []
    for word in shots:
        xr, yr = word >> 52 & 0xFFF, word >> 40 & 0xFFF
        needed = {}
        for size, k in ((32, 1), (16, 2)):
            r0, c0, _, _ = corner(k, xr, yr)
            for row in (r0, r0 + 1):
                for col in (c0, c0 + 1):
                    if 0 <= row < size and 0 <= col < size:
                        needed.setdefault((size, row & 1), set()).add(coarse_address(size, row, col))
        reads = [0, 0]
        for key in set(windows) | set(needed):
            used = needed.get(key, set())
            reads[key[1]] += len(used - windows.get(key, set()))
            windows[key] = used
        per_shot.append(reads)
    return per_shot


# Cross-check against the reference model

def cross_check(rng):
    banks = random_banks(rng, 0x3000, 0.9)
    fine = [[banks.fine_cell(r, c) for c in range(64)] for r in range(64)]
    v32 = [[banks.coarse_cell(32, r, c) for c in range(32)] for r in range(32)]
    v16 = [[banks.coarse_cell(16, r, c) for c in range(16)] for r in range(16)]
    for _ in range(3000):
        xr, yr = rng.randrange(4096), rng.randrange(4096)
        ours = levels(banks, xr, yr)
        theirs = (model.interpolate(fine, 0, xr, yr), model.interpolate(v32, 1, xr, yr),
                  model.interpolate(v16, 2, xr, yr))
        assert ours == theirs, (xr, yr, ours, theirs)
        config = model.Config(eta=rng.randrange(0x10000), k16=rng.randrange(0x10000),
                              target=rng.randrange(0x10000))
        dose = rng.randrange(0x10000)
        _, exposure = model.exposure(*ours, config)
        assert new_dose(dose, *ours, config.eta, config.k16, config.target) \
            == model.new_dose_raw(dose, config.target, exposure)
    for exposure in list(range(0, 70000)) + [rng.randrange(1 << 22) for _ in range(20000)]:
        assert new_dose(0xFFFF, exposure, 0, 0, 0, 0, 0xFFFF) \
            == model.new_dose_raw(0xFFFF, 0xFFFF, exposure)
    print("cross-check against the reference model: interpolation and new dose agree")


# Stimulus

def shot_word(xr, yr, dose, rng=None):
    width = rng.randrange(1024) if rng else 64
    height = rng.randrange(1024) if rng else 64
    flags = rng.randrange(16) if rng else 0
    return xr << 52 | yr << 40 | width << 30 | height << 20 | dose << 4 | flags


def random_banks(rng, scale, valid_share):
    banks = Banks()
    for bank in range(4):
        for address in range(256):
            banks.fine[bank][address] = sum(rng.randrange(scale + 1) << (16 * s) for s in range(4))
            banks.valid[bank][address] = rng.random() < valid_share
    for bank in range(2):
        for address in range(256):
            banks.coarse[bank][address] = sum(rng.randrange(scale + 1) << (16 * s) for s in range(4))
    return banks


def make_run(name, banks, shots, doses, first, last, config, ready=(READY_ALWAYS, 0)):
    eta, k16, target = config
    expected = []
    for word, dose in zip(shots, doses):
        xr, yr = word >> 52 & 0xFFF, word >> 40 & 0xFFF
        raw = new_dose(dose, *levels(banks, xr, yr), eta, k16, target)
        expected.append(min(raw, MAX16) | (raw > MAX16) << 16)
    cycles, reads = model.interpolation_schedule(model.as_shots(shots))
    demand = window_reads(shots)
    demand = [sum(r[0] for r in demand), sum(r[1] for r in demand)]
    assert all(reads[bank] >= demand[bank] for bank in range(2)), (name, reads, demand)
    return {"name": name, "banks": banks, "shots": shots, "doses": doses, "first": first,
            "last": last, "config": config, "ready": ready, "expected": expected,
            "cycles": cycles, "coarse_reads": reads, "demand_reads": demand}


def runs(rng):
    nominal = (0x2000, 0x2000, 0x0800)
    result = []

    # Grid edges and corners, first pass then last pass of three
    edge = [0x000, 0x01F, 0x020, 0x03F, 0x040, 0x07F, 0x080, 0x0FF, 0x100, 0x7E0,
            0xF80, 0xFBF, 0xFC0, 0xFDF, 0xFE0, 0xFFF]
    banks = random_banks(rng, 0x2000, 0.85)
    shots = [shot_word(x, y, rng.randrange(0x3000, 0x5000), rng) for y in edge for x in edge]
    doses = [w >> 4 & MAX16 for w in shots]
    result.append(make_run("edges_first", banks, shots, doses, 1, 0, nominal))
    wd = [rng.randrange(0x10000) for _ in shots]
    result.append(make_run("edges_last", banks, shots, wd, 0, 1, nominal))

    # Row scan at one cell pitch, single pass
    banks = random_banks(rng, 0x1800, 1.0)
    shots = [shot_word(32 + 64 * c + rng.randrange(-8, 9), 32 + 64 * r, rng.randrange(0x3000, 0x5000), rng)
             for r in range(8) for c in range(64)]
    doses = [w >> 4 & MAX16 for w in shots]
    result.append(make_run("row_scan", banks, shots, doses, 1, 1, nominal))

    # Columns at two cell pitch, as in the workload, middle pass
    shots = [shot_word(128 * c + 32, 128 * r + 32, 0x4000, rng) for c in range(16) for r in range(32)]
    wd = [rng.randrange(0x2000, 0x6000) for _ in shots]
    result.append(make_run("column_scan", banks, shots, wd, 0, 0, nominal))

    # Random scatter over the whole grid
    banks = random_banks(rng, 0x4000, 0.95)
    shots = [shot_word(rng.randrange(4096), rng.randrange(4096), rng.randrange(0x10000), rng)
             for _ in range(512)]
    wd = [rng.randrange(0x10000) for _ in shots]
    result.append(make_run("random_scatter", banks, shots, wd, 0, 0, nominal))

    # Every shot needs four new words on both coarse banks
    spots = [(1000, 1000), (3040, 3040), (1000, 3040), (3040, 1000)]
    shots = [shot_word(*spots[i % 4], 0x4000, rng) for i in range(64)]
    doses = [w >> 4 & MAX16 for w in shots]
    result.append(make_run("straddle", banks, shots, doses, 1, 0, nominal))

    # Empty grid: exposure zero, every nonzero dose saturates
    shots = [shot_word(rng.randrange(4096), rng.randrange(4096), rng.choice([0, 1, 0x4000, 0xFFFF]), rng)
             for _ in range(40)]
    doses = [w >> 4 & MAX16 for w in shots]
    result.append(make_run("zero_exposure", Banks(), shots, doses, 1, 1, nominal))
    result.append(make_run("zero_target", Banks(), shots, doses, 1, 0, (0x2000, 0x2000, 0)))

    # Low exposure and large doses: saturation, and extreme configurations
    banks = random_banks(rng, 0x0040, 0.9)
    shots = [shot_word(rng.randrange(4096), rng.randrange(4096), rng.randrange(0x8000, 0x10000), rng)
             for _ in range(100)]
    doses = [w >> 4 & MAX16 for w in shots]
    result.append(make_run("saturation", banks, shots, doses, 1, 0, (0xFFFF, 0xFFFF, 0xFFFF)))
    banks = random_banks(rng, 0xFFFF, 1.0)
    result.append(make_run("full_cells", banks, shots, doses, 0, 0, (0xFFFF, 0xFFFF, 0xFFFF)))
    result.append(make_run("eta_zero", banks, shots, doses, 0, 0, (0, 0xFFFF, 0x1234)))

    # Last pass against slow receivers
    banks = random_banks(rng, 0x2000, 0.9)
    shots = [shot_word(rng.randrange(4096), rng.randrange(4096), rng.randrange(0x10000), rng)
             for _ in range(512)]
    wd = [rng.randrange(0x10000) for _ in shots]
    result.append(make_run("paced_receiver", banks, shots, wd, 0, 1, nominal, (READY_PACED, 3)))
    result.append(make_run("random_receiver", banks, shots, wd, 0, 1, nominal, (READY_RANDOM, 40)))
    shots = [shot_word(32 + 64 * (i % 64), 32 + 64 * (i // 64), 0x4000, rng) for i in range(300)]
    doses = [w >> 4 & MAX16 for w in shots]
    result.append(make_run("stalling_row_scan", banks, shots, doses, 1, 1, nominal, (READY_RANDOM, 70)))

    # Short tiles
    result.append(make_run("one_shot", banks, shots[:1], doses[:1], 1, 1, nominal))
    result.append(make_run("two_shots", banks, shots[5:7], doses[5:7], 1, 0, nominal))
    config = (rng.randrange(0x10000), rng.randrange(0x10000), rng.randrange(0x10000))
    result.append(make_run("random_config", banks, shots[:150], wd[:150], 0, 0, config))
    return result


def write_runs(path, all_runs):
    words = [len(all_runs)]
    for run in all_runs:
        eta, k16, target = run["config"]
        mode, parameter = run["ready"]
        sat_count = sum(e >> 16 for e in run["expected"])
        words.append(len(run["shots"]) | run["first"] << 16 | run["last"] << 17 | mode << 20
                     | parameter << 24 | run["cycles"] << 32 | sat_count << 48)
        words.append(eta << 48 | k16 << 32 | target << 16)
        words.append(run["coarse_reads"][0] | run["coarse_reads"][1] << 16
                     | run["demand_reads"][0] << 32 | run["demand_reads"][1] << 48)
        banks = run["banks"]
        for bank in range(4):
            words.extend(banks.fine[bank])
        for bank in range(4):
            for part in range(4):
                words.append(sum(int(banks.valid[bank][64 * part + a]) << a for a in range(64)))
        for bank in range(2):
            words.extend(banks.coarse[bank])
        words.extend(run["shots"])
        words.extend(run["doses"])
        words.extend(run["expected"])
    with open(path, "w") as handle:
        handle.write("// generated by tb/unit/update_ref.py\n")
        for word in words:
            handle.write(f"{word:016x}\n")
    return len(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="stimulus file for update_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skew", type=int, default=0,
                        help="move every expected cycle and coarse read count by this much (bad input)")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    cross_check(random.Random(args.seed + 1000))
    all_runs = runs(rng)
    for run in all_runs:
        run["cycles"] += args.skew
        run["coarse_reads"] = [reads + args.skew for reads in run["coarse_reads"]]
        run["demand_reads"] = [reads + args.skew for reads in run["demand_reads"]]
    count = write_runs(args.output, all_runs)
    for index, run in enumerate(all_runs):
        print(f"run {index:2d} {run['name']:18s} shots {len(run['shots']):3d} cycles {run['cycles']:4d} "
              f"coarse reads {run['coarse_reads'][0]:4d} {run['coarse_reads'][1]:4d} "
              f"at least {run['demand_reads'][0]:4d} {run['demand_reads'][1]:4d}")
    print(f"{count} words written to {args.output}")


if __name__ == "__main__":
    main()
