#!/usr/bin/env python3
# Self-checks of the Eder-SRE reference model
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sre_model as m

SEED = 4099
ALPHA = [math.atan(2.0 ** -i) for i in range(m.MICRO_STEPS)]

OFFDIAGONAL_BOUND = 1e-4
FLOAT_OFFDIAGONAL_BOUND = 1e-6
ANGLE_NEAR_BOUND = 8.0
ANGLE_FAR_BOUND = 4e-6
TWO_RETURN_BOUND = 0.05
ONE_RETURN_BOUND = 0.02
EMPTY_RATE_BOUND = 0.9
ORDER_RATE_BOUND = 0.9
FREQ_AGREEMENT_BOUND = 0.005
EIGEN_AGREEMENT_BOUND = 1e-3
RECORD_AGREEMENT_BOUND = 20

failures = []


def report(name, figure, bound, passed):
    status = 'PASS' if passed else 'FAIL'
    print('%-4s %-58s %-14s bound %s' % (status, name, figure, bound))
    if not passed:
        failures.append(name)


def control(name, caught):
    print('%-4s %-58s' % ('PASS' if caught else 'FAIL', 'control: ' + name))
    if not caught:
        failures.append('control: ' + name)


def lane_angle(bits):
    return sum((1 if b else -1) * alpha for b, alpha in zip(bits, ALPHA))


# scenes

# SNR is per sample, the return's power over the complex noise power 2 sigma^2
def snr_sigma(amplitude, snr_db):
    return amplitude / math.sqrt(2 * 10 ** (snr_db / 10))


def close_pair_chirp(rng, snr_db):
    separation = rng.uniform(1.0, 2.0)
    middle = rng.uniform(100, 900)
    truth = [middle - separation / 2, middle + separation / 2]
    strong = 4000.0
    weak = strong * rng.uniform(0.6, 1.0)
    returns = [(truth[0], strong, rng.uniform(0, 2 * math.pi)),
               (truth[1], weak, rng.uniform(0, 2 * math.pi))]
    beats = m.synth_chirp(returns, snr_sigma(strong, snr_db), rng)
    return beats, truth, int(round(middle))


def one_return_chirp(rng, snr_db):
    frequency = rng.uniform(100, 900)
    beats = m.synth_chirp([(frequency, 4000.0, rng.uniform(0, 2 * math.pi))],
                          snr_sigma(4000.0, snr_db), rng)
    return beats, [frequency], int(round(frequency))


def random_config(rng):
    cfg = m.default_config()
    cfg['nco_offset'] = int(rng.integers(-32, 33))
    return cfg


def random_c2(rng):
    size = 2.0 ** rng.uniform(8, 44)
    B = rng.standard_normal((8, 8))
    kind = rng.integers(3)
    if kind == 0:
        S = B + B.T
    elif kind == 1:
        S = B @ B.T
    else:
        vectors = np.linalg.qr(B)[0]
        S = vectors @ np.diag([1, 1, 1, 1e-3, 1e-3, 1e-4, 0, 0] * rng.uniform(0.5, 1, 8)) @ vectors.T
    S = S / np.abs(S).max() * size
    return [[int(round(v)) for v in row] for row in S]


# number formats

def check_formats():
    cases = [(m.rne(5, 1), 2), (m.rne(7, 1), 4), (m.rne(-5, 1), -2), (m.rne(-7, 1), -4),
             (m.rne(6, 2), 2), (m.rne(-6, 2), -2), (m.rne(3, 0), 3), (m.rne(3, -2), 12),
             (m.sat(600000, 20), 524287), (m.sat(-600000, 20), -524288), (m.satu(-3, 6), 0),
             (m.satu(70, 6), 63), (m.bitlen(0), 0), (m.bitlen(1024), 11)]
    wrong = sum(1 for got, want in cases if got != want)
    report('number formats: wrong results', wrong, '0', wrong == 0)


# DR-1

def check_dr1(rng):
    random_ratio = 0.0
    for _ in range(40):
        C, _ = m.normalize(random_c2(rng))
        random_ratio = max(random_ratio, m.offdiagonal_ratio(m.jacobi(C)['A']))
    report('DR-1 fixed point, random symmetric: off-diagonal', '%.2e' % random_ratio,
           OFFDIAGONAL_BOUND, random_ratio < OFFDIAGONAL_BOUND)

    scene_ratio = 0.0
    scene_matrices = []
    for _ in range(20):
        beats, _, coarse_bin = close_pair_chirp(rng, 20.0)
        C, _ = m.covariance(m.mix_chirp(beats, coarse_bin, 0))
        scene_matrices.append(C)
        scene_ratio = max(scene_ratio, m.offdiagonal_ratio(m.jacobi(C)['A']))
    report('DR-1 fixed point, two-return covariance: off-diagonal', '%.2e' % scene_ratio,
           OFFDIAGONAL_BOUND, scene_ratio < OFFDIAGONAL_BOUND)

    folded = 0.0
    unfolded = math.inf
    for _ in range(40):
        B = rng.standard_normal((8, 8))
        folded = max(folded, m.offdiagonal_ratio(m.float_jacobi(B + B.T, fold=True)[0]))
        unfolded = min(unfolded, m.offdiagonal_ratio(m.float_jacobi(B + B.T, fold=False)[0]))
    report('DR-1 floating point, planned schedule: off-diagonal', '%.2e' % folded,
           FLOAT_OFFDIAGONAL_BOUND, folded < FLOAT_OFFDIAGONAL_BOUND)
    print('     floating point without the fold: smallest off-diagonal %.3f' % unfolded)
    control('floating point without the fold misses the bound', unfolded > FLOAT_OFFDIAGONAL_BOUND)

    unfolded_fixed = min(m.offdiagonal_ratio(m.jacobi(C, fold=False)['A']) for C in scene_matrices[:4])
    print('     fixed point without the fold: smallest off-diagonal %.3f' % unfolded_fixed)
    control('fixed point without the fold misses the bound', unfolded_fixed > OFFDIAGONAL_BOUND)

    one = 1 << 20
    a_pp, a_qq, a_pq = 2 * one, one, round(0.01 * one)
    theta_unfolded = math.degrees(0.5 * math.atan2(2 * a_pq, a_qq - a_pp))
    theta_folded = math.degrees(0.5 * math.atan2(-2 * a_pq, a_pp - a_qq))
    theta_bits = -math.degrees(lane_angle(m.angle_bits(a_pp, a_qq, a_pq)))
    theta_bits_unfolded = -math.degrees(lane_angle(m.angle_bits(a_pp, a_qq, a_pq, fold=False)))
    print('     DR-1 case (2, 1, 0.01): theta %.2f deg unfolded, %.2f deg folded' % (theta_unfolded, theta_folded))
    print('     angle unit on the DR-1 case: %.2f deg, %.2f deg without the fold'
          % (theta_bits, theta_bits_unfolded))
    report('DR-1 case: angle unit theta minus folded theta (deg)', '%.1e' % abs(theta_bits - theta_folded),
           1e-3, abs(theta_bits - theta_folded) < 1e-3)


# DR-2

def two_single_steps(x, y, i, b):
    d = 1 if b else -1
    for _ in range(2):
        x, y = x - d * (y >> i), y + d * (x >> i)
    return x, y


def one_step_bits(a_pp, a_qq, a_pq):
    x = a_qq - a_pp
    y = 2 * a_pq
    if x < 0:
        x, y = -x, -y
    bits = []
    for i in range(m.MICRO_STEPS):
        b = int(y < 0)
        bits.append(b)
        d = 1 if b else -1
        x_term = 2 * x if i == 0 else x >> (i - 1)
        y_term = 2 * y if i == 0 else y >> (i - 1)
        x, y = x - (x >> 2 * i) - d * y_term, y - (y >> 2 * i) + d * x_term
    return bits


def two_step_bits(a_pp, a_qq, a_pq):
    x = a_qq - a_pp
    y = 2 * a_pq
    if x < 0:
        x, y = -x, -y
    bits = []
    for i in range(m.MICRO_STEPS):
        b = int(y < 0)
        bits.append(b)
        if i == 0:
            d = 1 if b else -1
            x, y = -2 * d * y, 2 * d * x
        else:
            x, y = two_single_steps(x, y, i, b)
    return bits


def angle_vectors(rng):
    top = (1 << 25) - 1
    bottom = -(1 << 25)
    extremes = [(0, 0, 0), (5, 5, 0), (top, top, 0), (0, 0, 1), (0, 0, -1), (7, 7, top), (7, 7, bottom),
                (0, 1000, 0), (1000, 0, 0), (bottom, top, 0), (top, bottom, 0), (bottom, top, bottom),
                (top, bottom, top), (bottom, top, top), (top, bottom, bottom), (bottom, bottom, bottom),
                (top, top, top), (2 << 20, 1 << 20, 10486), (top, 0, 1), (0, top, -1)]
    vectors = list(extremes)
    for _ in range(3000):
        size = int(2 ** rng.uniform(2, 25))
        a_pp, a_qq, a_pq = (int(v) for v in rng.integers(-size, size + 1, 3))
        if rng.random() < 0.3:
            a_pp, a_qq = max(a_pp, a_qq), min(a_pp, a_qq)
        vectors.append((a_pp, a_qq, a_pq))
    return vectors


def check_dr2(rng):
    one_step = m.angle_step(4, 2, 2, 1)
    two_step = two_single_steps(4, 2, 2, 1)
    print('     DR-2 case i=2 (4, 2) d=+1: one step %s, two single steps %s' % (one_step, two_step))
    report('DR-2 case: model step equals the one-step form', one_step, '(3, 4)', one_step == (3, 4))
    control('two single steps differ on the DR-2 case', two_step == (4, 4) and two_step != one_step)

    vectors = angle_vectors(rng)
    mismatched = sum(1 for v in vectors if m.angle_bits(*v) != one_step_bits(*v))
    report('DR-2 angle_bits against the one-step form: differing', mismatched, '0', mismatched == 0)
    two_step_mismatched = sum(1 for v in vectors if m.angle_bits(*v) != two_step_bits(*v))
    print('     vectors whose bits differ under two single steps: %d of %d' % (two_step_mismatched, len(vectors)))
    control('bits from two single steps are told apart', two_step_mismatched > 0)

    near = 0.0
    far = 0.0
    for a_pp, a_qq, a_pq in vectors:
        x = a_qq - a_pp
        y = 2 * a_pq
        if x < 0:
            x, y = -x, -y
        if x == 0 and y == 0:
            continue
        error = abs(lane_angle(m.angle_bits(a_pp, a_qq, a_pq)) + 0.5 * math.atan2(y, x))
        size = math.hypot(x, y)
        near = max(near, (error - ALPHA[-1]) * size)
        if size >= 1 << 20:
            far = max(far, error)
    report('DR-2 (angle error - atan(2^-21)) times |(x, y)|', '%.1f' % near, ANGLE_NEAR_BOUND, near <= ANGLE_NEAR_BOUND)
    report('DR-2 angle error for |(x, y)| >= 2^20 (rad)', '%.2e' % far, ANGLE_FAR_BOUND, far <= ANGLE_FAR_BOUND)

    zero_angle = math.degrees(lane_angle(m.angle_bits(0, 0, 0)))
    print('     zero vector: every bit 0, the lane turns by %.1f deg' % zero_angle)


# recovery and agreement

# How far the floating-point order decision lies from its threshold, over the
# largest eigenvalue. An eigenvalue error of this size can flip the decision.
def threshold_slack(floating, fixed, cfg):
    values = floating['eigenvalues']
    noise = sum(values[2:])
    deciding = min(floating['order'], fixed['order'])
    threshold = (cfg['thresh1'], cfg['thresh2'])[deciding]
    return abs(1536 * values[deciding] - threshold * noise) / ((1536 + 6 * threshold) * abs(values[0]))


def frequency_error(found, truth):
    return max(abs(f / 2048 - t) for f, t in zip(sorted(found), sorted(truth)))


def check_recovery(rng):
    agreement = {'orders': 0, 'far': 0, 'order_total': 0, 'freq': 0.0, 'eigen': 0.0}

    # Frequencies are compared only where the order matches the scene, because a
    # spurious return sits on a noise eigenvector and is ill-conditioned in both.
    def compare(fixed, floating, returns, cfg):
        agreement['order_total'] += 1
        if fixed['order'] != floating['order']:
            agreement['orders'] += 1
            agreement['far'] += threshold_slack(floating, fixed, cfg) > EIGEN_AGREEMENT_BOUND
            return
        if fixed['order'] != returns:
            return
        for f, g in zip(fixed['freq'][:fixed['order']], floating['freq']):
            agreement['freq'] = max(agreement['freq'], abs(f - g) / 2048)
        scale = 2.0 ** (fixed['exponent'] - 2)
        values = sorted(fixed['jacobi']['eigenvalues'], reverse=True)
        largest = max(abs(floating['eigenvalues'][0]), 1e-30)
        for v, w in zip(values, floating['eigenvalues']):
            agreement['eigen'] = max(agreement['eigen'], abs(v * scale - w) / largest)

    two_orders = []
    two_error = 0.0
    negated_error = 0.0
    for snr_db in (20.0, 14.0):
        for _ in range(30):
            beats, truth, coarse_bin = close_pair_chirp(rng, snr_db)
            cfg = random_config(rng)
            fixed = m.refine_chirp(beats, coarse_bin, cfg)
            two_orders.append(fixed['order'])
            if fixed['order'] == 2:
                two_error = max(two_error, frequency_error(fixed['freq'], truth))
                center = 32 * (64 * coarse_bin + cfg['nco_offset'])
                negated = [2 * center - f for f in fixed['freq']]
                negated_error = max(negated_error, frequency_error(negated, truth))
            compare(fixed, m.float_refine_chirp(beats, coarse_bin, cfg), 2, cfg)
    wrong = sum(1 for order in two_orders if order != 2)
    report('two returns 1 to 2 bins apart, 14 and 20 dB: order not 2', '%d of %d' % (wrong, len(two_orders)),
           '0', wrong == 0)
    report('two returns: worst frequency error (bins)', '%.4f' % two_error, TWO_RETURN_BOUND,
           two_error <= TWO_RETURN_BOUND)
    control('mirrored frequencies miss the two-return bound', negated_error > TWO_RETURN_BOUND)

    one_orders = []
    one_error = 0.0
    for snr_db in (17.0, 14.0, 11.0, 8.0):
        for _ in range(10):
            beats, truth, coarse_bin = one_return_chirp(rng, snr_db)
            cfg = random_config(rng)
            fixed = m.refine_chirp(beats, coarse_bin, cfg)
            one_orders.append(fixed['order'])
            if fixed['order'] == 1:
                one_error = max(one_error, frequency_error(fixed['freq'][:1], truth))
            compare(fixed, m.float_refine_chirp(beats, coarse_bin, cfg), 1, cfg)
    right = sum(1 for order in one_orders if order == 1)
    report('one return, 8 to 17 dB: order 1', '%d of %d' % (right, len(one_orders)),
           '>= %d%%' % (100 * ORDER_RATE_BOUND), right >= ORDER_RATE_BOUND * len(one_orders))
    report('one return: worst frequency error (bins)', '%.4f' % one_error, ONE_RETURN_BOUND,
           one_error <= ONE_RETURN_BOUND)

    strong_orders = []
    for snr in (20.0, 26.0, 32.0, 40.0):
        for _ in range(10):
            beats, truth, coarse_bin = one_return_chirp(rng, snr)
            strong_orders.append(m.refine_chirp(beats, coarse_bin, m.default_config())['order'])
    right = strong_orders.count(1)
    report('one return, 20 to 40 dB (noise floor at l1/4096): order 1', '%d of %d' % (right, len(strong_orders)),
           '>= %d%%' % (100 * ORDER_RATE_BOUND), right >= ORDER_RATE_BOUND * len(strong_orders))

    empty = 0
    alarms = 0
    peaks = 30
    for _ in range(peaks):
        coarse_bin = int(rng.integers(0, 1024))
        cfg = m.default_config()
        results = []
        for _ in range(2):
            beats = m.synth_chirp([], 1000.0, rng)
            fixed = m.refine_chirp(beats, coarse_bin, cfg)
            alarms += fixed['order'] > 0
            compare(fixed, m.float_refine_chirp(beats, coarse_bin, cfg), 0, cfg)
            results.append(fixed)
        records = m.pair(results[0], results[1], cfg['range_scale'], 5)
        if len(records) == 1 and records[0] == m.empty_record(5, results[0]['order'], results[1]['order']):
            empty += 1
    print('     noise only: %d of %d chirps above the default thresholds' % (alarms, 2 * peaks))
    report('noise only: peaks giving one empty record', '%d of %d' % (empty, peaks),
           '>= %d%%' % (100 * EMPTY_RATE_BOUND), empty >= EMPTY_RATE_BOUND * peaks)

    print('     fixed and floating point orders differ in %d of %d chirps'
          % (agreement['orders'], agreement['order_total']))
    report('orders differing away from the threshold', agreement['far'], '0', agreement['far'] == 0)
    report('fixed against floating point: frequency of returns (bins)', '%.5f' % agreement['freq'],
           FREQ_AGREEMENT_BOUND, agreement['freq'] <= FREQ_AGREEMENT_BOUND)
    report('fixed against floating point: eigenvalues over the largest', '%.1e' % agreement['eigen'],
           EIGEN_AGREEMENT_BOUND, agreement['eigen'] <= EIGEN_AGREEMENT_BOUND)


def check_records(rng):
    worst = 0
    kinds = set()
    for _ in range(12):
        velocity = rng.uniform(-20, 20)
        near = rng.uniform(200, 800)
        ranges = [near, near + 1.75]
        velocities = [velocity, velocity + rng.uniform(-0.5, 0.5)]
        up_truth = [r - v for r, v in zip(ranges, velocities)]
        down_truth = [r + v for r, v in zip(ranges, velocities)]
        sigma = snr_sigma(4000.0, 20.0)
        up_beats = m.synth_chirp([(f, 4000.0 - 800 * r, rng.uniform(0, 6.3)) for r, f in enumerate(up_truth)], sigma, rng)
        down_beats = m.synth_chirp([(f, 4000.0 - 800 * r, rng.uniform(0, 6.3)) for r, f in enumerate(down_truth)], sigma, rng)
        cfg = random_config(rng)
        cfg['range_scale'] = int(rng.integers(0x400, 0x4000))
        up_bin = int(round(np.mean(up_truth)))
        down_bin = int(round(np.mean(down_truth)))
        records = m.refine_peak(up_beats, down_beats, up_bin, down_bin, cfg, 9)
        up_float = m.float_refine_chirp(up_beats, up_bin, cfg)
        down_float = m.float_refine_chirp(down_beats, down_bin, cfg)
        for r, word in enumerate(records):
            fields = m.decode_record(word)
            kinds.add(fields['kind'])
            fu = up_float['freq'][r]
            fd = down_float['freq'][r]
            worst = max(worst, abs(fields['velocity'] - (fd - fu)),
                        abs(fields['range'] - (fu + fd) * cfg['range_scale'] / 65536))
            if fields['tag'] != 9 or fields['index'] != r or fields['last'] != (r == len(records) - 1):
                worst = math.inf
    report('whole chain records against floating point (range, velocity LSB)', '%.1f' % worst,
           RECORD_AGREEMENT_BOUND, worst <= RECORD_AGREEMENT_BOUND and kinds == {m.REC_DETECTION})


# widths

def check_widths(rng):
    for site, count in sorted(m.saturations.items()):
        print('     saturated %s on the scenes: %d times' % (site, count))
    report('saturation in the solver on the scenes', sum(m.saturations.get(site, 0) for site in ('lane_22', 'lane_26')),
           '0', not any(site.startswith('lane') for site in m.saturations))

    # full-scale lane inputs on top of the scenes
    vectors = angle_vectors(rng)
    for v in vectors[:40]:
        bits = m.angle_bits(*v)
        top_a = (1 << 25) - 1
        for x, y in [(top_a, top_a), (-top_a - 1, -top_a - 1), (top_a, -top_a - 1), (-top_a - 1, top_a)]:
            m.lane_rotate(x, y, bits, m.A_W)
        top_w = (1 << 21) - 1
        m.lane_rotate(top_w, top_w, bits, m.W_W)

    widths = m.widest()
    for site, stated in (('angle', m.ANGLE_W), ('lane', m.LANE_W)):
        report('widest %s value (bits, signed)' % site, widths.get(site, 'none'), '<= %d' % stated,
               site in widths and widths[site] <= stated)
    for site in ('mixer_sum', 'c2', 'esprit_sum', 'esprit_quadratic', 'esprit_discriminant', 'atan'):
        print('     widest %s: %s bits' % (site, widths.get(site, 'none')))

    m.reset_records()
    m.angle_bits(-(1 << 28), 1 << 28, 0)
    control('an angle input beyond the A range is flagged', m.widest()['angle'] > m.ANGLE_W)


def main():
    start = time.time()
    rng = np.random.default_rng(SEED)
    m.reset_records()
    check_formats()
    check_dr1(rng)
    check_dr2(rng)
    check_recovery(rng)
    check_records(rng)
    check_widths(rng)
    print('selfcheck: %d failed, %.1f s' % (len(failures), time.time() - start))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
