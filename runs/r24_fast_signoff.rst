R24: whole sign-off of the 1.45 GHz grade
=========================================

The grade's layout of run R21 (run 8) was rebuilt by ``make fast-eco`` at commit 55bf17a in the development build, on 8 threads, and gave run 8's final DEF bit for bit (``2f79bf44...``). Its whole sign-off ran as ``make record-fast``, which wrote the grade's rows of ``runs/signoff.csv``, and the grade's own checks, HOLD band, views, trial and abstract comparison followed, each by its make target. The grade's design description now runs the bench and the workload at 689.655 ps (``build/fast/design.json``), where it had the patched copy's 740.741 ps before.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1142 of 43098 compare points rest on 20000 random cycles
   PASS  power        5 of 5 items passed
           237.4 mW on the run test=workload,lanes=17,cases=cases, mode func, corner SS
           the workload runs clk_core at 0.69 ns, and the mode func signs it off at 0.68965 ns
   PASS  ir           2 of 2 items passed
           1.363 % (at most 2), 8.59 mV at u_lane_array.g_ref[0].u_ref.u_ram
           1.7621 % (at most 2), 11.1 mV at u_capture.g_group[0].u_group.g_bank[0].u_bank.u_ram
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS nls_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.02542 hold_slack_ns=0.01331 power_mw=237.41 synth_cells=82313

``record`` wrote the figures rather than comparing them, so the run is not a release run. ``equiv`` proves the layout against the grade's own synthesis, and ``rtl`` leaves to random cycles the same kinds of registers as for ``nls_hold`` (the frequency estimator's sums, the lane array, the joint loop's states and words). No project proof of the grade's netlist against the patched RTL was run. The DRC deck judged the whole run's draw of 150 windows with no judged marker; the grade's coverage by window was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R23)
     - Grade
   * - Setup, worst (func, SS); hold, worst (FF)
     - +46.4; +13.4 ps
     - +25.4; +13.3 ps
   * - Workload power at SS
     - 224.1 mW
     - 237.4 mW (macros 202.4)
   * - Static drop VDD, VSS
     - 1.27%, 1.64%
     - 1.36%, 1.76%
   * - Synthesized cells, logic cells after layout
     - 80,376, 79,940
     - 82,313, 81,903
   * - Standard-cell area, wire length
     - 13,119.9 um2, 673,605 um
     - 13,240.8 um2, 704,670 um
   * - Coverage, mutants (default draw)
     - 99.1%, 97.9%; 96.7%, 100%
     - 99.1%, 97.9%; 96.7%, 100%

Own checks and views
--------------------

.. code-block:: text

   PASS  CLK_CORE insertion 339.5 ps, skew 26.7 ps; CLK_D2 338.5, 37.9; CLK_D4 314.2, 9.7; HCLK 75.3, 1.9
   PASS  CLK_D2->CLK_CORE: worst skew 33.4 ps over 2552 register pairs (limit 60)
   PASS  TCK skew 38.8 ps (limit 60)
   PASS  SLVT share 7.16% of 92114 standard cells, taps and fill left out (limit 28%)
   PASS  utilization 61.22% outside the keep-out, target 62 +- 2%
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   hold band SS: old value obeyed up to 4.59 cycles before the end, new from 2.78, stated 4.7 and 1.7
   hold band FF: old value obeyed up to 4.55 cycles before the end, new from 2.74, stated 4.7 and 1.7
   FAIL  hold band: an update 4.59 cycles before the end may obey the old value, beyond the stated 4.4
   PASS  hand-off views
   PASS  build/handoff-fast/nls_top.lef against build/handoff/nls_top.lef: 323 of 323 pins at the same places on the same layers, size 338.688 BY 211.68
   PASS  chip trial of build/handoff-fast

The FAIL line is ``make hold-band-fast-fails``: release 1.1's band of 4.4 cycles does not hold at the grade's D4 period, as the interface specification says, and the grade's band of 4.7 does. On the grade's layout the band lies 157.4 ps (SS) and 54.5 ps (FF) from its zero-delay ends.

The chip trial first stopped because its case writer looked for literal periods, and the grade's constraints derive them. It now runs the constraints' Tcl to read the figures, and passed. The list of views failed in this build because the checkout had uncommitted documents, and the drop at the four bump alignments was stopped to free memory for the release rebuild; both ran again in the fresh-clone run of ``make signoff-grade`` (run record R25).
