#!/usr/bin/env python3
# Latency case of the early close

import argparse
import os
import sys

parser = argparse.ArgumentParser(description="Write the early-close case of the latency runs with a release's model")
parser.add_argument("--model", required=True, help="the release's model folder")
parser.add_argument("--out", required=True, help="folder for the case folder")
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))
import make_cases  # noqa: E402

# Close a one-pixel image with the next image's start marker in the next slot 0, and finish that image
case = make_cases.Case("early_close", "one-stripe images closed early after one pixel, output always ready")
stimulus = case.stimulus
configuration = make_cases.Configuration(1, [1], 2, 8)
stimulus.configure(configuration)
images = 0
for seed in range(4):
    items = make_cases.dma_order(make_cases.noise(1, configuration.height, configuration.depth, 1500 + seed),
                                 configuration)
    stimulus.comment("image %d %s, closed after 1 pixel by the next image's marker in slot 0"
                     % (images, configuration.describe()))
    stimulus.pixels(items[:1])
    images += 1
    stimulus.comment("image %d %s, whole" % (images, configuration.describe()))
    stimulus.pixels(make_cases.dma_order(make_cases.noise(1, configuration.height, configuration.depth,
                                                          1600 + seed), configuration))
    images += 1
stimulus.wait(images)
stimulus.end()

# Write the stimulus and the expected words
engine = make_cases.build(case, os.path.join(arguments.out, case.name))
print(f"latency case early_close: {engine.pixels_offered} pixels, {engine.images_started} images, "
      f"{len(engine.expected)} expected words in {os.path.join(arguments.out, case.name)}")
