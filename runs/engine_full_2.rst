engine-full-2: the top routed clean for the sign-off
====================================================

The top was laid out again around the signed-off lane of lane-full-7 with the
grid, placement and repair changes of commit 2ea489d, and signed off whole. The
sign-off failed only on the clock-pin slew at the typical corner and on
``record``, whose figures a run with ``--record`` writes (engine-full-3).

Causes and fixes against engine-full-1, as read from its reports:

* V6.S.1-2-3 (47,012 markers). The grid's stacks from the M2 rails to the M7
  straps had 1 by 8 V6 arrays at a 66 nm pitch, 34 nm apart. Every V6 cut now
  takes a 0.078 um cut pitch.
* IR drop (2.43% and 2.54%). The drop analysis draws a lane's current at the
  middle of each M6 supply pin, which lay up to 5.4 um from the top's nearest M7
  strap. Each lane now has its own M7 strap pairs, one over its middle.
* Shorts and LVS (53 shorts at the west pin corners of lanes 3 and 7). Spine
  columns of 2 um were 60 to 85% full of slice flops, repeaters, clock leaves
  and hold buffers, and the stacks closed the vertical tracks under each
  strap. The stacks keep M3 to M6 at their least width, the pin corners are
  held under 30% density in global placement, every cell has a site of padding
  and the placement density is 0.35.
* Slow pins (35, worst 243 ps). Spine wires of a lane step ran partly on M2
  from a buffer beside their driver. Design repair keeps a 10% slew margin and
  cuts wires at 80 um, and after the last hold repair the driver of each net
  over a transition limit takes a stronger cell (a hold buffer that drove
  50 um, and a clock root 0.6 ps over 80 ps).
* Hold at FF (-1.5 ps on two fabric inputs in a trial). The sign-off read those
  paths about 12 ps worse than the flow, so hold is repaired to 15 ps.
* Structure and crossings. The configuration names the related clocks and the
  constant outputs and unread address bits, each with its reason.

.. code-block:: text

   PASS  slack        setup/func/SS 0.070998 ns, hold/func/FF 0.005991 ns
   PASS  electrical   13 of 13 items passed
   PASS  ir           drop/VDD 1.2651 % (at most 2), drop/VSS 1.2621 %
   PASS  drc          3 of 3 items passed (278 of 1,386 windows)
   PASS  lvs, routing, grid, levels, goals, crossings, structure, bench, gatesim, coverage, mutants
   FAIL  clocks       slew/func/TT: 61.438 ps (at most 60), u_result_merge.g_port[0].u_output_slice
                      .head_entry[169]$_DFF_P_/CLK; 8 of 8832 pins over
   FAIL  record       the engine has no figures in runs/signoff.csv yet
   SIGNOFF FAIL smj_engine: 28 passed; failed: clocks, record

.. list-table::
   :header-rows: 1

   * - figure
     - engine-full-1
     - engine-full-2
   * - setup slack, SS
     - +114.4 ps
     - +71.0 ps
   * - hold slack, FF
     - +2.2 ps
     - +5.6 ps
   * - IR drop, VDD and VSS
     - 2.43%, 2.54%
     - 1.27%, 1.26%
   * - V6 markers
     - 47,012
     - 0
   * - sign-off router markers, shorts
     - 142, 53
     - 0, 0
   * - pins over 150 ps
     - 35
     - 0
   * - cells of the top
     - 56,154
     - 65,912
   * - power on the workload
     -
     - 202.0 mW

The project's own checks on this top: SLVT 0%, B0 readiness 12 cells (0.02%),
worst clock-tree pin slew 77.7 ps against 80, flat timing +82.0 ps setup at SS
and +5.7 ps hold at FF, core skew across the hierarchy 63.1 ps at SS and
52.3 ps at FF, the four-state reset and the scan shift of all 44 chains pass.
The hold buffers take 10.85% of the top's own cell area, against 8%, and fail.

Open after this run: the clock-pin slew at the typical corner at the east
output slice of ``res0`` (the tree aims at 60 ps at the slow corner, which
leaves too little there), the hold-buffer share, and 24 M5 spacing markers that
the top's router reports at three pins of every lane, which the sign-off's
routing and DRC checks do not find but which stop the flow's detailed-route
stage. The DRC deck judged 278 of the 1,386 windows.
