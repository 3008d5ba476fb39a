#!/usr/bin/env python3
# Fan-in cones of the changed registers, as a patch for the routed database

import argparse
import collections
import gzip
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--changed", required=True, help="list from eco_changed_registers.py")
parser.add_argument("--layout-netlist", required=True, help="netlist written from the base database")
parser.add_argument("--base-registers", required=True, help="register record of the base synthesis")
parser.add_argument("--eco-netlist", required=True, help="netlist of the changed RTL")
parser.add_argument("--eco-registers", required=True, help="register record of the changed RTL's synthesis")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
parser.add_argument("--patterns", type=int, default=512, help="random patterns in each of five biases")
parser.add_argument("--out", required=True, help="Tcl patch")
args = parser.parse_args()

# Pins that drive, by kit cell function; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def is_output(pin):
    return re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS


def fail(text):
    sys.exit(f"eco_cones: {text}")


def function(master):
    match = re.fullmatch(r"(.*?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(?:L|SL|R)", master)
    return match.group(1) if match else master


def is_buffer(master):
    return function(master) in {"BUF", "HB1", "HB2", "HB3", "HB4"}


def is_register(master):
    return function(master) in {"DFFHQN", "SDFH"}


# Flat structural netlist: cells with their pins' nets, and port directions
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    cells = {}
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"cannot read the statement '{statement[:80]}' of {path}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # a bus, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit[1:] if bit.startswith("\\") else bit
            elif net:
                pins[pin] = net[1:] if net.startswith("\\") else net
        cells[name[1:] if name.startswith("\\") else name] = (master, pins)
    return ports, cells


def drivers_of(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


# Cells that the RTL instantiates keep their names, the others get numbers
def is_named(instance):
    return re.fullmatch(r"_\d+_", instance) is None


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        source, fate, instance, pin, polarity, detail = line.rstrip("\n").split("\t")
        if fate == "kept":
            registers[source] = (instance, pin, polarity, detail)
    return registers


print("eco_cones: reading the netlists", flush=True)
layout_ports, layout_cells = read_netlist(args.layout_netlist)
eco_ports, eco_cells = read_netlist(args.eco_netlist)
layout_drivers, layout_loads = drivers_of(layout_cells)
eco_drivers, eco_loads = drivers_of(eco_cells)
base_registers = read_registers(args.base_registers)
eco_registers = read_registers(args.eco_registers)
eco_register_source = {instance: source for source, (instance, *_) in eco_registers.items()}

changed, new, removed, outputs = [], [], [], []
for line in open(args.changed):
    kind, name = line.split()
    {"changed": changed, "new": new, "removed": removed, "output": outputs}[kind].append(name)
if removed:
    fail(f"removed registers are not handled: {' '.join(removed)}")
for name in changed + new:
    if name not in eco_registers:
        fail(f"register {name} is not in the register record {args.eco_registers}")
for name in changed:
    if name not in base_registers or base_registers[name][0] not in layout_cells:
        fail(f"register {name} is not in the base database")


# The logical signal of a layout net, behind the buffers that repair added
def root(net):
    while net in layout_drivers:
        instance, pin = layout_drivers[net]
        master, pins = layout_cells[instance]
        if not is_buffer(master):
            break
        net = pins["A"]
    return net


# Output functions of the kit's cells, as Python expressions on bit vectors
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


functions = read_functions(args.lib)
compiled = {}


def evaluate(master, pin, values):
    key = (master, pin)
    if key not in compiled:
        expression = functions[master][pin]
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        compiled[key] = (names, eval(f"lambda {', '.join(names)}: {expression}"))
    names, function_code = compiled[key]
    return function_code(*(values[name] for name in names)) & MASK


# Random values for every leaf that both netlists share: register outputs by register
# name, input ports and the outputs of macros and clock gates by name. Five biases
# exercise wide AND and OR trees as well as balanced logic.
WIDTH = 5 * args.patterns
MASK = (1 << WIDTH) - 1
generator = random.Random(1)
leaf_values = {}


def leaf(key):
    if key not in leaf_values:
        parts = []
        for bias in range(5):
            words = [generator.getrandbits(args.patterns) for _ in range(4)]
            parts.append([words[0], words[0] & words[1], words[0] | words[1],
                          words[0] & words[1] & words[2] & words[3], words[0] | words[1] | words[2] | words[3]][bias])
        leaf_values[key] = sum(part << (index * args.patterns) for index, part in enumerate(parts))
    return leaf_values[key]


def simulate(cells, drivers, ports, register_source):
    values = {}
    for net, direction in ports.items():
        if direction == "input":
            values[net] = leaf(("port", net))
    pending = []
    for name, (master, pins) in cells.items():
        if function(master).startswith(("FILLER", "TAPCELL")):
            continue
        outputs = [pin for pin in pins if is_output(pin)]
        if not outputs:
            continue
        combinational = master in functions and all(pin in functions[master] and functions[master][pin] not in ("IQN", "IQ")
                                                    for pin in outputs)
        if not combinational:
            for pin in outputs:
                if is_register(master) and name in register_source:
                    values[pins[pin]] = leaf(("register", register_source[name], pin))
                else:
                    values[pins[pin]] = leaf(("cell", name, pin))
        else:
            pending.append(name)
    # evaluate the gates inputs first, without recursion
    done = set()
    for root_cell in pending:
        stack = [root_cell]
        while stack:
            name = stack[-1]
            if name in done:
                stack.pop()
                continue
            master, pins = cells[name]
            waiting = [drivers[net][0] for pin, net in pins.items() if not is_output(pin)
                       and net not in values and net in drivers and drivers[net][0] not in done]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not is_output(pin)}
            for pin, net in pins.items():
                if is_output(pin):
                    values[net] = evaluate(master, pin, inputs)
            done.add(name)
            stack.pop()
    return values


print("eco_cones: simulating both netlists on the same random leaves", flush=True)
base_register_source = {instance: source for source, (instance, *_) in base_registers.items()}
layout_values = simulate(layout_cells, layout_drivers, layout_ports, base_register_source)
eco_values = simulate(eco_cells, eco_drivers, eco_ports, eco_register_source)

# Nets of the changed netlist that a new register reaches through logic can match no
# layout net, however rarely they differ from one. A read-back mux, for one, differs
# from the old one only at its own address, which random values seldom hit.
follows_new = set()
front = [eco_cells[eco_registers[name][0]][1]["QN"] for name in new]
while front:
    net = front.pop()
    if net in follows_new:
        continue
    follows_new.add(net)
    for instance, pin in eco_loads.get(net, []):
        master, pins = eco_cells[instance]
        if not is_register(master):
            front.extend(output for output_pin, output in pins.items() if is_output(output_pin))
print(f"eco_cones: {len(follows_new)} nets of the changed netlist follow a new register", flush=True)

# Layout nets by value, the net ahead of any buffers first. A value that is nearly
# constant matches many unrelated nets, so such nets are copied, never reused.
def balanced(value):
    ones = bin(value).count("1")
    return 32 <= ones <= WIDTH - 32


by_value = {}
for net in sorted(layout_values, key=lambda net: net != root(net)):
    value = layout_values[net]
    if balanced(value):
        by_value.setdefault(value, net)


# Map each net of the changed netlist to a layout net where one carries the same value
mapped = {}
new_flops = {eco_registers[name][0]: name for name in new}


def map_net(net):
    if net in mapped:
        return mapped[net]
    result = None
    if net in eco_ports:
        if eco_ports[net] == "input" and net in layout_ports:
            result = net
    elif net in eco_drivers:
        instance, pin = eco_drivers[net]
        master, pins = eco_cells[instance]
        if is_register(master):
            source = eco_register_source.get(instance)
            if source in base_registers:
                base_instance, base_pin, base_polarity, _ = base_registers[source]
                _, eco_pin, eco_polarity, _ = eco_registers[source]
                if (base_pin, base_polarity) != (eco_pin, eco_polarity):
                    fail(f"register {source} has output {base_pin} {base_polarity} in the base and {eco_pin} {eco_polarity} now")
                result = layout_cells[base_instance][1]["QN"]
        elif is_named(instance) and instance in layout_cells and function(layout_cells[instance][0]) == function(master):
            # a cell that the RTL instantiates by name, such as a macro or a clock gate
            result = layout_cells[instance][1].get(pin)
        elif net in eco_values and net not in follows_new:
            result = by_value.get(eco_values[net])
    mapped[net] = result
    return result


sys.setrecursionlimit(100000)

# Copy the cones back to mapped nets, the registers and the ports
copied = {}
new_nets = {}
order = []


def net_reference(net):
    signal = map_net(net)
    if signal is not None:
        return f"db {signal}"
    # a buffer of the new netlist is left out
    if net in eco_drivers and net not in new_nets:
        instance, pin = eco_drivers[net]
        master, pins = eco_cells[instance]
        if is_buffer(master) and instance not in new_flops:
            return net_reference(pins["A"])
    if net not in new_nets:
        new_nets[net] = f"eco_net_{len(new_nets) + 1}"
    if net in eco_drivers:
        instance, _ = eco_drivers[net]
        if instance not in new_flops:
            copy_cell(instance)
    elif net in eco_ports:
        fail(f"port {net} of the changed netlist is not an input of the base database")
    else:
        fail(f"net {net} of the changed netlist has no driver")
    return f"new {new_nets[net]}"


def copy_cell(instance):
    if instance in copied:
        return
    master, pins = eco_cells[instance]
    if is_register(master) or (is_named(instance) and instance in layout_cells):
        fail(f"the cone reaches {instance} ({master}), which is neither new logic nor a leaf")
    copied[instance] = None
    connections = []
    for pin, net in sorted(pins.items()):
        connections.append([pin] + net_reference(net).split())
    copied[instance] = (f"eco_cell_{len(order) + 1}", master, connections)
    order.append(instance)


endpoints = []
for name in changed:
    eco_instance = eco_registers[name][0]
    endpoints.append(("register", name, base_registers[name][0], "D", net_reference(eco_cells[eco_instance][1]["D"])))
flops = []
for name in new:
    eco_instance = eco_registers[name][0]
    master, pins = eco_cells[eco_instance]
    size = re.fullmatch(r"DFFHQNx(\d+)_ASAP7_75t_L", master)
    if not size:
        fail(f"new register {name} is a {master}, which has no scan twin")
    # the unit's registers on the same clock gate, or on the free clock, are the candidates to sit beside
    gate = eco_drivers.get(pins["CLK"], (None,))[0]
    unit = name.rsplit(".", 1)[0] if "." in name else ""
    flops.append((name, eco_instance, f"SDFHx{size.group(1)}_ASAP7_75t_L", net_reference(pins["D"]),
                  net_reference(pins["QN"]) if "QN" in pins else "none", gate or "", unit))
for name in outputs:
    match = re.fullmatch(r"pin:(.*)/(\w+)\[(\d+)\]", name)
    if not match:
        fail(f"changed output {name} is not a cell pin, which is not handled")
    instance, pin, index = match.groups()
    if instance not in layout_cells or instance not in eco_cells:
        fail(f"changed pin {name} has no cell in both netlists")
    bus = f"{pin}[{index}]"
    eco_pin = bus if bus in eco_cells[instance][1] else pin
    endpoints.append(("pin", name, instance, eco_pin, net_reference(eco_cells[instance][1][eco_pin])))

# Registers beside which a new one can sit: same unit and same clock source in the layout
def clock_source(net):
    while net in layout_drivers:
        instance, _ = layout_drivers[net]
        master = layout_cells[instance][0]
        if not is_buffer(master) and function(master) not in {"CKINVDC", "INV"}:
            return instance
        net = layout_cells[instance][1]["A"]
    return net


# A unit without old registers on that clock, such as a new synchronizer, takes its
# parent unit's
candidates = {}
for name, eco_instance, master, d, qn, gate, unit in flops:
    wanted = gate if gate else eco_cells[eco_instance][1]["CLK"]
    members = []
    scope = unit
    while not members:
        for source, (instance, *_ ) in base_registers.items():
            if (not scope or source.startswith(scope + ".")) and instance in layout_cells:
                if clock_source(layout_cells[instance][1]["CLK"]) == wanted:
                    members.append(instance)
        if not scope:
            break
        scope = scope.rsplit(".", 1)[0] if "." in scope else ""
    if not members:
        fail(f"new register {name} has no register on clock {wanted} to sit beside")
    candidates[name] = members


def quote(text):
    return "{" + text + "}"


with open(args.out, "w") as handle:
    handle.write("# ECO patch cells\n")
    handle.write("set eco_cells {\n")
    for instance in order:
        cell_name, master, connections = copied[instance]
        pins = " ".join("{" + " ".join(quote(part) for part in connection) + "}" for connection in connections)
        handle.write(f"    {{{cell_name} {master} {quote(instance)} {{{pins}}}}}\n")
    handle.write("}\n\n# Endpoints to reconnect\nset eco_endpoints {\n")
    for kind, name, instance, pin, reference in endpoints:
        handle.write(f"    {{{kind} {quote(name)} {quote(instance)} {pin} {{{' '.join(quote(part) for part in reference.split())}}}}}\n")
    handle.write("}\n\n# New registers\nset eco_flops {\n")
    for name, eco_instance, master, d, qn, gate, unit in flops:
        d_reference = " ".join(quote(part) for part in d.split())
        qn_reference = " ".join(quote(part) for part in qn.split())
        members = " ".join(quote(member) for member in candidates[name])
        handle.write(f"    {{{quote(name)} {quote(eco_instance)} {master} {{{d_reference}}} {{{qn_reference}}} {{{members}}}}}\n")
    handle.write("}\n")

print(f"eco_cones: {len(changed)} changed and {len(new)} new registers, {len(outputs)} changed cell pins")
print(f"eco_cones: {len(order)} cells copied, {len(new_nets)} new nets, "
      f"{sum(1 for value in mapped.values() if value is not None)} nets found in the layout")
cell_mix = collections.Counter(function(copied[instance][1]) for instance in order)
print("eco_cones: copied cells " + ", ".join(f"{count} {kind}" for kind, count in sorted(cell_mix.items())))
