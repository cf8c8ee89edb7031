handoff-2: a hand-off that stands alone
=======================================

The constraints count their port budgets from the mean clock arrival through the sign-off's helper, so the SDC files
of the first hand-off could not be read without it, and none of them set propagated clocks. ``make handoff`` now
writes each handed-off SDC resolved. One session of the final layout holds SS, TT and FF (TT with the SS SPEF), reads
the project's file after the clock tree is marked built, propagates every clock and writes the constraints out. The
port budgets then count from a named register clock pin, and the file sets its own propagated clocks and sources
nothing. The timing summary is then made by ``timing_session.tcl``, which is handed off too. Each of its 48 sessions
starts in an empty folder outside the repository and reads only the handed-off files and the kit's libraries.

Run handoff-2 built the hand-off of both revisions from the layouts of run signoff-clean-1, and compared each slack
with that run's sign-off reports. The sessions ran one thread each, three at a time. The first pass stopped at the
summary, because its sessions had been written before the count of unconstrained endpoints was added (``holds no
figures``). The second pass ran the 48 sessions again and wrote the summary in 3 minutes.

Report lines of the resolved constraints::

    handoff_sdc constraints/smj_lane.sdc: pass, smj_lane_func.sdc, core_clk at u_counters.g_counter[2].held[27]$_SDFFE_PP0P_/CLK (+0.1 +0.1 -0.1 ps from the mean)
    handoff_sdc constraints/smj_engine.sdc: pass, smj_engine_func.sdc, core_clk at u_result_merge.g_transit[7].u_transit_slice.skid_entry[77]$_DFF_P_/CLK (-0.1 +0.0 +0.0 ps from the mean), cfg_clk at u_axil_slave.write_data[30]$_DFFE_PP_/CLK (-0.0 +0.1 +0.1 ps from the mean)
    handoff_sdc constraints/smj_engine_shift.sdc: pass, smj_engine_shift.sdc, scan_clk at slice_reset_n[1]$_DFF_P_/CLK (-1.4 +0.2 +0.9 ps from the mean)

The B0 files take the same registers as A0, since B0 changed no cell.

.. list-table:: reference registers and their arrival at SS, TT and FF, ps (handoff-2)
   :header-rows: 1

   * - files
     - clock
     - reference register
     - mean arrival
     - reference arrival
   * - lane, func
     - ``core_clk``
     - ``u_counters.g_counter[2].held[27]``
     - 164.1, 120.3, 95.8
     - 164.1, 120.3, 95.7
   * - lane, shift
     - ``scan_clk``
     - ``u_emitter.outer_row_held[18]``
     - 162.6, 121.7, 98.5
     - 162.5, 121.9, 98.7
   * - top, func
     - ``core_clk``
     - ``u_result_merge.g_transit[7].u_transit_slice.skid_entry[77]``
     - 497.4, 377.1, 309.2
     - 497.3, 377.1, 309.2
   * - top, func
     - ``cfg_clk``
     - ``u_axil_slave.write_data[30]``
     - 520.6, 388.4, 314.1
     - 520.6, 388.5, 314.2
   * - top, shift
     - ``scan_clk``
     - ``slice_reset_n[1]``
     - 489.3, 371.1, 304.4
     - 488.0, 371.3, 305.3

The mean moves by about 190 ps between SS and FF on the top, but the arrival of the chosen register moves with it, so
one pin stays within 1.4 ps of every corner's mean. The sign-off's sessions, one corner each, take another register
at each corner, such as ``head_entry[61]`` of the same slice at SS.

The written file keeps the units (with ``set_units -time ps -capacitance fF`` on top), derates with the SRAM's 10%,
case analysis, the disabled arc of the clock multiplexer, every uncertainty with B0's 10 and 35 ps, transition limits,
the reset exceptions and the drivers and loads. write_sdc breaks the reset exceptions over several lines and writes
the SRAM's derate once for each corner's copy of its library. The first resolved top files therefore lost a line of
``set_max_delay`` to the removal of repeated lines, and the sessions on them failed with ``invalid command name
"-from"``. Commands are now joined before repeats are dropped.

.. list-table:: handed-off worst slack against sign-off, ps (handoff-2 against signoff-clean-1)
   :header-rows: 1

   * - level, mode
     - corner
     - setup, hand-off
     - setup, sign-off
     - setup difference
     - hold difference
     - unconstrained endpoints
   * - lane, func
     - SS, TT, FF
     - 94.1, 194.1, 243.1
     - 97.9, 196.7, 243.1
     - -3.8, -2.6, 0.0
     - +0.7, +0.3, +1.2
     - 0
   * - lane, shift
     - SS, TT, FF
     - 6960.4, 7106.6, 7186.5
     - 6964.8, 7112.2, 7192.4
     - -4.4, -5.6, -5.9
     - +16.3, +6.5, +1.3
     - 2,794
   * - top, func
     - SS, TT, FF
     - 39.7, 211.2, 280.4
     - 53.1, 212.2, 272.3
     - -13.4, -1.0, +8.1
     - +8.3, +6.0, +7.4
     - 2
   * - top, shift
     - SS, TT, FF
     - 6504.4, 6786.9, 6943.0
     - 6503.8, 6786.3, 6942.1
     - +0.6, +0.6, +0.9
     - +17.7, +9.2, +5.1
     - 11,232

B0 gives the same differences, with hold 5 ps lower on both sides. Total negative slack is 0 in every session. The
largest setup difference is the top's func mode at SS, where the hand-off reads 13.4 ps less than the sign-off.

In shift mode the kit's clock gates pass no clock in OpenSTA while scan enable holds them open, so 2,794 endpoints
of the lane and 11,232 of the top are untimed in the hand-off sessions and their hold slack reads up to 17.7 ps
better than the sign-off's. The summary gives the count beside each session.

Run handoff-case-1 copied the A0 lane's netlist, SS SPEF and session script into a case folder, with the func SDC
``tests/cases/handoff_session/smj_lane_func.sdc``, which sources ``port_budgets.tcl`` after its clock.
``make own-checks-selftest-handoff-session`` ran one session on it::

    handoff_session case: smj_lane_func.sdc of A0 sources port_budgets.tcl, which the hand-off does not hold
    handoff_session case: pass, the check fails with: timing_session a0 smj_lane func SS: FAIL, smj_lane_func.sdc: Error: smj_lane_func.sdc, 5 couldn't read file "port_budgets.tcl": no such file or directory

The session exited with 1.

Unchecked. The failure on a warning while the SDC is read was not exercised by a case. The means here are from the
flow's SPEF, and were not compared with those of the sign-off's own extraction. The cause of the top's setup
difference at SS was not traced. The 2 unconstrained endpoints of the top in func mode are the D pins of the first
stages of the two reset synchronizers, which the reset ports reach under a set_max_delay with no input delay, as in
the project's constraints. The lane's
sessions find 2 unannotated drivers in both modes, which the session reports but does not judge. The top's views
were written from the resolved SDC and were not compared with the first hand-off's. The resolved files were read in
bare OpenSTA one corner at a time, never with several corners loaded. The case is not part of
``own-checks-selftest``, since it needs a built hand-off.
