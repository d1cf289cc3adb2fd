r3: the tile with one engine, placed
====================================

The tile was synthesized with ``N_ENGINES`` = 1 and the 13-stage ring, and
placed on a core sized for 58% utilization (commit 36f41e8 with the RTL of
that commit).

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (two engines, 7-stage ring)
     - r3 (one engine, 13-stage ring)
   * - Synthesized cell area
     - 12,908 um2
     - 7,106 um2
   * - Core
     - 172.3 x 129.3 um
     - 127.8 x 96.1 um
   * - Instances after placement
     - 119,768
     - 60,026
   * - Utilization after placement
     - 64.5%
     - 60.7%
   * - WNS at placement
     - -391 ps
     - -303 ps
   * - TNS at placement
     - -335 ns
     - -39.5 ns
   * - Global-route overflow
     - 0
     - 0 (M2 37.5%, M3 23.5%)
   * - Placement run time, 6 threads
     - 45 min
     - 8 min

The ring's table stages now fit. The worst paths are the multiplier stages,
led by the finish's mass product (F9), which multiplies, rounds and saturates
in one cycle::

  Startpoint: g_engine[0].u_engine/u_finish/unit3_b[2]$_DFF_P_
  Endpoint: g_engine[0].u_engine/u_finish/mass[2]$_DFF_P_
     802.6 g_engine[0].u_engine/u_finish/_13012_/Y (XNOR2x2_ASAP7_75t_L)
    1035.0 g_engine[0].u_engine/u_finish/_13056_/Y (OR5x1_ASAP7_75t_L)
    1108.2 g_engine[0].u_engine/u_finish/_17076_/Y (OR5x1_ASAP7_75t_L)
    1290.0   data arrival time
    -302.5   slack (VIOLATED)

The product is complete at about 800 ps, and the rounding and the saturation
test of the upper bits (the OR5 chain) take the rest. The same shape, a
multiply followed by rounding and saturation, limits the ring's point (P3),
step (P8) and offset (P9) stages at 150 to 270 ps short.

Next: move the rounding and saturation of every multiplier stage into the
following stage (the products are registered whole), which lengthens the
engine by about one cycle a stage. The ring is then 17 or 19 stages and the
engine's latency about 90 cycles. The timeline keeps 432 cycles as long as the
merge overlap is kept; the keeper assertion in each tile guards it.

Not checked in this run: hold (no clock tree), routing, and the top's paths
into the tile (the top was placed against this run's view afterwards).
