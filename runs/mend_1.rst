Mends of the lane's latency, discarded beats and core-reset accesses
====================================================================

Three faults of release 2.0's and release 3.1's RTL were mended together, and
both levels of A0, B0 and the 1.0 GHz grade were laid out again from the
mended RTL. This record gives the causes, the trial layouts that led to the
flow's last changes, and the sign-off of the result.

Faults and mends
----------------

Lane latency reached 12 cycles. The compare decided at most one outer record
and retired at most one group in each cycle, so an outer record that gives no
tuple still took a decision cycle, and every complete group in the banks, the
inner head, the skid entry and the stream slice took a retire cycle of its
own. The compare now retires every group below the outer key that is full or
closes in that cycle, both banks together, decides the outer record in the
same cycle against the newer group, the inner head that opens a group, or the
end of the inner side, and takes tuple 0 of a match on the opening head from
the head itself. The plan's section Latency and throughput gives the new count
by arrangement, 7 to 10 cycles.

A beat with ``tuser`` set and ``tlast`` clear cost a live join a cycle. The
stream slice stored it as a record and the lane dropped it only when it took
it, which left the lane's head empty for a cycle. The input slices now drop
such a beat once the lane has taken a beat of its join, unless the lane is
halted. A beat from the end of a join until the lane takes the first beat of
the next is stored as before, so that at most two beats of the next join are
taken at the port and the first beat of each join still starts the lane's
join.

Lane registers were taken and answered during a core reset. The AXI4-Lite
slave now holds ``awready``, ``wready`` and ``arready`` low for an access to
``LANE_STATUS`` or to a lane's ``COMMAND``, ``STATUS`` or counter words while
the core reset's synchronizer output is low, and takes it once the reset has
ended. The reset fan-out registers now enter reset one cycle after the
synchronizer and leave it with the synchronizer, so that the slave has stopped
taking such accesses by the first cycle in which any core register is in reset.

New bench runs fail on release 3.1's RTL and pass on the mended RTL:

.. list-table::
   :header-rows: 1

   * - run
     - on release 3.1's RTL
     - on the mended RTL
   * - ``latency``, directed cases
     - 12, 11, 10, 9 cycles (anti join, three to no outer K ahead); 11, 10
       (inner join, two and one K-1); 11 (four groups to pass)
     - 10, 9, 8, 7; 10, 9; 9
   * - ``latency``, search
     - 11 with seed 1, 12 with seeds 2 to 30
     - 10 with seeds 1 to 13
   * - ``discards``
     - tuple 6 of outer record 0 in cycle 18, expected 17
     - pass
   * - ``reset-access``
     - MATCH_LO write taken 18 cycles after ``rst_n`` fell, answered during
       the reset, read back 0
     - taken 5 cycles after ``rst_n`` rose, reads 0x09F95FEC

The lane's record rate on the rate run rose from 1,000 to 1,352 a kcycle,
since an outer decision and an inner group's start now share a cycle. The
latency search first failed with seed 4 on tuples of an unsorted join, which
the interface specification leaves free. The bench's random joins wrapped the
key round after its largest value, and now keep it sorted and fail any test
that queues an unsorted join.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
   * - mend-1
     - ea91289
     - The mended RTL closed timing at both grades, but the grade's lane took
       2,778 hold buffers, 8.03% of its cell area against the 8% limit. Some
       1,950 of them stood on scan hops, 1,390 in the result FIFO, because
       the lane's chains kept the order stitched by place before the tree.
   * - mend-2
     - 7f81eab
     - The lane's chains stitched again leaf by leaf after its tree, as the
       top's were: hold buffers 3.36% in the grade and 1.99% at 900 MHz.
   * - mend-3
     - 970b835
     - The A0 top's clock slew own check failed at 84.5 ps on a core_clk
       branch that the tree builder ran 143 um from one buffer to the command
       edge detectors at the west edge. B0's ECO, which keeps the tree, left
       that net over its clock limit. In the grade, the lane budgets check
       failed on ``rst_n`` (17.9 ps against a 20 ps minimum) and ``scan_out``
       (8.7 ps against 50).
   * - mend-4
     - 25ab1ee
     - Long core_clk nets of branches that reach no lane get a repeater
       halfway. The two lane minimums were derived again from mend-3's top by
       the constraints document's rule (0 ps and -10 ps). The grade's
       closing stage left two moved result wires at 111.8 and 110.5 ps after
       its three rounds, each round laying again the wires that the one before
       had pushed off their tracks. With up to six rounds it was clean after
       the fourth (commit 232671e). Every own check of A0, B0 and the grade
       passed, but the lane's outline had grown by a row (below).
   * - mend-5
     - 77c7d63
     - The lane's outline came from its netlist's area at a start
       utilization of 52%, and the mended netlist's 1,788.2 um2 of cells
       took it to 243 rows, a die of 139.86 by 69.93 um, and the top's to
       626.400 by 192.510 um, over both levels' locked die-area goals. CI's
       floorplan check on the top failed on its width (run ci-13). The flow
       now keeps the frozen 242 rows, 139.32 by 69.66 um, filled to 52.1% at
       the start, and the top is 624.132 by 191.970 um again. Both ECOs
       were clean after one round, and every own check passed.

.. list-table:: Flow's final figures, setup at SS and hold at FF, ps
   :header-rows: 1

   * - level
     - mend-1
     - mend-3
     - mend-4
     - mend-5
   * - lane, A0
     - +71.5, +10.1
     - +67.0, +10.1
     - +67.0, +10.1
     - +65.5, +10.1
   * - lane, grade
     - +22.3, +10.1
     - +29.1, +10.2
     - +23.5, +10.3
     - +30.9, +10.1
   * - top, A0
     - +12.3, +14.0
     - +74.0, +13.5
     - +28.1, +13.5
     - +61.8, +14.4
   * - top, grade before its closing stage
     - +45.3, +4.9
     - +47.8, +4.5
     - +58.7, +4.5
     - +72.3, +4.7

Hold buffers in the trials, share of each level's cell area:

.. list-table::
   :header-rows: 1

   * - level
     - mend-1
     - mend-2
     - mend-4
     - mend-5
   * - lane, A0
     - 5.54%
     - 1.99%
     - 1.99%
     - 2.20%
   * - lane, grade
     - 8.03%
     - 3.36%
     - 3.34%
     - 3.20%
   * - top, A0
     - not checked
     - not built
     - 7.44%
     - 6.48%
   * - top, grade
     - not checked
     - not built
     - 6.68%
     - 6.84%

Sign-off
--------

Runs signoff-clean-6 and signoff-grade-3 signed off the mended layouts of
trial mend-5 from clean checkouts of commit 1bc2ebf (``runs/signoff_clean_6.rst``).
CI run ci-14 passed on commit d23b42b.

Not done: no hand-off was written for the mended layouts, and the lane's
latency is bounded by the directed cases, the bench's search and the count in
the plan, not by a proof. The ECO scripts are those of release 2.0 and the
grade, and the new layouts still need each of their steps, so none was set
aside.

Pictures: ``runs/pictures/signoff_clean_6.png`` (A0 top),
``runs/pictures/lane_clean_6.png`` (A0 lane) and
``runs/pictures/signoff_grade_3.png`` (the grade's top before its closing
stage).
