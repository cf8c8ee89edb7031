lane-release-3 and engine-release-3: the release runs of release 3.0
=====================================================================

Release 3.0 is the 1.0 GHz grade of both levels at commit 2c1418c, the first
with both levels' records of the grade, whose flow is that of d6c51cc. Its
layouts are those of runs lane-grade-3 and engine-grade-7
(``runs/grade_1.rst``), signed off from a clean clone in run signoff-grade-1
(``runs/signoff_grade_1.rst``).
``signoff run --release`` ran on ``smj_lane_1ghz`` and ``smj_engine_1ghz`` in
the project's own checkout, where the lock check has the locked copy beside
it, each to its own folder (``--out build/signoff_release/NAME``). The top's
levels check read the lane's own run of the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - commit
     - verdict
   * - lane-release-3
     - ``smj_lane_1ghz``
     - 5126317
     - SIGNOFF PASS, 29 checks
   * - engine-release-3
     - ``smj_engine_1ghz``
     - 2c1418c
     - SIGNOFF PASS, 30 checks

::

    SIGNOFF PASS smj_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smj_engine_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run of the top with ``--record`` as well stopped with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, since the top's figures were not yet recorded. The
record of signoff-grade-1 was committed, and the release run then compared the
top's figures with it (record, 21 of 21 items).

The release admits no open item, and the grade has no B0 revision. The own
check of the top's hold buffers fails (11.69% against 8%), which the sign-off
does not judge, so release 3.0 goes out with that miss listed in the README.
The hand-off of the grade is that of run handoff-grade-1, written by ``make
handoff-1ghz`` in the clone of signoff-grade-1 in 17 min (1,025 s): 23 files
with their manifest. Its top timing from the handed-off files reads within
0.7 ps of the sign-off's in func mode at every corner, and the lane's within
1.6 ps (the integration notes, section 1.0 GHz grade).
