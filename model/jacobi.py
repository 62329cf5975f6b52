"""Bit-exact model of the Jacobi engine: load and scale, rotations, sort and subspace.

Every value is an int or a pair of ints (I, Q). The arithmetic follows the
specification section "Jacobi engine" step by step, in the order the hardware
performs it, so that the RTL can be compared word for word.
"""

ANTENNAS = 8
ENTRIES = 36
MAT_BITS = 24
VEC_BITS = 16
SOURCES = 3

# CORDIC
ITERATIONS = 16
MAIN_BITS = 30
SLAVE_BITS = 21
ANGLE_BITS = 21
GAIN_Q14 = 26981
GAIN_INVERSE_Q14 = 9949
GAIN_INVERSE_Q18 = 159188
ATAN_Q18 = [205887, 121542, 64220, 32599, 16363, 8189, 4096, 2048,
            1024, 512, 256, 128, 64, 32, 16, 8]
ATAN_Q19 = [411775, 243085, 128439, 65198, 32725, 16379, 8191, 4096,
            2048, 1024, 512, 256, 128, 64, 32, 16]

ONE_Q14 = 1 << 14
ONE_Q22 = 1 << 22

# cycles of each phase after the last return word
SCALE_CYCLES = 76
ROTATION_CYCLES = 86
TAIL_CYCLES = 54
SORT_CYCLES = 13
COPY_CYCLES = 26
OFFER_CYCLES = 1


def entry_index(row, col):
    """Upper-triangle entry number of (row, col), row <= col."""
    return row * ANTENNAS - row * (row - 1) // 2 + (col - row)


ENTRY_ROW = []
ENTRY_COL = []
for _row in range(ANTENNAS):
    for _col in range(_row, ANTENNAS):
        ENTRY_ROW.append(_row)
        ENTRY_COL.append(_col)

DIAGONAL_ENTRIES = [entry_index(k, k) for k in range(ANTENNAS)]
OFF_DIAGONAL_ENTRIES = [e for e in range(ENTRIES) if e not in DIAGONAL_ENTRIES]

PIVOTS = [(p, q) for p in range(ANTENNAS) for q in range(p + 1, ANTENNAS)]


def check_range(value, bits, name):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{name} = {value} leaves {bits} bits")
    return value


def saturate(value, bits):
    """Symmetric saturation: -(2^(bits-1) - 1) .. 2^(bits-1) - 1."""
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def round_shift(value, shift):
    """Round half up, then arithmetic shift right."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def round14(value):
    return (value + (1 << 13)) >> 14


def bit_length_shift(trace):
    """Block shift from the trace: trace >> shift lies in [2^21, 2^22)."""
    if trace <= 0:
        return -21
    return trace.bit_length() - 22


def load_and_scale(acc36):
    """Scale the raw window to 24-bit entries. Returns (matrix, shift)."""
    trace = sum(acc36[e][0] for e in DIAGONAL_ENTRIES)
    shift = bit_length_shift(trace)
    matrix = []
    for e in range(ENTRIES):
        real = saturate(round_shift(acc36[e][0], shift), MAT_BITS)
        imag = 0
        if e not in DIAGONAL_ENTRIES:
            imag = saturate(round_shift(acc36[e][1], shift), MAT_BITS)
        matrix.append([real, imag])
    return matrix, shift


def read_entry(matrix, row, col):
    """a_row,col from the stored upper triangle, conjugated below the diagonal."""
    if row <= col:
        real, imag = matrix[entry_index(row, col)]
        return real, imag
    real, imag = matrix[entry_index(col, row)]
    return real, -imag


def write_entry(matrix, row, col, value):
    real, imag = value
    if row <= col:
        matrix[entry_index(row, col)] = [real, imag]
    else:
        matrix[entry_index(col, row)] = [real, -imag]


def cordic_step(x, y, sigma, i):
    """One micro-rotation by sigma * atan(2^-i)."""
    return x - sigma * (y >> i), y + sigma * (x >> i)


def cordic_phase(real, imag):
    """Run 1: vectoring on a_pq with the slave vector. Returns (x1, ephi)."""
    x = real * 4
    y = imag * 4
    u = GAIN_INVERSE_Q18
    v = 0
    if x < 0:
        x, y, u = -x, -y, -u
    for i in range(ITERATIONS):
        sigma = -1 if y >= 0 else 1
        x, y = cordic_step(x, y, sigma, i)
        u, v = cordic_step(u, v, sigma, i)
        check_range(x, MAIN_BITS, "x")
        check_range(y, MAIN_BITS, "y")
        check_range(u, SLAVE_BITS, "u")
        check_range(v, SLAVE_BITS, "v")
    ephi = ((u + 8) >> 4, (v + 8) >> 4)
    return x, ephi


def cordic_angle(gain_d, x1):
    """Run 2: vectoring on (K|d|, 2 K r), accumulating 2|theta| in units of 2^-18."""
    x = gain_d * 4
    y = 2 * x1
    z = 0
    check_range(x, MAIN_BITS, "x")
    check_range(y, MAIN_BITS, "y")
    for i in range(ITERATIONS):
        sigma = -1 if y >= 0 else 1
        x, y = cordic_step(x, y, sigma, i)
        z = z - sigma * ATAN_Q18[i]
        check_range(x, MAIN_BITS, "x")
        check_range(y, MAIN_BITS, "y")
        check_range(z, ANGLE_BITS, "z")
    return z


def cordic_rotate(z):
    """Run 3: rotate (1/K, 0) by z, read as |theta| in units of 2^-19."""
    u = GAIN_INVERSE_Q18
    v = 0
    for i in range(ITERATIONS):
        sigma = 1 if z >= 0 else -1
        u, v = cordic_step(u, v, sigma, i)
        z = z - sigma * ATAN_Q19[i]
        check_range(u, SLAVE_BITS, "u")
        check_range(v, SLAVE_BITS, "v")
        check_range(z, ANGLE_BITS, "z")
    return (u + 8) >> 4, (v + 8) >> 4


def rotation_coefficients(app, aqq, apq):
    """CORDIC and multiplier steps before the update. Returns a dict."""
    d = aqq - app
    d_sat = saturate(d, MAT_BITS)
    d_abs = min(abs(d), (1 << (MAT_BITS - 1)) - 1)
    gain_d = round14(d_abs * GAIN_Q14)
    x1, ephi = cordic_phase(apq[0], apq[1])
    x1_int = saturate(x1 >> 2, MAT_BITS)
    r = round14(x1_int * GAIN_INVERSE_Q14)
    z = cordic_angle(gain_d, x1)
    c, s_abs = cordic_rotate(z)
    s = -s_abs if d < 0 else s_abs
    if apq[0] == 0 and apq[1] == 0:
        c, s, ephi = ONE_Q14, 0, (ONE_Q14, 0)
    w = (round14(s * ephi[0]), round14(s * ephi[1]))
    w2 = (round14(c * ephi[0]), round14(c * ephi[1]))
    e = saturate(round14(s * d_sat - 2 * (c * r)), MAT_BITS)
    return {"c": c, "s": s, "w": w, "w2": w2, "r": r, "e": e, "ephi": ephi}


def update_pair(c, s, w, w2, ap, aq, bits):
    """(c ap - w aq, s ap + w2 aq), each sum exact, rounded once, saturated."""
    new_p = (saturate(round14(c * ap[0] - (w[0] * aq[0] - w[1] * aq[1])), bits),
             saturate(round14(c * ap[1] - (w[0] * aq[1] + w[1] * aq[0])), bits))
    new_q = (saturate(round14(s * ap[0] + (w2[0] * aq[0] - w2[1] * aq[1])), bits),
             saturate(round14(s * ap[1] + (w2[0] * aq[1] + w2[1] * aq[0])), bits))
    return new_p, new_q


def rotate(matrix, vectors, p, q):
    """One rotation on (p, q). Updates matrix and vectors in place, returns r."""
    app = read_entry(matrix, p, p)[0]
    aqq = read_entry(matrix, q, q)[0]
    apq = read_entry(matrix, p, q)
    co = rotation_coefficients(app, aqq, apq)
    c, s, w, w2, e = co["c"], co["s"], co["w"], co["w2"], co["e"]

    write_entry(matrix, p, q, (0, 0))
    for k in range(ANTENNAS):
        if k in (p, q):
            continue
        new_p, new_q = update_pair(c, s, w, w2, read_entry(matrix, k, p),
                                   read_entry(matrix, k, q), MAT_BITS)
        write_entry(matrix, k, p, new_p)
        write_entry(matrix, k, q, new_q)
    write_entry(matrix, p, p, (saturate(round14((app << 14) + s * e), MAT_BITS), 0))
    write_entry(matrix, q, q, (saturate(round14((aqq << 14) - s * e), MAT_BITS), 0))

    for k in range(ANTENNAS):
        new_p, new_q = update_pair(c, s, w, w2, vectors[k][p], vectors[k][q], MAT_BITS)
        vectors[k][p] = new_p
        vectors[k][q] = new_q
    return co["r"]


def sort_values(matrix):
    """Clamped diagonal, the three largest (value, index) and the smallest value."""
    top = []
    smallest = None
    for k in range(ANTENNAS):
        value = max(matrix[entry_index(k, k)][0], 0)
        if smallest is None or value < smallest:
            smallest = value
        position = len(top)
        for slot in range(len(top)):
            if value > top[slot][0]:
                position = slot
                break
        top.insert(position, (value, k))
        top = top[:SOURCES]
    return top, smallest


def count_sources(top, smallest, source_threshold):
    limit = source_threshold * smallest
    count = 0
    for value, _ in top:
        if 16 * value > limit:
            count += 1
        else:
            break
    return count


def decompose(acc36, n, s, max_sweeps, off_threshold, source_threshold, arrival=None):
    """Decompose one window.

    acc36: 36 pairs (I, Q) of 32-bit accumulators in entry order; n: count; s:
    window exponent; max_sweeps 1..10; off_threshold 32-bit; source_threshold
    12-bit. arrival: cycles from the load grant to the cycle of the last return
    word; when given, cycles counts from the grant, otherwise from that cycle.
    """
    matrix, shift = load_and_scale(acc36)
    vectors = [[(ONE_Q22 if k == j else 0, 0) for j in range(ANTENNAS)]
               for k in range(ANTENNAS)]

    sweeps = 0
    off_measures = []
    while True:
        off = 0
        for p, q in PIVOTS:
            off += rotate(matrix, vectors, p, q)
        sweeps += 1
        off_measures.append(off)
        if sweeps >= max(max_sweeps, 1) or off < off_threshold:
            break

    top, smallest = sort_values(matrix)
    sources = count_sources(top, smallest, source_threshold)

    out_vectors = []
    values = []
    for v in range(SOURCES):
        if v < sources:
            index = top[v][1]
            out_vectors.append([(saturate(round_shift(vectors[k][index][0], 8), VEC_BITS),
                                 saturate(round_shift(vectors[k][index][1], 8), VEC_BITS))
                                for k in range(ANTENNAS)])
            values.append(top[v][0])
        else:
            out_vectors.append([(0, 0)] * ANTENNAS)
            values.append(0)

    cycles = (SCALE_CYCLES + ROTATION_CYCLES * len(PIVOTS) * sweeps + TAIL_CYCLES
              + SORT_CYCLES + COPY_CYCLES + OFFER_CYCLES)
    if arrival is not None:
        cycles += arrival

    return {
        "sources": sources,
        "vectors": out_vectors,
        "values": values,
        "count": n,
        "scale": shift + s,
        "sweeps": sweeps,
        "cycles": cycles,
        "shift": shift,
        "diagonal": [matrix[entry_index(k, k)][0] for k in range(ANTENNAS)],
        "order": [index for _, index in top],
        "off_measures": off_measures,
        "eigenvectors": vectors,
    }
