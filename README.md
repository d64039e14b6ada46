# Pielinen-SRSA

Pielinen-SRSA is the sounding aggregator of a 64T64R massive-MIMO radio unit.
It takes the beamspace spectra of one user terminal's four transmit ports,
keeps each port's four strongest beams, correlates every candidate pair across
ports, and reports on a 64-bit AXI4-Stream the largest set of ports and beams
that can serve the user together. It is a flat ASAP7 block at 1.0625 GHz
(941 ps) with eight `fakeram_256x128` SRAMs and about 43,700 placed cells,
configured over the radio unit's register ring.

![Placement of release 2.0 (run r19), with the spare cells in red](runs/r19_spares.png)

The block is at release 2.0, a new base that merges ECO 1 (the
spread-limited flag in report beat 0 bit 47) into the sources, mends the
register ring's reads in the first ring cycle of a core reset (review R33),
and adds a field of 879 spare cells in 49 clusters, so that the next late
fix can be made in metal and vias alone (the plan's Late changes and Spare
cells sections). Release 2.0 is signed off: run r19, a `make signoff` from
a clean clone with an empty build folder, gave `SIGNOFF PASS`, and so did
`--release` on the same build. Releases 1.0 to 1.2 are signed off too and
are rebuilt from their commits as their sections say.

## Release 2.0

Run r19 ran `make signoff SIGNOFF_FLAGS=--record RUN=r19` on a clean clone
of 50ee336 with `build/` linked to an empty folder, 8 threads, and built
the block in 81 minutes to the GDS. During its ECO stage the clone was
fast-forwarded to d319c8d, which adds the views of build b6 (the same flow
in a working clone), ECO 1's scripts under `eco/eco1/` and a
`signoff/pending` without rows; no file that a flow stage reads changed, so every stage
kept its content key. It gave

    SIGNOFF PASS srsa: 30 passed; not applicable: frozen, antenna, levels, record

with every own script and negative test passing. With r19's
`runs/signoff.csv` committed (cabdc37), `signoff run signoff/srsa.toml -j 8
--release` on the same build gave

    SIGNOFF PASS srsa: 31 passed; not applicable: frozen, antenna, levels

and gave the same line again at 7e2379c, the commit that adds r19's
record. The verdict lines are in `runs/release_2.0.txt` and the run record is
`runs/r19_release_2_0.rst`, which also gives build b6 and the ECO trials
e2a and e2b. Run r18 (`runs/r18_release_2_0.rst`,
`runs/r18_release_lines.txt`) judged build b5 of the earlier flow, which
failed clock slew and the FF hold goal, and run r17
(`runs/r17_release_2_0.rst`, `runs/r17_release_lines.txt`) the candidate
c4b0772, which missed the power goal and lacked the ring node's fix.

Release 2.0 is commit 7e2379c, which adds this section. The commits from
50ee336 to it change views, records, documents, `signoff/pending`,
`runs/signoff.csv` and `eco/eco1/`, and nothing that a flow stage reads;
the commits after it change only this section and the record's lines.
To rebuild release 2.0, check out that commit in a clean clone, link
`build/` to an empty folder and run `make signoff` (about 2 hours 10
minutes on 8 threads with the own steps). The views name the final stage's
content key, 3ee12694 (in full in their first line), which follows from
the sources alone, so the rebuilt views equal the committed ones.

Release 2.0's views, written by `make views` in run r19 into
`build/flow/views/`:

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| GDS (SRAMs as empty cells) | `srsa.gds` | 58,775,062 | no |
| LEF | `srsa.lef` | 55,852 | `views/` |
| Netlist | `srsa.v` | 5,152,471 | no |
| Liberty at SS | `srsa_ss.lib` | 263,737 | `views/` |
| Liberty at FF | `srsa_ff.lib` | 262,738 | `views/` |
| SPEF | `srsa.spef` | 63,160,775 | no |
| SDC, functional | `srsa_func.sdc` | 166,866 | no |
| SDC, scan shift | `srsa_shift.sdc` | 157,791 | no |
| Slice placement script | `slice_place.tcl` | 7,851 | no |
| Scan chain table | `srsa_scan.tsv` | 442,511 | `views/` |
| Spare table | `srsa_spares.tsv` | 85,202 | `views/` |

The LEF keeps release 1.2's boundary (`check-boundary`), and the
integration notes (Release 2.0) give the Liberty differences, the clock
insertion delay, the chain lengths and the spare table.

### Targets and results

Measured in run r19 by `signoff` unless the row names one of our scripts.

| Target | Specification or goal | Measured | Met |
|---|---|---|---|
| `signoff` on srsa | SIGNOFF PASS from one `make signoff` from a clean checkout, every own script and negative test passing | SIGNOFF PASS, 30 passed; `--release` 31 passed; every own step passed | yes |
| Core clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | +28.4 ps (func), +3,503.9 ps (shift at 10 ns) | yes |
| Setup at SS, func (goal) | >= +13.2 ps | +28.4 ps | yes |
| Hold at SS, TT and FF | slack >= 0 | +18.1 ps at SS, +15.7 ps at TT, +10.0 ps at FF, in both modes | yes |
| Hold at FF, func and shift (goal) | >= +5.6 ps | +10.0 ps and +10.0 ps | yes |
| Ring, stream and scan port budgets | 4.5 ns, 376 ps, 470 ps, 5 ns | as constrained, every port timed; port skew 17.2 ps at SS (limit 47.1) | yes |
| Slew, capacitance | Liberty limits | slew 281.5 ps at SS (limit 320), capacitance 18.5 fF at FF (limit 23.0) | yes |
| Clock slew at TT | 60 ps | 32.6 ps | yes |
| Clock skew over the `clk` registers (plan) | 60 ps at SS | 47.0 ps at SS, 25.4 ps at FF (`check-clocks`) | yes |
| Clock insertion delay (plan) | under half the period at SS (470 ps) | 428.7 to 475.6 ps at the `clk` registers, mean 456.0 ps (`check-clocks`) | yes (mean) |
| SRAM clock lead on its input registers (plan) | 0 to 60 ps at SS and FF, aim 30 to 40 | 36.5 to 51.9 ps at SS, 8.7 to 22.1 ps at FF (`check-clocks`) | yes |
| Cell area, spares included (goal) | never above 6,135.5 um2 | 6,075.7 um2 | yes |
| Logic cell area without spares | <= 6,050 um2 | 5,989.2 um2 (`check-spares`) | yes |
| Spare area | <= 1.5% of the logic's cell area | 86.47 um2, 1.44% (`check-spares`) | yes |
| Spare reach and delay cells (plan's bounds) | search and report within 20 um of a cluster with a `clk` flop, ring within 20 um of one with a `ring_clk` flop and 8 delay cells, every register within 60 um; 2 delay cells a cluster, 8 beside a `ring_clk` flop | 15.2, 15.0 and 49.5 um; 49 complete clusters, 140 delay cells (`check-spares`) | yes |
| Workload power, spares included (goal) | <= 57.5 mW | 57.362 mW, of it 43.95 mW in the SRAMs (estimate) | yes |
| Utilization (goal) | 55.5 to 56.5% | 56.1% | yes |
| Hold cells | <= 3,000, <= 300 on scan links, spare delay cells not counted | 2,625, 296 (`hold-cells`) | yes |
| Boundary | LEF pins and outline equal to release 1.2's | equal (`check-boundary`) | yes |
| Outline | 226.0 x 141.0 um, 1.6:1 within 0.5% | 226.0 x 141.0 um (1.603) | yes |
| SLVT share | <= 25% of cells | 16.1% (`check-final`) | yes |
| Scan | 16 chains within 10 flops, every functional flop on a chain | 16 of 337 to 341, 5,376 functional and 53 spare flops (`check-final`), shifted in simulation (`scan-sim`) | yes |
| Bit slices on site after routing | >= 95% | 100.0% of 2,283 (`check-final`) | yes |
| Static IR drop | <= 3% per rail | 0.40% VDD, 0.67% VSS | yes |
| DRC, LVS, routing | clean | no marker beyond the stock blocks', LVS clean, no router marker | yes |
| User interval (bench `workload`) | <= 5,500 cycles | 4,812 | yes |
| Report latency (all bench runs) | <= 3,400 cycles | 2,809 at most | yes |
| Coverage | 100% lines and branches | 100% and 100% | yes |
| Stale shadow at a core reset (review R33) | STATUS, REPORTS and DROPPED consistent with core in reset at every ring edge | bench `reset_core` sweeps pass, on the RTL and in sign-off's gate-level runs of the final netlist | yes |
| Mutants (random draw) | 85% and 70% | 28 of 30 and 16 of 20, the survivors of run r03 | yes |
| Placed cells | about 50,000 | 43,729 | |

What is open or not measured:

- Hold cells on scan links stand at 296, four under the bound of 300.
- The detailed route comes out about 68 ps short of setup at SS (-67.9 ps
  against +15.6 ps at global route), and the ECO stage's repair closes it
  (+28.4 ps). The loss was not traced.
- `flow/eco.tcl` numbers four of its messages FLW-0150 to FLW-0153, which
  `flow/final.tcl` also uses; the numbers stay until the next change to
  the flow, since a change now would change the signed-off views' key.
- The ring node keeps most of its hold cells on its data inputs, from
  `ring_clk`'s 200 ps hold uncertainty.
- No metal-only trial fix was made on release 2.0, so the spare field's
  use (routing to the spare outputs, a ring fix's hold at FF) is derived in
  the plan, not shown (review rows R23, R28 to R30). Nine endpoints of the
  search and the report have under 108 ps of setup slack, less than the
  grid's detour takes (plan, Pitch and reach).
- The placed cell count, 43,729, is below the specification's "about
  50,000" because `LANES = 2` builds to that size (the plan's Floorplan
  section).
- The six survivors of the random mutant draw are those that run r03
  found to have no effect at the pins.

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
minutes). Release 2.0 merged the change into the sources, so no build at
this commit runs ECO 1: its patches, scripts and sign-off configuration
lie in `eco/eco1/`, outside the build and CI, as they are at 4dd7049, the
commit at which they run. ECO 1's views stay at that commit.

ECO 1's views, written by `make eco` into `build/eco1/flow/views/`
(committed under `views/eco1/` at release 1.2's commit):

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

At that commit `views/eco1/` holds the LEF, both Liberty files and the scan
chain table, and the ECO's `rebuilt` check compares them. The integration
notes (Release 1.2) say what changed at the boundary.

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
| `eco/` | The script that applies a late change's patches to a copy of the frozen sources; release 1.2's ECO 1 in `eco/eco1/`, run at its own commit only |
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
