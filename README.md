# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540
pyramid stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window
on three tree lanes, refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit
records up the column. It runs on one clock at 115 MHz (8.70 ns) at the slow corner, with eight SRAM macros.

![Metal2 and its fill over the whole die, with the TopMetal1 straps (release 1.1, run 13)](runs/layout.png)

The picture shows Metal2 of release 1.1 (run 13): the routed wires in grey, the fill in red and the TopMetal1
supply straps. The eight SRAMs stand in two columns with the centre channel between them, the link channel runs
along the west edge and the notch in the east edge stays empty.

## Release 1.1

Release 1.1 is release 1.0 with fill. The fill is an ECO on the routed release 1.0 database (`eco/`, `make filled`)
that adds Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill to the kit's density rules and changes nothing else.
The sign-off configuration `signoff/fde-filled.toml` holds the filled layout to the release 1.0 layout in its
[frozen] table. `make signoff` from a clean checkout of commit 1c72ef7 built and signed off both releases (run 13,
`runs/13_release_1_1.rst`): SIGNOFF PASS for release 1.0 and SIGNOFF OPEN for release 1.1, whose one open item is
the TopMetal2 density minimum below, and every own check and self-test of both releases passed. By the command's
verdict release 1.1 is therefore not signed off: it stays OPEN until the chip's TopMetal2 covers the block. Release
1.1 is commit 1c72ef7. Later commits change only documents, run records and a comment in `eco/fill.mk` that gives the
reason for the clearance around clock wires, and `make filled` after them gives the same DEF and GDS bytes.

Release 1.1 has two open items in `signoff/pending`. TopMetal2 stays empty because the specification leaves it to
the chip, so the kit's TopMetal2 density minimum fails over the block. The sign-off command's extraction leaves
fill out (run 12), so the block is timed with the fill by our own extraction, which grounds every fill shape and so
bounds the fill's effect from above. The sign-off run's figures, without fill, bound it from below.

Release 1.0 (commit 95706ff, runs 10 and 11) stays buildable from this checkout: `make final` gives its database,
and `signoff/fde.toml` signs it off.

## Targets and results

The figures are those of run 13 (`runs/13_release_1_1.rst`), made from a clean checkout of commit 1c72ef7.
Where the fill matters, a figure is given from the sign-off run (no fill in its extraction) and from the own
checks with the fill grounded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 8.70 ns, 260 ps uncertainty | +0.818 ns without fill, +0.588 ns with the fill | run 13 sign-off, own check slack_check |
| Hold, fast and slow corners, both modes | 50 ps uncertainty | +0.082 ns without fill, +0.091 ns with the fill (fast) | run 13 sign-off, own check slack_check |
| Scan shift, `shift` | 40.0 ns | setup +21.1 ns without fill, +20.4 ns with the fill | run 13 sign-off, own check slack_check |
| Slew, capacitance and fanout | the kit's and the SDC's limits | no violation, with and without the fill | run 13 sign-off, own check slack_check |
| Clock insertion delay and skew, all sinks | at most 2.7 ns and 0.6 ns | 1.96 ns, 0.23 ns with the fill (slow) | run 13 own check clock_tree_check |
| Port registers against the mean clock arrival | within 100 ps at every corner | 85 ps slow, 86 ps typical, 79 ps fast with the fill | run 13 own check clock_tree_check |
| Pass-through latency, both links | 3 cycles | 3 cycles on RTL and final netlist | bench, own check passthrough |
| Throughput on the frame workload | at least 0.4 evaluations per lane per cycle | 0.6246 | run 13 sign-off |
| Records against the reference model | bit-exact | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from four starts | run 13 sign-off (bench, gatesim) |
| Coverage and mutants | 90%; 85% and 70% caught | 98.8% lines, 96.8% branches; 28 of 30 and 20 of 20 caught, 2 listed survivors | run 13 sign-off |
| Standard cells | about 30,000 (estimate), ceiling 60,000 | 47,977 after synthesis, 8,614 registers | run 13 sign-off |
| Die area | at most 3,733,800 um2 | 3,733,736 um2 | run 13 sign-off |
| Utilization over the notched core | 53% at the start | 53.8% for the frozen netlist in the outline that 53% gave for run 09's netlist, 59.5% routed | run 13 own check utilization |
| Static IR drop per rail | 3% (2% for the block) | 0.152% VDD, 0.110% VSS at 78.4 mW without fill; the fill adds at most 3% to both | run 13 sign-off, run 12 estimate |
| Density | the kit's rules | every layer within its rule but TopMetal2 (0%, the chip's): Activ 35.4%, Metal1 to Metal5 38.0% to 46.4%, TopMetal1 34.2% | run 13 sign-off and own check density |
| DRC, LVS, antennas, routing | clean | all clean, with the fill; seam of two filled copies clean | run 13 sign-off, own check seam_drc |
| Liberty models against the routed block | within 50 ps | within 5.3 ps, with the fill | run 13 own check views_check |
| Flat timing of two abutted copies | closes at slow and fast, both modes | seam hold +0.444 ns, setup +4.88 ns, with the fill | run 13 own check abutment |
| No control output unknown after reset | four-state | passes on RTL and final netlist | run 13 own checks |

LANES is 3, the value nearest the 30,000-cell estimate at which the throughput model and the bench give at least
0.4. The design is about 1.6 times the estimate, mostly the node file's read ports and the pixel crossbar that the
plan's structure needs.

## Status

Closed: the specification, interface and review table; the reference and throughput models and the generated
cases; the protocol models; the RTL of every unit, frozen; the testbench; the layout flow from synthesis to GDS with
port buffers from placement and a scripted ECO stage; the fill ECO of release 1.1; the whole sign-off of both
releases and every own check on their layouts from a clean checkout; the hand-off views (`make handoff`) and the
integration notes.

Open (`signoff/pending`): the TopMetal2 density minimum of the filled block, which the chip must meet, and the
sign-off extraction, which leaves fill out (a `tool:` row; our own extraction with the fill stands in).

Noticed and left: Activ reaches 35.4% against the kit's 35%, because the standard fill cells already carry Activ
and a fill shape may not lie over a cell. Floating fill was not extracted: the two extractions bound it. Two mutants
that only add SRAM reads survive the sign-off bench; monitors inside the design catch them in `make
bench_monitors`, which the sign-off bench may not contain. The frozen netlist starts at 53.8% of the fixed outline,
not 53%, because the last RTL changes before freeze added 1,956 cells. The block's 2% share of the static drop is
not a sign-off bar (the limits set 3%); the measured drop is 0.152%.

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI (about 2 minutes on 15 cores) |
| `make global_place`, `make detail_place` | synthesis and layout through global or detailed placement |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make final`, `make filled` | the layout of release 1.0 to GDS; the fill of release 1.1 on it |
| `make signoff` | the whole sign-off of both releases, the own checks and the density deck (93 minutes in run 13) |
| `make handoff`, `make handoff_1.0` | the hand-off views of release 1.1 or 1.0 (GDS, abstract, Liberty and SPEF at three corners, netlists, SDC) |
| `make density` | the kit's density deck on a GDS |
| `make own_checks` | the project's own checks on a layout (`CHECK_FINAL=build/fde/filled` for release 1.1) |
| `make model` | the protocol models, outside CI |

## Documents

- [Specification](doc/spec.rst)
- [Interface](doc/interface.rst)
- [Verification](doc/verification.rst)
- [Reference model](doc/model.rst)
- [Protocol models](doc/protocol_models.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Run records](runs/README.rst)
