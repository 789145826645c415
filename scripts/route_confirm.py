import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from route_check import confirmed, run_check  # noqa: E402

work = os.environ["CHECK_WORK"]
os.makedirs(work, exist_ok=True)
threads = 4
tech = Tech()
design = Design(tech)
design.readDb(os.environ["CHECK_DB"])
block = design.getBlock()
die = block.getDieArea()
failures = []

# a window edge marker on release 1.2's database
# The window from 95 to 130 um finds same-net markers on _046767_ at 123.660 47.885 um,
# which a window centred on them must not find again.
window = (95000, 45000, 130000, 50000)
markers = run_check(os.environ["CHECK_DB"], f"{work}/window", [window], threads)
edge = [marker for marker in markers if marker[2] == ("net:_046767_",)]
kept = confirmed(os.environ["CHECK_DB"], f"{work}/window_confirm", edge, die, threads) if edge else []
print(f"route confirm: {len(edge)} markers of _046767_ in the window, {len(kept)} found again")
if not edge:
    failures.append("the window finds no marker of _046767_")
if kept:
    failures.append(f"{len(kept)} window edge markers found again")

# a real fault
# The wire of _004239_ is replaced by one M3 segment across the M3 stub of _046767_,
# which shorts the two, and both the window and the centred check must find it.
net = block.findNet("_004239_")
odb.dbWire_destroy(net.getWire())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(block.getTech().findLayer("M3"), "ROUTED")
encoder.addPoint(123669, 47800)
encoder.addPoint(123669, 47980)
encoder.end()
faulty = f"{work}/short.odb"
design.writeDb(faulty)
markers = run_check(faulty, f"{work}/short", [window], threads)
short = [marker for marker in markers if "net:_004239_" in marker[2] and "net:_046767_" in marker[2]]
kept = confirmed(faulty, f"{work}/short_confirm", short, die, threads) if short else []
print(f"route confirm: {len(short)} markers between _004239_ and _046767_ after the short, {len(kept)} found again")
if not short or len(kept) != len(short):
    failures.append("the short is not found in both windows")
os.remove(faulty)

print(f"route confirm: {'FAIL ' + '; '.join(failures) if failures else 'PASS'}")
sys.exit(1 if failures else 0)
