# Coloane-RED

Coloane-RED is the in-network reduction engine slice of an accelerator
scale-up switch. One instance sits beside each switch port. It sums
all-reduce contributions of FP32, FP16 or BF16 flits from up to 32 source
GPUs for up to 64 open groups, and hands every completed result to the
multicast replicator in its notch. It is one flat block, `coloane_red`, on
ASAP7 at 900 MHz: five units, eight FP32 adder lanes, ten SRAM macros and an
L-shaped outline with the replicator in the north-east quarter.

![Placed design](runs/img/place-first-rtl-small.png)

The picture shows the placed design (run `place-first-rtl`): accumulator
bank 0 on the north edge of the north-west arm, bank 1 on the south edge of
the south-east arm and the group-table macros in the south-west corner.

## Targets and results

Figures come from commit `74011f9` and later, by the runs named. A figure
marked "placed" is from the placed database with ideal clocks and estimated
wires, before the clock tree and routing.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1111 ps (900 MHz) | placed WNS +59.1 ps, TNS 0 at SS | `runs/place-first-rtl.rst` |
| Hold | 8 ps uncertainty | placed -10.7 ps at FF before hold repair | `runs/place-first-rtl.rst` |
| Throughput | 4.0 cycles per flit | 4.00 | bench `test=workload`, sender turnaround 3 |
| Latency, last ingress beat to first result beat | 11 cycles | 11 (FP16, BF16), 10 (FP32) | bench `test=latency` |
| Utilization of the L | 54% at RTL freeze | 53.80% (floorplan), 53.68% (placed) | `runs/place-first-rtl.rst` |
| Outline | W = 1.6 H, NE quarter removed | 219.456 x 137.160 um | `runs/place-first-rtl.rst` |
| SLVT share of cells | 32% at most | 3.9% (placed) | `runs/place-first-rtl.rst` |
| Flip-flops behind clock gates | 90% at least | not measured yet | |
| Cells | 96,000 ceiling; planned 48,000 | 58,375 synthesized, 56,680 placed | `runs/first-synthesis.rst` |
| Static IR drop | 3% per rail | not run yet | |
| Idle power | 15% of full load | not run yet | |
| Power at 25% load | 40% of full load | not run yet | |
| Routing, DRC, LVS | clean | not run yet | |

## Status

The block is not signed off. What is closed: the specification, the
protocol models, the RTL at full size, the self-checking testbench (all
twelve runs pass, coverage and mutants meet their bars), the constraints of
both modes, and the flow through detailed placement, where `signoff run
--early` passes in both modes. What is open: the clock tree, routing, GDS
and the full sign-off run, the power and IR figures, and RTL freeze. Every
open sign-off item stands in `signoff/pending` once the full run has been
made.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, protocol models, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the project's own macro models |
| `model/reference/` | bit-exact reference model and the bench case generator |
| `model/protocol/` | Murphi models of the group table and the pipeline |
| `tests/cases/` | generated stimulus and expected streams |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Tools and commands

The project needs the installed `signoff` command (its verdict is the
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, Python 3 with NumPy, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: case generator check, `signoff` lock, design, bench, coverage and mutants, and the flow through global placement with its checks |
| `make place` | synthesis, floorplan, scan swap, placement and stitching |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make own-checks` | the project's own scripts |
