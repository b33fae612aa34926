R41: every level laid out again with the mended RTL and signed off
==================================================================

The RTL mends of run R40 change every level, so each level was built again by ``make`` on 8 threads, in one build folder, from the working tree at commits 84677e7 to 238a7bd, which hold the same RTL, constraints and flow as commit 238a7bd: release 1.0 to GDS with its repair stage, the HOLD ECO on release 1.0's new routed and repaired database, the grade and the derivative to GDS with their repair stages. Each level then ran its whole sign-off with ``--record``, which wrote its rows of ``runs/signoff.csv``, followed by its own checks, views, chip-level trial, pictures and proof. The commits after 238a7bd change documents, run records, the pending list and generated files only. Release 1.0's sign-off ran its bench before commit 238a7bd widened the pipelined run's bound for reference writes; CI ran the bench of commit 238a7bd on release 1.0's and release 1.1's RTL and on the grade's design description, and passed. The first attempt to run three sign-off runs and four drop runs side by side ran the machine out of memory, which killed the grade's and release 1.1's runs; both were run again with at most two sign-off runs at a time.

Release 1.0 synthesized to 81,615 cells (81,155 logic cells, against 79,922 before the mends), SHA-256 ``0c1f5543...``. The first clock repair stopped with no tree buffer on the CLK_CORE root: on the new placement the tree hung the D2 gate on a leaf net of its own and the D4 gate on a leaf net that carries the rest of CORE, so the lowest net shared by both gates fed nothing else. Release 1.0 now delays the branches above the gates, as the grade and the derivative already did (``NLS_ROOT_DELAY_BRANCHES``), and the layout then closed without a further run: no global-route overflow, no router marker after the repair stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final report, setup / hold (ps)
     - Sign-off
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Drop VDD / VSS at the plan's alignment
   * - ``nls``
     - +28.6 / +13.5
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - +34.6 (func, SS); shift +5,189
     - +12.8 (FF)
     - 1.27% / 1.64% (223.4 mW)
   * - ``nls_hold``
     - +28.6 / +13.5
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - +34.6 (func, SS); shift +5,190
     - +12.9 (FF)
     - 1.27% / 1.64% (223.4 mW)
   * - ``nls_fast``
     - +34.1 / +11.0
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - +38.6 (func, SS, at 1.45 GHz); shift +5,196
     - +8.4 (FF)
     - 1.37% / 1.77% (241.0 mW)
   * - ``nls_compact``
     - +31.3 / +14.0
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - +39.8 (func, SS); shift +5,117
     - +13.7 (FF)
     - 1.28% / 1.66% (223.3 mW)

The record check is not applicable in these runs, since each wrote the figures that the next runs compare with. No release run (``--release``) of the new layouts was run.

The HOLD ECO
------------

The HOLD ECO ran on release 1.0's new routed and repaired database (``6_final.odb``, SHA-256 ``8bbfd25f...``) with the unchanged scripts, and added its 23 cells beside their loads. Its gate-level reference is release 1.0's new synthesized netlist (``0c1f5543...``, the checksum that ``scripts/hold.mk`` now takes) with the same change. The sign-off's ``frozen`` found no change to ports, pins, pin order, outline, placement or V7 to M9, and ``goals`` counted 23 cells added, none removed, resized or moved, and 63 nets rerouted (limit 86). ``equiv`` proved the layout against the reference (6 of 6), ``rtl`` proved 12,322 of 13,458 registers against the patched RTL and left the rest to random cycles, and the three proofs of ``make eqcheck-hold`` ended equivalent. At the changed endpoints the worst setup slack is +112.4 ps at SS (``corr_word``) and the worst hold slack +31.0 ps at FF (the flop after HOLD on its chain). The HOLD band lies at 4.25 to 2.57 ``clk_d4_out`` cycles at SS and 4.23 to 2.54 at FF, inside the stated 4.4 to 1.5. ``make drc-hold-windows`` drew seed 3 beside the sign-off's default draw (seeds 1 and 2 reached no cell still to be judged), and each of the 7 squares of 10 um with new cells was judged with no judged marker.

Own checks
----------

The own checks of ``nls`` passed: insertion 341.0 / 107.4 / 354.4 / 337.7 ps (CORE, HCLK, D2, D4), skew within the domains 20.1 / 47.8 / 11.1 / 1.5 ps, 29.1 ps at the worst crossing pairs and 47.8 ps for TCK in shift, SLVT 13.8%, utilization 61.1% after routing, the scan shift through every chain and the crossing table. Release 1.1's own checks passed with the same figures within 0.1 ps. The grade's passed: insertion 354.4 / 86.5 / 345.2 / 317.2 ps, skew 48.0 / 48.7 / 14.9 / 1.6 ps, 51.6 ps at the crossing pairs and 57.9 ps for TCK, SLVT 19.3%, utilization 61.5%; its HOLD band lies at 4.60 to 2.78 cycles at SS and 4.56 to 2.74 at FF (stated 4.7 and 1.7), and its abstract has release 1.0's 323 pins at the same places. The derivative's HOLD band lies at 4.26 to 2.57 at SS and 4.23 to 2.55 at FF.

The derivative's clock-tree check fails in shift:

.. code-block:: text

   FAIL  TCK skew 64.7 ps, u_ahb.u_slave.data_addr[13]$_DFFE_PP_/CLK to u_capture.g_group[2].u_group.g_bank[2].u_bank.u_ram/clk (limit 60)

In shift every register takes TCK through the two clock multiplexers, so the HCLK tree's flops and the CORE group's sinks form one domain. The derivative's new HCLK tree reaches its flops 75.3 ps after ``hclk`` in the functional mode, against 107.4 ps in release 1.0's new layout, and its latest D2 SRAM lies at 398.3 ps, so its HCLK flops are the earliest TCK sinks. The miss stands in ``signoff/pending``. A trial of the next step, not committed, inserted delay buffers at the derivative's HCLK root during clock repair and laid the derivative out again from the clock tree: HCLK's mean arrival rose from 76.4 to 111.5 ps and the flow's final report read +35.7 ps setup and +13.3 ps hold, but its sign-off run found one pin over the slew limit at a hold buffer of the repair stage (``hold19349/Y``, 367.4 ps against 320 ps), and it was stopped there and not adopted. Its other own checks passed: insertion 367.4 / 75.3 / 398.3 / 360.1 ps, skew 18.8 / 49.5 / 8.3 / 0.9 ps and 40.3 ps at the crossing pairs, SLVT 10.8%, utilization 68.25% after routing.

Drop at other bump alignments
-----------------------------

``make ir-alignments`` on release 1.0's new layout ran its four power and drop runs side by side with two sign-off runs. Three passed: moved in x VDD 1.77% and VSS 1.20%, moved in y 1.36% and 1.78%, moved in x and y 1.65% and 1.40%. The run without the keep-out's bumps lost its VDD analysis when the machine ran out of memory and was run again alone with the same configuration (``signoff run build/ir-align/keepout/nls.toml --only power,ir``): VDD 1.27% and VSS 1.65%. The same target was not run on the grade's or the derivative's new layouts.

Not run
-------

- A release run of each level and a fresh-clone ``make signoff`` of commit 238a7bd.
- The DRC coverage by window (``make drc-coverage``) on the new layouts; the committed coverage files belong to the layouts of runs R28, R36 and R38.
- The drop at other bump alignments on the grade and the derivative.

Coverage and mutants
--------------------

Every level's bench reached 99.1% of lines and 98.1% of branches, and its mutant run caught 93.3% of the mutants and 100% of the control mutants. Two survive in every level: ``nls_lane_array.sv`` line 258 (``feed_start & feed_pick_queued`` inverted), the survivor of the earlier draws, and bit 24 of the reset history read inverted, which leaves only the flag path to close the divider gates. Every two-state start sets the flag, so no bench run can show the second; the four-state run does, and ``make xprop-fault`` now plants it and fails on it.

Views, trials and proofs
------------------------

The 17 views of each level were written and listed, and the chip-level trial passed on each level's views. ``make eqcheck-compact`` proved the derivative's final netlist equal to the patched RTL with ``scan_en`` low, and ``make eqcheck-hold`` ended equivalent in its three proofs. ``make eqcheck-fast`` proved the grade's netlist equal to the patched RTL.

Checksums
---------

Release 1.0's synthesized netlist is ``0c1f5543...``, its routed and repaired database ``8bbfd25f...`` (the HOLD ECO's start), its final DEF ``fdd89c5e...`` and its abstract ``37c61c77...``. The crossing tables and pictures in ``doc/`` and the rows of ``runs/signoff.csv`` were written by these runs.
