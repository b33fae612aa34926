R16: release 1.1 rebuild
========================

``make signoff`` ran in a fresh clone of commit 0683698 with an empty ``build/`` and nothing run by hand before or between its steps, from 23:04 to 00:35 (91 minutes on 8 threads, with other jobs on the machine for part of it). It rebuilt release 1.0 and then the HOLD ECO on release 1.0's database.

Release 1.0
-----------

Release 1.0's part is unchanged: its layout has the checksums of the release rebuild on which the HOLD ECO was developed (run record R15; the routed database ``35b2dd8c...``, the DEF ``3bcb296e...``), whose figures equal run R13's. The whole run of ``nls`` now compares its figures with ``runs/signoff.csv`` (``record``, 19 of 19 within 2%), and the bench has the pipelined AHB run, which release 1.0's RTL passes.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 549 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  hand-off views
   PASS  chip trial of build/handoff
   PASS  17 hand-off views listed in build/handoff/nls_views.txt

Release 1.1
-----------

The HOLD ECO started from the database whose SHA-256 the release 1.0 list gives for ``nls_top.odb`` (``35b2dd8c...``), added 23 cells and routed 59 nets again. The release run of ``nls_hold`` (``signoff run --release``) passed every check but one:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 253 s
   PASS  rtl          7 of 7 items passed, 831 s
   ERROR equiv        5 of 6 items passed, 1163 s
           error registers: 104 of 13372 registers' next states are undecided: u_joint_loop.corr_word[12], ...
   PASS  gatesim      20 of 20 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 1784 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL nls_hold (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=23 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66

``equiv`` is listed in ``signoff/pending`` with its cause (run record R15). A release run allows nothing open, so the verdict is FAIL rather than OPEN. The steps after it ran as well:

.. code-block:: text

   build/signoff-hold: pass, 150 windows (150 distinct), 0 judged violations, 152390 stock markers
   build/drc-hold-seed1: pass, 150 windows (149 distinct), 0 judged violations, 153994 stock markers
   square (240, 20) um, 27 new cells: 14 cells not judged (u_ahb.u_regs.cfg_loop_hold$_DFFE_PP_, hold_eco_data, hold_eco_keep)
   FAIL  1 of 5 squares with new cells hold cells that no draw judged
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  hand-off views
   PASS  chip trial of build/handoff-hold
   PASS  17 hand-off views listed in build/handoff-hold/nls_views.txt
   FAIL  make signoff: signoff-hold drc-hold-windows eqcheck-hold

The project's equivalence check of the HOLD ECO's netlist ended undecided when its 15-minute budget ran out (exit 2). The target ended with exit 1, naming the release run of ``nls_hold`` (its ``equiv``), the DRC windows and the equivalence check. The checkout was unchanged after the run: the crossing table and the pictures that it wrote equal those committed.

The DRC step ran the deck on seed 1 besides the release run's draw, because on the layout of run R15 the clips of seed 1 had covered every new cell. In this run seed 1 gave other windows on the same layout, whose GDS differs from R15's only in its dates, and the 14 cells of the square at (240, 20) um (the HOLD register, its write path and part of its read path) lay in neither draw. The target was changed after the run to draw seeds until every new cell lies in a judged window (``scripts/drc_draws.py``), and it was run in the same clone on the run's layout:

.. code-block:: text

   seed 1: no window holds a cell still to be judged; draw stopped
   seed 2: no window holds a cell still to be judged; draw stopped
   seed 3: holds 14 cells still to be judged; deck ended with 0
   build/signoff-hold: pass, 150 windows (150 distinct), 0 judged violations, 152390 stock markers
   build/drc-hold-seed3: pass, 150 windows (148 distinct), 0 judged violations, 154991 stock markers
   square (240, 10) um, 5 new cells: judged by drc-hold-seed3, signoff-hold
   square (240, 20) um, 27 new cells: judged by drc-hold-seed3, signoff-hold
   square (260, 10) um, 2 new cells: judged by drc-hold-seed3, signoff-hold
   square (260, 20) um, 1 new cells: judged by drc-hold-seed3, signoff-hold
   square (270, 20) um, 9 new cells: judged by drc-hold-seed3, signoff-hold
   PASS  every one of the 5 squares with new cells was judged

Every new cell and filler has now lain in a window that the deck judged, with no judged marker. This step ran after the release commit, with the target of commit 03f0f72, on run R16's layout and release run.

Frozen figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - Bound
   * - cells added
     - 23
     - 23
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0
   * - nets rerouted
     - 66
     - 86
   * - ports, pins, pin order, outline, placement, V7, M8, V8, M9
     - unchanged
     - unchanged

Slack on the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

On each layout's sign-off extraction (``make changed-paths``), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, 1.0
     - Setup at SS, 1.1
     - Hold at FF, 1.0
     - Hold at FF, 1.1
   * - ``corr_valid``
     - +2,277.1
     - +289.9
     - +117.2
     - +81.0
   * - ``corr_word``, worst of 56
     - +310.4
     - +180.8
     - +43.3
     - +43.4
   * - bit 1 of the read data
     - +159.4
     - +127.8
     - +36.1
     - +51.7
   * - HOLD register
     - none
     - +358.4
     - none
     - +60.5
   * - the flop after HOLD on chain 6 (scan input, functional mode)
     - +571.1
     - +539.7
     - +29.1
     - +40.0

Whole-block figures
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func at SS; shift at SS (ps)
     - +46.4; +5,146.0
     - +46.4; +5,146.0
   * - Hold slack, worst, func and shift at FF (ps)
     - +13.4 (13.405)
     - +13.4 (13.395)
   * - Static drop, worst rail
     - 1.64% (VSS, 10.4 mV)
     - 1.64% (VSS, 10.4 mV)
   * - Workload power (estimate)
     - 224.12 mW
     - 224.12 mW
   * - Standard-cell area
     - 13,117.4 um2
     - 13,119.9 um2
   * - Wire length
     - 673,368 um
     - 673,605 um
   * - Registers
     - 13,369
     - 13,370
   * - Line and branch coverage
     - 99.1%, 97.9%
     - 99.1%, 97.9%
   * - Mutants, default draw, all and control
     - 96.7%, 100%
     - 96.7%, 100%

The synthesized cell count of ``nls_hold`` (81,444, 80,958 logic cells) is that of the synthesis of the patched RTL, which ``equiv`` compares with. The layout has release 1.0's 79,922 logic cells and the ECO's 23.

Not run
-------

The drop at other bump alignments, the 12-lane workload and the four further DRC draws of run R12 were not run on release 1.1's layout. The sign-off's drop figures of release 1.1 equal release 1.0's.
