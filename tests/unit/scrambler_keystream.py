#!/usr/bin/env python3
"""Print the scrambler keystream words that the descrambler unit test expects."""

import sys

STATE_BITS = 58
FEEDBACK_TAP = 38


def keystream_bits(count):
    # Run x^58 + x^39 + 1 bit by bit from the all-ones seed
    state = (1 << STATE_BITS) - 1
    bits = []
    for _ in range(count):
        bit = ((state >> (STATE_BITS - 1)) ^ (state >> FEEDBACK_TAP)) & 1
        state = ((state << 1) | bit) & ((1 << STATE_BITS) - 1)
        bits.append(bit)
    return bits


def main():
    blocks = int(sys.argv[1]) if len(sys.argv) > 1 else 3
    bits = keystream_bits(64 * blocks)
    for block in range(blocks):
        word = sum(bits[64 * block + index] << index for index in range(64))
        print(f"block {block}: 64'h{word:016X}")


if __name__ == "__main__":
    main()
