Runs
====

One row per run that reached a stage. Slacks are at the slow corner (setup)
and the fast corner (hold) with 5% OCV and the specification's uncertainty,
from ``flow/report.tcl`` unless the record says otherwise. From r04 on they
are sign-off's, on extracted parasitics with propagated clocks. Placement-stage
figures use ideal clocks and placement parasitics. "n/r" means the stage was
not reached, so the figure does not exist yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 11fc1fd
     - synthesis, LANES = 2 and 4
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 4,714 (LANES = 2)
     - r01_synthesis_lanes.rst
   * - r02
     - 7f050d3
     - detailed placement
     - +32.3
     - 0
     - -197.9
     - none (scratch global route)
     - n/r
     - 5,339
     - r02_trial_placement.rst
   * - r03
     - b501f06
     - bench, coverage, mutants on the RTL
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - r03_bench.rst
   * - r04
     - c4c5f8b
     - GDS, full sign-off (FAIL)
     - +25.6 (func), -44,029 (shift)
     - n/a
     - +1.0 (func FF), -3.7 (shift)
     - 0
     - 20,425 (patches lost)
     - 6,028
     - r04_first_full_pass.rst
   * - r05
     - b838eba
     - routed, sign-off before the ECO
     - -32.0
     - n/a
     - -5.9 (shift)
     - 0
     - 0 beyond stock, 1 stream stub
     - 6,105
     - r05_second_pass.rst
   * - r06
     - 423b052
     - GDS and full sign-off from a clean checkout, ECO stage failed (FAIL)
     - +25.3
     - 0
     - -5.4 (FF)
     - 0
     - 0 beyond stock (69 windows)
     - 6,098
     - r06_make_signoff.rst
   * - r07
     - bfe74b4
     - ``make signoff`` through to the own steps in one command (FAIL)
     - +0.6
     - 0
     - -3.3 (shift, FF)
     - 0
     - 0 beyond stock
     - 6,101
     - r07_make_signoff.rst
   * - r08
     - b375f68
     - ``make signoff`` in one command, one shift hold miss (FAIL)
     - +31.1
     - 0
     - -6.0 (shift, FF)
     - 0
     - 0 beyond stock
     - 6,105
     - r08_make_signoff.rst
   * - r09
     - fc424d3
     - ``make signoff``, slack met, grid and IR failed on two unpowered reset cells (FAIL)
     - +32.5
     - 0
     - +2.8 (shift, FF)
     - 0
     - 0 beyond stock
     - 6,106
     - r09_make_signoff.rst
   * - c1
     - not committed (trial)
     - global route from r08's placement, leaf balancing without the M5 clock wire setting
     - -229 (global route estimate)
     - not recorded
     - 621 shift endpoints failing
     - not recorded
     - n/r
     - not recorded
     - r10_make_signoff.rst (Clock tree)
   * - c2
     - not committed (trial)
     - global route from r08's placement with the trim stage, stopped in detailed routing
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - n/r
     - not recorded
     - r10_make_signoff.rst (Clock tree)
   * - r10
     - b2ca101, d7496db
     - ``make signoff``, clock tree at its budgets; sign-off repeated at d7496db on the same build once the views were committed (PASS)
     - +13.2
     - 0
     - +5.6 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,171
     - r10_make_signoff.rst
   * - r11
     - 19c0eaf
     - ``make views`` from an empty build folder at the release, compared with r10
     - +17.5 (ECO stage, flow parasitics)
     - 0
     - +5.6 (ECO stage, FF)
     - 0
     - not run
     - 6,171
     - r11_rebuild.rst
   * - c3
     - fe54121 (branch scan-restitch, not landed)
     - ``make signoff`` from the placement of a clean build at 19c0eaf, scan chains stitched again by clock leaf net; failed only ``rebuilt`` (r10's views) and ``record`` (cell area)
     - +14.1
     - 0
     - +4.0 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,001
     - c3_scan_restitch.rst
   * - t1
     - 7200fef
     - ``make signoff RUN=t1`` from r10's placement, leaf-net stitch on main and ECO hold margin 6 ps; stopped in the ECO stage's route once r12 had reached the same routed database
     - +21.8 (ECO stage, routed)
     - 0
     - -0.1 (ECO stage, routed, FF)
     - 0
     - not run
     - n/r
     - t1_eco_hold.rst
   * - r12
     - 66527f3, ECO stage on at 442417f
     - ``make signoff --record`` from an empty build; failed only ``rebuilt`` (release 1.0's views), its views committed in 19fd8d5
     - +15.7
     - 0
     - +8.9 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,002
     - r13_make_signoff.rst
   * - r13
     - d131200
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build with no run label: ``SIGNOFF PASS`` (29), every own step and negative test passing; then ``signoff run --release`` on the same build: ``SIGNOFF PASS`` (30). Release 1.1
     - +15.7
     - 0
     - +8.9 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,002
     - r13_make_signoff.rst, release_1.1.txt
   * - e1
     - f693eca (ECO scripts) on r13's database; e1f at f3de58b
     - ECO 1's detailed route: the 21 touched nets alone did not converge in three trials (e1a to e1c); every signal wire routed again from the guides (e1d) was clean; the touched nets alone with the root nets' rule off for the route and their wires put back (e1f) were clean with 26 nets rerouted
     - +14.8 (e1d), +15.1 (e1f, sign-off)
     - 0
     - +9.0 (e1d), +8.5 (e1f) (func and shift, FF)
     - 0 (e1d, e1f)
     - 0 beyond stock
     - 6,003
     - e1_eco_route.rst
   * - r14
     - 423d915
     - ``make signoff SIGNOFF_FLAGS=--record`` on a build holding r13's release 1.1 stages and e1d's ECO stages (no flow stage ran again): release 1.1 ``SIGNOFF PASS`` (28), ECO 1 ``SIGNOFF OPEN`` on ``nets_rerouted``; then ``--release`` on both. Release 1.2
     - +14.8
     - 0
     - +9.0 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,003
     - r14_eco1.rst, r14_release_runs.txt
   * - r15
     - 7f08222, fast-forwarded to 6dd4f3b before the ECO steps
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build with no run label: release 1.1 ``SIGNOFF PASS`` (29), ECO 1 ``SIGNOFF PASS`` (30, 26 nets rerouted), every own step and negative test passing on both; then ``--release`` on both. Release 1.2
     - +15.1
     - 0
     - +8.5 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,003
     - r15_release_1_2.rst, release_1.2.txt
   * - b1
     - c723d10
     - first spare field (46 clusters), working copy's build: the tree stage stopped on RSZ-3009 at a held ring spare flop's scan link
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - b_release_2_0_builds.rst
   * - b2, r16
     - 0c69403's flow (r16: clean clone of b8693cb)
     - b2 through the views: ECO stage func setup +17.7 ps, hold +6.5 ps at FF; spare checks pass; ``check-boundary`` fails (LEF obstructions to 140.837 um); r16 repeated b2 and was stopped in its ECO stage
     - +17.7 (ECO stage)
     - 0
     - +6.5 (ECO stage, FF)
     - 0
     - 0 (router)
     - 6,108.7 (``check-spares``: logic 6,023.2)
     - b_release_2_0_builds.rst
   * - b3
     - 0442943's flow from global route on b2's tree
     - through the views with the routing blockage above 140.729 um: ``check-boundary`` passes; sign-off FAIL on the power goal alone (57.535 mW); views committed in 397bcb9
     - +18.9
     - 0
     - +7.6 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,108.8
     - b_release_2_0_builds.rst
   * - r17
     - 0442943, fast-forwarded to 397bcb9 before the views step
     - ``make signoff SIGNOFF_FLAGS=--record RUN=r17`` from an empty build: SIGNOFF FAIL on the power goal (57.535 mW against 57.5), every other check and every own script passing, ``check-negative`` failing on two harness cases fixed in 8f5edcf; then ``--release``. Release 2.0 candidate
     - +18.9
     - 0
     - +7.6 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,108.8
     - r17_release_2_0.rst, r17_release_lines.txt
   * - b4
     - 39cde55's RTL, f55528d's tree stage, 5927bf0's ECO stage
     - through the views and ``make signoff``: SIGNOFF FAIL on clock slew at TT (122.6 ps at 16 spare flop clock pins, limit 60) and on the power row left in ``signoff/pending``; power 57.259 mW passes; every own script passes; views committed in 0c1ab6a
     - +37.9
     - 0
     - +7.4 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,049.8
     - r18_release_2_0.rst
   * - b5, r18
     - a26044b's flow (b4's stages to detailed placement, copied with equal content keys)
     - through the views; r18 = ``make sign-off-run SIGNOFF_FLAGS=--record`` on b5: SIGNOFF FAIL on clock slew at TT (91.7 ps at 7 pins behind the balancing pad ``clock_pad_103``) and on the FF hold goal (+2.9 ps); power 57.381 mW passes; own steps run one by one, all passing; no clean-clone run
     - +20.0
     - 0
     - +2.9 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,095.6
     - r18_release_2_0.rst, r18_release_lines.txt
   * - b6
     - 7583771's tree and trim stages on b5's placement (equal content keys), 50ee336's stages from global route on
     - through the views; the global route stage first stopped on one M2 cell of overflow (GRT-0116), which 50ee336 mends; ``make sign-off-run`` on b6: SIGNOFF PASS srsa: 31 passed; views committed in 6453cb1
     - +28.4
     - 0
     - +10.0 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,075.7
     - r19_release_2_0.rst
   * - r19
     - 50ee336 on a clean clone, fast-forwarded to d319c8d during the ECO stage and to cabdc37 for ``--release``
     - ``make signoff SIGNOFF_FLAGS=--record RUN=r19`` from an empty build: SIGNOFF PASS srsa: 30 passed, every own script and negative test passing; then ``--release``: SIGNOFF PASS srsa: 31 passed. Release 2.0
     - +28.4
     - 0
     - +10.0 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 6,075.7
     - r19_release_2_0.rst, release_2.0.txt
