R31: a planted fault that the grade's equivalence proof refutes
===============================================================

The planted read-back fault of ``make eqcheck-fast-fails`` (run R27) ends with no answer, so it shows only that the proof refuses a faulty netlist, not that it finds and locates a difference. The target now plants a second fault, next to one ``corr_word`` register, which the proof must refute with a counterexample at that register. All runs used the grade's final netlist of run R21's layout (``build/fast/final.v``, ``2a49c21f...``, the netlist that run R27 proved), copied with its synthesis stages from a finished build of commit e58f871, and the patched copy made by ``make hold-copy``. Every job ran on 4 threads, one at a time. ``make eqcheck-fast`` on these inputs ended equivalent (exit 0) in 23 s before the change and in 25 s after it.

The word fault
--------------

``tools/fast_fault.py word`` places an inverter between the D logic of ``u_joint_loop.corr_word[0]`` and the register's D pin, so that the register loads the complement of its next state and toggles whenever it should hold. The register drives the port ``corr_word[0]`` through one inverter and one buffer, which the script checks before it plants the fault, so a difference reported at that port is a difference of the register. The target requires exit 1, the not-equivalent verdict and the difference at ``corr_word[0]``. Any other end, a missing log or a missing exit code fails it.

The read-back fault is unchanged. Its case now accepts exit 1 or 2 only, because exit 3 to 5 mean that the job did not run on the netlist, and it prints a line marked ``WEAK`` when it ends with no answer.

Two defects of the earlier target were mended on the way. Its sub-make returned make's own status, which is 2 for any failed recipe, so the checker's exit code never reached the target. The proof's rule now writes that code to ``status.txt`` beside the log. The faulty job's file also asked for 8 threads (seen with ``make -n`` at commit e58f871, whose rule is that of commit 42ea814), because the target's thread setting did not reach the sub-make, so run R27's fault most likely ran on 8 threads, not the 4 that its record gives. The setting is now passed on the command line.

Which faults are refuted
------------------------

Each change below was planted in the same netlist and run with the target's job, with the budget cut to 600 s (``EQCHECK_BUDGET_S=600``).

.. list-table::
   :header-rows: 1

   * - Planted change
     - Outcome
     - Time
   * - inverter before the D pin of ``corr_word[0]``
     - not equivalent (exit 1), difference at ``corr_word[0]`` in frame 63
     - 105 s
   * - the hold term of ``corr_word[0]`` (its AO32 pin B2) takes the load enable, so the register clears whenever it is not loaded
     - not equivalent (exit 1), difference at ``corr_word[0]`` in frame 79
     - 97 s
   * - D pins of ``corr_word[0]`` and ``corr_word[1]`` swapped
     - no answer (exit 2), no relation between the registers found
     - 512 s
   * - the data pin of ``corr_word[0]``'s AO32 (A1) takes the net of ``corr_word[1]``'s
     - no answer (exit 2), no relation found
     - 512 s
   * - inverter before the D pin of the loop register ``state_t[8]``
     - no answer (exit 2), no relation found
     - 515 s

The checker refuted the two faults that corrupt the register while it holds, and found a run that shows the difference at the register's own port. It gave no answer for the faults that change only what a register loads at a loop update, and for a fault in a loop register that no port shows directly. Those three may still be refuted within the full budget of 1,800 s, which was not tried. In both refuted runs the checker's suspects were cells of the read data path (``_106962_``, ``output340``), not the planted cell. Its report gives one value for each input as the witness and marks it incomplete. The whole counterexample is in the waveform that the checker writes when the job asks for one (a rerun of the inverter fault with that option, 101 s, exit 1), and only there does the register's own name, ``u_joint_loop.corr_word[0]``, appear. The log names the port.

The target
----------

``make eqcheck-fast-fails`` ended with exit 0 after 15 min 9 s, both faults on 4 threads with the full budget of 1,800 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome
     - Time
   * - word, ``fault/word``
     - not equivalent (exit 1), difference at ``corr_word[0]`` in frame 63
     - 106 s
   * - read, ``fault/read``
     - no answer (exit 2), no relation between the registers found, the planted buffer ``output351`` not among the suspects
     - 13 min 19 s

.. code-block:: text

   PASS  the planted word fault was refused with a difference at register corr_word[0]
   the checker does not name the planted cell output351
   WEAK  the read-back fault at output351 ended with no answer (exit 2), not with a difference
   PASS  the planted read-back fault at output351 failed the grade's equivalence check

Bad inputs
----------

With the budget cut to 60 s (``make eqcheck-fast-fails EQCHECK_BUDGET_S=60``), the word fault ended with no answer (exit 2) and the target failed after 59 s, before the read-back case:

.. code-block:: text

   FAIL  the word fault ended with exit 2, not 1 (not equivalent)

``fast_fault.py judge`` was also given saved runs: the equivalent log of ``make eqcheck-fast`` (both cases fail), the undecided log of the swapped D pins (the word case fails, the read-back case passes with its ``WEAK`` line), the refuted log of the hold-term fault with ``corr_word[1]`` as the planted register (fails, the difference is not at it), a run folder without ``status.txt`` (fails) and a refuted log with exit code 3 (the read-back case fails). ``fast_fault.py word`` refused a netlist whose ``corr_word[0]`` port buffer was moved to another net.

Not checked
-----------

The read-back fault still ends without an answer and without the planted cell among the suspects, and it costs most of the target's time. It ended sooner than the 19 minutes of run R27, for a reason not looked into. A fault in the loop's state or in what ``corr_word`` loads at an update is not shown to be refuted by the proof. The word fault was planted only in the final netlist, and the script was tried on the synthesized and placed netlists without running the proof on them.
