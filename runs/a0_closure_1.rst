lane-route-3 and engine-route-1: the lane's M6 third, pin access and hold room
===============================================================================

Both levels were laid out again from the floorplan with the flow of commit
3e3afc3 (the lane at 8 threads, the top at 6). The figures below are the
flow's own final reports. The routed sign-off of these layouts is the
clean-checkout run recorded in ``signoff_clean_1.rst``.

.. image:: pictures/engine_route_1.png

Causes and fixes against lane-full-7 and engine-full-4:

* M6 reservation. The lane kept every third M6 track in the bands between its
  supply straps, 309 of its 1,088 tracks (28.4%). It now keeps the tracks whose
  index is 0 or 2 in every five, with the same indices over the whole width,
  373 of 1,088 (34.3%). The straps are unchanged. The floorplan check holds the
  count against a third of all the lane's M6 tracks, and fails on the old
  layout::

    FAIL  reserved_tracks        309 of 1088 M6 tracks reserved (28%), 185 off the pattern, 0 under supply straps
    pass  reserved_tracks        373 of 1088 M6 tracks reserved (34%), 0 off the pattern, 0 under supply straps

* Pin access at the top. The abstract's M5 obstruction ran over the whole pin
  row, since the abstract writer bloats the pins and the lane's wires near
  them into one shape, and the top's router marked its access vias on three
  pins of every lane copy against it (24 markers). The lane now blocks every
  track of M3 and M5 over the pin row and one pitch below it, except the pins'
  own tracks, with shapes one wire wide. The abstract's obstructions on those
  layers are cut back to that edge, which leaves only what the lane really
  holds there. A first trial cut them back to the pin row itself, and the
  router marked five M3 end-of-line spacings where the top's wire ended on a
  pin next to the cut edge. One pitch more cleared them. The top's detailed
  route now ends with no marker, the separate count of markers is gone, and
  the stage stops on any marker.
* Hold buffers of the top. Setup repair pads hold with plain buffers wherever
  it runs. It did so on the first tree, before the tree was built again and
  the scan hops were stitched again, and at global route just before hold
  repair. Both sets are now taken out before hold repair, as are the buffers
  that drove only a scan input that the re-stitching moved. The groups of the
  hold buffers and the trial on the old lane are in ``engine_hold_share.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-full-7, engine-full-4
     - lane-route-3, engine-route-1
   * - lane M6 tracks kept for the top
     - 309 of 1,088
     - 373 of 1,088
   * - lane setup slack at SS, hold slack at FF (flow)
     - +92.3 ps, +10.1 ps
     - +93.9 ps, +10.1 ps
   * - lane cells
     - 12,708
     - 13,019
   * - top router markers
     - 24
     - 0
   * - top setup slack at SS, hold slack at FF (flow)
     - +36.4 ps, +15.0 ps
     - +39.9 ps, +15.0 ps
   * - top cells, standard-cell area
     - 59,299, 7,941.3 um2
     - 55,745, 7,722.8 um2
   * - top hold buffers, share of cell area
     - 7,974, 7.80%
     - 6,008, 5.97%
   * - top nets with M6 wires over the lanes, their length
     - 682, 4,290 um
     - 764, 4,915 um
   * - top M6 wire in the spine between the lane rows
     - 97,057 um
     - 98,433 um
   * - global route M6 capacity, demand, usage
     - 2,039,144, 348,552, 17.09%
     - 2,164,840, 352,626, 16.29%

The top's wires over the lanes on M6 are short pin-access jogs, about 6 um a
net, and the long buses still run in the spine between the two lane rows. The
extra reserved tracks added 6% to the top's M6 capacity in global route, and
the spine's M6 demand stayed within 1.4% (``flow/over_lane_wires.py`` on each
final DEF). That script read every other net of a DEF. Read again in full,
engine-route-1 has 1,509 nets and 9,442 um of M6 over the lanes and 195,232 um
in the spine (record of runs engine-area-1 to engine-area-7). The lane has 311
more cells than lane-full-7. Their kinds were not
analysed.

The first top on the new lane, still with the hold repair of engine-full-4,
gave 9,998 hold buffers (9.46%) and failed the 8% limit. The old repair's
margin was that thin, and the new one is what gives the room.

Unchecked here: the sign-off of these layouts and the own checks other than
the hold-buffer and SLVT shares, which the clean-checkout run covers.
