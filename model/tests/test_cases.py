# ----------------------------------------------------------------------------
# test_cases.py  requirement cases R1, R3, R9 and R11
# ----------------------------------------------------------------------------

import numpy as np

import cases
import reference
from helpers import reference_of, run


def test_r1_back_to_back_and_stale_memory():
    first, second = cases.back_to_back()
    generator = np.random.default_rng(99)
    stale = (generator.integers(-32768, 32768, size=(64, 8)), generator.integers(-32768, 32768, size=(64, 8)))
    weights_first, beats_first, _ = run(first, stale=stale)
    clean_first, clean_beats, subband = run(first)
    assert beats_first == clean_beats
    leftover = (subband.w_real.copy(), subband.w_imaginary.copy())
    weights_second, beats_second, _ = run(second, stale=leftover)
    _, clean_second, _ = run(second)
    assert beats_second == clean_second
    assert beats_first != beats_second
    assert reference.leakage_db(second["G"], weights_second) < -70.0


def test_r3_scale_by_four_is_exact():
    loud, quiet = cases.scaled_pair()
    _, beats_loud, subband_loud = run(loud)
    _, beats_quiet, subband_quiet = run(quiet)
    assert subband_quiet.info["sA"] == subband_loud.info["sA"] - 2
    assert subband_quiet.info["sC"] == subband_loud.info["sC"] - 2
    assert beats_loud == beats_quiet


def test_r3_scale_off_power_of_two_within_rounding():
    loud, _ = cases.scaled_pair()
    softer = cases.subband(loud["G"] * 0.7, loud["H"] * 0.7,
                           cases.lambda_word(cases.lambda_value(loud["lambda"]) * 0.49))
    weights_loud, _, _ = run(loud)
    weights_soft, _, _ = run(softer)
    assert reference.error_db(weights_soft, weights_loud) < -45.0


def test_r9_zero_coupling():
    (case,) = cases.zero_coupling()
    weights, _, subband = run(case)
    assert subband.info["sA"] == -13
    assert abs(np.linalg.norm(weights) / 2 ** 15 - 1) < 1e-3
    assert reference.error_db(weights, reference_of(case)) < -45.0


def test_r9_rank1_fullscale():
    (case,) = cases.rank1_fullscale()
    weights, _, _ = run(case)
    assert reference.leakage_db(case["G"], weights) < -70.0
    assert abs(np.linalg.norm(weights) / 2 ** 15 - 1) < 1e-3
    ideal = reference.interference_db(case["H"], reference_of(case))
    assert reference.interference_db(case["H"], weights) < ideal + 3.0


def test_r9_correlated_columns():
    (case,) = cases.correlated()
    weights, _, _ = run(case)
    assert reference.leakage_db(case["G"], weights) < -70.0
    ideal = reference.interference_db(case["H"], reference_of(case))
    assert reference.interference_db(case["H"], weights) < ideal + 1.0


def test_r9_zero_user_zero_regularization():
    (case,) = cases.zero_user()
    weights, _, _ = run(case)
    assert np.all(weights[:, 5] == 0)
    others = [user for user in range(8) if user != 5]
    expected = reference_of(case)
    assert reference.error_db(weights[:, others], expected[:, others]) < -45.0
    assert reference.leakage_db(case["G"], weights) < -70.0


def test_r9_all_zero_input_gives_zero_output():
    case = cases.subband(np.zeros((8, 64)), np.zeros((8, 64)), 0)
    weights, _, _ = run(case)
    assert np.all(weights == 0)


def test_r11_complex_coupling():
    (case,) = cases.complex_coupling()
    weights, _, _ = run(case)
    assert reference.leakage_db(case["G"], weights) < -65.0
    conjugate_wrong = np.abs(case["G"].conj() @ weights).max()
    assert conjugate_wrong > 100 * np.abs(case["G"] @ weights).max()


def test_zero_pivot_element_takes_the_unit_phase():
    base = cases.workload(count=1, seed=77)[0]
    coupling = base["G"].copy()
    coupling[0, 0] = 0
    case = cases.subband(coupling, base["H"], base["lambda"])
    weights, _, subband = run(case)
    assert subband.info["Q0.rho2"] == 0
    assert reference.leakage_db(case["G"], weights) < -70.0
    assert reference.error_db(weights, reference_of(case)) < -45.0
