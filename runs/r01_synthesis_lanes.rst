r01: first synthesis and the choice of LANES
============================================

We synthesized the full-size RTL with the project's ORFS settings
(``flow/config.mk``: slow corner, ``-noabc``, no adder map, LVT first) at
``LANES = 2`` and, in a separate work folder, at ``LANES = 4``
(``VERILOG_TOP_PARAMS="LANES 4"``). ``LANES = 1`` was not synthesized,
because the plan's schedule shows it misses both the latency and the
interval bound.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (synth_stat)
     - Area incl. macros (um2)
     - Standard-cell area (um2)
   * - 2
     - 38,060
     - 15,950
     - 4,714
   * - 4
     - 53,979
     - 18,030
     - 6,794

Lines from ``reports/asap7/srsa/base/synth_stat.txt``::

    LANES = 2:   38060 1.59E+04 cells     Chip area for module '\srsa': 15949.593960
    LANES = 4:   53979 1.8E+04 cells      Chip area for module '\srsa': 18030.378660

Each correlator lane (``srsa_cmac``, two Dadda trees and the carry-save
accumulator) costs about 8,000 cells, so the step from two to four lanes adds
about 16,000. The trial placement (r02) shows 38,011 placed cells at
``LANES = 2`` before the clock tree and hold repair, which the closing notes
put at 8 to 24% more. ``LANES = 2`` therefore lands at about 41,000 to
47,000 placed cells, and ``LANES = 4`` at about 58,000 to 67,000. We keep
``LANES = 2``: it is nearer 50,000, it is the planned value, and it meets
both rate bounds (see the workload figures in the runs table).
