STRUMA-DTF interface
====================

This document gives what is seen at the ports and registers of ``dtf_top`` and
``dtf_tile``, fully enough to verify the block from. The formats of track,
configuration and result words are in the specification (Track word,
Configuration, Result packet). Cycle counts are rising edges of the clock
named, and ``E`` is ``N_ENGINES``.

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
     - see `Scan`_

Port budgets count from the mean clock arrival at the registers. Every port is
registered at the pin. ``trk_ready``, ``res_valid`` and ``cfg_ack`` are
registers ANDed with the inverse of their domain's synchronized reset, so they
change only on their own clock's rising edge.

Track input
-----------

A word is transferred on a rising edge of ``clk_trig`` where ``trk_valid`` and
``trk_ready`` are both high. ``trk_last`` marks the final word of an event, and
every event has at least one word. You may raise ``trk_valid`` at any time and
leave gaps between the words of an event, but you must hold the word until it
is taken. A ``clk_trig`` reset is the one exception, after which you drop the
word and the rest of its event and start again with the first track of a new
event (see `Resets`_). Bit 63 of the word (the sign of the curvature) gives the charge. The
first 24 words of each charge are kept and numbered in arrival order within
their charge. Further words of that charge are taken and dropped, and set the
charge's overflow flag in the header.

``trk_ready`` is low in these cases:

.. list-table::
   :header-rows: 1

   * - Cause
     - Length
   * - a ``clk_trig`` reset, and after it until the configuration shadow has
       been reloaded
     - see `Resets`_
   * - eight events are held (an event holds its slot from its first word
       until the last word of its packet has been read for output).
       ``trk_ready`` falls in the cycle after the last word of the eighth
       event, so no word of a ninth is taken.
     - until a packet has been read out, plus at most one cycle
   * - a word waits for its SRAM while dispatch reads the same SRAM (reads
       win)
     - at most 24 consecutive cycles, while the positive tracks of an event
       are sent to the tiles, and single cycles during the negative broadcast

``trk_ready`` never falls in the middle of an event because of the slots. In an
SRAM stall the pins take two more words into their buffer, so ``trk_ready``
falls two transfers after the word in front stops moving.

Result output
-------------

A word is transferred on a rising edge of ``clk_trig`` where ``res_valid`` and
``res_ready`` are both high. While ``res_valid`` is high and ``res_ready`` low,
``res_valid``, ``res_last`` and ``res_data`` hold, except in a ``clk_trig``
reset. Each event gives one packet (header, then its pairs in descending key
order), with ``res_last`` on the final word and on the header when no pair is
kept. Packets leave in the order in which their first track words arrived and
are never interleaved. You may hold ``res_ready`` low for any
time, and no word is lost or repeated. ``res_data`` and ``res_last`` are defined
only while ``res_valid`` is high.

``res_valid`` can be low between the words of one packet. The output FIFO holds
four words and the words are read against its free entries, so with
``res_ready`` held high a packet leaves in groups of four words with two idle
cycles between groups (a nine-word packet takes 13 cycles). The output also
waits while the merge writes a result slot, because merge writes win over
output reads at the result SRAM.

The time from an event's last track word to its header depends on the event and
on the events ahead of it. With the block otherwise idle, ``res_ready`` high and
``N_ENGINES`` = 1, the header of an event with no pair to form is taken exactly
108 cycles after the edge that takes the last track word. That of a full event
(24 + 24 tracks) is taken at most 519 cycles after it. When every pair passes
it is taken 516 to 519 cycles after it, with the phase of the tiles' four-cycle
count. An event behind others waits about one repeat period (specification,
Event timeline) for each event ahead of it, and at most eight events are held.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``clk_cfg``. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and, for a
write, ``cfg_wdata``, and hold them until ``cfg_ack`` is high. The block
performs the access and raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the
value while ``cfg_ack`` is high and until the next access or a ``clk_cfg``
reset, which clears it to zero. You then lower ``cfg_req``, and the block
lowers ``cfg_ack``. A new request may start once ``cfg_ack`` is low.

If the first rising edge of ``clk_cfg`` that samples ``cfg_req`` high is edge
k, the access is made on edge k + 1 and ``cfg_ack`` is high after it. A request
first sampled just after a ``clk_cfg`` reset is the exception (see `Resets`_).
If the first edge that samples ``cfg_req`` low is edge j, ``cfg_ack`` falls on
edge j + 1. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must be stable from edge
k until you see ``cfg_ack`` high. A complete access therefore takes at least
four ``clk_cfg`` cycles. ``cfg_rdata`` is meaningful only for reads.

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
     - 31:8 = 0x445446, 3:0 = ``N_ENGINES``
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
addresses read as zero, and writes to them are acknowledged and ignored. A read
returns the ``clk_cfg`` register, never the ``clk_trig`` shadow.

When configuration applies
~~~~~~~~~~~~~~~~~~~~~~~~~~

A written value reaches the ``clk_trig`` shadow through the configuration
crossing, which copies all nine registers at once. An event takes the whole
shadow when its dispatch begins, so these rules hold:

- Every event is processed with the values that all nine registers held at
  one instant.
- A write whose ``cfg_ack`` rose at least 400 ns before the first track word
  of an event is taken applies to that event and every later one.
- A write never applies to an event whose header left the block before the
  write's ``cfg_ack`` rose. In between, either outcome is correct.
- A later event never uses older values than an earlier one.

Writes that follow each other quickly all reach the shadow. A write made while
the crossing is busy waits for the next copy, which starts as soon as the
previous one has been acknowledged. The longest time from the ``clk_cfg`` edge
that raises ``cfg_ack`` to the shadow is ten ``clk_cfg`` cycles and five
``clk_trig`` cycles, 205.2 ns at 50 MHz. It is reached by a write that just
misses a copy.

You may stop ``clk_cfg`` in function mode. The shadow keeps its values and
events are processed with them. The 400 ns of a write then count only while
``clk_cfg`` runs.

Resets
------

Both reset pins are asynchronous and active low. The minimum length of each
reset, and the order that power-up needs, are in the specification (Reset
lengths).

.. list-table::
   :header-rows: 1

   * - Event at the pins
     - What you see
   * - ``rst_trig_n`` falls
     - ``trk_ready`` is low after the second or third ``clk_trig`` edge and
       ``res_valid`` one edge later. Words taken before that are lost with
       their events. A packet being sent stops without ``res_last``, and you
       discard it.
   * - ``rst_trig_n`` rises
     - the event number restarts at 0. ``trk_ready`` rises once the shadow
       has been reloaded from the registers, within 300 ns when ``clk_cfg`` is
       running and out of reset. If ``rst_cfg_n`` is low when ``rst_trig_n``
       rises, or falls before ``trk_ready`` rises, ``trk_ready`` rises by the
       later of 300 ns after the rise of ``rst_trig_n`` and 400 ns after the
       rise of ``rst_cfg_n``. If ``clk_cfg`` is stopped, ``trk_ready`` rises
       only once it runs again. A word that you hold offered through the
       reset is the first one taken, and it must be the first track of a new
       event.
   * - ``rst_cfg_n`` falls
     - ``cfg_ack`` is low after the second or third ``clk_cfg`` edge, and
       ``cfg_rdata`` is zero one edge later. The registers take their reset
       values. Events already dispatched keep their configuration.
   * - ``rst_cfg_n`` rises
     - a request that you hold high through the reset is served: ``cfg_ack``
       rises by the fifth ``clk_cfg`` edge after the pin. A request first
       sampled by one of the first three ``clk_cfg`` edges after the pin is
       served in the same way. The reset values reach the shadow within
       400 ns and apply to events dispatched after that.

An event that was being sent when ``rst_trig_n`` fell is lost whole. You must
not send its remaining tracks after the reset, because the block would number
them as a new event and report them as complete at ``trk_last``. ``trk_ready``
is low in a reset just as in a stall, so the track port alone cannot tell you
of the reset. Your sender must be reset with ``rst_trig_n``, or told of it by
the chip's reset sequencing, before ``trk_ready`` rises again.

A ``clk_cfg`` reset alone does not disturb the track input or the output
link. While ``rst_cfg_n`` is low the shadow is not updated.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - ``u_sram_pos``, ``u_sram_neg``
     - a track write from the input and a dispatch read in one cycle
     - the read wins, and the write waits (``trk_ready`` may fall, see
       `Track input`_)
   * - ``u_sram_res``
     - a merge write and an output read in one cycle
     - the write wins, and the output pauses
   * - register and crossing
     - a write while the crossing copies the registers
     - the copy holds the values from before the write, which follows in
       the next copy
   * - shadow and dispatch
     - a shadow update while an event is in the tiles
     - the event keeps the configuration it was dispatched with
   * - result slot and input
     - a new event and a slot whose packet has not been read
     - the new event waits with ``trk_ready`` low, so a result is never
       overwritten

Tile ports
----------

``dtf_tile`` is placed eight times, ``u_tile0`` to ``u_tile3`` in the north row
and ``u_tile4`` to ``u_tile7`` in the south row. Tile k and tile k + 4 share
spine stage k (column k, counted from the west). All pins face the spine and
are registered at the tile's edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk_trig``
     - in
     - 1
     - ungated clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine, one cycle later for each column
       further east. The tile leaves reset one cycle after its pin, so its
       first word or pop comes in the second cycle with ``rst_n`` high or
       later.
   * - ``dist_valid``, ``dist_kind``, ``dist_index``, ``dist_data``
     - in
     - 1, 2, 5, 64
     - distribution bus (specification, Tile)
   * - ``dist_sel``
     - in
     - 1
     - this tile takes the positive track on the bus
   * - ``coll_pop``
     - in
     - 1
     - remove the keeper's head entry
   * - ``coll_done``
     - out
     - 1
     - registered, high from a reset until configuration word 0 lowers it,
       then high again once every pair of the event is in the keeper
   * - ``coll_valid``, ``coll_data``
     - out
     - 1, 64
     - registered, the removed entry, and zero data while ``coll_valid`` is
       low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains

The top drives the pins in this order for each event:

#. configuration word 0 and word 1 on consecutive cycles, after every tile has
   raised ``coll_done`` for the previous event
#. the positive tracks, one a cycle, with ``dist_sel`` high at one tile only
   (tile p / 3 for track p), starting two cycles after word 1
#. the negative tracks, the first in the cycle after the last positive track
   at the earliest and, during a merge, no earlier than given below
#. the end word in the cycle after the last negative track

While ``dist_valid`` is low the other distribution pins are ignored, as are
``dist_index`` and ``dist_data`` of the end word. ``dist_sel`` is high only
with a positive track for this tile. The top sends the negative tracks of an
event 12 / E cycles apart, and the tile also accepts them further apart by any
number of cycles.

When ``coll_pop`` is high at the tile pins in cycle c, ``coll_valid`` and
``coll_data`` answer at the pins in cycle c + 4 exactly, with ``coll_valid``
high for one cycle if the keeper held an entry. The top ORs the answers of a
column and spaces its pops so that they never meet.

A merge pops each tile eight times on consecutive cycles, tiles 0 to 7 in turn,
and delays the pops of the nearer columns so that every answer returns to it
after the same time. Let M be the cycle of a merge's first pop at tile 0. These
figures hold at the tile pins, for tile k in column c = k mod 4:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - first pop at tile k
     - at least 8k + 11 cycles after ``coll_done`` of tile k rises
   * - pops of tile k
     - M + 8k - c to M + 8k + 7 - c
   * - first negative track of the next event at column c
     - M + 12 + c at the earliest
   * - first pop of the next merge at tile 0
     - M + 81 at the earliest

The negative broadcast therefore starts up to 45 cycles before the last pop of
tile 7, and a tile must keep every result of the new event out of its keeper
until the last of its eight pops has been made. The engine's latency
guarantees this, because the first result reaches the keeper at least 93
cycles after the first negative track at the tile pins, and the tile asserts
it.

Scan
----

The top has 18 scan chains. Chains 0 to 15 run through the tiles:
``scan_in[2k]`` and ``scan_in[2k + 1]`` feed the two chains of tile k, which
return on ``scan_out[2k]`` and ``scan_out[2k + 1]``. Chain 16 holds the
top's ``clk_trig`` flip-flops and chain 17 its ``clk_cfg`` flip-flops. Shift is
at 100 MHz with ``scan_en`` and ``test_mode`` high. In test mode both resets
come straight from their pins. The synchronizers are not scanned.
