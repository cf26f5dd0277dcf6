.. ===========================================================================
.. interface.rst   Lahr-RAD ports and registers
.. ===========================================================================

==================
Lahr-RAD interface
==================

1 Ports
=======

Lahr-RAD takes samples from the channelizer on an AXI4-Stream slave and sends
burst records to the layer-2 processor on an AXI4-Stream master, both in the
core domain (``clk_core``).  Its registers and interrupt are in the register
domain (``clk_reg``), behind an AXI4-Lite slave.  Ports are sampled or
launched on the rising edge of their clock, and outputs are driven from
registers.

The ports are listed below.  The edge is the side of the block.  The budget is
the delay outside the block in ``func``, counted from the mean clock arrival
at the port registers, and in ``shift`` all ports have 12 ns of the 40 ns
period.  The reset value is the output's value while its domain is in reset,
and a dash marks an output that is not specified while its valid is low.

=========================  ===  =====  ============  =====  ===========  =====  ==============================================
Port                       Dir  Width  Clock         Edge   Budget       Reset  Meaning
=========================  ===  =====  ============  =====  ===========  =====  ==============================================
``clk_core``               in   1                    north                      core clock, 129.6 MHz, 25 MHz in ``shift``
``clk_reg``                in   1                    north                      register clock, 64.8 MHz, rising edges on
                                                                                every second ``clk_core`` rising edge,
                                                                                25 MHz in ``shift``
``rst_core_n``             in   1      ``clk_core``  north  3.86 ns             core reset, active low, asynchronous at the
                                                                                port, at least 8 ``clk_core`` cycles
``rst_reg_n``              in   1      ``clk_reg``   north  7.7 ns              register domain and AXI4-Lite reset, active
                                                                                low, at least 8 ``clk_reg`` cycles
``test_mode``              in   1                    north  low                 high in ``shift``, bypasses the reset
                                                                                synchronisers
``scan_en``                in   1                    north  low                 high in ``shift``, scan shift enable and
                                                                                clock gate test enable, holds the SRAM
                                                                                enables off
``scan_in[15:0]``          in   16     its chain's   north  half period         scan chain inputs
``scan_out[15:0]``         out  16     its chain's   north  half period  0      scan chain outputs, low while the chain's
                                                                                domain is in reset (bit 7 on ``clk_reg``)
``s_axis_tdata[31:0]``     in   32     ``clk_core``  west   2.9 ns              sample, Q in 31:16 and I in 15:0, 16-bit
                                                                                two's complement each
``s_axis_tdest[3:0]``      in   4      ``clk_core``  west   2.9 ns              stream ``s`` = ``2c + b``, carrier ``c`` in
                                                                                3:1, branch ``b`` in 0
``s_axis_tlast``           in   1      ``clk_core``  west   2.9 ns              last sample (509) of the stream's subslot
``s_axis_tvalid``          in   1      ``clk_core``  west   2.9 ns              beat valid
``s_axis_tready``          out  1      ``clk_core``  west   2.9 ns       0      block takes the beat
``m_axis_tdata[63:0]``     out  64     ``clk_core``  east   3.9 ns       \-     record beat
``m_axis_tlast``           out  1      ``clk_core``  east   3.9 ns       \-     last beat of a record (beat 7)
``m_axis_tvalid``          out  1      ``clk_core``  east   3.9 ns       0      beat valid
``m_axis_tready``          in   1      ``clk_core``  east   3.9 ns              receiver takes the beat
``s_axil_awaddr[11:0]``    in   12     ``clk_reg``   north  7.7 ns              write byte address
``s_axil_awvalid``         in   1      ``clk_reg``   north  7.7 ns              write address valid
``s_axil_awready``         out  1      ``clk_reg``   north  7.7 ns       0      write address taken
``s_axil_wdata[31:0]``     in   32     ``clk_reg``   north  7.7 ns              write data
``s_axil_wstrb[3:0]``      in   4      ``clk_reg``   north  7.7 ns              write byte lanes
``s_axil_wvalid``          in   1      ``clk_reg``   north  7.7 ns              write data valid
``s_axil_wready``          out  1      ``clk_reg``   north  7.7 ns       0      write data taken
``s_axil_bresp[1:0]``      out  2      ``clk_reg``   north  7.7 ns       \-     write response, ``OKAY`` (0) or ``SLVERR`` (2)
``s_axil_bvalid``          out  1      ``clk_reg``   north  7.7 ns       0      write response valid
``s_axil_bready``          in   1      ``clk_reg``   north  7.7 ns              write response taken
``s_axil_araddr[11:0]``    in   12     ``clk_reg``   north  7.7 ns              read byte address
``s_axil_arvalid``         in   1      ``clk_reg``   north  7.7 ns              read address valid
``s_axil_arready``         out  1      ``clk_reg``   north  7.7 ns       0      read address taken
``s_axil_rdata[31:0]``     out  32     ``clk_reg``   north  7.7 ns       \-     read data
``s_axil_rresp[1:0]``      out  2      ``clk_reg``   north  7.7 ns       \-     read response, ``OKAY`` (0) or ``SLVERR`` (2)
``s_axil_rvalid``          out  1      ``clk_reg``   north  7.7 ns       0      read data valid
``s_axil_rready``          in   1      ``clk_reg``   north  7.7 ns              read data taken
``irq``                    out  1      ``clk_reg``   north  7.7 ns       0      interrupt, active high level
=========================  ===  =====  ============  =====  ===========  =====  ==============================================

The reset ports are asynchronous at the boundary and pass a synchroniser, but
they are still given half their clock's period, as are the scan ports in
``func``.  ``test_mode`` and ``scan_en`` are held low in ``func``.  The
AXI4-Lite slave has no ``AWPROT`` or ``ARPROT`` inputs, and the interconnect's
protection bits are not used.  The control outputs (the ready and valid
outputs and ``irq``) are 0 from the edge at which their domain's internal
reset asserts, while the data and response outputs beside them may be unknown
until their first transfer.

2 Sample stream
===============

A beat moves at a rising edge of ``clk_core`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high.  Each beat holds one sample of the stream
that ``s_axis_tdest`` names, and all 16 values of ``s_axis_tdest`` are
streams.  ``s_axis_tlast`` marks the stream's sample 509, the last of its
subslot.  The block checks where ``tlast`` falls and drops the carrier's
samples after an error (Lahr-RAD specification, section 5).  The port has no
``tkeep``, ``tstrb``, ``tid`` or ``tuser``.

``s_axis_tready`` is low in each cycle in which the core is in reset, and the
block ignores ``s_axis_tvalid`` and the beat then.  A beat that the
channelizer keeps offering through a core reset is taken once
``s_axis_tready`` rises after the reset, and its carrier then drops samples
until the latest beat of each branch has carried ``tlast``.  Out of reset,
``s_axis_tready`` is low only when some stream's hold is full and that
stream's next beat would complete a word.
It depends on state only, never on the beat offered.

At the real rate a stream delivers one beat every 1,800 core cycles, and
``s_axis_tready`` stays high.  The block takes a beat every cycle for as long
as no stream fills its hold.

3 Record stream
===============

A beat moves at a rising edge of ``clk_core`` at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high.  A record is 8 beats, with ``m_axis_tlast``
on beat 7 only, and its fields are given in the Lahr-RAD specification,
section 11.  Beat 0 holds the length (8) in bits 63:60 and the sequence number
in bits 59:44.  Records leave in the order in which they were made.
``m_axis_tvalid`` may be low between the beats of one record.

``m_axis_tvalid`` is low in each cycle in which the core is in reset, and it
rises after the reset once the FIFO holds a beat.  Once it is high,
``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold until the beat
is taken, except that a core reset lowers ``m_axis_tvalid`` at once.  A
record cut this way ends without ``tlast``, and the beats not yet taken are
lost.  The first record after a core reset has sequence number 0.

``m_axis_tready`` may be low for any length of time, and it may wait for
``m_axis_tvalid``.  The engines never wait for it.  The FIFO holds 256 beats,
and its output stage up to 4 more.  A record is admitted when 8 of the 256
are free, and is otherwise dropped whole and counted in ``RECORDS_DROPPED``.
A storm subslot makes up to 40 records, of which an empty FIFO takes 32, so a
receiver that holds ``m_axis_tready`` low through a storm loses the rest.

The sequence number counts every record made since the core reset, dropped
ones included, and wraps from 0xFFFF to 0, as does the subslot number in bits
30:15.  A gap in the sequence numbers received is the number of records
dropped.  A receiver that is reset with ``rst_core_n`` discards a record cut
by the reset with its own reset.  A receiver that was not reset sees the cut
record's beats and the next record as one packet whose beat count differs from
the length in its first beat, and drops it.

4 Register access
=================

The AXI4-Lite slave is clocked by ``clk_reg`` and reset by ``rst_reg_n``.
Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
The slave follows these rules:

* The write address and write data may arrive in either order or together.
  The write is performed when both are held, and ``bvalid`` rises the next
  cycle.  One write and one read may be in progress at a time.
* A read returns ``rvalid`` with its data one or two cycles after the address
  handshake.
* ``wstrb`` selects byte lanes.  Every writable field lies in byte 0, so a
  write with ``wstrb[0]`` low changes nothing and still responds ``OKAY``.
* A read of an address with no register, or a write to an address with no
  writable register, returns ``SLVERR`` (read data 0).
* While the core is in reset, a read of a core-side register returns
  ``SLVERR`` with data 0, and a write to ``COMMAND`` returns ``SLVERR`` and
  has no effect.

5 Register map
==============

The registers are listed below.  Side names the domain that holds the
register.

========  ====================  ======  ====  ======================  ==========================================
Offset    Name                  Access  Side  Reset                   Fields
========  ====================  ======  ====  ======================  ==========================================
0x000     ``ID``                RO      reg   0x4C524144              block identifier
0x004     ``INFO``              RO      reg   0x0010080A at 10 lanes  7:0 ``LANES``, 15:8 carriers, 23:16 streams
0x010     ``SHIFT``             RW      reg   6                       3:0 correlator window shift, a value above
                                                                      8 stored as 8
0x014     ``THRESHOLD``         RW      reg   0x80                    7:0 detection threshold over the floor,
                                                                      unsigned 4.4
0x018     ``RADIUS``            RW      reg   8                       6:0 suppression radius in quarter symbols
0x01C     ``MAX_CANCEL``        RW      reg   4                       2:0 cancellations per subslot, a value
                                                                      above 4 stored as 4
0x020     ``COMMAND``           WO      core  0                       0 clear all counters (write 1), reads
                                                                      return 0
0x024     ``IRQ_ENABLE``        RW      reg   0                       2:0 enables of the ``IRQ_STATUS`` bits
0x028     ``IRQ_STATUS``        RW1C    reg   0                       0 record written, 1 record dropped,
                                                                      2 subslot skipped
0x02C     ``STATUS``            RO      core  0                       7:0 carrier busy, 8 record FIFO not empty
0x040+4c  ``SKIPPED[c]``        RO      core  0                       15:0 skipped subslots of carrier ``c``
0x060+4c  ``PROCESSED[c]``      RO      core  0                       15:0 subslots processed on carrier ``c``
0x080+4c  ``DETECTED[c]``       RO      core  0                       15:0 records made for carrier ``c``
0x0A0+4s  ``TLAST_ERR[s]``      RO      core  0                       15:0 ``tlast`` errors of stream ``s``
0x0E0+4c  ``OVERRUNS[c]``       RO      core  0                       15:0 overruns of carrier ``c``
0x100     ``RECORDS_SENT``      RO      core  0                       15:0 records whose last beat left on
                                                                      ``m_axis``
0x104     ``RECORDS_DROPPED``   RO      core  0                       15:0 records dropped because the FIFO was
                                                                      full
========  ====================  ======  ====  ======================  ==========================================

Counters saturate at 0xFFFF.  ``irq`` is the registered OR of the
``IRQ_STATUS`` bits whose ``IRQ_ENABLE`` bit is set.

6 Order of accesses
===================

The outcome of
two requests that meet on one resource is given below.  Where the order is
free, no data changes and the bench accepts either order.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Resource
     - Requests that meet
     - Outcome
   * - Stream buffer pair
     - an owed subtract write-back and any other access
     - The write-back goes first and the other access waits.
   * - Stream buffer pair
     - an engine read and an ingest write
     - The read goes first.  Ingest keeps the word in the stream's hold and
       writes it in a later cycle.
   * - Stream buffer pair
     - an ingest write and a subtract read
     - The ingest write goes first and the pass stalls, both branches
       together.  A write-back still follows its read within 5 cycles.
   * - Stream buffer pair
     - an engine read and a subtract pass, or a correlator read and an
       estimator read, of one carrier
     - They never meet, because the scheduler runs one step of a carrier at a
       time.
   * - Stream buffer word
     - an ingest write and an engine or subtract access
     - They never meet, because ingest writes only the half that the
       scheduler does not hold and drops an overrun.
   * - Row bus
     - finished words of several streams
     - The order is free.
   * - List bank
     - the peak selector's write and the estimator's read
     - The write goes first and the read waits one cycle.  They address
       different carriers' lists.
   * - Record FIFO
     - a record offered for admission
     - It is admitted whole when 8 beats are free, else dropped whole and
       counted.  A beat that leaves in the same cycle may or may not count
       as free.  Each sequence number appears either as a whole record on
       ``m_axis`` or in ``RECORDS_DROPPED``.
   * - Record FIFO
     - the write of an admitted record and a read for ``m_axis``
     - The order is free.  Beats leave in order, a beat may leave before the
       rest of its record is written, and only the spacing of beats on
       ``m_axis`` changes.
   * - Register
     - a write and a read of one register accepted in one cycle
     - The read returns the value from before the write.
   * - ``IRQ_STATUS`` bit
     - a write of 1 and an interrupt event in one cycle
     - The bit stays set.
   * - ``COMMAND``
     - a write while the core is in reset
     - ``SLVERR``, and no command is issued, then or after the reset.
   * - ``COMMAND``
     - a write while the register domain is in reset
     - The write is not taken (``awready`` and ``wready`` are low).  A write
       already performed when the reset asserts has cleared the counters, and
       its response is lost with the transfer.
   * - Counter
     - a clear by ``COMMAND`` and an event in one core cycle
     - The clear wins and the event is not counted.
   * - Counter or ``STATUS``
     - a read and a change
     - The read returns the old or the new value.
   * - Configuration
     - a write and the start of a subslot's processing
     - The subslot takes the old or the new value of each register, and
       keeps its copy to its end, through a register reset too.
   * - Estimator result
     - the held result and the next estimate
     - The next estimate may run while the held result is formatted into its
       record and while its regenerator slot starts.  The record FIFO writes
       the record's 8 beats in the 10 cycles after the estimate ends, ahead of
       any record read, and the next estimate's first decision comes later
       than that.  A new estimate does not start while a finished one waits
       for a regenerator slot.  Each record comes from one estimate.
   * - Correlator, estimator, regenerator slot
     - several waiting carriers
     - The engine serves the waiting carrier next after the one it served
       last, in carrier order and wrapping from 7 to 0.  After a core reset carrier 0 comes
       first.  Which of two free regenerator slots takes a carrier is free.
