Trial t1: leaf-net stitch on main, and an ECO that did not repair
==================================================================

Trial t1 ran ``make signoff RUN=t1`` at commit 7200fef, which brought the
leaf-net stitch onto main (``flow/scan_restitch.tcl``, sourced by the tree
stage) and raised the ECO stage's hold margin from 2 to 6 ps. It started in
a copy of r10's build folder, so synthesis and placement were r10's and the
flow began again at the tree stage, with 8 threads.

The tree stage's log::

    [INFO FLW-0200] scan chains by leaf net: 16 chains of 333 to 339 flops, ring node in chain 15, links across leaf nets 3535 before and 596 after, 2 domain links, 1 buffers and 4 link gates of the old links removed
    [INFO RSZ-0032] Inserted 1001 hold buffers.

Global route ended with setup +15.2 ps and hold +14.9 ps on its estimates.
The routed database had one endpoint under the new margin, at -0.1 ps, and
the ECO stage added nothing::

    [INFO FLW-0140] func, routed: setup 21.8 ps, hold -0.1 ps (-0.1 at FF)
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.094 |  -0.094 | u_membank.bank[2].u_sram.u_ram/we_in
        final |       0 |       0 |            0 |    +0.0% |   9.416 |   0.000 | u_corr.operand_a[14]$_DFF_P_/D
    [INFO FLW-0141] 0 nets with new guides

Diagnosis
---------

The miss is the write enable of SRAM bank 2, whose register sits on an early
leaf net (209.4 ps at FF) while the pair's SRAM clock arrives at 221.3 ps
through its feed and pads, and the SRAM asks 50 ps of hold. Its setup slack
at SS is 645.3 ps, so the 18 ps of setup that the repair keeps did not bind.
``global_route -start_incremental`` puts global route estimates on the nets,
and on those the repair read the pin at +9.4 ps, so it saw nothing left to
repair. The stage then routed the whole design again with nothing changed.
c3 had no endpoint under 6 ps, so this did not show there.

Fix
---

The ECO stage now times hold on the extracted parasitics before the
incremental route starts, and each endpoint under the margin gets a delay
cell at its pin with ``insert_buffer -load_pins`` (commit 442417f). The
cell is the smallest HB whose FF delay covers one and a half times the
shortfall, and only where the endpoint's setup slack keeps 18 ps after three
times that delay. With the fix, t1's ECO stage added one cell::

    [INFO FLW-0148] u_membank.bank[2].u_sram.u_ram/we_in: hold -0.1 ps, setup 645.3 ps, HB1xp67_ASAP7_75t_L added
    [INFO FLW-0141] 2 nets with new guides

The trial was stopped during that stage's detailed route, since run r12,
which had started from an empty build at 66527f3 and took the fix at the
ECO stage, had reached the same routed database (the same FLW-0140 and
FLW-0148 lines) and went on from there.
