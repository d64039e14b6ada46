r11: the release rebuilt from an empty build folder
===================================================

``make views RUN=r11`` ran on a clean clone of the release commit 19c0eaf
(tag ``v1.0``) with an empty build folder and the pinned 8 threads, beside
another run on the same machine. It took 73 minutes to the GDS and views.
We compared its results with run r10's, which the release signed off.

.. list-table::
   :header-rows: 1

   * - Result
     - r11 against r10
   * - Tree stage leaf groups, hold buffers
     - equal: 387.4 to 408.3 ps at SS after balancing, 1,392 hold buffers
   * - Trim, global-route repair
     - equal: 429.0 to 449.3 ps after the trim, 1,214 hold buffers
   * - Routed timing (ECO stage)
     - equal: setup +17.5 ps, hold +5.6 ps at FF in both modes
   * - Netlist, SDC of both modes
     - byte for byte equal
   * - LEF, Liberty at SS and FF, slice script
     - equal but for the header line, which names the run
   * - SPEF
     - equal but for the ``*DATE`` line
   * - GDS
     - same size, 1,068 bytes differ; KLayout's ``LayoutDiff`` finds the
       layouts identical, so the bytes are the GDS's time stamps
   * - ``17_final.odb``
     - differs in size and content; not looked into, since every view
       written from it is equal

So the flow repeats at 8 threads, and the committed views are what a fresh
build of the release gives. Sign-off was not run on r11, because its LEF
header names r11 and the ``rebuilt`` item compares the LEF byte for byte.
