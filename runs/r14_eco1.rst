r14: make signoff for release 1.2, functional ECO 1
===================================================

Run r15 (``runs/r15_release_1_2.rst``) superseded this run: release 1.2
is the later candidate, whose ECO routes only the touched nets.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
423d915 with 8 threads and no run label. Its build folder already held
every flow stage, and ``make`` found each of them current by its key:

- release 1.1's stages from run r13, which built them from an empty folder
  at d131200 (the flow's files are the same at 423d915, so the keys
  matched and ``gds`` took 0 s);
- the ECO's stages from the ECO's build on r13's database at f693eca,
  whose ECO scripts are those of 423d915. That build ran ``make eco``,
  except the patched synthesis, which ran by hand with the recipe's own
  ORFS command while the patched copy was in use by other runs, and whose
  key was then stored with ``make eco-adopt-keys``.

So r14 ran the sign-off of both databases and every own script in full,
but no flow stage. The empty-folder build of 423d915 that the release plan
asked for was started and stopped after its release 1.1 stages had reached
the ECO stage's route, because the whole of it (about 3.5 hours) did not fit
the session. The verdicts::

    sign-off-run       done       834 s  SIGNOFF PASS srsa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    eco                done         5 s  func: setup 20.2 ps, hold 9.0 ps (9.0 at FF); ECO not needed shift: setup 3534.5 ps, hold 8.8 ps (8.8 at FF); ECO not needed
    eco-sign-off-run   done       848 s  SIGNOFF OPEN srsa_eco1 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

with every own script and negative test passing on both databases. The
clone lay outside the folder that holds the locked files, so ``lock`` had
nothing to compare there. ``--release`` on the same build, from a clone of
423d915 beside the locked files with ``runs/signoff.csv`` as ``--record``
had written it, gave::

    SIGNOFF PASS srsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL srsa_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

``lock``, ``rebuilt`` and ``record`` passed in both. The ECO's one failure
is ``nets_rerouted: 20723 (at most 500)``, which a release run does not
take as open.

``runs/r14_signoff_excerpt.txt`` has the verdict lines of both sign-off
runs, ``runs/r14_own_checks.txt`` the own steps' lines, and
``runs/r14_run_excerpt.txt`` the ECO's worst paths with its ECO reports
(written again on r14's build after the run with the run's name, by the
``flow/run_excerpt.py`` of the commit after 423d915, whose only change is
its header line). ``runs/r14_release_runs.txt`` has both release runs.

The ECO
-------

``eco/eco1.tcl`` found the nets by query, took out the fill, added eight
cells, removed the tie cell and placed the new cells with every start cell
locked::

    [INFO FLW-0310] decide _15812_, ~report _20242_, ~search_last _15822_, ~result_valid net3129, tie _67451__3545 on net
    [INFO FLW-0311] 74604 fill cells taken out
    [INFO FLW-0313] u_search.limited$_SDFFE_PP0P_: clock clknet_leaf_41_clk_regs and scan enable as u_search.fail$_SDFFE_PP0P_
    [INFO FLW-0313] u_search.result_limited$_DFF_P_: clock clknet_3_4__leaf_u_search.result_clock and scan enable as u_search.result_beam\[3\]$_DFF_P_
    [INFO FLW-0313] u_report.m_axis_tdata\[47\]$_SDFF_PN0_: clock clknet_3_4_0_u_report.data_clock and scan enable as u_report.m_axis_tdata\[39\]$_SDFF_PP0_
    [INFO FLW-0314] u_search.limited$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L) at 210.195 22.275
    [INFO FLW-0314] u_search.result_limited$_DFF_P_ (SDFHx1_ASAP7_75t_L) at 216.621 22.275
    [INFO FLW-0314] u_report.m_axis_tdata\[47\]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) at 222.723 32.265
    [INFO FLW-0316] chain 13: u_search.limited$_SDFFE_PP0P_ after u_search.fail$_SDFFE_PP0P_, before u_search.best\[3\].found_rank$_SDFFE_PP0P_
    [INFO FLW-0316] chain 14: u_search.result_limited$_DFF_P_ after u_search.result_beam\[3\]$_DFF_P_, before u_search.result_beam\[1\]$_DFF_P_
    [INFO FLW-0316] chain 15: u_report.m_axis_tdata\[47\]$_SDFF_PN0_ after u_report.m_axis_tdata\[39\]$_SDFF_PP0_, before u_report.m_axis_tdata\[37\]$_DFF_P_
    [INFO FLW-0318] chain lengths 335 337 335 336 337 335 336 336 336 335 336 333 339 336 340 334
    [INFO FLW-0324] 8 cells added, 1 removed (_67451__3545), 21 nets to route again

At global route (``eco/eco1_groute.tcl``, estimates of the global routes,
setup at SS and hold at FF) the new registers read::

    u_search.limited$_SDFFE_PP0P_/D setup SS 362.0 ps, hold FF 42.9 ps
    u_search.limited$_SDFFE_PP0P_/SI setup SS 814.3 ps, hold FF 18.7 ps
    u_search.result_limited$_DFF_P_/D setup SS 711.7 ps, hold FF 21.1 ps
    u_search.result_limited$_DFF_P_/SI setup SS 820.8 ps, hold FF 16.7 ps
    u_report.m_axis_tdata[47]$_SDFF_PN0_/D setup SS 558.7 ps, hold FF 16.5 ps
    u_report.m_axis_tdata[47]$_SDFF_PN0_/SI setup SS 821.2 ps, hold FF 16.6 ps

The output register's data comes from ``result_valid`` and
``result_limited``, so it has most of the period. The handshake path that
binds today, ``m_axis_tready`` to the report bank's clock gate, read
+142.1 ps at SS there and is not changed by the new sink. Sign-off's worst
setup path is still ``m_axis_tready`` to ``u_report.m_axis_tlast``, at
+14.8 ps (r13: +15.7 ps), and the two hold delay cells on ``m_axis_tready``
stay as they were.

The detailed route took every signal wire out and routed the die again from
the guides (``runs/e1_eco_route.rst``): 8,327, 991, 503, 3 and 0 violations
in 32.5 minutes. The release ECO stage then found nothing to repair::

    [INFO FLW-0140] func, routed: setup 20.2 ps, hold 9.0 ps (9.0 at FF)
    [INFO FLW-0140] shift, routed: setup 3534.5 ps, hold 8.8 ps (8.8 at FF)

The frozen figures of ``signoff/srsa_eco1.toml`` against r13's final
database: ports, pins, pin order, outline, placement and clock tree show no
change beyond the four names that ``except`` lists; ``cells_added`` 8,
``cells_removed`` 1, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 20,723. The equivalence check proves the ECO's netlist
against the patched RTL's synthesis.

.. image:: r14_eco1_detail.png

The die is in ``runs/r14_eco1_final.png``. Above is the east edge, 196 to 226 um by 8 to 40 um, with the eight new cells in red
(``eco/eco1_picture.py`` on the final DEF). The flag's gates and flop sit by
``u_search.fail``, the result flop among the result bank, and the output
register and its gates by the report's output bank near the east edge.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r13 (release 1.1)
     - r14 (release 1.2, ECO 1)
   * - Verdict
     - PASS
     - OPEN (``nets_rerouted``)
   * - Cells added, removed, rerouted nets
     - 
     - 8, 1, 20,723
   * - Setup, func, SS, TT, FF
     - +15.7, +160.7, +239.9 ps
     - +14.8, +162.9, +238.5 ps
   * - Hold, func, SS, TT, FF
     - +22.1, +17.1, +8.9 ps
     - +22.0, +16.4, +9.0 ps
   * - Setup, shift, SS, TT, FF
     - +3,525, +4,002, +4,266 ps
     - +3,533, +4,005, +4,267 ps
   * - Hold, shift, SS, TT, FF
     - +22.1, +17.1, +8.9 ps
     - +22.0, +16.4, +9.0 ps
   * - Standard cells, cell area
     - 42,941, 6,002.0 um2
     - 42,948, 6,003.4 um2
   * - Utilization
     - 55.90%
     - 55.91%
   * - Hold cells (``hold-cells``), on scan links
     - 2,670, 292
     - 2,670, 292
   * - Hold cells by class: ring data, ring SI, SRAM, scan, register
     - 1,397, 59, 84, 292, 838
     - 1,397, 59, 84, 292, 838
   * - Power (workload, TT), SRAMs
     - 57.01 mW, 43.95 mW
     - 57.02 mW, 43.95 mW
   * - Clock skew over the ``clk`` registers (``check-clocks``), SS and FF
     - 42.1, 26.5 ps
     - 41.5, 28.9 ps
   * - SRAM clock lead (``check-clocks``), SS and FF
     - 25.9 to 51.4, 12.3 to 25.0 ps
     - 23.0 to 51.7, 11.4 to 25.6 ps
   * - Clock slew at TT, port skew at SS
     - 24.0 ps, 16.8 ps
     - 23.2 ps, 15.6 ps
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.59%
     - 0.39%, 0.62%
   * - Wire length, vias
     - 293,895 um, 416,283
     - 294,008 um, 416,697
   * - Scan chains
     - 16 of 333 to 339
     - 16 of 333 to 340

The ECO adds no hold cell. Its reroute moves the slacks by a picosecond or
two either way, as a fresh route from the same guides would.

What failed or went unchecked
-----------------------------

- ``nets_rerouted`` (20,723 against 500) stands in ``signoff/pending``; the
  touched-net route of the trials did not converge.
- r14 is not an empty-folder build of 423d915 (above).
- Hold cells were not counted after each stage for the ECO, since it adds
  none before the final database; ``eco-hold-cells`` counts the final one.
- The mutant draws of 31 seeds placed one mutant in the new logic
  (``limited`` stuck at 0, caught). Dropping ``fail`` from the flag's set
  condition changes nothing at the pins, and dropping ``decide`` shows only
  after a reset during ranking, which no bench run times.
