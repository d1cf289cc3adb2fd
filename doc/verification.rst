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
radius. ``model/gen_tables.py`` writes the three ROM modules.
``model/gen_engine_vectors.py`` writes 1,873 engine vectors (random words,
physical pairs, edge cases and pairs that reach each saturation) with the
state after every pass. It also writes ten event streams of three positive and
24 negative tracks each (720 pairs, four of them from one displaced vertex,
three of random words and three of edge values), one line a pair in the order
in which a tile issues them, and both outputs of the pair table at all 1,024
indexes from ``CS``.

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make unit-engine``
     - both pair table outputs and the cosine magnitude at all 1,024 indexes
       against ``CS``; the event streams back to back, one pair every 4
       cycles; every engine vector, up to three for each load of the held
       positions; both again with gaps of whole four-cycle steps; a reset with
       the ring full, followed in the first cycle after it by an event on the
       same store entries. Every result word and its arrival 88 cycles after
       the pair, and every track read against the schedule and the store.
   * - ``make unit-tile``
     - the tile with the real engines at E = 1, 2 and 3: collection answers
       exactly 4 cycles after each pop, ``coll_done``, the root clock stopped
       and the pair, keeper and engine gate enables low in idle cycles, the
       finish's magnitude registers loading only at offset 0, every issued
       pair against the model's pairs, every engine result against the model
       88 cycles after its issue, every read against the store, and the keeper
       against a reference list over 40,000 random cycles, in about a sixth of
       which an insertion and a pop meet. Then the two fault cases of the
       tile's checks, and the E = 2 cases again in Icarus with four states.

Track store and pair tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine bench plays the pair former. It keeps three held positions and a
store of 8 x E entries (E = 1) indexed by ``neg_index mod (8 x E)``, and
answers the engine's four reads from the tags in the same cycle. The held
positions are loaded only while the engine is empty. Each negative is loaded
either in the cycle in which its first pair is issued, which is the last edge
that the seed read at T + 1 sees, or in the cycle of the exit read of the
entry's previous track, which is the first edge that this read does not see.
A copy of the bench that loaded one cycle later or earlier than that gave 1,898 and 81
wrong result words on the RTL, so an engine that reads one cycle off fails.
``R_REF`` is random whenever no pair is in the seed.

The tile bench follows the loads at the pair former's ports and keeps its own
copy of the held positions and the store. ``tests/unit/tile_cases.py`` writes
the pair mask of each negative from the model's cuts beside it, and the bench
builds the FIFO from it (the k-th passing pair of a negative loaded in cycle t
enters at the end of t + 2 + k). At every edge the bench checks that each
issued tag is the FIFO head, that a waiting pair is issued in its engine's
phase, that no pair is issued later than t + 14, t + 9 or t + 6 at E = 1, 2
and 3 (t + 20 when negatives come closer than 12 / E), that no store entry is
loaded within four cycles of its last read, and that at most one request
reaches an engine's shared pair table in a cycle. It also counts the cycles in
which the shared table serves finish offset 3, offset 4 and seed stage 1 in a
row, which must happen in every engine.

.. list-table:: Tile cases of the track store (``make unit-tile``)
   :header-rows: 1

   * - Case
     - Content
     - Result
   * - full-load pattern at each alignment
     - three held positive tracks, 24 negatives exactly 12 / E apart, every
       pair passing, the first negative held back 0 to 3 cycles after a
       reset, and a second such event back to back
     - E = 1: latest issue t + 12, 11, 14 and 13 at (t minus phase 0) mod 4
       of 0 to 3, store margins 12, 13, 10 and 11 cycles, FIFO at most 3. The
       bench fails when the latest issue differs from the specification
       (Track lifetime). E = 2: t + 8 or 9, margins 16 or 15. E = 3: t + 5 or
       6, no entry reused within an event.
   * - FIFO's upper entries
     - E = 1, the same event with negatives 0 and 1 six cycles apart, then
       negative 2 after 18 cycles and the rest 12 apart, at each alignment
     - the FIFO holds four pairs at every alignment, latest issue t + 20
   * - reset in mid-event
     - a reset of 16 cycles after negative 10 of a full event, then a new
       event in the same tile whose configuration word 0 comes in the first
       cycle after the tile's own reset has ended
     - every pair of the new event reads the entries it loaded
   * - shared pair table
     - every case above
     - 885 three-request runs at E = 1, about 200 in each engine at E = 2 and
       about 60 at E = 3

.. list-table:: Checks of the store, the shared table and ring stage 0 on their bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``store_entry_match``
     - ``tile_cases.py --fault store``: E = 1, one held positive track,
       negatives every 8 cycles
     - fires at the exit read of negative 0's pair, after negative 8 has
       rewritten entry 0
   * - ``positive_load_idle``
     - ``tile_cases.py --fault positive``: two held positive tracks, then a
       positive word for the third held position three cycles after
       negative 3
     - fires on the load of that word
   * - ``direction_table_single``
     - ``engine_tb +fault=direction_table``: the second pair issued 74 cycles
       after the first, so that its seed stage 1 meets the first pair's
       finish offset 3, as a finish moved by two cycles against the seed
       would
     - fires in the cycle of the meeting
   * - ``direction_table_single``
     - ``tests/faults/finish_track_b_offset_5.patch`` on a copy of the RTL:
       the finish reads track B's direction at offset 5 instead of 4. The
       engine bench runs the event streams, one pair every four cycles.
     - fires at offset 5 of the first event's first pair, which meets seed
       stage 1 of the event's 20th pair, issued 76 cycles later. Run on past
       the first firing (``+verilator+error+limit+100000``), the bench sees
       970 meetings and 864 wrong result words of 5,267.
   * - ``turn_hold``
     - ``tests/faults/ring_curvature_every_cycle.patch`` on a copy of the RTL:
       ring stage 0 loads its curvature registers in every cycle. The engine
       bench runs the event streams.
     - fires in the cycle after the bench writes held position 0 and store
       entry 0 for the first event, four cycles before the first pair enters
       the ring, because the empty stage 16 holds tag 00 and the registers
       take the curvatures of that entry. Run on past the first firing, it
       fires 6,713 times, also in the empty cycle after each of the next pairs
       enters and every four cycles while an event drains, and every result
       word stays right.
   * - pair table sweep
     - ``tests/faults/pair_table_changed.py``: the expected outputs of a pair
       table with ``CD0[142]`` raised by one
     - exactly four differences in the sine and cosine, and two in the
       cosine magnitude

``make unit-engine`` and ``make unit-tile`` fail unless each bad input trips
its own check. The engine bench applies each patch with ``patch -p1`` and no
fuzz to a copy of the engine's RTL in its build folder, never to ``rtl/``,
and builds the bench against that copy. It fails when a patch does not apply,
when the copy does not build, or when the run ends without the check's own
message. With a patch that changed only a comment in its place, each of the
two cases failed with ``did not fire``.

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
       both resets together; then eight placements of the reload race below
   * - ``test=cfg_resets``
     - ``rst_cfg_n`` alone in mid-traffic and in each cycle of a register
       transfer, and an access in the first cycle after it ends
   * - ``test=cut_event``
     - ``rst_trig_n`` after 12 tracks of a 30-track event, then a new event
       whose first word is offered through the reset
   * - ``test=tables``
     - every entry of the pT reciprocal and dip secant tables, then single
       pairs that push a chord point above +32767, the pair pT key above
       65535 or the opening term below zero
   * - ``test=rounding``
     - 52 one-pair events, each putting one rounding step (the seed's half
       opening angle, the first pass's turn and chord angles, the vertex
       direction of each track) just below, on or just above a tie, kept only
       where rounding that step the other way changes the result
   * - ``test=drain``
     - six events whose pairs all form in tile 0 and pass, each checked for
       the exact cycles from its last track to its result header
       (specification, Event timeline), the last pair meeting every turn of
       the engine count
   * - ``test=reload_sweep``
     - the reload race at 404 placements
   * - ``test=engines``
     - the ID, full events with every pair passing, alone and back to back,
       three positive tracks in tile 0 against 2 to 24 negatives, and random
       events against a random link

The testbench also checks the port protocols: no transfer while a reset holds
a port, data held while stalled, ``res_last`` where the header's pair count
puts it, ``cfg_ack`` only after ``cfg_req``, and no unknown value on a control
output after reset.

In the reload race, ``R_REF`` is written 600, 3000, 600 and 3000 at the
fastest rate, one access every four ``clk_cfg`` cycles. ``rst_trig_n`` falls
a set time after the third ``cfg_ack`` rises and rises a set time after the
fourth, so the fourth write lands inside the reset. An event of three positive
and three negative tracks, whose packet differs between the two values, is
offered through the reset and must come out as the model gives it at 3000,
because the reload reads the registers as they are after the reset
(specification, Reset lengths). The race also checks that the reset lasts at
least 16 ``clk_trig`` cycles and that ``trk_ready`` rises within 300 ns of the
pin (interface, Resets), and it prints each placement's verdict once the
event's words have been checked. ``test=reload_sweep`` places the fall every
4 ns from 0 to 76 ns after the third acknowledge and the rise every 2 ns from
0 to 40 ns after the fourth, leaving out the 16 placements that would make the
reset shorter than its minimum.

Runs beside the sign-off list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command takes twelve runs at most and forbids parameter
overrides in the testbench, so two make targets build the testbench on their
own, as ``make coverage`` does, and run the rest. Each fails unless every run
ends with ``BENCH PASS`` and no assertion fires.

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make bench-reload``
     - ``test=reload_sweep``, with the stop after ten errors lifted
       (``+error_limit``), so that the run goes on and counts every failing
       placement
   * - ``make bench-engines``
     - the twelve listed runs and ``test=engines`` with the block at
       ``N_ENGINES`` = 3 and then 2, set in a copy of the package
       ``dtf_config`` (and, in RTL whose ``dtf_top`` has the parameter, in a
       copy of the testbench whose ``dut`` instance is given it). ``+engines``
       holds the ID to
       ``0x44544600`` plus that count and the workload's period to
       23 x 12 / E + D + 37 cycles with D from 88 (the engine latency) to 103
       (its value at one engine), that is 217 to 232 cycles at three engines.

``test=drain`` is not run at two or three engines, because the specification
gives the exact drain latency at one engine only. On the RTL of commit
0286109, in which the crossing could load a snapshot taken during the reset
and the tiles did not take the ``N_ENGINES`` of ``dtf_top``, ``make bench-reload``
failed 184 of the 404 placements (every rise up to 18 ns after the fourth
acknowledge, none from 20 ns), ``test=resets`` failed at its first reload
placement, and ``make bench-engines`` failed 12 of 13 runs at each count on the
pair former's ``pair FIFO overflow`` or the track store check. On the RTL of
commit d359b84 every run of both targets passes. ``trk_ready`` then rises 168
to 205 ns after the pin, and the workload takes 227 cycles an event at three
engines and 276 at two, two cycles inside the range.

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

Each checking module holds its assertions off until its reset has been seen
low. From a random start, as in gate-level simulation, a synchronized reset can
read high before its first edge while every register is still random.

Mutants
-------

``signoff run signoff/dtf_top.toml --only mutants`` passes its bars (both
items) on the RTL with the read-ahead dispatch (the commit that brought 416
cycles an event) and the bench of commit 72e9fa8, in 1,040 s at four threads,
and again on the RTL of commit 524948e with the bench of commit 00eaa95, in
885 s at three threads, with the same survivors. These mutants of that draw
survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``dtf_iter_ring.v``: one bit of the sine index rounding stuck at 1,
       tile 5
     - It changes a result only on an exact rounding tie that the following
       reciprocal lookup does not absorb, about one pair in several million,
       and no directed pair for it has been found yet. A test is open.
   * - ``dtf_tile_ctrl.v``: the configuration word 0 branch never taken,
       tile 7 (``held_count``, ``negative_seen`` and ``end_seen`` are then
       not cleared at the start of an event)
     - Not yet explained. The same mutant survived an earlier draw, and no
       test that catches it has been written. Open.
   * - ``dtf_dispatch.v``: the ``IDLE`` case match stuck at 1 in the logic of
       ``neg_issued``
     - The ``IDLE`` branch loads ``neg_issued`` only while ``startable`` is
       high, and ``startable`` is low in every other state, because the event
       that dispatch is handling is not yet done. The mutant is equivalent.
   * - ``dtf_track_in.v``: ``write_valid`` stuck at 1 in the negative SRAM
       write request
     - The extra write always rewrites the word that the SRAM already holds
       at that address, since the write address and data change only when a
       word is taken, and reads win over writes. It is not visible at the
       ports.
   * - ``dtf_top.v`` and ``dtf_merge.v``: the merge's gate enable stuck at 1
       (two mutants)
     - A clock gate left open changes power only, which no port shows.

The tile's own draw (``signoff run signoff/dtf_tile.toml --only mutants``,
runs ``test=workload``, ``test=tables``, ``test=rounding`` and ``test=drain``
of the top's testbench) catches 27 of 30 mutants over all modules (90%, bar
85%) and 14 of 20 in control logic (70%, bar 70%). At ``-j 3`` the check takes
408 s of wall clock. The rounding run caught four survivors of an earlier
bench (the seed's tie, the ring's rounding constant and half tie, the finish's
sine index).

The drain run catches the window's valid left out of ``tile_idle`` in
``dtf_tile_ctrl.v``, which the other three runs leave alive. That mutant raises
``coll_done`` in the cycle in which the last survivor enters the keeper, one
cycle early. When tile 0 finishes an event last, the top's done detection, the
merge and the result header then all come one cycle early, and the run checks
the exact cycles from the last track to the result header of every event
(specification, Event timeline).

None of the nine survivors can fail a run of that testbench. Four change only
which registers are clocked or loaded, and the testbench drives the top's
ports alone, as sign-off requires. The mutants check also simulates the tile
as one flat module with its internal nets renamed, so no hierarchical reference
to a gate enable could be elaborated there. The other five change nothing that
the interface allows you to see. The unit benches catch eight of the nine.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or argument
   * - ``dtf_tile_ctrl.v``: the engine wake stuck at 1 (two mutants) and the
       pin decode of an own positive track (``pin_positive``) stuck at 1
     - Each holds the root gate and an engine or the pair-former gate open.
       The registers behind those gates load only on a valid or shift zeros,
       so no port changes. ``make unit-tile`` catches all three, because it
       sees the root clock run and a level 2 enable high in idle cycles,
       against the idle rule of the specification (Clock gating).
   * - ``dtf_finish.v``: the tan lambda magnitude of track A loads in every
       slot but offset 0
     - The register still holds the right value at offset 2, where it is
       read, because pairs reach an engine at least four cycles apart.
       ``make unit-tile`` catches it: a finish magnitude register takes a new
       value at the end of offset 1.
   * - ``dtf_keeper.v``: four mutants of the insertion-and-pop case
     - They change the keeper only when an insertion and a pop meet in one
       cycle, which the tile's interface excludes (see below). The keeper's
       own bench in ``make unit-tile`` drives that case and catches all four.
       In the tile they are equivalent under the interface.
   * - ``dtf_keeper.v``: ``greater[2]`` stuck at 0 in ``from_higher``
     - It changes entry 2 only when entry 2 is greater than the new key
       while entry 1 is not, so only when entry 1 is below entry 2. The
       keeper starts empty and every operation keeps it in descending order
       (the ``descending`` assertion), so the mutant is equivalent. No bench
       can catch it.

An insertion and a pop never meet in a tile's keeper. The merge pops a tile
only after every tile has raised ``coll_done``, so no result of that event is
still on its way. The next event's negatives start after the merge's 16th pop,
and no result of the new event reaches a keeper before about 93 cycles after
the first negative, while the last of the 64 pops reaches the farthest tile
60 cycles after the first (specification, Event timeline). The interface
states this as the tile's duty (Tile ports), and ``keeper_emptied_first``
checks it in every run. A bench that popped a tile during an event would break
the interface. The merge never inserts into its own keeper and pops it in one
cycle either, so neither instance uses the logic for that case, and only the
keeper's own bench exercises it.

The control bar is therefore met with no mutant to spare. Of the six control
survivors, two are power only, three are the insertion-and-pop case and one
needs an unsorted keeper.

Earlier draws (RTL of commit 7681e45) also left alive an operand register of
the finish's curvature magnitude loading in an empty slot (power only, caught
by the operand assertion, which the mutants check does not run) and the held
acknowledge of the crossing stuck at 0 (a one-cycle acknowledge that the
``clk_trig`` side repeats until it is seen). They are not in this draw.

Coverage
--------

``make coverage`` builds the testbench with Verilator's line coverage, runs
every run that ``design.json`` lists, and prints the lines and branches reached
in each module and in total. The instances of a module count as one. It fails
when a run fails or when either total is below 90%. ``COVERAGE_DESIGN=designs/dtf_tile.json``
measures the tile's own modules over the tile's runs. The sign-off count
(``signoff run signoff/dtf_top.toml --only coverage``) agrees, except that it
also leaves out the ``default`` arms of the ``dtf_cfg_sync`` and ``dtf_merge``
state machines, which Verilator removes. The table gives the sign-off count.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
   * - ``dtf_top``
     - all twelve
     - 99.5% (1,765 of 1,773)
     - 98.9% (1,179 of 1,192)
   * - ``dtf_tile``
     - ``test=workload``, ``test=tables``, ``test=rounding``
     - 99.6% (1,227 of 1,232)
     - 98.9% (947 of 958)

The counts come from the sign-off runs of r18 at both levels (the same counts as
r15 and r14), on the RTL
of commit 2d60b8e, whose arming counters add lines to every checked unit.

No run reaches the points below, and none is excluded.

.. list-table::
   :header-rows: 1

   * - Point
     - Why no run reaches it
   * - ``default`` arm of the state machines of ``dtf_dispatch``,
       ``dtf_cfg_sync`` and ``dtf_merge``
     - No input leads to an unused state code.
   * - ``dtf_finish``: the negated curvature of track A and the plain
       curvature of track B
     - The charge is the sign of the curvature, so track A is never negative
       and track B never positive.
   * - ``dtf_finish``: the opening term clamped at the top of 20 bits (F7)
     - The term is at most about 532,500, below 2^20, even with both secants
       at 33,023 and tan lambda at opposite ends.
   * - ``dtf_iter_ring``: the sine between the tangents clamped at +32767 or
       -32768 (P4)
     - Both tangents are unit vectors of the sine table, so the sine is
       never much above 16,384 in size, half the clamp.
   * - ``dtf_iter_ring``: a chord point clamped at -32768 (P3)
     - The arc length is at least -32768 and a chord component at most 16,384
       in size, so the point is never below -32768.
   * - ``dtf_seed``: the seed arc length clamped at either end (S4)
     - ``R_REF`` is at most 32,767 and the cosine of half the opening lies
       between 0 and 16,384.
   * - ``dtf_recip_rom`` entry 0, the ``default`` arm of ``dtf_sec_rom``
     - The reciprocal index has a floor of 1 or 4 and the secant index is at
       most 128. The pair table's case statement covers all 256 rows and has
       no default arm.
   * - ``dtf_reset_sync``: the reset bypass in test mode
     - The functional testbench holds ``test_mode`` low.

Known weaknesses
----------------

- The operand check of ring stage 0 (``turn_hold``) is shown to fail in the
  engine bench on the event streams, not in the tile bench at E = 1 with
  negatives every 12 cycles that the specification names (Engine checks). Its
  first firing rests on the tag that stage 16 holds before any pair has passed
  it, which is not reset. The firings in the empty cycles of each event do not.
- The tile registers ``rst_n`` at its pins, so its logic leaves a reset one
  cycle after the pin, and a word sent in the pin's first cycle is not taken.
  The tile's unit bench therefore sends the first word after a reset one cycle
  later. The top-level testbench meets the case of the track port, in which
  the first track after a ``clk_trig`` reset waits for ``trk_ready``.

- The tile's control mutants meet their bar with no mutant to spare (14 of
  20). Of the six survivors, two change only which registers are clocked and
  four need a stimulus that the tile's interface excludes or an unsorted keeper.
- The drain run's latency rule holds for events with three positive tracks in
  tile 0 only, and it takes the engine count's phase from the reset pin, so it
  assumes that the reset synchronizer releases on its nominal edge. This holds
  in every simulation, which has no metastability.
- At two and three engines the drain latency is not checked exactly, and the
  full-load period only within the range that D allows.
- The reload race writes ``R_REF`` only. The crossing copies all nine
  registers in one snapshot, so the other registers take the same path. The
  phase between the two clocks is not swept on its own. It moves by about
  0.24 ns with every ``clk_cfg`` cycle, so the placements meet many phases.
- ``make unit-tile`` catches the power-only survivors from inside the tile, but
  the mutants check does not run the unit benches.
- Detailed routing depends on the thread count. A tile routed at 6 threads
  started its ECO with 9 pins over the slew limit, where the same database
  routed at 12 threads had none, so figures of a run hold for its own thread
  count.
- The ECO's slew repair estimates the nets that it changes from wire-load
  models (EST-0027), not from the routed wires, and the far-load split covers
  only nets of at least 8 loads. Each round's check reads the extracted routes,
  so what is left is always counted.
- The clock-tree scripts free the HB delay cells before their slew and setup
  repair as well as their hold repair, so a tree stage can take an HB cell as a
  repeater. In the final netlists of r14 and r17 every HB cell is named by a
  hold repair or by the tree's balancing.
