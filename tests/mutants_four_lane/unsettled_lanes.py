#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import generate_cases as cases  # noqa: E402
import tpd_model as model  # noqa: E402

LANES = 4


def unsettled_codewords(slots, config):
    """Codewords that are not settled in each half-iteration that the early stop judges."""
    channel = [[int(v) for v in row] for row in model.demap(slots, config.llr_scale)]
    last = config.half_iterations - 1
    stored = [[0] * model.SIZE for _ in range(model.SIZE)]
    judged = []
    h = 0
    while h <= last:
        rows = h % 2 == 0
        written = [[0] * model.SIZE for _ in range(model.SIZE)]
        unsettled = []
        for k in range(model.SIZE):
            column = [channel[i][k] for i in range(model.SIZE)]
            extrinsic = stored[k] if rows else [stored[i][k] for i in range(model.SIZE)]
            result = model.chase_lane(channel[k] if rows else column, extrinsic, config.alphas[h], config.betas[h],
                                      rounding=True)
            if not model.settled(result):
                unsettled.append(k)
            for i in range(model.SIZE):
                if rows:
                    written[k][i] = result.extrinsic[i]
                else:
                    written[i][k] = result.extrinsic[i]
        if model.EARLY_STOP_FIRST <= h < last - 1:
            judged.append((h, unsettled))
            if not unsettled:
                last = h + 1
        stored = written
        h += 1
    return judged


# lane j of four decodes codewords 4g + j
kinds = cases.FRAMES + ["hard"] * cases.HARD_FRAMES
for index, kind in enumerate(kinds):
    _, slots = cases.make_frame(index, kind)
    for config in cases.CONFIGS:
        for h, unsettled in unsettled_codewords(slots, config):
            if unsettled:
                lanes = sorted({k % LANES for k in unsettled})
                listed = " ".join(str(k) for k in unsettled) if len(unsettled) <= 8 else "..."
                print(f"frame_{index:02d} {config.name} half-iteration {h + 1}: {len(unsettled)} unsettled "
                      f"({listed}), lanes {' '.join(str(j) for j in lanes)}")
