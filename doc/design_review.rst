Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below is
a failing case worked through the plan, with the change that the plan took
and the test or run in this repository that covers it. A second review of
the plan, from the requirements and the plan alone, added the cases S1 to S5.
The testbench found S6 against the interface specification. The plan's
section After release 1.0 added the cases A1 to A4, for the top's area and the
hand-off, and its section After release 2.0 the cases G1 to G5, for the 1.0 GHz
grade.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - An outer record meets a group whose inner source pauses mid-group.
       If the bank went to the replayer only on the key change, latency
       grew with the group and had no bound.
     - The lane replays the records already written while the loader pauses,
       then joins each further record as it arrives.
     - pipeline model (the bank protocol, section Models); bench run
       ``groups`` with a paused long group, held to the latency bound
   * - R2
     - serious
     - A lane's tuples split over both result ports lose their order, and
       ``tlast`` can come before the lane's last tuple.
     - Lanes 0 to 3 go to ``res0`` and 4 to 7 to ``res1``, each port a round
       robin.
     - bench run ``backpressure``
   * - R3
     - serious
     - Outer ends first while inner groups remain. Banks were returned only
       when an outer head passed their key, so the join never ended.
     - After the outer end every group retires and the inner rest drains
       unstored. After the inner end, remaining outer records are unmatched.
     - both models with either side ending first; bench run ``ends``
   * - R4
     - serious
     - The next join's first inner record was loaded into a bank freed by the
       current join and lost its match.
     - Neither input takes a beat of the next join until both sides of the
       current join have ended.
     - bench run ``ends`` (back-to-back joins)
   * - R5
     - minor
     - A bound on every tuple's latency cannot hold for the later tuples of a
       replay.
     - Latency is counted for a tuple whose lane holds no earlier tuple.
     - figure ``lane_latency_cycles``
   * - R6
     - serious
     - A divider of the core clock held in reset stopped ``cfg_clk`` and left
       the configuration domain in a random state.
     - ``cfg_clk`` is an input from the chip's clock generator, and both
       clocks run during either reset.
     - bench run ``resets``; four-state reset simulation
   * - R7
     - serious
     - The divider's phase was invisible outside, so an AXI4-Lite master on
       the opposite phase lost a core period.
     - ``cfg_clk`` is a port, and the AXI4-Lite ports are timed against it.
     - sign-off timing in ``func``; the early constraint check
   * - R8
     - serious
     - A 48-bit counter read in two halves across a carry gave a mixed value.
     - A snapshot copies all three counters of a lane into shadows in one
       core cycle, and reads come from the shadows.
     - bench run ``registers``
   * - R9
     - serious
     - The spine had fewer horizontal tracks than wires.
     - The merge sits under the result pins of lanes 3 and 7, and the spine
       is about 45 um high.
     - the top's global route with no overflow, in its run record
   * - R10
     - serious
     - B0 transition and hold fixes on whole groups of uniform paths would
       exceed the 4% change limit.
     - The A0 flow repairs to 110 ps and a 10 ps hold margin, and repeaters
       over lanes are sized for 110 ps.
     - B0 readiness check on each routed A0 database (0 cells of the lane and
       0 of the top in run signoff-clean-1), and the B0 ECO of each level,
       which changed no cell (runs lane-b0-1 and engine-b0-1)
   * - R11
     - serious
     - A transit stage beside the lane made the grant a round trip across
       the die in one cycle.
     - A two-entry transit slice per lane sits at the merge with a registered
       ready.
     - the top's placed timing, in its run record
   * - R12
     - minor
     - Refilling a retired bank in its retirement cycle puts about 600 loads
       on the compare.
     - SLVT is planned for the compare cone, and the refill stays.
     - the lane's placed timing; figure ``lane_records_per_kcycle``
   * - S1
     - serious
     - A join with an empty side could not be expressed, since every
       ``tlast`` came with a record, so the lane waited for ever.
     - Each input stream has ``tuser``, which marks a beat without a record.
     - bench run ``ends`` (empty outer, empty inner, both empty)
   * - S2
     - serious
     - ``tlast`` on a tuple and a separate end beat could not be told apart,
       so a consumer could store a false row or drop a real one.
     - Every join ends with one end beat that carries no tuple, and ``tlast``
       is never set on a tuple.
     - every bench run checks it
   * - S3
     - serious
     - Skew between the ``clk`` and ``cfg_clk`` ports, which arises outside
       the engine, had no allowance on the timed paths between them.
     - The integration notes allow 25 ps between the two ports, and the
       constraints add it to the uncertainty between the clocks.
     - the constraints, section Clocks; sign-off timing
   * - S4
     - serious
     - Asynchronous assertion of ``rst_n`` reached synchronous reset inputs
       inside their setup window, so part of the logic cleared.
     - Both edges of each reset are synchronized, and the minimum reset
       length covers the added cycles.
     - bench run ``resets``
   * - S5
     - serious
     - The engine's IR-drop analysis might load the top grid without the
       lanes' current.
     - The sign-off takes each lane's power from its own run by default, and
       the engine's run record must show the lanes in its total.
     - the drop analysis in the sign-off of run engine-full-5, whose
       201.2 mW includes the eight lanes at 24.08 mW each from run
       lane-full-8
   * - S6
     - minor
     - A second outer record of a key meets a group whose inner source has
       paused. Its tuples must follow every tuple of the first outer record,
       so they wait for the record that ends the group, and a latency counted
       from the second outer record alone exceeded 10 cycles.
     - The latency definition counts, among a tuple's deciding records, those
       of every earlier tuple of the lane. The first outer record still gets
       its tuples without waiting for the end of the group.
     - bench run ``latency``
   * - A1
     - serious
     - The spine was sized at 80% track use with the lanes' reserved M6
       counted as free. At the flow's 60% the same formula gives the built
       75 um, and 79 um with 373 tracks a lane, so it shows no gain from using
       the tracks.
     - The spine is sized from the wires that stay in it at each cut, at the
       wires per micron that the built spine routes there.
     - the global route of run engine-area-6 (no overflow on any layer, the
       moved wire on the reserved tracks by bus, 730 nets across the spine
       west of lanes 3 and 7), in the record of runs engine-area-1 to
       engine-area-7
   * - A2
     - serious
     - Wires brought down in a channel, or in the east column, need more M7
       tracks than either has and then run back west in the spine.
     - Each moved bus climbs on M7 over its own lane's result pins and comes
       down on M7 over the result pins of lane 3 or 7, above the merge.
     - the same global route, with M7 use over the result-pin areas (386,
       206, 248 and 259 nets over lanes 0, 1, 3 and 7) and the spine's
       demand at each cut
   * - A3
     - serious
     - A lane step of 149.184 um is repeated only in the channels. Repair
       cuts wires into 80 um pieces and estimates placement wires at 2.7
       times M6's resistance, so it would add buffers that can land only in
       the channels or the spine.
     - The moved buses' repeaters are placed at the channel sites by script,
       kept out of that repair, and their nets judged on global-route
       parasitics.
     - run engine-area-6, repeaters by kind and the moved nets' transitions
       at SS, and run engine-area-9, whose landing buffers spread further
       west and whose parasitics come from the same extraction as the
       sign-off's. The sign-off's worst slew is 107.2 ps at SS there
       (area9-a0-1), under B0's 110 ps
   * - A4
     - minor
     - The hand-off timing ran one corner a session, the register nearest the
       mean arrival differs by corner, and no SDC file set propagated clocks,
       so a file read alone timed ideal clocks.
     - The handed-off SDC is written from one session that holds all corners
       and sets propagated clocks itself, and the hand-off summary is made
       from the handed-off files alone, with its difference from the
       sign-off's slack.
     - runs handoff-2 and handoff-3, and handoff-case-1, where the session
       fails on an SDC that sources a missing file
   * - G1
     - serious
     - The lane's ``cfg_select[0]`` into a counter register used 367 ps inside
       the lane. Kept at 650 ps outside it failed by 17 ps at 1.0 ns, and
       scaled to the period's share, 585 ps was 10 ps below the 595 ps that
       the top needs, which does not shrink with the clock.
     - The engine's port budgets keep their share of the period. The lane's
       budgets come from the top's measured time at each lane pin group at
       1.0 ns, with a table in the constraints document.
     - the budget table of the constraints document (runs engine-grade-1 and
       engine-grade-3), the lane's sign-off (lane-grade-3), the top's and the
       flat timing across the hierarchy in the grade's sign-off run, and the
       top's time at each pin group on the grade's final layouts
   * - G2
     - serious
     - The status read from lane 3's ``stat_overflow`` into the read data
       spent 800 ps in the top, about 26 ps short at 1.0 ns, and the transit
       slice's ready into ``u_lane_4/res_tready`` kept about 8 ps.
     - Both are binding paths of the grade. A register off the latency path
       is allowed as a patch where layout cannot close the read. The read
       data registers and the status multiplexer moved into the spine under
       lanes 1 and 5, and the RTL needed no patch.
     - runs engine-grade-1 (status read -1.1 ps at the west end) and
       engine-grade-3 (+25.3 ps worst, the read off the worst paths), and the
       grade's routed top
   * - G3
     - serious
     - The top's worst path, ``res1_tready`` into the output slice's clock
       gate, carried three hold buffers, and the lane's ``cfg_select`` path
       two.
     - At both levels hold repair takes no setup slack from an end that is
       setup-critical at 1.0 ns.
     - the hold buffers on each level's 20 worst setup paths, counted by
       ``make setup-path-hold-lane`` and ``-engine``: in release 3.0 the
       lane's worst end still carried two; in release 3.1, with the lane's
       configuration inputs at a minimum budget of 60 ps, none of the lane's
       20 worst paths carries one (the worst +38.5 ps). The top's worst,
       ``res1_tready`` into the output slice's clock gate at +54.9 ps, carries
       one, and its paths into the lanes' configuration inputs, which it now
       delays to that budget, up to four at +74.3 ps; no path of either level
       under 33 ps carries one (run grade-2)
   * - G4
     - minor
     - Only paths in ``core_clk`` lose about 111 ps. A ``cfg_clk`` path loses
       222 ps, AXI4-Lite ports 122, fabric ports 61 and result ports 56.
     - The plan gives the loss for each kind of path.
     - the top's timing at 1.0 ns by path group in the record of the grade's
       runs
   * - G5
     - minor
     - The SRAM power of 3.4 mW was called 3 mW scaled with the clock, which
       is 3.33 mW. The grade's table left out the uncertainty between the
       clocks, and the grade cannot include the 900 MHz locked limits.
     - 3.4 mW is rounded up, the uncertainty between the clocks is in the
       grade's constraints, and the grade has locked limits of its own.
     - ``signoff validate`` on ``smj_lane_1ghz.limits.toml`` and
       ``smj_engine_1ghz.limits.toml``, and the static drop at 3.4 mW a SRAM
       in the grade's sign-offs
