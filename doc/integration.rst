Pielinen-SRSA integration notes
===============================

These notes are for the radio unit's top-level team. The chip carries two
copies of ``srsa``, one per carrier, and nothing in the block is particular
to a copy. The figures are those of run r13 unless a section names another.
Run r13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit d131200, from an empty build folder with 8 threads. Its views name
the final stage's content key 3a28f2312c5d5b33c5bb636c89b79ccb in their
first line. Release 2.0 (run r19) changed the clock tree, the models and the
scan chains, and its own section below gives those figures.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/flow/views/``. The LEF, the two Liberty files and the scan chain
table of the signing run are committed under ``views/``. Each opens with a
comment line that names its generator and the content key of the final
stage, which follows from the sources alone, so every build of one commit
writes the same files. Sign-off compares the committed files with those of
every whole run. The GDS, the netlist and the SPEF are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``srsa.gds``
     - SRAMs as empty cells, to be replaced by their own layout (see SRAM
       layout)
   * - LEF
     - ``srsa.lef``
     - abstract with occupied layers bloated to obstructions, committed
   * - Netlist
     - ``srsa.v``
     - without taps, fill and decap
   * - SPEF
     - ``srsa.spef``
     - OpenRCX on the final database
   * - Liberty at SS and FF
     - ``srsa_ss.lib``, ``srsa_ff.lib``
     - timing models of the functional mode, each written in a session
       that reads one corner, and without the block's input driving cell,
       committed
   * - SDC by mode
     - ``srsa_func.sdc``, ``srsa_shift.sdc``
     - the block's constraints with the port budgets resolved to numbers
   * - Slice placement script
     - ``slice_place.tcl``
     - the flow's script made to run on its own, which reads the database
       named by ``SLICE_DB`` and writes ``slice_sites.tsv`` and
       ``slices.odb`` where it runs
   * - Scan chain table
     - ``srsa_scan.tsv``
     - each chain's ports and length, and its flops in shift order with
       their clock and polarity, committed
   * - Spare table
     - ``srsa_spares.tsv``
     - every spare cell with its kind, cluster, cell, place and the net on
       each input, committed (release 2.0 on)

A timing model written with both corners loaded takes the slow
clock-to-output into the fast view as well, which would hide hold misses at
the top. The block's SDC drives every input through a ``BUFx4``. The top
drives the ports with its own cells, so the models leave that driver out.

Reading the views
~~~~~~~~~~~~~~~~~

``make read-views`` reads the views as the top level does
(``tests/views/read_views.sh``). It loads the LEF in OpenROAD and holds it to
the plan, loads each model in OpenSTA inside a top netlist of one instance
and compares every port with the block's own timing at the same corner, and
runs the slice placement script from a folder that holds only the script
and the final database, where it must reproduce the flow's slice sites.
It also traces every chain in the netlist view from its ``scan_in`` port and
compares the scan chain table row by row.
``make read-views-negative`` shows each of these checks failing on a damaged
copy. On r13's final database all 19 checks pass, among them the two on the
scan chain table, ``scan_ports`` and ``scan_order``.

Timing models
~~~~~~~~~~~~~

OpenSTA writes a model without the SDC's OCV derates. At an input with data
arrival A, which is the SDC's input delay D after the clock arrival L at the
SDC's reference register, the model's setup requirement is T - U - A - S,
with T the period, U the setup uncertainty and S the block's setup slack
timed without derates. For ``s_axis_tvalid`` at SS that is 941 - 28 -
(368.855 + 376) - 359.578 = -191.433 ps, the model's figure. Setup and hold
agree with the block's timing within 0.01 ps at both corners. The rest
differs as follows, by port group.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - At the top
   * - Setup slack that the derates take at the inputs
     - up to 44 to 57 ps
     - up to 25 to 29 ps
     - keep it as margin, since a top derate does not reach the model's
       checks
   * - Hold slack that the derates take at the inputs
     - up to 42 to 49 ps
     - up to 22 to 26 ps
     - as above
   * - Clock to output against the block's latest arrival
     - +7.7 to +9.6 ps on ``clk`` outputs, up to +49 ps on the ring
     - +3.6 to +4.2 ps, up to +21 ps on the ring
     - conservative for setup
   * - Earliest output arrival before the latest
     - up to 39 ps on ``clk`` outputs, 148 ps on the ring
     - up to 15 ps, 50 ps on the ring
     - the model has the latest arrival only, so hold at the receiving
       registers needs this much more
   * - Derates' addition to clock to output
     - up to 25 to 59 ps
     - up to 14 to 28 ps
     - as for the inputs

``rst_n`` and ``ring_rst_n`` appear as setup checks against both clocks. The
block bounds them by one core period without clock latency and has no hold
check on them (interface, Resets), so the top should time them the same way
rather than by the model. ``test_mode`` and ``scan_en`` are held low in the
functional mode and have no arcs. Nor has ``m_axis_tdata[47]``, which is
constant. The models list ``VDD`` and ``VSS`` as plain inputs. The netlist
has no such ports, and the chip netlist leaves them unconnected.

With ideal clocks, OpenSTA takes the model's clock tree path off every check
of the block, as if the top's tree ended at the block's registers. The
figures above hold with the clocks propagated to the block's clock pins.

Hold at the top
~~~~~~~~~~~~~~~

The block's worst hold slack is +8.9 ps at FF in r13, in the functional and
the shift mode alike. Timed flat at a top, hold inside a block can read 4 to
6 ps worse than it does on the block alone, which would leave as little as
3 ps of that margin. We therefore advise the top to time the two instances
flat, with both netlists and their SPEF, and not to rely on the models alone
for hold.

Clocks and resets
-----------------

Drive ``clk`` at 1.0625 GHz and ``ring_clk`` at 100 MHz from unrelated
sources. Both resets are asynchronous at the pins and must stay low for at
least 40 ns. Either may be pulsed alone. The effect of each on traffic in
flight is given in the interface document (Resets).

The block's port budgets count from the mean clock arrival at its port
registers. The input stream has 565 ps inside the block after 376 ps outside,
and the report stream 471 ps inside after 470 ps outside. The ring ports have
4.5 ns on each side of the block.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The block's trees start at its clock pins. In r13, our clock check
measured the arrival of the late rising edge at the registers on sign-off's
parasitics, with the SDC's derates. The models carry their own figures, without
derates, as the clock pins' clock tree path.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
     - Skew
     - Model, min and max (rise)
   * - ``clk``
     - SS
     - 5,190
     - 384.5 ps
     - 406.3 ps
     - 426.7 ps
     - 42.1 ps
     - 314.2, 388.0 ps
   * - ``clk``
     - FF
     - 5,190
     - 219.4 ps
     - 235.0 ps
     - 245.9 ps
     - 26.5 ps
     - 188.8, 226.5 ps
   * - ``ring_clk``
     - SS
     - 195
     - 208.4 ps
     - 229.1 ps
     - 257.0 ps
     - 48.6 ps
     - 166.9, 225.0 ps
   * - ``ring_clk``
     - FF
     - 195
     - 115.9 ps
     - 127.8 ps
     - 142.3 ps
     - 26.4 ps
     - 96.6, 127.2 ps

The two instances are identical, so the chip's tree balances them by giving
both clock pins the same arrival. The port budgets are counted from the
clock arrival at the SDC's reference register (``-reference_pin``). That
arrival is 368.9 ps after the pin at SS and 214.1 ps at FF, on the late edge
and without derates (352.2 and 206.6 ps on the early edge). The top's
registers that face a block's stream ports should be clocked that much after
the pin arrival. The skew among the block's own registers stays inside the
block and is already in its timing. The ring ports have 4.5 ns on each side,
far more than ``ring_clk``'s insertion delay, so its balance is not critical.

Edges and layers
----------------

The input stream pins are on the west edge, the report stream and ring pins
on the east edge, and clocks, resets and scan pins on the south edge. Signal
pins are on M4 and M5, and signal wires stay on M1 to M7. The supply pins
are on M9, and the block's M8 and M9 straps carry power only. The top level
should feed VDD and VSS over the M9 straps at its bump pitch.

Pins by edge
~~~~~~~~~~~~

Signal pins are 0.024 um wide and reach 0.084 um into the block, centred on
the 0.048 um tracks of their layer. The table is written from the LEF by
``doc/pin_table.py`` (``python3 doc/pin_table.py build/flow/views/srsa.lef
doc/integration.rst r13``, naming the run). Along the edge means up from the south-west corner
on the west and east edges and east from it on the south edge.

.. pin table: written by doc/pin_table.py from the LEF of run r13

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Port
     - Bits
     - Pins
     - Along the edge (um)
   * - west
     - M4
     - ``s_axis_tdata``
     - 0 to 63
     - 64
     - 1.980 to 26.412
   * - west
     - M4
     - ``s_axis_tvalid``
     - 
     - 1
     - 26.796
   * - west
     - M4
     - ``s_axis_tready``
     - 
     - 1
     - 27.180
   * - west
     - M4
     - ``s_axis_tuser``
     - 
     - 1
     - 27.564
   * - west
     - M4
     - ``s_axis_tlast``
     - 
     - 1
     - 27.948
   * - west
     - M4
     - ``s_axis_tdata``
     - 64 to 127
     - 64
     - 28.332 to 52.764
   * - east
     - M4
     - ``m_axis_tdata``
     - 0 to 63
     - 64
     - 1.980 to 50.460
   * - east
     - M4
     - ``m_axis_tvalid``
     - 
     - 1
     - 51.228
   * - east
     - M4
     - ``m_axis_tready``
     - 
     - 1
     - 51.996
   * - east
     - M4
     - ``m_axis_tlast``
     - 
     - 1
     - 52.764
   * - east
     - M4
     - ``ring_in_valid``
     - 
     - 1
     - 56.748
   * - east
     - M4
     - ``ring_in_data``
     - 0 to 47
     - 48
     - 57.612 to 97.452
   * - east
     - M4
     - ``ring_out_valid``
     - 
     - 1
     - 98.316
   * - east
     - M4
     - ``ring_out_data``
     - 0 to 47
     - 48
     - 99.132 to 139.020
   * - south
     - M5
     - ``scan_in``, ``scan_out`` (alternating)
     - 0 to 7
     - 16
     - 7.452 to 106.620
   * - south
     - M5
     - ``rst_n``
     - 
     - 1
     - 111.804
   * - south
     - M5
     - ``clk``
     - 
     - 1
     - 113.004
   * - south
     - M5
     - ``test_mode``
     - 
     - 1
     - 114.204
   * - south
     - M5
     - ``scan_en``
     - 
     - 1
     - 115.404
   * - south
     - M5
     - ``scan_in``, ``scan_out`` (alternating)
     - 8 to 14
     - 14
     - 119.388 to 204.540
   * - south
     - M5
     - ``ring_clk``
     - 
     - 1
     - 212.892
   * - south
     - M5
     - ``ring_rst_n``
     - 
     - 1
     - 214.092
   * - south
     - M5
     - ``scan_in``, ``scan_out`` (alternating)
     - 15
     - 2
     - 217.308 to 218.508

.. end of pin table

Keep-out
~~~~~~~~

The LEF of r13 obstructs every metal layer, M1 to M9, from the south-west
corner to 226.0 x 140.729 um, the extent of what the block draws. Only a
strip of 0.271 um along the north edge is open. The top therefore routes
nothing across the block, and its wires end at the outline. It reaches a
signal pin on the pin's own layer and track from outside, straight in, which
is the layer's preferred direction on every edge (M4 east-west, M5
north-south).
The supply pins are 21 VDD and 21 VSS straps on M9, 1.6 um wide at 10.8 um
pitch, running from 1.071 to 139.869 um. They lie under the M9 obstruction
and are fed from above, not by the top's M9 wires.

Between two instances, or between an instance and another macro, a pin edge
needs a channel in which the top's wires turn off their pins' tracks. With
one track each on the crossing layer, that is at least the width below.
Facing pin edges need the sum. The north edge has no pins and may face
anything at the layers' spacing.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Turn onto
     - Channel at least
   * - west
     - 132 on M4
     - M5, 0.048 um pitch
     - 6.3 um
   * - east
     - 165 on M4
     - M5, 0.048 um pitch
     - 7.9 um
   * - south
     - 38 on M5
     - M4, 0.048 um pitch
     - 1.8 um
   * - north
     - none
     - 
     - 0 um

SRAM layout
-----------

In r13, ``srsa.gds`` places the eight SRAMs as references to an empty cell
named ``fakeram_256x128``, because the SRAM views that the block was built
with have no layout. Banks 1, 3, 5 and 7 are placed in R0 and banks 0, 2,
4 and 6 in MY, all with their origin at y = 55.824 um. When the top streams
the chip, it reads the memory's own GDS with the block's and lets that cell
of the same name replace the empty one. Our own stream allows the empty cells
by name (``GDS_ALLOW_EMPTY`` in the Makefile's GDS step). The chip's stream
should not, so that a missing memory layout stops it. The block's GDS has a
database unit of 0.25 nm, and its top cell is ``srsa``.

Power and IR drop
-----------------

Sign-off measures power at TT in the functional mode, on the bench's
workload with both clocks at their sign-off periods. The SRAMs' part is an
estimate. Their model is typical only and gives 23.95 mW at the workload's
activity, and sign-off adds 2.5 mW for each SRAM (20.0 mW in all) so that the
static drop is taken with every SRAM at full access. The total and the drops
below include that addition.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - Notes
   * - Power at the bench's workload, TT
     - 57.01 mW
     - the whole block
   * - SRAMs
     - 43.95 mW
     - estimate, 23.95 mW from the typical-only SRAM model and 20.0 mW
       added for full access
   * - Standard cells
     - 13.06 mW
     - clock tree 3.76 mW, registers 3.62 mW, other logic 5.68 mW
   * - Static IR drop, VDD
     - 0.39% (2.72 mV)
     - sign-off's static analysis at 0.7 V with ideal supplies at the 21 M9
       straps, against the 3% limit per rail
   * - Static IR drop, VSS
     - 0.59% (4.11 mV)
     - as above

The drop in the chip's grid down to the block's M9 pins adds to the block's
own, so the chip's grid may take the rest of the 3%. That is 2.61% (18.3 mV)
on VDD and 2.41% (16.9 mV) on VSS at each instance, with both instances
drawing at once.

Test
----

Tie ``test_mode`` and ``scan_en`` low in functional use. In scan test,
``test_mode`` high puts the ring logic on ``clk`` and bypasses the reset
synchronizers, and the 16 chains shift from ``scan_in`` to ``scan_out`` at up
to 100 MHz.

The chain order follows the block's clock tree, since the flow stitches the
chains again by clock leaf net once the tree is built, so it changes with
every release. Take it from ``views/srsa_scan.tsv`` of the same release,
never from an earlier one. Each chain has one row per flop in shift order
(position 0 is next to ``scan_in``) and a last row for its ``scan_out``
port. The ``inverted`` column gives the polarity at the flop's SI pin, or
at the port, against the value driven into ``scan_in``. Every SDFH flop
passes its inverse on through QN, so the polarity alternates along a
chain. The 189 flops of the ring node form one stretch inside one chain and
are entered and left through an AND with ``test_mode``.

Release 2.0
-----------

Release 2.0 is a new base. It merges ECO 1 into the sources and adds a
field of spare cells for the next fix, which will change metal and vias
only (plan, Spare cells). Its views are committed under ``views/`` and name
the final stage's content key in their first line; the figures here are
those of run r19 (``runs/r19_release_2_0.rst``).

Boundary
~~~~~~~~

The top level keeps placing two instances against release 1.2's LEF.
``make check-boundary`` (``tests/views/check_boundary.py``) compares the
new LEF with release 1.2's, which is kept as ``views/release_1.2/srsa.lef``:
pin names, directions and uses, layers, every pin rectangle, pin order, the
macro's size, origin, class, symmetry and site, and the extent of the
obstructions on every layer must be equal. Only the first line, which names
the content key, may differ. On r19's LEF it reads::

    PASS boundary: build/flow/views/srsa.lef against views/release_1.2/srsa.lef: 337 pins, 377 pin rectangles, obstructions on 15 layers

``make check-boundary-negative`` shows it failing on a moved, renamed and
reordered pin, a changed size, a grown obstruction, an unread statement and
a cut file. The obstructions still end at 140.729 um, 0.271 um below the
north edge, because the routing stages now block every signal layer above
that line (plan, Late changes).

Liberty differences
~~~~~~~~~~~~~~~~~~~

The models must be read again. ``doc/liberty_diff.py`` compares them with
release 1.2's (``views/eco1/`` at release 1.2's commit), table by table, at
those of release 1.2's load points that the new table covers.

.. list-table:: Change from release 1.2's models, in ps (new minus old)
   :header-rows: 1

   * - Port group
     - Arc
     - SS
     - FF
   * - ``clk``
     - clock tree path, min and max
     - +41 to +68
     - +23 to +32
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - clock to output
     - -62 to +67
     - -37 to +37
   * - ``m_axis_tready``
     - setup, hold
     - -100 to -58, +110 to +115
     - -31 to -14, +55 to +61
   * - ``s_axis_*``
     - setup, hold
     - -58 to +79, -69 to +64
     - -30 to +32, -27 to +32
   * - ``s_axis_tready``
     - clock to output
     - +102 to +108
     - +73 to +78
   * - ``ring_in_*``
     - setup, hold
     - -79 to +148, -147 to +82
     - -33 to +66, -64 to +33
   * - ``ring_out_*``
     - clock to output
     - -353 to +91
     - -155 to +38
   * - ``rst_n``, ``ring_rst_n``
     - setup
     - -60 to -3
     - -36 to -4
   * - ``scan_in``, ``scan_out``
     - setup and hold, clock to output
     - -141 to +64, -65 to +147; -62 to +67
     - -58 to +25, -22 to +61; -13 to +45

The ``clk`` tree ends about 40 to 70 ps later than release 1.2's at SS
(run r19), so most ``clk`` outputs leave later and the inputs'
setup and hold requirements move with it. The port budgets count from the
tree, so the block meets them, but the top level must balance its tree to
the new clock tree path. The ring outputs moved most: 43 of the 48
``ring_out_data`` pins now have load tables that reach 184 fF (release 1.2:
34, the rest 23 fF), so their drivers are stronger, and their clock to
output fell by up to 353 ps at SS, while the ring node's own tree moved by
3 ps.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The ``clk`` tree ends about 40 to 50 ps later than in release 1.1 and 1.2
at SS, which the top must balance to (the Clock insertion delay section
above gives release 1.1's). Our clock check measured, in run r19, the late
rising edge at the registers on sign-off's parasitics with the SDC's
derates. The models carry their own clock tree path, without derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
     - Skew
   * - ``clk``
     - SS
     - 5,239
     - 428.7 ps
     - 456.0 ps
     - 475.6 ps
     - 47.0 ps
   * - ``clk``
     - FF
     - 5,239
     - 247.9 ps
     - 261.2 ps
     - 273.3 ps
     - 25.4 ps
   * - ``ring_clk``
     - SS
     - 202
     - 211.7 ps
     - 231.5 ps
     - 259.8 ps
     - 48.1 ps
   * - ``ring_clk``
     - FF
     - 202
     - 117.7 ps
     - 129.3 ps
     - 144.0 ps
     - 26.3 ps

The register counts include the spare flops, 46 on ``clk`` and 7 on
``ring_clk``. Run r19's worst hold slack in the block is +10.0 ps at FF in
both modes. The advice to time both instances flat (Hold at the top)
stands.

Scan chains
~~~~~~~~~~~

The chains were stitched again on release 2.0's clock tree, so every
position and polarity changed. The 16 chains hold 337 to 341 flops, 5,429
in all: 5,376 functional flops and 53 spare flops, which shift like any other and are
marked by their ``spare_`` names in ``views/srsa_scan.tsv``. The table's
third line gives both counts. Scan patterns must be written again from this
table.

Spare table
~~~~~~~~~~~

``views/srsa_spares.tsv`` lists the 879 spare cells of the 49 clusters for
the team that makes the next fix: instance, kind, cluster, cell, place,
orientation and the net on each input. Gate inputs sit on the cluster's tie
nets ``spare_cNN_low`` and ``spare_cNN_high``, outputs are open, and each
flop has D tied, CLK on a free-running leaf net of the clock tree
(``ring_clk`` in the three clusters at the ring node, one flop on each clock
in the four that the report and the ring node share, ``clk`` elsewhere) and
SI, SE and QN on its chain. The cells are held
(``dont_touch``) in the database, and a fix only reconnects their pins.

.. list-table:: Spare cells by kind
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - ``nand2``
     - ``NAND2xp5``
     - 98
     - 5.72
   * - ``nor2``
     - ``NOR2xp33``
     - 98
     - 5.72
   * - ``inv``
     - ``INVx1``
     - 98
     - 4.29
   * - ``aoi22``
     - ``AOI22xp5``
     - 49
     - 4.29
   * - ``oai22``
     - ``OAI22xp5``
     - 49
     - 4.29
   * - ``xor2``
     - ``XOR2xp5``
     - 49
     - 6.43
   * - ``xnor2``
     - ``XNOR2xp5``
     - 49
     - 6.43
   * - ``ao22``
     - ``AO22x1``
     - 49
     - 6.43
   * - ``buf``
     - ``BUFx4``
     - 49
     - 5.00
   * - ``flop``
     - ``SDFHx1``
     - 53
     - 19.31
   * - ``delay``
     - ``HB4xp67``
     - 140
     - 14.29
   * - ``tielo``
     - ``TIELOx1 (R)``
     - 49
     - 2.14
   * - ``tiehi``
     - ``TIEHIx1 (R)``
     - 49
     - 2.14
   * - all
     -
     - 879
     - 86.47

Release 1.2 (ECO 1)
-------------------

Release 1.2 adds the spread-limited flag in report beat 0 bit 47 by a
functional ECO on release 1.1's database. Its views are committed under
``views/eco1/`` and written by ``make eco`` into ``build/eco1/flow/views/``.
The figures here are those of the ECO's views as run r15 built them
(``runs/r15_release_1_2.rst``). They name the ECO's final content key
0a3b5801d3a899d9b5c8543ce5e00170 in their first line.

What changed at the boundary:

- ``m_axis_tdata[47]`` was driven by a tie cell through its output buffer
  and had no timing arc. It now has a clock-to-output arc from the rising
  edge of ``clk``, from the new register ``u_report.m_axis_tdata[47]``
  through the same ``BUFx2`` output buffer. At the Liberty's 2.88 and
  5.76 fF load points the arc is 514.9 and 522.6 ps (rise) and 510.5 and
  516.8 ps (fall) at SS, and 289.5 and 293.1 ps (rise) and 289.6 and
  293.0 ps (fall) at FF. That is 18 to 27 ps slower than bit 46 at SS and
  13 to 14 ps at FF, because the buffer is smaller. The pin's capacitance is
  3.075 fF as before.
- The LEF is the same as release 1.1's apart from its first line, which
  names the ECO's content key. Pins, their shapes and order, the outline
  and the obstructions did not change.
- Every other table value of the Liberty models moved by at most 3.2 ps
  at SS and 1.3 ps at FF (``m_axis_tdata`` clock-to-output, whose bank's
  leaf net took the new register), and the ring outputs by under 0.01 ps.
  Only the 21 touched nets and 6 neighbours were routed again. The models
  must be read again all the same.
- Three scan flops joined chains 13, 14 and 15, which now hold 336, 340 and
  334 flops (333 to 340 over the 16 chains). Every flop after a new one in
  those chains moves one place and changes its inversion, so shift
  patterns must be written again from ``views/eco1/srsa_scan.tsv``. The
  chain ends and the scan ports did not change.
