from sde_model.encoder import (
    K1, K2, K3, K4, FULL_SCALE, LoopState, Encoder, encode_segment, interpolate, step, update,
)


def bits_of(words):
    bits = []
    for word in words:
        bits.extend((word >> position) & 1 for position in range(64))
    return bits


def mean_feedback(bits):
    return sum(2 * bit - 1 for bit in bits) / len(bits)


# CONSTANTS

def test_feedback_constants():
    assert K1 == 32768
    assert K2 == 262144
    assert K3 == 1310720
    assert K4 == 3670016
    assert FULL_SCALE == 4194304


def test_interpolation_and_scaling():
    assert interpolate(0, 1000) == (500, 1000)
    assert interpolate(-32768, -32768) == (-32768, -32768)
    assert interpolate(32767, 32767) == (32767, 32767)
    assert interpolate(-1, 0) == (-1, 0)
    assert interpolate(0xFFFF, 0x8000) == (-16385, -32768)
    assert (-32768 >> 1, 32767 >> 1, -1 >> 1) == (-16384, 16383, -1)


def test_step_uses_old_state_and_saturates():
    state = LoopState(10, 20, 30, 40)
    new, saturated = step(state, 5, 1)
    assert new == LoopState(10 + 5 - K1, 20 + 10 - K2, 30 + 20 - K3, 40 + 30 - K4)
    assert not saturated
    new, saturated = step(LoopState(x1=(1 << 20) - 1), 100, -1)
    assert new.x1 == (1 << 20) - 1
    assert saturated
    new, saturated = step(LoopState(x4=-(1 << 24)), 0, 1)
    assert new.x4 == -(1 << 24)
    assert saturated


# FIRST UPDATE BY HAND

def test_first_update_by_hand():
    # u0 = 250, u1 = 500, y0 = 0; candidates 01 and 10 tie at 2^22 + 2^19 and 01 wins
    m0, m1 = interpolate(0, 1000)
    b0, b1, state, overload = update(LoopState(), m0, m1)
    assert (b0, b1) == (0, 1)
    assert state == LoopState(750, 33018, 262144, 1310720)
    assert not overload

    encoder = Encoder()
    assert encoder.push(1000) is None
    assert encoder.word == 0b10
    assert encoder.state == state


def test_packing_order():
    words, _ = encode_segment([1000] + [0] * 31)
    assert words[0] & 0b11 == 0b10
    assert len(words) == 1


# STABILITY AT FULL SCALE

def test_full_scale_positive_dc_is_stable():
    words, overloads = encode_segment([32767] * 32 * 64)
    assert overloads == 0
    bits = bits_of(words)
    for start in range(512, len(bits), 512):
        assert abs(mean_feedback(bits[start:start + 512]) - 32767 / 65536) < 0.01


def test_full_scale_negative_dc_is_stable():
    words, overloads = encode_segment([-32768] * 32 * 64)
    assert overloads == 0
    assert abs(mean_feedback(bits_of(words)[512:]) + 0.5) < 0.01


def test_full_scale_step_is_stable():
    low = 32 * 16
    samples = [-32768] * low + [32767] * (32 * 48)
    words, overloads = encode_segment(samples)
    assert overloads == 0
    bits = bits_of(words)
    assert abs(mean_feedback(bits[256:2 * low]) + 0.5) < 0.01
    assert abs(mean_feedback(bits[2 * low + 256:]) - 0.5) < 0.01
    for start in range(2 * low + 256, len(bits), 256):
        assert abs(mean_feedback(bits[start:start + 256]) - 0.5) < 0.02


def test_zero_input_averages_zero():
    words, overloads = encode_segment([0] * 32 * 32)
    assert overloads == 0
    assert abs(mean_feedback(bits_of(words))) < 0.01
