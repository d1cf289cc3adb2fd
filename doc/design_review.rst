STRUMA-DTF design review
========================

The plan was reviewed before any design work, by reading it against the
requirements and working concrete cases through it. Each fault below was shown
with a failing case, and the plan and this specification were changed to
remove it. The last column names the test or run that covers the fix; a run
name is a testbench run of ``tb/dtf_tb.sv`` as listed in ``design.json``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Waking from idle loses the first word: the word is taken at the edge
       after ``trk_valid`` rises, but a gate can open only one cycle after it
       sees the request. In a tile the enable register sat behind the root gate
       that it controls, so a tile could never wake.
     - high
     - An always-on set on the ungated clock (port registers, skid buffer and
       FIFO, synchronizers, gate-enable registers, reset spine stages, each
       tile's distribution and ``coll_pop`` registers and ``dtf_tile_ctrl``).
       Gated logic takes each word one cycle after the always-on register.
     - runs ``test=events`` (one-track event after a long idle gap) and
       ``test=regs`` (register access after idle); gated-flop share script
   * - R2
     - The next event's configuration reached the tiles about 40 cycles before
       the last pairs of the current event passed the window, so after a
       register write about 110 pairs were windowed with the wrong bounds.
     - high
     - Configuration and positive words of the next event go out after every
       ``coll_done`` into a pending copy, which becomes the working copy on
       the first negative track. Negatives start after the merge has emptied
       every keeper.
     - run ``test=regs`` (writes between and during events, every word
       against the model); ``FIGURE cycles_per_event`` of ``test=workload``;
       the timeline for E = 1 to 3 in the specification (Event timeline)
   * - R3
     - A synchronous reset never reached logic behind a closed gate; a tile
       whose enable came up 0 stayed shut, and four-state simulation kept every
       tile flop unknown.
     - high
     - Every gate enable is forced on while its domain is in reset; enable
       registers and the reset's spine stages are on the ungated clock; the
       minimum reset length is derived from the built depth.
     - runs ``test=resets`` and ``test=cfg_resets`` (random start, idle,
       mid-traffic, mid-merge);
       gate-level simulation from random starts (sign-off gatesim); the
       four-state reset simulation script
   * - R4
     - Tiles with fewer than three positive tracks paired stale tracks of the
       previous event or stale SRAM words (up to 576 phantom pairs at quarter
       load).
     - high
     - A valid bit on each held positive track, cleared by configuration
       word 0; dispatch sends only the slot's counted tracks; a tile with no
       positive track stays asleep.
     - runs ``test=events`` (empty, one-sided, partial events) and
       ``test=quarter``
   * - R5
     - Placing the starting vertex by a fifth tangent intersection in the ring
       collides pair k at its fifth pass with pair k + 7 entering.
     - medium
     - ``dtf_seed`` ahead of the ring places the start at the reference radius
       along the mean azimuth; its latency is in the drain budget.
     - engine unit test against the model's vectors, bit for bit; every
       testbench run checks every result word
   * - R6
     - The single-port SRAMs were claimed twice in one cycle: dispatch reads
       against input writes, merge writes against result reads.
     - medium
     - Dispatch reads win at the track SRAMs and ``trk_ready`` falls while a
       held word cannot be written; merge writes win at ``u_sram_res``.
     - runs ``test=stalls,seed=1`` and ``test=stalls,seed=2`` (continuous
       input during dispatch, stalled output during merge)
   * - R7
     - Each engine's phase count sat behind its own gate, so two engines could
       fall into the same phase and deliver two results to the one-insertion
       keeper in one cycle.
     - medium
     - One free four-cycle count in ``dtf_tile_ctrl``; engine e takes a pair
       when the count equals e.
     - run ``test=cuts`` (cuts failing in bursts); RTL assertion that the
       keeper never receives two results in one cycle
   * - R8
     - ``trk_ready`` accepted a word on the edge where reset began, and the
       word was dropped; a result packet was cut without ``res_last``.
     - medium
     - Ready and valid outputs are their registers ANDed with the domain's
       synchronized reset; the specification states what a receiver does with
       a cut packet.
     - run ``test=resets`` (reset at every cycle offset of an input burst and
       of an output packet)
   * - R9
     - A stalled output link lost words: the read loop from the west SRAM to
       the east pins holds three registers, so a two-entry skid buffer
       overflowed when ``res_ready`` fell mid-packet.
     - medium
     - Result reads run against credits for a four-entry FIFO at the east
       pins.
     - runs ``test=stalls,seed=1`` and ``test=stalls,seed=2`` (random
       ``res_ready`` stalls, every word checked)
   * - R10
     - The clock split gave the tile 170 ps, but four gate and buffer levels
       need about 205 ps in RVT.
     - medium
     - 300 ps for the top and 250 ps for the tile, LVT clock cells where
       needed, both derived from the built depth.
     - tile clock-tree report of runs r8 and r9: the stock tree gave the
       tile 337 to 474 ps with its clock gates at x2, over the 250 ps (runs,
       r8 and r9); the designed tree of run r18 clocks the tile's registers
       210.8 to 241.2 ps after its pin at SS, and the flat insertion and skew
       script (``make measure``) reads 554.6 ps and 51.2 ps at SS over both
       levels
   * - R11
     - The 224,000-cell target was to be read from the top's own placed cell
       count, which holds only about 16,000.
     - medium
     - Cells are judged per level against each estimate, and the whole block
       by ``all_levels_cells`` at the top. The locked size limit stays a
       ceiling of twice each estimate.
     - first synthesis counts for ``N_ENGINES`` 1 to 3 (specification,
       Sizes; runs r1 to r3); placed cells at both levels
   * - R12
     - The plan said the kit ships no model of ``fakeram7_128x64``; it ships
       Liberty and LEF, and a black-box stub as Verilog.
     - low
     - The project writes its own simulation model.
     - sign-off check ``macros`` at the top (passed in run r18, 15 of 15);
       every testbench run simulates the model

Cases from a second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``res_ready`` held low while full events keep arriving, a track
       slot freed after dispatch let event 8 into slot 0, and the merge then
       wrote event 8's pairs over event 0's unread result.
     - high
     - A slot, for tracks and result together, is freed only when
       ``dtf_result_out`` has read the last word of its packet. ``trk_ready``
       falls while no slot is free.
     - runs ``test=stalls,seed=1`` and ``test=stalls,seed=2`` (output held for
       more than eight events)
   * - S2
     - After a finished event every ``coll_done`` is still high. For a small
       event (one positive, one negative) the top saw all of them high before
       the fall from the far column came back, and merged about 40 cycles
       before the pair reached the keeper.
     - high
     - ``coll_done`` falls on configuration word 0, and the merge starts only
       after the top has seen every ``coll_done`` low since that word and then
       high.
     - run ``test=events`` (one-pair event right after a full one)
   * - S3
     - Ready and valid outputs ANDed with a reset that asserts asynchronously
       fall at any time, inside the setup window of a receiver that is not in
       reset, and no timing check covers that path.
     - medium
     - Each reset synchronizer synchronizes both edges; the port gating and
       the synchronous resets use only its registered output, so the outputs
       change only on their clock's edges. The assertion delay is part of the
       minimum reset length.
     - runs ``test=resets`` and ``test=cfg_resets``; sign-off timing of the
       output ports (the gating path now starts at a register, retimed at the
       east edge after run r4)

Findings from implementation
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - One engine came to about 46,600 cells, so two engines put the tile at
       four times its estimate, and one engine alone missed 432 cycles an
       event (436) with the merge waiting for the last pop.
     - high
     - One engine per tile. The next event's negatives start after 16 of the
       64 pops, because the engine's latency keeps its first result out of a
       keeper until after the last pop; each tile asserts it.
     - ``FIGURE cycles_per_event`` of ``test=workload`` (416); RTL assertion
       ``keeper_emptied_first`` in every run
   * - I2
     - A register write made during a ``clk_trig`` reset reached events late:
       a transfer raised during the reset carried an older snapshot and was
       loaded as the first shadow.
     - medium
     - After a ``clk_trig`` reset every request is acknowledged without a
       load until the ``clk_cfg`` side's busy flag, sampled after the
       release, reads low. Only a transfer whose snapshot follows the
       release loads the shadow (Reset lengths).
     - run ``test=resets`` (write during a reset, event right after, and
       writes back to back with the last inside a reset that ends right after
       it) and ``make bench-reload`` (404 placements of that reset)
   * - I3
     - The reset synchronizer at the west end gated ``res_valid`` at the east
       pins in the same cycle, 307 ps over the cycle at placement.
     - medium
     - ``dtf_result_out`` takes a local copy of the reset one cycle later.
     - placement timing of the top (run r5)
   * - I4
     - A ``clk_trig`` reset cut an event after 12 of its 30 tracks. A sender
       that saw only ``trk_ready`` low, as in a stall, went on with the other
       18 tracks and ``trk_last``, and the block reported them as a complete
       event 0 (9 + 9 tracks, 8 pairs).
     - medium
     - The sender abandons the cut event and starts with the first track of a
       new one. It learns of the reset from its own reset or from the chip's
       reset sequencing, since the track port shows a reset only as
       ``trk_ready`` low (specification, Clocks, resets and modes; interface,
       Resets).
     - run ``test=cut_event`` (reset after 12 tracks of a 30-track event, then
       a new event, every word against the model)

Review of the release 1.1 area changes
--------------------------------------

The track store with pair tags and the pair tables with the shared table of
release 1.1 were reviewed from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - At E = 1 the last exit read of a store entry comes by t + 86, where t
       is the cycle that loads its negative, and its next write at the end of
       t + 96, so the four-cycle margin that the full-load workload was said
       to reach never occurs. That workload meets
       the four-cycle count in one phase, and at two of the four phases the
       FIFO never holds a third pair, so a FIFO that corrupted its third
       entry passed.
     - medium
     - The bounds that occur (10 cycles at E = 1, 15 at E = 2, no reuse
       within an event at E = 3, at most three pairs queued) are stated apart
       from the four-cycle design margin, and the FIFO keeps four entries.
     - the tile unit bench's full-load pattern at each value of (first
       negative minus phase 0) mod 4, and its case of two negatives 6 cycles
       apart, which fills the FIFO's third and fourth entries (specification,
       Engine checks)
   * - R14
     - The tile of release 1.1 kept the core of release 1.0 (131.7 x 98.8 um,
       sized from 7,545 um2). With about 3,850 fewer cells it would start at
       52 to 54% instead of 58%, and a smaller core changes the die, the
       channels, the bumps and the feed points, which were not given.
     - medium
     - The tile core is sized again from the synthesized area of release 1.1
       at 58% once its RTL is frozen, and the top's outline follows from it.
       The figures of release 1.0 are marked as such, and the die, channels,
       bumps and feed points are derived again then.
     - layout of release 1.1, first placement
   * - R15
     - A ``clk_trig`` reset came while a tile held three valid positive
       tracks. The reset list named the held-track count but not the three
       held valid bits that pairing uses, and the tile units gave the valid
       bits to the pair former while Engine reset gave the count to
       ``dtf_tile_ctrl``.
     - low
     - The valid bits are decoded from the held-track count in
       ``dtf_tile_ctrl``, which the reset and configuration word 0 clear. The
       specification says so and gives the count to ``dtf_tile_ctrl`` alone.
     - ``clk_trig`` reset case of the test list (specification, Engine
       checks) and the four-state reset simulation
   * - R16
     - ``positive_load_idle`` fails when a positive track is loaded while
       the pair former holds a negative track, so a negative valid bit kept
       set until the next negative would fire it on the first positive word
       of every second event. Nothing said when the bit falls, and the pair
       mask and the operand check of ring stage 0 were not defined.
     - low
     - The negative valid bit is high for the one cycle after its load edge.
       The pair mask is defined, and the operand check of ring stage 0 is
       given with its rule and bad input.
     - ``positive_load_idle`` and the operand check of ring stage 0 on their
       bad inputs in the tile unit bench, and runs ``test=workload`` and
       ``test=events`` (positive words of every later event with the check
       armed)
   * - R17
     - The pair table gave the largest stored difference, 3,449, at j = 142
       and 144 only, while QS[j] - 64 j reaches it at j = 142 to 145.
     - low
     - The four indexes are named. The range 0 to 3,449 and the u12 width
       stand.
     - pair-table case of the test list (both outputs at all 1,024 indexes,
       four differences for one changed entry)
   * - R18
     - The whole-block totals did not add up (8 x 57,000 + 11,000 is 467,000,
       not 469,000), and the unchanged top was counted at 11,000 cells in
       release 1.0 and 10,600 in release 1.1.
     - low
     - The top counts at 10,641 cells in both releases, which gives about
       465,000 cells for release 1.0 and 434,000 for release 1.1.
     - layout of release 1.1, first placement (placed cells of both levels)
   * - R19
     - Seed stage 1 had 214 ps in release 1.0 without wires and loses about
       100 ps to the addition, 30 ps to the shared table's address
       multiplexer and 40 ps to OCV, which leaves about 40 ps for the wires
       to the finish's table, with no budget given. Ring stage 3 and finish offsets 3 and 4,
       which also gain the addition, were not among the checked endpoints.
     - low
     - Ring stage 3 and finish offsets 3 and 4 join the endpoints checked at
       the first placement. The seed skips the cosine's negation, which is
       exact because its cosine is never negative. If seed stage 1 still
       misses timing, the seed gets a table of its own (about +580 cells).
     - layout of release 1.1, first placement
