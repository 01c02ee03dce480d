#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import kerria_model as model  # noqa: E402

LAYERS = model.LAYERS


def slot(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


def slot_pairs():
    return [(i, j) for i in range(LAYERS) for j in range(i, LAYERS)]


# CASES

def random_case(rng, sigma, gains, mu_spread, rho_fraction):
    H = []
    for a in range(model.ANTENNAS):
        row = []
        for k in range(LAYERS):
            re = model.saturate(int(round(rng.gauss(0.0, sigma * gains[k]))))
            im = model.saturate(int(round(rng.gauss(0.0, sigma * gains[k]))))
            row.append((re, im))
        H.append(row)
    mu = [rng.randint(0, mu_spread) for _ in range(model.ANTENNAS)]
    return H, mu, rho_fraction


def equal_layer_case(rng, sigma):
    H = []
    for a in range(model.ANTENNAS):
        sample = (model.saturate(int(round(rng.gauss(0.0, sigma)))),
                  model.saturate(int(round(rng.gauss(0.0, sigma)))))
        H.append([sample] * LAYERS)
    return H, [0] * model.ANTENNAS, 0.0


def expected(H, mu, rho_fraction):
    d = [model.dual_to_d(m) for m in mu]
    Hw = model.weighting(H, d)
    sums = model.gram_sums(H, Hw)
    mean_diagonal = sum(sums[(i, i)][0] for i in range(LAYERS)) // LAYERS
    rho = min((1 << 32) - 1, int(rho_fraction * mean_diagonal))
    A, g, _ = model.gram(H, Hw, rho)
    inversion = model.cholesky_inverse(A)
    return sums, rho, A, g, inversion


# OUTPUT
# Per case: rho g f, 36 Gram sums, 36 entries of A, then per slot the values written to
# it during the inversion in order, then the 64 entries of Ainv by row and column.

def write_case(out, sums, rho, A, g, inv, corrupt):
    r, L, M, t, u, Ainv, f = (inv["r"], inv["L"], inv["M"], inv["t"], inv["u"], inv["Ainv"],
                              inv["f"])
    print(rho, g, f + (1 if corrupt == "f" else 0), file=out)
    for i, j in slot_pairs():
        print(sums[(i, j)][0], sums[(i, j)][1], file=out)
    for i, j in slot_pairs():
        print(A[i][j][0], A[i][j][1], file=out)
    for i, j in slot_pairs():
        if i == j:
            sequence = [(r[j], 0), Ainv[j][j]]
        else:
            sequence = ([t[j][i]] if i > 0 else []) + [L[j][i], u[j][i], M[j][i], Ainv[i][j]]
        if corrupt == "sequence" and (i, j) == (1, 5):
            sequence[0] = (sequence[0][0] + 1, sequence[0][1])
        print(len(sequence), " ".join(f"{v[0]} {v[1]}" for v in sequence), file=out)
    for row in range(LAYERS):
        for column in range(LAYERS):
            print(Ainv[row][column][0], Ainv[row][column][1], file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=24)
    parser.add_argument("--corrupt", choices=["none", "f", "sequence"], default="none",
                        help="spoil one expected value of the first case")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = []
    cases.append(equal_layer_case(rng, 3000.0))
    cases.append(equal_layer_case(rng, 200.0))
    H, mu, _ = equal_layer_case(rng, 3000.0)
    cases.append((H, mu, 0.01))
    cases.append(([[(0, 0)] * LAYERS for _ in range(model.ANTENNAS)], [0] * model.ANTENNAS, 0.0))
    spreads = [[1.0] * 8, [1.0] * 4 + [4.0] * 4, [1.0] * 4 + [16.0] * 4,
               [1.0, 2.0, 1.0, 0.5, 1.0, 1.0, 2.5, 1.0], [0.05] * 8]
    for n in range(args.random):
        gains = spreads[n % len(spreads)]
        sigma = rng.choice([300.0, 3000.0, 12000.0])
        cases.append(random_case(rng, sigma, gains, rng.choice([0, 800, 65535]),
                                 rng.choice([0.0, 0.001, 0.02, 0.5])))

    floor_cases = 0
    with open(args.output, "w") as out:
        print(len(cases), file=out)
        for n, (H, mu, rho_fraction) in enumerate(cases):
            sums, rho, A, g, inv = expected(H, mu, rho_fraction)
            if model.PMIN in inv["pivots"]:
                floor_cases += 1
            write_case(out, sums, rho, A, g, inv, args.corrupt if n == 0 else "none")
    print(f"{len(cases)} cases, {floor_cases} with a pivot at the floor, written to {args.output}")


if __name__ == "__main__":
    main()
