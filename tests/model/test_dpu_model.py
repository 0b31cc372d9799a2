import re
from fractions import Fraction
from pathlib import Path

import pytest

import dpu_model as model
import exact_ref
import dot_cases
from dot_cases import POSITIVE_ZERO, build_row, diagonal_job
from dpu_model import LANES, OUTPUTS, bf16

TWO = Fraction(2)
QNAN = (0x7FC00000, 0x7FC00000)
PINF = (0x7F800000, 0x7F800000)
NINF = (0xFF800000, 0xFF800000)
PZERO = (0x00000000, 0x00000000)
NZERO = (0x80000000, 0x80000000)
NEUTRAL = (0x8000, 0x0000)


def fp32(value):
    return exact_ref.fp32_bits(int(value < 0), abs(Fraction(value)))


def dot(pairs):
    # one row; every column gets the same pairs, padded with -0 products that change nothing
    pairs = list(pairs) + [NEUTRAL] * (-len(pairs) % LANES)
    chunks = len(pairs) // LANES
    weights = [[weight] * OUTPUTS for _, weight in pairs] + [[0] * OUTPUTS] * (LANES * (256 - chunks))
    activations = [[activation for activation, _ in pairs]]
    results = model.run_job(1, chunks, [weights], [activations])[0]
    assert len(set(results)) == 1
    assert results[0] == exact_ref.exact_dot(pairs)
    return results[0]


def target_results(targets):
    rows, chunks, weights, activations = diagonal_job([build_row(targets)])
    records = model.dot_records(rows, chunks, weights, activations)[0]
    assert all(record.lossless for record in records)
    results = [model.drain(record) for record in records]
    assert results == exact_ref.reference_results(rows, chunks, weights, activations)[0]
    return results


def one(value):
    return bf16(int(value < 0), 127, 0) if value else 0


# augmented addition, exceptional and signed-zero rows

NAN_A = 0x7FC1
NAN_B = 0xFFA0
INF = 0x7F80
BIG = bf16(0, 190, 0x40)


@pytest.mark.parametrize("pairs, expected", [
    ([(NAN_A, one(1)), (NAN_B, one(1))], QNAN),
    ([(INF, one(1)), (NAN_A, one(1))], QNAN),
    ([(INF, one(-1)), (NAN_A, one(1))], QNAN),
    ([(NAN_B, one(1)), (INF, one(1))], QNAN),
    ([(INF, one(1)), (INF, one(1))], PINF),
    ([(INF, one(1)), (INF, one(-1))], QNAN),
    ([(INF, one(-1)), (INF, one(1))], QNAN),
    ([(INF, one(-1)), (INF, one(-1))], NINF),
    ([(BIG, BIG), (BIG, BIG)], PINF),
    ([(BIG, BIG ^ 0x8000), (BIG ^ 0x8000, BIG)], NINF),
    ([(0, one(1)), (0, one(1))], PZERO),
    ([(0, one(1)), (0, one(-1))], PZERO),
    ([(0x8000, one(1)), (0x8000, one(-1))], PZERO),
    ([(0x8000, one(1)), (0, one(-1))], NZERO),
])
def test_exceptional_and_zero_rows(pairs, expected):
    assert dot(pairs) == expected


def test_infinity_times_zero_is_nan():
    assert dot([(INF, 0), (one(1), one(1))]) == QNAN
    assert dot([(0x8000, INF ^ 0x8000)]) == QNAN


def test_overflow_threshold():
    largest = (2 ** 24 - 1) * TWO ** 104
    results = target_results([largest, largest + TWO ** 103, largest + TWO ** 103 + TWO ** 102,
                              -(largest + TWO ** 103), TWO ** 128, -TWO ** 128, largest + TWO ** 102,
                              -largest])
    assert results[0] == (0x7F7FFFFF, 0)
    assert results[1] == (0x7F7FFFFF, fp32(TWO ** 103))
    assert results[2] == PINF
    assert results[3] == (0xFF7FFFFF, fp32(-TWO ** 103))
    assert results[4] == PINF
    assert results[5] == NINF


# ties toward zero: x = T * 2^E with T odd and y half an ulp of x, same sign

def tie_even_split(total):
    negative = total < 0
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if TWO ** exponent > magnitude:
        exponent -= 1
    quantum = TWO ** (exponent - 23)
    below = (magnitude // quantum) * quantum
    head = below if (below / quantum) % 2 == 0 else below + quantum
    sign = -1 if negative else 1
    return fp32(sign * head), fp32(sign * (magnitude - head))


@pytest.mark.parametrize("significand, scale, sign", [
    ((1 << 23) + 1, 0, 1),
    ((1 << 23) + 1, -40, -1),
    ((1 << 24) - 1, 17, 1),
    ((1 << 24) - 1, -3, -1),
    (0xB4D3E7, -100, 1),
    (0xC00001, 90, -1),
])
def test_ties_toward_zero(significand, scale, sign):
    x = sign * significand * TWO ** scale
    y = sign * TWO ** (scale - 1)
    head, tail = target_results([x + y] + [POSITIVE_ZERO] * 7)[0]
    assert (head, tail) == (fp32(x), fp32(y))
    assert (head, tail) != tie_even_split(x + y)


def test_tie_with_even_significand_goes_down():
    x = ((1 << 23) + 2) * TWO ** 5
    y = -TWO ** 4
    assert target_results([x + y] + [POSITIVE_ZERO] * 7)[0] == (fp32(x + 2 * y), fp32(-y))
    assert target_results([x - y] + [POSITIVE_ZERO] * 7)[0] == (fp32(x), fp32(-y))


# carry-save wrap at full width (design review R1)

def accumulate_without_fold(record, chunk):
    # the failing design of the review: no fold, both words shifted as signed numbers
    width = model.WORD_BITS
    mask = (1 << width) - 1
    sum_value = model.signed(record.sum_word, width)
    carry_value = model.signed(record.carry_word, width)
    chunk_sum = model.signed(chunk.sum_word, model.CHUNK_BITS)
    distance = chunk.exponent - record.exponent
    if distance > 0:
        sum_value >>= distance
        carry_value >>= distance
        x_value, y_value = chunk_sum, chunk.carry_word
    else:
        x_value, y_value = chunk_sum >> -distance, chunk.carry_word >> -distance
    u, v = model.full_add(sum_value & mask, carry_value & mask, x_value & mask, width)
    new_sum, new_carry = model.full_add(u, v, y_value & mask, width)
    return model.Record(record.nan, record.pinf, record.ninf, record.nzero,
                        max(record.exponent, chunk.exponent), new_sum, new_carry)


def column_records(job, row, column):
    good = bad = model.IDENTITY
    for weights, activations in zip(job.weights, job.activations):
        for index in range(job.chunks):
            products = [model.multiply(activations[row][LANES * index + j], weights[LANES * index + j][column])
                        for j in range(LANES)]
            chunk = model.form_chunk(products)
            good = model.accumulate(good, chunk)
            bad = accumulate_without_fold(bad, chunk)
    return good, bad


@pytest.mark.parametrize("search", [dot_cases.wrap_single_pass, dot_cases.wrap_two_pass])
def test_wrap_case(search):
    job, wrapped = search()
    assert job.passes == 1 + (search is dot_cases.wrap_two_pass)
    results = model.run_job(job.rows, job.chunks, job.weights, job.activations)
    assert results == exact_ref.reference_results(job.rows, job.chunks, job.weights, job.activations)
    for row, column in wrapped:
        good, bad = column_records(job, row, column)
        assert good.lossless
        assert model.drain(good) == results[row][column]
        assert model.drain(bad) != model.drain(good)


# zeros

def test_cancellation_gives_positive_zero():
    value = bf16(0, 131, 0x2D)
    weight = bf16(1, 120, 0x55)
    assert dot([(value, weight), (value ^ 0x8000, weight)]) == PZERO
    assert dot([(value, weight)] + [NEUTRAL] * 9 + [(value ^ 0x8000, weight)]) == PZERO
    big = bf16(0, 140, 0x11)
    assert dot([(value, weight), (big, weight), (big ^ 0x8000, weight), (value, weight ^ 0x8000)]) == PZERO


def test_negative_zero_rows():
    pairs = [(0, bf16(1, 130, 5)), (0x8000, bf16(0, 1, 0)), (bf16(0, 0, 3), 0x8000), (0x8000, 0)]
    assert dot(pairs * 5) == NZERO
    assert dot(pairs * 5 + [(0x8000, 0x8000)]) == PZERO


def test_sign_of_zero_across_passes():
    weights = [[[one(-1)] * OUTPUTS] * LANES + [[0] * OUTPUTS] * (LANES * 255) for _ in range(3)]
    negative = [0] * LANES
    positive = [0x8000] * LANES
    for activations, expected in (
        ([negative, negative, negative], NZERO),
        ([negative, negative, positive], PZERO),
        ([positive, negative, negative], PZERO),
    ):
        results = model.run_job(1, 1, weights, [[row] for row in activations])
        assert results[0] == [expected] * OUTPUTS


# subnormals

def test_subnormal_inputs():
    pairs = [(bf16(0, 0, 0x15), bf16(0, 200, 0x31)), (bf16(1, 0, 0x7F), bf16(0, 200, 0x02)),
             (bf16(0, 1, 0x00), bf16(1, 199, 0x40))]
    head, tail = dot(pairs)
    total = sum(Fraction(exact_ref.bf16_float(a)) * Fraction(exact_ref.bf16_float(w)) for a, w in pairs)
    assert Fraction(exact_ref.bf16_float(head >> 16)) != 0
    assert (head, tail) == exact_ref.augmented_split(total)


def test_subnormal_results():
    results = target_results([5 * TWO ** -149, TWO ** -126 + TWO ** -148, 7 * TWO ** -150,
                              TWO ** -124 + 3 * TWO ** -150, -TWO ** -160, -TWO ** -150,
                              -(TWO ** -149 + TWO ** -151), (2 ** 23 - 1) * TWO ** -149])
    assert results[0] == (5, 0)
    assert results[1] == (0x00800002, 0)
    assert results[2] == (3, 0)
    assert results[3] == (0x01800000, 1)
    assert results[4] == NZERO
    assert results[5] == NZERO
    assert results[6] == (0x80000001, 0x80000000)
    assert results[7] == (0x007FFFFF, 0)


def test_tiny_products_underflow_with_sign():
    assert dot([(bf16(1, 0, 0x7F), bf16(0, 0, 0x7F))]) == NZERO
    assert dot([(bf16(0, 0, 0x7F), bf16(0, 0, 0x01))]) == PZERO


# bound of the words

@pytest.mark.parametrize("sign", [0, 1])
def test_worst_case_magnitude(sign):
    largest = bf16(sign, 130, 0x7F)
    chunk = model.form_chunk([model.multiply(largest, bf16(0, 131, 0x7F))] * LANES)
    record = model.IDENTITY
    for _ in range(model.MAX_PASSES * model.ENTRIES):
        record = model.accumulate(record, chunk)
    count = model.MAX_PASSES * model.ENTRIES * LANES
    assert record.value == (-1) ** sign * count * 255 * 255 << model.GUARD_BITS
    assert abs(record.value) < model.VALUE_BOUND
    model.accumulate(record, model.form_chunk([model.multiply(0, 0)] * LANES))
    total = (-1) ** sign * count * Fraction(255, 128) ** 2 * TWO ** 7
    assert model.drain(record) == exact_ref.augmented_split(total)


def test_worst_case_job():
    largest = bf16(0, 126, 0x7F)
    weights = [[[largest] * OUTPUTS] * (LANES * 256)] * model.MAX_PASSES
    activations = [[[largest] * (LANES * 256)]] * model.MAX_PASSES
    results = model.run_job(1, 256, weights, activations)
    total = model.MAX_PASSES * 256 * LANES * Fraction(255, 128) ** 2 * TWO ** -2
    assert results[0] == [exact_ref.augmented_split(total)] * OUTPUTS


# link formats

def test_weight_beat_layout():
    weights = [[(k * 8 + g) & 0xFFFF for g in range(OUTPUTS)] for k in range(LANES * 256)]
    beats = model.weight_beats(weights)
    assert len(beats) == 1024
    beat = 2 * 256 + 17
    for column in range(2):
        for j in range(LANES):
            assert (beats[beat] >> (128 * column + 16 * j)) & 0xFFFF == weights[8 * 17 + j][2 * 2 + column]
    assert model.unpack_weight_beats(beats) == weights


def test_activation_and_result_beats():
    activations = [[(row * 64 + k) for k in range(LANES * 3)] for row in range(3)]
    beats = model.activation_beats(activations, 3, 3, 0x7FC1)
    assert len(beats) == 5
    assert beats[0] & 0xFFFF == 0 and (beats[0] >> 128) & 0xFFFF == 8
    assert beats[4] >> 128 == model.pack_vector([0x7FC1] * LANES)
    assert model.unpack_activation_beats(beats, 3, 3) == activations
    results = [[(0x1000 + 16 * row + column, 0x2000 + 16 * row + column) for column in range(OUTPUTS)]
               for row in range(2)]
    beats = model.result_beats(results)
    assert len(beats) == 8
    assert beats[5] == 0x1012 | 0x2012 << 32 | 0x1013 << 64 | 0x2013 << 96
    assert model.unpack_result_beat(beats[5]) == [results[1][2], results[1][3]]
    assert model.job_word(128, 256, 16) == 0x000FFF7F


def test_record_fields():
    assert model.IDENTITY.pack() == 1 << 92
    record = model.Record(nan=True, nzero=False, exponent=0x155, sum_word=3, carry_word=5)
    assert record.pack() == 1 << 95 | 0x155 << 82 | 5 << 41 | 3
    assert model.unpack_record(record.pack()).pack() == record.pack()


# rounding in the alignment

def tiny_term_job(sign):
    # 1.0 in the first chunk, then one product of 2^-40 in each of the 4,095 chunks after it
    weight = bf16(0, 107, 0)
    weights = [[[weight] * OUTPUTS if k % LANES == 0 else [0] * OUTPUTS for k in range(LANES * 256)]] * 16
    activations = []
    for index in range(16):
        row = [0] * (LANES * 256)
        for chunk in range(256):
            row[LANES * chunk] = bf16(sign, 107, 0)
        if index == 0:
            row[0] = bf16(0, 147, 0)
        activations.append([row])
    return weights, activations


@pytest.mark.parametrize("sign", [0, 1])
def test_tiny_terms_do_not_drift(sign):
    weights, activations = tiny_term_job(sign)
    record = model.dot_records(1, 256, weights, activations)[0][0]
    total = 1 + (-1) ** sign * 4095 * TWO ** -40
    assert model.drain(record)[0] == exact_ref.augmented_split(total)[0] == 0x3F800000
    assert record.value << record.exponent == 1 << 275


def test_error_bound():
    # a row of 4,096 chunks whose exponents climb, so that both sides are shifted
    rng = __import__("random").Random(0x5EED)
    record = model.IDENTITY
    for step in range(4096):
        products = [model.multiply(bf16(rng.getrandbits(1), rng.randint(100, 100 + step // 40), rng.getrandbits(7)),
                                   bf16(rng.getrandbits(1), rng.randint(110, 130), rng.getrandbits(7)))
                    for _ in range(LANES)]
        record = model.accumulate(record, model.form_chunk(products))
        error = abs((record.value << record.exponent) - record.exact)
        assert error < 9 * (step + 1) << record.exponent


# register port

def package_revisions(path, added=False):
    text = (Path(__file__).resolve().parents[2] / path).read_text()
    prefix = r"^\+\s*" if added else r"^\s*"
    found = dict(re.findall(prefix + r"localparam logic \[7:0\] (\w+) = 8'd(\d+);", text, re.M))
    return int(found.get("BASE_REV", model.BASE_REV)), int(found["METAL_REV"])


def test_reset_reads():
    reads = model.reset_reads()
    assert reads[model.ADDR_ID] == 0x50445055
    assert reads[model.ADDR_REV] == 0x00000200
    assert [address for address, value in enumerate(reads) if value] == [model.ADDR_ID, model.ADDR_REV]


@pytest.mark.parametrize("metal, expected", [(0, 0x200), (1, 0x201), (0xFF, 0x2FF)])
def test_rev_fields(metal, expected):
    assert model.rev_value(metal) == expected
    assert model.rev_value(metal) >> 16 == 0


@pytest.mark.parametrize("base, metal, expected", [(1, 0, 0x100), (1, 1, 0x101), (2, 0, 0x200)])
def test_rev_table(base, metal, expected):
    assert model.rev_value(metal, base) == expected
    assert expected in model.REVISIONS


def test_rev_matches_packages():
    assert model.BASE_REV == 2
    assert package_revisions("rtl/dpu_rev_pkg.sv") == (model.BASE_REV, 0)


# START_LOST

START = (model.ADDR_CTRL, 1)


def lost(registers):
    return bool(registers.read(model.ADDR_STATUS) & model.STATUS_START_LOST)


def busy_registers(metal=0, base=model.BASE_REV):
    registers = model.RegisterFile(metal, base)
    assert registers.clock([START]) == "started"
    return registers


def test_start_while_busy_sets_start_lost():
    registers = busy_registers()
    assert not lost(registers)
    assert registers.clock([START]) == "lost"
    assert lost(registers)
    assert registers.read(model.ADDR_STATUS) & model.STATUS_BUSY


def test_start_lost_sticky_through_later_job():
    registers = busy_registers()
    registers.clock([START])
    registers.clock([(model.ADDR_ROWS, 5)])
    registers.clock(finish=True)
    registers.clock(drained=True, job_done=True)
    assert registers.clock([START]) == "started"
    registers.clock(finish=True)
    registers.clock(drained=True, job_done=True)
    assert lost(registers)
    assert registers.read(model.ADDR_JOBS) == 2


def test_start_lost_write_one_clears_write_zero_keeps():
    registers = busy_registers()
    registers.clock([START])
    registers.clock([(model.ADDR_STATUS, 0xFFFF_FFF7)])
    assert lost(registers)
    registers.clock([(model.ADDR_STATUS, model.STATUS_START_LOST)])
    assert not lost(registers)
    assert registers.read(model.ADDR_STATUS) & model.STATUS_BUSY


def test_start_lost_set_wins_over_clear():
    registers = busy_registers()
    assert registers.clock([START, (model.ADDR_STATUS, model.STATUS_START_LOST)]) == "lost"
    assert lost(registers)


@pytest.mark.parametrize("offset", [-2, -1, 0, 1, 2])
def test_start_as_busy_falls_has_one_outcome(offset):
    # offset 0 writes the START in the last busy cycle
    registers = busy_registers()
    outcomes = []
    for cycle in range(-3, 4):
        writes = [START] if cycle == offset else []
        outcome = registers.clock(writes, finish=cycle == 0)
        if outcome:
            outcomes.append(outcome)
    assert outcomes == ["lost" if offset <= 0 else "started"]
    assert lost(registers) == (offset <= 0)
    assert bool(registers.read(model.ADDR_STATUS) & model.STATUS_BUSY) == (offset > 0)


def test_core_reset_clears_start_lost():
    registers = busy_registers()
    registers.clock([START])
    registers.core_reset()
    assert registers.read(model.ADDR_STATUS) == 0
    assert [registers.read(address) for address in range(16)] == model.reset_reads()


def test_cfg_reset_keeps_start_lost():
    registers = busy_registers()
    registers.clock([START])
    registers.cfg_reset()
    assert lost(registers)


def test_release_1_2_reads_start_lost_as_zero():
    registers = busy_registers(metal=0, base=1)
    assert registers.clock([START]) == "lost"
    registers.clock([(model.ADDR_STATUS, 0)])
    assert registers.read(model.ADDR_STATUS) == model.STATUS_BUSY | model.STATUS_DRAIN
    assert registers.read(model.ADDR_REV) == 0x100
    assert model.RegisterFile(1, base=1).read(model.ADDR_REV) == 0x101


@pytest.mark.parametrize("metal", [0, 1, 0xFF])
def test_base_2_has_start_lost_at_every_metal_revision(metal):
    registers = busy_registers(metal=metal)
    assert registers.clock([START]) == "lost"
    assert lost(registers)
    assert registers.read(model.ADDR_REV) == 0x200 | metal
