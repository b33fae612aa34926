R28: DRC coverage of release 1.0, release 1.1 and the grade
============================================================

Run R19 found that 30 probed seeds reach 531 of the die's 748 windows and that covering them takes every one of the 30 decks, and judged 386 of them on release 1.0 with eight decks. This run ran the other 22 decks on release 1.0's GDS and all 30 of the grade's, in two parts.

How it ran
----------

Each deck ran on 3 threads with a bound of 5,400 s, started by ``make drc-coverage`` (``make drc-coverage-fast`` for the grade's later ones) with the seed list cut to its one seed (``DRC_PROBE_SEEDS=N``), so that a queue outside the repository could start them one at a time, two to five side by side. Release 1.0's ran from 07:42 to 11:35. The grade's decks followed from 10:45, and a first file was written at 13:09 from the 17 decks ended by then; the other 13 ran in a second part from 13:28 to 14:56 in a checkout of commit 548a700 (whose coverage script and make targets are those of commit 21fe762, where the grade got its own probes), five side by side on an otherwise idle machine, and the file was written again at 14:59. In the first part the decks shared the machine with run R26 (from 09:40 at the lowest scheduling share) and CI; a deck took 1,515 to 3,052 s, the longer ones while the machine was loaded. Each such call writes a coverage file of its one seed, which passes or fails on that seed's probe alone; those files were thrown away. The committed files were then written by the targets themselves over seeds 0 to 29 from the kept decks (``make drc-coverage DRC_DECKS=-1``, ``make drc-coverage-hold DRC_DECKS=-1``, ``make drc-coverage-fast DRC_DECKS=-1``), which check each kept deck against its GDS checksum and its probe's window list.

Release 1.0
-----------

All 30 decks passed on release 1.0's GDS (``7f0399bb...``) with no judged marker, and each drew exactly its probe's 150 windows. Their stock markers, which lie in the 15 rules that stock blocks break too and are not judged, ran from 149,419 to 159,896 a deck.

.. code-block:: text

   217 windows never drawn; written to runs/drc_coverage_nls.csv
   PASS  runs/drc_coverage_nls.csv: 531 reachable windows drawn, 531 judged on this layout, no judged marker, GDS SHA-256 7f0399bb7a8fdb84... as recorded

``runs/drc_coverage_nls.csv`` gives each window with every draw that judged it. The 217 windows that none of the 30 seeds drew are those of run R19, by kind: 151 over the SRAMs, 25 in the PLL keep-out, 19 with fill cells only, 3 with routing only and 19 with a few logic cells. The draw favours dense windows, so these sparse ones come up about once in 20 to 50 draws; none is shown to be out of reach of every seed, and none was judged.

Release 1.1
-----------

With release 1.0's file complete, ``make drc-coverage-hold`` wrote release 1.1's file again from the decks of seeds 0, 4 and 5 on its GDS (``907f9caf...``), byte for byte the file of run R19:

.. code-block:: text

   note: 2 changed windows are never drawn: 27_1, 30_2
   PASS  runs/drc_coverage_nls_hold.csv: 22 changed windows drawn, 22 judged on this layout, no judged marker, GDS SHA-256 907f9caffe8d9570... as recorded
   PASS  runs/drc_coverage_nls_hold.csv: 531 reachable windows drawn, 22 judged on this layout, 509 unchanged and judged on the base, no judged marker, GDS SHA-256 907f9caffe8d9570... as recorded

Release 1.1 is thus judged in every window that a probed draw reaches: its 22 drawn changed windows on its own layout, and its other 509 reachable windows, where its GDS equals release 1.0's, on release 1.0's. Windows 27_1 and 30_2, which only rerouted wires of the HOLD ECO changed, are drawn by none of the 30 seeds and were not judged.

The grade
---------

A seed's draw is not the same on every layout of the die, as run R19 had concluded from four GDS files of release 1.0 and release 1.1, which differ in 24 windows only. On the grade's GDS (``dd36153a...``) the deck of seed 19 drew 21 windows, and that of seed 16 28, outside release 1.0's list of the same seed, and the coverage check failed with "deck of seed 19 drew other windows than its probe". The grade therefore has probe lists of its own (``build/drc-coverage/probes-nls_fast``, ``make drc-coverage-fast``), and its reach and cover follow from them.

The 30 probes on the grade's GDS reach 530 windows, 218 are drawn by none (157 holding SRAM, 24 wholly in the keep-out, 3 with routing only and 34 with fill cells and few or no logic cells), and the cover again needs all 30 seeds, each of which draws 1 to 10 windows that no other does. In the first part the decks of seeds 1, 2, 3, 5, 6, 7, 8, 12, 13, 16, 17, 18, 19, 20, 25, 28 and 29 ran to their end and judged 474 of the 530 reachable windows; the 56 others were left unjudged, and ``make drc-coverage-fast`` failed and listed them. In the second part the decks of seeds 0, 4, 9, 10, 11, 14, 15, 21, 22, 23, 24, 26 and 27 ran on the same GDS, and ``make drc-coverage-fast DRC_DECKS=-1`` then checked all 30 kept decks against the GDS checksum and their probes and wrote the file. Every deck drew exactly its probe's 150 windows and found no judged marker (151,318 to 160,881 stock markers a deck, 1,556 to 2,656 s):

.. code-block:: text

   deck of seed 29: pass, 150 windows, 0 judged markers, 151318 stock markers, 1792 s, kept from an earlier run
   218 windows never drawn; written to runs/drc_coverage_nls_fast.csv
   PASS  runs/drc_coverage_nls_fast.csv: 530 reachable windows drawn, 530 judged on this layout, no judged marker, GDS SHA-256 dd36153a4905faf3... as recorded

``make drc-coverage-check`` then passed on all three committed files against the three GDS files. The grade is thus judged once in every window that one of the 30 probed draws reaches on its layout. The 218 windows that no seed drew are listed by kind above and in ``runs/drc_coverage_nls_fast.csv``; as for release 1.0, they are sparse windows that the draw seldom picks, not shown to be out of reach, and none of them was judged.
