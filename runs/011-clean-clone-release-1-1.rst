Run 011: revision 2 from the clean clone, and its release run
=============================================================

In the clone of run 010, after ``git pull`` to commit dc4e170 (the fault entry's mend,
which touches ``signoff/corr_slice.toml`` only), ``make rev2_signoff THREADS=8`` (67
minutes): the ECO stage on the clone's release 1.0 ``6_final.odb``, the revision 2
views and their sums, the own checks on the ECO and the whole sign-off of
``signoff/corr_slice_rev2.toml``. Then ``signoff run signoff/corr_slice_rev2.toml
--release -j 8`` in the same clone (26 minutes): SIGNOFF PASS with the release bars,
32 checks, the same items as below, so release 1.1 is commit dc4e170.

Both sign-offs print five surviving mutants, the same as release 1.0's sign-off in
run 010: ``u_hist_wy.write_enable_q`` stuck at 1 at the macro's ``wen_in``,
``u_cfg_clock_mux.select_n`` stuck at 1, ``u_dec_y.u_gate_hb1.enable`` stuck at 1,
``in_valid && lane == 2'd3`` stuck at 1 in ``u_hist_wx``'s write enable, and
``u_int.header_write_0`` inverted. The check passes on its bars (90% and 90%), but no
test kills these five yet; they are listed as open in the README.

``make rev2_signoff``
---------------------

::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      7 of 7 items passed      (release 1.0's LEF and six revision 2 models)
    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels

The frozen check compared the ECO's DEF with the clone's release 1.0 final DEF: base
layers, placement, pins, pin order, outline, ports, clock tree and the wires and vias
of M6 to M9 (V5 to V8), 15 of 15 unchanged. Goals: cells added, removed, moved and
resized 0, nets rerouted 15 (at most 15). The fault ``commit_clear_lost`` (the ECO's
patch without the new clear term) fails the bench in ``commits``: STATUS reads
COMMIT_ERROR set after a commit accepted with the flag set.

The ECO
-------

``make rev2_eco`` in the clone (``build/rev2/corr_slice/eco_report.txt``)::

    spare cluster   center (sum of distances: center 720.3 um, xe 2533.0 um,
                    xw 1211.3 um, ye 2226.7 um, yw 907.6 um)
    spares used     5
      rdata8_n spare_center_oai22_0     OAI22x1_ASAP7_75t_R
      rdata8   spare_center_inv_0       INVx2_ASAP7_75t_R
      rdata9_n spare_center_inv_1       INVx2_ASAP7_75t_R
      rdata9   spare_center_oai22_1     OAI22x1_ASAP7_75t_R
      error    spare_center_aoi22_0     AOI22x1_ASAP7_75t_R
    cells added 0, removed 0, moved 0, resized 0
    nets rerouted   15
    router DRC      0 violations

The ECO's DEF has the sha256 of run 009's (ea8d1e4e...), so the ECO repeats exactly
from a clean rebuild of release 1.0. (Run 009's record gives other distances for the
cluster choice, 576.1 um for the center; it was written from an earlier form of the
report, and the choice is the same.) The close-up picture is
``doc/images/eco_rev2.png``, drawn from this DEF by ``eco/picture_eco.py``.

Changed paths, before and after
-------------------------------

``make rev2_paths`` (one session per layout, mode and corner, extracted wires); slack in
ps, release 1.0 then revision 2, PLAYBACK and the SHIFT rows that differ::

    mode      cor path                                 setup 1.0  setup r2  hold 1.0   hold r2
    PLAYBACK  SS  reg_rdata[8], ID revision bit 0         8992.7    8722.0     105.1     293.2
    PLAYBACK  SS  reg_rdata[9], ID revision bit 1         9096.2    8824.1      87.1     231.2
    PLAYBACK  SS  COMMIT_ERROR                            9288.5    9038.0     146.6     211.8
    PLAYBACK  SS  register port (u_reg_file.*)            4817.9    4817.9      42.8      42.8
    PLAYBACK  SS  whole layout                              45.8      45.8      42.8      42.8
    PLAYBACK  FF  reg_rdata[8], ID revision bit 0         9515.0    9391.4      43.7     143.0
    PLAYBACK  FF  reg_rdata[9], ID revision bit 1         9560.8    9439.9      35.0     109.2
    PLAYBACK  FF  COMMIT_ERROR                            9656.4    9543.7      62.7      94.3
    PLAYBACK  FF  register port (u_reg_file.*)            4902.1    4902.1      17.4      17.3
    PLAYBACK  FF  whole layout                             314.7     314.7      17.4      17.3
    SHIFT     FF  register port (u_reg_file.*)            4630.0    4630.0      17.7      17.7
    PASS no negative slack after the ECO

REALTIME and the other SHIFT rows differ from PLAYBACK by the mode's uncertainty only;
the whole table is ``build/rev2/corr_slice/eco_paths.txt``.

Own checks on the ECO (``make rev2_checks``, all passed)
-----------------------------------------------------------

- changed paths (above); clock figures (skew 52.0 ps, insertion 266.9 / 271.1 ps at SS,
  as release 1.0); SLVT share 4.78%; routed floorplan check (0 failed, 42 passed, 1
  skipped); worst paths; model check (0 failed);
- equivalence of the ECO's netlist with the patched RTL, and scan shift through 16 of
  16 chains;
- the four-state reset on the ECO's netlist;
- the reset sweep on the ECO's netlist: 690 cases from 90 start states loaded into every
  flip-flop, 0 failed (``ID`` read revision 2);
- the mode switch with SS and FF delays from the ECO's extracted layout: 16 of 16 runs
  pass, with the shortest phases of release 1.0 (498.2 ps at the mux output at SS,
  495.4 ps at the ``ye`` leaf at FF), since the clock tree is frozen.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 010)
     - Revision 2 (this run)
   * - Instances, placement, pins, LEF
     - --
     - unchanged
   * - Setup PLAYBACK / REALTIME / SHIFT at SS
     - +62.4 / +138.5 / +751.2 ps
     - +62.4 / +138.5 / +751.2 ps
   * - Hold, worst
     - +17.9 ps
     - +17.9 ps
   * - Wire length
     - 237,865 um
     - 238,494 um
   * - IR drop VDD
     - 0.91%
     - 0.91%
   * - Power on the workload
     - 91.6 mW
     - 91.6 mW
   * - Coverage, lines / branches
     - 100% / 99.1%
     - 100% / 99.1%
   * - Mutants, all / control
     - 90% / 90%
     - 90% / 90%
   * - ``ID`` read
     - 0x47430140
     - 0x47430240

Hand-off checksums
------------------

``make handoff_sums`` for the ECO in this clone (``build/rev2/corr_slice/views/SHA256SUMS``;
TT models, TT SPEF and resolved SDCs left out here). Every file but the GDS has the sum
listed in run 009; the GDS differs from it only in the header dates, as in run 010
(``strmcmp`` finds it identical to the working build's ECO GDS).
Release 1.0's sums from the same clean clone are in run 010. Revision 2::

    4e3bd38bd7e8c21a9381a4041ba26f4812053a1c12fe234e74f6e240d25079ee  ./corr_slice.gds
    1fbfc55331e597041d93f977bc22bf09d6fb5659bdae5f19bbb3a464d6325365  ./corr_slice.lef
    b2d76abd11aadd671b65d29ae0ee566f4c5e892d39278bbd5c8bf64672150cd4  ./corr_slice.v
    4034a90d743a495b64b1a3fc9a83769c1544f0eaf79354d1a306af4a145df924  ./corr_slice_ff.spef
    a334f8583e9295b05ef787c8ede5dcd41833a13a2a5cb7f08813cc749617e424  ./corr_slice_playback_ff.lib
    c00f06bfa5ce9153984d0fff879bf93c18db725f99c5bd89b6883b89dc06a9e7  ./corr_slice_playback_ss.lib
    e43af29ceca3f87188366f96f830b5e26fca3a04d1450e728af4c68e032cbacb  ./corr_slice_realtime_ff.lib
    d0be6875bfb21b1873b7c24f3fa04ba118d31bc9b26f24be9101c133e2bebf9a  ./corr_slice_realtime_ss.lib
    95d7c1970b9d60fd5ab8ce8b7c7880290ed525e0ca2fbc285c3e768a3e2c7d1d  ./corr_slice_shift_ff.lib
    6ed7b075b860949fc72ca2072c78681664de782e7f23194b5ae559d8a149770d  ./corr_slice_shift_ss.lib
    4034a90d743a495b64b1a3fc9a83769c1544f0eaf79354d1a306af4a145df924  ./corr_slice_ss.spef
    ea8d1e4ec5af1e8c829ba07e6061b97d04d5b160e90d803f4fc0ab50736df121  eco.def

The six revision 2 models equal those committed as ``views/corr_slice_rev2_*.lib``, and
the LEF equals ``views/corr_slice.lef``.
