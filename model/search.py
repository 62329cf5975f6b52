"""Bit-exact model of the MUSIC search, the peak finder and the report word."""

from fractions import Fraction

BEARINGS = 512
ANTENNAS = 8
SOURCES = 3

# vector and projection rounding
VECTOR_SHIFT = 4
VECTOR_LIMIT = 2047
G_SHIFT = 8
G_LIMIT = 4095

# peak finder operands
MANTISSA_WIDTH = 12

# power format
POWER_BIAS = 135
MANTISSA_BITS = 16
TOP_BITS = 24

FIT_LIMIT = 65535


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def manifold_vector(word_a, word_b):
    """Antennas 0 to 7 of one bearing as (I, Q) pairs."""
    vector = []
    for word in (word_a, word_b):
        for m in range(4):
            vector.append((signed(word >> (16 * m), 8), signed(word >> (16 * m + 8), 8)))
    return vector


def round_vector(value):
    """Q1.14 eigenvector component rounded to Q1.10, half up, saturated."""
    return min(VECTOR_LIMIT, (value + (1 << (VECTOR_SHIFT - 1))) >> VECTOR_SHIFT)


def round_projection(g):
    """Round a projection component to the squared width."""
    value = (g + (1 << (G_SHIFT - 1))) >> G_SHIFT
    return max(-G_LIMIT, min(G_LIMIT, value))


def truncate(value):
    """A non-negative value with every bit below its leading MANTISSA_WIDTH bits cleared."""
    drop = max(0, value.bit_length() - MANTISSA_WIDTH)
    return value >> drop << drop


def bearing_terms(a, vectors):
    """Norm N, the three rounded squared projections and their sum P for one bearing."""
    norm = sum(ai * ai + aq * aq for ai, aq in a)
    squares = []
    for vector in vectors:
        gi = 0
        gq = 0
        for (ai, aq), (vector_i, vector_q) in zip(a, vector):
            vi = round_vector(vector_i)
            vq = round_vector(vector_q)
            gi += ai * vi + aq * vq
            gq += ai * vq - aq * vi
        ri = round_projection(gi)
        rq = round_projection(gq)
        squares.append(ri * ri + rq * rq)
    return norm, squares, sum(squares)


def above(p_a, n_a, p_b, n_b):
    """Ratio of a strictly above ratio of b, by cross-multiplication of truncated operands."""
    return truncate(p_a) * truncate(n_b) > truncate(p_b) * truncate(n_a)


def local_maxima(projections, norms):
    """Bearings above the one before and not below the one after, each judged once."""
    found = []
    for b in range(BEARINGS):
        before = (b - 1) % BEARINGS
        after = (b + 1) % BEARINGS
        if above(projections[b], norms[b], projections[before], norms[before]) and \
                not above(projections[after], norms[after], projections[b], norms[b]):
            found.append(b)
    return found


def top_bits(value):
    """Leading 24 bits of a positive value and the position of its leading one."""
    lead = value.bit_length() - 1
    if lead >= TOP_BITS - 1:
        return value >> (lead - TOP_BITS + 1), lead
    return value << (TOP_BITS - 1 - lead), lead


def power_word(weighted, norm, count, scale):
    """(exponent, mantissa) of W * 2^(scale - 7) / (N * n)."""
    if weighted == 0:
        return 0, 0
    denominator = norm * max(count, 1)
    w_top, w_lead = top_bits(weighted)
    d_top, d_lead = top_bits(denominator)
    quotient = (w_top << MANTISSA_BITS) // d_top
    if quotient >> MANTISSA_BITS:
        mantissa = quotient >> 1
        shift = MANTISSA_BITS - 1
    else:
        mantissa = quotient
        shift = MANTISSA_BITS
    exponent = POWER_BIAS - shift + w_lead - d_lead + scale
    return exponent, mantissa


def fit_value(projection, norm):
    """floor(65536 * P / (16 N)), clipped."""
    if (projection >> 4) >= norm:
        return FIT_LIMIT
    return (projection << 12) // norm


def report_word(cell, bearing, sources, rank, sweeps, exponent, mantissa, fit):
    return ((cell & 0x7F) << 57) | ((bearing & 0x1FF) << 48) | ((sources & 3) << 46) | \
        ((rank & 3) << 44) | ((sweeps & 0xF) << 40) | ((exponent & 0xFF) << 32) | \
        ((mantissa & 0xFFFF) << 16) | (fit & 0xFFFF)


def spectrum(subspace, manifold_a, manifold_b):
    """Per bearing (N, squares, P) with the vectors beyond the source count taken as zero."""
    sources = subspace["sources"]
    vectors = [list(subspace["vectors"][v]) if v < sources else [(0, 0)] * ANTENNAS
               for v in range(SOURCES)]
    return [bearing_terms(manifold_vector(manifold_a[b], manifold_b[b]), vectors)
            for b in range(BEARINGS)]


def search(cell, subspace, manifold_a, manifold_b):
    """Report words of one cell, in the order sent."""
    sources = subspace["sources"]
    if sources == 0:
        return []
    terms = spectrum(subspace, manifold_a, manifold_b)
    norms = [t[0] for t in terms]
    projections = [t[2] for t in terms]
    maxima = local_maxima(projections, norms)
    maxima.sort(key=lambda b: (-Fraction(truncate(projections[b]), truncate(norms[b])), b))
    values = [subspace["values"][v] if v < sources else 0 for v in range(SOURCES)]
    words = []
    for rank, bearing in enumerate(maxima[:min(sources, SOURCES)]):
        norm, squares, projection = terms[bearing]
        weighted = sum(value * square for value, square in zip(values, squares))
        exponent, mantissa = power_word(weighted, norm, subspace["count"], subspace["scale"])
        fit = fit_value(projection, norm)
        words.append(report_word(cell, bearing, sources, rank, subspace["sweeps"],
                                 exponent, mantissa, fit))
    return words


def decode(word):
    """Fields of a report word, and its power as a float."""
    fields = {
        "cell": word >> 57 & 0x7F,
        "bearing": word >> 48 & 0x1FF,
        "sources": word >> 46 & 3,
        "rank": word >> 44 & 3,
        "sweeps": word >> 40 & 0xF,
        "exponent": word >> 32 & 0xFF,
        "mantissa": word >> 16 & 0xFFFF,
        "fit": word & 0xFFFF,
    }
    fields["power"] = fields["mantissa"] * 2.0 ** (fields["exponent"] - 142)
    return fields
