# Bit-exact reference model of Eder-SRE, with a floating-point twin for the self-checks

import math

SAMPLES_PER_CHIRP = 1024
BEATS_PER_CHIRP = 512
DECIM = 32
SNAP_LEN = 32
WINDOW = 8
COV_W = 20
A_W = 26
W_W = 22
LANE_W = 28
ANGLE_W = 30
VEC_W = 16
FREQ_W = 23
MICRO_STEPS = 22
ATAN_STEPS = 20
ROUNDS = 35
KINV = 636751

THRESH_RESET = 0x400
RANGE_SCALE_RESET = 0x1000

REC_DETECTION = 0
REC_EMPTY = 1
REC_LOST = 2


# number formats

def rne(v, s):
    if s <= 0:
        return v << -s
    quotient = v >> s
    remainder = v - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(v, w):
    top = (1 << (w - 1)) - 1
    bottom = -(1 << (w - 1))
    return top if v > top else bottom if v < bottom else v


def satu(v, w):
    top = (1 << w) - 1
    return top if v > top else 0 if v < 0 else v


def bitlen(m):
    return m.bit_length()


def signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


def signed_width(low, high):
    return max(bitlen(v if v >= 0 else -v - 1) for v in (low, high)) + 1


# width and saturation records for the self-checks

ranges = {}
saturations = {}


def reset_records():
    ranges.clear()
    saturations.clear()


def note_range(site, low, high):
    old = ranges.get(site)
    if old is None:
        ranges[site] = (low, high)
    else:
        ranges[site] = (min(old[0], low), max(old[1], high))


def note_sat(site, before, after):
    if before != after:
        saturations[site] = saturations.get(site, 0) + 1


def widest():
    return {site: signed_width(low, high) for site, (low, high) in ranges.items()}


# mixer and decimator

def nco_table():
    return [int(math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5))
            for k in range(256)]


QUARTER = nco_table()


def nco_sine(p):
    quadrant = p >> 8
    k = p & 255
    if quadrant == 0:
        return QUARTER[k]
    if quadrant == 1:
        return QUARTER[255 - k]
    if quadrant == 2:
        return -QUARTER[k]
    return -QUARTER[255 - k]


def nco_cosine(p):
    return nco_sine((p + 256) & 1023)


def beat_samples(beats):
    samples = []
    for beat in beats:
        samples.append((signed(beat, 16), signed(beat >> 16, 16)))
        samples.append((signed(beat >> 32, 16), signed(beat >> 48, 16)))
    return samples


def pack_beat(even, odd):
    return ((even[0] & 0xFFFF) | (even[1] & 0xFFFF) << 16
            | (odd[0] & 0xFFFF) << 32 | (odd[1] & 0xFFFF) << 48)


def mix_chirp(beats, coarse_bin, nco_offset):
    samples = beat_samples(beats)
    step = (64 * coarse_bin + nco_offset) & 0xFFFF
    snapshot = []
    sum_re = 0
    sum_im = 0
    for n, (xr, xi) in enumerate(samples):
        p = ((n * step) & 0xFFFF) >> 6
        c = nco_cosine(p)
        s = nco_sine(p)
        sum_re += xr * c + xi * s
        sum_im += xi * c - xr * s
        if n % DECIM == DECIM - 1:
            note_range('mixer_sum', min(sum_re, sum_im), max(sum_re, sum_im))
            re = sat(rne(sum_re, 16), 20)
            im = sat(rne(sum_im, 16), 20)
            note_sat('snapshot', rne(sum_re, 16), re)
            note_sat('snapshot', rne(sum_im, 16), im)
            snapshot.append((re, im))
            sum_re = 0
            sum_im = 0
    return snapshot


# covariance builder

def hankel_r(snapshot):
    windows = SNAP_LEN - WINDOW + 1
    R = [[None] * WINDOW for _ in range(WINDOW)]
    for i in range(WINDOW):
        for j in range(WINDOW):
            re = 0
            im = 0
            for m in range(windows):
                ar, ai = snapshot[m + i]
                br, bi = snapshot[m + j]
                re += ar * br + ai * bi
                im += ai * br - ar * bi
            R[i][j] = (re, im)
    return R


def unitary_c2(R):
    C2 = [[0] * WINDOW for _ in range(WINDOW)]
    for i in range(4):
        for j in range(4):
            t1 = R[i][j]
            t2 = R[i][7 - j]
            t3 = R[7 - i][j]
            t4 = R[7 - i][7 - j]
            C2[i][j] = t1[0] + t2[0] + t3[0] + t4[0]
            C2[i][4 + j] = -(t1[1] - t2[1] + t3[1] - t4[1])
            C2[4 + i][j] = t1[1] + t2[1] - t3[1] - t4[1]
            C2[4 + i][4 + j] = t1[0] - t2[0] - t3[0] + t4[0]
    return C2


def normalize(C2):
    note_range('c2', min(min(row) for row in C2), max(max(row) for row in C2))
    largest = max(abs(v) for row in C2 for v in row)
    e = bitlen(largest) - 19
    C = [[sat(rne(v, e), COV_W) for v in row] for row in C2]
    return C, e


def covariance(snapshot):
    return normalize(unitary_c2(hankel_r(snapshot)))


# angle unit

def angle_step(x, y, i, b):
    d = 1 if b else -1
    if i == 0:
        x_term = x << 1
        y_term = y << 1
    else:
        x_term = x >> (i - 1)
        y_term = y >> (i - 1)
    return x - (x >> 2 * i) - d * y_term, y - (y >> 2 * i) + d * x_term


def angle_bits(a_pp, a_qq, a_pq, fold=True):
    x = a_qq - a_pp
    y = 2 * a_pq

    # The fold keeps the angle within 45 degrees. Without it the solver swaps
    # the diagonal instead of clearing it.
    if fold and x < 0:
        x = -x
        y = -y

    low = min(x, y)
    high = max(x, y)
    bits = []
    for i in range(MICRO_STEPS):
        b = 1 if y < 0 else 0
        bits.append(b)
        x, y = angle_step(x, y, i, b)
        low = min(low, x, y)
        high = max(high, x, y)
    note_range('angle', low, high)
    return bits


# rotation lane

def lane_rotate(x, y, bits, width):
    low = min(x, y)
    high = max(x, y)
    for i, b in enumerate(bits):
        if b:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        if x < low or y < low:
            low = min(x, y)
        if x > high or y > high:
            high = max(x, y)
    note_range('lane', low, high)
    out_x = sat(rne(x * KINV, 20), width)
    out_y = sat(rne(y * KINV, 20), width)
    note_sat('lane_%d' % width, rne(x * KINV, 20), out_x)
    note_sat('lane_%d' % width, rne(y * KINV, 20), out_y)
    return out_x, out_y


# Jacobi solver

def ring(p):
    return 0 if p == 0 else (p % 7) + 1


def jacobi_round(A, W, fold=True):
    bits = [angle_bits(A[k][k], A[7 - k][7 - k], A[k][7 - k], fold) for k in range(4)]

    # row passes
    for k in range(4):
        for c in range(8):
            A[k][c], A[7 - k][c] = lane_rotate(A[k][c], A[7 - k][c], bits[k], A_W)

    # column passes
    for k in range(4):
        for r in range(8):
            A[r][k], A[r][7 - k] = lane_rotate(A[r][k], A[r][7 - k], bits[k], A_W)

    # eigenvector passes
    for k in range(4):
        for c in range(8):
            W[k][c], W[7 - k][c] = lane_rotate(W[k][c], W[7 - k][c], bits[k], W_W)

    # ring move
    moved_a = [[0] * 8 for _ in range(8)]
    moved_w = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            moved_a[ring(r)][ring(c)] = A[r][c]
            moved_w[ring(r)][c] = W[r][c]
    return moved_a, moved_w


def jacobi(C, fold=True, rounds=ROUNDS):
    A = [[4 * C[i][j] for j in range(8)] for i in range(8)]
    W = [[(1 << 20) if i == j else 0 for j in range(8)] for i in range(8)]
    for _ in range(rounds):
        A, W = jacobi_round(A, W, fold)

    eigenvalues = [A[p][p] for p in range(8)]
    p1 = max(range(8), key=lambda p: (eigenvalues[p], -p))
    p2 = max((p for p in range(8) if p != p1), key=lambda p: (eigenvalues[p], -p))
    return {
        'A': A,
        'W': W,
        'eigenvalues': eigenvalues,
        'p1': p1,
        'p2': p2,
        'vector1': [sat(rne(w, 6), VEC_W) for w in W[p1]],
        'vector2': [sat(rne(w, 6), VEC_W) for w in W[p2]],
    }


# order and frequency

ATAN_TABLE = [int(math.floor((1 << 20) * math.atan(2.0 ** -i) / math.pi + 0.5))
              for i in range(ATAN_STEPS)]


def atan_cordic(y, x):
    s = max(0, bitlen(max(abs(x), abs(y))) - 24)
    x >>= s
    y >>= s
    z = 0
    low = min(x, y)
    high = max(x, y)
    for i in range(ATAN_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        low = min(low, x, y)
        high = max(high, x, y)
    note_range('atan', low, high)
    return z


def shift_vectors(e):
    a = [e[0] + e[1], e[1] + e[2], e[2] + e[3], e[3], e[4] + e[5], e[5] + e[6], e[6] + e[7]]
    b = [e[5] - e[4], e[6] - e[5], e[7] - e[6], -e[7], e[0] - e[1], e[1] - e[2], e[2] - e[3]]
    return a, b


def dot(u, v):
    total = sum(p * q for p, q in zip(u, v))
    note_range('esprit_sum', total, total)
    return total


def model_order(l1, l2, noise, thresh1, thresh2):
    if not 1536 * l1 > thresh1 * noise:
        return 0
    if not 1536 * l2 > thresh2 * noise:
        return 1
    return 2


def esprit_angles(vector1, vector2, order):
    a1, b1 = shift_vectors(vector1)
    if order == 2:
        a2, b2 = shift_vectors(vector2)
        m1_11 = rne(dot(a1, a1), 14)
        m1_12 = rne(dot(a1, a2), 14)
        m1_21 = rne(dot(a2, a1), 14)
        m1_22 = rne(dot(a2, a2), 14)
        m2_11 = rne(dot(a1, b1), 14)
        m2_12 = rne(dot(a1, b2), 14)
        m2_21 = rne(dot(a2, b1), 14)
        m2_22 = rne(dot(a2, b2), 14)
        qa = rne(m1_11 * m1_22 - m1_12 * m1_21, 14)
        qb = rne(m2_11 * m1_22 + m1_11 * m2_22 - m2_12 * m1_21 - m1_12 * m2_21, 14)
        qc = rne(m2_11 * m2_22 - m2_12 * m2_21, 14)
        note_range('esprit_quadratic', min(qa, qb, qc), max(qa, qb, qc))
        if 2 * qa > 0:
            discriminant = max(qb * qb - 4 * qa * qc, 0)
            note_range('esprit_discriminant', discriminant, discriminant)
            root = math.isqrt(discriminant)
            return [atan_cordic(qb - root, 2 * qa), atan_cordic(qb + root, 2 * qa)]
    return [atan_cordic(dot(a1, b1), dot(a1, a1))]


def order_freq(eig, exponent, coarse_bin, nco_offset, thresh1, thresh2):
    eigenvalues = eig['eigenvalues']
    l1 = eigenvalues[eig['p1']]
    l2 = eigenvalues[eig['p2']]
    noise = max(sum(eigenvalues) - l1 - l2, l1 >> 12)
    order = model_order(l1, l2, noise, thresh1, thresh2)

    freq = [0, 0]
    if order > 0:
        angles = esprit_angles(eig['vector1'], eig['vector2'], order)
        order = len(angles)
        center = 32 * (64 * coarse_bin + nco_offset)
        found = sorted(sat(center + rne(z, 4), FREQ_W) for z in angles)
        freq[:order] = found
    return {'order': order, 'freq': freq, 'eigenvalue': [l1, l2], 'exponent': exponent}


# pairing and records

def record_word(last, kind, tag, index=0, range_value=0, velocity=0, low=0):
    return ((last & 1) << 63 | (kind & 3) << 61 | (tag & 15) << 57 | (index & 1) << 56
            | (range_value & 0xFFFFF) << 36 | (velocity & 0xFFFFF) << 16 | (low & 0xFFFF))


def empty_record(tag, up_order, down_order):
    return record_word(1, REC_EMPTY, tag, low=(up_order & 3) << 2 | (down_order & 3))


def lost_record(tag, dropped_count):
    return record_word(1, REC_LOST, tag, low=satu(dropped_count, 16))


def amplitude(eigenvalue, exponent):
    power = max(eigenvalue, 0)
    s = max(0, bitlen(power) - 10)
    mantissa = rne(power, s)
    if mantissa == 1024:
        mantissa = 512
        s += 1
    return satu(s + exponent + 32, 6) << 10 | mantissa


def pair_indices(up_freq, down_freq, n):
    if n == 2:
        return [(0, 0), (1, 1)]
    best = None
    for i in range(len(up_freq)):
        for j in range(len(down_freq)):
            distance = abs(down_freq[j] - up_freq[i])
            if best is None or distance < best[0]:
                best = (distance, i, j)
    return [best[1:]]


def pair(up, down, range_scale, tag):
    n = min(up['order'], down['order'])
    if n == 0:
        return [empty_record(tag, up['order'], down['order'])]

    up_freq = up['freq'][:up['order']]
    down_freq = down['freq'][:down['order']]
    records = []
    for r, (i, j) in enumerate(pair_indices(up_freq, down_freq, n)):
        fu = up_freq[i]
        fd = down_freq[j]
        range_value = satu(rne((fu + fd) * range_scale, 16), 20)
        velocity = sat(fd - fu, 20)
        amp = amplitude(up['eigenvalue'][r], up['exponent'])
        records.append(record_word(int(r == n - 1), REC_DETECTION, tag, r, range_value, velocity, amp))
    return records


# whole chain

def default_config():
    return {'nco_offset': 0, 'thresh1': THRESH_RESET, 'thresh2': THRESH_RESET,
            'range_scale': RANGE_SCALE_RESET}


def refine_chirp(beats, coarse_bin, cfg, fold=True):
    snapshot = mix_chirp(beats, coarse_bin, cfg['nco_offset'])
    C, e = covariance(snapshot)
    eig = jacobi(C, fold)
    result = order_freq(eig, e, coarse_bin, cfg['nco_offset'], cfg['thresh1'], cfg['thresh2'])
    result.update({'snapshot': snapshot, 'C': C, 'jacobi': eig})
    return result


def refine_peak(up_beats, down_beats, up_bin, down_bin, cfg, tag):
    up = refine_chirp(up_beats, up_bin, cfg)
    down = refine_chirp(down_beats, down_bin, cfg)
    return pair(up, down, cfg['range_scale'], tag)


# packets on the peak stream

def peak_packet(tag, last, up_bin, down_bin):
    return (0 << 29 | (tag & 15) << 25 | (last & 1) << 24
            | (down_bin & 0x3FF) << 10 | (up_bin & 0x3FF))


def thresh_packet(thresh1, thresh2):
    return 2 << 29 | (thresh2 & 0xFFF) << 12 | (thresh1 & 0xFFF)


def range_packet(range_scale):
    return 3 << 29 | (range_scale & 0xFFFF)


def nco_packet(nco_offset):
    return 4 << 29 | (nco_offset & 0xFFF)


def frame_packet(number):
    return 5 << 29 | (number & 0xFFFF)


def decode_record(word):
    return {
        'last': word >> 63 & 1,
        'kind': word >> 61 & 3,
        'tag': word >> 57 & 15,
        'index': word >> 56 & 1,
        'range': word >> 36 & 0xFFFFF,
        'velocity': signed(word >> 16, 20),
        'exponent': word >> 10 & 63,
        'mantissa': word & 1023,
    }


# floating-point twin

def float_snapshot(beats, coarse_bin, nco_offset):
    import numpy as np
    samples = np.array(beat_samples(beats), dtype=float)
    x = samples[:, 0] + 1j * samples[:, 1]
    step = (64 * coarse_bin + nco_offset) % 65536
    n = np.arange(SAMPLES_PER_CHIRP)
    y = x * np.exp(-2j * np.pi * ((n * step) % 65536) / 65536)
    return y.reshape(SNAP_LEN, DECIM).sum(axis=1) * 32767 / 65536


def float_c2(snapshot):
    import numpy as np
    windows = np.array([snapshot[m:m + WINDOW] for m in range(SNAP_LEN - WINDOW + 1)])
    R = windows.T @ windows.conj()
    identity = np.eye(4)
    exchange = identity[::-1]
    Q = np.block([[identity, 1j * identity], [exchange, -1j * exchange]]) / math.sqrt(2)
    return 2 * np.real(Q.conj().T @ R @ Q)


def float_jacobi(A, fold=True, sweeps=5):
    import numpy as np
    A = np.array(A, dtype=float)
    W = np.eye(8)
    move = [ring(p) for p in range(8)]
    for _ in range(7 * sweeps):
        rotation = np.eye(8)
        for k in range(4):
            x = A[7 - k, 7 - k] - A[k, k]
            y = 2 * A[k, 7 - k]
            if fold and x < 0:
                x, y = -x, -y
            phi = -0.5 * math.atan2(y, x)
            rotation[k, k] = rotation[7 - k, 7 - k] = math.cos(phi)
            rotation[k, 7 - k] = math.sin(phi)
            rotation[7 - k, k] = -math.sin(phi)
        A = rotation @ A @ rotation.T
        W = rotation @ W
        moved_a = np.zeros((8, 8))
        moved_w = np.zeros((8, 8))
        moved_a[np.ix_(move, move)] = A
        moved_w[move, :] = W
        A, W = moved_a, moved_w
    return A, W


def offdiagonal_ratio(A):
    import numpy as np
    A = np.array(A, dtype=float)
    whole = np.linalg.norm(A)
    if whole == 0:
        return 0.0
    return float(np.linalg.norm(A - np.diag(np.diag(A))) / whole)


def float_esprit(vectors):
    import numpy as np
    E = np.array(vectors, dtype=float).T
    K1 = np.zeros((7, 8))
    K2 = np.zeros((7, 8))
    for row, (a_terms, b_terms) in enumerate(zip(
            [(0, 1), (1, 2), (2, 3), (3,), (4, 5), (5, 6), (6, 7)],
            [((5, 1), (4, -1)), ((6, 1), (5, -1)), ((7, 1), (6, -1)), ((7, -1),),
             ((0, 1), (1, -1)), ((1, 1), (2, -1)), ((2, 1), (3, -1))])):
        for col in a_terms:
            K1[row, col] = 1
        for col, sign in b_terms:
            K2[row, col] = sign
    A = K1 @ E
    B = K2 @ E
    Y = np.linalg.lstsq(A, B, rcond=None)[0]
    roots = np.linalg.eigvals(Y)
    return sorted(2 * np.arctan(np.real(roots)))


def float_refine_chirp(beats, coarse_bin, cfg):
    import numpy as np
    snapshot = float_snapshot(beats, coarse_bin, cfg['nco_offset'])
    C2 = float_c2(snapshot)
    values, vectors = np.linalg.eigh(C2)
    ranking = np.argsort(values)[::-1]
    values = values[ranking]
    vectors = vectors[:, ranking]
    l1, l2 = values[0], values[1]
    noise = max(values[2:].sum(), l1 / 4096.0)
    order = model_order(l1, l2, noise, cfg['thresh1'], cfg['thresh2'])
    freq = []
    if order > 0:
        mu = float_esprit([vectors[:, r] for r in range(order)])
        center = coarse_bin + cfg['nco_offset'] / 64
        freq = [2048 * (center + m * DECIM / (2 * math.pi)) for m in mu]
    return {'order': order, 'freq': freq, 'eigenvalues': list(values), 'C2': C2}


# scene synthesis

def synth_chirp(returns, noise_sigma, rng):
    import numpy as np
    n = np.arange(SAMPLES_PER_CHIRP)
    x = np.zeros(SAMPLES_PER_CHIRP, dtype=complex)
    for frequency, amplitude_value, phase in returns:
        x += amplitude_value * np.exp(1j * (2 * np.pi * frequency * n / SAMPLES_PER_CHIRP + phase))
    x += noise_sigma * (rng.standard_normal(SAMPLES_PER_CHIRP) + 1j * rng.standard_normal(SAMPLES_PER_CHIRP))
    re = np.clip(np.rint(x.real), -32768, 32767).astype(int)
    im = np.clip(np.rint(x.imag), -32768, 32767).astype(int)
    return [pack_beat((int(re[2 * k]), int(im[2 * k])), (int(re[2 * k + 1]), int(im[2 * k + 1])))
            for k in range(BEATS_PER_CHIRP)]
