#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import concealer_model as cm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WIDTH, HEIGHT = 256, 96
COLUMNS, ROWS = WIDTH // 16, HEIGHT // 16
DEFAULT_BIAS = 0x0010

# Limits of the bench's case memories (tb/concealer_tb.sv)
DESC_DEPTH, RING_DEPTH, FILL_DEPTH, OUT_DEPTH, SEGMENT_LIMIT = 1024, 2048, 16384, 4096, 16


# SCENES

def box_blur(plane, radius):
    for axis in (0, 1):
        padded = np.pad(plane, [(radius, radius) if a == axis else (0, 0) for a in (0, 1)], mode="edge")
        total = np.cumsum(padded, axis=axis, dtype=np.float64)
        total = np.insert(total, 0, 0, axis=axis)
        size = plane.shape[axis]
        upper = np.take(total, np.arange(2 * radius + 1, 2 * radius + 1 + size), axis=axis)
        lower = np.take(total, np.arange(size), axis=axis)
        plane = (upper - lower) / (2 * radius + 1)
    return plane


def natural_canvas(rng, rows, columns):
    """Gradient and blobs for smooth areas, texture for matching, rectangles for sharp edges."""
    y, x = np.mgrid[0:rows, 0:columns].astype(np.float64)
    plane = 200 + rng.uniform(1, 3) * x + rng.uniform(-2, 2) * y
    for _ in range(6):
        cy, cx, sigma = rng.uniform(0, rows), rng.uniform(0, columns), rng.uniform(6, 24)
        plane += rng.uniform(-250, 250) * np.exp(-((y - cy) ** 2 + (x - cx) ** 2) / (2 * sigma ** 2))
    plane += box_blur(rng.normal(0, 90, (rows, columns)), 1)
    for _ in range(10):
        top, left = rng.integers(0, rows), rng.integers(0, columns)
        height, width = rng.integers(4, 30), rng.integers(4, 40)
        plane[top:top + height, left:left + width] += rng.choice([-400, -250, 250, 400])
    slope, offset = rng.uniform(-1.5, 1.5), rng.uniform(0, columns)
    plane[x > offset + slope * y] += 150
    return np.clip(np.rint(plane), 0, 1023).astype(np.int64)


def step_canvas(rng, rows, columns):
    """Flat squares at 0 and 1023 whose edges make the 8-tap filters overshoot."""
    y, x = np.mgrid[0:rows, 0:columns]
    size = int(rng.integers(9, 14))
    return np.where(((y // size) + (x // size)) % 2 == 0, 0, 1023).astype(np.int64)


class Scene:
    """A current picture and two references, each displaced from it by a whole-sample motion."""

    def __init__(self, seed, motions=((3, -2), (-5, 6)), noise=4, style="natural"):
        self.rng = np.random.default_rng(seed)
        self.motions = motions
        margin = 32
        make = natural_canvas if style == "natural" else step_canvas
        luma = make(self.rng, HEIGHT + 2 * margin, WIDTH + 2 * margin)
        cb = make(self.rng, HEIGHT // 2 + margin, WIDTH // 2 + margin)
        cr = make(self.rng, HEIGHT // 2 + margin, WIDTH // 2 + margin)

        def crop(plane, top, left, rows, columns):
            return plane[top:top + rows, left:left + columns].copy()

        half = margin // 2
        noisy = luma[margin:margin + HEIGHT, margin:margin + WIDTH] + self.rng.integers(-noise, noise + 1, (HEIGHT, WIDTH))
        self.current = np.clip(noisy, 0, 1023)
        self.references = []
        for dx, dy in motions:
            self.references.append(cm.Picture(
                crop(luma, margin - dy, margin - dx, HEIGHT, WIDTH),
                crop(cb, half - dy // 2, half - dx // 2, HEIGHT // 2, WIDTH // 2),
                crop(cr, half - dy // 2, half - dx // 2, HEIGHT // 2, WIDTH // 2)))

    def true_vector(self, reference):
        dx, dy = self.motions[reference]
        return 4 * dx, 4 * dy

    def slice(self, reference, column, by):
        return cm.slice_from_picture(self.references[reference], column, by)

    def window(self, reference, bx, by):
        parts = [self.slice(reference, column, by) for column in (bx - 1, bx, bx + 1)]
        return np.concatenate([p[0] for p in parts], axis=1), np.concatenate([p[1] for p in parts], axis=1)

    def natural_sides(self, bx, by):
        return (int(by > 0) | (int(bx > 0) << 1) | (int(bx < COLUMNS - 1) << 2) | (int(by < ROWS - 1) << 3))

    def ring(self, bx, by, rng):
        """Ring samples from the current picture, with noise for positions outside it."""
        samples = []
        for row, column in cm.RING_POSITIONS:
            y, x = 16 * by + row, 16 * bx + column
            if 0 <= y < HEIGHT and 0 <= x < WIDTH:
                samples.append(int(self.current[y, x]))
            else:
                samples.append(int(rng.integers(0, 1024)))
        return samples


# VECTOR PLANS

@dataclass
class Context:
    rng: np.random.Generator
    scene: Scene
    bx: int
    by: int
    index: int              # block index within its run


def near(ctx, reference, spread=10):
    tx, ty = ctx.scene.true_vector(reference)
    return tx + int(ctx.rng.integers(-spread, spread + 1)), ty + int(ctx.rng.integers(-spread, spread + 1))


def far(ctx):
    return int(ctx.rng.integers(-70, 71)), int(ctx.rng.integers(-100, 101))


def natural_vectors(ctx, drop=0.1, far_share=0.15):
    fields = {name: [None, None] for name in ("left", "top", "topright", "col")}
    valid = 0
    for reference in range(2):
        for bit, name in enumerate(("left", "top", "topright", "col")):
            fields[name][reference] = far(ctx) if ctx.rng.random() < far_share else near(ctx, reference)
            if ctx.rng.random() >= drop:
                valid |= 1 << (4 * reference + bit)
    return fields, valid


def full_vectors(ctx):
    return natural_vectors(ctx, drop=0.0, far_share=0.25)


# Whole-sample reach that keeps every quarter-sample vector inside the clamp range
REACH_X, REACH_Y = 12, 20


def with_phase(ctx, whole):
    """A quarter-sample coordinate at a whole-sample position, its phase drawn uniformly.

    Phases 2 and 3 are taken from the position below, because the ring cost rounds them up.
    Every phase then rounds to the same position, so cost and rank do not favour any phase.
    """
    phase = int(ctx.rng.integers(0, 4))
    return 4 * whole + (phase if phase < 2 else phase - 4)


def random_phase_vectors(ctx, spread=3, far_share=0.25):
    fields = {name: [None, None] for name in ("left", "top", "topright", "col")}
    for reference in range(2):
        tx, ty = ctx.scene.true_vector(reference)
        for name in fields:
            if ctx.rng.random() < far_share:
                x, y = ctx.rng.integers(-REACH_X, REACH_X + 1), ctx.rng.integers(-REACH_Y, REACH_Y + 1)
            else:
                x, y = tx // 4 + ctx.rng.integers(-spread, spread + 1), ty // 4 + ctx.rng.integers(-spread, spread + 1)
            fields[name][reference] = (with_phase(ctx, int(x)), with_phase(ctx, int(y)))
    return fields, 0xFF


EXTREMES = [-4096, 4095, -1000, 999, -53, -52, 51, 52, -85, -84, 83, 84, 0, -1, 1, 2, -2]


def extreme_vectors(ctx):
    """Vectors past the clamp range, at its limits and repeated, so that clamping and pruning both act."""
    fields, valid = natural_vectors(ctx, drop=0.25, far_share=0.3)
    pick = lambda: int(ctx.rng.choice(EXTREMES))
    for reference in range(2):
        for name in ("left", "top", "topright", "col"):
            if ctx.rng.random() < 0.5:
                fields[name][reference] = (pick(), pick())
        if ctx.rng.random() < 0.5:
            fields["col"][reference] = fields["top"][reference]
        if ctx.rng.random() < 0.3:
            big = (4095, -4096)
            fields["top"][reference] = big
            fields["topright"][reference] = (51, -84)
    return fields, valid


def fixed_vectors(left, top, topright, col, valid):
    return lambda ctx: ({"left": list(left), "top": list(top), "topright": list(topright), "col": list(col)}, valid)


def all_candidates(result):
    return all(ok for ok, _ in result.slots)


def candidate_count(count):
    return lambda result: sum(ok for ok, _ in result.slots) == count


def dominant(result):
    return len(result.weights) == 4 and result.weights == [64, 0, 0, 0]


def clips_both_ways(windows):
    def accept(result):
        extremes = [cm.unclipped_extremes(windows[slot // 4], result.slots[slot][1]) for slot in result.ranked[:4]]
        return any(low < 0 for low, _ in extremes) and any(high > 1023 for _, high in extremes)
    return accept


@dataclass
class Block:
    vectors: object = natural_vectors
    sides: object = None             # None: sides inside the picture
    accept: object = None
    ring_position: object = None     # header (bx, by) to send instead of the block's own
    accept_windows: object = None    # accept(windows) -> accept(result), for checks that need the windows


# CASES

class CaseBuilder:
    def __init__(self, name, scene, seed):
        self.name = name
        self.scene = scene
        self.rng = np.random.default_rng(seed)
        self.desc, self.ring, self.fill, self.out = [], [], [], []
        self.segments = []
        self.core = None
        self.notes = []

    # SEGMENTS

    def segment(self, after="reset", bias=DEFAULT_BIAS, bias_write=None):
        """Start a segment. after is 'reset' (streams restart), 'bist' (a BIST run came before) or None."""
        if after == "reset":
            self.core = cm.Core()
        elif after == "bist":
            self.core.fresh_run()
        self.restart_desc = self.restart_fill = after == "reset"
        self.bias = bias
        self.bias_write = bias_write
        self.marks = (len(self.desc), len(self.ring), len(self.fill))
        self.planned = []
        self.mirror = self.core.copy()

    def close(self):
        first_desc, first_ring, first_fill = self.marks
        results = self.core.run(self.desc[first_desc:], self.ring[first_ring:], self.fill[first_fill:], self.bias)
        assert len(results) == len(self.planned), f"{self.name}: {len(results)} blocks decoded, {len(self.planned)} planned"
        for got, planned in zip(results, self.planned):
            assert got.beats == planned.beats, f"{self.name}: stream model and block plan disagree at {got.desc.bx},{got.desc.by}"
            self.out += got.beats
        write = 0 if self.bias_write is None else (1 << 16) | self.bias_write
        self.segments.append((len(self.desc) - first_desc, len(self.ring) - first_ring, len(self.fill) - first_fill,
                              len(results), write))
        return results

    # STREAMS

    def run(self, by, bx, plans, new_run=1):
        """One run starting at column bx, one plan per block, with its slices bx-1 to bx+count."""
        self.blocks(by, bx, plans, new_run)
        self.slices(by, bx - 1, bx + len(plans))

    def blocks(self, by, bx, plans, new_run=1):
        for index, plan in enumerate(plans):
            restart = int(self.restart_desc)
            self.restart_desc = False
            self.block(bx + index, by, plan, new_run if index == 0 else 0, restart, index)

    def slices(self, by, first, last):
        for column in range(first, last + 1):
            for reference in range(2):
                luma, chroma = self.scene.slice(reference, column, by)
                self.fill += cm.encode_slice(luma, chroma, reference, int(self.restart_fill))
            self.restart_fill = False

    def block(self, bx, by, plan, new_run, restart, index):
        ctx = Context(self.rng, self.scene, bx, by, index)
        windows = [self.scene.window(reference, bx, by) for reference in range(2)]
        effective = bool(new_run or restart or self.mirror.force_new_run)
        accept = plan.accept or (lambda result: True)
        if plan.accept_windows:
            accept = plan.accept_windows(windows)
        for _ in range(2000):
            fields, valid = plan.vectors(ctx)
            sides = self.scene.natural_sides(bx, by) if plan.sides is None else plan.sides
            desc = cm.Descriptor(bx, by, new_run, restart, sides, fields["left"], fields["top"],
                                 fields["topright"], fields["col"], valid)
            ring = self.scene.ring(bx, by, self.rng)
            result = cm.conceal_block(desc, ring, windows, max(1, self.bias), self.mirror.previous_chosen, effective)
            if accept(result):
                break
        else:
            raise RuntimeError(f"{self.name}: no descriptor at {bx},{by} meets its plan")
        self.mirror.force_new_run = False
        self.mirror.previous_chosen = result.chosen
        self.planned.append(result)
        self.desc += cm.encode_descriptor(desc)
        ring_bx, ring_by = plan.ring_position or (bx, by)
        self.ring += cm.encode_ring(ring_bx, ring_by, restart, ring)

    def short_ring(self, bx, by):
        """A header with restart and one sample beat that carries nbr_last, so the ring ends on its second beat."""
        beats = cm.encode_ring(bx, by, 1, self.scene.ring(bx, by, self.rng))
        self.ring += [beats[0], (beats[1][0], 1)]

    def malformed_descriptor(self):
        """Beat numbers 0, 1, 1, 3, so the third beat is out of order and the fourth ends the frame."""
        good = cm.encode_descriptor(cm.Descriptor(5, 3, new_run=1))
        beats = [good[0], good[1], (good[2][0] & ~(3 << 62)) | (1 << 62), good[3]]
        self.desc += [(beat, last) for (beat, last) in [beats[0], beats[1], (beats[2], 0), beats[3]]]

    # FILES

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()
        head = f"// Generated by model/gen_cases.py for the case {self.name}.\n"
        lines = {
            "desc.hex": [f"{(last << 64) | data:017x}" for data, last in self.desc],
            "nbr.hex": [f"{(last << 80) | data:021x}" for data, last in self.ring],
            "fill.hex": [f"{data:032x}" for data in self.fill],
            "out.hex": [f"{(last << 80) | data:021x}" for data, last in self.out],
        }
        table = [f"{len(self.segments):08x}"] + [" ".join(f"{value:08x}" for value in segment) for segment in self.segments]
        lines["segments.hex"] = table
        for name, body in lines.items():
            (folder / name).write_text(head + "\n".join(body) + "\n")
        assert len(self.desc) <= DESC_DEPTH and len(self.ring) <= RING_DEPTH
        assert len(self.fill) <= FILL_DEPTH and len(self.out) <= OUT_DEPTH and len(self.segments) < SEGMENT_LIMIT


def natural_run(count, plan=None):
    return [plan or Block() for _ in range(count)]


def case_smoke():
    case = CaseBuilder("smoke", Scene(11), 111)
    case.segment()
    case.run(2, 6, natural_run(3))
    case.close()
    return case


def blended_vectors(results):
    return np.array([result.slots[slot][1] for result in results for slot in result.ranked[:4]])


def phase_table(vectors):
    """Luma phase pairs of the blended hypotheses in %, and the whole-sample shares of luma and chroma."""
    counts = np.zeros((4, 4), dtype=np.int64)
    np.add.at(counts, (vectors[:, 1] & 3, vectors[:, 0] & 3), 1)
    share = 100 * counts / len(vectors)
    lines = [f"{len(vectors)} blended hypotheses, luma phase pairs in % (uniform 6.25 a pair, 25.0 a phase)",
             "           " + "".join(f"  x={x}" for x in range(4)) + "    all"]
    for y in range(4):
        lines.append(f"      y={y}  " + "".join(f"{share[y, x]:5.1f}" for x in range(4)) + f"  {share[y].sum():5.1f}")
    lines.append("      all  " + "".join(f"{share[:, x].sum():5.1f}" for x in range(4)))
    lines.append(f"luma whole-sample: horizontal {share[:, 0].sum():.1f}%, vertical {share[0].sum():.1f}%, "
                 f"both {share[0, 0]:.1f}% (uniform 25.0, 25.0, 6.25)")
    chroma = 100 * ((vectors & 7) == 0).mean(axis=0)
    lines.append(f"chroma whole-sample: horizontal {chroma[0]:.1f}%, vertical {chroma[1]:.1f}% (uniform 12.5)")
    return lines


def engine_split(results):
    """Blocks by the larger of the two engines' hypothesis counts."""
    split = {}
    for result in results:
        first = sum(slot < 4 for slot in result.ranked[:4])
        larger = max(first, len(result.ranked[:4]) - first)
        split[larger] = split.get(larger, 0) + 1
    return split


# Within a run the chosen vector comes back as the next block's left candidate, so a few vectors
# fill many blends, and one seed's phase shares can lie 10 points or more from uniform. The seed
# is the first from 112 whose four horizontal and four vertical phase shares all lie within
# 4 points of 25%. The assertion in case_workload holds it there.
WORKLOAD_SEED = 356


def case_workload():
    """Two whole block rows back to back, every block with eight distinct candidates at random phases."""
    case = CaseBuilder("workload", Scene(12, motions=((2, -3), (-4, 5))), WORKLOAD_SEED)
    plan = Block(vectors=random_phase_vectors, accept=all_candidates)
    case.segment()
    case.run(1, 0, natural_run(COLUMNS, plan))
    case.run(2, 0, natural_run(COLUMNS, plan))
    results = case.close()

    vectors = blended_vectors(results)
    case.notes += phase_table(vectors)
    split = engine_split(results)
    case.notes.append("blocks by passes: " + ", ".join(f"{split[passes]} at {passes}" for passes in sorted(split)))
    shares = np.array([[((vectors[:, axis] & 3) == phase).mean() for phase in range(4)] for axis in range(2)])
    assert (abs(shares - 0.25) <= 0.04).all(), f"workload: phase shares {shares.round(3)}, not all within 4 points of 0.25"
    return case


def case_backpressure():
    case = CaseBuilder("backpressure", Scene(13), 113)
    case.segment()
    case.run(3, 2, natural_run(5))
    case.run(4, 9, natural_run(3))
    case.close()
    return case


def case_edges():
    """Runs of one to three blocks jumping between the picture's corners and edges, with clamped vectors."""
    case = CaseBuilder("edges", Scene(14, motions=((-6, -9), (5, 8))), 114)
    plan = Block(vectors=extreme_vectors)
    case.segment()
    case.run(0, 0, natural_run(2, plan))
    case.run(ROWS - 1, COLUMNS - 1, natural_run(1, plan))
    case.run(2, 7, natural_run(1, plan))
    case.run(4, COLUMNS - 3, natural_run(3, plan))
    case.run(0, COLUMNS - 1, natural_run(1, Block(vectors=fixed_vectors(
        [(0, 0)] * 2, [(0, 0)] * 2, [(0, 0)] * 2, [(0, 0)] * 2, 0x00))))
    case.run(ROWS - 1, 0, [Block(vectors=fixed_vectors(
        [(-4096, -4096), (4095, 4095)], [(-52, -84), (51, 83)], [(60, 90), (-60, -90)], [(-53, 84), (52, -85)], 0xFF))])

    # Reference 1 has no candidate in the first block, so the second takes left1 from its descriptor.
    def valid_bits(valid):
        return lambda ctx: (natural_vectors(ctx, drop=0.0)[0], valid)
    case.run(1, 9, [Block(vectors=valid_bits(0x0F)), Block(vectors=valid_bits(0x1B))])
    results = case.close()
    first, second = results[-2], results[-1]
    assert first.chosen[1] is None and second.chosen[1] == cm.clamp_vector(second.desc.left[1]) != (0, 0)
    return case


def case_weights():
    """A single candidate, a dominant one, half-pel overshoot at sharp edges, then BIAS written as 0."""
    case = CaseBuilder("weights", Scene(15, noise=0), 115)
    steps = Scene(25, motions=((2, 1), (-3, 2)), noise=0, style="step")
    case.segment(bias=4, bias_write=4)
    case.run(1, 3, [Block(vectors=fixed_vectors([(8, -6)] * 2, [(0, 0)] * 2, [(0, 0)] * 2, [(13, -7), (0, 0)], 0x08))])

    def one_exact(ctx):
        fields, _ = natural_vectors(ctx, drop=0.0, far_share=1.0)
        fields["col"][0] = ctx.scene.true_vector(0)
        return fields, 0xFF
    case.run(3, 9, [Block(vectors=one_exact, accept=dominant)])
    case.close()

    case.scene = steps
    case.segment(after=None, bias=4)

    def half_pel(ctx):
        fields = {name: [None, None] for name in ("left", "top", "topright", "col")}
        for reference in range(2):
            for name in fields:
                x, y = near(ctx, reference, 16)
                fields[name][reference] = ((x & ~3) | 2, (y & ~3) | 2)
        return fields, 0xFF
    case.run(2, 5, [Block(vectors=half_pel, accept_windows=clips_both_ways) for _ in range(2)])
    case.close()

    case.scene = Scene(35, noise=0)
    case.segment(after=None, bias=1, bias_write=0)
    no_sides = [
        Block(vectors=natural_vectors, sides=0, accept=candidate_count(8)),
        Block(vectors=fixed_vectors([(1, 1), (2, 2)], [(5, 5), (6, 6)], [(9, 9), (7, 7)], [(3, 3), (4, 4)], 0x2A),
              sides=0, accept=candidate_count(3)),
        Block(vectors=fixed_vectors([(1, 1), (2, 2)], [(5, 5), (6, 6)], [(9, 9), (7, 7)], [(3, 3), (-4, 4)], 0x88),
              sides=0, accept=candidate_count(2)),
    ]
    for index, plan in enumerate(no_sides):
        case.run(4, 2 + 4 * index, [plan])
    case.run(1, 12, [Block(vectors=one_exact, sides=0x1)])
    case.close()
    return case


def case_core_reset():
    """Six restarts, each a new run, the first five cut short by a core reset, then a ring that ends early."""
    case = CaseBuilder("core_reset", Scene(16), 116)
    places = [(1, 2), (3, 8), (2, 12), (4, 1), (0, 5), (5, 9)]
    for by, bx in places:
        case.segment(bias=0x21, bias_write=0x21 if not case.segments else None)
        case.run(by, bx, natural_run(3))
        case.close()
    case.segment(after=None)
    case.short_ring(9, 5)
    case.close()
    return case


def case_reg_reset():
    """A run split around a register reset. The block that may be in flight at the reset does not depend on BIAS."""
    case = CaseBuilder("reg_reset", Scene(17), 117)
    case.segment(bias=3, bias_write=3)
    case.blocks(2, 3, [Block(), Block(sides=0, vectors=full_vectors, accept=lambda result: len(result.weights) == 4)])
    case.slices(2, 2, 5)
    first = case.close()
    case.segment(after=None)
    case.blocks(2, 5, natural_run(2), new_run=0)
    case.slices(2, 6, 7)
    case.close()
    assert first[1].weights == [16, 16, 16, 16]
    return case


def case_both_resets():
    case = CaseBuilder("both_resets", Scene(18), 118)
    case.segment(bias=0x3A5, bias_write=0x3A5)
    case.run(1, 4, natural_run(4))
    case.close()
    case.segment(bias=DEFAULT_BIAS)
    case.run(3, 11, natural_run(3))
    case.close()
    return case


def case_toggle_resets():
    case = CaseBuilder("toggle_resets", Scene(19), 119)
    case.segment()
    case.run(4, 6, natural_run(2))
    case.close()
    return case


def case_registers():
    """Two blocks, the second with a wrong ring header, a malformed descriptor, then a new run."""
    case = CaseBuilder("registers", Scene(20), 120)
    case.segment()
    case.run(1, 3, [Block(), Block(ring_position=(9, 1))])
    case.malformed_descriptor()
    case.run(4, 10, natural_run(1))
    case.close()
    assert case.core.ring_errors == 1 and case.core.desc_errors == 1
    return case


def case_bist():
    """A run of four, then after a BIST run a block that continues its row but must be taken as a new run."""
    case = CaseBuilder("bist", Scene(21), 121)
    case.segment()
    case.run(2, 4, natural_run(4))
    before = case.close()
    case.segment(after="bist")
    case.run(2, 8, natural_run(2), new_run=0)
    after = case.close()
    reused = cm.conceal_block(after[0].desc, case.scene.ring(8, 2, np.random.default_rng(0)),
                              [case.scene.window(r, 8, 2) for r in range(2)], DEFAULT_BIAS, before[-1].chosen, False)
    assert reused.slots != after[0].slots, "the block after BIST does not tell a new run from a continued one"
    return case


CASES = {
    "smoke": case_smoke,
    "workload": case_workload,
    "backpressure": case_backpressure,
    "edges": case_edges,
    "weights": case_weights,
    "core_reset": case_core_reset,
    "reg_reset": case_reg_reset,
    "both_resets": case_both_resets,
    "toggle_resets": case_toggle_resets,
    "registers": case_registers,
    "bist": case_bist,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases under tests/cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    total = 0
    for name in args.names:
        case = CASES[name]()
        case.write(args.out / name)
        size = sum(path.stat().st_size for path in (args.out / name).glob("*.hex"))
        total += size
        blocks = sum(segment[3] for segment in case.segments)
        print(f"{name:14s} {len(case.segments)} segments {blocks:3d} blocks {size / 1024:8.1f} KiB")
        for line in case.notes:
            print(f"{'':14s} {line}")
    print(f"{'total':14s} {total / 1024:.1f} KiB")


if __name__ == "__main__":
    main()
