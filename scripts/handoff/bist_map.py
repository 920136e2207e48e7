#!/usr/bin/env python3
import argparse
import re
import sys

ENGINES = 4
WRAPPER = re.compile(r"^\s*cce_sram_\w+\s+(u_\w+)\s*\(")
MACRO = re.compile(r"^\s*(fakeregfile_\w+)\s+\\?(\S+)\.u_macro\s")


def macro_wrappers(netlist):
    """Wrapper instance names of the register files in a flat netlist, with the macro's cell."""
    found = {}
    with open(netlist) as source:
        for line in source:
            match = MACRO.match(line)
            if match:
                found[match.group(2)] = match.group(1)
    return found


def cells_under(netlist, prefix):
    count = 0
    with open(netlist) as source:
        for line in source:
            if re.match(rf"^\s*\w+\s+\\?{re.escape(prefix)}\.", line):
                count += 1
    return count


def bist_ports(rtl):
    """Each SRAM wrapper of an RTL file and the index of the BIST controller port that it takes."""
    ports = {}
    wrapper = None
    with open(rtl) as source:
        for line in source:
            match = WRAPPER.match(line)
            if match:
                wrapper = match.group(1)
            found = re.search(r"\.bist_read_enable\((\w+)(?:\[(\d+)\])?\)", line)
            if wrapper and found:
                ports[wrapper] = int(found.group(2) or 0)
                wrapper = None
    return ports


def parameter(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no {name} in the BIST controller")
    return int(match.group(1))


def depth_of(rtl, controller):
    with open(rtl) as source:
        text = source.read()
    match = re.search(rf"cce_engine_bist\s*#\s*\((.*?)\)\s*{controller}\s*\(", text, re.S)
    depth = re.search(r"\.DEPTH\((\d+)\)", match.group(1)) if match else None
    if not depth:
        raise ValueError(f"no DEPTH for {controller} in {rtl}")
    return int(depth.group(1))


def role(wrapper):
    for pattern, name in ((r"u_hash_bank_(\d+)", "hash bank"), (r"u_history_bank_(\d+)", "history bank")):
        match = re.fullmatch(pattern, wrapper)
        if match:
            return f"{name} {match.group(1)}"
    return {"u_output_fifo": "output FIFO", "u_offset_table": "offset table"}.get(wrapper)


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--engine-netlist", required=True)
    arguments.add_argument("--top-netlist", required=True)
    arguments.add_argument("--output", required=True)
    options = arguments.parse_args()

    # the March run, as the controller's element table gives it
    with open("rtl/cce_engine_bist.sv") as source:
        controller = source.read()
    backgrounds = parameter(controller, "LAST_BACKGROUND") + 1
    march_elements = parameter(controller, "LAST_MARCH_ELEMENT") + 1
    mask_elements = parameter(controller, "LAST_ELEMENT") + 1 - march_elements
    elements = backgrounds * march_elements + mask_elements
    engine_depth = depth_of("rtl/cce_engine.sv", "u_bist")
    table_depth = depth_of("rtl/cce_top.sv", "u_table_bist")
    cycles = {depth: elements * (depth + 1) + 1 for depth in (engine_depth, table_depth)}

    engine_macros = macro_wrappers(options.engine_netlist)
    top_macros = macro_wrappers(options.top_netlist)
    engine_ports = bist_ports("rtl/cce_engine.sv")
    problems = []
    if set(engine_macros) != set(engine_ports):
        problems.append(f"engine netlist macros {sorted(engine_macros)} against RTL wrappers {sorted(engine_ports)}")
    if list(top_macros) != ["u_offset_table"]:
        problems.append(f"top netlist macros {sorted(top_macros)}, not the offset table alone")
    if not cells_under(options.engine_netlist, "u_bist") or not cells_under(options.top_netlist, "u_table_bist"):
        problems.append("a BIST controller has no cells in the final netlists")
    with open(options.top_netlist) as source:
        top_text = source.read()
    for instance in range(ENGINES):
        if not re.search(rf"^\s*cce_engine\s+u_engine{instance}\s", top_text, re.M):
            problems.append(f"u_engine{instance} is not in the top netlist")
    if problems:
        print("bist map: " + "; ".join(problems))
        return 1

    rows = []
    for engine in range(ENGINES):
        register = "BIST_FAIL0 0x0C" if engine < 2 else "BIST_FAIL1 0x10"
        for wrapper, index in sorted(engine_ports.items(), key=lambda item: item[1]):
            rows.append([f"u_engine{engine}/{wrapper}.u_macro", engine_macros[wrapper], f"engine {engine}", role(wrapper),
                         f"u_engine{engine}/u_bist fail[{index}]", register, str(9 * (engine % 2) + index),
                         str(engine_depth), str(cycles[engine_depth])])
    rows.append(["u_offset_table.u_macro", top_macros["u_offset_table"], "top", "offset table", "u_table_bist fail[0]",
                 "BIST_FAIL1 0x10", "18", str(table_depth), str(cycles[table_depth])])

    with open(options.output, "w") as output:
        output.write("# written by scripts/handoff/bist_map.py from the final netlists of cce_engine and cce_top and the BIST RTL\n")
        output.write(f"# Every controller runs March C- (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0) on {backgrounds} data"
                     f" backgrounds (solid, checkerboard, row stripes, column stripes), then a {mask_elements}-element pass"
                     " that writes each half of the bit mask.\n")
        output.write(f"# That is {elements} elements of depth + 1 cycles, and the cycles below run from the controller's start"
                     " pulse to its done. All five controllers start together.\n")
        output.write("# Start: with no chunk in flight and the south ports quiet, write 1 to CONTROL (0x08). Four mgmt_clk cycles"
                     " after its reg_ack, STATUS (0x04) shows bit 1 for a run or bit 4 for a refused start.\n")
        output.write("# Result: once STATUS bit 1 has fallen, bit 2 is set and bit 3 tells a pass. BIST_FAIL0 (0x0C) and"
                     " BIST_FAIL1 (0x10) then hold a 1 for each macro that failed.\n")
        output.write("\t".join(["macro", "instance", "cell", "engine", "role", "controller", "fail_register", "fail_bit",
                                "words", "cycles"]) + "\n")
        for number, row in enumerate(rows):
            output.write("\t".join([str(number)] + row) + "\n")
    print(f"bist map: {len(rows)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
