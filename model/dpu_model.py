from dataclasses import dataclass

LANES = 8
TILES = 4
COLUMNS = 2
OUTPUTS = TILES * COLUMNS
ENTRIES = 256
MAX_ROWS = 128
MAX_PASSES = 16

CHUNK_BITS = 28
WORD_BITS = 41
VALUE_BOUND = 1 << 38
GUARD_BITS = 7
EXP_BIAS = 275

QNAN32 = 0x7FC00000
PINF32 = 0x7F800000
NINF32 = 0xFF800000
NZERO32 = 0x80000000


def signed(word, width):
    word &= (1 << width) - 1
    return word - (1 << width) if word >> (width - 1) else word


def full_add(x, y, z, width):
    mask = (1 << width) - 1
    total = (x ^ y ^ z) & mask
    carry = (((x & y) | (x & z) | (y & z)) << 1) & mask
    return total, carry


def shift_out(word, distance):
    # shift right, and return the last bit shifted out, a sign bit beyond the word
    if distance == 0:
        return word, 0
    return word >> distance, (word >> (distance - 1)) & 1


def fold(sum_word, carry_word, width):
    low = (1 << (width - 2)) - 1
    top = ((sum_word >> (width - 2)) + (carry_word >> (width - 2))) & 3
    return (top << (width - 2)) | (sum_word & low), carry_word & low


# bf16 operands

def bf16_fields(bits):
    return (bits >> 15) & 1, (bits >> 7) & 0xFF, bits & 0x7F


def bf16_is_nan(bits):
    _, exponent, fraction = bf16_fields(bits)
    return exponent == 255 and fraction != 0


def bf16_is_inf(bits):
    _, exponent, fraction = bf16_fields(bits)
    return exponent == 255 and fraction == 0


def bf16_is_zero(bits):
    return bits & 0x7FFF == 0


def bf16_significand(bits):
    _, exponent, fraction = bf16_fields(bits)
    return ((exponent != 0) << 7) | fraction, max(exponent, 1)


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


# products

@dataclass(frozen=True)
class Product:
    sign: int
    p: int
    pe: int
    nan: bool
    inf: bool

    @property
    def negative_zero(self):
        return self.sign == 1 and self.p == 0 and not self.nan and not self.inf


def multiply(activation, weight):
    sign = ((activation ^ weight) >> 15) & 1
    infinite = bf16_is_inf(activation) or bf16_is_inf(weight)
    zero = bf16_is_zero(activation) or bf16_is_zero(weight)
    nan = bf16_is_nan(activation) or bf16_is_nan(weight) or (infinite and zero)
    if nan or infinite:
        return Product(sign, 0, 0, nan, not nan)
    m_a, ee_a = bf16_significand(activation)
    m_w, ee_w = bf16_significand(weight)
    p = m_a * m_w
    return Product(sign, p, ee_a + ee_w if p else 0, False, False)


# chunk of eight products (align_csa)

@dataclass(frozen=True)
class Chunk:
    exponent: int
    sum_word: int
    carry_word: int
    nan: bool
    pinf: bool
    ninf: bool
    nzero: bool
    exact: int

    @property
    def value(self):
        return signed(self.sum_word, CHUNK_BITS) + self.carry_word


def form_chunk(products):
    assert len(products) == LANES
    width = CHUNK_BITS
    exponent = max(product.pe for product in products)

    # alignment and sign
    terms = []
    negatives = 0
    aligned_sum = 0
    for product in products:
        shift = exponent - product.pe
        aligned = (product.p << GUARD_BITS) >> shift
        negative = product.sign == 1 and aligned != 0
        negatives += negative
        aligned_sum += -aligned if negative else aligned
        terms.append(~aligned & ((1 << width) - 1) if negative else aligned)

    # carry-save tree
    t = terms
    s0, c0 = full_add(t[0], t[1], t[2], width)
    s1, c1 = full_add(t[3], t[4], t[5], width)
    s2, c2 = full_add(t[6], t[7], negatives, width)
    s3, c3 = full_add(s0, c0, s1, width)
    s4, c4 = full_add(c1, s2, c2, width)
    s5, c5 = full_add(s3, c3, s4, width)
    sum_word, carry_word = full_add(s5, c5, c4, width)
    sum_word, carry_word = fold(sum_word, carry_word, width)

    exact = 0
    for product in products:
        exact += (-product.p if product.sign else product.p) << (product.pe + GUARD_BITS)

    chunk = Chunk(
        exponent=exponent,
        sum_word=sum_word,
        carry_word=carry_word,
        nan=any(product.nan for product in products),
        pinf=any(product.inf and not product.sign for product in products),
        ninf=any(product.inf and product.sign for product in products),
        nzero=all(product.negative_zero for product in products),
        exact=exact,
    )
    assert chunk.value == aligned_sum
    return chunk


# accumulator record (acc_loop)

@dataclass(frozen=True)
class Record:
    nan: bool = False
    pinf: bool = False
    ninf: bool = False
    nzero: bool = True
    exponent: int = 0
    sum_word: int = 0
    carry_word: int = 0
    value: int = 0
    exact: int = 0

    @property
    def lossless(self):
        return self.value << self.exponent == self.exact

    def pack(self):
        return ((self.nan << 95) | (self.pinf << 94) | (self.ninf << 93) | (self.nzero << 92)
                | (self.exponent << 82) | (self.carry_word << 41) | self.sum_word)


IDENTITY = Record()


def unpack_record(bits):
    # the trackers are unknown for a stored record, so take the word sum as the value
    sum_word = bits & ((1 << WORD_BITS) - 1)
    carry_word = (bits >> 41) & ((1 << WORD_BITS) - 1)
    exponent = (bits >> 82) & 0x3FF
    value = signed(sum_word + carry_word, WORD_BITS)
    return Record(bool(bits >> 95 & 1), bool(bits >> 94 & 1), bool(bits >> 93 & 1), bool(bits >> 92 & 1),
                  exponent, sum_word, carry_word, value, value << exponent)


def accumulate(record, chunk):
    width = WORD_BITS
    mask = (1 << width) - 1

    # carry fold
    sum_word, carry_word = fold(record.sum_word, record.carry_word, width)
    sum_value = signed(sum_word, width)
    assert sum_value + carry_word == record.value, "redundant words wrapped"
    assert abs(record.value) < VALUE_BOUND

    # alignment, keeping the last bit shifted out of each word
    chunk_sum = signed(chunk.sum_word, CHUNK_BITS)
    distance = chunk.exponent - record.exponent
    if distance > 0:
        exponent = chunk.exponent
        sum_value, round_first = shift_out(sum_value, distance)
        carry_value, round_second = shift_out(carry_word, distance)
        x_value = chunk_sum
        y_value = chunk.carry_word
    else:
        exponent = record.exponent
        carry_value = carry_word
        x_value, round_first = shift_out(chunk_sum, -distance)
        y_value, round_second = shift_out(chunk.carry_word, -distance)

    # 4:2 compression, the round bits in the free low bits of both carries
    u, v = full_add(sum_value & mask, carry_value & mask, x_value & mask, width)
    new_sum, new_carry = full_add(u, v | round_first, y_value & mask, width)
    new_carry |= round_second
    value = sum_value + carry_value + x_value + y_value + round_first + round_second
    assert signed(new_sum + new_carry, width) == value

    return Record(
        nan=record.nan or chunk.nan,
        pinf=record.pinf or chunk.pinf,
        ninf=record.ninf or chunk.ninf,
        nzero=record.nzero and chunk.nzero,
        exponent=exponent,
        sum_word=new_sum,
        carry_word=new_carry,
        value=value,
        exact=record.exact + chunk.exact,
    )


# fp32 rounding, ties toward zero

def round_fp32(magnitude, exponent):
    top = magnitude.bit_length() - 1 + exponent
    quantum = max(top - 23, -149)
    if exponent >= quantum:
        return magnitude << (exponent - quantum), quantum
    shift = quantum - exponent
    rounded = magnitude >> shift
    remainder = magnitude - (rounded << shift)
    if remainder > 1 << (shift - 1):
        rounded += 1
    return rounded, quantum


def encode_fp32(sign, magnitude, exponent):
    if magnitude == 0:
        return sign << 31
    length = magnitude.bit_length()
    top = length - 1 + exponent
    if top > 127:
        return None
    if top < -126:
        assert exponent == -149
        return (sign << 31) | magnitude
    if length > 24:
        significand = magnitude >> (length - 24)
    else:
        significand = magnitude << (24 - length)
    return (sign << 31) | ((top + 127) << 23) | (significand & 0x7FFFFF)


# drain (drain_norm)

def drain(record):
    if record.nan or (record.pinf and record.ninf):
        return QNAN32, QNAN32
    if record.pinf:
        return PINF32, PINF32
    if record.ninf:
        return NINF32, NINF32

    value = signed(record.sum_word + record.carry_word, WORD_BITS)
    if value == 0:
        zero = NZERO32 if record.nzero else 0
        return zero, zero

    sign = int(value < 0)
    magnitude = abs(value)
    exponent = record.exponent - EXP_BIAS
    head_magnitude, head_exponent = round_fp32(magnitude, exponent)
    head = encode_fp32(sign, head_magnitude, head_exponent)
    if head is None:
        infinity = NINF32 if sign else PINF32
        return infinity, infinity
    if head_magnitude == 0:
        return head, head

    low = min(exponent, head_exponent)
    rest = (magnitude << (exponent - low)) - (head_magnitude << (head_exponent - low))
    if rest == 0:
        return head, sign << 31
    tail_sign = sign ^ int(rest < 0)
    tail_magnitude, tail_exponent = round_fp32(abs(rest), low)
    if tail_magnitude == 0:
        return head, sign << 31
    return head, encode_fp32(tail_sign, tail_magnitude, tail_exponent)


# one job

def dot_records(rows, chunks, weights, activations):
    records = [[IDENTITY] * OUTPUTS for _ in range(rows)]
    for pass_weights, pass_activations in zip(weights, activations):
        for row in range(rows):
            vector_row = pass_activations[row]
            for chunk_index in range(chunks):
                vector = vector_row[LANES * chunk_index:LANES * (chunk_index + 1)]
                entries = pass_weights[LANES * chunk_index:LANES * (chunk_index + 1)]
                for column in range(OUTPUTS):
                    products = [multiply(vector[j], entries[j][column]) for j in range(LANES)]
                    records[row][column] = accumulate(records[row][column], form_chunk(products))
    return records


def run_job(rows, chunks, weights, activations):
    assert 1 <= rows <= MAX_ROWS and 1 <= chunks <= ENTRIES and 1 <= len(weights) <= MAX_PASSES
    assert len(weights) == len(activations)
    records = dot_records(rows, chunks, weights, activations)
    return [[drain(record) for record in row] for row in records]


# register port

ADDR_CTRL = 0
ADDR_ROWS = 1
ADDR_CHUNKS = 2
ADDR_PASSES = 3
ADDR_STATUS = 4
ADDR_JOBS = 5
ADDR_ID = 6
ADDR_REV = 7

ID_VALUE = 0x50445055
BASE_REV = 2

# REV of each release: base revision in bits 15:8, metal revision in bits 7:0
REVISIONS = {
    0x0100: "release 1.2",
    0x0101: "release 1.3",
    0x0200: "base revision 2 at metal revision 0",
}


def rev_value(metal=0, base=BASE_REV):
    assert 0 <= metal <= 0xFF and 1 <= base <= 0xFF
    return (base << 8) | metal


def has_start_lost(metal=0, base=BASE_REV):
    """START_LOST came with metal revision 1 of base revision 1 and is part of
    every metal revision of base revision 2."""
    return base >= 2 or metal >= 1


# every address as read after reset; ROWS, CHUNKS and PASSES hold their counts less one
def reset_reads(metal=0, base=BASE_REV):
    reads = [0] * 16
    reads[ADDR_ID] = ID_VALUE
    reads[ADDR_REV] = rev_value(metal, base)
    return reads


STATUS_BUSY = 1 << 0
STATUS_DRAIN = 1 << 1
STATUS_KIND_ERR = 1 << 2
STATUS_START_LOST = 1 << 3


class RegisterFile:
    """Core side of the register port, one clock() call per clk cycle.

    base and metal select the register map: START_LOST exists in base
    revision 2 and, in base revision 1, from metal revision 1.
    """

    def __init__(self, metal=0, base=BASE_REV):
        self.metal = metal
        self.base = base
        self.core_reset()

    def core_reset(self):
        self.rows_m1 = 0
        self.chunks_m1 = 0
        self.passes_m1 = 0
        self.kind_err = False
        self.start_lost = False
        self.jobs = 0
        self.busy = False
        self.draining = False

    def cfg_reset(self):
        # the handshake alone: the register file and the job carry on
        pass

    def read(self, address):
        if address == ADDR_ROWS:
            return self.rows_m1
        if address == ADDR_CHUNKS:
            return self.chunks_m1
        if address == ADDR_PASSES:
            return self.passes_m1
        if address == ADDR_STATUS:
            status = self.busy * STATUS_BUSY | (self.busy or self.draining) * STATUS_DRAIN
            status |= self.kind_err * STATUS_KIND_ERR
            if has_start_lost(self.metal, self.base):
                status |= self.start_lost * STATUS_START_LOST
            return status
        if address == ADDR_JOBS:
            return self.jobs
        return reset_reads(self.metal, self.base)[address]

    def clock(self, writes=(), kind_error=False, finish=False, drained=False, job_done=False):
        """Advance one cycle and return "started", "lost" or None for a START.

        writes lists the (address, data) pairs that take effect in this cycle.
        The port gives at most one, but the rules hold for any mix. finish
        makes this the sequencer's last busy cycle.
        """
        start = any(address == ADDR_CTRL and data & 1 for address, data in writes)
        clear = any(address == ADDR_STATUS for address, data in writes)
        outcome = None

        # fields
        for address, data in writes:
            if address == ADDR_ROWS:
                self.rows_m1 = data & 0x7F
            elif address == ADDR_CHUNKS:
                self.chunks_m1 = data & 0xFF
            elif address == ADDR_PASSES:
                self.passes_m1 = data & 0xF

        # sticky bits, a set wins over a clear
        clear_kind = clear and any(address == ADDR_STATUS and data & STATUS_KIND_ERR for address, data in writes)
        clear_lost = clear and any(address == ADDR_STATUS and data & STATUS_START_LOST for address, data in writes)
        if kind_error:
            self.kind_err = True
        elif clear_kind:
            self.kind_err = False
        if start and self.busy:
            self.start_lost = True
            outcome = "lost"
        elif clear_lost:
            self.start_lost = False

        # sequencer
        if start and not self.busy:
            self.busy = True
            self.draining = True
            outcome = "started"
        elif finish:
            self.busy = False
        if drained and not self.busy:
            self.draining = False
        if job_done:
            self.jobs = (self.jobs + 1) & 0xFFFF
        return outcome


# link formats

def job_word(rows, chunks, passes):
    return (rows - 1) | ((chunks - 1) << 8) | ((passes - 1) << 16)


def pack_vector(elements):
    assert len(elements) == LANES
    word = 0
    for j, element in enumerate(elements):
        word |= (element & 0xFFFF) << (16 * j)
    return word


def unpack_vector(word):
    return [(word >> (16 * j)) & 0xFFFF for j in range(LANES)]


def weight_beats(weights):
    beats = []
    for beat in range(TILES * ENTRIES):
        tile, entry = beat >> 8, beat & 0xFF
        data = 0
        for column in range(COLUMNS):
            lanes = [weights[LANES * entry + j][COLUMNS * tile + column] for j in range(LANES)]
            data |= pack_vector(lanes) << (128 * column)
        beats.append(data)
    return beats


def unpack_weight_beats(beats):
    assert len(beats) == TILES * ENTRIES
    weights = [[0] * OUTPUTS for _ in range(LANES * ENTRIES)]
    for beat, data in enumerate(beats):
        tile, entry = beat >> 8, beat & 0xFF
        for column in range(COLUMNS):
            for j, element in enumerate(unpack_vector(data >> (128 * column))):
                weights[LANES * entry + j][COLUMNS * tile + column] = element
    return weights


def activation_beats(activations, rows, chunks, filler):
    vectors = []
    for row in range(rows):
        for chunk_index in range(chunks):
            vectors.append(pack_vector(activations[row][LANES * chunk_index:LANES * (chunk_index + 1)]))
    if len(vectors) % 2:
        vectors.append(pack_vector([filler] * LANES))
    return [vectors[n] | (vectors[n + 1] << 128) for n in range(0, len(vectors), 2)]


def unpack_activation_beats(beats, rows, chunks):
    vectors = []
    for data in beats:
        vectors += [data & ((1 << 128) - 1), data >> 128]
    activations = []
    for row in range(rows):
        elements = []
        for chunk_index in range(chunks):
            elements += unpack_vector(vectors[row * chunks + chunk_index])
        activations.append(elements)
    return activations


def result_beats(results):
    beats = []
    for row in results:
        for beat in range(OUTPUTS // 2):
            low_head, low_tail = row[2 * beat]
            high_head, high_tail = row[2 * beat + 1]
            beats.append(low_head | (low_tail << 32) | (high_head << 64) | (high_tail << 96))
    return beats


def unpack_result_beat(beat):
    return [((beat >> (64 * half)) & 0xFFFFFFFF, (beat >> (64 * half + 32)) & 0xFFFFFFFF) for half in range(2)]


def job_beats(rows, chunks, weights, activations, filler=0):
    operands = []
    for pass_weights, pass_activations in zip(weights, activations):
        operands += [(1, data) for data in weight_beats(pass_weights)]
        operands += [(0, data) for data in activation_beats(pass_activations, rows, chunks, filler)]
    return operands, result_beats(run_job(rows, chunks, weights, activations))
