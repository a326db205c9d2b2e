# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540
pyramid stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window
on three tree lanes, refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit
records up the column. It runs on one clock, with eight SRAM macros: at 115 MHz (8.70 ns) at the slow corner in releases 1.0 to 1.2, and
at 125 MHz (8.00 ns) in release 1.3, the speed grade of release 1.2.

![Metal2 and its fill over the whole die, with the TopMetal1 straps (release 1.3, run 21)](runs/layout.png)

The picture shows Metal2 of release 1.3 (run 21): the routed wires in grey, the fill in red and the TopMetal1
supply straps. The eight SRAMs stand in two columns with the centre channel between them, the link channel runs
along the west edge and the notch in the east edge stays empty. Release 1.2's picture is `runs/16_layout.png`.

## Release 1.3

Release 1.3 is the 125 MHz grade of release 1.2: the same RTL (the frozen RTL with the two patches in
`eco/lowpower`), inferred clock gates, outline, pins, macro places, power grid and cycle timing, and the same
locked testbench, with the functional constraints at 8.00 ns (`constraints/fde_func_125.sdc`). Scan shift stays at
40 ns and the port budgets stay the same absolute times, so the chip and the scaler's link ends must close at
125 MHz too (`doc/integration.rst`, section Port budgets). The layout is made again in its own build folder
(`build/fde-125`, settings `flow/grade125.mk` and `flow/grade125.tcl` over those of release 1.2), filled by the
fill ECO of release 1.1 and signed off with `signoff/fde-125.toml`.

Release 1.2's routed layout already met 8.00 ns in every path group, with the fill grounded (run 17), so release
1.3 needed no placement change, no useful skew on the SRAM clocks, no retiming and no RTL change. Its port
registers are brought to the mean clock arrival by the tree's structure (`flow/port_tree.tcl`: delay stages on
early leaves, resized leaf drivers, a twin gate for a late register), ahead of the trim step of release 1.2 (run
18). Power on the frame workload, at the typical corner with the activity taken at 125 MHz, is 66.7 mW against
the bar of 70.5 mW (release 1.2: 62.3 mW at 115 MHz).

`make signoff` from a clean checkout of commit 5936c32 built and signed off all four releases in run 21
(`runs/21_release_1_3.rst`). The sign-off command gave SIGNOFF PASS for release 1.0 and SIGNOFF OPEN for releases
1.1, 1.2 and 1.3, whose one open item is the TopMetal2 density minimum that the chip must meet, and every own
check and self-test passed. By the command's verdict releases 1.1 to 1.3 are therefore not signed off: they stay
OPEN until the chip's TopMetal2 covers the block. Releases 1.2 (commit 176478a, run 16), 1.1 (commit 1c72ef7,
run 13) and 1.0 (commit 95706ff, runs 10 and 11) stay buildable from this checkout and give their DEF and GDS bytes
as before: `make final`, `make filled` and `make lowpower`, signed off by `signoff/fde.toml`,
`signoff/fde-filled.toml` and `signoff/fde-lowpower.toml`. Later commits add documents and run records, the
`make release_table` target and a row label of its script, and the reason text of the fill extraction row in
`signoff/pending` (its key is unchanged); none is an input of a
layout or a sign-off check.

The sign-off command's extraction leaves fill out (runs 12 and 15), so the filled releases are also timed by our own
extraction, which grounds every fill shape and so bounds the fill's effect from above. The sign-off run's figures,
without fill, bound it from below.

## Targets and results

The figures are those of release 1.3 in run 21 (`runs/21_release_1_3.rst`), made from a clean checkout of commit
5936c32. Where the fill matters, a figure is given from the sign-off run (no fill in its extraction) and from
the own checks with the fill grounded. Release 1.2's figures are in run 16 and in the before-and-after table of
run 21.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power on the frame workload, typical corner | at most 70.5 mW, activity at 125 MHz | 66.7 mW (release 1.2: 62.3 mW at 115 MHz), bench clock line `clock 8.000 ns` | run 21 sign-off |
| Workload cycles | exactly 151,657, as release 1.0 | 151,657 | run 21 sign-off |
| Setup, `func`, slow corner | 8.00 ns, 260 ps uncertainty | +0.466 ns without fill (an SRAM read), +0.249 ns with the fill (inside a lane) | run 21 sign-off, own check slack_check |
| Hold, fast and slow corners, both modes | 50 ps uncertainty | +0.043 ns (`shift`) and +0.080 ns (`func`) without fill, +0.044 ns (`shift`) and +0.095 ns (`func`) with the fill (fast) | run 21 sign-off, own check slack_check |
| Clock gate enables, both modes, slow and fast | as any path | setup +0.373 ns (hand-made), +0.528 ns (inferred), +0.681 ns from the bank arbiter, with the fill (slow) | `make gate_enables` on the layout of run 21 |
| Scan shift, `shift` | 40.0 ns | setup +21.3 ns without fill, +20.4 ns with the fill | run 21 sign-off, own check slack_check |
| Slew, capacitance and fanout | the kit's and the SDC's limits | no violation, with and without the fill | run 21 sign-off, own check slack_check |
| Clock insertion delay and skew, all sinks | at most 2.7 ns and 0.6 ns | 2.06 ns, 0.27 ns with the fill (slow) | run 21 own check clock_tree_check |
| Port registers against the mean clock arrival | within 100 ps at every corner | 80 ps slow, 71 ps typical, 62 ps fast with the fill | run 21 own check clock_tree_check |
| Pass-through latency, both links | 3 cycles | 3 cycles on RTL and final netlist | bench, own check passthrough |
| Throughput on the frame workload | at least 0.4 evaluations per lane per cycle | 0.6246 | run 21 sign-off |
| Records against the reference model | bit-exact | every bench run passes on the patched RTL, and on the synthesized and final netlists | run 21 sign-off (bench, gatesim) |
| Coverage and mutants | 90%; 85% and 70% caught | 98.8% lines, 96.8% branches; 28 of 30 and 20 of 20 caught, 2 listed survivors, as release 1.0 | run 21 sign-off |
| Equivalence | the final netlist against its RTL | proved, each inferred gate read as its enable | run 21 sign-off, `make equiv` |
| Standard cells | about 30,000 (estimate), ceiling 60,000 | 42,203 after synthesis, 8,614 registers | run 21 sign-off |
| Die area | at most 3,733,800 um2 | 3,733,736 um2 | run 21 sign-off |
| Utilization over the notched core | 53% at the start | 52.8% for the gated netlist in the fixed outline | run 21 own check utilization |
| Static IR drop per rail | 3% (2% for the block) | 0.116% VDD, 0.046% VSS at 66.7 mW without fill (release 1.2: 0.099% and 0.056%) | run 21 sign-off |
| Density | the kit's rules | every layer within its rule but TopMetal2 (0%, the chip's): Activ 35.3%, Metal1 to Metal5 38.8% to 46.7%, TopMetal1 34.2% | run 21 sign-off and own check density |
| DRC, LVS, antennas, routing | clean | all clean, with the fill; seam of two filled copies clean | run 21 sign-off, own check seam_drc |
| Liberty models against the routed block | within 50 ps | within 7 ps, with the fill | run 21 own check views_check |
| Flat timing of two abutted copies | closes at slow and fast, both modes | seam hold +0.417 ns, setup +4.59 ns, with the fill | run 21 own check abutment |
| No control output unknown after reset | four-state | passes on RTL and final netlist | run 21 own checks |

LANES is 3, the value nearest the 30,000-cell estimate at which the throughput model and the bench give at least
0.4. The design is about 1.4 times the estimate, mostly the node file's read ports and the pixel crossbar that the
plan's structure needs.

## Status

Closed: the specification, interface and review table; the reference and throughput models and the generated
cases; the protocol models; the RTL of every unit, frozen; the testbench, now locked; the layout flow from synthesis
to GDS with port buffers from placement and a scripted ECO stage; the fill ECO of release 1.1; release 1.2 with its
inferred clock gates, its two enables by patch and its port clock step; release 1.3 at 8.00 ns with its port
registers placed near the mean arrival by the clock tree's structure; the whole sign-off of all four releases and
every own check on their layouts from a clean checkout; the hand-off views (`make handoff`, with the constraints
of both periods) and the integration notes.

Open (`signoff/pending`): the TopMetal2 density minimum of the filled blocks, which the chip must meet, and the
sign-off extraction, which leaves fill out (a `tool:` row, tried again on release 1.3 with the same result; our own
extraction with the fill stands in).

Noticed and left: the port registers of release 1.3 keep 20 ps of margin to the 100 ps rule at the slow corner
with grounded fill, held by one gated scan head (`u_node_store.u_macro0.rdata[59]`) on a weak clock gate, so an
ECO that loads that gate can take it (run 18). Shift-mode hold at the fast corner is +0.043 ns without fill and
+0.044 ns with it (scan_en into a link register's scan enable), down from +0.053 ns in release 1.2. The grounded
fill costs the paths inside a lane 0.30 ns against the sign-off extraction, and our extraction without fill reads
them 0.20 ns faster than sign-off's. Static drop is 0.116%, a little above the plan's 0.11%. Twenty-three
inferred gates are open in 99% of cycles and save nothing (about 0.05 mW). The enable of the hand-made gate
`u_track_table.u_oldest_gate` is unknown in 83 workload cycles on the gate-level run, in release 1.0 as well.
Activ reaches 35.3% against the kit's 35%, because the standard fill cells already carry Activ and a fill shape may
not lie over a cell. Floating fill was not extracted: the two extractions bound it. The column of three copies was
not timed (the abutment run joins two). Two mutants that only add SRAM reads survive the sign-off bench; monitors
inside the design catch them in `make bench_monitors`, which the sign-off bench may not contain. The block's 2%
share of the static drop is not a sign-off bar (the limits set 3%). The `--release` form of the sign-off command
was not run, since it cannot pass with an open item.

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI (about 6 minutes on 15 cores) |
| `make global_place`, `make detail_place` | synthesis and layout through global or detailed placement |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make final`, `make filled` | the layout of release 1.0 to GDS; the fill of release 1.1 on it |
| `make lowpower` | release 1.2 to GDS with its fill, in `build/fde-lowpower` (any target takes `FDE_BUILD=build/fde-lowpower`) |
| `make grade125` | release 1.3, the 125 MHz grade, to GDS with its fill, in `build/fde-125` (any target takes `FDE_BUILD=build/fde-125`) |
| `make signoff` | the whole sign-off of all four releases, the own checks and the density deck, in two lanes side by side (91 minutes in run 21) |
| `make handoff`, `make handoff_1.2`, `make handoff_1.1`, `make handoff_1.0` | the hand-off views of release 1.3, 1.2, 1.1 or 1.0 (GDS, abstract, Liberty and SPEF at three corners, netlists, SDC; release 1.3 with the functional constraints at 8.00 and 8.70 ns) |
| `make power_classes`, `make gate_activity` | power of a sign-off run by register class and unit; each clock gate's enable share on the workload |
| `make path_groups`, `make gate_enables`, `make sram_inputs` | setup and hold by path group, the clock gates' enables, every SRAM input, for the run records |
| `make release_table` | release 1.2 against release 1.3 from the reports that `make signoff` leaves |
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
