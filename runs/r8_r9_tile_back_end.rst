r8 and r9: the tile through scan, clock tree and routing
=========================================================

Run r8 took the one-engine tile of commit 9bfed7e (RTL freeze) through the new
back end for the first time: flip-flops swapped for SDFH scan flip-flops after
the floorplan, two chains stitched by location after global placement, setup
repair at placement with the SLVT flavour allowed, a clock tree, hold repair at
the FF corner, and global routing. Its floorplan was still sized from the
synthesized area with the plain flip-flops, so the floorplan check of the CI
run found 62.2% of the core in use against the 58% target. Run r9 repeats it
on a core sized with each flip-flop counted at its scan twin's size
(commit 57bde1c) and goes on to detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6 (no scan)
     - r8
     - r9
   * - Core
     - 131.7 x 98.8 um
     - 131.7 x 98.8 um
     - 136.5 x 102.3 um
   * - Utilization after placement
     - 58.3%
     - 62.9%
     - 58.9%
   * - WNS / TNS at placement (ideal clock)
     - -75.8 ps / -0.77 ns
     - -7.4 ps / -0.08 ns
     - -7.3 ps / -0.05 ns
   * - Global-route overflow at placement
     - 0
     - 0
     - 0
   * - WNS after the tree, before repair
     - 
     - -57.0 ps
     - -64.0 ps
   * - WNS / TNS after the tree and repair
     - 
     - -0.6 ps / -0.7 ps
     - -1.0 ps / -3.0 ps
   * - Hold at FF after the tree
     - 
     - +14.3 ps
     - -0.1 ps
   * - Instances after the tree
     - 
     - 66,310
     - 66,795
   * - Utilization after the tree
     - 
     - 69.5%
     - 65.0%
   * - WNS / TNS at global route
     - 
     - -43.6 ps / -4.36 ns
     - -39.5 ps / -4.22 ns
   * - Hold at FF at global route, after repair
     - 
     - +15.0 ps
     - +15.0 ps
   * - Global-route overflow
     - 
     - 0
     - 0
   * - Detailed-route violations (iterations)
     - 
     - not run
     - 0 (8)
   * - Signal wire / vias
     - 
     - 
     - 238,384 um / 601,623
   * - WNS / TNS, extracted, SS
     - 
     - 
     - -10.2 ps / -0.04 ns
   * - Hold, extracted, SS
     - 
     - 
     - +33.6 ps
   * - Instances with fill
     - 
     - 
     - 243,523

Setup repair with the SLVT flavour brought the placed tile from -75.8 ps to
-7.4 ps, which meets the aim of about 5% of the period at placement. Scan
costs about 18 ps on each path; the repair gave that back.

The tree. The tile's clock passes three levels of gating: the root gate at the
clock pin, a gate for each engine, the keeper and the pair former, and the
register-enable gates that synthesis infers. The builder gives the output of
every gate a subtree of its own and balances them against each other with
delay buffers. With x1 gates the tile's registers were clocked 389 to 590 ps
after the pin, with a chain of 23 delay buffers in front of the control unit's
gate. Swapping the gates for ICGx2 before the tree gave 337 to 474 ps; r8 and
r9 use that. The plan gives the tile 250 ps, so the tile alone takes most of
the 595 ps from the block's clock pin, and the top's trunk then overruns it.
A tree built by hand, with the engine gates at the root's taps and fewer
buffer levels behind the inferred gates, is the next step for the tile.

Tool behaviour that cost runs:

- ``repair_timing -setup`` at global route, with incremental rerouting, ran
  25 minutes on the tile without finishing its first iteration. Setup is now
  repaired only after the tree, and global route repairs hold only.
- ``check_antennas`` on the tile's global routes ran over 20 minutes without an
  answer. ASAP7 has no antenna rules, so the routing stages no longer run it.
- ``detailed_route -bottom_routing_layer`` stops with DRT-0509 in this version;
  the layers come from ``set_routing_layers``.
- Half an hour of r8's placement was done with a scan script that was edited
  while the run read it. The edit changed no result that the run printed, but
  r8 is not reproducible from a commit and r9 replaced it.

Detailed routing of r9 took eight iterations at eight threads, about two
hours beside the top's routing: 16,548 violations after the first, 2,310,
1,434, then 28, 2, 2 and none. Setup came out 29 ps better after extraction
than at global route. The GDS streamed
from r9's final database has every cell and via of the database (the stream
check passes), and the tile's LEF and its SS, TT and FF views were written
from it, one corner a session.

.. image:: tile_route.png

Not run on r8: detailed routing, fill, GDS and views, since r9 superseded it.
