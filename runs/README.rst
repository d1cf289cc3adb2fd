Runs
====

Each row is one run of the flow on one level. Slack is at the SS corner with
5% OCV and 35 ps setup uncertainty, with ideal clocks before the clock tree and
propagated clocks after it; extracted figures are the flow's own extraction.
TNS is in ns. A record in this folder explains every run that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r1
     - tile, E = 2
     - before ebf4101
     - floorplan
     - -329
     - -189
     - not timed
     - not routed
     - not routed
     - 99,752
     - 12,908
   * - r2
     - tile, E = 2
     - before ebf4101
     - placement
     - -391
     - -335
     - not timed
     - not routed
     - not routed
     - 119,768 instances
     - 64.5% utilization
   * - r3
     - tile, E = 1
     - 36f41e8
     - placement
     - -303
     - -39.5
     - not timed
     - 0
     - not routed
     - 60,026 instances
     - 7,106 (60.7% utilization)
   * - r4
     - top
     - 290516a
     - placement
     - -307
     - -0.3
     - not timed
     - 0
     - not routed
     - 14,830 instances (10,641 own cells)
     - 82.2% with macros
   * - r5
     - top
     - c2c577a
     - placement
     - +24
     - 0
     - not timed
     - 0
     - not routed
     - 14,682 instances
     - 82.2% with macros
   * - r6
     - tile, E = 1
     - 7681e45
     - placement
     - -76
     - -0.77
     - not timed
     - 0
     - not routed
     - 58,549 instances (57,215 synthesized)
     - 7,545 (58.3% utilization)
   * - r7
     - top
     - against r6's views
     - placement
     - +28
     - 0
     - not timed
     - 0
     - not routed
     - 14,838 instances
     - 82.6% with macros
   * - r8
     - tile, E = 1, scan
     - 9bfed7e
     - global route (superseded by r9)
     - -43.6 at global route (-7.4 placed)
     - -4.36
     - +15.0 at FF
     - 0
     - not routed
     - 66,310 instances after the tree
     - 62.9% placed, 69.5% after the tree
   * - r9
     - tile, E = 1, scan
     - 9bfed7e (flow 57bde1c)
     - routed, fill, GDS, views
     - -10.2 extracted (-7.3 placed, -39.5 at global route)
     - -0.04
     - +33.6 at SS; +15.0 at FF at global route
     - 0
     - 0
     - 243,523 instances with fill
     - 58.9% placed, 65.0% after the tree
   * - r10
     - top, against r9's tree views
     - 9bfed7e (flow 8e92430)
     - routed, fill, GDS
     - -138.9 extracted (-12.0 placed, -118.5 at global route)
     - -11.9
     - +11.1 at SS; +3.0 at FF at global route
     - 0
     - 0
     - 535,961 instances with fill
     - 83.2% with macros
   * - r11
     - tile, ECO on r9
     - a25cd68 (flow 739379b)
     - ECO, full reroute, fill, GDS
     - +1.7 extracted (+5.1 after the ECO's repair)
     - 0
     - +28.0 at SS; +12.8 at FF after the ECO's repair
     - 0
     - 0
     - 240,478 instances with fill
     - 67,487 instances before fill
   * - r11
     - top, against r9's routed views
     - a25cd68 (flow 739379b)
     - routed, ECO, full reroute, fill, GDS
     - -21.6 extracted after the ECO (-16.9 before it, +35.8 placed, -43.4 at global route)
     - -0.11
     - +20.2 at SS; -25.3 at FF before the ECO (sign-off)
     - 0
     - 0
     - 534,580 instances with fill
     - 83.3% with macros, placed
   * - r12
     - top, designed trunk on r11's placement
     - a25cd68 (flow 739379b)
     - global route (trial)
     - -57.2 at global route (+2.2 after the tree)
     - -9.8
     - +14.8 at FF at global route
     - 0
     - not routed
     - 19,210 instances
     - r11's placement
   * - r13
     - tile, designed tree in LVT
     - 2d60b8e (flow of the r13 to r16 record)
     - routed (no ECO)
     - -10.0 extracted (-1.0 after the tree, -39.2 at global route)
     - not read
     - +3.7 extracted
     - 0
     - 0
     - 66,296 instances before fill
     - 58.0% at the floorplan
   * - r14
     - tile, designed tree in SLVT
     - 2d60b8e (flow of commit d4500b5)
     - routed, ECO, fill, GDS, views; whole sign-off
     - +0.6 at sign-off (-1.8 after the tree, -58.4 at global route, -19.8 routed)
     - 0
     - +13.2 (sign-off, SS)
     - 0
     - 0
     - 244,105 instances with fill
     - 58.0% at the floorplan
   * - r15
     - top, designed tree, against r14's routed views
     - 2d60b8e (flow of the r13 to r16 record)
     - routed, ECO, fill, GDS
     - +6.6 at sign-off (+4.8 after the tree, -71.2 and +1.1 at global route, -56.0 routed)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 24 (M6.W.3, the trunk's double width)
     - 17,973 instances before the ECO
     - 147,494 um2 die
   * - r16
     - top, r15 with a trunk rule of plain width
     - 2d60b8e (flow of the r13 to r16 record)
     - routed, ECO, fill, GDS; whole sign-off
     - +6.5 after the ECO (-53.1 routed)
     - 0
     - +11.4 after the ECO
     - 0
     - see the sign-off excerpt
     - 17,973 instances before the ECO
     - 147,494 um2 die
   * - r17
     - top, M6 and M7 straps 0.608 um at 2.7 um, far-load splits in the ECO
     - 2d60b8e (flow of commit c8928ad)
     - routed, ECO (r17b), fill, GDS; sign-off cut off before DRC
     - +19.6 after the ECO (+7.0 after the tree, -21.1 at global route, -60.4 routed)
     - 0
     - +11.2 after the ECO
     - 0
     - not run (the straps break V5.M6.AUX.2 and V6.M7.AUX.2, see r18)
     - 147,494 um2 die
     - static drop 0.78% VDD, 0.89% VSS
   * - r18
     - tile, clean checkout, 8 threads
     - 2d60b8e (flow of commit 0eb4310)
     - routed, ECO, fill, GDS, views; whole sign-off and release run
     - +0.7 at sign-off (-1.8 after the tree, -58.4 at global route, -20.6 routed)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0
     - 244,046 instances with fill
     - 58.0% at the floorplan, 64.5% routed
   * - r18
     - top, clean checkout, M6 and M7 straps 0.288 um at 1.35 um
     - 2d60b8e (flow of commit 0eb4310)
     - routed, ECO, fill, GDS, views; whole sign-off and release run
     - +7.8 at sign-off (+6.5 after the tree, -70.8 and +0.3 at global route, -38.1 routed)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 14,401 placed cells of the top's own
     - 147,494 um2 die
   * - r19
     - tile, single stages of r18 again from r18's inputs
     - 2d60b8e (flow of commit 0eb4310)
     - floorplan to ECO, stage by stage; no sign-off
     - equal stage lines; databases differ at the floorplan and after mirroring
     - 
     - 
     - 
     - 
     - 
     - 
   * - r20
     - tile, area breakdown by trial synthesis
     - 2d60b8e
     - synthesis only
     - -61.7 ideal at synthesis (r18 netlist)
     - 
     - 
     - 
     - 
     - 56,781 synthesized
     - 7,501.7 um2 of cells
   * - r21
     - tile, two clean checkouts (8 threads; 4 threads with SSE2 math)
     - 2d60b8e (flow of commit 40ce03e)
     - routed, ECO, fill, GDS, views; whole sign-off and release run
     - +2.5 at sign-off (-1.8 after the tree, -58.4 at global route, -19.2 routed)
     - 0
     - +14.0 (sign-off, FF)
     - 0
     - 0
     - 64,858 placed cells
     - 58.0% at the floorplan, 64.5% routed
   * - r21
     - top, two clean checkouts (8 threads; 4 threads with SSE2 math)
     - 2d60b8e (flow of commit 40ce03e)
     - routed, ECO, fill, GDS; whole sign-off and release run
     - +17.5 at sign-off (+3.0 after the tree, -18.9 and +3.4 at global route, -20.2 routed)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - 14,387 placed cells of the top's own
     - 147,494 um2 die
   * - r22
     - tile, release 1.1 outline, clean checkout (8 threads)
     - 23ef6ee (flow of commit 4ace90f)
     - routed, ECO, fill, GDS, views; whole sign-off
     - +7.7 at sign-off (-7.2 placed, +8.5 after the tree, -27.7 at global route, +0.4 routed)
     - 0
     - +13.5 (sign-off, FF)
     - 0
     - 0
     - 53,284 synthesized
     - 58.1% at the floorplan, 64.4% routed, 13,108 um2 die
   * - r22
     - top, release 1.1 outline, ECO setup margin 5 ps
     - 23ef6ee (flow of commit 4ace90f)
     - routed, ECO, fill, GDS; whole sign-off (failed its levels and record checks only)
     - +4.3 at sign-off (+17.6 after the tree, -16.0 and +2.2 at global route, +0.5 routed)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0
     - 10,722 synthesized
     - 135,034 um2 die
   * - r22
     - top, ECO setup margin 15 ps, second clean clone
     - 23ef6ee (flow of commit a2cfcec)
     - routed, ECO, fill, GDS; whole sign-off and measurements
     - +18.9 at sign-off (stages as above up to the routed database, which is the same)
     - 0
     - +7.7 (sign-off, FF); flat -2.9 at FF
     - 0
     - 0
     - 10,722 synthesized
     - 135,034 um2 die
   * - r23
     - tile, release 1.1 with the repairs, on the Intel machine (8 threads)
     - d359b84 (flow of commit 0286109)
     - routed, ECO, fill, GDS, views; whole sign-off, release run and hand-off views
     - +7.7 at sign-off (every database that of r22)
     - 0
     - +13.5 (sign-off, FF)
     - 0
     - 0
     - 53,284 synthesized
     - 58.1% at the floorplan, 64.4% routed, 13,108 um2 die
   * - r23
     - top, release 1.1 with the repairs, on the Intel machine (8 threads)
     - d359b84 (flow of commit 0286109)
     - routed, ECO, fill, GDS; whole sign-off, measurements, release run and hand-off views
     - +9.2 at sign-off (+0.1 after the tree, -32.1 and +0.3 at global route, -3.3 routed, +8.4 after the ECO)
     - 0
     - +10.4 (sign-off, FF); flat +10.4 at FF
     - 0
     - 0
     - 10,632 synthesized
     - 135,034 um2 die

Records:

- `r1 and r2, first synthesis and placement of the tile <r1_r2_tile_first.rst>`_
- `r3, the tile with one engine <r3_tile_one_engine.rst>`_
- `r4 and r5, first placement of the top <r4_r5_top_first.rst>`_
- `r6, the tile with every product registered whole <r6_tile_split_products.rst>`_
- `r8 and r9, the tile through scan, clock tree and routing <r8_r9_tile_back_end.rst>`_
- `r10, the top through scan, clock tree and routing <r10_top_back_end.rst>`_
- `r11 and r12, fixes from the first sign-off runs <r11_r12_closure.rst>`_
- `r13 to r16, designed clock trees at both levels <r13_r16_designed_trees.rst>`_
- `r17, the top's grid at the tiles, far-load slew and the tile's drain run <r17_top_grid_and_slew.rst>`_
- `r18, both levels from a clean checkout <r18_clean_signoff.rst>`_
- `r19, where a rebuild of release 1.0 parts from r18 <r19_repeat.rst>`_
- `r20, where the tile's cells go <r20_tile_area.rst>`_
- `r21, release 1.0.1 from two clean rebuilds <r21_repeatable_release.rst>`_
- `r22, release 1.1 laid out and signed off <r22_release_1_1.rst>`_
- `r23, release 1.1 with the crossing and engine-count repairs <r23_release_1_1_repairs.rst>`_

Run r7 repeats r5 against the views of run r6's tile, with the tile's SS, TT and FF
views each written in a session of its own; it decided nothing new.
