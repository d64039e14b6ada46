r04: first full pass to the GDS and sign-off
============================================

The first run through every stage, from the trial netlist's detailed
placement to the GDS, at commit c4c5f8b plus the fill fix of b838eba (fill
cells of all three Vt flavours; the first final stage stopped on DPL-0050,
"No fillers found for LVTN"). The whole ``signoff run signoff/srsa.toml``
ran on it (16 min on 8 cores) and its verdict was ``SIGNOFF FAIL``. The
functional mode met setup and hold at every corner. What failed came from
three faults of the flow, each fixed before the next run (r05).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack, func, SS / TT / FF
     - +25.6 / +219.3 / +280.7 ps
   * - Hold slack, func, SS / TT / FF
     - +18.0 / +10.1 / +1.0 ps
   * - Setup slack, shift, SS
     - -44.0 ns (``scan_en`` unbuffered)
   * - Clock latency, clk, SS
     - 347 ps mean at the registers
   * - Clock skew, port skew
     - 136 ps, 87.5 ps
   * - Clock slew at TT
     - 81.8 ps on 30 of 5,385 pins (limit 60)
   * - Placed cells, cell area
     - 43,455, 6,027.6 um2
   * - Utilization
     - 55.98%
   * - Static IR drop
     - 1.02% (7.1 mV)
   * - Power (workload run)
     - 56.4 mW, of which 44.0 mW in the SRAMs
   * - Router markers, DRC markers
     - 22,956, 20,425 (69 of 345 windows)
   * - Bench, coverage, mutants, gate simulation, equivalence, crossings
     - pass (100% lines and branches; mutants 28/30, 16/20)

Faults and fixes
----------------

**Patches lost.** ``signoff`` reported 17,157 M2 and 1,128 M3 minimum-area
markers, 3,800 corner-spacing markers, and 18,953 ``V1.M2.EN.2`` enclosure
markers in the deck, with the note "no wire has a patch: extract_parasitics
drops them, so write the database and the DEF before it". The ECO stage
extracted parasitics in the session that then wrote ``16_eco.odb``.
Extraction now runs in a session of its own (``flow/extract.tcl``), and the
ECO stage reads the SPEF.

**Unbuffered scan enable and ports.** ``scan_en`` reached all 5,432 scan
flops and clock gates from the pin (6.2 pF, 105 ns of slew in every mode and
corner), so shift setup missed by 44 ns. Eighteen ports met logic with no
buffer between (``port_buffers``). The functional constraints hold
``scan_en`` and ``test_mode`` by case analysis, so neither repair nor
``buffer_ports`` touches them. The placement stage now buffers every port
and these two by name, and the shift stage, where ``scan_en`` switches,
builds its tree (100 buffers).

**Stream stubs.** Three M2 stubs of the database were missing from the GDS
(``gds/wires``). The router ends some wires with a stub of 3 nm and no end
extension, ``( 190380 * ) ( 190377 * 0 )``, and KLayout's DEF reader joins it
into the path with no extension ("Joining path (or parts of it) because of
short-edged begin or end segments"). ``flow/def_for_stream.py`` drops such a
stub from the copy of the DEF that is streamed, where the default extension
of the point before it already covers it.

Also open after this run: the clock slew at TT on one gated branch, whose
leaf buffer the tree builder left 77 um from its nine flops, and shift hold
of -3.7 ps from ``rst_n`` to the first stage of the core reset synchronizer.
The next run adds a buffer at every port, which lengthens that path, and
the tree stage now calls ``repair_clock_nets`` with a 40 um limit and builds
smaller clusters (12 sinks within 25 um).

The SRAM clocks arrived up to 68 ps after the target of 35 ps ahead of the
mean register arrival (352 ps), because near the channel tops only the
tree's last level is within reach. ``make sram-hold`` on ``12_cts.odb``
(placement parasitics, FF) read a worst slack of -32.9 ps on ``wd_in`` of
bank 4, 126 of the 1,104 SRAM input pins failing and 89 delay cells in front
of them. The tree stage's own hold repair had stopped early ("Unable to
repair all hold checks within margin", 21 buffers for 2,465 endpoints), and
the shift and global-route stages repaired the rest, so that sign-off read
+1.0 ps of hold at FF over the whole block.
