Run 006: rebuilt layout with the pin plan, the new grid, spares and ECO
=======================================================================

Commit e3c58a2 (pin plan, power grid with M8 at 5.4 um and M9 at
10.8 um, 110 spare cells, the ECO stage with a 10 ps hold margin, the shared
clock trunk procedure), ``make gds`` at 8 threads in 19 minutes from
synthesis, then ``signoff run signoff/corr_slice.toml -j 8 --record`` in 27
minutes.

Every check passed but one:

::

    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    ERROR faults       7 of 8 items passed
            error slvt_everywhere: the fault's build failed, which is no catch ...
            [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_xw_nand2_0
    SIGNOFF FAIL corr_slice (not signed off): 28 passed; failed: faults

The SLVT fault swapped every cell to its SLVT twin, and the new spare cells
are ``dont_touch``. The fault now leaves them as they are, and
``signoff run --only faults`` then passed 8 of 8. The record check wrote the
new figures to ``runs/signoff.csv``, since pins, grid and spares moved them.

The ECO stage found no slew, capacitance or fanout violator and no setup
miss. It added 131 hold buffers and resized 46 cells to reach its 10 ps hold
margin in every mode and corner, rerouted 354 nets with no router violation,
and moved setup at SS from +46.8 to +45.8 ps in the router's timing.

.. list-table:: Run 004 against run 006 (sign-off unless noted)
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
   * - Setup slack at SS, PLAYBACK / REALTIME / SHIFT
     - +96.7 / +135.4 / +751.4 ps
     - +62.4 / +138.5 / +751.2 ps
   * - Worst hold slack (FF)
     - +16.1 ps
     - +17.9 ps
   * - Static IR drop, VDD / VSS
     - 2.92% / 2.95%
     - 0.91% / 0.87%
   * - ``clk_core`` skew and insertion at SS (own script)
     - 50.0 ps, 259.6 / 263.1 ps
     - 52.0 ps, 266.9 / 271.1 ps
   * - Utilization after routing
     - 63.5%
     - 63.8%
   * - Placed cells, wire length
     - 54,738, 229,382 um
     - 55,895, 237,865 um
   * - Power on the workload
     - 91.6 mW
     - 91.6 mW
   * - Pins at their planned places
     - no plan
     - 271 of 271

Setup at SS in PLAYBACK fell by 34 ps. The worst path is still a bank's
write data into its macro (``u_bank_ye.write_negative`` to
``wdata_in[39]``, 21 logic cells and 6 hold buffers), and the pin plan and
the grid each took part of the margin in their own trial builds (+23.8 ps
and +28.1 ps in the router's timing, against +82.2 ps before). The new grid's
M5 straps take about a third of the M5 tracks over the macros, where these
write data nets cross.
