#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict

MODES = ["func", "bist", "shift", "capture"]
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$")


def group_of(level, port):
    patterns = {"cce_engine": [("ingress", ("in_", "ctl_start_")), ("egress", ("out_",))],
                "cce_top": [("ingress", ("src_", "desc_")), ("egress", ("dst_", "size_", "done_"))]}[level]
    for group, prefixes in patterns:
        if port.startswith(prefixes):
            return group
    return "control"


def condensed(ports):
    """Port names with their bits counted, in name order."""
    buses = defaultdict(int)
    for port in ports:
        buses[re.sub(r"\[\d+\]$", "", port)] += 1 if "[" in port else 0
    return ", ".join(f"{name} ({count})" if count else name for name, count in sorted(buses.items()))


def port_budgets(level, sdc_folder):
    """Rows of mode, group, direction, clock, max and min delay in ps, and the ports that share them."""
    rows = []
    for mode in MODES:
        path = f"{sdc_folder}/{level}_{mode}.sdc"
        delays = defaultdict(dict)
        with open(path) as sdc:
            for line in sdc:
                match = DELAY.match(line.strip())
                if match:
                    direction, value, clock, side, port = match.groups()
                    delays[(port, direction, clock)][side] = float(value)
        if not delays:
            raise ValueError(f"{path} sets no port delays")
        shared = defaultdict(list)
        for (port, direction, clock), sides in delays.items():
            if set(sides) != {"min", "max"}:
                raise ValueError(f"{path}: {port} lacks a {'min' if 'max' in sides else 'max'} delay")
            shared[(group_of(level, port), direction, clock, sides["max"], sides["min"])].append(port)
        for key in sorted(shared, key=lambda key: (["ingress", "control", "egress"].index(key[0]), key[1], key[2], key[3])):
            group, direction, clock, most, least = key
            rows.append([mode, group, direction, clock, f"{most:.0f}", f"{least:.0f}", condensed(shared[key])])
    return rows


def signoff_ports(config):
    """The [[timing.port]] entries of a configuration and the files it includes."""
    with open(config, "rb") as source:
        data = tomllib.load(source)
    entries = []
    if "include" in data:
        entries += signoff_ports(data["include"])
    for entry in data.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        limits = []
        for key in ("input_ns", "output_ns"):
            if key in entry:
                least, most = entry[key]
                limits.append(f"{key.split('_')[0]} {least * 1000:.0f} to {most * 1000:.0f}")
        entries.append([" ".join(names), ",".join(entry.get("modes", MODES)), ", ".join(limits)])
    return entries


def arrivals(level, folder):
    """Mean clock arrival at the registers, by mode, clock and corner."""
    found = {}
    for mode in MODES:
        with open(f"{folder}/{level}_{mode}.arrival") as source:
            for line in source:
                mode_name, clock, corner, value = line.split()
                found[(mode_name, clock, corner)] = float(value)
        if not any(key[0] == mode for key in found):
            raise ValueError(f"no clock arrival for {level} in {mode}")
    return found


def table(output, columns, rows):
    output.write("\t".join(columns) + "\n")
    for row in rows:
        output.write("\t".join(row) + "\n")


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--level", required=True, choices=["cce_engine", "cce_top"])
    arguments.add_argument("--sdc", required=True, help="folder of the resolved constraints")
    arguments.add_argument("--work", required=True, help="folder of the arrival and port timing files")
    arguments.add_argument("--output", required=True)
    options = arguments.parse_args()

    level = options.level
    rows = port_budgets(level, options.sdc)
    limits = signoff_ports(f"signoff/{level}.toml")
    engine_arrival = arrivals("cce_engine", options.work)

    with open(options.output, "w") as output:
        output.write(f"# written by scripts/handoff/budgets.py from the resolved constraints of {level} and signoff/{level}.toml\n")
        output.write("# port delays in ps outside the block, counted from the mean clock arrival at the block's registers\n")
        table(output, ["mode", "group", "direction", "clock", "max", "min", "ports"], rows)
        output.write(f"# signoff's bounds on the port delays in ps (signoff/{level}.toml and its limits)\n")
        table(output, ["ports", "modes", "bounds"], limits)

        own_arrival = arrivals(level, options.work)
        output.write(f"# mean clock arrival in ps at the registers of {level}, after the clock pin, from which its port delays count\n")
        clocks = sorted({clock for _, clock, _ in own_arrival})
        table(output, ["mode", "clock", "slow", "fast"], [[mode, clock] + [f"{own_arrival[(mode, clock, corner)]:.1f}"
                                                                         for corner in ("slow", "fast")]
                                                         for mode in MODES for clock in clocks])
        if level == "cce_engine":
            return 0

        # the four placements, setup at the slow corner and hold at the fast one
        measured = []
        for mode in MODES:
            for corner in ("slow", "fast"):
                with open(f"{options.work}/cce_top_ports_{mode}_{corner}.txt") as source:
                    for line in source:
                        fields = line.rstrip("\n").split("\t")
                        if len(fields) != 11:
                            raise ValueError(f"unreadable port timing line: {line.strip()}")
                        _, _, instance, pin, count, least, mean, most, check, into, out_of = fields
                        reference = float(pin) + engine_arrival[(mode, "core_clk", corner)]
                        measured.append([mode, corner, instance, pin, count, least, mean, most,
                                         f"{float(mean) - reference:+.1f}", check, into, out_of])
        output.write("# engine ports in each placement in ps: core_clk arrival at the engine's pin, the top registers that face"
                     " its ports (count, least, mean and most arrival), their mean against the engine's budget reference"
                     " (pin arrival plus the engine's mean register arrival), and the worst slack into and out of the engine\n")
        table(output, ["mode", "corner", "instance", "pin_arrival", "registers", "least", "mean", "most", "skew", "check",
                       "slack_into", "slack_out_of"], measured)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"budgets: {error}")
        sys.exit(1)
