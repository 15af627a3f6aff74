"""Bit-accurate model of the solver core: warm start, conjugate gradients in
block floating point, stop rules and write-back.

Every vector is a list of (I, Q) integer mantissas with one exponent. Inside
the solver an exponent is the weight of the mantissa LSB (value = m * 2^E),
so a Q1.15 vector with interface exponent e has E = e - 15. Each output is
solved on its own, so the result does not depend on the lane count or on the
order in which the sequencer interleaves the outputs.
"""

PILOTS = 24
WORDS = 12
EXP_BITS = 12
Q_SHIFT = 6
SEED_BITS = 7


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_exp(value):
    return signed(value, EXP_BITS)


def clamp(value, low, high):
    return max(low, min(high, value))


# Block floating point helpers

def redundant_bits(components, width):
    """Leading sign copies shared by every component, 0 .. width-1."""
    folded = 0
    for value in components:
        folded |= (value ^ (value >> (width - 1))) & ((1 << (width - 1)) - 1)
    if folded == 0:
        return width - 1
    return width - 1 - folded.bit_length()


def scan(vector, width):
    """Normalization shift and zero flag of a vector, as the hardware tracks them."""
    components = [c for element in vector for c in element]
    zero = all(c == 0 for c in components)
    shift = 0 if zero else redundant_bits(components, width)
    return shift, zero


def round16(value):
    """Round a 32-bit value to its upper 16 bits, half up, saturating at the top."""
    return min((value + (1 << 15)) >> 16, 32767)


def normalize(value, width, exp):
    """Positive integer of `width` bits as a 16-bit mantissa with the top bit set."""
    if value == 0:
        return 0, wrap_exp(exp)
    lead = width - value.bit_length()
    mantissa = ((value << lead) >> (width - 16)) & 0xFFFF
    return mantissa, wrap_exp(exp + width - 16 - lead)


# Reciprocal seed: index is the seven bits below the leading one of d

SEED_TABLE = [int(65536.0 / (128 + index + 0.5) + 0.5) for index in range(1 << SEED_BITS)]


def divide(num, num_exp, den, den_exp):
    """Quotient of two normalized mantissas by one Goldschmidt step.

    The seed scales numerator and denominator together, and the correction
    factor 2 - d*T multiplies the numerator, so no separate reciprocal is
    formed. Returns (mantissa, exponent), mantissa 0 for a zero numerator.
    """
    seed = SEED_TABLE[(den >> 8) & 0x7F]
    den_scaled = den * seed
    num_scaled = num * seed
    factor = ((1 << 25) - den_scaled) >> 8
    quotient = num_scaled * factor
    if (quotient >> 40) & 1:
        return (quotient >> 25) & 0xFFFF, wrap_exp(num_exp - den_exp - 40 + 25)
    return (quotient >> 24) & 0xFFFF, wrap_exp(num_exp - den_exp - 40 + 24)


# Vector state: mantissas (stored form), exponent of the stored LSB, shift to
# apply on the next read, zero flag

class Vector:
    def __init__(self, data, exp, width=16):
        self.data = [tuple(e) for e in data]
        self.exp = wrap_exp(exp)
        self.shift, self.zero = scan(self.data, width)

    def read(self):
        """Normalized mantissas and their LSB exponent."""
        data = [(i << self.shift, q << self.shift) for i, q in self.data]
        return data, self.exp - self.shift


def lag_at(lags, index):
    if index >= 0:
        return lags[index]
    i, q = lags[-index]
    return (i, -q)


def mask(vector, n):
    return [vector[k] if k < n else (0, 0) for k in range(PILOTS)]


def product(lags, lag_exp, direction, n):
    """q = A v with q rounded to 32 bits, and Re(v^H q).

    Returns (q mantissas, q exponent, pHq integer, pHq exponent).
    """
    v, v_exp = direction.read()
    q = []
    phq = 0
    for row in range(n):
        acc_i = 1 << (Q_SHIFT - 1)
        acc_q = 1 << (Q_SHIFT - 1)
        for col in range(n):
            a = lag_at(lags, row - col)
            acc_i += a[0] * v[col][0] - a[1] * v[col][1]
            acc_q += a[0] * v[col][1] + a[1] * v[col][0]
        element = (acc_i >> Q_SHIFT, acc_q >> Q_SHIFT)
        q.append(element)
        phq += v[row][0] * element[0] + v[row][1] * element[1]
    q += [(0, 0)] * (PILOTS - n)
    q_exp = wrap_exp(lag_exp - 15 + v_exp + Q_SHIFT)
    return q, q_exp, phq, wrap_exp(v_exp + q_exp)


def top_exponent(first, first_zero, second, second_zero):
    """Exponent of the larger of two bounds; a zero operand does not count,
    and with both zero the first one's exponent is kept."""
    if second_zero:
        return first
    if first_zero:
        return second
    return max(first, second)


def residual_update(r, alpha, q, q_exp, n):
    """Pass A: r - alpha*q at 32 bits, with the exponent of its LSB."""
    r_data, r_exp = r.read()
    alpha_m, alpha_exp = alpha
    q_shift, q_zero = scan(q[:n], 32)
    term_zero = q_zero or alpha_m == 0
    term_bound = alpha_exp + q_exp + 32 - q_shift
    top = top_exponent(r_exp, r.zero, term_bound, term_zero)
    r_shift = clamp(top - r_exp, 0, 31)
    p_shift = clamp(top - term_bound + 9, 0, 63)
    wide = []
    for k in range(PILOTS):
        if k >= n:
            wide.append((0, 0))
            continue
        element = []
        for part in range(2):
            rs = (r_data[k][part] << 15) >> r_shift
            if term_zero:
                ps = 0
            else:
                qn = (q[k][part] << q_shift) >> 8
                prod = alpha_m * qn
                ps = (prod + (1 << (p_shift - 1))) >> p_shift if p_shift else prod
            element.append(rs - ps)
        wide.append(tuple(element))
    return wide, wrap_exp(top - 15)


def residual_normalize(wide, wide_exp):
    """Pass B: round the 32-bit residual to a normalized 16-bit vector and r^H r."""
    shift, zero = scan(wide, 32)
    data = [(round16(i << shift), round16(q << shift)) for i, q in wide]
    rr = sum(i * i + q * q for i, q in data)
    return Vector(data, wide_exp - shift + 16), rr


def combine(base, scale, direction):
    """Pass C arithmetic: base + scale * direction for x and p.

    base and direction are Vectors read normalized, scale is (mantissa, exp).
    The result gains one bit of headroom when both terms are nonzero.
    """
    base_data, base_exp = base.read()
    dir_data, dir_exp = direction.read()
    scale_m, scale_exp = scale
    term_zero = scale_m == 0 or direction.zero
    term_bound = scale_exp + dir_exp + 16
    top = top_exponent(base_exp, base.zero, term_bound, term_zero)
    new_exp = top + (0 if base.zero or term_zero else 1)
    base_shift = clamp(new_exp - base_exp, 0, 31)
    term_shift = clamp(new_exp - term_bound, 0, 31)
    data = []
    for k in range(PILOTS):
        element = []
        for part in range(2):
            xs = 0 if base.zero else (base_data[k][part] << 16) >> base_shift
            ps = 0 if term_zero else (scale_m * dir_data[k][part]) >> term_shift
            element.append(round16(xs + ps))
        data.append(tuple(element))
    return Vector(data, new_exp)


def below_threshold(rr, rr_exp, bb, bb_exp, threshold):
    """Stop rule: r^H r <= b^H b * 2^-t on the normalized 16-bit mantissas."""
    if threshold == 0:
        return False
    if rr == 0:
        return True
    if bb == 0:
        return False
    limit = bb_exp - threshold
    return rr_exp < limit or (rr_exp == limit and rr <= bb)


def write_back(x):
    """Normalized taps and interface exponent, clamped to the 8-bit field."""
    data, exp = x.read()
    out_exp = exp + 15
    if out_exp < -128:
        return [(0, 0)] * PILOTS, -128
    if out_exp > 127:
        def sat(c):
            return 0 if c == 0 else (-32768 if c < 0 else 32767)
        return [(sat(i), sat(q)) for i, q in data], 127
    return data, out_exp


STATUS_THRESHOLD = 1
STATUS_BREAKDOWN = 2


def solve_output(lags, lag_exp, b, b_exp, n, cap, threshold, warm=None, trace=None):
    """Solve one output. warm is (taps, exponent) or None.

    Returns (taps as 24 (I, Q), interface exponent, status, iterations).
    """
    cap = max(cap, 1)
    if warm is not None:
        x = Vector(mask(warm[0], n), warm[1] - 15)
    else:
        x = Vector([(0, 0)] * PILOTS, 0)
    b_vec = Vector(mask(b, n), b_exp - 15)

    # Initial residual r0 = b - A x0, with b^H b from the same pass
    q, q_exp, _, _ = product(lags, lag_exp, x, n)
    b_data, b_norm_exp = b_vec.read()
    bb = sum(i * i + qq * qq for i, qq in b_data)
    bb_n, bb_exp = normalize(bb, 36, 2 * b_norm_exp)
    wide, wide_exp = residual_update(b_vec, (1 << 15, -15), q, q_exp, n)
    r, rr = residual_normalize(wide, wide_exp)
    rr_n, rr_exp = normalize(rr, 36, 2 * r.exp)
    if trace is not None:
        trace.append(("init", rr_n, rr_exp, bb_n, bb_exp))
    if below_threshold(rr_n, rr_exp, bb_n, bb_exp, threshold):
        taps, out_exp = write_back(x)
        return taps, out_exp, STATUS_THRESHOLD, 0
    x = combine(x, (0, 0), r)
    p = combine(r, (0, 0), r)

    status = 0
    iterations = 0
    while iterations < cap:
        q, q_exp, phq, phq_exp = product(lags, lag_exp, p, n)
        if phq <= 0:
            status = STATUS_BREAKDOWN
            break
        pq_n, pq_exp = normalize(phq, 53, phq_exp)
        alpha = divide(rr_n, rr_exp, pq_n, pq_exp)
        wide, wide_exp = residual_update(r, alpha, q, q_exp, n)
        r_new, rr = residual_normalize(wide, wide_exp)
        rr_new_n, rr_new_exp = normalize(rr, 36, 2 * r_new.exp)
        beta = divide(rr_new_n, rr_new_exp, rr_n, rr_exp)
        stop = below_threshold(rr_new_n, rr_new_exp, bb_n, bb_exp, threshold)
        if trace is not None:
            trace.append(("iter", phq, alpha, rr_new_n, rr_new_exp, beta, stop))
        x = combine(x, alpha, p)
        p = combine(r_new, beta, p)
        r = r_new
        rr_n, rr_exp = rr_new_n, rr_new_exp
        iterations += 1
        if stop:
            status = STATUS_THRESHOLD
            break

    taps, out_exp = write_back(x)
    return taps, out_exp, status, iterations


class Solver:
    """Solver state across solves: warm-start banks and their valid bits."""

    def __init__(self):
        self.warm = {}

    def clear_warm(self):
        self.warm = {}

    def solve(self, config, cfg, lags, lag_exp, b_vectors, b_exps):
        """Outputs of one solve as a dict output -> (taps, exponent, status)."""
        n = cfg & 0x1F
        m = (cfg >> 5) & 0x1F
        cap = (cfg >> 10) & 0xF
        threshold = (cfg >> 14) & 0x3F
        warm_enable = (cfg >> 29) & 1
        results = {}
        for k in range(m):
            warm = self.warm.get((config, k)) if warm_enable else None
            taps, out_exp, status, _ = solve_output(
                lags, lag_exp, b_vectors[k], b_exps[k], n, cap, threshold, warm)
            self.warm[(config, k)] = (taps, out_exp)
            results[k] = (taps, out_exp, status)
        return results
