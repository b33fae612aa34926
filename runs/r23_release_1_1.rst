R23: release 1.1 signed off
===========================

``make signoff`` ran in a fresh clone of commit a726103 with an empty ``build/`` and nothing run by hand before or between its steps, from 04:46 to 06:14 (88 minutes on 8 threads, with the grade's runs and CI on the machine for part of it). It rebuilt release 1.0, then the HOLD ECO on release 1.0's database, and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS nls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff
   PASS  17 hand-off views listed in build/handoff/nls_views.txt
   SIGNOFF PASS nls_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  every one of the 5 squares with new cells was judged
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  chip trial of build/handoff-hold
   PASS  17 hand-off views listed in build/handoff-hold/nls_views.txt
   PASS  make signoff: signoff-full signoff-own handoff chip-trial images handoff-list hold-eco signoff-hold drc-hold-windows signoff-own-hold handoff-hold chip-trial-hold changed-paths hold-band image-hold handoff-list-hold eqcheck-hold

A first run at commit 4854aec (04:01 to 04:45) passed every step of release 1.0 and failed every step of release 1.1: the release run of ``nls_hold`` found no ``build/hold/design.json``, because it had pulled in the patched copy only through the old synthesis of the patched RTL, which the new reference replaced. Commit a726103 makes the release run depend on the patched copy, and this run followed.

Layouts
-------

Both layouts are those of run R16, by checksum. The GDS files now carry zero dates (run record R19), so their checksums repeat from one rebuild to the next and equal those that the DRC coverage files are keyed to.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0
     - Release 1.1
   * - Routed database ``nls_top.odb``
     - ``35b2dd8c...``
     - ``457d463a...``
   * - DEF
     - ``3bcb296e...``
     - ``751c36db...``
   * - GDS
     - ``7f0399bb...``
     - ``907f9caf...``
   * - LEF abstract
     - ``9a444dea...``
     - ``9a444dea...``

The HOLD ECO started from release 1.0's database by checksum, added 23 cells, removed, resized and moved none, and routed 66 nets again. Its gate-level reference (``e3383649...``) is release 1.0's synthesized netlist (``6fdd4e13...``) with the same change.

Release run of nls_hold
-----------------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  rtl          7 of 7 items passed, 960 s
           note: not a full proof: 1138 of 43098 compare points rest on 20000 random cycles
   PASS  gatesim      20 of 20 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  mutants      2 of 2 items passed, 1728 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: synth_cells=80376 power_mw=224.12 setup_slack_ns=0.046411 hold_slack_ns=0.013395

``equiv`` proves the layout against the reference. ``rtl`` proves HOLD, ``corr_valid`` and bit 1 of the read data against the patched RTL and leaves the 56 ``corr_word`` bits among its 1,138 points to random cycles. The project's equivalence check, the last step, proved those and the rest of the reference against the patched RTL with the joint loop's sums cut, release 1.0's netlist against its RTL, and the layout against the reference, each ending EQUIVALENT (exit 0) (run record R18).

Further figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Setup at the changed endpoints, SS: read data bit 1, ``corr_word``, ``corr_valid``, HOLD
     - +127.8, +180.8, +289.9, +358.4 ps
   * - Hold at the changed endpoints, FF: the flop after HOLD on chain 6, ``corr_word``, read data bit 1
     - +40.0, +43.4, +51.7 ps
   * - HOLD band on the layout, SS and FF (``make hold-band``)
     - old value up to 4.25 and 4.23 cycles before the end, new from 2.56 and 2.54; stated 4.4 and 1.5
   * - Static drop, worst rail; workload power
     - 1.64% (VSS); 224.12 mW
   * - Coverage; mutants, default draw
     - 99.1% lines, 97.9% branches; 96.7%, 100%

The DRC step drew seeds 1 and 2, whose windows held no new cell still unjudged, and ran seed 3's deck, which with the release run's draw judged every 10 um square that holds a new cell. The checkout was unchanged after the run: the crossing table and the pictures that it wrote equal those committed.

Not run
-------

The run does not include the DRC coverage by window of run R19, which is a target of its own, nor the 1.45 GHz grade, which was added to ``make signoff`` after this commit (run records R24 and R25).
