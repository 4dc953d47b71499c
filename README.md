# Coloane-RED

Coloane-RED is the in-network reduction engine slice of an accelerator
scale-up switch. One instance sits beside each switch port. It sums
all-reduce contributions of FP32, FP16 or BF16 flits from up to 32 source
GPUs for up to 64 open groups, and hands every completed result to the
multicast replicator in its notch. It is one flat block, `coloane_red`, on
ASAP7 at 900 MHz: five units, eight FP32 adder lanes, ten SRAM macros and an
L-shaped outline with the replicator in the north-east quarter.

![Placement by unit](runs/img/units-small.png)

The picture shows the ECO database of run `signoff-1.1b` with the
power grid hidden, each unit in its own colour. Ingress fills the west
strip beside its pins, the lanes run in bands from west to east along the
south, rounding sits under the notch's inner corner, and egress fills the
east half of the north-west arm against the notch edge where its pins are.
Bank 0's macros are on the north edge, bank 1's on the south edge of the
south-east arm, and the group-table macros in the south-west corner.

## Status

Release 1.2 is **signed off** on run `signoff-1.2`. It adds one register,
`RELEASE` at 0x11, which discards one open group by its ID, made as an ECO
on release 1.1's signed-off database (section Release 1.2). The run is
`make signoff SIGNOFF_ARGS=--record` from an empty `build/` in a clean
clone of commit `65b5604`, 207 minutes on one machine: it built and signed
off release 1.1 again, line for line as `signoff-1.1b`, then ran the ECO,
its sign-off, the own checks and `make views` on the ECO database. Both
configurations give SIGNOFF PASS (27 and 28 checks passed), every own check
passes on both databases, and `signoff run
signoff/coloane_red_release.toml --release` at commit `3efc682` gives
SIGNOFF PASS again (30 passed, with lock, record, frozen and goals)
(`runs/signoff-1.2.rst`). Setup at SS (+6.1 ps) and hold at FF (+2.7 ps)
fall below release 1.1's, with the causes in section Release 1.2.

Release 1.1 is **signed off** on run `signoff-1.1b`: SIGNOFF PASS, and
SIGNOFF PASS again with `signoff run signoff/coloane_red.toml --release`
and the locked limits compared, with every own check passing and nothing
in `signoff/pending`. The run is `make signoff SIGNOFF_ARGS=--record` from
an empty `build/` in a clean clone of commit `1758113`, with every stage,
the ECO, the sign-off, the own checks and `make views` in that one run
(`runs/signoff-1.1b.rst`). Release 1.0 stays signed off on run
`signoff-eco2` and buildable from its commit (section Release 1.0).

The first run of that kind, `signoff-1.1` at commit `8dfd220`, missed
setup at SS by 3.5 ps on one endpoint. The ECO now ends with a step that
swaps cells on such paths to a faster threshold-voltage flavour of the
same footprint on the extracted database (`flow/eco_vt.tcl`,
`runs/eco-vt-trial.rst`); on `signoff-1.1b` it swapped five OA211x2 cells
to SL.

Release 1.1 recovers standard-cell power that went to the clock tree, at
the same limits and on the same bench activity. The clock tree is built
from BUFx12f alone, without dummy loads, where release 1.0's tree builder
had taken BUFx24 for every level. Full-load standard-cell power at TT falls
from 26.808 to 23.220 mW (13.4%). It also closes the four findings of the
release 1.0 review (`doc/design_review.rst`, section 4): the ECO router
report's unexplained markers, the hold-margin claim that no run supported,
`scan_en` never timed, and the ECO's DRT-1231 stop.

RTL freeze stands at commit `4a8ea33`. The outline is fixed at 219.456 um
by 137.160 um with the north-east quarter of 109.728 um by 68.580 um
removed, a bounding box of 30,100.6 um2 and an L of 22,575.4 um2.

## Targets and results

These are release 1.1's figures; release 1.2's stand in section Release
1.2. Figures come from the ECO database of run `signoff-1.1b` at commit `1758113`
(record `runs/signoff-1.1b.rst`, sign-off figures in `runs/signoff.csv`),
with sign-off's own extraction, and the own checks on it. The macros have
typical-only Liberty, so every macro path, macro power and the IR drop are
estimates.

| Target | Limit | Result |
|---|---|---|
| Clock | 1111 ps (900 MHz) | setup WNS +8.4 ps at SS, +145.9 ps at TT, +223.4 ps at FF; shift +6,378.5 ps at SS |
| Hold | 8 ps uncertainty | WNS +4.0 ps at FF, +10.4 ps at TT, +19.7 ps at SS |
| Throughput | 4.0 cycles per flit | 4.00 (bench `test=workload`, sender turnaround 3) |
| Latency, last ingress beat to first result beat | 11 cycles | 11 (FP16, BF16), 10 (FP32) |
| Outline | 30,100 to 30,101 um2 | 30,100.6 um2 |
| Utilization of the L | 54% at RTL freeze | 53.80% synthesized (`check_floorplan`) |
| Static IR drop | 3% per rail | 2.42% VDD, 1.64% VSS (estimate) |
| Slew | 320 ps (Liberty) | worst 309.0 ps (FF), 296.3 ps (SS) |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers, 0 opens and shorts |
| SLVT share of cells | 32% at most | 3.69% |
| Flip-flops behind clock gates | 90% at least | 97.46% |
| Idle standard-cell power at TT | 15% of full load | 8.35% (1.940 of 23.221 mW) |
| 25% load, mixed formats | 40% of full load | 36.26% (8.420 of 23.221 mW) |
| Scan shift | 16 chains | 16 of 16 pass |
| Four-state reset | no unknown after reset | 0 unknown cycles |
| Clock insertion at SS | - | 341.0 to 402.1 ps, skew 61.1 ps; ingress 17.4 ps, egress 21.5 ps |
| Cells | 96,000 ceiling on synthesis | 58,365 synthesized, 60,536 placed after routing |

The macros add 49.8 mW at full load, 1.3 mW idle and 18.2 mW at 25% load
(estimates). Sign-off's own power check gives 97.1 mW in all.

## Release 1.2

### Register

Release 1.2 adds the register below to the map of Coloane-RED interface,
section 4. Its outcomes against other traffic are listed in the same
document, section 6.4.

| Address | Name | Access | Meaning |
|---|---|---|---|
| 0x11 | `RELEASE` | WO | A write of a group ID in `ing_data[31:0]` discards that group if it is open on its slot: no egress beat, no counter moves, `OPEN_GROUPS` falls by one. Otherwise nothing changes. Reads return 0. Write it for a group only when no contribution of that group is staged or on its way |

Firmware sees a hit only as `OPEN_GROUPS` reading one less, and a miss not
at all. A write to 0x11 was ignored in release 1.1.

### The change as a patch

Release 1.1's RTL, bench, cases and scripts are unchanged, so `make
signoff` still builds release 1.1's database first. The change stands in
`eco/`: `eco/rtl.patch` (RTL), `eco/bench.patch` (the bench reads the
copy's cases) and `eco/cases/` (the copy's `test=config` case, generated by
`model/reference/gen_cases.py`). `eco/release.mk` applies them to a copy in
`build/release_1_2/src/`, whose `design.json` names the patched files, and
synthesizes the copy as the reference for equivalence.

- Ingress recognizes a release after the port registers, on a first beat of
  type 1 with `ing_group` 0x11, and takes the slot and group from
  `ing_data[31:0]`. Each of the 12 flit-queue entries and the issued flit
  gain a release flag.
- A configuration write with the flag is decided as `DECIDE_RELEASE` (code
  7) in place of `DECIDE_WRITE`, with the hit in `complete`. A hit clears
  the slot's valid bit and lowers `OPEN_GROUPS`; no result counter moves and
  no header is pushed (finding E1 of `doc/design_review.rst`, section 5).
- The bench's twelve runs keep their names. The copy's `test=config` case
  is release 1.1's config case unchanged, then a reset and a release
  section: every outcome row, releases of IDs 1, 5, 7 and 0x10 on an empty
  slot, on another group's slot and open, each followed by reads of
  `OPEN_GROUPS` and the eight `EXPECT_COUNTn`, a contribution to group 0x11,
  and the stuck-entry trace of finding E2 from the group-table model.
  Throughput and latency stay at 4.00 and 11 cycles.

The group-table model gains the release and stays free of deadlock under the
rule of use, and its variant `late_after_release` breaks the rule and fails
with the E2 trace (`doc/protocol_model.rst`).

### The ECO

`flow/release_eco.tcl` runs on release 1.1's sign-off database
(`build/flow/results/asap7/coloane_red/eco/6_final.odb`) and writes the
`release` variant. The logic of the change is `flow/release_patch.v`, a
module whose ports are release 1.1's register outputs, next-state nets and
`port_slot`. Yosys maps it for area on RVT cells, and the ECO adds it cell
by cell:

- 14 scan flip-flops (the 12 queue flags, the issued flag and the decision
  register's new one-hot state bit), each on the clock leaf and scan enable
  of a register of its own group, stitched one into each of the 14 shortest
  chains;
- the patch cells, first placed at the mean of the cells they join and then
  legalized into free sites with every release 1.1 cell locked;
- buffers and Vt swaps from `repair_design` and `repair_timing` on the new
  cells and nets only, with release 1.1's held `dont_touch`;
- a buffer on each new scan link with less than 20 ps of hold on placement
  estimates.

![Cells added by the ECO](runs/img/release-eco.png)

The picture shows the cells that the ECO of run `signoff-1.2` added (red,
drawn at least 4 pixels wide) and its 14 flip-flops (blue) over release
1.1's cells. They sit in the south-west quarter, between the ingress strip
and the group-table macros, where the logic that they join is.

Nets that gained or lost a pin, the nets of cells within 1 um of a new one
and nets cut over their own pins are routed again, except release 1.1's
nets on paths within 50 ps of failing setup, which keep their wires unless
their pins change. Fill, extraction and the GDS follow. `make release-eco`
and `make release-signoff` run the ECO and its sign-off alone from an
existing release 1.1 database.

Its sign-off configuration, `signoff/coloane_red_release.toml`, includes the
same locked limits, names the patched synthesis as `files.synth`, and holds
`[frozen]` ports, pins, pin order, outline and placement against release
1.1's database, with nothing under `except`. Its own targets were set when
the first trial started, from the first patched synthesis (226 cells and 14
flip-flops more than release 1.1's) and the patch mapped alone (354 cells).

The table below gives the ECO's targets and the results of run
`signoff-1.2`, from sign-off and `make check-release-eco`.

| ECO target | Limit | `signoff-1.2` |
|---|---|---|
| Cells added | 400 at most | 394 (357 patch, 14 flip-flops, 4 buffers, 19 scan-link buffers) |
| Cells removed, resized, moved | none | 0, 0, 0 |
| Nets rerouted | 5,000 at most | 3,480 |
| ECO wall time | 60 min at most | 31.5 min |
| Equivalence with the patched synthesis | proved | `equiv` PASS |
| `[frozen]` ports, pins, pin order, outline, placement | unchanged | PASS |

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

The run's parts took, in minutes: release 1.1's synthesis to placement 9.9,
clock tree and global routing 9.3, detailed routing 52.1, final database
3.4, ECO with its Vt step and GDS 60.0, sign-off and own checks 16.3; then
release 1.2's copy and synthesis 1.3, ECO and GDS 32.0, and sign-off, own
checks and views 22.8. The whole run took 207 minutes.

### Not metal-only

The block has no spare cells, so the ECO adds cells on the base layers and
is not metal-only: release 1.1's masks below the first metal do not
survive. A metal-only version of this change would need spare cells placed
with release 1.1, inputs tied, beside ingress, the group table and the
configuration registers: at least 14 scan flip-flops and about 360 gates of
the kinds that the patch maps to (AND, OR, AO and OA, XNOR, inverters).
Its sign-off would then also hold `base_layers` in `[frozen]`.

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

Release 1.2 lowered setup at SS from +8.4 to +6.1 ps and hold at FF from
+4.0 to +2.7 ps (section Release 1.2). The hold figure is one new scan link
whose placement estimate missed its extracted slack by about 18 ps; a hold
check on the ECO's extracted result, with a buffer and one more
incremental route where needed, would close it and was not run. The
synthesis delta that was to estimate the ECO's size carries a few hundred
cells of ABC's mapping noise (+226 cells for the first patched RTL, -269
for the final one), so the ECO's targets rest on the patch mapped alone.

None of the items below stops sign-off. Each is a weakness that the block
keeps:

- Hold at FF is +4.0 ps. The flow repairs hold to 6 ps after global
  routing, extraction of the routed database took 6.7 ps of it on
  this run, and the ECO repairs to 4 ps on extracted parasitics. A top that
  reads the block flat was not timed here.
- Ports hold 1,416 of the 2,016 hold buffers. The input budgets
  count from the register nearest the mean clock arrival, and the port
  registers carry 5% OCV on about 363 ps of insertion.
- Setup at SS is +8.4 ps, on `egr_ready` into the egress output
  registers. The ECO's resizer repair times the nets it changes on
  wire-load models beside the read SPEF (EST-0027): on this database it
  read +14.0 ps for two upsizes that gained nothing once routed. The
  threshold-voltage step after it closes what extraction still shows, but
  it only swaps flavours: a path that needs more than the SL flavour of its
  cells would stay open, and the step then says so in its log and sign-off
  fails.
- The clock tree has 1,774 buffers, 108 more than release 1.0, of which 231
  are the BUFx2 balance buffers ahead of early gates (153 on release 1.0).
  Skew at SS is 61.1 ps, 0.5 ps more than release 1.0.
- Sign-off's DRC deck runs on 62 of the die's 308 windows in each draw.
- Four mutant survivors (gate enables and an idle-lane write mask) stay
  listed in the specification, section 13.3. The sign-off rules keep the
  bench at the ports, so internal assertions cannot catch them.
- The macros have typical views only: macro timing, macro power and IR drop
  are estimates, and the fakeregfile macros have no layout in the GDS.
- The bench does not resend kind-1 flits by itself; retries are replayed as
  new flits in the stimulus.
- The release 1.2 ECO moves the D pins of the flit queue's group registers
  to its key select, which leaves 28 inverters of release 1.1 that fed them
  with no load. They stay, because the ECO removes no cell; they still
  switch with `ing_group` and count in the power figures.
- The release 1.2 ECO repeats two routing steps of release 1.1's ECO (nets
  cut over their own pins, in `flow/cut_nets.tcl`, and the notch-edge
  keep-outs) rather than share them, because `flow/eco.tcl` is part of
  release 1.1's frozen scripts and a change to it would rerun that ECO.

## Hand-off views

`make views` builds the hand-off views of release 1.2's ECO database into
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
Their figures come from release 1.2's run `signoff-1.2`.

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

The run times are those of release 1.1's run `signoff-1.1b` on a machine with 15 cores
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
partial-load power, scan shift through every chain and the four-state reset).
