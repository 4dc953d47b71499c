#!/usr/bin/env python3
# =============================================================================
# compare_wires.py : clock and untouched wiring of two databases
# =============================================================================

# Run as: openroad -python -no_init -exit scripts/compare_wires.py
#           --start START.odb --final FINAL.odb --touched touched.txt --report REPORT
# Without -exit, openroad turns every sys.exit into status 1.
#
# Each database is written as DEF by OpenDB's own writer, and every net's
# statement in NETS and SPECIALNETS is compared as text: pins, use, rule
# and every wire, via and patch. Clock nets are traced in both databases
# from each clock pin (flip-flops, clock gates, macros) back through
# buffers, inverters and clock gates to the clock port.

import argparse
import os
import re
import signal
import sys
import tempfile
from pathlib import Path

import odb

CLOCK_PORT = "clk"
REPEATERS  = ("BUF", "HB", "INV", "CKINV")
GATES      = ("ICG",)
DEPTH      = 64
LISTED     = 20
TIMEOUT    = 1800

SECTION   = re.compile(r"^(SPECIALNETS|NETS) (\d+) ;\n(.*?)^END \1$", re.MULTILINE | re.DOTALL)
STATEMENT = re.compile(r"^\s*- (\S+)(.*?)\s;\s*$", re.MULTILINE | re.DOTALL)
PIN       = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def read_names(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(str(error))
    names = {line.strip() for line in lines if line.strip()}
    if not names:
        raise Failure(f"touched list {path} names no net")
    return names


# read_db aborts the whole process on a damaged file, which would leave no
# verdict. The file is therefore read once in a child process first.
def read_database(path):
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
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db


# =============================================================================
# Clock nets
# =============================================================================

def clock_input(inst):
    master = inst.getMaster().getName()
    if master.startswith(GATES):
        return inst.findITerm("CLK")
    if master.startswith(REPEATERS):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        return inputs[0] if len(inputs) == 1 else None
    return None


def trace_clock(net):
    """Nets from net back to the clock port, or None when the way leaves
    the clock cells or ends elsewhere."""
    path = []
    for _ in range(DEPTH):
        if net is None:
            return None
        path.append(net.getName())
        if any(bterm.getName() == CLOCK_PORT for bterm in net.getBTerms()):
            return path
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        source = clock_input(drivers[0].getInst())
        if source is None:
            return None
        net = source.getNet()
    return None


def clock_nets(block):
    nets, stray = set(), []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() != "CLOCK" or iterm.getNet() is None:
                continue
            path = trace_clock(iterm.getNet())
            if path is None:
                stray.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            else:
                nets.update(path)
    return nets, stray


# =============================================================================
# DEF statements
# =============================================================================

def statements(block, folder, tag):
    """{(section, net name): (pins, rest)} from the DEF of block."""
    path = Path(folder) / f"{tag}.def"
    odb.write_def(block, str(path))
    text = path.read_text()
    path.unlink()
    found = {}
    sections = SECTION.findall(text)
    if sorted(section for section, _, _ in sections) != ["NETS", "SPECIALNETS"]:
        raise Failure(f"DEF of the {tag} database has no NETS or SPECIALNETS section")
    for section, count, body in sections:
        parsed = STATEMENT.findall(body)
        leftover = STATEMENT.sub("", body).strip()
        if len(parsed) != int(count) or leftover:
            raise Failure(f"{section} of the {tag} database: {len(parsed)} statements parsed "
                          f"of {count}{', unparsed text ' + repr(leftover[:60]) if leftover else ''}")
        for name, body_text in parsed:
            head, plus, tail = body_text.partition("+")
            pins = sorted(PIN.findall(head))
            if PIN.sub("", head).strip():
                raise Failure(f"{section} {name} of the {tag} database: cannot parse {head.strip()[:60]!r}")
            found[(section, name)] = (pins, " ".join((plus + tail).split()))
    names = {net.getName() for net in block.getNets()}
    if {name for section, name in found if section == "NETS"} != names:
        raise Failure(f"net names of the {tag} DEF do not match its database")
    return found


def terminals(block, name):
    net = block.findNet(name)
    return 0 if net is None else len(net.getITerms()) + len(net.getBTerms())


def has_wire(entry):
    return entry is not None and re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD) ", entry[1]) is not None


# =============================================================================
# Main
# =============================================================================

def timed_out(signum, frame):
    raise Failure(f"no verdict within {TIMEOUT} s")


def main(options, report_path):
    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIMEOUT)

    touched = read_names(options.touched)
    start_db = read_database(options.start)
    final_db = read_database(options.final)
    start, final = start_db.getChip().getBlock(), final_db.getChip().getBlock()

    start_clocks, start_stray = clock_nets(start)
    final_clocks, final_stray = clock_nets(final)
    if not start_clocks:
        raise Failure(f"no clock net reaches port {CLOCK_PORT} in {options.start}")
    clocks = start_clocks | final_clocks

    with tempfile.TemporaryDirectory(prefix="compare_wires.") as folder:
        before = statements(start, folder, "start")
        after = statements(final, folder, "final")

    unknown = sorted(name for name in touched if start.findNet(name) is None and final.findNet(name) is None)
    if unknown:
        raise Failure(f"{len(unknown)} touched nets are in neither database, first {unknown[0]}")

    # Every net statement, in its class
    classes = {"clock": [], "untouched": [], "touched": []}
    differing = {"clock": [], "untouched": [], "touched": []}
    unrouted = []
    for key in sorted(set(before) | set(after)):
        section, name = key
        kind = "clock" if name in clocks else "touched" if name in touched else "untouched"
        if section == "SPECIALNETS" and kind == "touched":
            kind = "untouched"
        classes[kind].append(key)
        old, new = before.get(key), after.get(key)
        if old == new:
            continue
        if old is None:
            reason = "new in the final database"
        elif new is None:
            reason = "missing from the final database"
        else:
            changed = [part for part, same in (("pins", old[0] == new[0]), ("wiring", old[1] == new[1])) if not same]
            reason = " and ".join(changed) + " changed"
        differing[kind].append((key, reason))
    for key in classes["touched"]:
        if key[0] == "NETS" and terminals(final, key[1]) > 1 and not has_wire(after.get(key)):
            unrouted.append(key[1])

    # Report
    lines = [f"compare_wires: start {options.start}",
             f"compare_wires: final {options.final}",
             f"compare_wires: touched {options.touched} ({len(touched)} nets)",
             f"compare_wires: {len(start_clocks)} clock nets traced to port {CLOCK_PORT} in the start database, "
             f"{len(final_clocks)} in the final one"]
    if start_stray or final_stray:
        lines.append(f"compare_wires: clock pins not reaching port {CLOCK_PORT}: {len(start_stray)} in start, "
                     f"{len(final_stray)} in final, first {(start_stray or final_stray)[0]}")
    lines.append("")
    lines.append(f"{'class':16} {'compared':>9} {'differing':>10}")
    lines.append(f"{'clock nets':16} {len(classes['clock']):9} {len(differing['clock']):10}")
    lines.append(f"{'untouched nets':16} {len(classes['untouched']):9} {len(differing['untouched']):10}")
    lines.append(f"{'touched nets':16} {len(classes['touched']):9} {len(differing['touched']):10}  rerouted")
    lines.append("")
    listing = [f"{kind:10} {section:12} {name}: {reason}"
               for kind in ("clock", "untouched", "touched") for (section, name), reason in differing[kind]]
    listing += [f"{'touched':10} {'NETS':12} {name}: no wires in the final database" for name in unrouted]

    problems = []
    if differing["clock"]:
        problems.append(f"{len(differing['clock'])} clock nets differ")
    if differing["untouched"]:
        problems.append(f"{len(differing['untouched'])} untouched nets differ")
    if unrouted:
        problems.append(f"{len(unrouted)} touched nets have no wires")
    verdict = "FAIL" if problems else "PASS"
    closing = ["", f"compare_wires: {'; '.join(problems) if problems else 'clock and untouched wiring unchanged'}",
               f"RESULT compare_wires {len(differing['clock'])} {len(differing['untouched'])} "
               f"{len(differing['touched'])} {verdict}"]
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines + listing + closing) + "\n")
    more = [f"... {len(listing) - LISTED} more in {report_path}"] if len(listing) > LISTED else []
    print("\n".join(lines + listing[:LISTED] + more + closing))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    report_path = Path(options.report)
    report_path.unlink(missing_ok=True)
    try:
        status = main(options, report_path)
    except Exception as error:
        message = str(error) if isinstance(error, Failure) else f"{type(error).__name__}: {error}"
        lines = [f"compare_wires: {message}", "RESULT compare_wires - - - FAIL"]
        print("\n".join(lines))
        report_path.parent.mkdir(parents=True, exist_ok=True)
        report_path.write_text("\n".join(lines) + "\n")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
