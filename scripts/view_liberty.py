#!/usr/bin/env python3

import argparse
import re
import sys

DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
SLEW_TABLES = {"rise_transition": "rise", "fall_transition": "fall"}
OUTPUT_ARCS = {"rising_edge", "falling_edge", "combinational"}
SETUP_CHECKS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_CHECKS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
SLEW_TEMPLATE = "input_slew"
COMBINATIONAL_TEMPLATE = "input_slew_load"


def number(text):
    return None if text == "none" else float(text)


# {(output, source, rf): {(load, input slew): (latest, earliest, latest slew, earliest slew)}}
def read_arcs(path):
    arcs = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 9:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            output, source, edge, load, slew, *values = fields
            arcs.setdefault((output, source, edge), {})[(float(load), float(slew))] = tuple(number(value) for value in values)
    return arcs


# {port: {slew: (setup, hold)}} from the flat slacks at the interface loads,
# without derate, at each input slew
def read_input_slacks(paths):
    slacks = {}
    for path in paths:
        with open(path) as lines:
            condition = None
            rows = {}
            for line in lines:
                fields = line.split()
                if fields[0] == "basis":
                    continue
                if fields[0] == "condition":
                    condition = dict(zip(fields[2::2], fields[3::2]))
                    continue
                rows[fields[0]] = tuple(number(value) for value in fields[1:])
        if condition is None:
            sys.exit(f"{path}: no condition line")
        if float(condition["load"]) != 1 or condition["derate"] != "none":
            continue
        for port, row in rows.items():
            slacks.setdefault(port, {})[float(condition["slew"])] = row
    slews = sorted({slew for rows in slacks.values() for slew in rows})
    if len(slews) < 2 or slews[0] != 0:
        sys.exit("flat slacks at no input slew, or at fewer than two")
    return slews, slacks


def index(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table_lines(indent, kind, template, loads, values):
    return [
        f"{indent}{kind}({template}) {{\n",
        f'{indent}  index_1("{index(loads)}");\n',
        f'{indent}  values("{",".join(f"{value:.5f}" for value in values)}");\n',
        f"{indent}}}\n",
    ]


def grid_lines(indent, kind, slews, loads, rows):
    rows = [",".join(f"{value:.5f}" for value in row) for row in rows]
    return [
        f"{indent}{kind}({COMBINATIONAL_TEMPLATE}) {{\n",
        f'{indent}  index_1("{index(slews)}");\n',
        f'{indent}  index_2("{index(loads)}");\n',
        f'{indent}  values("' + f'", \\\n{indent}         "'.join(rows) + '");\n',
        f"{indent}}}\n",
    ]


# A table rebuilt at the flat loads of its arc, and for a combinational arc at the
# input slews too. Delays are the flat arrivals less the part of the arrival that
# the model adds outside the table (its clock tree path, or the input's own
# arrival), which is the arrival through the model at the table's first load less
# the table's first value.
def rebuild(kind, table, side, flat, view):
    loads = sorted({load for load, slew in flat})
    slews = sorted({slew for load, slew in flat})
    if len(loads) * len(slews) != len(flat):
        sys.exit(f"arc {kind}: flat timing is not a full grid of loads and input slews")
    if kind in SLEW_TABLES:
        return [], loads, [[flat[(load, slews[0])][2 + side] for load in loads]]
    first = float(table["index"][0])
    if len(view) != 1 or abs(next(iter(view))[0] - first) > 1e-4:
        sys.exit(f"arc {kind}: the model was not timed at its first load {first}")
    outside = next(iter(view.values()))[side] - float(table["values"][0])
    rows = [[flat[(load, slew)][side] - outside for load in loads] for slew in slews]
    return (slews if len(slews) > 1 else []), loads, rows


# A check at an input is moved at each input slew by what the flat slack of its port
# loses against no slew, since the model's check is a single value.
def check_lines(indent, kind, value, slews, moves):
    return table_lines(indent, kind, SLEW_TEMPLATE, slews, [value + move for move in moves])


def write_view(model, flat, view, side, library, path, slews, input_slacks):
    used = set()
    pin = related = kind = None
    output_pin = False
    table = None
    template = False
    with open(path, "w") as out:
        for line in model:
            match = re.match(r'\s*library\s*\((.*)\)\s*\{', line)
            if match:
                line = line.replace(match.group(1), library, 1)
            if re.match(r"\s*lu_table_template\(", line) and not template:
                out.writelines([
                    f"  lu_table_template({SLEW_TEMPLATE}) {{\n",
                    "    variable_1 : constrained_pin_transition;\n",
                    f'    index_1("{index(slews)}");\n',
                    "  }\n",
                    f"  lu_table_template({COMBINATIONAL_TEMPLATE}) {{\n",
                    "    variable_1 : input_net_transition;\n",
                    "    variable_2 : total_output_net_capacitance;\n",
                    f'    index_1("{index(slews)}");\n',
                    f'    index_2("{index(sorted({load for arc in flat.values() for load, slew in arc}))}");\n',
                    "  }\n",
                ])
                template = True
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin = match.group(1)
                output_pin = False
            if re.match(r"\s*direction\s*:\s*output\s*;", line):
                output_pin = True
            if re.match(r"\s*timing\(\)\s*\{", line):
                related = kind = None
            match = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                kind = match.group(1)

            match = re.match(r'(\s*)(rise_constraint|fall_constraint)\(scalar\)\s*\{\s*$', line)
            if match and not output_pin and kind in SETUP_CHECKS | HOLD_CHECKS:
                table = {"indent": match.group(1), "kind": match.group(2), "check": True, "lines": [line]}
                continue
            match = re.match(r"(\s*)(\w+)\((\w+)\)\s*\{", line)
            if match and output_pin and kind in OUTPUT_ARCS and match.group(2) in {**DELAY_TABLES, **SLEW_TABLES}:
                table = {"indent": match.group(1), "kind": match.group(2), "template": match.group(3), "lines": [line]}
                continue
            if table is not None:
                table["lines"].append(line)
                match = re.match(r'\s*(index_1|values)\("([^"]*)"\);', line)
                if match:
                    table["index" if match.group(1) == "index_1" else "values"] = match.group(2).replace(" ", "").split(",")
                if re.match(r"\s*\}\s*$", line) and table.get("check"):
                    if pin not in input_slacks or set(input_slacks[pin]) != set(slews):
                        sys.exit(f"input {pin} has a {kind} check but no flat slack at every input slew")
                    column = 0 if kind in SETUP_CHECKS else 1
                    slacks = [input_slacks[pin][slew][column] for slew in slews]
                    if None in slacks and set(slacks) != {None}:
                        sys.exit(f"input {pin} has a {kind} slack at some input slews only")
                    moves = [0.0 if slack is None else slacks[0] - slack for slack in slacks]
                    out.writelines(check_lines(table["indent"], table["kind"], float(table["values"][0]), slews, moves))
                    used.add((pin, related, kind, table["kind"]))
                    table = None
                    continue
                if re.match(r"\s*\}\s*$", line):
                    rf = {**DELAY_TABLES, **SLEW_TABLES}[table["kind"]]
                    key = (pin, related, rf)
                    if key not in flat or key not in view:
                        sys.exit(f"output table {table['kind']} of {pin} from {related} has no arc in "
                                 f"{'flat timing' if key not in flat else 'the model timing'}")
                    used.add(key)
                    if any(values[side] is None for values in flat[key].values()):
                        out.writelines(table["lines"])
                    else:
                        arc_slews, loads, rows = rebuild(table["kind"], table, side, flat[key], view[key])
                        if arc_slews:
                            out.writelines(grid_lines(table["indent"], table["kind"], arc_slews, loads, rows))
                        else:
                            out.writelines(table_lines(table["indent"], table["kind"], table["template"], loads, rows[0]))
                    table = None
                continue
            out.write(line)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("flat_arcs")
    parser.add_argument("view_arcs")
    parser.add_argument("--library", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--input-slacks", nargs="+", required=True)
    options = parser.parse_args()
    slews, input_slacks = read_input_slacks(options.input_slacks)

    flat = read_arcs(options.flat_arcs)
    view = read_arcs(options.view_arcs)
    for key in sorted(set(flat) | set(view)):
        if key not in flat or key not in view:
            sys.exit(f"arc {' '.join(key)} has no path in {'flat timing' if key not in flat else 'the model'}")
        timed = {tuple(values[side] is None for side in (0, 1)) for values in list(flat[key].values()) + list(view[key].values())}
        if len(timed) != 1:
            sys.exit(f"arc {' '.join(key)} is timed one way only at some loads, in flat timing or in the model")
    with open(options.model) as source:
        model = source.readlines()

    # an output table left as written would give the early view the latest arrival
    for side, library, path in ((0, options.library, options.late), (1, options.library + "_early", options.early)):
        used = write_view(model, flat, view, side, library, path, slews, input_slacks)
        checks = {key for key in used if len(key) == 4}
        used -= checks
        if not checks:
            sys.exit("the model has no check at an input")
        if set(flat) - used:
            sys.exit(f"{len(set(flat) - used)} output arcs, {' '.join(sorted(set(flat) - used)[0])} first, have no table in the model")
    loads = sorted({load for values in flat.values() for load, slew in values})
    counts = sorted({len({load for load, slew in values}) for values in flat.values()})
    print(f"{options.library}: {len(flat)} output arcs rebuilt from flat timing at {counts[0]} loads an arc, "
          f"{loads[0]:.2f} to {loads[-1]:.1f} fF, {len(checks)} input checks at input slews of "
          f"{', '.join(f'{slew:g}' for slew in slews)} ps")


if __name__ == "__main__":
    main()
