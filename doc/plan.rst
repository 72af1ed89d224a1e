Design plan
===========

``corr_slice`` is one lag correlator slice of a VLBI correlator chip. It
correlates a narrow station against a wide station in two polarizations, at
``LAGS`` lags per polarization and 8·``LAGS`` products per cycle, and streams
each finished integration to the FFT and readout engine to the south. The chip
carries 32 slices in a long row, each between the station-stream distributor
to the north and its readout engine to the south. The block is built in ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) and signed off as one flat level with seven
SRAM macros.

The ports, registers, frames and all behaviour seen from outside are specified
in :doc:`interface`. This document gives the structure, the sizes and margins
derived from the requirements, the floorplan and the clocking.

Data flow
---------

Every stage advances only on a taken sample cycle. The valid bit travels with
the data through plain pipeline registers, and each stage with state (filter
taps, history pointers, lag accumulators, dump counter) advances on its own
copy of it. Delays, dumps and integrations therefore count taken cycles, and
gaps in ``smp_valid`` change the latency but never the result.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``correlator``
     - 1
     - input registers, decimators, histories, line heads, four lag quadrants
   * - ``decimator``
     - 2 (X, Y)
     - HB1, HB2, requantizer and ratio mux, each half-band behind a clock gate
   * - ``history``
     - 3
     - one ``fakeregfile_128x64`` each: the two selected wide streams and both
       narrow streams together
   * - ``lag_quadrant``
     - 4 (XW, XE, YW, YE)
     - ``LAGS``/2 ``lag_cell`` each, products, short accumulators, shadow chain
   * - ``accum_bank``
     - 4
     - one ``fakeregfile_64x64`` each, read-modify-write of the dumps
   * - ``int_control``
     - 1
     - set in force, settle window, integration schedule, sequence numbers
   * - ``readout``
     - 1
     - frames, skid buffer, output register
   * - ``reg_file``, ``cfg_cross``
     - 1 each
     - registers on ``clk_cfg``, commit handshake, status snapshot
   * - ``clock_mux``, ``reset_sync``
     - 1, 2
     - ``clk_core`` source selection, reset synchronizers

The wide field of each polarization passes its decimator, which produces four
4-bit samples per cycle at every ratio. The selected wide streams (16 bits a
cycle each) and both narrow streams (2 x 8 bits) are written into the three
histories, four cycles to a 64-bit word, and read back at the programmed
offsets through a two-word window, so any offset is read without reading and
writing one word in the same cycle. The line heads at the center pad the
narrow stream by three samples (the decimators' group delay), start the wide
line and its local delay of ``LAGS``/8 cycles for the east quadrants, and
count the dumps.

Each polarization is split at the center. The west quadrant holds lags 0 to
``LAGS``/2-1 with lag 0 at the center, and the east quadrant holds ``LAGS``/2
to ``LAGS``-1 with lag ``LAGS``/2 at the center. The narrow broadcast, the
wide line and the dump strobe are registered again every 8 lags (a lag group),
and each extra broadcast cycle is matched by a longer tap on the wide line.

Every 256 taken cycles each lag copies its short accumulator into a shadow
register and restarts. The shadows of a quadrant form a shift chain toward the
center, which its bank drains by a three-stage read-modify-write into one of
two integration buffers. The first dump of an integration is written without
adding, so no buffer is cleared. The readout streams a finished buffer south
as one frame while the other buffer accumulates.

Sizes and margins
-----------------

Word widths
   A narrow level is -3 to +3 and a decimated sample -8 to +7, so a product is
   at most 24 in magnitude and fits 6 bits. Four products fit 8 bits (96). A
   dump of 256 cycles reaches at most 24,576, inside the 16-bit short
   accumulator's 32,767. An integration of 65,535 dumps reaches at most
   1.61e9, inside the 40-bit sum's 5.5e11.

History depth
   128 words of four 16-bit cycles hold 512 cycles, so offsets run from 0 to
   511 taken cycles.

Lag pipeline
   From the history read to the product register takes 3 cycles for lag group
   0 and one more per group, so 6 cycles for group 3, the most that the
   software delay model allows.

Settle window
   ``max(delays) + 48`` taken cycles, at most 559. The 48 cycles cover the
   samples in flight between the input register and the lag array, the
   filters' span of two cycles, the narrow pad, and the deepest lag of
   ``LAGS``/4 cycles.

Register port
   The four-phase port runs at 10 ns with 4.0 ns of input and output delay,
   which leaves 6 ns inside the block for every register path.

Sample and lag ports
   Every input port is registered at the edge and every output comes from a
   register. In PLAYBACK the input delay of 400 ps leaves 570 ps after the
   30 ps uncertainty, and the output delay of 450 ps leaves 520 ps for
   clock-to-output and wire. ``lag_ready`` drives the output register's load
   enable directly, which leaves 570 ps for a buffer tree to 65 flip-flops.
   REALTIME has 1953 ps with 780 ps and 880 ps of port delay and 60 ps of
   uncertainty, so it is easier on every port.

Outline
   The plan estimated 11,000 um2 of cells and 1,780 um2 of macros at
   ``LAGS`` = 64, or 23,700 um2 of core at 54%. The first synthesis gave
   8,738 um2 in all, so the core is 312.3 x 52.1 um (see `Size and LAGS`_).
   The outline is frozen with the RTL.

Size and LAGS
-------------

``LAGS`` is set from the first synthesis at full size, as the multiple of 8
from 40 to 64 that comes nearest 50,000 synthesized cells. Both ends of the
range were synthesized at 1.0 ns with registers kept (run 001).

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Cells
     - Area incl. macros (um2)
   * - 40
     - 34,369
     - 6,770
   * - 64
     - 47,014
     - 8,738

Each lag adds about 527 cells, so 48 and 56 would give about 38,600 and
42,800. ``LAGS`` = 64 comes nearest 50,000 and is the planned figure, so we
keep it. At ``LAGS`` = 64 the cells split as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``lag_quadrant`` x4
     - 9,152 each, 36,608 together
   * - ``decimator`` x2
     - 1,205 and 1,199
   * - ``history`` x3
     - 501, 494, 493
   * - line heads x2
     - 368 and 363
   * - ``int_control``
     - 1,576
   * - ``readout``
     - 1,121
   * - ``cfg_cross``
     - 725
   * - ``accum_bank`` x4
     - 277 to 281 each
   * - ``reg_file``
     - 321
   * - ``clock_mux``
     - 40
   * - top-level glue and reset synchronizers
     - 396

The synthesized area is 8,738 um2 including 1,779 um2 of macros. With 82 um2
of taps the core is 16,276 um2 at 54.2%, or 312.3 x 52.1 um. This outline is
smaller than the plan's estimate, and at 52.1 um the two banks of a quadrant pair cannot stack,
so the staggered bank sites are needed at every ``LAGS``.

Floorplan
---------

The outline is about six times as wide as it is tall, with the sample pins at
the north center, the lag port at the south center and the register port,
scan and mode pins on the west edge.

- The center holds the input registers, decimators, the three histories and
  the line heads toward the north edge, and the readout toward the south
  edge. The clock mux sits at the north center beside the clock pins.
- Each bank sits at the inner end of its quadrant, the X banks to the north
  and the Y banks to the south, so every dump chain drains toward the center.
  A bank is 28 um tall, and at ``LAGS`` of 40 or 48 the core is only 54 to
  57 um tall, so each Y bank sits one bank pitch further out than its X bank.
- XW and XE fill the north half of the row, YW and YE the south half. The
  narrow broadcast and the wide line run along the row beside the lag cells.
- The register file sits at the west end beside its port. The configuration
  crosses to ``clk_core`` there and travels to the center as held, qualified
  data.
- Macros are placed R0 or MY with their pins facing the logic they serve, and
  a keep-out wide enough for pin access and hold buffers. Rows beside a macro
  stay within 30 um of a tap.
- Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
  and M8 and M9 straps that are the block's supply pins (see `Power`_).

Power
-----

The specification allows a static drop of 3% of the 0.7 V supply on each
rail. We design the grid for 2%, or 14 mV, to keep margin for the power
estimate. Sign-off's drop analysis holds every M9 strap at the supply, so the
drop is spent between the M9 straps and the cell and macro pins.

The loads are those of sign-off's workload, with each macro at its Liberty
power plus 3 mW for the array current that Liberty leaves out.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current per rail
   * - Macro, each of seven
     - 8.4 mW
     - 12.0 mA
   * - Macros together
     - 58.6 mW
     - 83.7 mA
   * - Cells together
     - 33.0 mW
     - 47.1 mA
   * - Rail pair of two rows, 312 um
     - 0.34 mW mean, 0.54 mW most
     - 0.49 mA mean, 0.77 mA most
   * - 5.4 um of rail between M5 straps
     - 40 uW most
     - 57 uA most

The macros draw almost two thirds of the current in seven columns 8.4 um
wide between x = 97 and 216 um, and the grid is sized for them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch (um)
     - Purpose
   * - M1, M2
     - 0.018 rails
     - cell rows
   * - M5
     - 0.12 at 5.4
     - from the rails to M6 and M8
   * - M5 over each macro
     - 0.12 at 1.08
     - from the macro's M4 bars to M6 and M8
   * - M6
     - 0.288 at 5.4
     - joins the M5 straps across
   * - M8
     - 0.6 at 5.4
     - from M9 to a V5 to V7 stack on every M5 strap
   * - M9
     - 1.6 at 10.8
     - supply pins

- Rails. A 5.4 um piece of rail fed at both ends carries at most 57 uA,
  which drops under 2 mV on M2 (46 ohm/um). A rail end cut by a macro's
  keep-out is fed from one side only. The rows of the clock mux start
  3.7 um from their nearest strap and lose about 5 mV there, the largest
  cell drop in the block.
- Macros. Each macro takes its 12 mA through M4 bars across its width, one
  a net every 1.54 um on a bank and every 0.77 um on a history. With straps
  at 5.4 um, one M5 strap a net crossed each macro, so the current ran along
  the bars to that strap and then up and down one 0.12 um strap (3.9 ohm/um)
  to the few M8 stacks on it. Eight straps a net over every macro share the current, cut the run on
  the bars to about 0.5 um and give each strap its own stacks.
- M8 and M9. At 10.8 um M8 met each M5 strap only every 10.8 um of its
  length, and at 21.6 um a point on M8 was up to 10.8 um from an M9 strap
  of its net. Halving both pitches costs no signal track, since signals end
  at M7. M8 stays 0.6 um wide, because the M5 to M8 stacks take its height
  and their M6 landing must stay under the 0.64 um that M6 allows across its
  direction (rule M6.W.2). The M9 straps at 10.8 um are also twice the feed
  points, and the chip's top level must hold each of them at the supply.
- The M5 straps over the macros take about 35% of M5's tracks there. Few
  nets cross a macro north to south, since every macro stands against the
  north or the south edge.
- The macro grid has no halo, so the cell grid's M5 straps run up to each
  macro and the rails in the rows beside it keep their vias.

``make ir_estimate`` solves the grid of a layout at the instance powers of a
sign-off run, and ``IR_LAYER_SHARES=1`` splits the worst drop by layer. It
takes the resistance out of one layer after another, from M9 down, and
counts the drop that each step removes. Its figures at the macros run about
half as high again as sign-off's (31.4 against 20.4 mV on the layout of run
005), while cell pins agree within 10%. On the layout of run 005, each step
of the grid gave the following worst drops.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - Run 005: M8 at 10.8, M9 at 21.6
     - 31.4
     - 39.1
   * - M8 at 5.4
     - 19.7
     - 19.9
   * - and M9 at 10.8
     - 17.5
     - 17.9
   * - and M5 at 1.08 over the macros
     - 9.0
     - 7.9
   * - and no halo in the macro grid
     - 8.7
     - 7.7

The drop by layer at each rail's worst pin is given below, before on the
layout of run 005 and after on the layout built with the new grid. Before,
the worst pins were those of bank XE, and the drop was spent in the straps
and vias that carry the macro current. After, the worst pins are at the
west end of the clock mux rows (x = 164 um, y = 50.5 um), and the rails
carry most of what is left.

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD before (mV)
     - VSS before (mV)
     - VDD after (mV)
     - VSS after (mV)
   * - M9 and V8
     - 0.5
     - 0.5
     - 0.1
     - 0.1
   * - M8
     - 4.1
     - 3.6
     - 0.2
     - 0.3
   * - V5 to V7 stacks
     - 5.9
     - 6.2
     - 0.4
     - 0.5
   * - M6
     - 5.4
     - 8.5
     - 0.1
     - 0.1
   * - M5
     - 8.2
     - 12.8
     - 0.4
     - 0.1
   * - V4
     - 3.9
     - 3.7
     - 0.5
     - 0.5
   * - M4 macro pins
     - 3.5
     - 3.6
     - 0.1
     - 0.0
   * - V2, V3 and M3
     - 0.0
     - 0.0
     - 1.3
     - 1.3
   * - M1 and M2 rails
     - 0.0
     - 0.0
     - 5.4
     - 4.8
   * - Total
     - 31.4
     - 39.1
     - 8.5
     - 7.7

Sign-off's ``ir`` check on a trial layout with this grid, built before the pin
plan and the spare cells, gave the following, against run 005 at the same
workload power of 91.6 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - This grid
   * - Worst drop, VDD
     - 20.4 mV (2.92%)
     - 7.8 mV (1.11%)
   * - Worst drop, VSS
     - 20.6 mV (2.95%)
     - 7.0 mV (1.00%)
   * - Worst macro pin, VDD and VSS
     - 20.5 and 20.6 mV
     - 5.7 and 5.9 mV
   * - Average drop, VDD
     - 3.9 mV
     - 1.0 mV

Both rails stay under the 2% design figure with about 6 mV to spare, and
under the 3% limit with about 13 mV.
On the layout of run 007 sign-off reads 0.91% (6.4 mV) on VDD and 0.87%
(6.1 mV) on VSS.

On the same layout the ``routing`` and ``drc`` checks pass (DRC on two draws
of 39 windows), and sign-off's setup slack is +41.6 ps and hold slack
+12.1 ps, against +96.7 ps and +16.1 ps in run 004. The worst setup path is
the write data of bank YW, which carries five hold buffers where run 005 had
three. We have not shown whether the grid or the draw of repair took the
difference.

Pin plan
--------

Every signal pin has a fixed place in the pin plan of ``flow/settings.tcl``, and
``flow/pins.tcl`` places each one there. A group of pins is centered on the unit
that takes it, found in the database from the macro sites, so the plan follows the
macros at any ``LAGS``. The edges are those of the floorplan: samples and clocks to
the north, the lag port to the south, the register port, scan and mode pins to the
west.

- Buses run in bit order, west to east on the north and south edges and north to
  south on the west edge. Each valid and ready pin stands at the end of its bus.
- Data pins stand on every fourth track of their layer (M5 to the north and south,
  M4 to the west), a pitch of 0.192 um. Each pin keeps three free tracks beside it
  for the router's access. A pin is 0.024 x 0.240 um and fixed.
- Pitch and span are set by access, not timing. Each sample group is narrower
  than the 8.36 um macro under it, so a bit crosses at most half the macro and
  its 3 um keep-out to reach its input register in the channel beside it. At
  19 ohm and 0.17 fF per um of M5 those 10 um cost a few ps of the 570 ps left
  at the sample inputs. The lag group spans 12.5 um over the readout, against
  520 ps at the lag outputs.
- The three clock sources stand 0.96 um apart over the clock channel, above the
  clock mux, and ``clk_cfg`` stands at the north end of the west edge. No data
  pin comes within 2.0 um of a clock pin, and no pin within 2.0 um of a corner.
- The register port follows the order of the port table in :doc:`interface`, with
  its reset ahead of it. The register file, the crossing and the integration
  control sit in the south half of the center, so the group is centered on that
  half. Its 6 ns budget covers the 86 um of wire across the west quadrants.
- Scan chain ``i`` takes the ``i``-th band of registers from the south and starts
  and ends near the west edge, so each ``scan_in`` stands beside its ``scan_out``
  in chain order, chain 0 to the south, centered on the row between the quadrant
  halves.

A group of n pins spans (n-1) x 0.192 um. Places are pin centers in um at ``LAGS`` = 64,
after snapping to the track grid.

.. list-table:: North edge, M5
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Centered on
     - First and last place
     - Span
   * - wide X
     - ``smp_data[16]`` to ``[47]``
     - ``u_hist_wx``
     - 133.404, 139.356
     - 5.952
   * - narrow
     - ``smp_data[0]`` to ``[15]``, ``smp_valid``
     - ``u_hist_nx``
     - 155.196, 158.268
     - 3.072
   * - clocks
     - ``clk_a``, ``clk_b``, ``clk_scan``
     - clock channel
     - 165.948, 167.868
     - 1.920
   * - wide Y
     - ``smp_data[48]`` to ``[79]``
     - ``u_hist_wy``
     - 174.108, 180.060
     - 5.952

.. list-table:: South edge, M5
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Centered on
     - First and last place
     - Span
   * - lag
     - ``lag_data[0]`` to ``[63]``, ``lag_valid``, ``lag_ready``
     - middle between ``u_bank_yw`` and ``u_bank_ye``
     - 150.492, 162.972
     - 12.480

.. list-table:: West edge, M4
   :header-rows: 1

   * - Group
     - Pins, north to south
     - Place
     - First and last place
     - Span
   * - configuration clock
     - ``clk_cfg``
     - 2.0 um below the north corner
     - 51.180
     - 0
   * - control
     - ``mode_test``, ``mode_sel``, ``rst_core_n``, ``scan_en``
     - 2.0 um below ``clk_cfg``
     - 49.164, 48.588
     - 0.576
   * - scan
     - ``scan_in[15]``, ``scan_out[15]`` to ``scan_in[0]``, ``scan_out[0]``
     - middle row of the core
     - 29.436, 23.484
     - 5.952
   * - register
     - ``rst_cfg_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``, ``reg_ack``
     - middle of the south half
     - 21.468, 5.532
     - 15.936

``make check_floorplan`` fails when a pin is on another layer or edge than planned, or
more than 0.024 um (half a track) from its place along the edge.
``doc/pin_order.rst`` is generated from the final DEF and is refused when the DEF
differs from the places that the pin step wrote.

Clocking
--------

``clock_mux`` gates each of ``clk_a`` and ``clk_b`` with a falling-edge
enable flip-flop (asynchronous clear) and an AND gate, and ``clk_scan`` with
``mode_test``. The three gated clocks meet in one OR3. A latch-based clock
gate is not used for the functional sources, because a source that stops
high would hold its latch closed with the enable set, and a core reset could
not clear it. The functional enables are synchronized on their own clocks and
cross-coupled, so one source is off before the other starts. Each source
takes ``mode_sel`` through its own synchronizer and lets go 24 of its cycles
after the request falls, which covers the core's two-stage view of the pin
and its quiet interval of 16 cycles. ``mode_test``
holds both off and turns the ``clk_scan`` gate on. A test mux puts the
``clk_cfg`` domain on ``clk_scan`` in SHIFT, so every scan flip-flop shifts
on one clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``mode_test``
     - ``scan_en``
     - ``clk_core``
     - Period (ns)
     - Setup / hold uncertainty (ps)
   * - PLAYBACK
     - 0
     - 0
     - ``clk_a``
     - 1.0
     - 30 / 10
   * - REALTIME
     - 0
     - 0
     - ``clk_b``
     - 1.953125
     - 60 / 10
   * - SHIFT
     - 1
     - 1
     - ``clk_scan``
     - 10.0
     - 300 / 10

``clk_core`` is one tree from the central mux, with a trunk along the middle
of the row on M6, branches on M7, non-default spacing and SLVT buffers. Skew
must stay within 80 ps and insertion within 350 ps from ``clk_a`` or
``clk_b``, mux included, at SS, to match the neighbors' trees. The insertion
budget is 60 ps for the mux, 150 ps for the trunk and 120 ps for branches and
leaves, which leaves 20 ps of margin.

The block is flat, so its sign-off timing is already flat timing across the
whole slice. No separate flat timing script is needed.

Resets and crossings
--------------------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through two-stage synchronizers on their own clocks. ``rst_core_n`` also
clears the clock mux enables and the ``lag_valid`` register is cleared
asynchronously by the core synchronizer's output, so the port offers nothing
until the core reset has released. Every other ``clk_core`` flip-flop takes a
synchronous reset, because ASAP7 scan flip-flops have no reset pin, and every
clock gate is forced on while the synchronizer is asserted.

The crossings are the commit request and acknowledge (synchronizers), the
held set (qualified by the request), the status snapshot (qualified by its
own handshake), the clock mux's enable exchange between ``clk_a`` and
``clk_b``, ``mode_sel`` and both resets. Each is bounded by a
``set_max_delay`` of at most 1.0 ns with its reason in the constraints.

Test and scan
-------------

Full scan uses 16 chains balanced within 10%, stitched by location after the
first global placement, with a lockup latch wherever a chain passes from one
clock tree to another. Clock gates take ``scan_en`` on their test enable. The
clock mux enable flip-flops, the reset synchronizer flip-flops, the
``lag_valid`` register and the commit request stay out of scan. The first two
hold the clock and reset structure that shift itself relies on, and the last
two are cleared asynchronously by their domain's reset, so that a port offers
nothing and the core sees no request while the logic behind it is in reset. Vt is RVT by default, with LVT
and SLVT where timing needs them, and SLVT stays at or below 25% of
instances.

Spare cells
-----------

A metal-only change after release can only use gates that are already placed,
so the layout carries 110 spare cells in five clusters, one in each lag
quadrant and one in the center south of the histories. The quadrant clusters
sit at 15% and 85% of the row width and a quarter of the height from their
edge, so no point of the row is more than about 55 um from a cluster. Each
cluster holds the same mix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - gating, decode, a missing term
   * - ``INVx2``, ``BUFx2``
     - 4, 2
     - polarity, a late or loaded net
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - select and merge; with an inverter an AOI22 is a 2-input mux, which
       ASAP7 lacks
   * - ``XOR2x1``
     - 2
     - compare, parity
   * - ``DFFHQNx1``
     - 2
     - a missing register or pipeline stage

The spares are RVT, like most of the logic, so that an ECO leaves the SLVT
share alone. They are added after global placement and the scan stitch, so
they stay out of the chains, and are legalized with the repair buffers.

- Every spare is named ``spare_<cluster>_<kind>_<n>`` (for example
  ``spare_xw_nand2_0``), so an ECO finds them by the pattern ``spare_*``.
- All data inputs are tied low, through two ``TIELO`` cells a cluster
  (``spare_<cluster>_tielo_<n>``), each driving about 22 pins. The outputs are
  left open and are constant.
- Gates, ties and tie nets are dont_touch, so that repair neither sizes nor
  removes them.
- The flops are not dont_touch, because the tree builder must move their
  clock pins and stops on a dont_touch instance (ODB-0370). Their clock is on
  ``clk_core``, so they are sinks of the tree with balanced arrival, and an
  ECO that uses one needs no new clock wiring. A tied or open clock pin would
  leave an unclocked register for the timing and structure checks.

An ECO disconnects a spare input from its tie net and connects it to the
logic, then routes only the nets it changed, as the flow's ECO stage after
detailed routing does for its own repair.

ECO after routing
-----------------

The stage after detailed routing repairs slew, capacitance, setup and hold on
the extracted wires, at both corners in every mode. Cells that the repair left
unchanged are locked while the new and resized ones are legalized. Only nets
whose pins changed, or that reach an added, resized or moved cell, lose their
wires and are routed again. The stage fails if the router leaves any violation,
and ``5_3_eco_report.txt`` gives the timing before and after and names every
cell it added, resized, removed or moved.

The setup margin is the flow's 0 ps. The hold margin is 10 ps, not the 20 ps
of the earlier stages, which cover the step from estimated to extracted wires.
On extracted wires the margin only has to cover the difference from
sign-off's extraction (under 1 ps on the worst hold path of run 005) and the
4 to 6 ps that hold inside a block loses in flat timing at the chip. With the
20 ps margin a trial of the stage added 1,035 ``BUFx2`` hold buffers to paths
that already met hold, raising the worst hold slack at FF from 15.1 to 20.1 ps
and the utilization from 63.6% to 64.1%.

1.2 GHz speed grade
-------------------

The grade runs PLAYBACK, and ``clk_a`` in REALTIME, at 833 ps at SS. REALTIME
on ``clk_b``, SHIFT and ``clk_cfg`` are as in release 1.0. The grade has
revision 2's function (``ID`` [15:8] reads 2) and takes release 1.0's place
in the row, so its outline, ports, pin plan, macros and their places, and the
M8 and M9 supply straps are release 1.0's. Its sources are release 1.0's with
``eco/rev2.patch`` and then ``fast/grade.patch`` applied to a copy, so the
grade's whole change set is one diff. Release 1.0's own files stay as they are
and still rebuild to its released DEF.

Budgets at 833 ps
   The input delay of 334 ps (40%) on ``smp_*`` and ``lag_ready`` leaves
   469 ps after the 30 ps uncertainty, and that is also what ``lag_ready``
   has to reach the 65 output registers' load selects. The output delay of
   375 ps (45%) leaves 428 ps for clock-to-output and wire. Every crossing
   and asynchronous input is bounded at 833 ps. Port budgets still count
   from the registers' mean clock arrival. The grid is checked with 3.6 mW
   for each macro, the 3 mW of release 1.0 scaled with the clock.

Trial and change set
   Release 1.0's RTL with revision 2's patch was synthesized and placed at
   833 ps before any change, and every failing setup endpoint was counted by
   class (run 016). Only the bank write class failed, on the 21-cell add from
   ``write_negative`` to the macro's ``wdata_in``. The grade therefore makes
   one RTL change. The 24-bit high half of a bank sum is added twelve bits
   per cycle over two stages, so the read-modify-write has four stages
   (read, low half, high half bits 16 to 27, bits 28 to 39 with the write),
   and the drain's done flag comes four cycles after the last drain read
   instead of three. No stage is added between the history read and a
   product register, so group 3 still takes 6 cycles.

Clock pulses
   A steady ``clk_a`` has 416 ps halves in the simulations (period 832 ps,
   so the half period is a whole number of picoseconds). The delay-free mode
   switch holds every ``clk_core`` pulse to 416 ps. With the layout's delays
   each measured pin is held to its own steady ``clk_a`` phases, and those
   must be 408 ps or more.

Vt and leakage
   SLVT stays at 25% of instances or less. LVT has no limit, so leakage at SS
   and TT is reported for both parts with their RVT, LVT and SLVT counts.

Flow
   The grade's flow is release 1.0's, with one setting more: the timer
   times the inputs of a gate one by one, as sign-off does (run 015). The
   router's extraction still reads about 7 ps more load than sign-off's on
   the worst path, so the flow repairs with that much to spare.

Low-power part
--------------

The low-power part (``corr_slice_lp``) has revision 2's function (``ID``
[15:8] reads 2) at release 1.0's clocks and takes release 1.0's place in the
row, with its outline, ports, pin plan, macros and their places, and M8 and M9
supply straps. Only power moves. Its sources are release 1.0's with
``eco/rev2.patch`` and then ``lp/lp.patch`` applied to a copy, as for the
grade, so release 1.0's own files still rebuild to its released DEF. Its
targets are release 1.0's, and the workload power at TT (``test=workload``,
seed 1, the whole run) must be at most 68.0 mW with at most 0.97 mW of
leakage. Revision 2 takes 91.6 mW and 0.941 mW on the same run.

Breakdown
   The breakdown comes from sign-off's power check alone on revision 2's
   routed layout, read instance by instance with
   ``scripts/power_breakdown.py`` (run 023). Flip-flop internal power is
   split into clock pins and the rest by the cells' Liberty tables and the
   workload's activity. The savings are estimates for the change on the
   same line, made before the RTL changed.

   .. list-table::
      :header-rows: 1

      * - Group
        - Revision 2 (mW)
        - Change
        - Estimated saving (mW)
      * - Macro ``rclk`` and ``wclk`` pins, seven macros
        - 36.6
        - A clock gate on each port, enabled by that port's enable
        - 29
      * - Macro data pins and leakage
        - 1.0
        - none
        - 0
      * - Specification adder, 3 mW a macro
        - 21.0
        - none (fixed)
        - 0
      * - Clock network (buffers, gates, mux)
        - 5.4
        - none, 76 new gates and 14 macro pin buffers
        - -0.3
      * - Dump shadows, clock pins
        - 2.3
        - Each lag group's shadows gated by its dump strobe or a chain shift
        - 2.0
      * - Short accumulators, clock pins
        - 2.2
        - Each lag group's accumulators gated by its product valid
        - 0.2
      * - Broadcast and wide line, clock pins
        - 2.3
        - Each lag group's wide line gated by its broadcast valid
        - 0.2
      * - Bank read-modify-write, clock pins
        - 0.33
        - Read and add stages gated by ``drain_valid`` and ``add_valid``
        - 0.25
      * - Line heads, history packing, frame reader, clock pins
        - 1.1
        - Gated by ``valid``, ``in_valid`` and the frame reader's activity
        - 0.3
      * - Lag products, decimators, sample input, control, clock pins
        - 3.4
        - none (loaded every cycle or already gated)
        - 0
      * - Flip-flop data pins and outputs
        - 3.3
        - Load-enable multiplexers of the gated groups removed
        - 0.3
      * - Combinational logic
        - 11.9
        - Load-enable multiplexers of the gated groups removed
        - 0.5
      * - Leakage of the standard cells
        - 0.039
        - none, 76 gates and 14 buffers added, multiplexers removed
        - 0

   The estimate comes to about 58 mW. The macros' clock pins dominate: a
   history macro is written once in four valid cycles and read once in four,
   and a bank is read and written only while its quadrant drains (LAGS/2 of
   256 cycles) and read for readout. The register groups add about 3 mW of
   saving, most of it in the shadows, which load once a dump. In the
   workload the wide line, the accumulators and the products are active in
   nearly every cycle of an integration, so gating them saves only the idle
   time before the first commit.

Macro port gates
   Each macro clock pin sits behind its own gate (``ICGx2`` SLVT), enabled by
   exactly the signal on that port's enable pin, so the macro's outputs and
   contents are as before in every cycle. A history's ``wen_in`` and
   ``ren_in`` come from registers. A bank's ``ren_in`` is ``drain_valid`` or
   readout's combinational issue for that bank, and the read gate takes that
   same signal, since a registered copy would open the gate a cycle late and
   delaying ``ren_in`` with it would put a third word in flight past the
   two-entry skid buffer. Its gating check is timed at the gate's clock pin,
   which is earlier than the macro pin. Each gate drives its pin through a
   ``BUFx6f`` of its own, since the gate alone would put about 330 ps of slew
   on the pin's 25 fF.

Register group gates
   Each group is gated by its own stage's valid: the read and add stages of a
   bank's read-modify-write by ``drain_valid`` and ``add_valid``, each lag
   group's wide line, accumulators and shadows by that group's own
   broadcast valid, product valid, and dump strobe or chain shift, each line
   head's east delay by ``valid``, and the history packing register by
   ``in_valid``. Each group loads a cycle after the one before it, so one
   enable never serves two groups. A flip-flop that clears an enable or a
   valid keeps the free clock, so a stage always sees its own end. In
   readout only the frame reader's counters and header register are gated,
   on its active or frame-start condition. The skid buffer, the output
   register, ``lag_valid`` and the frame counter keep the free clock, because
   the edge after the last issue must still load the last word and
   ``lag_valid`` must fall within the mux's hold-off before a mode switch.
   Where a group's load enable equals its gate's enable, the enable
   multiplexer is removed. Every gate takes ``scan_en`` on its test enable
   and is forced on while the core reset synchronizer is asserted, as the
   decimators' gates are. During reset the gated data registers may then
   load, and no port sees those values, because the first integration after
   a reset is dropped by the settle window.

Clock tree
   The gates are nodes of ``clk_core``'s tree. Each register group gate is
   placed at the centre of the registers it drives and hangs on the trunk one
   level above its tap, as release 1.0's decimator gates do. A gate of more
   than 96 registers and each macro port gate use ``ICGx2`` SLVT, because its
   branch starts where a tap buffer's would and the RVT ``ICGx1`` is about
   25 ps slower than that buffer. Each macro port gate is placed beside its
   clock pin and fed from one level above the nearest leaf buffer, since the
   gate adds about a buffer's delay. The insertion budget gains a line for
   the gate stage: 60 ps for the mux, 150 ps for the trunk, 35 ps for the
   gate, 100 ps for branches and leaves, and 5 ps of margin. Skew stays within
   80 ps from ``clk_a`` or ``clk_b`` at SS, measured to every flip-flop and
   macro clock pin, gated ones included.

Closure
   Timing closes at release 1.0's constraints in every mode and corner with
   the gates' checks in, and Vt and sizing changes are counted against the
   leakage goal. The gates replace the groups' enable multiplexers, so the
   synthesized netlist is smaller (8,027 um2 against 8,788 um2), and the
   starting utilization on release 1.0's outline is 49.8% against the
   54 +- 1% that sized it. The floorplan check's starting utilization stays
   open in ``signoff/pending`` for that reason.
