grade-2: the grade's hold buffers and the lanes' budgets
========================================================

Release 3.0's top (engine-grade-7) missed the limit of 8% on hold buffers with
13,144 of them, 11.69% of its cell area, and on its final layout the engine
spent more than the lane's budgets at the results and the scan pins. These runs
find where the hold delay went, take out its causes in one flow, derive the
lane's budgets again, and make the top keep them. The lane ends as lane-grade-7
and the top as engine-grade-18, with hold buffers at 7.98% and 6.84% of their
cell areas. The figures are the flow's and the project's own checks' on the
final layouts. Sign-off of release 3.1, with its static drop, power and
transitions, is recorded in the run record signoff-grade-2.

Diagnosis
---------

``make hold-causes-engine-1ghz`` follows every chain of hold buffers to the
pins after it and shares each buffer's area among those ends. For each end it
takes the worst hold path at FF, in the mode with less slack, and splits the
chain's delay in order into the clock's arrival at the capturing register
against the launch (skew and the 5% derates, less the reconvergence credit),
the rest that sign-off's hold needs (uncertainty and hold time over the path's
own delay), the fabric inputs' lead, the repair margin and what is left over.
On engine-grade-7::

    cause                                                              area um2  share %
    clock arrival against the launch                                      164.6     2.05
    uncertainty and hold time over the path                                 5.3     0.07
    fabric inputs' lead                                                   169.1     2.11
    repair margin                                                         493.9     6.16
    over the margin                                                       103.8     1.30

By kind of end, the stream slices' entry registers took 458.2 um2 (5.71%),
276.2 of it from the fabric inputs and the rest on the slices' own paths from
skid to head entry. The AO32 gates ahead of the head entries took 173.3 um2
(2.16%), the transit slices' registers 179.1 um2 (2.23%), and the other
registers and gates 126.5 um2 (1.58%).

Three findings set the fixes.

* The repair margin of 15 ps over the 10 ps uncertainty bought two thirds of
  the hold delay, most of it at ends that sign-off would pass without any. The
  12 ps by which sign-off once read the fabric inputs worse than the flow was
  not there: timed once with the flow's parasitics and once with sign-off's,
  2,617 hold ends of func mode, 2,569 of them after fabric inputs, read the
  same slack. The margin can come down
  to 5 ps.
* The lead of 25 ps on the fabric inputs answers the flat timing across the
  hierarchy, which counts their budgets from the mean of all 35,608 core
  registers. The lanes' registers came 11.9 ps before the top's own at FF
  (307.1 against 319.0 ps, and 493.8 against 505.8 at SS), which put the flat
  mean 9.0 ps before the top's. With the lanes' registers clocked at the top's
  mean, both means agree and the lead can fall away.
* A fabric input's clock term is its slice register's late clock against the
  reference register's early clock, a median of 45.0 ps over the 4,243 fabric
  ends, of which about 30 ps are the derates on some 300 ps of insertion. That
  part is the specification's and stays.

Fixes
-----

All of them are the grade's alone, so release 2.0 builds as before.

.. list-table::
   :header-rows: 1

   * - step
     - release 3.0
     - release 3.1
   * - lanes' clocks
     - as the tree builder leaves them
     - each lane's clock pin takes buffers until its registers meet the top's
       mean at FF
   * - hold repair margin, fabric inputs' lead
     - 15 ps, 25 ps
     - 5 ps, 5 ps
   * - fabric ports' buffers
     - buffered at the clock-tree stage and legalized, some up to 26 um into
       the spine
     - placed after global placement on free sites of the two spine rows by
       each lane, which the stream regions leave out, and fixed
   * - cells that repair legalizes at a region's edge
     - left there
     - moved to the middle of their pins, joining the region
   * - cfg_clk's tree
     - as built
     - a repeater halfway to a load over 120 um from its driver
   * - lanes in the top's repair
     - timed by their views
     - timed at their budgets, read from the lane's constraints
   * - lane's ports
     - a buffer where placement left none
     - that buffer kept through repair
   * - lane's inputs in shift mode
     - covered by func mode's zero minimum budgets
     - hold repaired with every input at 0 ps, a delay cell ahead of the gates
       where all loads miss

The lanes' budgets
------------------

``make lane-budgets-1ghz`` times the top and the lanes flat and gives, for each
pin group, the engine's time at SS against the maximum budget and at FF against
the minimum. Release 3.0's lane had no minimum budgets, and the final top
spent 571.1 ps at the results against 550, 656.1 against 610 at the scan
inputs and 689.4 against 630 at the scan outputs. The budgets were derived
again from the trial top engine-grade-12, as the constraints document gives
them in its section 1.0 GHz grade.

Timed by the lanes' views alone, the top kept no budget by design. Between
engine-grade-12 and engine-grade-17 its time at the stream inputs went from
322.3 to 510.4 ps against 360, and at the status outputs it relied on up to
21 ps more of the lane's own output delay than the minimum budget of -30 ps
allows (-51.0 ps at ``u_lane_1/stat_busy``, beside the read data registers).
Since engine-grade-18 the top's repair takes every lane pin at its budgets, a
lane output as switching as early and as late as they let it, and a lane input
as needing its data as early and as late as they ask. A lane that meets its
budgets then meets the top.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - lane-grade-4
     - budgets from engine-grade-7, minimums at the shortest time less 20 ps
     - hold buffers 8.69%, setup +0.5 ps, delay cells on the status outputs
   * - lane-grade-5
     - output minimums eased to -30 and -40 ps
     - hold buffers 7.76%, setup +35.0 ps
   * - lane-grade-6
     - budgets from engine-grade-12
     - hold buffers 7.68%, but sign-off found 26 ports without a buffer and
       shift-mode hold 27 ps short from ``cfg_write_data``
   * - lane-grade-7
     - ports keep their buffers, shift mode's budgets in hold repair
     - the grade's lane, setup +38.3 ps, hold buffers 7.98%
   * - lane-grade-8, -9
     - maximum budgets widened to the range of the trial tops
     - hold buffers 8.82% and 8.69%, the lane's tree 21 ps in skew; taken back
   * - engine-grade-9
     - port buffers placed before global placement
     - setup -261.4 ps after placement, the output slice of port 1 spread
       over the spine; stopped
   * - engine-grade-10
     - port buffers after global placement, lanes at the top's mean, margin
       and lead 5 ps
     - hold buffers 4.90%, setup +64.1 ps, but two cells moved 64 and 131 um
       along their row (356 ps), nine pins left over 110 ps
   * - engine-grade-11
     - two spine rows by each lane out of the stream regions
     - the status read -100.4 ps, its repeaters pushed to the merge region's
       edges and back
   * - engine-grade-12
     - cells at a region's edge moved to their pins' middle
     - hold buffers 5.50%, setup +45.8 ps, clean after closing; budgets missed
       at the ready outputs' maximum and the status outputs' minimum
   * - engine-grade-14
     - lane-grade-7's views
     - setup +67.8 ps; closing stopped on a cfg_clk buffer's input at 87.5 ps
   * - engine-grade-15, -16
     - repeaters on long clock nets, by their loads' centre and then on every
       far load
     - the first missed the net, the second made four lanes up to 45 ps late
   * - engine-grade-17
     - repeaters on cfg_clk's tree alone
     - hold buffers 6.07%; a long data wire that closing then cut halfway;
       budgets missed at four maximums and one minimum
   * - engine-grade-18
     - lanes timed at their budgets in the top's repair
     - the grade's top, every budget kept

Run engine-grade-13 was engine-grade-12's flow on lane-grade-6's views and
was left when that lane failed sign-off.

Results
-------

.. list-table:: The top, release 3.0 against release 3.1
   :header-rows: 1

   * - figure
     - engine-grade-7
     - engine-grade-18
   * - hold buffers, share of cell area
     - 13,144, 11.69%
     - 6,038, 6.84%
   * - cells, standard-cell area
     - 57,832, 8,018.7 um2
     - 48,977, 7,466.7 um2
   * - flow, setup at SS and hold at FF
     - +50.0 ps, +14.0 ps
     - +55.0 ps, +3.8 ps
   * - flat timing, setup at SS and hold at FF
     - +41.9 ps, +8.5 ps
     - +52.5 ps, +3.1 ps
   * - worst clock slew (own check)
     - 68.8 ps
     - 67.8 ps
   * - worst data transition, flow
     - 119.2 ps before closing
     - 112.9 ps before closing, none over 110 ps after it
   * - SLVT share
     - 0%
     - 0%

The top's worst setup slack at SS by kind of path on the final layouts
(``make path-groups-engine-1ghz``, the lanes timed by their views). No group
has a failing end, so every group's TNS is 0 in both runs.

.. list-table::
   :header-rows: 1

   * - kind of path
     - engine-grade-7
     - engine-grade-18
     - worst end in engine-grade-18
   * - registers in core_clk
     - +62.5 ps
     - +146.2 ps
     - a transit slice's head entry
   * - registers in cfg_clk
     - +1043.6 ps
     - +973.7 ps
     - ``response_read_data[11]``
   * - core_clk to cfg_clk
     - +116.0 ps
     - +164.2 ps
     - ``response_read_data[1]``, the status read
   * - cfg_clk to core_clk
     - +52.9 ps
     - +74.3 ps
     - ``u_lane_4/cfg_write_data[20]``
   * - fabric stream inputs
     - +66.1 ps
     - +99.6 ps
     - a stream slice's ``skid_last``
   * - fabric stream outputs
     - +95.8 ps
     - +148.5 ps
     - ``inner_tready[7]``
   * - result port inputs
     - +69.1 ps
     - +54.9 ps
     - ``res1_tready`` into the output slice's clock gate
   * - result port outputs
     - +241.1 ps
     - +237.6 ps
     - ``res0_tdata[120]``
   * - AXI4-Lite inputs
     - +546.2 ps
     - +604.4 ps
     - ``write_data[8]``
   * - AXI4-Lite outputs
     - +630.8 ps
     - +663.0 ps
     - ``s_axil_rdata[24]``

The top's cells by kind (``make cell-breakdown-1ghz``):

.. list-table::
   :header-rows: 1

   * - kind
     - engine-grade-7
     - engine-grade-18
   * - logic
     - 13,140, 1,036.4 um2
     - 13,145, 1,038.1 um2
   * - flops
     - 8,832, 3,266.3 um2
     - 8,832, 3,255.7 um2
   * - clock gates and clock logic
     - 55, 16.7 um2
     - 55, 16.7 um2
   * - clock buffers and inverters
     - 639, 167.8 um2
     - 659, 173.1 um2
   * - repeaters
     - 22,022, 2,594.5 um2
     - 20,248, 2,472.5 um2
   * - hold buffers
     - 13,144, 937.0 um2
     - 6,038, 510.7 um2
   * - standard cells
     - 57,832, 8,018.7 um2
     - 48,977, 7,466.7 um2

.. list-table:: The lane, release 3.0 against release 3.1
   :header-rows: 1

   * - figure
     - lane-grade-3
     - lane-grade-7
   * - hold buffers, share of cell area
     - 2,723, 7.87%
     - 2,734, 7.98%
   * - cells
     - 14,566
     - 14,602
   * - flow, setup at SS and hold at FF
     - +24.3 ps, +8.6 ps
     - +38.3 ps, +10.1 ps
   * - hold buffers on the 20 worst setup paths
     - 2 on ``held[15]`` at +24.6 ps
     - none, the worst +38.5 ps
   * - SLVT share (own check)
     - 1.0%
     - 2.6%

The lane's hold buffers stand 0.02 points under the limit. Its repair margin of
10 ps buys 108.5 um2 of its 179.2 um2 (4.83%), but sign-off read the lane's
hold 5.6 ps under the flow's (+4.5 against +10.1 ps at FF), so a smaller
margin was not tried.

The top's hold buffers by kind of end and by cause (``make
hold-causes-engine-1ghz``), in um2 and in share of the top's cell area:

.. list-table::
   :header-rows: 1

   * - kind of end or cause
     - engine-grade-7
     - engine-grade-18
   * - stream slices' entry registers
     - 458.2 (5.71%)
     - 257.5 (3.45%)
   * - AO32 gates ahead of the head entries
     - 173.3 (2.16%)
     - 101.3 (1.36%)
   * - transit slices' registers
     - 179.1 (2.23%)
     - 62.4 (0.84%)
   * - other registers and gates
     - 126.5 (1.58%)
     - 89.7 (1.20%)
   * - cause: clock arrival against the launch
     - 164.6 (2.05%)
     - 165.3 (2.21%)
   * - cause: uncertainty and hold time over the path
     - 5.3 (0.07%)
     - 6.6 (0.09%)
   * - cause: fabric inputs' lead
     - 169.1 (2.11%)
     - 40.6 (0.54%)
   * - cause: repair margin
     - 493.9 (6.16%)
     - 69.7 (0.93%)
   * - cause: over the margin
     - 103.8 (1.30%)
     - 228.6 (3.06%)

What the report counts as over the margin in engine-grade-18 is delay that
the lanes' budgets ask for and their own timing does not: the top now gives
the lanes' configuration inputs their 60 ps and holds for the lanes' outputs
what their minimum budgets allow, where the report times the lanes by their
views. The rest is the one delay cell of about 30 ps that each fabric input
takes where all its loads miss, which overshoots the 10 ps that the margin and
the lead ask.

Pictures: ``runs/pictures/engine_grade_18.png`` and
``runs/pictures/lane_grade_7.png``.

Unchecked
---------

* The flows' figures above are on the flow's own extraction. The sign-off
  figures of these layouts are in the run record signoff-grade-2.
* The top's flow reports take the lanes at their budgets where it repairs, so
  its intermediate slack figures since engine-grade-18 read worse than the
  lanes' views give. Its final report and the closing stage time the lanes by
  their views.
