import filecmp
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import generate_cases  # noqa: E402
import tpd_model as model  # noqa: E402

# the stage's 10-bit input register
STAGE_CODES = range(-512, 512)


def half_away_from_zero(value):
    half = Fraction(abs(value), 2)
    magnitude = int(half + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def table_row(value):
    """The written value of ECO 1 as the specification's table states it, row by row."""
    if value <= -61:
        return -31
    if value <= -1:
        return -((1 - value) // 2)
    if value == 0:
        return 0
    if value <= 60:
        return (value + 1) // 2
    return 31


def test_rounding_formula_over_the_stage_input():
    for value in STAGE_CODES:
        written = model.write_back(value, rounding=True)
        assert written == max(-31, min(31, half_away_from_zero(value))), value
        assert written == table_row(value), value
        assert -31 <= written <= 31


def test_halves_round_away_from_zero_at_both_signs():
    for n in range(30):
        assert model.write_back(2 * n + 1, rounding=True) == n + 1
        assert model.write_back(-2 * n - 1, rounding=True) == -n - 1
    assert model.write_back(61, rounding=True) == 31
    assert model.write_back(-61, rounding=True) == -31
    assert model.write_back(63, rounding=True) == 31
    assert model.write_back(-63, rounding=True) == -31


def test_base_write_back_is_unchanged():
    for value in STAGE_CODES:
        assert model.write_back(value) == max(-32, min(31, value >> 1)), value
    assert model.write_back(-63) == -32
    assert model.write_back(1) == 0


def test_revisions_differ_only_where_the_table_says():
    changed = [value for value in range(-315, 316) if model.write_back(value) != model.write_back(value, rounding=True)]
    assert changed == list(range(-315, -62)) + list(range(1, 62, 2))


def random_lane_inputs(rng):
    codeword = model.encode_codeword([int(bit) for bit in rng.integers(0, 2, 57)])
    channel = [(-1 if bit else 1) * int(v) for bit, v in zip(codeword, rng.integers(0, 8, 64))]
    extrinsic = [int(v) for v in rng.integers(-32, 32, 64)]
    return channel, extrinsic, int(rng.integers(0, 16)), int(rng.integers(0, 64))


def test_lane_switch_defaults_to_the_base():
    rng = np.random.default_rng(21)
    for _ in range(50):
        inputs = random_lane_inputs(rng)
        base = model.chase_lane(*inputs)
        assert base.extrinsic == [model.write_back(e) for e in base.full]
        rounded = model.chase_lane(*inputs, rounding=True)
        assert rounded.decision == base.decision and rounded.full == base.full
        assert rounded.extrinsic == [model.write_back(e, rounding=True) for e in rounded.full]
        assert -32 not in rounded.extrinsic


def test_stage_input_stays_within_its_bound():
    rng = np.random.default_rng(22)
    cases = [random_lane_inputs(rng) for _ in range(200)]
    cases += [(channel, extrinsic, alpha, beta) for _, channel, extrinsic, alpha, beta in generate_cases.corner_cases()]
    for inputs in cases:
        assert max(abs(e) for e in model.chase_lane(*inputs).full) <= 315


def test_rounding_vectors_are_current(tmp_path):
    generate_cases.main(tmp_path, rounding=True)
    cases = ROOT / "tests" / "cases" / "rounding"
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert len(names) == 10 * len(generate_cases.CONFIGS) + 3
    assert not [name for name in names if name.suffix == ".txt" or name.name.endswith((".slots.hex", ".code.hex"))]
    for name in names:
        assert filecmp.cmp(tmp_path / name, cases / name, shallow=False), str(name)
