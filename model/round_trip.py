#!/usr/bin/env python3
# lic_engine model round trip

import argparse
import importlib.util
import multiprocessing
import os
import sys

from lic_model import CASES, Configuration, Engine, ModelError, read_hex, run_case
import make_cases

CONFIGURATIONS = [
    lambda width, height, depth: Configuration(1, [width], height, depth),
    lambda width, height, depth: Configuration(3, [width // 3 + 1, width // 3, width - 2 * (width // 3) - 1],
                                               height, depth),
    lambda width, height, depth: Configuration(6, [width // 6] * 5 + [width - 5 * (width // 6)],
                                               height, depth),
]


def test_images():
    width, height = 48, 14
    images = []
    for depth in (8, 12, 16):
        images.append(("gradient%d" % depth, depth, make_cases.gradient(width, height, depth, depth)))
        images.append(("noise%d" % depth, depth, make_cases.noise(width, height, depth, 20 + depth)))
        images.append(("edges%d" % depth, depth, make_cases.edges(width, height, depth, 40 + depth)))
    images.append(("text8", 8, make_cases.text(width, height, 7)))
    images.append(("flat8", 8, make_cases.flat(width, height, 77)))
    images.append(("flat16", 16, make_cases.flat(width, height, 0xFFFF)))
    for depth in (8, 16):
        configuration = CONFIGURATIONS[2](width, height, depth)
        for objective in ("ones", "bursts", "bits"):
            images.append(("crafted_%s%d" % (objective, depth), depth,
                           make_cases.crafted(configuration, 60 + depth, objective)))
    return images


def load_decoder(path):
    if path is None:
        import lic_decoder
        return lic_decoder
    specification = importlib.util.spec_from_file_location("lic_decoder_under_test", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def image_job(item):
    name, depth, image, choice, decoder_path = item
    decoder = load_decoder(decoder_path)
    height = len(image)
    configuration = CONFIGURATIONS[choice](len(image[0]), height, depth)
    label = "image %s %s" % (name, configuration.describe())
    try:
        stimulus = make_cases.Stimulus()
        stimulus.configure(configuration)
        stimulus.pixels(make_cases.dma_order(image, configuration))
        stimulus.end()
        engine = Engine()
        expected = engine.run(stimulus.operations)
        streams = decoder.stripe_streams(expected)
        bases = make_cases.stripe_bases(configuration)
        for stripe, width in enumerate(configuration.widths):
            data = streams[(0, stripe)]
            result = decoder.decode_stripe(data, width, depth, width * height)
            original = [image[line][bases[stripe] + column]
                        for line in range(height) for column in range(width)]
            if result != original:
                first = next(k for k, (a, b) in enumerate(zip(result, original)) if a != b)
                return False, "%s: stripe %d pixel %d decodes as %d, image has %d" % (
                    label, stripe, first, result[first], original[first])
        size = sum(len(data) for data in streams.values())
        return True, "%s: %d pixels in %d bytes" % (label, height * sum(configuration.widths),
                                                    size)
    except (ModelError, KeyError) as error:
        return False, "%s: %s" % (label, error)


def case_job(item):
    name, decoder_path = item
    decoder = load_decoder(decoder_path)
    label = "case %s" % name
    directory = os.path.join(CASES, name)
    try:
        for file_name in ("stim.hex", "expect.hex"):
            if not os.path.isfile(os.path.join(directory, file_name)):
                return False, "%s: %s is missing" % (label, file_name)
        committed = read_hex(os.path.join(directory, "expect.hex"))
        engine = run_case(name)
        if engine.expected != committed:
            return False, "%s: expect.hex differs from the model (run make cases)" % label
        engine, decoded = decoder.decode_case(name, committed)
        return True, "%s: %d images, %d words, %d pixels decoded" % (
            label, engine.images_started, len(committed), decoded)
    except ModelError as error:
        return False, "%s: %s" % (label, error)


def run(job):
    kind, item = job
    return (image_job if kind == "image" else case_job)(item)


def main():
    parser = argparse.ArgumentParser(
        description="Round trip of every test image and every bench case through the "
                    "reference model's encoder and decoder.")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes (2)")
    parser.add_argument("--decoder", metavar="PATH",
                        help="decoder module to test instead of model/lic_decoder.py")
    parser.add_argument("--cases-only", action="store_true", help="skip the test images")
    arguments = parser.parse_args()

    jobs = []
    if not arguments.cases_only:
        for name, depth, image in test_images():
            for choice in range(len(CONFIGURATIONS)):
                jobs.append(("image", (name, depth, image, choice, arguments.decoder)))
    for builder in make_cases.CASE_BUILDERS:
        jobs.append(("case", (builder.__name__[len("case_"):], arguments.decoder)))

    passed = failed = 0
    with multiprocessing.Pool(arguments.jobs) as pool:
        for ok, message in pool.imap(run, jobs):
            print("%s %s" % ("PASS" if ok else "FAIL", message), flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
