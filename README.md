# STRUMA-DTF

STRUMA-DTF is the di-track vertex and resonance finder of a Level-1 track trigger
ASIC. It pairs the opposite-charge tracks of one time-multiplexed event (up to
24 of each charge), refits each pair to a common vertex with four fixed
closest-approach iterations, and reports the eight pairs of highest pT whose mass
and vertex radius lie inside programmable bounds. It runs at 962 MHz in ASAP7 and
is built as two levels: the refit tile `dtf_tile`, hardened once and placed eight
times, and the top `dtf_top` with three SRAMs, the event control, the merge and the
ports.

![Routed top with its eight tiles and three SRAMs (run r21)](runs/top_route.png)

The design is **signed off** at both levels as release 1.0.1. Run r21 built both
levels from RTL to GDS twice, from two clean checkouts of commit 40ce03e (RTL of
commit 2d60b8e, as in release 1.0): once with `make -j 3 signoff THREADS=8
SIGNOFF_JOBS=5`, and once at 4 threads with the C library's SSE2 math routines
(`GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA`). The two builds wrote the same
databases, netlists and views byte for byte at every stage of both levels
(`make fingerprint`, `runs/r21_repeatable_release.rst`). The verdicts:

- `dtf_tile`: **SIGNOFF PASS**, 29 checks passed in the release run (on build
  A's databases, with the lock compared). Build B's `make -j 3 signoff`:
  SIGNOFF PASS, 28 passed, record 17 of 17. Setup +2.5 ps at SS, hold +14.0 ps
  at FF, port skew 22.9 ps, clock slew 51.5 ps at TT, static drop 0.24%,
  control mutants 70%.
- `dtf_top`: **SIGNOFF PASS**, 30 checks passed in the release run (on build
  A's databases, with the lock compared, record 22 of 22). Build B's `make -j 3 signoff`: SIGNOFF PASS, 29 passed,
  record 22 of 22. Setup +17.5 ps at SS, hold +10.4 ps at FF, port skew
  18.7 ps, clock slew 34.1 ps at TT, static drop 0.66% on VDD and 0.87% on VSS,
  DRC clean.

Build B's `make -j 3 signoff` exited 0, with `make measure` 28 of 28 and its
fingerprint equal to build A's. Its record check is the independent one: B's
databases were judged against the figures recorded from A (commit 8846a12).
Build A's own `make signoff` read SIGNOFF PASS at both levels and 28 of 28
measurements, but failed its last step on a fault of the fingerprint script
(corrected in 4c6620a), and its top's record check read figures that had been
recorded from A's own databases minutes earlier. Verdict excerpts are in
`runs/signoff/` (`*_r21.txt`, `*_r21_b.txt`, `*_r21_release.txt`), the
recorded figures in `runs/signoff.csv`, the measurements in
`runs/measure_r21.txt`, the fingerprint in `runs/fingerprint_r21.txt` and the
record in `runs/r21_repeatable_release.rst`. `signoff/pending` is empty.

Release 1.0 (run r18) did not rebuild to its figures on another machine: a
clean rebuild of commit c4016a8 on an Intel Xeon read SIGNOFF PASS at the tile
but SIGNOFF FAIL at the top, on its record alone (wire length 235,730 um
against the recorded 247,966). Run r19 (`runs/r19_repeat.rst`) found no stage that
depends on the machine, the thread count or the math routines, and two that
changed from one run to the next. The floorplan removed the clock gates' tie cells in an
order that followed memory addresses, which set the database order of every
later cell and net, and mirroring in the placement session flipped two
inverters differently from one run to the next. Any such difference changes the
detailed route and everything after it, and r18's two builds on one machine
had agreed by chance. Commits 79536d1 and 40ce03e remove both causes, and
`make signoff` now writes the processor, tools, settings and the hash of every
stage's output to `build/signoff/fingerprint.txt`, so that a rebuild anywhere
can be compared stage by stage.

RTL freeze: the RTL of release 1.0.1 is the RTL frozen at commit 9bfed7e
(specification, RTL freeze), with two later changes to the assertions only
(commits a25cd68 and 2d60b8e, which arm them after a full-length reset). The
synthesized flip-flops are unchanged.

## Targets and results

Every figure is from run r21 (design and flow of commit 40ce03e, build A; build B wrote the same databases).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.0395 ns, slack >= 0 | tile +2.5 ps; top +17.5 ps | sign-off |
| Hold at SS, TT and FF | slack >= 0 | tile +14.0 ps (FF); top +10.4 ps (FF) | sign-off |
| Throughput at full load | at most 432 cycles an event | 416 cycles (3.7% margin) | testbench `test=workload`, sign-off goals |
| Cells, tile | about 26,000 (limit 52,000) | 56,781 synthesized, inside the size check's 78,000 but 9% over the limit's figure | sign-off size |
| Cells, top's own logic | about 16,000 (limit 32,000) | 10,722 synthesized (10,008 logic cells) | sign-off size |
| Idle and quarter-load power | at most 15% and 40% of full load | idle 2.1%, quarter 28.6% of 186.9 mW full load (standard cells, both levels, SPEF annotated, TT) | `make measure` |
| Gated flip-flops | at least 92% | tile 99.8%, whole block 99.6% | `make measure` |
| Insertion delay and skew, flat | at most 595 ps and 100 ps | 554.1 ps and 54.5 ps at SS, 446.2 and 53.8 ps at TT, 386.5 and 54.8 ps at FF | `make measure` |
| Flat timing, both netlists | slack >= 0 | setup +2.5 ps, hold +23.3 ps at SS; setup +176.0 ps, hold +16.9 ps at TT; setup +264.7 ps, hold +10.4 ps at FF | `make measure` |
| SLVT cells | at most 25% | tile 1.7%, whole block 1.7% | `make measure` |
| Utilization of the tile | about 58% placed | 57.7% at the floorplan, 64.5% routed without fill | floorplan check; `make measure` |
| Scan shift through every chain | 18 chains | 18 of 18 shift on the final netlists | `make measure` |
| Static IR drop | 1.5% per level | tile 0.24% (VDD) and 0.22% (VSS); top 0.66% (VDD, `u_tile1`) and 0.87% (VSS, `u_sram_res`) | sign-off |
| DRC | clean | tile and top clean | sign-off |
| Coverage | 90% of lines and branches | top 99.5% / 98.9%, tile 99.6% / 98.9% | sign-off |
| Mutants | 85% of all, 70% of control | top 93.3% and 80%; tile 90% and 70% | sign-off |
| Outline | 14,500 um2 tile, 151,800 um2 top | 14,484 and 147,494 um2 | sign-off goals |
| Layers | tile M5, top M7 | tile pins and straps on M5, top straps on M6 and M7 (0.288 um at 1.35 um) | floorplan check |

### Power by workload

Standard-cell power of both levels at TT from the final netlists of r21 with
their SPEF, activity from the testbench's SAIF (every cell pin annotated), SRAMs
at the specification's fixed figures (`make measure`, run r21):

| Workload | One tile (mW) | Eight tiles (mW) | Top's own cells (mW) | Standard cells (mW) | SRAMs (mW) | Share of full load |
|---|---|---|---|---|---|---|
| Idle | 0.290 | 2.321 | 1.632 | 3.953 | 11.0 | 2.1% (limit 15%) |
| Quarter load | 6.347 | 50.773 | 2.678 | 53.451 | 11.0 | 28.6% (limit 40%) |
| Full load | 22.950 | 183.599 | 3.347 | 186.946 | 11.0 | 100% |

## What is closed and what is open

Closed: the specification, reference model, RTL of release 1.0.1 and testbench
(twelve runs at the top, four for the tile); constraints by level and mode, with
implementation SDCs that leave scan_en free; scan insertion and stitching; both
levels placed, clock trees of the flow's own design (`flow/cts_tile.tcl`,
`flow/cts_top.tcl`), routed, repaired in rounds by a scripted ECO stage on the
routed database, filled and streamed to GDS by `make`; a flow whose databases
repeat from one run to the next at 8 and 4 threads and with either of the C
library's math routines (run r21); the sign-off of both levels (SIGNOFF PASS,
release runs); views of both levels by `make handoff` from build A, each read
back by the tool that consumes it (17 of 17 at each level); the project's own measurements (`make measure`, 28 of 28), each
seen to fail on a bad input (`make check-bad`, `make check-bad-measure`,
`make check-bad-handoff`); the integration notes and the power table.

Open, none of them a sign-off miss:

- The repeat is shown on one AMD machine only. The Intel machine on which
  release 1.0 parted from its record was not available; that a rebuild there
  repeats r21 rests on the cause found and removed in r19, not on a run there.
  Every record names the machine it was built on (`build/signoff/fingerprint.txt`).
- Setup margin at SS is small: +2.5 ps in the tile, +17.5 ps at the top.
- The tile is about twice its 26,000-cell estimate and 9% over the 52,000 of
  the specification's limit (the size check allows 78,000). Release 1.1, below,
  works on it.
- The SRAM views are typical only, so SRAM timing at SS and FF, their power
  and their share of the drop are estimates (integration notes, Estimates).
- Weaknesses of the tests are listed in the verification document (Known
  weaknesses).

The `signoff` command is the project's sign-off; only SIGNOFF PASS is signed off.

## Release 1.0.1

Release 1.0.1 is the design, flow and sign-off configuration of commit 40ce03e
with the figures recorded from run r21 (commit 8846a12) and the corrected
fingerprint script (commit 4c6620a): the RTL of release 1.0 (commit 2d60b8e) and
the flow of release 1.0 with the two corrections of run r19. Both levels are
**signed off**: `signoff run --release` reads SIGNOFF PASS for `dtf_tile` (29
passed) and `dtf_top` (30 passed) on the databases of run r21, and build B's
`make -j 3 signoff` from a clean checkout read SIGNOFF PASS at both levels with
its record compared and every step's exit code 0.
Release 1.0 (commit 14d0aa9, run r18) is replaced by it, because it did not
rebuild to its recorded figures on another machine.

## Release 1.1 (in progress)

Release 1.1 recovers area in the refit tile without changing the function.
Run r20 (`runs/r20_tile_area.rst`) breaks the release 1.0 tile down: the 22
multipliers that one pair every four cycles needs take 25,626 of its 56,781
cells. Two changes of the engine were specified, reviewed (design review
R13 to R19) and written as RTL: a track store in the pair former, so that the
pair FIFO, seed and ring carry a 7-bit pair tag instead of both tracks, and
pair tables that give sine and cosine of one angle from one table, with the
seed reading the finish's table. The tile then synthesizes to 53,284 cells and
5,897 flip-flops (56,781 and 7,539 in release 1.0), the locked testbench passes
at both levels, and the tile's mutants stay at 90% and 70% of control.

The RTL of release 1.1 is frozen at commit 23ef6ee, and commit 4ace90f sets
the outlines that the specification derives from it (Sizes and outlines): a
tile die of 131.922 x 99.360 um (13,108 um2, 58.1% at the floorplan) and a top
die of 604.746 x 223.290 um (135,034 um2), each a `die_area_um2` goal under
the locked ceilings. Run r22 lays both levels out from a clean checkout.
Until it is signed off, release 1.0.1 (commit 40ce03e) remains the signed-off
design. Rebuild it with `git checkout 40ce03e && make -j 3 signoff`; its
recorded figures are those of commit 8846a12.

The specification's estimate of 26,000 cells for the tile stays open in
`signoff/pending`: after three attempts (run r20's mapping trials, the track
store with pair tags, the pair tables) the tile is 53,284 cells, and at one
pair every four cycles one engine needs 22 multipliers (about 25,000 cells)
and five pair tables (about 5,000). It is also 2.5% over the figure of the
specification's 52,000-cell limit, inside the size check's 78,000.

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
