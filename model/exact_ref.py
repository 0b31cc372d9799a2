import struct
from fractions import Fraction

# This reference shares no code with dpu_model: operands go through the host's
# float conversion and the sum is kept as a Fraction, so nothing is dropped.

FP32_TOP = Fraction(2) ** 128
FP32_TINY = Fraction(2) ** -149


def bf16_float(bits):
    return struct.unpack(">f", struct.pack(">I", (bits & 0xFFFF) << 16))[0]


def fp32_bits(negative, magnitude):
    word = struct.unpack(">I", struct.pack(">f", float(magnitude)))[0]
    assert Fraction(struct.unpack(">f", struct.pack(">I", word))[0]) == magnitude
    return word | (negative << 31)


def nearest_fp32(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    quantum = max(Fraction(2) ** (exponent - 23), FP32_TINY)
    below = (magnitude // quantum) * quantum
    above = below + quantum
    return below if magnitude - below <= above - magnitude else above


def augmented_split(total):
    negative = int(total < 0)
    head = nearest_fp32(abs(total))
    if head >= FP32_TOP:
        infinity = 0xFF800000 if negative else 0x7F800000
        return infinity, infinity
    if head == 0:
        return negative << 31, negative << 31
    rest = abs(total) - head
    if rest == 0:
        return fp32_bits(negative, head), negative << 31
    tail = nearest_fp32(abs(rest))
    if tail == 0:
        return fp32_bits(negative, head), negative << 31
    return fp32_bits(negative, head), fp32_bits(negative ^ int(rest < 0), tail)


def exact_dot(pairs):
    total = Fraction(0)
    infinities = set()
    every_negative_zero = True
    for activation, weight in pairs:
        a = bf16_float(activation)
        w = bf16_float(weight)
        if a != a or w != w:
            return 0x7FC00000, 0x7FC00000
        if abs(a) == float("inf") or abs(w) == float("inf"):
            if a == 0 or w == 0:
                return 0x7FC00000, 0x7FC00000
            infinities.add((a < 0) != (w < 0))
            every_negative_zero = False
            continue
        product = Fraction(a) * Fraction(w)
        negative = (activation ^ weight) >> 15 & 1
        every_negative_zero &= product == 0 and negative == 1
        total += product
    if len(infinities) == 2:
        return 0x7FC00000, 0x7FC00000
    if infinities:
        return (0xFF800000, 0xFF800000) if True in infinities else (0x7F800000, 0x7F800000)
    if total == 0:
        zero = 0x80000000 if every_negative_zero else 0
        return zero, zero
    return augmented_split(total)


def job_pairs(row, column, chunks, weights, activations):
    pairs = []
    for pass_weights, pass_activations in zip(weights, activations):
        for k in range(8 * chunks):
            pairs.append((pass_activations[row][k], pass_weights[k][column]))
    return pairs


def reference_results(rows, chunks, weights, activations):
    return [[exact_dot(job_pairs(row, column, chunks, weights, activations)) for column in range(8)]
            for row in range(rows)]
