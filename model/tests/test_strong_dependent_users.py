# ----------------------------------------------------------------------------
# test_strong_dependent_users.py  the other users when a user in the span falls
# ----------------------------------------------------------------------------
"""A user in the span of other users falls; the other users keep their accuracy.

When a user falls (section 7.4), the other users are held to the rows of
section 12 for their own eigenvalue ratio of M + lambda I and their own power
spread, the looser of the two, or to their figures with the fallen user's
channel set to zero where those are looser. The block exponents sC (section 7.1) and g (section
7.3) are set before the span decisions and count the fallen user, so a
fallen user well above the others costs them accuracy. The two accuracy
tests below are strict expected failures for that reason.
"""

import multiprocessing
import os

import numpy as np
import pytest

import cases
import dependent_sweep
import reference
from helpers import limit_of, norm_error, run, rzf_of_users, saturated_parts, zero_columns

STRONG = list(zip(("S1", "S2", "S3", "S4"), cases.strong_dependent_users()))

#    name  combination(index, rho, count, scale, fraction)
STRONG_INPUTS = (
    ("S1", (0, 0.95, 3, 3.0, 0)),
    ("S2", (0, 0.95, 3, 3.0, 1e-2)),
    ("S3", (0, 0.95, 3, 1.0, 2e-2)),
    ("S4", (18, 0.95, 2, 3.0, 0)),
)

FALLING_USER = 6

# Section 12 worst figures (RZF error dB, norm error) by eigenvalue ratio of
# M + lambda I and by user power spread; the looser of the two rows holds.
# The other users hold the pair chained at rho, so -45 dB holds only below a
# ratio of 30, and the row of ratio 90 covers 30 to 100.
RATIO_ROWS = ((30.0, -45.0, 1e-3), (100.0, -41.7, 2.7e-3), (500.0, -31.0, 7.4e-3), (5000.0, -24.9, 2.0e-2))
SPREAD_ROWS = ((10.0, -45.0, 1e-3), (20.0, -39.9, 1.3e-3), (30.0, -23.3, 1.7e-2))

# The other users are held to the looser of their rows and their own figures
# with the fallen user's channel set to zero, within this margin: 19 of the
# combinations of the sweep miss their row by up to 1.3 dB even then.
MARGIN_DB = 1.0
MARGIN_NORM = 2.0

RESULTS = {}


def result(name, case):
    if name not in RESULTS:
        weights, _, _ = run(case)
        RESULTS[name] = weights
    return RESULTS[name]


def accuracy_limit(case, users):
    """Section 12 figures for the given users, or None beyond its rows."""
    return limit_of(case, users, RATIO_ROWS, SPREAD_ROWS)


def without(case, user):
    """The same input with the channel of user set to zero."""
    channels = case["H"].copy()
    channels[user] = 0
    return cases.subband(case["G"], channels, case["lambda"])


def others_figures(case, weights, users):
    return reference.error_db(weights[:, users], rzf_of_users(case, users)), norm_error(weights)


def others_misses(case, weights, user):
    """What the other users miss when user falls, as text; empty when user keeps weights."""
    misses = []
    if saturated_parts(weights):
        misses.append(f"{saturated_parts(weights)} parts at the limits")
    leakage = reference.leakage_db(case["G"], weights)
    if leakage >= -70.0:
        misses.append(f"leakage {leakage:.1f} dB")
    zero = zero_columns(weights)
    if user not in zero:
        return misses
    users = [other for other in range(8) if other not in zero]
    if not users:
        return misses + ["all weights zero"]
    error, norm = others_figures(case, weights, users)
    alone, _, _ = run(without(case, user))
    alone_error, alone_norm = others_figures(case, alone, users)
    limit = (alone_error + MARGIN_DB, MARGIN_NORM * alone_norm)
    row = accuracy_limit(case, users)
    if row is not None:
        limit = (max(limit[0], row[0]), max(limit[1], row[1]))
    if error >= limit[0]:
        misses.append(f"RZF error {error:.1f} dB over {limit[0]:.1f} ({alone_error:.1f} with the channel zero)")
    if norm >= limit[1]:
        misses.append(f"norm error {norm:.2e} over {limit[1]:.1e} ({alone_norm:.1e} with the channel zero)")
    return misses


def parametrize(subbands):
    return pytest.mark.parametrize("name, case", subbands, ids=[name for name, _ in subbands])


# ----------------------------------------------------------------------------
# Cases of the test vectors
# ----------------------------------------------------------------------------

def test_strong_cases_are_combinations_of_the_sweep():
    for (name, case), (_, arguments) in zip(STRONG, STRONG_INPUTS):
        built, user = dependent_sweep.combination(*arguments)
        assert user == FALLING_USER, name
        assert np.array_equal(case["G"], built["G"]), name
        assert np.array_equal(case["H"], built["H"]), name
        assert case["lambda"] == built["lambda"], name


@parametrize(STRONG)
def test_strong_user_falls(name, case):
    weights = result(name, case)
    assert zero_columns(weights) == [FALLING_USER], name
    assert not saturated_parts(weights), name
    assert reference.leakage_db(case["G"], weights) < -70.0, name


@parametrize(STRONG)
def test_strong_user_is_above_the_others(name, case):
    """User 6 lies 5 dB or more above the strongest other user, on the diagonal of M."""
    effective = case["H"] @ reference.null_space_basis(case["G"])
    diagonal = np.real(np.sum(effective * effective.conj(), axis=1))
    others = np.delete(diagonal, FALLING_USER)
    assert 10 * np.log10(diagonal[FALLING_USER] / others.max()) > 5.0, name


@parametrize(STRONG)
def test_channel_zero_meets_the_rows(name, case):
    """With user 6's channel set to zero, the other users meet the rows of their own ratio and spread."""
    weights, _, _ = run(without(case, FALLING_USER))
    users = [user for user in range(8) if user != FALLING_USER]
    error, norm = others_figures(case, weights, users)
    limit = accuracy_limit(case, users)
    print(f"FIGURE {name} channel_zero rzf_error_db {error:.1f} norm_error {norm:.2e} limit {limit}")
    assert limit is not None and error < limit[0] and norm < limit[1], (error, norm, limit)


# The block exponents sC and g count user 6 (sections 7.1 and 7.3), and the
# other users lose 4.3 to 17.4 dB against their rows.
@pytest.mark.xfail(strict=True, reason="sC and g are set with the fallen user, sections 7.1 and 7.3")
@parametrize(STRONG)
def test_strong_user_leaves_the_others_their_accuracy(name, case):
    weights = result(name, case)
    users = [user for user in range(8) if user != FALLING_USER]
    error, norm = others_figures(case, weights, users)
    print(f"FIGURE {name} rzf_error_db {error:.1f} norm_error {norm:.2e} limit {accuracy_limit(case, users)}")
    misses = others_misses(case, weights, FALLING_USER)
    assert not misses, misses


# ----------------------------------------------------------------------------
# The combination sweep of model/dependent_sweep.py
# ----------------------------------------------------------------------------

POOL_SIZE = min(4, os.cpu_count() or 1)


def combination_task(arguments):
    case, user = dependent_sweep.combination(*arguments)
    weights, _, _ = run(case)
    falls = user in zero_columns(weights)
    return falls, others_misses(case, weights, user)


@pytest.fixture(scope="module")
def combination_results():
    inputs = dependent_sweep.SWEEPS["combinations"][1]

    # Forked workers inherit the workload and this module, so nothing is built or imported twice
    with multiprocessing.get_context("fork").Pool(POOL_SIZE) as pool:
        found = pool.map(combination_task, inputs, chunksize=8)
    return [(arguments, falls, misses) for arguments, (falls, misses) in zip(inputs, found)]


def test_combination_sweep_drops(combination_results):
    falls = sum(falls for _, falls, _ in combination_results)
    print(f"FIGURE combination_sweep falls {falls} of {len(combination_results)}")
    assert falls == 2342


@pytest.mark.xfail(strict=True, reason="sC and g are set with the fallen user, sections 7.1 and 7.3")
def test_combination_sweep_keeps_the_others_accuracy(combination_results):
    misses = [f"{arguments}: {', '.join(misses)}" for arguments, falls, misses in combination_results if misses]
    print(f"FIGURE combination_sweep misses {len(misses)} of {len(combination_results)}")
    assert not misses, misses[:10]
