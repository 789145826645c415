import os
import re
import resource
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_check import confirmed, run_check  # noqa: E402

started = time.time()
reports = os.environ["ECO_REPORTS"]
threads = int(os.environ["ECO_THREADS"])
round = int(os.environ.get("FUNC_ECO_ROUND", "1"))
os.makedirs(reports, exist_ok=True)
summary = open(os.path.join(reports, "func_eco_route.txt"), "w" if round == 1 else "a")


def note(text):
    line = f"[{time.time() - started:7.1f} s] {text}"
    print(f"func eco route: {line}", flush=True)
    summary.write(line + "\n")
    summary.flush()


def fail(text):
    note(f"FAILED: {text}")
    sys.exit(1)


def tcl(command):
    result = design.evalTclString(command)
    return result.strip() if isinstance(result, str) else result


def wire_data(wire):
    return tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


# database
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_INPUT_DB"])
block = design.getBlock()
tcl(f"set_thread_count {threads}")
note(f"read {os.environ['ECO_INPUT_DB']} at {threads} threads")

routable = ("SIGNAL", "CLOCK")


def find_net(name):
    # the check prints bus bits without the escapes that the database's names carry
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


def is_held(net):
    return net.getSigType() in routable and net.getWire() is not None and not net.isSpecial()


def needs_route(net):
    return (net.getSigType() in routable and net.getWire() is None and not net.isSpecial()
            and len(net.getITerms()) + len(net.getBTerms()) > 1)


# changed and released nets
# A later round reads these lists back, because its input already holds the wires
# that the earlier rounds routed.
eco_list = os.path.join(reports, "func_eco_nets.txt")
released_list = os.path.join(reports, "func_eco_released.txt")
# With FUNC_ECO_ROUTE_RELEASE the held nets named there lose their wires in the first
# round and are routed with the changed nets.
if round == 1:
    for name in os.environ.get("FUNC_ECO_ROUTE_RELEASE", "").split():
        net = find_net(name)
        if net is None or not is_held(net):
            fail(f"{name} is not a held net")
        odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    eco_nets = {net.getId() for net in block.getNets() if needs_route(net)}
    if not eco_nets:
        fail("no net without wires")
    released = set()
else:
    eco_nets = {block.findNet(name).getId() for name in open(eco_list).read().split()}
    released = {block.findNet(name).getId() for name in open(released_list).read().split()}


def write_list(path, ids):
    with open(path, "w") as output:
        output.write("".join(f"{net.getName()}\n" for net in block.getNets() if net.getId() in ids))


if round == 1:
    write_list(eco_list, eco_nets)
    write_list(released_list, released)

# The path iterator skips the rectangles that the router adds as patches, so they
# are read from the raw wire. The router writes each one right after its own path
# and point, and any other order stops the script to avoid a partial copy.
PATH, SHORT, JUNCTION, X, Y, VIA, TECH_VIA, RECT = 0, 1, 2, 4, 5, 7, 8, 14


def wire_rects(net, data):
    rects = []
    layer = None
    x = y = None
    for index, (opcode, value) in enumerate(data):
        opcode &= 0x1F
        if opcode == PATH:
            layer = odb.dbTechLayer_getTechLayer(block.getTech(), value)
            x = y = None
        elif opcode == X:
            x = value
        elif opcode == Y:
            y = value
        elif opcode in (SHORT, JUNCTION, VIA, TECH_VIA):
            layer = None
        elif opcode == RECT:
            if layer is None or x is None or y is None:
                fail(f"{net.getName()} has a patch that does not follow its own path")
            offsets = [value] + [operand for _, operand in data[index + 1:index + 4]]
            rects.append((layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
    return rects


# check windows
# The router check costs about 40 ms per square micron and holds memory in proportion
# to its box, so it runs on short strips of a 5 um grid along the new wiring only.
WINDOW = 5000
MARGIN = 1000
STRIP = 8
die = block.getDieArea()


def check_windows(nets):
    cells = set()
    boxes = []
    for net in nets:
        for shape in wire_shapes(net.getWire()):
            boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for iterm in net.getITerms():
            outline = iterm.getInst().getBBox()
            boxes.append((outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    for x1, y1, x2, y2 in boxes:
        for column in range(max(x1 - MARGIN, die.xMin()) // WINDOW, min(x2 + MARGIN, die.xMax()) // WINDOW + 1):
            for row in range(max(y1 - MARGIN, die.yMin()) // WINDOW, min(y2 + MARGIN, die.yMax()) // WINDOW + 1):
                cells.add((row, column))
    windows = []
    for row, column in sorted(cells):
        if windows and windows[-1][0] == row and windows[-1][2] == column and column - windows[-1][1] < STRIP:
            windows[-1][2] = column + 1
        else:
            windows.append([row, column, column + 1])
    return [(max(first * WINDOW, die.xMin()), max(row * WINDOW, die.yMin()),
             min(last * WINDOW, die.xMax()), min((row + 1) * WINDOW, die.yMax()))
            for row, first, last in windows]


# The router keeps its own copy of the design after detailed_route, with the held nets
# on their fixed copies, so the check runs in a new session on the database as
# written, with every held net on its own wire again.
def check_routing(nets, round):
    windows = check_windows(nets)
    stem = f"{reports}/func_eco_check_{round}"
    design.writeDb(f"{stem}.odb")
    try:
        markers = run_check(f"{stem}.odb", stem, windows, threads)
    except RuntimeError as error:
        fail(str(error))
    return windows, sorted(markers), f"{stem}.odb"


# routing settings
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "FASTROUTE_TCL"):
    if not os.environ.get(name):
        fail(f"{name} is not set, run through the flow's run target or export it")
tcl(f"source {os.environ['FASTROUTE_TCL']}")

arguments = ["-verbose 1"]
for variable, option in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"),
                         ("OR_K", "-or_k"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                         ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                         ("DETAILED_ROUTE_END_ITERATION", "-droute_end_iter")):
    if os.environ.get(variable):
        arguments.append(f"{option} {os.environ[variable]}")
if os.environ.get("DISABLE_VIA_GEN"):
    arguments.append("-disable_via_gen")

# rounds
# Where the router check still finds a fault between new wiring and a held net, that
# held net is released, so its wire is destroyed and it is routed again with the
# changed nets in a new session; a fault on new nets alone routes those nets again.
# Rounds go on until the router check on the new wiring is clean.
ROUNDS = 3
held = [net for net in block.getNets() if is_held(net)]
unrouted = [net for net in block.getNets() if needs_route(net)]
note(f"round {round}: {len(held)} nets held, {len(unrouted)} nets to route")
reference = {net.getId(): wire_data(net.getWire()) for net in held}
note("wire data recorded")

# hold the routed nets
# Each held net stays an ordinary net, so that the router holds its new wiring to
# every rule against it, corner spacing among them. Its own wire is detached and
# kept in the block, and a copy of the same shapes with the wire type FIXED takes
# its place: the router reads a net whose wire starts FIXED as fixed, routes only
# the nets without wires in its incremental passes, never rips a fixed net up and
# writes nothing back to it.
def fixed_copy(net, wire, data):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    copy = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(copy)
    junctions = {}

    def rule():
        if decoder.peek() == odb.dbWireDecoder.RULE:
            decoder.next()
            return [decoder.getRule()]
        return []

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            encoder.newPath(layer, "FIXED", *rule())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction = junctions[decoder.getJunctionValue()]
            encoder.newPath(junction, "FIXED", *rule())
        elif opcode == odb.dbWireDecoder.SHORT:
            junction = junctions[decoder.getJunctionValue()]
            encoder.newPathShort(junction, decoder.getLayer(), "FIXED", *rule())
        elif opcode == odb.dbWireDecoder.VWIRE:
            junction = junctions[decoder.getJunctionValue()]
            encoder.newPathVirtualWire(junction, decoder.getLayer(), "FIXED", *rule())
        elif opcode == odb.dbWireDecoder.POINT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(decoder.getVia())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(decoder.getTechVia())
        elif opcode == odb.dbWireDecoder.RECT:
            # the decoder gives a patch's offsets only through reference arguments,
            # so they are read from the raw wire at the patch's own index
            index = decoder.getJunctionId()
            if data[index][0] & 0x1F != RECT:
                fail(f"{net.getName()}: patch at {index} is not where the raw wire has it")
            encoder.addRect(*(operand for _, operand in data[index:index + 4]))
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(decoder.getITerm())
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(decoder.getBTerm())
        else:
            fail(f"{net.getName()}: wire opcode {opcode} is not copied")
    encoder.end()
    return copy


def geometry(wire, data):
    shapes = []
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            shapes.append(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        else:
            shapes.append(("wire", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                           shape.xMax(), shape.yMax()))
    shapes.extend(("patch", layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in wire_rects(wire.getNet(), data))
    return sorted(shapes)


held_log = open(os.path.join(reports, "func_eco_held_nets.txt"), "w")
saved = {}
copies = {}
guides = {}
reach = {}
GRID = 5000
for net in held:
    wire = net.getWire()
    data = reference[net.getId()]
    shapes = geometry(wire, data)
    reach[net.getId()] = {(column, row) for _, _, x1, y1, x2, y2 in shapes
                          for column in range(x1 // GRID, x2 // GRID + 1)
                          for row in range(y1 // GRID, y2 // GRID + 1)}
    wire.detach()
    copy = fixed_copy(net, wire, data)
    copies[net.getId()] = wire_data(copy)
    if geometry(copy, copies[net.getId()]) != shapes:
        fail(f"{net.getName()}: the fixed copy of its wire has other shapes")
    # global routing writes new guides for every net; each held net gets its own back
    guides[net.getId()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                            guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
    saved[net.getId()] = wire
    held_log.write(f"{net.getName()} {len(shapes)} shapes {len(guides[net.getId()])} guides\n")
held_log.close()
note(f"{len(saved)} nets held by fixed copies of their wires, shapes compared")

# access points
# The router recomputes pin access for every cell pattern and then crashes in
# Writer::updateDbAccessPoints on the access points that the block still holds
# from its first route. They are cleared, and the router writes fresh ones.
pattern_indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
    for index in pattern_indices:
        master.clearPinAccess(index)
for iterm in block.getITerms():
    iterm.clearPrefAccessPoints()
note(f"access points cleared for {len(pattern_indices)} pin access patterns")

# global route
# The held wiring takes up much of the capacity, so some gcells can read as
# overflowing. Congestion is allowed here, and the detailed router settles it.
tcl("global_route -allow_congestion -verbose "
    f"-congestion_report_file {reports}/func_eco_congestion_{round}.rpt")
unguided = [net.getName() for net in unrouted if len(net.getGuides()) == 0]
if unguided:
    fail(f"no guides for {' '.join(unguided[:10])}")
note("global route done")

# held nets away from the new wiring
# A fixed net costs the router a full rule check in every routing window it lies
# in, so only the held nets with a shape within reach of the changed nets' guides
# (on a 5 um grid, so at least 3 um) stay fixed ordinary nets. Every other held net
# is read as special wiring with the same shapes, which the router avoids without
# every rule, and which lies too far from any new wire for that to matter. The
# router check afterwards reads every net as its own wire again.
REACH = 3000
near_cells = set()
for net in unrouted:
    for guide in net.getGuides():
        box = guide.getBox()
        for column in range((box.xMin() - REACH) // GRID, (box.xMax() + REACH) // GRID + 1):
            for row in range((box.yMin() - REACH) // GRID, (box.yMax() + REACH) // GRID + 1):
                near_cells.add((column, row))
special = []
for net in held:
    if reach[net.getId()] & near_cells:
        continue
    copy = net.getWire()
    swire = odb.dbSWire_create(net, "FIXED")
    for layer, x1, y1, x2, y2 in wire_rects(net, copies[net.getId()]):
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
    for shape in wire_shapes(copy):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            outline = via.getBBox()
            odb.dbSBox_create(swire, via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin(), "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(copy)
    # the router stops on guides of a special net
    net.clearGuides()
    net.setSpecial()
    special.append(net)
special_ids = {net.getId() for net in special}
note(f"{len(held) - len(special)} held nets within {REACH / 1000:.0f} um of the new guides stay fixed, "
     f"{len(special)} read as special wiring")

# detailed route
command = f"detailed_route -output_drc {reports}/func_eco_route_drc_{round}.rpt {' '.join(arguments)}"
if tcl(f"catch {{{command}}} message") != "0":
    fail(f"detailed_route stopped: {tcl('set message')}")
violations = int(tcl("drt::detailed_route_num_drvs"))
note(f"detailed route done, {violations} violations")
missing = [net.getName() for net in unrouted if net.getWire() is None]
if missing:
    fail(f"nets left without wires: {' '.join(missing)}")
if violations > 0:
    fail(f"{violations} routing violations, see {reports}/func_eco_route_drc_{round}.rpt")

# put back
moved = [net.getName() for net in held if net.getId() not in special_ids
         and (net.getWire() is None or wire_data(net.getWire()) != copies[net.getId()])]
if moved:
    fail(f"the router changed held nets: {' '.join(moved[:20])}")
for net in held:
    if net.getId() in special_ids:
        net.destroySWires()
        net.clearSpecial()
    else:
        odb.dbWire_destroy(net.getWire())
    saved[net.getId()].attach(net)
    net.clearGuides()
    for layer, via_layer, box, congested, jumper, connected in guides[net.getId()]:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(connected)
changed = [net.getName() for net in held
           if net.getWire() is None or wire_data(net.getWire()) != reference[net.getId()]]
if changed:
    fail(f"held nets changed: {' '.join(changed[:20])}")
note("held wires put back, every one as it was")

# router check on the new wiring
new_nets = [net for net in block.getNets() if net.getId() in eco_nets or net.getId() in released]
windows, markers, checked_db = check_routing(new_nets, round)
new_cells = {iterm.getInst().getName() for net in new_nets for iterm in net.getITerms()}


def on_new_wiring(sources):
    nets = [find_net(source[4:]) for source in sources if source.startswith("net:")]
    cells = [source[5:] for source in sources if source.startswith("inst:")]
    if None in nets:
        fail(f"check names an unknown net in {' '.join(sources)}")
    new = [net for net in nets if net.getId() in eco_nets or net.getId() in released]
    return nets, new, bool(new or set(cells) & new_cells)


candidates = [marker for marker in markers if on_new_wiring(marker[2])[2]]
unconfirmed = []
if candidates and os.environ.get("FUNC_ECO_CONFIRM_MARKERS") == "1":
    try:
        kept = confirmed(checked_db, f"{reports}/func_eco_confirm_{round}", candidates, die, threads)
    except RuntimeError as error:
        fail(str(error))
    unconfirmed = [marker for marker in candidates if marker not in kept]
    candidates = kept
os.remove(checked_db)
release = set()
reroute = set()
findings = []
for kind, layer, sources, corners in candidates:
    nets, new, _ = on_new_wiring(sources)
    old = [net for net in nets if net not in new and is_held(net)]
    findings.append(f"{kind}/{layer}: {' '.join(sources)} at {corners[0]:.3f} {corners[1]:.3f} um")
    if old:
        release.update(net.getId() for net in old)
    elif new:
        reroute.update(net.getId() for net in new)
    else:
        fail(f"{kind}/{layer} between {' '.join(sources)} cannot be fixed by routing")
note(f"router check on {len(windows)} windows, {len(markers)} markers, {len(findings)} on the new wiring")
for finding in findings:
    note(f"  {finding}")
if unconfirmed:
    note(f"{len(unconfirmed)} markers on the new wiring not found again in windows centred on them:")
    for kind, layer, sources, corners in unconfirmed:
        note(f"  {kind}/{layer}: {' '.join(sources)} at {corners[0]:.3f} {corners[1]:.3f} um")

# release
# The router keeps its first view of the design for the rest of the session, and a
# second detailed_route stops on DRT-0218 for the released nets. The next round
# therefore starts a new session on the database written here.
if findings:
    if round == ROUNDS:
        fail(f"router check not clean after {ROUNDS} rounds, see {reports}/func_eco_check_{round}.rpt")
    for net in block.getNets():
        if net.getId() in release or net.getId() in reroute:
            odb.dbWire_destroy(net.getWire())
            net.clearGuides()
    note(f"released {len(release)} held nets, {len(reroute)} new nets routed again: "
         + " ".join(net.getName() for net in block.getNets() if net.getId() in release | reroute))
    write_list(released_list, released | release)
    handover = f"{reports}/func_eco_round_{round}.odb"
    design.writeDb(handover)
    summary.close()
    os.environ["ECO_INPUT_DB"] = handover
    os.environ["FUNC_ECO_ROUND"] = str(round + 1)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", str(threads), os.path.abspath(__file__)])

# checks
held = [net for net in block.getNets() if is_held(net)]
missing = [net.getName() for net in block.getNets() if needs_route(net)]
if missing:
    fail(f"nets left without wires: {' '.join(missing)}")
tcl(f"check_antennas -report_file {reports}/func_eco_antennas.log")
antennas = int(tcl("ant::antenna_violation_count"))
note(f"{antennas} antenna violations, see {reports}/func_eco_antennas.log")

design.writeDb(os.environ["ECO_OUTPUT_DB"])
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
check_peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
routed = sorted(net.getName() for net in block.getNets() if net.getId() in eco_nets)
note(f"round {round}: {len(routed)} nets routed, {len(released)} released, "
     f"{len(held) - len(routed) - len(released)} held, peak memory {peak:.1f} GB, check {check_peak:.1f} GB")
note(f"routed: {' '.join(routed)}")
note(f"released: {' '.join(sorted(net.getName() for net in block.getNets() if net.getId() in released))}")
note(f"wrote {os.environ['ECO_OUTPUT_DB']}")
summary.close()
