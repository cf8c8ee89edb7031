lane-full-7: the lane with pin keep-outs
========================================

The first routed top with the signed-off lane had 24 to 32 M5 spacing markers
from its router, three or four pins in every lane copy. The top's router had
reached each of these pins by a via on the pin, and in the lane's abstract the
lane's own M5 metal lay on the next track beside it. The lane now blocks the
track on either side of every pin along the pin's length (commit 3220d5c), and
its abstract leaves these blockages out. The lane routes with no violation, its
timing is unchanged, and the whole sign-off passed with ``--record``.

.. code-block:: text

   PASS  slack        setup/func/SS 0.095383 ns, hold/func/FF 0.009007 ns
   PASS  drc          3 of 3 items passed (36 of 98 windows)
   PASS  ir           drop/VDD 0.317 %, drop/VSS 0.303 %
   SIGNOFF PASS smj_lane: 27 passed

.. list-table::
   :header-rows: 1

   * - figure
     - lane-full-6
     - lane-full-7
   * - setup slack, SS
     - +95.2 ps
     - +95.4 ps
   * - hold slack, FF
     - +9.0 ps
     - +9.0 ps
   * - cells placed
     - 12,708
     - 12,708
   * - wire length
     - 121,796 um
     - 121,794 um

The keep-outs did not clear the top's markers. Its router still finds three
pins of every lane reachable only by a via on the pin, and flags that via
against the abstract's obstruction over the pin row (run engine-full-2). A try
that opened the abstract's obstruction around every pin gave the top 4,612
markers, and one that closed the M6 band over the pin row gave 162, so both
were dropped.
