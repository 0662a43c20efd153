# ----------------------------------------------------------------------------
# test_dependent_combinations.py  users in the span of others, correlated users
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import cases
import reference
from helpers import (conditions, limit_of, norm_error, reference_of, run, rzf_of_users, saturated_parts,
                     zero_columns)

COMBINED = list(zip(("A1", "A2", "A3", "A4"), cases.combined_users()))
WEAK_COPIES = list(zip(("B1", "B2", "B3"), cases.weak_copies()))
CORRELATED = list(zip(("C1", "C2", "C3"), cases.correlated_users()))

# the dependent user of each weak copy, the later user of the pair
WEAK_COPY_OF = {"B1": 6, "B2": 3, "B3": 6}
COMBINED_USER = 5
CORRELATED_USER = 5

# Section 12 worst figures (RZF error dB, norm error) by eigenvalue ratio of
# M + lambda I and by user power spread, for a dependent user that keeps
# weights; an input takes the looser of its two rows.
RATIO_ROWS = ((100.0, -45.0, 1e-3), (500.0, -31.0, 7.4e-3), (5000.0, -24.9, 2.0e-2))
SPREAD_ROWS = ((10.0, -45.0, 1e-3), (20.0, -39.9, 1.3e-3), (30.0, -23.3, 1.7e-2))

# Section 12 figures of the other users against their own RZF precoder where
# the dependent user gets zero weights
COMBINED_STATED = (-44.4, 1e-3)
WEAK_COPY_STATED = (-34.0, 6.4e-3)

RESULTS = {}


def result(name, case):
    if name not in RESULTS:
        weights, _, _ = run(case)
        RESULTS[name] = weights
    return RESULTS[name]


def accuracy_limit(case, users):
    """Section 12 figures for the given users, or None beyond its rows."""
    return limit_of(case, users, RATIO_ROWS, SPREAD_ROWS)


def within_limits(case):
    """Inside the conditions of the -45 dB limit; every input here holds a nearly dependent pair."""
    ratio, spread = conditions(case, list(range(8)))
    mean = np.trace(np.real(reference.null_space_basis(case["G"]).conj().T @ case["H"].conj().T
                            @ case["H"] @ reference.null_space_basis(case["G"]))) / 8
    return ratio < 30.0 and spread <= 10.0 and cases.lambda_value(case["lambda"]) <= 10 * mean


def output_misses(case, weights):
    misses = []
    if not np.any(weights):
        misses.append("all weights zero")
    if saturated_parts(weights):
        misses.append(f"{saturated_parts(weights)} parts at the limits")
    leakage = reference.leakage_db(case["G"], weights)
    if leakage >= -70.0:
        misses.append(f"leakage {leakage:.1f} dB")
    return misses


def dependent_misses(case, weights, dependent, stated):
    """What the output of an input with a dependent user misses, as text."""
    misses = output_misses(case, weights)
    zero = zero_columns(weights)
    if dependent in zero:
        users = [user for user in range(8) if user not in zero]
        error = reference.error_db(weights[:, users], rzf_of_users(case, users))
        limit = stated
    else:
        error = reference.error_db(weights, reference_of(case))
        limit = accuracy_limit(case, list(range(8)))
    if limit is None:
        misses.append("kept beyond the rows of section 12")
        return misses
    if error >= limit[0]:
        misses.append(f"RZF error {error:.1f} dB over {limit[0]:.1f}")
    if norm_error(weights) >= limit[1]:
        misses.append(f"norm error {norm_error(weights):.2e} over {limit[1]:.1e}")
    return misses


def correlated_misses(case, weights, user):
    misses = output_misses(case, weights)
    if within_limits(case):
        if user in zero_columns(weights):
            misses.append(f"user {user} has zero weights")
        error = reference.error_db(weights, reference_of(case))
        if error >= -45.0:
            misses.append(f"RZF error {error:.1f} dB")
        if norm_error(weights) >= 1e-3:
            misses.append(f"norm error {norm_error(weights):.2e}")
    return misses


def parametrize(subbands):
    return pytest.mark.parametrize("name, case", subbands, ids=[name for name, _ in subbands])


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def test_combined_user_lies_in_the_span():
    for name, case in COMBINED:
        channels = case["H"]
        assert np.array_equal(channels[COMBINED_USER], cases.quantize(channels[1] - channels[2])), name


def test_weak_copy_repeats_its_source():
    for name, case in WEAK_COPIES:
        copy = WEAK_COPY_OF[name]
        assert any(np.array_equal(case["H"][copy], case["H"][lower]) for lower in range(copy)), name


def test_correlated_cases_lie_within_the_limits():
    for name, case in CORRELATED:
        assert within_limits(case), name


# ----------------------------------------------------------------------------
# Cases of the test vectors
# ----------------------------------------------------------------------------

@parametrize(COMBINED)
def test_combined_user(name, case):
    weights = result(name, case)
    misses = dependent_misses(case, weights, COMBINED_USER, COMBINED_STATED)
    print(f"FIGURE {name} zero_columns {zero_columns(weights)} norm_error {norm_error(weights):.2e}")
    assert not misses, misses


@parametrize(WEAK_COPIES)
def test_weak_copy(name, case):
    weights = result(name, case)
    misses = dependent_misses(case, weights, WEAK_COPY_OF[name], WEAK_COPY_STATED)
    print(f"FIGURE {name} zero_columns {zero_columns(weights)} norm_error {norm_error(weights):.2e}")
    assert not misses, misses


@parametrize(CORRELATED)
def test_correlated_user_keeps_weights(name, case):
    weights = result(name, case)
    error = reference.error_db(weights, reference_of(case))
    print(f"FIGURE {name} rzf_error_db {error:.1f} norm_error {norm_error(weights):.2e}")
    assert not correlated_misses(case, weights, CORRELATED_USER)


# ----------------------------------------------------------------------------
# Sweeps over workload subbands
# ----------------------------------------------------------------------------

WORKLOAD = cases.workload(count=24)


def lambda_of(coupling, channels, fraction):
    return cases.lambda_word(fraction * cases.mean_eigenvalue(coupling, channels, list(range(8))))


def combined_sweep():
    for index in range(24):
        for rho in (0.5, 0.7, 0.9):
            channels = WORKLOAD[index]["H"].copy()
            channels[2] = cases.quantize(rho * channels[1] + np.sqrt(1 - rho ** 2) * channels[2])
            channels[5] = cases.quantize(channels[1] - channels[2])
            for fraction in (3e-4, 1e-3, 3e-3, 1e-2):
                word = lambda_of(WORKLOAD[index]["G"], channels, fraction)
                yield f"subband_{index}-rho_{rho}-lambda_{fraction}", cases.subband(WORKLOAD[index]["G"], channels,
                                                                                    word), COMBINED_USER


def weak_copy_sweep():
    for index in range(8):
        for factor in (0.25, 0.18, 0.1):
            for source, copy in ((6, 2), (1, 3)):
                channels = WORKLOAD[index]["H"].copy()
                channels[source] = cases.quantize(channels[source] * factor)
                channels[copy] = channels[source]
                for fraction in (1e-3, 3e-3, 1e-2, 2e-2):
                    word = lambda_of(WORKLOAD[index]["G"], channels, fraction)
                    yield (f"subband_{index}-user_{source}_s_{factor}-copy_{copy}-lambda_{fraction}",
                           cases.subband(WORKLOAD[index]["G"], channels, word), max(source, copy))


def correlated_sweep():
    for index in range(24):
        for factor in (0.35, 0.4, 0.45):
            for share in (0.6, 0.7, 0.8):
                for source, user in ((2, 5), (3, 7)):
                    channels = WORKLOAD[index]["H"].copy()
                    channels[0] = cases.quantize(channels[0] * factor)
                    channels[user] = cases.quantize(np.sqrt(share) * channels[source]
                                                    + np.sqrt(1 - share) * channels[user])
                    effective = channels[0] @ reference.null_space_basis(WORKLOAD[index]["G"])
                    first = float(np.real(np.vdot(effective, effective)))
                    for divisor in (7.2, 9.0):
                        yield (f"subband_{index}-s_{factor}-rho2_{share}-user_{user}-divisor_{divisor}",
                               cases.subband(WORKLOAD[index]["G"], channels, cases.lambda_word(first / divisor)),
                               user)


def sweep_misses(inputs, judge, *limits):
    misses = []
    for name, case, user in inputs:
        weights, _, _ = run(case)
        found = judge(case, weights, user, *limits)
        if found:
            misses.append(f"{name}: {', '.join(found)}")
    return misses


def test_combined_sweep():
    misses = sweep_misses(combined_sweep(), dependent_misses, COMBINED_STATED)
    print(f"FIGURE combined_sweep misses {len(misses)} of 288")
    assert not misses, misses[:10]


def test_weak_copy_sweep():
    misses = sweep_misses(weak_copy_sweep(), dependent_misses, WEAK_COPY_STATED)
    print(f"FIGURE weak_copy_sweep misses {len(misses)} of 192")
    assert not misses, misses[:10]


def test_correlated_sweep():
    misses = sweep_misses(correlated_sweep(), correlated_misses)
    print(f"FIGURE correlated_sweep misses {len(misses)} of 864")
    assert not misses, misses[:10]
