# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540
pyramid stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window
on three tree lanes, refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit
records up the column. It runs on one clock at 115 MHz (8.70 ns) at the slow corner, with eight SRAM macros.

![Routed layout of one copy (run 08)](runs/layout.png)

The picture is the routed layout of run 08: node stores at the top, tile banks above and below the central band,
leaf store and track table at the bottom, the link channel along the west edge and the notch in the east edge.

## Targets and results

The sign-off command gave SIGNOFF PASS on the routed block of run 09 (commit 2f253f2, `runs/09_port_buffers.rst`),
but the block is not yet signed off: two of the project's own checks miss (below), `make signoff` has not yet run
from a clean checkout, and the RTL is not frozen. Figures are from run 09 unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 8.70 ns, 260 ps uncertainty | +0.118 ns | run 09 sign-off |
| Hold, fast and slow corners, both modes | 50 ps uncertainty | +0.072 ns (fast), +0.262 ns (slow) | run 09 sign-off |
| Scan shift, `shift` | 40.0 ns | setup +21.2 ns, hold +0.03 ns or better | run 09 sign-off |
| Clock insertion delay and skew | at most 2.7 ns and 0.6 ns | 1.48 ns mean, 0.19 ns skew | run 09 sign-off |
| Port registers against the mean clock arrival | within 100 ps | 94 ps slow, 40 ps typical, 28 ps fast; 102 ps in the own check on the flow's nominal extraction | run 09, runs/own_checks.rst |
| Pass-through latency, both links | 3 cycles | 3 cycles on RTL and netlist | bench, own check passthrough |
| Throughput on the frame workload | at least 0.4 evaluations per lane per cycle | 0.6247 | bench run workload |
| Records against the reference model | bit-exact | 12 of 12 bench runs pass, RTL and netlists | run 09 sign-off |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 98.8% lines, 96.7% branches; mutants pass with 3 listed survivors | run 09 sign-off |
| Standard cells | about 30,000 (estimate), ceiling 60,000 | 46,021 after synthesis, 8,344 registers | run 09 sign-off |
| Utilization over the notched core | 53% at the start | 53.0% from synthesis, 55.4% routed | run 09 sign-off |
| Static IR drop per rail | 3% (2% intended for the block) | 0.085% VDD, 0.082% VSS at 76.8 mW | run 09 sign-off |
| DRC, LVS, antennas, routing | clean | all clean | run 09 sign-off |
| Liberty models against the routed block | within 50 ps | within 3 ps (first layout) | runs/own_checks.rst |
| Flat timing of two abutted copies | closes at slow and fast | hold +0.08 ns worst, seam +0.43 ns (first layout) | runs/own_checks.rst |
| No control output unknown after reset | four-state | RTL passes; netlist misses (`scan_out[6:2]`) | runs/own_checks.rst |

LANES is 3, the value nearest the 30,000-cell estimate at which the throughput model and the bench give at least
0.4 (45,176 cells at three lanes up to 69,440 at six). The design is about 1.5 times the estimate, mostly the
node file's read ports and the pixel crossbar that the plan's structure needs.

## Status

Closed: the specification, interface and review table; the reference and throughput models and the generated
cases; the protocol models; the RTL of every unit; the testbench; the layout flow from synthesis to GDS with a
scripted ECO stage; a whole sign-off run that passes.

Open, listed in `signoff/pending`: the netlist's `scan_out` is unknown after reset because five chains end on
flops without reset; the slow-corner port registers sit close to the 100 ps limit; the own checks have not run on
the signed-off layout; `make signoff` from a clean checkout; RTL freeze. Metal density and fill are not checked.

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI (about 3 minutes on 15 cores) |
| `make global_place`, `make detail_place` | synthesis and layout through global or detailed placement |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make final`, `make signoff` | the layout to GDS; the whole sign-off and the own checks |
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
