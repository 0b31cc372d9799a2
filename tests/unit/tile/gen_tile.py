#!/usr/bin/env python3
"""Input beats and expected drain records for the tile testbench, written to the folder given."""

import random
import sys

M41 = (1 << 41) - 1
M28 = (1 << 28) - 1
IDENTITY = (1 << 92)


def decode(x):
    sign = x >> 15
    exp = (x >> 7) & 0xFF
    frac = x & 0x7F
    nan = exp == 255 and frac != 0
    inf = exp == 255 and frac == 0
    zero = exp == 0 and frac == 0
    sig = ((1 if exp else 0) << 7) | frac
    return sign, sig, max(exp, 1), nan, inf, zero


def product(a, w):
    sa, ma, ea, an, ai, az = decode(a)
    sw, mw, ew, wn, wi, wz = decode(w)
    nan = an or wn or (ai and wz) or (wi and az)
    inf = (ai or wi) and not nan
    if nan or inf:
        p = 0
        pe = 0
    else:
        p = ma * mw
        pe = ea + ew if p else 0
    return p, pe, sa ^ sw, nan, inf


def fa(x, y, z, mask):
    return x ^ y ^ z, (((x & y) | (x & z) | (y & z)) << 1) & mask


def chunk(products):
    ec = max(pe for _, pe, _, _, _ in products)
    terms = []
    count = 0
    for p, pe, sign, _, _ in products:
        shift = ec - pe
        a = ((p << 7) >> shift) if shift < 23 else 0
        neg = sign and a != 0
        count += neg
        terms.append((~a) & M28 if neg else a)
    t = terms
    s0, c0 = fa(t[0], t[1], t[2], M28)
    s1, c1 = fa(t[3], t[4], t[5], M28)
    s2, c2 = fa(t[6], t[7], count, M28)
    s3, c3 = fa(s0, c0, s1, M28)
    s4, c4 = fa(c1, s2, c2, M28)
    s5, c5 = fa(s3, c3, s4, M28)
    cs, cc = fa(s5, c5, c4, M28)
    cs = ((((cs >> 26) + (cc >> 26)) & 3) << 26) | (cs & ((1 << 26) - 1))
    cc &= (1 << 26) - 1
    flags = (
        any(n for _, _, _, n, _ in products),
        any(i and not s for _, _, s, _, i in products),
        any(i and s for _, _, s, _, i in products),
        all((not n) and (not i) and p == 0 and s for p, _, s, n, i in products),
    )
    return ec, cs, cc, flags


def signed(x, bits):
    return x - (1 << bits) if x >> (bits - 1) else x


def accumulate(record, ch):
    nan = (record >> 95) & 1
    pinf = (record >> 94) & 1
    ninf = (record >> 93) & 1
    nzero = (record >> 92) & 1
    e = (record >> 82) & 0x3FF
    c = (record >> 41) & M41
    s = record & M41
    ec, cs, cc, cflags = ch
    s = ((((s >> 39) + (c >> 39)) & 3) << 39) | (s & ((1 << 39) - 1))
    c &= (1 << 39) - 1
    d = ec - e
    x = signed(cs, 28) & M41
    y = cc
    first = second = 0
    if d > 0:
        e = ec
        first = (signed(s, 41) >> (d - 1)) & 1
        second = (c >> (d - 1)) & 1
        s = (signed(s, 41) >> d) & M41
        c = c >> d
    elif d < 0:
        first = (signed(x, 41) >> (-d - 1)) & 1
        second = (y >> (-d - 1)) & 1
        x = (signed(x, 41) >> (-d)) & M41
        y = y >> (-d)

    # the last bits shifted out round both words, in the free low carry bits
    u, v = fa(s, c, x, M41)
    s, c = fa(u, v | first, y, M41)
    c |= second
    nan |= cflags[0]
    pinf |= cflags[1]
    ninf |= cflags[2]
    nzero &= cflags[3]
    return (nan << 95) | (pinf << 94) | (ninf << 93) | (nzero << 92) | (e << 82) | (c << 41) | s


def bf16(rng, exp_lo, exp_hi):
    pick = rng.random()
    if pick < 0.04:
        return rng.choice([0x0000, 0x8000])
    if pick < 0.06:
        return rng.randrange(1, 128) | (rng.randrange(2) << 15)
    return (rng.randrange(2) << 15) | (rng.randrange(exp_lo, exp_hi) << 7) | rng.randrange(128)


class Bench:
    def __init__(self):
        self.cycles = []
        self.expect = []
        self.parked = {}
        self.last_beat = {}
        self.weights = [[0] * 16 for _ in range(256)]

    def beat(self, **fields):
        self.cycles.append(fields)

    def idle(self, n):
        for _ in range(n):
            self.beat()

    def load_weights(self, rng, entries, exp_lo, exp_hi):
        for e in entries:
            self.weights[e] = [bf16(rng, exp_lo, exp_hi) for _ in range(16)]
            data = 0
            for k, w in enumerate(self.weights[e]):
                data |= w << (16 * k)
            self.beat(wt_we=1, bc_chunk=e, bc_data=data)

    def row_products(self, vector, entry):
        columns = []
        for col in range(2):
            columns.append([product(vector[j], self.weights[entry][8 * col + j]) for j in range(8)])
        return columns

    def run_pass(self, rng, rows, chunks, first_pass, exp_lo, exp_hi, bubbles=0.0, drains=(), vector=None):
        drains = list(drains)
        for row in rows:
            records = [IDENTITY, IDENTITY] if first_pass else list(self.parked[row])
            # a row-switch read must come after the row's own write-back
            assert first_pass or len(self.cycles) - self.last_beat[row] > 8
            for c in range(chunks):
                while rng.random() < bubbles:
                    self.beat()
                if vector is None:
                    values = [bf16(rng, exp_lo, exp_hi) for _ in range(8)]
                else:
                    values = vector(c)
                for col, prods in enumerate(self.row_products(values, c)):
                    records[col] = accumulate(records[col], chunk(prods))
                data = 0
                for j, a in enumerate(values):
                    data |= a << (16 * j)
                fields = dict(bc_valid=1, bc_first=int(c == 0), bc_last=int(c == chunks - 1),
                              bc_pass_first=int(first_pass), bc_chunk=c, bc_row=row, bc_data=data)
                if c != 0 and drains:
                    drain_row = drains.pop(0)
                    fields.update(dr_req=1, dr_row=drain_row)
                    self.expect.append(self.parked[drain_row])
                self.beat(**fields)
            self.parked[row] = records
            self.last_beat[row] = len(self.cycles) - 1
        assert not drains

    def drain(self, rows):
        for row in rows:
            self.beat(dr_req=1, dr_row=row)
            self.expect.append(self.parked[row])

    def write(self, folder):
        layout = [("bc_valid", 1), ("bc_first", 1), ("bc_last", 1), ("bc_pass_first", 1), ("bc_chunk", 8),
                  ("bc_row", 7), ("bc_data", 256), ("wt_we", 1), ("dr_req", 1), ("dr_row", 7)]
        with open(f"{folder}/stim.hex", "w") as out:
            for fields in self.cycles:
                word = 0
                at = 0
                for name, width in layout:
                    word |= fields.get(name, 0) << at
                    at += width
                out.write(f"{word:071x}\n")
        with open(f"{folder}/expect.hex", "w") as out:
            for pair in self.expect:
                out.write(f"{(pair[1] << 96) | pair[0]:048x}\n")
        with open(f"{folder}/counts.hex", "w") as out:
            out.write(f"{len(self.cycles):08x}\n{len(self.expect):08x}\n")


def main():
    rng = random.Random(7)
    bench = Bench()
    bench.idle(4)

    # rows of three chunks over both banks, the second pass with bubbles
    rows_x = [0, 1, 2, 65, 66]
    bench.load_weights(rng, range(3), 110, 140)
    bench.run_pass(rng, rows_x, 3, True, 100, 150)
    bench.idle(3)
    bench.load_weights(rng, range(3), 125, 160)
    bench.run_pass(rng, rows_x, 3, False, 118, 170, bubbles=0.3)

    # rows of two chunks; the second pass drains the first rows between row switches
    rows_y = [10, 11, 12, 13, 70, 71, 72, 73]
    bench.idle(2)
    bench.load_weights(rng, range(2), 90, 160)
    bench.run_pass(rng, rows_y, 2, True, 100, 160)
    bench.idle(2)
    bench.load_weights(rng, range(2), 120, 135)
    bench.run_pass(rng, rows_y, 2, False, 60, 200, drains=rows_x)

    # one chunk per row, banks alternating, with specials
    rows_z = [r for pair in zip(range(20, 28), range(80, 88)) for r in pair]
    bench.idle(2)
    bench.load_weights(rng, range(1), 126, 129)
    bench.run_pass(rng, rows_z, 1, True, 126, 129)
    bench.load_weights(rng, range(1), 1, 250)
    bench.run_pass(rng, rows_z, 1, False, 1, 250)
    bench.weights[0][3] = 0x7F80
    bench.weights[0][12] = 0xFF80
    bench.beat(wt_we=1, bc_chunk=0, bc_data=sum(w << (16 * k) for k, w in enumerate(bench.weights[0])))
    bench.run_pass(rng, [30, 31, 95], 1, True, 100, 110)

    # negative zero kept only while every product is negative zero
    bench.load_weights(rng, range(2), 100, 110)
    for e in range(2):
        bench.weights[e] = [0x8000 | w for w in bench.weights[e]]
        bench.beat(wt_we=1, bc_chunk=e, bc_data=sum(w << (16 * k) for k, w in enumerate(bench.weights[e])))
    bench.run_pass(rng, [40, 41], 2, True, 0, 0, vector=lambda c: [0x0000] * 8)
    bench.idle(8)
    bench.run_pass(rng, [40], 2, False, 0, 0, vector=lambda c: [0x0000] * 7 + [0x8000])

    # one finite negative product among negative zeros, in each lane of a row
    lanes = [42 + j for j in range(8)]
    bench.run_pass(rng, lanes, 1, True, 0, 0, vector=lambda c: [0x0000] * 8)
    bench.idle(2)
    for j, row in enumerate(lanes):
        bench.run_pass(rng, [row], 1, False, 0, 0, vector=lambda c, j=j: [0x3F80 if k == j else 0x0000 for k in range(8)])

    bench.idle(12)
    bench.drain(rows_y + rows_z + [30, 31, 95, 40, 41] + lanes)
    bench.idle(8)
    bench.write(sys.argv[1])


if __name__ == "__main__":
    main()
