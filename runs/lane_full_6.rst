lane-full-6: the lane signed off
================================

The whole sign-off ran again on the layout of lane-full-5, unchanged, with
``--record`` and into the sign-off's default folder, where the top's ``levels``
check reads the lane's verdict. Every check passed, and the run wrote its
figures to ``signoff.csv``. The verdict was SIGNOFF PASS, with the figures of
lane-full-5 (setup +95.2 ps, hold +9.0 ps, IR 0.317% and 0.303%, 24.07 mW on
the workload, 12,708 cells placed). The verdict lines are in
``reports/lane_full_6.txt``.

The DRC deck judged 36 of the die's 98 windows, as in every run so far, and the
SRAM paths rest on a typical timing view only, so slack at the SRAM pins and
the SRAM share of the power are estimates.
