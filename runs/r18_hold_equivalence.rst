R18: equivalence of the HOLD ECO with the patched RTL
====================================================

The HOLD ECO keeps the joint loop's multipliers from release 1.0's synthesis, while synthesis of the patched RTL maps them otherwise. The equivalence checker is guided by the stages of one synthesis run, so neither run's stages lead it from the patched RTL to a netlist with release 1.0's multipliers and the patched RTL's change, and ``make eqcheck-hold`` ran out of its 15 minutes in runs R15 and R16. The check is now split where the two designs agree: at the loop's sums ``next_t``, ``next_f`` and ``next_d``, which the patch only reads. The netlist names none of the products before them, and the sums are what the state and the words load, so the cut lies at the sums. Every figure below is from runs in one build folder, with the layout netlist of run R16 copied in and the gate-level reference built there by ``make hold-reference`` (commit 9affede) from release 1.0's synthesized netlist at its released checksum. The targets ran with the scripts of commit 0fe16dc, and each job used four threads.

Proofs
------

``make eqcheck-hold`` runs three proofs, each bounded at 240 s, and two scripted checks. It ended with exit 0 after 2 min 20 s.

.. list-table::
   :header-rows: 1

   * - Proof
     - Golden
     - Candidate
     - Claim
     - Wall time
   * - release
     - release 1.0's RTL
     - release 1.0's synthesized netlist
     - the netlist from which the reference keeps the sums' logic equals its RTL
     - 33.1 s
   * - cut
     - the patched RTL, with the three sums taken from free ports
     - the reference, with the nets that carry the sums moved to the same ports
     - everything of the reference but the sums' logic equals the patched RTL
     - 22.9 s
   * - layout
     - the reference
     - the HOLD ECO's layout netlist
     - the layout netlist equals the reference in full, multipliers included
     - 38.6 s

Each proof compares the 94 output bits and the 2,892 input pin bits of the 42 SRAMs on every cycle, for every start state of the candidate, with ``scan_en`` held at 0. The cut proof reads hints from synthesis of the cut copy of the patched RTL, because the checker reads no stage whose ports differ from the designs'. The layout proof needs no hints, and finds 13,372 storage cells on each side.

The scripted checks tie the cut to the other proofs:

.. code-block:: text

   eco/hold_rtl.patch: 17 changed lines, none on the loop's products, sums or their registers
   loop cut: 97 nets carry the 96 sum bits in .../cut/reference.v (36 inverted, 1 bits as pairs)
   loop cut: no multiplier register reaches the loop's state or the words
   loop cut: 3830 cells left without a load are removed, 285 of them registers
   loop cut: the cones of the sums and of the removed registers equal those of .../cut/release_cones.txt (82639 lines)

The patch check fails on any changed line that multiplies, or that assigns, declares or connects a product, a sum or a register that feeds them. The cone check lists every cell from the cut nets back to the registers, and every removed register with the cells before its D pin, in the reference and in release 1.0's synthesized netlist, and requires the two lists to be equal line for line. Together with the release proof, this stands for the sums' logic in the reference.

Synthesis of the cut RTL drops the registers that only feed the sums, and the hints then pair no registers with the netlist's copies of them. The cut therefore also removes from the reference the 3,830 cells that are left without a load, among them 285 registers: ``error_t``, ``error_f``, ``error_d``, the four gains, ``stamp0_q``, ``stamp2_q``, ``stamp_term``, ``obs0``, ``obs4`` and bits 6 to 0 of ``obs_offset_q`` in the joint loop, and bits 6 to 0 of ``obs_offset`` in the power and peak unit. A scan input whose driver is removed is joined to the chain behind it.

One sum bit, ``next_t[4]``, is carried by no single net, because synthesis folded its last XOR into the register's multiplexer. It is cut at the two inputs of that XOR, and the cut RTL takes the bit as the XOR of ``cut_next_t[4]`` and ``cut_pair[0]``. The two nets are chosen so that the simulation shows all four pairs of values on them, since each becomes a free input.

Registers of the change
~~~~~~~~~~~~~~~~~~~~~~~

The cut proof covers the change in full. The 56 ``corr_word`` registers and ``corr_valid`` drive the block's outputs of the same names with no other logic, so the proof compares them directly on every cycle. ``acknowledge_rdata[1]`` reaches ``ahb_hrdata[1]`` through the read multiplexer. HOLD has no output of its own and is compared through those, which it gates and from which it is read back. The loop's state registers are in the same proof with their sums free. The sign-off's RTL check leaves the 56 ``corr_word`` bits to random cycles, and here they are proved.

Planted faults
--------------

``make eqcheck-hold-fails`` ended with exit 0 after 6 min 49 s, with each bad input failing:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a patch line that changes the gain of ``step_f``
     - the patch check fails on its two lines
   * - the cones of the layout netlist, which has resized and buffered cells, against those of the synthesized netlist
     - the cone check fails, 5,519 lines differ
   * - the read-back merge takes the LOOP_CTRL read term without HOLD (``hold_eco_read_merge``)
     - not equivalent (exit 1) after 88 s, the planted cell among the suspects
   * - a load-enable pin of ``corr_word[12]`` moved back to its ungated net (``_149451_`` pin A2)
     - no answer (exit 2) after 222 s, with the planted cell named as the one change that mends all

The checker finds the second fault but no run from reset that shows it within the budget, so the target accepts exit 1 or 2 there and requires the checker to name the planted cell. An earlier run of the target ended the read fault with exit 2 instead, because the disk of the machine was full and the checker could not write its files. It passed when run again.

Attempts
--------

Before the split, the check of run R16 ended without an answer after its 900 s. The attempts that led to the target ran with earlier forms of the scripts, on the same inputs:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - release 1.0's RTL against its layout netlist with no hints
     - no answer after 534 s: no register relation found, 297 registers without a partner
   * - cut, with release 1.0's synthesis stages as hints
     - no answer after 270 s: no stage was read, since the designs had ports that the stages lack
   * - cut, with the cut RTL's stages, keeping the logic left without a load
     - no answer after 159 s: no relation, 568 registers without a partner
   * - the same, letting off registers that nothing reads
     - refused, since that setting needs a named reset
   * - cut, with the logic left without a load removed
     - refused once for a scan input left undriven behind a removed hold buffer; then proved, 28.4 s on the layout netlist and 29.3 s on the reference
   * - the layout netlist against the reference, netlist against netlist
     - proved in 45.1 s
   * - cut, with the registers paired one to one
     - no answer after 83 s, since the two sides name their registers differently

Not checked
-----------

The identity of each cut net with its sum bit rests on the simulation in ``tools/loop_cut.py`` (256 register patterns, with small and nearly all-ones words among them) and, as logic, on the release proof of the whole design, whose netlist holds the same cones. No proof compares each cut net with its bit on its own.

Glitches on clocks and resets and the clock-domain crossings are not checked, as in release 1.0's check, and the scan path is checked only with ``scan_en`` held at 0.

The targets ran on run R16's layout netlist in a build folder of their own, not in a fresh clone, and not through ``make signoff``. CI does not run ``make eqcheck-hold``.
