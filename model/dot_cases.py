import random
from fractions import Fraction

import dpu_model as model
from dpu_model import ENTRIES, LANES, OUTPUTS, bf16

UNUSED = 0x7FC1
POSITIVE_ZERO = "+0"
NEGATIVE_ZERO = "-0"
TERM_SPAN = 14


def binary_parts(target):
    numerator, denominator = target.numerator, target.denominator
    assert numerator != 0 and denominator & (denominator - 1) == 0
    scale = -(denominator.bit_length() - 1)
    magnitude = abs(numerator)
    while magnitude % 2 == 0:
        magnitude //= 2
        scale += 1
    return int(numerator < 0), magnitude, scale


def split_terms(magnitude):
    terms = []
    top = magnitude >> TERM_SPAN
    if top >= 256:
        count = -(-top // 255)
        for index in range(count):
            terms.append((0, top // count + (index < top % count), TERM_SPAN))
        magnitude &= (1 << TERM_SPAN) - 1
    while magnitude:
        length = magnitude.bit_length()
        if length >= 8:
            shift = length - 8
            significand = magnitude >> shift
            terms.append((0, significand, shift))
            magnitude -= significand << shift
        else:
            terms += [(0, 128 + magnitude, 0), (1, 128, 0)]
            magnitude = 0
    return terms


def pack_terms(terms):
    largest = max(shift for _, _, shift in terms)
    anchors = [term for term in terms if term[2] == largest]
    others = [term for term in terms if term[2] != largest]
    while len(anchors) < -(-(len(anchors) + len(others)) // LANES):
        anchors += [(0, 128, largest), (1, 128, largest)]
    count = -(-(len(anchors) + len(others)) // LANES)
    chunks = [[anchor] for anchor in anchors[:count]]
    rest = anchors[count:] + others
    for chunk in chunks:
        while len(chunk) < LANES and rest:
            chunk.append(rest.pop())
    assert not rest
    return chunks


# A target is reached with products of a power-of-two activation and weights
# mw * 2^k (mw 128..255, k 0..14). Every chunk of a column has the same largest
# exponent, so no bit is dropped and the result is the augmented split of the target.
def build_row(targets):
    assert len(targets) == OUTPUTS
    plans = []
    for target in targets:
        if isinstance(target, str):
            plans.append(None)
            continue
        negative, magnitude, scale = binary_parts(Fraction(target))
        terms = [(negative ^ flip, significand, shift) for flip, significand, shift in split_terms(magnitude)]
        plans.append((scale + 275, pack_terms(terms)))

    exponents = [plan[0] for plan in plans if plan]
    activation_exponent = max([1] + [exponent - 254 for exponent in exponents])
    assert all(activation_exponent <= exponent - TERM_SPAN - 1 for exponent in exponents)
    assert activation_exponent <= 254
    chunks = max([1] + [len(plan[1]) for plan in plans if plan])

    weights = [[0] * OUTPUTS for _ in range(LANES * chunks)]
    for column, (target, plan) in enumerate(zip(targets, plans)):
        filler = bf16(1, 0, 0) if target == NEGATIVE_ZERO else 0
        for k in range(LANES * chunks):
            weights[k][column] = filler
        if not plan:
            continue
        exponent, packed = plan
        for index, chunk in enumerate(packed):
            for lane, (negative, significand, shift) in enumerate(chunk):
                weight_exponent = exponent - TERM_SPAN + shift - activation_exponent
                assert 1 <= weight_exponent <= 254 and 128 <= significand <= 255
                weights[LANES * index + lane][column] = bf16(negative, weight_exponent, significand - 128)
    activations = [bf16(0, activation_exponent, 0)] * (LANES * chunks)
    return activations, weights


def diagonal_job(rows):
    # rows: (activations, weights) each over its own chunks; a row sees +0 activations
    # in every other row's chunks, so those weights must be finite
    chunks = sum(len(activations) // LANES for activations, _ in rows)
    assert chunks <= ENTRIES
    weights = [[UNUSED] * OUTPUTS for _ in range(LANES * ENTRIES)]
    activation_rows = []
    start = 0
    for activations, row_weights in rows:
        weights[start:start + len(row_weights)] = [list(entry) for entry in row_weights]
        start += len(row_weights)
    start = 0
    for activations, _ in rows:
        elements = [0] * (LANES * chunks)
        elements[start:start + len(activations)] = activations
        activation_rows.append(elements)
        start += len(activations)
    for entry in weights[:LANES * chunks]:
        assert all(element & 0x7F80 != 0x7F80 for element in entry)
    return len(rows), chunks, [weights], [activation_rows]


def fill_unused(weights, chunks):
    for k in range(LANES * chunks, LANES * ENTRIES):
        weights[k] = [UNUSED] * OUTPUTS
    return weights


class Job:
    def __init__(self, rows, chunks, weights, activations, exact=False):
        self.rows = rows
        self.chunks = chunks
        self.weights = [fill_unused(pass_weights, chunks) for pass_weights in weights]
        self.activations = activations
        self.exact = exact

    @property
    def passes(self):
        return len(self.weights)


# carry-save wrap (design review R1)

def wrap_weights(rng, chunks, exponents):
    weights = []
    for k in range(LANES * chunks):
        exponent = exponents[k // LANES]
        weights.append([bf16(int(rng.random() < 0.15), exponent, rng.getrandbits(7)) for _ in range(OUTPUTS)])
    return weights + [[UNUSED] * OUTPUTS] * (LANES * (ENTRIES - chunks))


def wrap_activations(rng, rows, chunks):
    return [[bf16(int(row == rows - 1), 120, rng.getrandbits(7)) for _ in range(LANES * chunks)]
            for row in range(rows)]


# A record counts as wrapped when bit 40 of its stored carry word is set just before
# the exponent rises. Read as a signed word and shifted without the fold, it is wrong.
def top_carry_records(records):
    return [(row, column) for row, line in enumerate(records) for column, record in enumerate(line)
            if record.carry_word >> 40]


def wrap_single_pass():
    rows, chunks, raised = 4, 40, 2
    for seed in range(1000):
        rng = random.Random(0x51 + seed)
        shift = 1 + seed % 3
        weights = wrap_weights(rng, chunks, [130] * (chunks - raised) + [130 + shift] * raised)
        activations = wrap_activations(rng, rows, chunks)
        before = model.dot_records(rows, chunks - raised, [weights], [activations])
        wrapped = top_carry_records(before)
        job = Job(rows, chunks, [weights], [activations], exact=True)
        if wrapped and lossless(job):
            return job, wrapped
    raise RuntimeError("no wrap case found")


def wrap_two_pass():
    rows, chunks = 4, 24
    for seed in range(1000):
        rng = random.Random(0x52 + seed)
        shift = 1 + seed % 3
        weights = [wrap_weights(rng, chunks, [130] * chunks), wrap_weights(rng, chunks, [130 + shift] * chunks)]
        activations = [wrap_activations(rng, rows, chunks) for _ in range(2)]
        before = model.dot_records(rows, chunks, weights[:1], activations[:1])
        wrapped = top_carry_records(before)
        job = Job(rows, chunks, weights, activations, exact=True)
        if wrapped and lossless(job):
            return job, wrapped
    raise RuntimeError("no wrap case found")


def lossless(job):
    records = model.dot_records(job.rows, job.chunks, job.weights, job.activations)
    return all(record.lossless for line in records for record in line)
