Group buffer bank protocol
==========================

The group buffer of a lane has two banks, A and B. The loader (``group_loader``)
writes each group of inner records of one key into a free bank. The compare
(``lane_compare``) and the replayer (``group_replayer``) read the oldest group,
g0, for each outer record of its key and hand the bank back when the outer key
passes it. The next group, g1, loads meanwhile. The hand-off between these two
owners is specified here as bank states and messages, and is checked by two
Murphi models in ``model/murphi``.

Bank states
-----------

Each bank has a state register with the values FREE, LOADING and FULL. The
protocol also records which owner may use the bank's SRAM, which splits
LOADING and FULL as follows.

.. list-table::
   :header-rows: 1

   * - state
     - state register
     - SRAM owner
     - meaning
   * - FREE
     - FREE
     - none
     - holds no group
   * - LOADING
     - LOADING
     - loader
     - newest group, which may still grow
   * - LOADING_READ
     - LOADING
     - replayer
     - the replayer reads the records written so far for one outer record,
       and the loader waits
   * - LIVE
     - LOADING
     - loader
     - each further inner record of the key is written and gives a tuple in
       the same cycle
   * - FULL
     - FULL
     - none
     - complete group, waiting for outer records of its key or for retirement
   * - FULL_READ
     - FULL
     - replayer
     - the replayer reads the group for one outer record

Only the newest group can be LOADING, LOADING_READ or LIVE. The replayer holds
only g0. The key of g0 is always below the key of g1.

Messages
--------

.. list-table::
   :header-rows: 1

   * - message
     - sender
     - meaning
   * - load start
     - loader
     - a record of a new key starts a group in a free bank at index 0
   * - append
     - loader
     - a record of the loading group's key is written at index count
   * - complete
     - loader
     - a record of another key at the inner head completes the loading group
   * - hand-over
     - compare
     - an outer record of g0's key takes g0 for a replay in an inner or left
       outer join, and tuple 0 comes from the first-record register
   * - replay read
     - replayer
     - the SRAM reads index i, whose tuple follows in the next cycle
   * - retire
     - compare, or loader after the outer side ended
     - the outer key passed g0, which becomes FREE, also in the cycle in
       which g0 completes
   * - reuse
     - loader
     - load start into the bank that g0 retires in the same cycle
   * - end inner
     - loader
     - the inner ``tlast`` beat completes the loading group and ends the side
   * - end outer
     - compare
     - the outer ``tlast`` beat ends the side once its record is finished
   * - halt
     - loader
     - a record past the group limit is at the inner head

A bank takes a message only in the states listed below. Any other message is
a protocol error.

.. list-table::
   :header-rows: 1

   * - state
     - load start
     - append
     - complete
     - hand-over
     - replay read
     - retire
   * - FREE
     - LOADING
     - error
     - error
     - error
     - error
     - error
   * - LOADING
     - error
     - LOADING
     - FULL
     - LOADING_READ, or LIVE for one record
     - error
     - FREE, only after the outer side ended
   * - LOADING_READ
     - error
     - error
     - FULL_READ
     - error
     - LOADING_READ, or LIVE after the last record written
     - error
   * - LIVE
     - error
     - LIVE, with a tuple
     - FULL, and the outer record is finished
     - error
     - error
     - error
   * - FULL
     - error
     - error
     - error
     - FULL_READ, or FULL with the outer record finished for one record
     - error
     - FREE
   * - FULL_READ
     - error
     - error
     - error
     - error
     - FULL_READ, or FULL with the outer record finished after the last record
     - error

Reuse acts as retire followed by load start in one step and is taken only by a
FULL bank that retires in that cycle. End inner acts as complete on the loading
group, if there is one. End outer is an error while a bank is LOADING_READ,
LIVE or FULL_READ. After the halt a message is an error unless it was sent in
the cycle of the halt.

Normal operation
----------------

A group passes FREE, LOADING, FULL and FREE. An outer record of g0's key in an
inner or left outer join moves a FULL bank to FULL_READ for the length of its
replay and back to FULL with its last tuple. An outer record that meets a
group still loading moves the bank to LOADING_READ until the records written
so far have left, then to LIVE. In LIVE the outer record stays at the head and
each inner record of the key gives its tuple as it is written. The group
completes on a record of another key or on the inner end, and the outer record
is finished in the same cycle. Semi and anti joins send no hand-over, because
they decide from the key compare alone.

When the outer side ends, every group retires and later inner records are
dropped. When the inner side ends, the loading group completes, and outer
records that find no group are unmatched.

Models
------

``bank_messages.m`` models the messages. Each owner decides on the bank table
as it sees it, with at most one message in flight. A message of the loader and
one of the compare that are in flight together were sent in one cycle, and
they reach the bank in either order. The model checks that the bank expects
both orders.

``lane_pipeline.m`` models the compare, load and replay pipeline cycle by cycle.
It holds every table of the lane that the decision reads or writes.

.. list-table::
   :header-rows: 1

   * - table
     - held in the model as
   * - input skid buffers and heads
     - beats taken and beats popped on each side, at most two apart
   * - banks
     - state, key, count, first row ID, row ID SRAM, SRAM output
   * - group order
     - g0 and g1
   * - replay
     - mode (idle, replay or live), next index and last index
   * - emitter and result FIFO
     - emitter valid and FIFO count
   * - control
     - side ended, halt, end beat queued, match counter

In both models the streams are chosen as the lane takes them, so a state holds
only the records taken so far. Row IDs are the records' positions in their
stream, so a tuple names both records. The inputs pause and the results stall
in any cycle, either side can end first, and either side can be empty. The
join type is chosen at the start of each join.

The checks are the same in both models where they apply.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - No bank SRAM is read and written in one cycle. No bank is written while
       the replayer holds it. Each bank is FREE or exactly one of g0 and g1,
       and only the newest group loads.
   * - data
     - Every tuple equals the next tuple of a reference join of the records
       taken so far, and those records must already decide it. SRAM rows hold
       the group's records at their index. SRAM data is used only in the cycle
       after its read. The match counter equals the reference at the end beat.
   * - order
     - g0's key is below g1's. Tuples leave in the reference order, one a
       cycle. The end beat comes after the last tuple and after every beat of
       both sides.
   * - halt
     - No tuple and no end beat is queued after the halt. The lane halts only
       on a record past the group limit, and a join does not end if such a
       record reached the inner head before the outer side ended.
   * - deadlock
     - In the pipeline model, every cycle in which both inputs offer their next
       beat and the result port is ready makes progress. In the message model,
       no state is left without a move.

Cover points show that the models reach the overflow halt, a live join, a
bank loaded in the cycle it retires, a group that retires as it completes
with its outer record decided in the same cycle, a full result FIFO, a replay stalled on
the FIFO, each side ending first and each side empty. Each check was also seen
to fail on a copy of the model with a matching fault put in.

Decisions
---------

The models settle these points, which the lane keeps. Counterexamples forced
the first two, and the others decide what the micro-architecture leaves open.

#. The loader waits while the replayer holds its bank. Appends to a loading
   g0 stop in the cycle of the hand-over and stay stopped until the live join
   begins. Waiting only in cycles with an SRAM read loses a tuple (see
   `Counterexamples`_).
#. The loader sees the compare's decision of the same cycle. An append and a
   hand-over of one bank in one cycle resolve as hand-over first, and the
   append waits. The hand-over therefore fixes the number of records to
   replay before any write of that cycle.
#. The overflow check does not wait for the loader's pause. A check that
   waits passes as well, because the loader waits only while an outer record
   of the group's key is at the outer head, so the outer side cannot end
   first.
#. A loading group completes in the cycle a record of another key reaches the
   inner head, even if that record waits for a free bank.
#. Only the compare's decisions and live-join appends wait for a place in the
   result FIFO. The loader goes on loading. A place is counted from the FIFO
   count and the emitter register at the start of the cycle, without the
   beat leaving in that cycle, so the flag can be a register.
#. A replay that stalls on the FIFO reads its index again in each stalled
   cycle, because the SRAM output is unknown after a cycle without a read.
#. The speculative read of index 1 is issued in the cycle of the last tuple
   of a FULL group's replay. It cannot meet a write, because the loader never
   writes a FULL bank.
#. When a one-record group completes in the cycle of its hand-over, the live
   join finds the group FULL in the next cycle and finishes the outer record
   without a tuple.
#. After the outer side ends, all groups retire at once, a loading one
   included.
#. When both banks are free, the loader takes bank A.
#. A loading g0 that completes in this cycle retires in the same cycle when
   the outer key is above it, and the outer head is then decided against the
   inner head that completes g0. Where g0 completes on its own last record,
   that record is written to the retiring bank and joins no tuple, since the
   outer key is already past it.

Counterexamples
---------------

The micro-architecture as first stated made the loader wait only in a cycle
where the replayer reads the SRAM of the bank it would write. The pipeline
model shows that this loses tuples of a group that is still loading. Both
cases below are inner joins with results always ready. Keys 7 and 9 stand for
any two keys in order, and cycle 1 is the first cycle in which the lane takes
a beat.

.. list-table::
   :header-rows: 1

   * - case
     - inputs
     - expected tuples
     - tuples with the first rule
   * - one record written
     - outer 7 (``tlast``) and inner 7, 7, 7, 7, 9 (``tlast``), every beat
       valid from cycle 1
     - (o0, i0), (o0, i1), (o0, i2), (o0, i3)
     - (o0, i0), (o0, i2), (o0, i3)
   * - two records written
     - inner 7 in cycles 1 and 2, outer 7 in cycle 3, inner 7 in cycle 4,
       inner 9 (``tlast``) in cycle 5, outer 7 (``tlast``) in cycle 6
     - (o0, i0), (o0, i1), (o0, i2), (o1, i0), (o1, i1), (o1, i2)
     - (o0, i0), (o0, i1), (o1, i0), (o1, i1), (o1, i2)

In the first case i0 starts the group in cycle 2. In cycle 3 o0 meets the group
with one record written, so tuple 0 is the whole replay and no SRAM read is
issued. The loader appends i1 in the same cycle, and the live join that begins
in cycle 4 starts from i2. In the second case o0 meets the group with two
records in cycle 4, which reads index 1. Cycle 5 gives tuple 1 from the SRAM
data and issues no read, so the loader appends i2 there, one cycle before the
live join.

The fix is decision 1. The loader's write enable for the loading group also
depends on a hand-over in the same cycle and on a replay in progress, both of
which the compare already drives. Both cases pass with it, and the models pass
at the sizes below.

The message model found a collision of the same kind. An append and a
hand-over of a loading g0 that reach the bank in the order hand-over, append
leave an append in LOADING_READ. In the lane both come from one cycle, and
decision 2 resolves them. The bench case is the second case with inner 7 in
cycles 1 to 3 and inner 9 (``tlast``) in cycle 4, so that i2 reaches the inner
head in the cycle of the hand-over. The first rule loses (o0, i2) there as
well.

Each case calls for a bench case that replays its inputs with exactly the
cycles given and checks every tuple. A third case should vary the cycle at
which the next inner record of the key arrives, from the hand-over to the
first live tuple, over groups of one to four records.

Sizes checked
-------------

.. list-table::
   :header-rows: 1

   * - constant
     - ``bank_messages.m``
     - ``lane_pipeline.m``
     - lane
   * - keys
     - 0 to 3
     - 0 to 2
     - 64 bits
   * - records a side in one join
     - 4
     - 4
     - unbounded
   * - group limit
     - 3
     - 3
     - 256
   * - result FIFO depth
     - none
     - 4
     - 4 to 10

A group limit of three lets a record of the key arrive while a group of two
is replayed, and four inner records of one key reach the overflow halt. Three
keys give two groups in the banks and a third key waiting at the inner head.
A FIFO of four is the smallest depth accepted, and the results stall in any
cycle, so the FIFO fills.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time on 4 threads
     - result
   * - ``bank_messages.m``
     - 4,477,664
     - 13,258,074
     - 15 s
     - no error
   * - ``lane_pipeline.m``
     - 760,688
     - 3,783,432
     - 19 s
     - no error

``lane_pipeline.m`` with keys 0 to 3 was also run once. It found no error in
3,155,300 states and took 109 s.

The models leave out the following.

* The counters other than match, their shadows and commands, and the status
  read. The outer and inner counters count at the port and follow from the
  beats taken.
* Reset, and the halted join's remaining beats after ``CLEAR_HALT``. After a
  halt, and after an end beat, the model starts a new join only when the
  result FIFO is empty, so beats of the next join never meet tuples of the
  last one in the lane.
* Beats with ``tuser`` set and ``tlast`` clear. They are taken and dropped at
  the port, which the lane sees as a pause.
* Latency. The models check order and content but count no cycles to the
  result port.
* In the message model, a record with ``tlast`` is the record followed by the
  end of the side, and no FIFO stalls the replayer.

``make model`` builds and runs both models with the checker of the Debian
package ``rumur``. It fails if either model finds an error, misses a cover
point or runs past five minutes, and writes its output to ``build/model``.
