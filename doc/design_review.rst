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
     - A request already raised when the ``clk_trig`` reset ends is
       acknowledged without a load, and the reload starts a fresh transfer.
     - run ``test=resets`` (write during a reset, event right after)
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
