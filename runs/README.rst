Runs
====

Each row is one build whose result decided something. The records beside this file give the paths, the cause and the fix. Slacks are at SS in the functional mode, in ps; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - Router DRC
     - Area (um2)
   * - R01, lane count (17 lanes)
     - synthesis
     - -165 (ideal clocks, before repair)
     - -
     - -
     - -
     - -
     - 36,499
   * - R02a, 24 lanes
     - placement
     - -100.9 (D4), -90.9 (CORE)
     - -3,677
     - -
     - -
     - -
     - 39,611
   * - R02b, 17 lanes
     - placement
     - -105.1 (D2), -86.8 (CORE)
     - -1,650
     - -
     - -
     - -
     - 38,573
   * - R02e, adder derate
     - placement
     - -28.3 (CORE)
     - -147
     - -
     - -
     - -
     - 38,940
   * - R03, first route
     - detailed route
     - +32.5 (global route, estimate)
     - 0
     - +15.0 (global route, estimate)
     - 0
     - 49
     - 39,668
   * - R04, first sign-off
     - sign-off
     - met in every mode and corner
     - 0
     - -82.5 (shift, SS)
     - 0
     - 1
     - 39,534
   * - R06, closure of the R04 misses
     - sign-off, after the ECO stage
     - +46.1 (sign-off, all modes and corners)
     - 0
     - +6.5 (sign-off, all modes and corners)
     - 0
     - 0
     - 39,253
   * - R05, function checks
     - sign-off function checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - R07a, wider M8 and M9 straps
     - repair stage, drop analysis
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - R07b, reference memories on a ground bump row
     - repair stage, drop analysis
     - +67.8 (flow's final report)
     - 0
     - +13.7 (flow's final report)
     - 0
     - 0
     - -
   * - R08, whole sign-off of R07b
     - sign-off, SIGNOFF PASS
     - +74.5 (sign-off, all modes and corners)
     - 0
     - +13.2 (sign-off, all modes and corners)
     - 0
     - 0
     - 39,085
   * - R09, mutant draws with seeds 0, 1 and 2
     - sign-off function checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - R10, static drop at other bump alignments, power-memory M7 straps
     - repair stage, drop analysis
     - +43.2 (flow's final report, adopted grid)
     - 0
     - +14.2 (flow's final report, adopted grid)
     - 0
     - 0
     - -
   * - R11, whole rebuild from a fresh clone
     - make signoff, SIGNOFF PASS, own crossing-skew check failed
     - +48.7 (sign-off, all modes and corners)
     - 0
     - +13.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 39,108
   * - R12, trees balanced at their roots
     - make signoff, SIGNOFF PASS, own checks passed
     - +46.4 (sign-off, all modes and corners)
     - 0
     - +13.4 (sign-off, all modes and corners)
     - 0
     - 0
     - 39,120
   * - R13, release 1.0 rebuild of commit 5c67886
     - make signoff, SIGNOFF PASS, own checks, trial and list passed
     - +46.4 (sign-off, all modes and corners)
     - 0
     - +13.4 (sign-off, all modes and corners)
     - 0
     - 0
     - 39,120
   * - R14, mutant draws on the HOLD copy
     - sign-off mutants of nls_hold, default draw and seed 5
     - -
     - -
     - -
     - -
     - -
     - -
   * - R15, HOLD ECO trials on release 1.0's database
     - HOLD ECO to GDS, sign-off of nls_hold; equiv undecided on 104 registers
     - +46.4 (sign-off, all modes and corners)
     - 0
     - +13.4 (sign-off, all modes and corners)
     - 0
     - 0
     - 39,123
   * - R16, release 1.1 rebuild of commit 0683698
     - make signoff: nls SIGNOFF PASS with record compared; nls_hold SIGNOFF FAIL on equiv alone; own checks, views and trials passed
     - +46.4 (sign-off, all modes and corners, both layouts)
     - 0
     - +13.4 (sign-off, all modes and corners, both layouts)
     - 0
     - 0
     - 39,120 and 39,123
   * - R17, the 1.45 GHz grade's targets on release 1.0's layout
     - own checks, views, chip trial, abstract comparison and drop at four bump alignments passed, at the grade's clocks
     - -
     - -
     - -
     - -
     - -
     - -
   * - R18, equivalence of the HOLD ECO with the patched RTL
     - three proofs split at the joint loop's sums, decided in 2 min 20 s; planted faults fail
     - -
     - -
     - -
     - -
     - -
     - -
   * - R19, DRC coverage by window
     - 30 seeds probed; release 1.0: 386 of 531 reachable windows judged; release 1.1: 22 of 24 changed windows judged; no judged marker
     - -
     - -
     - -
     - -
     - -
     - -
   * - R20, placement trial of the 1.45 GHz grade
     - placement
     - -54.3 (CORE, ideal clocks, before repair)
     - -159.8
     - -
     - -
     - -
     - 38,932
   * - R21 run 1, the grade laid out at its clocks
     - repair stage; sign-off slack, electrical and clocks passed
     - +20.1 (sign-off, all modes and corners)
     - 0
     - +11.6 (sign-off, shift, FF)
     - -
     - 0
     - -
   * - R21 run 5, CORE branches delayed
     - repair stage; sign-off slack, electrical and clocks passed; TCK shift skew 61.1 ps, fail
     - +28.2 (sign-off, all modes and corners)
     - 0
     - +14.1 (sign-off, all modes and corners)
     - 20 (last report of global routing; release 1.0's flow 8 by the same report)
     - 0
     - 39,311 (after routing)
   * - R21 run 8, release 1.0's pins
     - repair stage; sign-off slack, electrical, clocks and frozen passed; clock-tree checks passed
     - +25.4 (sign-off, all modes and corners)
     - 0
     - +13.3 (sign-off, all modes and corners)
     - 11 (last report of global routing)
     - 0
     - 39,335 (after routing)
   * - R22, gate-level reference of the HOLD ECO
     - equiv of nls_hold against release 1.0's netlist with the change: every register proved
     - +46.4 (sign-off, all modes and corners)
     - 0
     - +13.4 (sign-off, all modes and corners)
     - 0
     - 0
     - 39,123
   * - R23, release 1.1 signed off, fresh clone of commit a726103
     - make signoff exit 0: nls and nls_hold SIGNOFF PASS, record compared; own checks, views, trials, equivalence passed
     - +46.4 (sign-off, all modes and corners, both layouts)
     - 0
     - +13.4 (sign-off, all modes and corners, both layouts)
     - 0
     - 0
     - 39,120 and 39,123
   * - R24, whole sign-off of the 1.45 GHz grade
     - nls_fast SIGNOFF PASS (record written); own checks, HOLD band, views, trial, abstract comparison passed
     - +25.4 (sign-off, all modes and corners)
     - 0
     - +13.3 (sign-off, all modes and corners)
     - -
     - 0
     - -
   * - R25, release run of the 1.45 GHz grade, fresh clone of commit a73e6dd
     - make signoff-grade exit 0: nls_fast SIGNOFF PASS with record compared; own checks, HOLD band, drop at the alignments, views, trial, abstract passed
     - +25.4 (sign-off, all modes and corners)
     - 0
     - +13.3 (sign-off, all modes and corners)
     - -
     - 0
     - -
   * - R26, releases 1.0 and 1.1 and the 1.45 GHz grade, fresh clone of commit 7385320
     - make signoff exit 0: nls, nls_hold and nls_fast SIGNOFF PASS with record compared (nls_hold and nls_fast with --release); own checks, views, trials, HOLD bands, drop at the alignments, abstract and equivalence passed
     - +46.4 (releases 1.0 and 1.1), +25.4 (grade); sign-off, all modes and corners
     - 0
     - +13.4 (releases 1.0 and 1.1), +13.3 (grade)
     - 0
     - 0
     - 39,120 and 39,123 (releases)
   * - R27, equivalence of the 1.45 GHz grade's netlist with the patched RTL
     - final and placed netlists proved equivalent in 35 and 41 s; a planted read-back fault refused
     - -
     - -
     - -
     - -
     - -
     - -
   * - R28, DRC coverage by window of release 1.0, release 1.1 and the grade
     - release 1.0: 531 of 531 reachable windows judged by 30 decks; release 1.1: 22 of 24 changed windows; grade: own probes, 530 of 530 reachable windows judged by 30 decks; no judged marker
     - -
     - -
     - -
     - -
     - -
     - -
   * - R29, releases 1.0 and 1.1 and the 1.45 GHz grade, fresh clone of commit 571ec54
     - make signoff exit 0: nls, nls_hold and nls_fast SIGNOFF PASS with record compared (nls_hold and nls_fast with --release); own checks, views, trials, HOLD bands, drop at the alignments, abstract and the equivalence proofs of release 1.1 and the grade passed; every layout and view as in R26
     - +46.4 (releases 1.0 and 1.1), +25.4 (grade); sign-off, all modes and corners
     - 0
     - +13.4 (releases 1.0 and 1.1), +13.3 (grade)
     - 0
     - 0
     - 39,120 and 39,123 (releases)
   * - R30, own clock checks on the sign-off run's SS extraction, releases 1.0 and 1.1 and the 1.45 GHz grade
     - own clock checks only, on run R29's layouts: every insertion, skew and crossing-pair figure within its limit (closest, TCK skew 53.2 of 60 ps); SRAM clock-pin slew up to 165.4 ps, not limited; a missing or empty extraction refused
     - -
     - -
     - -
     - -
     - -
     - -
   * - R31, a planted fault that the grade's equivalence proof refutes
     - an inverter before the D pin of ``corr_word[0]`` refuted (exit 1) in 106 s with the difference at that register; the read-back fault ends with no answer
     - -
     - -
     - -
     - -
     - -
     - -
   * - R32, placement trials of the compact derivative (five macro arrangements)
     - global route for all five, routing and drop for three; southeast chosen: placed D2 to CORE +21.5, lane array -15.8, drop at most 1.69% (VDD) and 1.67% (VSS) over five alignments
     - +30.2, +36.6, +43.9 routed (corner, southeast, north)
     - -
     - +12.6 to +13.7
     - 0
     - 0
     - 64,565 (321.408 x 200.880 um)
   * - R33, closure and sign-off of the compact derivative
     - SIGNOFF PASS with ``--record`` (29 passed); own checks, HOLD band, drop at the alignments (worst 1.69%), views and proof passed; chip trial missed by 7.8 ps of model optimism on shift ``scan_in``
     - +32.8
     - 0
     - +13.9
     - 0
     - 0
     - 64,564 (die)
   * - R34, the edge that the chip trial compares at the budget
     - trial only, on run R33's views and the grade's: the shift SS ``scan_in`` miss was the trial's, the chip's falling edge against the block's rising one; with both edges kept every row passed (+1.0 ps), and eight of eight bad inputs failed
     - -
     - -
     - -
     - -
     - -
     - -
   * - R35, DRC coverage of the compact derivative, first part
     - probes of 30 seeds reach 479 of 693 windows; the decks of 15 seeds judged 417 of them with no judged marker; 62 wait for the other 15 decks
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
   * - R36, DRC coverage of the compact derivative, second part (probes and decks again, the kept decks of R35 having been lost)
     - the decks of 21 of 30 seeds judged 421 of the 479 reachable windows with no judged marker; 58 open, 19 of them judged by neither R35 nor R36 (seeds 25 to 29)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
   * - R37, releases 1.0 to 1.3, fresh clone of commit 0622f4a, recorded before its end
     - nls, nls_hold, nls_fast and nls_compact SIGNOFF PASS with record compared (the last three with --release); own checks of all four levels passed, and the views, trials, HOLD bands, drop at the alignments, abstract and proofs of releases 1.0 to 1.2; every layout as in R29 and R33; the derivative's HOLD band passed; its drop at the alignments, views, trial and proof had not ended
     - +46.4 (releases 1.0 and 1.1), +25.4 (grade), +32.8 (derivative); sign-off, all modes and corners
     - 0
     - +13.4, +13.3, +13.9
     - 0
     - 0
     - -
   * - R38, DRC coverage of the compact derivative, completed (the decks of seeds 16, 17, 18, 20 and 25 to 29 beside R36's 21)
     - the decks of all 30 seeds judged the 479 reachable windows with no judged marker, on GDS b606e193; make drc-coverage-check passed on all five coverage files
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
   * - R39, release 1.3: releases 1.0 to 1.3 in one make signoff, fresh clone of commit 969f2e8, exit 0
     - nls, nls_hold, nls_fast and nls_compact SIGNOFF PASS with record compared (the last three with --release); own checks, HOLD bands, drop at the alignments, views, chip-level trials, abstract comparison and proofs of all four levels passed; every layout as in R29 and R33
     - +46.4 (releases 1.0 and 1.1), +25.4 (grade), +32.8 (derivative); sign-off, all modes and corners
     - 0
     - +13.4, +13.3, +13.9
     - 0
     - 0
     - -
   * - R40, four function faults: power-up reset, command order, reference writes after a REF change, frequency estimate; mends and tests
     - simulation: the new tests fail on the RTL of commit 76e90ec and pass on the mended RTL (simulator, 17 lanes)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R41, every level laid out again with the mended RTL of R40, each with its whole sign-off run with --record
     - nls, nls_hold, nls_fast and nls_compact SIGNOFF PASS; own checks, views, trials and proofs of all four passed but the derivative's TCK skew in shift (64.7 ps, pending)
     - +34.6 (releases 1.0 and 1.1), +38.6 (grade), +39.8 (derivative); sign-off, all modes and corners
     - 0
     - +12.8, +12.9, +8.4, +13.7
     - 0
     - 0
     - 71,693 and 64,564 (die)
   * - R42, the derivative with a delay below its HCLK multiplexer and a slew repair on the repair stage's extraction, laid out again, whole sign-off run with --record
     - nls_compact SIGNOFF PASS; every own check passed (TCK skew in shift 52.3 ps), HOLD band, drop at the alignments (worst 1.69%), views, trial and proof passed
     - +40.3; sign-off, all modes and corners
     - 0
     - +13.1
     - 0
     - 0
     - 64,564 (die)
   * - R43, release runs in fresh clones: make signoff of commit c1bf9ce (releases 1.0 to 1.2; stopped in its release 1.3 part), make gds and make compact-steps of commit fa57d3f (release 1.3, exit 0)
     - nls SIGNOFF PASS, nls_hold, nls_fast and nls_compact SIGNOFF PASS with --release, each with its record compared; own checks, HOLD bands, drop at the alignments (grade worst 1.91%), views, trials, abstract comparison and proofs passed; every layout as in R41 and R42 by checksum
     - +34.6 (releases 1.0 and 1.1), +38.6 (grade), +40.3 (derivative)
     - 0
     - +12.8, +12.9, +8.4, +13.1
     - 0
     - 0
     - 71,693 and 64,564 (die)
   * - R44, every level laid out again with the divider that runs through the CORE reset, whole sign-off runs with --record
     - nls, nls_hold, nls_fast (second layout) and nls_compact SIGNOFF PASS; the grade's first run failed frozen on release 1.0's previous pins; own checks of 1.0, 1.1 and 1.2, HOLD band, changed paths, views and trials passed; the derivative's TCK skew in shift missed (67.8 ps); the cut proof of make eqcheck-hold undecided
     - +46.4 (releases 1.0 and 1.1), +28.7 (derivative), +31.5 (grade)
     - 0
     - +13.0, +13.0, +11.9, +12.6
     - 0
     - 0
     - 71,693 and 64,564 (die)
