Durban-SMJ sort-merge join engine
=================================

Durban-SMJ is the eight-lane sort-merge join engine of a database join
accelerator, built in ASAP7 for 900 MHz. Each lane (`smj_lane`) joins an outer
and an inner key-sorted stream of 128-bit records through a two-bank group
buffer of four 256x64 SRAMs, and gives inner, left outer, semi or anti join
tuples of 192 bits. The engine top (`smj_engine`) holds the eight lanes, a
register slice for each of the sixteen fabric streams, the round-robin merge
onto two result ports and a 32-bit AXI4-Lite configuration slave. The lane is
hardened once and placed eight times.

![routed engine top](runs/pictures/engine_route_1.png)

Status
------

The RTL is frozen at commit 0922606. The figures below come from one `make
signoff` run from a clean checkout of commit b73d76f (run signoff-clean-1,
recorded in `runs/signoff_clean_1.rst`), which builds A0 and B0 of both levels
to GDS and runs the sign-off command on all four configurations and every own
check, unless a row names another run. The layouts of that run are those of
releases 1.0 and 1.1. Each open item stands in `signoff/pending` with its
figure and cause, and the runs and their commits are in `runs/runs.csv`.

| level and revision | sign-off | run | state |
|---|---|---|---|
| lane, A0 | SIGNOFF PASS, 27 checks | lane-full-8 | signed off |
| engine top, A0 | SIGNOFF PASS, 28 checks | engine-full-5 | signed off |
| lane, B0 | SIGNOFF OPEN, 26 checks passed, frozen and goals open | lane-b0-1 | open, tool |
| engine top, B0 | SIGNOFF OPEN, 26 checks passed, frozen, levels and goals open | engine-b0-1 | open, tool |

The B0 layouts are the A0 layouts unchanged. Each level's ECO reads its routed
A0 database with the B0 constraints (hold uncertainty 10 ps, data transitions
110 ps) and finds no hold end under its target and no pin over the limit, since
the A0 flows already repair to B0's targets. The sign-off's frozen check stops
when its start equals the final layout, so it cannot judge B0, and the goal on
changed cells takes its figures from that check. Both items stand in the
pending list with reasons that start with `tool:`, and the B0 top is open
because its lane is. The own checks `frozen-layout` and `change-count` (0 cells
changed at both levels) and the equivalence of each B0 netlist with its A0
netlist stand in.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.111 ns | slack at least 0 | +97.9 ps | lane-full-8 | met |
| lane hold, FF, A0 and B0 | slack at least 0 | +8.9 ps A0, +3.9 ps B0 | lane-full-8, lane-b0-1 | met |
| lane data transition | 150 ps A0, 110 ps B0 | 101.7 ps at SS | lane-route-3 | met |
| lane register clock pins, sign-off at TT | 60 ps | 40.0 ps | lane-full-8 | met |
| lane static IR drop | 1% | 0.317% | lane-full-8 | met |
| lane DRC and LVS | no marker beyond a stock block's | none in 36 of 98 windows, LVS clean | lane-full-8 | met where judged |
| lane M6 tracks kept for the top | a third of 1,088 | 373 (34.3%) | lane-route-3 | met |
| lane hold buffers | under 8% of cell area | 6.69% | signoff-clean-1 | met |
| engine setup, SS | slack at least 0 | +53.1 ps | engine-full-5 | met |
| engine hold, FF, A0 and B0 | slack at least 0 | +7.2 ps A0, +2.2 ps B0 | engine-full-5, engine-b0-1 | met |
| engine data transition | 150 ps A0, 110 ps B0 | 106.9 ps at SS | engine-full-5 | met |
| engine register clock pins, sign-off at TT | 60 ps | 26.4 ps | engine-full-5 | met |
| engine static IR drop, VDD and VSS | 2% | 1.27%, 1.26% | engine-full-5 | met |
| engine DRC, LVS and routing | no marker beyond a stock block's | none in 278 of 1,386 windows, LVS clean, no router marker | engine-full-5 | met where judged |
| engine hold buffers | under 8% of the top's cell area | 5.97% | signoff-clean-1 | met |
| engine power on the workload | reported | 201.2 mW with the eight lanes | engine-full-5 | reported |
| clock transition at every tree pin, SS, own check | 80 ps | 52.7 ps lane, 50.6 ps top | signoff-clean-1 | met |
| core skew across the hierarchy | 100 ps | 59.2 ps SS, 38.3 ps FF | signoff-clean-1 | met |
| flat timing across the hierarchy, A0 | slack at least 0 | +39.4 ps setup SS, +10.1 ps hold FF | signoff-clean-1 | met |
| flat timing across the hierarchy, B0 | slack at least 0 | +39.4 ps setup SS, +5.1 ps hold FF | signoff-clean-1 | met |
| SLVT share | at most 28% a level | 0% lane, 0% top | signoff-clean-1 | met |
| B0 changes | at most 4% of cells a level | 0 lane, 0 top | lane-b0-1, engine-b0-1 | met |
| B0 equivalence with A0 | proved | lane and top proved | signoff-clean-1 | met |
| scan chains | at most 1,000 flops, every chain shifts | 4 lane chains of 841 to 844, 44 chains through the top of 732 to 844 | signoff-clean-1 | met |
| engine throughput | at least 1995 tuples a kcycle | 2000 | bench run workload | met |
| lane record and replay rates | at least 995 a kcycle | 1000, 996 | bench run rate | met |
| lane latency | at most 10 cycles | 10 | bench run latency | met |
| line and branch coverage | 90% | 100% and 100% at both levels | lane-full-8, engine-full-5 | met |
| mutants | 85% and 70% | 30 of 30 and 20 of 20 lane, 29 of 30 and 20 of 20 top | lane-full-8, engine-full-5 | met |
| lane size | 13,000 placed cells (planned) | 13,019 | lane-full-8 | as planned |
| engine size | about 161,000 placed cells (planned) | 159,897, eight lanes and the top | lane-full-8, engine-full-5 | as planned |
| CI wall time on a clean clone | about 20 minutes | 16 min 10 s | ci-6 | met |

The outlines at the freeze are 139.32 by 69.66 um (9,705 um2) for the lane and
624.132 by 216.540 um (135,150 um2) for the engine top, unchanged since
engine-full-2, and both meet the locked outline goals. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

Release 1.0 is A0 of both levels at commit e4d9a95. `signoff run --release`
gave SIGNOFF PASS for the lane (lane-release-1, 29 checks) and the engine top
(engine-release-1, 30 checks). B0 is not signed off at either level. Its
release runs gave SIGNOFF FAIL on the items that the pending list holds for it
(`runs/release_1.rst`).

Release 1.1 is the hand-off of commit 09c2edf, written by `make handoff` in a
clean checkout (run handoff-3, `runs/release_1_1.rst`). It holds the same
layouts as release 1.0, so A0 stays signed off by release 1.0's runs. Its SDCs
are resolved, with propagated clocks and every port budget counted from a named
register, and its timing summary comes from fresh sessions that read only the
handed-off files and the kit's libraries, with each slack's difference from the
sign-off's. The integration notes give both, in section Hand-off views.

Release 2.0 is under way and not signed off. `make engine-area` builds the top
with the result buses of lanes 0, 1, 4 and 5 on the lanes' reserved M6 tracks,
repeated only in the channels, and a spine of 50.472 um sized from the wires
that stay in it. The die is 624.132 by 191.970 um (119,815 um2, 11.3% under
release 1.0). Run engine-area-6 routed it with no marker and no overflow, and
the sign-off's slack and electrical groups pass on it, but 408 load pins of the
moved wires miss B0's 110 ps in the flow's extraction, which reads them at
twice the sign-off's capacitance. Its B0 ECO, judged on the sign-off's
parasitics (`make engine-area-b0`), resizes two cells and leaves two load pins
at the ends of moved wires at 120.5 and 111.2 ps, and the sign-off's frozen
check passes on that changed layout (`runs/engine_area_1.rst`,
`runs/engine_area_b0_1.rst`). The whole sign-off has not run on it. The flow's
default stays release 1.1's outline, and the target stands in
`signoff/pending`.

The surviving mutant of the top removes the reset of the emitter's output
registers, which the lane's synchronized reset of at least 8 cycles clears
anyway, so no test within the interface specification can see it. The SRAMs
have a typical timing view only, so slack at their pins and their share of power
and IR drop are estimates, and the DRC deck judged only the windows that it
drew. The sign-off's lock check had no locked copy beside the clean checkout and
was not applicable there. It passes in the project's own checkout.

Size
----

Placed cells are the standard cells of a routed layout, without taps, fill and
macros. `make cell-breakdown` counts each level's cells by kind from its routed
layout. The clock logic is the configuration clock multiplexer, the clock
buffers are the tree's, the repeaters are the port buffers and the buffers of
design and timing repair, and the hold buffers include the delay cell on each
late fabric input. The last row adds the eight lanes to the top, which gives the
engine size in the table of targets.

Cells of smj_engine in run engine-full-5:

| kind | cells | area (um2) | share of standard-cell area |
|---|---:|---:|---:|
| logic | 13,071 | 1,028.0 | 13.31% |
| flops | 8,832 | 3,295.7 | 42.67% |
| clock gates and clock logic | 55 | 16.7 | 0.22% |
| clock buffers and inverters | 632 | 165.9 | 2.15% |
| repeaters | 27,147 | 2,755.8 | 35.68% |
| hold buffers | 6,008 | 460.7 | 5.97% |
| standard cells | 55,745 | 7,722.8 | 100% |
| taps and well ties | 9,036 | 263.5 |  |
| fill | 1,553,066 | 44,964.8 |  |
| lanes | 8 | 77,640.2 |  |
| smj_engine in all, with 8 lanes of 13,019 | 159,897 | 24,711.4 |  |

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
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutant checks at both levels side by side, the lane through placement with its equivalence and floorplan checks, and the early sign-off of both levels |
| `make signoff` | A0 and B0 of both levels to GDS, the sign-off of all four configurations, the B0 equivalences and every own check of both revisions; `SIGNOFF_FLAGS=--record` or `--release` passes on |
| `make lane-final`, `make engine-final` | A0 of the lane or the top from RTL to a routed database and GDS |
| `make engine-area` | release 2.0's top, with the result buses over the lanes, into `build/engine_area/` |
| `make engine-area-b0 ENGINE_AREA_B0_PARASITICS=DIR` | its B0 ECO, judged on the sign-off's SS and FF parasitics in DIR, into `build/engine_area_b0/` |
| `make lane-b0`, `make engine-b0` | the B0 ECO of the lane or the top on its routed A0 database |
| `make lane-b0-equivalence`, `make engine-b0-equivalence` | each B0 netlist proved equal to its A0 netlist |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and resolved SDC of A0 and B0 at both levels into `build/handoff/`, with the timing session script and a timing summary made from the handed-off files alone |
| `make own-checks`, `make own-checks-b0` | the project's own checks that the sign-off command does not make, on A0 or on B0 |
| `make own-checks-selftest`, `make frozen-layout-cases`, `make engine-floorplan-cases` | each own check on a bad input made for it, where it must fail |
| `make own-checks-selftest-handoff-session` | the hand-off's timing session on an SDC that sources a missing file, where it must fail (needs a built hand-off) |
| `make engine-floorplan-check` | the top's die, spine, channels, lane rows and orientation and pin sides from its placed DEF, against the limits of release 2.0 |
| `make lane-picture` | the routed lane's picture, with its SRAMs, pins and kept M6 tracks apart |
| `make cell-breakdown` | each level's routed cells by kind |
| `make model` | model-check the bank hand-off (outside CI) |
| `make bench`, `make throughput` | the testbench in both simulators, and the throughput runs at FIFO depths 4 and 10 |

`build/` is where every result goes. On the team's machines it is a link to a
cache folder, made by hand; in a fresh checkout the Makefile makes a plain
folder.
