STRUMA-DTF integration
======================

You place ``dtf_top`` as one hard macro, once for each event stream, so the
ASIC holds two. It contains eight instances of the hardened tile ``dtf_tile``
and three SRAM macros, and runs on ``clk_trig`` at 962 MHz with a register port
on ``clk_cfg`` at 50 MHz. Release 1.0.1 (run r21) is the one to integrate. It
holds the RTL of release 1.0 and a flow that rebuilds the same databases from
one run to the next, and both of its levels are signed off (README, Release
1.0.1). Release 1.0 (run r18) did not rebuild to its figures on another
machine and is replaced. The tables below were measured on run r18 and not
again on r21, except where a table names r21. The r21 figures that differ
from them (setup, hold, flat clock arrival, power) are in the README and the
run record of r21; they differ by a few picoseconds and about 0.1 mW. What
remains for you to allow for is listed under `Open items`_, and what the ports
do is specified in the interface document.

Release 1.1 (run r23) is laid out and reads SIGNOFF PASS at both levels, and
flat timing of both levels holds at every corner, but it is not yet released,
because its release runs have not been made. It keeps the ports, clocks and
modes of release 1.0.1 and changes the outlines: a top die of 604.746 x
223.290 um (135,034 um2) around tiles of 131.922 x 99.360 um (specification,
Sizes and outlines), with 55 VDD and 55 VSS bumps on the 54 x 45 um array. The tables of this document stay
those of release 1.0.1 until release 1.1 is released.

Outline and layers
------------------

Both outlines are fixed in the floorplan stage of their level, and run r18
built both levels on them. Each core is a whole number of
sites (0.054 um) and rows (0.27 um), with a margin of the same width on every
side.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Core (sites x rows)
     - Margin (um)
     - Routing and supply layers
   * - ``dtf_top``
     - 631.530 x 233.550
     - 147,494
     - 11,615 x 849
     - 2.16
     - M1 to M7
   * - ``dtf_tile``
     - 138.618 x 104.490
     - 14,484
     - 2,527 x 379
     - 1.08
     - M1 to M5

The top's abstract blocks every layer that it uses, M1 to M7, over its whole
outline, so you can route over the block on M8 and M9 only. Inside the top the
tiles sit in two rows of four either side of a horizontal spine, the north row
in R0 and the south row in MX, and the three SRAMs stand at the spine's west
end in MY.
``dtf_tile`` is delivered as a view of its own only because the top is built
from it. You never place it yourself.

Pins
----

Every signal pin of the top lies on the west, east or south edge. Pins are
0.384 um apart. Coordinates are from the lower left corner of the top in R0, as
placed in run r18.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``trk_valid``, ``trk_last``, ``trk_data[63:0]``, ``trk_ready``
     - west
     - M4
     - y = 104.124 to 129.468, centred on the spine
   * - ``res_valid``, ``res_last``, ``res_data[63:0]``, ``res_ready``
     - east
     - M4
     - y = 104.124 to 129.468, centred on the spine
   * - ``clk_trig``, ``rst_trig_n``, ``clk_cfg``, ``rst_cfg_n``
     - south
     - M5
     - x = 4.188 to 5.340, in that order
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``
     - south
     - M5
     - x = 5.724 to 33.372
   * - ``scan_en``, ``test_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - south
     - M5
     - x = 33.756 to 47.964
   * - ``VDD``, ``VSS``
     - whole die
     - M7
     - 463 straps of VDD and 464 of VSS, see `Supply`_

The tile of run r18 has its 147 signal pins on M5 along the edge that faces the
spine, and its supply pins are 26 M5 straps of each net.

Clocks
------

``clk_trig`` enters at the southwest corner, at x = 4.188 um on the south
edge, so that it sits beside the chip's clock generator. ``clk_cfg`` is the
third pin along the same edge. Drive both from your own clock network with the
periods below. The two clocks are asynchronous to each other, and every path
between them passes a two-stage synchronizer inside the block. You may stop
``clk_cfg`` in function mode. Register writes and the reload of the
configuration after a ``clk_trig`` reset then wait for it (interface document,
When configuration applies and Resets).

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift
   * - ``clk_trig``
     - 1.0395 ns (962 MHz)
     - 10 ns
   * - ``clk_cfg``
     - 20 ns (50 MHz)
     - 10 ns

The block builds its own clock trees, and you see their insertion delay at the
pins. Both levels have designed trees (runs, record of r13 to r16). In the tile
every clock gate is cloned over clusters of at most 20 registers and every leaf
net is balanced with delay cells. In the top a trunk of repeaters runs from the
``clk_trig`` pin through a hub and an H-tree to one tap for each tile column,
and the top's own registers hang on a tree of the same kind as the tile's. The
tile of run r18 clocks its registers 210.8 to 241.2 ps after its pin at SS in
the placement estimate. Routed, its own sign-off reads a mean arrival of
193.4 ps at SS, 147.6 ps at TT and 123.4 ps at FF, with every port register
within 22.8 ps of that mean.

The table gives the late arrival of the rising edge at the block's flip-flops
from each clock pin, measured flat over both levels of run r18 on their final
netlists with extracted parasitics (``make measure``).

.. list-table:: Clock arrival from the pin, run r18
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk_trig``
     - SS
     - 503.3
     - 525.7
     - 554.6
     - 51.2
   * - ``clk_trig``
     - TT
     - 396.0
     - 416.9
     - 445.1
     - 49.1
   * - ``clk_trig``
     - FF
     - 334.4
     - 356.0
     - 385.2
     - 50.8
   * - ``clk_cfg``
     - SS
     - 121.6
     - 131.2
     - 137.5
     - 15.9
   * - ``clk_cfg``
     - TT
     - 91.8
     - 99.2
     - 104.6
     - 12.8
   * - ``clk_cfg``
     - FF
     - 75.8
     - 83.2
     - 88.2
     - 12.4

The specification allows at most 595 ps of insertion and 100 ps of skew on
``clk_trig``, which run r18 meets at every corner. The same measurement times
both levels flat with positive slack at every corner, the worst being +0.7 ps
of setup at SS and +11.3 ps of hold at FF.

Balance the registers on your side of the track and result ports to the mean
arrival, because the port budgets count from it. In the top's own sign-off of
run r18 the ``clk_trig`` port registers lie within 13.4 ps of a mean arrival of
489.9 ps at SS, 389.6 ps at TT and 332.6 ps at FF.

Supply
------

The top's supply pins are its M7 straps, 0.288 um wide at a pitch of 1.35 um for
each net, which run the full height of the die. You connect to them from M8.
Below them the top's grid has M6 straps of the same width and pitch and M5
straps 0.12 um wide at a pitch of 2.7 um. The tiles and the SRAMs have no supply
pin at the top's boundary. Their M5 straps and M4 pins are joined to the top's
grid inside the block.

The drop analysis assumes that the chip feeds the block from a bump array of
54 x 45 um over the die, with VDD and VSS bumps alternating half a pitch apart
along each row. Each bump must land on a pad of about 16 x 16 um whose via
stacks reach every M7 strap of its net under it. The analysis takes the
crossings of those straps with the same net's M6 straps under each pad as ideal
sources (60 VDD and 55 VSS bumps, 8,496 and 7,920 points). A bump that reaches
only the nearest strap at one point reads about twice the drop, because the
current then spreads out of a single strap. The drop in your bumps and upper
metal down to those points is not part of the block's share. Each rail is
allowed 3% static drop inside the block, shared out as below because the drops
of the two levels add. The SRAMs are counted at 4 mW for each 256 x 64 and 3 mW for the 128 x 64.

.. list-table:: Static drop, run r18
   :header-rows: 1

   * - Level
     - Share of the supply
     - VDD
     - VSS
   * - ``dtf_tile``, from its M5 pins
     - 1.5%
     - 0.24% (1.69 mV)
     - 0.22% (1.57 mV)
   * - ``dtf_top``, from the feed points
     - 1.5%
     - 0.66% (4.63 mV in ``u_tile1``)
     - 0.87% (6.07 mV at ``u_sram_res``)

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, with a minimum of 0 ps. An input budget of
420 ps lets your side deliver the signal up to 420 ps after that arrival. An
output budget of 520 ps leaves your side 520 ps before its capturing edge.
Every port is registered at the pin. Sign-off drives every input with a
``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Function mode
     - Scan shift
   * - ``trk_valid``, ``trk_last``, ``trk_data``
     - ``clk_trig``
     - 420 ps input
     - 420 ps input
   * - ``trk_ready``
     - ``clk_trig``
     - 520 ps output
     - 520 ps output
   * - ``res_valid``, ``res_last``, ``res_data``
     - ``clk_trig``
     - 520 ps output
     - 520 ps output
   * - ``res_ready``
     - ``clk_trig``
     - 420 ps input
     - 420 ps input
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - 8 ns input
     - 8 ns input
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - 8 ns output
     - 8 ns output
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk_trig``
     - 500 ps, paths cut
     - 4 ns each way
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``clk_cfg``
     - 500 ps, paths cut
     - 4 ns each way
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1
   * - ``rst_trig_n``, ``rst_cfg_n``
     -
     - asynchronous, no budget
     - held at 1

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and
35 ps of setup and 10 ps of hold uncertainty.

Resets
------

Both reset pins are active low and asynchronous. Each is synchronized inside
the block to its own clock, so that clock must run while the pin is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - What it clears
   * - ``rst_trig_n``
     - ``clk_trig``
     - 16 ``clk_trig`` cycles
     - every event in the block, the result packet being sent and the event
       number
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 4 ``clk_cfg`` cycles (80 ns)
     - the configuration registers, which return to their reset values

At power-up you must apply both, and ``rst_cfg_n`` must fall before
``rst_trig_n`` rises. Later either reset may be applied alone or with the
other, in any order. ``trk_ready`` rises within 300 ns of the rise of
``rst_trig_n`` when ``clk_cfg`` is running and out of reset.

A ``clk_trig`` reset must also reach the blocks on either side. The track
sender must abandon the event that it was sending and start again with the
first track of a new event, and the result receiver discards a packet that
ended without ``res_last``. ``trk_ready`` is low during the reset just as in a
stall, so the sender cannot learn of the reset from the port. Reset the sender
with ``rst_trig_n``, or tell it through your reset sequencing, before
``trk_ready`` rises again. Otherwise the rest of the cut event would be taken
as a new event and reported as complete.

Scan and test mode
------------------

Hold ``scan_en`` and ``test_mode`` at 0 in function mode. For scan shift you
raise both, run both clocks at 100 MHz and keep both reset pins high. In test
mode the reset synchronizers are bypassed, so a reset pulse while ``scan_en``
is high would clear the chains through the bypass. Pulse the resets only
between loads. Every flip-flop except those of the synchronizers is a scan
flip-flop, every clock gate takes ``scan_en`` on its test enable, and no chain
mixes the two clocks.

.. list-table:: Chains of run r18
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Flip-flops
     - Output
   * - 2k (k = 0 to 7)
     - ``clk_trig``
     - first chain of tile k
     - 3,769
     - inverted
   * - 2k + 1
     - ``clk_trig``
     - second chain of tile k
     - 3,770
     - not inverted
   * - 16
     - ``clk_trig``
     - the top's ``clk_trig`` flip-flops
     - 2,854
     - not inverted
   * - 17
     - ``clk_cfg``
     - the register port
     - 300
     - not inverted

A full load therefore takes 3,770 shift cycles. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The chains hold all 63,466 scan
flip-flops. The scan shift simulation of ``make measure`` traced them on the
final netlists of run r18 and shifted a pattern through all 18 in
3,834 cycles without a wrong bit.

Estimates
---------

The SRAM macros of the kit have typical views only, with a clock-to-output
time of 218 ps, and sign-off derates them by 10% at every corner. These figures
rest on those views and are estimates:

- the top's sign-off timing at SS and FF on every path to or from an SRAM
- the top's power figures, whose SRAM share comes from the typical view
- the top's static drop, which counts the SRAMs at the fixed 4 mW and 3 mW

Every port of the top is registered at the pin, so no arc of the top's Liberty
passes through an SRAM. The tile contains no SRAM, and its views are not
affected. The kit ships the SRAMs as abstracts, so their cells are empty in the
top's GDS, and you must merge the layouts of the SRAMs that replace them.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``
(``HANDOFF_DIR``), one folder a level, from each level's final database and GDS
(``HANDOFF_TILE_ODB``, ``HANDOFF_TILE_GDS``, ``HANDOFF_TOP_ODB`` and
``HANDOFF_TOP_GDS``, by default ``6_final.odb`` and ``6_final.gds`` of each
build). The views are not kept in the repository. The top's views are built on
the tile's hand-off views, so the tile's are made first.

.. list-table::
   :header-rows: 1

   * - File (``dtf_tile`` or ``dtf_top``)
     - Content
   * - ``NAME.gds``
     - copy of the level's streamed layout, with the tile's layout merged into
       the top
   * - ``NAME.lef``
     - the abstract, with outline, pins, supply straps and every used layer
       blocked over the whole outline
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - the timing view of each corner
   * - ``NAME.v``, ``NAME_pg.v``
     - the final netlist, without and with supply connections
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the extracted parasitics
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the sign-off constraints of each mode, written out with the port budgets
       resolved against the register nearest the mean clock arrival

Each Liberty view is written in an OpenROAD session that loads its own corner
only, because with several corners loaded every view gets the slow delays. The
constraints behind the views set no driving cell, because
``write_timing_model`` would count the driver into every arc and your own
driver would then be timed twice. make stops if they set one. The tile's views
leave ``scan_en`` free, so they hold both the functional and the scan arcs. The
top's views are a function-mode view (``scan_en`` and ``test_mode`` held at 0),
written without the uncertainty and the block-wide derates, which your chip
timing adds again. The SRAMs' 10% derate stays in them.

The kit's extraction rules hold one process corner, so the three SPEF files of
a level carry the same parasitics and the corners differ in their cell
libraries only. ``HANDOFF_TILE_SPEF`` or ``HANDOFF_TOP_SPEF`` delivers a given
SPEF instead of a new extraction.

Read-back
~~~~~~~~~

``make handoff`` reads every view back once in the tool that consumes it. Each
check prints one line, ``readback: PASS`` or ``readback: FAIL``, that names the
view, and make stops on any failure. A missing or unreadable view fails.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Checks
   * - LEF
     - OpenROAD, over the kit's technology LEF
     - class BLOCK, size equal to the die in the database, the database's pin
       names and directions, shapes on every pin, VDD and VSS, and every layer
       up to the level's top layer (M5 tile, M7 top) blocked and none above
   * - Liberty
     - OpenSTA in OpenROAD, each corner in an analysis corner of its own
     - library named for its corner, nominal voltage and temperature equal to
       those of the kit's libraries of that corner, the database's pins, and
       clock-to-output, setup and hold arcs. One instance of the view is then
       timed with propagated clocks and 4 fF loads, and its worst
       clock-to-output time must fall from SS through TT to FF.
   * - GDS
     - KLayout
     - one top cell named after the level, its bounding box equal to the die,
       no empty cell other than the kit's abstract-only SRAMs, metal on every
       layer from M1 to the level's top layer and on none above. In the top,
       the tile's cell must match the tile's abstract.
   * - Netlists
     - OpenSTA
     - linked against the kit's libraries of the corner and the SRAMs' and
       tile's views, with only filler and tap cells left without timing
   * - SPEF
     - OpenSTA
     - every driver with a load annotated
   * - SDC
     - OpenSTA
     - read onto the annotated netlist with at least one clock, function mode
       at each corner and shift mode at SS on the netlist with supplies

What was read back
~~~~~~~~~~~~~~~~~~

``make handoff`` read the final databases and GDS of run r18 (tile: 244,046
instances with fill; top: 541,803 instances with the tiles' cells counted once
a tile), wrote every view from them and read each one back. All 17 read-backs
of each level print ``readback: PASS``.

.. list-table:: Read-back, run r18
   :header-rows: 1

   * - View
     - ``dtf_tile``
     - ``dtf_top``
   * - LEF
     - 138.618 x 104.490 um as the die, 149 pins with VDD and VSS, pins on
       M5, M1 to M5 blocked
     - 631.530 x 233.550 um as the die, 251 pins with VDD and VSS, pins on
       M4, M5 and M7, M1 to M7 blocked
   * - Liberty at SS, TT and FF
     - 0.63 V and 100 C, 0.7 V and 25 C, 0.77 V and 0 C; 149 pins, 68
       clock-to-output, 78 setup and 78 hold arcs; worst clock to output
       502.8, 371.3 and 297.3 ps (``scan_out[1]``)
     - same operating points; 251 pins, 107 clock-to-output, 94 setup and
       91 hold arcs; worst clock to output 1,491.5, 1,185.7 and 1,003.1 ps
       (``scan_out[15]``, a shift-mode output)
   * - GDS
     - top cell ``dtf_tile`` on the die, 133 cells, metal on M1 to M5
     - top cell ``dtf_top`` on the die, 161 cells, metal on M1 to M7
   * - Netlists
     - 147 and 149 ports, 244,046 instances linked, only the 7 filler and tap
       masters without timing
     - 249 and 251 ports, 541,803 instances linked, only the 7 filler and tap
       masters without timing
   * - SPEF at SS, TT and FF
     - 86 drivers without parasitics (88 on the netlist with supplies), none
       of them with a load
     - 62 drivers without parasitics (64 on the netlist with supplies), none
       of them with a load
   * - SDC, function mode
     - setup +0.7, +293.9, +425.6 ps and hold +28.9, +20.5, +12.9 ps at SS,
       TT and FF
     - setup +7.8, +198.6, +282.7 ps and hold +23.7, +17.5, +11.7 ps at SS,
       TT and FF
   * - SDC, shift mode at SS
     - setup +9,264.0 ps, hold +45.5 ps
     - setup +926.0 ps, hold +39.0 ps

The function-mode slacks of the read-back equal the setup figures of each
level's own sign-off of run r18 (tile +0.7 ps, top +7.8 ps at SS). The supply
ports of the netlist with supplies carry no parasitics and are left out of the
SPEF's check.

``make check-bad-handoff`` feeds damaged copies of the tile's views of run r18
to the same read-backs, and each of its eight damaged views gave a
``readback: FAIL`` line (a LEF cut short, a LEF without ``scan_out[1]``, a
missing FF Liberty, the SS Liberty renamed as FF, the same with the FF operating
point in its header, a GDS cut short, a missing GDS and a SPEF cut short).

Open items
----------

The sign-off's pending list is empty: every check of both levels passes in run
r18. What follows is not a sign-off miss, but changes what your side must allow
for or what the figures rest on.

.. list-table::
   :header-rows: 1

   * - Item
     - What it means for you
   * - The SRAM views are typical only (`Estimates`_)
     - timing to and from the SRAMs at SS and FF, their power and their share
       of the drop are estimates; check them again when characterized views
       exist
   * - The drop analysis assumes bumps on 16 um pads at 54 x 45 um
       (`Supply`_)
     - a sparser array, or bumps that reach only one strap, read about twice
       the drop
   * - Setup at SS has +2.5 ps of margin in the tile and +17.5 ps at the top (r21)
     - a slower clock edge or longer port wiring on your side than the port
       budgets allow has no margin to take from
   * - The tile has 56,781 synthesized cells, 9% over the 52,000 of its size
       limit's planning figure (the size check allows 78,000)
     - none; the outline and power figures already include it
   * - The repeat of the databases across machines is shown on one machine
       only (run records r19 and r21)
     - compare a rebuild's ``build/signoff/fingerprint.txt`` with that of r21
       before you take its views
