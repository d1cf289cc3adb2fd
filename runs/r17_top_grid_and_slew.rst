r17: the top's grid at the tiles, far-load slew and the tile's drain run
========================================================================

Run r17 rebuilds the top from its power grid onwards against the tile of r14,
with the RTL of commit 2d60b8e. It answers the three items that r16 left open:
the static drop (4.50% on VDD at the tiles, 4.98% on VSS at the SRAMs, against
1.5%), the data slew on the selects of the merge's keeper (28 pins over the
limit) and the levels check, which followed the tile's open run on its control
mutants.

Static drop
-----------

The drop analysis of r16 was read back node by node. It draws a hardened tile's
current at one node on each of the tile's M5 pins, in the middle of the tile
(y = 56.398 um in ``u_tile5``), and the current then runs along the 0.12 um
straps from the nearest M6 crossing. Each bump was one point on one M7 strap, so
about 4.5 mA spread out of a 0.29 x 0.33 um source (the largest segment current
was 4.93 mA). The analysis script of sign-off was run again on the r16 database
with the resistances or the sources changed, one at a time:

.. list-table::
   :header-rows: 1

   * - r16 grid, VDD
     - Worst drop
   * - as signed off (one point a bump)
     - 31.5 mV (4.50%)
   * - each bump a 16 um square on M7
     - 14.4 mV (2.05%)
   * - same, with M5 and V5 at no resistance
     - 1.9 mV (0.27%)
   * - same, with M6, V6 and M7 at no resistance
     - 6.4 mV (0.92%)

So half the drop was the source model and most of the rest lay along the tile
straps between an M6 crossing and the middle of the tile. Grids built by the
top's own power-grid stage from its floorplan were then analysed with the tiles'
and SRAMs' power and with a bump on the crossings of its net's M6 and M7 straps
under a 16 um pad (placement-stage cells left out, 3 mW of 189 mW):

.. list-table::
   :header-rows: 1

   * - M6 and M7 straps
     - VDD
     - VSS
   * - 0.288 um at 5.4 um (r16)
     - 2.48%
     - 3.08%
   * - 0.608 um at 5.4 um
     - 1.91%
     - 2.12%
   * - 0.288 um, M6 at 2.7 um
     - 1.95%
     - 2.17%
   * - 0.608 um, M6 at 2.7 um, M7 at 5.4 um
     - 1.29%
     - 1.41%
   * - 0.608 um at 2.7 um (r17)
     - 0.83%
     - 1.03%

0.608 um is 19 minimum widths, the widest odd multiple under the deck's 640 nm
limit. At 2.7 um the straps take about half of M6 and M7, where the top's signal
wires had used 24 and 1.3 mm (r16). The feed-point script now writes the
crossings under each bump's pad (2,160 VDD and 1,980 VSS points for 60 and 55
bumps). Global routing read no overflow, with M6 at 4.1% and M7 at 0.2% of
their remaining capacity.

Far-load slew
-------------

In r16 the worst pins were the B1 inputs of 54 AO221 cells of the keeper, all
on one net driven by a BUFx24 at x = 36 um, with 38 of its loads at x = 75 to
106 um. The driver's own slew was 23 ps and the far pins read 377 ps at SS,
through about 9 kohm of routed tree. The ECO's slew repair builds its buffers
from wire-load estimates (EST-0027) and left the net alone in three rounds.

The ECO now splits such nets itself: from its second round on, a net of at
least 8 loads with a pin over 288 ps gets a BUFx6f at the centroid of each
25 um square that holds two or more of its loads farther than 15 um from the
driver. A first version split from the first round and every net of three
loads. It put buffers at single far tile pins of the spine and at the far
groups of the scan enable, whose inputs then read up to 345 ps, and three pins
were left after three rounds. That ECO also stopped in its report step, after
the flow script had been changed while the run read it, so its database was
lost and the stage was run again from the routed database (r17b).

In r17b the first round, without a split, left 6 pins (a scan input of the
output FIFO at 442 ps and five spine nets), none of them on the keeper, whose
selects this placement routed within the limit. The second round split one
net (``u_merge/input_data[28]``, one group of 8 loads), and its check read no
pin over a limit:

.. code-block:: text

   5_eco_start: setup worst slack -60.4 ps, hold worst slack 9.4 ps, 89 pins over a slew or capacitance limit
   5_eco_round1: setup worst slack -1.0 ps, hold worst slack 11.1 ps, 6 pins over a slew or capacitance limit
   5_eco_round2: setup worst slack 19.6 ps, hold worst slack 11.2 ps, 0 pins over a slew or capacitance limit

A clean build of the tile at 6 threads (against 12 in r14) gave another
detailed route, 9 pins over the slew limit at the ECO's start, and an ECO that
stopped in its hold repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_engine\[0\].u_engine/u_seed/_1600_/Y' and net 'g_engine\[0\].u_engine/u_seed/_0972_' at grid (8265, 6555): found route to 1 pins, expected 7

Its setup repair had swapped pins on 4 cells and cloned one, which the
incremental global route does not follow. The setup repair now skips pin swaps
and gate clones, and the same database then passed its hold repair.

Tile control mutants
--------------------

The tile's control mutants were 13 of 20 against a bar of 14. One survivor left
the window's valid out of ``tile_idle``, which raises ``coll_done`` one cycle
early. The testbench's new drain run (six events whose pairs all form in tile 0)
checks the exact cycles from each event's last track to its result header
(specification, Event timeline), and fails on that mutant by one cycle in every
event (``scripts/check_drain_mutant.sh``). The tile's whole sign-off of the r14
layout with the drain run then read SIGNOFF PASS, 28 passed, control mutants
14 of 20 (70%).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Static drop, VDD
     - 4.50% (31.5 mV, ``u_tile5``)
     - 0.78% (5.5 mV, ``u_tile2``)
   * - Static drop, VSS
     - 4.98% (34.9 mV, ``u_sram_res``)
     - 0.89% (6.2 mV, ``u_sram_res``)
   * - Pins over the slew limit (SS, TT, FF)
     - 28, 28, 30
     - 0, 0, 0
   * - Setup, flow after the tree / global route / routed / ECO
     - +4.8 / +3.3 / -53.1 / +6.5 ps
     - +7.0 / -21.1 / -60.4 / +19.6 ps
   * - Hold after the ECO
     - +11.4 ps
     - +11.2 ps

Sign-off
--------

The top's whole sign-off of r17 was cut off after 26 checks had passed (the
static drop among them, 0.78% on VDD and 0.89% on VSS), before DRC, levels,
goals and the record had run. Its 0.608 um straps break the kit's rules for
wide power vias (see r18), so r17 was not carried further; r18 rebuilt the top
with 0.288 um straps at 1.35 um.
