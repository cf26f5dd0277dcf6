.. ==========================================================================
.. mutant_proofs.rst   Proofs of two surviving control mutants
.. ==========================================================================

====================================================
Regenerator done flag and correlator read half
====================================================

1 Mutants
=========

The sign-off command's mutant check keeps two control mutants that no bench
run catches. Each is given below with its effect.

=====  ====================================  ==========================================
Draw   Mutant                                Effect
=====  ====================================  ==========================================
101    ``rtl/lahr_regen.sv`` line 315,       slot 0 never sets ``port_done``, so it
       ``state != IDLE`` held at 0 in        leaves DRAIN only in a cycle in which
       ``state != IDLE && sub_done[s]``      ``sub_done[0]`` is high with its pipeline
                                             empty
107    ``rtl/lahr_corr_window.sv`` line 78,  ``rd_half`` loads ``search_half`` in every
       ``!issuing && search_start``          cycle except the cycle of an accepted
       inverted for ``rd_half`` alone        start
=====  ====================================  ==========================================

Mutant 101 is proved equivalent at the ports of ``lahr_rad``. Mutant 107 is
not decided, because one of the three properties that its equivalence needs
has no proof.

2 Mutant 101
============

``port_done`` is read only in DRAIN and is not an output, and the mutant
holds it at 0 from reset. If the design's ``port_done`` is 1 only in IDLE,
the design and the mutant take the same DRAIN exit in every cycle, every
other register follows the same sequence, and no port differs. The
properties below give this from reset on, for both slots.

==============  ========================================  ==================================
Proof           Proved                                    Assumed
==============  ========================================  ==================================
``regen_done``  ``port_done`` implies IDLE, on            a buffer port signals done to a
                ``lahr_regen`` alone                      busy slot only while it is in
                                                          DRAIN with ``valid`` and
                                                          ``command_issue`` at 0
``port_done``   the assumption of ``regen_done``, and     at most one slot starts in a
                ``port_done`` implies IDLE, on the        cycle, and a start never names the
                regenerator with the eight buffer ports   carrier of the other busy slot
``slot_start``  the assumption of ``port_done``, on the   none
                regenerator, scheduler and estimator
==============  ========================================  ==================================

``port_done``, ``slot_start`` and ``search_half`` also assume ``scan_en``
low, as in functional operation. Each assumption is proved by the next
proof and ``slot_start`` assumes nothing, so the chain is not circular.

``port_done`` rests on a count that is kept from the start of a pass. The
samples that the slot has still to send (``remaining``, the ones in
``valid`` and ``command_issue``) equal those that the port still expects,
twice ``collect_left`` less a half-collected word. The write-backs that the
port owes equal ``collect_left``, a full collection and the subtract reads
in flight. The last write-back can therefore come only after the slot's last
sample has left, and a port without a busy slot is idle. ``slot_start``
holds the scheduler's ``slot_busy`` and ``slot_carrier`` to the slots, keeps
one slot for each SUBTRACTING carrier, and ties ``result_carrier`` through
the estimator to the carrier that waits for a slot.

3 Mutant 107
============

``corr_rd_half`` reaches a buffer port only through ``corr_hit``, which
needs ``corr_rd_request``. If every request carries the half that the design
holds, no port differs. The properties below were considered.

===============  ========================================  ================================
Proof            Proved                                    Assumed
===============  ========================================  ================================
``window_half``  on every ``rd_request`` the design's      ``search_half`` changes only in
                 ``rd_half`` equals the mutant's, which a  a cycle of ``search_start``, and
                 copy of the register in the checker       no ``search_start`` comes while
                 follows, on ``lahr_corr_window``          ``issuing``
                 (``LANES`` = 6)
``search_half``  ``search_half`` changes only in a cycle   none
                 of ``search_start``, on
                 ``lahr_scheduler``
none             no ``search_start`` while ``issuing``     not proved
===============  ========================================  ================================

The last property is the window's own simulation check, which every bench
run holds. A proof needs the scheduler, the peak selector, the window and
the buffer ports together, because a search ends with the peak selector's
``search_done``, which follows the window's arrivals. The window counts
arrivals across searches, and a read lost to a write-back would leave the
count of the next search out of step with its reads, so the proof also
needs every correlator read to be returned. That rests on the scheduler
never searching a carrier that has a subtract pass, and so on the
regenerator and the estimator as well. That composition was not built, and
the mutant stays a survivor.

4 Results
=========

``make prove-regen-done`` runs the first three proofs below and ``make
prove-window-half`` the other two, one after the other. The targets
``prove-regen-done-broken`` and ``prove-window-half-broken`` run the same
proofs on broken copies. Times are wall-clock seconds of each SymbiYosys
task on a shared machine, basecase and induction on two threads, and every
task has a limit of 10 minutes. The runs are listed below.

===============  ===========  ========================  =====
Proof            Source       Result                    Time
===============  ===========  ========================  =====
``regen_done``   design       PASS, k-induction         7 s
``port_done``    design       PASS, k-induction         48 s
``slot_start``   design       PASS, k-induction         20 s
``window_half``  design       PASS, k-induction         2 s
``search_half``  design       PASS, k-induction         5 s
``regen_done``   broken copy  FAIL, step 2              4 s
``port_done``    broken copy  UNKNOWN, induction fails  31 s
``slot_start``   broken copy  UNKNOWN, induction fails  28 s
``window_half``  broken copy  FAIL, step 2              1 s
``search_half``  broken copy  FAIL, step 4              3 s
===============  ===========  ========================  =====

The proofs end with the lines below.

.. code-block:: text

   prove-regen-done: regen_done PASS, successful proof by k-induction
   prove-regen-done: port_done PASS, successful proof by k-induction
   prove-regen-done: slot_start PASS, successful proof by k-induction
   prove-window-half: window_half PASS, successful proof by k-induction
   prove-window-half: search_half PASS, successful proof by k-induction

The broken targets run each proof on a copy of the one source that it rests
on, written by ``sed`` into ``build/lahr_rad/formal/broken``. The copies are
a slot that takes the port's done pulse also in IDLE, a port that signals
done one write-back early, a scheduler that gives every slot start to slot
0, a window that reads in the cycle after a start and a scheduler that loads
``search_half`` in every cycle. Each fails, and make stops with an error.
The lines below leave out the log paths.

.. code-block:: text

   failed assertion lahr_regen._witness_.check_2539 at lahr_regen_done_check.sv:39.21-39.47 step 2
   prove-regen-done-broken: regen_done FAIL, DONE (FAIL, rc=2)
   failed assertion lahr_rad._witness_.check_18366 at lahr_regen_port_check.sv:158.21-158.104
   prove-regen-done-broken: port_done FAIL, DONE (UNKNOWN, rc=4)
   failed assertion lahr_rad._witness_.check_17903 at lahr_regen_start_check.sv:91.21-92.100
   failed assertion lahr_rad._witness_.check_17986 at lahr_regen_start_check.sv:116.21-116.93
   prove-regen-done-broken: slot_start FAIL, DONE (UNKNOWN, rc=4)
   failed assertion lahr_corr_window._witness_.check_460 at lahr_corr_window_check.sv:53.17-53.49 step 2
   prove-window-half-broken: window_half FAIL, DONE (FAIL, rc=2)
   failed assertion lahr_scheduler._witness_.check_1624 at lahr_scheduler_check.sv:39.13-39.63 step 4
   prove-window-half-broken: search_half FAIL, DONE (FAIL, rc=2)

The broken port and scheduler fail only in the induction, because a subtract
pass lasts several hundred cycles and the basecase covers 5 cycles
(``port_done``) or 10. Their failures are therefore induction steps that
break the property, not traces from reset.

The tools were the versions below.

===========  ==================================================
Tool         Version
===========  ==================================================
SymbiYosys   SBY v0.68
Yosys        0.69+post (git sha1 v0.69), ``read_slang`` built in
Yices        2.7.0
===========  ==================================================

5 Limits
========

The proofs are of invariants on the design, from which the equivalence of
mutant 101 follows by the argument of section 2. No miter of the mutant and
the design was run. They hold from the first reset on, with ``scan_en`` low,
and say nothing of the state before a reset. Clocks may stop and the core
reset may come in any step (SymbiYosys ``multiclock``), and the clock gates
use the latch model in ``tb/cells/``.

The compositions read the whole block and cut the outputs of the units that
they leave out, which then drive free values: ingest, correlator, lanes,
peak selector, record path and registers in both, the scheduler and the
estimator in ``port_done`` and the buffer ports in ``slot_start``. The data
of the SRAMs, the regenerator's datapaths and the estimator's filters and
solver are cut as well, so every control input that depends on data is
free. The SRAM macros are read from the kit's models only to be cut.

The sign-off command's mutant check still reports both mutants as
survivors, because it reads no proof of the project's.
