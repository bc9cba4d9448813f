import sys
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import generate_cases  # noqa: E402
import tpd_model as model  # noqa: E402

STOP_OFF = 0x1000


def vector_words(folder, frame, config):
    path = ROOT / "tests" / "cases" / folder / "{}.{}.dec.hex".format(frame, config.name)
    return [int(line, 16) for line in path.read_text().split()]


def test_switch_is_control_bit_12():
    assert model.Config().early_stop_off == 0
    switched = model.Config(control=model.RESET_CONTROL | STOP_OFF)
    assert switched.early_stop_off == 1
    assert switched.half_iterations == 8 and switched.llr_scale == 6


# with the switch on, a frame decodes as the first ECO does: the vectors of tests/cases/rounding
def test_switch_on_gives_the_first_eco():
    stopped_before = 0
    for index, kind in enumerate(generate_cases.FRAMES):
        frame = "frame_{:02d}".format(index)
        _, slots = generate_cases.make_frame(index, kind)
        for config in generate_cases.CONFIGS:
            switched = replace(config, control=config.control | STOP_OFF)
            llrs = model.demap(slots, config.llr_scale)
            decoded = model.decode_frame(llrs, switched, rounding=True, early_stop=True)
            assert not decoded.stopped and decoded.half_iterations == config.half_iterations
            assert decoded.dec_rows == config.dec_rows
            assert decoded.words == vector_words("rounding", frame, config), (frame, config.name)
            if config.name == "default":
                plain = model.decode_frame(llrs, config, rounding=True, early_stop=True)
                stopped_before += plain.stopped
    assert stopped_before >= 5


# with the switch off, the second ECO's vectors, stops included
def test_switch_off_gives_the_second_eco():
    for index in (1, 6, 8):
        frame = "frame_{:02d}".format(index)
        _, slots = generate_cases.make_frame(index, generate_cases.FRAMES[index])
        config = generate_cases.CONFIGS[0]
        decoded = model.decode_frame(model.demap(slots, config.llr_scale), config, rounding=True, early_stop=True)
        assert decoded.stopped
        assert decoded.words == vector_words("early_stop", frame, config)
