R38: DRC coverage of the compact derivative, completed
======================================================

Run R36 left the derivative's coverage file with 421 of 479 reachable windows judged, by the decks of 21 seeds (0 to 15, 19 and 21 to 24), and 58 windows open for the decks of seeds 16, 17, 18, 20 and 25 to 29. The build folder of run R36 was kept, with its 30 probe lists, the 21 kept decks and the derivative's GDS as ``make compact-eco`` rebuilt it at commit 0622f4a (SHA-256 ``b606e193...``, the checksum of runs R33 and R37). This run added the nine missing decks in that folder, on that GDS, which was not rebuilt in between.

Decks
-----

Each seed ran as a call of its own, ``make drc-coverage-compact DRC_PROBE_SEEDS=N DRC_JOBS=1 DRC_THREADS=3`` with ``DRC_COVERAGE`` set to a scratch file, from a queue outside the repository that kept three calls side by side: seeds 25, 26 and 27 from 06:38 (their decks of run R36 had not ended and were deleted first), then 16, 17 and 18, then 20, 28 and 29, the last ending at 09:07. The decks shared the machine with the release run of run R39 at the lowest scheduling share. Each deck drew exactly its probe's 139 windows and ended with no judged marker:

.. code-block:: text

   deck of seed 16: pass, 139 windows, 0 judged markers, 138087 stock markers, 2964 s
   deck of seed 17: pass, 139 windows, 0 judged markers, 138852 stock markers, 2966 s
   deck of seed 18: pass, 139 windows, 0 judged markers, 140085 stock markers, 3083 s
   deck of seed 20: pass, 139 windows, 0 judged markers, 140677 stock markers, 2611 s
   deck of seed 25: pass, 139 windows, 0 judged markers, 139305 stock markers, 3176 s
   deck of seed 26: pass, 139 windows, 0 judged markers, 142220 stock markers, 3201 s
   deck of seed 27: pass, 139 windows, 0 judged markers, 139739 stock markers, 3195 s
   deck of seed 28: pass, 139 windows, 0 judged markers, 140268 stock markers, 2734 s
   deck of seed 29: pass, 139 windows, 0 judged markers, 140816 stock markers, 2631 s

The file
--------

``make drc-coverage-compact DRC_DECKS=-1`` then read the 30 probe lists again (479 windows reachable), checked the 30 kept decks against the GDS checksum and their probes, and wrote ``runs/drc_coverage_nls_compact.csv``, which now lists every seed from 0 to 29 as judged. It ended with exit 0:

.. code-block:: text

   479 windows reachable over 30 probed seeds
   214 windows never drawn; written to runs/drc_coverage_nls_compact.csv
   PASS  runs/drc_coverage_nls_compact.csv: 479 reachable windows drawn, 479 judged on this layout, no judged marker, GDS SHA-256 b606e1933939b4a6... as recorded

The 214 windows that no probed seed draws are those of runs R35 and R36 (178 holding SRAM, 30 in the PLL keep-out, 6 with fill cells and few or no logic cells); they are listed by kind in the file.

``make drc-coverage-check`` then held all five committed coverage files against their layouts, those of releases 1.0, 1.1 and 1.2 from the clone of run R39 (``BUILD``, ``HOLD`` and ``FAST`` pointed there) and the derivative's from this build folder, and ended with exit 0:

.. code-block:: text

   PASS  runs/drc_coverage_nls.csv: 531 reachable windows drawn, 531 judged on this layout, no judged marker, GDS SHA-256 7f0399bb7a8fdb84... as recorded
   PASS  runs/drc_coverage_nls_hold.csv: 22 changed windows drawn, 22 judged on this layout, no judged marker, GDS SHA-256 907f9caffe8d9570... as recorded
   PASS  runs/drc_coverage_nls_hold.csv: 531 reachable windows drawn, 22 judged on this layout, 509 unchanged and judged on the base, no judged marker, GDS SHA-256 907f9caffe8d9570... as recorded
   PASS  runs/drc_coverage_nls_fast.csv: 530 reachable windows drawn, 530 judged on this layout, no judged marker, GDS SHA-256 dd36153a4905faf3... as recorded
   PASS  runs/drc_coverage_nls_compact.csv: 479 reachable windows drawn, 479 judged on this layout, no judged marker, GDS SHA-256 b606e1933939b4a6... as recorded

What this does not cover
------------------------

The decks judge only the windows that a probed draw reaches; the 214 windows above stay unjudged by window, as for releases 1.0 and 1.2. The 21 decks of run R36 and the 9 of this run ran on the same GDS, by checksum, in the same build folder.
