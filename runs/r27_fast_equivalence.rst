R27: equivalence of the 1.45 GHz grade with the patched RTL
============================================================

The sign-off's ``rtl`` check of ``nls_fast`` is not a full proof: it leaves 1,142 compare points to random cycles (run R25). ``make eqcheck-fast`` (``tools/tools.mk``) now proves the grade's netlist against release 1.1's patched RTL with the same job as release 1.0's ``make eqcheck``: the reference written from the patched copy ``build/hold/src/rtl``, the grade's own synthesis stages as hints, ``scan_out`` taken off both sides, ``scan_en`` held at 0, registers free, ``control_rule`` off and the 42 SRAMs compared at their pins. ``make eqcheck-fast-fails`` feeds the same job a netlist with a planted fault. Both ran in the development build on run R21's layout (final DEF ``2f79bf44...``, the layout that runs R24 and R25 signed off), on 4 threads, beside DRC decks and a release rebuild.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outcome
     - Time
   * - final, ``build/fast/final.v``
     - equivalent (exit 0), with the checker's certificate of the proof accepted
     - 35 s
   * - placed, ``build/fast/placed.v`` (what CI proves)
     - equivalent (exit 0)
     - 41 s
   * - final, with the output buffer of ``ahb_hrdata[1]`` (the read-back of HOLD) reading the net of ``ahb_hrdata[2]``
     - no answer (exit 2): no relation between the registers found
     - 19 min

.. code-block:: text

   the checker does not name the planted cell output351
   PASS  the planted read-back fault at output351 failed the grade's equivalence check

Only exit 0 passes, so the faulty netlist fails the check. A first fault, the HOLD register's D pin joined to its own output, also ended with no answer (exit 2) after 19 minutes. Neither run named the planted cell among the checker's suspects: the planted faults show that the check refuses a faulty netlist, not that it points at the fault, and a fault that ends without an answer costs the whole budget.

What the proof covers
---------------------

With this proof the grade's final netlist is proved against the patched RTL at every register and output, so the 1,142 points that ``rtl`` leaves to random cycles are covered, under the job's assumptions: ``scan_en`` held low (the shift mode is covered by the scan shift check), glitches on clocks and resets not looked for, and the SRAMs compared at their pins. The sign-off's ``equiv`` proves the layout's netlist against the grade's synthesized netlist, as before.

From commit a382b30 on, ``make signoff`` runs ``eqcheck-fast`` among the grade's steps and CI runs it on the placed netlist (CI of commit 6e01ee6 proved the placed netlist equivalent). Run R26, at an earlier commit, did not run it; it ran afterwards in R26's build folder, on R26's layout (final netlist ``2a49c21f...``, the same as the development build's), and ended equivalent in 34 s.
