# Pielinen-SRSA

Pielinen-SRSA is the sounding aggregator of a 64T64R massive-MIMO radio unit.
It takes the beamspace spectra of one user terminal's four transmit ports,
keeps each port's four strongest beams, correlates every candidate pair across
ports, and reports on a 64-bit AXI4-Stream the largest set of ports and beams
that can serve the user together. It is a flat ASAP7 block at 1.0625 GHz
(941 ps) with eight `fakeram_256x128` SRAMs and about 42,900 placed cells,
configured over the radio unit's register ring.

![Routed layout of release 1.2, run r15](runs/r15_eco1_final.png)

The block is at release 1.2, which adds the spread-limited flag in report
beat 0 bit 47 as a functional ECO on release 1.1's routed database (the
plan's Late changes section). Both releases are **signed off**. `make
signoff` from a clean checkout builds release 1.1 to the GDS with its views,
runs `signoff` and our own scripts on it, then applies the ECO, writes the
ECO's views and runs `signoff` and our own scripts on the ECO's database.

## Release 1.2

Release 1.2 is commit 4dd7049, which run r15 judged. `make signoff
SIGNOFF_FLAGS=--record` ran on a clean clone with an empty build folder.
It started at 7f08222 and was fast-forwarded to 6dd4f3b before its ECO
steps, once trials e1e and e1f had made the ECO's route keep to the touched
nets (`runs/e1_eco_route.rst`). Nothing that a release 1.1 step reads
differs between the two. It gave

    SIGNOFF PASS srsa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS srsa_eco1: 30 passed; not applicable: antenna, levels, faults, record

with every own script and negative test passing on both databases. With
r15's `runs/signoff.csv` committed (4dd7049), `signoff run
--release` on the same build gave

    SIGNOFF PASS srsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS srsa_eco1: 31 passed; not applicable: antenna, levels, faults

The verdict lines are in `runs/release_1.2.txt` and the run record is
`runs/r15_release_1_2.rst`. The commits after 4dd7049 add r15's
record, excerpts and pictures and this section, and nothing that a flow
stage or `signoff` reads. Run r14 (`runs/r14_eco1.rst`) judged an earlier
candidate, 423d915, whose ECO routed every signal wire again (20,723 nets
against the goal's 500).

To rebuild release 1.2, check out its commit in a clean clone, link
`build/` to an empty folder and run `make signoff`. It builds release 1.1
first and then the ECO, about 3 hours on 8 threads. With a release 1.1
build present, `make eco` starts from its final database (about 20
minutes).

ECO 1's views, written by `make eco` into `build/eco1/flow/views/`:

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| GDS (SRAMs as empty cells) | `srsa.gds` | 58,276,932 | no |
| LEF | `srsa.lef` | 55,852 | `views/eco1/` |
| Netlist | `srsa.v` | 5,086,673 | no |
| Liberty at SS | `srsa_ss.lib` | 263,845 | `views/eco1/` |
| Liberty at FF | `srsa_ff.lib` | 262,759 | `views/eco1/` |
| SPEF | `srsa.spef` | 62,539,169 | no |
| SDC, functional | `srsa_func.sdc` | 167,216 | no |
| SDC, scan shift | `srsa_shift.sdc` | 161,799 | no |
| Slice placement script | `slice_place.tcl` | 7,851 | no |
| Scan chain table | `srsa_scan.tsv` | 439,304 | `views/eco1/` |

`views/eco1/` holds the LEF, both Liberty files and the scan chain table, and
the ECO's `rebuilt` check compares them. The integration notes (Release 1.2)
say what changed at the boundary.

### Targets and results

Measured on the ECO's database in run r15 by `signoff` unless the row names
one of our scripts. The release 1.1 goals hold on it too, set again in
`signoff/srsa_eco1.toml` with the ECO's own goals.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | +15.1 ps (func), +3,525 ps (shift at 10 ns) | yes |
| Hold at SS, TT and FF | slack >= 0 | func and shift: +21.6 ps at SS, +16.7 ps at TT, +8.5 ps at FF | yes |
| Ring, stream and scan port budgets | 4.5 ns, 376 ps, 470 ps, 5 ns | as constrained, every port timed | yes |
| Slew, capacitance | Liberty limits | slew 264.9 ps at SS (limit 320), capacitance 19.0 fF at FF (limit 23.0) | yes |
| Clock slew at TT, port skew | 60 ps, 5% | 24.0 ps; 16.8 ps skew at the `clk` port registers at SS (limit 47.1) | yes |
| Clock skew over the `clk` registers (plan) | 60 ps at SS | 42.1 ps at SS, 26.5 ps at FF (`check-clocks`) | yes |
| SRAM clock lead on its input registers (plan) | 0 to 60 ps at SS and FF | 25.9 to 51.4 ps at SS, 12.3 to 25.0 ps at FF (`check-clocks`) | yes |
| User interval (bench `workload`) | <= 5,500 cycles | 4,812 | yes |
| Report latency (all bench runs) | <= 3,400 cycles | 2,809 at most | yes |
| Placed cells | about 50,000 | 42,948 | |
| Utilization (routed, cells, taps, macros over core) | 56% | 55.9% (`check-final`) | yes |
| Outline | 226.0 x 141.0 um, 1.6:1 within 0.5% | 226.0 x 141.0 um (1.603) | yes |
| Edges, layers | stream west, report and ring east, clock and scan south; signals M1 to M7 | as specified (`check-final`) | yes |
| SLVT share | <= 25% of cells | 14.0% (`check-final`) | yes |
| Scan | 16 chains within 10 flops | 16 of 333 to 340 (`check-final`), shifted in simulation (`scan-sim`) | yes |
| Bit slices on site after routing | >= 95% | 99.7% of 2,283 (`check-final`) | yes |
| Static IR drop | <= 3% per rail | 0.39% VDD, 0.59% VSS | yes |
| DRC, LVS, routing | clean | no marker beyond the stock blocks', LVS clean, no router marker | yes |
| Coverage, mutants (patched copy) | 90% lines and branches | 100% and 100%; mutants 28/30, 16/20 | yes |
| Power (workload, TT) | | 57.02 mW, 43.95 mW of it in the SRAMs (estimate: the typical-only SRAM view's share and the specification's 2.5 mW for each SRAM) | |
| Release 1.1 goal: setup at SS, func | >= +13.2 ps | +15.1 ps | yes |
| Release 1.1 goal: hold at FF, func and shift | >= +5.6 ps | +8.5 ps and +8.5 ps | yes |
| Release 1.1 goal: hold cells, on scan links | <= 3,000, <= 300 | 2,670, 292 (`eco-hold-cells`) | yes |
| Release 1.1 goal: cell area | <= 6,050 um2 | 6,003.4 um2 | yes |
| Release 1.1 goal: workload power | <= 57.09 mW | 57.02 mW | yes |
| ECO 1: start cells moved, cells removed | 0, the tie cell only | 0, 1 (`_67451__3545`, the tie cell of bit 47) | yes |
| ECO 1: cells added | <= 100 | 8 | yes |
| ECO 1: nets rerouted | <= 500 | 26 | yes |
| ECO 1: frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | no change beyond the tie cell and the three new flops | yes |
| ECO 1: new `m_axis_tdata[47]` register at global route | setup at SS, hold at FF | D: +558.7 ps, +16.5 ps; SI: +821.2 ps, +16.6 ps (`eco1_groute.txt`) | yes |

What is open or not measured:

- ECO 1's route takes the clock tree's non-default rule off the untouched
  root nets while it runs, and sign-off holds such nets to the LEF's
  spacing only, so the rule's double spacing next to the 27 rerouted nets
  is judged by no sign-off check. The router's own check on the same route
  (trial e1f) named none of them.
- The ring node keeps 1,397 hold cells on its data inputs, from
  `ring_clk`'s 200 ps hold uncertainty, which neither release touched.
- The placed cell count, 42,948, is below the specification's "about
  50,000" because `LANES = 2` builds to that size (the plan's Size section).
- The worst hold slack at FF (+8.5 ps) leaves the top little room, so the
  integration notes still ask for flat timing of both instances.
- Of the set condition of the new flag, dropping `fail` changes nothing at
  the pins (the flag would set on the edge that loads the result), and
  dropping `decide` shows only when `fail` is left over from a reset during
  ranking, which no bench run times. No mutant draw of 31 seeds landed on
  those terms (the one that landed on the new logic, `limited` stuck at 0,
  was caught).

## Release 1.1

Release 1.1 is commit d131200, which run r13 built. The commits after it add
r13's record, this section and document figures, and change nothing that the
flow or `signoff` reads. On a clean clone of d131200 with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` (no run label) built the block in
91 minutes to the GDS and gave

    SIGNOFF PASS srsa: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every own script and negative test passing. `signoff run
signoff/srsa.toml --release` on the same build gave

    SIGNOFF PASS srsa: 30 passed; not applicable: frozen, antenna, levels, faults

The verdict lines are in `runs/release_1.1.txt`. To rebuild release 1.1,
check out its commit in a clean clone, link `build/` to an empty folder and
run `make signoff`. The views name the final stage's content key, which
follows from the sources alone, so the rebuilt views equal the committed ones.

The release's views, written by `make views` in run r13 into
`build/flow/views/`:

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| GDS (SRAMs as empty cells) | `srsa.gds` | 58,265,364 | no |
| LEF | `srsa.lef` | 55,852 | `views/` |
| Netlist | `srsa.v` | 5,085,462 | no |
| Liberty at SS | `srsa_ss.lib` | 262,672 | `views/` |
| Liberty at FF | `srsa_ff.lib` | 261,590 | `views/` |
| SPEF | `srsa.spef` | 62,516,094 | no |
| SDC, functional | `srsa_func.sdc` | 167,216 | no |
| SDC, scan shift | `srsa_shift.sdc` | 161,799 | no |
| Slice placement script | `slice_place.tcl` | 7,851 | no |
| Scan chain table | `srsa_scan.tsv` | 439,076 | `views/` |

`views/` holds the LEF, both Liberty files and the scan chain table as r12
wrote them (commit 19fd8d5); r13's are the same bytes (`cmp`), and
`signoff`'s `rebuilt` check compares them too. Their use at the top level is
described in the integration notes.

## Release 1.0

Release 1.0 is commit 19c0eaf. Nothing that the flow reads
changed after run r10's start at b2ca101, so r10's database is the
release's. On a clean checkout of 19c0eaf with r10's build folder,
`make signoff SIGNOFF_FLAGS=--record RUN=r10` found every flow step and view
current by key, gave `SIGNOFF PASS srsa: 29 passed` with every own script
and negative test passing, and recorded the same figures as
`runs/signoff.csv`. `signoff run signoff/srsa.toml --release` on the same
build then gave `SIGNOFF PASS srsa: 30 passed` (the record item too). The
verdict lines are in `runs/release_1.0.txt`.

To rebuild release 1.0, check out its commit in a clean clone, link
`build/` to an empty folder and run `make signoff RUN=r10`. Its LEF and
Liberty views name the run in their first line, so without `RUN=r10` the
rebuilt views differ in that line and sign-off fails `rebuilt`. The flow
and every other check are the same.

The release's views, written by `make views` in run r10 into
`build/flow/views/`:

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| GDS (SRAMs as empty cells) | `srsa.gds` | 59,307,166 | no |
| LEF | `srsa.lef` | 55,793 | `views/` |
| Netlist | `srsa.v` | 5,213,227 | no |
| Liberty at SS | `srsa_ss.lib` | 262,559 | `views/` |
| Liberty at FF | `srsa_ff.lib` | 261,468 | `views/` |
| SPEF | `srsa.spef` | 64,004,679 | no |
| SDC, functional | `srsa_func.sdc` | 170,018 | no |
| SDC, scan shift | `srsa_shift.sdc` | 157,791 | no |
| Slice placement script | `slice_place.tcl` | 7,792 | no |

Their use at the top level is described in the integration notes.

## Own checks

`signoff` judges function, timing, layout and the decks. These scripts cover
what it does not measure, and each has a negative test that is seen to fail.

| Check | Script | Make target |
|---|---|---|
| Utilization, outline, pin sides, SLVT share, chains and balance, routing layers, bit slices on the final database | `flow/check_final.tcl` | `check-final` (negatives: `check-negative`) |
| Clock insertion delay and skew at both corners, SRAM clock arrival | `flow/check_clocks.tcl` | `check-clocks` (negatives: `check-negative`) |
| Hold at the SRAM inputs after the tree (FF) | `flow/report_sram_hold.tcl` | `sram-hold` |
| Scan shift through all 16 chains of the final netlist | `tb/scan/run_scan.sh` | `scan-sim`, `scan-sim-negative` |
| Four-state RTL run, no control output unknown after reset | `tb/xprop/run_xprop.sh` | `xprop`, `xprop-negative` |
| Floorplan and scan targets on the placed database (CI) | `flow/check_floorplan.tcl` | `check-floorplan` |
| Hand-off views read as the top level reads them: LEF against the plan, Liberty against the block's timing, slice script on its own, scan chain table against the netlist | `tests/views/read_views.sh` | `read-views`, `read-views-negative` |
| Hold cells, at most 3,000 and 300 on scan links, spare delay cells not counted | `flow/report_hold_cells.tcl` | `hold-cells` |
| Boundary: pins, their layers, shapes and order, outline and obstruction extent of the new LEF equal to release 1.2's (`views/release_1.2/srsa.lef`) | `tests/views/check_boundary.py` | `check-boundary`, `check-boundary-negative` |
| Spare field: count and area by kind, delay cells per cluster, logic area without spares, spare area share, reach from every register | `flow/check_spares.tcl` | `check-spares`, `check-spares-negative` |
| Setup slack at SS of the search, report and ring endpoints, and the two-gate detour that each can take | `flow/report_spare_reach.tcl` | `spare-reach` |
| The flag mutant that drops `fail` is equivalent at the ports (k-induction), and the one that drops `decide` is not | `tests/formal/limited_set_term.sh` | `limited-term` (in `make test`) |

`make signoff` also writes two reports for the run record: the worst paths
and the global-route congestion (`make run-excerpt`, `flow/run_excerpt.py`),
and the hold cells by endpoint class after each stage that adds them
(`make hold-cells`, `flow/report_hold_cells.tcl`). That report also counts
each cell under every class it reaches and lists the endpoints behind the
cells (`hold_endpoints_<stage>.txt`). On the final database it fails above
3,000 hold cells or 300 on scan links: r10's database (4,362 and 2,200)
fails it, trial c3's (2,668 and 277) passes.

The block is flat, so there is no flat-timing script across a hierarchy:
`signoff`'s own timing is already flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Plan, interface, unit interfaces, design review, integration notes |
| `rtl/` | The Verilog, one module per file |
| `model/` | Python reference model of the function |
| `tests/` | Case generator and generated cases, negative tests of our checks |
| `tb/` | Self-checking SystemVerilog testbench, scan and four-state simulations |
| `flow/` | Constraints by mode, ORFS settings, our own stage scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `views/` | LEF, Liberty, scan chain table and spare table of the signing run, for the top level; release 1.2's LEF in `views/release_1.2/` for the boundary check |
| `eco/` | The script that applies a late change's patches to a copy of the frozen sources |
| `runs/` | Run table, run records, report excerpts, layout pictures |

## Tools

The project needs the machine's sign-off command `signoff` (1.6), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout (for the GDS stream), SymbiYosys with
Yices (for the flag's equivalence proof), Python 3 and `patch` (for a late
change's copy). Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

```
make test          # the CI checks: model self-test, case reproducibility, the flag mutant's proof, bench, mutants,
                   # coverage, flow to detailed placement, floorplan check, early sign-off, logic checks of the placed database
make place         # synthesis and our stages through detailed placement
make early         # signoff --early on the placed database
make gds           # the whole flow to build/flow/srsa_final.gds
make views         # hand-off views in build/flow/views: GDS, LEF, Liberty at SS and FF,
                   # netlist, SPEF, SDC by mode, slice placement script, scan chain table, spare table
make read-views    # the views read as the top level reads them
make signoff       # from a clean checkout: flow to the GDS, views, signoff, own checks;
                   # build/summary/summary.txt lists each step with its time (RUN=name labels the run excerpt)
make signoff SIGNOFF_FLAGS=--record   # the same, and renews runs/signoff.csv
```

The views and their use at the top level are described in the integration
notes (Hand-off views).

`BUILD=folder` puts the flow's databases elsewhere, and
`signoff run signoff/srsa.toml -D flow=folder` judges them. Runs are pinned
to 8 threads, so they repeat exactly.

Each flow step is keyed on content, not dates: one md5 over the earlier
step's key, the step's settings (threads, the cells kept out of synthesis)
and every file it runs, sources or reads. The key is stored in
`build/flow/stamps` once the step has succeeded, and the step runs again
only when its key changes or its result is missing. A build folder restored
or copied beside a checkout has no keys that match until `make adopt-keys`
stores the current key of every result present without running anything.
Use it only when the folder was built from the same sources; otherwise
start from `make clean-flow`.

The test command run by CI is `make test`.
