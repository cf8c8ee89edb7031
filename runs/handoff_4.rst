handoff-4: the hand-off of release 2.0
======================================

Run handoff-4 wrote release 2.0's hand-off. It ran ``make -j 2 handoff`` at
commit 214f25c in a clean clone whose build folder held the layouts of run
signoff-clean-4, the clean-checkout ``make signoff`` of commit 314a5f2. The
commits after 314a5f2 change only records and documents. The make call was
given ``-o build/engine/6_global.odb`` so that make did not lay out the top
again. The top's global-route stage hashes the whole ``runs/signoff.csv``,
which signoff-clean-4 had just rewritten with the top's new figures, though the
stage reads only the lane's rows. The run ended with status 0 after 831 s,
rebuilt nothing and wrote the 43 files of the manifest. Each slack is compared
with the report of the same configuration in signoff-clean-4.

Since run handoff-3 the top is release 2.0's, with the new outline, the result
buses moved over the lanes and 52,262 cells. Its SPEFs come from OpenROAD's
extraction, since the router's own read the moved wires at about 1.8 times the
capacitance (run extract-probe-1). Its B0 differs from A0, because the ECO
resized three drivers and laid five moved result wires again. The lane is
unchanged. In the manifest its B0 GDS, LEF, netlist and SPEFs have the SHA-256
of A0's, and its SS and FF SPEFs are equal. The top's SS and FF SPEFs differ
only in the time stamp on their third line.

Report lines of the resolved constraints::

    handoff_sdc constraints/smj_lane.sdc: pass, smj_lane_func.sdc, core_clk at u_counters.g_counter[2].held[27]$_SDFFE_PP0P_/CLK (+0.1 +0.1 -0.1 ps from the mean)
    handoff_sdc constraints/smj_lane_shift.sdc: pass, smj_lane_shift.sdc, scan_clk at u_emitter.outer_row_held[18]$_DFF_P_/CLK (-0.1 +0.2 +0.2 ps from the mean)
    handoff_sdc constraints/smj_engine.sdc: pass, smj_engine_func.sdc, core_clk at g_stream[3].u_outer_slice.head_entry[110]$_DFF_P_/CLK (-0.3 -0.1 +0.3 ps from the mean), cfg_clk at u_axil_slave.write_data[30]$_DFFE_PP_/CLK (-0.0 +0.1 +0.1 ps from the mean)
    handoff_sdc constraints/smj_engine_shift.sdc: pass, smj_engine_shift.sdc, scan_clk at u_axil_slave.write_data[27]$_DFFE_PP_/CLK (+0.0 -0.0 -0.0 ps from the mean)
    handoff_sdc constraints/smj_lane_b0.sdc: pass, smj_lane_func.sdc, core_clk at u_counters.g_counter[2].held[27]$_SDFFE_PP0P_/CLK (+0.1 +0.1 -0.1 ps from the mean)
    handoff_sdc constraints/smj_lane_shift_b0.sdc: pass, smj_lane_shift.sdc, scan_clk at u_emitter.outer_row_held[18]$_DFF_P_/CLK (-0.1 +0.2 +0.2 ps from the mean)
    handoff_sdc constraints/smj_engine_b0.sdc: pass, smj_engine_func.sdc, core_clk at u_result_merge.g_transit[7].u_transit_slice.skid_entry[152]$_DFF_P_/CLK (-0.2 -0.3 -0.3 ps from the mean), cfg_clk at u_axil_slave.write_data[30]$_DFFE_PP_/CLK (-0.0 +0.1 +0.1 ps from the mean)
    handoff_sdc constraints/smj_engine_shift_b0.sdc: pass, smj_engine_shift.sdc, scan_clk at u_axil_slave.write_data[27]$_DFFE_PP_/CLK (+0.0 -0.0 -0.0 ps from the mean)

Every reference stays within 0.3 ps of each corner's mean. The lane keeps the
registers of handoff-3. On the new layout of the top only ``cfg_clk`` keeps its
register. The revisions differ only in the top's func register of ``core_clk``,
where another register comes out nearest the B0 top's means. The writer leaves
the means it used in ``build/handoff/work/references.csv``, taken on the
handed-off SPEFs. The sign-off's come from the clocks figures of its reports.

.. list-table:: mean clock arrival at SS, TT and FF, ps (handoff-4 against signoff-clean-4)
   :header-rows: 1

   * - level, mode
     - clock
     - hand-off
     - sign-off
   * - lane, func
     - ``core_clk``
     - 164.1, 120.3, 95.8
     - 162.3, 119.1, 95.0
   * - lane, shift
     - ``scan_clk``
     - 162.6, 121.7, 98.5
     - 162.3, 119.1, 95.0
   * - top, func
     - ``core_clk``
     - 505.7, 385.3, 317.1
     - 505.7, 385.3, 317.1
   * - top, func
     - ``cfg_clk``
     - 502.0, 374.8, 303.4
     - 502.0, 374.8, 303.4
   * - top, shift
     - ``scan_clk``
     - 496.4, 379.3, 312.8
     - 505.5, 385.1, 316.9

Each figure holds for both revisions. The sign-off's shift means equal its
func means on the lane and lie within 0.3 ps of them on the top, while the
hand-off's shift means move off its func means on both levels. That fits a
shift session in which the registers behind the clock gates carry no clock and
drop out of the mean, but it was not traced.

All 24 timing sessions passed, and the summary was written from them::

    timing_session a0 smj_engine func SS: pass, setup 30.3 ps, hold 32.8 ps, 2 unconstrained endpoints
    timing_session b0 smj_engine func FF: pass, setup 260.6 ps, hold 9.3 ps, 2 unconstrained endpoints
    timing_session a0 smj_engine shift SS: pass, setup 6615.7 ps, hold 36.0 ps, 11232 unconstrained endpoints
    timing_session a0 smj_lane shift SS: pass, setup 6960.4 ps, hold 35.9 ps, 2794 unconstrained endpoints
    Summary: 24 sessions in build/handoff/timing_summary.csv and build/handoff/timing_summary.rst

The lane's rows equal those of handoff-3. On the top the handed-off timing in
func mode now reads within 0.9 ps of the sign-off's at every corner, since both
take their parasitics from OpenROAD's extraction.

.. list-table:: the top's difference from the sign-off in func mode at SS, TT and FF, ps
   :header-rows: 1

   * - figure
     - handoff-3 against signoff-clean-1
     - handoff-4 against signoff-clean-4
   * - setup, A0
     - -13.4, -1.0, +8.1
     - +0.4, -0.1, -0.3
   * - setup, B0
     - -13.4, -1.0, +8.1
     - +0.5, +0.6, +0.9
   * - hold, A0
     - +8.3, +6.0, +7.4
     - -0.0, -0.0, +0.0
   * - hold, B0
     - +8.3, +6.0, +7.4
     - -0.0, -0.0, +0.0

In shift mode the top's setup now reads 4.3 to 9.8 ps over the sign-off's,
where handoff-3 read 0.6 to 0.9 ps over. The hand-off and the sign-off find
their worst path from ``rst_n`` to ``slice_reset_n[3]``. Its budget counts from
the reference register, and the hand-off's mean of ``scan_clk`` lies 4.1 to
9.1 ps under the sign-off's. The top's shift hold reads +3.2, +0.8 and -2.0 ps
against the sign-off's, where handoff-3 read +17.7, +9.2 and +5.1 ps. The
untimed ends stay at 2 of the top in func mode, 11,232 of the top and 2,794 of
the lane in shift mode.

Unchecked. The top's views were read one corner a session, as before, and never
with several corners loaded. The top's B0 GDS and LEF were not compared with
A0's, whose sizes differ (177,554,184 and 3,389,373 bytes against 177,575,342
and 3,387,163). The hand-off was written in a clone at 214f25c from a build
made at 314a5f2, and with ``-o`` make did not check the top's stages against
the later commit, whose changes since 314a5f2 are records and documents,
``runs/signoff.csv`` among them. The causes of the lane's setup differences
(-3.8 ps at SS in func mode, down to -5.9 ps in shift mode), of the top's lower
shift mean and of its shift hold reading 2.0 ps under the sign-off's at FF were
not traced. The top's sessions find 4 unannotated drivers and the lane's 2,
which the session reports but does not judge. The means come from the writer's
working list and not from a handed-off file.
