#!/usr/bin/env python3
# Pass engine unit test: three passes per frame against the reference model, for every lane count

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))
import pcs_model as model  # noqa: E402

FRAMES = 24
SOURCES = ["rtl/pcs_pkg.sv", "rtl/clock_gate.sv", "tests/unit/icg_cell_model.sv", "rtl/gf_constant_multiplier.sv",
           "rtl/chien_search.sv", "tests/unit/chien_search_tb.sv"]


def hardware_locator(syndrome_list, rng):
    # The key equation gives the locator up to a factor, and a constant once the length exceeds t
    locator, length = model.berlekamp_massey(syndrome_list)
    if length > model.T:
        return [1] + [0] * model.T
    factor = rng.randrange(1, 2048)
    locator = locator + [0] * (model.T + 1 - len(locator))
    return [model.gf_mul(factor, value) for value in locator]


def make_frame(rng, number):
    frame = model.transmit_frame(model.random_blocks(rng))
    if number % 8 == 7:
        level1_count, level2_count = rng.randint(9, 14), rng.randint(0, 8)
    elif number % 8 == 6:
        level1_count, level2_count = rng.randint(0, 8), rng.randint(9, 14)
    elif number % 8 == 5:
        # Clustered errors put several roots in one beat
        start = rng.randrange(0, model.N - 16)
        first = sorted(rng.sample(range(start, start + 16), 8))
        second = sorted(rng.sample(range(start, start + 16), 8))
        return frame, first, second
    else:
        level1_count, level2_count = rng.randint(0, 8), rng.randint(0, 8)
    first = model.random_positions(rng, level1_count)
    second = model.random_positions(rng, level2_count)
    return frame, first, second


def expected(records, rng):
    result = model.decode_frame(records)
    level1_flips = set(result.level1.roots)
    level2_bits = [(model.stage2(record, j in level1_flips) >> 1) & 1 for j, record in enumerate(records)]
    level2_syndromes = model.syndromes(level2_bits)
    stream = []
    for position, label in enumerate(result.labels):
        if position < model.K:
            stream.extend([label & 1, (label >> 1) & 1])
        stream.extend([(label >> 2) & 1, (label >> 3) & 1])
    return {
        "level1_roots": len(result.level1.roots),
        "level2_syndromes": [level2_syndromes[2 * index] for index in range(model.T)],
        "level2_roots": len(result.level2.roots),
        "suppress": int(result.level2.failed),
        "locator1": hardware_locator(result.level1.syndromes, rng),
        "locator2": hardware_locator(result.level2.syndromes, rng),
        "stream": stream,
    }


def run(lanes, seed):
    build = os.path.join(ROOT, "build", "decoder_unit", "chien_search_%d" % lanes)
    os.makedirs(build, exist_ok=True)
    rng = random.Random(seed + lanes)
    print("lanes %d: making %d frames" % (lanes, FRAMES))
    frames = []
    with open(os.path.join(build, "chien_words.hex"), "w") as words, \
            open(os.path.join(build, "chien_control.hex"), "w") as control:
        for number in range(FRAMES):
            frame, first, second = make_frame(rng, number)
            symbols = model.inject_errors(frame, first, second, rng, noise_bound=7)
            records = [model.stage1(value) for value in model.deinterleave(symbols)]
            want = expected(records, rng)
            frames.append(want)
            for word in range(model.N // 12):
                value = 0
                for index in range(12):
                    value |= records[12 * word + index] << (5 * index)
                words.write("%016x\n" % value)
            items = [rng.randrange(4), rng.randrange(128), want["suppress"]]
            items += want["locator1"] + want["locator2"]
            control.write("".join("%04x\n" % item for item in items))

    print("lanes %d: building with Verilator" % lanes)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-GLANES=%d" % lanes, "-GFRAMES=%d" % FRAMES,
                    "--top-module", "chien_search_tb", "-Mdir", os.path.join(build, "obj")]
                   + [os.path.join(ROOT, source) for source in SOURCES],
                   check=True, stdout=subprocess.DEVNULL)
    print("lanes %d: running" % lanes)
    subprocess.run([os.path.join(build, "obj", "Vchien_search_tb"), "+verilator+seed+%d" % seed],
                   cwd=build, check=True, stdout=subprocess.DEVNULL)

    failures = 0
    number = 0
    stream = []
    starts = []
    with open(os.path.join(build, "chien_results.txt")) as handle:
        for line in handle:
            fields = line.split()
            want = frames[number] if number < len(frames) else None
            if fields[0] == "level1":
                got_syndromes = [int(value, 16) for value in fields[2:]]
                if int(fields[1]) != want["level1_roots"] or got_syndromes != want["level2_syndromes"]:
                    failures += 1
                    print("FAIL lanes %d frame %d: level-1 pass roots %s syndromes %s, expected %d %s" % (
                        lanes, number, fields[1], got_syndromes, want["level1_roots"],
                        want["level2_syndromes"]))
            elif fields[0] == "count":
                if int(fields[1]) != want["level2_roots"]:
                    failures += 1
                    print("FAIL lanes %d frame %d: count pass roots %s, expected %d" % (
                        lanes, number, fields[1], want["level2_roots"]))
            elif fields[0] == "beat":
                count = int(fields[2])
                value = int(fields[3], 16)
                starts.append(int(fields[1]))
                stream.extend((value >> index) & 1 for index in range(count))
            elif fields[0] == "done":
                cycles = [int(value) for value in fields[1:4]]
                reads = [int(value) for value in fields[4:7]]
                if stream != want["stream"]:
                    failures += 1
                    wrong = [i for i in range(min(len(stream), len(want["stream"])))
                             if stream[i] != want["stream"][i]]
                    print("FAIL lanes %d frame %d: stream of %d bits, expected %d, first wrong bit %s" % (
                        lanes, number, len(stream), len(want["stream"]), wrong[:1]))
                if starts[:1] != [1] or any(starts[1:]):
                    failures += 1
                    print("FAIL lanes %d frame %d: frame start marks %s" % (lanes, number, starts[:3]))
                if reads != [model.N // 12, 0, model.N // 12]:
                    failures += 1
                    print("FAIL lanes %d frame %d: store reads %s" % (lanes, number, reads))
                if number < 2:
                    print("lanes %d: frame %d passes took %s cycles" % (lanes, number, cycles))
                stream = []
                starts = []
                number += 1
    if number != FRAMES:
        failures += 1
        print("FAIL lanes %d: %d of %d frames finished" % (lanes, number, FRAMES))
    print("%s lanes %d: %d frames, %d failures" % ("PASS" if not failures else "FAIL", lanes, number, failures))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[8, 6, 12, 16])
    parser.add_argument("--seed", type=int, default=1152)
    args = parser.parse_args()
    failures = sum(run(lanes, args.seed) for lanes in args.lanes)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
