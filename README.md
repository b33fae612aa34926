# NLS: network-listen synchronizer

`nls` is the network-listen synchronizer of an EN-DC small-cell baseband SoC. It decimates four antenna streams from the digital front end (LTE and NR, two antennas each) to 3.84 Msps, scales them to 8-bit I/Q and keeps 2 ms circular captures in 32 sample buffers. A lane array of 17 complex correlators searches the captures for PSS, SSS and CRS references in five frequency bins, a power and peak unit accumulates correlation power around tracked peaks and interpolates them, a frequency estimator measures the phase step between symbol pairs, and a joint loop turns both into a 56-bit correction word for the chip's timing controller. It is one flat hardened level in ASAP7, top module `nls_top`, with CLK_CORE at 1.35 GHz, on-block divided clocks D2 (675 MHz) and D4 (337.5 MHz), the 400 MHz fabric clock for its AHB-Lite slave, and 42 SRAMs.

![Placement of nls by unit, with the SRAMs and the PLL keep-out](doc/images/nls_placement.png)

The block is signed off. The whole sign-off run R08 on the layout of R07b, rebuilt from this repository's RTL, ended with SIGNOFF PASS (28 checks passed, 6 not applicable), and the project's own checks pass on the same layout.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS, TT and FF, 5% OCV | >= 0 | +74.5 ps worst (func, SS); shift +5,093 ps | R08 sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | +13.2 ps worst (func and shift, FF) | R08 sign-off |
| Insertion delay CORE / HCLK | <= 380 ps | 313.9 / 78.2 ps | R07b, own check, SS |
| Insertion delay D2 / D4 | <= 450 ps | 355.0 / 317.7 ps | R07b, own check, SS |
| Skew within CORE / D2 / D4 / HCLK | <= 60 ps | 15.1 / 47.1 / 11.7 / 1.4 ps | R07b, own check, SS |
| Skew across CORE, D2 and D4 at crossing register pairs, SRAM pins included | <= 60 ps | 50.5 ps | R07b, own check, SS |
| Ingress, AHB, correction and scan port budgets | as specified | in the constraints, met | R08 sign-off (sdc, slack) |
| SLVT share of cells | <= 28% | 15.5% | R07b, own check |
| Utilization outside the PLL keep-out | 62% at the floorplan | 61.0% after routing (56.6% of the whole core) | R07b, own check; R08 sign-off |
| Static IR drop per rail | <= 2% | VSS 1.94%, VDD 1.29% | R07b sign-off (power, ir) |
| Full search of one 20 ms period | <= 27.0 M CORE cycles | 17.68 M (200 x 88,408) | R08 sign-off goals |
| The same scaled to 12 lanes | <= 27.0 M CORE cycles | 25.05 M | R08 sign-off goals |
| The search run at 12 lanes | fits 27.0 M | 24.59 M (200 x 122,961) | `make lanes12` |
| Synthesized cells | about 80,000 | 79,922 | R08 sign-off (size) |
| Die area, outline frozen at RTL freeze | <= 71,694 um2 | 71,693 um2 (338.688 x 211.680 um) | R08 layout (DEF die area) |

Runs are named after their records in `runs/`, which also hold the table of every run. Figures of the SRAMs rest on abstract, typical-only models and are estimates.

## Status

RTL freeze is declared at commit 9dab1c9, the last change to `rtl/`. From here on an RTL change needs a reason from a report, a review or a failing test.

The die is 338.688 x 211.680 um (71,693 um2), set by the macro rows along the north edge; the core outside the PLL keep-out is 61.0% full after routing.

Nothing is pending. Weaknesses that remain known: three mutants of the all-modules draw and one of the control draw survive (listed in run record R05; the function checks after R08 catch 90% and 95%); the static drop on VSS has 0.4 mV of margin at the power memories in the north-east corner and rests on the bump alignment given in the integration notes; the SRAM figures rest on abstract, typical-only views; the sign-off DRC deck checks 150 of the die's windows by default, and the rest of the die was not checked by it. The hand-off views (`make handoff`: GDS, LEF abstract, Liberty models at SS and FF, netlist, SPEF and both modes' constraints) are read back once by their own check; no chip-top run has used them yet, and the timing models leave out the constraints' exceptions written with `-through` or `-to`.

## Using the repository

The test command is `make ci`; `.ci/run` installs what it uses and calls it. It runs the sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, the flow at full size through detailed routing with the floorplan and route checks, the early sign-off of the placed layout and the equivalence check. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist at SS |
| `make place`, `cts`, `route`, `final`, `gds`, `eco` | the layout flow, stage by stage, in `build/nls` |
| `make signoff` | the whole rebuild to GDS with the repair stage, the sign-off run and the project's own checks |
| `make signoff-own` | the own checks: clock tree, SLVT share, utilization, clock slew, scan shift, crossing table |
| `make handoff` | the hand-off views for the chip top in `build/handoff` |
| `make eqcheck` | equivalence of the newest netlist with the RTL |
| `make early` | the sign-off's early checks on the placed layout |
| `make xprop`, `make lanes12` | four-state reset check; the workload at 12 lanes |

`build/` holds every result and is not committed. The project needs the installed `signoff` command, which is its sign-off; the tools behind each step and their versions are in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, clocks, resets, crossings, memories, size, floorplan, power grid |
| `doc/interface.rst` | ports, port timing, registers and the outcome of every access |
| `doc/integration.rst` | what the chip top must provide, the bump assumption |
| `doc/design_review.rst` | the plan's review findings and their fixes |
| `doc/crossings.rst` | slacks and exceptions between CORE, D2 and D4 (generated) |
| `flow/README.rst`, `scripts/README.rst` | the layout flow and the own checks |
| `runs/README.rst` | the runs and what each decided |
