# ----------------------------------------------------------------------------
# accuracy_sweep.py  model accuracy over classes of inputs
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import cases
import nsp_model
import reference

CHANNEL_RMS = 2000.0
STRONGEST_RMS = 2800.0
SUBBANDS = 16
WORKERS = 4
TABLE_CASES = ("workload", "r1_backtoback", "r3_scale", "r9_zero_coupling", "r9_rank1_fullscale",
               "r9_correlated", "r9_zero_user", "r11_complex_coupling", "r12_dependent_users", "r12_absent_user",
               "r12_dependent_weak_users", "r12_combined_users", "r12_weak_copies", "r12_correlated_users",
               "r12_chained_users", "r12_weak_correlated_users", "r12_strong_dependent_users")


# ----------------------------------------------------------------------------
# Input classes
# ----------------------------------------------------------------------------

def complex_normal(generator, shape):
    return (generator.normal(size=shape) + 1j * generator.normal(size=shape)) / np.sqrt(2)


def unitary(generator, size):
    q, r = np.linalg.qr(complex_normal(generator, (size, size)))
    return q * (np.diag(r) / np.abs(np.diag(r)))


def equal_diagonal(generator, eigenvalues):
    """Hermitian matrix with these eigenvalues and every diagonal entry at their mean.

    Starts from a random eigenbasis and fixes one diagonal entry per real
    plane rotation between an entry below the mean and one above it.
    """
    size = len(eigenvalues)
    basis = unitary(generator, size)
    matrix = basis @ np.diag(eigenvalues) @ basis.conj().T
    target = np.mean(eigenvalues)
    for _ in range(4 * size):
        offset = np.real(np.diag(matrix)) - target
        if np.max(np.abs(offset)) < 1e-12 * target:
            break
        low, high = int(np.argmin(offset)), int(np.argmax(offset))
        a, b, c = offset[high], 2 * np.real(matrix[low, high]), offset[low]
        tangent = (-b + np.sqrt(b * b - 4 * a * c)) / (2 * a)
        cosine = 1 / np.sqrt(1 + tangent * tangent)
        rotation = np.eye(size, dtype=complex)
        rotation[low, low], rotation[low, high] = cosine, tangent * cosine
        rotation[high, low], rotation[high, high] = -tangent * cosine, cosine
        matrix = rotation @ matrix @ rotation.T
    return (matrix + matrix.conj().T) / 2


def mean_eigenvalue(subband):
    gram = gram_of(subband, range(8))
    present = [user for user in range(8) if gram[user, user] > 0]
    return float(np.real(np.trace(gram))) / max(len(present), 1)


def gram_of(subband, users):
    effective = subband["H"][list(users)] @ reference.null_space_basis(subband["G"])
    return effective @ effective.conj().T


def with_lambda(subband, value):
    return cases.subband(subband["G"], subband["H"], cases.lambda_word(value))


def conditioned(generator, ratio):
    """Equal user powers and a Gram matrix with the given eigenvalue ratio."""
    base = cases.realistic(generator)
    q, _ = np.linalg.qr(base["G"].conj().T, mode="complete")
    eigenvalues = ratio ** -np.linspace(0, 1, 8)
    gram = equal_diagonal(generator, eigenvalues / np.mean(eigenvalues))
    directions, _ = np.linalg.qr(complex_normal(generator, (56, 8)))
    effective = np.linalg.cholesky(gram) @ directions.conj().T * (CHANNEL_RMS * np.sqrt(56))
    coupled = complex_normal(generator, (8, 8)) * CHANNEL_RMS
    channels = effective @ q[:, 8:].conj().T + coupled @ q[:, :8].conj().T
    return cases.subband(base["G"], channels, 0)


def power_spread(generator, spread_db):
    """Realistic channels with user powers spaced evenly over spread_db."""
    base = cases.realistic(generator)
    channels = base["H"] / np.sqrt(np.mean(np.abs(base["H"]) ** 2, axis=1, keepdims=True))
    gains = 10 ** (-generator.permutation(np.linspace(0, spread_db, 8)) / 20)
    return cases.subband(base["G"], channels * gains[:, None] * STRONGEST_RMS, 0)


def regularized(generator, multiple):
    base = cases.realistic(generator)
    return with_lambda(base, multiple * mean_eigenvalue(base))


def dependent(generator, fraction):
    """A realistic subband in which one user repeats a lower user's channel."""
    base = cases.realistic(generator)
    source, copy = sorted(generator.choice(8, size=2, replace=False))
    channels = base["H"].copy()
    channels[copy] = channels[source]
    copied = cases.subband(base["G"], channels, 0)
    return with_lambda(copied, fraction * mean_eigenvalue(copied))


def nearly_dependent(generator, ratio):
    """A realistic subband in which one user lies close to a lower user's channel.

    The copy keeps a part of its own direction, set by bisection so that the
    eigenvalue ratio of M comes within 5% of the target.
    """
    base = cases.realistic(generator)
    source, copy = sorted(generator.choice(8, size=2, replace=False))
    own = complex_normal(generator, 64) * np.sqrt(np.mean(np.abs(base["H"][source]) ** 2))
    low, high = 0.0, 1.0
    for _ in range(40):
        share = (low + high) / 2
        channels = base["H"].copy()
        channels[copy] = cases.quantize(np.sqrt(1 - share) * base["H"][source] + np.sqrt(share) * own)
        trial = cases.subband(base["G"], channels, 0)
        eigenvalues = np.linalg.eigvalsh(gram_of(trial, range(8)))
        measured = eigenvalues[-1] / eigenvalues[0]
        if abs(measured / ratio - 1) < 0.05:
            break
        if measured > ratio:
            low = share
        else:
            high = share
    return trial


def copied_weak(generator, fraction):
    """As dependent, with the source user and its copy 6 dB down."""
    base = cases.realistic(generator)
    source, copy = sorted(generator.choice(8, size=2, replace=False))
    channels = base["H"].copy()
    channels[source] = cases.quantize(channels[source] * 0.5)
    channels[copy] = channels[source]
    copied = cases.subband(base["G"], channels, 0)
    return with_lambda(copied, fraction * mean_eigenvalue(copied))


def combined(generator, fraction):
    """A user that is the difference of two lower users correlated at 0.9."""
    base = cases.realistic(generator)
    first, second, third = sorted(generator.choice(8, size=3, replace=False))
    channels = base["H"].copy()
    channels[second] = cases.quantize(0.9 * channels[first] + np.sqrt(1 - 0.81) * channels[second])
    channels[third] = cases.quantize(channels[first] - channels[second])
    combination = cases.subband(base["G"], channels, 0)
    return with_lambda(combination, fraction * mean_eigenvalue(combination))


def copied_strong(generator, fraction):
    """As dependent, with the copy 6 dB above its source."""
    base = cases.realistic(generator)
    source, copy = sorted(generator.choice(8, size=2, replace=False))
    channels = base["H"].copy()
    channels[copy] = cases.quantize(channels[source] * 2.0)
    copied = cases.subband(base["G"], channels, 0)
    return with_lambda(copied, fraction * mean_eigenvalue(copied))


def after_weak_user(generator, factor):
    """A user mixed with another at a power share of 0.7, after user 0 scaled by factor.

    LAMBDA is M_00 / 7.2, with M_00 user 0's diagonal entry of M.
    """
    base = cases.realistic(generator)
    source, user = sorted(generator.choice(np.arange(1, 8), size=2, replace=False))
    channels = base["H"].copy()
    channels[0] = cases.quantize(channels[0] * factor)
    channels[user] = cases.quantize(np.sqrt(0.7) * channels[source] + np.sqrt(0.3) * channels[user])
    mixed = cases.subband(base["G"], channels, 0)
    return with_lambda(mixed, float(np.real(gram_of(mixed, [0])[0, 0])) / 7.2)


def workload_lambda(position, multiple):
    """Workload subband number position at a multiple of its mean eigenvalue."""
    base = cases.workload()[position]
    return with_lambda(base, multiple * mean_eigenvalue(base))


def gaussian(generator, multiple):
    """Complex Gaussian coupling and channels, user powers within 3 dB."""
    coupling = complex_normal(generator, (8, 64)) * 3000.0
    gains = 10 ** (generator.uniform(-1.5, 1.5, size=8) / 20)
    channels = complex_normal(generator, (8, 64)) * CHANNEL_RMS * gains[:, None]
    base = cases.subband(coupling, channels, 0)
    return with_lambda(base, multiple * mean_eigenvalue(base))


def absent(generator, fraction):
    """A realistic subband with one zero user; fraction None keeps its own LAMBDA."""
    base = cases.realistic(generator)
    channels = base["H"].copy()
    channels[generator.integers(8)] = 0
    missing = cases.subband(base["G"], channels, base["lambda"])
    if fraction is None:
        return missing
    return with_lambda(missing, fraction * mean_eigenvalue(missing))


CLASSES = [
    ("eigenvalue ratio 90", conditioned, 90, 301),
    ("eigenvalue ratio 500", conditioned, 500, 302),
    ("eigenvalue ratio 5,000", conditioned, 5000, 303),
    ("nearly dependent, 30", nearly_dependent, 30, 308),
    ("nearly dependent, 90", nearly_dependent, 90, 304),
    ("nearly dependent, 500", nearly_dependent, 500, 305),
    ("nearly dependent, 5,000", nearly_dependent, 5000, 306),
    ("power spread 10 dB", power_spread, 10, 311),
    ("power spread 20 dB", power_spread, 20, 312),
    ("power spread 30 dB", power_spread, 30, 313),
    ("lambda 10 x mean", regularized, 10, 321),
    ("lambda 100 x mean", regularized, 100, 322),
    ("lambda 1,000 x mean", regularized, 1000, 323),
    ("lambda 10^4 x mean", regularized, 1e4, 324),
    ("lambda 10^5 x mean", regularized, 1e5, 325),
    ("workload, 1,000 x", workload_lambda, 1000, None),
    ("workload, 10^4 x", workload_lambda, 1e4, None),
    ("workload, 10^5 x", workload_lambda, 1e5, None),
    ("Gaussian, 1,000 x", gaussian, 1000, 327, 200),
    ("Gaussian, 10^4 x", gaussian, 1e4, 327, 200),
    ("Gaussian, 10^5 x", gaussian, 1e5, 327, 200),
    ("copied user, lambda 0", dependent, 0, 331),
    ("copied user, 1e-3 x mean", dependent, 1e-3, 331),
    ("copied user, 1e-2 x mean", dependent, 1e-2, 331),
    ("copied user, 3e-2 x mean", dependent, 3e-2, 331),
    ("copied user, 5e-2 x mean", dependent, 5e-2, 331),
    ("copied user, 0.1 x mean", dependent, 0.1, 331),
    ("copied user, 1 x mean", dependent, 1.0, 331),
    ("copy 6 dB down, 1e-3 x", copied_weak, 1e-3, 332),
    ("copy 6 dB down, 1e-2 x", copied_weak, 1e-2, 332),
    ("copy 6 dB down, 0.1 x", copied_weak, 0.1, 332),
    ("combined user, lambda 0", combined, 0, 351),
    ("combined user, 1e-3 x mean", combined, 1e-3, 351),
    ("combined user, 1e-2 x mean", combined, 1e-2, 351),
    ("combined user, 3e-2 x mean", combined, 3e-2, 351),
    ("combined user, 0.1 x mean", combined, 0.1, 351),
    ("copy 6 dB up, lambda 0", copied_strong, 0, 352),
    ("copy 6 dB up, 1e-3 x", copied_strong, 1e-3, 352),
    ("copy 6 dB up, 1e-2 x", copied_strong, 1e-2, 352),
    ("copy 6 dB up, 0.1 x", copied_strong, 0.1, 352),
    ("after a weak user, 0.45", after_weak_user, 0.45, 353),
    ("after a weak user, 0.35", after_weak_user, 0.35, 353),
    ("absent user, lambda 0", absent, 0, 341),
    ("absent user, 1e-3 x mean", absent, 1e-3, 341),
    ("absent user, 1e-2 x mean", absent, 1e-2, 341),
    ("absent user, own LAMBDA", absent, None, 341),
]


# ----------------------------------------------------------------------------
# Figures of one subband
# ----------------------------------------------------------------------------

def rzf_of_users(subband, users):
    """Reference weights of the given users only, the other columns zero, norm 2^15."""
    weights = np.zeros((64, 8), dtype=complex)
    if users:
        basis = reference.null_space_basis(subband["G"])
        effective = subband["H"][users] @ basis
        regularization = cases.lambda_value(subband["lambda"]) * np.eye(len(users))
        inner = effective.conj().T @ np.linalg.pinv(effective @ effective.conj().T + regularization,
                                                    hermitian=True)
        weights[:, users] = basis @ inner
    norm = np.linalg.norm(weights)
    return weights if norm == 0 else weights * (reference.OUTPUT_NORM / norm)


def measure(subband):
    coupling, channels = subband["G"], subband["H"]
    beats = nsp_model.subband_to_beats(coupling.real.astype(int), coupling.imag.astype(int),
                                       channels.real.astype(int), channels.imag.astype(int))
    output, state = nsp_model.run_subband(beats, subband["lambda"])
    weights = nsp_model.output_matrix(output)

    kept = [user for user in range(8) if state.info[f"C.{user}.r"][0] != 0]
    present = [user for user in range(8) if np.any(channels[user])]
    regularization = cases.lambda_value(subband["lambda"])
    eigenvalues = np.linalg.eigvalsh(gram_of(subband, present)) + regularization if present else [0.0]
    parts = np.concatenate([weights.real.ravel(), weights.imag.ravel()])
    norm = float(np.linalg.norm(weights))
    return {
        "ratio": eigenvalues[-1] / eigenvalues[0] if eigenvalues[0] > 0 else np.inf,
        "dropped": len(set(present) - set(kept)),
        "leakage": reference.leakage_db(coupling, weights),
        "kept": reference.error_db(weights, rzf_of_users(subband, kept)),
        "all": reference.error_db(weights, reference.rzf_weights(coupling, channels, regularization)),
        "norm": norm,
        "norm_error": abs(norm / reference.OUTPUT_NORM - 1),
        "saturated": int(np.sum((parts >= 32767) | (parts <= -32768))),
    }


def class_size(index, subbands):
    """Subbands of a class: the 24 of the workload, its own count, or the count asked for."""
    if CLASSES[index][3] is None:
        return 24
    return CLASSES[index][4] if len(CLASSES[index]) > 4 else subbands


def class_task(task):
    index, position = task
    label, make, argument, seed = CLASSES[index][:4]
    source = position if seed is None else np.random.default_rng([seed, position])
    try:
        return index, position, measure(make(source, argument)), None
    except Exception as error:
        return index, position, None, f"{label}, subband {position}: {type(error).__name__}: {error}"


def case_task(task):
    name, position = task
    try:
        return name, position, measure(cases.CASES[name]()[position]), None
    except Exception as error:
        return name, position, None, f"{name}, subband {position}: {type(error).__name__}: {error}"


# ----------------------------------------------------------------------------
# Printout
# ----------------------------------------------------------------------------

def span(values, form):
    low, high = min(values), max(values)
    return f"{low:{form}}" if f"{low:{form}}" == f"{high:{form}}" else f"{low:{form}} to {high:{form}}"


def ratio_text(value):
    return "inf" if not np.isfinite(value) else f"{value:.3g}"


def print_classes(results, subbands):
    print(f"{'class':26s} {'ratio of M + lambda I':>22s} {'dropped':>8s} {'leakage dB':>11s} "
          f"{'RZF kept dB':>16s} {'RZF all dB':>16s} {'norm error':>20s} {'saturated':>9s} {'zero':>4s}")
    for index, (label, *_) in enumerate(CLASSES):
        count = class_size(index, subbands)
        figures = [results[(index, position)] for position in range(count)]
        ratios = [figure["ratio"] for figure in figures]
        ratio = ratio_text(min(ratios)) + " to " + ratio_text(max(ratios))
        dropped = sum(1 for figure in figures if figure["dropped"])
        print(f"{label:26s} {ratio:>22s} {dropped:>4d}/{count:<3d} "
              f"{max(figure['leakage'] for figure in figures):11.1f} "
              f"{span([figure['kept'] for figure in figures], '.1f'):>16s} "
              f"{span([figure['all'] for figure in figures], '.1f'):>16s} "
              f"{span([figure['norm_error'] for figure in figures], '.1e'):>20s} "
              f"{sum(figure['saturated'] for figure in figures):9d} "
              f"{sum(1 for figure in figures if figure['norm'] == 0):4d}")


def print_cases(results, names):
    print(f"{'case':22s} {'subband':>7s} {'dropped':>7s} {'leakage dB':>11s} {'RZF kept dB':>12s} "
          f"{'RZF all dB':>11s} {'norm':>9s} {'norm error':>10s} {'saturated':>9s}")
    for name, position in sorted(results, key=lambda key: (names.index(key[0]), key[1])):
        figure = results[(name, position)]
        print(f"{name:22s} {position:7d} {figure['dropped']:7d} {figure['leakage']:11.1f} "
              f"{figure['kept']:12.1f} {figure['all']:11.1f} {figure['norm']:9.0f} "
              f"{figure['norm_error']:10.1e} {figure['saturated']:9d}")


RESIDUE_PAIRS = ((0, 1), (1, 5), (2, 7), (3, 4))
RESIDUE_SCALES = (1.0, 0.5, 0.18, 0.1, 0.056, 0.03)


def residue_task(task):
    """Pivot of a copy at LAMBDA 0 in units of M16, None where its source has no weights."""
    position, (source, copy), factor = task
    base = cases.workload()[position]
    channels = base["H"].copy()
    channels[source] = cases.quantize(channels[source] * factor)
    channels[copy] = channels[source]
    beats = nsp_model.subband_to_beats(base["G"].real.astype(int), base["G"].imag.astype(int),
                                       channels.real.astype(int), channels.imag.astype(int))
    _, state = nsp_model.run_subband(beats, 0)
    if state.info[f"C.{source}.r"][0] == 0:
        return None
    return state.info[f"C.{copy}.pivot"] / 2.0 ** 16


def run_all(function, tasks, workers):
    results, failures = {}, []
    with multiprocessing.Pool(workers) as pool:
        for key, position, figures, error in pool.imap_unordered(function, tasks):
            if error is None:
                results[(key, position)] = figures
            else:
                failures.append(error)
    return results, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--subbands", type=int, default=SUBBANDS, help="subbands per input class")
    parser.add_argument("--workers", type=int, default=WORKERS)
    arguments = parser.parse_args()

    names = list(TABLE_CASES)
    class_tasks = [(index, position) for index in range(len(CLASSES))
                   for position in range(class_size(index, arguments.subbands))]
    case_tasks = [(name, position) for name in names for position in range(len(cases.CASES[name]()))]
    class_results, class_failures = run_all(class_task, class_tasks, arguments.workers)
    case_results, case_failures = run_all(case_task, case_tasks, arguments.workers)

    print(f"# generated by model/accuracy_sweep.py --subbands {arguments.subbands}: bit-exact model "
          "against model/reference.py")
    print()
    if not class_failures:
        print_classes(class_results, arguments.subbands)
        print()
    if not case_failures:
        print_cases(case_results, names)
    residue_tasks = [(position, pair, factor) for position in range(24) for pair in RESIDUE_PAIRS
                     for factor in RESIDUE_SCALES]
    with multiprocessing.Pool(arguments.workers) as pool:
        pivots = pool.map(residue_task, residue_tasks)
    residues = [pivot for pivot in pivots if pivot is not None]
    print()
    print(f"copy pivots at LAMBDA 0 ({len(residues)} copies of workload users whose source keeps weights, "
          f"{len(pivots) - len(residues)} whose source falls to its threshold): "
          f"{min(residues):+.3f} to {max(residues):+.3f} units of M16")
    failures = class_failures + case_failures
    for failure in failures:
        print(f"FAILED {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
