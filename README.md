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

![routed engine top](runs/pictures/engine_full_4.png)

Status
------

The RTL is frozen at commit 0922606, and every level is routed to GDS and signed
off for the A0 revision. The lane passes its whole sign-off in run lane-full-7,
and the engine top in run engine-full-4, on the layout of commit 4dd8bb1. Each
open item stands in `signoff/pending` with its figure, and the runs and their
commits are in `runs/runs.csv`. The B0 revision has not been started.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.111 ns | slack at least 0 | +95.4 ps | lane-full-7 | met |
| lane hold, FF | slack at least 0 | +9.0 ps | lane-full-7 | met |
| lane data transition | 150 ps | 101.6 ps at SS | lane-full-7 | met |
| lane register clock pins, sign-off at TT | 60 ps | 39.8 ps | lane-full-7 | met |
| lane static IR drop, VDD and VSS | 1% | 0.317%, 0.303% | lane-full-7 | met |
| lane DRC and LVS | no marker beyond a stock block's | none in 36 of 98 windows, LVS clean | lane-full-7 | met where judged |
| lane hold buffers | under 8% of cell area | 5.95% | lane-full-7 | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-full-7 | met |
| engine setup, SS | slack at least 0 | +29.8 ps | engine-full-4 | met |
| engine hold, FF | slack at least 0 | +7.4 ps | engine-full-4 | met |
| engine data transition | 150 ps | 106.9 ps at SS | engine-full-4 | met |
| engine register clock pins, sign-off at TT | 60 ps | 34.9 ps | engine-full-4 | met |
| engine static IR drop, VDD and VSS | 2% | 1.27%, 1.26% | engine-full-4 | met |
| engine DRC, LVS and routing | no marker beyond a stock block's | none in 278 of 1,386 windows, LVS clean | engine-full-4 | met where judged |
| engine router markers | none | 24 M5 spacing markers at three pins of each lane | engine-full-4 | open |
| engine hold buffers | under 8% of the top's cell area | 7.80% | engine-full-4 | met |
| core skew across the hierarchy | 100 ps | 52.9 ps SS, 42.3 ps FF | engine-full-4 | met |
| flat timing across the hierarchy | slack at least 0 | +45.7 ps setup SS, +6.7 ps hold FF | engine-full-4 | met |
| clock transition at every tree pin, SS, own check | 80 ps (specification) | 53.1 ps lane, 57.6 ps top | lane-full-7, engine-full-4 | met |
| SLVT share | at most 28% a level | 0% lane, 0% top | lane-full-7, engine-full-4 | met |
| B0 readiness | at most 4% of cells to change | 0 lane, 5 cells (0.01%) top | lane-full-7, engine-full-4 | met |
| scan chains | at most 1,000 flops, every chain shifts | 4 lane chains of 841 to 844, 12 top chains of 732 to 736 | lane-full-7, engine-full-4 | met |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded | engine-full-4 | met |
| engine throughput | at least 1995 tuples a kcycle | 2000 | bench run workload | met |
| lane record and replay rates | at least 995 a kcycle | 1000, 996 | bench run rate | met |
| lane latency | at most 10 cycles | 10 | bench run latency | met |
| line and branch coverage | 90% | 100% and 100% at both levels | engine-full-4 | met |
| mutants | 85% and 70% | 30 of 30 and 20 of 20 lane, 29 of 30 and 20 of 20 top | lane-full-7, engine-full-4 | met |
| lane size | 13,000 placed cells (planned) | 12,708 at FIFO depth 10 | lane-full-7 | as planned |
| engine size | about 161,000 placed cells (planned) | 160,963, eight lanes and the top | lane-full-7, engine-full-4 | as planned |
| B0 ECO at both levels | SIGNOFF PASS on B0 limits | not started | | open |

The outlines at the freeze are 139.32 by 69.66 um (9,705 um2) for the lane
(lane-full-7) and 624.132 by 216.540 um (135,150 um2) for the engine top
(engine-full-2, unchanged since). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

The top's router reports 24 M5 spacing markers at three pins of every lane
copy, where it reaches the pin by a via beside the abstract's obstruction over
the lane's pin row. The lane's own layout has no such shape, and the sign-off's
routing and DRC checks on the merged GDS find none. The flow's detailed-route
stage counts these markers apart and stops on any other, and the item stays in
`signoff/pending`. The top's hold buffers pass by 0.2 points of their 8% limit.
The surviving mutant of the top removes the reset of the emitter's output
registers, which the lane's synchronized reset of at least 8 cycles clears
anyway, so no test within the interface specification can see it. The SRAMs
have a typical timing view only, so slack at their pins and their share of power
and IR drop are estimates, and the DRC deck judged only the windows that it
drew.

Size
----

Placed cells are the standard cells of a routed layout, without taps, fill and
macros. `make cell-breakdown` counts each level's cells by kind from its routed
layout. The clock logic is the configuration clock multiplexer, the clock
buffers are the tree's, the repeaters are the port buffers and the buffers of
design and timing repair, and the hold buffers include the delay cell on each
late fabric input. The last row adds the eight lanes to the top, which gives the engine
size in the table of targets.

Cells of smj_engine in run engine-full-4:

| kind | cells | area (um2) | share of standard-cell area |
|---|---:|---:|---:|
| logic | 13,076 | 1,028.9 | 12.96% |
| flops | 8,832 | 3,298.0 | 41.53% |
| clock gates and clock logic | 55 | 16.7 | 0.21% |
| clock buffers and inverters | 632 | 166.0 | 2.09% |
| repeaters | 28,730 | 2,812.1 | 35.41% |
| hold buffers | 7,974 | 619.6 | 7.80% |
| standard cells | 59,299 | 7,941.3 | 100% |
| taps and well ties | 9,036 | 263.5 |  |
| fill | 1,546,168 | 44,746.2 |  |
| lanes | 8 | 77,640.2 |  |
| smj_engine in all, with 8 lanes of 12,708 | 160,963 | 24,778.1 |  |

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
