STRUMA-DTF verification
=======================

The block is verified against the reference model ``model/dtf_model.py``,
which follows the specification's arithmetic step by step. Every result word
that the testbench sees is compared, bit for bit, with the model's word for the
same event.

Reference model
---------------

``python3 model/dtf_model.py --selftest`` checks the rounding rule on ties in
both directions, the table entries that the specification names, the packing
of configuration and result words, and eight physically generated pairs from
displaced vertices, whose fitted vertices must lie within 5% of the true
radius. ``model/gen_tables.py`` writes the three ROM modules, and
``model/gen_engine_vectors.py`` writes 1,873 engine vectors (random words,
physical pairs, edge cases and pairs that reach each saturation) with the
state after every pass.

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make unit-engine``
     - every engine vector one pair every 4 cycles, again in random bursts,
       and a reset with pairs in flight; every result word and its arrival
       88 cycles after the pair
   * - ``make unit-tile``
     - the tile with the real engine: collection answers exactly 4 cycles
       after each pop, ``coll_done``, the pairs that reach the engine, the
       root clock stopped in idle cycles, and the keeper against a reference
       list over 40,000 random cycles

Top-level testbench
-------------------

``tb/dtf_tb.sv`` drives the ports only. ``model/gen_cases.py`` writes the
stimulus and the expected words of each run into ``tests/cases``. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops a run that
makes no progress.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - full events (24 + 24 tracks, every pair passing) back to back, then one
       every 432 cycles; prints ``FIGURE cycles_per_event`` and the window of
       the full-load activity
   * - ``test=quarter``
     - 12 + 12 tracks every 432 cycles, then an idle stretch; prints the
       windows of both
   * - ``test=stalls +seed=1``, ``+seed=2``
     - random traffic with gaps and random ``res_ready`` stalls, including a
       stall longer than eight events
   * - ``test=events``
     - empty, one-sided, partial and over-full events, a one-track event
       after a long idle gap, and a one-pair event right after a full one
   * - ``test=cuts``
     - cuts failing in bursts and ties in the sort key
   * - ``test=regs``
     - reset values and ID, writes and reads, writes between and during
       events, an access after idle
   * - ``test=resets``
     - ``rst_trig_n`` alone at its minimum length at many offsets of an
       input burst and of an output packet, with writes during the reset, and
       both resets together
   * - ``test=cfg_resets``
     - ``rst_cfg_n`` alone in mid-traffic and in each cycle of a register
       transfer, and an access in the first cycle after it ends

The testbench also checks the port protocols: no transfer while a reset holds
a port, data held while stalled, ``res_last`` where the header's pair count
puts it, ``cfg_ack`` only after ``cfg_req``, and no unknown value on a control
output after reset.

RTL assertions
--------------

The RTL holds concurrent assertions, which every simulation evaluates:

- the multiplier operand registers of the ring, finish and seed hold still
  while their slot is empty;
- an entering pair never meets a circulating one in the ring;
- the finish's shared multipliers are never claimed twice;
- the keeper's entries stay packed and in descending order, and the keeper
  never receives two results in one cycle;
- no result enters a keeper while the merge still owes it pops
  (``keeper_emptied_first``), which is what lets the next event's negatives
  start during the merge;
- no unit has work behind a closed clock gate.

Mutants
-------

``signoff run signoff/dtf_top.toml --only mutants`` passed its bars on the
bench of commit c2c577a. These mutants survived that run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``dtf_pair_former.v``: ``z0 <= z0_bound`` stuck at 1, tile 7, third
       held track
     - no event held a track above the z0 cut in that position. The cuts run
       now sends tracks exactly at and one beyond every bound in every held
       position of every tile, and a replay of this mutant against it fails,
       so it is caught; the whole check has not been rerun since.
   * - ``dtf_tile_ctrl.v``: clearing of ``negative_seen`` by configuration
       word 0 stuck at 0, tile 7
     - still survives. The register run now follows every configuration
       change with an event whose result changes if any one tile keeps the
       old configuration, and that does not show it. A test for it is open.
   * - ``dtf_iter_ring.v``: one bit of the sine index rounding stuck at 1,
       tile 5
     - still survives. It changes a result only on an exact rounding tie that
       the following reciprocal lookup does not absorb, about one pair in
       several million, and no directed pair for it has been found yet.
   * - ``dtf_track_in.v``: ``write_valid`` stuck at 1 in the negative SRAM
       write request
     - the extra write always rewrites the word that the SRAM already holds
       at that address, since the write address and data change only when a
       word is taken, and reads win over writes. It is not visible at the
       ports.
   * - ``dtf_top.v`` and ``dtf_merge.v``: the merge's gate enable stuck at 1
     - a clock gate left open changes power only, which no port shows

Not run yet
-----------

Coverage, gate-level simulation, equivalence and every check on the routed
layout wait for the routed databases. The project's own scripts for the
gated-flop share, SLVT share, insertion delay and skew, flat timing, scan
shift, power ratios and the four-state reset simulation are not yet run on a
final netlist.
