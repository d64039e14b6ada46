r07: make signoff from a clean checkout with the new clock scheme
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean clone
of commit bfe74b4 with an empty build folder and 8 threads. It built the GDS
in 68 minutes, ran the whole ``signoff`` (15 minutes), wrote the hand-off
views and ran every own step. Routing ended with no violation, and the ECO
stage found nothing to repair (setup +0.6 ps, hold +3.8 ps on its own
extraction), so it passed the routed database on.

What changed since r06
----------------------

Placement repair has a fanout limit of 48, global route keeps 15 ps of hold
margin, clock gates with registers spread over more than 60 um are split
(21 copies of 12 gates), and the SRAM pairs are fed as the plan's Clock
trees section describes. The tree stage needed 896 hold buffers, against
983 in r06 and 1,789 in the stopped run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup WNS, sign-off
     - +25.3 ps
     - +0.6 ps
   * - Hold WNS, sign-off
     - -5.4 ps (2 SI pins, func and shift)
     - -3.3 ps (1 pin, shift only)
   * - Slew over 320 ps
     - 102 to 106 pins, 441 ps worst
     - 13 pins, 406 ps worst
   * - ``clk`` skew at SS (``check-clocks``)
     - 133.9 ps
     - 108.9 ps
   * - Utilization (``check-final``)
     - 56.2%
     - 56.2%
   * - Bit slices on site
     - 99.0%
     - 99.7%

Sign-off
--------

Verdict ``SIGNOFF FAIL``. Lock, placement, size, grid, design, corners, LVS,
macros, clocks, constrained, exceptions, sdc, coverage, routing, bench, DRC,
mutants and goals passed. The record check wrote 14 figures to
``runs/signoff.csv``. Three causes account for every failure:

- The SRAM feed buffer and its net had one name (``sram_clock_feed_N``).
  Yosys stopped on the final netlist (``Cannot add cell
  \sram_clock_feed_0 because a signal with the same name was already
  created``), so gatesim, equiv, structure, crossings, rtl, power and ir
  failed, and the parasitics check found the four feed nets without
  parasitics. Because of that, ``check-clocks`` read the SRAM clocks 87 to
  152 ps ahead of their input registers on sign-off's SPEF. That figure
  leaves out the feed wires and is not a measurement of the scheme.
- ``slew``: 13 pins at 384 to 406 ps (limit 320), all on the ``test_mode``
  net (the clock mux's select, the chain links between the ring node and the
  core, the reset bypass). ``test_mode`` is held by case analysis in both
  modes, and the repair passes over a constant net.
- ``hold/shift/FF``: -3.3 ps from ``ring_rst_n`` to
  ``u_reset_sync_ring_to_core.sync_first/D``, behind its ``HB2xp67`` delay
  cell. The ECO stage times the functional mode only.

Commit b375f68 names the feed net ``sram_clock_fed_N``, repairs the
``test_mode`` net with its case lifted and 20 ps of slew margin, puts an
``HB4xp67`` on each reset pin, and keeps 15 ps of setup margin at global
route (5.1 ps there came out 0.6 ps routed).

Own steps
---------

``check-final`` passed (utilization 56.2%, outline 226 x 141 um, SLVT 12.8%
of 43,808 cells, 16 chains of 335 to 336 flops, nothing above M7, bit slices
99.7% of 2,283). ``check-clocks`` failed on ``clk`` skew (108.9 ps at SS,
budget 60) and on the SRAM clock lead for the reason above. ``views`` wrote
every hand-off view. ``scan-sim`` and ``scan-sim-negative`` failed on the
same netlist error as sign-off (Icarus: ``'sram_clock_feed_0' has already
been declared in this scope``), so no chain was shifted in this run.
``sram-hold``, ``check-negative``, ``xprop`` and ``xprop-negative`` passed.
The figures are in ``runs/r07_own_checks.txt``.

Runs between r06 and r07
------------------------

- The ECO of r06's routed database with the DRT-1231 retry (eco.tcl at
  61e1a46): the retry ran through, but its detailed route ended after 64
  iterations with 365 spacing violations between clock nets and the rails,
  and the script took the result. From bfe74b4 the ECO sets the first
  route's layers before its incremental global route, removes every signal
  wire and routes from the guides, and passes the routed database on if any
  violation is left.
- ``make signoff`` at ffaa5a5 was stopped at its ECO stage, after routing
  with setup +3.6 ps and hold -4.4 ps, to free the cores for r07. Its tree
  stage had needed 1,789 hold buffers, most of them on the SRAM inputs
  behind clocks 45 to 110 ps late.
- The new ECO on that routed database: setup +3.6 and hold -4.4 ps became
  +19.1 and +5.3 ps, with no routing violation, in 45 minutes beside another
  run.
