R21: closure of the 1.45 GHz grade
==================================

The grade's netlist of run R20 was laid out at its clocks in ``build/fast`` with release 1.0's flow, hooks and repair stage (``make fast-eco``, 8 threads), and each layout was judged with ``make fast-slack FAST_RUN=N`` (``signoff run signoff/nls_fast.toml --only slack,electrical,clocks``, each in ``build/so-fast-N``). Clock insertion and skew below are from the project's clock-tree check (``scripts/check_clock_tree.tcl``) on the flow's final extraction at SS, run by hand with the grade's constraints.

Root balance on the grade's tree
--------------------------------

The first clock-tree stage stopped in the root balance of ``flow/cts_repair.tcl``:

.. code-block:: text

   Error: cts.tcl, 90 cts: the D4 gate does not hang below the D2 gate's clock net

The balance delays CORE on the D2 gate's clock net, on every branch but the one that leads to the D4 gate. In release 1.0 the D2 gate sits on that net. In the grade's tree both gates hang on leaf nets (``clknet_leaf_0`` and ``clknet_leaf_1``), and the D4 gate's branch does not pass the D2 gate's net. The balance now takes the lowest net above both gates and leaves out the branches that lead to either gate. Release 1.0's final DEF was rebuilt unchanged after that change (``make eco`` in ``build/nls``, SHA-256 ``3bcb296e...``).

Run 1
-----

Run 1 (commit 131be46) reached GDS and passed every judged check in ``build/so-fast-1``. Run 3, the same flow rebuilt at commit 3659b79, gave the same final DEF (SHA-256 ``e7b38d47...``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 345 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  clocks       25 of 25 items passed, 957 s
   figures: period_ns=0.68966 setup_slack_ns=0.020079 hold_slack_ns=0.011605
   SIGNOFF PARTIAL nls_fast (not signed off): 3 passed

The worst setup slack by relation on each sign-off run's SS extraction (``make fast-groups-final FAST_RUN=1``, ``FAST_RUN=5b`` with ``FAST=build/fast5``, and ``FAST_RUN=8``) is:

.. list-table::
   :header-rows: 1

   * - Relation (ps)
     - Release 1.0 at its clocks
     - Grade, run 1
     - Grade, run 5
     - Grade, run 8
     - Worst paths of the grade
   * - CORE to CORE
     - +46.4
     - +24.4
     - +28.1
     - +25.0
     - run 1 ``u_power_peak.power_value[1]`` to ``u_list.candidate_mask[6]``; run 5 a power queue pointer into a power memory's address
   * - D2 to D2
     - +118.0
     - +102.7
     - +118.8
     - +120.7
     - CIC integrators and combs of the ingress streams
   * - D4 to D4
     - +210.2
     - +192.1
     - +220.0
     - +239.5
     - ``u_freq_est`` pair sums
   * - D2 to CORE
     - +82.9
     - +19.8
     - +40.0
     - +63.2
     - sample buffer read data into ``capture_data``
   * - CORE to D2
     - +125.2
     - +63.2
     - +71.7
     - +88.0
     - capture request row into a sample buffer address
   * - CORE to D4, D4 to CORE
     - +403.8, +146.8
     - +195.9, +111.5
     - +260.6, +114.8
     - +266.0, +104.3
     - the HOLD bit into ``corr_word``; loop state into the read data
   * - D2 to D4, D4 to D2
     - +1,163.2, +994.2
     - +1,070.6, +899.9
     - +1,065.5, +905.4
     - +1,056.6, +785.5
     - stream stamps; the epoch pulse
   * - Joint loop state update
     - +309.4
     - +206.0
     - +247.1
     - +239.5
     - gains and errors into ``state_t``

Every relation keeps at least 19.8 ps, and the joint loop's state update keeps 206 ps or more, so no path class needs an RTL change. Runs 5 and 8 are described below.

The sign-off's worst setup, +20.1 ps at SS, and its worst hold, +11.6 ps in the shift mode at FF (+13.6 ps in the functional mode), are within the flow's own figures (+18.2 and +14.0 ps in the final report). The clock-tree check passed in the functional mode and failed in the shift mode:

.. code-block:: text

   CLK_D2       2279        319.7        379.1       450      59.4      60.0
     SRAMs        32        328.9        379.1
   CLK_CORE->CLK_D2           304     339         47.4  u_capture.request_bank[2]$_DFFE_PP_ to u_capture.g_group[1].u_group.g_bank[2].u_bank.u_ram
   FAIL  TCK skew 66.4 ps, u_power_peak.obs_offset[0]$_DFFE_PP_/CLK to u_capture.g_group[1].u_group.g_bank[0].u_bank.u_ram/clk (limit 60)

Two things set that spread. First, the channel of LTE group 1's banks 0 to 3 (``sram_clock_buffer_2``) hangs on ``clknet_2_1_0_net375``, whose driver stands among the NR groups, so its four clock pins come 25 ps after the leaf beside them and 49 ps after D2's mean (378.6 ps, against 336.6 ps for the channel of group 0 on a net of the same level). The estimate at the tree stage had put it 5.8 ps after its leaf. Second, the root balance delayed only the part of CORE that hangs off the gates' branches: 5,856 of 9,796 CORE registers stayed between 310 and 325 ps and the rest came at 330 to 345 ps.

Run 2: channels aimed at the tree mean
--------------------------------------

Run 2 balanced each SRAM channel to the mean of its tree's registers (323.4 ps for D2) instead of to the leaf beside it. Four D2 channels then moved onto ``clknet_0_net375``, the first net below the D2 gate, the whole D2 tree came about 13 ps later, and the channels that stayed lower came up to 50 ps late. The tree stage's report showed the spread growing, so the run was stopped before routing and the change was taken back:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS (ps)
     - Run 1
     - Run 2
   * - D2 skew, SRAMs included
     - 43.5
     - 74.3
   * - Spread across CORE, D2 and D4
     - 51.6
     - 74.3

Run 4: channels on the highest tap
----------------------------------

Run 4 (``build/fast4``) hung every channel on the highest net it may tap, as release 1.0's D2 channels ended, and delayed the CORE loads on the gates' branches as well. All eight D2 channels went onto ``clknet_0_net375`` and came 15 to 40 ps early even as BUFx24, and a reference memory's channel on CORE came 85 ps early. The tree stage showed CORE's skew at 98.5 ps and D2's at 63.6 ps, so the run was stopped and the channel change was dropped.

Run 5: CORE branches delayed
----------------------------

Run 5 (``build/fast5``) kept release 1.0's channel balance and added only the branch delay (``NLS_ROOT_DELAY_BRANCHES`` in ``flow/fast_config.mk``). The root delay went in as before (BUFx6f, 17.6 ps), and one more BUFx6f of 21.8 ps went ahead of the CORE loads on the gates' branches:

.. code-block:: text

   cts: clk_core_root_delay delayed by BUFx6f_ASAP7_75t_SL, 17.6 ps, -7.4 ps left to D2's mean
   cts: clk_core_branch_delay delayed by BUFx6f_ASAP7_75t_SL, 21.8 ps, -11.7 ps left to D2's mean
   cts: CLK_CORE branches delayed, mean arrival 325.9 ps, now 335.5 ps; CLK_D2 330.4 ps

The sign-off run on it (``build/so-fast-5b``, the target's command with ``-D fast=build/fast5``, since the folder's stages were older than the config) passed every judged check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 218 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  clocks       25 of 25 items passed, 806 s
   figures: period_ns=0.68966 setup_slack_ns=0.028246 hold_slack_ns=0.014063

A first sign-off run on this layout (``build/so-fast-5``) stopped when the disk filled, and its folder was removed. Run 7, ``make fast-eco`` at commit 4245817 in ``build/fast``, rebuilt the same final DEF (SHA-256 ``ca5992e9...``), so run 5's figures are those of the committed flow. Release 1.0's ``make eco`` at the same commit gave its final DEF unchanged (``3bcb296e...``).

Run 5 met every clock limit but the TCK skew of the shift mode (61.1 ps against 60). In the shift mode the HCLK registers came first (466.7 ps, ``u_ahb.u_slave.request_wdata[3]``), the D2 ingress registers next (469.1 ps), and LTE group 1's banks 0 to 3 last (527.8 ps), 13 ps after every other SRAM. That channel's buffer has the same size, input arrival and routed wire length as its neighbours, but its pins came 85 ps after its output, against 63 to 64 ps at the channels of group 0 and of the NR groups.

Run 6: channels aimed 10 ps before their leaves
-----------------------------------------------

Run 6 kept the branch delay and aimed every channel 10 ps before its leaf, since the channels of run 1 came 2 to 25 ps after their leaves once extracted. Group 0's two channels then moved onto ``clknet_0_net375``, D2's mean rose from 331 to 351 ps and its skew at the tree stage from 43.5 to 59.4 ps, so the run was stopped after the tree stage and the change was dropped.

Pins
----

A frozen check of run 7's layout against release 1.0's final DEF (``signoff run signoff/nls_fast.toml --only frozen``, ``build/frozen-fast-5``) failed on the pins:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 115 s
           fail pins: 301 changes: ahb_haddr[0] (was M5 245.568 0.0 245.592 0.084, is M5 250.368 0.0 250.392 0.084), ...
           fail pin_order: 18 changes: ahb_haddr[15] (was bottom edge after ahb_htrans[1], is bottom edge after ahb_hsize[2]), ...

The floorplan's pin placer and the pin placement after global placement both follow the netlist and the cell positions, so the grade's netlist moved the pins within their edges. The grade now sets ``NLS_PINS_FROM`` to release 1.0's final DEF, and ``flow/pins.tcl`` creates every signal pin from it with its layer and shape and fixes it, so that the later pin placement keeps it. Runs 1 to 7 therefore do not have release 1.0's pins, and their figures describe layouts that the chip could not take.

Run 8: release 1.0's pins
-------------------------

Run 8 is ``make fast-eco`` at commit 5b27df3 in ``build/fast``. With the pins fixed, the placement changed and the tree builder hung every CORE load below the two branches that lead to the gates, so the root balance found no load left on the shared net and stopped. The branch delay now stands alone in that case (one BUFx6f of 35.2 ps), while release 1.0 still stops:

.. code-block:: text

   cts: CLK_CORE mean arrival 296.0 ps, now 296.0 ps; CLK_D2 327.4 ps
   cts: clk_d4_root_delay delayed by BUFx4_ASAP7_75t_SL, 20.5 ps, 1.1 ps left to D2's mean
   cts: clk_core_branch_delay delayed by BUFx6f_ASAP7_75t_SL, 35.2 ps, -3.9 ps left to D2's mean
   cts: CLK_CORE branches delayed, mean arrival 296.0 ps, now 326.0 ps; CLK_D2 327.4 ps

In this placement LTE group 1's channel came level with the others (the latest D2 SRAM pin at 337.2 ps), and every clock limit was met with margin. Release 1.0's ``make eco`` at the same commit gave its final DEF unchanged (``3bcb296e...``).

The sign-off run on run 8's layout (``make fast-slack FAST_RUN=8``, final DEF ``2f79bf44...``) passed every judged check, and the frozen check (``build/frozen-fast-8``) found release 1.0's ports, pins, pin order and outline unchanged:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 331 s
   PASS  slack        36 of 36 items passed, 333 s
   PASS  clocks       25 of 25 items passed, 957 s
   figures: period_ns=0.68966 setup_slack_ns=0.02542 hold_slack_ns=0.01331
   PASS  frozen       4 of 4 items passed, 126 s

The clock-tree check with the grade's constraints passed in both modes:

.. code-block:: text

   CLK_CORE     9796        312.8        339.5       380      26.7      60.0
   CLK_D2       2279        300.7        338.5       450      37.9      60.0
   CLK_D4       1248        304.5        314.2       450       9.7      60.0
   HCLK           89         73.3         75.3       380       1.9      60.0
   PASS  CLK_D2->CLK_CORE: worst skew 33.4 ps over 2552 register pairs (limit 60)
   TCK         13412        447.0        485.8      none      38.8      60.0

Results
-------

Release 1.0's figures are from run R13 (own checks on the flow's extraction, sign-off for slack and drop). The grade's clock figures are from the clock-tree check on the flow's final extraction at SS, its slack from the sign-off runs named above, and its drop from ``make fast-ir`` (``build/ir-fast-1`` for run 1, ``build/ir-fast-5`` for run 7, whose DEF is run 5's, and ``build/ir-fast-8`` for run 8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Grade, run 1
     - Grade, run 5
     - Grade, run 8
   * - Setup, worst of modes and corners (ps)
     - >= 0
     - +46.4
     - +20.1
     - +28.2
     - +25.4
   * - Hold, worst of modes and corners (ps)
     - >= 0
     - +13.4
     - +11.6 (shift, FF)
     - +14.1 (FF)
     - +13.3 (FF, both modes)
   * - Insertion CORE, D2, D4, HCLK (ps)
     - 380, 450, 450, 380
     - 349.3, 351.2, 346.5, 75.5
     - 342.9, 379.1, 338.9, 83.5
     - 346.2, 380.3, 337.6, 84.6
     - 339.5, 338.5, 314.2, 75.3
   * - Skew CORE, D2, D4, HCLK (ps)
     - 60
     - 48.2, 40.3, 11.5, 1.0
     - 30.2, 59.4, 11.6, 2.2
     - 18.4, 58.7, 12.3, 2.7
     - 26.7, 37.9, 9.7, 1.9
   * - Crossing pairs, worst (ps)
     - 60
     - 43.1
     - 47.4 (CORE to D2)
     - 46.3 (CORE to D2)
     - 33.4 (D2 to CORE)
   * - TCK skew, shift mode (ps)
     - 60
     - 50.1
     - 66.4, fail
     - 61.1, fail
     - 38.8
   * - SLVT share of cells
     - 28%
     - 16.9%
     - 10.4%
     - 8.0%
     - 7.2%
   * - Static drop VDD, VSS
     - 2%
     - 1.27%, 1.64%
     - 1.31%, 1.71%
     - 1.31%, 1.71%
     - 1.31%, 1.71%
   * - Pins and pin order as release 1.0's
     - unchanged
     - 
     - not checked
     - 301 pins moved, fail
     - unchanged (``build/frozen-fast-8``, 4 of 4)
   * - Standard cells, taps and fill left out
     - 
     - 90,699
     - 93,194
     - 92,459
     - 92,114

The workload power was 228.3 mW on run 7's layout and 228.4 mW on run 8's (sign-off ``power``, with the grade's macro powers), against 224.1 mW for release 1.0 at its clocks. Run 8 meets every limit of the grade that was judged.

Not checked
-----------

The own checks of the grade were run by hand with the clock-tree script and the SLVT count only, not as make targets of the grade. The scan shift through the chains, the crossing table, the utilization and clock slew checks, DRC, LVS, antennas, equivalence and every other check of a whole sign-off were not run on the grade. The cause of the slower channel wire of LTE group 1 in runs 1 and 5 was not found, and it may come back with another placement.
