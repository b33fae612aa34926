# NLS: network-listen synchronizer

`nls` is the network-listen synchronizer of an EN-DC small-cell baseband SoC. It decimates four LTE and NR antenna streams to 3.84 Msps and keeps 2 ms captures of them, searches the captures for PSS, SSS and CRS references with 17 complex correlators, tracks the peaks and the frequency error, and sends a 56-bit correction word to the chip's timing controller. It is one flat ASAP7 block, top module `nls_top`, with CLK_CORE at 1.35 GHz, divided clocks D2 (675 MHz) and D4 (337.5 MHz), a 400 MHz AHB-Lite slave and 42 SRAMs.

<img src="doc/images/nls_placement.png" width="420" alt="Placement of nls by unit, with the SRAMs and the PLL keep-out (run R13)">

## Targets and results

Release 1.0 (`nls`) is built from commit 5c67886, and RTL freeze is at commit 9dab1c9. Release 1.1 (`nls_hold`) is release 1.0's layout with the HOLD ECO, which adds LOOP_CTRL bit 1 (HOLD), built from commit a726103. Release 1.2, the 1.45 GHz speed grade (`nls_fast`), is release 1.1's function laid out afresh on release 1.0's outline and pins, built from commit 571ec54. Runs R26 and R29 rebuilt all three in one `make signoff` with the same checksums. Release 1.3, the compact derivative (`nls_compact`), is release 1.1's function at 1.35 GHz laid out afresh in a die 9.9% smaller, chosen by the placement trials of run R32 and signed off in run R33 on the layout of commit f7626f2; its release run passed in run R39, a fresh-clone `make signoff` of commit 969f2e8 that rebuilt all four layouts with the checksums of runs R29 and R33 and ended with exit 0. Releases 1.0 to 1.2 rebuild with run R29's checksums after the derivative's changes to the shared flow (commit e15feb6, run R33).

Figures are from the run in the column head unless the cell names another. Own clock checks read the sign-off run's extraction at SS (run R30). A dash marks a row that does not apply or that the records do not give.

| Target (source) | Limit | 1.0, R13 | 1.1, R23 | 1.2, 1.45 GHz, R29 | 1.3, compact, R33 |
|---|---|---|---|---|---|
| Sign-off (release run for 1.1 and 1.2) | SIGNOFF PASS | 28 checks passed, 6 not applicable | 30 passed, `record` 19 of 19 | 30 passed, `record` 19 of 19 (R26, R29) | 30 passed, `record` 19 of 19 (release run, R39) |
| Equivalence (`equiv`, `rtl`, `make eqcheck-hold`) | proved | `equiv` 6 of 6 | layout against the gate-level reference, every register, output and macro input (6 of 6). Reference against the patched RTL equivalent with the joint loop cut at its sums (R18), 2 planted faults fail it. HOLD, `corr_valid` and read data bit 1 by `rtl`, the 56 `corr_word` bits by the project's proof | layout netlist against the patched RTL, every register and output, `scan_en` low (R29, R27); a planted fault at `corr_word[0]` refuted with the difference there, the read-back fault undecided (R31) | layout netlist against the patched RTL, every register and output, `scan_en` low (`make eqcheck-compact`, R33) |
| Start database (`start.sha256`) | 1.0's, by checksum | - | `nls_top.odb`, SHA-256 `35b2dd8c...` | - | - |
| Cells added, removed, resized, moved, and nets rerouted (`frozen`, `goals`) | 23, 0, 0, 0, and <= 86 | - | 23, 0, 0, 0, and 66 | - | - |
| Ports, pins, pin order, outline (`frozen`) | as 1.0 | - | unchanged, and placement and V7 to M9 | unchanged, abstract as 1.0 byte for byte (323 of 323 pins) | ports, pin edges and pin order as 1.0; outline 321.408 x 200.880 um |
| Setup, worst, both modes, SS, TT and FF, 5% OCV | >= 0 | +46.4 ps (func, SS), shift +5,146 ps | as 1.0 | +25.4 ps (func, SS) | +32.8 ps (func, SS) |
| Hold, worst, same modes and corners | >= 0 | +13.4 ps (func and shift, FF) | as 1.0 | +13.3 ps (FF) | +13.9 ps (FF) |
| Setup and hold at the changed endpoints (`make changed-paths`) | >= 0 | - | +127.8 ps at SS (read data bit 1), +40.0 ps at FF (flop after HOLD on chain 6) | - | - |
| HOLD band on the layout (`make hold-band`) | inside 4.4 to 1.5 `clk_d4_out` cycles, 4.7 to 1.7 for 1.2 | - | 4.25 to 2.56 at SS, 4.23 to 2.54 at FF, with a synchronizer one HCLK cycle late | 4.59 to 2.78 at SS, 4.55 to 2.74 at FF | 4.27 to 2.58 at SS, 4.24 to 2.55 at FF |
| Insertion delay CORE / HCLK / D2 / D4 (own check) | <= 380 / 380 / 450 / 450 ps | 350.8 / 74.4 / 356.0 / 347.9 ps (R30) | 350.8 / 74.4 / 356.0 / 348.1 ps (R30) | 340.6 / 74.3 / 339.5 / 314.5 ps (R30) | 364.3 / 74.0 / 380.7 / 347.2 ps |
| Skew within CORE / D2 / D4 / HCLK, at crossing register pairs (SRAM pins included), of TCK in shift (own check) | <= 60 ps | 47.9 / 41.9 / 11.5 / 0.9, 42.7, 53.2 ps (R30) | 47.9 / 41.9 / 11.7 / 0.9, 42.8, 53.2 ps (R30) | 27.9 / 39.1 / 10.9 / 2.0, 31.1, 40.2 ps (R30) | 32.1 / 42.8 / 11.0 / 1.0, 38.7, 48.5 ps |
| Port budgets (`sdc`, `slack`) | as specified | in the constraints, met | - | - | release 1.0's constraints, met |
| SLVT share of cells (own check) | <= 28% | 16.9% | met | 7.2% | 5.9% |
| Utilization outside the PLL keep-out (own check) | 62% at the floorplan; 1.3: what its outline gives, 67.7% +- 2 | 61.0% after routing (56.6% of the whole core) | met | met | 67.4% placed, 68.05% after routing (63.1% of the whole core) |
| Static IR drop per rail, the plan's bump alignment (`power`, `ir`) | <= 2% | VDD 1.27%, VSS 1.64% | as 1.0 | VDD 1.36%, VSS 1.76% (237.4 mW) | VDD 1.28%, VSS 1.66% (221.3 mW) |
| The same with the bumps moved by half a pitch (`make ir-alignments`) | <= 2% | 1.79% (VSS, moved in y, R12) | - | 1.91% (VSS, moved in y), also without the keep-out's bumps | 1.69% (VDD, moved in x and y), also without the keep-out's bumps |
| Full search of one 20 ms period, and scaled to 12 lanes (`goals`) | <= 27.0 M CORE cycles, 29.0 M for 1.2 | 17.68 M (200 x 88,408), 25.05 M | - | 17.68 M, 25.05 M | 17.68 M, 25.05 M |
| The search run at 12 lanes (`make lanes12`, release RTL and bench) | fits 27.0 M | 24.59 M (200 x 122,963) | - | - | - |
| Synthesized cells (`size`) | about 80,000 | 79,922 logic cells | - | - | 81,444 |
| Die area (`goals`) | <= 71,694 um2, <= 64,600 um2 (321.408 x 200.880 um) for 1.3 | 71,693 um2 (338.688 x 211.680 um), frozen at RTL freeze | as 1.0 | as 1.0 | 64,564 um2 |
| Coverage, mutants of the patched RTL | >= 90%, >= 85% and 70% | - | 99.1% lines, 97.9% branches, 96.7% and 100% (default draw) | - | passed, the same bench and survivor as 1.1 |
| DRC, every window that a probed draw reaches (`make drc-coverage`, R28) | each judged, no judged marker | 531 of 531 judged by the decks of 30 seeds | 22 of the 24 windows that differ from 1.0 judged (R19, R28), the other 509 as 1.0 | 530 of 530 judged by 30 decks | 479 of 479 judged by the decks of 30 seeds, no judged marker (R36, R38) |
| Hand-off views, chip-level trial (`make handoff`, `chip-trial`) | written, listed, trial passes | 17 views listed, trial passed | the same, abstract as 1.0 byte for byte | the same | 17 views written and checked; trial passed once it compared both edges at the budget (R34), shift SS `scan_in` setup +1.0 ps |

## Closed and open

Releases 1.0, 1.1, 1.2 and 1.3 are signed off. Release 1.3 passed its whole sign-off with `--record`, its own checks, the drop at every bump alignment and its proof (run R33), and its release run in run R39: a fresh-clone `make signoff` of commit 969f2e8 that ran all four levels' sign-off runs, own checks, views, trials and proofs and ended with exit 0. The derivative's DRC coverage by window is complete: the decks of all 30 seeds judged its 479 reachable windows with no judged marker (runs R36 and R38). Its chip-level trial missed by 7.8 ps in run R33, because the trial compared the chip's falling edge with the block's rising one, and passed on the same views once it kept both edges (runs R34 and R39). `signoff/pending` is empty. The known weaknesses and misses are these:

- DRC was not judged in the windows that no seed draws: 217 of release 1.0, 218 of release 1.2 and 214 of release 1.3 (over the SRAMs, in the keep-out, with fill or few cells), and release 1.1's changed windows 27_1 and 30_2 (runs R19, R28, R36, R38).
- The proof of release 1.1 cuts the joint loop at its sums. That the cut nets carry the sums rests on a simulation, on cone equality with release 1.0's netlist and on release 1.0's proof (run R18).
- Mutants survive, six in the draws of run R09 on release 1.0, and one in the default draw and three in seed 5 on the patched copy (run R14), each with its written reason.
- Figures that rest on the SRAMs come from abstract, typical-only models and are estimates. Power and drop are upper estimates at a 50 um bump pitch and four alignments (run R12), and the SRAM timing views carry a 10% derate.
- The timing models leave out the exceptions written with `-to` or `-through`, which the chip top must apply itself, and no real chip top has read the views.
- The pipelined AHB run and the HOLD run use one HCLK phase seed each and no random reset values.
- The chip-level trial compares the worst edge of the chip at the budget with the worst edge of the block, so a model that is optimistic only on the edge that is not the worst there passes it (run R34). The trials of releases 1.0, 1.1 and 1.2 passed with that change in runs R37 and R39, and the derivative's in runs R34 and R39.
- The grade's proof refutes a planted fault at `corr_word[0]` and names the output it reaches, not the register; the planted read-back fault ends undecided (run R31).
- Not run: gate-level simulation of the 12-lane workload, and the static drop of the 12-lane configuration.

## Using the repository

The test command is `make ci`; `.ci/run` installs what it uses and calls it. It runs the function and equivalence checks of releases 1.0 and 1.1, lays release 1.0 out through detailed routing with the HOLD ECO on that database, lays the grade out through placement with its proof, and lays the compact derivative out through placement with its floorplan check and that check's failing case. What follows those stages is left to `make signoff`: the repair stage, the whole sign-off runs, the own checks on the routed layouts, the views, the chip-level trials and the pictures; the DRC coverage by window runs apart (`make drc-coverage`). The flow reads OpenROAD-flow-scripts from `FLOW_HOME`, and every stage runs on 8 threads. Results go to `build/`, which is not committed. `.ci/run` deletes a `build/` folder before it starts, but leaves a `build` link alone.

The project needs the installed `signoff` command, which is its sign-off. The tools behind each step and their versions are in `tools/README.rst`. The specification, interface, integration notes, design review and crossing table are in `doc/`, the layout flow and every make target in `flow/README.rst`, the own checks in `scripts/README.rst`, and the runs in `runs/README.rst`.
