r06: make signoff from a clean checkout
=======================================

``make signoff`` ran on a clean clone of commit 423b052, with an empty build
folder and 8 threads, from ORFS synthesis through every stage of ours. It
did not finish as one command. The stages to detailed routing took 66
minutes (synthesis and placement 5, clock trees 9, shift 2, global route 6,
detailed route 30 with another flow sharing the cores for its first half).
Routing ended with no violation, and the ECO stage read setup +25.3 ps and
hold -5.4 ps on its own extraction. It repaired hold on 4 nets and rerouted
them, but its detailed route stopped after 18 minutes::

    [ERROR DRT-1231] Pin u_pairtest.scaled_sum\[12\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 94 DRT-1231

That pin is on a net that the ECO had not touched. This is the trap that the
closing notes describe. After this run ``flow/eco.tcl`` catches the error,
destroys the wires of the pin's net and routes again. Run on this run's
routed database, it reached the same error after 20 minutes, printed
``no access point on u_pairtest.scaled_sum\[12\]$_DFF_P_/SI, net _04843_
routed again`` and started the second route, whose end was not seen before
this record was written. ``make signoff`` went on to the
sign-off step, which began the ECO again, and we stopped it there. To finish
the run in this session the routed database was taken as the ECO's output
unchanged (``cp 15_routed.odb 16_eco.odb``), and the rest ran from the same
clone by its own targets: ``make gds``, ``make sign-off-run`` (the whole
``signoff run signoff/srsa.toml -j 8``) and our own steps with
``NUM_CORES=4``. The hold miss that the ECO would have repaired is therefore
in the result.

A second clean run at the earlier commit 1004c1b was stopped in detailed
routing to free the cores for this one.

Sign-off
--------

Verdict ``SIGNOFF FAIL``. Passed: lock, design, bench, coverage (100% of
lines and branches), mutants, gate simulation (24 runs), RTL, equivalence,
structure, crossings, size, placement, macros, grid, routing (no router
marker), antenna (the kit has none), parasitics, corners, power, IR drop,
clocks, constrained, exceptions, sdc, lvs and drc (no marker beyond the
stock blocks' rules, on the deck's sample of 69 of 345 windows). Failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``slack`` hold/func/FF and hold/shift/FF
     - -5.4 ps, 2 endpoints, ``u_membank.port_a_s3[1]`` to ``bank[3].addr_q[0]/SI``
     - The ECO's repair was lost with its failed route (above)
   * - ``electrical`` slew
     - 441 ps at SS (limit 320), 102 to 106 pins at each corner
     - Placement repair buffer ``place3254`` (``BUFx10``) drives 134 loads
       of ``net3253`` (the A2 pins of ``AO21x1`` select cells). Slew is
       repaired on placement and global-route estimates with no fanout
       limit, and the routed wires are longer.
   * - ``record``
     - no row in ``runs/signoff.csv``
     - No run has been recorded with ``--record``

Pending rows for checks that now pass (antenna, lvs, drc, parasitics,
routing, power, clocks, ir) were removed.

Own checks
----------

Every own step ran (``runs/r06_own_checks.txt``), and two of our checks
failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``check-final``
     - pass: utilization 56.2%, outline 226 x 141 um (1.603 to 1), every
       port on its edge, SLVT 12.9% of 43,735 cells, 16 chains of 335 to
       336 flops, nothing above M7, bit slices 99.0% of 2,283 on site
   * - ``check-clocks``
     - fail: clk skew 137.0 ps at SS (our budget 60 ps), and every SRAM
       clock 48 to 86 ps after the mean of its input registers at SS (aim
       30 to 40 ps ahead). Mean clk arrival at the registers 377.1 ps at SS,
       216.1 ps at FF; ring_clk skew 47.4 ps. This script read global-route
       estimates with the platform's clock wire values, because it looks for
       sign-off's parasitics under names that sign-off does not write, so
       its figures are higher than sign-off's (latency 323.9 ps, skew
       125.5 ps, clock slew 34.0 ps at TT). With the file names corrected
       (commit after this run) it was run again on the same database and
       sign-off's SPEF: skew 133.9 ps, mean arrival 347.2 ps at SS, SRAM
       clocks 18.5 to 67.1 ps after their input registers, still a fail.
   * - ``sram-hold``
     - ran (figures below)
   * - ``scan-sim``
     - pass: 16 chains shifted and flushed on ``srsa_final.v``, no SRAM
       enable high during shift (153 s)
   * - ``xprop``
     - pass: no control output unknown after reset (67 s)
   * - ``check-negative``, ``scan-sim-negative``, ``xprop-negative``
     - pass: each bad input made its check fail
   * - ``final-report``
     - setup +25.3 ps at SS, hold -5.4 ps at FF on OpenRCX parasitics,
       the same as sign-off

``make sram-hold`` reads the tree stage's database with placement
parasitics: worst -3.0 ps at FF on ``wd_in`` of bank 6, 12 of 1,104 pins
below zero and 28 delay cells in front of the SRAM inputs. The later stages
repair these, and sign-off's hold at FF has no SRAM pin among its misses.
