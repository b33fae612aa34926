R37: releases 1.0 to 1.3 in one make signoff, recorded before its end
=====================================================================

``make signoff`` started at 00:21 in a fresh clone of commit 0622f4a with an empty ``build/`` and nothing run by hand before or between its steps, on 8 threads. From 00:46 the machine also ran the DRC decks of run R36, and from 02:27 they ran at the lowest scheduling share. The run rebuilt release 1.0, the HOLD ECO on release 1.0's database, the grade and then the compact derivative. It had not ended when this record was written: the derivative's steps after its HOLD band were still running (the drop at the bump alignments at 06:00), so the run's exit status and the derivative's drop at the alignments, views, trial and proof in this run are not known. Every step before them passed, and the derivative's release run ended SIGNOFF PASS:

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
   PASS  grade: fast-eco signoff-fast signoff-own-fast hold-band-fast ir-alignments-fast handoff-fast chip-trial-fast lef-compare-fast image-fast handoff-list-fast eqcheck-fast
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  CLK_CORE insertion 364.3 ps at u_power_peak.u_queue.slots[12][27]$_DFFE_PP_/CLK (limit 380)
   PASS  CLK_D2 insertion 380.7 ps at u_capture.g_group[1].u_group.g_bank[4].u_bank.u_ram/clk (limit 450)
   PASS  CLK_D2->CLK_CORE: worst skew 38.7 ps over 2552 register pairs (limit 60)
   PASS  TCK skew 48.5 ps, u_lane_array.g_lane[5].u_mac.result_i[12]$_DFFE_PP_/CLK to u_capture.g_group[1].u_group.g_bank[4].u_bank.u_ram/clk (limit 60)
   PASS  SLVT share 5.94% of 92380 standard cells, taps and fill left out (limit 28%)
   PASS  utilization 68.05% outside the keep-out, target 67.7 +- 2%
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   hold band SS: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.27 cycles before the end, new from 2.58, stated 4.4 and 1.5
   hold band FF: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.24 cycles before the end, new from 2.55, stated 4.4 and 1.5

``nls_hold``, ``nls_fast`` and ``nls_compact`` ran with ``--release``, and each of the four sign-off runs compared its figures with its rows in ``runs/signoff.csv``. The three proofs of ``make eqcheck-hold`` (release, cut and layout) and the proof of ``make eqcheck-fast`` each ended equivalent with exit 0. The sign-off runs took 85 minutes (release 1.0), 65 (release 1.1), 48 (grade) and 44 (derivative).

Against runs R29 and R33
------------------------

Every layout is rebuilt with the checksums of runs R29 and R33 (SHA-256): synthesized netlists ``6fdd4e13...`` (release 1.0), ``e3383649...`` (release 1.1's gate-level reference), ``edba1e82...`` (grade) and ``2aa52873...`` (release 1.1's patched RTL, which the derivative takes); final DEF ``3bcb296e...``, ``751c36db...``, ``2f79bf44...`` and ``8a5aedeb...``; GDS ``7f0399bb...``, ``907f9caf...``, ``dd36153a...`` and ``b606e193...``; the derivative's final netlist ``1c0536a2...``. The views of releases 1.0 to 1.2 hold the databases ``35b2dd8c...``, ``457d463a...`` and ``968592f4...`` and the abstract ``9a444dea...``, and their lists name commit 0622f4a. The crossing tables that the own checks write into ``doc/`` equal the committed ones: the clone had no change after these steps.

The chip-level trials of releases 1.0, 1.1 and 1.2 ran here for the first time with both edges kept at the budget (run record R34), and passed.

Not run
-------

The run did not reach its end before this record was written, so ``make signoff`` has no exit status here, and the derivative's steps after its HOLD band are not part of this record; their results on the same layout are those of runs R33 and R34. The derivative's mutant run kept the survivor of runs R33 and R14, ``nls_lane_array.sv`` line 257. The DRC coverage by window is a target of its own, outside ``make signoff`` (run record R36). CI (``.ci/run``) was not run on this commit on this machine.
