r10: the top through scan, clock tree and routing
=================================================

The top of commit 9bfed7e (RTL freeze) was taken through the same back end as
the tile: scan swap after the floorplan (3,154 flip-flops, the twelve
synchronizer flip-flops left plain), chains 16 (clk_trig, 2,854 flip-flops)
and 17 (clk_cfg, 300) stitched by location, setup repair with SLVT allowed,
the stock clock tree with the clock gates upsized, hold repair at FF, global
and detailed routing. Three trial runs came first, each in a folder of its
own, against earlier views of the tile.

Trial against the placed tile's views (r6). The tile's Liberty view, written
from a placed database with an ideal clock, gave its clock pin a
``max_clock_tree_path`` of 2,187 ps (the unbuffered clock net). The tree
builder balanced the top's registers against it with chains of up to 90 delay
buffers, and setup missed by 1,762 ps. The top now always starts from a tile
view with a built tree.

Trial against the views of r8's tile after its tree. Setup after the tree was
-157 ps and -270 ps at global route, on ``res_ready`` into the output FIFO's
shift logic and the clock gates of ``dtf_result_out``::

  Startpoint: res_ready (input port clocked by clk_trig)
  Endpoint: u_result_out/_1718_ (rising clock gating-check end-point clocked by clk_trig)
       1   38.9   16.9   26.5 1351.1 v u_result_out/wire275/Y (BUFx16f_ASAP7_75t_SL)
       1   24.1   43.2  219.4 1570.6 v u_result_out/place2370/Y (BUFx16f_ASAP7_75t_SL)
    -270.2   slack (VIOLATED)

The FIFO's registers stood 200 to 400 um west of the east pins, pulled toward
the result SRAM at the west end, so ``res_ready`` crossed half the die. Its
detailed route had 1,001 violations left after the second iteration and was
stopped there.

Trial with the result port fenced into the east strip. The first fence
covered the whole strip, and the legalizer then failed (DPL-0036) on a tie
cell that global placement had left in the halo under the south row's
easternmost tile, with no free site left within reach. The fence now leaves
the spine's height and a 3 um column along the tiles free; that placement
legalized at -14.7 ps.

r10 itself is built against the views of r9's tile after its tree, since the
routed tile was not ready when the top had to start (the routed view's clock
latency differs by some tens of ps). Its die grew to 631.5 x 233.6 um with the
larger tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
   * - Instances after placement
     - 15,404
   * - WNS / TNS at placement (ideal clock)
     - -12.0 ps / -0.04 ns
   * - Global-route overflow at placement
     - 0
   * - WNS after the tree, before repair
     - -173.0 ps
   * - WNS / TNS after the tree and repair
     - -78.7 ps / -2.76 ns
   * - Hold at FF after the tree and repair
     - -52.3 ps
   * - WNS / TNS at global route, after hold repair
     - -118.5 ps / -11.5 ns
   * - Hold at FF at global route, after repair
     - +3.0 ps
   * - Global-route overflow
     - 0
   * - Detailed-route violations
     - 0 (seven iterations)
   * - WNS / TNS, extracted, SS
     - -138.9 ps / -11.9 ns
   * - Hold, extracted, SS
     - +11.1 ps

The fence halved the miss but did not close it. The worst paths are still the
output FIFO's shift logic, now inside the east strip: ``res_ready`` goes from
its pin through the pop term to the select of 64 two-way multiplexers in each
of the FIFO's entries and to its clock gates' enables, all within the cycle in
which it arrives 420 ps after the mean clock. Registering ``res_ready`` at the
pin, with one more FIFO entry to absorb the extra cycle of credit, is an RTL
change after the freeze, and its reason is this run.

The top's GDS first reached 100.33 um below the die: KLayout's DEF reader
mirrored the south row's tiles about their origin and left them there. The
stream script now moves each block back into its box, and the check then
passed with every instance and via of the database.

.. image:: top_route.png

