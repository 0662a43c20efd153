# ----------------------------------------------------------------------------
# test_accuracy.py  leakage, RZF accuracy and output norm
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import cases
import reference
from helpers import reference_of, run

WORKLOAD = cases.workload()


@pytest.fixture(scope="module")
def workload_results():
    results = []
    for case in WORKLOAD:
        weights, _, subband = run(case)
        results.append((case, weights, reference_of(case), subband))
    return results


def test_leakage(workload_results):
    figures = [reference.leakage_db(case["G"], weights) for case, weights, _, _ in workload_results]
    print(f"FIGURE leakage_db worst {max(figures):.1f} mean {np.mean(figures):.1f}")
    assert max(figures) < -70.0


def test_rzf_accuracy(workload_results):
    figures = [reference.error_db(weights, expected) for _, weights, expected, _ in workload_results]
    print(f"FIGURE rzf_error_db worst {max(figures):.1f} mean {np.mean(figures):.1f}")
    assert max(figures) < -45.0


def test_interference_matches_reference(workload_results):
    for case, weights, expected, _ in workload_results:
        model = reference.interference_db(case["H"], weights)
        ideal = reference.interference_db(case["H"], expected)
        assert abs(model - ideal) < 0.5


def test_output_norm(workload_results):
    errors = [abs(np.linalg.norm(weights) / 2 ** 15 - 1) for _, weights, _, _ in workload_results]
    print(f"FIGURE norm_error worst {max(errors):.2e}")
    assert max(errors) < 1e-3


def test_no_saturation(workload_results):
    for _, weights, _, _ in workload_results:
        assert np.abs(weights.real).max() < 32767
        assert np.abs(weights.imag).max() < 32767


def test_null_space_of_every_direction(workload_results):
    for case, weights, _, _ in workload_results:
        rows = case["G"] @ weights
        scale = np.linalg.norm(case["G"], axis=1) * np.linalg.norm(weights)
        assert np.all(np.linalg.norm(rows, axis=1) / scale < 10 ** (-65 / 20))
