#!/usr/bin/env python3
# lic_engine reference model

import argparse
import os
import sys

CDF_TOTAL = 32768
MAX_STRIPES = 6
MAX_WIDTH = 4096
BIAS_CONTEXTS = 576
CODING_CONTEXTS = 8
BINARY_CONTEXTS = 16
ENERGY_THRESHOLDS = (5, 15, 25, 42, 60, 85, 140)
CLEAR_CYCLES = 1728
LAST_TAG = 255

# Pixels around a reset whose error events may or may not set their bit, at the bench's clocks
RESET_WINDOW_BEFORE = 64
APB_RESET_WINDOW_AFTER = 8

MAGNITUDE_INITIAL = tuple(2048 * i for i in range(17))
TERNARY_INITIAL = (0, 16384, 30720, CDF_TOTAL)
BIAS_INITIAL = (0, 0, 1)

REGISTER_CTRL = 0x000
REGISTER_STRIPES = 0x004
REGISTER_DEPTH = 0x008
REGISTER_HEIGHT = 0x00C
REGISTER_WIDTH0 = 0x010
REGISTER_STATUS = 0x040
REGISTER_ERRORS = 0x044
REGISTER_IMAGES = 0x048
REGISTER_BYTES0 = 0x050

ERROR_LINE = 1
ERROR_SHORT = 2
ERROR_DROP = 4

OP_END = 0
OP_WRITE = 1
OP_PIXEL = 2
OP_WAIT = 3
OP_CORE_RESET = 4
OP_IGNORE = 5
OP_APB_RESET = 6
OP_READ = 7
OP_IDLE = 8
OP_STALL = 9

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
BUILD = os.path.join(os.environ.get("BUILD", os.path.join(REPOSITORY, "build")), "model")


class ModelError(Exception):
    """A rule of the coder or of the stimulus was broken."""


def check(condition, message):
    if not condition:
        raise ModelError(message)


def scaled(threshold, depth):
    return threshold << (depth - 8)


# Pixel modeling

class Window:
    __slots__ = ("w", "ww", "n", "nw", "ne", "nn", "nne")

    def __init__(self, w, ww, n, nw, ne, nn, nne):
        self.w = w
        self.ww = ww
        self.n = n
        self.nw = nw
        self.ne = ne
        self.nn = nn
        self.nne = nne


def neighbours(current, above, above2, line, column, width, depth):
    if column >= 1:
        w = current[column - 1]
    elif line >= 1:
        w = above[0]
    else:
        w = 1 << (depth - 1)
    ww = current[column - 2] if column >= 2 else w
    n = above[column] if line >= 1 else w
    nw = above[column - 1] if line >= 1 and column >= 1 else n
    ne = above[column + 1] if line >= 1 and column + 1 < width else n
    nn = above2[column] if line >= 2 else n
    nne = above2[column + 1] if line >= 2 and column + 1 < width else ne
    return Window(w, ww, n, nw, ne, nn, nne)


def predict(window, depth):
    w, n, ne, nw = window.w, window.n, window.ne, window.nw
    dh = abs(w - window.ww) + abs(n - nw) + abs(n - ne)
    dv = abs(w - nw) + abs(n - window.nn) + abs(ne - window.nne)
    d = dv - dh
    t4 = 2 * w + 2 * n + ne - nw
    if d > scaled(80, depth):
        p4, branch = 4 * w, 0
    elif d < -scaled(80, depth):
        p4, branch = 4 * n, 1
    elif d > scaled(32, depth):
        p4, branch = (t4 + 4 * w) >> 1, 2
    elif d > scaled(8, depth):
        p4, branch = (3 * t4 + 4 * w) >> 2, 3
    elif d < -scaled(32, depth):
        p4, branch = (t4 + 4 * n) >> 1, 4
    elif d < -scaled(8, depth):
        p4, branch = (3 * t4 + 4 * n) >> 2, 5
    else:
        p4, branch = t4, 6
    prediction = min(max((p4 + 2) >> 2, 0), (1 << depth) - 1)
    return dh, dv, prediction, branch


def triple_code(first, second, prediction):
    pattern = (4 * (first < prediction) + 2 * (second < prediction)
               + ((2 * first - second) < prediction))
    check(pattern not in (3, 4), "texture pattern %d cannot occur" % pattern)
    return pattern if pattern < 3 else pattern - 2


def texture_index(window, prediction):
    code_n = triple_code(window.n, window.nn, prediction)
    code_w = triple_code(window.w, window.ww, prediction)
    index = ((code_n * 6 + code_w) * 2 + (window.nw < prediction)) * 2 + (window.ne < prediction)
    return index


def energy_level(dh, dv, error_previous, depth):
    activity = dh + dv + 2 * abs(error_previous)
    return sum(1 for q in ENERGY_THRESHOLDS if activity >= scaled(q, depth))


def binary_test(window):
    first = window.w
    second = first
    for value in (window.n, window.nw, window.ne, window.nn, window.ww):
        if value != first:
            second = value
            break
    values = (window.w, window.n, window.nw, window.ne, window.nn, window.ww)
    binary = all(value == first or value == second for value in values)
    context = (8 * (window.n == first) + 4 * (window.nw == first)
               + 2 * (window.ne == first) + (window.nn == first))
    return binary, first, second, context


def ternary_symbol(x, first, second):
    if x == first:
        return 0
    if x == second and second != first:
        return 1
    return 2


def reduce_error(x, corrected, depth):
    half = 1 << (depth - 1)
    return ((x - corrected + half) % (1 << depth)) - half


def remap(error):
    return 2 * error if error >= 0 else -2 * error - 1


def unmap(remapped):
    return remapped >> 1 if remapped % 2 == 0 else -((remapped + 1) >> 1)


def magnitude_symbol(remapped, depth):
    if remapped == 0:
        return 0, 0, 0
    if remapped < (1 << 14):
        k = remapped.bit_length()
        return k, k - 1, remapped - (1 << (k - 1))
    return 15, depth, remapped


def magnitude_value(symbol, raw, depth):
    if symbol == 0:
        return 0
    if symbol < 15:
        return (1 << (symbol - 1)) + raw
    return raw


def raw_bits(symbol, depth):
    if symbol == 0:
        return 0
    if symbol < 15:
        return symbol - 1
    return depth


def bias_update(correction, accumulator, count, error, events=None):
    accumulator += error
    if count == 64:
        accumulator >>= 1
        count = 32
        if events is not None:
            events["bias_halve"] += 1
    count += 1
    if accumulator <= -count:
        accumulator += count
        correction = max(correction - 1, -1024)
        if accumulator <= -count:
            accumulator = -count + 1
    elif accumulator > 0:
        accumulator -= count
        correction = min(correction + 1, 1023)
        if accumulator > 0:
            accumulator = 0
    if events is not None:
        if correction in (-1024, 1023):
            events["bias_limit"] += 1
    check(-1024 <= correction <= 1023 and -63 <= accumulator <= 0 and 1 <= count <= 64,
          "bias state out of range: C=%d A=%d N=%d" % (correction, accumulator, count))
    return correction, accumulator, count


def cdf_adapt(cumulative, count, symbol):
    size = len(cumulative) - 1
    rate = 4 + (count >= 8) + (count >= 24)
    updated = list(cumulative)
    for i in range(1, size):
        if i <= symbol:
            updated[i] = cumulative[i] - ((cumulative[i] - i) >> rate)
        else:
            updated[i] = cumulative[i] + ((CDF_TOTAL - size + i - cumulative[i]) >> rate)
    for i in range(size):
        check(updated[i + 1] - updated[i] >= 1, "CDF interval %d is empty" % i)
    check(updated[size - 1] < CDF_TOTAL, "CDF entry exceeds 15 bits")
    return tuple(updated), min(count + 1, 31)


# Range coder

class RangeEncoder:
    __slots__ = ("range", "low", "pending", "held", "byte", "cuts", "output", "events")

    def __init__(self, events=None):
        self.range = 0xFFFF
        self.low = 0
        self.pending = 0
        self.held = False
        self.byte = 0
        self.cuts = 0
        self.output = []
        self.events = events

    def copy(self):
        other = RangeEncoder.__new__(RangeEncoder)
        other.range = self.range
        other.low = self.low
        other.pending = self.pending
        other.held = self.held
        other.byte = self.byte
        other.cuts = self.cuts
        other.output = []
        other.events = None
        return other

    def count(self, name):
        if self.events is not None:
            self.events[name] += 1

    def update(self, low_bound, high_bound, raw, size):
        check(0 <= low_bound < high_bound <= CDF_TOTAL, "bad interval")
        check(0 <= raw < (1 << size), "raw value does not fit")
        check(0x8000 <= self.range <= 0xFFFF, "range out of bounds")
        a = (self.range * low_bound) >> 15
        b = (self.range * high_bound) >> 15
        narrowed = b - a
        check(narrowed >= 1, "empty interval")
        shift = 16 - narrowed.bit_length()
        self.range = narrowed << shift
        total = shift + size
        self.low = ((self.low + a) << total) + raw * self.range
        self.pending += total
        check(self.pending <= 38, "more than 38 pending bits")
        return a, b, shift

    def cut_size(self):
        return 7 if self.held and self.byte == 0xFF else 8

    def cut(self):
        emitted = []
        if self.held and self.byte == 0xFF:
            position = 16 + self.pending - 7
            top = self.low >> position
            check(top < 0x100, "carry bit above 1 after 0xFF")
            emitted.append(self.byte)
            self.byte = top
            self.low &= (1 << position) - 1
            self.pending -= 7
            self.count("cut7")
            if top >> 7:
                self.count("carry_after_ff")
        else:
            position = 16 + self.pending - 8
            top = self.low >> position
            check(top < 0x200, "carry bit above 1")
            if not self.held:
                check(top >> 8 == 0, "carry on the first cut of a stream")
            if self.held:
                if top >> 8:
                    self.count("carry")
                self.byte += top >> 8
                check(self.byte <= 0xFF, "held byte passed 0xFF")
            if self.held and self.byte == 0xFF:
                emitted.append(self.byte)
                self.byte = (top & 0xFF) >> 1
                self.low &= (1 << (position + 1)) - 1
                self.pending -= 7
                self.count("carry_to_ff")
            else:
                if self.held:
                    emitted.append(self.byte)
                self.byte = top & 0xFF
                self.held = True
                self.low &= (1 << position) - 1
                self.pending -= 8
                self.count("cut8")
        self.cuts += 1
        for value in emitted:
            if value == 0xFF:
                self.count("byte_ff")
        self.output.extend(emitted)
        return emitted

    def emit(self):
        emitted = []
        while self.pending >= self.cut_size():
            emitted.extend(self.cut())
        check(self.pending <= 7, "more than 7 bits left pending")
        check(len(emitted) <= 5, "more than five bytes in one pass")
        if len(emitted) >= 4:
            self.count("pass_%d_bytes" % len(emitted))
        return emitted

    def flush(self):
        emitted = []
        self.low <<= 16
        self.pending += 16
        while self.pending >= self.cut_size():
            emitted.extend(self.cut())
        if self.pending == 0:
            self.count("flush_cut0")
        else:
            size = self.cut_size()
            self.count("flush_cut%d" % size)
            self.low <<= size - self.pending
            self.pending = size
            emitted.extend(self.cut())
        if self.held:
            emitted.append(self.byte)
            self.output.append(self.byte)
            if self.byte == 0xFF:
                self.count("flush_ends_ff")
                self.count("byte_ff")
        check(self.low == 0, "flush left code bits behind")
        check(len(emitted) <= 5, "more than five bytes in a flush")
        if len(emitted) >= 4:
            self.count("flush_%d_bytes" % len(emitted))
        return emitted


# Context stores with image tags

class ContextStores:
    def __init__(self):
        self.clears = 0
        self.clear()
        self.clears = 0

    def clear(self):
        self.bias = [[(0,) + BIAS_INITIAL] * BIAS_CONTEXTS for _ in range(MAX_STRIPES)]
        self.magnitude = [[(0, MAGNITUDE_INITIAL, 0)] * CODING_CONTEXTS for _ in range(MAX_STRIPES)]
        self.ternary = [[(0, TERNARY_INITIAL, 0)] * BINARY_CONTEXTS for _ in range(MAX_STRIPES)]
        self.clears += 1

    def read_bias(self, stripe, context, tag):
        word = self.bias[stripe][context]
        return word[1:] if word[0] == tag else BIAS_INITIAL

    def write_bias(self, stripe, context, tag, state):
        self.bias[stripe][context] = (tag,) + tuple(state)

    def read_cdf(self, binary, stripe, context, tag):
        store = self.ternary if binary else self.magnitude
        word = store[stripe][context]
        if word[0] == tag:
            return word[1], word[2]
        return (TERNARY_INITIAL if binary else MAGNITUDE_INITIAL), 0

    def write_cdf(self, binary, stripe, context, tag, cumulative, count):
        store = self.ternary if binary else self.magnitude
        store[stripe][context] = (tag, cumulative, count)


# Stripe coding

class Analysis:
    __slots__ = ("line", "column", "window", "dh", "dv", "prediction", "branch", "texture",
                 "energy", "bias_context", "bias", "corrected", "binary", "first", "second",
                 "binary_context", "cumulative", "cdf_count")


class StripeCoder:
    def __init__(self, stripe, width, depth, events=None):
        self.stripe = stripe
        self.width = width
        self.depth = depth
        self.line = 0
        self.column = 0
        self.current = [0] * width
        self.above = [0] * width
        self.above2 = [0] * width
        self.error_previous = 0
        self.pixels = []
        self.events = events
        self.encoder = RangeEncoder(events)

    def analyse(self, stores, tag):
        info = Analysis()
        info.line = self.line
        info.column = self.column
        window = neighbours(self.current, self.above, self.above2, self.line, self.column,
                            self.width, self.depth)
        info.window = window
        info.dh, info.dv, info.prediction, info.branch = predict(window, self.depth)
        info.texture = texture_index(window, info.prediction)
        info.energy = energy_level(info.dh, info.dv, self.error_previous, self.depth)
        info.bias_context = 4 * info.texture + (info.energy >> 1)
        info.bias = stores.read_bias(self.stripe, info.bias_context, tag)
        info.corrected = min(max(info.prediction + info.bias[0], 0), (1 << self.depth) - 1)
        info.binary, info.first, info.second, info.binary_context = binary_test(window)
        if info.binary:
            info.cumulative, info.cdf_count = stores.read_cdf(True, self.stripe,
                                                              info.binary_context, tag)
        else:
            info.cumulative, info.cdf_count = stores.read_cdf(False, self.stripe, info.energy,
                                                              tag)
        return info

    def symbol(self, info, x):
        error = reduce_error(x, info.corrected, self.depth)
        remapped = remap(error)
        if info.binary:
            ternary = ternary_symbol(x, info.first, info.second)
            if ternary == 2:
                return error, remapped, ternary, 2, self.depth, remapped
            return error, remapped, ternary, ternary, 0, 0
        symbol, size, raw = magnitude_symbol(remapped, self.depth)
        return error, remapped, None, symbol, size, raw

    def code(self, stores, tag, x, record=None):
        check(self.line >= 0 and self.column < self.width, "stripe position out of range")
        info = self.analyse(stores, tag)
        error, remapped, ternary, symbol, size, raw = self.symbol(info, x)
        low_bound = info.cumulative[symbol]
        high_bound = info.cumulative[symbol + 1]

        # interval update and byte emission
        encoder = self.encoder
        range_before = encoder.range
        a, b, shift = encoder.update(low_bound, high_bound, raw, size)
        low_updated = encoder.low
        pending_updated = encoder.pending
        emitted = encoder.emit()

        # bias and CDF write-back
        correction, accumulator, count = info.bias
        bias_after = bias_update(correction, accumulator, count, error, self.events)
        stores.write_bias(self.stripe, info.bias_context, tag, bias_after)
        cumulative, cdf_count = cdf_adapt(info.cumulative, info.cdf_count, symbol)
        context = info.binary_context if info.binary else info.energy
        stores.write_cdf(info.binary, self.stripe, context, tag, cumulative, cdf_count)

        # line buffers and previous error
        self.current[self.column] = x
        self.pixels.append(x)
        self.error_previous = error
        self.column += 1
        if self.column == self.width:
            self.above2, self.above, self.current = self.above, self.current, [0] * self.width
            self.column = 0
            self.line += 1

        if self.events is not None:
            events = self.events
            events["pixels"] += 1
            events["gap_branch_%d" % info.branch] += 1
            events["energy_%d" % info.energy] += 1
            events["texture_%d" % info.texture] += 1
            if info.binary:
                events["binary_symbol_%d" % symbol] += 1
            else:
                events["magnitude_symbol_%d" % symbol] += 1
            if shift == 15:
                events["shift_15"] += 1
            if info.prediction + correction < 0 or info.prediction + correction >= (1 << self.depth):
                events["corrected_clamp"] += 1

        if record is not None:
            window = info.window
            record.update(
                line=info.line, column=info.column, x=x,
                W=window.w, WW=window.ww, N=window.n, NW=window.nw, NE=window.ne,
                NN=window.nn, NNE=window.nne, dh=info.dh, dv=info.dv, P=info.prediction,
                texture=info.texture, energy=info.energy, bias_context=info.bias_context,
                C=correction, A=accumulator, count=count, Pc=info.corrected, e=error,
                r=remapped, binary=int(info.binary), s1=info.first, s2=info.second,
                ternary=("-" if ternary is None else ternary), binary_context=info.binary_context,
                symbol=symbol, n=size, v=raw, lo=low_bound, hi=high_bound,
                R_before=range_before, a=a, b=b, z=shift, R_after=encoder.range,
                U_update=low_updated, ct_update=pending_updated, U=encoder.low,
                ct=encoder.pending, held=int(encoder.held), Bh=encoder.byte,
                bytes=emitted, C_after=bias_after[0], A_after=bias_after[1],
                count_after=bias_after[2], cdf_count=cdf_count, cdf=cumulative)
        return emitted

    def flush(self):
        return self.encoder.flush()


# Images

class Configuration:
    def __init__(self, stripes, widths, height, depth):
        self.stripes = stripes
        self.widths = tuple(widths[:stripes])
        self.height = height
        self.depth = depth

    def valid(self):
        return (1 <= self.stripes <= MAX_STRIPES and 8 <= self.depth <= 16 and self.height >= 1
                and len(self.widths) == self.stripes and all(w >= 1 for w in self.widths)
                and sum(self.widths) <= MAX_WIDTH)

    def line_order(self):
        order = []
        for column in range(max(self.widths)):
            for stripe in range(self.stripes):
                if self.widths[stripe] > column:
                    order.append((stripe, column))
        return order

    def describe(self):
        return "S=%d widths=%s H=%d B=%d" % (self.stripes, ",".join(map(str, self.widths)),
                                            self.height, self.depth)


def pack_words(data):
    words = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        value = 0
        for position, byte in enumerate(chunk):
            value |= byte << (8 * position)
        last = start + 4 >= len(data)
        words.append((value, (1 << len(chunk)) - 1, int(last)))
    return words


def expect_word(image, stripe, value, keep, last):
    return (image << 48) | (stripe << 40) | (last << 39) | (keep << 32) | value


def unpack_expect_word(word):
    return {"image": word >> 48, "tid": (word >> 40) & 7, "last": (word >> 39) & 1,
            "keep": (word >> 32) & 0xF, "data": word & 0xFFFFFFFF}


class Image:
    def __init__(self, index, tag, configuration, events):
        self.index = index
        self.tag = tag
        self.configuration = configuration
        self.order = configuration.line_order()
        self.line = 0
        self.position = 0
        self.coders = [StripeCoder(s, w, configuration.depth, events)
                       for s, w in enumerate(configuration.widths)]
        self.streams = {}
        self.short = False
        self.voided = False
        self.ignored = False

    def next_pixel(self):
        stripe, column = self.order[self.position]
        return stripe, self.line, column

    def advance(self):
        self.position += 1
        if self.position == len(self.order):
            self.position = 0
            self.line += 1
        return self.line == self.configuration.height


# Protocol level

def default_registers():
    registers = {REGISTER_CTRL: 0, REGISTER_STRIPES: 6, REGISTER_DEPTH: 8, REGISTER_HEIGHT: 1}
    for stripe in range(MAX_STRIPES):
        registers[REGISTER_WIDTH0 + 4 * stripe] = 1
    return registers


WRITE_MASKS = {REGISTER_CTRL: 0x1, REGISTER_STRIPES: 0x7, REGISTER_DEPTH: 0x1F,
               REGISTER_HEIGHT: 0xFFFF}
for _stripe in range(MAX_STRIPES):
    WRITE_MASKS[REGISTER_WIDTH0 + 4 * _stripe] = 0x1FFF
READ_ONLY = [REGISTER_STATUS, REGISTER_IMAGES] + [REGISTER_BYTES0 + 4 * s for s in range(MAX_STRIPES)]


class Engine:
    """Runs a stimulus through the block as the specification describes it."""

    def __init__(self, trace=None, trace_cdf=False, events=None):
        self.registers = default_registers()
        self.errors = 0
        self.errors_unknown = 0
        self.error_since = {}
        self.recent_errors = []
        self.apb_window = 0
        self.in_apb_window = False
        self.stores = ContextStores()
        self.last_tag = 0
        self.state = "reset"
        self.image = None
        self.images_started = 0
        self.images_completed = 0
        self.byte_counts = [0] * MAX_STRIPES
        self.expected = []
        self.ignoring = False
        self.settled = False
        self.clearing = True
        self.events_pending = False
        self.images = []
        self.trace = trace
        self.trace_cdf = trace_cdf
        self.events = events if events is not None else Counter()
        self.pixels_offered = 0
        self.reset_window = 0
        self.pixels_dropped = 0
        self.pixels_lost = 0
        self.sequence = 0
        self.reads = []
        self.stalled_passes = {}

    def log(self, text):
        if self.trace is not None:
            self.trace.write(text + "\n")

    def configuration(self):
        registers = self.registers
        stripes = registers[REGISTER_STRIPES]
        widths = [registers[REGISTER_WIDTH0 + 4 * s] for s in range(MAX_STRIPES)]
        return Configuration(stripes, widths, registers[REGISTER_HEIGHT], registers[REGISTER_DEPTH])

    def configuration_valid(self):
        registers = self.registers
        stripes = registers[REGISTER_STRIPES]
        widths = [registers[REGISTER_WIDTH0 + 4 * s] for s in range(MAX_STRIPES)][:stripes]
        return (1 <= stripes <= MAX_STRIPES and 8 <= registers[REGISTER_DEPTH] <= 16
                and registers[REGISTER_HEIGHT] >= 1 and all(w >= 1 for w in widths)
                and sum(widths) <= MAX_WIDTH)

    # APB side

    def write(self, address, data):
        if address & 3 or address in READ_ONLY or (address not in WRITE_MASKS
                                                   and address != REGISTER_ERRORS):
            self.log("apb write 0x%03x 0x%08x ignored (slave error)" % (address, data))
            self.events["apb_error"] += 1
            return
        if address == REGISTER_ERRORS:
            check(not self.events_pending, "ERRORS cleared while error events may still arrive")
            self.errors &= ~data & 7
            self.errors_unknown &= ~data & 7
            for bit in (ERROR_LINE, ERROR_SHORT, ERROR_DROP):
                if data & bit:
                    self.error_since.pop(bit, None)
        else:
            self.registers[address] = data & WRITE_MASKS[address]
        self.log("apb write 0x%03x 0x%08x" % (address, data))

    def read(self, address):
        snapshot = address in (REGISTER_STATUS, REGISTER_ERRORS, REGISTER_IMAGES) or (
            REGISTER_BYTES0 <= address < REGISTER_BYTES0 + 4 * MAX_STRIPES)
        if snapshot:
            check(self.settled, "read of 0x%03x before the core has settled" % address)
        if address & 3:
            self.events["apb_error"] += 1
            return 0
        if address in self.registers:
            return self.registers[address]
        if address == REGISTER_STATUS:
            idle = self.state != "running"
            return int(self.configuration_valid()) | (int(idle) << 1)
        if address == REGISTER_ERRORS:
            check(not self.errors_unknown & ~self.errors,
                  "read of ERRORS while a bit may or may not be set after a reset")
            return self.errors
        if address == REGISTER_IMAGES:
            return self.images_completed & 0xFFFF
        if REGISTER_BYTES0 <= address < REGISTER_BYTES0 + 4 * MAX_STRIPES:
            return self.byte_counts[(address - REGISTER_BYTES0) // 4]
        self.events["apb_error"] += 1
        return 0

    def apb_reset(self, cycles):
        # Clear the registers, and leave the bits of events just before the reset open
        self.registers = default_registers()
        self.errors = 0
        self.errors_unknown = 0
        for bit in self.recent_error_bits():
            self.errors_unknown |= bit
        self.error_since = {}
        self.apb_window = APB_RESET_WINDOW_AFTER
        self.log("apb reset %d cycles" % cycles)

    def recent_error_bits(self):
        return [bit for number, bit in self.recent_errors
                if self.pixels_offered - number < RESET_WINDOW_BEFORE]

    # core side

    def raise_error(self, bit):
        self.events_pending = True
        self.recent_errors.append((self.pixels_offered, bit))
        if self.in_apb_window:
            self.errors_unknown |= bit
        else:
            self.errors |= bit
            self.error_since.setdefault(bit, self.pixels_offered)
        self.events[{ERROR_LINE: "error_line", ERROR_SHORT: "error_short",
                     ERROR_DROP: "error_drop"}[bit]] += 1

    def core_reset(self, cycles):
        # Open the bits of recent events, whose counts the core reset may clear before an answer carries them
        for bit in (ERROR_LINE, ERROR_SHORT, ERROR_DROP):
            since = self.error_since.get(bit)
            if since is not None and self.pixels_offered - since < RESET_WINDOW_BEFORE:
                self.errors &= ~bit
                self.errors_unknown |= bit
                del self.error_since[bit]
        if self.image is not None:
            check(self.ignoring, "core reset voids image %d whose words are expected"
                  % self.image.index)
            self.image.voided = True
            self.log("image %d void (core reset)" % self.image.index)
        self.image = None
        self.ignoring = False
        self.state = "reset"
        self.reset_window = 8
        self.images_completed = 0
        self.byte_counts = [0] * MAX_STRIPES
        self.stores.clear()
        self.clearing = True
        self.last_tag = 0
        self.events["core_reset"] += 1
        self.log("core reset %d cycles, clear" % cycles)

    def start_image(self, tdata, tuser):
        check(self.registers[REGISTER_CTRL] & 1 and self.configuration_valid(),
              "a pixel is offered while the engine is disabled or its configuration invalid")
        configuration = self.configuration()
        tag = self.last_tag + 1
        cleared = False
        if tag > LAST_TAG:
            self.stores.clear()
            tag = 1
            cleared = True
            self.events["tag_wrap_clear"] += 1
        self.last_tag = tag
        self.clearing = False
        image = Image(self.images_started, tag, configuration, self.events)
        image.ignored = self.ignoring
        self.images_started += 1
        self.images.append(image)
        self.image = image
        self.state = "running"
        self.log("image %d start tag %d %s%s" % (image.index, tag, configuration.describe(),
                                                 " after clear" if cleared else ""))
        self.code(tdata, tuser)

    def code(self, tdata, tuser):
        image = self.image
        stripe, line, column = image.next_pixel()
        width = image.configuration.widths[stripe]
        depth = image.configuration.depth
        if bool(tuser & 1) != (column == width - 1):
            self.raise_error(ERROR_LINE)
            self.log("line marker error at stripe %d line %d column %d" % (stripe, line, column))
        x = tdata & ((1 << depth) - 1)
        coder = image.coders[stripe]
        check((coder.line, coder.column) == (line, column), "stripe counters disagree")
        record = {} if self.trace is not None else None
        emitted = coder.code(self.stores, image.tag, x, record)
        if record is not None:
            self.trace_pixel(image, stripe, global_column(image.configuration, stripe, column),
                             record)
        self.sequence += 1
        if image.advance():
            self.finish_image()

    def finish_image(self):
        image = self.image
        for stripe, coder in enumerate(image.coders):
            if not coder.pixels:
                continue
            encoder = coder.encoder
            state = "U=%x ct=%d held=%d Bh=%02x" % (encoder.low, encoder.pending,
                                                    int(encoder.held), encoder.byte)
            waiting = len(coder.encoder.output) % 4
            emitted = coder.flush()
            self.log("flush img=%d s=%d %s bytes=%s" % (image.index, stripe, state,
                                                       format_bytes(emitted)))
            if (image.index, stripe) in self.stalled_passes:
                expected = self.stalled_passes.pop((image.index, stripe))
                check((waiting, len(emitted)) == expected,
                      "image %d stripe %d: the stalled pass has %d bytes waiting and %d new, "
                      "the stimulus gives %d and %d" % ((image.index, stripe, waiting, len(emitted))
                                                          + expected))
            data = coder.encoder.output
            image.streams[stripe] = list(data)
            self.byte_counts[stripe] = len(data)
            if not image.ignored:
                for value, keep, last in pack_words(data):
                    self.expected.append(expect_word(image.index, stripe, value, keep, last))
        self.images_completed += 1
        self.image = None
        self.state = "ended"
        self.log("image %d end%s" % (image.index, " (short)" if image.short else ""))

    def pixel(self, tdata, tuser):
        self.pixels_offered += 1
        self.settled = False
        self.in_apb_window = self.apb_window > 0
        if self.apb_window:
            self.apb_window -= 1
        if self.reset_window:
            # the reset may take or lose any of these pixels
            check(not tuser & 2, "a start-of-image marker too close to a core reset")
            self.reset_window -= 1
        if self.state == "running":
            if tuser & 2:
                self.image.short = True
                self.raise_error(ERROR_SHORT)
                self.log("image %d closed early by a start marker" % self.image.index)
                self.finish_image()
                self.start_image(tdata, tuser)
            else:
                self.code(tdata, tuser)
            return
        check(self.registers[REGISTER_CTRL] & 1 and self.configuration_valid(),
              "a pixel is offered while the engine is disabled or its configuration invalid")
        if tuser & 2:
            self.start_image(tdata, tuser)
            return
        self.pixels_dropped += 1
        if self.state == "reset":
            self.log("drop 0x%04x (after reset)" % tdata)
        else:
            self.raise_error(ERROR_DROP)
            self.log("drop 0x%04x" % tdata)

    def wait(self, count):
        check(count <= self.images_started, "wait for image %d, which never starts" % (count - 1))
        for image in self.images[:count]:
            check(image is not self.image, "wait for image %d, which never ends" % image.index)
        self.recent_errors = []
        if count == self.images_started and self.image is None and not self.clearing:
            self.settled = True
            self.events_pending = False

    def ignore(self):
        check(self.settled, "ignore starts while earlier words may still arrive")
        self.ignoring = True

    def trace_pixel(self, image, stripe, column_global, record):
        fields = ["px", "seq=%d" % self.sequence, "img=%d" % image.index, "tag=%d" % image.tag,
                  "s=%d" % stripe, "i=%d" % record["line"], "j=%d" % record["column"],
                  "col=%d" % column_global]
        for name in ("x", "W", "WW", "N", "NW", "NE", "NN", "NNE", "dh", "dv", "P", "texture",
                     "energy", "bias_context", "C", "A", "count", "Pc", "e", "r", "binary", "s1",
                     "s2", "ternary", "binary_context", "symbol", "n", "v", "lo", "hi"):
            fields.append("%s=%s" % (name, record[name]))
        fields.append("R_before=%04x" % record["R_before"])
        fields.append("a=%04x" % record["a"])
        fields.append("b=%04x" % record["b"])
        fields.append("z=%d" % record["z"])
        fields.append("R_after=%04x" % record["R_after"])
        fields.append("U_update=%x" % record["U_update"])
        fields.append("ct_update=%d" % record["ct_update"])
        fields.append("U=%x" % record["U"])
        fields.append("ct=%d" % record["ct"])
        fields.append("held=%d" % record["held"])
        fields.append("Bh=%02x" % record["Bh"])
        fields.append("bytes=%s" % format_bytes(record["bytes"]))
        fields.append("C_after=%d A_after=%d count_after=%d" % (
            record["C_after"], record["A_after"], record["count_after"]))
        if self.trace_cdf:
            fields.append("cdf_count=%d" % record["cdf_count"])
            fields.append("cdf=%s" % ",".join(str(c) for c in record["cdf"][1:-1]))
        self.log(" ".join(fields))

    def run(self, operations):
        for operation in operations:
            self.step(operation)
        return self.expected

    def step(self, operation):
        kind = operation[0]
        if kind == OP_WRITE:
            self.write(operation[1], operation[2])
        elif kind == OP_PIXEL:
            self.pixel(operation[1], operation[2])
        elif kind == OP_WAIT:
            self.wait(operation[1])
        elif kind == OP_CORE_RESET:
            self.settled = False
            self.core_reset(operation[1])
        elif kind == OP_IGNORE:
            self.ignore()
        elif kind == OP_APB_RESET:
            self.settled = False
            self.apb_reset(operation[1])
        elif kind == OP_READ:
            address, expected, mask = operation[1], operation[2], operation[3]
            value = self.read(address)
            self.reads.append((address, value, mask))
            if expected is not None:
                byte_mask = sum(0xFF << (8 * k) for k in range(4) if mask >> k & 1)
                check((value ^ expected) & byte_mask == 0,
                      "read of 0x%03x expects 0x%08x, the model gives 0x%08x"
                      % (address, expected, value))
            self.log("apb read 0x%03x = 0x%08x" % (address, value))
            return value
        elif kind == OP_IDLE:
            pass
        elif kind == OP_STALL:
            image, stripe, waiting, new = operation[2:]
            check(image == self.images_started and self.image is None,
                  "an output stall names image %d, the next image to start is %d"
                  % (image, self.images_started))
            self.stalled_passes[(image, stripe)] = (waiting, new)
            self.log("output stall %d cycles, image %d stripe %d, %d bytes waiting and %d new"
                     % operation[1:])
        elif kind == OP_END:
            check(self.image is None or self.ignoring, "stimulus ends inside image %d"
                  % (self.image.index if self.image else -1))
            check(not self.stalled_passes, "the stalled pass of image %d stripe %d never came"
                  % (min(self.stalled_passes) if self.stalled_passes else (-1, -1)))
        else:
            raise ModelError("unknown op %d" % kind)
        return None


class Counter(dict):
    def __missing__(self, key):
        return 0


def global_column(configuration, stripe, column):
    return sum(configuration.widths[:stripe]) + column


def format_bytes(data):
    return ",".join("%02x" % b for b in data) if data else "-"


# Vector files

def encode_operation(operation):
    kind = operation[0]
    if kind == OP_WRITE:
        return (OP_WRITE << 60) | (operation[1] << 32) | operation[2]
    if kind == OP_PIXEL:
        return (OP_PIXEL << 60) | (operation[2] << 16) | operation[1]
    if kind in (OP_WAIT, OP_CORE_RESET, OP_APB_RESET, OP_IDLE):
        return (kind << 60) | operation[1]
    if kind == OP_IGNORE:
        return OP_IGNORE << 60
    if kind == OP_READ:
        return (OP_READ << 60) | (operation[3] << 56) | (operation[1] << 32) | operation[2]
    if kind == OP_STALL:
        return ((OP_STALL << 60) | (operation[2] << 32) | (operation[5] << 24) | (operation[4] << 20)
                | (operation[3] << 16) | operation[1])
    if kind == OP_END:
        return 0
    raise ModelError("unknown op %d" % kind)


def decode_operation(word):
    kind = word >> 60
    if kind == OP_WRITE:
        return (OP_WRITE, (word >> 32) & 0xFFF, word & 0xFFFFFFFF)
    if kind == OP_PIXEL:
        return (OP_PIXEL, word & 0xFFFF, (word >> 16) & 3)
    if kind in (OP_WAIT, OP_CORE_RESET, OP_APB_RESET, OP_IDLE):
        return (kind, word & 0xFFFFFFFF)
    if kind == OP_IGNORE:
        return (OP_IGNORE,)
    if kind == OP_READ:
        return (OP_READ, (word >> 32) & 0xFFF, word & 0xFFFFFFFF, (word >> 56) & 0xF)
    if kind == OP_STALL:
        return (OP_STALL, word & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 16) & 7, (word >> 20) & 0xF,
                (word >> 24) & 0xF)
    if kind == OP_END:
        return (OP_END,)
    raise ModelError("unknown op %d" % kind)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    check(words and words[0] == len(words) - 1,
          "%s: word 0 gives %d entries, the file has %d" % (path, words[0] if words else -1,
                                                              len(words) - 1))
    return words[1:]


def read_stimulus(path):
    return [decode_operation(word) for word in read_hex(path)]


def case_path(name):
    if os.path.isdir(name):
        return name
    return os.path.join(CASES, name)


def run_case(name, trace=None, trace_cdf=False):
    directory = case_path(name)
    operations = read_stimulus(os.path.join(directory, "stim.hex"))
    engine = Engine(trace=trace, trace_cdf=trace_cdf)
    engine.run(operations)
    return engine


HELP_EPILOG = """\
The case is a folder name under tests/cases (or a path to such a folder). The model
reads its stim.hex, runs every op as the block must, checks every APB read expectation
in it and prints a summary. With --check it also compares the words with the case's
expect.hex.

Trace lines (--trace), one per event in the order in which the engine takes pixels:
  px      one coded pixel. seq: pixel number in the run, img: image index, tag: image
          tag, s i j: stripe, line, stripe column, col: global column, x: pixel value,
          W WW N NW NE NN NNE: neighbours after the edge rules, dh dv P: gradients and
          GAP prediction, texture energy bias_context, C A count: bias state read (before
          the update), Pc e r: corrected prediction, reduced and remapped error, binary:
          binary mode, s1 s2 ternary binary_context, symbol n v: modeled symbol and raw
          bits, lo hi: symbol interval in the CDF, R_before a b z R_after: interval update
          (hex except z), U_update ct_update: low (hex) and pending bits after the update,
          before the cuts, U ct held Bh: coder state after the cuts (U and Bh hex), bytes:
          bytes emitted by this pixel (hex, stream order), C_after A_after count_after:
          bias state written back. With --cdf also the CDF's count and its entries
          cum[1..n-1] after adaptation.
  flush   a stripe's closing flush: coder state before it and the bytes it emits (hex).
  image, drop, apb, core reset, output stall: protocol events.
All values are decimal unless marked hex above.
"""


def main():
    parser = argparse.ArgumentParser(
        description="Run a lic_engine bench case through the reference model.",
        epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", help="case name under tests/cases, or a case folder")
    parser.add_argument("--trace", action="store_true",
                        help="write a per-pixel trace to build/model/CASE.trace")
    parser.add_argument("--trace-file", metavar="PATH", help="write the trace to PATH instead")
    parser.add_argument("--cdf", action="store_true", help="add the adapted CDF to each trace line")
    parser.add_argument("--check", action="store_true",
                        help="compare the model's words with the case's expect.hex")
    arguments = parser.parse_args()

    name = os.path.basename(os.path.normpath(arguments.case))
    trace = None
    trace_path = arguments.trace_file
    if arguments.trace and not trace_path:
        trace_path = os.path.join(BUILD, name + ".trace")
    if trace_path:
        os.makedirs(os.path.dirname(os.path.abspath(trace_path)), exist_ok=True)
        trace = open(trace_path, "w")
    try:
        engine = run_case(arguments.case, trace, arguments.cdf)
    except ModelError as error:
        print("%s: model error: %s" % (name, error))
        return 1
    finally:
        if trace is not None:
            trace.close()

    coded = sum(len(c.pixels) for image in engine.images for c in image.coders)
    print("%s: %d pixels offered, %d coded, %d dropped, %d images, %d expected words"
          % (name, engine.pixels_offered, coded, engine.pixels_dropped, engine.images_started,
             len(engine.expected)))
    if trace_path:
        print("%s: trace in %s" % (name, trace_path))
    if arguments.check:
        committed = read_hex(os.path.join(case_path(arguments.case), "expect.hex"))
        if committed != engine.expected:
            for index, (got, want) in enumerate(zip(engine.expected, committed)):
                if got != want:
                    print("%s: word %d differs: model %016x, expect.hex %016x"
                          % (name, index, got, want))
                    break
            else:
                print("%s: model gives %d words, expect.hex has %d"
                      % (name, len(engine.expected), len(committed)))
            return 1
        print("%s: expect.hex matches" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
