#!/usr/bin/env python3
"""Bit-exact reference model of the PEC engine, with a cycle estimate per tile."""

import sys
from collections import deque
from dataclasses import dataclass

GRID = 64
MAX16 = 0xFFFF
TILE_SHOTS = 512

BUFFER_WORDS = 4
BUILD_LATENCY = 6
REDUCE_CYCLES = 256 + 8
INTERP_LATENCY = 4
AHEAD = 2
READ_LATENCY = 3  # cycles from the decision to read a shot to its landing
WINDOW_WORDS = 4
PATH_DRAIN = 14
SMALL_TILE = 16

SEED_TABLE = [(1 << 23) // (129 + 2 * f) for f in range(64)]


def sat16(value):
    return min(value, MAX16)


@dataclass
class Config:
    passes: int = 3
    eta: int = 0x2000
    k16: int = 0x2000
    target: int = 0x0800
    tap32: tuple = (0x6000, 0x4000, 0x1000)
    tap16: tuple = (0x6000, 0x4000, 0x1000)


@dataclass
class Shot:
    x: int
    y: int
    w: int
    h: int
    dose: int
    flags: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(x=(word >> 52) & 0xFFF,
                   y=(word >> 40) & 0xFFF,
                   w=(word >> 30) & 0x3FF,
                   h=(word >> 20) & 0x3FF,
                   dose=(word >> 4) & 0xFFFF,
                   flags=word & 0xF)

    def word(self, dose=None):
        if dose is None:
            dose = self.dose
        return ((self.x << 52) | (self.y << 40) | (self.w << 30) | (self.h << 20)
                | (dose << 4) | self.flags)

    @property
    def cell(self):
        return self.y >> 6, self.x >> 6


# Function

def deposit_amount(dose, w, h):
    return sat16((dose * w * h) >> 14)


def deposit(shots, doses):
    grid = [[0] * GRID for _ in range(GRID)]
    amounts = []
    for shot, dose in zip(shots, doses):
        row, col = shot.cell
        amount = deposit_amount(dose, shot.w, shot.h)
        grid[row][col] = sat16(grid[row][col] + amount)
        amounts.append(amount)
    return grid, amounts


def reduce_level(grid):
    size = len(grid) // 2
    return [[(grid[2 * r][2 * c] + grid[2 * r][2 * c + 1]
              + grid[2 * r + 1][2 * c] + grid[2 * r + 1][2 * c + 1]) >> 2
             for c in range(size)]
            for r in range(size)]


def cell_value(grid, row, col):
    size = len(grid)
    if 0 <= row < size and 0 <= col < size:
        return grid[row][col]
    return 0


def filter_rows(level, taps):
    t0, t1, t2 = taps
    size = len(level)
    return [[sat16((t0 * cell_value(level, r, c)
                    + t1 * (cell_value(level, r, c - 1) + cell_value(level, r, c + 1))
                    + t2 * (cell_value(level, r, c - 2) + cell_value(level, r, c + 2))) >> 16)
             for c in range(size)]
            for r in range(size)]


def filter_columns(level, taps):
    t0, t1, t2 = taps
    size = len(level)
    return [[sat16((t0 * cell_value(level, r, c)
                    + t1 * (cell_value(level, r - 1, c) + cell_value(level, r + 1, c))
                    + t2 * (cell_value(level, r - 2, c) + cell_value(level, r + 2, c))) >> 16)
             for c in range(size)]
            for r in range(size)]


def neighbourhood(k, xr, yr):
    """Top-left cell and 6-bit weights of a level with cells 2**k fine cells wide."""
    half = 32 << k
    u = xr - half
    v = yr - half
    return v >> (6 + k), u >> (6 + k), (v >> k) & 63, (u >> k) & 63


def interpolate(grid, k, xr, yr):
    r0, c0, fy, fx = neighbourhood(k, xr, yr)
    top = cell_value(grid, r0, c0) * (64 - fx) + cell_value(grid, r0, c0 + 1) * fx
    bottom = cell_value(grid, r0 + 1, c0) * (64 - fx) + cell_value(grid, r0 + 1, c0 + 1) * fx
    return (top * (64 - fy) + bottom * fy) >> 12


def reciprocal(exposure):
    """Return (s1, n) with s1 / 2**(16 + n) close to 1 / max(exposure, 1)."""
    e1 = max(exposure, 1)
    n = e1.bit_length() - 1
    m = e1 << (21 - n)
    s0 = SEED_TABLE[(m >> 15) & 63]
    p = (m >> 6) * s0
    e = ((1 << 32) - p) >> 15
    s1 = (s0 * e) >> 16
    return s1, n


def exposure(i_fine, i_32, i_16, config):
    backscatter = i_32 + ((config.k16 * i_16) >> 14)
    return backscatter, i_fine + ((config.eta * backscatter) >> 14)


def new_dose_raw(dose, target, total_exposure):
    s1, n = reciprocal(total_exposure)
    return ((dose * target) * s1) >> (16 + n)


def run_pass(shots, doses, config):
    fine, amounts = deposit(shots, doses)
    l32 = reduce_level(fine)
    l16 = reduce_level(l32)
    h32 = filter_rows(l32, config.tap32)
    v32 = filter_columns(h32, config.tap32)
    h16 = filter_rows(l16, config.tap16)
    v16 = filter_columns(h16, config.tap16)

    record = {"dose": list(doses), "q": amounts, "F": fine, "L32": l32, "L16": l16,
              "H32": h32, "V32": v32, "H16": h16, "V16": v16,
              "I_f": [], "I_32": [], "I_16": [], "B": [], "E": [], "raw": [], "new_dose": []}
    for shot, dose in zip(shots, doses):
        i_fine = interpolate(fine, 0, shot.x, shot.y)
        i_32 = interpolate(v32, 1, shot.x, shot.y)
        i_16 = interpolate(v16, 2, shot.x, shot.y)
        backscatter, total = exposure(i_fine, i_32, i_16, config)
        raw = new_dose_raw(dose, config.target, total)
        record["I_f"].append(i_fine)
        record["I_32"].append(i_32)
        record["I_16"].append(i_16)
        record["B"].append(backscatter)
        record["E"].append(total)
        record["raw"].append(raw)
        record["new_dose"].append(sat16(raw))
    return record


def as_shots(shots):
    return [s if isinstance(s, Shot) else Shot.from_word(s) for s in shots]


def correct_tile(shots, config=None):
    """Correct one tile. Returns the output shot words and a dict of intermediate values."""
    config = config or Config()
    shots = as_shots(shots)
    if not 1 <= len(shots) <= TILE_SHOTS:
        raise ValueError("a tile holds 1 to 512 shots")
    if config.passes not in (1, 2, 3):
        raise ValueError("passes must be 1 to 3")

    doses = [shot.dose for shot in shots]
    records = []
    for _ in range(config.passes):
        record = run_pass(shots, doses, config)
        records.append(record)
        doses = record["new_dose"]

    saturated = any(raw > MAX16 for record in records for raw in record["raw"])
    outputs = [shot.word(dose) for shot, dose in zip(shots, doses)]
    info = {"sat": saturated, "passes": records, "cycles": estimate_cycles(shots, config.passes)}
    return outputs, info


# Memory word layouts

def fine_location(row, col):
    """Bank (0 to 3 for FB00, FB01, FB10, FB11), word address and slot of a fine cell."""
    i = row >> 1
    j = col >> 1
    return (row & 1) * 2 + (col & 1), (i >> 1) * 16 + (j >> 1), (i & 1) * 2 + (j & 1)


def coarse_location(level_size, row, col):
    """Bank (CB0, CB1), word address and slot of a coarse cell."""
    if level_size == 32:
        address = (row >> 1) * 8 + (col >> 2)
    else:
        address = 128 + (row >> 1) * 4 + (col >> 2)
    return row & 1, address, col & 3


def fine_words(fine, written):
    banks = [[0] * 256 for _ in range(4)]
    valid = [[False] * 256 for _ in range(4)]
    for row in range(GRID):
        for col in range(GRID):
            bank, address, slot = fine_location(row, col)
            banks[bank][address] |= fine[row][col] << (16 * slot)
    for row, col in written:
        bank, address, _ = fine_location(row, col)
        valid[bank][address] = True
    return banks, valid


def coarse_words(level):
    size = len(level)
    words = {}
    for row in range(size):
        for col in range(size):
            bank, address, slot = coarse_location(size, row, col)
            words[(bank, address)] = words.get((bank, address), 0) | (level[row][col] << (16 * slot))
    return dict(sorted(words.items()))


# Cycle estimate

def build_schedule(shots):
    """Stalls and flush length of one build, cycle by cycle at the write buffers."""
    buffers = [deque() for _ in range(4)]
    valid = [set() for _ in range(4)]
    cycle = 0
    stalls = 0

    def write_back(bank):
        valid[bank].add(buffers[bank].popleft()[0])

    for shot in shots:
        bank, address, _ = fine_location(*shot.cell)
        while True:
            entries = buffers[bank]
            hit = any(entry[0] == address for entry in entries)
            busy = False
            done = True
            if hit:
                pass
            elif len(entries) < BUFFER_WORDS:
                busy = address in valid[bank]
                entries.append((address, cycle + 3 if busy else cycle))
            elif address not in valid[bank]:
                write_back(bank)
                entries.append((address, cycle))
                busy = True
            else:
                # The write-back and the read of the missing word need two cycles of this bank.
                write_back(bank)
                busy = True
                done = False
                stalls += 1

            # An idle bank writes back its oldest entry once one entry is left free, so that
            # a later miss that needs a read finds room. An entry whose read has not yet been
            # merged, or that this shot adds into, stays.
            for other in range(4):
                if other == bank and busy:
                    continue
                held = buffers[other]
                if len(held) < BUFFER_WORDS - 1:
                    continue
                oldest, ready = held[0]
                if ready <= cycle and not (other == bank and oldest == address):
                    write_back(other)

            cycle += 1
            if done:
                break

    flush = max(len(held) for held in buffers)
    return stalls, flush


def coarse_words_needed(shot):
    """Coarse words that the interpolator reads for a shot, by (level, bank)."""
    needed = {}
    for level_size, k in ((32, 1), (16, 2)):
        r0, c0, _, _ = neighbourhood(k, shot.x, shot.y)
        for row in (r0, r0 + 1):
            if not 0 <= row < level_size:
                continue
            for col in (c0, c0 + 1):
                if not 0 <= col < level_size:
                    continue
                bank, address, _ = coarse_location(level_size, row, col)
                needed.setdefault((level_size, bank), set()).add(address)
    return needed


def predicted_shot(shots, index):
    """Position that the prefetch reads for: the step between the two shots before it, once more."""
    if index < 2:
        return shots[0]
    (row1, col1), (row2, col2) = shots[index - 1].cell, shots[index - 2].cell
    return Shot(x=(2 * col1 - col2) % GRID * 64 + 32, y=(2 * row1 - row2) % GRID * 64 + 32,
                w=0, h=0, dose=0)


def interpolation_stalls(shots):
    """Stall cycles of one interpolation phase, with no shot waiting behind a moving head."""
    needed = [coarse_words_needed(shot) for shot in shots]
    # Cycle 0 is the cycle in which the word of shot 0 lands. The phase, and with it the reads of
    # shot 0, starts three cycles earlier.
    start = -READ_LATENCY
    next_slot = [start, start]
    admit, lookup, use = [], [], []
    for index, words in enumerate(needed):
        # A shot buffer read is made once at most AHEAD shots are left ahead of it, and a shot is
        # looked up when it lands and the shot two places before it has been used.
        if index == 0:
            admit.append(start)
            lookup.append(start)
        else:
            admit.append(max(admit[-1] + 1, use[index - AHEAD - 1] if index > AHEAD else start))
            landed = admit[index] + READ_LATENCY
            lookup.append(max(landed, use[index - 2] + 1 if index >= 2 else start))
        held = needed[index - 1] if index > 0 else {}

        # Prefetch for this shot in free slots while the shot before it heads the path
        fetched = {}
        if index > 0:
            opens = max(lookup[index - 1], use[index - 2] if index >= 2 else start)
            guess = coarse_words_needed(predicted_shot(shots, index))
            for key, addresses in guess.items():
                level_size, bank = key
                for address in sorted(addresses - held.get(key, set())):
                    slot = max(next_slot[bank], opens)
                    if slot >= lookup[index]:
                        break

                    # The entries of the head and of the last shot looked up stay, and one is
                    # kept free for the next lookup.
                    kept = set(held.get(key, set()))
                    if index >= 2 and slot == use[index - 2]:
                        kept |= needed[index - 2].get(key, set())
                    if len(kept) + len(fetched.get(key, ())) + 1 >= WINDOW_WORDS:
                        break

                    next_slot[bank] = slot + 1
                    fetched.setdefault(key, set()).add(address)

        # Reads still missing, from the lookup on. A read in the use cycle is in time.
        ready = admit[index] + READ_LATENCY
        for (level_size, bank), addresses in words.items():
            key = (level_size, bank)
            for _ in addresses - held.get(key, set()) - fetched.get(key, set()):
                slot = max(next_slot[bank], lookup[index])
                next_slot[bank] = slot + 1
                ready = max(ready, slot)
        use.append(max(use[-1] + 1 if use else 0, ready))
    return use[-1] - (len(shots) - 1)


def column_filter_cycles():
    """Column filter length, with the last two V16 rows written in the cycles it leaves free."""
    busy = [set(), set()]
    for cycle in range(256):
        # Row cycle % 32 of a group lies in CB{cycle & 1} and is written back seven cycles later.
        busy[cycle & 1].update((cycle, cycle + 7))

    # The 16x16 column lane gives V16 rows 14 and 15 one cell a cycle from the first cycle.
    end = 256 + 7
    for word in range(8):
        bank = (14 + word // 4) & 1
        cycle = 4 * word + 4
        while cycle in busy[bank]:
            cycle += 1
        busy[bank].add(cycle)
        end = max(end, cycle + 1)
    return end


COLUMN_CYCLES = column_filter_cycles()


def estimate_cycles(shots, passes):
    """Cycle estimate of a tile from the port-slot rules of the tile schedule."""
    shots = as_shots(shots)
    count = len(shots)
    build_stalls, flush = build_schedule(shots)
    interp_stalls = interpolation_stalls(shots)

    # Positions do not change between passes, so every pass has the same schedule.
    build = count + build_stalls + BUILD_LATENCY + flush
    interp = count + interp_stalls + INTERP_LATENCY
    per_pass = build + REDUCE_CYCLES + COLUMN_CYCLES + interp

    # Every tile ends with the path drained. In a small tile every pass does, because the next
    # build would otherwise read doses from WD before they are written.
    drains = passes if count < SMALL_TILE else 1
    return {
        "build": [build] * passes,
        "build_stalls": [build_stalls] * passes,
        "flush": [flush] * passes,
        "interp_stalls": [interp_stalls] * passes,
        "pass": [per_pass] * passes,
        "tile": per_pass * passes + PATH_DRAIN * drains,
    }


# Case files

def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))

    tiles = []
    position = 1
    for _ in range(words[0]):
        h0, h1, h2, h3, h4 = words[position:position + 5]
        position += 5
        count = h0 & 0x3FF
        config = Config(passes=(h0 >> 16) & 3,
                        eta=(h1 >> 48) & MAX16, k16=(h1 >> 32) & MAX16, target=(h1 >> 16) & MAX16,
                        tap32=((h2 >> 48) & MAX16, (h2 >> 32) & MAX16, (h2 >> 16) & MAX16),
                        tap16=((h3 >> 48) & MAX16, (h3 >> 32) & MAX16, (h3 >> 16) & MAX16))
        shots = words[position:position + count]
        expected = words[position + count:position + 2 * count]
        position += 2 * count
        tiles.append({"config": config, "shots": shots, "expected": expected,
                      "no_last": bool(h0 >> 20 & 1), "sat": bool(h0 >> 24 & 1),
                      "build_first": h4 & MAX16, "build_worst": (h4 >> 16) & MAX16,
                      "tile_cycles": (h4 >> 32) & MAX16, "interp_stalls": (h4 >> 48) & MAX16})
    return tiles


# Command line

BANK_NAMES = ("FB00", "FB01", "FB10", "FB11")
SECTIONS = ("F", "L32", "L16", "H32", "V32", "H16", "V16", "shots")


def dump_pass(shots, record, sections, out):
    if "F" in sections:
        banks, valid = fine_words(record["F"], [shot.cell for shot in shots])
        out.write("# F: bank address word valid\n")
        for bank in range(4):
            for address in range(256):
                out.write(f"{BANK_NAMES[bank]} {address:02x} {banks[bank][address]:016x} "
                          f"{int(valid[bank][address])}\n")

    for name in ("L32", "L16", "H32", "V32", "H16", "V16"):
        if name in sections:
            out.write(f"# {name}: bank address word\n")
            for (bank, address), word in coarse_words(record[name]).items():
                out.write(f"CB{bank} {address:02x} {word:016x}\n")

    if "shots" in sections:
        out.write("# shots: index x y w h dose q I_f I_32 I_16 B E new_dose\n")
        for index, shot in enumerate(shots):
            values = [record[key][index] for key in ("dose", "q", "I_f", "I_32", "I_16", "B", "E", "new_dose")]
            out.write(f"{index:3d} {shot.x:03x} {shot.y:03x} {shot.w:03x} {shot.h:03x} "
                      + " ".join(f"{value:x}" for value in values) + "\n")


def main(argv):
    usage = ("usage: pec_model.py dump CASE.hex TILE PASS [SECTION ...]\n"
             "       pec_model.py cycles CASE.hex\n"
             f"sections: {' '.join(SECTIONS)} (default all); TILE from 0, PASS from 1\n")
    if len(argv) >= 4 and argv[0] == "dump":
        tile = read_case(argv[1])[int(argv[2])]
        pass_number = int(argv[3])
        sections = argv[4:] or SECTIONS
        _, info = correct_tile(tile["shots"], tile["config"])
        if not 1 <= pass_number <= len(info["passes"]):
            sys.exit(f"tile runs {len(info['passes'])} passes")
        dump_pass(as_shots(tile["shots"]), info["passes"][pass_number - 1], sections, sys.stdout)
        return 0
    if len(argv) == 2 and argv[0] == "cycles":
        print("tile shots passes build interp_stalls tile_cycles")
        for index, tile in enumerate(read_case(argv[1])):
            cycles = estimate_cycles(tile["shots"], tile["config"].passes)
            print(f"{index:4d} {len(tile['shots']):5d} {tile['config'].passes:6d} "
                  f"{cycles['build'][0]:5d} {sum(cycles['interp_stalls']):12d} {cycles['tile']:11d}")
        return 0
    sys.stderr.write(usage)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
