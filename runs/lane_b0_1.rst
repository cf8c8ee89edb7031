lane-b0-1: the lane's B0 ECO
============================

The B0 revision takes a hold uncertainty of 10 ps and a data transition limit
of 110 ps. ``make lane-b0`` ran ``eco/lane_b0.tcl`` on the routed A0 lane of
lane-route-3 in the clean-checkout run signoff-clean-1 (commit b73d76f). It
reads the B0 constraints of both modes at SS and FF with the A0 parasitics,
leaves the 149 cells of the clock network alone, and repairs hold to 2 ps of
B0 slack, since sign-off read the lane's hold 1.1 ps under the flow's in
lane-full-7. It found nothing to fix, and wrote a B0 database whose DEF,
netlist and GDS are byte for byte those of A0.

.. image:: pictures/lane_route_3.png

The picture is the routed lane of lane-route-3 as built in signoff-clean-1. It
shows the SRAMs in blue, the standard-cell area in pale green, the pins
on M3 in red and on M5 in orange along the north edge, the M6 tracks kept for
the top in teal, the lane's own M6 wires in purple and the M6 supply straps in
grey. The panel below magnifies the north-east corner three times, since the
full view blends the reserved tracks into a teal tint.

No cell is marked, since the ECO changed none. The lane's flow already repairs
to 110 ps less a margin and to 10 ps of hold slack under the A0 constraints,
whose hold uncertainty is 5 ps. Report lines of the ECO::

    A0: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 93.9 ps
    Round 1: 0 cells added, 0 resized, 0 moved and 0 removed, 0 delay cells at hold ends, 0 drivers resized and 0 buffers for transitions, 0 nets left open, 0 wires cleared
    Round 1: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 93.9 ps
    B0: 0 cells added, 0 resized, 0 moved and 0 removed, 0 changes of 13018 A0 cells (0.00%, at most 4%)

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
     - +93.9
     - +93.9
   * - hold WNS, func and shift at FF
     - +5.1
     - +5.1
   * - cells added, resized, moved
     - 
     - 0, 0, 0 of 13,018 (4% allows 520)

No setup path runs through a changed cell. The lane's worst setup path under
B0 stays that of A0, from ``cfg_select[0]`` into a counter register, and the
head registers of the input streams keep their A0 slack. The sign-off reads
B0 hold at +3.9 ps at FF (lane-b0-1), and flat timing across the B0 hierarchy
+5.1 ps.

The B0 netlist is proved equal to the A0 netlist (``make
lane-b0-equivalence``). The sign-off's frozen check stops on a start equal to
the final layout, so it and the goal on changed cells stay open with reasons
that start with ``tool:``, and the own checks ``frozen-layout-lane`` (0 of 4
SRAMs moved, 0 of 20,599 supply shapes changed) and ``change-count-lane`` (0
cells of each kind) stand in. The verdict is in ``signoff_clean_1.rst``.
