# ----------------------------------------------------------------------------
# threshold_study.py  what other pivot thresholds would give on the sweeps
# ----------------------------------------------------------------------------
#
# Runs the sweeps of model/dependent_sweep.py and the correlated-user sweep of
# the model tests with the thresholds of section 7.4 replaced by other rules.
# Each rule is evaluated in double precision from the model's state when
# column j of the Cholesky reads its threshold, so that it can use the
# pivots and the L16 entries of the earlier columns. The rest of the subband
# stays bit-exact. No rule here but "section 7.4" is in the RTL; the study shows
# which information a threshold needs (section 12).

import argparse
import multiprocessing
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import cases
import dependent_sweep
import nsp_model
import reference
import scalar

SQRT2 = np.sqrt(2.0)
CAP_RATIO = 32.0


def terms(subband, j):
    """lambda_g, the M16 diagonal and the floor, residue and lambda bound of section 7.4, as floats."""
    lam = float(scalar.value(subband.lambda_g))
    diagonal = [float(value) for value in subband.study_diagonal]
    residue = 2.0 * (1.0 - lam / 16.0) if lam < 16.0 else 0.0
    return lam, diagonal, diagonal[j] / 256.0, 2.0 * SQRT2 * (lam + residue)


def cap_of(lam, diagonal):
    return max(0.0, (max(diagonal) + lam) / CAP_RATIO - lam)


def rule_without_cap(subband, j, present):
    """Section 7.4 without the cap."""
    lam, diagonal, floor, bound = terms(subband, j)
    weight = max([bound / (d - bound) for d in diagonal[:j + 1] if d > bound] or [0.0])
    return max(floor, min(max(weight * diagonal[j], bound), diagonal[j] / SQRT2))


def rule_earlier_pivots(subband, j, present):
    """Section 7.4, raised to 2 lambda_g d_j max r_k^2 over the earlier users, within the span limit and the cap."""
    lam, diagonal, floor, bound = terms(subband, j)
    largest = max([float(scalar.value(subband.info[f"C.{k}.r"])) ** 2 for k in range(j)] or [0.0])
    term = min(2.0 * lam * largest * diagonal[j], diagonal[j] / SQRT2, cap_of(lam, diagonal))
    return max(float(scalar.value(present[j])), term)


def rule_pivot_row(subband, j, present, factor=3.0):
    """Section 7.4, raised to factor lambda_g sum_k |L_jk|^2 / p_k over the earlier users, within the span limit."""
    lam, diagonal, floor, bound = terms(subband, j)
    total = 0.0
    for k in range(j):
        square = (float(subband.gram_real[j, k]) ** 2 + float(subband.gram_imaginary[j, k]) ** 2) / 65536.0
        pivot = subband.info[f"C.{k}.pivot"] / 65536.0
        if square > 0 and pivot > 0:
            total += square / pivot
    term = min(factor * lam * total, diagonal[j] / SQRT2)
    return max(float(scalar.value(present[j])), term)


RULES = {
    "section 7.4": None,
    "section 7.4, no cap": rule_without_cap,
    "earlier pivots": rule_earlier_pivots,
    "pivot row, 2": lambda subband, j, present: rule_pivot_row(subband, j, present, 2.0),
    "pivot row, 3": rule_pivot_row,
}
RULE = None


class Thresholds:
    """Thresholds that are formed when column j reads them."""

    def __init__(self, subband, rule, present):
        self.subband, self.rule, self.present = subband, rule, present

    def __getitem__(self, j):
        return scalar.from_value(max(0.0, self.rule(self.subband, j, self.present)))


ORIGINAL_GRAM = nsp_model.Subband.phase_gram


def phase_gram(self):
    ORIGINAL_GRAM(self)
    self.study_diagonal = [int(self.gram_real[v, v]) for v in range(8)]
    if RULE is not None:
        self.pivot_floor = Thresholds(self, RULE, list(self.pivot_floor))


nsp_model.Subband.phase_gram = phase_gram


# ----------------------------------------------------------------------------
# The correlated-user sweep of the model tests (864 subbands)
# ----------------------------------------------------------------------------

def correlated_items():
    return [(index, factor, share, source, user, divisor) for index in range(24) for factor in (0.35, 0.4, 0.45)
            for share in (0.6, 0.7, 0.8) for source, user in ((2, 5), (3, 7)) for divisor in (7.2, 9.0)]


def correlated(index, factor, share, source, user, divisor):
    base = dependent_sweep.workload()[index]
    channels = base["H"].copy()
    channels[0] = cases.quantize(channels[0] * factor)
    channels[user] = cases.quantize(np.sqrt(share) * channels[source] + np.sqrt(1 - share) * channels[user])
    effective = channels[0] @ reference.null_space_basis(base["G"])
    first = float(np.real(np.vdot(effective, effective)))
    return cases.subband(base["G"], channels, cases.lambda_word(first / divisor)), user


def correlated_figures(arguments):
    subband, user = correlated(*arguments)
    beats = nsp_model.subband_to_beats(subband["G"].real.astype(int), subband["G"].imag.astype(int),
                                       subband["H"].real.astype(int), subband["H"].imag.astype(int))
    output, _ = nsp_model.run_subband(beats, subband["lambda"])
    weights = nsp_model.output_matrix(output)
    error = reference.error_db(weights, reference.rzf_weights(subband["G"], subband["H"],
                                                              cases.lambda_value(subband["lambda"])))
    return {"sweep": "correlated users", "dropped": not np.any(weights[:, user]), "error": error}


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def task(item):
    global RULE
    rule, name, arguments = item
    RULE = RULES[rule]
    if name == "correlated users":
        return rule, correlated_figures(arguments)
    return rule, dependent_sweep.figures((name, arguments))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--rules", nargs="*", default=list(RULES))
    arguments = parser.parse_args()
    for rule in arguments.rules:
        if rule not in RULES:
            parser.error(f"unknown rule {rule!r}; rules: {', '.join(RULES)}")
    items = [(name, entry) for name, (_, entries) in dependent_sweep.SWEEPS.items() for entry in entries]
    items += [("correlated users", entry) for entry in correlated_items()]
    tasks = [(rule, name, entry) for rule in arguments.rules for name, entry in items]
    with multiprocessing.Pool(arguments.workers) as pool:
        results = pool.map(task, tasks, chunksize=8)
    if len(results) != len(tasks):
        raise RuntimeError(f"{len(results)} results for {len(tasks)} subbands")
    print("# generated by model/threshold_study.py: bit-exact model with the thresholds replaced in double precision")
    print()
    print(f"{'rule':20s} {'combinations':>21s} {'scaled copies':>21s} {'mixed users':>22s} {'correlated':>11s}")
    print(f"{'':20s} {'kept >1e-2 worst':>21s} {'kept >1e-2 worst':>21s} {'falls <100 lowest':>22s} "
          f"{'falls':>11s}")
    for rule in arguments.rules:
        rows = [row for name, row in results if name == rule]
        line = f"{rule:20s}"
        for sweep in ("combinations", "scaled copies"):
            kept = [row for row in rows if row["sweep"] == sweep and not row["dropped"]]
            if any(row["zero"] or row["saturated"] for row in rows if row["sweep"] == sweep):
                raise RuntimeError(f"{rule}: a zero or saturated output in {sweep}")
            worst = max([row["norm_error"] for row in kept] or [0.0])
            line += f" {len(kept):6d} {sum(row['norm_error'] > 1e-2 for row in kept):6d} {worst:7.3f}"
        mixed = [row for row in rows if row["sweep"] == "mixed users"]
        inside = [row for row in mixed if row["ratio"] < 100 and row["spread"] <= 10 and row["dropped"]]
        lowest = min([row["ratio"] for row in mixed if row["dropped"]] or [np.inf])
        line += f" {sum(row['dropped'] for row in mixed):6d} {len(inside):6d} {lowest:8.1f}"
        correlated_rows = [row for row in rows if row["sweep"] == "correlated users"]
        line += f" {sum(row['dropped'] for row in correlated_rows):5d}/{len(correlated_rows)}"
        print(line)
    print()
    print("combinations: kept combined users, those with a norm error above 1e-2, the worst norm error;")
    print("scaled copies: the same for kept copies; mixed users: falls of the mixed user, those at a ratio of")
    print("M + lambda I below 100 and a spread of 10 dB or less, the lowest ratio of a fall;")
    print("correlated: falls of the correlated user in the 864 subbands of the model tests' sweep")
    return 0


if __name__ == "__main__":
    sys.exit(main())
