# STRUMA-DTF

STRUMA-DTF is the di-track vertex and resonance finder of a Level-1 track trigger
ASIC. It pairs the opposite-charge tracks of one time-multiplexed event (up to
24 of each charge), refits each pair to a common vertex with four fixed
closest-approach iterations, and reports the eight pairs of highest pT whose mass
and vertex radius lie inside programmable bounds. It runs at 962 MHz in ASAP7 and
is built as two levels: the refit tile `dtf_tile`, hardened once and placed eight
times, and the top `dtf_top` with three SRAMs, the event control, the merge and the
ports.

![Routed top with its eight tiles and three SRAMs (run r10)](runs/top_route.png)

The design is **not signed off**. Both levels have been taken through scan insertion,
clock trees, routing and GDS once (runs r9 and r10), and `signoff run` has been run on
both in both modes at every corner. The tile misses setup by 10 ps, and the top by
139 ps on the result port's `res_ready` paths; the clock trees are far over their
insertion budget; every other miss is listed below and in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 9bfed7e (specification, RTL freeze). A later
RTL change names its reason, a report, a review finding or a failing test, in its
commit message.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.0395 ns, slack >= 0 | tile -10.2 ps routed and extracted (run r9, -7.3 ps placed); top -138.9 ps routed (run r10, -12.0 ps placed) | runs/README.rst, runs/signoff/ |
| Hold at SS and FF | slack >= 0 | tile func met, shift -68.5 ps at SS on scan_in[1] (sign-off, r9); top in runs/signoff/ | signoff run |
| Throughput at full load | at most 432 cycles an event | 416 cycles (3.7% margin) | testbench `test=workload` |
| Cells, tile | about 26,000 (limit 52,000) | 57,215 synthesized at `N_ENGINES` = 1, inside the size check's 78,000 but 10% over the limit's figure | run r6 |
| Cells, top's own logic | about 16,000 (limit 32,000) | 10,641 synthesized | run r5 |
| Idle power | at most 15% of full load | 0.9% in one tile (estimate: synthesized netlist, no parasitics, no clock tree) | scripts/power_ratio.tcl |
| Quarter-load power | at most 40% of full load | not measured at the top (judged only there) | |
| Gated flip-flops | at least 92% | 99.5% of all flip-flops (50,824 in the eight tiles), synthesized netlists of runs r3 and r5 | `make check-synth`; not yet on the final netlist |
| Insertion delay and skew | at most 595 ps and 100 ps | tile alone 337 to 474 ps (r9 tree); flat, trial inputs: 1,070 ps and 214 ps (missed); not run on r9/r10 netlists | `make measure` |
| SLVT cells | at most 25% | 0% of 447,854 cells, synthesized netlists of runs r3 and r5 | `make check-synth` |
| Static IR drop | 1.5% per level | not measured | |
| Layers | tile M5, top M7 | tile pins and straps on M5, top straps on M6 and M7 | floorplan check |

Figures come from the commit that adds them and the run named in runs/.

## What is closed and what is open

Closed: the specification with its arithmetic, event flow, interface and register
map; the reference model; the full-size RTL (one engine per tile); the testbench
(ten runs, every result word checked against the model, bench passes at both
levels; line and branch coverage of 98.8% or more at both levels; mutants pass their bars); constraints by level and mode; synthesis, floorplan, power grid and
placement scripts for both levels; the floorplan and scan check and its bad input.

Open (whole sign-off runs of r9 and r10, verdict excerpts in `runs/signoff/`):

- `signoff/pending` still holds the rows written before the routed databases
  existed; many now fail only because their item passes ("remove the row") and
  the rest need their figures and causes from `runs/signoff/`. Updating it is the
  next step.
- Setup: tile -10.2 ps (11 endpoints), top -138.9 ps on `res_ready` into the
  output FIFO (an RTL change after freeze: register it at the pin).
- scan_en is held at 0 by case analysis in the flow's SDC, so it was never
  buffered: 7,603 SE pins over the slew limit at the tile. The flow must leave
  scan_en free.
- Clock trees: tile 337 to 474 ps against its 250 ps; the designed top trunk
  (M6/M7, H-tree) is not built, the stock tree is used.
- Gate-level simulation fails on an RTL keeper-order assertion under random
  initial state (seed2) before reset.
- Tile mutants (76.7% and 65%, bars 85% and 70%); own measurements
  (`make measure`) were stopped on the final netlists for memory and ran only on
  trial inputs.
- r10 was built against r9's clock-tree views, not its routed views.
- The tile is about twice its 26,000-cell estimate and 10% over the 52,000 of
  the specification's limit (the size check allows 78,000).
- Mutants: the check passes its bars at the top; six mutants survive (two of
  them clock-gate enables, which no port shows, one equivalent, one not yet
  explained) and are listed in `doc/verification.rst`.
- Scan stitching, clock trees, routing, GDS, the tile's LEF and Liberty views,
  and every check that needs them (timing, power, IR drop, DRC, LVS).
- The project's own measurement scripts run on synthesized netlists and each
  fails on its bad input (`make check-bad`); they have no final netlist with
  parasitics to run on yet.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    bash .ci/run

Main targets:

    make synth-tile floorplan-tile pdn-tile place-tile   # tile, one database per stage in build/dtf_tile/
    make synth-top floorplan-top pdn-top place-top       # top, in build/dtf_top/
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
- `runs/README.rst`: the run table and the records of each run.
