Integration notes
=================

The sort-merge join engine (``smj_engine``) is delivered as one hardened block,
which the chip places four times. Each engine holds eight lanes that join two
key-sorted record streams each, and gives its results on two 192-bit result
streams. Its die is planned at 613.656 by 186.030 um, with the fabric streams on
the north and south edges, the results on the east edge, and AXI4-Lite, clocks,
resets and test ports on the west edge. The behaviour at every port is
specified in the interface specification, and the floorplan and clocking in the
engine plan. These notes collect what the chip needs to connect, clock, reset,
test and power the engine.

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
     - edge
     - clock
     - budget in
     - budget out
   * - fabric streams
     - ``outer_tdata``, ``outer_tvalid``, ``outer_tlast``, ``outer_tuser``,
       ``outer_tready``, and ``inner_*`` alike
     - north for lanes 0 to 3, south for lanes 4 to 7, above or below the
       lane
     - ``clk``
     - 500 ps
     - 500 ps
   * - result streams
     - ``res0_*`` and ``res1_*``
     - east, ``res0`` in the upper half and ``res1`` in the lower
     - ``clk``
     - 555 ps
     - 555 ps
   * - AXI4-Lite
     - ``s_axil_*``
     - west
     - ``cfg_clk``
     - 1,000 ps
     - 1,000 ps
   * - resets
     - ``rst_n``, ``cfg_rst_n``
     - west
     - asynchronous
     - see Resets
     -
   * - test, func mode
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - ``clk``
     - 0, static
     - 0
   * - every port but ``clk``, shift mode
     -
     -
     - ``clk`` at 100 MHz
     - 2,500 ps
     - 2,500 ps

Every output comes straight from a register, and no path runs from an input
port to an output port. The budgets hold for an input driven by a
``BUFx4_ASAP7_75t_L`` and an output loaded with 10 fF. A weaker driver or a
heavier load must be timed again. Data transitions are limited to 150 ps and
clock transitions inside the engine to 80 ps.

Lane ``k`` takes bits ``128k+127`` to ``128k`` of ``outer_tdata`` and
``inner_tdata`` and bit ``k`` of the other stream signals. Its stream pins lie
on the die edge straight over the lane, in the lane's own pin order, on M7. The
fabric input nets are not buffered inside the engine, and run over the lane on
M7 to the stream slices in the spine.

Clocking
--------

``clk`` is the 900 MHz core clock (period 1.111 ns). ``cfg_clk`` is a 450 MHz
clock (2.222 ns, high for half the period) from the chip's clock generator, made
by dividing ``clk`` by two. Each rising edge of ``cfg_clk`` must arrive with a
rising edge of ``clk``. Either phase of the division is allowed, because the
engine times every path between the clocks in one ``clk`` period.

The rising edges of ``clk`` and ``cfg_clk`` may stand at most 25 ps apart at the
engine's pins, in either direction. The constraints add that skew to the
uncertainty between the two clocks (58 ps for setup and 30 ps for hold, against
33 ps and 5 ps within one clock). Both clocks must run during either reset,
since the configuration domain clears only on its own clock edges.

In shift mode ``clk`` carries the 100 MHz scan clock, and ``test_mode`` puts it
on the configuration registers, so ``cfg_clk`` may then stop. The engine's
Liberty arcs count from its clock pins, so its own insertion delay is inside
them.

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

Both resets are held high while shifting. The engine has 44 chains. Bits
``4k+3`` to ``4k`` belong to lane ``k`` and bits 43 to 32 to the top. No chain
is longer than 1,000 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops a chain
   * - 0 to 31
     - lanes, four each
     - 841 to 844, from run lane-route-2
   * - 32 to 43
     - top
     - 732 to 736, run engine-full-4

Chains are stitched by placement, so their order comes with each layout in a
chain file that lists every flop's position and inversion. Each scan flop has
only an inverted output, so every flop inverts the chain once, and a chain of
even length gives ``scan_in`` back true at ``scan_out``. The four reset
synchronizer registers are on no chain. The SRAMs are idle in test, so scan
does not cover them or the wires into them. Only the func and shift modes are
constrained, and capture at speed is not timed. In the RTL, ``scan_out`` is
tied low, because the chains exist only in the netlist.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``. Its supply pins are its M9
straps, 1.6 um wide at an 8.64 um pitch, where the chip's grid lands. Below
them, M8 straps of the same size feed M7 straps 0.544 um wide at a 10.8 um
pitch. The M7 straps land on each lane's M6 supply pins, which are strap pairs
0.544 um wide at the same 10.8 um pitch, with V6 cuts at a 0.078 um pitch.

The static drop is at most 3% of the supply on each rail at the slow corner
(18.9 mV at 0.63 V), counted from the engine's M9 pins. The lane takes 1% from
its M6 pins to its cells and the top 2% from its M9 pins to the lanes' pins. The
chip's own drop up to the engine's pins comes on top of that budget. The
analysis takes each of the 32 SRAMs at 3 mW (96 mW an engine). The engine's
total power is not known yet.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - notes
   * - GDS
     -
     - the routed engine, with the lane's layout and the kit's cells merged
       in
   * - LEF
     -
     - abstract of the routed engine, signal pins on M4, M6 and M7, supply
       pins on M9
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - timing model of the routed engine, one corner a session
   * - netlist
     -
     - Verilog of the engine and of the lane, scan-stitched, without tap
       cells
   * - SPEF
     -
     - parasitics of the engine and of the lane, extracted from the routed
       layouts
   * - SDC
     - func, shift
     - ``constraints/smj_engine.sdc``, ``constraints/smj_engine_shift.sdc``
   * - chain files
     -
     - order and inversion of every chain, for each level

Every stream, result and AXI4-Lite port is registered in the top, so no arc of
those ports in the engine's Liberty passes through a lane or an SRAM. The scan
ports of the lane chains run straight to the lanes. Paths inside the lanes that pass through an SRAM are
timed on the SRAM's typical-only model with a 10% derate, so their slack at
every corner is an estimate. Timing models are written from constraints without
the driving cells, since a driving cell on the clock port would be counted into
every arc.

At this revision the Makefile writes the lane's LEF and its Liberty at the three
corners from the placed lane, for the engine's own flow. It has no hand-off
target yet, and no view of the routed engine exists.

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

