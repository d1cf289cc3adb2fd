STRUMA-DTF integration
======================

You place ``dtf_top`` as one hard macro, once for each event stream, so the
ASIC holds two. It contains eight instances of the hardened tile ``dtf_tile``
and three SRAM macros, and runs on ``clk_trig`` at 962 MHz with a register port
on ``clk_cfg`` at 50 MHz. Release 1.1 is the one to integrate: the RTL of
commit d359b84, laid out in run r23, with the release sign-off of both levels
and the views of ``make handoff`` from a clean checkout of commit f24752f
(README, Release 1.1). Every table below was measured on run r23. What remains
for you to allow for is listed under `Open items`_, and what the ports do is
specified in the interface document.

Release 1.0.1 (run r21), released before it, has a defect in its
configuration crossing: after a ``clk_trig`` reset it can load, as the reload,
a transfer whose snapshot was taken during the reset, so that ``trk_ready``
rises with a configuration that lacks the last register write and the first
events are processed with it. Release 1.1 repairs it (specification, Reset
lengths), with the same ports, clocks, modes and port budgets.

Outline and layers
------------------

Both outlines are fixed in the floorplan stage of their level, and run r23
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
     - 604.746 x 223.290
     - 135,034
     - 11,119 x 811
     - 2.16
     - M1 to M7
   * - ``dtf_tile``
     - 131.922 x 99.360
     - 13,108
     - 2,403 x 360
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
0.384 um apart. Coordinates are pin centres from the lower left corner of the
top in R0, as placed in run r23.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``trk_valid``, ``trk_last``, ``trk_data[63:0]``, ``trk_ready``
     - west
     - M4
     - y = 98.988 to 124.332, centred on the spine
   * - ``res_valid``, ``res_last``, ``res_data[63:0]``, ``res_ready``
     - east
     - M4
     - y = 98.988 to 124.332, centred on the spine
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
     - 443 straps of VDD and 444 of VSS, see `Supply`_

The tile of run r23 has its 147 signal pins on M5 along the edge that faces the
spine, and its supply pins are 24 M5 straps of each net.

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
tile's own sign-off of run r23 reads a mean arrival of 182.7 ps at SS,
139.4 ps at TT and 116.8 ps at FF, with every port register within 15.2 ps of
that mean.

The table gives the late arrival of the rising edge at the block's flip-flops
from each clock pin, measured flat over both levels of run r23 on their final
netlists with extracted parasitics (``make measure``).

.. list-table:: Clock arrival from the pin, run r23
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk_trig``
     - SS
     - 499.2
     - 520.7
     - 560.0
     - 60.7
   * - ``clk_trig``
     - TT
     - 395.6
     - 413.9
     - 440.1
     - 44.5
   * - ``clk_trig``
     - FF
     - 335.4
     - 354.2
     - 375.7
     - 40.3
   * - ``clk_cfg``
     - SS
     - 116.6
     - 130.0
     - 136.2
     - 19.7
   * - ``clk_cfg``
     - TT
     - 86.8
     - 99.0
     - 105.9
     - 19.1
   * - ``clk_cfg``
     - FF
     - 71.7
     - 83.5
     - 91.1
     - 19.4

The specification allows at most 595 ps of insertion and 100 ps of skew on
``clk_trig``, which run r23 meets at every corner. The same measurement times
both levels flat with positive slack at every corner, the worst being +6.9 ps
of setup at SS and +10.4 ps of hold at FF.

Balance the registers on your side of the track and result ports to the mean
arrival, because the port budgets count from it. In the top's own sign-off of
run r23 the ``clk_trig`` port registers lie within 17.9 ps of a mean arrival of
485.5 ps at SS, 386.4 ps at TT and 330.1 ps at FF.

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
sources (55 VDD and 55 VSS bumps, 7,788 and 7,920 points). A bump that reaches
only the nearest strap at one point reads about twice the drop, because the
current then spreads out of a single strap. The drop in your bumps and upper
metal down to those points is not part of the block's share. Each rail is
allowed 3% static drop inside the block, shared out as below because the drops
of the two levels add. The SRAMs are counted at 4 mW for each 256 x 64 and 3 mW for the 128 x 64.

.. list-table:: Static drop, run r23
   :header-rows: 1

   * - Level
     - Share of the supply
     - VDD
     - VSS
   * - ``dtf_tile``, from its M5 pins
     - 1.5%
     - 0.30% (2.09 mV)
     - 0.27% (1.87 mV)
   * - ``dtf_top``, from the feed points
     - 1.5%
     - 0.69% (4.80 mV in ``u_tile7``)
     - 0.87% (6.09 mV at ``u_sram_res``)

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

.. list-table:: Chains of run r23
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Flip-flops
     - Output
   * - 2k (k = 0 to 7)
     - ``clk_trig``
     - first chain of tile k
     - 2,948
     - not inverted
   * - 2k + 1
     - ``clk_trig``
     - second chain of tile k
     - 2,949
     - inverted
   * - 16
     - ``clk_trig``
     - the top's ``clk_trig`` flip-flops
     - 2,856
     - not inverted
   * - 17
     - ``clk_cfg``
     - the register port
     - 301
     - inverted

A full load therefore takes 2,949 shift cycles. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The chains hold all 50,333 scan
flip-flops. The scan shift simulation of ``make measure`` traced them on the
final netlists of run r23 and shifted a pattern through all 18 in
3,013 cycles without a wrong bit.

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

``make handoff`` read the final databases and GDS of run r23 (tile: 222,900
instances with fill; top: 510,572 instances with the tiles' cells counted once
a tile), wrote every view from them and read each one back. All 17 read-backs
of each level print ``readback: PASS``.

.. list-table:: Read-back, run r23
   :header-rows: 1

   * - View
     - ``dtf_tile``
     - ``dtf_top``
   * - LEF
     - 131.922 x 99.360 um as the die, 149 pins with VDD and VSS, pins on
       M5, M1 to M5 blocked
     - 604.746 x 223.290 um as the die, 251 pins with VDD and VSS, pins on
       M4, M5 and M7, M1 to M7 blocked
   * - Liberty at SS, TT and FF
     - 0.63 V and 100 C, 0.7 V and 25 C, 0.77 V and 0 C; 149 pins, 68
       clock-to-output, 78 setup and 78 hold arcs; worst clock to output
       467.1, 340.4 and 269.4 ps (``scan_out[1]``)
     - same operating points; 251 pins, 107 clock-to-output, 94 setup and
       91 hold arcs; worst clock to output 1,437.7, 1,126.2 and 938.7 ps
       (``scan_out[15]``, a shift-mode output)
   * - GDS
     - top cell ``dtf_tile`` on the die, 132 cells, metal on M1 to M5
     - top cell ``dtf_top`` on the die, 159 cells, metal on M1 to M7, the
       tile's cell as in its abstract
   * - Netlists
     - 147 and 149 ports, 222,900 instances linked, only the 7 filler and tap
       masters without timing
     - 249 and 251 ports, 510,572 instances linked, only the 7 filler and tap
       masters without timing; on the netlist with supplies the three SRAMs
       have no supply pins, since their views have none
   * - SPEF at SS, TT and FF
     - 74 drivers without parasitics (76 on the netlist with supplies), none
       of them with a load
     - 63 drivers without parasitics (65 on the netlist with supplies), none
       of them with a load
   * - SDC, function mode
     - setup +7.7, +300.3, +408.3 ps and hold +33.4, +20.8, +13.5 ps at SS,
       TT and FF
     - setup +9.2, +173.3, +261.5 ps and hold +21.5, +15.2, +9.9 ps at SS,
       TT and FF
   * - SDC, shift mode at SS
     - setup +9,154.5 ps, hold +43.9 ps
     - setup +928.2 ps, hold +41.3 ps

The function-mode setup slacks at SS of the read-back equal those of each
level's own sign-off of run r23 (tile +7.7 ps, top +9.2 ps). The top's hold at
FF reads +9.9 ps here, on the tile's timing views, against +10.4 ps in the
sign-off, which times the tiles flat. The supply ports of the netlist with
supplies carry no parasitics and are left out of the SPEF's check.

``make check-bad-handoff`` feeds damaged copies of the tile's views of run r23
to the same read-backs, and each of its eight damaged views gave a
``readback: FAIL`` line (a LEF cut short, a LEF without ``scan_out[1]``, a
missing FF Liberty, the SS Liberty renamed as FF, the same with the FF operating
point in its header, a GDS cut short, a missing GDS and a SPEF cut short).

Open items
----------

Every check of both levels passes in the release sign-off of run r23. The
sign-off's pending list holds one row of the project's own, the tile's cell
estimate, which no check fails. What follows is not a sign-off miss, but
changes what your side must allow for or what the figures rest on.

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
   * - Setup at SS has +7.7 ps of margin in the tile and +9.2 ps at the top
     - a slower clock edge or longer port wiring on your side than the port
       budgets allow has no margin to take from
   * - The tile has 53,284 synthesized cells, against the specification's
       estimate of about 26,000 and 2.5% over its size limit's planning
       figure of 52,000 (the size check allows 78,000)
     - none; the outline and power figures already include it
   * - The top's databases of release 1.1 were built on one machine only; the
       tile's are byte for byte those of run r22 on another machine
     - compare a rebuild's ``build/signoff/fingerprint.txt`` with that of
       run r23 before you take its views
