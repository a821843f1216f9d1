#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ppu_model as model  # noqa: E402

from ppu_model import BITS, CIRCULANT, COLUMNS  # noqa: E402

SEED = 2718
ATTEMPTS = 200
ERROR_REL = 5


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


class Builder:
    def __init__(self, code, lanes):
        self.code = code
        self.lanes = lanes
        self.budget = model.CANDIDATES * lanes
        self.four_cycles = self.find_four_cycles()

    # CODE STRUCTURES

    def find_four_cycles(self):
        """Column pairs whose shift differences agree in two shared rows."""
        shift = self.code.shift
        found = []
        for first in range(COLUMNS):
            for second in range(first + 1, COLUMNS):
                shared = sorted(set(self.code.column_rows[first]) & set(self.code.column_rows[second]))
                deltas = [(shift[(row, second)] - shift[(row, first)]) % CIRCULANT for row in shared]
                for delta in sorted(set(deltas)):
                    if deltas.count(delta) == 2:
                        found.append((first, second, delta))
        return found

    def checks(self, bit):
        return set(int(c) for c in self.code.var_checks[bit])

    def four_cycle_pair(self, rng, taken_checks):
        while True:
            first, second, delta = rng.choice(self.four_cycles)
            offset = rng.randrange(CIRCULANT)
            pair = [first * CIRCULANT + offset, second * CIRCULANT + (offset + delta) % CIRCULANT]
            checks = self.checks(pair[0]) | self.checks(pair[1])
            if len(checks) == 6 and not checks & taken_checks:
                taken_checks |= checks
                return pair

    def six_cycle_triple(self, rng, taken_checks):
        """Three bits that share one check pairwise, in three different checks."""
        code = self.code
        while True:
            x = rng.randrange(BITS)
            first_check, second_check = rng.sample(sorted(self.checks(x)), 2)
            ys = [int(v) for v in code.check_vars[first_check] if v != x]
            zs = [int(v) for v in code.check_vars[second_check] if v != x]
            rng.shuffle(ys)
            for y in ys:
                for z in zs:
                    shared = [self.checks(x) & self.checks(y), self.checks(x) & self.checks(z),
                              self.checks(y) & self.checks(z)]
                    if any(len(s) != 1 for s in shared) or len(set().union(*shared)) != 3:
                        continue
                    checks = self.checks(x) | self.checks(y) | self.checks(z)
                    if checks & taken_checks:
                        continue
                    taken_checks |= checks
                    return [x, y, z]

    def isolated(self, rng, count, taken_checks, among=None):
        bits = []
        while len(bits) < count:
            bit = rng.choice(among) if among else rng.randrange(BITS)
            checks = self.checks(bit)
            if bit in bits or checks & taken_checks:
                continue
            taken_checks |= checks
            bits.append(bit)
        return bits

    def ladder(self, rng, column, steps, taken_checks, row, align):
        """Errors at consecutive offsets of one column, the first one's check in row within align of a word start."""
        for _ in range(ATTEMPTS):
            start = rng.randrange(CIRCULANT // 16) * 16 + rng.randrange(align)
            offset = (start + self.code.shift[(row, column)]) % CIRCULANT
            bits = [column * CIRCULANT + (offset + step) % CIRCULANT for step in range(steps)]
            checks = set().union(*(self.checks(bit) for bit in bits))
            if checks & taken_checks:
                continue
            taken_checks |= checks
            return bits
        raise CaseError("ladder: no free offset")

    def linked_pair(self, rng, check, taken_checks, avoid=(), alone=False):
        """A 4-cycle pair with one bit on the given check, its other five checks free.

        With alone set, the check is not one of the two that the pair shares.
        """
        row, index = divmod(check, CIRCULANT)
        options = [(first, second, delta, side) for first, second, delta in self.four_cycles
                   for side in (0, 1) if row in self.code.column_rows[(first, second)[side]]]
        rng.shuffle(options)
        for first, second, delta, side in options:
            column = (first, second)[side]
            offset = (index + self.code.shift[(row, column)]) % CIRCULANT
            if side:
                offset = (offset - delta) % CIRCULANT
            pair = [first * CIRCULANT + offset, second * CIRCULANT + (offset + delta) % CIRCULANT]
            checks = self.checks(pair[0]) | self.checks(pair[1])
            own = self.checks(pair[0]) ^ self.checks(pair[1]) if alone else checks
            if len(checks) != 6 or check not in own or set(pair) & set(avoid) or (checks - {check}) & taken_checks:
                continue
            taken_checks |= checks
            return pair
        raise CaseError("no 4-cycle pair through the check")

    # SECTORS

    def codeword(self, rng, include=(), exclude=()):
        """Whole circulant columns whose base columns sum to zero."""
        chosen = set(include) | {c for c in range(COLUMNS) if c not in include and c not in exclude
                                 and rng.random() < 0.5}
        free = [c for c in range(COLUMNS) if c not in include and c not in exclude]
        residue = 0
        for column in chosen:
            residue ^= self.code.base_column(column)

        # cancel the residue with free columns (GF(2) elimination on 8-bit vectors)
        basis = {}
        for column in free:
            vector, members = self.code.base_column(column), {column}
            while vector:
                pivot = vector.bit_length() - 1
                if pivot not in basis:
                    basis[pivot] = (vector, members)
                    break
                vector ^= basis[pivot][0]
                members = members ^ basis[pivot][1]
        while residue:
            pivot = residue.bit_length() - 1
            require(pivot in basis, "codeword residue outside the span of the free columns")
            residue ^= basis[pivot][0]
            chosen ^= basis[pivot][1]

        bits = np.zeros(BITS, dtype=np.uint8)
        for column in chosen:
            bits[column * CIRCULANT:(column + 1) * CIRCULANT] = 1
        require(not self.code.syndrome(bits).any(), "codeword with nonzero syndrome")
        return bits

    def reliability(self, rng):
        numbers = np.random.default_rng(rng.getrandbits(64))
        rel = numbers.integers(8, 16, BITS)
        weak = numbers.random(BITS) < 0.08
        rel[weak] = numbers.integers(3, 8, int(weak.sum()))
        return rel.astype(np.uint8)

    def sector(self, rng, errors, include=(), exclude=()):
        hard = self.codeword(rng, include, exclude)
        rel = self.reliability(rng)
        for bit in errors:
            hard[bit] ^= 1
            rel[bit] = rng.randint(0, ERROR_REL)
        return hard, rel

    def solve_syndrome(self, target_checks):
        """Hard decisions with exactly the target syndrome, by elimination over GF(2)."""
        target = 0
        for check in target_checks:
            target |= 1 << check
        basis = {}

        def reduce(vector, combination):
            while vector:
                pivot = (vector & -vector).bit_length() - 1
                if pivot not in basis:
                    return vector, combination, pivot
                vector ^= basis[pivot][0]
                combination ^= basis[pivot][1]
            return 0, combination, None

        for column in range(COLUMNS):
            for offset in range(CIRCULANT):
                bit = column * CIRCULANT + offset
                vector = 0
                for check in self.checks(bit):
                    vector |= 1 << check
                vector, combination, pivot = reduce(vector, 1 << bit)
                if vector:
                    basis[pivot] = (vector, combination)
            rest, combination, _ = reduce(target, 0)
            if not rest:
                bits = np.array([(combination >> bit) & 1 for bit in range(BITS)], dtype=np.uint8)
                require(set(np.flatnonzero(self.code.syndrome(bits))) == set(target_checks), "solver error")
                return bits
        raise CaseError("target syndrome is not reachable")

    # CASE PROPERTIES

    def run(self, hard, rel, trials=None):
        return model.process(self.code, hard, rel, self.lanes, trials)

    def fixed_by_singles(self, result):
        return result.fixed and result.log and all(len(t.ranks) == 1 for t in result.log)

    def fixed_by_pair(self, result, alone=False):
        if not (result.fixed and result.log and len(result.log[-1].ranks) == 2):
            return False
        return not alone or all(t.decision == "reject" for t in result.log[:-1])

    def commit_toggles(self, result):
        """Every trial that commits, with the checks it toggles."""
        commits = []
        for trial in result.log:
            if trial.decision != "reject":
                checks = [check for bit in trial.bits for check in self.checks(bit)]
                commits.append((trial, {check for check in checks if checks.count(check) == 1}))
        return commits

    def later_commits(self, result, gap):
        """Commits at least gap trials after an earlier commit that toggle a check it toggled."""
        commits = self.commit_toggles(result)
        return [(first.index, second.index) for first, first_checks in commits for second, second_checks in commits
                if second.index >= first.index + gap and first_checks & second_checks]

    def unfixable(self, result, hard):
        return (not result.fixed and 2 <= result.initial_u <= model.MAX_UNSAT
                and result.trials == self.budget and np.array_equal(result.out, hard))


# CASES

def case_clean(builder, rng):
    hard, rel = builder.sector(rng, [])
    result = builder.run(hard, rel)
    require(result.initial_u == 0 and result.fixed and result.trials == 0, "clean: not a clean sector")
    return hard, rel, result


def case_single(builder, rng):
    errors = builder.isolated(rng, 1, set())
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(builder.fixed_by_singles(result) and result.trials == 1, "single: not fixed by one flip")
    return hard, rel, result


def case_pair(builder, rng):
    errors = builder.four_cycle_pair(rng, set())
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(builder.fixed_by_pair(result, alone=True), "pair: not fixed by a pair alone")
    return hard, rel, result


def case_unfixable(builder, rng):
    taken = set()
    errors = builder.six_cycle_triple(rng, taken) + builder.isolated(rng, 5, taken)
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(builder.unfixable(result, hard), "unfixable: fixed or budget not used")
    require(len(result.flip_log) > 1, "unfixable: nothing to undo")
    return hard, rel, result


def case_exact64(builder, rng):
    hard, rel = builder.sector(rng, builder.isolated(rng, 16, set()))
    result = builder.run(hard, rel)
    require(result.initial_u == 64 and result.trials > 0 and result.fixed, "exact64: U is not 64 or not fixed")
    return hard, rel, result


def case_over64(builder, rng):
    hard, rel = builder.sector(rng, builder.isolated(rng, 17, set()))
    result = builder.run(hard, rel)
    require(result.initial_u > 64 and result.trials == 0 and not result.fixed
            and np.array_equal(result.out, hard), "over64: not passed through")
    return hard, rel, result


def case_row64(builder, rng):
    row = rng.randrange(model.ROWS)
    target = [row * CIRCULANT + j for j in rng.sample(range(CIRCULANT), 64)]
    hard = builder.codeword(rng) ^ builder.solve_syndrome(target)
    rel = builder.reliability(rng)
    result = builder.run(hard, rel)
    require(result.initial_u == 64 and {c // CIRCULANT for c in result.unsat} == {row} and result.trials > 0,
            "row64: syndrome is not 64 checks of one row")
    return hard, rel, result


def case_peak64(builder, rng):
    taken = set()
    errors = builder.six_cycle_triple(rng, taken) + builder.six_cycle_triple(rng, taken)
    errors += builder.isolated(rng, 13, taken)
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(result.initial_u == 64, "peak64: U is not 64")
    require(builder.unfixable(result, hard), "peak64: fixed or budget not used")
    require(len(result.flip_log) > 1, "peak64: nothing to undo")
    return hard, rel, result


def case_beat42(builder, rng):
    code = builder.code
    shared = sorted(set(code.column_rows[0]) & set(code.column_rows[1]))
    require(shared, "beat42: columns 0 and 1 share no row")
    tail = list(range(42 * 12, CIRCULANT))
    head = list(range(CIRCULANT, 43 * 12))
    errors = rng.sample(tail, 2) + rng.sample(head, 2)
    hard, rel = builder.sector(rng, errors, include=(0,), exclude=(1,))
    result = builder.run(hard, rel)
    require(result.fixed and result.trials > 0, "beat42: not fixed")
    return hard, rel, result


def case_two_in_word(builder, rng):
    errors = [24, 25]
    require(len(builder.checks(24) | builder.checks(25)) == 8, "two_in_word: bits 24 and 25 share a check")
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(result.initial_u == 8 and result.fixed, "two_in_word: not fixed")
    return hard, rel, result


def case_tie(builder, rng, singles=3):
    taken = set()
    errors = builder.isolated(rng, singles, taken) + builder.four_cycle_pair(rng, taken)
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(builder.fixed_by_pair(result) and result.log[-1].ranks == (singles, singles + 1),
            "tie: not fixed by the expected pair")
    require(sum(t.decision == "fix" for t in result.log) == 1, "tie: more than one fixing trial")

    # the same sector with the opposite order inside a rank sum must end differently
    order = model.trial_list(len(result.ranked), builder.lanes)
    swapped = sorted(order, key=lambda ranks: (len(ranks), sum(ranks), -ranks[0]))
    other = builder.run(hard, rel, swapped)
    require((other.fixed, other.trials) != (result.fixed, result.trials), "tie: order inside a rank sum has no effect")
    return hard, rel, result


def case_cluster(builder, rng, steps=6):
    taken = set()
    column = rng.choice([c for c in range(COLUMNS) if 0 in builder.code.column_rows[c]])
    errors = builder.ladder(rng, column, steps, taken, row=0, align=16 - steps + 1)

    # a pair through a check of the ladder, tried long after the ladder's commits
    link = rng.choice(sorted(c for bit in errors for c in builder.checks(bit) if c >= CIRCULANT))
    errors += builder.linked_pair(rng, link, taken, errors)
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(builder.fixed_by_pair(result), "cluster: not fixed by a last pair")
    require(sum(t.decision == "commit" and len(t.ranks) == 1 for t in result.log) == steps,
            "cluster: ladder not committed by singles")
    row0_words = Counter(c // 16 for c in result.unsat if c < CIRCULANT)
    require(max(row0_words.values(), default=0) >= steps - 1, "cluster: row 0 checks not in one word")
    require(builder.later_commits(result, 16), "cluster: the pair does not read a committed check")
    return hard, rel, result


def case_chain(builder, rng, links=3):
    code = builder.code
    meet = [(first, second, delta) for first, second, delta in builder.four_cycles
            if len(set(code.column_rows[first]) & set(code.column_rows[second])) >= 3]
    require(meet, "chain: no 4-cycle whose columns meet in a third row")
    first, second, delta = rng.choice(meet)
    offset = rng.randrange(CIRCULANT)
    errors = [first * CIRCULANT + offset, second * CIRCULANT + (offset + delta) % CIRCULANT]
    taken = builder.checks(errors[0]) | builder.checks(errors[1])
    require(len(taken) == 6, "chain: first pair not a 4-cycle")

    # every further pair shares one check with the pair before it
    for _ in range(links - 1):
        check = rng.choice(sorted(builder.checks(errors[-1]) - builder.checks(errors[-2])))
        errors += builder.linked_pair(rng, check, taken, errors)

    # the last pair owns check 6 of the word that the first pair's second bit writes in row 1
    row1 = [c for bit in errors[:2] for c in builder.checks(bit) if c // CIRCULANT == 1]
    require(len(row1) == 2 and row1[0] // 16 != row1[1] // 16, "chain: first pair not in two row 1 words")
    target = row1[1] // 16 * 16 + 6
    require(target not in taken, "chain: check 6 of the word is taken")
    errors += builder.linked_pair(rng, target, taken, errors, alone=True)
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    pairs = [t for t in result.log if t.decision != "reject" and len(t.ranks) == 2]
    require(result.fixed and len(pairs) == links + 1, "chain: not fixed by one commit per pair")
    both_rows = 0
    for trial, net in builder.commit_toggles(result):
        if len(trial.ranks) == 2:
            a_rows = {c // CIRCULANT for c in builder.checks(trial.bits[0]) & net}
            b_rows = {c // CIRCULANT for c in builder.checks(trial.bits[1]) & net}
            both_rows += len(a_rows & b_rows)
    require(both_rows, "chain: no pair commit with both bits in one row")
    require(len(builder.later_commits(result, 8)) >= links - 1, "chain: commits do not read earlier commits")

    # the first pair is tried in the order built, well before the last pair
    index = {t.bits: t.index for t in pairs}
    last = index.get(tuple(errors[-2:]), index.get(tuple(errors[:-3:-1]), -1))
    require(tuple(errors[:2]) in index and last >= index[tuple(errors[:2])] + 8, "chain: pairs in the wrong order")
    return hard, rel, result


def case_bank_share(builder, rng):
    taken = set()
    errors = []
    for _ in range(rng.randrange(3, 8)):
        errors += builder.four_cycle_pair(rng, taken)
    hard, rel = builder.sector(rng, errors)
    result = builder.run(hard, rel)
    require(builder.fixed_by_pair(result), "bank_share: not fixed by a last pair")
    require(all(len(t.ranks) == 2 for t in result.log if t.decision != "reject"), "bank_share: a single commits")
    return hard, rel, result


def work_case(kind, isolated=0):
    def build(builder, rng):
        taken = set()
        errors = []
        if kind == "pair":
            errors += builder.four_cycle_pair(rng, taken)
        if kind == "unfixable":
            errors += builder.six_cycle_triple(rng, taken)
        if kind == "shared":
            first = builder.isolated(rng, 1, set())[0]
            check = rng.choice(sorted(builder.checks(first)))
            partners = [int(v) for v in builder.code.check_vars[check]
                        if v != first and len(builder.checks(int(v)) & builder.checks(first)) == 1]
            errors += [first, rng.choice(partners)]
            taken |= builder.checks(errors[0]) | builder.checks(errors[1])
        errors += builder.isolated(rng, isolated, taken)
        hard, rel = builder.sector(rng, errors)
        result = builder.run(hard, rel)
        if kind == "clean":
            require(result.initial_u == 0, "work: not clean")
        elif kind in ("single", "shared"):
            require(builder.fixed_by_singles(result), "work: not fixed by singles")
        elif kind == "pair":
            require(builder.fixed_by_pair(result), "work: not fixed by a pair")
        else:
            require(builder.unfixable(result, hard), "work: not unfixable")
        return hard, rel, result
    return build


def scan_case(row, word, low, high, before=()):
    """A row word with exactly two unsatisfied checks, whose higher one alone reaches a bit of the fix.

    The bit v on the word's higher check has each of its three other checks shared with one more error,
    so v is a candidate only through that check. The three errors commit as singles, after which the
    single of v fixes the sector. Isolated errors place the word's lower check and, ahead of the word in
    its row, one nonzero word for each count in before, holding that many checks.
    """
    def build(builder, rng):
        code = builder.code
        base = row * CIRCULANT + 16 * word
        target = base + high
        taken = {base + bit for bit in range(16)}
        places = [base + low]
        lead_words = sorted(rng.sample(range(word), len(before)))
        for index, count in zip(lead_words, before):
            start = row * CIRCULANT + 16 * index
            places += [start + bit for bit in sorted(rng.sample(range(16), count))]
            taken |= {start + bit for bit in range(16)}

        v = int(rng.choice(code.check_vars[target]))
        links = sorted(builder.checks(v) - {target})
        require(not set(links) & taken, "scan: v meets a placed word")
        taken |= builder.checks(v)
        errors = [v]

        # one error on each other check of v, and one on each placed check, their other checks free
        for check in links + places:
            found = [int(bit) for bit in code.check_vars[check]
                     if bit not in errors and not (builder.checks(int(bit)) - {check}) & taken]
            require(found, "scan: no free bit on a check")
            errors.append(rng.choice(found))
            taken |= builder.checks(errors[-1])

        hard, rel = builder.sector(rng, errors)
        rel[v] = 0
        result = builder.run(hard, rel)
        unsat = set(result.unsat)
        words = sorted({c // 16 for c in unsat if c // CIRCULANT == row})
        require({c for c in unsat if c // 16 == base // 16} == {base + low, target}, "scan: word not as placed")
        lead = [row * CIRCULANT // 16 + index for index in lead_words]
        require(words[:len(lead) + 1] == lead + [base // 16], "scan: placed words not first in their row")
        require(builder.checks(v) & unsat == {target}, "scan: v reached through another check")
        require(result.fixed and v in result.log[-1].bits, "scan: not fixed through v")
        return hard, rel, result
    return build

CASES = [
    ("clean", case_clean),
    ("single", case_single),
    ("pair", case_pair),
    ("unfixable", case_unfixable),
    ("exact64", case_exact64),
    ("over64", case_over64),
    ("row64", case_row64),
    ("beat42", case_beat42),
    ("two_in_word", case_two_in_word),
    ("tie", case_tie),
    ("work0", work_case("single", 3)),
    ("work1", work_case("pair", 2)),
    ("work2", work_case("clean")),
    ("work3", work_case("unfixable", 3)),
    ("work4", work_case("single", 16)),
    ("work5", work_case("pair")),
    ("work6", work_case("shared")),
    ("work7", work_case("unfixable", 10)),
    ("work8", case_peak64),
    ("cluster", case_cluster),
    ("chain", case_chain),
    ("bank_share", case_bank_share),
    ("scan_row3", scan_case(3, 1, 2, 3)),
    ("scan_row5", scan_case(5, 31, 1, 6)),
    ("scan_row7", scan_case(7, 4, 5, 12)),
    ("scan_row6a", scan_case(6, 9, 4, 9, before=(4, 1, 1))),
    ("scan_row6b", scan_case(6, 12, 2, 13, before=(5, 1, 1))),
    ("scan_row6c", scan_case(6, 20, 0, 7, before=(6, 2, 1))),
    ("scan_row6d", scan_case(6, 27, 3, 11, before=(4, 1, 1, 1))),
    ("xbar_word", work_case("pair", 8)),
]

# bank_share needs lanes 0 and 2 to ask for one word index in two banks while a third lane holds the
# bank of lane 0, and the model has no lane timing. Its search starts at a draw that showed this timing
# in a simulation of the sector after a core reset, so pick it again after a change to the lanes.
#
# xbar_word is a pair with eight isolated errors, in which the crossbar's merge of equal word indices is
# decisive: a lane granted a word of another lane's bank leaves the sector unfixed. Such a wrong read
# changes a decision in few sectors, so its draw was picked by simulating the 2.0 RTL with the merge
# taking the bank compare of lanes 0 and 2 inverted, over draws 0 to 2,249 of this case, in the second
# bench after the seven scan sectors; 1,957 was the only one that ended differently. Pick it again
# after a change to the lanes or the crossbar.
FIRST_ATTEMPT = {"bank_share": 287, "xbar_word": 1957}


def search(builder, name, build, seed):
    """Retry with derived seeds until the case has its property."""
    first = FIRST_ATTEMPT.get(name, 0)
    for attempt in range(first, first + ATTEMPTS):
        rng = random.Random(f"{seed}:{name}:{attempt}")
        try:
            return build(builder, rng) + (attempt - first + 1,)
        except CaseError as error:
            reason = error
    raise SystemExit(f"{name}: no sector found in {ATTEMPTS} attempts ({reason})")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, help="default: LANES of the RTL package")
    parser.add_argument("--out", default=os.path.join(model.REPO, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args(argv)

    start = time.time()
    lanes = args.lanes or model.read_lanes()
    code = model.make_code(random.Random(f"{args.seed}:code"))
    builder = Builder(code, lanes)
    require(builder.four_cycles, "the code has no 4-cycle, so no pair case can be built")
    os.makedirs(args.out, exist_ok=True)

    # tables, read back through the model
    model.write_hex(os.path.join(args.out, "code_column.hex"), code.column_words(), 16)
    model.write_hex(os.path.join(args.out, "code_row.hex"), code.row_words(), 8)
    require(model.load_code(args.out).shift == code.shift, "tables do not read back")

    print(f"lanes {lanes}, seed {args.seed}")
    print(f"{'case':12s} {'U':>5s} {'fixed':>5s} {'trials':>6s} {'tries':>5s}")
    for name, build in CASES:
        hard, rel, result, tries = search(builder, name, build, args.seed)
        stem = os.path.join(args.out, name)
        model.write_hex(stem + ".in.hex", model.input_words(hard, rel), 15)
        model.write_hex(stem + ".out.hex", model.output_words(result.out), 16)
        model.write_hex(stem + ".exp.hex", result.expected_words(), 8)

        # the written beats must give the same result
        again = model.process(code, *model.parse_input(model.read_hex(stem + ".in.hex")), lanes)
        require(again.expected_words() == result.expected_words()
                and np.array_equal(again.out, result.out), f"{name}: written sector reads back differently")
        print(f"{name:12s} {result.initial_u:5d} {int(result.fixed):5d} {result.trials:6d} {tries:5d}")
    print(f"generated in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
