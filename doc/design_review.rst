.. ===========================================================================
.. design_review.rst   Review findings and their cover
.. ===========================================================================

======================
Lahr-RAD design review
======================

1 Result
========

The plan of Lahr-RAD was reviewed against its requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Findings R1 to R8 and M1 to M11 came from that review, and F1 to F5 came up
while the specification was completed.  Findings A1 to A5 came from the same
kind of review of the area change (section 14.5 of the specification), given
only the requirements and the changed plan.  Each finding except A3 is fixed
in the specification.  A finding is serious when it gives a wrong result at the ports
or misses a target, and minor otherwise.  The cover names the bench run or
flow run that checks the fix.  A cover marked planned has not run yet.  The bench
runs all pass at 6 lanes; the flow runs are recorded under runs/ with the
misses they leave.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - The first outline was landscape.  Its middle band, 535 um tall, offered
       about 1.46 mm2 to about 1.7 mm2 of engine cells, 116% before decap and
       buffers, while the channels and row ends stayed nearly empty.
     - serious
     - Portrait outline with a band of about 1,200 um, cells budgeted by
       region, no region of logic above 70% (see F5).
     - First placement and global route, per-region utilization
   * - R2
     - Each carrier sent about 300 nets through a channel 100 um wide, 73% of
       its 416 tracks on Metal2 and Metal4 before the port's own wiring, and
       four full buses met at the band's centre.
     - serious
     - Row buses shared by the ports, correlator data reduced to 8 bits in the
       port, ingest writes in two 32-bit beats, channels of 110 um.  With the
       read bus of F2 a mouth carries 275 signals, 60% of its 458 tracks.
       Run N's global route still overflowed by 221 tracks at the mouths, so
       the channels were widened to 140 um (47% of 583 tracks), with mouths
       free of cells; run W left 12 tracks. Pair gaps of 20 um, 60 um
       between carriers 6 and 7, and half the Metal5 supply straps left 4
       in run Y and 5 in run Z, in gcells that held a rail stack column or
       an SRAM's edge. With one stack column per net inside each channel and
       the corridor, and Metal5 straps a halo short of the SRAMs, run AA's
       global route ends with no overflow.
     - First placement and global route, overflow at the mouths
       (``runs/layout_lanes6_channels.rst``,
       ``runs/layout_lanes6_metal5.rst``, ``runs/layout_lanes6_sums.rst``,
       ``runs/layout_lanes6_stacks.rst``)
   * - R3
     - A strong burst cancelled with a timing error of T/8 leaves a residue
       about 12 dB down, still 17 to 23 dB above the floor.  The rescan lists
       it again, so it is recorded and subtracted twice and the weaker bursts
       are never reached.
     - serious
     - The scheduler keeps each cancelled burst's offset and bin for the
       subslot and the peak selector drops candidates near them.  Timing is
       refined to T/16, and a cancellation depth of at least 15 dB
       (14 dB from 500 to 1,000 Hz) is specified.
     - Bench run ``cancel``
   * - R4
     - A core reset released at sample 400, a missing ``tlast``, or a reset
       between the two branches' ``tlast`` beats leaves a half that holds two
       subslots, or the branches on opposite halves for good, so stale or
       random bursts are recorded.
     - serious
     - Half select per carrier, flipped only when both branches end on their
       510th sample.  Otherwise the carrier drops samples until the latest
       beat of each branch has carried ``tlast`` and counts a skipped subslot,
       and counts saturate.
     - Bench runs ``ingest`` and ``core_reset``
   * - R5
     - ``rst_reg_n`` between an AXI4-Lite address handshake and its response
       leaves the interconnect waiting, and ``rst_core_n`` during a record
       merges two records into one packet.
     - serious
     - The interconnect port is reset with ``rst_reg_n`` and the record
       receiver with ``rst_core_n``.  Beat 0 of a record holds its length and
       a sequence number.
     - Bench runs ``reg_reset``, ``core_reset`` and ``reset_min``
   * - R6
     - An asynchronous assertion of one domain's reset changes flops that feed
       the other domain between its clock edges, an untimed path that can
       leave a scheduler flop metastable.
     - serious
     - In ``func`` each internal reset asserts and deasserts on its own
       clock's edge, and asynchronous assertion is kept to ``test_mode``.
       Minimum reset lengths are given in cycles.
     - Bench run ``reset_min`` at the minimum lengths in every phase of the
       two clocks, and the sign-off crossings check (passes on run AA)
   * - R7
     - With ``m_axis_tready`` held low, 32 storm records fill the 256-beat
       FIFO.  A formatter that waits stalls the shared estimator until the
       carriers overrun, and one that writes while room lasts stores a cut
       record.
     - serious
     - A record is admitted only when all of it fits, otherwise it is dropped
       and counted, and the engines never wait on the record stream.
     - Bench run ``tready_low``
   * - R8
     - Two ingest writes to one buffer during a subtract pass (four beats in a
       row to one stream) push a write-back from edge 5 to edge 7, past the
       limit of 5 cycles.
     - serious
     - Owed write-backs outrank every other access, ingest takes only subtract
       read slots and holds one finished word per stream, and a slot's two
       datapaths stall together.
     - Bench run ``ingest`` with the port's assertion on the read to
       write-back distance
   * - M1
     - A register write or a register reset changes the sample scaling between
       two searches of one carrier.
     - minor
     - The configuration is copied per carrier when its subslot starts, and a
       write takes effect from the next subslot.
     - Bench run ``config``
   * - M2
     - Sixteen one-cycle error events in a row, each held for two core cycles
       for the register domain, merge into one level and are counted as 8 or
       as 1.
     - minor
     - Events are counted in the core domain, and commands cross as toggles.
     - Bench run ``ingest``
   * - M3
     - Clock gates opened by ``test_mode`` leave their functional enables
       untested in capture.
     - minor
     - The clock gates' test enable is ``scan_en``.
     - Scan shift simulation of every chain (``make gatesim-scan``, passes
       on run AA's routed netlist)
   * - M4
     - A fifth burst is neither recorded nor counted, and an empty search
       leaves stale list entries that are recorded and subtracted again.
     - minor
     - Each search reports a list count and an empty list ends the carrier's
       subslot.  A fifth detection is recorded with ``not_cancelled`` and is
       not cancelled.
     - Bench run ``cancel``
   * - M5
     - At offsets 0 to 3 the first decisions read samples of the other half,
       which ingest is filling.
     - minor
     - Estimator reads are clipped to the subslot's half, and reads outside
       it are taken as 0.
     - Bench run ``cancel``, with bursts at offsets 0 and 95
   * - M6
     - A lane count that does not divide 96, or 17 or 18 lanes, scores
       offsets past the subslot or needs more words than a buffer supplies.
     - minor
     - Lane counts are even, from 6 to 16, and offsets of 96 and above are
       dropped.
     - First synthesis cell count, and bench run ``storm`` at the chosen lane
       count
   * - M7
     - The samples were either matched-filtered upstream or not, and the
       estimator and the regenerator assumed different cases.
     - minor
     - The samples carry the RRC pulse with no matched filter upstream.  The
       estimator's 17-tap filter and the regenerator use one pulse table.
     - Reference model comparison of decision errors and residue (planned)
   * - M8
     - One noise floor shared by all carriers lets one carrier's storm raise
       the threshold of the others.
     - minor
     - One running floor per carrier, updated as F1 gives.
     - Bench run ``cancel``
   * - M9
     - Most of the IR budget is spent crossing a macro row 784 um tall on one
       TopMetal1 strap per tap.
     - minor
     - A mesh over both macro rows and the band, with strap densities as F4
       gives, and static IR on the trial grid before the outline is frozen.
     - Static IR at sign-off (run AA: 0.43% VDD, 0.32% VSS against 1.6%),
       and current density at 1.25 times the storm power
       (``make check-power``, run AA: at most 31% of a DC limit)
   * - M10
     - SRAM input hold is about 0.5 ns short on about 1,400 pins, and the
       SRAM read path keeps only 0.1 to 0.2 ns at the slow corner.
     - minor
     - SRAM clocks are taken about 0.4 ns early at the slow corner, as
       per-pin insertion targets of the clock tree.
     - Sign-off slack at slow and fast (run AA: SRAM clocks 0.318 to
       0.414 ns early, setup +0.260 ns on an SRAM read path, hold
       +0.068 ns on an SRAM data input); ``make check-clock`` (run AE:
       0.353 to 0.474 ns early)
   * - M11
     - The cell estimates summed to 114,000 at 16 lanes with the regenerator
       under-estimated, so the schedule was worked for a lane count that would
       not be built.
     - minor
     - The regenerator is taken at 30,000 cells, the lane count near 10, and
       the schedule is worked at 10 lanes.
     - First synthesis cell count by unit
   * - F1
     - The floor taken from the first search of a storm subslot holds the
       strong bursts' data cross-correlation, and one burst's peak is only
       about 15 times the search mean.  A burst 12 dB (15.8 times) under the
       strongest then stands at about 0.95 times the floor, below the
       threshold of 8 even after the strongest is cancelled.
     - serious
     - The running floor is updated by the search that ends the subslot,
       after all cancellations, and a search uses its mean until a floor
       exists.
     - Bench runs ``storm`` and ``cancel``
   * - F2
     - An estimator that receives one sample per branch a cycle needs about
       444 reads for the burst and 60 for the training region, about 504
       cycles per burst and 16,128 for 32 estimates, over the limit of 14,400.
       It also cannot apply the matched filter within 320 cycles.
     - serious
     - The estimator receives one word per branch a cycle (a 128-bit read
       bus) and uses a 17-tap matched filter.  The channel mouth then carries
       128 read bits, offset by the port's single output bus (one read stream
       per port at a time) and by ingest writes in two beats.
     - Bench run ``storm``, record latency figure
   * - F3
     - After an odd number of ``COMMAND`` writes the toggle and the core's
       copy are both 1.  A register reset alone clears the toggle, so the
       core sees a difference and clears the counters unasked.  A core reset
       alone clears the copy and gives the same false command after it.
     - serious
     - The core issues a command only outside the cycles of either internal
       reset and the first core cycle after each, and its copy follows the
       toggle in those cycles (specification, section 3.1).
     - Bench runs ``reg_reset`` and ``core_reset`` after an odd number of
       ``COMMAND`` writes
   * - F4
     - Metal5 supply straps at 30% per net take 59% of Metal5 against the
       kit's maximum density of 60%.  No Metal5 is left for signals, and
       Metal5 is the only signal layer over the SRAM rows.
     - serious
     - Metal5 supply metal is capped at about 20% per net and TopMetal1 is
       raised to recover the resistance.  Density with estimated signal
       routing is checked together with IR on the trial grid.
     - Static IR at sign-off and global route (run AA: 7.6% Metal5 supply
       per net, 0.43% drop, no overflow)
   * - F5
     - The band, 1,221 um tall, has about 2.28 mm2 free after the four small
       SRAMs and carrier 7's raised pair.  Holding all the engines (about
       1.82 mm2 with decap and buffers, estimate) it is 80% full, above the
       70% limit per region.
     - serious
     - About 0.23 mm2 of logic is budgeted in the channels and in the south
       row's gap between carriers 5 and 6 (specification, section 14.4), to
       be recomputed from the trial synthesis.
     - First placement and global route, per-region utilization
   * - A1
     - Area change, the estimator's decision register as its result.  The
       plan held the result until the next estimate's end and left the
       order of a record FIFO write and a record read free.  With the FIFO
       full and ``m_axis_tready`` rising as an estimate ends, a FIFO write
       that waits behind 160 reads would take beats 4 to 7 after the next
       estimate's first decisions had shifted the dibits.
     - serious
     - The record FIFO writes the 8 beats in the 10 cycles after
       ``estimate_done`` and keeps reads off its SRAMs meanwhile, which the
       interface and the unit interfaces now state.  The RTL already did
       so, and asserts that no record read is issued during a write.
     - Bench runs ``tready_low`` (records held back through two storms),
       ``depth`` and ``random_traffic`` (random ``m_axis_tready``), with
       every record's dibits held to the model
   * - A2
     - Area change.  The interface, the unit interfaces and the planned size
       still described the result as held to the next estimate's end, a
       list of 32 entries and two decision buffers.
     - minor
     - The three documents now describe the head entry, the count and the
       one decision register.
     - None, a document fault
   * - A3
     - Area change.  The saving (about 0.14 mm2 of registers, 0.2 mm2 with
       the sort logic) leaves the 7 mm2 outline missed, with a core of
       about 7.7 mm2 needed.
     - serious
     - No fix in this change.  The outline stays open with its best figure
       (specification, section 14.1).
     - Census and trial synthesis per unit (runs U1 and U2)
   * - A4
     - Area change.  The statement's peak selector lists candidates
       strongest first, and a search now writes only the head and the
       count, so each list memory holds 8 of its 256 words.
     - minor
     - The selector still ranks every candidate and reports the head and
       the count.  Every cancellation is followed by a new search, and the
       estimator reads only the head, so no port or register shows the
       rest of a list.  The deviation is stated here.
     - Storm and collision runs, with the head and count of every record
       held to the model
   * - A5
     - Area change.  The plan said the top ORs the ports' returns gated by
       ``rd_valid`` alone, which would put a full return of one carrier
       onto the correlator's bus while the correlator reads another.
     - minor
     - The top selects bits 63:0 by ``rd_reduced``, and a reduced return
       is 0 in bits 127:64, as the unit interfaces now state.  The gate
       after the port's data register stays.
     - Storm run, in which the correlator and the estimator read different
       carriers in the same cycles
