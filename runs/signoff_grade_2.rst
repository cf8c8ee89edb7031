signoff-grade-2: release 3.1 signed off from a clean checkout
==============================================================

Run signoff-grade-2 was one ``make signoff-1ghz SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 91a3ff0, with the locked files beside it and an empty
build folder. It built both levels of the grade to GDS, signed each off and
ran the grade's own checks, in 69 min 20 s, beside the project's CI and a
rebuild of release 2.0's layouts. Its final DEFs are byte for byte those of
runs lane-grade-7 and engine-grade-18 (SHA-256 ``9dc8386f133c208b...`` and
``87734b04e103d57f...``), which were built with 8 threads where the clean
checkout's default gives the top 6.

::

    smj_lane_1ghz: SIGNOFF PASS smj_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    smj_engine_1ghz: SIGNOFF PASS smj_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks A0: exit 0

The lock check passed at both levels, with 0 of 14 locked files changed, and
the top's levels check read the lane's own PASS. The record check is not
applicable in a recording run; it wrote 19 figures of each level to
``runs/signoff.csv``. Every own check of the grade passed::

    hold_buffers build/lane_1ghz/7_final.def: pass, 2734 hold buffers take 179.2 of 2245.7 um2 of standard cells (7.98%, under 8%)
    hold_buffers build/engine_1ghz_closing/7_final.def: pass, 6038 hold buffers take 510.7 of 7466.7 um2 of standard cells (6.84%, under 8%)
    lane_budgets build/engine_1ghz_closing/7_final.v: pass, every lane pin group within its budgets, report in build/checks_1ghz/engine/lane_budgets.txt
    flat_timing build/engine_1ghz_closing/7_final.v: pass, worst slack func SS setup 52.5 ps, hold 19.8 ps; func FF setup 246.8 ps, hold 3.1 ps; shift SS setup 6761.8 ps, hold 29.7 ps; shift FF setup 7066.4 ps, hold 7.7 ps
    core_skew build/engine_1ghz_closing/7_final.v: pass, core_clk skew 72.8 ps at SS (...); 50.1 ps at FF (...) over the top and 8 blocks, at most 100 ps
    clock_slew build/lane_1ghz/7_final.def: pass, worst clock slew 55.5 ps at u_result_fifo.g_entry[3].held[43]$_DFF_P_/CLK in func at SS, 0 slews over 80 ps among 3659 clock pins
    clock_slew build/engine_1ghz_closing/7_final.def: pass, worst clock slew 67.8 ps at clkbuf_10_9_0_clk/A in func at SS, 0 slews over 80 ps among 10269 clock pins
    slvt_share build/lane_1ghz/7_final.def: pass, 384 of 14602 standard cells are SLVT (2.6%, at most 28%)
    slvt_share build/engine_1ghz_closing/7_final.def: pass, 0 of 48977 standard cells are SLVT (0.0%, at most 28%)
    scan_shift build/engine_1ghz_closing/7_final.v: pass, 44 chains of 732 to 844 flops hold all 35812 scan flops, and each gives back its scan_in at its traced length and inversion over 1512 shift cycles

The lane's scan shift through its 4 chains and the four-state simulations of
both synthesized netlists passed as well. The B0 readiness check is left out
of the grade, which has no ECO revision.

Sign-off's figures against release 3.0's run signoff-grade-1:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-grade-1
     - signoff-grade-2
   * - lane setup at SS, hold at FF
     - +24.3 ps, +8.6 ps
     - +40.3 ps, +4.5 ps (shift mode; func +9.0 ps)
   * - top setup at SS, hold at FF
     - +52.9 ps, +14.0 ps
     - +55.2 ps, +3.9 ps
   * - top's worst setup path
     - ``cfg_select`` into lane 3
     - ``res1_tready`` into the output slice's clock gate
   * - worst data transition at SS, lane and top
     - 100.8 ps, 109.6 ps
     - 102.8 ps, 104.5 ps (``scan_out[16]``)
   * - worst wire from a fabric port to its buffer, SS, flow's extraction
     - 109.6 ps
     - 86.5 ps, every buffer 71 to 73 um from its port
   * - static drop, lane and top (VDD, VSS)
     - 0.66%, 1.43% and 1.41%
     - 0.35%, 1.44% and 1.42%
   * - top's standard cells, area
     - 57,832, 8,018.7 um2
     - 48,977, 7,466.7 um2
   * - lane's placed cells, area
     - 14,566, 2,256.2 um2
     - 14,602, 2,245.7 um2
   * - power on the workload at SS, with the eight lanes
     - 225.1 mW, 6.7 mW of it leakage
     - 225.2 mW, 6.8 mW of it leakage
   * - lane's power, leakage
     - 27.0 mW, 0.73 mW
     - 27.0 mW, 0.74 mW
   * - mutants killed, lane and top
     - 100%, 96.7%
     - 100%, 96.7%

The top's leakage is its own 0.85 mW and the lanes' 8 times 0.74 mW. The
bench gave 2,000 tuples a kcycle at the engine, and 1,000 records and 996
tuples a kcycle at a lane with a latency of 10 cycles, at both levels.

Unchecked
---------

* The sign-off's slack at the top times the lanes by their views, as before,
  and the own flat timing checks the hierarchy. Its hold at FF, +3.1 ps, is
  the thinnest margin of the release.
* The top's GDS is not byte for byte reproducible, since its merge writes
  timestamps; the DEFs are.
