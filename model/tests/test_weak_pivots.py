# ----------------------------------------------------------------------------
# test_weak_pivots.py  dependent and absent users
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import cases
import reference
from helpers import run, rzf_of_users

DEPENDENT = list(zip(("copy_lambda_0", "copy_lambda_1e-3", "gaussian_copy"), cases.dependent_users()))
ABSENT = list(zip(("user_5_lambda_1e-3", "user_5_lambda_1e-2", "four_users_lambda_1e-4"), cases.absent_users()))

RESULTS = {}


def result(name, case):
    if name not in RESULTS:
        weights, _, subband = run(case)
        RESULTS[name] = (weights, subband)
    return RESULTS[name]


def weak_users(case):
    """Users whose channel is zero or repeats the channel of a lower user."""
    channels = case["H"]
    weak = []
    for user in range(8):
        if not np.any(channels[user]):
            weak.append(user)
        elif any(np.array_equal(channels[user], channels[lower]) for lower in range(user)):
            weak.append(user)
    return weak


def parametrize(subbands):
    return pytest.mark.parametrize("name, case", subbands, ids=[name for name, _ in subbands])


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def test_weak_users_of_the_inputs():
    assert [weak_users(case) for _, case in DEPENDENT] == [[3], [3], [6]]
    assert [weak_users(case) for _, case in ABSENT] == [[5], [5], [2, 4, 5, 7]]


@parametrize(DEPENDENT)
def test_copied_user_pivot_is_a_positive_residue(name, case):
    _, subband = result(name, case)
    (copy,) = weak_users(case)
    pivot = subband.info[f"C.{copy}.pivot"]
    print(f"FIGURE {name} pivot {pivot}")
    assert pivot > 0


# ----------------------------------------------------------------------------
# Output limits
# ----------------------------------------------------------------------------

@parametrize(DEPENDENT + ABSENT)
def test_output_norm(name, case):
    weights, _ = result(name, case)
    error = abs(np.linalg.norm(weights) / 2 ** 15 - 1)
    print(f"FIGURE {name} norm_error {error:.2e}")
    assert error < 1e-3


@parametrize(DEPENDENT)
def test_no_part_at_the_limits(name, case):
    weights, _ = result(name, case)
    parts = np.concatenate([weights.real.ravel(), weights.imag.ravel()])
    saturated = int(np.isin(parts, (-32768, 32767)).sum())
    print(f"FIGURE {name} saturated_parts {saturated}")
    assert saturated == 0


@parametrize(DEPENDENT + ABSENT)
def test_leakage(name, case):
    weights, _ = result(name, case)
    leakage = reference.leakage_db(case["G"], weights)
    print(f"FIGURE {name} leakage_db {leakage:.1f}")
    assert leakage < -70.0


# ----------------------------------------------------------------------------
# Weights of weak and remaining users
# ----------------------------------------------------------------------------

@parametrize(DEPENDENT + ABSENT)
def test_only_weak_users_get_zero_weights(name, case):
    weights, _ = result(name, case)
    zero = [user for user in range(8) if not np.any(weights[:, user])]
    print(f"FIGURE {name} zero_columns {zero}")
    assert zero == weak_users(case)


@parametrize(DEPENDENT + ABSENT)
def test_remaining_users_match_their_rzf(name, case):
    weights, _ = result(name, case)
    remaining = [user for user in range(8) if user not in weak_users(case)]
    error = reference.error_db(weights[:, remaining], rzf_of_users(case, remaining))
    print(f"FIGURE {name} rzf_error_db {error:.1f}")
    assert error < -45.0
