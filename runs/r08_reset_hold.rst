r08 follow-up: reset delay cells held, partial rebuild
======================================================

This is not a ``make signoff`` run. To try the fix for r08's only sign-off
miss within the session, the stages from shift to the final database were
run again at commit c2f544c, one script after another with 8 threads, from
r08's tree-stage database (``12_cts.odb``, copied from r08's build folder).
Only the shift stage's script differs from r08: it marks the two reset delay
cells do-not-touch.

Both delay cells were still ``HB4xp67_ASAP7_75t_R``, marked do-not-touch, on
the global-route database. Detailed routing ended with no violation, and
the ECO stage found nothing to repair (setup +32.5 ps, hold +4.3 ps on its
own extraction).

``signoff run signoff/srsa.toml -D flow=<that folder> --only slack`` then
passed every timing item; it failed only on the pending row that r08's miss
still holds. From its report:

.. list-table::
   :header-rows: 1

   * - Item
     - r08
     - Partial rebuild
   * - setup/func/SS
     - +31.1 ps
     - +32.5 ps
   * - hold/func/FF
     - +3.4 ps
     - +4.3 ps
   * - hold/shift/SS
     - +13.0 ps (``ring_rst_n``)
     - +13.5 ps (``scan_in[5]``)
   * - hold/shift/FF
     - -6.0 ps (``ring_rst_n``)
     - +2.8 ps (``scan_in[4]``)

No other check was run on this database: no GDS was streamed, and DRC, LVS,
routing, the electrical checks and the own steps were not run. The pending
row for shift hold stays until a whole ``make signoff`` shows the same.
