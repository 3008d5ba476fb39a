#!/usr/bin/env python3
# Changed registers between two RTL copies

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", nargs="+", required=True, help="base RTL files")
parser.add_argument("--eco", nargs="+", required=True, help="changed RTL files")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty views of the instantiated cells and macros")
parser.add_argument("--top", default="odc")
parser.add_argument("--out", required=True, help="work folder")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def run_yosys(script, log):
    path = os.path.join(args.out, log + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    # abc and the SAT solver hang on a long TMPDIR
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.out, log + ".log"), path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        sys.exit(f"changed_registers: yosys failed on {path}:\n{result.stderr[-2000:]}")


# Elaborate both copies flat, each register cell named after the variable it drives
def elaborate(name, files):
    libs = "".join(f"read_liberty -lib {lib}\n" for lib in args.lib)
    run_yosys(f"""{libs}read_slang --top {args.top} {' '.join(files)}
hierarchy -top {args.top}
proc
rename -wire t:$dff
flatten
opt_clean
write_json {args.out}/{name}.json
""", name + "_read")
    with open(os.path.join(args.out, name + ".json")) as handle:
        return json.load(handle)["modules"][args.top]


# Name each bit of a register cell, such as u_chase.entry_q[3]
def register_bits(cell_name, width):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)(?::(\d+))?\])?\$dff(?:_\d+)?", cell_name)
    if not match:
        sys.exit(f"changed_registers: cannot read the register cell name {cell_name}")
    variable, high, low = match.groups()
    if high is None:
        if width == 1:
            return [variable]
        return [f"{variable}[{bit}]" for bit in range(width)]
    low = int(low if low is not None else high)
    return [f"{variable}[{low + bit}]" for bit in range(width)]


# Cut every register and instance: register outputs and instance outputs become inputs,
# register inputs and instance inputs become outputs, and only ports keep a name
def cut(module):
    ports = {}
    registers = {}
    constants = {}
    for name, port in module["ports"].items():
        ports[f"port:{name}"] = port
    for name, cell in module["cells"].items():
        if cell["type"] == "$dff":
            bits = register_bits(name, len(cell["connections"]["Q"]))
            clock = cell["connections"]["CLK"][0]
            for index, bit in enumerate(bits):
                registers[bit] = clock
                ports[f"q:{bit}"] = {"direction": "input", "bits": [cell["connections"]["Q"][index]]}
                ports[f"d:{bit}"] = {"direction": "output", "bits": [cell["connections"]["D"][index]]}
        elif not cell["type"].startswith("$"):
            for pin, bits in cell["connections"].items():
                direction = "output" if cell["port_directions"][pin] == "input" else "input"
                for index, bit in enumerate(bits):
                    ports[f"pin:{name}/{pin}[{index}]"] = {"direction": direction, "bits": [bit]}
        else:
            continue
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"].startswith("$") and cell["type"] != "$dff"}
    # A cut output that is a constant is compared here, since a port cannot hold one
    for name in list(ports):
        port = ports[name]
        if port["direction"] == "output" and isinstance(port["bits"][0], str):
            constants[name] = port["bits"][0]
            del ports[name]
    netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}} for name, port in ports.items()}
    cut_module = {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}
    return cut_module, registers, constants


print("changed_registers: elaborating the base RTL", flush=True)
base, base_registers, base_constants = cut(elaborate("base", args.base))
print("changed_registers: elaborating the changed RTL", flush=True)
eco, eco_registers, eco_constants = cut(elaborate("eco", args.eco))

# Outputs of one copy only are changed by definition, and each copy takes the other's
# inputs, since equiv_make matches ports by name
only_outputs = set()
for one, other in ((base, eco), (eco, base)):
    for name, port in list(one["ports"].items()):
        if name in other["ports"]:
            continue
        if port["direction"] == "output":
            only_outputs.add(name)
            del one["ports"][name]
            del one["netnames"][name]
        else:
            other["ports"][name] = {"direction": "input", "bits": [f"extra:{name}"]}
for module in (base, eco):
    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(bits) + 1
    for name, port in module["ports"].items():
        if isinstance(port["bits"][0], str) and port["bits"][0].startswith("extra:"):
            port["bits"] = [next_bit]
            module["netnames"][name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            next_bit += 1

# Hash each output's cone, cell by cell down to the cut inputs. Equal hashes mean equal
# cones, so only outputs whose hashes differ go to the SAT proof, which takes hours on
# the whole block.
def cone_hashes(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][pin]):
                    drivers[bit] = (name, pin, index)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            drivers[port["bits"][0]] = name
    cell_hash = {}

    def bit_hash(bit):
        if isinstance(bit, str):
            return hash(("const", bit))
        driver = drivers.get(bit)
        if driver is None:
            return hash(("undriven",))
        if isinstance(driver, str):
            return hash(("input", driver))
        return hash((cell_hash[driver[0]], driver[1], driver[2]))

    # Visit cells inputs first, without recursion
    for root in module["cells"]:
        stack = [root]
        while stack:
            name = stack[-1]
            if name in cell_hash:
                stack.pop()
                continue
            cell = module["cells"][name]
            waiting = []
            for pin, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for bit in cell["connections"][pin]:
                    driver = drivers.get(bit)
                    if isinstance(driver, tuple) and driver[0] not in cell_hash:
                        waiting.append(driver[0])
            if waiting:
                stack.extend(waiting)
                continue
            inputs = tuple((pin, tuple(bit_hash(bit) for bit in cell["connections"][pin]))
                           for pin in sorted(cell["port_directions"]) if cell["port_directions"][pin] == "input")
            cell_hash[name] = hash((cell["type"], tuple(sorted(cell["parameters"].items())), inputs))
            stack.pop()
    return {name: bit_hash(port["bits"][0]) for name, port in module["ports"].items() if port["direction"] == "output"}


base_hashes = cone_hashes(base)
eco_hashes = cone_hashes(eco)
suspects = sorted(name for name in base_hashes if base_hashes[name] != eco_hashes.get(name))
print(f"changed_registers: {len(base_hashes) - len(suspects)} of {len(base_hashes)} outputs have equal cones, "
      f"{len(suspects)} go to the proof", flush=True)
for module in (base, eco):
    for name in list(module["ports"]):
        if module["ports"][name]["direction"] == "output" and name not in suspects:
            del module["ports"][name]
            del module["netnames"][name]
with open(os.path.join(args.out, "cut.json"), "w") as handle:
    json.dump({"modules": {"gold": base, "gate": eco}}, handle)

# Prove the rest, with every register cut
proof = f"""read_json {args.out}/cut.json
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -o {args.out}/equiv_status.txt equiv_status
"""
unproven = set()
if suspects:
    run_yosys(proof, "equiv")
    with open(os.path.join(args.out, "equiv_status.txt")) as handle:
        status = handle.read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not summary:
        sys.exit("changed_registers: no summary in the equiv_status output")
    for line in status.splitlines():
        match = re.match(r"\s*Unproven \$equiv \S+: \\?(\S+) \\?(\S+)", line)
        if match:
            unproven.add(re.sub(r"_gold$", "", match.group(1)))
    if len(unproven) != int(summary.group(3)):
        sys.exit(f"changed_registers: read {len(unproven)} unproven outputs, equiv_status counts {summary.group(3)}")


print(f"changed_registers: {len(base_registers)} and {len(eco_registers)} register bits, {len(base_hashes)} outputs compared")

# Changed: unproven outputs, constants that differ, and outputs of one copy only
changed = set(unproven)
for name in set(base_constants) | set(eco_constants):
    if base_constants.get(name) != eco_constants.get(name):
        changed.add(name)
changed |= only_outputs
new_registers = sorted(set(eco_registers) - set(base_registers))
removed_registers = sorted(set(base_registers) - set(eco_registers))
changed_registers = sorted({name[2:] for name in changed if name.startswith("d:")} - set(new_registers) - set(removed_registers))
other_outputs = sorted(name for name in changed if not name.startswith("d:"))

with open(os.path.join(args.out, "changed_registers.txt"), "w") as handle:
    for name in changed_registers:
        handle.write(f"changed {name}\n")
    for name in new_registers:
        handle.write(f"new {name}\n")
    for name in removed_registers:
        handle.write(f"removed {name}\n")
    for name in other_outputs:
        handle.write(f"output {name}\n")
print(f"changed_registers: {len(suspects)} outputs proved, {len(suspects) - len(unproven)} equal, {len(unproven)} not")
for name in changed_registers:
    print(f"changed_registers: changed {name}")
for name in new_registers:
    print(f"changed_registers: new {name}")
for name in removed_registers:
    print(f"changed_registers: removed {name}")
for name in other_outputs:
    print(f"changed_registers: changed output {name}")
print(f"changed_registers: {len(changed_registers)} changed, {len(new_registers)} new, {len(removed_registers)} removed registers, "
      f"{len(other_outputs)} other changed outputs")
