R22: gate-level reference of the HOLD ECO
=========================================

Cause
-----

In run R16 the sign-off's ``equiv`` of ``nls_hold`` compared the HOLD ECO's layout netlist with a new synthesis of the patched RTL. The layout keeps release 1.0's synthesis of the joint loop's multipliers, and the new synthesis mapped them otherwise (81,444 cells against 80,353), so the 104 registers whose next states pass through a multiplier (44 ``corr_word``, 32 ``state_t`` and 28 ``state_f`` bits) compared two unlike multiplier structures and stayed undecided.

Fix
---

The change moved out of the ECO stage into ``flow/hold_change.tcl``: the HOLD register, its write path, the read path into bit 1 of the read data, the ``corr_valid`` gate and the split load enable of the 56 words, classed by truth table over the update term and the D4 reset. The ECO stage (``flow/hold_eco.tcl``) sources it on release 1.0's routed database, and ``make hold-reference`` (``flow/hold_reference.tcl``) applies it to release 1.0's synthesized netlist, which it takes only at its released SHA-256 (``6fdd4e13...``). The reference uses a plain flop for HOLD where the layout has a scan flop, and the chain hook-up is left out. ``files.synth`` of ``nls_hold`` is that reference.

On the routed database the refactored stage gave the DEF of run R16 bit for bit (``751c36db...``) and the same netlist (``d560f9cd...``). On the synthesized netlist the same script found more cells in the words' own logic (113 against 58, since the layout's repair had merged and buffered some) and entries of the same four classes (44, 56, 3 and 18 pins against 40, 56, 3 and 16), and added the same 23 cells:

.. code-block:: text

   hold eco: update term _025781_, D4 running _045152_
   hold eco: 113 cells make the words' own logic
   hold eco: every path from the update to the words and corr_valid passes HOLD
   hold eco: 23 cells added, 51 nets touched

Result
------

A sign-off run of ``equiv`` and ``size`` proved every register in 40 s and failed only on the pending row, under which nothing failed any more, so the row was removed. A whole run of ``nls_hold`` on the layout of run R16 with the new reference then passed every check that it reached (27, with ``equiv`` 6 of 6), and stopped with a crash inside ``mutants`` while the machine was loaded with other runs, so ``mutants``, ``goals`` and ``record`` did not run in it. ``size`` gives 80,376 cells, release 1.0's 80,353 and the change's 23, and ``runs/signoff.csv`` was written from a ``size`` run with ``--record``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 66 s
   PASS  frozen       9 of 9 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 823 s
   PASS  rtl          7 of 7 items passed, 1995 s
           note: not a full proof: 1138 of 43098 compare points rest on 20000 random cycles
   PASS  gatesim      20 of 20 items passed, 2580 s
   PASS  drc          3 of 3 items passed, 3208 s

What each proof covers
----------------------

``equiv`` now proves only that the layout's own additions (scan, clock tree, repair, the ECO's placement and routing) kept the reference's function. It cannot show that the change is right, since the reference and the layout apply one description of it.

``rtl`` is not a full proof for either configuration. For ``nls`` it leaves 1,136 of 43,095 compare points to 20,000 random cycles, the frequency estimator's sums first, and for ``nls_hold`` 1,138 of 43,098, the same registers with two more bits of the peak interpolator and all 56 ``corr_word`` bits. Of the registers that the change touches, ``rtl`` proves HOLD, ``corr_valid`` and bit 1 of the read data against the patched RTL, and leaves the 56 words to random cycles. What ``rtl`` leaves is proved for ``nls`` by release 1.0's own equivalence check of the layout netlist with the RTL (``make eqcheck``), and for ``nls_hold`` by the project's check of the reference against the patched RTL (run record R18) with ``equiv`` above.

Not run
-------

``mutants``, ``goals`` and ``record`` of ``nls_hold`` did not run in this whole run; they run in the release run.
