signoff-clean-5: release 2.0's make signoff after the fixes of its review
==========================================================================

Run signoff-clean-5 was ``make signoff`` with its defaults (``SIGNOFF_JOBS`` 8,
``SIGNOFF_PARALLEL`` 4) in a clean clone of commit 91909c9, on a machine of 15
cores and 47 GB, while the 1.0 GHz grade was built beside it. It took 2 h 6 min
(7,563 s) and ended with exit status 2, since the B0 sign-offs stay open on
their ``tool:`` rows.

The review of release 2.0 found two faults of the target. The A0 top's levels
check read whichever lane run had ended last, at times the B0 lane's open run,
and the B0 top's sign-off was killed for memory at 13.6 GB with six parts
running. Each top's configuration now names its own lane's report, and the
two top sign-offs run one after the other with at most four parts at once.
The top's global-route stage now hashes the lane's rows of the sign-off record
alone, and the option that built release 1.1's spine outline is gone, since
it was not rebuilt after the top's extraction moved to OpenROAD. Release 1.1
builds from its own commit, 09c2edf.

::

    smj_lane: SIGNOFF PASS smj_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    smj_engine: SIGNOFF PASS smj_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    smj_lane_b0: SIGNOFF OPEN smj_lane_b0 (not signed off): 27 passed; open: frozen, goals; ...
    smj_engine_b0: SIGNOFF OPEN smj_engine_b0 (not signed off): 29 passed; open: levels; ...
    own checks A0: exit 0
    own checks B0: exit 0
    B0 against A0 equivalence: exit 0

The A0 top now passes its levels check on the A0 lane's own run, 29 checks
where signoff-clean-4 had 28. The final DEFs of all four layouts are byte for
byte those of signoff-clean-4 (SHA-256 ``cefe81c9aec0...`` for the A0 top,
``34467900002b...`` for the B0 top, ``b9ab3e076bfc...`` for both lanes), so
every figure of release 2.0 stands. The own checks gave release 2.0's figures,
among them flat hold +9.3 ps in A0 and +3.5 ps in B0 at FF, hold buffers 6.69%
in the lane and 7.26% in the top, and 44 scan chains that shift.

The machine's memory in use, sampled every 20 s, peaked at 32.0 GB, with the
grade's layout and lane sign-off runs beside the target. The target alone was
not measured. Its parts that hold most are a top's sign-off (13.6 GB) and the
flat timing of the own checks.

The B0 lane is still its A0 layout unchanged, and the sign-off's frozen check
still stops on it with the message of signoff-clean-4, so its rows stay in the
pending list with reasons that start with ``tool:``. The lock check was not
applicable in the clone, which has no locked copy beside it.
