engine-area-b0-1 and engine-area-b0-2: B0 of release 2.0's top on the sign-off's parasitics
===========================================================================================

``make engine-area-b0`` ran ``eco/engine_b0.tcl`` on the routed layout of
engine-area-8 in ``build/engine_area``, with that top's own lane views, the
B0 constraints and, for judging hold and transitions, the sign-off's SS and
FF parasitics of that layout from run area-b0-electrical-1
(``ENGINE_AREA_B0_PARASITICS``). It wrote ``build/engine_area_b0``. Both runs
used working-tree scripts over commit b1bbcc6, 6 threads at nice 5.

Cause
-----

The flow's extraction reads the moved result wires at about twice the
sign-off's capacitance, so on it the flow's timing finds 408 pins over B0's
110 ps and the sign-off only 7. An ECO judged on the flow's extraction would
mend some 400 pins that the sign-off passes. With ``ENGINE_B0_PARASITICS``
set, the ECO reads the sign-off's SPEF for each corner by ``read_spef
-corner`` in place of the flow's, and after its reroute it judges the nets
that it rerouted on its own extraction and all others on the sign-off's.
Without the setting it runs as before: ``make engine-b0`` then rebuilt
``build/engine_b0`` and ``build/lane_b0`` (database, DEF, netlists, SPEFs and
reports) byte for byte, and their GDS stamps did not change.

On the A0 layout the ECO reads the sign-off's transitions pin for pin, the
same 6 pins at SS and 1 at FF, each within 0.2 ps::

    A0: 0 hold ends under 0 ps, 6 pins over their transition limit, setup WNS 76.8 ps

.. list-table:: pins over 110 ps on the A0 layout, ps
   :header-rows: 1

   * - pin
     - SS
     - FF
     - driver
   * - ``u_result_merge.g_transit[3].u_transit_slice.head_entry[154]$_DFF_P_/SE``
     - 121.3
     - 
     - ``load_slew26688``, BUFx2, on the scan_en tree
   * - ``u_result_merge.g_transit[1].u_transit_slice.head_entry[12]$_DFF_P_/SE``
     - 121.2
     - 
     - ``load_slew26688``
   * - ``u_result_merge.g_transit[1].u_transit_slice.head_entry[2]$_DFF_P_/SE``
     - 121.2
     - 
     - ``load_slew26688``
   * - ``result_landing_buffer941/A``
     - 120.5
     - 115.6
     - ``result_repeater942``, BUFx16f, fixed and dont_touch
   * - ``load_slew26741/A``
     - 118.9
     - 
     - ``load_slew26689``, BUFx2
   * - ``result_landing_buffer1364/A``
     - 111.2
     - 
     - ``result_repeater1365``, BUFx16f, fixed and dont_touch

Hold on the sign-off's parasitics was already met under B0: +2.7 ps in func
and +3.3 ps in shift mode at FF.

What the ECO may change
-----------------------

* The scan-enable pins and ``load_slew26741/A``: their drivers are ordinary
  repair buffers, which the ECO sizes up. ``load_slew26688`` (BUFx2, 103 ps
  at its input) drives three transit-slice scan enables and the next buffer
  of the tree, so sizing it was tried first. Splitting the net was not
  needed.
* The landing buffers' inputs: each is the last lane step of a moved wire,
  from a channel repeater that the bus stage placed, fixed and made
  dont_touch. The ECO leaves these repeaters and their nets alone. On the
  sign-off's parasitics (probe run area-b0-probe-1), a BUFx24 in place of
  ``result_repeater942`` takes ``result_landing_buffer941/A`` only from
  120.5 ps to 118.1 ps at SS, since the far end's transition is the wire's,
  and a BUFx24 is eight sites wider with repeaters 952 and 947 two sites
  away on either side. For ``result_repeater1365`` a BUFx24 would give
  108.9 ps, with room on its west. But a resized repeater needs its two moved
  wires laid again, and the router lays them from its own guides, which can
  take them off their reserved tracks (engine-area-1). The ECO can judge such
  a wire only on the flow's extraction, which reads it at twice the
  sign-off's capacitance, so it would not know whether the change helped.
  Both pins need a change in the bus stage of the flow, not in B0.

Runs
----

* engine-area-b0-1. Hold was repaired to 8 ps, the margin that release 1.0's
  ECO keeps for the gap between the flow's extraction and the sign-off's.
  On the sign-off's own parasitics there is no such gap to cover, and the
  repair added 71 HB1 delay cells at ends that the sign-off passes:
  74 changes (0.15%).
* engine-area-b0-2. On the sign-off's parasitics hold is now repaired to
  0 ps, where the sign-off fails it, and repair found nothing. A second round
  is skipped when no hold end is left and no more pins are over than the
  nets that the first round left open. This is the layout that the sign-off
  judged below.

Report lines of engine-area-b0-2::

    A0: 0 hold ends under 0 ps, 6 pins over their transition limit, setup WNS 76.8 ps
    Transitions: result_wire942 is left open
    Transitions: result_wire1365 is left open
    Round 1: 0 cells added, 2 resized, 1 moved and 0 removed, 0 delay cells at hold ends, 2 drivers resized and 0 buffers for transitions, 2 nets left open, 4 wires cleared
    Round 1: 0 router markers
    Round 1: 4 rerouted nets judged on the flow's extraction, all others on the sign-off's
    Round 1: 0 hold ends under 0 ps, 2 pins over their transition limit, setup WNS 76.8 ps
    B0: 0 cells added, 2 resized, 1 moved and 0 removed, 3 changes of 48238 A0 cells (0.01%, at most 4%)
    B0: 0 clock network cells changed, 0 router markers, 0 of them beyond A0's
    Error: B0 leaves 0 hold ends and 2 pins over their transition limit

The ECO changed two cells. ``load_slew26688`` went from BUFx2 to BUFx3 in
place, and ``load_slew26689`` from BUFx2 to BUFx3, which the legalizer
moved one row down and 0.108 um east. The ECO counts the second as both
resized and moved, as the sign-off does. Four nets were rerouted with no
router marker. The target check fails on the two open pins, so make removes
the database, as it does for any B0 layout that misses a target. The DEF,
netlists and SPEFs stay, and the GDS for the sign-off was streamed from the
DEF by hand with the make rule's own command.

.. list-table:: B0 figures of the ECO, ps
   :header-rows: 1

   * - figure
     - A0 layout
     - engine-area-b0-2
   * - pins over 110 ps at SS, at FF
     - 6, 1
     - 2, 1
   * - worst scan enable of the three, both corners
     - 121.3
     - 101.5
   * - ``load_slew26741/A``
     - 118.9
     - 88.8
   * - ``result_landing_buffer941/A``, ``result_landing_buffer1364/A`` at SS
     - 120.5, 111.2
     - 120.5, 111.2
   * - setup WNS, func at SS
     - +76.8
     - +76.8
   * - hold WNS at FF, func and shift
     - +2.7, +3.3
     - +2.7, +3.3
   * - cells added, resized, moved
     - 
     - 0, 2, 1 of 48,238 (4% allows 1,929)

The figures after the ECO for the scan enables and ``load_slew26741/A`` are
from probe run area-b0-probe-2, on the sign-off's parasitics of the B0
layout from area-b0-eco-1.

The sign-off's verdict
----------------------

Run area-b0-eco-1 ran ``signoff run`` with ``--only
frozen,goals,electrical,slack`` on a trial copy of the B0 top's configuration.
Its ``[files]`` pointed at ``build/engine_area_b0``, its lane views at
``build/engine_area``, and its ``[frozen]`` table and goals were kept, with
``start = "build/engine_area/7_final.def"``. The copy was deleted after the
runs::

    PASS  frozen       6 of 6 items passed, 198 s
    FAIL  electrical   7 of 13 items passed, 330 s
            fail slew/func/SS: 2 pins over; worst result_landing_buffer941/A 0.1205 ns (at most 0.11), result_landing_buffer1364/A 0.1112 ns (at most 0.11)
            fail slew/func/TT: 1 pins over; worst result_landing_buffer941/A 0.1166 ns (at most 0.11)
            fail slew/func/FF: 1 pins over; worst result_landing_buffer941/A 0.1156 ns (at most 0.11)
    PASS  slack        36 of 36 items passed, 331 s
    ERROR goals        1 of 7 items passed, 0 s
    figures: period_ns=1.111 setup_slack_ns=0.077926 hold_slack_ns=0.003437
    SIGNOFF FAIL trial_area_b0 (not signed off): 2 passed; failed: electrical, goals; ...

The shift-mode slew items read as the func ones. The frozen check judged a
B0 layout that differs from its start: logic, ports, pins, pin order,
outline and clock tree each show 0 changes. It counts 0 cells added, 2
resized, 1 moved and 0 removed, as the ECO does, and 38 nets rerouted where
the ECO cleared the wires of 4, since the router also moves neighbours. The
sign-off reads hold at FF as +3.4 ps in func and +3.5 ps in shift mode,
0.7 ps and 0.2 ps over the ECO's figures, and setup at SS as +77.9 ps.
The goals errored because the run measured neither the placed cell count
that ``changed_cells_pct`` divides by, nor the bench figures or the die
area.

Run area-b0-eco-2 ran ``--only frozen,placement,goals`` on the same copy, so
that the placement check gives the cell count::

    PASS  placement    4 of 4 items passed, 116 s
    PASS  frozen       6 of 6 items passed, 233 s
    ERROR goals        2 of 7 items passed, 0 s
    figures: die_area_um2=1.1981e+05 core_area_um2=1.1806e+05 cell_area_um2=7621 changed_cells_pct=0.0062186
    SIGNOFF FAIL trial_area_b0 (not signed off): 2 passed; failed: goals; ...

``changed_cells_pct`` is 0.0062 (at most 4): 3 changes over 48,242 placed
cells, 4 more than the ECO counts, and it passes. ``die_area_um2`` passes
at 119,815 um2 against the locked 135,150. The four bench goals and, in this
run, ``setup_slack_ns`` error only because their checks were left out.

What went unchecked
-------------------

* The ECO loads SS and FF only. The sign-off's TT reading of
  ``result_landing_buffer941/A`` (116.6 ps) lies between the two.
* The ECO and the sign-off read the top's own A0 lane views, as
  area-b0-electrical-1 did, and not the B0 lane's views that the plan
  (*Sort-merge join engine architecture*, "B0 revision") builds the B0 top
  on. The B0 lane's layout is A0's byte for byte. Its views differ in the
  table ranges that follow the transition limit.
* No equivalence check, scan shift or four-state simulation was run on the
  B0 netlist, nor the sign-off's drc, lvs, antenna, routing, grid, power, ir,
  levels and other groups. The own checks of lane places, supply shapes and
  change count were not run on this layout.
* The moved wires' two pins stay open, so B0 of this top misses the
  transition limit in the sign-off at every corner.
