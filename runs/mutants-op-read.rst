Surviving mutant: BIST read enable without reset
================================================

The mutants group of the sign-off command, run alone on commit 9ec45b1 with four jobs, took 242 s and
left one survivor in the control draw, the same as the second whole sign-off run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 242 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 3 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
           note: survivor 99 (control): rtl/mbist.sv:211: u_mbist.op_read is never reset

Mutant 99 ties the asynchronous reset of ``op_read`` in the memory BIST inactive. The flop still loads
``state == MARCH && !run_fall && issue_read`` on every core clock edge, also while the core reset is
asserted. Every bench run passes with it.

Why no port can see it
----------------------

``op_read`` has three loads:

- the DRAIN state's exit, which the core reset leaves at once, because ``state`` resets to OFF;
- the read pipeline ``check``, which resets and then shifts only while the BIST owns the memories
  (``owning_next``), and that is never true in OFF;
- the BIST read enables of the eight store macros (``B_BIST_MEN`` and ``B_BIST_REN``), which the
  macro reads only while ``B_BIST_EN`` is 1. ``B_BIST_EN`` is ``select``, which resets at once.

The mutant differs from the RTL only from a reset that arrives during a March read until the next
core clock edge. In that window ``op_read`` can stay 1, but only on pins that the macros ignore, and
the first edge loads 0 because the state is OFF. After that both are in the same state. This holds
even for a reset shorter than a clock cycle, which the interface specification does not allow
(Resets: at least four cycles of each clock). The mutant is therefore equivalent at the ports, and no
test can catch it. The sign-off command's own proof stopped at 8 frames, and a March read comes at
the earliest about 260 cycles after a BIST request, so the command could not decide it.

Proof on the BIST alone
-----------------------

We compared ``mbist`` against a copy with the mutation, on shared inputs (``core_rst_n``, ``bist_run``,
``idle``, ``test_mode`` and all read data free in every cycle), from a start of zeros. Every output is
compared in every cycle, except that the store read enable counts only while ``bist_en`` is 1. The
asynchronous resets were turned into immediate overrides of the flop outputs, so the window between
a reset and the next edge is modelled. Property-directed reachability proved the outputs equal:

.. code-block:: text

   yosys:      read_slang; proc; flatten; async2sync; techmap; opt -fast -nosdff -nodffe;
               dffunmap; setundef -init -zero; aigmap; write_aiger -zinit
   yosys-abc:  read_aiger miter.aig; pdr
               Property proved.  Time =     0.76 sec

The same comparison with the store read enable counted at all times fails as it should, at frame 261:
a reset during the first March read element, with ``op_read`` still 1 and ``bist_en`` already 0.

.. code-block:: text

   Output 0 of miter "miter_raw" was asserted in frame 261.  Time =     3.22 sec

======================= =============== ===============
Draw                    Caught          Bar
======================= =============== ===============
all                     30 of 30        26 of 30
control                 19 of 20        14 of 20
======================= =============== ===============

No test or bench change follows, and the RTL stays as frozen. The proof covers the BIST module with
the kit's SRAM model taken as written, where each BIST pin passes through a multiplexer on
``BIST_EN``. The macro's behaviour beyond that model and a proof on the whole top were not checked.
The mutant will stay a survivor in the command's report.
