lane-grade-1 to lane-grade-3 and engine-grade-1 to engine-grade-6: the 1.0 GHz grade to a routed layout
=====================================================================================================

The grade of the plan's section "Release 3.0: a 1.0 GHz grade" was built by
the release 2.0 flow with the grade's constraints (``make lane-final-1ghz``,
``make engine-b0-1ghz``), in release 2.0's outlines. Each run below changed
one thing on the evidence of the one before it. All figures are the flow's
own at SS for setup and FF for hold, on extracted wires, unless a line names
the sign-off. Runs lane-grade-1 and lane-grade-2 and engine-grade-1 to
engine-grade-3 took budgets and regions from the working tree of commit
91909c9 before they were committed, and the runs table names the commit that
each later run built.

Synthesis at 1.0 ns
-------------------

The RTL is unchanged. Synthesis at 1.0 ns gave the lane 8,817 cells (8,531 at
1.111 ns) and the top 22,043 (22,016). Its layout estimate missed the lane's
clock by 23 ps on ``u_compare.busy`` to ``stat_busy`` and met the top's with
97 ps to spare, the latest path from an output slice register to
``res0_tdata``. Neither estimate counts the wires of the top's spine, which
bound the real paths below.

The lane
--------

Run lane-grade-1 took the grade's lane constraints with first budgets, those
of release 2.0 less what the top was expected to need at 1.0 ns. It met
setup by 45.2 ps in LVT alone, with the configuration inputs into the
counters as the worst ends. The compare-and-advance cone, about 16 ps short
when release 2.0's netlist was timed at 1.0 ns, met with room once
synthesized at the new period.

The budgets were then derived from the top's measured time at each pin group
(constraints document, section 1.0 GHz grade), on trial tops engine-grade-1
and engine-grade-3 built on lane-grade-1's views. Run lane-grade-2 took them
and met setup by 37.5 ps after detailed routing, with 0.6% SLVT from the
repair, but stopped at filling: the platform's fillers are LVT, and the placer
found no filler for the SLVT implant. The lane now fills beside SLVT cells
with SLVT fillers. Run lane-grade-3 is the grade's lane.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 lane (signoff-clean-4, 1.111 ns)
     - lane-grade-1
     - lane-grade-3
   * - setup WNS at SS, flow
     - +93.9 ps
     - +45.2 ps
     - +22.5 ps
   * - hold at FF, flow
     - +10.1 ps
     - +10.1 ps
     - +10.1 ps
   * - placed cells
     - 13,019
     - 14,292
     - 14,566
   * - SLVT
     - 0%
     - 0%
     - 1.0% (139 cells, own check)
   * - worst data transition
     - 101.7 ps
     - 103.5 ps
     - 101.3 ps
   * - hold buffers
     - 6.69% of cell area
     - not measured
     - 7.87% (2,723)

The sign-off of lane-grade-3 (``signoff run signoff/smj_lane_1ghz.toml
--record``) gave::

    SIGNOFF PASS smj_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +24.3 ps at SS, hold +8.6 ps at FF, 27.0 mW on the workload with
0.73 mW of leakage, and a static drop of 0.66% at 3.4 mW a SRAM. Its
abstract equals release 2.0's in size, every pin and supply pin, and the M6
obstructions that keep the top's tracks free (``make lane-abstract-check``::

    lane_abstract build/engine_1ghz/lane_views/smj_lane.lef: pass, the same as build/engine/lane_views/smj_lane.lef: size, 550 pins (2 supply), 607 M6 obstruction shapes

Hold against setup in the lane
------------------------------

``make setup-path-hold-lane-1ghz`` lists the hold buffers on the 20 worst
setup paths. One of them, the worst, carries two::

    slack    buffers  endpoint
    24.6     2        u_counters.g_counter[0].held[15]$_SDFFE_PP0P_/D hold5383 hold6944
    37.3     0        u_loader.bank_state[1][0]$_SDFFE_PP0P_/D
    40.6     1        u_counters.g_counter[0].held[11]$_SDFFE_PP0P_/D hold6583

The register's hold path comes from ``cfg_write_data[15]`` and its setup path
from ``cfg_select[2]``. Both meet in one AO332 gate ahead of the register, and
hold repair put its two delay cells after that gate, where they add 45 ps to
the setup path at SS.
The input's minimum budget of 0 ps asks for the whole delay inside the lane.
The end keeps 24.6 ps of setup, so it meets, but the plan's rule that hold
repair take no setup slack from a setup-critical end is not met there. A
minimum budget from the top's measured shortest arrival, or the delay ahead
of the gate on the write data branch, would clear it. Neither was tried.

The top
-------

Each trial top was built on the lane views of its time, engine-grade-1 to
engine-grade-3 on lane-grade-1's and the rest on lane-grade-3's. The figures
are the flow's final timing on OpenROAD's extraction, before the closing
stage.

Run engine-grade-1 took the release 2.0 flow as it stood. It missed by
1.1 ps on the status read from lane 3's ``stat_overflow`` into the read data
register at the west end, 540 um away, where the path ran east and west twice
through ten buffers and a five-level multiplexer::

    -1.1 u_lane_3 u_engine_regs.response_read_data[1]$_DFFE_PP_
    17.9 u_engine_regs.lane_select[2]$_DFFE_PP_ u_lane_3

Run engine-grade-2 put the read data and write merge registers, with the
status multiplexer, in a region of the spine between lanes 1 and 2. The
region took in the channel, whose moved-wire repeaters the detailed placer
then kept out of it, and the result buses of lanes 1 and 5 missed by up to
310 ps on global routes. It was stopped there. Run engine-grade-3 keeps the
region under the configuration and status pins of lanes 1 and 5, short of
their result pins and the channel. The status read left the worst paths, and
the top met by 25.3 ps. Its trial of the closing stage found a clock pin at
88.8 ps, 158 um from a slew buffer that the global-route repair had put
halfway along a clock branch, so that repair now leaves clock nets alone.

Run engine-grade-4, the first on lane-grade-3's views, stopped in the
detailed placement after the repair on global routes, with 15 cells of the
merge region of result port 1 left unplaced. The grade's merge regions now
reach west to the stream slices of lanes 3 and 7 (52% full at placement,
60% before). Run engine-grade-5 then missed by 53.7 ps after detailed
routing on ``outer_tready[0]``, where each call of design repair had put two
more buffers ahead of the port, 20 in all and about 360 ps, since the port's
wire over the lane could not meet the target on estimated wires. It also
stopped in the transition step on a pin whose net a port drives, which that
step now passes over. In the grade the ready outputs' wires over the lanes are
left alone, each driven by one ``BUFx16f_ASAP7_75t_L``. Run engine-grade-6
met setup by 37.1 ps, but setup repair had moved fabric input buffers up to
65 um into the spine, and 73 pins were over 110 ps, up to 251.8 ps. The
fabric ports' buffers are now fixed where they are first placed. Run
engine-grade-7 met setup by 50.0 ps and hold by 14.0 ps, with one pin over
110 ps, which its closing stage mended by resizing one driver::

    A0: 0 hold ends under 0 ps, 1 pins over their transition limit, setup WNS 50.0 ps
    Round 1: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 50.0 ps
    B0: 0 cells added, 1 resized, 1 moved and 0 removed, 2 changes of 57828 A0 cells (0.00%, at most 4%)

Its hold buffers take 11.69% of the top's cell area, over the limit of 8%,
against 7.26% in release 2.0. By the cell that each chain of hold buffers
feeds, most of the growth is at the slices' entry registers: 2,511 at the
stream slices' skid registers against 1,192 in release 2.0, 1,169 at the
transit slices' skid registers against 189, and 3,760 ahead of AO32 gates
against 2,792. Setup repair at 1.0 ns made these paths faster. Run engine-grade-8 repaired hold to 5 ps in the
flow, in place of 15 ps, and left the rest to the closing stage. Its hold
buffers fell to 6.87%, with setup +35.6 ps and hold +4.7 ps, but the wire from
the port ``inner_tdata[146]`` to its buffer, fixed 15 um into the spine where
the rows beside the lane were full, read 111.1 ps. A port drives that wire,
so the closing stage cannot mend it, and the stage failed. The grade is built
as engine-grade-7, and the share of hold buffers stays open.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS
     - hold at FF
     - pins over 110 ps
     - result
   * - engine-grade-1
     - release 2.0's flow
     - -1.1 ps
     - +14.1 ps
     - 1 (112.6 ps)
     - status read misses
   * - engine-grade-2
     - read registers between lanes 1 and 2
     - -310.2 ps (global route)
     -
     -
     - stopped
   * - engine-grade-3
     - read registers under lanes 1 and 5
     - +25.3 ps
     - +12.2 ps
     - 2 (116.6 ps)
     - closing trial found a clock pin at 88.8 ps
   * - engine-grade-4
     - final lane views
     -
     -
     -
     - detailed placement failed in a merge region
   * - engine-grade-5
     - merge regions at 52%
     - -53.7 ps (detailed route)
     -
     -
     - transition step stopped
   * - engine-grade-6
     - one buffer on each ready output
     - +37.1 ps
     - +7.4 ps
     - 73 (251.8 ps)
     - port buffers moved
   * - engine-grade-7
     - port buffers fixed
     - +50.0 ps
     - +14.0 ps
     - 1 (119.2 ps), 0 after closing
     - the grade's top, hold buffers 11.69%
   * - engine-grade-8
     - hold to 5 ps in the flow
     - +35.6 ps
     - +4.7 ps
     - 1 (111.1 ps), open after closing
     - hold buffers 6.87%, closing failed
