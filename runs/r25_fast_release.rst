R25: release run of the 1.45 GHz grade
======================================

``make signoff-grade`` ran in a fresh clone of commit a73e6dd with an empty ``build/`` and nothing run by hand, from 05:26 to 06:47 (81 minutes on 8 threads, beside the release rebuild of run R23 and CI for most of it). It rebuilt release 1.0 to its final DEF (``3bcb296e...``), its whole sign-off (SIGNOFF PASS, ``record`` 19 of 19) and its abstract, then the grade's steps, and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS nls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   hold band SS: old value obeyed up to 4.59 cycles before the end, new from 2.78, stated 4.7 and 1.7
   hold band FF: old value obeyed up to 4.55 cycles before the end, new from 2.74, stated 4.7 and 1.7
   PASS  chip trial of build/handoff-fast
   PASS  build/handoff-fast/nls_top.lef against build/handoff/nls_top.lef: 323 of 323 pins at the same places on the same layers, size 338.688 BY 211.68
   PASS  17 hand-off views listed in build/handoff-fast/nls_views.txt
   PASS  grade: fast-eco signoff-fast signoff-own-fast hold-band-fast ir-alignments-fast handoff-fast chip-trial-fast lef-compare-fast handoff-list-fast

The grade's layout is run R21's run 8 bit for bit (final DEF ``2f79bf44...``, GDS ``dd36153a...``), and its release run compared its figures with the rows that run R24 recorded (setup +25.4 ps, hold +13.3 ps, 237.4 mW, drop 1.76%). The grade's abstract has the same SHA-256 as release 1.0's (``9a444dea...``).

Drop at the bump alignments
---------------------------

With the grade's macro powers and the workload at 1.45 GHz (``make ir-alignments-fast``, each alignment a sign-off run of its own):

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - the plan's alignment (release run)
     - 1.36%
     - 1.76%
   * - moved by half a pitch in x
     - 1.90%
     - 1.29%
   * - moved by half a pitch in y
     - 1.45%
     - 1.91%
   * - moved in both
     - 1.77%
     - 1.50%
   * - none over the keep-out
     - 1.36%
     - 1.77%

Every alignment stays under the 2% limit; the worst, 1.91% on VSS with the bumps moved in y, leaves 0.09 points, against 0.21 for release 1.0 at its clock (run R12).

Not run
-------

The grade was run by ``make signoff-grade``, not inside a whole ``make signoff`` after both releases, which the commit's ``make signoff`` now does and which no fresh clone has run. The DRC deck judged the release run's draw of 150 windows, with no judged marker; the grade's coverage by window was not run. No project proof of the grade's netlist against the patched RTL was run, and ``rtl`` leaves 1,142 compare points to random cycles.
