.. ===========================================================================
.. verification.rst   Bench, mutants and known weaknesses
.. ===========================================================================

===============================
Lahr-RAD verification status
===============================

1 Bench
=======

The self-checking bench drives the block at its ports from generated cases
(``tests/cases/``, made by ``model/lahr_cases.py`` from the reference model)
and holds every record, register read and stream handshake to the model.
The sign-off command runs it on the RTL and on the synthesized and routed
netlists, takes coverage from it and injects mutants into the RTL. Its runs
are listed in ``design.json``, and their figures in the sign-off report of
the run that the README names.

The amplitude run goes on with the timing case in the same simulation,
because the sign-off command takes at most twelve runs. The timing case
sends one clean burst per carrier in two subslots for each ``SHIFT`` from
0 to 8, 144 bursts in all, with no cancellation. Each ``SHIFT``'s amplitude
range (specification, section 9) is cut into 16 strata of equal ratio, and
both branches of a burst are drawn log-uniform within one stratum. Every
carrier meets every stratum, and the lowest and highest strata put one
branch on the ends of the range. Each subslot starts with a core reset, so
that every search is measured against its own mean and not against a
floor left by a stronger subslot. The case generator holds the first
record's ``tau`` of each burst to the rounding of the parabolic peak of
exact metrics of the stored samples (specification, section 8), allowing
1% of the parabolic value, and not to the model's copy of the estimator's
arithmetic.

The depth run goes on with the training case, which sends a clean burst
on every carrier in three subslots, built from the extended training
sequence of ETSI EN 300 392-2, clause 9, whose bits the case generator
types apart from the model's. The bench holds each first record to its
burst as drawn (``tau`` within 1 T/16, no dibit error), and the case
generator holds the model's estimate to 15 dB of cancellation of the drawn
waveform.

2 Surviving mutants
===================

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic. The mutants that survive are listed below with the reason
that no port shows them. With each of them but the ingest's round robin,
every port output was the same in every cycle of the 11 bench runs of
commit ca9643d as without the mutant. The depth, timing and training
runs, added since, were not compared cycle by cycle. These statements rest
on simulation, not on proofs, except for the regenerator's command update
and done flag and the correlator window's read half (below), which are
proved equivalent.

The survivors of the draw over all modules are given in the table below.

==========================================  ==============================================
Mutant                                      Why no port shows it
==========================================  ==============================================
Regenerator saturation constant bit         changes only regenerated values of -32,767 to
                                            -32,765, by at most 3 LSB
Estimator filter tap index bit, branch 0    zeroes two taps, which moves that branch's
                                            gain and frequency by a few LSB, within the
                                            accuracy of an estimate (specification,
                                            section 8)
==========================================  ==============================================

The survivors of the draw over control logic are given in the table below.

==========================================  ==============================================
Mutant                                      Why no port shows it
==========================================  ==============================================
Ingest round robin pointer bit 0 of row 0   changes only the order in which finished words
held low                                    take the row bus, which the interface leaves
                                            free (section 6), and with it the cycles in
                                            which ``s_axis_tready`` is low
Regenerator slot 0 done flag set held low   equivalent, proved. A slot's ``port_done``
                                            is 1 only in IDLE, because a buffer port
                                            signals done to a busy slot only in DRAIN
                                            with its pipeline empty and the two slots
                                            never share a carrier. The flag is read only
                                            in DRAIN, so the mutant's constant 0 changes
                                            nothing. ``make prove-regen-done`` proves
                                            this for both slots by three k-induction
                                            proofs from reset, over the regenerator,
                                            the buffer ports, the scheduler and the
                                            estimator (``runs/mutant_proofs.rst``)
Regenerator slot 0 command update enable    equivalent, proved. A stalled slot always
held high for ``command_offset_step``       holds ``command_offset_step`` equal to
                                            ``state == SETUP``, because the slot advances
                                            in PREP, in SETUP and in the first cycle of
                                            RUN. ``make prove-regen`` proves this for
                                            both slots by k-induction from reset with
                                            every input free, and fails on a copy in
                                            which SETUP can stall
                                            (``runs/regen_command_proof.rst``)
Correlator window half select loaded on     equivalent, proved. The window sends the
the inverted start condition                half of its start with every read, because
                                            ``search_half`` changes only with
                                            ``search_start`` and no search starts while
                                            the window reads. ``make prove-window-half``
                                            proves these by three k-induction proofs
                                            from reset, the last over the scheduler,
                                            window, peak selector, regenerator and
                                            buffer ports, assuming only what two proofs
                                            of ``make prove-regen-done`` prove
                                            (``runs/mutant_proofs.rst``)
==========================================  ==============================================

3 Known weaknesses
==================

The weaknesses below are known and not yet closed.

* The overlap run sees the scheduler's carrier 6 half-select mutant only
  while carriers 7 and 6 are still busy with their first subslot when the
  second arrives. It checks that they are busy, but not by how much, and
  the other six carriers finish first.
* The bench holds a first record's timing to the transmitted burst only
  within the window's range for the ``SHIFT`` in use, and its gain,
  frequency and dibits only for a burst alone at least 30 dB over the
  noise, which is where the specification promises them (sections 8 and 9).
  The cases draw timing in whole T/16 steps, so the specification's
  1.25 T/16 from 500 to 1,000 Hz allows the same estimates as 1 T/16. The
  gain and frequency slack of a clean record keep its cancelled burst
  15 dB down at every frequency, which is tighter than the 14 dB that
  section 8 promises from 500 to 1,000 Hz, and every clean record of the
  cases meets it.
  Other records are held to the model's bounds. Outside that promise the
  estimate can miss the burst by more than the bench would allow. In the
  amplitude run, carrier 4's first record of case subslot 3, where two
  bursts beyond full scale and 0.5 to 1.5 dB apart collide at ``SHIFT`` 6,
  has ``tau`` 197 against the stronger burst's 195 (model 196 to 197). In
  the overlap run, carrier 1's first record of subslot 0, a burst alone at
  800 LSB and 25 dB over the noise, has a branch 1 frequency of 805 against
  the burst's 819 (model 806), where 12 units keep a cancelled burst 15 dB
  down. In 150 model draws of such a burst, 4 estimates miss its frequency
  by more than 12 units.
* Cancellation in a collision is weak. In the storm each carrier makes
  five records, the most that ``MAX_CANCEL`` allows, and only the first
  record of a carrier is held to its transmitted burst. The estimator
  takes the strongest burst's frequency and gain from its 15 training
  symbols alone, and a colliding burst 8 to 11 dB weaker disturbs them
  (frequency errors up to 73 units, gain errors up to 13%). The strongest
  burst is then cancelled by 31.8 to 39.7 dB at its own offset and bin, but
  by only 4.3 to 11.0 dB over its whole pass, and the second burst's
  decisions are wrong in 26 to 52 of its 102 dibits. The later searches
  list peaks of these residues (the fifth records lie 24 to 36 dB over the
  floor). The specification states this (sections 10 and 13),
  and a receiver must treat a record as a candidate until layer 2 accepts
  the decoded burst. A fix changes the estimator and has not been made.
* The method limits the single-burst promise (specification, sections 7
  to 9). From 500 to 1,000 Hz the fine timing can be up to 1.25 T/16 off
  and the cancellation only 14 dB, because the three metrics of the
  estimator's step 2 are not symmetric about the burst where it lies
  between two bins. Where the data beside a burst continue the training
  sequence's repeated seven symbols, the head can lie 32 samples away
  (about once in 7,000 random bursts within 1,000 Hz in the model), and the
  record is then not the burst's. No bench case holds such a burst. A fix
  changes the correlator or the estimator and has not been made
  (``runs/promise_model.rst``).
* The cancellation depth at a burst's own offset and bin is not visible at
  the ports, because the peak selector drops candidates there. The bench's
  depth run holds the rescan's head to 15 dB below the first record on the
  RTL (20.3 to 33.9 dB), and the case generator checks the depth at the
  burst's own offset and bin in the model only (25.8 to 37.7 dB).
* The specification leaves open the estimator's 7-bit scaling rule and the
  sign of the bin derotation.
* The kit's extra DRC rules make the sign-off's drc check long (15,248 s
  in run AK, 5,371 s in run AL, whose layout has the same figures), and
  the whole run on six cores came within 4 GB of the machine's 48 GB with
  them (run AJ). On run AI's GDS they ran to the end in
  2 hours 45 minutes and found only 389 fill-to-fill spacing markers
  (M2Fil.b to M5Fil.b) from the old density fill, which the fill at the
  kit's limits removes (``runs/fill_metal2.rst``).
* The flow's own timing propagates constants through buffers, so it reads
  no slew on a buffered tie net, where the sign-off does. The placement
  stage now replaces such trees by tie cells (run Q5), but no flow check
  looks for a buffered constant that a later stage adds.
* The flow's extraction differs from the sign-off's by up to 0.144 ns
  pessimistic and 0.099 ns optimistic over run AI's 1,000 worst setup
  ends. The ECO stage carries a setup margin of 0.10 ns for it
  (``runs/timing_correlation.rst``), so a path repaired to that margin
  can still come within a few picoseconds of zero at sign-off.
* The density fill is added to the GDS alone, so neither the flow's
  figures nor the sign-off's parasitics hold its coupling. The ECO stage
  times the block once with a fill of the same shapes as a bound.
