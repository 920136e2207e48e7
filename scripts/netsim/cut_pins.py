#!/usr/bin/env python3
import argparse
import os
import re
import sys


def tie(text, instance, pin, value):
    """The netlist with one pin of one instance tied to a constant."""
    name = r"\\" + re.escape(instance) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape(instance) + r"\s"
    found = list(re.finditer(r"(?m)^\s*[A-Za-z_]\w*\s+" + name + r"\s*\(", text))
    if len(found) != 1:
        raise ValueError(f"instance {instance} found {len(found)} times")
    start = found[0].end()
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
    if connection is None:
        raise ValueError(f"{instance} has no pin {pin}")
    depth = 1
    position = connection.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(statement[position], 0)
        position += 1
    old = statement[connection.end():position - 1].strip()
    statement = statement[:connection.end()] + f"1'b{value}" + statement[position - 1:]
    return text[:start] + statement + text[end:], old


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--cuts", required=True)
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--engine", required=True)
    arguments.add_argument("--output", required=True)
    options = arguments.parse_args()

    texts = {}
    for level, path in (("cce_top", options.top), ("cce_engine", options.engine)):
        with open(path) as source:
            texts[level] = source.read()
    count = 0
    with open(options.cuts) as cuts:
        for number, line in enumerate(cuts, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in texts or fields[3] not in ("0", "1"):
                print(f"error: {options.cuts}:{number}: unreadable line: {line.strip()}")
                return 1
            level, instance, pin, value = fields
            try:
                texts[level], old = tie(texts[level], instance, pin, value)
            except ValueError as error:
                print(f"error: {options.cuts}:{number}: {level}: {error}")
                return 1
            print(f"cut: {level} {instance}.{pin} taken off {old} and tied to {value}")
            count += 1
    if count == 0:
        print(f"error: {options.cuts} names no pin")
        return 1
    os.makedirs(options.output, exist_ok=True)
    for level, text in texts.items():
        path = os.path.join(options.output, f"{level}.v")
        new = f"// written by scripts/netsim/cut_pins.py from {options.top if level == 'cce_top' else options.engine}" \
              f" and {options.cuts}\n" + text
        if os.path.exists(path):
            with open(path) as old:
                if old.read() == new:
                    continue
        with open(path, "w") as output:
            output.write(new)
    return 0


if __name__ == "__main__":
    sys.exit(main())
