# Coloane-RED

Coloane-RED is the in-network reduction engine slice of an accelerator
scale-up switch. One instance sits beside each switch port. It sums
all-reduce contributions of FP32, FP16 or BF16 flits from up to 32 source
GPUs for up to 64 open groups, and hands every completed result to the
multicast replicator in its notch. It is one flat block, `coloane_red`, on
ASAP7 at 900 MHz: five units, eight FP32 adder lanes, ten SRAM macros and an
L-shaped outline with the replicator in the north-east quarter.

The logic was planned at about 48,000 cells as placed (Coloane-RED
specification, section 1), and run `signoff-1.3` holds 61,374 cells after
routing, spares included. Clock gating is fine-grained. The block is handed
off as GDS, LEF, Liberty, netlist, SPEF and SDC, built by `make views`
(Coloane-RED integration notes, section 2).

![Placement by unit](runs/img/units-1.3-small.png)

Placement by unit in the final database of run `signoff-1.3`, power grid
hidden.

## Status

Release 1.3 is **signed off** on run `signoff-1.3`, `make signoff
SIGNOFF_ARGS=--record` from an empty `build/` in a clean clone of commit
`0ecc476`. It gives SIGNOFF PASS (27 checks passed), and every own check
passes. `signoff run signoff/coloane_red.toml --release` at commit
`087acc1`, which adds the run's `runs/signoff.csv`, gives SIGNOFF PASS
again (29 passed), and the spare check (`make check-spares`) passes on the
run's final database. Nothing stands in `signoff/pending`. The run record
is [runs/signoff-1.3.rst](runs/signoff-1.3.rst), and the history of every
release is in [doc/release_notes.rst](doc/release_notes.rst).

Release 1.4 is in progress as a metal-only ECO on release 1.3 that adds the
`RELEASE_STATUS` register at 0x12 from the spare cells.

## Targets and results

The table below gives release 1.3's figures, from the final database of
run `signoff-1.3` at commit `0ecc476` (sign-off figures in
`runs/signoff.csv`), with sign-off's own extraction, and the own checks on
it. The macros have typical-only Liberty, so every macro path, macro power
and the IR drop are estimates.

| Target | Limit | Result |
|---|---|---|
| Clock | 1111 ps (900 MHz) | setup WNS +6.8 ps at SS, +142.8 ps at TT, +209.3 ps at FF; shift +6,365.1 ps at SS |
| Hold | 8 ps uncertainty | WNS +2.3 ps at FF, +8.8 ps at TT, +11.3 ps at SS |
| Throughput | 4.0 cycles per flit | 4.00 (bench `test=workload`, sender turnaround 3) |
| Latency, last ingress beat to first result beat | 11 cycles | 11 (FP16, BF16), 10 (FP32) |
| Outline | 30,100 to 30,101 um2 | 30,100.6 um2 |
| Utilization of the L | 54% at RTL freeze | 53.69% synthesized, 57.05% final (`check_floorplan`) |
| Static IR drop | 3% per rail | 2.42% VDD, 1.64% VSS (estimate) |
| Slew | 320 ps (Liberty) | worst 308.7 ps (FF), 299.0 ps (SS) |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers, 0 opens and shorts |
| SLVT share of cells | 32% at most | 4.67% |
| Flip-flops behind clock gates | 90% at least | 96.41% |
| Idle standard-cell power at TT | 15% of full load | 9.99% (2.355 of 23.569 mW) |
| 25% load, mixed formats | 40% of full load | 37.38% (8.811 of 23.569 mW) |
| Scan shift | 16 chains | 16 of 16 pass, 766 flip-flops each |
| Four-state reset | no unknown after reset | 0 unknown cycles |
| Spare cells | every spare present, 15 um to the nearest group | 990 of 990, 14.886 um (`make check-spares`) |
| Clock insertion at SS | - | 315.2 to 365.7 ps, skew 50.4 ps; ingress 32.0 ps, egress 16.3 ps |
| Cells | 96,000 ceiling on synthesis | 58,096 synthesized, 61,374 placed after routing (990 of them spares) |

In run `signoff-1.3` the macros add 49.8 mW at full load, 1.3 mW idle and
18.2 mW at 25% load (estimates), and sign-off's own power check gives
97.5 mW in all.

## Releases

A release is rebuilt by `make signoff` from an empty `build/` in a clone
of its commit, given below with its release run.

| Release | Content | Run | Commit |
|---|---|---|---|
| 1.0 | the first signed-off block | `signoff-eco2` | `1d294b5` |
| 1.1 | clock tree power recovered, four review findings closed | `signoff-1.1b` | `1758113` |
| 1.2 | `RELEASE` register as an ECO on release 1.1's database | `signoff-1.2` | `65b5604` |
| 1.3 | `RELEASE` in the RTL, spare cells, fixed outline | `signoff-1.3` | `0ecc476` |

## Open items

Release 1.3 meets every target that it was given. The review findings F1
to F4 were closed in release 1.1, and E1, E2 and S1 to S5 pass on run
`signoff-1.3` (Coloane-RED plan review, sections 4 to 6). None of the open
weaknesses below stops sign-off. Their figures come from run `signoff-1.3`
at commit `0ecc476` unless another run is named.

- Hold at FF is +2.3 ps (`spare_g62_sdfh_2` to
  `egress.entry[6].beat[231]`), the lowest of the four releases (+4.3, +4.0
  and +2.7 ps in runs `signoff-eco2`, `signoff-1.1b` and `signoff-1.2`). No
  hold check with one more incremental route was built, and the block was
  not timed flat inside a top.
- The ECO reads a worst hold of -3.9 ps on 8 endpoints with both corners
  in one session, where sign-off reads +2.3 ps, and judges hold on that
  mixed reading.
- Setup at SS is +6.8 ps on `egr_ready` into the egress output registers,
  from -25.1 ps at the start of the ECO. The ECO's resizer times the nets
  that it changes on wire-load models (EST-0027), and the
  threshold-voltage step after it only swaps flavours.
- A row site lies 14.886 um from its nearest spare group (limit 15 um),
  east of bank 0's fourth macro.
- The spare check's clock walk passes inverters without counting them, and
  the check does not run inside `make signoff` at `0ecc476`.
- The ingress registers' own clock skew at SS rose from 16.5 ps (run
  `signoff-1.2`) to 32.0 ps, while the port skew of both modes fell.
- Ports hold 1,396 of the 2,125 hold buffers. The input budgets count from
  the register nearest the mean clock arrival, and the port registers carry
  5% OCV on about 340 ps of insertion.
- Sign-off's DRC deck runs on 62 of the die's 308 windows in each draw.
- Four mutant survivors stay listed in the specification, section 13.3.
- The macros have typical views only, and the fakeregfile macros have no
  layout in the GDS.
- The bench does not resend kind-1 flits by itself; retries are replayed as
  new flits in the stimulus.

## Tools and commands

The project needs the installed `signoff` command (its verdict is the
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout's Python module, Python 3 with NumPy, and rumur for the
protocol models. `build/` is where every result goes; it may be a link to a
larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: case generator check, `signoff` lock, design, bench, coverage and mutants, and the flow through global placement with its checks (about 10 minutes) |
| `make place` | synthesis, floorplan, scan swap, placement with the spare cells, and stitching |
| `make signoff` | every stage to GDS and the sign-off ECO, the full `signoff run`, the own checks and `make views` |
| `make views` | hand-off views of the sign-off ECO database into `build/views/`, each read back (about 6 minutes); `VIEWS_RESULTS` and `VIEWS_OUT` select another database and output folder |
| `make own-checks` | the project's own scripts (`CHECKS_RESULTS` selects the database folder, `CHECKS_WORK` the output folder, `CHECKS_DESIGN` the RTL of the reset run) |
| `make router-markers` | classes of the ECO router's last markers, each checked again on the written database (about 8 minutes, 7 GB) |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Run
`signoff-1.3` took 122 minutes on a machine with 15 cores and 47 GB, and
run `signoff-1.1b` peaked at 29.3 GB in the sign-off ECO, with one detailed
route at a time.

Stages rerun when the content of their inputs changes (`build/flow/keys`),
never for a date alone. Only SIGNOFF PASS from `signoff run` counts as
signed off, and the own checks measure what it does not.
