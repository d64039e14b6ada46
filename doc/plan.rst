Pielinen-SRSA plan
==================

Pielinen-SRSA is the sounding aggregator of a 64T64R massive-MIMO radio unit.
A user terminal sounds its four transmit ports on separate symbols, so their
relative phases are unknown. The block takes the beamspace spectra of the four
ports, finds each port's four strongest beams, correlates every pair of
candidate beams across ports, and reports the largest set of ports and beams
that the radio can serve together. The radio unit chip carries two copies,
one per 100 MHz carrier, so nothing in the block is particular to a chip.

The block is a flat ASAP7 macro clocked at 1.0625 GHz (941 ps), with eight
256 x 128 SRAMs (``fakeram_256x128``) and about 43,000 placed cells at
``LANES = 2``. What is
seen at the pins and registers is specified in the interface document
(Pielinen-SRSA interface). The ports between units are in the units note
(Pielinen-SRSA units). This plan covers how the block is built and why.

Data flow
---------

A user is four ports of 512 beats, one port after the other. Each beat holds
four subbands of one beam, so a beam is 16 beats and a port 32 beams.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - What it does
   * - ingest
     - ``srsa_ingest``
     - Input registers, handshake and framing, write addressing, the
       configuration snapshot and the user sequence number
   * - power
     - ``srsa_power``
     - Eight 16-bit squarers with Dadda reduction and the 38-bit beam power
       accumulator
   * - sorter
     - ``srsa_sorter``
     - The four strongest beams of each port, ties to the lower beam
   * - memory
     - ``srsa_membank``, ``srsa_sram``
     - The eight macros, write and read arbitration, read registers
   * - correlator
     - ``srsa_corr``, ``srsa_cmac``
     - Port-pair and beam-pair schedule, ``LANES`` complex multiply-
       accumulate lanes
   * - pair test
     - ``srsa_pairtest``
     - One compatibility bit for each of the 96 candidate pairs
   * - search
     - ``srsa_search``
     - The 624 combinations, best per rank, spread test, rank selection
   * - report
     - ``srsa_report``
     - Two-beat report and the output registers
   * - ring node
     - ``srsa_ring``
     - Ring forwarding and the register file, in the ring domain
   * - crossings
     - ``srsa_cdc``
     - Configuration to the core, status to the ring
   * - wrappers
     - ``srsa_sync``, ``srsa_reset_sync``, ``srsa_clock_gate``,
       ``srsa_clock_mux``, ``srsa_sram``
     - Every synchronizer, reset synchronizer, clock gate, clock mux and
       macro is instantiated through these

The ingest writes every stored beat into the SRAM pair of its port. Port
``p`` uses macros ``2p`` (beams 0 to 15) and ``2p+1`` (beams 16 to 31) at
word address ``{beam[3:0], group[3:0]}``. The power unit squares the same
beat and accumulates it into the beam's power, one beat per cycle with no
stall, so the accumulator is a single-cycle loop. At the end of each beam the
power goes to the sorter.

The correlator starts a port pair as soon as the later port's candidates are
known, in the order (0,1), (0,2), (1,2), (0,3), (1,3), (2,3). For each of the
16 candidate pairs it reads one word of each beam every ``4/LANES`` cycles
from two different ports, so the two reads always hit different macros. No
port is read before its last beat is written, and no macro is written while
it is read, because input stops after port 3 until the report has left.

Each finished correlation goes with its tag to the pair test, which fills a
96-bit compatibility table. The search then visits codes 1 to 624, one a
cycle, and keeps a running best per rank. This compare-select is the second
single-cycle loop. The correlator's accumulators are held in carry-save form,
so their loop is only full-adder levels deep.

Derived widths
~~~~~~~~~~~~~~

A square is at most 2^30, so a beam power (64 subbands of I^2 + Q^2) fits 38
unsigned bits, with 2^37 when every sample is -32768. A correlation
component is a sum of 64 terms of at most 2^31 in magnitude and fits 39
signed bits. After the 18-bit shift a power is 20 bits and a component 21
bits. By the Cauchy-Schwarz bound ``|C|^2 <= Pp * Pq``, so the two sides of
the pair test stay below 2^44. The summed power of four beams is 40 bits.

Schedule and rate
-----------------

With the input at one beat per cycle, port 3 ends at cycle 2,048. At
``LANES = 2`` a candidate pair takes 32 cycles and a port pair 512. The
correlator runs (0,1) from about cycle 1,032 to 1,544, (0,2) and (1,2) to
2,568, and the last three pairs to about 4,104. The pair test adds about 10
cycles and the search 624 plus its pipeline, so the report follows the last
input beat by about 2,720 cycles against the bound of 3,400. Input stops from
the end of port 3 until the report's last beat is taken, which keeps the
memories and tables single-buffered, so a user occupies about 4,770 cycles
against the 5,500 required.

.. list-table::
   :header-rows: 1

   * - LANES
     - Report latency (cycles)
     - User interval (cycles)
     - Bounds met
   * - 1
     - about 5,770
     - about 7,820
     - neither
   * - 2
     - about 2,720
     - about 4,770
     - both
   * - 4
     - about 1,450
     - about 3,500
     - both

The figures measured by the bench's workload run are in the runs table.

Clocks and resets
-----------------

``clk`` is the only fast clock. It enters at the middle of the south edge and
clocks every datapath flop and the eight macros. ``ring_clk`` (100 MHz,
asynchronous) clocks only the ring node, the register file and the ring side
of the crossings, placed in the east strip. In test mode ``srsa_clock_mux``
puts the ring domain on ``clk``, so scan shift has one clock.

Each reset pin passes a three-flop ``srsa_reset_sync`` in its own domain,
for both edges. The second stage clears the handshake output flops
(``s_axis_tready``, ``m_axis_tvalid``, ``ring_out_valid``) and the third, a
cycle later, resets the logic. Every output therefore changes only on its own
clock, and no port takes a transfer while the logic behind it is in reset.
Everything else uses synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset is also synchronized into the other domain,
where it clears that side of the crossings. In test mode the synchronizers
are bypassed from the pins. The minimum reset length of 40 ns is derived in
the interface document (Resets).

Configuration to the core and status to the ring cross as held words with a
toggle request and acknowledge through ``srsa_sync``. Every crossing gets a
``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``.

Floorplan
---------

The specification's "about 50,000 placed cells" was an estimate made before
the RTL. ``LANES = 2`` is the setting nearest it that meets both rate
bounds, and it builds to about 43,000 placed cells and 6,000 um2 of standard
cells after scan, clock tree and repair (42,941 cells and 6,000.6 um2 in
trial c3, 44,608 and 6,171.2 um2 in release 1.0's run r10, which carried
1,700 more hold cells). ``LANES = 4`` would add about 16,000 cells, two more
correlator lanes, and land at 58,000 to 67,000 placed cells by the first
synthesis's estimate (run r01), further from the figure and with no rate
to gain. The floorplan was sized at RTL freeze for 6,500 to 8,000 um2 of
standard cells. The macros are 16.72 x 84 um each, 11,236
um2 together. At 56% utilization the core is then about 32,000 um2, and the
die about 226 x 141 um at 1.6 to 1. Two macros do not fit above each other
(168 um), so the eight macros form one row along the north edge and the logic
fills the band below and the channels between them.

.. code-block:: text

   north
   +------------------------------------------------------------------+
   | M0 >|ch|< M1  M2 >|ch|< M3  M4 >|ch|< M5  M6 >|ch|< M7 | east     |
   | MY      R0    MY      R0    MY      R0    MY      R0   | strip    |
   |  port 0        port 1        port 2        port 3      | ring,    |
   |----------------------------------------------------------+ report  |
   | input  squarers  power  sorter  correlator lanes  pair test search  |
   | regs                                                      report   |
   +------------------------------------------------------------------+
   west: input stream       south: clocks, resets, scan      east: report, ring

The macros keep R0 or MY, because their M4 pins are on one vertical edge and
M4 runs horizontally. Each port's two macros face each other across a pin
channel of about 16 um, which holds their read registers and the 2:1 macro
select, and the pairs stand back to back. The row needs 4 x (2 x 16.72 + 16)
= 198 um, plus the east strip of about 22 um for the ring node and the
report. The read-data pins are the lower 37 um of the pin edge, nearest the
logic band.

Utilization is measured on the routed database: standard cells and taps
(no fill or decap) plus macros, over the core. A first synthesis
underestimates that area by 20 to 40% (scan flops, clock tree, hold buffers,
repair). The outline is therefore sized from the first synthesis times the
growth measured on a trial run to routing, and fixed at RTL freeze from a
routed run. If the routed area comes out below about 5,700 um2, the channels
and the strip are narrowed, never the utilization.

Bit slices
~~~~~~~~~~

Our placement script lays out the power accumulator, the correlator pipeline
registers (read, operand, product and accumulator stages) and the search
pipeline registers (summed power, running best) as bit slices. A column is
one register bank in bit order, matching the order of the ``rd_out`` pins,
and the columns step from the SRAM channels toward the search. Scan
replacement comes before the script, so the sites fit the scan flops. Our own
check compares the final database with the scripted sites, and at least 95%
must lie within two rows and 2 um.

The sites are derived from the SRAM data pins. Each read port's channel is
the gap between its two macros, and its x is the channel's centre. The four
read-word columns stand in their channels, each bit level with its macro's
``rd_out`` pin (the pin's height in the macro's LEF above the macro's south
edge). The band columns sit in the logic band under the macros, bit 0 at
the band's base and one row a bit, so that a bank of up to 130 bits ends one
row below the macros' south keep-out. Each band column has a channel and an
x offset from that channel's centre, and the offsets grow along the
pipeline toward the search in the east: the power accumulator by channel 0,
the read data, the operands and the first lane's product trees and sums by
channel 1, the second lane by channel 2, and the search's sums and running
bests by channel 3. Every site snaps to the site grid. The registers are
held firm through global placement and placed again, free to move, before
detailed placement, which leaves most of them on their sites. On the final
database of the signing run r10, 2,277 of the 2,283 slice registers (99.7%)
stand within two rows and 2 um of their sites.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit c4c5f8b. Its last change gates the SRAM chip
enables with ``scan_en`` at the macro pins, after the scan shift simulation
of the placed netlist showed every enable following chain data. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and its commit names it.

The outline was fixed from the first routed run (r04). Its routed database
holds 6,027.6 um2 of standard cells, 127.0 um2 of taps and 11,235.8 um2 of
macros, 17,390.4 um2 in all, so 56% needs a core of 31,054 um2. With the
1.08 um margin on each side and a width 1.6 times the height, that gives a
die of 225.6 x 141.0 um. We keep 226.0 x 141.0 um (1.603 to 1), which puts
the sites on whole rows (514 rows of 0.27 um) and leaves the core at
223.83 x 138.78 um, 31,063 um2, and 55.98% utilization. The core is wide
enough for the macro row (198 um) and the east strip (22 um), so neither the
channels nor the strip had to change. ``signoff/srsa.toml`` holds the die
width and height and a utilization of 55.5 to 56.5% as goals.

Clock trees
-----------

The ``clk`` tree runs from the south pin through the port buffer to a
``BUFx12`` root. The tree builder splits it into two trees under that root:
an H-tree to the clock gates (76 of them after splitting, see below) and an
H-tree to the 786 ungated registers in clusters of up to 12 within 25 um,
with LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers. Every gate drives a
subtree of its own, one to four levels deep, and the builder's latency
balancer puts about 34 delay buffers near the root to bring the two trees
level. From the pin to a register there are 10 to 13 cells. Clock nets are
routed on M4 to M7 under the router's default rule for the root nets
(double spacing) and no other non-default rule. Their wires are estimated
on M5 in every timed stage, because the platform's clock wire estimate
(51 ohm/um) is an average over the lower layers and M5 has 19.

The targets are a skew of at most 60 ps over the ``clk`` registers at SS
(see Budgets) with an insertion delay under half the period, and at FF a
skew that hold repair can carry. In r08 the registers saw 285 to 393 ps at
SS (mean 356) and 171 to 231 ps at FF. Each leaf group, the registers on
one leaf net, was within 5 ps. The spread lay between groups: the gated
subtrees have different depths and the builder balanced them coarsely.

Leaf balancing closes that spread. After the tree is built we walk it from
the pin, time every register at SS, and where a whole subtree ends early we
put pad cells ahead of its top cell, at the highest node that serves, so
that its latest group ends near the latest group of the whole tree. The
pads are single cells or chains of ``BUFx2`` (17 to 25 ps at SS), ``HB1``
to ``HB4`` delay cells (30 to 63 ps), and three passes on the new timing
bring every group within about one small pad of the target. Where a tree
cell drives registers of its own beside the rest of the tree, their pad
goes between the cell and those registers, and with more than one register
it ends in a ``BUFx2`` (a ``BUFx4`` above eight), the delay cells ahead of
it making up the rest: in r18 an ``HB1`` alone drove seven clock pins over
14.9 x 7.6 um at 91.7 ps of clock slew at TT, against the 60 ps limit. The routes
change the spread again, since a placement estimate misses long wires
unevenly, so after a first global route the trim stage repeats two passes
on the routed estimate. In trial c2 from r08's placement the tree stage
took the groups from 318 to 402 ps to 387 to 408 ps (placement estimate),
and the trim from 401 to 443 ps to 427 to 451 ps (global route estimate).
The pads cost insertion delay, about 40 ps on the mean, and OCV on the
branches, which the hold repair pays for.

The signing run r10 (commit b2ca101) built the tree this way. The tree
stage took the 577 leaf groups from 307.5 to 402.0 ps to 387.4 to 408.3 ps
at SS with 244 pad cells, and the trim took them from 401.1 to 441.6 ps to
429.0 to 449.3 ps with 137 more and five on the SRAM feeds. On sign-off's parasitics our clock check
reads the following arrivals at the clock pins.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS, earliest to latest
     - SS skew
     - FF, earliest to latest
     - FF skew
   * - ``clk`` registers (5,190)
     - 379.9 to 427.1 ps
     - 47.2 ps
     - 219.0 to 245.8 ps
     - 26.8 ps
   * - ``clk`` gates (73 timed)
     - 262.8 to 336.2 ps
     - 73.4 ps
     - 149.1 to 197.3 ps
     - 48.2 ps
   * - SRAM clock pins (8)
     - 366.4 to 388.0 ps
     - 21.7 ps
     - 213.9 to 226.8 ps
     - 13.0 ps
   * - ``ring_clk`` registers (195)
     - 209.6 to 258.5 ps
     - 48.9 ps
     - 116.6 to 143.1 ps
     - 26.6 ps

The gates' own spread is intended, since the pads sit above or below them
as each subtree needs. The mean insertion delay at SS is 407.5 ps, 43% of
the period.

Before the tree is built, a clock gate whose registers spread over more
than 60 um gets a copy for each group of them, up to four in all, found by
k-means on the register positions. Each copy takes the same clock, enable
and test enable and is placed among its own registers. Twelve gates are
split this way, the power accumulator's and the sorter's among them, whose
slices run along the band. In r06 their far registers were reached through
strings of long-wire buffers and came up to 100 ps after the near ones.

The builder would put the SRAMs on a macro tree of their own, balanced apart
from the registers. We take their clock pins off the net before the tree is
built. After it, each pair of SRAMs gets a ``BUFx12`` between its two clock
pins at the top of the pin channel, and a feed buffer beside a buffer of the
ungated tree drives the long wire up to it, so that the tree net carries only
one more input pin. The tap is found by trial. Each trial connects the feed,
estimates the wires again and times the SRAM pin, and the next tree net tried
is the one whose arrival makes up for the error. The tree's levels are about
30 ps apart, so a weaker feed (``BUFx10`` down to ``BUFx4``) on the latest tap
that still comes early fills the step. The tree stage aims 35 ps ahead of the
mean arrival at the pair's own input registers, so that its hold repair sees
the lead that the macro's 50 ps of hold needs (see Budgets). Routed, the feed
wires come out faster than estimated. In r08 a lead of 50 ps at the tree
stage read 40 to 73 ps at global route and 63 to 91 ps at SS on sign-off's
parasitics (31 to 49 ps at FF). The trim stage therefore pads each pair's
buffer down to a lead on the routed estimate. Up to run r18 that lead was
15 ps, from r08's difference of 6 to 23 ps between global route and
sign-off. On release 2.0's tree the difference shrank to 4 to 6 ps, the
pads on a pair's ``BUFx12`` came out up to 12 ps longer than their table
delay, and the FF leads lie 5 to 22 ps under the SS ones, so r18 read 7.4
to 28.8 ps at SS and -6.1 to 7.3 ps at FF, two banks under zero. The trim
now pads to the plan's 35 ps. In r19 it left 35.1 to 49.2 ps at global
route, and sign-off's parasitics gave 36.5 to 51.9 ps at SS and 8.7 to
22.1 ps at FF, inside the window of 0 to 60 ps.

``ring_clk`` enters at the south edge below the east strip and passes
``srsa_clock_mux`` into a short tree of its own. In test mode the mux takes
``clk``. Fed straight from the pin, the ring tree would then end some 250 ps
ahead of the core's, and every shift and capture path between the two would
need that much hold delay, which the functional crossings cannot carry. The
mux's ``clk`` input is therefore fed from the ``clk`` tree at the level where
the two trees end together.

Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree is built, before timing repair.

Power grid
----------

Signals use M1 to M7, and the grid carries power on M8 and M9 with the
block's pins on M9. Below them are M1/M2 followpins, M5 and M6 straps, and M5
straps over every macro to take its M4 rails. M6 and M8 both run
horizontally and never cross, so full-height M7 straps (0.544 um wide every
10 um, about 5% of the M7 tracks) join M6 to M8. The static drop limit is 3%
per rail, with 2.5 mW added for each SRAM.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read
     - 941 - 28 (uncertainty) - 240 (218 ps access with the 10% derate of a
       typical-only view) - setup leaves about 650 ps for wire and the 2:1
       select, so the read register sits in the channel
   * - SRAM write, address, enable
     - From registers in the logic band, at most about 250 um of wire,
       against 55 ps of setup
   * - SRAM input hold
     - 50 ps macro hold plus 8 ps uncertainty at FF, met by the early macro
       clock, with the remaining hold buffers counted in the cell budget
   * - ``clk`` skew
     - At most 60 ps over the registers at SS (about 6% of the period),
       so that hold repair between neighbouring banks stays within the cell
       budget; measured by ``check-clocks``
   * - Input stream
     - 376 ps outside, so every input goes straight to a flop by the west
       pins, and ``s_axis_tready`` comes from a flop
   * - Report stream
     - 470 ps outside, so the outputs come from flops by the east pins and
       ``m_axis_tready`` feeds only register enables
   * - Ring
     - 4.5 ns in and out of 10 ns, registered at both ends
   * - Scan shift
     - 10 ns clock, 5 ns each side at the ports
   * - Vt
     - LVT first, SLVT only where repair needs it, at most 25% of cells

Port drivers and loads are ``BUFx4_ASAP7_75t_R`` and 4 fF at every port in
every mode. Scan ports in ``func`` are held to half the core period each
side, so no port is left unconstrained.

Scan and clock gating
---------------------

Every flop except the reset synchronizers is replaced by its SDFH twin and
stitched into 16 chains balanced within 10 flops, by our own scripts (the
stock scan replacement fails on ASAP7). No chain ends on a synchronizer's
first stage, and the two links between ``clk`` and ``ring_clk`` flops pass
an AND with ``test_mode``, so in functional use they carry a constant.
``scan_en`` drives the test enable of every clock gate, and the SRAM chip
enables are held low while ``scan_en`` is high.

The chains are stitched twice. After global placement they are stitched by
location, so that placement sees short scan wires. Once the clock tree
stands, and before any hold repair, the tree stage stitches them again by
clock leaf net (``flow/scan_restitch.tcl``). A link between two flops on one
leaf net has almost no skew and needs no hold cell, while a link across
gated branches sees their whole skew. In release 1.0 (run r10), with chains
in location order, 3,535 links crossed leaf nets and 2,200 of the 4,362 hold
cells sat on scan links. Leaf groups are taken west to east and cut into 16
chains at group boundaries, where one lies within three flops of an equal
share. Inside a chain the clock gates of its west half run north and those
of its east half run back south, each gate's leaf nets and flops together.
The ring node's 189 flops form one stretch in the chain whose share of the
core flops surrounds them. Each chain keeps its scan ports and port buffers.
In trial c3, 595 links then crossed leaf nets.

The chain order therefore follows the tree and changes with any change to
placement or clock tree. The hand-off carries it as a table
(``views/srsa_scan.tsv``) with each chain's ports, length, and the shift
order of its flops with their clock and polarity. ``make read-views`` traces
the netlist view from every ``scan_in`` port and compares the table.

Every register bank of three bits or more that holds its value under a
common enable has its own ``srsa_clock_gate``. A bank with a synchronous reset
opens its gate during reset too. Registers that load in every cycle, single
flops and two-bit registers stay on the free clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Bank
     - Bits
     - Enable
   * - ingest
     - ``u_cg_in``
     - input registers (data, valid, last, user)
     - 131
     - ``s_axis_tready`` flop
   * - ingest
     - ``u_cg_count``
     - beat count
     - 11
     - beat stored
   * - ingest
     - ``u_cg_beat``
     - beat port, beam, group and data
     - 139
     - beat stored
   * - ingest
     - ``u_cg_user``
     - sequence number, T and s snapshot
     - 23
     - first beat, reset
   * - ingest
     - ``u_cg_dropped``
     - DROPPED count
     - 32
     - drop, reset
   * - power
     - ``u_cg_stage1`` to ``u_cg_stage3``
     - tree registers, two rows, sum of squares, with their tags
     - 287, 79, 43
     - valid of the stage before
   * - power
     - ``u_cg_accumulator``
     - accumulator, port and beam
     - 45
     - stage 3 valid, drop, reset
   * - sorter
     - ``gen_entry[0..3].u_cg_entry``
     - working entry, beam and power
     - 43 each
     - insert into that entry
   * - sorter
     - ``gen_port[0..2].u_cg_table``
     - candidate table of ports 0 to 2 (port 3 keeps the working list)
     - 172 each
     - port commit
   * - sorter
     - ``u_cg_flags``
     - entry valid bits, port-done flags
     - 8
     - insert, commit, start, drop, reset
   * - memory
     - ``u_cg_write_data``
     - shared write data
     - 128
     - beat stored
   * - memory
     - ``port[0..3].u_cg_read``
     - read register in the port's pin channel
     - 128 each
     - read of that port
   * - memory
     - ``u_cg_data_a``, ``u_cg_data_b``
     - A and B read data
     - 128 each
     - read valid
   * - correlator
     - ``u_cg_schedule``
     - pair, candidate pair and group counters
     - 12
     - advance, clear, reset
   * - correlator
     - ``u_cg_operand_a``, ``u_cg_operand_b``
     - operand words
     - 128 each
     - new word pair
   * - correlator
     - ``u_cg_result``, ``u_cg_count``
     - result, result count
     - 78, 7
     - lane sum valid; result, clear, reset
   * - lane (each)
     - ``u_cg_tree``
     - real and imaginary tree registers
     - 259
     - term valid
   * - lane (each)
     - ``u_cg_accumulator``
     - carry-save sums and carries
     - 154
     - term valid
   * - lane (each)
     - ``u_cg_result``
     - lane result
     - 78
     - sum done
   * - pair test
     - ``u_cg_operand``, ``u_cg_scaled``, ``u_cg_serial``, ``u_cg_results``
     - operands, T x Pp', serial multiplier, result count
     - 49, 48, 118, 7
     - new result, scale, stepping, finish (and clear)
   * - search
     - ``u_cg_step``, ``u_cg_code``
     - step counter, code digits
     - 5, 12
     - searching, ranking
   * - search
     - ``best[0..3].u_cg_best``
     - best sum and code of each rank
     - 52 each
     - that rank's take
   * - search
     - ``u_cg_maximum``, ``u_cg_result``
     - Pmax, result
     - 38, 75
     - spread test, report
   * - report
     - ``u_cg_sum``, ``u_cg_data``, ``u_cg_reports``
     - summed power, output data, REPORTS count
     - 40, 64, 32
     - result, beat taken, report done
   * - crossings
     - ``u_cg_config``, ``u_cg_status``
     - core configuration, held status word
     - 8, 65
     - configuration taken, status load
   * - ring node
     - ``u_cg_thresh``, ``u_cg_shadow``, ``u_cg_config_word``
     - THRESH, status shadow, held configuration word
     - 7, 65, 8
     - write, status arrival, send

Verification
------------

The reference model (``model/srsa_model.py``) implements the function from
the interface document, and ``tests/gen_cases.py`` writes the directed and
random cases with the model's expected reports into ``tests/cases/``. The
self-checking testbench (``tb/srsa_tb.sv``) was written from the interface
document alone, and checks every report against those cases and its own
scoreboard, along with protocol, framing, register and reset behaviour. Its
runs are listed in the testbench's README, and the ``workload`` run prints the
two rate figures.

Late changes
------------

Once a release is frozen, a late functional change is taken as an ECO on its
routed database. The frozen RTL, constraints and flow stay as they are, so
``make`` still rebuilds the release and its committed views byte for byte.
The change to the RTL, the model, the testbench and the case generator is a
set of patches in ``eco/``, which ``eco/make_copy.sh`` applies to a copy of
the sources. The frozen synthesis script turns the patched RTL into the
netlist that the equivalence check proves the ECO against, and the copy
carries its own testbench runs, cases and expected reports.

ECO 1 gave release 1.2. It put the spread-limited flag in report beat 0 bit
47 on release 1.1's final database, with the flag register ``limited`` and
its result register in the search and bit 47's register in the report.
The ECO script found the nets it needed by query (the search's ``decide``
and ``~report`` at the result gate's enable, ``~search_last`` at the step
gate's enable, ``~result_valid`` on bit 46's data gate), removed the tie
cell behind bit 47's output buffer and added eight cells: three flops, each
on the clock leaf and in the scan chain of its neighbour, and five gates.
Fill was taken out and every other cell locked, so detailed placement moved
only the new cells. The detailed route was kept to the 21 touched nets.
Loaded again, the clock tree's root nets read false M1 spacing violations
at their pin access under their non-default rule, and a route with them in
place worked across the whole die, so the rule came off the untouched root
nets for the route and each got its rule and stored wire back afterwards
(run record e1). The route changed 27 wires, and the ECO's own sign-off
configuration kept ports, pins, outline, placement and clock tree against
release 1.1 (run r15: SIGNOFF PASS, 26 nets rerouted against 500).

Release 2.0 is a new base, so it merged ECO 1 into the sources: the RTL is
release 1.1's with ECO 1's RTL patch applied and nothing else, and the
model, generator, testbench and cases took their patches. It is built in
full from a clean checkout, and its boundary equals release 1.2's LEF:
pins, outline and the obstructions, which end 0.271 um below the north
edge at 140.729 um. The router used that strip above the core, and in the
first 2.0 build a net rose to 140.837 um, so the routing stages now block
every signal layer above 140.729 um, and the LEF view's obstructions are
held to that line by a marker in the die margin. ``check-boundary``
compares the new LEF with release 1.2's, kept as
``views/release_1.2/srsa.lef``. Release 2.0 also carries a field of spare
cells (next section), so that the next late change can be made in metal and
vias alone.

Spare cells
-----------

After release 2.0 the base layers are frozen. Release 2.1 will be a late
fix of up to about ten gates and two flops in the search, the report or the
ring node, made by rewiring cells that already stand in the layout. Every
cell stays where it is, fill included, so a fix can add no cell at all.
Every gate, flop and hold delay cell that such a fix needs must therefore be
placed now, as spare cells, near where it will be needed.

The field is a set of clusters. Each cluster holds one set of logic cells,
one scan flop, its own two tie cells and a number of hold delay cells.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``nand2``, ``nor2``
     - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - general logic
   * - ``inv``
     - ``INVx1``
     - 2
     - inversion, and the select inverter of a 2:1 mux
   * - ``aoi22``, ``oai22``
     - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - two-level logic in one cell
   * - ``xor2``, ``xnor2``
     - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - compares and parity
   * - ``ao22``
     - ``AO22x1``
     - 1
     - a 2:1 mux with an inverter, since the library has no MUX2 cell
   * - ``buf``
     - ``BUFx4``
     - 1
     - drives a long detour back to the endpoint
   * - ``flop``
     - ``SDFHx1``
     - 1, or 2 where the report and the ring node share a cluster
     - a new register, already on a scan chain and a clock tree
   * - ``delay``
     - ``HB4xp67``
     - 8 at the ring node, 2 elsewhere
     - hold delay for a new register's inputs
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1`` (R)
     - 1 each
     - constants for the cluster's idle inputs and for a fix

The logic cells are LVT, like the rest of the block. A fix of ten gates
and two flops therefore takes parts of two neighbouring clusters, which
between them hold 22 gates and two flops. The tie cells are the R flavour
because the flow's tie fanout repair splits every L tie cell.

Hold delay cells
~~~~~~~~~~~~~~~~

A metal-only fix cannot add hold buffers, so each cluster carries its own.
The ring node is the costly case. ``ring_clk`` has a specified hold
uncertainty of 200 ps, and a new ring flop fed by two spare gates from
another ring flop is about 185 ps short of hold at FF. Release 1.2 carries
1,397 hold cells on its 195 ring flops for the same reason. In a chain of
delay cells each ``HB4xp67`` drives only the next one's input (about
0.6 fF), and OpenSTA gives it 29.7 ps at FF on the rising edge with the 5%
early derate. The 185 ps, the 5.6 ps that the hold goal keeps and up to
about 27 ps of skew between two ring registers at FF come to about 218 ps,
which takes eight cells (238 ps). Clusters within half a base pitch of the
ring node's registers therefore carry eight.

A ``clk`` endpoint sees 8 ps of hold uncertainty and at most about 27 ps
of skew at FF. A new flop fed straight from a neighbour's output brings
about 26 ps of clock-to-output and wire, which leaves it about 17 ps short
with the margin, and two spare gates in the path close most of that. One
delay cell therefore serves one new ``clk`` register, and every other
cluster carries two, one for each flop of a fix.

Pitch and reach
~~~~~~~~~~~~~~~

A spare gate is generally not next to the logic it joins, so a fix routes
out to a cluster and back. The pitch follows from how much setup slack the
endpoints of the search, the report and the ring node have for that detour.
``flow/report_spare_reach.tcl`` times the detour with OpenSTA at SS (two
``NAND2xp5`` in a row, from a ``BUFx4`` driver into a scan flop's D, wire
estimated with the platform's signal RC and the constraints' OCV derate)
and measures every endpoint's setup slack at SS on the final database.

.. list-table:: Setup slack at SS of the endpoints a fix may touch (ps)
   :header-rows: 1

   * - Unit
     - Endpoints
     - Least
     - 10th percentile
     - Median
   * - search
     - 840
     - 74.8
     - 308.0
     - 598.4
   * - report
     - 139
     - 93.0
     - 206.1
     - 501.7
   * - ring node
     - 183
     - 466.0
     - 785.7
     - 4,457.8

These are release 2.0's final database (run r19, ``make spare-reach``).
The field was designed from release 1.2's (run r15): search 40.1, 223.7
and 613.6 ps, report 19.1, 361.1 and 551.7 ps. Release 2.0's ECO stage
repairs every endpoint to 18 ps of setup, which raised the least slacks.

.. list-table:: Two-gate detour at SS
   :header-rows: 1

   * - Distance to the cluster (one way)
     - Added delay
   * - 0 um
     - 24.4 ps
   * - 10 um
     - 58.6 ps
   * - 20 um
     - 94.8 ps
   * - 30 um
     - 132.8 ps
   * - 50 um
     - 211.2 ps
   * - 100 um
     - 428.3 ps

The setup goal keeps 13.2 ps, so a fix may spend an endpoint's slack less
that. An endpoint at the search's median can then take a detour of about
135 um one way, which is most of the die, and one at its 10th percentile
about 69 um. The report's are about 116 and 49 um, and the ring node
reaches over the whole die. The typical endpoint therefore does not set the
pitch. The tail does. A rectangular grid of 24 by 18.4 um (one cluster per
442 um2) puts every point within 21 um (Manhattan) of a grid point, which
costs about 99 ps, so in the logic band every endpoint with 113 ps or more
can reach its nearest cluster. Inside the search, the report and the ring
node a second grid halves the pitch both ways, so no point is more than
about 11 um from a grid point, and with the clusters' moves around the
slice columns no register is more than 20 um from a cluster (95 ps), so an
endpoint with 108 ps or more reaches it. A fix of ten gates takes two
clusters, and the second nearest lies at most one pitch further on (about
45 um in the band, 200 ps). Where a detour is long, the spare ``BUFx4``
drives the return wire, and a path's own driver, mostly an x1 cell, is
slower than the ``BUFx4`` of the model, so these reaches are upper bounds
for a single detour.

Some endpoints are beyond any metal-only fix. Two spare gates with no
detour at all take 24.4 ps, so an endpoint with less than 37.6 ps of slack
cannot take two more gates; on the 2.0 database none is that short.
Endpoints under about 108 ps need a cluster nearer than the grid promises,
and there are nine: six of the search's ``decode`` power bits (74.8 to
100.1 ps), the running-best compare-select loop's ``no_less`` (75.7 ps),
and the report's ``report_done`` and ``m_axis_tlast`` handshake registers
(93.0 and 104.4 ps). A fix on these needs a cluster within a few um, or
new base layers, or has to take its gates from the side of the path that
has slack. ``flow/report_spare_reach.tcl`` lists every endpoint of the
three units under 150 ps (29 on the 2.0 database).

A fix of this size
~~~~~~~~~~~~~~~~~~

``SDFHx1`` has no enable and no reset, and only a QN output. Two new
report bits that load under an enable and clear on the synchronous reset
take about three gates each: an ``AOI22`` as the hold mux (fed with the
flop's own QN and the inverted new value, its output is the next state
with the right polarity), a ``NOR2`` for the reset, and an inverter for
the enable shared by both. That is seven gates, which leaves two
clusters with 15 gates for the logic of the fix. A flop can instead take
its clock from a nearby gated leaf net, since moving its CLK wire to
another leaf changes no cell, and then needs no hold mux. Its hold must be
timed again on that leaf, which the cluster's delay cells serve.

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` runs after global placement and before the scan stitch
and detailed placement. It reads the macros, the rows and the slice sites
from the placed design and lays out the cluster points.

* The base grid covers the logic band from the west edge to the east strip.
* Inside the search, the report and the ring node, taken as the 5th to 95th
  percentile box of their placed registers (the ring node's grown by half
  a base pitch), the grid's half-pitch points are added, up to the strip's
  west edge.
* The east strip gets one column of points at its centre, one every 18.4 um,
  and one every 9.2 um beside the search, the report and the ring node.
* Each pin channel gets one point just above its read registers, none
  among them.

Each point then moves, in steps of two sites and one row, to the nearest
free box of 3 um by four rows (five at the ring node): clear of the macros
and their keep-out, of every slice column (the channels' read registers
among them) and of the other clusters. The cells are set in rows inside
that box, snapped to the site grid. Detailed placement legalizes them with
the rest, and they are then set FIRM, so no later placement pass pulls a
cluster apart. A cluster where the report and the ring node overlap gets a
flop on each clock and the ring node's eight delay cells.

.. list-table:: Size of the field
   :header-rows: 1

   * - Item
     - Value
   * - A cluster without delay cells
     - 16 cells, 1.44 um2
   * - Delay cells
     - 0.10 um2 each
   * - Field of release 2.0 (49 clusters: 28 base, 14 search and report,
       3 ring, 4 shared; 53 flops, 140 delay cells)
     - 86.5 um2, 1.44% of the logic's 5,989 um2 (run r19)
   * - Budget
     - at most 1.5% of the logic's cell area (about 90 um2), and the
       utilization goal of 55.5 to 56.5%

The field's power is mainly the clock pins of its flops, which run with the
free ``clk``, and its leakage. The run record gives its share.

Connections
~~~~~~~~~~~

Every spare is named ``spare_cNN_KIND_I`` by its cluster, and the tie cells
``spare_cNN_tielo`` and ``spare_cNN_tiehi`` drive the nets ``spare_cNN_low``
and ``spare_cNN_high``, so a later ECO script finds them by query. Gate
inputs sit on the cluster's tie nets (NAND2, AOI22, XNOR2 and AO22 inputs
high, the rest low), and outputs are left open. A tie connection is a plain
routed wire to the tie cell's output, so a fix cuts it and connects the pin
elsewhere in metal. The gates, tie cells and tie nets are held
(``dont_touch``) from their stage on, so repair, resizing and the router's
cleanup leave them alone.

The spare flop has only D tied. The spare stage puts its CLK on its
domain's root net, the ungated ``clk`` net or, in ring clusters, the ring
clock mux's output, so that the scan stitch sees its domain. The tree stage
takes it off before the tree is built, since the tree builder would draw
long branches out to the clusters that balancing then pays for on every
branch, and once the tree stands hangs it on the free-running leaf net of
its domain (ahead of no clock gate) whose nearest register lies nearest to
it. A fix that takes the flop into use therefore changes none of the
tree's cells. Its SI, SE and
QN join the scan stitch, so the flop is already tested and the chains need
no new base layers. The tree builder and the restitch cannot connect a held
instance (ODB-0370), and every hold repair up to the ECO stage may buffer a
spare flop's scan link at its QN, which a held driver refuses (RSZ-3009 on
the first build, b1). So the flops are held only in the final stage, and
until then the field check's master test catches a resized one. Every scan
script counts spare and functional flops apart, and the chains still hold
16 chains within 10 flops with every functional flop on one.

Release 2.1 itself may only rewire: it connects and disconnects pins of
``spare_*`` cells and of the cells the fix touches, and adds no cell, no
repair and no placement. Its own sign-off configuration keeps placement,
clock tree, ports and outline against release 2.0, fill included.

``views/srsa_spares.tsv`` lists every spare with its kind, cluster, cell,
place and the net on each input, for the team that makes the next fix.
``flow/check_spares.tcl`` measures the field on the final database (count
and area by kind, delay cells per cluster, the logic's area without the
spares, and the distance from every functional register to the nearest
complete cluster) and holds it to the bounds below.

.. list-table:: Bounds on the field
   :header-rows: 1

   * - Figure
     - Bound
   * - Spare area
     - at most 1.5% of the logic's cell area
   * - Logic cell area without spares
     - at most 6,050 um2
   * - Cells
     - every cluster complete, with the masters of its kinds
   * - Delay cells
     - at least two in every cluster, eight in every cluster with a
       ``ring_clk`` flop
   * - Reach
     - every register of the search and the report within 20 um of a
       complete cluster with a ``clk`` flop, every ring register within
       20 um of one with a ``ring_clk`` flop and eight delay cells, and
       every functional register within 60 um of a complete cluster

The half-pitch grid leaves no point more than 10.6 um from a grid point,
and a cluster moves up to about 8 um from its point to clear the slice
columns, so a register of the search, the report or the ring node lies
within 20 um of a cluster (a two-gate detour of about 95 ps). Release 2.0
reads 15.2 um and 15.0 um (run r19). The channels hold one cluster each,
at the foot of the 45 um above the read registers, so the SRAM enable
registers at the top of a channel are the farthest from any cluster
(49.5 um in r19), which the 60 um bound covers. They lie outside the units that
a fix is expected to touch.
