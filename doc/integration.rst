Integration notes
=================

The chip carries one instance of ``nls``, top module ``nls_top``, a flat ASAP7 block of 338.688 x 211.680 um with one supply (VDD, 0.63 V at SS, and VSS). It runs on ``clk_core`` from the chip PLL at 1,350 MHz and on the fabric clock ``hclk`` at 400 MHz, and forwards two divided clocks to the front end and to the timing controller. These notes give what the chip top must provide and what it can rely on. Ports, registers, port budgets and the outcome of every access are in the NLS interface specification.

Every figure names its source. "Run R12" is the rebuild of the release layout from a fresh clone at commit b88901f (run record R12): the flow's final report, the whole sign-off run, the block's own checks, the hand-off views and the chip-level trial. The hand-off step and the trial were run again in the same clone at commit b7e2b5e, which changes no layout stage, and the hand-off then added its clock report to the views. "Own check on the R12 layout" is a measurement on that layout and its hand-off views outside the flow and the sign-off, and is not part of the runs record. Each clock figure states whether it is on the sign-off run's extraction, which the hand-off's SPEF carries, or on the layout flow's own. SRAM figures rest on the kit's abstract, typical-only SRAM views and are estimates.

The layouts of run R44, which carry the divider of commit 13c510e that runs through a CORE reset, replace those of runs R41 and R42 for releases 1.0, 1.1 and 1.3, with the same ports, pin edges, outlines and constraints. Release 1.0's pin placer follows the netlist: on its new layout 301 signal pins moved along their edges and 7 changed their order against run R41's layout, as the grade's first sign-off run of run R44 found, so the pin spans below were measured on the earlier layout. Their sign-off figures are in run record R44. The figures below that name an earlier run were measured on the earlier layouts and were not measured again on those of run R44.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 338.688 x 211.680 um, origin at the south-west corner
   * - PLL keep-out
     - x 0 to 84.672 um, y 148.176 to 211.680 um (a quarter of the width by 30% of the height, north-west corner)
   * - Signal routing
     - M1 to M7
   * - Power
     - M8 and M9 mesh, supply pins on the M9 straps

The abstract ``nls_top.lef`` of run R12 places the pins as follows. Positions are pin centres in um from the south-west corner, and every signal pin is 0.024 x 0.084 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position along the edge
   * - ``clk_core``, ``rst_n``
     - north
     - M5
     - x 85.69 and 87.66, just east of the keep-out
   * - ``ing_data[127:0]``, ``ing_valid[3:0]``
     - west
     - M4
     - y 90.25 to 144.11
   * - ``clk_d2_out``
     - west
     - M4
     - y 116.65
   * - ``corr_word[55:0]``, ``corr_valid``, ``clk_d4_out``
     - east
     - M4
     - y 26.41 to 31.88
   * - ``ahb_*`` but ``ahb_htrans[0]``, ``hresetn``
     - south
     - M5
     - x 239.92 to 252.11
   * - ``ahb_htrans[0]``
     - south
     - M5
     - x 332.36
   * - ``tck``, ``hclk``, ``scan_mode``
     - south
     - M5
     - x 228.30, 230.32 and 230.89
   * - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - south
     - M5
     - x 196.33 to 197.77, 206.32, and 208.91 to 210.35
   * - VDD, VSS
     - over the die
     - M9
     - 55 and 56 vertical straps

``ahb_htrans[0]`` is not read by the block, because the slave treats NONSEQ and SEQ alike, so its pin was placed apart from the others.

PLL keep-out
~~~~~~~~~~~~

The keep-out holds no cells, no macros and no block wiring below M6. In the R12 layout the block's wires there are its supply straps on M6, M7, M8 and M9 and three signal nets on M6 and M7, which reach at most 6.4 um into it from its south boundary (own check on the R12 layout, hand-off DEF). The chip's PLL may use M1 to M5 inside the keep-out. M6 to M9 above it carry the block's power grid and signal wiring and belong to the block.

The abstract that ``make handoff`` writes leaves the keep-out open on every layer below M6 and obstructs M6 to M9 over it. Elsewhere it obstructs every layer over the whole die but for 0.1 um around each signal pin on the pin's layer. The chip trial's layout step checks both on the abstract of run R12, and it passed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Frequency
     - Clock pins
   * - ``clk_core``
     - CLK_CORE, and CLK_D2 and CLK_D4 behind the block's divider gates
     - 1,350 MHz (740.741 ps)
     - 9,785 registers and 10 SRAMs on CLK_CORE, 2,247 registers and 32 SRAMs on CLK_D2, 1,248 registers on CLK_D4
   * - ``hclk``
     - HCLK, asynchronous to ``clk_core``
     - 400 MHz (2,500 ps)
     - 89 registers
   * - ``tck``
     - TCK, used only with ``scan_mode`` at 1, when it clocks every register
     - 100 MHz (10,000 ps)
     - 13,369 registers and 42 SRAMs
   * - ``clk_d2_out`` (output)
     - CLK_D2 forwarded, ``clk_core`` / 2
     - 675 MHz
     -
   * - ``clk_d4_out`` (output)
     - CLK_D4 forwarded, ``clk_core`` / 4
     - 337.5 MHz
     -

The counts of clock pins are an own check on the R12 layout, and their registers add up to the 13,369 of run R12's sign-off.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the late arrival of a rising edge at the register and SRAM clock pins, counted from the block's clock pin, with the constraints' derates (1.05 on late delays) and the sign-off run's extraction. The rows of single clocks are the hand-off's clock report ``nls_clocks.txt`` of run R12, which the chip trial also reads. That report counts each SRAM clock pin twice in its mean, which raises the CLK_CORE and CLK_D2 means at FF by 0.1 ps and 0.2 ps (205.5 ps and 221.0 ps with each pin once) and leaves those at SS unchanged. The rows marked own check count every pin once on the same extraction, and the ``tck`` row is timed with the shift-mode constraints.

.. list-table::
   :header-rows: 1

   * - Clock pin and domain
     - Sinks
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - ``clk_core``, CLK_CORE
     - 9,795
     - 302.9
     - 324.5
     - 350.8
     - 194.2
     - 205.6
     - 227.1
   * - ``clk_core``, CLK_D2
     - 2,279
     - 314.2
     - 335.0
     - 356.0
     - 198.0
     - 221.2
     - 254.7
   * - ``clk_core``, CLK_D4
     - 1,248
     - 336.4
     - 340.8
     - 347.9
     - 210.0
     - 214.1
     - 218.5
   * - ``clk_core``, all three (own check)
     - 13,322
     - 302.9
     - 327.8
     - 356.0
     - 194.2
     - 209.0
     - 254.7
   * - ``hclk``, HCLK
     - 89
     - 73.5
     - 73.9
     - 74.4
     - 44.0
     - 44.6
     - 45.2
   * - ``tck``, every register and SRAM (own check)
     - 13,411
     - 448.0
     - 472.8
     - 501.1
     - 295.1
     - 312.4
     - 358.2

All values are in ps. The layout delays the CORE and D4 trees at their roots to bring their mean arrivals to D2's (Layout flow, section Clock trees), so the three clocks behind ``clk_core`` reach their registers within 17 ps of each other on average. The flow's own final report times the same layout on the layout flow's extraction and differs from these rows by up to 4.8 ps (CLK_D2 maximum 351.2 ps at SS), so a chip analysis that reads the hand-off's SPEF takes its figures from ``nls_clocks.txt``.

The early arrivals (0.95 derate) of the ``clk_core`` sinks are 261.4 to 311.5 ps at SS and 169.0 to 223.8 ps at FF, and those of ``hclk`` 61.7 to 62.3 ps and 37.4 to 38.4 ps (own check on the R12 layout, sign-off extraction). The port budgets count from the mean clock arrival at the block's registers, midway between early and late. Run R12's sign-off gives that mean as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS (ps)
     - Mean arrival, FF (ps)
   * - CLK_CORE
     - 303.6
     - 192.6
   * - CLK_D2
     - 311.8
     - 205.9
   * - CLK_D4
     - 319.1
     - 200.9
   * - HCLK
     - 68.0
     - 41.3
   * - TCK (shift mode)
     - 441.0
     - 290.8

The sign-off takes the mean over all registers of the clock. At SS the port registers lie within 18.3 ps (CLK_CORE), 5.5 ps (CLK_D2), 6.8 ps (CLK_D4), 0.4 ps (HCLK) and 23.8 ps (TCK) of it (run R12, clocks check).

Forwarded clocks
~~~~~~~~~~~~~~~~

The front end must launch ``ing_data`` and ``ing_valid`` on the rising edge of ``clk_d2_out``, and the timing controller must capture ``corr_word`` and ``corr_valid`` on the rising edge of ``clk_d4_out``. The block's budgets for these ports count from the rising edge at the block's pin, and the block balances each forwarded pin to the mean clock arrival at its port registers. All figures of the table are on the sign-off run's extraction of the R12 layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk_d2_out``, SS
     - ``clk_d2_out``, FF
     - ``clk_d4_out``, SS
     - ``clk_d4_out``, FF
     - Source
   * - Latency from the ``clk_core`` pin, rising edge, late (ps)
     - 330.3
     - 219.4
     - 345.6
     - 217.1
     - run R12, hand-off clock report
   * - The same, early (ps)
     - 285.8
     - 190.5
     - 302.7
     - 190.9
     - own check
   * - Pin minus the mean of its port registers, late (ps)
     - -8.0
     - -5.1
     - +0.5
     - +0.4
     - run R12, hand-off clock report (132 ingress and 57 correction registers)
   * - High time, late edges (ps)
     - 390.5
     - 387.1
     - 390.1
     - 382.3
     - own check
   * - Duty cycle, late edges
     - 26.4%
     - 26.1%
     - 13.2%
     - 12.9%
     - own check
   * - Duty cycle, early edges
     - 25.9%
     - 25.8%
     - 13.0%
     - 12.8%
     - own check

Each forwarded clock is high for one CORE high phase, 370.4 ps at a 50% ``clk_core``, so its nominal duty is 25% or 12.5%. The figures above assume a 50% duty at the ``clk_core`` pin. The falling edge takes 8 to 20 ps longer through the block than the rising one, which lengthens the high phase, and any duty error of ``clk_core`` passes into it unchanged. Both forwarded clocks keep their rates while the CORE group is held in reset, take the same phase after every release, and never run faster than 675 MHz and 337.5 MHz. In the shift mode they follow ``tck``.

What the chip's clock tree balances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chip-side registers
     - Balanced against
     - Block's share (SS, FF)
   * - Fabric registers that drive ``ahb_*`` inputs and ``hresetn`` or take ``ahb_*`` outputs
     - the ``hclk`` pin
     - mean HCLK arrival 68.0 ps, 41.3 ps (run R12)
   * - Test registers or pads on ``scan_in`` and ``scan_out``, shift mode
     - the ``tck`` pin
     - mean TCK arrival 441.0 ps, 290.8 ps (run R12)
   * - Front-end registers that launch ``ing_*``
     - the ``clk_d2_out`` pin
     - none, the budget starts at the pin
   * - Timing-controller registers that capture ``corr_*``
     - the ``clk_d4_out`` pin
     - none, the budget starts at the pin

The AHB and scan budgets count from the mean arrival inside the block, so the chip's tree must reach the ``hclk`` and ``tck`` pins earlier than its own registers on the same clock by the block's share. The Liberty views state the block's insertion on ``clk_core`` and ``hclk`` as minimum and maximum clock-tree-path arcs. The ingress and correction budgets count from the forwarded pins, so the front end's clock insertion from ``clk_d2_out``, its clock-to-output and its wire to ``ing_*`` must fit within 590 ps, and the timing controller's wire from ``corr_*`` and setup, less its clock insertion from ``clk_d4_out``, within 1,480 ps. No chip register is balanced against ``clk_core``, because ``rst_n`` is synchronized inside the block and the ingress and correction ports are timed to the forwarded clocks.

Resets
------

The NLS interface specification gives the ports and the outcome of each reset (sections Ports, Correction and Resets and the handshake), and the Network-listen synchronizer specification gives the sequences (section Resets). The table collects them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the pin
     - Alone, at the ports
     - First access after the release
   * - ``rst_n``
     - 32 ``clk_core`` cycles (23.7 ns) while ``clk_core`` runs
     - asynchronous, synchronized inside on CLK_CORE
     - ``corr_valid`` is 0 from the 16th CORE cycle after ``rst_n`` falls, and ``corr_word`` is 0. Ingress samples are dropped. AHB accesses to the CORE group get ERROR, and STATUS bit 0 reads 1. The interrupt causes clear. The forwarded clocks keep their rates. The HCLK registers keep their values.
     - The CORE group leaves reset 17 CORE cycles after the synchronizer releases, and the D2 and D4 logic 4 and 8 cycles after that. Software waits for STATUS bit 0 to read 0 before its first access to a CORE register. The forwarded clocks take the same phase after every reset: ``clk_d2_out`` rises at the 4th and ``clk_d4_out`` at the 6th ``clk_core`` rising edge after ``rst_n`` rises and at their rates from there; before the 3rd edge they still run at their rates, and no divided period is shortened.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - released synchronously to ``hclk``, timed with the AHB input budget (1,375 ps)
     - The AHB master is in reset and sees no response. IRQ_ENABLE clears and any handshake ends. A request that the CORE side took before it saw the reset is completed there, and its write may take effect. The CORE group keeps running, so ``corr_*`` and the ingress are not affected.
     - The slave takes a transfer in the first ``hclk`` cycle after the release.

Neither reset needs the other, and no order between them is required. Each domain sees the other's reset through a two-stage synchronizer, and the interface specification gives the outcome of each reset alone and of both for a transfer in flight. At power-up both are held low with both clocks running, each for at least its minimum length. A shorter ``rst_n`` pulse is not allowed; after one, ``rst_n`` must be held low for at least 32 CORE cycles. A reference word whose write ended with ERROR because of a CORE group reset must be written again before use.

After both resets, software enables the captures, loads the two reference memories through REF_DATA_LO, REF_DATA_HI and REF_WRITE, selects the active memory and starts a search. It reads the peak list from the result words once IRQ_CAUSE bit 0 is set. For tracking it writes TRACK_CFG, TRACK_ENABLE and SYMBOL_GAP, sends a track load together with a power clear, and starts rounds.

Power
-----

The block has one supply. Its power pins are the M9 straps of VDD and VSS, 2 um wide on a 6 um pitch for each pair of supplies. Run R12's power check ran at SS, because the sign-off configuration sets the power corner to SS, and its report reads "224.1 mW on the run test=workload,lanes=17, mode func, corner SS". It used the SS cell libraries, the sign-off's own SS extraction, and the activity of the 17-lane workload (90.0 us with ``clk_core`` at 0.74 ns, ``hclk`` at 2.5 ns and ``tck`` at 10 ns, 20,178 nJ in all).

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Workload power, SS (run R12)
     - Current
     - Static drop, worst point (run R12)
   * - VDD
     - 0.63 V
     - 224.1 mW
     - 356 mA
     - 1.27% (8.0 mV), at reference memory 0 (177.88, 39.17 um)
   * - VSS
     - 0 V
     - returns the same current
     - 356 mA
     - 1.64% (10.4 mV), at sample buffer 0 of stream group 0 (10.52, 22.94 um)

The drop limit is 2% of 0.63 V (12.6 mV) on each rail. The power splits as follows (run R12, sign-off power report and its instance table).

.. list-table::
   :header-rows: 1

   * - Part
     - Power at SS (mW)
     - Basis
   * - Standard cells
     - 35.2 (internal 23.8, switching 10.0, leakage 1.3)
     - SS cell libraries, extracted wires, workload activity
   * - SRAMs, their own views
     - 99.9 (32 sample buffers 62.3, 8 power memories 30.1, 2 reference memories 7.5)
     - estimate, abstract typical-only views
   * - SRAMs, the specification's macro powers
     - 89.0 (2.0 mW for each 256x64 at 675 MHz, 2.5 mW for each 256x32 and 128x64 at 1.35 GHz)
     - estimate, added by the analysis
   * - Total
     - 224.1
     -

The SRAM parts, 188.9 mW or 84% of the total, are estimates from abstract models, and so are the drop figures that rest on them. The SRAM views have no SS corner, so that part is the typical figure even in the SS run. The power memories have a grid of their own with M7 straps every 2.7 um (Layout flow, section Power grid), which carries their current from M6 to the M8 mesh.

The drop analysis feeds each rail at flip-chip bumps assumed on a 50 um pitch for each rail, each over a 16 x 16 um footprint of M9 straps, with a feed point every 2 um along every M9 strap of the rail under a footprint.

Bump alignment
~~~~~~~~~~~~~~

At the plan's alignment, counted from the block's south-west corner, the VDD bumps are centred at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um, which gives 28 VDD bumps (684 feed points) and 24 VSS bumps (576 feed points). Two VDD bumps and one VSS bump of this map lie over the PLL keep-out, and one more VSS bump straddles its south boundary. Because the chip's bump plan over the block is not fixed, the same map was also analysed moved by half a pitch and without the bumps over the keep-out, each in a sign-off run of its own with the power and drop checks alone on the R12 layout (``make ir-alignments``).

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD, VSS bumps
     - VDD drop
     - VSS drop
     - Worst point
   * - the plan's alignment (run R12, whole sign-off run)
     - 28, 24
     - 1.27% (8.0 mV)
     - 1.64% (10.4 mV)
     - reference memory 0 (VDD), sample buffer 0 of stream group 0 (VSS)
   * - moved 25 um in x
     - 24, 28
     - 1.77% (11.2 mV)
     - 1.20% (7.6 mV)
     - power memory 7 (VDD)
   * - moved 25 um in y
     - 28, 24
     - 1.36% (8.6 mV)
     - 1.79% (11.3 mV)
     - power memory 7 (VSS)
   * - moved 25 um in x and y
     - 24, 28
     - 1.65% (10.4 mV)
     - 1.41% (8.9 mV)
     - reference memory 0 (VDD)
   * - the plan's alignment without the bumps over the keep-out
     - 26, 22
     - 1.27% (8.0 mV)
     - 1.65% (10.4 mV)
     - as at the plan's alignment

Every alignment studied meets the 2% limit on both rails, with 1.3 mV left at the worst (VSS, map moved in y). The bumps over the keep-out carry almost none of the block's current, so the chip may give them to the PLL. Other bump pitches and bumps off the 50 um grid of these alignments have not been analysed. The chip's bump plan over the block must therefore place the bumps of each rail on a 50 um pitch at one of these alignments, each over a 16 x 16 um footprint of M9 straps.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database and the extraction of the whole sign-off run, without running any layout stage again, and then reads the abstract and both Liberty views back in a session of its own. ``make signoff`` then lists the views in ``nls_views.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How to read it
   * - ``nls_top.odb``, ``nls_top.def``
     - the routed database, in the layout tool's own format and as DEF
     - for the chip's own checks of the block's layout
   * - ``nls_top.gds``
     - the final layout with the cell layouts merged
     - The 42 SRAMs are empty cells, because the kit has no SRAM layout.
   * - ``nls_top.lef``
     - the abstract, with size, pins, M9 supply pins and obstructions
     - Signal pins are on M4 (west and east) and M5 (north and south). The keep-out is open below M6, as given under PLL keep-out.
   * - ``nls_top_ss.lib``, ``nls_top_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
     - Each is written in a session that loads only its own corner, from that corner's functional constraints and extraction, and each must be read only in that corner's analysis, one corner per session or scene. All four models name the cell ``nls_top``. The caveats below apply.
   * - ``nls_top_shift_ss.lib``, ``nls_top_shift_ff.lib``
     - timing models of the shift mode at SS and FF, with every arc on ``tck``
     - for the chip's shift mode, one corner per session or scene like the functional models
   * - ``nls_top.v``
     - the final netlist, without taps, fill and decap cells
     - for flat timing and gate-level simulation, which also needs models of the three SRAM macros
   * - ``nls_top_ss.spef``, ``nls_top_ff.spef``
     - the sign-off run's extraction, one file for each corner
     - The sign-off extracts once for all corners with one set of RC rules, so the two files are the same extraction and byte-identical (the same SHA-256 in run R12's list, and 106.0 pF of wire at each corner in its corners check). Each is read with the netlist in its own corner's analysis.
   * - ``nls_func_ss.sdc``, ``nls_func_ff.sdc``, ``nls_shift_ss.sdc``, ``nls_shift_ff.sdc``
     - each mode's constraints for each corner, with the reference register of every port budget named in the file
     - for flat timing with the netlist and the SPEF of the same corner. They read no other file. They name the block's internal pins and define the clocks on its ports, so a chip analysis reads them scoped to the instance.
   * - ``nls_crossings.rst``
     - the table of crossings between CORE, D2 and D4, with their slacks
     - for reference
   * - ``nls_clocks.txt``
     - the clock report of the final layout on the sign-off run's extraction, SS and then FF: arrival and skew of each clock at its register and SRAM clock pins, the spread across CORE, D2 and D4, and each forwarded pin against the mean of its port registers
     - for the chip's clock tree and latency checks, on the same extraction as the timing views (see Insertion delay). The chip trial compares its latencies with it.
   * - ``nls_views.txt``
     - the list of the views with their sizes in bytes, their SHA-256 sums and the commit they were built from, marked if tracked files had changed
     - for checking a delivery. Run R12's list was written at commit b88901f, before the clock report joined the hand-off, so it names the other 16 views. ``nls_clocks.txt`` was added at commit b7e2b5e from the same database and extraction, and the list that ``make signoff`` now writes names it as well.

The 1.45 GHz grade's views have the same names and are written into ``build/handoff-fast`` by ``make handoff-fast``, from the grade's own constraints and sign-off extraction. Its abstract must keep release 1.0's size and every pin at the same place on the same layer, to let the chip take either grade without a new floorplan. ``make lef-compare-fast`` checks this.

Timing model caveats
~~~~~~~~~~~~~~~~~~~~

- Each model describes one mode. In the functional models ``tck`` has no arcs, and in the shift models ``clk_core`` and ``hclk`` have none. ``scan_mode`` and ``scan_en`` have no arcs in either, because both modes hold them by case analysis.
- The shift models count the ``scan_in`` setup and hold arcs from the ``tck`` pin, so their hold arcs carry the block's TCK insertion. The chip covers them by clocking its scan registers at the block's mean TCK arrival, as given under What the chip's clock tree balances.
- The forwarded clocks are combinational arcs from ``clk_core`` to ``clk_d2_out`` and ``clk_d4_out``. The models carry no generated clocks, so the chip must define them on the instance pins with the edges of the block's constraints (``-edges {1 2 5}`` and ``-edges {1 2 9}`` of the clock at ``clk_core``).
- The D2 and D4 port registers appear as registers on ``clk_core``. Without the multicycle paths below, the ingress inputs are checked at the next CORE edge instead of the next D2 edge, and the correction outputs are taken as launched on every CORE edge.
- Exceptions written with ``-to`` or ``-through`` are left out, and those paths appear as ordinary arcs, so the model is tighter than the flat timing there. A hold false path written with ``-from`` a port alone removes that port's hold arcs, so ``rst_n`` and ``scan_in`` have no hold arc.
- The delay arcs (clock to output, ``clk_core`` to the forwarded clocks, and the clock-tree paths) carry no derate, while the setup and hold arcs carry the block's own. The chip's own derates are therefore what covers variation inside the block on the delay arcs. With the block's derates (0.95 and 1.05) on the whole chip, the chip trial of run R12 reproduced the clock report's forwarded-clock latencies within 1.6 ps.
- Every delay arc appears twice, with the early times in the group that has an ``sdf_cond`` and the late times in the other.
- Each output pin, the forwarded clocks included, carries the capacitance of the block's wire from its output buffer to the pin, and the output tables start at that load. The block's budgets and clock report assume 5 fF outside the pin, the chip's own input pins included, so the chip's wire and pins on each block output must stay within 5 fF. A chip analysis keeps the model's pin capacitance on the net and does not take it off those 5 fF.
- The SRAM arcs inside the block come from typical-only views with a 10% derate.

Exceptions that the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table lists every ``set_max_delay``, ``set_false_path`` and ``set_multicycle_path`` of the two modes' constraints that uses ``-to`` or ``-through``, and what the chip top applies in its place. ``u_nls`` stands for the instance, and CLK_CORE and HCLK for the chip's names of the clocks at ``clk_core`` and ``hclk``. Neither mode has a multicycle path.

.. list-table::
   :header-rows: 1

   * - Mode
     - Block constraint
     - Path
     - In the chip's place
   * - func
     - ``set_max_delay -ignore_clock_latency 10000 -to`` ``scan_out[*]``, and ``set_false_path -hold -to`` ``scan_out[*]``
     - last flop of each chain to its port
     - ``set_max_delay -ignore_clock_latency 10000 -through [get_pins u_nls/scan_out[*]]`` and ``set_false_path -hold -through [get_pins u_nls/scan_out[*]]``
   * - func
     - ``set_max_delay -ignore_clock_latency 740.741 -from rst_n -to`` ``u_clkrst.u_core_reset_sync.u_stage1/D``
     - ``rst_n`` into its synchronizer
     - ``set_max_delay -ignore_clock_latency [expr {740.741 - 337.2}] -to [get_pins u_nls/rst_n]`` at SS, with ``241.6`` in place of ``337.2`` at FF (tightened as given below). The model has no hold arc on ``rst_n``.
   * - func
     - ``set_max_delay -ignore_clock_latency 2500 -from hresetn -to`` ``u_ahb.u_regs.u_host_reset_sync.u_stage1/D``, and ``set_false_path -hold`` on the same path
     - ``hresetn`` into the CORE side's synchronizer
     - ``set_max_delay -ignore_clock_latency [expr {2500 - 337.2}] -through [get_pins u_nls/hresetn] -to [get_clocks CLK_CORE]`` at SS, with ``241.6`` at FF (tightened as given below), and ``set_false_path -hold -through [get_pins u_nls/hresetn] -to [get_clocks CLK_CORE]``. The HCLK arcs of ``hresetn`` stay as they are.
   * - func
     - ``set_max_delay -ignore_clock_latency 2500 -from`` the held read data and error ``-to [get_clocks HCLK]``, and ``set_false_path -hold`` on the same paths
     - read data held through the handshake to ``ahb_hrdata``
     - ``set_max_delay -ignore_clock_latency 2500 -from [get_clocks CLK_CORE] -through [get_pins u_nls/ahb_hrdata[*]] -to [get_clocks HCLK]`` and the matching ``set_false_path -hold``
   * - func
     - ``set_max_delay -ignore_clock_latency 740.741 -to`` the request synchronizer, and ``set_false_path -hold`` on it
     - inside the block, HCLK to CORE
     - nothing
   * - func
     - ``set_max_delay -ignore_clock_latency 740.741 -to`` the acknowledge, CORE reset, busy and interrupt synchronizers, and ``set_false_path -hold`` on them
     - inside the block, CORE to HCLK
     - nothing
   * - func
     - ``set_max_delay -ignore_clock_latency 1481.482 -from`` the held address and write data ``-to [get_clocks CLK_CORE]``, and ``set_false_path -hold`` on them
     - inside the block, HCLK to CORE
     - nothing
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000 -to`` the functional outputs, and ``set_false_path -hold -to`` them
     - ``corr_*``, ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp`` and ``ahb_irq``, which change at TCK edges while the chains shift
     - In the chip's shift mode, ``set_max_delay -ignore_clock_latency 10000 -through`` these pins of ``u_nls`` and ``set_false_path -hold -through`` them
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000 -from rst_n -to`` ``u_clkrst.u_core_reset_sync.u_stage1/D``
     - ``rst_n`` into its synchronizer, which runs on TCK
     - In the chip's shift mode, ``set_max_delay -ignore_clock_latency 10000 -to [get_pins u_nls/rst_n]``. ``scan_mode`` holds the resets inactive during the test.

Two further groups are needed because the models place the D2 and D4 port registers on ``clk_core``. They give the flat relations (launch on a D2 edge, capture at the next D2 edge, and launch at a D4 edge, capture at the next D4 edge) and keep hold at the same edge.

.. code-block:: tcl

   create_generated_clock -name clk_d2_out -source [get_pins u_nls/clk_core] -edges {1 2 5} [get_pins u_nls/clk_d2_out]
   create_generated_clock -name clk_d4_out -source [get_pins u_nls/clk_core] -edges {1 2 9} [get_pins u_nls/clk_d4_out]
   set ingress [get_pins {u_nls/ing_data[*] u_nls/ing_valid[*]}]
   set correction [get_pins {u_nls/corr_word[*] u_nls/corr_valid}]
   set_multicycle_path 2 -setup -end -from [get_clocks clk_d2_out] -through $ingress -to [get_clocks CLK_CORE]
   set_multicycle_path 1 -hold -end -from [get_clocks clk_d2_out] -through $ingress -to [get_clocks CLK_CORE]
   set_multicycle_path 4 -setup -start -from [get_clocks CLK_CORE] -through $correction -to [get_clocks clk_d4_out]
   set_multicycle_path 3 -hold -start -from [get_clocks CLK_CORE] -through $correction -to [get_clocks clk_d4_out]

Two bounds written with ``-from`` alone are not held as written by a model either. In the functional mode the scan inputs carry nothing, and the chip adds a bound of one TCK period through them, tightened as given below: ``set_max_delay -ignore_clock_latency [expr {10000 - 337.2}] -through [get_pins u_nls/scan_in[*]] -to [get_clocks CLK_CORE]`` for ``scan_in[0]`` to ``scan_in[14]``, and ``[expr {10000 - 69.5}]`` ``-to [get_clocks HCLK]`` for ``scan_in[15]``, at SS. In the shift mode the tester holds ``ing_*``, ``hresetn`` and the ``ahb_*`` inputs still, and the chip adds ``set_max_delay -ignore_clock_latency 10000`` through those pins of ``u_nls``.

A model turns each input bound without clock latency into a setup arc on the clock pin that its check relates to, and that arc credits the clock insertion of the capturing register inside the block. The chip's bound at the pin is therefore optimistic by that insertion, and the chip must tighten each such bound by the model's largest insertion at that clock pin, the maximum clock-tree path arc of the pin. This applies to ``rst_n``, to ``hresetn`` into the CORE synchronizer and to the functional ``scan_in``. The checks of ``rst_n``, of ``hresetn`` into the CORE synchronizer and of ``scan_in[0]`` to ``scan_in[14]`` relate to ``clk_core``, and that of ``scan_in[15]``, whose chain starts at a fabric register, relates to ``hclk``. The arc depends on the clock's slew at the pin, and on the views of run R12 at the chip trial's slew it reads as follows.

.. list-table::
   :header-rows: 1

   * - Bound
     - Block's bound (ps)
     - Clock pin of the check
     - Model's largest insertion, SS, FF (ps)
     - Chip's bound, SS, FF (ps)
   * - ``rst_n`` into its synchronizer
     - 740.741
     - ``clk_core``
     - 337.2, 241.6
     - 403.5, 499.1
   * - ``hresetn`` into the CORE synchronizer
     - 2,500
     - ``clk_core``
     - 337.2, 241.6
     - 2,162.8, 2,258.4
   * - ``scan_in[0]`` to ``scan_in[14]``, functional mode
     - 10,000
     - ``clk_core``
     - 337.2, 241.6
     - 9,662.8, 9,758.4
   * - ``scan_in[15]``, functional mode
     - 10,000
     - ``hclk``
     - 69.5, 42.4
     - 9,930.5, 9,957.6

A chip whose clock reaches these pins with another slew reads the arc at that slew. The output bounds without clock latency (the functional ``scan_out`` and the held ``ahb_hrdata`` and ``ahb_hresp``) become clock-to-output arcs that include the launching register's insertion, which makes the chip pessimistic by up to that insertion and needs no correction. The shift mode's bounds on ``rst_n`` and on the held inputs are of the same kind as the functional input bounds and relate to ``tck``, but the chip trial leaves those ports untimed in the shift mode, so no tightened figure is given for them.

The chip-level trial below times the models with these stand-ins against the block's own timing.

Scan
----

Sixteen chains of mux-D scan flops run from ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain, so no lock-up latch is needed. The synchronizer stages are in no chain. The table is from run R12's own scan check on the final netlist, which shifted a pseudo-random stream through every chain and got it back after exactly its length.

.. list-table::
   :header-rows: 1

   * - Chain ``i``
     - Domain (clock of its flops)
     - Length (flops)
     - Output against input
   * - 0
     - CLK_CORE
     - 814
     - same
   * - 1 to 11
     - CLK_CORE
     - 815 each
     - inverted
   * - 12
     - CLK_D2
     - 1,122
     - same
   * - 13
     - CLK_D2
     - 1,123
     - inverted
   * - 14
     - CLK_D4
     - 1,246
     - same
   * - 15
     - HCLK
     - 75
     - inverted

The chains hold 13,345 flops. The scan flops have only an inverted output, so a chain returns its input inverted when it holds an odd number of flops and inverters.

Test sequence
~~~~~~~~~~~~~

``scan_mode`` is held at 1 for the whole test. It selects ``tck`` at both clock multiplexers, opens the divider gates and holds both resets inactive, so ``clk_core``, ``hclk``, ``rst_n`` and ``hresetn`` have no effect. It changes only while ``tck`` is stopped. ``scan_en`` at 1 selects shift, and a load takes 1,246 ``tck`` cycles, the longest chain, or 12.46 us at 100 MHz. ``scan_en`` at 0 gives the capture cycle, and the next load unloads the captured state. Neither ``scan_en`` nor the capture cycle is timed by the block's constraints, because both modes hold ``scan_en`` and ``scan_mode`` by case analysis, so the tester changes ``scan_en`` while ``tck`` is low. ``scan_en`` reaches the flops through a buffer tree. Both resets are applied after the test, before functional use.

Shift-mode constraints
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - TCK
     - 10,000 ps, setup uncertainty 300 ps, hold uncertainty 8 ps
   * - ``scan_in`` input delay
     - 0 to 4,000 ps from the mean TCK arrival at the block's registers
   * - ``scan_out`` output delay
     - 0 to 4,000 ps from the same reference
   * - Mean TCK arrival (run R12)
     - 441.0 ps at SS, 290.8 ps at FF after the ``tck`` pin
   * - Functional inputs
     - held still by the tester, so bounded to one TCK period without a hold check
   * - Functional outputs
     - change at TCK edges, bounded to one TCK period without a hold check
   * - Forwarded clocks
     - follow TCK, high for 50.2% to 50.4% of the period at a 50% TCK (own check on the R12 layout, sign-off extraction)
   * - Slack (run R12)
     - setup +5,146.0 ps at SS, hold +31.3 ps at SS and +13.4 ps at FF

Chip-level trial
----------------

``make chip-trial``, a step of ``make signoff``, places the hand-off views in a small chip of the project's own and checks that they tell the chip what the block assumes (Own checks, section Chip trial of the hand-off views). The chip holds ``nls_top`` as a black box and one ASAP7 register for every port bit, clocked by ``clk_d2_out``, ``clk_d4_out``, ``hclk``, ``tck`` or ``clk_core`` as the port's budget requires, with every input driven through a BUFx4. Its constraints carry stand-ins for what the models leave out, like those above. A layout step reads the technology LEF and the abstract and checks the pins, the supply pins and the obstructions. The timing step runs the chip with the Liberty views, and the block with its netlist, SPEF and stand-alone constraints, at SS and FF in both modes, and compares the worst setup and hold path of each port group at the block's budget. It also compares the clock latencies at the block's clock pins with ``nls_clocks.txt``.

A port group passes when the chip's slack at the budget and the block's own slack are both at least 0, and the chip is at most 5 ps more optimistic than the block. The chip may be more pessimistic by the pessimism the model adds plus 5 ps. That pessimism is the block's largest clock reconvergence credit on the group's paths for ports with a reference edge, the model's largest insertion less its smallest early insertion times the early derate for the tightened input bounds, and the model's largest insertion times the late derate for the output bounds without clock latency. Latencies must agree within 5 ps.

In run R12 itself the trial failed on six rows. Three came from the trial's own arithmetic and chip constraints, and the ``clk_core`` latency at SS came from comparing the views with a clock report on the layout flow's extraction. With those corrected and the hand-off's clock report on the sign-off's extraction (run record R12), the trial on the views of run R12 passed every row at both modes and both corners, and each of its bad inputs failed with its own line. The table gives the difference of each port group, the chip's slack at the budget less the block's slack, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, port group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Pessimism allowed, SS, FF
   * - func, ingress
     - -27.9
     - -36.8
     - -16.4
     - -26.0
     - 44.9, 30.8
   * - func, correction
     - -34.0
     - -39.4
     - -20.7
     - -23.7
     - 43.2, 27.9
   * - func, AHB inputs
     - +0.8
     - -1.3
     - +0.4
     - -0.6
     - 5.0, 5.0
   * - func, AHB outputs
     - -9.0
     - -7.0
     - -7.3
     - -6.3
     - 12.6, 11.6
   * - func, AHB outputs from CORE
     - -326.1
     - none
     - -206.6
     - none
     - 359.1, 258.7
   * - func, ``hresetn``
     - +0.6
     - -1.2
     - +0.3
     - -0.5
     - 5.0, 5.0
   * - func, ``hresetn`` into CORE
     - -51.4
     - none
     - -60.5
     - none
     - 82.6, 78.5
   * - func, ``rst_n``
     - -44.8
     - none
     - -61.7
     - none
     - 82.6, 78.5
   * - func, ``scan_in``
     - -34.7
     - none
     - -52.7
     - none
     - 82.6, 78.5
   * - func, ``scan_out``
     - -323.1
     - none
     - -220.4
     - none
     - 359.1, 258.7
   * - shift, ``scan_in``
     - +1.0
     - +1.2
     - +0.5
     - -0.7
     - 5.0, 5.0
   * - shift, ``scan_out``
     - -19.0
     - -12.6
     - -16.8
     - -9.3
     - 47.3, 40.8

A negative difference means the chip is more pessimistic than the block, and the last column includes the 5 ps. The groups marked none have no hold check. The slacks of the chip as built, with its own registers and wires, are not judged. ``ahb_htrans[0]`` has no timed path in the block either and is only noted.

The latencies are late arrivals. At ``clk_core`` and ``hclk`` the chip's latency includes the model's clock-tree path, which carries no derate, so the report's figure is its largest insertion behind that pin divided by the late derate of 1.05 (CLK_D2's 356.0 ps at SS gives 339.0 ps). At the forwarded pins the chip derates the model's arcs and the report's pin arrival is taken as given.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin
     - Chip (ps)
     - Clock report (ps)
     - Difference (ps)
   * - SS
     - ``clk_core``
     - 340.5
     - 339.0
     - +1.5
   * - SS
     - ``hclk``
     - 72.2
     - 70.9
     - +1.4
   * - SS
     - ``clk_d2_out``
     - 331.9
     - 330.3
     - +1.6
   * - SS
     - ``clk_d4_out``
     - 347.2
     - 345.6
     - +1.6
   * - FF
     - ``clk_core``
     - 243.2
     - 242.6
     - +0.7
   * - FF
     - ``hclk``
     - 43.7
     - 43.0
     - +0.7
   * - FF
     - ``clk_d2_out``
     - 220.2
     - 219.4
     - +0.8
   * - FF
     - ``clk_d4_out``
     - 217.9
     - 217.1
     - +0.8

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with one scripted change, the HOLD ECO. It adds HOLD, bit 1 of LOOP_CTRL (address 0x140), which lets the joint loop keep measuring while the timing controller receives no corrections. While HOLD is 1 every loop update proceeds, but ``corr_valid`` stays 0 and ``corr_word`` keeps the last word sent. The interface specification (section Hold) gives the behaviour and the band in ``clk_d4_out`` cycles around the end of a LOOP_CTRL write within which either value of HOLD may govern an update. HOLD reads back, is cleared by the CORE group reset and is kept over a loop reset. Bit 0, the loop enable, is unchanged, and software that never sets bit 1 sees release 1.0's behaviour. Note that a write of all ones to LOOP_CTRL now sets HOLD and reads back 3.

No port, pin, pin shape, pin order, outline, placement of a release 1.0 cell or wire on M8 and M9 changed (sign-off ``frozen`` of the HOLD ECO against release 1.0's DEF). The change adds 23 cells beside their loads in the south-east of the die near the AHB registers and the joint loop, and routes 66 nets again (run record R15). The HOLD register is a scan flop on the CORE clock and lengthens scan chain 6 from 815 to 816 flops, which the scan-shift simulation of the HOLD ECO's netlist shifts through.

.. figure:: images/nls_hold_eco.png

   The HOLD ECO's region, with its 23 new cells filled red over the routed metal (``make image-hold``, run R23).

Figures that moved
~~~~~~~~~~~~~~~~~~

The other figures of these notes come from release 1.0's layout and hold for release 1.1. In run R16 the block's worst setup slack (+46.4 ps) and worst hold slack (+13.4 ps over both modes and SS, TT and FF) are those of release 1.0, and so are the sign-off's power (224.12 mW) and drop (1.64% on VSS). The hand-off's clock report counts one more CLK_CORE register (9,796), and the latest CLK_D4 register moves from 347.9 to 348.1 ps at SS, with its skew from 11.5 to 11.7 ps. The crossing table's CORE-to-D4 row gains the 57 paths from the HOLD register, which give that row's worst setup slack at SS (+180.8 ps against +403.8). The slack at the endpoints that the change touches, on each layout's sign-off extraction, is in ps (``make changed-paths``):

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
   * - bit 1 of the AHB read data
     - +159.4
     - +127.8
     - +36.1
     - +51.7
   * - HOLD register
     - none
     - +358.4
     - none
     - +60.5

``corr_valid`` and the 56 ``corr_word`` registers now take HOLD from a CORE register in one CORE cycle. Their timing at the ``corr_*`` ports is unchanged, because the ports' budgets count from ``clk_d4_out`` and the registers did not move.

Equivalence
~~~~~~~~~~~

Release 1.1's gate-level reference is release 1.0's synthesized netlist, taken at its released checksum, with the HOLD change applied by the same script that edits the layout (``make hold-reference``). The sign-off's ``equiv`` proves the layout's netlist equal to that reference, which shows that scan, the clock tree, repair and the ECO's own placement and routing kept its function. The change itself is proved against the patched RTL by the project's own check (``make eqcheck-hold``), which compares the reference with the patched RTL with the joint loop's sums ``next_t``, ``next_f`` and ``next_d`` as free inputs on both sides, and relies on release 1.0's completed proof for the logic of those sums, which the patch does not touch (run record R18). The sign-off's ``rtl`` check proves HOLD, ``corr_valid`` and bit 1 of the read data directly, and leaves the 56 ``corr_word`` bits to random cycles (run record R22).

DRC
~~~

The sign-off's DRC deck judges 150 of the die's 748 windows of about 10 um a run, drawn by its seed with a strong preference for windows dense with layout. Thirty seeds reach 531 windows of release 1.0's layout, and the other 217 (151 over the SRAMs, 25 in the PLL keep-out, 19 with fill cells only, 3 with routing only and 19 with few logic cells) were drawn by none of them and were not judged. On release 1.0's GDS (``7f0399bb...``) the decks of all 30 seeds judged every one of the 531 windows, with no judged marker (run records R19 and R28). Release 1.1's GDS (``907f9caf...``) differs from release 1.0's in 24 windows, where the HOLD ECO placed a cell, moved a filler or rerouted a net. The decks of seeds 0, 4 and 5 judged the 22 of them that any seed draws, with no judged marker; windows 27_1 and 30_2, changed only by rerouted wires, were drawn by no seed and not judged. Release 1.1's other 509 reachable windows equal release 1.0's and carry its judgement. ``runs/drc_coverage_nls.csv`` and ``runs/drc_coverage_nls_hold.csv`` give each window with the draws that judged it.

Views
~~~~~

``make signoff`` writes release 1.1's views into ``build/handoff-hold`` with the same file names as release 1.0's in ``build/handoff`` and its own list of sizes, checksums and commit (``nls_views.txt``). In run R16 the abstract ``nls_top.lef`` and the stand-alone constraints of the functional mode at SS and FF and of the shift mode at SS are byte for byte release 1.0's. The shift mode's FF copy names another reference register for the ``tck`` ports. The database, DEF, GDS, netlist, SPEF, the four Liberty views, the clock report and the crossing table change with the new cells and wires, and release 1.1's replace release 1.0's of the same name. The chip-level trial passed on both sets of views in run R16. A chip top that has integrated release 1.0 replaces the views and needs no other change.

1.45 GHz grade
--------------

The grade ``nls_fast`` is release 1.1's function, HOLD included, laid out afresh for a chip whose PLL runs the block at 1.45 GHz. It drops into the same slot: outline, PLL keep-out, pin sides, every pin's place, layer and shape, pin order, bumps and register map are release 1.0's, so a chip top that has integrated release 1.1 changes no floorplan, routing or software. Its own sign-off (``signoff/nls_fast.toml``) keeps release 1.0's ports, pins, pin order and outline as frozen items, and ``make lef-compare-fast`` compares its abstract with release 1.0's pin by pin.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade
   * - CLK_CORE, CLK_D2 and ``clk_d2_out``, CLK_D4 and ``clk_d4_out``
     - 740.741, 1,481.5, 2,963.0 ps
     - 689.655, 1,379.3, 2,758.6 ps
   * - Setup uncertainty, CORE, D2, D4
     - 22.2, 44.4, 88.9 ps
     - 20.69, 41.38, 82.76 ps
   * - Constraint files
     - ``constraints/nls_func.sdc``, ``nls_shift.sdc``
     - ``constraints/nls_fast_func.sdc``, ``nls_fast_shift.sdc``
   * - Insertion CORE, D2, D4, HCLK at SS (own check on the sign-off extraction, run R30)
     - 350.8, 356.0, 348.1, 74.4 ps
     - 340.6, 339.5, 314.5, 74.3 ps
   * - Workload power at SS, with the scaled macro powers
     - 224.1 mW
     - 237.4 mW (runs R24, R25)
   * - Static drop, VDD and VSS, the plan's bump alignment
     - 1.27%, 1.64%
     - 1.36%, 1.76%
   * - Static drop with the bumps moved by half a pitch, worst
     - 1.79%
     - 1.91% (VSS, moved in y; run R25)

HCLK, TCK, the port budgets in ps (ingress 590, AHB 1,375 in and 1,250 out, correction 1,480, scan 4 ns) and the chip-side constraints of the section on exceptions are the same. The views have release 1.0's names and are written into ``build/handoff-fast`` by ``make handoff-fast`` from the grade's own constraints and sign-off extraction, each Liberty view in a session with its corner alone. The grade's Liberty, netlist, SPEF, DEF and GDS replace release 1.1's; the LEF abstract has the same size and pins. The HOLD band is restated for the grade in the interface specification (4.7 to 1.7 ``clk_d4_out`` cycles), and ``make hold-band-fast`` places it on the grade's layout.

The grade's crossings between CORE, D2 and D4, with their slacks at SS and FF on its sign-off extraction, are tabled in ``doc/crossings_fast.rst``, which ``make signoff-own-fast`` writes beside release 1.0's table. Its placement is drawn by ``make image-fast``.

.. figure:: images/nls_fast_placement.png

   Placement of ``nls_fast`` by unit on the layout of run R29, with the SRAMs and the PLL keep-out.

The grade's sign-off ``equiv`` proves its layout netlist against its own synthesized netlist, and the project's ``make eqcheck-fast`` proves the layout netlist against release 1.1's patched RTL at every register and output, with ``scan_en`` held low (run record R27). The grade's views of runs R26 and R29 come from the same layout as run R25's (final DEF ``2f79bf44...``, GDS ``dd36153a...``); run R29 also ran ``make eqcheck-fast`` within ``make signoff``, and it ended equivalent.

DRC on the grade's layout draws other windows than on release 1.0's, so it has window lists of its own: 30 seeds reach 530 windows, and 218 of the same sparse kinds are drawn by none. The decks of all 30 seeds judged every one of the 530 with no judged marker, on the grade's GDS (``dd36153a...``); the 218 that no seed drew were not judged (run record R28, ``runs/drc_coverage_nls_fast.csv``).

Compact derivative
------------------

The compact derivative ``nls_compact`` is release 1.1's function, HOLD included, at the specification's clocks, laid out afresh for a cost-reduced chip in a smaller outline. Its function, register map, clocks, modes, port budgets and constraint files (``constraints/nls_func.sdc`` and ``nls_shift.sdc``) are release 1.1's, and so are the ports, the edge of every pin, the order of the pins on each edge and the keep-out rule, a quarter of the width by 30% of the height in the northwest corner with CLK_CORE at its east boundary. Its own sign-off (``signoff/nls_compact.toml``) holds ports and pin order to release 1.0's as frozen items. The chip floorplans the block anew, because the outline, the pins' places and the bumps over it change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Compact derivative
   * - Outline (die area)
     - 338.688 x 211.680 um (71,693 um2)
     - 321.408 x 200.880 um (64,564 um2)
   * - PLL keep-out
     - 84.672 x 63.504 um
     - 80.352 x 60.264 um
   * - ``clk_core`` and ``rst_n``, north edge
     - 85.69 and 87.66 um
     - 81.32 and 83.20 um
   * - Ingress and ``clk_d2_out``, west edge (133 pins, M4)
     - 90.25 to 144.11 um
     - 90.25 to 136.57 um
   * - Correction and ``clk_d4_out``, east edge (58 pins, M4)
     - 26.41 to 31.88 um
     - 24.54 to 30.01 um
   * - AHB and scan, south edge (128 pins, M5)
     - 196.33 to 332.36 um
     - 196.28 to 258.35 um
   * - Bumps of VDD and VSS over the block, the plan's alignment
     - 28 and 24
     - 24 and 18 (18 and 24 with the bumps moved in y)
   * - Workload power at SS, and over the die (run R44)
     - 221.8 mW, 3.1 W/mm2
     - 222.1 mW, 3.4 W/mm2
   * - Static drop, VDD and VSS, the plan's alignment (run R44)
     - 1.27%, 1.65%
     - 1.28%, 1.66%
   * - Static drop with the bumps moved by half a pitch, worst
     - 1.78% (VSS, moved in y; release 1.0's layout, run R41)
     - 1.69% (VDD, moved in x and y; run R44)
   * - Insertion CORE, D2, D4, HCLK at SS (own check on the sign-off extraction; run R44)
     - 344.3, 358.8, 334.3, 93.1 ps
     - 354.0, 384.6, 332.0, 99.5 ps

The abstract is written by ``make handoff-compact`` into ``build/handoff-compact`` with release 1.0's file names, from the derivative's layout and sign-off extraction, with its list of sizes and checksums, and ``make chip-trial-compact`` runs the chip-level trial on it. In run R33 the trial's layout step passed at the new size and its timing missed once, on the shift-mode ``scan_in`` setup at SS; run R34 traced that to the trial comparing the chip's falling edge with the block's rising one, and with both edges kept the trial passed on the same views (+1.0 ps). The derivative's crossings between CORE, D2 and D4, with their slacks at SS and FF on its sign-off extraction, are tabled in ``doc/crossings_compact.rst``, and ``make eqcheck-compact`` proves its layout netlist against release 1.1's patched RTL. The derivative's placement is drawn by ``make image-compact``, and run records R32 and R33 give the trials, the closure and the sign-off.

.. figure:: images/nls_compact_placement.png

   Placement of ``nls_compact`` by unit on the layout of run R44, with the SRAMs and the PLL keep-out.
