# Pielinen-SRSA

Pielinen-SRSA is the sounding aggregator of a 64T64R massive-MIMO radio unit.
It takes the beamspace spectra of one user terminal's four transmit ports,
keeps each port's four strongest beams, correlates every candidate pair across
ports, and reports on a 64-bit AXI4-Stream the largest set of ports and beams
that can serve the user together. It is a flat ASAP7 block at 1.0625 GHz
(941 ps) with eight `fakeram_256x128` SRAMs and about 43,900 placed cells,
configured over the radio unit's register ring.

![Placement of release 2.0, run r17, with the spare cells in red](runs/r17_spares.png)

The block is at release 2.0, a new base that merges ECO 1 (the
spread-limited flag in report beat 0 bit 47) into the sources and adds a
field of 872 spare cells in 49 clusters, so that the next late fix can be
made in metal and vias alone (the plan's Late changes and Spare cells
sections). Release 2.0 is **not signed off**: its one `make signoff` run
(r17) passed every sign-off check and every own script except the
workload power goal, which it missed by 0.035 mW (57.535 mW against
57.5), and two negative-test cases of `check-negative`, faults of the test
harness that commit 8f5edcf fixed after the run. Releases 1.0 to 1.2 are signed off and are rebuilt from their
commits as their sections say.

## Release 2.0

Run r17 ran `make signoff SIGNOFF_FLAGS=--record RUN=r17` with 8 threads
on a clean clone of 0442943 beside the locked files, with `build/` linked
to an empty folder. Before its views step the clone was fast-forwarded to
397bcb9, which adds the views that build b3 wrote with the same flow
(equal content keys) and documents; no flow stage reads them. It gave

    SIGNOFF FAIL srsa (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, record

where the one failed goal is `power_mw: 57.535 (at most 57.5)`. Every own
script passed. Of the negative tests, `check-negative` failed on two cases
of its own harness: the SLVT copy tried to swap held spare cells, and the
clock-skew copy's check estimated its wires while the reference read the
sign-off SPEF. Commit 8f5edcf fixed both, and `make check-negative` on
build b3's database, the same as r17's, then passed. The run record is `runs/r17_release_2_0.rst`, the builds before it are in
`runs/b_release_2_0_builds.rst`, and the verdict lines are in
`runs/release_2.0.txt`. `signoff/pending` lists the power miss with its
cause. The release commit is the one that commits r17's `runs/signoff.csv`.

With r17's `runs/signoff.csv` committed (c4b0772) and the power miss listed
in `signoff/pending`, `signoff run signoff/srsa.toml --release` on the same
build gave

    SIGNOFF FAIL srsa (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

with `lock`, `rebuilt`, `faults` and `record` passing and the power goal
marked open. Commit c4b0772 is the release 2.0 candidate; it is not signed
off.

Release 2.0's views, written by `make views` into `build/flow/views/`:

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| GDS (SRAMs as empty cells) | `srsa.gds` | 58,696,684 | no |
| LEF | `srsa.lef` | 55,852 | `views/` |
| Netlist | `srsa.v` | 5,169,687 | no |
| Liberty at SS | `srsa_ss.lib` | 263,698 | `views/` |
| Liberty at FF | `srsa_ff.lib` | 262,663 | `views/` |
| SPEF | `srsa.spef` | 63,082,211 | no |
| SDC, functional | `srsa_func.sdc` | 170,514 | no |
| SDC, scan shift | `srsa_shift.sdc` | 166,475 | no |
| Slice placement script | `slice_place.tcl` | 7,851 | no |
| Scan chain table | `srsa_scan.tsv` | 442,453 | `views/` |
| Spare table | `srsa_spares.tsv` | 84,881 | `views/` |

The LEF keeps release 1.2's boundary (`check-boundary`), and the
integration notes (Release 2.0) give the Liberty differences, the chain
lengths and the spare table.

### Targets and results

Measured in run r17 by `signoff` unless the row names one of our scripts.

| Target | Specification or goal | Measured | Met |
|---|---|---|---|
| `signoff` on srsa | SIGNOFF PASS from one `make signoff` from a clean checkout, every own script and negative test passing | SIGNOFF FAIL on the power goal alone; every own script passed, and every negative test but two harness cases, fixed after the run | no |
| Core clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | +18.9 ps (func), +3,467 ps (shift at 10 ns) | yes |
| Setup at SS, func (goal) | >= +13.2 ps | +18.9 ps | yes |
| Hold at SS, TT and FF | slack >= 0 | +10.3 ps at SS, +10.4 ps at TT, +7.6 ps at FF, in both modes | yes |
| Hold at FF, func and shift (goal) | >= +5.6 ps | +7.6 ps and +7.6 ps | yes |
| Ring, stream and scan port budgets | 4.5 ns, 376 ps, 470 ps, 5 ns | as constrained, every port timed; port skew 19.1 ps at SS (limit 47.1) | yes |
| Slew, capacitance | Liberty limits | slew 264.4 ps at SS (limit 320), capacitance 17.2 fF at FF (limit 23.0) | yes |
| Clock slew at TT | 60 ps | 28.5 ps | yes |
| Clock skew over the `clk` registers (plan) | 60 ps at SS | 38.4 ps at SS, 29.4 ps at FF (`check-clocks`) | yes |
| Clock insertion delay (plan) | under half the period at SS (470 ps) | 461 to 500 ps at the `clk` registers, mean 483 ps | no |
| SRAM clock lead on its input registers (plan) | 0 to 60 ps at SS and FF | 25.4 to 40.4 ps at SS, 8.2 to 18.6 ps at FF (`check-clocks`) | yes |
| Cell area, spares included (goal) | <= 6,050 um2 plus the spares' 85.5, never above 6,141 | 6,108.8 um2 (goal 6,135.5) | yes |
| Logic cell area without spares | <= 6,050 um2 | 6,023.3 um2 (`check-spares`) | yes |
| Spare area | <= 1.5% of the logic's cell area | 85.50 um2, 1.42% (`check-spares`) | yes |
| Spare reach and delay cells (plan's bounds) | search and report within 20 um of a cluster with a `clk` flop, ring within 20 um of one with a `ring_clk` flop and 8 delay cells, every register within 60 um; 2 delay cells a cluster, 8 beside a `ring_clk` flop | 16.1, 16.9 and 48.7 um; 49 complete clusters, 134 delay cells (`check-spares`) | yes |
| Workload power, spares included (goal) | <= 57.5 mW | 57.535 mW, of it 0.063 mW in the spare cells and 43.95 mW in the SRAMs (estimate) | no |
| Utilization (goal) | 55.5 to 56.5% | 56.2% | yes |
| Hold cells | <= 3,000, <= 300 on scan links, spare delay cells not counted | 2,887, 274 (`hold-cells`) | yes |
| Boundary | LEF pins and outline equal to release 1.2's | equal, obstructions to 140.729 um as before (`check-boundary`) | yes |
| Outline | 226.0 x 141.0 um, 1.6:1 within 0.5% | 226.0 x 141.0 um (1.603) | yes |
| Edges, layers | stream west, report and ring east, clock and scan south; signals M1 to M7 | as specified (`check-final`) | yes |
| SLVT share | <= 25% of cells | 15.2% (`check-final`) | yes |
| Scan | 16 chains within 10 flops, every functional flop on a chain | 16 of 336 to 342, 5,376 functional and 52 spare flops (`check-final`), shifted in simulation (`scan-sim`) | yes |
| Bit slices on site after routing | >= 95% | 100.0% of 2,283 (`check-final`) | yes |
| Static IR drop | <= 3% per rail | 0.39% VDD, 0.42% VSS | yes |
| DRC, LVS, routing | clean | no marker beyond the stock blocks', LVS clean, no router marker | yes |
| User interval (bench `workload`) | <= 5,500 cycles | 4,812 | yes |
| Report latency (all bench runs) | <= 3,400 cycles | 2,809 at most | yes |
| Coverage | 100% lines and branches on the merged design | 100% and 100% | yes |
| Flag mutants | `decide` planted as a fault and caught; `fail` caught or shown equivalent | `decide`: caught by bench run `reset_core` (`faults`); `fail`: proved equivalent at the ports (`limited-term`) | yes |
| Mutants (random draw) | 90% and 75% | 28 of 30 and 16 of 20, the survivors of run r03 | yes |
| Placed cells | about 50,000 | 43,946 | |

What is open or not measured:

- The workload power misses its goal by 0.035 mW. The spare cells draw
  0.063 mW of it, almost all in the 52 spare flops' clock pins, which run
  with the free clocks. The `clk` tree also ends about 75 ps later than
  release 1.2's: the spare flops hung on the root net before the tree draw
  long branches to the channel and strip clusters, and the balancing pays
  for them on every branch (`runs/b_release_2_0_builds.rst`). One build was
  made; hanging the spare flops on a nearby leaf net once the tree is built,
  or on gated leaves, is the next step and was not tried.
- The plan's aim of a tree insertion delay under half the period is missed
  for the same reason (mean 483 ps at SS against 470).
- The ring node keeps 1,392 hold cells on its data inputs, from
  `ring_clk`'s 200 ps hold uncertainty.
- No metal-only trial fix was made on release 2.0, so the spare field's
  use (routing to the spare outputs, a ring fix's hold at FF) is derived in
  the plan, not shown (review rows R23, R28 to R30).
- The placed cell count, 43,946, is below the specification's "about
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
minutes). ECO 1's patches, scripts, sign-off configuration and views stay
at that commit; release 2.0 merged the change into the sources and removed
them from the tree.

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
