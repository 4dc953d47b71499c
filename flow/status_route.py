#!/usr/bin/env python3
# =============================================================================
# status_route.py : touched nets routed alone and spliced back
# =============================================================================

# Run through ORFS's run target, which gives the platform's LEFs and routing
# layers. STATUS_ROUTE_INPUT is the patched database, in which every touched
# net has lost its wires, STATUS_ROUTE_NETS lists those nets one a line,
# STATUS_ROUTE_OUTPUT is the database written and STATUS_ROUTE_REPORT the
# report. STATUS_ROUTE_WORK holds the scratch files.
#
# The plain incremental router moves neighbouring nets and clock trunks
# whatever their wire type or dont_touch. The touched nets are therefore
# routed in a scratch session read from the DEF, where every other net is a
# special net with its shapes as special wires (status_route_scratch.py).
# Their new wires are then copied into the patched database, and nothing
# else in it is written to.
#
# That router does not check corner spacing against special wires, so each
# pass ends with the router's checker on the spliced database around the
# touched nets (status_route_check.py). The nets of each marker it finds
# there are routed again with a keep-out over the marker, three passes at
# most.

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
import openroad
from status_route_wires import WireError, shapes, steps

FLOW     = Path(__file__).resolve().parent
ATTEMPTS = 4
PASSES   = 4
TILE     = 20.0

# A keep-out is a square on the held net's corner, out from its shape by the
# amount that the kit's corner spacing (LEF58_CORNERSPACING) exceeds the
# layer's minimum spacing, in nm: 20 against 18 on M2 and M3, 40 against 24
# on M4 and M5, 40 against 32 on M6 and M7.
EXCESS   = {"M1": 2, "M2": 2, "M3": 2, "M4": 16, "M5": 16, "M6": 8, "M7": 8}

NO_ACCESS = re.compile(r"DRT-1231\] Pin (\S+) does not have access point")
GCELL     = re.compile(r"DRT-0176\] GCELLGRID X (-?\d+) DO \d+ STEP (\d+)")
MARKER    = re.compile(r"violation type: (.+)\n\s+srcs:(.*)\n\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                       r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
SHOWN     = re.compile(r"^(status_route: |\[ERROR|\[WARNING DRT|\[INFO DRT-0199|\[INFO GRT-0018|Traceback|  File |\w+Error)")


class Failure(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        raise Failure(f"{name} is not set")
    return value


def read_names(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(str(error))
    names = [line.strip() for line in lines if line.strip()]
    if not names:
        raise Failure(f"{path} names no net")
    if len(set(names)) != len(names):
        raise Failure(f"{path} names a net twice")
    return names


# read_db aborts the whole process on a damaged file, which would leave no
# verdict. The file is therefore read once in a child process first.
def check_readable(path):
    if not Path(path).is_file() or not os.access(path, os.R_OK):
        raise Failure(f"cannot read database {path}")
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        quiet = os.open(os.devnull, os.O_WRONLY)
        os.dup2(quiet, 1)
        os.dup2(quiet, 2)
        trial = odb.dbDatabase.create()
        odb.read_db(trial, str(path))
        os._exit(0 if trial.getChip() is not None and trial.getChip().getBlock() is not None else 1)
    _, status = os.waitpid(child, 0)
    if os.waitstatus_to_exitcode(status) != 0:
        raise Failure(f"database {path} could not be read")


def terminals(net):
    return len(net.getITerms()) + len(net.getBTerms())


def read_markers(path):
    text = Path(path).read_text() if Path(path).is_file() else ""
    markers = [(kind.strip(), layer, tuple(map(float, box)), sources.split())
               for kind, sources, *box, layer in MARKER.findall(text)]
    if len(markers) != text.count("violation type:"):
        raise Failure(f"cannot parse every marker of {path}")
    return markers


def openroad_command(script, *arguments):
    threads = setting("NUM_CORES", "4")
    return [os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-no_init", "-threads", threads, "-exit",
            str(FLOW / script), "--threads", threads] + [str(argument) for argument in arguments]


def run_session(command, log):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if SHOWN.match(line):
                print(f"  {line.rstrip()}")
        status = process.wait()
    sys.stdout.flush()
    return status, Path(log).read_text()


# =============================================================================
# One pass: scratch route, splice, check
# =============================================================================

# A pin whose access points all lie outside the router's worker stops the
# route (DRT-1231). Worker edges follow the gcell grid, so the route runs
# again in a new session with the grid moved by half a gcell.
def scratch_route(held_def, nets, keepouts, work, tag, say):
    origin = None
    for attempt in range(1, ATTEMPTS + 1):
        stem = f"{tag}_{attempt}"
        routed, drc = work / f"routed_{stem}.odb", work / f"route_drc_{stem}.rpt"
        for stale in (routed, drc):
            stale.unlink(missing_ok=True)
        arguments = ["--def", held_def, "--nets", nets, "--keepouts", keepouts, "--routed", routed,
                     "--drc", drc, "--congestion", work / f"congestion_{stem}.rpt"]
        if origin:
            arguments += ["--origin", *origin]
        begun = time.time()
        status, log = run_session(openroad_command("status_route_scratch.py", *arguments), work / f"scratch_{stem}.log")
        label = f"grid origin {origin[0]} {origin[1]}" if origin else "grid as written"
        pins = NO_ACCESS.findall(log)
        if pins:
            say(f"{tag} attempt {attempt} ({label}): no access point for {pins[-1]} after {time.time() - begun:.0f} s")
            grid = GCELL.search(log)
            if attempt == ATTEMPTS or grid is None:
                raise Failure(f"{pins[-1]} has no access point in {attempt} attempts; see {work}")
            half = int(grid.group(2)) // 2
            origin = [(half, 0), (0, half), (half, half)][attempt - 1]
            continue
        markers = read_markers(drc)
        if status != 0 or not routed.is_file():
            raise Failure(f"scratch route stopped with status {status} and {len(markers)} router markers; "
                          f"see {work / f'scratch_{stem}.log'}")
        say(f"{tag} attempt {attempt} ({label}): routed in {time.time() - begun:.0f} s, {len(markers)} router markers")
        return routed
    raise Failure("no attempt left")


def target_via(via, block, tech):
    found = tech.findVia(via.getName()) if isinstance(via, odb.dbTechVia) else block.findVia(via.getName())
    if found is None:
        raise Failure(f"via {via.getName()} of the routed wires is not in the patched database")
    return found


def target_rule(rule, block, tech):
    if rule is None:
        return None
    name = rule.getNonDefaultRule().getName()
    owner = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    found = owner.getLayerRule(tech.findLayer(rule.getLayer().getName())) if owner else None
    if found is None:
        raise Failure(f"rule {name} of the routed wires is not in the patched database")
    return found


def copy_wire(source, net, source_block, source_tech, block, tech):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = 0
    for step in steps(source, source_block, source_tech):
        kind = step[0]
        if kind == "path":
            layer = tech.findLayer(step[1].getName())
            rule = target_rule(step[3], block, tech)
            if rule is None:
                encoder.newPath(layer, step[2])
            else:
                encoder.newPath(layer, step[2], rule)
        elif kind == "point":
            _, _, x, y, extension, _ = step
            if extension is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, extension)
        elif kind == "via":
            via = target_via(step[1], block, tech)
            if isinstance(via, odb.dbTechVia):
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(step[2] - x, step[3] - y, step[4] - x, step[5] - y)
        elif isinstance(step[1], odb.dbITerm):
            term = step[1]
            encoder.addITerm(block.findInst(term.getInst().getName()).findITerm(term.getMTerm().getName()))
        else:
            encoder.addBTerm(block.findBTerm(step[1].getName()))
    encoder.end()
    return wire


def splice(routed, names, block, tech):
    check_readable(routed)
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, str(routed))
    source_block, source_tech = source_db.getChip().getBlock(), source_db.getTech()
    unrouted = []
    for name in names:
        source = source_block.findNet(name)
        if source is None:
            raise Failure(f"touched net {name} is not in the routed scratch database")
        net = block.findNet(name)
        if source.getWire() is None:
            if terminals(net) > 1:
                unrouted.append(name)
            continue
        wire = copy_wire(source.getWire(), net, source_block, source_tech, block, tech)
        if shapes(wire, block, tech) != shapes(source.getWire(), source_block, source_tech):
            raise Failure(f"wires of {name} differ after the splice")
    odb.dbDatabase_destroy(source_db)
    return unrouted


# The checker runs twice on a marker of a touched net, on tiles moved by
# half a tile, and a marker counts when both runs report it: one on a tile
# edge is not real.
def check(candidate, nets, touched, work, tag, say):
    found = None
    for offset in (0.0, 0.5):
        report = work / f"check_{tag}_{offset:.1f}.rpt"
        report.unlink(missing_ok=True)
        arguments = ["--db", candidate, "--nets", nets, "--report", report, "--tile", TILE, "--offset", offset]
        status, _ = run_session(openroad_command("status_route_check.py", *arguments), work / f"check_{tag}_{offset:.1f}.log")
        if status != 0 or not report.is_file():
            raise Failure(f"router's checker stopped with status {status}; see {work}")
        markers = [marker for marker in read_markers(report)
                   if any(source.partition(":")[2] in touched for source in marker[3] if source.startswith("net:"))]
        found = markers if found is None else [marker for marker in markers if marker[:3] in {m[:3] for m in found}]
        if not found:
            break
    say(f"{tag} check: {len(found)} markers on touched nets")
    return found


def layer_boxes(net, layer, block, tech):
    found = []
    if net.getWire() is not None:
        for step in steps(net.getWire(), block, tech):
            if step[0] == "via":
                found += [(box.xMin() + step[2], box.yMin() + step[3], box.xMax() + step[2], box.yMax() + step[3])
                          for box in step[1].getBoxes() if box.getTechLayer().getName() == layer]
        found += [shape[1:] for shape in shapes(net.getWire(), block, tech) if shape[0] == layer]
    for swire in net.getSWires():
        found += [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == layer]
    return found


def keepout(marker, block, tech, touched):
    """Square on the held net's corner at the marker, grown out of its shape
    by the corner spacing's excess; the marker's box when no corner is found."""
    kind, layer, box, sources = marker
    units = block.getDbUnitsPerMicron()
    edges = [int(round(value * units)) for value in box]
    excess = EXCESS.get(layer, max(EXCESS.values()))
    for source in sources:
        category, _, name = source.partition(":")
        net = block.findNet(name) if category == "net" and name not in touched else None
        if net is None:
            continue
        for shape in layer_boxes(net, layer, block, tech):
            for x in (edges[0], edges[2]):
                for y in (edges[1], edges[3]):
                    if x in (shape[0], shape[2]) and y in (shape[1], shape[3]):
                        step_x = excess if x == shape[2] else -excess
                        step_y = excess if y == shape[3] else -excess
                        return [min(x, x + step_x), min(y, y + step_y), max(x, x + step_x), max(y, y + step_y)]
    return edges


# =============================================================================
# Main
# =============================================================================

def main(report):
    started = time.time()

    def say(line):
        report.append(f"status_route: {line}")
        print(report[-1])
        sys.stdout.flush()

    setting("STATUS_ROUTE_REPORT")
    input_path = Path(setting("STATUS_ROUTE_INPUT"))
    nets_path = Path(setting("STATUS_ROUTE_NETS"))
    output_path = Path(setting("STATUS_ROUTE_OUTPUT"))
    work = Path(setting("STATUS_ROUTE_WORK", os.path.join(setting("OBJECTS_DIR"), "status_route")))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    output_path.unlink(missing_ok=True)

    # Patched database and its touched nets
    names = read_names(nets_path)
    touched = set(names)
    check_readable(input_path)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(input_path))
    db = tech.getDB()
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    say(f"input {input_path}, {len(names)} touched nets in {nets_path}")
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise Failure(f"touched net {name} is not in the database")
        if net.isSpecial():
            raise Failure(f"touched net {name} is a special net")
        if net.getWire() is not None:
            raise Failure(f"touched net {name} still has wires; destroy them before routing")
    single = [name for name in names if terminals(block.findNet(name)) < 2]

    # Passes. Every pass routes all touched nets again, as one, with the
    # keep-outs of the markers before it: a pass that routed only the nets
    # of its markers, beside the others held, did not converge.
    keepouts = []
    candidate = work / "candidate.odb"
    nets_file = work / "nets.txt"
    nets_file.write_text("".join(f"{name}\n" for name in names))
    for number in range(1, PASSES + 1):
        tag = f"pass{number}"
        for name in names:
            wire = block.findNet(name).getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
        keepout_file = work / f"keepouts_{tag}.txt"
        keepout_file.write_text("".join(f"{layer} {' '.join(map(str, box))}\n" for layer, box in keepouts))
        held_def = work / f"held_{tag}.def"
        odb.write_def(block, str(held_def))
        say(f"{tag}: {len(names)} nets to route, {len(keepouts)} keep-outs")

        routed = scratch_route(held_def, nets_file, keepout_file, work, tag, say)
        unrouted = splice(routed, names, block, db.getTech())
        if unrouted:
            raise Failure(f"{len(unrouted)} touched nets left unrouted, first {unrouted[0]}")
        odb.write_db(db, str(candidate))
        markers = check(candidate, nets_path, touched, work, tag, say)
        if not markers:
            break
        for marker in markers:
            kind, layer, box, sources = marker
            say(f"{tag} marker {kind} on {layer} at ({box[0]:.4f}, {box[1]:.4f}): {' '.join(sources)}")
            keepouts.append((layer, keepout(marker, block, db.getTech(), touched)))
    else:
        raise Failure(f"markers on touched nets remain after {PASSES} passes")

    shutil.move(str(candidate), str(output_path))
    say(f"output {output_path} written after {time.time() - started:.0f} s")

    # Nets
    rows = []
    shape = odb.dbShape()
    for name in names:
        net = block.findNet(name)
        wire = net.getWire()
        found = shapes(wire, block, db.getTech(), shape) if wire is not None else []
        vias = sum(1 for step in steps(wire, block, db.getTech()) if step[0] == "via") if wire is not None else 0
        rows.append((name, terminals(net), len(found) - vias, vias, wire.getLength() / units if wire else 0.0))
    say(f"{sum(1 for row in rows if row[2] + row[3])} nets routed, {len(single)} with a single terminal, "
        f"{len(keepouts)} keep-outs, {time.time() - started:.0f} s")
    report.append("")
    report.append(f"{'net':48} {'terminals':>9} {'shapes':>7} {'vias':>5} {'length um':>10}")
    report.extend(f"{name:48} {count:9} {wires:7} {vias:5} {length:10.3f}" for name, count, wires, vias, length in rows)
    return len(rows)


if __name__ == "__main__":
    report = []
    status, result = 2, "- FAIL"
    try:
        result = f"{main(report)} PASS"
        status = 0
    except (Failure, WireError) as error:
        report.append(f"status_route: {error}")
        print(report[-1])
    report.append(f"RESULT status_route {result}")
    print(report[-1])
    path = os.environ.get("STATUS_ROUTE_REPORT")
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(report) + "\n")
    sys.stdout.flush()
    sys.exit(status)
