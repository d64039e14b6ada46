Trials e1a to e1f: detailed route of ECO 1
==========================================

ECO 1 adds eight cells to release 1.1's final database and touches 21 nets
(``eco/eco1.tcl``). The plan was to route those 21 nets alone. The trials ran
on run r13's database (commit d131200), from one ``eco1_placed.odb``, with
8 threads unless the table says otherwise. The first four decided that the
ECO routes every signal wire again (e1d). Trials e1e and e1f found the
cause and route the touched nets alone.

What the router read
--------------------

Loaded on its own, release 1.1's routed database reads violations in the
detailed router that its routing session never reported. ``drt::check_drc``
on r13's ``16_eco.odb``, in a session of its own, listed 544:

.. code-block:: text

     358 Lef58EolKeepOut     (M2 204, M3 133, M4 18, M5 3)
     103 Metal Spacing       (M1 5, M2 63, M3 31, M4 3, M5 1)
      36 Corner Spacing      (M2 13, M3 17, M4 6)
      33 Lef58SpacingEndOfLine
      13 Min Width           (M2 2, M3 11)
       1 Short               (M4)

Many are notches on one net, such as ``_31639_``, whose 36 nm M2 segment
joins two via landings 8 nm apart (DEF: ``NEW M2 ( 10377 39879 ) ( 10413 * )``
between two ``VIA23``). r13's routing session ended with no violation
(``DRT-0199 Number of violations = 0``), and sign-off's deck passed the GDS,
so these are the router's reading of the stored routes and not a sign-off
finding. The Cause section below explains them.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Route
     - Router's lines
     - Outcome
   * - e1a
     - touched nets, default iterations
     - iteration 0: ``Number of violations = 628``; iteration 1: 556, each
       a sweep of the whole die of 8 to 10 minutes at 16 to 19 GB; in
       iteration 2 ``DRT-1231 Pin u_sorter.gen_port[2].power[97]$_DFF_P_/SI
       does not have access point``, on a net that the ECO did not touch
     - stopped; the first attempt was also ended by the kernel's OOM killer
       (24.9 GB) while two checks ran beside it
   * - e1b
     - touched nets, iterations 0 and 1 (``-droute_end_iter 1``)
     - ``556 violations in the router's report, 14 of them on touched
       nets``, among them ``Short srcs: net:_06210_ net:_15822_`` and
       ``Short srcs: net:clknet_3_4__leaf_u_search.result_clock
       inst:u_search.result_limited$_DFF_P_``
     - rejected
   * - e1c
     - touched nets, iteration 0 only, then the nets of every violation on
       a touched net routed again
     - round 1: 628 violations, 86 on touched nets; round 2: 1,256, 172 on
       touched nets
     - diverged, stopped
   * - e1d
     - every signal wire from the guides, as the release ECO stage does
     - 8,327, 991, 503, 3 and 0 violations, 32.5 minutes, peak 18.4 GB
     - clean; taken in release 1.2's first candidate (423d915, run r14)
   * - e1e
     - touched nets, default iterations, with the tree's non-default rule
       taken off the 167 untouched root nets (6 threads)
     - 96, 17, 8 and 0 violations, 16.8 minutes, peak 17.7 GB; 194 nets
       with changed wires, 167 of them the root nets
     - clean, but every root net was written back at the default width
   * - e1f
     - as e1e, with the root nets' stored wires put back after the route
       (8 threads, ``make eco``)
     - 96, 17, 8 and 0 violations, 11.9 minutes, peak 18.3 GB; 27 nets
       with changed wires, 6 of them untouched by the ECO
     - clean; taken

In e1a to e1c the router swept the whole die in every iteration, because
the violations it read lay all over it, and its windows around them also
took the touched nets' neighbours. Limiting the iterations left the touched
nets unfinished (e1b), and routing more nets again each round added
violations faster than it cleared them (e1c).

Cause
-----

Two different effects were mixed in the 544 markers above.

``drt::check_drc`` cuts the die into fixed tiles of 7 by 7 global-route
cells (3.99 um here) and misreads metal that crosses a tile edge. A probe
on the flow's stock ``gcd`` design for ASAP7 gave the same picture: its
clean route read 5 markers, all within 30 nm of a tile edge, the same in
the routing session as after loading, and none once the global-route grid
was shifted by half a cell in a scratch session. The stored wires hold the
metal that such a marker says is missing. These markers are a fault of the
check, not of the routes, and the router's own iterations do not see them.

What the router does see, once the database is loaded again, is spacing at
the M1 pin access of the clock tree's root nets, which carry the tree's
non-default rule (double spacing). ``gcd``'s incremental route read 4 such
markers on ``clknet_0_clk`` (``Metal Spacing`` between the net and its own
buffers' pins), and none with the rule taken off that net. In e1c's second
round, 1,078 of the 1,256 markers named a clock net, 970 of them
``Metal Spacing`` on M1 and M2. The routing session had accepted these
shapes, and sign-off's deck passes them. Each marker opens a window, so the
router reroutes around every root net of the die.

Fix
---

``eco/eco1_route.tcl`` takes out the wires of the touched nets only. It
takes the rule off every untouched net that has one (167 root nets) for the
route, and keeps a copy of each one's wire in the net's global-wire slot.
The router writes those nets back at the default width (``TAPER`` on every
segment in e1e), so afterwards each one gets its rule and its kept wire
back. The script stops with FLW-0358 if a root net's centre lines, vias or
pins differ from the kept ones, since such a net would have been routed
without its spacing. A scratch session showed that the comparison tells a
moved wire from the kept one (another root net's wire put in place:
unequal; the kept wire put back: equal). FLW-0359 stops the script if any
violation is left on a net that the ECO did not touch.

In e1f, 21 touched nets and 6 neighbours changed their wires (``_01163_``,
``_08822_``, ``net3118``, ``_15811_``, ``result_sum[22]``,
``delaynet_19_clk``). The 167 root nets came back with their stored wires.
The ECO stage then read func setup +19.1 ps and hold +8.5 ps at FF, and
shift hold +8.5 ps, so it did not repair and the route stood. A sign-off
run of ``srsa_eco1`` on e1f's database read ``nets_rerouted`` 26 (goal 500),
``frozen`` 7 of 7, and failed only on the pending row that it no longer
needed. ``ECO_ROUTE_NDR=keep`` with ``ECO_ROUTE_ITERATIONS`` and
``ECO_ROUTE_ROUNDS`` repeats e1a to e1c, and ``ECO_ROUTE_SCOPE=all`` repeats
e1d.

Sign-off's routing check holds nets with a non-default rule to the LEF's
spacing, not to that rule's (its own note), so nothing there judges the
root nets' double spacing against the six rerouted neighbours and the new
wires. During e1f's route the root nets had no rule, so the router also
held the new wires to the LEF's spacing only. ``drt::check_drc`` on e1f's
routed database, with the rules back on (1.9 minutes, 28 GB), listed 540
markers. Every one lies within 40 nm of a tile edge, and none names one of
the 27 changed nets or a new cell.
