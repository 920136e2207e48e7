#!/usr/bin/env python3
"""Writes the rate probe's two variants of the compress_2k case into a scratch copy of the project."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "model"))

import cce_data  # noqa: E402
import cce_model as model  # noqa: E402
import gen_cases  # noqa: E402

RANDOM_BYTES = 1568


def chunk(seed, random_first):
    text = cce_data.text_chunk(seed)
    noise = cce_data.random_chunk(seed ^ 0x3C3C3C3C)[:RANDOM_BYTES]
    if random_first:
        return noise + text[RANDOM_BYTES:]
    return text[:model.CHUNK_BYTES - RANDOM_BYTES] + noise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=["early", "late"])
    parser.add_argument("copy", type=pathlib.Path)
    arguments = parser.parse_args()

    case = gen_cases.Case("compress_2k", f"32 compress chunks, random bytes {arguments.variant} in the chunk.")
    for index in range(32):
        case.compress(chunk(0x6000 + index, arguments.variant == "early"), 0x6C0_0000_0000, new_run=index == 0)
    files, results = gen_cases.render(case)
    folder = arguments.copy / "tests" / "cases" / "compress_2k"
    for name, text in files.items():
        (folder / name).write_text(text)
    sizes = [result.record & 0x1FFF for result in results]
    print(f"{arguments.variant}: {min(sizes)} to {max(sizes)} bytes a chunk, mean {sum(sizes) / len(sizes):.0f}")


if __name__ == "__main__":
    main()
