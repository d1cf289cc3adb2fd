r6: the tile with every product registered whole
================================================

Run r3 showed that every failing path of the tile multiplied, rounded and
saturated in one cycle. In commit 7681e45 each product is registered whole and
rounded in the next stage: the ring grows from 13 to 17 stages, the finish
from 13 to 15 offsets, and the engine's latency from 70 to 88 cycles. The
results stay bit-exact (engine unit test 3786 passed, 0 failed; top bench 13
of 13).

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r6
   * - Synthesized cells
     - 53,162
     - 57,215
   * - Synthesized cell area
     - 7,106 um2
     - 7,545 um2
   * - Core
     - 127.8 x 96.1 um
     - 131.7 x 98.8 um
   * - Instances after placement
     - 60,026
     - 58,549
   * - Utilization after placement
     - 60.7%
     - 58.3%
   * - WNS at placement
     - -303 ps
     - -76 ps
   * - TNS at placement
     - -39.5 ns
     - -0.77 ns
   * - Global-route overflow
     - 0
     - 0
   * - Cycles an event (workload run)
     - 408
     - 424

The worst paths are now the bare multiplies of the finish's shared units into
their whole-product registers, and the ring's projection products::

  Startpoint: g_engine[0].u_engine/u_finish/unit1_b[1]$_DFF_P_
  Endpoint: g_engine[0].u_engine/u_finish/unit1_out[31]$_DFF_P_
    1072.1   data arrival time
     -75.8   slack (VIOLATED)

WNS is 7.3% of the period, against the aim of about 5% at placement. A bare
16 x 16 multiply with its register is about 1,000 ps at SS in LVT here. The
remaining choices are SLVT cells on the multiplier cones (the tile uses none
and may use up to 25% of its cells), a mapping of the multipliers for delay,
or a two-stage multiplier in the finish, whose shared units have slack in
their schedule. The first is the cheapest and is the next run.

The longer latency costs 16 cycles an event (424 against 432, 1.9% margin).
