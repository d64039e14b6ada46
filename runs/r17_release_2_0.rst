r17: make signoff for release 2.0 from an empty build
=====================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r17`` ran with 8 threads on a
clean clone of 0442943 beside the folder of the locked files, with
``build/`` linked to an empty folder. While its flow stages were running,
build b3 ran the same flow from global route (equal content keys) and
wrote the views, which 397bcb9 commits with documents. The clone was
fast-forwarded to 397bcb9 during r17's ECO stage, before its views step.
No flow stage reads anything that changed. The summary of ``make
signoff``::

    gds                done      7436 s  func: setup 17.9 ps, hold -2.9 ps (-2.2 at FF); ECO applied, then setup 17.9 ps, hold 3.7 ps (5.7 at FF) shift: setup 3463.6 ps, hold 3.7 ps (5.7 at FF); ECO applied, then setup 3475.9 ps, hold 7.6 ps (7.6 at FF)
    views              done       125 s
    sign-off-run       FAILED     731 s  SIGNOFF FAIL srsa (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, record
    run-excerpt        done         0 s
    hold-cells         done       132 s
    final-report       done         0 s
    read-views         done        92 s
    read-views-negative done       112 s
    check-boundary     done         0 s
    check-boundary-negative done         3 s
    check-final        done        12 s
    check-clocks       done        35 s
    sram-hold          done        22 s
    check-negative     FAILED     223 s
    check-spares       done        13 s
    check-spares-negative done       181 s
    spare-reach        done        32 s
    spare-picture      done         1 s
    scan-sim           done       106 s
    scan-sim-negative  done        95 s
    xprop              done        50 s
    xprop-negative     done        27 s

Every flow stage ran. Sign-off failed on one goal::

    FAIL  goals        16 of 17 items passed
            fail power_mw: 57.535 (at most 57.5)

Every own script passed, and every negative test but two cases of
``check-negative`` (``runs/r17_own_checks.txt``), both faults of the test
harness rather than of the checks. The SLVT copy tried to swap held spare
cells, which odb refuses::

    ERROR slvt_share: the mutation failed
    [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_c02_ao22_0

and the clock-skew copy came out unclean::

    UNCLEAN clk_skew: other verdicts changed: < sram_clock PASS > sram_clock FAIL

A copy is newer than the sign-off SPEF, so the clock check estimated its
wires while it read the SPEF for the reference, and every arrival moved by
about 35 ps. Release 2.0's SRAM leads at FF start at 8.2 ps (release 1.1:
12.3 ps), so the shift pushed three of them under zero. Commit 8f5edcf
skips held cells in the SLVT copy, turns the clock pad ahead of the report
count's gate into a delay cell for the skew copy (no new nets), and makes
reference and copies read the same SPEF. ``make check-negative`` on b3's
database, the same as r17's, then passed every case::

    ok slvt_share: slvt_share FAIL, other verdicts as on final_base
    ok clk_skew: clk_skew FAIL, other verdicts as on clock_base
    NEGATIVE TESTS PASS

``signoff run signoff/srsa.toml -j 8 --release`` on the same build, from
the clone at c4b0772, which commits ``runs/signoff.csv`` as ``--record``
wrote it and lists the power miss in ``signoff/pending``, gave::

    SIGNOFF FAIL srsa (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

with ``lock``, ``rebuilt``, ``faults`` (the planted ``decide`` mutant caught
by ``reset_core``) and ``record`` passing, and the power goal marked open.
Commit c4b0772 is the release 2.0 candidate, not signed off.

``runs/r17_release_lines.txt`` holds the summary and the verdict lines,
``runs/r17_signoff_excerpt.txt`` the sign-off run's verdicts and notes,
and ``runs/r17_run_excerpt.txt`` the worst paths and the global route's
congestion.

The merged design and its tests
-------------------------------

The RTL is release 1.1's with ECO 1's RTL patch applied, which equals the
locked RTL. The bench reads ``tests/cases`` again, whose expected reports
all carry bit 47, and its twelve runs pass (``bench`` 16 of 16 items).
Coverage is 100% of 525 lines and 187 branches. The random mutant draw
caught 28 of 30 and 16 of 20 in control logic; the six survivors are those
that run r03 found to have no effect at the pins. The planted fault
``limited_decide`` (the flag's set term without ``decide``) was caught by
bench run ``reset_core`` in the sign-off run's ``faults`` check, and
``make limited-term`` proves the term without ``fail`` equivalent at the
ports (k-induction at depth 3; the ``decide`` variant does not prove).

The spare field
---------------

``flow/spares.tcl`` placed 49 clusters after global placement: 28 on the
base grid with two delay cells, 15 in the search and the report with two,
3 at the ring node and 3 shared by the report and the ring node with eight.
``check-spares`` on the final database::

    PASS  spares          872 spare instances in 49 clusters, names off the pattern 0 (none), masters off the kind table 0 (none), unplaced 0 (none)
    PASS  spare_ties      pins off the convention 0 (none)
    PASS  spare_area      85.50 um2, 1.42% of the logic (at most 1.50%)
    PASS  logic_area      6023.3 um2 (at most 6050.0): standard cells but spares, taps, fill and decap
    PASS  complete        49 of 49 clusters hold every kind but delay, incomplete: none
    PASS  delay_cells     clusters with fewer than 2 delay cells, or fewer than 8 beside a ring_clk flop: 0 (none), 6 complete clusters with a ring_clk flop and at least 8, 46 with a clk flop
    PASS  register_reach  48.7 um (at most 60.0) from u_membank.bank\[3\].ce_q$_DFF_P_ to c46, 0 of 5464 registers farther, nearest complete cluster
    PASS  unit_reach      16.1 um (at most 20.0) from u_search.decode\[0\].power\[8\]$_DFF_P_ to c07, 0 of 990 registers farther, nearest complete cluster with a clk flop
    PASS  ring_reach      16.9 um (at most 20.0) from u_ring.in_data\[1\]$_DFF_P_ to c37, 0 of 198 registers farther, nearest complete cluster with a ring_clk flop and 8 delay cells
    spare checks PASS

The 872 spare cells draw 0.063 mW of the workload power (sign-off's
instance power), 0.062 mW of it in the 52 flops' clock pins.

.. list-table:: Spare cells by kind
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
   * - NAND2, NOR2, inverter (2 each a cluster)
     - 98 each
     - 5.72, 5.72, 4.29
   * - AOI22, OAI22, XOR2, XNOR2, AO22, BUFx4
     - 49 each
     - 4.29, 4.29, 6.43, 6.43, 6.43, 5.00
   * - SDFHx1
     - 52
     - 18.95
   * - HB4xp67
     - 134
     - 13.68
   * - tie cells (low, high)
     - 49 each
     - 2.14, 2.14
   * - all
     - 872
     - 85.50

Setup slack at SS of the endpoints a fix may touch (``make spare-reach``),
with the reach of a two-gate detour at the 10th percentile and the median
(one way, the slack less the 13.2 ps that the goal keeps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Least
     - 10th percentile
     - Median
     - Reach
   * - search
     - 840
     - 26.6 ps
     - 219.5 ps
     - 590.7 ps
     - 49, 129 um
   * - report
     - 139
     - 18.2 ps
     - 296.7 ps
     - 560.3 ps
     - 67, 123 um
   * - ring node
     - 183
     - 351.7 ps
     - 793.4 ps
     - 4,460.2 ps
     - 167 um, the die

Six endpoints (``m_axis_tlast`` and five ``decode`` power bits) have less
than the 37.6 ps that two spare gates need without any detour, and 28 have
less than the 108 ps that the grid's reach costs.

The picture is ``runs/r17_spares.png`` (``flow/spare_picture.py`` on the
final DEF): macros in blue, cells in grey, spare cells in red.

.. image:: r17_spares.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r15 (release 1.2)
     - r17 (release 2.0)
   * - Verdict of ``make signoff``
     - PASS
     - FAIL (power goal)
   * - Setup, func, SS, TT, FF
     - +15.1, +160.6, +239.4 ps
     - +18.9, +166.0, +244.1 ps
   * - Hold, func and shift, SS, TT, FF
     - +21.6, +16.7, +8.5 ps
     - +10.3, +10.4, +7.6 ps
   * - Setup, shift, SS, TT, FF
     - +3,525, +4,002, +4,266 ps
     - +3,467, +3,963, +4,237 ps
   * - Standard cells (placed), cell area
     - 42,948, 6,003.4 um2
     - 43,946, 6,108.8 um2
   * - Logic cell area without spares, spare area (``check-spares``)
     - 6,003.4 um2, none
     - 6,023.3 um2, 85.50 um2 (1.42%)
   * - Utilization
     - 55.91%
     - 56.25%
   * - Hold cells (``hold-cells``), on scan links
     - 2,670, 292
     - 2,887, 274
   * - Hold cells by class: ring data, ring SI, SRAM, scan, register
     - 1,397, 59, 84, 292, 838
     - 1,392, 90, 177, 274, 954
   * - Power (workload, TT), SRAMs, clock, spares
     - 57.02 mW, 43.95 mW
     - 57.535 mW, 43.95 mW, 4.15 mW, 0.063 mW
   * - Clock arrival at the ``clk`` registers, SS (``check-clocks``)
     - 384.5 to 426.7 ps (r13)
     - 461.3 to 499.7 ps
   * - Clock skew over the ``clk`` registers (``check-clocks``), SS and FF
     - 42.1, 26.5 ps
     - 38.4, 29.4 ps
   * - SRAM clock lead (``check-clocks``), SS and FF
     - 25.9 to 51.4, 12.3 to 25.0 ps
     - 25.4 to 40.4, 8.2 to 18.6 ps
   * - Clock slew at TT, port skew at SS
     - 24.0 ps, 16.8 ps
     - 28.5 ps, 19.1 ps
   * - Worst slew at SS, capacitance at FF
     - 264.9 ps, 19.0 fF
     - 264.4 ps, 17.2 fF
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.59%
     - 0.39%, 0.42%
   * - Wire length, vias
     - 293,971 um, 416,410
     - 297,647 um, 419,350
   * - Scan chains
     - 16 of 333 to 340
     - 16 of 336 to 342 (52 spare flops among them)

The ``clk`` tree ends about 75 ps later than release 1.2's, which costs
clock power and moved the hold picture: more hold cells on register and
SRAM inputs, fewer on scan links. The cause and the probe that measured it
are in ``runs/b_release_2_0_builds.rst``. The worst FF hold slack, +7.6 ps,
is above the goal of +5.6 ps, and setup at SS gained 3.8 ps.

What failed or went unchecked
-----------------------------

- The power goal failed by 0.035 mW (``signoff/pending``). One build was
  made; the next attempt hangs the spare flops on a nearby leaf net once
  the tree is built.
- The plan's aim of an insertion delay under half the period is missed
  (mean 483 ps at SS).
- The clone moved from 0442943 to 397bcb9 during the run (above), so the
  run is 397bcb9's flow and views on an empty build.
- No metal-only trial fix was made, so the field's use is derived, not
  shown (review rows R23, R28 to R30).
