#!/usr/bin/env python3
"""Fails unless every obstruction layer of a block abstract covers the block's whole outline on M1 to M6."""
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def covered_area(rects, width, height):
    # union area of the rectangles clipped to the outline, by coordinate compression
    xs = sorted({0.0, width} | {min(max(r[i], 0.0), width) for r in rects for i in (0, 2)})
    ys = sorted({0.0, height} | {min(max(r[i], 0.0), height) for r in rects for i in (1, 3)})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def main(path):
    text = open(path).read()
    failures = 0
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macros:
        print(f"FAIL {path}: no MACRO found")
        return 1
    for name, body in macros:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
        obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
        if not size or not obs:
            print(f"FAIL {name}: {'SIZE' if not size else 'OBS'} section missing")
            failures += 1
            continue
        width, height = float(size.group(1)), float(size.group(2))
        rects = {}
        layer = None
        for line in obs.group(1).splitlines():
            line = line.strip()
            if not line:
                continue
            match = re.match(r"LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                rects.setdefault(layer, [])
                continue
            match = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if match and layer:
                rects[layer].append(tuple(float(v) for v in match.groups()))
                continue
            print(f"FAIL {name}: unparsed obstruction line '{line}'")
            failures += 1
        for layer in LAYERS:
            shapes = rects.get(layer, [])
            missing = width * height - covered_area(shapes, width, height)
            if missing > 1e-6:
                left = min((r[0] for r in shapes), default=width)
                bottom = min((r[1] for r in shapes), default=height)
                right = max((r[2] for r in shapes), default=0.0)
                top = max((r[3] for r in shapes), default=0.0)
                print(f"FAIL {name} {layer}: {missing:.3f} um2 of the {width} x {height} outline unobstructed "
                      f"(obstruction spans {left} {bottom} {right} {top})")
                failures += 1
    if failures == 0:
        print(f"PASS {path}: obstructions cover the outline on {', '.join(LAYERS)}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_abstract.py LEF")
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1]))
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)
