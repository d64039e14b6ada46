# Pielinen-SRSA

Pielinen-SRSA is the sounding aggregator of a 64T64R massive-MIMO radio unit.
It takes the beamspace spectra of one user terminal's four transmit ports,
keeps each port's four strongest beams, correlates every candidate pair across
ports, and reports on a 64-bit AXI4-Stream the largest set of ports and beams
that can serve the user together. It is a flat ASAP7 block at 1.0625 GHz
(941 ps) with eight `fakeram_256x128` SRAMs and about 44,600 placed cells,
configured over the radio unit's register ring.

![Routed layout, run r10](runs/r10_final.png)

The block is **signed off**. `make signoff` from a clean checkout builds it
to the GDS, writes the hand-off views and runs `signoff` in both modes at
every corner, then our own scripts. Run r10 built the database at commit
b2ca101. Its views were then committed, and `make signoff` at d7496db,
which found every flow step current on the same build, gave
`SIGNOFF PASS` (29 checks passed, none failed) with every own script and
negative test passing. `signoff/pending` lists no open item.

## Targets and results

Measured in run r10 by `signoff` unless the row names one of our scripts.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | +13.2 ps (func), +3,547 ps (shift at 10 ns) | yes |
| Hold at SS, TT and FF | slack >= 0 | func and shift: +11.9 ps at SS, +10.7 ps at TT, +5.6 ps at FF | yes |
| Ring, stream and scan port budgets | 4.5 ns, 376 ps, 470 ps, 5 ns | as constrained, every port timed | yes |
| Slew, capacitance | Liberty limits | slew 267.2 ps at SS (limit 320), capacitance 19.2 fF at FF (limit 23.0) | yes |
| Clock slew at TT, port skew | 60 ps, 5% | 23.7 ps; 14.8 ps skew at the `clk` port registers at SS (limit 47.1) | yes |
| Clock skew over the `clk` registers (plan) | 60 ps at SS | 47.2 ps at SS, 26.8 ps at FF (`check-clocks`) | yes |
| SRAM clock lead on its input registers (plan) | 0 to 60 ps at SS and FF | 20.6 to 42.4 ps at SS, 8.9 to 21.4 ps at FF (`check-clocks`) | yes |
| User interval (bench `workload`) | <= 5,500 cycles | 4,812 | yes |
| Report latency (all bench runs) | <= 3,400 cycles | 2,809 at most | yes |
| Placed cells | about 50,000 | 44,608 (`check-final`) | |
| Utilization (routed, cells, taps, macros over core) | 56% | 56.4% (`check-final`) | yes |
| Outline | 226.0 x 141.0 um, 1.6:1 within 0.5% | 226.0 x 141.0 um (1.603) | yes |
| Edges, layers | stream west, report and ring east, clock and scan south; signals M1 to M7 | as specified (`check-final`) | yes |
| SLVT share | <= 25% of cells | 13.5% (`check-final`) | yes |
| Scan | 16 chains within 10 flops | 16 of 335 to 336 (`check-final`), shifted in simulation (`scan-sim`) | yes |
| Bit slices on site after routing | >= 95% | 99.7% of 2,283 (`check-final`) | yes |
| Static IR drop | <= 3% per rail | 0.43% VDD, 0.62% VSS | yes |
| DRC, LVS, routing | clean | no marker beyond the stock blocks', LVS clean, no router marker | yes |
| Coverage, mutants | 90% lines and branches | 100% and 100%; mutants 28/30, 16/20 | yes |
| Power (workload, TT) | | 57.1 mW, 44.0 mW of it in the SRAMs (estimate: the typical-only SRAM view's 24.0 mW and the specification's 2.5 mW for each SRAM) | |

The runs are recorded in [runs/](runs/runs.rst), r10 in
`runs/r10_make_signoff.rst` with its worst paths, congestion and own checks.

What is open: the block carries 4,362 hold cells (9.8% of its cells), more
than r08's 3,992, although the clock tree now meets its budgets. Half of them
sit on scan links, most between flops on different gated clock branches, because
the chains are stitched by location before the tree exists, and the
release keeps that stitch. Trial c3, on branch `scan-restitch`, stitches the
chains again by clock leaf net after the tree. It left 2,668 hold cells (277
on scan links) and 6,001 um2 of cells, with hold at FF +4.0 ps, and passed
every sign-off check but the two that compare with the release's committed
views and figures (`runs/c3_scan_restitch.rst`). It is not on main yet.

The placed cell count, 44,608, is below the specification's "about 50,000"
because the frozen RTL synthesises to that size. The worst hold slack at FF
(+5.6 ps) leaves the top little room, so the integration notes ask for flat
timing of both instances.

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
| Hold cells, at most 3,000 and 300 on scan links (release 1.1 goal) | `flow/report_hold_cells.tcl` | `hold-cells` |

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
| `views/` | LEF, Liberty and scan chain table of the signing run, for the top level |
| `runs/` | Run table, run records, report excerpts, layout pictures |

## Tools

The project needs the machine's sign-off command `signoff` (1.6), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout (for the GDS stream) and Python 3. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

```
make test          # the CI checks: model self-test, case reproducibility, bench, mutants, coverage,
                   # flow to detailed placement, floorplan check, early sign-off, logic checks of the placed database
make place         # synthesis and our stages through detailed placement
make early         # signoff --early on the placed database
make gds           # the whole flow to build/flow/srsa_final.gds
make views         # hand-off views in build/flow/views: GDS, LEF, Liberty at SS and FF,
                   # netlist, SPEF, SDC by mode, slice placement script, scan chain table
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
