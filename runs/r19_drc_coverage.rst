R19: DRC coverage by window
===========================

The sign-off's DRC deck cuts the die into 34 by 22 windows of 9.961 x 9.622 um and judges 150 of the 748 in a run. ``--seed`` draws other windows. This run found which windows the draws reach, made the GDS bytes of a rebuild repeat, and judged on release 1.1's layout every window in which it differs from release 1.0 (``make drc-coverage-hold``, ``scripts/drc.mk``). It ran on run R16's layouts, copied into ``build/`` with their GDS dates set to zero, on 3 threads a deck with two decks side by side, from 01:57 to 04:13, with other jobs on the machine.

Windows of a draw
-----------------

A draw writes one GDS clip per window, holding every shape that touches the window and a halo of about 0.6 um. ``scripts/drc_windows_grid.py`` names the window from the centre of the clip's vias, which lies within 0.25 of a pitch of a window's centre on every clip read in this run. All 150 clips of every draw are distinct windows. The earlier count (``scripts/drc_windows.py``), which rounds the centre of the clipped layers to 2 um, merged one to four pairs in each draw of run R12, so R12's 280 windows understate its five draws.

A seed draws the same windows on every layout of the die. Each earlier draw kept in the build folders holds exactly the windows of the same seed here:

.. list-table::
   :header-rows: 1

   * - Draws
     - Layout
     - Windows equal to
   * - whole runs of ``nls`` and ``nls_hold`` (R16 and the development build)
     - release 1.0 and two HOLD ECO layouts, with dates
     - seed 0 here
   * - seeds 1 to 5 of ``make drc-hold-windows`` (R16), and seeds 1 to 4 in the development build
     - two HOLD ECO layouts, with dates
     - seeds 1 to 5 here
   * - seeds 1 to 3 on release 1.1, dates zeroed (this run)
     - release 1.1
     - seeds 1 to 3 on release 1.0

The whole run's draw is seed 0. Run record R16 put the change of seed 1's result between two HOLD ECO layouts down to their GDS dates. The draw does not depend on the dates, and on both HOLD ECO layouts still kept (R16's and the development build's, 118,809,116 and 120,398,578 bytes) the earlier count finds the same 14 new cells outside seed 1's windows. The change that R16 saw therefore came from an earlier layout, not from the draw. The probe lists are kept by die (``build/drc-coverage/probes``), and each deck run to its end is held to its probe's list again.

Reach of the draws
------------------

A probe starts a seed's deck and stops it once the 150 clips are written, about 2 minutes later, and keeps the window list. Seeds 0 to 29 were probed on release 1.0 (seeds 0 to 9 and 17 to 19 by a first loop on the same code, the others by ``make drc-coverage``), and seeds 1 to 3 on release 1.1. The windows reached grew with every seed and did not settle on a pool:

.. list-table::
   :header-rows: 1

   * - Seeds
     - 0
     - 0 to 4
     - 0 to 9
     - 0 to 19
     - 0 to 29
   * - Windows reached
     - 150
     - 310
     - 391
     - 479
     - 531

The draw favours windows that hold more layout. Grouped by the top cell's instances and shapes that touch a window (``gds_items`` in the coverage files), the 30 probes drew them as follows:

.. code-block:: text

   gds items         windows  drawn  draws per seed
       23 to    136       94     41           0.018
      136 to    178       94     44           0.024
      178 to    295       94     44           0.022
      300 to    590       94     68           0.038
      596 to   1028       94     61           0.047
     1030 to   5855       94     89           0.219
     5968 to   9325       94     94           0.566
     9341 to  17881       90     90           0.692

The dense logic windows come up in about two draws of three, and the sparse ones (over the SRAMs, in the PLL keep-out, with fill cells only or few logic cells) once in 20 to 50 draws. Of the 531 windows reached, 149 were drawn by one seed only. No window is shown to be out of reach, and the 217 windows that no probe drew are of the same sparse kinds: 151 over the SRAMs, 25 in the keep-out, 19 with fill cells only, 3 with routing only and 19 with a few logic cells. At 0.018 draws per seed, a window of the sparsest group is left out of 30 draws with a chance of about 0.58.

Covering the 531 windows needs every one of the 30 probed seeds, because each drew 1 to 10 windows that no other seed drew. At the 29 to 31 minutes that a deck took here, that is about 8 hours on two decks side by side, and the 217 windows not yet drawn would need further seeds.

Zeroed GDS dates
----------------

The merge stamps the library and every one of the 302 structures with its time. The GDS files of release 1.0 from run R15's rebuild and from run R16 (same DEF, ``3bcb296e...``) differed in 1,818 bytes, all of them in those dates. ``scripts/gds_dates.py`` now sets them to zero where the ``final.gds`` rules of the Makefile and ``scripts/hold.mk`` copy the merge's output, and both files then have the same SHA-256:

.. list-table::
   :header-rows: 1

   * - Layout
     - As merged
     - Dates zeroed
   * - release 1.0, R15 rebuild
     - ``94b89c7b...``
     - ``7f0399bb...``
   * - release 1.0, R16
     - ``cf97a46f...``
     - ``7f0399bb...``
   * - release 1.1, R16
     - ``2b286504...``
     - ``907f9caf...``

Nothing else of the files changes. Because the draw does not depend on the bytes, the zeroed dates serve the checksum that keys the coverage files, not the draw. The GDS of a build made before this change keeps its dates until the rule runs again.

Where release 1.1 differs
-------------------------

``scripts/drc_changes.py`` compared the two GDS files shape by shape and instance by instance, and the two DEF files by cell and by routed piece of each net. The HOLD ECO added 44 cells (23 logic cells and 21 fill and decap cells), removed 24 fill and decap cells, moved none and routed 66 nets anew, and no cell master changed. The GDS differs in 24 windows, the same 24 that hold a DEF change, in columns 22 to 30 and rows 1 to 5 (x 219 to 309 um, y 10 to 58 um). The 23 new logic cells lie in 6 of them, the changed fill adds a seventh, and the rerouted nets reach the other 17.

Decks on release 1.1
--------------------

Of the 24 changed windows, 22 were drawn by some probe. Seeds 0, 4 and 5 are the fewest that draw all 22 (windows 28_1 and 29_2 came up in seeds 4 and 10 and in seed 5 only), and their decks ran to their end on release 1.1's GDS, side by side with each other or with the probes:

.. list-table::
   :header-rows: 1

   * - Seed
     - Changed windows in the draw
     - Time (s)
     - Judged markers
     - Stock markers
   * - 0
     - 15
     - 1,842
     - 0
     - 152,390
   * - 4
     - 10
     - 1,792
     - 0
     - 152,359
   * - 5
     - 11
     - 1,716
     - 0
     - 151,721

Every deck ended PASS with its window list equal to its probe's. ``runs/drc_coverage_nls_hold.csv`` gives for each window the seeds that judged it, keyed to SHA-256 ``907f9caf...``, and its check passes for the changed windows:

.. code-block:: text

   24 windows differ from the base layout, 22 of them reachable
   seeds chosen: 0 4 5
   note: 2 changed windows are never drawn: 27_1, 30_2
   PASS  runs/drc_coverage_nls_hold.csv: 22 changed windows drawn, 22 judged on this layout, no judged marker, GDS SHA-256 907f9caffe8d9570... as recorded

Windows 27_1 and 30_2 were drawn by none of the 30 seeds. Only rerouted wires change them, and they hold 20 and 1 logic cells among fill (1,153 and 847 GDS items). No deck judged them. The full check of release 1.1's file, which takes the unchanged windows from release 1.0's file, fails until release 1.0 is covered.

The first deck of seed 5 ended with an error at 02:52, when the disk filled up (the probes' clips held about 31 GB of it), and the target stopped on the empty report. An unreadable report now fails the deck in the target's own words, the target cancels its queued probes after the first failure, and probes and decks delete their clips once the windows are read. Seed 5 was run again.

Decks on release 1.0
--------------------

``make drc-coverage DRC_DECKS=2`` ran the first two of the 30 decks that the cover needs, the two that add the most windows, side by side on release 1.0's GDS (SHA-256 ``7f0399bb...``):

.. code-block:: text

   deck of seed 0: pass, 150 windows, 0 judged markers, 152342 stock markers, 1705 s
   deck of seed 13: pass, 150 windows, 0 judged markers, 152813 stock markers, 1630 s

They judged 226 windows with no judged marker, which ``runs/drc_coverage_nls.csv`` records. The other 305 windows reached are unjudged, and the file's check fails on them. Seed 0's stock markers equal those of R16's whole run of ``nls``, whose draw it repeats on the GDS with dates. With release 1.0's file, release 1.1 has 229 of its 531 reachable windows judged: its 22 changed windows on its own GDS and 207 unchanged ones on release 1.0's.

Failing inputs
--------------

``make drc-coverage-fails`` first passes release 1.1's file on its changed windows and then feeds the checks bad inputs, each of which failed:

.. code-block:: text

   FAIL  build/drc-coverage/bad/marker.csv: window 24_1: 1 judged markers
   FAIL  build/drc-coverage/bad/unjudged.csv: window 24_1: reachable and judged by no draw
   FAIL  runs/drc_coverage_nls_hold.csv: build/nls/final.gds has SHA-256 7f0399bb7a8fdb84..., the file records 907f9caffe8d9570...
   FAIL  deck of seed 1: timed out after 60 s, see build/drc-coverage/bad/work/deck-s1.log
   FAIL  24 windows differ in the GDS with no DEF change: 22_3, 23_2, 23_3, 23_4, 23_5, 24_1, 24_2, 24_3, 24_4, 24_5
   PASS  every bad input failed the DRC coverage check

The fifth bad input is release 1.1's GDS compared with release 1.0's DEF on both sides.

Not run and open
----------------

- Release 1.0 is not covered: the cover of the 531 windows reached needs the decks of all 30 probed seeds. Seeds 0 and 13 ran first, and later calls of ``make drc-coverage`` ran seeds 7 and 16 (1,586 and 1,598 s) seeds 2 and 20 (1,531 and 1,545 s) and seeds 6 and 18 (1,515 and 1,524 s), all with no judged marker. ``runs/drc_coverage_nls.csv`` now records 386 of the 531 windows judged, and 145 unjudged. ``make drc-coverage`` keeps the decks already judged on the same GDS and runs the rest (``DRC_DECKS`` bounds the new decks of one call). Until then the full check of release 1.1's file fails on its unchanged windows too.
- 217 windows were drawn by none of the 30 seeds, among them the changed windows 27_1 and 30_2. They are listed in both files with their contents and are not judged by the deck.
- A window is taken as changed when a differing shape or instance touches its box. A change within the deck's halo of about 0.6 um but outside the box leaves the neighbouring window unmarked.
- The draw's dependence on the seed alone and on the window's contents was seen on the layouts of this die only. The 1.45 GHz layout in ``build/fast`` was not probed, and ``make drc-coverage DRC_LAYOUT=build/fast DRC_CONFIG=signoff/nls_fast.toml DRC_NAME=nls_fast`` reuses the probe lists only if its die is the same.
- ``make drc-hold-windows`` and ``make drc-draws`` still count with ``scripts/drc_windows.py``, whose clip boxes run R16's DRC row rests on.
- The GDS rules now zero the dates, so the checksums of GDS views listed by earlier runs (``nls_views.txt``) change on the next rebuild. No rebuild was run with the new rules. The zeroing was run by hand on the copies described above.
