signoff-grade-1: the 1.0 GHz grade signed off from a clean clone
=================================================================

Run signoff-grade-1 was ``make signoff-1ghz SIGNOFF_FLAGS=--record`` in a clean
clone of commit 9eee8d7. The lane's layout, its sign-off and its record were
made there. The top's flow at that commit (hold repaired to 5 ps, run
engine-grade-8) was stopped at its closing stage, and the clone was brought to
commit d6c51cc, which restores engine-grade-7's flow and changes nothing that
the lane reads. The top's parts were then made again with
``make GRADE=1ghz SIGNOFF_FLAGS=--record -o build/signoff_logs_1ghz/smj_lane_1ghz.status``
and the top's and own checks' status files, so that the lane's sign-off of the
first step stands for the target's. The layouts are byte for byte those of
runs lane-grade-3 and engine-grade-7 in the project's own build (final DEFs
``e07a3f5d3017...`` and ``dc936a367d67...``).

::

    smj_lane_1ghz: SIGNOFF PASS smj_lane_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    smj_engine_1ghz: SIGNOFF PASS smj_engine_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks A0: exit 2

The lock check was not applicable in the clone, which has no locked copy
beside it, and the record check not applicable in a recording run. Every own
check of the grade passed but one::

    hold_buffers build/engine_1ghz_closing/7_final.def: FAIL, 13144 hold buffers take 937.0 of 8018.7 um2 of standard cells (11.69%, under 8%)
    flat_timing build/engine_1ghz_closing/7_final.v: pass, worst slack func SS setup 41.9 ps, hold 24.5 ps; func FF setup 255.0 ps, hold 8.5 ps; shift SS setup 6546.3 ps, hold 35.6 ps; shift FF setup 6970.5 ps, hold 10.2 ps
    core_skew build/engine_1ghz_closing/7_final.v: pass, core_clk skew 55.8 ps at SS ...; 43.1 ps at FF ...
    clock_slew build/engine_1ghz_closing/7_final.def: pass, worst clock slew 68.8 ps at clkbuf_4_1_0__10683_/A in func at SS, 0 slews over 80 ps among 10229 clock pins in every mode and corner
    scan_shift build/engine_1ghz_closing/7_final.v: pass, 44 chains of 732 to 844 flops hold all 35812 scan flops, and each gives back its scan_in at its traced length and inversion over 1512 shift cycles
    hold_buffers build/lane_1ghz/7_final.def: pass, 2723 hold buffers take 177.5 of 2256.2 um2 of standard cells (7.87%, under 8%)
    slvt_share build/lane_1ghz/7_final.def: pass, 139 of 14566 standard cells are SLVT (1.0%, at most 28%)

The four-state simulations of both synthesized netlists, the lane's scan
shift through its 4 chains, the lane's clock slew (55.6 ps) and the top's
SLVT share (0%) passed as well. The B0 readiness check is left out of the
grade, which has no ECO revision.

By kind of path, the top's worst setup slack at SS on the final layout
(``make path-groups-engine-1ghz``) against release 2.0's at 1.111 ns::

    kind                     release 2.0   grade
    registers in core_clk        126.2      62.5  u_lane_4/res_tready
    registers in cfg_clk        1318.6    1043.6  u_engine_regs.response_read_data[4]
    core_clk to cfg_clk           75.9     116.0  u_engine_regs.response_read_data[1]
    cfg_clk to core_clk          124.3      52.9  u_lane_3/cfg_select[1]
    fabric stream inputs          93.9      66.1  g_stream[2].u_outer_slice.u_head_gate.u_icg/ENA
    fabric stream outputs        208.4      95.8  outer_tready[6]
    result port inputs            30.1      69.1  u_result_merge.g_port[0].u_output_slice.u_skid_gate.u_icg/ENA
    result port outputs          291.1     241.1  res1_tdata[118]
    AXI4-Lite inputs             785.5     546.2  u_axil_slave.write_data[1]
    AXI4-Lite outputs            977.9     630.8  s_axil_rdata[25]

The status read gained 40 ps although the period lost 111, since its
registers moved from the west end into the spine. The result port inputs,
from ``res1_tready`` into the output slice's clock gate at 30.1 ps in release
2.0, keep 69.1 ps. None of the top's 20
worst setup paths carries a hold buffer (``make setup-path-hold-engine-1ghz``),
the worst of them +52.9 ps.

The top's sign-off figures against release 2.0's (signoff-clean-5, whose
figures are signoff-clean-4's):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 top, 1.111 ns
     - grade top, 1.0 ns
   * - setup WNS at SS, TNS
     - +29.9 ps, 0
     - +52.9 ps, 0
   * - hold at FF
     - +14.3 ps
     - +14.0 ps
   * - worst data transition at SS
     - 128.4 ps (A0), 105.6 ps (B0)
     - 109.6 ps
   * - worst clock transition, own check at SS
     - 57.1 ps
     - 68.8 ps
   * - static drop, VDD and VSS
     - 1.28%, 1.26%
     - 1.43%, 1.41%
   * - power on the workload at SS, with the eight lanes
     - 201.0 mW
     - 225.1 mW
   * - of it leakage, top and lanes
     - 0.94 + 8 x 0.70 = 6.5 mW
     - 0.88 + 8 x 0.73 = 6.7 mW
   * - placed cells, top
     - 52,262
     - 57,832
   * - hold buffers, top
     - 7,340, 7.26%
     - 13,144, 11.69%
   * - repeaters, top
     - 22,285
     - 22,022
   * - SLVT
     - 0%
     - 0%

The lane's power on the workload rose from 24.1 to 27.0 mW, of it leakage
0.70 to 0.73 mW, and its static drop from 0.32% to 0.66% with the SRAMs at
3.4 mW in place of 3 mW. The lane's cells by kind (``make cell-breakdown``):

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.0 lane
     - grade lane
   * - logic
     - 5,046
     - 5,330
   * - flops
     - 3,373
     - 3,373
   * - clock buffers and inverters
     - 132
     - 134
   * - repeaters
     - 2,192
     - 2,989
   * - hold buffers
     - 2,259 (6.69%)
     - 2,723 (7.87%)
   * - standard cells
     - 13,019
     - 14,566

The top's worst data transition is a fabric input's wire from its port to its
buffer, 0.4 ps under the limit. A port drives that wire, so neither the flow's
repair nor the closing stage can change it, and the margin is the placement's.

