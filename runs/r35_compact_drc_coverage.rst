R35: DRC coverage of the compact derivative, first part
=======================================================

The DRC deck draws its windows at random, and a seed's draw depends on the layout, so the derivative has probe lists of its own (``build/drc-coverage/probes-nls_compact``, ``make drc-coverage-compact``), as the grade has (run record R28). The coverage ran on the derivative's GDS of run R33 (``b606e193...``), from 20:41 to 23:13, with three decks side by side on 3 threads each at the lowest scheduling share, beside run R33's own checks and views, a release run and CI.

Probes
------

The 693 windows of the die are 9.740 x 9.566 um, and a draw takes 139 of them. The 30 probed seeds (0 to 29) reach 479 windows, and the cover of the reachable windows again needs every one of the 30 seeds. The 214 windows that no probed seed draws are 178 holding SRAM, 30 in the PLL keep-out and 6 with fill cells and few or no logic cells, the same sparse kinds as on releases 1.0 and 1.2; none is shown to be out of reach, and none was judged.

Decks
-----

The decks of 15 seeds (0, 1, 2, 3, 7, 8, 10, 11, 12, 13, 14, 16, 17, 18 and 20) ran to their end before the run was stopped to give the release run the machine. Each drew exactly its probe's 139 windows and found no judged marker (137,626 to 142,405 stock markers a deck, in the rules that stock blocks break too; 1,341 to 1,519 s a deck). ``make drc-coverage-compact DRC_DECKS=-1`` then checked the kept decks against the GDS checksum and their probes and wrote ``runs/drc_coverage_nls_compact.csv``:

.. code-block:: text

   deck of seed 0: pass, 139 windows, 0 judged markers, 141546 stock markers, 1428 s, kept from an earlier run
   214 windows never drawn; written to runs/drc_coverage_nls_compact.csv
   FAIL  15 deck runs failed, found judged markers or were not run

417 of the 479 reachable windows are judged, with no judged marker. The other 62 wait for the decks of seeds 4, 5, 6, 9, 15, 19 and 21 to 29, and the target fails and lists them until they have run. The file is therefore not yet in ``make drc-coverage-check``.
