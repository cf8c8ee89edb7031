signoff-clean-1: A0 and B0 of both levels from a clean checkout
================================================================

Commit b73d76f was cloned into a new folder, its ``build/`` linked to a new
empty folder, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` run
once. It built A0 of both levels from RTL to GDS, the B0 ECO of both, the B0
equivalences, the four sign-offs and every own check of both revisions, side by
side as their inputs were ready. The run started at 08:33 and ended at 10:13,
after 1 h 40 min, with exit status 2, since the B0 sign-offs are open.
``runs/signoff.csv`` is recorded from it. The layouts are those of lane-route-3
and engine-route-1: the final DEFs of both levels came out with the same
SHA-256 as in the team's own build.

.. list-table::
   :header-rows: 1

   * - part
     - run
     - result
   * - lane A0 sign-off
     - lane-full-8
     - SIGNOFF PASS, 27 checks
   * - top A0 sign-off
     - engine-full-5
     - SIGNOFF PASS, 28 checks
   * - lane B0 sign-off
     - lane-b0-1
     - SIGNOFF OPEN, 26 checks passed, frozen and goals open
   * - top B0 sign-off
     - engine-b0-1
     - SIGNOFF OPEN, 26 checks passed, frozen, levels and goals open
   * - own checks of A0, 14 targets
     - signoff-clean-1
     - all pass
   * - own checks of B0, 14 targets
     - signoff-clean-1
     - all pass
   * - B0 against A0 equivalence, both levels
     - signoff-clean-1
     - equivalent

Verdict lines::

    smj_lane: SIGNOFF PASS smj_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    smj_engine: SIGNOFF PASS smj_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    smj_lane_b0: SIGNOFF OPEN smj_lane_b0 (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    smj_engine_b0: no verdict in build/signoff_logs/smj_engine_b0.log
    SIGNOFF OPEN smj_engine_b0 (not signed off): 26 passed; open: frozen, levels, goals; not applicable: lock, antenna, rebuilt, faults, record
    own checks A0: exit 0
    own checks B0: exit 0
    B0 against A0 equivalence: exit 0

The B0 top's first sign-off in this run was killed by the machine's memory
limit after 593 s, while the top's A0 sign-off, a hand-off run and two release
runs of the lane worked beside it, and left no verdict. The make target
therefore ended with the line ``smj_engine_b0: no verdict``. The same command
(``signoff run signoff/smj_engine_b0.toml -j 6 --record``) was run again in the
same checkout on the same build, and its verdict is the one above. Two sign-offs
of the top are the most that this machine holds at once.

The B0 layouts equal the A0 layouts (``lane_b0_1.rst`` and
``engine_b0_1.rst``), and the sign-off's frozen check stops on a start equal to
the final layout. The B0 configurations
are open on that check and on the goal that takes its figures, and the B0 top on
its lane's open verdict as well. These rows start with ``tool:`` in the pending
list. The own checks frozen-layout and change-count stand in for the frozen
check, and passed at both levels::

    frozen_layout build/lane_b0/7_final.def: pass, 0 of 4 macros out of place, and 0 of 20599 shapes on VDD and VSS gone and 0 new, against build/lane/7_final.def
    change_count build/engine_b0/7_final.def: pass, 0 added (0 hold delay cells, 0 transition fixes, 0 others), 0 resized and 0 moved of 55745 A0 cells (0.00%, at most 4%), and 0 removed

.. list-table::
   :header-rows: 1

   * - figure
     - lane-full-7, engine-full-4
     - lane-full-8, engine-full-5
   * - lane setup at SS, hold at FF
     - +95.4 ps, +9.0 ps
     - +97.9 ps, +8.9 ps
   * - lane cells, hold-buffer share
     - 12,708, 5.95%
     - 13,019, 6.69%
   * - top setup at SS, hold at FF
     - +29.8 ps, +7.4 ps
     - +53.1 ps, +7.2 ps
   * - top cells, hold-buffer share
     - 59,299, 7.80%
     - 55,745, 5.97%
   * - top register clock-pin slew at TT
     - 34.9 ps
     - 26.4 ps
   * - top IR drop, VDD and VSS
     - 1.27%, 1.26%
     - 1.27%, 1.26%
   * - power on the workload
     - 201.3 mW
     - 201.2 mW
   * - core skew across the hierarchy, SS and FF
     - 52.9 ps, 42.3 ps
     - 59.2 ps, 38.3 ps
   * - flat timing, setup at SS and hold at FF, A0
     - +45.7 ps, +6.7 ps
     - +39.4 ps, +10.1 ps
   * - flat timing, hold at FF, B0
     -
     - +5.1 ps
   * - sign-off hold at FF under B0, lane and top
     -
     - +3.9 ps, +2.2 ps
   * - router markers of the top
     - 24
     - 0

The sign-off's excerpts are in ``reports/signoff_clean_1.txt``. The lock check
had no locked copy beside the clean checkout and was not applicable, and the
DRC deck judged 36 of the lane's 98 windows and 278 of 1,386 of the top's.
The worst setup path of the top runs from the configuration register
``u_engine_regs.lane_write_data[16]`` to lane 7's ``cfg_write_data[16]``, and
its worst hold path from ``outer_tdata[253]`` into its stream slice in shift
mode at FF.
