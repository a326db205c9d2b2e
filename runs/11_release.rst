11: clean rebuild and release 1.0
=================================

Run 11 is ``make signoff`` from a fresh clone of commit 95706ff, with an empty build folder (a link to a folder
under /var/cache) and an empty HOME. It rebuilt synthesis and the layout to GDS with its ECO stage, ran the whole
sign-off command in both modes on eight cores, then every own check's self-test, every own check on the sign-off
run's extraction and the density deck. It is the release run of release 1.0.

The design files are those of run 10, and the run repeats it exactly: the final DEF is the same file (sha256
751bb363...), and the fourteen figures that the sign-off command records equal run 10's. Only the GDS differs in
its bytes, by the time stamp that the merge writes into it. The command's record check could not compare them,
because the run wrote its figures (``--record``)::

    PASS  slack        30 of 30 items passed, 115 s
    PASS  clocks       10 of 10 items passed, 206 s
    PASS  gatesim      24 of 24 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 444 s
    PASS  lvs          11 of 11 items passed, 599 s
    PASS  drc          3 of 3 items passed, 1664 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 11 passed
    own checks: all of 9 passed
    density: 0 misses
    signoff: the sign-off run and every own check passed

Wall time
---------

============================================ ==========
Step                                         Seconds
============================================ ==========
Synthesis                                    6
Floorplan, power grid                        1
Global placement, scan chains, port buffers  10
Repair and detailed placement                6
Clock tree, repair behind it                 8
Global and detailed route                    12
ECO, final views, GDS                        16
Sign-off command (eight cores)               1,665
Own checks' self-tests                       7
Own checks                                   83
Density deck                                 about 466
Whole ``make signoff``                       2,281 (38 minutes)
============================================ ==========

The layout takes under a minute. The kit's DRC deck is 28 of the sign-off command's 28 minutes, with the other
checks running beside it.

By class
--------

============================ ==================================================== ==========================
Class                        Run 11                                               Margin
============================ ==================================================== ==========================
Setup                        +0.818 ns, func, slow (SRAM read into its capture     9% of the period
                             register)
Hold                         +0.082 ns, fast (decoder into a tile bank's A_DIN)   32 ps over the uncertainty
Port registers, 100 ps rule  88 / 66 / 61 ps from the mean, slow / typ / fast     12 ps at the slow corner
Clock tree, all sinks        insertion 1.83 ns, skew 0.24 ns (slow)               0.87 ns and 0.36 ns
Electrical                   slew 0.34 of 0.60 ns, capacitance 37 of 64 fF,       fan-out at its limit
                             fan-out 8 of 8, every port buffered
Routing and antennas         no violation, no open, no short                      clean
IR drop                      0.152% VDD, 0.110% VSS                               2.8 points
DRC, LVS                     clean                                                clean
Four-state, scan shift       every output known after reset, 8 chains pass        pass
Liberty models               within 5.3 ps of the block                           45 ps
Two abutted copies           seam hold +0.448 ns, seam setup +4.98 ns             pass
Pass-through latency         3 edges on both links                                exact
============================ ==================================================== ==========================

Nothing failed, so no class needed a fix after run 10. On the extracted wires the ECO stage found no setup or hold
violation. It inserted 24 hold buffers to restore its own hold margin of 0.05 ns and resized 2 cells.

Thin margins
------------

- The port registers at the slow corner sit 88 ps from the mean against 100 ps. The worst is the reset
  synchronizer's capture register, which the tree reaches early beside the ``rst_n`` pin. The next layout would
  give the port registers a sub-tree of their own, balanced to the mean, instead of leaving them on the general
  tree.
- Hold at the fast corner (+0.082 ns) is held by the hold margin of 0.1 ns that repair behind the tree keeps on
  the SRAM inputs. The SRAM inputs need it at both corners (run 07). A smaller margin would leave less than the
  uncertainty.
- One fan-out sits exactly at the kit's limit of 8, as repair leaves it.

Not checked here: metal fill and timing with it, and the chip's own feed points for the drop. The monitors bound
inside the design ran in the simulator only.

Release bars
------------

Once the pending list was empty (commit 309df1e, which changes nothing but that list), the sign-off command ran
once more on the same clean clone and layout with ``--release`` and its own output folder. It passed, and its
record check found all 16 figures within 2% of those that run 11 wrote::

    PASS  drc          3 of 3 items passed, 609 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the command leaves out the kit's extra DRC rules for a block of this size. Run 11 itself ran them,
with the rest of the deck, and passed.
