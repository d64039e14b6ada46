r13: make signoff for release 1.1, scan chains by clock leaf net
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
d131200 with an empty build folder, 8 threads and no run label. The flow
took 91 minutes to the GDS (5,447 s), and the whole ``make signoff`` 125
minutes (02:36 to 04:41 UTC). Routing ended with no router marker, and the
ECO stage added one delay cell in the functional mode and found nothing
to repair in shift::

    gds                done      5447 s  func: setup 21.8 ps, hold -0.1 ps (-0.1 at FF); ECO applied, then setup 20.8 ps, hold 8.9 ps (8.9 at FF) shift: setup 3529.8 ps, hold 8.8 ps (8.8 at FF); ECO not needed
    sign-off-run       done       783 s  SIGNOFF PASS srsa: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own step passed, with every negative test. The verdict lines are in
``runs/r13_signoff_excerpt.txt``, the own steps' lines in
``runs/r13_own_checks.txt``, the worst paths and the global-route congestion
in ``runs/r13_run_excerpt.txt`` (``make run-excerpt RUN=r13``, written again
on r13's build after the run) and the layout picture in
``runs/r13_final.png``. ``signoff run signoff/srsa.toml --release`` on the
same build then gave::

    SIGNOFF PASS srsa: 30 passed; not applicable: frozen, antenna, levels, faults

How the run came about
----------------------

Run r12 was the same command from an empty build at 66527f3. It stopped once
routing had finished, took the ECO fix of trial t1
(``runs/t1_eco_hold.rst``, commit 442417f) and went on from the ECO stage.
Its sign-off failed only ``rebuilt``, since ``views/`` still held release
1.0's files and no scan chain table. Its views, headed with the final
stage's content key 3a28f2312c5d5b33c5bb636c89b79ccb, and its
``runs/signoff.csv`` were committed in 19fd8d5. The commits from there to
d131200 change only documents and ``doc/pin_table.py``, which the flow does
not read, so r13 had to build the same key from nothing. It did: r13's final
stage has that key, its LEF, both Liberty files and its scan chain table are
the same bytes as the committed ones (``cmp``), ``--record`` wrote
``runs/signoff.csv`` again without a change, and the GDS is 58,265,364 bytes
in both runs. The figures below were read on r13's reports and are r12's to
the last digit.

What changed from r10
---------------------

- The tree stage stitches the chains again by clock leaf net
  (``flow/scan_restitch.tcl``, the plan's Scan and clock gating section).
  Links across leaf nets fell from 3,535 to 596::

    [INFO FLW-0200] scan chains by leaf net: 16 chains of 333 to 339 flops, ring node in chain 15, links across leaf nets 3535 before and 596 after, 2 domain links, 1 buffers and 4 link gates of the old links removed

- The ECO stage repairs hold to 6 ps, release 1.0's FF hold of 5.6 ps rounded
  up, because its extraction and sign-off read the same worst FF hold in r10
  (5.6 and 5.6 ps), c3 (4.0 and 4.0) and now r13 (8.9 and 8.9). It times the
  endpoints on the extracted parasitics and puts a delay cell at each pin
  under the margin. In r13 that was one SRAM write enable::

    [INFO FLW-0140] func, routed: setup 21.8 ps, hold -0.1 ps (-0.1 at FF)
    [INFO FLW-0148] u_membank.bank[2].u_sram.u_ram/we_in: hold -0.1 ps, setup 645.3 ps, HB1xp67_ASAP7_75t_L added
    [INFO FLW-0142] after the ECO: applied, then setup 20.8 ps, hold 8.9 ps (8.9 at FF)

- The views name the final stage's key, not a run label, and ``make views``
  writes the scan chain table, which ``read-views`` traces against the
  netlist (``scan_ports``, ``scan_order``).

Hold cells by class
-------------------

First-match classes of ``make hold-cells`` on the final database:

.. list-table::
   :header-rows: 1

   * - Class
     - r10
     - r13
   * - Ring node, data
     - 1,400
     - 1,397
   * - Ring node, SI
     - 61
     - 59
   * - SRAM inputs
     - 95
     - 84
   * - Scan links (SI)
     - 2,200
     - 292
   * - Register to register
     - 606
     - 838
   * - Total
     - 4,362
     - 2,670
   * - Share of the standard cells
     - 9.8%
     - 6.2%
   * - Area
     - 445.1 um2
     - 272.4 um2

Counted under every class they reach, r13's cells serve register endpoints
869 times against r10's 1,049 and scan links 293 times against 2,210. The
growth of the first-match register class is a change of class for the most
part, as ``runs/c3_hold_classes.rst`` showed on c3. By stage, r13 had 2,153
hold cells after the tree (99 on scan links), 2,186 after the shift stage
(100) and 2,669 after global route, which added 192 on scan links at its 15
ps margin. The final database keeps 292 on scan links, against the goal's
300.

After ``make signoff``, ``flow/report_hold_surplus.tcl`` and
``flow/report_scan_links.tcl`` (the scripts of ``make hold-surplus`` and
``make scan-links``, which ``make signoff`` does not run) were run on r13's
final database with their reports written outside the build folder:
``runs/r13_hold_surplus.txt`` and ``runs/r13_scan_links.txt``. Of the 2,670
cells, 793 would each keep 15 ps of hold slack without their own delay, and
taken together by room 442 of them (45.1 um2) could go, against r10's 881
and 472: 253 of the 442 sit on the ring node's data inputs and 182 between
registers, and only 4 on scan links. These are upper bounds from a reading
of the timing, not a tried removal. The scan links now join 4,599 pairs of
flops on one leaf net, and 156 links between gated branches hold 121 of the
292 link cells; a second leaf-net stitch of the final database would save
an estimated 5 cells, so the order is as good as the method gives.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r10 (release 1.0)
     - r13 (release 1.1)
   * - Verdict
     - PASS
     - PASS
   * - Setup, func, SS, TT, FF
     - +13.2, +158.6, +235.8 ps
     - +15.7, +160.7, +239.9 ps
   * - Hold, func, SS, TT, FF
     - +11.9, +10.7, +5.6 ps
     - +22.1, +17.1, +8.9 ps
   * - Setup, shift, SS, TT, FF
     - +3,547, +4,019, +4,276 ps
     - +3,525, +4,002, +4,266 ps
   * - Hold, shift, SS, TT, FF
     - +11.9, +10.7, +5.6 ps
     - +22.1, +17.1, +8.9 ps
   * - Standard cells, cell area
     - 44,608, 6,171.2 um2
     - 42,941, 6,002.0 um2
   * - Utilization (``check-final``)
     - 56.4%
     - 55.9%
   * - Hold cells (``make hold-cells``), on scan links
     - 4,362, 2,200
     - 2,670, 292
   * - Buffers and delay cells on the chains (``check-final``)
     - 3,187
     - 1,275
   * - Wire length, vias
     - 296,917 um, 426,217
     - 293,895 um, 416,283
   * - Power at the workload, TT
     - 57.09 mW
     - 57.01 mW
   * - Standard cells' share (clock tree, registers, other logic)
     - 13.14 mW (3.76, 3.64, 5.74)
     - 13.06 mW (3.76, 3.62, 5.68)
   * - Leakage
     - 1.116 mW
     - 1.116 mW
   * - Static IR drop, VDD and VSS
     - 0.43%, 0.62%
     - 0.39%, 0.59%
   * - Clock skew over the ``clk`` registers, SS and FF (``check-clocks``)
     - 47.2 ps, 26.8 ps
     - 42.1 ps, 26.5 ps
   * - Ungated and gated ``clk`` registers at SS (``check-clocks``)
     - 29.0 ps, 43.6 ps
     - 20.0 ps, 42.1 ps
   * - SRAM clock lead on its input registers, SS and FF (``check-clocks``)
     - 20.6 to 42.4 ps, 8.9 to 21.4 ps
     - 25.9 to 51.4 ps, 12.3 to 25.0 ps
   * - Mean ``clk`` arrival at the registers, SS and FF (sign-off)
     - 380.1 ps, 220.9 ps
     - 379.0 ps, 220.1 ps
   * - Clock slew at TT, port skew at SS
     - 23.7 ps, 14.8 ps
     - 24.0 ps, 16.8 ps
   * - Slew at SS, capacitance at FF
     - 267.2 ps, 19.2 fF
     - 264.9 ps, 19.0 fF
   * - Bit slices on site (``check-final``)
     - 99.7% of 2,283
     - 99.7% of 2,283
   * - Router markers, DRC beyond the stock blocks, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst setup path still runs from the ``m_axis_tready`` port into
``u_report.m_axis_tlast``, 2.5 ps better than in r10. The routed database
had one endpoint under the ECO's 6 ps, at -0.1 ps, and once its delay cell
was in, the worst hold at FF was the next endpoint's +8.9 ps.

Not checked, and open
---------------------

- The hold goal of 300 cells on scan links is met by 8. Most of them are
  added by the global-route stage's 15 ps margin on links between gated
  branches. The ring node's 1,397 data cells and the 940 that also serve its
  SI links come from ``ring_clk``'s 200 ps hold uncertainty and were not
  reduced.
- The up to 442 hold cells (45.1 um2) that the surplus report reads as
  removable were not taken out: the reading times each cell alone, and no
  removal was tried and timed again.
- The 20 to 38 register-to-register cells that the leaf-net order adds
  (``runs/c3_hold_classes.rst``) were left in place.
- Sign-off's equivalence check compares with ``scan_en`` at 0 and leaves
  ``scan_out`` out, so only ``scan-sim`` and the scan table's reading show
  that the chains shift. No capture or fault run was made.
