#!/usr/bin/env python3
# Payload packer unit test: beats laid out as the pass engine sends them, cut into blocks

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))
import pcs_model as model  # noqa: E402

FRAMES = 5
SOURCES = ["rtl/pcs_pkg.sv", "rtl/payload_packer.sv", "tests/unit/payload_packer_tb.sv"]


def frame_beats(lanes, stream):
    # Split a frame's stream into beats of lanes positions, four bits per message position and two after
    beats = []
    cursor = 0
    for first in range(0, model.N, lanes):
        count = sum(4 if first + lane < model.K else 2 for lane in range(lanes))
        bits = stream[cursor:cursor + count]
        cursor += count
        beats.append((count, sum(bit << index for index, bit in enumerate(bits))))
    return beats


def run(lanes, mode, seed):
    build = os.path.join(ROOT, "build", "decoder_unit", "payload_packer_%d" % lanes)
    os.makedirs(build, exist_ok=True)
    rng = random.Random(seed * 16 + lanes)
    count_bits = (4 * lanes).bit_length()
    frames = []
    lines = []
    for number in range(FRAMES):
        stream = [rng.getrandbits(1) for _ in range(model.STREAM_BITS - model.FILL_BITS)]
        stream += [rng.getrandbits(1) for _ in range(model.FILL_BITS)]
        tap = rng.randrange(4)
        flags = rng.randrange(16)
        blocks = []
        for index in range(model.BLOCKS_PER_FRAME):
            bits = stream[65 * index:65 * (index + 1)]
            blocks.append((bits[0] << 64) | sum(bit << i for i, bit in enumerate(bits[1:])))
        frames.append((tap, flags, blocks))
        for beat_number, (count, value) in enumerate(frame_beats(lanes, stream)):
            word = value
            word |= count << (4 * lanes)
            word |= int(beat_number == 0) << (4 * lanes + count_bits)
            word |= tap << (4 * lanes + count_bits + 1)
            word |= flags << (4 * lanes + count_bits + 3)
            lines.append(word)
    with open(os.path.join(build, "packer_beats.hex"), "w") as handle:
        handle.writelines("%x\n" % line for line in lines)

    print("lanes %d mode %d: building and running %d beats" % (lanes, mode, len(lines)))
    obj = os.path.join(build, "obj")
    if not os.path.exists(os.path.join(obj, "Vpayload_packer_tb")):
        subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "-GLANES=%d" % lanes, "--top-module", "payload_packer_tb",
                        "-Mdir", obj] + [os.path.join(ROOT, source) for source in SOURCES],
                       check=True, stdout=subprocess.DEVNULL)
    subprocess.run([os.path.join(obj, "Vpayload_packer_tb"), "+beats=%d" % len(lines), "+mode=%d" % mode,
                    "+verilator+seed+%d" % seed], cwd=build, check=True, stdout=subprocess.DEVNULL)

    want = []
    for tap, flags, blocks in frames:
        for index, block in enumerate(blocks):
            block_flags = flags if index == 0 else flags & ~model.FLAG_GAP
            want.append((int(index == 0), int(index == len(blocks) - 1), tap, block_flags, block))
    got = []
    cycles = []
    end = 0
    with open(os.path.join(build, "packer_results.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "block":
                cycles.append(int(fields[1]))
                got.append(tuple(int(value) for value in fields[2:6]) + (int(fields[6], 16),))
            elif fields[0] == "end":
                end = int(fields[1])
    failures = 0
    if got != want:
        failures += 1
        wrong = [i for i in range(min(len(got), len(want))) if got[i] != want[i]]
        print("FAIL lanes %d mode %d: %d blocks, expected %d, first wrong %s" % (
            lanes, mode, len(got), len(want), wrong[:1]))
    if cycles:
        per_frame = (cycles[-1] - cycles[0]) / (FRAMES - 1 / model.BLOCKS_PER_FRAME) if FRAMES > 1 else 0
        print("lanes %d mode %d: %d blocks in %d cycles, %.1f cycles per frame of %d beats" % (
            lanes, mode, len(got), cycles[-1] - cycles[0], per_frame, model.N // lanes))
    print("%s lanes %d mode %d" % ("PASS" if not failures else "FAIL", lanes, mode))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[8, 6, 12, 16])
    parser.add_argument("--seed", type=int, default=65)
    args = parser.parse_args()
    failures = 0
    for lanes in args.lanes:
        for mode in (0, 1, 2):
            failures += run(lanes, mode, args.seed)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
