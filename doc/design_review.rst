Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. A second reading of the plan against the
requirements found four more cases (R10 to R13), and ECO 1 two more (R14
and R15). Release 2.0's work order was checked before it was issued (R16 to
R20), the mutant work on the spread-limited flag added R21, and one
independent review of the plan's spare section, by a reader given the
requirements and the plan, found R22 to R32. A probe of the register reads
around a core reset, after release 2.0, found R33. Each row gives the failing
case, its severity, the fix, and the test or run that covers it. The status
column says what has been run on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 22 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - Sorter entries and per-rank bests had no empty state. An all-zero
       user never loaded a best, a port with beam 1 at power 5 and the rest at
       0 never took beam 0, and a user with no compatible pair was reported
       as rank 4 with no beams.
     - Valid bits on sorter entries and found bits on the bests, cleared per
       port and per search. An empty entry takes any beam. Ranks never found
       are skipped.
     - Bench run ``directed`` with the cases zero (rank 4, code 194),
       beam1 (candidates 1, 0, 2, 3), const1000 (rank 1, port 0, beam 0) and
       a random user at T = 0.
     - passes (r03)
   * - R2
     - high
     - A drop cleared only the correlator, pair test and search. The dropped
       user's port-1 candidates could then start pair (0,1) on macros that
       the next user was writing.
     - A drop clears the squarer and accumulator pipeline, the sorter lists
       and the port-done flags too, in the same cycle. An RTL assertion
       checks that no macro is read and written in one cycle.
     - Bench run ``framing``: user A dropped by ``s_axis_tuser`` on the
       first beat of ports 1, 2 and 3 and by a missing ``s_axis_tlast`` on
       beat 511 of each port, user B on the next beat, checked against the
       model. The assertion is live in every run.
     - passes (r03)
   * - R3
     - high
     - The outline was to be sized from the first synthesis, which is 20 to
       40% smaller than the routed netlist. The macro row then did not fit
       and the routed design landed near 62%.
     - Size the outline from synthesis times the growth measured on a trial
       run to routing, and fix it at RTL freeze from a routed run. Narrow the
       channels rather than change the utilization.
     - Trial run to routing before freeze. The floorplan check reports the
       utilization and core width.
     - closed at RTL freeze: 55.98% routed (r04), outline fixed at 226.0 x
       141.0 um, held by ``make check-final`` and sign-off goals
   * - R4
     - medium
     - The macro inputs need 50 ps of hold at every corner plus 8 ps of
       uncertainty. With a separate macro clock branch, about 1,000 to 4,400
       hold buffers were needed.
     - SRAM clock pins on the register tree, 30 to 40 ps early. Hold buffers
       counted in the cell budget.
     - FF hold report on ``wd_in``, ``addr_in``, ``we_in``, ``ce_in``
       after the clock tree, then sign-off hold at FF.
     - closed in r10: SRAM clocks on the register tree, leading their input
       registers by 20.6 to 42.4 ps at SS and 8.9 to 21.4 ps at FF on
       sign-off's parasitics (``make check-clocks``). After the tree the
       SRAM inputs hold with 17.5 ps to spare at FF and no delay cell in
       front of them (``make sram-hold``); sign-off hold at FF passes in
       both modes (+5.6 ps). In r13 (release 1.1) the leads were 25.9 to
       51.4 ps at SS and 12.3 to 25.0 ps at FF, and the ECO stage put one
       delay cell before bank 2's ``we_in`` (-0.1 ps on the routed
       database); sign-off hold at FF +8.9 ps
   * - R5
     - medium
     - M6 and M8 both run horizontally, so short M7 straps where they met
       left most of the lower grid, macros included, unconnected.
     - Full-height M7 straps at a coarse pitch crossing M6 and M8, with the
       kit's cut pitches.
     - ``check_power_grid`` on VDD and VSS in the flow (CI), then sign-off
       grid and ir with 2.5 mW per SRAM.
     - passes: sign-off grid, and ir at 0.43% (VDD) and 0.62% (VSS) static
       drop with 2.5 mW per SRAM (r10); 0.39% and 0.59% in r13
   * - R6
     - medium
     - The sticky framing-error bit lived in the core, so a W1C came back
       with the next refresh. A core reset during a status capture could
       leave a torn REPORTS value readable.
     - Sticky bit in the ring node, set on a new DROPPED count, cleared by
       W1C, set wins. The ring's copy of the core reset clears the shadow.
     - Bench run ``ring``: a drop, W1C, reads in the next ring cycle and 20
       later. Bench run ``reset_min``: core reset in each core cycle around
       a status transfer, then a REPORTS read.
     - passes (r03)
   * - R7
     - medium
     - Handshake outputs from flops with synchronous reset still handed over
       a transfer in the cycle that the reset pin fell.
     - Replaced by the fix of R10: the reset's assertion is synchronized too,
       the three handshake outputs are cleared one cycle before the logic
       behind them, and no port takes a transfer while its logic is in
       reset.
     - A bench monitor in every run fails on a handshake from the fourth
       edge after a reset pin falls (the first edge at which the logic is in
       reset) until the logic leaves reset, with resets at random phases in
       mid-traffic.
     - passes (r03)
   * - R8
     - medium
     - After a core reset alone the core took a user before the resent
       configuration arrived, so the user ran on default T, s and ENABLE.
     - The core holds ``s_axis_tready`` low after its own reset, or the
       ring's, until it has taken a configuration word.
     - Bench run ``reset_core``: T, s and ENABLE programmed off their
       defaults, ``rst_n`` pulsed alone at 40 ns, a user offered from the
       first cycle after, its report's T and s checked.
     - passes (r03)
   * - R9
     - medium
     - The LANES = 1 latency left out the pair test and the search, and its
       interval was not given.
     - A table of latency and interval for LANES = 1, 2 and 4 in the plan.
       Only 2 and 4 meet both bounds.
     - Bench run ``workload`` prints both figures, compared with the plan's
       table.
     - passes, 2,809 and 4,812 cycles (r03)
   * - R10
     - high
     - With the reset's assertion asynchronous, ``rst_n`` falling late in a
       cycle cleared the synchronizer and, through the AND gate, dropped
       ``m_axis_tvalid`` just before the packer's clock edge. Under the port
       budgets that path has 941 - 28 - 470 - 470 = -27 ps before any gate,
       and timing does not follow the clear arc. ``s_axis_tready`` and
       ``ring_out_valid`` had the same fault.
     - Both edges of each reset pass the domain's synchronizer. The second
       stage clears the three handshake flops, the third (a cycle later)
       resets the logic. The AND gates are gone, so every output changes
       only on its own clock.
     - The R7 monitor. Sign-off timing now covers every output path.
     - passes (r03)
   * - R11
     - medium
     - In test mode both domains run on ``clk``. A core status flop launches
       into a ring shadow flop whose clock passes the clock mux and the ring
       tree, so capture can take the new value. Functional timing had
       ``set_false_path -hold`` on every crossing and shift timing checked
       only the scan inputs, so hold on these paths was checked nowhere.
     - The ``shift`` constraints set ``test_mode`` to 1, leave ``scan_en``
       free and carry none of the functional crossing exceptions, so data
       and scan paths are both held on the common clock.
     - Sign-off hold in mode ``shift`` at the fast corner.
     - closed in r10: sign-off hold in mode ``shift`` passes at SS and FF
       (+5.6 ps at FF), with every stage after the shift stage timing and
       repairing shift too (shift hold at FF 15.0 ps after global route).
       r13: +8.9 ps at FF in shift, 15.0 ps after global route
   * - R12
     - medium
     - After software had cleared the framing error, a ring reset alone
       returned the shadow to 0 while the core still held DROPPED = 5. The
       first status word then looked like a new drop and set the bit again.
     - The first status word after a ring reset loads the shadow without
       setting the bit. After a core reset alone the shadow is cleared and
       compared with zero as before.
     - Bench run ``reset_ring``: drops, W1C, ``ring_rst_n`` pulsed alone,
       STATUS read back as 0.
     - passes (r03)
   * - R13
     - medium
     - With ENABLE cleared during user A, the source abandons A and sends
       user B's first beat. One rule started B, the other stopped input once
       A had ended, which lost B's first beat and discarded the rest of B
       without counting it.
     - Every taken beat with ``s_axis_tuser`` starts a user, ENABLE or not.
       ``s_axis_tready`` falls only after that user has ended or been
       dropped. The specification and the model follow this rule.
     - Bench run ``enable``: ENABLE cleared in user A, B's first beat sent
       instead of A's next, B reported.
     - passes (r03)
   * - R14
     - medium
     - ECO 1 found that release 1.1's routed database, loaded again, reads
       spacing violations in the detailed router at the M1 pin access of
       the tree's root nets, which carry its non-default rule. A late change
       routed on the touched nets alone then works across the whole die and
       did not converge.
     - ``eco/eco1_route.tcl`` (release 1.2) took the rule off the untouched root nets for
       the route and puts their rule and stored wires back afterwards. It
       stops if a root net moved or a violation is left. Sign-off's routing
       check does not judge the rule's double spacing.
     - Trials e1a to e1f (``runs/e1_eco_route.rst``); ECO 1's sign-off run
       reads ``nets_rerouted``.
     - passes (e1f: 26 nets rerouted against 500)
   * - R15
     - low
     - ECO 1 puts its three flops into chains 13, 14 and 15, so every flop
       behind them in those chains moves one place and changes its
       inversion. Shift patterns written for release 1.1 fail on release
       1.2.
     - The scan chain table is a view of each release (``views/eco1/``),
       and the integration notes name the chains that changed.
     - ``scan-sim`` of the ECO netlist with its own table; ``read-views``
       checks the table against the netlist.
     - see the run record
   * - R16
     - high
     - A first order for the release 2.0 spare field counted on utilization
       headroom for a later fix's hold cells. A metal-only fix keeps the base
       layers and can add no cell, and a new ``ring_clk`` flop behind two
       spare gates is about 185 ps short of hold at FF.
     - The field carries its own delay cells, derived in the plan: eight in
       every cluster with a ``ring_clk`` flop, two in every other.
     - ``check-spares`` (``delay_cells``, ``ring_reach``); release 2.1's fix
       closes hold at FF with spare cells only.
     - count passes (r19: 8 at the ring node, 2 elsewhere); release 2.1
       not yet made
   * - R17
     - high
     - The pitch was to follow from the kept +13.2 ps margin, in which no
       wire fits beside two spare gates (17 to 22 ps each at SS), so no pitch
       follows from it.
     - The pitch follows from the setup slack of the search, report and ring
       endpoints and the timed two-gate detour; the endpoints that no
       metal-only fix reaches are named in the plan.
     - ``spare-reach`` on the final database; release 2.1's setup at SS.
     - passes: the plan gives r19's table and names the endpoints out of reach
   * - R18
     - high
     - Spare scan flops off the chains fail the floorplan check's flop count
       in CI, a CLK tied low stops the clock source check, and a held flop
       cannot be restitched (ODB-0370).
     - Spare flops go on the chains with only D tied and CLK on the tree,
       are held only after the tree and the restitch, and every scan script
       counts them apart from the functional flops.
     - ``scan-sim`` over every chain, ``check-floorplan`` and
       ``check-final`` with the spares.
     - passes (r19): 53 spare flops on the 16 chains of 337 to 341, ``scan-sim``, ``check-floorplan`` and ``check-final`` count them apart
   * - R19
     - high
     - Logic area without spares, spare area, reach, hold cells and the
       boundary are no sign-off figures, and ``cell_area_um2`` counts the
       spares (about 6,093 um2, over a 6,050 goal).
     - The cell area goal is 6,050 um2 plus the spares' area, never above
       6,141 um2. The other bounds are in own scripts with negative tests.
     - ``check-spares``, ``hold-cells``, ``check-boundary`` and their
       negatives in ``make signoff``.
     - passes (r19: every own script and negative test passes in ``make signoff``; the power goal passes at 57.362 mW; SIGNOFF PASS)
   * - R20
     - medium
     - The bench already has twelve runs, the most that sign-off allows, and
       none reset the core while the search decides its ranks. A
       spread-limited flag whose set term has lost ``decide`` then passes
       every run: ``fail`` is not cleared by a reset, so a failed spread
       test left by a user lost to a core reset sets the flag of the next
       user at its first ranking cycle. The random mutant draw may never
       land on the decide term.
     - A core reset in each failed rank decision of a spread-limited user
       joins bench run ``reset_core``, each followed by a rank-4 user whose
       flag must be clear. The decide mutant is planted as a ``[[fault]]``
       (``tests/faults/limited_decide.patch``) that must fail the bench.
     - Sign-off faults; bench run ``reset_core``.
     - passes: ``reset_core`` fails on the mutant at all three resets and
       passes on the design
   * - R21
     - low
     - A flag whose set term has lost ``fail`` (``decide && !last_rank``)
       passes every run as well.
     - None: the mutant is equivalent at the ports. A decision with ``fail``
       low on any rank but the last is the report itself, which loads
       ``result_limited`` with the flag's old value on that edge and ends
       the ranking. The next report needs a new ``search_last``, which
       clears the flag first, so the extra set is never read. With
       ``scan_en`` high the result register loads in every cycle, so the
       argument holds for functional operation, where ``scan_en`` is low as
       sign-off's bench holds it.
     - ``tests/formal/limited_set_term.sh``: k-induction (SymbiYosys with
       yices) on ``srsa_search`` with the design's flag and the mutant's
       side by side, clock gates taken as enables and ``scan_en`` low.
       Invariant: the flags differ only outside ranking, and the result
       registers are equal. The same proof must not pass with ``decide``
       dropped instead.
     - proved at depth 3; the decide variant does not prove
   * - R22
     - high
     - Spare flops held right after the restitch stop every later hold
       repair that buffers their scan link at QN: the first dev build's tree
       stage ended with RSZ-3009 on a ring spare flop, whose link carries
       the ring clock's 200 ps hold uncertainty.
     - The spare flops are held in the final stage, after the last hold
       repair. The field check's master test catches a flop resized before
       that.
     - The flow through the final stage with no RSZ-3009; hold at FF on
       sign-off; ``check-spares`` (``spares``).
     - passes (r19: no RSZ-3009, 53 spare flops held in the final stage)
   * - R23
     - high
     - Six delay cells at the ring node are too few. In a chain each
       ``HB4xp67`` drives only the next one's input and gives 29.7 ps at FF
       with the early derate, so six give 178 ps against the 185 ps
       shortfall, the 5.6 ps margin and up to 27 ps of ring skew.
     - Eight delay cells in every cluster with a ``ring_clk`` flop, two in
       every other cluster (the plan's Hold delay cells).
     - ``check-spares`` (``delay_cells``); a trial metal-only ring fix timed
       at FF.
     - count checked; the trial fix has not been made
   * - R24
     - high
     - The checks that the plan named did not exist, and a reach bound of
       30 um could not catch a field without its half-pitch clusters in the
       search.
     - ``flow/check_spares.tcl`` judges reach three ways (search and report
       registers to a cluster with a ``clk`` flop, ring registers to one with
       a ``ring_clk`` flop and eight delay cells, every register), with the
       bounds derived in the plan, and ``tests/checks/spares_negative.sh``
       moves the search's and report's clusters away and shows the check
       failing. Spares are FIRM after the first legalization.
     - ``check-spares`` and ``check-spares-negative`` in ``make signoff``.
     - passes (r19: ``check-spares`` and its negative test)
   * - R25
     - medium
     - The plan's reach figures left out the kept 13.2 ps and understated the
       cost of 21 um (99 ps, not 95), and the half-pitch grid stopped short of
       the east strip, which left a 21 um gap in the search.
     - Figures corrected in the plan. The half-pitch grid runs to the
       strip's west edge.
     - ``spare-reach`` and ``check-spares`` on the final database.
     - passes (r19: reach 15.2 and 15.0 um against 20)
   * - R26
     - medium
     - Where the report and the ring node overlap, ring clusters carried only
       ``ring_clk`` flops, so report registers there were 38 um from a
       ``clk`` spare flop.
     - Clusters in the overlap carry a flop on each clock and the ring's
       eight delay cells.
     - ``check-spares`` (``unit_reach`` with a ``clk`` flop, ``ring_reach``).
     - passes (r19: 46 clusters with a ``clk`` flop, 7 with a ``ring_clk`` flop)
   * - R27
     - medium
     - The slack table was release 1.2's, not the 2.0 database's, and the
       unreachable endpoints were given by example only.
     - The run record gives the table on the 2.0 database and the endpoints
       under each threshold from ``spare-reach``.
     - ``spare-reach`` in ``make signoff``.
     - passes (r19 run record and the plan)
   * - R28
     - medium
     - The plan did not count the gates that a new flop needs around it
       (``SDFHx1`` has no enable, no reset and only QN), and two such flops
       could use most of two clusters.
     - The plan works the example through: an ``AOI22`` hold mux on the
       flop's own QN, a ``NOR2`` reset and a shared inverter, seven gates for
       two flops, or a CLK moved to a gated leaf net.
     - A trial metal-only fix on a copy of release 2.0.
     - open: the trial fix has not been made
   * - R29
     - medium
     - Nothing defined the metal-only procedure of release 2.1, and the ECO
       stage of the flow inserts cells and repairs.
     - The plan states that release 2.1 only reconnects pins, with no new
       cell, repair or placement, under a sign-off configuration that keeps
       placement, clock tree, ports and outline, fill included.
     - Release 2.1's own sign-off configuration.
     - open: for release 2.1
   * - R30
     - low
     - Most spare gate types (``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``,
       ``OAI22xp5``, ``XOR2xp5``, ``XNOR2xp5``) are barred from the flow's
       repair and appear nowhere else in the block, so their output pin
       access after a fix's connection is unproven, and ``NOR2xp33`` is a
       weak driver for a long return wire.
     - Each cluster's ``BUFx4`` drives a long return. The input pins of every
       spare are routed to their tie nets in release 2.0, which shows their
       access; the outputs are not.
     - A trial route that connects every pin of one cluster per region, with
       DRC.
     - open: not run
   * - R31
     - low
     - The channel clusters first stood beside the read registers, inside the
       channel's read-register area that the field must keep clear.
     - One cluster per channel, above the read registers. The SRAM enable
       registers at a channel's top are then the farthest registers from a
       cluster, which the 60 um bound for every register covers.
     - ``check-spares`` (``register_reach``).
     - passes (r19: 49.5 um against 60)
   * - R32
     - low
     - The scan-link hold budget (300) and the power headroom (0.48 mW under
       57.5 mW) were not checked against the spare flops' links and clock
       pins.
     - The restitch puts each spare flop among the flops of its own leaf
       net, and the ring spare flops' links fall in the ring node's own SI
       class. Both budgets are measured.
     - ``hold-cells`` (at most 300 on scan links); sign-off's power goal.
     - passes (r19: 296 hold cells on scan links; power 57.362 mW against 57.5)
   * - R33
     - medium
     - A read of STATUS, REPORTS or DROPPED taken at the third ``ring_clk``
       edge after ``rst_n`` falls returned core in reset next to the
       shadow's old busy, REPORTS and DROPPED (STATUS 0x7 with a user in
       progress): bit 1 came straight from the ring's copy of the core
       reset, which clears the shadow only at the next ring edge.
     - The read multiplexer masks busy, REPORTS and DROPPED with the copy,
       so they read 0 in the same ring cycle as bit 1 rises. The other uses
       of a reset copy next to state it clears, in the ring node and on the
       core side of the crossings, read nothing out.
     - Bench run ``reset_core``: four sweeps of back-to-back reads at every
       ring edge around a core reset, with nonzero counts and a user in
       progress, the onset edge's read on each register in turn. It failed
       on the earlier ring node (6 errors).
     - passes (bench on the current RTL; in r19, sign-off's bench ran
       ``reset_core`` on the RTL and its gate-level runs on the final
       netlist, and both passed)
