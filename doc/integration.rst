Pielinen-SRSA integration notes
===============================

These notes are for the radio unit's top-level team. The chip carries two
copies of ``srsa``, one per carrier, and nothing in the block is particular
to a copy.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``srsa.gds``
     - SRAMs as empty cells, to be replaced by their own layout
   * - LEF
     - ``srsa.lef``
     - abstract with occupied layers bloated to obstructions
   * - Netlist
     - ``srsa.v``
     - without taps, fill and decap
   * - SPEF
     - ``srsa.spef``
     - OpenRCX on the final database
   * - Liberty at SS and FF
     - ``srsa_ss.lib``, ``srsa_ff.lib``
     - timing models of the functional mode, each written in a session
       that reads one corner, and without the block's input driving cell
   * - SDC by mode
     - ``srsa_func.sdc``, ``srsa_shift.sdc``
     - the block's constraints with the port budgets resolved to numbers
   * - Slice placement script
     - ``slice_place.tcl``
     - a copy of the flow's script

A timing model written with both corners loaded takes the slow
clock-to-output into the fast view as well, which would hide hold misses at
the top. The block's SDC drives every input through a ``BUFx4``; the top
drives the ports with its own cells, so the models leave that driver out.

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

Edges and layers
----------------

The input stream pins are on the west edge, the report stream and ring pins
on the east edge, and clocks, resets and scan pins on the south edge. Signal
pins use M1 to M7. The supply pins are on M9, and the block's M8 and M9
straps carry power only. The top level should feed VDD and VSS over the M9
straps at its bump pitch.

Test
----

Tie ``test_mode`` and ``scan_en`` low in functional use. In scan test,
``test_mode`` high puts the ring logic on ``clk`` and bypasses the reset
synchronizers, and the 16 chains shift from ``scan_in`` to ``scan_out`` at up
to 100 MHz.
