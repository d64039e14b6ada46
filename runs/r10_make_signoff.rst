r10: make signoff, SIGNOFF PASS with the clock tree at its budgets
=================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r10`` ran on a clean clone of
commit b2ca101 with an empty build folder and 8 threads. The flow took 62
minutes to the GDS, routing ended with no router marker, and the ECO stage
found nothing to repair in either mode. The views followed, then the
sign-off run and our own steps.

The sign-off run failed on one item only, because the views were not yet
committed::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/srsa.lef
    SIGNOFF FAIL srsa (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

We committed r10's LEF and Liberty views (d7496db), pulled that commit into
the same checkout and ran the same ``make signoff SIGNOFF_FLAGS=--record
RUN=r10`` again. Every flow step found its key unchanged and was skipped
(``gds`` took 1 s, ``views`` 0 s), so the sign-off run and the own steps
judged the same database::

    sign-off-run       done       886 s  SIGNOFF PASS srsa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The verdict lines are in ``runs/r10_signoff_excerpt.txt`` and the own steps'
lines in ``runs/r10_own_checks.txt``. The worst paths and the global-route
congestion are in ``runs/r10_run_excerpt.txt`` (written by
``flow/run_excerpt.py``, ``make run-excerpt``), and the layout picture is
``runs/r10_final.png``.

Shift mode after the repair stages
----------------------------------

In r08 a slew repair that timed only the functional mode swapped the shift
stage's reset delay cell, and shift hold missed by 6.0 ps at FF. From r09
on, each stage after the shift stage that changes cells also times shift at
SS and FF. The global-route stage repairs the functional mode, times shift,
and repairs shift hold to its 15 ps margin. The ECO stage repairs hold in
both modes and writes its status. In r10:

.. list-table::
   :header-rows: 1

   * - Stage
     - Shift hold at FF
     - Shift hold at SS
     - Shift setup at SS
   * - Global route, after the functional repair
     - +6.6 ps
     - +17.1 ps
     - +3,438 ps
   * - Global route, after the shift hold repair (23 cells)
     - +15.0 ps
     - +17.1 ps
     - +3,438 ps
   * - ECO stage on the routed database (no repair needed)
     - +5.6 ps
     - not reported
     - +3,553 ps
   * - Sign-off
     - +5.6 ps
     - +11.9 ps
     - +3,547 ps

Clock tree
----------

The tree is built as the plan's Clock trees section describes: clock gates
split where their registers spread, SRAM pairs hung on the register tree,
leaf balancing at the tree stage and a trim after the first global route.
Three runs led here, each with a different cause found and fixed.

- Trial c1 (from r08's placement) balanced the leaves, but the global-route
  and later sessions estimated clock wires with the platform's average of
  51 ohm/um instead of M5's 19. Insertion delay grew, the tree stage added
  1,492 hold buffers, shift hold missed on 621 endpoints and setup read
  -229 ps at global route. ``flow/load.tcl`` now sets
  ``set_wire_rc -clock -layer M5`` in every timed session.
- Trial c2 left the leaf groups at 427 to 451 ps at SS after the trim, but
  four single registers sat 90 ps early. Each was driven straight from a
  tree buffer that also drives more of the tree, so balancing padded the
  subtree and never the register. The balancing now pads such a register's
  own pin. c2 was stopped before detailed routing.
- r09 (fc424d3) had the tree of r08 and read 106.8 ps of skew at SS.

r10 is the first complete run with all of it:

.. list-table::
   :header-rows: 1

   * - Figure (our clock check, sign-off's parasitics)
     - r08
     - r10
   * - ``clk`` registers at SS, earliest to latest
     - 285.5 to 393.2 ps
     - 379.9 to 427.1 ps
   * - Skew at SS (budget 60 ps)
     - 107.7 ps
     - 47.2 ps
   * - ``clk`` registers at FF, earliest to latest
     - 171.0 to 231.3 ps
     - 219.0 to 245.8 ps
   * - Skew at FF
     - 60.3 ps
     - 26.8 ps
   * - Mean insertion delay, SS and FF
     - 356.1 and 206.0 ps
     - 407.5 and 235.9 ps
   * - SRAM clock lead on the input registers, SS (window 0 to 60 ps)
     - 63 to 91 ps
     - 20.6 to 42.4 ps
   * - SRAM clock lead, FF
     - 31 to 49 ps
     - 8.9 to 21.4 ps
   * - Clock power at the workload
     - not recorded
     - 3.76 mW

From ``make check-clocks``::

    PASS  clk_skew     47.2 ps over the clk registers at slow (at most 60)
    PASS  sram_clock   16 SRAM clocks of 16 computed, lead on their input registers 8.9 to 42.4 ps (0 to 60, aim 30 to 40), outside: none

The skew by branch class, from the same check:

.. list-table::
   :header-rows: 1

   * - Class
     - Sinks
     - SS skew
     - FF skew
   * - Registers on ``clk``, all
     - 5,190
     - 47.2 ps
     - 26.8 ps
   * - Registers on ``clk``, ungated
     - 786
     - 29.0 ps
     - 17.2 ps
   * - Registers on ``clk``, behind a clock gate
     - 4,404
     - 43.6 ps
     - 26.8 ps
   * - Clock gates on ``clk``
     - 73
     - 73.4 ps
     - 48.2 ps
   * - SRAM clock pins
     - 8
     - 21.7 ps
     - 13.0 ps
   * - Ring node registers (``ring_clk``), ungated and gated
     - 115 and 80
     - 48.9 ps (6.4 and 14.2 ps within each)
     - 26.6 ps (5.9 and 8.7 ps within each)

The ungated and gated rows were added to ``check_clocks.tcl`` after the
run and read from r10's final database and sign-off's SPEF with the rest of
the check unchanged. The ungated ``clk`` registers end 14.6 ps earlier on
the mean than the gated ones at SS (395.2 against 409.8 ps). On the ring
node the gated registers end 42 ps after the ungated ones, which the
10 ns ring clock carries without a budget. The gates spread more than their
registers by design, since the pads sit
above or below a gate as its subtree needs. The mean insertion delay at SS
is 51 ps longer than in r08. The four SRAM pairs aimed at a lead of 15 ps on the
global-route estimate and read 17.7 to 31.5 ps there (trim log). The SS
leads of 20.6 to 42.4 ps on sign-off's parasitics sit near the plan's aim
of 30 to 40 ps. At FF the lead is smaller, as the plan expects. The SRAM
inputs hold after the tree with 17.5 ps to spare at FF and no delay cell in
front of them (``make sram-hold``).

With the reference passing, the ``sram_clock`` and ``clk_skew`` negative
tests of ``make check-negative`` now start from a passing check and must
turn it into a failure (four delay cells between one SRAM and its clock
net, and four ahead of one clock gate).

Hold cells
----------

``make hold-cells`` counts the hold cells by the endpoint class they serve,
after the tree, shift, global-route and final stages, with the definition
and classes of the r08 study (``runs/r08_constraints_hold.rst``). The
clock pads are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - r08 tree
     - r10 tree
     - r08 final
     - r10 final
   * - Ring node, data (200 ps hold uncertainty)
     - 1,397
     - 1,397
     - 1,399
     - 1,400
   * - Ring node, SI
     - 61
     - 61
     - 61
     - 61
   * - SRAM inputs
     - 23
     - 70
     - 90
     - 95
   * - Scan links (SI)
     - 1,004
     - 1,179
     - 1,914
     - 2,200
   * - Register to register
     - 280
     - 360
     - 528
     - 606
   * - Total
     - 2,765
     - 3,067
     - 3,992
     - 4,362
   * - Area
     - 282.2 um2
     - 313.0 um2
     - 407.4 um2
     - 445.1 um2
   * - Leakage at SS
     - 712 nW
     - 803 nW
     - 1,025 nW
     - 1,134 nW

The better tree did not bring the count down. It rose by 370 cells (9%),
in the scan links and the register-to-register paths. Skew fell, but the
mean insertion delay rose by 51 ps at SS and 30 ps at FF, and the pads put
more cells on the branches that two registers do not share, where the 5%
OCV derates open a hold requirement. The ring node's 1,400 come from its
specified 200 ps of hold uncertainty and do not depend on the tree. The
workload power rose from 56.7 to 57.1 mW, and the standard cell area from
6,105 to 6,171 um2, of which 38 um2 are the extra hold cells and most of
the rest the 386 clock pad cells of the tree and trim stages.

We then asked how many of the final cells the routed timing still needs
(``make hold-surplus``, ``flow/report_hold_surplus.tcl``, at FF on the flow's
own parasitics, ``runs/r10_hold_surplus.txt``). A cell counts as surplus when
its worst hold slack, less its own delay, still keeps the 15 ps margin in
both modes. 881 cells pass that test one at a time, 575 of them on the ring
node's data inputs, but only 472 (48.1 um2) can go together, since
removing one cell takes its delay off the others on the same paths. That
is about 1% of the cells. Most of the hold cells are needed, so a removal
pass would not repay a new run, and the lever is the scan chain order
(below).

The global-route hold margin stays at 15 ps. The r08 study measured the
change from global route to sign-off on every endpoint, and endpoints left
at the margin lost up to 10 ps. In r10 the worst functional endpoint stood
at 15.0 ps after the global-route repair, as did the worst in shift, and
both modes read +5.6 ps at sign-off.

Constraints and libraries
-------------------------

The functional SDC disables the clock mux's ``A1`` to ``Y`` arc, which
``test_mode`` at 0 blocks in the functional mode, so ``check_setup`` no
longer puts the 195 ring registers on two clocks (cause and proof in
``runs/r08_constraints_hold.rst``). Sign-off's ``constrained``, ``clocks``
and ``exceptions`` checks pass with it, and sign-off notes that paths
through the disabled arc are not timed. The fast RVT Liberty's extra
envelope arcs (STA-1111 on ``HAxp5``, ``XOR2`` and ``XNOR2``) were kept in the
netlist. The r08 study showed from the timer that no hold check at FF is
lost, and the warnings still appear in r10's logs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r08
     - r10
   * - Verdict
     - FAIL (shift hold)
     - PASS (at d7496db)
   * - Setup, func, SS
     - +31.1 ps
     - +13.2 ps
   * - Hold, func, FF
     - +3.4 ps
     - +5.6 ps
   * - Hold, shift, FF
     - -6.0 ps
     - +5.6 ps
   * - Standard cells, cell area
     - 43,852, 6,105 um2
     - 44,608, 6,171 um2
   * - Utilization (``check-final``)
     - 56.2%
     - 56.4%
   * - Wire length
     - 295,878 um
     - 296,917 um
   * - Power at the workload, TT
     - 56.7 mW
     - 57.1 mW
   * - Static IR drop, VDD and VSS
     - 0.37%, 0.41%
     - 0.43%, 0.62%
   * - Global-route overflow
     - 0
     - 0
   * - Bit slices on site (``check-final``)
     - 99.7% of 2,283
     - 99.7% of 2,283

Setup lost 18 ps to the later tree. The worst setup path runs from the
``m_axis_tready`` port, whose budget counts from the mean clock arrival at
the port registers, into ``u_report.m_axis_tlast``.

Not checked, and open
---------------------

- The first pass at b2ca101 had no ``hold-cells`` step and no ``clk_skew``
  negative test. Both ran in the pass at d7496db on the same database.
- The hold cells were not reduced. A study of the scan links on r10's
  databases (``make scan-links``, ``flow/report_scan_links.tcl``,
  ``runs/r10_scan_links.txt``) found that links between two flops on one
  clock leaf net carry 2 hold cells over 1,704 links, while links across
  gated branches carry 1,564 over 1,707. The chains are stitched by
  location before the tree exists. Stitched again by leaf net after the
  tree, they would cross leaf nets 757 times instead of 3,653, which at
  today's cells per link would save about 1,900 of the 2,210 hold cells on
  scan links. That was an estimate. Trial c3 (``runs/c3_scan_restitch.rst``,
branch ``scan-restitch``) then ran it from r10's placement and left 277 hold
cells on scan links and 2,668 in all, with every sign-off check passing but
``rebuilt`` and ``record``. The 189 links into the ring
  node carry 942 hold cells, from the ring clock's 200 ps hold uncertainty.
- ``check-clocks`` reads arrivals at SS and FF only. TT is covered by
  sign-off's clock slew and port skew items.
