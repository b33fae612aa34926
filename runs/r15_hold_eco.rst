R15: the HOLD ECO on release 1.0's layout
==========================================

The HOLD ECO (``flow/hold_eco.tcl``, ``make hold-eco``) was developed on the routed and repaired database of a fresh ``make signoff`` of release 1.0's rebuild (commit 088acb7, whose layout stages equal the release commit's). That rebuild ended with SIGNOFF PASS, the own checks, the hand-off views, the trial and the list of views passing, and its figures equal those recorded in ``runs/signoff.csv`` (setup +46.4 ps, hold +13.4 ps), so the start database is release 1.0's (SHA-256 ``35b2dd8c...`` of ``6_final.odb``, ``3bcb296e...`` of the final DEF).

Expected cells
--------------

The RTL patch adds one register and changes the next state of 58 others: ``corr_valid``, the 56 ``corr_word`` registers, and bit 1 of the read data. The cells follow from that.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Why
   * - HOLD register
     - 1 (SDFHx1)
     - a scan flop, on the loop enable's clock leaf and CORE chain
   * - write path
     - 3 (two NOR2, AO21)
     - the loop enable's write enable and reset, with bit 1 of the held data
   * - read path
     - 9 (four AND4 and a NOR2 for the address, AND3, NOR3, AND2, OR2)
     - LOOP_CTRL's address (0x140, 14 bits) decoded from the held request address, with the idle handshake phase, the seen request and the read flag, ORed into bit 1 of the read data
   * - ``corr_valid`` and the words' load enable
     - 5 (AND2, NAND2 for the held update term and its inverse, and one gate for each of the three classes of the enable tree that feed more than the term)
     - the update term gated by HOLD, and the enable's classes built again from it
   * - buffers
     - 5 (BUFx4f)
     - two for each class with more than twelve pins on the words (40 and 56 pins), one for the 16 pins of the update class
   * - in all
     - 23
     -

Synthesis of the patched RTL gives the register and a handful of gates, since it reuses the address decode and builds one load enable for all 56 words. The layout netlist has no single load enable: synthesis mapped the words' load logic bit by bit from the update term and the D4 reset, in AO32, AO22 and OA33 cells whose pins take the enable tree in three forms. The stage therefore classes each net of that tree by its truth table over the update term and the D4 reset, and moves the 115 pins where the tree enters the words' own logic (58 cells) to new nets of the same class.

Trials
------

The first trial ran on a stale database left from before the root balance and was discarded. On release 1.0's database the stage placed 22 cells, and the sign-off's ``rtl`` check against the patched RTL then failed on one register:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 373 s
           fail registers: 1 of 13372 registers' next states differ from the RTL: u_ahb.u_regs.acknowledge_rdata[1]

The read path had ORed HOLD into bit 1 of the read data whenever the read data loaded at LOOP_CTRL's address. That load enable also covers the load of a forwarded result read, which the RTL takes from the result data. No reachable state has a result read at LOOP_CTRL's address, and the gate-level bench passed, but the next-state functions differ. The read path now takes the RTL's condition for a register read: the handshake idle (phase 01), the seen request and the read flag. With 23 cells the check passed:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 156 s
   PASS  rtl          7 of 7 items passed, 520 s
   figures: cells_added=23 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66

The stage took about 4 minutes on 8 threads, of which detailed routing took well under one. It routed the 59 nets whose pins changed, and the router moved 7 neighbouring nets. 24 filler cells gave way to the new cells. ``nls_hold.toml`` bounds cells added at 23, cells removed, resized and moved at 0, and nets rerouted at 86 (the trial's 66 and 20 more for the router).

Slack at the changed endpoints
------------------------------

On the flow's own extraction (``scripts/changed_paths.tcl`` on each layout's ``6_final.spef``), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, before
     - after
     - Hold at FF, before
     - after
   * - ``corr_valid``
     - +2,268.5
     - +286.1
     - +119.1
     - +82.3
   * - 56 ``corr_word``, worst
     - +278.3
     - +174.7
     - +43.9
     - +43.9
   * - read data bit 1
     - +159.6
     - +126.5
     - +36.8
     - +52.9
   * - HOLD register
     - none
     - +355.4
     - none
     - +61.4

``corr_valid`` was a D4-to-D4 path before. It now starts at the HOLD register on ``clk_core`` and has one CORE cycle to its D4 edge, which it meets by 286 ps. No repair was needed, so the stage repairs nothing. The figures on the sign-off's extraction are in the release record.

DRC windows
-----------

The 23 cells and 24 new fillers lie in five 10 um squares of the die. The default draw of the sign-off's DRC deck, in the whole run of the HOLD ECO's layout (``make record-hold``), judged every new cell in four of them and 13 of the 27 in the square at (240, 20) um, with no judged marker:

.. code-block:: text

   build/signoff-hold: pass, 150 windows (150 distinct), 0 judged violations, 152390 stock markers
   square (240, 10) um, 5 new cells: judged by signoff-hold
   square (240, 20) um, 27 new cells: 14 cells not judged (u_ahb.u_regs.cfg_loop_hold$_DFFE_PP_, hold_eco_data, hold_eco_keep)
   square (260, 10) um, 2 new cells: judged by signoff-hold
   square (260, 20) um, 1 new cells: judged by signoff-hold
   square (270, 20) um, 9 new cells: judged by signoff-hold
   FAIL  1 of 5 squares with new cells hold cells that no draw judged

The clips of seeds 1 to 4 on this layout (written by draws whose decks were then stopped) each covered every new cell, and ``make drc-hold-windows`` first ran the whole deck on seed 1 in run R16. There seed 1 gave other windows, which left the same 14 cells out, so the target now draws seeds until every new cell lies in a judged window (``scripts/drc_draws.py``). Run record R16 gives the result.

Equivalence
-----------

Two proofs against the patched RTL did not finish:

* The sign-off's ``equiv`` compares the layout's netlist with the synthesis of the patched RTL. It proved the ports, the outputs, clocks, resets and macro inputs, and left 104 registers' next states undecided: 44 ``corr_word`` bits, 32 bits of ``state_t`` and 28 of ``state_f``. Their next states hold the loop's multipliers, which the layout netlist carries from release 1.0's synthesis and which the synthesis of the patched RTL maps otherwise (it gives 81,486 cells against 80,395). The ``rtl`` check proves every register against the patched RTL.
* The project's equivalence check (``make eqcheck-hold``) did not end within 30 minutes with the patched synthesis's stages as hints, with release 1.0's, with both, or with none. Its search reports that the relation it draws from the stages leaves 13,286 of the golden's registers unknown, because neither synthesis's stages lead to the layout netlist. Release 1.0's own check takes under a minute.

The gate-level bench of the sign-off (the hold run and the ahb run on the layout netlist, from random starts) passed. What was done about the two checks is in the release record.
