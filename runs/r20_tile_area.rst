r20: where the tile's cells go
==============================

Run r20 is an area breakdown of the release tile, with no layout. It reads the
synthesized netlist of run r18 (56,781 cells, 7,501.7 um2 at SS) against the
specification's estimate of 26,000 cells, and measures the candidate savings
with trial syntheses at the flow's own settings: ``synth -booth -noabc`` with
Kogge-Stone carry trees, clock gates, ``dfflibmap`` and ``abc -D 1040`` in LVT.
A copy of the synthesis script with mapping options, run on the RTL of commit
2d60b8e, rebuilt the r18 netlist cell for cell before any option was changed.
Slacks quoted below are ideal-clock figures of the synthesized netlists at SS
with 5% OCV and 35 ps uncertainty, without wires. On the same basis the r18
netlist reads -61.7 ps, which placement and repair later closed.

Breakdown of the tile
---------------------

Multiplier cells were found in the netlist as the combinational fan-in of each
whole-product register, back to registers and ports. Every other cell was
counted by its module and its kind.

.. code-block:: text

       31619 4.28E+03 cells      (dtf_iter_ring)
        9629  1.3E+03 cells      (dtf_finish)
   Chip area for top module '\dtf_tile': 7501.672440
     of which used for sequential elements: 2198.372400 (29.31%)

.. list-table:: Tile of run r18 by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flip-flops
     - Multiplier cells
   * - Iteration ring
     - 31,619
     - 4,283.3
     - 4,701
     - 19,112 (17 multipliers)
   * - Finish
     - 9,629
     - 1,300.4
     - 1,092
     - 5,512 (4 multipliers)
   * - Seed
     - 1,488
     - 202.5
     - 189
     - 1,002 (1 multiplier)
   * - Sine tables (8 ring, seed, finish)
     - 5,841
     - 605.1
     - 0
     -
   * - Reciprocal tables (ring, finish)
     - 834
     - 80.2
     - 0
     -
   * - Dip secant table
     - 287
     - 28.2
     - 0
     -
   * - Pair former
     - 2,587
     - 372.6
     - 571
     -
   * - Window
     - 394
     - 47.0
     - 65
     -
   * - Keeper
     - 3,010
     - 415.2
     - 520
     -
   * - Control
     - 708
     - 109.1
     - 259
     -
   * - Clock gates at the unit roots
     - 4
     - 1.0
     - 0
     -
   * - Pin registers and pop pipeline
     - 380
     - 57.0
     - 142
     -
   * - Tile
     - 56,781
     - 7,501.7
     - 7,539
     - 25,626

.. list-table:: Tile of run r18 by kind of cell
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share of cells
     - Share of area
   * - Multipliers (Booth selectors, adder trees, final adders)
     - 25,626
     - 3,095.5
     - 45.1%
     - 41.3%
   * - Table logic
     - 6,962
     - 713.5
     - 12.3%
     - 9.5%
   * - Flip-flops
     - 7,539
     - 2,198.4
     - 13.3%
     - 29.3%
   * - Clock gates
     - 63
     - 16.5
     - 0.1%
     - 0.2%
   * - Buffers and inverters
     - 6,345
     - 309.6
     - 11.2%
     - 4.1%
   * - Other logic
     - 10,246
     - 1,168.2
     - 18.0%
     - 15.6%

The ring's 4,701 flip-flops are mostly the pair record that every stage
carries: both tracks' curvature, azimuth and tan lambda (1,632), the pair
number (170), both arc lengths (544), pass counts and valid bits (51). The
directions, points, vertex and reciprocals carried between the stages that use
them take 1,361, and the whole-product registers 546 (another 138 in the finish
and 32 in the seed).

Multipliers alone
-----------------

Each trial holds one multiplier between an operand register and a
whole-product register, as in the engine. Logic cells exclude the registers.

.. list-table:: Lone multipliers
   :header-rows: 1

   * - Trial
     - Logic cells
     - Ideal slack (ps)
   * - 16 x 16 signed, flow settings (10 in the ring, 1 in the seed)
     - 1,068
     - +35.5
   * - 17 x 16 (4 ring projections, 2 ring normals, finish units 0 and 1)
     - 1,329
     - +42.8
   * - 17 x 17 (ring step)
     - 1,373
     -
   * - 18 x 18 (finish unit 2)
     - 1,332
     -
   * - 18 x 21 (finish unit 3)
     - 1,723
     - -32.1
   * - 16 x 16 without Booth encoding
     - 1,664
     -
   * - 16 x 16 with Brent-Kung final adder
     - 1,023
     - -209.7
   * - 16 x 16 with area-only ABC mapping (``map -a``)
     - 1,051
     - -278.9
   * - 16 x 16 with full adders mapped to ``FAx1`` and ``HAxp5``
     - 1,237
     - -47.5
   * - 16 x 16 with the top product column dropped
     - 1,051
     -
   * - 16 x 16 with the top two columns dropped
     - 1,161
     -

The lone figures are about 5% above the cones found in the tile, where
neighbouring logic absorbs some operand inverters. Booth encoding with a
Kogge-Stone final adder is both the smallest and the only fast mapping among
those tried. Dropping product columns moves the count by less than the mapping
noise between identical multipliers in the ring (1,039 to 1,238 cells).

Mapping trials on the whole tile
--------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Area (um2)
     - Ideal WNS (ps)
   * - Release settings (r18 reproduced)
     - 56,781
     - 7,501.7
     - -61.7
   * - Brent-Kung carry trees throughout
     - 54,168
     - 7,276.7
     - -370.3 (finish), -348.4 (ring)
   * - ``map -a`` on tables, keeper, pair former, window, control and pins
     - 56,503
     - 7,360.6
     - -760.0 (control), -222.0 (finish table stage)
   * - ``abc -D 2080`` on the same modules
     - 56,781
     - 7,501.7
     - -61.7

No mapping setting saves more than 5% without breaking timing at the first
stage. A longer ABC period changes nothing, because those modules already meet
1040 ps with room to spare (keeper +422 ps, pair former +299 ps, ring tables
+392 ps in the r18 netlist).

Tables alone
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
   * - One sine table (quarter wave)
     - 594
   * - Two sine tables giving cosine and sine of one angle
     - 1,178
   * - One table giving both values of one angle
     - 1,033
   * - One sine table stored as the difference from the chord 64 k
     - 557
   * - Both values of one angle, stored as chord differences
     - 970

Every trial table was simulated against the release table over all 1,024
indexes with no difference. The same check reports 4 differences when one
stored entry is changed.

Synthesized and routed
----------------------

The routed netlist of run r18 holds 64,865 cells without fill and tap cells,
14% more cells and 20% more area than synthesis gave.

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesized
     - Routed
   * - Flip-flops
     - 7,539 (2,198.4 um2)
     - 7,539 scan (2,754.0 um2)
   * - Clock gates
     - 63 (16.5 um2)
     - 405, with 342 clones (129.9 um2)
   * - Clock tree buffers
     - 0
     - 358 (44.8 um2)
   * - Hold buffers
     - 0
     - 6,290 (635.5 um2)
   * - Setup, slew and port buffers
     - 0
     - 4,418 (400.4 um2)
   * - Other logic
     - 49,179 (5,286.8 um2)
     - 45,855 (5,046.1 um2)
   * - Tile
     - 56,781 (7,501.7 um2)
     - 64,865 (9,010.7 um2)

Scan adds 556 um2 through the larger scan flip-flops. The hold buffers are the
largest addition, about 0.8 for every flip-flop, so a measure that removes
flip-flops saves about as many hold buffers again after layout.

What the function needs
-----------------------

.. list-table:: Work of one pair
   :header-rows: 1

   * - Part
     - Multiplications
     - Sine table reads
     - Other table reads
   * - Seed
     - 1 (16 x 16)
     - 1
     -
   * - One ring pass
     - 17 (10 of 16 x 16, 6 of 17 x 16, 1 of 17 x 17)
     - 8
     - 1 reciprocal
   * - Four passes
     - 68
     - 32
     - 4 reciprocal
   * - Finish
     - 16 (on four shared units)
     - 4
     - 2 reciprocal, 2 dip secant
   * - Pair
     - 85
     - 37
     - 6 reciprocal, 2 dip secant

At one pair every four cycles an engine must do 21.25 multiplications and 9.25
sine reads a cycle. The ring holds 17 pairs at full load, so each of its 17
multipliers and 8 sine tables works every cycle, and the finish's four units
take four products each in every four-cycle period. Only the seed is mostly
idle: its multiplier and table work one cycle in four, the finish's reciprocal
and secant tables two in four. The 22 multipliers are therefore the fewest that
the throughput allows (21.25 rounded up), and they take about 25,000 cells
before any other logic.

The period is 23 x 12 + D + 37 = 416 cycles with D = 103. A longer engine
latency adds to D cycle for cycle, so 16 cycles would reach 432. The 3% margin
of the specification's Event timeline holds up to 419 cycles, which leaves
3 cycles of added latency.

Measures
--------

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving (cells)
     - Changes the engine
     - Support
   * - Track store: the pair former keeps the tracks, the pipeline carries a
       7-bit pair tag
     - about 2,900 synthesized, about 1,900 hold buffers more after layout
     - yes (sharing)
     - record trial 4,123 against 1,994 cells, register count of seed and FIFO
   * - Tan lambda alone out of the ring (part of the track store)
     - about 1,200
     - yes (small)
     - 544 flip-flops at 2.2 cells each (record trial)
   * - Sine and cosine of one angle from one table, stored as chord
       differences; the seed reads the finish's table
     - about 1,050
     - yes (table organization)
     - table trials 970 against 1,178 cells, exact over 1,024 indexes
   * - Seed product over its four cycles (16 x 4 a cycle)
     - about 500 (+3 cycles), about 250 at 16 x 8 (+1 cycle)
     - yes (schedule)
     - lone 16 x 4 and 16 x 8 trials (405 and 651 logic cells)
   * - Constant zero bits of the result word out of window, keeper and pins
     - about 210
     - no
     - fan-in of those 48 keeper bits: 3.9 cells a bit
   * - Product columns beyond the operands' range, P1 columns above bit 28
     - under 100
     - no
     - synthesis already drops P1 bits 29 to 31; column trials within noise
   * - Rounded registers instead of whole products
     - none (12 flip-flops fewer a product, 50 cells of tie logic more)
     - no
     - lone 16 x 16 arrives at 960 ps, so rounding cannot join it
   * - Fewer ring stages
     - none possible
     - yes
     - no two neighbouring stages fit one cycle (ideal slack 150 to 500 ps)
   * - Brent-Kung carry trees, ``map -a``, longer ABC period, full-adder cells,
       no Booth encoding
     - rejected
     - no
     - mapping trials above

Together the measures reach about 52,000 synthesized cells, 8% below r18. The
floor is set by the 85 multiplications and 37 sine reads of every pair at one
pair every four cycles: the multipliers alone are about 25,000 cells and the
tables about 5,000, so a one-engine tile cannot come near 26,000 cells at the
specified throughput.

Not checked
-----------

No trial was placed or routed, and every slack above is an ideal-clock figure
without wires. The track store, the paired tables and the sequential seed
multiplier were estimated from unit trials, not written as RTL. Their
hold-buffer savings assume the routed ratio of r18. The reference model and the
testbench were not run, because the RTL did not change.

First synthesis of the 1.1 RTL
------------------------------

The track store (A) and the pair tables (B) were then specified, reviewed
(design review, release 1.1 rows) and written as RTL. The sequential seed
product was not taken. The tile synthesized with the flow's own settings:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.0 to 1.1
     - Flip-flops, 1.0 to 1.1
     - Area (um2), 1.0 to 1.1
   * - Iteration ring
     - 31,619 to 28,157
     - 4,701 to 3,050
     - 4,283.3 to 3,720.8
   * - Finish
     - 9,629 to 9,570
     - 1,092 to 1,108
     - 1,300.4 to 1,297.6
   * - Seed
     - 1,488 to 1,323
     - 189 to 90
     - 202.5 to 173.5
   * - Sine tables (10) to pair tables (5)
     - 5,841 to 5,076
     - 0
     - 605.1 to 497.6
   * - Reciprocal and secant tables
     - 1,121 to 1,102
     - 0
     -
   * - Pair former
     - 2,587 to 3,553
     - 571 to 663
     - 372.6 to 471.5
   * - Tile
     - 56,781 to 53,284
     - 7,539 to 5,897
     - 7,501.7 to 6,897.5

The tile is 6.2% smaller, about 380 cells above the specification's estimate of
52,900 for A and B, because each pair table synthesizes to about 1,020 cells
against the 970 of the trial table, which folded its index first. It is still
2.5% over the 52,000 of the specification's size limit. 93.2% of the
flip-flops stay behind clock gates.
