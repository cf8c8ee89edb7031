engine-area-9: the last lane step of the moved wires, and the top's extraction
==============================================================================

Release 2.0's top of engine-area-8 left two load pins at the ends of moved
result wires over B0's 110 ps in the sign-off (``result_landing_buffer941/A``
120.5 ps and ``result_landing_buffer1364/A`` 111.2 ps at SS, run
area-b0-eco-1), and the flow's own timing found 408 such pins where the
sign-off found 7. Run engine-area-9 mends both. It ran in ``build/engine_area``
from the floorplan to the routed layout with the scripts of commit ab2f6bd,
and the final stage again with those of commit 9a41e31, whose new extraction
changes nothing before that stage. The clean sign-off run signoff-clean-2
built the top from a clean checkout of commit 9a41e31 with the same placed DEF,
final DEF and final netlist, byte for byte.

.. image:: pictures/engine_area_9.png

The picture shows the routed top's M6 (blue) and M7 (pink). The moved buses
climb over lanes 0, 1, 4 and 5, cross the lanes on M6, and come down in the
wedge over lanes 3 and 7, which now reaches further west.

Extraction
----------

Run extract-probe-1 extracted the routed DEF of engine-area-8 twice with the
kit's rules, once in the router and once in OpenROAD, as the sign-off does.
The router's extraction puts most of a moved wire's capacitance to ground.
OpenROAD's gives the sign-off's figures to the last digit::

    router    result_wire1110 total 0.0370375 pF, ground 0.03637, coupling 0.00067
    OpenROAD  result_wire1110 total 0.0185587 pF, ground 0.00683, coupling 0.01173
    router    result_wire942  total 0.0376025 pF, ground 0.02627, coupling 0.01133
    OpenROAD  result_wire942  total 0.0270969 pF, ground 0.00855, coupling 0.01855

Over the whole top the router's SPEF reads the moved wires at a median of
1.81 times the sign-off's capacitance and the other nets at 1.08 times. The
final stage and the top's B0 ECO now take their SPEFs from OpenROAD
(``flow/engine_extract.tcl``) on the routed DEF, with the platform's cut
resistances. The lane keeps the router's extraction.

Last lane step
--------------

On the sign-off's extraction of engine-area-8, a moved wire's M7 drop over
lane 3 or 7 carries about 0.23 fF a micron and its M6 run about 0.13. The
landing buffers stood between the configuration pins of the merge's lane and
the end of its result pins, so the wires on the tracks farthest from the spine
ran 75 um on M6 and 68 um down on M7 from the last channel. Those reached
27.1 fF, against 17 to 19 fF for most last pieces. The landing span now starts
24 um further west, still 8 um east of the stream-slice cut, the spine's
busiest. The farthest tracks land furthest west, so their M6 run is shorter
and their drops stand further apart.

.. list-table:: the ten heaviest last pieces, OpenROAD's extraction
   :header-rows: 1

   * - run
     - heaviest
     - tenth
     - sign-off's worst slew at SS, all pins
   * - engine-area-8
     - 27.1 fF (``result_wire942``)
     - 24.8 fF
     - 121.3 ps (``head_entry[154]/SE``), landing pins 120.5 ps
   * - engine-area-9
     - 24.4 fF (``result_wire727``)
     - 22.1 fF
     - 107.2 ps (``max_length17602/A``)

Report lines of engine-area-9::

    Repaired global route: overflow 0, 2200 hold buffers, 11 pins over the SDC's transition limits
    Moved wires on M6 over the lanes: 0 gcells hold more than their reserved tracks, by 0 at most
    Detailed route: 0 violations
    Final, SS: WNS 29.5 ps, TNS 0.0 ps, worst hold 20.4 ps
    Final, FF: WNS 259.4 ps, TNS 0.0 ps, worst hold 7.5 ps
    Final: worst transition 107.3 ps on data and 58.4 ps on clock pins, 50800 cells
    Final: B0 targets missed by 0 data pins over 110 ps and 179 ends under 15 ps of hold slack

The routed layout has a different placement from engine-area-8, since the
landing buffers are placed before global placement. Repair added about 2,000
more rebuffers, and the worst setup path is now from the ``res1_tready``
port through three hold buffers to the enable of the output slice's clock
gate, at +29.5 ps. The flow and the sign-off read the same slack on it.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-full-5 (release 1.0)
     - engine-area-8
     - engine-area-9
   * - die, spine
     - 624.132 x 216.540 um, 75.048 um
     - 624.132 x 191.970 um, 50.472 um
     - 624.132 x 191.970 um, 50.472 um
   * - cells of the top, standard-cell area
     - 55,745, 7,722.8 um2
     - 48,242, 7,621.0 um2
     - 50,800, 7,756.4 um2
   * - repeaters of repair: rebuffer, load_slew, port_buffer, max_length
     - 15,806, 7,330, 2,175, 1,824
     - 10,379, 3,334, 2,181, 1,240
     - 12,404, 3,581, 2,192, 1,298
   * - moved wires' buffers: channel, pin, landing
     - none
     - 1,582, 596, 596
     - 1,582, 596, 596
   * - hold buffers: HB1, HB2, HB3, HB4, BUF; share of cell area
     - 2,495, 1,187, 558, 1,747, 21; 5.97%
     - 2,695, 896, 404, 1,724, 16; 5.71%
     - 2,987, 790, 538, 1,549, 20; 5.65%
   * - moved buses on M6 over the lanes at global route: lanes 0, 1, 4, 5
     - none
     - 83,574, 31,478, 83,577, 31,473 um
     - 80,896, 30,614, 80,898, 30,608 um
   * - moved buses on M6 in the spine at global route: lanes 0, 1, 4, 5
     - none
     - 1,798, 559, 1,799, 528 um
     - 4,057, 622, 4,033, 663 um
   * - nets across the spine west of lanes 3 and 7, amid their slices
     - 1,326, 1,818
     - 730, 1,322
     - 904, 1,526
   * - global-route overflow, M2 to M7
     - 0
     - 0
     - 0
   * - setup WNS and TNS at SS, flow's final timing
     - +39.9 ps, 0
     - +75.8 ps, 0
     - +29.5 ps, 0
   * - hold at FF, flow's final timing
     - +15.0 ps
     - +14.8 ps
     - +7.5 ps
   * - sign-off setup at SS, hold at FF (A0)
     - +53.1 ps, +7.2 ps
     - +77.9 ps, +8.5 ps
     - +29.5 ps, +6.9 ps
   * - sign-off worst data slew at SS
     - 
     - 121.3 ps
     - 107.2 ps
   * - static drop estimate at global route, VDD and VSS
     - 1.14%, 0.80%
     - 1.27%, 1.01%
     - 1.05%, 0.95%

The flow's timing of engine-area-8 and of release 1.0 came from the router's
extraction, and that of engine-area-9 from OpenROAD's. The figures of
engine-full-5 and engine-area-8 are from their records (``engine_area_1.rst``).

B0 and the sign-off's groups
----------------------------

Run engine-area-b0-3 ran ``make engine-b0`` on engine-area-9 with that top's
lane views. On OpenROAD's extraction the ECO finds nothing to mend, so the B0
top equals the A0 top::

    A0: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 29.5 ps
    B0: 0 cells added, 0 resized, 0 moved and 0 removed, 0 changes of 50796 A0 cells (0.00%, at most 4%)

Runs area9-a0-1 and area9-b0-1 ran ``signoff run --only slack,electrical``
on trial copies of the A0 and B0 configurations pointing at this layout. The
copies were deleted after the runs::

    PASS  electrical   13 of 13 items passed, 363 s
    PASS  slack        36 of 36 items passed, 364 s
    figures: period_ns=1.111 setup_slack_ns=0.029495 hold_slack_ns=0.006924
    SIGNOFF PARTIAL trial_area9 (not signed off): 2 passed; ...

    figures: period_ns=1.111 setup_slack_ns=0.029495 hold_slack_ns=0.001924
    SIGNOFF PARTIAL trial_area9_b0 (not signed off): 2 passed; ...

The worst data slew is 107.2 ps at SS under both configurations. At TT and FF
the worst pin is a moved wire's, ``result_repeater1005/A`` at 97.1 and
97.0 ps.

What went unchecked
-------------------

* The margin under B0's 110 ps is 2.8 ps, on a repair buffer of the spine and
  not on a moved wire. No moved-wire pin's slew at SS was listed by the
  sign-off, which names only the worst pin of each corner.
* The 1.8 ratio is a median. The extraction of the lane was not compared
  between the two tools beyond the timing summary of the hand-off.
* The whole sign-off of this layout is in signoff-clean-2.
