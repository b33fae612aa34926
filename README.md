# NLS: network-listen synchronizer

`nls` is the network-listen synchronizer of an EN-DC small-cell baseband SoC. It decimates four LTE and NR antenna streams to 3.84 Msps and keeps 2 ms captures of them, searches the captures for PSS, SSS and CRS references with 17 complex correlators, tracks the peaks and the frequency error, and sends a 56-bit correction word to the chip's timing controller. It is one flat ASAP7 block, top module `nls_top`, with CLK_CORE at 1.35 GHz, divided clocks D2 (675 MHz) and D4 (337.5 MHz), a 400 MHz AHB-Lite slave and 42 SRAMs.

<img src="doc/images/nls_placement.png" width="420" alt="Placement of nls by unit, with the SRAMs and the PLL keep-out (run R41)">

## Targets and results

Every level carries the RTL of commit 238a7bd, which mends four function faults of the layouts built before it (run R40): the correction port left uncleared through a power-up reset, a track load written with a round start acting after the round took its centres, a reference write reaching passes that started on the memory that REF had just left, and a frequency estimate that could not measure the step between two symbols, for which the round now correlates reference 3 one symbol gap after the root. Each level was laid out again from that RTL by `make` and passed its whole sign-off run in run R41; release 1.3 was laid out once more with a delay below its HCLK multiplexer, which closes its TCK skew in shift, and signed off again in run R42. Release 1.0 (`nls`) keeps the outline frozen at RTL freeze (commit 9dab1c9). Release 1.1 (`nls_hold`) is release 1.0's routed and repaired layout with the HOLD ECO, which adds LOOP_CTRL bit 1 (HOLD). Release 1.2, the 1.45 GHz speed grade (`nls_fast`), is release 1.1's function laid out afresh on release 1.0's outline and pins. Release 1.3, the compact derivative (`nls_compact`), is release 1.1's function at 1.35 GHz in a die 9.9% smaller, with the macro arrangement chosen by the placement trials of run R32. Layouts and views built from commits before 238a7bd carry the four faults.

Figures are from run R41 for releases 1.0 to 1.2 and from run R42 for release 1.3, unless the cell names another run. Own clock checks read the sign-off run's extraction at SS. A dash marks a row that does not apply.

| Target (source) | Limit | 1.0 | 1.1 | 1.2, 1.45 GHz | 1.3, compact |
|---|---|---|---|---|---|
| Sign-off, whole run with `--record` | SIGNOFF PASS | SIGNOFF PASS, 28 passed, 6 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable |
| Rebuilt in a fresh clone, record compared, with `--release` for 1.1 to 1.3 (run R43) | SIGNOFF PASS, layout equal by checksum | SIGNOFF PASS, 29 passed (whole run, no `--release`) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| Equivalence (`equiv`, `rtl`, `make eqcheck-hold`, `eqcheck-fast`, `eqcheck-compact`) | proved | `equiv` 6 of 6 | layout against the gate-level reference, every register, output and macro input (6 of 6); `rtl` against the patched RTL, 12,322 of 13,458 registers proved, the rest on random cycles; `make eqcheck-hold`: its three proofs equivalent, the reference against the patched RTL with the joint loop cut at its sums | layout netlist against the patched RTL, every register and output, `scan_en` low (`make eqcheck-fast`) | layout netlist against the patched RTL, every register and output, `scan_en` low (`make eqcheck-compact`) |
| Start database (`start.sha256`) | 1.0's, by checksum | - | `6_final.odb` of 1.0, SHA-256 `8bbfd25f...` | - | - |
| Cells added, removed, resized, moved, and nets rerouted (`frozen`, `goals`) | 23, 0, 0, 0, and <= 86 | - | 23, 0, 0, 0, and 63 | - | - |
| Ports, pins, pin order, outline (`frozen`) | as 1.0 | - | unchanged (0 changes), and placement and V7 to M9 | unchanged (0 changes), abstract pins as 1.0 (323 of 323 pins, `make lef-compare-fast`) | ports, pin edges and pin order as 1.0 (0 changes); outline 321.408 x 200.880 um |
| Setup, worst, both modes, SS, TT and FF, 5% OCV | >= 0 | +34.6 ps (func, SS), shift +5,189 ps | +34.6 ps (func, SS), shift +5,190 ps | +38.6 ps (func, SS, 689.655 ps period), shift +5,196 ps | +40.3 ps (func, SS), shift +5,134 ps |
| Hold, worst, same modes and corners | >= 0 | +12.8 ps (FF) | +12.9 ps (FF) | +8.4 ps (FF) | +13.1 ps (FF) |
| Setup and hold at the changed endpoints (`make changed-paths`) | >= 0 | - | +112.4 ps at SS (`corr_word`), +31.0 ps at FF (flop after HOLD on its chain) | - | - |
| HOLD band on the layout (`make hold-band`) | inside 4.4 to 1.5 `clk_d4_out` cycles, 4.7 to 1.7 for 1.2 | - | 4.25 to 2.57 at SS, 4.23 to 2.54 at FF, with a synchronizer one HCLK cycle late | 4.60 to 2.78 at SS, 4.56 to 2.74 at FF | 4.27 to 2.58 at SS, 4.23 to 2.55 at FF |
| Insertion delay CORE / HCLK / D2 / D4 (own check) | <= 380 / 380 / 450 / 450 ps | 341.0 / 107.4 / 354.4 / 337.7 ps | 341.0 / 107.4 / 354.4 / 337.7 ps | 354.4 / 86.5 / 345.2 / 317.2 ps | 367.3 / 110.2 / 396.5 / 356.5 ps |
| Skew within CORE / D2 / D4 / HCLK, at crossing register pairs (SRAM pins included), of TCK in shift (own check) | <= 60 ps | 20.1 / 47.8 / 11.1 / 1.5, 29.1, 47.8 ps | 20.2 / 47.8 / 11.1 / 1.5, 29.1, 47.8 ps | 48.0 / 48.7 / 14.9 / 1.6, 51.6, 57.9 ps | 23.1 / 51.1 / 8.2 / 1.0, 38.4, 52.3 ps |
| Port budgets (`sdc`, `slack`) | as specified | in the constraints, met | met | met | release 1.0's constraints, met |
| SLVT share of cells (own check) | <= 28% | 13.8% | 13.8% | 19.3% | 6.8% |
| Utilization outside the PLL keep-out (own check) | 62% at the floorplan; 1.3: what its outline gives, 67.7% +- 2 | 60.6% placed, 61.1% after routing | 61.1% after routing | 61.5% after routing | 68.18% after routing |
| Static IR drop per rail, the plan's bump alignment (`power`, `ir`) | <= 2% | VDD 1.27%, VSS 1.64% (223.4 mW) | VDD 1.27%, VSS 1.64% (223.4 mW) | VDD 1.37%, VSS 1.77% (241.0 mW) | VDD 1.28%, VSS 1.66% (222.1 mW) |
| The same with the bumps moved by half a pitch (`make ir-alignments`) | <= 2% | 1.78% (VSS, moved in y), also without the keep-out's bumps | - | 1.91% (VSS, moved in y; run R43), 1.78% without the keep-out's bumps | 1.69% (VDD, moved in x and y), 1.68% without the keep-out's bumps |
| Full search of one 20 ms period, and scaled to 12 lanes (`goals`) | <= 27.0 M CORE cycles, 29.0 M for 1.2 | 17.68 M (200 x 88,412), 25.05 M | 17.68 M, 25.05 M | 17.68 M (200 x 88,413), 25.05 M | 17.68 M, 25.05 M |
| The search run at 12 lanes (`make lanes12`) | fits 27.0 M | 24.59 M (200 x 122,966) | - | - | - |
| Synthesized cells (`size`) | about 80,000 | 81,155 logic cells | - | - | 81,424 logic cells |
| Die area (`goals`) | <= 71,694 um2, <= 64,600 um2 (321.408 x 200.880 um) for 1.3 | 71,693 um2 (338.688 x 211.680 um), frozen at RTL freeze | as 1.0 | as 1.0 | 64,564 um2 |
| Coverage, mutants | >= 90%, >= 85% and 70% | 99.1% lines, 98.1% branches, 93.3% and 100% | 99.1% lines, 98.1% branches, 93.3% and 100% | 99.1% lines, 98.1% branches, 93.3% and 100% | 99.1% lines, 98.1% branches, 93.3% and 100% |
| DRC (`drc`, default draw of the deck) | no marker | passed | passed | passed | passed |
| Hand-off views, chip-level trial (`make handoff`, `chip-trial`) | written, listed, trial passes | 17 views listed, trial passed | 17 views listed, trial passed | 17 views listed, trial passed | 17 views listed, trial passed |

## Closed and open

On the mended RTL, each level's whole sign-off run on its new layout gave SIGNOFF PASS, and the own checks, views, trials and proofs of releases 1.0, 1.1 and 1.2 passed (run R41). Release 1.3's first new layout missed one own check, its TCK skew in shift (64.7 ps against 60 ps), because its HCLK flops were TCK's earliest sinks; with a delay below its HCLK multiplexer and a slew repair on the repair stage's extraction, its layout passed the whole sign-off run and every own check, with 52.3 ps (run R42), and `signoff/pending` is empty. In fresh clones with empty build folders, `make signoff` of commit c1bf9ce rebuilt releases 1.0, 1.1 and 1.2 from the RTL and passed every sign-off run, release run (`--release`, releases 1.1 and 1.2), own check, view, trial and proof of theirs, and `make gds` with `make compact-steps` of commit fa57d3f did the same for release 1.3; every rebuilt layout equals the one that runs R41 and R42 signed off, by checksum (run R43). The known weaknesses and misses are these:

- No single fresh-clone `make signoff` covers all four levels on the mended RTL: the one of commit c1bf9ce was stopped in its release 1.3 part, which `make gds` and `make compact-steps` of commit fa57d3f ran in a second fresh clone, against the figures that run R42 recorded (run R43).
- The DRC coverage by window was not run on the new layouts; it takes about thirty deck runs of close to an hour each on 3 threads for one layout (run R38). The coverage files in `runs/` belong to the layouts of runs R28, R36 and R38, so `make drc-coverage-check` fails at release 1.0's GDS, whose checksum is not the one its file records, and the default draw of each sign-off run judged only its own windows.
- The integration notes' figures that name runs before R41 (clock arrivals, power, scan chains, trial tables) were measured on the earlier layouts.
- The power-up reset closes the divider gates before D4 is cleared only from a start state in which the whole 24-cycle reset history and the D4 flag already read as done; no test can draw that state in a practical number of starts.
- Mutants survive: in the default draw of every level, `nls_lane_array.sv` line 258 and the reset history's bit 24, which only a four-state start shows and which `make xprop-fault` catches (run R41). The survivors of the earlier draws (runs R09 and R14) are listed there with their reasons.
- The proof of release 1.1 cuts the joint loop at its sums. That the cut nets carry the sums rests on a simulation, on cone equality with release 1.0's netlist and on release 1.0's proof (run R18).
- Figures that rest on the SRAMs come from abstract, typical-only models and are estimates. Power and drop are upper estimates at a 50 um bump pitch, and the SRAM timing views carry a 10% derate.
- The timing models leave out the exceptions written with `-to` or `-through`, which the chip top must apply itself, and no real chip top has read the views.
- The pipelined AHB run and the HOLD run use one HCLK phase seed each; the power-up run draws one random start state in the sign-off and 24 in CI.
- The chip-level trial compares the worst edge of the chip at the budget with the worst edge of the block, so a model that is optimistic only on the edge that is not the worst there passes it (run R34).
- The grade's proof refutes a planted fault at `corr_word[0]` and names the output it reaches, not the register; the planted read-back fault ends undecided (run R31).
- Not run: gate-level simulation of the 12-lane workload, and the static drop of the 12-lane configuration.

## Using the repository

The test command is `make ci`; `.ci/run` installs what it uses and calls it. It runs the function and equivalence checks of releases 1.0 and 1.1, lays release 1.0 out through detailed routing with the HOLD ECO on that database, lays the grade out through placement with its proof, and lays the compact derivative out through placement with its floorplan check and that check's failing case. What follows those stages is left to `make signoff`: the repair stage, the whole sign-off runs, the own checks on the routed layouts, the views, the chip-level trials and the pictures; the DRC coverage by window runs apart (`make drc-coverage`). The flow reads OpenROAD-flow-scripts from `FLOW_HOME`, and every stage runs on 8 threads. Results go to `build/`, which is not committed. `.ci/run` deletes a `build/` folder before it starts, but leaves a `build` link alone.

The project needs the installed `signoff` command, which is its sign-off. The tools behind each step and their versions are in `tools/README.rst`. The specification, interface, integration notes, design review and crossing table are in `doc/`, the layout flow and every make target in `flow/README.rst`, the own checks in `scripts/README.rst`, and the runs in `runs/README.rst`.
