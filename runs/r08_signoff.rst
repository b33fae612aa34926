R08: whole sign-off of the R07b layout
======================================

The layout of R07b (the flow from synthesis through the repair stage on 8 threads, with the M8 and M9 straps at 2 um and the reference memories on the first ground bump row) was run through the whole sign-off with ``signoff run signoff/nls.toml --out build/signoff-full -j 8 --record``, which took 27 minutes. The recorded figures are in ``runs/signoff.csv``. The verdict, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    9 of 9 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  electrical   13 of 13 items passed, 357 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  corners      11 of 11 items passed, 359 s
   PASS  bench        13 of 13 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  rtl          7 of 7 items passed, 600 s
   PASS  routing      6 of 6 items passed, 638 s
   PASS  macros       15 of 15 items passed, 646 s
   PASS  power        5 of 5 items passed, 1039 s
   PASS  constrained  19 of 19 items passed, 1141 s
   PASS  clocks       25 of 25 items passed, 1142 s
   PASS  sdc          22 of 22 items passed, 1142 s
   PASS  exceptions   3 of 3 items passed, 1142 s
   PASS  gatesim      16 of 16 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1637 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS, TT and FF (ps)
     - +74.5, +186.3, +238.2
   * - Setup slack, shift at SS (ps)
     - +5,092.5
   * - Hold slack, func and shift at SS, TT and FF (ps)
     - +30.7, +20.4, +13.2
   * - Static drop, VSS and VDD
     - 1.94% (12.2 mV), 1.29% (8.1 mV)
   * - Workload power
     - 223.3 mW, of which 188.9 mW in the SRAMs
   * - Router markers, DRC deck markers judged
     - 0, 0
   * - Line and branch coverage
     - 98.6%, 97.1%
   * - Mutants caught, all modules and control
     - 90%, 90%
   * - full_search_cycles, full_search_cycles_12_lanes
     - 17,681,600, 25,048,933
   * - Cells after synthesis, placed cells
     - 80,353 (79,922 logic), 90,467

Not judged: antenna rules (the kit has none), hardened levels and faults (none listed), and the DRC deck ran on 150 of the die's 748 windows, its default draw. The SRAM figures rest on abstract, typical-only views.
