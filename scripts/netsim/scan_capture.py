#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

from scan_chains import Level, cell_outputs, chain_ports, compare_map, is_buffer, is_inverter, next_stop, read_netlist


def trace(level, start_net, engines=None):
    """One chain as (register, inversions from the scan input to its SI), its total inversion and its listing."""
    members = []
    listed = []
    inversion = 0
    seen = set()
    net = start_net
    while True:
        stops, problems = next_stop(level, net, seen)
        if problems:
            raise ValueError(problems[0])
        if len(stops) != 1:
            raise ValueError(f"after {len(members)} registers the chain reaches {len(stops)} stops")
        kind, (name, pin, index), inverted = stops[0]
        inversion ^= inverted
        if kind == "port":
            return members, inversion, listed, index
        if kind == "flop":
            members.append((name, inversion))
            listed.append(name)
            inversion ^= 1
            net = level.net_of(name, "QN")
            continue
        engine_members, engine_inversion, engine_out = engines[index]
        members += [(f"{name}/{member}", inversion ^ polarity) for member, polarity in engine_members]
        listed.append(f"{name}/scan_in[{index}]")
        inversion ^= engine_inversion
        high, low = engines["range"]
        net = level.find(level.pins[name]["scan_out"][high - engine_out])


def clock_gates(level, prefix=""):
    """Each clock gate with the registers that its gated clock reaches through buffers, inverters and further gates."""
    gates = {}
    for name, master in level.masters.items():
        if not master.startswith("ICG"):
            continue
        registers = []
        pending = [level.net_of(name, "GCLK")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in level.loads.get(net, []):
                if load[0] == "port":
                    continue
                load_name, pin, _ = load
                load_master = level.masters[load_name]
                if load_master.startswith(("SDFH", "DFF")) and pin == "CLK":
                    registers.append(prefix + load_name)
                elif (is_buffer(load_master) or is_inverter(load_master)) and pin == "A" \
                        and "Y" in level.pins[load_name]:
                    pending.append(level.net_of(load_name, "Y"))
                elif load_master.startswith("ICG") and pin == "CLK":
                    pending.append(level.net_of(load_name, "GCLK"))
        gates[prefix + name] = registers
    return gates


def trace_all(top_path, engine_path, models):
    outputs = cell_outputs(models)
    engine_netlist = read_netlist([engine_path])
    top_netlist = read_netlist([top_path])
    top_netlist.modules["cce_engine"] = engine_netlist.modules["cce_engine"]
    engine = Level(engine_netlist.modules["cce_engine"], engine_netlist, outputs)
    engines = {"range": engine.module.range["scan_out"]}
    engine_listed = {}
    for index in chain_ports(engine.module, "scan_in"):
        members, inversion, listed, end = trace(engine, engine.find(("scan_in", index)))
        if end != index:
            raise ValueError(f"cce_engine scan_in[{index}] ends at scan_out[{end}]")
        engines[index] = (members, inversion, end)
        engine_listed[index] = listed
    top = Level(top_netlist.modules["cce_top"], top_netlist, outputs)
    chains = {}
    top_listed = {}
    for index in chain_ports(top.module, "scan_in"):
        members, inversion, listed, end = trace(top, top.find(("scan_in", index)), engines)
        if end != index:
            raise ValueError(f"cce_top scan_in[{index}] ends at scan_out[{end}]")
        chains[index] = {"members": members, "inversion": inversion}
        top_listed[index] = listed
    gates = clock_gates(top)
    for name, master in top.masters.items():
        if master == "cce_engine":
            gates.update(clock_gates(engine, f"{name}/"))
    return chains, engine_listed, top_listed, gates


def loaded_value(seed, register):
    return hashlib.blake2b(f"{seed}:{register}".encode(), digest_size=1).digest()[0] & 1


def load(options):
    try:
        chains, engine_listed, top_listed, gates = trace_all(options.top, options.engine, options.models)
    except (KeyError, ValueError, SyntaxError) as error:
        print(f"error: chain trace: {error}")
        return 1
    steps = max(len(chain["members"]) for chain in chains.values())
    seeds = list(range(options.seed, options.seed + options.loads))
    os.makedirs(options.output, exist_ok=True)
    for seed in seeds:
        vectors = [0] * steps
        for index, chain in chains.items():
            members = chain["members"]
            for position, (register, polarity) in enumerate(members):
                vectors[steps - 1 - position] |= (loaded_value(seed, register) ^ polarity) << index
        with open(os.path.join(options.output, f"load_{seed}.txt"), "w") as output:
            for vector in vectors:
                output.write(f"{vector:015x}\n")
    with open(os.path.join(options.output, "chains.json"), "w") as output:
        json.dump({"seeds": seeds, "steps": steps, "chains": chains, "engine_listed": engine_listed,
                   "top_listed": top_listed, "gates": gates}, output)
    registers = sum(len(chain["members"]) for chain in chains.values())
    print(f"scan capture: {len(chains)} chains traced in {options.top}, {registers} registers, {steps} shift cycles,"
          f" loads {seeds[0]} to {seeds[-1]}")
    return 0


def captured(folder, traced, seed):
    """Register to (chain, loaded value, captured value) for one load and its unload."""
    with open(os.path.join(folder, f"unload_{seed}.txt")) as source:
        vectors = [int(line, 16) for line in source.read().split()]
    if len(vectors) != traced["steps"]:
        raise ValueError(f"{folder}: {len(vectors)} unload cycles for load {seed}, {traced['steps']} expected")
    values = {}
    for index, chain in traced["chains"].items():
        members = chain["members"]
        for position, (register, polarity) in enumerate(members):
            bit = vectors[len(members) - 1 - position] >> int(index) & 1
            values[register] = (int(index), loaded_value(seed, register), bit ^ chain["inversion"] ^ polarity)
    return values


def compare(options):
    failures = []
    try:
        with open(os.path.join(options.final, "chains.json")) as source:
            final = json.load(source)
        with open(os.path.join(options.placed, "chains.json")) as source:
            placed = json.load(source)
        if final["seeds"] != placed["seeds"]:
            raise ValueError(f"loads {final['seeds']} and {placed['seeds']} differ")
        runs = [(seed, captured(options.final, final, seed), captured(options.placed, placed, seed))
                for seed in final["seeds"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("scan capture: FAIL, no unload to compare")
        return 1

    # the final chains against the scan maps
    failures += compare_map(options.engine_map, "cce_engine", {int(i): chain for i, chain in final["engine_listed"].items()})
    failures += compare_map(options.top_map, "cce_top", {int(i): chain for i, chain in final["top_listed"].items()})
    if len(final["chains"]) != 59:
        failures.append(f"{len(final['chains'])} chains traced in the final netlists, not 59")

    # registers of one netlist pair only
    final_registers = set(runs[0][1])
    placed_registers = set(runs[0][2])
    only_final = sorted(final_registers - placed_registers)
    only_placed = sorted(placed_registers - final_registers)
    for register in only_final[:10]:
        failures.append(f"{register} is in the final netlists only")
    for register in only_placed[:10]:
        failures.append(f"{register} is in the placed netlists only")
    if len(only_final) + len(only_placed) > 20:
        failures.append(f"{len(only_final)} registers in the final netlists only, {len(only_placed)} in the placed ones only")

    # captured values, register by register, for each load
    changed = {}
    mismatched = 0
    moved = 0
    opened = set()
    for seed, final_values, placed_values in runs:
        differ = {}
        count = 0
        for register, (chain, loaded, value) in final_values.items():
            if value != loaded:
                changed[chain] = changed.get(chain, 0) + 1
                count += 1
            if register in placed_values and placed_values[register][2] != value:
                differ.setdefault(chain, []).append(register)
        for chain in sorted(differ):
            registers = sorted(differ[chain])
            failures.append(f"load {seed}, scan_in[{chain}]: {len(registers)} registers captured otherwise than in the"
                            f" placed netlists, first {registers[0]}")
        mismatched += sum(len(registers) for registers in differ.values())
        moved += count

        # a gate whose functional enable is low in a load holds its registers in both netlist pairs
        for gate, registers in final["gates"].items():
            if any(final_values[register][1] != final_values[register][2] for register in registers if register in final_values):
                opened.add(gate)
        print(f"load {seed}: {count} registers changed by the capture, {sum(len(r) for r in differ.values())} differ"
              f" from the placed netlists")

    # every chain captures, and every gate reaches registers
    for chain in range(59):
        registers = sum(1 for value in runs[0][1].values() if value[0] == chain)
        print(f"scan_in[{chain}]: {registers} registers, {changed.get(chain, 0)} changes in {len(runs)} captures")
        if not changed.get(chain):
            failures.append(f"scan_in[{chain}]: no register changed in any capture")
    for gate, registers in sorted(final["gates"].items()):
        if not registers:
            failures.append(f"clock gate {gate} reaches no register")
        elif gate not in opened:
            print(f"clock gate {gate}: closed in every capture ({len(registers)} registers)")
    print(f"clock gates: {len(opened)} of {len(final['gates'])} passed a capture edge to a register that changed")

    for failure in failures:
        print(f"error: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan capture: {verdict}, {len(final_registers)} registers in {len(final['chains'])} chains, {len(runs)} loads,"
          f" {moved} register changes, {mismatched} differences from the placed netlists,"
          f" {len(opened)} of {len(final['gates'])} clock gates opened")
    return 1 if failures else 0


def main():
    arguments = argparse.ArgumentParser()
    commands = arguments.add_subparsers(dest="command", required=True)
    loading = commands.add_parser("load")
    loading.add_argument("--top", required=True)
    loading.add_argument("--engine", required=True)
    loading.add_argument("--models", nargs="+", required=True)
    loading.add_argument("--seed", type=int, default=1)
    loading.add_argument("--loads", type=int, default=8)
    loading.add_argument("--output", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--final", required=True)
    comparing.add_argument("--placed", required=True)
    comparing.add_argument("--top-map", required=True)
    comparing.add_argument("--engine-map", required=True)
    options = arguments.parse_args()
    return load(options) if options.command == "load" else compare(options)


if __name__ == "__main__":
    sys.exit(main())
