import filecmp
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import generate_cases  # noqa: E402
import tpd_model as model  # noqa: E402


def hard_is_codeword(result):
    return model.is_codeword(model.hard_decision(result.soft).tolist())


def lane_vector_results(path):
    for line in path.read_text().split():
        value = int(line, 16)
        channel = [((value >> (844 + 4 * i)) & 0xF) - (16 if (value >> (844 + 4 * i + 3)) & 1 else 0) for i in range(64)]
        extrinsic = [((value >> (460 + 6 * i)) & 0x3F) - (64 if (value >> (460 + 6 * i + 5)) & 1 else 0) for i in range(64)]
        alpha = (value >> 456) & 0xF
        beta = (value >> 448) & 0x3F
        yield model.chase_lane(channel, extrinsic, alpha, beta)


# the lanes test that the hard input is a codeword, which is the rule's condition
def test_settled_means_hard_input_is_a_codeword():
    checked = 0
    for name in ("corner.hex", "random.hex", "frame_00.default.hex"):
        for result in lane_vector_results(ROOT / "tests" / "cases" / "lane" / name):
            assert model.settled(result) == hard_is_codeword(result)
            checked += 1
    rng = np.random.default_rng(21)
    for _ in range(2000):
        codeword = model.encode_codeword([int(bit) for bit in rng.integers(0, 2, 57)])
        channel = [(-1 if bit else 1) * int(v) for bit, v in zip(codeword, rng.integers(0, 8, 64))]
        for i in rng.choice(64, size=int(rng.integers(0, 3)), replace=False):
            channel[i] = -channel[i]
        result = model.chase_lane(channel, [0] * 64, 0, int(rng.integers(0, 64)), True)
        assert model.settled(result) == hard_is_codeword(result)
        checked += 1
    assert checked > 2000


def clean_frame():
    return generate_cases.make_frame(6, "clean")


# a stop only shortens the frame: the words are those of the same count without it
def test_stop_truncates_the_frame():
    frame, slots = clean_frame()
    llrs = model.demap(slots, 6)
    for control in (0x608, 0x607, 0x605):
        config = model.Config(control=control)
        stopped = model.decode_frame(llrs, config, rounding=True, early_stop=True)
        assert stopped.stopped and stopped.half_iterations == 4 and stopped.dec_rows == 0
        plain = model.decode_frame(llrs, model.Config(control=0x600 | stopped.half_iterations), rounding=True)
        assert stopped.words == plain.words
        assert (model.frame_from_words(stopped.words, stopped.dec_rows) == frame).all()


def test_no_stop_below_five_half_iterations():
    _, slots = clean_frame()
    llrs = model.demap(slots, 6)
    for count in range(1, 5):
        config = model.Config(control=0x600 | count)
        decoded = model.decode_frame(llrs, config, rounding=True, early_stop=True)
        plain = model.decode_frame(llrs, config, rounding=True)
        assert not decoded.stopped and decoded.half_iterations == count
        assert decoded.words == plain.words and decoded.dec_rows == config.dec_rows


def test_switch_off_is_the_base():
    frame, slots = generate_cases.make_frame(1, "noisy")
    llrs = model.demap(slots, 6)
    base = model.decode_frame(llrs, model.Config(), trace=True)
    switched = model.decode_frame(llrs, model.Config(), trace=True, early_stop=False)
    assert base.words == switched.words and base.half_iterations == 8 and not switched.stopped
    stopped = model.decode_frame(llrs, model.Config(), trace=True, early_stop=True)
    assert stopped.half_iterations < 8 and len(stopped.lanes) == stopped.half_iterations
    assert stopped.soft_written[-1] is None and stopped.soft_written[-2] is not None


def test_early_stop_vectors_are_current(tmp_path):
    generate_cases.early_stop_cases(tmp_path)
    cases = ROOT / "tests" / "cases" / "early_stop"
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert len(names) == 14 * len(generate_cases.CONFIGS) + 2 * generate_cases.HARD_FRAMES + 1
    for name in names:
        assert filecmp.cmp(tmp_path / name, cases / name, shallow=False), str(name)
