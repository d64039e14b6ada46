Functional ECO 1
================

ECO 1 puts the spread-limited flag in report beat 0 bit 47 on the routed
release 1.1 database, and gives release 1.2. The frozen sources stay as they
are. Every change to them is a patch here, which ``eco/make_copy.sh`` (``make
eco-src``) applies to a copy in ``build/eco1/src``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco1_rtl.patch``
     - The flag register ``limited`` in the search, its result register
       ``result_limited`` and bit 47 of the report head
   * - ``eco1_model.patch``
     - The flag in the reference model, checked against the model's
       brute-force search in its self-test
   * - ``eco1_cases.patch``
     - The case generator's three new cases
   * - ``eco1_tb.patch``
     - The testbench reads the copy's cases, plays the new ones in its
       ``directed`` run and checks bit 47 by the interface document's rule
   * - ``make_copy.sh``
     - Builds the copy and its ``design.json``, and fails unless the
       committed ``eco1_*`` cases equal those that the patched generator
       writes
   * - ``eco1.tcl``, ``eco1_groute.tcl``, ``eco1_route.tcl``
     - The ECO on the database, the new registers' timing at global route,
       and the detailed route (the plan's Late changes section)
   * - ``eco1_picture.tcl``, ``eco1_picture.py``
     - Pictures of the ECO's final layout, and of the east edge with the new
       cells in red (from the final DEF)
   * - ``eco1_tests.mk``
     - The copy's make targets

Cases
-----

The ``eco1_*`` files in ``tests/cases`` are played only by the copy's
testbench. They are written by the generator and the model with both
patches applied (``eco/make_copy.sh --update``). In the copy the generator
also rewrites the expected reports of the other cases, whose bit 47 then
carries the flag.

.. list-table::
   :header-rows: 1

   * - Case
     - T, s
     - Users
     - Contents
   * - ``eco1_spread``
     - 8, 2
     - 3
     - Spread-limited users with bit 47 set. The spread ladder reports rank
       3. A user with no valid rank-4 combination and a rank-3 best that
       fails the spread test reports rank 2. Orthogonal ports at 1, 1/10,
       1/100 and 1/1000 of the largest power report rank 1.
   * - ``eco1_compatibility``
     - 15, 2
     - 2
     - Compatibility-limited users with bit 47 clear. Every beam of a port
       carries one Walsh code, and ports on the same code are incompatible
       at every T. The first user has no valid combination above rank 2, the
       second none at rank 4.
   * - ``eco1_alternate``
     - 8, 2
     - 6
     - The users above and an orthogonal rank-4 user back to back, so that
       bit 47 goes 1, 0, 1, 0, 1, 0 and must clear from one user to the next
