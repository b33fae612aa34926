R42: the derivative's HCLK delay, laid out again and signed off
================================================================

Run R41 left one own check of the compact derivative over its limit: the TCK skew in shift was 64.7 ps against 60 ps. In shift every register takes TCK through the two clock multiplexers, so the HCLK flops and the CORE group's sinks form one TCK tree, and the derivative's HCLK tree reached its flops 75.3 ps after ``hclk`` where release 1.0's, on the same RTL, reaches them at 107.4 ps. Its HCLK flops were TCK's earliest sinks and its latest D2 SRAM the latest.

Change
------

Commit c1bf9ce adds two settings that only the derivative sets (``flow/compact_config.mk``), so that releases 1.0, 1.1 and the grade run the same stages as before:

* ``NLS_HCLK_MEAN_TARGET`` = 105: after the root balance, the clock repair inserts delay buffers ahead of the tree buffers below the HCLK multiplexer (``u_hclk_mux.u_mux``), sized by the same procedure as the CORE and D4 root delays, until HCLK's mean arrival is nearest 105 ps, close to release 1.0's 107.4 ps.
* ``NLS_ECO_SLEW_MARGIN`` = 10: after its two hold repairs, the repair stage runs the slew and capacitance repair once more on its own extraction, 10% inside the library's limits.

The second setting follows from run R41's trial of the first alone, whose sign-off found 367.4 ps of slew at ``hold19349/Y`` (limit 320 ps). That BUFx2 is a hold buffer of the global route stage, which repairs slew before hold and on estimated wires; it drives six SRAM address pins. The repair stage's own extraction reads 370.3 ps there.

Trial and build
---------------

A trial in a folder of its own started from the derivative's placed database of run R41 and ran the clock tree, routing, the repair stage and the GDS merge with both settings given in the environment, then a sign-off run with ``--only slack,electrical`` and the clock-tree check on that run's extraction: setup +40.3 ps, hold +13.1 ps, electrical 13 of 13 passed, TCK skew in shift 52.3 ps. After commit c1bf9ce, ``make compact-eco`` rebuilt ``build/compact`` from the floorplan on 8 threads, since the derivative's configuration had changed; its final DEF and GDS equal the trial's by checksum (DEF ``6570878a...``, GDS ``ec5ac7de...``).

* Clock repair: ``hclk_root_delay`` took a BUFx4 (22.9 ps) and a BUFx3 (17.1 ps) in series; HCLK's mean arrival went from 76.4 to 111.5 ps on estimated wires. The CORE and D4 root delays are as in run R41.
* Global route: no overflow.
* Repair stage: no setup or hold violation in the functional mode (36 hold buffers for margin), 134 hold buffers in the shift mode, then two slew violations found and mended (2 cells resized, 2 buffers inserted); 314 nets routed again; the router ended with no violation.
* Flow's final report: setup +35.67 ps, hold +13.30 ps.

Sign-off
--------

``make record-compact`` (the whole run with ``--record``) gave:

.. code-block:: text

   figures: ... cell_area_um2=13278 wire_length_um=7.32e+05 power_mw=222.11 period_ns=0.74074 setup_slack_ns=0.040309 hold_slack_ns=0.01312 ...
   SIGNOFF PASS nls_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +40.3 ps (func, SS), shift +5,134 ps; hold +13.1 ps (FF); 222.1 mW; drop VDD 1.28% and VSS 1.66% at the plan's alignment. Against run R41's rows the cell area fell 0.3%, the power 0.5%, and the wire length rose 0.8%.

Own checks, HOLD band, views, trial, proof
------------------------------------------

``make signoff-own-compact`` passed every own check:

.. code-block:: text

   PASS  HCLK insertion 110.2 ps at u_ahb.u_slave.request_addr[4]$_DFFE_PP_/CLK (limit 380)
   PASS  TCK skew 52.3 ps, u_power_peak.obs_pair[16]$_DFFE_PP_/CLK to u_capture.g_group[2].u_group.g_bank[2].u_bank.u_ram/clk (limit 60)
   PASS  SLVT share 6.79% of 92915 standard cells, taps and fill left out (limit 28%)
   PASS  utilization 68.18% outside the keep-out, target 67.7 +- 2%
   PASS  own checks: check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings

Insertion CORE / HCLK / D2 / D4 is 367.3 / 110.2 / 396.5 / 356.5 ps, skew within the domains 23.1 / 1.0 / 51.1 / 8.2 ps, and 38.4 ps at the worst crossing pairs (CORE to D2). The HOLD band lies at 4.27 to 2.58 ``clk_d4_out`` cycles at SS and 4.23 to 2.55 at FF, inside the stated 4.4 to 1.5. ``make handoff-compact`` wrote the 17 views and ``make handoff-list-compact`` listed them; ``make chip-trial-compact`` passed; ``make eqcheck-compact`` proved the final netlist equal to the patched RTL with ``scan_en`` low (exit 0). The crossing table, the placement picture and the rows of ``runs/signoff.csv`` were written by these runs.

``make ir-alignments-compact`` ran its four power and drop runs side by side and passed each: moved in x VDD 1.49% and VSS 1.36%, moved in y 1.47% and 1.57%, moved in x and y 1.69% and 1.41%, and the plan's alignment without the keep-out's bumps 1.28% and 1.68%; the worst is 1.69% (limit 2%).

With the miss closed, ``signoff/pending`` is empty again.
