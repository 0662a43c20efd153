# ----------------------------------------------------------------------------
# helpers.py  shared runs of the model and the reference
# ----------------------------------------------------------------------------

import numpy as np

import cases
import nsp_model
import reference


def beats_of(case):
    coupling, channels = case["G"], case["H"]
    return nsp_model.subband_to_beats(coupling.real.astype(int), coupling.imag.astype(int),
                                      channels.real.astype(int), channels.imag.astype(int))


def run(case, stale=None):
    output, subband = nsp_model.run_subband(beats_of(case), case["lambda"], ubuf_stale=stale)
    return nsp_model.output_matrix(output), output, subband


def reference_of(case):
    return reference.rzf_weights(case["G"], case["H"], cases.lambda_value(case["lambda"]))


def rzf_of_users(case, users):
    """RZF weights of the given users only, norm 2^15, as reference.rzf_weights."""
    basis = reference.null_space_basis(case["G"])
    effective = case["H"][users] @ basis
    gram = effective @ effective.conj().T
    regularization = cases.lambda_value(case["lambda"]) * np.eye(len(users))
    weights = basis @ effective.conj().T @ np.linalg.pinv(gram + regularization, hermitian=True)
    return weights * (reference.OUTPUT_NORM / np.linalg.norm(weights))


def zero_columns(weights):
    return [user for user in range(8) if not np.any(weights[:, user])]


def saturated_parts(weights):
    parts = np.concatenate([weights.real.ravel(), weights.imag.ravel()])
    return int(np.isin(parts, (-32768, 32767)).sum())


def norm_error(weights):
    return abs(np.linalg.norm(weights) / 2 ** 15 - 1)


def conditions(case, users):
    """Eigenvalue ratio of M + lambda I and power spread in dB of the given users."""
    effective = case["H"][users] @ reference.null_space_basis(case["G"])
    gram = effective @ effective.conj().T
    eigenvalues = np.linalg.eigvalsh(gram) + cases.lambda_value(case["lambda"])
    diagonal = np.real(np.diag(gram))
    ratio = eigenvalues[-1] / eigenvalues[0] if eigenvalues[0] > 0 else np.inf
    return ratio, 10 * np.log10(diagonal.max() / diagonal.min())


def row_of(rows, value):
    for bound, error, norm in rows:
        if value <= bound:
            return error, norm
    return None


def limit_of(case, users, ratio_rows, spread_rows):
    """Section 12 figures (RZF error dB, norm error) for the given users, the looser of the two rows, or None beyond them."""
    ratio, spread = conditions(case, users)
    by_ratio, by_spread = row_of(ratio_rows, ratio), row_of(spread_rows, spread)
    if by_ratio is None or by_spread is None:
        return None
    return max(by_ratio[0], by_spread[0]), max(by_ratio[1], by_spread[1])
