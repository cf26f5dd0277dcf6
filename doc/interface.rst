.. ===========================================================================
.. interface.rst   Lahr-RAD ports and registers
.. ===========================================================================

==============================
Lahr-RAD interface
==============================

1 Register access
=================

The AXI4-Lite slave is clocked by ``clk_reg`` and reset by ``rst_reg_n``.
Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored.

* The write address and write data may arrive in either order or together.
  The write is performed when both are held, and ``bvalid`` rises the next
  cycle.  One write and one read may be in progress at a time.
* A read returns ``rvalid`` with its data one or two cycles after the address
  handshake.
* When a write and a read of the same register are accepted in one cycle, the
  read returns the value from before the write.
* ``wstrb`` selects byte lanes.  Every writable field lies in byte 0, so a
  write with ``wstrb[0]`` low changes nothing (and still responds ``OKAY``).
* A read of an address with no register, or a write to an address with no
  writable register, returns ``SLVERR`` (read data 0).
* While the core is in reset, a read of a core-side register returns
  ``SLVERR`` with data 0, and a write to ``COMMAND`` returns ``SLVERR`` and
  has no effect.
* An interrupt event and a write of 1 to the same ``IRQ_STATUS`` bit in one
  cycle leave the bit set.

2 Register map
==============

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - reg
     - 0x4C524144
     - block identifier
   * - 0x004
     - ``INFO``
     - RO
     - reg
     - 0x0010080A at 10 lanes
     - 7:0 ``LANES``, 15:8 carriers, 23:16 streams
   * - 0x010
     - ``SHIFT``
     - RW
     - reg
     - 6
     - 3:0 correlator window shift; a value above 8 is stored as 8
   * - 0x014
     - ``THRESHOLD``
     - RW
     - reg
     - 0x80
     - 7:0 detection threshold over the floor, unsigned 4.4
   * - 0x018
     - ``RADIUS``
     - RW
     - reg
     - 8
     - 6:0 suppression radius in quarter symbols
   * - 0x01C
     - ``MAX_CANCEL``
     - RW
     - reg
     - 4
     - 2:0 cancellations per subslot; a value above 4 is stored as 4
   * - 0x020
     - ``COMMAND``
     - WO
     - core
     - 0
     - 0 clear all counters (write 1); reads return 0
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - reg
     - 0
     - 2:0 enables of the ``IRQ_STATUS`` bits
   * - 0x028
     - ``IRQ_STATUS``
     - RW1C
     - reg
     - 0
     - 0 record written, 1 record dropped, 2 subslot skipped
   * - 0x02C
     - ``STATUS``
     - RO
     - core
     - 0
     - 7:0 carrier busy, 8 record FIFO not empty
   * - 0x040 + 4c
     - ``SKIPPED[c]``
     - RO
     - core
     - 0
     - 15:0 skipped subslots of carrier ``c``
   * - 0x060 + 4c
     - ``PROCESSED[c]``
     - RO
     - core
     - 0
     - 15:0 subslots processed on carrier ``c``
   * - 0x080 + 4c
     - ``DETECTED[c]``
     - RO
     - core
     - 0
     - 15:0 records made for carrier ``c``
   * - 0x0A0 + 4s
     - ``TLAST_ERR[s]``
     - RO
     - core
     - 0
     - 15:0 ``tlast`` errors of stream ``s``
   * - 0x0E0 + 4c
     - ``OVERRUNS[c]``
     - RO
     - core
     - 0
     - 15:0 overruns of carrier ``c``
   * - 0x100
     - ``RECORDS_SENT``
     - RO
     - core
     - 0
     - 15:0 records whose last beat left on ``m_axis``
   * - 0x104
     - ``RECORDS_DROPPED``
     - RO
     - core
     - 0
     - 15:0 records dropped because the FIFO was full

Counters saturate at 0xFFFF.  ``irq`` is the OR of ``IRQ_STATUS`` and
``IRQ_ENABLE``, registered.
