#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CHAINS = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Failure(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def parse_netlist(path, top):
    """Instances of the top module as {name: (master, {pin: net})}; a bus pin's net is None."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = {}
    position = 0
    inside = False
    while position < len(stream):
        token = stream[position]
        if not inside:
            if token == "module" and stream[position + 1] == top:
                inside = True
                position = stream.index(";", position) + 1
            else:
                position += 1
            continue
        if token == "endmodule":
            return instances
        end = stream.index(";", position)
        statement = stream[position:end]
        position = end + 1
        if statement[0] in ("input", "output", "inout", "wire"):
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise Failure(f"unparsed statement in {path}: {' '.join(statement[:12])}")
        master, name = statement[0], statement[1]
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise Failure(f"unparsed connection of {name}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            close = index + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(body[close], 0)
                close += 1
            connection = body[index + 3:close - 1]
            if len(connection) == 1:
                pins[pin] = connection[0]
            elif len(connection) == 4 and connection[1] == "[" and connection[3] == "]":
                pins[pin] = f"{connection[0]}[{connection[2]}]"
            else:
                pins[pin] = None
            index = close
        instances[name] = (master, pins)
    raise Failure(f"module {top} not found or not closed in {path}")


def is_buffer(master):
    return re.match(r"(BUF|HB|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return re.match(r"D[HL]L", master) is not None


def trace_chains(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                loads[net].append((name, master, pin))

    def next_element(net):
        # follow buffers and inverters to the one scan input on this net
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append(("port", int(match.group(1)), parity))
            for name, master, pin in loads[current]:
                if pin == "A" and (is_buffer(master) or is_inverter(master)):
                    output = instances[name][1].get("Y")
                    if output is not None:
                        pending.append((output, parity ^ is_inverter(master)))
                elif pin == "SI" and is_scan_flop(master):
                    found.append(("flop", name, parity))
                elif pin == "D" and is_latch(master):
                    found.append(("latch", name, parity))
        return found

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        lockups = 0
        parity = 0
        while True:
            found = next_element(net)
            if len(found) != 1:
                raise Failure(f"chain {chain} after {len(flops)} flops: net {net} reaches "
                              f"{len(found)} scan inputs")
            kind, target, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                if target != chain:
                    raise Failure(f"chain {chain} ends on scan_out[{target}]")
                break
            if kind == "latch":
                lockups += 1
                net = instances[target][1].get("Q")
            else:
                if target in flops:
                    raise Failure(f"chain {chain} loops at {target}")
                flops.append(target)
                parity ^= 1
                net = instances[target][1].get("QN")
            if net is None:
                raise Failure(f"chain {chain}: {target} has no output net")
        chains.append((flops, lockups, parity))
    return chains


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def cell_models(work, timeout):
    libraries = []
    for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        for flavor in ("LVT", "SLVT", "RVT"):
            found = sorted(glob.glob(f"{LIBRARY}/asap7sc7p5t_{family}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {family} {flavor} library in {LIBRARY}")
            libraries.append(found[-1])
    # the clock gate has no Liberty function, so its model is the project's own
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"],
        os.path.join(work, "yosys.log"), timeout)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan"))
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    instances = parse_netlist(arguments.netlist, "ladysmith_lin")
    chains = trace_chains(instances)
    scan_flops = {name for name, (master, _) in instances.items() if is_scan_flop(master)}
    on_chains = [flop for flops, _, _ in chains for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        raise Failure("a scan flop sits on two chains")
    if set(on_chains) != scan_flops:
        raise Failure(f"{len(scan_flops - set(on_chains))} of {len(scan_flops)} scan flops on no chain")
    for chain, (flops, lockups, parity) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops, {lockups} lockup latches, "
              f"{'inverting' if parity else 'non-inverting'}")

    models = cell_models(arguments.work, arguments.timeout)

    # taps, fillers and decaps have no signal pins, so they get empty modules
    connected = {master for master, pins in instances.values() if pins}
    physical = sorted({master for master, _ in instances.values()} - connected)
    stubs = os.path.join(arguments.work, "physical_cells.v")
    with open(stubs, "w") as handle:
        for master in physical:
            handle.write(f"module {master} ();\nendmodule\n")
    objects = os.path.join(arguments.work, "obj")
    sources = [models, stubs, os.path.join(ROOT, "tests/scan/icg_model.sv"),
               *sorted(glob.glob(os.path.join(ROOT, "sim/*.sv"))),
               arguments.netlist, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]
    run(["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
         "--Mdir", objects, "-o", "scan_shift_tb", *sources],
        os.path.join(arguments.work, "verilator.log"), arguments.timeout)

    plusargs = []
    for chain, (flops, _, parity) in enumerate(chains):
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={parity}"]
    log = os.path.join(arguments.work, "simulation.log")
    run([os.path.join(objects, "scan_shift_tb"), *plusargs], log, arguments.timeout)

    results = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches", line)
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    failed = 0
    for chain, (flops, _, _) in enumerate(chains):
        if chain not in results:
            raise Failure(f"no result for chain {chain} in {log}")
        length, compared, mismatches = results[chain]
        if length != len(flops) or compared < length or mismatches:
            failed += 1
        print(f"chain {chain}: shifted through {length} flops, {compared} bits compared, "
              f"{mismatches} mismatches")
    total = sum(results[chain][2] for chain in results)
    if failed:
        print(f"scan shift: FAIL, {failed} of {CHAINS} chains, {total} mismatches")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains, {len(on_chains)} flops, 0 mismatches")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(1)
