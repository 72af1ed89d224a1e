Run 021: the commits run's lead derived from the clk_a period
=============================================================

Run 020 showed that the bench's ``commits`` run failed at 0.832 ns on a correct
design: it placed its earlier commit by a lead in ``clk_core`` cycles, while the seven
register accesses before its later commit take 630 ns of ``clk_cfg`` time, so the later
request reached the core 24.1 ns after the one-dump integration that it had to follow.
Commit f7039ac changes only that run's stimulus, and this run shows the result. Every
figure below comes from the working tree at ed3de9b (the bench as at f7039ac, the probe
as at 5efda2a), on the grade's RTL, bench and model unless it says otherwise. Run 020
stays as it was.

The change
----------

In ``test_commits`` of ``tb/corr_slice_tb.sv``:

- The access time ``A`` is measured on the six staged writes of the set that is taken
  first, rounded to whole ``clk_cfg`` cycles (90 ns).
- The earlier ``COMMIT`` write is started ``6.5 A + P - 136 T`` before the boundary at
  which the core is to take it (``T`` the ``clk_a`` period, ``P`` the ``clk_cfg``
  period): the middle between the shortest lead at which the later request still
  reaches the core inside the one-dump integration (``7 A + 2.5 P - 254 T``) and the
  longest at which ``BUSY`` has fallen by the bench's first poll (``6 A - 1.5 P - 18 T``),
  plus half a ``clk_cfg`` cycle for the wait from the call to the request. That is
  481 ns at 0.80 ns and 454 ns at 1.0 ns.
- The first set runs four-dump integrations (two before), so that no boundary of it
  falls inside that lead at any period from 0.55 ns up; ``place_before_boundary(s0,
  350)`` gives way to a wait for the computed cycle.

The checks are unchanged: ``BUSY`` while the commit waits, the refused ``COMMIT`` and
``COMMIT_ERROR``, the staged write during a commit, exactly one integration for the set
taken first, the later commit at the next boundary, ``COMMIT_ERROR``'s clearing (as
revision 2's bench checks it), and the commit offsets around a boundary. ``patch -p1
--fuzz=0 --dry-run`` applies ``eco/rev2.patch`` to the changed tree, its hunks from the
run on by an offset of 30 lines. The whole diff of the bench is that of f7039ac::

    git diff 6c63d5e f7039ac -- tb/corr_slice_tb.sv

Probe at 16 periods
-------------------

``make fast_commits_probe THREADS=3`` (its periods now reach down to 0.800 ns)::

    period_ns verdict place_ns accesses access_ns polls poll_ns window_ns fall_ns seen_ns late_ns agrees
    0.8000 PASS 156.0 7 630.0 1 20.0 663.2 61.6 1.2 -32.0 yes
    0.8100 PASS 170.2 7 630.0 1 30.0 659.2 58.1 0.9 -28.3 yes
    0.8200 PASS 169.7 7 630.0 1 20.0 670.0 59.9 1.4 -38.5 yes
    0.8320 PASS 182.5 7 630.0 1 30.0 669.4 53.6 1.2 -38.3 yes
    0.8400 PASS 188.1 7 630.0 1 20.0 672.1 63.0 0.9 -41.2 yes
    0.8500 PASS 196.9 7 630.0 1 30.0 673.5 54.1 1.0 -42.5 yes
    0.8540 PASS 205.2 7 630.0 1 30.0 669.3 59.3 0.9 -38.4 yes
    0.8560 PASS 208.5 7 630.0 1 30.0 668.1 61.1 1.3 -36.8 yes
    0.8580 PASS 212.6 7 630.0 1 30.0 666.0 63.7 1.7 -34.3 yes
    0.8600 PASS 206.7 7 630.0 1 30.0 673.9 56.3 0.9 -43.0 yes
    0.8620 PASS 210.0 7 630.0 1 30.0 672.7 58.0 1.3 -41.4 yes
    0.8640 PASS 214.2 7 630.0 1 30.0 670.6 60.6 1.7 -38.9 yes
    0.8660 PASS 218.3 7 630.0 1 30.0 668.5 63.2 1.2 -37.2 yes
    0.8700 PASS 215.7 7 630.0 1 30.0 675.1 57.6 1.6 -43.5 yes
    0.8800 PASS 224.8 7 630.0 1 30.0 676.3 59.0 1.4 -44.9 yes
    1.0000 PASS 80.2 7 630.0 1 50.0 687.8 58.2 1.8 -56.0 yes
    COMMITS PROBE PASS: 16 runs read, 0 failed

Late is the core's sight of the later request after the end of the one-dump
integration (negative: in time), poll how long ``BUSY`` had been 0 when the first poll
took ``STATUS``, fall ``BUSY``'s fall after the boundary that took the earlier commit,
and seen the core's sight of the later request after it rose. At every period the run
passes, the later request reaches the core 28.3 ns or more before the end, and the
first poll reads ``BUSY`` 0 with 20 ns or more to spare, so one poll always suffices.
The same target on release 1.0's RTL and bench (``make commits_probe
COMMITS_PROBE_PERIODS="0.800 0.832 0.900 1.000"``) and on revision 2's (as run 020
gives the command) gave the same rows at those periods, to the tenth of a
nanosecond.

The same target at the 41 periods 0.800, 0.805, ... 1.000 ns (``COMMITS_PROBE_PERIODS``
given on the command line, ``COMMITS_PROBE_DIR`` apart) passed all 41: late -28.3 ns or
less (the largest at 0.810 ns), poll 20 ns or more, fall 53.1 to 65.1 ns, seen 0.9 to
1.9 ns. The interface specification (Commit timing for software) takes its figures
from these 41 rows.

Planted fault
-------------

``make fast_commits_fault THREADS=3`` copies the grade's RTL, applies
``tests/commits_probe/late_take.patch`` (the core acts on a commit request 64
``clk_core`` cycles after its synchronizer passes it on, so a request that reaches the
core in time is taken one boundary late) and runs the same test at 0.800, 0.832 and
1.000 ns. The script's ``--fault`` passes a run only if the synchronizer saw the later
request in time and the bench failed the run with one of its two messages for a missed
boundary::

    period_ns verdict place_ns accesses access_ns polls poll_ns window_ns fall_ns seen_ns late_ns agrees
    0.8000 FAIL 156.0 7 630.0 1 20.0 663.2 61.6 1.2 -32.0 yes
    0.8320 FAIL 189.5 7 630.0 1 30.0 662.4 60.6 1.6 -30.8 yes
    1.0000 FAIL 80.2 7 630.0 1 50.0 687.8 58.2 1.8 -56.0 yes
    COMMITS PROBE PASS: 3 runs read, 0 failed

Each of the three runs ends ``BENCH FAIL: 2 errors, first: commits: the set taken first
did not run exactly one integration``; the second error comes later, from the commit
offsets around a boundary. The bench's other message for this fault, "the second commit
was not taken at the next boundary", stands behind the first in an ``else`` and fires
only if the first set ran exactly one integration, so a late take always shows as the
first. With ``--fault`` the script fails on the unfaulted run's log (the bench says
PASS), and without it on the faulted log (late -30.8 ns but FAIL).

The other runs
--------------

The bench places register traffic before a boundary by a lead in ``clk_core`` cycles in
three more runs: ``core_reset`` (a core reset while a commit waits, lead 150 cycles),
``regs`` (a commit and refused commits while it waits, 400 cycles) and ``resets`` (a
reset in the request phase, 250 cycles in revision 2's bench). ``make fast_leads_probe
THREADS=12`` ran each at 0.800, 0.832 and 1.000 ns over seeds 1 to 20 with the probe
top, and ``scripts/leads_probe.py`` measured how far the traffic stays from the
boundary::

    test period_ns runs cases min_margin_ns at_seed
    core_reset 0.8000 20 20 224.0 15
    core_reset 0.8320 20 20 232.1 1
    core_reset 1.0000 20 20 279.0 9
    regs 0.8000 20 20 540.0 1
    regs 0.8320 20 20 580.0 1
    regs 1.0000 20 20 850.0 1
    resets 0.8000 20 60 15.0 15
    resets 0.8320 20 60 27.2 19
    resets 1.0000 20 60 71.8 3
    LEADS PROBE PASS: 180 logs, 0 failed

None breaks at 0.80 ns, so their stimulus stays as it is. The ``resets`` run's margin
is thin: in revision 2's bench the request phase writes ``COMMIT`` and a refused
``COMMIT`` and waits 20 ns before the reset, about 175 ns after the request, against a
lead of at least 250 cycles (200 ns at 0.80 ns). The same target at 0.800, 0.810 and
0.820 ns over seeds 1 to 100 (``LEADS_PROBE_TESTS=resets``) found 12.2, 13.2 and
17.9 ns at least, over 300 cases each. Those lines are part of ``eco/rev2.patch``,
which must apply unchanged, so they were not moved; below about 0.78 ns the run would
need the same treatment. ``scripts/leads_probe.py`` was seen to fail on six bad logs
(a bench verdict of FAIL, a boundary moved before a reset, no ``BUSY`` fall after a
refused ``COMMIT``, no reset, an unreadable reset line, a missing log).

The bench on every level
------------------------

With the bench as at f7039ac, in the working build (the layouts of run 019):

- The grade: ``signoff run signoff/corr_slice_fast.toml --only
  bench,gatesim,coverage,mutants -j 8`` (own output folder): bench 18 of 18 at
  0.832 ns, gatesim 24 of 24 (both netlists, three random starts and all ones),
  coverage 100% of lines and 99.12% of branches, mutants 93.3% (28 of 30) and 95%
  (19 of 20), with the same three survivors as release 1.1.
- Release 1.0 (``signoff/corr_slice.toml``, ``-j 6``) at 1.0 ns: bench 18 of 18,
  gatesim 24 of 24, coverage 100% and 99.11%, mutants 93.3% and 95%, the same three
  survivors.
- Revision 2 (``signoff/corr_slice_rev2.toml``, ``-j 6``) at 1.0 ns: bench 18 of 18,
  gatesim 24 of 24, coverage 100% and 99.12%, mutants 93.3% and 95%, the same three
  survivors.

The release run, run 022, runs all three sign-offs whole from a clean clone.
