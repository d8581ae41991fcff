import argparse
import os
import random
import sys
from collections import Counter, namedtuple
from functools import lru_cache
from itertools import accumulate

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cs_model as model

PT_MAX = model.PT_MAX
CANDIDATES = model.CANDIDATES
GHOSTS_MAX = model.GHOSTS_MAX

TILE_WORKLOAD_SEED = 20101
TILE_DIRECTED_SEED = 20102
GRID_SEED = 20103
TOP_EVENTS_SEED = 20104

RANDOM_TILE_EVENTS = 200
WORST_TILE_EVENTS = 16
TOP_RANDOM_EVENTS = 30
TOP_WORST_EVENTS = 10
TOP_VARIED_EVENTS = 20

TILE_EVENT_WORDS = 33
TOP_EVENT_WORDS = 130

TileCase = namedtuple("TileCase", "name nom_pt shift candidates ghosts")
TopEvent = namedtuple("TopEvent", "name links grid_sel scale shift")


# SMALL HELPERS
def clamp(value, low, high):
    return max(low, min(high, value))


def clamp8(value):
    return clamp(value, -128, 127)


def spare_ghosts(rng, words, ghosts):
    # ghosts at or above G are written but must be ignored, so give them noise
    for g in range(ghosts, GHOSTS_MAX):
        words[g] = rng.getrandbits(21)
    return words


def split_total(rng, total, parts, cap):
    if not parts <= total <= parts * cap:
        return None
    values = [total // parts] * parts
    for i in range(total % parts):
        values[i] += 1
    for _ in range(parts * 6):
        i = rng.randrange(parts)
        j = rng.randrange(parts)
        room = min(values[i] - 1, cap - values[j])
        if i != j and room > 0:
            move = rng.randint(0, room)
            values[i] -= move
            values[j] += move
    rng.shuffle(values)
    return values


def smallest_shift(largest_square):
    for shift in range(16):
        rounding = (1 << shift) >> 1
        if (largest_square + rounding) >> shift < model.CODE_MAX:
            return shift
    return None


# GHOST GRIDS
def lattice_ghosts(rng, ghosts, staggered=False, jitter=3):
    columns = 4
    rows = (ghosts + columns - 1) // columns
    eta_pitch = 128 // columns
    phi_pitch = 128 // rows
    share = round(256 / ghosts)
    words = [0] * GHOSTS_MAX
    for g in range(ghosts):
        column, row = g % columns, g // columns
        eta = -64 + eta_pitch // 2 + column * eta_pitch
        phi = -64 + phi_pitch // 2 + row * phi_pitch
        if staggered:
            eta += eta_pitch // 2 if row % 2 else 0
            phi += phi_pitch // 4
        eta = clamp8(eta + rng.randint(-jitter, jitter))
        phi = clamp8(phi + rng.randint(-jitter, jitter))

        # edge ghosts cover part of a cell, a few are masked or doubled
        weight = share + rng.randint(-3, 3)
        if column in (0, columns - 1) or row in (0, rows - 1):
            weight = weight * 3 // 4
        draw = rng.random()
        if draw < 0.05:
            weight = 0
        elif draw < 0.08:
            weight = 31
        words[g] = model.pack_ghost(eta, phi, clamp(weight, 0, 31))
    return spare_ghosts(rng, words, ghosts)


def point_ghosts(rng, ghosts, eta, phi, weights):
    words = [model.pack_ghost(eta, phi, weights[g]) for g in range(ghosts)] + [0] * (GHOSTS_MAX - ghosts)
    return spare_ghosts(rng, words, ghosts)


# CANDIDATES
def realistic_candidates(rng):
    jets = rng.choice([0, 0, 1, 1, 1, 2])
    centers = [(rng.randint(-56, 56), rng.randint(-56, 56)) for _ in range(jets)]
    occupied = rng.choice([16, 16, 16, 16, 14, 12, 10, 8, 5])
    words = []
    for c in range(CANDIDATES):

        # zero-pT padding fills a short region
        if c >= occupied:
            words.append(model.pack_candidate(0, 0, 0, 0))
            continue

        particle_type = rng.randrange(4)
        if centers and rng.random() < 0.35:
            eta_center, phi_center = rng.choice(centers)
            eta = clamp8(eta_center + round(rng.gauss(0, 6)))
            phi = clamp8(phi_center + round(rng.gauss(0, 6)))
            pt = min(PT_MAX, 20 + int(rng.expovariate(1 / 400)))
        else:
            eta = rng.randint(-72, 71)
            phi = rng.randint(-72, 71)
            pt = min(PT_MAX, int(rng.expovariate(1 / 12)))
        words.append(model.pack_candidate(pt, eta, phi, particle_type))
    return words


def point_candidates(rng, pts, eta, phi):
    return [model.pack_candidate(pt, eta, phi, rng.randrange(4)) for pt in pts]


# WORST CASES
def queue_order(ghost_words, ghosts, eta, phi, shift):
    codes = []
    for g in range(ghosts):
        ghost = model.unpack_ghost(ghost_words[g])
        codes.append((model.distance_code(eta - ghost.eta, phi - ghost.phi, shift), g))
    return [g for _, g in sorted(codes)]


def prefix_parts(rng, target, count, avoid):
    # count positive parts summing to target, no running sum in avoid
    if target < 4096:
        allowed = [value for value in range(1, target) if value not in avoid]
        if len(allowed) < count - 1:
            return None
        cuts = sorted(rng.sample(allowed, count - 1))
    else:
        parts = split_total(rng, target, count, PT_MAX)
        if parts is None:
            return None
        cuts = list(accumulate(parts))[:-1]
    points = cuts + [target]
    parts = [high - low for low, high in zip([0] + points[:-1], points)]
    if max(parts) > PT_MAX or any(point in avoid for point in points):
        return None
    return parts


def queue_candidate_pts(rng, ghost_pts, ghosts_run_out):
    # With every candidate at one point the loop drains the ghosts in distance
    # order and the candidates in index order. Every iteration then retires one
    # member when no running sum of candidates meets one of ghosts, and exactly
    # one member is left at the end.
    total = sum(ghost_pts)
    avoid = set(accumulate(ghost_pts))
    if ghosts_run_out:
        low = max(15, total - PT_MAX + 1)
        high = min(total - 1, 15 * PT_MAX)
        if low > high:
            return None
        small = prefix_parts(rng, rng.randint(low, high), 15, avoid)
        if small is None:
            return None
        last = rng.randint(total - sum(small) + 1, PT_MAX)
        return small + [last]
    low = max(16, total - ghost_pts[-1] + 1)
    high = min(total - 1, 16 * PT_MAX)
    if low > high:
        return None
    return prefix_parts(rng, rng.randint(low, high), 16, avoid)


def worst_point_case(rng, ghosts, ghosts_run_out, nom_range, weight_range):
    eta = rng.randint(-100, 100)
    phi = rng.randint(-100, 100)
    weights = [rng.randint(*weight_range) for _ in range(ghosts)]
    nom = rng.randint(*nom_range)
    ghost_words = point_ghosts(rng, ghosts, eta, phi, weights)
    ghost_pts = [model.weighted_pt(nom, weight) for weight in weights]
    pts = queue_candidate_pts(rng, ghost_pts, ghosts_run_out)
    if pts is None:
        return None
    return TileCase("equal distances", nom, rng.randrange(16), point_candidates(rng, pts, eta, phi), ghost_words)


def worst_lattice_case(rng, ghosts, ghosts_run_out):
    ghost_words = lattice_ghosts(rng, ghosts, staggered=rng.random() < 0.5)
    eta = rng.randint(-12, 12)
    phi = rng.randint(-12, 12)
    largest = 0
    for g in range(ghosts):
        ghost = model.unpack_ghost(ghost_words[g])
        largest = max(largest, (eta - ghost.eta) ** 2 + (phi - ghost.phi) ** 2)
    shift = smallest_shift(largest)
    nom = rng.randint(10, 200)
    order = queue_order(ghost_words, ghosts, eta, phi, shift)
    ghost_pts = [model.weighted_pt(nom, model.unpack_ghost(ghost_words[g]).weight) for g in order]
    pts = queue_candidate_pts(rng, ghost_pts, ghosts_run_out)
    if pts is None:
        return None
    return TileCase("lattice, candidates at one point", nom, shift, point_candidates(rng, pts, eta, phi), ghost_words)


def worst_far_leader_case(rng, ghosts):
    # fifteen small candidates near the center and one large one in a corner,
    # whose pairs all come after those of the small ones at shift 10
    ghost_words = lattice_ghosts(rng, ghosts)
    nom = rng.randint(10, 150)
    total = sum(model.weighted_pt(nom, model.unpack_ghost(ghost_words[g]).weight) for g in range(ghosts))
    small = split_total(rng, rng.randint(max(15, total // 2), max(15, total - 1)), 15, PT_MAX)
    if small is None or total - sum(small) >= PT_MAX:
        return None
    words = []
    for pt in small:
        words.append(model.pack_candidate(pt, rng.randint(-8, 8), rng.randint(-8, 8), rng.randrange(4)))
    last = rng.randint(total - sum(small) + 1, min(PT_MAX, total - sum(small) + 3000))
    words.append(model.pack_candidate(last, -128, -128, rng.randrange(4)))
    order = list(range(CANDIDATES))
    rng.shuffle(order)
    return TileCase("lattice, far leading candidate", nom, 10, [words[c] for c in order], ghost_words)


def worst_saturated_case(rng, ghosts):
    weights = [rng.randint(16, 31) for _ in range(ghosts)]
    ghost_words = point_ghosts(rng, ghosts, 0, 0, weights)
    for ghosts_run_out in (True, False):
        pts = queue_candidate_pts(rng, [PT_MAX] * ghosts, ghosts_run_out)
        if pts is not None:
            return TileCase("saturated ghosts", PT_MAX, rng.randrange(16), point_candidates(rng, pts, 0, 0), ghost_words)
    return None


def search_worst(rng, ghosts, builder, attempts=2000):
    for _ in range(attempts):
        case = builder()
        if case is None:
            continue
        if model.tile_event(case.nom_pt, case.shift, case.candidates, case.ghosts, ghosts).iterations == ghosts + 15:
            return case
    raise RuntimeError("no worst case found")


def worst_tile_cases(rng, ghosts, count):
    builders = [
        lambda: worst_point_case(rng, ghosts, True, (20, 300), (1, 31)),
        lambda: worst_point_case(rng, ghosts, False, (20, 300), (1, 31)),
        lambda: worst_lattice_case(rng, ghosts, True),
        lambda: worst_lattice_case(rng, ghosts, False),
        lambda: worst_far_leader_case(rng, ghosts),
        lambda: worst_point_case(rng, ghosts, True, (1, 3), (8, 31)),
        lambda: worst_saturated_case(rng, ghosts),
        lambda: worst_point_case(rng, ghosts, False, (900, 4000), (0, 31)),
    ]
    return [search_worst(rng, ghosts, builders[i % len(builders)]) for i in range(count)]


# TILE WORKLOAD
def random_tile_case(rng, ghosts):
    ghost_words = lattice_ghosts(rng, ghosts, staggered=rng.random() < 0.5)
    draw = rng.random()
    if draw < 0.05:
        nom = 0
    elif draw < 0.70:
        nom = rng.randint(2, 60)
    elif draw < 0.90:
        nom = rng.randint(60, 400)
    else:
        nom = rng.randint(400, 4000)
    shift = rng.choice([3, 4, 4, 5, 5, 5, 6, 6, 7, 8])
    if rng.random() < 0.1:
        shift = rng.randrange(16)
    return TileCase("random", nom, shift, realistic_candidates(rng), ghost_words)


def tile_workload(ghosts):
    rng = random.Random(TILE_WORKLOAD_SEED)
    cases = [random_tile_case(rng, ghosts) for _ in range(RANDOM_TILE_EVENTS)]
    cases.extend(worst_tile_cases(rng, ghosts, WORST_TILE_EVENTS))
    return cases


# TILE DIRECTED
def far_layout(rng, ghosts, shift, ghost_specs, candidate_specs):
    # unlisted ghosts sit at (127, 127) and unlisted candidates at (-128, -128)
    ghost_words = [model.pack_ghost(127, 127, 16)] * GHOSTS_MAX
    for g, (eta, phi, weight) in ghost_specs.items():
        ghost_words[g] = model.pack_ghost(eta, phi, weight)
    candidate_words = [model.pack_candidate(40, -128, -128, 1)] * CANDIDATES
    for c, (pt, eta, phi) in candidate_specs.items():
        candidate_words[c] = model.pack_candidate(pt, eta, phi, c % 4)

    for g in range(ghosts):
        for c in range(CANDIDATES):
            listed = g in ghost_specs and c in candidate_specs
            if not listed and model.pair_code(candidate_words[c], ghost_words[g], shift) != model.CODE_MAX:
                raise ValueError("an unlisted member is in range")
    return candidate_words, spare_ghosts(rng, list(ghost_words), ghosts)


def r5_case(rng, ghosts, nom, name):
    pts = [51] * 15 + [100]
    ghost_words = point_ghosts(rng, ghosts, 0, 0, [16] * ghosts)
    return TileCase(name, nom, 0, point_candidates(rng, pts, 0, 0), ghost_words)


def r5_nominal(ghosts):
    # smallest nominal pT whose G ghosts outweigh the fifteen candidates of 51
    return -(-766 // ghosts)


def rounding_offset(shift):
    # an offset whose squared length is exactly 2^(S-1)
    if (shift - 1) % 2 == 0:
        return 1 << ((shift - 1) // 2), 0
    side = 1 << ((shift - 2) // 2)
    return side, side


# SHIFT-0 CODES
def squared_offsets(square):
    offsets = []
    for deta in range(-7, 8):
        for dphi in range(-7, 8):
            if deta * deta + dphi * dphi == square:
                offsets.append((deta, dphi))
    return offsets


def squared_lengths():
    return [square for square in range(model.CODE_MAX) if squared_offsets(square)]


def odd_squares():
    return [square for square in squared_lengths() if square % 2]


def parity_case(rng, ghosts, square, rival, rival_square):
    # one ghost in range of every candidate, the rival at rival_square and the
    # others at square; the rival takes the whole ghost and the others keep their pT
    eta = rng.randint(-100, 100)
    phi = rng.randint(-100, 100)
    ghost = rng.randrange(ghosts)
    nom = rng.randint(5, 2000)
    candidate_specs = {}
    for c in range(CANDIDATES):
        deta, dphi = rng.choice(squared_offsets(rival_square if c == rival else square))
        candidate_specs[c] = (rng.randint(nom, min(PT_MAX, 2 * nom)), eta + deta, phi + dphi)
    candidate_words, ghost_words = far_layout(rng, ghosts, 0, {ghost: (eta, phi, 16)}, candidate_specs)
    if rival_square == square:
        name = f"shift 0, code {square} on every candidate"
    else:
        name = f"shift 0, code {square} on all but candidate {rival} at {rival_square}"
    case = TileCase(name, nom, 0, candidate_words, ghost_words)
    result = model.tile_event(case.nom_pt, case.shift, case.candidates, case.ghosts, ghosts)
    if [(step.ghost, step.candidate, step.code) for step in result.steps] != [(ghost, rival, rival_square)]:
        raise RuntimeError(f"{name}: the rival does not take the ghost")
    return case


@lru_cache(maxsize=None)
def offsets_by_square(limit=120):
    table = {}
    for deta in range(-limit, limit + 1):
        for dphi in range(-limit, limit + 1):
            table.setdefault(deta * deta + dphi * dphi, []).append((deta, dphi))
    return table


def code_offsets(shift, code):
    offsets = []
    for group in offsets_by_square().values():
        if model.distance_code(*group[0], shift) == code:
            offsets.extend(group)
    return offsets


def equal_code_case(rng, ghosts, shift):
    # Every ghost at one point and every candidate at one code from it, each at
    # its own offset. The ghosts all drain into candidate 0, so a candidate whose
    # code comes out low takes them instead.
    offsets = []
    while not offsets:
        code = rng.randrange(model.CODE_MAX)
        offsets = code_offsets(shift, code)
    eta = rng.randint(-8, 8)
    phi = rng.randint(-8, 8)
    nom = rng.randint(1, 400)
    ghost_words = point_ghosts(rng, ghosts, eta, phi, [16] * ghosts)
    candidate_words = []
    for c in range(CANDIDATES):
        deta, dphi = rng.choice(offsets)
        pt = rng.randint(ghosts * nom + 1, min(PT_MAX, 2 * ghosts * nom + 100))
        candidate_words.append(model.pack_candidate(pt, clamp8(eta + deta), clamp8(phi + dphi), rng.randrange(4)))
    case = TileCase(f"shift {shift}, code {code} on every candidate", nom, shift, candidate_words, ghost_words)
    result = model.tile_event(case.nom_pt, case.shift, case.candidates, case.ghosts, ghosts)
    if {(step.candidate, step.code) for step in result.steps} != {(0, code)}:
        raise RuntimeError(f"{case.name}: candidate 0 does not take every ghost")
    return case


def sweep_case(rng, ghosts, squares):
    # every candidate at one point and each ghost at one of the squared distances
    name = f"shift 0, codes {squares[0]} to {squares[-1]} on every candidate"
    squares = squares + [rng.choice(squared_lengths()) for _ in range(ghosts - len(squares))]
    rng.shuffle(squares)
    eta = rng.randint(-100, 100)
    phi = rng.randint(-100, 100)
    ghost_words = []
    for g in range(ghosts):
        deta, dphi = rng.choice(squared_offsets(squares[g]))
        ghost_words.append(model.pack_ghost(eta + deta, phi + dphi, rng.randint(0, 31)))
    ghost_words = spare_ghosts(rng, ghost_words + [0] * (GHOSTS_MAX - ghosts), ghosts)
    pts = [rng.randint(1, 300) for _ in range(CANDIDATES)]
    return TileCase(name, rng.randint(10, 100), 0, point_candidates(rng, pts, eta, phi), ghost_words)


def dense_case(rng, ghosts, pitch):
    # a 4 x 4 lattice with candidates scattered over it, codes 0 to 63
    eta = rng.randint(-100, 100)
    phi = rng.randint(-100, 100)
    weights = [rng.randint(0, 31) for _ in range(ghosts)]
    ghost_words = []
    for g in range(ghosts):
        ghost_words.append(model.pack_ghost(eta + pitch * (g % 4 - 1), phi + pitch * (g // 4 - 1), weights[g]))
    ghost_words = spare_ghosts(rng, ghost_words + [0] * (GHOSTS_MAX - ghosts), ghosts)
    candidate_words = []
    for c in range(CANDIDATES):
        pt = rng.randint(0, 120)
        candidate_words.append(model.pack_candidate(pt, eta + rng.randint(-9, 9), phi + rng.randint(-9, 9), rng.randrange(4)))
    return TileCase(f"shift 0, lattice of pitch {pitch}", rng.randint(5, 60), 0, candidate_words, ghost_words)


@lru_cache(maxsize=None)
def squares_to_255():
    table = {}
    for deta in range(256):
        for dphi in range(256):
            table.setdefault(deta * deta + dphi * dphi, []).append((deta, dphi))
    return table


def edge_offsets(shift, code):
    # offsets whose squared length and rounding term add up to exactly code << shift, so a sum that
    # comes out low gives a lower code
    return squares_to_255().get((code << shift) - ((1 << shift) >> 1), [])


def edge_codes(shift):
    return [code for code in range(1, model.CODE_MAX + 1) if edge_offsets(shift, code)]


def code_edge_case(rng, ghosts, shift, code):
    # Every ghost at a corner and every candidate on the lower edge of one code, each at its own
    # offset of up to 255 on both axes. Candidate 0 takes every ghost, so any other candidate whose
    # sum comes out low takes one instead. On the edge of code 63 no pair is in range, and a sum
    # that comes out low on any candidate starts the loop.
    signs = (rng.choice((1, -1)), rng.choice((1, -1)))
    corner = [-128 if sign > 0 else 127 for sign in signs]
    nom = rng.randint(1, 400)
    ghost_words = point_ghosts(rng, ghosts, corner[0], corner[1], [16] * ghosts)
    candidate_words = []
    for c in range(CANDIDATES):
        deta, dphi = rng.choice(edge_offsets(shift, code))
        pt = rng.randint(ghosts * nom + 1, min(PT_MAX, 2 * ghosts * nom + 100))
        candidate_words.append(model.pack_candidate(pt, corner[0] + signs[0] * deta, corner[1] + signs[1] * dphi, rng.randrange(4)))
    case = TileCase(f"shift {shift}, lower edge of code {code} on every candidate", nom, shift, candidate_words, ghost_words)
    result = model.tile_event(case.nom_pt, case.shift, case.candidates, case.ghosts, ghosts)
    expected = set() if code == model.CODE_MAX else {(0, code)}
    if {(step.candidate, step.code) for step in result.steps} != expected:
        raise RuntimeError(f"{case.name}: candidate 0 does not take every ghost")
    return case


def code_edge_cases(rng, ghosts):
    cases = []
    for shift in range(1, 16):
        for code in edge_codes(shift):
            cases.append(code_edge_case(rng, ghosts, shift, code))
    return cases


def tile_directed(ghosts):
    rng = random.Random(TILE_DIRECTED_SEED)
    cases = []

    # review case R5 as stated, then scaled so that G + 15 iterations are needed
    cases.append(r5_case(rng, ghosts, 64, "R5 as stated, nominal 64"))
    cases.append(r5_case(rng, ghosts, r5_nominal(ghosts), f"R5 at G = {ghosts}, nominal {r5_nominal(ghosts)}"))

    # ties
    pts = [rng.randint(1, 300) for _ in range(CANDIDATES)]
    weights = [rng.randint(0, 31) for _ in range(ghosts)]
    cases.append(TileCase("all distances equal, random pT", 50, 4, point_candidates(rng, pts, 5, -7),
                          point_ghosts(rng, ghosts, 5, -7, weights)))
    candidate_words, ghost_words = far_layout(rng, ghosts, 0, {0: (-4, 0, 16), 1: (4, 0, 16)},
                                              {0: (20, 0, 0), 1: (30, 4, 5)})
    cases.append(TileCase("tie across ghosts", 16, 0, candidate_words, ghost_words))
    candidate_words, ghost_words = far_layout(rng, ghosts, 0, {0: (0, 0, 16)}, {3: (10, 4, 0), 5: (25, -4, 0)})
    cases.append(TileCase("tie across candidates", 30, 0, candidate_words, ghost_words))
    candidate_words, ghost_words = far_layout(rng, ghosts, 0, {1: (10, 10, 16), 2: (-10, -10, 8)},
                                              {9: (7, 12, 10), 0: (7, -12, -10)})
    cases.append(TileCase("tie between disjoint pairs", 10, 0, candidate_words, ghost_words))
    ghost_specs = {g: (3 * (g % 4), 3 * (g // 4), 16) for g in range(ghosts)}
    candidate_specs = {c: (rng.randint(1, 60), 3 * (c % 4), 3 * (c // 4)) for c in range(CANDIDATES)}
    candidate_words, ghost_words = far_layout(rng, ghosts, 8, ghost_specs, candidate_specs)
    cases.append(TileCase("coarse shift, many equal codes", 40, 8, candidate_words, ghost_words))

    # code-63 stops
    candidate_words, ghost_words = far_layout(rng, ghosts, 3, {0: (0, 0, 16)}, {0: (30, 22, 3), 1: (30, 20, 10)})
    cases.append(TileCase("code 62 taken, code 63 stops", 100, 3, candidate_words, ghost_words))
    ghost_words = point_ghosts(rng, ghosts, 100, 100, [16] * ghosts)
    cases.append(TileCase("all far", 200, 0, point_candidates(rng, [100] * CANDIDATES, -100, -100), ghost_words))
    ghost_words = point_ghosts(rng, ghosts, 8, 0, [16] * ghosts)
    cases.append(TileCase("shift 0, offset 8", 200, 0, point_candidates(rng, [100] * CANDIDATES, 0, 0), ghost_words))
    for shift in (11, 12):
        ghost_words = point_ghosts(rng, ghosts, -128, -128, [31] * ghosts)
        candidate_words = point_candidates(rng, [700] * CANDIDATES, 127, 127)
        cases.append(TileCase(f"largest offset, shift {shift}", 500, shift, candidate_words, ghost_words))
        ghost_words = point_ghosts(rng, ghosts, 127, -128, [31] * ghosts)
        candidate_words = point_candidates(rng, [700] * CANDIDATES, -128, 127)
        cases.append(TileCase(f"largest offset, opposite signs, shift {shift}", 500, shift, candidate_words, ghost_words))

    # zero pT
    ghost_words = point_ghosts(rng, ghosts, 0, 0, [16] * ghosts)
    cases.append(TileCase("zero-pT candidates", 30, 0, point_candidates(rng, [0] * CANDIDATES, 0, 0), ghost_words))
    cases.append(TileCase("nominal zero", 0, 0, point_candidates(rng, [30] * CANDIDATES, 0, 0), ghost_words))
    cases.append(TileCase("zero pT on both sides", 0, 0, point_candidates(rng, [0] * CANDIDATES, 0, 0), ghost_words))
    ghost_words = point_ghosts(rng, ghosts, 0, 0, ([0, 16] * 8)[:ghosts])
    cases.append(TileCase("zero weights and zero pT mixed", 9, 0, point_candidates(rng, [0, 7] * 8, 0, 0), ghost_words))

    # saturation and rounding of the weighted pT
    ghost_words = point_ghosts(rng, ghosts, 0, 0, ([16, 17, 31] * 6)[:ghosts])
    cases.append(TileCase("weight saturation", PT_MAX, 0, point_candidates(rng, [PT_MAX] * CANDIDATES, 0, 0), ghost_words))
    ghost_words = point_ghosts(rng, ghosts, 0, 0, [8] * ghosts)
    cases.append(TileCase("weight rounding, half up", 1, 0, point_candidates(rng, [1] * CANDIDATES, 0, 0), ghost_words))
    ghost_words = point_ghosts(rng, ghosts, 0, 0, [7] * ghosts)
    cases.append(TileCase("weight rounding, below half", 1, 0, point_candidates(rng, [1] * CANDIDATES, 0, 0), ghost_words))
    ghost_words = point_ghosts(rng, ghosts, 0, 0, [3] * ghosts)
    cases.append(TileCase("weight rounding, nominal 3 weight 3", 3, 0, point_candidates(rng, [5] * CANDIDATES, 0, 0), ghost_words))
    pts = [PT_MAX] * 8 + [1, PT_MAX - 1] * 4
    ghost_words = point_ghosts(rng, ghosts, 2, 2, [31] * ghosts)
    cases.append(TileCase("pT at 16383", 9000, 5, point_candidates(rng, pts, 2, 2), ghost_words))

    # every shift, lattice and scattered candidates
    for shift in range(16):
        ghost_words = lattice_ghosts(rng, ghosts, staggered=shift % 2 == 1)
        candidate_words = []
        for c in range(CANDIDATES):
            pt = rng.randint(0, 400)
            candidate_words.append(model.pack_candidate(pt, rng.randint(-128, 127), rng.randint(-128, 127), rng.randrange(4)))
        cases.append(TileCase(f"shift {shift}", rng.randint(20, 200), shift, candidate_words, ghost_words))

    # candidate 0 at a squared distance of exactly 2^(S-1) rounds up to code 1,
    # so candidate 1 at code 0 takes the whole ghost
    for shift in range(1, 9):
        deta, dphi = rounding_offset(shift)
        candidate_words, ghost_words = far_layout(rng, ghosts, shift, {0: (0, 0, 16)},
                                                  {0: (10, deta, dphi), 1: (10, 0, 0)})
        cases.append(TileCase(f"distance rounding, shift {shift}", 10, shift, candidate_words, ghost_words))

    # At shift 0 the code is the squared distance itself. An odd code read one
    # low would beat or tie the rival and take the ghost.
    for square in odd_squares():
        cases.append(parity_case(rng, ghosts, square, 0, square))
    for square in odd_squares():
        if square - 1 in squared_lengths():
            cases.append(parity_case(rng, ghosts, square, CANDIDATES - 1, square - 1))
    squares = squared_lengths()
    for first in range(0, len(squares), ghosts):
        cases.append(sweep_case(rng, ghosts, squares[first:first + ghosts]))
    for pitch in (2, 3, 4, 5):
        cases.append(dense_case(rng, ghosts, pitch))
    for shift in range(1, 16):
        cases.append(equal_code_case(rng, ghosts, shift))
    cases.extend(code_edge_cases(rng, ghosts))

    return cases


# TOP GRID
def top_grid(ghosts):
    rng = random.Random(GRID_SEED)
    grid = [[0] * model.GRID_WORDS for _ in range(model.LINKS)]
    for row in range(model.LINKS):
        for side in range(2):
            for grid_sel in range(2):
                words = lattice_ghosts(rng, ghosts, staggered=grid_sel == 1)
                for g in range(GHOSTS_MAX):
                    grid[row][model.grid_address(side, grid_sel, g)] = words[g]
    return grid


# TOP EVENTS
def links_from_regions(regions):
    links = []
    for link in range(model.LINKS):
        words = regions[2 * link] + regions[2 * link + 1]
        links.append(model.pairs_from_candidates(words))
    return links


def random_top_event(rng, ghosts, name):
    regions = [realistic_candidates(rng) for _ in range(model.REGIONS)]
    scale = clamp(int(65536 * rng.uniform(0.3, 2.0) / ghosts), 0, 0xFFFF)
    shift = rng.choice([3, 4, 4, 5, 5, 5, 6, 6, 7, 8])
    return TopEvent(name, links_from_regions(regions), rng.randrange(2), scale, shift)


def scale_for(median, nominal):
    # smallest scale whose rounded product gives the wanted nominal pT
    if median == 0:
        return None
    scale = -(-(nominal * 65536 - 32768) // median)
    if 0 <= scale <= 0xFFFF and model.nominal_pt(median, scale) == nominal:
        return scale
    return None


def worst_top_event(rng, grid, ghosts, name):
    for _ in range(5000):
        grid_sel = rng.randrange(2)
        nominal = rng.randint(30, 150)
        points = [(rng.randint(-10, 10), rng.randint(-10, 10)) for _ in range(model.REGIONS)]

        # one shift that keeps every ghost in range of its region's point
        largest = 0
        for region, (eta, phi) in enumerate(points):
            row, side = divmod(region, 2)
            ghost_words = model.tile_ghost_words(grid[row], side, grid_sel)
            for g in range(ghosts):
                ghost = model.unpack_ghost(ghost_words[g])
                largest = max(largest, (eta - ghost.eta) ** 2 + (phi - ghost.phi) ** 2)
        shift = smallest_shift(largest)

        regions = []
        for region, (eta, phi) in enumerate(points):
            row, side = divmod(region, 2)
            ghost_words = model.tile_ghost_words(grid[row], side, grid_sel)
            order = queue_order(ghost_words, ghosts, eta, phi, shift)
            ghost_pts = [model.weighted_pt(nominal, model.unpack_ghost(ghost_words[g]).weight) for g in order]
            pts = queue_candidate_pts(rng, ghost_pts, rng.random() < 0.5)
            if pts is None:
                break
            regions.append(point_candidates(rng, pts, eta, phi))
        if len(regions) < model.REGIONS:
            continue

        links = links_from_regions(regions)
        scale = scale_for(model.lower_median(model.region_sums(links)), nominal)
        if scale is None:
            continue
        result = model.process_event(links, grid, grid_sel, scale, shift, ghosts)
        if all(tile.iterations == ghosts + 15 for tile in result.tiles):
            return TopEvent(name, links, grid_sel, scale, shift)
    raise RuntimeError("no worst-case event found")


def varied_top_event(rng, ghosts, index):
    regions = [realistic_candidates(rng) for _ in range(model.REGIONS)]
    shift = index % 16
    grid_sel = index % 2
    scale = rng.choice([0, 1, 0xFFFF, 0x8000, rng.randrange(0x10000), int(65536 / ghosts)])
    name = f"varied, shift {shift}, grid {grid_sel}, scale {scale}"

    if index == 16:
        regions = [point_candidates(rng, [PT_MAX] * CANDIDATES, rng.randint(-20, 20), rng.randint(-20, 20))
                   for _ in range(model.REGIONS)]
        scale = 0xFFFF
        name = "nominal saturation, pT at 16383"
    elif index == 17:
        pts = [rng.randint(0, 200) for _ in range(CANDIDATES)]
        regions = []
        for _ in range(model.REGIONS):
            order = list(pts)
            rng.shuffle(order)
            regions.append([model.pack_candidate(pt, rng.randint(-64, 63), rng.randint(-64, 63), rng.randrange(4))
                            for pt in order])
        scale = 0x1000
        name = "equal region sums"
    elif index == 18:
        regions = [point_candidates(rng, [0] * CANDIDATES, 0, 0) for _ in range(model.REGIONS)]
        scale = 0xFFFF
        name = "empty event"
    elif index == 19:
        scale = 0x10000 // 2 + 1
        regions = [realistic_candidates(rng) for _ in range(model.REGIONS)]
        shift = 0
        name = "shift 0, mostly out of range"
    return TopEvent(name, links_from_regions(regions), grid_sel, scale, shift)


def top_events(grid, ghosts):
    rng = random.Random(TOP_EVENTS_SEED)
    events = []
    for i in range(TOP_RANDOM_EVENTS + TOP_WORST_EVENTS):
        # worst-case events every fourth slot, so that a workload run meets them mixed in
        if i % 4 == 3:
            events.append(worst_top_event(rng, grid, ghosts, "worst case, every tile at G + 15"))
        else:
            events.append(random_top_event(rng, ghosts, "random"))
    for i in range(TOP_VARIED_EVENTS):
        events.append(varied_top_event(rng, ghosts, i))
    return events


# FILES
def side_empty(result, ghosts):
    # a member is retired when a step took it and its pT is now zero
    ghosts_taken = {step.ghost for step in result.steps}
    candidates_taken = {step.candidate for step in result.steps}
    ghosts_left = [g for g in range(ghosts) if g not in ghosts_taken or result.ghost_pt[g] > 0]
    candidates_left = [c for c in range(CANDIDATES)
                       if c not in candidates_taken or model.unpack_candidate(result.candidates[c]).pt > 0]
    return not ghosts_left or not candidates_left


def stale_ghost(previous, case, ghosts, index):
    # A ghost whose word from the previous event changes the result. A tile that
    # fills a row before that ghost's word arrives would use the stale word.
    expected = model.tile_event(case.nom_pt, case.shift, case.candidates, case.ghosts, ghosts).candidates
    changing = []
    for g in range(ghosts):
        if previous.ghosts[g] == case.ghosts[g]:
            continue
        stale = list(case.ghosts)
        stale[g] = previous.ghosts[g]
        if model.tile_event(case.nom_pt, case.shift, case.candidates, stale, ghosts).candidates != expected:
            changing.append(g)
    if not changing:
        return None

    # the last ghost in every other event, and the others in turn
    target = ghosts - 1 if index % 2 else (index // 2) % ghosts
    for step in range(ghosts):
        g = (target + step) % ghosts
        if g in changing:
            return g


def tile_words(cases, ghosts):
    words = [len(cases), ghosts]
    iterations = []
    for index, case in enumerate(cases):
        result = model.tile_event(case.nom_pt, case.shift, case.candidates, case.ghosts, ghosts)
        iterations.append(result.iterations)
        header = case.nom_pt | case.shift << 16 | result.iterations << 24
        if side_empty(result, ghosts):
            header |= 1 << 14
        stale = stale_ghost(cases[index - 1], case, ghosts, index) if index > 0 else None
        if stale is not None:
            header |= 1 << 15 | stale << 20
        words.append(header)
        words.extend(model.pairs_from_candidates(case.candidates))
        words.extend(case.ghosts)
        words.extend(model.pairs_from_candidates(result.candidates))
    return words, iterations


def top_words(events, grid, ghosts):
    words = [len(events), ghosts]
    iterations = []
    for event in events:
        result = model.process_event(event.links, grid, event.grid_sel, event.scale, event.shift, ghosts)
        counts = [tile.iterations for tile in result.tiles]
        iterations.extend(counts)
        words.append(event.scale | event.shift << 16 | event.grid_sel << 20 | result.nominal << 32)
        words.append(max(counts) | min(counts) << 8)
        for beats in event.links:
            words.extend(beats)
        for beats in result.outputs:
            words.extend(beats)
    return words, iterations


def write_hex(path, ghosts, comments, words):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/gen_vectors.py --ghosts {ghosts}; do not edit\n")
        for line in comments:
            handle.write(f"// {line}\n")
        for word in words:
            if not 0 <= word < 1 << 64:
                raise ValueError(f"word {word:#x} is not 64 bits")
            handle.write(f"{word:016x}\n")


def histogram_lines(iterations):
    counts = Counter(iterations)
    return [f"  {count:2d} iterations: {counts[count]}" for count in sorted(counts)]


def write_all(out, ghosts, quiet=False):
    os.makedirs(out, exist_ok=True)
    summary = []

    workload = tile_workload(ghosts)
    words, workload_iterations = tile_words(workload, ghosts)
    comments = [
        "word 0 events, word 1 ghosts, then 33 words an event:",
        "header (13:0 nominal pT, 19:16 shift, 31:24 iterations, 14 the loop ends with a side empty,",
        "15 the word of ghost 23:20 from the event before changes the result),",
        "8 candidate, 16 ghost, 8 result words",
        f"events 0 to {RANDOM_TILE_EVENTS - 1} random, events {RANDOM_TILE_EVENTS} to {len(workload) - 1} worst cases",
    ]
    write_hex(os.path.join(out, "tile_workload.hex"), ghosts, comments, words)
    summary.append(f"tile_workload.hex: {len(workload)} events")
    summary.extend(histogram_lines(workload_iterations))

    directed = tile_directed(ghosts)
    words, directed_iterations = tile_words(directed, ghosts)
    comments = comments[:4] + [f"event {i}: {case.name}" for i, case in enumerate(directed)]
    write_hex(os.path.join(out, "tile_directed.hex"), ghosts, comments, words)
    summary.append(f"tile_directed.hex: {len(directed)} events")
    summary.extend(histogram_lines(directed_iterations))

    grid = top_grid(ghosts)
    grid_flat = [word for row in grid for word in row]
    comments = ["word 64 r + a is grid SRAM r address a = 32 side + 16 grid + ghost, bits 20:0"]
    write_hex(os.path.join(out, "top_grid.hex"), ghosts, comments, grid_flat)
    summary.append(f"top_grid.hex: {len(grid_flat)} words")

    events = top_events(grid, ghosts)
    words, top_iterations = top_words(events, grid, ghosts)
    comments = [
        "word 0 events, word 1 ghosts, then 130 words an event:",
        "header (15:0 scale, 19:16 shift, 20 grid select, 45:32 nominal pT),",
        "iterations (5:0 largest, 13:8 smallest over the eight tiles),",
        "64 input beats (link 0 beats 0 to 15, then links 1 to 3), 64 output beats (same order)",
    ] + [f"event {i}: {event.name}" for i, event in enumerate(events)]
    write_hex(os.path.join(out, "top_events.hex"), ghosts, comments, words)
    summary.append(f"top_events.hex: {len(events)} events, {len(top_iterations)} tile events")
    summary.extend(histogram_lines(top_iterations))

    if not quiet:
        print(f"ghosts per tile: {ghosts}")
        print("\n".join(summary))
    return workload_iterations, directed_iterations, top_iterations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ghosts", type=int, default=16, choices=range(model.GHOSTS_MIN, model.GHOSTS_MAX + 1))
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    write_all(arguments.out, arguments.ghosts)


if __name__ == "__main__":
    main()
