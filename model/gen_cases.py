#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Generator of the testbench cases and expectations
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hillas_model as hm
from hillas_model import (COLUMNS, ROWS, PIXELS, EVENT_BEATS, EventShape,
                          Packet, PixelShape, Thresholds)

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                      "tests", "cases")

NO_BEAT = 0xFFF
BACKGROUND = PixelShape(220, 0, 0, 0, 3)


# ----------------------------------------------------------------------------
# Calibration tables
# ----------------------------------------------------------------------------

def calibration_table(rng, disabled_fraction, hot_fraction):
    table = {}
    for stripe in range(hm.STRIPES):
        for word in range(256):
            address = 0x400 + 0x100 * stripe + word
            pedestal = rng.randint(180, 260)
            gain = rng.randint(200, 330)
            if rng.random() < hot_fraction:
                gain = rng.randint(1100, 4095)
                pedestal = rng.randint(226, 260)
            enable = 0 if rng.random() < disabled_fraction else 1
            spare = rng.randint(0, 127)
            table[address] = (pedestal | (gain << 12) | (enable << 24)
                              | (spare << 25))
    return table


def pixel_word(table, pixel):
    return table[hm.calibration_address(pixel)]


# ----------------------------------------------------------------------------
# Event shapes
# ----------------------------------------------------------------------------

def position(pixel):
    """Pixel centre in thousandths of a pitch."""
    row, column = divmod(pixel, COLUMNS)
    return hm.lattice_u(row, column) * 500, row * 866


def shower(rng, key, amplitude=None, length=None, width=None, centre=None,
           time=None, noise=3):
    amplitude = amplitude or rng.randint(200, 900)
    length = length or rng.randint(1500, 5000)
    width = width or rng.randint(700, max(800, length // 2))
    if centre is None:
        centre = (rng.randint(4000, 32000), rng.randint(3000, 31000))
    angle = rng.uniform(0, math.pi)
    cos = round(math.cos(angle) * 1024)
    sin = round(math.sin(angle) * 1024)
    time = rng.randint(2, 9) if time is None else time
    slope = rng.randint(-2, 2)
    overrides = {}
    for pixel in range(PIXELS):
        x, y = position(pixel)
        dx, dy = x - centre[0], y - centre[1]
        a = (dx * cos + dy * sin) // 1024
        b = (dy * cos - dx * sin) // 1024
        distance = (a * a * 4) // (length * length) + (b * b * 4) // (width * width)
        if distance > 6:
            continue
        level = amplitude >> distance
        if level < 12:
            continue
        peak = min(12, max(0, time + (slope * a) // max(1, length)))
        overrides[pixel] = PixelShape(220, level, peak, 4, noise)
    return EventShape(key, BACKGROUND, overrides)


def background_event(key):
    return EventShape(key, BACKGROUND)


def cluster(overrides, pixels, amplitude, peak, width=4, noise=3):
    for pixel in pixels:
        overrides[pixel] = PixelShape(220, amplitude, peak, width, noise)


def block(rows, columns):
    return [r * COLUMNS + c for r in rows for c in columns]


def edge_event(rng, key):
    overrides = {}
    for edge in range(6, 36, 6):
        row = rng.randint(2, 36)
        cluster(overrides, block(range(row, row + 3), range(edge - 2, edge + 2)),
                rng.randint(250, 500), rng.randint(2, 10))
    cluster(overrides, block(range(0, 3), range(0, 3)), 400, 5)
    cluster(overrides, block(range(37, 40), range(33, 36)), 400, 6)
    cluster(overrides, block(range(18, 21), range(0, 2)), 400, 4)
    cluster(overrides, block(range(10, 13), range(34, 36)), 400, 7)
    return EventShape(key, BACKGROUND, overrides)


def tie_event(rng, key):
    overrides = {}
    widths = [1, 2, 3, 5, 6, 8, 16, 0]
    for index, width in enumerate(widths):
        row = 2 + 4 * index
        column = 3 + 4 * index
        for pixel in block(range(row, row + 2), range(column, column + 3)):
            peak = rng.randint(0, 12)
            overrides[pixel] = PixelShape(220 + rng.randint(0, 30),
                                          rng.randint(150, 400), peak, width, 0)
    for pixel in block(range(30, 33), range(20, 24)):
        overrides[pixel] = PixelShape(rng.randint(400, 700), 0, 0, 0, 0)
    return EventShape(key, BACKGROUND, overrides)


def saturated_event(rng, key, table):
    event = shower(rng, key, amplitude=3800, length=3000, width=1800)
    hot = [p for p in range(PIXELS)
           if (pixel_word(table, p) >> 12) & 0xFFF >= 1100]
    for pixel in rng.sample(hot, min(12, len(hot))):
        for neighbour in [pixel] + [r * COLUMNS + c for r, c
                                    in hm.neighbours(*divmod(pixel, COLUMNS))]:
            event.overrides[neighbour] = PixelShape(220, 3875, 6, 6, 2)
    return event


def flat_event(key, amplitude=420):
    return EventShape(key, PixelShape(220, amplitude, 5, 4, 3))


def dense_last_rows(rng, key):
    overrides = {}
    cluster(overrides, block(range(36, 40), range(COLUMNS)), 450, 7)
    cluster(overrides, block(range(0, 2), range(10, 16)), 350, 3)
    return EventShape(key, BACKGROUND, overrides)


def equal_amplitude(table, pixel, target):
    """Smallest noise-free rectangle amplitude that gives exactly charge target."""
    word = pixel_word(table, pixel)
    for amplitude in range(1, 3800):
        shape = PixelShape(220, amplitude, 4, 4, 0)
        samples = [hm.shape_sample(0, pixel, s, shape) for s in range(16)]
        charge, _, _ = hm.pixel_charge(samples, word)
        if charge == target:
            return amplitude
    return None


def equal_pair_event(table, key, first, second):
    """Two neighbours of exactly equal charge, found by search."""
    for target in range(900, 2000):
        a = equal_amplitude(table, first, target)
        b = equal_amplitude(table, second, target)
        if a and b:
            overrides = {first: PixelShape(220, a, 4, 4, 0),
                         second: PixelShape(220, b, 4, 4, 0)}
            return EventShape(key, BACKGROUND, overrides)
    raise RuntimeError("no equal pair")


def single_event(key, pixel):
    return EventShape(key, BACKGROUND, {pixel: PixelShape(220, 500, 4, 4, 0)})


def enabled(table, pixel):
    return (pixel_word(table, pixel) >> 24) & 1


def index(row, column):
    return row * COLUMNS + column


def amplitude_for(table, pixel, target):
    """Noise-free rectangle amplitude whose charge is at least target."""
    word = pixel_word(table, pixel)
    pedestal = word & 0xFFF
    gain = (word >> 12) & 0xFFF
    signal = -(-(target * 256 - 128) // gain)
    return min(3875, max(1, -(-signal // 4) + pedestal - 220))


# Peak times of a core pixel and its bright neighbour across a stripe edge
# with a zero time window: equal times, and times one bit apart.
HALO_TIMES = [(5, 1), (1, 5), (12, 12), (4, 0), (0, 4), (9, 1), (1, 9),
              (7, 7), (3, 1), (1, 3), (1, 0), (0, 1), (6, 2), (2, 6),
              (12, 4), (4, 12), (10, 10), (5, 5), (3, 3), (11, 9), (9, 11)]


def halo_event(table, key, phase):
    """Core and boundary pixel pairs on every stripe edge.

    The boundary pixel survives only if the time that crosses the edge
    coincides with its own, so each pair tests the exchanged time bits.
    """
    overrides = {}
    quiet = PixelShape(220, 0, 0, 0, 0)
    for edge_index, edge in enumerate(range(6, 36, 6)):
        for k, row in enumerate(range(1, 39, 3)):
            pattern = phase + 2 * edge_index + k
            core_time, boundary_time = HALO_TIMES[pattern % len(HALO_TIMES)]
            if (k + phase) % 2:
                core, boundary = index(row, edge), index(row, edge - 1)
            else:
                core, boundary = index(row, edge - 1), index(row, edge)
            overrides[core] = PixelShape(
                220, amplitude_for(table, core, 3000), core_time, 4, 0)
            overrides[boundary] = PixelShape(
                220, amplitude_for(table, boundary, 800), boundary_time, 4, 0)
    return EventShape(key, quiet, overrides)


# Pixels of rows 38 and 39 on each side of a stripe edge, (row, side, charge):
# side 0 is the column west of the edge and side 1 the column east of it.
# Pattern 0 has a core pixel in row 38 and none in row 39 beside it, pattern 1
# the reverse, and pattern 2 mirrors pattern 0 across the edge.
HALO_END_PATTERNS = [
    [(38, 0, 800), (38, 1, 3000), (39, 0, 800)],
    [(38, 0, 800), (38, 1, 800), (39, 1, 3000)],
    [(38, 0, 3000), (38, 1, 800)],
]

HALO_END_THRESHOLDS = Thresholds(1500, 400, 0, 0)

# Boundary pixels that must survive (True) or not (False) in each pattern
HALO_END_SURVIVE = [
    [((38, 0), True), ((39, 0), True)],
    [((38, 0), False), ((38, 1), True)],
    [((38, 1), True)],
]


def halo_end_event(table, key, phase):
    """Halo core flags of rows 38 and 39, decided after the last row.

    A boundary pixel in the last two rows survives only through a core pixel
    across the edge, and the core pixels of rows 38 and 39 beside the edge
    differ, so a core flag taken from the wrong row changes a survivor.
    """
    overrides = {}
    quiet = PixelShape(220, 0, 0, 0, 0)
    expected = []
    for edge_index, edge in enumerate(range(6, 36, 6)):
        pattern = (phase + edge_index) % len(HALO_END_PATTERNS)
        peak = 1 + (3 * edge_index + phase) % 10

        # An edge with a disabled pixel in its pattern stays quiet
        pixels = [index(row, edge - 1 + side)
                  for row, side, _ in HALO_END_PATTERNS[pattern]]
        if not all(enabled(table, pixel) for pixel in pixels):
            continue
        for row, side, charge in HALO_END_PATTERNS[pattern]:
            pixel = index(row, edge - 1 + side)
            overrides[pixel] = PixelShape(
                220, amplitude_for(table, pixel, charge), peak, 4, 0)
        for (row, side), survive in HALO_END_SURVIVE[pattern]:
            expected.append((index(row, edge - 1 + side), survive))
    shape = EventShape(key, quiet, overrides)

    # The boundary pixels must decide as planned
    charge = [0] * PIXELS
    time = [0] * PIXELS
    on = [0] * PIXELS
    for pixel in range(PIXELS):
        charge[pixel], time[pixel], on[pixel] = hm.pixel_charge(
            shape.samples(pixel), pixel_word(table, pixel))
    survive, _ = hm.cut(charge, time, on, HALO_END_THRESHOLDS)
    for pixel, wanted in expected:
        assert survive[pixel] == wanted, (key, pixel)
    return shape


def cordic_trace(x_in, y_in, step=None, term=0, delta=0):
    """The model's CORDIC angle, with one shifted term moved by delta.

    Also returns the smallest |y| that a direction decision sees after
    step 0.
    """
    shift = max(abs(x_in), abs(y_in)).bit_length() - 24
    if shift > 0:
        x_in = hm.rne_shift(x_in, shift)
        y_in = hm.rne_shift(y_in, shift)
    elif shift < 0:
        x_in = x_in << -shift
        y_in = y_in << -shift
    if x_in < 0 and y_in >= 0:
        x, y, z = y_in, -x_in, 1 << 18
    elif x_in < 0:
        x, y, z = -y_in, x_in, -(1 << 18)
    else:
        x, y, z = x_in, y_in, 0
    closest = None
    for i, angle in enumerate(hm.CORDIC_TABLE):
        if i > 0:
            closest = abs(y) if closest is None else min(closest, abs(y))
        dx = hm.rne_shift(y, i)
        dy = hm.rne_shift(x, i)
        # Only a term that drops bits is moved, since only that one rounds
        if i == step and term == 0 and y & ((1 << i) - 1):
            dx += delta
        if i == step and term == 1 and x & ((1 << i) - 1):
            dy += delta
        if y >= 0:
            x, y, z = x + dx, y - dy, z + angle
        else:
            x, y, z = x - dx, y + dy, z - angle
    return z, closest


def rounding_decides(x_in, y_in, output_shift):
    """True when one rounded term off by one LSB changes the output angle."""
    z, closest = cordic_trace(x_in, y_in)
    if closest > 2:
        return False
    angle = hm.rne_shift(z, output_shift)
    for step in range(1, len(hm.CORDIC_TABLE)):
        for term in (0, 1):
            for delta in (1, -1):
                moved, _ = cordic_trace(x_in, y_in, step, term, delta)
                if hm.rne_shift(moved, output_shift) != angle:
                    return True
    return False


SMALL_THRESHOLDS = Thresholds(300, 250, 0, 12)


def small_event(rng, table, key, center):
    """Two to four bright pixels whose solve has a near-tie rotation.

    Candidates are drawn until the CORDIC angle of the axis or of the
    direction to the centre would change with one shifted term off by one
    LSB, so that the rounding of the micro-rotations is seen in the record.
    """
    quiet = PixelShape(220, 0, 0, 0, 0)
    while True:
        overrides = {}
        sums = [0] * 6
        for _ in range(rng.randint(2, 4)):
            pixel = rng.randrange(PIXELS)
            if pixel in overrides or not enabled(table, pixel):
                continue
            shape = PixelShape(220, rng.randint(60, 1500), rng.randint(0, 12),
                               rng.randint(3, 6), 0)
            samples = [hm.shape_sample(key, pixel, s, shape) for s in range(16)]
            charge, _, _ = hm.pixel_charge(samples, pixel_word(table, pixel))
            if charge < SMALL_THRESHOLDS.picture:
                continue
            overrides[pixel] = shape
            row, column = divmod(pixel, COLUMNS)
            u, v = hm.lattice_u(row, column), row
            for m, term in enumerate((1, u, v, u * u, v * v, u * v)):
                sums[m] += charge * term
        sq, su, sv, suu, svv, suv = sums
        if len(overrides) < 2:
            continue
        cuu = sq * suu - su * su
        cvv = sq * svv - sv * sv
        cuv = sq * suv - su * sv
        axis_x = (cuu - 3 * cvv) << 16
        axis_y = 2 * hm.K3 * cuv
        if not (axis_x or axis_y):
            continue
        dx = hm.rne_div(su << 7, sq) - center[0]
        dy = hm.rne_div(sv * hm.K3, sq << 9) - center[1]
        if (rounding_decides(axis_x, axis_y, 5)
                or ((dx or dy) and rounding_decides(dx, dy, 4))):
            return EventShape(key, quiet, overrides)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

HEADER = """// Generated by model/gen_cases.py (make cases); do not edit.
// Test {name}: {what}
"""

WAVEFORM_RULE = """// Waveform rule: sample s (0..15) of pixel p (36 row + column) of an event
// with key K is clamp(base + (amplitude if peak <= s < peak + width) + noise,
// 0, 4095), where noise is 0 when the noise field N is 0, and otherwise
// (h mod 2^N) - 2^(N-1) with h = mix32((K << 16) ^ (p << 4) ^ s). mix32(x)
// is x ^= x >> 16, x *= 0x7feb352d, x ^= x >> 15, x *= 0x846ca68b,
// x ^= x >> 16, all modulo 2^32. Source beat i of a packet carries sample
// i mod 16 of row (i / 16) mod 40 for every column.
// Word 0 of an event: [15:0] key, [27:16] base, [39:28] amplitude,
// [43:40] peak, [48:44] width, [52:49] noise, [63:53] override count.
// Override word: [10:0] pixel, [22:11] base, [34:23] amplitude,
// [38:35] peak, [43:39] width, [47:44] noise.
"""

PACKET_FORMAT = """// Word 0: [15:0] packet count, [31:16] CENTER_X, [47:32] CENTER_Y.
// Each packet is four words.
// Word 0: [19:0] event shape address, [31:20] first source beat,
// [43:32] beat count, [44] wave_tlast on the last beat,
// [56:45] beats accepted before a core reset (0xfff: none).
// Word 1: [15:0] PICTURE, [31:16] BOUNDARY, [34:32] NEIGHBORS,
// [39:36] WINDOW, taking effect at this packet's event.
// Word 2: calibration write during the packet: [31:0] data,
// [43:32] register address, [55:44] accepted beats before the request,
// [63] present.
// Word 3: [15:0] beat of the event at which the feeder reads that word.
"""

EVENT_FORMAT = """// Word 0 is the event count. Each expected event is two words.
// Word 0: [19:0] first expected pixel word, [28:20] pixel word count,
// [39:32] epoch (core resets before it), [40] alternative of the event
// before (the calibration write of its packet seen), [41] cut by a core
// reset (its words are the survivors that may leave before the reset,
// with no trailer and no record), [63:48] event number.
// Word 1: [15:0] packet that started the event, [16] calibration write
// may be seen.
"""


def shape_words(shape):
    d = shape.default
    words = [shape.key | (d.base << 16) | (d.amplitude << 28) | (d.peak << 40)
             | (d.width << 44) | (d.noise << 49)
             | (len(shape.overrides) << 53)]
    for pixel in sorted(shape.overrides):
        o = shape.overrides[pixel]
        words.append(pixel | (o.base << 11) | (o.amplitude << 23)
                     | (o.peak << 35) | (o.width << 39) | (o.noise << 44))
    return words


class Case:
    def __init__(self, name, what, table):
        self.name = name
        self.what = what
        self.table = table
        self.packets = []
        self.center = (hm.CENTER_X_RESET, hm.CENTER_Y_RESET)

    def add(self, shape, thresholds=None, **options):
        packet = Packet(shape, thresholds=thresholds or Thresholds(), **options)
        packet.cal_write = None
        self.packets.append(packet)
        return packet

    def write(self):
        os.makedirs(OUTPUT, exist_ok=True)
        header = HEADER.format(name=self.name, what=self.what)

        shapes = []
        shape_address = {}
        for packet in self.packets:
            if id(packet.shape) not in shape_address:
                shape_address[id(packet.shape)] = len(shapes)
                shapes.extend(shape_words(packet.shape))

        packet_words = [len(self.packets) | (self.center[0] << 16)
                        | (self.center[1] << 32)]
        for packet in self.packets:
            reset = NO_BEAT if packet.reset_after is None else packet.reset_after
            thresholds = packet.thresholds
            cal = getattr(packet, "cal_write", None)
            word2 = 0
            word3 = 0
            if cal:
                address, data, beat, read_beat = cal
                word2 = data | (address << 32) | (beat << 44) | (1 << 63)
                word3 = read_beat
            packet_words += [
                shape_address[id(packet.shape)] | (packet.offset << 20)
                | (packet.length << 32) | (int(packet.tlast) << 44)
                | (reset << 45),
                thresholds.picture | (thresholds.boundary << 16)
                | (thresholds.neighbors << 32) | (thresholds.window << 36),
                word2, word3]

        events, pix, records = self.expect()

        with open(os.path.join(OUTPUT, self.name + ".cal.hex"), "w") as f:
            f.write(header)
            f.write("// Calibration word of stripe s, address a at line 256 s + a.\n")
            for stripe in range(hm.STRIPES):
                for word in range(256):
                    f.write("%08x\n" % self.table[0x400 + 0x100 * stripe + word])

        with open(os.path.join(OUTPUT, self.name + ".shape.hex"), "w") as f:
            f.write(header)
            f.write(WAVEFORM_RULE)
            for word in shapes:
                f.write("%016x\n" % word)

        with open(os.path.join(OUTPUT, self.name + ".packet.hex"), "w") as f:
            f.write(header)
            f.write(PACKET_FORMAT)
            for word in packet_words:
                f.write("%016x\n" % word)

        with open(os.path.join(OUTPUT, self.name + ".event.hex"), "w") as f:
            f.write(header)
            f.write(EVENT_FORMAT)
            for word in events:
                f.write("%016x\n" % word)

        with open(os.path.join(OUTPUT, self.name + ".hillas.hex"), "w") as f:
            f.write(header)
            f.write("// Expected Hillas record of each expected event.\n")
            for record in records:
                f.write("%064x\n" % record)

        with open(os.path.join(OUTPUT, self.name + ".pix.hex"), "w") as f:
            f.write(header)
            f.write("// Expected pixel words: [31:0] pix_tdata, [32] pix_tlast.\n")
            for word, last in pix:
                f.write("%09x\n" % (word | (last << 32)))

        return len(self.packets), (len(events) - 1) // 2, len(pix)

    def expect(self):
        """Runs the model over the packets, with the alternatives of writes."""
        events = [0]
        pix = []
        records = []
        table = dict(self.table)
        framer = hm.Framer()
        epoch = 0
        number = 0

        for packet_index, packet in enumerate(self.packets):
            cal = getattr(packet, "cal_write", None)
            variants = [dict(table)]
            if cal:
                updated = dict(table)
                updated[cal[0]] = cal[1]
                variants.append(updated)
            for samples, last in packet.beats():
                framer.accept(samples, last, packet.thresholds)
            for event in framer.take():
                rows = hm.event_rows(event["beats"])
                for alternative, calibration in enumerate(variants):
                    result = hm.process_event(
                        rows, calibration, event["thresholds"], self.center[0],
                        self.center[1], number, event["early"],
                        event["missing"])
                    events.append(len(pix) | (len(result.pix) << 20)
                                  | (epoch << 32) | (alternative << 40)
                                  | (number << 48))
                    events.append(packet_index | (int(bool(cal)) << 16))
                    pix.extend(result.pix)
                    records.append(result.record)
                number = (number + 1) & 0xFFFF
            if cal:
                table = variants[1]
            if packet.reset_after is not None and framer.current is not None:
                self.expect_cut(framer.current, packet, table, epoch, number,
                                packet_index, events, pix, records)
            if packet.reset_after is not None:
                framer.reset()
                epoch += 1
                number = 0
        events[0] = (len(events) - 1) // 2
        self.table_after = table
        return events, pix, records

    def expect_cut(self, current, packet, table, epoch, number, packet_index,
                   events, pix, records):
        """Survivors that an event cut by a core reset can already have sent.

        Row r is decided once row r + 2 is complete, so only the rows up to
        the last complete row less two are known. They leave as a prefix of
        the event's packet, which never gets its trailer or record.
        """
        beats = list(current["beats"])
        complete = len(beats) // hm.ROW_BEATS
        start = packet.offset + packet.reset_after - len(beats)
        while len(beats) < EVENT_BEATS:
            beats.append(packet.shape.beat(start + len(beats)))
        result = hm.process_event(hm.event_rows(beats), table,
                                  current["thresholds"], self.center[0],
                                  self.center[1], number)
        decided = [(w, last) for w, last in result.pix
                   if not last and (w >> 16 & 0x7FF) // COLUMNS <= complete - 3]
        events.append(len(pix) | (len(decided) << 20) | (epoch << 32)
                      | (1 << 41) | (number << 48))
        events.append(packet_index)
        pix.extend(decided)
        records.append(0)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def standard_events(rng, table, key):
    """Directed content shared by the sustained and backpressure runs."""
    out = []
    out.append((shower(rng, key + 0), None))
    out.append((edge_event(rng, key + 1), None))
    out.append((tie_event(rng, key + 2), Thresholds(600, 300, 2, 3)))
    out.append((saturated_event(rng, key + 3, table), None))
    out.append((flat_event(key + 4), None))
    out.append((shower(rng, key + 5, amplitude=900, length=9000, width=4500,
                       centre=(18000, 17000)), Thresholds(500, 250, 2, 6)))
    out.append((dense_last_rows(rng, key + 6), None))
    out.append((background_event(key + 7), None))
    out.append((shower(rng, key + 8), Thresholds(450, 200, 3, 2)))
    single = next(p for p in range(index(12, 20), PIXELS) if enabled(table, p))
    out.append((single_event(key + 9, single), Thresholds(600, 300, 0, 4)))
    out.append((equal_pair_event(table, key + 10, index(19, 17), index(20, 18)),
                Thresholds(600, 300, 1, 4)))
    out.append((equal_pair_event(table, key + 11, index(6, 4), index(7, 4)),
                Thresholds(600, 300, 1, 4)))
    out.append((shower(rng, key + 12, centre=(17750, 16887)), None))
    out.append((dense_last_rows(rng, key + 13), None))
    out.append((shower(rng, key + 14), Thresholds(700, 350, 1, 13)))
    return out


def case_workload():
    rng = random.Random(101)
    table = calibration_table(rng, 0.02, 0.05)
    case = Case("workload", "sustained back-to-back events, directed content",
                table)
    for shape, thresholds in standard_events(rng, table, 0x1000):
        case.add(shape, thresholds)
    assert len(case.packets) == WORKLOAD_FIRST_BURST

    # Second burst, which the testbench starts an odd number of cycles after
    # the first
    case.add(flat_event(0x1100), None)
    case.add(halo_end_event(table, 0x1101, 0), HALO_END_THRESHOLDS)
    case.add(halo_end_event(table, 0x1102, 1), HALO_END_THRESHOLDS)
    case.add(halo_end_event(table, 0x1103, 2), HALO_END_THRESHOLDS)
    case.add(flat_event(0x1104, 600), None)
    return case


def random_thresholds(rng):
    return Thresholds(rng.randint(350, 800), rng.randint(150, 350),
                      rng.randint(0, 4), rng.randint(1, 13))


# Packets that the testbench sends in each phase of a run
WORKLOAD_FIRST_BURST = 15
TRAFFIC_BACKPRESSURE_PACKETS = 14
REGISTERS_CAL_PACKETS = 10
REGISTERS_PLAIN_END = 16
REGISTERS_EDGE_END = 22
SMALL_EVENTS = 40


def case_traffic():
    rng = random.Random(202)
    table = calibration_table(rng, 0.0, 0.05)
    case = Case("traffic", "backpressure on each result stream, then random "
                "showers, thresholds and flow control", table)
    content = standard_events(rng, table, 0x2000)
    for shape, thresholds in content[:12]:
        case.add(shape, thresholds)
    case.add(flat_event(0x2100, 600), None)
    case.add(dense_last_rows(rng, 0x2101), None)
    assert len(case.packets) == TRAFFIC_BACKPRESSURE_PACKETS
    for i in range(12):
        choice = rng.random()
        if choice < 0.1:
            shape = flat_event(0x3000 + i, rng.randint(200, 500))
        elif choice < 0.2:
            shape = dense_last_rows(rng, 0x3000 + i)
        else:
            shape = shower(rng, 0x3000 + i)
            for _ in range(rng.randint(0, 2)):
                extra = shower(rng, 0x3000 + i)
                shape.overrides.update(extra.overrides)
        case.add(shape, random_thresholds(rng) if rng.random() < 0.6 else None)
    return case


def case_registers():
    rng = random.Random(404)
    table = calibration_table(rng, 0.02, 0.05)
    case = Case("registers", "register map, calibration and threshold writes "
                "during events", table)
    case.center = (4000, 3500)
    thresholds = Thresholds(600, 300, 2, 4)
    current = dict(table)
    for i in range(10):
        shape = shower(rng, 0x4000 + i, amplitude=rng.randint(500, 900),
                       length=4000, width=2500)
        survivors = sorted((p for p in shape.overrides if enabled(table, p)),
                           key=lambda p: -shape.overrides[p].amplitude)
        pixel = survivors[rng.randint(0, min(5, len(survivors) - 1))]
        row, column = divmod(pixel, COLUMNS)
        address = hm.calibration_address(pixel)
        old = current[address]
        gain = rng.choice([rng.randint(60, 150), rng.randint(400, 900)])
        enable = 0 if i % 4 == 3 else 1
        new = ((rng.randint(150, 300)) | (gain << 12) | (enable << 24)
               | ((~old >> 25 & 0x7F) << 25))
        read_beat = row * 16 + column % 6
        beat = max(1, read_beat + rng.choice([-200, -40, -12, -4, 0, 2, 6, 30,
                                              150]))
        beat = min(beat, EVENT_BEATS - 1)
        packet = case.add(shape, thresholds)
        packet.cal_write = (address, new, beat, read_beat)
        current[address] = new
        if i in (2, 5, 7):
            thresholds = random_thresholds(rng)

    # Configuration resets in mid-traffic follow with plain events.
    assert len(case.packets) == REGISTERS_CAL_PACKETS
    for i in range(6):
        case.add(shower(rng, 0x6000 + i), Thresholds())
    assert len(case.packets) == REGISTERS_PLAIN_END
    add_directed(case, random.Random(909))
    return case


def case_resets():
    rng = random.Random(505)
    table = calibration_table(rng, 0.02, 0.05)
    case = Case("resets", "core reset alone in mid-traffic, then early and "
                "missing wave_tlast and a core reset in mid-event", table)
    before = Thresholds(550, 280, 2, 5)
    between = Thresholds(520, 260, 3, 6)
    for i in range(3):
        case.add(shower(rng, 0x5000 + i), before)
    case.add(shower(rng, 0x5003), before, reset_after=rng.randint(100, 500))
    for i in range(3):
        case.add(shower(rng, 0x5010 + i), between)
    case.add(shower(rng, 0x5013), between, reset_after=EVENT_BEATS)
    for i in range(2):
        case.add(shower(rng, 0x5020 + i))
    add_framing(case, random.Random(808))
    return case


def add_framing(case, rng):
    case.add(shower(rng, 0x8000))
    case.add(shower(rng, 0x8001), length=100)
    case.add(shower(rng, 0x8002))
    case.add(shower(rng, 0x8003), length=700)
    case.add(shower(rng, 0x8004), length=320)
    case.add(shower(rng, 0x8005), length=641)
    case.add(shower(rng, 0x8006))
    middle = shower(rng, 0x8007, centre=(18000, 17000), length=6000)
    case.add(middle, reset_after=301)
    case.add(middle, offset=301, length=EVENT_BEATS - 301)
    case.add(shower(rng, 0x8008))
    case.add(shower(rng, 0x8009), length=1)
    case.add(shower(rng, 0x800a), length=639)
    case.add(shower(rng, 0x800b), length=EVENT_BEATS, tlast=False)
    case.add(shower(rng, 0x800c), length=5)
    case.add(shower(rng, 0x800d))


def add_directed(case, rng):
    table = case.table

    # Rows 38 and 39 are decided during the next event, so each dense event
    # is followed by one with another neighbor count. The core test of row
    # 39 sees four neighbors inside the camera, which counts of 5 and 6 make
    # it fail.
    case.add(dense_last_rows(rng, 0x7000), Thresholds(600, 300, 5, 4))
    case.add(dense_last_rows(rng, 0x7001), Thresholds(600, 300, 2, 4))
    case.add(dense_last_rows(rng, 0x7002), Thresholds(600, 300, 6, 4))
    case.add(halo_event(table, 0x7003, 0), Thresholds(1500, 400, 0, 0))
    case.add(halo_event(table, 0x7004, 1), Thresholds(1500, 400, 0, 0))
    case.add(dense_last_rows(rng, 0x7005), Thresholds(600, 300, 1, 4))
    assert len(case.packets) == REGISTERS_EDGE_END
    for i in range(SMALL_EVENTS):
        case.add(small_event(rng, table, 0x7100 + i, case.center),
                 SMALL_THRESHOLDS)


CASES = [case_workload, case_traffic, case_registers, case_resets]


def main():
    for make in CASES:
        case = make()
        packets, events, words = case.write()
        print("%-12s packets %3d events %3d pixel words %5d"
              % (case.name, packets, events, words))


if __name__ == "__main__":
    main()
