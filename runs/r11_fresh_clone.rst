R11: the whole rebuild from a fresh clone
=========================================

``make signoff`` ran in a fresh clone of commit 039b412 with an empty ``build/`` and nothing run by hand before or between its steps: synthesis, the layout to GDS on 8 threads, the repair stage on the flow's own extraction, the whole sign-off run, the own checks, the hand-off views, the chip-level trial and the list of views. It took 34 minutes. The layout is that of R10's grid change C, and it came out identical to the one laid out by hand for R10 (the same ``cts.def`` checksum), so the flow repeats at a fixed thread count.

The sign-off ended with SIGNOFF PASS (28 checks passed, 6 not applicable), and three steps after it failed:

.. code-block:: text

   FAIL  CLK_D2->CLK_CORE: worst skew 68.4 ps over 2552 register pairs (limit 60)
   FAIL  CLK_CORE->CLK_D2: worst skew 69.0 ps over 339 register pairs (limit 60)
   FAIL  TCK skew 72.0 ps, u_lane_array.g_lane[3].u_mac.u_cmul.part_q_low[9]$_DFF_P_/CLK to u_capture.g_group[3].u_group.g_bank[2].u_bank.u_ram/clk (limit 60)
   FAIL  func SS correction hold: chip 88.8 ps against block 136.9 ps (-48.1, allowed -40.1 to +5.0)
   FAIL  func SS scan_in setup: chip 9474.3 ps against block 9681.9 ps (-207.6, allowed -101.0 to +5.0)
   FAIL  the views come from a checkout with changes to tracked files:
   FAIL  make signoff: signoff-own chip-trial handoff-list

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R11
   * - Setup slack, worst (ps)
     - +74.5 (func, SS)
     - +48.7 (func, SS)
   * - Hold slack, worst (ps)
     - +13.2 (FF)
     - +13.1 (FF)
   * - Static drop VDD, VSS, plan's alignment
     - 1.29%, 1.94%
     - 1.27%, 1.64%
   * - Workload power
     - 223.3 mW
     - 224.2 mW
   * - Mutants caught, all modules and control
     - 90%, 90%
     - 96.7%, 100% (the bench of R09's first commit)
   * - Line and branch coverage
     - 98.6%, 97.1%
     - 99.1%, 97.8%
   * - Crossing-pair skew, worst (own check, SS)
     - 50.5 ps
     - 69.0 ps

The crossing skew had not changed by any change to the clock script: the new power grid moved the placement, and with it the clock tree. The late pins are the SRAM clock pins of sample-buffer group 3 (up to 370.6 ps at SS), at the far end of the D2 tree's first net, which carries all eight sample-buffer channel buffers. With them the D2 tree reaches its registers 28 ps after CORE and D4 on average (335.2 against 306.9 and 306.3 ps), and the crossing pairs between D2 and CORE take that difference on top of the trees' own spread. Trying the channel buffers on the D2 gate's own output net instead took the whole D2 tree 100 ps later, because the gate cannot drive that load. The fix balances the trees at their roots (flow README, Clock trees): delay buffers ahead of the CORE and D4 trees bring their mean arrivals to D2's. Laid out again from the same placement, the worst crossing pair came to 43.1 ps, TCK to 50.1 ps and CORE's own skew to 48.2 ps (own check on the flow's extraction). Run R12 is the rebuild with it.

The chip-level trial's misses are described in the trial's section of the checks document. The list of views failed because the rebuild itself had written the crossing table into the checkout, and the list took that for a change of the commit; it now leaves out by name the files that the rebuild writes (commit 1b1145e).
