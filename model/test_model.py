#!/usr/bin/env python3
import glob
import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import ppu_model as model  # noqa: E402

CASES = os.path.join(model.REPO, "tests", "cases")

# The patched copy of an ECO has no cases of its own, and runs from the project's root as the bench does.
if not os.path.isdir(CASES):
    CASES = os.path.join("tests", "cases")
NAMES = [name for name, _ in gen_cases.CASES]


def stored_code():
    return model.load_code(CASES)


def rolled_syndrome(code, hard):
    """Syndrome straight from the circulant rule, without the model's index tables."""
    columns = np.asarray(hard, dtype=np.uint8).reshape(model.COLUMNS, model.CIRCULANT)
    syndrome = np.zeros((model.ROWS, model.CIRCULANT), dtype=np.uint8)
    for (row, column), shift in code.shift.items():
        syndrome[row] ^= np.roll(columns[column], -shift)
    return syndrome.ravel()


def case_files(name):
    stem = os.path.join(CASES, name)
    return stem + ".in.hex", stem + ".out.hex", stem + ".exp.hex"


def run_case(code, name):
    hard, rel = model.parse_input(model.read_hex(case_files(name)[0]))
    return hard, rel, model.process(code, hard, rel, model.read_lanes())


# TABLES AND CODE

def test_tables_agree():
    code = stored_code()
    columns = model.read_hex(os.path.join(CASES, "code_column.hex"))
    rows = model.read_hex(os.path.join(CASES, "code_row.hex"))
    assert len(columns) == model.COLUMN_WORDS and len(rows) == model.ROW_WORDS
    assert not any(columns[model.COLUMNS:]) and not any(rows[model.ROWS * model.ROW_WORDS_PER_ROW:])
    assert all(len(code.column_rows[c]) == 4 for c in range(model.COLUMNS))
    assert all(len(code.row_columns[r]) == 36 for r in range(model.ROWS))
    assert code.column_words() == columns and code.row_words() == rows

    # the generator seed rebuilds the stored tables
    rebuilt = model.make_code(random.Random(f"{gen_cases.SEED}:code"))
    assert rebuilt.shift == code.shift


def test_inconsistent_tables_rejected():
    code = stored_code()
    rows = code.row_words()
    rows[0] ^= 1
    try:
        model.Code.from_tables(code.column_words(), rows)
    except ValueError:
        return
    raise AssertionError("a row table shift that differs from the column table was accepted")


def test_codewords_have_zero_syndrome():
    code = stored_code()
    builder = gen_cases.Builder(code, 8)
    rng = random.Random(1)
    for _ in range(10):
        bits = builder.codeword(rng)
        assert not rolled_syndrome(code, bits).any()
    bits = builder.codeword(rng, include=(0,), exclude=(1,))
    assert bits[:model.CIRCULANT].all() and not bits[model.CIRCULANT:2 * model.CIRCULANT].any()


def test_syndrome_matches_circulant_rule():
    code = stored_code()
    for name in ("unfixable", "row64", "beat42"):
        hard, _ = model.parse_input(model.read_hex(case_files(name)[0]))
        assert np.array_equal(code.syndrome(hard), rolled_syndrome(code, hard))


# FORMATS

def test_link_field_layout():
    hard = np.zeros(model.BITS, dtype=np.uint8)
    rel = np.zeros(model.BITS, dtype=np.uint8)
    hard[13], rel[13] = 1, 7
    rel[35] = 15
    words = model.input_words(hard, rel)
    assert words[1] == 0x17 << 5 and words[2] == 0xF << 55 and words[0] == 0
    assert all(np.array_equal(a, b) for a, b in zip(model.parse_input(words), (hard, rel)))

    bits = np.zeros(model.BITS, dtype=np.uint8)
    bits[64 * 3 + 5] = 1
    bits[64 * 575 + 63] = 1
    words = model.output_words(bits)
    assert words[3] == 1 << 5 and words[575] == 1 << 63 and sum(map(bool, words)) == 2


def test_case_file_shapes():
    for name in NAMES:
        for path, lines, digits in zip(case_files(name), (3072, 576, 3), (15, 16, 8)):
            with open(path) as handle:
                text = handle.read().split("\n")
            assert text[-1] == "" and len(text) == lines + 1, path
            assert all(len(line) == digits and int(line, 16) >= 0 for line in text[:-1]), path


# TRIAL ORDER

def test_trial_order_example():
    order = model.trial_list(32, 8)
    assert len(order) == 256
    assert all(len(t) == 1 for t in order[:32]) and all(len(t) == 2 for t in order[32:])
    pairs = order[32:]
    assert pairs[210] == (0, 29) and pairs[209][0] + pairs[209][1] == 28
    assert order[-1] == (13, 16)
    for lanes in range(4, 11):
        order = model.trial_list(32, lanes)
        keys = [(len(t), sum(t), t[0]) for t in order]
        assert len(order) == 32 * lanes and keys == sorted(keys) and len(set(order)) == len(order)
    assert len(model.trial_list(3, 8)) == 3 + 3


def test_pair_sharing_a_check():
    hard, rel, result = run_case(stored_code(), "pair")
    last = result.log[-1]
    shared = set(result.ranked[last.ranks[0]].checks) & set(result.ranked[last.ranks[1]].checks)
    assert len(shared) == 2 and last.u_before == 4 and last.u_after == 0


# PROCESSING

def test_unsatisfied_count_stays_even():
    code = stored_code()
    for name in NAMES:
        _, _, result = run_case(code, name)
        assert result.initial_u % 2 == 0
        for trial in result.log:
            assert trial.u_before % 2 == 0 and trial.u_after % 2 == 0
            assert trial.u_after >= trial.u_before or trial.decision in ("commit", "fix")


def test_undo_restores_input():
    code = stored_code()
    for name in NAMES:
        hard, _, result = run_case(code, name)
        if result.fixed:
            assert not code.syndrome(result.out).any()
        else:
            assert np.array_equal(result.out, hard), name
            assert np.array_equal(result.syndrome, code.syndrome(hard)), name
            assert result.initial_u > model.MAX_UNSAT or result.trials > 0, name


def test_cases_match_model():
    code = stored_code()
    for name in NAMES:
        _, out_path, exp_path = case_files(name)
        _, _, result = run_case(code, name)
        assert model.read_hex(exp_path) == result.expected_words(), name
        assert model.read_hex(out_path) == model.output_words(result.out), name


def test_bypass_passes_through():
    code = stored_code()
    for name in ("clean", "single", "pair", "unfixable", "exact64", "over64"):
        hard, rel, normal = run_case(code, name)
        result = model.process(code, hard, rel, model.read_lanes(), bypass=True)
        assert np.array_equal(result.out, hard), name
        assert result.initial_u == normal.initial_u and result.trials == 0 and not result.log, name
        assert result.fixed == (normal.initial_u == 0), name
        assert result.expected_words() == [int(normal.initial_u == 0), normal.last_unsat, 0], name

    # the stored outputs of a clean sector and of one over 64 are its input already
    for name in ("clean", "over64"):
        hard, rel, normal = run_case(code, name)
        bypassed = model.process(code, hard, rel, model.read_lanes(), bypass=True)
        assert model.output_words(bypassed.out) == model.read_hex(case_files(name)[1]), name
        assert bypassed.expected_words() == normal.expected_words(), name

    # the received sector is not changed
    hard, rel, _ = run_case(code, "single")
    kept = hard.copy()
    model.process(code, hard, rel, model.read_lanes(), bypass=True)
    assert np.array_equal(hard, kept)


def test_case_properties():
    code = stored_code()
    lanes = model.read_lanes()
    expected = {name: run_case(code, name)[2] for name in NAMES}
    assert expected["clean"].initial_u == 0 and expected["clean"].fixed
    assert expected["single"].fixed and expected["single"].trials == 1
    assert len(expected["pair"].log[-1].ranks) == 2 and expected["pair"].fixed
    assert not expected["unfixable"].fixed and expected["unfixable"].trials == 32 * lanes
    assert len(expected["unfixable"].flip_log) > 1
    assert expected["exact64"].initial_u == 64 and expected["exact64"].trials > 0
    assert expected["over64"].initial_u > 64 and expected["over64"].trials == 0
    assert expected["row64"].initial_u == 64 and len({c // 512 for c in expected["row64"].unsat}) == 1
    assert sum(expected[f"work{i}"].initial_u == 64 for i in range(9)) == 2
    peak = expected["work8"]
    assert peak.initial_u == 64 and not peak.fixed and peak.trials == 32 * lanes
    assert len({c // 512 for c in peak.unsat}) == 8 and len(peak.flip_log) > 1
    shared = expected["bank_share"]
    assert shared.fixed and all(len(t.ranks) == 2 for t in shared.log if t.decision != "reject")


TESTS = [value for key, value in sorted(globals().items()) if key.startswith("test_")]

if __name__ == "__main__":
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"pass  {test.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL  {test.__name__}")
            traceback.print_exc()
    print(f"{len(TESTS) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
