R12: rebuild with the trees balanced at their roots
===================================================

``make signoff`` ran in a fresh clone of commit b88901f with an empty ``build/``, nothing run by hand before or between its steps, and took 30 minutes. It differs from R11 only in the clock script's root balance (run record R11 gives the cause). The sign-off ended with SIGNOFF PASS (28 checks passed, 6 not applicable), the own checks all passed, the hand-off views were written, read back and listed, and the pictures were drawn. The chip-level trial failed on six rows, which the trial's section of the checks document describes.

.. code-block:: text

   cts: CLK_CORE root delayed by BUFx6f_ASAP7_75t_SL, 36.2 ps, -6.2 ps left to D2's mean
   cts: CLK_D4 root delayed by BUFx4_ASAP7_75t_SL, 19.9 ps, 11.6 ps left to D2's mean
   cts: CLK_D4 root delayed by BUFx3_ASAP7_75t_SL, 15.3 ps, -3.7 ps left to D2's mean
   SIGNOFF PASS nls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings
   PASS  hand-off views
   PASS  16 hand-off views listed in build/handoff/nls_views.txt
   FAIL  make signoff: chip-trial

The CORE delay moved only the registers on the delayed branches. A few CORE registers hang on the branch that leads to the D4 gate, so CORE's mean moved by 17 ps rather than the 36 ps at the branch, and CORE's own skew rose to 48.2 ps, inside the 60 ps limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Setup slack, worst (ps)
     - +48.7 (func, SS)
     - +46.4 (func, SS)
   * - Hold slack, worst (ps)
     - +13.1 (FF)
     - +13.4 (FF)
   * - Insertion CORE, D2, D4, HCLK at SS (own check, ps)
     - 315.0, 370.6, 313.2, 76.0
     - 349.3, 351.2, 346.5, 75.5
   * - Skew within CORE, D2, D4, HCLK at SS (own check, ps)
     - 16.4, 57.3, 10.7, 1.2
     - 48.2, 40.3, 11.5, 1.0
   * - Crossing-pair skew, worst (own check, SS)
     - 69.0 ps, fail
     - 43.1 ps (D4 to CORE)
   * - TCK skew, shift mode (own check, SS)
     - 72.0 ps, fail
     - 50.1 ps
   * - Static drop VDD, VSS, plan's alignment
     - 1.27%, 1.64%
     - 1.27%, 1.64%
   * - Workload power
     - 224.2 mW
     - 224.1 mW
   * - SLVT share, utilization outside the keep-out
     - 17.6%, 61.0%
     - 16.9%, 61.0%

Static drop at other alignments
-------------------------------

``make ir-alignments`` ran on the R12 layout, each alignment in a sign-off run of its own (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD drop
     - VSS drop
     - Worst point
   * - the plan's alignment (the whole sign-off run)
     - 1.27% (8.0 mV)
     - 1.64% (10.4 mV)
     - reference memory 0 (VDD), sample buffer 0 of group 0 (VSS)
   * - moved 25 um in x
     - 1.77% (11.2 mV)
     - 1.20% (7.6 mV)
     - power memory 7 (VDD)
   * - moved 25 um in y
     - 1.36% (8.6 mV)
     - 1.79% (11.3 mV)
     - power memory 7 (VSS)
   * - moved 25 um in x and y
     - 1.65% (10.4 mV)
     - 1.41% (8.9 mV)
     - reference memory 0 (VDD)
   * - the plan's alignment without the bumps over the keep-out (26 VDD, 22 VSS)
     - 1.27% (8.0 mV)
     - 1.65% (10.4 mV)
     - as the plan's alignment

Every alignment meets the 2% limit, with 1.3 mV left at the worst (VSS, bumps moved in y). The bumps over the keep-out carry almost nothing of the block's current.

Chip-level trial
----------------

The trial failed on six rows in the run itself. Three were errors of the trial's own arithmetic or chip constraints (the scan inputs took ``clk_core``'s insertion where their check relates to ``hclk``, ``hresetn`` into the CORE synchronizer was counted from 0 rather than from the HCLK reference register, and the chip's 5 fF output load took off the model's own pin capacitance, which is the block's wire to the pin). The last, ``clk_core``'s latency 6.1 ps over the clock report at SS, came from comparing views written on the sign-off run's extraction with the flow's clock report on the flow's own extraction. The hand-off now carries a clock report on the sign-off's extraction, and the trial on R12's views, rerun with those changes, passed, as did its bad inputs.

DRC deck on more windows
------------------------

The sign-off's DRC deck judges 150 of the die's 748 windows in a run. ``make drc-draws`` ran it with seeds 1 to 4 on the R12 layout, each run with its own output folder, and ``scripts/drc_windows.py`` counted the windows:

.. code-block:: text

   build/signoff-full: pass, 150 windows (150 distinct), 0 judged violations, 152342 stock markers
   build/drc-seed1: pass, 150 windows (149 distinct), 0 judged violations, 153949 stock markers
   build/drc-seed2: pass, 150 windows (148 distinct), 0 judged violations, 152481 stock markers
   build/drc-seed3: pass, 150 windows (148 distinct), 0 judged violations, 154950 stock markers
   build/drc-seed4: pass, 150 windows (146 distinct), 0 judged violations, 152315 stock markers
   280 distinct windows over 5 draws

No draw found a judged marker. The stock markers lie in the 14 rules that stock blocks break too, which the deck does not judge. A window is told apart by the centre of its clipped shapes to 2 um, and within single draws one to four pairs of the 150 clips fell together, so 280 is a lower bound of the windows checked, about 37% of the die. The other windows were not checked by the deck. The draws took 29 minutes side by side.
