Timing constraints
==================

The engine and the lane are each timed in two modes, with one SDC file for
each mode and level. Synthesis, layout and sign-off read the same files. Times
are in ps and loads in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - mode
     - engine
     - lane
     - case analysis
   * - func
     - ``constraints/smj_engine.sdc``
     - ``constraints/smj_lane.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``constraints/smj_engine_shift.sdc``
     - ``constraints/smj_lane_shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - registers
   * - ``core_clk``
     - ``clk``
     - 1111
     - func
     - every register of the lane, and the engine's registers outside the
       configuration domain
   * - ``cfg_clk``
     - ``cfg_clk``
     - 2222
     - func
     - the engine's AXI4-Lite slave and configuration registers
   * - ``scan_clk``
     - ``clk``
     - 10000
     - shift
     - every register

``cfg_clk`` is ``clk`` divided by two in the chip's clock generator. Both
clocks start at 0, so every rising edge of ``cfg_clk`` falls on a rising edge
of ``clk``. The two clocks are related and every path between them is timed in
one ``clk`` period, with no clock groups. Their rising edges may stand 25 ps
apart at the engine's ports (the interface specification, section Clocks and
resets), so the uncertainty between the two clocks is 25 ps larger than within
either, in both directions and for setup and hold alike.

In shift mode ``test_mode`` selects ``clk`` for the configuration registers in
the clock multiplexer, so every register of the engine is clocked by
``scan_clk``. The lane has only ``clk``.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - setup uncertainty
     - 33, and 58 between ``core_clk`` and ``cfg_clk``
   * - hold uncertainty
     - 5, and 30 between ``core_clk`` and ``cfg_clk``
   * - derates
     - 5% early and late on cells and nets, and 10% on the cells of
       ``fakeram_256x64``, which has a typical view only
   * - maximum transition
     - 150 on data, 80 on clock paths
   * - driving cell
     - ``BUFx4_ASAP7_75t_L`` on every input, clocks included
   * - load
     - 10 fF on every output

Port budgets
------------

A port budget is the time spent outside the level, given as the port's ``-max``
delay. The ``-min`` delay is 0 on every port in both modes. Budgets count from
the mean clock arrival at the level's registers, through ``at_mean_arrival``
from the sign-off helper ``/opt/signoff/sdc.tcl``. The helper needs the clocks,
case analysis, drivers and loads, so the budgets follow them in each file.
Before the clock tree is built it returns the clock alone, and the flow reads
the file again after clock tree synthesis so that the budgets count from the
register nearest the mean arrival. The hand-off holds these files resolved,
with each budget counted from a named register and the helper left out, as
the integration notes describe in section Hand-off views.

.. list-table:: Engine, func mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - each way
   * - fabric streams
     - ``outer_*``, ``inner_*``
     - ``core_clk``
     - 500
   * - result streams
     - ``res0_*``, ``res1_*``
     - ``core_clk``
     - 555
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - 1000
   * - scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 50

In func mode the scan ports carry nothing, because ``scan_en`` holds every scan
flop on its functional input, and ``scan_en`` and ``test_mode`` are constants.
Their budget of 50 keeps these paths timed without taking time from the lanes,
whose scan pins lie up to 650 um from the west edge. ``rst_n`` and
``cfg_rst_n`` have no budget, because they are asynchronous (see Exceptions).

In shift mode every port but ``clk`` gets a quarter of the shift period, 2500
each way against ``scan_clk``, at both levels. ``cfg_clk`` and the resets are
included. ``cfg_clk`` reaches only the clock multiplexer there, which
``test_mode`` holds on ``clk``, and the resets act through the synchronizers'
bypass.

Lane budgets
------------

The lane is placed eight times in two rows, with all its pins on the edge that
faces the spine. Its budgets follow from what stands on the engine's side of
each pin. The engine's share of a path is the clock skew between an engine
register and the lane's mean arrival (up to 100 ps, the core skew allowed
across the hierarchy), 50 ps clock-to-output of a launching register or 25 ps
setup of a capturing one, the wire, any logic at the far end, and for a signal
of ``cfg_clk`` the 25 ps between the clock ports. That need is rounded up with
margin, more where the wire is long, and the lane keeps the rest of the
1111 ps. The lane's own timing takes its uncertainty and derates out of its
share.

The wire delays are for repeated wires at the slow corner with 5% derate,
timed as buffer chains with the platform's layer resistance and capacitance. A
short wire beside the pins takes 40 ps with its buffer. The results run
550 um on M6 over the lanes, with a ``BUFx8_ASAP7_75t_L`` in each channel, in
300 ps. Configuration and status run 600 um along the spine on M4, with a
``BUFx8_ASAP7_75t_L`` every 100 um, in 420 ps, and the scan pins up to 650 um
in 450 ps.

.. list-table:: Lane, func mode
   :header-rows: 1

   * - port group
     - source or sink in the engine
     - wire
     - engine's need
     - budget outside
     - budget inside
   * - ``outer_*`` and ``inner_*`` inputs
     - stream slice output registers beside the pin edge
     - under 50 um
     - 190
     - 300
     - 811
   * - ``outer_tready``, ``inner_tready``
     - stream slice, where ready selects between its two entries (about 130
       loads)
     - under 50 um
     - 285
     - 500
     - 611
   * - ``rst_n``
     - the lane's own reset register beside the pin edge
     - under 50 um
     - 190
     - 300
     - 811
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tuser``
     - transit slice at the merge
     - up to 550 um
     - 455
     - 700
     - 411
   * - ``res_tready``
     - ready register of the transit slice at the merge
     - up to 550 um
     - 450
     - 500
     - 611
   * - ``cfg_*``
     - configuration registers (``cfg_clk``) and command edge detectors
       (``clk``) at the west edge
     - up to 600 um
     - 595
     - 650
     - 461
   * - ``stat_*``
     - read multiplexer and read data register (``cfg_clk``) at the west edge
     - up to 600 um
     - 630
     - 750
     - 361
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - engine ports at the west edge
     - up to 650 um
     - 570
     - 650
     - 461
   * - ``scan_out``
     - engine port at the west edge
     - up to 650 um
     - 570
     - 750
     - 361

The lane times every port against ``core_clk``, including those that the
engine launches or captures on ``cfg_clk``. A rising edge of ``cfg_clk`` is
also one of ``clk``, so the setup and hold windows are the same, and the port
skew between the clocks is part of the outside budget.

Exceptions
----------

No multicycle path, false path between registers or clock group is used.

.. list-table::
   :header-rows: 1

   * - constraint
     - level and mode
     - reason
   * - ``test_mode`` 0
     - both, func
     - keeps ``cfg_clk`` on the configuration registers and the
       synchronizers in the reset paths, and leaves the SRAMs' chip enables
       to the logic
   * - ``scan_en`` 0
     - both, func
     - holds every scan flop on its functional input and leaves each clock
       gate to its enable
   * - ``test_mode`` 1
     - both, shift
     - puts ``clk`` on the configuration registers, bypasses the reset
       synchronizers and holds the SRAMs' chip enables low
   * - ``scan_en`` 1
     - both, shift
     - selects the scan input of every scan flop and holds every clock gate
       open
   * - ``set_disable_timing`` from ``A2`` to ``Y`` of
       ``u_cfg_clock_mux.u_select``
     - engine, func
     - The clock network of OpenSTA ignores case analysis, so ``core_clk``
       would count as a second clock on every configuration register. The
       arc is the ``clk`` input of the AND-OR cell in the clock multiplexer.
   * - ``set_max_delay 1111 -ignore_clock_latency`` from ``rst_n``
     - engine, func
     - ``rst_n`` reaches only the first stage of its synchronizer, which then
       sees a release within one ``clk`` cycle of the port
   * - ``set_max_delay 2222 -ignore_clock_latency`` from ``cfg_rst_n``
     - engine, func
     - as for ``rst_n``, within one ``cfg_clk`` cycle
   * - ``set_false_path -hold`` from ``rst_n`` and from ``cfg_rst_n``
     - engine, func
     - an asynchronous edge has no hold check, and the synchronizer takes
       care of its timing

The lane's ``rst_n`` is a synchronous input from an engine register and has an
ordinary budget.

B0 revision
-----------

The B0 revision has a constraints file of its own for each mode and level,
``constraints/*_b0.sdc``. Each reads its A0 file and then sets only the values
that the B0 rules change, with the reason in a comment. The sign-off
configurations ``signoff/smj_lane_b0.toml`` and ``signoff/smj_engine_b0.toml``
and the B0 ECO read them.

.. list-table::
   :header-rows: 1

   * - value
     - A0
     - B0
   * - hold uncertainty of ``core_clk``, ``cfg_clk`` and ``scan_clk``
     - 5
     - 10
   * - hold uncertainty between ``core_clk`` and ``cfg_clk``
     - 30
     - 35, the 25 of the ports' allowance on top of 10
   * - data transition limit
     - 150
     - 110
   * - clock path transition limit
     - 80
     - 80

1.0 GHz grade
-------------

The grade of the plan's section "Release 3.0: a 1.0 GHz grade" has its own
functional constraints at both levels, ``constraints/smj_lane_1ghz.sdc`` and
``constraints/smj_engine_1ghz.sdc``. Each is a whole file, written from its
release 2.0 file with the grade's clocks, B0's hold uncertainty and transition
limit, and the grade's budgets. The grade is closed on B0's rules from the
start, so its shift mode takes B0's files, ``constraints/*_shift_b0.sdc``.

.. list-table::
   :header-rows: 1

   * - value
     - release 2.0, A0
     - 1.0 GHz grade
   * - ``core_clk``, ``cfg_clk``
     - 1111, 2222
     - 1000, 2000
   * - hold uncertainty, within a clock and between the clocks
     - 5, 30
     - 10, 35
   * - data transition limit
     - 150
     - 110
   * - engine's fabric stream budgets
     - 500
     - 450
   * - engine's result port budgets
     - 555
     - 500
   * - engine's AXI4-Lite budgets
     - 1000
     - 900
   * - ``rst_n`` and ``cfg_rst_n`` maximum delays
     - 1111, 2222
     - 1000, 2000

The setup uncertainty, derates, drivers and loads are release 2.0's. The
engine's port budgets keep their share of the period.

The lane's budgets do not scale with the period, since the wire, skew and
clock-to-output time behind them stay as they are. They come from the engine's
measured time at each lane pin group. ``make lane-budgets-1ghz`` times the
routed top and lanes flat, and gives for the worst pin of each group over the
eight lanes:

* at SS, an input's late arrival after the lane's mean late clock arrival, or
  for an output the time from its required arrival back to the lane's mean
  clock edge one period on, less the setup uncertainty of 33 ps;
* at FF, an input's early arrival after the lane's mean early clock arrival,
  or for an output the outside delay that would give the lane's own hold
  check at the pin the hold slack that the flat timing finds through it.

Each maximum budget is the engine's time at SS on the trial top engine-grade-12
rounded up to 10 ps, plus 30 ps. Each minimum budget is its time at FF less
10 ps, rounded down to 10 ps. A negative minimum on an output is the time for
which the engine's registers need the lane's output held after the lane's
clock. The status outputs keep -30 ps, the least that the lane holds them
without delay cells that its setup budget has no room for, where the trial top
measured -51.0 ps beside the read data registers. The configuration inputs'
60 ps take the hold delay into the counters off the setup paths from
``cfg_select``. The minimums of ``rst_n`` and ``scan_out`` come by the same
rule from trial top mend-3 (17.9 ps and 8.7 ps), since the mended top's reset
fan-out and scan hops reach the lanes earlier than engine-grade-12's did.

.. list-table:: Lane, 1.0 GHz grade, func mode
   :header-rows: 1

   * - port group
     - engine-grade-12, maximum
     - engine-grade-12, minimum
     - budget, maximum
     - budget, minimum
     - final top, maximum
     - final top, minimum
   * - ``outer_*`` and ``inner_*`` inputs
     - 322.3
     - 19.2
     - 360
     - 0
     - 237.8
     - 16.7
   * - ``outer_tready``, ``inner_tready``
     - 358.9
     - -10.2
     - 390
     - -30
     - 351.5
     - -5.5
   * - ``rst_n``
     - 197.0
     - 38.4
     - 230
     - 0
     - 165.0
     - 32.0
   * - ``res_tready``
     - 372.5
     - 29.3
     - 410
     - 10
     - 325.5
     - 33.8
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tuser``
     - 518.3
     - -23.0
     - 550
     - -40
     - 517.5
     - -18.9
   * - ``cfg_*``
     - 617.1
     - 70.6
     - 650
     - 60
     - 557.6
     - 69.0
   * - ``stat_*``
     - 688.7
     - -51.0
     - 720
     - -30
     - 662.1
     - -22.6
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 585.4
     - 55.8
     - 620
     - 40
     - 488.9
     - 67.0
   * - ``scan_out``
     - 626.5
     - 61.0
     - 660
     - -10
     - 565.3
     - 74.9

The top's repair times each lane pin at these budgets rather than by the
lane's own timing, so that the top keeps them on any layout. The check fails
where the engine's time at some pin of a group passes a budget, and it is seen
to fail on a copy of the lane's constraints with the results' maximum at
500 ps and the stream inputs' minimum at 200 ps (``make
lane-budgets-cases-1ghz``). On the final top (run signoff-grade-3) every group
is within both budgets. The lane's shift mode keeps B0's budgets, which have
minimums of 0 ps, and its flow repairs hold in that mode as well.

Checks
------

Each file is read in OpenSTA against a trial synthesis netlist of its level,
with ``check_setup -verbose``, a report of unconstrained endpoints and
``report_clock_properties``. Three findings of these checks are expected.

* In func mode at the engine, ``check_setup`` lists ``rst_n`` and
  ``cfg_rst_n`` as inputs without an input delay and the first stage of each
  synchronizer as an unconstrained endpoint. That is the form of an asynchronous input, whose
  bound is its maximum delay.
* In shift mode OpenSTA passes no rising edge through a clock gate whose
  ``SE`` is held at 1, so a plain session leaves the registers behind clock
  gates and the ports that they drive untimed. Sign-off times them.
* Until the scan chains are stitched, ``scan_in`` drives nothing and
  ``scan_out`` has no path.
