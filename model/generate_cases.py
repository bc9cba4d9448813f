import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tpd_model as model  # noqa: E402

OUTPUT = Path("tests/cases")
ROUNDING_OUTPUT = OUTPUT / "rounding"
EARLY_STOP_OUTPUT = OUTPUT / "early_stop"

NOISY = (10.0, 1.0)
CLEAN = (30.0, 0.1)
HARD = (9.0, 1.0)
HARD_FRAMES = 4
FRAMES = ["noisy"] * 6 + ["clean", "noisy", "noisy", "noisy"]
INFO_SEED = 1000
CHANNEL_SEED = 2000
RANDOM_LANE_SEED = 3000
RANDOM_LANE_CODEWORDS = 256

CONFIGS = [
    model.Config("default"),
    model.Config("scaled", 0x00000904, 0xFDB97642, 0x100C0804, 0x3F302418),
    model.Config("h1", control=0x00000601),
    model.Config("h2", control=0x00000602),
    model.Config("h3", control=0x00000603),
    model.Config("h5", control=0x00000605),
    model.Config("h0", control=0x00000600),
    model.Config("h12", control=0x0000060C),
]


def hex_digits(value, bits):
    return format(value, "0{}x".format(bits // 4))


def write_lines(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(line + "\n" for line in lines))


def lane_line(channel, extrinsic_in, alpha, beta, decision, extrinsic_out):
    return "".join(
        [
            hex_digits(model.pack_signed(channel, 4), 256),
            hex_digits(model.pack_signed(extrinsic_in, 6), 384),
            hex_digits(alpha, 4),
            hex_digits(beta, 8),
            hex_digits(model.pack_bits(decision), 64),
            hex_digits(model.pack_signed(extrinsic_out, 6), 384),
        ]
    )


def lane_case(channel, extrinsic, alpha, beta, rounding=False):
    result = model.chase_lane(channel, extrinsic, alpha, beta, rounding)
    return result, lane_line(channel, extrinsic, alpha, beta, result.decision, result.extrinsic)


def make_frame(index, kind):
    info_rng = np.random.default_rng(INFO_SEED + index)
    info = [int(bit) for bit in info_rng.integers(0, 2, model.INFO_BITS)]
    frame = model.encode_frame(info)
    signal, background = {"noisy": NOISY, "clean": CLEAN, "hard": HARD}[kind]
    slots = model.slots_for_symbols(model.symbols_from_frame(frame), signal, background, CHANNEL_SEED + index)
    return frame, slots


def raw_errors(frame, slots, llr_scale):
    return int((model.hard_decision(model.demap(slots, llr_scale)) != frame).sum())


def check_frame(name, kind, frame, slots, decoded):
    raw = raw_errors(frame, slots, 6)
    residual = int((model.frame_from_words(decoded.words, decoded.dec_rows) != frame).sum())
    if kind == "clean":
        for llr_scale in range(1, 16):
            assert raw_errors(frame, slots, llr_scale) == 0, "{}: clean frame with raw errors".format(name)
    else:
        assert 0.01 <= raw / model.FRAME_BITS <= 0.03, "{}: raw error rate {} out of range".format(name, raw)
    assert residual == 0, "{}: {} errors left at 8 half-iterations".format(name, residual)
    return raw


# corner codewords
def inputs_for_soft(target, alpha):
    """Channel LLR and stored extrinsic that give soft input target at this alpha, smallest |w| first."""
    for magnitude in range(33):
        for w in (magnitude, -magnitude):
            if not -32 <= w <= 31:
                continue
            for c in range(-7, 8):
                if model.clamp(c + ((alpha * w) >> 3), -63, 63) == target:
                    return c, w
    raise ValueError("soft input {} unreachable at alpha {}".format(target, alpha))


def from_soft(soft, alpha):
    pairs = [inputs_for_soft(y, alpha) for y in soft]
    return [c for c, _ in pairs], [w for _, w in pairs]


def codeword_soft(bits, magnitude):
    return [-magnitude if bit else magnitude for bit in bits]


def corner_cases():
    rng = np.random.default_rng(RANDOM_LANE_SEED - 1)
    codeword = model.encode_codeword([int(bit) for bit in rng.integers(0, 2, 57)])
    cases = []

    # all-zero input
    cases.append(("all_zero", [0] * 64, [0] * 64, 0, 6))
    cases.append(("zero_alpha", [0] * 64, [(-1) ** i * (i % 32) for i in range(64)], 0, 63))

    # equal magnitudes across beats and inside one beat
    soft = codeword_soft(codeword, 10)
    for i in (63, 1, 42, 17, 16, 5, 18, 19):
        soft[i] = -3 if i % 2 else 3
    cases.append(("lrp_ties_spread", *from_soft(soft, 8), 8, 20))
    cases.append(("lrp_ties_all", *from_soft(codeword_soft(codeword, 9), 8), 8, 12))
    cases.append(("lrp_descending", *from_soft([63 - i if codeword[i] == 0 else i - 63 for i in range(64)], 15), 15, 30))

    # two hard errors, every even test pattern a double error
    soft = codeword_soft(codeword, 30)
    for i in (20, 45):
        soft[i] = -soft[i]
    for rank, i in enumerate((3, 11, 30, 58)):
        soft[i] = (rank + 1) * (1 if codeword[i] == 0 else -1)
    cases.append(("even_patterns_invalid", *from_soft(soft, 8), 8, 14))

    # one weak position, competitors at few positions
    soft = codeword_soft(codeword, 38)
    soft[7] = 1 if codeword[7] == 0 else -1
    cases.append(("few_competitors", *from_soft(soft, 8), 8, 40))

    # soft input saturation at both ends
    channel = [7 if bit == 0 else -7 for bit in codeword]
    extrinsic = [31 if bit == 0 else -32 for bit in codeword]
    channel[12] = -channel[12]
    extrinsic[12] = 0
    cases.append(("soft_saturation", channel, extrinsic, 15, 63))

    # write-back saturation and the largest metric
    soft = [63] * 64
    soft[63] = -63
    cases.append(("metric_max", *from_soft(soft, 15), 15, 63))
    cases.append(("extrinsic_saturation", *from_soft(codeword_soft(codeword, 60), 15), 15, 63))

    # syndrome zero, parity odd: the parity position is the error
    soft = codeword_soft(codeword, 25)
    soft[63] = -soft[63] // 5
    cases.append(("error_at_parity", *from_soft(soft, 8), 8, 16))

    # floor of negative products
    extrinsic = [-1 - (i % 5) for i in range(64)]
    channel = [1 if bit == 0 else -1 for bit in codeword]
    cases.append(("negative_floor", channel, extrinsic, 1, 2))
    return cases


def check_corners(results, rounding=False):
    found = dict(results)
    assert found["all_zero"].decision == [0] * 64
    assert found["lrp_ties_spread"].lrp == [1, 5, 16, 17]
    assert found["lrp_ties_all"].lrp == [0, 1, 2, 3]
    assert found["lrp_descending"].lrp == [63, 62, 61, 60]
    assert len(found["even_patterns_invalid"].candidates) == 8
    assert max(metric for _, metric, _ in found["metric_max"].candidates) == 315
    assert 63 in found["metric_max"].soft and -63 in found["metric_max"].soft
    assert 63 in found["soft_saturation"].soft and -63 in found["soft_saturation"].soft
    written = found["extrinsic_saturation"].extrinsic + found["metric_max"].extrinsic
    if rounding:
        assert 31 in written and -31 in written and -32 not in written
    else:
        assert 31 in written and -32 in written
    parity_flips = [flips for _, _, flips in found["error_at_parity"].candidates]
    assert frozenset([63]) in parity_flips


def random_lane_lines(rounding=False):
    rng = np.random.default_rng(RANDOM_LANE_SEED)
    lines = []
    for _ in range(RANDOM_LANE_CODEWORDS):
        codeword = model.encode_codeword([int(bit) for bit in rng.integers(0, 2, 57)])
        channel = [int(v) for v in rng.integers(1, 8, 64)]
        channel = [-c if bit else c for c, bit in zip(channel, codeword)]
        for i in rng.choice(64, size=int(rng.integers(0, 6)), replace=False):
            channel[i] = int(rng.integers(-7, 8))
        extrinsic = [int(v) for v in rng.integers(-32, 32, 64)]
        alpha = int(rng.integers(0, 16))
        beta = int(rng.integers(0, 64))
        lines.append(lane_case(channel, extrinsic, alpha, beta, rounding)[1])
    return lines


def main(output=OUTPUT, rounding=False):
    """With rounding, only the files that depend on the write-back are written: the slots, codes and
    configurations stay those of tests/cases."""
    figures = []

    # configurations
    config_lines = [
        "{} {:08x} {:08x} {:08x} {:08x} {} {}".format(
            config.name, config.control, config.alpha, config.beta_low, config.beta_high,
            config.half_iterations, config.dec_rows,
        )
        for config in CONFIGS
    ]
    if not rounding:
        write_lines(output / "configs.txt", config_lines)

    # frames
    for index, kind in enumerate(FRAMES):
        name = "frame_{:02d}".format(index)
        frame, slots = make_frame(index, kind)
        if not rounding:
            write_lines(output / (name + ".slots.hex"), [hex_digits(model.pack_slots(counts), 192) for counts in slots])
            write_lines(output / (name + ".code.hex"), [hex_digits(model.pack_bits(row), 64) for row in frame])
        for config in CONFIGS:
            decoded = model.decode_frame(model.demap(slots, config.llr_scale), config, trace=(index == 0),
                                         rounding=rounding)
            write_lines(output / "{}.{}.dec.hex".format(name, config.name), [hex_digits(w, 64) for w in decoded.words])
            if config.name == "default":
                raw = check_frame(name, kind, frame, slots, decoded)
                figures.append("{} {} raw errors {}".format(name, kind, raw))
                if index == 0:
                    lines = []
                    for h in (0, 1):
                        for record in decoded.lanes[h]:
                            lines.append(lane_line(**record))
                    write_lines(output / "lane" / "frame_00.default.hex", lines)

    # lane corners and random codewords
    results = []
    lines = []
    for name, channel, extrinsic, alpha, beta in corner_cases():
        result, line = lane_case(channel, extrinsic, alpha, beta, rounding)
        results.append((name, result))
        lines.append(line)
    check_corners(results, rounding)
    write_lines(output / "lane" / "corner.hex", lines)
    write_lines(output / "lane" / "random.hex", random_lane_lines(rounding))

    for line in figures:
        print(line)


def early_stop_cases(output=EARLY_STOP_OUTPUT):
    """Vectors of the second ECO, which is taken on the first: rounding and early stop. The frames of
    tests/cases are decoded again, hard frames that never stop follow them, and stops.txt gives the
    half-iterations that each frame decodes."""
    frames = FRAMES + ["hard"] * HARD_FRAMES
    stops = []
    decoded_default = {}
    for index, kind in enumerate(frames):
        name = "frame_{:02d}".format(index)
        frame, slots = make_frame(index, kind)
        if kind == "hard":
            write_lines(output / (name + ".slots.hex"), [hex_digits(model.pack_slots(counts), 192) for counts in slots])
            write_lines(output / (name + ".code.hex"), [hex_digits(model.pack_bits(row), 64) for row in frame])
        for config in CONFIGS:
            decoded = model.decode_frame(model.demap(slots, config.llr_scale), config, rounding=True, early_stop=True)
            write_lines(output / "{}.{}.dec.hex".format(name, config.name), [hex_digits(w, 64) for w in decoded.words])
            stops.append("{} {} {} {}".format(name, config.name, decoded.half_iterations, decoded.dec_rows))
            assert decoded.stopped == (decoded.half_iterations < config.half_iterations)
            if config.name == "default":
                decoded_default[name] = decoded.half_iterations
                if kind != "hard":
                    check_frame(name, kind, frame, slots, decoded)
                residual = int((model.frame_from_words(decoded.words, decoded.dec_rows) != frame).sum())
                print("{} {} raw errors {}, {} half-iterations, {} errors left".format(
                    name, kind, raw_errors(frame, slots, 6), decoded.half_iterations, residual))
    write_lines(output / "stops.txt", stops)

    # the bench needs frames that stop at the earliest point, later and never
    counts = [decoded_default["frame_{:02d}".format(index)] for index in range(len(frames))]
    assert 4 in counts[:len(FRAMES)] and {5, 6, 7} & set(counts[:len(FRAMES)])
    assert all(count == 8 for count in counts[len(FRAMES):]), "a hard frame stops"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="writes the test vectors from the reference model")
    parser.add_argument("output", nargs="?", type=Path,
                        help="folder to write, tests/cases by default and tests/cases/rounding with --rounding")
    parser.add_argument("--rounding", action="store_true",
                        help="the write-back of the first ECO (rounding half away from zero, saturation at 31)")
    parser.add_argument("--early-stop", action="store_true",
                        help="the second ECO with the first, into tests/cases/early_stop by default")
    options = parser.parse_args()
    if options.early_stop:
        early_stop_cases(options.output or EARLY_STOP_OUTPUT)
    else:
        main(options.output or (ROUNDING_OUTPUT if options.rounding else OUTPUT), options.rounding)
