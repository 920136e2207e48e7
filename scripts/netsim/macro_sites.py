#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import cell_outputs, read_netlist

ROLES = [(rf"u_hash_bank_{bank}\.u_macro", bank) for bank in range(4)]
ROLES += [(rf"u_history_bank_{bank}\.u_macro", 4 + bank) for bank in range(4)]
ROLES += [(r"u_output_fifo\.u_macro", 8)]
SHAPES = {"fakeregfile_128x64": (128, 64, 7), "fakeregfile_32x46": (32, 46, 5)}


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def bit_reference(bit):
    name, index = bit
    return identifier(name) if index is None else f"{identifier(name)}[{index}]"


def net_loads(module, outputs):
    """Net bits to the input pins that they reach."""
    loads = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for bit in bits:
                if bit[0] != "const":
                    loads.setdefault(bit, []).append((master, name, pin))
    return loads


def find_macros(top, engine):
    """Fail bit to (path, instance, master, pins, parent module, parent path) for all 37 macros."""
    engine_macros = {}
    for master, name, pins in engine.instances:
        if master not in SHAPES:
            continue
        for pattern, index in ROLES:
            if re.fullmatch(pattern, name):
                engine_macros[index] = (name, master, pins)
    found = {}
    for master, name, pins in top.instances:
        copy = re.fullmatch(r"u_engine(\d)", name)
        if master == "cce_engine" and copy:
            for index, (macro, macro_master, macro_pins) in engine_macros.items():
                found[9 * int(copy.group(1)) + index] = (f"dut.{name}.{identifier(macro)}", macro, macro_master,
                                                         macro_pins, engine, f"dut.{name}")
        elif master == "fakeregfile_32x46" and re.fullmatch(r"u_offset_table\.u_macro", name):
            found[36] = (f"dut.{identifier(name)}", name, master, pins, top, "dut")
    return found


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--engine", required=True)
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--output", required=True)
    options = arguments.parse_args()

    top_netlist = read_netlist([options.top])
    engine_netlist = read_netlist([options.engine])
    if "cce_top" not in top_netlist.modules or "cce_engine" not in engine_netlist.modules:
        print("error: cce_top or cce_engine is missing from the netlists")
        return 1
    top = top_netlist.modules["cce_top"]
    engine = engine_netlist.modules["cce_engine"]
    macros = find_macros(top, engine)
    missing = sorted(set(range(37)) - set(macros))
    if missing:
        print(f"error: no macro found for fail bits {missing}")
        return 1
    outputs = cell_outputs(options.models)
    outputs["cce_engine"] = {port for port, direction in engine.direction.items() if direction == "output"}
    loads = {id(top): net_loads(top, outputs), id(engine): net_loads(engine, outputs)}

    cells = []
    deposits = []
    forces = []
    shapes = []
    shared = []
    for index in range(37):
        path, instance, master, pins, parent, parent_path = macros[index]
        depth, width, address_bits = SHAPES[master]
        shapes.append(f"      {index}: macro_shape = '{{{depth}, {width}}};")
        # a stuck cell is written back on every falling edge, between the macro's writes and reads on the rising one
        cells.append(f"        {index}: {path}.memory[fault_word][fault_bit] = fault_value;")
        deposits.append(f"    {path}.rdata_out = {width}'(read_pattern(seed, {index}));")

        # address lines are forced on the net that reaches the pin, because an input port cannot be forced.
        # A net that also reaches other pins is listed, so a case on it fails instead of faulting two macros.
        for pin, port in (("raddr_in", 0), ("waddr_in", 1)):
            bits = pins[pin]
            if len(bits) != address_bits:
                print(f"error: {path}.{pin} has {len(bits)} bits, not {address_bits}")
                return 1
            for position, bit in enumerate(bits):
                address_bit = address_bits - 1 - position
                key = 64 * index + 32 * port + address_bit
                site = f"{parent_path}.{instance}.{pin}[{address_bit}]"
                if bit[0] == "const":
                    shared.append(f"      {key}: address_site = \"{site} is tied\";")
                    continue
                others = [load for load in loads[id(parent)].get(bit, []) if load != (master, instance, pin)]
                if others:
                    names = ", ".join(f"{name}.{load_pin}" for _, name, load_pin in others[:4])
                    net_name = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
                    shared.append(f"      {key}: address_site = \"{site} net {net_name} also reaches {names}\";")
                net = f"{parent_path}.{bit_reference(bit)}"
                forces.append(f"      {key}: force {net} = fault_value;")

    with open(options.output, "w") as output:
        output.write(f"// written by scripts/netsim/macro_sites.py from {options.top} and {options.engine}\n\n")
        output.write("function automatic logic [1:0][31:0] macro_shape(input int macro);\n")
        output.write("  case (macro)\n" + "\n".join(shapes) + "\n      default: macro_shape = '0;\n  endcase\n")
        output.write("endfunction\n\n")
        output.write("always @(negedge core_clk)\n  if (cell_fault)\n    case (fault_macro)\n")
        output.write("\n".join(cells) + "\n        default: ;\n    endcase\n\n")
        output.write("function automatic string address_site(input int key);\n  address_site = \"\";\n  case (key)\n")
        output.write("\n".join(shared) + "\n      default: ;\n  endcase\nendfunction\n\n")
        output.write("task automatic force_address(input int key);\n  case (key)\n")
        output.write("\n".join(forces) + "\n      default: fail($sformatf(\"no address line %0d to force\", key));\n")
        output.write("  endcase\nendtask\n\n")
        output.write("task automatic set_read_data(input int seed);\n")
        output.write("\n".join(deposits) + "\nendtask\n")
    print(f"macro sites: 37 macros, {len(forces)} address lines, {len(shared)} shared or tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
