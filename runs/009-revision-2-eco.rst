Run 009: revision 2 as a metal-only ECO
=======================================

Commit 96b54ed (revision 2's patch, model and bench, ECO stage and configuration), in
the project's working build: release 1.0's layout as built there (final DEF equal to
run 007's), then ``make rev2_synth rev2_eco rev2_gds rev2_views rev2_checks`` and
``signoff run signoff/corr_slice_rev2.toml --record -j 8`` (26 minutes). This was not a
clean clone: the run from one clean clone that the release calls for (``make signoff``
then ``make rev2_signoff`` and ``--release``) was not made in this session.

The ECO
-------

``eco/metal_eco.tcl`` on release 1.0's ``6_final.odb`` (``make rev2_eco``, report
``build/rev2/corr_slice/eco_report.txt``)::

    spare cluster   center (sum of distances: center 576.1 um, xe 2105.5 um,
                    xw 1079.6 um, ye 1866.6 um, yw 842.4 um)
    spares used     5
      rdata8_n spare_center_oai22_0     OAI22x1_ASAP7_75t_R
      rdata8   spare_center_inv_0       INVx2_ASAP7_75t_R
      rdata9_n spare_center_inv_1       INVx2_ASAP7_75t_R
      rdata9   spare_center_oai22_1     OAI22x1_ASAP7_75t_R
      error    spare_center_aoi22_0     AOI22x1_ASAP7_75t_R
    cells added 0, removed 0, moved 0, resized 0
    nets rerouted   15 (five new, eight that gain or lose a pin, two tie nets)
    router DRC      0 violations

The first try read the register port's ID decode and read strobe, whose wires reach
M6 and M7, and let the router move what it liked: 28 nets changed, 15 of them
neighbours that the router pushed aside, on every layer from M1 to M7. Holding every
other routed net with ``dont_touch`` while the router works kept the neighbours; reading
the inverted decode and strobe nets, which stay on M5 and below, and rewiring only the
short nets next to the flops left M6 and up as they were. The ECO's nets now lie on M1
to M5 only. The register-side flops stand west of the ``u_bank_yw`` macro and the
spares east of it, so four of the new nets run round the macro's south end, along the
core edge.

.. image:: ../doc/images/eco_rev2.png

Changed paths
-------------

``make rev2_paths``, one session per layout, mode and corner on extracted wires
(``build/rev2/corr_slice/eco_paths.txt``); slack in ps, release 1.0 then revision 2::

    mode      cor path                                 setup 1.0  setup r2  hold 1.0   hold r2
    PLAYBACK  SS  reg_rdata[8], ID revision bit 0         8992.7    8722.0     105.1     293.2
    PLAYBACK  SS  reg_rdata[9], ID revision bit 1         9096.2    8824.1      87.1     231.2
    PLAYBACK  SS  COMMIT_ERROR                            9288.5    9038.0     146.6     211.8
    PLAYBACK  SS  register port (u_reg_file.*)            4817.9    4817.9      42.8      42.8
    PLAYBACK  FF  reg_rdata[8], ID revision bit 0         9515.0    9391.4      43.7     143.0
    PLAYBACK  FF  reg_rdata[9], ID revision bit 1         9560.8    9439.9      35.0     109.2
    PLAYBACK  FF  COMMIT_ERROR                            9656.4    9543.7      62.7      94.3
    PLAYBACK  FF  register port (u_reg_file.*)            4902.1    4902.1      17.4      17.3
    SHIFT     SS  reg_rdata[8], ID revision bit 0         8722.7    8452.0     105.1     293.2
    SHIFT     FF  COMMIT_ERROR                            9386.4    9273.7      62.7      94.3
    PASS no negative slack after the ECO

REALTIME and the other SHIFT rows differ from PLAYBACK by the mode's uncertainty only.
The changed paths lose up to 272 ps of setup on ``clk_cfg``'s 10 ns and gain hold from
the longer wires. The table was seen to fail on a session file with a negative slack
planted, and on an unknown line.

Sign-off of revision 2
----------------------

::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      7 of 7 items passed      (release 1.0's LEF and six revision 2 models)
    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        90 of 90 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        11 of 11 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corr_slice-rev2: 31 passed; not applicable: antenna, levels, record

Figures: cells added, removed, moved and resized 0, nets rerouted 15; setup +62.4 ps
(PLAYBACK SS), hold +17.9 ps (SHIFT FF), IR 0.91% on VDD, power 91.6 mW, coverage and
mutants as release 1.0 (mutants 90% and 90%). The frozen check compared the ECO's DEF
with release 1.0's final DEF: base layers, placement, pins, pin order, outline, ports,
clock tree and the wires and vias of M6 to M9 (V5 to V8) are unchanged. The mutant draw
placed no mutant on the new clear term; the fault ``commit_clear_lost`` (the ECO's
patch without that term) fails the bench in ``commits``, ``resets`` and ``regs``, and
the bench was run by hand against the RTL with the term removed, stuck, inverted in
effect, and with the revision left at 1, each failing.

Own checks on the ECO (``make rev2_checks``): changed paths, clock figures (skew 52.0
ps, insertion 266.9 / 271.1 ps at SS, as release 1.0), SLVT share 4.78%, the routed
floorplan check (0 failed, 42 passed, 1 skipped), worst paths, equivalence of the ECO's
netlist with the patched RTL, scan shift (16 of 16 chains), the four-state reset and the
reset sweep on the ECO's netlist (the sweep as it stood before its per-edge checks), and
the model check (all arcs within 0.5 ps): all passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 007)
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
     - 238,490 um (2.3849e5 as sign-off prints it)
   * - IR drop VDD
     - 0.91%
     - 0.91%
   * - Power on the workload
     - 91.6 mW
     - 91.6 mW
   * - ``ID`` read
     - 0x47430140
     - 0x47430240

Hand-off checksums
------------------

``make handoff_sums`` on each build (``views/SHA256SUMS``; the TT models and the TT
SPEF are left out here, and the resolved SDCs are in the file). Release 1.0's come from
the working build, whose final DEF equals that of the clean rebuild of run 007; they
were not taken from a clean clone in this session. The SPEF of every corner is one
extraction, so the three carry one sum.

Revision 2::

    e2d50667d313f65ace4b0b7676c5d4f1b2765d9b60bcae9ee39d65cbfa8dd208  ./corr_slice.gds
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

Release 1.0::

    a7a641b236bc7cf26d98d20dfdb22e6d129f084d358deeb0ea3ad3ca9b6e238f  ./corr_slice.gds
    1fbfc55331e597041d93f977bc22bf09d6fb5659bdae5f19bbb3a464d6325365  ./corr_slice.lef
    d7b84f0914b9a5286b92158ee52ee253cac4f411e5a742e5de6b234106ab96e5  ./corr_slice.v
    a8d9c662fd6f115e3c543863535d2b68cf6f13bb8e0c7c081401f49d864d9e7c  ./corr_slice_ff.spef
    8a0fede096cc29221a99a680470a4461227aacae8ccf2672ca9bfbe6bda50fbb  ./corr_slice_playback_ff.lib
    66c57f82aabce5276abb0cef28f4b37137492bd76705965b447bf4ecc77d807f  ./corr_slice_playback_ss.lib
    a6c80cd5d7f643d1f1e1bae743a545c0ebcf044e9620acfea54df6a3a7f3a1d1  ./corr_slice_realtime_ff.lib
    4aad17a0142c6c6817bcc9ccd3df6a8ac97a9524d1d44e81abbe356215bb085c  ./corr_slice_realtime_ss.lib
    098aa79f2c8571e6cca595a7276ae91948ba287232af2829f9c7b99c250ffb48  ./corr_slice_shift_ff.lib
    794a7b103ec692a04ffd0c02cb829c1013de4962fdfbd5a739c89e50aac20695  ./corr_slice_shift_ss.lib
    a8d9c662fd6f115e3c543863535d2b68cf6f13bb8e0c7c081401f49d864d9e7c  ./corr_slice_ss.spef
    9ec3f0bcadaa0349026e53e08e69120822ada119285f7ebf0dad11d33fe283b2  final.def
