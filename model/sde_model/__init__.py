from .encoder import (
    K1, K2, K3, K4, FULL_SCALE, LoopState, Encoder, encode_segment, interpolate, step, update,
)
