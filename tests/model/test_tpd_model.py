import filecmp
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import generate_cases  # noqa: E402
import tpd_model as model  # noqa: E402


def random_codeword(rng):
    return model.encode_codeword([int(bit) for bit in rng.integers(0, 2, 57)])


def test_columns_follow_the_polynomial():
    assert [model.col(i) for i in range(8)] == [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x03, 0x06]
    assert model.col(27) == 0x0E
    assert model.col(63) == 0
    assert sorted(model.COLUMNS[:63]) == list(range(1, 64))


def test_single_information_bit():
    bits = model.encode_codeword([1] + [0] * 56)
    assert [i for i, bit in enumerate(bits) if bit] == [0, 1, 6, 63]


def test_frame_rows_and_columns_are_codewords():
    rng = np.random.default_rng(7)
    info = [int(bit) for bit in rng.integers(0, 2, model.INFO_BITS)]
    frame = model.encode_frame(info)
    assert all(model.is_codeword(list(frame[r, :])) for r in range(64))
    assert all(model.is_codeword(list(frame[:, c])) for c in range(64))
    assert model.info_from_frame(frame) == info
    assert frame[6 + 100 // 57, 6 + 100 % 57] == info[100]


def test_symbol_bit_order_and_last_symbol():
    frame = np.zeros((64, 64), dtype=np.int64)
    frame[0, 0] = 1
    frame[0, 4] = 1
    frame[63, 63] = 1
    symbols = model.symbols_from_frame(frame)
    assert len(symbols) == 820
    assert symbols[0] == 0b10001
    assert symbols[819] == 0b10000


def test_demapper_worked_symbol():
    counts = [1] * 32
    counts[22] = 6
    counts[3] = 4
    assert model.demap_symbol(counts, 6) == [-1, 2, -1, -2, 1]
    assert model.demap_symbol([0] * 16 + [63] + [0] * 15, 15) == [-7, 7, 7, 7, 7]


def test_lane_corrects_every_single_error():
    rng = np.random.default_rng(11)
    codeword = random_codeword(rng)
    for position in range(64):
        channel = [-5 if bit else 5 for bit in codeword]
        channel[position] = -channel[position] // 5
        result = model.chase_lane(channel, [0] * 64, 0, 6)
        assert result.decision == codeword


def test_lane_corrects_double_error_in_weak_positions():
    rng = np.random.default_rng(12)
    codeword = random_codeword(rng)
    channel = [-6 if bit else 6 for bit in codeword]
    for position in (9, 40):
        channel[position] = 2 if codeword[position] else -2
    result = model.chase_lane(channel, [0] * 64, 0, 6)
    assert result.decision == codeword


def hand_worked_channel():
    channel = [7] * 64
    channel[1] = -2
    channel[2] = 3
    channel[3] = 4
    channel[6] = 5
    return channel


def test_chase_hand_worked():
    # LRP 1, 2, 3, 6; valid t = 0, 1, 3, 5, 9 (flip 1, metric 2), 6 (2, 3, 27: 14), 10 (2, 6, 12: 15),
    # 12 (3, 6, 32: 16), 15 (1, 2, 3, 6, 18: 21)
    result = model.chase_lane(hand_worked_channel(), [0] * 64, 0, 11)
    assert result.lrp == [1, 2, 3, 6]
    assert [t for t, _, _ in result.candidates] == [0, 1, 3, 5, 6, 9, 10, 12, 15]
    assert result.choice == 0
    assert result.decision == [0] * 64
    expected = [5] * 64
    for position, value in {1: 7, 2: 4, 3: 4, 27: 2, 6: 4, 12: 3, 32: 3, 18: 6}.items():
        expected[position] = value
    assert result.extrinsic == expected


def test_chase_hand_worked_complement_floors():
    channel = [-c for c in hand_worked_channel()]
    result = model.chase_lane(channel, [0] * 64, 0, 11)
    assert result.decision == [1] * 64
    expected = [-6] * 64
    for position, value in {1: -7, 2: -5, 3: -4, 27: -3, 6: -4, 12: -3, 32: -4, 18: -6}.items():
        expected[position] = value
    assert result.extrinsic == expected


def test_soft_input_uses_alpha_and_floor():
    channel = [7] * 64
    extrinsic = [0] * 64
    channel[0] = 0
    extrinsic[0] = -1
    channel[1] = 7
    extrinsic[1] = 31
    channel[2] = -7
    extrinsic[2] = -32
    result = model.chase_lane(channel, extrinsic, 15, 0)
    assert result.soft[:3] == [-2, 63, -63]


def test_no_candidate_is_never_invalid_everywhere():
    rng = np.random.default_rng(13)
    for _ in range(200):
        channel = [int(v) for v in rng.integers(-7, 8, 64)]
        result = model.chase_lane(channel, [0] * 64, 0, 6)
        assert len(result.candidates) >= 8


def test_half_iteration_clamp():
    assert model.Config(control=0x600).half_iterations == 1
    assert model.Config(control=0x60C).half_iterations == 8
    assert model.Config(control=0x605).dec_rows == 1
    assert model.Config().alphas[:4] == [0, 3, 5, 8]
    assert model.Config().betas == [6, 10, 14, 18, 22, 26, 30, 34]


def test_frame_decode_with_errors():
    rng = np.random.default_rng(14)
    frame = model.encode_frame([int(bit) for bit in rng.integers(0, 2, model.INFO_BITS)])
    llrs = np.where(frame == 1, -4, 4)
    for row, column in rng.integers(0, 64, (40, 2)):
        llrs[row, column] = -llrs[row, column] // 2
    for control in (0x608, 0x603):
        decoded = model.decode_frame(llrs, model.Config(control=control), trace=True)
        assert (model.frame_from_words(decoded.words, decoded.dec_rows) == frame).all()
        assert decoded.soft_written[-1] is None
        assert len(decoded.lanes) == decoded.half_iterations


def test_vectors_are_current(tmp_path):
    generate_cases.main(tmp_path)
    cases = ROOT / "tests" / "cases"
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert names
    for name in names:
        assert filecmp.cmp(tmp_path / name, cases / name, shallow=False), str(name)
