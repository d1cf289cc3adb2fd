r23: release 1.1 with the crossing and engine-count repairs
===========================================================

Run r23 lays out release 1.1 again with the two RTL repairs made since its
freeze (specification, RTL freeze of release 1.1) and the padded hold budget of
the top's track inputs:

- After a ``clk_trig`` reset the configuration crossing loads only a snapshot
  taken after the release (commit 524948e, specification, Reset lengths).
- ``N_ENGINES`` is set once, in the package ``dtf_config``, for the tiles and
  for ``dtf_top`` (commit d359b84).
- The top's implementation constraints set the minimum input delay of the
  track inputs 15 ps below the port budget (commit 0286109), for the flat hold
  miss of run r22 at FF.

The run is a full new layout. No ECO or metal change of r22's databases was
made, so none is kept in the tree. It ran on an Intel Xeon machine with 15
cores, where r21 and r22 ran on an AMD EPYC machine.

Tile
----

The tile's RTL and flow are those of r22 but for the package, which only gives
the parameter its value. The tile was built first with ``make gds-tile
views-tile THREADS=8`` in a clean clone of commit 0286109, in the build folder
that the run's clean clone of commit f8f6eee then used. There ``make``
synthesized the tile again from its new file list, got the same netlist byte
for byte, and kept every later stage. Every database of the tile, from the
netlist to the views, has the hash that run r22 recorded on the AMD machine
(``runs/fingerprint_r22.txt`` and ``runs/fingerprint_r23.txt``), so the tile
repeats on a second machine:

.. code-block:: text

   9367c56f57380cc5 dtf_tile/1_synth.v       (r22 and r23)
   dc97440d454882d4 dtf_tile/5_route.odb     (r22 and r23)
   7db66759655e4363 dtf_tile/6_final.odb     (r22 and r23)
   10cab693c01a45e9 dtf_tile/dtf_tile_SS.lib (r22 and r23)

The tile's sign-off in the clean clone of f8f6eee read what r22 read: setup
+7.7 ps at SS, hold +13.5 ps at FF, 18.78 mW, 222,796 um of wire, record 17 of
17.

Top
---

The top's netlist changes with the crossing (a busy register on the
``clk_cfg`` side, its synchronizer and the ``clk_trig`` side's settle and
idle flags in place of one flag), so the top was built from synthesis. It
synthesizes to 10,632 cells, 90 fewer than in r22. The stage lines, against
those of r22:

.. list-table::
   :header-rows: 1

   * - Stage (SS, flow's own extraction)
     - r22 (ECO margin 15 ps)
     - r23
   * - After the tree
     - +17.6 ps
     - +0.1 ps, hold +5.3 ps
   * - Global route, before and after repair
     - -16.0 and +2.2 ps
     - -32.1 and +0.3 ps, hold +14.8 ps
   * - ECO start (routed)
     - +0.5 ps, 90 pins over a limit
     - -3.3 ps, 44 pins over a limit
   * - ECO end
     - +18.9 ps, hold +10.7 ps (round 2)
     - +8.4 ps, hold +9.9 ps (round 2)
   * - Sign-off setup at SS / hold
     - +18.9 / +7.7 ps
     - +9.2 / +10.4 ps

The ECO's first round reached +20.8 ps and left three pins over a slew or
capacitance limit. The second split two high-fanout nets (``net6021`` in four
groups, ``u_merge/input_data[52]`` in one) and ended with no pin over a limit
and no endpoint under zero, at +8.4 ps. The router read 6150, 1043, 885, 25,
9 and 0 violations.

The track inputs' minimum input delay is 15 ps below the port budget in the
implementation constraints (commit 0286109), so hold repair pads those paths
beyond what the sign-off's budget asks. The top's sign-off then reads +10.4 ps
at FF on a ``clk_cfg`` path (``u_cfg_port/config_word1[61]`` into
``u_cfg_sync/snapshot[61]``), and the flat hold at FF, -2.9 ps in r22, reads
+10.4 ps.

Sign-off
--------

The clean clone of f8f6eee ran ``make -j 3 signoff THREADS=8`` in 5,534 s.
The tile passed, the measurements passed, and the top failed its record check
alone:

.. code-block:: text

   SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 558, recorded as 554 (within 0.02)
   SIGNOFF FAIL dtf_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   measure: 28 passed, 0 missed, 0 open, 0 failures

The figure that moved is the count of endpoints under an exception, 558
against 554 in r22, after the crossing gained registers on both clocks.
The top's figures were recorded from r23 (commit 255faa4, ``signoff run
signoff/dtf_top.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,levels``), and
the top's sign-off ran again from a clean checkout of 255faa4 on the same
databases:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1620 s
   PASS  ir           2 of 2 items passed, 2391 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock reads N/A in the clones, which have no lock beside them. The three
worst setup paths at SS and the worst hold path at FF of each level are in
``runs/signoff/dtf_tile_r23.txt`` and ``runs/signoff/dtf_top_r23.txt``:

.. code-block:: text

   tile  0.0077 u_ring/uy_a[0][178] -> u_ring/offset_product_y[31]   setup, SS
   tile  0.0135 u_finish/tanl_a[10] -> u_finish/sine_index_b[0]      hold, FF
   top   0.0092 res_ready -> u_result_out/_1718_ (clock gate)        setup, SS
   top   0.0097 res_ready -> clk_leaf_106 (clock gating check)       setup, SS
   top   0.0121 res_ready -> clk_leaf_109 (clock gating check)       setup, SS
   top   0.0104 u_cfg_port/config_word1[61] -> u_cfg_sync/snapshot[61]  hold, FF

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top r22
     - Top r23
   * - Setup at SS (sign-off)
     - +18.9 ps
     - +9.2 ps
   * - Hold at FF (sign-off)
     - +7.7 ps
     - +10.4 ps
   * - Synthesized cells
     - 10,722
     - 10,632
   * - Cell area at sign-off
     - 2,306.2 um2
     - 2,301.4 um2
   * - Wire
     - 226,340 um
     - 229,014 um
   * - Static drop, VDD / VSS
     - 0.69% / 0.87%
     - 0.69% / 0.87%
   * - Power at sign-off's workload
     - 165.56 mW
     - 165.63 mW
   * - Flat hold at FF (``make measure``)
     - -2.9 ps
     - +10.4 ps

``make measure`` (``runs/measure_r23.txt``) passed 28 of 28: flat setup +6.9,
+170.9 and +256.7 ps and hold +21.5, +15.6 and +10.4 ps at SS, TT and FF,
flat insertion 560.0 ps and skew 60.7 ps at SS, gated flip-flops 99.7% in the
tile and 99.5% in the block, SLVT 2.0%, idle 2.6% and quarter load 29.2% of
161.7 mW, 18 of 18 chains shift, routed tile utilization 64.4% without fill.

Release runs and views
----------------------

``signoff run --release -j 8`` ran on r23's databases from a clean checkout of
commit f24752f with the lock beside it, the tile first (835 s) and then the top
(2,534 s, most of it in the drop analysis and DRC). Both read SIGNOFF PASS
with the lock compared and the release bars applied
(``runs/signoff/*_r23_release.txt``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Beside them, ``make handoff THREADS=4`` in the same checkout, with
``HANDOFF_*_ODB`` and ``HANDOFF_*_GDS`` naming r23's final databases and GDS,
wrote every view of both levels and read each one back in 493 s: 34 of 34
``readback: PASS``, none failed. The function-mode read-back at SS gives the
sign-off's setup figures (tile +7.7 ps, top +9.2 ps); the top's hold at FF
reads +9.9 ps on the tile's timing views against the sign-off's flat +10.4 ps.
``make check-bad-handoff`` on r23's tile views then gave ``readback: FAIL`` on
each of its eight damaged views. The integration document's tables are
measured on these views, on the sign-off reports and on ``make measure`` of
r23.

Not run
-------

The top's databases were built on this machine only. The layout picture is
``runs/top_route_r23.png``. The tile's is that of r22
(``runs/tile_route_r22.png``), since its GDS is the same.
