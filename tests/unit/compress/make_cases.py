#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import cce_model  # noqa: E402

WORDS_PER_CHUNK = 512
OUTPUT_WORDS = 528

WORD_LIST = (
    "the a of to and in is that for it on as with by this be are from or at which an engine chunk "
    "history bank hash bucket match literal offset group token stream copy fill parse write read "
    "candidate position window spine collector distributor packer encoder"
).split()


def text_like(generator):
    text = ""
    while len(text) < cce_model.CHUNK_BYTES:
        text += generator.choice(WORD_LIST) + " "
    return text.encode()[:cce_model.CHUNK_BYTES]


def repeated_block(generator):
    block = bytes(generator.randrange(256) for _ in range(generator.choice([100, 256, 700])))
    data = bytearray((block * 50)[:cce_model.CHUNK_BYTES])
    for _ in range(40):
        data[generator.randrange(cce_model.CHUNK_BYTES)] = generator.randrange(256)
    return bytes(data)


def small_alphabet(generator):
    return bytes(generator.choice(b"ab") for _ in range(cce_model.CHUNK_BYTES))


def periodic(generator):
    period = generator.choice([1, 2, 3, 5, 6, 7, 9, 12, 13])
    pattern = bytes(generator.randrange(256) for _ in range(period))
    return (pattern * (cce_model.CHUNK_BYTES // period + 1))[:cce_model.CHUNK_BYTES]


def long_period(generator):
    period = generator.choice([3, 13, 33, 64])
    pattern = bytes(generator.randrange(256) for _ in range(period))
    return (pattern * (cce_model.CHUNK_BYTES // period + 1))[:cce_model.CHUNK_BYTES]


def strided(generator):
    period = 32 * generator.choice([1, 2, 3, 4])
    block = bytes(generator.randrange(256) for _ in range(period))
    data = bytearray((block * (cce_model.CHUNK_BYTES // period + 1))[:cce_model.CHUNK_BYTES])
    for _ in range(8):
        data[generator.randrange(cce_model.CHUNK_BYTES)] = generator.randrange(256)
    return bytes(data)


def mixed(generator):
    parts = bytearray()
    while len(parts) < cce_model.CHUNK_BYTES:
        kind = generator.choice([text_like, repeated_block, small_alphabet, periodic, random_bytes, zeros])
        length = generator.randrange(64, 900)
        parts += kind(generator)[:length]
    return bytes(parts[:cce_model.CHUNK_BYTES])


def random_bytes(generator):
    return bytes(generator.randrange(256) for _ in range(cce_model.CHUNK_BYTES))


def zeros(generator):
    return bytes(cce_model.CHUNK_BYTES)


# row 0 after an idle bank
# one value that hashes to row 0 of bank 0 recurs every 11 groups. ahead of each repeat, group g-1 leaves
# bank 0 unused and group g takes it at another row, so a stall between g and g+1 meets a bypass entry
# for row 0 that was never written, and g+1 must still find the earlier repeat in the bank.
# the spacing is odd because input stalls fall between groups of one parity only.

def bank_rows(data, group):
    return [cce_model.hash(bytes(data[4 * group + i:4 * group + i + 4]))[:2] for i in range(4)]


def row_zero(generator):
    data = bytearray(random_bytes(generator))
    while True:
        value = bytes(generator.randrange(256) for _ in range(4))
        if cce_model.hash(value)[:2] == (0, 0):
            break
    data[64:68] = value
    for group in range(40, cce_model.GROUPS - 2, 11):
        data[4 * group + 4:4 * group + 8] = value
        while True:
            data[4 * group - 4:4 * group + 4] = bytes(generator.randrange(256) for _ in range(8))
            before = bank_rows(data, group - 1)
            owner = next((row for bank, row in bank_rows(data, group) if bank == 0), None)
            if all(bank != 0 for bank, _ in before) and owner not in (None, 0):
                break
    return bytes(data)


KINDS = {
    "zeros": zeros,
    "random": random_bytes,
    "text": text_like,
    "repeated": repeated_block,
    "alphabet": small_alphabet,
    "periodic": periodic,
    "strided": strided,
    "long_period": long_period,
    "mixed": mixed,
    "row_zero": row_zero,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kinds", default="zeros,random,text,repeated,alphabet,periodic,mixed,text,mixed,strided,long_period,long_period,text")
    parser.add_argument("--clear-before", default="", help="comma-separated chunk numbers preceded by a clear")
    parser.add_argument("--ways", type=int, default=cce_model.WAYS)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    kinds = arguments.kinds.split(",")
    clears = {int(number) for number in arguments.clear_before.split(",") if number}
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)

    table = cce_model.HashTable(arguments.ways)
    chunk_lines = []
    output_lines = []
    size_lines = []
    table_lines = []
    clear_lines = []
    for number, kind in enumerate(kinds):
        data = KINDS[kind](generator)
        if number in clears:
            table.clear()
        compressed, stats = cce_model.compress_chunk(data, table)
        for word in range(WORDS_PER_CHUNK):
            chunk_lines.append(data[8 * word:8 * word + 8][::-1].hex())
        padded = compressed + bytes(8 * OUTPUT_WORDS - len(compressed))
        for word in range(OUTPUT_WORDS):
            output_lines.append(padded[8 * word:8 * word + 8][::-1].hex())
        size_lines.append(f"{len(compressed):04x}")
        clear_lines.append("1" if number in clears else "0")
        for bank in range(cce_model.HASH_BANKS):
            for row in range(cce_model.ROWS):
                table_lines.append(f"{table.banks[bank][row]:016x}")
        print(f"chunk {number} {kind}: {len(compressed)} bytes, {stats.literals} literals, {stats.matches} matches, "
              f"{stats.candidates_compared} compared, {stats.candidates_passed} passed")

    (folder / "chunks.hex").write_text("\n".join(chunk_lines) + "\n")
    (folder / "expected.hex").write_text("\n".join(output_lines) + "\n")
    (folder / "sizes.hex").write_text("\n".join(size_lines) + "\n")
    (folder / "tables.hex").write_text("\n".join(table_lines) + "\n")
    (folder / "clears.hex").write_text("\n".join(clear_lines) + "\n")
    (folder / "count").write_text(f"{len(kinds)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
