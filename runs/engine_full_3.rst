engine-full-3: the top's figures recorded
=========================================

The whole sign-off ran again on the layout of engine-full-2, unchanged, with
``--record``, and wrote the top's figures to ``signoff.csv``. Every check but
``clocks`` passed, with the figures of engine-full-2, so the record is now
judged on later runs. The verdict was SIGNOFF FAIL on the clock-pin slew at
the typical corner (61.4 ps against 60 at 8 pins of the east output slice of
``res0``), which the pending list carries since this run started and which the
run therefore still counted as unlisted. The verdict lines are in
``reports/engine_full_3.txt``.
