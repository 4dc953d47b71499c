#!/usr/bin/env python3
# =============================================================================
# cell_models.py : simulation models of the ASAP7 cells in use
# =============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVORS = ["L", "R", "SL"]
GROUPS  = ["AO_{vt}VT_TT_nldm_211120.lib.gz",
           "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
           "OA_{vt}VT_TT_nldm_211120.lib.gz",
           "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
           "SEQ_{vt}VT_TT_nldm_220123.lib"]

# read_liberty drops the clock gates, whose Liberty has a statetable and no
# function. The enable latch is transparent while CLK is low. An unknown
# enable holds the clock low: an X edge would clock the registers behind the
# gate in four-state simulation and hide a gate that reset does not open.
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & (enable_latch === 1'b1);
endmodule
"""

# Taps, fill and decap have no Liberty function but stand in the netlist that
# write_verilog gives.
PHYSICAL = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
            "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT.v")
    output = Path(sys.argv[1])
    output.parent.mkdir(parents=True, exist_ok=True)

    libraries = [LIBRARY / ("asap7sc7p5t_" + group.format(vt=vt)) for vt in FLAVORS for group in GROUPS]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        sys.exit("cell_models: missing Liberty " + " ".join(missing))

    raw = output.with_suffix(".liberty.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {raw}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=300)

    text = raw.read_text()
    if text.count("\nmodule ") < 500:
        sys.exit(f"cell_models: only {text.count(chr(10) + 'module ')} cells in {raw}")

    # Every size and flavor of the gate, since repair and the tree resize them
    gates = set()
    for path in libraries:
        if path.suffix == ".lib":
            gates.update(re.findall(r"cell \((ICG\w+)\)", path.read_text()))
    if not gates:
        sys.exit("cell_models: no clock gate in the Liberty")
    clock_gates = "".join(CLOCK_GATE.format(name=name) for name in sorted(gates))

    physical = "".join(f"\nmodule {name}_ASAP7_75t_{vt} ();\nendmodule\n" for vt in FLAVORS for name in PHYSICAL)
    output.write_text(text + clock_gates + physical)
    raw.unlink()


if __name__ == "__main__":
    main()
