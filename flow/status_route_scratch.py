#!/usr/bin/env python3
# =============================================================================
# status_route_scratch.py : touched nets routed around held wiring
# =============================================================================

# Run by status_route.py in a session of its own:
#   openroad -python -no_init -threads N -exit flow/status_route_scratch.py --threads N \
#     --def held.def --nets touched.txt --routed routed.odb --drc route_drc.rpt --congestion congestion.rpt
# Without -exit, openroad turns every sys.exit into status 1.

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
import openroad
from status_route_wires import WireError, steps

MARKER = re.compile(r"^violation type:", re.MULTILINE)


class Failure(Exception):
    pass


def read_names(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(str(error))
    names = [line.strip() for line in lines if line.strip()]
    if not names:
        raise Failure(f"{path} names no net")
    return set(names)


# =============================================================================
# Held nets
# =============================================================================

# Every shape of a held net's wire becomes a special box at the same place:
# segments as OpenDB computes them (extensions, wrong-way width), router
# patches as given, vias at their points.
def hold(net, block, tech, shape):
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    wire = net.getWire()
    if wire is None:
        return 0
    swire = odb.dbSWire_create(net, "ROUTED")
    boxes = 0
    for step in steps(wire, block, tech):
        if step[0] == "point" and not step[5]:
            wire.getShape(step[1], shape)
            box = shape.getBox()
            odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        elif step[0] == "via":
            odb.dbSBox_create(swire, step[1], step[2], step[3], "NONE")
        elif step[0] == "rect":
            odb.dbSBox_create(swire, *step[1:], "NONE")
        else:
            continue
        boxes += 1
    odb.dbWire_destroy(wire)
    return boxes


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--threads", type=int, default=openroad.thread_count())
    parser.add_argument("--origin", nargs=2, type=int)
    parser.add_argument("--keepouts")
    options = parser.parse_args()

    touched = read_names(options.nets)
    tech = openroad.Tech()
    design = openroad.Design(tech)

    # Libraries and scratch design
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design.readDef(options.def_file)
    db = tech.getDB()
    block = db.getChip().getBlock()

    # Held nets
    found = {net.getName(): net for net in block.getNets() if net.getName() in touched}
    missing = touched - set(found)
    if missing:
        raise Failure(f"{len(missing)} touched nets are not in the DEF, first {sorted(missing)[0]}")
    for net in found.values():
        if net.isSpecial() or net.getWire() is not None:
            raise Failure(f"touched net {net.getName()} is special or still has wires")
    shape = odb.dbShape()
    held = boxes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        boxes += hold(net, block, db.getTech(), shape)
        held += 1
    print(f"status_route: {held} nets held as special nets with {boxes} boxes, {len(touched)} nets to route")

    # Keep-outs where the checker found a marker on an earlier pass. The
    # router does not check corner spacing (LEF58_CORNERSPACING) against
    # special wires, so a new corner can end too close to a held one.
    keepouts = 0
    for line in Path(options.keepouts).read_text().splitlines() if options.keepouts else []:
        fields = line.split()
        layer = db.getTech().findLayer(fields[0]) if len(fields) == 5 else None
        if layer is None:
            raise Failure(f"{options.keepouts}: cannot parse {line!r}")
        odb.dbObstruction_create(block, layer, *map(int, fields[1:]))
        keepouts += 1
    if keepouts:
        print(f"status_route: {keepouts} keep-outs")

    # Global route of the touched nets. In a Python session the -threads
    # flag does not reach the router's workers (one core was busy), so the
    # count is set again.
    design.evalTclString(f"set_thread_count {options.threads}")
    design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
    origin = f"-grid_origin {{{options.origin[0]} {options.origin[1]}}}" if options.origin else ""
    design.evalTclString(f"global_route {origin} -allow_congestion -congestion_report_file {options.congestion} -verbose")

    # Detailed route
    iterations = os.environ.get("DETAILED_ROUTE_END_ITERATION", "64")
    design.evalTclString(f"detailed_route -output_drc {options.drc} -droute_end_iter {iterations} -verbose 1")

    markers = len(MARKER.findall(open(options.drc).read())) if os.path.exists(options.drc) else 0
    unrouted = sorted(name for name in touched
                      if block.findNet(name).getWire() is None
                      and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
    print(f"status_route: router markers {markers}, unrouted nets {len(unrouted)}")
    for name in unrouted:
        print(f"status_route: unrouted {name}")

    odb.write_db(db, options.routed)
    return 0 if markers == 0 and not unrouted else 1


if __name__ == "__main__":
    try:
        status = main()
    except (Failure, WireError) as error:
        print(f"status_route: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
