#!/usr/bin/env python3
"""Bit-exact reference model of the PEC engine, with a cycle estimate per tile."""

import sys
from dataclasses import dataclass

GRID = 64
MAX16 = 0xFFFF
TILE_SHOTS = 512

BUFFER_WORDS = 4
SHOT_QUEUE = 5
DEPOSIT_STAGES = 3
REDUCE_CYCLES = 256 + 8
COLUMN_CYCLES = 256 + 7
INTERP_LATENCY = 4
AHEAD = 2
WINDOW_WORDS = 4
PATH_DRAIN = 11  # from interp_done to the empty path, 13 cycles after the last departure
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

def lowest(bits):
    return bits & -bits


def least_recent(candidates, order):
    """First of the candidate entries in order, which runs from least to most recently used."""
    return next((entry for entry in order if entry in candidates), None)


def build_schedule(shots):
    """Cycles from build_start to build_done, and the cycles in which the queue head waits."""
    count = len(shots)
    cells = [fine_location(*shot.cell)[:2] for shot in shots]
    used = [[False] * BUFFER_WORDS for _ in range(4)]
    dirty = [[False] * BUFFER_WORDS for _ in range(4)]
    tag = [[None] * BUFFER_WORDS for _ in range(4)]
    order = [list(range(BUFFER_WORDS)) for _ in range(4)]
    valid = [set() for _ in range(4)]
    writing = [None] * 4
    queue = []
    reads = [0 if count else None, None, None]
    issued = 1 if count else 0
    stages = [None] * DEPOSIT_STAGES
    stalls = 0

    # Cycle 0 is build_start, and the read of shot 0 is requested in cycle 1. build_done follows
    # the cycle in which nothing is left in flight and no entry is dirty.
    cycle = 1
    while True:
        flight = any(read is not None for read in reads) or queue or any(stages)
        if issued == count and not flight and not any(any(flags) for flags in dirty):
            return cycle + 1, stalls

        # Lookup of the queue head
        needed = [{stage[1] for stage in stages if stage and stage[0] == bank} for bank in range(4)]
        head_bank = hit = entry = None
        bank_read = False
        if queue:
            index, written = queue[0]
            head_bank, word = cells[index]
            written = written or writing[head_bank] == word
            hit = next((entry for entry in range(BUFFER_WORDS)
                        if used[head_bank][entry] and tag[head_bank][entry] == word), None)

            # A dirty entry gives way only to a word that needs no read, because the port then
            # carries its write-back in the same cycle.
            if hit is None:
                eligible = [entry for entry in range(BUFFER_WORDS) if entry not in needed[head_bank]
                            and not (dirty[head_bank][entry] and written)]
                entry = least_recent(eligible, order[head_bank])
                bank_read = entry is not None and written
            else:
                entry = hit
            stalls += entry is None

        # One access a bank and cycle: the head's read, or else the oldest dirty entry goes back
        write_back = [None] * 4
        for bank in range(4):
            if bank == head_bank and bank_read:
                continue
            held = hit if bank == head_bank else None
            candidates = [other for other in range(BUFFER_WORDS)
                          if dirty[bank][other] and other not in needed[bank] and other != held]
            write_back[bank] = least_recent(candidates, order[bank])
        next_writing = [None if entry is None else tag[bank][entry] for bank, entry in enumerate(write_back)]

        # Shot reads, limited so that every read in flight finds a place in the queue
        issue = issued != count and len(queue) + sum(read is not None for read in reads) < SHOT_QUEUE

        # Entries and deposit stages
        for bank in range(4):
            if write_back[bank] is not None:
                dirty[bank][write_back[bank]] = False
        if stages[-1]:
            dirty[stages[-1][0]][stages[-1][1]] = True
        take = entry is not None
        stages = [(head_bank, entry) if take else None] + stages[:-1]
        if take:
            used[head_bank][entry] = True
            tag[head_bank][entry] = word
            order[head_bank].remove(entry)
            order[head_bank].append(entry)
            queue.pop(0)

        # Queue, with the valid bits of its words kept up to date
        queue = [(index, written or writing[cells[index][0]] == cells[index][1]) for index, written in queue]
        if reads[2] is not None:
            bank, word_in = cells[reads[2]]
            queue.append((reads[2], word_in in valid[bank] or writing[bank] == word_in))
        for bank in range(4):
            if writing[bank] is not None:
                valid[bank].add(writing[bank])
        writing = next_writing

        reads = [issued if issue else None, reads[0], reads[1]]
        issued += issue
        cycle += 1


def coarse_reads(col, row):
    """Words of each coarse level and bank that a shot in fine cell (row, col) uses.

    The result holds one (left, right) pair a window, indexed 2 * level + bank with V32 as
    level 0, and None for a word outside the level. A right word that is the left one is None.
    """
    pairs = []
    for level, (size, k) in enumerate(((32, 1), (16, 2))):
        # Corner row and column, (y - (32 << k)) >> (6 + k) at the centre of the fine cell
        row0 = ((row << 6) + 32 - (32 << k)) >> (6 + k)
        col0 = ((col << 6) + 32 - (32 << k)) >> (6 + k)
        for bank in range(2):
            bank_row = row0 if row0 & 1 == bank else row0 + 1
            left = right = None
            if 0 <= bank_row < size:
                if 0 <= col0 < size:
                    left = coarse_location(size, bank_row, col0)[1]
                if col0 + 1 < size:
                    right = coarse_location(size, bank_row, col0 + 1)[1]
                    if left == right:
                        right = None
            pairs.append((left, right))
    return pairs


class Windows:
    """The four entries of each coarse level and bank: tag, owned by the last lookup, fetched."""

    def __init__(self):
        self.tag = [[None] * WINDOW_WORDS for _ in range(4)]
        self.owned = [[False] * WINDOW_WORDS for _ in range(4)]
        self.fetched = [[False] * WINDOW_WORDS for _ in range(4)]

    def holds(self, window, word):
        return next((entry for entry in range(WINDOW_WORDS) if (self.owned[window][entry]
                     or self.fetched[window][entry]) and self.tag[window][entry] == word), None)

    def free(self, window):
        return [entry for entry in range(WINDOW_WORDS)
                if not self.owned[window][entry] and not self.fetched[window][entry]]

    def lookup(self, pairs):
        """Entries of a shot's words, and its missing reads as one 4-bit mask a bank."""
        missing = [0, 0]
        entries = []
        for window, (left, right) in enumerate(pairs):
            free = self.free(window) + [None]
            fetched = [entry for entry in range(WINDOW_WORDS) if self.fetched[window][entry]] + [None]
            place_left = self.holds(window, left) if left is not None else None
            place_right = self.holds(window, right) if right is not None else None
            read_left = left is not None and place_left is None
            read_right = right is not None and place_right is None
            if read_left:
                place_left = free[0]
            if read_right:
                place_right = (free[1] if free[1] is not None else fetched[0]) if read_left else free[0]
            bank, level = window & 1, window >> 1
            missing[bank] |= (read_left << 2 * level) | (read_right << 2 * level + 1)
            entries.append(((left, place_left), (right, place_right)))
        return missing, entries

    def own(self, entries):
        for window, pair in enumerate(entries):
            self.fetched[window] = [False] * WINDOW_WORDS
            self.owned[window] = [False] * WINDOW_WORDS
            for word, entry in pair:
                if word is not None:
                    self.owned[window][entry] = True
                    self.tag[window][entry] = word

    def clear(self):
        self.owned = [[False] * WINDOW_WORDS for _ in range(4)]
        self.fetched = [[False] * WINDOW_WORDS for _ in range(4)]


def interpolation_schedule(shots):
    """Cycles from interp_start to interp_done, and the reads made on each coarse bank."""
    count = len(shots)
    cells = [(shot.x >> 6, shot.y >> 6) for shot in shots]
    windows = Windows()
    reads = [None, None, None]
    queue = []
    looked = 0
    head_pending = [0, 0]
    next_pending = [0, 0]
    early = False
    issue_index = 0
    departed = 0
    last = near = far = (0, 0)
    lookups_left = 0
    bank_reads = [0, 0]

    # Cycle 0 is interp_start, in which shot 0 is looked up at the position that the build read.
    # Its own shot buffer read lands in cycle 3.
    cycle = 0
    while True:
        start = cycle == 0
        landing = reads[2]
        word_present = landing is not None or not (early or start)

        # Lookup of one shot: the head, or the shot behind a held head
        lookup = False
        candidate = None
        if looked == 0:
            lookup = start or bool(queue) or landing is not None
            candidate = 0 if start else queue[0] if queue else landing
        elif looked == 1 and not early:
            lookup = len(queue) >= 2 or landing is not None
            candidate = queue[1] if len(queue) >= 2 else landing
        if lookup:
            found, entries = windows.lookup(coarse_reads(*cells[candidate]))

        # One coarse read a bank and cycle, the head's before the next shot's
        has_next = looked == 2 or (looked == 1 and lookup)
        head_now = head_pending if looked else found if lookup else [0, 0]
        next_now = next_pending if looked == 2 else found if has_next else [0, 0]
        head_issue = [lowest(reads_left) for reads_left in head_now]
        next_issue = [0 if head_now[bank] else lowest(next_now[bank]) for bank in range(2)]
        depart = (looked or lookup) and word_present and all(head_now[bank] == head_issue[bank]
                                                             for bank in range(2))

        # Prefetch for the shot after the last lookup, one step on, in the cycles left free
        prefetch = []
        if looked != 2 and lookups_left > (1 if lookup else 0):
            predicted = coarse_reads(*(far if lookup else near))
            for bank in range(2):
                if head_issue[bank] or next_issue[bank]:
                    continue
                for window in (bank, bank + 2):
                    free = windows.free(window)
                    left, right = predicted[window]
                    wanted = [word for word in (left, right)
                              if word is not None and windows.holds(window, word) is None]
                    if len(free) >= 2 and wanted:
                        prefetch.append((window, free[0], wanted[0]))
                        break

        # Shot buffer reads, each landing three cycles on, while at most two shots stay ahead
        committed = len(queue) + sum(read is not None for read in reads)
        admit = issue_index < count and (committed <= AHEAD or committed == AHEAD + 1 and depart)

        # Reads of this cycle on each coarse bank
        for bank in range(2):
            bank_reads[bank] += bool(head_issue[bank] or next_issue[bank])
        for window, _, _ in prefetch:
            bank_reads[window & 1] += 1

        # Window owners and tags at the lookup and the prefetch, and the pass's last departure
        if depart and departed + 1 == count:
            windows.clear()
            return cycle + 2, bank_reads
        if lookup:
            windows.own(entries)
        for window, entry, word in prefetch:
            windows.fetched[window][entry] = True
            windows.tag[window][entry] = word

        if lookup:
            position = cells[candidate]
            step = (0, 0) if start else tuple((position[axis] - last[axis]) % GRID for axis in range(2))
            last = position
            near = tuple((position[axis] + step[axis]) % GRID for axis in range(2))
            far = tuple((position[axis] + 2 * step[axis]) % GRID for axis in range(2))
            lookups_left = count - 1 if start else lookups_left - 1

        if depart:
            looked = 1 if has_next else 0
            head_pending = [next_now[bank] & ~next_issue[bank] for bank in range(2)]
            departed += 1
        else:
            if lookup:
                looked += 1
            head_pending = [head_now[bank] & ~head_issue[bank] for bank in range(2)]
        next_pending = [next_now[bank] & ~next_issue[bank] for bank in range(2)]

        if landing is not None:
            queue.append(landing)
        if depart:
            queue.pop(0)
        if start:
            early = True
        elif landing is not None:
            early = False
        reads = [issue_index if admit else None, reads[0], reads[1]]
        issue_index += admit
        cycle += 1


def interpolation_cycles(shots):
    return interpolation_schedule(shots)[0]


def interpolation_stalls(shots):
    """Cycles by which one interpolation phase exceeds N + 4."""
    return interpolation_cycles(as_shots(shots)) - len(shots) - INTERP_LATENCY


def column_filter_cycles():
    """Column filter up to coarse_done, which comes with the write of the last V16 word."""
    return COLUMN_CYCLES


def estimate_cycles(shots, passes):
    """Cycles of a tile from tile_start up to the cycle in which its path is empty."""
    shots = as_shots(shots)
    count = len(shots)
    build, build_stalls = build_schedule(shots)
    interp = interpolation_cycles(shots)

    # Each start pulse follows the done pulse before it by one cycle. Positions do not change
    # between passes, so every pass has the same schedule.
    per_pass = build + 1 + REDUCE_CYCLES + column_filter_cycles() + 1 + interp

    # A small tile's next build waits for the path to empty, because it would read doses from
    # WD before they are written.
    between = 1 if count >= SMALL_TILE else 1 + PATH_DRAIN
    return {
        "build": [build] * passes,
        "build_stalls": [build_stalls] * passes,
        "interp": [interp] * passes,
        "interp_stalls": [interp - count - INTERP_LATENCY] * passes,
        "tile": 1 + per_pass * passes + between * (passes - 1) + PATH_DRAIN,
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
