STRUMA-DTF interface
====================

This document gives what is seen at the ports and registers of ``dtf_top`` and
``dtf_tile``, fully enough to verify the block from. The formats of track,
configuration and result words are in the specification (Track word,
Configuration, Result packet).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_trig``
     - in
     - 1
     -
     - south, at the west corner
     -
   * - ``clk_cfg``, ``rst_trig_n``, ``rst_cfg_n``
     - in
     - 1
     -
     - south
     - resets asynchronous
   * - ``trk_valid``, ``trk_last``, ``trk_data``
     - in
     - 1, 1, 64
     - ``clk_trig``
     - west
     - 420 ps input
   * - ``trk_ready``
     - out
     - 1
     - ``clk_trig``
     - west
     - 520 ps output
   * - ``res_valid``, ``res_last``, ``res_data``
     - out
     - 1, 1, 64
     - ``clk_trig``
     - east
     - 520 ps output
   * - ``res_ready``
     - in
     - 1
     - ``clk_trig``
     - east
     - 420 ps input
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - ``clk_cfg``
     - south
     - 8 ns input
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``clk_cfg``
     - south
     - 8 ns output
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - held by case analysis
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - shift clocks
     - south
     - see Scan

Port budgets count from the mean clock arrival at the registers. Every port is
registered at the pin.

Track input
-----------

A word is transferred on a rising edge of ``clk_trig`` where ``trk_valid`` and
``trk_ready`` are both high. ``trk_last`` marks the final track of an event;
every event has at least one track. The source may raise ``trk_valid`` at any
time and must hold the word until it is taken. ``trk_ready`` is a register
output ANDed with the synchronized reset, so it may fall without a transfer.

Result output
-------------

A word is transferred on a rising edge of ``clk_trig`` where ``res_valid`` and
``res_ready`` are both high. The receiver may hold ``res_ready`` low for any
time; no word is lost or repeated. Packets leave in event arrival order.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``clk_cfg``. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and, for a write, ``cfg_wdata``, and holds them until ``cfg_ack`` is high. The
block performs the access and raises ``cfg_ack``; for a read ``cfg_rdata``
holds the value while ``cfg_ack`` is high. The requester then lowers
``cfg_req``, and the block lowers ``cfg_ack``. A new request may start once
``cfg_ack`` is low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
   * - 0x00
     - ``ID``
     - read only
     - 31:0 = 0x445446 in 31:8, ``N_ENGINES`` in 3:0
     - 0x44544600 + ``N_ENGINES``
   * - 0x01
     - ``CURV_MAX``
     - read/write
     - 15:0
     - 0xFFFF
   * - 0x02
     - ``Z0_MAX``
     - read/write
     - 11:0
     - 0xFFF
   * - 0x03
     - ``QUAL_MIN``
     - read/write
     - 3:0
     - 0x0
   * - 0x04
     - ``DZ_MAX``
     - read/write
     - 12:0
     - 0x1FFF
   * - 0x05
     - ``R_REF``
     - read/write
     - 14:0
     - 0x0400
   * - 0x06
     - ``M_LO``
     - read/write
     - 15:0
     - 0x0000
   * - 0x07
     - ``M_HI``
     - read/write
     - 15:0
     - 0xFFFF
   * - 0x08
     - ``R_LO``
     - read/write
     - 15:0
     - 0x0000
   * - 0x09
     - ``R_HI``
     - read/write
     - 15:0
     - 0xFFFF

Bits above a register's field read as zero and are ignored on write. Other
addresses read as zero, and writes to them are acknowledged and ignored.

A written value reaches the ``clk_trig`` shadow through the configuration
crossing. An event takes the shadow as it stood when its dispatch began. A
write whose ``cfg_ack`` rose at least 400 ns before the first track word of an
event is accepted applies to that event and every later one. A write
acknowledged while an event is in the tiles never changes that event.
