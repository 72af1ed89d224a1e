Run 020: the bench's commits run against the clk_a period
=========================================================

The 1.2 GHz grade's sign-off stays open on one run of the locked bench, ``commits``
(seed 5), which fails at 0.832 ns on the RTL and on both netlists (runs 017 and 019).
This run measures which times decide that failure. ``make fast_commits_probe
THREADS=8`` at commit 25f8077 ran the commits test on the grade's RTL, bench and model at
13 ``clk_a`` periods, with ``tests/commits_probe/commits_probe.sv`` as a second top that
logs the register port, the commit handshake and the dump boundaries, and
``scripts/commits_probe.py`` read the 13 logs. The same target with revision 2's RTL,
bench and model (``make rev2_src``, then ``make commits_probe BUILD_DIR=build/rev2
RTL_SOURCES=... SIM_MODEL=build/rev2/src/model/corr_model.sv
COMMITS_PROBE_BENCH=build/rev2/src/tb/corr_slice_tb.sv``) gave the same table to the
picosecond. Each run took about a second. At acd8fd1, which pins each simulation to
one thread, the grade's table came out the same.

What the bench does
-------------------

The run commits a set of two-dump integrations, then writes a set of one-dump
integrations (INT_LEN 1) and commits it just after a dump boundary of the first set, so
that the core takes it at the end of that integration. It then reads STATUS, writes
INT_LEN and COMMIT (refused while BUSY), reads STATUS and INT_LEN, polls STATUS until BUSY
is 0, and writes COMMIT again. It expects the core to take this last commit at the end of
the one-dump integration, so that the second set runs exactly one integration.

Timeline at 0.832 ns (RTL, seed 5)
----------------------------------

From ``build/fast/commits_probe/commits_probe.txt``::

    2166.196  boundary before the earlier commit
    2197.700  earlier commit request
    2592.180  boundary the set was taken at
    2605.492  take
    2647.700  BUSY falls
    2737.700  first STATUS read after it samples
    2805.172  end of the one-dump integration
    2827.700  later commit request
    2829.300  the core sees the later request

The core sees the later request 24.1 ns after the end of the integration and takes it one
boundary later, as the interface specification's Commit section says, so the second set
runs two integrations.

By period
---------

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Bench
     - Accesses between the commits (ns)
     - Polls for BUSY 0
     - Window (ns)
     - Late (ns)
   * - 0.832
     - FAIL
     - 7 (630)
     - 1
     - 607.5
     - +24.1
   * - 0.840
     - FAIL
     - 7 (630)
     - 1
     - 611.9
     - +19.3
   * - 0.850
     - FAIL
     - 7 (630)
     - 1
     - 623.1
     - +8.5
   * - 0.854
     - FAIL
     - 7 (630)
     - 1
     - 624.8
     - +6.8
   * - 0.856
     - PASS
     - 7 (630)
     - 1
     - 631.5
     - 0.0
   * - 0.858
     - FAIL
     - 7 (630)
     - 1
     - 627.4
     - +4.3
   * - 0.860
     - PASS
     - 7 (630)
     - 1
     - 633.3
     - -1.7
   * - 0.862
     - FAIL
     - 7 (630)
     - 1
     - 630.0
     - +1.7
   * - 0.864
     - PASS
     - 7 (630)
     - 1
     - 635.8
     - -4.3
   * - 0.866
     - PASS
     - 7 (630)
     - 1
     - 631.7
     - 0.0
   * - 0.870
     - PASS
     - 7 (630)
     - 1
     - 634.3
     - -2.6
   * - 0.880
     - PASS
     - 7 (630)
     - 1
     - 645.2
     - -14.1
   * - 1.000
     - PASS
     - 8 (720)
     - 2
     - 743.8
     - -22.0

Window is the time from the earlier commit's request to the end of the one-dump
integration; late is the core's sight of the later request after that end. A late figure
of 0.0 means the same ``clk_core`` edge as the boundary, which the core still takes. The
bench's verdict agrees with the sign of the late figure in all 13 runs, which the script
requires.

Findings
--------

- Between the two commits the bench makes seven register accesses at every period up to
  0.880 ns, 90 ns each (nine ``clk_cfg`` cycles, four of them the acknowledge's rise and
  fall two cycles after the request's, which the interface specification fixes). That is
  630 ns of ``clk_cfg`` time, independent of ``clk_a``.
- ``BUSY`` had fallen 90 ns before the bench's first poll sampled it at 0.832 ns, and
  that poll read 0. The 16-cycle load and the commit handshake's synchronizers therefore
  do not delay the later commit there: with ``BUSY`` falling at the boundary itself the
  request would rise at the same time. At 1.0 ns the bench polls twice and still passes
  with 22.0 ns to spare.
- The earlier commit lands 24 to 34 ns after a dump boundary (the bench waits for that
  boundary, then writes), so the window is 768 ``clk_core`` cycles less about 30 ns. The
  run passes when 768 cycles cover about 663 ns, that is from about 0.864 ns; between
  0.854 and 0.864 ns the ``clk_cfg`` phase at the boundary decides.
- Revision 2's RTL gives the same table, so the grade's changes do not move this
  timeline.

This corrects the account of run 017 and the earlier ``signoff/pending`` row, which put
the 180 ns from the fall of ``BUSY`` to the next request down to the bench's accesses
"after BUSY falls": those accesses were already under way when it fell.

Not run
-------

The probe ran on the RTL only, at seed 5 (the sign-off run's seed); the gate-level runs
of runs 017 and 019 fail with the same message. It is a measurement for this record, not
one of the own checks, and CI does not run it. The script was seen to fail on a log with
no verdict line, a log whose verdict was turned to PASS at +24.1 ns late, a log with an
unreadable event, a log without the core's sight of the request, and a missing log; and
the make target failed on a run cut off by its time-out.
