r18: release 2.0 with the ring node's read fix, on build b5
==========================================================

Release 2.0 takes, on top of run r17's candidate (c4b0772), the ring node's
fix of the stale shadow in the first ring cycle of a core reset (review
R33), and spare flops clocked from leaf nets of the built tree instead of
the root nets. Builds b4 and b5 made the layout in this round, and r18 is
the sign-off of build b5 with ``--record`` and our own steps. No ``make
signoff`` from a clean clone with an empty build folder was completed in
this round: one was started on a26044b and stopped within a minute, since
it could not end within the session.

What changed since r17
----------------------

- ``rtl/srsa_ring.v``: the read multiplexer masks busy, REPORTS and
  DROPPED with the ring's copy of the core reset, so they read 0 in the
  ring cycle in which STATUS bit 1 rises (39cde55). Bench run
  ``reset_core`` now sweeps reads of STATUS, REPORTS and DROPPED at every
  ring edge around four core resets. On the earlier ring node it failed
  with 6 errors, one at the onset edge of each sweep and two of the
  existing busy check.
- The interface specification settles the write response's data, the
  incoming error bit, the configuration latency (8 ring cycles) and the
  ring words at both edges of a ring reset, and corrects the minimum reset
  length's derivation (40 - 2.8 = 37.2 ns). The bench checks that a write
  response carries the request's data word, and accepts an older
  configuration for 80 ns after a write instead of 200.
- ``flow/cts.tcl``: the spare flops come off the root nets before the tree
  and go on the nearest free-running leaf net of their domain after it
  (f55528d), and ``repair_clock_nets`` runs again on the wires that this
  adds (a26044b).
- ``flow/eco.tcl``: the functional setup repair keeps 18 ps on every
  endpoint, where it repaired to 0 before (5927bf0).

Build b4
~~~~~~~~

b4 ran from an empty build folder in the working checkout: synthesis to
detailed placement with 39cde55's RTL, the tree stage of f55528d (spare
flops off the root nets before the tree and on the nearest free leaf net
after it), and the stages after it. Its tree stage read::

    53 spare flop clocks off the root nets
    53 spare flops on free leaf nets, the farthest 97.7 um from the nearest register on its net
    clk leaf groups before balancing: 316.9 to 440.9 ps at SS, 182.4 to 270.9 ps at FF, over 563 leaf groups
    clk leaf groups after balancing: 424.3 to 460.4 ps at SS, 240.5 to 273.7 ps at FF, over 563 leaf groups

r17's tree had read 314.7 to 475.1 ps before balancing. b4 came out of
detailed routing at -73.1 ps of func setup (``u_report.m_axis_tlast``), and
the ECO stage, which then repaired setup only to 0, left +12.4 ps
(estimated), under the 13.2 ps goal. Commit 5927bf0 makes that repair keep
18 ps, and b4's ECO stage ran again from its routed database::

    func: setup -73.1 ps, hold 6.8 ps (6.8 at FF); ECO applied, then setup 37.9 ps, hold 7.4 ps (7.4 at FF) shift: setup 3523.7 ps, hold 7.4 ps (7.4 at FF); ECO not needed

Its views (flow key dc55a01d) were committed in 0c1ab6a. ``make signoff
SIGNOFF_FLAGS=--record RUN=dev27`` on it (dev27 is b4's folder) gave::

    SIGNOFF FAIL srsa (not signed off): 28 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, record
    fail slew/func/TT: 122.59 ps (at most 60), spare_c00_flop_0/CLK; 16 of 5441 pins over
    fail pending/power_mw: nothing fails under the pending row srsa:goals:power_mw: remove the row

The power goal itself passed at 57.259 mW (0.066 mW of it in the spare
cells), setup was +37.9 ps, hold +7.4 ps at FF, and every own script and
negative test passed, with ``check-clocks`` reading 59.4 ps of skew over
the ``clk`` registers (limit 60). The clock slew miss came from the spare
flops: free-running registers are few where the datapath is clock-gated,
and 14 spare flops had found their nearest free leaf net in two nets that
the tree had made for a lone register each, 7 spare flops on each, over
boxes of 60 x 38 and 56 x 84 um driven by a ``BUFx4f`` and a ``BUFx3``.
Commit a26044b runs ``repair_clock_nets -max_wire_length 40`` once more
after hanging the spare flops and before the balancing.

Build b5
~~~~~~~~

b5's folder took b4's results from synthesis to detailed placement, whose
content keys a26044b leaves unchanged, and ran the tree stage of a26044b
and everything after it. The tree stage read::

    53 spare flops on free leaf nets, the farthest 97.7 um from the nearest register on its net
    Inserted 10 buffers in 4 nets.
    clk leaf groups before balancing: 316.9 to 453.2 ps at SS, 182.4 to 270.9 ps at FF, over 571 leaf groups
    clk leaf groups after balancing: 441.7 to 482.1 ps at SS, 249.5 to 278.8 ps at FF, over 571 leaf groups

The buffered spare branches are now the latest leaf groups, 12 ps after
b4's latest, and the balancing follows them. The ECO stage read::

    func: setup -75.8 ps, hold -7.2 ps (-7.2 at FF); ECO applied, then setup 25.7 ps, hold -1.1 ps (-1.1 at FF)
    shift: setup 3515.3 ps, hold -1.1 ps (-1.1 at FF); ECO applied, then setup 3514.5 ps, hold 2.9 ps (2.9 at FF)

Each mode's round adds delay cells at the endpoints under 6 ps and routes
the touched nets again, and the route of the shift round moved the worst
FF hold to 2.9 ps, under the 5.6 ps goal; the stage makes one round a mode.
The views (flow key be1c3e2f) are committed in 7f4a96c, and
``check-boundary`` passes on the LEF.

r18
---

r18 ran ``make views`` and then ``make sign-off-run
SIGNOFF_FLAGS=--record`` on b5, with b5's views committed and
``signoff/pending`` holding no rows. Beside it and after it, each own step
ran as its own make target, not as one ``make signoff``. The sign-off
gave::

    SIGNOFF FAIL srsa (not signed off): 28 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, record
    fail slew/func/TT: 91.724 ps (at most 60), u_search.decode[1].power[10]$_DFF_P_/CLK; 7 of 5441 pins over
    fail slew/shift/TT: 91.724 ps (at most 60), u_search.decode[1].power[10]$_DFF_P_/CLK; 7 of 5441 pins over
    fail hold_slack_func_FF_ns: 0.002903 (at least 0.0056)
    fail hold_slack_shift_FF_ns: 0.002903 (at least 0.0056)

Every other check passed, the power goal among them at 57.381 mW, setup at
+20.0 ps (func, SS) and the rebuilt views. The seven slow clock pins lie
behind ``clock_pad_103``, an ``HB1xp67`` pad of the leaf balancing that
drives six search registers and ``spare_c06_flop_0`` over 14.9 x 7.6 um,
fed from ``clknet_leaf_69_clk_regs``. The hold miss is the ECO stage's single shift round
(above). ``signoff/pending`` lists the two goal misses.

The own steps (``runs/r18_own_checks.txt``): ``hold-cells`` (2,804, 288
on scan links), ``final-report``, ``read-views`` and its negatives,
``check-boundary`` and its negatives, ``check-final``, ``sram-hold``,
``check-spares`` and its negatives, ``spare-reach``, ``spare-picture``,
``scan-sim`` and its negatives, ``xprop`` and its negatives, and
``run-excerpt`` passed. ``check-clocks`` failed::

    FAIL  sram_clock   16 SRAM clocks of 16 computed, lead on their input registers -6.1 to 28.8 ps (0 to 60, aim 30 to 40), outside: {fast bank[0]} {fast bank[1]}

with skew 39.4 ps over the ``clk`` registers at SS and the registers'
clock arrival 439.0 to 478.4 ps (mean 461.0). ``check-negative`` was not
run on b5; it passed on b4.

``check-spares`` on b5::

    PASS  spare_area      86.47 um2, 1.44% of the logic (at most 1.50%)
    PASS  logic_area      6009.1 um2 (at most 6050.0): standard cells but spares, taps, fill and decap
    PASS  register_reach  49.5 um (at most 60.0) from u_membank.bank\[0\].we_q$_DFF_P_ to c45, 0 of 5464 registers farther, nearest complete cluster
    PASS  unit_reach      15.2 um (at most 20.0) from u_report.m_axis_tdata\[28\]$_DFF_P_ to c32, 0 of 990 registers farther, nearest complete cluster with a clk flop
    PASS  ring_reach      15.0 um (at most 20.0) from u_ring.in_data\[25\]$_DFF_P_ to c39, 0 of 198 registers farther, nearest complete cluster with a ring_clk flop and 8 delay cells

The field has 879 cells in 49 clusters (28 base, 14 in the search and the
report, 3 at the ring node, 4 shared by the report and the ring node), 53
flops and 140 delay cells. ``spare-reach`` gives the slack table that the
plan's Spare cells section now quotes. The picture is
``runs/r18_spares.png`` (macros in blue, cells in grey, spare cells in
red).

.. image:: r18_spares.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r17 (candidate c4b0772)
     - b4
     - b5 (r18)
   * - Setup, func, SS, TT, FF
     - +18.9, +166.0, +244.1 ps
     - +37.9, +178.7, +244.0 ps
     - +20.0, +172.6, +241.3 ps
   * - Hold, func and shift, SS, TT, FF
     - +10.3, +10.4, +7.6 ps
     - +25.7, +15.3, +7.4 ps
     - +31.0, +20.3, +2.9 ps
   * - Clock slew at TT
     - 28.5 ps
     - 122.6 ps (16 pins over 60)
     - 91.7 ps (7 pins over 60)
   * - Standard cells, cell area
     - 43,946, 6,108.8 um2
     - 43,481, 6,049.8 um2
     - 43,934, 6,095.6 um2
   * - Power (workload, TT), clock
     - 57.535, 4.15 mW
     - 57.259, 3.85 mW
     - 57.381, 3.95 mW
   * - Hold cells, on scan links (``hold-cells``)
     - 2,887, 274
     - 2,375, 283
     - 2,804, 288
   * - ``clk`` register arrival at SS, skew (``check-clocks``)
     - 461.3 to 499.7 ps, 38.4 ps
     - 401.4 to 460.8 ps, 59.4 ps
     - 439.0 to 478.4 ps, 39.4 ps
   * - Wire length, vias
     - 297,647 um, 419,350
     - 296,516 um, 417,805
     - 296,298 um, 420,199
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.42%
     - 0.39%, 0.51%
     - 0.38%, 0.67%

The spare flops off the root nets made the tree end earlier (b4) and took
0.28 mW off the workload power. Hanging 14 of them on two distant leaf
nets broke the clock slew limit (b4); buffering those wires (b5) moved the
latest leaf group 12 ps later, brought 0.12 mW of the saving back, and left
one weak balancing pad over its slew limit. The next build needs the
balancing's multi-sink pads to drive their groups within the slew limit,
and the ECO stage a second hold round or a margin that covers its reroute;
then a ``make signoff`` from a clean clone.

Not run in this round: ``check-negative`` on b5, a ``make signoff`` from a
clean clone, and any metal-only trial fix on the spare field.

