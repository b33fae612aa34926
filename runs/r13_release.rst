R13: release 1.0 rebuild
========================

``make signoff`` ran in a fresh clone of commit 5c67886 with an empty ``build/`` and nothing run by hand before or between its steps, from 18:22 to 18:52 (30 minutes on 8 threads). Verdict: SIGNOFF PASS, the own checks, the hand-off check, the chip-level trial and the list of views all passed, and the target ended with exit 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  crossings    9 of 9 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 304 s
   PASS  electrical   13 of 13 items passed, 304 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  corners      11 of 11 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 498 s
   PASS  rtl          7 of 7 items passed, 651 s
   PASS  macros       15 of 15 items passed, 699 s
   PASS  bench        13 of 13 items passed, 781 s
   PASS  clocks       25 of 25 items passed, 916 s
   PASS  constrained  19 of 19 items passed, 917 s
   PASS  sdc          22 of 22 items passed, 917 s
   PASS  exceptions   3 of 3 items passed, 917 s
   PASS  power        5 of 5 items passed, 923 s
   PASS  gatesim      16 of 16 items passed, 974 s
   PASS  routing      6 of 6 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  hand-off views
   PASS  chip trial of build/handoff
   PASS  17 hand-off views listed in build/handoff/nls_views.txt
   PASS  make signoff: signoff-full signoff-own handoff chip-trial images handoff-list

The layout is that of run R12 (commit b88901f): the database, DEF, netlist, abstract, Liberty views, constraints and clock report have the same SHA-256 sums in both lists of views, and the GDS files are the same layout by KLayout's comparison. The GDS and SPEF files differ only in the dates that their writers stamp. The crossing table, the pictures and the recorded figures that the run wrote into the checkout equal those committed from R12. The drop at other bump alignments and the four further DRC draws were therefore run once, on R12's layout (run record R12).

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
   * - Setup slack, func at SS; shift at SS (ps)
     - +46.4; +5,146.0
   * - Hold slack, worst, func and shift at FF (ps)
     - +13.4
   * - Static drop VDD, VSS at the plan's alignment
     - 1.27% (8.0 mV), 1.64% (10.4 mV)
   * - Workload power, of it in the SRAMs (estimates)
     - 224.1 mW, 188.9 mW
   * - Line and branch coverage
     - 99.1%, 97.8%
   * - Mutants caught, all modules and control (default draw)
     - 96.7%, 100%
   * - Crossing-pair skew, TCK skew (own check, SS)
     - 43.1 ps, 50.1 ps
   * - Logic cells after synthesis, placed cells
     - 79,922, 90,699
   * - Die area
     - 71,693 um2

Run times of the sign-off checks, from the start of the run: mutants 1,471 s, drc 1,457 s, ir 1,092 s, gatesim 974 s, power 923 s, slack 306 s. The layout from synthesis through the repair stage and the GDS merge took about 4 minutes (3.4 minutes to GDS and 0.8 for the repair stage, as timed by hand on the layouts laid out for R10).

Not run in this rebuild: the drop at other alignments and the extra DRC draws (run on the identical layout of R12), the test command (run separately on the release commit's descendants, which change documents and one script comment only), and anything at 12 lanes beyond ``make lanes12``.
