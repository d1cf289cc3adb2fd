r21: release 1.0.1, two clean rebuilds that write the same databases
=====================================================================

Run r21 builds release 1.0.1 with the flow corrected in run r19. Two fresh
clones of commit 40ce03e (RTL of commit 2d60b8e, as in release 1.0), each with
an empty build folder, were built side by side on one machine (AMD EPYC,
family 25 model 1, 15 cores, AVX2 and FMA) and differ in what r19 found to
decide ties before the fix, the thread count and the run itself, and in the C
library's math routines:

.. list-table::
   :header-rows: 1

   * - Build
     - Command
     - Math routines
   * - A
     - ``make -j 3 signoff THREADS=8 SIGNOFF_JOBS=5``
     - the library's own choice (FMA)
   * - B
     - ``make -j 2 gds-top views-tile THREADS=4``, later ``make -j 3 signoff THREADS=4 SIGNOFF_JOBS=5``
     - SSE2 (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``)

Two earlier starts of the same pair were stopped once their floorplans
differed: the first fix of r19, which created tapcell's cells again in name
order, still gave two different floorplans, and so led to the real cause.

The same databases
------------------

``scripts/run_fingerprint.sh`` hashed every stage's output of both builds. All
26 lines of the two levels are equal; only the settings line differs:

.. code-block:: text

   host: processor AMD EPYC, family 25, model 1, features avx2 fma, 15 cores
   < settings: THREADS=8 GLIBC_TUNABLES=unset
   > settings: THREADS=4 GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA
   6a8427813af3bb3b dtf_tile/2_floorplan.odb
   7964caf6d0b9d928 dtf_tile/5_route.odb
   d267c2bcc8d7b66a dtf_tile/6_final.odb
   dfbaa8f566676e7b dtf_tile/dtf_tile_SS.lib
   b5a7c4ffd97f30ef dtf_top/6_final.odb

Build B's whole fingerprint is kept as ``runs/fingerprint_r21.txt``.

Both builds' routers read the same iterations: the tile 14466, 1958, 1402, 40,
3, 3 and 0 violations (236,872 um), the top 6008, 1101, 899, 28, 2, 2 and 0.
The tile's stage lines are those of r18 up to global routing, and the database
differs from r18's from the floorplan on, because the tie cells are now removed
in name order.

.. code-block:: text

   tile 5_eco_start: setup worst slack -19.2 ps, hold worst slack 7.3 ps, 9 pins over a slew or capacitance limit
   tile 5_eco_round1: setup worst slack 2.5 ps, hold worst slack 14.0 ps, 0 pins over a slew or capacitance limit
   top  5_eco_start: setup worst slack -20.2 ps, hold worst slack 0.7 ps, 82 pins over a slew or capacitance limit
   top  5_eco_round2: setup worst slack 17.1 ps, hold worst slack 10.4 ps, 0 pins over a slew or capacitance limit

Sign-off of build A
-------------------

.. code-block:: text

   SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dtf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   measure: 28 passed, 0 missed, 0 open, 0 failures
   signoff: dtf_tile exit code 0
   signoff: dtf_top exit code 0
   signoff: measure exit code 0
   signoff: fingerprint exit code 1

The tile's record check compared A's figures with those of r18 and passed
(within 2%). The top's record check is not an independent result: its figures
had been written into A's clone by the recording run below, minutes before the
top's sign-off reached that check. The fingerprint was complete, but the
script ended on a failed test in its loop over the top's (absent) views, so
``make signoff`` failed on it; commit 4c6620a corrects the script.

The figures of both levels were recorded from A's databases by
``signoff run ... --only bench,size,placement,exceptions,slack,constrained,power,routing --record``
(15 figures of the tile, 20 of the top) and committed as 8846a12. The top's
wire length moved from r18's 247,966 um to 234,637 um, outside the record's
2%, as on the other machine.

Sign-off of build B and release runs
------------------------------------

Build B's clone was fast-forwarded to 4c6620a (the recorded figures, records
and the corrected fingerprint script, none of them an input of a flow stage,
so no stage ran again) before ``make -j 3 signoff``. Its record check is the
independent one: B's databases, built at 4 threads with SSE2 math, are judged
against the figures recorded from A.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   measure: 28 passed, 0 missed, 0 open, 0 failures
   signoff: dtf_tile exit code 0
   signoff: dtf_top exit code 0
   signoff: measure exit code 0
   signoff: fingerprint exit code 0

Every figure of B's sign-off equals A's, as its databases do. The lock reads
N/A in the clone, which has no lock beside it (``runs/signoff/*_r21_b.txt``).

``signoff run --release`` ran on A's databases from a clone of 8846a12 with
the lock beside it:

.. code-block:: text

   SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock was compared in both (``runs/signoff/*_r21_release.txt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile r21
     - Top r21
   * - Setup at SS (sign-off)
     - +2.5 ps
     - +17.5 ps
   * - Hold (sign-off, worst corner FF)
     - +14.0 ps
     - +10.4 ps
   * - Static drop, VDD / VSS
     - 0.24% (tile's own)
     - 0.66% (``u_tile1``) / 0.87% (``u_sram_res``)
   * - DRC
     - clean
     - clean
   * - Control mutants / all mutants
     - 70% / 90%
     - 80% / 93.3%
   * - Flat insertion and skew of ``clk_trig`` at SS, TT, FF
     - (flat over both levels, next column)
     - 554.1 / 54.5, 446.2 / 53.8, 386.5 / 54.8 ps
   * - Flat setup and hold at SS, TT, FF
     - (flat over both levels, next column)
     - +2.5 / +23.3, +176.0 / +16.9, +264.7 / +10.4 ps
   * - Idle and quarter load against full load
     - (flat over both levels, next column)
     - 2.1% and 28.6% of 186.95 mW

``make measure`` of build A passed 28 of 28 (``runs/measure_r21.txt``), and
``make handoff`` on build A wrote every view of both levels and read each one
back (17 of 17 at each level).

What was not checked
--------------------

Both builds ran on one AMD machine. The Intel machine of r19 was not
available, so the claim that a rebuild there repeats these databases rests on
the cause that r19 found and removed, not on a run there. A first release run of the top was killed by the
kernel's out-of-memory handler 14 minutes in, while both builds' sign-offs and
the measurements ran beside it (exit code 137), and was started again once they had ended.
