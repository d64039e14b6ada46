r15: make signoff for release 1.2 from an empty build
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran with 8 threads and no run label
on a clean clone beside the folder of the locked files, with ``build/``
linked to an empty folder. It started at commit 7f08222. While release
1.1's flow stages were running, trials e1e and e1f found why the ECO's
route of the touched nets alone had not converged (``runs/e1_eco_route.rst``),
and the clone was fast-forwarded to f3de58b and then 6dd4f3b before the ECO
steps began. The difference from 7f08222 is ``eco/eco1_route.tcl``, the
ECO's committed views under ``views/eco1/``, the header of
``signoff/pending`` and its removed ECO row, and documents. No release 1.1
flow stage reads any of them, and ``signoff/pending`` holds no row for
``srsa`` in either version. Every flow stage of both releases ran, and the
ECO steps ran with the new route script. The summary of ``make signoff``::

    gds                done      5605 s  func: setup 21.8 ps, hold -0.1 ps (-0.1 at FF); ECO applied, then setup 20.8 ps, hold 8.9 ps (8.9 at FF) shift: setup 3529.8 ps, hold 8.8 ps (8.8 at FF); ECO not needed
    views              done       151 s
    sign-off-run       done       764 s  SIGNOFF PASS srsa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    eco                done      1150 s  func: setup 19.1 ps, hold 8.5 ps (8.5 at FF); ECO not needed shift: setup 3529.8 ps, hold 8.5 ps (8.5 at FF); ECO not needed
    eco-sign-off-run   done       760 s  SIGNOFF PASS srsa_eco1: 30 passed; not applicable: antenna, levels, faults, record

with every own script and negative test on both databases done
(``runs/r15_own_checks.txt``). Release 1.1's stages ended on the same
status lines as r13's, and its ``rebuilt`` check passed against the
committed views, so the empty build reproduced release 1.1. The ECO's views
were equal, byte for byte, to those of e1f that f3de58b committed, and the
ECO's ``rebuilt`` check passed too.

``signoff run --release`` on the same build, from the clone at 4dd7049,
which commits ``runs/signoff.csv`` as ``--record`` wrote it, gave::

    SIGNOFF PASS srsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS srsa_eco1: 31 passed; not applicable: antenna, levels, faults

with ``lock``, ``rebuilt``, ``goals`` and ``record`` passing in both, and
``frozen`` in the ECO's. Release 1.2 is commit 4dd7049.

``runs/release_1.2.txt`` holds both release runs with the summary,
``runs/r15_signoff_excerpt.txt`` the verdict lines and notes of the two
sign-off runs of ``make signoff``, and ``runs/r15_run_excerpt.txt`` the
ECO's worst paths and ECO reports (written by the ``eco-run-excerpt`` step
under the default run label, ``local``).

The ECO
-------

``eco/eco1.tcl`` found its nets by query and placed the eight new cells
exactly where r14 had them::

    [INFO FLW-0310] decide _15812_, ~report _20242_, ~search_last _15822_, ~result_valid net3129, tie _67451__3545 on net
    [INFO FLW-0311] 74604 fill cells taken out
    [INFO FLW-0316] chain 13: u_search.limited$_SDFFE_PP0P_ after u_search.fail$_SDFFE_PP0P_, before u_search.best\[3\].found_rank$_SDFFE_PP0P_
    [INFO FLW-0316] chain 14: u_search.result_limited$_DFF_P_ after u_search.result_beam\[3\]$_DFF_P_, before u_search.result_beam\[1\]$_DFF_P_
    [INFO FLW-0316] chain 15: u_report.m_axis_tdata\[47\]$_SDFF_PN0_ after u_report.m_axis_tdata\[39\]$_SDFF_PP0_, before u_report.m_axis_tdata\[37\]$_DFF_P_
    [INFO FLW-0318] chain lengths 335 337 335 336 337 335 336 336 336 335 336 333 339 336 340 334
    [INFO FLW-0324] 8 cells added, 1 removed (_67451__3545), 21 nets to route again

At global route the new ``m_axis_tdata[47]`` register read D setup
+558.7 ps at SS and hold +16.5 ps at FF (SI: +821.2 and +16.6 ps), as in
r14. The detailed route took out the wires of the 21 touched nets only, and
took the tree's rule off the 167 untouched root nets for the route::

    [INFO FLW-0357] non-default rule off 167 untouched nets for the route
    [INFO DRT-0199]   Number of violations = 96.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0354] round 1: 0 violations in the router's report, 0 of them on touched nets
    [INFO FLW-0356] 27 nets with changed wires, 6 of them not touched by the ECO

That took 10.2 minutes at a peak of 18.6 GB, against 32.5 minutes for the
whole-die route of e1d. Every root net came back with its stored wire. The
ECO stage read func setup +19.1 ps and hold +8.5 ps at FF, above its 6 ps
margin, and repaired nothing, so the route stood.

The frozen figures of ``signoff/srsa_eco1.toml`` against r13's final
database: ports, pins, pin order, outline, placement and clock tree show no
change beyond the four names that ``except`` lists. ``cells_added`` 8,
``cells_removed`` 1, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 26 (goal 500). The equivalence check proves the ECO's
netlist against the patched RTL's synthesis.

.. image:: r15_eco1_detail.png

The die is in ``runs/r15_eco1_final.png``. Above is the east edge, 196 to
226 um by 8 to 40 um, with the eight new cells in red (``eco/eco1_picture.py``
on r15's final DEF, the same picture as r14's since no cell moved).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r13 (release 1.1)
     - r14 (ECO 1, whole-die route)
     - r15 (release 1.2, ECO 1)
   * - Verdict of ``make signoff``
     - PASS
     - OPEN (``nets_rerouted``)
     - PASS
   * - Cells added, removed, nets rerouted
     -
     - 8, 1, 20,723
     - 8, 1, 26
   * - Setup, func, SS, TT, FF
     - +15.7, +160.7, +239.9 ps
     - +14.8, +162.9, +238.5 ps
     - +15.1, +160.6, +239.4 ps
   * - Hold, func and shift, SS, TT, FF
     - +22.1, +17.1, +8.9 ps
     - +22.0, +16.4, +9.0 ps
     - +21.6, +16.7, +8.5 ps
   * - Setup, shift, SS, TT, FF
     - +3,525, +4,002, +4,266 ps
     - +3,533, +4,005, +4,267 ps
     - +3,525, +4,002, +4,266 ps
   * - Standard cells, cell area
     - 42,941, 6,002.0 um2
     - 42,948, 6,003.4 um2
     - 42,948, 6,003.4 um2
   * - Utilization (``check-final``)
     - 55.90%
     - 55.91%
     - 55.91%
   * - Hold cells (``hold-cells``), on scan links
     - 2,670, 292
     - 2,670, 292
     - 2,670, 292
   * - Hold cells by class: ring data, ring SI, SRAM, scan, register
     - 1,397, 59, 84, 292, 838
     - 1,397, 59, 84, 292, 838
     - 1,397, 59, 84, 292, 838
   * - Power (workload, TT), SRAMs
     - 57.01 mW, 43.95 mW
     - 57.02 mW, 43.95 mW
     - 57.02 mW, 43.95 mW
   * - Clock skew over the ``clk`` registers (``check-clocks``), SS and FF
     - 42.1, 26.5 ps
     - 41.5, 28.9 ps
     - 42.1, 26.5 ps
   * - SRAM clock lead (``check-clocks``), SS and FF
     - 25.9 to 51.4, 12.3 to 25.0 ps
     - 23.0 to 51.7, 11.4 to 25.6 ps
     - 25.9 to 51.4, 12.3 to 25.0 ps
   * - Clock slew at TT, port skew at SS
     - 24.0 ps, 16.8 ps
     - 23.2 ps, 15.6 ps
     - 24.0 ps, 16.8 ps
   * - Worst slew at SS, capacitance at FF
     -
     - 263.6 ps, 18.9 fF
     - 264.9 ps, 19.0 fF
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.59%
     - 0.39%, 0.62%
     - 0.39%, 0.59%
   * - Wire length, vias
     - 293,895 um, 416,283
     - 294,008 um, 416,697
     - 293,971 um, 416,410
   * - Scan chains
     - 16 of 333 to 339
     - 16 of 333 to 340
     - 16 of 333 to 340

The ECO adds no hold cell, and the clock figures are release 1.1's, since
the tree's wires were not routed again. The worst FF hold slack, +8.5 ps, is
0.4 ps under release 1.1's and above the goal of +5.6 ps.

What failed or went unchecked
-----------------------------

- Nothing failed. The clone moved from 7f08222 to 6dd4f3b during the run
  (above), so the run is one of 6dd4f3b's flow on an empty build, with
  release 1.1's steps started from 7f08222's identical files.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, and the ECO's router held the new wires to it as well.
  ``drt::check_drc`` on e1f's routed database, whose route r15 repeated,
  named none of the changed nets (``runs/e1_eco_route.rst``). It was not
  run on r15's database.
- Hold cells were not counted after each stage for the ECO, since it adds
  none before the final database. ``eco-hold-cells`` counts the final one.
- The mutant draws of 31 seeds placed one mutant in the new logic
  (``limited`` stuck at 0, caught). Dropping ``fail`` from the flag's set
  condition changes nothing at the pins, and dropping ``decide`` shows only
  after a reset during ranking, which no bench run times.
