ci-1 and ci-2: CI on a clean clone
==================================

CI ran twice on a fresh clone with HOME set to a new empty folder. Run ci-1
took commit e5866ea with the working tree's changes to ``.ci/run``, the
Makefile and ``tools/`` applied, and run ci-2 took commit b73d76f, where these
changes are committed. ``make ci`` passed its three parts in both, in 11 min
51 s and 11 min 48 s of wall time.

.. code-block:: text

   env -i HOME=<empty folder> PATH=$PATH FLOW_HOME=$FLOW_HOME bash .ci/run

The two levels' function sign-offs used to run one after the other with 8
jobs each. They now run side by side with 4 jobs each, and the part takes as
long as the top's run alone. The lane's flow and equivalence parts are cheap
beside them, and the early sign-off includes the top's placement, which needs
the lane routed first. Lines of ci-2:

.. code-block:: text

   ci-function passed in 524 s
   ci-lane-flow passed in 13 s
   ci-early passed in 170 s
   ci: 3 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 11:47.87

.. list-table::
   :header-rows: 1

   * - part
     - clean-clone CI of f20c48e
     - ci-1
     - ci-2
   * - lane function sign-off
     - 455 s, 8 jobs
     - 398 s, 4 jobs
     - 413 s, 4 jobs
   * - top function sign-off
     - 536 s, 8 jobs, after the lane's
     - 526 s, 4 jobs, beside the lane's
     - 523 s, 4 jobs, beside the lane's
   * - whole CI
     - 20 min 25 s
     - 11 min 51 s
     - 11 min 48 s

The machine was shared with other jobs, at a load average of about 13 on 15
cores during ci-1 and 20 to 24 during ci-2, so each figure holds only for its
own load. No locked copy stood beside any of the clones, so the sign-off's
lock check was not applicable in these runs.

Run ci-3 took commit f866d9f, with the B0 flow, the hand-off target and the
own checks' self-test in the Makefile, the same way. It passed in 12 min 50 s,
at a load average of about 25 from two sign-offs of the top beside it::

   ci-function passed in 603 s
   ci-lane-flow passed in 10 s
   ci-early passed in 156 s
   ci: 3 passed, 0 failed

Run ci-4 took commit e4d9a95 the same way and passed in 18 min 44 s, beside
the two release runs of the top at a load average of about 20::

   ci-function passed in 915 s
   ci-lane-flow passed in 12 s
   ci-early passed in 196 s
   ci: 3 passed, 0 failed

Run ci-5 took commit d3b7170, release 1.1 with the top's floorplan check and
its cases in the Makefile, the same way. It passed in 14 min 29 s, beside a
layout run of the top on 6 threads::

   ci-function passed in 666 s
   ci-lane-flow passed in 13 s
   ci-early passed in 190 s
   ci: 3 passed, 0 failed

Run ci-6 took commit 9c8e0be, with the release 2.0 top's variant in the flow,
the same way. It passed in 16 min 10 s, beside a sign-off run of the top::

   ci-function passed in 711 s
   ci-lane-flow passed in 14 s
   ci-early passed in 245 s
   ci: 3 passed, 0 failed

Run ci-7 took commit 55a072f, with the B0 ECO on the sign-off's parasitics,
the same way. It passed in 17 min 52 s::

   ci-function passed in 818 s
   ci-lane-flow passed in 16 s
   ci-early passed in 238 s
   ci: 3 passed, 0 failed

Run ci-8 took commit 83a0dd8, the first with release 2.0's outline as the
flow's default, the same way. Its early part now runs the top's floorplan
check on the placed top. It passed in 16 min 37 s, beside a clean sign-off
run::

   ci-function passed in 715 s
   ci-lane-flow passed in 17 s
   ci-early passed in 265 s
   ci: 3 passed, 0 failed
   engine_floorplan smj_engine: pass, die 624.132 x 191.970 um (119814.6 um2), spine 50.472 um, widest channel 9.864 um, 2710 ports on their sides

Run ci-9 took commit 214f25c, with the fabric inputs' hold lead and the B0
ECO that lays moved wires again, the same way. It passed in 18 min 45 s,
beside the release runs of both levels and a hand-off run::

   ci-function passed in 901 s
   ci-lane-flow passed in 15 s
   ci-early passed in 209 s
   ci: 3 passed, 0 failed

Run ci-10 took commit 6c2df80, the first with the 1.0 GHz grade's early part,
the same way. It passed in 23 min 50 s, beside two sign-offs of the grade's
top, which slowed every part. The grade's part built on the layouts that the
machine's router had already made for the grade's flow::

   ci-function passed in 910 s
   ci-lane-flow passed in 16 s
   ci-early passed in 257 s
   ci-early-1ghz passed in 247 s
   ci: 4 passed, 0 failed
   engine_floorplan smj_engine: pass, die 624.132 x 191.970 um (119814.6 um2), spine 50.472 um, widest channel 9.864 um, 2710 ports on their sides

Run ci-11 took commit 91a3ff0, the grade's release 3.1 flow, on a clean clone
with an empty HOME. It passed in 25 min 2 s, beside the clean sign-off of
run signoff-grade-2 and a rebuild of release 2.0's layouts. The grade's early
part now lays the grade's lane out with its new budgets::

   ci-function passed in 870 s
   ci-lane-flow passed in 16 s
   ci-early passed in 268 s
   ci-early-1ghz passed in 348 s
   ci: 4 passed, 0 failed

Run ci-12 took commit 08ed5c2, release 3.1 with its records, the same way. It
passed in 23 min 40 s (ci-function 837 s, ci-lane-flow 15 s, ci-early 245 s,
ci-early-1ghz 323 s). Later commits change only records and documents.

Run ci-13 took commit d964882, the first with the mended RTL, on a clean clone
with an empty HOME, beside the first sign-off attempt, and was stopped once two
parts had failed. The sign-off's design check refused the bench's 15 runs,
three more than it allows, and the top's floorplan check found the die
626.400 um wide, since the mended lane's outline had grown by a row
(``runs/mend_1.rst``)::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/runs: 15 runs (at most 12)
   ci-function failed in 1009 s
   ci-lane-flow passed in 13 s
   engine_floorplan smj_engine: FAIL, die width 626.400 um, not 624.132 um; the other 7 of 8 items pass
   ci-early failed in 92 s

Run ci-14 took commit d23b42b, with twelve bench runs and the frozen lane
outline, the same way. It passed in 23 min 20 s beside the two sign-offs of
runs signoff-clean-6 and signoff-grade-3::

   ci-function passed in 910 s
   ci-lane-flow passed in 14 s
   ci-early passed in 203 s
   ci-early-1ghz passed in 273 s
   ci: 4 passed, 0 failed
