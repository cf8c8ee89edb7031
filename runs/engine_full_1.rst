engine-full-1: first routed top and its whole sign-off
======================================================

The engine top was taken through the clock tree, global and detailed route,
fill and a GDS merged with the routed lane placed eight times, and signed off
once in full. The spine had to grow from the plan's 45 um to 75 um: at 47 and
59 um the buses past lanes 3 and 7 fell to M2 and the global route overflowed,
or detailed routing stalled near 950 markers. The die is 624 by 217 um.

The verdict was SIGNOFF FAIL. Slack (setup +114.4 ps, hold +2.2 ps), clocks,
constraints, sdc, exceptions, corners, grid, power, placement, macros, equiv
and rtl passed. The project's own checks on this top gave a core skew across
the hierarchy of 52.7 ps at SS and 46.6 ps at FF (limit 100 ps), and a B0
readiness of 108 cells (0.19%).

.. code-block:: text

   FAIL routing     rules/Short/M4: 53 ...; 142 markers in all
   FAIL lvs         shorts: 53 shorts ...
   FAIL drc         rule/V6.S.1-2-3: 47012 of 'Min. spacing between V6 : 45nm'
   FAIL electrical  slew/func/SS: 35 pins over; worst 0.243 ns
   FAIL ir          drop/VDD: 2.429 % (at most 2); drop/VSS: 2.5422 %
   FAIL structure   4 constant outputs, 4 unread inputs
   FAIL crossings   919 crossings with no [[crossing]] entry (cfg_clk to core_clk)

Causes as read from the reports: the shorts crowd a 2 um column at the west
pin corner of lanes 3 and 7, where result buses, channel repeaters and the
stream slices meet; the V6 markers come from the top grid's stacked vias,
which lack a cut pitch; each lane's 24 mW reaches its M6 pins through too
little M7 strap; the crossings need the two related clocks declared in the
configuration; and the constant outputs and unread inputs (top bits of the
lane number, the low address bits) are by design and need allow entries.
None of these was fixed in this run. The report's verdict lines are in
``reports/engine_full_1.txt``.
