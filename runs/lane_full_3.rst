lane-full-3: whole sign-off of the routed lane
==============================================

The whole sign-off ran on the routed lane of lane-route-2 with the
testbench of commit 2d9a5ac, at commit d03028c. The verdict was SIGNOFF
OPEN, with 23 checks passed and every failure on the pending list.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing       6 of 6 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  equiv, rtl, structure, crossings, size, grid, power, ir
   OPEN  bench        14 of 15 items passed
         fail run/test=latency: ... lane_latency_cycles 12 is above 10
   OPEN  coverage, mutants, gatesim   blocked by the latency run
   OPEN  record       runs/signoff.csv has no row for smj_lane
   SIGNOFF OPEN smj_lane (not signed off): 23 passed

The figures were 88.6 ps of setup slack and 8.8 ps of hold slack, 24.06 mW on
the workload, a die of 9,705 um2 and 2,075.3 um2 of standard cells. The full
report's verdict lines are in ``reports/lane_full_3.txt``.

Every open check follows from one testbench run. In its last case an inner
join has outer records 5, 5, 5 and 9 and inner records 3, 4 and, 40 cycles
later, 9. When the inner 9 arrives, the lane first retires the group of key
4, which only then is known to be complete, and then decides the three outer
records of key 5 one a cycle before it matches key 9. The tuple leaves 12
cycles after the inner 9 was taken, against a bound of 10. The lane decides
one outer record a cycle by design, so the case is a real miss of the latency
target for a lane with undecided records queued. Possible fixes are a retire
in the cycle that completes a group, which gains one cycle, and deciding the
outer head and the record behind it together when both are below the oldest
group's key. Neither has been tried.

Coverage and the mutant draw need every run to pass unmutated, so they were not
judged. The DRC deck judged 36 of the die's 98 windows.
