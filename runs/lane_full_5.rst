lane-full-5: the lane routed from M2
====================================

The lane's lowest signal layer moved from M1 to M2 (commit 0cd9a5c), which
removes the router's M1 jogs over cell pins that broke V0.M1.AUX.3 in
lane-full-4. The route ended with no router violation and no M1 wire, and the
whole sign-off passed every check but ``record``, whose figures a run with
``--record`` writes.

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup/func/SS 0.095224 ns, hold/func/FF 0.009007 ns
   PASS  electrical   13 of 13 items passed   slew/func/SS worst hold2928/Y 0.1015 ns
   PASS  drc          3 of 3 items passed     (36 of 98 windows)
   PASS  ir           drop/VDD 0.31746 %, drop/VSS 0.30286 % (at most 1)
   PASS  coverage     lines 226 of 226, branches 117 of 117
   PASS  mutants      30 of 30 caught, control 20 of 20
   PASS  bench, gatesim, equiv, rtl, lvs, routing, crossings, structure, power
   FAIL  record       1 figures are not in runs/signoff.csv: bench_lane_latency_cycles
   SIGNOFF FAIL smj_lane: 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-full-4
     - lane-full-5
   * - setup slack, SS
     - +86.9 ps
     - +95.2 ps
   * - hold slack, FF
     - +7.9 ps
     - +9.0 ps
   * - cells placed
     - 12,794
     - 12,708
   * - cell area
     - 2,105.6 um2
     - 2,104.6 um2
   * - M1 signal wire
     - 118 um
     - 0
   * - DRC markers judged
     - 1
     - 0
   * - power on the workload
     - 24.12 mW
     - 24.07 mW

The DRC deck ran on 36 of the lane's 98 windows, so the other 62 were not
judged in this run. The B0 revision adds 5 ps of hold uncertainty, which the
9.0 ps of hold slack at the fast corner covers. Hold across the lane's boundary
is judged by the flat timing of the top, not here.
