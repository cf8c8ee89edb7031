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

The die is 624.132 by 191.970 um (119,815 um2), as built in run
signoff-clean-4, and both revisions share this outline. The eight lanes, 139.32
by 69.66 um each, stand in two rows of four with a spine of 50.472 um between
the rows and channels of 9.864 um between the lanes. Lanes 0 to 3 form the
upper row, mirrored about the x axis, and lanes 4 to 7 the lower row, so every
lane's pin edge faces the spine.

The outline of releases 1.0 and 1.1, 624.132 by 216.540 um with a spine of
75.048 um that carried every result bus, builds from release 1.1's commit,
09c2edf.

.. list-table:: Lower-left corners of the lanes in run signoff-clean-4
   :header-rows: 1

   * - lanes
     - x
     - y, upper row
     - y, lower row
   * - 0 and 4
     - 21.168 um
     - 121.220 um
     - 1.088 um
   * - 1 and 5
     - 170.352 um
     - 121.220 um
     - 1.088 um
   * - 2 and 6
     - 319.536 um
     - 121.220 um
     - 1.088 um
   * - 3 and 7
     - 468.720 um
     - 121.220 um
     - 1.088 um

The engine's LEF gives the exact shape, layer and position of every pin. The
table gives where each group stands on the die edge in run signoff-clean-4.
The B0 ECO keeps the pins, so both revisions share them.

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
     - y = 98.124 to 114.924 um
   * - ``res1_*``
     - east
     - M4 and M6
     - y = 77.200 to 95.916 um
   * - ``s_axil_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``test_mode``
     - west
     - M4 and M6
     - y = 91.884 to 108.012 um, except bits 1 and 0 of ``s_axil_awaddr``
       and ``s_axil_araddr`` at y = 189.584 to 189.712 um, which the engine
       does not read
   * - ``scan_in``, ``scan_out``
     - west
     - M4 and M6
     - y = 2.192 to 189.516 um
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
before the outer side has ended, even if no outer record can still meet the
group. The outer side has ended once the lane has finished with its last outer
record. Both of the lane's ``tready`` outputs fall, it queues no further tuple
and no end beat, and the tuples already queued still leave. Its ``overflow``
bit is set in its ``STATUS`` register (lane block offset 0x08, bit 1) and in
``LANE_STATUS`` (address 0x004, bit ``k``). The engine has no interrupt output,
so software polls ``LANE_STATUS``. The other lanes keep running, and each keeps
its share of its port.

A write of bit 2 (``CLEAR_HALT``) to the lane's ``COMMAND`` register (lane
block offset 0x04) clears the halt. By the interface specification, section
Group buffer and overflow halt, the lane then clears ``overflow``, takes and
drops the rest of each side of the halted join up to its ``tlast`` beat without
queuing tuples, and queues the halted join's end beat. The fabric simply goes
on sending the halted join to its end. That end beat looks like any other, and
tuples and end beats that the lane queued before the halt still leave after
``overflow`` is set, so the next end beat may belong to an earlier join.
Software that reads ``overflow`` set therefore writes ``SNAPSHOT`` before
``CLEAR_HALT`` and reads ``INNER_LO`` and ``INNER_HI``. The halted join is the
one that holds the inner record of that number, counting the records sent on
the lane's inner input since its counters were last cleared or loaded. Software
marks that join as failed and discards its tuples up to and including its own
end beat in the lane's order. The joins before it are complete.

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
tree, moves with each layout. The two revisions of run signoff-clean-4 agree on
it to 0.01 ps.

.. list-table:: Mean clock arrival at the top's registers, from the sign-off of run signoff-clean-4
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``, and ``scan_clk`` in shift mode
     - 506 ps
     - 385 ps
     - 317 ps
   * - ``cfg_clk``
     - 502 ps
     - 375 ps
     - 303 ps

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
resets low together for 8 ``cfg_clk`` cycles covers both minimums. They may
then be released in either order. The stream ``tready`` outputs rise at the
earliest after the fourth rising edge of ``clk`` that follows the rise of
``rst_n``, and at the latest after the eighth. The fabric may present beats
before that, since none is taken while ``tready`` is low. During a core reset
the engine holds each access to ``LANE_STATUS`` and to a lane's ``COMMAND``,
``STATUS`` and counter words at the port and takes it once the reset has ended,
so software need not wait for the end of the reset. ``ID`` and ``CONFIG`` stay
accessible. A command or counter word write taken just before a core reset may
be lost.

A reset of ``rst_n`` alone discards every record, tuple and end beat in the
engine and clears the counters, shadows and halts. The configuration registers keep
their values. Every join that was open is lost without its end beat. The lanes
start again at a join boundary, so the fabric resumes each side with the first
beat of a join, and the consumer drops what it received of the joins that were
open.

A reset of ``cfg_rst_n`` alone returns the configuration registers to their
reset values, which sets every lane's join type to inner, and ends any
AXI4-Lite transaction in progress without a response. The master must abandon
such a transaction. The lanes keep running, and a join in progress keeps the
join type that it sampled at its start. A command or counter word write
accepted before the reset may or may not act. The interface specification,
section Clocks and resets, gives both cases in full.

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
     - 0.309%
     - lane-full-8
   * - top
     - M9 pins to the lanes' M6 pins
     - 2% (12.6 mV)
     - 1.28%
     - 1.26%
     - signoff-clean-4

The engine draws 201.0 mW at the slow corner on the testbench's sustained
workload (run signoff-clean-4). That figure includes the eight lanes at
24.08 mW each from their own run (lane-full-8), and the top's drop analysis
draws the lanes' current at their supply pins. Each of the 32 SRAMs is taken at
3 mW, as the specification requires, and the SRAM model has a typical view
only, so the power and the drops are estimates.

Routing over the lanes
----------------------

Each lane routes its own signals on M2 to M6. It keeps two M6 tracks in every
five for the top, those whose index is 0 or 2 counted from the lane's lower
edge, with the same indices over the whole lane width. Outside the bands of
its M6 supply straps that is 373 of the lane's 1,088 M6 tracks (34.3%, run
lane-route-3). The lane's LEF leaves those tracks open and obstructs every
other M6 track with a shape one wire wide, so the top's wires on them need
only the narrow spacing. Over the pin row, the lane's M3 and M5 wires keep to
the pins' own tracks, and the LEF leaves the rest of the row open for the
top's access to the pins. The top uses the layers over a lane as the table
gives.

.. list-table::
   :header-rows: 1

   * - layer
     - the top's use over a lane
   * - M6
     - short jogs that reach the lane's pins, and the moved result wires
       across the lane rows, on the tracks that the lane keeps open
   * - M7
     - the fabric stream wires from the die edge to the stream slices, the
       moved result wires' climbs over the result pins of lanes 0, 1, 4 and 5
       and their drops over lanes 3 and 7, and the supply straps that land on
       the lane's M6 pins
   * - M8, M9
     - supply straps

Most buses between the lanes and the merge run in the spine between the two
lane rows. The result outputs of the lanes farthest from the merge cross the
lanes instead, 298 wires in each row. These are all 195 result outputs of
lane 0 (lane 4) and 103 of lane 1 (lane 5), while ``res_tready`` stays in the
spine. Each moved wire starts at a ``BUFx12f_ASAP7_75t_L`` in the spine under
its lane pin and climbs on M7 over its own lane's result pins to its reserved
M6 track, the same track over every lane of its row. It crosses the lanes on
that track, with a ``BUFx16f_ASAP7_75t_L`` repeater in every channel level
with the track, and comes down on M7 over lane 3 (lane 7) to a
``BUFx12f_ASAP7_75t_L`` landing buffer in the spine above the merge. The
landing buffers stand between 24 um west of that lane's configuration pins and
the east end of its result pins. The 1,582 repeaters, 596 pin buffers and 596
landing buffers are fixed and kept out of repair.

No cell of the top stands over a lane. A wire that crosses lanes is repeated
only in the channels, one lane step (149.184 um) apart, by buffers sized for
the B0 transition limit. The fabric stream wires cross only their own lane and
are not repeated.

.. list-table:: the top's M6 wires in run signoff-clean-4
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - nets with M6 wires over the lanes
     - 4,121, 217,665 um in all
     - 4,121, 217,663 um in all
   * - moved result wires among them
     - 2,499 of the 3,370 moved nets, 208,526 um on the reserved tracks
     - 2,499, 208,523 um on the reserved tracks
   * - M6 wire in the spine
     - 140,391 um
     - 140,423 um

The moved nets are the 596 lane outputs into the pin buffers and the 2,774
nets from the pin buffers to the merge. The router keeps 85% of their M6 over
the lanes on the track that carries most of each net, and jogs the rest onto
other reserved tracks nearby (run signoff-clean-4). Release 1.0's top carried
1,509 nets and 9,442 um of M6 over the lanes (run engine-route-1).

The B0 top's moved wires differ where its ECO laid five of them again. These
are ``result_wire2140``, ``result_wire2145``, ``result_wire2150``,
``result_wire2155`` and ``result_wire2170``, pieces of lane 4's wires that
cross lane 6. The router had woven them across several reserved tracks with
31 to 45 um of M7 each, and laid again they carry 7 to 22 um. The router also
shifted 17 other moved wires near them or near the three resized drivers
(run signoff-clean-4).

The top's parasitics come from OpenROAD's extraction, because the router's own
extraction read the moved wires at about 1.8 times the capacitance that the
sign-off finds (run extract-probe-1).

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
     - lane-full-8
   * - ``4k+3``
     - lane ``k``
     - 841
     - inverted
     - lane-full-8
   * - 32 to 42
     - top
     - 736
     - true
     - signoff-clean-4
   * - 43
     - top
     - 732
     - true
     - signoff-clean-4

Chains are stitched by placement, so their order comes with each layout in a
chain file that lists every flop's position and inversion. Each scan flop has
only an inverted output, so every flop inverts the chain once, and a chain of
odd length gives ``scan_in`` back inverted. The scan shift simulation passed a
pattern through all 44 chains of both revisions in run signoff-clean-4, and
each chain gave back its ``scan_in`` at its traced length and inversion. The
four reset synchronizer registers are on no chain. The SRAMs are idle in test,
so scan does not cover them or the wires into them. Only the func and shift
modes are constrained, and capture at speed is not timed. In the RTL,
``scan_out`` is tied low, because the chains exist only in the netlist.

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

The A0 flows already repair to the B0 transition limit and keep a hold margin
of at least 10 ps under the A0 constraints. On the lane of run signoff-clean-4
the ECO found no hold end under its B0 target and no pin over 110 ps, and
changed no cell, so the B0 lane is the A0 lane byte for byte.

The top of that run had no hold end under its B0 target either, but seven pins
over 110 ps at SS, up to 128.4 ps. Four are the far ends of moved result wires
that the detailed router wove across several reserved tracks after the last
repair, and three are the inputs of repair buffers in the spine. The ECO
resized the three drivers from ``BUFx2_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_L``
and laid the four wires again from the guides of their tracks. After that round
a fifth moved wire read 114.5 ps, and a second round laid it again. The B0 top
then had no pin over 110 ps, and the ECO's own timing kept its setup slack of
+30.2 ps at SS. The section Routing over the lanes names the five wires.

.. list-table:: Cells that the ECO changed, by the own check of run signoff-clean-4
   :header-rows: 1

   * - level
     - cells changed
     - limit
   * - lane
     - 0 of 13,019
     - 4%
   * - top
     - 3 resized of 52,262 (0.01%)
     - 4%

B0 has its own constraints and Liberty views at both levels. The B0 lane's GDS,
netlist, SPEF and LEF equal A0's. The B0 top differs from A0 only in the three
cell sizes, the fillers beside them and the routes of 54 nets, the five wires
laid again among them. It keeps A0's places, pins, outline and supply grid.

In run signoff-clean-4 the sign-off passed both A0 levels. It left the B0 lane
open on its frozen check and goals, and the B0 top open only on its levels
check, which needs the B0 lane's pass. The section Open items gives the
reason.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and both levels into
``build/handoff/``, with the timing session script, a timing summary and a
manifest of every file with its size and SHA-256 (43 files in run handoff-4).
Nothing that it writes is committed.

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
     - parasitics of the routed layout, the top's from OpenROAD's extraction
       with the kit's one set of rules and the lane's from the router's
       extraction. Both files of a level hold the same parasitics, so TT is
       timed with the SS file
   * - SDC
     - func, shift
     - the level's constraints of its revision, resolved
   * - ``timing_session.tcl``
     -
     - the OpenSTA session that made the timing summary

Every stream, result and AXI4-Lite port is registered in the top, so no arc of
those ports in the engine's Liberty passes through a lane or an SRAM. The scan
ports of the lane chains run straight to the lanes. Paths inside the lanes that
pass through an SRAM are timed on the SRAM's typical-only model with a 10%
derate, so their slack at every corner is an estimate. Timing models are
written from constraints without the driving cells, since a driving cell on the
clock port would be counted into every arc.

Each handed-off SDC stands alone. It is written from one timing session of the
final layout that holds SS, TT and FF, after the level's constraints of its
revision are read with the clock tree built and every clock propagated. The
file sets its clocks propagated, sources nothing and calls no procedure, and
each port budget counts from a named register clock pin. The project's own
constraints count the budgets from the mean clock arrival at the registers
through the sign-off's helper procedures, which a handed-off file does not
need.

The reference of each clock is the register whose arrival stays nearest the
mean at all three corners together, that is, whose largest distance from any
corner's mean is smallest. The sign-off times one corner a session and takes
the register nearest that corner's mean, which is a different register at each
corner. On the top the mean arrival of ``core_clk`` moves by about 190 ps from
SS to FF, but the chosen register moves with it, so one pin stays within
0.3 ps of every corner's mean. The B0 files use A0's registers except for
``core_clk`` of the top in func mode. The B0 top differs from A0 in three cells
and 54 nets, and another register comes out nearest its means.

The means below come from the parasitics that the hand-off holds, and the
sign-off extracts its own. The top's means in func mode agree with the
sign-off's to 0.1 ps, since both come from OpenROAD's extraction. The lane's
read 0.8 to 1.8 ps over the sign-off's. The top's mean of ``scan_clk`` in
shift mode reads 4.1 to 9.1 ps under the sign-off's, and the top's shift setup
moves with it.

.. list-table:: Reference registers of the handed-off SDCs, ps, run handoff-4
   :header-rows: 1

   * - files
     - clock
     - reference register
     - mean arrival at SS, TT, FF
     - register against the mean
   * - lane, func
     - ``core_clk``
     - ``u_counters.g_counter[2].held[27]$_SDFFE_PP0P_``
     - 164.1, 120.3, 95.8
     - +0.1, +0.1, -0.1
   * - lane, shift
     - ``scan_clk``
     - ``u_emitter.outer_row_held[18]$_DFF_P_``
     - 162.6, 121.7, 98.5
     - -0.1, +0.2, +0.2
   * - top, func
     - ``cfg_clk``
     - ``u_axil_slave.write_data[30]$_DFFE_PP_``
     - 502.0, 374.8, 303.4
     - -0.0, +0.1, +0.1
   * - top A0, func
     - ``core_clk``
     - ``g_stream[3].u_outer_slice.head_entry[110]$_DFF_P_``
     - 505.7, 385.3, 317.1
     - -0.3, -0.1, +0.3
   * - top B0, func
     - ``core_clk``
     - ``u_result_merge.g_transit[7].u_transit_slice.skid_entry[152]$_DFF_P_``
     - 505.7, 385.3, 317.1
     - -0.2, -0.3, -0.3
   * - top, shift
     - ``scan_clk``
     - ``u_axil_slave.write_data[27]$_DFFE_PP_``
     - 496.4, 379.3, 312.8
     - +0.0, -0.0, -0.0

The timing summary comes from the handed-off files alone. Each level is timed
in one mode at one corner a session, by ``timing_session.tcl`` in plain
OpenSTA, started in an empty folder, with only the handed-off netlist, SPEF,
SDC and the lane's timing model, and the kit's libraries. The table gives each
worst slack (WNS) and its difference from the sign-off's slack of the same
revision, level, mode and corner, from the sign-off reports of run
signoff-clean-4, whose layouts run handoff-4 took without building them again.
The total negative slack is 0 in every session.

.. list-table:: Hand-off timing at SS, TT and FF in ps, run handoff-4 on signoff-clean-4's layouts
   :header-rows: 1

   * - revision
     - level
     - mode
     - setup WNS
     - against sign-off
     - hold WNS
     - against sign-off
     - untimed ends
   * - A0
     - lane
     - func
     - 94.1, 194.1, 243.1
     - -3.8, -2.6, +0.0
     - 20.3, 15.2, 10.1
     - +0.7, +0.3, +1.2
     - 0
   * - A0
     - lane
     - shift
     - 6,960.4, 7,106.6, 7,186.5
     - -4.4, -5.6, -5.9
     - 35.9, 21.4, 10.2
     - +16.3, +6.5, +1.3
     - 2,794
   * - A0
     - top
     - func
     - 30.3, 179.6, 259.4
     - +0.4, -0.1, -0.3
     - 32.8, 21.3, 14.3
     - -0.0, -0.0, +0.0
     - 2
   * - A0
     - top
     - shift
     - 6,615.7, 6,850.4, 6,983.3
     - +9.8, +6.3, +4.3
     - 36.0, 22.1, 12.3
     - +3.2, +0.8, -2.0
     - 11,232
   * - B0
     - lane
     - func
     - 94.1, 194.1, 243.1
     - -3.8, -2.6, +0.0
     - 15.3, 10.2, 5.1
     - +0.7, +0.3, +1.2
     - 0
   * - B0
     - lane
     - shift
     - 6,960.4, 7,106.6, 7,186.5
     - -4.4, -5.6, -5.9
     - 30.9, 16.4, 5.2
     - +16.3, +6.5, +1.3
     - 2,794
   * - B0
     - top
     - func
     - 30.6, 180.2, 260.6
     - +0.5, +0.6, +0.9
     - 27.8, 16.3, 9.3
     - -0.0, -0.0, +0.0
     - 2
   * - B0
     - top
     - shift
     - 6,615.7, 6,850.4, 6,983.3
     - +9.8, +6.4, +4.3
     - 31.0, 17.1, 7.3
     - +3.2, +0.8, -2.0
     - 11,232

The top's SPEF and the sign-off's now come from the same extraction, and the
top's timing in func mode reads within 0.9 ps of the sign-off's at every
corner. In func mode the largest difference is the lane's setup at SS and TT,
3.8 and 2.6 ps under the sign-off's, and in shift mode the lane's setup reads
4.4 to 5.9 ps under it. The lane's SPEF comes from the router's extraction,
while the sign-off extracts its own and reads its own copies of the flip-flop
libraries, so their arrivals differ. That difference was not traced further.

In shift mode OpenSTA passes no clock through the kit's clock gates while
``scan_en`` holds them open, so a plain OpenSTA session leaves the registers
behind the gates untimed, 2,794 ends in the lane and 11,232 in the top. Their
hold slack is missing from the hand-off's shift figures, which read up to
16.3 ps over the sign-off's. The sign-off times them. The top's shift setup reads
4.3 to 9.8 ps over the sign-off's, on the path from ``rst_n`` to
``slice_reset_n[3]``, largely because its budget counts from the hand-off's
lower mean of ``scan_clk``. That mean most likely leaves out the registers
behind the gates, which have no arrival in the session, but this was not
traced. The two untimed ends of the top in func mode are the first stages of
the two reset synchronizers, which the reset ports reach under a maximum delay
alone, as the constraints intend.

1.0 GHz grade
-------------

The engine comes in two grades with the same outline, pins, lane places,
supply pins and M9 grid, so the chip's floorplan takes either unchanged. The
900 MHz grade is release 2.0. The 1.0 GHz grade runs ``clk`` at 1.000 GHz and
``cfg_clk`` at 500 MHz, for fabric that runs HBM3E at 8.0 Gb/s per pin, and is
built on the B0 rules of hold uncertainty and data transition from the start.
It has one revision. Its lane's abstract equals release 2.0's, so the lanes'
pins and the M6 tracks kept over them for the top are where they were.

The chip chooses a grade by the views it places and the clocks it builds. Each
grade's timing holds only at its own clocks, so the 1.0 GHz views are used with
the 1.0 GHz clocks, and the 900 MHz views with the 900 MHz clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (release 2.0)
     - 1.0 GHz grade
   * - ``clk``, ``cfg_clk``
     - 1.111 ns, 2.222 ns
     - 1.000 ns, 2.000 ns
   * - fabric stream budgets, each way
     - 500 ps
     - 450 ps
   * - result port budgets, each way
     - 555 ps
     - 500 ps
   * - AXI4-Lite budgets, each way
     - 1.0 ns
     - 0.9 ns
   * - hold uncertainty, within a clock and between the clocks
     - 5 and 30 ps A0, 10 and 35 ps B0
     - 10 and 35 ps
   * - data transition limit
     - 150 ps A0, 110 ps B0
     - 110 ps

From release 3.1 the grade's lane has a minimum budget at every pin group as
well as a maximum, and the top keeps both, as the constraints document lists
them in its section 1.0 GHz grade. The handed-off lane constraints carry them.
A chip that places the lanes under a top of its own keeps the lanes' inputs at
or after their minimum budgets and takes the lanes' outputs as early as theirs
allow; the configuration inputs' 60 ps minimum in particular is delay that the
lane no longer holds for itself in func mode.

The scan shift at 10 ns, the resets and the clock multiplexer are the same in
both grades. ``make handoff-1ghz`` writes the grade's
views, in one revision folder named ``1ghz``, into ``build/handoff_1ghz/``,
with its own timing session script and summary. In run handoff-grade-2, on
the layouts of release 3.1 in the checkout of run signoff-grade-2, it wrote
23 files in 16 min 29 s, and its timing from the handed-off files alone read within
1.9 ps of the sign-off's setup slack and 1.4 ps of its hold slack in func
mode at every corner.

.. list-table:: Timing of the 1.0 GHz hand-off in func mode, run handoff-grade-2
   :header-rows: 1

   * - level
     - corner
     - setup WNS
     - hold WNS
     - sign-off setup
     - sign-off hold
   * - ``smj_lane``
     - SS
     - 38.4
     - 26.4
     - 40.3
     - 24.9
   * - ``smj_lane``
     - TT
     - 121.6
     - 17.0
     - 123.0
     - 15.8
   * - ``smj_lane``
     - FF
     - 157.0
     - 10.1
     - 158.0
     - 9.0
   * - ``smj_engine``
     - SS
     - 55.0
     - 19.8
     - 55.2
     - 19.8
   * - ``smj_engine``
     - TT
     - 179.7
     - 10.7
     - 179.5
     - 10.7
   * - ``smj_engine``
     - FF
     - 245.3
     - 3.9
     - 245.1
     - 3.9

Slack is in ps, against the sign-off of run signoff-grade-2. In shift mode the
sessions read setup up to 50.8 ps and hold up to 13.4 ps better than the
sign-off, since OpenSTA passes no clock through a clock gate whose scan enable
is held high and leaves the registers behind it untimed there.

Open items
----------

The sign-off command's frozen check stops when the start layout equals the
final one, so it cannot judge the B0 lane, which equals the A0 lane. The B0
lane is open on that check and on the goal that takes its figures. The B0 top,
whose own frozen check passes, is open only on the lane's open verdict (run
signoff-clean-4). For the lane, the own checks of SRAM places and supply wires
and of the cells changed, and the equivalence of its B0 netlist with its A0
netlist, stand in for the frozen check.

The chain files are not among the views that ``make handoff`` writes.
