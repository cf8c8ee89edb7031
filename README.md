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

![routed engine top of release 2.0](runs/pictures/signoff_clean_4.png)

Status
------

The RTL is frozen at commit 0922606. The figures below come from one `make
signoff` run from a clean checkout of commit 314a5f2 (run signoff-clean-4,
recorded in `runs/signoff_clean_4.rst`), which builds A0 and B0 of both levels
to GDS and runs the sign-off command on all four configurations and every own
check, unless a row names another run. Its layouts are those of release 2.0.
Run signoff-clean-5 (`runs/signoff_clean_5.rst`) repeated the target on commit
91909c9, after the fixes of release 2.0's review, and built the same four
layouts byte for byte, with the A0 top's levels check now judged on its own
lane's run (29 checks).
Each open item stands in `signoff/pending` with its figure and cause, and the
runs and their commits are in `runs/runs.csv`.

| level and revision | sign-off | run | state |
|---|---|---|---|
| lane, A0 | SIGNOFF PASS, 27 checks | signoff-clean-4 | signed off |
| engine top, A0 | SIGNOFF PASS, 28 checks | signoff-clean-4 | signed off |
| lane, B0 | SIGNOFF OPEN, 26 checks passed, frozen and goals open | signoff-clean-4 | open, tool |
| engine top, B0 | SIGNOFF OPEN, 28 checks passed, levels open | signoff-clean-4 | open, tool |
| lane, 1.0 GHz grade | SIGNOFF PASS, 28 checks | signoff-grade-2, commit 91a3ff0 | signed off |
| engine top, 1.0 GHz grade | SIGNOFF PASS, 29 checks | signoff-grade-2, commit 91a3ff0 | signed off |

The lane's B0 layout is its A0 layout unchanged. Its ECO reads the routed A0
database with the B0 constraints (hold uncertainty 10 ps, data transitions
110 ps) and finds no hold end under its target and no pin over the limit. The
sign-off's frozen check stops when its start equals the final layout, so it
cannot judge the B0 lane, and the goal on changed cells takes its figures from
that check. The top's B0 ECO resizes three drivers and lays five moved result
wires again, and the frozen check passes on it. The B0 top is open only
because its levels check needs a PASS from the B0 lane. These items stand in
the pending list with reasons that start with `tool:`; tried again on a
rebuild at commit 91a3ff0, the frozen check stopped the same way
(`runs/release_3_1.rst`). The own checks
`frozen-layout` and `change-count` and the equivalence of each B0 netlist with
its A0 netlist stand in for the lane.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.111 ns | slack at least 0 | +97.9 ps | signoff-clean-4 | met |
| lane hold, FF, A0 and B0 | slack at least 0 | +8.9 ps A0, +3.9 ps B0 | signoff-clean-4 | met |
| lane data transition | 150 ps A0, 110 ps B0 | 101.3 ps at SS | signoff-clean-4 | met |
| lane register clock pins, sign-off at TT | 60 ps | 40.0 ps | signoff-clean-4 | met |
| lane static IR drop | 1% | 0.317% | signoff-clean-4 | met |
| lane DRC and LVS | no marker beyond a stock block's | sign-off's drc and lvs pass | signoff-clean-4 | met where judged |
| lane M6 tracks kept for the top | a third of 1,088 | 373 (34.3%) | lane-route-3 | met |
| lane hold buffers | under 8% of cell area | 6.69% | signoff-clean-4 | met |
| engine die area | at most 121,600 um2 at a width of 624.132 um (release 2.0) | 119,815 um2, 624.132 by 191.970 um | signoff-clean-4 | met |
| engine setup, SS | slack at least 0 | +29.9 ps A0, +30.1 ps B0 | signoff-clean-4 | met |
| engine hold, FF, A0 and B0 | slack at least 0 | +14.3 ps A0, +9.3 ps B0 | signoff-clean-4 | met |
| engine data transition | 150 ps A0, 110 ps B0 | 128.4 ps A0, 105.6 ps B0 at SS | signoff-clean-4 | met |
| engine register clock pins, sign-off at TT | 60 ps | 29.5 ps | signoff-clean-4 | met |
| engine static IR drop, VDD and VSS | 2% | 1.28%, 1.26% | signoff-clean-4 | met |
| engine DRC, LVS and routing | no marker beyond a stock block's | sign-off's drc, lvs and routing pass | signoff-clean-4 | met where judged |
| engine hold buffers | under 8% of the top's cell area | 7.26% | signoff-clean-4 | met |
| engine power on the workload | reported | 201.0 mW with the eight lanes | signoff-clean-4 | reported |
| clock transition at every tree pin, SS, own check | 80 ps | 52.7 ps lane, 57.1 ps top | signoff-clean-4 | met |
| core skew across the hierarchy | 100 ps | 67.0 ps SS, 49.7 ps FF | signoff-clean-4 | met |
| flat timing across the hierarchy, A0 | slack at least 0 | +36.2 ps setup SS, +9.3 ps hold FF | signoff-clean-4 | met |
| flat timing across the hierarchy, B0 | slack at least 0 | +36.2 ps setup SS, +3.5 ps hold FF | signoff-clean-4 | met |
| SLVT share | at most 28% a level | 0% lane, 0% top | signoff-clean-4 | met |
| B0 changes | at most 4% of cells a level | 0 lane, 3 of 52,262 top | signoff-clean-4 | met |
| B0 equivalence with A0 | proved | lane and top proved | signoff-clean-4 | met |
| scan chains | at most 1,000 flops, every chain shifts | 4 lane chains of 841 to 844, 44 chains through the top of 732 to 844 | signoff-clean-4 | met |
| engine throughput | at least 1995 tuples a kcycle | 2000 | bench run workload | met |
| lane record and replay rates | at least 995 a kcycle | 1000, 996 | bench run rate | met |
| lane latency | at most 10 cycles | 10 | bench run latency | met |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff-clean-4 | met |
| mutants | 85% and 70% | 30 of 30 and 20 of 20 lane, 29 of 30 and 20 of 20 top | signoff-clean-4 | met |
| lane size | 13,000 placed cells (planned) | 13,019 | signoff-clean-4 | as planned |
| engine size | about 161,000 placed cells (planned) | 156,414, eight lanes and the top | signoff-clean-4 | as planned |
| CI wall time on a clean clone | about 20 minutes | 18 min 45 s | ci-9 | met |

The outlines are 139.32 by 69.66 um (9,705 um2) for the lane, unchanged since
the freeze, and 624.132 by 191.970 um (119,815 um2) for the engine top from
release 2.0 on. Both meet the locked outline goals, whose die area for the top
is release 2.0's outline, at most 119,816 um2. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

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

Open in release 2.0 besides B0: the top's hold buffers take 7.26% of its cell
area against the limit of 8%, after the fabric inputs' hold was repaired 25 ps
early for timing across the hierarchy (`runs/fabric_hold_1.rst`). The flow does not check the moved wires' routes
after its last detailed route, and A0's worst data slew, 128.4 ps against
150 ps, is a moved wire that the router wove across tracks, which B0's ECO lays
again.

The surviving mutant of the top removes the reset of the emitter's output
registers, which the lane's synchronized reset of at least 8 cycles clears
anyway, so no test within the interface specification can see it. The SRAMs
have a typical timing view only, so slack at their pins and their share of power
and IR drop are estimates, and the DRC deck judged only the windows that it
drew. The sign-off's lock check had no locked copy beside the clean checkout and
was not applicable there. It passes in the project's own checkout.

1.0 GHz grade
-------------

The grade of the plan's section "Release 3.0: a 1.0 GHz grade" is a layout of
both levels at 1.0 GHz in release 2.0's outlines, on B0's rules, from the
same RTL. `make signoff-1ghz` builds and signs it off in folders of its own,
and release 2.0 stays the default of `make signoff`; after the grade's last
flow change its four final DEFs were rebuilt byte for byte as in
signoff-clean-5. The figures below come from run signoff-grade-2 on commit
91a3ff0, whose layouts are those of runs lane-grade-7 and engine-grade-18
(`runs/grade_2.rst`).

![routed engine top of the 1.0 GHz grade](runs/pictures/engine_grade_18.png)

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.0 ns | slack at least 0 | +40.3 ps | signoff-grade-2 | met |
| lane hold, FF | slack at least 0 | +4.5 ps (shift), +9.0 ps (func) | signoff-grade-2 | met |
| engine setup, SS, 1.0 ns | slack at least 0 | +55.2 ps | signoff-grade-2 | met |
| engine hold, FF | slack at least 0 | +3.9 ps | signoff-grade-2 | met |
| flat timing across the hierarchy | slack at least 0 | +52.5 ps setup SS, +3.1 ps hold FF | signoff-grade-2 | met |
| data transition | 110 ps | 102.8 ps lane, 104.5 ps top at SS | signoff-grade-2 | met |
| clock transition at every tree pin, own check | 80 ps | 55.5 ps lane, 67.8 ps top | signoff-grade-2 | met |
| engine port budgets | 450, 500 and 900 ps | in the constraints, worst slack +54.9 ps from the result ports' inputs | engine-grade-18 | met |
| lane budgets kept by the final top | each group within its maximum and minimum | every group within both | signoff-grade-2 | met |
| core skew across the hierarchy | 100 ps | 72.8 ps SS, 50.1 ps FF | signoff-grade-2 | met |
| hold buffers | under 8% of each level's cell area | 7.98% lane, 6.84% top | signoff-grade-2 | met |
| SLVT share | at most 28% a level | 2.6% lane, 0% top | signoff-grade-2 | met |
| static drop per rail, SRAMs at 3.4 mW | 1% lane, 2% top | 0.35% lane, 1.44% VDD and 1.42% VSS top | signoff-grade-2 | met |
| outlines | release 2.0's | lane abstract equal to release 2.0's, top 624.132 by 191.970 um | lane-abstract-check, signoff-grade-2 | met |
| scan chains | at most 1,000 flops, every chain shifts | 44 chains of 732 to 844 flops through the top | signoff-grade-2 | met |
| bench figures | 1995 and 995 a kcycle, latency at most 10 | 2000, 1000 and 996, 10 cycles | signoff-grade-2 | met |
| line and branch coverage, mutants | 90%, and 85% and 70% | 100% and 100% at both levels, mutants 100% lane and 96.7% top | signoff-grade-2 | met |
| hold buffers on the worst setup paths | none on a setup-critical end | lane: none on its 20 worst (+38.5 ps); top: none under 33 ps, one on its worst (+54.9 ps) | grade-2 | met |
| power on the workload, SS | reported beside release 2.0's 201.0 mW | 225.2 mW with the eight lanes, 218.4 mW dynamic and 6.8 mW leakage, against 201.0 mW (194.5 and 6.5) in release 2.0 | signoff-grade-2 | reported |

The RTL needed no patch. The top's hold delay fell from 11.69% to 6.84% of its
cell area once the lanes were clocked at the top's own mean and hold was
repaired to 5 ps in place of 15, and the lanes' budgets, now with minimums,
are kept because the top's repair times the lanes at them
(`runs/grade_2.rst`, the constraints document, section 1.0 GHz grade).

Thin margins in the grade: the lane's hold buffers take 7.98% of its cell
area, 0.02 points under the limit; the top's hold in flat timing is +3.1 ps
at FF and in sign-off +3.9 ps; the top's worst data transition, 104.5 ps at
`scan_out[16]`, is 5.5 ps under the limit. The wires from the fabric ports to
their buffers, 109.6 ps in release 3.0, now read at most 86.5 ps.

Size
----

Placed cells are the standard cells of a routed layout, without taps, fill and
macros. `make cell-breakdown` counts each level's cells by kind from its routed
layout. The clock logic is the configuration clock multiplexer, the clock
buffers are the tree's, the repeaters are the port buffers and the buffers of
design and timing repair, and the hold buffers include the delay cell on each
late fabric input. The last row adds the eight lanes to the top, which gives the
engine size in the table of targets.

Cells of smj_engine in run signoff-clean-4:

| kind | cells | area (um2) | share of standard-cell area |
|---|---:|---:|---:|
| logic | 13,114 | 1,037.6 | 13.15% |
| flops | 8,832 | 3,307.3 | 41.91% |
| clock gates and clock logic | 55 | 16.7 | 0.21% |
| clock buffers and inverters | 636 | 167.0 | 2.12% |
| repeaters | 22,285 | 2,790.5 | 35.36% |
| hold buffers | 7,340 | 573.2 | 7.26% |
| standard cells | 52,262 | 7,892.3 | 100% |
| taps and well ties | 7,762 | 226.3 |  |
| fill | 1,022,477 | 29,550.6 |  |
| lanes | 8 | 77,640.2 |  |
| smj_engine in all, with 8 lanes of 13,019 | 156,414 | 24,880.9 |  |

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
| `make signoff-1ghz` | the 1.0 GHz grade of both levels to GDS, its two sign-offs and its own checks; `SIGNOFF_FLAGS` passes on. From a clean checkout it took 69 min 20 s beside other work (signoff-grade-2) |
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
