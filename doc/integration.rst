Pielinen-SRSA integration notes
===============================

These notes are for the radio unit's top-level team. The chip carries two
copies of ``srsa``, one per carrier, and nothing in the block is particular
to a copy.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Status
   * - GDS, LEF
     - ``make`` (flow stages to GDS)
     - not built yet (the flow ends at detailed placement)
   * - Netlist, SPEF
     - ``make``
     - not built yet
   * - Liberty at SS and FF
     - ``make``, one session for each corner
     - not built yet
   * - SDC by mode
     - ``flow/srsa_func.sdc``, ``flow/srsa_shift.sdc``
     - written
   * - Slice placement script
     - ``flow/slice_place.tcl``
     - written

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
