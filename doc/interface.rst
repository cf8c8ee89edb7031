Interface specification
=======================

The sort-merge join engine (``smj_engine``) joins two key-sorted record streams
in each of eight lanes and merges the lanes' results onto two result streams. A
lane (``smj_lane``) is a hardened partition, placed eight times. Everything that
can be seen at the ports of either level is specified here, fully enough to
verify from. Cycle counts are in ``clk`` cycles unless stated otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - period
     - notes
   * - ``clk``
     - ``core_clk``
     - 1.111 ns
     - streams, lanes, merge, counters
   * - ``cfg_clk``
     - ``cfg_clk``
     - 2.222 ns
     - AXI4-Lite and configuration registers
   * - ``clk`` in shift mode
     - ``scan_clk``
     - 10 ns
     - every scan flop

``cfg_clk`` is ``clk`` divided by two in the chip's clock generator. Each
rising edge of ``cfg_clk`` arrives with a rising edge of ``clk``. The two clocks
are related and every path between them is timed. The largest skew allowed
between the rising edges of ``clk`` and ``cfg_clk`` at the engine's ports is
25 ps in either direction, and the constraints add it to the uncertainty of
every path between the clocks.

Both resets are active low. Each is synchronized on both edges by two
registers of its own clock, so the logic only sees a synchronous reset.
Both clocks run during either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - what it clears
   * - ``rst_n``
     - ``core_clk``
     - 8 ``clk`` cycles
     - stream slices, lanes (join state, buffers, counters, shadows, halt),
       result merge, command edge detectors
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` cycles
     - AXI4-Lite slave and configuration registers

The minimum covers two synchronizer stages, the lane's registered reset and
the deepest pipeline that the reset must clear, with margin. The lane's own
``rst_n`` is synchronous and must be low for at least two ``clk`` cycles.

A reset of ``rst_n`` alone discards every record and tuple in the engine and
clears the counters, shadows and halts. The configuration registers keep their
values. While the core domain is in reset, every ``outer_tready``,
``inner_tready`` and ``res*_tvalid`` is low. ``*_tready`` rises at the earliest
after the fourth rising edge of ``clk`` that follows the rise of ``rst_n``, and
at the latest after the eighth. While the core domain is in reset, the
AXI4-Lite slave takes no access to ``LANE_STATUS`` or to a lane's ``COMMAND``,
``STATUS`` or counter words. Such an access waits at the port, is taken on the
fifth to the seventh rising edge of ``clk`` that follows the rise of ``rst_n``,
and then acts as any other. Accesses to ``ID`` and ``CONFIG`` go on during the
reset. An access to one of the core-domain registers that was taken before the
core domain entered its reset may or may not act.

A reset of ``cfg_rst_n`` alone returns the configuration registers to their
reset values and ends any AXI4-Lite transaction in progress without a
response. Lanes keep running, and a join in progress keeps the join type that
it sampled at its start. While the configuration domain is in reset,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` are low. A command or counter word write accepted before
the reset may or may not act.

In ``test_mode`` the synchronizers are bypassed, so that both resets follow
their ports directly, and the configuration registers are clocked by ``clk``.

Record and tuple formats
------------------------

.. list-table:: Input record, ``outer_tdata`` and ``inner_tdata`` of one lane
   :header-rows: 1

   * - bits
     - field
   * - 127:64
     - key, unsigned
   * - 63:0
     - row ID

.. list-table:: Result tuple, ``res*_tdata``
   :header-rows: 1

   * - bits
     - field
   * - 191:128
     - key
   * - 127:64
     - outer row ID
   * - 63:0
     - inner row ID, zero when ``tuser`` bit 0 is set

.. list-table:: ``res*_tuser``
   :header-rows: 1

   * - bits
     - level
     - meaning
   * - 0
     - lane and engine
     - the tuple has no inner record (an unmatched outer record of a left
       outer join, or any tuple of a semi or anti join)
   * - 3:1
     - engine only
     - lane number, 0 to 7

Stream protocol
---------------

All streams follow AXI4-Stream. A beat is taken in a cycle where ``tvalid``
and ``tready`` are both high. Once ``tvalid`` is high it stays high, with
stable data, until the beat is taken. Every ``tready`` that the engine or a
lane drives comes straight from a register.

Each input stream has ``tuser`` (one bit a lane). A beat with ``tuser`` set
carries no record. With ``tlast`` set it ends the stream's side of the join,
which is how a side with no records is sent. A beat with ``tuser`` set and
``tlast`` clear is taken and discarded. ``tdata`` of a beat with ``tuser`` set
is ignored.

Both inputs of a lane must be sorted by key in non-decreasing unsigned order
within a join. Equal keys may repeat on either side. If a side is not sorted,
the tuples of that join are unspecified, but the handshakes, the end beat and
the counters of records keep to this specification.

Joins
-----

A join is the records of one lane's inputs up to and including the beat with
``tlast`` on each side. The join type is sampled from the lane's ``CONFIG``
register when the lane takes the first beat of the join on either input, and
holds to the end of the join. A ``CONFIG`` write is therefore sure to apply to
a join only if it is made before any beat of that join is offered to the
engine. A write made while beats of the next join may already wait in the
engine's stream slices applies to that join or to the one after it.

.. list-table::
   :header-rows: 1

   * - ``join_type``
     - join
     - tuples for each outer record, in outer order
   * - 0
     - inner
     - one for each inner record of equal key, in inner order
   * - 1
     - left outer
     - as inner; one with ``tuser`` bit 0 set if there is none
   * - 2
     - semi
     - one with ``tuser`` bit 0 set if any inner record has an equal key
   * - 3
     - anti
     - one with ``tuser`` bit 0 set if no inner record has an equal key

A lane's tuples leave in this order, and every join ends with exactly one end
beat: ``tlast`` set, ``tdata`` zero and ``tuser`` bit 0 clear. ``tlast`` is
never set on a tuple. A join with no tuples gives the end beat alone.

After a side's ``tlast`` beat has been taken by the lane, that input of the
lane takes no beat of the next join until the end beat of the current join
has been queued in the lane's result FIFO. The engine's stream slice in front
of each lane input holds up to two beats, so at the engine's ports up to two
beats of the next join may be taken on each side before the current join's
end beat is queued. Once the outer side has ended, every remaining inner record is
taken at one a cycle and dropped unstored. Once the inner side has ended and
its last group has been used, every remaining outer record is unmatched.

Group buffer and overflow halt
------------------------------

Inner records of equal key form a group. A lane stores up to two groups, one
replaying while the next loads, of at most 256 records each. When the 257th
inner record of one key reaches the head of the inner input, the lane halts.
Both inputs then stop taking beats, no further tuple or end beat is queued, and
the lane's ``overflow`` status bit is set. Tuples already queued still leave. A
halted lane stays halted until its ``CLEAR_HALT`` command or a core reset.
``CLEAR_HALT`` clears ``overflow`` and discards the halted join's stored groups
and the records waiting in the lane. Each side that has not yet ended then
takes and drops its beats up to and including its ``tlast`` beat, at one a
cycle, without queuing tuples. The end beat of the halted join is then queued
as for any join, and the next join starts. The fabric therefore goes on sending
the halted join to its end, and needs no flush. Records taken after the outer
side has ended are not grouped and cannot cause a halt. The outer side has
ended once the lane has finished with its last outer record. Until then, the
257th record of one key halts the lane, even if no outer record can still meet
the group. ``CLEAR_HALT`` has no effect on a lane that is not halted.

Rate and latency
----------------

Without backpressure, a lane takes one record or queues one tuple in each
cycle, and the engine gives up to two tuples a cycle. Once a lane input has
taken a beat of a join, a later beat of that join with ``tuser`` set and
``tlast`` clear is discarded in the engine's stream slice and costs the lane no
cycle, unless the lane is halted. The lane's result FIFO holds
``RESULT_FIFO_DEPTH`` tuples, ten in this build (four to ten accepted).

Latency is counted for each tuple whose lane has no earlier tuple or end beat
on its way to the result port when the last record that decides the tuple is
taken at the engine's port, from the cycle in which that record is taken to the
cycle in which the tuple is valid at a result port, with the result port always
ready and no beat of another lane waiting at the merge. It is at most 10
cycles. The deciding records of a tuple are its outer record and, for a matched
tuple, its inner record, or for an unmatched tuple the first inner record with
a greater key or the inner side's ``tlast`` beat. A semi tuple is decided by
the first inner record of equal key. Because a lane's tuples leave in order,
the records that decide every earlier tuple of the lane also decide a tuple. In
particular, the tuples of a second outer record of one key follow every tuple
of the first, so they wait for the record that ends the inner group (the first
inner record with a greater key or the inner side's ``tlast`` beat). Later
tuples of one replay follow at one a cycle.

Result merge
------------

Lanes 0 to 3 send their tuples and end beats on ``res0``, and lanes 4 to 7 on
``res1``, so a lane's results keep their order and its end beat follows its
last tuple. Each result port serves its four lanes in round-robin order. A
lane with a beat waiting at the merge is granted within four grants of its
port, and up to three beats granted before it may still leave the port first.
The order between lanes is otherwise free.

Counters
--------

Each lane has three 48-bit counters that wrap at 2^48.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - match
     - outer records that met at least one inner record of equal key
   * - outer
     - records taken on the outer input (beats with ``tuser`` set excluded)
   * - inner
     - records taken on the inner input (beats with ``tuser`` set excluded)

An outer record is counted in match when the lane finishes with it. An outer
record that ``CLEAR_HALT`` discards is not counted in match. Records are
counted when they are taken at the lane's input. Each counter has a shadow
copy, which is what the registers read and write. ``SNAPSHOT`` copies all three
counters into their shadows in one ``clk`` cycle, so a read never mixes two
counts. ``LOAD_COUNTERS`` copies all three shadows into the counters in one
cycle. Both in one write exchange the values. ``CLEAR_COUNTERS`` sets the
counters to zero, and with ``SNAPSHOT`` the shadows take the values from
before the clear. With ``LOAD_COUNTERS`` the load wins. An event in the cycle
of a clear or load is not counted, and one in the cycle of a snapshot is
counted in the counter alone.

Register map
------------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Registers are
word aligned, and ``awaddr`` and ``araddr`` bits 1:0 are ignored. Lane ``k``
(0 to 7) has its block at ``0x100 + 0x40 * k``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534D4A31
     - engine identifier
   * - 0x004
     - ``LANE_STATUS``
     - RO
     - 0
     - 7:0 ``overflow`` of lanes 7 to 0, 15:8 ``busy`` of lanes 7 to 0
   * - lane + 0x00
     - ``CONFIG``
     - RW
     - 0
     - 1:0 ``join_type``
   * - lane + 0x04
     - ``COMMAND``
     - WO
     - reads 0
     - 0 ``SNAPSHOT``, 1 ``CLEAR_COUNTERS``, 2 ``CLEAR_HALT``,
       3 ``LOAD_COUNTERS``
   * - lane + 0x08
     - ``STATUS``
     - RO
     - 0
     - 0 ``busy``, 1 ``overflow``
   * - lane + 0x0C
     - ``MATCH_LO``
     - RW
     - 0
     - shadow bits 31:0
   * - lane + 0x10
     - ``MATCH_HI``
     - RW
     - 0
     - 15:0 shadow bits 47:32
   * - lane + 0x14
     - ``OUTER_LO``
     - RW
     - 0
     - shadow bits 31:0
   * - lane + 0x18
     - ``OUTER_HI``
     - RW
     - 0
     - 15:0 shadow bits 47:32
   * - lane + 0x1C
     - ``INNER_LO``
     - RW
     - 0
     - shadow bits 31:0
   * - lane + 0x20
     - ``INNER_HI``
     - RW
     - 0
     - 15:0 shadow bits 47:32

Unused bits read 0 and ignore writes. A write changes only the bytes whose
``wstrb`` bit is set. ``busy`` is set when either input of the lane takes the
first beat of a join, and is cleared when the join's end beat is queued.
``overflow`` is the halt described above.

A read of an address that holds no register returns zero with ``SLVERR``. A
write to such an address changes nothing and responds ``SLVERR``. Writes to
read-only registers are ignored with ``OKAY``. Every other access responds
``OKAY``.

The slave handles one access at a time. A write whose address and data are both
present and a read that are presented in the same cycle are served write first.
The write's address and data may come in either order or together. A read that
is presented after the write response of a ``COMMAND`` or shadow write has been
taken sees the command's effect, including the ``overflow`` that a
``CLEAR_HALT`` clears. ``busy`` and ``overflow`` are sampled during the read
and may be one or two cycles old.

Ports of the engine
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
   * - ``clk``, ``cfg_clk``
     - 1
     - in
     -
   * - ``rst_n``, ``cfg_rst_n``
     - 1
     - in
     - asynchronous
   * - ``outer_tdata``, ``inner_tdata``
     - 1024
     - in
     - ``clk``
   * - ``outer_tvalid``, ``outer_tlast``, ``outer_tuser``, and ``inner_*``
     - 8
     - in
     - ``clk``
   * - ``outer_tready``, ``inner_tready``
     - 8
     - out
     - ``clk``
   * - ``res0_tdata``, ``res1_tdata``
     - 192
     - out
     - ``clk``
   * - ``res0_tvalid``, ``res0_tlast``, and ``res1_*``
     - 1
     - out
     - ``clk``
   * - ``res0_tuser``, ``res1_tuser``
     - 4
     - out
     - ``clk``
   * - ``res0_tready``, ``res1_tready``
     - 1
     - in
     - ``clk``
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - 12
     - in
     - ``cfg_clk``
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - 1
     - in
     - ``cfg_clk``
   * - ``s_axil_wdata``
     - 32
     - in
     - ``cfg_clk``
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``cfg_clk``
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - 1
     - out
     - ``cfg_clk``
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - 2
     - out
     - ``cfg_clk``
   * - ``s_axil_rdata``
     - 32
     - out
     - ``cfg_clk``
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static in functional mode
   * - ``scan_in``, ``scan_out``
     - 44
     - in, out
     - ``clk`` in shift mode

Lane ``k`` takes bits ``128k+127`` to ``128k`` of ``outer_tdata`` and
``inner_tdata``, and bit ``k`` of the other stream signals. ``scan_in`` and
``scan_out`` bits ``4k+3`` to ``4k`` are lane ``k``'s chains, and bits 43 to
32 are the top's. Until the chains are stitched, ``scan_out`` is tied low.

Ports of the lane
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - notes
   * - ``clk``
     - 1
     - in
     -
   * - ``rst_n``
     - 1
     - in
     - synchronous, active low
   * - ``outer_tdata``, ``inner_tdata``
     - 128
     - in
     -
   * - ``outer_tvalid``, ``outer_tlast``, ``outer_tuser``, and ``inner_*``
     - 1
     - in
     -
   * - ``outer_tready``, ``inner_tready``
     - 1
     - out
     - registered
   * - ``res_tdata``
     - 192
     - out
     - registered
   * - ``res_tvalid``, ``res_tlast``
     - 1
     - out
     - registered
   * - ``res_tuser``
     - 1
     - out
     - registered
   * - ``res_tready``
     - 1
     - in
     -
   * - ``cfg_join_type``
     - 2
     - in
     - from the ``CONFIG`` register
   * - ``cfg_command``
     - 4
     - in
     - one-cycle pulses, bits as in ``COMMAND``
   * - ``cfg_select``
     - 3
     - in
     - shadow word: 0 match low, 1 match high, 2 outer low, 3 outer high,
       4 inner low, 5 inner high
   * - ``cfg_write``
     - 1
     - in
     - one-cycle pulse, writes ``cfg_write_data`` into the selected word
   * - ``cfg_write_data``
     - 32
     - in
     -
   * - ``stat_data``
     - 32
     - out
     - registered, the selected shadow word two cycles after
       ``cfg_select``
   * - ``stat_busy``, ``stat_overflow``
     - 1
     - out
     - registered
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - ``test_mode`` holds the SRAMs' chip enables low
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     -

The lane's join and counter behaviour is that of the engine, seen at the
lane's own ports. A lane's ``tready`` outputs and ``res_*`` outputs come
straight from registers. ``cfg_command`` and ``cfg_write`` are single-cycle
pulses from the engine's command edge detectors, and ``cfg_select`` and
``cfg_write_data`` are stable while ``cfg_write`` is high.
