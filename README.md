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

![tsa_band routed](doc/images/tsa_band_final.png)

The picture is the routed partition of run B10: band buffer SRAMs on the
west edge, the table SRAMs north and south of the middle, and the output
registers on the east edge.

## Status

The RTL is frozen at commit 4140b70 (see RTL freeze below). This pass built
both levels again from an empty build folder with the flow of commit
324b507 and the bench of 2e8f105.

- The partition is routed, finished and streamed to GDS (run B10), with
  its core enlarged to 201.204 x 116.100 um so that it routes on M2 to M5.
  A full `signoff run` of it (commit 3e305dc, both modes, slow and fast
  corners) ends SIGNOFF OPEN: 23 checks pass, and routing (2 M4 spacing
  misses), slack (-1.56 ps setup, -6.2 ps hold), electrical (scan
  outputs without a port buffer) and ir (VSS 0.553% against 0.5%) are
  open. Each miss stands in `signoff/pending` with its figure, and its
  cause in `runs/band_backend.rst`. Its figures are in
  `runs/signoff.csv`.
- The top reached global routing on the partition's clock-tree views
  (run T6) with no overflow, +51.6 ps of setup and +10.0 ps of hold. Its
  first detailed routing reached zero violations, but the database was
  lost when the route script was edited while the run read it. A second
  routing was still in its second iteration when this pass ended. The
  top has no GDS and no sign-off run yet.

Nothing is signed off.

| Item | State |
|---|---|
| specification, plan, review tables | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` (R1 to R12, S1 to S5) |
| RTL of both levels, full size | frozen at 4140b70, COEF_WIDTH 10 |
| reference model and testbench (12 runs, 17 tests) | all pass, also on the partition's synthesized and final netlists (gatesim, 24 of 24) |
| coverage, mutants | 98.9% lines, 98.7% branches; 28 of 30 and 19 of 20 mutants |
| tsa_band back end | routed with 2 DRC misses, GDS, views (B10) |
| tsa_band `signoff run` | full run, SIGNOFF OPEN, 4 checks open in `signoff/pending` |
| tsa_top back end | global route without overflow (T6); detailed route not finished |
| tsa_top `signoff run` | not run |
| own sign-off scripts | partition: scan shift and physical checks PASS on the routed layout; top-level and flat checks not run on routed layouts |
| hand-off views (`make handoff`) | partition: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC built by `make handoff-band`; top not reached |

A clean-clone CI run of 324b507 passed 15 of its 16 steps. The own checks'
self-test failed, because its damaged partition database (the core cut to
80% of its height) stayed under the utilization limit with the larger
core. The cut is now 60%, and a clean-clone CI run of 3e305dc passed all
16 steps in 22 minutes. Later commits change only documents and records.

### RTL freeze

The RTL of both levels is frozen at commit 4140b70, after the changes of
the second review. A later change to `rtl/` needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and measured results

Bench figures come from every CI run, on 4140b70 and later. Layout figures
come from the runs named in the last column, listed in `runs/runs.csv` with
their records in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 1.1 GHz at SS, 0.63 V, 100 C | 909 ps in every SDC | |
| throughput | one block per polarization every 68 cycles | 68 cycles (bench_block_cycles) | bench |
| latency at zero delay | at most 88 cycles | 76 cycles (bench_latency_cycles) | bench |
| loop delay | error of block n used by block n+2 at the latest | 2 blocks (bench_loop_blocks) | bench |
| loop after a delay wrap | one skip or stuff per sample of drift | 1, 1, 2 and 2 flags for drifts of +1, -1, +2 and -2 samples (wrap_track) | bench |
| no 64x256 instance | none in any netlist | none in either synthesized netlist, nor in the partition's final and hand-off netlists | CI, B10 |
| partition setup slack | 0 at SS after routing | -1.56 ps (out_x[16] port, 1 of 135 output endpoints) | B10 sign-off |
| partition hold slack | 0 at FF after routing | -6.2 ps, 4 endpoints at one table SRAM's address, -13.7 ps in all | B10 sign-off |
| top setup and hold slack | 0 after routing | +51.6 ps at SS, +10.0 ps at FF, at global route on clock-tree views | T6 |
| partition cells | about 27,000 (estimate) | 38,713 synthesized, 48,881 routed with taps | S5, B10 |
| SLVT share | at most 25% of cells | 5.0% in the routed partition | B10 |
| partition utilization | 54% on the final layout | 40.8% (core 201.204 x 116.100 um) | B10 |
| outline | about twice as wide as tall | die 484.8 x 244.9 um (1.98) | T6 |
| IR drop | 3% per rail (2.5% top, 0.5% partition) | partition VSS 0.553%, VDD 0.436%; top not run | B10 sign-off |
| SRAM macros | 24 in the 64x256 plan | 48 (16 at the top, 8 per partition) | |

The partition is larger than the plan's estimate of 27,000 cells. Its core
was first resized from the first placement (179.1 x 108.5 um), and that
core did not route on M2 to M5, so it is now 201.204 x 116.100 um, which
keeps the outline rule and leaves the utilization at 40.8%, under the 54%
target. The plan records the derivation (Floorplan), and
`runs/band_backend.rst` the runs that decided it. These changes of the
outline have not had a review of their own.

![tsa_top placed](doc/images/tsa_top_place.png)

The placed top of run T6: the splitter column with its 16 SRAMs on the
west edge, the four partitions as blocks, and the east strip.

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
| `make band` | tsa_band to GDS (stages band-synth to band-finish) |
| `make top` | the partition's clock-tree views, then tsa_top to GDS on them |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, the partition's views from its final database |
| `make signoff` | both levels to GDS, hand-off views, `signoff run` of tsa_band then tsa_top, then the project's own checks |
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

Results so far:

| Check | Layouts | Result |
|---|---|---|
| scan shift | routed partition B10 | PASS, 4 chains of 1,383 flops (5,532), inverting |
| scan shift | placed partition B4 and top T3 | PASS, 4 chains of 1,383 and 8 chains of 3,034 (24,272) |
| four-state reset | RTL and both synthesized netlists | PASS |
| physical | routed partition B10 | PASS (SLVT 5.0%, utilization 40.8%, outline, pin sides) |
| physical | placements before B1 | PASS at both levels |
| flat timing | placements before B1, estimated wires | FAIL, -162 ps at SS on cfg_addr into u_band1 |
| IR sum, flat timing on routed netlists, top checks on the routed top | need the routed top | not run |

## Open items and known weaknesses

- The top's detailed routing, finish, GDS, views and full `signoff run`
  are not done, so the top's sign-off, flat timing on routed netlists,
  the IR sum of both levels (R10) and `make handoff` of the top have not
  run. The top's first detailed routing (from T6) reached zero
  violations after 95 minutes, and its database was lost because
  `flow/common/route.tcl` was edited while that run still read it.
- Partition misses, each in `signoff/pending`: two M4 spacing misses
  where `read_data[0]` of the upper SRAM in each buffer stack meets the
  lower SRAM's obstruction (the stacks abut; the fix is a gap between
  them in the floorplan), -1.56 ps of setup on `out_x[16]`, -6.2 ps of
  hold at four address inputs of one table SRAM, the four scan outputs
  leaving from their AND gate with no port buffer, and a VSS drop of
  0.553% against 0.5%. No ECO was run on the routed partition.
- The partition core (201.204 x 116.100 um) leaves the utilization at
  40.8% against the 54% target, because the 54% core did not route on M2
  to M5. The top outline grew to 484.8 x 244.9 um with it.
- The top is built on the partition's clock-tree views, while sign-off
  reads the views of the final partition. The final views' clock tree
  path is 3 to 14 ps shorter (latest arrival 337.2 against 343.6 ps at
  the slow corner, 207.1 against 210.3 ps at the fast corner), which the
  top's sign-off will show at the partition pins.
- At the top, 345 nets stay over the flow's own 150 ps slew limit after
  global routing (none over the cells' 320 ps): inputs of ``u_band1``
  and ``u_band3`` at the far end of a 203 um crossing, and output port
  buffers. The top's shares of the partition's port budgets are
  reported by `flow/tsa_top/budgets.tcl` and are not met on the far
  partitions at placement.
- The reset synchronizer's last stage drives the four partitions' rst_n
  pins from the splitter column. A copy of the last stage per partition
  was not made, since copies of a synchronizer's last stage can disagree
  by a cycle.
- Detailed routes of the partition take about 20 GB each, and one was
  killed by the kernel when three ran side by side (B7).
- Two mutants survive in the draw of all modules (a reset term in a clock
  gate enable, and a bit of the request-pending count that never reaches
  3), and one in the control draw (an inverted bit of the stored wrap flag,
  which flips back every other update). All are equivalent by reasoning,
  not proved.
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
