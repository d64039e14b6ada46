Pielinen-SRSA units
===================

This note fixes the ports between the units of ``srsa`` so that each unit can
be written and read on its own. Every signal is active high unless its name
ends in ``_n``. All unit outputs come from flops unless the table says
otherwise. ``clk`` is the core clock and ``rst_n`` the core logic reset
(synchronous, from ``srsa_reset_sync``). ``drop`` is a one-cycle pulse from
the ingest that clears every stage of the user in progress in the same cycle.
``start`` is a one-cycle pulse from the ingest when a user's first beat is
stored. Every unit that has clock gates also takes ``scan_en``, which goes
to their test enables. Flattened arrays put element 0 in the low bits. Candidate arrays are
indexed ``4*p + i`` for port ``p`` and slot ``i``.

Core pipeline
-------------

.. code-block:: text

   pins -> ingest -> beat -> membank (write) ---------> macros
                         \-> power -> sorter -> candidates
   candidates -> corr -> membank (read) -> corr lanes (cmac) -> pairtest
   pairtest (96 bits) + candidates -> search -> report -> pins

srsa_ingest
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and logic reset
   * - ``port_rst_n``
     - in
     - 1
     - Early reset for the ``s_axis_tready`` flop (falls a cycle before
       ``rst_n``)
   * - ``s_axis_*``
     - 
     - 
     - The input stream pins
   * - ``cfg_valid``
     - in
     - 1
     - The core has a configuration word since the last reset of either side
   * - ``cfg_enable``, ``cfg_thresh[3:0]``, ``cfg_spread[2:0]``
     - in
     - 8
     - Live configuration
   * - ``report_done``
     - in
     - 1
     - Pulse: the last report beat was taken
   * - ``beat_valid``
     - out
     - 1
     - A stored beat, one cycle
   * - ``beat_port[1:0]``, ``beat_beam[4:0]``, ``beat_group[3:0]``
     - out
     - 11
     - Its place in the user
   * - ``beat_data[127:0]``
     - out
     - 128
     - Its data
   * - ``start``, ``drop``
     - out
     - 1
     - Pulses, see above. ``start`` comes with ``beat_valid`` of beat 0.
   * - ``user_thresh[3:0]``, ``user_spread[2:0]``, ``user_seq[15:0]``
     - out
     - 23
     - Snapshot taken with the user's first beat, and its sequence number
   * - ``busy``
     - out
     - 1
     - A user is in progress or waiting for its report
   * - ``dropped[31:0]``
     - out
     - 32
     - Users dropped since the core reset

srsa_power
~~~~~~~~~~

Inputs ``clk``, ``rst_n``, ``drop``, ``beat_valid``, ``beat_port``,
``beat_beam``, ``beat_group``, ``beat_data``. Outputs ``power_valid`` (one
cycle per beam, after the beam's 16th beat), ``power_port[1:0]``,
``power_beam[4:0]`` and ``power_value[37:0]``. Eight squarers with Dadda
reduction feed a sum of eight squares, and the 38-bit accumulator adds one
beat per cycle with no stall.

srsa_sorter
~~~~~~~~~~~

Inputs ``clk``, ``rst_n``, ``drop``, ``start`` and the ``power_*`` outputs.
Outputs ``port_done[3:0]`` (level, set once port ``p``'s four candidates are
final, cleared by ``start`` and ``drop``), ``cand_beam[79:0]`` (16 x 5 bits)
and ``cand_power[607:0]`` (16 x 38 bits). The candidates of a port are valid
while its ``port_done`` bit is set and hold until the next ``start`` or
``drop``.

srsa_membank
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - ``scan_en`` holds every chip enable low
   * - ``beat_valid``, ``beat_port``, ``beat_beam``, ``beat_group``,
       ``beat_data``
     - in
     - 
     - Write, from the ingest
   * - ``rd_req``
     - in
     - 1
     - Read one word from each of two ports this cycle
   * - ``rd_port_a[1:0]``, ``rd_beam_a[4:0]``, ``rd_port_b[1:0]``,
       ``rd_beam_b[4:0]``, ``rd_group[3:0]``
     - in
     - 18
     - The two words. ``rd_port_a`` differs from ``rd_port_b``.
   * - ``rd_valid``
     - out
     - 1
     - Read data valid, exactly ``RD_LATENCY`` = 4 cycles after ``rd_req``
   * - ``rd_data_a[127:0]``, ``rd_data_b[127:0]``
     - out
     - 256
     - The two words

Port ``p`` uses macros ``2p`` (beams 0 to 15) and ``2p+1`` (beams 16 to 31),
word address ``{beam[3:0], group[3:0]}``. The macro inputs come from flops in
the membank. Each port's read data passes a 2:1 macro select into a read
register in that port's pin channel, and then an A/B select into the output
registers. A write and a read never reach one macro in the same cycle, and an
immediate assertion checks it.

srsa_corr and srsa_cmac
~~~~~~~~~~~~~~~~~~~~~~~

``srsa_corr`` inputs: ``clk``, ``rst_n``, ``drop``, ``start``,
``port_done[3:0]``, ``cand_beam[79:0]``, and the membank's ``rd_valid``,
``rd_data_a``, ``rd_data_b``. Outputs: the membank's ``rd_*`` requests, and
``corr_valid`` (one cycle per candidate pair), ``corr_pair[2:0]`` (0 to 5 in
the order (0,1), (0,2), (1,2), (0,3), (1,3), (2,3)), ``corr_i[1:0]``,
``corr_j[1:0]``, ``corr_re[38:0]`` and ``corr_im[38:0]``.

A port pair starts as soon as both of its ports are done and the previous
pair has issued its last read. Candidate pairs run ``i`` major, ``j`` minor,
and the 16 word groups of a beam in order, one word pair every ``4/LANES``
cycles.

``srsa_cmac`` is one lane: inputs ``clk``, ``rst_n``, ``clear``,
``in_valid``, ``in_first``, ``in_last``, ``a[31:0]`` and ``b[31:0]`` (I low,
Q high); outputs ``out_valid``, ``out_re[38:0]`` and ``out_im[38:0]``, the sum
of ``a * conj(b)`` from ``in_first`` to ``in_last``. The accumulator is held
in carry-save form, so its loop is one full-adder level deep, and the final
carry-propagate add is a pipeline stage after ``in_last``.

srsa_pairtest
~~~~~~~~~~~~~

Inputs ``clk``, ``rst_n``, ``drop``, ``start``, ``user_thresh[3:0]``,
``cand_power[607:0]`` and the ``corr_*`` outputs. Outputs ``compat[95:0]``
(bit ``16*pair + 4*i + j``) and ``compat_done`` (level, set once all 96 bits
are in, cleared by ``start`` and ``drop``).

srsa_search
~~~~~~~~~~~

Inputs ``clk``, ``rst_n``, ``drop``, ``start``, ``compat_done``,
``compat[95:0]``, ``user_spread[2:0]``, ``cand_beam`` and ``cand_power``.
Outputs ``result_valid`` (one-cycle pulse), ``result_rank[2:0]``,
``result_mask[3:0]``, ``result_slot[7:0]`` (2 bits a port),
``result_beam[19:0]`` (5 bits a port) and ``result_sum[39:0]``. Unchosen
ports give slot and beam 0. The search visits codes 1 to 624, one a cycle,
with a running best and found bit per rank.

srsa_report
~~~~~~~~~~~

Inputs ``clk``, ``rst_n``, ``port_rst_n``, the ``result_*`` outputs,
``user_seq``, ``user_thresh``, ``user_spread`` and ``m_axis_tready``.
Outputs ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
``report_done`` (pulse when the second beat is taken) and ``reports[31:0]``.

Crossings and ring
------------------

srsa_cdc
~~~~~~~~

Core side: ``clk``, ``rst_n``, ``ring_reset`` (the core's copy of the ring
reset, active high), outputs ``cfg_valid``, ``cfg_enable``,
``cfg_thresh[3:0]``, ``cfg_spread[2:0]``, inputs ``busy``,
``reports[31:0]``, ``dropped[31:0]``.

Ring side: ``ring_clk`` (after the clock mux), ``ring_rst_n``,
``core_reset`` (the ring's copy of the core reset, active high), inputs
``cfg_send`` (pulse) and ``cfg_word[7:0]`` (``{spread, thresh, enable}``,
held), outputs ``cfg_busy`` (a word is on its way), ``status_valid`` (pulse),
``status_busy``, ``status_reports[31:0]``, ``status_dropped[31:0]``.

Both directions are held words with a toggle request and a toggle
acknowledge through ``srsa_sync``. The core sends a status word again as soon
as the previous one is acknowledged. Each side's handshake flops are cleared
by its own reset and by its copy of the other side's reset.

srsa_ring
~~~~~~~~~

Inputs ``ring_clk``, ``ring_rst_n``, ``port_rst_n``, ``ring_in_valid``,
``ring_in_data[47:0]``, ``core_reset``, ``cfg_busy`` and the ``status_*``
outputs of the crossing. Outputs ``ring_out_valid``, ``ring_out_data[47:0]``,
``cfg_send`` and ``cfg_word[7:0]``. Parameter ``LANES`` for the ID register.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``srsa_sync``
     - ``clk``, ``clear``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - Two flops per bit, synchronous clear
   * - ``srsa_reset_sync``
     - ``clk``, ``rst_pin_n``, ``test_mode``, ``port_rst_n``, ``rst_n``
     - Three flops. ``port_rst_n`` is the second, ``rst_n`` the third. With
       ``test_mode`` high both follow the pin.
   * - ``srsa_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - The kit's ICG cell
   * - ``srsa_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``clk1`` when ``select`` is high
   * - ``srsa_sram``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
       ``rdata[127:0]``
     - One ``fakeram_256x128``

Clock gating
------------

Every register bank of three bits or more that holds its value under a common
enable is clocked through its own ``srsa_clock_gate``, with ``scan_en`` on the
test enable. A bank with a synchronous reset opens its gate during reset too.
The banks are listed in the plan.
