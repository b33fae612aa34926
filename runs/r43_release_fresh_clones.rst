R43: release runs of the new layouts in fresh clones
====================================================

Two fresh clones, each with an empty ``build/`` folder, on 8 threads, with nothing run by hand before or between their steps:

* Clone A, commit c1bf9ce, ``make signoff`` from 02:35. It rebuilt release 1.0 from the RTL, the HOLD ECO on release 1.0's database and the grade, and ran each level's sign-off (releases 1.1 and 1.2 with ``--release``), own checks, views, trial and proofs.
* Clone B, commit fa57d3f, ``make gds`` and then ``make compact-steps`` from 05:05 to 06:57, exit 0. ``make gds`` builds release 1.0's final DEF, whose pin order the derivative takes; ``make compact-steps`` rebuilt the derivative from the RTL with its repair stage and ran its release run, own checks, HOLD band, drop at the alignments, views, trial, picture, list of views and proof.

Clone B was started so that the derivative's release run would compare its figures with the rows that run R42 recorded, which commit c1bf9ce does not hold, and so that it would end within the session. Commits c1bf9ce and fa57d3f hold the same RTL, constraints, flow and scripts; the commits between them add run records, documents, generated files and the derivative's rows of ``runs/signoff.csv``, and empty ``signoff/pending``.

Clone A passed releases 1.0, 1.1 and 1.2 and their steps, and ``make grade-steps`` ended with its PASS line at 07:34. It was then stopped by hand at 07:35, in the placement of its release 1.3 part: that part's release run would have compared the derivative's new figures with run R41's rows, and it could not have ended within the session. So no ``make signoff`` of one commit ran to its end, and clone A has no exit status.

Results
-------

.. code-block:: text

   clone A
   SIGNOFF PASS nls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff
   PASS  17 hand-off views listed in build/handoff/nls_views.txt
   SIGNOFF PASS nls_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  every one of the 7 squares with new cells was judged
   PASS  chip trial of build/handoff-hold
   hold band SS: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.25 cycles before the end, new from 2.57, stated 4.4 and 1.5
   hold band FF: HCLK 2500.0, D4 2963.0; old value obeyed up to 4.23 cycles before the end, new from 2.54, stated 4.4 and 1.5
   SIGNOFF PASS nls_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold band SS: HCLK 2500.0, D4 2758.6; old value obeyed up to 4.60 cycles before the end, new from 2.78, stated 4.7 and 1.7
   PASS  build/handoff-fast/nls_top.lef against build/handoff/nls_top.lef: 323 of 323 pins at the same places on the same layers, size 338.688 BY 211.68
   PASS  grade: fast-eco signoff-fast signoff-own-fast hold-band-fast ir-alignments-fast handoff-fast chip-trial-fast lef-compare-fast image-fast handoff-list-fast eqcheck-fast
   clone B
   SIGNOFF PASS nls_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  TCK skew 52.3 ps, u_power_peak.obs_pair[16]$_DFFE_PP_/CLK to u_capture.g_group[2].u_group.g_bank[2].u_bank.u_ram/clk (limit 60)
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff-compact
   PASS  17 hand-off views listed in build/handoff-compact/nls_views.txt
   PASS  compact: compact-eco signoff-compact signoff-own-compact hold-band-compact ir-alignments-compact handoff-compact chip-trial-compact image-compact handoff-list-compact eqcheck-compact

Each sign-off run passed its record check (19 of 19 figures within 2% of ``runs/signoff.csv``). In clone A the three proofs of ``make eqcheck-hold`` ended equivalent, ``make changed-paths`` found the changed endpoints met (worst setup +112.4 ps at SS on ``corr_word``, worst hold +31.0 ps at FF on the flop after HOLD on its chain), and ``make drc-hold-windows`` judged each of the 7 squares with new cells. The grade's ``make eqcheck-fast`` ended equivalent, and its drop at the four other bump alignments, run here for the first time on its new layout, read VDD / VSS 1.90 / 1.29% (moved in x), 1.46 / 1.91% (in y), 1.77 / 1.51% (in x and y) and 1.37 / 1.78% (without the keep-out's bumps), within the 2% limit. In clone B ``make eqcheck-compact`` ended equivalent, and the drop at the four other bump alignments read VDD / VSS 1.49 / 1.36% (moved in x), 1.47 / 1.57% (in y), 1.69 / 1.41% (in x and y) and 1.28 / 1.68% (without the keep-out's bumps).

Layouts
-------

Every rebuilt layout equals the one that the run records name, by checksum:

* release 1.0, final DEF ``fdd89c5e...`` and GDS ``cbc490a5...`` (run R41);
* release 1.1, final DEF ``5757a706...`` and GDS ``c500b2b2...`` (run R41);
* the grade, final DEF ``b5d60569...`` and GDS ``36676c85...`` (run R41);
* the derivative, final DEF ``6570878a...`` and GDS ``ec5ac7de...`` (run R42).

So the flow changes of commit c1bf9ce leave releases 1.0 to 1.2 as they were.
