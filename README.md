# Santolina-TSA

Santolina-TSA is the per-band timing and skew aligner of a coherent optical
hub DSP. Each of four subcarrier bands runs its own timing loop: a
frequency-domain Gardner detector measures the residual timing error of a
512-bin block, a PI loop filter turns it into a tracked delay, and a
linear-phase rotator applies that delay, plus a programmed X/Y skew, to the
block two blocks later. The block top `tsa_top` holds the band splitter
(a block buffer rebanked onto 16 `fakeram7_128x64`), the configuration unit
and four instances of the hardened band partition `tsa_band`. It is built in
ASAP7 for a 1.1 GHz core clock on the SRAM release that withdraws the 64x256
shape.

**Signed off at both levels on the run from an empty build of commit
d3b751b; release 1.0 is not tagged.** One `make signoff` from a clean
clone of d3b751b with an empty build folder (B26 and T18, 2 hours 39
minutes, `runs/release.rst`) gave SIGNOFF PASS at `tsa_band` (and
`signoff run --release` PASS) and HANDOFF PASS, and every own check
passed. The top's sign-off failed on one item only: the commit still
listed T16's slew miss as pending, and nothing failed under that row
(every crossing under 130 ps of slew). Commit 34b5984 empties the list
and changes nothing that a stage reads; on the same build at that commit
`signoff run` of the top gives SIGNOFF PASS (29 checks) and `signoff run
--release` SIGNOFF PASS (30 checks). A `make signoff` from an empty build
of 34b5984 is the step left before the tag v1.0.

![tsa_top routed](doc/images/tsa_top_final.png)

The routed top of run T15, drawn by the flow from its final layout: the
splitter column with its 16 SRAMs on the west edge and the four partitions
(run B24) as blocks, under the M6 and M7 straps of the grid.

## Status

Figures come from the run from an empty build of d3b751b (B26 and T18)
and the top's sign-off rerun on that build at 34b5984, which
`runs/signoff.csv` holds. The pictures, `doc/integration_figures.rst` and
the banking note still come from the earlier runs they name (B25, T15,
T14 and B24) and have not been made again from B26 and T18.

| Level | Run | Verdict |
|---|---|---|
| tsa_band | B26 (d3b751b, empty build) | SIGNOFF PASS, 28 checks; `signoff run --release` PASS, 29 checks |
| tsa_top | T18 on B26 (d3b751b, empty build) | SIGNOFF FAIL on the stale pending row alone (28 checks pass, every electrical item passes) |
| tsa_top | T18, sign-off rerun at 34b5984 | SIGNOFF PASS, 29 checks; `signoff run --release` PASS, 30 checks |
| hand-off | B26/T18 | HANDOFF PASS, 24 files with a manifest |
| own checks | B26 and T18 | 9 of 9 pass (flat timing: setup +15.5 ps at SS, hold +4.7 ps at FF) |

| Figure | tsa_band (B26) | tsa_top (T18) |
|---|---|---|
| setup, func SS | +14.0 ps | +129.3 ps |
| hold, func FF | +5.6 ps | +6.1 ps |
| setup, shift SS | +1,989.0 ps | +1,730.7 ps |
| worst data slew at SS (at most 320) | 295.9 ps | 190.4 ps; crossings 129.8 ps |
| clock slew at TT (at most 60) | 35.2 ps | 56.5 ps |
| IR drop | 0.181% (share 0.5%) | 1.571% (share 2.5%); sum 1.752% of 3% |
| power at TT, workload | 25.5 mW | 138.6 mW |
| die | 18,268 um² (at most 18,300), 53.5% | 92,924 um² (at most 93,000) |
| placed cells | 45,046 | 18,045 |
| coverage, mutants | 98.7%, 98.9%; 96.7%, 90% | 99.0%, 99.2%; 93.3%, 95% |
| bench | 68 cycles a block, latency 76 cycles (at most 88), loop 2 blocks | the same |

What closed in this pass: the 66 held response crossings keep a free M6
track on either side (commit d3b751b); T16's landing buffer input of
321.3 ps fell to 155.9 ps in T17 and the worst crossing input is 129.8 ps
in T18. signoff/pending is empty.

The tables below, from "RTL changes" on, still give the figures of the
runs they name.

### RTL changes after the freeze

The RTL was frozen at commit 4140b70. Each later change names its reason
in its commit message: 1a24012 (partition reset and read address
registered inside the partition, review P3 and P5), c882b03 (table write
registered, run B19's table queue path).

## Targets and measured results

Bench figures come from every CI run and from the gatesim runs of B24 and
T14. Layout figures come from the runs named in the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 1.1 GHz at SS, 0.63 V, 100 C | 909 ps in every SDC | |
| throughput | one block per polarization every 68 cycles | 68 cycles (bench_block_cycles) | bench on the RTL; gatesim on the final netlists of B24 and T14 |
| latency at zero delay | at most 88 cycles | 76 cycles (bench_latency_cycles) | bench on the RTL; gatesim on the final netlists of B24 and T14 |
| loop delay | error of block n used by block n+2 at the latest | 2 blocks (bench_loop_blocks) | bench on the RTL; gatesim on B24 and T14 |
| loop after a delay wrap | one skip or stuff per sample of drift | 1, 1, 2 and 2 flags for drifts of +1, -1, +2 and -2 samples (wrap_track) | bench |
| no 64x256 instance | none in any netlist | none in the synthesized, final and hand-off netlists of both levels | CI, B24, T14 |
| partition setup and hold slack | 0 at SS and FF after routing | setup +20.7 ps at SS, hold +1.2 ps at FF (B24); +14.0 ps and +5.6 ps (B25) | B24 and B25 sign-off |
| top setup and hold slack | 0 after routing | setup +133.1 ps at SS, hold +7.1 ps at FF, shift met (T14); +132.5 ps and +5.5 ps (T15) | T14 and T15 sign-off |
| flat setup and hold slack | 0 after routing | T14 with B24: setup +21.1 ps at SS, hold -0.4 ps at FF inside `u_band2` (FAIL); T15 with B25: setup +15.1 ps at SS, hold +4.7 ps at FF (PASS) | make check-flat-sta |
| slew | at most 320 ps (cells' limit, sign-off) | partition 302.5 ps (B24), 295.9 ps (B25); top 324 ps at one pin (T14, FAIL), 311.3 ps (T15) | sign-off |
| clock slew | at most 60 ps at TT (sign-off) | partition 32.4 ps, top 48.7 ps | B24, T14 sign-off |
| partition cells | about 27,000 (estimate) | 38,728 synthesized, 45,044 placed with taps and repair | B24 |
| SLVT share | at most 25% of cells | 5.5% of the partition's cells, 3.1% of the top's | B24, T14, make check-physical |
| partition utilization | 54% on the final layout (53% to 55%) | 53.5%, core 173.124 x 102.060 um, die 18,268 um² (at most 18,300) | B24 |
| outline | about twice as wide as tall, die at most 93,000 um² | die 428.598 x 216.810 um (1.98, 92,924 um²), channels 6.0 um | T14 |
| IR drop | 3% per rail (2.5% top, 0.5% partition) | top 1.571%, partition 0.181%, sum 1.752% | T14 and B24 sign-off, make check-ir-sum |
| power | | 138.5 mW for the block, 25.5 mW per partition | T14, B24 |
| SRAM macros | 24 in the 64x256 plan | 48 (16 at the top, 8 per partition) | |

The partition is larger than the plan's estimate of 27,000 cells, so its
core was sized from the routed cell area of run B11 at 54% (plan,
Floorplan). Four macro arrangements were judged at global route before
one routed (runs B12 to B17 in `runs/band_backend.rst`).

![tsa_band routed](doc/images/tsa_band_final.png)

The routed partition of run B25: band buffer SRAM pairs in the west
corners and table pairs in the east corners, each pair facing a logic
channel.

## Using the repository

The tools are the ones installed on the machine: Yosys, OpenROAD, OpenSTA,
Verilator, Icarus, KLayout and the OpenROAD flow scripts' ASAP7 platform in
`$FLOW_HOME`. The project's sign-off is the installed `signoff` command,
which the project needs and does not contain. `build/` holds all output and
is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI runs, logs in `build/ci/` |
| `make platform` | the run-time ASAP7 platform without the 64x256 shape |
| `make band` | tsa_band to GDS (stages band-synth to band-route, band-eco and band-finish) |
| `make top` | tsa_top to GDS on the final partition's views (`ABSTRACT_SOURCE=place` or `cts` builds it on earlier partition views) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the technology setup script in `build/handoff/`, with a manifest (`HANDOFF_RUN=name`) and a check that the partition views are those the top was built on |
| `make signoff` | both levels to GDS, hand-off views, `signoff run` of tsa_band beside the top's build and then of tsa_top, then the project's own checks |
| `make signoff-checks` | the project's own checks on the built layouts (`CHECK_STAGE=place` for placed ones) |
| `make signoff-selftest` | each own check on its bad input in `tests/cases/` |
| `signoff run signoff/tsa_top.toml --only lock,design,bench` | the bench on the RTL |

A stage reruns only when the content of its inputs or its settings
changes, so an old build folder is reused safely.

## What CI runs

`.ci/run` installs the Debian packages it uses and calls `make ci`, which
runs, each with its own log:

- `signoff run` of lock, design, bench, coverage and mutants at `tsa_top`,
  and of lock, design and bench at `tsa_band` (tested where it stands in the
  top's bench);
- the technology setup and the 64x256 check with its self-test on a bad
  netlist (`tests/cases/netlist_64x256.v`);
- `tsa_band` through placement, with the flow's own checks on the globally
  placed database (unconstrained endpoints, constraints that match nothing,
  illegal macros, unconnected supplies) in both modes;
- the floorplan and scan target check on the placed partition and top
  (`scripts/check_floorplan.tcl`), with its self-test on a damaged copy made
  by `tests/cases/floorplan_bad.tcl`;
- `signoff run --early` on the placed database of both levels;
- `tsa_top` through placement on the partition's views;
- the self-tests of the project's own sign-off checks, the four-state reset
  simulation of the RTL, and the physical checks on the placed layouts.

Routing, GDS and the full sign-off take longer than CI allows, so they run
by `make signoff` outside CI.

## Project's own checks

The `signoff` command is the project's sign-off. The scripts below cover
what it does not measure. Each prints one PASS or FAIL line, fails when it
cannot run, and is seen to fail on its bad input in `tests/cases/` by
`make signoff-selftest`.

| Check | Script | Bad input |
|---|---|---|
| scan shift through every chain (4 per partition, 8 at the top), length and polarity traced from the netlist | `scripts/scan_shift_sim.sh` | `scan_shift_bad.v` |
| four-state reset: no control output unknown after reset, traffic before the tables are loaded (R4, R5) | `scripts/reset_x_sim.sh` | `reset_x_clock_gate.sv` |
| no 64x256 instance in any netlist, hand-off netlists included | `scripts/check_no_64x256.sh` | `netlist_64x256.v` |
| flat timing across the hierarchy, both modes, SS and FF, each copy's SPEF | `scripts/flat_sta.tcl` | `flat_sta_*.v`, `.spef`, `.sdc` |
| SLVT share, utilization (R11), outline, pin sides, channels and M7 reservation (R12) | `scripts/check_physical.tcl` | `physical_bad.tcl` |
| top IR drop from the bumps plus the partition's drop (R10) | `scripts/check_ir_sum.py` | `ir_*_report.json` |

On the layouts of B24 and T14 (`make signoff-checks` in the run from an
empty build of commit 2b75635):

| Check | Result |
|---|---|
| scan shift, partition | PASS, 4 chains, 5,552 flops, each with its length and polarity |
| scan shift, top | PASS, 8 chains, 24,352 flops through all four partitions |
| four-state reset, RTL and both synthesized netlists | PASS, 3,774 cycles, no control output unknown after reset |
| 64x256 | PASS, none in 6 netlists (synthesized, final and hand-off of both levels) |
| physical | PASS: partition 53.5% (53% to 55%), SLVT 5.5% of cells; top SLVT 3.1%, outline, pin sides, channels 6.0 um, M7 one track in three free |
| mutant proofs | PROVED for partition mutant 106 and top mutant 11 (`scripts/mutant_equiv.py`, on the RTL); partition survivors 6 and 93 proved after the run (commit 69059b3, 72 facts and cases in 128 s), with reset only at the start |
| flat timing | FAIL at FF in both modes: hold -0.4 ps at `u_band2/u_tables.g_table[3].u_sram.u_macro/addr_in[4]`; PASS at SS (setup +21.1 ps, hold +21.3 ps) |
| IR sum | PASS, 1.752% (top 1.571%, partition 0.181%, at most 3%) |

Flat timing reads each mode's SDC unchanged. OpenSTA drops the rising
edge of an ICG whose SE pin is held at 1 (the kit's Liberty gives the
arc a condition that the constant makes always true), so the script reads
copies of the sequential Liberty files without that one condition, as
sign-off's own timer does, and counts register clock pins that no clock
reaches (none in all four runs).

## Open items and known weaknesses

- Release 1.0 is not tagged: the top's PASS stands on a sign-off rerun
  at 34b5984 on the build of d3b751b, not on one `make signoff` from an
  empty build of the tagged commit.
- The pictures, the integration figures and the banking note name T14,
  T15, B24 and B25, not B26 and T18.
- The margins are thin: T15's worst slew is 311.3 ps of 320, at the
  input of a landing buffer at the end of a held crossing, and flat hold
  at FF is +0.2 ps with B24 and +4.7 ps with B25. Flat timing reads a
  partition's hold 1.2 to 1.6 ps worse than the partition alone.
- The routed branch to the partition clock pins does not keep the tree
  stage's estimate: 41 to 46 ps faster in T13 and T15, 11 to 16 ps slower
  in T14. The final budget report of T15 puts cfg into `u_band1` (378.6
  of 360 ps) and reply into `u_band0` (207.2 of 200 ps) over their
  partition budgets on its reference; flat setup passes.
- Six pins on the top's held crossings (partition feed and configuration
  inputs and `band0_y` outputs) are over 320 ps of slew in the flow's own
  report (up to 356 ps at `u_band1/feed_y[48]`). Sign-off does not judge
  those pins against that limit, and the partition budgets include their
  delay.
- `signoff run --release` of the top has not passed on a run from an
  empty build: T13's failed its record check only (its clone's
  runs/signoff.csv was reset while it ran), and T14's sign-off failed.
- The top's hand-off Liberty has min_clock_tree_path above
  max_clock_tree_path at every corner (the partition's views have them the
  right way round); the cause was not traced.
- The top's VSS M9 straps leave a 16.2 um gap (x 61.28 to 77.48 um) where
  the dense straps over the splitter meet the sparse ones; IR passes.
- The hand-off manifest of a run from an empty build names its commit as
  having local changes (the runs/signoff.csv that `--record` wrote).
- The ECO's route with the kept wires did not converge on T11 and B18.
- In the partition's mutant draw survivor 106 and in the top's survivor
  11 are proved equivalent (11 under an invariant that is itself argued,
  not proved). Survivors 6 and 93 are proved for sequences with one reset
  at the start, with facts of the band buffer and the phase generator; the
  top's 23 and 106 remain equivalent by reasoning only
  (runs/mutant_survivors.rst).
  Sign-off does not read the proofs, so its figures are unchanged.
- Copies of the synchronizer's third stage now stand in each partition
  (its registered reset), fed from the top's third stage across the
  partitions; each copy is a timed data path of one cycle.
- Detailed routes of the partition take about 18 GB each, and one was
  killed by the kernel when three ran side by side (B7).
- The scan shift simulation uses own flip-flop and clock gate models
  written from the Liberty functions, because the kit's models pass data
  through two flops in one edge behind a clock tree in zero-delay
  simulation. Capture mode is not simulated.
- The phase table's quadrants 1 and 2 cannot be reached, because
  |tau (k - 64)| stays below 2^23; their fold logic is covered only by the
  table tests.
- The locked planned sizes (54,000 cells for the partition, 30,000 for the
  top) are twice the requirements' estimates of 27,000 and 15,000.
- The top's localparam COEF_WIDTH, which IDENT reports, must equal the
  partition's default by hand, since the partitions take no override.
- The band table queue cannot overflow under the feed rules, so
  STATUS.table_lost is not reached from the ports.
- The SRAM views that sign-off reads are run-time copies without their own
  power tables (`scripts/strip_liberty_power.py`), so that the
  specification's 1.6 mW per macro is counted once for IR.
