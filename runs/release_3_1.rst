lane-release-4 and engine-release-4: the release runs of release 3.1
=====================================================================

Release 3.1 is the 1.0 GHz grade of both levels at commit 91a3ff0, on the
layouts of runs lane-grade-7 and engine-grade-18 (``runs/grade_2.rst``),
signed off from a clean checkout of that commit in run signoff-grade-2
(``runs/signoff_grade_2.rst``). The recorded figures of that run were
committed in f92f829, which changes no input of the layouts, and the same
checkout was brought to it. ``signoff run --release`` then ran on
``smj_lane_1ghz`` and ``smj_engine_1ghz`` there, with the locked files beside
it, each to its own folder (``--out``). The top's levels check read the lane's
run of signoff-grade-2.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - commit
     - verdict
   * - lane-release-4
     - ``smj_lane_1ghz``
     - f92f829
     - SIGNOFF PASS, 29 checks
   * - engine-release-4
     - ``smj_engine_1ghz``
     - f92f829
     - SIGNOFF PASS, 30 checks

::

    SIGNOFF PASS smj_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smj_engine_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, and the record check compared 20 of the
lane's figures and 21 of the top's with the committed record, all within it.
The lane's run took 25 min 3 s and the top's 40 min 22 s, side by side and
beside the hand-off.

Release 2.0 stays the default of ``make signoff``. After the grade's last
flow change, ``make lane-b0 engine-b0`` in a clean clone of commit 91a3ff0
(run rebuild-release-2) gave release 2.0's four final DEFs byte for byte as in
signoff-clean-5::

    b9ab3e076bfc2680959b49e737bdf8f95a4fa18f0b7d30d20a756a2788d3ebae  build/lane/7_final.def
    b9ab3e076bfc2680959b49e737bdf8f95a4fa18f0b7d30d20a756a2788d3ebae  build/lane_b0/7_final.def
    cefe81c9aec070033664f19071ea39fe75f6bbace092063353145d3afbccf923  build/engine/7_final.def
    34467900002ba24393f614548a1126da11f5991d26b38a4af859a81dffd4a088  build/engine_b0/7_final.def

The grade's own checks are not part of a release run; their results are those
of signoff-grade-2, all passing. The hand-off of release 3.1 is run
handoff-grade-2, in the integration notes' section 1.0 GHz grade.

The B0 rows of ``signoff/pending``, whose reasons begin with ``tool:``, were
tried again on that rebuild with ``signoff run signoff/smj_lane_b0.toml --only
frozen,goals``: the frozen check stopped as before with ``frozen.start is the
final layout itself``, since the B0 lane equals its A0 layout, so the rows
stand.
