R30: the own clock checks on the sign-off run's SS extraction
==============================================================

The own clock checks (``check-clock-tree`` and ``check-clock-slew``) timed the final database on the flow's own extraction, ``6_final.spef``, while the crossing table and the hand-off views read the extraction of the layout's whole sign-off run. The two extractions differ by a few ps at the clock sinks: the latest CLK_D2 sink of release 1.0 is reached at 351.2 ps on the flow's and at 356.0 ps on the sign-off's. The flow's file was also taken only where it existed. Without it the checks estimated the wires from placement and printed nothing to say so.

Both checks now time ``$(RESULTS)/6_final.odb`` on ``$(SIGNOFF_OUT)/parasitics/SS.spef``, on every layout: release 1.0 through ``make signoff-own``, release 1.1 through ``signoff-own-hold`` and the grade through ``signoff-own-fast``. A missing or empty database or extraction stops the check with a ``FAIL`` line, and the check line names the parasitics read. The clock-pin slew check measured nothing while the constraints set no limit. It now prints the worst slew of every clock's register and SRAM clock pins, and still judges only a ``set_max_transition -clock_path`` limit, of which the constraints have none.

Runs
----

All runs used a complete ``make signoff`` build of commit 571ec54, whose final DEFs are run R29's by checksum (``3bcb296e...``, ``751c36db...`` and ``2f79bf44...``), on 3 threads. "Before" is ``check-clock-tree`` of commit e58f871 on the flow's extraction. The old slew check printed no figure, so its "before" figures come from the new slew script given the flow's extraction. "After" is both checks of commit 825fc8e. A clock tree check took 7 s per layout and a slew check 4 s. Every check passed before and after. At commit cb35d8d, ``make signoff-own``, ``signoff-own-hold`` and ``signoff-own-fast`` passed on the same build, and the crossing tables that they wrote again, ``doc/crossings.rst`` and ``doc/crossings_fast.rst``, equal the committed ones.

.. code-block:: text

   check: clock tree of build/nls/orfs/results/asap7/nls/base/6_final.odb, func mode, parasitics of build/signoff-full/parasitics/SS.spef
   PASS  CLK_D2 insertion 356.0 ps at u_capture.g_group[3].u_group.g_bank[6].u_bank.u_ram/clk (limit 450)
   PASS  TCK skew 53.2 ps, u_lane_array.res_tag[1]$_DFFE_PP_/CLK to u_capture.g_group[3].u_group.g_bank[6].u_bank.u_ram/clk (limit 60)
   check: clock-pin slew of build/fast/orfs/results/asap7/nls/base/6_final.odb at SS, constraints/nls_fast_func.sdc, parasitics of build/signoff-fast/parasitics/SS.spef
   CLK_D2        2279        165.4  u_capture.g_group[0].u_group.g_bank[4].u_bank.u_ram/clk
     registers    2247         54.8  u_ingress.g_stream[1].u_stream.wr_addr[2]$_DFFE_PP_/CLK
     SRAMs         32        165.4  u_capture.g_group[0].u_group.g_bank[4].u_bank.u_ram/clk

Figures in ps at SS. The crossing pair is the worst of the six directions between CORE, D2 and D4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 before
     - Release 1.0 after
     - Release 1.1 before
     - Release 1.1 after
     - Grade before
     - Grade after
   * - Insertion CORE
     - 380
     - 349.3
     - 350.8
     - 349.3
     - 350.8
     - 339.5
     - 340.6
   * - Insertion D2
     - 450
     - 351.2
     - 356.0
     - 351.2
     - 356.0
     - 338.5
     - 339.5
   * - Insertion D4
     - 450
     - 346.5
     - 347.9
     - 346.7
     - 348.1
     - 314.2
     - 314.5
   * - Insertion HCLK
     - 380
     - 75.5
     - 74.4
     - 75.5
     - 74.4
     - 75.3
     - 74.3
   * - Skew CORE
     - 60
     - 48.2
     - 47.9
     - 48.2
     - 47.9
     - 26.7
     - 27.9
   * - Skew D2
     - 60
     - 40.3
     - 41.9
     - 40.3
     - 41.9
     - 37.9
     - 39.1
   * - Skew D4
     - 60
     - 11.5
     - 11.5
     - 11.6
     - 11.7
     - 9.7
     - 10.9
   * - Skew HCLK
     - 60
     - 1.0
     - 0.9
     - 1.0
     - 0.9
     - 1.9
     - 2.0
   * - Skew of TCK, shift mode
     - 60
     - 50.1
     - 53.2
     - 50.1
     - 53.2
     - 38.8
     - 40.2
   * - Worst crossing pair skew
     - 60
     - 43.1 (D4 to CORE)
     - 42.7 (D4 to CORE)
     - 43.3 (D4 to CORE)
     - 42.8 (D4 to CORE)
     - 33.4 (D2 to CORE)
     - 31.1 (D2 to CORE)
   * - Worst clock-pin slew, registers
     - none
     - 63.7 (CORE)
     - 60.7 (CORE)
     - 63.7 (CORE)
     - 60.7 (CORE)
     - 63.1 (CORE)
     - 59.8 (CORE)
   * - Worst clock-pin slew, SRAMs
     - none
     - 155.1 (D2)
     - 157.4 (D2)
     - 155.1 (D2)
     - 157.4 (D2)
     - 163.0 (D2)
     - 165.4 (D2)

No limit is missed on the sign-off extraction. The smallest margin is the skew of TCK on both releases, 6.8 ps. The clock-pin slew has no limit in the plan or the constraints, so it is not judged. The register clock pins are near the clock tree's build target of 60 ps (``-max_slew 60`` in the flow settings). The SRAM clock pins, at 153.8 to 165.4 ps on the three layouts, are well above that target, the figure that risk R9 of the design review compares with, and below the SRAM models' default maximum transition of 227 ps.

Bad inputs
----------

``make signoff-own-fails`` (release 1.0) and ``make signoff-own-fails-fast`` (the grade) ended with ``PASS  every own check refused its bad input``. Each clock check was given a sign-off folder without an extraction, through make, and an empty extraction, straight to the script:

.. code-block:: text

   FAIL  clock tree check: build/checks-fast/no-extraction/parasitics/SS.spef is missing or empty
   FAIL  the clock tree check could not run: extraction build/checks-fast/empty.spef is missing or empty
   FAIL  clock slew check: build/checks-fast/no-extraction/parasitics/SS.spef is missing or empty
   FAIL  the clock slew check could not run: extraction build/checks-fast/empty.spef is missing or empty

The placed database without a clock tree still misses 12 figures, on wires estimated from placement, which the check line now states.

Not checked
-----------

No sign-off run and no ``make signoff`` ran. The checks do not compare the extraction's nets with the database, so an extraction left over from an earlier layout of the same folder would be read, with the timer's warnings on unmatched nets, and not refused. The slew is measured in the functional mode only.
