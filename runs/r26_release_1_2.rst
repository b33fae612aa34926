R26: releases 1.0 and 1.1 and the 1.45 GHz grade in one make signoff
=====================================================================

``make signoff`` ran in a fresh clone of commit 7385320 with an empty ``build/`` and nothing run by hand before or between its steps, from 07:41 to 11:16 (215 minutes on 8 threads). DRC decks of run R28 shared the machine throughout, CI of commit 6e01ee6 from 09:20 to 09:51, and the equivalence runs of run R27 before 09:00; from 09:40 the decks ran at the lowest scheduling share. It rebuilt release 1.0, then the HOLD ECO on release 1.0's database, then the grade, and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS nls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff
   PASS  17 hand-off views listed in build/handoff/nls_views.txt
   SIGNOFF PASS nls_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  every one of the 5 squares with new cells was judged
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff-hold
   hold band SS: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.25 cycles before the end, new from 2.56, stated 4.4 and 1.5
   hold band FF: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.23 cycles before the end, new from 2.54, stated 4.4 and 1.5
   PASS  17 hand-off views listed in build/handoff-hold/nls_views.txt
   SIGNOFF PASS nls_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   hold band SS: HCLK 2500.0, D4 2758.6; old value obeyed up to 4.59 cycles before the end, new from 2.78, stated 4.7 and 1.7
   hold band FF: HCLK 2500.0, D4 2758.6; old value obeyed up to 4.55 cycles before the end, new from 2.74, stated 4.7 and 1.7
   PASS  chip trial of build/handoff-fast
   PASS  build/handoff-fast/nls_top.lef against build/handoff/nls_top.lef: 323 of 323 pins at the same places on the same layers, size 338.688 BY 211.68
   PASS  17 hand-off views listed in build/handoff-fast/nls_views.txt
   PASS  grade: fast-eco signoff-fast signoff-own-fast hold-band-fast ir-alignments-fast handoff-fast chip-trial-fast lef-compare-fast handoff-list-fast
   PASS  make signoff: signoff-full signoff-own handoff chip-trial images handoff-list hold-eco signoff-hold drc-hold-windows ...

The three proofs of ``make eqcheck-hold`` (release, cut and layout) each ended equivalent with exit 0. Each of the three sign-off runs compared its figures with its rows in ``runs/signoff.csv`` (``record``, 19 of 19 items), and ``nls_hold`` and ``nls_fast`` ran with ``--release``.

Layouts
-------

Every layout is that of the earlier release runs, by checksum: release 1.0 and release 1.1 as in run R23, the grade as in run R25.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0
     - Release 1.1
     - Grade
   * - Synthesized netlist (``files.synth``)
     - ``6fdd4e13...``
     - ``e3383649...`` (the gate-level reference)
     - ``edba1e82...``
   * - DEF
     - ``3bcb296e...``
     - ``751c36db...``
     - ``2f79bf44...``
   * - GDS
     - ``7f0399bb...``
     - ``907f9caf...``
     - ``dd36153a...``
   * - Routed database ``nls_top.odb``
     - ``35b2dd8c...``
     - ``457d463a...``
     - ``968592f4...``
   * - LEF abstract
     - ``9a444dea...``
     - ``9a444dea...``
     - ``9a444dea...``

Figures of the three release runs
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nls``
     - ``nls_hold``
     - ``nls_fast``
   * - CORE period
     - 740.74 ps
     - 740.74 ps
     - 689.66 ps
   * - Setup, worst over modes and corners
     - +46.4 ps
     - +46.4 ps
     - +25.4 ps
   * - Hold, worst over modes and corners
     - +13.4 ps
     - +13.4 ps
     - +13.3 ps
   * - Synthesized cells
     - 80,353
     - 80,376
     - 82,313
   * - Workload power
     - 224.1 mW
     - 224.1 mW
     - 237.4 mW
   * - Full search, 17 lanes and scaled to 12
     - 17.68 M and 25.05 M cycles
     - 17.68 M and 25.05 M cycles
     - 17.68 M and 25.05 M cycles
   * - ``rtl``: compare points left to random cycles
     - 1,136 of 43,095
     - 1,138 of 43,098
     - 1,142 of 43,098

The grade's drop at the bump alignments, each a sign-off run of its own: VDD 1.90% and VSS 1.29% with the bumps moved by half a pitch in x, 1.45% and 1.91% in y, 1.77% and 1.50% in both, 1.36% and 1.77% without the bumps over the keep-out; the same as run R25.

The grade's ``sdc`` check passed with the note that the design's flow SDC names ``constraints/nls_func.sdc``, which the grade's mode does not list. The flow SDC sources the file that ``NLS_FUNC_SDC`` names, which ``flow/config.mk`` sets to release 1.0's file and ``flow/fast_config.mk`` to the grade's; the grade's final SDC from the flow has CLK_CORE at 689.655 ps.

Not run
-------

``make eqcheck-fast`` came in commit a382b30, after this run's commit, and this run did not run it. It ran afterwards in the same build folder, on this run's grade layout, and ended equivalent in 34 s (run record R27). The DRC coverage by window is a target of its own, outside ``make signoff`` (run record R28).
