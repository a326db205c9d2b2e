# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540
pyramid stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window
on three tree lanes, refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit
records up the column. It runs on one clock, with eight SRAM macros: at 115 MHz (8.70 ns) at the slow corner in
releases 1.0 to 1.2, and at 125 MHz (8.00 ns) from release 1.3 on. Release 1.4 adds spare cells, and release 1.4.1,
the one to integrate, is a metal-only fix made from them.

![Metal2 and its fill over the whole die, with the TopMetal1 straps (release 1.4.1, run 26)](runs/layout.png)

The picture shows Metal2 of release 1.4.1: the routed wires in grey, the fill in red and the TopMetal1 supply
straps. The eight SRAMs stand in two columns with the centre channel between them, the link channel runs along
the west edge and the notch in the east edge stays empty. Earlier pictures are `runs/21_layout.png` (release 1.3),
`runs/16_layout.png` (release 1.2) and `runs/23_layout.png` (release 1.4, cells and wires).

## Releases 1.4 and 1.4.1

Release 1.4 is release 1.3 (its patched RTL, inferred clock gates, outline, pins, macro places, power grid and
constraints at 8.00 ns) laid out again in `build/fde-spare` with 62 islands of spare cells, placed and fixed at the
floorplan (`flow/spares.tcl`). Each island holds two NAND2, two NOR2, two inverters, AND2, OR2, A21OI, O21AI, MUX2,
XOR2, a buffer and a scan flop, tied off by its own two tie cells. Every logic cell lies within 217 um (x plus y) of
a spare of each kind, and the islands are 1.9% of the cells. Its scan chains now start and end on ungated
registers, which frees the port registers' margin from the one gated scan head of release 1.3 (runs 23 and 24).

Release 1.4.1 makes one logic change on the routed release 1.4 database with metal and vias alone
(`flow/metal_eco.tcl`, patch `eco/metal_eco/track_table.patch`): the track table's oldest-entry search runs only
when all 16 entries are valid, so the gate's enable is known in every cycle. The stage finds its nets by query,
takes the nearest island's AND gate and routes four nets again; the frozen check gives no cell added, removed,
resized or moved (run 25). `make metal_eco_bench` runs a reset and a BIST request in the middle of a search on both
RTLs.

`make signoff` from a clean checkout of commit 8d6dfcc built and signed off all six releases in run 26
(`runs/26_release_1_4_1.rst`, 191 minutes in two lanes). The sign-off command gave SIGNOFF PASS for release 1.0
and SIGNOFF OPEN for releases 1.1 to 1.4.1, whose one open item is the TopMetal2 density minimum that the chip must
meet, and every own check and self-test passed. By the command's verdict releases 1.1 to 1.4.1 are therefore not
signed off. Release 1.4.1 is commit 8d6dfcc; later commits add run records, documents and this README, none of
them an input of a layout or a sign-off check. The first sign-offs of 1.4 and 1.4.1 (runs 24 and 25) found two
own checks that counted the spare flops as chain flops and one that missed 1.4.1's floorplan report; both were
fixed before run 26.

Releases 1.3 (commit 5936c32, run 21), 1.2 (commit 176478a, run 16), 1.1 (commit 1c72ef7, run 13) and 1.0 (commit
95706ff, runs 10 and 11) stay buildable from this checkout and give their DEF and GDS bytes as before: `make
grade125`, `make lowpower`, `make filled` and `make final`.

The sign-off command's extraction leaves fill out (runs 12, 15 and 24), so the filled releases are also timed by our
own extraction, which grounds every fill shape and so bounds the fill's effect from above. The sign-off run's
figures, without fill, bound it from below.

## Targets and results

The figures are those of release 1.4.1 from commit 8d6dfcc: the sign-off and own checks of run 26, whose layouts are
byte for byte those of runs 23 and 25, and the ECO stage's and the extra timing reports of runs 23 and 25 on them.
Where the fill matters, a figure is given from the sign-off run (no
fill in its extraction) and from the own checks with the fill grounded. Release 1.4's figures equal them but where
the ECO's table in run 25 says otherwise; release 1.3's are in run 21.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power on the frame workload, typical corner | at most 70.5 mW, activity at 125 MHz | 68.0 mW (release 1.3: 66.7 mW) | run 26 sign-off |
| Workload cycles | exactly 151,657, as release 1.0 | 151,657 | run 26 sign-off |
| Setup, `func`, slow corner | 8.00 ns, 260 ps uncertainty | +0.372 ns without fill, +0.156 ns with the fill | run 26 sign-off, own check slack_check |
| Hold, fast and slow corners, both modes | 50 ps uncertainty | +0.018 ns (`shift`) and +0.080 ns (`func`) without fill, +0.022 ns and +0.087 ns with the fill (fast) | run 26 sign-off, own check slack_check |
| Clock gate enables, both modes, slow and fast | as any path | setup +0.172 ns (hand-made), +0.170 ns (inferred), +0.737 ns from the bank arbiter, with the fill (slow) | `make gate_enables` on the layout of run 25 |
| The ECO's gate enable | as any path | setup +2.435 ns (slow), hold +0.520 ns (fast), known in every workload cycle | run 25 ECO stage, `make metal_eco_gate_activity` |
| Metal-only ECO | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; base layers, placement, clock tree, pins and outline unchanged; 5 nets rerouted | run 26 sign-off (frozen) |
| Spare cells | islands about 200 um apart, 40 to 60 (plan) | 62 islands, 992 cells, every kind within 217 um of every logic cell, 0.36 points of utilization | run 23, own check spare_reach |
| Scan shift, `shift` | 40.0 ns | setup +21.9 ns without fill, +21.2 ns with the fill | run 26 sign-off, own check slack_check |
| Slew, capacitance and fanout | the kit's and the SDC's limits | no violation, with and without the fill | run 26 sign-off, own check slack_check |
| Clock insertion delay and skew, all sinks | at most 2.7 ns and 0.6 ns | 2.17 ns, 0.26 ns with the fill (slow) | run 26 own check clock_tree_check |
| Port registers against the mean clock arrival | within 100 ps at every corner | 57 ps slow, 44 ps typical, 44 ps fast with the fill | run 26 own check clock_tree_check |
| Pass-through latency, both links | 3 cycles | 3 cycles on RTL and final netlist | bench, own check passthrough |
| Throughput on the frame workload | at least 0.4 evaluations per lane per cycle | 0.6246 | run 26 sign-off |
| Records against the reference model | bit-exact | every bench run passes on the patched RTL, and on the synthesized and final netlists | run 26 sign-off (bench, gatesim) |
| Coverage and mutants | 90%; 85% and 70% caught | 98.8% lines, 96.8% branches; 28 of 30 and 20 of 20 caught, 2 listed survivors | run 26 sign-off |
| Equivalence | the final netlist against a fresh synthesis of its RTL | proved, 8,614 registers; the spare flops are left out, since nothing reads them | run 26 sign-off, `make equiv` |
| Standard cells | about 30,000 (estimate), ceiling 60,000 | 42,203 after synthesis, 8,614 registers | run 26 sign-off |
| Die area | at most 3,733,800 um2 | 3,733,736 um2 | run 26 sign-off |
| Utilization over the notched core | 53% at the start | 52.8% for the synthesized netlist in the fixed outline | run 26 own check utilization |
| Static IR drop per rail | 3% (2% for the block) | 0.106% at 68.0 mW without fill | run 26 sign-off |
| Density | the kit's rules | every layer within its rule but TopMetal2 (0%, the chip's): Activ 35.3%, Metal1 to Metal5 38.7% to 46.6%, TopMetal1 34.2% | run 26 sign-off and own check density |
| DRC, LVS, antennas, routing | clean | all clean, with the fill; seam of two filled copies clean | run 26 sign-off, own check seam_drc |
| Liberty models against the routed block | within 50 ps | within 8 ps, with the fill | run 26 own check views_check |
| Flat timing of two abutted copies | closes at slow and fast, both modes | seam hold +0.469 ns, setup +4.57 ns, with the fill | run 26 own check abutment |
| No control output unknown after reset | four-state | passes on RTL and final netlist | run 26 own checks |

LANES is 3, the value nearest the 30,000-cell estimate at which the throughput model and the bench give at least
0.4. The design is about 1.4 times the estimate, mostly the node file's read ports and the pixel crossbar that the
plan's structure needs.

## Status

Closed: the specification, interface and review table; the reference and throughput models and the generated
cases; the protocol models; the RTL of every unit, frozen; the testbench, now locked; the layout flow from synthesis
to GDS with port buffers from placement and a scripted ECO stage; the fill ECO of release 1.1; release 1.2 with its
inferred clock gates; release 1.3 at 8.00 ns; release 1.4 with its spare islands and ungated scan ends; release
1.4.1, the metal-only ECO on them; the sign-off of every release and every own check on its layout; the hand-off
views (`make handoff` for release 1.4.1) and the integration notes.

Open (`signoff/pending`): the TopMetal2 density minimum of the filled blocks, which the chip must meet, and the
sign-off extraction, which leaves fill out (a `tool:` row, tried again on release 1.4 with the same result; our own
extraction with the fill stands in). Until the chip covers the block, releases 1.1 to 1.4.1 stay SIGNOFF OPEN and
are not signed off by the command's verdict; release 1.0 gave SIGNOFF PASS.

Noticed and left: shift-mode hold at the fast corner is +0.018 ns in releases 1.4 and 1.4.1 (+0.022 ns with the
fill): a link output register's scan enable hangs on the scan enable's port buffer net, and the port tree step put
a delay stage on its clock leaf (runs 22 and 24). The flow repairs hold only with scan_en held at 0; a fix needs a
new layout and was not tried. The grounded fill costs the lane paths about 0.21 ns, and our extractor reads them a
further 0.08 ns slower than sign-off's (run 22). BIST cannot start in the middle of a track table search (the
request waits for an idle copy), so the T1 case raises it during one and checks the clear after. The spare reach
bar allows half an island for where each kind sits. Twenty-three inferred gates are open in 99% of cycles and save
nothing (about 0.05 mW). Activ reaches 35.3% against the kit's 35%, because the standard fill cells already carry
Activ. Floating fill was not extracted: the two extractions bound it. The column of three copies was not timed (the
abutment run joins two). Two mutants that only add SRAM reads survive the sign-off bench; monitors inside the
design catch them in `make bench_monitors`. The block's 2% share of the static drop is not a sign-off bar (the
limits set 3%). The `--release` form of the sign-off command was not run, since it cannot pass with an open item.

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI (about 9 minutes on 15 cores) |
| `make global_place`, `make detail_place` | synthesis and layout through global or detailed placement |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make final`, `make filled` | the layout of release 1.0 to GDS; the fill of release 1.1 on it |
| `make lowpower` | release 1.2 to GDS with its fill, in `build/fde-lowpower` (any target takes `FDE_BUILD=build/fde-lowpower`) |
| `make grade125` | release 1.3, the 125 MHz grade, to GDS with its fill, in `build/fde-125` (any target takes `FDE_BUILD=build/fde-125`) |
| `make spare`, `make metal_eco` | release 1.4 with its spare islands in `build/fde-spare`; release 1.4.1, the metal-only ECO on it, in `build/fde-metal-eco`; each with its fill |
| `make metal_eco_bench` | the track table's reset and BIST case and the locked bench's workload, reset and faces runs on the RTL of 1.4 and 1.4.1 |
| `make spare_reach` | the spare islands of a layout against its floorplan |
| `make signoff` | the whole sign-off of all six releases, the own checks and the density deck, in two lanes side by side |
| `make handoff`, `make handoff_1.4`, `make handoff_1.3`, `make handoff_1.2`, `make handoff_1.1`, `make handoff_1.0` | the hand-off views of release 1.4.1, 1.4, 1.3, 1.2, 1.1 or 1.0 (GDS, abstract, Liberty and SPEF at three corners, netlists, SDC; from release 1.3 on with the functional constraints at 8.00 and 8.70 ns) |
| `make power_classes`, `make gate_activity` | power of a sign-off run by register class and unit; each clock gate's enable share on the workload |
| `make path_groups`, `make gate_enables`, `make sram_inputs` | setup and hold by path group, the clock gates' enables, every SRAM input, for the run records |
| `make release_table`, `make release_table_1.4`, `make release_table_1.4.1` | release 1.2 against 1.3, 1.3 against 1.4, 1.4 against 1.4.1, from the reports that `make signoff` leaves |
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
