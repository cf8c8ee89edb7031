engine-b0-1: the top's B0 ECO
=============================

The B0 revision takes a hold uncertainty of 10 ps (35 ps between ``clk`` and
``cfg_clk``) and a data transition limit of 110 ps. ``make engine-b0`` ran
``eco/engine_b0.tcl`` on the routed A0 top of engine-route-1 in the
clean-checkout run signoff-clean-1 (commit b73d76f), with the B0 lane's views.
It reads the B0 constraints of both modes at SS and FF with the A0 parasitics,
leaves the 687 cells of the clock network alone, and repairs hold to 8 ps of
B0 slack, since sign-off read the top's hold 7.6 ps under the flow's in
engine-full-4. It found nothing to fix, and wrote a B0 database whose DEF and
netlist are byte for byte those of A0.

.. image:: pictures/engine_route_1.png

No cell is marked, since the ECO changed none. The top's flow already repairs
to 110 ps less a margin and to 15 ps of hold slack under the A0 constraints.
Report lines of the ECO::

    A0: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 39.9 ps
    Round 1: 0 cells added, 0 resized, 0 moved and 0 removed, 0 delay cells at hold ends, 0 drivers resized and 0 buffers for transitions, 0 nets left open, 0 wires cleared
    Round 1: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 39.9 ps
    B0: 0 cells added, 0 resized, 0 moved and 0 removed, 0 changes of 55741 A0 cells (0.00%, at most 4%)

.. list-table:: violations and worst slack under the B0 constraints, ps
   :header-rows: 1

   * - class
     - before
     - after
   * - hold ends under 0 ps
     - 0
     - 0
   * - data pins over 110 ps
     - 0
     - 0
   * - setup WNS, func at SS
     - +39.9
     - +39.9
   * - hold WNS, func and shift at FF
     - +10.0
     - +10.0
   * - cells added, resized, moved
     - 
     - 0, 0, 0 of 55,741 (4% allows 2,229)

No setup path runs through a changed cell. The worst setup path under B0 stays
that of A0, from ``u_engine_regs.lane_write_data[16]`` to lane 7's
``cfg_write_data[16]``, and the stream slices' head registers, where B0 hold
fixes were expected to land, keep their A0 slack. The sign-off reads B0 hold at
+2.2 ps at FF (engine-b0-1), and flat timing across the B0 hierarchy +5.1 ps.

The repair path of the ECO was exercised on the A0 layouts of commit f20c48e
(engine-b0-trial-1), where two pins passed 110 ps at SS (119.5 and 111.1 ps).
It resized ``load_slew26588`` from BUFx4f to BUFx6f and ``load_slew37922`` from
BUFx3 to BUFx5, which the legalizer moved one row, rerouted their nets with no
router marker, and left setup at +36.4 ps. Trials with a forced higher hold
target added 391 delay cells in the lane and 644 in the top, routed clean and
were proved equal to A0. None of these trials is part of the B0 layouts.

The B0 netlist is proved equal to the A0 netlist with the eight lanes as boxes
(``make engine-b0-equivalence``). The sign-off's frozen check stops on a start
equal to the final layout, so it, the goal on changed cells and the levels
check on the open B0 lane stay open with reasons that start with ``tool:``. The
own checks ``frozen-layout-engine`` (0 of 8 lanes moved, 0 of 163,968 supply
shapes changed) and ``change-count-engine`` (0 cells of each kind) stand in. The
verdict is in ``signoff_clean_1.rst``.
