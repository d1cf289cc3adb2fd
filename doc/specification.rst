STRUMA-DTF specification
========================

STRUMA-DTF is the di-track vertex and resonance finder of a Level-1 track
trigger ASIC. It takes one time-multiplexed event of up to 24 positive and 24
negative tracks, forms every opposite-charge pair, refits each pair to a common
vertex, and reports the eight pairs of highest transverse momentum whose mass
and vertex radius lie inside programmable bounds. The ASIC carries two of these
blocks, one per event stream.

The block runs on ``clk_trig`` at 962 MHz (1.0395 ns), 24 times the 40.08 MHz
bunch clock. At full load an event arrives every 432 cycles (18 bunch
crossings). It is built in ASAP7 as two levels: the refit tile ``dtf_tile``,
hardened once and placed eight times, and the top ``dtf_top``, which holds the
three SRAMs, the event control, the merge and the ports.

This document is the specification from which the RTL, the reference model
(``model/dtf_model.py``) and the testbench are written. Where the reference
model and this text disagree, the text is right and the model is fixed.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - tile
     - ``dtf_tile``
     - 8 (``u_tile0`` to ``u_tile7``)
     - pair former and cuts, ``N_ENGINES`` refit engines, window filter,
       eight-deep keeper, tile control
   * - top
     - ``dtf_top``
     - 1
     - track input, three SRAMs, dispatch, spine stages, merge, result
       output, register port

``N_ENGINES`` (written E below) is the number of refit engines in a tile, 1 to
3, chosen from the first synthesis counts (see `Sizes`_). It has one value for
the whole block, set in the package ``dtf_config``. ``dtf_tile`` takes it as
the default of its parameter, at which the tile is hardened, and ``dtf_top``
takes it for dispatch and the ID register. ``dtf_top`` has no parameter and
instantiates its tiles without an override, because a hardened tile cannot
take one.

Tile units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``dtf_pair_former``
     - holds the tile's three positive tracks and the track store of the
       negative tracks, pairs each valid positive track with each broadcast
       negative track, applies the cuts and queues the pair tags of survivors
       in a four-entry pair FIFO
   * - ``dtf_engine``
     - ``dtf_seed`` (starting vertex), ``dtf_iter_ring`` (four closest-approach
       passes), ``dtf_finish`` (momenta, pair pT squared, vertex radius
       squared, mass squared), reading the tracks of a pair from the pair
       former by its pair tag
   * - ``dtf_window``
     - passes results whose mass squared and radius squared lie inside their
       bounds
   * - ``dtf_keeper``
     - eight-deep sorted keeper, one insertion a cycle
   * - ``dtf_tile_ctrl``
     - event state, the held-track count and the held tracks' valid bits
       decoded from it, ``coll_done``, the free four-cycle engine count,
       configuration copies, clock-gate enables

Top units: ``dtf_track_in`` (stream input, charge split, slot manager),
``dtf_dispatch`` (SRAM reads onto the distribution bus), ``dtf_spine_stage``
(one register stage per tile column, both directions), ``dtf_merge`` (drains
the tiles into a second ``dtf_keeper`` and writes the result slot),
``dtf_result_out`` (reads result slots onto the output link), ``dtf_cfg_port``
(the ``clk_cfg`` registers and handshake) and ``dtf_cfg_sync`` (the crossing
into ``clk_trig``). SRAMs, clock gates, synchronizers and reset synchronizers
sit behind the wrappers ``dtf_sram_256x64``, ``dtf_sram_128x64``,
``dtf_clock_gate``, ``dtf_sync2`` and ``dtf_reset_sync``.

Number formats
--------------

All arithmetic is on two's-complement integers. A signed value of w bits is
written s\ *w*, an unsigned one u\ *w*. Two operators are used everywhere.

``rhe(x, n)``
  x divided by 2\ :sup:`n` and rounded to the nearest integer, ties to the even
  integer, for n of 1 or more. With ``q = x >>> n`` (arithmetic shift, so
  floor) and ``r = x - q * 2^n``, the result is ``q + 1`` when ``r > 2^(n-1)``,
  or when ``r == 2^(n-1)`` and q is odd, and ``q`` otherwise. Negative x is
  handled by the same rule, so ``rhe(-3, 1) = -2`` and ``rhe(-1, 1) = 0``.

``sat(x, w)`` and ``usat(x, w)``
  x clamped to the range of s\ *w* (-2\ :sup:`w-1` to 2\ :sup:`w-1` - 1) or of
  u\ *w* (0 to 2\ :sup:`w` - 1).

Products are exact: every multiplier is wide enough for its full product, and
rounding and saturation happen only where a step below says so. Angles are u16
in units of 2\ :sup:`-16` of a turn and wrap modulo 2\ :sup:`16`; an angle sum
is always taken modulo 2\ :sup:`16`. Lengths (arc length, vertex and point
coordinates) are s16 in one length unit (LU). Direction cosines and sines are
s16 with 14 fraction bits (Q1.14), so 1.0 is 16384.

Track word
----------

A track is one 64-bit word, from bit 63 down:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Meaning
   * - 63:48
     - ``curv``
     - s16
     - signed curvature; its sign bit gives the charge (0 positive)
   * - 47:32
     - ``phi``
     - u16
     - azimuth at the beam line, 2\ :sup:`-16` turn
   * - 31:16
     - ``tanl``
     - s16
     - tan lambda, 12 fraction bits
   * - 15:4
     - ``z0``
     - s12
     - longitudinal impact parameter
   * - 3:0
     - ``qual``
     - u4
     - track quality

Tracks start at the beam line (zero transverse impact parameter). The angle
turned after an arc length s is ``rhe(curv * s, 12)`` angle units, so a
curvature of 1 turns 2\ :sup:`-28` of a turn per LU.

Tables
------

Three read-only tables are used. The RTL holds them as combinational ROMs that
``model/gen_tables.py`` generates from the reference model, so both use the
same entries.

Sine and cosine
  A quarter table ``QS[k]`` for k = 0 to 256 holds
  ``round(16384 * sin(2 pi k / 1024))``, rounded to nearest (no entry is a
  tie), so ``QS[0] = 0`` and ``QS[256] = 16384``. The full table over
  k = 0 to 1023 follows by symmetry: ``SIN[k] = QS[k]`` for k up to 256,
  ``QS[512 - k]`` for 257 to 511, ``-QS[k - 512]`` for 512 to 768 and
  ``-QS[1024 - k]`` for 769 to 1023. ``CS(a)`` of an angle a returns the pair
  ``(SIN[(k + 256) mod 1024], SIN[k])``, cosine first, with
  ``k = rhe(a, 6) mod 1024``. The RTL holds QS only as the pair table below,
  which gives both values of ``CS(a)`` from one lookup.

Reciprocal
  ``RT[i]`` for i = 1 to 255 holds 65536 / i rounded to the nearest integer
  (no entry is a tie) and limited to 65535, so ``RT[1] = 65535``,
  ``RT[2] = 32768`` and ``RT[255] = 257``.
  ``RECIP(x, n, m)`` of a non-negative x returns ``RT[i]`` with
  ``i = min(255, max(m, rhe(x, n)))``.

Secant of the dip angle
  ``AT[j]`` for j = 0 to 128 holds ``256 * sqrt(256 + j * j)`` rounded to the
  nearest integer, which is sqrt(1 + (j / 16)\ :sup:`2`) with 12 fraction
  bits. ``AT[0] = 4096`` and ``AT[128] = 33023``. ``SEC(t)`` returns ``AT[j]``
  with ``j = min(128, rhe(abs(t), 8))``.

Pair table
~~~~~~~~~~

For an index k (``k = rhe(a, 6) mod 1024``) let q be bits 7:0 of k, 0 to 255.
Whatever quadrant k lies in, ``CS`` needs the two quarter entries ``QS[q]``
and ``QS[256 - q]``, and bits 9:8 of k only choose which of them is the sine
and which signs apply. The pair table therefore has 256 rows, and row q holds
two u12 differences from the chord ``64 j`` of the quarter wave:

- ``CD0[q] = QS[q] - 64 q``
- ``CD1[q] = QS[256 - q] - 64 (256 - q)``

Every difference lies between 0 and 3,449, because the sine lies above its
chord over the quarter wave. The largest, 3,449, is at j = 142, 143, 144 and
145. The two entries are restored as ``V0 = 64 q + CD0[q]`` and
``V1 = 64 (256 - q) + CD1[q]``. The low six bits of each are those of its
difference, and the upper nine bits take one 9-bit addition
(``q + (CD0[q] >> 6)`` and ``(256 - q) + (CD1[q] >> 6)``). The outputs are
then:

- sine: V1 when bit 8 of k is 1, else V0, negated when bit 9 of k is 1
- cosine: V0 when bit 8 of k is 1, else V1, negated when bits 9 and 8 of k
  differ

The table is bit-exact to ``CS``. V0 and V1 equal ``QS[q]`` and
``QS[256 - q]`` by construction. For the sine, the four quadrants give
``QS[k]`` for k = 0 to 255, ``QS[512 - k]`` for 256 to 511, ``-QS[k - 512]``
for 512 to 767 and ``-QS[1024 - k]`` for 768 to 1023, which is ``SIN[k]``
(at k = 256 and 768 the two rules of SIN name the same entry). Adding 256 to k
leaves q as it is and adds one to bits 9:8, which inverts bit 8 and inverts
bit 9 when bit 8 was 1. The cosine rule is therefore the sine rule at
``(k + 256) mod 1024``. For example, k = 300 gives q = 44,
``CD0[44] = 1554`` and ``CD1[44] = 2223``, so ``V0 = 2816 + 1554 = 4370``
(``QS[44]``) and ``V1 = 13568 + 2223 = 15791`` (``QS[212]``). Bit 8 is 1 and
bit 9 is 0, so the sine is 15791 (``SIN[300] = QS[212]``) and the cosine is
-4370 (``SIN[556] = -QS[44]``).

``model/gen_tables.py`` writes the pair table from QS and stops with an error
when a difference falls outside 0 to 4095. Each stored difference reaches
four outputs over the 1,024 indexes (the sine at two indexes and the cosine
at two others), so a changed difference shows as four wrong outputs.

Refit arithmetic
----------------

A pair is a positive track A and a negative track B. Each engine computes the
steps below for one pair, exactly as written, and every result must be
bit-exact to them. The pipeline that computes them is given in
`Refit engine`_.

Seed
~~~~

``R_REF`` is the reference radius from the configuration (u15, in LU). The
starting vertex lies at R_REF along the mean azimuth of the two tracks. Each
track starts at the foot of that vertex on its initial tangent, which for both
tracks is at arc length R_REF times the cosine of half the opening angle.

S1. ``d = s16((phiB - phiA) mod 2^16)``, the signed azimuth difference.

S2. ``h = rhe(d, 1) mod 2^16``, half the opening angle.

S3. ``(ch, sh) = CS(h)``; only ch is used.

S4. ``sA = sB = sat(rhe(R_REF * ch, 14), 16)``.

The state of a pair is then ``(sA, sB)``, the two arc lengths. Each pass also
gives a vertex ``(Vx, Vy)``.

Two tracks from the beam line cross twice, at the beam line and at the
vertex, and the passes converge to the crossing nearer the starting point.
R_REF is therefore set near the radius of interest: the fit finds vertices
between about 0.1 and 1.5 times R_REF.

Closest-approach pass
~~~~~~~~~~~~~~~~~~~~~

Four passes run on the state, each as follows, with i standing for A and B in
turn.

P1. ``g_i = curv_i * s_i`` (s32), ``phi_i = (phi_i0 + rhe(g_i, 12)) mod 2^16``
and ``psi_i = (phi_i0 + rhe(g_i, 13)) mod 2^16``, where ``phi_i0`` is the
track's ``phi``. phi_i is the direction at arc length s_i and psi_i the
direction of the chord from the beam line.

P2. ``(ux_i, uy_i) = CS(phi_i)`` and ``(hx_i, hy_i) = CS(psi_i)``.

P3. ``Px_i = sat(rhe(s_i * hx_i, 14), 16)`` and
``Py_i = sat(rhe(s_i * hy_i, 14), 16)``, the point of track i at arc length
s_i.

P4. ``D = sat(rhe(uxA * uyB - uyA * uxB, 14), 16)``, the sine of the angle
between the tangents.

P5. ``wx = PxB - PxA`` and ``wy = PyB - PyA`` (s17, exact).

P6. ``n = sat(rhe(wx * uyB - wy * uxB, 14), 16)``.

P7. ``R = RECIP(abs(D), 6, 4)``. The floor of 4 bounds the step for nearly
parallel tangents (below about 0.9 degrees).

P8. ``m = n * R`` (s33), negated when D is negative, then
``t = sat(rhe(m, 8), 16)``, the distance from point A to the tangents'
intersection along track A's tangent.

P9. ``Vx' = sat(PxA + rhe(t * uxA, 14), 16)`` and
``Vy' = sat(PyA + rhe(t * uyA, 14), 16)``, the new vertex.

P10. For each track, ``e_i = rhe((Vx' - Px_i) * ux_i + (Vy' - Py_i) * uy_i, 14)``
with the differences exact (s17), and ``s_i' = sat(s_i + e_i, 16)``: the arc
length moves by the projection of the vertex offset on the tangent.

The new state is ``(sA', sB')``. The arc lengths after the fourth pass and
the vertex of the fourth pass are the fitted ones.

Finish
~~~~~~

F1. For each track, ``phi_i = (phi_i0 + rhe(curv_i * s_i, 12)) mod 2^16`` and
``(ux_i, uy_i) = CS(phi_i)``, the direction at the vertex.

F2. ``pt_i = RECIP(abs(curv_i), 7, 1)`` (u16), the transverse momentum.

F3. ``px_i = rhe(pt_i * ux_i, 14)`` and ``py_i = rhe(pt_i * uy_i, 14)`` (s17).

F4. ``Px = pxA + pxB`` and ``Py = pyA + pyB`` (s18).

F5. ``K = usat(rhe(Px * Px + Py * Py, 18), 16)``, the pair pT squared. K is
the sort key.

F6. ``aA = SEC(tanlA)`` and ``aB = SEC(tanlB)``.

F7. ``G = rhe(aA * aB, 12) - rhe(tanlA * tanlB, 12) - rhe(uxA * uxB + uyA * uyB, 16)``
(12 fraction bits), then ``G = usat(G, 20)``, so a negative G becomes 0. G is
``cosh`` of the pseudorapidity difference less the cosine of the azimuth
difference.

F8. ``Q = rhe(ptA * ptB, 16)`` (u16).

F9. ``M = usat(rhe(Q * G, 14), 16)``, the massless mass squared.

F10. ``Rv = usat(rhe(Vx * Vx + Vy * Vy, 14), 16)``, the vertex radius squared.

Cuts, window and sort key
-------------------------

A track passes the track cuts when ``abs(curv) <= CURV_MAX``,
``abs(z0) <= Z0_MAX`` and ``qual >= QUAL_MIN``. A pair of two passing tracks
passes the pair cut when ``abs(z0A - z0B) <= DZ_MAX``. Magnitudes are exact
(``abs(-32768) = 32768``). Pairs that fail are not refitted.

The window passes a refitted pair when ``M_LO <= M <= M_HI`` and
``R_LO <= Rv <= R_HI``, all unsigned and inclusive.

Every passing pair is a result word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``K``
     - pair pT squared (F5)
   * - 47:43
     - ``pos_index``
     - arrival index of track A among the event's positive tracks, 0 to 23
   * - 42:38
     - ``neg_index``
     - arrival index of track B among the negative tracks, 0 to 23
   * - 37:22
     - ``M``
     - mass squared (F9)
   * - 21:6
     - ``Rv``
     - vertex radius squared (F10)
   * - 5:0
     - zero
     -

The sort key is bits 63:38 of the result word, unsigned: pT squared, then the
pair number ``{pos_index, neg_index}``. A larger key ranks higher. The pair
number makes every key of an event distinct, so the kept set and its order do
not depend on the order in which engines finish. The eight results of highest
key are reported, highest first.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset value
     - Use
   * - ``CURV_MAX``
     - u16
     - 65535
     - track cut on abs(curv)
   * - ``Z0_MAX``
     - u12
     - 4095
     - track cut on abs(z0)
   * - ``QUAL_MIN``
     - u4
     - 0
     - track cut on qual
   * - ``DZ_MAX``
     - u13
     - 8191
     - pair cut on abs(z0A - z0B)
   * - ``R_REF``
     - u15
     - 1024
     - seed radius
   * - ``M_LO``, ``M_HI``
     - u16
     - 0, 65535
     - mass window
   * - ``R_LO``, ``R_HI``
     - u16
     - 0, 65535
     - radius window

The reset values pass every track and pair. The register map and its
handshake are in the interface document (Register port). The distribution bus
carries the configuration in two words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:48, 47:36, 35:32, 31:19, 18:4, 3:0
     - ``CURV_MAX``, ``Z0_MAX``, ``QUAL_MIN``, ``DZ_MAX``, ``R_REF``, zero
   * - 1
     - 63:48, 47:32, 31:16, 15:0
     - ``M_LO``, ``M_HI``, ``R_LO``, ``R_HI``

Result packet
-------------

Every event gives one packet on the output link: a header word, then its kept
pairs in descending key order, with ``res_last`` on the final word (on the
header when no pair is kept). Packets leave in the order in which their events
arrived.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``event``
     - event number, counted modulo 256 from 0 after a ``clk_trig`` reset
   * - 55:53
     - ``slot``
     - slot that held the event
   * - 52:48
     - ``pos_count``
     - positive tracks stored for the event, 0 to 24, before the cuts
   * - 47:43
     - ``neg_count``
     - negative tracks stored for the event, 0 to 24, before the cuts
   * - 42
     - ``pos_overflow``
     - more than 24 positive tracks arrived; the rest were dropped
   * - 41
     - ``neg_overflow``
     - more than 24 negative tracks arrived
   * - 40:37
     - ``pairs``
     - number of pair words that follow, 0 to 8
   * - 36:0
     - zero
     -

Tracks are numbered by charge in arrival order. A track after the 24th of its
charge is dropped and sets that charge's overflow flag. An event with no track
of one charge gives a header only.

Event flow
----------

Track input and slots
~~~~~~~~~~~~~~~~~~~~~

``dtf_track_in`` takes track words on a valid/ready stream. Each word goes into
the SRAM of its charge (``u_sram_pos`` or ``u_sram_neg``) at address
``{slot[2:0], index[4:0]}``, where index is the track's arrival index within
its charge. The unit counts the tracks of each charge and closes the slot on
the word with ``trk_last``. The block has eight slots. A slot holds one event's
tracks and, later, its result packet in ``u_sram_res`` at
``{slot[2:0], word[3:0]}``. A slot is taken by the first word of an event and
is freed only when ``dtf_result_out`` has read the last word of that slot's
result packet. An event takes slot (event number mod 8). ``trk_ready`` is low
while no slot is free, so a stalled output link stops the input after eight
events besides those whose packets the four-word output FIFO has taken, and
never lets a new event overwrite an unread result. ``trk_ready`` is
also low while a held word cannot be written because dispatch reads the same
SRAM, since dispatch reads win.

Dispatch
~~~~~~~~

``dtf_dispatch`` handles one event at a time in the tiles, in slot order of
arrival. For an event it sends on the distribution bus, one word a cycle unless
stated otherwise:

#. configuration word 0, then configuration word 1, built from one snapshot of
   the configuration shadow taken in the cycle before word 0;
#. the event's positive tracks in index order, track p with ``dist_sel``
   raised for tile p / 3 (integer division) only;
#. once the merge of the previous event has counted its pops as done, the
   negative tracks in index order, one every 12 / E cycles;
#. the end-of-event word.

Only the tracks that the slot holds are sent. The configuration and positive
words of an event go out once every tile has raised ``coll_done`` for the
previous event, which is during that event's merge. Negative tracks never
follow each other closer than 12 / E cycles, because the track store of each
tile relies on that interval (`Track lifetime`_).

Tile
~~~~

The tile's distribution inputs (``dist_valid``, ``dist_kind``, ``dist_sel``,
``dist_index``, ``dist_data``) are registered at the tile's pins, on the
ungated clock.

.. list-table::
   :header-rows: 1

   * - ``dist_kind``
     - Word
     - Tile action
   * - 0
     - configuration, ``dist_index`` 0 or 1
     - word 0 lowers ``coll_done``, loads the pending copy of word 0 and
       clears the held-track count, which clears the three valid bits. Word 1
       loads the pending copy of word 1.
   * - 1
     - positive track, ``dist_index`` = pos_index
     - taken only with ``dist_sel`` high. It is stored with its index in the
       held position that the held-track count names (0, 1, 2), and the count
       rises by one, which marks the position valid.
   * - 2
     - negative track, ``dist_index`` = neg_index
     - the first negative of an event makes the pending copy the working
       one. The track is written into the track store, and each valid held
       track A is paired with it, in held order. The pair tags of pairs that
       pass the cuts enter the pair FIFO.
   * - 3
     - end of event
     - ``coll_done`` rises once every pair of the event has passed the window
       and any survivor is in the keeper

A tile with no valid held track forms no pair and raises ``coll_done`` on the
end word. The working configuration changes only on the first negative track,
so a register write never changes an event in flight.

``dtf_tile_ctrl`` runs one free four-cycle count for the whole tile. Engine e
(0 to E - 1) takes the head of the pair FIFO when the count equals e. Engines
therefore deliver results in distinct cycles, and the keeper receives at most
one result a cycle. With three valid held tracks and every pair passing, the
negative interval of 12 / E cycles keeps the E engines exactly busy, and the
four-entry FIFO never overflows.

Collection
~~~~~~~~~~

``coll_pop`` is registered at the tile's pin. Each pop removes the head entry
of the keeper. A fixed number of cycles after the pop (stated in the interface
document), the tile drives ``coll_valid`` high for one cycle with the removed
entry on ``coll_data``, or leaves ``coll_valid`` low when the keeper was empty.
``coll_data`` is zero whenever ``coll_valid`` is low. Keeper entries leave
highest key first.

Merge and result
~~~~~~~~~~~~~~~~

The merge starts when the top has seen every tile's ``coll_done`` low at least
once since configuration word 0 of the event, and then high. A ``coll_done``
that is still high from the previous event is therefore never taken as the end
of the current one. The merge pops every keeper eight times, inserts each
returned entry into its own ``dtf_keeper``, and then writes the header and the
kept pairs into the event's result slot. Merge writes win over result reads at
``u_sram_res``. ``dtf_result_out`` reads result slots in event order against
credits for a four-entry FIFO at the east pins, so a stalled link never loses a
word in flight.

Refit engine
------------

An engine is a fixed pipeline with no stall. It takes a pair from the head of
the pair FIFO in a cycle in which the tile's free four-cycle count equals its
number e (`Tile`_), and the result word leaves it 88 cycles later. The seed
takes five cycles (the issue cycle and four stages), the iteration ring 68
(four passes through 17 stages) and the finish 15. Each engine has its own
seed, ring and finish. The tracks of a pair stay in the pair former, and the
engine carries a pair tag that names them.

Pair tags and track store
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Field
     - Meaning
   * - 6:5
     - ``slot``
     - held position of track A, 0 to 2
   * - 4:0
     - ``neg_index``
     - arrival index of track B among the negative tracks, 0 to 23

Track A is read from its held position, which keeps the whole track word and
its ``pos_index``. Track B is read from the track store in the pair former. The
store has 8 x E entries of 48 bits, and each holds ``curv``, ``phi`` and
``tanl`` of one negative track (bits 63:16 of the word). A negative track is
written into entry ``neg_index mod (8 x E)`` on the edge that loads it into
the pair former's negative register, which happens only in a tile that holds a
positive track. The negative register stays, because the cuts read its ``z0``
and ``qual``. The store has no reset and no valid bits.

A pair FIFO entry holds only the tag (8 bits when the slot is kept one-hot).
The seed takes the tag at issue, and every ring stage carries a record of
42 bits: a valid bit, the pass count (2 bits), the tag and the two arc lengths
(32 bits). The pair number ``{pos_index, neg_index}`` of the result word is
formed at the exit read from the held position's ``pos_index`` and the tag's
``neg_index``.

Schedule
~~~~~~~~

Cycles are counted from the issue cycle T, in which the engine's issue is high
and the pair's tag stands at the head of the FIFO. The phase of a cycle is the
value of the tile's four-cycle count in that cycle, and phases are taken
modulo 4. Every pair of engine e is issued in phase e.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Phase
   * - issue (the seed takes the tag)
     - T
     - e
   * - seed stage 0 (S1 and S2, azimuth read)
     - T + 1
     - e + 1
   * - seed stage 1 (S3, shared pair table)
     - T + 2
     - e + 2
   * - seed stage 2 (S4 product)
     - T + 3
     - e + 3
   * - seed stage 3 (S4 rounding and clamp, curvature read for ring entry)
     - T + 4
     - e
   * - ring stage s of pass j (s = 0 to 16, j = 0 to 3)
     - T + 5 + 17 j + s
     - e + 1 + j + s
   * - finish start (ring stage 16 of pass 3, exit read and capture)
     - T + 72
     - e
   * - finish offset f (f = 0 to 14)
     - T + 73 + f
     - e + 1 + f
   * - result word valid at the engine output
     - T + 88
     - e

Engine e takes pairs only in phase e, so every pair enters ring stage 0 in
phase e + 1. After j passes it is back at stage 0 in phase e + 1 + j, because
17 j mod 4 = j. For j = 1 to 3 that is never e + 1, so a pair that enters
never finds stage 0 taken by one that returns.

.. list-table::
   :header-rows: 1

   * - Ring stage
     - Work
     - Multipliers
   * - 0
     - P1 turn products ``curv * s`` of both tracks
     - 2
   * - 1
     - P1 rounding of the turns and half turns
     -
   * - 2
     - P1 direction and chord angles, rounded to table indexes (azimuth read)
     -
   * - 3
     - P2 from four pair tables
     -
   * - 4
     - P3 point products and P4 tangent cross products
     - 6
   * - 5
     - P3 and P4 rounding, sign and magnitude of D
     -
   * - 6
     - P5 point offset and P7 reciprocal
     -
   * - 7
     - P6 normal products
     - 2
   * - 8
     - P6 rounding with the sign of D applied (P8)
     -
   * - 9
     - P8 step product
     - 1
   * - 10
     - P8 rounding and clamp
     -
   * - 11
     - P9 vertex offset products
     - 2
   * - 12
     - P9 rounding
     -
   * - 13
     - P9 clamp and the P10 offsets from both points
     -
   * - 14
     - P10 projection products
     - 4
   * - 15
     - P10 rounding
     -
   * - 16
     - P10 new arc lengths, then back to stage 0 (curvature read) or out to
       the finish (exit read)
     -

The finish has four multiply units, and each takes four products of a pair,
one in each phase. A unit's operand registers load at the end of the offset
given below, and its product is registered whole at the end of the next
offset. Offset -1 is the start cycle, T + 72.

.. list-table::
   :header-rows: 1

   * - Unit
     - Operands loaded at the end of offset
   * - 0
     - -1 (``curvA``, ``sA``), 0 (``Vx``, ``Vx``), 1 (``tanlA``, ``tanlB``),
       6 (``uxA``, ``uxB``)
   * - 1
     - -1 (``curvB``, ``sB``), 1 (``Vy``, ``Vy``), 6 (``ptA``, ``uyA``),
       8 (copy of ``uyA``, ``uyB``)
   * - 2
     - 4 (``aA``, ``aB``), 5 (``ptA``, ``uxA``), 7 (``ptB``, ``uxB``),
       10 (``Px``, ``Px``)
   * - 3
     - 5 (``ptA``, ``ptB``), 7 (``ptB``, ``uyB``), 10 (``Py``, ``Py``),
       12 (``Q``, ``G``)

Track reads
~~~~~~~~~~~

Each engine has four reads of the tracks. A read takes track A from held
position ``slot`` and track B from store entry ``neg_index mod (8 x E)`` of
the tag given, through a combinational multiplexer, and delivers its data in
the cycle shown.

.. list-table::
   :header-rows: 1

   * - Read
     - Cycle
     - Tag
     - Fields of A and B
     - Taken by
   * - seed
     - T + 1 (seed stage 0)
     - the seed's
     - ``phi``
     - half-angle register (S1, S2)
   * - ring entry
     - T + 4 when the pair enters, and T + 21 + 17 j for j = 0 to 2 when it
       returns from stage 16
     - the seed's when the pair enters, else that of stage 16
     - ``curv``
     - curvature registers of stage 0, loaded with the record (P1)
   * - ring azimuth
     - T + 7 + 17 j for j = 0 to 3 (stage 2)
     - that of stage 2
     - ``phi``
     - direction and chord index adders (P1)
   * - exit
     - T + 72 (stage 16 of pass 3)
     - that of stage 16
     - ``curv``, ``phi``, ``tanl``, and ``pos_index`` of A
     - finish capture registers, and the first operands of units 0 and 1

The registers that take read data load only when their stage holds a pair, so
the multiplier inputs still hold still while an engine is empty.

Track lifetime
~~~~~~~~~~~~~~

A store entry must hold its negative track until the exit read of the last
pair that names it. Let negative n be loaded at a tile in cycle t. Its pairs
are pushed into the FIFO at the ends of cycles t + 2, t + 3 and t + 4, so
each pair is in the FIFO by t + 5 with at most three entries ahead of it.
While the FIFO holds a pair, an issue falls in every four cycles (at least the
one in phase 0), so the pair is issued at T <= t + 20. Its last read is the
exit read at T + 72 <= t + 92. The entry is written next by negative
n + 8 x E. Dispatch sends the negatives in index order and at least 12 / E
cycles apart, so that write comes in cycle t + 8 x E x 12 / E = t + 96 at the
earliest, and the entry changes on the edge that ends that cycle. The design
margin is therefore four cycles at every value of E. It rests only on the
FIFO's depth and the dispatch's interval, not on the pattern of arrivals. The
negatives of the next event are sent only after every tile has raised
``coll_done``, when no pair of this event is left. A dispatch that sent
negatives closer than 12 / E cycles apart would need a deeper store.

The bounds that actually occur at the dispatch's interval are tighter. Pairs
never arrive faster than the engines take them (three every 12 / E cycles at
most), so no pair of an earlier negative is still queued at t + 5, and the
FIFO never holds more than three pairs. The FIFO still has four entries. The
latest issue then depends on the phase of t, and these bounds also hold with
extra gaps between negatives and with cut failures:

.. list-table::
   :header-rows: 1

   * - ``N_ENGINES``
     - Latest issue
     - Latest exit read
     - Next write of the entry
     - Margin (cycles)
   * - 1
     - t + 14
     - t + 86
     - end of t + 96
     - 10
   * - 2
     - t + 9
     - t + 81
     - end of t + 96
     - 15
   * - 3
     - t + 6
     - t + 78
     - none within an event (24 entries)
     -

In the full-load pattern at E = 1 (three held tracks, every pair passing,
negatives 12 cycles apart), the third pair of negative n is issued at t + 12,
t + 11, t + 14 or t + 13 when (t minus the cycle of phase 0) mod 4 is 0, 1, 2
or 3. At the values 0 and 1 the FIFO never holds more than two pairs. The
full-load workload has a period of 416 cycles and an interval of 12, both
multiples of 4, so every negative of a run meets the count at the same one of
these four alignments, and its margin at E = 1 is 10 to 13 cycles, never the
four of the design bound.

The held positive tracks are read until the same exit read. A held position is
written only by a positive word, and the positive words of an event follow its
configuration word 0. Dispatch sends that word only after every tile has
raised ``coll_done`` for the previous event, and a tile raises ``coll_done``
only when its pair former, its FIFO and its engines are empty. No pair of the
previous event is then left to read the old track.

Direction tables
~~~~~~~~~~~~~~~~

Every sine and cosine comes from a pair table (`Pair table`_). The ring has
four at stage 3, one each for ``phi`` and ``psi`` of both tracks, and each of
them is read in every cycle at full load. The finish has one, which the seed
shares. The finish reads it at offset 3 with track A's direction index and
loads ``uxA`` and ``uyA``, and at offset 4 with track B's index and loads
``uxB`` and ``uyB``. The seed reads it in seed stage 1 with the index of the
half angle (S3) and takes the cosine. The table's address multiplexer selects
the seed in seed stage 1, track A at offset 3 and track B at offset 4.

The seed takes the cosine through an output select of its own, V0 when bit 8
of k is 1 and V1 otherwise, without the negation of the cosine rule
(`Pair table`_). This is exact, because the half angle h lies between -16384
and 16384, so k lies in 768 to 1023 or 0 to 256 and the cosine is never
negative. Bits 9 and 8 of k differ there only at k = 256, where V0 is
``QS[0] = 0``.

.. list-table::
   :header-rows: 1

   * - Request
     - Cycle
     - Phase
   * - finish, track A (offset 3)
     - T + 76
     - e
   * - finish, track B (offset 4)
     - T + 77
     - e + 1
   * - seed stage 1
     - T + 2
     - e + 2

Phase e + 3 is free, and no two requests meet in one cycle. Every pair of the
engine is issued in phase e and starts the finish 72 cycles later, also in
phase e, so the seed and the finish always ask in different phases. The seed
holds one pair at a time in stage 1, and two pairs start the finish at least
four cycles apart, so offset 3 of one pair never meets offset 4 of another.
The finish's requests come 74 and 75 cycles after the seed's request for the
same pair, two and three phases later. If you change the seed or the ring so
that the finish moves by n cycles against the seed's table read, the sharing
holds only when n mod 4 is 0 or 3. Otherwise the seed needs a table of its
own.

A direction register that the finish loads at the end of offset f is loaded
again by the next pair at the end of offset f + 4 at the earliest, so it must
be read no later than offset f + 4. Unit 1 takes ``uyA`` for F7 at offset 8,
five offsets after it was loaded. A second register therefore copies ``uyA``
at the end of offset 7, on the earliest edge that can load the next pair's
``uyA``, and unit 1 takes that operand from the copy.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at the end of offset
     - Read at offset
   * - ``uxA``
     - 3
     - 5 (unit 2), 6 (unit 0)
   * - ``uyA``
     - 3
     - 6 (unit 1)
   * - copy of ``uyA``
     - 7
     - 8 (unit 1)
   * - ``uxB``
     - 4
     - 6 (unit 0), 7 (unit 2)
   * - ``uyB``
     - 4
     - 7 (unit 3), 8 (unit 1)

A pair makes 19 pair-table reads: one in the seed, 16 in the ring and two in
the finish. The tables are combinational and hold no state.

Engine reset
~~~~~~~~~~~~

A ``clk_trig`` reset clears the negative valid bit, the pair mask and the FIFO
count of the pair former, the held-track count and the four-cycle count of
``dtf_tile_ctrl``, and the valid bits of every seed stage, ring stage and
finish offset. The three valid bits of the held tracks are not registers of
their own. ``dtf_tile_ctrl`` decodes them from the held-track count (position p
is valid while the count is above p), so the reset clears them with the count,
and configuration word 0 clears the count again at the start of every event.
The track store, the held tracks and the tags are not reset. A negative track
is loaded only while the held-track count is above 0, so no pair exists after
a reset until new positive words have been stored and a negative track has
been loaded. The tag of each pair then names the entry written on that load's
own edge, so no tag can read an entry left from before the reset. No reset
path is added, so the minimum length of the ``clk_trig`` reset is the one
derived in `Reset lengths`_. The store and the tags carry data only, and no
control output depends on them in the four-state simulation.

Engine checks
~~~~~~~~~~~~~

Three simulation checks guard the store and the shared table. Like every RTL
check they are held off until their module's reset has been seen low, and
synthesis reads the RTL without them. Each must be seen to fail on the bad
input given.

The checks use the pair former's negative valid bit, pair mask and FIFO
count. The negative valid bit is set on the edge that loads a negative track
and falls on the next edge, unless that edge loads another one. It is therefore high for one cycle,
in which the cuts of that negative's pairs are evaluated. The pair mask has one
bit for each held position and is loaded at the end of that cycle with the
positions whose pair passes (valid held track, both track cuts and the pair
cut). In every later cycle in which the mask is not zero, the tag of its lowest
set position enters the pair FIFO and that bit is cleared. The pair former
holds a negative track while the negative valid bit is set, and a pair while
the pair mask or the FIFO count is not zero.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Bad input that makes it fail
   * - ``store_entry_match``
     - Beside each store entry a register keeps the full ``neg_index`` of its
       last write. At every read whose stage holds a pair, that copy equals
       the tag's ``neg_index``. Only the check reads the copies, so synthesis
       removes them.
     - a tile bench at E = 1 with one held positive track and negatives every
       8 cycles, which rewrites an entry 64 cycles after its write while its
       pair is still in the ring
   * - ``direction_table_single``
     - In every cycle at most one of seed stage 1, finish offset 3 and finish
       offset 4 holds a pair.
     - an engine built to read track B at offset 5, fed one pair every four
       cycles
   * - ``positive_load_idle``
     - A positive track is never loaded while the negative valid bit is set,
       while the pair mask or the FIFO count is not zero, while an engine is
       issued a pair or while an engine is busy.
     - a tile bench that sends a positive word while a pair is in the ring

At E = 3 every negative index has its own entry, so ``store_entry_match`` can
fail only at E = 1 and 2. An entry reused by the next event is what
``positive_load_idle`` excludes.

The ring already checks that the operands of each multiplier stage hold still
while the stage is empty. The operand check of ring stage 0 (``turn_hold``)
asserts that in every cycle in which ring stage 0 holds no pair, its two
curvature registers and its two arc lengths keep the values of the cycle
before. Its bad input is a ring built to load the curvature registers in
every cycle, in a tile bench at E = 1 with one held positive track and
negatives of different curvature every 12 cycles, which leaves stage 0 empty
in eight of every 12 cycles.

The full-load workload reuses the store entries at E = 1 with the margin of
its one alignment (`Track lifetime`_) and fills every phase of the shared
table, and the testbench compares every result word with the model. That
workload meets only one of the four alignments, so the tile's unit bench
covers the other three and the FIFO's upper entries. The benches need these
cases:

- both outputs of the pair table at all 1,024 indexes against ``CS`` of the
  reference model, which must report four differences when one stored
  difference is changed
- a ``clk_trig`` reset at its minimum length while pairs are in the ring, then
  an event whose negatives reuse the same entries, with its first track taken
  in the first cycle that ``trk_ready`` allows
- in the tile's unit bench, the full-load pattern (three held positive tracks,
  24 negatives 12 / E cycles apart, every pair passing) at each of the four
  values of (first negative minus phase 0) mod 4, for example with the first
  negative held back 0 to 3 cycles after the reset, every result word against
  the model
- in the tile's unit bench at E = 1, three held positive tracks with every
  pair passing and two negatives 6 cycles apart, which fills the FIFO's third
  and fourth entries at every alignment, every result word against the model
- each check above, and the operand check of ring stage 0, on its bad input

Engine timing
~~~~~~~~~~~~~

A read adds a multiplexer of about 100 ps to a path that had room for it in the
synthesized netlist of release 1.0 (ideal-clock slack without wires, run r20):
seed stage 0 (357 ps), the recirculation into ring stage 0 (711 ps), ring
stage 2 (370 to 450 ps) and the finish's capture (about 900 ps). The P1
products have only 25 to 44 ps, so the curvatures are registered at stage 0
and the multipliers start from registers. The pair table's 9-bit addition,
about 100 ps, falls in ring stage 3 (392 ps), in finish offsets 3 and 4, which
also gain the shared table's address multiplexer, and in seed stage 1.

Seed stage 1 has the tightest budget. Its cosine path had 214 ps, and it loses
about 100 ps to the addition and about 30 ps to the 3:1 address multiplexer at
SS. 5% OCV on a path of about 0.85 ns takes about 40 ps more, which leaves
about 40 ps for the wires from the seed to the finish's table and back. The
seed's output select without the negation (`Direction tables`_) shortens the
path after the table. If seed stage 1 still misses timing at the first
placement, the seed gets a table of its own again (about +580 cells, as in
release 1.0), and the shared table then serves only the finish.

The store's outputs fan out to four reads in every engine, so the store and
its multiplexers are placed beside the seed and ring stage 0. The first
placement is checked at the endpoints of seed stages 0 and 1, ring stages 0, 2
and 3, and finish offsets 3 and 4.

The first synthesis of the 1.1 RTL (ideal clocks, no wires, SS with 5% OCV)
found the reads dearer than estimated above: seed stage 0 fell from 357 to
121 ps, because the tag's fan-out buffers and the 8:1 multiplexer take about
230 ps, ring stage 2 from 405 to 190 ps for track B, finish offsets 3 and 4
from 286 to 154 to 168 ps, and ring stage 3 from 391 to 275 to 301 ps. Seed
stage 1 kept 219 ps, because the old fold and negation went with the new
addition and multiplexer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift
     - Registers
   * - ``clk_trig``
     - 1.0395 ns (962 MHz)
     - 10 ns
     - everything but the register port
   * - ``clk_cfg``
     - 20 ns (50 MHz), asynchronous to ``clk_trig``
     - 10 ns
     - the register port and its registers

The modes are func (``scan_en`` = 0, ``test_mode`` = 0) and shift
(``scan_en`` = 1, ``test_mode`` = 1).

``rst_trig_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
Each passes through a ``dtf_reset_sync`` of its own domain, which synchronizes
both its assertion and its release, so every register, every port gate and
every clock-gate enable sees the reset only on a clock edge of its domain. All
registers but the synchronizers use a synchronous reset, because ASAP7 scan
flip-flops have no asynchronous reset. The ``clk_trig`` reset reaches each tile
as ``rst_n`` through ungated spine stages. Every clock-gate enable is forced on
while its domain is in reset, so the synchronous reset reaches every register
whatever state the gates came up in. In test mode the reset synchronizers are
bypassed and both resets are controlled from the pins.

The ready and valid outputs of a domain (``trk_ready``, ``res_valid``,
``cfg_ack``) are their registers ANDed with the inverse of that domain's
registered synchronized reset. No port therefore completes a transfer in a
cycle in which the logic behind it is in reset, and the outputs change only on
their own clock's edges.

A ``clk_trig`` reset alone empties the block: events in the slots and in the
tiles are lost, a result packet being sent stops without ``res_last``, and the
event number restarts at 0. The receiver discards a packet cut short this way;
the reset of the block is part of the trigger's reset, which the receiver sees
too. The configuration registers keep their values, and the ``clk_trig`` shadow
is reloaded from them in full before ``trk_ready`` rises again. The track
stores and the pair tags of the tiles are not reset (`Engine reset`_).

The sender abandons an event that a ``clk_trig`` reset cut, and its first word
after the reset is the first track of a new event. The block keeps nothing of
the cut event and cannot tell its remaining tracks from a new event, so tracks
sent on after the reset would be numbered from 0 and reported, at
``trk_last``, as a complete event. The sender cannot learn of the reset from
the port, because ``trk_ready`` is low during the reset just as it is in a
stall. The chip must therefore reset the sender together with ``rst_trig_n``,
or notify it through its own reset sequencing, before ``trk_ready`` rises
again.

A ``clk_cfg`` reset alone returns the configuration registers to their reset
values and holds ``cfg_ack`` low. Events in flight keep the configuration they
were dispatched with. The reset values reach the shadow through the ordinary
crossing and apply to events dispatched after that.

The minimum length of each reset, and the derivation, are in `Reset lengths`_.

Clock gating
------------

Clock gating is in three levels. Level 1 is each tile's root gate, at its clock
pin, and one gate for each top unit. Level 2 is one gate for each engine, the
keeper and the pair former. Level 3 is the register-enable gates that synthesis
infers. A small always-on set stays on the ungated clock and wakes the rest:
the pin registers, skid buffer and FIFO of the track, result and register
ports, the synchronizers and reset synchronizers, the spine stages that carry
the reset, every gate-enable register, and in each tile the distribution and
``coll_pop`` input registers and ``dtf_tile_ctrl``. Gated logic takes a word
one cycle after the always-on register, so level 1 and 2 enables are registers
that arrive early at gates near the root. At idle every tile's root gate and
every top unit gate is off, the SRAMs are deselected, and only the trunk and
the always-on set are clocked.

The operand registers of every multiplier load only when their pipeline slot
holds a pair, so the multiplier inputs hold still while an engine is empty.

The track store and the held tracks sit behind the pair former's gate and are
written only when a track is loaded, while that gate is open. The engines read
them without a clock, so an engine that is still working is not disturbed when
the pair former's clock stops.

In the layout the levels are merged to keep the clock tree shallow. Each level 2
gate's enable is ANDed into the level 3 gates below it, which then sit beside
the level 2 gate on the level 1 clock, and every gate is cloned over clusters of
at most 20 registers. This gives the same clock pulses, because every gate's
latch samples its enable in the low phase of the same clock, and the
equivalence check of sign-off proves it on the final netlist.

Power by workload
-----------------

The table gives the standard-cell power of both levels in the testbench's three
workloads, from the final netlists of run r18 (both levels) with their
extracted parasitics, at TT (0.70 V, 25 C). Activity comes from the Verilator
SAIF of ``test=workload`` (full load) and ``test=quarter`` (quarter load, then
idle), and every cell pin of both levels took activity from the trace. The SRAMs
count at their fixed figures of 4 mW for each 256 x 64 and 3 mW for the
128 x 64 macro. ``make measure`` writes the table.

.. list-table:: Power by level at TT, run r18 (commit 14d0aa9)
   :header-rows: 1

   * - Workload
     - One tile (mW)
     - Eight tiles (mW)
     - Top's own cells (mW)
     - Standard cells (mW)
     - SRAMs (mW)
     - Total (mW)
     - Share of full load
   * - Idle
     - 0.290
     - 2.316
     - 1.766
     - 4.083
     - 11.0
     - 15.083
     - 2.2% (limit 15%)
   * - Quarter load
     - 6.347
     - 50.773
     - 2.790
     - 53.563
     - 11.0
     - 64.563
     - 28.6% (limit 40%)
   * - Full load
     - 22.951
     - 183.611
     - 3.459
     - 187.070
     - 11.0
     - 198.070
     - 100%

At quarter load tiles 0 to 3 take 12.3 to 12.4 mW each, and tiles 4 to 7 stay
near their idle figure (0.32 mW).

Sizes
-----

``N_ENGINES`` is set to 1. The first synthesis of the tile at the SS corner,
with hierarchy kept and LVT cells, gave these counts (runs r1 to r3 in the run
table):

.. list-table::
   :header-rows: 1

   * - ``N_ENGINES``
     - Cells
     - Flip-flops
     - Area (um2)
   * - 1
     - 53,162
     - 5,960
     - 6,927
   * - 2
     - 99,752
     - 10,362
     - 12,908
   * - 3
     - 146,344
     - 14,768
     - 18,867

One engine was about 46,600 cells in that synthesis: the iteration ring 28,200
(17 multipliers and eight sine tables working every cycle), the finish 9,600
and the seed 1,500, plus the table ROMs. One engine is therefore the value
nearest the planned 26,000 cells. The top's own logic is 10,641 cells against
its estimate of 16,000. Registering every product whole before its rounding
(run r6) took the one-engine tile to 57,215 cells.

The tile of release 1.0 (run r18) synthesizes to 56,781 cells and 7,539
flip-flops (7,501.7 um2 at SS). That is about twice the plan and 9% over the
specification's limit of 52,000 cells, inside the size check's ceiling of
1.5 times that limit. Run r20 divides it as follows.

.. list-table:: Tile of release 1.0 by unit (run r20)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Multiplier cells
   * - Iteration ring
     - 31,619
     - 4,701
     - 19,112 (17 multipliers)
   * - Finish
     - 9,629
     - 1,092
     - 5,512 (4 multipliers)
   * - Seed
     - 1,488
     - 189
     - 1,002 (1 multiplier)
   * - Sine tables (eight in the ring, seed, finish)
     - 5,841
     - 0
     -
   * - Reciprocal and dip secant tables
     - 1,121
     - 0
     -
   * - Pair former
     - 2,587
     - 571
     -
   * - Window and keeper
     - 3,404
     - 585
     -
   * - Control, pin registers and root gates
     - 1,092
     - 401
     -
   * - Tile
     - 56,781
     - 7,539
     - 25,626

Most of the ring's flip-flops were the pair record that every stage carried:
both tracks (1,632), the pair number (170) and the arc lengths (544). The
track store and pair tags remove the first two, and the pair tables replace
the ten sine tables. The figures below are estimates from unit trials at the
flow's synthesis settings (run r20), made before the RTL of release 1.1.

.. list-table:: Expected tile of release 1.1 (estimates, run r20)
   :header-rows: 1

   * - Change
     - Cells
     - Flip-flops
     - Basis
   * - Release 1.0 (run r18)
     - 56,781
     - 7,539
     - synthesized netlist
   * - Ring record with tags, track store and its reads
     - -2,129
     - -1,299
     - ring record of release 1.0 (4,123 cells) against the tagged record
       with an 8-entry store (1,994 cells)
   * - Seed holding the tag
     - about -200
     - -99
     - register count
   * - Pair FIFO of tags, head multiplexer removed
     - about -690
     - -256
     - register count
   * - Seed azimuth read
     - about +100
     - 0
     - multiplexer estimate
   * - Curvature registers of ring stage 0
     - about +70
     - +32
     - register count at 2.2 cells each
   * - Four pair tables in the ring
     - -832
     - 0
     - table trials (two single tables 1,178 cells, one pair table 970)
   * - Shared pair table in the finish, seed table removed
     - about -200
     - 0
     - table trials (582 cells removed, 603 grown to 970, address
       multiplexer about 20)
   * - Copy of ``uyA`` in the finish
     - about +35
     - +16
     - register count at 2.2 cells each
   * - Release 1.1
     - about 52,900
     - about 5,930
     -

The track store and pair tags save about 2,850 cells and the pair tables about
1,000. The tile of release 1.1 is then still about 2% over the limit of
52,000 cells. After layout, the routed tile of r18 held about 0.83 hold
buffers for every flip-flop, so the 1,600 fewer flip-flops should also save
about 1,300 hold buffers. The top's own logic (10,641 cells) is the same in
both releases, so the whole block is 8 x 56,781 + 10,641 = 464,889 cells,
about 465,000, in release 1.0 and about 8 x 52,900 + 10,641 = 434,000 in
release 1.1.

The planned 26,000 cells cannot be reached with one engine at one pair every
four cycles. A pair needs 85 products (one in the seed, 17 in each of the four
passes and 16 in the finish), so an engine makes 21.25 products a cycle and
needs 22 multipliers. At about 1,100 to 1,200 cells each they take 25,626
cells in release 1.0. The five pair tables of release 1.1 (about 970 cells
each) add about 5,000 cells. These two parts alone exceed 26,000 cells before
any register, the pair former or the keeper is counted.

The tile core is sized for 58% starting utilization from the synthesized area.
In release 1.0, with one engine (7,545 um2 of cells in run r6), the core is
131.7 x 98.8 um. Two rows of four tiles with channels of 4 um, a spine of
about 12 um and the SRAM column at the west end set the die of release 1.0.

Sizes and outlines
~~~~~~~~~~~~~~~~~~

The RTL of release 1.1 synthesizes to 53,284 cells and 5,897 flip-flops
(6,897.5 um2 at SS), 3,497 cells fewer than release 1.0 and 2.5% over the
limit of 52,000 cells. The floorplan counts each flip-flop at the size of its
scan twin, which replaces it there: 7,327 um2 of cells. In the core of release
1.0 (136.458 x 102.330 um) that starts at 52.5%, below the 58% that the
floorplan is built for, so both outlines are derived again.

Tile. A core of 7,327 / 0.58 = 12,633 um2 at the tile's aspect ratio of 0.75
(height over width) is 129.8 x 97.3 um. On the kit's grid (sites of 0.054 um,
rows of 0.27 um) that is 2,403 sites by 360 rows, 129.762 x 97.200 um
(12,613 um2, 58.1% starting utilization). With the margin of 1.08 um on every
side the die is 131.922 x 99.360 um, 13,108 um2, against 14,484 um2 in
release 1.0 and the ceiling of 14,500 um2.

Top. From west to east the core holds the macro halo (2 um), the SRAM column
(16.72 um), the halo, the west strip of top logic (24 um), the halo, four
tiles with three channels of 4 um between them (4 x 131.922 + 3 x 4 =
539.688 um), the halo and the east strip of top logic (12 um): 600.408 um, 11,119 sites (600.426 um). From south to north it
holds the halo, a mirrored tile row, the halo, the spine (12.25 um, as in
release 1.0), the halo, a tile row and the halo: 2 x 99.36 + 4 x 2 + 12.25 =
218.97 um, 811 rows. With the top's margin of 2.16 um the die is 604.746 x
223.290 um, 135,034 um2, against 147,494 um2 in release 1.0 and the ceiling
of 151,800 um2. The SRAM column (111.8 um with its gaps and halos) fits the
core's height. The bumps and feed points follow from the new die
(`Power grid`_).

Both outlines are fixed figures in the floorplans, and both are goals on
``die_area_um2`` in the project's sign-off configurations (13,108 um2 and
135,034 um2), below the locked ceilings.

RTL freeze of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.1 was frozen at commit 23ef6ee. Two repairs have changed
it since, and ``rtl/`` as of commit d359b84 is what the layout of
release 1.1 is built from. Neither changes the tile, whose netlist at ``N_ENGINES`` = 1 is
that of the freeze, or the outline above. A later change reopens the outline,
the layout and the sign-off.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - d359b84
     - ``N_ENGINES`` is set once, in the package ``dtf_config``, for the tiles
       and for ``dtf_top``.
     - With ``dtf_top`` at ``N_ENGINES`` = 3 the tiles kept one engine each
       while dispatch and the ID register took three, and the pair FIFO
       overflowed in the first full event.
   * - 524948e
     - After a ``clk_trig`` reset the crossing loads only a snapshot taken
       after the release (`Reset lengths`_).
     - A write that landed during the reset could be missing from the first
       shadow, so the first events ran with the previous value of the last
       register written.

Power grid
----------

The tile has M1 and M2 rails under every row and M5 straps (0.12 um wide,
5.4 um pitch) across the core, and its supply pins are those M5 straps. The top
has the same rails, M5 straps at half the tile's pitch (2.7 um) over its own
logic, and M6 and M7 straps 0.288 um wide at a pitch of 1.35 um for each net
over the whole die. The M6 straps join every tile's M5 straps from above, and
the top's M5 straps run over the SRAMs' M4 supply pins, which reach the grid
only where those straps cross them.

The M6 and M7 width is the one for which the kit has wide power vias between
M5, M6 and M7: a V5 or V6 must span the width of the strap above it, so wider
straps would break the via rules. The pitch follows from the way the drop
analysis loads a hardened tile. It draws each tile's current from the middle of
each of the tile's M5 pins, so the current runs along the 0.12 um straps from
the nearest M6 crossing to that point. At a pitch of 1.35 um every point of a
tile strap lies within 0.68 um of a crossing. The M6 and M7 straps then take
43% of those layers, while the top's signal wires use a few percent of them.

The block is fed from the chip's bump array through the chip's own upper
metal. The sign-off drop analysis takes its sources from a bump array of
54 x 45 um over the die, with VDD and VSS bumps alternating half a pitch apart
along each row. Each bump lands on a pad 16 um square whose via stacks reach
every M7 strap of its net under it, so the feed points are the crossings of
those M7 straps with the same net's M6 straps under the pad, written by the
feed-point script from the top's grid. The die of release 1.1 (`Sizes and
outlines`_) holds 55 VDD and 55 VSS bumps with 7,788 and 7,920 feed points,
against 60 and 55 bumps with 8,496 and 7,920 feed points on the larger die of
release 1.0. The array starts at the die's south-west corner, so the bumps
that both dies hold stand at the same places. The
static drop at the top must stay within 1.5% of the supply, and the tile's own
drop, from its M5 pins, within the other 1.5% of the 3% that each rail is
allowed.

Event timeline
--------------

At one engine a tile takes a pair every 4 cycles, and a full event (three
positive tracks in every tile, 24 negative tracks) gives each engine 72 pairs,
so the negative broadcast sends one negative every 12 cycles (23 intervals,
276 cycles, from the first negative to the last). The
engine's latency is 88 cycles (seed 5, ring 4 x 17, finish 15). The next
event's configuration and positive words go out when every tile has raised
``coll_done``, which is when the merge starts, and take about 30 cycles with
the SRAM reads. Its negatives may start while the merge is still popping,
because no result of the new event can reach a keeper before about 93 cycles
after its first negative, while the last of the merge's 64 pops reaches the
farthest tile 60 cycles after the first. The merge therefore reports its
pops as done after 16 of them, and each tile asserts that no result enters its
keeper while the merge still owes it pops.

The repeat period at full load is the chain of steps below, counted from the
cycle N in which the first negative track of an event stands in the dispatch
output register. Dispatch reads the first positive and the first negative
track in the cycle in which it starts an event, and reads each later negative
ahead of its interval, so the first negative follows the last positive
directly. The done detector also wakes dispatch one cycle before it counts
the event as done.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - last negative track in the dispatch register
     - N + 23 x 12 / E
   * - last negative track at the pins of the farthest column
     - plus 4 (one spine stage a column)
   * - every tile's ``coll_done`` high at its pins
     - plus D, the tile's drain after its last negative track
   * - the top counts the event as done
     - plus 5 (four spine stages back, one detector cycle)
   * - next event's configuration word 0 on the bus, merge starts its pops
     - plus 1
   * - configuration word 1, then positive tracks 0 to 23
     - plus 1, then plus 3 to plus 26
   * - next event's first negative track
     - plus 27

The period is therefore 23 x 12 / E + D + 37 cycles. The merge is off this
path: it counts its pops as done 17 cycles after it starts, ten cycles before
dispatch needs that count, and it has written the result slot 88 cycles after
it starts, well before the next event is done.

.. list-table::
   :header-rows: 1

   * - ``N_ENGINES``
     - 12 / E
     - D
     - Period
     - Margin to 432
   * - 1
     - 12
     - 103
     - 416
     - 3.7%
   * - 2
     - 6
     - 101
     - 276
     - 36.1%
   * - 3
     - 4
     - 97 or 98
     - 226 or 227
     - 47.5%

The testbench's workload run measures the period over back-to-back full
events: 416 cycles an event at one engine, and 276 at two engines in
``make bench-engines`` (verification document, Runs beside the sign-off
list). At three engines the period is 226 or 227 cycles with the phase of the
tiles' four-cycle count, 226.7 on average, which the run prints as 227, and
the margin is given for 227. The margin at the chosen ``N_ENGINES`` = 1 is over
the 3% that the plan asks for, so the merge keeps one keeper. A second keeper
would not help in any case, because the pops overlap the next event's
broadcast.

When an event's three positive tracks all go to tile 0 and every pair with
its n negative tracks passes, with the block otherwise idle, no input gaps and
``res_ready`` high, the RTL at ``N_ENGINES`` = 1 has its result header taken
at the pins on the edge 205 + 12 (n - 1) + p + w edges after edge c, the
``clk_trig`` edge that takes the last track. The testbench's drain run checks
this for every event. Here p is the number of kept pairs (3n, at most 8), and
w is the last pair's wait for engine 0 in the tile's free four-cycle count,
(r - c) mod 4, with r the first ``clk_trig`` edge that samples ``rst_trig_n``
high after its last assertion.

Reset lengths
-------------

``rst_trig_n`` must stay low for at least 16 ``clk_trig`` cycles. After the pin
falls, the two-stage synchronizer asserts the reset on the second edge. The
top's units see it on the next edge, and ``dtf_result_out`` one edge later
through its own copy at the east edge. A tile sees it after one spine stage
per column (four at most) and its own input stage. An enable register then
opens each gate on the next edge, and the gated registers take the reset on the
edge after that. The farthest register is therefore reset by about the ninth
edge, and every stage passes the pulse on without shortening it. The 16 cycles
leave margin over the three cycles that the pulse must last at the far tile
(enable register, gate, one reset edge).

``rst_cfg_n`` must stay low for at least 4 ``clk_cfg`` cycles (80 ns): two
synchronizer edges, the enable register of the register-port gate, and one
reset edge.

The two resets may be applied alone or together, in any order. The
configuration crossing recovers from either reset in any cycle of a transfer:

- A ``clk_cfg`` reset leaves the snapshot register as it is and waits for the
  acknowledge to fall before it starts a transfer of the reset values, so the
  ``clk_trig`` side never loads a snapshot that is changing. While the
  ``clk_cfg`` reset pin is low the ``clk_trig`` side loads nothing.
- A ``clk_trig`` reset clears the shadow's valid flag and raises a reload
  request. The ``clk_cfg`` side keeps a busy flag, which is low only while it
  is idle with no transfer under way, and the ``clk_trig`` side takes it
  through a two-stage synchronizer. After the reset the ``clk_trig`` side
  acknowledges every request without a load until a sample of the flag taken
  after the release reads low. A snapshot taken before the reset pin rose
  belongs to a transfer that had ended by then, so the first load after the
  reset comes from a transfer that reads the registers as they are after the
  release. ``trk_ready`` stays low until that transfer has loaded the shadow.
  Because every reset clears what the ``clk_trig`` side has seen of the flag,
  this holds at any phase of the two clocks and for resets that follow each
  other closely.

The testbench's ``test=resets`` and ``test=cfg_resets`` runs apply each reset
at its minimum length, alone and together, from a random start, in
mid-traffic, and in each cycle of a register-port transfer and of the crossing.
The ``test=cut_event`` run resets ``clk_trig`` after 12 tracks of a 30-track
event, drops the rest of that event and sends a new one, as the sender must
(`Clocks, resets and modes`_).

After power-up both resets must be applied, and ``rst_cfg_n`` must fall before
``rst_trig_n`` rises. Until its own reset has acted, the ``clk_cfg`` side can
hold any state, including a raised request with an arbitrary snapshot. The
``clk_trig`` side ignores requests while ``rst_cfg_n`` is low, so it then loads
nothing until the ``clk_cfg`` side has been reset and has sent the reset values.

RTL freeze
----------

The RTL is frozen at commit 9bfed7e, whose dispatch reads ahead of its
intervals. Every layout run from then on is built from that RTL. A later RTL
change must give its reason in its commit message: a timing, power or sign-off
report, a review finding or a failing test. Coverage is measured in CI from
the freeze on.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - a25cd68
     - The RTL assertions are held off until their module's reset has been
       seen low. Synthesis reads the RTL without assertions, so the netlists
       are unchanged.
     - Gate-level simulation from random starts in the sign-off runs of r9 and
       r10 tripped the keeper's checks before reset had acted.

