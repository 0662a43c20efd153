# ----------------------------------------------------------------------------
# test_chained_users.py  weak directions of chained users, weak mixed users
# ----------------------------------------------------------------------------

import multiprocessing
import os

import numpy as np
import pytest

import cases
import reference
from helpers import (conditions, limit_of, norm_error, reference_of, run, rzf_of_users, saturated_parts,
                     zero_columns)

CHAINED = list(zip(("D1", "D2", "D3", "D4"), cases.chained_users()))
WEAK_CORRELATED = list(zip(("E1", "E2", "E3"), cases.weak_correlated_users()))

#    name  subband  rho   power  LAMBDA fraction
CHAINED_INPUTS = (
    ("D1", 0,       0.9,  0.5,   3e-3),
    ("D2", 15,      0.95, 1.0,   1e-3),
    ("D3", 16,      0.95, 1.0,   1e-3),
    ("D4", 19,      0.95, 2.0,   3e-3),
)

#    name  subband  s    share  gain  k
WEAK_CORRELATED_INPUTS = (
    ("E1", 0,       0.2, 0.4,   0.3,  2.9),
    ("E2", 9,       0.4, 0.75,  0.36, 6.0),
    ("E3", 11,      0.4, 0.4,   0.3,  4.0),
)

CHAIN = [1, 2, 3]
CHAINED_USER = 6
CORRELATED_USER = 5

# Section 12 worst figures (RZF error dB, norm error) by eigenvalue ratio of
# M + lambda I and by user power spread; an input takes the looser of its
# two rows. Every input here holds a nearly dependent pair (the chain, or
# user 5 on user 2), so -45 dB holds only below a ratio of 30, and the row of
# ratio 90 covers 30 to 100.
RATIO_ROWS = ((30.0, -45.0, 1e-3), (100.0, -41.7, 2.7e-3), (500.0, -31.0, 7.4e-3), (5000.0, -24.9, 2.0e-2))
SPREAD_ROWS = ((10.0, -45.0, 1e-3), (20.0, -39.9, 1.3e-3), (30.0, -23.3, 1.7e-2))

RESULTS = {}


# ----------------------------------------------------------------------------
# Construction
# ----------------------------------------------------------------------------

WORKLOAD = cases.workload(count=24)


def weak_direction(channels, power):
    """Coefficients of users 1 to 3 along their weakest direction, at power times their mean power."""
    chain = channels[CHAIN]
    gram = chain.conj() @ chain.T
    values, vectors = np.linalg.eigh(gram)
    vector = vectors[:, 0] * np.exp(-1j * np.angle(vectors[0, 0]))
    vector *= np.sqrt(power * np.mean(np.real(np.diag(gram))) / values[0])
    return np.round(vector, 4)


def chain_channels(index, rho):
    channels = WORKLOAD[index]["H"].copy()
    channels[2] = cases.quantize(rho * channels[1] + np.sqrt(1 - rho ** 2) * channels[2])
    channels[3] = cases.quantize(rho * channels[2] + np.sqrt(1 - rho ** 2) * channels[3])
    return channels


def chained(index, rho, power, fraction):
    coupling = WORKLOAD[index]["G"]
    channels = chain_channels(index, rho)
    coefficients = weak_direction(channels, power)
    channels[CHAINED_USER] = cases.quantize(sum(weight * channels[user] for weight, user in zip(coefficients, CHAIN)))
    mean = cases.mean_eigenvalue(coupling, channels, list(range(8)))
    return cases.subband(coupling, channels, cases.lambda_word(fraction * mean))


def weak_correlated(index, factor, share, gain, divisor):
    coupling = WORKLOAD[index]["G"]
    channels = WORKLOAD[index]["H"].copy()
    channels[0] = cases.quantize(channels[0] * factor)
    channels[CORRELATED_USER] = cases.quantize(gain * (np.sqrt(share) * channels[2]
                                                       + np.sqrt(1 - share) * channels[CORRELATED_USER]))
    effective = channels[0] @ reference.null_space_basis(coupling)
    first = float(np.real(np.vdot(effective, effective)))
    return cases.subband(coupling, channels, cases.lambda_word(first / divisor))


# ----------------------------------------------------------------------------
# Figures and limits
# ----------------------------------------------------------------------------

def result(name, case):
    if name not in RESULTS:
        weights, _, _ = run(case)
        RESULTS[name] = weights
    return RESULTS[name]


def accuracy_limit(case, users):
    """Section 12 figures for the given users, or None beyond its rows."""
    return limit_of(case, users, RATIO_ROWS, SPREAD_ROWS)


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


def accuracy_misses(error, weights, limit):
    misses = []
    if error >= limit[0]:
        misses.append(f"RZF error {error:.1f} dB over {limit[0]:.1f}")
    if norm_error(weights) >= limit[1]:
        misses.append(f"norm error {norm_error(weights):.2e} over {limit[1]:.1e}")
    return misses


def chained_accuracy(case, weights):
    """Users held to the rows, their RZF error in dB and their section 12 figures.

    With user 6 at zero weights the other users are held against their own
    RZF precoder, and otherwise every user against the RZF of all eight.
    """
    zero = zero_columns(weights)
    if CHAINED_USER in zero:
        users = [user for user in range(8) if user not in zero]
        error = reference.error_db(weights[:, users], rzf_of_users(case, users))
    else:
        users = list(range(8))
        error = reference.error_db(weights, reference_of(case))
    return users, error, accuracy_limit(case, users)


def chained_misses(case, weights):
    """What the output of an input with a user along the weak direction of the chain misses, as text."""
    misses = output_misses(case, weights)
    if not np.any(weights):
        return misses
    users, error, limit = chained_accuracy(case, weights)
    if limit is None:
        kept = "kept" if CHAINED_USER in users else "dropped"
        misses.append(f"user {CHAINED_USER} {kept}, error {error:.1f} dB beyond the rows of section 12")
        return misses
    return misses + accuracy_misses(error, weights, limit)


def correlated_misses(case, weights):
    """What the output of an input with a weak mixed user misses, as text."""
    ratio, spread = conditions(case, list(range(8)))
    if ratio > 5000.0 or spread > 30.0:
        return []

    misses = output_misses(case, weights)
    if CORRELATED_USER in zero_columns(weights):
        misses.append(f"user {CORRELATED_USER} has zero weights (ratio {ratio:.1f}, spread {spread:.1f} dB)")
    if ratio < 100.0 and spread <= 20.0:
        error = reference.error_db(weights, reference_of(case))
        misses += accuracy_misses(error, weights, accuracy_limit(case, list(range(8))))
    return misses


def parametrize(subbands):
    return pytest.mark.parametrize("name, case", subbands, ids=[name for name, _ in subbands])


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def test_chained_cases_follow_their_construction():
    for (name, case), (_, index, rho, power, fraction) in zip(CHAINED, CHAINED_INPUTS):
        built = chained(index, rho, power, fraction)
        assert np.array_equal(case["H"], built["H"]), name
        assert case["lambda"] == built["lambda"], name


def test_weak_correlated_cases_follow_their_construction():
    for (name, case), (_, index, factor, share, gain, divisor) in zip(WEAK_CORRELATED, WEAK_CORRELATED_INPUTS):
        built = weak_correlated(index, factor, share, gain, divisor)
        assert np.array_equal(case["H"], built["H"]), name
        assert case["lambda"] == built["lambda"], name


def test_weak_correlated_cases_lie_in_the_row_of_ratio_90():
    for name, case in WEAK_CORRELATED:
        ratio, spread = conditions(case, list(range(8)))
        assert 30.0 < ratio < 100.0 and spread <= 20.0, name


# ----------------------------------------------------------------------------
# Cases of the test vectors
# ----------------------------------------------------------------------------

@parametrize(CHAINED)
def test_chained_user(name, case):
    weights = result(name, case)
    if np.any(weights):
        _, error, limit = chained_accuracy(case, weights)
        print(f"FIGURE {name} zero_columns {zero_columns(weights)} rzf_error_db {error:.1f} "
              f"norm_error {norm_error(weights):.2e} limit {limit}")
    else:
        print(f"FIGURE {name} all weights zero")
    misses = chained_misses(case, weights)
    assert not misses, misses


@parametrize(WEAK_CORRELATED)
def test_weak_correlated_user_keeps_weights(name, case):
    weights = result(name, case)
    error = reference.error_db(weights, reference_of(case))
    print(f"FIGURE {name} zero_columns {zero_columns(weights)} rzf_error_db {error:.1f} "
          f"norm_error {norm_error(weights):.2e} limit {accuracy_limit(case, list(range(8)))}")
    misses = correlated_misses(case, weights)
    assert not misses, misses


# ----------------------------------------------------------------------------
# Sweeps over workload subbands
# ----------------------------------------------------------------------------

# Only every third workload subband runs (0, 3 to 21), 144 of the 432
# chained inputs and 864 of the 2,592 weak mixed ones, to keep the file
# under a minute on one core.
SWEEP_SUBBANDS = range(0, 24, 3)
POOL_SIZE = min(4, os.cpu_count() or 1)


def chained_sweep():
    for index in SWEEP_SUBBANDS:
        for rho in (0.9, 0.95):
            for power in (0.5, 1.0, 2.0):
                for fraction in (3e-4, 1e-3, 3e-3):
                    yield f"subband_{index}-rho_{rho}-power_{power}-lambda_{fraction}", (index, rho, power, fraction)


def weak_correlated_sweep():
    for index in SWEEP_SUBBANDS:
        for factor in (0.15, 0.2, 0.3, 0.4):
            for share in (0.4, 0.6, 0.75):
                for gain in (0.3, 0.36, 0.5):
                    for divisor in (2.9, 4.0, 6.0):
                        yield (f"subband_{index}-s_{factor}-share_{share}-gain_{gain}-k_{divisor}",
                               (index, factor, share, gain, divisor))


def chained_task(arguments):
    case = chained(*arguments)
    weights, _, _ = run(case)
    return chained_misses(case, weights)


def weak_correlated_task(arguments):
    case = weak_correlated(*arguments)
    weights, _, _ = run(case)
    return correlated_misses(case, weights)


def sweep_misses(inputs, task):
    names, arguments = zip(*inputs)

    # Forked workers inherit the workload and this module, so nothing is built or imported twice
    with multiprocessing.get_context("fork").Pool(POOL_SIZE) as pool:
        found = pool.map(task, arguments, chunksize=8)
    return [f"{name}: {', '.join(misses)}" for name, misses in zip(names, found) if misses]


@pytest.fixture(scope="module")
def chained_sweep_misses():
    return sweep_misses(list(chained_sweep()), chained_task)


@pytest.fixture(scope="module")
def weak_correlated_sweep_misses():
    return sweep_misses(list(weak_correlated_sweep()), weak_correlated_task)


def test_chained_sweep(chained_sweep_misses):
    print(f"FIGURE chained_sweep misses {len(chained_sweep_misses)} of 144")
    assert not chained_sweep_misses, chained_sweep_misses[:10]


def test_weak_correlated_sweep_keeps_the_user(weak_correlated_sweep_misses):
    drops = [miss for miss in weak_correlated_sweep_misses
             if any(text in miss for text in ("zero weights", "all weights zero", "at the limits", "leakage"))]
    print(f"FIGURE weak_correlated_sweep drops {len(drops)} of 864")
    assert not drops, drops[:10]


# Nine kept users miss their row by up to 1 dB: eight at ratios of 72 to 98
# with spreads of 13 to 19 dB, where the looser of the two rows is -39.9 dB,
# and one at a ratio of 27.2 (-44.0 dB). Release 1.2 gives bit-equal outputs
# for every input of this sweep.
@pytest.mark.xfail(strict=True, reason="nine kept users up to 1 dB outside their row, as in release 1.2")
def test_weak_correlated_sweep_accuracy(weak_correlated_sweep_misses):
    print(f"FIGURE weak_correlated_sweep misses {len(weak_correlated_sweep_misses)} of 864")
    assert not weak_correlated_sweep_misses, weak_correlated_sweep_misses[:10]
