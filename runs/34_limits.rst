34: the size and static-drop bars of every release
==================================================

The limits files now set 40,000 planned cells, so that the sign-off's ``size`` check, which allows the synthesized
netlist 1.5 times the plan, stops at the specification's ceiling of 60,000 cells, and a static drop of 2% per rail,
the block's share of the 3% that the chip and the block split (specification, sections Size and Power grid). Run
34 judges every release against both bars. It changes no RTL, constraint, flow or layout.

The layouts were built from commit 93116ec, the one that brings the limits, by ``make signoff_builds`` in an empty
build folder (51 minutes, eight threads). Every DEF and GDS came out as in run 33 (SHA-256, first eight digits):
751bb363..., ff302ad9..., 7773beeb..., e4f37f02..., 7d05442b..., 28f80c79..., 9221e8dc..., b9e5c4d5...,
cd75984a..., 67fd65f2..., 7a126ad8..., 08bbfc61..., 6e076181..., c6fa90ea..., 2df5573a..., ed3046b5...,
73d3ee70..., 12b5a78d..., 921c9f38... and 8dc68816.... The layout pictures of runs 30 and 32 therefore stand.

Each release configuration was then run through ``signoff run signoff/NAME.toml --only lock,size,ir`` with an
``--out`` folder of its own (command version 1.6d, six or seven threads, one run at a time). Release 1.6's first
run stopped in ``ir`` with an error, because its workload runs on release 1.6's bench copy, which ``make
large_signoff`` builds first (``make large_bench_copy``) and this run had not; after ``make large_bench_copy`` the
run passed. The figures are the command's own: logic cells are those of ``files.synth``, buffers and ties aside.

======= ================= =========== ========= =========== =========== ==============
Release Configuration     Logic cells All cells Drop VDD    Drop VSS    lock, size, ir
======= ================= =========== ========= =========== =========== ==============
1.0     ``fde``           43,381      47,977    0.152%      0.110%      pass
1.1     ``fde-filled``    43,381      47,977    0.152%      0.110%      pass
1.2     ``fde-lowpower``  38,473      42,148    0.099%      0.056%      pass
1.3     ``fde-125``       38,444      42,203    0.116%      0.046%      pass
1.4     ``fde-spare``     38,444      42,203    0.106%      0.060%      pass
1.4.1   ``fde-metal-eco`` 38,353      42,203    0.106%      0.060%      pass
1.5     ``fde-compact``   38,353      42,203    0.124%      0.069%      pass
1.6     ``fde-large``     38,268      42,132    0.101%      0.078%      pass
======= ================= =========== ========= =========== =========== ==============

Every release keeps both bars with a wide margin: at most 43,381 logic cells against 60,000, and at most 0.152%
against 2%. Each release's worst rail equals the figure of its earlier sign-off runs (runs 11, 16, 21, 26, 30 and 33).
No release misses either bar, so nothing is added to ``signoff/pending``. Excerpt of release 1.0's run and the checks'
items of release 1.6 (``report.json``)::

    signoff 1.6d: fde (block, ihp-sg13g2)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  ir           2 of 2 items passed, 447 s
            note: static, with ideal supplies: VDD at the 215 points of power.sources; VSS at the 210 points of power.sources
    figures: synth_cells=47977
    SIGNOFF PARTIAL fde (not signed off): 3 passed; not run: design, bench, ...

    size cells     38268 cells (at most 60000), buffers and ties aside; 40000 planned
    ir   drop/VDD  0.10083 % (at most 2), 1.21 mV at clkbuf_leaf_183_clk (108.917, 1860.21)
    ir   drop/VSS  0.077917 % (at most 2), 0.935 mV at gen_lane[2].u_tree_lane.compare_low[5]$_DFF_P_ (1892.1, 653.637)

A verdict of SIGNOFF PARTIAL is what ``--only`` gives. Run 35 signs off releases 1.0, 1.1, 1.3, 1.5 and 1.6 whole
with the new limits.

Fill extraction tried again
---------------------------

The sign-off extraction of release 1.6's filled layout (``signoff run signoff/fde-large.toml --only parasitics``)
equals that of its final DEF without fill (the same on a copy of the configuration naming
``build/fde-large/final/fde.def``) at all three corners, byte for byte apart from the date line, with command
version 1.6d. The ``tool:`` row in ``signoff/pending`` stays.

CI
--

A local CI run (``.ci/run`` on a fresh clone of commit 41b01e7 with an empty HOME) passed all 31 steps in about 13
minutes.
