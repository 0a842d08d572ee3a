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

The picture is the routed partition of run B11: band buffer SRAMs on the
west edge, the table SRAMs north and south of the middle, and the output
registers on the east edge.

## Status

The RTL is frozen at commit 4140b70 (see RTL freeze below). Both levels
are routed, finished and streamed to GDS, and each has had a full
`signoff run` in both modes at the slow and fast corners. Nothing is
signed off. `make signoff` was not run in one go from an empty build in
this pass; the results below come from its targets run stage by stage.

- Partition (run B11, flow of commit 2261917): B10's routed database
  went through the new ECO stage, which added 15 hold buffers, resized 6
  cells and buffered the four scan outputs, and was routed again. Its
  full `signoff run` (commit 9bd28ef) ends SIGNOFF OPEN with 25 checks
  passed: setup +3.97 ps at SS, hold +3.89 ps at FF. Open in
  `signoff/pending`: routing (2 M4 spacing misses at the abutted buffer
  SRAMs) and ir (VSS 0.553% against 0.5%).
- Top (run T6, routed with the flow of commit 324b507 and finished with
  that of 11b599c): routed with no violations on
  the partition's clock-tree views, then finished and timed on the final
  partition views. Its ECO (run T7) stopped in detailed routing on
  DRT-1231, so the top's ECO stage now passes the routed database
  unchanged (ECO_REPAIR = 0). The first full `signoff run` of the top
  (commit 11b599c) passed 22 checks and failed slack (-26.4 ps output
  setup, -2.6 ps hold), electrical (two output buffer inputs at 390 and
  323 ps against 320 ps), equiv and rtl (8 partition scan inputs joined
  to the top's chains without a gate) and drc (V7.M7.EN.1 at the ends of
  the M7 straps). Each of these now stands in `signoff/pending` with its
  figure, and a second full run (commit 11b599c) ends SIGNOFF OPEN with
  23 checks passed (macros passes once sign-off reads the partition LEF
  that the top was built with).
- The project's own checks (`make signoff-checks`) on the routed layouts:
  scan shift, four-state reset, 64x256, physical and the IR sum pass;
  flat timing fails (below).

| Item | State |
|---|---|
| specification, plan, review tables | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` (R1 to R12, S1 to S5) |
| RTL of both levels, full size | frozen at 4140b70, COEF_WIDTH 10 |
| reference model and testbench (12 runs, 19 tests) | all pass, also on the synthesized and final netlists of both levels (gatesim, 24 of 24) |
| coverage, mutants | top: 98.9% lines, 99.1% branches, mutants 93.3% and 95%; partition: 93.3% and 90% |
| tsa_band back end | routed with 2 DRC misses, ECO, GDS, hand-off views (B11) |
| tsa_band `signoff run` | SIGNOFF OPEN, routing and ir in `signoff/pending` |
| tsa_top back end | routed clean, GDS, hand-off views (T6); ECO not routed (T7) |
| tsa_top `signoff run` | SIGNOFF OPEN, slack, electrical, equiv, rtl and drc in `signoff/pending` (levels open with the partition) |
| own sign-off scripts | 7 of 8 pass on the routed layouts; flat timing fails |
| hand-off views (`make handoff`) | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels |

A clean-clone CI run of d0fc635 passed all 16 steps in 19 minutes. Later
commits change only documents.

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
| no 64x256 instance | none in any netlist | none in the synthesized, final and hand-off netlists of both levels | CI, B11, T6 |
| partition setup slack | 0 at SS after routing | +3.97 ps (-1.56 ps before the ECO) | B11 sign-off |
| partition hold slack | 0 at FF after routing | +3.89 ps (-6.2 ps before the ECO) | B11 sign-off |
| top setup and hold slack | 0 after routing | -26.4 ps at SS (output band0_x[23]), -2.6 ps at FF (u_band0/reply_data[72]), on the final partition views | T6 sign-off |
| flat setup and hold slack | 0 after routing | func: -26.0 ps at SS (cfg_addr into u_band1), -17.4 ps at FF (reply_data into u_band0) | T6 and B11, make check-flat-sta |
| partition cells | about 27,000 (estimate) | 38,690 synthesized, 48,901 routed with taps | B11 |
| SLVT share | at most 25% of cells | 5.0% of the routed partition's cells, 2.8% of the routed top's (taps left out) | B11, T6, make check-physical |
| partition utilization | 54% on the final layout | 40.8% (core 201.204 x 116.100 um) | B11 |
| outline | about twice as wide as tall | die 484.8 x 244.9 um (1.98) | T6 |
| IR drop | 3% per rail (2.5% top, 0.5% partition) | top 2.242%, partition VSS 0.553%, sum 2.794% | T6 and B11 sign-off, make check-ir-sum |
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
| `make band` | tsa_band to GDS (stages band-synth to band-route, band-eco and band-finish) |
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

Results on the routed layouts (partition B11, top T6), from `make
signoff-checks` after both `signoff run`s:

| Check | Result |
|---|---|
| scan shift, partition | PASS, 4 chains, 5,532 flops, each with its length and polarity |
| scan shift, top | PASS, 8 chains, 24,272 flops through all four partitions |
| four-state reset, RTL and both synthesized netlists | PASS, 3,774 cycles, no control output unknown after reset |
| 64x256 | PASS, none in 6 netlists (synthesized, final and hand-off of both levels) |
| physical | PASS at both levels (SLVT 5.0% and 2.8%, utilization 40.8%, outline, pin sides, channels 6.0 um, no wire on the reserved M7 tracks) |
| IR sum | PASS, 2.794% (top 2.242% plus partition 0.553%), at most 3% |
| flat timing | FAIL in all four runs (below) |

Flat timing reads both final netlists with each partition copy's SPEF.
In functional mode it finds -26.0 ps of setup at SS (cfg_addr into
u_band1's configuration registers, -267 ps in all) and -17.4 ps of hold
at FF (the reply queue into u_band0's reply_data, -277 ps in all). Both
are worse than the top's sign-off on the partition views (-26.4 ps on one
output, -2.6 ps of hold). The difference was not traced in this pass.
The top's tree was balanced on the partition's clock-tree views, whose
clock path is 3 to 14 ps longer than the final partition's. In shift mode it also fails setup by up to 1,010 ps.
Those paths start at scan_en and rst_n: the script moves scan_en's case
analysis from the port to the scan flops, so that clock gates pass the
clock, which leaves scan_en timed into the gates that hold the scan
outputs, and rst_n reaches the partitions' flops directly in test mode
under the 909 ps max delay of the shift constraints. Sign-off, which
holds scan_en at the port, passes shift setup at both levels.

## Open items and known weaknesses

- Top misses, each in `signoff/pending` with its figure (run T6): -26.4
  ps of setup at the output band0_x[23] and two output buffer inputs
  over the 320 ps slew limit, all on wires that detoured in detailed
  routing; -2.6 ps of hold at u_band0/reply_data[72]; V7.M7.EN.1 where
  the M8 straps cross the ends of the one-track M7 straps at the north and
  south core edges, which needs a change of the top grid; and 8 partition
  scan inputs that the flow joins to the top's chains without the gate
  that holds them low outside shift, so equiv and rtl find them changed
  in functional mode.
- The top's ECO (run T7) repaired the setup and slew misses in its own
  estimate, but its detailed route stopped on DRT-1231 at the SE pin of a
  block buffer scan flop that the ECO did not touch. Its cause is not
  confirmed. The top sets ECO_REPAIR = 0 until the ECO routes.
- Flat timing fails at both corners in functional mode (-26.0 ps setup,
  -17.4 ps hold) and in shift mode (see the project's checks above).
- Partition misses, each in `signoff/pending`: two M4 spacing misses
  where `read_data[0]` of the upper SRAM in each buffer stack meets the
  lower SRAM's obstruction (the stacks abut; the fix is a gap between
  them in the floorplan, which needs a new placement and a new top), and
  a VSS drop of 0.553% against 0.5% at an SRAM clock buffer on the north
  edge.
- A detailed route started in a new session routes every net again, so
  each ECO costs a full route (51 minutes for the partition at 8
  threads). Extraction in the ECO's own session rewrote the routed wires
  and left 730,000 violations, so extraction runs in a session of its
  own.
- The partition core (201.204 x 116.100 um) leaves the utilization at
  40.8% against the 54% target, because the 54% core did not route on M2
  to M5. The top outline grew to 484.8 x 244.9 um with it.
- The top is built on the partition's clock-tree views, while its ECO,
  finish and sign-off read the views of the final partition. The final
  views' clock tree path is 3 to 14 ps shorter.
- At the top, 298 nets stay over the flow's own 150 ps slew limit after
  routing, mostly inputs of ``u_band1`` and ``u_band3`` at the far end
  of a 203 um crossing. The top's shares of the partition's port budgets
  are reported by `flow/tsa_top/budgets.tcl` and are not met on the far
  partitions at placement.
- The reset synchronizer's last stage drives the four partitions' rst_n
  pins from the splitter column. A copy of the last stage per partition
  was not made, since copies of a synchronizer's last stage can disagree
  by a cycle.
- Detailed routes of the partition take about 20 GB each, and one was
  killed by the kernel when three ran side by side (B7).
- In the top's mutant draw two mutants survive among all modules (a reset
  term in a clock gate enable, and a bit of the request-pending count that
  never reaches 3) and one in the control draw (an inverted bit of the
  stored wrap flag, which flips back every other update). All are
  equivalent by reasoning, not proved.
- In the partition's draw, three survivors are equivalent by reasoning,
  not proved: a quadrant-2 cosine bit of the phase table (quadrants 1 and
  2 are never read), a reset value of the table access flag (the
  registers it loads are reloaded before any product is used), and the
  reset term of the loop's step-1 clock gate (what it clocks is rewritten
  before it is read). A fourth, a read strobe raised without cfg_valid,
  raises rsp_valid with no request, which the top never samples. The
  partition's own bench of its configuration port
  (`tests/tsa_band_port_tb.sv`, an extra bench of the partition's
  sign-off) catches it, and the partition's draw then reaches 96.7% and
  90% (a bench and mutants run only). The full partition run of B11
  predates that bench, so its gatesim and coverage have not run with it.
- After a one-cycle reset in test mode, the bench does not judge the
  outputs of the next two cycles. The specification gives output timing
  only for a reset through the synchronizer, and in this case the four
  bands emit one word of the block in flight.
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
