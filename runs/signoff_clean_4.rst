signoff-clean-4: release 2.0's layouts from a clean checkout
============================================================

Commit 314a5f2 was cloned into a new folder, its ``build/`` linked to a new
empty folder, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` run
once. It built A0 and B0 of both levels to GDS, the B0 equivalences, the four
sign-offs and every own check of both revisions. The run started at 20:59 and
ended after 1 h 14 min with exit status 2, since the B0 sign-offs are open on
their ``tool:`` rows. ``runs/signoff.csv`` is recorded from it. The lane is
that of release 1.0, and the top is release 2.0's, built as in run
engine-lead-2 (same final figures: 52,262 cells, setup +30.2 ps at SS in the
flow). Run signoff-clean-3 on commit a91eb85 was stopped after 17 minutes,
when the B0 ECO on the same layout left four moved wires open (run
engine-lead2-b0-1).

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - lane A0 sign-off
     - SIGNOFF PASS, 27 checks
   * - top A0 sign-off
     - SIGNOFF PASS, 28 checks
   * - lane B0 sign-off
     - SIGNOFF OPEN, 26 checks passed, frozen and goals open
   * - top B0 sign-off
     - SIGNOFF OPEN, 28 checks passed, levels open
   * - own checks of A0 and of B0, 14 targets each
     - all pass
   * - B0 against A0 equivalence, both levels
     - equivalent

Verdict lines::

    smj_lane: SIGNOFF PASS smj_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    smj_engine: SIGNOFF PASS smj_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    smj_lane_b0: SIGNOFF OPEN smj_lane_b0 (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    smj_engine_b0: SIGNOFF OPEN smj_engine_b0 (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The top's B0 ECO now changes the layout, so the sign-off's frozen check judges
it and passes, and the goal on changed cells takes its figure::

    PASS  frozen   logic 0 changes, ports 0 changes, pins 0 changes, ...
    changed_cells_pct=0.00574 (cells_added 0, cells_resized 3, cells_moved 0)

The lane's B0 equals its A0 layout, and the frozen check still stops there
with ``frozen.start is the final layout itself``. The B0 top is open only
because its levels check needs a PASS from the B0 lane. The pending rows
``smj_engine_b0:frozen``, ``smj_engine_b0:goals`` and ``release_2:top_area``
are gone, and ``smj_engine_b0:levels`` says why it stays.

Own checks, A0 and B0 of the top::

    flat_timing build/engine/7_final.v: pass, worst slack func SS setup 36.2 ps, hold 20.3 ps; func FF setup 268.1 ps, hold 9.3 ps; ...
    flat_timing build/engine_b0/7_final.v: pass, ... func FF ... hold 4.3 ps; ...
    hold_buffers build/engine/7_final.def: pass, 7340 hold buffers take 573.2 of 7892.3 um2 of standard cells (7.26%, under 8%)

.. list-table:: the top's sign-off figures
   :header-rows: 1

   * - figure
     - signoff-clean-1 (release 1.0)
     - signoff-clean-4 (release 2.0)
   * - die
     - 135,150 um2
     - 119,815 um2
   * - placed cells of the top
     - 55,745
     - 52,262
   * - setup at SS, A0 and B0
     - +53.1 ps, +53.1 ps
     - +29.9 ps, +30.1 ps
   * - hold at FF, A0 and B0
     - +7.2 ps, +2.2 ps
     - +14.3 ps, +9.3 ps
   * - worst data slew at SS, A0 and B0
     - 106.9 ps
     - 128.4 ps (limit 150), 105.6 ps (limit 110)
   * - static drop, VDD and VSS
     - 1.27%, 1.26%
     - 1.28%, 1.26%
   * - power on the workload
     - 201.2 mW
     - 201.0 mW

The A0 top's worst slew is ``result_repeater2144/A`` at 128.4 ps, a moved wire
that the router wove across tracks, which B0's ECO lays again.

What went unchecked
-------------------

* The DRC deck judges the windows that it draws, as before. The sign-off's
  drc check passed at both levels.
* Release 1.1's outline (``ENGINE_RESULT_BUSES = spine``) was not rebuilt.
