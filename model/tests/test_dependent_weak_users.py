# ----------------------------------------------------------------------------
# test_dependent_weak_users.py  copies of weak users, weak independent users
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import cases
import reference
from helpers import norm_error, run, rzf_of_users, saturated_parts, zero_columns

# name       subband  source  scale  copy  LAMBDA
COPIES = (
    ("D1_1e-3",  0,       1,      0.5,   3,    0x242f23f),
    ("D1_2e-3",  0,       1,      0.5,   3,    0x246f23f),
    ("D2",       1,       1,      0.35,  3,    0x2479fc4),
    ("D3",       0,       1,      1.0,   3,    0x24a7d90),
    ("E",        1,       1,      0.1,   5,    0),
)

WEAK_SCALES = (0.3, 0.1, 0.03)
WEAK_FRACTIONS = (("0", 0.0), ("1e-3", 1e-3), ("1e-2", 1e-2), ("0.1", 0.1), ("1", 1.0), ("10", 10.0))
SWEEP_SCALES = (1.0, 0.5, 0.35, 0.25)
SWEEP_FRACTIONS = (("6e-4", 6e-4), ("1e-3", 1e-3), ("2e-3", 2e-3), ("3e-3", 3e-3), ("5e-3", 5e-3))

WEAK_USER = 4
SWEEP_SOURCE = 1
SWEEP_COPY = 3

RESULTS = {}


def scaled_channels(base, user, factor):
    channels = base["H"].copy()
    channels[user] = cases.quantize(channels[user] * factor)
    return channels


def copied(base, source, factor, copy, word):
    channels = scaled_channels(base, source, factor)
    channels[copy] = channels[source]
    return cases.subband(base["G"], channels, word)


def at_fraction(base, channels, fraction):
    if fraction == 0:
        return cases.subband(base["G"], channels, 0)
    power = cases.mean_eigenvalue(base["G"], channels, list(range(8)))
    return cases.subband(base["G"], channels, cases.lambda_word(fraction * power))


def result(name, case):
    if name not in RESULTS:
        weights, beats, _ = run(case)
        RESULTS[name] = (weights, beats)
    return RESULTS[name]


def parametrize(subbands, marks=None):
    marks = marks or {}
    values = [pytest.param(name, case, id=name, marks=marks.get(name, ())) for name, case in subbands]
    return pytest.mark.parametrize("name, case", values)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

COPY_BASE = cases.workload(count=2)
COPIED = [(name, copied(COPY_BASE[index], source, factor, copy, word))
          for name, index, source, factor, copy, word in COPIES]
COPY_OF = {name: copy for name, _, _, _, copy, _ in COPIES}

WEAK_BASE = cases.workload(count=4)
WEAK = [(f"user_4_s_{factor}-subband_{index}-lambda_{label}",
         at_fraction(base, scaled_channels(base, WEAK_USER, factor), fraction))
        for index, base in enumerate(WEAK_BASE)
        for factor in WEAK_SCALES
        for label, fraction in WEAK_FRACTIONS]

SWEEP_BASE = cases.workload(count=8)
SWEEP = []
for index, base in enumerate(SWEEP_BASE):
    for factor in SWEEP_SCALES:
        channels = scaled_channels(base, SWEEP_SOURCE, factor)
        channels[SWEEP_COPY] = channels[SWEEP_SOURCE]
        for label, fraction in SWEEP_FRACTIONS:
            SWEEP.append((f"copy_s_{factor}-subband_{index}-lambda_{label}", at_fraction(base, channels, fraction)))

E_OUTSIDE_SCOPE = "user 1 is 20 dB below the other users, outside the 10 dB power spread of the accuracy limits"
E_NORM = {"E": pytest.mark.xfail(strict=True, reason=(
    f"{E_OUTSIDE_SCOPE}; norm error 1.13e-3, equal to that of the same subband with user 5 absent"))}
E_RZF = {"E": pytest.mark.xfail(strict=True, reason=(
    f"{E_OUTSIDE_SCOPE}; RZF error -40.9 dB, equal to that of the same subband with user 5 absent"))}

# The source of these copies is 12 dB below the other users. Each output equals that of the
# same subband with user 3 absent.
SWEEP_NORM = {f"copy_s_0.25-subband_3-lambda_{label}": pytest.mark.xfail(strict=True, reason=(
    f"user 1 is 12 dB below the other users, outside the 10 dB power spread of the accuracy limits; "
    f"norm error {figure}, equal to that of the same subband with user 3 absent"))
    for label, figure in (("1e-3", "1.04e-3"), ("3e-3", "1.05e-3"), ("5e-3", "1.19e-3"))}


def test_case_list_holds_the_copies():
    assert "r12_dependent_weak_users" in cases.CASES
    listed = cases.CASES["r12_dependent_weak_users"]()
    assert len(listed) == len(COPIED)
    for (name, expected), case in zip(COPIED, listed):
        assert np.array_equal(case["G"], expected["G"]), name
        assert np.array_equal(case["H"], expected["H"]), name
        assert case["lambda"] == expected["lambda"], name


# ----------------------------------------------------------------------------
# Copies of weak users
# ----------------------------------------------------------------------------

@parametrize(COPIED)
def test_only_the_copy_gets_zero_weights(name, case):
    weights, _ = result(name, case)
    zero = zero_columns(weights)
    print(f"FIGURE {name} zero_columns {zero}")
    assert zero == [COPY_OF[name]]


@parametrize(COPIED + SWEEP, {**E_NORM, **SWEEP_NORM})
def test_output_norm(name, case):
    weights, _ = result(name, case)
    error = norm_error(weights)
    print(f"FIGURE {name} norm_error {error:.2e}")
    assert error < 1e-3


@parametrize(COPIED + SWEEP)
def test_no_part_at_the_limits(name, case):
    weights, _ = result(name, case)
    saturated = saturated_parts(weights)
    print(f"FIGURE {name} saturated_parts {saturated}")
    assert saturated == 0


@parametrize(COPIED + SWEEP)
def test_leakage(name, case):
    weights, _ = result(name, case)
    leakage = reference.leakage_db(case["G"], weights)
    print(f"FIGURE {name} leakage_db {leakage:.1f}")
    assert leakage < -70.0


@parametrize(COPIED, E_RZF)
def test_remaining_users_match_their_rzf(name, case):
    weights, _ = result(name, case)
    remaining = [user for user in range(8) if user != COPY_OF[name]]
    error = reference.error_db(weights[:, remaining], rzf_of_users(case, remaining))
    print(f"FIGURE {name} rzf_error_db {error:.1f}")
    assert error < -45.0


def test_weak_copy_equals_absent_user():
    name, index, source, factor, copy, word = COPIES[-1]
    channels = scaled_channels(COPY_BASE[index], source, factor)
    channels[copy] = 0
    absent = cases.subband(COPY_BASE[index]["G"], channels, word)
    _, beats = result(name, dict(COPIED)[name])
    _, absent_beats, _ = run(absent)
    assert beats == absent_beats


# ----------------------------------------------------------------------------
# Weak independent users
# ----------------------------------------------------------------------------

@parametrize(WEAK)
def test_weak_user_output_is_not_all_zero(name, case):
    weights, _ = result(name, case)
    assert np.any(weights)


@parametrize(WEAK)
def test_weak_user_no_part_at_the_limits(name, case):
    weights, _ = result(name, case)
    saturated = saturated_parts(weights)
    print(f"FIGURE {name} saturated_parts {saturated}")
    assert saturated == 0


@parametrize(WEAK)
def test_weak_user_leakage(name, case):
    weights, _ = result(name, case)
    leakage = reference.leakage_db(case["G"], weights)
    print(f"FIGURE {name} leakage_db {leakage:.1f}")
    assert leakage < -70.0


@parametrize(WEAK)
def test_weak_user_keeps_weights(name, case):
    weights, _ = result(name, case)
    zero = zero_columns(weights)
    print(f"FIGURE {name} zero_columns {zero}")
    assert WEAK_USER not in zero


# ----------------------------------------------------------------------------
# Copies over LAMBDA
# ----------------------------------------------------------------------------

@parametrize(SWEEP)
def test_sweep_copy_gets_zero_weights(name, case):
    weights, _ = result(name, case)
    zero = zero_columns(weights)
    print(f"FIGURE {name} zero_columns {zero}")
    assert SWEEP_COPY in zero


@pytest.mark.parametrize("name", sorted(SWEEP_NORM))
def test_sweep_weak_copy_equals_absent_user(name):
    case = dict(SWEEP)[name]
    channels = case["H"].copy()
    channels[SWEEP_COPY] = 0
    _, beats = result(name, case)
    _, absent_beats, _ = run(cases.subband(case["G"], channels, case["lambda"]))
    assert beats == absent_beats
