r1 and r2: first synthesis and placement of the tile
====================================================

The first full-size tile, with two refit engines, was synthesized at the SS
corner and placed on a core sized for 58% utilization. The RTL was the first
complete engine, with the index rounding and the sine table read in one ring
stage.

Synthesis gave 99,752 cells (12,908 um2). One engine took about 45,800 cells:
the iteration ring 28,270, the finish 9,663, the seed 1,483 and the eleven
table ROMs about 6,400. The rest of the tile took about 8,200.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (floorplan)
     - r2 (placement)
   * - Core
     - 172.3 x 129.3 um
     - same
   * - Utilization
     - 57.9%
     - 64.5%
   * - WNS
     - -329 ps
     - -391 ps
   * - TNS
     - -189 ns
     - -335 ns

The worst path of r2 runs from the pair's track register through the angle
adder and the rounding of the table index into the sine ROM, in one ring stage::

  Startpoint: g_engine[0].u_engine/u_ring/pos_track[1][17]$_DFF_P_
  Endpoint: g_engine[0].u_engine/u_ring/uy_a[0][38]$_DFF_P_
    706.3 ^ g_engine[0].u_engine/u_ring/_34050_/Y (XNOR2x2_ASAP7_75t_R)
    909.8 v g_engine[0].u_engine/u_ring/u_uy_a/_0586_/Y (AO22x1_ASAP7_75t_R)
   1379.1   data arrival time
   -390.8   slack (VIOLATED)

Decisions that followed:

* The ring was split so that the index is rounded in one stage and the table
  read in the next, and the arc-length update got a stage of its own. The
  ring now has 13 stages, and the engine's latency is 70 cycles.
* ``N_ENGINES`` was set to 1. Two engines come to twice the planned 26,000
  cells, and one engine (about 54,000 cells for the tile) is the count nearest
  the plan. It stays under the size check's ceiling of 78,000 cells, 1.5 times
  the specification's limit of 52,000. Three engines were not synthesized.
* The multiplier stages remain the limit after the split (about -180 to
  -270 ps before placement for the engine alone). They are the next timing
  work.
