Run 008: release run
====================

Commit 963a48c, a second clean clone in a folder beside the locked
specification files, reading the build of run 007, then ``signoff run
signoff/corr_slice.toml --release -j 8`` in 31 minutes. The release bars
allow nothing open, and the pending list is empty.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels

The figures equal those of run 007 (the record check compared all 18 with
``runs/signoff.csv``). The lock check, not applicable in run 007, passed here.
Release 1.0 is this commit and these two runs.

Notes that the command printed and that limit the verdict are those of run
007: the register-file macros have a typical timing view only and no layout,
their power is what Liberty and the specification's 3 mW give, activity comes
from a simulation without cell delays, and ASAP7's LVS traces metal to the
cells' pins without extracting devices.
