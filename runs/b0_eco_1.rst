lane-b0-1 and engine-b0-1: the B0 ECO of both levels
=====================================================

The B0 revision takes a hold uncertainty of 10 ps (35 ps between the two
clocks of the top) and a data transition limit of 110 ps. Each level's ECO
(``make lane-b0``, ``make engine-b0``) starts from its routed A0 database of
commit b73d76f, the layouts of lane-route-3 and engine-route-1, and reads the
B0 constraints of both modes at SS and FF with the A0 parasitics. It found
nothing to fix at either level, and wrote B0 databases whose DEF, netlist and
GDS are byte for byte those of A0.

.. image:: pictures/engine_route_1.png

No cell is marked in the picture, since the ECO changed none. The A0 flows
already repair to B0's targets: transitions to 110 ps less a margin and hold
to 10 ps (lane) and 15 ps (top) of slack under the A0 constraints, whose hold
uncertainty is 5 ps. The ECO's own hold targets under B0 constraints are 2 ps
in the lane and 8 ps in the top, the gaps seen between the flow's and the
sign-off's hold at FF in lane-full-7 and engine-full-4.

Violations by class, as each ECO reports them before and after (ps)::

    lane  A0: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 93.9 ps
    lane  B0: 0 cells added, 0 resized, 0 moved and 0 removed, 0 changes of 13018 A0 cells (0.00%, at most 4%)
    top   A0: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 39.9 ps
    top   B0: 0 cells added, 0 resized, 0 moved and 0 removed, 0 changes of 55741 A0 cells (0.00%, at most 4%)

.. list-table:: worst slack under the B0 constraints, flow's extraction
   :header-rows: 1

   * - level, mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - lane, func
     - +93.9
     - +15.3
     - +231.6
     - +5.1
   * - lane, shift
     - +6,948.0
     - +15.3
     - +7,184.0
     - +5.1
   * - top, func
     - +39.9
     - +20.2
     - +255.3
     - +10.0
   * - top, shift
     - +6,493.5
     - +20.2
     - +6,938.7
     - +10.0

.. list-table:: cells changed against the A0 count
   :header-rows: 1

   * - level
     - hold delay cells
     - transition fixes
     - moved
     - share of A0 cells
   * - lane
     - 0
     - 0
     - 0
     - 0.00% of 13,018
   * - top
     - 0
     - 0
     - 0
     - 0.00% of 55,741

With no cell touched, no setup path runs through a changed cell, and the
setup-critical head registers, where B0 hold fixes were expected to land, keep their A0 slack. The
worst setup path of the top under B0 is the A0 one, from ``scan_in[43]`` to
the first flop of the top's last chain, +39.9 ps in the flow's report.

The ECO's repair path was exercised in a trial on the A0 layouts of commit
f20c48e (engine-b0-trial-1), where two pins of the top passed 110 ps at SS
(119.5 and 111.1 ps). It resized ``load_slew26588`` from BUFx4f to BUFx6f and
``load_slew37922`` from BUFx3 to BUFx5, which the legalizer moved one row,
rerouted their nets with no router marker, and left setup at +36.4 ps. Trials
with a forced higher hold target added 391 delay cells in the lane and 644 in
the top, routed clean and were proved equal to A0. These trials are not part
of the B0 layouts.

The B0 netlists are proved equal to the A0 netlists by the equivalence checker
(``make lane-b0-equivalence engine-b0-equivalence``, the top with the eight
lanes as boxes). The sign-off's frozen check stops on a start equal to the
final layout, so its figures and the goal on changed cells come from nowhere.
These items stand in the pending list with reasons that start with ``tool:``,
and the own checks ``frozen-layout`` (SRAM places and supply wires) and
``change-count`` (0 cells of each kind) stand in. The sign-off verdicts of the
B0 configurations are in ``signoff_clean_1.rst``.
