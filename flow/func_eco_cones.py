#!/usr/bin/env python3
"""Usage: func_eco_cones.py [--prefix PREFIX] NETLIST OUTPUT.tcl REGISTER...

Gate and net names of a new synthesis run collide with the database's own, so gates
keep their synthesized names behind PREFIX_ and nets behind PREFIX_net (PREFIX is eco
unless given; a second ECO on a database that holds the first one's cells takes
another). Registers keep theirs, for equivalence.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = set()
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", module, re.M):
        if direction == "input":
            ports.update(clean(name) for name in names.split(","))
    if re.search(r"^\s*assign\s", module, re.M):
        sys.exit("func_eco_cones: assign statements are not handled")
    cells = {}
    driver = {}
    for master, name, body in CELL.findall(module):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[clean(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (clean(name), pin)
    return ports, cells, driver


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    arguments = sys.argv[1:]
    prefix = "eco"
    if arguments[:1] == ["--prefix"]:
        prefix, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    netlist, output, registers = arguments[0], arguments[1], arguments[2:]
    ports, cells, driver = read_netlist(netlist)

    gates = {}
    leaves = {}

    # An inverter whose input comes from a gate stays in the cone as a gate of its own,
    # since a gate cannot be read inverted.
    def reads_gate(net, inverted):
        if re.sub(r"\[\d+\]$", "", net) in ports or net not in driver:
            return False
        name, _ = driver[net]
        master, pins = cells[name]
        if is_register(master):
            return False
        if master.startswith("BUF"):
            return reads_gate(pins["A"], inverted)
        if master.startswith("INV"):
            return reads_gate(pins["A"], not inverted)
        return inverted

    # a gate output, or a register or port with a polarity; buffers pass their input
    # on and inverter pairs cancel
    def source(net, inverted=False):
        if re.sub(r"\[\d+\]$", "", net) in ports:
            if inverted:
                sys.exit(f"func_eco_cones: inverted port {net}")
            return ("port", net, "Q")
        if net not in driver:
            sys.exit(f"func_eco_cones: net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if is_register(master):
            polarity = {"QN": "QN", "Q": "Q"}[pin]
            if inverted:
                polarity = "Q" if polarity == "QN" else "QN"
            return ("register", name, polarity)
        if master.startswith("BUF"):
            return source(pins["A"], inverted)
        if master.startswith("INV") and (inverted or not reads_gate(pins["A"], True)):
            return source(pins["A"], not inverted)
        if inverted:
            sys.exit(f"func_eco_cones: {name} ({master}) is read inverted")
        if name not in gates:
            gates[name] = (master, {})
            for pin, input_net in pins.items():
                if pin in OUTPUT_PINS:
                    gates[name][1][pin] = prefix + "_net" + input_net
                else:
                    gates[name][1][pin] = endpoint(input_net)
        return ("gate", prefix + "_net" + net, "")

    def endpoint(net):
        kind, name, polarity = source(net)
        if kind == "gate":
            return name
        leaf = f"{kind}:{name}:{polarity}"
        leaves[leaf] = (kind, name, polarity)
        return leaf

    # a register given without its cell suffix stands for every bit of that name
    def expand(register):
        if register in cells and is_register(cells[register][0]):
            return [register]
        found = sorted((name for name, (master, _) in cells.items() if is_register(master)
                        and re.fullmatch(re.escape(register) + r"(\[\d+\])?", name.split("$")[0])),
                       key=lambda name: [int(part) if part.isdigit() else part
                                         for part in re.split(r"(\d+)", name)])
        if not found:
            sys.exit(f"func_eco_cones: no register {register} in {netlist}")
        return found

    lines = []
    for register in [bit for name in registers for bit in expand(name)]:
        master, pins = cells[register]
        clock = pins["CLK"]
        lines.append(f"lappend ::eco_registers [list {{{register}}} {master} {clock} {{{endpoint(pins['D'])}}}]")
    for name, (master, pins) in sorted(gates.items()):
        pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
        lines.append(f"lappend ::eco_gates [list {{{prefix}_{name}}} {master} [list {pin_list}]]")
    for leaf in sorted(leaves):
        kind, name, polarity = leaves[leaf]
        lines.append(f"lappend ::eco_leaves [list {{{leaf}}} {kind} {{{name}}} {polarity}]")

    # every register of the new netlist, without the suffix of its flop type
    names = sorted({name.split("$")[0] for name, (master, _) in cells.items() if is_register(master)})
    lines.append("set ::eco_synth_registers [list " + " ".join("{%s}" % name for name in names) + "]")

    with open(output, "w") as handle:
        handle.write(f"# generated by flow/func_eco_cones.py from {netlist}\n")
        handle.write("set ::eco_registers {}\nset ::eco_gates {}\nset ::eco_leaves {}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"func_eco_cones: {len(registers)} registers, {len(gates)} gates, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
