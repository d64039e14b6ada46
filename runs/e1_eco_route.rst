Trials e1a to e1d: detailed route of ECO 1
==========================================

ECO 1 adds eight cells to release 1.1's final database and touches 21 nets
(``eco/eco1.tcl``). The plan was to route those 21 nets alone. The trials ran
on run r13's database (commit d131200) with 8 threads, from one
``eco1_placed.odb``, and decided that the ECO routes every signal wire again
instead.

Cause
-----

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
finding. We did not find why the stored routes read differently. Any
detailed route on this database starts from them.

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
     - clean; taken

The router sweeps the whole die in every iteration, because the stored
violations lie all over it, and its windows around them also take the
touched nets' neighbours. Limiting the iterations leaves the touched nets
unfinished (e1b), and routing more nets again each round adds violations
faster than it clears them (e1c).

Fix
---

``eco/eco1_route.tcl`` takes out every signal wire and routes the die again
from the guides, which the incremental global route kept for the untouched
nets. Its wire count against the start database gives 15,979 nets whose
wires changed, 15,958 of them untouched by the ECO. ECO 1's goal of at most
500 rerouted nets is therefore missed, and stands in ``signoff/pending``
with sign-off's figure. ``ECO_ROUTE_SCOPE=touched`` with
``ECO_ROUTE_ITERATIONS`` and ``ECO_ROUTE_ROUNDS`` repeats e1a to e1c.

What was not tried: routing the 21 nets by hand-placed wires, a router
other than OpenROAD's, and finding why the stored routes read differently.
