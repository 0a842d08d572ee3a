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

## Releases

| Release | Commit | Runs | Verdicts | Date |
|---|---|---|---|---|
| 1.0 | ef10198 | B27 and T19, one `make signoff` from an empty build folder (3 h 44 min, `runs/release.rst`) | SIGNOFF PASS at `tsa_band` (28 checks) and `tsa_top` (29); `signoff run --release` PASS at both (29, 30); HANDOFF PASS; own checks 9 of 9 | 2026-12-22 |
| 1.1 | be53eff | B33 and T28, one `make signoff` from an empty build folder (4 h 56 min, `runs/release.rst`) | SIGNOFF PASS at `tsa_band` (28 checks) and `tsa_top` (29); `signoff run --release` PASS at both (29, 30); HANDOFF PASS; own checks 10 of 10 | 2026-12-24 |

The release record of 1.0 names a tag v1.0 on ef10198. That tag was made
in the working copy of the release run and is not in this repository, so
the commit alone identifies the release.

Release 1.0 was signed off under the limits then locked. The limits now
locked also hold every pin to 320 ps of slew, ports and partition pins
included, and on the databases of release 1.0 the top's electrical check
fails on eleven pins under them (up to 403.9 ps, `runs/top_backend.rst`).
Release 1.1 passes that check (T28: worst 260.4 ps) and carries the mend
of wrap flags that meet.

![tsa_top routed](doc/images/tsa_top_final.png)

The routed top of run T28 drawn from its final database: the splitter
column on the west edge with its 16 SRAMs and its logic coloured by unit,
the four partitions with their 6 um channels, and the crossing buffers in
red at the west edges of the partitions and in the channel between the
partition columns.

## Changes since release 1.0

Every change below is in release 1.1 and went through its run from an
empty build folder, B33 and T28, except the one the table says was taken
out again.

| Change | Commits | Run | Result |
|---|---|---|---|
| slew limit of 320 ps in every mode's SDC, as the locked limits ask | 0ed270a | T24, T26 | the sdc check passes |
| each top crossing held between a BUFx12f and a BUFx4 in the channel (feeds, responses) or its port (outputs); feeds and responses spread over the middle of their row in pin order; the west partitions' output ports in the middle of the east edge, each crossing level with its port | d511b06 | T24 on B27's views, T26 (`runs/top_backend.rst`) | T26: worst slew 270.7 ps, at a landing buffer; output ports 200.9 ps; partition pins 155.8 ps (T19: 403.9 ps), at SS |
| partition output registers held between the east table pairs, tried and taken out again | 9d4c258 and df5266c, reverted by c35e38c and 713cb19 | B28, B29 (`runs/band_backend.rst`) | outputs +82.2 ps at SS (B27 +64.4 ps), but the reply path from the west pins into the same registers -47.3 ps after the ECO; the registers keep release 1.0's place |
| top hand-off Liberty with the partitions' own trees in its clock tree paths, and every signal pin with max_transition and max_capacitance | e084b5e, 7dcb20b | hand-off of B31/T26 (`doc/integration_figures.rst`) | top max_clock_tree_path 475.8 ps at SS (153.5 ps in release 1.0), min 305.4 ps |
| hand-off SDCs that stand alone, one for each mode and corner, with each budget referred to a register clock pin | 380647b | hand-off of B31/T26 | `make handoff-check` PASS: 12 sessions of plain OpenSTA on the hand-off alone give every port path's slack within 0.5 ps of sign-off (0.000 ps) |
| a second wrap flag of the same kind waits for the next block that leaves the band, so every wrap leaves as one flag; wrap_meet tests at the top and at the partition's ports | 5a0cc06 | bench; B31 and T26 | both tests fail on the buffer of release 1.0 and pass; gatesim passes on both final netlists |
| the specification's ERROR field, writes to read-only registers, the eight-word gap rule, rst_n pulses between edges, clock stops and the cycles in which the tables are read | fe4809b | | documents only |
| final pictures drawn as floorplans; mutant proofs end on one PASS or FAIL line and leave out the RTL's own clocked assertions | 8931575, 889d0d1, a54ab2f | B31, T26 | |
| clock tree rules: a tree buffer more than 40 um from its driver moves to the nearest buffer of the same level within 40 um, and a register on a branch net moves to the nearest leaf of its tree | dde1d83 | B32, B33 (`runs/band_backend.rst`) | clock slew at TT 32.3 ps in B32 and 35.1 ps in B33 (B31 84.8 ps), port register skew at SS 27.7 ps and 36.7 ps (B31 46.2 ps); signoff/pending emptied (cd4ad98) |
| hand-off SDC guard looks for a `source` command, not the word, which a register name of the top holds | 1703108 | T27, T28 | HANDOFF PASS |
| the ECO on the routed database skips pin swaps, counts a pin's new net as a change, and passes an unchanged database on as the routed file itself | c577280, 07200d3 | a copy of T27's routed database (`runs/top_backend.rst`) | routing, lvs and parasitics pass on the copy (`signoff run --only`); in T28 the top's ECO found nothing to mend and passed the routed database on; B33's ECO added 1 slew buffer and 2 hold buffers and routed every net again from its guides |

## Changes since release 1.1

These change the bench only. The RTL, the scripts and the figures of
release 1.1 are unchanged.

| Change | Run | Result |
|---|---|---|
| bench run wrap_enable, chained after spacing (`+test=spacing,wrap_enable`): the loop wraps at nearly every update with pair spacings of 64, 100, 48 and 127, loop_enable goes to 0 for one to three slots in each band, and ERROR of every band is read in every slot, so that the first update after the loop is enabled again shows that loop_enable at 0 set the wrap count to zero (Santolina-TSA interface, Loop filter) | bench on the RTL (`signoff run --only lock,design,bench,coverage,mutants` at both levels) | passes on the RTL; fails on the RTL without the clear of the wrap count that the next slot of the same half uses (`rtl/tsa_band_loop.sv`, the `!update_enable` branch), first at the ERROR replies at the top's ports and then at the band outputs; each band's case also fails when it alone turns the loop off (wrap_enable run on its own, seed 1); coverage and mutant figures unchanged (98.7%, 98.9%, 96.7%, 90% at the partition; 99.0%, 99.2%, 93.3%, 95% at the top) |

wrap_enable has run on the RTL only: the gatesim runs of release 1.1 on
the final netlists of B33 and T28 came before it.

## Status

Figures come from the run from an empty build folder of B33 and T28
(commit be53eff), the run of release 1.1, which `runs/signoff.csv`
holds. The pictures, `doc/integration_figures.rst` and the banking note's
counts come from the same run.

| Level | Run | Verdict |
|---|---|---|
| tsa_band | B33 (empty build) | SIGNOFF PASS, 28 checks; `signoff run --release` PASS, 29 checks |
| tsa_top | T28 on B33 (empty build) | SIGNOFF PASS, 29 checks; `signoff run --release` PASS, 30 checks |
| hand-off | B33/T28 | HANDOFF PASS, 32 files with a manifest; the partition views the same files as those the top was built on |
| own checks | B33 and T28 | 10 of 10 pass |

| Figure | tsa_band (B33) | tsa_top (T28) |
|---|---|---|
| setup, func SS | +19.4 ps | +59.6 ps |
| hold, func FF | +3.4 ps | +3.7 ps |
| setup, shift SS | +1,979.4 ps | +1,742.9 ps |
| worst data slew (at most 320) | 317.2 ps at SS | 260.4 ps at SS, at a crossing buffer input; output ports 202.2 ps, partition pins 162.6 ps |
| clock slew at TT (at most 60) | 35.1 ps | 50.5 ps |
| port register skew at SS (at most 45.45) | 36.7 ps | 25.5 ps |
| clock latency at SS | 266.6 ps | 406.5 ps |
| IR drop | 0.185% (share 0.5%) | 1.800% (share 2.5%); sum 1.985% of 3% |
| power at TT, workload | 25.5 mW | 138.2 mW |
| die | 18,268 um² (at most 18,300), 53.1% | 92,924 um² (at most 93,000) |
| placed cells | 44,355 | 18,182 |
| synthesized cells | 38,681 | 10,905 |
| DRC | 0 | 0 |
| coverage, mutants | 98.7%, 98.9%; 96.7%, 90% | 99.0%, 99.2%; 93.3%, 95% |
| bench (RTL and gatesim) | 68 cycles a block, latency 76 cycles (at most 88), loop 2 blocks | the same |

signoff/pending is empty. The known weaknesses that sign-off does not
judge are listed under "Open items and known weaknesses".

There are no separate ECO patch or metal-change scripts: each level's
ECO is the flow's scripted stage (`flow/common/eco.tcl`), run by `make`.

### RTL changes after the freeze

The RTL was frozen at commit 4140b70. Each later change names its reason
in its commit message: 1a24012 (partition reset and read address
registered inside the partition, review P3 and P5), c882b03 (table write
registered, run B19's table queue path), 5a0cc06 (wrap flags that meet).

## Targets and measured results

Bench figures come from every CI run and from sign-off's gatesim on the
final netlists of B33 and T28. Layout figures come from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 1.1 GHz at SS, 0.63 V, 100 C | 909 ps in every SDC | |
| throughput | one block per polarization every 68 cycles | 68 cycles (bench_block_cycles) | bench on the RTL; gatesim on the final netlists of B33 and T28 |
| latency at zero delay | at most 88 cycles | 76 cycles (bench_latency_cycles) | bench on the RTL; gatesim on the final netlists of B33 and T28 |
| loop delay | error of block n used by block n+2 at the latest | 2 blocks (bench_loop_blocks) | bench on the RTL; gatesim on the final netlists of B33 and T28 |
| loop after a delay wrap | one skip or stuff per sample of drift | 1, 1, 2 and 2 flags for drifts of +1, -1, +2 and -2 samples (wrap_track); one flag for each wrap where flags meet after an empty slot (wrap_meet) | bench |
| no 64x256 instance | none in any netlist | none in the synthesized, final and hand-off netlists of both levels | CI, B33/T28 own checks |
| partition setup and hold slack | 0 at SS and FF after routing | setup +19.4 ps at SS, hold +3.4 ps at FF | B33 sign-off |
| top setup and hold slack | 0 after routing | setup +59.6 ps at SS, hold +3.7 ps at FF, shift setup +1,742.9 ps | T28 sign-off |
| flat setup and hold slack | 0 after routing | setup +20.5 ps at SS, hold +2.6 ps at FF (func and shift) | make check-flat-sta on B33 and T28 |
| slew | at most 320 ps (cells' limit, sign-off) | partition 317.2 ps; top 260.4 ps, output ports 202.2 ps, partition pins 162.6 ps | B33 and T28 sign-off |
| clock slew | at most 60 ps at TT (sign-off) | partition 35.1 ps, top 50.5 ps | B33 and T28 sign-off |
| partition cells | about 27,000 (estimate) | 38,681 synthesized, 44,355 placed with taps and repair | B33 |
| SLVT share | at most 25% of cells | 4.9% of the partition's cells, 2.9% of the top's | B33 and T28, make check-physical |
| partition utilization | 54% on the final layout (53% to 55%) | 53.1%, core 173.124 x 102.060 um, die 18,268 um² (at most 18,300) | B33 |
| outline | about twice as wide as tall, die at most 93,000 um² | die 428.598 x 216.810 um (1.98, 92,924 um²), channels 6.0 um | T28 |
| IR drop | 3% per rail (2.5% top, 0.5% partition) | top 1.800%, partition 0.185%, sum 1.985% | B33 and T28 sign-off, make check-ir-sum |
| power | | 138.2 mW for the block, 25.5 mW per partition (TT, workload) | B33 and T28 sign-off |
| SRAM macros | 24 in the 64x256 plan | 48 (16 at the top, 8 per partition) | |

The partition is larger than the plan's estimate of 27,000 cells, so its
core was sized from the routed cell area of run B11 at 54% (plan,
Floorplan). Four macro arrangements were judged at global route before
one routed (runs B12 to B17 in `runs/band_backend.rst`).

![tsa_band routed](doc/images/tsa_band_final.png)

The routed partition of run B33: band buffer SRAM pairs in the west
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
| `make handoff` | GDS, LEF, Liberty (with pin limits), netlist, SPEF and stand-alone SDCs for each mode and corner of both levels and the technology setup script in `build/handoff/`, with a manifest (`HANDOFF_RUN=name`) and a check that the partition views are those the top was built on |
| `make handoff-check` | the hand-off timed alone in plain OpenSTA, both levels, modes and corners, against sign-off's port slacks |
| `make top-picture`, `make band-picture` | the final picture redrawn from `final.odb` (or `PICTURE_DB` into `PICTURE_PNG`) |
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
| mutant survivors proved equivalent on the RTL | `scripts/mutant_equiv.py` | `mutant_equiv_bad.json`, a missing case file |
| hand-off read alone: a copy of `build/handoff` in plain `sta`, every path from an input or to an output against sign-off's record within 0.5 ps | `scripts/handoff_check.sh` | `handoff_check/installation.sdc`, `handoff_check/budget.sdc` |

On the layouts of B33 and T28 (`make signoff-checks` in the run from an
empty build of commit be53eff):

| Check | Result |
|---|---|
| scan shift, partition | PASS, 4 chains, 5,552 flops, each with its length and polarity |
| scan shift, top | PASS, 8 chains, 24,352 flops through all four partitions |
| four-state reset, RTL and both synthesized netlists | PASS, 3,774 cycles, no control output unknown after reset |
| 64x256 | PASS, none in 6 netlists (synthesized, final and hand-off of both levels) |
| physical | PASS: partition 53.1% (53% to 55%), SLVT 4.9% of cells; top SLVT 2.9%, outline, pin sides, channels 6.0 um, M7 one track in three free |
| flat timing | PASS: func SS setup +20.5 ps, hold +18.0 ps; func FF hold +2.6 ps, at a table SRAM's write data in `u_band0`; shift SS setup +1,701.2 ps, shift FF hold +2.6 ps; no endpoint unconstrained, no register clock pin unclocked |
| IR sum | PASS, 1.985% (at most 3%) |
| mutant proofs | PASS, 72 facts and cases proved: partition survivors 6, 93 and 106 and top survivor 11 (`scripts/mutant_equiv.py`, on the RTL), 6 and 93 for sequences with one reset at the start |
| hand-off read alone | PASS, 12 sessions, port slacks within 0.000 ps of sign-off |

Flat timing reads each mode's SDC unchanged. OpenSTA drops the rising
edge of an ICG whose SE pin is held at 1 (the kit's Liberty gives the
arc a condition that the constant makes always true), so the script reads
copies of the sequential Liberty files without that one condition, as
sign-off's own timer does, and counts register clock pins that no clock
reaches (none in all four runs).

## Open items and known weaknesses

- The margins are thin: the partition's hold at FF is +3.4 ps (B33), the
  top's +3.7 ps (T28), and flat hold at FF is +2.6 ps, at the same table
  SRAM write data path as the partition's worst, read across the
  hierarchy.
- The flow does not repeat exactly from an empty build: B33's stage keys
  equal B32's, but Yosys numbered some internal nets of the synthesized
  netlist differently, and placement and every later stage differ from
  B32's (`runs/release.rst`).
- The routed branch to the partition clock pins does not keep the tree
  stage's estimate (41 to 46 ps faster in T13 and T15, 11 to 16 ps slower
  in T14). The final budget report of T28 puts the feed of `u_band1`
  (376.4 of 350 ps) and of `u_band3` (379.3 of 350 ps) and cfg into
  `u_band1` (433.3 of 360 ps) over their partition budgets, counted from
  the mean register latency of B33's views. Sign-off times each partition
  pin against the setup of its own view and passes; the top's worst
  setup, +59.6 ps at SS, is at `u_band1/cfg_addr[5]`. The budgets are the
  partition's single-number assumptions.
- Release 1.0 fails the slew limit that is now locked: eleven pins at the
  ends of the top's long M6 wires are over 320 ps at SS in T19 (up to
  403.9 ps at `u_band1/feed_x[39]`). Release 1.1 carries the fix (T28:
  260.4 ps at worst).
- The top's bench model treats a table write while blocks flow as outside
  what it models, so the read cycles of the tables that the specification
  now gives are shown by a simulation outside the project's bench only.
- The partition's output registers stand 59 to 86 um from their east pins
  (review item P4). Moved to the east edge (B29), they gained 17.8 ps on
  the outputs, and the reply path that they also load missed by 47.3 ps
  at SS.
- The top's VSS M9 straps leave a 16.2 um gap (x 61.28 to 77.48 um) where
  the dense straps over the splitter meet the sparse ones; IR passes.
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
