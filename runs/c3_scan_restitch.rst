Trial c3: scan chains stitched again by clock leaf net
======================================================

The trial ran on branch ``scan-restitch`` (fe54121), which did not land.
The change was written again on main as ``flow/scan_restitch.tcl`` (commit
7200fef) to the description below. From r10's placement, in trial t1
(``runs/t1_eco_hold.rst``), it gave 16 chains of 333 to 339 flops with 596
links across leaf nets, against c3's 334 to 338 and 595. Release 1.1
carries it.

In r10, 4,362 hold cells (9.8% of the cells) sat in the final database, and
2,200 of them on scan links. ``flow/scan_stitch.tcl`` stitches the 16 chains
by location after global placement, before the tree exists, so consecutive
flops often hang on different leaf nets. The scan link study
(``runs/r10_scan_links.txt``) found that links within one leaf net almost
never need a hold cell (2 of 1,704), while links across gated branches
almost always do (1,564 cells on 1,707 links).

Fix
---

``flow/scan_restitch.tcl``, sourced by ``flow/cts.tcl`` after the tree,
its balancing pads, the SRAM feeds and the ring clock mux, and before the
design and timing repair, stitches the chains again. Leaf groups run west to
east and are cut into 16 equal chains at group boundaries. Within a chain,
the clock gates of the west half run north and those of the east half back
south, each gate's leaves together. The ring node's 189 flops stay one
stretch at the turn of chain 15, behind the ``test_mode`` gates, and no chain
ends on a synchronizer's first stage. Each chain keeps its ports and port
buffers, and the table ``scan_chains.tsv`` is written again. The tree
stage's log::

    [INFO FLW-0200] scan chains by leaf net: 16 chains of 334 to 338 flops, links across leaf nets 3535 before and 595 after, 2 domain links, 1 buffers and 4 link gates of the old links removed

The study's 3,653 counted every link into the ring node as crossing, same
leaf or not. The old links left one buffer and four link gates without a
load, and the script removed them.

Run
---

``make signoff RUN=c3`` ran on branch ``scan-restitch`` at fe54121, with 8
threads, in a copy of the build folder of a clean run at 19c0eaf. That build
has r10's figures (the same 3,067 and 4,362 hold cells, 44,608 cells). The
flow started again at the tree stage and took 59 minutes to the GDS. Routing
ended with no violation and the ECO stage found nothing to repair in either
mode::

    gds                done      3558 s  func: setup 14.1 ps, hold 4.0 ps (4.0 at FF); ECO not needed shift: setup 3503.7 ps, hold 4.0 ps (4.0 at FF); ECO not needed
    sign-off-run       FAILED     919 s  SIGNOFF FAIL srsa (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every own step passed, ``scan-sim`` with 16 chains of 16 and no mismatch.

Hold cells by class (``make hold-cells``):

.. list-table::
   :header-rows: 1

   * - Class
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
     - 61
     - 53
     - 61
     - 53
   * - SRAM inputs
     - 70
     - 72
     - 95
     - 98
   * - Scan links (SI)
     - 1,179
     - 89
     - 2,200
     - 277
   * - Register to register
     - 360
     - 528
     - 606
     - 843
   * - Total
     - 3,067
     - 2,135
     - 4,362
     - 2,668
   * - Area
     - 313.0 um2
     - 217.9 um2
     - 445.1 um2
     - 272.2 um2

The study had estimated about 320 cells on the links at the final stage. The
register-to-register class grew by 237 cells. The report counts a cell in
the scan class whenever it also drives an SI pin, and r10 had 428 such
shared cells on its links outside the ring node, so part of the growth is a
change of class. We did not check how much. ``make scan-links`` on c3 (``runs/c3_scan_links.txt``)::

    kind                      links  held cells shared 12_cts
    same leaf net              4600    12    12      0      0
    other leaf, same gate       371   126   126     14      4
    other leaf, both ungated     63    30    30      2     10
    other gated branch          133    93    93      8     60
    into the ring node          189   188   941    201    940
    all but into the ring node  5184   278   278     25     90

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r10
     - c3
   * - Setup, func, SS
     - +13.2 ps
     - +14.1 ps
   * - Hold, func, SS and FF
     - +11.9 ps, +5.6 ps
     - +17.2 ps, +4.0 ps
   * - Hold, shift, SS and FF
     - +11.9 ps, +5.6 ps
     - +17.2 ps, +4.0 ps
   * - Setup, shift, SS
     - +3,547 ps
     - +3,515 ps
   * - Standard cells, cell area
     - 44,608, 6,171.2 um2
     - 42,941, 6,000.6 um2
   * - Utilization (``check-final``)
     - 56.4%
     - 55.9%
   * - Wire length
     - 296,917 um
     - 293,943 um
   * - Power at the workload, TT
     - 57.09 mW
     - 57.01 mW
   * - Buffers and delay cells on the chains (``check-final``)
     - 3,187
     - 1,270
   * - Clock skew at SS, SRAM clock lead (``check-clocks``)
     - 47.2 ps, 8.9 to 42.4 ps
     - 46.8 ps, 15.8 to 46.5 ps

The worst hold path at FF runs from ``u_membank.port[3].read_word[126]``
into ``u_sorter.gen_entry[3].beam[0]`` with 4.0 ps. In r10 it was another
register-to-register path with 5.6 ps.

Failed or not checked
---------------------

- ``rebuilt`` failed, as it must for a trial: the committed LEF and Liberty
  views are r10's.
- ``record`` failed on the cell area, 6,000.6 um2 against r10's recorded
  6,171.2 (within 123). The area fell with the hold cells. The record was
  not renewed, since this is not a release run.
- The 941 hold cells on the links into the ring node were not reduced. They
  also serve the ring node's data inputs, and the report counts them there.
- Sign-off's equivalence check runs with ``scan_en`` at 0 and does not compare
  ``scan_out``, so only ``scan-sim`` shows that the chains shift. No
  capture or fault run was made.
