flow-cleanup-1: shared flow procedures, routed results unchanged
================================================================

The lane's and the top's timing and detailed-route scripts each kept their own
copy of the procedures that read clock arrivals, slack, transitions and hold
ends, repair hold, route in detail and time the extracted wires. A search of
``flow/`` for repeated lines found them, and commit 6bc2c8f moves them into
``flow/common.tcl``, which the timing script of each level sources. Each
procedure issues the same commands in the same order as before. What differed
between the levels became an argument or a setting of the level.

.. list-table::
   :header-rows: 1

   * - procedure
     - difference between the levels
     - shared form
   * - ``register_clock_pins``, ``clock_arrivals``
     - the lane's named ``core_clk`` and returned the spread of the arrivals
     - the clock is an argument, and the lane takes ``spread`` of the arrivals
       as the top did
   * - ``spread``, ``total_negative_slack``, ``hold_ends_within``
     - none
     - moved as they were
   * - ``worst_transitions``
     - the constraints read again afterwards
     - each level's ``read_level_constraints``, which on the top also
       propagates the clocks
   * - ``repair_hold``
     - none, as the last step of the lane's repair and the top's hold repair
     - called by both
   * - ``route_in_detail``
     - the file of the router's markers
     - ``drc_report``, set by each level's route script
   * - ``time_extracted``
     - the top's extraction options and the constraints read again
     - the options are arguments, and the constraints come from
       ``read_level_constraints``

Both levels were laid out again from the stages whose inputs changed, the lane
first with ``make lane-final`` at 8 threads, then the top with
``make engine-final ENGINE_THREADS=12``. They started from the databases of
lane-full-7 and engine-full-4. The lane's clock tree, route and final stages
ran in 33 s, and the top's clock tree, global route, detailed route and final
stages in 294 s, under ``nice -n 10`` on a shared machine. The lane's final
database came out identical, so the lane views and the top's synthesis,
floorplan and placement were not rebuilt. Neither GDS was rebuilt, since the
final DEFs were identical too.

.. code-block:: text

   Final, SS: WNS 92.3 ps, TNS 0.0 ps, worst hold 19.2 ps, clock insertion 156.2 to 170.5 ps (mean 164.2), skew 14.3 ps, SRAMs 159.1 to 165.1 ps
   Final, FF: WNS 232.3 ps, TNS 0.0 ps, worst hold 10.1 ps, clock insertion 88.9 to 104.5 ps (mean 95.8), skew 15.6 ps, SRAMs 94.7 to 101.5 ps
   Final, SS: WNS 36.4 ps, TNS 0.0 ps, worst hold 26.6 ps
   Final, FF: WNS 301.1 ps, TNS 0.0 ps, worst hold 15.0 ps
   Final: worst transition 119.5 ps on data and 56.8 ps on clock pins, 59299 cells
   Detailed route: 24 markers at the lanes' pin rows, 0 others

The first two lines are the lane's and the other four the top's. The figures
below are the flow's own reports. Sign-off figures are in the records of
lane-full-7 and engine-full-4.

.. list-table::
   :header-rows: 1

   * - figure, flow's report
     - lane-full-7
     - flow-cleanup-1, lane
     - engine-full-4
     - flow-cleanup-1, top
   * - setup slack, SS
     - +92.3 ps
     - +92.3 ps
     - +36.4 ps
     - +36.4 ps
   * - hold slack, FF
     - +10.1 ps
     - +10.1 ps
     - +15.0 ps
     - +15.0 ps
   * - cells, without fill, taps and macros
     - 12,708
     - 12,708
     - 59,299
     - 59,299
   * - hold buffers after detailed routing
     - 47
     - 47
     - 257
     - 257
   * - wire length
     - 121,794 um
     - 121,794 um
     - 1,200,394 um
     - 1,200,394 um
   * - router markers
     - 0
     - 0
     - 24 at pin rows
     - 24 at pin rows
   * - DEF components
     - 133,097
     - 133,097
     - 1,614,511
     - 1,614,511
   * - final DEF, sha256
     - ``8cbc1394aea17a0c``
     - ``8cbc1394aea17a0c``
     - ``06aa8ba19580e470``
     - ``06aa8ba19580e470``

Every database, DEF, netlist, SPEF and GDS from the clock tree on has the same
sha256 as before, and so has every report file but the global route's, whose
two runtime lines differ. The stage logs differ only in their runtime lines and
in the build folder's path.

The top's global-route stage would have run again without this change, since
``runs/signoff.csv`` gained the top's figures after engine-full-4. The stage
reads only the lane's power from it, which is unchanged.

Sign-off, the equivalence check and the project's own checks were not run,
since no layout changed. The failure messages of the shared
``clock_arrivals`` now name the clock for the lane too, and no run reached
them. Some repeats stay. The two ``worst_slack`` and ``logic_cells``
procedures and the opening steps of the two levels' design repair differ in the
commands they issue. The route scripts' last hold
repair and fill steps and the two final scripts differ in their placement
step, reports and file names. The scripts of the lane's floorplan, settings and
views, the floorplan check and the top's clock tree and settings were not part
of this change, so the procedures and steps that they repeat stay in them.
