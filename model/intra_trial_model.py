#!/usr/bin/env python3
# Intra trial reference model

import sys

import numpy as np

# command kinds
KIND_DCT2 = 0
KIND_IMTS = 1
KIND_ISP_H = 2
KIND_ISP_V = 3
KIND_LFNST = 4

# rec_kind codes
REC_FINAL = 0
REC_ISP = 1
REC_ERROR = 2
REC_NONE = 3

# register offsets
REG_ID = 0x000
REG_STATUS = 0x004
REG_LAMBDA_T = 0x00C
REG_LAMBDA_J = 0x010
REG_REJECT_COUNT = 0x014
REG_TRIAL_COUNT = 0x018
REG_RATE_SIG = 0x040
REG_RATE_GT1 = 0x060
REG_TABLE_ADDR = 0x080
REG_TABLE_DATA = 0x084

ID_VALUE = 0x49545231
LAMBDA_DEFAULT = 0x0100
RATE_SIG_DEFAULT = 0x2808
RATE_GT1_DEFAULT = 0x1C0C

RATE_LIMIT = (1 << 20) - 1


# kernels

# DCT-2 phase table, index 1 to 32 in units of pi/64
DCT2_C = (None, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
          61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0)

# first row of each DST-7 matrix
DST7_S = {
    4: (29, 55, 74, 84),
    8: (17, 32, 46, 60, 71, 78, 85, 86),
    16: (8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88),
}


def fold(m):
    m = m % 128
    if m <= 32:
        return DCT2_C[m]
    if m <= 64:
        return -DCT2_C[64 - m]
    if m <= 96:
        return -DCT2_C[m - 64]
    return DCT2_C[128 - m]


def sfold(m, n):
    m = m % (4 * n + 2)
    if m == 0 or m == 2 * n + 1:
        return 0
    if m <= n:
        return DST7_S[n][m - 1]
    if m <= 2 * n:
        return DST7_S[n][2 * n + 1 - m - 1]
    return -sfold(m - 2 * n - 1, n)


def dct2_matrix(n):
    rows = []
    for k in range(n):
        if k == 0:
            rows.append([64] * n)
        else:
            rows.append([fold((2 * i + 1) * k * 32 // n) for i in range(n)])
    return np.array(rows, dtype=np.int64)


def dst7_matrix(n):
    if n not in DST7_S:
        raise ValueError("DST-7 is defined for 4, 8 and 16 points, not %d" % n)
    return np.array([[sfold((2 * k + 1) * (i + 1), n) for i in range(n)]
                     for k in range(n)], dtype=np.int64)


def kernel_matrix(n, dst):
    return dst7_matrix(n) if dst else dct2_matrix(n)


def kernel_rule(kind, log2w, log2h):
    """Return (dst_h, dst_v) for a transform block of the given size.

    For ISP kinds the size is the sub-partition's. DCT-2 and LFNST trials use
    DCT-2 both ways, implicit MTS and ISP use DST-7 on sides of 4 to 16.
    """
    if kind in (KIND_IMTS, KIND_ISP_H, KIND_ISP_V):
        return (2 <= log2w <= 4, 2 <= log2h <= 4)
    return (False, False)


def isp_subpartitions(kind, log2w, log2h):
    """Return the sub-partitions (x0, y0, width, height) of an ISP unit."""
    width = 1 << log2w
    height = 1 << log2h
    count = 2 if width * height <= 32 else 4
    if kind == KIND_ISP_H:
        step = height // count
        return [(0, i * step, width, step) for i in range(count)]
    step = width // count
    return [(i * step, 0, step, height) for i in range(count)]


def isp_legal(kind, log2w, log2h):
    return all(w >= 4 and h >= 4
               for _, _, w, h in isp_subpartitions(kind, log2w, log2h))


# primary transforms

def clip16(value):
    return np.clip(value, -32768, 32767)


def as_block(block, log2w, log2h):
    array = np.array(block, dtype=np.int64).reshape(1 << log2h, 1 << log2w)
    return array


def forward_rows(block, log2w, log2h, dst_h):
    x = as_block(block, log2w, log2h)
    a = kernel_matrix(1 << log2w, dst_h)
    shift = log2w + 1
    return clip16((x @ a.T + (1 << (shift - 1))) >> shift)


def forward_columns(rows, log2w, log2h, dst_v):
    t = as_block(rows, log2w, log2h)
    b = kernel_matrix(1 << log2h, dst_v)
    shift = log2h + 6
    return clip16((b @ t + (1 << (shift - 1))) >> shift)


def inverse_columns(coefficients, log2w, log2h, dst_v):
    c = as_block(coefficients, log2w, log2h)
    b = kernel_matrix(1 << log2h, dst_v)
    return clip16((b.T @ c + 64) >> 7)


def inverse_rows(columns, log2w, log2h, dst_h):
    u = as_block(columns, log2w, log2h)
    a = kernel_matrix(1 << log2w, dst_h)
    return clip16((u @ a + 512) >> 10)


def forward_transform(block, log2w, log2h, dst_h, dst_v):
    """Residual block (H rows of W) to coefficients C[m][k]."""
    rows = forward_rows(block, log2w, log2h, dst_h)
    return forward_columns(rows, log2w, log2h, dst_v)


def inverse_transform(coefficients, log2w, log2h, dst_h, dst_v):
    """Dequantized coefficients to the inverse output e[r][n]."""
    columns = inverse_columns(coefficients, log2w, log2h, dst_v)
    return inverse_rows(columns, log2w, log2h, dst_h)


# LFNST

def lfnst_size(log2w, log2h):
    return 16 if min(log2w, log2h) == 2 else 48


def lfnst_positions(n):
    """Block positions (row, column) of v[0] to v[n-1]."""
    positions = [(y, x) for y in range(4) for x in range(4)]
    if n == 48:
        positions += [(y, 4 + x) for y in range(4) for x in range(4)]
        positions += [(4 + y, x) for y in range(4) for x in range(4)]
    return positions


def lfnst_kept(log2w, log2h):
    """Raster positions of the top-left group that the forward LFNST keeps."""
    if (log2w, log2h) in ((2, 2), (3, 3)):
        return (0, 1, 2, 4, 5, 8, 9, 12)
    return tuple(range(16))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def lfnst_kernel(table, lfnst_set, candidate, n):
    """Kernel K[i][j] (16 rows, n columns) from the 256 table words."""
    base = 32 * (2 * lfnst_set + candidate) + (0 if n == 16 else 8)
    kernel = np.zeros((16, n), dtype=np.int64)
    for w in range(n // 2):
        word = table[base + w]
        for b in range(32):
            coefficient = signed8(word >> (8 * b))
            if b < 16:
                kernel[b][2 * w] = coefficient
            else:
                kernel[b - 16][2 * w + 1] = coefficient
    return kernel


def lfnst_table_words(kernels):
    """Pack kernels[(set, candidate, n)] into 256 table words."""
    table = [0] * 256
    for (lfnst_set, candidate, n), kernel in kernels.items():
        base = 32 * (2 * lfnst_set + candidate) + (0 if n == 16 else 8)
        for w in range(n // 2):
            word = 0
            for b in range(32):
                value = kernel[b][2 * w] if b < 16 else kernel[b - 16][2 * w + 1]
                word |= (int(value) & 0xFF) << (8 * b)
            table[base + w] = word
    return table


def lfnst_forward(coefficients, log2w, log2h, kernel):
    """Forward LFNST of the column-pass output. Returns the whole block."""
    c = as_block(coefficients, log2w, log2h)
    n = lfnst_size(log2w, log2h)
    k = np.array(kernel, dtype=np.int64).reshape(16, n)
    positions = lfnst_positions(n)
    v = np.array([c[r][x] for r, x in positions], dtype=np.int64)
    y = clip16((k @ v + 64) >> 7)
    out = np.zeros_like(c)
    for i in lfnst_kept(log2w, log2h):
        out[i // 4][i % 4] = y[i]
    return out


def lfnst_inverse(coefficients, log2w, log2h, kernel):
    """Inverse LFNST of the dequantized top-left group. Returns the whole block."""
    c = as_block(coefficients, log2w, log2h)
    n = lfnst_size(log2w, log2h)
    k = np.array(kernel, dtype=np.int64).reshape(16, n)
    y = np.array([c[i // 4][i % 4] for i in range(16)], dtype=np.int64)
    z = clip16((k.T @ y + 64) >> 7)
    out = np.zeros_like(c)
    for j, (r, x) in enumerate(lfnst_positions(n)):
        out[r][x] = z[j]
    return out


# dependent quantizer

# rows 0 and 1 by rectNonTsFlag, columns by q mod 6
QS = ((26214, 23302, 20560, 18396, 16384, 14564),
      (18396, 16384, 14564, 13107, 11651, 10280))
LS = ((40, 45, 51, 57, 64, 72),
      (57, 64, 72, 80, 90, 102))

# next state from state s with a level of parity b
TRANSITION = ((0, 2), (2, 0), (1, 3), (3, 1))

# incoming branches of each next state, first one wins a tie
BRANCHES = (((0, 0), (1, 1)),
            ((2, 0), (3, 1)),
            ((0, 1), (1, 0)),
            ((2, 1), (3, 0)))


def diagonal_order(width, height):
    """Points (x, y) of a width x height grid in diagonal order."""
    order = []
    for d in range(width + height - 1):
        for y in range(min(d, height - 1), -1, -1):
            x = d - y
            if x < width:
                order.append((x, y))
    return order


def scan_order(log2w, log2h, lfnst=False):
    """Processing order: list of groups, each a list of block points (x, y)."""
    if lfnst:
        groups = [(0, 0)]
    else:
        groups = list(reversed(diagonal_order((1 << log2w) // 4, (1 << log2h) // 4)))
    inner = list(reversed(diagonal_order(4, 4)))
    return [[(4 * gx + x, 4 * gy + y) for x, y in inner] for gx, gy in groups]


def scaling(qp, log2w, log2h):
    """Row, q mod 6, q div 6, bdShift and e of a W x H transform block at qp (QpY)."""
    q = qp + 13
    total = log2w + log2h
    row = total & 1
    bd_shift = 6 + row + (total >> 1)
    return row, q % 6, q // 6, bd_shift, q // 6 + 10 - bd_shift


def scaled_magnitude(c, qp, log2w, log2h):
    row, column, _, _, e = scaling(qp, log2w, log2h)
    return min((abs(int(c)) * QS[row][column]) >> (10 + e), 262143)


def dequantize(level, quantizer, qp, log2w, log2h):
    """H.266 clause 8.7.3, flat scaling list, dependent quantization, bit depth 10."""
    row, column, div, bd_shift, _ = scaling(qp, log2w, log2h)
    i = reconstruction_index(abs(level), quantizer)
    dz = -i if level < 0 else i
    ls = (16 * LS[row][column]) << div
    return max(-32768, min(32767, (dz * ls + (1 << (bd_shift - 1))) >> bd_shift))


def dequantize_rewritten(level, quantizer, qp, log2w, log2h):
    """The same value as the quantizer computes it, from the magnitude."""
    row, column, _, _, e = scaling(qp, log2w, log2h)
    i = reconstruction_index(abs(level), quantizer)
    negative = 1 if level < 0 else 0
    magnitude = min(32767 + negative, (((i * LS[row][column]) << e) + 32 - negative) >> 6)
    return -magnitude if negative else magnitude


def reconstruction_index(k, quantizer):
    if quantizer == 0:
        return 2 * k
    return 2 * k - 1 if k > 0 else 0


def candidates(u, quantizer):
    """(even, odd) candidate levels."""
    lo = (u >> 5) if quantizer == 0 else ((u + 16) >> 5)
    return (lo, lo + 1) if lo % 2 == 0 else (lo + 1, lo)


def distortion(u, i):
    d = u - 16 * i
    if abs(d) >= 1024:
        return 65535
    return (d * d) >> 4


def level_rate(k, sc, gc, rate_sig, rate_gt1):
    """Rate of magnitude k in 1/16 bit."""
    if k == 0:
        return rate_sig[sc] & 0xFF
    rate = ((rate_sig[sc] >> 8) & 0xFF) + 16
    if k == 1:
        return rate + (rate_gt1[gc] & 0xFF)
    return rate + ((rate_gt1[gc] >> 8) & 0xFF) + 32 * ((k - 1).bit_length() - 1) + 16


def branch_metric(u, k, quantizer, nz, lambda_t, rate_sig, rate_gt1):
    rate = level_rate(k, 3 * quantizer + nz, nz, rate_sig, rate_gt1)
    return min(65535, distortion(u, reconstruction_index(k, quantizer))
               + ((lambda_t * rate) >> 8))


def neighbour_count(local, x, y):
    """Non-zero right and lower neighbours inside the 4x4 group."""
    count = 0
    if x < 3 and local.get((x + 1, y), 0) != 0:
        count += 1
    if y < 3 and local.get((x, y + 1), 0) != 0:
        count += 1
    return count


def trellis_group(us, points, start, lambda_t, rate_sig, rate_gt1, forced=()):
    """Run one group. Returns (magnitudes in processing order, end state, metric).

    At the points in forced only the even branch with level 0 is allowed.
    """
    metric = [0] * 4
    valid = [s == start for s in range(4)]
    paths = [[] for _ in range(4)]
    local = [dict() for _ in range(4)]

    for u, (x, y) in zip(us, points):
        lx, ly = x % 4, y % 4

        # pick each state's branch levels
        options = []
        for s in range(4):
            if not valid[s]:
                options.append(None)
                continue
            quantizer = s >> 1
            nz = neighbour_count(local[s], lx, ly)
            even, odd = candidates(u, quantizer)
            bm_odd = branch_metric(u, odd, quantizer, nz, lambda_t, rate_sig, rate_gt1)
            bm_zero = branch_metric(u, 0, quantizer, nz, lambda_t, rate_sig, rate_gt1)
            level_even, bm_even = 0, bm_zero
            if (x, y) in forced:
                options.append(((0, bm_zero), None))
                continue
            if even != 0:
                bm_e = branch_metric(u, even, quantizer, nz, lambda_t, rate_sig, rate_gt1)
                if bm_e < bm_zero:
                    level_even, bm_even = even, bm_e
            options.append(((level_even, bm_even), (odd, bm_odd)))

        # add, compare, select
        new_metric = [0] * 4
        new_valid = [False] * 4
        new_paths = [None] * 4
        new_local = [None] * 4
        for target in range(4):
            best = None
            for source, parity in BRANCHES[target]:
                if options[source] is None or options[source][parity] is None:
                    continue
                level, bm = options[source][parity]
                total = metric[source] + bm
                if best is None or total < best[0]:
                    best = (total, source, level)
            if best is None:
                continue
            total, source, level = best
            new_metric[target] = total
            new_valid[target] = True
            new_paths[target] = paths[source] + [level]
            new_local[target] = dict(local[source])
            new_local[target][(lx, ly)] = level
        metric, valid, paths, local = new_metric, new_valid, new_paths, new_local

    end = min((s for s in range(4) if valid[s]), key=lambda s: (metric[s], s))
    return paths[end], end, metric[end]


def replay(levels, log2w, log2h, qp, rate_sig, rate_gt1, lfnst=False):
    """Decoder-side replay: dequantized block, rate and the state before each level."""
    width = 1 << log2w
    height = 1 << log2h
    levels = as_block(levels, log2w, log2h)
    dequantized = np.zeros((height, width), dtype=np.int64)
    state = 0
    rate = 0
    states = []
    for points in scan_order(log2w, log2h, lfnst):
        for x, y in points:
            level = int(levels[y][x])
            k = abs(level)
            quantizer = state >> 1
            nz = 0
            if x % 4 < 3 and levels[y][x + 1] != 0:
                nz += 1
            if y % 4 < 3 and levels[y + 1][x] != 0:
                nz += 1
            rate += level_rate(k, 3 * quantizer + nz, nz, rate_sig, rate_gt1)
            dequantized[y][x] = dequantize(level, quantizer, qp, log2w, log2h)
            states.append(state)
            state = TRANSITION[state][k & 1]
    return dequantized, min(rate, RATE_LIMIT), states, state


def lfnst_forced(log2w, log2h, lfnst):
    """Points of the top-left group that get level 0 because the forward LFNST drops them."""
    if not lfnst:
        return ()
    kept = lfnst_kept(log2w, log2h)
    return tuple((i % 4, i // 4) for i in range(16) if i not in kept)


def quantize(coefficients, log2w, log2h, qp, lambda_t, rate_sig, rate_gt1, lfnst=False):
    """Dependent quantization of one transform block.

    rate_sig and rate_gt1 are the six and three register values. Returns
    (levels, dequantized, rate) with levels and dequantized as H x W arrays.
    """
    c = as_block(coefficients, log2w, log2h)
    levels = np.zeros_like(c)
    start = 0
    forced = lfnst_forced(log2w, log2h, lfnst)
    for points in scan_order(log2w, log2h, lfnst):
        us = [scaled_magnitude(c[y][x], qp, log2w, log2h) for x, y in points]
        magnitudes, start, _ = trellis_group(us, points, start, lambda_t, rate_sig, rate_gt1,
                                             forced)

        # sign of the coefficient, zero counts as positive
        for (x, y), k in zip(points, magnitudes):
            levels[y][x] = -k if c[y][x] < 0 else k

    dequantized, rate, _, _ = replay(levels, log2w, log2h, qp, rate_sig, rate_gt1, lfnst)
    return levels, dequantized, rate


# reconstruction and cost

def reconstruct(prediction, inverse_output):
    p = np.array(prediction, dtype=np.int64)
    e = np.array(inverse_output, dtype=np.int64).reshape(p.shape)
    return np.clip(p + e, 0, 1023)


def sse(prediction, residual, rec):
    p = np.array(prediction, dtype=np.int64)
    x = np.array(residual, dtype=np.int64).reshape(p.shape)
    r = np.array(rec, dtype=np.int64).reshape(p.shape)
    return int(((p + x - r) ** 2).sum())


def cost(prediction, residual, rec, rate, lambda_j):
    """Cost J of one transform block. ISP trials add their sub-partitions' costs."""
    return sse(prediction, residual, rec) + ((lambda_j * rate) >> 8)


class Registers:
    def __init__(self):
        self.lambda_t = LAMBDA_DEFAULT
        self.lambda_j = LAMBDA_DEFAULT
        self.rate_sig = [RATE_SIG_DEFAULT] * 6
        self.rate_gt1 = [RATE_GT1_DEFAULT] * 3


def transform_block(residual, prediction, log2w, log2h, dst_h, dst_v, qp, registers,
                    kernel=None):
    """One whole block through forward, quantization, inverse and reconstruction.

    kernel is the LFNST kernel for an LFNST trial and None otherwise.
    """
    coefficients = forward_transform(residual, log2w, log2h, dst_h, dst_v)
    lfnst = kernel is not None
    if lfnst:
        coefficients = lfnst_forward(coefficients, log2w, log2h, kernel)
    levels, dequantized, rate = quantize(coefficients, log2w, log2h, qp,
                                         registers.lambda_t, registers.rate_sig,
                                         registers.rate_gt1, lfnst)
    inverse_input = dequantized
    if lfnst:
        inverse_input = lfnst_inverse(dequantized, log2w, log2h, kernel)
    inverse_output = inverse_transform(inverse_input, log2w, log2h, dst_h, dst_v)
    prediction = as_block(prediction, log2w, log2h)
    rec = reconstruct(prediction, inverse_output)
    return {
        "coefficients": coefficients,
        "levels": levels,
        "dequantized": dequantized,
        "inverse_input": inverse_input,
        "rate": rate,
        "inverse": inverse_output,
        "rec": rec,
        "sse": sse(prediction, residual, rec),
        "cost": cost(prediction, residual, rec, rate, registers.lambda_j),
    }


# ports and beats

def decode_command(command):
    return {
        "kind": command & 7,
        "log2w": (command >> 3) & 7,
        "log2h": (command >> 6) & 7,
        "open": (command >> 9) & 1,
        "close": (command >> 10) & 1,
        "candidate": (command >> 11) & 1,
        "lfnst_set": (command >> 12) & 3,
        "qp": (command >> 14) & 63,
        "tag": (command >> 20) & 15,
    }


def encode_command(kind, log2w, log2h, open_unit=0, close=0, candidate=0, lfnst_set=0,
                   qp=0, tag=0):
    return (kind | (log2w << 3) | (log2h << 6) | (open_unit << 9) | (close << 10)
            | (candidate << 11) | (lfnst_set << 12) | (qp << 14) | (tag << 20))


def pack_residual(samples):
    word = 0
    for i, sample in enumerate(samples):
        if not -1024 <= sample <= 1023:
            raise ValueError("residual sample %d out of 11 bits" % sample)
        word |= (int(sample) & 0x7FF) << (11 * i)
    return word


def pack_samples(samples):
    word = 0
    for i, sample in enumerate(samples):
        if not 0 <= sample <= 1023:
            raise ValueError("sample %d out of 10 bits" % sample)
        word |= int(sample) << (10 * i)
    return word


def pack_rec(beat):
    kind, tag, last, samples = beat
    return (kind << 85) | (tag << 81) | (last << 80) | pack_samples(samples)


def pack_lvl(beat):
    none, last, tag, pos, levels = beat
    word = 0
    for i, level in enumerate(levels):
        word |= (int(level) & 0xFFFF) << (16 * i)
    return (none << 79) | (last << 78) | (tag << 74) | (pos << 64) | word


def to_beats(block):
    flat = [int(v) for v in np.array(block).reshape(-1)]
    return [flat[i:i + 8] for i in range(0, len(flat), 8)]


def from_beats(beats, width, height):
    flat = [v for beat in beats for v in beat]
    return np.array(flat, dtype=np.int64).reshape(height, width)


class BeatList:
    """Stream source over a fixed list of beats."""

    def __init__(self, beats):
        self.beats = list(beats)
        self.position = 0

    def take(self, count, request):
        if self.position + count > len(self.beats):
            raise ValueError("stream ends before command %d needs %d beats"
                             % (request["command"], count))
        beats = self.beats[self.position:self.position + count]
        self.position += count
        return beats


class Unit:
    def __init__(self, log2w, log2h, residual):
        self.log2w = log2w
        self.log2h = log2h
        self.residual = residual
        self.trials = []


class IntraTrial:
    """Block-level model: register writes, commands and streams in, rec_ and lvl_ beats out."""

    def __init__(self):
        self.registers = Registers()
        self.table = [0] * 256
        self.table_ready = False
        self.table_addr = 0
        self.table_part = 0
        self.table_stage = [0] * 8
        self.reset_core()

    def reset_core(self):
        self.unit = None
        self.reject_count = 0
        self.trial_count = 0
        self.table_ready = False
        self.rec = []
        self.lvl = []
        self.res_stream = []
        self.prd_stream = []
        self.res_gate = []
        self.prd_gate = []
        self.log = []

    # registers
    def write(self, addr, data):
        addr &= 0xFFF
        data &= 0xFFFFFFFF
        if addr == REG_LAMBDA_T:
            self.registers.lambda_t = data & 0xFFFF
        elif addr == REG_LAMBDA_J:
            self.registers.lambda_j = data & 0xFFFF
        elif REG_RATE_SIG <= addr < REG_RATE_SIG + 24 and addr % 4 == 0:
            self.registers.rate_sig[(addr - REG_RATE_SIG) // 4] = data & 0xFFFF
        elif REG_RATE_GT1 <= addr < REG_RATE_GT1 + 12 and addr % 4 == 0:
            self.registers.rate_gt1[(addr - REG_RATE_GT1) // 4] = data & 0xFFFF
        elif addr == REG_TABLE_ADDR:
            self.table_addr = data & 0xFF
            self.table_part = 0
        elif addr == REG_TABLE_DATA:
            self.table_stage[self.table_part] = data
            self.table_part += 1
            if self.table_part == 8:
                word = 0
                for part, value in enumerate(self.table_stage):
                    word |= value << (32 * part)
                self.table[self.table_addr] = word
                self.table_ready = self.table_addr == 255
                self.table_addr = (self.table_addr + 1) & 0xFF
                self.table_part = 0

    def read(self, addr):
        addr &= 0xFFF
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_STATUS:
            return int(self.table_ready)
        if addr == REG_LAMBDA_T:
            return self.registers.lambda_t
        if addr == REG_LAMBDA_J:
            return self.registers.lambda_j
        if addr == REG_REJECT_COUNT:
            return self.reject_count & 0xFFFF
        if addr == REG_TRIAL_COUNT:
            return self.trial_count & 0xFFFF
        if REG_RATE_SIG <= addr < REG_RATE_SIG + 24 and addr % 4 == 0:
            return self.registers.rate_sig[(addr - REG_RATE_SIG) // 4]
        if REG_RATE_GT1 <= addr < REG_RATE_GT1 + 12 and addr % 4 == 0:
            return self.registers.rate_gt1[(addr - REG_RATE_GT1) // 4]
        if addr == REG_TABLE_ADDR:
            return self.table_addr
        return 0

    # streams
    def run(self, commands, residual, prediction):
        residual_source = BeatList(residual)
        prediction_source = BeatList(prediction)
        for command in commands:
            self.command(command, residual_source.take, prediction_source.take)
        if residual_source.position != len(residual_source.beats):
            raise ValueError("%d residual beats left over"
                             % (len(residual_source.beats) - residual_source.position))
        if prediction_source.position != len(prediction_source.beats):
            raise ValueError("%d prediction beats left over"
                             % (len(prediction_source.beats) - prediction_source.position))
        return self.rec, self.lvl

    def take(self, source, stream, gates, count, request, gate):
        beats = source(count, request)
        if len(beats) != count:
            raise ValueError("command %d got %d beats, needs %d"
                             % (request["command"], len(beats), count))
        stream.extend(beats)
        gates.extend([gate] * count)
        return beats

    def command(self, command, take_residual, take_prediction):
        """Consume one command's beats and append its rec_ and lvl_ beats."""
        f = decode_command(command)
        index = len(self.log)
        kind, log2w, log2h, tag = f["kind"], f["log2w"], f["log2h"], f["tag"]
        sizes_ok = 2 <= log2w <= 5 and 2 <= log2h <= 5
        width, height = 1 << log2w, 1 << log2h
        entry = dict(f, command=command, index=index, accepted=False, reason=None,
                     cost=None, closes=False, winner=None)
        self.log.append(entry)

        # open or check the unit
        in_unit = False
        if f["open"]:
            if sizes_ok:
                request = {"command": index, "what": "unit residual",
                           "shape": (0, 0, width, height)}
                beats = self.take(take_residual, self.res_stream, self.res_gate,
                                  width * height // 8, request, 0)
            if self.unit is not None:
                entry["reason"] = "open while a unit is open"
            elif not sizes_ok:
                entry["reason"] = "size field"
            else:
                self.unit = Unit(log2w, log2h, from_beats(beats, width, height))
                in_unit = True
        elif self.unit is None:
            entry["reason"] = "no open unit"
        else:
            in_unit = True
            if (log2w, log2h) != (self.unit.log2w, self.unit.log2h):
                entry["reason"] = "size differs from the open unit" if sizes_ok else "size field"

        # remaining rules
        isp = kind in (KIND_ISP_H, KIND_ISP_V)
        if entry["reason"] is None:
            if kind > KIND_LFNST:
                entry["reason"] = "reserved kind"
            elif isp and not isp_legal(kind, log2w, log2h):
                entry["reason"] = "ISP side below 4"
            elif kind == KIND_LFNST and not self.table_ready:
                entry["reason"] = "LFNST table not ready"
        accepted = entry["reason"] is None
        entry["accepted"] = accepted

        # run the trial or return its error completion
        if sizes_ok and isp:
            self.isp_trial(entry, take_residual, take_prediction)
        else:
            if sizes_ok and kind in (KIND_DCT2, KIND_IMTS, KIND_LFNST):
                request = {"command": index, "what": "unit prediction",
                           "shape": (0, 0, width, height)}
                beats = self.take(take_prediction, self.prd_stream, self.prd_gate,
                                  width * height // 8, request, 0)
            if accepted:
                self.plain_trial(entry, from_beats(beats, width, height))
            else:
                self.rec.append((REC_ERROR, tag, 1, [0] * 8))

        if accepted:
            self.trial_count += 1
        else:
            self.reject_count += 1

        # close the unit
        if f["close"] and in_unit:
            entry["closes"] = True
            self.close_unit(entry)
            self.unit = None
        return entry

    def plain_trial(self, entry, prediction):
        kind, log2w, log2h = entry["kind"], entry["log2w"], entry["log2h"]
        dst_h, dst_v = kernel_rule(kind, log2w, log2h)
        kernel = None
        if kind == KIND_LFNST:
            kernel = lfnst_kernel(self.table, entry["lfnst_set"], entry["candidate"],
                                  lfnst_size(log2w, log2h))
        result = transform_block(self.unit.residual, prediction, log2w, log2h, dst_h, dst_v,
                                 entry["qp"], self.registers, kernel)
        entry["cost"] = result["cost"]
        entry["rate"] = [result["rate"]]
        entry["sse"] = [result["sse"]]
        shape = (0, 0, 1 << log2w, 1 << log2h)
        self.unit.trials.append((entry, [(shape, result["rec"], result["levels"])]))

    def isp_trial(self, entry, take_residual, take_prediction):
        kind, log2w, log2h, tag = entry["kind"], entry["log2w"], entry["log2h"], entry["tag"]
        accepted = entry["accepted"]
        parts = []
        entry["rate"] = []
        entry["sse"] = []
        total = 0
        returned = None
        for k, shape in enumerate(isp_subpartitions(kind, log2w, log2h)):
            w, h = shape[2], shape[3]

            # wait for the previous sub-partition's return
            gate = len(self.rec) if k > 0 else 0
            request = {"command": entry["index"], "what": "sub-partition", "sp": k,
                       "shape": shape, "previous": returned}
            residual_beats = self.take(take_residual, self.res_stream, self.res_gate,
                                       w * h // 8, request, gate)
            prediction_beats = self.take(take_prediction, self.prd_stream, self.prd_gate,
                                         w * h // 8, request, gate)
            prediction = from_beats(prediction_beats, w, h)
            if not accepted:
                returned = prediction
                beats = to_beats(prediction)
                for b, beat in enumerate(beats):
                    self.rec.append((REC_ERROR, tag, int(b == len(beats) - 1), beat))
                continue

            residual = from_beats(residual_beats, w, h)
            lw, lh = w.bit_length() - 1, h.bit_length() - 1
            dst_h, dst_v = kernel_rule(kind, lw, lh)
            result = transform_block(residual, prediction, lw, lh, dst_h, dst_v,
                                     entry["qp"], self.registers)
            entry["rate"].append(result["rate"])
            entry["sse"].append(result["sse"])
            parts.append((shape, result["rec"], result["levels"]))
            returned = result["rec"]
            beats = to_beats(result["rec"])
            for b, beat in enumerate(beats):
                self.rec.append((REC_ISP, tag, int(b == len(beats) - 1), beat))

        if accepted:
            # the trial's rate is summed over its sub-partitions before the weight is applied
            rate = min(sum(entry["rate"]), RATE_LIMIT)
            entry["cost"] = sum(entry["sse"]) + ((self.registers.lambda_j * rate) >> 8)
            self.unit.trials.append((entry, parts))

    def close_unit(self, entry):
        tag = entry["tag"]
        if not self.unit.trials:
            entry["winner"] = None
            self.rec.append((REC_NONE, tag, 1, [0] * 8))
            self.lvl.append((1, 1, tag, 0, [0] * 4))
            return

        # earliest lowest cost wins
        best_entry, parts = self.unit.trials[0]
        for trial_entry, trial_parts in self.unit.trials[1:]:
            if trial_entry["cost"] < best_entry["cost"]:
                best_entry, parts = trial_entry, trial_parts
        entry["winner"] = best_entry["index"]
        winner_tag = best_entry["tag"]
        width = 1 << self.unit.log2w

        # final reconstruction
        beats = [beat for _, rec, _ in parts for beat in to_beats(rec)]
        for b, beat in enumerate(beats):
            self.rec.append((REC_FINAL, winner_tag, int(b == len(beats) - 1), beat))

        # levels by sub-partition, group, row
        rows = []
        for (x0, y0, w, h), _, levels in parts:
            for gy in range(h // 4):
                for gx in range(w // 4):
                    for r in range(4):
                        y = 4 * gy + r
                        x = 4 * gx
                        position = (y0 + y) * width + x0 + x
                        rows.append((position, [int(v) for v in levels[y][x:x + 4]]))
        for b, (position, values) in enumerate(rows):
            self.lvl.append((0, int(b == len(rows) - 1), winner_tag, position, values))


# self-test

# ITU-T H.266 (Versatile video coding), clause 8.7.4, transformation matrix:
# the 4-point DCT-2, rows 0 to 2 of the 32-point DCT-2 and the 4-point DST-7
STANDARD_DCT2_4 = ((64, 64, 64, 64),
                   (83, 36, -36, -83),
                   (64, -64, -64, 64),
                   (36, -83, 83, -36))
STANDARD_DCT2_32_ROW1 = (90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4,
                         -4, -13, -22, -31, -38, -46, -54, -61, -67, -73, -78, -82, -85,
                         -88, -90, -90)
STANDARD_DCT2_32_ROW2 = (90, 87, 80, 70, 57, 43, 25, 9, -9, -25, -43, -57, -70, -80, -87,
                         -90, -90, -87, -80, -70, -57, -43, -25, -9, 9, 25, 43, 57, 70, 80,
                         87, 90)
STANDARD_DST7_4 = ((29, 55, 74, 84),
                   (74, 74, 0, -74),
                   (84, -29, -74, 55),
                   (55, -84, 74, -29))


class Random:
    """Seeded generator built only on random.random(), whose sequence is stable."""

    def __init__(self, seed):
        import random
        self.generator = random.Random(seed)

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]

    def real(self):
        return self.generator.random()

    def block(self, height, width, low, high):
        return np.array([[self.integer(low, high) for _ in range(width)]
                         for _ in range(height)], dtype=np.int64)


def check_matrices(dct4, dct32_rows, dst4):
    errors = []
    if dct4.tolist() != [list(r) for r in STANDARD_DCT2_4]:
        errors.append("4-point DCT-2 differs from the standard")
    if (dct32_rows[0] != [64] * 32 or dct32_rows[1] != list(STANDARD_DCT2_32_ROW1)
            or dct32_rows[2] != list(STANDARD_DCT2_32_ROW2)):
        errors.append("32-point DCT-2 rows 0 to 2 differ from the standard")
    if dst4.tolist() != [list(r) for r in STANDARD_DST7_4]:
        errors.append("4-point DST-7 differs from the standard")
    return errors


def check_orthogonal(matrix, label):
    gram = matrix @ matrix.T
    n = matrix.shape[0]
    target = 4096 * n
    off = np.abs(gram - np.diag(np.diag(gram))).max()
    diagonal = np.abs(np.diag(gram) - target).max()
    if off > 0.005 * target or diagonal > 0.005 * target:
        return ["%s not orthogonal: off-diagonal %d, diagonal error %d" % (label, off, diagonal)]
    return []


def even_odd_forward(x, matrix):
    n = len(x)
    out = []
    for k in range(n):
        total = 0
        for i in range(n // 2):
            pair = x[i] + x[n - 1 - i] if k % 2 == 0 else x[i] - x[n - 1 - i]
            total += int(matrix[k][i]) * pair
        out.append(total)
    return out


def even_odd_inverse(c, matrix):
    n = len(c)
    out = [0] * n
    for r in range(n // 2):
        even = sum(int(matrix[m][r]) * c[m] for m in range(0, n, 2))
        odd = sum(int(matrix[m][r]) * c[m] for m in range(1, n, 2))
        out[r] = even + odd
        out[n - 1 - r] = even - odd
    return out


def check_even_odd(random, matrix_of=dct2_matrix):
    errors = []
    for n in (4, 8, 16, 32):
        matrix = matrix_of(n)
        for _ in range(20):
            x = [random.integer(-32768, 32767) for _ in range(n)]
            if even_odd_forward(x, matrix) != [int(v) for v in matrix @ np.array(x)]:
                errors.append("%d-point even-odd forward sum differs" % n)
                break
            if even_odd_inverse(x, matrix) != [int(v) for v in matrix.T @ np.array(x)]:
                errors.append("%d-point even-odd inverse sum differs" % n)
                break
    return errors


def asymmetric_dct2(n):
    matrix = dct2_matrix(n)
    matrix[1][n - 1] += 1
    return matrix


def kernel_choices(log2w, log2h):
    horizontal = (False, True) if log2w <= 4 else (False,)
    vertical = (False, True) if log2h <= 4 else (False,)
    return [(h, v) for h in horizontal for v in vertical]


def check_round_trip(forward=forward_transform, amplitude=200):
    errors = []
    worst = 0
    for log2w in range(2, 6):
        for log2h in range(2, 6):
            height, width = 1 << log2h, 1 << log2w
            y, x = np.mgrid[0:height, 0:width]
            block = np.round(amplitude * np.cos(np.pi * x / (1.5 * width))
                             * np.cos(np.pi * y / (2 * height))).astype(np.int64)
            for dst_h, dst_v in kernel_choices(log2w, log2h):
                c = forward(block, log2w, log2h, dst_h, dst_v)
                e = inverse_transform(c, log2w, log2h, dst_h, dst_v)
                error = int(np.abs(e - block).max())
                worst = max(worst, error)
                # the integer kernels are orthogonal to about 1 %
                if error > 1 + amplitude // 100:
                    errors.append("%dx%d kernels %d%d: round trip error %d"
                                  % (width, height, dst_h, dst_v, error))
    return errors, worst


def check_trellis(random, log2w, log2h, qp, lambda_t, rate_sig, rate_gt1, lfnst, mutate=False):
    """Quantize a random block, then replay it as a decoder would."""
    errors = []
    height, width = 1 << log2h, 1 << log2w
    scale = random.choice((40, 400, 4000, 32767))
    c = random.block(height, width, -scale, scale)
    if random.real() < 0.3:
        c[random.block(height, width, 0, 3) == 0] = 0
    levels, dequantized, rate = quantize(c, log2w, log2h, qp, lambda_t, rate_sig, rate_gt1, lfnst)
    if mutate:
        x, y = scan_order(log2w, log2h, lfnst)[0][random.integer(0, 15)]
        levels[y][x] += 1 if levels[y][x] >= 0 else -1

    # rerun the trellis group by group against the replay
    start = 0
    metric_total = []
    forced = lfnst_forced(log2w, log2h, lfnst)
    for points in scan_order(log2w, log2h, lfnst):
        us = [scaled_magnitude(c[y][x], qp, log2w, log2h) for x, y in points]
        _, end, metric = trellis_group(us, points, start, lambda_t, rate_sig, rate_gt1, forced)
        metric_total.append((end, metric))
        start = end
    replayed, replay_rate, states, _ = replay(levels, log2w, log2h, qp, rate_sig, rate_gt1, lfnst)

    # every level must be a candidate of its replayed state
    position = 0
    for g, points in enumerate(scan_order(log2w, log2h, lfnst)):
        metric = 0
        for x, y in points:
            state = states[position]
            quantizer = state >> 1
            k = abs(int(levels[y][x]))
            u = scaled_magnitude(c[y][x], qp, log2w, log2h)
            even, odd = candidates(u, quantizer)
            if k not in (0, even, odd):
                errors.append("level %d at (%d,%d) is no candidate of state %d" % (k, x, y, state))
            if k != 0 and (levels[y][x] < 0) != (c[y][x] < 0):
                errors.append("level at (%d,%d) has the wrong sign" % (x, y))
            nz = int(x % 4 < 3 and levels[y][x + 1] != 0) + int(y % 4 < 3 and levels[y + 1][x] != 0)
            metric += branch_metric(u, k, quantizer, nz, lambda_t, rate_sig, rate_gt1)
            position += 1
        end_state = states[position] if position < len(states) else None
        if end_state is None:
            _, _, _, end_state = replay(levels, log2w, log2h, qp, rate_sig, rate_gt1, lfnst)
        if (end_state, metric) != metric_total[g]:
            errors.append("group %d: replay ends in state %d metric %d, trellis in %s"
                          % (g, end_state, metric, metric_total[g]))
        if metric >= 1 << 20:
            errors.append("group %d metric %d needs more than 20 bits" % (g, metric))
    if (replayed != dequantized).any() or replay_rate != rate:
        errors.append("dequantized block or rate differs from the replay")
    if lfnst and np.count_nonzero(levels[4:, :]) + np.count_nonzero(levels[:, 4:]) > 0:
        errors.append("LFNST levels outside the top-left group")
    for x, y in forced:
        if levels[y][x] != 0:
            errors.append("LFNST level at (%d,%d), which the forward LFNST drops" % (x, y))
    return errors[:3]


def check_dequantize_forms(rewritten=None):
    """The magnitude form must equal clause 8.7.3 at every qp, size, index and sign."""
    rewritten = rewritten or dequantize_rewritten
    errors = []
    levels = list(range(-200, 201)) + [s * (1 << b) + d for s in (-1, 1) for b in range(8, 14)
                                       for d in (-1, 0, 1)] + [16383, -16383]
    for qp in range(64):
        for log2w, log2h in ((2, 2), (2, 3), (3, 3), (3, 4), (4, 4), (4, 5), (5, 5)):
            for quantizer in (0, 1):
                for level in levels:
                    direct = dequantize(level, quantizer, qp, log2w, log2h)
                    other = rewritten(level, quantizer, qp, log2w, log2h)
                    if direct != other and len(errors) < 3:
                        errors.append("qp %d %dx%d quantizer %d level %d: %d against %d"
                                      % (qp, 1 << log2w, 1 << log2h, quantizer, level,
                                         other, direct))
    return errors


def check_neighbour_window(order):
    """Right and lower neighbours must be among the last four levels of the path."""
    errors = []
    for j, (x, y) in enumerate(order):
        recent = order[max(0, j - 4):j]
        for nx, ny in ((x + 1, y), (x, y + 1)):
            if nx < 4 and ny < 4 and (nx, ny) not in recent:
                errors.append("neighbour (%d,%d) of (%d,%d) is not in the last four"
                              % (nx, ny, x, y))
    return errors


def check_lfnst_order(random, kernel_of=None):
    """Permutation kernels must move exactly the groups of the data order."""
    errors = []
    for log2w, log2h in ((2, 2), (2, 4), (4, 2), (3, 3), (5, 3), (4, 5)):
        n = lfnst_size(log2w, log2h)
        c = random.block(1 << log2h, 1 << log2w, -2000, 2000)
        for offset in range(0, n, 16):
            kernel = np.zeros((16, n), dtype=np.int64)
            for i in range(16):
                kernel[i][offset + i] = 128
            if kernel_of is not None:
                kernel = kernel_of(kernel)
            y = lfnst_forward(c, log2w, log2h, kernel)
            kept = lfnst_kept(log2w, log2h)
            source = [position for i, position in enumerate(lfnst_positions(n)[offset:offset + 16])
                      if i in kept]
            expected = np.zeros_like(c)
            for i, (r, x) in zip(kept, source):
                expected[i // 4][i % 4] = c[r][x]
            if (y != expected).any():
                errors.append("%dx%d forward LFNST moves group %d wrongly"
                              % (1 << log2w, 1 << log2h, offset // 16))
            z = lfnst_inverse(y, log2w, log2h, kernel)
            back = np.zeros_like(c)
            for r, x in source:
                back[r][x] = c[r][x]
            if (z != back).any():
                errors.append("%dx%d inverse LFNST returns group %d wrongly"
                              % (1 << log2w, 1 << log2h, offset // 16))
    return errors


def check_table_load(random, corrupt=False):
    kernels = {}
    for lfnst_set in range(4):
        for candidate in range(2):
            for n in (16, 48):
                kernels[(lfnst_set, candidate, n)] = random.block(16, n, -128, 127)
    words = lfnst_table_words(kernels)
    model = IntraTrial()
    for address, word in enumerate(words):
        if address == 0:
            model.write(REG_TABLE_ADDR, address)
        for part in range(8):
            model.write(REG_TABLE_DATA, (word >> (32 * part)) & 0xFFFFFFFF)
        if corrupt and address == 3:
            model.write(REG_TABLE_ADDR, 9)
    errors = []
    if not model.table_ready:
        errors.append("table_ready clear after a full load")
    for (lfnst_set, candidate, n), kernel in kernels.items():
        if (lfnst_kernel(model.table, lfnst_set, candidate, n) != kernel).any():
            errors.append("kernel set %d candidate %d n %d differs after the load"
                          % (lfnst_set, candidate, n))
    return errors[:3]


def check_level_output(lvl, log2w, log2h, levels_by_position, tag):
    errors = []
    width, height = 1 << log2w, 1 << log2h
    seen = [0] * (width * height)
    for b, (none, last, beat_tag, pos, values) in enumerate(lvl):
        if none or beat_tag != tag or last != int(b == len(lvl) - 1):
            errors.append("beat %d has wrong flags or tag" % b)
        for i, value in enumerate(values):
            if pos % width + i >= width:
                errors.append("beat %d crosses a row" % b)
                break
            seen[pos + i] += 1
            if value != levels_by_position[pos + i]:
                errors.append("beat %d level %d differs" % (b, i))
    if len(lvl) != width * height // 4 or seen != [1] * (width * height):
        errors.append("level beats do not cover the unit once")
    return errors[:3]


def stream_smoke(random):
    """Run one short traffic mix and check the beat counts of every outcome."""
    model = IntraTrial()
    errors = []
    commands = [
        encode_command(KIND_DCT2, 3, 3, open_unit=1, qp=30, tag=1),
        encode_command(KIND_ISP_V, 3, 3, qp=30, tag=2),
        encode_command(KIND_LFNST, 3, 3, qp=30, tag=3),
        encode_command(7, 3, 3, qp=30, tag=4),
        encode_command(KIND_IMTS, 3, 3, close=1, qp=30, tag=5),
        encode_command(KIND_ISP_V, 4, 2, open_unit=1, close=1, qp=22, tag=6),
        encode_command(KIND_ISP_V, 2, 2, open_unit=1, close=1, qp=22, tag=7),
    ]

    # streams in command order
    residual = to_beats(random.block(8, 8, -200, 200))
    prediction = to_beats(random.block(8, 8, 200, 800))
    rejected_isp = []
    for _ in range(4):
        residual += to_beats(random.block(8, 2, -200, 200))
        rejected_isp += to_beats(random.block(8, 2, 200, 800))
    prediction += rejected_isp
    prediction += to_beats(random.block(8, 8, 200, 800))
    prediction += to_beats(random.block(8, 8, 200, 800))
    residual += to_beats(random.block(4, 16, -200, 200))
    for _ in range(4):
        residual += to_beats(random.block(4, 4, -200, 200))
        prediction += to_beats(random.block(4, 4, 200, 800))
    residual += to_beats(random.block(4, 4, -200, 200))
    for _ in range(2):
        residual += to_beats(random.block(4, 2, -200, 200))
        prediction += to_beats(random.block(4, 2, 200, 800))

    rec, lvl = model.run(commands, residual, prediction)
    kinds = [beat[0] for beat in rec]
    expected = ([REC_ERROR] * 8 + [REC_ERROR] * 2 + [REC_FINAL] * 8 + [REC_ISP] * 8
                + [REC_FINAL] * 8 + [REC_ERROR] * 2 + [REC_NONE])
    if kinds != expected:
        errors.append("rec_ kinds %s" % kinds)
    elif [beat[3] for beat in rec[:8]] != rejected_isp:
        errors.append("rejected ISP does not return its prediction")
    elif [beat[2] for beat in rec[:8]] != [0, 1] * 4:
        errors.append("rejected ISP rec_last flags wrong")
    if [beat[0] for beat in lvl] != [0] * 32 + [1]:
        errors.append("lvl_ beats %d, none flags wrong" % len(lvl))
    if model.reject_count != 4 or model.trial_count != 3:
        errors.append("counts %d rejected %d accepted" % (model.reject_count, model.trial_count))
    gates = model.res_gate[8:16]
    if gates != [0, 0, 2, 2, 4, 4, 6, 6] or model.prd_gate[8:16] != gates:
        errors.append("sub-partition gates %s" % gates)
    return errors


def selftest():
    random = Random(2024)
    failures = 0

    def report(name, errors, negative=False):
        nonlocal failures
        if negative:
            ok = bool(errors)
            print("  %-58s %s" % (name, "caught" if ok else "MISSED"))
        else:
            ok = not errors
            print("  %-58s %s" % (name, "ok" if ok else "FAIL"))
            for error in errors:
                print("      " + error)
        if not ok:
            failures += 1

    print("kernels")
    dct32 = dct2_matrix(32)
    report("standard matrices", check_matrices(dct2_matrix(4), dct32[:3].tolist(),
                                                dst7_matrix(4)))
    for n in (4, 8, 16, 32):
        report("DCT-2 %d rows orthogonal" % n, check_orthogonal(dct2_matrix(n), "DCT-2 %d" % n))
    for n in (4, 8, 16):
        report("DST-7 %d rows orthogonal" % n, check_orthogonal(dst7_matrix(n), "DST-7 %d" % n))
    report("even-odd sums equal full-matrix sums", check_even_odd(random))

    print("primary transforms")
    errors, worst = check_round_trip()
    report("smooth block round trip, qp 0, no quantization (worst %d)" % worst, errors)

    print("dependent quantizer")
    rate_sig_default = [RATE_SIG_DEFAULT] * 6
    rate_gt1_default = [RATE_GT1_DEFAULT] * 3
    count = 0
    errors = []
    for log2w in range(2, 6):
        for log2h in range(2, 6):
            for qp in (0, 17, 37, 51):
                lambda_t = random.choice((0, 64, 256, 1000, 65535))
                rate_sig = [random.integer(0, 0xFFFF) for _ in range(6)]
                rate_gt1 = [random.integer(0, 0xFFFF) for _ in range(3)]
                if random.real() < 0.5:
                    rate_sig, rate_gt1 = rate_sig_default, rate_gt1_default
                lfnst = random.real() < 0.25
                errors += check_trellis(random, log2w, log2h, qp, lambda_t, rate_sig,
                                        rate_gt1, lfnst)
                count += 1
    report("replayed states follow every trellis path (%d blocks)" % count, errors[:5])
    errors = []
    for row in range(2):
        for column in range(6):
            if abs(QS[row][column] * LS[row][column] - (1 << 20)) > (1 << 20) // 500:
                errors.append("QS x LS in row %d at q mod 6 = %d is off 2^20" % (row, column))
    report("quantizer and dequantizer scales agree", errors)
    report("dequantizer's rewritten form equals clause 8.7.3", check_dequantize_forms())
    report("contexts fit four non-zero flags per state",
           check_neighbour_window(list(reversed(diagonal_order(4, 4)))))
    us = [262143] * 16
    _, _, metric = trellis_group(us, scan_order(2, 2)[0], 0, 65535, [0xFFFF] * 6, [0xFFFF] * 3)
    report("worst-case group metric fits 20 bits (%d)" % metric,
           [] if metric < (1 << 20) else ["metric %d" % metric])

    print("LFNST")
    report("data order with permutation kernels", check_lfnst_order(random))
    report("table load through TABLE_ADDR and TABLE_DATA", check_table_load(random))

    print("block level")
    report("stream table, rejections and no-winner beats", stream_smoke(random))
    model = IntraTrial()
    for log2w in range(2, 6):
        for log2h in range(2, 6):
            width, height = 1 << log2w, 1 << log2h
            residual = random.block(height, width, -300, 300)
            prediction = random.block(height, width, 300, 700)
            model.reset_core()
            model.run([encode_command(KIND_IMTS, log2w, log2h, 1, 1, qp=12, tag=9)],
                      to_beats(residual), to_beats(prediction))
            dst_h, dst_v = kernel_rule(KIND_IMTS, log2w, log2h)
            result = transform_block(residual, prediction, log2w, log2h, dst_h, dst_v, 12,
                                     model.registers)
            errors = check_level_output(model.lvl, log2w, log2h,
                                        result["levels"].reshape(-1).tolist(), 9)
            if [v for beat in model.rec for v in beat[3]] != result["rec"].reshape(-1).tolist():
                errors.append("final reconstruction differs")
            report("%dx%d level order and final reconstruction" % (width, height), errors)

    print("negative controls")
    wrong = dct2_matrix(4)
    wrong[1][1] = 35
    report("a changed DCT-2 entry", check_matrices(wrong, dct32[:3].tolist(),
                                                   dst7_matrix(4)), True)
    wrong = dst7_matrix(8)
    wrong[[2, 3]] = wrong[[3, 2]]
    wrong[3] = -wrong[3] // 2
    report("a scaled DST-7 row", check_orthogonal(wrong, "DST-7 8"), True)
    report("a kernel whose odd row is not antisymmetric",
           check_even_odd(random, asymmetric_dct2), True)
    report("a forward transform off by one step",
           check_round_trip(lambda *args: forward_transform(*args) + 1)[0], True)
    report("a level moved off the trellis path",
           check_trellis(random, 3, 3, 22, 256, rate_sig_default, rate_gt1_default, False,
                         mutate=True), True)
    report("a dequantizer that signs after rounding",
           check_dequantize_forms(lambda level, quantizer, qp, log2w, log2h:
                                  (-1 if level < 0 else 1)
                                  * dequantize_rewritten(abs(level), quantizer, qp, log2w, log2h)),
           True)
    report("a transposed LFNST kernel order",
           check_lfnst_order(random, lambda k: k[::-1, :]), True)
    report("a forward diagonal order inside the group",
           check_neighbour_window(diagonal_order(4, 4)), True)
    report("a table load with a stray TABLE_ADDR write", check_table_load(random, corrupt=True),
           True)
    levels = list(range(64))
    lvl = [(0, 0, 1, 4 * i, levels[4 * i:4 * i + 4]) for i in range(16)]
    lvl[5] = (0, 0, 1, 16, levels[16:20])
    lvl[-1] = lvl[-1][:1] + (1,) + lvl[-1][2:]
    report("a level beat at a repeated position", check_level_output(lvl, 3, 3, levels, 1), True)

    print("selftest %s, %d failure%s" % ("PASS" if failures == 0 else "FAIL", failures,
                                          "" if failures == 1 else "s"))
    return failures == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: intra_trial_model.py --selftest")
    sys.exit(2)
