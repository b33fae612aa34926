Integration notes
=================

The chip carries one instance of ``nls``. These notes give what the chip top must provide and what it can rely on. Ports, registers and port budgets are in the interface specification.

Clocks
------

``clk_core`` comes from the chip PLL at 1,350 MHz and enters on the north edge at the east boundary of the PLL keep-out. ``hclk`` is the fabric clock at 400 MHz and is asynchronous to ``clk_core``. ``tck`` is used only with ``scan_mode`` at 1.

The front end must launch ``ing_data`` and ``ing_valid`` on the rising edge of ``clk_d2_out`` and the timing controller must capture ``corr_word`` and ``corr_valid`` on the rising edge of ``clk_d4_out``. The block's input and output budgets count from these pins, so the wires from the block's pins to the front end and to the timing controller belong to those blocks' budgets. Both forwarded clocks are high for one CORE high phase a period (25% and 12.5% duty), and both stop low while the CORE group is held in reset after its first 24 CORE cycles. They never run faster than 675 MHz and 337.5 MHz.

Resets
------

``rst_n`` must be low for at least 32 ``clk_core`` cycles while ``clk_core`` runs. It is synchronized inside the block on both edges, so it needs no timing relation to ``clk_core``. The CORE group leaves reset 17 CORE cycles after the synchronizer releases, and the D2 and D4 logic a few divided cycles later. Software sees the state in STATUS bit 0.

``hresetn`` is the AHB bus reset, released synchronously to ``hclk`` as AHB requires. It is timed with the AHB input budget (1,375 ps) and must be low for at least 2 ``hclk`` cycles.

Software sequence
-----------------

After both resets, software enables the captures, loads the two reference memories through REF_DATA_LO, REF_DATA_HI and REF_WRITE, selects the active memory and starts a search. It reads the peak list from the result words once IRQ_CAUSE bit 0 is set. For tracking it writes TRACK_CFG and TRACK_ENABLE, issues a track load together with a power clear, and starts rounds. A reference word whose write ended with ERROR because of a CORE group reset must be written again before use.

Power
-----

The block's power pins are its M9 straps, VDD and VSS. The static IR-drop analysis assumes flip-chip bumps on a 50 um pitch for each rail, each over a 16 x 16 um footprint of M9 straps, and feeds the grid at every strap point under those footprints. Counted from the block's south-west corner, the VDD bumps are centred at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um. The chip's bump plan over the block must give at least that density and that alignment, because the 2% drop limit is met only with it: the reference memories sit on the first VSS bump row, and the worst drop found (1.94% on VSS, 1.29% on VDD) is at the power memories in the north-east corner. The SRAM powers used for the analysis (2.0 mW for each sample buffer at 675 MHz, 2.5 mW for each power and reference memory at 1.35 GHz) are estimates from abstract models.

Keep-out
--------

The northwest corner of the block, a quarter of its width by 30% of its height, holds no cells, no macros and no routing below M6. The chip's PLL may use M1 to M5 there, and M6 to M9 cross it.

Hand-off views
--------------

The block is handed over as a routed database, GDS, a LEF abstract, Liberty timing models at the slow and fast corners, the final netlist, SPEF and the SDC of each mode, all from one rebuild, with each Liberty view written in a session that loads only its own corner. Which of these the flow makes today is given in the README.
