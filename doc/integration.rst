Integration notes
=================

The chip carries one instance of ``nls``, top module ``nls_top``, a flat ASAP7 block of 338.688 x 211.680 um with one supply (VDD, 0.63 V at SS, and VSS). It runs on ``clk_core`` from the chip PLL at 1,350 MHz and on the fabric clock ``hclk`` at 400 MHz, and forwards two divided clocks to the front end and to the timing controller. These notes give what the chip top must provide and what it can rely on. Ports, registers, port budgets and the outcome of every access are in the NLS interface specification.

Every figure names its source. "Run R08" is the whole sign-off of the final layout (the layout of run R07b), including the flow's final report and the hand-off views of that layout. "Own check" is a measurement on that same layout outside the flow and the sign-off, and is not part of the runs record. SRAM figures rest on the kit's abstract, typical-only SRAM views and are estimates.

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

The abstract ``nls_top.lef`` of run R08 places the pins as follows. Positions are pin centres in um from the south-west corner, and every signal pin is 0.024 x 0.084 um.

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

The keep-out holds no cells, no macros and no block wiring below M6. In the R08 layout the block's only wires there are its supply straps on M6, M7, M8 and M9 (own check on the final DEF), and no signal net crosses it. The chip's PLL may use M1 to M5 inside the keep-out. M6 to M9 above it carry the block's power grid and belong to the block.

The abstract that ``make handoff`` writes leaves the keep-out open on every layer below M6 and obstructs M6 to M9 over it. Elsewhere it obstructs every layer over the whole die but for 0.1 um around each signal pin on the pin's layer. The abstract of the R08 views, written before that opening step was added, obstructed the keep-out as well.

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

The counts of clock pins are an own check, and their registers add up to the 13,369 of run R08's sign-off.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the late arrival of a rising edge at the register and SRAM clock pins, counted from the block's clock pin, with the constraints' derates (1.05 on late delays) and extracted wires. The rows of single clocks come from the final report of run R08. The final report counts each SRAM clock pin twice in its mean, which raises the CLK_D2 mean by 0.2 ps at SS and 0.4 ps at FF (326.2 ps and 208.1 ps without). The rows marked own check count every pin once, and the ``tck`` row is timed with the shift-mode constraints.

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
     - 298.8
     - 305.0
     - 313.9
     - 188.2
     - 194.6
     - 223.2
   * - ``clk_core``, CLK_D2
     - 2,279
     - 307.9
     - 326.4
     - 355.0
     - 201.6
     - 208.5
     - 252.0
   * - ``clk_core``, CLK_D4
     - 1,248
     - 306.0
     - 310.8
     - 317.7
     - 191.3
     - 195.0
     - 199.4
   * - ``clk_core``, all three (own check)
     - 13,322
     - 298.8
     - 309.2
     - 355.0
     - 188.2
     - 196.9
     - 252.0
   * - ``hclk``, HCLK
     - 89
     - 76.8
     - 77.5
     - 78.2
     - 45.6
     - 46.3
     - 47.1
   * - ``tck``, every register and SRAM (own check)
     - 13,411
     - 443.9
     - 454.4
     - 500.2
     - 291.7
     - 300.5
     - 355.6

All values are in ps. The early arrivals (0.95 derate) of the ``clk_core`` sinks are 259.1 to 311.1 ps at SS and 164.4 to 221.7 ps at FF, and those of ``hclk`` 64.9 to 65.7 ps and 38.9 to 39.9 ps (own check). The port budgets count from the mean clock arrival at the block's registers, midway between early and late. Run R08's sign-off gives that mean as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS (ps)
     - Mean arrival, FF (ps)
   * - CLK_CORE
     - 286.3
     - 183.6
   * - CLK_D2
     - 305.8
     - 196.1
   * - CLK_D4
     - 292.3
     - 184.3
   * - HCLK
     - 70.6
     - 42.5
   * - TCK (shift mode)
     - 428.7
     - 286.2

The sign-off takes the mean over all registers of the clock. At SS the port registers lie within 3.4 ps (CLK_CORE), 5.9 ps (CLK_D2), 6.9 ps (CLK_D4), 0.7 ps (HCLK) and 9.2 ps (TCK) of it (run R08, clocks check).

Forwarded clocks
~~~~~~~~~~~~~~~~

The front end must launch ``ing_data`` and ``ing_valid`` on the rising edge of ``clk_d2_out``, and the timing controller must capture ``corr_word`` and ``corr_valid`` on the rising edge of ``clk_d4_out``. The block's budgets for these ports count from the rising edge at the block's pin, and the block balances each forwarded pin to the mean clock arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk_d2_out``, SS
     - ``clk_d2_out``, FF
     - ``clk_d4_out``, SS
     - ``clk_d4_out``, FF
     - Source
   * - Latency from the ``clk_core`` pin, rising edge, late (ps)
     - 315.1
     - 201.6
     - 315.3
     - 198.3
     - run R08, final report
   * - The same, early (ps)
     - 274.0
     - 176.2
     - 276.1
     - 174.2
     - own check
   * - Pin minus the mean of its port registers, late (ps)
     - -10.0
     - -6.0
     - +3.4
     - +2.1
     - run R08, final report (132 ingress and 57 correction registers)
   * - High time, late edges (ps)
     - 388.8
     - 381.4
     - 388.1
     - 380.8
     - own check
   * - Duty cycle, late edges
     - 26.2%
     - 25.7%
     - 13.1%
     - 12.9%
     - own check
   * - Duty cycle, early edges
     - 25.8%
     - 25.5%
     - 12.9%
     - 12.7%
     - own check

Each forwarded clock is high for one CORE high phase, 370.4 ps at a 50% ``clk_core``, so its nominal duty is 25% or 12.5%. The figures above assume a 50% duty at the ``clk_core`` pin. The falling edge takes 7 to 18 ps longer through the block than the rising one, which lengthens the high phase, and any duty error of ``clk_core`` passes into it unchanged. Both forwarded clocks stop low while the CORE group is held in reset, 24 CORE cycles after the reset synchronizer asserts, and never run faster than 675 MHz and 337.5 MHz. In the shift mode they follow ``tck``.

What the chip's clock tree balances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chip-side registers
     - Balanced against
     - Block's share (SS, FF)
   * - Fabric registers that drive ``ahb_*`` inputs and ``hresetn`` or take ``ahb_*`` outputs
     - the ``hclk`` pin
     - mean HCLK arrival 70.6 ps, 42.5 ps
   * - Test registers or pads on ``scan_in`` and ``scan_out``, shift mode
     - the ``tck`` pin
     - mean TCK arrival 428.7 ps, 286.2 ps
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
     - ``corr_valid`` is 0 from the 16th CORE cycle after ``rst_n`` falls, and ``corr_word`` is 0. Ingress samples are dropped. AHB accesses to the CORE group get ERROR, and STATUS bit 0 reads 1. The interrupt causes clear. The forwarded clocks stop low 24 CORE cycles after the reset synchronizer asserts. The HCLK registers keep their values.
     - The CORE group leaves reset 17 CORE cycles after the synchronizer releases, and the D2 and D4 logic 4 and 8 cycles after that. Software waits for STATUS bit 0 to read 0 before its first access to a CORE register. The forwarded clocks restart with the same phase after every reset.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - released synchronously to ``hclk``, timed with the AHB input budget (1,375 ps)
     - The AHB master is in reset and sees no response. IRQ_ENABLE clears and any handshake ends. A request that the CORE side took before it saw the reset is completed there, and its write may take effect. The CORE group keeps running, so ``corr_*`` and the ingress are not affected.
     - The slave takes a transfer in the first ``hclk`` cycle after the release.

Neither reset needs the other, and no order between them is required. Each domain sees the other's reset through a two-stage synchronizer, and the interface specification gives the outcome of each reset alone and of both for a transfer in flight. At power-up both are held low with both clocks running, each for at least its minimum length. A ``rst_n`` pulse shorter than 32 CORE cycles still resets every register of the CORE group, but the dividers then keep running and keep their phase. A reference word whose write ended with ERROR because of a CORE group reset must be written again before use.

After both resets, software enables the captures, loads the two reference memories through REF_DATA_LO, REF_DATA_HI and REF_WRITE, selects the active memory and starts a search. It reads the peak list from the result words once IRQ_CAUSE bit 0 is set. For tracking it writes TRACK_CFG and TRACK_ENABLE, sends a track load together with a power clear, and starts rounds.

Power
-----

The block has one supply. Its power pins are the M9 straps of VDD and VSS, 2 um wide on a 6 um pitch for each pair of supplies. Run R08's power check ran at SS, because the sign-off configuration sets the power corner to SS, and its report reads "223.3 mW on the run test=workload,lanes=17, mode func, corner SS". It used the SS cell libraries, the sign-off's own SS extraction, and the activity of the 17-lane workload (90.0 us with ``clk_core`` at 0.74 ns, ``hclk`` at 2.5 ns and ``tck`` at 10 ns, 20,102 nJ in all).

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Workload power, SS (run R08)
     - Current
     - Static drop, worst point (run R08)
   * - VDD
     - 0.63 V
     - 223.3 mW
     - 354 mA
     - 1.29% (8.1 mV), at power memory 3 (292.97, 188.33 um)
   * - VSS
     - 0 V
     - returns the same current
     - 354 mA
     - 1.94% (12.2 mV), at power memory 7 (332.35, 188.71 um)

The drop limit is 2% of 0.63 V (12.6 mV) on each rail. The power splits as follows (run R08, sign-off power report and its instance table).

.. list-table::
   :header-rows: 1

   * - Part
     - Power at SS (mW)
     - Basis
   * - Standard cells
     - 34.3 (internal 23.1, switching 10.0, leakage 1.3)
     - SS cell libraries, extracted wires, workload activity
   * - SRAMs, their own views
     - 99.9 (32 sample buffers 62.3, 8 power memories 30.1, 2 reference memories 7.5)
     - estimate, abstract typical-only views
   * - SRAMs, the specification's macro powers
     - 89.0 (2.0 mW for each 256x64 at 675 MHz, 2.5 mW for each 256x32 and 128x64 at 1.35 GHz)
     - estimate, added by the analysis
   * - Total
     - 223.3
     -

The SRAM parts, 188.9 mW or 85% of the total, are estimates from abstract models, and so are the drop figures that rest on them. The SRAM views have no SS corner, so that part is the typical figure even in the SS run.

The drop analysis feeds each rail at flip-chip bumps assumed on a 50 um pitch for each rail, each over a 16 x 16 um footprint of M9 straps, with a feed point every 2 um along every M9 strap of the rail under a footprint.

Bump alignment
~~~~~~~~~~~~~~

This subsection states the alignment that run R08 analysed. Counted from the block's south-west corner, the VDD bumps are centred at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um, which gives 28 VDD bumps (684 feed points) and 24 VSS bumps (576 feed points). Two VDD bumps and one VSS bump of this map lie over the PLL keep-out, and one more VSS bump straddles its south boundary. The two reference memories straddle the first VSS bump row, 50 um from the south edge. The worst drop, 1.94% on VSS, is at the power memories in the north-east corner and leaves 0.4 mV to the limit.

The drop has been analysed at this alignment only, so the chip's bump plan over the block must give at least this density at this alignment. Bump maps shifted by half a pitch have not been analysed yet.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database and the extraction of the whole sign-off run, without running any layout stage again, and then reads the abstract and both Liberty views back in a session of its own.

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
     - the sign-off run's extraction of each corner
     - Run R08's corners check notes that one set of RC rules serves both corners (104.2 pF of wire at each).
   * - ``nls_func_ss.sdc``, ``nls_func_ff.sdc``, ``nls_shift_ss.sdc``, ``nls_shift_ff.sdc``
     - each mode's constraints for each corner, with the reference register of every port budget named in the file
     - for flat timing with the netlist and the SPEF of the same corner. They read no other file. They name the block's internal pins and define the clocks on its ports, so a chip analysis reads them scoped to the instance.
   * - ``nls_crossings.rst``
     - the table of crossings between CORE, D2 and D4, with their slacks
     - for reference

Timing model caveats
~~~~~~~~~~~~~~~~~~~~

- Each model describes one mode. In the functional models ``tck`` has no arcs, and in the shift models ``clk_core`` and ``hclk`` have none. ``scan_mode`` and ``scan_en`` have no arcs in either, because both modes hold them by case analysis.
- The shift models count the ``scan_in`` setup and hold arcs from the ``tck`` pin, so their hold arcs carry the block's TCK insertion. The chip covers them by clocking its scan registers at the block's mean TCK arrival, as given under What the chip's clock tree balances.
- The forwarded clocks are combinational arcs from ``clk_core`` to ``clk_d2_out`` and ``clk_d4_out``. The models carry no generated clocks, so the chip must define them on the instance pins with the edges of the block's constraints (``-edges {1 2 5}`` and ``-edges {1 2 9}`` of the clock at ``clk_core``).
- The D2 and D4 port registers appear as registers on ``clk_core``. Without the multicycle paths below, the ingress inputs are checked at the next CORE edge instead of the next D2 edge, and the correction outputs are taken as launched on every CORE edge.
- Exceptions written with ``-to`` or ``-through`` are left out, and those paths appear as ordinary arcs, so the model is tighter than the flat timing there. A hold false path written with ``-from`` a port alone removes that port's hold arcs, so ``rst_n`` and ``scan_in`` have no hold arc.
- The delay arcs (clock to output, ``clk_core`` to the forwarded clocks, and the clock-tree paths) carry no derate. The R08 layout modelled without the constraints' derate lines gives the same delay arcs, while its setup, hold, minimum-period and pulse-width arcs change (own check). The chip's own derates are therefore what covers variation inside the block on the delay arcs.
- Every delay arc appears twice, with the early times in the group that has an ``sdf_cond`` and the late times in the other.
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
     - ``set_max_delay -ignore_clock_latency 740.741 -to [get_pins u_nls/rst_n]``. The model has no hold arc on ``rst_n``.
   * - func
     - ``set_max_delay -ignore_clock_latency 2500 -from hresetn -to`` ``u_ahb.u_regs.u_host_reset_sync.u_stage1/D``, and ``set_false_path -hold`` on the same path
     - ``hresetn`` into the CORE side's synchronizer
     - ``set_max_delay -ignore_clock_latency 2500 -through [get_pins u_nls/hresetn] -to [get_clocks CLK_CORE]`` and ``set_false_path -hold -through [get_pins u_nls/hresetn] -to [get_clocks CLK_CORE]``. The HCLK arcs of ``hresetn`` stay as they are.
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

Two bounds written with ``-from`` alone cannot be held by a model either. In the functional mode the scan inputs carry nothing, and the chip adds ``set_max_delay -ignore_clock_latency 10000 -through [get_pins u_nls/scan_in[*]]``. In the shift mode the tester holds ``ing_*``, ``hresetn`` and the ``ahb_*`` inputs still, and the chip adds the same bound through those pins of ``u_nls``.

Each functional model was timed alone in a bare wrapper, with the interface specification's budgets at its ports (own check on the views of the R08 layout). With the stand-ins above, the ingress, correction, ``rst_n``, ``hresetn`` and ``ahb_hrdata`` paths met setup and hold at SS and FF. Without them, the ingress (-42.7 ps), correction, ``hresetn`` and ``ahb_hrdata`` paths failed setup at SS.

Scan
----

Sixteen chains of mux-D scan flops run from ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain, so no lock-up latch is needed. The synchronizer stages are in no chain. The table is from the own scan check on the R08 final netlist, which shifted a pseudo-random stream through every chain and got it back after exactly its length.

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
   * - Mean TCK arrival (run R08)
     - 428.7 ps at SS, 286.2 ps at FF after the ``tck`` pin
   * - Functional inputs
     - held still by the tester, so bounded to one TCK period without a hold check
   * - Functional outputs
     - change at TCK edges, bounded to one TCK period without a hold check
   * - Forwarded clocks
     - follow TCK, high for 50.2% to 50.3% of the period at a 50% TCK (own check)
   * - Slack (run R08)
     - setup +5,092.5 ps at SS, hold +30.7 ps at SS and +13.2 ps at FF

Chip-level trial
----------------

A trial of the hand-off views at a chip top runs in ``make signoff``, as its ``chip-trial`` step. Its figures will be added here.
