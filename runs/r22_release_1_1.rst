r22: release 1.1 laid out and signed off
========================================

Run r22 lays out the RTL of release 1.1 (frozen at commit 23ef6ee) on the
outlines that the specification derives from it (Sizes and outlines): a tile
die of 131.922 x 99.360 um and a top die of 604.746 x 223.290 um. A clean clone
of commit 4ace90f, with an empty build folder, ran ``make -j 3 signoff
THREADS=8`` on the AMD machine of run r21.

Tile
----

The tile starts at 58.1% of its core (7,327 um2 of scan-swapped cells in
12,613 um2) against 57.7% in release 1.0.1. Its tree and ECO now repair setup
to 10 and 15 ps. The stage lines, against those of r21:

.. list-table::
   :header-rows: 1

   * - Stage (SS, flow's own extraction)
     - r21 (release 1.0.1)
     - r22 (release 1.1)
   * - Placement
     - -8.2 ps
     - -7.2 ps
   * - After the tree
     - -1.8 ps, hold +7.4 ps
     - +8.5 ps, hold +14.5 ps
   * - Global route
     - -58.4 ps
     - -27.7 ps
   * - ECO start (routed)
     - -19.2 ps, 9 pins over a limit
     - +0.4 ps, 18 pins over a limit
   * - ECO end
     - +2.5 ps, hold +14.0 ps (round 1)
     - +7.7 ps, hold +13.5 ps (round 1)
   * - Router
     - 14466, 1958, 1402, 40, 3, 3, 0 violations
     - 12670, 1715, 1101, 28, 4, 1, 0 violations

The ECO asked for 15 ps and stopped after its first round at +7.7 ps, because
no endpoint was left under zero and no pin over a limit. The tile's sign-off
first failed one check: the RTL comparison read 293 registers of the finish
and the ring as different from the RTL.

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 506 s
           note: 35 registers of the RTL have no partner: g_engine[0].u_engine.u_ring.pass[16][0], ...
           note: 34 registers of the final netlist have no partner: g_engine[0].u_engine.u_ring.pass[0][0], ...
           note: every difference comes through those registers

Synthesis turns the ring's pass-count array (17 entries of 2 bits) into one
34-bit register named ``pass[0]``, as it did in release 1.0, where the
comparison paired the bits unaided. Every register named as different is
loaded under a condition on the last stage's pass count (a pair leaving or
returning). The sign-off configuration now lists the RTL's pass registers under
``[[retimed]]``, so what they feed rests on the comparison's random runs, and
the check passes with 688 of 17,832 compare points on random cycles (685 of
22,539 in r21). The synthesized netlist also passed the gate-level bench from
three random starts and from all ones (gatesim, 8 of 8), before and after the
listing. The layout did not change.

Top
---

The top follows from the tile: four tiles of 131.922 um with channels of
4.014 um in each row, the spine of 12.25 um, the SRAM column and the two strips
of top logic as in release 1.0. The bump array starts at the die's corner, so
55 VDD and 55 VSS bumps fall on the smaller die (60 and 55 before), with 7,788
and 7,920 feed points from the top's grid (``scripts/power_sources.tcl`` on
r22's ``2_pdn.odb``).

With the ECO's setup margin of 5 ps, as in release 1.0.1, the top's ECO ended
at +8.3 ps and sign-off read +4.3 ps at SS on ``res_ready`` into the output
FIFO. That path passes a hold buffer (``u_result_out/hold7018``, HB4xp67,
113 ps) that hold repair put on ``res_ready`` for the port's hold budget:

.. code-block:: text

   0.0043 Startpoint: res_ready (input port clocked by clk_trig) | Endpoint: u_result_out/fifo[1].shifted_data[14]$_DFF_P_

The top's ECO margin was raised to 15 ps (commit a2cfcec). Since the margin is
a setting of ``flow/dtf_top.tcl``, which every stage of the top reads, the top
was built again from synthesis in a second clean clone (with the tile's
databases of the first, which that commit does not touch). Every stage up to
the detailed route wrote the same database as before (``5_route.odb``
682d4f42eb7b3b51 in both), and the ECO ended at +18.9 ps:

.. list-table::
   :header-rows: 1

   * - Stage (SS, flow's own extraction)
     - r21 (release 1.0.1)
     - r22, ECO margin 5 ps
     - r22, ECO margin 15 ps
   * - After the tree
     - +3.0 ps
     - +17.6 ps
     - same
   * - Global route, before and after repair
     - -18.9 and +3.4 ps
     - -16.0 and +2.2 ps
     - same
   * - ECO start (routed)
     - -20.2 ps, 82 pins over a limit
     - +0.5 ps, 90 pins over a limit
     - same
   * - ECO end
     - +17.1 ps, hold +10.4 ps (round 2)
     - +8.3 ps, hold +10.9 ps (round 3)
     - +18.9 ps, hold +10.7 ps (round 2)
   * - Sign-off setup at SS / hold
     - +17.5 / +10.4 ps
     - +4.3 / +9.1 ps
     - +18.9 / +7.7 ps

The router read 5964, 998, 857, 23 and 0 violations.

Sign-off
--------

The figures of both levels were recorded from the databases above (commits
166e1d8 and 2ec86f4, ``signoff run ... --record``; the top's with ``--only
bench,size,placement,routing,power,slack,exceptions,constrained,levels``).
The second clone, fast-forwarded to 2ec86f4 (records only, no stage ran
again), then ran ``make -j 3 signoff THREADS=8``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   PASS  ir           2 of 2 items passed, 2552 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   measure: FAIL, flat_hold_func_FF is -2.9ps, limit 0ps
   measure: 27 passed, 1 missed, 0 open, 1 failures
   signoff: dtf_tile exit code 0
   signoff: dtf_top exit code 0
   signoff: measure exit code 2
   signoff: fingerprint exit code 0

The lock reads N/A in the clone, which has no lock beside it. The first top
sign-off of r22 had failed its levels check ("no run of its own has judged
this GDS") and counted the tiles' power as zero (15.3 mW), because a tile run
that emptied its folder was going on beside it. Run one level's sign-off at a
time into ``build/signoff``.

The three worst setup paths at SS and the worst hold path at FF of each level
are in ``runs/signoff/dtf_tile_r22.txt`` and ``runs/signoff/dtf_top_r22.txt``:

.. code-block:: text

   tile  0.0077 u_ring/uy_a[0][178] -> u_ring/offset_product_y[31]   setup, SS
   tile  0.0104 u_ring/uy_a[0][178] -> u_ring/offset_product_y[30]   setup, SS
   tile  0.0114 u_ring/ux_b[0][226] -> u_ring/project_x_b[30]        setup, SS
   tile  0.0135 u_finish/tanl_a[10] -> u_finish/sine_index_b[0]      hold, FF
   top   0.0189 u_merge/input_data[49] -> u_keeper/entry_data[81]    setup, SS
   top   0.0226 u_merge/input_data[49] -> u_keeper/entry_data[88]    setup, SS
   top   0.0227 u_merge/input_data[49] -> u_keeper/entry_data[76]    setup, SS
   top   0.0077 trk_data[9] -> u_track_in/head_data[9]               hold, FF

``signoff run --release`` ran on the second clone's databases from the
project checkout at 2ec86f4, with the lock beside it
(``runs/signoff/*_r22_release.txt``), and ``make handoff`` read back every
view of both levels (34 of 34):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff: every view of both levels is in build/handoff and was read back

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile r21
     - Tile r22
     - Top r21
     - Top r22
   * - Setup at SS (sign-off)
     - +2.5 ps
     - +7.7 ps
     - +17.5 ps
     - +18.9 ps
   * - Hold at FF (sign-off)
     - +14.0 ps
     - +13.5 ps
     - +10.4 ps
     - +7.7 ps
   * - Die
     - 14,484 um2
     - 13,108 um2
     - 147,494 um2
     - 135,034 um2
   * - Synthesized cells
     - 56,781
     - 53,284
     - 10,722
     - 10,722
   * - Cell area at sign-off
     - 9,009.5 um2
     - 8,125.6 um2
     - 
     - 2,306.2 um2
   * - Wire
     - 237,361 um
     - 222,796 um
     - 234,637 um
     - 226,340 um
   * - Static drop, VDD / VSS
     - 0.24% / 0.22%
     - 0.30% / 0.27%
     - 0.66% / 0.87%
     - 0.69% / 0.87%
   * - Power at sign-off's workload
     - 21.75 mW
     - 18.78 mW
     - 189.19 mW
     - 165.56 mW

``make measure`` (``runs/measure_r22.txt``): flat insertion 547.3 ps and skew
62.4 ps at SS, gated flip-flops 99.7% in the tile and 99.5% in the block, SLVT
2.0%, idle 2.6% and quarter load 29.1% of 161.6 mW, 18 of 18 chains shift,
routed tile utilization 64.4% without fill.

Flat hold at FF
---------------

Flat timing of both netlists reads -2.9 ps at FF on ``trk_data[9]`` (and
-2.5 and -1.8 ps on ``trk_data[2]`` and ``[7]``) into
``u_track_in/head_data``. It was +0.5 ps with the ECO's setup margin at 5 ps.
The top's sign-off reads +7.7 ps on the same path. Both count the port
budgets from a mean clock arrival (the SDC's ``at_mean_arrival``), which the
top's sign-off takes with the tiles as views (308.5 ps at FF) and the flat run
over the registers of both levels (297.8 ps), so the flat input launches
10.7 ps earlier against the same capture clock (365.7 and 366.1 ps). The hold margin of the top's ECO (10 ps) is met in the top's own view,
so closing the flat miss needs a hold margin on these port paths that flat
timing judges. It is not done in r22, and release 1.1 is not released until it
is.

A trial after r22 (commit of ``constraints/dtf_top_flow.sdc`` that follows
2ec86f4) sets the track inputs' minimum input delay in the implementation
constraints 15 ps below the budget, so that hold repair pads them for the
flat view. The top was built again at 4 threads on r22's tile:

.. code-block:: text

   5_eco_start: setup worst slack -3.7 ps, hold worst slack 8.7 ps, 81 pins over a slew or capacitance limit
   5_eco_round2: setup worst slack 18.5 ps, hold worst slack 11.1 ps, 0 pins over a slew or capacitance limit
   MEASURE flat_hold_func_FF 11.1ps 0ps PASS

Only the flat FF timing was measured on that trial. Its sign-off, the other
measurements and a new record of the top's figures have not been run.

Not checked
-----------

The rebuild of the top ran in a second clone with the tile's databases copied
from the first, where the tile's stages had been built from the clean
checkout of 4ace90f. The flow stages that commit a2cfcec leaves unchanged were
not run again in the second clone (content stamps). The first clone's top of
5 ps margin was not judged by ``make measure`` after its ECO, so its +0.5 ps
flat hold comes from its own ``make -j 3 signoff``, whose top sign-off failed
as described. Only the AMD machine of run r21 was used.
