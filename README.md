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

![tsa_band placed, coloured by unit](doc/images/tsa_band_place.png)

The picture is the placed partition of run C2: band buffer SRAMs on the
west edge, tables in the middle, detector (red) and rotator (purple)
between them, output registers on the east edge.

## Status

The RTL is frozen at commit 4140b70 (see RTL freeze below). Both levels are
built at full size by the flow, which now has every stage to GDS. The
partition reached global routing with no overflow in run B5, and its
detailed routing, the top's clock tree and routing, and the full sign-off
of both levels were still running or not started when these figures were
taken. Nothing is signed off yet.

| Item | State |
|---|---|
| specification, plan, review tables | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` (R1 to R12, S1 to S5) |
| RTL of both levels, full size | frozen at 4140b70, COEF_WIDTH 10 |
| reference model and testbench (12 runs, 17 tests) | all pass |
| coverage, mutants | 98.9% lines, 98.7% branches; 28 of 30 and 19 of 20 mutants |
| second review cases S1 to S5 | S1, S4 fixed in the RTL; S5 fixed in the specification; S2, S3 already handled |
| tsa_band back end | global route without overflow (B5); detailed route, finish and views not finished |
| tsa_top back end | clock tree built on the partition's clock-tree views (run T3); routing not reached |
| full `signoff run` of either level | not run |
| own sign-off scripts and `make signoff` | written, each fails on its bad input in CI; not run on routed layouts |
| hand-off views (`make handoff`) | written, not run |

A clean-clone CI run of afee1d0 took 41 minutes and passed 15 of its 16
steps. The own checks' self-test failed because its bad-input generator
tried to swap a port buffer that the flow now marks dont_touch. The
generator skips such cells from 56a77e4 on, and that step then
passed on the same CI build. The full CI was not repeated after the fix.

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
| no 64x256 instance | none in any netlist | none in either synthesized netlist | CI |
| partition setup slack | 0 at SS after routing | -31.4 ps, TNS -844 ps at global route | B5 |
| partition hold slack | 0 at FF after routing | +9.0 ps at global route | B5 |
| top setup slack | 0 at SS after routing | -128.9 ps, TNS -882 ps after the clock tree, 366 slew misses | T3 |
| partition cells | about 27,000 (estimate) | 38,713 synthesized | S5 |
| SLVT share | at most 25% of cells | 2.8% in the partition, 0.9% at the top (placed) | placement before B1 |
| partition utilization | 54% on the final layout | 48.9% at global route (48,526 cells with taps) | B5 |
| outline | about twice as wide as tall | die 440.6 x 229.8 um (1.92) | C3 |
| IR drop | 3% per rail (2.5% top, 0.5% partition) | not run | |
| SRAM macros | 24 in the 64x256 plan | 48 (16 at the top, 8 per partition) | |

The partition is larger than the plan's estimate of 27,000 cells, so its
core was resized from the first placement (179.1 x 108.5 um in place of
156 x 94 um) and the top outline grew with it. The plan records the
derivation (Floorplan). This change of the outline has not had a review of
its own yet.

![tsa_top placed](doc/images/tsa_top_place.png)

The placed top of run C2: the splitter column with its 16 SRAMs on the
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
| `make top` | partition views, then tsa_top to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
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

Results on placed layouts (CHECK_STAGE=place):

| Check | Layouts | Result |
|---|---|---|
| scan shift | partition B4 and top T3, placed | PASS, 4 chains of 1,383 flops (5,532) and 8 chains of 3,034 (24,272), inverting |
| four-state reset | RTL and both synthesized netlists | PASS |
| physical | placements before B1 | PASS at both levels (SLVT 2.8% and 0.9%, utilization 44.3%) |
| flat timing | placements before B1, estimated wires | FAIL, -162 ps at SS on cfg_addr into u_band1 |
| IR sum | needs both levels' sign-off reports | not run |

## Open items and known weaknesses

- Not finished in this pass: the partition's detailed routing, finish and
  views; the top's clock tree, routing and GDS; `signoff run` in full at
  either level; gate-level simulation; flat timing on routed netlists; IR
  drop; the hand-off views. No signoff/pending file exists yet, because no
  full run has been made.
- The first detailed routing of the partition (from B5) ended its first
  iteration with 9,855 violations and was stopped in its second, which
  made no visible progress in 20 minutes. The cause is not found yet.
- Global-route parasitics read the partition about 100 ps worse than the
  placement estimate, from detours in the middle band between the buffer
  SRAM stacks (runs/band_backend.rst). Repair at global route recovers to
  -31.4 ps.
- The top's placement leaves many long wires over the 150 ps slew set for
  the top's nets, and flat timing with estimated wires shows cfg_addr
  arriving at u_band1 at about 600 ps against the partition's 300 ps
  budget. The top's shares of the partition's port budgets are reported by
  `flow/tsa_top/budgets.tcl` but are not yet met on the far partitions.
- The reset synchronizer's last stage drives the four partitions' rst_n pins
  from the splitter column; at global route it is among the worst top paths
  (-81 ps in a scratch run). A copy of the last stage per partition was not
  made, since copies of a synchronizer's last stage can disagree by a cycle.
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
