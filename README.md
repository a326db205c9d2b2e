# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540
pyramid stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window
on three tree lanes, refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit
records up the column. It runs on one clock at 115 MHz (8.70 ns) at the slow corner, with eight SRAM macros.

![Routed layout of one copy (run 11)](runs/layout.png)

The picture is the routed layout of release 1.0 (runs 10 and 11): node stores at the top, tile banks above and below the central band,
leaf store and track table at the bottom, the link channel along the west edge and the notch in the east edge.

## Release 1.0

Release 1.0 is the block of commit 95706ff. `make signoff` from a clean checkout of that commit gave SIGNOFF PASS,
and every one of the project's own checks and their self-tests passed on the same layout (run 11,
`runs/11_release.rst`). The RTL is frozen at commit 0428342 and the outline is fixed at 1,903.20 x 1,961.82 um.
`signoff/pending` is empty, so the block is signed off, and a further run of the sign-off command with the release
bars (`--release`) on the same layout passed as well. The figures below are those of run 11, which repeats run
10 (`runs/10_freeze.rst`) exactly: the same final DEF and the same recorded figures.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 8.70 ns, 260 ps uncertainty | +0.818 ns | run 11 sign-off |
| Hold, fast and slow corners, both modes | 50 ps uncertainty | +0.082 ns (fast), +0.323 ns (slow) | run 11 sign-off |
| Scan shift, `shift` | 40.0 ns | setup +21.1 ns, hold +0.082 ns | run 11 sign-off |
| Clock insertion delay and skew, all sinks | at most 2.7 ns and 0.6 ns | 1.83 ns, 0.24 ns (slow) | run 11 own check clock_tree_check |
| Port registers against the mean clock arrival | within 100 ps at every corner | 88 ps slow, 66 ps typical, 61 ps fast | run 11 sign-off and own check |
| Pass-through latency, both links | 3 cycles | 3 cycles on RTL and final netlist | bench, own check passthrough |
| Throughput on the frame workload | at least 0.4 evaluations per lane per cycle | 0.6246 | run 11 sign-off |
| Records against the reference model | bit-exact | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from four starts | run 11 sign-off (bench, gatesim) |
| Coverage and mutants | 90%; 85% and 70% caught | 98.8% lines, 96.8% branches; 28 of 30 and 20 of 20 caught, 2 listed survivors | run 11 sign-off |
| Standard cells | about 30,000 (estimate), ceiling 60,000 | 47,977 after synthesis, 8,614 registers | run 11 sign-off |
| Die area | at most 3,733,800 um2 | 3,733,736 um2 | run 11 sign-off |
| Utilization over the notched core | 53% at the start | 53.8% for the frozen netlist in the outline that 53% gave for run 09's netlist, 59.5% routed | run 11 own check utilization |
| Static IR drop per rail | 3% (2% for the block) | 0.152% VDD, 0.110% VSS at 78.4 mW | run 11 sign-off |
| DRC, LVS, antennas, routing | clean | all clean | run 11 sign-off |
| Liberty models against the routed block | within 50 ps | within 5.3 ps | run 11 own check views_check |
| Flat timing of two abutted copies | closes at slow and fast, both modes | seam hold +0.448 ns, setup +4.98 ns | run 11 own check abutment |
| No control output unknown after reset | four-state | passes on RTL and final netlist | run 11 own checks |
| Metal density | not set by the limits | 10% to 26% on the metals, under the kit's minimum: the chip's fill must reach into the block | run 11 own report density |

LANES is 3, the value nearest the 30,000-cell estimate at which the throughput model and the bench give at least
0.4. The design is about 1.6 times the estimate, mostly the node file's read ports and the pixel crossbar that the
plan's structure needs.

## Status

Closed: the specification, interface and review table; the reference and throughput models and the generated
cases; the protocol models; the RTL of every unit, frozen; the testbench; the layout flow from synthesis to GDS with
port buffers from placement and a scripted ECO stage; the whole sign-off and every own check on one layout from a
clean checkout; the hand-off views (`make handoff`) and the integration notes.

Open: nothing in `signoff/pending`.

Noticed and left: the block draws no metal fill, so its densities lie under the kit's minimum and the chip's fill
must cover it (integration notes, Metal fill and density), and timing with fill was not run. Two mutants that only
add SRAM reads survive the sign-off bench; monitors inside the design catch them in `make bench_monitors`, which the
sign-off bench may not contain. The frozen netlist starts at 53.8% of the fixed outline, not 53%, because the last
RTL changes before freeze added 1,956 cells. The block's 2% share of the static drop is not a sign-off bar (the
limits set 3%); the measured drop is 0.152%.

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI (about 2 minutes on 15 cores) |
| `make global_place`, `make detail_place` | synthesis and layout through global or detailed placement |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make final`, `make signoff` | the layout to GDS; the whole sign-off, the own checks and the density report (38 minutes in run 11) |
| `make handoff` | the hand-off views of the final layout (GDS, abstract, Liberty and SPEF at three corners, netlist, SDC) |
| `make density` | the kit's density deck on the final GDS |
| `make own_checks` | the project's own checks on the final layout |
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
