#!/usr/bin/env python3
# ============================================================================
# gen_solve_vectors.py
# Solve unit vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import hillas_model as hm

WORD_BITS = 432

# ----------------------------------------------------------------------------
# Tie detection on the model's own helpers
# ----------------------------------------------------------------------------

# The helpers are wrapped only to note when an exact half is rounded, so
# that rounding ties can be selected. Results always come from the model.
ties = {"div": 0, "near_div": 0, "shift": 0, "sqrt": 0}
model_rne_div = hm.rne_div
model_rne_shift = hm.rne_shift
model_rne_sqrt = hm.rne_sqrt


def noting_rne_div(a, b):
    if (2 * a) % b == 0 and ((2 * a) // b) % 2 == 1:
        ties["div"] += 1
    # Near tie by Sq^2: exact after the second division by Sq, not the first
    root = hm.isqrt(b)
    remainder = (2 * a) % b
    if (root * root == b and 0 < remainder < root and ((2 * a) // b) % 4 == 1):
        ties["near_div"] += 1
    return model_rne_div(a, b)


def noting_rne_shift(x, s):
    if s > 0 and x % (1 << s) == 1 << (s - 1):
        ties["shift"] += 1
    return model_rne_shift(x, s)


def noting_rne_sqrt(n):
    root = hm.isqrt(n)
    if n - root * root == root:
        ties["sqrt"] += 1
    return model_rne_sqrt(n)


hm.rne_div = noting_rne_div
hm.rne_shift = noting_rne_shift
hm.rne_sqrt = noting_rne_sqrt


# ----------------------------------------------------------------------------
# CORDIC rounding sensitivity
# ----------------------------------------------------------------------------

# A tie inside the CORDIC rarely changes the angle, so vectors are selected
# where rounding ties up instead of to even there would change the record.
model_cordic = hm.cordic
perturb = {"mode": None, "calls": 0, "normalize_calls": 0}


def perturbed_rne_div(a, b):
    # Ignores the first of the two remainders when dividing by Sq^2
    if perturb["mode"] == "first_remainder":
        root = hm.isqrt(b)
        remainder = (2 * a) % b
        if root * root == b and 0 < remainder < root and ((2 * a) // b) % 4 == 1:
            return a // b
    return noting_rne_div(a, b)


def perturbed_rne_shift(x, s):
    inside = perturb["mode"] is not None and perturb["calls"] >= 0
    if inside:
        perturb["calls"] += 1
        normalizing = perturb["calls"] <= perturb["normalize_calls"]
        if perturb["mode"] == ("normalize" if normalizing else "step"):
            if s > 0 and x % (1 << s) == 1 << (s - 1):
                return (x >> s) + 1
    return noting_rne_shift(x, s)


def counting_cordic(x_in, y_in):
    shift = max(abs(x_in), abs(y_in)).bit_length() - 24
    perturb["calls"] = 0
    perturb["normalize_calls"] = 2 if shift > 0 else 0
    try:
        return model_cordic(x_in, y_in)
    finally:
        perturb["calls"] = -1


hm.rne_shift = perturbed_rne_shift
hm.rne_div = perturbed_rne_div
hm.cordic = counting_cordic
perturb["calls"] = -1


def sensitive(sums, center_x, center_y, mode):
    exact = hm.solve(*sums, center_x=center_x, center_y=center_y)
    perturb["mode"] = mode
    try:
        changed = hm.solve(*sums, center_x=center_x, center_y=center_y)
    finally:
        perturb["mode"] = None
    return changed != exact


# ----------------------------------------------------------------------------
# Events as lists of (row, column, charge)
# ----------------------------------------------------------------------------

def moments(pixels):
    sums = [0] * 6
    for row, column, charge in pixels:
        u = hm.lattice_u(row, column)
        v = row
        sums[0] += charge
        sums[1] += charge * u
        sums[2] += charge * v
        sums[3] += charge * u * u
        sums[4] += charge * v * v
        sums[5] += charge * u * v
    return sums


def all_pixels():
    return [(r, c) for r in range(hm.ROWS) for c in range(hm.COLUMNS)]


def random_cluster(rng):
    count = rng.choice([2, 3, 5, 10, 30, 100, 300])
    row0 = rng.uniform(0, hm.ROWS - 1)
    column0 = rng.uniform(0, hm.COLUMNS - 1)
    spread_row = rng.uniform(0.3, 8)
    spread_column = rng.uniform(0.3, 8)
    slope = rng.uniform(-1.5, 1.5)
    peak = rng.choice([300, 2000, 20000, 65535])
    chosen = {}
    for _ in range(count):
        dr = rng.gauss(0, spread_row)
        dc = rng.gauss(0, spread_column) + slope * dr
        row = int(round(row0 + dr))
        column = int(round(column0 + dc))
        if 0 <= row < hm.ROWS and 0 <= column < hm.COLUMNS:
            chosen[(row, column)] = rng.randint(1, peak)
    return [(r, c, q) for (r, c), q in chosen.items()]


def random_scatter(rng):
    count = rng.randint(1, 60)
    cells = rng.sample(all_pixels(), count)
    return [(r, c, rng.randint(1, 65535)) for r, c in cells]


def adjacent_pair(rng):
    row = rng.randint(0, hm.ROWS - 2)
    column = rng.randint(0, hm.COLUMNS - 1)
    neighbours = [(r, c) for r, c in hm.neighbours(row, column) if r == row + 1]
    other = rng.choice(neighbours)
    charge = rng.randint(1, 65535)
    return [(row, column, charge), (other[0], other[1], charge)]


# ----------------------------------------------------------------------------
# Vector packing
# ----------------------------------------------------------------------------

def pack(sums, center_x, center_y, fields):
    word = 0
    position = 0

    def put(value, bits):
        nonlocal word, position
        assert 0 <= value < (1 << bits)
        word |= value << position
        position += bits

    for value in sums:
        put(value, 44)
    put(center_x, 16)
    put(center_y, 16)
    put(fields["size"] & 0xFFFFFFFF, 32)
    for name in ("cog_x", "cog_y", "length", "width", "psi", "alpha"):
        put(fields[name] & 0xFFFF, 16)
    put(fields["empty"], 1)
    put(fields["axis_undefined"], 1)
    put(fields["alpha_undefined"], 1)
    assert position <= WORD_BITS
    return "%0*x" % (WORD_BITS // 4, word)


def cordic_operand(rng):
    bits = rng.choice([0, 1, 2, 8, 16, 17, 23, 24, 25, 26, 32, 40, 41, 48, 60,
                       70, 84, 85, rng.randint(1, 85)])
    if bits == 0:
        return 0
    value = rng.getrandbits(bits) | (1 << (bits - 1))
    if rng.random() < 0.3:
        # Exact half below a random cut, to reach normalization ties
        cut = rng.randint(1, max(1, bits - 1))
        value = ((value >> cut) << cut) | (1 << (cut - 1))
    if rng.random() < 0.1:
        value = (1 << bits) - 1
    return -value if rng.random() < 0.5 else value


def cordic_vectors(rng, count):
    lines = []
    pairs = [(1, 0), (-1, 0), (0, 1), (0, -1), (-1, 1), (-1, -1), (1, -1),
             ((1 << 85) - 1, 0), (-((1 << 85) - 1), -1), (-1, (1 << 85) - 1),
             (-(1 << 84), 1), ((1 << 24) - 1, -((1 << 24) - 1)),
             (-((1 << 25) - 1), 1), (-((1 << 25) - 1), -1)]
    while len(pairs) < count:
        x = cordic_operand(rng)
        y = cordic_operand(rng)
        if x != 0 or y != 0:
            pairs.append((x, y))
    for x, y in pairs:
        z = hm.cordic(x, y)
        word = (int(x < 0) | (abs(x) << 1) | (int(y < 0) << 86)
                | (abs(y) << 87) | ((z & 0x1FFFFF) << 172))
        lines.append("%050x" % word)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--random", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cordic-output", required=True)
    parser.add_argument("--cordic", type=int, default=4000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    kinds = {}

    def add(kind, pixels, center_x=hm.CENTER_X_RESET,
            center_y=hm.CENTER_Y_RESET):
        sums = moments(pixels)
        fields = hm.solve(*sums, center_x=center_x, center_y=center_y)
        lines.append(pack(sums, center_x, center_y, fields))
        kinds[kind] = kinds.get(kind, 0) + 1
        return fields

    # Degenerate events
    add("empty", [])
    add("empty", [], 0, 0)
    add("empty", [], 0xFFFF, 0xFFFF)
    for _ in range(40):
        add("single", [(rng.randint(0, 39), rng.randint(0, 35),
                        rng.choice([1, 65535, rng.randint(1, 65535)]))])
    for _ in range(40):
        fields = add("adjacent_pair", adjacent_pair(rng))
        assert fields["width"] == 0
    for _ in range(40):
        pixels = random_cluster(rng) or adjacent_pair(rng)
        fields = hm.solve(*moments(pixels))
        add("center_on_cog", pixels, fields["cog_x"], fields["cog_y"])

    # Extreme values
    add("flat_saturated", [(r, c, 65535) for r, c in all_pixels()])
    add("flat_saturated", [(r, c, 65535) for r, c in all_pixels()], 0, 0)
    add("flat_one", [(r, c, 1) for r, c in all_pixels()])
    add("corners", [(0, 0, 65535), (39, 35, 65535)])
    add("corners", [(0, 35, 65535), (39, 0, 65535)])
    add("corners", [(0, 0, 65535), (0, 35, 65535), (39, 0, 65535),
                    (39, 35, 65535)])
    add("columns", [(r, c, 65535) for r, c in all_pixels() if c in (0, 35)])
    add("rows", [(r, c, 65535) for r, c in all_pixels() if r in (0, 39)])
    add("row", [(20, c, 65535) for c in range(36)])
    add("column", [(r, 17, 65535) for r in range(40)])
    for _ in range(20):
        half = rng.random() < 0.5
        add("half_field", [(r, c, 65535) for r, c in all_pixels()
                           if (r < 20) == half or rng.random() < 0.1])

    # Moments that no image gives, with Cuv^2 > Cuu Cvv, so that the minor
    # sum is negative and clamped
    for _ in range(30):
        sq = rng.randint(1000, 1 << 26)
        u0 = rng.randint(0, 71)
        v0 = rng.randint(0, 39)
        a = rng.randint(1, 50 * sq)
        b = rng.randint(1, 50 * sq)
        c = hm.isqrt(a * b) + rng.randint(1, 50 * sq)
        c = c if rng.random() < 0.5 else -c
        sums = [sq, sq * u0, sq * v0, sq * u0 * u0 + a, sq * v0 * v0 + b,
                sq * u0 * v0 + c]
        if min(sums) < 0 or max(sums[1:]) >= 1 << 40:
            continue
        fields = hm.solve(*sums)
        lines.append(pack(sums, hm.CENTER_X_RESET, hm.CENTER_Y_RESET, fields))
        kinds["unphysical"] = kinds.get("unphysical", 0) + 1

    # Rounding ties, selected from small events
    wanted = {"div": 60, "near_div": 30, "shift": 60, "sqrt": 60}
    found = {"div": 0, "near_div": 0, "shift": 0, "sqrt": 0}
    attempts = 0
    while any(found[k] < wanted[k] for k in wanted) and attempts < 400000:
        attempts += 1
        count = rng.randint(1, 4)
        pixels = {}
        for _ in range(count):
            pixels[(rng.randint(0, 39), rng.randint(0, 35))] = rng.randint(1, 8)
        pixels = [(r, c, q) for (r, c), q in pixels.items()]
        before = dict(ties)
        hm.solve(*moments(pixels))
        hit = [k for k in ties if ties[k] > before[k] and found[k] < wanted[k]]
        if hit:
            for k in hit:
                found[k] += 1
            add("tie_" + hit[0], pixels)

    # Events where CORDIC ties decide the record
    for mode in ("normalize", "step"):
        found_mode = 0
        attempts = 0
        while found_mode < 40 and attempts < 20000:
            attempts += 1
            pixels = random_cluster(rng) or random_scatter(rng)
            if mode == "step" and rng.random() < 0.5:
                center_x = rng.randint(0, 0xFFFF)
                center_y = rng.randint(0, 0xFFFF)
            else:
                center_x = hm.CENTER_X_RESET
                center_y = hm.CENTER_Y_RESET
            if sensitive(moments(pixels), center_x, center_y, mode):
                found_mode += 1
                add("cordic_" + mode, pixels, center_x, center_y)

    # Events where the first remainder of a division by Sq^2 decides the record
    found_mode = 0
    attempts = 0
    while found_mode < 10 and attempts < 100000:
        attempts += 1
        count = rng.randint(2, 4)
        pixels = {}
        for _ in range(count):
            pixels[(rng.randint(0, 39), rng.randint(0, 35))] = rng.randint(1, 6)
        pixels = [(r, c, q) for (r, c), q in pixels.items()]
        if sensitive(moments(pixels), hm.CENTER_X_RESET, hm.CENTER_Y_RESET,
                     "first_remainder"):
            found_mode += 1
            add("near_tie_sq_squared", pixels)

    # Axis near 90 degrees, where psi wraps, and alpha at exactly 90 degrees
    for _ in range(30):
        row = rng.randint(0, 37)
        column = rng.randint(0, 35)
        charge = rng.randint(1, 65535)
        pixels = [(row, column, charge), (row + 2, column, charge)]
        if rng.random() < 0.7:
            side = column + 1 if column < 35 else column - 1
            pixels.append((row + rng.choice([0, 2]), side, rng.randint(1, 3)))
        fields = add("vertical", pixels)
        add("vertical_across", pixels, fields["cog_x"] + rng.randint(1, 900),
            fields["cog_y"])
    for _ in range(30):
        row = rng.randint(0, 39)
        column = rng.randint(0, 34)
        charge = rng.randint(1, 65535)
        pixels = [(row, column, charge), (row, column + 1, charge)]
        fields = hm.solve(*moments(pixels))
        add("horizontal_across", pixels, fields["cog_x"],
            max(0, fields["cog_y"] - rng.randint(1, 900)))

    # Axis vector with Cuu = 3 Cvv but Cuv nonzero (selection only)
    found_mode = 0
    attempts = 0
    while found_mode < 20 and attempts < 200000:
        attempts += 1
        row = rng.randint(2, 37)
        column = rng.randint(2, 33)
        pixels = {}
        for _ in range(rng.randint(3, 6)):
            pixels[(row + rng.randint(-2, 2), column + rng.randint(-2, 2))] = rng.randint(1, 4)
        pixels = [(r, c, q) for (r, c), q in pixels.items()]
        sq, su, sv, suu, svv, suv = moments(pixels)
        if (sq * suu - su * su == 3 * (sq * svv - sv * sv)
                and sq * suv != su * sv):
            found_mode += 1
            add("axis_on_x_zero", pixels)

    # Random events
    for index in range(args.random):
        if index % 3 == 0:
            pixels = random_scatter(rng)
        else:
            pixels = random_cluster(rng) or random_scatter(rng)
        if rng.random() < 0.2:
            add("random_center", pixels, rng.randint(0, 0xFFFF),
                rng.randint(0, 0xFFFF))
        else:
            add("random", pixels)

    with open(args.output, "w") as handle:
        handle.write("// Generated by tb/unit/gen_solve_vectors.py from the reference model\n")
        for line in lines:
            handle.write(line + "\n")
    with open(args.output + ".count", "w") as handle:
        handle.write("%d\n" % len(lines))
    cordic_lines = cordic_vectors(rng, args.cordic)
    with open(args.cordic_output, "w") as handle:
        handle.write("// Generated by tb/unit/gen_solve_vectors.py from the reference model\n")
        for line in cordic_lines:
            handle.write(line + "\n")
    with open(args.cordic_output + ".count", "w") as handle:
        handle.write("%d\n" % len(cordic_lines))
    print("cordic vectors %d" % len(cordic_lines))
    summary = ", ".join("%s %d" % item for item in sorted(kinds.items()))
    print("vectors %d (%s)" % (len(lines), summary))
    print("ties seen: " + ", ".join("%s %d" % item for item in sorted(found.items())))


if __name__ == "__main__":
    main()
