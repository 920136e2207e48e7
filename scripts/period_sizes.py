#!/usr/bin/env python3
"""Compressed size of random periodic chunks on the reference model, at each WAYS."""

import argparse
import multiprocessing
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import cce_model  # noqa: E402

NAMED = {
    3: "c552bb",
    13: "0c2d5eaa6142d871eecfb78e6a",
    33: "6da22e5d988a9a7c2e35f3bae0b37a01f533114144" "7cfaf16de1536e575e267816",
}


def size(job):
    ways, pattern = job
    data = (pattern * (cce_model.CHUNK_BYTES // len(pattern) + 1))[:cce_model.CHUNK_BYTES]
    compressed, _ = cce_model.compress_chunk(data, cce_model.HashTable(ways))
    return len(compressed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    with multiprocessing.Pool(arguments.jobs) as pool:
        print("ways period pattern bytes")
        for ways in (2, 3, 4):
            for period, text in NAMED.items():
                print(ways, period, text, size((ways, bytes.fromhex(text))))

        print()
        print("ways period patterns above_70 above_1024 largest")
        for ways in (2, 3, 4):
            for period in (3, 13, 33, 64):
                generator = random.Random(arguments.seed * 1000 + period)
                patterns = [bytes(generator.randrange(256) for _ in range(period)) for _ in range(arguments.patterns)]
                sizes = pool.map(size, [(ways, pattern) for pattern in patterns])
                print(ways, period, len(sizes), sum(s > 70 for s in sizes), sum(s > 1024 for s in sizes), max(sizes))


if __name__ == "__main__":
    main()
