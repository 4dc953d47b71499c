#!/usr/bin/env python3
# =============================================================================
# status_route_check.py : router's checker around the touched nets
# =============================================================================

# Run by status_route.py in a session of its own:
#   openroad -python -no_init -threads N -exit flow/status_route_check.py --threads N \
#     --db candidate.odb --nets touched.txt --report markers.rpt --tile 20 --offset 0
# Without -exit, openroad turns every sys.exit into status 1.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
import openroad
from status_route_wires import shapes

MARGIN = 1.0
STRIP  = 40.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=openroad.thread_count())
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--offset", type=float, default=0.0)
    options = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(options.db)
    block = tech.getDB().getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    names = [line.strip() for line in open(options.nets) if line.strip()]

    # Area of the touched nets' wires
    boxes = []
    for name in names:
        wire = block.findNet(name).getWire()
        if wire is not None:
            boxes += [shape[1:] for shape in shapes(wire, block, tech.getDB().getTech())]
    if not boxes:
        print("status_route: no touched net has wires to check")
        return 2
    die = block.getDieArea()
    margin = int(MARGIN * units)
    area = [max(die.xMin(), min(box[0] for box in boxes) - margin),
            max(die.yMin(), min(box[1] for box in boxes) - margin),
            min(die.xMax(), max(box[2] for box in boxes) + margin),
            min(die.yMax(), max(box[3] for box in boxes) + margin)]

    # The checker reports false markers on the edges of its tiles, which
    # follow the gcell grid. The grid is set here to tiles of --tile um,
    # moved by --offset of a tile, so that a second run with another offset
    # can tell those markers from real ones. Guides only cost memory.
    for net in block.getNets():
        net.clearGuides()
    step = int(options.tile * units / 7)
    shift = int(options.offset * options.tile * units) % step
    grid = block.getGCellGrid()
    if grid is None:
        grid = odb.dbGCellGrid_create(block)
    grid.resetGrid()
    grid.addGridPatternX(die.xMin() + shift, (die.dx() - shift) // step, step)
    grid.addGridPatternY(die.yMin() + shift, (die.dy() - shift) // step, step)
    design.evalTclString(f"set_thread_count {options.threads}")

    # Strips of at most STRIP um keep the checker's memory low
    width = int(STRIP * units)
    parts = []
    x = area[0]
    while x < area[2]:
        strip = [x, area[1], min(x + width, area[2]), area[3]]
        part = f"{options.report}.{len(parts)}"
        design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, strip))}}} -output_file {part}")
        parts.append(part)
        x += width
    with open(options.report, "w") as stream:
        for part in parts:
            if os.path.exists(part):
                stream.write(open(part).read())
                os.remove(part)
    print(f"status_route: checked {(area[2] - area[0]) / units:.1f} x {(area[3] - area[1]) / units:.1f} um "
          f"in {len(parts)} strips, tiles of {options.tile} um moved by {options.offset}")
    return 0


if __name__ == "__main__":
    sys.stdout.flush()
    sys.exit(main())
