signoff-clean-2, engine-lead-1 and engine-lead-2: hold of the fabric inputs across the hierarchy
================================================================================================

Run signoff-clean-2 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``
in a clean clone of commit 9a41e31, the first with release 2.0's outline as
the flow's default. It took 1 h 21 min and built the top of engine-area-9 byte
for byte. All four sign-offs gave the verdicts that the layouts allow, and the
own flat timing check failed at both revisions::

    smj_lane: SIGNOFF PASS smj_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    smj_engine: SIGNOFF PASS smj_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    smj_lane_b0: SIGNOFF OPEN smj_lane_b0 (not signed off): 26 passed; open: frozen, goals; ...
    smj_engine_b0: SIGNOFF OPEN smj_engine_b0 (not signed off): 26 passed; open: frozen, levels, goals; ...
    flat_timing build/engine/7_final.v: FAIL, worst slack func SS setup 35.2 ps, hold 11.9 ps; func FF setup 265.9 ps, hold -0.2 ps; ...
    flat_timing build/engine_b0/7_final.v: FAIL, worst slack func SS setup 35.2 ps, hold 6.9 ps; func FF setup 265.9 ps, hold -5.2 ps; ...

Its ``runs/signoff.csv`` was not kept, since the own checks failed.

Cause
-----

The failing end is ``g_stream[0].u_inner_slice.head_entry[13]``, fed from
``inner_tdata[13]`` through its port buffer and one gate. The fabric inputs'
minimum delay counts from the register nearest the mean clock arrival. Timed
flat, that mean takes in the lanes' registers, and the register it named,
inside ``u_lane_7``, sees the clock at 287.1 ps at FF, about 30 ps before the
top's own mean. The sign-off times the top with the lanes as timing views, and
reads hold there at +7.0 ps in A0 and +2.0 ps in B0, so only the flat check
sees the shortfall::

      5.2    5.2 ^ clk (in)
    ...
      2.4  287.1 ^ u_lane_7/u_result_fifo.g_entry[8].held[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  287.1 v input external delay
     14.4  301.5 v inner_tdata[13] (in)
     24.5  326.0 v port_buffer22508/Y (BUFx2_ASAP7_75t_L)
     20.0  346.0 v _26552_/Y (AO32x1_ASAP7_75t_L)
    ...
      1.8  335.7 ^ g_stream[0].u_inner_slice.head_entry[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            346.3   data required time
             -0.2   slack (VIOLATED)

Fix
---

The top's hold repair now treats the fabric inputs as arriving 25 ps before the
top's own reference. With the 15 ps margin they are repaired to 40 ps on the
top's reference, which leaves about 10 ps flat in A0 and 5 ps in B0. Run engine-lead-1 applied that lead in every
hold repair. It met flat timing but took 8.27% of the top's cell area in hold
buffers, over the limit of 8%. Run engine-lead-2 applies it where a delay cell
does most: the fabric input's own delay cell after its port buffer, which
serves both slice registers, now goes in where both miss the margin by the
lead, and the last repair on extracted wires mends the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-area-9
     - engine-lead-1
     - engine-lead-2
   * - fabric inputs with a delay cell
     - 1,354
     - 1,354
     - 2,032
   * - hold buffers after the tree, at global route, on extracted wires
     - 2,006, 2,200, 263
     - 4,307, 2,598, 460
     - 1,442, 1,783, 2,022
   * - hold buffers, share of the top's cell area
     - 5,884, 5.65%
     - 8,771, 8.27%
     - 7,340, 7.26%
   * - cells of the top
     - 50,800
     - 53,693
     - 52,262
   * - flat hold at FF, A0 and B0
     - -0.2 ps, -5.2 ps
     - +10.1 ps, +5.1 ps
     - +9.3 ps, +4.3 ps
   * - flow's final setup at SS, hold at FF
     - +29.5 ps, +7.5 ps
     - +30.2 ps, +12.5 ps
     - +30.2 ps, +14.2 ps
   * - flow's worst data transition, pins over 110 ps
     - 107.3 ps, 0
     - 142.4 ps, 7
     - 128.4 ps, 7

Both engine-lead runs were made from the committed flow in folders of their own,
from a copy of engine-area-9's build. Their own checks were run with the
layout, netlist, SPEF and lane views pointed at those folders.

What is open
------------

* Hold buffers now stand at 7.26% of the top's cell area, 0.74 points under
  the limit.
* engine-lead-2 has 7 data pins over B0's 110 ps on the open extraction. Three
  are spine repeaters, and four are moved result wires that the detailed router
  wove across several reserved tracks after the last hold repair, with up to
  45 um of M7 and 128.4 ps at SS. The B0 ECO now lays such wires again from the
  guides of their tracks. Run engine-lead2-b0-2 resized the three drivers and
  laid five moved wires again over two rounds, the fifth a neighbour that the
  first round pushed off its track::

      A0: 0 hold ends under 0 ps, 7 pins over their transition limit, setup WNS 30.2 ps
      Transitions: 4 moved result wires laid again
      Round 1: 0 hold ends under 0 ps, 1 pins over their transition limit, setup WNS 30.2 ps
      Transitions: 1 moved result wires laid again
      Round 2: 0 hold ends under 0 ps, 0 pins over their transition limit, setup WNS 30.2 ps
      B0: 0 cells added, 3 resized, 0 moved and 0 removed, 3 changes of 52258 A0 cells (0.01%, at most 4%)

  The B0 top therefore no longer equals the A0 top. The first try of the ECO,
  engine-lead2-b0-1, left the four wires open, as the ECO did before.
* The flow itself does not check the moved wires' routes after its last
  detailed route. A0's limit of 150 ps holds with room on them.
