# Coloane-RED

Coloane-RED is the in-network reduction engine slice of an accelerator
scale-up switch. One instance sits beside each switch port. It sums
all-reduce contributions of FP32, FP16 or BF16 flits from up to 32 source
GPUs for up to 64 open groups, and hands every completed result to the
multicast replicator in its notch. It is one flat block, `coloane_red`, on
ASAP7 at 900 MHz: five units, eight FP32 adder lanes, ten SRAM macros and an
L-shaped outline with the replicator in the north-east quarter.

![Placement by unit](runs/img/units-1.3-small.png)

The picture shows the final database of run `signoff-1.3` with the power
grid hidden, each unit in its own colour. Ingress fills the west strip
beside its pins, the lanes run in bands from west to east along the south,
rounding sits under the notch's inner corner, and egress fills the east
half of the north-west arm against the notch edge where its pins are. Bank
0's macros are on the north edge, bank 1's on the south edge of the
south-east arm, and the group-table macros in the south-west corner.

## Status

Release 1.3 is **signed off** on run `signoff-1.3`. It is a new base on
every layer: release 1.2's `RELEASE` register folded into the RTL, and 66
groups of spare cells placed by the flow, so that the next functional
change (release 1.4) can be made on the metal and via layers alone. The run
is `make signoff SIGNOFF_ARGS=--record` from an empty `build/` in a clean
clone of commit `0ecc476`, 122 minutes on one machine, with every stage,
the ECO, `signoff run`, the own checks and `make views`. It gives SIGNOFF
PASS (27 checks passed), and every own check passes. `signoff run
signoff/coloane_red.toml --release` at commit `087acc1`, which adds the
run's `runs/signoff.csv`, gives SIGNOFF PASS again with the locked limits
compared (29 passed, with lock, record and equivalence). The spare check
(`make check-spares`), which landed after `0ecc476`, passes on the run's
final database at `087acc1`: all 990 spares as placed, and every row site
within 14.886 um of a group. Nothing stands in `signoff/pending`. Record:
`runs/signoff-1.3.rst`.

RTL freeze moved to commit `d4e80f6`, which folds the `RELEASE` register
into the RTL. The die and core are fixed inputs of the flow since this
release: 219.456 um by 137.160 um with the north-east quarter of 109.728 um
by 68.580 um removed, a bounding box of 30,100.6 um2 and an L of
22,575.4 um2.

Earlier releases are rebuilt from their own commits, each with `make
signoff` from an empty `build/`:

| Release | Content | Run | Commit |
|---|---|---|---|
| 1.0 | the first signed-off block | `signoff-eco2` | `1d294b5` |
| 1.1 | clock tree power recovered, four review findings closed | `signoff-1.1b` | `1758113` |
| 1.2 | `RELEASE` register as an ECO on release 1.1's database | `signoff-1.2` | `65b5604` |
| 1.3 | `RELEASE` in the RTL, spare cells, fixed outline | `signoff-1.3` | `0ecc476` |

## Release 1.3

### Spare cells

The spare stage (`flow/spare_cells.tcl`) runs after global placement and
before the scan chains are stitched. It puts one group on each point of a
12 by 7 grid over the core's bounding box (17.928 um by 18.977 um steps),
less the points in the notch, and places each row of a group whole in the
free stretch of a row nearest the point. The gates and tie cells are
locked and dont_touch; the flip-flops are firm, on the ungated register
clock, with SE on `scan_en` and D tied low, and the chains take each pair
between the two flip-flops nearest to it. The specification gives the mix
and its reasons (section 8.4) and derives the grid (section 12.7). The
table below gives the spares of run `signoff-1.3` (`make check-spares`).

| Item | Figure |
|---|---|
| Groups | 66 |
| Cells a group | 2 SDFHx1 (LVT), 2 NAND2x2, 2 NOR2x2, 1 XNOR2x2, 2 INVx2, 1 BUFx4, 1 AND2x2, 1 OR2x2, 1 AO22x2, 1 OA21x2 (SLVT), 1 TIELOx1 |
| Cells in all | 990: 132 flip-flops, 792 gates, 66 tie cells |
| Worst distance from a row site to its nearest group | 14.886 um at (71.361, 115.965), limit 15 um |
| Spare flip-flops resized, spare cells moved | 0, 0 |

![Spare cell groups](runs/img/spares.png)

The picture shows the 66 groups (framed, drawn at least 10 pixels wide)
over the final placement of run `signoff-1.3`, gates in red and flip-flops
in blue. Groups whose grid point falls on a macro or its halo sit beside
it, and the worst site is east of bank 0's fourth macro.

The stage was judged at placement and global routing first
(`runs/spare-place.rst`, with `runs/img/spares-place.png`). Placed setup at
SS read +56.50 ps against release 1.1's +56.51 ps, placed hold -11.17 ps
against -10.31 ps before repair, and global routing ended with no overflow
on 627,294 um of wire (628,329 um). The spare check was seen to fail on a
database with group `spare_g10` deleted (`runs/check-spares-bad-input.rst`).

### Release 1.3 against release 1.2

The table below compares run `signoff-1.3` with release 1.2's run
`signoff-1.2`. Timing is sign-off's, with its own extraction. Power is that
of the standard cells at TT with the locked bench's activity and the flow's
SPEF (`make check-power`), in mW.

| Item | Release 1.2 (`signoff-1.2`) | Release 1.3 (`signoff-1.3`) |
|---|---|---|
| Setup WNS func, SS / TT / FF | +6.1 / +143.9 / +221.2 ps | +6.8 / +142.8 / +209.3 ps |
| Setup WNS shift, SS / TT / FF | +6,372.9 / +6,487.8 / +6,549.7 ps | +6,365.1 / +6,501.7 / +6,560.7 ps |
| Hold WNS func and shift, SS / TT / FF | +20.3 / +10.4 / +2.7 ps | +11.3 / +8.8 / +2.3 ps |
| Port skew func, SS / TT / FF | 22.6 / 19.4 / 17.7 ps | 20.0 / 17.7 / 20.9 ps |
| Port skew shift, SS / TT / FF | 38.6 / 34.6 / 32.7 ps | 27.6 / 25.1 / 24.6 ps |
| Standard cells, full load / idle / 25% load | 23.280 / 1.942 / 8.437 | 23.569 / 2.355 / 8.811 |
| Idle / 25% load ratio (limits 15% / 40%) | 8.34% / 36.24% | 9.99% / 37.38% |
| Full load against release 1.2 (target at most +2%) | - | +1.24% |
| Cells after routing, with / without spares | 60,930 | 61,374 / 60,384 |
| Flip-flops, design / spare | 12,124 / 0 | 12,124 / 132 |
| Hold buffers: ports / scan / register / macro | 1,416 / 217 / 291 / 92, and 19 on ECO scan links | 1,396 / 367 / 271 / 91 |
| Clock buffers (BUFx12f and BUFx2) | 1,773 | 1,759 |
| Clock insertion at SS, all registers | 340.9 to 402.1 ps | 315.2 to 365.7 ps |
| Clock skew at SS / FF (own report) | 61.2 / 49.4 ps | 50.4 / 41.5 ps |
| IR drop, VDD / VSS (estimate) | 2.42% / 1.64% | 2.42% / 1.64% |
| Scan chains | 757 (4), 758 (12) | 766 (16) |
| Utilization of the L, synthesized / final | 53.80% / 56.65% | 53.69% / 57.05% |
| Gated flip-flops / SLVT share | 97.46% / 3.67% | 96.41% / 4.67% |

Every target of the release is met. The spare flip-flops' clock takes most
of the power rise: the tree above the gates now reaches all 132 of them
(1.714 mW, 1.457 in release 1.2), and their clock pins add 0.12 mW, in
every load. Hold at FF is 0.4 ps lower than release 1.2's and 1.7 ps lower
than release 1.1's; the scan hold buffers rose by 150, on the short links
into and out of the spare pairs. The ECO's setup repair started from
-25.1 ps at SS on the `egr_ready` paths, where release 1.1 started from
-2.3 ps, and closed them with pin swaps and buffers; the
threshold-voltage step then had nothing to swap.

## Targets and results

The table below gives release 1.3's figures, from the final database of
run `signoff-1.3` at commit `0ecc476` (record `runs/signoff-1.3.rst`,
sign-off figures in `runs/signoff.csv`), with sign-off's own extraction,
and the own checks on it. The macros have typical-only Liberty, so every
macro path, macro power and the IR drop are estimates.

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

The macros add 49.8 mW at full load, 1.3 mW idle and 18.2 mW at 25% load
(estimates). Sign-off's own power check gives 97.5 mW in all.

## Release 1.2

Release 1.2 added one register, `RELEASE` at 0x11, which discards one open
group by its ID, as an ECO on release 1.1's signed-off database. Its RTL
and bench changes were patches applied to a copy, and `flow/release_eco.tcl`
added 357 patch cells, 14 scan flip-flops and 23 buffers to release 1.1's
layout. Release 1.3 carries the same function as ordinary RTL, so the
patches, the copy's make rules, the ECO stage and its sign-off
configuration are no longer at the head of main. `make signoff` at commit
`65b5604` rebuilds release 1.2 (run `signoff-1.2`, record
`runs/signoff-1.2.rst`, trials in `runs/release-eco-trials.rst`).

| Address | Name | Access | Meaning |
|---|---|---|---|
| 0x11 | `RELEASE` | WO | A write of a group ID in `ing_data[31:0]` discards that group if it is open on its slot: no egress beat, no counter moves, `OPEN_GROUPS` falls by one. Otherwise nothing changes. Reads return 0. Write it for a group only when no contribution of that group is staged or on its way |

The ECO of run `signoff-1.2` met its own targets: 394 cells added (at most
400), none removed, resized or moved, 3,480 nets rerouted (at most 5,000)
and 31.5 minutes of ECO time (at most 60), with equivalence to the patched
synthesis and `[frozen]` ports, pins, outline and placement passing.

![Cells added by the ECO](runs/img/release-eco.png)

The picture shows the cells that the ECO added (red) and its 14
flip-flops (blue) over release 1.1's cells, in the south-west quarter
between the ingress strip and the group-table macros.

### Release 1.2 against release 1.1

The table below compares the two configurations of run `signoff-1.2`
(`runs/signoff-1.2.rst`); release 1.1's figures equal those of
`signoff-1.1b`. Timing is sign-off's, with its own extraction. Power is
that of the standard cells at TT with the locked bench's activity and the
flow's SPEF (`make check-power`), in mW.

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| Setup WNS func, SS / TT / FF | +8.4 / +145.9 / +223.4 ps | +6.1 / +143.9 / +221.2 ps |
| Setup WNS shift, SS / TT / FF | +6,378.5 / +6,492.7 / +6,554.4 ps | +6,372.9 / +6,487.8 / +6,549.7 ps |
| Hold WNS func and shift, SS / TT / FF | +19.7 / +10.4 / +4.0 ps | +20.3 / +10.4 / +2.7 ps |
| Port skew func, SS / TT / FF | 22.6 / 19.4 / 17.8 ps | 22.6 / 19.4 / 17.7 ps |
| Port skew shift, SS / TT / FF | 38.7 / 34.7 / 32.8 ps | 38.6 / 34.6 / 32.7 ps |
| Standard cells, full load / idle / 25% load | 23.220 / 1.940 / 8.419 | 23.280 / 1.942 / 8.437 |
| Idle / 25% load ratio (limits 15% / 40%) | 8.35% / 36.26% | 8.34% / 36.24% |
| Placed cells after routing | 60,536 | 60,930 |
| Flip-flops | 12,110 | 12,124 |
| Hold buffers: ports / scan / register / macro | 1,416 / 217 / 291 / 92 | 1,416 / 217 / 291 / 92, and 19 scan-link buffers of the ECO |
| Clock skew at SS / FF (own report) | 61.1 / 49.4 ps | 61.2 / 49.4 ps |
| IR drop, VDD / VSS (estimate) | 2.42% / 1.64% | 2.42% / 1.64% |
| Scan chains | 756 (2), 757 (14) | 757 (4), 758 (12) |

Setup at SS and hold at FF fall below release 1.1's, each with a recorded
cause (`runs/signoff-1.2.rst`, `runs/release-eco-trials.rst`). Setup is
release 1.1's `egr_ready` path into `egress.egr_data[73]`: its input delay
counts from the register nearest the mean clock arrival, which the 14 new
flip-flops move by about 1 ps, and its kept net `place5891` is slower
beside rerouted neighbours. Hold is a new scan link,
`ingress.entry[0].release_flag` to `egress.entry[6].beat[133]/SI`, 50.8 um
long, at +2.7 ps: its placement estimate read over the 20 ps under which
the ECO buffers a link.

The block had no spare cells, so the ECO added cells on the base layers and
was not metal-only. Release 1.3 places spare cells for that reason.

## Release 1.1

Release 1.1 is run `signoff-1.1b`, built in one run from an empty `build/`
at commit `1758113` in 2 hours 21 minutes, and signed off (section
Status). The record of the power work is `runs/power-breakdown.rst`. It splits release 1.0's standard-cell
power by group before any change (the clock network took 13.8 of 26.8 mW,
8.2 mW of it below the clock gates in BUFx24 buffers), and holds the clock
tree trials on release 1.0's placement that chose the new tree. A first run
of release 1.1 (`runs/release-1.1-first.rst`) failed sign-off on four
checks, whose fixes are in `8dfd220`, and the second (`runs/signoff-1.1.rst`)
on one setup endpoint, closed by the ECO's threshold-voltage step.

The table below compares release 1.1 with release 1.0. Power is that of
the standard cells at TT with the locked bench's activity and its SPEF
(`make check-power`, `scripts/power_groups.tcl`), in mW. The power check's
own total (`scripts/power_ratio`) reads 23.221 / 1.940 / 8.420 mW for
release 1.1.

| Item | Release 1.0 (`signoff-eco2`) | Release 1.1 (`signoff-1.1b`) |
|---|---|---|
| Standard cells, full load / idle / 25% load | 26.808 / 2.205 / 9.720 | 23.220 / 1.940 / 8.419 |
| Idle / 25% load ratio (limits 15% / 40%) | 8.22% / 36.26% | 8.35% / 36.26% |
| Clock above the gates | 1.707 / 1.707 / 1.707 | 1.457 / 1.457 / 1.457 |
| Clock gates | 0.217 / 0.042 / 0.112 | 0.216 / 0.042 / 0.112 |
| Clock below the gates | 8.150 / 0.000 / 2.540 | 4.891 / 0.000 / 1.523 |
| Register clock pins | 3.763 / 0.282 / 1.349 | 3.767 / 0.282 / 1.351 |
| Register data | 4.249 / 0.066 / 1.369 | 4.245 / 0.066 / 1.368 |
| Hold and repair buffers | 0.588 / 0.000 / 0.174 | 0.565 / 0.000 / 0.168 |
| Combinational logic | 8.049 / 0.000 / 2.378 | 8.005 / 0.000 / 2.365 |
| Leakage | 0.085 / 0.107 / 0.089 | 0.073 / 0.092 / 0.076 |
| Clock buffers / dummy loads | 1,666 / 981 (BUFx24, BUFx2 balance) | 1,774 / 0 (BUFx12f, BUFx2 balance) |
| Clock insertion at SS, all registers | 365 to 425 ps | 341.0 to 402.1 ps |
| Clock skew at SS / FF (own report) | 60.6 / 55.4 ps | 61.1 / 49.4 ps |
| Hold buffers: ports / scan / register / macro / all | 1,547 / 291 / 397 / 72 / 2,307 | 1,416 / 217 / 291 / 92 / 2,016 |
| Placed cells after routing | 61,723 | 60,536 |
| Setup WNS func, SS / TT / FF | +5.1 / +147.1 / +226.4 ps | +8.4 / +145.9 / +223.4 ps |
| Setup WNS shift, SS | +6,394 ps (`scan_en` held at 1) | +6,378.5 ps (`scan_en` timed) |
| Hold WNS, SS / TT / FF | +21.7 / +11.9 / +4.3 ps | +19.7 / +10.4 / +4.0 ps |
| IR drop, VDD / VSS (estimate) | 2.42% / 2.00% | 2.42% / 1.64% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` |

Closed: every sign-off check, setup and hold not negative in every mode
and corner, the power target of at most 24.13 mW at full load
(23.220 mW), lower insertion at SS, fewer hold buffers, and the four review
findings (F1 to F4 in `doc/design_review.rst`, section 4). Missed targets
of the release: the clock buffers (108 more than release 1.0's 1,666, though 873
fewer clock cells once its 981 dummy loads are counted), and the skew at SS
(61.1 ps against 60.6 ps). The power target was met at the first attempt,
so no further attempt was run.

## Open items

Release 1.3 meets every target that it was given. None of the items below
stops sign-off. Each is a weakness that the block keeps:

- Hold at FF is +2.3 ps, the lowest of the four releases (+4.3, +4.0 and
  +2.7 ps before), on the scan link from the spare flip-flop
  `spare_g62_sdfh_2` to `egress.entry[6].beat[231]`. The flow repairs hold to 6 ps after global routing and
  the ECO to 4 ps on extracted parasitics, and extraction of the routed
  database takes a few ps of that margin. A hold check on the ECO's result
  with one more incremental route was not built. A top that reads the
  block flat was not timed here.
- The ECO's own report reads a worst hold of -3.9 ps on 8 endpoints in its
  session with both corners loaded, where sign-off, one corner a session,
  reads +2.3 ps. The ECO judges hold on that mixed reading.
- Setup at SS is +6.8 ps, on `egr_ready` into the egress output registers.
  The extracted routed database started the ECO at -25.1 ps, and the ECO's
  resizer times the nets that it changes on wire-load models (EST-0027).
  The threshold-voltage step after it only swaps flavours, so a path that
  needs more than the SL flavour of its cells would stay open, and sign-off
  would fail.
- The worst distance from a row site to a spare group is 14.886 um against
  15 um. The group east of bank 0's fourth macro moves whole to the macro's
  west side. The spares are fixed, so the figure does not move between
  runs, but a different macro placement would need the grid derived again.
- The spare check's clock walk passes inverters without counting them, and
  it does not run inside `make signoff` at `0ecc476` (it ran on that run's
  database afterwards).
- The ingress registers' own clock skew at SS rose from 16.5 to 32.0 ps,
  while the port skew of both modes fell.
- Ports hold 1,396 of the 2,125 hold buffers. The input budgets count from
  the register nearest the mean clock arrival, and the port registers carry
  5% OCV on about 340 ps of insertion.
- Sign-off's DRC deck runs on 62 of the die's 308 windows in each draw.
- Four mutant survivors (gate enables and an idle-lane write mask) stay
  listed in the specification, section 13.3. The sign-off rules keep the
  bench at the ports, so internal assertions cannot catch them.
- The macros have typical views only: macro timing, macro power and IR drop
  are estimates, and the fakeregfile macros have no layout in the GDS.
- The bench does not resend kind-1 flits by itself; retries are replayed as
  new flits in the stimulus.

## Hand-off views

`make views` builds the hand-off views of release 1.3's ECO database into
`build/views/` and reads each back. None is committed:

| View | Files |
|---|---|
| GDS | `coloane_red.gds` (the fakeregfile macros are empty cells for the top to merge) |
| LEF abstract | `coloane_red.lef` |
| Liberty, functional mode | `coloane_red_SS.lib`, `coloane_red_TT.lib`, `coloane_red_FF.lib` |
| Netlist | `coloane_red.v`, `coloane_red_physical.v` (with physical-only cells) |
| SPEF | `coloane_red_SS.spef`, `coloane_red_TT.spef`, `coloane_red_FF.spef` |
| SDC, expanded | `coloane_red_func.sdc`, `coloane_red_shift.sdc` |

The integration notes (`doc/integration.rst`) give the pin map, port
budgets, clock insertion, reset, scan and power figures for the switch top.
Their figures come from release 1.3's run `signoff-1.3`.

## Release 1.0

Release 1.0 is the signed-off `coloane_red` of run `signoff-eco2`, declared
at commit `1d294b5`. Its figures come from an ECO database built from
commits `86b8397` (stages up to the final database) and `ae540cf` (the
ECO), and signed off at commit `dc10213`. `make signoff` at `1d294b5`
builds it again. `signoff run signoff/coloane_red.toml --release` on that
database, with the locked limits compared, gave:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its figures stand beside those of release 1.1 in the table of section
Release 1.1 and in `runs/signoff-eco2.rst`.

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
| `make place` | synthesis, floorplan, scan swap, placement with the spare cells, and stitching |
| `make signoff` | every stage to GDS and the sign-off ECO, the full `signoff run`, the own checks and `make views` |
| `make views` | hand-off views of the sign-off ECO database into `build/views/`, each read back (about 6 minutes); `VIEWS_RESULTS` and `VIEWS_OUT` select another database and output folder |
| `make own-checks` | the project's own scripts (`CHECKS_RESULTS` selects the database folder, `CHECKS_WORK` the output folder, `CHECKS_DESIGN` the RTL of the reset run) |
| `make router-markers` | classes of the ECO router's last markers, each checked again on the written database (about 8 minutes, 7 GB) |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Release 1.3's run `signoff-1.3` took 122 minutes, with its parts in
`runs/signoff-1.3.rst`. The run times below are those of release 1.1's run `signoff-1.1b` on a machine with 15 cores
and 47 GB: synthesis to placement on 4 threads, the clock tree, routing and
the ECO on 12, one detailed route at a time. The table below gives the
stages of that run (wall time between each stage's key and its result in
`build/flow/keys`, the rest from the run log).

| Stage | Time | Peak memory |
|---|---|---|
| Synthesis | 1.2 min | 0.8 GB |
| Floorplan, macros, taps and grid | 1.3 min | 1.1 GB |
| Global placement and scan stitching | 4.9 min | 1.6 GB |
| Resizing and detailed placement | 2.8 min | 1.4 GB |
| Clock tree, balance and repair | 2.9 min | 1.8 GB |
| Global routing and repair | 5.3 min | 2.7 GB |
| Detailed routing | 46.3 min | 26.8 GB |
| Final database, SPEF and GDS | 2.9 min | 2.7 GB |
| Sign-off ECO (its detailed routing 49.1 min) | 54.4 min | 29.3 GB |
| Threshold-voltage step and GDS merge | 1.2 min | - |
| `signoff run` | 5.4 min | - |
| Own checks | 8.2 min | - |
| `make views` | 4.6 min | - |

Stages rerun when the content of their inputs changes (`build/flow/keys`),
never for a date alone. Only SIGNOFF PASS from `signoff run` counts as
signed off; the own checks measure what it does not (utilization of the L,
skew and insertion delay, SLVT share, gated flip-flops, idle and
partial-load power, scan shift through every chain, the four-state reset
and the spare cells).
