Durban-SMJ sort-merge join engine
=================================

Durban-SMJ is the eight-lane sort-merge join engine of a database join
accelerator, built in ASAP7 for 900 MHz, with a 1.0 GHz grade in the same
outlines. Each lane (`smj_lane`) joins an outer
and an inner key-sorted stream of 128-bit records through a two-bank group
buffer of four 256x64 SRAMs, and gives inner, left outer, semi or anti join
tuples of 192 bits. The engine top (`smj_engine`) holds the eight lanes, a
register slice for each of the sixteen fabric streams, the round-robin merge
onto two result ports and a 32-bit AXI4-Lite configuration slave. The lane is
hardened once and placed eight times.

![routed engine top, A0 of the mended RTL](runs/pictures/signoff_clean_6.png)

Status
------

The RTL was last changed at commit ea91289, which ends the mends of the
lane's latency, the stream slices' discarded beats and the core-reset accesses
(`runs/mend_1.rst`). The figures below come from two runs in clean checkouts
of commit 1bc2ebf with the locked files beside them, unless a row names another
run. `make signoff SIGNOFF_FLAGS=--record` (run signoff-clean-6,
`runs/signoff_clean_6.rst`) built A0 and B0 of both levels to GDS and ran the
sign-off command on all four configurations and every own check, and `make
signoff-1ghz SIGNOFF_FLAGS=--record` (run signoff-grade-3) did the same for the
1.0 GHz grade. Later commits change only the bench's discards run, records and
documents. Each open item stands in
`signoff/pending` with its figure and cause, and the runs and their commits are
in `runs/runs.csv`.

| level and revision | sign-off | run | state |
|---|---|---|---|
| lane, A0 | SIGNOFF PASS, 28 checks | signoff-clean-6 | signed off |
| engine top, A0 | SIGNOFF PASS, 29 checks | signoff-clean-6 | signed off |
| lane, B0 | SIGNOFF OPEN, 27 checks passed, frozen and goals open | signoff-clean-6 | open, tool |
| engine top, B0 | SIGNOFF OPEN, 29 checks passed, levels open | signoff-clean-6 | open, tool |
| lane, 1.0 GHz grade | SIGNOFF PASS, 28 checks | signoff-grade-3 | signed off |
| engine top, 1.0 GHz grade | SIGNOFF PASS, 29 checks | signoff-grade-3 | signed off |

The lane's B0 layout is its A0 layout unchanged. Its ECO reads the routed A0
database with the B0 constraints (hold uncertainty 10 ps, data transitions
110 ps) and finds no hold end under its target and no pin over the limit. The
sign-off's frozen check stops when its start equals the final layout, so it
cannot judge the B0 lane, and the goal on changed cells takes its figures from
that check. The top's B0 ECO resizes ten drivers, moves five cells and lays
four moved result wires again (15 changes of 50,610 A0 cells), and the frozen
check passes on it. The B0 top's levels check needs a PASS from the B0 lane.
Its sign-off was started by hand with the Makefile's own command beside the A0
top's, so that it ended within the session, and every other check passed. These items stand in the pending list with reasons that
start with `tool:`; tried again in signoff-clean-6, the frozen check stopped
the same way. The own checks `frozen-layout` and `change-count` and the
equivalence of each B0 netlist with its A0 netlist stand in for the lane.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.111 ns | slack at least 0 | +70.4 ps | signoff-clean-6 | met |
| lane hold, FF, A0 and B0 | slack at least 0 | +9.0 ps A0, +4.0 ps B0 | signoff-clean-6 | met |
| lane data transition | 150 ps A0, 110 ps B0 | 101.2 ps at SS | signoff-clean-6 | met |
| lane register clock pins, sign-off at TT | 60 ps | 41.3 ps | signoff-clean-6 | met |
| lane static IR drop | 1% | 0.33% VDD, 0.37% VSS | signoff-clean-6 | met |
| lane DRC and LVS | no marker beyond a stock block's | sign-off's drc and lvs pass | signoff-clean-6 | met where judged |
| lane M6 tracks kept for the top | a third of 1,088 | 373 (34.3%) | mend-5, same layout as signoff-clean-6 | met |
| lane hold buffers | under 8% of cell area | 2.20% | signoff-clean-6 | met |
| lane outline | release 1.0's, at most 9,706 um2 | 139.32 by 69.66 um, 52.1% filled at the start | signoff-clean-6, mend-5 | met |
| engine die area | at most 119,816 um2 at a width of 624.132 um (release 2.0) | 119,815 um2, 624.132 by 191.970 um | signoff-clean-6 | met |
| engine setup, SS | slack at least 0 | +61.6 ps A0, +61.6 ps B0 | signoff-clean-6 | met |
| engine hold, FF, A0 and B0 | slack at least 0 | +14.4 ps A0, +9.4 ps B0 | signoff-clean-6 | met |
| engine data transition | 150 ps A0, 110 ps B0 | 127.1 ps A0, 109.7 ps B0 at SS | signoff-clean-6 | met |
| engine register clock pins, sign-off at TT | 60 ps | 28.2 ps | signoff-clean-6 | met |
| engine static IR drop, VDD and VSS | 2% | 1.28%, 1.26% | signoff-clean-6 | met |
| engine DRC, LVS and routing | no marker beyond a stock block's | sign-off's drc, lvs and routing pass | signoff-clean-6 | met where judged |
| engine hold buffers | under 8% of the top's cell area | 6.48% | signoff-clean-6 | met |
| engine power on the workload | reported | 201.1 mW with the eight lanes | signoff-clean-6 | reported |
| clock transition at every tree pin, SS, own check | 80 ps | 55.3 ps lane, 68.2 ps top | signoff-clean-6 | met |
| core skew across the hierarchy | 100 ps | 90.2 ps SS, 59.7 ps FF | signoff-clean-6 | met |
| flat timing across the hierarchy, A0 | slack at least 0 | +61.5 ps setup SS, +8.6 ps hold FF | signoff-clean-6 | met |
| flat timing across the hierarchy, B0 | slack at least 0 | +61.5 ps setup SS, +3.8 ps hold FF | signoff-clean-6 | met |
| SLVT share | at most 28% a level | 0% lane, 0% top | signoff-clean-6 | met |
| B0 changes | at most 4% of cells a level | 0 lane, 15 of 50,614 top (10 resized, 5 moved) | signoff-clean-6 | met |
| B0 equivalence with A0 | proved | lane and top proved | signoff-clean-6 | met |
| scan chains | at most 1,000 flops, every chain shifts | 4 lane chains of 841 to 844, 44 chains through the top of 728 to 844 | signoff-clean-6 | met |
| engine throughput | at least 1995 tuples a kcycle | 2000 | signoff-clean-6, bench run workload | met |
| lane record and replay rates | at least 995 a kcycle | 1352, 996 | signoff-clean-6, bench run rate | met |
| lane latency | at most 10 cycles | 10, with the directed cases and the search of the latency run | signoff-clean-6, bench run latency | met |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff-clean-6 | met |
| mutants | 85% and 70% | 30 of 30 and 19 of 20 lane, 29 of 30 and 20 of 20 top | signoff-clean-6 | met |
| lane size | 13,000 placed cells (planned) | 11,614 | signoff-clean-6 | under plan |
| engine size | about 161,000 placed cells (planned) | 143,526, eight lanes and the top | signoff-clean-6 | under plan |
| CI wall time on a clean clone | about 20 minutes | 23 min 20 s | ci-14 | over by 3 min |

The outlines are 139.32 by 69.66 um (9,705 um2) for the lane, unchanged since
the freeze, and 624.132 by 191.970 um (119,815 um2) for the engine top from
release 2.0 on. Both meet the locked outline goals, whose die area for the top
is release 2.0's outline, at most 119,816 um2. The mended lane's netlist would
take one more row by the start utilization of 52%, so the flow keeps the frozen
rows and the lane starts 52.1% filled. After the freeze an RTL change needs a
reason from a report, a review or a failing test; the mends had failing tests.

Release 1.0 is A0 of both levels at commit e4d9a95. `signoff run --release`
gave SIGNOFF PASS for the lane (lane-release-1, 29 checks) and the engine top
(engine-release-1, 30 checks). B0 is not signed off at either level. Its
release runs gave SIGNOFF FAIL on the items that the pending list holds for it
(`runs/release_1.rst`).

Release 1.1 is the hand-off of commit 09c2edf, written by `make handoff` in a
clean checkout (run handoff-3, `runs/release_1_1.rst`). It holds the same
layouts as release 1.0. Its SDCs are resolved, with propagated clocks and every
port budget counted from a named register, and its timing summary comes from
fresh sessions that read only the handed-off files and the kit's libraries,
with each slack's difference from the sign-off's.

Release 2.0 is A0 of both levels at commit 214f25c, with the top's new
outline: the result buses of lanes 0, 1, 4 and 5 cross the lanes on their
reserved M6 tracks, repeated only in the channels, and the spine is sized from
the wires that stay in it. `signoff run --release` gave SIGNOFF PASS for the
lane (lane-release-2, 29 checks) and the engine top (engine-release-2,
30 checks) on the layouts of signoff-clean-4 (`runs/release_2.rst`). Its
hand-off is that of run handoff-4 (`runs/handoff_4.rst`), whose top timing
reads within 0.9 ps of the sign-off's in func mode, since the top's parasitics
now come from OpenROAD's extraction as the sign-off's do. B0 is not released at
either level. Release 1.1's outline, with every result bus in the spine,
builds from its own commit, 09c2edf.

Release 3.1 is the 1.0 GHz grade of both levels at commit 91a3ff0, signed
off on every target of the grade. One `make signoff-1ghz` from a clean
checkout of that commit, with the locked files beside it, gave SIGNOFF PASS
for the lane (28 checks) and the engine top (29 checks) and passed every own
check of the grade (run signoff-grade-2, `runs/signoff_grade_2.rst`).
`signoff run --release` then gave SIGNOFF PASS for the lane (lane-release-4,
29 checks) and the top (engine-release-4, 30 checks) with the recorded figures
committed (`runs/release_3_1.rst`). Its hand-off is that of run
handoff-grade-2, whose top timing reads within 0.2 ps of the sign-off's in
func mode at every corner. Release 3.0, at commit 2c1418c, failed the grade's
own check of the top's hold buffers (11.69%) and is superseded.

Releases 1.0 to 3.1 carry three faults that the current RTL mends: a lane
latency of up to 12 cycles, a lost cycle in a live join at a beat with
`tuser` set and `tlast` clear, and lane registers taken and answered during a
core reset (`runs/mend_1.rst`). The mended layouts are signed off but not
released, and no hand-off was written for them; the layout figures of the
integration notes describe the hand-offs of releases 2.0 and 3.1.

Thin or open on the mended layouts: the core skew across the hierarchy is
90.2 ps at SS against 100 ps in A0; the flow does not check the moved wires'
routes after its last detailed route, and B0's ECO and the grade's closing
stage lay again those that the router wove across tracks, which took four
rounds in one trial (mend-4). The lane takes up to 1,352 records a kcycle on the
rate run, since an outer decision and an inner group's start can share a cycle.

The surviving mutant of the lane forces `head_ready` to 1 in the term that
finds an inner head opening a group. That term counts only in a decision
cycle with an outer record at the head, where the lane is neither halted nor
discarding and the outer side has not ended, and the 257th record of a key is
never a new key, so the mutant changes no output for any input, sorted or not.
The bench's unsorted joins (run groups) pass on it, as they must. The top had no
survivor in CI's mutation check on the final bench (run ci-14); the sign-off
of commit 1bc2ebf ran before the discards run's last change. The SRAMs
have a typical timing view only, so slack at their pins and their share of power
and IR drop are estimates, and the DRC deck judged only the windows that it
drew. The sign-off's lock check had no locked copy beside the clean checkout and
was not applicable there. It passes in the project's own checkout.

1.0 GHz grade
-------------

The grade of the plan's section "Release 3.0: a 1.0 GHz grade" is a layout of
both levels at 1.0 GHz in release 2.0's outlines, on B0's rules, from the
same RTL. `make signoff-1ghz` builds and signs it off in folders of its own,
and A0 and B0 at 900 MHz stay the default of `make signoff`. The figures below
come from run signoff-grade-3 on commit 1bc2ebf, the mended RTL, which took
1 h 54 min beside the A0 and B0 sign-off and CI (`runs/signoff_clean_6.rst`).
Release 3.1 is the grade of the unmended RTL at commit 91a3ff0
(`runs/grade_2.rst`).

![routed engine top of the 1.0 GHz grade, before its closing stage](runs/pictures/signoff_grade_3.png)

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.0 ns | slack at least 0 | +32.0 ps | signoff-grade-3 | met |
| lane hold, FF | slack at least 0 | +4.9 ps (shift), +8.6 ps (func) | signoff-grade-3 | met |
| engine setup, SS, 1.0 ns | slack at least 0 | +71.2 ps | signoff-grade-3 | met |
| engine hold, FF | slack at least 0 | +4.7 ps | signoff-grade-3 | met |
| flat timing across the hierarchy | slack at least 0 | +50.0 ps setup SS, +4.7 ps hold FF | signoff-grade-3 | met |
| data transition | 110 ps | 101.7 ps lane, 109.6 ps top at SS | signoff-grade-3 | met |
| clock transition at every tree pin, own check | 80 ps | 50.7 ps lane, 58.8 ps top | signoff-grade-3 | met |
| lane budgets kept by the final top | each group within its maximum and minimum | every group within both | signoff-grade-3 | met |
| core skew across the hierarchy | 100 ps | 68.0 ps SS, 51.8 ps FF | signoff-grade-3 | met |
| hold buffers | under 8% of each level's cell area | 3.20% lane, 6.84% top | signoff-grade-3 | met |
| SLVT share | at most 28% a level | 0.9% lane, 0% top | signoff-grade-3 | met |
| static drop per rail, SRAMs at 3.4 mW | 1% lane, 2% top | 0.35% VDD and 0.41% VSS lane, 1.43% VDD and 1.41% VSS top | signoff-grade-3 | met |
| outlines | release 2.0's | lane abstract equal to the 900 MHz lane's, top 624.132 by 191.970 um | mend-5 (lane-abstract-check), signoff-grade-3 | met |
| scan chains | at most 1,000 flops, every chain shifts | 44 chains of 728 to 844 flops through the top | signoff-grade-3 | met |
| bench figures | 1995 and 995 a kcycle, latency at most 10 | 2000, 1352 and 996, 10 cycles | signoff-grade-3 | met |
| line and branch coverage, mutants | 90%, and 85% and 70% | 100% and 100% at both levels, mutants 100% and 95% lane, 96.7% and 100% top | signoff-grade-3 | met |
| power on the workload, SS | reported | 224.4 mW with the eight lanes, against 225.2 mW in release 3.1 | signoff-grade-3 | reported |

The grade's lane now takes 3.20% of its cell area in hold buffers, against
7.98% in release 3.1, since its chains are stitched again leaf by leaf after
the tree. The lane budgets of `rst_n` and `scan_out` have minimums of 0 and
-10 ps, derived again from the mended top (the constraints document, section
1.0 GHz grade).

Thin margins in the grade: the top's worst data transition, 109.6 ps at a
repeater of a moved result wire, is 0.4 ps under the limit; the top's hold is
+4.7 ps at FF; the lane's shift-mode hold is +4.9 ps. The top's one surviving
mutant in this run, a stuck slice flag that drops beats after an empty slice,
is killed by the discards run of commit d23b42b (run ci-14).

Size
----

Placed cells are the standard cells of a routed layout, without taps, fill and
macros. `make cell-breakdown` counts each level's cells by kind from its routed
layout. The clock logic is the configuration clock multiplexer, the clock
buffers are the tree's, the repeaters are the port buffers and the buffers of
design and timing repair, and the hold buffers include the delay cell on each
late fabric input. The last row adds the eight lanes to the top, which gives the
engine size in the table of targets.

Cells of smj_engine in run signoff-clean-6:

| kind | cells | area (um2) | share of standard-cell area |
|---|---:|---:|---:|
| logic | 13,236 | 1,053.4 | 13.48% |
| flops | 8,850 | 3,296.4 | 42.18% |
| clock gates and clock logic | 55 | 16.7 | 0.21% |
| clock buffers and inverters | 658 | 172.8 | 2.21% |
| repeaters | 21,574 | 2,769.7 | 35.44% |
| hold buffers | 6,241 | 506.6 | 6.48% |
| standard cells | 50,614 | 7,815.5 | 100% |
| taps and well ties | 7,762 | 226.3 |  |
| fill | 1,024,271 | 29,627.3 |  |
| lanes | 8 | 77,640.2 |  |
| smj_engine in all, with 8 lanes of 11,614 | 143,526 | 24,200.4 |  |

Documents
---------

| document | contents |
|---|---|
| `doc/plan.rst` | the specification as built: data flow, clocking, micro-architecture, floorplan, power, test |
| `doc/interface.rst` | everything seen at the ports and registers |
| `doc/bank_protocol.rst` | the group buffer hand-off and its Murphi models |
| `doc/constraints.rst` | modes, clocks, port budgets and exceptions |
| `doc/integration.rst` | notes for the chip integration team, with the hand-off timing summary |
| `doc/design_review.rst` | the design review's findings and what covers each |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools and which runs each step |

Building
--------

The project needs the machine's installed tools: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (`tools/check_installed.sh` checks for them), OpenROAD,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` installs the Debian package `rumur` if it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutant checks at both levels side by side, the lane through placement with its equivalence and floorplan checks, the early sign-off of both levels and the top's floorplan check, and the same early checks of the 1.0 GHz grade |
| `make signoff` | A0 and B0 of both levels to GDS, the sign-off of all four configurations, the B0 equivalences and every own check of both revisions; `SIGNOFF_FLAGS=--record` or `--release` passes on. It runs at most four parts at once and the two top sign-offs one after the other, since a top's sign-off takes up to 14 GB; it took 2 h 6 min on 15 cores, with the machine's memory in use at up to 32 GB with other work beside it (signoff-clean-5), so it wants a machine of 48 GB |
| `make signoff-1ghz` | the 1.0 GHz grade of both levels to GDS, its two sign-offs and its own checks; `SIGNOFF_FLAGS` passes on. From a clean checkout it took 69 min 20 s beside other work (signoff-grade-2), and 1 h 54 min beside `make signoff` and CI (signoff-grade-3) |
| `make lane-final-1ghz`, `make engine-b0-1ghz` | the grade's lane, and the grade's top with its closing stage; any target name ending in `-1ghz` runs that target for the grade |
| `make handoff-1ghz` | the grade's views into `build/handoff_1ghz/`, with its timing session script and summary |
| `make lane-abstract-check`, `make lane-abstract-cases` | the grade's lane abstract against release 2.0's (size, pins, supply pins, M6 obstructions), and the check on a moved pin and an added obstruction, where it must fail |
| `make setup-path-hold-lane`, `make setup-path-hold-engine`, `make path-groups-engine`, `make hold-causes-engine` | reports for the run records: hold buffers on each level's 20 worst setup paths, the top's worst setup slack by kind of path, and the top's hold buffers by kind of end and by cause |
| `make lane-budgets-1ghz`, `make lane-budgets-cases-1ghz` | the engine's time at each lane pin group against the grade's lane budgets, maximum at SS and minimum at FF (one of the grade's own checks), and the check on faulty budgets, where it must fail |
| `make lane-final`, `make engine-final` | A0 of the lane or the top from RTL to a routed database and GDS |
| `make lane-b0`, `make engine-b0` | the B0 ECO of the lane or the top on its routed A0 database |
| `make lane-b0-equivalence`, `make engine-b0-equivalence` | each B0 netlist proved equal to its A0 netlist |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and resolved SDC of A0 and B0 at both levels into `build/handoff/`, with the timing session script and a timing summary made from the handed-off files alone |
| `make own-checks`, `make own-checks-b0` | the project's own checks that the sign-off command does not make, on A0 or on B0 |
| `make own-checks-selftest`, `make frozen-layout-cases`, `make engine-floorplan-cases` | each own check on a bad input made for it, where it must fail |
| `make own-checks-selftest-handoff-session` | the hand-off's timing session on an SDC that sources a missing file, where it must fail (needs a built hand-off) |
| `make engine-floorplan-check` | the top's die, spine, channels, lane rows and orientation and pin sides from its placed DEF, against the limits of release 2.0 (part of `make ci`) |
| `make lane-picture` | the routed lane's picture, with its SRAMs, pins and kept M6 tracks apart |
| `make cell-breakdown` | each level's routed cells by kind |
| `make model` | model-check the bank hand-off (outside CI) |
| `make bench`, `make throughput` | the testbench in both simulators, and the throughput runs at FIFO depths 4 and 10 |

`build/` is where every result goes. On the team's machines it is a link to a
cache folder, made by hand; in a fresh checkout the Makefile makes a plain
folder.
