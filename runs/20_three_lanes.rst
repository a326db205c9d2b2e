20: a release run in three lanes, out of memory
===============================================

Run 20 is ``make signoff`` from a fresh clone of commit 5a69d90, with an empty build folder and an empty HOME, as
a release run of 1.3. ``make signoff`` then built the layouts one after the other at the layout tool's pinned
eight threads (10 minutes), and signed off in three lanes side by side, each sign-off command on five of the
machine's fifteen cores: release 1.0 and then 1.1, release 1.2, and release 1.3.

It failed and decided how the sign-off runs share the machine:

- Every layout came out byte for byte as before: release 1.0's final DEF 751bb363..., release 1.1's filled DEF
  ff302ad9... and GDS 9c9300e2..., release 1.2's 7773beeb..., e4f37f02... and 7d05442b..., and release 1.3's final
  DEF 28f80c79... and filled DEF 9221e8dc... (filled GDS b9e5c4d5...), the layouts of run 18.
- About 55 minutes in, with all three sign-off runs going, the kernel ran out of the machine's 47 GB and killed
  the sign-off command of release 1.2 (its own process held 9.6 GB). Its own checks, which run after it, passed
  (4 of 4), but the lane failed. Each sign-off command holds about 9 GB of its own, besides its simulations and
  DRC decks.
- Release 1.0 gave SIGNOFF PASS and passed all 10 own checks and 18 self-tests. Release 1.3 gave SIGNOFF OPEN on
  the TopMetal2 density minimum alone and passed all 5 of its own checks; its lane took 44 minutes. Release
  1.1's sign-off was still running when the run was stopped, to start the release run again with the fix.

The ``tool:`` row on the fill extraction was tried again on this run's layout of release 1.3: the sign-off command
(1.6d) extracted the unfilled final DEF (``signoff run --only parasitics`` on a copy of ``signoff/fde-125.toml``
that names ``build/fde-125/final``, outside the repository), and its parasitics equal those of the filled
layout's sign-off run byte for byte at all three corners, apart from the date line. The row stays.

The fix (commit 5936c32): two lanes of seven threads, release 1.0 then 1.1, and release 1.2 then 1.3, with the
memory in use logged every 30 seconds into ``build/signoff_lanes/memory.log``. Run 21 is the release run with
it. The figures of release 1.3 in run 21 equal those of this run, since the layouts and their inputs are the same.
