engine-place-1: first placement and global route of the top
===========================================================

The engine top was synthesized with the lanes as black boxes on the Liberty
view of lane-place-1, placed with the eight lanes in two rows of four about a
horizontal spine, and routed globally (commit 9c5fcc8). Timing is at the slow
corner in func mode on ideal clocks, with the lane's timing taken from its
placed view.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 613.66 by 186.03 um, 611.50 by 183.87 um
   * - spine, channels
     - 47.2 um, 9.97 um
   * - cells after synthesis, placed
     - 21,888 (8,832 flops), 45,659
   * - placed WNS, TNS, hold
     - +63.4 ps, 0, +15.4 ps
   * - global route overflow
     - 0, busiest area 117% near lane 7's input pins
   * - WNS, TNS, hold on global-route parasitics
     - -9.9 ps, -14.6 ps, +10.7 ps

The spine height follows from its horizontal track demand (design review
R9): the global route finished with no overflow, with 2.5% of the die above
the router's comfortable capacity. The ten worst endpoints are long wires from
the west end or the merge to the far lanes, about 500 to 800 ps of repeaters
for 400 to 550 um, ending at ``cfg_write``, ``cfg_command`` and ``scan_out``
of lanes 3 and 7. The path from lane 0's results to its transit slice at the
merge (review R11) had +127.7 ps.

The first attempt buffered the fabric inputs at their pins above the lanes.
Those buffers could only land in the channels, and their wires crossed the
lanes, where only M7 is free, which caused almost all of the early overflow.
The inputs are now left unbuffered to the slices in the spine. A single
timing repair after placement took the long configuration and scan paths
from up to -810 ps to the figures above. The congestion map exists only as
the router's report, because the heat maps stay empty without a display.

Not run in this step: clock tree, hold repair, detailed routing, and the
equivalence of the top's netlist.
