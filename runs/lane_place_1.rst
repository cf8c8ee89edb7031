lane-place-1: first placement of the lane
=========================================

The lane was synthesized at full size and placed at 900 MHz with the flow of
commit 8c3cca8 and the lane RTL then in review, with a result FIFO of eight
entries. It was timed at the slow corner in func mode with scan flops, clock
gates, 5% derates and the constraints' uncertainty, on ideal clocks.

.. image:: pictures/lane_place_1.png
   :width: 600

.. code-block:: text

   Placed: WNS 85.8 ps, TNS 0.0 ps, worst hold -3.6 ps, 9350 cells, SLVT 0.0%, utilization 53.9%
   Global route: WNS 73.2 ps, TNS 0.0 ps, worst hold -3.6 ps
   Tightest area (92.3, 36.5) (94.6, 38.8) um: 114% of what detailed routing can fill; 0.8% of the die is above 100%

The four worst setup paths were the 48-bit counter increment, which synthesis
built as a chain of about 20 OR gates, followed by the ``cfg_command`` inputs
into the counters. The decision cone of the compare had 100 to 250 ps to
spare, so no SLVT cell was needed. The negative hold came from stream inputs
with a minimum delay of 0 that go straight into the skid registers, and was
left to hold repair after the clock tree.

The lane came out far smaller than the plan's estimate of about 22,000
cells. Its 2,984 flops match the plan's 3,000, but synthesis maps the
other logic into 5,050 cells against the plan's 19,000, largely as
compound cells. The result FIFO depth, which the plan leaves between 4 and
10, was therefore set to 10, the end of the range nearest the planned size.

.. list-table::
   :header-rows: 1

   * - FIFO depth
     - cells after synthesis
     - placed cells
     - flops
     - run
   * - 8
     - 8,034
     - 9,350
     - 2,984
     - lane-place-1
   * - 10
     - 8,475
     - 10,058
     - 3,373
     - lane-route-1

The outline came out at 136.62 by 68.31 um (core 132.30 by 63.99 um) from
the cells and SRAMs at 52% utilization. The bank channels, planned for each
bank's own address and data registers, hold only wires, because the RTL
drives every SRAM from shared write registers and from the replay logic.
Not run in this step: clock tree, hold repair, detailed routing and shift
mode.
