# ----------------------------------------------------------------------------
# reference.py  floating-point reference precoder and accuracy figures
# ----------------------------------------------------------------------------
"""Double-precision reference of the precoder, independent of the schedule."""

import numpy as np

OUTPUT_NORM = 2.0 ** 15


def null_space_basis(coupling):
    """Orthonormal basis (64 x 56) of the null space of an 8 x 64 matrix G.

    For a rank-deficient G the basis spans the complement of the row space
    of rank 8 found by a pivot-free QR of G^H, as the block does: the
    reflectors always take eight directions out.
    """
    q, _ = np.linalg.qr(coupling.conj().T, mode="complete")
    return q[:, 8:]


def rzf_weights(coupling, channels, regularization):
    """Regularized zero-forcing weights in the null space, norm 2^15.

    coupling is G (8 x 64), channels H (8 x 64, row u = h_u) and
    regularization lambda in units of the raw channel Gram matrix.
    """
    basis = null_space_basis(coupling)
    effective = channels @ basis
    gram = effective @ effective.conj().T
    inner = effective.conj().T @ np.linalg.pinv(gram + regularization * np.eye(8), hermitian=True)
    weights = basis @ inner
    norm = np.linalg.norm(weights)
    if norm == 0:
        return weights
    return weights * (OUTPUT_NORM / norm)


def leakage_db(coupling, weights):
    """||G W||_F relative to ||G||_F ||W||_F, in dB."""
    scale = np.linalg.norm(coupling) * np.linalg.norm(weights)
    if scale == 0:
        return -np.inf
    value = np.linalg.norm(coupling @ weights) / scale
    return 20 * np.log10(max(value, 1e-300))


def error_db(weights, reference):
    """||W - W_ref||_F relative to ||W_ref||_F, in dB."""
    norm = np.linalg.norm(reference)
    if norm == 0:
        return -np.inf if np.linalg.norm(weights) == 0 else np.inf
    value = np.linalg.norm(weights - reference) / norm
    return 20 * np.log10(max(value, 1e-300))


def interference_db(channels, weights):
    """Off-diagonal power of H W relative to its diagonal power, in dB."""
    received = channels @ weights
    diagonal = np.sum(np.abs(np.diag(received)) ** 2)
    off = np.sum(np.abs(received) ** 2) - diagonal
    if diagonal == 0:
        return np.inf
    return 10 * np.log10(max(off, 1e-300) / diagonal)
