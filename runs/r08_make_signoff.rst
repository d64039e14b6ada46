r08: make signoff from a clean checkout, one hold miss left
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean clone
of commit b375f68, with an empty build folder and 8 threads. The GDS took 69
minutes, the whole ``signoff`` 17, and the views and own steps the rest.
Routing ended with no violation, and the ECO stage found nothing to repair
(setup +31.1 ps, hold +3.7 ps on its own extraction).

Sign-off
--------

Verdict ``SIGNOFF FAIL``, with 26 checks passed. Every failure but one comes
from the pending file of that commit, which still held r06's rows: the slew
that r06 missed now passes (worst 274.5 ps at SS, limit 320), so its row
failed the electrical check with "nothing fails under the pending row". The
one real miss is shift-mode hold at FF:

::

    fail hold/shift/FF: -0.005961 ns (at least 0), ring_rst_n to
         u_reset_sync_ring_to_core.sync_first$_DFF_P_/D; 1 of 17387 endpoints miss

The report shows the delay cell in that path as ``ring_rst_n_delay6750
(BUFx2_ASAP7_75t_R)``. The shift stage had put an ``HB4xp67`` there. The later
stages repair the functional mode only, where the reset pins have no hold
check, and a slew repair swapped the delay cell for a buffer. From the
commit after this run the shift stage marks both reset delay cells
do-not-touch (see below for the partial rebuild that tried it).

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup WNS at SS (sign-off)
     - +0.6 ps
     - +31.1 ps
   * - Hold WNS (sign-off)
     - -3.3 ps (shift, FF)
     - -6.0 ps (shift, FF, 1 endpoint); func +3.4 ps at FF
   * - Slew over 320 ps
     - 13 pins
     - none (worst 274.5 ps)
   * - Checks failed on the netlist error
     - 8
     - none
   * - Power (workload, TT)
     - not run
     - 56.7 mW
   * - Static IR drop
     - not run
     - 0.37% VDD, 0.41% VSS
   * - Clock slew at TT
     - 29.4 ps
     - 27.6 ps
   * - Hold buffers (tree, shift, global route)
     - 896, 373, 846
     - 895, 373, 853

Passed: lock, placement, size, structure, grid, design, equivalence,
parasitics, corners, crossings, LVS, macros, bench, clocks, constrained,
exceptions, sdc, routing, coverage (100% of lines and branches), power, IR
drop, gate simulation, RTL, DRC (no marker beyond the stock blocks' 14
rules, on the deck's 69 of 345 windows), mutants (28 of 30, 16 of 20) and
goals. The record check wrote 15 figures to ``runs/signoff.csv``.

Own steps
---------

``check-final`` passed: utilization 56.2%, outline 226 x 141 um, SLVT 12.9%
of 43,852 cells, 16 chains of 335 to 336 flops, nothing above M7, bit slices
99.7% of 2,283 on site. ``check-clocks`` failed on two budgets of the plan
(figures on sign-off's SPEF):

- ``clk`` skew 107.7 ps at SS (60 at FF), against 60. The split clock gates
  took the in-group spread of the power and sorter banks away; what remains
  is the spread between the gated branches, which the tree builder balances
  coarsely.
- SRAM clock lead on their input registers: 31 to 49 ps at FF, inside the
  0 to 60 ps window, but 63 to 91 ps at SS, outside it. At the tree stage the
  same pairs read +25 to +46 ps at SS on the placement estimate. The routed
  feed wires came out faster than estimated, and the feed's wire is a larger
  share of the SRAM clock path at FF than at SS, so no single target puts
  both corners at 30 to 40 ps.

``sram-hold`` (FF, tree stage, placement estimate) read -10.2 ps worst on 21
pins before the later hold repair. Sign-off's functional hold at FF, which
covers the SRAM inputs on the final database, passed. The other own steps
are in ``runs/r08_own_checks.txt``.

After the run
-------------

The shift stage now marks the reset delay cells do-not-touch. From this
run's tree-stage database, the stages from shift to the final database were
run again with that change: see ``runs/r08_reset_hold.rst``.
