Run 027: how many gate faults the lockstep run finds
=====================================================

The lockstep run (``make lockstep``) compares revision 2's RTL with the low-power
part's at the ports. Until now it had been seen to fail on one planted fault only
(``tests/lockstep/early_gate.patch``). Here 21 more faults were planted one at a time,
by hand, in scratch copies of the part's RTL (``build/lp/src/rtl`` of commit 68810d8,
whose build inputs are 508c4d8's). Each copy ran as the design under test against
revision 2's RTL, with the simulator command line of ``tools/lockstep.mk`` and one
thread. A fault ran first at 20,000 cycles a mode with seed 1. Each fault that passed
that run was run again at the full length (100,000 cycles a mode) with seeds 1, 2
and 3. The unchanged copy passes at the full length with all three seeds. None of the
copies is committed. The changes are listed below so that they can be planted again.

The bench stops at its tenth distinct mismatch report (``max_mismatches``), so its
mismatch count depends on where it stopped. The count in brackets comes from the same
20,000-cycle run with that limit raised. Run 024's "39 mismatches" for the committed
fault is one such stop point. The same fault gives 95 at 20,000 cycles, and 124,898
with no limit.

.. list-table:: Planted faults (seed 1; first differing port is ``lag_data`` in every caught case)
   :header-rows: 1

   * - Fault
     - Change in the part's RTL
     - Result
   * - f00
     - ``early_gate.patch``: the write-stage gate closes a cycle early
     - failed, 95 (124,898)
   * - f01
     - a group's shadow gate enable without ``chain_shift``
     - failed, 1001 (203,077)
   * - f02
     - a group's shadow gate enable without the dump term
     - failed, 1001 (203,955)
   * - f03
     - frame reader gate enable ``active || rst`` (no ``frame_start``)
     - failed, 31 (272,400)
   * - f04
     - a bank's ``rclk`` gate on a read enable registered a cycle late
     - failed, 30 (15,800)
   * - f05
     - a history macro's ``wclk`` gate enable tied to 1
     - passed, 3 seeds at full length
   * - f06
     - group 1's line gate on group 2's ``feed_valid``
     - failed, 61 (77,272)
   * - f07a
     - the east delay gate without ``|| rst``
     - passed, 3 seeds at full length
   * - f07b
     - ``|| rst`` taken out of all 76 gates
     - passed, 3 seeds at full length
   * - f08a
     - the history packing gate on ``!in_valid || rst``
     - failed, 1001 (204,030)
   * - f08b
     - group 1's accumulate gate on group 2's ``product_valid_q``
     - failed, 61 (4,254)
   * - f09a
     - group 1's accumulate gate with its test enable tied to 1
     - failed, 61 (4,228)
   * - f09b
     - every gate's test enable tied to 0
     - passed, 3 seeds at full length
   * - f10
     - shadow select on ``restart`` alone, without ``accumulate``
     - passed, 3 seeds at full length
   * - f11
     - a history macro's ``rclk`` gate on the write enable
     - failed, 60 (180,233)
   * - f12
     - readout's ``lag_data`` register on the frame reader's gated clock
     - failed, 64 (93,915)
   * - f13
     - readout's issue registers on the frame reader's gated clock
     - failed, 1275 (67,663)
   * - f14
     - a bank's add-stage gate on ``add_valid``, a cycle late
     - failed, 63 (913)
   * - f15
     - a bank's ``wclk`` gate on the read enable
     - failed, 38 (126,598)
   * - f16
     - ``clock_gate`` as a plain AND, without its latch
     - failed, 32 (203,961)
   * - f17
     - shadow select with the chain shift first
     - passed, 3 seeds at full length
   * - f18
     - all 14 macro port gates and the 3 packing gates tied on
     - passed, 3 seeds at full length

The committed fault and every one of the 14 new faults that change the part's
function failed within 20,000 cycles, most at the first frame (about 1.8 us). The
seven that passed fall into three kinds:

- **Gates left open** (f05, f18). The macros' own enables still qualify each access,
  so these cost power only. The lockstep run cannot see them. Sign-off's power goal
  would see only a large one: four stuck macro gates (about 2.6 mW each) still fit
  under 68.0 mW.
- **Unobservable by construction** (f07a, f07b, f10, f17). ``clk_core`` is stopped
  while the core reset is held, no gated register has a reset, and each is loaded by
  its own enable before it is read. A restart always comes with a valid. A dump, once
  every 256 valid cycles, never meets the 32-cycle drain.
- **Scan only** (f09b). The bench holds ``scan_en`` and ``mode_test`` at 0, and the
  RTL has no chains (``scan_out`` is tied to 0 in both copies, so its compare is
  vacuous). The netlist scan shift check drives ``scan_en`` through every gate, but
  it was not run on this fault here.

Other findings from reading the bench
-------------------------------------

- Only ``lag_data`` is ever X: all 64 bits, from the first reset release to the first
  word (1.55 to 3.59 us over the three seeds, 4,828 to 11,789 compare edges), while
  ``lag_valid`` is 0. These edges pass as equal, as the known weakness says. No
  word with ``lag_valid`` set is X, and no X comes back after the 42 later core
  resets. An X on one side only fails (f02, f16).
- The run ends 400 core cycles after the traffic stops. The banks' contents and
  frames still in flight are not drained and compared, so a fault that touched only
  the last dumps would pass.
- A zero-delay RTL run cannot see a gate timing fault (a late enable, a glitch).
  Static timing's gating checks cover those in sign-off.

Checked and not found to be gaps: every output port is sampled at every edge of
each of the four clocks, and every output comes from a register. All four ratio codes
are committed (the fourth decodes as the third), the delays span 0 to 511, and
``lag_ready`` is high on 56 to 68% of core edges with stalls and overruns.
