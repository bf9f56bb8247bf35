#!/usr/bin/env python3
# Key equation unit test: random syndromes against the reference Berlekamp-Massey decoder

import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))
import pcs_model as model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "decoder_unit", "key_equation")
VECTORS = 4000
SOURCES = ["rtl/pcs_pkg.sv", "rtl/clock_gate.sv", "tests/unit/icg_cell_model.sv", "rtl/gf_multiplier.sv",
           "rtl/key_equation.sv", "tests/unit/key_equation_tb.sv"]


def full_syndromes(odd):
    result = [0] * (2 * model.T)
    for index in range(model.T):
        result[2 * index] = odd[index]
    for value in range(2, 2 * model.T + 1, 2):
        half = result[value // 2 - 1]
        result[value - 1] = model.gf_mul(half, half)
    return result


def error_syndromes(rng, count):
    result = [0] * (2 * model.T)
    for position in rng.sample(range(model.N), count):
        for index in range(2 * model.T):
            result[index] ^= model.alpha_power((index + 1) * (model.N - 1 - position))
    return [result[2 * index] for index in range(model.T)]


def make_vectors(rng):
    vectors = [[0] * 8, [0] * 7 + [5], [0] * 6 + [3, 0], [1] + [0] * 7]
    while len(vectors) < VECTORS:
        if len(vectors) % 2:
            vectors.append([rng.randrange(2048) for _ in range(model.T)])
        else:
            vectors.append(error_syndromes(rng, rng.randint(0, 12)))
    return vectors


def main():
    os.makedirs(BUILD, exist_ok=True)
    rng = random.Random(20240)
    vectors = make_vectors(rng)
    print("writing %d syndrome vectors" % len(vectors))
    with open(os.path.join(BUILD, "key_equation_vectors.hex"), "w") as handle:
        for odd in vectors:
            packed = sum(value << (model.FIELD_BITS * index) for index, value in enumerate(odd))
            handle.write("%022x\n" % packed)

    print("building with Verilator")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                    "--top-module", "key_equation_tb", "-Mdir", os.path.join(BUILD, "obj")]
                   + [os.path.join(ROOT, source) for source in SOURCES],
                   check=True, stdout=subprocess.DEVNULL)
    print("running")
    subprocess.run([os.path.join(BUILD, "obj", "Vkey_equation_tb")], cwd=BUILD, check=True)

    with open(os.path.join(BUILD, "key_equation_results.txt")) as handle:
        results = [line.split() for line in handle if line.strip()]
    if len(results) != len(vectors):
        print("FAIL: %d results for %d vectors" % (len(results), len(vectors)))
        return 1

    failures = 0
    above = 0
    latencies = set()
    for odd, fields in zip(vectors, results):
        latency = int(fields[0])
        degree = int(fields[1])
        locator = [int(value, 16) for value in fields[2:]]
        latencies.add(latency)
        reference, length = model.berlekamp_massey(full_syndromes(odd))
        reference_degree = max(model.poly_degree(reference), 0)
        if length > model.T:
            # A length above t must come out as that length with a locator without roots
            above += 1
            good = degree == length and locator == [1] + [0] * model.T
        else:
            good = degree == reference_degree and model.same_up_to_factor(locator, reference)
        if not good:
            failures += 1
            if failures <= 10:
                print("FAIL syndromes %s: degree %d locator %s, reference degree %d locator %s" % (
                    odd, degree, locator, reference_degree, reference))
    print("%d vectors, %d with a length above t, latencies %s" % (
        len(vectors), above, sorted(latencies)))
    if failures:
        print("FAIL: %d mismatches" % failures)
        return 1
    print("PASS key_equation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
