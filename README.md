# NLS: network-listen synchronizer

`nls` is the network-listen synchronizer of an EN-DC small-cell baseband SoC. It decimates four LTE and NR antenna streams to 3.84 Msps and keeps 2 ms captures of them, searches the captures for PSS, SSS and CRS references with 17 complex correlators, tracks the peaks and the frequency error, and sends a 56-bit correction word to the chip's timing controller. It is one flat ASAP7 block, top module `nls_top`, with CLK_CORE at 1.35 GHz, divided clocks D2 (675 MHz) and D4 (337.5 MHz), a 400 MHz AHB-Lite slave and 42 SRAMs.

<img src="doc/images/nls_placement.png" width="420" alt="Placement of nls by unit, with the SRAMs and the PLL keep-out (run R44)">

## Targets and results

Every level carries the RTL of commit 13c510e, whose divider keeps the divided clocks running through a CORE reset, so that no start state can stop them before the D2 and D4 resets have cleared the correction port; it also carries the four mends of run R40 (the correction port through a power-up reset, a track load with a round start, a reference write to the memory that REF had just left, and the frequency step between two symbols). Releases 1.0, 1.1 and 1.3 were laid out again from that RTL by `make`, and each passed its whole sign-off run in run R44; release 1.3's layout misses its TCK skew target in shift (67.8 ps against 60 ps), which `signoff/pending` lists. Release 1.2 was laid out again after release 1.0, on release 1.0's new pins, and passed its whole sign-off run in run R44 as well. Release 1.0 (`nls`) keeps the outline frozen at RTL freeze (commit 9dab1c9). Release 1.1 (`nls_hold`) is release 1.0's routed and repaired layout with the HOLD ECO, which adds LOOP_CTRL bit 1 (HOLD). Release 1.2, the 1.45 GHz speed grade (`nls_fast`), is release 1.1's function laid out afresh on release 1.0's outline and pins. Release 1.3, the compact derivative (`nls_compact`), is release 1.1's function at 1.35 GHz in a die 9.9% smaller, with the macro arrangement chosen by the placement trials of run R32. Layouts and views built from commits before 13c510e stop the divided clocks in a CORE reset on the reset history, which some power-up states satisfy before the correction port is cleared, and those before 238a7bd carry the four faults as well.

Figures are from run R44 unless the cell names another run. Own clock checks read the sign-off run's extraction at SS. A dash marks a row that does not apply.

| Target (source) | Limit | 1.0 | 1.1 | 1.2, 1.45 GHz | 1.3, compact |
|---|---|---|---|---|---|
| Sign-off, whole run with `--record` | SIGNOFF PASS | SIGNOFF PASS, 28 passed, 6 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable |
| Rebuilt in a fresh clone, release run with `--release` | SIGNOFF PASS, layout equal by checksum | not run on these layouts | not run | not run | not run |
| Equivalence (`equiv`, `rtl`, `make eqcheck-hold`, `eqcheck-fast`, `eqcheck-compact`) | proved | `equiv` 6 of 6 | layout against the gate-level reference, every register, output and macro input (6 of 6); `rtl` against the patched RTL, 42,178 of 43,317 compare points proved, the rest on 20,000 random cycles; `make eqcheck-hold`: layout against reference and release 1.0 against its netlist equivalent, the reference against the patched RTL with the joint loop cut at its sums undecided at its budget (miss) | layout netlist against the patched RTL, every register and output, `scan_en` low (`make eqcheck-fast`) | layout netlist against the patched RTL, every register and output, `scan_en` low (`make eqcheck-compact`) |
| Start database (`start.sha256`) | 1.0's, by checksum | - | `6_final.odb` of 1.0, SHA-256 `96cc2ce2...` | - | - |
| Cells added, removed, resized, moved, and nets rerouted (`frozen`, `goals`) | 23, 0, 0, 0, and <= 86 | - | 21, 0, 0, 0, and 61 | - | - |
| Ports, pins, pin order, outline (`frozen`) | as 1.0 | - | unchanged (0 changes), and placement and V7 to M9 | unchanged against release 1.0's new layout (0 changes), abstract pins as 1.0 (323 of 323 pins, `make lef-compare-fast`) | ports, pin edges and pin order as 1.0 (0 changes); outline 321.408 x 200.880 um |
| Setup, worst, both modes, SS, TT and FF, 5% OCV | >= 0 | +46.4 ps (func, SS), shift +5,166 ps | +46.4 ps (func, SS), shift +5,166 ps | +31.5 ps (func, SS, 689.655 ps period), shift +5,169 ps | +28.7 ps (func, SS), shift +5,155 ps |
| Hold, worst, same modes and corners | >= 0 | +13.0 ps (FF) | +13.0 ps (FF) | +12.6 ps (FF) | +11.9 ps (FF) |
| Setup and hold at the changed endpoints (`make changed-paths`) | >= 0 | - | +94.5 ps at SS (read data bit 1), +35.4 ps at FF (flop after HOLD on its chain) | - | - |
| HOLD band on the layout (`make hold-band`) | inside 4.4 to 1.5 `clk_d4_out` cycles, 4.7 to 1.7 for 1.2 | - | 4.25 to 2.56 at SS, 4.23 to 2.54 at FF, with a synchronizer one HCLK cycle late | 4.58 to 2.77 at SS, 4.55 to 2.74 at FF | 4.27 to 2.58 at SS, 4.24 to 2.55 at FF |
| Insertion delay CORE / HCLK / D2 / D4 (own check) | <= 380 / 380 / 450 / 450 ps | 344.3 / 93.1 / 358.8 / 334.3 ps | 344.3 / 93.1 / 358.8 / 334.5 ps | 356.8 / 97.1 / 362.7 / 342.7 ps | 354.0 / 99.5 / 384.6 / 332.0 ps |
| Skew within CORE / D2 / D4 / HCLK, at crossing register pairs (SRAM pins included), of TCK in shift (own check) | <= 60 ps | 16.9 / 45.6 / 8.2 / 1.1, 28.2, 45.6 ps | 16.9 / 45.6 / 8.3 / 1.1, 28.2, 45.6 ps | 29.6 / 39.9 / 9.9 / 1.5, 31.9, 39.9 ps | 21.5 / 55.6 / 15.2 / 1.7, 49.6, 67.8 ps (TCK missed, pending) |
| Port budgets (`sdc`, `slack`) | as specified | in the constraints, met | met | met | release 1.0's constraints, met |
| SLVT share of cells (own check) | <= 28% | 6.6% | 6.6% | 7.2% | 8.8% |
| Utilization outside the PLL keep-out (own check) | 62% at the floorplan; 1.3: what its outline gives, 67.7% +- 2 | 61.2% after routing | 61.2% after routing | 61.28% after routing | 68.13% after routing |
| Static IR drop per rail, the plan's bump alignment (`power`, `ir`) | <= 2% | VDD 1.27%, VSS 1.65% (221.8 mW) | VDD 1.27%, VSS 1.65% (221.8 mW) | VDD 1.37%, VSS 1.77% (237.7 mW) | VDD 1.28%, VSS 1.66% (222.1 mW) |
| The same with the bumps moved by half a pitch (`make ir-alignments`) | <= 2% | not run on this layout (1.78% on run R41's) | - | not run on this layout (1.91% on run R41's, run R43) | 1.69% (VDD, moved in x and y), 1.67% without the keep-out's bumps |
| Full search of one 20 ms period, and scaled to 12 lanes (`goals`) | <= 27.0 M CORE cycles, 29.0 M for 1.2 | 17.68 M (200 x 88,412), 25.05 M | 17.68 M, 25.05 M | 17.68 M (200 x 88,413), 25.05 M | 17.68 M, 25.05 M |
| The search run at 12 lanes (`make lanes12`) | fits 27.0 M | 24.59 M (200 x 122,966), on the RTL of run R41 | - | - | - |
| Synthesized cells (`size`) | about 80,000 | 81,169 logic cells | - | - | 81,338 logic cells |
| Die area (`goals`) | <= 71,694 um2, <= 64,600 um2 (321.408 x 200.880 um) for 1.3 | 71,693 um2 (338.688 x 211.680 um), frozen at RTL freeze | as 1.0 | as 1.0 | 64,564 um2 |
| Coverage, mutants | >= 90%, >= 85% and 70% | 99.1% lines, 98.1% branches, 96.7% and 100% | 99.1% lines, 98.1% branches, 96.7% and 100% | 99.1% lines, 98.1% branches, 96.7% and 100% | 99.1% lines, 98.1% branches, 96.7% and 100% |
| DRC (`drc`, default draw of the deck) | no marker | passed | passed | passed | passed |
| Hand-off views, chip-level trial (`make handoff`, `chip-trial`) | written, listed, trial passes | views written and listed, trial passed | views written and listed, trial passed | views written and listed, trial passed | views written and listed, trial passed |

## Closed and open

With the divider that runs through the CORE reset, releases 1.0 to 1.3 were laid out again, and each whole sign-off run gave SIGNOFF PASS (run R44). The own checks, HOLD band, changed paths, views and trials of releases 1.0 and 1.1 passed, and so did release 1.3's, except its TCK skew in shift. The grade's own checks, HOLD band, abstract comparison, views, trial and proof passed. The known weaknesses and misses are these:

- Release 1.3's new layout misses its TCK skew in shift: 67.8 ps against 60 ps, from a D4 flop to a D2 SRAM (run R44, listed in `signoff/pending`). Its HCLK delay holds; the D2 SRAMs now lie too late against D4 in shift. Its layout of run R42, which passed, carries the divider that stops on the reset history.
- `make eqcheck-hold` proves the layout against its reference and release 1.0's netlist against its RTL, but its proof of the reference against the patched RTL with the joint loop cut at its sums ended undecided at its 240 s budget, and again at 900 s with 311 registers left without a partner (run R44). CI runs the two decided proofs (`make eqcheck-hold-decided`); the sign-off's `rtl` check of release 1.1 proved 42,178 of its 43,317 compare points against the patched RTL and left the rest to random cycles.
- Release 1.0's pin placer follows the netlist, so the new divider moved 301 of its signal pins along their edges and changed the order of 7 against run R41's layout (found by the grade's first sign-off run, run R44); the grade and the HOLD ECO take the new pins, and a chip top built on run R41's pins must take them again.
- No fresh-clone `make signoff` or release run (`--release`) was run on the layouts of run R44, and the drop at the other bump alignments was not run again on release 1.0's new layout.
- The DRC coverage by window was not run on the new layouts; it takes about thirty deck runs of close to an hour each on 3 threads for one layout (run R38). The coverage files in `runs/` belong to the layouts of runs R28, R36 and R38, so `make drc-coverage-check` fails at release 1.0's GDS, whose checksum is not the one its file records, and the default draw of each sign-off run judged only its own windows.
- The integration notes' figures that name runs before R44 (clock arrivals, power, scan chains, trial tables) were measured on the earlier layouts.
- The dividers run through the CORE reset, so no register's power-up value can stop them. The power-up run covers the reset from 24 random start states (`make powerup-states`) and from 80 start states with the CORE reset synchronizer in reset and the reset history at 1 (`make powerup-start-states`); other start states are not simulated. In the four-state run the phase counter is unknown until the release, so the forwarded clocks are unknown in each CORE high phase of the power-up reset; that run checks the outputs only after the reset.
- A mutant survives in the default draw of every level: `nls_lane_array.sv` line 258 (run R44). The survivors of the earlier draws (runs R09 and R14) are listed there with their reasons.
- The proof of release 1.1 cuts the joint loop at its sums. That the cut nets carry the sums rests on a simulation, on cone equality with release 1.0's netlist and on release 1.0's proof (run R18).
- Figures that rest on the SRAMs come from abstract, typical-only models and are estimates. Power and drop are upper estimates at a 50 um bump pitch, and the SRAM timing views carry a 10% derate.
- The timing models leave out the exceptions written with `-to` or `-through`, which the chip top must apply itself, and no real chip top has read the views.
- The pipelined AHB run and the HOLD run use one HCLK phase seed each; the power-up run draws one random start state in the sign-off and 24 in CI.
- The chip-level trial compares the worst edge of the chip at the budget with the worst edge of the block, so a model that is optimistic only on the edge that is not the worst there passes it (run R34).
- The grade's proof refutes a planted fault at `corr_word[0]` and names the output it reaches, not the register; the planted read-back fault ends undecided (run R31).
- Not run: gate-level simulation of the 12-lane workload, and the static drop of the 12-lane configuration.

## Using the repository

The test command is `make ci`; `.ci/run` installs what it uses and calls it. It runs the function and equivalence checks of releases 1.0 and 1.1 (of release 1.1 the two decided proofs of `make eqcheck-hold`), the power-up runs from set start states with their failing case, lays release 1.0 out through detailed routing with the HOLD ECO on that database, lays the grade out through placement with its proof, and lays the compact derivative out through placement with its floorplan check and that check's failing case. What follows those stages is left to `make signoff`: the repair stage, the whole sign-off runs, the own checks on the routed layouts, the views, the chip-level trials and the pictures; the DRC coverage by window runs apart (`make drc-coverage`). The flow reads OpenROAD-flow-scripts from `FLOW_HOME`, and every stage runs on 8 threads. Results go to `build/`, which is not committed. `.ci/run` deletes a `build/` folder before it starts, but leaves a `build` link alone.

The project needs the installed `signoff` command, which is its sign-off. The tools behind each step and their versions are in `tools/README.rst`. The specification, interface, integration notes, design review and crossing table are in `doc/`, the layout flow and every make target in `flow/README.rst`, the own checks in `scripts/README.rst`, and the runs in `runs/README.rst`.
