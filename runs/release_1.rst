release-1: the release runs of the four configurations
======================================================

After signoff-clean-1, ``signoff run --release`` ran on each of the four
configurations in the project's own checkout at commit e4d9a95, on the
layouts of that run (the final DEFs have the same SHA-256), with the figures
of ``runs/signoff.csv`` that it recorded. A release runs every check and
admits nothing open.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - ``smj_lane``
     - lane-release-1
     - SIGNOFF PASS, 29 checks
   * - ``smj_engine``
     - engine-release-1
     - SIGNOFF PASS, 30 checks
   * - ``smj_lane_b0``
     - lane-b0-release-1
     - SIGNOFF FAIL, 28 checks passed, frozen and goals failed
   * - ``smj_engine_b0``
     - engine-b0-release-1
     - SIGNOFF FAIL, 28 checks passed, frozen, levels and goals failed

Verdict lines::

    SIGNOFF PASS smj_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smj_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL smj_lane_b0 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL smj_engine_b0 (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

The lock and record checks, which were not applicable in the clean checkout,
passed in these runs. B0 cannot be released while the frozen check stops on its
unchanged layouts, and the items that the pending list holds for it fail a
release by rule. Release 1.0 is therefore A0 of both levels, at commit e4d9a95.

A first attempt at the two release runs of the top was lost when the machine's
disk filled with the copies that the sign-off runs make of the build, and the
runs above were started again on a cleared disk.
