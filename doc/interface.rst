.. ============================================================================
.. interface.rst
.. tof_depth ports and registers
.. ============================================================================

====================================
tof_depth Depth Processor: Interface
====================================

1. Ports
========

The block has the ports below. Stream ports follow AXI4-Stream: a transfer
happens on a rising ``core_clk`` edge where ``tvalid`` and ``tready`` are both
high, and an asserted ``tvalid`` with its data holds until the transfer.

.. table:: Ports

   ===================== ===== ====== ========= ================================================
   Port                  Dir   Width  Clock     Function
   ===================== ===== ====== ========= ================================================
   ``core_clk``          in    1                core clock, 1066.67 MHz
   ``core_rst_n``        in    1      async     core reset, active low
   ``s_pixel_tdata``     in    128    core_clk  two pixels of four 12-bit taps
   ``s_pixel_tvalid``    in    1      core_clk  beat valid
   ``s_pixel_tready``    out   1      core_clk  beat accepted
   ``s_pixel_tlast``     in    1      core_clk  last beat of a row
   ``s_pixel_tuser``     in    1      core_clk  first beat of a frame
   ``m_spot_tdata``      out   64     core_clk  spot record or trailer
   ``m_spot_tvalid``     out   1      core_clk  record valid
   ``m_spot_tready``     in    1      core_clk  record accepted
   ``m_spot_tlast``      out   1      core_clk  trailer of a frame
   ``m_dense_tdata``     out   64     core_clk  four 16-bit depths
   ``m_dense_tvalid``    out   1      core_clk  beat valid
   ``m_dense_tready``    in    1      core_clk  beat accepted
   ``m_dense_tlast``     out   1      core_clk  last beat of a grid row
   ``m_dense_tuser``     out   1      core_clk  first beat of a frame
   ``reg_clk``           in    1                register clock, 200 MHz
   ``reg_rst_n``         in    1      async     register reset, active low
   ``reg_req``           in    1      reg_clk   access request
   ``reg_write``         in    1      reg_clk   1 for a write
   ``reg_addr``          in    8      reg_clk   32-bit word address
   ``reg_wdata``         in    32     reg_clk   write data
   ``reg_ack``           out   1      reg_clk   access done, one cycle
   ``reg_rdata``         out   32     reg_clk   read data, valid with reg_ack
   ``scan_en``           in    1                scan shift enable
   ``scan_in``           in    16               scan chain inputs
   ``scan_out``          out   16               scan chain outputs
   ===================== ===== ====== ========= ================================================

Pixel p of a beat (pixel 0 is the left one) holds tap t in
``s_pixel_tdata[64p + 16t + 11 : 64p + 16t]``. The upper four bits of every
container should be zero and are ignored.

2. Register port
================

A requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack``. The block samples the request
on a rising ``reg_clk`` edge and raises ``reg_ack`` for exactly the following
cycle, with ``reg_rdata`` valid in that cycle for a read. A write takes effect
on the sampling edge. The next request may start in the cycle after the
acknowledge. ``reg_ack`` stays low during a register reset and for three
``reg_clk`` cycles after the domain leaves reset (the third rising edge after
``reg_rst_n`` rises), so a request that waited is acknowledged in the fourth. Each reset pin must be held low for at least two
cycles of its domain's clock. Every access completes within seven ``reg_clk``
cycles of the end of a register reset, whatever the core domain does. Reads of
unlisted addresses return 0 and writes to them are ignored. ``reg_rdata`` is 0
outside the acknowledge cycle.

3. Registers
============

The registers are listed below. Fields not shown read as 0 and ignore writes.

.. table:: Register map

   ====== ====================== ====== ============ =============================================
   Addr   Name                   Access Default      Fields
   ====== ====================== ====== ============ =============================================
   0x00   ``CTRL``               RW     0x0000_0000  bit 0 ``ENABLE``; bit 1 ``COMMIT`` (write 1, reads 0)
   0x01   ``STATUS``             RO     0x0000_0000  bit 0 ``COMMIT_BUSY``
   0x02   ``ERRORS``             W1C    0x0000_0000  bit 0 ``COMMIT_REFUSED``; bit 1 ``ROW_LENGTH``;
                                                     bit 2 ``FRAME_SYNC``; bit 3 ``UNTRACKED``
                                                     (a frame had an untracked peak, for
                                                     capacity or for spacing)
   0x04   ``FRAME_HEIGHT``       RW     480          bits 8:0, rows per frame
   0x05   ``PEAK_THRESHOLD``     RW     256          bits 12:0, amplitude threshold
   0x06   ``MATCH_WINDOW``       RW     2            bits 1:0, match distance in pixels
   0x07   ``MOD_FREQ_KHZ``       RW     100000       bits 18:0, modulation frequency in kHz
   0x08   ``FILL_DEPTH``         RW     0            bits 15:0, depth of a frame without spots
   0x09   ``GUIDE_SHIFT``        RW     9            bits 3:0, guide bin scale
   0x10   ``FRAME_COUNT``        RO     0            bits 15:0, frame number of the last snapshot
   0x11   ``SPOT_COUNT``         RO     0            bits 10:0, records of that frame
   0x12   ``UNTRACKED_COUNT``    RO     0            bits 9:0, untracked peaks of that frame,
                                                     saturating at 1023
   0x13   ``LIST_COUNT``         RO     0            bits 9:0, entries of the list it wrote
   0x1F   ``VERSION``            RO     0x0001_0000  block version
   ====== ====================== ====== ============ =============================================

The configuration registers (0x04 to 0x09) take effect only through a commit,
which freezes them into the staging copy. Every refresh fetches that copy
again (specification, section 10.4). ``ERRORS`` bits are sticky and cleared by
writing 1. Bits 1 to 3 are set from the status snapshots. The status registers
0x10 to 0x13 show the last snapshot, which is at most one frame old. Until the
core clock has run through a core reset, ``ERRORS`` bits 1 to 3 and the
registers 0x10 to 0x13 may show any value, and software clears ``ERRORS``
after that reset.

4. Requests that meet
=====================

The outcome of each case below is fixed.

.. table:: Concurrent requests

   ================================================ ==============================================
   Case                                             Outcome
   ================================================ ==============================================
   Register write after a commit's freeze, while    The register changes; the staging copy does
   it is in flight                                  not, so the write applies at the next commit
   Commit while ``COMMIT_BUSY`` is set              Refused: ``ERRORS.COMMIT_REFUSED`` is set and
                                                    nothing else changes; the ``ENABLE`` bit of
                                                    the same write takes effect
   Commit while a refresh handshake runs            Accepted: the staging copy is frozen when the
                                                    refresh ends, with the register writes made
                                                    until then, and the commit follows it
   ``COMMIT`` and ``ENABLE`` in one write           The staging copy is frozen first, so the first
                                                    frame uses the committed values
   Commit handshake ends as a frame starts          The frame uses the copy captured before its
                                                    first beat; otherwise the next frame does
   Two lanes close in one cycle                     The lower lane is taken first; the other waits
                                                    a cycle, with no effect on results
   A peak matches an entry whose lane has closed    Allowed; matching and measurement are joined
                                                    at the row's write-back
   Read and write of one SRAM word                  Never in one cycle: every SRAM has one
                                                    access per cycle, arbitrated inside the unit
   ``ERRORS`` write 1 and a new error together      The bit stays set
   ================================================ ==============================================
