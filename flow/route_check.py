import os
import re
import subprocess

MARKER = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")


# router check of some windows, in a session of its own on a written database
def run_check(database, stem, boxes, threads):
    with open(f"{stem}.tcl", "w") as script:
        script.write(f"read_db {database}\n")
        for index, (x1, y1, x2, y2) in enumerate(boxes):
            script.write(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {stem}.{index}.rpt "
                         f"-marker_name check_{index}\n")
        script.write("puts \"check finished\"\n")
    with open(f"{stem}.log", "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads), f"{stem}.tcl"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or "check finished" not in open(f"{stem}.log").read():
        raise RuntimeError(f"router check stopped, see {stem}.log")
    markers = set()
    with open(f"{stem}.rpt", "w") as output:
        for index in range(len(boxes)):
            text = open(f"{stem}.{index}.rpt").read()
            output.write(text)
            os.remove(f"{stem}.{index}.rpt")
            for match in MARKER.finditer(text):
                kind, sources, *corners, layer = match.groups()
                sources = tuple(sorted(source.replace("\\", "") for source in sources.split()))
                markers.add((kind, layer, sources, tuple(float(value) for value in corners)))
    return markers


# confirmation of markers
# The check splits each window into tiles of its own, and a net that crosses a tile's
# edge near a via stack can be read there with part of its shapes only, which gives
# markers of spacing and end of line within that one net that a window placed
# otherwise does not give (on r07's hand-off database, the markers of net _046767_
# at 123.660 47.885 um come with the window from 95 to 130 um and not with one from
# 121 to 126 um). With FUNC_ECO_CONFIRM_MARKERS each marker on the new wiring is
# checked again in a window of its own centred on it, and only a marker found again,
# of the same kind, layer and nets and at the same place, counts.
CONFIRM = 2000


def confirmed(database, stem, candidates, die, threads):
    boxes = [(max(int(x1 * 1000) - CONFIRM, die.xMin()), max(int(y1 * 1000) - CONFIRM, die.yMin()),
              min(int(x2 * 1000) + CONFIRM, die.xMax()), min(int(y2 * 1000) + CONFIRM, die.yMax()))
             for _, _, _, (x1, y1, x2, y2) in candidates]
    again = run_check(database, stem, boxes, threads)
    return [marker for marker in candidates
            if any(other[:3] == marker[:3] and other[3][0] <= marker[3][2] and marker[3][0] <= other[3][2]
                   and other[3][1] <= marker[3][3] and marker[3][1] <= other[3][3] for other in again)]
