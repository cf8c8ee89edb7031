own-checks-selftest-1: each own check fails on a bad input
==========================================================

Seven of the project's own checks ran on bad inputs made from the A0 snapshot
of commit f20c48e, which holds the layouts of lane-full-7 and engine-full-4 in
``build/a0_snapshot``. Each check failed with its own reason, and each passes
on the unchanged snapshot in run own-checks-a0-1. The scan shift check has a
self-test of its own, and the floorplan check is not part of this one.

The bad inputs are made afresh on every run. ``tests/cases/faults.py`` edits a
copy of a DEF or a netlist, and ``tests/cases/hold_repair.tcl`` takes the
lane's hold buffers out in OpenROAD and repairs hold again at a given margin,
on wires estimated from placement. A case passes only when its check exits
non-zero with the failure expected of it, so a crash or a missing input fails
the case. The run took 21 min 26 s on 2 threads on a shared machine, mostly in
the flat timing and core skew cases, and it stays out of CI.

.. code-block:: text

   make own-checks-selftest CHECK_THREADS=2 \
     CHECKS_LANE_LAYOUT=build/a0_snapshot/lane/7_final.def \
     CHECKS_ENGINE_LAYOUT=build/a0_snapshot/engine/7_final.def \
     CHECKS_LANE_NETLIST=build/a0_snapshot/lane/7_final.v \
     CHECKS_ENGINE_NETLIST=build/a0_snapshot/engine/7_final.v \
     CHECKS_LANE_SPEF=build/a0_snapshot/lane/7_final_CORNER.spef \
     CHECKS_ENGINE_SPEF=build/a0_snapshot/engine/7_final_CORNER.spef \
     CHECKS_LANE_SYNTH=build/a0_snapshot/lane/1_synth.v \
     CHECKS_ENGINE_SYNTH=build/a0_snapshot/engine/1_synth.v \
     CHECKS_LANE_VIEWS=build/a0_snapshot/engine/lane_views

Run own-checks-a0-1 made the same checks' targets (``slvt-share-lane``,
``hold-buffers-lane``, ``clock-slew-lane``, ``b0-readiness-lane``,
``four-state-lane``, ``core-skew`` and ``flat-timing``) with the same
settings.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - snapshot, own-checks-a0-1
     - bad input, own-checks-selftest-1
   * - SLVT share
     - the lane's first LVT cells swapped to SLVT, one cell more than the
       limit allows
     - 0 cells
     - 3,559 cells
   * - hold buffers
     - the lane's hold buffers removed and hold repaired again at 20 ps,
       twice the flow's margin
     - 5.95% of cell area
     - 13.96%
   * - clock-tree pin slew
     - the lane's leaf clock buffer ``clkbuf_leaf_9_clk`` swapped from
       BUFx12f to BUFx2 under its routed wires
     - 53.1 ps, no pin over the limit
     - 201.2 ps, 294 slews over
   * - B0 readiness
     - the lane's hold buffers removed and hold repaired again to no margin
     - 2 cells to change
     - 1,188 cells
   * - core skew
     - the top's leaf clock buffer ``clkbuf_leaf_1__10724_`` swapped from
       BUFx12f to the delay cell HB1xp67
     - 52.9 ps at SS
     - 202.3 ps at SS
   * - flat timing
     - every hold buffer of the lane's final netlist swapped for BUFx2 under
       the same parasitics
     - hold +6.7 ps at FF
     - hold -10.8 ps at FF
   * - four-state reset
     - the lane's ``outer_tready`` register loads its own state, so that
       reset never reaches it
     - every control output known
     - 32 unknown control outputs

Failure lines of own-checks-selftest-1, each after the change that its case
made:

.. code-block:: text

   slvt_share build/cases/slvt_share/smj_lane.def: FAIL, 3559 of 12708 standard cells are SLVT (28.0%, at most 28%)
   hold_buffers build/cases/hold_buffers/smj_lane.def: FAIL, 3146 hold buffers take 321.1 of 2300.5 um2 of standard cells (13.96%, under 8%)
   clock_slew build/cases/clock_slew/smj_lane.def: FAIL, worst clock slew 201.2 ps at u_counters.counter[0][8]$_SDFFE_PP0P_/CLK in func at SS, 294 slews over 80 ps among 3675 clock pins in every mode and corner
   b0_readiness build/cases/b0_readiness/smj_lane.def: FAIL, 0 data nets over 110 ps and 1188 hold endpoints under 10 ps of A0 slack would touch 1188 of 11398 cells (10.42%, at most 4%)
   core_skew build/cases/core_skew/smj_engine.v: FAIL, core_clk skew 202.3 ps at SS (u_lane_1/u_emitter.inner_row_held[54]$_DFF_P_/CLK at 445.2, u_result_merge.g_transit[2].u_transit_slice.skid_entry[22]$_DFF_P_/CLK at 647.5); 114.1 ps at FF (u_lane_1/u_result_fifo.g_entry[0].held[1]$_DFF_P_/CLK at 273.6, u_result_merge.g_transit[2].u_transit_slice.skid_entry[22]$_DFF_P_/CLK at 387.7) over the top and 8 blocks, at most 100 ps
   flat_timing build/a0_snapshot/engine/7_final.v: FAIL, worst slack func SS setup 45.7 ps, hold 13.0 ps; func FF setup 310.5 ps, hold -10.8 ps; shift SS setup 6670.7 ps, hold 20.8 ps; shift FF setup 7015.2 ps, hold -10.8 ps, report in build/cases/flat_timing/engine/flat_timing.txt
   four_state build/cases/four_state/smj_lane.v: FAIL, ERROR: tb/four_state_tb.sv:182: FOUR-STATE FAIL: 32 unknown control outputs in 32 cycles after reset

Pass lines of own-checks-a0-1 on the snapshot:

.. code-block:: text

   slvt_share build/a0_snapshot/lane/7_final.def: pass, 0 of 12708 standard cells are SLVT (0.0%, at most 28%)
   hold_buffers build/a0_snapshot/lane/7_final.def: pass, 1971 hold buffers take 125.1 of 2104.6 um2 of standard cells (5.95%, under 8%)
   clock_slew build/a0_snapshot/lane/7_final.def: pass, worst clock slew 53.1 ps at u_result_fifo.u_head_gate.u_icg/CLK in func at SS, 0 slews over 80 ps among 3675 clock pins in every mode and corner
   b0_readiness build/a0_snapshot/lane/7_final.def: pass, 0 data nets over 110 ps and 2 hold endpoints under 10 ps of A0 slack would touch 2 of 12708 cells (0.02%, at most 4%)
   core_skew build/a0_snapshot/engine/7_final.v: pass, core_clk skew 52.9 ps at SS (u_lane_1/u_emitter.inner_row_held[54]$_DFF_P_/CLK at 445.2, u_result_merge.g_transit[2].u_transit_slice.skid_entry[22]$_DFF_P_/CLK at 498.2); 42.3 ps at FF (u_lane_1/u_result_fifo.g_entry[0].held[1]$_DFF_P_/CLK at 273.6, u_result_merge.g_transit[2].u_transit_slice.skid_entry[22]$_DFF_P_/CLK at 315.9) over the top and 8 blocks, at most 100 ps
   flat_timing build/a0_snapshot/engine/7_final.v: pass, worst slack func SS setup 45.7 ps, hold 13.0 ps; func FF setup 310.5 ps, hold 6.8 ps; shift SS setup 6670.7 ps, hold 20.8 ps; shift FF setup 7015.2 ps, hold 6.7 ps, report in build/cases_trial/good/engine/flat_timing.txt
   four_state build/a0_snapshot/lane/1_synth.v: pass, every control output known in 32 cycles after reset

The B0 case fails on its margin and not on the estimated wires. The same
repair at the flow's 10 ps margin passes B0 readiness with 53 cells (0.42%)
in run own-checks-control-1. That repair already takes 8.46% of the cell area
in hold buffers, so the hold-buffer case shows that the check catches a padded
layout, but not how far the flow's own repair stays from the limit.

The flat timing check names its result after the first netlist that it reads,
the top's, although the case changed the lane's. The top's versions of the
SLVT, hold-buffer, clock-slew, B0 and four-state checks run the same scripts
on other inputs and were not run on a bad input.
