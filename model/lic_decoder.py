#!/usr/bin/env python3
# lic_engine stream decoder

import argparse
import os
import sys

from lic_model import (BIAS_CONTEXTS, BIAS_INITIAL, BINARY_CONTEXTS, CODING_CONTEXTS,
                       MAGNITUDE_INITIAL, TERNARY_INITIAL, ModelError, bias_update, binary_test,
                       case_path, cdf_adapt, check, energy_level, magnitude_value, neighbours,
                       predict, raw_bits, read_hex, reduce_error, run_case, texture_index,
                       unmap, unpack_expect_word)


class BitSource:
    """Code value of one stripe's stream, read from the top."""

    def __init__(self, data):
        offsets = []
        position = 0
        for byte in data:
            offsets.append(position)
            position += 7 if byte == 0xFF else 8
        length = offsets[-1] + 8 if data else 0
        value = 0
        for byte, offset in zip(data, offsets):
            value += byte << (length - offset - 8)
        check(value < (1 << length) or length == 0, "code value overflows its bytes")
        self.bits = format(value, "0%db" % length) if length else ""
        self.position = 0

    def take(self, count):
        if count == 0:
            return 0
        chunk = self.bits[self.position:self.position + count]
        self.position += count
        return int(chunk.ljust(count, "0"), 2)


class RangeDecoder:
    def __init__(self, data):
        self.source = BitSource(data)
        self.range = 0xFFFF
        self.offset = self.source.take(16)

    def decode(self, cumulative, raw_size):
        symbols = len(cumulative) - 1
        symbol = 0
        while symbol + 1 < symbols and (self.range * cumulative[symbol + 1]) >> 15 <= self.offset:
            symbol += 1
        a = (self.range * cumulative[symbol]) >> 15
        b = (self.range * cumulative[symbol + 1]) >> 15
        check(a <= self.offset < b, "code value outside every interval")
        narrowed = b - a
        shift = 16 - narrowed.bit_length()
        self.range = narrowed << shift
        size = raw_size(symbol)
        total = shift + size
        offset = ((self.offset - a) << total) | self.source.take(total)
        raw = offset // self.range
        check(raw < (1 << size), "raw bits out of range")
        self.offset = offset - raw * self.range
        return symbol, raw


def decode_stripe(data, width, depth, pixels):
    decoder = RangeDecoder(data)
    bias = [BIAS_INITIAL] * BIAS_CONTEXTS
    magnitude = [(MAGNITUDE_INITIAL, 0)] * CODING_CONTEXTS
    ternary = [(TERNARY_INITIAL, 0)] * BINARY_CONTEXTS
    current = [0] * width
    above = [0] * width
    above2 = [0] * width
    error_previous = 0
    top = (1 << depth) - 1
    result = []
    for index in range(pixels):
        line, column = divmod(index, width)
        window = neighbours(current, above, above2, line, column, width, depth)
        dh, dv, prediction, _ = predict(window, depth)
        texture = texture_index(window, prediction)
        energy = energy_level(dh, dv, error_previous, depth)
        context = 4 * texture + (energy >> 1)
        correction, accumulator, count = bias[context]
        corrected = min(max(prediction + correction, 0), top)
        binary, first, second, binary_context = binary_test(window)

        # symbol and raw bits
        if binary:
            cumulative, cdf_count = ternary[binary_context]
            symbol, raw = decoder.decode(cumulative, lambda k: depth if k == 2 else 0)
            if symbol == 0:
                x = first
            elif symbol == 1:
                check(second != first, "second value coded where there is none")
                x = second
            else:
                x = (corrected + unmap(raw)) & top
                check(x != first and not (x == second and second != first),
                      "escape codes a value that has its own symbol")
        else:
            cumulative, cdf_count = magnitude[energy]
            symbol, raw = decoder.decode(cumulative, lambda k: raw_bits(k, depth))
            remapped = magnitude_value(symbol, raw, depth)
            check(symbol < 15 or remapped >= (1 << 14), "symbol 15 codes a small error")
            x = (corrected + unmap(remapped)) & top

        # context updates
        error = reduce_error(x, corrected, depth)
        bias[context] = bias_update(correction, accumulator, count, error)
        updated = cdf_adapt(cumulative, cdf_count, symbol)
        if binary:
            ternary[binary_context] = updated
        else:
            magnitude[energy] = updated
        error_previous = error
        current[column] = x
        result.append(x)
        if column == width - 1:
            above2, above, current = above, current, [0] * width
    return result


def stripe_streams(words):
    """Groups expected words into byte streams by image and stripe."""
    streams = {}
    closed = set()
    for word in words:
        fields = unpack_expect_word(word)
        key = (fields["image"], fields["tid"])
        check(key not in closed, "word after the last word of image %d stripe %d" % key)
        keep = fields["keep"]
        check(keep in (1, 3, 7, 15), "tkeep 0x%x is not contiguous from bit 0" % keep)
        check(keep == 15 or fields["last"], "partial word without tlast")
        data = streams.setdefault(key, [])
        for position in range(keep.bit_length()):
            data.append((fields["data"] >> (8 * position)) & 0xFF)
        if fields["last"]:
            closed.add(key)
    check(closed == set(streams), "a stream has no last word")
    return streams


def decode_case(name, words=None):
    """Decodes every expected stream of a case and compares it with the coded pixels."""
    engine = run_case(name)
    if words is None:
        words = read_hex(os.path.join(case_path(name), "expect.hex"))
    streams = stripe_streams(words)
    decoded = 0
    for image in engine.images:
        if image.voided or image.ignored:
            continue
        configuration = image.configuration
        for stripe, coder in enumerate(image.coders):
            if not coder.pixels:
                check((image.index, stripe) not in streams,
                      "image %d stripe %d coded nothing but has a stream" % (image.index, stripe))
                continue
            data = streams.pop((image.index, stripe), None)
            check(data is not None, "image %d stripe %d has no stream" % (image.index, stripe))
            result = decode_stripe(data, configuration.widths[stripe], configuration.depth,
                                   len(coder.pixels))
            if result != coder.pixels:
                first = next(k for k, (a, b) in enumerate(zip(result, coder.pixels)) if a != b)
                raise ModelError("image %d stripe %d: pixel %d decodes as %d, coded %d"
                                 % (image.index, stripe, first, result[first], coder.pixels[first]))
            decoded += len(result)
    check(not streams, "streams without a coded image: %s" % sorted(streams))
    return engine, decoded


def main():
    parser = argparse.ArgumentParser(
        description="Decode the expected streams of lic_engine bench cases and compare them "
                    "with the pixels that the stimulus codes.")
    parser.add_argument("cases", nargs="+", help="case names under tests/cases, or case folders")
    arguments = parser.parse_args()
    failed = 0
    for name in arguments.cases:
        try:
            engine, decoded = decode_case(name)
            print("%s: %d pixels decoded exactly" % (name, decoded))
        except ModelError as error:
            print("%s: FAIL %s" % (name, error))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
