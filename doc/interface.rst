Pielinen-SRSA interface
=======================

Pielinen-SRSA takes the sounding spectra of one user terminal, four transmit
ports one after the other, and reports which set of beams the radio can use to
serve that user with the most layers. This document gives everything that is
seen at the block's pins and registers. A testbench can be written from it
alone.

Ports
-----

Every port is registered inside the block. Inputs go to a flop and outputs
come from a flop, except the clocks, the resets and the scan pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.0625 GHz (941 ps). In scan shift, 100 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Input stream data, four subbands of one beam
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Input stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Input stream ready
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a port (beat 511)
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - First beat of a user (beat 0 of port 0)
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Report stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Report stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Report stream ready
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Second and last beat of a report
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring word valid, from the previous node
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - Ring word, from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring word valid, to the next node
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - Ring word, to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test: puts the ring logic on ``clk`` and bypasses the reset
       synchronizers. Tied low in functional use.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Low in functional use.
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs. Low in the RTL, driven by the chains after
       stitching.

Input stream
------------

A user is four ports of 512 beats each, port 0 first. A beat carries four
consecutive subbands of one beam. Within a port, beam ``b`` occupies beats
``16b`` to ``16b+15``, and beat ``16b+g`` holds subbands ``4g`` to ``4g+3``.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Contents
   * - ``[32k+15:32k]``
     - I of subband ``4g+k``, 16-bit two's complement
   * - ``[32k+31:32k+16]``
     - Q of subband ``4g+k``, 16-bit two's complement

``s_axis_tuser`` is high on beat 0 of port 0 and on no other beat.
``s_axis_tlast`` is high on beat 511 of every port and on no other beat. A
beat is taken at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high.

Framing
~~~~~~~

The block counts the beats of a user itself. The following rules apply to
every taken beat, in this order.

#. A beat with ``s_axis_tuser`` high starts a new user, whatever the block was
   doing. If a user was in progress it is dropped first. This holds with
   ENABLE clear too.
#. A beat without ``s_axis_tuser`` while no user is in progress is discarded.
#. A beat with ``s_axis_tlast`` high that is not beat 511 of its port, or beat
   511 with ``s_axis_tlast`` low, drops the user in progress. The beat itself
   is discarded.
#. Otherwise the beat is stored as the next beat of the user.

A beat 0 with both ``s_axis_tuser`` and ``s_axis_tlast`` high starts a user
and drops it at once. A dropped user sends no report, increments DROPPED and
still used up a sequence number. Beats that arrive after a drop are discarded
until the next beat with ``s_axis_tuser``. Discarded beats are not counted.

After the last beat of port 3 the block takes no beat until the last beat of
that user's report has been taken on the report stream. Then it takes the next
user at once, so under sustained traffic a new user starts every
``user_interval`` cycles (see Performance).

Ready
~~~~~

``s_axis_tready`` is high when all of these hold:

* the core is out of reset and has taken a configuration word from the ring
  since its last reset and since the ring's last reset,
* no user is waiting for its report (between the last beat of port 3 and the
  last report beat),
* ENABLE is set, or a user is in progress.

``s_axis_tready`` comes from a flop, so it follows these conditions a cycle or
two late. It may also fall for a cycle while the block checks whether the last
beat of port 3 was taken. The source must not depend on either.

With ENABLE cleared while a user is in progress, the block takes the rest of
that user (or the beats of any user started by ``s_axis_tuser`` before the
user ended) and then holds ``s_axis_tready`` low. A user that ends by a drop
also ends the in-progress condition.

Function
--------

The function is defined on the 2,048 beats of a user that was not dropped.
Let ``X[p][b][n]`` be subband ``n`` (0 to 63) of beam ``b`` (0 to 31) of port
``p`` (0 to 3), a complex number with 16-bit I and Q.

Powers
~~~~~~

``P[p][b] = sum over n of I^2 + Q^2``, exact, 38 bits unsigned.

Candidates
~~~~~~~~~~

For each port the block keeps the four strongest beams, strongest first. Beams
are offered in index order. Each of the four entries starts empty, an empty
entry takes any beam, and a valid entry is displaced only by a strictly
greater power. The result equals a stable sort of the 32 beams by descending
power, ties to the lower beam index, cut to four. ``c[p][i]`` is the beam of
candidate slot ``i`` of port ``p``, and ``Pc[p][i]`` its power. A port whose
beam 1 has power 5 and all others 0 has candidates 1, 0, 2, 3.

Correlations
~~~~~~~~~~~~

For each port pair ``(p, q)`` with ``p < q`` and each candidate pair
``(i, j)``::

    C = sum over n of X[p][c[p][i]][n] * conj(X[q][c[q][j]][n])
    Cr = sum over n of (Ip*Iq + Qp*Qq)
    Ci = sum over n of (Qp*Iq - Ip*Qq)

``Cr`` and ``Ci`` are exact, 39 bits signed.

Pair test
~~~~~~~~~

With ``T`` the user's threshold (0 to 15), the arithmetic right shifts round
toward minus infinity::

    Pp' = Pc[p][i] >> 18       (20 bits)
    Pq' = Pc[q][j] >> 18
    Cr' = Cr >>> 18            (21 bits signed)
    Ci' = Ci >>> 18
    compatible = 16 * (Cr'^2 + Ci'^2) <= T * Pp' * Pq'

There are 6 x 16 = 96 compatibility bits per user.

Pairing search
~~~~~~~~~~~~~~

A combination chooses for each port either nothing (``x[p] = 0``) or
candidate slot ``x[p] - 1`` (``x[p]`` = 1 to 4). Its code is
``x0 + 5*x1 + 25*x2 + 125*x3``, from 1 to 624, and its rank is the number of
chosen ports. A combination is valid when the beams of its chosen ports are
all different and every pair of chosen ports is compatible on the chosen
slots. Its sum is the sum of the chosen powers (40 bits).

For each rank the best combination is the valid one with the greatest sum,
ties to the lower code. The block reports the highest rank that has a valid
combination and whose best combination passes the spread test::

    Pc * 2^s >= Pmax   for every chosen power Pc

``Pmax`` is the largest chosen power and ``s`` the user's spread (0 to 7).
Powers are the exact 38-bit values. A rank with no valid combination is
skipped. Every rank-1 combination is valid and passes, so every user that is
not dropped gets a report.

Examples:

* An all-zero user reports rank 4 at code 194: ports 0 to 3 on slots 3, 2, 1,
  0, beams 3, 2, 1, 0, sum 0.
* A user whose every sample is I = Q = 1000 has no compatible pair at any T
  and reports rank 1, port 0, slot 0, beam 0.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

The user's ``T`` and ``s`` are those of the configuration that the core holds
when the user's first beat is taken. A ring write during a user applies to the
next user.

Report stream
-------------

Each report is two 64-bit beats. The second beat carries ``m_axis_tlast``.
``m_axis_tvalid`` and ``m_axis_tdata`` hold until the beat is taken.

.. list-table:: Report beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - Rank, 1 to 4
   * - ``[3]``
     - 0
   * - ``[7:4]``
     - Port mask, bit ``p`` set when port ``p`` is chosen
   * - ``[8p+12:8p+8]``
     - Beam of port ``p``, 0 when not chosen
   * - ``[8p+14:8p+13]``
     - Candidate slot of port ``p``, 0 when not chosen
   * - ``[8p+15]``
     - 0
   * - ``[43:40]``
     - ``T`` used
   * - ``[46:44]``
     - ``s`` used
   * - ``[47]``
     - Spread-limited flag (0 in release 1.1)
   * - ``[63:48]``
     - User sequence number

.. list-table:: Report beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - ``[39:0]``
     - Summed power of the chosen beams
   * - ``[63:40]``
     - 0

The sequence number counts every user started since the core reset, dropped
ones too, from 0, modulo 2^16. A gap in the sequence numbers of the reports
therefore shows a dropped user.

From release 1.2, bit 47 of beat 0 is the spread-limited flag. It is 1 when
some rank above the reported rank has a valid combination. The best
combination of that rank must then have failed the spread test. The flag is 0
otherwise, and bit 47 of beat 1 stays 0. Release 1.1 drives the flag 0. For
example:

* The all-zero user reports rank 4 with the flag at 0.
* The user whose every sample is I = Q = 1000 reports rank 1 with the flag at
  0, because ranks 2 to 4 have no valid combination.
* A user whose best rank-4 combination fails the spread test at its ``s``,
  while its best rank-3 combination passes, reports rank 3 with the flag at 1.

Register ring
-------------

The radio unit's registers sit on a daisy-chained ring clocked by
``ring_clk``. A node registers the word in and out, so a word taken at one
rising edge of ``ring_clk`` leaves on ``ring_out_*`` after the next rising
edge. The node never stalls the ring.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47:46]``
     - Kind: 0 read request, 1 write request, 2 read response, 3 write
       response
   * - ``[45]``
     - Error
   * - ``[44:40]``
     - Hop count
   * - ``[39:32]``
     - Register address (word)
   * - ``[31:0]``
     - Data

A request with hop 0 is served by this node and leaves as a response of the
matching kind with hop 0 and the same address. A read response carries the
register's value. A write response carries the request's data word
unchanged, also when the write is refused. Any
other request leaves with its hop count reduced by one and all other fields
unchanged. Responses pass unchanged.

A read of an unmapped address returns error 1 and data 0. A write to an
unmapped address or to a read-only register returns error 1 and changes
nothing. The response's error bit is this node's verdict. A request's
incoming error bit is ignored. A cycle with ``ring_in_valid`` low gives a cycle with
``ring_out_valid`` low.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - RO
     - ``0x535253`` & LANES
     - ``[31:8]`` block code ``0x535253``, ``[7:0]`` LANES
   * - 1
     - CTRL
     - RW
     - 0
     - ``[0]`` ENABLE
   * - 2
     - THRESH
     - RW
     - ``0x28``
     - ``[3:0]`` T (reset 8), ``[6:4]`` s (reset 2)
   * - 3
     - STATUS
     - RO, W1C
     - 0
     - ``[0]`` framing error (sticky, W1C), ``[1]`` core in reset, ``[2]``
       busy
   * - 4
     - REPORTS
     - RO
     - 0
     - Reports sent, 32 bits, wrapping
   * - 5
     - DROPPED
     - RO
     - 0
     - Users dropped, 32 bits, wrapping

Bits that the table does not name read 0 and are ignored on write. A write to
STATUS is not an error. Writing 1 to bit 0 clears the framing error.

REPORTS counts reports whose last beat was taken. Busy is set while a user is
in progress or waiting for its report. REPORTS, DROPPED and busy are read from
a shadow in the ring node that the core refreshes continuously. The shadow is
at most 16 ring cycles old (about 10 in steady operation).

The framing-error bit is set when a status word arrives from the core with a
DROPPED count different from the shadow's, except for the first status word
after a ring reset, which loads the shadow without setting the bit. A write of
1 clears it. When both happen in the same ring cycle, the set wins. A core
reset alone clears the shadow to zero (so the first status word afterwards,
with DROPPED = 0, sets nothing) and leaves the framing-error bit as it is.

Core in reset reads 1 while the ring's copy of the core reset is asserted.
While it is, REPORTS, DROPPED and busy read 0.

Configuration
~~~~~~~~~~~~~

The ring node sends ENABLE, T and s to the core as one word after every write
to CTRL or THRESH, after its own reset ends and after the core's reset ends.
A write made while a word is on its way is sent as soon as that one is
acknowledged, so the core always ends with the last value written. The core
holds ``s_axis_tready`` low after its own reset, and after a ring reset,
until it has taken such a word. Out of reset, a written value reaches the
core within 8 ring cycles of the ``ring_clk`` edge that takes the write.

Resets
------

Each reset pin is asynchronous. Inside the block both the assertion and the
release pass through a synchronizer of the pin's own domain, so the outputs
change only on their own clock edges. From the third rising edge of a
domain's clock after its reset pin falls, the domain's handshake outputs
(``s_axis_tready`` and ``m_axis_tvalid`` for the core, ``ring_out_valid`` for
the ring) are low, and from the fourth its logic is in reset. A port takes no
transfer while the logic behind it is in reset.

Each reset is also synchronized into the other domain, where it clears that
side of the crossings. A reset of one domain alone never leaves a transfer
between the domains half done.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - User in progress
     - Lost, no report, not counted as dropped
     - Continues. ``s_axis_tready`` is low until the resent configuration
       arrives, then the user goes on.
   * - Report waiting or being sent
     - Lost. ``m_axis_tvalid`` falls.
     - Unaffected
   * - Ring words in flight in the node
     - Unaffected
     - A word taken at the first ``ring_clk`` edge after ``ring_rst_n``
       falls leaves at the second. Words taken from the second edge until
       the ring leaves reset are lost, and ``ring_out_valid`` is low.
   * - Registers CTRL, THRESH
     - Unaffected, resent to the core when the core reset ends
     - Back to reset values and sent to the core
   * - REPORTS, DROPPED, busy
     - Counters cleared. The shadow reads 0 while core in reset is set.
     - Shadow reloaded by the next status word
   * - Framing-error bit
     - Unaffected
     - Cleared, and not set by the first status word afterwards
   * - Sequence number
     - Restarts at 0
     - Unaffected

Minimum length
~~~~~~~~~~~~~~

Both ``rst_n`` and ``ring_rst_n`` must stay low for at least 40 ns. Every
copy of a reset, in its own domain or in the other one, passes the same three
stages and takes effect on the fourth rising edge of its clock after the pin
falls. On ``ring_clk`` that is up to four ring periods (40 ns) after the pin
falls, because the pin can fall just after an edge. On ``clk`` the copy is
released on the fourth ``clk`` edge after the pin rises, which comes about
3 x 0.941 = 2.8 ns after the rise when the first edge comes just after it.
Both sides of every crossing must be in reset together before either is
released, so the pin must stay low for 40 - 2.8 = 37.2 ns at least. We round this up to four ring periods,
40 ns, which also covers the synchronizers' settling.

After the release, the core's logic leaves reset on the fourth ``clk`` edge
and the ring's on the fourth ``ring_clk`` edge. An access in the first cycle
after that is served normally: a ring request is answered, and a beat is
taken once the configuration has arrived. A ring word taken at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises is served, and one taken at any
of the first three is lost.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Meaning
   * - ``user_interval_cycles``
     - 5,500
     - Largest interval between the first beats of consecutive users under
       sustained traffic (source always valid, sink always ready)
   * - ``report_latency_cycles``
     - 3,400
     - Largest delay from the handshake of a user's last input beat to
       ``m_axis_tvalid`` of its report

Scan
----

With ``test_mode`` high, the ring logic runs on ``clk`` and the reset
synchronizers pass the reset pins straight through. ``scan_en`` high shifts
the 16 chains from ``scan_in`` to ``scan_out``, opens every clock gate and
holds the SRAM chip enables low. In functional use ``test_mode`` and
``scan_en`` are low and the scan inputs are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write to CTRL or THRESH during a user
     - Applies from the next user. ENABLE clear ends input after the current
       user.
   * - Ring write while a configuration word is crossing
     - Sent after the acknowledge. The core ends with the last value.
   * - STATUS W1C and a new DROPPED count in the same ring cycle
     - The bit stays set.
   * - Ring read of a register in the cycle that the shadow is refreshed
     - Returns either the old or the new shadow. The order is free.
   * - SRAM write and correlator read on one macro
     - Never happen in one cycle. The schedule keeps them apart and an RTL
       assertion checks it.
   * - ``s_axis_tuser`` inside a user
     - The user in progress is dropped and the beat starts the next one.
   * - Core reset and ring reset together
     - Both domains reset. The configuration is sent once both have left
       reset.
   * - Core reset during a status transfer
     - The ring's copy of the core reset clears the shadow, so the torn word
       is never readable.
