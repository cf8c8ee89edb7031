lane-route-2: the lane's grid mended for IR drop and DRC
========================================================

lane-route-1 missed the lane's 1% IR budget and broke V1.S.3 at the grid's
via stacks. Both causes were in the power grid (commit 5859129).

.. image:: pictures/lane_route_2.png
   :width: 600

Bank A's channel sat half a strap step off the M5 pattern. The SRAM halo cut
its second VDD strap short, so the channel kept one full-height VDD strap and
fed its top rows from one side. Every cell over 1% of drop in the sign-off's
voltage map lay in that channel's top rows. Each channel is now centered
between two M5 strap pairs.

The M1-to-M5 stacks used a three-cut V1 whose M2 pad has a 2 nm end cap, so
the outer cuts counted as uncapped within 30 nm of the V1s of scan flops and
router vias just under the rail. M2 rails now follow the M1 rails, and every
rail V1 sits inside a continuous M2 rail.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-1
     - lane-route-2
   * - VDD drop
     - 1.751%
     - 0.311%
   * - VSS drop
     - 1.183%
     - 0.303%
   * - V1.S.3 markers
     - 27
     - 0
   * - sign-off setup / hold slack
     - 91.7 / 8.3 ps
     - 88.6 / 8.8 ps
   * - placed cells, utilization
     - 13,043, 56.8%
     - 12,577, 56.0%
   * - M2 global-route capacity
     - 264,475
     - 230,413

The alignment alone gave 0.71% of drop and still left 18 V1.S.3 markers, so
the M2 rails clear the DRC and halve the drop. The lower cell count also
reflects the kit's hold buffers, now offered to hold repair. Sign-off passed
placement, grid, lvs, routing, drc, power, ir, electrical, slack and clocks on
this layout. The DRC deck runs on 36 of the die's 98 windows a draw; five more
draws covered 57 windows, all clean, and the windows over the SRAMs were not
judged.
