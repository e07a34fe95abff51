Surviving mutant: BIST run edge register without reset
======================================================

The mutants group of the sign-off command, run with the lock, design, bench and coverage groups and four
jobs after the clock-ratio work (run 034), took 435 s and left the two survivors that release 1.4's run
recorded, both registers of the memory BIST that the core reset no longer clears:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 435 s
           note: survivor 24 (all): rtl/mbist.sv:89: u_mbist.run_seen is never reset
           note: survivor 99 (control): rtl/mbist.sv:211: u_mbist.op_read is never reset

=============== =============== ===============
Draw            Caught          Bar
=============== =============== ===============
all             29 of 30        26 of 30
control         19 of 20        14 of 20
=============== =============== ===============

Mutant 99 is the one of the earlier note on ``op_read``, which showed it equivalent at the ports. Mutant
24 ties the asynchronous reset of ``run_seen`` inactive. The flop still loads ``run_sync`` on every core
clock edge, and ``run_sync`` comes from the run bit's synchronizer, whose stages reset to 1 at once.

Why no port can see it
----------------------

``run_seen`` is read only by ``run_rise`` and ``run_fall``. These feed the next state, the start, abort
and completion pulses and the status bit ``started``, and every one of those registers is held by the
same core reset. The mutant differs from the RTL only from the start of a reset to the next core clock
edge, and that edge loads 1 into ``run_seen`` in both. The internal reset is released only at the second
core edge after the port's, so even a reset shorter than the four cycles that the interface note asks
for spans an edge while the clock runs. No test can catch the mutant, and the design stays as it is.

Proof on the BIST alone
-----------------------

We compared ``mbist`` against a copy with the mutation on shared inputs (``core_rst_n``, ``bist_run``,
``idle``, ``test_mode`` and all read data free in every cycle), from a start of zeros, with every output
compared in every cycle. The asynchronous resets were turned into immediate overrides of the flop
outputs, as for ``op_read``:

.. code-block:: text

   yosys:      read_slang; proc; flatten; async2sync; techmap; opt -fast -nosdff -nodffe;
               dffunmap; setundef -init -zero; aigmap; write_aiger -zinit
   yosys-abc:  read_aiger miter.aig; pdr
               Property proved.  Time =     0.86 sec

The same comparison against a copy whose ``run_seen`` resets to 0 fails as it should, in frame 2:

.. code-block:: text

   Output 0 of miter "neg/miter" was asserted in frame 2.  Time =     0.06 sec

The proof covers the BIST module with the kit's buffer cell of ``case_buf`` taken as a wire. A proof on
the whole top was not run. The mutant will stay a survivor in the command's report.
