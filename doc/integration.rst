Integration notes
=================

The sort-merge join engine (``smj_engine``) is delivered as one hardened block,
which the chip places four times. Each engine holds eight lanes that join two
key-sorted record streams each, and gives its results on two 192-bit result
streams. Two revisions are delivered, A0 on the base rules and B0 on the rules
of the B0 stepping, with the same pins and outline. The behaviour at every port
is specified in the interface specification, and the floorplan and clocking in
the engine plan. These notes collect what the chip needs to place, connect,
clock, reset, test and power the engine.

Outline and pins
----------------

The die is 624.132 by 216.540 um (135,150 um2), as built in run engine-full-2
and unchanged since. The outline is frozen for B0. The eight lanes, 139.32 by
69.66 um each, stand in two rows of four with a spine of 75.048 um between the
rows and channels of 9.864 um between the lanes. Lanes 0 to 3 form the upper
row, mirrored about the x axis, and lanes 4 to 7 the lower row, so every
lane's pin edge faces the spine.

.. list-table:: Lower-left corners of the lanes in run engine-full-4
   :header-rows: 1

   * - lanes
     - x
     - y, upper row
     - y, lower row
   * - 0 and 4
     - 21.168 um
     - 145.796 um
     - 1.088 um
   * - 1 and 5
     - 170.352 um
     - 145.796 um
     - 1.088 um
   * - 2 and 6
     - 319.536 um
     - 145.796 um
     - 1.088 um
   * - 3 and 7
     - 468.720 um
     - 145.796 um
     - 1.088 um

The engine's LEF gives the exact shape, layer and position of every pin. The
table gives where each group stands on the die edge in run engine-full-4. The
pins are frozen for B0, so both revisions share them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position along the edge
   * - ``outer_*`` and ``inner_*`` of lanes 0 to 3
     - north
     - M7
     - straight above each lane's own stream pins, in the lane's pin order,
       at x = 26.000 to 88.336, 175.184 to 237.520, 324.368 to 386.704 and
       474.320 to 535.888 um
   * - ``outer_*`` and ``inner_*`` of lanes 4 to 7
     - south
     - M7
     - straight below each lane, at the same x as the lane above it
   * - ``res0_*``
     - east
     - M4 and M6
     - y = 115.856 to 138.896 um
   * - ``res1_*``
     - east
     - M4 and M6
     - y = 77.580 to 93.712 um
   * - ``s_axil_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``test_mode``
     - west
     - M4 and M6
     - y = 104.720 to 126.480 um, except bits 1 and 0 of ``s_axil_awaddr``
       and ``s_axil_araddr`` at y = 214.160 to 214.288 um, which the engine
       does not read
   * - ``scan_in``, ``scan_out``
     - west
     - M4 and M6
     - y = 2.192 to 214.092 um
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - see Power

Lane ``k`` takes bits ``128k+127`` to ``128k`` of ``outer_tdata`` and
``inner_tdata`` and bit ``k`` of the other stream signals. The fabric input nets
are not buffered inside the engine, and run over the lane on M7 to the stream
slices in the spine.

Ports and timing budgets
------------------------

A budget is the time that the chip may spend outside the engine on a path to or
from a port, counted from the mean clock arrival at the engine's registers. It
is the port's maximum input or output delay in the engine's constraints. The
minimum delay is 0 on every port in both modes, so an input may change at the
engine's own clock edge and an output changes no earlier than that edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget in
     - budget out
   * - fabric streams
     - ``outer_tdata``, ``outer_tvalid``, ``outer_tlast``, ``outer_tuser``,
       ``outer_tready``, and ``inner_*`` alike
     - ``clk``
     - 500 ps
     - 500 ps
   * - result streams
     - ``res0_*`` and ``res1_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - 1,000 ps
     - 1,000 ps
   * - resets
     - ``rst_n``, ``cfg_rst_n``
     - asynchronous
     - see Resets
     -
   * - test, func mode
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 50 ps, static
     - 50 ps
   * - every port but ``clk``, shift mode
     -
     - ``clk`` at 100 MHz
     - 2,500 ps
     - 2,500 ps

Every output comes straight from a register, and no path runs from an input
port to an output port. The budgets hold for an input driven by a
``BUFx4_ASAP7_75t_L`` and an output loaded with 10 fF. A weaker driver or a
heavier load must be timed again. In func mode the test ports are constants or
carry nothing, and their 50 ps keep those paths timed.

Results, end of a join and overflow
-----------------------------------

Each beat on ``res0`` or ``res1`` with ``tlast`` clear is one tuple. Bits 191 to
128 of ``tdata`` are the key, 127 to 64 the outer row ID and 63 to 0 the inner
row ID. ``tuser`` bit 0 marks a tuple without an inner record, whose inner row
ID is zero, and bits 3 to 1 give the lane. Lanes 0 to 3 appear only on ``res0``
and lanes 4 to 7 only on ``res1``, interleaved by round robin. A consumer
therefore follows each lane by ``tuser`` bits 3 to 1, and sees a lane's beats in
the lane's own order.

Every join of a lane ends with exactly one end beat, after the join's last
tuple: ``tlast`` set, ``tdata`` zero, ``tuser`` bit 0 clear and bits 3 to 1 the
lane. ``tlast`` is never set on a tuple. A join with no tuples gives its end beat
alone. On the input side the fabric ends each side of a join with ``tlast``,
and sends an empty side as a single beat with ``tuser`` and ``tlast`` set. A
beat with ``tuser`` set and ``tlast`` clear is taken and dropped.

A lane halts when the 257th inner record of one key reaches its inner head
before the outer side has ended. Both of its ``tready`` outputs fall, it queues
no further tuple and no end beat, and the tuples already queued still leave.
Its ``overflow`` bit is set in its ``STATUS`` register (lane block offset 0x08,
bit 1) and in ``LANE_STATUS`` (address 0x004, bit ``k``). The engine has no
interrupt output, so software polls ``LANE_STATUS``. The other lanes keep
running, and each keeps its share of its port.

A write of bit 2 (``CLEAR_HALT``) to the lane's ``COMMAND`` register (lane
block offset 0x04) clears the halt. By the interface specification, section
Group buffer and overflow halt, the lane then clears ``overflow``, takes and
drops the rest of each side of the halted join up to its ``tlast`` beat without
queuing tuples, and queues the halted join's end beat. The fabric simply goes on
sending the halted join to its end. That end beat looks like any other, so
software that has read ``overflow`` set marks the lane's open join as failed and
discards that lane's tuples up to and including its next end beat.

Clocking
--------

``clk`` is the 900 MHz core clock (period 1.111 ns). ``cfg_clk`` is a 450 MHz
clock (2.222 ns, high for half the period) from the chip's clock generator, made
by dividing ``clk`` by two. Each rising edge of ``cfg_clk`` must arrive with a
rising edge of ``clk``. Either phase of the division is allowed, because the
engine times every path between the clocks in one ``clk`` period.

The rising edges of ``clk`` and ``cfg_clk`` may stand at most 25 ps apart at the
engine's pins, in either direction. The constraints add that allowance to the
uncertainty between the two clocks (58 ps for setup and 30 ps for hold in A0,
against 33 ps and 5 ps within one clock). Both clocks must run during either
reset, since the configuration domain clears only on its own clock edges.

In shift mode ``clk`` carries the 100 MHz scan clock, and ``test_mode`` puts it
on the configuration registers, so ``cfg_clk`` may then stop. The engine's
Liberty arcs count from its clock pins, so its own insertion delay is inside
them. The mean arrival at the top's registers, for balancing the chip's clock
tree, moves with each layout.

.. list-table:: Mean clock arrival at the top's registers, from the sign-off of run engine-full-4
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``, and ``scan_clk`` in shift mode
     - 488 ps
     - 371 ps
     - 305 ps
   * - ``cfg_clk``
     - 498 ps
     - 372 ps
     - 301 ps

Resets
------

Both resets are active low and may be asserted and released at any time. Each
is synchronized on both edges by two registers of its own clock inside the
engine.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - port to first stage, by the constraints
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles (8.9 ns)
     - reaches its synchronizer within 1,111 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` cycles (17.8 ns)
     - reaches its synchronizer within 2,222 ps

At power-up both clocks must run before either reset is released. Holding both
resets low together for 8 ``cfg_clk`` cycles covers both minimums. They may then
be released in either order. The stream ``tready`` outputs rise between the
fourth and the eighth ``clk`` cycle after ``rst_n`` rises, and the fabric may
present beats before that, since none is taken while ``tready`` is low. An
AXI4-Lite access during a core reset completes normally, but a command written
then may be lost, so software writes no ``COMMAND`` and no counter word until 8
``clk`` cycles after ``rst_n`` has risen.

A reset of ``rst_n`` alone discards every record, tuple and end beat in the
engine and clears the counters, shadows and halts. The configuration registers keep
their values. Every join that was open is lost without its end beat. The lanes
start again at a join boundary, so the fabric resumes each side with the first
beat of a join, and the consumer drops what it received of the joins that were
open.

A reset of ``cfg_rst_n`` alone returns the configuration registers to their
reset values, which sets every lane's join type to inner, and ends any AXI4-Lite
transaction in progress without a response. The master must abandon such a
transaction. The lanes keep running, and a join in progress keeps the join type
that it sampled at its start. A command written before the reset may or may not
act. The interface specification, section Clocks and resets, gives both cases
in full.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``. Its supply pins are its M9
straps, 72 of each net, 1.6 um wide and running over the whole core height.
The centre lines of the ``VDD`` straps stand at x = 7.56 + 8.64k um and those
of the ``VSS`` straps at x = 3.24 + 8.64k um, for k = 0 to 71, so the two nets
alternate 4.32 um apart. The chip's straps must land on every one of these
pins, because the drop analysis takes each of the 144 shapes as an ideal
source. A strap that the chip leaves unfed adds drop that no figure here
counts.

Below the pins, M8 straps of the same size feed M7 straps 0.544 um wide at a
10.8 um pitch. Over each lane the M7 straps stand in ``VSS`` and ``VDD`` pairs
0.256 um apart, one pair over the lane's middle, and land on the lane's M6
supply pins with V6 cuts at a 0.078 um pitch. The lane's supply pins are six
pairs of M6 straps, 0.544 um wide at a 10.8 um pitch, along the lane's whole
width, with ``VSS`` 0.096 um below ``VDD`` in the lane's own frame. The engine
plan, section Power, gives both grids in full.

The static drop is at most 3% of the supply on each rail at the slow corner
(18.9 mV at 0.63 V), counted from the engine's M9 pins. The drops of the two
levels add, so the budget is shared out between them. The chip's own drop up
to the engine's pins comes on top of it.

.. list-table:: Static drop at the slow corner
   :header-rows: 1

   * - level
     - path
     - share
     - VDD
     - VSS
     - run
   * - lane
     - M6 pins to the cells
     - 1% (6.3 mV)
     - 0.317%
     - 0.303%
     - lane-full-7
   * - top
     - M9 pins to the lanes' M6 pins
     - 2% (12.6 mV)
     - 1.27%
     - 1.26%
     - engine-full-4

The engine draws 201.3 mW at the slow corner on the testbench's sustained
workload (run engine-full-4). That figure includes the eight lanes at
24.07 mW each from their own run (lane-full-7), and the top's drop analysis
draws the lanes' current at their supply pins. Each of the 32 SRAMs is taken at
3 mW, as the specification requires, and the SRAM model has a typical view
only, so the power and the drops are estimates.

Routing over the lanes
----------------------

Each lane routes its own signals on M2 to M6. It keeps a share of at least a
third of its M6 tracks for the top, the same track indices over the whole lane
width. The lane's LEF leaves those tracks open and obstructs every other M6
track, so the top's wires on them need only the narrow spacing. The top uses
the layers over a lane as the table gives.

.. list-table::
   :header-rows: 1

   * - layer
     - the top's use over a lane
   * - M6
     - the result buses from the lanes to the merge, on the tracks that the
       lane keeps open
   * - M7
     - the fabric stream wires from the die edge to the stream slices, and the
       supply straps that land on the lane's M6 pins
   * - M8, M9
     - supply straps

No cell of the top stands over a lane. A wire that crosses lanes is repeated
only in the channels, one lane step (149.184 um) apart, by buffers sized for
the B0 transition limit. The fabric stream wires cross only their own lane and
are not repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lane M6 tracks kept open for the top
     - from the release run

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - func mode
     - shift mode
     - effect when high
   * - ``test_mode``
     - 0
     - 1
     - puts ``clk`` on the configuration registers, makes both resets follow
       their ports without the synchronizers, and holds the chip enables of
       the SRAMs low
   * - ``scan_en``
     - 0
     - 1
     - selects the scan input of every scan flop and opens every clock gate
   * - ``scan_in[43:0]``, ``scan_out[43:0]``
     - unused
     - chains
     -

Both resets are held high while shifting. The engine has 44 chains, which
hold all 35,812 scan flops. Bits ``4k+3`` to ``4k`` belong to lane ``k`` and
bits 43 to 32 to the top. No chain is longer than 1,000 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops a chain
     - ``scan_out`` gives back ``scan_in``
     - run
   * - ``4k`` to ``4k+2``
     - lane ``k``
     - 844
     - true
     - lane-full-7
   * - ``4k+3``
     - lane ``k``
     - 841
     - inverted
     - lane-full-7
   * - 32 to 42
     - top
     - 736
     - true
     - engine-full-4
   * - 43
     - top
     - 732
     - true
     - engine-full-4

Chains are stitched by placement, so their order comes with each layout in a
chain file that lists every flop's position and inversion. Each scan flop has
only an inverted output, so every flop inverts the chain once, and a chain of
odd length gives ``scan_in`` back inverted. The scan shift simulation passed a
pattern through all 44 chains of run engine-full-4. The four reset
synchronizer registers are on no chain. The SRAMs are idle in test, so scan
does not cover them or the wires into them. Only the func and shift modes are
constrained, and capture at speed is not timed. In the RTL, ``scan_out`` is
tied low, because the chains exist only in the netlist.

A0 and B0
---------

B0 is made from A0 by an ECO on each level's routed database, the lane first,
and the B0 top is built on the B0 lane's views. The ECO repairs hold and data
transition to the B0 rules by adding hold buffers and by resizing or moving
cells and routing their nets again. It keeps the RTL, the clock tree, the
SRAMs, the pins and their order, the power grid and the outline, so both
revisions have the same pins, outline and port budgets. Each B0 netlist is
proved equivalent to its A0 netlist. At most 4% of each level's cells may be
added, resized or moved, and setup slack stays non-negative.

.. list-table::
   :header-rows: 1

   * - rule
     - A0
     - B0
   * - hold uncertainty within a clock
     - 5 ps
     - 10 ps
   * - hold uncertainty between ``clk`` and ``cfg_clk``
     - 30 ps
     - 35 ps
   * - setup uncertainty
     - 33 ps, and 58 ps between the clocks
     - as A0
   * - data transition
     - 150 ps
     - 110 ps
   * - clock transition
     - 80 ps
     - 80 ps

The A0 flow already repairs to the B0 transition limit and keeps a hold margin
of at least 10 ps, so that B0 needs few changes. The B0 readiness check
estimates on each A0 database how many cells the B0 rules would touch, one
for each data net over 110 ps and one for each hold endpoint under 10 ps of
slack.

.. list-table::
   :header-rows: 1

   * - level
     - cells that B0 would touch in A0
     - cells that the ECO changed
     - limit
   * - lane
     - 0 of 12,708 (run lane-full-7)
     - from the B0 release run
     - 4%
   * - top
     - 5 of 59,299, 0.01% (run engine-full-4)
     - from the B0 release run
     - 4%

B0 has its own GDS, netlist, SPEF, Liberty views and constraints. Its LEF has
the same pins and outline as A0's.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and both levels into
``build/handoff/``, with a timing summary and a manifest of every file with its
size and SHA-256. The views are handed over from the release runs, the last
A0 and B0 runs of each level.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - notes
   * - GDS
     -
     - the routed level, with the lane's layout and the kit's cells merged
       in
   * - LEF
     -
     - abstract of the routed level, with the engine's signal pins on M4, M6
       and M7 and its supply pins on M9
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - timing model of the routed level
   * - netlist
     -
     - Verilog of the routed level, scan-stitched, without tap cells
   * - SPEF
     - SS, FF
     - parasitics extracted from the routed layout, with one set of rules,
       so TT is timed with the SS file
   * - SDC
     - func, shift
     - the level's constraints of its revision

Every stream, result and AXI4-Lite port is registered in the top, so no arc of
those ports in the engine's Liberty passes through a lane or an SRAM. The scan
ports of the lane chains run straight to the lanes. Paths inside the lanes that
pass through an SRAM are timed on the SRAM's typical-only model with a 10%
derate, so their slack at every corner is an estimate. Timing models are
written from constraints without the driving cells, since a driving cell on the
clock port would be counted into every arc.

The table gives the worst slack (WNS) and total negative slack (TNS) of each
level in each mode and corner. The A0 figures are those of the sign-off of the
named runs, in which the top is timed with the lane's timing model. The
release run's timing summary replaces them.

.. list-table:: Timing at sign-off, in ps
   :header-rows: 1

   * - revision
     - level
     - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - run
   * - A0
     - lane
     - func
     - SS
     - 95.4
     - 0
     - 18.6
     - 0
     - lane-full-7
   * - A0
     - lane
     - func
     - TT
     - 195.3
     - 0
     - 12.8
     - 0
     - lane-full-7
   * - A0
     - lane
     - func
     - FF
     - 245.4
     - 0
     - 9.0
     - 0
     - lane-full-7
   * - A0
     - lane
     - shift
     - SS
     - 6,966.4
     - 0
     - 18.6
     - 0
     - lane-full-7
   * - A0
     - lane
     - shift
     - TT
     - 7,113.0
     - 0
     - 12.8
     - 0
     - lane-full-7
   * - A0
     - lane
     - shift
     - FF
     - 7,191.2
     - 0
     - 9.0
     - 0
     - lane-full-7
   * - A0
     - engine
     - func
     - SS
     - 29.8
     - 0
     - 14.7
     - 0
     - engine-full-4
   * - A0
     - engine
     - func
     - TT
     - 242.4
     - 0
     - 9.6
     - 0
     - engine-full-4
   * - A0
     - engine
     - func
     - FF
     - 303.3
     - 0
     - 8.2
     - 0
     - engine-full-4
   * - A0
     - engine
     - shift
     - SS
     - 6,468.7
     - 0
     - 14.0
     - 0
     - engine-full-4
   * - A0
     - engine
     - shift
     - TT
     - 6,755.1
     - 0
     - 9.2
     - 0
     - engine-full-4
   * - A0
     - engine
     - shift
     - FF
     - 6,918.3
     - 0
     - 7.4
     - 0
     - engine-full-4
   * - B0
     - lane
     - func, shift
     - SS, TT, FF
     - from the B0 release run
     -
     -
     -
     -
   * - B0
     - engine
     - func, shift
     - SS, TT, FF
     - from the B0 release run
     -
     -
     -
     -

Open items
----------

The top's router reports 24 M5 spacing markers at three pins of every lane
copy in run engine-full-4, where it lands a via on a pin beside the lane
abstract's obstruction over the pin row. The lane's layout has no such shape,
and the sign-off's routing and DRC checks on the merged GDS find none. The item
stays listed as pending until a run clears it. The DRC deck of that run judged
278 of its 1,386 windows.

The lane of run lane-full-7 keeps a third of the M6 tracks that its supply
straps leave free, which is short of a third of all its M6 tracks. The next
lane run raises the share.

The B0 revision, the hand-off views and their timing summary come from the
release runs. The chain files are not among the views that ``make handoff``
writes.
