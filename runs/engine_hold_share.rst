engine-hold-1: hold buffers of the top
======================================

The top was laid out again from the placement of engine-full-4, with the flow
of commit 322105c, from the clock-tree stage to the final stage. The lane, the
constraints, the hold margin of 15 ps and the port budgets are those of
engine-full-4. The hold buffers' share of the top's cell area fell by a third,
which leaves room under the 8% limit for the 5 ps of hold uncertainty that B0
adds.

Where the hold buffers go
-------------------------

Each chain of hold buffers in the final layout was followed to the loads at its
end and back through buffers to its source. The worst path through the chain's
first buffer at FF, in the mode with less slack, names its group. "Both" means
that the two modes lie within 1 ps. The last column is the median hold slack at
FF at the chains' ends in engine-hold-1.

.. list-table::
   :header-rows: 1

   * - source, end
     - mode
     - engine-full-4
     - engine-hold-1
     - median slack
   * - fabric input, slice register D
     - both
     - 5,542 (444.2 um2)
     - 3,279 (263.8 um2)
     - 24.2 ps
   * - core_clk register, core_clk register D
     - both
     - 609 (39.8 um2)
     - 719 (46.5 um2)
     - 27.5 ps
   * - scan hop, register QN to SI
     - both
     - 614 (41.6 um2)
     - 641 (43.1 um2)
     - 24.1 ps
   * - cfg_clk register, core_clk register D
     - func
     - 273 (22.7 um2)
     - 181 (15.1 um2)
     - 80.5 ps
   * - lane output, top register D
     - both
     - 265 (15.6 um2)
     - 250 (14.6 um2)
     - 30.4 ps
   * - AXI4-Lite input, cfg_clk register D
     - func
     - 117 (9.6 um2)
     - 117 (9.6 um2)
     - 17.1 ps
   * - resets, result ports, other
     - either
     - 15 (1.2 um2)
     - 10 (0.9 um2)
     -
   * - no load
     -
     - 539 (45.1 um2)
     - 0
     -
   * - all
     -
     - 7,974 (619.6 um2)
     - 5,197 (393.5 um2)
     -

The stage that put each buffer in:

.. list-table::
   :header-rows: 1

   * - stage
     - engine-full-4
     - engine-hold-1
   * - setup repair on the first tree, plain buffers
     - 3,150
     - 0
   * - one delay cell for each late fabric input
     - 923
     - 1,309
   * - hold repair after the clock tree
     - 1,853
     - 1,895
   * - hold repair on global routes, both modes
     - 1,791
     - 1,735
   * - hold repair on extracted wires
     - 257
     - 258

Cause and fix
-------------

Setup repair pads hold too, wherever it runs, and it can only take plain
``BUFx2`` and ``BUFx4`` cells, since the delay cells are barred outside hold
repair. In the clock-tree stage it ran on the first tree, which is built again
afterwards, and before the scan hops are stitched again. Its buffers were
timed against neither. The ends of the chains that held them stood at a
median of 29.0 ps at FF, 14 ps over the margin. 539 of them drove nothing at
all, because the new stitch joined each scan input straight to its new
register and left the old hop's buffers behind. The stitch left 1,236 other
buffers of design and setup repair without a load in the same way.

The clock-tree stage now takes the hold buffers of setup repair out once the
tree has been built again, before the stitch, so that hold is repaired once on
the final tree and chains, with the delay cells. The stitch takes out every
buffer and inverter left without a load, 1,491 in this run. In the
global-route stage, setup repair padded 733 ends with plain buffers just before
hold repair. These are taken out as well, and hold repair pads those ends with
the delay cells. More fabric inputs now miss at all their loads without the
early buffers, so more of them get the one shared delay cell.

Figures
-------

The flow's figures are its own timing on extracted wires at the end of the
detailed-route stage.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-full-4
     - engine-hold-1
   * - hold buffers, share of cell area
     - 7,974, 7.80%
     - 5,197, 5.10%
   * - cells of the top, standard-cell area
     - 59,299, 7,941.3 um2
     - 55,029, 7,711.5 um2
   * - flow, func, setup and hold at SS
     - +36.4 ps, +26.6 ps
     - +74.8 ps, +25.7 ps
   * - flow, func, setup and hold at FF
     - +301.1 ps, +15.0 ps
     - +301.0 ps, +15.0 ps
   * - flow, shift, setup and hold at SS
     - +6,475.9 ps, +26.5 ps
     - +6,601.8 ps, +25.6 ps
   * - flow, shift, setup and hold at FF
     - +6,923.3 ps, +15.0 ps
     - +6,979.8 ps, +14.9 ps
   * - flow, skew over the top's and the lanes' registers, SS and FF
     - 54.7 ps, 38.4 ps
     - 53.6 ps, 37.6 ps
   * - sign-off, func, setup at SS
     - +29.8 ps
     - +81.0 ps
   * - sign-off, func and shift, hold at FF
     - +8.2 ps, +7.4 ps
     - +7.7 ps, +7.7 ps
   * - sign-off, func and shift, hold at SS
     - not recorded
     - +19.2 ps, +19.4 ps
   * - sign-off, port register skew and clock-pin slew
     - 19.0 ps at FF, 34.9 ps at TT
     - 19.7 ps at FF, 34.1 ps at TT
   * - flat timing, setup at SS and hold at FF
     - +45.7 ps, +6.7 ps
     - +74.6 ps, +6.7 ps
   * - core skew across the hierarchy, SS and FF
     - 52.9 ps, 42.3 ps
     - 52.8 ps, 41.5 ps

The clock tree is that of engine-full-4, since the early buffers are taken out
only after it is built. A first trial took them out before the tree was built
again. The tree builder then gave a tree four levels deeper and 50 ps longer at
FF, and setup at SS after the clock-tree stage fell from -118.3 to -149.2 ps,
so that trial went no further than that stage.

From the clock-tree stage to the GDS the top took about 7 minutes on 4
threads: 3.1 for the clock tree, 0.6 for global routing and 3.1 for detailed
routing, the final stage and the GDS.

The sign-off command's slack and clock checks passed on this layout, 36 and
13 items. Its worst hold is still at the fabric inputs, ``inner_tdata[148]``
into a slice register at FF, and reads some 7 ps under the flow's, as in
engine-full-4. The worst setup path of engine-full-4, from ``scan_in[43]``,
gained 161 ps: setup repair on global routes was kept in this run, where in
engine-full-4 it ended worse than it began and was taken back. The worst setup
path at SS is now the lane select from the configuration registers into
``u_lane_3``. The project's own checks pass: B0 readiness 2 cells (0.00%),
worst clock-tree pin slew 57.8 ps, SLVT 0% and the scan shift of all 44
chains.

What remains
------------

* The fabric inputs keep two thirds of the hold area. Their minimum input
  delay counts from the early clock of the register at the mean arrival and
  earns no reconvergence credit against the late clock of each slice
  register, so every input needs about one delay cell by the budget itself.
  Their ends stand some 9 ps over the margin because global routing estimates
  the core tree 55 ps slower at FF than extraction does (353.7 against
  298.3 ps mean), with 17% more wire capacitance on the clock nets, and hold
  repair there pads for that. In a trial on this layout, the buffers of the
  global-route stage were taken out and func-mode hold was repaired on the
  extracted wires instead. That took 880 buffers and left the share at 4.52%.
  Shift mode was not repaired in that trial. The detailed-route stage repairs
  hold in func mode alone, and switches to shift mode only for its last
  reports.
* The buffers from cfg_clk into core_clk registers end far over the margin.
  The cfg_clk chain is set 40 ps ahead of the core tree at global route, so
  that the two meet once routed, and hold repair pads the crossings against
  that lead.
* Of the 533 scan hops with hold buffers, 502 join two leaves of the tree. A
  leaf order that follows the tree instead of the placement would shorten the
  unshared clock path at each hop.

The flow's shift-mode hold at FF ends 0.1 ps under its margin, since the
detailed-route stage repairs func mode alone. Sign-off reads that mode no
worse than func mode. The run was judged by the flow, the project's own checks
and the sign-off command's slack and clock checks alone, so equivalence, DRC,
LVS, IR drop and power are unchecked on this layout.
