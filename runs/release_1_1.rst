release-1.1: a hand-off that stands alone
=========================================

Release 1.1 changes the hand-off and not the layouts. Its handed-off SDCs are
written resolved, the hand-off's timing summary is made from the handed-off
files alone, the top's extraction no longer accepts connection faults, and the
routed lane has a picture that can be read. A0 of both levels stays signed off
by the release runs of release 1.0, since no layout changed.

Extraction of the top
---------------------

The top's detailed-route and final stages extracted their parasitics with the
option that keeps them where a routed net has a short. It was added while the
routed top still had router markers, and the hand-off SPEFs come from that
extraction. The option is gone from the flow, the B0 ECO and the make include.
Run engine-extract-1 ran both stages and the B0 ECO again at commit 4fc8df0 in
the project's checkout. The routed DEF, the netlist and both SPEFs of A0 came
out byte for byte those of engine-route-1, the B0 ECO again changed no cell,
and the B0 layout equals A0's::

    Detailed route: 0 violations
    Final, SS: WNS 39.9 ps, TNS 0.0 ps, worst hold 25.2 ps
    Final, FF: WNS 255.3 ps, TNS 0.0 ps, worst hold 15.0 ps
    B0: 0 cells added, 0 resized, 0 moved and 0 removed, 0 changes of 55741 A0 cells (0.00%, at most 4%)

.. list-table::
   :header-rows: 1

   * - figure
     - engine-route-1
     - engine-extract-1
   * - router markers
     - 0
     - 0
   * - setup WNS at SS, flow
     - 39.9 ps
     - 39.9 ps
   * - worst hold at FF, flow
     - 15.0 ps
     - 15.0 ps
   * - worst data transition at SS
     - 106.9 ps
     - 106.9 ps
   * - placed cells
     - 55,745
     - 55,745

The hand-off
------------

Run handoff-2 (``runs/handoff_2.rst``) built and checked the resolved SDCs
and the timing session on the layouts of signoff-clean-1, and run
handoff-case-1 showed the session failing on an SDC that sources a missing
file. Run handoff-3 then ran ``make -j 4 handoff`` in a fresh clone of commit
09c2edf with an empty build folder and an empty home folder, with the
sign-off's figures taken from the reports of signoff-clean-1. It built both
levels and both revisions again and wrote the 43 files of the hand-off in
14 min 39 s. The final DEFs, netlists and SPEFs of all four layouts have the
SHA-256 of signoff-clean-1. The top's GDS differs only in its time stamps, and
strmcmp finds the two GDS files equal. The summary and the reference registers
equal those of handoff-2 line for line. The integration notes give them, in
section Hand-off views.

Each of the eight SDCs has its clocks propagated and no ``source`` or
procedure call left, and every port budget names a register clock pin. In
shift mode, OpenSTA leaves the registers behind the kit's clock gates untimed
while ``scan_en`` holds the gates open (2,794 ends of the lane and 11,232 of
the top), which the summary counts beside each session.

The lane's picture
------------------

``runs/pictures/lane_route_3.png`` is drawn again by
``flow/lane_route_picture.py`` (``make lane-picture``) from the routed lane of
lane-route-3. It shows the SRAMs, the standard-cell area, the pins on M3 and
M5 and the kept M6 tracks in colours of their own, with a magnified corner.

B0
--

The frozen check of the sign-off command (version 1.6d) was tried again on the
B0 lane in run b0-frozen-retry-1 and stops as before::

    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

The five rows that start with ``tool:`` stay in the pending list, and B0 is not
signed off at either level.

Release 1.1 is the hand-off of commit 09c2edf as run handoff-3 wrote it. The
commits after it change only documents and run records. ``make signoff`` was
not run for this release, since no layout changed.
