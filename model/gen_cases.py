#!/usr/bin/env python3
"""Writes the test cases of tests/cases from fixed seeds, with their expected results.

  python3 model/gen_cases.py [--output FOLDER]
"""

import argparse
import math
import os
import random
import sys
from collections import Counter
from dataclasses import dataclass, field

# Keep the checkout free of __pycache__
sys.dont_write_bytecode = True
import mmvd_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
SCENE_ORIGIN = 96.0
ATTEMPTS = 200


# Scenes

class Texture:
    """Value noise of a few octaves, defined at every real position of the scene."""

    def __init__(self, rng, spacings, weights, mean, contrast, extent=192):
        self.octaves = []
        for spacing, weight in zip(spacings, weights):
            points = int(extent / spacing) + 3
            lattice = [[rng.uniform(-1.0, 1.0) for _ in range(points)] for _ in range(points)]
            self.octaves.append((spacing, weight, lattice))
        self.mean = mean
        self.contrast = contrast

    def value(self, x, y):
        total = 0.0
        for spacing, weight, lattice in self.octaves:
            gx = x / spacing
            gy = y / spacing
            ix = math.floor(gx)
            iy = math.floor(gy)
            tx = gx - ix
            ty = gy - iy
            tx = tx * tx * (3.0 - 2.0 * tx)
            ty = ty * ty * (3.0 - 2.0 * ty)
            row0 = lattice[iy]
            row1 = lattice[iy + 1]
            top = row0[ix] + tx * (row0[ix + 1] - row0[ix])
            bottom = row1[ix] + tx * (row1[ix + 1] - row1[ix])
            total += weight * (top + ty * (bottom - top))
        return self.mean + self.contrast * total


class Scene:
    """Smooth scene shared by both lists, with fine detail of each list's own."""

    def __init__(self, rng, detail=5.0, contrast=None):
        contrast = contrast or rng.uniform(45.0, 75.0)
        mean = rng.uniform(100.0, 156.0)
        self.texture = Texture(rng, (16.0, 8.0, 4.0), (1.0, 0.55, 0.3), mean, contrast)
        self.details = []
        if detail:
            self.details = [Texture(rng, (2.5,), (1.0,), 0.0, detail) for _ in range(2)]

    def window(self, list_index, origin_x, origin_y, detail_origin=None):
        """Samples from the given origin; the list's detail may be taken from another one."""
        detail_x, detail_y = detail_origin or (origin_x, origin_y)
        rows = []
        for y in range(model.WINDOW):
            row = []
            for x in range(model.WINDOW):
                value = self.texture.value(origin_x + x, origin_y + y)
                if self.details:
                    value += self.details[list_index].value(detail_x + x, detail_y + y)
                row.append(clip(round(value)))
            rows.append(row)
        return rows


class Stripes:
    """Scene that varies along one axis only."""

    def __init__(self, rng, axis):
        self.line = Texture(rng, (12.0, 5.0), (1.0, 0.5), 128.0, 70.0)
        self.axis = axis

    def window(self, list_index, origin_x, origin_y, detail_origin=None):
        if self.axis == "y":
            line = [self.line.value(origin_y + y, 7.0) for y in range(model.WINDOW)]
            return [[clip(round(line[y]))] * model.WINDOW for y in range(model.WINDOW)]
        line = [clip(round(self.line.value(origin_x + x, 7.0))) for x in range(model.WINDOW)]
        return [list(line) for _ in range(model.WINDOW)]


class Flat:
    def __init__(self, level):
        self.level = level

    def window(self, list_index, origin_x, origin_y, detail_origin=None):
        return [[self.level] * model.WINDOW for _ in range(model.WINDOW)]


def clip(value):
    return max(0, min(255, value))


# Units

@dataclass
class BasePlan:
    """Targets of one base: coarse and fine winner, fractions and bilateral offset.

    center is where the bi-average of L0 and L1 lies, in samples from the scene block. It is
    the bilateral offset of base 0 for both bases, so both bases predict the one original.
    """
    coarse: int
    fine: int
    fractions: tuple
    bilateral: tuple = (0.0, 0.0)
    center: tuple = None

    def __post_init__(self):
        if self.center is None:
            self.center = self.bilateral


@dataclass
class Unit:
    tag: int
    bank: int
    set_index: int
    vectors: list
    original: list
    windows: list
    descriptor: int = 0
    results: list = field(default_factory=list)
    traces: list = field(default_factory=list)
    plans: list = field(default_factory=list)
    stall: bool = False


def matched_plan(first, coarse, fine, bilateral):
    """Plan of base 1 whose quarter-sample phases equal those of base 0.

    Its windows sample the same scene on the same phases, and its bi-average at its own total
    offset is centred where that of base 0 is, which makes the original. Its own bilateral
    offset moves L0 and L1 apart about that centre, so it has a bilateral surface of its own.
    """
    tx0, ty0 = model.total_offset(first.coarse, first.fine)
    tx1, ty1 = model.total_offset(coarse, fine)
    fx0, fy0, fx1, fy1 = first.fractions
    fractions = ((fx0 + tx0 - tx1) & 3, (fy0 + ty0 - ty1) & 3,
                 (fx1 - tx0 + tx1) & 3, (fy1 - ty0 + ty1) & 3)
    return BasePlan(coarse, fine, fractions, bilateral, first.center)


def unit_plans(targets, fractions, bilaterals):
    """Plans of both bases; bilaterals holds the bilateral offset of each base."""
    first = BasePlan(targets[0][0], targets[0][1], fractions, bilaterals[0])
    return [first, matched_plan(first, *targets[1], bilaterals[1])]


def clear_winner(coarse, fine, margin=1.0):
    """True when the total offset is nearer to its own coarse offset than to any other."""
    tx, ty = model.total_offset(coarse, fine)
    distances = []
    for candidate in range(model.COARSE_CANDIDATES):
        cx, cy = model.coarse_quarter_offset(candidate)
        distances.append(math.hypot(tx - cx, ty - cy) / 4.0)
    own = distances.pop(coarse)
    return own + margin <= min(distances)


def base_vector(rng, fraction):
    """Vector component in quarter samples with the given two low bits."""
    return 4 * rng.randint(-400, 400) + fraction


def base_windows(scene, plan):
    """L0 and L1 windows that predict the scene block at the plan's total offset.

    The smooth scene of L0 is displaced by the centre less the bilateral offset and that of
    L1 by the centre plus it, so the bilateral minimum lies near the bilateral offset and the
    bi-average near the centre. Each list's own detail stays where a bilateral offset equal
    to the centre puts it, so bases of one centre keep one detail in their bi-average.
    """
    fx0, fy0, fx1, fy1 = plan.fractions
    tx, ty = model.total_offset(plan.coarse, plan.fine)
    bx, by = plan.bilateral
    cx, cy = plan.center
    block0 = (SCENE_ORIGIN - model.MARGIN - (fx0 + tx) / 4.0,
              SCENE_ORIGIN - model.MARGIN - (fy0 + ty) / 4.0)
    block1 = (SCENE_ORIGIN - model.MARGIN - (fx1 - tx) / 4.0,
              SCENE_ORIGIN - model.MARGIN - (fy1 - ty) / 4.0)
    origin0 = (block0[0] + cx - bx, block0[1] + cy - by)
    origin1 = (block1[0] + cx + bx, block1[1] + cy + by)
    detail1 = (block1[0] + 2.0 * cx, block1[1] + 2.0 * cy)
    return scene.window(0, *origin0, detail_origin=block0), scene.window(1, *origin1, detail_origin=detail1)


def noisy_original(rng, window0, window1, plan, noise):
    """Bi-average prediction of the plan's total offset plus small noise."""
    offset = model.total_offset(plan.coarse, plan.fine)
    origin0, origin1 = model.prediction_origins(plan.fractions, offset)
    prediction0 = model.predict(window0, *origin0)
    prediction1 = model.predict(window1, *origin1)
    original = []
    for row0, row1 in zip(prediction0, prediction1):
        row = []
        for p0, p1 in zip(row0, row1):
            error = round(rng.gauss(0.0, noise)) if noise else 0
            row.append(clip(((p0 + p1 + 1) >> 1) + error))
        original.append(row)
    return original


def build_unit(rng, tag, bank, set_index, plans, scene, noise=1.0):
    windows = [base_windows(scene, plan) for plan in plans]
    original = noisy_original(rng, *windows[0], plans[0], noise)
    vectors = []
    for plan in plans:
        fx0, fy0, fx1, fy1 = plan.fractions
        vectors.append((base_vector(rng, fx0), base_vector(rng, fy0),
                        base_vector(rng, fx1), base_vector(rng, fy1)))
    return Unit(tag, bank, set_index, vectors, original, windows, plans=plans)


def evaluate(unit, bank_values):
    lambda_value, rates = bank_values
    unit.descriptor = model.encode_descriptor(unit.tag, unit.bank, unit.vectors)
    unit.results, unit.traces = model.search_unit(unit.descriptor, unit.original, unit.windows,
                                                  lambda_value, rates)
    return unit


def hits(unit):
    return [trace.coarse_winner == plan.coarse and trace.fine_winner == plan.fine
            for trace, plan in zip(unit.traces, unit.plans)]


def targeted_unit(rng, tag, bank, set_index, bank_values, targets, make_scene,
                  fractions=None, bilaterals=((0.0, 0.0), (0.0, 0.0)), accept=None, noise=1.0):
    """Draw scenes until both bases reach their target winners and accept holds.

    targets holds (coarse, fine) and bilaterals the bilateral offset for base 0 and base 1,
    or a function that draws them for each scene; fractions are those of base 0.
    """
    for _ in range(ATTEMPTS):
        offsets = bilaterals() if callable(bilaterals) else bilaterals
        plans = unit_plans(targets, fractions or random_fractions(rng), offsets)
        unit = evaluate(build_unit(rng, tag, bank, set_index, plans, make_scene(), noise),
                        bank_values)
        if all(hits(unit)) and (accept is None or accept(unit)):
            return unit
    raise RuntimeError("no scene reached the targets of unit tag %03x" % tag)


def random_targets(rng, distances=5):
    targets = []
    while len(targets) < 2:
        coarse = rng.randrange(model.COARSE_CANDIDATES)
        fine = rng.randrange(8 * distances)
        if clear_winner(coarse, fine):
            targets.append((coarse, fine))
    return targets


def random_fractions(rng):
    return tuple(rng.randrange(4) for _ in range(4))


def random_bilateral(rng, spread=0.9, reach=2.6):
    """Bilateral offset in samples, mostly near zero and sometimes past the edge."""
    return tuple(max(-reach, min(reach, rng.gauss(0.0, spread))) for _ in range(2))


def random_bilaterals(rng):
    """A bilateral offset of its own for each base of a unit."""
    return random_bilateral(rng), random_bilateral(rng)


def random_rates(rng):
    rates = [rng.randint(1, 4)]
    for _ in range(6):
        rates.append(min(255, rates[-1] + rng.randint(1, 5)))
    return rates


def random_bank(rng):
    return rng.randint(16, 320), random_rates(rng)


# Features seen in traces

def coarse_tie(trace):
    """Candidates that share the least CSAD, when more than one does."""
    least = min(trace.coarse_sads)
    tied = [c for c, sad in enumerate(trace.coarse_sads) if sad == least]
    return tied if len(tied) > 1 else []


def fine_ties(trace):
    """Candidates of equal cost to the winner, split by equal and different SAD."""
    winner = trace.fine_winner
    same = []
    different = []
    for k, cost in enumerate(trace.costs):
        if k != winner and cost == trace.cost:
            (same if trace.fine_sads[k] == trace.fine_sads[winner] else different).append(k)
    return same, different


def interior(trace):
    return all(abs(value) < model.BILATERAL_RANGE for value in trace.minimum)


def plus_neighbour_ties(trace):
    """Axes on which the plus neighbour equals the interior minimum."""
    if not interior(trace):
        return []
    column = trace.minimum[0] + 2
    row = trace.minimum[1] + 2
    center = trace.bilateral_sads[column][row]
    axes = []
    if trace.bilateral_sads[column + 1][row] == center:
        axes.append("x")
    if trace.bilateral_sads[column][row + 1] == center:
        axes.append("y")
    return axes


def balanced_axes(trace):
    """Axes on which both neighbours of an interior minimum are equal."""
    if not interior(trace):
        return []
    column = trace.minimum[0] + 2
    row = trace.minimum[1] + 2
    sads = trace.bilateral_sads
    axes = []
    if sads[column - 1][row] == sads[column + 1][row]:
        axes.append("x")
    if sads[column][row - 1] == sads[column][row + 1]:
        axes.append("y")
    return axes


# Cases

@dataclass
class Case:
    name: str
    seed: int
    units: list = field(default_factory=list)
    sets: list = field(default_factory=list)
    features: Counter = field(default_factory=Counter)


def smoke_case(seed):
    rng = random.Random(seed)
    case = Case("smoke", seed)
    case.sets.append([random_bank(rng), random_bank(rng)])
    for tag in rng.sample(range(4096), 2):
        case.units.append(targeted_unit(rng, tag, 0, 0, case.sets[0][0], random_targets(rng),
                                        lambda: Scene(rng), bilaterals=lambda: random_bilaterals(rng)))
    return case


def paired_targets(rng, coarse_targets, fine_targets):
    """Pairs of coarse and fine targets in which every coarse winner is clear."""
    while True:
        rng.shuffle(fine_targets)
        remaining = list(fine_targets)
        pairs = []
        for coarse in coarse_targets:
            fine = next((k for k in remaining if clear_winner(coarse, k)), None)
            if fine is None:
                break
            remaining.remove(fine)
            pairs.append((coarse, fine))
        if len(pairs) == len(coarse_targets):
            return pairs


def workload_case(seed):
    """Four pictures of six units, on banks 0, 1, 0, 1, each with its own bank values."""
    rng = random.Random(seed)
    case = Case("workload", seed)
    pictures = 4
    units_per_picture = 6

    previous = [random_bank(rng), random_bank(rng)]
    for picture in range(pictures):
        values = list(previous)
        values[picture % 2] = random_bank(rng)
        case.sets.append(values)
        previous = values

    bases = 2 * pictures * units_per_picture
    coarse_targets = list(range(16)) * (bases // 16)
    rng.shuffle(coarse_targets)
    fine_targets = list(range(40)) + [rng.randrange(40) for _ in range(bases - 40)]
    pairs = paired_targets(rng, coarse_targets, fine_targets)

    tags = rng.sample(range(4096), pictures * units_per_picture)
    for index, tag in enumerate(tags):
        picture = index // units_per_picture
        bank = picture % 2
        case.units.append(targeted_unit(rng, tag, bank, picture, case.sets[picture][bank],
                                        pairs[2 * index:2 * index + 2], lambda: Scene(rng),
                                        bilaterals=lambda: random_bilaterals(rng)))
    return case


def coarse_dy_case(seed):
    """Every coarse winner once, with fine distances, directions and fractions spread."""
    rng = random.Random(seed)
    case = Case("coarse_dy", seed)
    case.sets.append([random_bank(rng), random_bank(rng)])
    for index, tag in enumerate(rng.sample(range(4096), 8)):
        targets = []
        for coarse in (2 * index, 2 * index + 1):
            distance = coarse % 5
            direction = next(d for d in range(coarse, coarse + 8)
                             if clear_winner(coarse, 8 * distance + d % 8))
            targets.append((coarse, 8 * distance + direction % 8))
        fractions = tuple((index + component) % 4 for component in range(4))
        case.units.append(targeted_unit(rng, tag, 0, 0, case.sets[0][0], targets,
                                        lambda: Scene(rng), fractions=fractions,
                                        bilaterals=lambda: random_bilaterals(rng)))
    return case


def tie_rates(trace):
    """Rates, with lambda 16, under which two fine candidates of different distance and SAD
    share the least cost and the lower index has the larger SAD. None if there are none."""
    minima = []
    for distance in range(5):
        sads = trace.fine_sads[8 * distance:8 * distance + 8]
        minima.append(min(sads))
    for low in range(5):
        for high in range(low + 1, 5):
            step = minima[low] - minima[high]
            if not 0 < step <= 255:
                continue
            rates = []
            for distance in range(5):
                if distance == low:
                    rates.append(0)
                elif distance == high:
                    rates.append(step)
                else:
                    rates.append(max(0, minima[low] - minima[distance] + 1))
            if max(rates) <= 255:
                return rates + [9, 17]
    return None


def shared_sign(first, second, axis):
    """Sign on one axis of two directions that agree wherever either one moves."""
    signs = {model.DIRECTIONS[first][axis], model.DIRECTIONS[second][axis]} - {0}
    return signs.pop() if signs else 0


def extremes_case(seed):
    rng = random.Random(seed)
    case = Case("extremes", seed)
    tags = [0xFFF, 0x000] + rng.sample(range(1, 4095), 10)
    saturated = (4095, [255] * 7)
    free_rates = (0, random_rates(rng))

    # Cost tie of different SAD and rate, which also sets the rates of bank 1
    for _ in range(ATTEMPTS):
        targets = [(rng.randrange(16), 8 + rng.randrange(8)) for _ in range(2)]
        if not all(clear_winner(*target) for target in targets):
            continue
        plans = unit_plans(targets, random_fractions(rng), random_bilaterals(rng))
        scene = Scene(rng, contrast=rng.uniform(20.0, 40.0))
        probe = evaluate(build_unit(rng, tags[2], 1, 0, plans, scene), (16, [0] * 7))
        rates = tie_rates(probe.traces[0])
        if rates is not None:
            break
    else:
        raise RuntimeError("no scene gives a cost tie of different SAD")
    case.sets.append([saturated, (16, rates)])
    case.sets.append([free_rates, (16, rates)])

    # Flat windows and originals, up to the largest cost
    for tag, level in ((tags[0], 255), (tags[1], 0)):
        plans = [BasePlan(0, 0, (3, 3, 3, 3)), BasePlan(0, 0, (0, 0, 0, 0))]
        unit = build_unit(rng, tag, 0, 0, plans, Flat(level), noise=0)
        other = Flat(255 - level).window(0, 0, 0)
        unit.windows[1] = (other, other)
        case.units.append(evaluate(unit, saturated))

    case.units.append(evaluate(probe, (16, rates)))

    # Stripes: ties within each group of candidates that share an offset on one axis. Base 1
    # moves its lists half a sample apart along the stripes' axis, which gives it a surface
    # of its own.
    for tag, axis, targets, moved in ((tags[3], "y", [(2, 18), (10, 26)], (0.0, 0.5)),
                                      (tags[4], "x", [(9, 25), (1, 17)], (-0.5, 0.0))):
        case.units.append(targeted_unit(rng, tag, 1, 0, (16, rates), targets,
                                        lambda: Stripes(rng, axis),
                                        bilaterals=((0.0, 0.0), moved)))

    # Window edges: coarse 16, fine 4 and bilateral 2 samples in every direction, two
    # directions to a unit that share the signs of its bilateral offset
    for first, second in ((0, 4), (1, 7), (2, 6), (3, 5)):
        corner = (2 * shared_sign(first, second, 0), 2 * shared_sign(first, second, 1))
        targets = [(8 + direction, 32 + direction) for direction in (first, second)]
        case.units.append(targeted_unit(
            rng, tags[5 + first], 0, 0, saturated, targets, lambda: Scene(rng),
            fractions=(3, 3, 3, 3),
            bilaterals=((1.3 * corner[0], 1.3 * corner[1]), (1.7 * corner[0], 1.7 * corner[1])),
            accept=lambda unit: all(trace.minimum == corner for trace in unit.traces)))

    # Bilateral surfaces of exact symmetry: whole-sample offsets and no detail of its own
    # in either list, so L1 is L0 moved by twice the bilateral offset. Base 1 takes the next
    # offset of the three.
    offsets = ((0.5, 0.0), (0.0, 0.0), (0.0, -0.5))
    for index, bilateral in enumerate(offsets):
        unit = None
        while unit is None:
            targets = [(rng.randrange(16), 16 + rng.randrange(24)) for _ in range(2)]
            if not all(clear_winner(*target) for target in targets):
                continue
            try:
                unit = targeted_unit(
                    rng, tags[9 + index], 0, 1, free_rates, targets, lambda: Scene(rng, detail=0),
                    fractions=(0, 0, 0, 0), bilaterals=(bilateral, offsets[(index + 1) % 3]),
                    accept=lambda unit: all(interior(trace) for trace in unit.traces))
            except RuntimeError:
                unit = None
        case.units.append(unit)

    # Stall unit: dark flat windows and a white original, so that all 16 coarse candidates tie
    # and any decimated sample stored too bright moves the coarse winner. Base 0 has a bright
    # patch in L0 rows 2 to 5, columns 8 to 15, which lands in decimated rows 1 and 2 that no
    # search reads, so that decimated data carried over from it into base 1 shows.
    dark = Flat(0).window(0, 0, 0)
    patched = [list(row) for row in dark]
    for y in range(2, 6):
        patched[y][8:16] = [255] * 8
    tag = rng.choice([t for t in range(1, 4095) if t not in tags])
    vectors = [tuple(base_vector(rng, fraction) for fraction in (1, 2, 3, 0)) for _ in range(2)]
    unit = Unit(tag, 1, 0, vectors, [[255] * model.BLOCK for _ in range(model.BLOCK)],
                [(patched, dark), (dark, dark)], stall=True)
    case.units.append(evaluate(unit, (16, rates)))
    return case


def commit_case(seed):
    """Bank 0 takes new values twice while earlier bank 0 units may still be in flight."""
    rng = random.Random(seed)
    case = Case("commit", seed)
    other = random_bank(rng)
    steep = [4, 12, 24, 40, 60, 90, 120]
    for values in ((0, random_rates(rng)), (3000, steep), (200, random_rates(rng))):
        case.sets.append([values, other])

    # Under lambda 3000 and steep rates only the shortest distance can win
    distances = (5, 5, 5, 1, 5, 1, 5, 5)

    banks = (0, 1, 0, 0, 1, 0, 0, 1)
    sets = (0, 0, 0, 1, 1, 1, 2, 2)
    tags = rng.sample(range(4096), len(banks))
    for tag, bank, set_index, distance in zip(tags, banks, sets, distances):
        def changes(unit, bank=bank, set_index=set_index):
            """Both results of a bank 0 unit differ under the values of neighbouring sets."""
            if bank == 1:
                return True
            for neighbour in (set_index - 1, set_index + 1):
                if 0 <= neighbour < len(case.sets):
                    results = model.unit_results(unit.descriptor, unit.original, unit.windows,
                                                 *case.sets[neighbour][0])
                    if results[0] == unit.results[0] or results[1] == unit.results[1]:
                        return False
            return True

        case.units.append(targeted_unit(rng, tag, bank, set_index, case.sets[set_index][bank],
                                        random_targets(rng, distance), lambda: Scene(rng),
                                        bilaterals=lambda: random_bilaterals(rng), accept=changes))
    return case


# Checks and statistics

def traces(case):
    return [trace for unit in case.units for trace in unit.traces]


def observed_features(case):
    found = Counter()
    for unit in case.units:
        lambda_value, rates = case.sets[unit.set_index][unit.bank]
        for trace in unit.traces:
            tied = coarse_tie(trace)
            if tied:
                found["coarse tie"] += 1
                if tied[0] != 0:
                    found["coarse tie without candidate 0"] += 1
            same, different = fine_ties(trace)
            winner = trace.fine_winner
            if any(k > winner for k in same):
                found["fine tie of equal SAD and rate"] += 1
            if any(k > winner and trace.fine_sads[k] < trace.fine_sads[winner]
                   for k in different):
                found["fine tie of different SAD and rate, lower index has larger SAD"] += 1
            found["interior minimum" if interior(trace) else "edge minimum"] += 1
            if len({sad for column in trace.bilateral_sads for sad in column}) == 1:
                found["flat BSAD"] += 1
            for axis in plus_neighbour_ties(trace):
                found["plus neighbour equals minimum, %s" % axis] += 1
            for axis in balanced_axes(trace):
                found["equal neighbours, %s" % axis] += 1
            if 0 in trace.denominators:
                found["zero denominator"] += 1
            if trace.cost == 195808:
                found["largest cost"] += 1
            if lambda_value == 0:
                found["lambda 0"] += 1
            if lambda_value == 4095 and rates == [255] * 7:
                found["lambda 4095, rates 255"] += 1
            for list_index in range(2):
                top, bottom, left, right = trace.read_box[list_index]
                if left == 2 and top == 2:
                    found["L%d reads row and column 2" % list_index] += 1
                if right == 62 and bottom == 62:
                    found["L%d reads row and column 62" % list_index] += 1
    return found


REQUIRED = {
    "smoke": [],
    "workload": ["interior minimum", "edge minimum"],
    "coarse_dy": ["interior minimum"],
    "extremes": [
        "coarse tie", "coarse tie without candidate 0", "fine tie of equal SAD and rate",
        "fine tie of different SAD and rate, lower index has larger SAD", "edge minimum",
        "interior minimum", "flat BSAD", "plus neighbour equals minimum, x",
        "plus neighbour equals minimum, y", "equal neighbours, x", "equal neighbours, y",
        "largest cost", "lambda 0", "lambda 4095, rates 255", "L0 reads row and column 2",
        "L0 reads row and column 62", "L1 reads row and column 2", "L1 reads row and column 62",
    ],
    "commit": [],
}


def check_case(case):
    found = observed_features(case)
    case.features = found
    for name in REQUIRED[case.name]:
        assert found[name], "%s: no base shows %s" % (case.name, name)

    # Ties to the lower index make an interior minimum strictly less than its minus
    # neighbours, so the denominator is never zero.
    assert not found["zero denominator"], "%s: zero denominator" % case.name

    # Each base has a bilateral surface of its own, unless both are flat.
    for unit in case.units:
        surfaces = [trace.bilateral_sads for trace in unit.traces]
        flat = all(len({sad for column in surface for sad in column}) == 1 for surface in surfaces)
        assert flat or surfaces[0] != surfaces[1], \
            "%s: unit tag %03x gives both bases one bilateral surface" % (case.name, unit.tag)

    all_traces = traces(case)
    coarse = Counter(trace.coarse_winner for trace in all_traces)
    fine = Counter(trace.fine_winner for trace in all_traces)
    if case.name == "workload":
        assert len(coarse) == 16 and len(fine) == 40, "workload misses winners"
        assert {unit.bank for unit in case.units} == {0, 1}
    if case.name == "coarse_dy":
        assert len(coarse) == 16, "coarse_dy misses coarse winners"
        assert {model.coarse_offset(c)[1] for c in coarse} == {-8, -4, 0, 4, 8}
        assert {k >> 3 for k in fine} == set(range(5)), "coarse_dy misses fine distances"
        assert {k % 8 for k in fine} == set(range(8)), "coarse_dy misses fine directions"
        for component in range(4):
            values = {trace.fractions[component] for trace in all_traces}
            assert values == {0, 1, 2, 3}, "coarse_dy misses fractions"
    if case.name == "extremes":
        pairs = {(trace.coarse_winner, trace.fine_winner) for trace in all_traces}
        assert all((8 + direction, 32 + direction) in pairs for direction in range(8)), \
            "extremes misses a window edge"
        stalls = [unit for unit in case.units if unit.stall]
        assert len(stalls) == 1, "extremes needs one stall unit"
        assert all(len(set(trace.coarse_sads)) == 1 for trace in stalls[0].traces), \
            "stall unit: coarse candidates do not all tie"
    if case.name == "commit":
        changed = [unit for unit in case.units if unit.bank == 0 and unit.set_index > 0]
        assert any(unit_fine_changes(case, unit) for unit in changed), \
            "commit: no fine winner depends on the bank values"
    if case.name == "smoke":
        assert {unit.bank for unit in case.units} == {0}


def unit_fine_changes(case, unit):
    old = model.search_unit(unit.descriptor, unit.original, unit.windows,
                            *case.sets[unit.set_index - 1][unit.bank])[1]
    return any(a.fine_winner != b.fine_winner for a, b in zip(old, unit.traces))


def counts(values):
    return " ".join("%s:%d" % (key, number) for key, number in sorted(Counter(values).items()))


def summary(case):
    all_traces = traces(case)
    boxes = [box for trace in all_traces for box in trace.read_box]
    lines = [
        "%s: seed %d, %d units, %d configuration sets"
        % (case.name, case.seed, len(case.units), len(case.sets)),
        "  coarse winners  %s" % counts(trace.coarse_winner for trace in all_traces),
        "  fine winners    %s" % counts(trace.fine_winner for trace in all_traces),
        "  fine distances  %s" % counts(trace.fine_winner >> 3 for trace in all_traces),
        "  integer minima  %s" % counts("(%d,%d)" % trace.minimum for trace in all_traces),
        "  sub-sample x    %s" % counts(trace.sub_sample[0] for trace in all_traces
                                        if interior(trace)),
        "  sub-sample y    %s" % counts(trace.sub_sample[1] for trace in all_traces
                                        if interior(trace)),
        "  costs           %d to %d" % (min(trace.cost for trace in all_traces),
                                        max(trace.cost for trace in all_traces)),
        "  rows read       %d to %d" % (min(box[0] for box in boxes), max(box[1] for box in boxes)),
        "  columns read    %d to %d" % (min(box[2] for box in boxes), max(box[3] for box in boxes)),
    ]
    for name, number in sorted(case.features.items()):
        lines.append("  feature         %s: %d" % (name, number))
    return lines


# Files

def unit_flags(case):
    """Set index of each unit, with bit 8 on the first unit of new values on its bank and
    bit 9 on the unit of the decimated stall sweep."""
    words = []
    current = [None, None]
    for unit in case.units:
        values = case.sets[unit.set_index][unit.bank]
        flag = values != current[unit.bank]
        current[unit.bank] = values
        words.append(unit.set_index | (flag << 8) | (unit.stall << 9))
    return words


def write_hex(path, case, content, values, digits):
    with open(path, "w") as handle:
        handle.write("// FRAGARIA-MMVD test case %s, %s\n" % (case.name, content))
        handle.write("// written by %s, seed %d, %d units\n"
                     % (GENERATOR, case.seed, len(case.units)))
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(case, folder):
    prefix = os.path.join(folder, case.name)
    descriptors = [unit.descriptor for unit in case.units]
    originals = [beat for unit in case.units for beat in model.beats_from_original(unit.original)]
    windows = [beat for unit in case.units for base in unit.windows
               for beat in model.beats_from_windows(*base)]
    results = [result for unit in case.units for result in unit.results]
    config = [register for values in case.sets for bank in values
              for register in model.registers_from_bank(*bank)]

    write_hex(prefix + ".cmd.hex", case, "command descriptors", descriptors, 32)
    write_hex(prefix + ".orig.hex", case, "original rows", originals, 32)
    write_hex(prefix + ".win.hex", case, "window beats", windows, 64)
    write_hex(prefix + ".res.hex", case, "expected results", results, 16)
    write_hex(prefix + ".cfg.hex", case,
              "configuration sets (LAMBDA0 RATE0_LO RATE0_HI LAMBDA1 RATE1_LO RATE1_HI)",
              config, 8)
    write_hex(prefix + ".unit.hex", case,
              "set index per unit, bit 8 on the first unit of new bank values "
              "(the first unit of each bank included), bit 9 on the unit of the "
              "decimated stall sweep", unit_flags(case), 8)


BUILDERS = (
    (smoke_case, 1),
    (workload_case, 2),
    (coarse_dy_case, 3),
    (extremes_case, 4),
    (commit_case, 5),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--output", default=os.path.normpath(default))
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for builder, seed in BUILDERS:
        case = builder(seed)
        check_case(case)
        write_case(case, arguments.output)
        print("\n".join(summary(case)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
