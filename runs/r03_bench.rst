r03: testbench, coverage and mutants on the RTL
===============================================

``signoff run signoff/srsa.toml --only lock,design,bench,mutants,coverage`` on
the RTL at ``LANES = 2`` (the README's test command runs the same). The twelve
runs of ``tb/srsa_tb.sv`` are listed in ``tb/README.rst``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 190 s
   figures: bench_report_latency_cycles=2785 bench_user_interval_cycles=4812
   rtl_simulation_s 20.79

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - User interval, workload run
     - 5,500 cycles
     - 4,812
   * - Report latency, largest over all runs
     - 3,400 cycles
     - 2,809 (2,785 in the workload run)
   * - Run time of the twelve runs
     - 40 s
     - 20.8 s
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20

The plan expected about 2,720 cycles of latency and 4,770 of interval at
``LANES = 2``. The pair test takes 22 cycles per result rather than the
plan's 10, and the search 649 to 721 cycles from the last compatibility bit,
which accounts for most of the difference.

Mutants
-------

The first mutation run caught 24 of 30 in the draw over all modules (the bar
is 26). Four survivors were in the correlator lanes' multiplier trees (a stuck
partial-product bit or full-adder XOR) and one in the clock mux input that is
used only in test mode. An error of a few units in the low bits of a
correlation vanishes in the pair test's 18-bit floor, so no ordinary user
shows it. We added the case file ``sensitive``: eight users whose report flips
between rank 2 and rank 1 on a change of one unit in one correlation
component, in either direction. We also added a run in test mode, with the
ring on ``clk``. Both kinds of survivor are now caught.

The survivors left in the final run, and what they change:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the pins
   * - ``u_corr.tag_valid[2]`` stuck at 1
     - None. The lane valid then stays high, but it only opens clock gates.
       The first-term and last-term tags define every sum.
   * - Lane 1 ``sum_done`` reset lost
     - None. ``term_valid`` is still reset, so the extra load of lane 1's
       result is overwritten before it is used.
   * - ``u_membank`` write select ``beat_port == PORT`` stuck at 1
     - None. Ports 0 to 2 also write the port-3 macro, but port 3 rewrites
       every word before it is read.
   * - ``u_corr`` schedule gate enable without ``~rst_n``
     - None. The schedule keeps its value through a core reset, and every
       user's first beat clears it.
   * - ``u_ring.send_pending`` never cleared
     - Timing only. The node keeps resending the configuration, so a write
       reaches the core up to one crossing later (about 50 ns). The
       specification bounds neither.
   * - ``u_search`` code gate enable stuck on
     - None. A power-saving enable.

Not checked here: gate-level simulation, equivalence and the other checks that
need the final netlist or a routed database.
