r18: both levels from a clean checkout, and the top's grid at the kit's via rules
=================================================================================

Run r18 is one ``make -j 2 signoff THREADS=8 SIGNOFF_JOBS=7`` in a fresh clone
of the repository with an empty build folder: synthesis to GDS and views of the
tile, its sign-off while the top is laid out, the top to GDS, its sign-off, and
``make measure``. Both levels are built with the RTL of commit 2d60b8e. Its
databases are the ones that every figure of the README, the integration notes
and the release note now comes from.

How it ran
----------

The clone was made at commit 4388934. Two commits reached it by a fast-forward
pull while the tile was being built, before any file that they change was read:

- 409ac73 (top grid, below) before the top's synthesis started;
- 0eb4310 (the top's feed points, generated from the new grid of this run's own
  power-grid stage) before the top's sign-off started.

Neither touches a file of the tile's flow, so the run equals a clean run of
0eb4310. The build folder and the checkout were otherwise untouched. The tile
was routed at 8 threads where r14 used 12, so its detailed route and ECO differ
from r14; every stage up to global routing gave the same figures as r14.

The top's grid and the kit's via rules
--------------------------------------

Run r17 widened the top's M6 and M7 straps to 0.608 um at 2.7 um for its static
drop, but its sign-off was cut off before DRC. The kit's technology LEF has wide
power vias between M5, M6 and M7 (``M6_M5widePWR1p152``, ``M7_M6widePWR1p152``)
only for 0.288 um straps, and the rule deck wants each V5 and V6 to span the
width of the strap above it:

.. code-block:: text

   V6.M7.AUX.2 : V6 must exactly be the same width as M7 along the direction perpendicular to the M7 length

The grid probe (``scripts/probes/grid_probe.sh``, a design experiment, not a
sign-off check) builds the top's grid with pdngen on a 30 um die and runs the
platform's rule deck on it:

.. list-table::
   :header-rows: 1

   * - M6 and M7 straps
     - V5.M6.AUX.2
     - V6.M7.AUX.2
     - Other
   * - 0.608 um at 2.7 um (r17)
     - 18
     - 49
     - 3 at the origin
   * - 0.288 um at 2.7 um
     - 2 at the origin
     - 0
     - 3 at the origin
   * - 0.288 um at 1.35 um (r18)
     - 2 at the origin
     - 0
     - 3 at the origin

The five markers at the origin lie on the via masters, which the probe's stream
holds as cells of their own; they appear with every grid. So r18 keeps 0.288 um
straps and halves their pitch to 1.35 um, which gives each layer the same share
of metal as 0.608 um at 2.7 um (43%) and puts an M6 crossing within 0.68 um of
any point of a tile's M5 straps. With the pad model of r17 the feed-point script
now finds 8,496 VDD and 7,920 VSS points under 60 and 55 bump pads.

Tile
----

.. code-block:: text

   4_cts: worst slack -1.8 ps, TNS -5.8 ps
   5_1_grt: worst slack -58.4 ps, TNS -5164.8 ps
   5_eco_start: setup worst slack -20.6 ps, hold worst slack 7.1 ps, 6 pins over a slew or capacitance limit
   5_eco_round1: setup worst slack 0.7 ps, hold worst slack 12.9 ps, 0 pins over a slew or capacitance limit
   SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels

The lock check reads N/A in the clone, which has no lock beside it. The tile's
release run was made from the project's own checkout on the same build folder
(below), where the lock is compared.

Top
---

The top was synthesized, placed and given its designed tree against the tile's
views of this run. Global routing read no overflow (M6 5.1%, M7 0.2% of their
remaining capacity), and the ECO needed three rounds; its second split the two
largest far-load nets (67 and 58 loads, seven buffers):

.. code-block:: text

   cts_top: repaired flat_insertion_ps 544.8 skew_ps 59.6
   4_cts: worst slack 6.5 ps, TNS 0.0 ps
   5_1_grt_repair: worst slack 0.3 ps, TNS 0.0 ps
   5_eco_start: setup worst slack -38.1 ps, hold worst slack 4.0 ps, 79 pins over a slew or capacitance limit
   5_eco_round1: setup worst slack 3.5 ps, hold worst slack 6.8 ps, 5 pins over a slew or capacitance limit
   5_eco_round2: setup worst slack 0.7 ps, hold worst slack 10.8 ps, 1 pins over a slew or capacitance limit
   5_eco_round3: setup worst slack 7.8 ps, hold worst slack 11.3 ps, 0 pins over a slew or capacitance limit

Its sign-off passed every check that judges the design, DRC and the static drop
among them, and failed only the record, whose figures were those of r16:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 3258 s
   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 2.4797e+05, recorded as 2.561e+05 (within 5.12e+03)
   SIGNOFF FAIL dtf_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The static drop reads 0.66% on VDD (4.63 mV in ``u_tile1``) and 0.87% on VSS
(6.07 mV at ``u_sram_res``), against 1.5%. With four times the feed points of
r17 the drop analysis took 54 minutes of the run. The figures of both levels
were then recorded from this run's databases (``signoff run --only ... --record``
on the checks that give them) and committed in ``runs/signoff.csv``.

Release runs
------------

``signoff run --release`` was run on the databases of r18 from the project's
own checkout, where the lock is compared:

.. code-block:: text

   SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run reached its record check after the figures of r18 had
been recorded, and read 22 of 22. Its levels check read the tile's release run
of the same databases.

Measurements and views
----------------------

``make measure`` on the final netlists of r18 passed 28 of 28
(``runs/measure_r18.txt``). ``make handoff`` wrote every view of both levels and
read each one back (17 of 17 at each level), and ``make check-bad-handoff``
failed each of its eight damaged tile views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile r18
     - Top r18
   * - Setup at SS (sign-off)
     - +0.7 ps
     - +7.8 ps
   * - Hold (sign-off, worst corner FF)
     - +12.9 ps
     - +11.3 ps
   * - Static drop, VDD / VSS
     - 0.24% (tile's own)
     - 0.66% / 0.87%
   * - DRC
     - clean
     - clean
   * - Control mutants / all mutants
     - 70% / 90%
     - 80% / 93.3%
   * - Flat insertion and skew of ``clk_trig`` at SS, TT, FF
     - (flat over both levels, next column)
     - 554.6 / 51.2, 445.1 / 49.1, 385.2 / 50.8 ps
   * - Flat setup and hold at SS, TT, FF
     - (flat over both levels, next column)
     - +0.7 / +23.7, +199.2 / +17.1, +284.5 / +11.3 ps
   * - Idle and quarter load against full load
     - (flat over both levels, next column)
     - 2.2% and 28.6% of 187.07 mW

Second clean checkout
---------------------

``make -j 3 signoff THREADS=8 SIGNOFF_JOBS=7`` was run again in a fresh clone of
commit 14d0aa9 with an empty build folder, with the figures of r18 recorded. At
the same thread count every stage repeated r18's figures (tile ECO round 1
+0.7 ps, top ECO round 3 +7.8 ps, the same sign-off figures and the same 28
measurements), and every step exited 0:

.. code-block:: text

   SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dtf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   measure: 28 passed, 0 missed, 0 open, 0 failures
   signoff: dtf_tile exit code 0
   signoff: dtf_top exit code 0
   signoff: measure exit code 0

The lock reads N/A there because the clone has no lock beside it; the release
runs above compare it.

Rebuild on another machine
--------------------------

The statement above holds on one machine only. A third clean rebuild of
release 1.0 (commit c4016a8, lock beside it, the same command) on an Intel Xeon
of the same kind read SIGNOFF PASS at the tile (29 passed, setup +2.5 ps, hold
+13.6 ps) but SIGNOFF FAIL at the top on its record alone
(``fail wire_length_um: 2.3573e+05, recorded as 2.4797e+05 (within 4.96e+03)``,
setup +15.2 ps, hold +10.5 ps). Its tile's detailed route read 14455, 2077,
1354 and 45 violations in its first iterations where r18 read 14374, 1923,
1334 and 42. Run r19 found the cause in the flow, not in the machine: the
clock gates' tie cells were removed in an order that followed memory
addresses, which set the database order of every later cell and net, and
mirroring chose differently in the placement session from run to run. r18 and
its second clean run gave equal databases by chance. Release 1.0.1 (run r21)
is built by the corrected flow.
