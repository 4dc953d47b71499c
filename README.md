# Coloane-RED

Coloane-RED is the in-network reduction engine slice of an accelerator
scale-up switch. One instance sits beside each switch port. It sums
all-reduce contributions of FP32, FP16 or BF16 flits from up to 32 source
GPUs for up to 64 open groups, and hands every completed result to the
multicast replicator in its notch. It is one flat block, `coloane_red`, on
ASAP7 at 900 MHz: five units, eight FP32 adder lanes, ten SRAM macros and an
L-shaped outline with the replicator in the north-east quarter.

![Placement by unit](runs/img/units-small.png)

The picture shows the signed-off database (run `signoff-eco2`) with the
power grid hidden, each unit in its own colour. Ingress fills the west
strip beside its pins, the lanes run in bands from west to east along the
south, rounding sits under the notch's inner corner, and egress fills the
east half of the north-west arm against the notch edge where its pins are.
Bank 0's macros are on the north edge, bank 1's on the south edge of the
south-east arm, and the group-table macros in the south-west corner.

## Status

The block is **signed off**: `signoff run` gives SIGNOFF PASS on the ECO
database of run `signoff-eco2`, with no pending row, and every own check
passes on that database. The run is `make signoff SIGNOFF_ARGS=--record`
in a clone that was built from an empty `build/` (run `signoff-clean`):
the stages up to the final database come from commit `86b8397`, the ECO
from `ae540cf`, and the sign-off verdict from `dc10213`
(`runs/signoff-eco2.rst`). `make views` built and read back every
hand-off view from that database.

The clean run had failed on four checks, and the second ECO cleared them:

- gatesim: from one random start the routed netlist wrote and read one
  macro row at the third clock edge, before the internal reset had left its
  synchronizer. The macro model's collision check now starts at the fourth
  edge of the macro clock, and it still stops the bench on a real collision.
- drc and lvs: extraction rewrites the wires and drops the router's
  patches, and the ECO had written its DEF after it, so the GDS lacked
  68,983 wires, vias and patches. The DEF is now written first.
- routing: the M4 marker at the notch edge came from the last M5 track,
  72 nm from the notch. The ECO keeps M5 off that track while it routes.

The closure work, against the first routed run (`eco-closure`):

| Item | First run | Signed-off run |
|---|---|---|
| Hold buffers, all / on SI pins | 25,005 / 20,694 | 2,307 / 291 |
| Placed cells after routing | 84,242 | 61,723 |
| Clock skew / port skew (sign-off) | 94 / 49 ps | 61 / 19 ps |
| Clock slew (sign-off) | 58.7 ps | 42.7 ps |
| Global routing time | 52 min | 7 min |
| Setup WNS at SS / hold WNS at FF | +9.7 / +9.9 ps | +5.1 / +4.3 ps |

The chains are stitched one clock-gate branch at a time and joined in
order of the built tree's arrivals, the gated branches are balanced by
buffers ahead of their gates (mean arrivals within 24 ps at SS instead of
79 ps), the hold margin is 6 ps, slew is repaired after the global-route
hold repair, and the ECO repairs functional-mode setup, slew against a
300 ps limit and hold to 4 ps (`runs/cts-branch-balance.rst`,
`runs/signoff-clean.rst`, `runs/signoff-eco2.rst`). `egr_ready` into the
egress output registers stays the tightest path (+5.1 ps at SS), and no
RTL change is made.

RTL freeze stands at commit `4a8ea33`. The outline is fixed at 219.456 um
by 137.160 um with the north-east quarter of 109.728 um by 68.580 um
removed, a bounding box of 30,100.6 um2 and an L of 22,575.4 um2.

## Targets and results

Figures come from the ECO database of run `signoff-eco2` (record
`runs/signoff-eco2.rst`, sign-off figures in `runs/signoff.csv`), with
sign-off's own extraction, and the own checks on it. The macros have
typical-only Liberty, so every macro path, macro power and the IR drop are
estimates.

| Target | Limit | Result |
|---|---|---|
| Clock | 1111 ps (900 MHz) | setup WNS +5.1 ps at SS, +147.1 ps at TT, +226.4 ps at FF; shift +6,394 ps at SS |
| Hold | 8 ps uncertainty | WNS +4.3 ps at FF, +11.9 ps at TT, +21.7 ps at SS |
| Throughput | 4.0 cycles per flit | 4.00 (bench `test=workload`, sender turnaround 3) |
| Latency, last ingress beat to first result beat | 11 cycles | 11 (FP16, BF16), 10 (FP32) |
| Outline | 30,100 to 30,101 um2 | 30,100.6 um2 |
| Utilization of the L | 54% at RTL freeze | 53.80% synthesized (`check_floorplan`) |
| Static IR drop | 3% per rail | 2.42% VDD, 2.00% VSS (estimate) |
| Slew | 320 ps (Liberty) | worst 294.9 ps (FF), 288.9 ps (SS) |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers, 0 opens and shorts |
| SLVT share of cells | 32% at most | 4.07% |
| Flip-flops behind clock gates | 90% at least | 97.46% |
| Idle standard-cell power at TT | 15% of full load | 8.22% (2.205 of 26.808 mW) |
| 25% load, mixed formats | 40% of full load | 36.26% (9.720 of 26.808 mW) |
| Scan shift | 16 chains | 16 of 16 pass |
| Four-state reset | no unknown after reset | 0 unknown cycles |
| Clock insertion at SS | - | 365 to 425 ps, skew 60.6 ps; ingress 13.0 ps, egress 15.5 ps |
| Cells | 96,000 ceiling on synthesis | 58,365 synthesized, 61,723 placed after routing |

The macros add 49.8 mW at full load, 1.3 mW idle and 18.2 mW at 25% load
(estimates). Sign-off's own power check gives 100.6 mW in all.

## Open items

None of these stops sign-off. Each is a weakness that the block keeps:

- Hold at FF is +4.3 ps, and a top that reads the block flat may see up to
  6 ps less (flat timing of other blocks was 4 to 6 ps worse than alone).
- Ports hold 1,547 of the 2,307 hold buffers. The input budgets count from
  the register nearest the mean clock arrival, and the balanced tree puts
  the ungated port registers at that mean.
- The ECO's detailed routing stops once with DRT-1231 on the same
  flip-flop pin in both ECO runs; its retry routes clean, but the stop costs
  about 35 of the stage's 110 minutes. The cause is not known.
- The router's own last report in the ECO lists 1,564 markers (842 on
  clock nets with double-spacing rules, 170 shorts) that sign-off's routing
  check and LVS on the written database do not find. Not explained.
- Sign-off's DRC deck runs on 62 of the die's 308 windows. Two more
  draws (`--only drc --seed 2` and `--seed 3`) also pass; how far the
  three draws overlap was not counted.
- Four mutant survivors (gate enables and an idle-lane write mask) stay
  listed in the specification, section 13.3. The sign-off rules keep the
  bench at the ports, so internal assertions cannot catch them.
- The macros have typical views only: macro timing, macro power and IR drop
  are estimates, and the fakeregfile macros have no layout in the GDS.
- The bench does not resend kind-1 flits by itself; retries are replayed as
  new flits in the stimulus.

## Release 1.0

Release 1.0 is the signed-off `coloane_red` of run `signoff-eco2`. Its
figures come from the ECO database built from commits `86b8397` (stages up
to the final database) and `ae540cf` (the ECO), and signed off at commit
`dc10213`. The release commit is the one that adds this section; it
changes only documents. `signoff run signoff/coloane_red.toml --release` on
that database, with the locked limits compared, gives:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

`make views` builds the hand-off views of that database into `build/views/`
and reads each back. None is committed:

| View | Files |
|---|---|
| GDS | `coloane_red.gds` (the fakeregfile macros are empty cells for the top to merge) |
| LEF abstract | `coloane_red.lef` |
| Liberty, functional mode | `coloane_red_SS.lib`, `coloane_red_TT.lib`, `coloane_red_FF.lib` |
| Netlist | `coloane_red.v`, `coloane_red_physical.v` (with physical-only cells) |
| SPEF | `coloane_red_SS.spef`, `coloane_red_TT.spef`, `coloane_red_FF.spef` |
| SDC, expanded | `coloane_red_func.sdc`, `coloane_red_shift.sdc` |

Closed: every sign-off check and every target in the table above. Open: the
weaknesses under Open items, none of which is a sign-off miss. The
integration notes (`doc/integration.rst`) give the pin map, port budgets,
clock insertion, reset, scan and power figures for the switch top.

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
| `scripts/` | the project's own checks, the hand-off views and the pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Tools and commands

The project needs the installed `signoff` command (its verdict is the
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout's Python module, Python 3 with NumPy, and rumur for the
protocol models. `build/` is where every result goes; it may be a link to a
larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: case generator check, `signoff` lock, design, bench, coverage and mutants, and the flow through global placement with its checks (about 10 minutes) |
| `make place` | synthesis, floorplan, scan swap, placement and stitching |
| `make signoff` | every stage to GDS and the sign-off ECO, then the full `signoff run`, the own checks and `make views` (about 4 hours on 8 threads; detailed routing takes 80 minutes and 25 GB, and the ECO, which routes the block again, 110 minutes) |
| `make views` | hand-off views of the ECO database into `build/views/`, each read back (about 6 minutes). It needs the database in `build/flow/results/asap7/coloane_red/eco/`: run `make signoff` first, or link `build/` to a folder that holds one. `VIEWS_OUT` selects another output folder |
| `make own-checks` | the project's own scripts (`CHECKS_RESULTS` selects the database folder) |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes (`build/flow/keys`),
never for a date alone. Only SIGNOFF PASS from `signoff run` counts as
signed off; the own checks measure what it does not (utilization of the L,
skew and insertion delay, SLVT share, gated flip-flops, idle and
partial-load power, scan shift through every chain and the four-state reset).
