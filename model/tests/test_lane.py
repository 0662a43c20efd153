# ----------------------------------------------------------------------------
# test_lane.py  lane rounding and stream packing
# ----------------------------------------------------------------------------

import numpy as np

import nsp_model


def test_round_half_even():
    values = np.array([5, 6, 7, 10, -5, -6, -7, -10, 2, -2])
    assert list(nsp_model.round_half_even(values, 2)) == [1, 2, 2, 2, -1, -2, -2, -2, 0, 0]


def test_saturation():
    real, imaginary = nsp_model.writeback(np.array([1 << 40]), np.array([-(1 << 40)]), 4)
    assert real[0] == 32767 and imaginary[0] == -32768


def test_accumulator_range_is_checked():
    try:
        nsp_model.writeback(np.array([1 << 43]), np.array([0]), 0)
    except OverflowError:
        return
    raise AssertionError("no overflow reported")


def test_word_packing_round_trip():
    generator = np.random.default_rng(3)
    real = generator.integers(-32768, 32768, size=8)
    imaginary = generator.integers(-32768, 32768, size=8)
    word = nsp_model.pack_word(real, imaginary)
    back_real, back_imaginary = nsp_model.unpack_word(word)
    assert list(back_real) == list(real) and list(back_imaginary) == list(imaginary)
    assert word & 0xFFFF == real[0] & 0xFFFF


def test_input_conjugation_saturates():
    assert list(nsp_model.conjugate_input([-32768, 5, 0])) == [32767, -5, 0]
