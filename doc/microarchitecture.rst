.. ===========================================================================
.. microarchitecture.rst   Lahr-RAD units and their interfaces
.. ===========================================================================

==================================
Lahr-RAD units and interfaces
==================================

1 Conventions
=============

All units are SystemVerilog modules in ``rtl/``, one module per file, named
``lahr_*.sv``.  Unless stated, a unit runs on ``clk`` (``clk_core``) with
``rst_n``, the core domain's synchronised active-low reset, used as an
asynchronous reset of control registers.  Datapath registers may go without
reset when a valid bit guards them.  Every output of a unit is driven from a
register unless the table says otherwise.  A *pulse* is high for exactly one
cycle.

Timing is for 7.716 ns at the slow corner (1.08 V, 125 C) with scan flops:
about one 16x16 multiply, or two 24-bit additions and a multiplexer, per
pipeline stage.  SRAM read data (clock to output 6.7 ns) is captured by a
register directly behind the wrapper with no logic in between.

Instance names in ``lahr_rad`` (the floorplan finds them by these names):

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_reset_core``, ``u_reset_reg``
     - ``lahr_reset_sync``
   * - ``u_ingest``
     - ``lahr_ingest``
   * - ``g_carrier[c].u_port`` (c = 0..7)
     - ``lahr_buffer_port``, with ``u_sram_branch0``, ``u_sram_branch1``
       (``lahr_sram_512x64``, each holding ``u_macro``)
   * - ``u_corr_window``
     - ``lahr_corr_window``
   * - ``g_lane[l].u_lane`` (l = 0..LANES-1)
     - ``lahr_corr_lane``
   * - ``u_peak_select``
     - ``lahr_peak_select``, with ``u_list_bank0``, ``u_list_bank1``
       (``lahr_sram_256x32``)
   * - ``u_estimator``
     - ``lahr_estimator``
   * - ``u_regen``
     - ``lahr_regen``, with ``g_path[p].u_path`` (p = 2*slot + branch)
   * - ``u_scheduler``
     - ``lahr_scheduler``
   * - ``u_record_fifo``
     - ``lahr_record_fifo``, with ``u_fifo_low``, ``u_fifo_high``
       (``lahr_sram_256x32``, bits 31:0 and 63:32)
   * - ``u_record_out``
     - ``lahr_record_out``
   * - ``u_regs``
     - ``lahr_regs``

2 Wrappers
==========

``lahr_reset_sync``: ``clk``, ``rst_in_n`` (port), ``test_mode``,
``rst_out_n``.  Two registers without reset sample ``rst_in_n``;
``rst_out_n`` is the second one, or ``rst_in_n`` itself while ``test_mode``
is high.

``lahr_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gclk``.  One
``sg13g2_slgcp_1`` (``GATE`` = ``enable``, ``SCE`` = ``scan_en``).  Engines
gate their datapath registers with it while idle.

``lahr_sram_512x64``: ``clk``, ``scan_en``, ``enable``, ``write``,
``address[8:0]``, ``write_data[63:0]``, ``read_data[63:0]``.
``lahr_sram_256x32``: the same with ``address[7:0]`` and 32-bit data.  They
hold one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` or
``RM_IHPSG13_1P_256x32_c2_bm_bist`` named ``u_macro``: ``A_MEN`` = ``enable
& ~scan_en``, ``A_WEN`` = ``write``, ``A_REN`` = ``~write``, ``A_BM`` all
ones, ``A_DLY`` = 1, BIST inputs 0.  ``read_data`` is the macro's output,
valid after the edge that follows an enabled read.

3 Ingest to buffer ports
========================

Two row buses, row 0 for carriers 0 to 3 and row 1 for carriers 4 to 7.  A
word moves as two consecutive beats on its row's bus, low half (``part`` = 0)
then high half.  Ingest starts a word to carrier ``c`` only in a cycle when
``wr_ready[c]`` is high, and the port then takes both beats.

.. list-table::
   :header-rows: 1

   * - Signal (ingest side)
     - Width
     - Meaning
   * - ``wr_valid``
     - 2
     - one per row
   * - ``wr_carrier``
     - 2 x 2
     - carrier within the row
   * - ``wr_branch``
     - 2 x 1
     -
   * - ``wr_part``
     - 2 x 1
     - 0 low half, 1 high half
   * - ``wr_address``
     - 2 x 9
     - word address, half included
   * - ``wr_data``
     - 2 x 32
     -
   * - ``wr_ready``
     - 8 (input)
     - port ``c`` can take a word now
   * - ``slot_ready``
     - 8
     - pulse: carrier's subslot complete and written
   * - ``slot_half``
     - 8
     - its half, with ``slot_ready``
   * - ``busy_half``
     - 16 (input)
     - bit ``2c + h``: the scheduler holds half ``h`` of carrier ``c``
   * - ``event_skipped``, ``event_overrun``
     - 8 each
     - pulses per carrier
   * - ``event_tlast_error``
     - 16
     - pulses per stream

The port sees its row's bus filtered by the top: ``wr_valid`` (carrier
matches), ``wr_part``, ``wr_branch``, ``wr_address``, ``wr_data``, and drives
``wr_ready``.

4 Engine reads
==============

The correlator and the estimator each drive one request bus: ``rd_request``,
``rd_carrier[2:0]``, ``rd_half``, ``rd_address[7:0]`` (word in the half).
The top routes it to the port of ``rd_carrier`` with ``rd_reduce`` = 1 for
the correlator.  Port ``c`` returns ``rd_valid``, ``rd_reduced`` and
``rd_data[127:0]``; the top ORs the ports' returns into the correlator's bus
(bits 63:0 of reduced returns) and the estimator's bus (full returns).

.. list-table::
   :header-rows: 1

   * - Return
     - Bits
     - Content
   * - full
     - 63:0, 127:64
     - the word of branch 0 and of branch 1
   * - reduced
     - 15:0, 31:16
     - branch 0, even and odd sample, ``{Q8, I8}``
   * - reduced
     - 47:32, 63:48
     - branch 1, even and odd sample

The port registers the request at edge ``e``, the SRAM is clocked at edge
``e + 1``, its output is captured at ``e + 2``, and ``rd_valid`` with its data
leaves the port's output register at ``e + 3``.  With one register at the
engine on each side, data reaches the engine's input register 5 edges after
its request register.  Engines use ``rd_valid``, not the count.

The port has one 128-bit data register for engine returns and subtract
results, because the scheduler never runs an engine read and a subtract pass
of one carrier at once.  ``rd_data`` is that register gated by ``rd_valid``,
so it is 0 outside ``rd_valid``, and a reduced return is 0 in bits 127:64.
The top selects each port's bits 63:0 for the correlator or the estimator by
``rd_reduced``, and ORs bits 127:64 of every port into the estimator's bus.

5 Subtract pass
===============

Per regenerator slot ``s``: ``sub_start[s]`` (pulse), ``sub_carrier``,
``sub_half``, ``sub_first_word[7:0]``, ``sub_words[7:0]`` (1 to 255), then
``sub_valid[s]`` with ``sub_data[63:0]`` (one sample per branch: branch 0 in
31:0, branch 1 in 63:32, even sample of a word first) and ``sub_ready[s]``
back.  A sample moves when ``sub_valid`` and ``sub_ready`` are both high.
The port raises ``sub_done`` (pulse) after the last write-back.  The top
routes slot ``s`` to the port of its carrier and returns that port's
``sub_ready`` and ``sub_done``.

6 Correlator to peak selector
=============================

``corr_valid``, ``corr_base[6:0]`` (offset of lane 0), ``corr_bin[2:0]``,
``corr_last`` (the search's last valid), ``corr_metric[LANES*24-1:0]`` (lane
``l``, offset ``corr_base + l``, in bits ``24l+23:24l``; 0 for offsets of 96
and above).

7 Scheduler interfaces
======================

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
   * - configuration (from ``lahr_regs``)
     - ``cfg_shift[3:0]``, ``cfg_threshold[7:0]``, ``cfg_radius[6:0]``,
       ``cfg_max_cancel[2:0]``
   * - ingest
     - ``slot_ready[7:0]``, ``slot_half[7:0]``, ``busy_half[15:0]`` (out)
   * - buffer ports
     - ``port_shift[31:0]`` (4 bits per carrier, the copied ``SHIFT``)
   * - search (out)
     - ``search_start`` (pulse, to correlator and peak selector),
       ``search_carrier[2:0]``, ``search_half``, ``search_bank``,
       ``search_last_allowed`` (cancellations have reached ``MAX_CANCEL``),
       ``search_threshold[7:0]``, ``search_radius[6:0]``,
       ``cancel_valid[3:0]``, ``cancel_offset[27:0]``, ``cancel_bin[11:0]``
   * - search (in)
     - ``search_done`` (pulse), ``search_count[5:0]``,
       ``search_floor[23:0]``
   * - estimate (out)
     - ``estimate_start`` (pulse), ``estimate_carrier[2:0]``,
       ``estimate_half``, ``estimate_bank``, ``estimate_cancel``,
       ``estimate_index[2:0]``, ``estimate_subslot[15:0]``,
       ``estimate_count[5:0]``, ``estimate_floor[23:0]``
   * - estimate (in)
     - ``estimate_done`` (pulse), with the result below
   * - regenerator
     - ``regen_start[1:0]`` (pulse per slot, out), ``regen_done[1:0]`` (in)
   * - events
     - ``event_processed[7:0]``, ``event_detected[7:0]`` (pulses);
       ``carrier_busy[7:0]``

The peak selector also has the list read port for the estimator:
``list_request``, ``list_bank``, ``list_address[7:0]`` in,
``list_valid``, ``list_data[31:0]`` out.

8 Estimator result
==================

The fields other than the dibits are held from ``estimate_done`` until the
next ``estimate_done``, and are read by the scheduler, the regenerator (at
``regen_start``) and the record FIFO.  ``result_dibits`` is the decision
shift register itself and holds only until the next estimate's first
decision.  The record FIFO writes all 8 beats of a record in the 10 cycles
after ``estimate_done`` and keeps record reads off its SRAMs meanwhile
(``write_hold``), and the scheduler starts no estimate while a result waits
for a regenerator slot, so both take the dibits before they shift.  Bits 1:0
of ``result_dibits`` are 0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
   * - ``result_carrier``, ``result_half``, ``result_cancel``
     - 3, 1, 1
   * - ``result_index``, ``result_subslot``, ``result_count``
     - 3, 16, 6
   * - ``result_offset``, ``result_bin``
     - 7, 3
   * - ``result_metric``, ``result_floor``
     - 24, 24
   * - ``result_tau``
     - 10, signed
   * - ``result_gain0``, ``result_gain1``
     - 32 each, ``{Q, I}``
   * - ``result_freq0``, ``result_freq1``
     - 16 each, signed
   * - ``result_dibits``
     - 206, dibit ``k`` in ``2k+1:2k``

9 Record path and registers
===========================

``lahr_record_fifo`` formats each result into 8 beats, numbers it, admits it
whole or drops it (``event_written``, ``event_dropped`` pulses), and holds the
FIFO.  ``lahr_record_out`` reads the FIFO and drives ``m_axis`` from
registers, with ``event_sent`` at each record's last beat.

``lahr_regs`` has both clocks and both resets.  Its register-domain part holds
the AXI4-Lite slave, the configuration, ``IRQ_*`` and the command toggle.  Its
core-domain part holds the counters, the command receiver and the interrupt
event stretchers.  Its inputs are the event pulses above, ``carrier_busy``
and the FIFO's not-empty flag.

10 Floorplan outline
====================

The macro rows, channels and regions are those of the Lahr-RAD
specification, section 14.  This section gives how the outline follows the cell area and how
wide the channels and their mouths are.

10.1 Sizing
-----------

The layout settings hold one figure for the outline, ``CELL_AREA``, the area
of the final standard cells with decap, spares and clock and repair buffers,
and without filler or gap decap.  The free core holds it at 62%, the SRAMs
and the part of the keep-out inside the core are added, and the core is 1.3
times as tall as wide, rounded up to whole sites and rows.  A smaller cell
area thus gives a smaller die with the same scripts.  The floorplan stops
with an error where the SRAMs that it finds do not match the area and width
in the settings.  The sizing for run AB's cells and for a die of 7 mm2 is
given below.

=======================================  ==============  ==============
Item                                     Run AB's cells  7 mm2 die
=======================================  ==============  ==============
``CELL_AREA``                            3.429 mm2       2.600 mm2
Free core at 62%                         5.530 mm2       4.194 mm2
SRAMs, 16 x 512x64 and 4 x 256x32        2.600 mm2       2.600 mm2
Keep-out inside the core                 0.084 mm2       0.084 mm2
Core                                     2,513.76 x      2,300.16 x
                                         3,269.70 um     2,989.98 um
Die                                      8.343 mm2       6.990 mm2
Band between the rows                    1,700.7 um      1,421.0 um
Rows' west end                           242 um          29 um
=======================================  ==============  ==============

The rows are 2,270.72 um long, so the core is never narrower than that and
two halos, 2,290.72 um.  Below about 2.57 mm2 of cells the width stays there
and the aspect moves toward square, and below about 2.24 mm2 it falls under
1.2:1, where the rows themselves would have to change.  The floorplan check
holds the core to 1.2 to 1.35:1, taller than wide, and the outline to within
one point of 62% for ``CELL_AREA``.

10.2 Orientation
----------------

A landscape core of the same area and aspect would put each row of four
pairs along a 3,270 um edge and leave 998 um beside the rows (719 um at
7 mm2), with a band of 945 um between them (731 um).  The keep-out would
then lie beside the rows, so carrier 7 would need no raising.  The engines
that serve every carrier (correlator, peak selector, estimator and
regenerator) would be split between that short band and the room beside the
rows, the farthest channel mouth about 1,800 um from the latter.  The
portrait core keeps every channel mouth facing one band that holds all the
engines, 1,700 um tall for run AB's cells, and keeps the mouths, gaps and
stack columns that runs N to AA set.  The outline is therefore portrait.  A
landscape layout was not run.

10.3 Channels and mouths
------------------------

A channel mouth carries about 275 signals (Lahr-RAD specification,
section 14.3) on Metal2 and Metal4 at a pitch of 0.48 um.  With half of
each layer's tracks left for the port's own wiring and the supply stacks,
a channel needs 275 x 0.48 um = 132 um, so the channels and the corridor,
whose 113 north pins need less, stay at 140 um.  The mouths hold no cells for 80 um into
the band and 120 um into the channel.  At 80 um into the channel every
overflow gcell of run F1 lay 15 to 40 um behind a mouth, where the channel's
nets gather and the channel held 50 to 65% of its rows.

The ports' cells are left to the placer, as in the layouts before.  The
placer keeps all other cells out of a region, and regions that held each
port beside its pair, with its registers alone (run F4) or with its gates
found by their connections (run F5), made placement and routing worse.
