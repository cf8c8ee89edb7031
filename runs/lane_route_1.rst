lane-route-1: first routed lane and its first whole sign-off
============================================================

The lane was taken from placement through the clock tree, routing, fill and
GDS (commit b7eee37, result FIFO of ten entries) and signed off once in
full. Repair aimed at the B0 targets, 110 ps of data transition and a 10 ps
hold margin, at SS and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - SS WNS / hold (ps)
     - FF WNS / hold (ps)
     - cells
   * - clock tree
     - 86.5 / 19.6
     - 223.9 / 10.0
     - 12,748
   * - global route, repaired
     - 67.4 / 19.1
     - 223.0 / 10.0
     - 12,970
   * - final, extracted
     - 82.9 / 20.9
     - 229.4 / 10.1
     - 13,043

Clock insertion was 150 to 165 ps at SS with 14.5 ps of skew, and the SRAM
clock pins arrived at 151 to 162 ps after they were hung on the register
tree. The router left no violation and the global route no overflow. The
sign-off command gave SIGNOFF FAIL with 20 checks passed, among them slack,
clocks, routing, lvs, equiv, rtl and crossings.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 32 pins over; worst rebuffer62/A 0.2874 ns (at most 0.15)
                      port_buffers: 24 ports meet logic with no buffer or pad between: cfg_command[1] ...
   FAIL  ir           drop/VDD: 1.6248 % (at most 1), 10.2 mV at sram_clock2048 (40.662, 44.01)
                      drop/VSS: 1.1848 % (at most 1)
   FAIL  drc          rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances ...'
                      rule/V0.M1.AUX.3: 1
   FAIL  bench        run/test=joins,seed=1: ... lane 0 took an outer beat of join 1 at cycle 31 before join 0 had ended

The slew misses were on the ``scan_en`` buffer tree, which the flow held
constant by case analysis and so never repaired. Repair now runs with
``scan_en`` and ``test_mode`` free, and the ports that met logic directly get
a buffer, after which electrical passed. The IR and DRC misses came from the
grid and are the subject of lane-route-2. The bench failure was a rule of the
testbench that the specification did not support at the engine's ports (the
stream slices hold two beats of the next join), and the specification was
settled in commit a0a6e7e.

Hold buffers were 2,414 cells, 8.9% of the cell area against the 8% target,
because the bar on thin cells also kept out the kit's hold buffers. Hold
repair now offers them (commit b4e4c91). The SRAM has a typical timing view
only, so every path through it is an estimate.
