#!/usr/bin/env python3
# =============================================================================
# status_map.py : patch logic mapped onto the spare kinds
# =============================================================================

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS  = ["SIMPLE", "INVBUF", "AO", "OA"]

# Spare gates of one group. ABC stops without a buffer in the library,
# though the patch needs none.
KINDS = {
    "NAND2x2": 2,
    "NOR2x2":  2,
    "INVx2":   2,
    "XNOR2x2": 1,
    "AND2x2":  1,
    "OR2x2":   1,
    "AO22x2":  1,
    "OA21x2":  1,
    "BUFx4":   1,
}

SCRIPT = "+strash;&get,-n;&dch,-f;&nf,-a;&put"
ROUNDS = 10


def cell_groups(text):
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_SL"?\s*\)\s*\{', text):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match.group(1), match.start(), text[match.start():end]


def mapping_library(path, areas):
    header, cells = None, []
    for group in GROUPS:
        found = glob.glob(str(LIBRARY / f"asap7sc7p5t_{group}_SLVT_SS_nldm_*.lib*"))
        if len(found) != 1:
            sys.exit(f"status_map: expected one {group} SLVT SS library, found {found}")
        opener = gzip.open if found[0].endswith(".gz") else open
        text = opener(found[0], "rt").read()
        for kind, start, body in cell_groups(text):
            if header is None:
                header = text[:start]
            if kind in KINDS:
                cells.append(re.sub(r"area\s*:\s*[0-9.]+\s*;?", f"area : {areas[kind]:.3f} ;", body, count=1))
    missing = set(KINDS) - {re.search(r"cell\s*\(\s*\"?(\w+?)_ASAP7", cell).group(1) for cell in cells}
    if missing:
        sys.exit(f"status_map: kinds missing from the libraries: {sorted(missing)}")
    Path(path).write_text(header + "\n".join(cells) + "\n}\n")


def map_patch(patch, out, areas):
    library = out / "spare_kinds_SS.lib"
    mapping_library(library, areas)
    script = (f"read_verilog {patch}; synth -top status_patch -flatten; "
              f"abc -liberty {library} -script {SCRIPT}; opt_clean -purge; "
              f"tee -o {out}/stat.txt stat; write_json {out}/status_patch.json; write_verilog -noattr {out}/status_patch_mapped.v")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script])
    if result.returncode:
        sys.exit(f"status_map: yosys failed, see {out}/yosys.log")

    counts = {}
    for line in (out / "stat.txt").read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+(?:[0-9.]+\s+)?(\w+)_ASAP7_75t_SL$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if not counts:
        sys.exit("status_map: no mapped cells in stat.txt")
    stray = set(counts) - set(KINDS)
    if stray:
        sys.exit(f"status_map: cells outside the spare kinds: {sorted(stray)}")
    return counts


def groups_needed(counts):
    return max(-(-count // KINDS[kind]) for kind, count in counts.items())


# The mapping area of a kind starts at the inverse of its count in a group.
# The kind that sets the number of groups gets dearer each round, and the
# mapping that needs the fewest groups, then the fewest gates, is kept.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    areas = {kind: 1.0 / count for kind, count in KINDS.items()}
    best = None
    for round_number in range(ROUNDS):
        trial = out / f"round{round_number}"
        trial.mkdir(parents=True, exist_ok=True)
        counts = map_patch(args.patch, trial, areas)
        score = (groups_needed(counts), sum(counts.values()))
        print(f"status_map: round {round_number}: {score[1]} gates, at least {score[0]} groups: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        if best is None or score < best[0]:
            best = (score, trial, counts)
        binding = max(counts, key=lambda kind: counts[kind] / KINDS[kind])
        areas[binding] *= 1.5

    score, trial, counts = best
    for name in ("status_patch.json", "status_patch_mapped.v", "stat.txt", "spare_kinds_SS.lib"):
        (out / name).write_bytes((trial / name).read_bytes())
    print(f"status_map: {score[1]} gates, " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
          + f"; at least {score[0]} groups ({trial.name})")


if __name__ == "__main__":
    main()
