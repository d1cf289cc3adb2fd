# STRUMA-DTF

STRUMA-DTF is the di-track vertex and resonance finder of a Level-1 track trigger
ASIC. It pairs the opposite-charge tracks of one time-multiplexed event (up to
24 of each charge), refits each pair to a common vertex with four fixed
closest-approach iterations, and reports the eight pairs of highest pT whose mass
and vertex radius lie inside programmable bounds. It runs at 962 MHz in ASAP7 and
is built as two levels: the refit tile `dtf_tile`, hardened once and placed eight
times, and the top `dtf_top` with three SRAMs, the event control, the merge and the
ports.

![Routed top with its eight tiles and three SRAMs (run r16)](runs/top_route.png)

The design is **not signed off**. Both levels are built from RTL to GDS by
`make`, with clock trees of the flow's own design (run r14 of the tile, runs r15
and r16 of the top, RTL of commit 2d60b8e), and `signoff run` has been run whole on both,
in both modes at every corner:

- `dtf_tile` (r14): **SIGNOFF OPEN**, 27 checks passed. Open: the control
  mutants (65%, bar 70%). Setup +0.6 ps and hold +13.2 ps at SS, clock tree
  211 to 241 ps inside the tile, port skew 22.7 ps, clock slew 51.8 ps at TT.
- `dtf_top` (r16): **SIGNOFF OPEN**, 26 checks passed (DRC, LVS, equivalence,
  gate-level simulation, mutants and coverage among them). Open: the static drop
  at the tiles and SRAMs, data slew on the merge's keeper, and the levels check,
  which follows the tile's open run. Setup +6.5 ps at SS and hold +11.6 ps at FF,
  port skew 14.9 ps, clock slew 38.2 ps at TT.

Every miss is in `signoff/pending` with its figure and cause. Verdict excerpts are
in `runs/signoff/`, the recorded figures in `runs/signoff.csv`, and the records of
the runs in `runs/`.

RTL freeze: the RTL is frozen at commit 9bfed7e (specification, RTL freeze).
Since then two changes touch only the assertions: commit a25cd68 holds them off
until their reset has acted, and commit 2d60b8e arms them only after a reset of
the specification's minimum length (16 cycles), so that gate-level simulation
from random starts passes. The synthesized flip-flops are unchanged.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.0395 ns, slack >= 0 | tile +0.6 ps (r14); top +6.5 ps (r16; r15: +6.6 ps) | sign-off |
| Hold at SS, TT and FF | slack >= 0 | tile +13.2 ps (r14); top +11.6 ps at FF (r16), with `res_ready` into the output FIFO met (r11: -25.2 ps) | sign-off |
| Throughput at full load | at most 432 cycles an event | 416 cycles (3.7% margin) | testbench `test=workload` |
| Cells, tile | about 26,000 (limit 52,000) | 56,781 synthesized, inside the size check's 78,000 but 9% over the limit's figure | sign-off size, r14 |
| Cells, top's own logic | about 16,000 (limit 32,000) | 10,722 synthesized (10,008 logic cells) | sign-off size, r16 |
| Idle and quarter-load power | at most 15% and 40% of full load | idle 2.1%, quarter 28.6% of 187.0 mW full load (standard cells, both levels, SPEF annotated, TT) | `make measure`, r14 and r15 |
| Gated flip-flops | at least 92% | tile 99.8%, whole block 99.6% | `make measure`, r14 and r16 |
| Insertion delay and skew, flat | at most 595 ps and 100 ps | 545.9 ps and 51.9 ps at SS, 439.1 and 50.1 ps at TT, 380.2 and 50.7 ps at FF | `make measure`, r14 and r16 |
| Flat timing, both netlists | slack >= 0 | setup +0.6 ps, hold +30.8 ps at SS; setup +194.5 ps, hold +19.9 ps at TT; setup +256.2 ps, hold +11.7 ps at FF | `make measure`, r14 and r16 |
| SLVT cells | at most 25% | tile 1.6%, whole block 1.7% | `make measure`, r14 and r16 |
| Utilization of the tile | about 58% placed | 57.7% at the floorplan, 64.5% routed without fill | floorplan check; `make measure`, r14 |
| Scan shift through every chain | 18 chains | 18 of 18 shift on the final netlists | `make measure`, r14 and r16 |
| Static IR drop | 1.5% per level | tile met (r14); top 4.50% on VDD at the tiles and 4.98% on VSS at the SRAMs (r15 and r16) | sign-off |
| Coverage | 90% of lines and branches | top 99.5% / 98.9%, tile 99.6% / 98.9% | sign-off, r14 and r16 |
| Mutants | 85% of all, 70% of control | top 93.3% and 80%; tile 90% and 65% | sign-off, r14 and r16 |
| Outline | 14,500 um2 tile, 151,800 um2 top | 14,484 and 147,494 um2 | sign-off goals |
| Layers | tile M5, top M7 | tile pins and straps on M5, top straps on M6 and M7 | floorplan check |

Figures come from the runs named in `runs/README.rst` at the commit that adds them.

### Power by workload

Standard-cell power of both levels at TT from the final netlists of r14 and r15
with their SPEF, activity from the testbench's SAIF (every cell pin annotated),
SRAMs at the specification's fixed figures (`make measure`, commit of this
release):

| Workload | One tile (mW) | Eight tiles (mW) | Top's own cells (mW) | Standard cells (mW) | SRAMs (mW) | Share of full load |
|---|---|---|---|---|---|---|
| Idle | 0.290 | 2.319 | 1.670 | 3.989 | 11.0 | 2.1% (limit 15%) |
| Quarter load | 6.347 | 50.775 | 2.693 | 53.468 | 11.0 | 28.6% (limit 40%) |
| Full load | 22.952 | 183.613 | 3.366 | 186.978 | 11.0 | 100% |

## What is closed and what is open

Closed: the specification, reference model, RTL (frozen) and testbench (twelve
runs at the top, three for the tile); constraints by level and mode, with
implementation SDCs that leave scan_en free; scan insertion and stitching; both
levels placed, clock trees of the flow's own design (`flow/cts_tile.tcl`,
`flow/cts_top.tcl`), routed, repaired in rounds by a scripted ECO stage on the
routed database, filled and streamed to GDS by `make`; views of both levels by
`make handoff`, each read back by the tool that consumes it; whole sign-off runs
at both levels; the project's own measurements (`make measure`), each seen to
fail on a bad input (`make check-bad`, `make check-bad-measure`,
`make check-bad-handoff`).

Open, each in `signoff/pending`:

- Top power grid: static drop 4.50% on VDD at the tiles and 4.98% on VSS at the
  SRAMs (r15), against 1.5% a level. Halving the top's strap pitches lowered the
  SRAMs' drop from 5.90%, but the tiles now read about 4.3% on both nets; the
  cause is not yet analysed.
- Top data slew: the selects of the merge's keeper drive about 50 AO22 and
  AO222 inputs across the keeper from one buffer, and the ECO's slew repair does
  not split them (12 pins at SS in r15, 30 after the ECO of r16, up to 402 ps
  against 320 ps). A fanout limit in the ECO cost 213 ps of setup and was dropped.
- Tile control mutants at 65% (bar 70%): every survivor is power only, needs a
  stimulus that the tile's interface excludes, or is equivalent (verification
  document, Mutants); `make unit-tile` catches the power-only ones from inside.
- The top's levels check follows the tile's OPEN verdict.
- The tile is about twice its 26,000-cell estimate and 9% over the 52,000 of
  the specification's limit (the size check allows 78,000).
- Not run yet: `make signoff` from a clean checkout, and `signoff run --release`
  on the top. The tile's release run reads SIGNOFF FAIL on the control mutants
  alone (28 checks passed).

The `signoff` command is the project's sign-off; only SIGNOFF PASS is signed off.

## Release 1.0

Release 1.0 is commit ba4e0c1: the RTL of commit 2d60b8e, the flow that builds both
levels to GDS with designed clock trees (runs r14 of the tile and r16 of the
top), the hand-off views (`make handoff`), the integration notes, the power
table and the sign-off records. It is **not signed off**: the tile's run is
OPEN on its control mutants, the top's on static drop, data slew on the merge's
keeper and the levels check (`signoff/pending`). The tile's release run reads
SIGNOFF FAIL on the control mutants alone; the top's release run and a
`make signoff` from a clean checkout have not been run.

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
    make handoff                                         # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, read back
    make picture-clock CLOCK_PICTURE_ODB=...             # SVG of a level's clock tree
    make unit-engine unit-tile                           # unit benches against the model
    make coverage                                        # line and branch coverage of the testbench's runs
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
