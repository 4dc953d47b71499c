# Coloane-RED

Coloane-RED is the in-network reduction engine slice of an accelerator
scale-up switch. One instance sits beside each switch port. It sums
all-reduce contributions of FP32, FP16 or BF16 flits from up to 32 source
GPUs for up to 64 open groups, and hands every completed result to the
multicast replicator in its notch. It is one flat block, `coloane_red`, on
ASAP7 at 900 MHz: five units, eight FP32 adder lanes, ten SRAM macros and an
L-shaped outline with the replicator in the north-east quarter.

![Routed design](runs/img/route-small.png)

The picture shows the routed design (run `route-first`): accumulator bank 0
on the north edge of the north-west arm, bank 1 on the south edge of the
south-east arm, the group-table macros in the south-west corner, and the
notch for the replicator in the north-east quarter.

## Targets and results

The figures below come from the runs named, on the routed database with
extracted parasitics unless the row says otherwise. Sign-off figures are
from the full sign-off run on the closure ECO's database (`eco-closure`),
made with the scripts of the commit that records it.
Macro figures rest on the fakeregfile macros' typical-only Liberty, so
every macro path, macro power and the IR drop are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1111 ps (900 MHz) | setup WNS +9.7 ps at SS, TNS 0, both modes | `eco-closure` |
| Hold | 8 ps uncertainty, SS and FF | WNS +9.9 ps at FF, +33.2 ps at SS | `eco-closure` |
| Throughput | 4.0 cycles per flit | 4.00 | bench `test=workload`, sender turnaround 3 |
| Latency, last ingress beat to first result beat | 11 cycles | 11 (FP16, BF16), 10 (FP32) | bench `test=latency` |
| Utilization of the L | 54% at RTL freeze | 53.80% at the floorplan | `place-first-rtl` |
| Outline | W = 1.6 H, NE quarter removed | 219.456 x 137.160 um, die 30,100.6 um2 | `place-first-rtl` |
| Static IR drop | 3% per rail | 2.43% VDD, 2.14% VSS (estimate) | `ir-bumps`, `eco-closure` |
| SLVT share of cells | 32% at most | 2.98% | own check on the ECO database |
| Flip-flops behind clock gates | 90% at least | 97.46% | own check on the ECO database |
| Idle standard-cell power at TT | 15% of full load | 7.41% (2.074 of 27.995 mW) | `power-final` |
| 25% load, mixed formats | 40% of full load | 35.69% (9.991 of 27.995 mW) | `power-final` |
| Routing, DRC, LVS | clean | router, DRC and LVS clean | `eco-closure` |
| Cells | 96,000 ceiling on synthesis | 58,375 synthesized, 84,242 placed after the tree, hold repair and ECO | `first-synthesis`, `eco-closure` |

The macros add 49.8 mW at full load, 1.3 mW idle and 18.2 mW at 25% load
(estimates from their typical-only Liberty). `signoff`'s own power check
gives 101.7 mW in all for the workload run.

## Status

The block is not signed off. The full sign-off run on the ECO database
gives SIGNOFF FAIL with 27 checks passed, and its one real miss stands in
`signoff/pending`: 10 pins over the 320 ps Liberty slew at the slow corner,
worst 350 ps, on short functional nets driven by SDFHx1 flip-flops (TT and
FF are clean). Its other failures were the two pending rows under which
nothing failed any more; this commit removes them, and the run has not
been repeated since. Everything else passes: bench, coverage,
mutants, gate-level runs on both netlists, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, power, IR, DRC,
LVS, corners, parasitics, setup and hold in both modes at every corner,
clocks, electrical capacitance and fanout, SDC, constraints, exceptions,
goals and record. The own checks pass: scan shift on all 16 chains, the
four-state reset simulation, gated share, SLVT share and both power ratios.
The macros have typical views only, so their paths, power and IR drop are
estimates. The power ratios and the clock report were measured on the
database before the ECO, which differs by 15 cells.

RTL freeze is declared at commit `4a8ea33`: the RTL has not changed since,
and no sign-off report has called for a change. The outline is fixed at
219.456 um by 137.160 um (W = 1.6 H) with the north-east quarter of
109.728 um by 68.580 um removed, a bounding box of 30,100.6 um2 and an L of
22,575.4 um2. Later RTL changes need a reason from a report, a review or a
failing test.

The tightest path is `egr_ready` into the enables of about 300 egress
output registers (+9.9 ps at SS). Registering `egr_ready` behind a skid
stage would take the port off that enable, at the cost of an RTL change
after freeze.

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
| `make signoff` | every stage to GDS and the closure ECO, then the full `signoff run` and the own checks (hours) |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make own-checks` | the project's own scripts |
