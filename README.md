# NLS: network-listen synchronizer

`nls` is the network-listen synchronizer of an EN-DC small-cell baseband SoC. It decimates four antenna streams from the digital front end (LTE and NR, two antennas each) to 3.84 Msps, scales them to 8-bit I/Q and keeps 2 ms circular captures in 32 sample buffers. A lane array of 17 complex correlators searches the captures for PSS, SSS and CRS references in five frequency bins, a power and peak unit accumulates correlation power around tracked peaks and interpolates them, a frequency estimator measures the phase step between symbol pairs, and a joint loop turns both into a 56-bit correction word for the chip's timing controller. It is one flat hardened level in ASAP7, top module `nls_top`, with CLK_CORE at 1.35 GHz, on-block divided clocks D2 (675 MHz) and D4 (337.5 MHz), the 400 MHz fabric clock for its AHB-Lite slave, and 42 SRAMs.

![Placement of nls by unit, with the SRAMs and the PLL keep-out](doc/images/nls_placement.png)

Release 1.0 is built from commit 5c67886. `make signoff` in a fresh clone of that commit, with an empty `build/` and nothing run by hand (run R13), rebuilt the block from its RTL to GDS with the repair stage, ended the whole sign-off with SIGNOFF PASS (28 checks passed, 6 not applicable), passed the project's own checks, wrote and read back every hand-off view, passed the chip-level trial of the views and listed the views with their checksums. RTL freeze is declared at commit 9dab1c9, the last change to `rtl/`.

Release 1.1 is release 1.0's layout with the HOLD ECO, a scripted change on its routed database that adds LOOP_CTRL bit 1 (HOLD): the joint loop keeps measuring while no correction is sent. Its RTL, model and testbench changes are patches in `eco/`, and its own sign-off configuration is `signoff/nls_hold.toml`. The change is written once (`flow/hold_change.tcl`) and applied both to the layout and to release 1.0's synthesized netlist, which gives the gate-level reference that the sign-off's `equiv` compares the layout with. `make signoff` in a fresh clone of commit a726103 (run R23) rebuilt release 1.0 unchanged, with SIGNOFF PASS and `record` comparing, then the HOLD ECO on its database (23 cells added, none moved, 66 nets rerouted, every frozen item unchanged). The release run of `nls_hold` ended SIGNOFF PASS (30 checks passed), the project's proof of the change against the patched RTL ended equivalent, and the own checks, HOLD band, views, chip-level trial and list passed, so the target ended with exit 0. Release 1.1 is signed off. Runs R26 and R29, `make signoff` in fresh clones of commits 7385320 and 571ec54, rebuilt both releases again with the same checksums and the same results.

The 1.45 GHz speed grade (`nls_fast`) lays out release 1.1's function afresh with CLK_CORE at 1.45 GHz and its divided clocks at 725 and 362.5 MHz, on release 1.0's outline, keep-out and pins, with its own constraints, flow settings and sign-off configuration. Its layout (run R21) meets every timing, clock and drop limit at the grade's clocks. `make signoff` in a fresh clone of commit 571ec54 (run R29) rebuilt release 1.0 and release 1.1 unchanged and then the grade, and ended with exit 0: `nls`, `nls_hold` and `nls_fast` ended SIGNOFF PASS with `record` comparing (`nls_hold` and `nls_fast` in `--release` runs), and the grade's own checks, HOLD band, drop at the bump alignments, views, chip-level trial, abstract comparison (byte for byte release 1.0's abstract), list and the project's proof of its netlist against the patched RTL (`make eqcheck-fast`) passed. Every layout and view equals that of run R26 at commit 7385320, which ran the same steps without the proof (run R27 ran it afterwards on R26's layout). The DRC deck judged every window that 30 probed draws reach on the grade's layout, with no judged marker (run R28). The 1.45 GHz grade is signed off at commit 571ec54.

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
| DRC, every window that a probed draw reaches | each judged, no judged marker | 531 of 531 judged by the decks of 30 seeds, no judged marker; the 217 windows that no seed drew were not judged (run R28) | `make drc-coverage` |

### Release 1.1 (HOLD ECO)

All figures are from run R23, `make signoff` in a fresh clone of commit a726103, and are those of the HOLD ECO's layout unless the row says otherwise. Release 1.0's rows above stay with run R13, and R23 rebuilt the same release 1.0 layout (final DEF `3bcb296e...`, SIGNOFF PASS with `record` comparing, own checks, views, trial and list passing).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of `nls_hold`, release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, `record` comparing (19 of 19) | sign-off `--release` |
| Layout netlist against the gate-level reference | proved | every register, output and macro input proved (6 of 6) | sign-off (equiv) |
| Reference against the patched RTL | proved | decided, equivalent (sums of the joint loop cut, release 1.0's proof for their logic); 2 planted faults fail it (run R18) | `make eqcheck-hold` |
| Registers the change touches, against the patched RTL | every one proved | HOLD, `corr_valid` and read data bit 1 by `rtl`; the 56 `corr_word` bits by the project's proof, since `rtl` leaves them to random cycles | sign-off (rtl); `make eqcheck-hold` |
| Start database | release 1.0's, by checksum | SHA-256 `35b2dd8c...` of `nls_top.odb` | `start.sha256`, `nls_views.txt` |
| Ports, pins, pin order, outline, placement, V7 to M9 | unchanged | unchanged | sign-off (frozen) |
| Cells added, removed, resized, moved | 23, 0, 0, 0 | 23, 0, 0, 0 | sign-off (frozen, goals) |
| Nets rerouted | <= 86 | 66 | sign-off (frozen, goals) |
| Setup, both modes, SS, TT and FF | >= 0 | +46.4 ps worst (func, SS) | sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | +13.4 ps worst (FF) | sign-off |
| Setup and hold at the changed endpoints | >= 0 | setup at SS +127.8 ps worst (read data bit 1); hold at FF +40.0 ps worst (the flop after HOLD on chain 6) | `make changed-paths` |
| HOLD band on the layout, SS and FF | inside 4.4 to 1.5 `clk_d4_out` cycles | 4.25 to 2.56 cycles at SS, 4.23 to 2.54 at FF, with a synchronizer one HCLK cycle late | `make hold-band` |
| Static IR drop per rail | <= 2% | VDD 1.27%, VSS 1.64% | sign-off (power, ir) |
| Coverage, mutants of the patched RTL | >= 90%, >= 85% and 70% | 99.1% lines, 97.9% branches; 96.7% and 100% (default draw) | sign-off |
| DRC, windows where release 1.1 differs from release 1.0 | each judged | 22 of 24 judged with no judged marker; 27_1 and 30_2 drawn by none of 30 seeds; the other 509 reachable windows equal release 1.0's and are judged there (runs R19, R28) | `make drc-coverage-hold` |
| Hand-off views and chip-level trial | written, listed, trial passes | 17 views listed; trial passed; the abstract is release 1.0's byte for byte | `make handoff-hold`, `chip-trial-hold` |

### 1.45 GHz speed grade (nls_fast)

Figures are from run R29, `make signoff` in a fresh clone of commit 571ec54, which rebuilt the layout of run R21 (run 8) bit for bit (final DEF `2f79bf44...`, GDS `dd36153a...`), as runs R25 (`make signoff-grade` at commit a73e6dd) and R26 (`make signoff` at commit 7385320) had done with the same figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of `nls_fast`, release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, `record` comparing (19 of 19) | sign-off `--release` (runs R26, R29) |
| Layout netlist against the patched RTL | proved | equivalent, every register and output, with `scan_en` held low (run R29 in `make signoff`; run R27 on R26's layout); a planted read-back fault is refused | `make eqcheck-fast`, `eqcheck-fast-fails` |
| Setup, both modes, SS, TT and FF | >= 0 | +25.4 ps worst (func, SS) | sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | +13.3 ps worst (FF) | sign-off |
| Ports, pins, pin order, outline | release 1.0's | unchanged; the abstract equals release 1.0's byte for byte (323 of 323 pins) | sign-off (frozen); `make lef-compare-fast` |
| Insertion delay CORE / HCLK | <= 380 ps | 339.5 / 75.3 ps | own check |
| Insertion delay D2 / D4 | <= 450 ps | 338.5 / 314.2 ps | own check |
| Skew within CORE / D2 / D4 / HCLK | <= 60 ps | 26.7 / 37.9 / 9.7 / 1.9 ps | own check |
| Skew across CORE, D2 and D4 at crossing register pairs, SRAM pins included | <= 60 ps | 33.4 ps | own check |
| Skew of TCK in the shift mode | <= 60 ps | 38.8 ps | own check |
| SLVT share of cells | <= 28% | 7.2% | own check |
| HOLD band on the layout, SS and FF | inside 4.7 to 1.7 `clk_d4_out` cycles | 4.59 to 2.78 cycles at SS, 4.55 to 2.74 at FF | `make hold-band-fast` |
| Static IR drop per rail, workload at 1.45 GHz | <= 2% | VDD 1.36%, VSS 1.76% (237.4 mW) | sign-off (power, ir) |
| The same with the bumps moved by half a pitch, and without the bumps over the keep-out | <= 2% | 1.91% worst (VSS, moved in y) | `make ir-alignments-fast` |
| Full search of one 20 ms period, and scaled to 12 lanes | <= 29.0 M CORE cycles | 17.68 M and 25.05 M | sign-off goals |
| Die area | <= 71,694 um2 | 71,693 um2 (release 1.0's outline) | sign-off goals |
| DRC, every window that a probed draw reaches | each judged, no judged marker | 530 of 530 judged by the decks of 30 seeds, no judged marker; the 218 windows that no seed drew were not judged (run R28) | `make drc-coverage-fast` |

Runs are named after their records in `runs/`, which also hold the table of every run. Figures that rest on the SRAMs come from abstract, typical-only models and are estimates.

## Closed and open

Release 1.0 closed one layout for one commit, hand-off views and a chip-level trial from the same rebuild, the crossing table on the sign-off's extraction, a power grid that meets the drop limit at every bump alignment studied, and the root balance of the clock trees. Release 1.1 closed HOLD in the specification, model, RTL and testbench, the HOLD ECO as a scripted stage with its own bounds and frozen items, its gate-level reference, the proof of the change against the patched RTL, and the HOLD band on the layout. The DRC decks of 30 seeds judged every window that they reach on release 1.0 and every reachable window where release 1.1 differs. The 1.45 GHz grade closed at its clocks on release 1.0's outline and pins, and ran with both releases in one `make signoff` (runs R26, R29), with its netlist proved against the patched RTL (runs R27, R29) and every window that 30 seeds reach on its layout judged by DRC (run R28).

Open items and known weaknesses:

- DRC by window. The deck judges 150 windows a draw, and its draws favour dense windows: 30 seeds reach 531 of the 748 windows of release 1.0, all judged with no judged marker, and release 1.1's 22 drawn changed windows are judged on its own layout. The 217 windows that no seed drew (over the SRAMs, in the keep-out, with fill or few cells), and release 1.1's changed windows 27_1 and 30_2 among them, were not checked (runs R19, R28).
- The 1.45 GHz grade's draws differ from release 1.0's, so it has probes of its own: 30 seeds reach 530 of its windows, all judged with no judged marker. The 218 windows that no seed drew (over the SRAMs, in the keep-out, with routing only or with fill and few cells) were not checked (run R28).
- The project's proof of release 1.1 cuts the joint loop at its sums. That the cut nets carry the sums rests on a simulation, on the cones' equality with release 1.0's netlist and on release 1.0's proof, not on a proof of each net (run R18).
- Mutants that survive: six in the draws of run R09 on release 1.0, and one in the default draw and three in seed 5 on the patched copy (run R14), each with its written reason.
- Power and drop are upper estimates from abstract SRAM models, on a 50 um bump pitch at four alignments (run R12). The SRAM timing views are typical only and carry a 10% derate.
- The timing models leave out the exceptions written with `-to` or `-through`; the integration notes give what the chip top applies instead. No real chip top has read the views.
- The pipelined AHB run and the HOLD run use one HCLK phase seed each and no random reset values.
- Not run: gate-level simulation of the 12-lane workload, and the static drop of the 12-lane configuration.

`signoff/pending` is empty.

## Using the repository

The test command is `make ci`; `.ci/run` installs what it uses and calls it. It runs the sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, the flow at full size through detailed routing with the floorplan and route checks, the early sign-off of the placed layout and the equivalence check. For release 1.1 it then applies the HOLD ECO's patches, runs the patched model's self-test and the function checks of `nls_hold`, runs the HOLD ECO stage on the database it routed, which has not been through the repair stage, builds the gate-level reference, and proves the layout against it (`equiv`) and the reference against the patched RTL (`make eqcheck-hold`). For the grade it compares the constraints with release 1.0's, runs the design, lock and bench checks at 689.655 ps, lays the grade out through placement and proves the placed netlist against the patched RTL (`make eqcheck-fast`). CI leaves out everything after routing, which `make signoff` and `make signoff-grade` run: the repair stage, the whole sign-off runs, the own checks on the routed layouts, the hand-off views, the chip-level trials and the pictures. Other targets:

| Target | Result |
|---|---|
| `make signoff` | the whole rebuild: release 1.0's layout to GDS with the repair stage, its sign-off run compared with the recorded figures, its own checks and crossing table, hand-off views, chip-level trial, pictures and list of views; then the HOLD ECO on that database, its release run of `nls_hold`, DRC windows of its new cells, own checks, views, trial, slack of the changed paths, HOLD band, picture, list of views and equivalence check; then the grade's steps as in `make signoff-grade` |
| `make signoff-grade` | the 1.45 GHz grade: its layout to GDS with the repair stage, its release run, own checks, HOLD band, drop at the bump alignments, views in `build/handoff-fast`, chip-level trial at the grade's clocks, abstract against release 1.0's, list of views and the proof of its netlist against the patched RTL |
| `make record`, `make record-hold`, `make record-fast` | whole sign-off runs that write their figures into `runs/signoff.csv`, after a change that moves them |
| `make synth` | synthesized netlist at SS |
| `make place`, `cts`, `route`, `final`, `gds`, `eco` | the layout flow, stage by stage, in `build/nls` |
| `make hold-copy`, `make hold-eco`, `make hold-reference` | the patched copy of the RTL, model, cases and testbench in `build/hold/src`; the HOLD ECO on release 1.0's database, in `build/hold`; its gate-level reference |
| `make signoff-hold`, `make eqcheck-hold`, `make changed-paths`, `make hold-band`, `make drc-hold-windows` | the release run of `nls_hold`; the proof of the reference against the patched RTL and of the layout against the reference; slack at the endpoints the ECO changed; the HOLD band on the layout; the DRC windows that judged its new cells |
| `make eqcheck-hold-fails`, `make hold-band-fails` | the same checks on planted faults and on a band too narrow |
| `make drc-coverage`, `make drc-coverage-hold`, `make drc-coverage-fast`, `make drc-coverage-check`, `make drc-coverage-fails` | the DRC deck over every window that 30 seeds draw, on release 1.0, on the windows where release 1.1 differs and on the grade, recorded in `runs/drc_coverage_*.csv`; the committed files against the layouts; and bad inputs |
| `make signoff-own`, `make signoff-own-hold`, `make signoff-own-fast` | the own checks of each layout: clock tree, SLVT share, utilization, clock slew, scan shift, crossing table |
| `make handoff`, `make handoff-hold`, `make handoff-fast`, and their `handoff-list` targets | the hand-off views in `build/handoff`, `build/handoff-hold` and `build/handoff-fast`, and their lists `nls_views.txt` |
| `make chip-trial`, `make chip-trial-hold`, `make chip-trial-fast`, `make chip-trial-fails` | the chip-level trial of each set of views, and its bad views |
| `make fast-synth`, `fast-place`, `fast-eco` | the grade in `build/fast`: the patched RTL synthesized at the grade's clocks, its placement, and its layout to GDS with the repair stage |
| `make fast-slack FAST_RUN=N`, `make fast-ir FAST_RUN=N` | the grade's slack, electrical and clock checks, and its static drop, each in a sign-off folder of its own |
| `make fast-groups`, `fast-groups-final`, `fast-groups-release` | worst setup slack by clock relation and of the joint loop's state update, on the grade's placement, its final layout, or release 1.0's layout |
| `make fast-sdc-diff`, `lef-compare-fast`, `hold-band-fast` | the grade's constraints against release 1.0's outside their clock section, its abstract against release 1.0's, and its HOLD band; each has a `-fails` target |
| `make eqcheck-fast`, `make eqcheck-fast-fails` | the grade's newest netlist against the patched RTL, and the same proof on a planted read-back fault |
| `make pipeline-fault`, `make hold-fails` | the pipelined AHB run on a planted slave fault; the HOLD run on the released RTL and on a planted fault |
| `make ir-alignments`, `make ir-alignments-fast`, `make drc-draws` | the drop at other bump alignments, and the DRC deck on four more draws |
| `make images`, `make image-hold` | the pictures in `doc/images` |
| `make eqcheck` | equivalence of the newest netlist with the RTL |
| `make early` | the sign-off's early checks on the placed layout |
| `make xprop`, `make lanes12` | four-state reset check; the workload at 12 lanes |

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
