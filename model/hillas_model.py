# ============================================================================
# hillas_model.py
# Bit-exact reference model of the Hillas engine
# ============================================================================

ROWS = 40
COLUMNS = 36
STRIPES = 6
STRIPE_COLUMNS = 6
ROW_BEATS = 16
EVENT_BEATS = ROWS * ROW_BEATS
PIXELS = ROWS * COLUMNS
SAMPLE_MAX = 4095
CHARGE_MAX = 65535
STORED_MAX = 255

K3 = 113512
CORDIC_TABLE = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                652, 326, 163, 81, 41, 20, 10, 5]

PICTURE_RESET = 600
BOUNDARY_RESET = 300
NEIGHBORS_RESET = 2
WINDOW_RESET = 4
CENTER_X_RESET = 4544
CENTER_Y_RESET = 4323

MASK32 = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Rounding helpers
# ----------------------------------------------------------------------------

def rne_div(a, b):
    assert a >= 0 and b > 0
    q, r = divmod(a, b)
    if 2 * r > b or (2 * r == b and q & 1):
        q += 1
    return q


def rne_shift(x, s):
    assert s >= 0
    if s == 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << s
    if 2 * r > half or (2 * r == half and q & 1):
        q += 1
    return q


def isqrt(n):
    assert n >= 0
    if n == 0:
        return 0
    x = 1 << ((n.bit_length() + 1) // 2)
    while True:
        y = (x + n // x) // 2
        if y >= x:
            return x
        x = y


def rne_sqrt(n):
    f = isqrt(n)
    if n - f * f > f:
        f += 1
    return f


# ----------------------------------------------------------------------------
# CORDIC vectoring
# ----------------------------------------------------------------------------

def cordic(x_in, y_in):
    """Angle of (x_in, y_in) in units of pi / 2^19."""
    assert x_in != 0 or y_in != 0
    shift = max(abs(x_in), abs(y_in)).bit_length() - 24
    if shift > 0:
        x_in = rne_shift(x_in, shift)
        y_in = rne_shift(y_in, shift)
    elif shift < 0:
        x_in = x_in << -shift
        y_in = y_in << -shift

    if x_in < 0 and y_in >= 0:
        x, y, z = y_in, -x_in, 1 << 18
    elif x_in < 0 and y_in < 0:
        x, y, z = -y_in, x_in, -(1 << 18)
    else:
        x, y, z = x_in, y_in, 0

    for i, step in enumerate(CORDIC_TABLE):
        dx = rne_shift(y, i)
        dy = rne_shift(x, i)
        if y >= 0:
            x, y, z = x + dx, y - dy, z + step
        else:
            x, y, z = x - dx, y + dy, z - step
    return z


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

def solve(sq, su, sv, suu, svv, suv, center_x=CENTER_X_RESET,
          center_y=CENTER_Y_RESET):
    result = dict(size=sq, cog_x=0, cog_y=0, length=0, width=0, psi=0,
                  alpha=0, empty=0, axis_undefined=0, alpha_undefined=0)
    if sq == 0:
        result.update(size=0, empty=1, axis_undefined=1, alpha_undefined=1)
        return result

    cog_x = rne_div(su << 7, sq)
    cog_y = rne_div(sv * K3, sq << 9)

    cuu = sq * suu - su * su
    cvv = sq * svv - sv * sv
    cuv = sq * suv - su * sv
    assert cuu >= 0 and cvv >= 0

    discriminant = (cuu - 3 * cvv) ** 2 + 12 * cuv * cuv
    root = rne_sqrt(discriminant)
    major = cuu + 3 * cvv + root
    minor = max(0, cuu + 3 * cvv - root)
    sq_squared = sq * sq
    length = rne_sqrt(rne_div(major << 13, sq_squared))
    width = rne_sqrt(rne_div(minor << 13, sq_squared))

    axis_x = (cuu - 3 * cvv) << 16
    axis_y = 2 * K3 * cuv
    axis_undefined = 0
    psi = 0
    if axis_x == 0 and axis_y == 0:
        axis_undefined = 1
    else:
        psi = rne_shift(cordic(axis_x, axis_y), 5)
        if psi > (1 << 14):
            psi -= 1 << 15
        if psi <= -(1 << 14):
            psi += 1 << 15

    dx = cog_x - center_x
    dy = cog_y - center_y
    alpha = 0
    alpha_undefined = 0
    if axis_undefined or (dx == 0 and dy == 0):
        alpha_undefined = 1
    else:
        theta = rne_shift(cordic(dx, dy), 4)
        angle = (theta - psi) % (1 << 15)
        alpha = angle if angle <= (1 << 14) else (1 << 15) - angle

    result.update(cog_x=cog_x, cog_y=cog_y, length=length, width=width,
                  psi=psi, alpha=alpha, axis_undefined=axis_undefined,
                  alpha_undefined=alpha_undefined)
    return result


# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

def lattice_u(row, column):
    return 2 * column + (row & 1)


def neighbours(row, column):
    if row & 1:
        cells = [(row, column - 1), (row, column + 1),
                 (row - 1, column), (row - 1, column + 1),
                 (row + 1, column), (row + 1, column + 1)]
    else:
        cells = [(row, column - 1), (row, column + 1),
                 (row - 1, column - 1), (row - 1, column),
                 (row + 1, column - 1), (row + 1, column)]
    return [(r, c) for r, c in cells if 0 <= r < ROWS and 0 <= c < COLUMNS]


def calibration_address(pixel):
    """Register word address of a pixel's calibration word."""
    row, column = divmod(pixel, COLUMNS)
    stripe, stripe_column = divmod(column, STRIPE_COLUMNS)
    return 0x400 + 0x100 * stripe + 6 * row + stripe_column


# ----------------------------------------------------------------------------
# Waveform rule shared with the testbench
# ----------------------------------------------------------------------------

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


class PixelShape:
    __slots__ = ("base", "amplitude", "peak", "width", "noise")

    def __init__(self, base, amplitude, peak, width, noise):
        self.base = base
        self.amplitude = amplitude
        self.peak = peak
        self.width = width
        self.noise = noise


def shape_sample(key, pixel, sample, shape):
    value = shape.base
    if shape.peak <= sample < shape.peak + shape.width:
        value += shape.amplitude
    if shape.noise:
        h = mix32((key << 16) ^ (pixel << 4) ^ sample)
        value += (h & ((1 << shape.noise) - 1)) - (1 << (shape.noise - 1))
    return min(SAMPLE_MAX, max(0, value))


class EventShape:
    """One event's waveform: a default pixel shape and per-pixel overrides."""

    def __init__(self, key, default, overrides=None):
        self.key = key & 0xFFFF
        self.default = default
        self.overrides = dict(overrides or {})

    def shape(self, pixel):
        return self.overrides.get(pixel, self.default)

    def samples(self, pixel):
        shape = self.shape(pixel)
        return [shape_sample(self.key, pixel, s, shape)
                for s in range(ROW_BEATS)]

    def beat(self, index):
        """Samples of the 36 columns for source beat index (any index)."""
        row = (index // ROW_BEATS) % ROWS
        sample = index % ROW_BEATS
        return [shape_sample(self.key, row * COLUMNS + c, sample,
                             self.shape(row * COLUMNS + c))
                for c in range(COLUMNS)]


# ----------------------------------------------------------------------------
# Pixel charge and time
# ----------------------------------------------------------------------------

def window_peak(samples):
    best_time = 0
    best_sum = -1
    for j in range(ROW_BEATS - 3):
        total = samples[j] + samples[j + 1] + samples[j + 2] + samples[j + 3]
        if total > best_sum:
            best_sum = total
            best_time = j
    return best_time, best_sum


def pixel_charge(samples, calibration_word):
    """Returns (charge, time, enabled)."""
    pedestal = calibration_word & 0xFFF
    gain = (calibration_word >> 12) & 0xFFF
    enabled = (calibration_word >> 24) & 1
    if not enabled:
        return 0, 0, 0
    time, total = window_peak(samples)
    signal = max(total - 4 * pedestal, 0)
    charge = min(CHARGE_MAX, (signal * gain + 128) >> 8)
    return charge, time, 1


# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------

class Thresholds:
    __slots__ = ("picture", "boundary", "neighbors", "window")

    def __init__(self, picture=PICTURE_RESET, boundary=BOUNDARY_RESET,
                 neighbors=NEIGHBORS_RESET, window=WINDOW_RESET):
        self.picture = picture & 0xFFFF
        self.boundary = boundary & 0xFFFF
        self.neighbors = neighbors & 0x7
        self.window = window & 0xF

    def key(self):
        return (self.picture, self.boundary, self.neighbors, self.window)


def cut(charge, time, enabled, thresholds):
    """Survivor and core flags over a list of PIXELS pixels."""
    bright = [enabled[p] and charge[p] >= thresholds.boundary
              for p in range(PIXELS)]
    near = [[r * COLUMNS + c for r, c in neighbours(*divmod(p, COLUMNS))]
            for p in range(PIXELS)]

    def coincide(a, b):
        return (bright[a] and bright[b]
                and abs(time[a] - time[b]) <= thresholds.window)

    core = []
    for p in range(PIXELS):
        count = sum(1 for n in near[p] if coincide(p, n))
        core.append(bool(enabled[p] and charge[p] >= thresholds.picture
                         and count >= thresholds.neighbors))
    survive = [core[p] or any(core[n] and coincide(p, n) for n in near[p])
               for p in range(PIXELS)]
    return survive, core


# ----------------------------------------------------------------------------
# Event
# ----------------------------------------------------------------------------

class EventResult:
    def __init__(self):
        self.number = 0
        self.record = 0
        self.fields = {}
        self.pix = []
        self.survivors = 0
        self.moments = None


def process_event(rows, calibration, thresholds, center_x, center_y,
                  number, early_tlast=0, missing_tlast=0):
    """rows[r] is None for a padded row, else 36 lists of 16 samples.

    calibration maps a register word address to its 32-bit word.
    """
    charge = [0] * PIXELS
    time = [0] * PIXELS
    enabled = [0] * PIXELS
    for p in range(PIXELS):
        row, column = divmod(p, COLUMNS)
        if rows[row] is None:
            continue
        word = calibration[calibration_address(p)]
        charge[p], time[p], enabled[p] = pixel_charge(rows[row][column], word)

    survive, core = cut(charge, time, enabled, thresholds)

    sums = [0] * 6
    records = []
    for p in range(PIXELS):
        if not survive[p]:
            continue
        row, column = divmod(p, COLUMNS)
        u = lattice_u(row, column)
        v = row
        q = charge[p]
        sums[0] += q
        sums[1] += q * u
        sums[2] += q * v
        sums[3] += q * u * u
        sums[4] += q * v * v
        sums[5] += q * u * v
        records.append(q | (p << 16) | (time[p] << 27) | (int(core[p]) << 31))
    for s in sums:
        assert s < (1 << 44)

    overflow = int(len(records) > STORED_MAX)
    stored = min(len(records), STORED_MAX)
    number &= 0xFFFF
    trailer = (stored | (overflow << 8) | (early_tlast << 9)
               | (missing_tlast << 10) | (number << 16))

    fields = solve(*sums, center_x=center_x, center_y=center_y)
    fields.update(event=number, stored=stored, overflow=overflow,
                  early_tlast=early_tlast, missing_tlast=missing_tlast)

    result = EventResult()
    result.number = number
    result.fields = fields
    result.record = hillas_record(fields)
    result.pix = [(w, 0) for w in records[:STORED_MAX]] + [(trailer, 1)]
    result.survivors = len(records)
    result.moments = sums
    return result


def hillas_record(f):
    word = f["size"] & MASK32
    word |= (f["cog_x"] & 0xFFFF) << 32
    word |= (f["cog_y"] & 0xFFFF) << 48
    word |= (f["length"] & 0xFFFF) << 64
    word |= (f["width"] & 0xFFFF) << 80
    word |= (f["psi"] & 0xFFFF) << 96
    word |= (f["alpha"] & 0xFFFF) << 112
    word |= (f["event"] & 0xFFFF) << 128
    word |= (f["stored"] & 0xFF) << 144
    word |= f["empty"] << 152
    word |= f["axis_undefined"] << 153
    word |= f["alpha_undefined"] << 154
    word |= f["overflow"] << 155
    word |= f["early_tlast"] << 156
    word |= f["missing_tlast"] << 157
    return word


# ----------------------------------------------------------------------------
# Framing of the input stream
# ----------------------------------------------------------------------------

class Packet:
    """Beats offset .. offset+length-1 of a shape, tlast on the last if set."""

    def __init__(self, shape, offset=0, length=EVENT_BEATS, tlast=True,
                 thresholds=None, reset_after=None):
        self.shape = shape
        self.offset = offset
        self.length = length
        self.tlast = tlast
        self.thresholds = thresholds or Thresholds()
        self.reset_after = reset_after

    def beats(self):
        """(samples, tlast) of the beats that the source offers."""
        count = self.length
        if self.reset_after is not None:
            count = self.reset_after
        for i in range(count):
            last = self.tlast and i == self.length - 1
            yield self.shape.beat(self.offset + i), last


class Framer:
    """Splits accepted beats into events as the feeders frame them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.discarding = False
        self.current = None
        self.events = []

    def accept(self, samples, last, thresholds):
        if self.discarding:
            if last:
                self.discarding = False
            return
        if self.current is None:
            self.current = dict(beats=[], thresholds=thresholds)
        self.current["beats"].append(samples)
        count = len(self.current["beats"])
        if count == EVENT_BEATS:
            self.current["early"] = 0
            self.current["missing"] = 0 if last else 1
            self.discarding = not last
            self.events.append(self.current)
            self.current = None
        elif last:
            self.current["early"] = 1
            self.current["missing"] = 0
            self.events.append(self.current)
            self.current = None

    def take(self):
        events = self.events
        self.events = []
        return events


def event_rows(beats):
    rows = []
    for r in range(ROWS):
        if (r + 1) * ROW_BEATS > len(beats):
            rows.append(None)
            continue
        row = [[beats[r * ROW_BEATS + s][c] for s in range(ROW_BEATS)]
               for c in range(COLUMNS)]
        rows.append(row)
    return rows


def run_stream(packets, calibration, center_x=CENTER_X_RESET,
               center_y=CENTER_Y_RESET):
    """Expected events of a packet sequence.

    A packet with reset_after set is cut after that many beats and then the
    core is reset, so its event and the events in flight are lost and the
    numbering restarts. Returns a list of (epoch, EventResult).
    """
    framer = Framer()
    results = []
    epoch = 0
    number = 0
    for packet in packets:
        for samples, last in packet.beats():
            framer.accept(samples, last, packet.thresholds)
        for event in framer.take():
            result = process_event(event_rows(event["beats"]), calibration,
                                   event["thresholds"], center_x, center_y,
                                   number, event["early"], event["missing"])
            results.append((epoch, result))
            number += 1
        if packet.reset_after is not None:
            framer.reset()
            epoch += 1
            number = 0
    return results
