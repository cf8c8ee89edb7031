signoff-clean-6 and signoff-grade-3: the mended RTL signed off
===============================================================

Runs signoff-clean-6 and signoff-grade-3 were ``make signoff
SIGNOFF_FLAGS=--record`` and ``make signoff-1ghz SIGNOFF_FLAGS=--record``, each
in its own clean checkout of commit 1bc2ebf with the locked files beside it and
an empty build folder, side by side with each other and with CI run ci-14.
They built A0, B0 and the 1.0 GHz grade of both levels to GDS from the mended
RTL (``runs/mend_1.rst``), signed each off and ran every own check. Every final
DEF is byte for byte that of trial mend-5. To fit the session, the B0 top's
sign-off was started by hand with the Makefile's own command once the other
tops' runs had left room in memory, beside the A0 top's, and the make was
stopped. The B0 top's run ended open on its levels check alone, as the pending
list records, with setup +61.6 ps at SS, hold +9.4 ps at FF and a worst data
transition of 109.7 ps against 110 ps.

::

    smj_lane: SIGNOFF PASS smj_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    smj_engine: SIGNOFF PASS smj_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    smj_lane_b0: SIGNOFF OPEN smj_lane_b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    smj_engine_b0: SIGNOFF OPEN smj_engine_b0 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    own checks A0: exit 0
    own checks B0: exit 0
    B0 against A0 equivalence: exit 0
    smj_lane_1ghz: SIGNOFF PASS smj_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    smj_engine_1ghz: SIGNOFF PASS smj_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks A0: exit 0 (the grade's)

The lock check passed at every level. The B0 lane is the A0 lane unchanged, so
its frozen check stopped again with "frozen.start is the final layout itself"
and its goals row, which reads that check's figures, stayed open, as the
pending list records. Every own check of A0, B0 and the grade passed::

    hold_buffers build/lane/7_final.def: pass, 613 hold buffers take 45.0 of 2048.1 um2 of standard cells (2.20%, under 8%)
    hold_buffers build/engine/7_final.def: pass, 6241 hold buffers take 506.6 of 7815.5 um2 of standard cells (6.48%, under 8%)
    clock_slew build/engine/7_final.def: pass, worst clock slew 68.2 ps at clkbuf_18_8_0_clk/A in func at SS, 0 slews over 80 ps among 10285 clock pins in every mode and corner
    flat_timing build/engine/7_final.v: pass, worst slack func SS setup 61.5 ps, hold 26.5 ps; func FF setup 306.3 ps, hold 8.6 ps; ...
    core_skew build/engine/7_final.v: pass, core_clk skew 90.2 ps at SS (...); 59.7 ps at FF (...) over the top and 8 blocks, at most 100 ps
    scan_shift build/engine/7_final.v: pass, 44 chains of 728 to 844 flops hold all 35830 scan flops, ...
    B0 against A0 equivalence: exit 0
    hold_buffers build/lane_1ghz/7_final.def: pass, 885 hold buffers take 68.8 of 2150.1 um2 of standard cells (3.20%, under 8%)
    hold_buffers build/engine_1ghz_closing/7_final.def: pass, 5958 hold buffers take 503.6 of 7364.8 um2 of standard cells (6.84%, under 8%)
    flat_timing build/engine_1ghz_closing/7_final.v: pass, worst slack func SS setup 50.0 ps, hold 19.4 ps; func FF setup 265.8 ps, hold 4.7 ps; ...
    core_skew build/engine_1ghz_closing/7_final.v: pass, core_clk skew 68.0 ps at SS (...); 51.8 ps at FF (...)
    lane_budgets build/engine_1ghz_closing/7_final.v: pass, every lane pin group within its budgets

The lane's only surviving mutant forces ``head_ready`` to 1 in the term for an
inner head that opens a group, which changes no output for any input (the
README gives the reasoning). The bench was later given a discards case whose
next join comes after the slice has emptied (commit d23b42b), which kills a
surviving mutant of the top's slice flag. CI run ci-14 ran the mutation check
on that bench and the top had no survivor.

Sign-off figures against releases 2.0 (signoff-clean-4) and 3.1
(signoff-grade-2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-clean-4) or 3.1 (signoff-grade-2)
     - mended (signoff-clean-6 or signoff-grade-3)
   * - lane A0 setup at SS, hold at FF
     - +97.9 ps, +8.9 ps
     - +70.4 ps, +9.0 ps
   * - lane B0 hold at FF
     - +3.9 ps
     - +4.0 ps
   * - top A0 setup at SS, hold at FF
     - +29.9 ps, +14.3 ps
     - +61.6 ps, +14.4 ps
   * - top B0 setup at SS, hold at FF
     - +30.1 ps, +9.3 ps
     - +61.6 ps, +9.4 ps
   * - top A0 worst data transition at SS
     - 128.4 ps
     - 127.1 ps
   * - hold buffers, lane and top, A0
     - 6.69%, 7.26%
     - 2.20%, 6.48%
   * - core skew, A0, SS and FF
     - 67.0 ps, 49.7 ps
     - 90.2 ps, 59.7 ps
   * - top static drop, VDD and VSS, A0
     - 1.28%, 1.26%
     - 1.28%, 1.26%
   * - power on the workload, A0
     - 201.0 mW
     - 201.1 mW
   * - placed cells, lane and top, A0
     - 13,019 and 52,262
     - 11,614 and 50,614
   * - grade lane setup, hold (shift)
     - +40.3 ps, +4.5 ps
     - +32.0 ps, +4.9 ps
   * - grade top setup, hold
     - +55.2 ps, +3.9 ps
     - +71.2 ps, +4.7 ps
   * - grade hold buffers, lane and top
     - 7.98%, 6.84%
     - 3.20%, 6.84%
   * - grade worst data transition, lane and top
     - 102.8 ps, 104.5 ps
     - 101.7 ps, 109.6 ps
   * - grade power on the workload
     - 225.2 mW
     - 224.4 mW

Not checked here: the hand-off views of the mended layouts (no ``make
handoff`` was run), and the setup paths' hold buffers (``make
setup-path-hold-*``), which release 3.1's record gives for its layouts.
