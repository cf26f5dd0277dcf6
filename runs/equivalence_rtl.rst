.. ==========================================================================
.. equivalence_rtl.rst   Netlist against the RTL after run J
.. ==========================================================================

=====================================
Netlist against the RTL after run J
=====================================

1 Runs
======

The sign-off command's rtl check failed on run J with 1,611 of 25,402
registers not shown to match the RTL, and the project's own proof of the
synthesized netlist against the RTL ended without a verdict. The runs below
were made on the netlist of run J's synthesis inputs (RTL of commit 4c08c0a)
and then on a netlist synthesized with array bits named as the sign-off
reader names them (commit a6146e7). That netlist was laid out by ``make
route`` with the scripts of run J, and the sign-off rtl check was run on
its routed DEF. The tool messages are quoted in ``tools/log_excerpts.rst``,
section 5.

2 Cause and fix
===============

**Names of array registers.** The sign-off reader flattens an unpacked
array into one vector with element 0 at the top, so the register of
``list_bank[0]`` (``logic list_bank [CARRIERS]``) is named ``list_bank[7]``
and that of ``cancels[0]`` is named ``cancels[23:21]``. Synthesis named
them by element (``list_bank[0]``, ``cancels[0][0]``). The rtl check pairs
registers by name. The 1-bit arrays ``list_bank`` and ``half`` of the
scheduler were therefore paired with the register of the mirrored carrier,
and ``list_bank``, ``search_bank``, ``estimate_bank``, ``search_half`` and
``estimate_half`` were reported as differing in some state. The 3-bit
arrays ``phase``, ``cancels``, ``detections`` and ``slot_carrier`` found no
partner at all. Every register whose next state reads them was left
unmatched: the per-carrier copies, counts, floors, cut lists and subslot
numbers behind the scheduler's clock gates, and the regenerator's slot
sequencers and burst parameters, whose load enables come from the
scheduler's ``regen_start``. The RTL itself was read correctly, and the
bench, the gate simulations and the proof below agree with it.

Synthesis now names the bits of unpacked arrays by their place in the whole
array (``tools/synth.tcl``), and the equivalence reference names them the
same way. No RTL was changed.

**Proof against the RTL.** The reference written from the RTL holds x where
the peak selector reads its six-entry stage arrays past the end
(``rtl/lahr_peak_select.sv`` lines 214 and 215). The pair index reaches 6
and 7 only while no pass is active, where the values read are not used, and
synthesis fills those reads freely. The proof took that x as a free input,
which the netlist cannot match, and found no relation between the
registers. It now takes an x of the reference as any value, as the sign-off
rtl check does, and ends with a verdict.

The scheduler's ``held_next`` loop writes single bits at a variable index
before every bit of the vector has been written. The sign-off reader builds
that as a loop through the vector's own output and reports a logic loop in a
mux tree. Every bit that the loop carries is written again before the
vector is read, and the check passed with it.

3 Results
=========

The checks before and after the two changes are compared below.

==============================================  ================================  ================================
Check                                           Before                            After
==============================================  ================================  ================================
Sign-off rtl, registers                         1,625 of 25,417 not matched       23,940 of 25,527 proved, 1,587
                                                (12 differ, 1,613 unmatched)      on 64 random runs, 0 differences
Sign-off rtl, registers without partner         118 in the RTL, 115 in the        none
                                                netlist
Sign-off rtl, verdict                           fail (1,309 s)                    pass, 7 of 7 items (836 s)
Synthesized netlist against RTL (own proof)     no verdict after 1,543 s          EQUIVALENT, exit 0, 66 to 74 s
Routed netlist against synthesized (own proof)  EQUIVALENT                        EQUIVALENT
Synthesized cells                               150,514                           149,906
Synthesis worst slack, ideal clocks             -1.853 ns                         -1.974 ns
==============================================  ================================  ================================

The "before" rtl check ran on the global-routed layout of a rebuild of run J
with its synthesis inputs unchanged. The "after" rtl check ran on the
routed DEF of the new netlist. An earlier run on a DEF that holds the new
netlist unplaced also passed (23,928 registers proved, 1,599 on random
runs, 774 s). With an x of the reference taken as any value, the own proof
(``make equiv``) ends EQUIVALENT on run J's netlist and its routed rebuild
as well as on the new netlist and its layout, so the proof did not need the
new names.

The new netlist laid out with run J's scripts has 188,838 cells after
routing, 231 tracks of overflow after global routing, no router violation,
and +0.177 ns of setup slack at the slow corner on the flow's own
extraction.

4 Not checked
=============

The 1,587 compare points that rest on random runs are registers after the
products and sums of the correlator lanes and window, the regenerator's
datapaths, the estimator's filters and solver, and the peak selector's
compares. The rtl check leaves them to 64 random runs of 20,000 cycles, and
the own proof covers them. Only the rtl check was run on the new layout.
Its timing, layout and deck checks, the GDS and the whole sign-off run were
not, and the layout of run J carries the old names, so the rtl check on it
still fails until the next whole run.

5 Later setting
===============

The peak selector's stage arrays were later padded to eight entries, so no
read passes the end of an array, and the reason for taking an x of the
reference as any value was gone while the setting stayed. Under it a
netlist could match any x of the reference. The proof now leaves an x of
the reference free, which the netlist must match whatever its value. On
the synthesized netlist of commit fb2888f it ended EQUIVALENT (exit 0) in
107 s, and in run AK (``runs/release_ak.rst``) ``make equiv`` ended
EQUIVALENT for both steps, the proof against the RTL in 80 s.
