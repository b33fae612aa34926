R39: release 1.3, releases 1.0 to 1.3 in one make signoff with exit 0
======================================================================

``make signoff`` ran from 06:37 to 11:16 in a fresh clone of commit 969f2e8 with an empty ``build/`` and nothing run by hand before or between its steps, on 8 threads, and ended with exit 0. Commit 969f2e8 holds the same RTL, constraints, flow, scripts and limits as commit 0622f4a of run R37; the commits between them add run records and documents only. Until 09:07 the machine also ran the DRC decks of run R38 at the lowest scheduling share. The run rebuilt release 1.0, the HOLD ECO on release 1.0's database, the grade and the compact derivative, and ran each level's sign-off, own checks, views, trial and proofs:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  chip trial of build/handoff
   PASS  17 hand-off views listed in build/handoff/nls_views.txt
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  every one of the 5 squares with new cells was judged
   PASS  chip trial of build/handoff-hold
   hold band SS: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.25 cycles before the end, new from 2.56, stated 4.4 and 1.5
   hold band FF: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.23 cycles before the end, new from 2.54, stated 4.4 and 1.5
   PASS  17 hand-off views listed in build/handoff-hold/nls_views.txt
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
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
   PASS  chip trial of build/handoff-compact
   PASS  17 hand-off views listed in build/handoff-compact/nls_views.txt
   PASS  compact: compact-eco signoff-compact signoff-own-compact hold-band-compact ir-alignments-compact handoff-compact chip-trial-compact image-compact handoff-list-compact eqcheck-compact
   PASS  make signoff: signoff-full signoff-own handoff chip-trial images handoff-list hold-eco signoff-hold ...

``nls_hold``, ``nls_fast`` and ``nls_compact`` ran with ``--release``, and each of the four sign-off runs compared its figures with its rows in ``runs/signoff.csv``. The own checks of all four levels passed. The three proofs of ``make eqcheck-hold``, the proof of ``make eqcheck-fast`` and the proof of ``make eqcheck-compact`` (the derivative's final netlist against the patched RTL, ``scan_en`` low) each ended equivalent with exit 0.

The derivative
--------------

The derivative's release run gives setup +32.8 ps and hold +13.9 ps over both modes at SS and FF, as in runs R33 and R37. Its HOLD band is 4.27 to 2.58 ``clk_d4_out`` cycles at SS and 4.24 to 2.55 at FF (stated 4.4 and 1.5). Its drop at the bump alignments of ``make ir-alignments``, each a sign-off ``power`` and ``ir`` run that passed:

=================  ======  ======
Alignment          VDD     VSS
=================  ======  ======
moved in x         1.49%   1.42%
moved in y         1.58%   1.57%
moved in x and y   1.69%   1.41%
plan's, without
the keep-out's
bumps              1.28%   1.67%
=================  ======  ======

Its 17 views were written and listed, and the chip-level trial on them passed with both edges kept at the budget; the smallest margin is again that of ``scan_in`` in shift at SS, 1.0 ps inside its allowance of 5.0 ps, as in run R34.

Against runs R29 and R33
------------------------

Every layout is rebuilt with the checksums of runs R29 and R33 (SHA-256): synthesized netlists ``6fdd4e13...`` (release 1.0), ``e3383649...`` (release 1.1's gate-level reference), ``edba1e82...`` (grade) and ``2aa52873...`` (release 1.1's patched RTL, which the derivative takes); final DEF ``3bcb296e...``, ``751c36db...``, ``2f79bf44...`` and ``8a5aedeb...``; GDS ``7f0399bb...``, ``907f9caf...``, ``dd36153a...`` and ``b606e193...``; the derivative's final netlist ``1c0536a2...``. The views hold the databases ``35b2dd8c...``, ``457d463a...``, ``968592f4...`` and ``0da1fbdf...``, the abstract ``9a444dea...`` for releases 1.0 to 1.2 and ``0423c8fb...`` for the derivative, and the four lists of views name commit 969f2e8. The clone had no changed file after the run, so the crossing tables that the own checks write into ``doc/`` equal the committed ones.

The derivative's GDS has the checksum that the DRC coverage of runs R36 and R38 is keyed to, and ``make drc-coverage-check`` passed on this clone's GDS of releases 1.0 to 1.2 (run R38).

Not run
-------

The DRC coverage by window is a target of its own, outside ``make signoff`` (runs R36 and R38). The derivative's mutant run kept the survivor of runs R33 and R14, ``nls_lane_array.sv`` line 257. CI (``.ci/run``) was not part of this run.
