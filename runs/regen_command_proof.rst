.. ==========================================================================
.. regen_command_proof.rst   Proof of the regenerator's command update
.. ==========================================================================

=====================================================
Regenerator command update, proof of the survivor
=====================================================

1 Mutant
========

The sign-off command's mutant check of run AK kept mutant 105 of its
control draw, and no bench run failed on it. In slot 0 of the regenerator
the condition ``advance`` of the command registers' block
(``rtl/lahr_regen.sv``, line 246) is held at 1 for ``command_offset_step``
alone. That register is then loaded with ``state == SETUP`` at every edge
of ``clk`` out of reset, while the other registers of the block keep their
enable.

The mutant can differ from the design only at an edge where ``advance`` is
low. A slot leaves IDLE only with ``valid`` and ``command_issue`` clear,
and PREP and SETUP shift zeros in, so ``advance`` is high in PREP, in SETUP
and in the first cycle of RUN. ``command_offset_step`` is set only by an
advance in SETUP and is cleared by the next advance outside SETUP. Whenever
``advance`` is low the register therefore already equals ``state ==
SETUP`` (both are 0), and the mutant loads the value that the design holds.

2 Proof
=======

``make prove-regen`` proves this with SymbiYosys. A checker
(``tests/formal/lahr_regen_check.sv``) is bound into ``lahr_regen`` and
asserts the properties below for each slot, in every step from the first
reset on.

==============================  ==================================================
Property                        Assertion
==============================  ==================================================
Pipeline empty up to the pass   in IDLE, PREP and SETUP, ``valid`` is 0 and
                                ``command_issue`` is 0
Offset step only next to SETUP  ``command_offset_step`` implies SETUP or RUN, with
                                ``valid`` and ``command_issue`` at 0
Offset step held while stalled  ``advance`` low implies ``command_offset_step ==
                                (state == SETUP)``
==============================  ==================================================

The third property is the one that makes the mutant equivalent, for either
slot. The first two make it inductive. With the third alone, k-induction
over 40 steps ended UNKNOWN, because a slot can stall in RUN for any number
of cycles and the induction then cannot exclude a stale offset step.

The model holds the whole regenerator, both slots and the four datapaths,
read with Yosys's ``read_slang``. The clock gates use the latch model of
``sg13g2_slgcp_1`` in ``tb/cells/``, which has the function of the kit's
cell model. The gated clocks and the asynchronous reset are modelled edge
by edge (SymbiYosys ``multiclock on``), so ``clk`` may stop and ``rst_n``
may fall in any step, and each cycle takes two steps of the model. Every input is free: ``regen_start``, ``sub_ready``, ``sub_done``,
``scan_en``, the burst parameters and the decisions. The slot's own
simulation check that ``regen_start`` finds it idle is removed for the
proof, so the result holds for any scheduler. The engine is ``smtbmc``
with Yices in prove mode, a basecase of 20 steps and induction over 20
steps, which closed at its second step. The datapaths were not cut,
because the proof takes seconds with them.

``make prove-regen-stalled`` runs the same proof on a copy of
``rtl/lahr_regen.sv`` written into the build folder by ``sed``, in which
``advance`` is ``state != IDLE && sub_ready[s]``. SETUP and the first
cycle of RUN can then stall, which breaks the invariant.

3 Results
=========

The two runs are compared below. Times are wall-clock seconds of the make
target on a shared machine, with basecase and induction on two threads.

=========================  ==========================================  ===========
Run                        Result                                      Time
=========================  ==========================================  ===========
``prove-regen``            PASS, proof by k-induction                  13 to 17 s
``prove-regen-stalled``    FAIL, offset step held while stalled,       10 s
                           slot 0, step 4
=========================  ==========================================  ===========

The design's run ends with the line below.

.. code-block:: text

   prove-regen: PASS, successful proof by k-induction (rtl/lahr_regen.sv)

The broken copy's run ends with the lines below, and make stops with an
error.

.. code-block:: text

   failed assertion lahr_regen._witness_.check_2535 at lahr_regen_check.sv:46.21-46.76 step 4
   prove-regen-stalled: FAIL, DONE (FAIL, rc=2) (build/lahr_rad/formal/stalled/lahr_regen.sv, log build/lahr_rad/formal/stalled/proof.log)

In its counterexample slot 0 is started after the reset, passes PREP with
``sub_ready`` low and enters SETUP at the second edge. It stalls there with
``command_offset_step`` still 0, where the property asks for 1.

The tools were the versions below.

===========  ==================================================
Tool         Version
===========  ==================================================
SymbiYosys   SBY v0.68
Yosys        0.69+post (git sha1 v0.69), ``read_slang`` built in
Yices        2.7.0
===========  ==================================================

4 Limits
========

The proof shows the invariant on the design, from which the equivalence of
the mutant follows. It is not a comparison of the mutant with the design,
and no miter of the two was run. It covers ``lahr_regen`` alone, with the
behavioural model of the clock gate cell in place of the kit's. The sign-off
command's mutant check still reports the mutant as a survivor, because it
reads no proof of the project's.
