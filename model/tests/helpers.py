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
