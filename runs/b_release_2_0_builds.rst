b1 to b3, r16: first builds of release 2.0
==========================================

These builds brought the spare field and the merged sources through the
flow before the signing run r17. Builds b1 to b3 ran in the working copy's
build folder (8 threads), r16 in a clean clone. Each later one started from
the stages that its change touched.

b1: spare flops held too early
------------------------------

The first spare stage (commit c723d10, 46 clusters) held the spare flops
right after the scan restitch. The tree stage's hold repair then found 978
endpoints with hold misses, the worst a ring SI pin at -202.2 ps, and
stopped on a ring spare flop's own scan link::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'spare_c38_flop_0/QN'.

A ring spare flop's scan link carries ``ring_clk``'s 200 ps hold
uncertainty in the functional mode, and the repair buffers such a link at
the driver's output, which a held instance refuses. The independent review
of the plan's spare section found the same case (review table, R22) and
several more. Commit 0c69403 holds the spare flops in the final stage,
gives the ring clusters eight delay cells and the rest two, adds clusters
shared by the report and the ring node, and sets the spares FIRM after the
first legalization.

b2 and r16: boundary over release 1.2's
---------------------------------------

b2 (0c69403's flow, 49 clusters, 872 spare cells, 85.5 um2) ran through
the views. The tree stage and every later stage passed, and the ECO stage
ended as follows::

    func: setup 18.7 ps, hold -5.9 ps (-3.7 at FF); ECO applied, then setup 17.7 ps, hold 6.5 ps (6.5 at FF)
    shift: setup 3473.9 ps, hold 6.5 ps (6.5 at FF); ECO not needed

On its final database ``check-spares`` passed every verdict: spare area
85.50 um2 (1.42% of the logic's 6,023.2 um2), 49 complete clusters, reach
48.7 um for every register (bound 60), 16.1 um for the search and report
(bound 20) and 16.9 um for the ring node (bound 20). The boundary check
failed on its LEF::

    differs: obstruction on SLVTP 0 0 226 140.837 (release 1.2: 0 0 226 140.729)
    FAIL boundary: 15 differences

The LEF writer obstructs every layer up to the highest shape drawn, and a
net (``net2267``, M3 at x = 119 um) ran in the strip above the core to
140.823 um. In release 1.1 the highest wire ended at 140.715 um, which set
the 140.729 um that the top level expects. Commit 0442943 blocks every
signal layer above 140.729 um in the routing stages, takes the blockages
out in the final stage, and puts a marker in the die margin when the LEF is
written, so that the obstructions end at that line whatever the highest
wire below it.

r16 was ``make signoff SIGNOFF_FLAGS=--record RUN=r16`` on a clean clone of
b8693cb, whose flow stages were b2's (equal content keys). It repeated b2's
figures stage by stage (``func, routed: setup 18.7 ps, hold -5.9 ps``) and
was stopped in its ECO stage once b2 had shown the boundary miss, also to
free memory for r17's route.

The spare flops and the clock tree
----------------------------------

b2 showed the ``clk`` tree about 75 ps later than release 1.1's. Before
balancing, the leaf groups spread from 314.7 to 475.1 ps at SS (r15: 307.5
to 402.0 ps), and balancing brings every group up to the latest, so after
the trim stage they end at 505.8 to 529.0 ps (r15: 429.0 to 449.3 ps). A
probe of the tree stage on b2's placed database with the spare flops'
clock pins taken off the root net read 309.3 to 426.9 ps before balancing.
So the 46 spare flops hung on the ungated root net before the tree account
for about 48 ps of the latest group's lateness: the tree builder reaches
out to clusters in the pin channels and at the strip's ends with long
branches, and balancing pays for them everywhere. The rest, about 25 ps,
was not traced. The port budgets follow the tree, so timing holds, but the
plan's aim of an insertion delay under half the period is missed and the
models' clock-to-output grows by as much. Hanging each spare flop on the
nearest free-running leaf net once the tree is built would keep them off
the tree builder. It was not tried, since it needs a whole new build.

b3: the boundary fix
--------------------

b3 ran 0442943's flow from global route on b2's tree. Global route kept
the same figures (no overflow, setup -56.1 ps before repair as in b2), and
the detailed route ended clean. Its views were committed for r17, whose
flow stages are the same (equal content keys).

Its ECO stage ended as follows::

    func: setup 17.9 ps, hold -2.9 ps (-2.2 at FF); ECO applied, then setup 17.9 ps, hold 3.7 ps (5.7 at FF)
    shift: setup 3463.6 ps, hold 3.7 ps (5.7 at FF); ECO applied, then setup 3475.9 ps, hold 7.6 ps (7.6 at FF)

and its LEF passed the boundary check::

    PASS boundary: build/flow/views/srsa.lef against views/release_1.2/srsa.lef: 337 pins, 377 pin rectangles, obstructions on 15 layers

A sign-off run on b3's database (``signoff run signoff/srsa.toml -j 4``)
passed every check but ``goals``, which failed on the workload power
alone: 57.535 mW against 57.5. Setup at SS was +18.9 ps and hold at FF
+7.6 ps. r17 then gave the same figures from an empty build.
