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

![routed lane](runs/pictures/lane_route_2.png)

Status
------

This is the first full pass. The figures come from the runs named in the table, whose commits are in `runs/runs.csv` (the lane's latest at d03028c, the top's at 9c5fcc8). The lane is routed to
GDS and its layout checks pass; the engine top is routed but fails its layout checks. Neither level is signed off. Every open item stands in `signoff/pending`
with its figure. Each figure below names the run in `runs/` that made it.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane setup, SS, 1.111 ns | slack at least 0 | +88.6 ps | lane-route-2 | met |
| lane hold, SS and FF | slack at least 0 | +8.8 ps | lane-route-2 | met |
| lane data transition (A0, and B0 for repair) | 150 ps, 110 ps | no net over 110 ps | lane-route-2 | met |
| lane clock-net transition | 80 ps | 54.8 ps | lane-route-2 | met |
| lane static IR drop, VDD and VSS | 1% of the 3% | 0.311%, 0.303% | lane-route-2 | met |
| lane DRC and LVS | no marker beyond a stock block's | none in 57 of 98 windows, LVS clean | lane-route-2 | met where judged |
| lane hold buffers | under 8% of cell area | 5.80% | lane-route-2 | met |
| SLVT share | at most 28% a level | 0% lane, 0% top (placed) | lane-route-2, engine-place-1 | met |
| B0 readiness, lane | at most 4% of cells to change | 0 nets, 0 hold ends | lane-route-2 | met |
| engine placed slack, SS | no worse than -56 ps | +63.4 ps placed, -9.9 ps at global route | engine-place-1 | met at placement |
| engine global route | no overflow | 0 | engine-place-1 | met |
| engine routed timing | slack at least 0 | +114.4 ps setup, +2.2 ps hold | engine-full-1 | met |
| engine routing, DRC, LVS, slew, IR | clean, IR 2% | 142 router markers, 53 shorts, 47,012 V6 markers, 35 slow pins, IR 2.43% and 2.54% | engine-full-1 | open |
| core skew across the hierarchy | 100 ps | 52.7 ps SS, 46.6 ps FF | engine-full-1 | met |
| engine throughput | at least 1995 tuples a kcycle | 2000 | bench run workload | met |
| lane record and replay rates | at least 995 a kcycle | 1000, 996 | bench run rate | met |
| lane latency | at most 10 cycles | 12 | bench run latency | missed |
| scan chains | at most 1,000 flops | 841 to 844 a lane chain | lane-route-2 | met |
| lane size | about 22,000 cells (estimate) | 12,577 placed at FIFO depth 10 | lane-route-2 | below the estimate |
| lane sign-off | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass, the latency run and the checks that wait on it open | lane-full-3 | open |
| engine sign-off, B0 ECO | SIGNOFF PASS at both levels, A0 and B0 | not run | | open |

The lane's latency misses by two cycles where three unmatched outer records
wait ahead of the inner record that decides them: the lane decides one record a
cycle, and retiring the completed group takes one more. The RTL is not frozen.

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
| `make ci` | the test command: the sign-off's lock, design and bench checks at both levels, the lane through placement with its equivalence and floorplan checks, and the early sign-off of both levels |
| `make model` | model-check the bank hand-off (outside CI) |
| `make lane-final` | the lane from RTL to a routed database and GDS |
| `make engine-route` | the engine top through placement and global route |
| `make own-checks` | the project's own checks that the sign-off command does not make |
| `make bench`, `make throughput` | the testbench in both simulators, and the throughput runs at FIFO depths 4 and 10 |

`build/` is where every result goes. On the team's machines it is a link to a
cache folder, made by hand; in a fresh checkout the Makefile makes a plain
folder.
