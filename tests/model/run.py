#!/usr/bin/env python3
import pathlib
import random
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import cce_data  # noqa: E402
import cce_model as model  # noqa: E402
from cce_model import COMPRESS, DECOMPRESS, Descriptor  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# an independent reading of the token table

def read_tokens(stream):
    value = int.from_bytes(stream, "little")
    bit = 0

    def field(width):
        nonlocal bit
        out = (value >> bit) & ((1 << width) - 1)
        bit += width
        return out

    tokens = []
    groups = 0
    while groups < 1024:
        if field(1) == 0:
            tokens.append(("literal", field(32)))
            groups += 1
            continue
        offset = field(12)
        if field(1) == 0:
            length = field(2) + 1
        elif field(1) == 0:
            length = field(4) + 5
        else:
            length = field(10) + 21
        tokens.append(("match", offset, length))
        groups += length
    return tokens, bit


def matches(stream):
    return [token for token in read_tokens(stream)[0] if token[0] == "match"]


def background(seed):
    return bytearray(cce_data.random_chunk(seed))


# hash and buckets

@test
def hash_known_values():
    assert model.hash(bytes([1, 0, 0, 0])) == (1, 0, 0)
    assert model.hash(bytes([0, 2, 0, 0])) == (1, 0, 1)
    assert model.hash(bytes([0, 0, 0, 0x80])) == (0, 4, 0)
    assert model.hash(b"abcd") == (0, 49, 5)


@test
def bucket_keeps_ways():
    word = 0
    for position in range(1, 6):
        word = model.Bucket.insert(word, position, position & 15, 4)
    assert word == 0x2002_3003_4004_5005
    assert model.Bucket.entries(word, 4)[0] == (5, 5)
    assert model.Bucket.insert(word, 6, 6, 2) == 0x5005_6006
    assert model.Bucket.insert(0x3003_2002, 7, 0, 3) == 0x3003_2002_0007


@test
def ways_from_package():
    text = (ROOT / "rtl" / "cce_pkg.sv").read_text()
    assert f"WAYS = {model.WAYS};" in text


# compress rules

@test
def zero_chunk_is_eight_bytes():
    stream, stats = model.compress_chunk(bytes(4096), model.HashTable())
    assert stream == bytes.fromhex("0000000012c0ea03")
    assert read_tokens(stream) == ([("literal", 0), ("match", 4, 1023)], 58)
    assert stats.lookups_dropped == 3 * 1023


@test
def random_chunk_is_all_literals():
    stream, stats = model.compress_chunk(cce_data.random_chunk(11), model.HashTable())
    assert len(stream) == 4224 and stats.literals == 1024 and stats.candidates_passed == 0


@test
def early_own_read_yields_to_candidates():
    # q = 800 is word 100 in bank 0, the bank of the own read that runs eight words ahead at even slots
    expected = {400: [("match", 800, 1)], 401: [("match", 804, 1)], 402: [("match", 808, 1)]}
    for group, tokens in expected.items():
        data = background(21)
        data[4 * group:4 * group + 4] = data[800:804]
        assert matches(model.compress_chunk(bytes(data), model.HashTable())[0]) == tokens, group


@test
def own_reads_meet_their_deadlines():
    # with every bank taken by candidates, each word is read exactly at its deadline, slot 2 (m - 4)
    own = model.OwnReader()
    for group in range(1024):
        taken = [False] * 4
        own.forced(group, taken)
        own.early(group, [True] * 4)
    assert own.reads == [(2 * (word - 4), word) for word in range(4, 512)]
    # with every bank free, reads run eight words ahead, one a slot at most
    own = model.OwnReader()
    for group in range(1024):
        taken = [False] * 4
        own.forced(group, taken)
        own.early(group, taken)
    assert [word for _, word in own.reads] == list(range(4, 512))
    assert all(word <= group // 2 + 8 and group <= 2 * (word - 4) for group, word in own.reads)
    assert own.reads[:6] == [(0, 4), (1, 5), (2, 6), (3, 7), (4, 8), (5, 9)]


@test
def two_word_candidate_needs_both_banks():
    # way 1 at q = 805 needs words 100 and 101 (banks 0 and 1); way 0 at 840 (bank 1) blocks it, at 848 (bank 2) not
    group = 700
    for seed in range(22, 200):
        runs = {}
        for newer in (840, 848):
            data = background(seed)
            data[newer:newer + 4] = data[805:809]
            data[4 * group:4 * group + 4] = data[805:809]
            table = model.HashTable(4)
            stream, stats = model.compress_chunk(bytes(data), table)
            bank, row, tag = model.hash(data[805:809])
            kept = [position for position, _ in model.Bucket.entries(table.banks[bank][row], table.ways)]
            runs[newer] = (stats, kept, matches(stream))
        if all({805, newer, 4 * group} <= set(runs[newer][1]) for newer in runs):
            break
    else:
        raise AssertionError("no background keeps both positions in the bucket")
    assert runs[840][0].candidates_passed == runs[848][0].candidates_passed - 1
    assert ("match", 4 * group - 840, 1) in runs[840][2]
    assert ("match", 4 * group - 848, 1) in runs[848][2]


@test
def dropped_lookup_is_not_inserted():
    for seed in range(30, 60):
        data = background(seed)
        first = 1000
        if model.hash(data[first + 1:first + 5])[0] == model.hash(data[first:first + 4])[0]:
            break
    else:
        raise AssertionError("no background with a bank clash at 1001")
    data[2004:2008] = data[first + 1:first + 5]
    assert matches(model.compress_chunk(bytes(data), model.HashTable())[0]) == []


@test
def longest_live_way_wins():
    data = background(40)
    pattern = background(41)
    data[1000:1012] = pattern[0:12]
    data[2000:2008] = pattern[0:8]
    data[3000:3012] = pattern[0:12]
    # the copy at 2000 matches 1000 for two groups; 3000 keeps the older way, which lasts longer
    expected = [("match", 1000, 2), ("match", 2000, 3)]
    assert matches(model.compress_chunk(bytes(data), model.HashTable(4))[0]) == expected
    data[2000:2012] = pattern[0:12]
    expected = [("match", 1000, 3), ("match", 1000, 3)]
    assert matches(model.compress_chunk(bytes(data), model.HashTable(4))[0]) == expected


@test
def entries_carry_over_between_chunks():
    # on zero data few buckets are touched; position 1002 is inserted in the first chunk but
    # dropped in the second, so only the entry left from the first chunk lets 2000 match it
    pattern = b"\x5b\xc1\x37\x9e"
    chunks = []
    for value in range(256):
        data = bytearray(4096)
        data[1001] = value
        data[1002:1006] = pattern
        clash = model.hash(data[1001:1005])[0] == model.hash(pattern)[0]
        if len(chunks) == clash:
            chunks.append(data)
        if len(chunks) == 2:
            break
    first, second = chunks
    second[2000:2004] = pattern
    table = model.HashTable()
    model.compress_chunk(bytes(first), table)
    carried = matches(model.compress_chunk(bytes(second), table)[0])
    fresh = matches(model.compress_chunk(bytes(second), model.HashTable())[0])
    assert ("match", 998, 2) in carried
    assert all(token[1] != 998 for token in fresh)


@test
def eight_byte_test_carries_a_match():
    # 1005 loses its hash bank to 1004, so group 501 finds no way at offset 999; the eight bytes
    # tested for group 500 cover it
    for seed in range(60, 400):
        data = background(seed)
        if model.hash(data[1001:1005])[0] != model.hash(data[1000:1004])[0] \
                and model.hash(data[1005:1009])[0] == model.hash(data[1004:1008])[0]:
            break
    else:
        raise AssertionError("no background drops 1005 and keeps 1001")
    data[2000:2008] = data[1001:1009]
    assert matches(model.compress_chunk(bytes(data), model.HashTable())[0]) == [("match", 999, 2)]


@test
def extension_read_holds_a_long_match():
    # a 200-byte copy from an unaligned source runs as one match of 50 groups, although a quarter
    # of its continuation positions are dropped from the buckets
    data = background(108)
    data[3000:3200] = data[1001:1201]
    assert matches(model.compress_chunk(bytes(data), model.HashTable())[0]) == [("match", 1999, 50)]


@test
def repeating_data_is_one_long_match():
    # random bytes repeating every 3, 13, 33 and 64 bytes, at every WAYS
    limits = {3: 10, 13: 41, 33: 41, 64: 70}
    for period, limit in limits.items():
        generator = random.Random(period)
        pattern = bytes(generator.randrange(256) for _ in range(period))
        data = (pattern * (4096 // period + 1))[:4096]
        for ways in (2, 3, 4):
            stream = model.compress_chunk(data, model.HashTable(ways))[0]
            assert len(stream) <= limit and model.decompress_chunk(stream, len(stream)) == (data, False), (period, ways)


@test
def extension_follows_the_lowest_live_offset():
    # the match covers groups 750 to 799, so the extension reads groups 754 to 802: it starts four
    # groups after the match and runs three groups past its end, until the failed group is decided
    data = background(108)
    data[3000:3200] = data[1001:1201]
    stats = model.compress_chunk(bytes(data), model.HashTable())[1]
    assert (stats.extensions_compared, stats.extensions_passed) == (49, 46)


@test
def round_trip_every_kind_and_ways():
    for ways in (2, 3, 4):
        table = model.HashTable(ways)
        for kind, make in cce_data.KINDS.items():
            for seed in (1, 2):
                data = make(seed)
                stream, stats = model.compress_chunk(data, table)
                tokens, bits = read_tokens(stream)
                assert len(stream) == (bits + 7) // 8, (kind, ways)
                assert model.decompress_chunk(stream, len(stream)) == (data, False), (kind, ways)
                assert all(word >> (16 * ways) == 0 for word in table.words())


@test
def match_length_codes():
    for groups, bits in ((1, 16), (4, 16), (5, 19), (20, 19), (21, 25), (1023, 25)):
        stream = model.encode_tokens([("literal", b"wxyz"), ("match", 4, groups)])
        assert read_tokens(stream + bytes(8))[0][1] == ("match", 4, groups)
        assert len(stream) == (33 + bits + 7) // 8


# decompress

@test
def short_offset_repeats_output():
    stream = model.encode_tokens([("literal", b"abcd"), ("match", 1, 1023)])
    assert model.decompress_chunk(stream, len(stream)) == (b"abcd" + b"d" * 4092, False)
    stream = model.encode_tokens([("literal", b"abcd"), ("literal", b"efgh"), ("match", 6, 1022)])
    data, error = model.decompress_chunk(stream, len(stream))
    assert not error and data[:16] == b"abcdefghcdefghcd"


@test
def malformed_positions():
    literals = [("literal", bytes([group & 255]) * 4) for group in range(1024)]
    good = model.encode_tokens(literals)
    cases = {
        "length 0": (good, 0, 0),
        "ending early": (good, len(good) - 1, 4092),
        "offset 0": (model.encode_tokens(literals[:7] + [("match", 0, 1)]), None, 28),
        "offset past start": (model.encode_tokens(literals[:7] + [("match", 29, 1)]), None, 28),
        "past 4095": (model.encode_tokens(literals[:1000] + [("match", 28, 25)]), None, 4000),
        "header cut": (model.encode_tokens(literals[:3] + [("match", 4, 1)])[:14], None, 12),
    }
    expected = b"".join(bytes([group & 255]) * 4 for group in range(1024))
    for name, (stream, length, position) in cases.items():
        length = len(stream) if length is None else length
        data, error = model.decompress_chunk(stream, length)
        assert error, name
        assert data[:position] == expected[:position] and data[position:] == bytes(4096 - position), name
    stream = model.encode_tokens(literals[:7] + [("match", 28, 1017)])
    assert model.decompress_chunk(stream, len(stream))[1] is False


# block

def compress_descriptor(address=0, new_run=False):
    return Descriptor(COMPRESS, address, 0, new_run)


@test
def packing_and_records():
    block = model.Block()
    text = cce_data.text_chunk(60)
    zero = bytes(4096)
    stream, _ = model.compress_chunk(text, model.HashTable())
    descriptors = [
        compress_descriptor(0x10_0000_000C),
        Descriptor(DECOMPRESS, 0x20_0000_0007, len(stream), True),
        compress_descriptor(0x55),
        compress_descriptor(0x30_0000_0001, new_run=True),
    ]
    results = block.run(descriptors, [zero, stream, zero, zero])
    assert [result.address for result in results] == [0x10_0000_000C, 0x20_0000_0000, 0x10_0000_0014,
                                                      0x30_0000_0001]
    assert results[0].beats == [(0x10_0000_0000, 0xF000, 0x0000_0000 << 96),
                                (0x10_0000_0010, 0x000F, 0x03EA_C012)]
    assert results[0].record == 0x0010_0000_000C_0008
    assert results[1].record == 0x0020_0000_0000_5000
    assert len(results[1].beats) == 256 and all(strobe == 0xFFFF for _, strobe, _ in results[1].beats)
    assert results[2].beats == [(0x10_0000_0010, 0x0FF0, 0x03EA_C012 << 64)]


@test
def wrap_at_44_bits():
    block = model.Block()
    results = block.run([compress_descriptor((1 << 44) - 4, new_run=True), compress_descriptor()],
                        [bytes(4096), bytes(4096)])
    assert results[0].beats[-1][0] == 0 and results[1].address == 4
    assert (results[0].record >> 16) == (1 << 44) - 4


@test
def hash_banks_cleared_after_decompress():
    block = model.Block()
    stream, _ = model.compress_chunk(cce_data.text_chunk(70), model.HashTable())
    text = [cce_data.text_chunk(71 + index) for index in range(3)]
    modes = [COMPRESS, DECOMPRESS, DECOMPRESS, DECOMPRESS, COMPRESS, COMPRESS, COMPRESS, COMPRESS]
    payloads = [text[0], stream, stream, stream, text[1], text[2], text[2], text[2]]
    descriptors = [Descriptor(mode, 0, len(stream) if mode else 0) for mode in modes]
    results = block.run(descriptors, payloads)
    assert [result.table_cleared for result in results] == [False] * 4 + [False, True, True, True]
    carried = model.HashTable()
    model.compress_chunk(text[0], carried)
    assert results[4].output == model.compress_chunk(text[1], carried)[0]
    assert results[5].output == model.compress_chunk(text[2], model.HashTable())[0]
    block.bist()
    assert not any(word for table in block.tables for word in table.words())


@test
def source_beats_fill_with_zero():
    descriptors = [Descriptor(DECOMPRESS, 0, 17), Descriptor(DECOMPRESS, 0, 0), compress_descriptor()]
    beats = model.source_beats(descriptors, [bytes(range(1, 18)), b"", bytes(4096)])
    assert len(beats) == 2 + 256
    assert beats[0] == int.from_bytes(bytes(range(1, 17)), "little") and beats[1] == 17


@test
def descriptor_fields():
    value = Descriptor(DECOMPRESS, 0xABC_DEF0_1234, 0x1FFF, True, 1 << 61).pack()
    assert value == 0xFFFF_0ABC_DEF0_1234 & ~(0xF << 44)
    assert Descriptor.unpack(value).length == 0x1FFF


# generated cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@test
def cases_agree_with_model():
    import gen_cases
    outputs, _ = gen_cases.build()
    names = {pathlib.PurePath(path).parts[0] for path in outputs if len(pathlib.PurePath(path).parts) > 1}
    cases = sorted(ROOT / "tests" / "cases" / name for name in names)
    assert cases, "no cases"
    for case in cases:
        counts = read_hex(case / "counts.hex")
        descriptors = [Descriptor.unpack(value) for value in read_hex(case / "desc.hex")]
        source = read_hex(case / "src.hex")
        destination = read_hex(case / "dst.hex")
        records = read_hex(case / "size.hex")
        assert counts == [len(descriptors), len(source), len(destination), len(records)], case.name
        payloads = []
        beat = 0
        for descriptor in descriptors:
            length = 4096 if descriptor.mode == COMPRESS else descriptor.length
            count = (length + 15) // 16
            data = b"".join(value.to_bytes(16, "little") for value in source[beat:beat + count])
            payloads.append(data[:length])
            beat += count
        assert beat == len(source), case.name
        results = model.Block().run(descriptors, payloads)
        expected = [(address << 144) | (strobe << 128) | data
                    for result in results for address, strobe, data in result.beats]
        assert expected == destination, case.name
        assert [result.record for result in results] == records, case.name
        for result, payload in zip(results, payloads):
            if result.mode == COMPRESS:
                assert model.decompress_chunk(result.output, len(result.output)) == (payload, False)


@test
def short_case_slices_alike():
    descriptors, payloads = model.read_case(ROOT / "tests" / "cases" / "short")
    whole = model.Block().run(descriptors, payloads)
    for start in range(1, len(descriptors)):
        part = model.Block().run(descriptors[start:], payloads[start:])
        for result, reference in zip(part, whole[start:]):
            assert (result.beats, result.record) == (reference.beats, reference.record), start


@test
def cases_are_current():
    import gen_cases
    outputs, _ = gen_cases.build()
    for path, text in outputs.items():
        assert (gen_cases.CASES_DIR / path).read_text() == text, path


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
            print(f"pass {function.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(file=sys.stdout)
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
