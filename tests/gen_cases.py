#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cce_data  # noqa: E402
import cce_model as model  # noqa: E402
from cce_data import Xorshift32  # noqa: E402
from cce_model import COMPRESS, DECOMPRESS, Descriptor  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"
FAR_LEAD_GROUPS = 16


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.descriptors = []
        self.payloads = []
        self.notes = []

    def compress(self, data, address=0, new_run=False, length=0, reserved=0, note=""):
        self.descriptors.append(Descriptor(COMPRESS, address, length, new_run, reserved))
        self.payloads.append(data)
        self.notes.append(note)

    def decompress(self, stream, address, length=None, new_run=False, reserved=0, note=""):
        length = len(stream) if length is None else length
        self.descriptors.append(Descriptor(DECOMPRESS, address, length, new_run, reserved))
        self.payloads.append(stream[:length])
        self.notes.append(note)


def stream_of(kind, seed):
    return model.compress_chunk(cce_data.KINDS[kind](seed), model.HashTable())[0]


def far_tokens(seed):
    generator = Xorshift32(seed)
    tokens = [("literal", generator.bytes(4)) for _ in range(FAR_LEAD_GROUPS)]
    group = FAR_LEAD_GROUPS
    while group < model.GROUPS:
        draw = generator.next()
        if draw % 8 == 0:
            tokens.append(("literal", generator.bytes(4)))
            group += 1
            continue

        if (draw >> 5) % 4:
            groups = 1 + (draw >> 3) % 3
        else:
            groups = 4 + (draw >> 7) % 13
        groups = min(groups, model.GROUPS - group)

        position = 4 * group
        reach = min(position, 4095)
        if reach >= 512 and (draw >> 11) % 2:
            offset = 512 + generator.next() % (reach - 511)
        else:
            offset = 33 + generator.next() % (min(reach, 511) - 32)
        if (draw >> 12) % 4 and offset > 40:
            offset -= (5 + (draw >> 14) % 3 - (position - offset)) % 8
        tokens.append(("match", offset, groups))
        group += groups
    return model.encode_tokens(tokens)


def label(kind, seed):
    return kind if kind == "zero" else f"{kind} {seed:#x}"


# cases

def roundtrip():
    case = Case("roundtrip", "8 compress chunks of every data kind, then 8 decompress chunks of their outputs.")
    kinds = ["text", "text", "zero", "noisy", "random", "text", "zero", "noisy"]
    block = model.Block()
    outputs = []
    for index, kind in enumerate(kinds):
        data = cce_data.KINDS[kind](0x100 + index)
        descriptor_address = 0x0A5_0000_1003 if index == 0 else 0
        case.compress(data, descriptor_address, new_run=index == 0, note=label(kind, 0x100 + index))
        outputs.append(block.chunk(case.descriptors[-1], data).output)
    for index, stream in enumerate(outputs):
        case.decompress(stream, 0x0B0_0000_0000 + index * 0x1000, note=f"output of chunk {index}")
    return case


def mixed():
    case = Case("mixed", "24 chunks of both modes in a seeded order, with four packed runs, reserved descriptor "
                "bits set, compress lengths that must be ignored and unaligned decompress addresses.")
    generator = Xorshift32(0x3C6EF372)
    kinds = ["text", "noisy", "random", "zero"]
    new_runs = {3, 9, 17}
    for index in range(24):
        draw = generator.next()
        kind = kinds[(draw >> 4) % 4]
        reserved = (((draw >> 8) & 0xF) << 44) | (((draw >> 12) & 1) << 61)
        if draw & 1 == 0 or index in new_runs:
            case.compress(cce_data.KINDS[kind](0x200 + index), 0x1C0_0000_0000 + index * 0x10_0007,
                          new_run=index in new_runs, length=(draw >> 16) & 0x1FFF, reserved=reserved,
                          note=label(kind, 0x200 + index) + (", new run" if index in new_runs else ""))
        else:
            stream = stream_of(kind, 0x280 + index)
            case.decompress(stream, 0x1D0_0000_0000 + index * 0x1000 + (draw >> 12) % 16,
                            new_run=bool(draw & 2), reserved=reserved,
                            note=f"{label(kind, 0x280 + index)} compressed"
                            + (", new_run set" if draw & 2 else ""))
    return case


def mode_switch():
    case = Case("mode_switch", "24 chunks in which each engine changes mode: engine 0 sees C D C D C D, "
                "engine 1 D C D C D C, engine 2 C C D D C C and engine 3 D D C C D D.")
    patterns = ["CDCDCD", "DCDCDC", "CCDDCC", "DDCCDD"]
    for index in range(24):
        engine = index % 4
        kind = "text" if index % 3 else "noisy"
        if patterns[engine][index // 4] == "C":
            case.compress(cce_data.KINDS[kind](0x300 + index), 0x2C0_0000_0040, new_run=index == 0,
                          note=label(kind, 0x300 + index))
        else:
            case.decompress(stream_of(kind, 0x380 + index), 0x2D0_0000_0000 + index * 0x1000,
                            note=label(kind, 0x380 + index) + " compressed")
    return case


def malformed():
    case = Case("malformed", "Malformed decompress chunks between good chunks of both modes.")
    text = cce_data.text_chunk(0x400)
    good = stream_of("text", 0x401)
    literals = [("literal", text[4 * group:4 * group + 4]) for group in range(1024)]
    past_end = model.encode_tokens(literals[:1000] + [("match", 4, 30)])
    bad_offset = model.encode_tokens(literals[:100] + [("match", 404, 8)] + literals[108:])
    zero_offset = model.encode_tokens(literals[:50] + [("match", 0, 2)] + literals[52:])
    random_stream = stream_of("random", 0x402)
    garbage = Xorshift32(0x403).bytes(model.MAX_LENGTH)
    address = 0x3D0_0000_0000

    case.compress(text, 0x3C0_0000_0007, new_run=True, note="text 0x400")
    case.decompress(good, address + 0x1000, length=0, note="length 0")
    case.decompress(good, address + 0x2000, note="text 0x401 compressed")
    case.decompress(good, address + 0x3000, length=len(good) // 2, note="input ending early, half the stream")
    case.compress(cce_data.text_chunk(0x404), note="text 0x404")
    case.decompress(bad_offset, address + 0x5000, note="offset 404 at byte 400")
    case.decompress(zero_offset, address + 0x6000, note="offset 0 at byte 200")
    case.decompress(past_end, address + 0x7000, note="match of 30 groups at byte 4000")
    case.compress(cce_data.noisy_chunk(0x405), note="noisy 0x405")
    case.decompress(random_stream, address + 0x9000, length=len(random_stream) - 1,
                    note="random 0x402 compressed, ending early inside the last literal")
    case.decompress(good + garbage[:100], address + 0xA000, note="text 0x401 compressed, then 100 bytes to ignore")
    case.compress(cce_data.zero_chunk(), note="zero")
    case.decompress(garbage, address + 0xC000, note="random 0x403, 8191 bytes")
    case.compress(cce_data.text_chunk(0x406), note="text 0x406")
    return case


def workload():
    case = Case("workload", "256 chunks in runs of 32, alternating compress and decompress, of text-like data; "
                "each compress run is a new packed run.")
    for index in range(256):
        run = index // 32
        if run % 2 == 0:
            case.compress(cce_data.text_chunk(0x1000 + index), 0x4C0_0000_0000 + run * 0x10_0000,
                          new_run=index % 32 == 0, note=label("text", 0x1000 + index))
        else:
            case.decompress(stream_of("text", 0x2000 + index), 0x4D0_0000_0000 + index * 0x1000,
                            note=label("text", 0x2000 + index) + " compressed")
    return case


def fill_rate():
    case = Case("fill_rate", "64 decompress chunks of compressed text-like data.")
    for index in range(64):
        case.decompress(stream_of("text", 0x5000 + index), 0x5D0_0000_0000 + index * 0x1000,
                        note=label("text", 0x5000 + index) + " compressed")
    return case


def compress_2k():
    case = Case("compress_2k", "32 compress chunks of noisy data, one packed run.")
    for index in range(32):
        case.compress(cce_data.noisy_chunk(0x6000 + index), 0x6C0_0000_0000, new_run=index == 0,
                      note=label("noisy", 0x6000 + index))
    return case


def incompressible():
    case = Case("incompressible", "32 compress chunks of xorshift32 bytes, one packed run.")
    for index in range(32):
        case.compress(cce_data.random_chunk(0x7000 + index), 0x7C0_0000_0000, new_run=index == 0,
                      note=label("random", 0x7000 + index))
    return case


def straddle():
    case = Case("straddle", "4 compress chunks of skewed data, one an engine, then 8 decompress chunks of skewed "
                "data, so that each engine decodes once from history and once from the copy during a drain, then "
                "4 more compress chunks.")
    for index in range(4):
        case.compress(cce_data.skewed_chunk(0x900 + index), 0x9C0_0000_0000 if index == 0 else 0,
                      new_run=index == 0, note=label("skewed", 0x900 + index))
    for index in range(8):
        case.decompress(stream_of("skewed", 0x980 + index), 0x9D0_0000_0000 + index * 0x1000,
                        note=f"compressed {label('skewed', 0x980 + index)}")
    for index in range(4):
        case.compress(cce_data.skewed_chunk(0x910 + index), note=label("skewed", 0x910 + index))
    return case


def far_fill():
    case = Case("far_fill", "64 decompress chunks built token by token, whose back-references reach 33 to 4095 "
                "bytes back and mostly straddle two history words, so every engine decodes such a chunk during "
                "each drain.")
    for index in range(64):
        case.decompress(far_tokens(0xA00 + index), 0xAD0_0000_0000 + index * 0x1000,
                        note=f"far tokens {0xA00 + index:#x}")
    return case


def short():
    case = Case("short", "8 chunks, C D C D D C D C. Every compress chunk has new_run set and is the first "
                "on its engine or follows a decompress chunk there, so a contiguous slice run from a core reset "
                "gives the same output for each chunk as the whole case.")
    for index, mode in enumerate("CDCDDCDC"):
        if mode == "C":
            case.compress(cce_data.text_chunk(0x8000 + index), 0x8C0_0000_0000 + index * 0x2000 + 5,
                          new_run=True, note=label("text", 0x8000 + index))
        else:
            case.decompress(stream_of("text", 0x8100 + index), 0x8D0_0000_0000 + index * 0x1000,
                            note=label("text", 0x8100 + index) + " compressed")
    return case


CASES = [roundtrip, mixed, mode_switch, malformed, workload, fill_rate, compress_2k, incompressible, short,
         straddle, far_fill]


# files

def render(case, ways=model.WAYS):
    block = model.Block(ways)
    results = block.run(case.descriptors, case.payloads)
    source = model.source_beats(case.descriptors, case.payloads)
    beats = [beat for result in results for beat in result.beats]
    records = [result.record for result in results]
    files = {
        "counts.hex": [f"{len(case.descriptors):08x}", f"{len(source):08x}", f"{len(beats):08x}",
                       f"{len(records):08x}"],
        "desc.hex": [f"{descriptor.pack():016x}" for descriptor in case.descriptors],
        "src.hex": [f"{beat:032x}" for beat in source],
        "dst.hex": [f"{(address << 144) | (strobe << 128) | data:048x}" for address, strobe, data in beats],
        "size.hex": [f"{record:016x}" for record in records],
    }
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, results


def figures(results):
    stats = model.CompressStats()
    for result in results:
        if result.stats is not None:
            stats.add(result.stats)
    return stats


def readme(rendered):
    lines = [
        "Bench cases",
        "===========",
        "",
        f"The bench case folders are generated by ``{COMMAND}`` from the reference model in model/, "
        "and regenerating gives the same bytes. Edit the generator, never the files. The other folders "
        "(abstract, bist_mux and the like) hold small hand-written inputs on which the project's own checks "
        "are seen to fail.",
        "",
        "Each case folder holds five files for ``$readmemh``, one hexadecimal value a line.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - digits",
        "     - content",
        "   * - counts.hex",
        "     - 8",
        "     - descriptors, source beats, destination beats, size records, in that order",
        "   * - desc.hex",
        "     - 16",
        "     - one descriptor a line, in the order they are sent",
        "   * - src.hex",
        "     - 32",
        "     - one source beat a line, byte 0 of the beat rightmost",
        "   * - dst.hex",
        "     - 48",
        "     - one expected destination beat a line: 4 zero bits, dst_addr (44), dst_strb (16), dst_data (128)",
        "   * - size.hex",
        "     - 16",
        "     - one expected size record a line, in completion order",
        "",
        "The cases start from a core reset, so chunk k goes to engine k mod 4 and every hash bank starts "
        "cleared. Bytes of a destination beat that its strobe does not enable are zero, as the interface "
        "requires. Bytes past a decompress chunk's length in its last source beat are zero.",
        "",
        "Data kinds",
        "----------",
        "",
        "Every kind is drawn from xorshift32 (x ^= x << 13, x ^= x >> 17, x ^= x << 5 on 32 bits, each "
        "draw taken after the three steps). The chunk list below gives each chunk's kind and seed.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - kind",
        "     - definition",
        "   * - text",
        "     - The sentences of a fixed table are drawn until the chunk has 4096 bytes, each sentence by one "
        "draw r as sentence r mod 8, and the last is cut. The sentence table is built from seed 0x2222223: "
        "8 sentences, each of 6 + r mod 11 phrases, each phrase chosen as phrase r mod 6. The phrase table is "
        "built from seed 0x1111111: 6 phrases, each of 4 (2 + r mod 7) bytes, filled with words of "
        "2 + r mod 7 letters (each letter a + r mod 26) and a space, and cut to its length.",
        "   * - noisy",
        "     - The text chunk of the same seed, in which bytes 64b to 64b + 19 of every block b are replaced "
        "by the next 20 bytes of random data from seed (the chunk's seed) xor 0x5A5A5A5A.",
        "   * - skewed",
        "     - Phrases drawn until the chunk has 4096 bytes, each by one draw r as phrase r mod 6, and the "
        "last is cut. The chunk's own seed builds its 6 phrases, each of 4 (2 + r mod 7) + 1 + r' mod 3 bytes "
        "(two draws), filled with words as for text. Repeats then lie at offsets that are not multiples of 4, "
        "so back-references straddle history words.",
        "   * - random",
        "     - 1024 draws, each giving four bytes, least significant first.",
        "   * - zero",
        "     - 4096 zero bytes.",
        "",
        "Decompress inputs are the model's compressed form of such a chunk, made from cleared hash banks, "
        "or a stream built token by token for the malformed and far tokens cases.",
        "",
        "A far tokens stream is drawn from the chunk's seed and starts with 16 literals, each one draw. Each "
        "further token takes a draw r. When r mod 8 is 0 it is a literal of one more draw. Otherwise it is a "
        "match of 1 + (r >> 3) mod 3 groups when (r >> 5) mod 4 is nonzero and of 4 + (r >> 7) mod 13 groups when "
        "it is zero, shortened to end by group 1023. With p the match's first byte and m = min(p, 4095), its "
        "offset d is 512 + r' mod (m - 511) when m is at least 512 and (r >> 11) mod 2 is 1, and 33 + r' mod "
        "(min(m, 511) - 32) otherwise, r' being the next draw. When (r >> 12) mod 4 is nonzero and d is above 40, "
        "d is lowered by (5 + (r >> 14) mod 3 - (p - d)) mod 8, so the first group's source starts 5 to 7 bytes "
        "into a history word.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - chunks",
        "     - content",
        "     - mean compressed bytes",
        "     - compared candidates per group",
    ]
    for case, results in rendered:
        stats = figures(results)
        size = f"{stats.compressed_bytes / stats.chunks:.0f}" if stats.chunks else "none"
        compared = f"{stats.compared_per_lookup():.2f}" if stats.chunks else "none"
        lines += [f"   * - {case.name}", f"     - {len(case.descriptors)}", f"     - {case.summary}",
                  f"     - {size}", f"     - {compared}"]
    lines += ["", "Chunk list", "----------", ""]
    for case, results in rendered:
        lines += [case.name, "~" * len(case.name), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - chunk", "     - mode", "     - bytes in", "     - bytes out", "     - address",
                  "     - error", "     - data"]
        for descriptor, payload, result, note in zip(case.descriptors, case.payloads, results, case.notes):
            mode = "compress" if descriptor.mode == COMPRESS else "decompress"
            lines += [f"   * - {result.index}", f"     - {mode}", f"     - {len(payload)}",
                      f"     - {len(result.output)}", f"     - 0x{result.address:011x}",
                      f"     - {int(result.error)}", f"     - {note or '-'}"]
        lines.append("")
    return "\n".join(lines).rstrip("\n") + "\n"


def build(ways=model.WAYS):
    outputs = {}
    rendered = []
    for make in CASES:
        case = make()
        files, results = render(case, ways)
        for name, text in files.items():
            outputs[pathlib.Path(case.name) / name] = text
        rendered.append((case, results))
    outputs[pathlib.Path("README.rst")] = readme(rendered)
    return outputs, rendered


def report(rendered):
    for case, results in rendered:
        stats = figures(results)
        errors = sum(result.error for result in results)
        line = f"{case.name:15s} chunks {len(case.descriptors):3d} errors {errors:2d}"
        if stats.chunks:
            line += (f" compress {stats.chunks:3d} mean {stats.compressed_bytes / stats.chunks:7.1f} bytes"
                     f" max {max(len(r.output) for r in results if r.mode == COMPRESS):4d}"
                     f" found {stats.candidates_found / (1024 * stats.chunks):.3f}"
                     f" compared {stats.compared_per_lookup():.3f}"
                     f" passed {stats.candidates_passed / (1024 * stats.chunks):.3f} per group"
                     f" dropped lookups {stats.lookups_dropped / (stats.lookups + stats.lookups_dropped):.3f}")
        print(line)


def main():
    parser = argparse.ArgumentParser(description="write the bench cases in tests/cases from the reference model")
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases, write nothing")
    parser.add_argument("--ways", type=int, choices=(2, 3, 4), help="print the figures for another WAYS, write nothing")
    arguments = parser.parse_args()
    outputs, rendered = build(arguments.ways or model.WAYS)
    report(rendered)
    if arguments.ways:
        return 0

    if arguments.check:
        stale = [str(path) for path, text in outputs.items()
                 if not (CASES_DIR / path).exists() or (CASES_DIR / path).read_text() != text]
        # other folders hold the hand-written inputs of the project's own checks
        owned = {pathlib.Path(path).parts[0] for path in outputs}
        extra = [str(path.relative_to(CASES_DIR)) for path in CASES_DIR.rglob("*")
                 if path.is_file() and path.relative_to(CASES_DIR).parts[0] in owned
                 and path.relative_to(CASES_DIR) not in outputs]
        for path in stale:
            print(f"FAIL {path} differs from the generator")
        for path in extra:
            print(f"FAIL {path} is not written by the generator")
        print("cases", "stale" if stale or extra else "up to date")
        return 1 if stale or extra else 0

    for path, text in outputs.items():
        target = CASES_DIR / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    print(f"wrote {len(outputs)} files under {CASES_DIR.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
