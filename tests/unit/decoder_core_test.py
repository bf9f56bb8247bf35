#!/usr/bin/env python3
# Decoder core test: four taps close frames together, each job runs to 68 blocks

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import pcs_model as model  # noqa: E402
from chien_search_test import make_frame  # noqa: E402

ROUNDS = 4
TAPS = 4
SOURCES = ["rtl/pcs_pkg.sv", "rtl/clock_gate.sv", "tests/unit/icg_cell_model.sv", "rtl/gf_multiplier.sv",
           "rtl/gf_constant_multiplier.sv", "rtl/key_equation.sv", "rtl/chien_search.sv", "rtl/decoder_control.sv",
           "rtl/payload_packer.sv", "tests/unit/decoder_core_tb.sv"]


def raw_blocks(labels):
    stream = []
    for position, label in enumerate(labels):
        if position < model.K:
            stream.extend([label & 1, (label >> 1) & 1])
        stream.extend([(label >> 2) & 1, (label >> 3) & 1])
    blocks = []
    for index in range(model.BLOCKS_PER_FRAME):
        bits = stream[65 * index:65 * (index + 1)]
        blocks.append((bits[0] << 64) | sum(bit << i for i, bit in enumerate(bits[1:])))
    return blocks


def run(lanes, seed):
    build = os.path.join(ROOT, "build", "decoder_unit", "decoder_core_%d" % lanes)
    os.makedirs(build, exist_ok=True)
    rng = random.Random(seed + lanes)
    expected = []
    print("lanes %d: making %d frames" % (lanes, ROUNDS * TAPS))
    with open(os.path.join(build, "core_words.hex"), "w") as words, \
            open(os.path.join(build, "core_control.hex"), "w") as control:
        for number in range(ROUNDS * TAPS):
            frame, first, second = make_frame(rng, number)
            symbols = model.inject_errors(frame, first, second, rng, noise_bound=7)
            records = [model.stage1(value) for value in model.deinterleave(symbols)]
            gap = rng.randrange(2)
            result = model.decode_frame(records, gap=bool(gap))
            for word in range(model.N // 12):
                value = 0
                for index in range(12):
                    value |= records[12 * word + index] << (5 * index)
                words.write("%016x\n" % value)
            items = [number % TAPS, rng.randrange(128), gap, 0]
            items += [result.level1.syndromes[2 * index] for index in range(model.T)]
            control.write("".join("%04x\n" % item for item in items))
            flags = int(result.level1.failed) | (int(result.level2.failed) << 1)
            expected.append({
                "job": (number % TAPS, len(result.level1.roots), len(result.level2.roots),
                        int(result.level1.failed), int(result.level2.failed)),
                "blocks": [(int(i == 0), int(i == 67), number % TAPS, flags | ((gap << 3) if i == 0 else 0), b)
                           for i, b in enumerate(raw_blocks(result.labels))],
            })

    print("lanes %d: building with Verilator" % lanes)
    obj = os.path.join(build, "obj")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-GLANES=%d" % lanes, "-GROUNDS=%d" % ROUNDS, "--top-module", "decoder_core_tb",
                    "-Mdir", obj] + [os.path.join(ROOT, source) for source in SOURCES],
                   check=True, stdout=subprocess.DEVNULL)
    print("lanes %d: running" % lanes)
    subprocess.run([os.path.join(obj, "Vdecoder_core_tb"), "+verilator+seed+%d" % seed], cwd=build, check=True)

    jobs, blocks, banks, rings, job_cycles = [], [], [], [], []
    end = None
    with open(os.path.join(build, "core_results.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "job":
                job_cycles.append(int(fields[1]))
                jobs.append(tuple(int(value) for value in fields[2:]))
            elif fields[0] == "block":
                blocks.append(tuple(int(value) for value in fields[1:5]) + (int(fields[5], 16),))
            elif fields[0] == "bank":
                banks.append(int(fields[1]))
            elif fields[0] == "ring":
                rings.append(int(fields[1]))
            elif fields[0] == "end":
                end = (int(fields[1]), int(fields[2]))

    failures = 0
    want_jobs = [frame["job"] for frame in expected]
    want_blocks = [block for frame in expected for block in frame["blocks"]]
    want_banks = [(tap << 1) | (round_number & 1) for round_number in range(ROUNDS) for tap in range(TAPS)]
    want_rings = [tap for _ in range(ROUNDS) for tap in range(TAPS)]
    for name, got, want in (("job results", jobs, want_jobs), ("bank releases", banks, want_banks),
                            ("ring releases", rings, want_rings)):
        if got != want:
            failures += 1
            print("FAIL lanes %d: %s %s, expected %s" % (lanes, name, got, want))
    if blocks != want_blocks:
        failures += 1
        wrong = [i for i in range(min(len(blocks), len(want_blocks))) if blocks[i] != want_blocks[i]]
        print("FAIL lanes %d: %d blocks, expected %d, first wrong %s" % (
            lanes, len(blocks), len(want_blocks), wrong[:1]))
    if end is None or end[1] != 0:
        failures += 1
        print("FAIL lanes %d: busy still set at the end" % lanes)
    spacing = [b - a for a, b in zip(job_cycles, job_cycles[1:])]
    print("lanes %d: cycles between job results %s" % (lanes, spacing[:6]))
    print("lanes %d: failed jobs %d of %d" % (lanes, sum(1 for j in jobs if j[3] or j[4]), len(jobs)))
    print("%s lanes %d: %d jobs, %d blocks" % ("PASS" if not failures else "FAIL", lanes, len(jobs), len(blocks)))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[8, 6, 12, 16])
    parser.add_argument("--seed", type=int, default=476)
    args = parser.parse_args()
    return 1 if sum(run(lanes, args.seed) for lanes in args.lanes) else 0


if __name__ == "__main__":
    sys.exit(main())
