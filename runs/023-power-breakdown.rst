Run 023: power breakdown of revision 2 before the low-power part
==================================================================

Sign-off's power check was run alone on revision 2's routed layout (the ECO DEF
``ea8d1e4e...`` of release 1.1) by
``signoff run signoff/corr_slice_rev2.toml --only power -j 4 --out build/signoff/rev2_power_breakdown``
at commit 1d8e1de, before any change of the low-power part. The check took 343 s and
gives 91.57 mW on the workload ``test=workload,seed=1`` at TT in PLAYBACK, with
0.941 mW of leakage, as in run 017. ``make power_breakdown`` (``scripts/power_breakdown.py``)
then read ``power/instances.tsv``, the routed netlist, the workload's pin activity and
the TT Liberty, in 22 s. The groups add up to the instances' 70.568 mW to 0.0000 mW,
and with the 21.0 mW that the specification adds for the seven macros to the 91.568 mW
of sign-off's report.

How the lines are made
----------------------

- A macro clock pin takes its Liberty energy per edge (1.345 pJ, the mean of the rise
  and fall tables, which are flat) times the pin's transition density in the workload.
- A flip-flop's clock pin takes each ``internal_power`` group of the pin, weighted by the
  chance of its ``when`` condition, at a nominal 20 ps transition. On 540 registers whose
  other pins never toggle this is 0.986 to 1.000 of the internal power that sign-off
  gives them. At 10 and 40 ps the clock pins take 11.097 and 10.904 mW.
- A combinational cell takes the unit of the flip-flops, macros or ports that its fanout
  reaches at the least depth. Clock, spare, tie, filler and tap cells go by name.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Macro ``rclk`` pins, 7 x 2.616
     - 18.32
     - 20.0%
   * - Macro ``wclk`` pins, 7 x 2.616
     - 18.32
     - 20.0%
   * - Macro data pins and leakage, 7 x 0.134 to 0.143
     - 0.97
     - 1.1%
   * - Specification adder, 7 x 3.0
     - 21.00
     - 22.9%
   * - Clock network: leaf 4.119, branch 0.858, macro buffers 0.192, trunk 0.171, mux, port buffers and the four decimator gates 0.025
     - 5.37
     - 5.9%
   * - Flip-flop clock pins, all units
     - 10.93
     - 11.9%
   * - Flip-flop data pins and outputs, all units
     - 3.29
     - 3.6%
   * - Flip-flop switching and leakage
     - 1.50
     - 1.6%
   * - Combinational logic
     - 11.87
     - 13.0%
   * - Spare cells
     - 0.01
     - 0.0%

Flip-flops and logic by unit, with each unit's clock pins:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Flip-flops (mW)
     - of it clock pins (mW)
     - Logic (mW)
   * - Lag products (``product_q``)
     - 1024
     - 2.193
     - 1.103
     - 5.431
   * - Short accumulators
     - 2048
     - 2.983
     - 2.205
     - 2.198
   * - Dump shadows
     - 2048
     - 2.399
     - 2.311
     - 0.111
   * - Broadcast and wide line
     - 2120
     - 3.937
     - 2.306
     - 2.515
   * - Line heads (east delay)
     - 256
     - 0.478
     - 0.275
     - 0.201
   * - Decimators
     - 654
     - 1.184
     - 0.615
     - 0.654
   * - Sample input and narrow delay
     - 173
     - 0.376
     - 0.185
     - 0.201
   * - History packing and read
     - 408
     - 0.616
     - 0.439
     - 0.396
   * - Bank read-modify-write
     - 292
     - 0.356
     - 0.331
     - 0.085
   * - Readout
     - 318
     - 0.382
     - 0.360
     - 0.059
   * - Register file and crossings
     - 364
     - 0.181
     - 0.176
     - 0.006
   * - Integration control
     - 500
     - 0.586
     - 0.580
     - 0.007
   * - Clock mux, resets, drain strobes, scan lockups
     - 56
     - 0.047
     - 0.042
     - 0.006

Leakage by threshold voltage: macros 0.902 mW (95.9%), SLVT 0.030 mW (2,644 cells),
LVT 0.003 mW (4,394), RVT 0.006 mW (48,857).

What it says
------------

Clock pins and the clock network take 52.9 mW, 57.8% of the whole, and the macros'
``rclk`` and ``wclk`` alone take 36.6 mW, because the Liberty charges every edge
whether or not the port is enabled. The specification's 21.0 mW and the macros'
leakage are fixed. Of the standard cells, the dump shadows' clock pins are the largest
line that a gate can cut almost whole, since the shadows load once a dump and shift
only while draining. The accumulators, wide line and products are active in nearly
every cycle of an integration, so gating them saves only idle cycles. The plan's
section on the low-power part ties each change to a line of this table with its
estimated saving, about 58 mW in all against the goal of 68.0 mW.

Not run here: the breakdown at SS, and any glitch power (the activity comes from a
run without cell delays, as sign-off notes).
