r19: release 2.0, signed off
============================

Run r18 (``runs/r18_release_2_0.rst``) left release 2.0 with three misses
on build b5: clock slew at TT at seven pins behind one balancing pad, the
FF hold goal at +2.9 ps after the ECO stage's single round, and our clock
check's SRAM lead under zero at FF for banks 0 and 1. This round mended the
three in the flow, built the layout again (build b6, then the clean clone
of run r19), and signed it off. The RTL is 39cde55's, with the ring node's
read fix (review R33); nothing in ``rtl/`` changed in this round.

What changed since r18
----------------------

- ``flow/clock_balance.tcl`` (7583771): a balancing pad between a tree cell
  and the registers that it drives itself ends in a ``BUFx2`` (``BUFx4``
  above eight registers) when it drives more than one, with delay cells
  ahead of it for the rest of the delay. In b5, ``clock_pad_103`` was an
  ``HB1xp67`` alone on seven clock pins.
- ``flow/clock_trim.tcl`` (7583771): the SRAM pairs are padded to the
  plan's lead of 35 ps at global route, where it was 15 ps.
- ``flow/eco.tcl`` (50ee336): the stage makes up to three rounds while a
  miss is left, routes only the touched nets, and takes the non-default
  rule off the untouched nets that carry one for that route, putting their
  stored wires back after it (release 1.2's ECO route, trial e1f). Should
  the route leave a violation or move a rule net, every signal wire is
  routed again from the guides as before. The hold margin is 8 ps (was 6).
- ``flow/groute_end.tcl`` (50ee336): where an incremental global route
  leaves overflow, every net is routed globally again with 30 congestion
  iterations (used by the global route stage, its shift pass and the ECO
  stage).

Trials e2a and e2b: the ECO route on b5
---------------------------------------

Both ran ``ECO_MODE=func`` of the new stage on b5's ``15_routed.odb`` in a
scratch folder, 8 threads.

- e2a, the touched nets routed with the rule nets as they were: 8 delay
  cells and the setup repair touched 20 nets, and the detailed route read
  587 violations after iteration 0 and still 579 at 60% of iteration 1,
  sweeping the whole die as in trials e1a to e1c. Stopped.
- e2b, with the rule off the 168 untouched rule nets for the route: 17
  violations after iteration 0, then 0, about 20 minutes in all::

      func: setup -75.8 ps, hold -7.2 ps (-7.2 at FF); ECO round 1 applied, then setup 19.8 ps, hold 8.2 ps (8.2 at FF)
      shift: setup 3511.8 ps, hold 8.2 ps (8.2 at FF); ECO not needed

  b5's own ECO stage, which routed every signal wire again, had ended at
  +25.7 ps and -1.1 ps from the same database in about 50 minutes.

Build b6
--------

b6 ran in a working clone with an empty build folder. It took b5's
results from synthesis to detailed placement, with b5's content keys,
which 7583771 leaves unchanged, and ran 7583771's tree and trim stages.
Its global route stage then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

A scratch copy of the stage with ``-allow_congestion`` showed why: after
the hold repair (235 buffers), the incremental route left one M2 global
route cell one track over (``Total ... 1 / 0 / 1``), and the incremental
router runs no overflow iterations. With 50ee336 (``flow/groute_end.tcl``)
b6 went on from the global route stage through the views. Its views
(flow key 3ee12694) are committed in 6453cb1, and ``make sign-off-run`` on
b6, without ``--record``, gave::

    SIGNOFF PASS srsa: 31 passed; not applicable: frozen, antenna, levels

``check-clocks`` on b6 passed with SRAM leads of 8.7 to 51.9 ps. b6's
other own steps were not run; r19 ran them all.

r19
---

r19 is ``make signoff SIGNOFF_FLAGS=--record RUN=r19`` on a clean clone
of 50ee336 with ``build/`` linked to an empty folder, 8 threads. During
its ECO stage the clone was fast-forwarded to d319c8d, which adds b6's
views (6453cb1), ECO 1's retired scripts under ``eco/eco1/`` (36a2a84)
and ``signoff/pending`` without rows (d319c8d). No file that a flow stage
reads changed, so every stage kept its content key, and the views step
wrote views equal to the committed ones (sign-off's ``rebuilt`` check).
Its summary (``runs/r19_own_checks.txt``)::

    gds                done      4887 s  func: setup -67.9 ps, hold 6.3 ps (6.3 at FF); ECO round 1 applied, then setup 28.4 ps, hold 10.0 ps (10.0 at FF) shift: setup 3508.5 ps, hold 10.0 ps (10.0 at FF); ECO not needed
    views              done       187 s
    sign-off-run       done      1010 s  SIGNOFF PASS srsa: 30 passed; not applicable: frozen, antenna, levels, record

and every own script and negative test after it passed. With r19's
``runs/signoff.csv`` committed (cabdc37) and the clone fast-forwarded to
it, ``signoff run signoff/srsa.toml -j 8 --release`` on the same build,
with ``--out`` to a folder of its own while the own steps still read the
first run's folder, gave::

    SIGNOFF PASS srsa: 31 passed; not applicable: frozen, antenna, levels

The clone was then fast-forwarded to 7e2379c, which adds this record,
and the same ``--release`` run gave the same line again. The verdict lines
of the runs are in ``runs/release_2.0.txt``.

The stages on the way
~~~~~~~~~~~~~~~~~~~~~

The tree stage (build log ``12_cts.log``)::

    53 spare flop clocks off the root nets
    53 spare flops on free leaf nets, the farthest 97.7 um from the nearest register on its net
    clk leaf groups before balancing: 316.9 to 453.2 ps at SS, 182.4 to 270.9 ps at FF, over 571 leaf groups
    clk leaf groups after balancing: 441.7 to 460.2 ps at SS, 249.5 to 271.3 ps at FF, over 571 leaf groups

b5's balancing had ended at 482.1 ps, 22 ps later, at the group behind the
weak pad. The trim stage read 477.7 to 499.9 ps after its two passes and
left SRAM leads of 35.1 to 49.2 ps on the routed estimate (pads on three
of the four pairs). The global route stage's incremental route left
overflow once more and routed every net again (FLW-0230), which ended
without overflow; the repair then read +15.6 ps of setup and +12.7 ps of
hold. The detailed route read 8,288, 939, 592, 5 and 0 violations. The
ECO stage's func round added three ``HB1xp67`` and, with the setup repair,
touched 14 nets; shift needed no round.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r18 (b5)
   * - Setup at SS, func
     - +28.4 ps
     - +20.0 ps
   * - Hold at SS, TT, FF (both modes)
     - +18.1, +15.7, +10.0 ps
     - +31.0, +20.3, +2.9 ps
   * - Clock slew at TT
     - 32.6 ps (limit 60)
     - 91.7 ps
   * - Port skew, ``clk`` at SS
     - 17.2 ps (limit 47.1)
     - 14.7 ps
   * - Slew, capacitance
     - 281.5 ps at SS (limit 320), 18.5 fF at FF (limit 23.0)
     - 269.8 ps, 18.4 fF
   * - Workload power
     - 57.362 mW (goal 57.5), 43.95 mW of it in the SRAMs
     - 57.381 mW
   * - Cell area, placed cells
     - 6,075.7 um2, 43,729
     - 6,095.6 um2, 43,934
   * - Utilization
     - 56.1%
     - 56.2%
   * - Static IR drop
     - 0.40% VDD, 0.67% VSS
     - 0.38%, 0.67%
   * - Mutants
     - 28 of 30, 16 of 20 (the survivors of r03)
     - the same

The worst setup path runs from ``u_corr.tag_subband[11]`` into the
correlator's imaginary tree, the worst FF hold from the sorter into
``u_search.decode[1].power[30]``. ``runs/r19_run_excerpt.txt`` gives both
paths and the global route's congestion.

Own steps
~~~~~~~~~

All in r19's ``make signoff`` (``runs/r19_own_checks.txt``):

- ``hold-cells``: 2,625 hold cells, 296 on scan links (at most 3,000 and
  300); r18 had 2,804 and 288. The SRAM inputs carry 80 of them, where
  b5's final database had 213, since the trim now keeps the planned lead.
- ``check-clocks``: skew 47.0 ps over the ``clk`` registers at SS (at most
  60), arrival 428.7 to 475.6 ps (mean 456.0); SRAM leads 36.5 to 51.9 ps
  at SS and 8.7 to 22.1 ps at FF, inside 0 to 60.
- ``sram-hold``: worst 10.8 ps at the SRAM inputs at FF, no pin failing.
- ``check-final``: utilization 56.1%, SLVT 16.1%, 16 chains of 337 to 341
  flops with 5,376 functional and 53 spare flops, bit slices 100%.
- ``check-spares``: 879 cells in 49 clusters, spare area 86.47 um2 (1.44%
  of a logic area of 5,989.2 um2), reach 15.2, 15.0 and 49.5 um.
- ``spare-reach``: search 74.8, 308.0 and 598.4 ps (least, 10th
  percentile, median), report 93.0, 206.1 and 501.7 ps, ring node 466.0,
  785.7 and 4,457.8 ps; 29 endpoints under 150 ps, nine under 108 ps.
- ``read-views``, ``check-boundary``, ``scan-sim``, ``xprop`` and every
  negative test passed.

The pictures are ``runs/r19_final.png`` (the flow's final layout) and
``runs/r19_spares.png`` (macros in blue, cells in grey, spare cells in
red).

.. image:: r19_spares.png

Left open
~~~~~~~~~

- ``flow/eco.tcl`` numbers four of its new messages FLW-0150 to FLW-0153,
  which ``flow/final.tcl`` also uses. The logs name their stage, so the
  messages stay apart, but the numbers should be unique; changing them now
  would change the ECO stage's key and the signed-off views.
- The detailed route comes out 68 ps short of setup at SS (-67.9 ps, from
  +15.6 ps at global route) and the ECO stage repairs it; the loss was not
  traced in this round.
- Hold cells on scan links stand at 296 against the bound of 300.
