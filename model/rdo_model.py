#!/usr/bin/env python3
# rdo_ranker reference model

import argparse
import random
import sys
from dataclasses import dataclass
from typing import NamedTuple

SIZE = 16
POSITIONS = SIZE * SIZE
PAIRS = 8
CLASSES = 5
BYPASS_CLASS = 4
RATE_BUCKETS = 6
TABLE_ENTRIES = 2 * CLASSES * RATE_BUCKETS

COST_BITS = 40
COST_MAX = (1 << COST_BITS) - 1
RATE_FIELD_BITS = 24
DIST_FIELD_BITS = 32
REM_START = 448
BYPASS_LIMIT = 4
TEMPLATE_LEVEL_LIMIT = 63

PRED_OFFSET = 8192
PRED_MIN = -6138 - PRED_OFFSET
PRED_MAX = 22506 - PRED_OFFSET

# H.266 dependent quantization transitions, indexed [state][parity]
NEXT_STATE = ((0, 2), (2, 0), (1, 3), (3, 1))

# next state -> (even predecessor, odd predecessor, quantizer)
PREDECESSORS = ((0, 1, 0), (2, 3, 1), (1, 0, 0), (3, 2, 1))

DCT_TABLE = (None, 90, 89, 87, 83, 80, 75, 70, 64, 57, 50, 43, 36, 25, 18, 9, 0)


def sat(bits, value):
    return min(value, (1 << bits) - 1)


def clip(low, high, value):
    return max(low, min(high, value))


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")


# Slice parameters

@dataclass
class SliceParams:
    step: int
    recip: int
    escape: int
    table: list

    def __post_init__(self):
        _check_range("step", self.step, 0, (1 << 12) - 1)
        _check_range("recip", self.recip, 0, (1 << 17) - 1)
        _check_range("escape", self.escape, 0, (1 << 16) - 1)
        if len(self.table) != TABLE_ENTRIES:
            raise ValueError(f"table has {len(self.table)} entries, expected {TABLE_ENTRIES}")
        for index, entry in enumerate(self.table):
            _check_range(f"table[{index}]", entry, 0, (1 << 16) - 1)

    def entry(self, q, c, b):
        return self.table[table_index(q, c, b)]


def table_index(q, c, b):
    return 30 * q + 6 * c + b


def reciprocal(step):
    return (1 << 16) // step


# Rough bit costs of a level by class, for level 0 to 5+
_LEVEL_BITS = (
    (0.3, 2.6, 3.6, 4.4, 5.1, 5.8),
    (0.7, 2.3, 3.2, 4.0, 4.7, 5.4),
    (1.2, 2.0, 2.9, 3.6, 4.3, 5.0),
    (1.8, 1.8, 2.6, 3.3, 4.0, 4.6),
    (1.0, 3.0, 4.0, 5.0, 6.0, 7.0),
)


def slice_from_qp(qp):
    """A plausible 10-bit slice: step and lambda follow the usual QP curves."""
    step = clip(1, 4095, round(4 * 2 ** ((qp - 4) / 6)))

    # Scale lambda by 16 for 10-bit samples and by 4 for the transform gain of 2
    lam = 0.57 * 2 ** ((qp - 12) / 3) * 64

    table = [0] * TABLE_ENTRIES
    for q in range(2):
        for c in range(CLASSES):
            for b in range(RATE_BUCKETS):
                bits = _LEVEL_BITS[c][b]
                if q == 1 and b > 0:
                    bits -= 0.2
                table[table_index(q, c, b)] = clip(0, 65535, round(lam * bits))
    escape = clip(0, 65535, round(lam))
    return SliceParams(step=step, recip=reciprocal(step), escape=escape, table=table)


def random_slice(rng, qp=None):
    if qp is None:
        qp = rng.randint(17, 42)
    return slice_from_qp(qp)


def random_table_slice(rng, step=None, escape=None):
    """Uniform random step, table and escape weight, for stress runs."""
    if step is None:
        step = rng.randint(1, 4095)
    if escape is None:
        escape = rng.randint(0, 65535)
    table = [rng.randint(0, 65535) for _ in range(TABLE_ENTRIES)]
    return SliceParams(step=step, recip=reciprocal(step), escape=escape, table=table)


# Bi-prediction and residual

def bipred_residual(src, p0, p1):
    res = [[0] * SIZE for _ in range(SIZE)]
    for r in range(SIZE):
        for c in range(SIZE):
            _check_range("src", src[r][c], 0, 1023)
            _check_range("p0", p0[r][c], -32768, 32767)
            _check_range("p1", p1[r][c], -32768, 32767)
            pred = clip(0, 1023, (p0[r][c] + p1[r][c] + 2 * PRED_OFFSET + 16) >> 5)
            res[r][c] = src[r][c] - pred
    return res


# Transform

def dct_matrix():
    matrix = [[64] * SIZE]
    for k in range(1, SIZE):
        row = []
        for n in range(SIZE):
            angle = ((2 * n + 1) * k) % 64
            if angle > 32:
                angle = 64 - angle
            row.append(-DCT_TABLE[32 - angle] if angle > 16 else DCT_TABLE[angle])
        matrix.append(row)
    return matrix


_MATRIX = dct_matrix()


def forward_dct(res):
    """Two-pass 16-point DCT-II, result indexed coef[v][k]."""
    inter = [[0] * SIZE for _ in range(SIZE)]
    for r in range(SIZE):
        for k in range(SIZE):
            total = sum(_MATRIX[k][c] * res[r][c] for c in range(SIZE))
            inter[r][k] = clip(-32768, 32767, (total + 16) >> 5)

    coef = [[0] * SIZE for _ in range(SIZE)]
    for v in range(SIZE):
        for k in range(SIZE):
            total = sum(_MATRIX[v][r] * inter[r][k] for r in range(SIZE))
            coef[v][k] = clip(-32768, 32767, (total + 512) >> 10)
    return coef


# Scan order

def diagonal_scan_4x4():
    order = []
    for d in range(7):
        for y in range(min(d, 3), -1, -1):
            x = d - y
            if x <= 3:
                order.append((x, y))
    return order


def scan_order():
    """(x, y) of every scan position, x horizontal and y vertical frequency."""
    grid = diagonal_scan_4x4()
    order = []
    for group_x, group_y in grid:
        for inner_x, inner_y in grid:
            order.append((4 * group_x + inner_x, 4 * group_y + inner_y))
    return order


_SCAN = scan_order()


def coefs_in_scan(coef):
    return [coef[y][x] for x, y in _SCAN]


# Quantization candidates

class QuantizerCandidates(NamedTuple):
    zero_dist: int
    even_level: int
    even_dist: int
    odd_level: int
    odd_dist: int


def candidates(a, params):
    """Level 0, ke and ko of Q0 and Q1, with their distortion."""
    _check_range("a", a, 0, 32768)
    t = (a * params.recip) >> 16
    first_levels = (max(1, t >> 1), max(1, (t + 1) >> 1))
    zero_dist = a * a

    result = []
    for q, first in enumerate(first_levels):
        dists = {}
        for level in (first, first + 1):
            rec = (2 * level - q) * params.step
            dists[level] = sat(32, (a - rec) ** 2)
        even_level = first if first % 2 == 0 else first + 1
        odd_level = first if first % 2 == 1 else first + 1
        result.append(QuantizerCandidates(zero_dist, even_level, dists[even_level], odd_level, dists[odd_level]))
    return tuple(result)


# Rate model

def eglen(value):
    return 2 * ((value + 1).bit_length() - 1) + 1


def rate(q, c, m, params):
    r = params.entry(q, c, min(m, 5))
    if m >= 5:
        r += params.escape * eglen(m - 5)
    return r


# Context class and state update

def context_class(tmpl, rem):
    if rem < BYPASS_LIMIT:
        return BYPASS_CLASS
    if tmpl == 0:
        return 0
    if tmpl <= 2:
        return 1
    if tmpl <= 5:
        return 2
    return 3


def bins(m):
    if m == 0:
        return 1
    if m == 1:
        return 2
    return 4


def next_context(tmpl, rem, m):
    new_tmpl = (tmpl >> 1) + min(m, TEMPLATE_LEVEL_LIMIT)
    new_rem = rem - bins(m) if rem >= BYPASS_LIMIT else rem
    return new_tmpl, new_rem


# Even and odd branch costs

class Branch(NamedTuple):
    cost: int
    level: int
    rate: int


def branch_costs(a, params):
    """E and O per quantizer and class: result[q][c] = (even Branch, odd Branch)."""
    result = []
    for q, cand in enumerate(candidates(a, params)):
        per_class = []
        for c in range(CLASSES):
            zero_rate = rate(q, c, 0, params)
            even_rate = rate(q, c, cand.even_level, params)
            odd_rate = rate(q, c, cand.odd_level, params)

            # Resolve level 0 against ke ahead of the loop, ties to level 0
            zero_cost = cand.zero_dist + zero_rate
            even_cost = cand.even_dist + even_rate
            if even_cost < zero_cost:
                even = Branch(even_cost, cand.even_level, even_rate)
            else:
                even = Branch(zero_cost, 0, zero_rate)

            odd = Branch(cand.odd_dist + odd_rate, cand.odd_level, odd_rate)
            per_class.append((even, odd))
        result.append(per_class)
    return result


# Trellis

class State(NamedTuple):
    J: int
    Rp: int
    tmpl: int
    rem: int


def initial_states():
    return [State(0, 0, 0, REM_START)] + [State(COST_MAX, 0, 0, REM_START)] * 3


def _check_coefs(coefs_by_pos):
    if len(coefs_by_pos) != POSITIONS:
        raise ValueError(f"{len(coefs_by_pos)} coefficients, expected {POSITIONS}")
    for value in coefs_by_pos:
        _check_range("coefficient", value, -32768, 32767)


def _winner(states):
    best = min(range(4), key=lambda s: (states[s].J, s))
    return states[best]


def trellis(coefs_by_pos, params, trace=False):
    """Two-input trellis. Returns (cost, rate_full, dist) with dist = J - Rp,
    and with trace=True also a list whose entry i holds the four states after
    position 255 - i."""
    _check_coefs(coefs_by_pos)
    states = initial_states()
    steps = []
    branch_cache = {}

    for pos in range(POSITIONS - 1, -1, -1):
        a = abs(coefs_by_pos[pos])
        if a not in branch_cache:
            branch_cache[a] = branch_costs(a, params)
        branches = branch_cache[a]
        classes = [context_class(state.tmpl, state.rem) for state in states]

        new_states = []
        for pe, po, q in PREDECESSORS:
            even = branches[q][classes[pe]][0]
            odd = branches[q][classes[po]][1]
            j_even = sat(COST_BITS, states[pe].J + even.cost)
            j_odd = sat(COST_BITS, states[po].J + odd.cost)

            if j_even < j_odd or (j_even == j_odd and pe < po):
                source, branch, cost = states[pe], even, j_even
            else:
                source, branch, cost = states[po], odd, j_odd

            tmpl, rem = next_context(source.tmpl, source.rem, branch.level)
            new_states.append(State(cost, source.Rp + branch.rate, tmpl, rem))

        states = new_states
        if trace:
            steps.append(states)

    best = _winner(states)
    result = (best.J, best.Rp, best.J - best.Rp)
    return result + (steps,) if trace else result


def trellis_three_candidate(coefs_by_pos, params, trace=False):
    """Plain trellis over all three candidates of every next state, same returns as trellis()."""
    _check_coefs(coefs_by_pos)
    states = initial_states()
    steps = []

    for pos in range(POSITIONS - 1, -1, -1):
        a = abs(coefs_by_pos[pos])
        cands = candidates(a, params)

        # Collect arrivals per next state as (cost, predecessor, level, rate)
        arrivals = [[] for _ in range(4)]
        for s, state in enumerate(states):
            q = s >> 1
            c = context_class(state.tmpl, state.rem)
            cand = cands[q]
            options = ((0, cand.zero_dist), (cand.even_level, cand.even_dist), (cand.odd_level, cand.odd_dist))
            for level, dist in options:
                level_rate = rate(q, c, level, params)
                nxt = (32040 >> ((s << 2) + ((level & 1) << 1))) & 3
                cost = sat(COST_BITS, state.J + dist + level_rate)
                arrivals[nxt].append((cost, s, level, level_rate))

        # Pick the lowest cost, then the lower predecessor, then the lower level
        new_states = []
        for nxt in range(4):
            cost, s, level, level_rate = min(arrivals[nxt])
            source = states[s]
            tmpl, rem = next_context(source.tmpl, source.rem, level)
            new_states.append(State(cost, source.Rp + level_rate, tmpl, rem))

        states = new_states
        if trace:
            steps.append(states)

    best = _winner(states)
    result = (best.J, best.Rp, best.J - best.Rp)
    return result + (steps,) if trace else result


# Pair results and ranking

def output_fields(cost, rate_full, dist):
    if dist < 0:
        raise ValueError(f"negative distortion {dist}")
    return cost, sat(RATE_FIELD_BITS, rate_full), sat(DIST_FIELD_BITS, dist)


def pair_coefs(src, p0, p1):
    return coefs_in_scan(forward_dct(bipred_residual(src, p0, p1)))


def pair_result(src, p0, p1, params):
    """(cost40, rate24_field, dist32_field) of one vector pair."""
    return output_fields(*trellis(pair_coefs(src, p0, p1), params))


def rank_block(src, p0_pairs, p1_pairs, params):
    """[(pair, cost, rate_field, dist_field)] in rank order."""
    if len(p0_pairs) != PAIRS or len(p1_pairs) != PAIRS:
        raise ValueError("a block has eight pairs")
    results = [(pair,) + pair_result(src, p0_pairs[pair], p1_pairs[pair], params) for pair in range(PAIRS)]
    return sorted(results, key=lambda entry: (entry[1], entry[0]))


def output_beat(cost, rate_field, dist_field):
    _check_range("cost", cost, 0, COST_MAX)
    _check_range("rate field", rate_field, 0, (1 << RATE_FIELD_BITS) - 1)
    _check_range("distortion field", dist_field, 0, (1 << DIST_FIELD_BITS) - 1)
    return (cost << 56) | (rate_field << 32) | dist_field


def input_beats(src, p0_pairs, p1_pairs):
    """The 544 128-bit input beats of a block, in port order."""
    def pack(samples):
        word = 0
        for lane, sample in enumerate(samples):
            word |= (sample & 0xFFFF) << (16 * lane)
        return word

    beats = []
    for r in range(SIZE):
        beats.append(pack(src[r][0:8]))
        beats.append(pack(src[r][8:16]))
    for pair in range(PAIRS):
        for r in range(SIZE):
            for rows in (p0_pairs[pair][r], p1_pairs[pair][r]):
                beats.append(pack(rows[0:8]))
                beats.append(pack(rows[8:16]))
    return beats


# Random blocks

def random_block(rng, noise=None):
    """Source and eight pairs of predictions near it, in the port's 16-bit form."""
    src = [[rng.randint(0, 1023) for _ in range(SIZE)] for _ in range(SIZE)]

    def prediction(spread):
        return [[clip(PRED_MIN, PRED_MAX, (src[r][c] << 4) - PRED_OFFSET + rng.randint(-spread, spread))
                 for c in range(SIZE)] for r in range(SIZE)]

    p0_pairs = []
    p1_pairs = []
    for _ in range(PAIRS):
        spread = noise if noise is not None else rng.choice((16, 128, 512, 2048, 8192))
        p0_pairs.append(prediction(spread))
        p1_pairs.append(prediction(spread))
    return src, p0_pairs, p1_pairs


# Command line

def _print_ranking(ranking):
    print("rank pair         cost     rate   distortion  beat")
    for rank, (pair, cost, rate_field, dist_field) in enumerate(ranking):
        beat = output_beat(cost, rate_field, dist_field)
        print(f"{rank:4d} {pair:4d} {cost:12d} {rate_field:8d} {dist_field:12d}  {beat:024x}")


def _selftest(rng, blocks):
    for index in range(blocks):
        params = random_slice(rng)
        src, p0_pairs, p1_pairs = random_block(rng)
        for pair in range(PAIRS):
            coefs = pair_coefs(src, p0_pairs[pair], p1_pairs[pair])
            if trellis(coefs, params) != trellis_three_candidate(coefs, params):
                print(f"selftest: block {index} pair {pair} differs between trellis forms")
                return False
        print(f"selftest: block {index} matches")
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description="rdo_ranker reference model")
    parser.add_argument("--demo", action="store_true", help="rank one random block")
    parser.add_argument("--selftest", action="store_true", help="compare both trellis forms, then rank one block")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--qp", type=int, default=None)
    args = parser.parse_args(argv)
    if not (args.demo or args.selftest):
        parser.error("give --demo or --selftest")

    rng = random.Random(args.seed)
    if args.selftest and not _selftest(rng, 4):
        return 1

    params = random_slice(rng, args.qp)
    print(f"slice: step {params.step} recip {params.recip} escape {params.escape}")
    src, p0_pairs, p1_pairs = random_block(rng)
    _print_ranking(rank_block(src, p0_pairs, p1_pairs, params))
    return 0


if __name__ == "__main__":
    sys.exit(main())
