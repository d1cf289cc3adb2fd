r4 and r5: first placement of the top
=====================================

The top was synthesized with the tile as a hardened block, read from the
abstract and SS timing view of the placed one-engine tile (run r3), and placed
on its designed floorplan: eight tiles in two rows of four either side of the
spine (north row R0, south row MX, 4 um channels), the three SRAMs in a column
at the west end in MY, track pins west, result pins east, the register port,
scan and resets south, and the clock at the southwest corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (commit 290516a)
     - r5 (commit c2c577a)
   * - Top's own cells, synthesized
     - 10,641
     - 10,641
   * - Die
     - 597.0 x 221.1 um
     - same
   * - Instances after placement
     - 14,830
     - 14,682
   * - WNS at placement
     - -306.8 ps
     - +24.1 ps
   * - TNS at placement
     - -306.8 ps
     - 0
   * - Global-route overflow
     - 0
     - 0 (M2 11.8%, M4 8.0%)

r4 had one failing path::

  Startpoint: u_reset_trig/stage2$_DFF_P_
  Endpoint: res_valid (output port clocked by clk_trig)
     791.3   data arrival time
    -306.8   slack (VIOLATED)

The reset synchronizer sits at the west end beside the clock pin, and its
output gated ``res_valid`` at the east pins, some 600 um away, in the same
cycle. ``dtf_result_out`` now takes a local copy of the synchronized reset one
cycle later and uses it for its registers and for the port gating, so the
long wire has a whole cycle. The bench passes unchanged (13 of 13 items). In
r5 the worst path runs from ``res_ready`` into the output FIFO and meets the
cycle with 24 ps to spare.

Not checked in these runs: the top's paths inside the tiles (the tile view
hides them; they are the tile's own runs), hold, clock tree and routing. The
tile view came from a placed, not routed, tile.
