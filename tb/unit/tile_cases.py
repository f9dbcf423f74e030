#!/usr/bin/env python3
# ============================================================================
# tile_cases.py
# Stimulus and expected results for the tile testbench
# ============================================================================
"""Writes the hex files read by hillas_tile_unit_tb.sv into the given folder.

The arithmetic follows the specification's charge, cut and moment rules for
the whole camera, so the six-tile testbench can compare every survivor
record, row marker and chain sum. The optional third argument names the case
set, mixed (the default) or carry.
"""

import random
import sys
from pathlib import Path

ROWS = 40
COLUMNS = 36
BEATS = 16
STRIPES = 6
HALF = 1 << 22


def neighbours(row, column):
    if row % 2 == 0:
        near = [(row, column - 1), (row, column + 1), (row - 1, column - 1), (row - 1, column),
                (row + 1, column - 1), (row + 1, column)]
    else:
        near = [(row, column - 1), (row, column + 1), (row - 1, column), (row - 1, column + 1),
                (row + 1, column), (row + 1, column + 1)]
    return [(r, c) for r, c in near if 0 <= r < ROWS and 0 <= c < COLUMNS]


def signal(event, row, column):
    x = event["samples"][row][column]
    sums = [x[j] + x[j + 1] + x[j + 2] + x[j + 3] for j in range(13)]
    best = max(sums)
    pedestal = event["calibration"][row][column] & 0xFFF
    return best - 4 * pedestal, sums.index(best)


def scale(s, gain):
    return min(65535, (max(s, 0) * gain + 128) >> 8)


def moments(q, row, column):
    u, v = 2 * column + (row % 2), row
    return (q, q * u, q * v, q * u * u, q * v * v, q * u * v)


def evaluate(event):
    calibration, pads = event["calibration"], event["pads"]
    picture, boundary = event["picture"], event["boundary"]
    minimum, window = event["neighbors"], event["window"]
    charge = {}
    peak = {}
    enabled = {}
    for r in range(ROWS):
        padded = any(pads[r])
        for c in range(COLUMNS):
            word = calibration[r][c]
            gain, enable = (word >> 12) & 0xFFF, (word >> 24) & 1
            s, t = signal(event, r, c)
            on = bool(enable) and not padded
            q = scale(s, gain) if on else 0
            charge[r, c] = q
            peak[r, c] = t if on else 0
            enabled[r, c] = on

    def bright(p):
        return enabled[p] and charge[p] >= boundary

    def coincide(a, b):
        return bright(a) and bright(b) and abs(peak[a] - peak[b]) <= window

    core = {}
    for p in charge:
        count = sum(1 for n in neighbours(*p) if coincide(p, n))
        core[p] = enabled[p] and charge[p] >= picture and count >= minimum
    survive = {}
    for p in charge:
        survive[p] = core[p] or any(core[n] and coincide(p, n) for n in neighbours(*p))

    records = [[] for _ in range(STRIPES)]
    sums = [0] * 6
    for r in range(ROWS):
        for s in range(STRIPES):
            for k in range(6):
                c = 6 * s + k
                p = (r, c)
                if survive[p]:
                    word = (int(core[p]) << 31) | (peak[p] << 27) | ((36 * r + c) << 16) | charge[p]
                    records[s].append(word)
                    for index, value in enumerate(moments(charge[p], r, c)):
                        sums[index] += value
            records[s].append((1 << 32) | r)
    return records, sums


def blank_event(rng, picture, boundary, neighbors, window):
    samples = [[[rng.randint(180, 220) for _ in range(BEATS)] for _ in range(COLUMNS)] for _ in range(ROWS)]
    calibration = [[(1 << 24) | (256 << 12) | 200 for _ in range(COLUMNS)] for _ in range(ROWS)]
    pads = [[0] * BEATS for _ in range(ROWS)]
    return {"samples": samples, "calibration": calibration, "pads": pads, "picture": picture,
            "boundary": boundary, "neighbors": neighbors, "window": window, "gaps": 0, "stall": 0}


def pulse(event, row, column, height, start=5, width=4):
    for j in range(width):
        b = start + j
        if b < BEATS:
            event["samples"][row][column][b] = min(4095, event["samples"][row][column][b] + height)


def cluster(event, row, column, height, radius, start=5):
    for r in range(row - radius, row + radius + 1):
        for c in range(column - radius, column + radius + 1):
            if 0 <= r < ROWS and 0 <= c < COLUMNS:
                pulse(event, r, c, height // (1 + abs(r - row) + abs(c - column)), start)


def carry_event(rng):
    """Largest charge in the last slot of every tile, each low half carrying there.

    Every pixel of at least 200 survives on its own (NEIGHBORS 0), and the
    noise stays below 80. Each stripe holds 63 saturated pixels, so that Sq
    reaches the top of its low half, and four pixels of signal 4000. Their
    places and the four gains are drawn until each of the tile's six sums
    carries out of its low half when the charge of (39, 6s + 5) is added.
    """
    e = blank_event(rng, 200, 200, 0, 4)
    for s in range(STRIPES):
        last = (ROWS - 1, 6 * s + 5)
        final = moments(65535, *last)
        places = [(r, c) for r in range(ROWS - 1) for c in range(6 * s, 6 * s + 6)]
        for _ in range(20000):
            chosen = rng.sample(places, 67)
            gains = [rng.randint(13, 1000) for _ in range(4)]
            total = [0] * 6
            for n, (r, c) in enumerate(chosen):
                q = 65535 if n < 63 else scale(4000, gains[n - 63])
                for index, value in enumerate(moments(q, r, c)):
                    total[index] += value
            if all(t % HALF + f % HALF >= HALF for t, f in zip(total, final)):
                break
        else:
            raise SystemExit(f"carry case: no pixels found for stripe {s}")
        for r, c in chosen[:63] + [last]:
            e["samples"][r][c] = [4095] * BEATS
            e["calibration"][r][c] = (1 << 24) | (4095 << 12)
        for (r, c), gain in zip(chosen[63:], gains):
            e["samples"][r][c] = [1200 if 5 <= b <= 8 else 200 for b in range(BEATS)]
            e["calibration"][r][c] = (1 << 24) | (gain << 12) | 200

    # Check the case against the full model, in each tile's order of addends
    records, _ = evaluate(e)
    for s in range(STRIPES):
        last = (ROWS - 1, 6 * s + 5)
        stripe = [w for w in records[s] if not w >> 32]
        assert stripe[-1] & 0xFFFF == 65535 and (stripe[-1] >> 16) & 0x7FF == 36 * last[0] + last[1]
        total = [0] * 6
        for w in stripe[:-1]:
            pixel = (w >> 16) & 0x7FF
            for index, value in enumerate(moments(w & 0xFFFF, pixel // COLUMNS, pixel % COLUMNS)):
                total[index] += value
        assert all(t % HALF + f % HALF >= HALF for t, f in zip(total, moments(65535, *last)))
    return e


# The second copy starts from the clear that follows a carry at the last addend
def build_carry(seed):
    rng = random.Random(seed)
    e = carry_event(rng)
    return [e, e]


def build(seed):
    rng = random.Random(seed)
    events = []

    # Single bright pixel, alone and with a core neighbour requirement of zero
    e = blank_event(rng, 600, 300, 0, 4)
    pulse(e, 7, 14, 900)
    pulse(e, 20, 3, 300)
    events.append(e)

    # Cluster across the stripe edges, times spread around the window limit
    e = blank_event(rng, 500, 250, 2, 3)
    cluster(e, 12, 5, 1600, 2, start=4)
    cluster(e, 25, 12, 1400, 2, start=6)
    for r in range(10, 15):
        pulse(e, r, 6, 700, start=2 + (r % 3) * 3)
    pulse(e, 30, 23, 1000, start=1)
    pulse(e, 30, 24, 1000, start=9)
    pulse(e, 31, 23, 1000, start=5)
    events.append(e)

    # Ties, saturation, disabled pixels and negative signals
    e = blank_event(rng, 400, 200, 1, 12)
    for c in range(8, 14):
        for b in range(BEATS):
            e["samples"][3][c][b] = 100
        e["samples"][3][c][2] = 2000
        e["samples"][3][c][10] = 2000
        e["calibration"][3][c] = (1 << 24) | (1024 << 12) | 50
    for c in range(30, 36):
        for r in range(16, 19):
            for b in range(BEATS):
                e["samples"][r][c][b] = 4095
            e["calibration"][r][c] = (1 << 24) | (4095 << 12) | 0
    for r in range(5, 9):
        for c in range(18, 22):
            pulse(e, r, c, 1500)
    e["calibration"][6][19] &= ~(1 << 24)
    e["calibration"][7][20] &= ~(1 << 24)
    for c in range(0, 6):
        e["calibration"][9][c] = (1 << 24) | (256 << 12) | 4000
        pulse(e, 9, c, 1000)
    events.append(e)

    # Row 39 and row 0 of the next event lit in the same columns, back to back
    e = blank_event(rng, 500, 250, 2, 4)
    cluster(e, 39, 17, 2000, 1)
    cluster(e, 38, 29, 2000, 1)
    cluster(e, 0, 2, 1200, 1)
    events.append(e)
    e = blank_event(rng, 900, 600, 1, 2)
    cluster(e, 0, 17, 2000, 1)
    cluster(e, 1, 29, 1800, 1)
    cluster(e, 39, 5, 1800, 1)
    cluster(e, 38, 6, 1800, 1)
    events.append(e)

    # Early end of event: padding beats from row 31, beat 7
    e = blank_event(rng, 500, 250, 2, 4)
    for r in range(26, 36):
        pulse(e, r, 20, 1500)
        pulse(e, r, 21, 1400)
    for r in range(31, ROWS):
        for b in range(BEATS):
            if r > 31 or b >= 7:
                e["pads"][r][b] = 1
    e["pads"][28][15] = 1
    events.append(e)

    # Flat field: every pixel survives, once with prompt credits and once
    # with credits held back by the collector
    for stall in (0, 1):
        e = blank_event(rng, 100, 50, 3, 15)
        for r in range(ROWS):
            for c in range(COLUMNS):
                pulse(e, r, c, 600 + rng.randint(0, 400), start=rng.randint(0, 8))
        e["stall"] = stall
        events.append(e)

    # Random showers with gaps in the input
    for n in range(3):
        e = blank_event(rng, rng.choice([300, 500, 800]), rng.choice([150, 250, 400]),
                        rng.randint(0, 3), rng.randint(1, 6))
        for _ in range(rng.randint(2, 6)):
            cluster(e, rng.randint(0, 39), rng.randint(0, 35), rng.randint(600, 4000),
                    rng.randint(0, 3), start=rng.randint(0, 10))
        for r in range(ROWS):
            for c in range(COLUMNS):
                if rng.random() < 0.03:
                    e["calibration"][r][c] = (rng.randint(0, 1) << 24) | (rng.randint(0, 4095) << 12) | rng.randint(0, 400)
        e["gaps"] = 1
        e["stall"] = n % 2
        events.append(e)
    return events


def main():
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    cases = sys.argv[3] if len(sys.argv) > 3 else "mixed"
    folder.mkdir(parents=True, exist_ok=True)
    events = build_carry(seed) if cases == "carry" else build(seed)
    samples, calibration, pads, settings, sums = [], [], [], [], []
    records = [[] for _ in range(STRIPES)]
    previous_stall = 0
    for e in events:
        prompt = int(not e["stall"] and not previous_stall)
        previous_stall = e["stall"]
        got, moment = evaluate(e)
        for s in range(STRIPES):
            records[s].extend(got[s])
        sums.extend(moment)
        settings.append((prompt << 43) | (e["stall"] << 42) | (e["gaps"] << 41) | (e["window"] << 35) | (e["neighbors"] << 32)
                        | (e["boundary"] << 16) | e["picture"])
        for r in range(ROWS):
            for b in range(BEATS):
                pads.append(e["pads"][r][b])
                for s in range(STRIPES):
                    word = 0
                    for k in range(6):
                        word |= e["samples"][r][6 * s + k][b] << (12 * k)
                    samples.append(word)
            for c in range(COLUMNS):
                calibration.append(e["calibration"][r][c])
    (folder / "samples.hex").write_text("".join(f"{v:018x}\n" for v in samples))
    (folder / "calibration.hex").write_text("".join(f"{v:07x}\n" for v in calibration))
    (folder / "pads.hex").write_text("".join(f"{v:x}\n" for v in pads))
    (folder / "settings.hex").write_text("".join(f"{v:011x}\n" for v in settings))
    (folder / "sums.hex").write_text("".join(f"{v:011x}\n" for v in sums))
    for s in range(STRIPES):
        (folder / f"records{s}.hex").write_text("".join(f"{v:09x}\n" for v in records[s]))
    counts = [len(r) for r in records]
    (folder / "counts.hex").write_text("".join(f"{len(events):x}\n" if i == 0 else f"{counts[i - 1]:x}\n"
                                               for i in range(STRIPES + 1)))
    survivors = sum(1 for rs in records for v in rs if not v >> 32)
    print(f"events {len(events)} survivors {survivors} records per tile {counts}")


if __name__ == "__main__":
    main()
