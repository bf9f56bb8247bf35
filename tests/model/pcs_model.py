#!/usr/bin/env python3
# PCS monitor reference model
#
# Usage:
#   python3 tests/model/pcs_model.py --self-test
#   python3 tests/model/pcs_model.py --self-test --inject-bug
#   python3 tests/model/pcs_model.py --decode SYMBOLS.hex
# --inject-bug swaps the stage-3 direction rule for an unflipped b0, and the
# self-test must then report failures. --decode prints the 68 blocks of the
# first frame in a file of 1216 symbols (flags, then the 65-bit block).

import argparse
import random
import sys
from dataclasses import dataclass, field

FIELD_BITS = 11
FIELD_POLY = 0x805
FIELD_ORDER = (1 << FIELD_BITS) - 1
T = 8
N = 1152
K = 1064
PARITY_BITS = N - K

HEADER_WORD = 0xECC78A4A
PILOT_WORD = 0x2BD1C66A
FRAME_SYMBOLS = 1216
BLOCK_SYMBOLS = 64
HEADER_TOLERANCE = 2

BLOCKS_PER_FRAME = 68
BLOCK_BITS = 65
STREAM_BITS = 2 * K + 2 * N
FILL_BITS = STREAM_BITS - BLOCKS_PER_FRAME * BLOCK_BITS

SCRAMBLER_LENGTH = 58
SCRAMBLER_TAP = 38

CONTROL_TYPES = frozenset([0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87,
                           0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF])

FLAG_LEVEL1 = 1
FLAG_LEVEL2 = 2
FLAG_BLOCK_TYPE = 4
FLAG_GAP = 8

inject_bug = False


# GF(2^11) tables

def build_field_tables():
    exp = [0] * (2 * FIELD_ORDER)
    log = [-1] * (FIELD_ORDER + 1)
    value = 1
    for power in range(FIELD_ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value >> FIELD_BITS:
            value ^= FIELD_POLY
    for power in range(FIELD_ORDER, 2 * FIELD_ORDER):
        exp[power] = exp[power - FIELD_ORDER]
    return exp, log


EXP, LOG = build_field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^11)")
    return EXP[(FIELD_ORDER - LOG[a]) % FIELD_ORDER]


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


def poly_eval(coefficients, x):
    # Evaluate with coefficient i of x^i, by Horner's rule
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_degree(coefficients):
    for index in range(len(coefficients) - 1, -1, -1):
        if coefficients[index]:
            return index
    return -1


# Generator polynomial

def minimal_polynomial(exponent):
    conjugates = []
    power = exponent % FIELD_ORDER
    while power not in conjugates:
        conjugates.append(power)
        power = (power * 2) % FIELD_ORDER
    product = [1]
    for power in conjugates:
        root = alpha_power(power)
        shifted = [0] + product
        scaled = [gf_mul(root, c) for c in product] + [0]
        product = [a ^ b for a, b in zip(shifted, scaled)]
    if any(c not in (0, 1) for c in product):
        raise ValueError("minimal polynomial of alpha^%d is not binary" % exponent)
    return sum(c << i for i, c in enumerate(product)), tuple(sorted(conjugates))


def binary_poly_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def build_generator():
    generator = 1
    cosets = set()
    for exponent in range(1, 2 * T, 2):
        polynomial, coset = minimal_polynomial(exponent)
        if coset in cosets:
            continue
        cosets.add(coset)
        generator = binary_poly_mul(generator, polynomial)
    return generator


GENERATOR = build_generator()


def binary_poly_eval(polynomial, x):
    result = 0
    for index in range(polynomial.bit_length() - 1, -1, -1):
        result = gf_mul(result, x) ^ ((polynomial >> index) & 1)
    return result


def check_generator():
    problems = []
    if GENERATOR.bit_length() - 1 != PARITY_BITS:
        problems.append("degree %d, expected %d" % (GENERATOR.bit_length() - 1, PARITY_BITS))
    for exponent in range(1, 2 * T + 1):
        if binary_poly_eval(GENERATOR, alpha_power(exponent)) != 0:
            problems.append("g(alpha^%d) is not zero" % exponent)
    return problems


# BCH encoder and decoder

def binary_poly_mod(dividend, divisor):
    divisor_degree = divisor.bit_length() - 1
    for index in range(dividend.bit_length() - 1, divisor_degree - 1, -1):
        if (dividend >> index) & 1:
            dividend ^= divisor << (index - divisor_degree)
    return dividend


def bch_encode(message):
    # Place message bit j on x^(1063 - j) and parity bit 1064 + i on x^(87 - i)
    if len(message) != K:
        raise ValueError("message must hold %d bits" % K)
    message_poly = 0
    for bit in message:
        message_poly = (message_poly << 1) | (bit & 1)
    remainder = binary_poly_mod(message_poly << PARITY_BITS, GENERATOR)
    parity = [(remainder >> (PARITY_BITS - 1 - i)) & 1 for i in range(PARITY_BITS)]
    return list(message) + parity


def syndromes(codeword):
    result = [0] * (2 * T)
    for position, bit in enumerate(codeword):
        if not bit:
            continue
        locator_log = N - 1 - position
        for index in range(2 * T):
            result[index] ^= EXP[((index + 1) * locator_log) % FIELD_ORDER]
    return result


def berlekamp_massey(syndrome_list):
    # Keep every coefficient of the locator. With more than t errors the length can exceed t,
    # and a form that keeps only t + 1 coefficients then returns a different locator.
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(len(syndrome_list)):
        discrepancy = syndrome_list[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf_mul(locator[index], syndrome_list[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        update = [0] * shift + [gf_mul(factor, c) for c in previous]
        size = max(len(locator), len(update))
        candidate = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
                     for i in range(size)]
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def reformulated_bm(syndrome_list):
    # Reformulated inversionless form with 3t + 1 cells; the locator is cells t to 2t
    size = 3 * T + 1
    delta = [0] * size
    theta = [0] * size
    for index in range(2 * T):
        delta[index] = syndrome_list[index]
        theta[index] = syndrome_list[index]
    delta[3 * T] = 1
    theta[3 * T] = 1
    gamma = 1
    order = 0
    for _ in range(2 * T):
        head = delta[0]
        shifted = delta[1:] + [0]
        delta_next = [gf_mul(gamma, shifted[i]) ^ gf_mul(head, theta[i]) for i in range(size)]
        if head != 0 and order >= 0:
            theta = shifted
            gamma = head
            order = -order - 1
        else:
            order += 1
        delta = delta_next
    return delta[T:2 * T + 1], delta


def chien_roots(locator):
    # Return the positions j in 0..1151 whose locator alpha^(1151 - j) is a root
    roots = []
    for position in range(N):
        inverse_locator = EXP[(FIELD_ORDER - (N - 1 - position)) % FIELD_ORDER]
        if poly_eval(locator, inverse_locator) == 0:
            roots.append(position)
    return roots


@dataclass
class CodewordDecode:
    syndromes: list
    locator: list
    degree: int
    roots: list
    failed: bool


def decode_syndromes(syndrome_list):
    locator, length = berlekamp_massey(syndrome_list)
    degree = max(poly_degree(locator), 0)

    # Refuse a locator longer than t: it has no roots to apply
    if length > T:
        return CodewordDecode(syndrome_list, locator, degree, [], True)

    roots = chien_roots(locator) if degree > 0 else []
    return CodewordDecode(syndrome_list, locator, degree, roots, len(roots) != degree)


def decode_codeword(codeword):
    return decode_syndromes(syndromes(codeword))


# Scrambler

def scrambler_sequence(count):
    state = (1 << SCRAMBLER_LENGTH) - 1
    mask = (1 << SCRAMBLER_LENGTH) - 1
    output = []
    for _ in range(count):
        bit = ((state >> (SCRAMBLER_LENGTH - 1)) ^ (state >> SCRAMBLER_TAP)) & 1
        state = ((state << 1) | bit) & mask
        output.append(bit)
    return output


KEYSTREAM = scrambler_sequence(BLOCKS_PER_FRAME * 64)


def scramble_blocks(blocks):
    # Apply the frame keystream to payload bits 0..63 of every block; the header bit stays clear
    result = []
    for number, value in enumerate(blocks):
        key = 0
        for index in range(64):
            key |= KEYSTREAM[64 * number + index] << index
        result.append(value ^ key)
    return result


# Interleaving

def data_symbol_index(position):
    # Return the frame symbol index of codeword position j
    block = position // BLOCK_SYMBOLS + 1
    row = (position % BLOCK_SYMBOLS) // 8
    record = position % 8
    within = 16 * (record // 2) + 2 * row + (record % 2)
    return BLOCK_SYMBOLS * block + within


DATA_SYMBOL_INDEX = [data_symbol_index(position) for position in range(N)]


def interleave(values):
    frame = [None] * FRAME_SYMBOLS
    for position, value in enumerate(values):
        frame[DATA_SYMBOL_INDEX[position]] = value
    return frame


def deinterleave(frame):
    return [frame[DATA_SYMBOL_INDEX[position]] for position in range(N)]


# Transmitter

def word_bits(word):
    return [(word >> (31 - index)) & 1 for index in range(32)]


HEADER_BITS = word_bits(HEADER_WORD)
PILOT_BITS = word_bits(PILOT_WORD)


def level_of(label):
    return 16 * label - 120


@dataclass
class TransmitFrame:
    blocks: list
    labels: list
    symbols: list


def blocks_to_stream(blocks):
    scrambled = scramble_blocks(blocks)
    stream = []
    for value in scrambled:
        stream.append((value >> 64) & 1)
        stream.extend((value >> index) & 1 for index in range(64))
    stream.extend([0] * FILL_BITS)
    return stream


def stream_to_labels(stream):
    # Take b0, b1, u0, u1 for message positions and u0, u1 for parity positions
    level1 = [0] * N
    level2 = [0] * N
    upper = [0] * N
    cursor = 0
    for position in range(N):
        if position < K:
            level1[position] = stream[cursor]
            level2[position] = stream[cursor + 1]
            cursor += 2
        upper[position] = stream[cursor] | (stream[cursor + 1] << 1)
        cursor += 2
    level1 = bch_encode(level1[:K])
    level2 = bch_encode(level2[:K])
    return [level1[j] | (level2[j] << 1) | (upper[j] << 2) for j in range(N)]


def transmit_frame(blocks):
    if len(blocks) != BLOCKS_PER_FRAME:
        raise ValueError("a frame holds %d blocks" % BLOCKS_PER_FRAME)
    labels = stream_to_labels(blocks_to_stream(blocks))
    symbols = interleave([level_of(label) for label in labels])
    for index, bit in enumerate(HEADER_BITS + PILOT_BITS):
        symbols[index] = 120 if bit else -120
    return TransmitFrame(list(blocks), labels, symbols)


def random_blocks(rng, control_share=0.25, bad_type_share=0.0):
    blocks = []
    types = sorted(CONTROL_TYPES)
    for _ in range(BLOCKS_PER_FRAME):
        payload = rng.getrandbits(64)
        if rng.random() < control_share:
            if rng.random() < bad_type_share:
                block_type = rng.choice([t for t in range(256) if t not in CONTROL_TYPES])
            else:
                block_type = rng.choice(types)
            payload = (payload & ~0xFF) | block_type
            blocks.append((1 << 64) | payload)
        else:
            blocks.append(payload)
    return blocks


# Channel helpers

def add_noise(symbols, bound, rng):
    # Add uniform noise in -bound..+bound; a bound of 7 or less keeps every symbol in its slice
    return [max(-128, min(127, value + rng.randint(-bound, bound))) for value in symbols]


def error_symbol(label, level1_error, level2_error, rng):
    # Return a received value that a real channel could give for the chosen label errors
    if level1_error and level2_error:
        # Land one level away with the residual pointing further away, so both bits read wrong
        direction = 1 if label + 2 <= 15 else -1
        target = label + direction
        residual = rng.randint(0, 7) if direction > 0 else rng.randint(-8, -1)
    elif level1_error:
        direction = 1 if label + 1 <= 15 else -1
        if label - 1 >= 0 and rng.random() < 0.5:
            direction = -1
        target = label + direction
        residual = rng.randint(-8, -1) if direction > 0 else rng.randint(0, 7)
    elif level2_error:
        direction = 1 if label + 2 <= 15 else -1
        if label - 2 >= 0 and rng.random() < 0.5:
            direction = -1
        target = label + 2 * direction
        residual = rng.randint(-8, -1) if direction > 0 else rng.randint(0, 7)
    else:
        return level_of(label)
    return level_of(target) + residual


def inject_errors(frame, level1_positions, level2_positions, rng, noise_bound=0):
    # Return the received symbols with noise and the chosen codeword positions in error
    symbols = add_noise(frame.symbols, noise_bound, rng) if noise_bound else list(frame.symbols)
    first = set(level1_positions)
    second = set(level2_positions)
    for position in sorted(first | second):
        symbols[DATA_SYMBOL_INDEX[position]] = error_symbol(
            frame.labels[position], position in first, position in second, rng)
    return symbols


# Demapper

def stage1(value):
    # Slice an 8-bit two's complement value to the record {neg, m}
    raw = value & 0xFF
    label = ((raw >> 4) & 0x7) | ((~raw >> 4) & 0x8)
    negative = 0 if (raw >> 3) & 1 else 1
    return (negative << 4) | label


def stage2(record, flip):
    label = record & 0xF
    negative = record >> 4
    if not flip:
        return label
    if label == 15:
        return 14
    if label == 0:
        return 1
    return label - 1 if negative else label + 1


def stage3(record, label2, flip):
    label = record & 0xF
    negative = record >> 4
    if not flip:
        return label2
    if label2 > label:
        step = -2
    elif label2 < label:
        step = 2
    else:
        step = -2 if negative else 2
        if inject_bug:
            step = -step
    label3 = label2 + step
    if label3 < 0 or label3 > 15:
        label3 = label2 - step
    return label3


# Receiver

def sign_bit(value):
    return 1 if value >= 0 else 0


@dataclass
class ReceivedFrame:
    records: list
    pilot_errors: int
    header_end: int
    gap: bool
    slipped: bool


class Receiver:
    # Header search and lock state machine over a stream of received symbols

    def __init__(self, lock_count=4, unlock_count=4):
        self.lock_count = max(1, lock_count)
        self.unlock_count = max(1, unlock_count)
        self.header_pattern = sum(bit << (31 - index) for index, bit in enumerate(HEADER_BITS))
        self.state = "hunt"
        self.found_count = 0
        self.missed_count = 0
        self.expected_end = None
        self.slipped = False
        self.locked_events = []
        self.unlock_events = []

    def header_found(self, window):
        return bin(window ^ self.header_pattern).count("1") <= HEADER_TOLERANCE

    def run(self, symbols):
        frames = []
        window = 0
        just_locked = False
        for index, value in enumerate(symbols):
            window = ((window << 1) | sign_bit(value)) & 0xFFFFFFFF
            if index < 31:
                continue
            write = False

            # Hunt on every symbol, so both pair alignments are searched
            if self.state == "hunt":
                if not self.header_found(window):
                    continue
                self.found_count = 1
                self.slipped = index % 2 == 0
                self.expected_end = index + FRAME_SYMBOLS
                if self.found_count >= self.lock_count:
                    self.state = "locked"
                    self.missed_count = 0
                    self.locked_events.append(index)
                    just_locked = True
                    write = True
                else:
                    self.state = "verify"

            # Check only exactly one frame after the previous header
            elif index == self.expected_end:
                found = self.header_found(window)
                self.expected_end = index + FRAME_SYMBOLS
                if self.state == "verify":
                    if found:
                        self.found_count += 1
                        if self.found_count >= self.lock_count:
                            self.state = "locked"
                            self.missed_count = 0
                            self.locked_events.append(index)
                            just_locked = True
                            write = True
                    else:
                        self.state = "hunt"
                else:
                    if found:
                        self.missed_count = 0
                        write = True
                    else:
                        self.missed_count += 1
                        if self.missed_count >= self.unlock_count:
                            self.state = "hunt"
                            self.unlock_events.append(index)
                        else:
                            write = True

            # Take the pilot and data of a written frame once it is complete
            if write:
                start = index - 31
                if start + FRAME_SYMBOLS > len(symbols):
                    break
                frame = symbols[start:start + FRAME_SYMBOLS]
                pilot_errors = sum(1 for k in range(32)
                                   if sign_bit(frame[32 + k]) != PILOT_BITS[k])
                records = [stage1(v) for v in deinterleave(frame)]
                frames.append(ReceivedFrame(records, pilot_errors, index, just_locked, self.slipped))
                just_locked = False
        return frames


# Frame decoder

@dataclass
class FrameResult:
    blocks: list
    flags: list
    level1: CodewordDecode
    level2: CodewordDecode
    level1_roots_applied: int
    level2_roots_applied: int
    uncorrectable: int
    pilot_errors: int
    block_type_errors: int
    labels: list = field(default_factory=list)


def decode_frame(records, pilot_errors=0, gap=False):
    if len(records) != N:
        raise ValueError("a frame holds %d records" % N)

    # Run level 1 on b0 of the records
    level1 = decode_codeword([record & 1 for record in records])
    level1_flips = set(level1.roots)

    # Re-slice to the corrected coset and take level 2 on m2[1]
    labels2 = [stage2(record, j in level1_flips) for j, record in enumerate(records)]
    level2 = decode_codeword([(label >> 1) & 1 for label in labels2])
    level2_flips = set() if level2.failed else set(level2.roots)

    # Slice the uncoded bits and build the payload stream
    labels3 = [stage3(records[j], labels2[j], j in level2_flips) for j in range(N)]
    stream = []
    for position, label in enumerate(labels3):
        if position < K:
            stream.extend([label & 1, (label >> 1) & 1])
        stream.extend([(label >> 2) & 1, (label >> 3) & 1])

    # Cut blocks, descramble and check the block type
    raw_blocks = []
    for number in range(BLOCKS_PER_FRAME):
        bits = stream[BLOCK_BITS * number:BLOCK_BITS * (number + 1)]
        value = bits[0] << 64
        for index in range(64):
            value |= bits[1 + index] << index
        raw_blocks.append(value)
    blocks = scramble_blocks(raw_blocks)

    frame_flags = (FLAG_LEVEL1 if level1.failed else 0) | (FLAG_LEVEL2 if level2.failed else 0)
    flags = []
    type_errors = 0
    for number, value in enumerate(blocks):
        block_flags = frame_flags
        if (value >> 64) & 1 and (value & 0xFF) not in CONTROL_TYPES:
            block_flags |= FLAG_BLOCK_TYPE
            type_errors += 1
        if gap and number == 0:
            block_flags |= FLAG_GAP
        flags.append(block_flags)

    return FrameResult(blocks, flags, level1, level2, len(level1_flips), len(level2_flips),
                       int(level1.failed) + int(level2.failed), pilot_errors, type_errors, labels3)


def receive(symbols, lock_count=4, unlock_count=4):
    receiver = Receiver(lock_count, unlock_count)
    frames = receiver.run(symbols)
    return receiver, [decode_frame(f.records, f.pilot_errors, f.gap) for f in frames]


def decode_symbols(symbols, pilot_errors=None):
    # Decode one frame of 1216 symbols that starts on its header, without header search
    if len(symbols) != FRAME_SYMBOLS:
        raise ValueError("a frame holds %d symbols" % FRAME_SYMBOLS)
    if pilot_errors is None:
        pilot_errors = sum(1 for k in range(32) if sign_bit(symbols[32 + k]) != PILOT_BITS[k])
    return decode_frame([stage1(v) for v in deinterleave(symbols)], pilot_errors)


# Capture ring

CAPTURE_ENTRIES = 256


@dataclass
class CaptureResult:
    written: list
    entries: dict
    trigger_entry: object
    write_pointer: int
    wrapped: bool
    triggered: bool
    running: bool


def capture_ring(flags, matches, source, depth, filter_bit):
    # Run the capture ring over the blocks delivered since a run started. flags[i] holds the four flags of block
    # i and matches[i] the triggers that match it (bit n for trigger n). filter_bit is CAPTURE_CONTROL bit 2, or
    # a list with its value for each block when a write with bit 0 clear changes it during the run. written
    # lists the blocks in write order and entries maps each ring entry to the block that it holds last.
    filters = filter_bit if isinstance(filter_bit, list) else [filter_bit] * len(flags)
    written = []
    entries = {}
    trigger_entry = None
    pointer = 0
    wrapped = False
    remaining = 0
    for index, (block_flags, block_matches) in enumerate(zip(flags, matches)):
        # The block that fires the selected trigger before the run has triggered is written even if clean
        fires = trigger_entry is None and (block_matches >> source) & 1
        if not (fires or block_flags or not filters[index]):
            continue
        if fires:
            trigger_entry = pointer
            remaining = depth
        elif trigger_entry is not None:
            remaining -= 1
        written.append(index)
        entries[pointer] = index
        pointer = (pointer + 1) % CAPTURE_ENTRIES
        wrapped = wrapped or pointer == 0
        if trigger_entry is not None and remaining == 0:
            return CaptureResult(written, entries, trigger_entry, pointer, wrapped, True, False)
    return CaptureResult(written, entries, trigger_entry, pointer, wrapped, trigger_entry is not None, True)


def capture_switch_outcomes(flags, matches, source, depth, old, new, first, last):
    # A write with bit 0 clear changes the filter from old to new during a run. Blocks before index first were
    # delivered before reg_req rose and take the old value, blocks after index last were delivered after
    # reg_ack and take the new one. The bit changes in one core cycle, so the change falls before one of the
    # blocks in between or after the last of them: one outcome for each place.
    outcomes = []
    for switch in range(first, last + 2):
        filters = [old if index < switch else new for index in range(len(flags))]
        outcomes.append(capture_ring(flags, matches, source, depth, filters))
    return outcomes


def capture_bench_case():
    # The case that the testbench's capture model must also reproduce at the start of every run: 48 blocks,
    # 64B/65B errors on every sixth block from block 1 and a level-1 flag on block 20, trigger 1 matching the
    # clean blocks 13 and 30, trigger 0 the clean block 5, and the filter off for blocks 9 to 11
    flags = [(FLAG_BLOCK_TYPE if index % 6 == 1 else 0) | (FLAG_LEVEL1 if index == 20 else 0) for index in range(48)]
    matches = [(2 if index in (13, 30) else 0) | (1 if index == 5 else 0) for index in range(48)]
    filters = [0 if 9 <= index < 12 else 1 for index in range(48)]
    return capture_ring(flags, matches, 1, 4, filters)


CAPTURE_BENCH_WRITTEN = [1, 7, 9, 10, 11, 13, 19, 20, 25, 31]
CAPTURE_BENCH_TRIGGER_ENTRY = 5
CAPTURE_BENCH_POINTER = 10


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s%s" % (name, ": " + detail if detail else ""))
        sys.stdout.flush()


def random_positions(rng, count):
    return sorted(rng.sample(range(N), count))


def same_up_to_factor(first, second):
    length = max(len(first), len(second))
    a = first + [0] * (length - len(first))
    b = second + [0] * (length - len(second))
    if not any(b):
        return not any(a)
    lead = next(i for i in range(length) if b[i])
    if a[lead] == 0:
        return False
    factor = gf_mul(a[lead], gf_inv(b[lead]))
    return all(a[i] == gf_mul(factor, b[i]) for i in range(length))


def test_field_and_code(test):
    print("-- field and generator")
    orders_ok = all(EXP[i] != 1 for i in range(1, FIELD_ORDER)) and EXP[FIELD_ORDER] == 1
    test.check("alpha has order 2047", orders_ok)
    rng = random.Random(11)
    inverse_ok = all(gf_mul(a, gf_inv(a)) == 1 for a in (rng.randint(1, FIELD_ORDER) for _ in range(200)))
    test.check("field inverse", inverse_ok)
    test.check("alpha^11 = alpha^2 + 1", EXP[11] == (EXP[2] ^ 1))
    problems = check_generator()
    test.check("g(x) degree 88 with roots alpha^1..alpha^16", not problems, "; ".join(problems))

    print("-- encoder")
    message = [rng.getrandbits(1) for _ in range(K)]
    codeword = bch_encode(message)
    codeword_poly = 0
    for bit in codeword:
        codeword_poly = (codeword_poly << 1) | bit
    test.check("codeword is a multiple of g(x)", binary_poly_mod(codeword_poly, GENERATOR) == 0)
    test.check("encoder is systematic", codeword[:K] == message)
    test.check("codeword syndromes are zero", not any(syndromes(codeword)))
    single = [0] * K
    single[K - 1] = 1
    parity = bch_encode(single)[K:]
    expected = [(GENERATOR >> (PARITY_BITS - 1 - i)) & 1 for i in range(PARITY_BITS)]
    test.check("message x^88 gives parity g(x) - x^88", parity == expected)


def test_bch_round_trip(test):
    print("-- BCH round trip, 0 to 8 errors")
    rng = random.Random(2024)
    for errors in range(T + 1):
        ok = True
        rbm_ok = True
        for _ in range(6):
            codeword = bch_encode([rng.getrandbits(1) for _ in range(K)])
            received = list(codeword)
            positions = random_positions(rng, errors)
            for position in positions:
                received[position] ^= 1
            result = decode_codeword(received)
            if result.failed or result.roots != positions or result.degree != errors:
                ok = False
            locator, _ = reformulated_bm(result.syndromes)
            if not same_up_to_factor(locator, result.locator):
                rbm_ok = False
        test.check("%d errors corrected" % errors, ok)
        test.check("%d errors, reformulated form gives the same locator" % errors, rbm_ok)


def test_beyond_capability(test):
    print("-- 9 and 10 errors")
    rng = random.Random(9010)
    for errors in (9, 10):
        detected = 0
        trials = 20
        for _ in range(trials):
            codeword = bch_encode([rng.getrandbits(1) for _ in range(K)])
            received = list(codeword)
            for position in random_positions(rng, errors):
                received[position] ^= 1
            result = decode_codeword(received)
            locator, _ = reformulated_bm(result.syndromes)
            print("   %d errors: degree %d, roots %d, %s, reformulated form %s" % (
                errors, result.degree, len(result.roots),
                "detected" if result.failed else "NOT detected",
                "agrees" if same_up_to_factor(locator, result.locator) else "differs"))
            detected += result.failed
        test.check("%d errors detected in %d of %d codewords" % (errors, detected, trials),
                   detected == trials)

    # Take odd syndromes that are all zero except S15, which gives a locator of degree 15
    syndrome_list = [0] * (2 * T)
    syndrome_list[14] = 5
    result = decode_syndromes(syndrome_list)
    locator, _ = reformulated_bm(syndrome_list)
    print("   S15 only: degree %d, roots %s; nine-cell reformulated form: degree %d, roots %s" % (
        result.degree, result.roots, poly_degree(locator), chien_roots(locator)))
    test.check("length above 8 is uncorrectable with no roots applied",
               result.degree == 15 and result.failed and not result.roots)


def test_interleaving(test):
    print("-- interleaving")
    values = list(range(N))
    frame = interleave(values)
    test.check("interleaving round trip", deinterleave(frame) == values)
    test.check("interleaving is a permutation of blocks 1 to 18",
               sorted(DATA_SYMBOL_INDEX) == list(range(64, FRAME_SYMBOLS)))
    known = {0: 64, 1: 65, 2: 80, 7: 113, 8: 66, 63: 127, 64: 128, 1151: FRAME_SYMBOLS - 1}
    mismatches = ["%d -> %d" % (p, DATA_SYMBOL_INDEX[p]) for p, s in known.items()
                  if DATA_SYMBOL_INDEX[p] != s]
    test.check("interleaving known positions", not mismatches, ", ".join(mismatches))


def test_scrambler(test):
    print("-- scrambler")
    # Outputs 0..38 are 0, 39..57 are 1, 58..77 are 0, 78..115 are 1, 116 is 0, 117..127 are 1
    expected_first16 = 0x0000
    expected_first128 = 0xFFEFFFFFFFFFC00003FFFF8000000000
    sequence = scrambler_sequence(128)
    first16 = sum(bit << i for i, bit in enumerate(sequence[:16]))
    first128 = sum(bit << i for i, bit in enumerate(sequence))
    test.check("scrambler first 16 bits", first16 == expected_first16, "got 0x%04X" % first16)
    test.check("scrambler first 128 bits", first128 == expected_first128, "got 0x%X" % first128)
    rng = random.Random(58)
    blocks = random_blocks(rng)
    test.check("descrambler restores the blocks", scramble_blocks(scramble_blocks(blocks)) == blocks)
    test.check("header bits are sent in clear",
               all((a >> 64) == (b >> 64) for a, b in zip(blocks, scramble_blocks(blocks))))


def test_payload_order(test):
    print("-- payload stream order")
    # Stream bits 40..58 carry keystream bits 39..57, so positions 10 to 13 are all ones
    blocks = [0] * BLOCKS_PER_FRAME
    blocks[0] = 1 << 64
    frame = transmit_frame(blocks)
    expected = [1] + [0] * 9 + [15, 15, 15, 15, 7, 0]
    test.check("labels of positions 0 to 15", frame.labels[:16] == expected,
               "got %s" % frame.labels[:16])
    header = sum(int(v > 0) << (31 - i) for i, v in enumerate(frame.symbols[:32]))
    pilot = sum(int(v > 0) << (31 - i) for i, v in enumerate(frame.symbols[32:64]))
    test.check("header and pilot words in block 0", header == HEADER_WORD and pilot == PILOT_WORD)
    test.check("position 0 is the first symbol of block 1", frame.symbols[64] == level_of(1))

    ones = scramble_blocks([(1 << 65) - 1] * BLOCKS_PER_FRAME)
    frame = transmit_frame(ones)
    upper = [label >> 2 for label in frame.labels[1144:]]
    test.check("fill bits are sent as zeros", upper == [3, 3, 0, 0, 0, 0, 0, 0], "got %s" % upper)


def nearest_in_coset(value, bit0, bit1):
    candidates = [m for m in range(16) if (m & 1) == bit0 and ((m >> 1) & 1) == bit1]
    distances = [abs(value - level_of(m)) for m in candidates]
    best = min(distances)
    return {m for m, d in zip(candidates, distances) if d == best}


def test_demapper(test):
    print("-- demapper stages 1 to 3")
    stage1_ok = all(stage1(x) & 0xF == (x + 128) >> 4 and
                    (stage1(x) >> 4) == int(x - level_of((x + 128) >> 4) < 0)
                    for x in range(-128, 128))
    test.check("stage 1 label and residual sign", stage1_ok)
    known = [
        ((0 << 4) | 15, True, 14), ((1 << 4) | 15, True, 14),
        ((0 << 4) | 0, True, 1), ((1 << 4) | 0, True, 1),
        ((0 << 4) | 7, True, 8), ((1 << 4) | 7, True, 6), ((1 << 4) | 7, False, 7),
    ]
    bad = ["%02X" % r for r, f, m in known if stage2(r, f) != m]
    test.check("stage 2 at the range ends", not bad, ", ".join(bad))
    known3 = [
        ((0 << 4) | 15, 14, 12), ((1 << 4) | 15, 14, 12), ((0 << 4) | 0, 1, 3),
        ((0 << 4) | 15, 15, 13), ((0 << 4) | 14, 14, 12), ((1 << 4) | 1, 1, 3),
        ((1 << 4) | 0, 0, 2), ((1 << 4) | 5, 4, 6), ((0 << 4) | 5, 6, 4),
        ((0 << 4) | 5, 5, 7), ((1 << 4) | 5, 5, 3),
    ]
    bad = ["%02X/%d" % (r, m2) for r, m2, m3 in known3 if stage3(r, m2, True) != m3]
    test.check("stage 3 at the range ends", not bad, ", ".join(bad))

    # Compare with the nearest level of the corrected coset; a zero residual may tie
    mismatches = []
    for x in range(-128, 128):
        record = stage1(x)
        label = record & 0xF
        for flip1 in (False, True):
            label2 = stage2(record, flip1)
            for flip2 in (False, True):
                label3 = stage3(record, label2, flip2)
                bit0 = (label & 1) ^ int(flip1)
                bit1 = ((label2 >> 1) & 1) ^ int(flip2)
                if label3 not in nearest_in_coset(x, bit0, bit1):
                    mismatches.append("x=%d f=%d%d m3=%d" % (x, flip1, flip2, label3))
    test.check("stages 2 and 3 pick the nearest level of the corrected coset",
               not mismatches, "; ".join(mismatches[:4]))


def test_frame_round_trip(test):
    print("-- frame round trip, 0 to 8 errors per level")
    rng = random.Random(1216)
    for errors in range(T + 1):
        ok = True
        detail = ""
        for trial in range(3):
            frame = transmit_frame(random_blocks(rng))
            first = random_positions(rng, errors)
            second = random_positions(rng, rng.randint(0, T) if trial else errors)
            symbols = inject_errors(frame, first, second, rng, noise_bound=7)
            result = decode_symbols(symbols)
            level2_seen = [j for j in range(N)
                           if (stage2(stage1(symbols[DATA_SYMBOL_INDEX[j]]), j in first) >> 1) & 1
                           != (frame.labels[j] >> 1) & 1]
            if (result.blocks != frame.blocks or any(result.flags) or
                    result.level1.roots != first or result.level2.roots != second or
                    level2_seen != second or result.labels != frame.labels):
                ok = False
                detail = "trial %d: level-1 roots %d, level-2 roots %d" % (
                    trial, len(result.level1.roots), len(result.level2.roots))
        test.check("frame with up to %d errors per level decodes" % errors, ok, detail)

    frame = transmit_frame(random_blocks(rng, control_share=1.0, bad_type_share=0.0))
    blocks = list(frame.blocks)
    blocks[5] = (1 << 64) | 0x00
    frame = transmit_frame(blocks)
    result = decode_symbols(frame.symbols)
    flagged = [n for n, f in enumerate(result.flags) if f]
    test.check("invalid block type is flagged on its own block",
               flagged == [5] and result.flags[5] == FLAG_BLOCK_TYPE and result.blocks == blocks,
               "flagged %s" % flagged)


def frame_stream(rng, count, prefix):
    frames = [transmit_frame(random_blocks(rng)) for _ in range(count)]
    symbols = [rng.randint(-128, 127) for _ in range(prefix)]
    for frame in frames:
        symbols.extend(add_noise(frame.symbols, 7, rng))
    return frames, symbols


def flip_signs(symbols, start, indices):
    # Map x to -x - 1, which keeps the value in range and changes its sign
    for index in indices:
        symbols[start + index] = -symbols[start + index] - 1


def test_header_search(test):
    print("-- header search and lock")
    rng = random.Random(32)
    for prefix in (100, 101):
        frames, symbols = frame_stream(rng, 7, prefix)
        flip_signs(symbols, prefix, [0, 17])
        flip_signs(symbols, prefix + 5 * FRAME_SYMBOLS, [3, 9, 30])
        flip_signs(symbols, prefix + 4 * FRAME_SYMBOLS + 32, [1, 2, 3, 4, 5])
        receiver = Receiver(4, 4)
        received = receiver.run(symbols)
        results = [decode_frame(f.records, f.pilot_errors, f.gap) for f in received]
        header_end = prefix + 31
        slip_expected = header_end % 2 == 0
        ok = (receiver.locked_events == [header_end + 3 * FRAME_SYMBOLS] and
              len(results) == 4 and
              [r.blocks for r in results] == [f.blocks for f in frames[3:]] and
              [r.flags[0] for r in results] == [FLAG_GAP, 0, 0, 0] and
              [r.pilot_errors for r in results] == [0, 5, 0, 0])
        ok = ok and all(f.slipped == slip_expected for f in received)
        test.check("prefix %d (%s alignment): lock on the fourth header, slip %s" % (
            prefix, "odd" if prefix % 2 else "even", "yes" if slip_expected else "no"),
            ok, "locks %s, frames %d" % (receiver.locked_events, len(results)))

    frames, symbols = frame_stream(rng, 8, 64)
    flip_signs(symbols, 64 + 1 * FRAME_SYMBOLS, [0, 1, 2])
    receiver, results = receive(symbols, 2, 2)
    ok = receiver.locked_events == [64 + 31 + 3 * FRAME_SYMBOLS] and len(results) == 5
    test.check("missing header before lock sends the receiver back to hunting", ok,
               "locks %s, frames %d" % (receiver.locked_events, len(results)))

    frames, symbols = frame_stream(rng, 9, 10)
    for number in (3, 5, 6):
        flip_signs(symbols, 10 + number * FRAME_SYMBOLS, [5, 6, 7])
    receiver, results = receive(symbols, 1, 2)
    kept = frames[:6] + frames[7:]
    ok = (receiver.locked_events == [10 + 31, 10 + 31 + 7 * FRAME_SYMBOLS] and
          receiver.unlock_events == [10 + 31 + 6 * FRAME_SYMBOLS] and
          [r.blocks for r in results] == [f.blocks for f in kept] and
          [n for n, r in enumerate(results) if r.flags[0] & FLAG_GAP] == [0, 6])
    test.check("unlock count 2 drops lock on the second missing header in a row", ok,
               "locks %s, unlocks %s, frames %d" % (receiver.locked_events,
                                                     receiver.unlock_events, len(results)))

    frames, symbols = frame_stream(rng, 3, 0)
    receiver, results = receive(symbols, 0, 0)
    test.check("lock count 0 acts as 1", receiver.locked_events == [31] and len(results) == 3)


def plain_ring(count, trigger, depth):
    # Without the filter every block is written, so the ring stops depth blocks after the trigger
    last = min(count, trigger + depth + 1)
    return list(range(last)), trigger % CAPTURE_ENTRIES, last % CAPTURE_ENTRIES


def test_capture_ring(test):
    print("-- capture ring and error filter")
    rng = random.Random(256)
    flags = [rng.choice([0, 0, 0, FLAG_BLOCK_TYPE, FLAG_LEVEL2, FLAG_GAP]) for _ in range(120)]
    matches = [0] * 120
    matches[50] = 1
    matches[70] = 1
    result = capture_ring(flags, matches, 0, 12, 0)
    written, trigger_entry, pointer = plain_ring(120, 50, 12)
    test.check("filter off writes every delivered block",
               result.written == written and result.trigger_entry == trigger_entry and
               result.write_pointer == pointer and not result.running and not result.wrapped)

    # A clean block fires the trigger: it is written, and the depth counts flagged blocks only
    flags = [0, FLAG_BLOCK_TYPE, 0, 0, 0, 0, FLAG_LEVEL1, 0, 0, FLAG_GAP, 0, FLAG_LEVEL2, FLAG_BLOCK_TYPE, 0]
    matches = [0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0]
    result = capture_ring(flags, matches, 0, 3, 1)
    test.check("clean firing block is written with the filter on",
               result.written == [1, 3, 6, 9, 11] and result.trigger_entry == 1 and
               result.write_pointer == 5 and result.triggered and not result.running,
               "written %s, trigger entry %s" % (result.written, result.trigger_entry))
    test.check("clean match after the trigger is neither written nor counted", 8 not in result.written)

    # A flagged block fires: written once, and the flagged matches after it count as post-trigger blocks
    matches = [0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 0]
    result = capture_ring(flags, matches, 0, 2, 1)
    test.check("flagged firing block is written once",
               result.written == [1, 6, 9, 11] and result.trigger_entry == 1 and result.write_pointer == 4 and
               not result.running, "written %s" % result.written)

    # Depth 0 stops at the firing block, clean or flagged
    result = capture_ring(flags, [0, 0, 0, 1] + [0] * 10, 0, 0, 1)
    clean_ok = result.written == [1, 3] and result.trigger_entry == 1 and result.write_pointer == 2
    result = capture_ring(flags, [0, 0, 0, 0, 0, 0, 1] + [0] * 7, 0, 0, 1)
    flagged_ok = result.written == [1, 6] and result.trigger_entry == 1 and result.write_pointer == 2
    test.check("depth 0 stops at the firing block", clean_ok and flagged_ok and not result.running)

    # Only the selected trigger fires, and a clean match of the other one is filtered like any clean block
    result = capture_ring(flags, [0, 0, 0, 1, 0, 0, 0, 0, 2, 0, 0, 0, 0, 0], 1, 1, 1)
    test.check("the other trigger's match does not fire",
               result.written == [1, 6, 8, 9] and result.trigger_entry == 2 and not result.running,
               "written %s" % result.written)

    # Wrap: the pointer, the wrapped bit and the 255 - depth limit count written blocks
    count = 700
    flags = [FLAG_LEVEL1 if index % 2 else 0 for index in range(count)]
    matches = [1 if index == 600 else 0 for index in range(count)]
    result = capture_ring(flags, matches, 0, 5, 1)
    before = [index for index in range(600) if flags[index]]
    after = [index for index in range(601, count) if flags[index]][:5]
    kept = set(result.entries.values())
    test.check("wrap counts written blocks",
               result.written == before + [600] + after and result.wrapped and
               result.trigger_entry == len(before) % CAPTURE_ENTRIES and
               result.write_pointer == (len(before) + 6) % CAPTURE_ENTRIES and
               len(kept) == CAPTURE_ENTRIES and len([i for i in kept if i < 600]) == 255 - 5)
    flags = [FLAG_GAP] * 256
    result = capture_ring(flags[:255], [0] * 255, 0, 0, 1)
    wrapped_255 = result.wrapped
    result = capture_ring(flags, [0] * 256, 0, 0, 1)
    test.check("wrapped sets at the 256th written block", not wrapped_255 and result.wrapped and
               result.write_pointer == 0 and result.running and not result.triggered)

    # A write with bit 0 clear during the run: every place of the change, no block written twice
    flags = [FLAG_BLOCK_TYPE if index % 4 == 0 else 0 for index in range(40)]
    matches = [1 if index == 33 else 0 for index in range(40)]
    outcomes = capture_switch_outcomes(flags, matches, 0, 2, 1, 0, 10, 14)
    all_old = capture_ring(flags, matches, 0, 2, [1] * 10 + [1] * 5 + [0] * 25)
    all_new = capture_ring(flags, matches, 0, 2, [1] * 10 + [0] * 30)
    test.check("filter change window: the outcomes run from the old value to the new one",
               len(outcomes) == 6 and outcomes[0].written == all_new.written and
               outcomes[-1].written == all_old.written and
               all(len(set(o.written)) == len(o.written) for o in outcomes) and
               all(o.written == sorted(o.written) for o in outcomes) and
               [o.write_pointer for o in outcomes] == [29, 28, 27, 27, 26, 25])

    result = capture_bench_case()
    test.check("the testbench's capture case", result.written == CAPTURE_BENCH_WRITTEN and
               result.trigger_entry == CAPTURE_BENCH_TRIGGER_ENTRY and
               result.write_pointer == CAPTURE_BENCH_POINTER and not result.running,
               "written %s, trigger entry %s, pointer %d" % (result.written, result.trigger_entry,
                                                            result.write_pointer))


def run_self_test():
    test = SelfTest()
    test_field_and_code(test)
    test_scrambler(test)
    test_interleaving(test)
    test_payload_order(test)
    test_demapper(test)
    test_bch_round_trip(test)
    test_beyond_capability(test)
    test_frame_round_trip(test)
    test_header_search(test)
    test_capture_ring(test)
    print("%d passed, %d failed" % (test.passed, test.failed))
    return 0 if test.failed == 0 else 1


def read_symbols(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            raw = int(text, 16)
            values.append(raw - 256 if raw & 0x80 else raw)
    return values


def main():
    global inject_bug
    parser = argparse.ArgumentParser(description="PCS monitor reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--inject-bug", action="store_true")
    parser.add_argument("--decode", metavar="SYMBOLS")
    arguments = parser.parse_args()
    inject_bug = arguments.inject_bug
    if arguments.self_test:
        return run_self_test()
    if arguments.decode:
        symbols = read_symbols(arguments.decode)
        result = decode_symbols(symbols[:FRAME_SYMBOLS])
        for value, flags in zip(result.blocks, result.flags):
            print("%X %017X" % (flags, value))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
