from dataclasses import dataclass

import numpy as np

SIZE = 64
INFO_PER_CODEWORD = 57
INFO_BITS = INFO_PER_CODEWORD * INFO_PER_CODEWORD
FRAME_BITS = SIZE * SIZE
SYMBOLS = 820
SLOTS = 32
SLOT_MAX = 63
POLYNOMIAL = 0b1000011
LLR_MAX = 7
SOFT_MAX = 63
EXTRINSIC_LOW = -32
EXTRINSIC_HIGH = 31
ROUNDED_LIMIT = 31
PATTERNS = 16

RESET_CONTROL = 0x00000608
RESET_ALPHA = 0xFFEB8530
RESET_BETA_LOW = 0x120E0A06
RESET_BETA_HIGH = 0x221E1A16


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# parity-check columns: col(i) = alpha^i for i < 63, col(63) = 0
def _powers_of_alpha():
    powers = []
    value = 1
    for _ in range(63):
        powers.append(value)
        value <<= 1
        if value & 0x40:
            value ^= POLYNOMIAL
    return powers


ALPHA_POWERS = _powers_of_alpha()
COLUMNS = ALPHA_POWERS + [0]
POSITION_OF_SYNDROME = {value: i for i, value in enumerate(ALPHA_POWERS)}


def col(i):
    return COLUMNS[i]


def syndrome_and_parity(bits):
    syndrome = 0
    parity = 0
    for i, bit in enumerate(bits):
        if bit:
            syndrome ^= COLUMNS[i]
            parity ^= 1
    return syndrome, parity


def is_codeword(bits):
    return syndrome_and_parity(bits) == (0, 0)


def encode_codeword(info):
    """Systematic extended BCH(64,57) codeword: info bit k at position 6 + k."""
    assert len(info) == INFO_PER_CODEWORD
    bits = [0] * SIZE
    for k, bit in enumerate(info):
        bits[6 + k] = int(bit) & 1

    # check bits are the syndrome of the information part, since col(b) = x^b for b < 6
    remainder, _ = syndrome_and_parity(bits)
    for b in range(6):
        bits[b] = (remainder >> b) & 1
    bits[63] = sum(bits[:63]) & 1
    return bits


def encode_frame(info_bits):
    """Product-code frame as a 64 x 64 array of bits, frame[row][column]."""
    assert len(info_bits) == INFO_BITS
    frame = np.zeros((SIZE, SIZE), dtype=np.int64)
    for q, bit in enumerate(info_bits):
        frame[6 + q // INFO_PER_CODEWORD, 6 + q % INFO_PER_CODEWORD] = int(bit) & 1

    # rows 6..62 first, then every column
    for row in range(6, 63):
        frame[row, :] = encode_codeword(list(frame[row, 6:63]))
    for column in range(SIZE):
        frame[:, column] = encode_codeword(list(frame[6:63, column]))
    return frame


def info_from_frame(frame):
    return [int(frame[6 + q // INFO_PER_CODEWORD, 6 + q % INFO_PER_CODEWORD]) for q in range(INFO_BITS)]


def symbols_from_frame(frame):
    """Slot index k of symbols 0..819; frame bit 5m + j is bit 4 - j of k."""
    flat = [int(bit) for bit in np.asarray(frame).reshape(-1)] + [0] * 4
    symbols = []
    for m in range(SYMBOLS):
        k = 0
        for j in range(5):
            k = (k << 1) | flat[5 * m + j]
        symbols.append(k)
    return symbols


def slots_for_symbols(symbols, signal_mean, background_mean, seed):
    """Photon counts, 820 x 32: Poisson counts clipped to 63, one generator call per frame."""
    rng = np.random.default_rng(seed)
    means = np.full((len(symbols), SLOTS), float(background_mean))
    means[np.arange(len(symbols)), symbols] = float(signal_mean)
    return np.minimum(rng.poisson(means), SLOT_MAX).astype(np.int64)


def demap_symbol(counts, llr_scale):
    """LLRs of symbol bits 4..0, that is of frame bits 5m..5m+4 in order."""
    llrs = []
    for b in (4, 3, 2, 1, 0):
        zero = max(counts[k] for k in range(SLOTS) if not (k >> b) & 1)
        one = max(counts[k] for k in range(SLOTS) if (k >> b) & 1)
        diff = int(zero) - int(one)
        llrs.append(clamp((diff * llr_scale + 8) >> 4, -LLR_MAX, LLR_MAX))
    return llrs


def demap(slots, llr_scale):
    """Channel LLRs of a frame as a 64 x 64 array, llr[row][column]; symbol 819 keeps only its bit 4."""
    assert len(slots) == SYMBOLS
    flat = []
    for counts in slots:
        flat.extend(demap_symbol(list(counts), llr_scale))
    return np.array(flat[:FRAME_BITS], dtype=np.int64).reshape(SIZE, SIZE)


def hard_decision(values):
    return (np.asarray(values) < 0).astype(np.int64)


@dataclass(frozen=True)
class Config:
    """Register values of one configuration; the core clamps the half-iteration count."""

    name: str = "default"
    control: int = RESET_CONTROL
    alpha: int = RESET_ALPHA
    beta_low: int = RESET_BETA_LOW
    beta_high: int = RESET_BETA_HIGH

    @property
    def count_field(self):
        return self.control & 0xF

    @property
    def half_iterations(self):
        return clamp(self.count_field, 1, 8)

    @property
    def llr_scale(self):
        return (self.control >> 8) & 0xF

    @property
    def early_stop_off(self):
        return (self.control >> 12) & 1

    @property
    def alphas(self):
        return [(self.alpha >> (4 * h)) & 0xF for h in range(8)]

    @property
    def betas(self):
        low = [(self.beta_low >> (8 * h)) & 0x3F for h in range(4)]
        high = [(self.beta_high >> (8 * h)) & 0x3F for h in range(4)]
        return low + high

    @property
    def dec_rows(self):
        return self.half_iterations % 2


def write_back(e, rounding=False):
    """Written extrinsic value of e: the base floors e / 2 and saturates to -32..31; with rounding (the
    first ECO) e / 2 is rounded half away from zero and saturated to -31..31."""
    if rounding:
        magnitude = (abs(e) + 1) >> 1
        return clamp(magnitude if e >= 0 else -magnitude, -ROUNDED_LIMIT, ROUNDED_LIMIT)
    return clamp(e >> 1, EXTRINSIC_LOW, EXTRINSIC_HIGH)


@dataclass
class LaneResult:
    decision: list
    extrinsic: list
    full: list
    soft: list
    lrp: list
    candidates: list
    choice: int


def chase_lane(channel, extrinsic, alpha, beta, rounding=False):
    """One Chase-II codeword: channel LLRs and stored extrinsics in, decision bits and new extrinsics out.

    rounding selects the write-back of the first ECO; the default is the base design's.
    """
    soft = [clamp(c + ((alpha * w) >> 3), -SOFT_MAX, SOFT_MAX) for c, w in zip(channel, extrinsic)]
    hard = [1 if y < 0 else 0 for y in soft]
    magnitude = [abs(y) for y in soft]
    syndrome, parity = syndrome_and_parity(hard)

    # least reliable positions, ties to the lower index
    lrp = sorted(range(SIZE), key=lambda i: (magnitude[i], i))[:4]

    # test patterns and their candidates: (t, metric, flipped positions)
    candidates = []
    for t in range(PATTERNS):
        flips = {lrp[k] for k in range(4) if (t >> k) & 1}
        pattern_syndrome = syndrome
        for i in flips:
            pattern_syndrome ^= COLUMNS[i]
        pattern_parity = parity ^ (len(flips) & 1)
        if pattern_parity:
            error = 63 if pattern_syndrome == 0 else POSITION_OF_SYNDROME[pattern_syndrome]
            flips ^= {error}
        elif pattern_syndrome:
            continue
        candidates.append((t, sum(magnitude[i] for i in flips), frozenset(flips)))

    # decision, lowest metric then lowest t
    if candidates:
        choice, best_metric, best_flips = min(candidates, key=lambda entry: (entry[1], entry[0]))
    else:
        choice, best_metric, best_flips = -1, 0, frozenset()
    decision = list(hard)
    for i in best_flips:
        decision[i] ^= 1

    # competitor metric per position
    competitor = [None] * SIZE
    for _, metric, flips in candidates:
        for i in flips ^ best_flips:
            if competitor[i] is None or metric < competitor[i]:
                competitor[i] = metric

    # extrinsic and write-back
    full = []
    for j in range(SIZE):
        sign = -1 if decision[j] else 1
        if competitor[j] is None:
            e = sign * beta
        else:
            e = sign * (competitor[j] - best_metric) - soft[j]
        full.append(e)
    written = [write_back(e, rounding) for e in full]
    return LaneResult(decision, written, full, soft, lrp, candidates, choice)


def settled(result):
    """The codeword's decision equals its hard input, and the hard input's syndrome is zero."""
    hard = hard_decision(result.soft).tolist()
    return result.decision == hard and syndrome_and_parity(hard)[0] == 0


# early stop: a half-iteration from this one on that leaves every codeword settled makes the next one the last
EARLY_STOP_FIRST = 2


@dataclass
class FrameResult:
    words: list
    dec_rows: int
    half_iterations: int
    soft_written: list
    lanes: list
    stopped: bool = False


def decode_frame(llrs, config, trace=False, rounding=False, early_stop=False):
    """Decode one frame; words are the dec_data words 0..63 of the last half-iteration.

    rounding selects the write-back of the first ECO in every lane. With early_stop (the second ECO), the
    half-iteration after one from EARLY_STOP_FIRST on in which every codeword is settled becomes the last,
    and half_iterations and dec_rows follow it. CONTROL[12] of the configuration (the third ECO's switch)
    turns the early stop off, so that the frame decodes all its half-iterations as without early_stop.

    With trace, soft_written[h] is the 64 x 64 extrinsic array (frame coordinates) that half-iteration h
    writes (None for the last one, which writes none), and lanes[h][k] holds the inputs and outputs of
    codeword k of half-iteration h, k = 4 x group + lane.
    """
    channel = [[int(v) for v in row] for row in np.asarray(llrs)]
    count = config.half_iterations
    last = count - 1
    stored = [[0] * SIZE for _ in range(SIZE)]
    soft_written = []
    lanes = []
    words = []

    for h in range(count):
        if h > last:
            break
        rows = h % 2 == 0
        alpha = config.alphas[h]
        beta = config.betas[h]
        written = [[0] * SIZE for _ in range(SIZE)]
        records = []
        words = []
        all_settled = True
        for k in range(SIZE):
            if rows:
                lane_channel = channel[k]
                lane_extrinsic = stored[k]
            else:
                lane_channel = [channel[i][k] for i in range(SIZE)]
                lane_extrinsic = [stored[i][k] for i in range(SIZE)]
            result = chase_lane(lane_channel, lane_extrinsic, alpha, beta, rounding)
            all_settled = all_settled and settled(result)
            for i in range(SIZE):
                if rows:
                    written[k][i] = result.extrinsic[i]
                else:
                    written[i][k] = result.extrinsic[i]
            words.append(pack_bits(result.decision))
            if trace:
                records.append(
                    {
                        "channel": list(lane_channel),
                        "extrinsic_in": list(lane_extrinsic),
                        "alpha": alpha,
                        "beta": beta,
                        "decision": list(result.decision),
                        "extrinsic_out": list(result.extrinsic),
                    }
                )
        if early_stop and not config.early_stop_off and all_settled and EARLY_STOP_FIRST <= h < last - 1:
            last = h + 1
        if trace:
            soft_written.append(None if h == last else np.array(written, dtype=np.int64))
            lanes.append(records)
        stored = written

    return FrameResult(words, 1 - last % 2, last + 1, soft_written, lanes, last < count - 1)


def frame_from_words(words, dec_rows):
    """Inverse of the output order: the decided frame as frame[row][column]."""
    decided = np.array([[(word >> i) & 1 for i in range(SIZE)] for word in words], dtype=np.int64)
    return decided if dec_rows else decided.T


def pack_bits(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= (int(bit) & 1) << i
    return value


def pack_signed(values, width):
    """Value i at bits [width * i +: width], two's complement."""
    mask = (1 << width) - 1
    value = 0
    for i, v in enumerate(values):
        value |= (int(v) & mask) << (width * i)
    return value


def pack_slots(counts):
    return pack_signed(counts, 6)


def tile_words(values, width):
    """SRAM words of a frame-shaped array: first (tile rows 0, 1) and second (tile rows 2, 3), address t."""
    values = np.asarray(values)
    first = []
    second = []
    for t in range(256):
        row0 = 4 * (t // 16)
        column0 = 4 * (t % 16)
        for half, target in ((0, first), (1, second)):
            entries = []
            for tr in (2 * half, 2 * half + 1):
                for tc in range(4):
                    entries.append(int(values[row0 + tr, column0 + tc]))
            target.append(pack_signed(entries, width))
    return first, second


def channel_words(llrs):
    return tile_words(llrs, 4)


def soft_words(extrinsic):
    return tile_words(extrinsic, 6)
