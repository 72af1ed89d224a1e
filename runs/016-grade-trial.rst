Run 016: trial of the 1.2 GHz grade before any RTL change
==========================================================

The grade's sources with no change of their own (release 1.0's RTL with
``eco/rev2.patch``, the grade's constraints at 833 ps, release 1.0's flow) were
synthesized and placed by ``make fast_place THREADS=8`` at commit 8ff2ff3, and then
taken through the clock tree and global routing by ``make fast_route_global`` to see
what the flow's repair leaves. Synthesis to the placed database took 35 s.
``make fast_endpoint_classes`` counted the failing setup endpoints of the placement
at SS in PLAYBACK by the class of their path.

Failing endpoints by class
--------------------------

At placement the clocks are ideal and the wires are estimated from the placement.
The first column is the timer as the flow had it, the second with the timing hook
of run 015, which times gate inputs one by one as sign-off does. The last column
counts the endpoints within 50 ps of failing, with the hook.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - Failing, hook
     - Worst, hook (ps)
     - Cells on the worst path
     - Under 50 ps, hook
   * - bank write data into the macro
     - 5
     - -44.3
     - 4
     - -28.1
     - 22
     - 13
   * - bank read data into the low-half add
     - 0
     - 
     - 0
     - 
     - 
     - 0
   * - bank read data to the lag port
     - 0
     - 
     - 0
     - 
     - 
     - 0
   * - product register
     - 0
     - 
     - 0
     - 
     - 
     - 14 (worst +33.5 ps, 14 cells)
   * - accumulator loop
     - 0
     - 
     - 0
     - 
     - 
     - 0
   * - ``lag_ready`` to the output register
     - 0
     - 
     - 0
     - 
     - 
     - 0
   * - ``smp_*`` inputs
     - 0
     - 
     - 0
     - 
     - 
     - 0
   * - register to the lag port
     - 0
     - 
     - 0
     - 
     - 
     - 0
   * - decimators
     - 0
     - 
     - 0
     - 
     - 
     - 0
   * - anything else
     - 0
     - 
     - 0
     - 
     - 
     - 2 (worst +39.7 ps, ``u_readout.frames_sent``)

Every failing path is the same one as release 1.0's worst path: from
``write_high_old`` and ``write_negative`` through the 24-bit high-half add to
``u_bank_ye.u_memory.u_macro/wdata_in[39]`` and its neighbors. Synthesis at 833 ps
closed the classes that the plan expected to fail from run 007's figures (product
register, accumulator loop, ``lag_ready``, the bank read data), mostly with LVT:
9,194 LVT and 2,682 SLVT instances at placement, against 4,195 and 1,639 in release
1.0, with SLVT at 5.2% of 51,409 instances.

The trial went on through the tree and global routing with the flow's repair:

::

    clock tree, before repair
      setup at ss     WNS    -34.3 ps  TNS      -74.9 ps
      hold at ff      worst  -37.4 ps  TNS    -9788.8 ps
    clock tree, after repair
      setup at ss     WNS      3.0 ps  TNS        0.0 ps
    global route, after repair
      setup at ss     WNS      4.1 ps  TNS        0.0 ps
      hold at ff      worst   20.0 ps  TNS        0.0 ps
      REALTIME_ss     setup   86.3 ps, hold   41.5 ps
      utilization     64.6 %, 56601 instances, SLVT 8.4 %
      overflow        0 gcell edges over capacity before repair, 0 after

Decision
--------

The change set is the one the table needs: the bank write path. A register ahead of
the macro alone would only move the endpoint (finding G4), so the high half of the
bank sum is added twelve bits per cycle over two stages, and the drain's done flag
waits one cycle more. The bank read data, the product register, the accumulator,
``lag_ready`` and the inputs take no RTL change, and the output registers need no
placement region. With the change (commit ae9684d) the same placement step reads:

.. list-table::
   :header-rows: 1

   * - Placement
     - Bank write class
     - Worst setup at SS, hook (ps)
     - Instances
     - SLVT
   * - trial, no change
     - 4 failing, -28.1 ps
     - -28.1
     - 51,409
     - 5.2%
   * - bank high half in two stages
     - none failing
     - +26.2
     - 53,696
     - 5.3%

Not covered here: the classes were counted at placement only, by ideal clocks, as
the trial asks. The tree's real arrivals and the routed wires are judged on the
grade's layout and its sign-off, not in this table.
