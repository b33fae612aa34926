R36: DRC coverage of the compact derivative, second part
========================================================

Run R35 judged 417 of the derivative's 479 reachable windows with the decks of 15 seeds and left 62 to the decks of the other 15. Before those ran, the build folder that held run R35's probe lists and kept decks was lost, and ``make drc-coverage`` keeps a deck only in that folder. This run therefore probed the 30 seeds again and ran the decks again from seed 0, on the derivative's GDS as ``make compact-eco`` rebuilt it at commit 0622f4a, with run R33's checksums (GDS ``b606e193...``, final DEF ``8a5aedeb...``).

Each seed ran as a call of its own, ``make drc-coverage-compact DRC_PROBE_SEEDS=N DRC_JOBS=1 DRC_THREADS=3`` with ``DRC_COVERAGE`` set to a scratch file, from a queue outside the repository that kept five calls side by side and, from 03:37, three. Each call probed its seed, ran its deck to its end on 3 threads with a bound of 5,400 s, and wrote a coverage file of that seed alone, which passed on its own probe; those files were thrown away. The decks shared the machine with the release run of run R37, from 02:27 at the lowest scheduling share, and a deck took 2,746 to 4,091 s (1,341 to 1,519 s in run R35). The seeds that run R35 had not judged were queued first from 03:37.

Probes
------

The 30 probes drew 139 windows each and reach the same 479 windows as in run R35; the cover again needs every one of the 30 seeds. The 214 windows that no probed seed draws are those of run R35 (178 holding SRAM, 30 in the PLL keep-out, 6 with fill cells and few or no logic cells).

Decks
-----

By 05:29 the decks of 21 seeds (0 to 15, 19 and 21 to 24) had run to their end. Each drew exactly its probe's 139 windows and found no judged marker (137,626 to 144,073 stock markers a deck, in the rules that stock blocks break too). The 11 seeds that both runs judged (0 to 3, 7, 8 and 10 to 14) drew the same windows in each, as the two files agree window by window, and seed 0 gave 141,546 stock markers in each. ``make drc-coverage-compact DRC_DECKS=-1`` then checked the 21 kept decks against the GDS checksum and their probes and wrote ``runs/drc_coverage_nls_compact.csv``, and failed, as it must while decks are missing:

.. code-block:: text

   deck of seed 24: pass, 139 windows, 0 judged markers, 139846 stock markers, 2945 s, kept from an earlier run
   FAIL  deck of seed 25 not run (--decks -1)
   214 windows never drawn; written to runs/drc_coverage_nls_compact.csv
   FAIL  runs/drc_coverage_nls_compact.csv: window 0_1: reachable and judged by no draw
   FAIL  9 deck runs failed, found judged markers or were not run

The file now records 421 of the 479 reachable windows judged, with no judged marker, and 58 unjudged, which wait for the decks of seeds 16, 17, 18, 20 and 25 to 29. Of the 58, 39 were judged in run R35 by the decks of seeds 16, 17, 18 and 20 on the same GDS checksum, with no judged marker; the written file counts only the decks of one run, so it does not show them. The other 19 are drawn only by seeds 25 to 29, whose decks had not ended when this record was written (they were started at 05:28).

Open
----

The derivative's coverage is open: ``make drc-coverage-check`` fails on its file until the decks of seeds 16, 17, 18, 20 and 25 to 29 have run on this GDS in the same build folder as the other 21 and the file has been written again.
