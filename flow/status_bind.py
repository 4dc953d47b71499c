# =============================================================================
# status_bind.py : patch cells bound to spares and connected
# =============================================================================

# Run as: openroad -python -no_init -exit flow/status_bind.py --db IN.odb --boundary B.tsv
#           --spare-report R --taps taps.txt                      (the nets to tap, before mapping)
#         openroad ... --db IN.odb --boundary B.tsv --spare-report R --patch patch.json
#           --out OUT.odb --used used.tsv --touched touched.txt --pins pins.txt
# Without -exit, openroad turns every sys.exit into status 1.

import argparse
import json
import math
import re
import sys
from collections import defaultdict

import odb

SPARE_NAME  = re.compile(r"^(spare_g\d+)_(\w+)$")
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
NET_PREFIX  = "status_eco"
ITERATIONS  = 200


class Failure(Exception):
    pass


def register_key(name):
    return re.sub(r"\$.*$", "", name.replace("\\", ""))


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return (x, y)


# =============================================================================
# Patch netlist
# =============================================================================

def read_patch(path):
    module = json.load(open(path))["modules"]["status_patch"]
    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            ports[key] = (port["direction"], bit)
    cells = []
    for name, cell in sorted(module["cells"].items()):
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                raise Failure(f"patch cell {name} pin {pin} has constant or bus {bits}")
            pins[pin] = bits[0]
        # Every spare gate kind drives Y alone
        cells.append({"name": name, "master": cell["type"], "pins": pins,
                      "outputs": {pin for pin in pins if pin == "Y"}})
    return ports, cells


# =============================================================================
# Boundary
# =============================================================================

def read_boundary(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        width = 4 if len(fields) > 1 and fields[1] in ("net", "cut") else 3
        if len(fields) != width or fields[1] not in ("qn", "net", "cut", "spare_qn", "spare_d"):
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        rows.append(tuple(fields[:3]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    for option in ("db", "boundary", "spare_report"):
        parser.add_argument("--" + option.replace("_", "-"), required=True)
    for option in ("patch", "out", "used", "touched", "pins", "taps"):
        parser.add_argument("--" + option)
    args = parser.parse_args()
    if not args.taps and not all((args.patch, args.out, args.used, args.touched, args.pins)):
        raise Failure("give --taps, or --patch, --out, --used, --touched and --pins")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    boundary = read_boundary(args.boundary)

    registers = {}
    for inst in block.getInsts():
        if inst.getMaster().isSequential() and not SPARE_NAME.match(inst.getName()):
            registers[register_key(inst.getName())] = inst

    spares = defaultdict(list)
    for line in open(args.spare_report):
        fields = line.split()
        if fields and fields[0] == "spare":
            inst = block.findInst(fields[1])
            if inst is None:
                raise Failure(f"spare {fields[1]} of the report is not in the database")
            spares[fields[2]].append(inst)

    # Before mapping: every net that the patch taps or cuts, and every spare
    # flip-flop's QN, which a used flip-flop's patch input taps
    if args.taps:
        with open(args.taps, "w") as out:
            for port, kind, name in boundary:
                if kind == "qn":
                    inst = registers.get(name)
                    if inst is None:
                        raise Failure(f"no register {name}")
                    out.write(f"pin {inst.getName()}/QN {port}\n")
                elif kind in ("net", "cut"):
                    out.write(f"net {name} {port}\n")
            for inst in spares[FLOP_MASTER]:
                out.write(f"pin {inst.getName()}/QN spare\n")
        print(f"status_bind: taps listed in {args.taps}")
        return

    ports, cells = read_patch(args.patch)

    # Each patch port bit becomes a database net or pin
    bit_net = {}
    fixed = defaultdict(list)
    cuts = []
    flops = {}
    port_of_bit = {bit: name for name, (direction, bit) in ports.items()}

    for port, kind, name in boundary:
        if port not in ports:
            raise Failure(f"boundary port {port} is not a patch port")
        direction, bit = ports[port]
        if kind == "qn":
            inst = registers.get(name)
            if inst is None:
                raise Failure(f"no register {name}")
            net = inst.findITerm("QN").getNet()
            if net is None:
                raise Failure(f"register {name} has no QN net")
            bit_net[bit] = net
            fixed[bit].append(location(inst.findITerm("QN")))
        elif kind == "net":
            net = block.findNet(name)
            if net is None:
                raise Failure(f"no net {name}")
            bit_net[bit] = net
            fixed[bit].extend(location(iterm) for iterm in net.getITerms() if iterm.isOutputSignal())
        elif kind == "cut":
            net = block.findNet(name)
            if net is None:
                raise Failure(f"no net {name}")
            if direction != "input":
                raise Failure(f"cut port {port} must be the patch input that takes the old net")
            bit_net[bit] = net
            fixed[bit].extend(location(iterm) for iterm in net.getITerms() if iterm.isOutputSignal())
            cuts.append((port, net))
        else:
            flops.setdefault(name, {})[kind] = bit

    # The outputs that replace a cut net take its sinks: named <input>_old -> <output>
    cut_outputs = {}
    for port, net in cuts:
        output = port[:-len("_old")] if port.endswith("_old") else None
        if output not in ports or ports[output][0] != "output":
            raise Failure(f"cut input {port} has no output {output}")
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if not sinks:
            raise Failure(f"cut net {net.getName()} has no sink")
        cut_outputs[output] = (net, sinks)
        fixed[ports[output][1]].extend(location(iterm) for iterm in sinks)

    # =========================================================================
    # Spare flip-flops
    # =========================================================================

    used = {}
    free = {master: [inst for inst in insts] for master, insts in spares.items()}

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def nearest(master, point):
        candidates = free.get(master, [])
        if not candidates:
            raise Failure(f"no free spare {master} left")
        best = min(candidates, key=lambda inst: math.dist(inst_centre(inst), point))
        candidates.remove(best)
        return best

    def inst_centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    # A flop sits between the registers that feed its D cone and the sinks of its QN
    cell_of_output = {}
    for cell in cells:
        for pin in cell["outputs"]:
            cell_of_output[cell["pins"][pin]] = cell

    def cone_points(bit, seen):
        if bit in fixed and ports.get(port_of_bit.get(bit), ("", None))[0] == "input":
            return list(fixed[bit])
        cell = cell_of_output.get(bit)
        if cell is None or cell["name"] in seen:
            return []
        seen.add(cell["name"])
        points = []
        for pin, net_bit in cell["pins"].items():
            if pin not in cell["outputs"]:
                points += cone_points(net_bit, seen)
        return points

    flop_inst = {}
    for name, bits in sorted(flops.items()):
        if set(bits) != {"spare_qn", "spare_d"}:
            raise Failure(f"spare flop {name} needs both spare_qn and spare_d")
        points = cone_points(bits["spare_d"], set())
        for port, (net, sinks) in cut_outputs.items():
            points += [location(iterm) for iterm in sinks]
        inst = nearest(FLOP_MASTER, centre(points))
        flop_inst[name] = inst
        qn = inst.findITerm("QN").getNet()
        if qn is None:
            raise Failure(f"spare flop {inst.getName()} has no QN net")
        bit_net[bits["spare_qn"]] = qn
        fixed[bits["spare_qn"]].append(location(inst.findITerm("QN")))
        fixed[bits["spare_d"]].append(location(inst.findITerm("D")))

    # =========================================================================
    # Placement of the patch cells by relaxation, then binding
    # =========================================================================

    net_cells = defaultdict(list)
    for cell in cells:
        for pin, bit in cell["pins"].items():
            net_cells[bit].append(cell["name"])
    by_name = {cell["name"]: cell for cell in cells}

    all_fixed = [point for points in fixed.values() for point in points]
    start = centre(all_fixed)
    position = {cell["name"]: start for cell in cells}
    bound = {}

    def relax():
        for _ in range(ITERATIONS):
            for cell in cells:
                if cell["name"] in bound:
                    continue
                points = []
                for pin, bit in cell["pins"].items():
                    points += fixed.get(bit, [])
                    points += [position[other] for other in net_cells[bit] if other != cell["name"]]
                if points:
                    position[cell["name"]] = centre(points)

    def fixed_weight(cell):
        return sum(len(fixed.get(bit, [])) for bit in cell["pins"].values())

    relax()
    order = sorted(cells, key=lambda cell: (-fixed_weight(cell), cell["name"]))
    while len(bound) < len(cells):
        cell = next(c for c in order if c["name"] not in bound)
        inst = nearest(cell["master"], position[cell["name"]])
        bound[cell["name"]] = inst
        position[cell["name"]] = inst_centre(inst)
        relax()

    # Pairwise improvement: swap a cell to a free spare of its master when wire length falls
    def cost(cell_name):
        total = 0.0
        for bit in by_name[cell_name]["pins"].values():
            points = list(fixed.get(bit, [])) + [position[other] for other in net_cells[bit]]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            total += (max(xs) - min(xs)) + (max(ys) - min(ys))
        return total

    for _ in range(4):
        moved = 0
        for cell in cells:
            name = cell["name"]
            here = cost(name)
            for candidate in list(free.get(cell["master"], [])):
                if math.dist(inst_centre(candidate), position[name]) > 40 * dbu:
                    continue
                old = position[name]
                position[name] = inst_centre(candidate)
                if cost(name) < here - 1:
                    free[cell["master"]].remove(candidate)
                    free[cell["master"]].append(bound[name])
                    bound[name] = candidate
                    here = cost(name)
                    moved += 1
                else:
                    position[name] = old
        if not moved:
            break

    # =========================================================================
    # Connections
    # =========================================================================

    touched = set()
    for bit, net in bit_net.items():
        touched.add(net.getName())

    def patch_net(bit):
        if bit not in bit_net:
            net = odb.dbNet_create(block, f"{NET_PREFIX}_n{bit}")
            if net is None:
                raise Failure(f"net {NET_PREFIX}_n{bit} exists")
            bit_net[bit] = net
            touched.add(net.getName())
        return bit_net[bit]

    # Tie nets are dont_touch like their spares (ODB-0372), so each net that
    # changes is released for the change and marked again at the end
    held_nets = []

    def release(net):
        if net.isDoNotTouch():
            net.setDoNotTouch(False)
            held_nets.append(net)

    # Outputs replacing a cut net drive its old sinks
    for port, (old_net, sinks) in cut_outputs.items():
        net = patch_net(ports[port][1])
        release(old_net)
        for iterm in sinks:
            iterm.disconnect()
            iterm.connect(net)

    used_rows = []

    def reconnect(inst, pins):
        tie_nets = set()
        inst.setDoNotTouch(False)
        for pin, net in sorted(pins.items()):
            iterm = inst.findITerm(pin)
            if iterm is None:
                raise Failure(f"{inst.getName()} has no pin {pin}")
            old = iterm.getNet()
            if old is not None:
                tie_nets.add(old.getName())
                release(old)
                iterm.disconnect()
            release(net)
            iterm.connect(net)
        inst.setDoNotTouch(True)
        return tie_nets

    for cell in cells:
        inst = bound[cell["name"]]
        pins = {pin: patch_net(bit) for pin, bit in cell["pins"].items()}
        touched |= reconnect(inst, pins)

    for name, inst in sorted(flop_inst.items()):
        d = inst.findITerm("D")
        old = d.getNet()
        if old is not None:
            touched.add(old.getName())
            release(old)
            d.disconnect()
        d.connect(patch_net(flops[name]["spare_d"]))
        inst.setDoNotTouch(True)

    for net in held_nets:
        net.setDoNotTouch(True)

    # Every used spare with every connected pin, after the change
    for inst in sorted(list(bound.values()) + list(flop_inst.values()), key=lambda i: i.getName()):
        for iterm in sorted(inst.getITerms(), key=lambda t: t.getMTerm().getName()):
            net = iterm.getNet()
            if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                used_rows.append((inst.getName(), inst.getMaster().getName(), iterm.getMTerm().getName(), net.getName()))

    for name in sorted(touched):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

    with open(args.used, "w") as out:
        out.write("# instance\tmaster\tpin\tnet\n")
        for row in used_rows:
            out.write("\t".join(row) + "\n")
    # Pins of the path table: the new cells' outputs, the used flip-flops'
    # D and QN, the sinks moved to a patch output and the drivers of tapped nets
    with open(args.pins, "w") as out:
        for inst in sorted(bound.values(), key=lambda i: i.getName()):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal():
                    out.write(f"pin {inst.getName()}/{iterm.getMTerm().getName()} new\n")
        for name, inst in sorted(flop_inst.items()):
            out.write(f"pin {inst.getName()}/D new\n")
            out.write(f"pin {inst.getName()}/QN loaded\n")
        for port, (old_net, sinks) in sorted(cut_outputs.items()):
            for iterm in sinks:
                out.write(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} cut\n")
        for port, kind, name in boundary:
            if kind in ("qn", "net", "cut"):
                net = bit_net[ports[port][1]]
                for iterm in net.getITerms():
                    if iterm.isOutputSignal():
                        out.write(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} loaded\n")

    with open(args.touched, "w") as out:
        for name in sorted(touched):
            out.write(name + "\n")

    groups = sorted({SPARE_NAME.match(inst.getName()).group(1) for inst in list(bound.values()) + list(flop_inst.values())})
    print(f"status_bind: {len(cells)} patch gates and {len(flop_inst)} flip-flops on spares of {len(groups)} groups: {' '.join(groups)}")
    for name, inst in sorted(bound.items(), key=lambda item: item[1].getName()):
        x, y = inst_centre(inst)
        print(f"  {inst.getName():24} {inst.getMaster().getName():22} {x / dbu:8.3f} {y / dbu:8.3f}  {name}")
    for name, inst in sorted(flop_inst.items()):
        x, y = inst_centre(inst)
        print(f"  {inst.getName():24} {inst.getMaster().getName():22} {x / dbu:8.3f} {y / dbu:8.3f}  flop {name}")
    print(f"status_bind: {len(touched)} nets touched")

    odb.write_db(db, args.out)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"status_bind: FAIL {failure}")
        sys.exit(1)
