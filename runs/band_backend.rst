Partition back end, first pass
==============================

Runs B1 to B5 took ``tsa_band`` (RTL of commit 4140b70) from synthesis
towards GDS with the flow's new stages (cts, global-route, route, finish),
at 8 threads. Each run kept the fixes of the runs before it.

Repeatability
-------------

Runs C2 and C3 placed the same code at -7.8 and -28.8 ps. Global placement
and placement repeat bit for bit from the same input, but two synthesis runs
of the same RTL gave different netlists (same cell counts, other numbering
and connections in four units). Yosys writes RTLIL sorted, yet the order in
memory after elaboration and generic synthesis changes from run to run and
steers the mapping passes. Synthesis now runs in two processes, with the
generic netlist handed over as RTLIL, and two runs gave identical netlists.
The spread was made large by repair_timing cloning the rst_n port buffer:
whether the clone happened moved WNS by 50 to 100 ps.

Placement
---------

Run B1 placed the new detector at -90.8 ps. Its one-hot pair select drove
416 loads over 72 x 35 um, and repair_design strung about 20 buffers in a
chain on it (350 ps). A fanout limit of 24 before repair_design at placement
took WNS to -5.5 ps. The rst_n port buffer had been inserted before global
placement and was pulled 85 um into the core, so the SDC's BUFx2 drove an
84 um port wire (188 ps slew). Port buffers now go in after global
placement at their pins, and are held during setup repair.

============  =========  ===========  ==========
Run           WNS (ps)   TNS (ps)     Cells
============  =========  ===========  ==========
B1 (before)   -90.8      -2,337       42,741
B2            -7.4       -85          42,061
B4            -6.1       -84          
============  =========  ===========  ==========

Clock tree
----------

The SRAM clock pins are disconnected before clock_tree_synthesis and hung
on the register tree afterwards, and clock wires are estimated on M5. In
run B2 the root buffer sat mid-core, so the SDC's driver on clk drove 80 um
(143 ps slew). With the root at the clk pin (B3) the registers' insertion
delay fell from 318-404 ps to 266-341 ps (slow corner, late derate).

Routing
-------

Global routing overflowed in the middle band between the two buffer SRAM
stacks on the west edge, where the buffer's data runs east, and at the
corners of the table SRAMs' pins. The congestion report that FastRoute
writes comes before its extra iterations, so the flow reads overflow from
the usage map instead. Reducing the layer adjustments to 0.45, 0.3, 0.05
and 0.05 on M2 to M5 (B5) left no overflow and shortened the detours, so
total demand fell from 502k to 455k.

The first detailed route stopped with DRT-0255 at the buffer SRAMs' pins.
The SRAMs stood on the row grid, which left every M4 pin half a track
pitch (24 nm) off the M4 tracks. Each SRAM is now moved to the nearest M4
track.

Global-route parasitics read 100 ps or more worse than the placement
estimate, from detours in the middle band (u_buffer.gain_y[44]: 19.7 fF and
153 ps against about 5 fF at placement).

============  ==========  ===========  ==========  ==========
Stage (B5)    Setup WNS   Setup TNS    Hold WNS    Hold WNS
              slow (ps)   slow (ps)    slow (ps)   fast (ps)
============  ==========  ===========  ==========  ==========
clock tree    -22.4       -378         17.4        9.0
global route  -31.4       -844         24.0        9.0
============  ==========  ===========  ==========  ==========

The first detailed routing from B5 ended its first iteration with 9,855
violations after about 25 minutes and was stopped in its second, which
made no visible progress in 20 minutes. The partition has no routed
database yet, so no GDS, views or sign-off of this pass.

Partition back end, second pass
===============================

Runs B6 to B10 took the same RTL (commit 4140b70) from synthesis with the
flow of this pass, at 8 threads, from an empty build folder. Synthesis
gave the same netlist as B5 (38,713 cells).

Core size
---------

Global routing of B5 showed no overflow only because M4 and M5 carried
adjustments of 0.05, which left the detailed router to find the tracks
that the middle band lacked. In the congestion map of B6 (B5's core, M3 at
0.5) the band between the two buffer SRAM stacks is red across the whole
width of the core, and the placer had left the north-east and south-east
corners nearly empty. Every net of the west pins behind the SRAM stacks,
the write data and the feed registers share that band, and on M2 to M5
there is no horizontal layer over an SRAM. The core was therefore made
taller, so that the band widens, and two densities were tried.

=====  =================  ========  ========  ==========  =============  ==========================
Run    Core (um)          Density   Band      CTS WNS     GR WNS (ps)    Detailed route
                                    (um)      slow (ps)
=====  =================  ========  ========  ==========  =============  ==========================
B6     179.118 x 108.540  0.58      22.1      -26.5       -136 before    not started
                                                          repair
B7     179.118 x 129.870  0.58      43.5      -1.2        -5.2           49 violations in the fifth
                                                                         iteration, then killed
B8     179.118 x 129.870  0.48      43.5      stopped     not run        the clock tree stage stopped
B9     201.204 x 116.100  0.48      29.7      -96.0       not run
B10    201.204 x 116.100  0.58      29.7      -1.5        -8.1           see below
=====  =================  ========  ========  ==========  =============  ==========================

B7 routed (9,511, 1,322, 742, 100 and 49 violations after the first five
iterations) but its outline would be 1.62 times as wide as tall, against
the requirement of about twice. B9 and B10 keep w = 2h - 31, so the block
stays 2:1. At a density of 0.48 (B9) the placer spread the logic over the
whole core, and rst_n from the west pins to the output registers on the
east edge missed by 96 ps. At 0.58 (B10) the logic stays near the middle
band and the clock tree met -1.5 ps.

B7 was killed by the kernel's out-of-memory handler while three detailed
routes ran side by side (19.4 GB peak for B7 alone, 17 GB for B10 in its
first iteration). Detailed routes of the partition now run one at a time.

Detailed routing of B10
-----------------------

=========  ===========
Iteration  Violations
=========  ===========
0          9,681
1          1,244
2          862
3          62
4          22
5 and 6    7
8          2
9 to 63    2
=========  ===========

The route took 116 minutes at 8 threads (19.9 GB peak), most of it in the
first four iterations while other routes ran beside it. The last two
violations never cleared:

::

    violation type: Metal Spacing
        srcs: inst:u_buffer.g_macro\[0\].u_sram.u_macro net:u_buffer.g_macro\[1\].read_data\[0\]
        bbox = (25.7680, 22.7040) - (25.7920, 22.7520) on Layer M4

The buffer SRAMs of each stack abut, and ``read_data[0]`` is the lowest
pin of the upper SRAM. The wire that leaves it on M4 runs 24 nm from the
M4 obstruction of the SRAM below, at the pin front. No route from that
pin avoids the corner, so the fix is a gap of a few tracks between the
stacked SRAMs in the floorplan, which needs a new placement. For this
pass the route stage allows the two misses (ROUTE_DRC_LIMIT) and
sign-off lists them.

Finish and sign-off
-------------------

The flow's own extraction and timing of the final database gave -1.6 ps of
setup at the slow corner and -6.2 ps of hold at the fast corner.
``signoff run`` of the final database agrees. Its last full run
(commit 3e305dc) ends SIGNOFF OPEN, with 23 checks passed and these
items open in ``signoff/pending``:

::

    fail output_setup/func/SS: -0.00156 ns (at least 0), u_output.out_x[16]$_DFF_P_/QN to out_x[16]
    fail hold/func/FF: -0.006203 ns (at least 0), u_phase.lane_address[17]$_DFF_P_/QN to
        u_tables.g_table[2].u_sram.u_macro/addr_in[1]; 4 of 11575 endpoints miss
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ... scan_out[3]
    fail drop/VSS: 0.55257 % (at most 0.5), 3.87 mV at macro_clock_buffer7

The hold misses are at the address inputs of one table SRAM, which need
50 ps of hold at every corner. After repair at global route the worst
hold at the fast corner was +9.9 ps, and with extracted wires these four
endpoints came out at -6.2 ps. The scan outputs leave the
partition from the AND gate that holds them low outside shift, with no
buffer after it. The VSS drop peaks at an SRAM clock buffer on the north
edge next to the table SRAMs (116.3, 116.6 um). The first full run of
this pass also failed gate-level simulation in all 24 runs, at time 0,
on the block buffer's bank assertion: from random and all-ones starts
the top's synchronized reset is already high, so the assertion judged
random state. The bench now arms the design's assertions at the first
reset, and gatesim passed 24 of 24. VDD drops 0.436%.


ECO of the routed partition (run B11)
-------------------------------------

Run B11 is B10's routed database taken through the ECO stage
(``flow/common/eco.tcl``, commit 2261917), then finished again. The
stage extracts the routed wires in a session of its own, repairs setup
and hold against those parasitics with 5 ps of margin, and puts a buffer
on each output port that leaves from logic.

A first attempt extracted in the repair session itself. Extraction
rewrites the routed wires in the database, and the router's first
iteration then stood at 730,000 violations at 70% when it was stopped.
With extraction in its own session the same edits routed normally.

==============================  ===========================  ==========================
Item                            B10 final                    B11 final
==============================  ===========================  ==========================
setup at SS (flow's extraction) -1.6 ps                      +3.8 ps
hold at FF (flow's extraction)  -6.2 ps, 4 endpoints         +4.3 ps
scan_out[0..3]                  from their AND gate          each through a BUFx2
cells (taps included)           48,881                       48,901
utilization                     40.8%                        40.8%
DRC after detailed routing      2 (M4 spacing)               the same 2
==============================  ===========================  ==========================

The repair added 15 hold buffers and one slew buffer and resized 6 cells
(44 instances new, resized or moved). A detailed router started in a new
session routes every net again from the guides, so the ECO's routing is a
full one: 781 violations after the first iteration, 2 after the fifth,
51 minutes at 8 threads with a 21.2 GB peak. The two that stay are the M4
spacing misses at the abutted buffer SRAMs described above.

Sign-off of B11
---------------

``signoff run`` of the final database (commit 9bd28ef, with the bench
tests that answer three of the mutant survivors) ends SIGNOFF OPEN: 25
checks pass, among them slack (setup +3.97 ps at SS, hold +3.89 ps at
FF) and electrical, whose port buffer item now passes. Two items stay in
``signoff/pending``:

::

    fail rules/Metal_Spacing/M4: 2 ... u_buffer.g_macro[1].read_data[0] at 25.780 22.728 um,
        ... u_buffer.g_macro[3].read_data[0] at 25.780 95.592 um
    fail drop/VSS: 0.55257 % (at most 0.5), 3.87 mV at macro_clock_buffer7 (116.262, 116.64)

The mutant draw reaches 93.3% of all modules and 90% of the control
draw (86.7% and 85% with the bench of B10). Neither check's figure moved
with the ECO, since both come from the placement and grid of B10.

Floorplan at 54% (runs B12 to B15)
----------------------------------

The core was cut from 201.204 x 116.100 um to 173.124 x 102.060 um
(17,669 um²), which is B11's routed cell area with the macros at 54%, and
the macros were placed again from the data flow (Santolina-TSA plan,
Floorplan, Partition). All runs start from the same synthesized netlist,
place at 4 threads and are judged at global route.

B12 put each band buffer pair along the south or north edge, 22 um back
from the west pins, with the macros back to back and their pins facing
out (BUFFER_FACING = apart), and the table pairs staggered on the south
and north edges. B13 turned each band buffer pair to face a 12 um logic
channel between its macros (BUFFER_FACING = together). Both placed at
50.3% with about -6 to -11 ps of setup at SS, and both went into rounds of
overflow iterations at global route that had not ended after 40 minutes,
when they were stopped. A global route of four iterations on the same
clock-tree databases gave the overflow and where it was:

=====================  ======================  ======================
Item                   B12                     B13
=====================  ======================  ======================
cells, place           41,787                  42,220
utilization, place     50.3%                   50.4%
setup at SS, place     -5.2 ps (TNS -115)      -10.9 ps (TNS -149)
overflow, GR 2nd iter  3,534                   4,858
over the table pairs   3,291 (93%)             4,500 (93%)
over the buffer pairs  59                      0
=====================  ======================  ======================

Almost all overflow is horizontal, in gcells over the table pairs where
M2 and M4 have no capacity. West-east nets at the height of a table pair
must leave it, and with the pairs staggered (south at x 79 to 97 um,
north at x 101 to 119 um) the only height open at both is the 18 um
between them. Nets below or above that band have to change height in the
4 um between the pairs, and global routing gave up and ran them over the
macros. The floorplan review had counted the vertical cut through each
pair (60 um open), not the shift between them. The small overflow over
the buffer pairs in B12 comes from the pairs facing apart: the same write
data go to both macros of a pair and the read data of both come back to
one register, so every data net goes round the pair. B13, with both
macros facing their channel, has none there.

B14 keeps B13's band buffers and puts the four tables in one row along
the south edge (TABLE_ARRANGEMENT = row, x 86 to 130 um), the two pairs
back to back with an 8 um logic channel between their inner pins, so that
the tables close only the lower 42 um of the core. B15 is B14 with
routability-driven global placement. Both also carry the partition grid
with M5 straps at a 2.7 um pitch. Both again went into rounds of overflow
iterations (five rounds each in 35 minutes) and were stopped. The short
global route of B14 gave 2,734 overflow after two iterations, 2,399 of it
in gcells over the table row and the Y band buffer pair, with the layers
far from full:

::

    Layer  Resource  Demand  Usage (%)  Total Overflow
    M2       281093  136655     48.62%            1416
    M3       334643  141655     42.33%             223
    M4       490525  144668     29.49%            1003
    M5       446719   38864      8.70%              92

The placer puts connected cells on both sides of a macro, west and east
of the table row at low height or in the pocket between the band buffers
and the tables, and the router ran their nets over the macros rather than
43 um round them (a read bit of table Y even crossed both X tables to a
rotator cell west of the row). The global router in its other mode
(``global_route -use_cugr``) on the same database gave 2,937 of wire
overflow too, so the arrangement, not the router, is at fault.

B16 puts every SRAM pair in a corner with its back to the core edges:
the band buffer pairs in the west corners (BUFFER_X = 0), the table pairs
in the east corners (TABLE_ARRANGEMENT = corners), each pair facing a
logic channel between its macros (12 um for the band buffers, 8 um for
the tables), and each edge's pins between its corners (west 24% to 76%,
east 44% to 56%). No macro then has logic on both sides, and the middle
of the core is open from the west pins to the east pins. B17 is B16 with
routability-driven placement.

=============================  ======================  ======================
Item                           B16                     B17
=============================  ======================  ======================
cells, place                   41,674                  41,673
utilization, place             50.1%                   50.2%
setup at SS, place             -5.6 ps (TNS -151)      -5.8 ps (TNS -115)
overflow, first global route   0 (one round)           0 (one round)
layer usage M2 / M3 / M4 / M5  46.3 / 38.6 / 27.4 /    44.3 / 37.0 / 28.8 /
                               5.0%                    5.9%
cells, global route            47,333
utilization, global route      53.3%
setup at SS, global route      -25.2 ps (TNS -323)
hold at FF, global route       +10.0 ps
=============================  ======================  ======================

B16 is carried on to detailed routing. Its worst setup path at global
route is rst_n into the output register (input group, -25.2 ps), the
same class of path that the ECO of B11 closed; the worst register path
is -1.1 ps in the detector. B17 routes globally as well and was not
carried further. The arrangement was not reviewed before its first
placement; its review is in the design review (Partition floorplan
review, corner arrangement).

Detailed routing and ECO of B16
-------------------------------

B16 routed to no violations in 66 minutes at 8 threads (19.1 GB peak),
against 116 minutes and two misses for B10 at 40.8%:

::

    iteration   0      1      2    3   4   5   6   7
    B16         10970  1675   1126 121 30  22  22  0

The routed database, extracted in its own session, gave -4.8 ps of setup
at SS (TNS -11.4 ps) and +4.3 ps of hold at FF, with four scan outputs
leaving from their gates. The ECO changed 24 cells (27 nets without
wires). Its detailed route stopped on DRT-1231 twice, each time at the SE
pin of a detector scan flop on a net that it had not touched
(``u_detector.g_entry[10].lower_entry[23]`` in iteration 0 and
``u_detector.error_sum[22]`` in iteration 2 of the second attempt). With
the stops of T7 and T8 this makes four, all at SE pins, so the stage now
takes the wires off every scan enable net (499 in the partition) with
those of the changed cells, and allows five attempts. The kept wires do
not shorten the router's passes: the first one took 13 minutes, about as
long as a full route's, since every worker checks its whole window.

With the scan enable nets routed again, the ECO's route passed its first
two passes (3,238 and 916 violations) and then stopped on DRT-1231 at an
SI pin (``u_detector.g_square[7].product_cross[0]``), again a scan net
that the ECO had not touched. Every stop so far is on a pin of a net that
still had its wires when the router started, reached when a later pass
rips that net up. The second attempt was running when this pass ended,
so B16 has no final database yet. The next change is to route every net
anew from its guides after the first DRT-1231, which is what B11's ECO
did in 51 minutes.

B16's ECO and sign-off
----------------------

With the fallback of commit 859b38c, B16's ECO stopped once more on
DRT-1231 at the same SE pin as before
(``u_detector.g_entry[10].lower_entry[23]``), then took the wires off all
44,854 nets and routed them from their guides to no violations:

::

    eco: 1 slack misses (slow setup -4.8 ps), 4 output ports without a buffer
    eco: 24 instances new, resized or moved, 27 nets unrouted
    eco: a pin without access point, 44854 nets routed anew
    iteration   0      1      2     3    4   5  6  7
    violations  11072  1725   1065  148  26  7  7  0
    time: 4150.48 s elapsed, 19308196 kB peak

The stage took 69 minutes at 8 threads, as long as the first route. The
new wires moved the slack: the finished database has -11.1 ps of setup at
SS (TNS -130 ps) and +6.1 ps of hold at FF in the flow's extraction.

Sign-off of the finished B16 at commit ea137e5 (constraints unchanged,
``signoff run signoff/tsa_band.toml -j 4``, 20 minutes) passed 26 checks
and failed three:

============  ==========================================================
Check         Result
============  ==========================================================
slack         setup/func/SS -11.2 ps, rst_n to ``u_output.out_x[6]``,
              20 of 11,575 endpoints, -134 ps in all
ir            drop 0.193% on VDD and 0.184% on VSS (limit 0.5%), so the
              pending row from B10 and B11 no longer applies
record        core and die area, power and wire length differ from the
              figures recorded for B11
============  ==========================================================

Every other check passed, among them drc, lvs, equiv, rtl, gatesim with
the configuration-port bench, coverage, mutants and the outline goal
(die 18,268 um² against 18,300). The grid of M5 straps at 2.7 um cut the
drop from 0.553% to 0.193%, at a clock buffer in the middle of the core
rather than at the north edge.

The setup miss is the one found in the review of the corner arrangement
(P3): rst_n arrives with 500 ps of the period taken outside, and its
buffer tree to the 96 output registers and their reset gates needs 338
ps more, while those registers' clock comes 36 ps early. At the top the
same input takes 250 to 290 ps of its 500 ps (T10c global route), so the
budget is misplaced rather than the logic too slow.

Budgets moved, scan port buffers and a repair margin (run B18)
--------------------------------------------------------------

B18 rebuilds the partition from synthesis with three changes (branch
commit d4ad47c): the budgets of rst_n (500 to 400 ps outside), rsp_valid
and rsp_data (400 to 520 ps) and reply_ready (400 to 450 ps) follow the
shares that T10c measured at the top; each scan output gate drives a port
buffer, which B16's ECO had to add; and repair keeps 10 ps of setup in
hand at placement and global route.

Global route had no overflow at 53.3% (5.3% SLVT), with +4.6 ps of setup
at SS and +9.0 ps of hold at FF, against -25.2 ps for B16. Detailed
routing took 83 minutes at 8 threads beside the top's route (10812, 1729,
896, 81, 21, 10 and 0 violations). On the extracted routes setup was
-0.7 ps at SS (one endpoint) and hold +0.1 ps at FF, and no output port
was without a buffer.

Two ECO attempts followed. The first recomputed the access points before
routing and repaired with a 5 ps hold margin: one threshold swap, 21 hold
buffers and one slew buffer. With the kept wires the router then held
638 and 552 violations in its first two passes, 8 to 10 minutes each, and
it was stopped. The second repaired without margins, which left only the
threshold swap of ``u_output._496_`` (AO32x1 from L to SL), and saved the
database without a detailed route, on the view that a swap keeps the
cell's pins (the LEF pins of the three flavours are the same). Sign-off of
that database at branch commit e014230 failed on it:

::

    FAIL  parasitics  6 of 44834 loaded nets have no or partial parasitics
                      (unrouted or open?): net12084, rotated_y\[28\], net13707,
                      net12740, u_output._310_ and 1 more
    FAIL  lvs         6 of 44885 nets open: ... u_output._310_ (u_output._496_/Y
                      on M1 at 109.825 59.094 um does not reach
                      u_output.out_y[28]$_DFF_P_/D) and 1 more
    FAIL  slack       hold/func/FF -27.2 ps, reply_data[28] to u_output.out_y[28]
                      setup/func/SS -2.1 ps, rst_n to u_output.out_x[46], 2 endpoints

The six open nets are the six pins of the swapped cell: the session had
taken their wires off although the stage counted no changed net, so the
hold miss is that of an unrouted net. The shortcut is withdrawn (branch
commit 87d6e96); a swap is routed again like any other change, and slew
repair in the ECO keeps no margin, so that a net under its limit gets no
buffer. With the budget at 400 ps, rst_n into the output registers still
misses by 2.1 ps after routing, so P3 needs the structural fix (a local
register of the reset for the output registers), which changes the RTL.

The same command line (``ECO_REPAIR=0`` for the top's finishing stage)
ran B16's ECO again with its repair off, so build/tsa_band now holds B16
finished from its routed database without the ECO, and the hand-off of
this pass carries that partition. The sign-off above is that of the
database with the ECO. A sign-off of the database without it, against the
moved budgets of commit 7811c0c, was stopped at the end of this pass
after its slack and electrical checks: setup -21.1 ps at SS (cfg_addr[7]
into the read registers, five endpoints; rst_n now passes) and the four
scan outputs without a port buffer, which the flow now adds (B18).

Reset and read address registered inside the partition (runs B19a, B19b, B19)
--------------------------------------------------------------------------------

The RTL change of commit 1a24012 removes the two paths that budgets could
not close (review P3 and P5): the partition's rst_n now comes from the
synchronizer's third stage and reaches one register in the partition,
which feeds the output register's reset and, through one more register,
every other reset tree; and the read address is registered with the
request, the value being selected in the next cycle straight into
rsp_data. The feed budget moved to 350 ps and the cfg budget up to take
what the routed top T11 showed (328 to 330 and 313 to 341 ps). Each run
below is a `make signoff` from a clean clone and an empty build folder.

B19a (cfg_* at 420 ps) had no overflow and +3.3 ps of setup at global
route. The two worst paths end at clock-gate enables: cfg_addr[5] through
the register write decode into setting gate 6, and cfg_valid into the
table queue's entry gate 3 (+4.2 ps). A clock gate is clocked about
125 ps ahead of the registers (197 ps against a mean of 324 ps), so a
path into its enable loses that much of the cycle. The run was stopped at
the start of detailed routing.

B19b (cfg_* at 390 ps) gave -0.1 ps on the table queue path: its arrival
grew with the budget's cut, because hold repair put a 26 ps buffer on
cfg_valid and the rest of the path stayed as it was, an OR4x2 in the
configuration unit driving 21.4 fF across the partition to the table
queue in u_tables (98.5 ps) and an INVx1 after it (84.3 ps). Setup repair
reported +10.0 ps at its end while the report found -0.1 ps: it does not
count clock-gate enables among its endpoints, so it never worked on these
paths. Stopped at the start of detailed routing.

B19 (cfg_* at 360 ps, commit 33dda23) kept +2.5 ps at global route on
the same table queue path: hold repair again put a buffer on cfg_valid,
and the path's cells and wires were those of B19b. The budget therefore
does not reach this path; registering the table write does (B20 below).
B19 went on, since its slack was positive.

A make of B19b that had been stopped by its top-level process only ran on
beside B19 in the same build folder until detailed routing (from 13:29 to
14:30): both read the same commit's files, so they wrote the same
databases, and the stray one was stopped at the start of its detailed
route. B19 is therefore not counted as a run from an empty build. Runs are
now started in a session of their own (setsid) and stopped by their
process group.

Detailed routing took 94.5 minutes at 8 threads (beside other runs) to 0
violations. On the extracted routes setup was +2.7 ps at SS and hold
+5.9 ps at FF, every output port had a buffer, and the ECO found nothing
to mend. ``signoff run`` of the finished B19 (in ``make signoff``):

============  ==========================================================
Check         Result
============  ==========================================================
slack         pass: setup +14.6 ps at SS, hold +5.9 ps at FF, shift
              met
ir            pass: 0.181% of VDD
drc, lvs      pass
bench,        pass (gatesim 24 of 24; coverage 98.6% lines, 98.9%
gatesim       branches; mutants 96.7% and 90.0%, survivors 6, 93 and
              106 as before)
clocks        fail: clock slew 67.7 ps at TT (at most 60) at ten table
              registers ``u_tables.data_entry[*]``
electrical    fail: four pins at 320.7 ps (at most 320),
              ``u_tables.g_queue_entry[*].entry_address[4]``
structure     fail: the allowance for test_mode as an unread input no
              longer matches, since the partition now reads it
============  ==========================================================

Its figures: 53.2% utilization, 44,552 placed cells, cell area 6,472 um²,
25.5 mW, wire 237 mm. The clock slew comes from one leaf net: its BUFx12
stands west of table SRAM 2 (x 148 um) while ten of its eleven registers
had moved into the 8 um channel east of that SRAM (x 159 to 163 um) after
the tree was built, so the net runs round the macro (66 to 71 ps at SS,
every other clock pin at most 42 ps). The flow splits such leaves right
after the tree, but repair and legalization moved these registers later.
The four slews are those of cfg_addr[4] into the address registers of four
table queue entries; global routing found none over 320 ps with 10% in
hand, and the ECO counted only slack misses and port buffers, so it did
not mend them. The structure fault is the stale allowance, removed in
commit ea69e8d.

Table write registered (runs B20 and B21)
-----------------------------------------

B20 (branch commit c882b03, merged) registers a table write once in the
configuration unit before it enters the table queue, so that the write
strobe no longer crosses the partition in the cycle of the request. A
table write takes effect at a free cycle anyway (Santolina-TSA interface,
Tables), and the bench passes at both levels. At global route the cfg
inputs kept +53.9 ps (B19: +2.5 ps), setup +4.8 ps at SS (inside the
detector) and hold +8.5 ps at FF. Detailed routing took 97 minutes to 0
violations; on the extracted routes setup was +5.6 ps and hold +3.8 ps,
with no slew over the cells' limits, so the ECO had nothing to mend.

Its ``signoff run`` (branch commit 37a48a7, in the branch's own build
folder) passed every check but two: record, since the branch's figures
were not recorded, and clocks, with a clock slew of 79.4 ps at TT (at most
60) at four of the new address registers. Their leaf net, driven by a
BUFx12 at x 131 um, reaches registers from x 55 to 152 um: the tree
builder cut the 40 sinks of the new clock gate into regions 53 um wide
and 3.6 um high and stopped at 15 sinks a region, and the placer had put
the address registers at both ends of the partition. Setup +26.6 ps at
SS, hold +3.8 ps at FF, 53.5% utilization, IR 0.181%.

B21 added to B20 a second split of clock leaves that reach beyond a macro,
after repair at the tree and at global route, and 20% of slew margin in
global route's repair. At global route setup fell to -10.5 ps and hold to
-33.1 ps at SS: the split after global route's hold repair moved single
pins off nets high in the tree (``clk_regs`` and level 0), whose new
buffers then clocked whole subtrees late. The change was withdrawn and
B21 not routed. The clock slews of B19 and B20 remain open: both come
from leaf nets whose registers lie far apart (beyond an SRAM in B19,
across the partition in B20), which the flow neither prevents nor repairs
after the tree is built.

Clock leaves split by their span (run B22)
-------------------------------------------

B22 (branch commit d8f7f3e, not merged) gives a leaf of the clock tree
whose registers span more than 60 um a copy of its buffer for the far
half, right after the tree is built, and again, for leaves only, after the
tree stage's repair, with straddling leaves split again then too and hold
repaired after. Run as the tree stage alone on B20's placement, it split
the two wide leaves of the table write clock (86 and 97 um), and the worst
clock pin slew on placement estimates fell from 65.5 to 39.6 ps at SS.
The full B22 build reached global route with +5.9 ps of setup and +5.6 ps
of hold, but the global-route estimate still gave 91.4 ps of clock slew at
``u_config.table_data[0]`` and 66.6 ps at a detector clock gate, so the
split does not cover every cause. B22 was stopped at the start of its
detailed route at the end of this pass; the clock slews of the partition
stay open. Two settings of the tree builder were tried on the same
placement and did not help: a sink cluster diameter of 30 um (52 clock pins
over 50 ps instead of 4) and, with it, clusters of 10 sinks (unchanged).

Clock end pins split by their distance (run B23, the run from an empty build)
------------------------------------------------------------------------------

B22's global-route database, read at TT with the global routes (the same
query on B20's final layout with sign-off's TT parasitics gives sign-off's
79.4 ps), had two clock pins over 60 ps: ``u_config.table_data[0]`` at
86.0 ps and the clock gate ``u_detector.g_entry[3].u_upper_gate`` at
60.6 ps. The first was the far one of three registers left on a leaf
after the median split (64 um apart, the driver at one end); the second
sat 58.7 um from its buffer on a net that also drives a tree buffer, so
the leaves-only split passed it by. Of the 597 leaves, only these and
three others had a pin more than 40 um from their buffer; pins within
49 um stayed under 33 ps.

Commit f157ba2 replaces the span test with a distance test: any end pin
of the tree (register, clock gate, SRAM clock buffer, never a tree
buffer) more than 40 um from the buffer that drives it moves to a copy of
that buffer placed at the centre of the far pins and fed from the same
net; a copy's own far pins move again, and where every end pin of a net
is far, the farther half moves, so each step leaves a net fewer pins. The
test runs after the tree, after its repair and after the repair at global
route, each time with hold repaired after it.

On B20's placement (same RTL and stages up to placement, so the same
database as an empty build gives), the tree stage moved seven groups of
pins (the two table write leaves, the detector clock gate, the input
gate's clock gate behind a delay buffer and three single registers);
global route found none left to move. Global route: no overflow, setup
+7.9 ps at SS, hold +9.9 ps at FF, and at most 34.1 ps of TT clock slew on
the global routes (B20: 87.2 ps, B22: 86.0 ps).

The same stages ran again from an empty build in the run of record (clone
of commit 441c6e8 beside the lock, ``make signoff SIGNOFF_FLAGS=--record``;
runs/release.rst) and gave the same placement and tree databases, byte for
byte, and the same global-route report. Detailed routing took 65 minutes
at 8 threads to 0 violations (B20: 97). On the extracted routes setup was
+14.9 ps at SS and hold +1.2 ps at FF, so the ECO had nothing to mend.

==============================  ===========  ===========
Figure (sign-off)               B20          B23
==============================  ===========  ===========
TT clock slew, worst pin        79.4 ps      32.4 ps
pins over 60 ps                 4            0
setup at SS                     +26.6 ps     +20.7 ps
hold at FF                      +3.8 ps      +1.2 ps
worst data slew at SS           under 320    302.5 ps
utilization                     53.5%        53.5%
placed cells                    44,981       45,044
verdict                         FAIL         PASS
==============================  ===========  ===========

The hold figure is thin. Its path runs from ``u_phase.lane_address[28]``
to the address pin of table SRAM 3, whose clock arrives 79 ps after the
launching register's and which needs 50 ps of hold; the path already
holds three hold buffers. The worst hold at global route was +9.9 ps, and
the ECO repairs only negative slack, so the margin lost in detailed
routing was not restored.

Hold margin restored by the ECO (runs B24 and B25)
---------------------------------------------------

B24 is the partition of the second run from an empty build (clone of
commit 2b75635 beside the lock, ``make signoff SIGNOFF_FLAGS=--record``,
runs/release.rst). Its placement, tree and global route equal B23's, and
sign-off gave the same figures (SIGNOFF PASS, 28 checks; ``signoff run
--release`` PASS, 29 checks). Detailed routing took 45 minutes at 8
threads, against 65 for B23 on a busier machine.

Flat timing of the block then read the thin hold of the table SRAM address
pin as a miss in one copy:

::

    u_band2/u_tables.g_table[3].u_sram.u_macro/addr_in[4] (fakeram7_256x32)  389.5  389.1   -0.4 (VIOLATED)
    u_band0/u_tables.g_table[3].u_sram.u_macro/addr_in[4] (fakeram7_256x32)  385.2  385.4    0.2 (MET)

The partition alone times the same pin at +1.2 ps and its next worst,
``u_config.skew_x[6]`` at SI, at +4.8 ps, which flat timing reads at +3.6
ps. In the block the partition's clock arrives through the top's tree
with its own slew and reconvergence, so its hold reads 1.2 to 1.6 ps
worse than alone. Two endpoints of the partition were under 5 ps and 19
under 8 ps at FF.

The ECO stage counted only negative slack as work, so it passed the
database unchanged. From commit 054bb43 it counts any slack under its
margins (5 ps of setup and of hold) and any slew over the cells' limit.
B25 is B24's routed database taken through that ECO.

In its first attempt the ECO inserted two hold buffers and routed their
nets with the other nets' wires kept. The router held 589 and then 585
violations in its first two passes, as the same kind of route had done at
T11 and B18, and the stage would have routed every net anew only after 64
passes. The attempt was stopped. From commit b975e2d the ECO routes every
signal net anew from its guides once repair has changed a cell, and B25
was run again with it.

The ECO (run again on B24's routed database, in a copy of that build)
inserted two hold buffers for the two endpoints under 5 ps (the table SRAM
address pin and ``u_config.skew_x[6]`` at SI), and routed all 45,247 signal nets anew from their
guides in 50 minutes at 8 threads (10,373 violations after the first pass,
1,562 after the second, 0 at the end). Sign-off of B25 passed:

==============================  ===========  ===========
Figure (sign-off)               B24          B25
==============================  ===========  ===========
setup at SS                     +20.7 ps     +14.0 ps
hold at FF                      +1.2 ps      +5.6 ps
TT clock slew, worst pin        32.4 ps      35.2 ps
worst data slew at SS           302.5 ps     295.9 ps
IR drop                         0.181%       0.181%
placed cells                    45,044       45,046
verdict                         PASS         PASS
==============================  ===========  ===========

Output registers at the east edge (runs B28 and B29)
----------------------------------------------------

Review item P4: in B27 the output registers stand 59 to 86 um from their
east pins. From commit 9d4c258 global placement holds the 101 registers of
``u_output`` that drive out_* to the span between the east table pairs
(x 149.5 to 174.2 um, y 44.1 to 60.0 um), and the region is removed before
the port buffers go in. B28 builds the partition of that commit from B27's
synthesis, with the slew limit of 320 ps in its SDC.

At placement the registers stood 5 to 24 um from their pins (x 149.9 to
169.2 um), and the output group with ideal clocks gained 15.4 ps:

::

    B27  u_output.out_valid$_SDFF_PN0_ -> out_valid   91.0 ps slack (MET)
    B28  u_output.out_valid$_SDFF_PN0_ -> out_valid  106.4 ps slack (MET)

Global route left +5.7 ps of setup at SS (B27: +7.9 ps), and detailed
routing 0 violations in 56 minutes. The extracted wires then gave -11.4 ps
on 19 endpoints, all of them output registers reached from rst_n:

::

    708.3 v rst_n (in)
    777.5 v _11_/Y (AO21x2_ASAP7_75t_SL)
    904.3 v u_output._348_/Y (AND3x4_ASAP7_75t_SL)
   1125.3 v u_output.out_x[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -11.4   slack (VIOLATED)

In test mode rst_n resets the output register directly, and the flow keeps
test_mode free of its case analysis so that hold repair sees the shift
paths too. The path is therefore timed at the core clock in the flow, while
sign-off times it only in the shift mode at 200 MHz. With the registers at
the east edge it spans the whole partition. The ECO's setup repair then
stopped on that net:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_output._348_/Y' and net 'u_output._226_' at grid (141075, 53295): found route to 1 pins, expected 2

From commit df5266c the flow cuts the setup of paths that exist only in
test mode, as it does for the free test ports (TEST_MODE_PATHS, rst_n to
the output registers), and the partition views keep them. The cut rests on
the reset select of ``tsa_band`` (test_mode chooses rst_n over the
registered reset for the output register): with the functional SDC as
sign-off reads it, test_mode at 0, OpenSTA finds no path from rst_n to
those registers on B28's routed database ("No paths found"). On B28's routed
database with that cut the worst setup is +9.0 ps, at the output data
clock gate. B29 is the partition built again from its floorplan with it.

B29 routed to 0 violations in 67 minutes. The extracted wires gave -6.8 ps
on three output registers and 4.8 ps of hold at FF. The ECO resized three
cells, inserted two hold buffers (one of them on reply_valid) and routed
all 46,096 nets anew to 0 violations in 56 minutes. The final report then
has -47.3 ps of setup at SS and -596.2 ps of TNS, on the reply path:

::

    511.4 v reply_valid (in)
    543.6 v hold19537/Y (BUFx2_ASAP7_75t_R)
    704.6 v u_output._348_/Y (AND3x4_ASAP7_75t_SL)
   1059.4 v u_output._353_/Y (AO32x2_ASAP7_75t_R)
   1165.9 v u_output.out_x[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -47.3   slack (VIOLATED)

The reply word enters at the west pins and is loaded into the output
register, so with the registers at the east edge all 97 reply nets and
reply_valid's select tree span the partition. The gated clock of the
output registers also arrives 48.3 ps ahead of the mean register arrival
that the input budget counts from (258.3 against 306.6 ps). The output
group gained what the region was for, +82.2 ps at SS against +64.4 ps in
B27, but the reply path lost more than that.

============================  ===========  ===========
Figure (flow's final report)  B27          B29
============================  ===========  ===========
setup at SS                   +14.0 ps     -47.3 ps
hold at FF                    +5.6 ps      +4.6 ps
output group at SS            +64.4 ps     +82.2 ps
utilization                   53.5%        54.0%
============================  ===========  ===========

The region and the test-mode cut were taken out again (commits 713cb19 and
c35e38c), so the partition keeps release 1.0's placement of its output
registers. Review item P4 stays open with this run as its record: the
output registers cannot stand at the east edge while the reply word, which
they also load, enters at the west edge inside the same cycle.

Wrap flag mend (run B31)
------------------------

B31 is the partition of commit 5a0cc06 and later, built from synthesis in
the run from an empty build folder of commit a54ab2f (``runs/release.rst``).
Against release 1.0 (B27) it has the band buffer's mend of wrap flags that
meet (a second flag of the same kind waits for the next block that leaves
the band), the slew limit of 320 ps in each mode's SDC, and a comment in
the functional SDC. Synthesis gave 38,681 cells (B27 38,728). Global route
left -1.0 ps of setup at SS (B27 +7.9 ps), detailed routing took 60
minutes at 8 threads to 0 violations, and the ECO inserted one hold buffer
and routed every net anew from its guides in 62 minutes to 0 violations.

============================  ===========  ===========
Figure (sign-off)             B27          B31
============================  ===========  ===========
setup at SS                   +14.0 ps     +7.0 ps
hold at FF                    +5.6 ps      +6.4 ps
worst data slew at SS         295.9 ps     312.8 ps
clock slew at TT              35.2 ps      84.8 ps
port register skew at SS      under 45.45  46.2 ps
clock latency at SS           267.0 ps     274.8 ps
placed cells                  45,046       45,281
utilization                   53.5%        53.6%
power at TT, workload         25.5 mW      25.6 mW
============================  ===========  ===========

Sign-off failed the clock check on two items of the new tree, which the
flow's own reports do not judge:

::

    fail port_skew/func/SS/core_clk: 0.046247 ns (at most 0.04545), u_output.out_stuff$_SDFF_PN0_/CLK at 0.321, mean 0.2748; 3 of 427 port registers over
    fail slew/func/TT: 84.797 ps (at most 60), u_rotator.g_lane[2].q_plus_high[16]$_DFF_P_/CLK; 1 of 5552 pins over

The slew is at one register of the rotator that the tree builder hung on a
branch net of the rotator's gated clock (``clknet_2_2_0_u_rotator.product_clock``,
14 leaf buffers and this one register). The register stands at (75.7,
79.7) um, 25 um from the branch buffer at (101.0, 74.8) um, while the
nearest leaf buffer of the same clock, ``clkbuf_leaf_3_u_rotator.product_clock``,
is 3 um away. It was already the earliest sink at global route (227.6 ps
at SS, against up to 369.3 ps at the table SRAMs).

The port skew is at the three east output registers out_sob, out_skip and
out_stuff, which share clock leaf 13 of the ungated register tree with the
table queue's registers. That leaf buffer stands at (154.6, 55.6) um, 50 um
east of its branch buffer at (104.4, 52.7) um, and the stage takes 63.8 ps
at TT against 31.5 ps for leaf 9 of the same branch level. The registers
arrive 46.2 ps after the mean of the port registers at SS, 0.8 ps over
the limit, and within it at TT (37.2 ps) and FF (32.6 ps).

Both items stand in signoff/pending with these figures, and the partition
signs off OPEN. Neither comes from the mend itself: the new synthesis moved
the placement, and the tree builder's clustering followed it. A clock ECO
on the routed database (the register moved to its nearest leaf of the same
clock, and leaf 13 fed from nearer its branch) has not been written or run.
