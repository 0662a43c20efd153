# ----------------------------------------------------------------------------
# dependent_sweep.py  dependent and correlated users over workload subbands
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
import scalar

FRACTIONS = (0, 1e-4, 1e-3, 3e-3, 1e-2, 2e-2, 3e-2, 5e-2, 0.1, 1.0)
WORKLOAD = None


def workload():
    global WORKLOAD
    if WORKLOAD is None:
        WORKLOAD = cases.workload()
    return WORKLOAD


def at_fraction(coupling, channels, fraction):
    if fraction == 0:
        return cases.subband(coupling, channels, 0)
    power = cases.mean_eigenvalue(coupling, channels, list(range(8)))
    return cases.subband(coupling, channels, cases.lambda_word(fraction * power))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def combination(index, rho, count, scale, fraction):
    """User 6 as a combination of count users among 1, 2, 3 and 0, users 1 to 3 chained at rho."""
    base = workload()[index]
    channels = base["H"].copy()
    channels[2] = cases.quantize(rho * channels[1] + np.sqrt(1 - rho ** 2) * channels[2])
    channels[3] = cases.quantize(rho * channels[2] + np.sqrt(1 - rho ** 2) * channels[3])
    sources = [1, 2, 3, 0][:count]
    weights = cases.drawn_coefficients(index, count, scale)
    channels[6] = cases.quantize(sum(weight * channels[source] for weight, source in zip(weights, sources)))
    return at_fraction(base["G"], channels, fraction), 6


def scaled_copy(index, source_scale, copy_scale, fraction):
    """User 1 scaled by source_scale, and user 4 its copy at copy_scale."""
    base = workload()[index]
    channels = base["H"].copy()
    channels[1] = cases.quantize(channels[1] * source_scale)
    channels[4] = cases.quantize(channels[1] * copy_scale)
    return at_fraction(base["G"], channels, fraction), 4


def chained(index, rho, power, fraction):
    """User 6 along the weak direction of users 1 to 3 chained at rho, at power times their mean power."""
    base = workload()[index]
    channels = base["H"].copy()
    channels[2] = cases.quantize(rho * channels[1] + np.sqrt(1 - rho ** 2) * channels[2])
    channels[3] = cases.quantize(rho * channels[2] + np.sqrt(1 - rho ** 2) * channels[3])
    gram = np.conj(channels[1:4]) @ channels[1:4].T
    _, vectors = np.linalg.eigh(gram)
    weights = vectors[:, 0] * (abs(vectors[0, 0]) / vectors[0, 0])
    weights *= np.sqrt(power * np.mean(np.real(np.diag(gram))) / np.linalg.norm(weights @ channels[1:4]) ** 2)
    weights = np.round(weights.real, 4) + 1j * np.round(weights.imag, 4)
    channels[6] = cases.quantize(sum(weight * channels[1 + k] for k, weight in enumerate(weights)))
    return at_fraction(base["G"], channels, fraction), 6


def weak_correlated(index, factor, share, gain, divisor):
    """User 0 scaled by factor, user 5 mixed with user 2 at a power share and scaled by gain, LAMBDA M_00 / divisor."""
    base = workload()[index]
    channels = base["H"].copy()
    channels[0] = cases.quantize(factor * channels[0])
    channels[5] = cases.quantize(gain * (np.sqrt(share) * channels[2] + np.sqrt(1 - share) * channels[5]))
    effective = channels[0] @ reference.null_space_basis(base["G"])
    diagonal = float(np.real(effective @ effective.conj()))
    return cases.subband(base["G"], channels, cases.lambda_word(diagonal / divisor)), 5


def mixed(index, source, user, share, fraction, gain):
    """User user mixed with user source at a power share, then scaled by gain."""
    base = workload()[index]
    channels = base["H"].copy()
    channels[user] = cases.quantize(gain * (np.sqrt(share) * channels[source] + np.sqrt(1 - share) * channels[user]))
    return at_fraction(base["G"], channels, fraction), user


SWEEPS = {
    "combinations": (combination, [(index, rho, count, scale, fraction) for index in range(0, 24, 3)
                                   for rho in (0.0, 0.7, 0.95) for count in (1, 2, 3, 4)
                                   for scale in (0.3, 1.0, 3.0) for fraction in FRACTIONS]),
    "scaled copies": (scaled_copy, [(index, source_scale, copy_scale, fraction) for index in range(0, 24, 3)
                                    for source_scale in (0.1, 0.3, 1.0) for copy_scale in (0.1, 0.5, 1.0, 2.0, 4.0)
                                    for fraction in FRACTIONS]),
    "chained users": (chained, [(index, rho, power, fraction) for index in range(24) for rho in (0.9, 0.95)
                                for power in (0.5, 1.0, 2.0) for fraction in (3e-4, 1e-3, 3e-3)]),
    "weak mixed": (weak_correlated, [(index, factor, share, gain, divisor) for index in range(24)
                                     for factor in (0.15, 0.2, 0.3, 0.4) for share in (0.4, 0.6, 0.75)
                                     for gain in (0.3, 0.36, 0.5) for divisor in (2.9, 4.0, 6.0)]),
    "mixed users": (mixed, [(index, source, user, share, fraction, gain) for index in range(24)
                            for source, user in ((1, 4), (0, 7), (2, 5))
                            for share in (0.5, 0.7, 0.8, 0.9, 0.95, 0.98)
                            for fraction in (0, 1e-3, 3e-3, 1e-2, 3e-2) for gain in (0.32, 1.0)]),
}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def rzf_of_users(subband, users):
    basis = reference.null_space_basis(subband["G"])
    effective = subband["H"][users] @ basis
    regularization = cases.lambda_value(subband["lambda"]) * np.eye(len(users))
    weights = basis @ effective.conj().T @ np.linalg.pinv(effective @ effective.conj().T + regularization,
                                                         hermitian=True)
    return weights * (reference.OUTPUT_NORM / np.linalg.norm(weights))


def figures(task):
    name, arguments = task
    subband, user = SWEEPS[name][0](*arguments)
    beats = nsp_model.subband_to_beats(subband["G"].real.astype(int), subband["G"].imag.astype(int),
                                       subband["H"].real.astype(int), subband["H"].imag.astype(int))
    output, state = nsp_model.run_subband(beats, subband["lambda"])
    weights = nsp_model.output_matrix(output)
    kept = [column for column in range(8) if np.any(weights[:, column])]
    effective = subband["H"] @ reference.null_space_basis(subband["G"])
    gram = effective @ effective.conj().T
    eigenvalues = np.linalg.eigvalsh(gram) + cases.lambda_value(subband["lambda"])
    diagonal = np.real(np.diag(gram))
    parts = np.concatenate([weights.real.ravel(), weights.imag.ravel()])
    return {
        "sweep": name,
        "dropped": user not in kept,
        "ratio": eigenvalues[-1] / eigenvalues[0] if eigenvalues[0] > 0 else np.inf,
        "spread": 10 * np.log10(diagonal.max() / diagonal.min()),
        "zero": not kept,
        "saturated": int(np.isin(parts, (-32768, 32767)).sum()),
        "leakage": reference.leakage_db(subband["G"], weights),
        "error": reference.error_db(weights[:, kept], rzf_of_users(subband, kept)) if kept else np.inf,
        "norm_error": abs(np.linalg.norm(weights) / reference.OUTPUT_NORM - 1),
        "span_pivot": float(scalar.value(state.info[f"S.{user}.pivot"])),
        "allowance": float(scalar.value(state.info[f"S.{user}.allowance"])),
        "arguments": arguments,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()
    tasks = [(name, item) for name, (_, items) in SWEEPS.items() for item in items]
    with multiprocessing.Pool(arguments.workers) as pool:
        results = pool.map(figures, tasks, chunksize=8)
    print("# generated by model/dependent_sweep.py: bit-exact model against model/reference.py")
    print()
    print(f"{'sweep':14s} {'subbands':>8s} {'dropped':>8s} {'zero':>5s} {'saturated':>9s} {'leakage dB':>10s} "
          f"{'kept':>5s} {'norm error over 1e-2':>20s} {'over 5e-2':>9s} {'worst':>7s}")
    for name in SWEEPS:
        rows = [row for row in results if row["sweep"] == name]
        kept = [row for row in rows if not row["dropped"]]
        worst = max([row["norm_error"] for row in kept] or [0.0])
        print(f"{name:14s} {len(rows):8d} {len(rows) - len(kept):8d} {sum(row['zero'] for row in rows):5d} "
              f"{sum(row['saturated'] > 0 for row in rows):9d} {max(row['leakage'] for row in rows):10.1f} "
              f"{len(kept):5d} {sum(row['norm_error'] > 1e-2 for row in kept):20d} "
              f"{sum(row['norm_error'] > 5e-2 for row in kept):9d} {worst:7.3f}")
    print()
    for name in SWEEPS:
        kept = [row for row in results if row["sweep"] == name and not row["dropped"]]
        falls = [row for row in results if row["sweep"] == name and row["dropped"]]
        residues = [row for row in falls if row["span_pivot"] <= row["allowance"]]
        if residues:
            worst = max(residues, key=lambda row: row["span_pivot"])
            print(f"{name}: largest span pivot of a user that falls by the allowance {worst['span_pivot']:.1f} "
                  f"units (allowance {worst['allowance']:.1f})")
        kept_text = (f"kept at ratios of {min(row['ratio'] for row in kept):.1f} to "
                     f"{max(row['ratio'] for row in kept):.0f}, worst RZF error of a kept input "
                     f"{max(row['error'] for row in kept):.1f} dB" if kept else "none kept")
        fall_text = f"lowest ratio of a drop {min(row['ratio'] for row in falls):.1f}" if falls else "none falls"
        print(f"{name}: {kept_text}; {fall_text}")
    mixed_rows = [row for row in results if row["sweep"] == "mixed users"]
    inside = [row for row in mixed_rows if row["ratio"] < 100 and row["spread"] <= 10]
    falls = [row for row in inside if row["dropped"]]
    print()
    print(f"mixed users with a ratio below 100 and a spread of 10 dB or less: {len(inside)}, of which "
          f"{len(falls)} drop the mixed user; {sum(row['dropped'] for row in mixed_rows)} drops in all")
    copies = [row for row in results if row["sweep"] == "scaled copies" and row["dropped"] and row["ratio"] < 32]
    for row in copies[:4]:
        print(f"scaled copy that falls at a ratio below 32: {row['arguments']}, ratio {row['ratio']:.1f}, "
              f"span pivot {row['span_pivot']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
