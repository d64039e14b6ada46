Runs
====

One row per run that reached a stage. Slacks are at the slow corner (setup)
and the fast corner (hold) with 5% OCV and the specification's uncertainty,
from ``flow/report.tcl`` unless the record says otherwise. Placement-stage
figures use ideal clocks and placement parasitics. "n/r" means the stage was
not reached, so the figure does not exist yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 11fc1fd
     - synthesis, LANES = 2 and 4
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 4,714 (LANES = 2)
     - r01_synthesis_lanes.rst
   * - r02
     - 7f050d3
     - detailed placement
     - +32.3
     - 0
     - -197.9
     - none (scratch global route)
     - n/r
     - 5,339
     - r02_trial_placement.rst
   * - r03
     - b501f06
     - bench, coverage, mutants on the RTL
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - r03_bench.rst
