#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field

ANTENNAS = 64
LAYERS = 8
SUBBANDS = 18
BEATS = 128
ONE = 16384                             # 1.0 in Q2.14
PMIN = 256                              # smallest Cholesky pivot, 1/64 in Q2.14
ACCUMULATOR_BITS = 40
MANTISSA_MIN = -32768
MANTISSA_MAX = 32767
POWER_MAX = (1 << 32) - 1
DUAL_MAX = 65535

# Not modelled: cycle timing, ready/valid backpressure, the AXI clock crossing, BUSY and any
# reset inside a subband. A subband is processed whole with the settings latched at its start.


# COMPLEX ARITHMETIC

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def conj(a):
    return (a[0], -a[1])


def check_accumulator(value):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for part in value:
        if not -limit <= part < limit:
            raise OverflowError(f"accumulator overflow {value}")
    return value


def saturate(value):
    return max(MANTISSA_MIN, min(MANTISSA_MAX, value))


def normalize(x, shift):
    if shift > 0:
        quotient, remainder = divmod(x, 1 << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        x = quotient
    return saturate(x)


def normalize_complex(x, shift):
    return (normalize(x[0], shift), normalize(x[1], shift))


def bit_length(value):
    return abs(value).bit_length()


# STEP 1 DUAL TO WEIGHT

def dual_to_d(mu):
    return ((1 << 23) - 1) // (256 + mu)


# STEP 2 WEIGHTING

def weighting(H, d):
    return [[normalize_complex((H[a][k][0] * d[a], H[a][k][1] * d[a]), 15)
             for k in range(LAYERS)] for a in range(ANTENNAS)]


# STEP 3 GRAM

def gram_sums(H, Hw):
    sums = {}
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            total = (0, 0)
            for a in range(ANTENNAS):
                total = cadd(total, cmul(conj(H[a][i]), Hw[a][j]))
            sums[(i, j)] = check_accumulator(total)
    return sums


def block_shift(values):
    largest = max(values)
    shift = 0
    while largest >= 1 << (14 + shift):
        shift += 1
    return shift


def hermitian(upper):
    full = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for (i, j), value in upper.items():
        full[i][j] = value
        full[j][i] = conj(value)
    return full


def gram(H, Hw, rho):
    sums = gram_sums(H, Hw)
    D = [check_accumulator((sums[(i, i)][0] + rho, 0))[0] for i in range(LAYERS)]
    g = block_shift(D)
    upper = {}
    for (i, j), value in sums.items():
        if i == j:
            upper[(i, j)] = (normalize(D[i], g), 0)
        else:
            upper[(i, j)] = normalize_complex(value, g)
    return hermitian(upper), g, D


# STEPS 4 TO 6 INVERSION

def reciprocal_sqrt(pivot):
    return math.isqrt((1 << 36) // pivot)


def cholesky_inverse(A):
    r = [0] * LAYERS
    pivots = [0] * LAYERS
    raw_pivots = [0] * LAYERS
    L = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    t = [[(0, 0)] * LAYERS for _ in range(LAYERS)]

    # factor
    for j in range(LAYERS):
        pacc = cmul(A[j][j], (ONE, 0))
        for k in range(j):
            pacc = cadd(pacc, cmul((-L[j][k][0], -L[j][k][1]), conj(L[j][k])))
        check_accumulator(pacc)
        raw_pivots[j] = normalize(pacc[0], 14)
        pivots[j] = max(raw_pivots[j], PMIN)
        r[j] = reciprocal_sqrt(pivots[j])
        for i in range(j + 1, LAYERS):
            tacc = cmul(conj(A[j][i]), (ONE, 0))
            for k in range(j):
                product = cmul(L[i][k], conj(L[j][k]))
                tacc = (tacc[0] - product[0], tacc[1] - product[1])
            t[i][j] = normalize_complex(check_accumulator(tacc), 14)
            L[i][j] = normalize_complex((t[i][j][0] * r[j], t[i][j][1] * r[j]), 11)

    # inverse of the factor
    M = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    u = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        M[i][i] = (r[i], 0)
    for j in range(LAYERS):
        for i in range(j + 1, LAYERS):
            uacc = (0, 0)
            for k in range(j, i):
                uacc = cadd(uacc, cmul(L[i][k], M[k][j]))
            u[i][j] = normalize_complex(check_accumulator(uacc), 14)
            M[i][j] = normalize_complex((-(r[i] * u[i][j][0]), -(r[i] * u[i][j][1])), 11)

    # product M^H M
    sums = {}
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            total = (0, 0)
            for k in range(j, LAYERS):
                total = cadd(total, cmul(conj(M[k][i]), M[k][j]))
            sums[(i, j)] = check_accumulator(total)
    DI = [sums[(j, j)][0] for j in range(LAYERS)]
    f = block_shift(DI)
    upper = {}
    for (i, j), value in sums.items():
        if i == j:
            upper[(i, j)] = (normalize(value[0], f), 0)
        else:
            upper[(i, j)] = normalize_complex(value, f)

    return dict(r=r, L=L, M=M, Ainv=hermitian(upper), f=f, pivots=pivots,
                raw_pivots=raw_pivots, t=t, u=u, DI=DI)


# STEP 7 WEIGHTS

def weights(Hw, Ainv):
    W16 = []
    for a in range(ANTENNAS):
        row = []
        for j in range(LAYERS):
            total = (0, 0)
            for i in range(LAYERS):
                total = cadd(total, cmul(Hw[a][i], Ainv[i][j]))
            row.append(normalize_complex(check_accumulator(total), 15))
        W16.append(row)
    return W16


def weight_exponent(f, g):
    return f - g - 21


# STEP 8 POWER AND DUAL UPDATE

def power_shift(Ew, e, LE):
    return 2 * Ew - 2 * e + LE + 16


def row_power(row):
    return sum(w[0] * w[0] + w[1] * w[1] for w in row)


def power_update(W16, mu, P, step, LE, e, Ew):
    k = power_shift(Ew, e, LE)
    mu_new = []
    pcmp = []
    ok = []
    for a in range(ANTENNAS):
        p16 = row_power(W16[a])
        scaled = p16 << k if k >= 0 else p16 >> -k
        power = min(POWER_MAX, scaled)
        excess = power - P[a]
        mu_new.append(min(DUAL_MAX, max(0, mu[a] + (step * excess) // 4096)))
        pcmp.append(power)
        ok.append(power <= P[a])
    return mu_new, pcmp, ok


# STEP 10 SCALING AND QUANTIZATION

def scale_factor(pcmp, P):
    worst = 0
    for a in range(1, ANTENNAS):
        if pcmp[a] * P[worst] > pcmp[worst] * P[a]:
            worst = a
    if pcmp[worst] == 0:
        cint = 65536
    else:
        cint = math.isqrt((P[worst] << 32) // pcmp[worst])
    cs = max(0, cint.bit_length() - 15)
    c16 = cint >> cs
    return cint, cs, c16, worst


def quantize_shift(Ew, e, cs):
    return 1 + e - cs - Ew


def quantize(W16, c16, cs, Ew, e):
    B = quantize_shift(Ew, e, cs)
    mantissas = []
    exponents = []
    for a in range(ANTENNAS):
        products = [(w[0] * c16, w[1] * c16) for w in W16[a]]
        largest = max(max(abs(p[0]), abs(p[1])) for p in products)
        rmin = max(0, largest.bit_length() - 15)
        x = min(31, max(0, B - rmin))
        R = B - x
        if R >= 0:
            row = [normalize_complex(p, R) for p in products]
        else:
            row = [(saturate(p[0] << -R), saturate(p[1] << -R)) for p in products]
        mantissas.append(row)
        exponents.append(x)
    return mantissas, exponents


# SUBBAND

@dataclass
class Settings:
    cap: int = 8
    rho: int = 0
    step: int = 0
    limit_exponent: int = 32
    limits: list = field(default_factory=lambda: [0xFFFF] * ANTENNAS)


@dataclass
class Iteration:
    mu: list
    d: list
    Hw: list
    A: list
    g: int
    D: list
    inversion: dict
    f: int
    Ew: int
    W16: list
    pcmp: list
    ok: list
    mu_new: list


@dataclass
class SubbandResult:
    rows: list
    exponents: list
    iterations: int
    converged: bool
    mu_new: list
    history: list
    g: int
    f: int
    Ew: int
    pcmp: list
    cint: int
    cs: int
    c16: int
    worst: int
    block_shift: int


def process_subband(H, e, mu, settings):
    history = []
    mu_current = list(mu)
    for n in range(1, settings.cap + 1):
        d = [dual_to_d(m) for m in mu_current]
        Hw = weighting(H, d)
        A, g, D = gram(H, Hw, settings.rho)
        inversion = cholesky_inverse(A)
        f = inversion["f"]
        Ew = weight_exponent(f, g)
        W16 = weights(Hw, inversion["Ainv"])
        mu_new, pcmp, ok = power_update(W16, mu_current, settings.limits, settings.step,
                                        settings.limit_exponent, e, Ew)
        history.append(Iteration(mu_current, d, Hw, A, g, D, inversion, f, Ew, W16, pcmp, ok,
                                 mu_new))
        mu_current = mu_new
        if all(ok):
            break

    last = history[-1]
    cint, cs, c16, worst = scale_factor(last.pcmp, settings.limits)
    rows, exponents = quantize(last.W16, c16, cs, last.Ew, e)
    return SubbandResult(rows=rows, exponents=exponents, iterations=len(history),
                         converged=all(last.ok), mu_new=last.mu_new, history=history,
                         g=last.g, f=last.f, Ew=last.Ew, pcmp=last.pcmp, cint=cint, cs=cs,
                         c16=c16, worst=worst, block_shift=quantize_shift(last.Ew, e, cs))


# PORT PACKING

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_sample(word):
    return (to_signed16(word), to_signed16(word >> 16))


def channel_to_beats(H):
    beats = []
    for b in range(BEATS):
        a, q = divmod(b, 2)
        word = 0
        for k in range(4):
            word |= pack_sample(H[a][4 * q + k]) << (32 * k)
        beats.append(word)
    return beats


def beats_to_channel(beats):
    H = [[None] * LAYERS for _ in range(ANTENNAS)]
    for b, word in enumerate(beats):
        a, q = divmod(b, 2)
        for k in range(4):
            H[a][4 * q + k] = unpack_sample(word >> (32 * k))
    return H


def pack_row(row):
    word = 0
    for j, sample in enumerate(row):
        word |= pack_sample(sample) << (32 * j)
    return word


# REGISTER FILE AND BLOCK STATE

OKAY = 0
SLVERR = 2

ID_VALUE = 0x4B505243
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
ITERATION_CAP = 0x00C
RHO = 0x010
STEP = 0x014
LIMIT_EXPONENT = 0x018
SUBBAND_COUNT = 0x01C
LIMIT_BASE = 0x100


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def merge(old, value, strobe):
    mask = strobe_mask(strobe)
    return (old & ~mask & 0xFFFFFFFF) | (value & mask)


class KerriaModel:
    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.duals = [[0] * ANTENNAS for _ in range(SUBBANDS)]
        self.clear_pending = True
        self.clear_requested = False
        self.iteration_cap = 8
        self.rho = 0
        self.step = 0
        self.limit_exponent = 32
        self.limits = [0xFFFF] * ANTENNAS
        self.ingress_error = False
        self.last_converged = False
        self.last_iterations = 0
        self.last_subband = 0
        self.subband_count = 0

    def reset_axi(self):
        pass

    # The clear takes time in the block. The model finishes it here, when a testbench sees
    # CLEAR_DUALS or DUALS_READY change, and always before the next subband.
    def settle(self):
        if self.clear_pending or self.clear_requested:
            self.duals = [[0] * ANTENNAS for _ in range(SUBBANDS)]
            self.clear_pending = False
            self.clear_requested = False

    def status(self):
        value = 0
        value |= int(not (self.clear_pending or self.clear_requested)) << 1
        value |= int(self.ingress_error) << 2
        value |= int(self.last_converged) << 3
        value |= (self.last_iterations & 0xF) << 4
        value |= (self.last_subband & 0x1F) << 8
        return value

    def read_register(self, offset):
        offset &= 0xFFC
        if offset == ID:
            return ID_VALUE, OKAY
        if offset == CONTROL:
            return int(self.clear_requested), OKAY
        if offset == STATUS:
            return self.status(), OKAY
        if offset == ITERATION_CAP:
            return self.iteration_cap, OKAY
        if offset == RHO:
            return self.rho, OKAY
        if offset == STEP:
            return self.step, OKAY
        if offset == LIMIT_EXPONENT:
            return self.limit_exponent, OKAY
        if offset == SUBBAND_COUNT:
            return self.subband_count, OKAY
        if LIMIT_BASE <= offset < LIMIT_BASE + 4 * ANTENNAS:
            return self.limits[(offset - LIMIT_BASE) // 4], OKAY
        return 0, SLVERR

    def write_register(self, offset, value, strobe=0xF):
        offset &= 0xFFC
        value &= 0xFFFFFFFF
        if offset in (ID, SUBBAND_COUNT):
            return OKAY
        if offset == CONTROL:
            if merge(0, value, strobe) & 1:
                self.clear_requested = True
            return OKAY
        if offset == STATUS:
            if merge(0, value, strobe) & 0x4:
                self.ingress_error = False
            return OKAY
        if offset == ITERATION_CAP:
            cap = merge(self.iteration_cap, value, strobe) & 0xF
            self.iteration_cap = min(8, max(1, cap))
            return OKAY
        if offset == RHO:
            self.rho = merge(self.rho, value, strobe)
            return OKAY
        if offset == STEP:
            self.step = merge(self.step, value, strobe) & 0xFFFF
            return OKAY
        if offset == LIMIT_EXPONENT:
            self.limit_exponent = merge(self.limit_exponent, value, strobe) & 0x3F
            return OKAY
        if LIMIT_BASE <= offset < LIMIT_BASE + 4 * ANTENNAS:
            a = (offset - LIMIT_BASE) // 4
            limit = merge(self.limits[a], value, strobe) & 0xFFFF
            self.limits[a] = limit if limit else 1
            return OKAY
        return SLVERR

    def discard_subband(self):
        self.ingress_error = True

    def settings(self):
        return Settings(cap=self.iteration_cap, rho=self.rho, step=self.step,
                        limit_exponent=self.limit_exponent, limits=list(self.limits))

    def process_subband(self, subband, exponent, channel):
        if subband >= SUBBANDS:
            self.discard_subband()
            return None
        self.settle()
        result = process_subband(channel, exponent, self.duals[subband], self.settings())
        self.duals[subband] = list(result.mu_new)
        self.last_converged = result.converged
        self.last_iterations = result.iterations
        self.last_subband = subband
        self.subband_count = (self.subband_count + 1) & 0xFFFF
        return result


# FLOATING-POINT COMPARISON

def float_reference(H, e, mu, rho, d_scale=256.0):
    import numpy as np
    Htrue = np.array([[complex(*s) for s in row] for row in H]) * 2.0 ** e
    d = d_scale / (d_scale + np.array(mu, dtype=float))
    Hw = d[:, None] * Htrue
    A = Htrue.conj().T @ Hw + rho * 4.0 ** e * np.eye(LAYERS)
    return Hw @ np.linalg.inv(A)


def fixed_weights(W16, Ew, e):
    import numpy as np
    return np.array([[complex(*w) for w in row] for row in W16]) * 2.0 ** (Ew - e)


def random_channel(rng, sigma, layer_gain):
    channel = []
    for a in range(ANTENNAS):
        row = []
        for k in range(LAYERS):
            re, im = rng.normal(0.0, sigma * layer_gain[k], 2)
            row.append((saturate(int(round(re))), saturate(int(round(im)))))
        channel.append(row)
    return channel


def channel_array(H):
    import numpy as np
    return np.array([[complex(*sample) for sample in row] for row in H])


KNOWN_ANSWERS = [
    ("N(5, 1)", lambda: normalize(5, 1), 2),
    ("N(7, 1)", lambda: normalize(7, 1), 4),
    ("N(-5, 1)", lambda: normalize(-5, 1), -2),
    ("N(-7, 1)", lambda: normalize(-7, 1), -4),
    ("N(13, 2)", lambda: normalize(13, 2), 3),
    ("N(2^40 - 1, 0)", lambda: normalize((1 << 40) - 1, 0), 32767),
    ("N(-2^39, 20)", lambda: normalize(-(1 << 39), 20), -32768),
    ("N(32767.5 x 2^15, 15)", lambda: normalize(65535 << 14, 15), 32767),
    ("d(0)", lambda: dual_to_d(0), 32767),
    ("d(65535)", lambda: dual_to_d(65535), 127),
    ("r(256)", lambda: reciprocal_sqrt(256), 16384),
    ("r(32767)", lambda: reciprocal_sqrt(32767), 1448),
    ("r(16384)", lambda: reciprocal_sqrt(16384), 2048),
]


def self_test(seed, channels, tolerance):
    import numpy as np
    wrong = [(name, got(), expected) for name, got, expected in KNOWN_ANSWERS
             if got() != expected]
    for name, value, expected in wrong:
        print(f"known answer {name} = {value}, expected {expected}  FAIL")
    print(f"{len(KNOWN_ANSWERS) - len(wrong)} of {len(KNOWN_ANSWERS)} known answers match")

    rng = np.random.default_rng(seed)
    cases = [("flat", 3000.0, [1.0] * 8, 0, 0, True),
             ("layer spread 12 dB", 1500.0, [1.0] * 4 + [4.0] * 4, 3, 0, True),
             ("warm duals", 2000.0, [1.0] * 8, 7, 800, True),
             ("unequal layers", 3000.0, [1.0, 2.0, 1.0, 0.5, 1.0, 1.0, 2.5, 1.0], 12, 200, True),
             ("layer spread 24 dB", 600.0, [1.0] * 4 + [16.0] * 4, 3, 0, False)]
    largest = 0.0
    failures = 0
    print(f"{'case':20} {'it':>2} {'conv':>5} {'g':>3} {'f':>3} {'Ew':>4} "
          f"{'W error':>9} {'p error':>9} {'out error':>9}")
    for index in range(channels):
        name, sigma, gains, e, mu_spread, in_range = cases[index % len(cases)]
        H = random_channel(rng, sigma, gains)
        rho = int(0.02 * np.mean(np.sum(np.abs(channel_array(H)) ** 2, axis=0)))
        mu = [int(v) for v in rng.integers(0, mu_spread + 1, ANTENNAS)]

        # limit exponent and one limit that binds on about a third of the antennas
        power = np.sum(np.abs(float_reference(H, e, mu, rho)) ** 2, axis=1)
        LE = int(min(63, max(0, round(-1 - math.log2(power.max())))))
        limit = int(min(65535, max(1, np.percentile(power * 2.0 ** (LE + 16), 66))))
        settings = Settings(cap=8, rho=rho, step=48, limit_exponent=LE,
                            limits=[limit] * ANTENNAS)

        result = process_subband(H, e, mu, settings)

        weight_error = 0.0
        power_error = 0.0
        for step in result.history:
            Wf = float_reference(H, e, step.mu, rho)
            Wx = fixed_weights(step.W16, step.Ew, e)
            weight_error = max(weight_error, np.linalg.norm(Wx - Wf) / np.linalg.norm(Wf))
            pf = np.sum(np.abs(Wf) ** 2, axis=1) * 2.0 ** (LE + 16)
            px = np.array(step.pcmp, dtype=float)
            valid = (pf > 4096) & (px < POWER_MAX)
            if valid.any():
                relative = np.abs(px[valid] - pf[valid]) / pf[valid]
                power_error = max(power_error, float(relative.max()))

        # scaled output against the scaled floating-point weights
        Wf = float_reference(H, e, result.history[-1].mu, rho)
        pf = np.sum(np.abs(Wf) ** 2, axis=1) * 2.0 ** (LE + 16)
        limits = np.array(settings.limits, dtype=float)
        worst = int(np.argmax(pf / limits))
        Wout = Wf * math.sqrt(limits[worst] / pf[worst])
        Wq = np.array([[complex(*m) * 2.0 ** -(15 + x) for m in row]
                       for row, x in zip(result.rows, result.exponents)])
        output_error = np.linalg.norm(Wq - Wout) / np.linalg.norm(Wout)

        error = max(weight_error, power_error / 2, output_error)
        failed = not error <= tolerance
        if in_range:
            largest = max(largest, error)
            failures += failed
            verdict = "  FAIL" if failed else ""
        else:
            verdict = "  outside the format's range, not counted"
        print(f"{name:20} {result.iterations:2d} {str(result.converged):>5} "
              f"{result.g:3d} {result.f:3d} {result.Ew:4d} {weight_error:9.2e} "
              f"{power_error:9.2e} {output_error:9.2e}{verdict}")

    print(f"largest relative error {largest:.3e} (power error halved), "
          f"tolerance {tolerance:.1e}")
    if failures or wrong:
        print(f"SELF-TEST FAIL, {failures} channels over tolerance, "
              f"{len(wrong)} known answers wrong")
        return 1
    print("SELF-TEST PASS")
    return 0


def pivot_cases():
    import numpy as np
    rng = np.random.default_rng(3)
    random_rows = random_channel(rng, 3000.0, [1.0] * 8)
    cases = [("every sample 16384+0j", [[(16384, 0)] * LAYERS] * ANTENNAS, 0),
             ("every sample 16384+0j", [[(16384, 0)] * LAYERS] * ANTENNAS, 1 << 24),
             ("every sample 16454+0j", [[(16454, 0)] * LAYERS] * ANTENNAS, 0),
             ("layers 0 and 1 equal", [[row[0], row[0]] + row[2:] for row in random_rows], 0),
             ("layer 1 = layer 0 + 1", [[row[0], (row[0][0] + 1, row[0][1])] + row[2:]
                                        for row in random_rows], 0)]
    print(f"{'channel':24} {'rho':>9} {'g':>3} {'A(0,0)':>7} {'A(1,1)':>7} {'raw pivots':>46} "
          f"{'r(1)':>6} {'M(1,0)':>8} {'f':>3} {'largest |out|':>13}")
    for name, H, rho in cases:
        result = process_subband(H, 0, [0] * ANTENNAS, Settings(cap=1, rho=rho))
        first = result.history[0]
        inversion = first.inversion
        largest = max(max(abs(m[0]), abs(m[1])) for row in result.rows for m in row)
        print(f"{name:24} {rho:9d} {first.g:3d} {first.A[0][0][0]:7d} {first.A[1][1][0]:7d} "
              f"{str(inversion['raw_pivots']):>46} {inversion['r'][1]:6d} "
              f"{inversion['M'][1][0][0]:8d} {inversion['f']:3d} {largest:13d}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--pivot-cases", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--channels", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=5e-3)
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.seed, arguments.channels, arguments.tolerance)
    if arguments.pivot_cases:
        return pivot_cases()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
