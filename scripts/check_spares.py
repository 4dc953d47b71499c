# =============================================================================
# check_spares.py : spare cells of a database against their report
# =============================================================================

# Run as: openroad -python -no_init -exit scripts/check_spares.py --db DB --report spare_cells.rpt [--used used_spares.tsv]
# Without -exit, openroad turns every sys.exit into status 1.

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy
import odb

DIE       = (0.0, 0.0, 219.456, 137.160)
CORE      = (2.160, 2.160, 217.296, 135.000)
TOLERANCE = 0.0005
REACH     = 15.0
CHUNK     = 65536
DEPTH     = 64
LISTED    = 12

SUPPLIES   = ("POWER", "GROUND")
BUFFERS    = ("BUF", "HB")
INVERTERS  = ("INV", "CKINV")
REPEATERS  = BUFFERS + INVERTERS
CLOCK_PORT = "clk"
ENABLE     = "scan_en"

# Cells of every group, specification section 8.4
MIX = (
    # kind    master                  count
    ("sdfh",  "SDFHx1_ASAP7_75t_L",   2),
    ("nand2", "NAND2x2_ASAP7_75t_SL", 2),
    ("nor2",  "NOR2x2_ASAP7_75t_SL",  2),
    ("xnor2", "XNOR2x2_ASAP7_75t_SL", 1),
    ("inv",   "INVx2_ASAP7_75t_SL",   2),
    ("buf",   "BUFx4_ASAP7_75t_SL",   1),
    ("and2",  "AND2x2_ASAP7_75t_SL",  1),
    ("or2",   "OR2x2_ASAP7_75t_SL",   1),
    ("ao22",  "AO22x2_ASAP7_75t_SL",  1),
    ("oa21",  "OA21x2_ASAP7_75t_SL",  1),
    ("tielo", "TIELOx1_ASAP7_75t_SL", 1),
)

SPARE_NAME = re.compile(r"^(spare_g\d+)_(\w+)$")
KIND_NAME  = re.compile(r"^(spare_g\d+)_([a-z0-9]+)_(\d+)$")
NUMBER     = r"(-?\d+(?:\.\d+)?)"
ORIENT     = r"(R0|R90|R180|R270|MX|MY|MXR90|MYR90)"
LINES = {
    "pitch":          re.compile(rf"^pitch {NUMBER} {NUMBER}$"),
    "clock":          re.compile(r"^clock (\S+)$"),
    "scan_enable":    re.compile(r"^scan_enable (\S+)$"),
    "group":          re.compile(rf"^group (spare_g\d+) grid {NUMBER} {NUMBER} centre {NUMBER} {NUMBER} cells (\d+)$"),
    "spare":          re.compile(rf"^spare (\S+) (\S+) (spare_g\d+) {NUMBER} {NUMBER} {ORIENT}$"),
    "groups":         re.compile(r"^groups (\d+) cells (\d+)$"),
    "worst_distance": re.compile(rf"^worst_distance {NUMBER} at {NUMBER} {NUMBER}( \(.*\))?$"),
}


class Failure(Exception):
    pass


class Broken(Exception):
    pass


class Checks:
    def __init__(self):
        self.failed = 0

    def judge(self, problems, summary):
        if not problems:
            print(f"ok    {summary}")
            return
        self.failed += 1
        print(f"FAIL  {summary}" + (f" ({len(problems)} problems)" if len(problems) > 1 else ""))
        for problem in problems[:LISTED]:
            print(f"        {problem}")
        if len(problems) > LISTED:
            print(f"        and {len(problems) - LISTED} more")


# =============================================================================
# Inputs
# =============================================================================

def read_report(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read report {path}: {error}")

    groups = {}
    spares = {}
    totals = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        match = LINES[key].match(line) if key in LINES else None
        if not match:
            raise Failure(f"report {path}, line {number} not understood: {line}")
        if key == "group":
            if match.group(1) in groups:
                raise Failure(f"report {path}, line {number}: group {match.group(1)} listed twice")
            groups[match.group(1)] = int(match.group(6))
        elif key == "spare":
            name, master, group, x, y, orient = match.groups()
            kind = name[len(group) + 1:]
            if not name.startswith(group + "_") or not kind:
                raise Failure(f"report {path}, line {number}: {name} is not named after group {group}")
            if group not in groups:
                raise Failure(f"report {path}, line {number}: {name} comes before its group line")
            if name in spares:
                raise Failure(f"report {path}, line {number}: {name} listed twice")
            spares[name] = {"master": master, "group": group, "kind": kind,
                            "x": float(x), "y": float(y), "orient": orient}
        elif key == "groups":
            totals = (int(match.group(1)), int(match.group(2)))

    # Totals of the report against its own lines
    if not groups:
        raise Failure(f"report {path} lists no group")
    if totals is None:
        raise Failure(f"report {path} has no totals line, so it may be cut short")
    listed = Counter(spare["group"] for spare in spares.values())
    for group, cells in groups.items():
        if listed[group] != cells:
            raise Failure(f"report {path}: group {group} gives {cells} cells but lists {listed[group]}")
    if totals != (len(groups), len(spares)):
        raise Failure(f"report {path}: totals {totals[0]} groups {totals[1]} cells, "
                      f"but it lists {len(groups)} and {len(spares)}")
    return groups, spares


# Lines of the ECO's used list, tab-separated, one for every connected signal
# pin of a used spare. A header line of the column names may open the list.
USED_COLUMNS = ["instance", "master", "pin", "net"]


def read_used(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read used list {path}: {error}")

    used = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.strip().split("\t")
        if fields == USED_COLUMNS and not used:
            continue
        if len(fields) != len(USED_COLUMNS) or any(field.split() != [field] for field in fields):
            raise Failure(f"used list {path}, line {number} not understood: {line}")
        name, master, pin, net = fields
        spare = used.setdefault(name, {"master": master, "pins": {}})
        if spare["master"] != master:
            raise Failure(f"used list {path}, line {number}: {name} is listed as {spare['master']} and as {master}")
        if pin in spare["pins"]:
            raise Failure(f"used list {path}, line {number}: {name}/{pin} listed twice")
        spare["pins"][pin] = net
    if not used:
        raise Failure(f"used list {path} names no spare")
    return used


# read_db aborts the whole process on a damaged file, which would leave no
# verdict. The file is therefore read once in a child process first.
def read_database(path):
    if not path.is_file() or not os.access(path, os.R_OK):
        raise Failure(f"cannot read database {path}")
    sys.stdout.flush()
    sys.stderr.flush()
    child = os.fork()
    if child == 0:
        trial = odb.dbDatabase.create()
        odb.read_db(trial, str(path))
        os._exit(0 if trial.getChip() is not None and trial.getChip().getBlock() is not None else 1)
    _, status = os.waitpid(child, 0)
    if os.waitstatus_to_exitcode(status) != 0:
        raise Failure(f"database {path} could not be read")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


# =============================================================================
# Netlist walks
# =============================================================================

def master_of(inst):
    return inst.getMaster().getName()


def trace_back(net, through):
    """The input port or the output pin that drives net, past the repeaters
    whose masters start with one of through, and the inversions passed."""
    inversions = 0
    for _ in range(DEPTH):
        if net is None:
            raise Broken("an open pin on the way")
        ports   = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(ports) + len(drivers) != 1:
            raise Broken(f"net {net.getName()} has {len(ports) + len(drivers)} drivers")
        if ports:
            return ports[0], inversions
        inst = drivers[0].getInst()
        if not master_of(inst).startswith(through):
            return drivers[0], inversions
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            raise Broken(f"{inst.getName()} ({master_of(inst)}) has {len(inputs)} inputs")
        inversions += master_of(inst).startswith(INVERTERS)
        net = inputs[0].getNet()
    raise Broken(f"no driver within {DEPTH} stages")


def describe(end):
    if isinstance(end, odb.dbBTerm):
        return f"port {end.getName()}"
    inst = end.getInst()
    return f"{inst.getName()}/{end.getMTerm().getName()} ({master_of(inst)})"


def scan_loads(net, depth=0, others=None):
    """Scan inputs and scan_out ports that net reaches through buffers. Any
    other load breaks the chain, unless others collects it."""
    if net is None:
        raise Broken("QN is open")
    if depth > DEPTH:
        raise Broken(f"no scan input within {DEPTH} stages")
    found = 0
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found += 1
        elif others is None:
            raise Broken(f"QN reaches port {bterm.getName()}")
        else:
            others.append(f"port {bterm.getName()}")
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin  = iterm.getMTerm().getName()
        if master_of(inst).startswith("SDFH") and pin == "SI":
            found += 1
        elif master_of(inst).startswith(BUFFERS) and iterm.isInputSignal():
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += scan_loads(output.getNet(), depth + 1, others)
        elif others is None:
            raise Broken(f"QN reaches {inst.getName()}/{pin} ({master_of(inst)})")
        else:
            others.append(f"{inst.getName()}/{pin}")
    if depth == 0 and found == 0:
        raise Broken("QN reaches no scan input")
    return found


def net_id(iterm):
    net = iterm.getNet()
    return None if net is None else net.getId()


def connected_off(inst, tie_net):
    """Connections that only an ECO makes: a gate input off the tie net or
    its output on a net, a flip-flop's D off the tie net or its QN into
    anything but the chain."""
    found = []
    flop = master_of(inst).startswith("SDFH")
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None or iterm.getSigType() in SUPPLIES:
            continue
        if flop and pin == "QN":
            others = []
            try:
                scan_loads(net, others=others)
            except Broken:
                pass
            found.extend(f"QN into {other}" for other in others)
        elif flop and pin != "D":
            continue
        elif iterm.isOutputSignal() or net.getId() != tie_net.getId():
            found.append(f"{pin} on {net.getName()}")
    return found


# =============================================================================
# Checks
# =============================================================================

def check_outline(block, units, checks):
    for name, box, fixed in (("die", block.getDieArea(), DIE), ("core", block.getCoreArea(), CORE)):
        found = [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]
        problems = [] if all(abs(value - expected) <= TOLERANCE for value, expected in zip(found, fixed)) \
            else ["found ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*found)]
        checks.judge(problems, "{} box ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(name, *fixed))


def check_places(block, units, spares, checks):
    missing  = []
    moved    = []
    statuses = []
    for name, spare in spares.items():
        inst = block.findInst(name)
        if inst is None:
            missing.append(f"{name} is not in the database")
            continue
        box = inst.getBBox()
        x, y = box.xMin() / units, box.yMin() / units
        if master_of(inst) != spare["master"]:
            moved.append(f"{name} is a {master_of(inst)}, the report gives {spare['master']}")
        if abs(x - spare["x"]) > TOLERANCE or abs(y - spare["y"]) > TOLERANCE or inst.getOrient() != spare["orient"]:
            moved.append(f"{name} at ({x:.3f}, {y:.3f}) {inst.getOrient()}, the report gives "
                         f"({spare['x']:.3f}, {spare['y']:.3f}) {spare['orient']}")
        status = inst.getPlacementStatus()
        if spare["master"].startswith("SDFH"):
            if status != "FIRM":
                statuses.append(f"{name} is {status}, not FIRM")
        elif status != "LOCKED" or not inst.isDoNotTouch():
            statuses.append(f"{name} is {status}{'' if inst.isDoNotTouch() else ' without dont_touch'}")
    checks.judge(missing, f"{len(spares)} spares of the report in the database")
    checks.judge(moved, "spares with the report's masters, places and orientations")
    checks.judge(statuses, "spare gates and tie cells LOCKED (FIXED in DEF) and dont_touch, spare flip-flops FIRM")


def check_counts(block, groups, spares, checks):
    found = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            found[inst.getName()] = inst
    extra = sorted(name for name in found if name not in spares)
    checks.judge([f"{name} ({master_of(found[name])})" for name in extra], "no spare instance outside the report")

    # Kinds by group, in the report and in the database
    listed   = Counter(spare["kind"] for spare in spares.values())
    present  = Counter()
    holding  = set()
    for name in found:
        match = SPARE_NAME.match(name)
        if match:
            present[match.group(2)] += 1
            holding.add(match.group(1))
    print(f"{'':6}{'kind':<12}{'report':>8}{'database':>10}")
    print(f"{'':6}{'groups':<12}{len(groups):>8}{len(holding):>10}")
    for kind in sorted(set(listed) | set(present)):
        print(f"{'':6}{kind:<12}{listed[kind]:>8}{present[kind]:>10}")
    print(f"{'':6}{'total':<12}{len(spares):>8}{len(found):>10}")

    # Every group the same mix
    mixes = defaultdict(list)
    for spare in spares.values():
        mixes[spare["group"]].append(spare["kind"])
    common = Counter(tuple(sorted(kinds)) for kinds in mixes.values()).most_common(1)[0][0]
    odd = [f"{group} holds {', '.join(sorted(kinds))}" for group, kinds in sorted(mixes.items())
           if tuple(sorted(kinds)) != common]
    checks.judge(odd, f"every group of the report holds the same {len(common)} kinds")
    return found


def check_mix(spares, found, checks):
    table = {f"{kind}_{index}": master for kind, master, count in MIX for index in range(1, count + 1)}
    problems = []
    for source, masters in (("report", {name: spare["master"] for name, spare in spares.items()}),
                            ("database", {name: master_of(inst) for name, inst in found.items()})):
        groups = defaultdict(dict)
        for name, master in masters.items():
            match = SPARE_NAME.match(name)
            if match:
                groups[match.group(1)][match.group(2)] = master
        for group, cells in sorted(groups.items()):
            for suffix, master in table.items():
                if suffix not in cells:
                    problems.append(f"{group} lacks {group}_{suffix} in the {source}")
                elif cells[suffix] != master:
                    problems.append(f"{group}_{suffix} is a {cells[suffix]} in the {source}, the table gives {master}")
            for suffix in sorted(set(cells) - set(table)):
                problems.append(f"{group}_{suffix} ({cells[suffix]}) in the {source} is no cell of the table")
    checks.judge(problems, f"every group of the report and the database holds the table's "
                           f"{len(table)} cells of {len(MIX)} kinds")


def check_used(block, spares, used, checks):
    listed = []
    for name, entry in sorted(used.items()):
        if name not in spares:
            listed.append(f"{name} is listed but is no spare of the report")
        elif block.findInst(name) is None:
            listed.append(f"{name} is listed but not in the database")
        elif entry["master"] != spares[name]["master"]:
            listed.append(f"{name} is listed as {entry['master']}, the report gives {spares[name]['master']}")
    checks.judge(listed, f"{len(used)} used spares of the list in the report and the database, "
                         f"with the report's masters")

    # Pins of the database against the list, both ways
    wired = []
    for name, entry in sorted(used.items()):
        inst = block.findInst(name) if name in spares else None
        if inst is None:
            continue
        if not inst.isDoNotTouch():
            wired.append(f"{name} without dont_touch")
        pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
        for pin, net in sorted(entry["pins"].items()):
            if pin not in pins:
                wired.append(f"{name} ({master_of(inst)}) has no pin {pin}")
            elif pins[pin].getNet() is None:
                wired.append(f"{name}/{pin} is open, the list gives {net}")
            elif pins[pin].getNet().getName() != net:
                wired.append(f"{name}/{pin} is on {pins[pin].getNet().getName()}, the list gives {net}")
        for pin, iterm in sorted(pins.items()):
            if pin not in entry["pins"] and iterm.getNet() is not None and iterm.getSigType() not in SUPPLIES:
                wired.append(f"{name}/{pin} is on {iterm.getNet().getName()}, which the list lacks")
    listed_pins = sum(len(entry["pins"]) for entry in used.values())
    checks.judge(wired, f"used spares dont_touch, their {listed_pins} listed pins on the list's nets, "
                        f"no other pin connected")


def check_connections(block, spares, used, checks):
    by_group = defaultdict(list)
    for name, spare in spares.items():
        inst = block.findInst(name)
        if inst is not None:
            by_group[spare["group"]].append(inst)

    listed     = used or {}
    ties       = []
    gates      = []
    flops      = []
    used_flops = []
    unlisted   = []
    for group, insts in sorted(by_group.items()):
        # Tie net of the group
        tie_cells = [inst for inst in insts if master_of(inst).startswith("TIELO")]
        if len(tie_cells) != 1:
            ties.append(f"{group} has {len(tie_cells)} tie cells")
            continue
        tie_pin = tie_cells[0].findITerm("L")
        tie_net = None if tie_pin is None else tie_pin.getNet()
        if tie_net is None:
            ties.append(f"{tie_cells[0].getName()} drives no net")
            continue
        own = {inst.getName() for inst in insts}
        for iterm in tie_net.getITerms():
            if iterm.getInst().getName() not in own:
                ties.append(f"{group}'s tie net {tie_net.getName()} reaches "
                            f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        for bterm in tie_net.getBTerms():
            ties.append(f"{group}'s tie net {tie_net.getName()} reaches port {bterm.getName()}")

        for inst in insts:
            name   = inst.getName()
            master = master_of(inst)
            if master.startswith("TIELO"):
                continue
            if name in listed:
                if master.startswith("SDFH"):
                    used_flops.extend(f"{name}: {problem}" for problem in check_flop(inst, tie_net, used=True))
                continue
            off = connected_off(inst, tie_net)
            if off:
                unlisted.append(f"{name} has {', '.join(off)}")
            if not master.startswith("SDFH"):
                for iterm in inst.getITerms():
                    pin = iterm.getMTerm().getName()
                    if iterm.isInputSignal() and net_id(iterm) != tie_net.getId():
                        gates.append(f"{name}/{pin} is not on {tie_net.getName()}")
                    if iterm.isOutputSignal() and iterm.getNet() is not None:
                        gates.append(f"{name}/{pin} drives {iterm.getNet().getName()}")
                continue
            flops.extend(f"{name}: {problem}" for problem in check_flop(inst, tie_net))

    unused = "" if used is None else "unused "
    checks.judge(ties, "tie nets reach only their own group's spare pins")
    checks.judge(gates, f"{unused}spare gate inputs on their group's tie net, outputs open")
    checks.judge(flops, f"{unused}spare flip-flops with D tied, CLK ungated, SE on scan_en, SI and QN in the chains")
    if used is not None:
        checks.judge(used_flops, "used spare flip-flops with CLK ungated, SE on scan_en, SI and QN in the chains")
        checks.judge(unlisted, "every spare connected off its tie net in the used list")


# A used flip-flop keeps its clock and scan connections. Its D and the loads
# of its QN outside the chain are the ECO's, held to the used list.
def check_flop(inst, tie_net, used=False):
    problems = []
    pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
    if not used and ("D" not in pins or net_id(pins["D"]) != tie_net.getId()):
        problems.append(f"D is not on {tie_net.getName()}")

    # The clock may pass the tree's buffers, never a clock gate.
    try:
        end, _ = trace_back(pins["CLK"].getNet(), REPEATERS)
        if not isinstance(end, odb.dbBTerm) or end.getName() != CLOCK_PORT:
            problems.append(f"CLK comes from {describe(end)}, not port {CLOCK_PORT}")
    except (Broken, KeyError) as error:
        problems.append(f"CLK: {error}")

    try:
        end, inversions = trace_back(pins["SE"].getNet(), REPEATERS)
        if not isinstance(end, odb.dbBTerm) or end.getName() != ENABLE:
            problems.append(f"SE comes from {describe(end)}, not port {ENABLE}")
        elif inversions % 2:
            problems.append(f"SE is {ENABLE} through {inversions} inversions")
    except (Broken, KeyError) as error:
        problems.append(f"SE: {error}")

    try:
        end, _ = trace_back(pins["SI"].getNet(), BUFFERS)
        if isinstance(end, odb.dbBTerm):
            if not end.getName().startswith("scan_in"):
                problems.append(f"SI comes from {describe(end)}")
        elif not (master_of(end.getInst()).startswith("SDFH") and end.getMTerm().getName() == "QN"
                  and end.getInst().getName() != inst.getName()):
            problems.append(f"SI comes from {describe(end)}")
    except (Broken, KeyError) as error:
        problems.append(f"SI: {error}")

    try:
        scan_loads(pins["QN"].getNet(), others=[] if used else None)
    except (Broken, KeyError) as error:
        problems.append(str(error))
    return problems


def row_sites(block, units):
    xs = []
    ys = []
    for row in block.getRows():
        site = row.getSite()
        origin_x, origin_y = row.getOrigin()
        count = row.getSiteCount()
        xs.append(origin_x + numpy.arange(count) * row.getSpacing() + site.getWidth() / 2)
        ys.append(numpy.full(count, origin_y + site.getHeight() / 2))
    if not xs:
        raise Failure("the database has no rows")
    return numpy.concatenate(xs) / units, numpy.concatenate(ys) / units


def farthest(xs, ys, centres):
    worst = -1.0
    where = (0.0, 0.0)
    for start in range(0, len(xs), CHUNK):
        x = xs[start:start + CHUNK, None]
        y = ys[start:start + CHUNK, None]
        nearest = numpy.min((x - centres[:, 0]) ** 2 + (y - centres[:, 1]) ** 2, axis=1)
        index = int(numpy.argmax(nearest))
        if nearest[index] > worst:
            worst = float(nearest[index])
            where = (float(x[index, 0]), float(y[index, 0]))
    return worst ** 0.5, where


# Group centres from the cells as placed, every site of every row.
def check_distance(block, units, found, used, checks):
    boxes = {}
    for name, inst in found.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        box = inst.getBBox()
        low_x, low_y, high_x, high_y = boxes.get(match.group(1), (numpy.inf, numpy.inf, -numpy.inf, -numpy.inf))
        boxes[match.group(1)] = (min(low_x, box.xMin()), min(low_y, box.yMin()),
                                 max(high_x, box.xMax()), max(high_y, box.yMax()))
    if not boxes:
        raise Failure("the database holds no spare group")
    centres = {group: ((low_x + high_x) / 2 / units, (low_y + high_y) / 2 / units)
               for group, (low_x, low_y, high_x, high_y) in boxes.items()}

    xs, ys = row_sites(block, units)
    worst, where = farthest(xs, ys, numpy.array(list(centres.values())))
    print(f"      {len(block.getRows())} rows, {len(xs)} sites, {len(centres)} group centres")
    problems = [] if worst <= REACH else [f"{worst - REACH:.3f} um over the limit"]
    checks.judge(problems, f"worst distance from a row site to a group centre {worst:.3f} um "
                           f"at ({where[0]:.3f}, {where[1]:.3f}), limit {REACH} um")

    # Reach of the next change: groups that still hold an unused cell of a kind
    listed = used or {}
    free   = defaultdict(set)
    for name in found:
        match = KIND_NAME.match(name)
        if match and name not in listed:
            free[match.group(2)].add(match.group(1))
    measured = {tuple(sorted(centres)): (worst, where)}
    print("      worst distance from a row site to a group with an unused cell, by kind")
    print(f"      {'kind':<8}{'groups':>7}{'um':>9}  at")
    for kind, _, _ in MIX:
        groups = tuple(sorted(free[kind] & set(centres)))
        if not groups:
            print(f"      {kind:<8}{0:>7}{'-':>9}  no unused cell left")
            continue
        if groups not in measured:
            measured[groups] = farthest(xs, ys, numpy.array([centres[group] for group in groups]))
        distance, site = measured[groups]
        print(f"      {kind:<8}{len(groups):>7}{distance:>9.3f}  ({site[0]:.3f}, {site[1]:.3f})")
    return worst


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used")
    options = parser.parse_args()

    groups, spares = read_report(Path(options.report))
    used = read_used(Path(options.used)) if options.used else None
    db, block = read_database(Path(options.db))
    units = db.getTech().getDbUnitsPerMicron()
    print(f"spare_cells: {options.db} against {options.report}, {len(groups)} groups, {len(spares)} spares"
          + (f", {len(used)} used in {options.used}" if used is not None else ""))

    checks = Checks()
    check_outline(block, units, checks)
    check_places(block, units, spares, checks)
    found = check_counts(block, groups, spares, checks)
    check_mix(spares, found, checks)
    if used is not None:
        check_used(block, spares, used, checks)
    check_connections(block, spares, used, checks)
    worst = check_distance(block, units, found, used, checks)

    verdict = "PASS" if checks.failed == 0 else "FAIL"
    print(f"RESULT spare_cells {worst:.3f} {REACH} {verdict}")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  {error}" if isinstance(error, Failure) else f"FAIL  {type(error).__name__}: {error}")
        print(f"RESULT spare_cells - {REACH} FAIL")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
