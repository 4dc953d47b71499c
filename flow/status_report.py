#!/usr/bin/env python3
# =============================================================================
# status_report.py : release 1.4 ECO report and its verdicts
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TAP_MARGIN = 25.0
CORNERS    = ("SS", "FF")
MODES      = ("func", "shift")
SPARE      = re.compile(r"^(spare_g\d+)_")


class Failure(Exception):
    pass


def read_table(path):
    if not path.exists():
        raise Failure(f"missing timing table {path}")
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 9:
            raise Failure(f"{path}: cannot read '{line}'")
        kind, name, pin, setup, setup_from, setup_to, hold, hold_from, hold_to = fields
        rows[(kind, plain(name))] = {"pin": pin, "setup": setup, "hold": hold,
                              "setup_path": f"{setup_from} -> {setup_to}", "hold_path": f"{hold_from} -> {hold_to}"}
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


# Tcl drops the escapes of bus brackets when it reads a name
def plain(name):
    return name.replace("\\", "")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the ECO's working folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seconds", type=float, required=True)
    args = parser.parse_args()

    work = Path(args.dir)
    lines = []
    failures = []

    # =========================================================================
    # Taps before mapping
    # =========================================================================

    taps = [line.split() for line in (work / "taps.txt").read_text().splitlines() if line.strip()]
    tap_slack = read_table(work / "before_SS_func_taps.tsv")
    lines += ["Nets tapped or cut, setup slack at SS in func on release 1.3 (before mapping)", ""]
    lines.append(f"  {'port':18} {'tapped at':48} {'setup ps':>9}")
    for kind, name, port in taps:
        if port == "spare":
            continue
        row = tap_slack.get((kind, plain(name)))
        if row is None:
            raise Failure(f"no slack for tap {name}")
        slack = number(row["setup"])
        verdict = ""
        if slack is not None and slack < TAP_MARGIN:
            verdict = f"  below {TAP_MARGIN:.0f} ps"
            failures.append(f"tap {name} has {slack} ps of setup slack")
        lines.append(f"  {port:18} {row['pin']:48} {row['setup']:>9}{verdict}")
    lines.append("")

    # =========================================================================
    # Mapping and binding
    # =========================================================================

    lines += ["Patch mapped onto the spare kinds", ""]
    for line in (work / "map" / "stat.txt").read_text().splitlines():
        if "_ASAP7_75t_" in line or re.search(r"\bcells$", line):
            lines.append("  " + line.strip())
    lines.append("")

    used = [line.split("\t") for line in (work / "used.tsv").read_text().splitlines() if line and not line.startswith("#")]
    instances = {row[0]: row[1] for row in used}
    groups = Counter(SPARE.match(name).group(1) for name in instances)
    masters = Counter(instances.values())
    lines.append(f"Spares used: {len(instances)} in {len(groups)} groups")
    for master, count in sorted(masters.items()):
        lines.append(f"  {master:24} {count:3}")
    lines.append("  groups: " + " ".join(f"{group}({count})" for group, count in sorted(groups.items())))
    touched = [line for line in (work / "touched.txt").read_text().splitlines() if line]
    lines += ["", f"Nets touched: {len(touched)}", ""]

    # =========================================================================
    # Path table
    # =========================================================================

    pins = [line.split() for line in (work / "pins.txt").read_text().splitlines() if line.strip()]
    worst = {}
    for mode in MODES:
        tables = {}
        for corner in CORNERS:
            for side in ("before", "after"):
                tables[(corner, side)] = read_table(work / f"{side}_{corner}_{mode}.tsv")
        lines.append(f"Paths through the ECO's pins, {mode} mode, slack in ps (before -> after)")
        lines.append("")
        header = f"  {'kind':7} {'pin':44}"
        for corner in CORNERS:
            header += f" {corner + ' setup':>17} {corner + ' hold':>17}"
        lines.append(header)
        for kind, name, role in pins:
            text = f"  {role:7} {name.replace(chr(92), ''):44}"
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    before = tables[(corner, "before")].get((kind, plain(name)), {}).get(check, "absent")
                    after = tables[(corner, "after")].get((kind, plain(name)), {}).get(check, "absent")
                    if before in ("untimed", "absent") and role == "new":
                        before = "new"
                    value = number(after)
                    if value is not None:
                        key = (mode, corner, check)
                        if key not in worst or value < worst[key][0]:
                            worst[key] = (value, name, tables[(corner, "after")][(kind, plain(name))][check + "_path"])
                        if value < 0:
                            failures.append(f"{check} {value} ps at {corner} {mode} through {name}")
                    text += f" {before:>8}->{after:>7}"
            lines.append(text)
        lines.append("")

    lines.append("Worst entries after the ECO")
    for (mode, corner, check), (value, name, path) in sorted(worst.items()):
        lines.append(f"  {mode:5} {corner} {check:5} {value:8.1f} ps  {path.replace(chr(92), '')}")
    lines.append("")

    # =========================================================================
    # Verdict
    # =========================================================================

    minutes = args.seconds / 60
    lines.append(f"wall time {minutes:.1f} min")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("status_eco: " + ("FAIL" if failures else "PASS"))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(failures) + 2):]))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"status_report: FAIL {failure}")
        sys.exit(1)
