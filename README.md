# NLS: network-listen synchronizer

`nls` is the network-listen synchronizer of an EN-DC small-cell baseband SoC. It decimates four antenna streams from the digital front end (LTE and NR, two antennas each) to 3.84 Msps, scales them to 8-bit I/Q and keeps 2 ms circular captures in 32 sample buffers. A lane array of 17 complex correlators searches the captures for PSS, SSS and CRS references in five frequency bins, a power and peak unit accumulates correlation power around tracked peaks and interpolates them, a frequency estimator measures the phase step between symbol pairs, and a joint loop turns both into a 56-bit correction word for the chip's timing controller. It is one flat hardened level in ASAP7, top module `nls_top`, with CLK_CORE at 1.35 GHz, on-block divided clocks D2 (675 MHz) and D4 (337.5 MHz), the 400 MHz fabric clock for its AHB-Lite slave, and 42 SRAMs.

![Placement of nls by unit, with the SRAMs and the PLL keep-out](doc/images/nls_placement.png)

Release 1.0 is built from commit 5c67886. `make signoff` in a fresh clone of that commit, with an empty `build/` and nothing run by hand (run R13), rebuilt the block from its RTL to GDS with the repair stage, ended the whole sign-off with SIGNOFF PASS (28 checks passed, 6 not applicable), passed the project's own checks, wrote and read back every hand-off view, passed the chip-level trial of the views and listed the views with their checksums. RTL freeze is declared at commit 9dab1c9, the last change to `rtl/`.

Release 1.1 is release 1.0's layout with the HOLD ECO, a scripted change on its routed database that adds LOOP_CTRL bit 1 (HOLD): the joint loop keeps measuring while no correction is sent. Its RTL, model and testbench changes are patches in `eco/`, and its own sign-off configuration is `signoff/nls_hold.toml`. `make signoff` in a fresh clone of commit 0683698 (run R16) rebuilt release 1.0 unchanged, with its whole sign-off comparing against the recorded figures (SIGNOFF PASS), then ran the HOLD ECO on release 1.0's database (23 cells added, none moved, 66 nets rerouted, every frozen item unchanged), its release run, own checks, hand-off views and chip-level trial. Release 1.1 is not signed off: its release run ends SIGNOFF FAIL on one check, `equiv`, which leaves 104 registers undecided against the synthesis of the patched RTL, while `rtl` proves the layout's netlist against the patched RTL. The other 29 checks, the own checks, the trial and the list of views pass. The target ended with exit 1, naming that release run, the DRC windows of the new cells (14 cells lay in neither draw of the run; the draws that followed are in run record R16) and the project's equivalence check, which did not end within its budget.

![The HOLD ECO's region: its 23 new cells filled red over the routed metal](doc/images/nls_hold_eco.png)

## Targets and results

All figures are from run R13 unless the row says otherwise. Own checks read the flow's extraction at SS.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, TT and FF, 5% OCV | >= 0 | +46.4 ps worst (func, SS); shift +5,146 ps | sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | +13.4 ps worst (func and shift, FF) | sign-off |
| Insertion delay CORE / HCLK | <= 380 ps | 349.3 / 75.5 ps | own check |
| Insertion delay D2 / D4 | <= 450 ps | 351.2 / 346.5 ps | own check |
| Skew within CORE / D2 / D4 / HCLK | <= 60 ps | 48.2 / 40.3 / 11.5 / 1.0 ps | own check |
| Skew across CORE, D2 and D4 at crossing register pairs, SRAM pins included | <= 60 ps | 43.1 ps | own check |
| Skew of TCK in the shift mode | <= 60 ps | 50.1 ps | own check |
| Ingress, AHB, correction and scan port budgets | as specified | in the constraints, met | sign-off (sdc, slack) |
| SLVT share of cells | <= 28% | 16.9% | own check |
| Utilization outside the PLL keep-out | 62% at the floorplan | 61.0% after routing (56.6% of the whole core) | own check; sign-off |
| Static IR drop per rail, the plan's bump alignment | <= 2% | VDD 1.27%, VSS 1.64% | sign-off (power, ir) |
| The same with the bumps moved by half a pitch | <= 2% | 1.79% worst (VSS, moved in y) | run R12, `make ir-alignments` |
| Full search of one 20 ms period | <= 27.0 M CORE cycles | 17.68 M (200 x 88,408) | sign-off goals |
| The same scaled to 12 lanes | <= 27.0 M CORE cycles | 25.05 M | sign-off goals |
| The search run at 12 lanes | fits 27.0 M | 24.59 M (200 x 122,963) | `make lanes12`, on the release commit's RTL and bench |
| Synthesized cells | about 80,000 | 79,922 logic cells | sign-off (size) |
| Die area, outline frozen at RTL freeze | <= 71,694 um2 | 71,693 um2 (338.688 x 211.680 um) | sign-off goals |

### Release 1.1 (HOLD ECO)

All figures are from run R16, `make signoff` in a fresh clone of commit 0683698, and are those of the HOLD ECO's layout unless the row says otherwise. Release 1.0's rows above stay with run R13, and R16 rebuilt the same release 1.0 layout (SIGNOFF PASS, 29 checks passed with `record` comparing, own checks, views, trial and list passing).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of `nls_hold`, release run | SIGNOFF PASS | SIGNOFF FAIL: 29 passed, `equiv` failed with 104 registers undecided (listed in `signoff/pending`) | sign-off `--release` |
| Equivalence of the layout's netlist with the patched RTL | proved | `rtl` passed (7 of 7); the project's own check did not end within 15 minutes | sign-off (rtl); `make eqcheck-hold` |
| Start database | release 1.0's, by checksum | SHA-256 `35b2dd8c...` of `nls_top.odb` in both lists of views | `start.sha256`, `nls_views.txt` |
| Ports, pins, pin order, outline, placement, V7 to M9 | unchanged | unchanged | sign-off (frozen) |
| Cells added, removed, resized, moved | 23, 0, 0, 0 | 23, 0, 0, 0 | sign-off (frozen, goals) |
| Nets rerouted | <= 86 | 66 | sign-off (frozen, goals) |
| Setup, both modes, SS, TT and FF | >= 0 | +46.4 ps worst (func, SS) | sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | +13.4 ps worst (FF) | sign-off |
| Setup at the changed endpoints, SS | >= 0 | +127.8 ps worst (read data bit 1); `corr_word` +180.8, `corr_valid` +289.9 | `make changed-paths` |
| Hold at the changed endpoints, FF | >= 0 | +40.0 ps worst (the flop after HOLD on its chain) | `make changed-paths` |
| Clock insertion and skew, crossing pairs, TCK | as release 1.0 | as release 1.0 but CLK_D4 346.7 ps and skew 11.6 ps, crossing pairs 43.3 ps | own check |
| Scan shift through every chain | passes | passes, chain 6 816 flops with HOLD | own check |
| Static IR drop per rail | <= 2% | VDD 1.27%, VSS 1.64% | sign-off (power, ir) |
| Coverage, mutants of the patched RTL | >= 90%, >= 85% and 70% | 99.1% lines, 97.9% branches; 96.7% and 100% (default draw) | sign-off |
| DRC, new cells judged | every 10 um square with a new cell | all 5 squares, no judged marker: the release run's draw and seed 3, drawn after the run (14 cells lay in neither the release draw nor seed 1 in the run) | `make drc-hold-windows` |
| Hand-off views and chip-level trial | written, listed, trial passes | 17 views listed; trial passed | `make handoff-hold`, `chip-trial-hold` |

Runs are named after their records in `runs/`, which also hold the table of every run. Figures that rest on the SRAMs come from abstract, typical-only models and are estimates.

### 1.45 GHz speed grade (nls_fast)

The grade lays out release 1.1's function afresh with CLK_CORE at 1.45 GHz, on release 1.0's outline and pins, with its own functional constraints (`constraints/nls_fast_func.sdc`), flow settings (`flow/fast_config.mk`) and sign-off configuration (`signoff/nls_fast.toml`). In run R21 (run 8) its layout passed the sign-off's slack, electrical and clock checks, with setup +25.4 ps and hold +13.3 ps, and kept release 1.0's ports, pins, pin order and outline (sign-off `frozen`). The clock-tree check passed with the grade's constraints: insertion at most 339.5 ps, skew within a domain at most 37.9 ps, 33.4 ps at the crossing pairs and 38.8 ps for TCK in the shift mode. SLVT cells are 7.2% of the cells, and the static drop is 1.31% on VDD and 1.71% on VSS. No whole sign-off of the grade has been run. Run records R20 and R21 give the trial, the runs and what was left unchecked.

## Closed and open

Closed in this release: one layout for one commit (8 threads pinned for every stage, a repair stage with one input, and run R12's layout rebuilt byte for byte by R13), hand-off views from the same rebuild (routed database and DEF, GDS, LEF abstract opened over the keep-out and at its pins, Liberty of both modes at SS and FF, netlist, SPEF, stand-alone constraints of each mode and corner, clock report, crossing table, and their list), a chip-level trial of those views, the crossing table on the sign-off's own extraction, a power grid that meets the drop limit at every bump alignment studied, and the root balance of the clock trees.

Known weaknesses and what was not run:

- Six mutants survive the three mutant draws of run R09, one in each draw's all-modules set and three in the control sets (seed 0: 29 of 30 and 20 of 20; seed 1: 29 of 30 and 18 of 20; seed 2: 29 of 30 and 19 of 20). Run record R09 gives the reason no port or register shows each of them.
- Power and drop are upper estimates from abstract models. The analysis adds the specification's macro powers (89 mW in all) to each memory's own Liberty power, so 188.9 mW of the 224.1 mW workload power lies in the SRAMs. The SRAM timing views are typical only and carry a 10% derate.
- The drop was analysed on a 50 um bump pitch at the plan's alignment, moved by half a pitch in x, in y and in both, and without the bumps over the keep-out (run R12). Other pitches and bump maps were not analysed; the integration notes give the assumption that the chip's bump plan must meet.
- The DRC deck judges 150 of the die's 748 windows a run. Five draws on the release layout covered at least 280 windows with no judged marker (run R12); the other windows were not checked by it.
- The timing models leave out the constraints' exceptions written with `-to` or `-through`, and a model credits the capturing register's insertion against a bound without clock latency. The integration notes give the constraints the chip top applies instead, which the chip-level trial uses. The trial is a small chip of the project's own; no real chip top has read the views.
- CORE's own skew rose to 48.2 ps with the root balance, because a few CORE registers hang on the branch that leads to the D4 gate and are not delayed.
- The own clock checks read the flow's extraction; the hand-off's clock report reads the sign-off's (CLK_D2's latest SRAM pin 356.0 ps there against 351.2 ps).
- The pipelined AHB run (`+test=pipeline`) and the HOLD run use one HCLK phase seed each and no random reset values. Release 1.0's RTL passed the pipelined run, so release 1.0 carries no fault of section 1 of the release 1.1 request.
- Not run: gate-level simulation of the 12-lane workload, and the static drop of the 12-lane configuration.

Release 1.1 (the HOLD ECO, run R16 unless the row says otherwise). Closed: the pipelined AHB run in the bench of `nls`, which release 1.0's RTL passes; HOLD in the interface specification, the model, the RTL and the testbench as patches in `eco/`; the HOLD ECO as a scripted stage on release 1.0's database with its own sign-off configuration, bounds and frozen items; its own checks, hand-off views, their list and the chip-level trial; the whole runs of both layouts comparing with `runs/signoff.csv`. Open and known weaknesses:


- Open: the sign-off's `equiv` of `nls_hold` leaves 104 of 13,372 registers undecided (44 `corr_word`, 32 `state_t` and 28 `state_f` bits) against the synthesis of the patched RTL, whose loop multipliers differ from those that the HOLD ECO's netlist keeps from release 1.0's synthesis. `signoff/pending` lists it, so the release run of `nls_hold` does not end SIGNOFF PASS. The `rtl` check proves the same registers against the patched RTL, and the gate-level runs of the bench pass on the netlist (run record R15).
- Open: the project's equivalence check of the HOLD ECO's netlist with the patched RTL (`make eqcheck-hold`) does not end within its 15-minute budget, nor within 30 minutes with any choice of hints (run record R15).
- One mutant of the default draw (29 of 30 and 20 of 20 caught) and three of seed 5 (28 of 30 and 19 of 20) on the patched copy survive with written reasons (run record R14). No mutant of either draw fell on a line that the HOLD change adds, so six hand-made changes of those lines were run instead. Five were caught, and the sixth (HOLD one D4 cycle late) moves the band by no more than the specification allows.
- The HOLD band's margin of one `clk_d4_out` cycle on each side was not checked against the layout's clock delays; the bench sweep in the sign-off build saw the band's edges at 2.36 and 4.10 cycles.

One row stands in `signoff/pending`, for `nls_hold`'s `equiv`.

## Using the repository

The test command is `make ci`; `.ci/run` installs what it uses and calls it. It runs the sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, the flow at full size through detailed routing with the floorplan and route checks, the early sign-off of the placed layout and the equivalence check. For release 1.1 it then applies the HOLD ECO's patches, runs the patched model's self-test and the function checks of `nls_hold` (lock, design, bench, coverage and mutants of the patched RTL and testbench), and runs the HOLD ECO stage on the database it routed, which has not been through the repair stage. CI leaves out the equivalence check of the HOLD ECO's netlist, which does not end within its budget (run record R15), and everything after routing: the repair stage, the whole sign-off runs, the own checks on the routed layouts, the hand-off views, the chip-level trial and the pictures, which `make signoff` runs. Other targets:

| Target | Result |
|---|---|
| `make signoff` | the whole rebuild: release 1.0's layout to GDS with the repair stage, its sign-off run compared with the recorded figures, its own checks and crossing table, hand-off views, chip-level trial, pictures and list of views; then the HOLD ECO on that database, its release run of `nls_hold`, DRC windows of its new cells, own checks, views, trial, slack of the changed paths, picture, list of views and equivalence check |
| `make record`, `make record-hold` | whole sign-off runs of `nls` and `nls_hold` that write their figures into `runs/signoff.csv`, after a change that moves them |
| `make synth` | synthesized netlist at SS |
| `make place`, `cts`, `route`, `final`, `gds`, `eco` | the layout flow, stage by stage, in `build/nls` |
| `make hold-copy`, `make hold-eco` | the patched copy of the RTL, model, cases and testbench in `build/hold/src`; the HOLD ECO on release 1.0's database, in `build/hold` |
| `make signoff-hold`, `make eqcheck-hold`, `make changed-paths`, `make drc-hold-windows` | the release run of `nls_hold`; equivalence of the HOLD ECO's netlist with the patched RTL; slack at the endpoints it changed; the DRC windows that judged its new cells |
| `make signoff-own`, `make signoff-own-hold` | the own checks of either layout: clock tree, SLVT share, utilization, clock slew, scan shift, crossing table |
| `make handoff`, `make handoff-list`, `make handoff-hold`, `make handoff-list-hold` | the hand-off views in `build/handoff` and `build/handoff-hold`, and their lists `nls_views.txt` |
| `make chip-trial`, `make chip-trial-hold`, `make chip-trial-fails` | the chip-level trial of either set of views, and its bad views |
| `make signoff-own-fast`, `ir-alignments-fast`, `handoff-fast`, `handoff-list-fast`, `chip-trial-fast`, `lef-compare-fast` | the 1.45 GHz grade (`nls_fast`) on its layout in `build/fast` and its whole sign-off run in `build/signoff-fast`: own checks, drop at other bump alignments, hand-off views in `build/handoff-fast` and their list, chip-level trial at the grade's clocks, and its abstract against release 1.0's |
| `make signoff-own-fails-fast`, `chip-trial-fails-fast`, `lef-compare-fast-fails` | the bad inputs of the grade's own checks, trial and abstract comparison |
| `make record-fast` | the whole sign-off run of `nls_fast`, writing its figures into `runs/signoff.csv` |
| `make pipeline-fault`, `make hold-fails` | the pipelined AHB run on a planted slave fault; the HOLD run on the released RTL and on a planted fault |
| `make ir-alignments`, `make drc-draws` | the drop at other bump alignments, and the DRC deck on four more draws |
| `make images`, `make image-hold` | the pictures in `doc/images` |
| `make eqcheck` | equivalence of the newest netlist with the RTL |
| `make fast-synth`, `fast-place`, `fast-eco` | the 1.45 GHz speed grade in `build/fast`: the patched RTL synthesized at the grade's clocks, its placement, and its layout to GDS with the repair stage |
| `make fast-slack FAST_RUN=N`, `make fast-ir FAST_RUN=N` | the grade's slack, electrical and clock checks, and its static drop, each in a sign-off folder of its own |
| `make fast-groups`, `fast-groups-final`, `fast-groups-release` | worst setup slack by clock relation and of the joint loop's state update, on the grade's placement, its final layout, or release 1.0's layout |
| `make fast-sdc-diff`, `fast-sdc-diff-fails` | the grade's constraints against release 1.0's outside their clock section, and the same on a planted change |
| `make early` | the sign-off's early checks on the placed layout |
| `make xprop`, `make lanes12` | four-state reset check; the workload at 12 lanes |

The grade's layout does not exist yet, so its targets have run only on release 1.0's layout in its place (run record R17).

`build/` holds every result and is not committed. The project needs the installed `signoff` command, which is its sign-off; the tools behind each step and their versions are in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, clocks, resets, crossings, memories, size, floorplan, power grid |
| `doc/interface.rst` | ports, port timing, registers and the outcome of every access |
| `doc/integration.rst` | the reference for chip integration: clocks, resets, scan, power and bumps, keep-out, pins, hand-off views and what the chip must constrain |
| `doc/design_review.rst` | the plan's review findings and their fixes |
| `doc/crossings.rst` | slacks and exceptions between CORE, D2 and D4 (generated) |
| `flow/README.rst`, `scripts/README.rst` | the layout flow and the own checks |
| `runs/README.rst` | the runs and what each decided |
