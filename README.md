# Alchiba-FDE

Alchiba-FDE is the face detection and landmark engine of a security-camera SoC, hardened as one IHP SG13G2 macro
that the chip places three times in a column. Each copy takes 128x128 tiles of its own band of the 960x540
pyramid stream on a 64-bit down-link, runs a cascade of depth-4 pixel-difference trees over every 20x20 window,
refines five landmarks on each face, keeps up to 16 faces in a track table and sends 32-bit records up the
column. It runs on one clock at 115 MHz (8.70 ns) at the slow corner, with about 30,000 standard cells
(estimate) and eight SRAM macros.

![Layout of one copy](runs/layout.png)

## Targets and results

Nothing has been simulated, synthesized or laid out yet, so no target has a measured figure.

| Target | Specification | Measured |
|---|---|---|
| Setup at the slow corner, `func` | 8.70 ns, 260 ps uncertainty | not yet measured |
| Hold at the fast and slow corners | 50 ps uncertainty | not yet measured |
| Scan shift, `shift` | 40.0 ns | not yet measured |
| Clock insertion delay | at most 2.7 ns | not yet measured |
| Clock skew | at most 0.6 ns | not yet measured |
| Port registers against the mean clock arrival | within 100 ps | not yet measured |
| Pass-through latency, both links | 3 cycles | not yet measured |
| Throughput on the frame workload | at least 0.4 evaluations per lane per cycle | not yet measured |
| Records against the reference model | bit-exact | not yet measured |
| Standard cells | about 30,000, at most 60,000 | not yet measured |
| Utilization over the notched core | 53% | not yet measured |
| Static IR drop per rail | 2% for the block, of 3% split with the chip | not yet measured |
| Liberty models against the routed block | within 50 ps | not yet measured |
| Flat timing of two abutted copies | closes at the slow and fast corners | not yet measured |
| DRC and LVS | clean | not yet measured |

## Status

Closed: the design review, whose findings R1 to R13 and S1 to S5 are all settled in the specification, interface and
integration notes. The SRAM and clock-gate wrappers and the locked limits are in place.

Open: the RTL of every unit, the reference model and throughput model, the protocol models, the testbench, the
layout flow and every sign-off run. The block is not signed off.

## Building and testing

The project needs the sign-off command `signoff`, Python 3, the Murphi compiler rumur for the protocol models, and
the IHP SG13G2 PDK under `$PDK_ROOT`. The tools for synthesis, layout, simulation and equivalence, their versions
and the step that each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | Runs |
|---|---|
| `make ci` | the project's test command, as in CI |
| `make signoff` | a rebuild of every level from a clean checkout to GDS, and the sign-off run |
| `make model` | the protocol models, outside CI |

## Documents

- [Specification](doc/spec.rst)
- [Interface](doc/interface.rst)
- [Reference model](doc/model.rst)
- [Protocol models](doc/protocol_models.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
