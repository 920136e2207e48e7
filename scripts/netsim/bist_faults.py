#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

MACROS = 37
LIMIT = 20000
SHAPES = {36: (32, 46)}


def macro_name(macro):
    if macro == 36:
        return "offset table"
    engine, role = divmod(macro, 9)
    if role < 4:
        return f"engine {engine} hash bank {role}"
    if role < 8:
        return f"engine {engine} history bank {role - 4}"
    return f"engine {engine} output FIFO"


def shape(macro):
    return SHAPES.get(macro, (128, 64))


def cell(macro, word, bit, value):
    return (f"{macro_name(macro)}, word {word} bit {bit} stuck at {value}", macro,
            ["+fault=cell", f"+fault_macro={macro}", f"+fault_word={word}", f"+fault_bit={bit}", f"+fault_value={value}"])


def address(macro, port, bit, value):
    return (f"{macro_name(macro)}, {port} address bit {bit} stuck at {value}", macro,
            ["+fault=address", f"+fault_macro={macro}", f"+fault_port={port}", f"+fault_bit={bit}", f"+fault_value={value}"])


def cases():
    found = [("no fault", None, [])]

    # one cell a macro, spread over words and bits, both polarities
    for macro in range(MACROS):
        depth, width = shape(macro)
        found.append(cell(macro, (37 * macro + 11) % depth, (13 * macro + 5) % width, macro % 2))

    # stuck at 0 and at 1 on the last cell of one macro of each role
    for macro in (11, 25, 35, 36):
        depth, width = shape(macro)
        for value in (0, 1):
            found.append(cell(macro, depth - 1, width - 1, value))

    # address lines: the top half of a bank aliased onto its bottom half, neighbouring words aliased on read, and
    # the offset table's upper half written into its lower half
    found.append(address(0, "both", 6, 0))
    found.append(address(22, "read", 3, 1))
    found.append(address(35, "read", 0, 1))
    found.append(address(36, "write", 4, 0))
    return found


def run(binary, logs, number, case, seed):
    title, macro, plusargs = case
    log = os.path.join(logs, f"case{number:02d}.log")
    command = [binary, "+bist", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        text = result.stdout
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += "\ntime-out after 300 s\n"
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n" + text)

    cycles = re.search(r"FIGURE bist_cycles (\d+)", text)
    bits = re.search(r"BIST_FAIL1 ([0-9a-fx]+), BIST_FAIL0 ([0-9a-fx]+)", text)
    failed = []
    if bits and "x" not in bits.group(1) + bits.group(2):
        vector = (int(bits.group(1), 16) & 0x7FFFF) << 18 | (int(bits.group(2), 16) & 0x3FFFF)
        failed = [index for index in range(MACROS) if vector >> index & 1]
    expected = [] if macro is None else [macro]
    problems = []
    if "netsim_tb bist: passed" not in text:
        problems.append("the bench reports errors")
    if cycles is None:
        problems.append("no BIST cycle count")
    elif int(cycles.group(1)) > LIMIT:
        problems.append(f"{cycles.group(1)} core cycles")
    if bits is None:
        problems.append("no fail registers read")
    elif failed != expected:
        missed = [index for index in expected if index not in failed]
        extra = [index for index in failed if index not in expected]
        if missed:
            problems.append(f"missed by BIST (macro {missed[0]} passed)")
        if extra:
            problems.append("also failed: " + ", ".join(f"{index} ({macro_name(index)})" for index in extra))
    errors = [line for line in text.splitlines() if line.startswith("error")]
    return number, title, failed, cycles.group(1) if cycles else "?", problems, errors[:3], log


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--binary", required=True)
    arguments.add_argument("--logs", required=True)
    arguments.add_argument("--jobs", type=int, default=2)
    arguments.add_argument("--seed", type=int, default=1)
    options = arguments.parse_args()
    os.makedirs(options.logs, exist_ok=True)
    started = time.time()

    all_cases = cases()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run, options.binary, options.logs, number, case, options.seed)
                   for number, case in enumerate(all_cases)]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    misses = []
    for number, title, failed, cycles, problems, errors, log in sorted(results):
        flagged = ", ".join(str(index) for index in failed) or "none"
        if problems:
            print(f"FAIL case {number:2d} {title}: fail bits {flagged}, {cycles} core cycles; {'; '.join(problems)} ({log})")
            for line in errors:
                print(f"    {line}")
            misses.append(number)
        else:
            print(f"PASS case {number:2d} {title}: fail bits {flagged}, {cycles} core cycles")
    passed = len(results) - len(misses)
    summary = f"bist faults: {passed} of {len(results)} cases passed"
    if misses:
        summary += ", failing cases " + " ".join(str(number) for number in misses)
    print(f"{summary} ({time.time() - started:.0f} s)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
