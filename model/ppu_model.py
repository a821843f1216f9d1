#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

# CODE
ROWS = 8
COLUMNS = 72
CIRCULANT = 512
COLUMN_WEIGHT = 4
ROW_WEIGHT = 36
BITS = COLUMNS * CIRCULANT
CHECKS = ROWS * CIRCULANT

# PROCESSING
CANDIDATES = 32
MAX_UNSAT = 64
LAST_UNSAT_MAX = 8191

# LINK AND TABLE FORMATS
BEAT_BITS = 12
FIELD_BITS = 5
SECTOR_BEATS = BITS // BEAT_BITS
OUT_WIDTH = 64
OUT_BEATS = BITS // OUT_WIDTH
COLUMN_WORDS = 128
ROW_WORDS = 256
ROW_WORDS_PER_ROW = ROW_WEIGHT // 2

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_lanes(package=None):
    package = package or os.path.join(REPO, "rtl", "ppu_pkg.sv")
    with open(package) as handle:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError(f"no LANES parameter in {package}")
    return int(match.group(1))


class Code:
    """Quasi-cyclic code given by its circulant shifts, keyed by (row, column)."""

    def __init__(self, shifts):
        self.shift = dict(shifts)
        self.column_rows = [sorted(r for (r, c) in self.shift if c == column) for column in range(COLUMNS)]
        self.row_columns = [sorted(c for (r, c) in self.shift if r == row) for row in range(ROWS)]
        self.validate()

        # variable to checks and check to variables
        self.var_checks = np.zeros((BITS, COLUMN_WEIGHT), dtype=np.int32)
        offsets = np.arange(CIRCULANT)
        for column, rows in enumerate(self.column_rows):
            for entry, row in enumerate(rows):
                shift = self.shift[(row, column)]
                self.var_checks[column * CIRCULANT + offsets, entry] = row * CIRCULANT + (offsets - shift) % CIRCULANT
        self.check_vars = np.zeros((CHECKS, ROW_WEIGHT), dtype=np.int32)
        for row, columns in enumerate(self.row_columns):
            for entry, column in enumerate(columns):
                shift = self.shift[(row, column)]
                self.check_vars[row * CIRCULANT + offsets, entry] = column * CIRCULANT + (offsets + shift) % CIRCULANT

    def validate(self):
        for (row, column), shift in self.shift.items():
            if not (0 <= row < ROWS and 0 <= column < COLUMNS and 0 <= shift < CIRCULANT):
                raise ValueError(f"circulant ({row}, {column}) shift {shift} out of range")
        for column, rows in enumerate(self.column_rows):
            if len(rows) != COLUMN_WEIGHT:
                raise ValueError(f"column {column} has weight {len(rows)}")
        for row, columns in enumerate(self.row_columns):
            if len(columns) != ROW_WEIGHT:
                raise ValueError(f"row {row} has weight {len(columns)}")

    def base_column(self, column):
        return sum(1 << row for row in self.column_rows[column])

    def syndrome(self, hard):
        return np.bitwise_xor.reduce(np.asarray(hard, dtype=np.uint8)[self.check_vars], axis=1)

    # TABLES

    def column_words(self):
        words = [0] * COLUMN_WORDS
        for column, rows in enumerate(self.column_rows):
            for entry, row in enumerate(rows):
                words[column] |= ((row << 9) | self.shift[(row, column)]) << (12 * entry)
        return words

    def row_words(self):
        words = [0] * ROW_WORDS
        for row, columns in enumerate(self.row_columns):
            for entry, column in enumerate(columns):
                half = entry % 2
                words[ROW_WORDS_PER_ROW * row + entry // 2] |= ((column << 9) | self.shift[(row, column)]) << (16 * half)
        return words

    @classmethod
    def from_tables(cls, column_words, row_words):
        from_columns = {}
        for column in range(COLUMNS):
            for entry in range(COLUMN_WEIGHT):
                field_value = (column_words[column] >> (12 * entry)) & 0xFFF
                row, shift = field_value >> 9, field_value & 0x1FF
                if (row, column) in from_columns:
                    raise ValueError(f"column table word {column} repeats row {row}")
                from_columns[(row, column)] = shift
        from_rows = {}
        for row in range(ROWS):
            for entry in range(ROW_WEIGHT):
                word = row_words[ROW_WORDS_PER_ROW * row + entry // 2]
                field_value = (word >> (16 * (entry % 2))) & 0xFFFF
                column, shift = field_value >> 9, field_value & 0x1FF
                if (row, column) in from_rows:
                    raise ValueError(f"row table row {row} repeats column {column}")
                from_rows[(row, column)] = shift
        if from_columns != from_rows:
            raise ValueError("column table and row table disagree")
        return cls(from_columns)


def make_code(rng):
    """Random base matrix with exact row and column weights, and random shifts."""
    capacity = [ROW_WEIGHT] * ROWS
    shifts = {}
    for column in range(COLUMNS):
        remaining = COLUMNS - column

        # a row that needs every remaining column must be taken now
        forced = [row for row in range(ROWS) if capacity[row] == remaining]
        others = [row for row in range(ROWS) if 0 < capacity[row] < remaining]
        rows = forced + rng.sample(others, COLUMN_WEIGHT - len(forced))
        for row in rows:
            capacity[row] -= 1
            shifts[(row, column)] = rng.randrange(CIRCULANT)
    return Code(shifts)


# HEX FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def input_words(hard, rel):
    fields = (np.asarray(hard, dtype=np.int64) << 4) | np.asarray(rel, dtype=np.int64)
    fields = fields.reshape(SECTOR_BEATS, BEAT_BITS)
    words = []
    for beat in fields.tolist():
        word = 0
        for index, value in enumerate(beat):
            word |= value << (FIELD_BITS * index)
        words.append(word)
    return words


def parse_input(words):
    if len(words) != SECTOR_BEATS:
        raise ValueError(f"sector has {len(words)} beats, not {SECTOR_BEATS}")
    hard = np.zeros(BITS, dtype=np.uint8)
    rel = np.zeros(BITS, dtype=np.uint8)
    for beat, word in enumerate(words):
        for index in range(BEAT_BITS):
            value = (word >> (FIELD_BITS * index)) & 0x1F
            hard[BEAT_BITS * beat + index] = value >> 4
            rel[BEAT_BITS * beat + index] = value & 0xF
    return hard, rel


def output_words(bits):
    packed = np.packbits(np.asarray(bits, dtype=np.uint8).reshape(OUT_BEATS, OUT_WIDTH), axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def load_code(folder):
    return Code.from_tables(read_hex(os.path.join(folder, "code_column.hex")),
                            read_hex(os.path.join(folder, "code_row.hex")))


# TRIAL ORDER

def trial_list(count, lanes):
    singles = [(a,) for a in range(count)]
    pairs = [(a, total - a)
             for total in range(1, 2 * count - 2)
             for a in range(max(0, total - count + 1), (total + 1) // 2)]
    return (singles + pairs)[:CANDIDATES * lanes]


# PROCESSING

@dataclass
class Candidate:
    bit: int
    d: int
    rel: int
    score: int
    checks: tuple


@dataclass
class Trial:
    index: int
    ranks: tuple
    bits: tuple
    u_before: int
    u_after: int
    decision: str


@dataclass
class Result:
    out: np.ndarray
    fixed: bool
    initial_u: int
    trials: int
    syndrome: np.ndarray = None
    unsat: list = field(default_factory=list)
    candidate_count: int = 0
    ranked: list = field(default_factory=list)
    log: list = field(default_factory=list)
    flip_log: list = field(default_factory=list)

    @property
    def last_unsat(self):
        return min(self.initial_u, LAST_UNSAT_MAX)

    def expected_words(self):
        return [int(self.fixed), self.last_unsat, self.trials]


def rank_candidates(code, syndrome, rel):
    unsat = np.flatnonzero(syndrome)
    bits = np.unique(code.check_vars[unsat].ravel())
    d = syndrome[code.var_checks[bits]].sum(axis=1).astype(int)
    score = 16 * d - rel[bits].astype(int)

    # highest score first, then the lower code bit index
    order = np.lexsort((bits, -score))[:CANDIDATES]
    ranked = [Candidate(int(bits[i]), int(d[i]), int(rel[bits[i]]), int(score[i]),
                        tuple(int(x) for x in code.var_checks[bits[i]])) for i in order]
    return unsat, len(bits), ranked


def process(code, hard, rel, lanes, trials=None, bypass=False):
    """Process one received sector. A given trials list of rank tuples replaces the standard order.

    With bypass (CTRL.BYPASS taken in the sector's cycle 0) the sector is counted and passed through
    as a sector with more than 64 unsatisfied checks is, and is fixed only if it has none.
    """
    received = np.asarray(hard, dtype=np.uint8)
    rel = np.asarray(rel, dtype=np.uint8)
    banks = received.copy()
    syndrome = code.syndrome(banks)
    initial_u = int(syndrome.sum())
    result = Result(out=banks, fixed=False, initial_u=initial_u, trials=0, syndrome=syndrome)

    if initial_u == 0:
        result.fixed = True
        return result
    if initial_u > MAX_UNSAT or bypass:
        return result

    unsat, count, ranked = rank_candidates(code, syndrome, rel)
    result.unsat = [int(x) for x in unsat]
    result.candidate_count = count
    result.ranked = ranked
    trial_order = trial_list(len(ranked), lanes) if trials is None else trials

    # sequential evaluation against the current syndrome
    u = initial_u
    flip_log = result.flip_log
    for index, ranks in enumerate(trial_order):
        flips = [ranked[a] for a in ranks]
        bits = tuple(candidate.bit for candidate in flips)

        # a check that both flips of a pair share is toggled twice and stays
        toggles = Counter(check for candidate in flips for check in candidate.checks)
        net = [check for check, times in toggles.items() if times % 2]
        u_after = u + sum(-1 if syndrome[check] else 1 for check in net)
        if u_after < u:
            for bit in bits:
                banks[bit] ^= 1
                syndrome[code.var_checks[bit]] ^= 1
                flip_log.append(bit)
        decision = "fix" if u_after == 0 else "commit" if u_after < u else "reject"
        result.log.append(Trial(index, tuple(ranks), bits, u, u_after, decision))
        result.trials = index + 1
        if u_after < u:
            u = u_after
        if u == 0:
            result.fixed = True
            break

    # undo from the flip log, newest first
    if not result.fixed:
        for bit in reversed(flip_log):
            banks[bit] ^= 1
            syndrome[code.var_checks[bit]] ^= 1
    return result


# TRACE

def check_name(check):
    return f"{check // CIRCULANT}:{check % CIRCULANT:03d}"


def print_trace(code, hard, rel, lanes, stream=sys.stdout, bypass=False):
    result = process(code, hard, rel, lanes, bypass=bypass)
    write = lambda text="": print(text, file=stream)
    write(f"lanes {lanes}  initial U {result.initial_u}" + ("  bypass" if bypass else ""))
    if result.initial_u == 0 or result.initial_u > MAX_UNSAT or bypass:
        write("no trials")
    else:
        write("unsatisfied checks (row:check): " + " ".join(check_name(c) for c in result.unsat))
        write(f"candidates {result.candidate_count}, ranked {len(result.ranked)}")
        write("rank    bit  col    k  d rel score  checks")
        for rank, candidate in enumerate(result.ranked):
            write(f"{rank:4d} {candidate.bit:6d} {candidate.bit // CIRCULANT:4d} {candidate.bit % CIRCULANT:4d}"
                  f" {candidate.d:2d} {candidate.rel:3d} {candidate.score:5d}  "
                  + " ".join(check_name(c) for c in candidate.checks))
        write("trial  ranks      U   U'  decision")
        for trial in result.log:
            ranks = ",".join(str(a) for a in trial.ranks)
            write(f"{trial.index:5d}  {{{ranks}}}".ljust(18) + f"{trial.u_before:3d}  {trial.u_after:3d}  {trial.decision}")
        if result.flip_log:
            write("flip log: " + " ".join(str(bit) for bit in result.flip_log)
                  + ("" if result.fixed else "  (undone)"))
    write(f"fixed {int(result.fixed)}  LAST[12:0] {result.last_unsat}  trials {result.trials}")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", metavar="IN_HEX", required=True, help="input beats of one sector")
    parser.add_argument("--tables", metavar="DIR", help="folder of code_column.hex and code_row.hex")
    parser.add_argument("--lanes", type=int, help="default: LANES of the RTL package")
    parser.add_argument("--bypass", action="store_true", help="the sector takes CTRL.BYPASS set")
    args = parser.parse_args(argv)

    lanes = args.lanes or read_lanes()
    code = load_code(args.tables or os.path.dirname(os.path.abspath(args.trace)))
    hard, rel = parse_input(read_hex(args.trace))
    result = print_trace(code, hard, rel, lanes, bypass=args.bypass)

    # compare with the stored expectation where there is one; the stored cases are processed normally
    stem = args.trace[:-len(".in.hex")] if args.trace.endswith(".in.hex") else None
    if stem and not args.bypass and os.path.exists(stem + ".exp.hex") and os.path.exists(stem + ".out.hex"):
        same = (read_hex(stem + ".exp.hex") == result.expected_words()
                and read_hex(stem + ".out.hex") == output_words(result.out))
        print("matches stored expectation" if same else "DIFFERS from stored expectation")
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
