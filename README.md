# STRUMA-DTF

STRUMA-DTF is the di-track vertex and resonance finder of a Level-1 track trigger
ASIC. It pairs the opposite-charge tracks of one time-multiplexed event (up to
24 of each charge), refits each pair to a common vertex with four fixed
closest-approach iterations, and reports the eight pairs of highest pT whose mass
and vertex radius lie inside programmable bounds. It runs at 962 MHz in ASAP7 and
is built as two levels: the refit tile `dtf_tile`, hardened once and placed eight
times, and the top `dtf_top` with three SRAMs, the event control, the merge and the
ports.

![Routed top of release 1.1 with its eight tiles and three SRAMs (run r23)](runs/top_route_r23.png)

**Release 1.1** is the released design and the one to integrate: the RTL of
commit d359b84 (the freeze of commit 23ef6ee with the repairs of commits
524948e and d359b84, specification, RTL freeze of release 1.1), laid out in
run r23 (`runs/r23_release_1_1_repairs.rst`). From a clean checkout of commit
f24752f with the lock beside it, `signoff run --release` reads **SIGNOFF PASS**
at both levels and `make handoff` reads back every view of both levels
(34 of 34); `make measure` passes 28 of 28 on the same databases:

- `dtf_tile`: SIGNOFF PASS (release), 29 passed, lock 3 of 3, record 17 of 17.
  Setup +7.7 ps at SS, hold +13.5 ps at FF, 53,284 synthesized cells, die
  13,108 um2, static drop 0.30% (VDD) and 0.27% (VSS), DRC clean. Its
  databases are byte for byte those of run r22 on another machine.
- `dtf_top`: SIGNOFF PASS (release), 30 passed, lock 3 of 3, record 22 of 22.
  Setup +9.2 ps at SS (`res_ready` into the clock gates of `u_result_out`),
  hold +10.4 ps at FF, die 135,034 um2, static drop 0.69% (VDD, `u_tile7`)
  and 0.87% (VSS, `u_sram_res`), DRC clean.
- `make measure`: flat timing of both netlists holds at every corner (setup
  +6.9 ps at SS, hold +10.4 ps at FF).

The integration document gives outline, pins, clocks, supply, port budgets,
scan, views and their read-back, all measured on run r23. Verdict excerpts are
in `runs/signoff/*_r23_release.txt` (release runs) and `runs/signoff/*_r23.txt`
(with the three worst setup paths at SS and the worst hold path at FF of each
level), the measurements in `runs/measure_r23.txt` and the fingerprint in
`runs/fingerprint_r23.txt`. `signoff/pending` holds one row of the project's
own, the tile's cell estimate (below).

## Targets and results

Release 1.1 figures are from run r23 (commits f8f6eee and 255faa4), release
1.0.1 figures from run r21 (commit 40ce03e, build A).

| Target | Specification | Release 1.1 (r23) | Release 1.0.1 (r21) | Source |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.0395 ns, slack >= 0 | tile +7.7 ps; top +9.2 ps | tile +2.5 ps; top +17.5 ps | sign-off |
| Hold at SS, TT and FF | slack >= 0 | tile +13.5 ps; top +10.4 ps (FF) | tile +14.0 ps; top +10.4 ps (FF) | sign-off |
| Throughput at full load | at most 432 cycles an event | 416 cycles | 416 cycles | testbench `test=workload` |
| Cells, tile | about 26,000 (limit 52,000) | 53,284 synthesized (open, `signoff/pending`) | 56,781 synthesized | sign-off size |
| Cells, top's own logic | about 16,000 (limit 32,000) | 10,632 synthesized | 10,722 synthesized | sign-off size |
| Idle and quarter-load power | at most 15% and 40% of full load | idle 2.6%, quarter 29.2% of 161.7 mW | idle 2.1%, quarter 28.6% of 186.9 mW | `make measure` |
| Gated flip-flops | at least 92% | tile 99.7%, block 99.5% | tile 99.8%, block 99.6% | `make measure` |
| Insertion delay and skew, flat | at most 595 ps and 100 ps | 560.0 and 60.7 ps at SS, 440.1 and 44.5 at TT, 375.7 and 40.3 at FF | 554.1 and 54.5 ps at SS | `make measure` |
| Flat timing, both netlists | slack >= 0 | setup +6.9, +170.9, +256.7 ps; hold +21.5, +15.6, +10.4 ps at SS, TT and FF | setup +2.5 ps, hold +10.4 ps at FF | `make measure` |
| SLVT cells | at most 25% | tile 2.0%, block 2.0% | 1.7% | `make measure` |
| Utilization of the tile | about 58% placed | 58.1% at the floorplan, 64.4% routed without fill | 57.7% and 64.5% | floorplan check; `make measure` |
| Scan shift through every chain | 18 chains | 18 of 18 | 18 of 18 | `make measure` |
| Static IR drop | 1.5% per level | tile 0.30%; top 0.69% (VDD), 0.87% (VSS) | tile 0.24%; top 0.66%, 0.87% | sign-off |
| DRC | clean | clean | clean | sign-off |
| Outline | 14,500 um2 tile, 151,800 um2 top (ceilings) | 13,108 and 135,034 um2 (goals of 1.1) | 14,484 and 147,494 um2 | sign-off goals |
| Layers | tile M5, top M7 | tile M5, top M7 | tile M5, top M7 | floorplan check |

### Power by workload

Standard-cell power of both levels at TT from the final netlists of r23 with
their SPEF, activity from the testbench's SAIF (every cell pin annotated), SRAMs
at the specification's fixed figures (`make measure`, run r23):

| Workload | One tile (mW) | Eight tiles (mW) | Top's own cells (mW) | Standard cells (mW) | SRAMs (mW) | Share of full load |
|---|---|---|---|---|---|---|
| Idle | 0.296 | 2.367 | 1.852 | 4.220 | 11.0 | 2.6% (limit 15%) |
| Quarter load | 5.534 | 44.272 | 2.892 | 47.164 | 11.0 | 29.2% (limit 40%) |
| Full load | 19.770 | 158.157 | 3.531 | 161.688 | 11.0 | 100% |

Full load is 13.5% below release 1.0.1 (186.9 mW), mostly from the 1,642 fewer
flip-flops of each tile.

## What is closed and what is open

Closed: the specification, reference model and testbench (twelve runs at the
top and four for the tile in the sign-off, and the reload sweep and the runs at
two and three engines beside it); the RTL of release 1.1 with its unit benches
and their bad inputs, including the repairs of the crossing's reload after a
`clk_trig` reset and of the engine count at the top, each with a test that
failed before it; constraints by level and mode; scan insertion and
stitching; both levels placed, clock trees of the flow's own design, routed,
repaired by the scripted ECO stage on the routed database, filled and streamed
to GDS by `make`, on the outlines of release 1.1; a flow whose databases repeat
from one run to the next and, for the tile, from one machine to another (runs
r21 to r23); the release sign-off of both levels of release 1.1 from a clean checkout
with the lock compared, `make measure` passing and every view of `make
handoff` read back (run r23); the project's own measurements, each
seen to fail on a bad input (`make check-bad`, `make check-bad-measure`,
`make check-bad-handoff`).

Open:

- The tile's 26,000-cell estimate, in `signoff/pending` (Release 1.1, below).
- The top's databases have been built on one machine only since the RTL
  repairs; the tile's repeat those of r22 from the AMD machine on the Intel
  machine of r23.
- The SRAM views are typical only, so SRAM timing at SS and FF, their power
  and their share of the drop are estimates (integration document, Estimates).
- Weaknesses of the tests are listed in the verification document (Known
  weaknesses).

The `signoff` command is the project's sign-off; only SIGNOFF PASS is signed off.

## Release 1.1

Release 1.1 recovers area in the refit tile without changing the function.
Run r20 (`runs/r20_tile_area.rst`) breaks the release 1.0 tile down: the 22
multipliers that one pair every four cycles needs take 25,626 of its 56,781
cells. Two changes of the engine were specified, reviewed (design review
R13 to R19) and written as RTL: a track store in the pair former, so that the
pair FIFO, seed and ring carry a 7-bit pair tag instead of both tracks, and
pair tables that give sine and cosine of one angle from one table, with the
seed reading the finish's table. The tile synthesizes to 53,284 cells and
5,897 flip-flops (56,781 and 7,539 in release 1.0), the testbench passes
at both levels, and the tile's mutants stay at 90% and 70% of control.

The RTL is frozen at commit 23ef6ee. Commit 4ace90f sets the outlines that the
specification derives from it (Sizes and outlines): a tile die of
131.922 x 99.360 um (13,108 um2, 58.1% at the floorplan) and a top die of
604.746 x 223.290 um (135,034 um2), each a `die_area_um2` goal under the
locked ceilings, with the feed points of the smaller die (commit b50a29c).
The tile's RTL comparison lists the ring's flattened pass-count register under
`[[retimed]]` (commit 4062f52), and the top's ECO repairs setup to 15 ps
(commit a2cfcec).

Two repairs changed the RTL after the freeze (specification, RTL freeze of
release 1.1). After a `clk_trig` reset the configuration crossing loads only a
snapshot taken after the release (commit 524948e), so a write that lands
during the reset reaches the first events. `N_ENGINES` is set once, in the
package `dtf_config`, for the tiles and for `dtf_top` (commit d359b84), so the
top can no longer be elaborated at an engine count that its hardened tiles do
not have. Neither changes the tile's netlist or the outlines. The top's
implementation constraints also pad hold on the track inputs by 15 ps (commit
0286109). Run r23 laid both levels out again from scratch, so no ECO or metal
change of r22's layout was made, and the figures were recorded from r23
(commit 255faa4). `make -j 3 signoff` in a clean checkout of commit f24752f
rebuilds the databases of release 1.1; run r23 built them from commit f8f6eee,
whose RTL, constraints and flow are the same.

The specification's estimate of 26,000 cells for the tile stays open in
`signoff/pending`: after three attempts (run r20's mapping trials, the track
store with pair tags, the pair tables) the tile is 53,284 cells, and at one
pair every four cycles one engine needs 22 multipliers (about 25,000 cells)
and five pair tables (about 5,000). It is also 2.5% over the figure of the
specification's 52,000-cell limit, inside the size check's 78,000.

## Release 1.0.1

Release 1.0.1 (RTL of commit 2d60b8e, flow of commit 40ce03e, run r21) was
released before release 1.1 and is replaced by it. Its configuration crossing
has a defect: after a `clk_trig` reset it can load, as the reload, a transfer
whose snapshot was taken during the reset, so that `trk_ready` rises with a
configuration that lacks the last register write and the first events are
processed with it. Release 1.1 repairs it (commit 524948e). The layout of
release 1.0.1 is in `runs/top_route.png` and `runs/tile_route.png`, and commit
069534c rebuilds it with `make -j 3 signoff`.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    bash .ci/run

Main targets:

    make gds-tile views-tile                             # tile to GDS and views, one database per stage in build/dtf_tile/
    make gds-top                                         # top to GDS, in build/dtf_top/
    make -j 3 signoff                                      # both levels from scratch, sign-off and own measurements (outside CI)
    make measure                                         # own measurements on the final netlists
    make fingerprint                                     # machine, tools and the hash of every stage's output
    make handoff                                         # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, read back
    make picture-clock CLOCK_PICTURE_ODB=...             # SVG of a level's clock tree
    make unit-engine unit-tile                           # unit benches against the model
    make coverage                                        # line and branch coverage of the testbench's runs
    make bench-reload bench-engines                      # reload sweep, and the top at three and two engines
    make check-fourstate check-synth check-bad           # own measurement scripts
    signoff run signoff/dtf_top.toml --only lock,design,bench

`build/` may be a link to a cache folder. A stage reruns when the content of its
inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, event flow,
  timeline, resets and sizes.
- `doc/interface.rst`: ports, handshakes and registers.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what chip integration needs: outline, pins, clocks,
  supplies, port budgets, resets, scan, views and open items.
- `doc/verification.rst`: the benches, the testbench's runs, coverage and mutants.
- `runs/README.rst`: the run table and the records of each run.
