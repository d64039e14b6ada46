# Pielinen-SRSA

Pielinen-SRSA is the sounding aggregator of a 64T64R massive-MIMO radio unit.
It takes the beamspace spectra of one user terminal's four transmit ports,
keeps each port's four strongest beams, correlates every candidate pair across
ports, and reports on a 64-bit AXI4-Stream the largest set of ports and beams
that can serve the user together. It is a flat ASAP7 block at 1.0625 GHz
(941 ps) with eight `fakeram_256x128` SRAMs and about 40,000 placed cells,
configured over the radio unit's register ring.

![Placed layout, run r02](runs/r02_placed.png)

The block is **not signed off**. This trial netlist is placed on the designed
floorplan at the real clock. Clock trees, routing, the GDS and the full
sign-off are the next stage of work.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +32.3 ps after detailed placement, ideal clocks | r02 |
| Hold at FF | >= 0 | -197.9 ps before the clock tree (not judged yet) | r02 |
| User interval (bench `workload`) | <= 5,500 cycles | 4,812 | bench, r03 |
| Report latency (all bench runs) | <= 3,400 cycles | 2,809 | bench, r03 |
| Placed cells | about 50,000 | 37,672 (no taps), before tree and hold repair | r02 |
| Utilization | 56% routed | 53.8% placed | r02 |
| Outline | 1.6:1 | 226 x 141 um (1.60) | r02 |
| SLVT share | <= 25% | 16.8% | r02 |
| Scan chains | 16, within 10 flops | 16 stitched, 335 to 336 flops | r02 |
| Bit slices on site | >= 95% after routing | 99.8% of 2,283 after detailed placement | r02 |
| IR drop | <= 3% per rail | not run | |
| DRC, LVS | clean | not run | |

The runs are recorded in [runs/](runs/runs.rst). Every target that is not met
or not yet measured is listed in `signoff/pending`, with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Plan, interface, unit interfaces, design review, integration notes |
| `rtl/` | The Verilog, one module per file |
| `model/` | Python reference model of the function |
| `tests/` | Case generator and the generated cases with expected reports |
| `tb/` | Self-checking SystemVerilog testbench |
| `flow/` | Constraints by mode, ORFS settings, our own stage scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `runs/` | Run table, run records, report excerpts, layout pictures |

## Tools

The project needs the machine's sign-off command `signoff` (1.6), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

```
make test          # the CI checks: model self-test, case reproducibility, bench, mutants, coverage,
                   # flow to detailed placement, floorplan check, early sign-off, logic checks of the placed database
make place         # synthesis and our stages through detailed placement
make early         # signoff --early on the placed database
```

The test command run by CI is `make test`.
