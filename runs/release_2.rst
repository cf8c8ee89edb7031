release-2: the release runs of release 2.0
==========================================

Release 2.0 is A0 of both levels with the top's new outline, at commit
214f25c. Its layouts are those of signoff-clean-4, a ``make signoff`` from a
clean checkout of commit 314a5f2, and the commits after it change only records
and documents. ``signoff run --release`` ran on ``smj_lane`` and
``smj_engine`` in the project's own checkout at 214f25c, whose ``build/`` was
linked to that run's build folder, with the figures of ``runs/signoff.csv``
that it recorded. Each run wrote to a folder of its own
(``--out build/signoff_release/NAME``), so the top's levels check read the
lane's report of signoff-clean-4. The two runs went side by side, beside a
hand-off run (handoff-4) and a CI run (ci-9).

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - ``smj_lane``
     - lane-release-2
     - SIGNOFF PASS, 29 checks
   * - ``smj_engine``
     - engine-release-2
     - SIGNOFF PASS, 30 checks

Verdict lines::

    SIGNOFF PASS smj_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smj_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and record checks, which are not applicable in a clean checkout,
passed in both runs. The top's record check compared its figures with the rows
that signoff-clean-4 recorded.

The B0 configurations were not run with ``--release``. The B0 lane stays open
on the frozen check's stop on an unchanged layout, and the B0 top on its levels
check through the B0 lane, both listed with reasons that start with ``tool:``.
A release admits nothing open, so B0 is not released at either level.

The hand-off of release 2.0 is that of run handoff-4 (``runs/handoff_4.rst``).
The locked goal on the top's die area still reads release 1.0's 135,150 um2,
which release 2.0's 119,815 um2 meets. It is to be brought to the new outline
in the locked limits, which this project does not edit.
