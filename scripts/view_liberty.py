#!/usr/bin/env python3

import argparse
import re
import sys

DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
OUTPUT_ARCS = {"rising_edge", "falling_edge", "combinational"}


def read_arcs(path):
    arcs = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            output, source, edge, *delays = fields
            arcs[(output, source, edge)] = tuple(None if delay == "none" else float(delay) for delay in delays)
    return arcs


def arc_shifts(flat, view):
    shifts = {}
    for key in sorted(set(flat) | set(view)):
        if key not in flat or key not in view:
            side = "flat timing" if key not in flat else "the view"
            sys.exit(f"arc {' '.join(key)} has no path in {side}")
        if [delay is None for delay in flat[key]] != [delay is None for delay in view[key]]:
            sys.exit(f"arc {' '.join(key)} is timed one way only in flat timing or in the view")
        shifts[key] = tuple(None if f is None else f - v for f, v in zip(flat[key], view[key]))
    return shifts


def shift_values(text, shift):
    values = [float(value) + shift for value in text.split(",")]
    return ",".join(f"{value:.5f}" for value in values)


# write_timing_model gives every output arc the latest arrival, so each delay table is
# moved by the flat arrival less the arrival through the model, at the interface load.
# The late view takes the latest flat arrival and the early view the earliest. The
# load slope stays that of the port driver.
def write_view(model, shifts, side, library, path):
    tables = set()
    used = set()
    pin = None
    related = None
    kind = None
    table = None
    output_pin = False
    with open(path, "w") as out:
        for line in model:
            match = re.match(r'\s*library\s*\((.*)\)\s*\{', line)
            if match:
                line = line.replace(match.group(1), library, 1)
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin = match.group(1)
                output_pin = False
            if re.match(r"\s*direction\s*:\s*output\s*;", line):
                output_pin = True
            if re.match(r"\s*timing\(\)\s*\{", line):
                related = kind = table = None
            match = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                kind = match.group(1)
            match = re.match(r"\s*(\w+)\(", line)
            if match and match.group(1) in DELAY_TABLES:
                table = DELAY_TABLES[match.group(1)]
                if output_pin and kind in OUTPUT_ARCS:
                    tables.add((pin, related, table))
            elif match and match.group(1) not in ("values", "index_1"):
                table = None
            match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
            if match and table and output_pin and kind in OUTPUT_ARCS:
                key = (pin, related, table)
                if key in shifts:
                    used.add(key)
                    shift = shifts[key][side]
                    if shift is not None:
                        line = match.group(1) + shift_values(match.group(2), shift) + match.group(3)
            out.write(line)
    return tables, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("flat_arcs")
    parser.add_argument("view_arcs")
    parser.add_argument("--library", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    options = parser.parse_args()

    shifts = arc_shifts(read_arcs(options.flat_arcs), read_arcs(options.view_arcs))
    with open(options.model) as source:
        model = source.readlines()
    write_view(model, shifts, 1, options.library + "_early", options.early)
    tables, used = write_view(model, shifts, 0, options.library, options.late)

    # an output table left as written would give the early view the latest arrival
    for keys, problem in ((tables - used, "has no flat arc"), (set(shifts) - used, "has no delay table in the model")):
        if keys:
            sys.exit(f"{len(keys)} output arcs: {' '.join(sorted(keys)[0])} {problem}")
    largest = max(abs(shift) for pair in shifts.values() for shift in pair if shift is not None)
    print(f"{options.library}: {len(shifts)} output arcs moved to flat timing, largest move {largest:.1f} ps")


if __name__ == "__main__":
    main()
