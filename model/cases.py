# ----------------------------------------------------------------------------
# cases.py  input subbands of the test cases
# ----------------------------------------------------------------------------
"""Deterministic input subbands for the model tests and the test vectors.

A subband is a dict with G and H (8 x 64 complex integer arrays, 16-bit
parts) and the LAMBDA register word.
"""

import numpy as np

import reference
import scalar

FULL_SCALE = 32767


def quantize(matrix):
    real = np.clip(np.round(matrix.real), -32768, 32767)
    imaginary = np.clip(np.round(matrix.imag), -32768, 32767)
    return real + 1j * imaginary


def complex_gaussian(generator, shape, rms):
    return (generator.normal(size=shape) + 1j * generator.normal(size=shape)) * rms / np.sqrt(2)


def lambda_word(value):
    return scalar.pack(scalar.from_value(value))


def lambda_value(word):
    return float(scalar.value(scalar.unpack(word)))


def subband(coupling, channels, regularization_word):
    return {"G": quantize(coupling), "H": quantize(channels), "lambda": int(regularization_word)}


def mean_eigenvalue(coupling, channels, users):
    """Mean eigenvalue of the null-space Gram matrix M of the given users."""
    projected = quantize(channels)[users] @ reference.null_space_basis(quantize(coupling))
    return float(np.sum(np.abs(projected) ** 2)) / len(users)


# ----------------------------------------------------------------------------
# Realistic subbands
# ----------------------------------------------------------------------------

def realistic(generator):
    """Coupling from a near-field array model, users with path-loss spread.

    The coupling of receive direction r to antenna i has a magnitude that
    falls with their distance on a 8 x 8 panel and a phase from that distance.
    Users are Rayleigh with a mild exponential antenna correlation and
    +-3 dB of power spread. LAMBDA is 8 noise powers at 20 dB SNR per user.
    """
    positions = np.array([(index % 8, index // 8) for index in range(64)], dtype=float)
    receivers = generator.uniform(-2.0, 9.0, size=(8, 2))
    distance = np.sqrt(((receivers[:, None, :] - positions[None, :, :]) ** 2).sum(axis=2) + 1.0)
    phase = 2 * np.pi * distance / 0.5 + generator.uniform(0, 2 * np.pi, size=(8, 1))
    coupling = (1.0 / distance) * np.exp(1j * phase)
    coupling += complex_gaussian(generator, (8, 64), 0.05)
    coupling *= 9000.0 / np.sqrt(np.mean(np.abs(coupling) ** 2))

    correlation = 0.4 * np.exp(1j * generator.uniform(0, 2 * np.pi))
    indices = np.arange(64)
    covariance = correlation ** np.abs(indices[:, None] - indices[None, :])
    covariance = np.where(indices[:, None] >= indices[None, :], covariance, covariance.conj().T)
    root = np.linalg.cholesky(covariance + 1e-9 * np.eye(64))
    gains = 10 ** (generator.uniform(-3, 3, size=8) / 20)
    channels = complex_gaussian(generator, (8, 64), 1.0) @ root.T
    channels *= gains[:, None] * 2000.0

    channels_q = quantize(channels)
    per_user = np.mean(np.sum(np.abs(channels_q) ** 2, axis=1))
    regularization = 8 * per_user / 100.0
    return subband(coupling, channels_q, lambda_word(regularization))


def workload(count=24, seed=2024):
    generator = np.random.default_rng(seed)
    return [realistic(generator) for _ in range(count)]


# ----------------------------------------------------------------------------
# Requirement cases
# ----------------------------------------------------------------------------

def back_to_back(seed=11):
    generator = np.random.default_rng(seed)
    return [realistic(generator), realistic(generator)]


def scaled_pair(seed=12):
    """One subband at full amplitude and at a quarter (12 dB lower)."""
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    coupling = quantize(base["G"] / 4.0) * 4
    channels = quantize(base["H"] / 4.0) * 4
    word = base["lambda"]
    loud = subband(coupling, channels, word)
    quiet = subband(coupling / 4, channels / 4, lambda_word(lambda_value(word) / 16))
    return [loud, quiet]


def zero_coupling(seed=13):
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    return [subband(np.zeros((8, 64)), base["H"], base["lambda"])]


def rank1_fullscale(seed=14):
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    direction = np.exp(1j * generator.uniform(0, 2 * np.pi, size=64))
    magnitude = FULL_SCALE / np.sqrt(2)
    rows = []
    for row in range(8):
        rows.append(direction * magnitude * np.exp(1j * generator.uniform(0, 2 * np.pi)))
    return [subband(np.array(rows), base["H"], base["lambda"])]


def correlated(seed=15):
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    common = complex_gaussian(generator, (1, 64), 9000.0)
    coupling = common + complex_gaussian(generator, (8, 64), 300.0)
    return [subband(coupling, base["H"], base["lambda"])]


def zero_user(seed=16):
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    channels = base["H"].copy()
    channels[5] = 0
    return [subband(base["G"], channels, 0)]


def complex_coupling(seed=17):
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    direction = np.array([1j ** index for index in range(64)]) * 20000.0
    coupling = np.zeros((8, 64), dtype=complex)
    coupling[0] = direction
    return [subband(coupling, base["H"], base["lambda"])]


def pivot_reciprocal(seed=18):
    """The last bit of the pivot's reciprocal rests on the curve term.

    A[0][0] is set so that recip(to_float(rho^2, +1)) of reflector 0 has a
    mantissa whose table sum lies within one curve step (c2 times 2) of a
    result boundary, so the square of delta must be exact.
    """
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    coupling = base["G"].copy()
    coupling[0, 0] = -8839 - 3267j
    return [subband(coupling, base["H"], base["lambda"])]


def single_path():
    """One user on one antenna carries the whole output norm in one part.

    With no coupling and the other seven users silent, the weights are one
    element of magnitude near 2^15. Its write-back saturates: -2994 rounds
    below -32768, and 9973 rounds up from 32767.
    """
    subbands = []
    for value in (-2994, 9973):
        channels = np.zeros((8, 64), dtype=complex)
        channels[0, 20] = value
        subbands.append(subband(np.zeros((8, 64)), channels, 0))
    return subbands


def lambda_limits(seed=19):
    """LAMBDA near both ends of its range.

    A[0][0] is set so that the pivot gain g of reflector 0 rounds up to 2^15
    in to_fixed. Exponent 4 makes lambda_g = LAMBDA 2^(-2 sC - g) underflow
    to zero. Exponent 16 makes lambda_g times the square sum of B underflow,
    with a mantissa product above 2^35 for the largest mantissa and below it
    for the smallest. The largest word saturates the scaled output norm at
    the largest scalar, so every weight rounds to zero.
    """
    generator = np.random.default_rng(seed)
    base = realistic(generator)
    coupling = base["G"].copy()
    coupling[0, 0] = -11991 + 4382j
    largest = (1 << 18) - 1
    return [subband(coupling, base["H"], scalar.pack((largest, 4))),
            subband(coupling, base["H"], scalar.pack((largest, 16))),
            subband(coupling, base["H"], scalar.pack((1 << 17, 16))),
            subband(base["G"], base["H"], scalar.pack(scalar.LARGEST))]


def dependent_users(seed=13):
    """One user carries another user's channel, so M is singular.

    The Cholesky pivot of the copy is a small rounding residue. Subbands 1
    and 0 of the workload get user 1's channel in row 3, once with LAMBDA 0
    and once with 1e-3 of the mean eigenvalue of M. The Gaussian subband
    copies the lower of two drawn users onto the higher one. Seed 13 leaves
    the copy a positive pivot residue (9522 in units of 2^-16), which rsqrt
    alone would turn into a very large r_j.
    """
    first, second = workload(count=2)
    subbands = []

    channels = second["H"].copy()
    channels[3] = channels[1]
    subbands.append(subband(second["G"], channels, 0))

    channels = first["H"].copy()
    channels[3] = channels[1]
    regularization = 1e-3 * mean_eigenvalue(first["G"], channels, list(range(8)))
    subbands.append(subband(first["G"], channels, lambda_word(regularization)))

    generator = np.random.default_rng(seed)
    coupling = generator.normal(scale=3000.0, size=(8, 64)) + 1j * generator.normal(scale=3000.0, size=(8, 64))
    channels = generator.normal(scale=2500.0, size=(8, 64)) + 1j * generator.normal(scale=2500.0, size=(8, 64))
    source, copy = sorted(generator.choice(8, size=2, replace=False))
    channels[copy] = channels[source]
    subbands.append(subband(coupling, channels, 0))
    return subbands


def absent_users():
    """Users with a zero channel at every antenna.

    Subband 0 of the workload without user 5, with LAMBDA at 1e-3 and 1e-2
    of the mean eigenvalue of the seven present users, and without users
    2, 4, 5 and 7 at 1e-4 of the mean eigenvalue of the other four.
    """
    (base,) = workload(count=1)
    subbands = []

    channels = base["H"].copy()
    channels[5] = 0
    present = [user for user in range(8) if user != 5]
    power = mean_eigenvalue(base["G"], channels, present)
    for fraction in (1e-3, 1e-2):
        subbands.append(subband(base["G"], channels, lambda_word(fraction * power)))

    channels = base["H"].copy()
    channels[[2, 4, 5, 7]] = 0
    power = mean_eigenvalue(base["G"], channels, [0, 1, 3, 6])
    subbands.append(subband(base["G"], channels, lambda_word(1e-4 * power)))
    return subbands


def dependent_weak_users():
    """A user that repeats the channel of a scaled lower user, with pivots above 2^-8 of M16.

    In each subband of the workload, user a is scaled by s and copied into
    user b. With LAMBDA > 0 the pivot of the copy is close to lambda_g, and
    at LAMBDA 0 it is a rounding residue of about one unit of M16 above a
    floor below one unit. The LAMBDA words are fractions of the mean
    eigenvalue of M of the changed subband: D1 (subband 0, a = 1, s = 0.5,
    b = 3) at 1e-3 and 2e-3, D2 (subband 1, a = 1, s = 0.35, b = 3) at 3e-3,
    D3 (subband 0, a = 1, s = 1, b = 3) at 3e-3 and E (subband 1, a = 1,
    s = 0.1, b = 5) at LAMBDA 0.
    """
    base = workload(count=2)
    subbands = []
    for index, source, factor, copy, words in ((0, 1, 0.5, 3, (0x242f23f, 0x246f23f)), (1, 1, 0.35, 3, (0x2479fc4,)),
                                               (0, 1, 1.0, 3, (0x24a7d90,)), (1, 1, 0.1, 5, (0,))):
        channels = base[index]["H"].copy()
        channels[source] = quantize(channels[source] * factor)
        channels[copy] = channels[source]
        for word in words:
            subbands.append(subband(base[index]["G"], channels, word))
    return subbands



def combined_users():
    """A user that is the difference of two correlated users.

    User 2 is first made a mix of users 1 and 2 with correlation rho, and
    user 5 then carries user 1 less user 2, so its channel lies along the
    weak direction of the pair. The LAMBDA words are fractions of the mean
    eigenvalue of M of the changed subband: A1 (workload subband 1,
    rho 0.7) at 3e-3, A2 (subband 3, rho 0.9) at 1e-3, A3 (subband 9,
    rho 0.5) at 3e-3 and A4 (subband 1, rho 0.9) at 3e-4.
    """
    base = workload(count=10)
    subbands = []
    for index, rho, word in ((1, 0.7, 0x24a96ca), (3, 0.9, 0x24261a9), (9, 0.5, 0x24b16ce), (1, 0.9, 0x23e10bb)):
        channels = base[index]["H"].copy()
        channels[2] = quantize(rho * channels[1] + np.sqrt(1 - rho ** 2) * channels[2])
        channels[5] = quantize(channels[1] - channels[2])
        subbands.append(subband(base[index]["G"], channels, word))
    return subbands


def weak_copies():
    """A copy of a user scaled down by s, source a and copy b.

    B1 (workload subband 7, a = 6, s = 0.1, b = 2) at 1e-3 of the mean
    eigenvalue of M, B2 (subband 0, a = 1, s = 0.1, b = 3) at 3e-3 and
    B3 (subband 2, a = 6, s = 0.18, b = 2) at 3e-3.
    """
    base = workload(count=8)
    subbands = []
    for index, source, factor, copy, word in ((7, 6, 0.1, 2, 0x242a984), (0, 1, 0.1, 3, 0x24a1eaf),
                                              (2, 6, 0.18, 2, 0x24a5f97)):
        channels = base[index]["H"].copy()
        channels[source] = quantize(channels[source] * factor)
        channels[copy] = channels[source]
        subbands.append(subband(base[index]["G"], channels, word))
    return subbands


def correlated_users():
    """An independent user correlated with another, after a weak earlier user.

    User 0 is scaled by s and user 5 is mixed with user 2 at a power share
    of rho2 = 0.7. LAMBDA is M_00 / 7.2, with M_00 user 0's diagonal entry
    of M: C1 (workload subband 0, s = 0.45), C2 (subband 5, s = 0.35) and
    C3 (subband 13, s = 0.35).
    """
    base = workload(count=14)
    subbands = []
    for index, factor, word in ((0, 0.45, 0x257d8f4), (5, 0.35, 0x25799d3), (13, 0.35, 0x256cf83)):
        channels = base[index]["H"].copy()
        channels[0] = quantize(channels[0] * factor)
        channels[5] = quantize(np.sqrt(0.7) * channels[2] + np.sqrt(0.3) * channels[5])
        subbands.append(subband(base[index]["G"], channels, word))
    return subbands


def chained_users():
    """A user along the weak direction of three chained users.

    User 2 is mixed with user 1 at correlation rho, and user 3 then with
    the new user 2. User 6 carries a1 h1 + a2 h2 + a3 h3, with the
    coefficients of the eigenvector of the smallest eigenvalue of the Gram
    matrix of the raw channels of users 1 to 3 (a1 real and positive),
    scaled to 0.5, 1 or 2 times their mean power and rounded to four
    decimals. The LAMBDA words are fractions of the mean eigenvalue of M of
    the changed subband: D1 (workload subband 0, rho 0.9, 0.5 times) at
    3e-3, D2 (subband 15, rho 0.95, 1 times) at 1e-3, D3 (subband 16,
    rho 0.95, 1 times) at 1e-3 and D4 (subband 19, rho 0.95, 2 times) at
    3e-3.
    """
    base = workload(count=20)
    subbands = []
    for index, rho, coefficients, word in ((0, 0.9, (0.4425, -1.4155 + 0.1261j, 1.1728 - 0.2051j), 0x247f70c),
                                           (15, 0.95, (1.0526, -3.4538 + 0.8225j, 2.5967 - 1.0201j), 0x242d294),
                                           (16, 0.95, (2.2393, -7.1712 + 0.9181j, 4.9421 - 1.0053j), 0x2463935),
                                           (19, 0.95, (2.1112, -3.868 + 0.4816j, 1.8427 - 0.2352j), 0x24a4a00)):
        channels = base[index]["H"].copy()
        channels[2] = quantize(rho * channels[1] + np.sqrt(1 - rho ** 2) * channels[2])
        channels[3] = quantize(rho * channels[2] + np.sqrt(1 - rho ** 2) * channels[3])
        channels[6] = quantize(sum(weight * channels[user] for weight, user in zip(coefficients, (1, 2, 3))))
        subbands.append(subband(base[index]["G"], channels, word))
    return subbands


def weak_correlated_users():
    """A weak user correlated with another, after a weaker earlier user.

    User 0 is scaled by s, and user 5 is mixed with user 2 at a power share
    and then scaled by a gain. LAMBDA is M_00 / k, with M_00 user 0's
    diagonal entry of M: E1 (workload subband 0, s = 0.2, share 0.4,
    gain 0.3, k = 2.9), E2 (subband 9, s = 0.4, share 0.75, gain 0.36,
    k = 6) and E3 (subband 11, s = 0.4, share 0.4, gain 0.3, k = 4).
    """
    base = workload(count=12)
    subbands = []
    for index, factor, share, gain, word in ((0, 0.2, 0.4, 0.3, 0x253c60f), (9, 0.4, 0.75, 0.36, 0x2573cb3),
                                             (11, 0.4, 0.4, 0.3, 0x2567507)):
        channels = base[index]["H"].copy()
        channels[0] = quantize(channels[0] * factor)
        channels[5] = quantize(gain * (np.sqrt(share) * channels[2] + np.sqrt(1 - share) * channels[5]))
        subbands.append(subband(base[index]["G"], channels, word))
    return subbands


def drawn_coefficients(index, count, scale):
    """Complex Gaussian coefficients of count users at a norm of scale sqrt(count), generator seeded with 7 and index."""
    generator = np.random.default_rng([7, index])
    weights = (generator.normal(size=count) + 1j * generator.normal(size=count)) / np.sqrt(2)
    return weights * (scale * np.sqrt(count) / np.linalg.norm(weights))


def strong_dependent_users():
    """A strong user in the span of chained users.

    User 2 is mixed with user 1 at correlation 0.95, and user 3 then with
    the new user 2, and user 6 carries a1 h1 + a2 h2 + a3 h3 (n = 3) or
    a1 h1 + a2 h2 (n = 2), with the coefficients of drawn_coefficients, as
    the combinations of model/dependent_sweep.py draw them. LAMBDA is a
    fraction of the mean eigenvalue of M of the changed subband: S1
    (workload subband 0, n = 3, scale 3) at 0, S2 (as S1) at 1e-2, S3
    (subband 0, n = 3, scale 1) at 2e-2 and S4 (subband 18, n = 2,
    scale 3) at 0. User 6 lies 15.1, 15.1, 5.5 and 11.4 dB above the
    strongest other user.
    """
    base = workload(count=19)
    subbands = []
    for index, count, scale, word in ((0, 3, 3.0, 0), (0, 3, 3.0, 0x25b2098), (0, 3, 1.0, 0x256bb42),
                                      (18, 2, 3.0, 0)):
        channels = base[index]["H"].copy()
        channels[2] = quantize(0.95 * channels[1] + np.sqrt(1 - 0.95 ** 2) * channels[2])
        channels[3] = quantize(0.95 * channels[2] + np.sqrt(1 - 0.95 ** 2) * channels[3])
        coefficients = drawn_coefficients(index, count, scale)
        channels[6] = quantize(sum(weight * channels[user] for weight, user in zip(coefficients, (1, 2, 3))))
        subbands.append(subband(base[index]["G"], channels, word))
    return subbands

CASES = {
    "workload": workload,
    "r1_backtoback": back_to_back,
    "r3_scale": scaled_pair,
    "r9_zero_coupling": zero_coupling,
    "r9_rank1_fullscale": rank1_fullscale,
    "r9_correlated": correlated,
    "r9_zero_user": zero_user,
    "r11_complex_coupling": complex_coupling,
    "pivot_reciprocal": pivot_reciprocal,
    "single_path": single_path,
    "lambda_limits": lambda_limits,
    "r12_dependent_users": dependent_users,
    "r12_absent_user": absent_users,
    "r12_dependent_weak_users": dependent_weak_users,
    "r12_combined_users": combined_users,
    "r12_weak_copies": weak_copies,
    "r12_correlated_users": correlated_users,
    "r12_chained_users": chained_users,
    "r12_weak_correlated_users": weak_correlated_users,
    "r12_strong_dependent_users": strong_dependent_users,
}
