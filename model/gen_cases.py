#!/usr/bin/env python3
# Writes the case folders under tests/cases/. Their files are generated, never edited by hand.
# usage: python3 model/gen_cases.py [FOLDER], FOLDER defaulting to tests/cases

import random
import shutil
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpu_model as model
import exact_ref
from dot_cases import UNUSED, Job, build_row, diagonal_job, wrap_single_pass, wrap_two_pass
from dpu_model import ENTRIES, LANES, OUTPUTS, bf16

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TWO = Fraction(2)
FP32_MAX = (2 ** 24 - 1) * TWO ** 104
NAN_ACTIVATION = 0x7FC5
SIGNALING_NAN = 0xFF81
PINF = 0x7F80
NINF = 0xFF80


def random_bf16(rng, low, high, negative_share=0.5, zero_share=0.0):
    if rng.random() < zero_share:
        return bf16(int(rng.random() < 0.5), 0, 0)
    return bf16(int(rng.random() < negative_share), rng.randint(low, high), rng.getrandbits(7))


def random_job(rng, rows, chunks, passes, low, high, zero_share=0.0):
    weights = []
    activations = []
    for _ in range(passes):
        weights.append([[random_bf16(rng, low, high, zero_share=zero_share) for _ in range(OUTPUTS)]
                        for _ in range(LANES * chunks)] + [[UNUSED] * OUTPUTS] * (LANES * (ENTRIES - chunks)))
        activations.append([[random_bf16(rng, low, high, zero_share=zero_share) for _ in range(LANES * chunks)]
                            for _ in range(rows)])
    return Job(rows, chunks, weights, activations)


def target_job(target_rows, raw_rows=()):
    rows = [build_row(targets) for targets in target_rows] + list(raw_rows)
    count, chunks, weights, activations = diagonal_job(rows)
    return Job(count, chunks, weights, activations)


# signed zeros

def sign_pattern(rng):
    return [rng.getrandbits(1) for _ in range(LANES * 2)]


def zero_weights(rng, signs, chunks):
    weights = []
    for k in range(LANES * chunks):
        line = [bf16(signs[k], rng.randint(124, 130), rng.getrandbits(7)) for _ in range(OUTPUTS - 2)]
        weights.append(line + [bf16(signs[k], 0, 0)] * 2)
    return weights + [[UNUSED] * OUTPUTS] * (LANES * (ENTRIES - chunks))


def zero_row(signs, flip=()):
    return [bf16(signs[k] ^ (k not in flip), 0, 0) for k in range(len(signs))]


def zeros_jobs():
    rng = random.Random(0x2E50)
    jobs = []

    # one pass, two chunks
    signs = sign_pattern(rng)
    weights = zero_weights(rng, signs, 2)
    for source, copy in ((0, 1), (2, 10), (3, 11), (4, 12)):
        weights[copy] = list(weights[source])
        signs[copy] = signs[source]
    value = bf16(0, 127, 0x35)
    big = bf16(0, 140, 0x11)
    small = bf16(0, 118, 0x6B)
    rows = [
        zero_row(signs),
        zero_row(signs, flip=range(16)),
        zero_row(signs, flip=(5,)),
        zero_row(signs),
        zero_row(signs),
        zero_row(signs),
        [bf16(signs[k] ^ 1, rng.randint(125, 129), rng.getrandbits(7)) for k in range(16)],
        [bf16(signs[k] ^ (k != 9), 127, rng.getrandbits(7)) for k in range(16)],
    ]
    rows[3][0:2] = [value, value ^ 0x8000]
    rows[4][2], rows[4][10] = value, value ^ 0x8000
    rows[5][3], rows[5][4], rows[5][11], rows[5][12] = big, small, big ^ 0x8000, small ^ 0x8000
    jobs.append(Job(len(rows), 2, [weights], [rows]))

    # sign of zero across two and three passes
    for plan in (
        [("z", "z"), ("z", "p"), ("p", "z"), ("x", "-x"), ("z", "v")],
        [("z", "z", "z"), ("z", "z", "p"), ("x", "-x", "z"), ("z", "x", "-x"), ("p", "z", "z")],
    ):
        passes = len(plan[0])
        signs = [sign_pattern(rng)[:LANES] for _ in range(passes)]
        weights = [zero_weights(rng, signs[index], 1) for index in range(passes)]
        for index in range(1, passes):
            weights[index][0] = list(weights[0][0])
            signs[index][0] = signs[0][0]
        activations = [[] for _ in range(passes)]
        for row_plan in plan:
            for index, kind in enumerate(row_plan):
                row = zero_row(signs[index])
                if kind == "p":
                    row = zero_row(signs[index], flip=range(LANES))
                elif kind == "x":
                    row[0] = value
                elif kind == "-x":
                    row[0] = value ^ 0x8000
                elif kind == "v":
                    row = [bf16(signs[index][k] ^ 1, 127, rng.getrandbits(7)) for k in range(LANES)]
                activations[index].append(row)
        jobs.append(Job(len(plan), 1, weights, activations))
    return jobs


# special values

def tie_targets(rng):
    targets = []
    for scale, negative in ((0, 0), (-30, 1), (21, 0), (-90, 1)):
        odd = (1 << 23) | (rng.getrandbits(22) << 1) | 1
        targets.append((-1) ** negative * (odd * TWO ** scale + TWO ** (scale - 1)))
    targets.append(((1 << 23) + 1) * TWO ** -5 + TWO ** -6)
    targets.append(-((1 << 24) - 1) * TWO ** 3 - TWO ** 2)
    targets.append(((1 << 23) + 2) * TWO ** 7 + TWO ** 6)
    targets.append(-((1 << 23) + 6) * TWO ** -40 - TWO ** -41)
    return targets


def subnormal_targets():
    return [
        5 * TWO ** -149,
        (2 ** 23 - 1) * TWO ** -149,
        TWO ** -126,
        TWO ** -126 - TWO ** -150,
        -3 * TWO ** -149,
        7 * TWO ** -150,
        TWO ** -124 + 3 * TWO ** -150,
        -(TWO ** -124 + 3 * TWO ** -150),
    ]


def underflow_targets():
    return [
        -TWO ** -160,
        TWO ** -151,
        -TWO ** -150,
        3 * TWO ** -151,
        TWO ** -150,
        -(2 ** 20 + 1) * TWO ** -180,
        TWO ** -126 + TWO ** -148,
        -(TWO ** -149 + TWO ** -151),
    ]


def overflow_targets():
    return [
        FP32_MAX,
        FP32_MAX + TWO ** 103,
        FP32_MAX + TWO ** 103 + TWO ** 102,
        -(FP32_MAX + TWO ** 103),
        -(FP32_MAX + TWO ** 103 + TWO ** 101),
        TWO ** 128,
        FP32_MAX + TWO ** 102,
        -(FP32_MAX + TWO ** 101),
    ]


def activation_special_rows(rng):
    def finite_weights(chunks, low=124, high=130):
        return [[random_bf16(rng, low, high) for _ in range(OUTPUTS)] for _ in range(LANES * chunks)]

    def finite_activations(chunks, low=124, high=130):
        return [random_bf16(rng, low, high) for _ in range(LANES * chunks)]

    rows = []

    # nan activations, quiet and signaling pattern
    activations = finite_activations(1)
    activations[3] = NAN_ACTIVATION
    rows.append((activations, finite_weights(1)))
    activations = finite_activations(2)
    activations[12] = SIGNALING_NAN
    rows.append((activations, finite_weights(2)))

    # one infinity, weight signs and a zero weight per column
    activations = finite_activations(1)
    activations[2] = PINF
    weights = finite_weights(1)
    for column in range(OUTPUTS):
        weights[2][column] = bf16(int(column in (4, 5)), 127, column)
    weights[2][6] = 0
    weights[2][7] = 0x8000
    rows.append((activations, weights))

    # both infinities in one row, in different chunks
    activations = finite_activations(2)
    activations[0] = PINF
    activations[LANES + 1] = NINF
    weights = finite_weights(2)
    first_signs = [0, 0, 1, 0, 1, 0, 1, 0]
    second_signs = [0, 1, 0, 0, 1, 1, 1, 0]
    for column in range(OUTPUTS):
        weights[0][column] = bf16(first_signs[column], 127, 3)
        weights[LANES + 1][column] = bf16(second_signs[column], 127, 5)
    weights[0][3] = 0
    weights[LANES + 1][7] = 0x8000
    rows.append((activations, weights))

    # negative infinity alone
    activations = finite_activations(1)
    activations[7] = NINF
    rows.append((activations, finite_weights(1)))

    # finite products beyond the fp32 range
    activations = [bf16(0, 227, 0x40)] * LANES
    weights = [[bf16(column % 2, 227 - 3 * lane, 0x7F) for column in range(OUTPUTS)] for lane in range(LANES)]
    for lane in range(LANES):
        weights[lane][4] = bf16(lane % 2, 226, 0x20)
        weights[lane][5] = bf16(0, 150, lane)
        weights[lane][6] = bf16(1, 190, lane)
    rows.append((activations, weights))

    # subnormal activations against normal weights
    activations = [bf16(rng.getrandbits(1), 0, rng.randint(1, 127)) for _ in range(LANES * 2)]
    rows.append((activations, finite_weights(2, 200, 250)))

    # normal activations against subnormal weights
    activations = finite_activations(1, 150, 250)
    weights = [[bf16(rng.getrandbits(1), 0, rng.randint(1, 127)) for _ in range(OUTPUTS)] for _ in range(LANES)]
    rows.append((activations, weights))

    # subnormal against subnormal underflows to a signed zero
    activations = [bf16(lane % 2, 0, 0x41 + lane) for lane in range(LANES)]
    weights = [[bf16((column + lane) % 3 == 0, 0, 0x7F - column) for column in range(OUTPUTS)] for lane in range(LANES)]
    for lane in range(LANES):
        weights[lane][0] = bf16(lane % 2, 0, 0x7F)
        weights[lane][1] = bf16(1 - lane % 2, 0, 0x7F)
    rows.append((activations, weights))
    return rows


def weight_special_job(rng):
    rows, chunks = 3, 2
    weights = [[random_bf16(rng, 124, 130) for _ in range(OUTPUTS)] for _ in range(LANES * chunks)]
    weights[4][0] = 0x7FC3
    weights[2][1] = PINF
    weights[13][2] = NINF
    weights[1][3] = PINF
    weights[14][3] = NINF
    weights[0][4] = PINF
    weights[15][6] = NINF
    weights[9][7] = 0
    activations = [[random_bf16(rng, 124, 130) for _ in range(LANES * chunks)] for _ in range(rows)]
    activations[1][0] = 0
    activations[1][15] = 0x8000
    activations[2][9] = NINF
    weights += [[UNUSED] * OUTPUTS] * (LANES * (ENTRIES - chunks))
    return Job(rows, chunks, [weights], [activations])


def specials_jobs():
    rng = random.Random(0x5BEC)
    targets = [tie_targets(rng), subnormal_targets(), underflow_targets(), overflow_targets()]
    value_job = target_job(targets)
    value_job.exact = True
    return [value_job, target_job([], activation_special_rows(rng)), weight_special_job(rng)]


# cases

def workload():
    return [random_job(random.Random(0x3A11), 128, 256, 1, 118, 136)]


def r1_wrap():
    return [wrap_single_pass()[0], wrap_two_pass()[0]]


def short_rows():
    rng = random.Random(0x5407)
    shapes = [(1, 1), (1, 2), (1, 256), (2, 1), (2, 2), (2, 3), (16, 1), (128, 1)]
    return [random_job(rng, rows, chunks, 1, 120, 134, zero_share=0.02) for rows, chunks in shapes]


def passes16():
    return [random_job(random.Random(0x1616), 3, 2, 16, 120, 134)]


def backpressure():
    rng = random.Random(0xBAC4)
    jobs = []
    for _ in range(3):
        shape = rng.randint(1, 20), rng.randint(1, 20), rng.randint(1, 3)
        jobs.append(random_job(rng, *shape, 60, 194, zero_share=0.03))
    return jobs


# Products far below the record. The first chunk of the first pass sums to 1.0
# and every later chunk adds one product in lane 0, whose sign and size differ
# by column. Columns 4 and 5 reach 1.0 with three products, the largest with
# full significands, so that their record is four times finer than the others.
TINY_ACTIVATION = bf16(0, 107, 0)
TINY_WEIGHTS = [
    bf16(1, 107, 0),     # -2^-40
    bf16(0, 107, 0),     # +2^-40
    bf16(1, 125, 0),     # minus half the lowest bit
    bf16(0, 125, 0),     # plus half the lowest bit
    bf16(1, 123, 0),     # minus half the finer lowest bit
    bf16(0, 123, 0),     # plus half the finer lowest bit
    bf16(1, 124, 0x7F),  # just under minus half the lowest bit
    bf16(1, 126, 0),     # minus the lowest bit
]
FINE_COLUMNS = (4, 5)
NEGATIVE_TINY = 0
HALF_BIT_COLUMNS = (2, 3, 4, 5)


def tiny_terms():
    chunks, passes = ENTRIES, 16
    weights = []
    activations = []
    for index in range(passes):
        pass_weights = [[0] * OUTPUTS for _ in range(LANES * chunks)]
        row = [0] * (LANES * chunks)
        for chunk in range(chunks):
            pass_weights[LANES * chunk] = list(TINY_WEIGHTS)
            row[LANES * chunk] = TINY_ACTIVATION
        weights.append(pass_weights)
        activations.append([row])

    # 2^20 x 2^-20 in most columns, 255^2 x 2^-16 + 255 x 2^-15 + 2^-16 in the fine ones
    first = weights[0]
    activations[0][0][0:3] = [bf16(0, 147, 0), bf16(0, 147, 0x7F), bf16(0, 147, 0x7F)]
    for column in range(OUTPUTS):
        if column in FINE_COLUMNS:
            first[0][column], first[1][column], first[2][column] = bf16(0, 91, 0), bf16(0, 105, 0x7F), bf16(0, 99, 0)
        else:
            first[0][column] = bf16(0, 107, 0)

    job = Job(1, chunks, weights, activations)
    records = model.dot_records(job.rows, job.chunks, job.weights, job.activations)[0]
    assert model.drain(records[NEGATIVE_TINY])[0] == 0x3F800000
    for column in HALF_BIT_COLUMNS:
        product = model.multiply(TINY_ACTIVATION, TINY_WEIGHTS[column])
        lowest_bit = TWO ** (records[column].exponent - model.EXP_BIAS)
        assert Fraction(product.p) * TWO ** (product.pe - 268) == lowest_bit / 2, column
    return [job]


# Job A has more rows than res_buf holds, so its drain stalls while res_ready is
# low. Job B's first pass fills act_buf exactly.
def stalled_drain():
    rng = random.Random(0x57A1)
    shapes = [(128, 1, 1), (2, 256, 2), (1, 1, 2), (3, 5, 2)]
    return [random_job(rng, rows, chunks, passes, 118, 136, zero_share=0.03) for rows, chunks, passes in shapes]


def small_jobs(seed):
    rng = random.Random(seed)
    return [random_job(rng, rng.randint(1, 8), rng.randint(1, 4), rng.randint(1, 2), 118, 136, zero_share=0.03)
            for _ in range(2)]


CASE_LIST = [
    ("workload", workload),
    ("r1_wrap", r1_wrap),
    ("short_rows", short_rows),
    ("zeros", zeros_jobs),
    ("specials", specials_jobs),
    ("passes16", passes16),
    ("backpressure", backpressure),
    ("reset_core", lambda: small_jobs(0xC0DE)),
    ("reset_cfg", lambda: small_jobs(0xCF6)),
    ("regs", lambda: small_jobs(0x4E65)),
    ("tiny_terms", tiny_terms),
    ("stalled_drain", stalled_drain),
    ("rev", lambda: small_jobs(0x7E7)),
]


# checks and files

def check_job(name, job):
    records = model.dot_records(job.rows, job.chunks, job.weights, job.activations)
    for row, line in enumerate(records):
        for column, record in enumerate(line):
            special = record.nan or record.pinf or record.ninf
            if not (record.lossless or special) or job.rows * job.chunks * job.passes > 4096:
                assert not job.exact, (name, row, column)
                continue
            pairs = exact_ref.job_pairs(row, column, job.chunks, job.weights, job.activations)
            assert model.drain(record) == exact_ref.exact_dot(pairs), (name, row, column)
    return [[model.drain(record) for record in line] for line in records]


def write_case(name, jobs):
    folder = CASES / name
    folder.mkdir(parents=True)
    job_words = []
    operand_lines = []
    result_lines = []
    for job in jobs:
        results = check_job(name, job)
        job_words.append(model.job_word(job.rows, job.chunks, job.passes))
        for weights, activations in zip(job.weights, job.activations):
            operand_lines += ["%065x" % ((1 << 256) | data) for data in model.weight_beats(weights)]
            beats = model.activation_beats(activations, job.rows, job.chunks, UNUSED)
            operand_lines += ["%065x" % data for data in beats]
        result_lines += ["%032x" % beat for beat in model.result_beats(results)]

    (folder / "jobs.hex").write_text("".join("%08x\n" % word for word in job_words))
    (folder / "ops.hex").write_text("".join(line + "\n" for line in operand_lines))
    (folder / "res.hex").write_text("".join(line + "\n" for line in result_lines))
    counts = [len(job_words), len(operand_lines), len(result_lines)]
    (folder / "counts.hex").write_text("".join("%08x\n" % count for count in counts))
    print("%-13s jobs %2d  operand beats %6d  result beats %5d" % (name, *counts))


def main():
    global CASES
    if len(sys.argv) > 1:
        CASES = Path(sys.argv[1]).resolve()

    # only the generated cases are replaced, because other checks keep their own inputs here
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "README").write_text("The case folders named in model/gen_cases.py are written by it.\n")
    for name, build in CASE_LIST:
        if (CASES / name).exists():
            shutil.rmtree(CASES / name)
        write_case(name, build())


if __name__ == "__main__":
    main()
