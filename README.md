# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540 pyramid
stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window on three
tree lanes, refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit records up
the column. It runs on one clock at 125 MHz (8.00 ns) at the slow corner, with eight SRAM macros.

![Release 1.5: SRAMs, notch, cells, spare islands and the central band](runs/layout.png)

Release 1.5 (above, drawn by `make layout_png`) is the compact derivative of release 1.4.1: the same function, RTL,
clock, macros, north and south pins and spare islands in a die 347.76 um shorter, 1,903.20 x 1,614.06 um. The SRAMs
are the blue-grey blocks in two columns, the notch in the east edge is empty, the cells are shaded by density, the
54 spare islands are red and the central band lies between the dashed lines.

## Release to integrate

| Chip | Release | Commit, release run |
|---|---|---|
| floorplanned afresh, 125 MHz | 1.5, the compact derivative | a781337, run 30 |
| floorplanned around releases 1.0 to 1.4.1, 125 MHz | 1.4.1 | 8d6dfcc, run 26 |
| floorplanned around releases 1.0 to 1.4.1, 115 MHz, up to 112 trees | 1.6, the large-model derivative | c381890, run 33 |

Release 1.5 is the release to integrate. It is commit a781337, built and run through the sign-off command with
every earlier release by one `make signoff` from a clean checkout in run 30. Its verdict is SIGNOFF OPEN: every
target of the specification is met and every own check passed, and the two items that every filled release has open
(below) keep it from SIGNOFF PASS. Release 1.5 is not a drop-in replacement for release 1.4.1: its height, west
pins and IR-drop feed points move, while the north and south pins and the timing arcs stay (integration notes). A
chip already floorplanned around release 1.4.1 (commit 8d6dfcc, run 26) keeps it.

Release 1.6 has a node store of 2,048 words (up to 112 trees) at 8.70 ns in the outline, pins and feed points of
releases 1.0 to 1.4.1, for a chip floorplanned around them at 115 MHz whose cascade needs more than 48 trees. It is
commit c381890, released with all eight releases by one `make signoff` from a clean checkout in run 33: SIGNOFF OPEN
on the same two items, every own check passed, setup +0.422 ns (+0.396 ns with the fill, the node store read), hold
+0.112 ns in both modes at the fast corner, 64.7 mW, port registers within 52, 54 and 59 ps of the mean at the slow,
typical and fast corners with the fill (runs 32 and 33, doc/releases.rst).

The figures of release 1.5 are from its release run, run 30 (commit a781337), equal to those of its first sign-off,
run 29. The figures of release 1.6 are from its release run, run 33 (commit c381890), equal to those of its sign-off, run 32. Where the fill
matters, a figure is given from the sign-off run, whose extraction leaves the fill out, and from our own checks with
every fill shape grounded. Release 1.6 is held to release 1.0's targets at 8.70 ns in release 1.0's outline. The logic cell counts, and the drops against the 2% bar,
are from run 34 (commit 93116ec), on layouts equal byte for byte to those of runs 30 and 33.

| Target | Specification (1.5; 1.6 where it differs) | Release 1.5, run 30 | Release 1.6, run 33 | Source |
|---|---|---|---|---|
| Die area | at most 3,100,000 um2, 65% at the start; 1.6: release 1.0's outline, at most 60% at the start | 3,071,879 um2 (1,903.20 x 1,614.06 um), 65.0% | 3,733,736 um2 (1,903.20 x 1,961.82 um), 59.3% | sign-off goal, own check utilization |
| Logic cells of the synthesized netlist, buffers and ties aside | at most 60,000, where the sign-off's size check stops | 38,353 (run 34) | 38,268 (run 34) | sign-off |
| Power on the frame workload, typical corner | at most 70.5 mW | 67.7 mW at 125 MHz | 64.7 mW at 115 MHz | sign-off |
| Workload cycles and throughput | exactly 151,657; at least 0.4 evaluations per lane per cycle | 151,657; 0.6246 | 151,657; 0.6246 | sign-off |
| Setup, `func`, slow corner | 8.00 ns; 1.6: 8.70 ns; 260 ps uncertainty | +0.397 ns without fill, +0.170 ns with the fill | +0.422 ns without fill, +0.396 ns with the fill (the node store read) | sign-off, own check slack_check |
| Hold, fast corner, both modes | 50 ps uncertainty, aim +0.05 ns | +0.068 ns without fill, +0.083 ns with the fill | +0.112 ns without fill, +0.111 ns with the fill | sign-off, own check slack_check |
| Clock insertion delay and skew | at most 2.7 ns and 0.6 ns | 2.19 ns, 0.37 ns with the fill (slow) | 2.12 ns, 0.36 ns with the fill (slow) | own check clock_tree_check |
| Port registers from the mean clock arrival | within 100 ps at every corner | 60, 36 and 37 ps (slow, typical, fast) with the fill | 52, 54 and 59 ps (slow, typical, fast) with the fill | own check clock_tree_check |
| Static IR drop per rail | 2% for the block, the sign-off's bar (3% with the chip's 1%) | 0.124% at the feed points of release 1.5's outline | 0.101% at the feed points of releases 1.0 to 1.4.1 | sign-off, again in run 34 |
| Density, DRC, LVS, antennas | the kit's rules | clean but TopMetal2 (0%, the chip's), with Metal2 and Metal3 filled densely around the notch; seam of two copies clean | clean but TopMetal2, with Metal2 filled densely; seam of two copies clean | sign-off, own checks density and seam_drc |
| Liberty models against the block | within 50 ps | within 31.1 ps | within 25.4 ps | own check views_check |
| Two abutted copies | close at slow and fast, both modes | seam setup +4.60 ns (slow), seam hold +0.43 ns (fast) | seam setup +5.29 ns (slow), seam hold +0.57 ns (fast) | own check abutment |
| Pass-through, four states, scan | 3 cycles; no unknown control output; every chain shifts | 3 cycles; passes; 8 chains | 3 cycles; passes; 8 chains | own checks |
| Equivalence, bench, coverage, mutants | proved; bit-exact; 90%; 85% and 70% | all pass, as release 1.4.1 | all pass on the bench copy with release 1.6's cases, mutants 90% | sign-off |
| Spare islands | release 1.4's rule | 54 islands, every kind within 216.7 um of every row point | 61 islands, within 217.3 um | own check spare_reach |
| North and south pins | release 1.4.1's x offsets, layers and order | kept, 111 on each edge | equal to release 1.4.1's on every edge, the west too | own check compare_pins |

## Closed and open

Closed: the specification, interface and review table; the reference and protocol models; the RTL, frozen, and the
locked testbench; the layout flow from synthesis to GDS with its ECO stages; releases 1.0 to 1.4.1 (SIGNOFF PASS for
1.0, run 30); release 1.5's layout, sign-off and own checks (runs 28 and 29), its hand-off views
(`make handoff_1.5`) and its release run with all seven releases (run 30); release 1.6's RTL, bench copy, layout,
sign-off and own checks (runs 31 and 32), CI through its global placement, and its release run with all eight
releases (run 33); the size and static-drop bars of 60,000 cells and 2% on every release (run 34),
and whole sign-offs with them of releases 1.0, 1.1, 1.3, 1.5 and 1.6 (run 35; release 1.5's own checks unfinished).

Open:

- `signoff/pending`: the TopMetal2 density minimum of the filled blocks, which the chip must meet over the block, and
  the sign-off extraction, which leaves fill out (a `tool:` row, tried again in runs 29, 30, 33 and 34 with the
  same result). Releases 1.1 to 1.6 are therefore SIGNOFF OPEN, not signed off by the command's verdict.
- Releases 1.2, 1.4 and 1.4.1 have had no whole sign-off with the limits of run 34 (only its size and drop checks),
  and release 1.5's own checks in run 35 did not finish; the next whole `make signoff` takes them.

Noticed and left, with their records in `runs/` and the design review: two mutants that only add SRAM reads survive
the sign-off bench and are caught by monitors inside the design (`make bench_monitors`); Activ is 36.9% against the
kit's 35% because the standard fill cells carry it; floating fill was not extracted; the column of three copies was
not timed (the abutment joins two); mutant 19 of release 1.6 only adds a capture load of the same word and is caught
by a monitor in its bench copy; release 1.6's skew over all sinks (0.361 ns) is set by one early leaf under bank 1; the
spare reach bar allows half an island for where each kind sits; 23 inferred
clock gates are open in 99% of cycles; BIST cannot start in the middle of a track table search.

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI: release 1.0 to GDS with its own checks, release 1.6 through global placement with its checks, and the testbench on the RTL of every release (about 10 minutes) |
| `make compact`, `make compact_signoff`, `make handoff_1.5` | release 1.5 to GDS with its fill in `build/fde-compact`; its sign-off and own checks; its hand-off views |
| `make large`, `make large_signoff`, `make handoff_1.6`, `make large_bench` | release 1.6 in `build/fde-large`; its sign-off and own checks; its hand-off views; the locked bench and its copy on the 1.6 RTL |
| `make final`, `make filled`, `make lowpower`, `make grade125`, `make spare`, `make metal_eco` | releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.4.1, each in its own build folder |
| `make signoff` | every release from a clean checkout, signed off with its own checks, in two lanes |
| `make handoff`, `make handoff_1.4` to `make handoff_1.0` | the hand-off views of release 1.4.1 and the earlier releases |
| `make release_table_1.5`, `make release_table_1.5_signoff` | release 1.4.1 against 1.5: 1.4.1 from run 26's table, or both from this checkout's sign-offs after `make signoff` |
| `make own_checks`, `make density_map`, `make compare_pins`, `make feed_points` | own checks on a layout; density and congestion maps; pins against release 1.4.1; release 1.5's feed points |

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and [pin table](doc/pins_table.rst)
- [Verification](doc/verification.rst), [reference model](doc/model.rst), [protocol models](doc/protocol_models.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Release history](doc/releases.rst)
- [Run records](runs/README.rst)
