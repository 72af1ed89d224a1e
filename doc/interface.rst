Interface specification
=======================

``corr_slice`` correlates a narrow station against a wide station in two
polarizations (X and Y) and streams finished integrations of ``LAGS`` lags per
polarization to the south. This document gives everything that is seen at the
ports and registers. The reference model and the testbench are written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - ``clk_a``
     - in
     - 1
     - clock, 1.0 GHz
     - playback source of ``clk_core``
   * - ``clk_b``
     - in
     - 1
     - clock, 512 MHz
     - real-time source of ``clk_core``, asynchronous to ``clk_a``
   * - ``clk_scan``
     - in
     - 1
     - clock, 100 MHz
     - scan shift clock, source of ``clk_core`` when ``mode_test`` is 1
   * - ``clk_cfg``
     - in
     - 1
     - clock, 100 MHz
     - register port clock, asynchronous to all others
   * - ``smp_data``
     - in
     - 80
     - ``clk_core``
     - samples, see `Sample input`_
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - ``smp_data`` holds a sample cycle
   * - ``lag_data``
     - out
     - 64
     - ``clk_core``
     - frame word, see `Frames`_
   * - ``lag_valid``
     - out
     - 1
     - ``clk_core``
     - ``lag_data`` holds a word
   * - ``lag_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver takes the word
   * - ``reg_req``
     - in
     - 1
     - ``clk_cfg``
     - register request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``clk_cfg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid while ``reg_ack`` is 1
   * - ``reg_ack``
     - out
     - 1
     - ``clk_cfg``
     - register acknowledge, four-phase
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * - ``mode_sel``
     - in
     - 1
     - asynchronous
     - 0 selects ``clk_a``, 1 selects ``clk_b``
   * - ``mode_test``
     - in
     - 1
     - static
     - 1 forces ``clk_scan`` onto ``clk_core`` and ``clk_cfg``'s domain
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk_scan``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_scan``
     - scan chain outputs

``clk_core`` is the block's own clock, taken from ``clk_a`` (PLAYBACK), ``clk_b``
(REALTIME) or ``clk_scan`` (SHIFT). Every port timed to ``clk_core`` is
registered at the edge, except ``lag_ready``, which drives the load enable of
the output register directly (see `Lag output`_). Every output comes straight
from a register.

Sample input
------------

A cycle with ``smp_valid`` high carries one sample cycle. The slice takes it
unless the core is in reset or in a quiet interval (see `Clock source
change`_). There is no backpressure. The fields of ``smp_data`` are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Samples per cycle
   * - ``[7:0]``
     - narrow X
     - 4
   * - ``[15:8]``
     - narrow Y
     - 4
   * - ``[47:16]``
     - wide X
     - 4, 8 or 16 (ratio 1, 2 or 4), in the low bits
   * - ``[79:48]``
     - wide Y
     - as wide X

Sample ``i`` of a field sits in bits ``[2i+1:2i]`` of the field, and sample 0
is the earliest. A 2-bit code ``c`` stands for the level ``2c-3`` (-3, -1, +1,
+3). Unused wide bits are ignored.

We number the sample cycles that the slice takes since the end of the last
core reset as ``v = 0, 1, 2, ...``. Cycles without a taken sample do not count
anywhere in the slice: delays, dumps and integrations count taken cycles only.

For polarization ``P`` (X or Y):

- narrow level ``N[t] = 2c - 3`` for narrow sample ``t = 4v + i``, ``i = 0..3``;
- wide value ``a[j] = 4c - 6`` for wide sample ``j = 4Rv + i``, ``i = 0..4R-1``,
  where ``R`` is the ratio in force.

Decimation
----------

The ratio path turns the wide stream into four 4-bit samples ``D[m]`` per
cycle (``m = 4v + i``). Each value is a signed 4-bit integer from -8 to 7, in
units of half a level. Both half-band filters have unity gain at DC.

``sat(x)`` limits ``x`` to [-8, 7]. ``rnd(x, s)`` is ``floor((x + 2^(s-1)) /
2^s)``, so halves round toward plus infinity.

Ratio 1 (code 0)
   ``D[m] = a[m - 3]``.

Ratio 2 (code 1), half-band HB2 on the wide stream
   ``D[m] = sat(rnd(3a[2m-1] - 25a[2m-3] + 150a[2m-5] + 256a[2m-6] + 150a[2m-7] - 25a[2m-9] + 3a[2m-11], 9))``.

Ratio 4 (code 2 or 3), HB1 then HB2
   ``b[n] = sat(rnd(-a[2n+1] + 9a[2n-1] + 16a[2n-2] + 9a[2n-3] - a[2n-5], 5))``

   ``D[m] = sat(rnd(3b[2m] - 25b[2m-2] + 150b[2m-4] + 256b[2m-5] + 150b[2m-6] - 25b[2m-8] + 3b[2m-10], 9))``.

The taps are [-1 0 9 16 9 0 -1]/32 for HB1 and [3 0 -25 0 150 256 150 0 -25
0 3]/512 for HB2. The output phases are chosen so that ``D[m]`` estimates the
wide signal at time ``m - 3`` narrow samples for every ratio (odd HB2 outputs
at ratio 2, odd HB1 and even HB2 outputs at ratio 4), and the ratio 1 path is
padded by three samples to match. The narrow stream is padded by the same
three samples, so a common source at both stations with equal delays peaks at
lag 0 for every ratio.

Correlation
-----------

Lag ``k`` (0 to ``LAGS-1``) of polarization ``P`` forms, in every taken cycle
``u``, four products and adds them into its short accumulator::

    p[u, k] = sum over i = 0..3 of  N[4u + i - 3 - 4*DELAY_NARROW] * D[4u + i - 4*DELAY_WIDE_P - k]

``DELAY_NARROW``, ``DELAY_WIDE_X`` and ``DELAY_WIDE_Y`` are in taken cycles (0
to 511). A product fits 6 bits and ``p`` fits 8 bits. Dump ``d`` is the 256
taken cycles ``u = 256d .. 256d + 255``, counted from the end of the last
core reset, so its sum fits the 16-bit short accumulator without overflow::

    S[d, k] = sum over u in dump d of p[u, k]

An integration is ``INT_LEN`` consecutive dumps starting at dump ``d0``. Its
lag value is the 40-bit sum of ``S[d, k]`` over those dumps, which cannot
overflow for ``INT_LEN`` up to 65535.

The boundary of a dump is the ``clk_core`` edge that takes its last sample
(``u = 256d + 255``), and an integration ends at the boundary of its last
dump. The rules of `Commit`_ and `Clock source change`_ count from this edge.

The fixed pipeline from the ports to the lag array and back to the
accumulation banks does not appear in these equations, because every stage
counts taken cycles. It only sets the latency, given in `Frames`_.

Frames
------

A finished integration leaves on ``lag_data`` as one frame of ``1 + 2*LAGS``
words: a header, then the X lags 0 to ``LAGS-1``, then the Y lags 0 to
``LAGS-1``.

The header is on ``lag_data`` 56 ``clk_core`` cycles after the cycle in which
the integration's last sample is on ``smp_data``, when no earlier frame is
waiting for the port and ``lag_ready`` is high (57 on the 1.2 GHz grade). This
holds at every ratio and in both modes, and whether or not more samples
follow. A busy port or ``lag_ready`` low only delays the frame.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63]``
     - 1, header mark
   * - ``[62:56]``
     - ``LAGS``
   * - ``[55:54]``
     - ratio code in force (0, 1 or 2; code 3 is reported as 2)
   * - ``[53:48]``
     - flags, below
   * - ``[47:32]``
     - sequence number
   * - ``[31:0]``
     - ``d0``, the index of the integration's first dump

.. list-table:: Lag word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63]``
     - 0
   * - ``[62:0]``
     - the 40-bit lag value, sign-extended

A word with bit 63 set always starts a new frame. A receiver that sees a
header before the previous frame is complete discards the incomplete frame.
This is how the south engine resynchronizes after a core reset in mid-frame.

.. list-table:: Header flags
   :header-rows: 1

   * - Bit
     - Name
     - Set in the first frame after
   * - 48
     - ``RESET``
     - a core reset
   * - 49
     - ``COMMIT``
     - a taken configuration set
   * - 50
     - ``SOURCE``
     - a clock source change
   * - 51
     - ``ABORT``
     - a taken set with ``ABORT`` set
   * - 52
     - ``OVERRUN``
     - one or more integrations discarded by overrun
   * - 53
     - ``DROPPED``
     - an open integration dropped by a source change or an abort

A flag is carried by the first delivered frame whose integration starts after
the event, and ``OVERRUN`` by the first frame after the gap. A set taken at an
integration's end is loaded 18 ``clk_core`` cycles after its boundary, and
``COMMIT`` is carried by the integration that starts at that boundary, the
first one under the new set. An integration that overrun has discarded and
that a source change or an abort then ends counts as dropped as well, so the
next delivered frame carries ``DROPPED`` beside ``OVERRUN``.

Sequence numbers count integrations from 0 after a core reset and wrap at
65536. An integration gets the next number when it starts. A discarded or
dropped integration keeps its number, so it shows as a gap.

Lag output
----------

A word transfers on a ``clk_core`` edge at which ``lag_valid`` and
``lag_ready`` are both 1. ``lag_data`` and ``lag_valid`` hold their values
until that happens, and the next word appears in the following cycle. The
output register loads when ``lag_valid`` is 0 or ``lag_ready`` is 1, so the
port streams one word per cycle while ``lag_ready`` stays high. ``lag_ready``
is the one input port that is not registered at the edge. A two-entry skid
buffer behind the output register absorbs the words in flight when the
registered copy of ``lag_ready`` stops the frame reader.

``lag_valid`` may fall inside a frame, for example while a bank's read port
serves the accumulation or during a quiet interval. The receiver must accept
gaps. ``lag_valid`` is 0 while the core is in reset and until its reset
synchronizer releases.

Register port
-------------

The port uses a four-phase handshake on ``clk_cfg``. The host raises
``reg_req`` with ``reg_addr``, ``reg_we`` and ``reg_wdata`` stable, and holds
them until it sees ``reg_ack``. The slice performs the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The host lowers ``reg_req``,
and the slice then lowers ``reg_ack``. The host starts no new request until
``reg_ack`` is 0. ``reg_rdata`` is 0 outside a read acknowledge.

``reg_ack`` rises two ``clk_cfg`` cycles after the cycle in which ``reg_req``
is first seen high, and falls two cycles after ``reg_req`` is first seen low.
The write takes effect in the cycle in which ``reg_ack`` rises.

Registers
---------

Addresses are word addresses on ``reg_addr``. A read of an unmapped address
returns 0 and a write to it is ignored; both are acknowledged normally.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - --
     - [31:16] 0x4743, [15:8] revision (1 or 2, see `Revisions`_), [7:0]
       ``LAGS``
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``ABORT``
   * - 0x0002
     - ``RATIO``
     - RW
     - 0
     - [1:0] 0 ratio 1, 1 ratio 2, 2 or 3 ratio 4 (a change between 2 and 3
       is no ratio change)
   * - 0x0003
     - ``INT_LEN``
     - RW
     - 1
     - [15:0] dumps per integration, 0 acts as 1
   * - 0x0004
     - ``DELAY_NARROW``
     - RW
     - 0
     - [8:0] taken cycles
   * - 0x0005
     - ``DELAY_WIDE_X``
     - RW
     - 0
     - [8:0] taken cycles
   * - 0x0006
     - ``DELAY_WIDE_Y``
     - RW
     - 0
     - [8:0] taken cycles
   * - 0x0007
     - ``COMMIT``
     - WO
     - --
     - a write of any value requests a commit, reads 0
   * - 0x0008
     - ``STATUS``
     - RO, bit 1 W1C
     - 0
     - [0] ``BUSY``, [1] ``COMMIT_ERROR``, [2] ``SOURCE``, [3] ``SETTLING``,
       [4] ``ACTIVE``, [5] ``SNAPSHOT``
   * - 0x0009
     - ``SEQUENCE``
     - RO
     - 0
     - [15:0] next sequence number
   * - 0x000A
     - ``FRAMES``
     - RO
     - 0
     - [31:0] frames fully sent since the core reset
   * - 0x000B
     - ``OVERRUN``
     - RO
     - 0
     - [15:0] integrations discarded by overrun since the core reset, saturating

Unused bits read 0 and writes to them are ignored. ``CONTROL`` to
``DELAY_WIDE_Y`` are the staged set. They read back what was written, not what
the core uses.

``STATUS.BUSY`` is 1 while the commit request or its acknowledge is high, as
seen on the ``clk_cfg`` side, so it is current even while ``clk_core`` is
stopped. ``COMMIT_ERROR`` is set by a refused commit and cleared by writing 1
to bit 1. In revision 2 an accepted commit clears it as well (see `Commit`_).
``SOURCE``, ``SETTLING``, ``ACTIVE``, ``SEQUENCE``, ``FRAMES`` and ``OVERRUN``
come from the status snapshot that the core sends every 256 ``clk_core``
cycles. ``SOURCE`` is the clock source in use (0 ``clk_a``, 1 ``clk_b``).
``SETTLING`` is 1 with ``ENABLE`` in force from a settle event until the first
integration after it starts, so it stays 1 while the core waits for a dump
boundary after the window has passed. ``ACTIVE`` is ``ENABLE`` in force.
``SNAPSHOT`` is 1 once a snapshot has arrived since the register reset. Snapshot fields read 0 before that. A
snapshot is at most 256 ``clk_core`` cycles plus four ``clk_cfg`` cycles old,
and stops changing while ``clk_core`` is stopped. A core reset sends no
snapshot, so the fields keep the last one until the core sends the next, 256
``clk_core`` cycles after its reset ends.

Commit
------

A write to ``COMMIT`` while ``BUSY`` is 0 is accepted. It copies the staged set
into the hold register and raises the commit request to ``clk_core``. A write
to ``COMMIT`` while ``BUSY`` is 1 is refused. It sets ``COMMIT_ERROR`` and
leaves the hold register and the pending request as they were, so the first
commit is still taken. Only an accepted commit writes the hold register.

In revision 1, ``COMMIT_ERROR`` stays set until a write of 1 to bit 1 of
``STATUS``. In revision 2, an accepted commit also clears it, at the same edge
at which it writes the hold register. ``COMMIT_ERROR`` then reads 1 exactly
when a commit was refused since the last accepted commit or the last clearing
write, whichever came later, so a driver can read it after each commit without
a clearing write in between.

The core sees the request after its two-stage synchronizer and takes the set
(loads the hold register into the set in force):

- at once, if no integration is open (``ENABLE`` is 0 in force, or the core is
  settling or waiting for a dump boundary), or if the new set has ``ABORT``
  set;
- otherwise when the open integration ends, at the boundary of its last dump.

A set taken at the end of an integration is loaded 18 ``clk_core`` cycles
after the boundary, once the last samples of the ended integration have
passed the histories. It then raises the acknowledge. The ``clk_cfg`` side lowers the request when
it sees the acknowledge, and the core lowers the acknowledge when it sees the
request fall. ``BUSY`` returns to 0 when the ``clk_cfg`` side sees the
acknowledge fall.

A set with ``ABORT`` drops the open integration (flag ``DROPPED``), takes
effect at once without waiting for samples, and starts a settle window. A set
is taken whole. Register writes during a commit change only the staged set.

Near a boundary, the ``COMMIT`` acknowledge's edge decides which integration an
``ABORT`` cuts. The core sees the request two ``clk_core`` edges after the
acknowledge rises, and from the second edge after the boundary it takes no set
until 18 cycles after the boundary:

.. list-table::
   :header-rows: 1

   * - ``ABORT`` acknowledge rises
     - Outcome
   * - more than one ``clk_core`` cycle before the boundary
     - the ending integration is dropped
   * - from one cycle before the boundary to one cycle after it
     - the ending integration is delivered, and none starts at the boundary
   * - later
     - the integration that started at the boundary is dropped when the set
       is taken, 18 cycles after the boundary at the earliest

An acknowledge that rises within a setup time of one of these edges can fall
on either side of it.

Outcomes when requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` while a commit is pending or its acknowledge is high
     - refused, ``COMMIT_ERROR`` set, the pending commit completes unchanged
   * - ``COMMIT`` accepted with ``COMMIT_ERROR`` set
     - revision 1: the flag stays set; revision 2: the flag clears at the
       edge that accepts the commit
   * - ``COMMIT`` refused after an accepted one, while that one is pending
     - ``COMMIT_ERROR`` set in both revisions; in revision 2 it stays set
       until the next accepted commit or clearing write
   * - Write of 1 to ``STATUS`` bit 1 while a commit is pending
     - ``COMMIT_ERROR`` cleared, the pending commit completes unchanged
   * - ``rst_cfg_n`` in any of the three cases above
     - ``COMMIT_ERROR`` and the commit request cleared as `Resets`_ says;
       the first access after the release finds the flag at 0
   * - ``rst_core_n`` in any of the three cases above
     - ``COMMIT_ERROR`` unchanged; the core takes a pending request once its
       reset ends
   * - Two ``COMMIT`` writes in one integration, the second after ``BUSY`` fell
     - both taken, the second at the next boundary, each frame under one set
   * - ``COMMIT`` near an integration boundary
     - taken at that boundary if its acknowledge rises no later than one
       ``clk_core`` cycle after the boundary, else at the next boundary
   * - Staged register writes while ``BUSY``
     - accepted into the staged set, no effect on the pending commit
   * - ``COMMIT`` while ``clk_core`` is stopped
     - accepted if ``BUSY`` is 0, taken after the clock restarts
   * - Bank read port wanted by accumulation and readout in one cycle
     - accumulation first, readout waits; frame contents are unchanged
   * - End of an integration while the frame before it is still being sent
     - the ended integration waits in its buffer. The next integration is
       kept if the frame before has been read out of its buffer before the
       16th ``clk_core`` edge after the boundary of the next integration's
       first dump, and discarded otherwise. ``OVERRUN`` counts a discarded
       integration at that decision, its sequence number shows as a gap, and the
       next delivered frame carries ``OVERRUN``. The frame reader takes a
       frame's last word out of the buffer one cycle before that word
       transfers while ``lag_ready`` is high, and up to three words ahead of
       it while ``lag_ready`` holds the port

Commit timing for software
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above are in ``clk_core`` cycles, and a driver works in ``clk_cfg``
time. In ``clk_cfg`` terms, at each grade:

- **Taken at a boundary.** The commit request rises at the ``clk_cfg`` edge that
  raises the ``COMMIT`` write's acknowledge, and the core sees it two
  ``clk_core`` edges later. A ``COMMIT`` whose acknowledge rises before an
  integration's boundary is taken at that boundary, and one that rises more than
  one ``clk_core`` cycle after it is taken at the next boundary. An acknowledge
  one ``clk_cfg`` cycle (10 ns) before the boundary is therefore enough in every
  mode and at both grades.
- **BUSY after the take.** The core loads the set and raises its acknowledge 18
  ``clk_core`` cycles after the boundary. ``BUSY`` then falls at the fourth
  ``clk_cfg`` edge after the first one that follows the acknowledge, which covers
  two crossings into ``clk_cfg`` and one into the core. ``BUSY`` thus reads 0
  from 58 to 68 ns after the boundary at 1000 ps, 55 to 65 ns at 833 ps and 75
  to 85 ns in REALTIME, and a ``COMMIT`` written before that is refused. On
  silicon each crossing can take one ``clk_cfg`` cycle more when an edge meets
  its synchronizer's setup time.
- **Back-to-back commits.** A set taken at a boundary runs at least one
  integration. For a second commit to be taken at the end of that integration,
  its acknowledge must come after ``BUSY`` falls and two ``clk_core`` cycles
  before the next boundary:

  .. list-table::
     :header-rows: 1

     * - Integration
       - 1.2 GHz grade (833 ps)
       - Release 1.0 and revision 2 (1000 ps)
     * - One dump (``INT_LEN`` 1)
       - 213 ns long; about 150 ns from ``BUSY`` falling to the last
         acknowledge that is still taken
       - 256 ns long; about 190 ns
     * - Two dumps (``INT_LEN`` 2)
       - 426 ns long; about 360 ns
       - 512 ns long; about 445 ns

  A driver that polls ``STATUS`` and writes ``COMMIT`` after the first read of
  ``BUSY`` 0 needs up to two accesses from the fall to the ``COMMIT``
  acknowledge: the poll that sees the fall samples up to one access after it,
  and the write's acknowledge comes 2.5 ``clk_cfg`` cycles into the next access.
  With accesses of nine ``clk_cfg`` cycles (90 ns), as the project's bench makes
  them, that is up to 180 ns, which a one-dump integration holds at 1000 ps but
  not at 833 ps. At 833 ps a driver that changes the set at every integration
  must use two dumps or more, or have its ``COMMIT`` acknowledged within about
  150 ns of ``BUSY``'s fall. Otherwise the second set is taken one boundary
  later, and the first runs two integrations.

Settle window
-------------

A settle event is a core reset, a taken set that changes ``RATIO`` or a delay
or has ``ABORT`` set, or a clock source change. After a settle event the core
starts no integration until the histories hold only samples taken after the
event. The first dump that may start an integration is the first one that
begins at least ``max(DELAY_NARROW, DELAY_WIDE_X, DELAY_WIDE_Y) + 48`` taken
cycles after the event. The 48 cycles cover the pipeline in flight, the
filters and the deepest lag. The implementation may start later, by whole
dumps, but never earlier: every delivered frame holds only products of
samples taken after the event under the set in force. The ``d0`` field of the
header gives the exact start.

An integration starts at a dump boundary when ``ENABLE`` is 1 in force, no
integration is open and the settle window has passed. Integrations then
follow back to back until a set is taken that changes this.

Clock source change
-------------------

``mode_sel`` is asynchronous. When the core sees it change (through a
two-stage synchronizer on ``clk_core``), it starts a quiet interval of 16
``clk_core`` cycles in which it takes no samples, holds ``lag_valid`` at 0
with the pending word kept, and drops the open integration. Words already
presented still leave: the last transfer on the lag port can come at the fifth
``clk_core`` edge after ``mode_sel`` changes. The clock mux takes ``mode_sel``
through its own synchronizer on each source and lets the old source go 24 of
its cycles later, after the quiet interval has ended, so the old source's last
``clk_core`` edge is its 26th rising edge after the change. ``clk_core`` is then
still until the third rising edge of the new source after the end of the old
source's last pulse, which is the new source's first ``clk_core`` edge. A second
quiet interval of 16 cycles follows, and the core takes its first sample at the
20th ``clk_core`` edge of the new source and starts a settle window. Edges are
counted from the first one after the change, and each synchronizer can take
one edge more when its input changes within a setup time. No ``clk_core``
pulse is shorter than the shorter half period of the two sources. The
neighbors must finish their own switch within the 16 quiet cycles.

If ``mode_sel`` returns before the mux lets go, the source stays. The core
still drops the open integration, so the next frame carries ``SOURCE`` and
``DROPPED``. Its second quiet interval of 16 cycles starts once the first one
has ended and its synchronized view of ``mode_sel`` agrees with the source in
use. The core then takes samples again and starts a settle window.

A change near a boundary cuts one integration, by when it comes:

.. list-table::
   :header-rows: 1

   * - ``mode_sel`` changes
     - Outcome
   * - before the boundary
     - the ending integration is dropped
   * - in the ``clk_core`` cycle after the boundary
     - the ending integration is delivered, and none starts at the boundary
   * - later
     - the integration that started at the boundary is dropped

Both sources must run for a switch. If the old source has stopped, high or
low, a core reset recovers: ``rst_core_n`` clears both mux enables
asynchronously and the mux starts on the source that ``mode_sel`` selects
when the reset ends. Because the enables clear at once, a core reset may cut
short the ``clk_core`` phase in progress. Every ``clk_core`` flip-flop is then
held in reset, so the short pulse changes no state that survives the reset.
The pulse rule above applies to source switches.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 10 ns
     - the clock mux enables, the core state, the commit acknowledge,
       sequence numbers, counters, buffers, the set in force (to the reset
       values above)
     - registers, hold register, ``clk_cfg`` state
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles with ``clk_cfg`` running
     - staged registers, ``COMMIT_ERROR``, the commit request, snapshot
       registers
     - hold register, the set in force, all ``clk_core`` state

A reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. ``rst_core_n`` stops ``clk_core`` while it is
low. The core synchronizer releases two ``clk_core`` cycles after the clock
restarts, and every clock gate is forced on while it is asserted.

No port accepts a transfer while the logic behind it is in reset. The core
takes no sample, and ``lag_valid`` stays 0, until the core synchronizer has
released. The first sample is taken at the seventh rising edge of the selected
source after ``rst_core_n`` rises, or at the eighth if ``rst_core_n`` rises
within a setup time of an edge. ``reg_ack`` stays 0 and requests are ignored
until the ``clk_cfg`` synchronizer has released. A request that is high when it releases is served
as a new request. A sample or register access in the first cycle after the
release is taken normally.

A core reset alone returns the core to idle with the reset set. If a commit
request is pending, the core takes it at once, and otherwise it waits for the
next one. A register reset alone lowers the commit request. If the core has
not yet taken it, the commit is cancelled. The core keeps its set in force and
lowers its acknowledge when it sees the request fall. The minimum length of
``rst_cfg_n`` covers that time at the slowest ``clk_core`` (``clk_b``), so
``BUSY`` reads 0 after the reset if ``clk_core`` runs.

Revisions
---------

Revision 2 changes two registers of revision 1; ports, timing, the pin plan
and every register not named here are the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1
     - Revision 2
   * - ``ID`` [15:8]
     - 1
     - 2
   * - ``STATUS.COMMIT_ERROR`` on an accepted commit
     - kept
     - cleared

Software tells the revisions apart by ``ID`` [15:8].

1.2 GHz speed grade
-------------------

The grade has revision 2's function and registers and release 1.0's ports and
pin plan. It differs only in timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 and revision 2
     - 1.2 GHz grade
   * - ``clk_a`` (PLAYBACK, and ``clk_a`` in REALTIME)
     - 1.0 GHz (1000 ps)
     - 1.2 GHz (833 ps)
   * - ``smp_*`` and ``lag_ready`` input delay, PLAYBACK
     - 400 ps
     - 334 ps
   * - ``lag_*`` output delay, PLAYBACK
     - 450 ps
     - 375 ps
   * - Shortest ``clk_core`` pulse in a mode switch
     - 500 ps
     - 416 ps without delays; with the layout's delays each pin's own steady
       ``clk_a`` phase, at least 408 ps
   * - Header of a frame, from the cycle of the integration's last sample
       (see `Frames`_)
     - 56 ``clk_core`` cycles
     - 57 ``clk_core`` cycles

REALTIME on ``clk_b``, SHIFT, the register port and every latency counted
in taken sample cycles are the same in both.

Low-power part
--------------

The low-power part has revision 2's function and registers (``ID`` [15:8]
reads 2) and release 1.0's ports, pin plan, clocks, port budgets and timing.
Nothing changes at the ports: every output, including each frame word, the
frame timing, ``lag_valid`` and every register read, is revision 2's in
every cycle. Only the power drops, because the register-file ports and
register groups are clock gated inside the block. In SHIFT, ``scan_en`` holds
every clock gate open, so the chains shift as in the other parts.

Test mode
---------

``mode_test`` = 1 selects ``clk_scan`` for ``clk_core`` and for the
``clk_cfg`` domain, so every scan flip-flop shifts on one clock. ``scan_en``
selects shift. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. The
clock mux enable flip-flops, the reset synchronizers and the ``lag_valid``
register are not on a chain. In functional modes ``mode_test`` and
``scan_en`` are 0, and ``scan_out`` is 0 while ``scan_en`` is 0.
