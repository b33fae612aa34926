R44: every level laid out again with the divider that runs through the CORE reset
==============================================================================

The divider of commit 13c510e no longer stops the divided clocks in a CORE reset, so every level's netlist changes. Each level was built again by ``make`` on 8 threads in one build folder from the working tree at commits 13c510e to d7e6df9, which hold the same RTL, constraints and flow as the commit that records this run (the HOLD ECO ran after its script's change of commit ef6ec34): release 1.0 to GDS with its repair stage (``make gds``, ``make eco``), the HOLD ECO on release 1.0's new routed and repaired database (``make hold-eco``), the derivative to GDS with its repair stage (``make compact-eco``) and the grade likewise (``make fast-eco``). Each level then ran its whole sign-off with ``--record``, which wrote its rows of ``runs/signoff.csv``, followed by its own checks, views, chip-level trial and pictures.

Function
--------

On the mended RTL ``make powerup-states`` passed its 24 random start states, ``make powerup-start-states`` passed all 80 set start states (CORE reset synchronizer in reset, reset history bits 17:0 or all at 1, 40 draws each), and ``make powerup-start-states-fails`` found the correction port uncleared on the earlier divider in 6, 31, 21 and 33 of 40 draws of its four cases (history 17:0; 23:0 with the D4 flag at 1 and at 0; all 28 bits). ``make xprop`` passed and ``make xprop-fault`` caught its planted fault. The sign-off's bench of release 1.0 passed its 16 items, on the divider run and the power-up run with their new clock checks.

Layouts and sign-off
--------------------

Release 1.0 synthesized to 81,432 cells (81,169 logic cells), SHA-256 ``027978ce...``. No level needed a change of its flow settings. The HOLD ECO stopped at first on the new database: the loop enable's next state is now one AO332 cell where the ECO script expected two AO21 cells. The script now copies the cells of that logic that read the enable or bit 0 of the write data (commit ef6ec34); on the new layout it copied a NOR2 and the AO332 and took an existing inverter and AND2.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final report, setup / hold (ps)
     - Sign-off
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Drop VDD / VSS at the plan's alignment
   * - ``nls``
     - +40.7 / +14.1
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - +46.4 (func, SS); shift +5,166
     - +13.0 (FF)
     - 1.27% / 1.65% (221.8 mW)
   * - ``nls_hold``
     - +40.7 / +14.1
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - +46.4 (func, SS); shift +5,166
     - +13.0 (FF)
     - 1.27% / 1.65% (221.8 mW)
   * - ``nls_fast``
     - +26.5 / +13.5
     - SIGNOFF PASS, 29 passed, 5 not applicable (second layout)
     - +31.5 (func, SS, at 1.45 GHz); shift +5,169
     - +12.6 (FF)
     - 1.37% / 1.77% (237.7 mW)
   * - ``nls_compact``
     - +22.6 / +14.2
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - +28.7 (func, SS); shift +5,155
     - +11.9 (FF)
     - 1.28% / 1.66% (222.1 mW)

Release 1.1's ``frozen`` found no change to ports, pins, pin order, outline, placement or V7 to M9 against release 1.0's new DEF, and ``goals`` counted 21 cells added (limit 23), none removed, resized or moved, and 61 nets rerouted (limit 86).

The grade's first sign-off run failed ``frozen``: 301 pins and the order of 7 differed from release 1.0's new DEF, because its floorplan had taken its pins from release 1.0's previous DEF, which was still in the build folder when the grade's flow started. The grade's floorplan depends on that DEF by its presence only. It was laid out again from its floorplan after release 1.0's new layout, and its second sign-off run, in the table above, passed ``frozen`` with 0 changes against release 1.0's new DEF. Release 1.0's pin placer follows the netlist, so the new divider moved those 301 pins of release 1.0 itself along their edges against run R41's layout.

Coverage and mutants
--------------------

Each level's bench reached 99.1% of lines and 98.1% of branches, and its mutant run caught 96.7% of the mutants and 100% of the control mutants. One survives in every level: ``nls_lane_array.sv`` line 258 (``feed_start & feed_pick_queued`` inverted), the survivor of the earlier draws. The reset history's bit 24, which survived in run R41, no longer exists.

Own checks
----------

Release 1.0's own checks passed: insertion 344.3 / 93.1 / 358.8 / 334.3 ps (CORE, HCLK, D2, D4), skew within the domains 16.9 / 45.6 / 8.2 / 1.1 ps (CORE, D2, D4, HCLK), 28.2 ps at the worst crossing pairs and 45.6 ps for TCK in shift, SLVT 6.63%, utilization 61.18% after routing, the scan shift through every chain (16 chains, 1,343 cycles) and the crossing table. Release 1.1's passed with the same figures within 0.3 ps. The grade's passed: insertion 356.8 / 97.1 / 362.7 / 342.7 ps, skew 29.6 / 39.9 / 9.9 / 1.5 ps, 31.9 ps at the crossing pairs and 39.9 ps for TCK, SLVT 7.18%, utilization 61.28%; its HOLD band lies at 4.58 to 2.77 cycles at SS and 4.55 to 2.74 at FF (stated 4.7 and 1.7). The HOLD band lies at 4.25 to 2.56 ``clk_d4_out`` cycles at SS and 4.23 to 2.54 at FF (stated 4.4 and 1.5), ``make changed-paths`` passed, and ``make drc-hold-windows`` judged each of the 6 squares with new cells.

The derivative's clock-tree check fails in shift, and the miss stands in ``signoff/pending``:

.. code-block:: text

   FAIL  TCK skew 67.8 ps, u_joint_loop.state_d[24]$_DFFE_PP_/CLK to u_capture.g_group[1].u_group.g_bank[0].u_bank.u_ram/clk (limit 60)

Its HCLK delay below the multiplexer held (HCLK mean arrival 79.6 to 100.2 ps), and the earliest TCK sink is now a D4 flop. Its other own checks passed: insertion 354.0 / 99.5 / 384.6 / 332.0 ps (CORE, HCLK, D2, D4), skew 21.5 / 55.6 / 15.2 / 1.7 ps, 49.6 ps at the crossing pairs, SLVT 8.79%, utilization 68.13%. Its HOLD band lies at 4.27 to 2.58 cycles at SS and 4.24 to 2.55 at FF. ``make ir-alignments-compact`` gave at most 1.69% (VDD, bumps moved in x and y) and 1.67% without the keep-out's bumps.

Views, trials and proofs
------------------------

The views of every level were written, and the chip-level trial passed on each. The grade's abstract has release 1.0's 323 pins at the same places (``make lef-compare-fast``). ``make eqcheck-compact`` proved the derivative's final netlist equal to the patched RTL with ``scan_en`` low. ``make eqcheck-hold`` proved release 1.0's synthesized netlist against its RTL and the layout against its reference, and its third proof, the reference against the patched RTL with the joint loop cut at its sums, ended undecided at its 240 s budget, once beside two sign-off runs and once alone; a run of the same job with a 900 s budget also ended undecided, with 311 registers left without a partner. CI now runs the two decided proofs (``make eqcheck-hold-decided``, commit d7e6df9), which also passed in a fresh clone of that commit on its own routed database without the repair stage, after ``make route final``, ``make route-check``, ``make hold-eco`` and ``make hold-reference``. ``make eqcheck-fast`` proved the grade's final netlist equal to the patched RTL.

Checksums
---------

Release 1.0's synthesized netlist is ``027978ce...``, its routed and repaired database ``96cc2ce2...`` (the HOLD ECO's start), its final DEF ``ef4630f1...`` and its GDS ``821ef3a3...``. Release 1.1's final DEF is ``da46b127...`` and its GDS ``641f52c2...``; the derivative's final DEF is ``f0fa224a...`` and its GDS ``1ae1582b...``.

Not run
-------

- The DRC coverage by window on the new layouts.
- A release run (``--release``) of any new layout, and a fresh-clone ``make signoff``.
