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

![routed engine top](runs/pictures/engine_full_2.png)

Status
------

The RTL is frozen at commit 0922606, and every level is routed to GDS. The lane
is signed off (SIGNOFF PASS, run lane-full-7). The figures of the engine top
come from its whole sign-off, run engine-full-2, on the layout of commit
2ea489d. Each open item stands in `signoff/pending` with its figure, and the
runs and their commits are in `runs/runs.csv`. The B0 revision has not been
started.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.111 ns | slack at least 0 | +95.4 ps | lane-full-7 | met |
| lane hold, FF | slack at least 0 | +9.0 ps | lane-full-7 | met |
| lane data and clock transition | 150 ps, 80 ps | 101.6 ps, 53.1 ps | lane-full-7 | met |
| lane static IR drop, VDD and VSS | 1% | 0.317%, 0.303% | lane-full-7 | met |
| lane DRC and LVS | no marker beyond a stock block's | none in 36 of 98 windows, LVS clean | lane-full-7 | met where judged |
| lane hold buffers | under 8% of cell area | 5.95% | lane-full-7 | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-full-7 | met |
| engine setup, SS | slack at least 0 | +71.0 ps | engine-full-2 | met |
| engine hold, FF | slack at least 0 | +5.6 ps | engine-full-2 | met |
| engine transition | 150 ps | no pin over | engine-full-2 | met |
| engine static IR drop, VDD and VSS | 2% | 1.27%, 1.26% | engine-full-2 | met |
| engine DRC, LVS and routing | no marker beyond a stock block's | none in 278 of 1,386 windows, LVS clean | engine-full-2 | met where judged |
| engine router markers | none | 24 M5 spacing markers at three pins of each lane | engine-full-2 | open |
| engine hold buffers | under 8% of the top's cell area | 10.85% | engine-full-2 | missed |
| core skew across the hierarchy | 100 ps | 63.1 ps SS, 52.3 ps FF | engine-full-2 | met |
| flat timing across the hierarchy | slack at least 0 | +82.0 ps setup SS, +5.7 ps hold FF | engine-full-2 | met |
| clock-pin transition, every tree pin | 80 ps | 77.7 ps | engine-full-2 | met |
| SLVT share | at most 28% a level | 0% lane, 0% top | lane-full-7, engine-full-2 | met |
| B0 readiness | at most 4% of cells to change | 0 lane, 12 cells (0.02%) top | lane-full-7, engine-full-2 | met |
| scan chains | at most 1,000 flops, every chain shifts | 4 lane chains of 841 to 844, 12 top chains of 732 to 736 | lane-full-7, engine-full-2 | met |
| engine sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks pass, clock-pin slew at TT 61.4 ps against 60 (figures recorded by engine-full-3) | engine-full-2, engine-full-3 | open |
| engine throughput | at least 1995 tuples a kcycle | 2000 | bench run workload | met |
| lane record and replay rates | at least 995 a kcycle | 1000, 996 | bench run rate | met |
| lane latency | at most 10 cycles | 10 | bench run latency | met |
| line and branch coverage | 90% | 100% and 100% at both levels | engine-full-2 | met |
| mutants | 85% and 70% | 30 of 30 and 20 of 20 lane, 29 of 30 and 20 of 20 top | lane-full-7, engine-full-2 | met |
| lane size | about 22,000 cells (estimate) | 12,708 placed at FIFO depth 10 | lane-full-7 | below the estimate |
| B0 ECO at both levels | SIGNOFF PASS on B0 limits | not started | | open |

The outlines at the freeze are 139.32 by 69.66 um (9,705 um2) for the lane
(lane-full-7) and 624.132 by 216.540 um (135,150 um2) for the engine top
(engine-full-2). After the freeze an RTL change needs a reason from a report, a
review or a failing test.

The engine's sign-off fails on the slew at the clock pins of the east output
slice of `res0`, 61.4 ps at the typical corner against 60, at 8 of 8,832
register clock pins. The top's flow stops at detailed routing on 24 M5 spacing markers that its
router reports at three pins of every lane copy, where it reaches the pin by a
via beside the abstract's obstruction over the pin row. The sign-off's routing
and DRC checks do not find them, and `make engine-final` goes on when called a
second time, since the routed database is written before the stage fails. The
top's hold buffers take 10.85% of its own cell area, most of them on the fabric
inputs and the lanes' result outputs, against 8%. The surviving mutant of the
top removes the reset of the emitter's output registers, which the lane's
synchronized reset of at least 8 cycles clears anyway, so no test within the
interface specification can see it. The SRAMs have a typical timing view only,
so slack at their pins and their share of power and IR drop are estimates, and
the DRC deck judged only the windows that it drew.

Documents
---------

| document | contents |
|---|---|
| `doc/plan.rst` | the specification as built: data flow, clocking, micro-architecture, floorplan, power, test |
| `doc/interface.rst` | everything seen at the ports and registers |
| `doc/bank_protocol.rst` | the group buffer hand-off and its Murphi models |
| `doc/constraints.rst` | modes, clocks, port budgets and exceptions |
| `doc/integration.rst` | notes for the chip integration team |
| `doc/design_review.rst` | the design review's findings and what covers each |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools and which runs each step |

Building
--------

The project needs the machine's installed tools: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` installs the Debian
package `rumur` if it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through placement with its equivalence and floorplan checks, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, their whole sign-off, the lane first, and the own checks |
| `make model` | model-check the bank hand-off (outside CI) |
| `make lane-final` | the lane from RTL to a routed database and GDS |
| `make engine-final` | the engine top from RTL to a routed database and GDS |
| `make own-checks` | the project's own checks that the sign-off command does not make, the scan shift simulation among them |
| `make bench`, `make throughput` | the testbench in both simulators, and the throughput runs at FIFO depths 4 and 10 |

`build/` is where every result goes. On the team's machines it is a link to a
cache folder, made by hand; in a fresh checkout the Makefile makes a plain
folder.
