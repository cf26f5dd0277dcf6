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

Both mutants are proved equivalent at the ports of ``lahr_rad``.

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
holds, no port differs. The properties below give this from reset on.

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
``corr_search``  no ``search_start`` while ``issuing``,    a port that owes a write-back
                 and no correlator read meets a            has a busy slot on its carrier
                 write-back, on the scheduler, window,     (``port_done``), and a busy
                 peak selector, regenerator and buffer     slot's carrier is SUBTRACTING
                 ports                                     (``slot_start``)
===============  ========================================  ================================

``corr_search`` also assumes ``scan_en`` low. Its assumptions are proved by
``port_done`` and ``slot_start``, which assume nothing of this section, so
the chain is not circular.

A search ends with the peak selector's ``search_done``, which follows the
window's arrivals, and the window counts arrivals across searches. The proof
therefore holds every step of a search to a fixed cycle, counted by the
checker from ``search_start``: the window's issue count and slot, the four
stages of each buffer port's read pipeline, the arrival count, the pair and
sum pipeline, the metric bins, the peak selector's forward pass and noise
floor product, and its state up to the scan. With ``LANES`` = 6 the window
reads 76 words in cycles 1 to 151, and the scan starts in cycle 184 and
ends in cycle 279. ``search_done`` comes from cycle 281 on, and the
scheduler's ``corr_busy`` holds from the grant to ``search_done``, so the
next ``search_start`` finds the window idle.

The fixed cycles hold only if no correlator read is lost. A read is lost
when it reaches its port with ``result_valid`` set. The proof keeps the
carrier that the window reads in SEARCHING, and the two assumptions put a
port that owes a write-back on a SUBTRACTING carrier, so the two never
meet.

4 Results
=========

``make prove-regen-done`` runs the first three proofs below and ``make
prove-window-half`` the other three, one after the other. The targets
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
``corr_search``  design       PASS, k-induction         34 s
``regen_done``   broken copy  FAIL, step 2              4 s
``port_done``    broken copy  UNKNOWN, induction fails  31 s
``slot_start``   broken copy  UNKNOWN, induction fails  28 s
``window_half``  broken copy  FAIL, step 2              1 s
``search_half``  broken copy  FAIL, step 4              3 s
``corr_search``  broken copy  UNKNOWN, induction fails  32 s
===============  ===========  ========================  =====

The proofs end with the lines below.

.. code-block:: text

   prove-regen-done: regen_done PASS, successful proof by k-induction
   prove-regen-done: port_done PASS, successful proof by k-induction
   prove-regen-done: slot_start PASS, successful proof by k-induction
   prove-window-half: window_half PASS, successful proof by k-induction
   prove-window-half: search_half PASS, successful proof by k-induction
   prove-window-half: corr_search PASS, successful proof by k-induction

The broken targets run each proof on a copy of the one source that it rests
on, written by ``sed`` into ``build/lahr_rad/formal/broken``. The copies are
a slot that takes the port's done pulse also in IDLE, a port that signals
done one write-back early, a scheduler that gives every slot start to slot
0, a window that reads in the cycle after a start, a scheduler that loads
``search_half`` in every cycle and a scheduler that grants the correlator
while it is busy. Each fails, and make stops with an error.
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
   failed assertion lahr_rad._witness_.check_19393 at lahr_corr_search_check.sv:206.17-206.105
   failed assertion lahr_rad._witness_.check_19401 at lahr_corr_search_check.sv:207.17-207.61
   failed assertion lahr_rad._witness_.check_19417 at lahr_corr_search_check.sv:218.17-218.76
   failed assertion lahr_rad._witness_.check_19446 at lahr_corr_search_check.sv:226.17-226.123
   prove-window-half-broken: corr_search FAIL, DONE (UNKNOWN, rc=4)

The broken port and the first and last broken schedulers fail only in the
induction, because a subtract pass lasts several hundred cycles, a search
about 280, and the basecase covers 2 cycles (``corr_search``), 5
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
the two mutants follows by the arguments of sections 2 and 3. No miter of a
mutant and the design was run. They hold from the first reset on, with ``scan_en`` low,
and say nothing of the state before a reset. Clocks may stop and the core
reset may come in any step (SymbiYosys ``multiclock``), and the clock gates
use the latch model in ``tb/cells/``.

The compositions read the whole block and cut the outputs of the units that
they leave out, which then drive free values: ingest, correlator, lanes,
peak selector, record path and registers in both, the scheduler and the
estimator in ``port_done``, the buffer ports in ``slot_start``, and the
ingest, lanes, estimator, record path and registers in ``corr_search``. The data
of the SRAMs, the regenerator's datapaths and the estimator's filters and
solver are cut as well, so every control input that depends on data is
free. The SRAM macros are read from the kit's models only to be cut.
``corr_search`` also cuts the peak selector's ``candidate_valid``, so the
drain before ``search_done`` may last any number of cycles. Its search
timeline is written for ``LANES`` = 6, the value in ``lahr_rad``, and must
be recounted if the lanes change.

The sign-off command's mutant check still reports both mutants as
survivors, because it reads no proof of the project's.
