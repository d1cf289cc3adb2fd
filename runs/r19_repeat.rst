r19: where a rebuild of release 1.0 parts from run r18
======================================================

Release 1.0 was rebuilt from a fresh clone of commit c4016a8 with an empty
build folder, by ``make -j 3 signoff THREADS=8 SIGNOFF_JOBS=7``, on another
machine of the same kind (Intel Xeon, family 6 model 106, 15 cores, AVX-512).
Every design check passed at both levels, but the databases were not those of
run r18 (built on an AMD EPYC, family 25 model 1, 15 cores, AVX2 and FMA
without AVX-512), and the top's sign-off failed on its record:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - Rebuild on the Intel machine
   * - ``dtf_tile`` verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``dtf_top`` verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 29 passed, failed: record
   * - Top record item
     - 22 of 22
     - ``fail wire_length_um: 2.3573e+05, recorded as 2.4797e+05 (within 4.96e+03)``
   * - Tile setup at SS / hold
     - +0.7 ps / +12.9 ps
     - +2.5 ps / +13.6 ps
   * - Top setup at SS / hold
     - +7.8 ps / +11.3 ps
     - +15.2 ps / +10.5 ps
   * - Tile detailed route, violations by iteration
     - 14374, 1923, 1334, 42, ... 0; 236,931 um
     - 14455, 2077, 1354, 45, ... 0; 236,955 um
   * - Top detailed route, violations by iteration
     - 5836, 1049, 842, 28, ... 0; 248,131 um
     - 6265, 1074, 936, 49, ... 0; 235,679 um
   * - ``make measure``
     - 28 of 28; 554.6 ps and 51.2 ps at SS; idle 2.2%, quarter 28.6% of 187.07 mW
     - 28 of 28; 553.3 ps and 54.4 ps at SS; idle 2.1%, quarter 28.6% of 186.97 mW

The tile's stage lines were equal through global routing
(``5_1_grt: worst slack -58.4 ps, TNS -5164.8 ps``) and the first difference
was the detailed route's first iteration. The top then differs everywhere,
because its placement and tree are timed against the tile's new views.

This run (r19) finds where the builds part, on the AMD machine of r18, by
running single stages of the r18 flow again from r18's own input databases and
comparing the SHA-256 of what they write. Four things were varied: the thread
count (8 and 4), the load (8 threads pinned to 3 cores), the C library's choice
of math routines (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``, which makes
``libm`` take its SSE2 routines; a script of a million ``exp``, ``log``,
``pow``, ``sin``, ``cos``, ``tan``, ``atan``, ``atan2`` and ``asin`` calls
prints a different hash with it) and the allocator
(``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``).

Detailed routing repeats
------------------------

``scripts/probes/route_repeat.sh`` runs the flow's detailed route on a copy of
a global-route database and prints the router's figures and the database's
hash. From r18's ``5_1_grt.odb``:

.. code-block:: text

   route_repeat: dtf_tile threads=8 env='' cpu='AMD EPYC' violations: 14374 1923 1334 42 7 3 2 2 0  wire 236931 um odb d886f76daee8f3c8
   route_repeat: dtf_tile threads=4 env='' cpu='AMD EPYC' violations: 14374 1923 1334 42 7 3 2 2 0  wire 236931 um odb d886f76daee8f3c8
   route_repeat: dtf_tile threads=8 env='GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA' cpu='AMD EPYC' violations: 14374 1923 1334 42 7 3 2 2 0  wire 236931 um odb d886f76daee8f3c8
   route_repeat: dtf_tile threads=8 env='GLIBC_TUNABLES=glibc.malloc.tcache_count=0' cpu='AMD EPYC' violations: 14374 1923 1334 42 7 3 2 2 0  wire 236931 um odb d886f76daee8f3c8

Each run wrote r18's ``5_route.odb`` byte for byte. The run pinned to 3 cores
was stopped after its first iteration, which read 14374 as well. The router
therefore repeats at any thread count, load, math library and allocator, and
the Intel machine's 14455 can only come from a different input database. The
same holds for the other stages from r18's inputs: clock tree (8 and 4 threads,
SSE2 math), global routing (8 and 4 threads, SSE2 math) and the ECO stage (8
and 4 threads) each wrote r18's database byte for byte (``4_cts.odb``
0f868bc7b09e, ``5_1_grt.odb`` 8cb1629b4c2f, ``5_eco.odb`` cca5728c2bae).

Two steps that do not repeat
----------------------------

The placement stage did not repeat, although its stage lines did
(``3_place: worst slack -8.2 ps, TNS -51.0 ps`` in every run). A copy of the
placement script that wrote a database after each step showed every step up to
detailed placement equal at 8 and 4 threads, and the difference made by
``optimize_mirroring`` alone. Against r18, each later run had one or both of
two inverters mirrored the other way:

.. code-block:: text

   r18:       u_finish/_17067_ INVx1 84186 14310 MX    u_ring/_51355_ INVx1 93204 72900 MY
   8 threads: u_finish/_17067_ INVx1 84186 14310 R180  u_ring/_51355_ INVx1 93204 72900 MY
   4 threads: u_finish/_17067_ INVx1 84186 14310 MX    u_ring/_51355_ INVx1 93204 72900 R0

The second 8-thread run differs from r18, so this is not the thread count but a
choice that varies from one run to the next. Run in a fresh session on the
written detailed placement, ``optimize_mirroring`` gave ``MX MY`` in three runs
at 1 thread, three at 8 threads and one with SSE2 math.

The floorplan stage did not repeat either. Of four floorplans built from r18's
netlist, three differed from each other in the database order of six of
tapcell's end cells (``PHY_EDGE_ROW_0_Right_0`` to ``PHY_EDGE_ROW_5_Right_5``,
all else equal), which held identifiers in the middle of the table
(38120, 49304, 50527, 53216, 55747). Those identifiers are the ones that the
clock gates' tie cells free. ``tie_clock_gate_test_enables`` removed the tie
cells in the order of ``lsort -unique`` over their object handles, and a handle
(``_4060583e28560000_p_odb__dbInst``) spells the object's memory address, which
changes from run to run. The order of removal decides which freed identifier
tapcell, and later every repair buffer and its net, takes next. Later steps
break ties by the database order: from such a floorplan, the fresh-session
mirroring gave ``R180 R0``, and placement numbered its new nets differently.

A different database order or two inverters mirrored the other way is enough
to change the detailed route's first iteration, and everything after it. r18
and its second clean run gave the same databases by chance. The Intel
machine's run is consistent with either step, and no evidence here points at
the processor. The math routines the C library picks cannot be the cause,
because both machines have FMA and AVX2, for which the library takes the same
routines, and because no stage changed with the SSE2 routines.

The fix
-------

- ``tie_clock_gate_test_enables`` removes the tie cells in name order. Seven
  tile floorplans (at 8 threads, and at 4 threads with SSE2 math, started
  together and apart) and two top floorplans were then equal byte for byte.
  A first fix that created tapcell's cells again in name order left the
  freed identifiers in address order and was dropped.
- Placement ends after detailed placement with ``3_3_detail.odb``. Mirroring,
  the placement checks and reports run in a session of their own
  (``flow/mirror.tcl``), which writes ``3_place.odb``, since in the placement
  session mirroring chose differently from equal detailed placements.
- ``make signoff`` writes ``build/signoff/fingerprint.txt``: the processor
  model, family, model and features, the C library and the tools, the
  settings, and the SHA-256 of every stage's database, netlist and view, so
  that two builds compare line by line (``make fingerprint`` prints the same).
  SPEF and GDS are left out because both carry the date they were written. The
  script fails on a missing stage output (seen on r18's build folder, which has
  no ``3_3_detail.odb``).

What was not checked
--------------------

The Intel machine itself was not available, so the fix is shown on the AMD
machine only, by two rebuilds that differ in thread count and math routines
(run r21). Stages were probed from r18's inputs; the floorplan and placement
probes used copies of the flow scripts that wrote extra databases, which are
not kept.
