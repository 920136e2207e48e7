#!/usr/bin/env python3
import argparse
import re
import sys

COMMENT = {"lef": "# {}", "lib": "/* {} */"}
# an absolute path or a clock time would make the committed copy differ from every rebuild
RUN_DEPENDENT = re.compile(r"(/(var|work|tmp|home|opt|usr)/|\b\d{1,2}:\d{2}:\d{2}\b)")


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--kind", required=True, choices=sorted(COMMENT))
    arguments.add_argument("--source", required=True)
    arguments.add_argument("--output", required=True)
    arguments.add_argument("--origin", required=True, help="what wrote the source, for the first line")
    options = arguments.parse_args()

    with open(options.source) as source:
        text = source.read()
    found = RUN_DEPENDENT.search(text)
    if found:
        line = text.count("\n", 0, found.start()) + 1
        print(f"stamp: {options.source} line {line} holds run-dependent text '{found.group(0)}'")
        return 1
    with open(options.output, "w") as output:
        output.write(COMMENT[options.kind].format(f"{options.origin}, copied by scripts/handoff/stamp.py") + "\n")
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
