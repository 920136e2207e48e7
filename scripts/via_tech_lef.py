#!/usr/bin/env python3
"""Writes a copy of the kit's technology LEF whose V1 layer carries the deck's corner spacing as a cut spacing table."""
import sys

# 30 nm between V1 cuts with no parallel run (corner to corner), the kit's 18 nm where they overlap in x or y
V1_RULES = (
    ' PROPERTY LEF58_CUTCLASS "CUTCLASS V1 WIDTH 0.018 ;" ;\n'
    ' PROPERTY LEF58_SPACINGTABLE "SPACINGTABLE PRL 0.0 CUTCLASS V1 V1 0.030 0.018 ;" ;\n'
)


def main():
    kit_lef, out_lef = sys.argv[1], sys.argv[2]
    out = []
    in_v1 = False
    done = False
    with open(kit_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["LAYER", "V1"]:
                in_v1 = True
            elif in_v1 and words[:2] == ["END", "V1"]:
                out.append(V1_RULES)
                in_v1 = False
                done = True
            out.append(line)
    if not done:
        sys.exit(f"no LAYER V1 in {kit_lef}")
    with open(out_lef, "w") as lef:
        lef.writelines(out)


if __name__ == "__main__":
    main()
