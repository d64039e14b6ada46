r05: second pass, port buffers and the scan enable tree
=======================================================

The second run to routing carried the fixes of r04 for ports and
``scan_en`` (commit b838eba) in a build folder of its own. Routing ended with
no violation and the ECO stage, reading OpenRCX parasitics, found setup at
-32.0 ps. Its repair rerouted 11 nets and reached +25.3 ps of setup and
+4.1 ps of hold, but it had kept every existing cell locked, so an upsized
cell overlapped its neighbour and the fill stage stopped on ``DPL-0005``.
Only cells whose master is unchanged are locked since commit 1004c1b. The
ECO's detailed routing took 31 minutes for the 11 nets, as long as the
first routing.

The hold buffers of global route and their legalization had taken setup
from +6.6 ps to -26.7 ps there. Global route now repairs setup once more
after hold (commit 8696e4c).

To see the rest, the routed database before the ECO was filled, streamed
and signed off (``signoff run ... -D flow=...``, 13 min on 6 cores). With
the patches kept, ``routing`` passed (no router marker), and the deck found
no marker beyond the stock ones on its 69 windows. What failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause, fix
   * - ``slack`` setup/func/SS
     - -32.0 ps, 18 endpoints
     - The ECO's repair, not applied here
   * - ``slack`` hold/shift
     - -5.9 ps, ``rst_n`` to ``u_reset_sync_core.sync_first``
     - The reset pin's port buffer feeds the synchronizer directly. A delay
       cell after each reset pin's buffer in the shift stage (423b052).
   * - ``electrical`` slew
     - 19 to 26 pins at up to 352 ps (limit 320)
     - Delay cells and ``test_mode`` loads with long wires. ``repair_design``
       with a 20% slew margin in the shift stage and in a second round at
       global route (423b052).
   * - ``clocks`` slew at TT
     - 85.3 ps on 30 pins (limit 60)
     - The same far leaf buffer as in r04: this pass was built before the
       tree stage's clock wire repair.
   * - ``drc``/``lvs`` gds/wires
     - one M2 wire at 152.758, 11.763 um
     - A lone segment of 3 nm with no extension at one end,
       ``NEW M2 ( 152757 11763 0 ) ( 152760 * )``, which KLayout draws
       short. ``flow/def_for_stream.py`` writes such a segment as the
       rectangle that it draws (423b052). Checked on this DEF with KLayout:
       the four places found are all covered.

Everything else passed, the functional hold at every corner and the
crossings, equivalence, gate simulation (24 runs), bench, coverage, power
and IR drop among them.
