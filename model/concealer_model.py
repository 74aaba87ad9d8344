import copy
from collections import deque
from dataclasses import dataclass, field

import numpy as np

# FILTERS
LUMA_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)
CHROMA_TAPS = (
    (0, 64, 0, 0),
    (-2, 58, 10, -2),
    (-4, 54, 16, -2),
    (-6, 46, 28, -4),
    (-4, 36, 36, -4),
    (-4, 28, 46, -6),
    (-2, 16, 54, -4),
    (-2, 10, 58, -2),
)

# VECTOR RANGE AND WINDOW GEOMETRY
CLAMP_X = (-52, 51)
CLAMP_Y = (-84, 83)
WINDOW_ROWS = 64
SLICE_LUMA = 16
SLICE_CHROMA = 8
BLOCK_X = 16          # block luma column in the three-slice window
BLOCK_Y = 24          # block luma row in the window
CHROMA_X = 8
CHROMA_Y = 12
SLICE_BEATS = 128
OUT_BEATS = 49

# IDENTIFICATION REGISTER
ID_ADDRESS = 0x018
ID_BLOCK_CODE = 0xC0CE
ID_RELEASE = (1, 4)              # major, minor
ID_VALUE = (ID_BLOCK_CODE << 16) | (ID_RELEASE[0] << 8) | ID_RELEASE[1]

SIDES = ("top", "left", "right", "bottom")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def id_fields(word):
    """Block code, major and minor release of an ID register value."""
    return (word >> 16) & 0xFFFF, (word >> 8) & 0xFF, word & 0xFF


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (int(sample) & 0x3FF) << (10 * index)
    return word


def unpack_samples(word, count):
    return [(word >> (10 * index)) & 0x3FF for index in range(count)]


def pack_vector(vector):
    x, y = vector
    return (x & 0x1FFF) | ((y & 0x1FFF) << 13)


def unpack_vector(bits):
    return signed(bits, 13), signed(bits >> 13, 13)


# DESCRIPTORS

@dataclass
class Descriptor:
    bx: int
    by: int
    new_run: int = 0
    restart: int = 0
    sides: int = 0xF                 # [0] top, [1] left, [2] right, [3] bottom
    left: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    top: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    topright: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    col: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    valid: int = 0xFF                # [0] left0 [1] top0 [2] topright0 [3] col0 [4] left1 ... [7] col1


def encode_descriptor(desc):
    """Four (data, last) beats."""
    beat0 = pack_vector(desc.left[0]) | (pack_vector(desc.top[0]) << 26)
    beat0 |= (desc.new_run & 1) << 52
    beat0 |= (desc.restart & 1) << 53
    beat0 |= (desc.sides & 0xF) << 54
    beat1 = pack_vector(desc.topright[0]) | (pack_vector(desc.col[0]) << 26) | ((desc.bx & 0xFF) << 52)
    beat2 = pack_vector(desc.left[1]) | (pack_vector(desc.top[1]) << 26) | ((desc.by & 0xFF) << 52)
    beat3 = pack_vector(desc.topright[1]) | (pack_vector(desc.col[1]) << 26) | ((desc.valid & 0xFF) << 52)
    beats = [beat0, beat1, beat2, beat3]
    return [(beat | (number << 62), int(number == 3)) for number, beat in enumerate(beats)]


def decode_descriptor(beats):
    data = [beat for beat, _ in beats]
    return Descriptor(
        bx=(data[1] >> 52) & 0xFF,
        by=(data[2] >> 52) & 0xFF,
        new_run=(data[0] >> 52) & 1,
        restart=(data[0] >> 53) & 1,
        sides=(data[0] >> 54) & 0xF,
        left=[unpack_vector(data[0]), unpack_vector(data[2])],
        top=[unpack_vector(data[0] >> 26), unpack_vector(data[2] >> 26)],
        topright=[unpack_vector(data[1]), unpack_vector(data[3])],
        col=[unpack_vector(data[1] >> 26), unpack_vector(data[3] >> 26)],
        valid=(data[3] >> 52) & 0xFF,
    )


# NEIGHBOR RING

def ring_positions():
    """(row, column) of the 64 ring samples relative to the block's top-left luma sample."""
    top = [(-1, column) for column in range(16)]
    left = [(row, -1) for row in range(16)]
    right = [(row, 16) for row in range(16)]
    bottom = [(16, column) for column in range(16)]
    return top + left + right + bottom


RING_POSITIONS = ring_positions()


def encode_ring(bx, by, restart, samples):
    """Nine (data, last) beats."""
    header = (bx & 0xFF) | ((by & 0xFF) << 8) | ((restart & 1) << 16)
    beats = [header] + [pack_samples(samples[8 * index:8 * index + 8]) for index in range(8)]
    return [(beat, int(index == 8)) for index, beat in enumerate(beats)]


def decode_ring(beats):
    header = beats[0][0]
    samples = []
    for beat, _ in beats[1:]:
        samples += unpack_samples(beat, 8)
    return header & 0xFF, (header >> 8) & 0xFF, (header >> 16) & 1, samples


# REFERENCE FILL

@dataclass
class Picture:
    luma: np.ndarray      # rows x columns
    cb: np.ndarray        # rows/2 x columns/2
    cr: np.ndarray


def padded(plane, rows, columns):
    """Samples at the given rows and columns, replicating the nearest edge sample outside the plane."""
    rows = np.clip(np.asarray(rows), 0, plane.shape[0] - 1)
    columns = np.clip(np.asarray(columns), 0, plane.shape[1] - 1)
    return plane[np.ix_(rows, columns)]


def slice_from_picture(picture, slice_column, by):
    """Luma (64 x 16) and chroma (64 x 8) of one slice, chroma row r from Cb for even r and Cr for odd r."""
    luma_rows = 16 * by - 24 + np.arange(WINDOW_ROWS)
    luma = padded(picture.luma, luma_rows, 16 * slice_column + np.arange(SLICE_LUMA))
    chroma_columns = 8 * slice_column + np.arange(SLICE_CHROMA)
    chroma_rows = 8 * by - 12 + np.arange(WINDOW_ROWS // 2)
    cb = padded(picture.cb, chroma_rows, chroma_columns)
    cr = padded(picture.cr, chroma_rows, chroma_columns)
    chroma = np.empty((WINDOW_ROWS, SLICE_CHROMA), dtype=np.int64)
    chroma[0::2] = cb
    chroma[1::2] = cr
    return luma.astype(np.int64), chroma


def encode_slice(luma, chroma, reference, restart):
    """128 fill beats of one slice, each a 128-bit integer."""
    beats = []
    for row in range(WINDOW_ROWS):
        l, c = [int(v) for v in luma[row]], [int(v) for v in chroma[row]]
        word0 = pack_samples(c[0:6])
        word1 = pack_samples(l[0:6])
        word2 = pack_samples(l[6:10] + c[6:8])
        word3 = pack_samples(l[10:16])
        if row == 0:
            word0 |= (1 << 60) | ((reference & 1) << 61) | ((restart & 1) << 62)
        beats.append(word0 | (word1 << 64))
        beats.append(word2 | (word3 << 64))
    return beats


def decode_slice(beats):
    """(reference, restart, luma 64 x 16, chroma 64 x 8) of 128 fill beats."""
    flags = (beats[0] >> 60) & 0xF
    luma = np.empty((WINDOW_ROWS, SLICE_LUMA), dtype=np.int64)
    chroma = np.empty((WINDOW_ROWS, SLICE_CHROMA), dtype=np.int64)
    mask = (1 << 64) - 1
    for row in range(WINDOW_ROWS):
        first, second = beats[2 * row], beats[2 * row + 1]
        word0, word1 = first & mask, first >> 64
        word2, word3 = second & mask, second >> 64
        low = unpack_samples(word2, 6)
        luma[row] = unpack_samples(word1, 6) + low[0:4] + unpack_samples(word3, 6)
        chroma[row] = unpack_samples(word0, 6) + low[4:6]
    return (flags >> 1) & 1, (flags >> 2) & 1, luma, chroma


# BLOCK ARITHMETIC

def clamp_vector(vector):
    x, y = vector
    return min(max(x, CLAMP_X[0]), CLAMP_X[1]), min(max(y, CLAMP_Y[0]), CLAMP_Y[1])


def median3(a, b, c):
    return sorted((a, b, c))[1]


def candidates(desc, previous_chosen, new_run):
    """Eight (valid, vector) slots, slot 4r+k, after left reuse, clamping and pruning."""
    slots = []
    for ref in range(2):
        left, left_ok = desc.left[ref], (desc.valid >> (4 * ref)) & 1
        top_ok = (desc.valid >> (4 * ref + 1)) & 1
        topright_ok = (desc.valid >> (4 * ref + 2)) & 1
        col_ok = (desc.valid >> (4 * ref + 3)) & 1
        if not new_run and previous_chosen is not None and previous_chosen[ref] is not None:
            left, left_ok = previous_chosen[ref], 1
        top, topright, col = desc.top[ref], desc.topright[ref], desc.col[ref]
        median = (median3(left[0], top[0], topright[0]), median3(left[1], top[1], topright[1]))
        raw = [
            (left_ok and top_ok and topright_ok, median),
            (col_ok, col),
            (left_ok, left),
            (top_ok, top),
        ]
        kept = []
        for ok, vector in raw:
            vector = clamp_vector(vector)
            ok = bool(ok) and not any(ok_before and vector == before for ok_before, before in kept)
            kept.append((ok, vector))
        slots += kept
    if not any(ok for ok, _ in slots):
        slots[0] = (True, (0, 0))
    return slots


def integer_vector(vector):
    return (vector[0] + 2) >> 2, (vector[1] + 2) >> 2


def ring_cost(ring, sides, window_luma, vector):
    rx, ry = integer_vector(vector)
    cost = 0
    for index, (row, column) in enumerate(RING_POSITIONS):
        if (sides >> (index // 16)) & 1:
            reference = window_luma[BLOCK_Y + row + ry, BLOCK_X + column + rx]
            cost += abs(int(ring[index]) - int(reference))
    return cost


def weights_of(costs, bias):
    """Weights in rank order for the costs of the ranked hypotheses."""
    reciprocals = [(1 << 24) // (cost + bias) for cost in costs]
    total = sum(reciprocals)
    rest = [64 * reciprocal // total for reciprocal in reciprocals[1:]]
    return [64 - sum(rest)] + rest


def filter_plane(plane, x0, y0, qx, qy, size, shift, taps, offset):
    """One clipped prediction plane of size x size, horizontal pass first."""
    ix, fx = qx >> shift, qx & ((1 << shift) - 1)
    iy, fy = qy >> shift, qy & ((1 << shift) - 1)
    horizontal, vertical = np.array(taps[fx], dtype=np.int64), np.array(taps[fy], dtype=np.int64)
    count = len(taps[0])
    rows = y0 + iy - offset + np.arange(size + count - 1)
    first = x0 + ix - offset
    assert rows[0] >= 0 and rows[-1] < plane.shape[0], "vertical taps leave the window"
    assert first >= 0 and first + size + count - 1 <= plane.shape[1], "horizontal taps leave the window"
    h = np.zeros((len(rows), size), dtype=np.int64)
    for t in range(count):
        h += horizontal[t] * plane[rows][:, first + t:first + t + size]
    h = (h + 2) >> 2
    s = np.zeros((size, size), dtype=np.int64)
    for t in range(count):
        s += vertical[t] * h[t:t + size]
    s = (s + 512) >> 10
    return np.clip(s, 0, 1023)


def predict(window, vector):
    """Luma 16x16, Cb 8x8 and Cr 8x8 prediction of one hypothesis from one reference window."""
    luma, chroma = window
    qx, qy = vector
    y = filter_plane(luma, BLOCK_X, BLOCK_Y, qx, qy, 16, 2, LUMA_TAPS, 3)
    cb = filter_plane(chroma[0::2], CHROMA_X, CHROMA_Y, qx, qy, 8, 3, CHROMA_TAPS, 1)
    cr = filter_plane(chroma[1::2], CHROMA_X, CHROMA_Y, qx, qy, 8, 3, CHROMA_TAPS, 1)
    return y, cb, cr


def unclipped_extremes(window, vector):
    """Lowest and highest luma filter result before clipping, to tell whether a case reaches the clip."""
    luma, _ = window
    qx, qy = vector
    ix, fx, iy, fy = qx >> 2, qx & 3, qy >> 2, qy & 3
    rows = BLOCK_Y + iy - 3 + np.arange(23)
    first = BLOCK_X + ix - 3
    h = sum(LUMA_TAPS[fx][t] * luma[rows][:, first + t:first + t + 16] for t in range(8))
    h = (h + 2) >> 2
    s = sum(LUMA_TAPS[fy][t] * h[t:t + 16] for t in range(8))
    s = (s + 512) >> 10
    return int(s.min()), int(s.max())


@dataclass
class BlockResult:
    desc: Descriptor
    new_run: bool
    slots: list
    costs: list
    ranked: list            # slot numbers of valid candidates in rank order
    weights: list           # weights of ranked[:n]
    chosen: list            # per reference: vector or None
    accumulators: tuple     # luma 16x16, cb 8x8, cr 8x8
    beats: list             # 49 (data, last)


def conceal_block(desc, ring, windows, bias, previous_chosen, new_run):
    slots = candidates(desc, previous_chosen, new_run)
    costs = [None] * 8
    for slot, (ok, vector) in enumerate(slots):
        if ok:
            costs[slot] = ring_cost(ring, desc.sides, windows[slot // 4][0], vector)
    ranked = sorted((slot for slot in range(8) if slots[slot][0]), key=lambda slot: (costs[slot], slot))
    hypotheses = ranked[:4]
    weights = weights_of([costs[slot] for slot in hypotheses], bias)

    accumulators = [np.zeros((16, 16), np.int64), np.zeros((8, 8), np.int64), np.zeros((8, 8), np.int64)]
    for slot, weight in zip(hypotheses, weights):
        for plane, prediction in zip(accumulators, predict(windows[slot // 4], slots[slot][1])):
            plane += weight * prediction
    samples = [np.minimum(1023, (plane + 32) >> 6) for plane in accumulators]

    chosen = [None, None]
    for ref in range(2):
        for slot in ranked:
            if slot // 4 == ref:
                chosen[ref] = slots[slot][1]
                break

    beats = []
    for number in range(32):
        row, half = number // 2, number % 2
        beats.append((pack_samples(samples[0][row, 8 * half:8 * half + 8]), 0))
    for plane in (1, 2):
        for row in range(8):
            beats.append((pack_samples(samples[plane][row]), 0))
    beats.append((trailer(desc.bx, desc.by, chosen, costs[ranked[0]]), 1))
    return BlockResult(desc, new_run, slots, costs, ranked, weights, chosen, tuple(accumulators), beats)


def trailer(bx, by, chosen, best_cost):
    word = (bx & 0xFF) | ((by & 0xFF) << 8)
    for ref, base in ((0, 16), (1, 39)):
        if chosen[ref] is not None:
            x, y = chosen[ref]
            word |= (1 << base) | ((x & 0x7FF) << (base + 1)) | ((y & 0x7FF) << (base + 12))
    return word | ((best_cost & 0xFFFF) << 62)


TRAILER_VECTOR_MASKS = (((1 << 22) - 1) << 17, ((1 << 22) - 1) << 40)


# STREAMS

class Core:
    """Core state across blocks: stream framing, slice queues, windows and the previous block's chosen vectors.

    A new Core is the state after a core reset, and fresh_run() the state after a BIST run.
    """

    def __init__(self):
        self.desc_in_step = False
        self.ring_in_step = False
        self.fill_in_step = [False, False]
        self.slices = [deque(), deque()]
        self.windows = [[], []]
        self.previous_chosen = None
        self.force_new_run = True
        self.desc_errors = 0
        self.ring_errors = 0

    def fresh_run(self):
        self.slices = [deque(), deque()]
        self.windows = [[], []]
        self.force_new_run = True

    def descriptors(self, beats):
        """Well-formed descriptors in step, dropping malformed ones and frames before a restart."""
        frames, current, discarding = [], [], False
        for data, last in beats:
            number = (data >> 62) & 3
            if discarding:
                discarding = not last
                continue
            if not current and number != 0:
                if self.desc_in_step:
                    self.desc_errors += 1
                    discarding = not last
                continue
            current.append((data, last))
            good = number == len(current) - 1 and bool(last) == (number == 3)
            if not good:
                if self.desc_in_step:
                    self.desc_errors += 1
                discarding = not last
                current = []
                continue
            if last:
                desc = decode_descriptor(current)
                current = []
                if not self.desc_in_step and not desc.restart:
                    continue
                self.desc_in_step = True
                frames.append(desc)
        return frames

    def rings(self, beats):
        frames = []
        for start in range(0, len(beats) - len(beats) % 9, 9):
            bx, by, restart, samples = decode_ring(beats[start:start + 9])
            if not self.ring_in_step and not restart:
                continue
            self.ring_in_step = True
            frames.append((bx, by, samples))
        return frames

    def take_fill(self, beats):
        for start in range(0, len(beats) - len(beats) % SLICE_BEATS, SLICE_BEATS):
            reference, restart, luma, chroma = decode_slice(beats[start:start + SLICE_BEATS])
            if not self.fill_in_step[reference] and not restart:
                continue
            self.fill_in_step[reference] = True
            self.slices[reference].append((luma, chroma))

    def window(self, reference, new_run):
        held = self.windows[reference]
        if new_run:
            held.clear()
        else:
            held.pop(0)
        while len(held) < 3:
            held.append(self.slices[reference].popleft())
        luma = np.concatenate([luma for luma, _ in held], axis=1)
        chroma = np.concatenate([chroma for _, chroma in held], axis=1)
        return luma, chroma

    def run(self, desc_beats, ring_beats, fill_beats, bias):
        """Blocks of the streams, in order, with bias as the BIAS register value (a stored 0 reads as 1)."""
        bias = max(1, bias & 0xFFFF)
        self.take_fill(fill_beats)
        results = []
        for desc, (ring_bx, ring_by, samples) in zip(self.descriptors(desc_beats), self.rings(ring_beats)):
            new_run = bool(desc.new_run or desc.restart or self.force_new_run)
            self.force_new_run = False
            if (ring_bx, ring_by) != (desc.bx, desc.by):
                self.ring_errors += 1
            windows = [self.window(reference, new_run) for reference in range(2)]
            result = conceal_block(desc, samples, windows, bias, self.previous_chosen, new_run)
            self.previous_chosen = result.chosen
            results.append(result)
        return results

    def copy(self):
        return copy.deepcopy(self)
