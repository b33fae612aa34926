R33: closure and sign-off of the compact derivative
===================================================

The derivative was laid out at the specification's clocks from the first run, in the southeast arrangement of run R32, with the flow of commit f7626f2 (``make compact-gds``, 8 threads), then taken through the repair stage on the routed database (``make compact-eco``, ``flow/eco.tcl``, 8 threads). Its whole sign-off ran with ``make record-compact`` (``signoff run signoff/nls_compact.toml --record``, 8 threads), which wrote the derivative's 17 recorded figures into ``runs/signoff.csv``, and then the own checks, the drop at the half-pitch alignments, the hand-off views, the chip-level trial, the picture and the proof ran on the same layout (``make signoff-own-compact`` and the steps after it in ``make compact-steps``).

First layout
------------

The first routed layout needed no second run. The flow's final report read +26.3 ps setup and +14.1 ps hold, with no global route overflow and no router DRC marker. On the routed database's extraction the repair stage found no setup or hold violation in the functional mode and padded 23 endpoints that met hold too narrowly (14 hold buffers, one resize). In the shift mode it found 11 hold violations, the worst -60.6 ps, which the functional constraints do not see, and mended them with 175 hold buffers and six resizes; it then routed the 343 nets it had touched again. The clock tree's SRAM channels each got their buffer at their own mouth, 13 channels in all, and the clock report of the final layout at SS gave CORE 359.6 ps insertion and 28.2 ps skew, D2 376.8 and 40.8 ps, D4 346.3 and 11.2 ps.

Sign-off
--------

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 3 (all): ... nls_lane_array.sv:257: 'feed_start & feed_pick_queued' inverted, in the logic of u_lane_array.active_feed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nls_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` holds the derivative to release 1.0's ports and to the edge and order of every pin. The mutant that survives is the one that survives in release 1.0's and release 1.1's default draws (runs R05, R09 and R14), with the same bench. The layout's final DEF is ``8a5aedeb...``, its GDS ``b606e193...`` and its database ``0da1fbdf...`` (SHA-256).

Floorplan check
---------------

``make check-floorplan-compact`` held the placed layout to the derivative's outline (321.408 x 200.880 um, 1.6:1), its own utilization target (67.4% against 67.7 +- 2), the keep-out and its blockages, the pin edges with ``clk_core`` within 5 um of a quarter of the width, the macro orientations, the 16 chains in their domains and M7 as the top routing layer, and passed. ``make check-floorplan-fails-compact`` moved one power memory, then one standard cell, into the keep-out, and the check failed on each:

.. code-block:: text

   FAIL  no cell or macro in the keep-out (1 found: {u_power_peak.g_power\[0\].u_mem.u_ram})
   FAIL  no cell or macro in the keep-out (1 found: _089772_)

Own checks
----------

``make signoff-own-compact`` passed every own check on the sign-off run's SS extraction: clock insertion and skew by domain, the skew of the 2,552 to 34 register pairs of each crossing direction, TCK skew in shift, the SLVT share, the utilization outside the keep-out against the level's own target, scan shift through all 16 chains, and the crossing table, written to ``doc/crossings_compact.rst``.

.. code-block:: text

   PASS  CLK_CORE insertion 364.3 ps at u_power_peak.u_queue.slots[12][27]$_DFFE_PP_/CLK (limit 380)
   PASS  CLK_D2 insertion 380.7 ps at u_capture.g_group[1].u_group.g_bank[4].u_bank.u_ram/clk (limit 450)
   PASS  CLK_D2->CLK_CORE: worst skew 38.7 ps over 2552 register pairs (limit 60)
   PASS  TCK skew 48.5 ps, u_lane_array.g_lane[5].u_mac.result_i[12]$_DFFE_PP_/CLK to u_capture.g_group[1].u_group.g_bank[4].u_bank.u_ram/clk (limit 60)
   PASS  SLVT share 5.94% of 92380 standard cells, taps and fill left out (limit 28%)
   PASS  utilization 68.05% outside the keep-out, target 67.7 +- 2%

Before and after
----------------

Release 1.1's layout (runs R23 and R29; its layout figures are release 1.0's but for the HOLD ECO's 23 cells) against the derivative's. Slacks are at SS on each layout's sign-off extraction (``make compact-groups-final`` with release 1.1's database and extraction of run R29), in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact derivative
   * - Die, core (um2)
     - 71,693, 69,335
     - 64,564, 62,327
   * - Utilization outside the keep-out
     - 61.0% (release 1.0, run R13)
     - 68.05%
   * - Standard cells over the rows (sign-off cell area over the flow's rows)
     - 45.1% (13,120 of 29,066 um2)
     - 58.1% (13,201 of 22,710 um2)
   * - Wire length (sign-off)
     - 673,605 um
     - 715,591 um
   * - Global route overflow, router DRC markers
     - 0, 0
     - 0, 0
   * - Setup CORE to CORE, CORE to D2, CORE to D4
     - +46.4, +125.2, +180.8
     - +32.8, +75.2, +341.0
   * - Setup D2 to CORE (sample-buffer read), D2 to D2, D4 to CORE, D4 to D4
     - +82.9, +118.0, +146.9, +210.2
     - +59.7, +132.0, +153.0, +270.7
   * - Setup of the joint loop's state update, of the lane array
     - +308.8, +46.4
     - +270.7, +32.8
   * - Hold, worst of both modes and three corners
     - +13.4
     - +13.9
   * - Insertion CORE, D2, D4, HCLK (own check, run R30 for release 1.1)
     - 350.8, 356.0, 348.1, 74.4
     - 364.3, 380.7, 347.2, 74.0
   * - Skew CORE, D2, D4, HCLK; worst crossing pair; TCK in shift
     - 47.9, 41.9, 11.7, 0.9; 42.8; 53.2
     - 32.1, 42.8, 11.0, 1.0; 38.7; 48.5
   * - Workload power (sign-off, SS)
     - 224.1 mW
     - 221.3 mW
   * - Drop VDD, VSS at the plan's alignment
     - 1.27%, 1.64%
     - 1.28%, 1.66%
   * - Drop VDD, VSS with the bumps moved 25 um in x; in y; in x and y; without the keep-out's bumps
     - 1.77, 1.20; 1.36, 1.79; 1.65, 1.41; 1.27, 1.65 (release 1.0, run R12)
     - 1.49, 1.42; 1.58, 1.57; 1.69, 1.41; 1.28, 1.67

The derivative gives up 13.6 ps on the CORE paths and 23 ps on the sample-buffer read path against release 1.1, and 4% more wire, in a die 9.9% smaller. Its CORE insertion grew by 13.5 ps, because its tree buffers stand in the narrower band, while its CORE skew fell from 47.9 to 32.1 ps.

Drop at the alignments, HOLD band, views and proof
-------------------------------------------------

``make ir-alignments-compact`` ran the sign-off's ``power`` and ``ir`` with the derivative's bump map moved 25 um in x, in y and in both, and without the bumps over the keep-out; every run ended under 2%, the worst 1.69% (VDD, moved in x and y), where VDD keeps 18 bumps. ``make hold-band-compact`` placed release 1.1's HOLD band on the layout: the old value is obeyed up to 4.27 ``clk_d4_out`` cycles before the end of the write at SS (4.24 at FF) and the new one from 2.58 (2.55), inside the stated 4.4 and 1.5. ``make handoff-compact`` wrote the 17 views and their own check passed (``PASS  hand-off views``). ``make eqcheck-compact`` proved the layout netlist against release 1.1's patched RTL, every register and output with ``scan_en`` held low, in 20 s on 4 threads:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

Chip-level trial
----------------

``make chip-trial-compact`` failed on one port group. The layout step passed (the block placed in the trial's chip top at its new size, its supply pins on M9, all 321 signal pins reachable, M1 to M5 open over the keep-out), and so did every other group of both modes and corners. In the shift mode at SS the chip with the block's Liberty view sees 7.8 ps more setup slack on ``scan_in`` than the block itself, against a bound of 5 ps for an optimistic model:

.. code-block:: text

   shift  SS     scan_in         setup    9516.5    5224.7    5216.9      7.8      5.0  disagrees
   FAIL  chip trial timing: 1 misses

The block's worst path is ``scan_in[12]`` to the first flop of a D2 chain in the ingress strip, about 200 um from the pin on the south edge, through a port buffer and four inverters of the flow's repair. Run R34 found the cause in the trial, not in the view: the chip's worst path as built was a falling edge and the block's worst a rising one, and the trial compared the two; with both edges kept at the budget the trial passed on these views at +1.0 ps.

``make handoff-list-compact`` refused to write its list in the working tree, which held uncommitted changes; it runs again in the release run.

Releases unchanged
------------------

The derivative changed two shared scripts: the macro procedures moved from ``flow/macros.tcl`` to ``flow/nls_util.tcl``, and the clock tree script keeps a channel to one macro block and names port buffers without brackets (commit a0378ba). ``make gds``, ``make eco``, ``make hold-eco`` and ``make fast-eco`` in a fresh clone of commit e15feb6 gave run R29's final DEF, GDS and database of all three releases, byte for byte:

.. code-block:: text

   nls/final.def 3bcb296e   nls/final.gds 7f0399bb   nls 6_final.odb 35b2dd8c
   hold/final.def 751c36db  hold/final.gds 907f9caf  hold 6_final.odb 457d463a
   fast/final.def 2f79bf44  fast/final.gds dd36153a  fast 6_final.odb 968592f4

Not run here
------------

The release run of the whole sign-off with ``--release``, which compares with the figures recorded here, and the DRC coverage by window were not part of this run.
