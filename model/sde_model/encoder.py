from dataclasses import dataclass

# FEEDBACK AND QUANTIZER CONSTANTS
K1 = 1 << 15
K2 = 1 << 18
K3 = (1 << 20) + (1 << 18)
K4 = (1 << 22) - (1 << 19)
FULL_SCALE = 1 << 22

X1_BITS = 20
X2_BITS = 22
X3_BITS = 23
X4_BITS = 24

WORD_BITS = 64
UPDATES_PER_WORD = WORD_BITS // 2
WORD_MASK = (1 << WORD_BITS) - 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value, bits):
    low = -(1 << bits)
    high = (1 << bits) - 1
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


@dataclass(frozen=True)
class LoopState:
    x1: int = 0
    x2: int = 0
    x3: int = 0
    x4: int = 0


ZERO_STATE = LoopState()


def step(state, u, v):
    """One filter step with loop input u and feedback v (+1 or -1); returns (state, saturated)."""
    x1, s1 = saturate(state.x1 + u - v * K1, X1_BITS)
    x2, s2 = saturate(state.x2 + state.x1 - v * K2, X2_BITS)
    x3, s3 = saturate(state.x3 + state.x2 - v * K3, X3_BITS)
    x4, s4 = saturate(state.x4 + state.x3 - v * K4, X4_BITS)
    return LoopState(x1, x2, x3, x4), s1 or s2 or s3 or s4


def interpolate(held, sample):
    """First-order hold by two: returns (m0, m1) from the held and the new raw sample."""
    held = signed16(held)
    sample = signed16(sample)
    return (held + sample) >> 1, sample


def update(state, m0, m1):
    """One look-ahead update; returns (b0, b1, new state, overload)."""
    u0 = m0 >> 1
    u1 = m1 >> 1
    y0 = state.x4
    best = None

    for index in range(4):
        b0 = index >> 1
        b1 = index & 1
        v0 = 2 * b0 - 1
        v1 = 2 * b1 - 1
        first, sat_first = step(state, u0, v0)
        second, sat_second = step(first, u1, v1)
        cost = abs(y0 - v0 * FULL_SCALE) + abs(first.x4 - v1 * FULL_SCALE)
        if best is None or cost < best[0]:
            best = (cost, b0, b1, second, sat_first or sat_second)

    _, b0, b1, new_state, overload = best
    return b0, b1, new_state, overload


class Encoder:
    """Encoding state of one slot: held sample, loop state and the word being packed."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.held = 0
        self.state = ZERO_STATE
        self.word = 0
        self.count = 0
        self.overloads = 0

    def push(self, sample):
        """Encode one raw sample; returns the finished 64-bit word or None."""
        m0, m1 = interpolate(self.held, sample)
        self.held = signed16(sample)
        b0, b1, self.state, overload = update(self.state, m0, m1)
        if overload:
            self.overloads += 1
        self.word |= (b0 << (2 * self.count)) | (b1 << (2 * self.count + 1))
        self.count += 1
        if self.count < UPDATES_PER_WORD:
            return None
        word = self.word
        self.word = 0
        self.count = 0
        return word

    def drop_partial(self):
        self.word = 0
        self.count = 0


def encode_segment(samples):
    """Encode one segment from rest; returns (words, overload count).

    The sample count must be a multiple of 32 (one word per 32 raw samples).
    """
    if len(samples) % UPDATES_PER_WORD:
        raise ValueError("segment length must be a multiple of 32 samples")
    encoder = Encoder()
    words = []
    for sample in samples:
        word = encoder.push(sample)
        if word is not None:
            words.append(word)
    return words, encoder.overloads
