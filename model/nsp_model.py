# ----------------------------------------------------------------------------
# nsp_model.py  bit-exact model of the precoder engine
# ----------------------------------------------------------------------------
"""Bit-exact model of one subband, phase by phase, as in doc/spec.rst.

Complex matrices are pairs of int64 arrays (real, imaginary). Every lane
write-back goes through writeback(), every scalar operation through the scalar
unit model. A Trace collects every memory write and scalar result for
comparison with the RTL.
"""

import numpy as np

import scalar

ACCUMULATOR_LIMIT = 1 << 43
BUS_SHIFT_MAX = 63
WORDS = 64
ELEMENTS = 8
USERS = 8
OUTPUT_NORM_LOG2 = 15
PIVOT_FLOOR_LOG2 = 8      # a span pivot at or below M16_jj 2^-8 is taken as zero (section 7.4)
CAP_RATIO_LOG2 = 5        # no user falls above (M16_max + lambda_g) / 32 - lambda_g
SPAN_COEFFICIENT_SHIFT = 14   # span coefficients u16 = u 2^8 from L16 (2^8) times T16 (2^14)
SPAN_DIAGONAL_SHIFT = -14     # T16_jj = r_j 2^14
SPAN_ROW_SHIFT = -6           # T16_jk = -r_j u16_jk 2^6
SPAN_DROP_LOG2 = 9            # threshold 2 M16_jj of a user that falls
ONE_OVER_ROOT2 = scalar.from_value(0.7071067811865476)


# ----------------------------------------------------------------------------
# Trace of memory writes and scalar results
# ----------------------------------------------------------------------------

class Trace:
    def __init__(self, enabled=True):
        self.enabled = enabled
        self.writes = []
        self.scalars = []
        self.current_pass = ""

    def write(self, memory, address, real, imaginary):
        if self.enabled:
            self.writes.append((self.current_pass, memory, int(address), pack_word(real, imaginary)))

    def scalar(self, name, value):
        if self.enabled:
            self.scalars.append((self.current_pass, name, value))


def pack_word(real, imaginary):
    word = 0
    for element in range(ELEMENTS):
        slot = (int(real[element]) & 0xFFFF) | ((int(imaginary[element]) & 0xFFFF) << 16)
        word |= slot << (32 * element)
    return word


def unpack_word(word):
    real = np.zeros(ELEMENTS, dtype=np.int64)
    imaginary = np.zeros(ELEMENTS, dtype=np.int64)
    for element in range(ELEMENTS):
        slot = (word >> (32 * element)) & 0xFFFFFFFF
        real[element] = signed16(slot & 0xFFFF)
        imaginary[element] = signed16(slot >> 16)
    return real, imaginary


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

def complex_multiply(a_real, a_imaginary, b_real, b_imaginary):
    return (a_real * b_real - a_imaginary * b_imaginary,
            a_real * b_imaginary + a_imaginary * b_real)


def check_accumulator(*values):
    for value in values:
        array = np.asarray(value)
        if array.size and (array.max() >= ACCUMULATOR_LIMIT or array.min() < -ACCUMULATOR_LIMIT):
            raise OverflowError("lane sum leaves 44 bits")


def round_half_even(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value.copy()
    shift = min(shift, 62)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def saturate16(value):
    return np.clip(value, -32768, 32767)


def writeback(real, imaginary, shift):
    check_accumulator(real, imaginary)
    return (saturate16(round_half_even(real, shift)),
            saturate16(round_half_even(imaginary, shift)))


def bus_shift(constant, exponent):
    return min(max(constant - exponent, 0), BUS_SHIFT_MAX)


def bit_length(value):
    return int(value).bit_length() if value > 0 else 0


def ceil_half(value):
    return -((-value) // 2)


# ----------------------------------------------------------------------------
# Scalar helpers
# ----------------------------------------------------------------------------

scalar_sub = scalar.sub
scalar_pick = scalar.pick
scalar_scale = scalar.scale


def scalar_max(values):
    best = scalar.ZERO
    for value in values:
        best = scalar.maximum(best, value)
    return best


def floor_log2(a):
    return a[1] - scalar.BIAS + 17


def integer_bit_length(a):
    mantissa, exponent = a
    if mantissa == 0:
        return 0
    return max(0, exponent - 126)


# ----------------------------------------------------------------------------
# Subband state
# ----------------------------------------------------------------------------

class Subband:
    """Memories and results of one subband run."""

    def __init__(self, coupling_real, coupling_imaginary, channel_real, channel_imaginary,
                 lambda_word=0, ubuf_stale=None, trace=None):
        self.a_real = np.array(coupling_real, dtype=np.int64).reshape(WORDS, ELEMENTS)
        self.a_imaginary = np.array(coupling_imaginary, dtype=np.int64).reshape(WORDS, ELEMENTS)
        self.c_real = np.array(channel_real, dtype=np.int64).reshape(WORDS, ELEMENTS)
        self.c_imaginary = np.array(channel_imaginary, dtype=np.int64).reshape(WORDS, ELEMENTS)
        self.lambda_scalar = scalar.unpack(lambda_word & ((1 << 26) - 1))
        self.trace = trace if trace is not None else Trace(enabled=False)
        self.v_real = np.zeros((WORDS, ELEMENTS), dtype=np.int64)
        self.v_imaginary = np.zeros((WORDS, ELEMENTS), dtype=np.int64)
        self.p_real = np.zeros((WORDS, ELEMENTS), dtype=np.int64)
        self.p_imaginary = np.zeros((WORDS, ELEMENTS), dtype=np.int64)
        if ubuf_stale is None:
            self.w_real = np.zeros((WORDS, ELEMENTS), dtype=np.int64)
            self.w_imaginary = np.zeros((WORDS, ELEMENTS), dtype=np.int64)
        else:
            self.w_real = np.array(ubuf_stale[0], dtype=np.int64).copy()
            self.w_imaginary = np.array(ubuf_stale[1], dtype=np.int64).copy()
        self.gram_real = np.zeros((USERS, USERS), dtype=np.int64)
        self.gram_imaginary = np.zeros((USERS, USERS), dtype=np.int64)
        self.info = {}

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def enter(self, name):
        self.trace.current_pass = name

    def note(self, name, value):
        self.info[name] = value
        self.trace.scalar(name, value)

    def reflector(self, k):
        base = 8 * k
        return (self.v_real[base:base + 8].reshape(WORDS),
                self.v_imaginary[base:base + 8].reshape(WORDS))

    # ------------------------------------------------------------------
    # Phase N: column norms and block exponents
    # ------------------------------------------------------------------

    def phase_norms(self):
        self.enter("N1")
        norms_a = (self.a_real ** 2 + self.a_imaginary ** 2).sum(axis=0)
        check_accumulator(norms_a)
        self.pivot_square = int(self.a_real[0, 0] ** 2 + self.a_imaginary[0, 0] ** 2)
        self.column_norm = int(norms_a[0])
        bits = max(bit_length(value) for value in norms_a)
        self.exponent_a = min(max(ceil_half(bits - 28), -13), 5)
        self.note("sA", self.exponent_a)

        self.enter("N2")
        norms_c = (self.c_real ** 2 + self.c_imaginary ** 2).sum(axis=0)
        check_accumulator(norms_c)
        bits = max(bit_length(value) for value in norms_c)
        self.exponent_c = min(max(ceil_half(bits - 28), -13), 5)
        self.note("sC", self.exponent_c)

    # ------------------------------------------------------------------
    # Phase Q: Householder QR of A
    # ------------------------------------------------------------------

    def reflector_scalars(self, k, column_norm, pivot_square):
        self.enter(f"Q{k}.T")
        first = scalar.to_float(column_norm, 1)
        pivot = scalar.to_float(pivot_square, 1)
        pivot_inverse = scalar.recip(pivot)
        product = scalar.mul(first, pivot)
        root = scalar.rsqrt(product)
        cross = scalar.mul(product, root)
        length = scalar.add(first, cross)
        inverse_length = scalar.rsqrt(length)
        numerator = scalar.add(pivot, cross)
        ratio = scalar.mul(numerator, pivot_inverse)
        pivot_gain = scalar.mul(inverse_length, ratio)
        fallback = scalar_pick(ONE_OVER_ROOT2, scalar.ZERO, inverse_length)
        pivot_gain = scalar_pick(pivot_gain, fallback, pivot)
        one = pivot[0] == 0
        self.note(f"Q{k}.N", column_norm)
        self.note(f"Q{k}.rho2", pivot_square)
        self.note(f"Q{k}.d", inverse_length)
        self.note(f"Q{k}.g", pivot_gain)
        return scalar.to_fixed(inverse_length), scalar.to_fixed(pivot_gain), one

    def qr_build(self, k, bus_d, bus_g, one):
        self.enter(f"Q{k}.REF")
        mantissa_d, exponent_d = bus_d
        mantissa_g, exponent_g = bus_g
        u_real = np.zeros(WORDS, dtype=np.int64)
        u_imaginary = np.zeros(WORDS, dtype=np.int64)
        rows = np.arange(k + 1, WORDS)
        x_real = self.a_real[rows, k]
        x_imaginary = self.a_imaginary[rows, k]
        u_real[rows], u_imaginary[rows] = writeback(x_real * mantissa_d, x_imaginary * mantissa_d,
                                                    bus_shift(-14, exponent_d))
        if one:
            x_real, x_imaginary = np.int64(1), np.int64(0)
        else:
            x_real, x_imaginary = self.a_real[k, k], self.a_imaginary[k, k]
        real, imaginary = writeback(np.array([x_real * mantissa_g]), np.array([x_imaginary * mantissa_g]),
                                    bus_shift(-14, exponent_g))
        u_real[k], u_imaginary[k] = real[0], imaginary[0]
        base = 8 * k
        self.v_real[base:base + 8] = u_real.reshape(8, 8)
        self.v_imaginary[base:base + 8] = u_imaginary.reshape(8, 8)
        for word in list(range(1, 8)) + [0]:
            self.trace.write("vbuf", base + word, self.v_real[base + word], self.v_imaginary[base + word])

    def dots(self, u_real, u_imaginary, rows, m_real, m_imaginary, columns, conjugate_b=False):
        """sum over rows of conj(u_i) x_ic for the given columns, exact."""
        a_real = u_real[rows][:, None]
        a_imaginary = -u_imaginary[rows][:, None]
        b_real = m_real[np.ix_(rows, columns)]
        b_imaginary = m_imaginary[np.ix_(rows, columns)]
        if conjugate_b:
            b_imaginary = -b_imaginary
        p_real, p_imaginary = complex_multiply(a_real, a_imaginary, b_real, b_imaginary)
        s_real = p_real.sum(axis=0)
        s_imaginary = p_imaginary.sum(axis=0)
        check_accumulator(s_real, s_imaginary)
        return s_real, s_imaginary

    def update(self, u_real, u_imaginary, rows, m_real, m_imaginary, columns, t_real, t_imaginary,
               addend_shift, conjugate_addend=False):
        """round((x << a) - u_i t_c, 14) for the given rows and columns."""
        d_real = m_real[np.ix_(rows, columns)]
        d_imaginary = m_imaginary[np.ix_(rows, columns)]
        if conjugate_addend:
            d_imaginary = -d_imaginary
        p_real, p_imaginary = complex_multiply(u_real[rows][:, None], u_imaginary[rows][:, None],
                                               t_real[None, :], t_imaginary[None, :])
        return writeback((d_real << addend_shift) - p_real, (d_imaginary << addend_shift) - p_imaginary, 14)

    def phase_qr(self):
        column_norm = self.column_norm
        pivot_square = self.pivot_square
        for k in range(8):
            bus_d, bus_g, one = self.reflector_scalars(k, column_norm, pivot_square)
            self.qr_build(k, bus_d, bus_g, one)
            if k == 7:
                break
            u_real, u_imaginary = self.reflector(k)

            self.enter(f"Q{k}.DOT")
            columns = np.arange(k + 1, 8)
            rows = np.arange(k, WORDS)
            s_real, s_imaginary = self.dots(u_real, u_imaginary, rows, self.a_real, self.a_imaginary, columns)
            shift = 13 + (self.exponent_a if k == 0 else 0)
            t_real, t_imaginary = writeback(s_real, s_imaginary, shift)

            self.enter(f"Q{k}.UPD")
            rows = np.arange(k + 1, WORDS)
            addend_shift = 14 - (self.exponent_a if k == 0 else 0)
            new_real, new_imaginary = self.update(u_real, u_imaginary, rows, self.a_real, self.a_imaginary,
                                                  columns, t_real, t_imaginary, addend_shift)
            self.a_real[np.ix_(rows, columns)] = new_real
            self.a_imaginary[np.ix_(rows, columns)] = new_imaginary
            self.a_real[rows, :k + 1] = 0
            self.a_imaginary[rows, :k + 1] = 0
            for row in rows:
                self.trace.write("cbuf", row, self.a_real[row], self.a_imaginary[row])

            column = new_real[:, 0] ** 2 + new_imaginary[:, 0] ** 2
            pivot_square = int(column[0])
            column_norm = int(column.sum())
            check_accumulator(column_norm)

    # ------------------------------------------------------------------
    # Phase P: projection of the channels
    # ------------------------------------------------------------------

    def phase_projection(self):
        columns = np.arange(8)
        self.enter("P.DOT")
        u_real, u_imaginary = self.reflector(0)
        s_real, s_imaginary = self.dots(u_real, u_imaginary, np.arange(WORDS), self.c_real, self.c_imaginary,
                                        columns, conjugate_b=True)
        t_real, t_imaginary = writeback(s_real, s_imaginary, 13 + self.exponent_c)
        source_real, source_imaginary = self.c_real, self.c_imaginary
        for k in range(8):
            self.enter(f"P{k}")
            rows = np.arange(k, WORDS)
            first = k == 0
            addend_shift = 14 - self.exponent_c if first else 14
            new_real, new_imaginary = self.update(u_real, u_imaginary, rows, source_real, source_imaginary,
                                                  columns, t_real, t_imaginary, addend_shift,
                                                  conjugate_addend=first)
            self.p_real[rows] = new_real
            self.p_imaginary[rows] = new_imaginary
            for row in rows:
                self.trace.write("pbuf", row, self.p_real[row], self.p_imaginary[row])
            source_real, source_imaginary = self.p_real, self.p_imaginary
            if k == 7:
                break
            u_real, u_imaginary = self.reflector(k + 1)
            s_real, s_imaginary = self.dots(u_real, u_imaginary, np.arange(k + 1, WORDS), self.p_real,
                                            self.p_imaginary, columns)
            t_real, t_imaginary = writeback(s_real, s_imaginary, 13)

    # ------------------------------------------------------------------
    # Phase G: Gram matrix of the projected channels
    # ------------------------------------------------------------------

    def phase_gram(self):
        rows = np.arange(8, WORDS)
        p_real = self.p_real[rows]
        p_imaginary = self.p_imaginary[rows]

        self.enter("G.D")
        diagonal = (p_real ** 2 + p_imaginary ** 2).sum(axis=0)
        check_accumulator(diagonal)
        diagonal_scalars = [scalar.to_float(int(value), 0) for value in diagonal]
        largest = scalar_max(diagonal_scalars)
        lambda_s = scalar_scale(self.lambda_scalar, -2 * self.exponent_c)
        total = scalar.add(largest, lambda_s)
        self.exponent_g = max(0, integer_bit_length(total) - 14)
        self.lambda_g = scalar_scale(lambda_s, -self.exponent_g)
        self.note("g", self.exponent_g)
        self.note("lambda_g", self.lambda_g)
        # floors and cap of section 7.4, in units of M16
        self.floors = [scalar_scale(value, -self.exponent_g - PIVOT_FLOOR_LOG2) for value in diagonal_scalars]
        for v, value in enumerate(self.floors):
            self.note(f"G.floor.{v}", value)
        largest = scalar_max(self.floors)
        cap = scalar_scale(largest, PIVOT_FLOOR_LOG2 - CAP_RATIO_LOG2)
        self.cap = scalar.sub(cap, scalar.sub(self.lambda_g, scalar_scale(self.lambda_g, -CAP_RATIO_LOG2)))
        self.note("G.cap", self.cap)
        self.gram_real[:] = 0
        self.gram_imaginary[:] = 0
        real, _ = writeback(diagonal, np.zeros(USERS, dtype=np.int64), self.exponent_g)
        self.gram_real[np.arange(USERS), np.arange(USERS)] = real

        for u in range(7):
            self.enter(f"G.{u}")
            v = np.arange(u + 1, USERS)
            a_real = p_real[:, u][:, None]
            a_imaginary = p_imaginary[:, u][:, None]
            s_real, s_imaginary = complex_multiply(a_real, a_imaginary, p_real[:, v], -p_imaginary[:, v])
            real, imaginary = writeback(s_real.sum(axis=0), s_imaginary.sum(axis=0), self.exponent_g)
            self.gram_real[v, u] = real
            self.gram_imaginary[v, u] = imaginary

        self.span_decisions()

    # ------------------------------------------------------------------
    # Span unit: which users lie in the span of the earlier users
    # ------------------------------------------------------------------

    def span_decisions(self):
        """Thresholds f'_j of section 7.4 from the Cholesky of M16 without lambda.

        The span scratch holds L16 of M16 below the diagonal until row j is
        replaced by row j of T16 = L^-1, and the coefficient buffer the
        coefficients u16_jk of user j on the earlier users.
        """
        m_real, m_imaginary = self.gram_real, self.gram_imaginary
        s_real = np.zeros((USERS, USERS), dtype=np.int64)
        s_imaginary = np.zeros((USERS, USERS), dtype=np.int64)
        self.pivot_floor = []
        self.span_pivots = []
        self.span_sums = []
        self.span_buses = []
        self.gram_before_span = (m_real.copy(), m_imaginary.copy())
        for j in range(USERS):
            self.enter(f"S.{j}")
            k = np.arange(j)

            # coefficients of user j and their squares
            u_real = np.zeros(j, dtype=np.int64)
            u_imaginary = np.zeros(j, dtype=np.int64)
            for column in range(j):
                i = np.arange(column, j)
                p_real, p_imaginary = complex_multiply(s_real[j, i], s_imaginary[j, i],
                                                       s_real[i, column], s_imaginary[i, column])
                u_real[column], u_imaginary[column] = writeback(p_real.sum(), p_imaginary.sum(),
                                                                SPAN_COEFFICIENT_SHIFT)
            squares = int((u_real ** 2 + u_imaginary ** 2).sum())
            check_accumulator(squares)

            # pivot of M16 without lambda
            pivot = (m_real[j, j] << 16) - (s_real[j, k] ** 2 + s_imaginary[j, k] ** 2).sum()
            check_accumulator(pivot)
            pivot_scalar = scalar.to_float(int(pivot), -16)
            allowance = scalar.add(scalar.to_float(squares, -15), scalar.ONE)
            bound = scalar.maximum(allowance, self.floors[j])
            margin = scalar.sub(pivot_scalar, bound)
            # a zero cap keeps every user that is present
            above_cap = scalar.pick(scalar.sub(pivot_scalar, self.cap), self.floors[j], self.cap)
            keep = scalar.pick(above_cap, margin, above_cap)
            threshold = scalar.pick(scalar.ZERO, scalar_scale(self.floors[j], SPAN_DROP_LOG2), keep)
            self.pivot_floor.append(threshold)
            self.span_pivots.append(pivot_scalar)
            self.span_sums.append((int(pivot), squares))
            self.note(f"S.{j}.pivot", pivot_scalar)
            self.note(f"S.{j}.allowance", allowance)
            self.note(f"S.{j}.threshold", threshold)
            if j == USERS - 1:
                # the last row keeps its coefficients, as the scratch does
                s_real[j, k], s_imaginary[j, k] = u_real, u_imaginary
                break

            # column j of L16 and row j of T16
            root = scalar.rsqrt(pivot_scalar)
            mantissa, exponent = scalar.to_fixed(root, zero=margin[0] == 0)
            self.span_buses.append((mantissa, exponent))
            rows = np.arange(j + 1, USERS)
            p_real, p_imaginary = complex_multiply(s_real[np.ix_(rows, k)], s_imaginary[np.ix_(rows, k)],
                                                   s_real[j, k][None, :], -s_imaginary[j, k][None, :])
            n_real, n_imaginary = writeback((m_real[rows, j] << 16) - p_real.sum(axis=1),
                                            (m_imaginary[rows, j] << 16) - p_imaginary.sum(axis=1), 16)
            s_real[rows, j], s_imaginary[rows, j] = writeback(n_real * mantissa, n_imaginary * mantissa,
                                                              bus_shift(-8, exponent))
            diagonal, _ = writeback(np.array([mantissa]), np.array([0]), bus_shift(SPAN_DIAGONAL_SHIFT, exponent))
            s_real[j, j], s_imaginary[j, j] = diagonal[0], 0
            s_real[j, k], s_imaginary[j, k] = writeback(-u_real * mantissa, -u_imaginary * mantissa,
                                                        bus_shift(SPAN_ROW_SHIFT, exponent))
        self.span_scratch = (s_real, s_imaginary)

    # ------------------------------------------------------------------
    # Phase C: Cholesky, inverse and output scale
    # ------------------------------------------------------------------

    def gram_hermitian(self, row, column):
        if row >= column:
            return self.gram_real[row, column], self.gram_imaginary[row, column]
        return self.gram_real[column, row], -self.gram_imaginary[column, row]

    def gram_lower(self, row, column):
        if row >= column:
            return self.gram_real[row, column], self.gram_imaginary[row, column]
        return np.int64(0), np.int64(0)

    def phase_cholesky(self):
        g_real, g_imaginary = self.gram_real, self.gram_imaginary
        inverse_roots = []
        bus_roots = []
        for j in range(USERS):
            self.enter(f"C.{j}")
            k = np.arange(j)
            pivot = (g_real[j, j] << 16) - (g_real[j, k] ** 2 + g_imaginary[j, k] ** 2).sum()
            check_accumulator(pivot)
            pivot_scalar = scalar.to_float(int(pivot), -16)
            value = scalar.add(pivot_scalar, self.lambda_g)
            # section 7.4: a pivot at or below its threshold gives r_j = 0
            margin = scalar.sub(pivot_scalar, self.pivot_floor[j])
            root = scalar.pick(scalar.rsqrt(value), scalar.ZERO, margin)
            inverse_roots.append(root)
            bus = scalar.to_fixed(root)
            bus_roots.append(bus)
            self.note(f"C.{j}.pivot", int(pivot))
            self.note(f"C.{j}.r", root)
            rows = np.arange(j + 1, USERS)
            if rows.size == 0:
                continue
            p_real, p_imaginary = complex_multiply(g_real[np.ix_(rows, k)], g_imaginary[np.ix_(rows, k)],
                                                   g_real[j, k][None, :], -g_imaginary[j, k][None, :])
            numerator_real = (g_real[rows, j] << 16) - p_real.sum(axis=1)
            numerator_imaginary = (g_imaginary[rows, j] << 16) - p_imaginary.sum(axis=1)
            n_real, n_imaginary = writeback(numerator_real, numerator_imaginary, 16)
            mantissa, exponent = bus
            l_real, l_imaginary = writeback(n_real * mantissa, n_imaginary * mantissa, bus_shift(-8, exponent))
            g_real[rows, j] = l_real
            g_imaginary[rows, j] = l_imaginary

        self.enter("C.T")
        largest = scalar_max(inverse_roots)
        self.exponent_t = 0 if largest[0] == 0 else 12 - floor_log2(largest)
        self.note("eT", self.exponent_t)
        for i in range(USERS):
            mantissa, exponent = scalar.to_fixed(scalar.scale(inverse_roots[i], self.exponent_t))
            real, _ = writeback(np.array([mantissa]), np.array([0]), bus_shift(0, exponent))
            g_real[i, i] = real[0]
            g_imaginary[i, i] = 0
        for i in range(1, USERS):
            columns = np.arange(i)
            sum_real = np.zeros(i, dtype=np.int64)
            sum_imaginary = np.zeros(i, dtype=np.int64)
            for k in range(i):
                a_real, a_imaginary = g_real[i, k], g_imaginary[i, k]
                b_real = np.array([self.gram_lower(k, j)[0] for j in columns])
                b_imaginary = np.array([self.gram_lower(k, j)[1] for j in columns])
                p_real, p_imaginary = complex_multiply(a_real, a_imaginary, b_real, b_imaginary)
                sum_real += p_real
                sum_imaginary += p_imaginary
            mantissa, exponent = bus_roots[i]
            n_real, n_imaginary = writeback(sum_real, sum_imaginary, bus_shift(-6, exponent))
            t_real, t_imaginary = writeback(-n_real * mantissa, -n_imaginary * mantissa, 14)
            g_real[i, columns] = t_real
            g_imaginary[i, columns] = t_imaginary

        self.enter("C.B")
        t_real = np.tril(g_real.copy())
        t_imaginary = np.tril(g_imaginary.copy())
        diagonal = (t_real ** 2 + t_imaginary ** 2).sum(axis=0)
        check_accumulator(diagonal)
        self.exponent_b = max(0, max(bit_length(value) for value in diagonal) - 14)
        self.note("sB", self.exponent_b)
        trace = scalar.ZERO
        for value in diagonal:
            trace = scalar.add(trace, scalar.to_float(int(value), 0))
        for u in range(USERS):
            v = np.arange(u, USERS)
            s_real = np.zeros(v.size, dtype=np.int64)
            s_imaginary = np.zeros(v.size, dtype=np.int64)
            for k in range(u, USERS):
                p_real, p_imaginary = complex_multiply(t_real[k, u], t_imaginary[k, u], t_real[k, v],
                                                       -t_imaginary[k, v])
                s_real += p_real
                s_imaginary += p_imaginary
            check_accumulator(s_real, s_imaginary)
            b_real, b_imaginary = writeback(s_real, s_imaginary, self.exponent_b)
            g_real[v, u] = b_real
            g_imaginary[v, u] = b_imaginary

        self.enter("C.K")
        lower = np.tril(np.ones((USERS, USERS), dtype=bool))
        squares = (g_real ** 2 + g_imaginary ** 2) * lower
        lower_sum = scalar.ZERO
        diagonal_sum = scalar.ZERO
        for v in range(USERS):
            lower_sum = scalar.add(lower_sum, scalar.to_float(int(squares[v].sum()), 0))
            diagonal_sum = scalar.add(diagonal_sum, scalar.to_float(int(squares[v, v]), 0))
        square_sum = scalar_sub(scalar_scale(lower_sum, 1), diagonal_sum)
        trace_b = scalar_scale(trace, -2 * self.exponent_t)
        square_b = scalar_scale(square_sum, 2 * self.exponent_b - 4 * self.exponent_t)
        norm = scalar_sub(trace_b, scalar.mul(self.lambda_g, square_b))
        norm16 = scalar_scale(norm, self.exponent_g + 4 * self.exponent_t - 2 * self.exponent_b)
        gain = scalar_scale(scalar.rsqrt(norm16), OUTPUT_NORM_LOG2)
        self.weight_shift = 0 if gain[0] == 0 else max(0, 126 - gain[1])
        kappa = scalar_scale(gain, self.weight_shift)
        self.note("trace", trace)
        self.note("square_sum", square_sum)
        self.note("norm", norm16)
        self.note("w", self.weight_shift)
        self.note("kappa", kappa)
        mantissa, exponent = scalar.to_fixed(kappa)
        shift = bus_shift(0, exponent)
        for u in range(USERS):
            v = np.arange(u, USERS)
            b_real, b_imaginary = writeback(g_real[v, u] * mantissa, g_imaginary[v, u] * mantissa, shift)
            g_real[v, u] = b_real
            g_imaginary[v, u] = b_imaginary

        self.enter("C.Z")
        self.w_real[:8] = 0
        self.w_imaginary[:8] = 0
        for row in range(8):
            self.trace.write("ubuf", row, self.w_real[row], self.w_imaginary[row])

    # ------------------------------------------------------------------
    # Phase W: weights in null-space coordinates
    # ------------------------------------------------------------------

    def phase_weights(self):
        self.enter("W")
        b_real = np.zeros((USERS, USERS), dtype=np.int64)
        b_imaginary = np.zeros((USERS, USERS), dtype=np.int64)
        for u in range(USERS):
            for v in range(USERS):
                b_real[u, v], b_imaginary[u, v] = self.gram_hermitian(u, v)
        rows = np.arange(8, WORDS)
        s_real = self.p_real[rows] @ b_real - self.p_imaginary[rows] @ b_imaginary
        s_imaginary = self.p_real[rows] @ b_imaginary + self.p_imaginary[rows] @ b_real
        real, imaginary = writeback(s_real, s_imaginary, self.weight_shift)
        self.w_real[rows] = real
        self.w_imaginary[rows] = imaginary
        for row in rows:
            self.trace.write("ubuf", row, self.w_real[row], self.w_imaginary[row])

    # ------------------------------------------------------------------
    # Phase M: map-back to antennas
    # ------------------------------------------------------------------

    def phase_mapback(self):
        columns = np.arange(8)
        self.enter("M.DOT")
        u_real, u_imaginary = self.reflector(7)
        s_real, s_imaginary = self.dots(u_real, u_imaginary, np.arange(8, WORDS), self.w_real,
                                        self.w_imaginary, columns)
        t_real, t_imaginary = writeback(s_real, s_imaginary, 13)
        for k in range(7, -1, -1):
            self.enter(f"M{k}")
            rows = np.arange(k, WORDS)
            new_real, new_imaginary = self.update(u_real, u_imaginary, rows, self.w_real, self.w_imaginary,
                                                  columns, t_real, t_imaginary, 14)
            if k == 0:
                self.out_real = new_real
                self.out_imaginary = new_imaginary
                for row in rows:
                    self.trace.write("out", row, new_real[row], new_imaginary[row])
                break
            self.w_real[rows] = new_real
            self.w_imaginary[rows] = new_imaginary
            for row in rows:
                self.trace.write("ubuf", row, self.w_real[row], self.w_imaginary[row])
            u_real, u_imaginary = self.reflector(k - 1)
            s_real, s_imaginary = self.dots(u_real, u_imaginary, np.arange(k, WORDS), self.w_real,
                                            self.w_imaginary, columns)
            t_real, t_imaginary = writeback(s_real, s_imaginary, 13)

    def run(self):
        self.phase_norms()
        self.phase_qr()
        self.phase_projection()
        self.phase_gram()
        self.phase_cholesky()
        self.phase_weights()
        self.phase_mapback()
        return self.out_real, self.out_imaginary


# ----------------------------------------------------------------------------
# Stream level
# ----------------------------------------------------------------------------

def conjugate_input(imaginary):
    """The input writer's negation of Q, with -32768 saturating to +32767."""
    return np.minimum(-np.asarray(imaginary, dtype=np.int64), 32767)


def beats_to_subband(beats):
    """256 beats of 128 bits to the raw G words and channel words as int64 arrays."""
    assert len(beats) == 256
    words = []
    for index in range(128):
        words.append(beats[2 * index] | (beats[2 * index + 1] << 128))
    real = np.zeros((128, 8), dtype=np.int64)
    imaginary = np.zeros((128, 8), dtype=np.int64)
    for index, word in enumerate(words):
        real[index], imaginary[index] = unpack_word(word)
    return real, imaginary


def word_to_beats(real, imaginary):
    word = pack_word(real, imaginary)
    mask = (1 << 128) - 1
    return [word & mask, word >> 128]


def run_subband(beats, lambda_word=0, ubuf_stale=None, trace=None):
    """Engine result for one subband given as 256 input beats: 128 output beats."""
    real, imaginary = beats_to_subband(beats)
    coupling_real = real[:64]
    coupling_imaginary = conjugate_input(imaginary[:64])
    channel_real = real[64:]
    channel_imaginary = imaginary[64:]
    subband = Subband(coupling_real, coupling_imaginary, channel_real, channel_imaginary,
                      lambda_word=lambda_word, ubuf_stale=ubuf_stale, trace=trace)
    out_real, out_imaginary = subband.run()
    output = []
    for row in range(WORDS):
        output.extend(word_to_beats(out_real[row], out_imaginary[row]))
    return output, subband


def subband_to_beats(g_real, g_imaginary, h_real, h_imaginary):
    """Input beats from G (8 x 64) and H (8 x 64) integer arrays."""
    beats = []
    mask = (1 << 128) - 1
    for antenna in range(64):
        word = pack_word(np.asarray(g_real)[:, antenna], np.asarray(g_imaginary)[:, antenna])
        beats.extend([word & mask, word >> 128])
    for antenna in range(64):
        word = pack_word(np.asarray(h_real)[:, antenna], np.asarray(h_imaginary)[:, antenna])
        beats.extend([word & mask, word >> 128])
    return beats


def output_matrix(output_beats):
    """128 output beats to W (64 x 8 complex)."""
    weights = np.zeros((64, 8), dtype=complex)
    for row in range(64):
        word = output_beats[2 * row] | (output_beats[2 * row + 1] << 128)
        real, imaginary = unpack_word(word)
        weights[row] = real + 1j * imaginary
    return weights
