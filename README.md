# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540
pyramid stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window
on three tree lanes, refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit
records up the column. It runs on one clock at 115 MHz (8.70 ns) at the slow corner, with eight SRAM macros.

![Metal2 and its fill over the whole die, with the TopMetal1 straps (release 1.2, run 16)](runs/layout.png)

The picture shows Metal2 of release 1.2 (run 16): the routed wires in grey, the fill in red and the TopMetal1
supply straps. The eight SRAMs stand in two columns with the centre channel between them, the link channel runs
along the west edge and the notch in the east edge stays empty.

## Release 1.2

Release 1.2 is the block of release 1.0 with clock gating, at the same clock, outline, pins, macro places, power
grid and cycle timing. Synthesis turns the RTL's load enables into 733 more clock gates, two patches in `eco/lowpower`
give an enable to two idle register groups, and the layout is made again in its own build folder
(`build/fde-lowpower`, selected by `flow/lowpower.mk`) and filled by the fill ECO of release 1.1. Power on the frame
workload fell from 78.4 mW to 62.3 mW at the typical corner, 20.6% lower, against the bar of 70.5 mW. The
testbench is unchanged and the workload still takes exactly 151,657 cycles. Runs 14 to 16 (`runs/`) give the power
of release 1.0 by class and unit, the attempts and the layout decisions of release 1.2, and its release run.

`make signoff` from a clean checkout of commit 176478a built and signed off all three releases in run 16
(`runs/16_release_1_2.rst`). The sign-off command gave SIGNOFF PASS for release 1.0 and SIGNOFF OPEN for releases 1.1
and 1.2, whose one open item is the TopMetal2 density minimum that the chip must meet, and every own check and
self-test of all three passed. By the command's verdict releases 1.1 and 1.2 are therefore not signed off: they stay
OPEN until the chip's TopMetal2 covers the block. Release 1.1 (commit 1c72ef7, run 13) and release 1.0 (commit
95706ff, runs 10 and 11) stay buildable from this checkout: `make final` and `make filled` give their DEFs byte for
byte, and `signoff/fde.toml` and `signoff/fde-filled.toml` sign them off. Later commits change documents and run
records, the heading of the port clock step and a make rule of the fill ECO that only an incremental build needs.
`make final`, `make filled` and `make lowpower` after them give the same DEF and GDS bytes as run 16 for all three
releases.

The sign-off command's extraction leaves fill out (runs 12 and 15), so the filled releases are also timed by our own
extraction, which grounds every fill shape and so bounds the fill's effect from above. The sign-off run's figures,
without fill, bound it from below.

## Targets and results

The figures are those of release 1.2 in run 16 (`runs/16_release_1_2.rst`), made from a clean checkout of commit
176478a. Where the fill matters, a figure is given from the sign-off run (no fill in its extraction) and from
the own checks with the fill grounded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power on the frame workload, typical corner | at most 70.5 mW (release 1.0: 78.4 mW) | 62.3 mW, 78.2% of the registers behind 839 clock gates | run 16 sign-off |
| Workload cycles | exactly 151,657, as release 1.0 | 151,657 | run 16 sign-off |
| Setup, `func`, slow corner | 8.70 ns, 260 ps uncertainty | +1.052 ns without fill, +0.881 ns with the fill | run 16 sign-off, own check slack_check |
| Hold, fast and slow corners, both modes | 50 ps uncertainty | +0.053 ns (`shift`) and +0.083 ns (`func`) without fill, +0.084 ns (`func`) and +0.052 ns (`shift`) with the fill (fast) | run 16 sign-off, own check slack_check |
| Clock gate enables, both modes, slow and fast | as any path | setup +0.983 ns (hand-made), +1.111 ns (inferred), +1.400 ns from the bank arbiter, with the fill (slow) | `make gate_enables` on the layout of run 16 |
| Scan shift, `shift` | 40.0 ns | setup +18.1 ns without fill, +17.2 ns with the fill | run 16 sign-off, own check slack_check |
| Slew, capacitance and fanout | the kit's and the SDC's limits | no violation, with and without the fill | run 16 sign-off, own check slack_check |
| Clock insertion delay and skew, all sinks | at most 2.7 ns and 0.6 ns | 2.14 ns, 0.30 ns with the fill (slow) | run 16 own check clock_tree_check |
| Port registers against the mean clock arrival | within 100 ps at every corner | 96 ps slow, 64 ps typical, 77 ps fast with the fill | run 16 own check clock_tree_check |
| Pass-through latency, both links | 3 cycles | 3 cycles on RTL and final netlist | bench, own check passthrough |
| Throughput on the frame workload | at least 0.4 evaluations per lane per cycle | 0.6246 | run 16 sign-off |
| Records against the reference model | bit-exact | 12 of 12 bench runs pass on the patched RTL, and on the synthesized and final netlists from four starts | run 16 sign-off (bench, gatesim) |
| Coverage and mutants | 90%; 85% and 70% caught | 98.8% lines, 96.8% branches; 28 of 30 and 20 of 20 caught, 2 listed survivors, as release 1.0 | run 16 sign-off |
| Equivalence | the final netlist against its RTL | proved, each inferred gate read as its enable | run 16 sign-off, `make equiv` |
| Standard cells | about 30,000 (estimate), ceiling 60,000 | 42,148 after synthesis, 8,614 registers | run 16 sign-off |
| Die area | at most 3,733,800 um2 | 3,733,736 um2 | run 16 sign-off |
| Utilization over the notched core | 53% at the start | 52.8% for the gated netlist in the fixed outline | run 16 own check utilization |
| Static IR drop per rail | 3% (2% for the block) | 0.099% VDD, 0.056% VSS at 62.3 mW without fill (release 1.0: 0.152% and 0.110%) without fill | run 16 sign-off |
| Density | the kit's rules | every layer within its rule but TopMetal2 (0%, the chip's): Activ 35.3%, Metal1 to Metal5 38.7% to 46.7%, TopMetal1 34.2% | run 16 sign-off and own check density |
| DRC, LVS, antennas, routing | clean | all clean, with the fill; seam of two filled copies clean | run 16 sign-off, own check seam_drc |
| Liberty models against the routed block | within 50 ps | within 32 ps, with the fill | run 16 own check views_check |
| Flat timing of two abutted copies | closes at slow and fast, both modes | seam hold +0.429 ns, setup +5.21 ns, with the fill | run 16 own check abutment |
| No control output unknown after reset | four-state | passes on RTL and final netlist | run 16 own checks |

LANES is 3, the value nearest the 30,000-cell estimate at which the throughput model and the bench give at least
0.4. The design is about 1.4 times the estimate, mostly the node file's read ports and the pixel crossbar that the
plan's structure needs.

## Status

Closed: the specification, interface and review table; the reference and throughput models and the generated
cases; the protocol models; the RTL of every unit, frozen; the testbench, now locked; the layout flow from synthesis
to GDS with port buffers from placement and a scripted ECO stage; the fill ECO of release 1.1; release 1.2 with its
inferred clock gates, its two enables by patch and its port clock step; the whole sign-off of all three releases
and every own check on their layouts from a clean checkout; the hand-off views (`make handoff`) and the integration
notes.

Open (`signoff/pending`): the TopMetal2 density minimum of the filled blocks, which the chip must meet, and the
sign-off extraction, which leaves fill out (a `tool:` row, tried again on release 1.2 with the same result; our own
extraction with the fill stands in).

Noticed and left: the port registers of release 1.2 reach 96 of their 100 ps at the slow corner with grounded
fill, at `u_dl_link.in_valid_q`, which the port clock step could not bring nearer. Twenty-three inferred gates are
open in 99% of cycles and save nothing (about 0.05 mW). The enable of the hand-made gate `u_track_table.u_oldest_gate`
is unknown in 83 workload cycles on the gate-level run, in release 1.0 as well. Activ reaches 35.3% against the kit's
35%, because the standard fill cells already carry Activ and a fill shape may not lie over a cell. Floating fill was
not extracted: the two extractions bound it. Two mutants that only add SRAM reads survive the sign-off bench; monitors
inside the design catch them in `make bench_monitors`, which the sign-off bench may not contain. The block's 2% share
of the static drop is not a sign-off bar (the limits set 3%).

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI (about 7 minutes on 15 cores) |
| `make global_place`, `make detail_place` | synthesis and layout through global or detailed placement |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make final`, `make filled` | the layout of release 1.0 to GDS; the fill of release 1.1 on it |
| `make lowpower` | release 1.2 to GDS with its fill, in `build/fde-lowpower` (any target takes `FDE_BUILD=build/fde-lowpower`) |
| `make signoff` | the whole sign-off of all three releases, the own checks and the density deck (131 minutes in run 16) |
| `make handoff`, `make handoff_1.1`, `make handoff_1.0` | the hand-off views of release 1.2, 1.1 or 1.0 (GDS, abstract, Liberty and SPEF at three corners, netlists, SDC) |
| `make power_classes`, `make gate_activity` | power of a sign-off run by register class and unit; each clock gate's enable share on the workload |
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
