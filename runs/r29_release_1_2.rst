R29: releases 1.0 and 1.1 and the 1.45 GHz grade in one make signoff, with the grade's equivalence proof
=========================================================================================================

``make signoff`` ran in a fresh clone of commit 571ec54 with an empty ``build/`` and nothing run by hand before or between its steps, from 15:00 to 17:08 (128 minutes on 8 threads, with no other job on the machine). It is run R26 again at the commit that completes the grade's DRC coverage (run record R28), and the first such run that includes ``make eqcheck-fast`` (run record R27), which commit a382b30 added to the grade's steps. It rebuilt release 1.0, then the HOLD ECO on release 1.0's database, then the grade, and ended with exit 0:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff
   PASS  17 hand-off views listed in build/handoff/nls_views.txt
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  every one of the 5 squares with new cells was judged
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff-hold
   hold band SS: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.25 cycles before the end, new from 2.56, stated 4.4 and 1.5
   hold band FF: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.23 cycles before the end, new from 2.54, stated 4.4 and 1.5
   PASS  17 hand-off views listed in build/handoff-hold/nls_views.txt
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   hold band SS: HCLK 2500.0, D4 2758.6; old value obeyed up to 4.59 cycles before the end, new from 2.78, stated 4.7 and 1.7
   hold band FF: HCLK 2500.0, D4 2758.6; old value obeyed up to 4.55 cycles before the end, new from 2.74, stated 4.7 and 1.7
   PASS  chip trial of build/handoff-fast
   PASS  build/handoff-fast/nls_top.lef against build/handoff/nls_top.lef: 323 of 323 pins at the same places on the same layers, size 338.688 BY 211.68
   PASS  17 hand-off views listed in build/handoff-fast/nls_views.txt
   PASS  grade: fast-eco signoff-fast signoff-own-fast hold-band-fast ir-alignments-fast handoff-fast chip-trial-fast lef-compare-fast handoff-list-fast eqcheck-fast
   PASS  make signoff: signoff-full signoff-own handoff chip-trial images handoff-list hold-eco signoff-hold drc-hold-windows ...

``nls_hold`` and ``nls_fast`` ran with ``--release``, and each of the three sign-off runs compared its figures with its rows in ``runs/signoff.csv``. The three proofs of ``make eqcheck-hold`` (release, cut and layout) and the proof of ``make eqcheck-fast`` (the grade's final netlist, SHA-256 ``2a49c21f...``, against the patched RTL, 24 s) each ended equivalent with exit 0.

Against run R26
---------------

Every layout and view is run R26's by checksum: synthesized netlists ``6fdd4e13...`` (release 1.0), ``e3383649...`` (release 1.1's gate-level reference) and ``edba1e82...`` (grade); DEF ``3bcb296e...``, ``751c36db...`` and ``2f79bf44...``; GDS ``7f0399bb...``, ``907f9caf...`` and ``dd36153a...``; routed databases ``35b2dd8c...``, ``457d463a...`` and ``968592f4...``; the LEF abstract ``9a444dea...`` for all three. In the three lists of views, the only entries that differ from run R26's are the SPEF files, whose ``*DATE`` header line holds the time of extraction; their sizes are the same, and they are equal below the header. The lists name commit 571ec54.

The sign-off reports of the three levels (``report.json``) equal run R26's in every figure and item except the RTL simulation's run time and the build folder named in four item texts (coverage, DRC markers, mutants). The figures of run record R26 (setup +46.4, +46.4 and +25.4 ps; hold +13.4, +13.4 and +13.3 ps; workload power 224.1, 224.1 and 237.4 mW; the drop at the grade's bump alignments, worst 1.91%) hold for this run too.

Run R26 took 215 minutes, sharing the machine with DRC decks and CI; this run had it alone.

Not run
-------

The DRC coverage by window is a target of its own, outside ``make signoff``. Its files were written on the GDS files that this run rebuilt by checksum (run record R28); ``make drc-coverage-check`` was not run in this run's folder.
