Sort-merge join engine plan
===========================

The engine (``smj_engine``) joins two key-sorted record streams in each of
eight lanes and merges the lanes' results onto two 192-bit result streams. It
is built in ASAP7 for 900 MHz as two hardened levels. The lane (``smj_lane``)
is laid out once and placed eight times. The engine top holds the lanes, a
register slice for each of the sixteen fabric streams, the result merge and the
AXI4-Lite configuration port. Everything seen at the ports and registers is
specified in the interface specification, the hand-off of a group buffer bank
between its owners in the group buffer bank protocol, and the timing of both
levels in the timing constraints. This document describes the design as it is
built, with its floorplan and clocking, and says where it differs from the
architecture as first planned.

Data flow
---------

Each lane takes an outer and an inner stream of 128-bit records (64-bit key,
64-bit row ID), sorted by key. A stream slice in the top registers each stream
beside the lane's pins. In the lane, the inner records of one key are written
as a group into one of two SRAM banks. The head of the outer stream is compared
with the key of the oldest stored group, and each outer record of that key
replays the group from its bank, giving one tuple a cycle. The next group loads
into the other bank meanwhile. Tuples and the end beat of each join pass through
the lane's result FIFO to a transit slice at the merge. Lanes 0 to 3 are merged
onto ``res0`` and lanes 4 to 7 onto ``res1``, each by round robin, and leave
through an output slice at the east edge.

Configuration comes in on ``cfg_clk`` through the AXI4-Lite slave. The
configuration registers drive each lane's join type, command pulses and shadow
counter access, and read back each lane's status and shadow words.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - registers
   * - ``core_clk``
     - ``clk``
     - 1.111 ns
     - lanes, stream slices, merge, reset fan-out, command edge detectors
   * - ``cfg_clk``
     - ``cfg_clk``
     - 2.222 ns
     - AXI4-Lite slave and configuration registers
   * - ``scan_clk``
     - ``clk``, shift mode
     - 10 ns
     - every scan flop

``cfg_clk`` is ``clk`` divided by two in the chip's clock generator and is a
port of the engine, so both clocks run during either reset. The two clocks are
related, every path between them is timed, and no synchronizer stands between
them. The clock multiplexer ``clock_mux`` is built from two kit cells
(``INVx1_ASAP7_75t_L`` and ``AO22x1_ASAP7_75t_L``) so that synthesis cannot add
a term that passes both clocks. In ``test_mode`` it puts ``clk`` on the
configuration registers.

Each reset is synchronized on both edges by two plain registers of its own
clock in ``reset_sync``, so every register behind it sees a synchronous reset.
``test_mode`` bypasses both synchronizers. The synchronized core reset fans out
through registers placed near the logic that they reset: one for each lane,
which drives the lane's ``rst_n`` pin, one for each lane's pair of stream
slices, one for the merge and one for the command edge detectors. Every register
that needs a reset takes it synchronously, because the ASAP7 scan flop has no
reset pin.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - ``core_clk``
     - 8 ``clk`` cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` cycles
   * - lane ``rst_n``
     - ``core_clk``, synchronous
     - 2 ``clk`` cycles

The core reset reaches a lane's ``rst_n`` pin four ``clk`` edges after
``rst_n`` falls at the port, through the two synchronizer stages, a hold
register and the fan-out register, and leaves it three edges after ``rst_n``
rises. The fan-out enters reset a cycle after the synchronizer, so that the
AXI4-Lite slave, which reads the synchronizer, takes no access to a core-domain
register from the first cycle in which any core register is in reset. The minimum of 8 cycles covers that path, the lane's own two cycles
and a cycle that an asynchronous edge can lose in the synchronizer, with margin.
The configuration reset has the two synchronizer stages alone. What a reset of
one domain alone does at the ports is given in the interface specification,
section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks timed
   * - func
     - 0
     - 0
     - ``core_clk``, ``cfg_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``

In shift mode ``test_mode`` also holds the chip enables of the SRAMs low, so
that shifting leaves their contents alone. No capture mode is constrained.

Lane
----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - registers
   * - ``lane_input`` (two)
     - skid entry and head register of each input stream, registered
       ``tready``
     - 528
   * - ``lane_compare``
     - 64-bit three-way compare, the advance decision and the join state
     - 7
   * - ``group_loader``
     - bank states, bank key and first-record registers, group counts, the
       key of the oldest group, the overflow check
     - 345
   * - ``group_replayer``
     - replay state, SRAM read address and the port of each bank
     - 20
   * - ``sram_256x64`` (four)
     - wrapper of ``fakeram_256x64``, chip enable held low in ``test_mode``
     -
   * - ``lane_emitter``
     - tuple register
     - 195
   * - ``result_fifo``
     - result FIFO, whose head register drives the result pins
     - 1,566
   * - ``lane_counters``
     - three 48-bit counters, their shadows, the shadow read register
     - 323

The register counts are those of the RTL at a FIFO depth of 8, and add up to
the 2,984 registers of the lane's synthesis in run lane-place-1. At the chosen
depth of 10 the FIFO holds 1,955 and the lane 3,373 (run lane-route-1).

Heads
~~~~~

Each input stream has a head register and one skid entry behind it. ``tready``
is a register that is high only while the skid entry is empty, so a beat taken
while the head is busy always finds the entry free. A beat with ``tuser`` and
without ``tlast`` is taken and dropped at the port. The engine's input slices
drop such a beat themselves once the lane has taken a beat of its join, unless
the lane is halted, so that it leaves the lane's head no empty cycle. A slice
stores every beat from the end of a join until the lane takes the first beat of
the next, so that those beats count in its two entries. A beat with ``tuser`` and
``tlast`` reaches the head as an end marker without a record. After a side's
``tlast`` beat has been taken, that input stays closed until the end beat of the
join is issued. A halt drops ``tready`` in the cycle after it is detected, and
the skid entry takes a beat that arrives in that cycle.
The skid entry is clock-gated on the beat taken.

Banks and loader
~~~~~~~~~~~~~~~~

A bank is two SRAMs of 256 words, one holding the keys and one the row IDs of
a group. Its state (free, loading, full), key, first row ID and record count are
registers of ``group_loader``. Both banks are written from the inner head, so
one set of registers feeds the data pins of all four SRAMs. The loader starts a
group in a free bank, appends records of the same key and completes the group
on a record of another key or on the inner end. A bank that the oldest group
retires in this cycle counts as free, so runs of unmatched inner keys are taken
at one a cycle. The key of the oldest group is held in its own register
(``group_key``), which the compare reads instead of the bank's key. The bank
key registers take the inner head's key in every cycle in which the bank could
take a new group, without waiting for the decision.

When the 257th record of one key reaches the inner head before the outer side
has ended, the loader raises the halt. After the outer side has ended, every
group retires and the inner records are taken and dropped at one a cycle. The
states and messages of the hand-off, with the decisions that the models forced,
are in the group buffer bank protocol.

Compare and the one-cycle decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle in which the result FIFO has a place, the lane is not halted and
no replay runs, the compare makes one decision on the outer head against
``group_key``. The outer record is unmatched (key below the group, or no group
after the inner end), matched (key equal), or passes the group, which then
retires if it is complete or if the inner head completes it in this cycle. In
the second case the outer record is also decided against the inner head, and it
is unmatched in the same cycle if its key is below the inner head's or the inner
side ends there. The join ends when both sides have ended. The
decision drives the pops of both heads, the loader's start in the retiring
bank, the SRAM enables and the emitter.

The decision must finish in one cycle, because the next decision compares the
head that this one pops, and a pipelined compare would have to decide before
knowing which head advances. The cone from the two 64-bit keys through the
compare to the head loads, the loader's start and the SRAM enables is where SLVT
cells were planned. The flow allows SLVT only in setup repair, which swaps the
cells of failing paths, and then returns the SLVT cells with the most slack to
LVT until the share is within 28%. The first lane placement (run lane-place-1)
met setup at the slow corner with 85.8 ps of slack on ideal clocks, its worst
path in the 48-bit counter increment, and the routed lane signed off with
95.2 ps (run lane-full-6), so no cell was swapped and the lane has no SLVT.
Paths through the SRAMs are timed on their
typical-only model with a 10% derate, so their slack is an estimate.

Replay
~~~~~~

A matched outer record in an inner or left outer join gives tuple 0 from the
bank's first-record register in the cycle of the decision. While idle, the
replayer reads index 1 of a full oldest group whenever an outer record waits, so
that tuple 1 follows from the SRAM without the compare on the read path. Each
later tuple comes from the read of the cycle before, and the outer record pops
with the last tuple. A replay stalled on the FIFO reads its index again, because
the SRAM output is unknown after a cycle without a read. An outer record that
meets a group still loading first replays the records already written, while
the loader waits, and then joins each further inner record as it is written
(the live join). Semi and anti joins decide from the compare alone and never
replay.

Emitter and result FIFO
~~~~~~~~~~~~~~~~~~~~~~~

The emitter registers one tuple or end beat a cycle. Its data fields load in
every cycle from sources chosen by the replay state alone, and the flag and end
beat clear the fields on the way out, so the 192-bit register stays off the
decision path. The result FIFO holds ``RESULT_FIFO_DEPTH`` beats, the head
register included, and a beat goes straight to the head when nothing is stored.
The place that the compare needs is a register computed from the FIFO count,
the head and the emitter's beat, so no port handshake reaches the decision.
Each storage entry and the head are clock-gated.

Counters and halt
~~~~~~~~~~~~~~~~~

The match, outer and inner counters count at the lane (outer and inner when a
record is taken, match when a matched outer record pops). Each has a shadow,
which the top reads and writes one 32-bit word at a time over ``cfg_select``,
``cfg_write``, ``cfg_write_data`` and ``stat_data``. ``stat_data`` returns the selected word two
cycles after ``cfg_select``. The shadows are clock-gated, and their gate opens
during reset so that they clear. The commands act as the interface
specification, section Counters, requires.

The halt register stops both inputs and every further decision. Tuples already
queued still leave. ``stat_overflow`` is the halt register. The interface
specification, section Group buffer and overflow halt, requires ``CLEAR_HALT`` to
drain the rest of the halted join and then queue its end beat, and the RTL
does so. ``CLEAR_HALT`` on a halted lane clears the halt and frees both banks.
Each side that has not ended then takes and drops its beats, those already in
the lane first, up to its ``tlast`` beat, and the end beat follows.

Engine top
----------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - registers
   * - ``stream_slice`` (sixteen)
     - two-entry register slice with registered ``tready``, one for each
       fabric stream, and a flag of the lane's open join
     - 4,224
   * - ``result_merge``
     - a two-entry transit slice for each lane at the merge, a round-robin
       grant and a merge register for each port, and a two-entry output
       slice for each port at the east edge
     - 4,316
   * - ``axil_slave``
     - one AXI4-Lite access at a time, write first, address and data in
       either order, accesses to core-domain registers held during a core reset
     - 79
   * - ``engine_regs``
     - address decode, ``CONFIG`` registers, command levels in the
       configuration domain and their edge detectors in the core domain,
       shadow access
     - 208
   * - core reset fan-out
     - a hold register, and one register for each lane, for each lane's stream
       slices, for the merge and for the edge detectors
     - 19
   * - ``reset_sync`` (two), ``clock_mux``
     - reset synchronizers and the configuration clock multiplexer
     - 4

The top has 8,850 registers by count of the RTL, 8,846 of them on scan chains.
Each port's grant is formed from the requests alone, starting after the last
lane served. The merge sets bit 3 of ``res*_tuser`` from the port and bits 2 and
1 from the lane within it, which together give the lane number.

A command is written as a level in the configuration domain for one
``cfg_clk`` cycle and becomes a one-cycle pulse at the lane through the edge
detectors. A shadow access sets ``cfg_select``, waits one ``cfg_clk`` cycle and
takes ``stat_data`` on the next. A shadow write merges the strobed bytes into
the word read back and then pulses ``cfg_write``. The response follows one
``cfg_clk`` cycle after any pulse, so the lane has acted before the master can
issue its next access.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - register
     - level
     - cycles
   * - fabric stream slice head, beside the lane's pins
     - top
     - 1
   * - lane input head (the skid entry is bypassed)
     - lane
     - 1
   * - emitter, after the compare decision
     - lane
     - 1
   * - result FIFO head at the lane's pins
     - lane
     - 1
   * - transit slice head at the merge
     - top
     - 1
   * - merge register
     - top
     - 1
   * - output slice head at the east edge
     - top
     - 1
   * - total, of the 10 allowed
     -
     - 7

The table counts a tuple decided in the cycle in which its last deciding record
reaches the lane's head. In one cycle the compare retires every group below the
outer key that is full or closes in that cycle, both banks together, and
decides the outer record against what follows them. That is the newer group's
key, or the inner head, which opens a group in the same cycle, or the end of
the inner side. A match on the opening head takes tuple 0 from the head and goes
on as a live join. A match on the newer of two stored groups waits one cycle,
because a replay reads the oldest group's registers. Every inner record is
still grouped, so the overflow halt sees each one. The arrangements below add
cycles to the 7 of the table.

.. list-table::
   :header-rows: 1

   * - arrangement ahead of the deciding record
     - added cycles
     - latency
   * - nothing
     - 0
     - 7
   * - the outer record matches the newer of two stored groups
     - 1
     - 8
   * - three outer records that give no tuple wait for the same inner record
     - 3
     - 10
   * - two stored groups and four queued inner records below an outer record
       taken last
     - 3
     - 10
   * - three outer records ahead each match a stored newer group, in an anti
       join
     - 3
     - 10

The lane's input and the fabric slice hold at most three outer records ahead of
a tuple's own record. The loader takes one inner record a cycle, so the last of
four queued inner records reaches the head three cycles after the outer record.
The bench figure ``lane_latency_cycles`` measures the latency, and its latency
run searches these arrangements.

A lane takes at least one record or issues one tuple in each cycle. Every
decision cycle pops an outer record, retires one or two groups or issues tuple 0
of a replay, and the
loader takes an inner record in the same cycle whenever it has a bank for it, a
retiring one included. A replay of n records gives n tuples in n cycles, since tuple 0 comes
from the first-record register and tuple 1 from the read made before the match.
The FIFO's place register counts the emitter's beat, so with the result port
always ready a depth of 4 keeps one beat a cycle. The stream, transit and output
slices pass one beat a cycle with a registered ``tready``. Each result port
therefore gives one tuple a cycle while any of its four lanes holds one, and the
engine two a cycle with a busy lane on each port. The bench bounds are at least
995 records and 995 tuples per 1,000 cycles for a lane and 1,995 tuples for the
engine.

Floorplan
---------

Size
~~~~

The planned size is 13,000 placed cells for the lane and about 161,000 for the
engine, eight lanes and the top. The first estimate was 22,000 cells a lane
and 190,000 an engine. The flops came out close to that estimate, but the
lane's logic maps to about a quarter of the 19,000 other cells that it
assumed. Nothing is padded to reach the first estimate and nothing is cut. The
lane is measured at the chosen result FIFO depth of 10, the largest of the
accepted range.

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - planned
     - measured
     - run
   * - lane cells after synthesis
     -
     -
     - 8,767
     - signoff-clean-6
   * - lane flops
     -
     -
     - 3,373
     - signoff-clean-6
   * - lane placed cells
     - about 22,000
     - 13,000
     - 11,614
     - signoff-clean-6
   * - top cells after synthesis
     - about 14,000
     -
     - 22,198
     - signoff-clean-6
   * - top flops
     -
     -
     - 8,850
     - signoff-clean-6
   * - top placed cells
     -
     - about 59,000
     - 50,614
     - signoff-clean-6
   * - engine placed cells
     - about 190,000
     - about 161,000
     - 143,526 (8 x 11,614 + 50,614)
     - signoff-clean-6

Placed cells are the standard cells of the routed layout, with the repeaters,
clock buffers and hold buffers of the layout flow, and without taps, fill and
macros. The top's flops are all in the stream slices, the merge and the
registers, and its placed cells are mostly the repeaters and hold buffers
of its long wires and fabric inputs. ``make cell-breakdown`` counts each
level's placed cells by kind from its routed layout.

The locked cell figure of the lane (``cells`` in its locked limits) is 26,000,
twice its planned size, because synthesis settings alone move the count by
about half. The top's stays at 28,000.

The lane's first placement (run lane-place-1, at a FIFO depth of 8) gave the
figures from which its outline below was derived. Its cell count of 9,350
excludes taps and SRAMs and includes the buffers of placement repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - lane-place-1
   * - flops
     - about 3,000
     - 2,984
   * - other cells at synthesis
     - about 19,000
     - 5,046
   * - cell area, flops counted as scan flops
     - near 2,800 um2
     - 1,587.9 um2
   * - SRAM area, four 16.72 by 42.0 um macros
     - 2,810 um2
     - 2,809.0 um2
   * - core
     - about 148 by 74 um
     - 132.30 by 63.99 um
   * - die
     -
     - 136.62 by 68.31 um

Lane outline
~~~~~~~~~~~~

The floorplan script sums the cell area of the scan-inserted netlist and the
SRAMs and divides by the starting utilization of 52%. That gives a core of
(1,587.9 + 2,809.0) / 0.52 = 8,455.6 um2. The die is exactly twice as wide as
high, so its height H solves (2H - 2m)(H - 2m) = 8,455.6 with the core margin
m = 2.16 um, which gives H = 68.27 um. The margin is the least common multiple
of the row height (0.27 um) and the M4 pitch (0.048 um), so the SRAMs' M4 pins
land on tracks. The core height is then rounded up to 237 rows, 63.99 um, and
the die is 136.62 by 68.31 um with a core of 132.30 by 63.99 um. The starting
utilization is 51.9%, and 54.0% after placement repair.

At the FIFO depth of 10 the netlist has 1,765.0 um2 of cells, and the same
steps give a core of 135.00 by 65.34 um and a die of 139.32 by 69.66 um
(9,705 um2, run lane-full-7). That outline is frozen for B0 and locked as a
goal of at most 9,706 um2 of die area. The flow keeps its 242 rows. The mended
RTL's netlist has 1,788.2 um2 of cells, which the same steps would give 243
rows, and fills the frozen core to 52.1% at the start.

SRAM banks
~~~~~~~~~~

The banks sit along the south edge, flush with the core, bank A in the west
half and bank B in the east half. The table gives the placement of run
lane-place-1. Each is a pair of SRAMs with a 12.96 um
channel between them. The key SRAM is mirrored (``MY``) and the row ID SRAM is
not (``R0``), so both pin edges face the channel. The 278 signal pins of a bank
leave the channel northwards on M3 and M5, whose 48 tracks per um need 11.6 um
at half use, and the channel is rounded up from that.

.. list-table::
   :header-rows: 1

   * - SRAM
     - x of the west edge
     - orientation
   * - ``u_bank_a_key``
     - 12.042 um
     - ``MY``
   * - ``u_bank_a_row``
     - 41.722 um
     - ``R0``
   * - ``u_bank_b_key``
     - 78.192 um
     - ``MY``
   * - ``u_bank_b_row``
     - 107.872 um
     - ``R0``

Each bank is first centered in its half of the core width (bank width
2 x 16.72 + 12.96 = 46.40 um) and then moved to the nearest place where its
channel lies midway between two pairs of M5 straps. A channel half a strap
step off that pattern lost one full-height VDD strap to the SRAM halo and gave
1.75% of VDD drop in run lane-route-1. In run lane-route-2 the west SRAMs of
the banks stand at x = 15.228 and 80.028 um of the die. A 1.08 um halo (four rows) keeps cells clear of
each SRAM. Above the SRAMs, 22 um of rows hold the compare, emitter, FIFO,
counters and heads below the pin edge.

The channel was planned to hold each bank's address and data registers. No
register feeds one bank alone, because the data pins of all four SRAMs are
driven from the inner head and the read address from one replay index, so the
channels hold only wires.

Lane pins
~~~~~~~~~

All 547 signal pins and the clock are on the north edge, alternating between M3
and M5 and each snapped to its own layer's tracks. They run from 2.16 um inside
the west core corner to 2.16 um inside the east one, 130.68 um for 548 slots in
the built lane, so adjacent pins are 0.239 um apart and pins on one layer
0.478 um apart (run lane-full-7). The clock
takes the middle slot, where the top's clock tree reaches the lane from the
spine.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - ports
     - pins
   * - outer input
     - ``outer_tdata``, ``outer_tvalid``, ``outer_tlast``, ``outer_tuser``,
       ``outer_tready``
     - 132
   * - inner input
     - ``inner_*``, as outer
     - 132
   * - configuration
     - ``rst_n``, ``cfg_join_type``, ``cfg_command``, ``cfg_select``,
       ``cfg_write``, ``cfg_write_data``
     - 43
   * - status
     - ``stat_data``, ``stat_busy``, ``stat_overflow``
     - 34
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 10
   * - results
     - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tuser``,
       ``res_tready``
     - 196

The results are at the east end, nearest the merge. The plan counted about 470
stream pins and about 40 others at 0.3 um. The stream pins came out at 460, and
the configuration, status and test pins at 87 because of the shadow access
ports.

Lane routing and the M6 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane routes signals on M2 to M6 and reaches the cells' M1 pins by vias
alone, because a router jog on M1 over a pin breaks the rule that the M1
around a V0 cut be exactly as wide as the cut (run lane-full-4). The M6 tracks
whose index is 0 or 2 in every five are blocked for the lane in the bands
between the M6 supply strap pairs, stopping 0.192 um short of each pair, and
the same track indices repeat over the die so that the top's buses run straight
across the lane. The six strap pairs, 1.184 um wide at a 10.8 um pitch, leave 7
bands. In run lane-route-3 that reserves 373 of the 1,088 M6 tracks (34.3%),
above the plan's third of all the lane's M6 tracks. Every third track in the
bands, as in lane-full-7, gave 309 (28.4%).
The lane's abstract leaves the reserved tracks open and obstructs each other M6
track with a thin shape, so the top's wires on the reserved tracks need only
the narrow spacing.

Engine outline
~~~~~~~~~~~~~~

The lanes sit in two rows of four. Lanes 0 to 3 are in the upper row, mirrored
about the x axis (``MX``), and lanes 4 to 7 in the lower row (``R0``), so every
pin edge faces the spine between the rows. The figures below follow from the
floorplan script and the lane's size, and were the plan before the engine's
first run. The built outline follows the table.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - lane step
     - lane width plus at most 10 um, rounded down to 0.144 um (the least
       common multiple of the M3 and M5 pitches)
     - 146.592 um
   * - channel between lanes
     - 146.592 - 136.62
     - 9.972 um
   * - west column
     - configuration, clock multiplexer and reset synchronizers
     - 20 um
   * - east column
     - output slices
     - 15 um
   * - spine
     - track demand, below, rounded to the M6 grid
     - 47.22 um
   * - core
     - the west column, four lane steps less one channel and the east column,
       by two lanes and the spine rounded up to rows
     - 611.496 by 183.870 um
   * - die
     - the core and a 1.08 um margin
     - 613.656 by 186.030 um

The spine carries six result buses of 196 wires and the configuration and
status wires west of lanes 3 and 7, where the demand is highest. The script
takes 80 configuration and status wires, as planned, for 1,256 in all. Half of
the spine's M4 and M6 tracks are left to its own cells, which gives 0.5 x
(1/0.048 + 1/0.064) = 18.23 tracks per um, and a third of the lanes' M6 tracks
over both rows counts as free, 712 tracks. At 80% use the spine needs (1,256 /
0.8 - 712) / 18.23 = 47.09 um.

Two figures of the built lane made that spine tight. The lane of lane-full-7
reserved 309 M6 tracks, so both rows gave 618. The ports also give more wires at that cut than
planned: 50 for each of lanes 3 and 7 (join type, command, write pulse, status
word, busy, overflow, reset and scan data) and 37 shared ones (select, write
data, ``scan_en``, ``test_mode``), 137 in all. With 1,313 wires on 1,469 tracks
the use is 89%. The engine's first global route decides whether the spine must
grow.

As built, the spine is 75.048 um high and the channels 9.864 um wide, which
gives a die of 624.132 by 216.540 um (135,150 um2, run engine-full-2). With a
spine of 47 or 59 um the buses past lanes 3 and 7 fell to M2 and the global
route overflowed, or detailed routing stalled near 950 markers (run
engine-full-1). That outline served releases 1.0 and 1.1, frozen for B0 and
locked as a goal of at most 135,150 um2 of die area.

For release 2.0 the result buses of the lanes farthest from the merge leave
the spine for the lanes' reserved M6 tracks. Each row moves 298 wires, four
fifths of a lane's 373 reserved tracks: all 195 outputs of lane 0 (lane 4) and
103 of lane 1 (lane 5). They climb on M7 from a buffer under each pin, cross
the lanes on M6 with a repeater in every channel, and come down on M7 over
lane 3 (lane 7) to a buffer above the merge. The flow writes their global
routes itself, since the router counts fewer reserved tracks than the abstract
leaves and sent the wires round through the spine. The spine is then sized at
six cuts, at the channels west of lanes 1 to 3 and amid their stream slices,
each keeping the wires per micron that the global route of engine-route-1
carried there. The binding cut is amid the stream slices of lanes 1 and 5,
where 800 of 1,190 wires stay, which gives a spine of 50.472 um and a die of
624.132 by 191.970 um (119,815 um2, run engine-area-6). This is the flow's
outline from release 2.0 on. Release 1.1's outline, with every result bus in
the spine, builds from its own commit, 09c2edf.

The drop to the landing buffer carries more capacitance a micron on M7 over
the merge's lane than the run on M6, about 0.23 against 0.13 fF in the
sign-off's extraction. The landing buffers therefore spread from 24 um west of
that lane's configuration pins to the end of its result pins, the wires on the
tracks farthest from the spine landing furthest west, which keeps every last
piece under 24.5 fF (run engine-area-9).

Each lane's stream slices are placed in the spine beside its input pins, and
the transit slices and merge of each port under the result pins of lanes 3 and
7. The output slices are in the east column beside their port's pins, and the
configuration in the west column. Soft blockages keep the top's logic out of
the channels, which are left to repeaters. Cells piled up to 80% in 2 um
columns of the spine at each lane's first pins, where the result buses, the
channels' repeaters and the stream slices meet, and the router left its shorts
there (run engine-full-1). Global placement therefore keeps each pin corner
under 30% density by a partial blockage, every cell has a free site on either
side, and the target density is 0.35.

Engine pins
~~~~~~~~~~~

Each lane's fabric stream ports are on the die edge straight above (lanes 0 to
3) or below (lanes 4 to 7) its own stream pins, in their order, on M7. Their
wires cross the lane on M7 alone and are not buffered, since a buffer above a
lane could only be legalized into a channel. ``res0`` leaves the upper half of
the east edge and ``res1`` the lower half. AXI4-Lite, both clocks, both resets
and the test ports enter on the west edge. East and west pins are on M4 and
M6.

Repeaters over the lanes
~~~~~~~~~~~~~~~~~~~~~~~~

A wire over a lane can be repeated only in a channel, one lane step (146.6 um)
apart. A ``BUFx8_ASAP7_75t_L`` driving 146.6 um of M6 to the next one gives
82 ps at its input and 72 ps a stage at the slow corner, by the platform's M6
resistance and capacitance without vias or coupling. That is under the B0 limit
of 110 ps. A ``BUFx4_ASAP7_75t_L`` gives 113 ps, so the repeaters over lanes are
``BUFx8`` or larger. These are planning estimates.

As built, a lane step is 149.184 um. A moved wire's repeater in each channel
is a ``BUFx16f_ASAP7_75t_L``, since from a ``BUFx12f`` half of the far ends
reached 110 to 120 ps with a moved wire on each side. The buffers in the
spine, under each lane pin and above the merge, are ``BUFx12f_ASAP7_75t_L``.
All are placed by script, fixed and kept out of repair (run engine-area-6).

Power
-----

The engine has one supply, ``VDD`` and ``VSS``. The static drop is at most 3%
per rail at the slow corner (18.9 mV at 0.63 V), with each SRAM taken at 3 mW.
Because the drops of the two levels add, 1% (6.3 mV) is the lane's, from its M6
pins to its cells, and 2% (12.6 mV) the top's, from its M9 pins to the lanes'
M6 pins. Each share is the drop limit in its level's locked limits. The
engine's analysis takes each lane's power from the lane's own run.
The SRAMs draw 12 mW a lane and 96 mW an engine at that figure.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width
     - pitch
   * - lane
     - M1
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - lane
     - M5
     - VDD and VSS straps over the core, 0.072 um apart
     - 0.12 um
     - 5.4 um
   * - lane
     - M5
     - straps across the SRAMs' M4 supply bars
     - 0.12 um
     - 2.16 um
   * - lane
     - M6
     - VDD and VSS straps, 0.096 um apart, which are the lane's supply pins
     - 0.544 um
     - 10.8 um
   * - top
     - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - top
     - M7
     - straps over the spine and the columns
     - 0.544 um
     - 10.8 um
   * - top
     - M7
     - VDD and VSS strap pairs over each lane, 0.256 um apart, one pair over
       the lane's middle, landing on its M6 pins
     - 0.544 um
     - 10.8 um
   * - top
     - M8
     - straps
     - 1.6 um
     - 8.64 um
   * - top
     - M9
     - straps, which are the engine's supply pins
     - 1.6 um
     - 8.64 um

The lane's M1 rails are doubled by M2 rails that follow them, and the M2
rails join the M5 straps. Stacks straight from M1 to M5 left V1 cuts without
the M2 end cap that the deck wants next to the cells' own V1 cuts (27 V1.S.3
markers in run lane-route-1, none in lane-route-2). The top's rails join its M7
straps directly, because M4 to M6 in the spine are kept for the buses along it.
These stacks keep M3 to M6 at their least width, so that a column of them leaves
the vertical tracks to the lanes' pins. Every V6 cut, in the stacks and onto the
lanes' pins, uses a 0.078 um pitch and the V8 cuts a 0.114 um pitch, because the
default pitches break the deck's spacing (47,012 V6 markers in run
engine-full-1). The platform gives M8 and M9 no resistance, so the engine's drop
estimate in the flow sets them from the extraction rules.

The drop analysis draws each lane's current at the middle of each of its M6
supply pins. With the top's M7 straps at fixed places, that middle lay up to
5.4 um along the pin from the nearest strap, and the top's drop was 2.43% on
VDD and 2.54% on VSS (run engine-full-1). The lane-relative strap pairs put a
VDD and a VSS strap over every lane's middle. The drops of both levels are in
the runs table.

Test and clock gating
---------------------

Every register except the four synchronizer stages is a scan flop on a chain.
Synthesis maps every flop to ``DFFHQN``, and the floorplan script swaps each for
its ``SDFH`` twin, which has the same clock, data and ``QN`` pins. Chains are
stitched after the first global placement of their level, at most 1,000 flops
each. In the lane each chain takes a vertical strip, west to east, and runs down
its west half and back up its east half, so that both ends lie near the north
pins. ``SDFH`` has only ``QN``, so every flop inverts the chain once, and the
stitching writes each flop's position and inversion from ``scan_in`` to a chain
file. At both levels, each chain is stitched again once the clock tree is
built, leaf by leaf of the tree, with the same flops and the same last flop. A hop
between two leaves is a hold miss in shift mode of about the derated skew
between them, and the first stitching by place left 5,597 hold buffers on scan
hops (run engine-full-2), against 602 after (run engine-full-4). Setup repair
also padded hold with plain buffers on the first tree, before the tree and the
chains were built again. Those buffers are now taken out before hold repair,
and the top's hold buffers fell from 7.80% to 5.97% of its cell area (run
engine-route-1). In the lane, the second stitching took the 1.0 GHz grade's
hold buffers from 8.03% to 3.36% of its cell area on the mended RTL (runs
mend-1 and mend-2).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - flops a chain
     - ports
   * - lane
     - 4
     - 3,373
     - 841 to 844, run signoff-clean-6
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - top
     - 12
     - 8,846
     - 728 to 738, run signoff-clean-6
     - bits 43 to 32
   * - engine
     - 44
     - 35,830
     -
     - ``scan_in[43:0]``, ``scan_out[43:0]``

Lane ``k`` takes bits ``4k+3`` to ``4k`` of the engine's scan ports. The
synchronizers are on no chain. A chain of odd length gives its ``scan_in``
back inverted at ``scan_out``, because the scan flops have only an inverting
output. The scan shift simulation (``make scan-shift``) traces every chain in
each level's final netlist and shifts a random pattern through it in shift
mode. It fails on a broken, swapped or wrongly inverted chain, and on any scan
flop that is on no chain (``make scan-shift-selftest`` shows it failing on
three such faults). Every clock gate is a kit ICG cell behind the
``clock_gate`` wrapper (``ICGx1_ASAP7_75t_L`` in the lane and
``ICGx4_ASAP7_75t_L`` in the top), with ``scan_en`` on its test enable, so every
gate is open while shifting.

.. list-table:: Clock gates in runs lane-full-7 and engine-full-4
   :header-rows: 1

   * - level
     - clock gates
     - what they gate
   * - lane
     - 17
     - two skid entries, two sets of bank key and first-record registers,
       nine FIFO entries and the FIFO head, three shadows
   * - top
     - 54
     - head and skid entry of each of the 26 slices, the two merge registers
   * - engine
     - 190
     -

Sign-off levels and the B0 revision
-----------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - locked limits
   * - lane
     - ``signoff/smj_lane.toml``
     - ``signoff/smj_lane.limits.toml``
   * - engine
     - ``signoff/smj_engine.toml``
     - ``signoff/smj_engine.limits.toml``

A0 is signed off on its own limits: 5 ps hold uncertainty and 150 ps data
transition. Its flow is to repair to the B0 transition of 110 ps and keep a
10 ps hold margin, because whole groups of uniform paths (stream bits into the
lanes, results into the transit slices, SRAM inputs) would otherwise move
together past the B0 change limit. The top keeps a 15 ps hold margin, since the
sign-off read its fabric inputs about 12 ps worse than the flow did. The B0
readiness check runs on every routed A0 database.

The B0 revision is an ECO on the routed A0 database of each level. The clock
tree, SRAMs, pins, power grid, outline and RTL are frozen. At most 4% of each
level's cells may be added, resized or moved, which is 520 cells of the lane
(run lane-route-3) and 2,229 of the top (run engine-route-1), and setup WNS stays
non-negative. One script per
level makes the change, its netlist is proved equivalent to the A0 netlist, and
it is signed off again on the B0 limits (10 ps hold uncertainty, 110 ps data
transition) through a variant of each configuration with a ``[frozen]`` table.

Both levels' flows repair to the 110 ps transition target and the hold
margins above, so the ECO of each level (``eco/``) found nothing to change on
the layouts of lane-route-3 and engine-route-1, and the B0 layouts equal the A0
layouts (runs lane-b0-1 and engine-b0-1).

Release 3.0: a 1.0 GHz grade
----------------------------

The grade runs the core clock at 1.000 GHz and the configuration clock at
500 MHz, for fabric that runs HBM3E at 8.0 Gb/s per pin. It is a new layout of
both levels in release 2.0's outlines, with the same lane abstract, SRAM
places, power grid, lane rows, spine and result-bus plan, so the chip's
floorplan takes either grade unchanged. It is closed on B0's hold and
transition rules from the start and has no ECO revision. The RTL is the same
as release 2.0's.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - locked limits
     - functional constraints
   * - lane
     - ``signoff/smj_lane_1ghz.toml``
     - ``signoff/smj_lane_1ghz.limits.toml``
     - ``constraints/smj_lane_1ghz.sdc``
   * - engine
     - ``signoff/smj_engine_1ghz.toml``
     - ``signoff/smj_engine_1ghz.limits.toml``
     - ``constraints/smj_engine_1ghz.sdc``

Shift mode takes B0's constraints. The engine's port budgets keep their share
of the period, 450 ps for the fabric streams, 500 ps for the result ports and
0.9 ns for AXI4-Lite. The lane's budgets, maximum and minimum, come from the
top's measured time at each lane pin group at 1.0 ns, as the constraints
document derives them in its section 1.0 GHz grade, and the top keeps them.

The same flow builds the grade in folders of its own (``GRADE=1ghz``, or a
target name ending in ``-1ghz``). The grade differs from release 2.0 in these
steps.

.. list-table::
   :header-rows: 1

   * - step
     - release 2.0
     - 1.0 GHz grade
   * - read data and write merge registers, with the status multiplexer
     - at the west end with the configuration registers
     - in the spine under the configuration and status pins of lanes 1 and 5,
       which halves the longest status wire
   * - merge regions
     - 60% full at placement
     - 52%, reaching west to the stream slices of lanes 3 and 7
   * - fabric ports' buffers
     - placed by the lanes' edges, then free
     - placed after global placement on free sites of the two spine rows by
       each lane, which the stream regions leave out, and fixed; the ready
       outputs' wires over the lanes left alone and driven by a
       ``BUFx16f_ASAP7_75t_L``
   * - lanes' clocks
     - as the tree builder leaves them
     - buffers at each lane's clock pin until its registers meet the top's
       mean at FF
   * - top's hold repair margin, fabric inputs' lead
     - 15 ps, 25 ps
     - 5 ps, 5 ps
   * - lanes in the top's repair
     - timed by their views
     - timed at the lane's budgets
   * - cells that repair legalizes at a region's edge
     - left there
     - moved to the middle of their pins, joining the region
   * - cfg_clk's tree
     - as built
     - a repeater halfway to any load over 120 um from its driver
   * - last stage of the top
     - the final reports
     - the B0 ECO's script under the grade's constraints, which mends the last
       transitions and hold ends and lays again woven moved wires
   * - lane's ports
     - a buffer where placement left none
     - that buffer kept through repair
   * - lane's hold in shift mode
     - covered by func mode's minimum budgets of 0 ps
     - repaired with every input at 0 ps, a delay cell ahead of the gates
       where all of an input's loads miss
   * - fillers in the lane
     - LVT
     - SLVT beside SLVT cells

The top's hold delay goes where the specification puts it. A fabric input
counts from the early clock of the register at the top's mean and ends at its
slice register's late clock, which the 5% derates on some 300 ps of insertion
alone set about 30 ps apart, so each fabric input takes about one delay cell
of its own. The lanes' registers are clocked at the top's mean, so the flat
timing across the hierarchy counts the fabric inputs from the same place as
the top, and the fabric lead of 5 ps covers what the two means still differ
by. Hold is repaired to 5 ps over the uncertainty, since the flow's and
sign-off's hold are the same on the same layout. The lanes' outputs are taken
at the earliest that their minimum budgets allow, and the lanes' inputs are
given at least their minimum budgets, so that delay which a lane's own
outputs held back in release 3.0 now stands in the top. Run grade-2 gives the
hold buffers by kind of end and by cause.

Both levels use SLVT only where setup repair swaps a cell on a miss, the lane
within its cap of 28%, with the cells of most slack returned to LVT, and the
top in LVT alone. The grade's lane took 384 SLVT cells (2.6%) and its top none
(run signoff-grade-2). Hold repair keeps every setup slack at zero or above, as
in release 2.0.

The static drop is judged with each SRAM at 3.4 mW, 3 mW scaled with the clock
to 3.33 mW and rounded up. On the workload at SS the engine draws 225.2 mW
with its eight lanes, 218.4 mW dynamic and 6.8 mW leakage, against 201.0 mW
in release 2.0 (run signoff-grade-2).

Differences from the first plan
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - first plan
     - built
   * - input streams
     - ``tdata``, ``tvalid``, ``tready``, ``tlast``
     - a one-bit ``tuser`` as well, which marks a beat without a record
   * - end of a join
     - ``tlast`` on both inputs
     - every join ends with one end beat, and ``tlast`` is never on a tuple
   * - resets
     - asserted asynchronously, released through a synchronizer
     - both edges synchronized, minimum lengths of 8 cycles
   * - lane configuration ports
     - ``cfg_*`` in, ``stat_*`` out, about 40 pins with test
     - ``cfg_command``, ``cfg_select``, ``cfg_write``, ``cfg_write_data``,
       writable shadows and ``LOAD_COUNTERS``, 87 pins with test
   * - scan chains
     - four a lane, as many in the top as needed
     - 44, 32 from the lanes and 12 in the top
   * - clock multiplexer
     - wrapper
     - built from kit cells
   * - ``CLEAR_HALT``
     - not stated
     - drains the rest of the halted join and then sends its end beat
   * - lane size
     - about 22,000 cells, core about 148 by 74 um
     - 13,000 placed cells planned, core 135.00 by 65.34 um
   * - engine size
     - about 190,000 cells
     - about 161,000 placed cells planned
   * - lane pins
     - about 510, about 0.3 um apart
     - 548, 0.239 um apart
   * - SLVT
     - in the compare cone
     - none at the first placement, which met setup in LVT
   * - bank channel
     - the bank's address and data registers
     - wires only, since no register feeds one bank alone
   * - SRAMs in shift mode
     -
     - chip enables held low by ``test_mode``
   * - M6 reservation
     - a third of the lane's M6 tracks
     - 373 of 1,088 (34.3%, run lane-route-3)
   * - spine
     - about 45 um
     - 75.048 um in releases 1.0 and 1.1, since narrower spines overflowed at
       global route, and 50.472 um from release 2.0, with the longest result
       buses over the lanes
   * - engine die
     - about 665 by 195 um
     - 624.132 by 216.540 um, and 624.132 by 191.970 um from release 2.0
   * - repeater spacing over lanes
     - about 158 um
     - 149.184 um, one lane step of the built die
