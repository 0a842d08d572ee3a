Top back end, first pass
========================

Runs T2 and T3 took ``tsa_top`` (RTL of commit 4140b70) through placement
and its clock tree on views of the partition's run B4, at 4 threads.

Placement
---------

Run T2 (views of the placed partition) placed the top at -43.9 ps. The
worst path ran from the configuration unit to ``u_band1/cfg_addr[9]``
through an inverter and three repair buffers, arriving at 422 ps against
the partition's 300 ps input budget. ``feed_sob`` was driven to all four
partitions by one INVx4 (80.7 fF, about 1 ns of slew at ``u_band1``). The
partitions' views carry no transition limit on their pins and their
checks are scalars, so such a slew was neither a violation nor slower in
the top's timing. The tied-off reply inputs of ``u_band1`` to ``u_band3``
shared one tie cell across the die (291 pins).

For run T3 the top's nets got a 150 ps transition limit, so that repair
buffers the long nets to partition pins, and each partition its own tie
cell. Placement then met setup with ideal clocks, but 354 slew misses
remained on wires across ``u_band1`` and ``u_band3``, where the placement
estimate uses the average signal RC (32 ohm/um) for wires that will run on
M6 (12 ohm/um).

Clock tree
----------

The first tree of run T3 stopped in hold repair (RSZ-0060, after 4,658
buffers). The tree builder put the partitions and the ten clock gates on
its macro tree and the 200 ungated flops on the register tree, so gated
flops came out 45 ps before ungated ones, and SRAMs hung beside their
nearest leaf up to 93 um away were clocked 60 ps after the flops that
write them. The flow now takes the partition clock pins off the net before
the tree, like the SRAMs, and builds their branch by hand as an H (the four
pins within 2 ps), hangs each SRAM buffer two levels above its leaf, and
delays the top's tree until the mean register arrival equals the
partitions' pin arrival plus the insertion delay in their views (315 ps at
the slow corner).

Once the tree is built, the SDC's at_mean_arrival timed the design inside
read_sdc before the partition views were read, so the partitions entered
the graph as black boxes and their pin checks were lost (``u_band1/cfg_write``
reported unconstrained). The top's setup now reads the constraints again
after the views.

=========  ==========  ===========  ==========  ==========  =============
Run        Setup WNS   Setup TNS    Hold WNS    Hold WNS    Slew misses
           slow (ps)   slow (ps)    slow (ps)   fast (ps)
=========  ==========  ===========  ==========  ==========  =============
T2 place   -43.9       -199         2.6
T3 place   0.0         0            -4.7                    354
T3 cts     -128.9      -882         24.5        9.9         366
=========  ==========  ===========  ==========  ==========  =============

Routing, GDS and the top's sign-off were not reached in this pass.


Top back end, second pass
=========================

Runs T4 to T6 took ``tsa_top`` through global routing on the clock-tree
views of the partition, at 4 threads, with the flow of this pass. T4 and
T5 used the views of B7, T6 those of B10, whose shape the top keeps.

Crossings
---------

Repair buffered the long nets across a partition only in the channels, and
the detours between those buffers took 350 to 550 ps. Each net that
crosses a partition now gets one BUFx12f at the driving end of its
crossing, level with its partition pin, and no repair on the wire across
(621 pins in T6). In T4 the buffer of every net from ``u_band1`` and
``u_band3`` back to the splitter stood at the far end, so the partition's
output drove the whole crossing:

::

    u_band1/rsp_data[18] (tsa_band)      cap 43.8 fF  slew 150.5 ps
    crossing_buffer285/A (BUFx12f)                    slew 301.3 ps

In T5 those buffers stand in the channel beside the driving partition.

=====  ==========  ==========  ==========  ==========  =============
Run    Setup WNS   Setup TNS   Hold WNS    Hold WNS    Slew misses
       slow (ps)   slow (ps)   slow (ps)   fast (ps)   (150 ps)
=====  ==========  ==========  ==========  ==========  =============
T4 GR  38.8        0           27.6        7.2         246
T5 GR  25.7        0           27.9        7.5         106
T6 GR  51.6        0           28.1        10.0        345
=====  ==========  ==========  ==========  ==========  =============

The 150 ps limit is the flow's own, set so that repair keeps partition
inputs near the slews of their budgets. In T6 the worst are partition
inputs at the far end of a 203 um crossing (309 ps at
``u_band1/feed_y[15]``) and output port buffers (284 ps), under the 320 ps
of the cell Liberty. The partition views set no limit on their pins.

Clock tree
----------

The top's registers are clocked 50 ps ahead of the partitions' registers
(TOP_CLOCK_LEAD), whose budgets on inputs are the tighter ones, and the
SRAMs take their own branch tapped from the delay chain 80 ps ahead of the
top's registers (SRAM_CLOCK_LEAD), since their inputs need 50 ps of hold.
In T6 the chain held 13 buffers of about 21 ps, the top's registers had a
mean arrival of 529.6 ps against 569.1 ps for the partitions' registers
(a lead of 39.5 ps, the nearest whole buffer), and the SRAMs 443.9 ps.


Detailed routing and finish (T6)
--------------------------------

T6's global-routed database was routed again in this pass with the flow
of commit 324b507, at 4 threads. The route took 93 minutes (15.8 GB
peak) and ended clean:

=========  ===========
Iteration  Violations
=========  ===========
0          6,456
1          1,258
2          929
3          71
4 and 5    1
6          0
=========  ===========

Timing of the routed top, extracted by the flow and read on the final
partition views (B11), not on the clock-tree views it was built with:

=====================  ============  ===========
Check                  Global route  Routed
=====================  ============  ===========
setup, slow            +51.6 ps      -26.9 ps
hold, fast             +10.0 ps      -2.6 ps
slews over 150 ps      345           298
=====================  ============  ===========

The setup miss is the output port band0_x[23], from ``u_band0/out_x[23]``
through an output buffer whose input wire detours after detailed routing
(390 ps slew at ``output15288/A``, over the cells' 320 ps). The hold miss
is ``u_band0/reply_data[72]``, from the reply queue.

ECO of the routed top (T7)
--------------------------

The ECO stage repaired T6 against the extracted wires: 138 buffers on
89 nets with slew misses, 8 hold buffers and 2 resized cells brought the
setup miss to +7.7 ps in the repair's own estimate. Its detailed route
(8 threads) stopped in the third iteration after 42 minutes:

::

    [ERROR DRT-1231] Pin u_block_buffer.feed_y\[209\]$_DFF_P_/SE does not have access point

The pin belongs to a scan flop of the block buffer that the ECO did not
touch. The router gives each instance its access points once, before the
first iteration, and this flop's SE pin had none after the ECO's
legalisation, most likely because a new or moved neighbour covers it.
The cause was not confirmed in this pass. The top's flow now sets
ECO_REPAIR = 0, so the routed T6 database passes the ECO stage unchanged
and sign-off lists its misses. The next attempt should legalise the new
cells with placement padding and check pin access before routing.

Sign-off of T6
--------------

The first full ``signoff run`` of the top (commit 11b599c) failed with 22
checks passed, before the top had rows in ``signoff/pending``:

::

    fail output_setup/func/SS: -0.026403 ns (at least 0), u_band0/out_x[23] to band0_x[23]
    fail hold/func/FF: -0.002564 ns (at least 0), u_reply_queue.reply_data[72]$_DFF_P_/QN to u_band0/reply_data[72]
    fail slew/func/SS: 2 pins over; worst output15288/A 0.3897 ns (at most 0.32), output15549/A 0.3226 ns
    fail macros: 8 of 2308 macro inputs differ from the synthesised netlist: u_band2/scan_in[0], ...
    fail lef/tsa_band: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    fail rule/V7.M7.EN.1: 41 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The LEF item was a configuration fault: sign-off read the final
partition abstract, while the top was built on the clock-tree abstract,
which differs only in the extent of its implant obstructions. It now
reads the latter and passes. ``[[inserted]]`` takes only ports of the
final netlist (``u_band*/scan_in*`` is refused), so the partitions'
scan inputs cannot be listed there. In functional mode they carry the
state of the top's chain flops, since the top's stitching has no gate
that holds them low outside shift. The V7 markers lie where the M8
straps cross the ends of the M7 straps, one track wide, at y 1.9 to 4.6
um and 241.0 to 243.8 um.

The second full run, with these rows in ``signoff/pending``, ends
SIGNOFF OPEN: 23 checks pass, and equiv, rtl, drc, slack and electrical
are open. Levels is open because the partition's own run is OPEN. The
top drops 2.242% from its bumps, and its mutant draw reaches 93.3% and
95%.

ECO routing test on T6 (run T8)
-------------------------------

The ECO stage now locks every cell that keeps its master around
legalization, takes the wires off the nets of new, resized or moved cells
only, and lets the detailed router keep every other wire in its first
three passes. Run T8 took T6's routed database through that script
before its slew limit and fallback were added. Repair at the flow's
150 ps slew limit put 138 buffers into 89 nets, most of them in the
splitter's channel, and 169 cells changed (144 nets without wires).

::

    [ERROR DRT-1231] Pin u_block_buffer.feed_y\[209\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped on 1 pins without access, 1 nets unrouted
    [INFO DRT-0199]   Number of violations = 1876.   (second attempt, iteration 0)
    [INFO DRT-0199]   Number of violations = 110.    (iterations 3 to 64)

The same pin stopped the router as in T7, in its third iteration. With
its net's wires taken off too, the second attempt went past that point
and then held 110 misses for 60 iterations: spacing to the VDD and VSS
rails and to clock nets with their double-spacing rule, next to the new
buffers in the channel. The kept wires did not make the passes faster
(25 minutes for the first, as for a full route), since every worker still
checks its whole window. The stage now repairs slews at the cells' own
320 ps limit on the top (ECO_MAX_TRANSITION), which leaves only the
setup and hold repair and the two output buffers that sign-off flagged,
and falls back to a route of every net from its guides if the kept wires
leave misses.

Top on the 54% partition (run T9)
---------------------------------

T9 builds the top on the clock-tree views of partition B16 with the
changes of commits 71e5cf9 and 6c076c1: gated partition scan inputs,
crossing wires held against repair and drawn twice as wide on M6, the M7
straps kept to the core edge, and shift mode timing rst_n as a port. The
floorplan gives a die of 428.598 x 216.810 um (92,925 um², 1.98 to 1), 6.0
um channels and 2,232 of 6,697 M7 tracks reserved.

At global route there is no overflow, setup is -4.3 ps at SS (TNS -9 ps)
and hold +9.7 ps at FF. The held crossings have no repair buffers, and
the estimate on global routes, which knows nothing of the wider rule,
puts 235 pins over the flow's 150 ps slew limit, up to 722 ps at the
far partitions' feed inputs:

======================  =========  ====================  ====================
Port class              Budget     T6 final share        T9 global route
======================  =========  ====================  ====================
u_band1/u_band3 feed_*  300 ps     294 / 354 ps          427 / 430 ps
u_band1/u_band3 rsp_*   400 ps     645 / 657 ps          453 / 418 ps
u_band0/u_band2 out_*   600 ps     651 / 614 ps          696 / 683 ps
u_band1 cfg_*           300 ps     344 ps                287 ps
======================  =========  ====================  ====================

Releasing the repair buffers cut the response crossing by about 200 ps,
but the feed and output crossings are now over their budgets by 80 to
130 ps in the estimate. Whether the wide rule brings them back is read
from the extracted wires of the routed top; the structural answer is a
register at the far end of each crossing, for all four bands alike.

T9's detailed route at 4 threads was stopped after 121 minutes, halfway
through its first pass (11,170 violations at 50%). T6 reached the same
point in 14 minutes and routed completely in 93. The partition's routing
and ECO ran beside it at 8 threads, and a CI run for part of the time,
but that accounts for less than half of the difference: the 621 crossing
nets with the double-width rule on M6 are the other change. The wide rule
is therefore not the way to hold the crossings' slews; the register at
the far end of each crossing is the next step, together with moving the
response outputs' budget to the top.

Crossing routes of T9
---------------------

The slews of T9 were read from its global routes, not from the wide rule.
Of the 651 held crossings, 121 were over 320 ps, and each of those ran
round the partitions instead of over them. A typical feed to ``u_band1``
left its buffer at the splitter column, went down to the horizontal
channel, along it on M2 for 180 um and up the channel between the
columns to its M4 pin:

::

    crossing154 | crossing_buffer154/Y@66,154 {u_band1/feed_x[15]@249,153}
                | M2:63,111-244,111 M3:244,117-245,153
    u_band1/feed_x[61]  150.00  722.54 -572.54 (VIOLATED)

Over a partition M6 is the only horizontal layer, since its abstract
blocks M1 to M5. A global route run with no congestion iterations showed
the router's capacity there as three tracks in a 0.57 um gcell, of the
nine that M6 has: about four counted by the router, less the stage's
adjustment of 0.1, rounded down. Where the partitions' pins bunch the
crossings (100 outputs of ``u_band0`` in 12.5 um of its east edge, 175
feed and configuration inputs of ``u_band1`` in 54 um of its west edge),
that was too few, and the maze router took the channels and the free
1 um strips along the partitions' north and south edges. The wide rule
made no difference to this (121 against 119 over 320 ps without it).

Four changes to the global route were tried on T9's clock-tree database,
each judged by the crossings' slews:

====================================================  ===========  ===========
Global route on T9's database                         over 320 ps  over 150 ps
====================================================  ===========  ===========
as run (wide rule)                                    121          375
without the wide rule                                 121          375
channel between the rows at 0.9 on M2 to M5           121          373
resistance-aware, 30% critical nets                   119          377
M6 and M7 at 0                                        6            169
M6 and M7 at 0, channel and edge strips at 0.9        6            169
====================================================  ===========  ===========

M6 and M7 carry no cell pins on the top, so they now keep every track
(GLOBAL_ROUTE_ADJUSTMENTS), and the wide rule is dropped.

Top on clock-tree views with full M6 (run T10c)
-----------------------------------------------

Run T10c repeats T9 on the same views with those two changes. Global
route has no overflow, setup is +5.5 ps at SS and hold +9.6 ps at FF, and
87 pins are over the flow's 150 ps limit. The feeds of the far partitions
are now inside their budget:

======================  =========  ===============  ===============
Port class              Budget     T9 global route  T10c global route
======================  =========  ===============  ===============
u_band1/u_band3 feed_*  300 ps     427 / 430 ps     252 / 272 ps
u_band1/u_band3 cfg_*   300 ps     287 / 265 ps     279 / 258 ps
u_band1/u_band3 rsp_*   400 ps     453 / 418 ps     377 / 479 ps
u_band0/u_band2 out_*   600 ps     696 / 683 ps     669 / 668 ps
======================  =========  ===============  ===============

Two classes stay over. Five output crossings of ``u_band0`` and
``u_band2`` still went round along the die's north and south edges (up to
532 ps at the port buffer's input), since each had to come down to M1 at
a port buffer in the 4 um east strip among 400 others. The crossing
buffer now drives the output port itself, and the port buffer goes.

``u_band3/rsp_valid`` takes 479 ps of a 400 ps budget, yet the path meets
timing with 262 ps to spare: the partition's own part of it is about
128 ps of the 482 ps that the partition's constraints give it, while at
the top rsp_valid selects the reply word for 32 bits in ``u_config``
(four levels of logic and three of fanout buffers, 351 ps after the
crossing). The budget, not the logic, is misplaced. Moving 120 ps of it
to the top (output delay 520 ps on rsp_valid and rsp_data) changes the
partition's constraints and so needs a partition rebuild.

Top on the final partition views (run T10)
------------------------------------------

Run T10 builds the top on the final views of B16 (commit fed51a6, so with
the crossing buffer driving the output ports: 621 crossings, 201 of them
to ports). At global route there is no overflow, setup is +42.0 ps at SS
and hold +9.0 ps at FF. Four pins are over 320 ps in the estimate, all of
them output ports of ``u_band0`` and ``u_band2`` (up to 402 ps), and the
output crossings are inside their budget (530 ps of 600). Four port
classes stay over: rsp_valid of ``u_band1`` and ``u_band3`` (420 and 432
ps of 400), reply_ready of ``u_band0`` (404 of 400) and cfg_* of
``u_band1`` (307 of 300).

Detailed routing at 8 threads took 58 minutes, beside the partition's
B18 at 8 threads, against 121 minutes for half of T9's first pass:

::

    iteration   0     1     2    3   4   5   6 ... 63
    T10         7107  1267  940  85  14  14  1 ... 1
    violation type: Metal Spacing
        srcs: net:clk net:bin_sob
        bbox = (0.0000, 108.4480) - (0.1790, 108.4800) on Layer M6

The last miss is between two fixed pins. clk is placed on the M6 track
nearest mid-height of the west edge before the other pins, and bin_sob
took the track beside it, where the clock's root wire with its double
spacing cannot pass. The floorplan now keeps three tracks free on either
side of clk (run T11).

Top routed on the final partition views (run T11)
-------------------------------------------------

T11 is T10 with three free M6 tracks on each side of clk (commit 5f7ccf1),
on B16's final views. Pin placement put bin_sob five tracks below clk and
bin_valid seven above. Global route: no overflow, +37.2 ps setup at SS,
+8.0 ps hold at FF. Detailed routing at 8 threads reached no violations
in its fifth pass, in 53 minutes beside the partition's B18:

::

    iteration   0     1     2    3   4
    T11         6764  1285  842  58  0

On the extracted routes, setup is -22.6 ps at SS at one endpoint
(``u_config.cfg_addr[4]`` into ``u_band1``) and hold +6.7 ps at FF. The
routed crossings take more than the global-route estimate: the far
partitions' feeds 330 and 328 ps of their 300 ps budget, and cfg_* 341
and 313 ps. At the partition the feeds have 75 ps in hand and cfg_* 9 ps
(B16), so cfg_* fails across the hierarchy as well; the configuration
request needs a register stage near the far partitions, which changes
the RTL.

The ECO repaired the setup miss in its session with four resizes (one up,
three threshold swaps, +1.5 ps). Its route with the kept wires then held
75 and 71 violations in two passes of 12 minutes each and was stopped,
since its end could not be reached in this pass. The routed database went
to the finishing stage with the ECO's repair off (ECO_REPAIR=0 on the
command line) so that it could be signed off.

T11's sign-off reads a partition that changed under it. ``make top-finish
top-views handoff ECO_REPAIR=0`` passed the setting to the partition's
stages as well, so the hand-off target ran B16's ECO again with its repair
off and finished and wrote the partition's views from B16's routed
database without its ECO (11:15 to 11:23). The top's finishing stage
(11:10 to 11:12) had read the earlier views, but ``signoff run
signoff/tsa_top.toml`` (started 11:13) read the partition's views and
GDS while they were rewritten, so its figures do not come from one
consistent partition. The faults it reports (the configuration request
into ``u_band1`` and rst_n into the synchronizer in shift mode) are also
found by flat timing, which reads the netlists and parasitics that the
two sign-offs wrote. Its results up to the end of this pass:

============  ==========================================================
Check         Result
============  ==========================================================
equiv, rtl    the pending rows of the partition scan inputs no longer
              apply: the scan gate at each partition input holds
electrical    no slew over the cells' limits; the pending slew row of T6
              no longer applies
slack         setup/func/SS -22.6 ps (cfg_addr[4] into u_band1);
              removal/shift at SS, TT and FF -55.0, -42.6 and -37.6 ps
              (rst_n into u_reset_sync.stage1_n); the T6 rows of output
              setup and hold no longer apply
other         size, structure, design, placement, grid, crossings,
              parasitics, corners, lvs, bench, coverage, exceptions,
              clocks, constrained, sdc, routing, macros, gatesim and
              mutants pass
drc, ir       still running at the end of this pass (VSS drop 1.54% in
              its log)
============  ==========================================================

A setting given on make's command line reaches both levels, so a level's
stage setting belongs on that level's own target, or in its config.mk.

T11's sign-off, finished after the end of that pass: drc passed (the
V7.M7.EN.1 row of T6 no longer applies), rtl and equiv passed without the
partition scan input rows, and ir stopped on a supply source at y 219 um,
above the 216.8 um die: the committed bump file was still that of the
older, taller outline. It is now generated again from T11's grid.

Top on the partition with registered reset and read address (run T12)
----------------------------------------------------------------------

T12 is the top built by ``make signoff`` (commit 33dda23, a clean clone
with an empty build folder) on the final views of B19. The partitions now
take the synchronizer's third stage for rst_n, and the partition's budgets
are feed_* 350 ps and cfg_* 360 ps. Global routing had no overflow, with
+114.4 ps of setup at SS and +10.0 ps of hold at FF. Detailed routing took
55 minutes at 8 threads (beside the partition's sign-off and two partition
routes of other runs) to 0 violations. On the extracted routes setup was
+33.9 ps at SS and hold +7.9 ps at FF, so the ECO had nothing to mend.
Every port class of every partition was inside its budget after routing:
the far feeds took 318 to 321 ps of 350 ps, the configuration request 336.5
ps of 360 ps, and out_* of u_band0 529 ps of 600 ps
(``build/tsa_top/final_budgets.rpt``).

``make signoff`` then stopped before the top's hand-off and sign-off: under
its -j2, ``make top handoff`` started the hand-off beside the top's build,
and the hand-off stopped at the top's missing final database. The two now
run one after the other (commit e388ada), and the hand-off and sign-off of
T12 were run by ``make signoff-tsa_top`` at that commit on the same build.

Top on B23 (run T13)
--------------------

T13 is the top of the run of record (runs/release.rst), built on B23's
final views. Global routing had no overflow, with +106.7 ps of setup at SS
and +9.4 ps of hold at FF; detailed routing took 35 minutes at 8 threads
to 0 violations; the ECO had nothing to mend. Sign-off passed with +87.8
ps of setup and +7.3 ps of hold.

Flat timing failed hold at the bin inputs (-7.5 ps at FF), and the final
budget report put three port classes over their partition budgets that
global route had inside them:

::

    u_band0  reply_data*  input    200.0   205.0    -5.0  u_band0/reply_data[56]
    u_band1  cfg_*        input    360.0   395.3   -35.3  u_band1/cfg_wdata[4]
    u_band3  feed_*       input    350.0   368.3   -18.3  u_band3/feed_y[41]

Both come from the clock balance between the top's registers and the
partitions'. The tree stage counted the partitions' latency as the views'
max_clock_tree_path (314.6 ps at SS), which is that of their latest
register, where their mean register is at about 265 ps. The routed branch
to the partition clock pins was also 43 to 52 ps faster than its estimate
at the tree stage (pins at 208.4 ps estimated, 156.5 to 165.1 ps
extracted), where T12's was 4 to 26 ps faster. Flat, the path into
``u_band1``'s cfg_wdata[4] kept +202.5 ps of setup at SS, so the budget
misses are those of the report's reference, not of the silicon path; the
hold miss is real at the ports, since flat timing counts the port
reference from all the block's registers (see runs/release.rst).

Commit 4450157 makes the partition's views write their mean register
latency for each corner, and the top's tree and budget report count from
it.

Top on B24, balanced on the partitions' mean register (run T14)
---------------------------------------------------------------

T14 is the top of the second run from an empty build (commit 2b75635,
runs/release.rst), the first with the balance of commit 4450157. The
partition's views gave its mean register latency (251.6 ps at SS), and
the tree stage balanced the top's registers 46 ps ahead of it:

::

    clock: top registers 238.2 ps, partition registers 463.1 ps, 0 delay buffers
    clock: top registers 410.9 ps, partition registers 457.3 ps, 8 delay buffers

Global routing had no overflow, with +114.5 ps of setup at SS and +10.0
ps of hold at FF. Detailed routing took 38 minutes at 8 threads to 0
violations, and the ECO had nothing to mend. At the final stage every port
class lies inside its partition budget, with the partition clock pins at
217.6 to 222.8 ps and their registers at 469.2 to 474.4 ps:

::

    u_band0  reply_data*  input    200.0   165.9    34.1  u_band0/reply_data[56]
    u_band1  cfg_*        input    360.0   310.3    49.7  u_band1/cfg_wdata[4]
    u_band3  feed_*       input    350.0   271.8    78.2  u_band3/feed_y[50]
    port classes over budget: 0

Flat timing now holds the bin inputs (+21.3 ps at SS, where T13 had
-7.2 ps). It failed at FF inside ``u_band2`` by 0.4 ps, at the partition's
thin hold (runs/band_backend.rst, B24 and B25).

Sign-off failed one check, electrical, at one pin in both modes:

::

    fail slew/func/SS: 1 pins over; worst u_config._2714_/A2 0.324 ns (at most 0.32)

The flow's own report had the same pin at 324.0 ps, an AND input on the
configuration unit's read-data bus that one gate drives across the
configuration column. The ECO passed it, because it counted only negative
slack and unbuffered output ports as work, so the slew was never
repaired. Commit 054bb43 counts slews over the cells' limit as work
(ECO_MAX_TRANSITION, 320 ps at the top). In the flow's view, seven pins
were over 320 ps, six of them on the held crossings (partition feed and
configuration pins and band0_y outputs), which sign-off does not judge
against that limit.

==============================  ===========  ===========
Figure (sign-off)               T13          T14
==============================  ===========  ===========
setup at SS                     +87.8 ps     +133.1 ps
hold at FF                      +7.3 ps      +7.1 ps
TT clock slew                   48.2 ps      48.7 ps
worst data slew at SS           under 320    324 ps
IR drop                         1.571%       1.571%
placed cells                    18,188       17,899
flat hold (FF)                  -7.5 ps      -0.4 ps
verdict                         PASS         FAIL
==============================  ===========  ===========

Response crossings ending at the near partition (run T15)
----------------------------------------------------------

T15 is T14's build (on B24's final views) taken again from global
placement with the crossing hook of commit 0962b5e alone, so that the
partition stayed B24 and the top's ECO was that of T14. Each of the 66
response crossings from a far partition now ends in a BUFx4 in the
channel west of the near partition, and only the wire between the two
buffers is held:

::

    crossings: 687 buffers, 201 of them driving their output port and 66 at the splitter's end of a response crossing

Detailed routing took 47 minutes at 8 threads to 0 violations (beside
B25's ECO route), and the ECO
had nothing to mend. Sign-off passed with 29 checks. The worst slew is
now at a landing buffer's input, 311.3 ps of 320. The routed partition
clock pins came out at 161.0 to 167.4 ps against 206.3 to 206.7 ps at the
tree stage, as in T13, so the final budget report again puts two classes
over their partition budgets on its reference (cfg into ``u_band1`` 378.6
of 360 ps, reply into ``u_band0`` 207.2 of 200 ps). Flat timing passed
in all four runs, with B24 at 0.2 ps of hold at FF, and with B25's
sign-off netlist and parasitics in place of B24's at 4.7 ps (setup +15.1
ps at SS, hold +20.3 ps at SS). That second check combines a top built on
B24's views with B25, whose ports and clock tree are B24's but whose wires
were all routed again.

==============================  ===========  ===========
Figure (sign-off)               T14          T15
==============================  ===========  ===========
setup at SS                     +133.1 ps    +132.5 ps
hold at FF                      +7.1 ps      +5.5 ps
TT clock slew                   48.7 ps      49.1 ps
worst data slew at SS           324 ps       311.3 ps
IR drop                         1.571%       1.571%
placed cells                    17,899       17,954
flat hold at FF, with B24       -0.4 ps      +0.2 ps
flat hold at FF, with B25                    +4.7 ps
verdict                         FAIL         PASS
==============================  ===========  ===========

The partition branch of the tree is not stable after routing: its clock
pins came out 41 to 46 ps faster than the tree stage's estimate in T13 and
T15, and 11 to 16 ps slower in T14. The balance is exact only at the tree
stage.

Response crossings with a free track on either side (runs T16 and T17)
----------------------------------------------------------------------

T16 is the top of commit b975e2d on B25's final views, built in a copy of
B24's build. It routed to 0 violations, its ECO had nothing to mend, and
its sign-off failed on electrical alone, at the landing buffer of the
response crossing of ``rsp_data[98]`` from ``u_band3``:

::

    fail slew/func/SS: 1 pins over; worst crossing_buffer664/A 0.3213 ns (at most 0.32)

The extracted net (T16's final parasitics at SS) runs 181 um from its
BUFx12f in the channel west of ``u_band3`` to the BUFx4 west of
``u_band2``. Its wire has 4.44 kOhm and 46.5 fF, of which 30.4 fF is
coupling to neighbouring nets and 16.1 fF to ground; the wire takes 104.4
ps and the slew grows from 12.8 ps at the driver to 314.6 ps (falling) at
the load. A stronger driver does not reach a slew that the wire's own RC
sets, and M6 cannot be drawn wider: its width table steps from 0.032 um
to 0.16 um, so the double-width rule of T9 (0.064 um) was not a legal
width either. The coupling can go: commit d3b751b gives the 66 held
response crossings a non-default rule with three times the M6 spacing
(0.096 um), so that each keeps a free M6 track on either side.

T17 is T16's build taken again from global placement with that rule
(in the same copy of the build, so on B25's views, at the thread counts
of the flow). The hook reported:

::

    crossings: 687 buffers, 201 of them driving their output port and 66 at the splitter's end of a response crossing, 66 response crossings with a free M6 track on either side

Global route had no overflow. Detailed routing took 63 minutes at 8
threads to 0 violations (7,038 violations after the first pass, 0 after
the seventh), beside the partition's route of the run from an empty build
at 8 threads. On the extracted wires the ECO found one slack under its
margin, rst_n into ``u_band3`` at -2.6 ps in the path-delay group at SS
(a feed-side held crossing; its slew at the partition pin was 309.9 ps,
which lengthens the partition's setup on rst_n to 171.4 ps), upsized two
cells of the reset synchronizer's output tree (+5.7 ps in its estimate)
and routed all 20,025 signal nets again from their guides, 62 minutes to
0 violations.

On T17's final parasitics the slowest input of any crossing or landing
buffer is 155.9 ps (``crossing_buffer177/A``); T16's landing buffers
reached 321.3 ps. Setup at SS is +13.5 ps on rst_n into ``u_band3`` and
+129.3 ps in the core clock group, hold at FF +6.1 ps.

T17's sign-off (``signoff run`` without recording, in T17's build) gave
SIGNOFF PASS on 30 checks: setup at SS +129.3 ps in the functional mode,
hold at FF +6.1 ps, shift setup +1,730.7 ps, IR 1.571%, 138.6 mW, a die of
92,924 um², DRC 0, clock slew 56.5 ps at TT (limit 60) and a clock latency
of 408.6 ps at SS. T17 was an experiment in a copy of an older build; its
databases were on a machine that has since been replaced, and the release
run B26 and T18 builds the same commit from an empty build folder.

Crossings within the slew limit (runs T20 to T24)
-------------------------------------------------

The locked limits of release 1.1 set a maximum transition of 320 ps on
every pin, ports and partition pins included, and each mode's SDC now sets
it. On T19's databases with that line, the top's electrical check fails
on eleven pins at SS. The worst is the feed crossing into
``u_band1/feed_x[39]``, whose extracted wire at SS has 3.57 kOhm and
58.3 fF, of which 50.5 fF is coupling:

::

     1   59.9   12.3   27.8  598.1 v crossing_buffer180/Y (BUFx12f_ASAP7_75t_L)
               394.9  130.7  728.8 v u_band1/feed_x[39] (tsa_band)

The slew at the BUFx12f is 12.3 ps, so a stronger driver gains nothing.
Of the 687 held wires of T19, the 205 that run straight on M6 (less than
15 um on other layers) have a median slew of 94.2 ps and a worst of 294.2
ps, on T19's final parasitics at SS. The 66 response crossings with their
spacing rule reach 134.9 ps at most. The eleven over the limit all leave M6: the feeds jog 20 to 60 um on
M5 and M7 to reach pins that are bunched in a third of the partition
height, and three outputs (``band2_y[16]``, ``band2_y[3]``,
``band0_y[47]``) ran 180 um on M4 along the channel between the rows,
because their ports lie up to 45 um above or below the partition pin.

All runs below start from T19's synthesis on B27's final views, each in a
build folder of its own, and were judged at global route (T20, T21, T23)
or in the first pass of detailed routing (T22).

T20 gave every held wire the response crossings' spacing rule and put each
output crossing's buffer level with its port. Global routing took 173 of
the 555 newly spaced nets round the partitions on M2 and M3 (no long M6
guide at all), the wirelength grew from 405,047 to 451,190 um, and setup at
SS went to -50.0 ps. With two tracks a net the spacing rule asked for more
M6 than the router counts over a partition.

T21 spread the feeds and responses evenly over the height of the row in
the order of their pins, each feed ending in a BUFx4 in the channel beside
its far partition. The wirelength went back to 408,359 um and setup to
+113.8 ps, but 155 of the 653 spaced nets still had more than 40 um of
guide on M2 to M4: held wires within about 18 um of a partition's north
or south edge were routed along the die edge or the channel between the
rows (``crossing474``, at 202.2 um, ran 183 um on M2 along the north edge).

T22 gave the spacing rule to detailed routing only. Global routing was
that of T21, and the first pass of detailed routing had reached 50% after
37 minutes with 2,933 violations (T19's whole detailed route took 53
minutes), so it was stopped. T23 added a routing supply of a
tenth on M2 and M4 in the channel between the rows and along the north
and south die edges; the same held wires still went round, through the
gcells that straddle the partition edges.

T24 keeps the spacing rule on the response crossings alone, as in release
1.0, spreads the feeds and responses over the middle of the row at least
18 um from the partition edges, and gives the west partitions' output
ports the middle of their row's part of the east edge, with the east
partition's own ports above and below them.

T24 is commit d511b06 built from T19's synthesis on B27's views, in a
build folder of its own. The hook reported:

::

    crossings: 1041 buffers, 201 of them driving their output port, 354 at the far end of a feed crossing and 66 at the splitter's end of a response crossing, 66 held wires with a free M6 track on either side

At global route all 621 feed and output crossings had a long M6 guide and
none more than 40 um on M2 to M4 (T19: 17); 116 held wires had more than
15 um off M6 (T19: 490), and no slew was over the limit by estimate.
Detailed routing took 63 minutes at 8 threads to 0 violations (6,822
after the first pass), beside a partition route at 8 threads. The ECO
found nothing to mend:

::

    eco: 0 slacks under margin (), 0 slews over the limit, 0 output ports without a buffer

On the final parasitics at SS:

==================================  ===========  ===========
Figure                              T19          T24
==================================  ===========  ===========
worst slew, any pin                 403.9 ps     259.5 ps
worst slew, output port             393.9 ps     207.7 ps
worst slew, partition pin           403.9 ps     162.9 ps
setup at SS                         +129.3 ps    +79.6 ps
hold at FF                          +6.1 ps      +6.8 ps
feed into u_band1 (budget 350 ps)   325.5 ps     372.2 ps
cfg into u_band1 (budget 360 ps)    396.0 ps     415.9 ps
==================================  ===========  ===========

The worst slews are now at the inputs of the landing buffers of four
configuration crossings (``crossing_buffer303/A``, 259.5 ps), whose held
wires still have up to 48.5 fF. The landing buffer and the run along the
channel to the pin cost the far partitions' inputs 20 to 47 ps against
their budgets; the partition view's own setup at each pin still leaves
+343.2 ps at ``u_band1/feed_x[20]`` and +319.3 ps at
``u_band1/cfg_wdata[17]``.

``signoff run signoff/tsa_top.toml`` in T24's folder passed every check of
the layout and timing, electrical among them (``slew/func/SS 0 pins over;
worst crossing_buffer303/A 0.2595 ns (at most 0.32)``), and failed two:
levels, because that folder holds no sign-off run of the partition (so
the partitions' power is left out, 36.4 mW for the top alone), and
record, whose figures are those of release 1.0. T24 was not signed off,
and its views were not written.

The top on the mended partition (run T26)
-----------------------------------------

T26 is the top of commit a54ab2f, built on the final views of B31 in the
run from an empty build folder (``runs/release.rst``). Its floorplan and
crossings are those of T24. Global route left +120.0 ps of setup at SS,
detailed routing took 57 minutes at 8 threads to 0 violations, and the ECO
had nothing to mend:

::

    eco: 0 slacks under margin (), 0 slews over the limit, 0 output ports without a buffer

==================================  ===========  ===========
Figure (sign-off, SS unless noted)  T24          T26
==================================  ===========  ===========
setup at SS                         +79.6 ps     +91.5 ps
hold at FF                          +6.8 ps      +7.3 ps
worst slew, any pin                 259.5 ps     270.7 ps
worst slew, output port             207.7 ps     200.9 ps
worst slew, partition pin           162.9 ps     155.8 ps
feed into u_band1 (budget 350 ps)   372.2 ps     401.8 ps
feed into u_band3 (budget 350 ps)   369.2 ps     408.6 ps
cfg into u_band1 (budget 360 ps)    415.9 ps     414.2 ps
reply_data into u_band0 (200 ps)    not noted    208.2 ps
==================================  ===========  ===========

The worst slew is again at a landing buffer's input
(``crossing_buffer497/A``); the port and partition pin figures are the
worst slew_max over the 409 output ports and the 1,680 partition pins in
OpenSTA on sign-off's SS parasitics. T24's slew figures are from the
flow's final report and T26's from sign-off. The budget report of T26
counts from the mean register latency of B31's views (260.3 ps), so the
feed shares of the far partitions rose by 30 to 40 ps with the same
crossings. Sign-off times those pins through the views, and the worst
setup of the top is at one of them:

::

    setup/func/SS 0.091486 ns (at least 0), u_config.cfg_addr[6]$_DFF_P_/QN to u_band1/cfg_addr[6]

Sign-off of T26 passed 28 checks, electrical among them (0 pins over
320 ps at SS, TT and FF in both modes), and left levels open, because the
partition's own sign-off in the same build says OPEN (its clock items,
``runs/band_backend.rst``). The top's verdict is therefore SIGNOFF OPEN.

The top on the partition of the new clock tree rules (run T27)
--------------------------------------------------------------

T27 is the top of commit cd4ad98, built on the final views of B32 in the
run from an empty build folder (``runs/release.rst``); its own flow is
that of T26. The views give a mean register latency 10 ps later than
B31's at SS (budget report: 270.1 ps, T26 260.3 ps). Global route left
+76.6 ps of setup at SS (T26 +120.0 ps) and detailed routing took 54
minutes at 8 threads to 0 violations. The ECO then read +3.7 ps of setup
at ``u_band1/rst_n`` in its own extraction, under its margin of 5 ps:

::

    eco: 1 slacks under margin (slow setup 3.7 ps), 0 slews over the limit, 0 output ports without a buffer
    [INFO RSZ-0043] Swapped pins on 1 instances.
    eco: 0 instances new, resized or moved
    eco: repair changed nothing, the routed database passes unchanged

The swap exchanged the nets on the inputs A and B of
``u_reset_sync._10_``. The ECO compared instances by master, place and
orientation only, so it passed the routed database on with its wires on
the old pins, and sign-off found both nets open (routing, lvs and
parasitics failed; flat timing stopped on their missing parasitics).

==================================  ===========  ===========
Figure (sign-off, SS unless noted)  T26          T27
==================================  ===========  ===========
setup at SS                         +91.5 ps     +50.1 ps
hold at FF                          +7.3 ps      +6.8 ps
worst slew, any pin                 270.7 ps     271.8 ps
worst slew, output port             200.9 ps     201.9 ps
worst slew, partition pin           155.8 ps     159.3 ps
clock slew at TT                    50.2 ps      46.0 ps
feed into u_band1 (budget 350 ps)   401.8 ps     404.4 ps
feed into u_band3 (budget 350 ps)   408.6 ps     401.3 ps
cfg into u_band1 (budget 360 ps)    414.2 ps     421.4 ps
reply_data into u_band0 (200 ps)    208.2 ps     204.3 ps
==================================  ===========  ===========

T27's timing figures were read with the two open nets unannotated.

Commits c577280 and 07200d3 mend the ECO: its setup repair skips pin
swaps, the comparison includes each instance's pin-to-net connections, so
any new connection routes the nets anew, and a database with nothing to
route again passes on as the routed file itself. On a copy of T27's
routed database (extraction and ECO only, on the partition views of B32):

::

    with the swap allowed (c577280's comparison):
    [INFO RSZ-0043] Swapped pins on 1 instances.
    eco: 1 instances new, resized, moved or connected anew
    eco: 20411 nets routed anew from their guides          (stopped here)

    with the swap skipped (c577280):
    eco: 0 instances new, resized, moved or connected anew
    eco: repair changed nothing, the routed database passes unchanged

With c577280 alone, the database written from the ECO's session after
repair still had two nets open, other ones: sign-off's routing, lvs and
parasitics checks on that copy (``signoff run --only``, after the
finishing stage) found net16545 (``load_slew16545`` to
``crossing_buffer272``) and crossing272 without their wires, on the path
that repair had tried and undone. With 07200d3, the ECO passes
``route.odb`` on as it is, and the same checks on the finished copy gave
routing 6 of 6, lvs 7 of 7 and parasitics 3 of 3. A whole sign-off of that copy followed in the same scratch build
(``signoff run`` of the partition, on copies of B32's databases, beside
``signoff run`` of the top, from 03:18 to 03:55): the partition gave
SIGNOFF PASS (29 checks), and the top passed 28 checks, routing, lvs,
parasitics, slack (setup +50.1 ps at SS), clocks, electrical and drc among
them, and failed two:

::

    FAIL  levels       0 of 1 items passed
            fail tsa_band: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 20 items passed
            fail power_mw: 36.444, recorded as 138.86 (within 2.78)
            fail setup_slack_ns: 0.050099, recorded as 0.091486 (within 0.0182)

The record compares with the figures that the scratch clone held (those
of T26). Why levels did not accept the partition's run in the same folder,
and why the top's power there reads 36.4 mW where T27's sign-off read
139.0 mW, were not looked into. No run from an empty build with the
mended ECO has been made; the mended script is read by the partition's
ECO too.

The release run (run T28)
-------------------------

T28 is the top of the run from an empty build folder of commit be53eff
that releases 1.1 (``runs/release.rst``), built on the final views of B33
with the flow of T27 and the mended ECO. The views give a mean register
latency of 252.2 ps at SS (budget report; T27 270.1 ps). Global route left
+106.0 ps of setup at SS, and detailed routing took 60 minutes at 8
threads to 0 violations. The ECO found no slack under its margins and no
slew over the limit, and passed the routed database on:

::

    eco: 0 slacks under margin (), 0 slews over the limit, 0 output ports without a buffer
    eco: nothing to mend, the routed database passes unchanged

==================================  ===========  ===========
Figure (sign-off, SS unless noted)  T27          T28
==================================  ===========  ===========
setup at SS                         +50.1 ps     +59.6 ps
hold at FF                          +6.8 ps      +3.7 ps
worst slew, any pin                 271.8 ps     260.4 ps
worst slew, output port             201.9 ps     202.2 ps
worst slew, partition pin           159.3 ps     162.6 ps
clock slew at TT                    46.0 ps      50.5 ps
feed into u_band1 (budget 350 ps)   404.4 ps     376.4 ps
feed into u_band3 (budget 350 ps)   401.3 ps     379.3 ps
cfg into u_band1 (budget 360 ps)    421.4 ps     433.3 ps
reply_data into u_band0 (200 ps)    204.3 ps     185.4 ps
==================================  ===========  ===========

T27's figures were read with its two open nets unannotated. T28 signs off
with SIGNOFF PASS (29 checks). Its worst setup is at
``u_band1/cfg_addr[5]``, and its worst hold at FF runs from ``bin_y[77]``
to its input register. The port and partition pin slews are the worst
slew_max in OpenSTA on sign-off's SS parasitics of T28.

