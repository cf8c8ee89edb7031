engine-area-1 to engine-area-7: the result buses on the lanes' reserved tracks
==============================================================================

The top was laid out again from its floorplan with the new spine derivation
and the new result-bus stage (``flow/engine_buses.tcl``), on the lane of
lane-route-3 and the synthesized netlist of release 1.0, both unchanged. The
spine is now sized at six cuts from the nets that stay in it, at the wires per
micron that the global route of engine-route-1 carried at the same cut
(``flow/bus_routes.py`` on that route: 1,326 at the channel west of lanes 3
and 7, 1,818 amid their stream slices). Each row moves 298 result wires,
four fifths of a lane's 373 reserved M6 tracks: all 195 outputs of lane 0 and
103 of lane 1's, while both lanes' ``res_tready`` inputs stay in the spine. In
engine-area-6 they lie on 298 of the 338 reserved tracks clear of the lane's
edges. The binding cut is amid the stream slices of lanes 1 and 5, where only
lane 0's bus leaves the spine::

    Spine at the stream slices of lanes 1 and 5: 800 of 1190 wires stay, 50.45 um
    Spine at the stream slices of lanes 3 and 7: 1222 of 1818 wires stay, 50.44 um
    Outline: die 624.132 x 191.970 um, core 621.972 x 189.810 um, lane 139.320 x 69.660 um, channel 9.864 um, spine 50.472 um

The die is 119,815 um2, 11.3% under release 1.0 and 1,785 um2 under the
target. Every attempt below ran the top from this floorplan to global route,
and engine-area-3 to engine-area-7 on to the final stage. They ran on
working-tree scripts over commit 4709d30. The committed flow builds
engine-area-6 with ``make engine-area`` into ``build/engine_area/``, and run
engine-area-8 did so with the placed DEF, the final DEF, the netlist and the
SPEF of engine-area-6 byte for byte. The default flow still builds release
1.1's top, whose routed DEF, netlist and SPEFs came out byte for byte those of
engine-route-1 in the same check.

Causes and fixes
----------------

* engine-area-1. All 373 tracks a row moved, the router's own routes with the
  moved wires held to M6 and M7 and no M7 in the channels over the lanes. The
  route had no overflow, but the router counts about 2.6 reserved tracks a
  gcell over a lane where the abstract leaves 3.1, so it sent a third of the
  moved wire down into the spine and up again: lane 0's bus ran 48,516 um on M6
  over the rows and 35,629 um on M6 in the spine. Every last piece came down
  at the channel's side of lane 3 and ran in the spine to the merge (the
  L-shape that the plan warns of). The moved nets reached 553 ps, and the
  clock tree's skew 143 ps at SS. Neither a layer range nor capacity cuts in
  the spine kept them on the tracks: closing the spine's M6 to all nets routed
  the buses over the lanes but left the rest of the spine on M2 and M4.
* engine-area-2. The moved wires' global routes are now written by the bus
  stage and read over the router's: each piece climbs on M7, runs on M6 in the
  gcell row of its track and drops on M7, and its repeaters stand in rows that
  lie in that gcell row. The lane's own result output drove the first climb at
  up to 143 ps, so a BUFx12f in the spine under each pin drives it, and another
  under lane 3 or 7 takes each wire down to its transit slice. The result
  outputs' inverters, which drive only a port, stood outside every region and
  west of the merge, so the output paths ran some 530 um with 12 buffers; they
  now join the output slice's region. Two faults of this attempt showed only
  at detailed routing: reading the moved wires' routes alone dropped the
  routes of all other nets, so the repairs at global route saw no wire on
  47,000 nets, and the detailed-route stage stopped when it tried to size a
  moved wire's BUFx12f as a clock buffer.
* engine-area-3. The moved wires' routes are merged into the router's routes
  of all nets before they are read, read again after each incremental route,
  and stored as guides for detailed routing. The stage that sizes up slow
  clock and hold drivers leaves the moved wires' repeaters alone. This was the
  first top through the final stage, with no router marker and +102.6 ps of
  setup, but the extracted moved wires read 16 ohm and 0.28 fF a micron, a
  lane step from a BUFx12f reached 110 to 120 ps, and wires packed onto every
  track nearest the spine were taken off their tracks by the detailed router,
  113 of their load pins over the SDC's 150 ps and up to 285 ps.
* engine-area-4. The wires spread over the lane's height, one track in five
  free, and every channel repeater is a BUFx16f. Load pins over 150 ps fell to
  22 and over 110 ps from 1,129 to 360. Repeaters that found no room in their
  gcell's rows took a row reaching into the next gcell, which left 7,411
  gcells with one wire more than their tracks.
* engine-area-5. A repeater keeps to the rows of its track's gcell. The gcells
  were then within their tracks, but the load pins over 150 ps stayed at 25:
  the pieces within 4 um of the lane's pin edge and within 2 um of its far edge
  read an extracted RC of up to 118 ps against 72 in the median, jogged on M7
  by up to 27 um.
* engine-area-6. The moved wires keep off those two bands. The load pins over
  150 ps in the flow's extraction fell to 8, all on lane 4's wires over lane 5
  about 13 um above its south edge, jogged on M7 by 17 to 37 um.
* engine-area-7. Each lane's wires took a band of tracks of their own, on the
  guess that lane 4's wires were jogged where lane 5's came down beside them.
  The pins over 150 ps rose to 44 and those over 110 ps from 408 to 502, so the
  guess was wrong and the change was taken back.

engine-area-6 at global route, then routed
------------------------------------------

The global route is clean: the router's own routes overflow on no layer, and
the moved wires' routes, read over them, hold in no gcell more wires than the
abstract leaves reserved tracks (``flow/bus_routes.py``). Against the router's
own, lower count of those tracks they stand 6,213 tracks over, which the
router warns of when the repairs start and the detailed route bears out as
room::

    Repaired global route, SS: WNS 44.3 ps, TNS 0.0 ps, worst hold 19.9 ps
    Repaired global route, FF: WNS 256.9 ps, TNS 0.0 ps, worst hold 13.5 ps
    Repaired global route: moved wires' repeaters BUFx16f_ASAP7_75t_L 1582, pin buffers BUFx12f_ASAP7_75t_L 596, landing buffers BUFx12f_ASAP7_75t_L 596, worst transition on the moved wires 99.3 ps at result_landing_buffer2338/A
    Repaired global route: overflow 0, 1894 hold buffers, 7 pins over the SDC's transition limits
    Moved wires on M6 over the lanes: 0 gcells hold more than their reserved tracks, by 0 at most

The detailed route ends with no marker, and the final stage reads::

    Final, SS: WNS 75.8 ps, TNS 0.0 ps, worst hold 29.0 ps
    Final, FF: WNS 275.1 ps, TNS 0.0 ps, worst hold 14.8 ps
    Final: worst transition 180.1 ps on data and 46.9 ps on clock pins, 48242 cells
    Final: B0 targets missed by 408 data pins over 110 ps and 2 ends under 15 ps of hold slack

.. image:: pictures/engine_area_6.png

The picture shows M6 and M7 alone: the moved buses climb over the result pins
of lanes 0, 1, 4 and 5, cross the lanes on the reserved tracks and come down
over lanes 3 and 7.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-route-1, engine-full-5 (release 1.0)
     - engine-area-6
   * - die, spine
     - 624.132 x 216.540 um (135,150 um2), 75.048 um
     - 624.132 x 191.970 um (119,815 um2), 50.472 um
   * - cells of the top, standard-cell area
     - 55,745, 7,722.8 um2
     - 48,242, 7,621.0 um2
   * - repeaters of repair: rebuffer, load_slew, port_buffer, max_length, other
     - 27,147: 15,806, 7,330, 2,175, 1,824, 12
     - 17,150: 10,379, 3,334, 2,181, 1,240, 16
   * - moved wires' buffers: channel repeaters, pin buffers, landing buffers
     - none
     - 2,774: 1,582 BUFx16f, 596 BUFx12f, 596 BUFx12f
   * - hold buffers: HB1, HB2, HB3, HB4, plain; share of cell area
     - 6,008: 2,495, 1,187, 558, 1,747, 21; 5.97%
     - 5,735: 2,695, 896, 404, 1,724, 16; 5.71%
   * - routed M6 of the moved buses over the lanes: lanes 0, 1, 4, 5
     - none
     - 78,230, 29,608, 78,249, 29,598 um
   * - routed M6 of the top over the lanes, in the spine
     - 1,509 nets, 9,442 um; 195,232 um
     - 4,012 nets, 223,504 um; 144,595 um
   * - nets across the spine west of lanes 3 and 7, amid their slices
     - 1,326, 1,818
     - 730, 1,322
   * - global-route overflow, M2 to M7
     - 0 on every layer
     - 0 on every layer
   * - setup WNS and TNS at SS (flow, final)
     - +39.9 ps, 0
     - +75.8 ps, 0
   * - hold at FF (flow, final; func, shift)
     - +15.0 ps, +15.0 ps
     - +14.8 ps, +12.9 ps
   * - core skew at SS and FF (flow, final)
     - 59.3 ps, 38.4 ps
     - 57.0 ps, 33.9 ps
   * - setup at SS and hold at FF, sign-off (slack group)
     - +53.1 ps, +7.2 ps
     - +77.9 ps, +8.5 ps
   * - worst transition of the moved nets at SS: global route, extracted
     - none moved
     - 99.3 ps, 180.1 ps
   * - data pins over 110 ps, over the SDC's 150 ps (flow, final)
     - 0, 0
     - 408, 8
   * - static drop estimate at global route, VDD and VSS
     - 1.14%, 0.80%
     - 1.27%, 1.01%

The release 1.0 figures of wire over the lanes differ from those recorded for
engine-route-1 (764 nets, 4,915 um): ``flow/over_lane_wires.py`` matched every
other net of the DEF, and now reads them all.

The top's floorplan check passes on engine-area-8 at its limits of
121,600 um2 and a 53.3 um spine, and its three bad-input cases fail as they
must from that layout::

    engine_floorplan smj_engine: pass, die 624.132 x 191.970 um (119814.6 um2), spine 50.472 um, widest channel 9.864 um, 2710 ports on their sides
    engine_floorplan_die_area case: pass, the check fails with: engine_floorplan smj_engine: FAIL, die area 121668.3 um2 over 121600.0 um2; the other 7 of 8 items pass

The project's own checks on engine-area-6: hold buffers 5.71% (pass), SLVT 0%
(pass), worst clock-pin slew 50.2 ps at SS against 80 (pass), core skew across
the hierarchy 52.4 ps at SS and 33.8 ps at FF (pass).

The sign-off's slack and electrical groups on engine-area-6 (``--only
slack,electrical``, SIGNOFF PARTIAL) both pass. Its own extraction reads the
moved wires well under the flow's::

    PASS  electrical   13 of 13 items passed, 388 s
    PASS  slack        36 of 36 items passed, 388 s
    figures: period_ns=1.111 setup_slack_ns=0.077926 hold_slack_ns=0.008477
    slew/func/SS: 0 pins over; worst u_result_merge.g_transit[3].u_transit_slice.head_entry[154]$_DFF_P_/SE 0.1213 ns (at most 0.15)
    slew/func/TT: 0 pins over; worst result_landing_buffer941/A 0.1166 ns (at most 0.15)

Open
----

* The moved nets' transitions against B0. Run area-b0-electrical-1 ran the
  sign-off's electrical group on engine-area-8 with the B0 constraints, from a
  copy of the B0 configuration that pointed at ``build/engine_area`` and left
  out its frozen table and goals (not committed). Only 6 pins at SS and 1 at
  TT and FF miss 110 ps there, the scan-enable pins of transit-slice
  registers at up to 121.3 ps and ``result_landing_buffer941/A`` at 116.6 ps::

      fail slew/func/SS: 6 pins over; worst u_result_merge.g_transit[3].u_transit_slice.head_entry[154]$_DFF_P_/SE 0.1213 ns (at most 0.11)
      fail slew/func/TT: 1 pins over; worst result_landing_buffer941/A 0.1166 ns (at most 0.11)

  The sign-off extracts with the same rules and its own via resistances. On
  the moved wire ``result_wire1110``, a lane step from ``result_repeater1110``
  to ``result_repeater1109``, both give about 2,030 ohm, but the flow's SPEF
  gives 37.0 fF, nearly all to ground, and the sign-off's 18.6 fF, of which
  11.7 fF is coupling. Over all nets of release 1.0's top the flow's
  capacitance is only 7% above the sign-off's in the median. One likely cause
  is that the flow's extraction counts the lane abstract's M6 obstruction
  shapes beside each reserved track as grounded metal and the sign-off's does
  not. That was not checked. The lane's own M6 wires beside the reserved
  tracks are real but sparse, so the first reading is pessimistic and the
  second leaves out the coupling to them.
  A B0 ECO for this top would have to judge on the sign-off's parasitics, or
  it would try to mend 408 pins that the sign-off finds within the limit. In the flow's extraction a lane
  step of a reserved track reads about 16 ohm and 0.28 fF a micron, an RC of
  about 72 ps in the median, and the far end of a lane step from a BUFx16f lies
  at 80 to 115 ps: 408 load pins miss B0's 110 ps and 8 the SDC's 150 ps. The
  sign-off's extraction passes A0's 150 ps with the worst moved pin at
  116.6 ps at TT, so B0's 110 ps is still missed on some of them, and its count
  was not taken. The global-route estimate (99.3 ps at most) foretells
  neither. The cause of the 8 jogged pieces over lane 5 is not known.
* The whole sign-off of A0 and B0 was not run, and the B0 ECO was not run on
  this top. The flow's default, the hand-off, the integration notes and the
  locked goal on ``die_area_um2`` stay those of release 1.1's outline, and CI
  checks the floorplan of that outline only through the sign-off's early run.
* The scan shift, four-state and equivalence checks were not run on the new
  netlist, which adds buffers only.
* Attempts engine-area-2 to engine-area-5 are kept in this record for their
  causes; their timing at global route before engine-area-3 was read without
  the other nets' wires and is not quoted.
