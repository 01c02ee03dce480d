#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import kerria_model as model  # noqa: E402

ANTENNAS = model.ANTENNAS
LAYERS = model.LAYERS


def pack(row):
    return [((im & 0xFFFF) << 16) | (re & 0xFFFF) for re, im in row]


def write_values(path, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << 64) - 1):x}\n")


# POWER UNIT CASES

def random_weights(rng, amplitude):
    return [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
             for _ in range(LAYERS)] for _ in range(ANTENNAS)]


def power_case(name, W16, mu, P, subband, e, step, LE, Ew):
    mu_new, pcmp, ok = model.power_update(W16, mu, P, step, LE, e, Ew)
    cint, cs, c16, worst = model.scale_factor(pcmp, P)
    values = [subband, e, step, LE, Ew & 0xFF]
    values += P + mu
    for row in W16:
        values += pack(row)
    values += [model.dual_to_d(m) for m in mu]
    values += mu_new
    values += [model.dual_to_d(m) for m in mu_new]
    values += [int(all(ok)), c16, cs]
    return name, values, worst


def power_cases(rng):
    cases = []

    mu = [rng.randint(0, 65535) for _ in range(ANTENNAS)]
    P = [rng.randint(1, 65535) for _ in range(ANTENNAS)]
    cases.append(power_case("random", random_weights(rng, 2000), mu, P, 3, 4, 300, 32, -20))

    mu = [65535 if a % 3 == 0 else rng.randint(60000, 65535) for a in range(ANTENNAS)]
    P = [rng.randint(1, 100) for _ in range(ANTENNAS)]
    cases.append(power_case("dual_ceiling", random_weights(rng, 8000), mu, P, 17, 0, 4096, 32, -14))

    mu = [rng.randint(0, 65535) for _ in range(ANTENNAS)]
    cases.append(power_case("step_zero", random_weights(rng, 30000), mu, P, 0, 2, 0, 20, -10))

    mu = [rng.randint(0, 65535) for _ in range(ANTENNAS)]
    P = [rng.randint(1, 65535) for _ in range(ANTENNAS)]
    cases.append(power_case("step_full", random_weights(rng, 32768), mu, P, 9, 31, 65535, 63, -40))

    mu = [rng.randint(0, 65535) for _ in range(ANTENNAS)]
    cases.append(power_case("shift_far_negative", random_weights(rng, 32768), mu, P, 5, 31, 900, 0, -128))

    cases.append(power_case("shift_far_positive", random_weights(rng, 4), mu, P, 6, 0, 900, 63, 127))

    zero = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
    cases.append(power_case("power_zero", zero, mu, P, 7, 3, 65535, 32, -20))

    row = [(1000, -700), (-3, 45), (12000, 0), (0, -9000), (5, 5), (-32768, -32768), (32767, 1), (7, -7)]
    W16 = [list(row) for _ in range(ANTENNAS)]
    P = [4000] * ANTENNAS
    cases.append(power_case("equal_ratios", W16, [0] * ANTENNAS, P, 2, 0, 50, 32, -26))

    # antenna 2i has twice the power and twice the limit of antenna 2i + 1, so pairs tie
    W16 = []
    P = []
    for _ in range(ANTENNAS // 2):
        half = [(rng.randint(-100, 100), rng.randint(-100, 100)) for _ in range(LAYERS // 2)]
        W16.append(half + half)
        W16.append(half + [(0, 0)] * (LAYERS // 2))
        limit = rng.randint(1, 30000)
        P += [2 * limit, limit]
    cases.append(power_case("paired_ratios", W16, mu, P, 11, 1, 100, 32, -16))

    # power near the limits, so the duals move without saturating
    for index, Ew in enumerate((-30, -30, -34)):
        mu = [rng.randint(0, 65535) for _ in range(ANTENNAS)]
        P = [rng.randint(1, 65535) for _ in range(ANTENNAS)]
        cases.append(power_case(f"balanced_{index}", random_weights(rng, 3000), mu, P,
                                rng.randint(0, 17), 0, rng.randint(1, 2000), 32, Ew))

    for index in range(4):
        mu = [rng.randint(0, 65535) for _ in range(ANTENNAS)]
        P = [rng.randint(1, 65535) for _ in range(ANTENNAS)]
        amplitude = rng.choice([100, 3000, 32768])
        cases.append(power_case(f"random_{index}", random_weights(rng, amplitude), mu, P,
                                rng.randint(0, 17), rng.randint(0, 31), rng.randint(0, 65535),
                                rng.randint(0, 63), rng.randint(-60, 10)))
    return cases


# QUANTIZER CASES

def quantizer_case(name, W16, c16, B):
    e = 0
    cs = 0
    Ew = 1 + e - cs - B
    mantissas, exponents = model.quantize(W16, c16, cs, Ew, e)
    values = [B & 0xFF]
    for row in W16:
        for re, im in row:
            values += [(re * c16) & ((1 << 40) - 1), (im * c16) & ((1 << 40) - 1)]
    for a in range(ANTENNAS):
        values += [exponents[a]] + pack(mantissas[a])
    return name, values


def quantizer_cases(rng):
    cases = []
    cases.append(quantizer_case("random", random_weights(rng, 32768), rng.randint(1, 32767), 20))
    cases.append(quantizer_case("shift_negative", random_weights(rng, 40), 200, -3))
    cases.append(quantizer_case("shift_very_negative", random_weights(rng, 2), 1, -40))
    cases.append(quantizer_case("exponent_ceiling", random_weights(rng, 32768), 32767, 60))
    cases.append(quantizer_case("exponent_floor", random_weights(rng, 32768), 32767, 3))

    # row amplitudes from 1 to 2^15, so the row exponents spread out
    W16 = [[(rng.randint(-(1 << (a % 16)), 1 << (a % 16)), rng.randint(-(1 << (a % 16)), 1 << (a % 16)))
             for _ in range(LAYERS)] for a in range(ANTENNAS)]
    cases.append(quantizer_case("row_spread", W16, rng.randint(1, 32767), 12))
    cases.append(quantizer_case("row_spread_ceiling", W16, rng.randint(1, 32767), 36))

    # Rmin of 1 and 2 with many odd products, and the half-way cases at the top of the range
    W16 = random_weights(rng, 32768)
    W16[0] = [(32767, -32767), (32767, 32767), (-1, 1), (3, -3), (5, -5), (-32768, 0), (0, 0), (7, 9)]
    W16[1] = [(0, 0)] * LAYERS
    W16[2] = [(21845, -21845), (-21845, 1), (1, 3), (5, 7), (9, -11), (13, -15), (0, 2), (-2, 0)]
    cases.append(quantizer_case("rounding_ties", W16, 3, 1))
    cases.append(quantizer_case("rounding_ties_one", W16, 1, 1))
    cases.append(quantizer_case("rounding_ties_two", W16, 2, 2))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)

    names = []
    for name, values, worst in power_cases(rng):
        write_values(os.path.join(arguments.directory, f"power_{name}.hex"), values)
        names.append(f"power_{name}")
    with open(os.path.join(arguments.directory, "power_cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")

    names = []
    for name, values in quantizer_cases(rng):
        write_values(os.path.join(arguments.directory, f"quantizer_{name}.hex"), values)
        names.append(f"quantizer_{name}")
    with open(os.path.join(arguments.directory, "quantizer_cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
