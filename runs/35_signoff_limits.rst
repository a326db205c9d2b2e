35: whole sign-offs with the new limits
=======================================

Run 35 signs off releases whole with the limits of run 34 (at most 60,000 cells, 2% static drop per rail). It
changes nothing in the design or the flow.

``make signoff`` ran from a fresh clone of commit 3b2fa8e, with an empty build folder and an empty HOME. The layouts
were built one after the other at eight threads in 49 minutes, and every DEF and GDS hash equals run 34's (and run
33's). The sign-off lanes started at 07:25. On this machine they took about 75 minutes a release with its own
checks, against about 50 in run 33, so the whole run would have outlasted the session. It was stopped by hand: the
lane of releases 1.3 to 1.6 after release 1.3 (84 minutes), and the lane of releases 1.0 to 1.5 after release 1.1
(160 minutes). Releases 1.6 and 1.5 were then signed off on their own, so that the two newest releases have whole
runs: release 1.6 by ``make large_signoff`` (seven threads) in the working checkout, whose layouts are run 34's and
equal the clone's byte for byte, and release 1.5 by ``make compact_signoff`` (ten threads) in the clone.

Release 1.5's own checks were still running when the session had to end, and they were stopped unfinished.
Releases 1.2, 1.4 and 1.4.1 have no whole sign-off with the new limits. Their ``size`` and ``ir`` checks passed in
run 34, and the limits files changed in nothing else.

======= ================= ====================================== ========================= ====================
Release Configuration     Verdict                                Own checks                Where
======= ================= ====================================== ========================= ====================
1.0     ``fde``           SIGNOFF PASS, 29 passed                10 of 10, self-tests 25   ``make signoff``
1.1     ``fde-filled``    SIGNOFF OPEN, 29 passed, open: drc     4 of 4                    ``make signoff``
1.3     ``fde-125``       SIGNOFF OPEN, 29 passed, open: drc     5 of 5                    ``make signoff``
1.5     ``fde-compact``   SIGNOFF OPEN, 29 passed, open: drc     stopped, not finished     ``make compact_signoff``
1.6     ``fde-large``     SIGNOFF OPEN, 29 passed, open: drc     8 of 8                    ``make large_signoff``
======= ================= ====================================== ========================= ====================

The one open item of the filled releases is again the kit's TopMetal2 density minimum, which is left to the chip
(``signoff/pending``). Each ``--record`` run wrote ``runs/signoff.csv`` again, and every value came out as
committed. Excerpts of the lanes' logs and
of the two runs on their own::

    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 25 passed
    own checks: all of 10 passed
    SIGNOFF OPEN fde-filled (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.1: all of 4 passed
    SIGNOFF OPEN fde-125 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.3: all of 5 passed
    SIGNOFF OPEN fde-large (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.6: all of 8 passed
    SIGNOFF OPEN fde-compact (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Release 1.6's ``size`` and ``ir`` items in this run::

    size cells     38268 cells (at most 60000), buffers and ties aside; 40000 planned
    ir   drop/VDD  0.10083 % (at most 2), 1.21 mV at clkbuf_leaf_183_clk (108.917, 1860.21)
    ir   drop/VSS  0.077917 % (at most 2), 0.935 mV at gen_lane[2].u_tree_lane.compare_low[5]$_DFF_P_ (1892.1, 653.637)

Release 1.6's figures equal run 33's: setup +0.422 ns, hold +0.112 ns at the fast corner, 64.66 mW and 0.101%.
Release 1.5's equal run 30's: +0.397 ns, +0.068 ns, 67.75 mW and 0.124%.
The layout pictures of runs 30 and 32 stand for these layouts. The memory in use peaked at 36.6 GB with two lanes.
