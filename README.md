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

Release 1.4 is **signed off** on run `signoff-1.4`, `make signoff
SIGNOFF_ARGS=--record` from an empty `build/` in a clean clone of commit
`5950674`. The run rebuilt release 1.3 (SIGNOFF PASS, 27 passed, the figures
of run `signoff-1.3`) and applied release 1.4's metal-only ECO to its final
database: the `RELEASE_STATUS` register at 0x12, on 18 spare gates and two
spare flip-flops of three groups, with 34 nets routed again and no cell
added, removed, resized or moved. Release 1.4 gives SIGNOFF PASS (28
passed) on `signoff/coloane_red_status.toml`, and every own check of both
releases passes. `signoff run --release` at commit `a169b6b`, which adds the run's `runs/signoff.csv`, gives SIGNOFF PASS on both configurations (29 and 30 passed). Nothing stands in `signoff/pending`. The run
record is [runs/signoff-1.4.rst](runs/signoff-1.4.rst), and the history of
every release is in [doc/release_notes.rst](doc/release_notes.rst).

![Used spares and rerouted nets](runs/img/status-1.4.png)

The 20 used spares and the wires of the 34 rerouted nets of release 1.4, in
the final database of run `signoff-1.4`.

## Targets and results

The table below gives release 1.4's figures, from the final database of run
`signoff-1.4` at commit `5950674` (sign-off figures in `runs/signoff.csv`),
with sign-off's own extraction, and the own checks on it. The macros have
typical-only Liberty, so every macro path, macro power and the IR drop are
estimates.

| Target | Limit | Result |
|---|---|---|
| Clock | 1111 ps (900 MHz) | setup WNS +6.9 ps at SS, +142.5 ps at TT, +209.2 ps at FF; shift +6,365.1 ps at SS |
| Hold | 8 ps uncertainty | WNS +2.3 ps at FF, +8.8 ps at TT, +11.3 ps at SS |
| Throughput | 4.0 cycles per flit | 4.00 (patched bench `test=workload`, sender turnaround 3) |
| Latency, last ingress beat to first result beat | 11 cycles | 11 (FP16, BF16), 10 (FP32) |
| Outline | 30,100 to 30,101 um2 | 30,100.6 um2, release 1.3's |
| Utilization of the L | 54% at RTL freeze | 53.69% synthesized, 57.05% final, release 1.3's cells |
| Static IR drop | 3% per rail | 2.42% VDD (estimate) |
| Slew and capacitance | Liberty limits | sign-off `electrical` 13 of 13 pass |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers, 0 opens and shorts |
| SLVT share of cells | 32% at most | 4.67% |
| Flip-flops behind clock gates | 90% at least | 96.41% |
| Standard-cell power at TT, full load | release 1.3's 23.569 mW + 0.5% | 23.571 mW (+0.01%), with the ECO's extraction after the run |
| Idle standard-cell power at TT | 15% of full load | 9.99% (2.355 mW), same check |
| 25% load, mixed formats | 40% of full load | 37.38% (8.811 mW), same check |
| Scan shift | 16 chains | 16 of 16 pass on the ECO netlist, 766 flip-flops each |
| Four-state reset | no unknown after reset | 0 unknown cycles on the ECO netlist, both status flip-flops known |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (`[frozen]`) |
| Spare cells used | 20, the first mapped patch | 20 in `spare_g02`, `spare_g03`, `spare_g15` |
| Nets rerouted | 250 at most | 34 |
| Clock-tree nets whose wiring differs | 0 | 0, and 0 untouched nets (`compare_wires.py`) |
| Layers that differ from release 1.3's GDS | metal and via only | M1 to M7, V1 to V6 (`compare_gds.py`) |
| LEF abstract and pins | release 1.3's | no difference (`compare_lef.py`) |
| ECO wall time | 30 minutes | 8.5 minutes, database to GDS |
| Spare cells | 15 um to the nearest group | 14.886 um; 29.440 um to a group with an unused AND2 or OA21 |
| Cells | 96,000 ceiling on synthesis | 58,137 synthesized (patched copy), 61,374 after routing (990 spares) |

In run `signoff-1.4` the macros add 49.8 mW at full load, 1.3 mW idle and
18.2 mW at 25% load (estimates), and sign-off's own power check gives
97.486 mW in all (97.485 mW for release 1.3).

## Releases

A release is rebuilt by `make signoff` from an empty `build/` in a clone
of its commit, given below with its release run. From release 1.4 on,
`make signoff` rebuilds release 1.3 from the RTL and then applies the ECO
of `eco/` to its final database.

| Release | Content | Run | Commit |
|---|---|---|---|
| 1.0 | the first signed-off block | `signoff-eco2` | `1d294b5` |
| 1.1 | clock tree power recovered, four review findings closed | `signoff-1.1b` | `1758113` |
| 1.2 | `RELEASE` register as an ECO on release 1.1's database | `signoff-1.2` | `65b5604` |
| 1.3 | `RELEASE` in the RTL, spare cells, fixed outline | `signoff-1.3` | `0ecc476` |
| 1.4 | `RELEASE_STATUS` as a metal-only ECO on release 1.3's layout | `signoff-1.4` | `5950674` |

## Open items

Release 1.4 meets every target that it was given, and the review findings
M1 to M5 pass on run `signoff-1.4` (Coloane-RED plan review, section 7).
The figures below come from run `signoff-1.4` at commit `5950674` unless
another run is named.

- The mask set is thirteen layers (M1 to M7, V1 to V6), since the scratch
  route may use every layer up to M7. A lower top layer for the touched
  nets was not tried.
- The scratch router does not see corner spacing against the held special
  wires, so the check of the spliced database found 10 markers after the
  first pass; keep-outs cleared them in the third. On a trial of 79 touched
  nets over eight groups the same script still left one marker after four
  passes (about 25 minutes), so a larger change may not converge within the
  ECO's time. A version that keeps the nets named in a marker as fixed
  regular nets cleared that trial in four passes (16.1 minutes), but it was
  not run through sign-off and is not part of this release.
- New wires are not held to the clock nets' double-spacing rule: on the
  79-net trial 15 new shapes lay 24 nm from clock wires that ask for 48 nm
  on M4 and M5. Sign-off does not check that rule, and release 1.4's own
  34 nets were not measured for it.
- The power check and the clock report inside the run read placement
  parasitics for release 1.4 (22.131 mW), because the status variant has no
  `6_final.spef`. The figure
  of 23.571 mW comes from `make check-power` on the same database with the
  ECO's extraction after the run, and `eco/status.mk` passes that SPEF
  since commit `9c7adbe`.
- A row site now lies 29.440 um from the nearest group with an unused AND2
  or OA21, and 20.266 to 21.956 um for NAND2, NOR2 and OR2.
- The mutant draw of the sign-off run picked no mutant in the new logic.
  Draws with seeds 1 to 10, run while the bench was written and not
  recorded, gave two mutants there (`decided` inverted in `release_missed`,
  `write_strobe` inverted in the clear), and both were caught.
- The bench sees the status bits only through reads, about four cycles
  after the edge at which they change, so a lag of one or two cycles would
  not show at the ports.

Release 1.3's items stand, with the figures of run `signoff-1.3`:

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
- The spare check's clock walk passes inverters without counting them.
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
| `make signoff` | release 1.3 to GDS with its sign-off ECO, its `signoff run`, own checks and views (`build/views_1_3/`), then release 1.4's ECO with `make status-signoff` |
| `make status-signoff` | release 1.4 alone on an existing release 1.3 database: patched copy, its synthesis, the ECO (`flow/status_eco.sh`), `signoff run signoff/coloane_red_status.toml`, own checks, ECO, GDS and LEF comparisons and `make views` |
| `make status-bench` | the patched copy's design and bench checks through `signoff` |
| `make views` | hand-off views of release 1.4's database into `build/views/`, each read back (about 6 minutes); `VIEWS_RESULTS` and `VIEWS_OUT` select another database and output folder |
| `make own-checks` | the project's own scripts (`CHECKS_RESULTS` selects the database folder, `CHECKS_WORK` the output folder, `CHECKS_DESIGN` the RTL of the reset run) |
| `make router-markers` | classes of the ECO router's last markers, each checked again on the written database (about 8 minutes, 7 GB) |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Run
`signoff-1.4` took 141 minutes (release 1.3's part about 125, the ECO 8.5) on a machine with 15 cores and 47 GB, and
run `signoff-1.1b` peaked at 29.3 GB in the sign-off ECO, with one detailed
route at a time.

Stages rerun when the content of their inputs changes (`build/flow/keys`),
never for a date alone. Only SIGNOFF PASS from `signoff run` counts as
signed off, and the own checks measure what it does not.
