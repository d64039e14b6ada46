Hold cells of r10 and c3 by every endpoint they serve
=====================================================

Trial c3 (``runs/c3_scan_restitch.rst``) counted 843 register-to-register
hold cells against r10's 606. That report puts each cell in the first class
its fanout reaches, with scan links ahead of registers, so a cell on a flop's
output that served an SI link and some D pins counted as scan in r10. Once
the link moved, the same cell counted as register to register.

``flow/report_hold_cells.tcl`` now adds a second table, which counts each
cell under every class it reaches, and writes
``report/hold_endpoints_<stage>.txt`` with the hold cells in the fan-in of
every endpoint. We ran it on the tree and final databases of both builds
(r10's folder from its clean run, c3's from its trial).

Every class served
------------------

.. list-table::
   :header-rows: 1

   * - Cells serving
     - r10 tree
     - c3 tree
     - r10 final
     - c3 final
   * - Ring node, data
     - 1,397
     - 1,393
     - 1,400
     - 1,397
   * - Ring node, SI
     - 942
     - 940
     - 942
     - 941
   * - SRAM inputs
     - 70
     - 72
     - 95
     - 98
   * - Scan links (SI)
     - 1,183
     - 90
     - 2,210
     - 278
   * - Register endpoints
     - 668
     - 534
     - 1,049
     - 869
   * - Scan links and register endpoints
     - 308
     - 6
     - 441
     - 24
   * - Register endpoints only
     - 360
     - 528
     - 606
     - 843

Counted by every endpoint, c3 has fewer cells on register endpoints than
r10 (869 against 1,049). The growth of the first-match class is the 441
shared cells of r10 that lost their scan link.

Endpoint by endpoint
--------------------

In the final database c3 has hold cells on 1,245 register endpoints (1,215 D
pins and 30 clock gate enables). 1,209 of them had at least as many cells in
r10, 531 of those with some of r10's cells counted as scan. 18 had no cell in
r10 and 18 had fewer, 36 cells more in all. Of c3's 843 first-match
register cells, 440 sit only on endpoints that r10 served with as many cells
(change of class), 365 on endpoints served alike with no scan share, and 38
touch an endpoint that had fewer (24) or none (14). One cell, ``hold6585``
before ``u_report.reports[3]``, serves 14 of the 36. So the real growth is 20
to 38 cells, added mostly by the global route stage's repair (15 ps margin)
and the rest by the tree stage's (10 ps).

Cause
-----

We timed the 36 grown endpoints and 36 unchanged ones at FF with
``report_checks -path_delay min -format full_clock_expanded`` on the tree
database, the trimmed database that global route repairs (global route
estimate) and the final one (its SPEF). For the 23 whose worst hold path
passes the new cell (r10 / c3, ps):

.. list-table::
   :header-rows: 1

   * - Database
     - Skew less CRPR
     - Data path without hold cells
     - Slack without hold cells
   * - Tree
     - 23.6 / 23.6
     - 50.7 / 47.6
     - 15.1 / 11.9
   * - Trimmed, global route estimate
     - 20.1 / 20.8
     - 52.6 / 49.3
     - 20.5 / 16.3
   * - Final
     - 18.4 / 19.9
     - 49.7 / 47.3
     - 19.3 / 15.3

The skew is the same within 1.5 ps, and the control endpoints match between
the builds. The data paths are 2.4 to 3.3 ps faster in c3. In r10 several
launch flops drove a scan_out port buffer or a distant SI pin from QN over a
long wire, which slowed their functional fanout too. In c3 they drive a
nearby SI pin::

    u_membank.rd_data_b[0] QN net: r10 output3523/A over 49.5 um, c3 an SI link of 1.5 um

    r10:  48.1  266.7 ^ u_membank.rd_data_b[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          22.1  289.1 v _43298_/Y (INVx1_ASAP7_75t_R)      slack 38.1
    c3:   30.6  249.2 ^ u_membank.rd_data_b[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          13.1  262.5 v _43298_/Y (INVx1_ASAP7_75t_R)      slack 10.7, hold cell added

Seven endpoints (``u_corr.operand_a``, ``u_power.stage2_beam[2]``,
``u_power.stage2_port[0]``) read 15.1 to 16.4 ps at the global route
estimate in r10 and 13.7 to 14.9 in c3, on either side of the 15 ps margin,
with the same skew. One case is on the clock side: in r10 a tree pad
(``clock_pad_377``) delayed ``u_report.reports[3]`` by 10 ps, and c3's tree
has no pad there, so ``hold6585`` was added.

The real growth therefore comes from data paths that the new order makes
faster, not from skew between the leaf groups that the order joins or from
the tree pads, and it costs 20 to 38 cells. We left it in place: each of
those cells answers a hold miss at the repair margin. At the final stage
they read 43 to 56 ps of hold slack with the cell, against 11 to 25 ps in r10
without one, so they belong to the surplus that ``make hold-surplus`` lists.

The per-endpoint comparison and the path timing were made by one-off
scripts that are not in the repository. ``make hold-cells`` now fails the
final database above 3,000 hold cells or 300 on scan links. On r10's final
database it stopped with::

    [ERROR FLW-0211] 17_final.odb: 4362 hold cells, limit 3000; 2200 hold cells on scan links (SI), limit 300

and on c3's it passed (2,668 and 277).
