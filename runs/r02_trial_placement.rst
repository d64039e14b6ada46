r02: trial placement at the real clock
======================================

The full-size netlist (``LANES = 2``) went through ORFS synthesis and our own
stages (``make clean-flow report``, at commit 7f050d3, 6 min 20 s on 8 threads): floorplan, macros by query, pins, power grid, taps,
scan replacement, bit-slice placement, timing-driven global placement, chain
stitching by location and detailed placement. The picture is
``runs/r02_placed.png``, drawn by ``flow/report.tcl`` without the power grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 226 x 141 um (1.60 to 1)
   * - Core area
     - 31,063 um2
   * - Placed cells, no taps
     - 37,672
   * - Cell, tap, macro area
     - 5,339 / 127 / 11,236 um2
   * - Utilization (cells, taps and macros over the core)
     - 53.8%
   * - SLVT share
     - 16.8%
   * - Scan chains
     - 16, of 335 or 336 flops (5,373 flops)
   * - Slice registers within two rows and 2 um of their sites
     - 99.8% of 2,283
   * - Setup WNS, TNS at SS
     - +32.3 ps, 0
   * - Hold WNS at FF
     - -197.9 ps

Lines from ``build/flow/report/placed_summary.txt``::

    setup WNS, slow (ps)       32.3
    hold WNS, fast (ps)        -197.9
    placed cells (no taps)     37672
    utilization (%)            53.8
    slices on site (%)         99.8 of 2283

Setup is met with margin at placement, so no RTL change was needed for long
paths. The worst path runs from the power accumulator (``u_power.accumulator``)
through the sorter's compare to ``u_sorter.gen_entry[2].power`` (13 logic
levels, arrival 857 ps). The whole summary is ``runs/r02_placed_summary.txt``.

An earlier run of the same RTL (slice flops placed before their orientation
was set, so those in flipped rows landed a row low) had 98.1% of the slices on
site. Setting the orientation first, in ``flow/slice_place.tcl``, gave 99.8%.

A scratch global route of the placed database (not a flow stage) showed no
overflow on any layer, 13.6% of the routing resources used (M2 25%). The
floorplan check (``make check-floorplan``) passed all nine items and
``signoff run --early`` on ``11_placed.odb`` passed lock, placement (taps),
sdc, constrained and exceptions in both modes.

Hold is not judged at this stage, because the clocks are ideal. The worst
misses are the ring inputs (``ring_in_data`` into ``u_ring.in_data``, -198
ps), which have a minimum input delay of 0 against 200 ps of hold
uncertainty and will need delay cells at the pins. The next are the SRAM
address and write-data pins (``bank[*].addr_q`` into ``u_ram``, about -12 ps)
against the macro's 50 ps hold, the R4 case, which the early SRAM clock of the
clock tree stage is meant to cover.

The utilization is 53.8% before clock tree, hold buffers and repair, which add
8 to 24% of cell area by the closing notes. The routed figure decides the
outline at RTL freeze (R3), so the outline stays as the plan derived it.

Each of our own checks was seen to fail once on a bad input, in a scratch
copy that is not kept: the floorplan check with ``s_axis_tdata[0]`` moved to
the east edge (``pin_sides``, exit 1); the strict SDC read with a constraint
naming a missing port (FLW-0001); the timing check with the reset input delays
removed (FLW-0060, unconstrained endpoints); and the grid stage with the M7 to
M8 connection removed (FLW-0030, ``check_power_grid``). The macro legality
check in ``flow/macros.tcl`` and the open-supply check in
``flow/global_place.tcl`` have not been tried on a bad database.

The logic checks of the placed database (``make logic``: size, structure,
crossings, placement, macros, grid) first failed on the stitched netlist:
the net and the gate of each scan link between the clock domains had the same
name, which a Verilog netlist cannot hold, and synthesis had buffered the
RTL's tie on ``scan_out``, so that the buffer and the chain both drove the
port. The stitching script now names the link nets apart and removes the tie
and its buffer. With that, and an allowance for the reserved report bit 47,
all six checks pass, crossings with 9 of 9 items.

Not run here: clock tree synthesis, global and detailed routing (so no
overflow or DRC figure), the shift-mode timing and the fast-corner setup.
